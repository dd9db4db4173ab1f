// Delivery of received cells to the switch core in sequence order.
// A slot becomes valid on the edge that writes the last pair of its cell, and we read all nine banks at
// D mod 128 once that slot is valid and the output has room, up to one cell a cycle. Because sw_rx_ready is
// taken straight into the output register's load enable (standard valid/ready), the output holds up to
// three cells: the output register, one skid register and the macro's read register.
module top_delivery (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // completed cells from the write crossbar
  input  logic [3:0]   write_valid,
  input  logic [3:0]   write_end,
  input  logic [27:0]  write_address,

  // reorder store read port
  output logic         read_enable,
  output logic [6:0]   read_address,
  input  logic [511:0] read_data,
  input  logic [9:0]   read_descriptor,

  // switch core
  output logic         sw_rx_valid,
  input  logic         sw_rx_ready,
  output logic [511:0] sw_rx_data,
  output logic         sw_rx_start,
  output logic         sw_rx_end,
  output logic [6:0]   sw_rx_bytes,
  output logic [2:0]   sw_rx_class,

  // to the partitions and the registers
  output logic [63:0]  delivered_count,
  output logic [7:0]   deliver_next,
  output logic         cells_delivered_pulse
);

  logic [127:0] slot_valid;
  logic [127:0] slot_set;
  logic [127:0] slot_clear;
  logic         issue;
  logic         room;

  logic         transfer;
  logic         output_load;
  logic         skid_valid;
  logic         macro_valid;
  logic [1:0]   held_cells;
  logic [511:0] skid_data;
  logic [9:0]   skid_descriptor;
  logic         next_valid;
  logic [511:0] next_data;
  logic [9:0]   next_descriptor;
  logic         after_last;

  // slots completed this cycle
  always_comb begin
    slot_set = '0;
    for (int p = 0; p < 4; p++) begin
      if (write_valid[p] && write_end[p])
        slot_set[write_address[7*p +: 7]] = 1'b1;
    end
  end

  // read the next cell in order
  assign issue = slot_valid[deliver_next[6:0]] && room;

  always_comb begin
    slot_clear = '0;
    slot_clear[deliver_next[6:0]] = issue;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      deliver_next <= '0;
      read_enable <= 1'b0;
    end else begin
      slot_valid <= (slot_valid & ~slot_clear) | slot_set;
      deliver_next <= deliver_next + 8'(issue);
      read_enable <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= deliver_next[6:0];
  end

  // Output queue: output register, skid register, then the macro's own read register, which holds its
  // word until the next read. A read takes two cycles, so up to three cells are between issue and
  // transfer at full rate, and a read is issued only while fewer than three are held after this cycle.
  assign transfer    = sw_rx_valid && sw_rx_ready;
  assign output_load = !sw_rx_valid || sw_rx_ready;
  assign held_cells  = 2'(sw_rx_valid) + 2'(skid_valid) + 2'(macro_valid) + 2'(read_enable) - 2'(transfer);
  assign room        = held_cells != 2'd3;

  assign next_valid      = skid_valid || macro_valid;
  assign next_data       = skid_valid ? skid_data : read_data;
  assign next_descriptor = skid_valid ? skid_descriptor : read_descriptor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_rx_valid <= 1'b0;
      skid_valid  <= 1'b0;
      macro_valid <= 1'b0;
      after_last  <= 1'b1;
    end else begin
      if (output_load)
        sw_rx_valid <= next_valid;
      if (output_load && next_valid)
        after_last <= next_descriptor[3];
      if (output_load)
        skid_valid <= skid_valid && macro_valid;
      else if (macro_valid)
        skid_valid <= 1'b1;
      macro_valid <= read_enable || (macro_valid && !output_load && skid_valid);
    end
  end

  // The skid register takes the macro's word whenever the word cannot go straight to the output.
  logic skid_clk;
  logic output_clk;

  lib_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (macro_valid && (skid_valid == output_load)),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data       <= read_data;
    skid_descriptor <= read_descriptor;
  end

  // The beat's fields load only with a new cell, and the control fields start known.
  lib_clock_gate u_output_gate (
    .clk       (clk),
    .enable    ((output_load && next_valid) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    sw_rx_data <= next_data;
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      sw_rx_start <= 1'b0;
      sw_rx_end   <= 1'b0;
      sw_rx_bytes <= 7'd0;
      sw_rx_class <= 3'd0;
    end else begin
      sw_rx_start <= after_last;
      sw_rx_end   <= next_descriptor[3];
      sw_rx_bytes <= {1'b0, next_descriptor[9:4]} + 7'd1;
      sw_rx_class <= next_descriptor[2:0];
    end
  end

  assign cells_delivered_pulse = transfer;

  // delivered cells per class
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_n)
        delivered_count[8*k +: 8] <= '0;
      else if (transfer && (sw_rx_class == 3'(k)))
        delivered_count[8*k +: 8] <= delivered_count[8*k +: 8] + 8'd1;
    end
  end

endmodule
