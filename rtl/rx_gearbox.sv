// 32-to-66 gearbox with sync-header block lock
//
// The last two lane words and one more bit form a 97-bit window, and a block is
// taken from it at any of 32 bit offsets whenever it lies wholly inside. The
// offset moves by 66 bits per block and 32 per word, and one extra bit on a slip.
// While unlocked, every block with a bad sync header slips one bit, and a run of
// good headers gives lock. Too many bad headers within a window of blocks drop it.
module rx_gearbox (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [31:0] word,
  output logic        block_valid,
  output logic [65:0] block,
  output logic        locked
);

  import lichen_pkg::*;

  localparam int COUNT_WIDTH = $clog2(LOCK_GOOD_HEADERS > UNLOCK_WINDOW ? LOCK_GOOD_HEADERS : UNLOCK_WINDOW);
  localparam int BAD_WIDTH   = $clog2(UNLOCK_BAD);

  // The first block after reset waits for three fresh words.
  localparam logic [6:0] START_RESET = 7'd98;

  logic [31:0]          history_1;
  logic [31:0]          history_2;
  logic                 history_3;
  logic [96:0]          window;
  logic [6:0]           start;
  logic [6:0]           start_step;
  logic [6:0]           start_held;
  logic [6:0]           start_word;
  logic                 emit;
  logic                 header_good;
  logic                 slip;
  logic [COUNT_WIDTH-1:0] block_count;
  logic [BAD_WIDTH-1:0]   bad_count;

  // word window
  always_ff @(posedge clk) begin
    if (word_valid) begin
      history_1 <= word;
      history_2 <= history_1;
      history_3 <= history_2[31];
    end
  end

  assign window = {word, history_1, history_2, history_3};

  // block extraction
  assign emit = word_valid & (start[6:5] == 2'b00);

  always_ff @(posedge clk) begin
    block <= 66'(window >> start[4:0]);
  end

  // Both next offsets are summed from flops alone, and word_valid, which has
  // a large fan-out, only picks one at the end.
  assign start_held = start + 7'(slip);
  assign start_step = (start[6:5] == 2'b00) ? 7'd34 : 7'd96;
  assign start_word = start_held + start_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start       <= START_RESET;
      block_valid <= 1'b0;
    end else begin
      start       <= word_valid ? start_word : start_held;
      block_valid <= emit;
    end
  end

  // block lock
  assign header_good = block[0] ^ block[1];
  assign slip        = block_valid & ~locked & ~header_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked      <= 1'b0;
      block_count <= '0;
      bad_count   <= '0;
    end else if (block_valid) begin
      if (!locked) begin
        bad_count <= '0;
        if (!header_good) begin
          block_count <= '0;
        end else if (block_count == COUNT_WIDTH'(LOCK_GOOD_HEADERS - 1)) begin
          locked      <= 1'b1;
          block_count <= '0;
        end else begin
          block_count <= block_count + 1'b1;
        end
      end else if (!header_good && bad_count == BAD_WIDTH'(UNLOCK_BAD - 1)) begin
        locked      <= 1'b0;
        block_count <= '0;
        bad_count   <= '0;
      end else begin
        if (block_count == COUNT_WIDTH'(UNLOCK_WINDOW - 1)) begin
          block_count <= '0;
          bad_count   <= '0;
        end else begin
          block_count <= block_count + 1'b1;
          if (!header_good)
            bad_count <= bad_count + 1'b1;
        end
      end
    end
  end

endmodule
