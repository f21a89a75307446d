// ====================================================================
// cpart_tile_fifo.sv
// Ten-beat page FIFO with credit return
// ====================================================================

module cpart_tile_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push_valid,
  input  logic         push_first,
  input  logic         push_last,
  input  logic [63:0]  push_desc,
  input  logic [255:0] push_data,

  input  logic         pop,
  output logic         head_valid,
  output logic         head_first,
  output logic         head_last,
  output logic [63:0]  head_desc,
  output logic [255:0] head_data,
  output logic         next_valid,
  output logic [31:0]  next_word,

  output logic         credit
);

  localparam int DEPTH = 10;

  // ------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------

  logic [DEPTH-1:0] write_select_q;
  logic [DEPTH-1:0] read_select_q;
  logic [DEPTH-1:0] next_select;
  logic [3:0]       count_q;

  assign next_select = {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};

  // Each entry drives its share of the head and next read ports, already
  // masked by its select bit, so the ports are a plain OR over the entries.
  logic [DEPTH-1:0][255:0] head_data_terms;
  logic [DEPTH-1:0][31:0]  next_word_terms;
  logic [DEPTH-1:0][63:0]  next_desc_terms;
  logic [DEPTH-1:0]        next_first_terms;
  logic [DEPTH-1:0]        next_last_terms;

  // The page bus lands here straight from the tile pins, so each entry
  // takes it under its own clock gate with no mux in front.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data_q;
    logic [63:0]  desc_q;
    logic         first_q;
    logic         last_q;

    cpart_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_valid & write_select_q[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q  <= push_data;
      desc_q  <= push_desc;
      first_q <= push_first;
      last_q  <= push_last;
    end

    assign head_data_terms[entry]  = data_q & {256{read_select_q[entry]}};
    assign next_word_terms[entry]  = data_q[31:0] & {32{next_select[entry]}};
    assign next_desc_terms[entry]  = desc_q & {64{next_select[entry]}};
    assign next_first_terms[entry] = first_q & next_select[entry];
    assign next_last_terms[entry]  = last_q & next_select[entry];
  end

  // ------------------------------------------------------------------
  // Pointers
  // ------------------------------------------------------------------

  logic pointer_clk;

  cpart_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (push_valid | pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      write_select_q <= DEPTH'(1);
      read_select_q  <= DEPTH'(1);
      count_q        <= '0;
    end else begin
      if (push_valid) begin
        write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
      end
      if (pop) begin
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      end
      count_q <= count_q + 4'(push_valid) - 4'(pop);
    end
  end

  // ------------------------------------------------------------------
  // Read ports
  // ------------------------------------------------------------------

  logic [63:0] next_desc;
  logic        next_first;
  logic        next_last;

  always_comb begin
    head_data = '0;
    next_word = '0;
    next_desc = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data = head_data | head_data_terms[entry];
      next_word = next_word | next_word_terms[entry];
      next_desc = next_desc | next_desc_terms[entry];
    end
  end

  assign next_first = |next_first_terms;
  assign next_last  = |next_last_terms;

  // The page walker decides its pop from the head flags and descriptor
  // within the cycle, so these come from a register beside it instead of
  // through the ten-way read mux. The register takes the following entry
  // on a pop, or the pins when the beat lands in an empty head.
  logic [63:0] head_desc_q;
  logic        head_first_q;
  logic        head_last_q;
  logic        head_from_pins;
  logic        head_clk;

  assign head_from_pins = pop ? (count_q < 4'd2) : (count_q == 4'd0);

  cpart_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (push_valid | pop),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_pins) begin
      head_desc_q  <= push_desc;
      head_first_q <= push_first;
      head_last_q  <= push_last;
    end else if (pop) begin
      head_desc_q  <= next_desc;
      head_first_q <= next_first;
      head_last_q  <= next_last;
    end
  end

  assign head_desc  = head_desc_q;
  assign head_first = head_first_q;
  assign head_last  = head_last_q;
  assign head_valid = (count_q != 4'd0);
  assign next_valid = (count_q > 4'd1);

  // ------------------------------------------------------------------
  // Credit
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // Each check waits three cycles after the local reset, because the
  // flops hold arbitrary values until the reset pipeline reaches the tile.

  // Dispatch holds a credit for every free entry, so a push never meets a full FIFO
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && push_valid |-> (count_q < 4'(DEPTH)))
    else $error("tile FIFO overflow");

  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && pop |-> head_valid)
    else $error("tile FIFO pop while empty");

endmodule
