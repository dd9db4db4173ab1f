// Transmit framer. A sequencer picks one item a cycle: the next word pair of the head cell, the
// cell's control block, or two idles when no cell is waiting. A control block that would be
// left alone in a cycle goes out with the next cell's first pair, or with an idle, so the packer
// gets two blocks every cycle and cells follow each other with no gap. Behind the sequencer are
// a fetch stage and the header stage, which takes the acknowledgement and the credit and holds
// the CRC32 data term, so only the 32-bit state term closes the loop.
module tx_framer
  import lichen_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             advance,

  // partition inputs
  input  logic [1:0]                       chan_id,
  input  logic [5:0]                       local_ack,
  input  logic [63:0]                      delivered_count,

  // cell buffer
  input  logic                             cell_ready,
  output logic                             cell_taken,
  output logic [$clog2(TX_CELL_SLOTS)-1:0] read_slot,
  output logic [1:0]                       read_pair,
  input  logic [127:0]                     read_data,
  output logic [$clog2(TX_CELL_SLOTS)-1:0] descriptor_slot,
  input  logic [7:0]                       descriptor_seq,
  input  logic [5:0]                       descriptor_bytes_m1,
  input  logic                             descriptor_last,
  input  logic [2:0]                       descriptor_class,
  output logic                             slot_release,

  // items for the packer
  output logic                             item_valid,
  output logic                             item_shift,
  output logic                             item_pair,
  output logic [127:0]                     item_pair_data,
  output logic                             item_control,
  output logic [63:0]                      item_control_block,
  output logic [63:0]                      item_idle_block
);

  localparam int SLOT_BITS = $clog2(TX_CELL_SLOTS);
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(TX_CELL_SLOTS - 1);

  // The CRC terms are written as XOR matrices, one row per CRC bit, so that each bit is a
  // balanced XOR tree rather than the bit-serial chain of the reference functions.
  function automatic logic [31:0][127:0] data_rows_128();
    logic [31:0] column;
    data_rows_128 = '0;
    for (int j = 0; j < 128; j++) begin
      column = crc32_update128(32'd0, 128'd1 << j);
      for (int i = 0; i < 32; i++) begin
        data_rows_128[i][j] = column[i];
      end
    end
  endfunction

  function automatic logic [31:0][31:0] state_rows_128();
    logic [31:0] column;
    state_rows_128 = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc32_update128(32'd1 << j, 128'd0);
      for (int i = 0; i < 32; i++) begin
        state_rows_128[i][j] = column[i];
      end
    end
  endfunction

  function automatic logic [31:0][31:0] state_rows_32();
    logic [31:0] column;
    state_rows_32 = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc32_update32(32'd1 << j, 32'd0);
      for (int i = 0; i < 32; i++) begin
        state_rows_32[i][j] = column[i];
      end
    end
  endfunction

  function automatic logic [31:0][31:0] data_rows_32();
    logic [31:0] column;
    data_rows_32 = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc32_update32(32'd0, 32'd1 << j);
      for (int i = 0; i < 32; i++) begin
        data_rows_32[i][j] = column[i];
      end
    end
  endfunction

  localparam logic [31:0][127:0] DATA_ROWS_128  = data_rows_128();
  localparam logic [31:0][31:0]  STATE_ROWS_128 = state_rows_128();
  localparam logic [31:0][31:0]  STATE_ROWS_32  = state_rows_32();
  localparam logic [31:0][31:0]  DATA_ROWS_32   = data_rows_32();
  localparam logic [31:0]        INIT_TERM_128  = crc32_update128(CRC_INIT, 128'd0);
  localparam logic [31:0]        INIT_TERM_32   = crc32_update32(CRC_INIT, 32'd0);

  function automatic logic [31:0] multiply_128(input logic [31:0][127:0] rows, input logic [127:0] vector);
    for (int i = 0; i < 32; i++) begin
      multiply_128[i] = ^(rows[i] & vector);
    end
  endfunction

  function automatic logic [31:0] multiply_32(input logic [31:0][31:0] rows, input logic [31:0] vector);
    for (int i = 0; i < 32; i++) begin
      multiply_32[i] = ^(rows[i] & vector);
    end
  endfunction

  // partition inputs
  logic [1:0]  chan_id_q;
  logic [5:0]  ack_q;
  logic [63:0] delivered_q;

  always_ff @(posedge clk) begin
    chan_id_q   <= chan_id;
    ack_q       <= local_ack;
    delivered_q <= delivered_count;
  end

  // sequencer
  logic                 command_pair;
  logic [1:0]           command_index;
  logic [SLOT_BITS-1:0] command_slot;
  logic                 command_control;
  logic                 command_cell;
  logic [SLOT_BITS-1:0] command_control_slot;
  logic                 command_shift;
  logic [7:0]           command_idle_seq;

  logic                 mid_cell;
  logic                 last_pair;
  logic                 first_idle;
  logic                 second_idle;
  logic                 start_cell;
  logic [SLOT_BITS-1:0] next_slot;

  assign last_pair   = command_pair && command_index == 2'd3;
  assign mid_cell    = command_pair && !last_pair;
  assign first_idle  = command_control && !command_cell;
  assign second_idle = command_control && !command_pair && !command_shift;
  assign start_cell  = cell_ready && !mid_cell && !(last_pair && command_shift);
  assign next_slot   = (command_slot == LAST_SLOT) ? '0 : command_slot + 1'b1;

  // Reset leaves an idle pair as the current item, so the stream starts with idles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_pair         <= 1'b0;
      command_index        <= 2'd0;
      command_slot         <= '0;
      command_control      <= 1'b1;
      command_cell         <= 1'b0;
      command_control_slot <= '0;
      command_shift        <= 1'b0;
    end else if (advance) begin
      if (mid_cell) begin
        command_pair    <= 1'b1;
        command_index   <= command_index + 2'd1;
        command_control <= 1'b0;
        command_shift   <= command_shift || command_control;
      end else if (last_pair) begin
        command_pair         <= start_cell;
        command_index        <= 2'd0;
        command_slot         <= next_slot;
        command_control      <= 1'b1;
        command_cell         <= 1'b1;
        command_control_slot <= command_slot;
      end else begin
        command_pair    <= start_cell;
        command_index   <= 2'd0;
        command_control <= !start_cell;
        command_cell    <= 1'b0;
        command_shift   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_idle_seq <= 8'd0;
    end else if (advance) begin
      command_idle_seq <= command_idle_seq + 8'(first_idle) + 8'(second_idle);
    end
  end

  assign cell_taken      = advance && start_cell;
  assign slot_release    = advance && command_control && command_cell;
  assign read_slot       = command_slot;
  assign read_pair       = command_index;
  assign descriptor_slot = command_control_slot;

  // fetch stage
  logic         fetch_valid;
  logic         fetch_shift;
  logic         fetch_pair;
  logic         fetch_first;
  logic         fetch_control;
  logic         fetch_cell;
  logic [127:0] fetch_data;
  logic [7:0]   fetch_seq;
  logic [5:0]   fetch_bytes_m1;
  logic         fetch_last;
  logic [2:0]   fetch_class;
  logic [7:0]   fetch_idle_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (advance) begin
      fetch_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      fetch_shift    <= command_shift;
      fetch_pair     <= command_pair;
      fetch_first    <= command_index == 2'd0;
      fetch_control  <= command_control;
      fetch_cell     <= command_cell;
      fetch_data     <= read_data;
      fetch_seq      <= command_cell ? descriptor_seq : command_idle_seq;
      fetch_bytes_m1 <= command_cell ? descriptor_bytes_m1 : 6'd0;
      fetch_last     <= command_cell && descriptor_last;
      fetch_class    <= command_cell ? descriptor_class : 3'd0;
      fetch_idle_seq <= command_idle_seq + 8'(first_idle);
    end
  end

  // header fields, bits 31:0 of the control block
  logic [2:0]  credit_class_0;
  logic [2:0]  credit_class_1;
  logic [31:0] fields_0;
  logic [31:0] fields_1;

  assign credit_class_0 = fetch_seq[4:2] + {chan_id_q, 1'b0};
  assign credit_class_1 = fetch_idle_seq[4:2] + {chan_id_q, 1'b0};

  assign fields_0 = {delivered_q[8*credit_class_0 +: 8], fetch_class, fetch_last, fetch_bytes_m1, ack_q, fetch_seq};
  assign fields_1 = {delivered_q[8*credit_class_1 +: 8], 3'd0, 1'b0, 6'd0, ack_q, fetch_idle_seq};

  // header stage
  logic         header_valid;
  logic         header_shift;
  logic         header_pair;
  logic         header_first;
  logic         header_control;
  logic         header_cell;
  logic [127:0] header_data;
  logic [31:0]  data_term;
  logic [31:0]  header_0;
  logic [31:0]  header_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else if (advance) begin
      header_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      header_shift   <= fetch_shift;
      header_pair    <= fetch_pair;
      header_first   <= fetch_first;
      header_control <= fetch_control;
      header_cell    <= fetch_cell;
      header_data    <= fetch_data;
      data_term      <= multiply_128(DATA_ROWS_128, fetch_data);
      header_0       <= fields_0;
      header_1       <= fields_1;
    end
  end

  // running CRC state
  logic [31:0] crc_state;

  always_ff @(posedge clk) begin
    if (advance && header_pair) begin
      crc_state <= (header_first ? INIT_TERM_128 : multiply_32(STATE_ROWS_128, crc_state)) ^ data_term;
    end
  end

  // control blocks
  logic [31:0] state_term;

  assign state_term = header_cell ? multiply_32(STATE_ROWS_32, crc_state) : INIT_TERM_32;

  assign item_valid         = header_valid;
  assign item_shift         = header_shift;
  assign item_pair          = header_pair;
  assign item_pair_data     = header_data;
  assign item_control       = header_control;
  assign item_control_block = {~(state_term ^ multiply_32(DATA_ROWS_32, header_0)), header_0};
  assign item_idle_block    = {~(INIT_TERM_32 ^ multiply_32(DATA_ROWS_32, header_1)), header_1};

endmodule
