// ====================================================================
// cpart_unpack.sv
// Page walker and bit-packed value extraction
// ====================================================================

module cpart_unpack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pack_stall,

  input  logic         head_valid,
  input  logic         head_first,
  input  logic         head_last,
  input  logic [63:0]  head_desc,
  input  logic [255:0] head_data,
  input  logic         next_valid,
  input  logic [31:0]  next_word,
  output logic         pop,

  output logic         item_value,
  output logic         item_code,
  output logic         item_load,
  output logic         item_size,
  output logic         item_flush,
  output logic         item_config,
  output logic [127:0] item_data,
  output logic         item_write_even,
  output logic         item_write_odd,
  output logic [7:0]   item_addr_even,
  output logic [7:0]   item_addr_odd,
  output logic [9:0]   item_dict_size,

  output logic         length_error
);

  localparam logic [2:0] KIND_LOAD   = 3'd0;
  localparam logic [2:0] KIND_CODES  = 3'd1;
  localparam logic [2:0] KIND_PLAIN  = 3'd2;
  localparam logic [2:0] KIND_FLUSH  = 3'd3;
  localparam logic [2:0] KIND_CONFIG = 3'd7;

  localparam logic [1:0] CLASS_DATA   = 2'd0;
  localparam logic [1:0] CLASS_LOAD   = 2'd1;
  localparam logic [1:0] CLASS_SINGLE = 2'd2;

  logic advance;

  assign advance = ~pack_stall;

  // ------------------------------------------------------------------
  // Page state
  // ------------------------------------------------------------------

  logic        in_page_q;
  logic        load_mode_q;
  logic        pair_q;
  logic        code_page_q;
  logic [1:0]  class_q;
  logic [4:0]  width_m1_q;
  logic [15:0] count_q;
  logic [15:0] remaining_q;
  logic [7:0]  bit_pos_q;
  logic [31:0] row_q;
  logic [13:0] beat_index_q;
  logic [9:0]  index_q;
  logic        index_over_q;
  logic        swap_q;

  // Descriptor decode
  logic [2:0]  desc_kind;
  logic [4:0]  desc_width_m1;
  logic [15:0] desc_count;
  logic [31:0] desc_first;
  logic        start;
  logic        stray;
  logic        start_values;
  logic        start_load;
  logic        start_flush;
  logic        start_config;
  logic        start_other;
  logic [1:0]  start_class;

  assign desc_kind     = head_desc[2:0];
  assign desc_width_m1 = head_desc[12:8];
  assign desc_count    = head_desc[31:16];
  assign desc_first    = head_desc[63:32];

  assign start        = ~in_page_q & head_valid & head_first;
  assign stray        = ~in_page_q & head_valid & ~head_first;
  assign start_values = start & ((desc_kind == KIND_CODES) | (desc_kind == KIND_PLAIN));
  assign start_load   = start & (desc_kind == KIND_LOAD);
  assign start_flush  = start & (desc_kind == KIND_FLUSH);
  assign start_config = start & (desc_kind == KIND_CONFIG);
  assign start_other  = start & ~start_values & ~start_load;

  always_comb begin
    if ((desc_kind == KIND_CODES) | (desc_kind == KIND_PLAIN)) begin
      start_class = CLASS_DATA;
    end else if (desc_kind == KIND_LOAD) begin
      start_class = CLASS_LOAD;
    end else begin
      start_class = CLASS_SINGLE;
    end
  end

  // Page fields in effect this cycle, from the descriptor on a first beat
  logic [4:0]  width_m1;
  logic [7:0]  bit_pos;
  logic [31:0] row;
  logic [13:0] beat_index;
  logic [15:0] count;
  logic [1:0]  page_class;

  assign width_m1   = start ? desc_width_m1 : width_m1_q;
  assign bit_pos    = start ? 8'd0 : bit_pos_q;
  assign row        = start ? desc_first : row_q;
  assign beat_index = start ? 14'd0 : beat_index_q;
  assign count      = start ? desc_count : count_q;
  assign page_class = start ? start_class : class_q;

  // ------------------------------------------------------------------
  // Value step
  // ------------------------------------------------------------------

  // The first value of a page starts at bit 0 and never reaches the end of
  // the beat, so the start and continue cases are decoded side by side and
  // the adder stays off the descriptor path.
  logic        values_mode;
  logic [8:0]  end_sum;
  logic        straddle;
  logic        beat_end;
  logic        have_values;
  logic        final_value;
  logic        value_wait;
  logic        produce;
  logic        values_pop;
  logic [7:0]  bit_pos_next;
  logic [15:0] remaining_less;
  logic [31:0] row_next;
  logic [13:0] beat_index_next;

  assign values_mode = start_values | (in_page_q & ~load_mode_q & head_valid);

  assign end_sum     = {1'b0, bit_pos_q} + {4'd0, width_m1_q} + 9'd1;
  assign straddle    = ~start & end_sum[8] & (end_sum[7:0] != 8'd0);
  assign beat_end    = ~start & (end_sum == 9'd256);
  assign have_values = start ? (desc_count != 16'd0) : (remaining_q != 16'd0);
  assign final_value = start ? (desc_count == 16'd1) : (remaining_q == 16'd1);

  assign bit_pos_next   = start ? {3'd0, desc_width_m1} + 8'd1 : end_sum[7:0];
  assign remaining_less = start ? desc_count - 16'd1 : remaining_q - 16'd1;
  assign row_next       = start ? desc_first + 32'd1 : row_q + 32'd1;

  // Beat index saturates, so an overlong page still reads as a length error
  always_comb begin
    if (start) begin
      beat_index_next = 14'd1;
    end else if (beat_index_q == 14'h3FFF) begin
      beat_index_next = beat_index_q;
    end else begin
      beat_index_next = beat_index_q + 14'd1;
    end
  end

  // A value that runs into the next beat waits for it, unless this is the
  // last beat, in which case the value is missing and the page ends.
  assign value_wait = have_values & straddle & ~head_last & ~next_valid;
  assign produce    = values_mode & have_values & ~(straddle & head_last) & ~value_wait;
  assign values_pop = values_mode & ~value_wait & (~have_values | straddle | beat_end | final_value);

  // ------------------------------------------------------------------
  // Dictionary load step
  // ------------------------------------------------------------------

  // Entries 2p and 2p+1 of the beat go out together. Their indices differ in
  // parity, so one lands in each SRAM, and swap_q tells which is even.
  logic        load_step;
  logic        have_entries;
  logic        index_in_range;
  logic        entry_first;
  logic        entry_second;
  logic        load_emit;
  logic        load_pop;
  logic [10:0] index_sum;
  logic [15:0] remaining_after_pair;

  assign load_step      = in_page_q & load_mode_q & head_valid;
  assign have_entries   = (remaining_q != 16'd0);
  assign index_in_range = ~index_over_q & ~index_q[9];
  assign entry_first    = have_entries & index_in_range;
  assign entry_second   = (remaining_q > 16'd1) & index_in_range & (index_q[8:0] != 9'h1FF);
  assign load_emit      = load_step & (entry_first | entry_second);
  assign load_pop       = load_step & (~have_entries | pair_q | (remaining_q < 16'd3));

  assign index_sum            = {1'b0, index_q} + 11'd2;
  assign remaining_after_pair = (remaining_q > 16'd1) ? remaining_q - 16'd2 : 16'd0;

  // ------------------------------------------------------------------
  // Pop and page end
  // ------------------------------------------------------------------

  logic step;
  logic pop_any;
  logic page_end;

  assign step     = advance & head_valid;
  assign pop_any  = values_pop | load_pop | stray | start_flush | start_config | start_other;
  assign pop      = advance & pop_any;
  assign page_end = pop & head_last;

  logic page_clk;

  cpart_clock_gate u_page_gate (
    .clk         (clk),
    .enable      (step | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (page_clk)
  );

  always_ff @(posedge page_clk) begin
    if (!rst_n) begin
      in_page_q   <= 1'b0;
      load_mode_q <= 1'b0;
      pair_q      <= 1'b0;
    end else begin
      if (page_end) begin
        in_page_q <= 1'b0;
      end else if (start) begin
        in_page_q <= 1'b1;
      end

      if (start) begin
        load_mode_q <= start_load;
      end

      if (start_load | load_pop) begin
        pair_q <= 1'b0;
      end else if (load_step) begin
        pair_q <= ~pair_q;
      end
    end
  end

  always_ff @(posedge page_clk) begin
    if (start) begin
      code_page_q <= (desc_kind == KIND_CODES);
      class_q     <= start_class;
      width_m1_q  <= desc_width_m1;
      count_q     <= desc_count;
    end

    if (start_load) begin
      remaining_q <= desc_count;
    end else if (load_step) begin
      remaining_q <= remaining_after_pair;
    end else if (produce) begin
      remaining_q <= remaining_less;
    end else if (start) begin
      remaining_q <= 16'd0;
    end

    if (produce) begin
      bit_pos_q <= bit_pos_next;
      row_q     <= row_next;
    end

    if (pop) begin
      beat_index_q <= beat_index_next;
    end else begin
      beat_index_q <= beat_index;
    end

    if (start_load) begin
      index_q      <= desc_first[9:0];
      index_over_q <= (desc_first[31:10] != 22'd0);
      swap_q       <= desc_first[0];
    end else if (load_step) begin
      index_q      <= index_sum[9:0];
      index_over_q <= index_over_q | index_sum[10] | index_sum[9];
    end
  end

  // ------------------------------------------------------------------
  // Pick stage
  // ------------------------------------------------------------------

  // A value starts in 32-bit word bit_pos[7:5] and ends at most one word
  // later, which is word 0 of the next beat when it straddles.
  logic [8:0][31:0] words;
  logic [3:0]       word_index;
  logic [63:0]      window;
  logic [63:0]      pick_low;
  logic [63:0]      pick_high;
  logic             pick_any;

  assign words      = {next_word, head_data};
  assign word_index = load_step ? {1'b0, pair_q, 2'b00} : {1'b0, bit_pos[7:5]};
  assign window     = {words[word_index + 4'd1], words[word_index]};
  assign pick_low   = start_load ? head_desc : window;
  assign pick_high  = pair_q ? head_data[255:192] : head_data[127:64];
  assign pick_any   = produce | load_emit | start_load | start_flush | start_config;

  logic        p_value_q;
  logic        p_code_q;
  logic        p_load_q;
  logic        p_size_q;
  logic        p_flush_q;
  logic        p_config_q;
  logic [63:0] p_low_q;
  logic [63:0] p_high_q;
  logic [4:0]  p_shift_q;
  logic [4:0]  p_width_m1_q;
  logic [31:0] p_row_q;
  logic        p_swap_q;
  logic        p_write_even_q;
  logic        p_write_odd_q;
  logic [7:0]  p_addr_even_q;
  logic [7:0]  p_addr_odd_q;

  logic pick_flag_clk;
  logic pick_low_clk;
  logic pick_high_clk;

  cpart_clock_gate u_pick_flag_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pick_flag_clk)
  );

  cpart_clock_gate u_pick_low_gate (
    .clk         (clk),
    .enable      (advance & pick_any),
    .test_enable (scan_en),
    .gated_clk   (pick_low_clk)
  );

  cpart_clock_gate u_pick_high_gate (
    .clk         (clk),
    .enable      (advance & load_emit),
    .test_enable (scan_en),
    .gated_clk   (pick_high_clk)
  );

  always_ff @(posedge pick_flag_clk) begin
    if (!rst_n) begin
      p_value_q  <= 1'b0;
      p_code_q   <= 1'b0;
      p_load_q   <= 1'b0;
      p_size_q   <= 1'b0;
      p_flush_q  <= 1'b0;
      p_config_q <= 1'b0;
    end else begin
      p_value_q  <= produce;
      p_code_q   <= produce & (start ? (desc_kind == KIND_CODES) : code_page_q);
      p_load_q   <= load_emit;
      p_size_q   <= start_load;
      p_flush_q  <= start_flush;
      p_config_q <= start_config;
    end
  end

  always_ff @(posedge pick_low_clk) begin
    p_low_q      <= pick_low;
    p_shift_q    <= bit_pos[4:0];
    p_width_m1_q <= width_m1;
    p_row_q      <= row;
  end

  always_ff @(posedge pick_high_clk) begin
    p_high_q       <= pick_high;
    p_swap_q       <= swap_q;
    p_write_even_q <= swap_q ? entry_second : entry_first;
    p_write_odd_q  <= swap_q ? entry_first : entry_second;
    p_addr_even_q  <= index_q[8:1] + {7'd0, swap_q};
    p_addr_odd_q   <= index_q[8:1];
  end

  // ------------------------------------------------------------------
  // Align stage
  // ------------------------------------------------------------------

  logic [31:0] value_mask;
  logic [31:0] value;
  logic [63:0] data_low;
  logic [63:0] data_high;
  logic [32:0] size_sum;
  logic [9:0]  dict_size;

  assign value_mask = 32'hFFFF_FFFF >> (5'd31 - p_width_m1_q);
  assign value      = 32'(p_low_q >> p_shift_q) & value_mask;

  always_comb begin
    if (p_value_q) begin
      data_low = {p_row_q, value};
    end else if (p_load_q) begin
      data_low = p_swap_q ? p_high_q : p_low_q;
    end else begin
      data_low = p_low_q;
    end
  end

  assign data_high = p_swap_q ? p_low_q : p_high_q;

  // Dictionary size min(512, first + count), from the descriptor in p_low_q
  assign size_sum  = {1'b0, p_low_q[63:32]} + {17'd0, p_low_q[31:16]};
  assign dict_size = (size_sum > 33'd511) ? 10'd512 : size_sum[9:0];

  logic item_flag_clk;
  logic item_low_clk;
  logic item_high_clk;
  logic item_size_clk;

  cpart_clock_gate u_item_flag_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (item_flag_clk)
  );

  cpart_clock_gate u_item_low_gate (
    .clk         (clk),
    .enable      (advance & (p_value_q | p_load_q | p_config_q)),
    .test_enable (scan_en),
    .gated_clk   (item_low_clk)
  );

  cpart_clock_gate u_item_high_gate (
    .clk         (clk),
    .enable      (advance & p_load_q),
    .test_enable (scan_en),
    .gated_clk   (item_high_clk)
  );

  cpart_clock_gate u_item_size_gate (
    .clk         (clk),
    .enable      (advance & p_size_q),
    .test_enable (scan_en),
    .gated_clk   (item_size_clk)
  );

  always_ff @(posedge item_flag_clk) begin
    if (!rst_n) begin
      item_value  <= 1'b0;
      item_code   <= 1'b0;
      item_load   <= 1'b0;
      item_size   <= 1'b0;
      item_flush  <= 1'b0;
      item_config <= 1'b0;
    end else begin
      item_value  <= p_value_q;
      item_code   <= p_code_q;
      item_load   <= p_load_q;
      item_size   <= p_size_q;
      item_flush  <= p_flush_q;
      item_config <= p_config_q;
    end
  end

  logic [63:0] item_low_q;
  logic [63:0] item_high_q;

  always_ff @(posedge item_low_clk) begin
    item_low_q <= data_low;
  end

  always_ff @(posedge item_high_clk) begin
    item_high_q     <= data_high;
    item_write_even <= p_write_even_q;
    item_write_odd  <= p_write_odd_q;
    item_addr_even  <= p_addr_even_q;
    item_addr_odd   <= p_addr_odd_q;
  end

  always_ff @(posedge item_size_clk) begin
    item_dict_size <= dict_size;
  end

  assign item_data = {item_high_q, item_low_q};

  // ------------------------------------------------------------------
  // Length check
  // ------------------------------------------------------------------

  // The expected beat count needs a multiply, so the check runs three
  // cycles behind the page end, off the value path.
  logic        check_valid_q;
  logic [1:0]  check_class_q;
  logic [15:0] check_count_q;
  logic [4:0]  check_width_m1_q;
  logic [13:0] check_beat_q;
  logic        total_valid_q;
  logic [1:0]  total_class_q;
  logic [15:0] total_count_q;
  logic [21:0] total_bits_q;
  logic [13:0] total_beat_q;

  logic [21:0] total_bits;
  logic [13:0] data_last;
  logic [13:0] load_last;
  logic [13:0] expected_last;

  assign total_bits = {6'd0, check_count_q} * ({17'd0, check_width_m1_q} + 22'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid_q <= 1'b0;
      total_valid_q <= 1'b0;
    end else begin
      check_valid_q <= page_end;
      total_valid_q <= check_valid_q;
    end
  end

  logic check_clk;
  logic total_clk;

  cpart_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (page_end),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  cpart_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (check_valid_q),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge check_clk) begin
    check_class_q    <= page_class;
    check_count_q    <= count;
    check_width_m1_q <= width_m1;
    check_beat_q     <= beat_index;
  end

  always_ff @(posedge total_clk) begin
    total_class_q <= check_class_q;
    total_count_q <= check_count_q;
    total_bits_q  <= total_bits;
    total_beat_q  <= check_beat_q;
  end

  assign data_last = (total_bits_q == 22'd0) ? 14'd0 : 14'((total_bits_q - 22'd1) >> 8);
  assign load_last = (total_count_q == 16'd0) ? 14'd0 : 14'((total_count_q - 16'd1) >> 2);

  always_comb begin
    case (total_class_q)
      CLASS_DATA: expected_last = data_last;
      CLASS_LOAD: expected_last = load_last;
      default:    expected_last = 14'd0;
    endcase
  end

  assign length_error = total_valid_q & (expected_last != total_beat_q);

endmodule
