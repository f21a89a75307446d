// ====================================================================
// cpart_regs.sv
// Configuration, status and counter registers
// ====================================================================

module cpart_regs #(
  parameter int NUM_PARTITIONS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        access,
  input  logic        access_write,
  input  logic [9:0]  access_word,
  input  logic [31:0] access_wdata,
  output logic [31:0] read_data,

  output logic        config_pending,
  input  logic        config_sent,
  output logic [31:0] config_seed,
  output logic [5:0]  config_code_bits,
  output logic [5:0]  config_row_bits,

  input  logic        kind_error,
  input  logic [7:0]  tile_code_error,
  input  logic [7:0]  tile_length_error,

  input  logic        page_event,
  input  logic        beat_event,
  input  logic        line_event
);

  // ------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------

  localparam logic [9:0] WORD_ID     = 10'h000;
  localparam logic [9:0] WORD_CONFIG = 10'h001;
  localparam logic [9:0] WORD_SEED   = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_PAGES  = 10'h004;
  localparam logic [9:0] WORD_BEATS  = 10'h005;
  localparam logic [9:0] WORD_LINES  = 10'h006;

  localparam logic [31:0] ID_VALUE = {16'h4350, 8'(NUM_PARTITIONS), 8'd8};

  logic write;
  logic write_config;
  logic write_seed;
  logic write_status;
  logic clear_pages;
  logic clear_beats;
  logic clear_lines;

  assign write        = access & access_write;
  assign write_config = write & (access_word == WORD_CONFIG);
  assign write_seed   = write & (access_word == WORD_SEED);
  assign write_status = write & (access_word == WORD_STATUS);
  assign clear_pages  = write & (access_word == WORD_PAGES);
  assign clear_beats  = write & (access_word == WORD_BEATS);
  assign clear_lines  = write & (access_word == WORD_LINES);

  // ------------------------------------------------------------------
  // CONFIG and SEED
  // ------------------------------------------------------------------

  logic [5:0] new_code_bits;
  logic [5:0] new_row_bits;
  logic [6:0] new_record_bits;
  logic       config_valid;
  logic       take_config;
  logic       config_clk;
  logic       seed_clk;

  assign new_code_bits   = access_wdata[5:0];
  assign new_row_bits    = access_wdata[13:8];
  assign new_record_bits = 7'(new_code_bits) + 7'(new_row_bits);

  assign config_valid = (new_code_bits <= 6'd32)
                      & (new_row_bits <= 6'd32)
                      & (new_record_bits >= 7'd1)
                      & (new_record_bits <= 7'd48);

  assign take_config = write_config & config_valid;

  cpart_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (take_config | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  cpart_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (write_seed | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      config_code_bits <= 6'd16;
      config_row_bits  <= 6'd16;
    end else begin
      config_code_bits <= new_code_bits;
      config_row_bits  <= new_row_bits;
    end
  end

  always_ff @(posedge seed_clk) begin
    if (!rst_n) begin
      config_seed <= 32'hFFFF_FFFF;
    end else begin
      config_seed <= access_wdata;
    end
  end

  // ------------------------------------------------------------------
  // STATUS
  // ------------------------------------------------------------------

  logic       code_error_seen_q;
  logic       length_error_seen_q;
  logic [3:0] error_q;
  logic [3:0] error_set;
  logic [3:0] error_clear;

  assign error_set   = {write_config & ~config_valid, kind_error, length_error_seen_q, code_error_seen_q};
  assign error_clear = write_status ? access_wdata[3:0] : 4'd0;

  // A new error in the cycle of a clearing write stays set. A taken write
  // in the cycle the configuration beat leaves keeps config_pending set,
  // so the next data page carries the newer values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_error_seen_q   <= 1'b0;
      length_error_seen_q <= 1'b0;
      error_q             <= 4'd0;
      config_pending      <= 1'b0;
    end else begin
      code_error_seen_q   <= |tile_code_error;
      length_error_seen_q <= |tile_length_error;
      error_q             <= (error_q & ~error_clear) | error_set;
      config_pending      <= take_config | write_seed | (config_pending & ~config_sent);
    end
  end

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------

  logic [31:0] page_count_q;
  logic [31:0] beat_count_q;
  logic [31:0] line_count_q;
  logic        page_count_clk;
  logic        beat_count_clk;
  logic        line_count_clk;

  cpart_clock_gate u_page_count_gate (
    .clk         (clk),
    .enable      (page_event | clear_pages | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (page_count_clk)
  );

  cpart_clock_gate u_beat_count_gate (
    .clk         (clk),
    .enable      (beat_event | clear_beats | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_count_clk)
  );

  cpart_clock_gate u_line_count_gate (
    .clk         (clk),
    .enable      (line_event | clear_lines | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_count_clk)
  );

  // An event in the cycle of a clearing write is counted after the clear
  always_ff @(posedge page_count_clk) begin
    if (!rst_n) begin
      page_count_q <= 32'd0;
    end else if (clear_pages) begin
      page_count_q <= 32'(page_event);
    end else begin
      page_count_q <= page_count_q + 32'd1;
    end
  end

  always_ff @(posedge beat_count_clk) begin
    if (!rst_n) begin
      beat_count_q <= 32'd0;
    end else if (clear_beats) begin
      beat_count_q <= 32'(beat_event);
    end else begin
      beat_count_q <= beat_count_q + 32'd1;
    end
  end

  always_ff @(posedge line_count_clk) begin
    if (!rst_n) begin
      line_count_q <= 32'd0;
    end else if (clear_lines) begin
      line_count_q <= 32'(line_event);
    end else begin
      line_count_q <= line_count_q + 32'd1;
    end
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  always_comb begin
    case (access_word)
      WORD_ID:     read_data = ID_VALUE;
      WORD_CONFIG: read_data = {18'd0, config_row_bits, 2'd0, config_code_bits};
      WORD_SEED:   read_data = config_seed;
      WORD_STATUS: read_data = {23'd0, config_pending, 4'd0, error_q};
      WORD_PAGES:  read_data = page_count_q;
      WORD_BEATS:  read_data = beat_count_q;
      WORD_LINES:  read_data = line_count_q;
      default:     read_data = 32'd0;
    endcase
  end

endmodule
