// ====================================================================
// cpart_tile_out.sv
// Tile line register with partition and bit count
// ====================================================================

module cpart_tile_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         early_rst_n,
  input  logic         scan_en,

  input  logic         even_valid,
  output logic         even_ready,
  input  logic [255:0] even_data,
  input  logic         odd_valid,
  output logic         odd_ready,
  input  logic [255:0] odd_data,
  input  logic [4:0]   head_part,
  input  logic [9:0]   head_bits,
  output logic         line_sent,

  output logic         line_valid,
  input  logic         line_ready,
  output logic [4:0]   line_part,
  output logic [9:0]   line_bits,
  output logic [511:0] line_data
);

  logic         even_full;
  logic         odd_full;
  logic         even_load;
  logic         odd_load;
  logic         even_full_next;
  logic         odd_full_next;
  logic [255:0] even_words;
  logic [255:0] odd_words;
  logic         even_clk;
  logic         odd_clk;
  logic         tag_clk;

  // ------------------------------------------------------------------
  // Half-line loads
  // ------------------------------------------------------------------

  assign even_ready     = !even_full;
  assign odd_ready      = !odd_full;
  assign even_load      = even_valid && !even_full;
  assign odd_load       = odd_valid && !odd_full;
  assign line_sent      = line_valid && line_ready;
  assign even_full_next = even_load || (even_full && !line_sent);
  assign odd_full_next  = odd_load || (odd_full && !line_sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_full <= 1'b0;
      odd_full  <= 1'b0;
    end else begin
      even_full <= even_full_next;
      odd_full  <= odd_full_next;
    end
  end

  // The port reset clears line_valid one edge before the rest of the tile
  // resets, so no line leaves while the logic behind it is in reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !early_rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= even_full_next && odd_full_next;
    end
  end

  // ------------------------------------------------------------------
  // Line register
  // ------------------------------------------------------------------

  cpart_clock_gate u_even_clock_gate (
    .clk         (clk),
    .enable      (even_load),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  cpart_clock_gate u_odd_clock_gate (
    .clk         (clk),
    .enable      (odd_load),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  cpart_clock_gate u_tag_clock_gate (
    .clk         (clk),
    .enable      (even_load || odd_load),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge even_clk) begin
    even_words <= even_data;
  end

  always_ff @(posedge odd_clk) begin
    odd_words <= odd_data;
  end

  always_ff @(posedge tag_clk) begin
    line_part <= head_part;
    line_bits <= head_bits;
  end

  // Word k of the line is line_data[64k+63:64k]
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign line_data[128*pair+63:128*pair]     = even_words[64*pair+63:64*pair];
    assign line_data[128*pair+127:128*pair+64] = odd_words[64*pair+63:64*pair];
  end

endmodule
