// ====================================================================
// cpart_reg_port.sv
// Four-phase register port across reg_clk and clk
// ====================================================================

module cpart_reg_port (
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        access_rst_n,
  input  logic        scan_en,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [9:0]  reg_word,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        access,
  output logic        access_write,
  output logic [9:0]  access_word,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_data
);

  localparam int FIELD_BITS = 1 + 10 + 32;

  // ------------------------------------------------------------------
  // reg_clk side
  // ------------------------------------------------------------------

  logic                  request_q;
  logic                  ack_seen;
  logic                  start;
  logic                  ack_rise;
  logic [FIELD_BITS-1:0] field_q;
  logic                  field_clk;
  logic                  rdata_clk;
  logic                  clk_ack_q;
  logic [31:0]           read_hold_q;

  cpart_sync #(
    .WIDTH (1)
  ) u_sync_ack (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (clk_ack_q),
    .q     (ack_seen)
  );

  // A transfer starts only once the acknowledge of the last one has been
  // seen low, so a reg_rst_n in mid-transfer cannot pair a new request
  // with an old acknowledge still in the synchronizer
  assign start    = reg_req & ~request_q & ~ack_seen;
  assign ack_rise = request_q & ack_seen & reg_req & ~reg_ack;

  cpart_clock_gate u_field_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_q <= {reg_write, reg_word, reg_wdata};
  end

  cpart_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (ack_rise),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  // Qualified crossing: read_hold_q is stable while the clk side acknowledge is high
  always_ff @(posedge rdata_clk) begin
    reg_rdata <= read_hold_q;
  end

  // The request is dropped after reg_req falls on a seen acknowledge, also
  // when the host lowers reg_req early
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
      reg_ack   <= 1'b0;
    end else begin
      request_q <= start | (request_q & ~(ack_seen & ~reg_req));
      reg_ack   <= request_q & ack_seen & reg_req;
    end
  end

  // ------------------------------------------------------------------
  // clk side
  // ------------------------------------------------------------------

  logic request_seen;
  logic pending_q;
  logic take;
  logic command_clk;
  logic read_clk;
  logic perform;

  cpart_sync #(
    .WIDTH (1)
  ) u_sync_request (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_q),
    .q     (request_seen)
  );

  assign take   = request_seen & ~pending_q & ~clk_ack_q;
  assign perform = pending_q & port_rst_n;
  assign access  = pending_q & access_rst_n;

  cpart_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // Qualified crossing: field_q is stable from the start of the transfer
  always_ff @(posedge command_clk) begin
    {access_write, access_word, access_wdata} <= field_q;
  end

  cpart_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold_q <= read_data;
  end

  // The core reset leaves these two alone. A taken request waits in
  // pending_q while rst_n is active and is performed on the reset values
  // after it, and an acknowledge already given is held until the request
  // falls, so the reg_clk synchronizer always sees it. Both clear while
  // the synchronized request is low, which also sets them after power-up.
  always_ff @(posedge clk) begin
    pending_q <= request_seen & ((pending_q & ~perform) | take);
    clk_ack_q <= request_seen & (clk_ack_q | perform);
  end

endmodule
