// Transmit cell buffer. Beats from the top are registered at the edge and written by pair
// index into the slot being filled, and every fourth beat completes a cell. The framer reads
// the oldest complete cell a word pair at a time and releases its slot when it takes the
// descriptor, which returns one credit to the top on txc_free.
module tx_cell_buffer
  import lichen_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // beats from the top
  input  logic                             txc_valid,
  input  logic [1:0]                       txc_pair,
  input  logic [127:0]                     txc_data,
  input  logic [7:0]                       txc_seq,
  input  logic [5:0]                       txc_bytes_m1,
  input  logic                             txc_last,
  input  logic [2:0]                       txc_class,
  output logic                             txc_free,

  // framer side
  output logic                             cell_ready,
  input  logic                             cell_taken,
  input  logic [$clog2(TX_CELL_SLOTS)-1:0] read_slot,
  input  logic [1:0]                       read_pair,
  output logic [127:0]                     read_data,
  input  logic [$clog2(TX_CELL_SLOTS)-1:0] descriptor_slot,
  output logic [7:0]                       descriptor_seq,
  output logic [5:0]                       descriptor_bytes_m1,
  output logic                             descriptor_last,
  output logic [2:0]                       descriptor_class,
  input  logic                             slot_release
);

  localparam int SLOT_BITS  = $clog2(TX_CELL_SLOTS);
  localparam int COUNT_BITS = $clog2(TX_CELL_SLOTS + 1);
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(TX_CELL_SLOTS - 1);

  // edge registers
  logic         beat_valid;
  logic [1:0]   beat_pair;
  logic [127:0] beat_data;
  logic [7:0]   beat_seq;
  logic [5:0]   beat_bytes_m1;
  logic         beat_last;
  logic [2:0]   beat_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= txc_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_pair     <= txc_pair;
    beat_data     <= txc_data;
    beat_seq      <= txc_seq;
    beat_bytes_m1 <= txc_bytes_m1;
    beat_last     <= txc_last;
    beat_class    <= txc_class;
  end

  // fill position
  logic [SLOT_BITS-1:0] write_slot;
  logic [1:0]           beat_count;
  logic                 cell_complete;

  assign cell_complete = beat_valid && beat_count == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
    end else if (beat_valid) begin
      beat_count <= beat_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else if (cell_complete) begin
      write_slot <= (write_slot == LAST_SLOT) ? '0 : write_slot + 1'b1;
    end
  end

  // cell words
  logic [127:0] words [TX_CELL_SLOTS][4];

  // one clock gate per slot word pair
  for (genvar slot = 0; slot < TX_CELL_SLOTS; slot++) begin : g_slot
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      logic         pair_clk;
      logic [127:0] stored;

      lib_clock_gate u_gate (
        .clk       (clk),
        .enable    (beat_valid && write_slot == SLOT_BITS'(slot) && beat_pair == 2'(pair)),
        .scan_en   (scan_en),
        .gated_clk (pair_clk)
      );

      always_ff @(posedge pair_clk) begin
        stored <= beat_data;
      end

      assign words[slot][pair] = stored;
    end
  end

  assign read_data = words[read_slot][read_pair];

  // descriptors, taken from the pair-0 beat
  logic [7:0] seq_store      [TX_CELL_SLOTS];
  logic [5:0] bytes_m1_store [TX_CELL_SLOTS];
  logic       last_store     [TX_CELL_SLOTS];
  logic [2:0] class_store    [TX_CELL_SLOTS];

  for (genvar slot = 0; slot < TX_CELL_SLOTS; slot++) begin : g_descriptor
    logic       descriptor_clk;
    logic [7:0] stored_seq;
    logic [5:0] stored_bytes_m1;
    logic       stored_last;
    logic [2:0] stored_class;

    lib_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_valid && beat_pair == 2'd0 && write_slot == SLOT_BITS'(slot)),
      .scan_en   (scan_en),
      .gated_clk (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      stored_seq      <= beat_seq;
      stored_bytes_m1 <= beat_bytes_m1;
      stored_last     <= beat_last;
      stored_class    <= beat_class;
    end

    assign seq_store[slot]      = stored_seq;
    assign bytes_m1_store[slot] = stored_bytes_m1;
    assign last_store[slot]     = stored_last;
    assign class_store[slot]    = stored_class;
  end

  assign descriptor_seq      = seq_store[descriptor_slot];
  assign descriptor_bytes_m1 = bytes_m1_store[descriptor_slot];
  assign descriptor_last     = last_store[descriptor_slot];
  assign descriptor_class    = class_store[descriptor_slot];

  // complete cells not yet started
  logic [COUNT_BITS-1:0] ready_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count <= '0;
    end else begin
      ready_count <= ready_count + COUNT_BITS'(cell_complete) - COUNT_BITS'(cell_taken);
    end
  end

  assign cell_ready = ready_count != '0;

  // slot credit to the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txc_free <= 1'b0;
    end else begin
      txc_free <= slot_release;
    end
  end

endmodule
