// ====================================================================
// cpart_pack.sv
// Per-partition bit cursors, residual words and bypass
// ====================================================================

module cpart_pack #(
  parameter int NUM_PARTITIONS    = 16,
  parameter int RECORDS_IN_FLIGHT = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rec_valid,
  input  logic        rec_flush,
  input  logic [4:0]  rec_part,
  input  logic [47:0] rec_data,
  input  logic [5:0]  rec_width,
  output logic        pack_stall,

  output logic        word_valid,
  output logic        filled_valid,
  output logic [4:0]  pack_part,
  output logic [3:0]  pack_index,
  output logic [63:0] pack_data,
  output logic [9:0]  filled_bits,

  input  logic        freed_valid,
  input  logic [4:0]  freed_part,
  input  logic        freed_line
);

  // Three entries beyond the records in flight, so that a hold at the
  // read-ahead stage costs the front no more than the held cycle.
  localparam int SKID_DEPTH     = RECORDS_IN_FLIGHT + 3;
  localparam int SKID_BITS      = $clog2(SKID_DEPTH);
  localparam int COUNT_BITS     = $clog2(SKID_DEPTH + 1);
  localparam int STALL_LEVEL    = SKID_DEPTH - RECORDS_IN_FLIGHT;
  localparam int LAST_PARTITION = NUM_PARTITIONS - 1;
  localparam int PART_BITS      = $clog2(NUM_PARTITIONS);

  // ------------------------------------------------------------------
  // Skid FIFO
  // ------------------------------------------------------------------

  logic                  skid_push;
  logic                  skid_pop;
  logic [SKID_BITS-1:0]  skid_write_ptr;
  logic [SKID_BITS-1:0]  skid_read_ptr;
  logic [COUNT_BITS-1:0] skid_count;
  logic [COUNT_BITS-1:0] skid_count_next;
  logic                  skid_flush [2**SKID_BITS];
  logic [4:0]            skid_part  [2**SKID_BITS];
  logic [5:0]            skid_width [2**SKID_BITS];
  logic [47:0]           skid_data  [2**SKID_BITS];

  assign skid_push = rec_valid | rec_flush;

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic        entry_clk;
    logic        flush;
    logic [4:0]  part;
    logic [5:0]  width;
    logic [47:0] data;

    cpart_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (skid_push && skid_write_ptr == SKID_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      flush <= rec_flush;
      part  <= rec_part;
      width <= rec_width;
      data  <= rec_data;
    end

    assign skid_flush[entry] = flush;
    assign skid_part[entry]  = part;
    assign skid_width[entry] = width;
    assign skid_data[entry]  = data;
  end

  // Unused entries of a depth that is not a power of two read as zero
  for (genvar entry = SKID_DEPTH; entry < 2**SKID_BITS; entry++) begin : g_skid_unused
    assign skid_flush[entry] = 1'b0;
    assign skid_part[entry]  = '0;
    assign skid_width[entry] = '0;
    assign skid_data[entry]  = '0;
  end

  assign skid_count_next = skid_count + COUNT_BITS'(skid_push) - COUNT_BITS'(skid_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_ptr <= '0;
      skid_read_ptr  <= '0;
      skid_count     <= '0;
      pack_stall     <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write_ptr <= (skid_write_ptr == SKID_BITS'(SKID_DEPTH - 1)) ? '0 : skid_write_ptr + 1'b1;
      end
      if (skid_pop) begin
        skid_read_ptr <= (skid_read_ptr == SKID_BITS'(SKID_DEPTH - 1)) ? '0 : skid_read_ptr + 1'b1;
      end
      skid_count <= skid_count_next;

      // Raised while the records in flight would just fit
      pack_stall <= skid_count_next >= COUNT_BITS'(STALL_LEVEL);
    end
  end

  // ------------------------------------------------------------------
  // Partition state
  // ------------------------------------------------------------------

  // Residuals have no reset, so a read from the array masks the residual
  // while the cursor is zero.
  logic [9:0]  state_position [2**PART_BITS];
  logic [63:0] state_residual [2**PART_BITS];
  logic [1:0]  line_busy      [2**PART_BITS];

  logic        update_valid;
  logic [4:0]  update_part;
  logic [9:0]  update_position;
  logic [9:0]  update_next;
  logic        update_complete;
  logic        update_filled;
  logic        update_close;
  logic [63:0] update_residual;
  logic [46:0] update_shift_high;
  logic [63:0] update_shift_low;
  logic [63:0] merged;
  logic [63:0] residual_next;

  for (genvar part = 0; part < NUM_PARTITIONS; part++) begin : g_state
    logic        write;
    logic        state_clk;
    logic [9:0]  state_position_q;
    logic [63:0] state_residual_q;
    logic [1:0]  line_busy_q;

    assign write = update_valid && update_part == 5'(part);

    // Clocked during reset for the position's synchronous reset
    cpart_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        state_position_q <= '0;
      end else begin
        state_position_q <= update_next;
      end
    end

    always_ff @(posedge state_clk) begin
      state_residual_q <= residual_next;
    end

    assign state_position[part] = state_position_q;
    assign state_residual[part] = state_residual_q;
    assign line_busy[part]      = line_busy_q;

    // Line busy from fill to the end of its read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_busy_q <= 2'b00;
      end else begin
        for (int line = 0; line < 2; line++) begin
          if (filled_valid && update_part == 5'(part) && update_position[9] == line[0]) begin
            line_busy_q[line] <= 1'b1;
          end else if (freed_valid && freed_part == 5'(part) && freed_line == line[0]) begin
            line_busy_q[line] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar part = NUM_PARTITIONS; part < 2**PART_BITS; part++) begin : g_state_unused
    assign state_position[part] = '0;
    assign state_residual[part] = '0;
    assign line_busy[part]      = 2'b00;
  end

  // ------------------------------------------------------------------
  // Read-ahead stage
  // ------------------------------------------------------------------

  logic        ahead_valid;
  logic        ahead_flush;
  logic [4:0]  ahead_part;
  logic [5:0]  ahead_width;
  logic [47:0] ahead_data;
  logic        ahead_part_clk;
  logic        ahead_clk;

  logic         bypass;
  logic [9:0]   array_position;
  logic [63:0]  array_residual;
  logic [9:0]   position;
  logic [63:0]  residual;
  logic [6:0]   cursor_sum;
  logic         complete;
  logic         filled;
  logic [9:0]   position_next;
  logic         hazard;
  logic [110:0] shifted;
  logic         ahead_pass;
  logic         ahead_free;
  logic         ahead_load;
  logic         ahead_step;

  // The update stage holds the position after its record in a register, so
  // the bypass needs no adder and the record shift is done here, outside the
  // one-cycle state loop.
  assign bypass         = update_valid && update_part == ahead_part;
  assign array_position = state_position[ahead_part[PART_BITS-1:0]];
  assign array_residual = state_residual[ahead_part[PART_BITS-1:0]] & {64{array_position[5:0] != 6'd0}};
  assign position       = bypass ? update_next : array_position;
  assign residual       = bypass ? residual_next : array_residual;

  // Cursor add
  assign cursor_sum = {1'b0, position[5:0]} + {1'b0, ahead_width};

  // A flush step closes the current line and writes its partial word
  always_comb begin
    if (ahead_flush) begin
      complete      = position[5:0] != 6'd0;
      filled        = 1'b1;
      position_next = {~position[9], 9'd0};
    end else begin
      complete      = cursor_sum[6];
      filled        = cursor_sum[6] && position[8:6] == 3'd7;
      position_next = {position[9:6] + 4'(cursor_sum[6]), cursor_sum[5:0]};
    end
  end

  // Hold while the target line is unread
  assign hazard = (complete || ahead_flush) && line_busy[ahead_part[PART_BITS-1:0]][position[9]];

  // Record shift
  assign shifted = {63'd0, ahead_data} << position[5:0];

  // Stage control
  assign ahead_pass = ahead_valid && !hazard;
  assign ahead_step = ahead_pass && ahead_flush && ahead_part != 5'(LAST_PARTITION);
  assign ahead_free = !ahead_valid || (ahead_pass && !ahead_step);
  assign ahead_load = ahead_free && skid_count != '0;
  assign skid_pop   = ahead_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
      ahead_flush <= 1'b0;
    end else if (ahead_free) begin
      ahead_valid <= skid_count != '0;
      ahead_flush <= skid_count != '0 && skid_flush[skid_read_ptr];
    end
  end

  cpart_clock_gate u_ahead_part_clock_gate (
    .clk         (clk),
    .enable      (ahead_load || ahead_step),
    .test_enable (scan_en),
    .gated_clk   (ahead_part_clk)
  );

  cpart_clock_gate u_ahead_clock_gate (
    .clk         (clk),
    .enable      (ahead_load),
    .test_enable (scan_en),
    .gated_clk   (ahead_clk)
  );

  // A flush walks every partition from zero with no record data
  always_ff @(posedge ahead_part_clk) begin
    if (ahead_step) begin
      ahead_part <= ahead_part + 1'b1;
    end else begin
      ahead_part <= skid_flush[skid_read_ptr] ? 5'd0 : skid_part[skid_read_ptr];
    end
  end

  always_ff @(posedge ahead_clk) begin
    ahead_width <= skid_width[skid_read_ptr];
    ahead_data  <= skid_flush[skid_read_ptr] ? 48'd0 : skid_data[skid_read_ptr];
  end

  // ------------------------------------------------------------------
  // Update stage
  // ------------------------------------------------------------------

  logic update_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= ahead_pass;
    end
  end

  cpart_clock_gate u_update_clock_gate (
    .clk         (clk),
    .enable      (ahead_pass),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_part       <= ahead_part;
    update_position   <= position;
    update_next       <= position_next;
    update_complete   <= complete;
    update_filled     <= filled;
    update_close      <= ahead_flush;
    update_residual   <= residual;
    update_shift_high <= shifted[110:64];
    update_shift_low  <= shifted[63:0];
  end

  // Merge
  assign merged        = update_residual | update_shift_low;
  assign residual_next = update_complete ? {17'd0, update_shift_high} : merged;

  // Words and filled lines
  assign word_valid   = update_valid && update_complete;
  assign filled_valid = update_valid && update_filled;
  assign pack_part    = update_part;
  assign pack_index   = update_position[9:6];
  assign pack_data    = merged;
  assign filled_bits  = update_close ? {1'b0, update_position[8:0]} : 10'd512;

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  // Each check waits three cycles after the local reset, because the
  // flops hold arbitrary values until the reset pipeline reaches the tile.

  record_kind : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) |-> !(rec_valid && rec_flush));

  record_width : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && rec_valid |-> rec_width >= 6'd1 && rec_width <= 6'd48 && rec_part < 5'(NUM_PARTITIONS));

  skid_room : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && skid_push |-> skid_count < COUNT_BITS'(SKID_DEPTH) || skid_pop);

  word_on_free_line : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && word_valid |-> !line_busy[update_part[PART_BITS-1:0]][update_position[9]]);

  close_on_free_line : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && filled_valid |-> !line_busy[update_part[PART_BITS-1:0]][update_position[9]]);

endmodule
