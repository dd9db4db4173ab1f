// Two-cell receive buffer, sequence check and transfer to the top
//
// Word pairs are written into one of two cell slots as they arrive, and the
// slot changes at every cell end. When the CRC check of a cell end is done the
// cell is accepted if its CRC is good, its sequence number is the expected one
// and it lies less than 128 after deliver_next. An accepted cell is sent to the
// top in four consecutive beats, starting in the same cycle, with each beat
// carrying the pair that the top asked for one cycle earlier on rxc_phase.
module rx_cell_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   chan_id,
  input  logic [7:0]   deliver_next,

  input  logic         word_valid,
  input  logic [1:0]   word_index,
  input  logic [127:0] word,
  input  logic         cell_end,

  input  logic         end_check,
  input  logic         end_crc_good,
  input  logic [31:0]  end_header,
  input  logic         idle_report,
  input  logic [5:0]   idle_ack,
  input  logic [7:0]   idle_credit,
  input  logic [2:0]   idle_class_base,
  input  logic         check_error,

  input  logic [1:0]   rxc_phase,
  output logic         rxc_valid,
  output logic [1:0]   rxc_pair,
  output logic         rxc_end,
  output logic [127:0] rxc_data,
  output logic [7:0]   rxc_seq,
  output logic [5:0]   rxc_bytes_m1,
  output logic         rxc_last,
  output logic [2:0]   rxc_class,

  output logic         peer_valid,
  output logic [5:0]   peer_ack,
  output logic [2:0]   peer_credit_class,
  output logic [7:0]   peer_credit,

  output logic         rx_crc_error,
  output logic         rx_seq_drop,
  output logic [5:0]   local_ack
);

  logic [7:0]   end_seq;
  logic [127:0] slots [2][4];
  logic         fill_slot;
  logic         read_slot;
  logic [1:0]   phase;
  logic [1:0]   beat;
  logic         sending;
  logic [7:0]   deliver_next_q;
  logic [1:0]   chan_id_q;
  logic         in_window;
  logic         sequence_good;
  logic         accept;
  logic         peer_from_idle;
  logic [2:0]   class_base;

  // cell slots, one clock gate per word pair
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      logic         pair_clk;
      logic [127:0] stored;

      lib_clock_gate u_gate (
        .clk       (clk),
        .enable    (word_valid && fill_slot == 1'(slot) && word_index == 2'(pair)),
        .scan_en   (scan_en),
        .gated_clk (pair_clk)
      );

      always_ff @(posedge pair_clk) begin
        stored <= word;
      end

      assign slots[slot][pair] = stored;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_slot <= 1'b0;
    else if (cell_end)
      fill_slot <= ~fill_slot;
  end

  // sequence check
  assign end_seq       = end_header[7:0];
  assign in_window     = 8'(end_seq - deliver_next_q) < 8'd128;
  assign sequence_good = (end_seq == {local_ack, chan_id_q}) & in_window;
  assign accept        = end_crc_good & sequence_good;

  always_ff @(posedge clk) begin
    deliver_next_q <= deliver_next;
    chan_id_q      <= chan_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_ack        <= '0;
      rx_seq_drop      <= 1'b0;
      rx_crc_error     <= 1'b0;
    end else begin
      if (accept)
        local_ack <= local_ack + 1'b1;
      rx_seq_drop      <= end_crc_good & ~sequence_good;
      rx_crc_error     <= (end_check & ~end_crc_good) | check_error;
    end
  end

  assign sending = beat != 2'd0;

  // Cell ends are at least four cycles apart and the fill slot flips two
  // cycles before the check, so a checked cell always sits in the slot not
  // being filled. The read slot follows that slot and holds during a transfer.
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_slot <= 1'b1;
    else if (beat != 2'd1 && beat != 2'd2)
      read_slot <= cell_end ? fill_slot : ~fill_slot;
  end

  // transfer to the top
  always_ff @(posedge clk) begin
    phase    <= rxc_phase;
    rxc_pair <= phase;
    rxc_data <= slots[read_slot][phase];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat      <= '0;
      rxc_valid <= 1'b0;
      rxc_end   <= 1'b0;
    end else begin
      rxc_valid <= accept | sending;
      rxc_end   <= sending & (beat == 2'd3);
      if (accept)
        beat <= 2'd1;
      else if (sending)
        beat <= beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (end_check) begin
      rxc_seq      <= end_seq;
      rxc_bytes_m1 <= end_header[19:14];
      rxc_last     <= end_header[20];
      rxc_class    <= end_header[23:21];
    end
  end

  // Acknowledgement and credit are cumulative, so when a cell end and an idle
  // pass the check together only the later one, the idle, is reported.
  assign peer_from_idle = idle_report;
  assign class_base     = peer_from_idle ? idle_class_base : end_seq[4:2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      peer_valid <= 1'b0;
    else
      peer_valid <= end_crc_good | idle_report;
  end

  always_ff @(posedge clk) begin
    peer_ack          <= peer_from_idle ? idle_ack : end_header[13:8];
    peer_credit       <= peer_from_idle ? idle_credit : end_header[31:24];
    peer_credit_class <= class_base + {chan_id_q, 1'b0};
  end

endmodule
