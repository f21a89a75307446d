// ====================================================================
// cpart_reset.sv
// Core reset pipeline for the top and tiles
// ====================================================================

module cpart_reset (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n,
  output logic port_rst_n,
  output logic access_rst_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_n;
    stage2_q <= stage1_q;
  end

  // Top logic and the tile rst_n pins take stage 2
  assign core_rst_n = stage2_q;

  // Port qualifier, low from the first edge at which rst_n is sampled low
  // until the edge after the top logic leaves reset. It takes the raw pin
  // so that col_ready, line_valid and register accesses stop at edge 0.
  assign port_rst_n = rst_n & stage1_q & stage2_q;

  // Register write decode, from registers only. A write that slips
  // through at edge 0 is undone by the stage-2 reset and performed again
  // after it, because its acknowledge waits on port_rst_n.
  assign access_rst_n = stage1_q & stage2_q;

endmodule
