// ====================================================================
// cpart_hash.sv
// Seeded CRC-32C of the key and partition choice
// ====================================================================

module cpart_hash #(
  parameter int NUM_PARTITIONS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pack_stall,

  input  logic        lookup_value,
  input  logic        lookup_code,
  input  logic        lookup_odd,
  input  logic        lookup_flush,
  input  logic        lookup_config,
  input  logic [63:0] lookup_payload,
  input  logic [63:0] lookup_even_data,
  input  logic [63:0] lookup_odd_data,

  output logic        hash_value,
  output logic        hash_flush,
  output logic        hash_config,
  output logic [63:0] hash_payload,
  output logic [4:0]  hash_part
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F6_3B78;
  localparam logic [31:0] RESET_SEED = 32'hFFFF_FFFF;

  // ------------------------------------------------------------------
  // CRC matrices
  // ------------------------------------------------------------------

  // Bit-serial reflected CRC-32C over 64 key bits, no final inversion
  function automatic logic [31:0] crc_of(input logic [31:0] start, input logic [63:0] key);
    logic [31:0] crc;
    logic        feedback;
    crc = start;
    for (int i = 0; i < 64; i++) begin
      feedback = crc[0] ^ key[i];
      crc      = crc >> 1;
      if (feedback) begin
        crc = crc ^ POLYNOMIAL;
      end
    end
    return crc;
  endfunction

  // The CRC is linear, so each output bit is the parity of a fixed set of
  // key bits plus a term that depends on the seed alone.
  function automatic logic [31:0][63:0] key_masks();
    logic [31:0][63:0] masks;
    logic [31:0]       column;
    masks = '0;
    for (int j = 0; j < 64; j++) begin
      column = crc_of(32'd0, 64'd1 << j);
      for (int b = 0; b < 32; b++) begin
        masks[b][j] = column[b];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][31:0] seed_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    masks = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc_of(32'd1 << j, 64'd0);
      for (int b = 0; b < 32; b++) begin
        masks[b][j] = column[b];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][63:0] KEY_MASK   = key_masks();
  localparam logic [31:0][31:0] SEED_MASK  = seed_masks();
  localparam logic [31:0]       RESET_TERM = crc_of(RESET_SEED, 64'd0);

  logic advance;

  assign advance = ~pack_stall;

  // ------------------------------------------------------------------
  // Seed term
  // ------------------------------------------------------------------

  // A configuration item loads the new seed's term as it enters the first
  // stage, so the value right behind it already uses it.
  logic [31:0] seed_term_q;
  logic [31:0] seed_term_next;
  logic        seed_clk;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      seed_term_next[b] = ^(lookup_payload[31:0] & SEED_MASK[b]);
    end
  end

  cpart_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      ((advance & lookup_config) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (!rst_n) begin
      seed_term_q <= RESET_TERM;
    end else begin
      seed_term_q <= seed_term_next;
    end
  end

  // ------------------------------------------------------------------
  // First stage
  // ------------------------------------------------------------------

  logic [63:0] key;
  logic [31:0] low_term;
  logic [31:0] high_term;

  assign key = lookup_code ? (lookup_odd ? lookup_odd_data : lookup_even_data) : {32'd0, lookup_payload[31:0]};

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      low_term[b]  = ^(key[31:0] & KEY_MASK[b][31:0]) ^ seed_term_q[b];
      high_term[b] = ^(key[63:32] & KEY_MASK[b][63:32]);
    end
  end

  logic        h1_value_q;
  logic        h1_flush_q;
  logic        h1_config_q;
  logic [63:0] h1_payload_q;
  logic [31:0] h1_low_q;
  logic [31:0] h1_high_q;

  logic h1_flag_clk;
  logic h1_payload_clk;
  logic h1_term_clk;

  cpart_clock_gate u_h1_flag_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (h1_flag_clk)
  );

  cpart_clock_gate u_h1_payload_gate (
    .clk         (clk),
    .enable      (advance & (lookup_value | lookup_config)),
    .test_enable (scan_en),
    .gated_clk   (h1_payload_clk)
  );

  cpart_clock_gate u_h1_term_gate (
    .clk         (clk),
    .enable      (advance & lookup_value),
    .test_enable (scan_en),
    .gated_clk   (h1_term_clk)
  );

  always_ff @(posedge h1_flag_clk) begin
    if (!rst_n) begin
      h1_value_q  <= 1'b0;
      h1_flush_q  <= 1'b0;
      h1_config_q <= 1'b0;
    end else begin
      h1_value_q  <= lookup_value;
      h1_flush_q  <= lookup_flush;
      h1_config_q <= lookup_config;
    end
  end

  always_ff @(posedge h1_payload_clk) begin
    h1_payload_q <= lookup_payload;
  end

  always_ff @(posedge h1_term_clk) begin
    h1_low_q  <= low_term;
    h1_high_q <= high_term;
  end

  // ------------------------------------------------------------------
  // Second stage
  // ------------------------------------------------------------------

  logic [31:0] hash;
  logic [4:0]  part;

  assign hash = h1_low_q ^ h1_high_q;
  assign part = 5'(({5'd0, hash} * 37'(NUM_PARTITIONS)) >> 32);

  logic h2_flag_clk;
  logic h2_payload_clk;
  logic h2_part_clk;

  cpart_clock_gate u_h2_flag_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (h2_flag_clk)
  );

  cpart_clock_gate u_h2_payload_gate (
    .clk         (clk),
    .enable      (advance & (h1_value_q | h1_config_q)),
    .test_enable (scan_en),
    .gated_clk   (h2_payload_clk)
  );

  cpart_clock_gate u_h2_part_gate (
    .clk         (clk),
    .enable      (advance & h1_value_q),
    .test_enable (scan_en),
    .gated_clk   (h2_part_clk)
  );

  always_ff @(posedge h2_flag_clk) begin
    if (!rst_n) begin
      hash_value  <= 1'b0;
      hash_flush  <= 1'b0;
      hash_config <= 1'b0;
    end else begin
      hash_value  <= h1_value_q;
      hash_flush  <= h1_flush_q;
      hash_config <= h1_config_q;
    end
  end

  always_ff @(posedge h2_payload_clk) begin
    hash_payload <= h1_payload_q;
  end

  always_ff @(posedge h2_part_clk) begin
    hash_part <= part;
  end

endmodule
