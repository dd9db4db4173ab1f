// Register block: the cfg_clk handshake and the registers themselves in core_clk.
// The cfg side holds the request's address and data in its own flops and raises a request level, which
// the core side synchronizes, acts on once and answers with a done level that holds the read data stable.
// The acknowledgement rises only while the core reset, as seen in cfg_clk, is released, so an access
// caught by a core reset is simply repeated once the core is back.
module top_regs (
  // register port
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_rst_n_cfg,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [15:0] lane_locked,
  input  logic [3:0]  rx_aligned,
  input  logic [3:0]  crc_error_pulse,
  input  logic [3:0]  seq_drop_pulse,
  input  logic [3:0]  replay_pulse,
  input  logic        cells_sent_pulse,
  input  logic        cells_delivered_pulse,
  input  logic        framing_error_pulse,
  output logic [15:0] replay_timeout,
  output logic [63:0] class_limit
);

  localparam logic [31:0] ID_VALUE = 32'h4C44_0100;

  logic        request;
  logic        request_core;
  logic        done;
  logic        done_cfg;
  logic        start;
  logic        held_write;
  logic [15:0] held_address;
  logic [15:0] held_wdata;
  logic [31:0] read_data_core;

  // cfg side
  assign start = cfg_req && !request && !cfg_ack && !done_cfg && core_rst_n_cfg;

  lib_sync u_done_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (done),
    .q     (done_cfg)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      if (start)
        request <= 1'b1;
      else if (done_cfg)
        request <= 1'b0;
      if (request && done_cfg && core_rst_n_cfg)
        cfg_ack <= 1'b1;
      else if (!cfg_req)
        cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (start) begin
      held_write <= cfg_write;
      held_address <= cfg_addr;
      held_wdata <= cfg_wdata[15:0];
    end
    if (request && done_cfg)
      cfg_rdata <= read_data_core;
  end

  // core side handshake
  logic       access;
  logic       address_hit;
  logic [4:0] index;
  logic       write_strobe;

  lib_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      done <= 1'b0;
    else
      done <= request_core;
  end

  // The held address and data come from cfg_clk flops. They are stable for the whole request,
  // and the paths from them are bounded to one core cycle.
  assign access = request_core && !done;
  assign address_hit = (held_address[15:7] == 9'd0) && (held_address[1:0] == 2'd0);
  assign index = held_address[6:2];
  assign write_strobe = access && held_write && address_hit;

  // writable registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      replay_timeout <= lichen_pkg::REPLAY_TIMEOUT_RESET;
    end else if (write_strobe && (index == 5'd2)) begin
      replay_timeout <= held_wdata[15:0];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!core_rst_n)
        class_limit[8*k +: 8] <= lichen_pkg::CLASS_LIMIT_RESET;
      else if (write_strobe && (index == 5'(4 + k)))
        class_limit[8*k +: 8] <= held_wdata[7:0];
    end
  end

  // event counters
  logic [15:0] crc_errors [4];
  logic [15:0] seq_drops [4];
  logic [15:0] replays [4];
  logic [31:0] cells_sent;
  logic [31:0] cells_delivered;
  logic [15:0] framing_errors;

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!core_rst_n) begin
        crc_errors[c] <= '0;
        seq_drops[c] <= '0;
        replays[c] <= '0;
      end else begin
        if (crc_error_pulse[c])
          crc_errors[c] <= crc_errors[c] + 16'd1;
        if (seq_drop_pulse[c])
          seq_drops[c] <= seq_drops[c] + 16'd1;
        if (replay_pulse[c])
          replays[c] <= replays[c] + 16'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cells_sent <= '0;
      cells_delivered <= '0;
      framing_errors <= '0;
    end else begin
      if (cells_sent_pulse)
        cells_sent <= cells_sent + 32'd1;
      if (cells_delivered_pulse)
        cells_delivered <= cells_delivered + 32'd1;
      if (framing_error_pulse)
        framing_errors <= framing_errors + 16'd1;
    end
  end

  // read
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (address_hit) begin
      case (index)
        5'd0:    read_value = ID_VALUE;
        5'd1:    read_value = {12'd0, rx_aligned, lane_locked};
        5'd2:    read_value = {16'd0, replay_timeout};
        5'd4:    read_value = {24'd0, class_limit[7:0]};
        5'd5:    read_value = {24'd0, class_limit[15:8]};
        5'd6:    read_value = {24'd0, class_limit[23:16]};
        5'd7:    read_value = {24'd0, class_limit[31:24]};
        5'd8:    read_value = {24'd0, class_limit[39:32]};
        5'd9:    read_value = {24'd0, class_limit[47:40]};
        5'd10:   read_value = {24'd0, class_limit[55:48]};
        5'd11:   read_value = {24'd0, class_limit[63:56]};
        5'd16:   read_value = {16'd0, crc_errors[0]};
        5'd17:   read_value = {16'd0, crc_errors[1]};
        5'd18:   read_value = {16'd0, crc_errors[2]};
        5'd19:   read_value = {16'd0, crc_errors[3]};
        5'd20:   read_value = {16'd0, seq_drops[0]};
        5'd21:   read_value = {16'd0, seq_drops[1]};
        5'd22:   read_value = {16'd0, seq_drops[2]};
        5'd23:   read_value = {16'd0, seq_drops[3]};
        5'd24:   read_value = {16'd0, replays[0]};
        5'd25:   read_value = {16'd0, replays[1]};
        5'd26:   read_value = {16'd0, replays[2]};
        5'd27:   read_value = {16'd0, replays[3]};
        5'd28:   read_value = cells_sent;
        5'd29:   read_value = cells_delivered;
        5'd30:   read_value = {16'd0, framing_errors};
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (access)
      read_data_core <= read_value;
  end

endmodule
