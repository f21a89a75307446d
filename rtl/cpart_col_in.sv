// ====================================================================
// cpart_col_in.sv
// Column input registers and skid buffer
// ====================================================================

module cpart_col_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         col_valid,
  output logic         col_ready,
  input  logic         col_first,
  input  logic         col_last,
  input  logic [63:0]  col_desc,
  input  logic [255:0] col_data,

  output logic         beat_valid,
  input  logic         beat_take,
  output logic         beat_first,
  output logic         beat_last,
  output logic [63:0]  beat_desc,
  output logic [255:0] beat_data,

  output logic         beat_event,
  output logic         page_event
);

  localparam int BEAT_BITS = 256 + 64 + 2;

  // ------------------------------------------------------------------
  // Pin registers
  // ------------------------------------------------------------------

  logic                 ready_q;
  logic                 port_ready_q;
  logic                 pin_valid_q;
  logic [BEAT_BITS-1:0] pin_beat_q;
  logic                 pin_clk;

  // The pins go straight into flops because the input delay leaves about
  // 290 ps. The group is clocked only while col_ready is high, so a beat
  // that has to wait here holds without a mux in front of the D pins.
  cpart_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_beat_q <= {col_first, col_last, col_desc, col_data};
  end

  assign col_ready = port_ready_q;

  // ------------------------------------------------------------------
  // Skid entries
  // ------------------------------------------------------------------

  logic                 skid_write_q;
  logic                 skid_read_q;
  logic [1:0]           skid_count_q;
  logic [BEAT_BITS-1:0] skid0_beat_q;
  logic [BEAT_BITS-1:0] skid1_beat_q;
  logic                 take_pin;
  logic                 take_skid;
  logic                 push;
  logic                 skid0_clk;
  logic                 skid1_clk;

  // The skid entries are older than the pin register, so they are read first
  assign take_skid = beat_take & (skid_count_q != 2'd0);
  assign take_pin  = beat_take & (skid_count_q == 2'd0);

  // A waiting beat moves out of the pin register when the pins overwrite it
  assign push = pin_valid_q & ready_q & ~take_pin;

  cpart_clock_gate u_skid0_gate (
    .clk         (clk),
    .enable      (push & ~skid_write_q),
    .test_enable (scan_en),
    .gated_clk   (skid0_clk)
  );

  cpart_clock_gate u_skid1_gate (
    .clk         (clk),
    .enable      (push & skid_write_q),
    .test_enable (scan_en),
    .gated_clk   (skid1_clk)
  );

  always_ff @(posedge skid0_clk) begin
    skid0_beat_q <= pin_beat_q;
  end

  always_ff @(posedge skid1_clk) begin
    skid1_beat_q <= pin_beat_q;
  end

  // ------------------------------------------------------------------
  // Occupancy and ready
  // ------------------------------------------------------------------

  logic [1:0] occupancy;
  logic       ready_next;

  assign occupancy = skid_count_q + 2'(pin_valid_q);

  // Pin register and two skid entries hold three beats. Ready for the
  // next cycle assumes no beat leaves and the current ready is used, so
  // it depends on flops alone and still allows one beat a cycle.
  assign ready_next = (3'(occupancy) + 3'(ready_q)) <= 3'd2;

  // The pin has a flop of its own because the output delay leaves about
  // 290 ps for clock to output and the wire, with no room for the load of
  // the internal copy.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_q      <= 1'b0;
      port_ready_q <= 1'b0;
    end else begin
      ready_q      <= ready_next;
      port_ready_q <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q  <= 1'b0;
      skid_write_q <= 1'b0;
      skid_read_q  <= 1'b0;
      skid_count_q <= 2'd0;
      beat_event   <= 1'b0;
      page_event   <= 1'b0;
    end else begin
      pin_valid_q  <= ready_q ? col_valid : (pin_valid_q & ~take_pin);
      skid_write_q <= skid_write_q ^ push;
      skid_read_q  <= skid_read_q ^ take_skid;
      skid_count_q <= skid_count_q + 2'(push) - 2'(take_skid);
      beat_event   <= col_valid & ready_q;
      page_event   <= col_valid & ready_q & col_first;
    end
  end

  // ------------------------------------------------------------------
  // Head
  // ------------------------------------------------------------------

  logic [BEAT_BITS-1:0] skid_head;
  logic [BEAT_BITS-1:0] head;

  assign skid_head  = skid_read_q ? skid1_beat_q : skid0_beat_q;
  assign head       = (skid_count_q != 2'd0) ? skid_head : pin_beat_q;
  assign beat_valid = pin_valid_q | (skid_count_q != 2'd0);

  assign {beat_first, beat_last, beat_desc, beat_data} = head;

endmodule
