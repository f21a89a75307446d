// ====================================================================
// cpart_dict.sv
// Dictionary load and code lookup
// ====================================================================

module cpart_dict (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pack_stall,

  input  logic         item_value,
  input  logic         item_code,
  input  logic         item_load,
  input  logic         item_size,
  input  logic         item_flush,
  input  logic         item_config,
  input  logic [127:0] item_data,
  input  logic         item_write_even,
  input  logic         item_write_odd,
  input  logic [7:0]   item_addr_even,
  input  logic [7:0]   item_addr_odd,
  input  logic [9:0]   item_dict_size,

  output logic         lookup_value,
  output logic         lookup_code,
  output logic         lookup_odd,
  output logic         lookup_flush,
  output logic         lookup_config,
  output logic [63:0]  lookup_payload,
  output logic [63:0]  lookup_even_data,
  output logic [63:0]  lookup_odd_data,

  output logic         code_error
);

  logic advance;

  assign advance = ~pack_stall;

  // ------------------------------------------------------------------
  // Dictionary size
  // ------------------------------------------------------------------

  logic [9:0] size_q;
  logic       size_clk;

  cpart_clock_gate u_size_gate (
    .clk         (clk),
    .enable      ((advance & item_size) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (size_clk)
  );

  always_ff @(posedge size_clk) begin
    if (!rst_n) begin
      size_q <= '0;
    end else begin
      size_q <= item_dict_size;
    end
  end

  // Range check
  logic code_in_range;
  logic lookup;
  logic dropped;

  assign code_in_range = (item_data[31:10] == 22'd0) & (item_data[9:0] < size_q);
  assign lookup        = item_value & item_code & code_in_range;
  assign dropped       = item_value & item_code & ~code_in_range;
  assign code_error    = advance & dropped;

  // ------------------------------------------------------------------
  // SRAM requests
  // ------------------------------------------------------------------

  logic       request_even;
  logic       request_odd;
  logic [7:0] request_addr_even;
  logic [7:0] request_addr_odd;

  assign request_even      = (lookup & ~item_data[0]) | (item_load & item_write_even);
  assign request_odd       = (lookup & item_data[0]) | (item_load & item_write_odd);
  assign request_addr_even = item_load ? item_addr_even : item_data[8:1];
  assign request_addr_odd  = item_load ? item_addr_odd : item_data[8:1];

  // ------------------------------------------------------------------
  // SRAM stage
  // ------------------------------------------------------------------

  logic        s_value_q;
  logic        s_code_q;
  logic        s_odd_q;
  logic        s_flush_q;
  logic        s_config_q;
  logic        s_read_even_q;
  logic        s_read_odd_q;
  logic [63:0] s_payload_q;

  logic s_flag_clk;
  logic s_payload_clk;

  cpart_clock_gate u_s_flag_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (s_flag_clk)
  );

  cpart_clock_gate u_s_payload_gate (
    .clk         (clk),
    .enable      (advance & (item_value | item_config)),
    .test_enable (scan_en),
    .gated_clk   (s_payload_clk)
  );

  always_ff @(posedge s_flag_clk) begin
    if (!rst_n) begin
      s_value_q     <= 1'b0;
      s_code_q      <= 1'b0;
      s_odd_q       <= 1'b0;
      s_flush_q     <= 1'b0;
      s_config_q    <= 1'b0;
      s_read_even_q <= 1'b0;
      s_read_odd_q  <= 1'b0;
    end else begin
      s_value_q     <= item_value & ~dropped;
      s_code_q      <= lookup;
      s_odd_q       <= item_data[0];
      s_flush_q     <= item_flush;
      s_config_q    <= item_config;
      s_read_even_q <= lookup & ~item_data[0];
      s_read_odd_q  <= lookup & item_data[0];
    end
  end

  always_ff @(posedge s_payload_clk) begin
    s_payload_q <= item_data[63:0];
  end

  // A stall that arrives while a read is in the SRAM stage repeats that read
  // on every stalled edge, so the read data is still valid when it ends.
  logic        even_ce;
  logic        even_we;
  logic [7:0]  even_addr;
  logic [63:0] even_rd;
  logic        odd_ce;
  logic        odd_we;
  logic [7:0]  odd_addr;
  logic [63:0] odd_rd;

  assign even_ce   = pack_stall ? s_read_even_q : request_even;
  assign even_we   = advance & item_load & item_write_even;
  assign even_addr = pack_stall ? s_payload_q[8:1] : request_addr_even;
  assign odd_ce    = pack_stall ? s_read_odd_q : request_odd;
  assign odd_we    = advance & item_load & item_write_odd;
  assign odd_addr  = pack_stall ? s_payload_q[8:1] : request_addr_odd;

  cpart_sram_256x64 u_ram_even (
    .clk     (clk),
    .ce_in   (even_ce),
    .we_in   (even_we),
    .addr_in (even_addr),
    .wd_in   (item_data[63:0]),
    .rd_out  (even_rd)
  );

  cpart_sram_256x64 u_ram_odd (
    .clk     (clk),
    .ce_in   (odd_ce),
    .we_in   (odd_we),
    .addr_in (odd_addr),
    .wd_in   (item_data[127:64]),
    .rd_out  (odd_rd)
  );

  // ------------------------------------------------------------------
  // Read data stage
  // ------------------------------------------------------------------

  logic r_flag_clk;
  logic r_payload_clk;
  logic r_even_clk;
  logic r_odd_clk;

  cpart_clock_gate u_r_flag_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (r_flag_clk)
  );

  cpart_clock_gate u_r_payload_gate (
    .clk         (clk),
    .enable      (advance & (s_value_q | s_config_q)),
    .test_enable (scan_en),
    .gated_clk   (r_payload_clk)
  );

  cpart_clock_gate u_r_even_gate (
    .clk         (clk),
    .enable      (advance & s_read_even_q),
    .test_enable (scan_en),
    .gated_clk   (r_even_clk)
  );

  cpart_clock_gate u_r_odd_gate (
    .clk         (clk),
    .enable      (advance & s_read_odd_q),
    .test_enable (scan_en),
    .gated_clk   (r_odd_clk)
  );

  always_ff @(posedge r_flag_clk) begin
    if (!rst_n) begin
      lookup_value  <= 1'b0;
      lookup_code   <= 1'b0;
      lookup_odd    <= 1'b0;
      lookup_flush  <= 1'b0;
      lookup_config <= 1'b0;
    end else begin
      lookup_value  <= s_value_q;
      lookup_code   <= s_code_q;
      lookup_odd    <= s_odd_q;
      lookup_flush  <= s_flush_q;
      lookup_config <= s_config_q;
    end
  end

  always_ff @(posedge r_payload_clk) begin
    lookup_payload <= s_payload_q;
  end

  // Read data goes straight into flops beside the macros
  always_ff @(posedge r_even_clk) begin
    lookup_even_data <= even_rd;
  end

  always_ff @(posedge r_odd_clk) begin
    lookup_odd_data <= odd_rd;
  end

endmodule
