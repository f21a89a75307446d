// ====================================================================
// xprop_tb.sv
// Control outputs known after reset from an unknown start
// ====================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam realtime CLK_PERIOD       = 0.909ns;
  localparam realtime REG_CLK_PERIOD   = 4.0ns;
  localparam int      CORE_RESET_EDGES = 16;
  localparam int      PORT_RESET_EDGES = 8;
  localparam int      TILES            = 8;

  logic         clk;
  logic         rst_n;
  logic         col_valid;
  wire          col_ready;
  logic         col_first;
  logic         col_last;
  logic [63:0]  col_desc;
  logic [255:0] col_data;
  wire          line_valid;
  logic         line_ready;
  wire  [2:0]   line_tile;
  wire  [4:0]   line_part;
  wire  [9:0]   line_bits;
  wire  [511:0] line_data;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  wire          reg_ack;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire  [31:0]  reg_rdata;
  logic         scan_en;
  logic [39:0]  scan_in;
  wire  [39:0]  scan_out;

  cpart dut (.*);

  // ----------------------------- clocks ----------------------------

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // The register clock starts out of phase with the core clock
  initial begin
    reg_clk = 1'b0;
    #1.3ns;
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // ------------------------ tile control pins ----------------------

  wire [TILES-1:0] tile_line_valid   = {dut.u_tile7.line_valid, dut.u_tile6.line_valid,
                                        dut.u_tile5.line_valid, dut.u_tile4.line_valid,
                                        dut.u_tile3.line_valid, dut.u_tile2.line_valid,
                                        dut.u_tile1.line_valid, dut.u_tile0.line_valid};
  wire [TILES-1:0] tile_page_credit  = {dut.u_tile7.page_credit, dut.u_tile6.page_credit,
                                        dut.u_tile5.page_credit, dut.u_tile4.page_credit,
                                        dut.u_tile3.page_credit, dut.u_tile2.page_credit,
                                        dut.u_tile1.page_credit, dut.u_tile0.page_credit};
  wire [TILES-1:0] tile_code_error   = {dut.u_tile7.code_error, dut.u_tile6.code_error,
                                        dut.u_tile5.code_error, dut.u_tile4.code_error,
                                        dut.u_tile3.code_error, dut.u_tile2.code_error,
                                        dut.u_tile1.code_error, dut.u_tile0.code_error};
  wire [TILES-1:0] tile_length_error = {dut.u_tile7.length_error, dut.u_tile6.length_error,
                                        dut.u_tile5.length_error, dut.u_tile4.length_error,
                                        dut.u_tile3.length_error, dut.u_tile2.length_error,
                                        dut.u_tile1.length_error, dut.u_tile0.length_error};

  // ---------------------------- monitors ---------------------------

  // Checking of a domain starts once its resets have been held for their
  // minimum lengths and released, and then never stops, later resets
  // included. reg_ack waits for both resets, since its acknowledge
  // comes back from the core side.
  bit   core_armed;
  bit   port_armed;
  int   failures;
  int   unknown_samples;
  int   clk_samples;
  int   reg_clk_samples;
  int   lines;
  int   credits;
  int   code_errors;
  int   length_errors;

  function automatic void report_unknown(string name, logic [TILES-1:0] value, int width);
    if (unknown_samples < 20)
      $error("%s is %s at %0t ps", name, width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value), $realtime);
    unknown_samples++;
  endfunction

  always @(posedge clk) begin
    if (core_armed) begin
      clk_samples++;
      if ($isunknown(col_ready))
        report_unknown("col_ready", col_ready, 1);
      if ($isunknown(line_valid))
        report_unknown("line_valid", line_valid, 1);
      if ($isunknown(tile_line_valid))
        report_unknown("u_tileN.line_valid", tile_line_valid, TILES);
      if ($isunknown(tile_page_credit))
        report_unknown("u_tileN.page_credit", tile_page_credit, TILES);
      if ($isunknown(tile_code_error))
        report_unknown("u_tileN.code_error", tile_code_error, TILES);
      if ($isunknown(tile_length_error))
        report_unknown("u_tileN.length_error", tile_length_error, TILES);
      lines += (line_valid === 1'b1 && line_ready === 1'b1);
      credits += $countones(tile_page_credit);
      code_errors += $countones(tile_code_error);
      length_errors += $countones(tile_length_error);
    end
  end

  always @(posedge reg_clk) begin
    if (port_armed) begin
      reg_clk_samples++;
      if ($isunknown(reg_ack))
        report_unknown("reg_ack", reg_ack, 1);
    end
  end

  // ------------------------------ resets ---------------------------

  // Inputs change on falling edges, so each rising edge sees one value
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic port_reset();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (PORT_RESET_EDGES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // ------------------------- column source -------------------------

  // Flags and data are unknown whenever no beat is offered
  task automatic idle_column();
    col_valid = 1'b0;
    col_first = 1'bx;
    col_last  = 1'bx;
    col_desc  = 'x;
    col_data  = 'x;
  endtask

  task automatic send_beat(bit first, bit last, logic [63:0] desc, logic [255:0] data);
    int waited;
    col_valid = 1'b1;
    col_first = first;
    col_last  = last;
    col_desc  = first ? desc : 'x;
    col_data  = data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (col_ready !== 1'b1 && waited < 400);
    if (col_ready !== 1'b1) begin
      failures++;
      $error("col_ready stayed low for 400 cycles at %0t ps", $realtime);
    end
    @(negedge clk);
    idle_column();
  endtask

  function automatic logic [63:0] descriptor(int kind, int width, int count, int first);
    return {first[31:0], count[15:0], 3'd0, 5'(width - 1), 5'd0, kind[2:0]};
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int word = 0; word < 8; word++)
      beat[32 * word +: 32] = $urandom;
    return beat;
  endfunction

  task automatic send_page(int kind, int width, int count, int first, int beats);
    for (int beat = 0; beat < beats; beat++)
      send_beat(beat == 0, beat == beats - 1, descriptor(kind, width, count, first), random_beat());
  endtask

  // Codes of width four reach past a dictionary of eight entries, so
  // some of them raise code_error, and a page cut one beat short raises
  // length_error.
  task automatic send_traffic(int pages);
    for (int page = 0; page < pages; page++) begin
      case ($urandom_range(5))
        0: send_page(0, 1, 8, 0, 2);
        1: send_page(1, 4, 64, 100 * page, 1);
        2: send_page(2, 32, 24, 100 * page, 3);
        3: send_page(2, 8, 64, 100 * page, 1);
        4: send_page(3, 1, 0, 0, 1);
        default: send_page(2, 17, 15, 100 * page, 1);
      endcase
    end
  endtask

  // ------------------------- register host -------------------------

  task automatic idle_register();
    reg_req   = 1'b0;
    reg_write = 1'bx;
    reg_addr  = 'x;
    reg_wdata = 'x;
  endtask

  task automatic register_access(bit write, logic [11:0] address, logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = write ? data : 'x;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 40) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      failures++;
      $error("reg_ack did not rise for address %h", address);
    end
    idle_register();
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 40) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  // --------------------------- line sink ---------------------------

  always @(negedge clk)
    line_ready = ($urandom_range(3) != 0);

  // ------------------------------ run ------------------------------

  initial begin
    core_armed = 1'b0;
    port_armed = 1'b0;
    failures = 0;
    unknown_samples = 0;
    rst_n = 1'bx;
    reg_rst_n = 1'bx;
    scan_en = 1'b0;
    scan_in = '0;
    idle_column();
    idle_register();

    // Both resets from power-up, at their minimum lengths
    fork
      begin
        core_reset();
        core_armed = 1'b1;
      end
      port_reset();
    join
    port_armed = 1'b1;

    register_access(1'b1, 12'h004, 32'h0000_0808);
    register_access(1'b0, 12'h00C, 'x);
    send_traffic(40);

    // Each reset alone in mid-traffic
    fork
      send_traffic(10);
      begin
        repeat (30) @(posedge clk);
        core_reset();
      end
    join
    fork
      send_traffic(10);
      begin
        register_access(1'b1, 12'h008, 32'h1234_5678);
        fork
          register_access(1'b0, 12'h000, 'x);
          begin
            repeat (2) @(posedge reg_clk);
            port_reset();
          end
        join
        register_access(1'b0, 12'h00C, 'x);
      end
    join
    send_page(3, 1, 0, 0, 1);
    repeat (400) @(posedge clk);

    $display("samples: %0d on clk, %0d on reg_clk; lines %0d, credits %0d, code errors %0d, length errors %0d",
             clk_samples, reg_clk_samples, lines, credits, code_errors, length_errors);
    if (failures == 0 && unknown_samples == 0 && clk_samples > 0 && reg_clk_samples > 0)
      $display("XPROP PASS");
    else
      $error("XPROP FAIL: %0d unknown samples, %0d stalled handshakes", unknown_samples, failures);
    $finish;
  end

  // --------------------------- watchdog ----------------------------

  initial begin
    #200us;
    $fatal(1, "XPROP FAIL: watchdog");
  end

endmodule
