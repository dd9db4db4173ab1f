// Per-class transmit credits.
// A class takes a credit when the segmenter numbers one of its cells and gets credits back
// from the cumulative delivered counts that the far side reports in its control blocks.
// Reports are registered, one per class is picked each cycle (lowest channel first, since
// all channels carry the same count), and it is taken only when it is 1 to 127 ahead.
// Credit flags are registered and already count a take in the present cycle.
module top_credit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        take,
  input  logic [2:0]  take_class,

  input  logic [3:0]  peer_valid,
  input  logic [11:0] peer_credit_class,
  input  logic [31:0] peer_credit,

  input  logic [63:0] class_limit,
  output logic [7:0]  credit_ok
);

  logic [3:0] report_valid;
  logic [2:0] report_class [4];
  logic [7:0] report_count [4];

  logic       selected_valid [8];
  logic [7:0] selected_count [8];

  logic [7:0] taken [8];
  logic [7:0] returned [8];

  // report register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 4'd0;
    end else begin
      report_valid <= peer_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      report_class[c] <= peer_credit_class[3*c +: 3];
      report_count[c] <= peer_credit[8*c +: 8];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_class
    logic [3:0] hit;
    logic [7:0] pick;
    logic [7:0] ahead;
    logic       accept;
    logic [7:0] outstanding;
    logic [8:0] outstanding_after_take;
    logic [7:0] limit;
    logic       take_here;

    // report pick
    for (genvar c = 0; c < 4; c++) begin : g_hit
      assign hit[c] = report_valid[c] & (report_class[c] == k[2:0]);
    end

    always_comb begin
      pick = report_count[3];
      for (int c = 2; c >= 0; c--) begin
        if (hit[c]) begin
          pick = report_count[c];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        selected_valid[k] <= 1'b0;
      end else begin
        selected_valid[k] <= |hit;
      end
    end

    always_ff @(posedge clk) begin
      selected_count[k] <= pick;
    end

    // returned count
    assign ahead  = selected_count[k] - returned[k];
    assign accept = selected_valid[k] & (ahead != 8'd0) & !ahead[7];

    // taken count
    assign take_here = take & (take_class == k[2:0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        taken[k]    <= 8'd0;
        returned[k] <= 8'd0;
      end else begin
        if (take_here) begin
          taken[k] <= taken[k] + 8'd1;
        end
        if (accept) begin
          returned[k] <= selected_count[k];
        end
      end
    end

    // credit flag for the next cycle
    assign limit                  = class_limit[8*k +: 8];
    assign outstanding            = taken[k] - returned[k];
    assign outstanding_after_take = {1'b0, outstanding} + 9'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_ok[k] <= 1'b0;
      end else if (take_here) begin
        credit_ok[k] <= outstanding_after_take < {1'b0, limit};
      end else begin
        credit_ok[k] <= outstanding < limit;
      end
    end
  end

endmodule
