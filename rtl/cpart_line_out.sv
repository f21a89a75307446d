// ====================================================================
// cpart_line_out.sv
// Line output registers at the east pins
// ====================================================================

module cpart_line_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [2:0]   in_tile,
  input  logic [4:0]   in_part,
  input  logic [9:0]   in_bits,
  input  logic [511:0] in_data,

  output logic         line_valid,
  input  logic         line_ready,
  output logic [2:0]   line_tile,
  output logic [4:0]   line_part,
  output logic [9:0]   line_bits,
  output logic [511:0] line_data,

  output logic         line_event
);

  localparam int LINE_BITS = 3 + 5 + 10 + 512;

  logic                 ready_q;
  logic                 pin_valid_q;
  logic                 spare_valid_q;
  logic [LINE_BITS-1:0] pin_line_q;
  logic [LINE_BITS-1:0] spare_q;
  logic                 push;
  logic                 pin_load;
  logic                 pin_valid_next;
  logic                 spare_valid_next;
  logic                 pin_clk;
  logic                 spare_clk;

  // ------------------------------------------------------------------
  // Pin register
  // ------------------------------------------------------------------

  // line_ready is used in the cycle it arrives. It reaches the 530 flops
  // only through the clock gate enable, one load instead of 530 mux
  // selects, which fits in the 472 ps left after the input delay. A
  // registered copy of line_ready would lose or repeat lines.
  assign pin_load = ~pin_valid_q | line_ready;

  cpart_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (pin_load),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_line_q <= spare_valid_q ? spare_q : {in_tile, in_part, in_bits, in_data};
  end

  assign line_valid = pin_valid_q;

  assign {line_tile, line_part, line_bits, line_data} = pin_line_q;

  // ------------------------------------------------------------------
  // Skid entry
  // ------------------------------------------------------------------

  // in_ready is high only while the skid entry is empty, so the entry
  // can take the input whenever ready is high
  cpart_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q <= {in_tile, in_part, in_bits, in_data};
  end

  // ------------------------------------------------------------------
  // Valids and registered ready
  // ------------------------------------------------------------------

  assign push     = in_valid & ready_q;
  assign in_ready = ready_q;

  assign pin_valid_next   = pin_load ? (spare_valid_q | push) : 1'b1;
  assign spare_valid_next = pin_load ? (spare_valid_q & push) : (spare_valid_q | push);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= pin_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid_q <= 1'b0;
      ready_q       <= 1'b0;
      line_event    <= 1'b0;
    end else begin
      spare_valid_q <= spare_valid_next;
      ready_q       <= ~(pin_valid_next & spare_valid_next);
      line_event    <= pin_valid_q & line_ready;
    end
  end

endmodule
