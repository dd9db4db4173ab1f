// Transmit beats from the switch core: input register and two-beat skid buffer.
// Every sw_tx_* pin goes straight into a flop, and sw_tx_ready comes from a flop. The
// segmenter takes a beat from the input register, or from the skid buffer once it has
// stalled, so two skid entries are enough to run one beat a cycle with ready registered.
module top_tx_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sw_tx_valid,
  output logic         sw_tx_ready,
  input  logic [511:0] sw_tx_data,
  input  logic         sw_tx_start,
  input  logic         sw_tx_end,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]   sw_tx_bytes,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]   sw_tx_class,

  output logic         head_valid,
  output logic [511:0] head_data,
  output logic         head_start,
  output logic         head_end,
  output logic [5:0]   head_bytes,
  output logic [2:0]   head_class,
  input  logic         head_take
);

  // Bit 6 of the byte count is dropped: 64 and 0 both give bytes-1 = 63 on the link.
  typedef struct packed {
    logic [511:0] data;
    logic         start;
    logic         last;
    logic [5:0]   bytes;
    logic [2:0]   class_id;
  } beat_t;

  beat_t      port_beat;
  logic       port_valid;
  logic       ready_delay;
  logic       in_valid;

  beat_t      skid [2];
  logic       skid_write_pointer;
  logic       skid_read_pointer;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       skid_push;
  logic       skid_pop;
  beat_t      head;

  // input register
  always_ff @(posedge clk) begin
    port_beat.data     <= sw_tx_data;
    port_beat.start    <= sw_tx_start;
    port_beat.last     <= sw_tx_end;
    port_beat.bytes    <= sw_tx_bytes[5:0];
    port_beat.class_id <= sw_tx_class;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid  <= 1'b0;
      ready_delay <= 1'b0;
    end else begin
      port_valid  <= sw_tx_valid;
      ready_delay <= sw_tx_ready;
    end
  end

  assign in_valid = port_valid & ready_delay;

  // head of the queue
  assign head       = (skid_count != 2'd0) ? skid[skid_read_pointer] : port_beat;
  assign head_valid = (skid_count != 2'd0) | in_valid;
  assign head_data  = head.data;
  assign head_start = head.start;
  assign head_end   = head.last;
  assign head_bytes = head.bytes;
  assign head_class = head.class_id;

  // skid buffer
  assign skid_push       = in_valid & ((skid_count != 2'd0) | !head_take);
  assign skid_pop        = head_take & (skid_count != 2'd0);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic  entry_clk;
    beat_t stored;

    lib_clock_gate u_gate (
      .clk       (clk),
      .enable    (skid_push && skid_write_pointer == 1'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= port_beat;
    end

    assign skid[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer  <= 1'b0;
      skid_count         <= 2'd0;
    end else begin
      skid_write_pointer <= skid_write_pointer ^ skid_push;
      skid_read_pointer  <= skid_read_pointer ^ skid_pop;
      skid_count         <= skid_count_next;
    end
  end

  // ready for the next cycle
  // A beat accepted under the present ready lands in the input register next cycle and
  // may still need a skid entry, so it is counted as if it had arrived.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_tx_ready <= 1'b0;
    end else begin
      sw_tx_ready <= (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & !sw_tx_ready);
    end
  end

endmodule
