// ====================================================================
// cpart_spine_stage.sv
// Page bus register stage with credit return
// ====================================================================

module cpart_spine_stage #(
  parameter int TILES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [TILES-1:0] in_valid,
  input  logic             in_first,
  input  logic             in_last,
  input  logic [63:0]      in_desc,
  input  logic [255:0]     in_data,

  output logic [TILES-1:0] out_valid,
  output logic             out_first,
  output logic             out_last,
  output logic [63:0]      out_desc,
  output logic [255:0]     out_data,

  input  logic [TILES-1:0] credit_in,
  output logic [TILES-1:0] credit_out
);

  // ------------------------------------------------------------------
  // Page bus, east
  // ------------------------------------------------------------------

  logic bus_clk;

  cpart_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (|in_valid),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    out_first <= in_first;
    out_last  <= in_last;
    out_desc  <= in_desc;
    out_data  <= in_data;
  end

  // ------------------------------------------------------------------
  // Valids east, credits west
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= '0;
      credit_out <= '0;
    end else begin
      out_valid  <= in_valid;
      credit_out <= credit_in;
    end
  end

endmodule
