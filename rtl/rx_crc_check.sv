// CRC32 check of received cells and idles
//
// The CRC of a word pair is split into a data term, registered a stage ahead,
// and a state term, so the running loop only holds the 32-bit state. The 32
// header bits at the end are exactly one register width, so their step equals
// a zero-data step of state ^ header. We check it backwards: the crc field,
// stepped back 32 bits and xored with the header, is the state that a good
// cell must reach, and an idle must give the initial value.
module rx_crc_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,
  input  logic [1:0]   word_index,
  input  logic [127:0] word,
  input  logic         end_valid,
  input  logic         end_second,
  input  logic [1:0]   idle_valid,
  input  logic         framing_error,
  input  logic [63:0]  payload_first,
  input  logic [63:0]  payload_second,

  output logic         end_check,
  output logic         end_crc_good,
  output logic [31:0]  end_header,
  output logic         idle_report,
  output logic [5:0]   idle_ack,
  output logic [7:0]   idle_credit,
  output logic [2:0]   idle_class_base,
  output logic         error
);

  import lichen_pkg::*;

  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;

  // Inverse of 32 zero-data CRC steps
  function automatic logic [31:0] crc32_reverse32(input logic [31:0] value);
    logic [31:0] state;
    state = value;
    for (int i = 0; i < 32; i++)
      state = state[31] ? {state[30:0] ^ CRC_POLY[30:0], 1'b1} : {state[30:0], 1'b0};
    return state;
  endfunction

  // The three linear maps are kept as masks, one row per output bit, so that
  // each output is a balanced XOR tree rather than the bit-serial loop.
  typedef logic [31:0][127:0] data_masks_t;
  typedef logic [31:0][31:0]  state_masks_t;

  function automatic data_masks_t data_masks();
    data_masks_t masks;
    logic [31:0] column;
    for (int i = 0; i < 128; i++) begin
      column = crc32_update128(32'd0, 128'd1 << i);
      for (int j = 0; j < 32; j++)
        masks[j][i] = column[j];
    end
    return masks;
  endfunction

  function automatic state_masks_t state_masks(input logic reverse);
    state_masks_t masks;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = reverse ? crc32_reverse32(32'd1 << i) : crc32_update128(32'd1 << i, 128'd0);
      for (int j = 0; j < 32; j++)
        masks[j][i] = column[j];
    end
    return masks;
  endfunction

  localparam data_masks_t  DATA_MASKS    = data_masks();
  localparam state_masks_t STATE_MASKS   = state_masks(1'b0);
  localparam state_masks_t REVERSE_MASKS = state_masks(1'b1);
  localparam logic [31:0]  FIRST_STATE   = crc32_update128(CRC_INIT, 128'd0);

  function automatic logic [31:0] data_step(input logic [127:0] data);
    logic [31:0] term;
    for (int j = 0; j < 32; j++)
      term[j] = ^(data & DATA_MASKS[j]);
    return term;
  endfunction

  function automatic logic [31:0] state_step(input logic [31:0] value);
    logic [31:0] term;
    for (int j = 0; j < 32; j++)
      term[j] = ^(value & STATE_MASKS[j]);
    return term;
  endfunction

  function automatic logic [31:0] reverse_step(input logic [31:0] value);
    logic [31:0] term;
    for (int j = 0; j < 32; j++)
      term[j] = ^(value & REVERSE_MASKS[j]);
    return term;
  endfunction

  logic [31:0] target_first;
  logic [31:0] target_second;
  logic [1:0]  idle_good;
  logic        idle_pick_second;

  logic        data_valid;
  logic        data_first;
  logic [31:0] data_term;
  logic        header_end;
  logic [31:0] header_target;
  logic [31:0] header_bits;
  logic        header_idle;
  logic        header_idle_good;
  logic [16:0] header_idle_fields;
  logic        header_error;

  logic [31:0] state;
  logic [31:0] end_target;
  logic        idle_check;
  logic        idle_good_check;
  logic [16:0] idle_fields;

  // data term and control targets
  assign target_first     = payload_first[31:0] ^ reverse_step(~payload_first[63:32]);
  assign target_second    = payload_second[31:0] ^ reverse_step(~payload_second[63:32]);
  assign idle_good[0]     = target_first == CRC_INIT;
  assign idle_good[1]     = target_second == CRC_INIT;
  assign idle_pick_second = idle_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid   <= 1'b0;
      header_end   <= 1'b0;
      header_idle  <= 1'b0;
      header_error <= 1'b0;
    end else begin
      data_valid   <= word_valid;
      header_end   <= end_valid;
      header_idle  <= |idle_valid;
      header_error <= framing_error | (idle_valid[0] & ~idle_good[0]) | (idle_valid[1] & ~idle_good[1]);
    end
  end

  always_ff @(posedge clk) begin
    data_first         <= word_index == 2'd0;
    data_term          <= data_step(word);
    header_target      <= end_second ? target_second : target_first;
    header_bits        <= end_second ? payload_second[31:0] : payload_first[31:0];
    header_idle_good   <= idle_pick_second ? idle_good[1] : idle_good[0];
    header_idle_fields <= idle_pick_second ? {payload_second[31:24], payload_second[13:8], payload_second[4:2]}
                                           : {payload_first[31:24], payload_first[13:8], payload_first[4:2]};
  end

  // running state
  always_ff @(posedge clk) begin
    if (data_valid)
      state <= (data_first ? FIRST_STATE : state_step(state)) ^ data_term;
  end

  // control blocks, one stage behind the data term
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_check  <= 1'b0;
      idle_check <= 1'b0;
      error      <= 1'b0;
    end else begin
      end_check  <= header_end;
      idle_check <= header_idle;
      error      <= header_error;
    end
  end

  always_ff @(posedge clk) begin
    end_target      <= header_target;
    end_header      <= header_bits;
    idle_good_check <= header_idle_good;
    idle_fields     <= header_idle_fields;
  end

  assign end_crc_good = end_check & (state == end_target);
  assign idle_report  = idle_check & idle_good_check;
  assign idle_credit     = idle_fields[16:9];
  assign idle_ack        = idle_fields[8:3];
  assign idle_class_base = idle_fields[2:0];

endmodule
