// ====================================================================
// cpart_pbuf.sv
// Packing buffer SRAMs, write registers and line read-out
// ====================================================================

module cpart_pbuf #(
  parameter int NUM_PARTITIONS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic         filled_valid,
  input  logic [4:0]   pack_part,
  input  logic [3:0]   pack_index,
  input  logic [63:0]  pack_data,
  input  logic [9:0]   filled_bits,

  output logic         freed_valid,
  output logic [4:0]   freed_part,
  output logic         freed_line,

  output logic         even_valid,
  input  logic         even_ready,
  output logic [255:0] even_data,
  output logic         odd_valid,
  input  logic         odd_ready,
  output logic [255:0] odd_data,
  output logic [4:0]   head_part,
  output logic [9:0]   head_bits,
  input  logic         line_sent
);

  localparam int LANDED_DEPTH      = 2 * NUM_PARTITIONS;
  localparam int LANDED_BITS       = $clog2(LANDED_DEPTH);
  localparam int LANDED_COUNT_BITS = $clog2(LANDED_DEPTH + 1);

  // ------------------------------------------------------------------
  // Write registers
  // ------------------------------------------------------------------

  // Writes take the SRAM in every cycle that they need it and reads use the
  // rest. The packer sends at most one word a cycle, so a word always leaves
  // its register in the next cycle and one register per SRAM is the whole
  // write queue.
  logic       word_even_in;
  logic       word_odd_in;
  logic [7:0] in_address;

  logic        even_write;
  logic [7:0]  even_address;
  logic [63:0] even_word;
  logic        even_clk;

  logic        odd_write;
  logic        odd_filled;
  logic [7:0]  odd_address;
  logic [63:0] odd_word;
  logic [9:0]  odd_bits;
  logic        odd_clk;

  assign word_even_in = word_valid && !pack_index[0];
  assign word_odd_in  = word_valid && pack_index[0];
  assign in_address   = {pack_part, pack_index[3:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_write <= 1'b0;
      odd_write  <= 1'b0;
      odd_filled <= 1'b0;
    end else begin
      even_write <= word_even_in;
      odd_write  <= word_odd_in;
      odd_filled <= filled_valid;
    end
  end

  cpart_clock_gate u_even_clock_gate (
    .clk         (clk),
    .enable      (word_even_in),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_address <= in_address;
    even_word    <= pack_data;
  end

  // A filled line rides in the odd register, alone or with the word it ends.
  // A last word of even index is written by the even register in the same cycle.
  cpart_clock_gate u_odd_clock_gate (
    .clk         (clk),
    .enable      (word_odd_in || filled_valid),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_address <= in_address;
    odd_word    <= pack_data;
    odd_bits    <= filled_bits;
  end

  // ------------------------------------------------------------------
  // Landed lines
  // ------------------------------------------------------------------

  // A line joins this FIFO at the edge that writes its last word, so no read
  // of it can overtake a word still in a write register.
  logic                         landed_push;
  logic                         landed_pop;
  logic [LANDED_BITS-1:0]       landed_write_ptr;
  logic [LANDED_BITS-1:0]       landed_read_ptr;
  logic [LANDED_COUNT_BITS-1:0] landed_count;
  logic [4:0]                   landed_part [2**LANDED_BITS];
  logic                         landed_line [2**LANDED_BITS];
  logic [9:0]                   landed_bits [2**LANDED_BITS];

  assign landed_push = odd_filled;

  for (genvar entry = 0; entry < LANDED_DEPTH; entry++) begin : g_landed
    logic       entry_clk;
    logic [4:0] part;
    logic       line;
    logic [9:0] bits;

    cpart_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (landed_push && landed_write_ptr == LANDED_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      part <= odd_address[7:3];
      line <= odd_address[2];
      bits <= odd_bits;
    end

    assign landed_part[entry] = part;
    assign landed_line[entry] = line;
    assign landed_bits[entry] = bits;
  end

  // Unused entries of a depth that is not a power of two read as zero
  for (genvar entry = LANDED_DEPTH; entry < 2**LANDED_BITS; entry++) begin : g_landed_unused
    assign landed_part[entry] = '0;
    assign landed_line[entry] = 1'b0;
    assign landed_bits[entry] = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_write_ptr <= '0;
      landed_read_ptr  <= '0;
      landed_count     <= '0;
    end else begin
      if (landed_push) begin
        landed_write_ptr <= (landed_write_ptr == LANDED_BITS'(LANDED_DEPTH - 1)) ? '0 : landed_write_ptr + 1'b1;
      end
      if (landed_pop) begin
        landed_read_ptr <= (landed_read_ptr == LANDED_BITS'(LANDED_DEPTH - 1)) ? '0 : landed_read_ptr + 1'b1;
      end
      landed_count <= landed_count + LANDED_COUNT_BITS'(landed_push) - LANDED_COUNT_BITS'(landed_pop);
    end
  end

  // ------------------------------------------------------------------
  // Read list
  // ------------------------------------------------------------------

  // Four lines in order, with a pointer for each SRAM side, one for the
  // freeing of their slots and one for the line register.
  logic       list_push;
  logic       list_full;
  logic [2:0] list_tail;
  logic [2:0] list_head;
  logic [2:0] free_ptr;
  logic       free_step;
  logic [4:0] list_part [4];
  logic       list_line [4];
  logic [9:0] list_bits [4];

  assign list_full  = list_tail[1:0] == list_head[1:0] && list_tail[2] != list_head[2];
  assign list_push  = landed_count != '0 && !list_full;
  assign landed_pop = list_push;

  for (genvar entry = 0; entry < 4; entry++) begin : g_list
    logic       entry_clk;
    logic [4:0] part;
    logic       line;
    logic [9:0] bits;

    cpart_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (list_push && list_tail[1:0] == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      part <= landed_part[landed_read_ptr];
      line <= landed_line[landed_read_ptr];
      bits <= landed_bits[landed_read_ptr];
    end

    assign list_part[entry] = part;
    assign list_line[entry] = line;
    assign list_bits[entry] = bits;
  end

  assign head_part = list_part[list_head[1:0]];
  assign head_bits = list_bits[list_head[1:0]];

  // ------------------------------------------------------------------
  // Line reads
  // ------------------------------------------------------------------

  // Side 0 reads the even words of each line and side 1 the odd words, each
  // in the idle cycles of its own SRAM.
  logic        side_write   [2];
  logic [63:0] side_rd_data [2];
  logic        side_read    [2];
  logic [7:0]  side_address [2];
  logic [2:0]  side_ptr     [2];
  logic [2:0]  side_issued  [2];
  logic [2:0]  side_done    [2];
  logic        side_pending [2];
  logic [1:0]  side_slot    [2];
  logic        side_valid   [2];
  logic        side_ready   [2];
  logic [63:0] side_fill    [2][4];

  assign side_write[0] = even_write;
  assign side_write[1] = odd_write;
  assign side_ready[0] = even_ready;
  assign side_ready[1] = odd_ready;

  for (genvar side = 0; side < 2; side++) begin : g_side
    assign side_read[side]    = side_ptr[side] != list_tail && side_issued[side] != 3'd4 && !side_write[side];
    assign side_address[side] = {list_part[side_ptr[side][1:0]], list_line[side_ptr[side][1:0]], side_issued[side][1:0]};
    assign side_valid[side]   = side_issued[side] == 3'd4 && !side_pending[side];
    assign side_done[side]    = side_ptr[side] + 3'(side_issued[side] == 3'd4);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        side_ptr[side]     <= '0;
        side_issued[side]  <= '0;
        side_pending[side] <= 1'b0;
      end else begin
        side_pending[side] <= side_read[side];
        if (side_valid[side] && side_ready[side]) begin
          side_ptr[side]    <= side_ptr[side] + 1'b1;
          side_issued[side] <= '0;
        end else if (side_read[side]) begin
          side_issued[side] <= side_issued[side] + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      side_slot[side] <= side_issued[side][1:0];
    end

    // Read data is valid only in the cycle after the read
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic        slot_clk;
      logic [63:0] word;

      cpart_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (side_pending[side] && side_slot[side] == 2'(slot)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        word <= side_rd_data[side];
      end

      assign side_fill[side][slot] = word;
    end
  end

  assign even_valid = side_valid[0];
  assign even_data  = {side_fill[0][3], side_fill[0][2], side_fill[0][1], side_fill[0][0]};
  assign odd_valid  = side_valid[1];
  assign odd_data   = {side_fill[1][3], side_fill[1][2], side_fill[1][1], side_fill[1][0]};

  // ------------------------------------------------------------------
  // SRAMs
  // ------------------------------------------------------------------

  cpart_sram_256x64 u_ram_even (
    .clk     (clk),
    .ce_in   (even_write || side_read[0]),
    .we_in   (even_write),
    .addr_in (even_write ? even_address : side_address[0]),
    .wd_in   (even_word),
    .rd_out  (side_rd_data[0])
  );

  cpart_sram_256x64 u_ram_odd (
    .clk     (clk),
    .ce_in   (odd_write || side_read[1]),
    .we_in   (odd_write),
    .addr_in (odd_write ? odd_address : side_address[1]),
    .wd_in   (odd_word),
    .rd_out  (side_rd_data[1])
  );

  // ------------------------------------------------------------------
  // List pointers and freed lines
  // ------------------------------------------------------------------

  // A line's slots are free once both sides have issued their last read of it
  assign free_step = free_ptr != list_tail && side_done[0] != free_ptr && side_done[1] != free_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_tail   <= '0;
      list_head   <= '0;
      free_ptr    <= '0;
      freed_valid <= 1'b0;
    end else begin
      list_tail   <= list_tail + 3'(list_push);
      list_head   <= list_head + 3'(line_sent);
      free_ptr    <= free_ptr + 3'(free_step);
      freed_valid <= free_step;
    end
  end

  always_ff @(posedge clk) begin
    freed_part <= list_part[free_ptr[1:0]];
    freed_line <= list_line[free_ptr[1:0]];
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  // Each check waits three cycles after the local reset, because the
  // flops hold arbitrary values until the reset pipeline reaches the tile.

  even_read_after_write : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && side_read[0] |-> !(word_even_in && in_address == side_address[0]) && !(even_write && even_address == side_address[0]));

  odd_read_after_write : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && side_read[1] |-> !(word_odd_in && in_address == side_address[1]) && !(odd_write && odd_address == side_address[1]));

  landed_room : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && landed_push |-> landed_count < LANDED_COUNT_BITS'(LANDED_DEPTH) || landed_pop);

  sent_after_free : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && line_sent |-> free_ptr != list_head);

endmodule
