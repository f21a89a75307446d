// ====================================================================
// cpart_sync.sv
// Two-flop synchronizer
// ====================================================================

module cpart_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] capture_q;
  logic [WIDTH-1:0] stable_q;

  // The first stage has no reset, so nothing but the flop sits on the crossing
  always_ff @(posedge clk) begin
    capture_q <= d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stable_q <= '0;
    end else begin
      stable_q <= capture_q;
    end
  end

  assign q = stable_q;

endmodule
