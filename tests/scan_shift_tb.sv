// ====================================================================
// scan_shift_tb.sv
// Shift through every scan chain of a netlist
// ====================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  logic clk;
  logic reg_clk;
  logic scan_en;

  `include "scan_chains.svh"

  logic [SCAN_WIDTH-1:0] scan_in;
  wire  [SCAN_WIDTH-1:0] scan_out;

  `include "scan_dut.svh"

  // ------------------------- shift clocks --------------------------

  // Both clocks shift at 100 MHz and in phase, as the shift mode has them
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  assign reg_clk = clk;

  // --------------------------- patterns ----------------------------

  // Every chain gets its own pseudo-random stream, so that a chain that is
  // crossed with another, one flop longer or shorter, or out of order
  // shows a different sequence.
  localparam int EXTRA        = 64;
  localparam int SHIFTS       = MAX_LENGTH + EXTRA;
  localparam int ORDER_CHECKS = 16;

  bit   stream   [CHAINS][SHIFTS];
  logic captured [CHAINS][SHIFTS];

  function automatic void fill_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h6996_0000 ^ (32'h9E37_79B9 * (CHAIN_BIT[chain] + 1));
      for (int position = 0; position < SHIFTS; position++) begin
        stream[chain][position] = state[0];
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'hA300_0001 : 32'h0);
      end
    end
  endfunction

  // ---------------------------- checks -----------------------------

  int failures;
  bit out_of_order [CHAINS];

  // After EDGES clock edges, flop K of a chain holds the bit shifted in
  // K + 1 edges ago, inverted once by every flop it passed.
  function automatic void check_order(int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first;
      if (out_of_order[chain])
        continue;
      wrong = 0;
      first = -1;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic expected;
        expected = stream[chain][edges - 1 - position] ^ position[0] ^ 1'b1;
        if (chain_state[chain][position] !== expected) begin
          wrong++;
          if (first < 0)
            first = position;
        end
      end
      if (wrong > 0) begin
        failures++;
        out_of_order[chain] = 1'b1;
        $error("chain %0d: %0d flops out of order after %0d shifts, first at position %0d",
               CHAIN_BIT[chain], wrong, edges, first);
      end
    end
  endfunction

  function automatic void check_output(int chain);
    int length;
    int measured;
    int wrong;
    bit inverted;
    length = CHAIN_LENGTH[chain];

    // The flops start unknown, so the first known output shows the length
    measured = -1;
    for (int cycle = 0; cycle < SHIFTS && measured < 0; cycle++)
      if (!$isunknown(captured[chain][cycle]))
        measured = cycle;
    if (measured < 0) begin
      failures++;
      $error("chain %0d: scan_out[%0d] never known in %0d shifts, chain broken",
             CHAIN_BIT[chain], CHAIN_BIT[chain], SHIFTS);
      return;
    end
    if (measured != length) begin
      failures++;
      $error("chain %0d: scan_out[%0d] known after %0d shifts, chain has %0d flops",
             CHAIN_BIT[chain], CHAIN_BIT[chain], measured, length);
      return;
    end

    inverted = captured[chain][length] !== stream[chain][0];
    if (inverted != CHAIN_INVERTS[chain]) begin
      failures++;
      $error("chain %0d: output %s, expected %s", CHAIN_BIT[chain],
             inverted ? "inverted" : "not inverted", CHAIN_INVERTS[chain] ? "inverted" : "not inverted");
    end

    wrong = 0;
    for (int cycle = length; cycle < SHIFTS; cycle++)
      if (captured[chain][cycle] !== (stream[chain][cycle - length] ^ CHAIN_INVERTS[chain]))
        wrong++;
    if (wrong > 0) begin
      failures++;
      $error("chain %0d: %0d of %0d shifted-out bits differ from scan_in",
             CHAIN_BIT[chain], wrong, SHIFTS - length);
    end else begin
      $display("chain %2d  %-13s %-14s %5d flops  %s", CHAIN_BIT[chain],
               $sformatf("scan_in[%0d]", CHAIN_BIT[chain]), $sformatf("scan_out[%0d]", CHAIN_BIT[chain]),
               measured, inverted ? "inverted" : "not inverted");
    end
  endfunction

  // ----------------------------- shift -----------------------------

  // Each step runs at a falling edge: sample scan_out, then drive the
  // next bit, so that CYCLE rising edges have passed at step CYCLE.
  initial begin
    failures = 0;
    fill_streams();
    scan_en = 1'b1;
    scan_in = 'x;

    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[CHAIN_BIT[chain]];
        scan_in[CHAIN_BIT[chain]] = stream[chain][cycle];
      end
      if (cycle >= SHIFTS - ORDER_CHECKS)
        check_order(cycle);
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      check_output(chain);

    if (failures == 0)
      $display("SCAN PASS: %0d chains", CHAINS);
    else
      $error("SCAN FAIL: %0d failures", failures);
    $finish;
  end

  // --------------------------- watchdog ----------------------------

  initial begin
    #((MAX_LENGTH + EXTRA + 10) * 10);
    $fatal(1, "SCAN FAIL: watchdog");
  end

endmodule
