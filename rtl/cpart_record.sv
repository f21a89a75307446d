// ====================================================================
// cpart_record.sv
// Record assembly from code and row offset
// ====================================================================

module cpart_record (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pack_stall,

  input  logic        hash_value,
  input  logic        hash_flush,
  input  logic        hash_config,
  input  logic [63:0] hash_payload,
  input  logic [4:0]  hash_part,

  output logic        rec_valid,
  output logic        rec_flush,
  output logic [4:0]  rec_part,
  output logic [47:0] rec_data,
  output logic [5:0]  rec_width
);

  logic advance;

  assign advance = ~pack_stall;

  // ------------------------------------------------------------------
  // Field widths
  // ------------------------------------------------------------------

  // The field masks are decoded when a configuration item passes, so the
  // record path is only the AND, the shift by code_bits and the OR.
  logic [5:0]  code_bits_q;
  logic [5:0]  width_q;
  logic [31:0] code_mask_q;
  logic [31:0] row_mask_q;
  logic [5:0]  config_code_bits;
  logic [5:0]  config_row_bits;
  logic        config_clk;

  assign config_code_bits = hash_payload[37:32];
  assign config_row_bits  = hash_payload[45:40];

  cpart_clock_gate u_config_gate (
    .clk         (clk),
    .enable      ((advance & hash_config) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      code_bits_q <= 6'd16;
      width_q     <= 6'd32;
      code_mask_q <= 32'h0000_FFFF;
      row_mask_q  <= 32'h0000_FFFF;
    end else begin
      code_bits_q <= config_code_bits;
      width_q     <= config_code_bits + config_row_bits;
      code_mask_q <= config_code_bits[5] ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF << config_code_bits[4:0]);
      row_mask_q  <= config_row_bits[5] ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF << config_row_bits[4:0]);
    end
  end

  // ------------------------------------------------------------------
  // Record
  // ------------------------------------------------------------------

  logic [31:0] value;
  logic [31:0] row;
  logic [47:0] record;

  assign value  = hash_payload[31:0];
  assign row    = hash_payload[63:32];
  assign record = 48'({32'd0, value & code_mask_q} | ({32'd0, row & row_mask_q} << code_bits_q));

  // ------------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------------

  logic data_clk;

  cpart_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (advance & hash_value),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Valid and flush drop to zero on a stalled edge, so the record taken in
  // the first stalled cycle is the only one the packer sees after the stall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_flush <= 1'b0;
    end else begin
      rec_valid <= advance & hash_value;
      rec_flush <= advance & hash_flush;
    end
  end

  always_ff @(posedge data_clk) begin
    rec_part <= hash_part;
    rec_data <= record;
  end

  assign rec_width = width_q;

endmodule
