// ====================================================================
// cpart_tb.sv
// Self-checking testbench of the engine
// ====================================================================

`timescale 1ns/1ps

module cpart_tb;

  import cpart_model_pkg::*;
  import cpart_scoreboard_pkg::*;

  // ---------------------------- settings ----------------------------

  localparam int  CORE_RESET_EDGES = 16;
  localparam int  PORT_RESET_EDGES = 8;
  localparam int  READY_EDGE       = 3;
  localparam int  ACCESS_EDGE_LAST = 5;
  localparam int  ACK_CYCLES       = 8;
  localparam int  LOAD_CYCLES      = 2;
  localparam int  LOAD_SLACK       = 4;
  localparam int  MAX_ERRORS       = 40;
  localparam real REG_PERIOD_NS    = 4.0;
  localparam real REG_PHASE_NS     = 1.337;
  localparam real FIGURE_LIMIT     = 7.6;

  // ----------------------------- ports ------------------------------

  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;

  logic         col_valid;
  logic         col_ready;
  logic         col_first;
  logic         col_last;
  logic [63:0]  col_desc;
  logic [255:0] col_data;

  logic         line_valid;
  logic         line_ready;
  logic [2:0]   line_tile;
  logic [4:0]   line_part;
  logic [9:0]   line_bits;
  logic [511:0] line_data;

  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;

  logic [39:0]  scan_out;

  cpart dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .col_valid  (col_valid),
    .col_ready  (col_ready),
    .col_first  (col_first),
    .col_last   (col_last),
    .col_desc   (col_desc),
    .col_data   (col_data),
    .line_valid (line_valid),
    .line_ready (line_ready),
    .line_tile  (line_tile),
    .line_part  (line_part),
    .line_bits  (line_bits),
    .line_data  (line_data),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (40'd0),
    .scan_out   (scan_out)
  );

  // ----------------------------- state ------------------------------

  string            test_name;
  real              clk_period_ns;
  real              clk_high_ns;
  longint           cycle;
  int               bench_errors;
  cpart_model       model;
  cpart_scoreboard  sb;
  int               partitions;

  // reset tracking
  bit               core_armed;
  bit               port_armed;
  bit               core_prev_sample;
  bit               port_prev_sample;
  longint           core_last_low;
  bit               ready_pending;
  int               core_resets;
  int               port_resets;
  realtime          core_edge0_time;
  realtime          core_last_low_time;
  realtime          port_edge0_time;
  realtime          ack_rise_time;
  int               ready_edge_low;
  int               ready_edge_high;

  // column monitor
  bit               page_open;
  bit               inner_first_sent;
  logic [63:0]      page_desc;
  logic [255:0]     page_beats[$];
  realtime          page_start;
  longint           count_pages;
  longint           count_beats;
  longint           beats_total;
  longint           count_lines;
  longint           line_bits_total;
  longint           pages_since_reset;
  longint           tile_lines[TILES];

  // line monitor
  logic             line_prev_valid;
  logic             line_prev_ready;
  logic [529:0]     line_prev_fields;

  // register monitor
  logic             ack_prev;
  logic [31:0]      rdata_prev;

  // register mirrors
  logic [31:0]      mirror_config;
  logic [31:0]      mirror_seed;
  bit               expect_config_error;
  realtime          last_request_time;
  realtime          last_ack_time;
  bit               last_ack_seen;

  // stimulus
  int               line_ready_mode;
  int               line_ready_percent;
  int               line_ready_on;
  int               line_ready_off;
  int               gen_dict_size;
  bit               gen_known[DICT_ENTRIES];
  longint           next_row;
  longint           epoch_rows;
  int               row_window_bits;
  realtime          page_accept_time;
  realtime          column_time;
  int               last_page_values;

  // throughput windows
  longint           window_values;
  longint           window_bits;
  realtime          window_start;
  bit               window_open;
  longint           measured_values;
  real              measured_cycles;

  localparam int READY_HIGH     = 0;
  localparam int READY_LOW      = 1;
  localparam int READY_RANDOM   = 2;
  localparam int READY_PERIODIC = 3;

  // ----------------------------- clocks -----------------------------

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.909;
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(clk_high_ns) clk = 1'b1;
      #(clk_period_ns - clk_high_ns) clk = 1'b0;
    end
  end

  // The phase keeps the two clocks from sharing edges at the start
  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // ----------------------------- errors -----------------------------

  function automatic void bench_error(string message);
    bench_errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int total_errors();
    return bench_errors + ((sb == null) ? 0 : sb.errors);
  endfunction

  task automatic finish_run();
    if (ready_edge_high >= 0)
      $display("col_ready rose at edge L + %0d to L + %0d after %0d core resets",
               ready_edge_low, ready_edge_high, core_resets);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", total_errors(), test_name);
    end
    $finish;
  endtask

  always @(posedge clk)
    if (total_errors() > MAX_ERRORS) begin
      $display("stopping after %0d errors", total_errors());
      finish_run();
    end

  // ------------------------- core monitor ---------------------------

  always @(posedge clk) begin
    bit edge0;
    cycle++;
    if (sb != null)
      sb.cycle = cycle;
    edge0 = (rst_n !== 1'b1) && core_prev_sample;

    if (core_armed) begin

      // ports behind a reset
      if (!core_prev_sample) begin
        if (col_ready !== 1'b0)
          bench_error("col_ready is not low after an edge that sampled rst_n low");
        if (line_valid !== 1'b0)
          bench_error("line_valid is not low after an edge that sampled rst_n low");
      end else if ($isunknown({col_ready, line_valid})) begin
        bench_error("col_ready or line_valid is unknown");
      end

      // Recovery. Each edge sees col_ready as the edge before left it, so edge L + k + 1 shows edge L + k.
      if (rst_n === 1'b1 && ready_pending) begin
        if (col_ready === 1'b1 || cycle - 1 - core_last_low >= READY_EDGE) begin
          recovery_edge(col_ready === 1'b1, int'(cycle - 1 - core_last_low));
          ready_pending = 0;
        end
      end

      // column beats
      if (col_valid === 1'b1 && col_ready === 1'b1) begin
        if (rst_n !== 1'b1) begin
          page_open = 0;
        end else begin
          count_beats++;
          beats_total++;
          if (col_first && page_open) begin
            if (!inner_first_sent)
              bench_error("bench stream starts a page inside another");
          end else if (col_first) begin
            page_open = 1;
            page_desc = col_desc;
            page_beats.delete();
            page_start = $realtime;
            count_pages++;
            pages_since_reset++;
          end
          if (page_open) begin
            page_beats.push_back(col_data);
            if (col_last) begin
              if (sb != null)
                sb.page(page_desc, page_beats, page_start);
              page_open = 0;
            end
          end
        end
      end

      // lines
      if (line_valid === 1'b1 && line_ready === 1'b1 && rst_n === 1'b1) begin
        count_lines++;
        line_bits_total += line_bits;
        if (!$isunknown(line_tile))
          tile_lines[line_tile]++;

        // Every line in flight is lost at a core reset, so a line needs a page accepted after it
        if (pages_since_reset == 0)
          bench_error($sformatf("line of tile %0d part %0d left with no page accepted since the reset",
                                line_tile, line_part));
        if ($isunknown({line_tile, line_part, line_bits}))
          bench_error("line tags are unknown");
        else if (sb != null)
          sb.line(int'(line_tile), int'(line_part), int'(line_bits), line_data);
      end
      if (core_prev_sample && line_prev_valid === 1'b1 && line_prev_ready !== 1'b1 &&
          (line_valid !== 1'b1 || {line_tile, line_part, line_bits, line_data} !== line_prev_fields))
        bench_error("a waiting line changed before it transferred");
    end

    if (rst_n !== 1'b1) begin
      core_last_low = cycle;
      core_last_low_time = $realtime;
      ready_pending = 1;
    end

    // first edge of a reset
    if (edge0) begin
      core_armed = 1;
      core_resets++;
      core_edge0_time = $realtime;
      page_open = 0;
      count_pages = 0;
      count_beats = 0;
      count_lines = 0;
      pages_since_reset = 0;
      mirror_config = CONFIG_RESET;
      mirror_seed = SEED_RESET;
      expect_config_error = 0;
      if (model != null) begin
        model.core_reset();
        gen_dict_size = 0;
        foreach (gen_known[i])
          gen_known[i] = model.dict_known[i];
      end
      if (sb != null)
        sb.reset($realtime, config_from_registers(CONFIG_RESET, SEED_RESET));
    end

    line_prev_valid = line_valid;
    line_prev_ready = line_ready;
    line_prev_fields = {line_tile, line_part, line_bits, line_data};
    core_prev_sample = (rst_n === 1'b1);
  end

  function automatic void recovery_edge(bit ready, int edge_index);
    if (!ready) begin
      bench_error($sformatf("col_ready still low at edge L + %0d of a core reset", edge_index));
      return;
    end
    if (edge_index != READY_EDGE)
      bench_error($sformatf("col_ready rose at edge L + %0d of a core reset, not L + %0d", edge_index, READY_EDGE));
    ready_edge_low = (edge_index < ready_edge_low) ? edge_index : ready_edge_low;
    ready_edge_high = (edge_index > ready_edge_high) ? edge_index : ready_edge_high;
  endfunction

  // ----------------------- register monitor -------------------------

  always @(posedge reg_ack)
    ack_rise_time = $realtime;

  always @(posedge reg_clk) begin
    bit edge0;
    edge0 = (reg_rst_n !== 1'b1) && port_prev_sample;
    if (port_armed) begin
      if (!port_prev_sample) begin
        if (reg_ack !== 1'b0)
          bench_error("reg_ack is not low after an edge that sampled reg_rst_n low");
      end else begin
        if ($isunknown(reg_ack))
          bench_error("reg_ack is unknown");
        if (reg_ack === 1'b1 && ack_prev !== 1'b1 && reg_req !== 1'b1)
          bench_error("reg_ack rose with no request");
        if (reg_ack === 1'b0 && ack_prev === 1'b1 && reg_req === 1'b1)
          bench_error("reg_ack fell while reg_req was still high");
        if (reg_ack === 1'b1 && ack_prev === 1'b1 && reg_write === 1'b0 && reg_rdata !== rdata_prev)
          bench_error("reg_rdata changed while reg_ack was high");

        // An acknowledge given before edge 0 of rst_n is back within four reg_clk cycles
        if (reg_ack === 1'b1 && ack_prev !== 1'b1 && rst_n !== 1'b1 && core_armed && !core_prev_sample &&
            $realtime - core_edge0_time > 4.0 * REG_PERIOD_NS)
          bench_error("reg_ack rose for a request that was pending while rst_n was low");
      end
    end
    if (edge0) begin
      port_armed = 1;
      port_resets++;
      port_edge0_time = $realtime;
    end
    ack_prev = reg_ack;
    rdata_prev = reg_rdata;
    port_prev_sample = (reg_rst_n === 1'b1);
  end

  // ---------------------------- line_ready --------------------------

  always @(negedge clk) begin
    case (line_ready_mode)
      READY_HIGH:     line_ready = 1'b1;
      READY_LOW:      line_ready = 1'b0;
      READY_RANDOM:   line_ready = ($urandom_range(99) < line_ready_percent);
      default:        line_ready = ((cycle % (line_ready_on + line_ready_off)) < line_ready_on);
    endcase
  end

  task automatic ready_random(int percent);
    line_ready_mode = READY_RANDOM;
    line_ready_percent = percent;
  endtask

  task automatic ready_periodic(int on, int off);
    line_ready_mode = READY_PERIODIC;
    line_ready_on = on;
    line_ready_off = off;
  endtask

  // --------------------------- resets -------------------------------

  // Inputs change on falling edges, so the design and the monitors see one value at each rising edge
  task automatic core_reset(int edges = CORE_RESET_EDGES);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    column_time = $realtime;
  endtask

  task automatic port_reset(int edges = PORT_RESET_EDGES);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (edges) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic port_reset_after(int cycles);
    repeat (cycles) @(posedge reg_clk);
    port_reset();
  endtask

  // Random traffic cut after some cycles by the resets; the outer fork keeps other threads out of the disable.
  // The last beat stays offered up to edge 0 of rst_n, and the engine drops the cut page.
  task automatic traffic_then_reset(int delay, int edges, bit with_port);
    fork
      begin
        fork
          forever
            send_random_data(8, $urandom_range(1), 10);
          idle(delay);
        join_any
        disable fork;
      end
    join
    fork
      core_reset(edges);
      if (with_port)
        port_reset();
      begin
        wait (rst_n === 1'b0);
        @(posedge clk);
        release_column();
      end
    join
  endtask

  task automatic wait_ready(int limit = 200);
    int waited;
    waited = 0;
    while (col_ready !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (col_ready !== 1'b1)
      bench_error("col_ready did not rise");
  endtask

  // ------------------------- register host --------------------------

  function automatic void register_written(logic [11:0] address, logic [31:0] data, realtime acknowledge);
    case ({address[11:2], 2'b00})
      REG_CONFIG: begin
        if (config_acceptable(data)) begin
          mirror_config = {18'd0, data[13:8], 2'd0, data[5:0]};
          sb.add_version(config_from_registers(mirror_config, mirror_seed), acknowledge);
        end else begin
          expect_config_error = 1;
        end
      end
      REG_SEED: begin
        mirror_seed = data;
        sb.add_version(config_from_registers(mirror_config, mirror_seed), acknowledge);
      end
      REG_STATUS: begin
        model.status = model.status & ~data[2:0];
        if (data[STATUS_CONFIG])
          expect_config_error = 0;
      end
      REG_PAGES: count_pages = 0;
      REG_BEATS: count_beats = 0;
      REG_LINES: count_lines = 0;
      default: ;
    endcase
  endfunction

  // Raises the request in the current time step, which must be a falling edge of reg_clk
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acknowledged);
    int waited;
    int resets_before;
    bit reset_seen;
    acknowledged = 0;
    read_data = '0;
    resets_before = core_resets;
    reset_seen = (rst_n !== 1'b1);
    last_ack_seen = 0;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    last_request_time = $realtime;

    // acknowledge
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        @(negedge reg_clk);
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      if (rst_n !== 1'b1)
        reset_seen = 1;
      waited = (rst_n !== 1'b1) ? 0 : waited + 1;
      if (waited == ACK_CYCLES + 1)
        bench_error($sformatf("reg_ack did not rise within %0d cycles (address 0x%03h)", ACK_CYCLES, address));
      if (waited > 100) begin
        bench_error("register transfer hung");
        @(negedge reg_clk);
        reg_req = 1'b0;
        return;
      end
    end
    acknowledged = 1;
    last_ack_seen = 1;
    last_ack_time = $realtime;
    read_data = reg_rdata;
    @(negedge reg_clk);
    if (reg_rst_n === 1'b1 && reg_rdata !== read_data && !write)
      bench_error("reg_rdata changed while reg_ack was high");
    reg_req = 1'b0;

    // release
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_rst_n !== 1'b1 || reg_ack === 1'b0)
        break;
      if (rst_n !== 1'b1)
        reset_seen = 1;
      waited = (rst_n !== 1'b1) ? 0 : waited + 1;
      if (waited == ACK_CYCLES + 1)
        bench_error($sformatf("reg_ack did not fall within %0d cycles", ACK_CYCLES));
      if (waited > 100) begin
        bench_error("register transfer did not release");
        break;
      end
    end

    reset_seen = reset_seen || core_resets != resets_before;
    if (write && !reset_seen)
      register_written(address, data, last_ack_time);
  endtask

  task automatic reg_write_value(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit          acknowledged;
    @(negedge reg_clk);
    reg_access(1'b1, address, data, ignored, acknowledged);
  endtask

  task automatic reg_read_value(logic [11:0] address, output logic [31:0] data);
    bit acknowledged;
    @(negedge reg_clk);
    reg_access(1'b0, address, 32'd0, data, acknowledged);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read_value(address, value);
    if (value !== expected)
      bench_error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic write_config(int code_bits, int row_bits);
    reg_write_value(REG_CONFIG, {18'd0, 6'(row_bits), 2'd0, 6'(code_bits)});
  endtask

  // After a transfer that a reset cut, the engine's configuration is read back and taken as the model's
  task automatic resync_config();
    logic [31:0] config_value;
    logic [31:0] seed_value;
    reg_read_value(REG_CONFIG, config_value);
    reg_read_value(REG_SEED, seed_value);
    mirror_config = config_value;
    mirror_seed = seed_value;
    sb.add_version(config_from_registers(config_value, seed_value), last_ack_time);
    row_window_bits = int'(config_value[13:8]);
  endtask

  function automatic logic [31:0] expected_status();
    return {28'd0, expect_config_error, model.status[2:0]};
  endfunction

  task automatic check_status(string what);
    logic [31:0] value;
    reg_read_value(REG_STATUS, value);
    if (value[3:0] !== expected_status())
      bench_error($sformatf("%s: STATUS errors 0x%0h, expected 0x%0h", what, value[3:0], expected_status()));
  endtask

  task automatic clear_status();
    reg_write_value(REG_STATUS, 32'hFFFF_FFFF);
  endtask

  task automatic check_counters(string what);
    longint pages;
    longint beats;
    longint lines;
    logic [31:0] value;
    pages = count_pages;
    beats = count_beats;
    lines = count_lines;
    reg_read_value(REG_PAGES, value);
    if (value !== 32'(pages))
      bench_error($sformatf("%s: PAGE_COUNT %0d, expected %0d", what, value, pages));
    reg_read_value(REG_BEATS, value);
    if (value !== 32'(beats))
      bench_error($sformatf("%s: BEAT_COUNT %0d, expected %0d", what, value, beats));
    reg_read_value(REG_LINES, value);
    if (value !== 32'(lines))
      bench_error($sformatf("%s: LINE_COUNT %0d, expected %0d", what, value, lines));
  endtask

  // -------------------------- column driver -------------------------

  // Waits for a falling edge of clk unless the column driver is already at one
  task automatic column_negedge();
    if ($realtime != column_time) begin
      @(negedge clk);
      column_time = $realtime;
    end
  endtask

  task automatic release_column();
    column_negedge();
    col_valid = 1'b0;
  endtask

  task automatic drive_beat(logic first, logic last, logic [63:0] desc, logic [255:0] data);
    column_negedge();
    col_valid = 1'b1;
    col_first = first;
    col_last = last;
    col_desc = first ? desc : {$urandom, $urandom};
    col_data = data;
    do
      @(posedge clk);
    while (col_ready !== 1'b1);
  endtask

  task automatic send_beats(logic [63:0] desc, ref logic [255:0] beats[$], input int from, input int to,
                            input int gap_percent);
    for (int i = from; i < to; i++) begin
      while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        column_negedge();
        col_valid = 1'b0;
        col_first = 1'($urandom);
        col_last = 1'($urandom);
        @(posedge clk);
      end
      drive_beat(i == 0, i == beats.size() - 1, desc, beats[i]);
      if (i == 0)
        page_accept_time = $realtime;
    end
    release_column();
  endtask

  task automatic send_page(logic [63:0] desc, ref logic [255:0] beats[$], input int gap_percent = 0);
    send_beats(desc, beats, 0, beats.size(), gap_percent);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // -------------------------- page builders -------------------------

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++)
      beat[32 * i +: 32] = $urandom;
    return beat;
  endfunction

  function automatic logic [63:0] make_desc(logic [2:0] kind, int width, int count, logic [31:0] first);
    logic [63:0] desc;
    desc = {$urandom, $urandom};
    desc[2:0] = kind;
    desc[12:8] = 5'(width - 1);
    desc[31:16] = 16'(count);
    desc[63:32] = first;
    return desc;
  endfunction

  // Values are packed over random bits, so the padding past the count is never zero
  function automatic void pack_values(int width, ref logic [31:0] values[$], ref logic [255:0] beats[$]);
    longint      position;
    int          beat;
    int          offset;
    logic [511:0] pair;
    logic [511:0] mask;
    for (int i = 0; i < values.size(); i++) begin
      position = longint'(i) * width;
      beat = int'(position / 256);
      offset = int'(position % 256);
      if (beat >= beats.size())
        break;
      pair = {(beat + 1 < beats.size()) ? beats[beat + 1] : 256'd0, beats[beat]};
      mask = 512'((64'd1 << width) - 64'd1) << offset;
      pair = (pair & ~mask) | ((512'(values[i]) << offset) & mask);
      beats[beat] = pair[255:0];
      if (beat + 1 < beats.size())
        beats[beat + 1] = pair[511:256];
    end
  endfunction

  // ------------------------------ rows ------------------------------

  function automatic longint row_window();
    return (row_window_bits >= 32 || row_window_bits == 0) ? 64'h1_0000_0000 : (64'd1 << row_window_bits);
  endfunction

  task automatic send_flush(int gap_percent = 0);
    logic [255:0] beats[$];
    logic [63:0]  desc;
    longint       window;
    beats.push_back(random_beat());
    desc = make_desc(KIND_FLUSH, 1, $urandom_range(65535), $urandom);
    send_page(desc, beats, gap_percent);
    row_window_bits = int'(mirror_config[13:8]);
    window = row_window();
    next_row = ((next_row + window - 1) / window) * window;
    epoch_rows = 0;
  endtask

  task automatic take_rows(int count, output logic [31:0] first);
    if (row_window_bits > 0 && epoch_rows + count > row_window()) begin
      if (count > row_window())
        bench_error($sformatf("bench page of %0d rows is wider than the row window", count));
      send_flush();
    end
    first = 32'(next_row);
    next_row += count;
    epoch_rows += count;
  endtask

  // ------------------------------ pages -----------------------------

  task automatic send_values(logic [2:0] kind, int width, ref logic [31:0] values[$],
                             input int gap_percent = 0, input int beat_count = 0);
    logic [255:0] beats[$];
    logic [63:0]  desc;
    logic [31:0]  first;
    int           expected;
    take_rows(values.size(), first);
    desc = make_desc(kind, width, values.size(), first);
    expected = expected_beats(desc);
    if (beat_count <= 0)
      beat_count = expected;
    for (int i = 0; i < beat_count; i++)
      beats.push_back(random_beat());
    pack_values(width, values, beats);
    last_page_values = (values.size() < beat_count * 256 / width) ? values.size() : beat_count * 256 / width;
    send_page(desc, beats, gap_percent);
  endtask

  task automatic send_dictionary(longint first, ref logic [63:0] entries[$], input int gap_percent = 0,
                                 input int beat_count = 0);
    logic [255:0] beats[$];
    logic [63:0]  desc;
    int           count;
    count = entries.size();
    desc = make_desc(KIND_DICT, $urandom_range(1, 32), count, 32'(first));
    if (beat_count <= 0)
      beat_count = expected_beats(desc);
    for (int i = 0; i < beat_count; i++)
      beats.push_back(random_beat());
    for (int i = 0; i < count; i++)
      if (i / 4 < beat_count) begin
        beats[i / 4][64 * (i % 4) +: 64] = entries[i];
        if (first + i < DICT_ENTRIES)
          gen_known[first + i] = 1;
      end
    gen_dict_size = (first + count > DICT_ENTRIES) ? DICT_ENTRIES : int'(first + count);
    send_page(desc, beats, gap_percent);
  endtask

  task automatic send_reserved(int kind, int beat_count, int gap_percent = 0);
    logic [255:0] beats[$];
    logic [63:0]  desc;
    for (int i = 0; i < beat_count; i++)
      beats.push_back(random_beat());
    desc = make_desc(3'(kind), $urandom_range(1, 32), $urandom_range(65535), $urandom);
    send_page(desc, beats, gap_percent);
  endtask

  // Loads random entries over the whole dictionary, eight beats to a page
  task automatic load_dictionary(int first = 0, int count = DICT_ENTRIES, int gap_percent = 0);
    logic [63:0] entries[$];
    for (int base = first; base < first + count; base += 32) begin
      entries.delete();
      for (int i = base; i < base + 32 && i < first + count; i++)
        entries.push_back({$urandom, $urandom});
      send_dictionary(base, entries, gap_percent);
    end
  endtask

  function automatic int random_code(int width);
    int limit;
    int index;
    limit = gen_dict_size;
    if (width < 10 && (1 << width) < limit)
      limit = 1 << width;
    if (limit == 0)
      return -1;
    for (int attempt = 0; attempt < 16; attempt++) begin
      index = $urandom_range(limit - 1);
      if (gen_known[index])
        return index;
    end
    for (int i = 0; i < limit; i++)
      if (gen_known[i])
        return i;
    return -1;
  endfunction

  function automatic logic [31:0] random_value(int width);
    return $urandom & 32'((64'd1 << width) - 64'd1);
  endfunction

  function automatic int random_width();
    case ($urandom_range(9))
      0, 1, 2: return 32;
      3:       return $urandom_range(1, 4);
      default: return $urandom_range(1, 32);
    endcase
  endfunction

  // A data page of random kind; full pages fill their last beat
  task automatic send_random_data(int max_beats = 8, bit full = 1, int gap_percent = 0, int max_rows = 0);
    logic [31:0] values[$];
    logic [2:0]  kind;
    int          width;
    int          beat_count;
    int          count;
    int          low;
    int          code;
    kind = (gen_dict_size > 0 && $urandom_range(1)) ? KIND_CODES : KIND_PLAIN;
    width = random_width();
    if (kind == KIND_CODES && width < 9 && $urandom_range(1))
      width = $urandom_range(9, 16);
    beat_count = ($urandom_range(2) == 0) ? max_beats : $urandom_range(1, max_beats);
    if ($urandom_range(3) == 0) begin
      width = 32;
      beat_count = max_beats;
    end
    count = beat_count * 256 / width;
    if (!full) begin
      low = (beat_count - 1) * 256 / width + 1;
      count = $urandom_range(low, count);
    end
    if (max_rows > 0 && count > max_rows)
      count = max_rows;
    for (int i = 0; i < count; i++) begin
      code = (kind == KIND_CODES) ? random_code(width) : -1;
      if (kind == KIND_CODES && code < 0)
        kind = KIND_PLAIN;
      values.push_back((kind == KIND_CODES) ? 32'(code) : random_value(width));
    end
    send_values(kind, width, values, gap_percent);
  endtask

  // ---------------------------- hashing -----------------------------

  // Plain values of a given width whose keys fall in one partition under the seed in force
  function automatic void values_in_partition(int part, int width, int count, ref logic [31:0] values[$]);
    logic [31:0] candidate;
    logic [31:0] seed;
    seed = mirror_seed;
    candidate = random_value(width);
    while (count > 0) begin
      candidate = (candidate + 1) & 32'((64'd1 << width) - 64'd1);
      if (partition_of(key_hash(seed, {32'd0, candidate}), partitions) == part) begin
        values.push_back(candidate);
        count--;
      end
    end
  endfunction

  function automatic void entries_in_partition(int part, int count, ref logic [63:0] entries[$]);
    logic [63:0] candidate;
    while (count > 0) begin
      candidate = {$urandom, $urandom};
      if (partition_of(key_hash(mirror_seed, candidate), partitions) == part) begin
        entries.push_back(candidate);
        count--;
      end
    end
  endfunction

  // --------------------------- draining -----------------------------

  task automatic drain(int limit = 8000);
    int waited;
    waited = 0;
    while (sb.outstanding() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (sb.outstanding() > 0)
      bench_error($sformatf("flush lines missing after %0d cycles: %s", limit, sb.missing_closing()));
  endtask

  task automatic flush_and_drain(int gap_percent = 0);
    send_flush(gap_percent);
    drain();
  endtask

  // Final flush, then nothing more may leave
  task automatic close_run();
    line_ready_mode = READY_HIGH;
    flush_and_drain();
    idle(200);
    if (sb.open_lines() > 0)
      bench_error($sformatf("%0d lines left the engine after the last flush", sb.open_lines()));
    check_status("end of run");
    $display("checked %0d records in %0d flushes", sb.records_checked, sb.epochs_total);
  endtask

  // --------------------------- throughput ---------------------------

  // Records leaving in lines are counted over the window, because values accepted at the column port
  // include work still queued in the tile FIFOs, which may differ by thousands of values between the ends.
  // Page "first" opens the window at its first beat and the first beat of the last page closes it.
  function automatic void window_count(int index, int first, int pages);
    if (index == first) begin
      window_open = 1;
      window_start = page_accept_time;
      window_values = 0;
      window_bits = line_bits_total;
    end
    if (window_open && index < pages - 1)
      window_values += last_page_values;
  endfunction

  task automatic window_end(string name);
    real cycles;
    real records;
    window_open = 0;
    cycles = (page_accept_time - window_start) / clk_period_ns;
    records = real'(line_bits_total - window_bits) / real'(mirror_config[5:0] + mirror_config[13:8]);
    measured_values += longint'(records);
    measured_cycles += cycles;
    $display("window %s: %0.0f cycles, %0d values accepted (%0.3f per cycle), %0.0f records out (%0.3f per cycle)",
             name, cycles, window_values, window_values / cycles, records, records / cycles);
  endtask

  // --------------------------- start-up -----------------------------

  // Both resets from time zero, at their minimum lengths
  task automatic power_up();
    logic [31:0] id;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_EDGES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (PORT_RESET_EDGES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    reg_read_value(REG_ID, id);
    partitions = int'(id[15:8]);
    if (id[7:0] !== 8'd8 || id[31:16] !== 16'h4350 || partitions < 8 || partitions > 24) begin
      bench_error($sformatf("ID reads 0x%08h", id));
      finish_run();
    end
    model = new(partitions);
    sb = new(model);
    sb.reset($realtime, config_from_registers(CONFIG_RESET, SEED_RESET));
    wait_ready();
  endtask

  // ============================ tests ===============================

  // ---------------------------- workload ----------------------------

  // A fixed block of random page shapes is repeated with fresh values, and the window covers whole blocks
  task automatic test_workload();
    logic [31:0] values[$];
    logic [31:0] rotation[$];
    logic [2:0]  block_kind[$];
    int          block_width[$];
    int          block_beats[$];
    int          width;
    int          beat_count;
    int          code;
    int          pages;

    load_dictionary();

    // page shapes: 1 to 8 beats, mixed widths and kinds, 8-beat pages of 32-bit values among them
    for (int i = 0; i < 16; i++) begin
      width = random_width();
      beat_count = $urandom_range(1, 8);
      if (i % 4 == 0) begin
        width = 32;
        beat_count = 8;
      end
      block_kind.push_back($urandom_range(1) ? KIND_CODES : KIND_PLAIN);
      block_width.push_back(width);
      block_beats.push_back(beat_count);
    end

    // mixed traffic at 32-bit records
    pages = 0;
    for (int block = 0; block <= 30; block++) begin
      for (int i = 0; i < block_kind.size(); i++) begin
        values.delete();
        for (int j = 0; j < block_beats[i] * 256 / block_width[i]; j++) begin
          code = random_code(block_width[i]);
          values.push_back((block_kind[i] == KIND_CODES && code >= 0) ? 32'(code) : random_value(block_width[i]));
        end
        send_values(block_kind[i], block_width[i], values);
        window_count(pages, 2 * block_kind.size(), 30 * block_kind.size() + 1);
        pages++;
        if (block == 30)
          break;
      end
    end
    window_end("mixed");
    flush_and_drain();

    // 48-bit records whose keys visit the partitions in turn
    write_config(16, 32);
    row_window_bits = 32;
    for (int part = 0; part < 4 * partitions; part++)
      values_in_partition(part % partitions, 32, 1, rotation);
    for (int i = 0; i < 360; i++) begin
      values.delete();
      for (int j = 0; j < 64; j++)
        values.push_back(rotation[(i * 64 + j) % rotation.size()]);
      send_values(KIND_PLAIN, 32, values);
      window_count(i, 120, 360);
    end
    window_end("rotating 48-bit");

    close_run();
    $display("FIGURE values_per_cycle %0.2f", measured_values / measured_cycles);
    if (measured_values / measured_cycles < FIGURE_LIMIT)
      bench_error($sformatf("throughput %0.2f values per cycle is below %0.1f",
                            measured_values / measured_cycles, FIGURE_LIMIT));
  endtask

  // --------------------------- backpressure -------------------------

  task automatic test_backpressure();
    logic [63:0] entries[$];
    logic [31:0] values[$];
    int          part;
    int          words;

    // every value in one partition, line port stopped for long stretches
    part = $urandom_range(partitions - 1);
    entries_in_partition(part, DICT_ENTRIES, entries);
    for (int base = 0; base < DICT_ENTRIES; base += 32) begin
      logic [63:0] slice[$];
      slice = entries[base : base + 31];
      send_dictionary(base, slice);
    end
    fork
      begin
        line_ready_mode = READY_LOW;
        idle(1500);
        ready_periodic(40, 400);
        idle(1500);
        line_ready_mode = READY_LOW;
        idle(1000);
        line_ready_mode = READY_HIGH;
      end
      for (int i = 0; i < 40; i++) begin
        values.delete();
        for (int j = 0; j < 28; j++)
          values.push_back(32'(random_code(9)));
        send_values(KIND_CODES, 9, values);
      end
    join
    flush_and_drain();

    // flush and data at once with the line port stopped, each tile at its own fill
    for (int round = 0; round < 3; round++) begin
      bit sent;
      int waited;
      line_ready_mode = READY_LOW;
      sent = 0;
      fork
        begin
          stalled_flush_pages(round);
          sent = 1;
        end
      join_none

      // the line port opens once the pages are in, or after a long stop if they cannot all enter
      waited = 0;
      while (!sent && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      idle(300);
      ready_periodic(1, 2 + round);
      wait (sent);
      flush_and_drain();
    end

    // toggling line_ready over traffic in every partition
    load_dictionary();
    for (int pattern = 0; pattern < 4; pattern++) begin
      case (pattern)
        0: ready_periodic(1, 1);
        1: ready_periodic(1, 2);
        2: ready_random(50);
        default: ready_periodic(7, 13);
      endcase
      for (int i = 0; i < 24; i++)
        send_random_data(8, $urandom_range(1), 10);
      flush_and_drain();
    end

    // long stops of the line port in the middle of pages of every width
    fork
      begin
        for (int width = 1; width <= 32; width++) begin
          values.delete();
          for (int j = 0; j < 8 * 256 / width && j < 256; j++)
            values.push_back(random_value(width));
          send_values(KIND_PLAIN, width, values);
        end
      end
      begin
        ready_periodic(120, 380);
        idle(3000);
        line_ready_mode = READY_HIGH;
      end
    join
    line_ready_mode = READY_HIGH;
    flush_and_drain();

    // each partition in turn fills both of its lines in every tile behind a stopped line port
    for (int part = 0; part < partitions; part++) begin
      fill_partition(part);
      if (part % 6 == 5 || part == partitions - 1)
        flush_and_drain();
    end

    line_shares();
    counters_while_stalled();
    close_run();
  endtask

  // Pages wait in the engine behind a stopped line port while PAGE_COUNT and BEAT_COUNT are read. A read
  // counts every beat accepted before its reg_req rose, since the counters act at the column port. The
  // pages are whole and each starts with col_first, so both releases count them alike.
  task automatic counters_while_stalled();
    logic [31:0] values[$];
    int          stalled_reads;

    flush_and_drain();
    line_ready_mode = READY_LOW;
    stalled_reads = 0;
    fork
      begin
        for (int i = 0; i < 24; i++) begin
          values.delete();
          for (int j = 0; j < 1024; j++)
            values.push_back(random_value(2));
          send_values(KIND_PLAIN, 2, values, 10);
        end
      end
      begin
        for (int i = 0; i < 8; i++) begin
          idle($urandom_range(50, 400));
          read_count_stalled(REG_PAGES, count_pages, stalled_reads);
          read_count_stalled(REG_BEATS, count_beats, stalled_reads);
        end
        line_ready_mode = READY_HIGH;
      end
    join
    $display("%0d counter reads with the column port stalled", stalled_reads);
    if (stalled_reads < 4)
      bench_error($sformatf("only %0d counter reads saw the column port stalled", stalled_reads));
    flush_and_drain();
    idle(50);
    check_counters("after pages waited behind the line port");
  endtask

  task automatic read_count_stalled(logic [11:0] address, ref longint count, ref int stalled_reads);
    logic [31:0] value;
    bit          acknowledged;
    bit          stalled;
    longint      counted;
    @(negedge reg_clk);
    counted = count;
    stalled = (col_valid === 1'b1 && col_ready === 1'b0);
    reg_access(1'b0, address, 32'd0, value, acknowledged);
    stalled = stalled && col_ready === 1'b0 && count == counted;
    if (value < 32'(counted) || value > 32'(count))
      bench_error($sformatf("register 0x%03h reads %0d with pages waiting, expected %0d to %0d", address, value,
                            counted, count));
    if (stalled)
      stalled_reads++;
  endtask

  // Sixteen pages of 32-bit records, all in one partition, two pages for each tile and four lines to a page
  task automatic fill_partition(int part);
    logic [31:0] chosen[$];
    logic [31:0] values[$];
    values_in_partition(part, 32, 64, chosen);
    fork
      for (int i = 0; i < 2 * TILES; i++) begin
        values = chosen;
        values.shuffle();
        send_values(KIND_PLAIN, 32, values);
      end
      begin
        line_ready_mode = READY_LOW;
        idle(350);
        line_ready_mode = READY_HIGH;
      end
    join
  endtask

  // With every tile backed up behind a slow line port, the merge chain gives every tile one turn in eight
  task automatic line_shares();
    longint start_lines[TILES];
    longint shares[TILES];
    longint total;
    bit     stop;
    stop = 0;
    ready_periodic(1, 3);
    fork
      while (!stop)
        send_random_full(32);
      begin
        idle(800);
        foreach (start_lines[i])
          start_lines[i] = tile_lines[i];
        idle(2400);
        total = 0;
        foreach (shares[i]) begin
          shares[i] = tile_lines[i] - start_lines[i];
          total += shares[i];
        end
        stop = 1;
      end
    join
    $display("lines per tile over 2400 cycles: %0d %0d %0d %0d %0d %0d %0d %0d",
             shares[0], shares[1], shares[2], shares[3], shares[4], shares[5], shares[6], shares[7]);
    foreach (shares[i])
      if (shares[i] * 2 * TILES < total)
        bench_error($sformatf("tile %0d sent %0d of %0d lines, less than half of its share", i, shares[i], total));
    line_ready_mode = READY_HIGH;
    flush_and_drain();
  endtask

  // Eight beats of random values of one width
  task automatic send_random_full(int width);
    logic [31:0] values[$];
    for (int j = 0; j < 8 * 256 / width; j++)
      values.push_back(random_value(width));
    send_values(KIND_PLAIN, width, values);
  endtask

  // Each tile at its own fill in one partition, then a flush and a page that completes a word
  task automatic stalled_flush_pages(int round);
    logic [31:0] values[$];
    int          words;
    for (int tile = 0; tile < TILES; tile++) begin
      words = 14 + round * 8 + tile;
      values.delete();
      for (int j = 0; j < 2 * words; j++)
        values.push_back(32'(random_code(9)));
      send_values(KIND_CODES, 9, values);
    end
    idle(300);
    send_flush();
    for (int tile = 0; tile < TILES; tile++) begin
      values.delete();
      for (int j = 0; j < 2 + round; j++)
        values.push_back(32'(random_code(9)));
      send_values(KIND_CODES, 9, values);
    end
  endtask

  // ---------------------------- dictionary --------------------------

  task automatic test_dictionary();
    logic [63:0] entries[$];
    logic [31:0] values[$];
    longint      first;
    int          count;

    load_dictionary();
    for (int round = 0; round < 16; round++) begin

      // code pages queued ahead of a reload
      for (int i = 0; i < 6; i++) begin
        values.delete();
        for (int j = 0; j < 40; j++)
          values.push_back(32'(random_code(9)));
        send_values(KIND_CODES, 9, values);
      end

      entries.delete();
      case (round % 4)
        0: begin
          first = 0;
          count = DICT_ENTRIES;
        end
        1: begin
          first = $urandom_range(0, 200);
          count = $urandom_range(1, 30);
        end
        2: begin
          first = $urandom_range(440, 520);
          count = $urandom_range(1, 90);
        end
        default: begin
          first = 0;
          count = $urandom_range(20, 200);
        end
      endcase
      if (count > 64) begin
        load_dictionary(first, count);
      end else begin
        for (int i = 0; i < count; i++)
          entries.push_back({$urandom, $urandom});
        send_dictionary(first, entries);
      end

      // codes after the reload, some at small widths
      for (int i = 0; i < 6; i++) begin
        values.delete();
        for (int j = 0; j < 30; j++)
          values.push_back(32'(random_code(9)));
        send_values(KIND_CODES, 9, values);
        send_random_data(4, 0);
      end

      if (round % 3 == 2)
        flush_and_drain();
      if (round % 4 == 3)
        load_dictionary();
    end

    // indices past 512 are dropped however far they lie, and the size stops at 512
    for (int round = 0; round < 4; round++) begin
      entries.delete();
      for (int i = 0; i < 9; i++)
        entries.push_back({$urandom, $urandom});
      case (round)
        0: first = 1024 + $urandom_range(0, 100);
        1: first = (1 << 20) + $urandom_range(0, 100);
        2: first = 32'hFFFF_FFFC;
        default: first = 32'h8000_0000;
      endcase
      send_dictionary(first, entries);
      for (int i = 0; i < 4; i++) begin
        values.delete();
        for (int j = 0; j < 60; j++)
          values.push_back(32'(random_code(9)));
        send_values(KIND_CODES, 9, values);
      end
    end

    load_rate();
    close_run();
  endtask

  // One-beat load pages of one or two entries, back to back. A tile loads two entries a cycle after one
  // cycle for the descriptor, so once the FIFOs are full the column port takes one such page every two
  // cycles. Broadcast beats wait for the slowest tile, and the first pages only fill the FIFOs.
  task automatic load_rate();
    logic [63:0] entries[$];
    realtime     start;
    real         cycles;
    int          pages;
    int          filling;

    line_ready_mode = READY_HIGH;
    flush_and_drain();
    pages = 96;
    filling = 16;
    for (int i = 0; i < pages; i++) begin
      entries.delete();
      for (int j = 0; j < 1 + i % 2; j++)
        entries.push_back({$urandom, $urandom});
      send_dictionary($urandom_range(0, DICT_ENTRIES - 2), entries);
      if (i == filling)
        start = page_accept_time;
    end
    cycles = (page_accept_time - start) / clk_period_ns;
    $display("load pages of one or two entries: %0d pages in %0.0f cycles", pages - filling - 1, cycles);
    if (cycles > LOAD_CYCLES * (pages - filling - 1) + LOAD_SLACK)
      bench_error($sformatf("%0d one-beat load pages took %0.0f cycles, more than %0d", pages - filling - 1,
                            cycles, LOAD_CYCLES * (pages - filling - 1) + LOAD_SLACK));
    load_dictionary();
  endtask

  // ---------------------------- registers ---------------------------

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] seed;
    logic [31:0] bad_configs[$];
    logic [31:0] good_configs[$];
    int          high_settings[14][3];

    // reset values
    reg_expect(REG_ID, {16'h4350, 8'(partitions), 8'd8}, "ID");
    reg_expect(REG_CONFIG, CONFIG_RESET, "CONFIG reset");
    reg_expect(REG_SEED, SEED_RESET, "SEED reset");
    reg_expect(REG_STATUS, 32'd0, "STATUS reset");
    reg_expect(REG_PAGES, 32'd0, "PAGE_COUNT reset");
    reg_expect(REG_BEATS, 32'd0, "BEAT_COUNT reset");
    reg_expect(REG_LINES, 32'd0, "LINE_COUNT reset");

    // unlisted addresses and ignored address bits
    reg_write_value(12'h01C, 32'hFFFF_FFFF);
    reg_write_value(12'h800, 32'h1234_5678);
    reg_write_value(12'hFFC, 32'hFFFF_FFFF);
    reg_expect(12'h01C, 32'd0, "unlisted 0x01C");
    reg_expect(12'h020, 32'd0, "unlisted 0x020");
    reg_expect(12'h800, 32'd0, "unlisted 0x800");
    reg_expect(12'hFFC, 32'd0, "unlisted 0xFFC");
    reg_expect(12'h104, 32'd0, "unlisted 0x104");
    reg_write_value(REG_ID, 32'h0);
    reg_expect(REG_ID, {16'h4350, 8'(partitions), 8'd8}, "ID after a write");
    reg_expect(REG_CONFIG, CONFIG_RESET, "CONFIG after unlisted writes");
    reg_expect(REG_SEED, SEED_RESET, "SEED after unlisted writes");
    reg_expect(12'h005, CONFIG_RESET, "CONFIG at 0x005");
    reg_expect(12'h00B, SEED_RESET, "SEED at 0x00B");
    seed = $urandom;
    reg_write_value(12'h00A, seed);
    reg_expect(REG_SEED, seed, "SEED written at 0x00A");

    // CONFIG fields, reserved bits and rejection
    good_configs = '{32'h0000_0001, 32'h0000_0100, 32'h0000_1020, 32'h0000_2010, 32'hFFFF_DF88, 32'h0000_2000,
                     32'h0000_0820, 32'h0000_1010};
    foreach (good_configs[i]) begin
      reg_write_value(REG_CONFIG, good_configs[i]);
      reg_expect(REG_CONFIG, {18'd0, good_configs[i][13:8], 2'd0, good_configs[i][5:0]}, "CONFIG taken");
    end
    check_status("after taken CONFIG writes");
    reg_write_value(REG_CONFIG, 32'h0000_0C0C);
    bad_configs = '{32'h0000_0021, 32'h0000_2100, 32'h0000_0000, 32'h0000_1120, 32'h0000_203F, 32'h0000_3F01,
                    32'h0000_1E13, 32'hFFFF_C000};
    foreach (bad_configs[i]) begin
      reg_write_value(REG_CONFIG, bad_configs[i]);
      reg_expect(REG_CONFIG, 32'h0000_0C0C, "CONFIG after a rejected write");
      check_status("after a rejected CONFIG write");
      if (i % 3 == 0) begin
        reg_write_value(REG_STATUS, 32'h0000_0007);
        check_status("config_error kept by other clear bits");
        reg_write_value(REG_STATUS, 32'h0000_0008);
        check_status("config_error cleared");
      end
    end
    reg_write_value(REG_STATUS, 32'h0000_0008);
    check_status("config_error cleared");
    write_config(16, 16);

    // config_pending until a data page carries the write
    reg_read_value(REG_STATUS, value);
    if (!value[STATUS_PENDING])
      bench_error("config_pending is clear after a CONFIG write with no data page");
    reg_write_value(REG_STATUS, 32'h0000_0100);
    reg_read_value(REG_STATUS, value);
    if (!value[STATUS_PENDING])
      bench_error("config_pending cleared by a write");
    send_random_data(2);
    flush_and_drain();
    reg_read_value(REG_STATUS, value);
    if (value[STATUS_PENDING])
      bench_error("config_pending still set after a data page");

    // each error flag and its clear
    send_flush();
    values_with_code_error();
    send_values_short();
    send_reserved(5, 2);
    flush_and_drain();
    reg_write_value(REG_CONFIG, 32'h0000_0000);
    check_status("all error flags");
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      reg_write_value(REG_STATUS, 32'(1) << bit_index);
      check_status($sformatf("after clearing bit %0d", bit_index));
    end

    // counters and their clears
    load_dictionary(0, 64);
    for (int i = 0; i < 10; i++)
      send_random_data(8, 0, 20);
    flush_and_drain();
    idle(50);
    check_counters("counters after traffic");
    reg_write_value(REG_PAGES, 32'h5555_5555);
    check_counters("after clearing PAGE_COUNT");
    reg_write_value(REG_BEATS, 32'h0);
    check_counters("after clearing BEAT_COUNT");
    reg_write_value(REG_LINES, 32'hFFFF_FFFF);
    check_counters("after clearing LINE_COUNT");
    for (int i = 0; i < 5; i++)
      send_random_data(3, 0, 20);
    flush_and_drain();
    idle(50);
    check_counters("counters after more traffic");

    // seed and widths written while pages wait in the tiles
    load_dictionary();
    for (int round = 0; round < 4; round++) begin
      fork
        begin
          for (int i = 0; i < 30; i++)
            send_random_data(8, $urandom_range(1), 5);
        end
        begin
          idle($urandom_range(20, 150));
          reg_write_value(REG_SEED, $urandom);
          case (round)
            0: write_config(8, 24);
            1: write_config(20, 20);
            2: write_config(16, 16);
            default: write_config(12, 18);
          endcase
          row_window_bits = (row_window_bits < int'(mirror_config[13:8])) ? row_window_bits : int'(mirror_config[13:8]);
        end
      join
      flush_and_drain();
    end

    // small row windows, flushed every 2**row_bits rows; no offset at all with row_bits 0
    for (int row_bits = 0; row_bits <= 4; row_bits++) begin
      write_config(10 + row_bits, row_bits);
      row_window_bits = row_bits;
      flush_and_drain();
      for (int i = 0; i < 10; i++) begin
        logic [31:0] values[$];
        values.delete();
        for (int j = 0; j < $urandom_range(1, (row_bits == 0) ? 40 : (1 << row_bits)); j++)
          values.push_back(random_value(13));
        send_values(KIND_PLAIN, 13, values);
      end
    end

    // wide fields at large row numbers: code bits, row bits and placement.
    // One call in a loop, as the compiled bench copies a task at every call.
    high_settings = '{'{16, 29, 0}, '{17, 31, 1}, '{16, 30, 2}, '{19, 29, 1}, '{16, 32, 0}, '{8, 28, 1},
                      '{20, 27, 2}, '{12, 24, 0}, '{32, 16, 0}, '{31, 17, 2}, '{28, 20, 1}, '{32, 0, 0},
                      '{1, 32, 2}, '{24, 24, 1}};
    foreach (high_settings[i])
      high_rows(high_settings[i][0], high_settings[i][1], high_settings[i][2]);
    write_config(16, 16);
    row_window_bits = 16;
    flush_and_drain();
    next_row = next_row % 64'h1_0000_0000;
    epoch_rows = 0;

    // back-to-back transfers, each read checking the write before it
    back_to_back();
    close_run();
    check_counters("end of run");
  endtask

  // Two pages for each tile of 32-bit values whose rows start at a random point of the row window.
  // Placement 1 puts the rows across bit 28 and placement 2 keeps the top bits set.
  task automatic high_rows(int code_bits, int row_bits, int placement);
    logic [31:0] values[$];
    longint      window;
    longint      offset;
    longint      base;
    int          pages;
    int          count;

    write_config(code_bits, row_bits);
    row_window_bits = row_bits;
    flush_and_drain();
    window = row_window();
    pages = 2 * TILES;
    count = 32;

    case (placement)
      1:       offset = (window > 64'h1000_0000) ? 64'h1000_0000 - 100 : window - pages * count;
      2:       offset = window - pages * count - $urandom_range(0, 1000);
      default: offset = longint'($urandom_range(0, 32'(window - pages * count)));
    endcase
    base = (window >= 64'h1_0000_0000) ? 0 : longint'($urandom) & ~(window - 1);
    if (placement == 1 && window <= 64'h1000_0000)
      base |= 64'h1000_0000;
    next_row = base + offset;
    epoch_rows = offset;

    for (int i = 0; i < pages; i++) begin
      values.delete();
      for (int j = 0; j < count; j++)
        values.push_back($urandom);
      send_values(KIND_PLAIN, 32, values);
    end
    send_random_data(4);
  endtask

  // The access tasks raise reg_req on the first falling edge after reg_ack is seen low, as fast as the protocol allows
  task automatic back_to_back();
    logic [31:0] wanted;
    logic [31:0] value;
    logic [31:0] configs[$];

    configs = '{32'h0000_1D13, 32'h0000_2010, 32'h0000_0C0C, 32'h0000_1020, 32'h0000_1010};
    for (int i = 0; i < 25; i++) begin
      wanted = $urandom;
      reg_write_value(REG_SEED, wanted);
      reg_read_value(REG_SEED, value);
      if (value !== wanted)
        bench_error($sformatf("SEED reads 0x%08h right after a write of 0x%08h", value, wanted));
      reg_write_value(REG_CONFIG, configs[i % configs.size()]);
      reg_read_value(REG_CONFIG, value);
      if (value !== configs[i % configs.size()])
        bench_error($sformatf("CONFIG reads 0x%08h right after a write of 0x%08h", value, configs[i % configs.size()]));
      reg_expect(REG_ID, {16'h4350, 8'(partitions), 8'd8}, "ID between back-to-back writes");
    end
    check_status("after back-to-back transfers");

    // a clear followed at once by a read, then traffic that each counter must count from zero
    send_random_data(2);
    flush_and_drain();
    idle(50);
    for (int i = 0; i < 3; i++) begin
      reg_write_value(REG_LINES, 32'd0);
      reg_expect(REG_LINES, 32'd0, "LINE_COUNT right after its clear");
      reg_write_value(REG_PAGES, 32'd0);
      reg_expect(REG_PAGES, 32'd0, "PAGE_COUNT right after its clear");
      send_random_data(1);
      flush_and_drain();
      idle(50);
      check_counters("after back-to-back clears");
    end
  endtask

  // Code pages past the dictionary size raise code_error
  task automatic values_with_code_error();
    logic [31:0] values[$];
    for (int i = 0; i < 12; i++)
      values.push_back((i % 3 == 0) ? 32'(gen_dict_size + $urandom_range(0, 100)) : 32'(random_code(10)));
    if (gen_dict_size == 0)
      foreach (values[i])
        values[i] = $urandom_range(0, 1000);
    send_values(KIND_CODES, 10, values);
  endtask

  // A plain page whose last flag comes one beat early
  task automatic send_values_short();
    logic [31:0] values[$];
    for (int i = 0; i < 48; i++)
      values.push_back(random_value(16));
    send_values(KIND_PLAIN, 16, values, 0, 2);
  endtask

  // ---------------------------- core reset --------------------------

  task automatic test_core_reset();
    logic [255:0] beats[$];
    logic [63:0]  desc;
    logic [31:0]  values[$];
    logic [31:0]  first;
    logic [31:0]  value;
    bit           acknowledged;
    int           delay;

    // a reset in each beat of a page, the source then finishing that page
    for (int held = 0; held < 8; held++) begin
      load_dictionary(0, 128);
      reg_write_value(REG_SEED, $urandom & 32'h7FFF_FFFF);
      for (int i = 0; i < 6; i++)
        send_random_data();
      values.delete();
      for (int i = 0; i < 64; i++)
        values.push_back($urandom);
      take_rows(64, first);
      desc = make_desc(KIND_PLAIN, 32, 64, first);
      beats.delete();
      for (int i = 0; i < 8; i++)
        beats.push_back(random_beat());
      pack_values(32, values, beats);
      send_beats(desc, beats, 0, held, 0);

      // beat "held" is offered after edge 0 and waits through the reset
      release_column();
      rst_n = 1'b0;
      @(posedge clk);
      column_negedge();
      col_valid = 1'b1;
      col_first = (held == 0);
      col_last = 1'b0;
      col_desc = (held == 0) ? desc : {$urandom, $urandom};
      col_data = beats[held];
      ready_random(70);
      fork
        begin
          repeat (CORE_RESET_EDGES - 1) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
          do
            @(posedge clk);
          while (col_ready !== 1'b1);
          send_beats(desc, beats, held + 1, 8, 0);
        end
        begin
          // a request raised in the reset completes after it, on the reset values
          repeat ($urandom_range(2, 3)) @(posedge reg_clk);
          @(negedge reg_clk);
          reg_access(1'b0, REG_SEED, 32'd0, value, acknowledged);
          if (value !== SEED_RESET)
            bench_error($sformatf("SEED read across the reset gives 0x%08h", value));
        end
      join

      // the first register access after the reset
      reg_expect(REG_CONFIG, CONFIG_RESET, "CONFIG after the reset");
      for (int i = 0; i < 8; i++)
        send_random_data(8, 0, 5);
      flush_and_drain();
      idle(20);
      check_status("after a reset in a page");
      check_counters("after a reset in a page");
    end

    // a reset at a random time under traffic
    line_ready_mode = READY_HIGH;
    load_dictionary();
    for (int round = 0; round < 4; round++) begin
      delay = $urandom_range(50, 600);
      ready_random(60);
      traffic_then_reset(delay, CORE_RESET_EDGES + round % 2, 0);

      // a beat and a register access in the first cycle after the reset
      fork
        begin
          @(negedge reg_clk);
          reg_access(1'b0, REG_STATUS, 32'd0, value, acknowledged);
          if (value !== 32'd0)
            bench_error($sformatf("STATUS after the reset reads 0x%08h", value));
        end
        begin
          next_row = 0;
          epoch_rows = 0;
          row_window_bits = 16;
          for (int i = 0; i < 10; i++)
            send_random_data(8, 0, 10);
        end
      join
      flush_and_drain();
      check_status("after a reset under traffic");
    end

    // lines waiting behind a stopped line port are lost in the reset, so nothing leaves before the next page
    for (int round = 0; round < 3; round++) begin
      line_ready_mode = READY_LOW;
      traffic_then_reset(300 + 200 * round, CORE_RESET_EDGES, 0);
      idle(20 * round);
      line_ready_mode = READY_HIGH;
      idle(100);
      next_row = 0;
      epoch_rows = 0;
      row_window_bits = 16;
      for (int i = 0; i < 6; i++)
        send_random_data();
      flush_and_drain();
      check_status("after a reset with lines waiting");
    end

    // the dictionary keeps its entries through a reset
    line_ready_mode = READY_HIGH;
    load_dictionary();
    flush_and_drain();
    core_reset();
    wait_ready();
    begin
      logic [63:0] none[$];
      send_dictionary(DICT_ENTRIES, none);
    end
    for (int i = 0; i < 10; i++) begin
      values.delete();
      for (int j = 0; j < 50; j++)
        values.push_back(32'(random_code(9)));
      send_values(KIND_CODES, 9, values);
    end
    flush_and_drain();

    // a CONFIG write raised in a long reset is acknowledged only after it, and takes effect then
    fork
      core_reset(4 * CORE_RESET_EDGES);
      begin
        @(posedge clk);
        @(negedge reg_clk);
        reg_access(1'b1, REG_CONFIG, 32'h0000_1408, value, acknowledged);
      end
    join
    wait_ready();
    reg_expect(REG_CONFIG, 32'h0000_1408, "CONFIG written during the reset");
    resync_config();
    for (int i = 0; i < 10; i++)
      send_random_data();
    close_run();
  endtask

  // ---------------------------- port reset --------------------------

  task automatic test_port_reset();
    logic [31:0] value;
    logic [31:0] old_seed;
    logic [31:0] wanted;
    bit          acknowledged;
    bit          written;
    bit          traffic_done;

    load_dictionary();
    traffic_done = 0;
    fork
      begin
        ready_random(80);
        for (int i = 0; i < 160; i++)
          send_random_data(8, $urandom_range(1), 5);
        traffic_done = 1;
      end
      begin

        // interrupted transfers that leave the configuration as it is
        for (int delay = 0; delay < 24 && !traffic_done; delay++) begin
          @(negedge reg_clk);
          fork
            reg_access(delay % 2, (delay % 4 < 2) ? REG_SEED : REG_CONFIG,
                       (delay % 4 < 2) ? mirror_seed : mirror_config, value, acknowledged);
            port_reset_after(delay / 2);
          join

          // the first cycle after the reset
          reg_access(1'b0, REG_ID, 32'd0, value, acknowledged);
          if (!acknowledged || value !== {16'h4350, 8'(partitions), 8'd8})
            bench_error($sformatf("ID read in the first cycle after a port reset gives 0x%08h", value));
          reg_expect(REG_CONFIG, mirror_config, "CONFIG after a port reset");
          reg_expect(REG_SEED, mirror_seed, "SEED after a port reset");
        end
      end
    join
    flush_and_drain();

    // an interrupted SEED write takes effect or not, and nothing else changes
    for (int delay = 0; delay < 10; delay++) begin
      old_seed = mirror_seed;
      wanted = $urandom;
      @(negedge reg_clk);
      fork
        reg_access(1'b1, REG_SEED, wanted, value, written);
        port_reset_after(delay);
      join
      reg_access(1'b0, REG_SEED, 32'd0, value, acknowledged);
      if (value !== old_seed && value !== wanted)
        bench_error($sformatf("SEED after an interrupted write is 0x%08h, neither 0x%08h nor 0x%08h",
                              value, old_seed, wanted));
      if (written && value !== wanted)
        bench_error("an acknowledged SEED write was lost in a port reset");
      resync_config();
      for (int i = 0; i < 4; i++)
        send_random_data();
      flush_and_drain();
    end

    // a request held high through the reset
    for (int delay = 0; delay < 6; delay++) begin
      request_through_reset(delay);
      for (int i = 0; i < 3; i++)
        send_random_data();
      flush_and_drain();
    end

    // a held clear of BEAT_COUNT under traffic
    traffic_done = 0;
    fork
      while (!traffic_done)
        send_random_data(4, $urandom_range(1), 20);
      begin
        for (int delay = 0; delay < 8; delay++)
          clear_through_reset(delay);
        traffic_done = 1;
      end
    join
    flush_and_drain();
    reg_write_value(REG_BEATS, 32'd0);
    close_run();
  endtask

  // A clear of BEAT_COUNT held through reg_rst_n takes effect at least once, and not after its reg_ack, so
  // a read counts every beat after that reg_ack and none from before its reg_req rose.
  task automatic clear_through_reset(int delay);
    logic [31:0] value;
    bit          acknowledged;
    longint      raised;
    longint      acknowledge;
    longint      read_raised;
    int          waited;
    idle($urandom_range(20, 120));
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = REG_BEATS;
    reg_wdata = $urandom;
    reg_req = 1'b1;
    raised = beats_total;
    port_reset_after(delay);
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 4 * ACK_CYCLES);
    acknowledge = beats_total;
    if (reg_ack !== 1'b1)
      bench_error($sformatf("delay %0d: a clear held through reg_rst_n is not acknowledged after it", delay));
    @(negedge reg_clk);
    reg_req = 1'b0;
    do
      @(posedge reg_clk);
    while (reg_ack !== 1'b0);
    idle($urandom_range(0, 60));
    @(negedge reg_clk);
    read_raised = beats_total;
    reg_access(1'b0, REG_BEATS, 32'd0, value, acknowledged);
    if (value < 32'(read_raised - acknowledge) || value > 32'(beats_total - raised))
      bench_error($sformatf("delay %0d: BEAT_COUNT %0d after a clear held through reg_rst_n, expected %0d to %0d",
                            delay, value, read_raised - acknowledge, beats_total - raised));
  endtask

  // A request held high through reg_rst_n is taken as a new one after it
  task automatic request_through_reset(int delay);
    logic [31:0] wanted;
    logic [31:0] value;
    int          waited;
    wanted = $urandom;
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = REG_SEED;
    reg_wdata = wanted;
    reg_req = 1'b1;
    port_reset_after(delay);
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 4 * ACK_CYCLES);
    if (reg_ack !== 1'b1)
      bench_error($sformatf("delay %0d: a request held through reg_rst_n is not acknowledged after it", delay));
    else if (waited > ACK_CYCLES + 1)
      bench_error($sformatf("delay %0d: a request held through reg_rst_n waits %0d cycles", delay, waited));
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 4 * ACK_CYCLES);
    reg_read_value(REG_SEED, value);
    if (value !== wanted)
      bench_error($sformatf("delay %0d: SEED is 0x%08h after a request held through reg_rst_n, not 0x%08h",
                            delay, value, wanted));
    resync_config();
  endtask

  // ------------------------------ resets ----------------------------

  // Writes SEED and starts the reset some clk cycles after the request; judges the outcome from the timing seen
  task automatic reset_in_transfer(int mode, int delay);
    logic [31:0] old_seed;
    logic [31:0] wanted;
    logic [31:0] value;
    logic [31:0] again;
    bit          acknowledged;
    realtime     request;
    realtime     acknowledge;
    bit          ack_seen;
    realtime     core_start;
    realtime     port_start;
    int          core_count;
    int          port_count;

    old_seed = mirror_seed;
    wanted = $urandom & 32'h7FFF_FFFF;
    core_count = core_resets;
    port_count = port_resets;
    ack_seen = 0;
    @(negedge reg_clk);
    fork
      begin
        reg_access(1'b1, REG_SEED, wanted, value, acknowledged);
        ack_seen = last_ack_seen;
        acknowledge = last_ack_time;
      end
      begin
        idle(delay);
        fork
          if (mode != 1)
            core_reset();
          if (mode != 0) begin
            if (mode == 3)
              repeat (3) @(posedge reg_clk);
            port_reset();
          end
        join
      end
    join
    request = last_request_time;
    core_start = core_edge0_time;
    port_start = port_edge0_time;
    wait_ready();

    // first access after the resets, then a second read that must agree
    @(negedge reg_clk);
    reg_access(1'b0, REG_SEED, 32'd0, value, acknowledged);
    reg_read_value(REG_SEED, again);
    if (value !== again)
      bench_error($sformatf("SEED reads 0x%08h then 0x%08h", value, again));

    case (mode)
      0: begin
        if (ack_seen && acknowledge < core_start) begin
          if (value !== SEED_RESET)
            bench_error($sformatf("delay %0d: SEED write acknowledged before rst_n survives it (0x%08h)", delay, value));
        end else if (core_start - request < 2.0 * clk_period_ns) begin
          if (value !== wanted)
            bench_error($sformatf("delay %0d: SEED write raised just before rst_n is lost (0x%08h)", delay, value));
        end else if (value !== SEED_RESET && value !== wanted)
          bench_error($sformatf("delay %0d: SEED after rst_n is 0x%08h", delay, value));
      end
      1: begin
        if (ack_seen && acknowledge < port_start) begin
          if (value !== wanted)
            bench_error($sformatf("delay %0d: acknowledged SEED write lost by reg_rst_n (0x%08h)", delay, value));
        end else if (value !== old_seed && value !== wanted)
          bench_error($sformatf("delay %0d: SEED after reg_rst_n is 0x%08h", delay, value));
      end
      default: begin
        if (value !== SEED_RESET && value !== wanted)
          bench_error($sformatf("delay %0d mode %0d: SEED after both resets is 0x%08h", delay, mode, value));
      end
    endcase
    if (mode != 1 && core_resets == core_count)
      bench_error("rst_n was not seen");
    if (mode != 0 && port_resets == port_count)
      bench_error("reg_rst_n was not seen");
    resync_config();
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int          span;

    // state left by random traffic, then each reset at its minimum length
    load_dictionary();
    ready_random(50);
    traffic_then_reset(400, CORE_RESET_EDGES, 1);
    line_ready_mode = READY_HIGH;
    wait_ready();
    reg_expect(REG_SEED, SEED_RESET, "SEED after both resets");
    resync_config();
    for (int i = 0; i < 8; i++)
      send_random_data();
    flush_and_drain();

    // length of one SEED transfer in clk cycles
    begin
      realtime start;
      start = $realtime;
      reg_write_value(REG_SEED, 32'h1234_5678);
      span = int'(($realtime - start) / clk_period_ns) + 4;
      $display("register transfer spans %0d clk cycles", span);
    end

    // every clk cycle of a transfer, for each reset alone and both
    for (int mode = 0; mode < 4; mode++) begin
      for (int delay = 0; delay <= span; delay++) begin
        reset_in_transfer(mode, delay);
        if (delay % 16 == 15) begin
          send_random_data(4);
          send_random_data(2);
          flush_and_drain();
        end
      end
    end
    load_dictionary(0, 64);
    for (int i = 0; i < 6; i++)
      send_random_data();
    close_run();
  endtask

  // --------------------------- reset edges --------------------------

  localparam int ACCESS_SEED  = 0;
  localparam int ACCESS_BEATS = 1;
  localparam int ACCESS_WRITE = 2;

  localparam int RAISE_IN_RESET   = 0;
  localparam int RAISE_AFTER_CORE = 1;
  localparam int RAISE_AFTER_PORT = 2;

  // Random traffic cut by rst_n of the given length, with one register access raised after edge 0: some
  // reg_clk cycles into the reset, in the first reg_clk cycle after rst_n rises, or in the first cycle
  // after a reg_rst_n that starts with rst_n. Pages are offered from the cycle after edge L, so the first
  // beat is accepted at edge L + 4 and counted at edge L + 5.
  task automatic reset_edge_round(int length, int port_length, int mode, int raise, int access,
                                  ref real delay_low, ref real delay_high);
    logic [31:0] value;
    logic [31:0] written;
    logic [11:0] address;
    bit          acknowledged;
    bit          waited;
    realtime     last_low;
    realtime     delay;
    string       what;

    reg_write_value(REG_SEED, $urandom & 32'h7FFF_FFFF);
    ready_random(50);
    fork
      begin
        fork
          forever
            send_random_data(8, $urandom_range(1), 10);
          idle($urandom_range(40, 300));
        join_any
        disable fork;
      end
    join

    address = (access == ACCESS_BEATS) ? REG_BEATS : REG_SEED;
    written = $urandom;
    fork
      begin
        core_reset(length);
        line_ready_mode = READY_HIGH;
        next_row = 0;
        epoch_rows = 0;
        row_window_bits = 16;
        for (int i = 0; i < 4; i++)
          send_random_data(8, 1);
      end
      begin
        wait (rst_n === 1'b0);
        @(posedge clk);
        release_column();
      end
      begin
        wait (rst_n === 1'b0);
        case (mode)
          RAISE_IN_RESET: begin
            repeat (raise) @(posedge reg_clk);
            @(negedge reg_clk);
          end
          RAISE_AFTER_CORE: begin
            wait (rst_n === 1'b1);
            @(negedge reg_clk);
          end
          default: begin
            port_reset(port_length);
          end
        endcase
        reg_access(access == ACCESS_WRITE, address, written, value, acknowledged);
      end
    join

    // The request register takes reg_req at the next rising edge of reg_clk, and the clk side takes it two
    // synchronizer stages and one edge later. A request that must have been taken by edge L waits.
    last_low = core_last_low_time;
    waited = last_request_time + REG_PERIOD_NS / 2.0 + 4.0 * clk_period_ns <= last_low;
    delay = ack_rise_time - (last_low + READY_EDGE * clk_period_ns);
    what = $sformatf("%s %s 0x%03h after a core reset of %0d edges", waited ? "waiting" : "later",
                     (access == ACCESS_WRITE) ? "write of" : "read of", address, length);
    if (!acknowledged) begin
      bench_error($sformatf("%s: not acknowledged", what));
    end else if (waited) begin
      if (delay <= 0.0)
        bench_error($sformatf("%s: reg_ack rose %0.2f ns before edge L + %0d", what, -delay, READY_EDGE));
      if (ack_rise_time > last_low + ACCESS_EDGE_LAST * clk_period_ns + ACK_CYCLES * REG_PERIOD_NS)
        bench_error($sformatf("%s: reg_ack rose %0.2f ns after edge L + %0d", what,
                              ack_rise_time - last_low - ACCESS_EDGE_LAST * clk_period_ns, ACCESS_EDGE_LAST));
      delay_low = (delay / REG_PERIOD_NS < delay_low) ? delay / REG_PERIOD_NS : delay_low;
      delay_high = (delay / REG_PERIOD_NS > delay_high) ? delay / REG_PERIOD_NS : delay_high;
    end else if (ack_rise_time <= last_low + (READY_EDGE + 1) * clk_period_ns) begin
      bench_error($sformatf("%s: reg_ack rose %0.2f ns after edge L, before edge L + %0d", what,
                            ack_rise_time - last_low, READY_EDGE + 1));
    end

    // Reset values. A waiting read of BEAT_COUNT at edge L + 5 at the latest sees the first beat or none,
    // and a waiting write is performed after the registers leave reset, so it is kept.
    case (access)
      ACCESS_SEED: begin
        if (value !== SEED_RESET)
          bench_error($sformatf("%s: reads 0x%08h", what, value));
      end
      ACCESS_BEATS: begin
        if (waited && value > 32'd1)
          bench_error($sformatf("%s: reads %0d, so it was performed after edge L + %0d", what, value,
                                ACCESS_EDGE_LAST));
      end
      default: begin
        reg_read_value(REG_SEED, value);
        if (value !== written)
          bench_error($sformatf("%s: SEED reads 0x%08h, not the 0x%08h written", what, value, written));
      end
    endcase
    $display("%s, mode %0d: reg_ack %0.2f reg_clk cycles after edge L + %0d, reads 0x%08h",
             what, mode, delay / REG_PERIOD_NS, READY_EDGE, value);

    resync_config();
    flush_and_drain();
    check_status("after a reset with a waiting access");
  endtask

  task automatic test_reset_edges();
    int  lengths[$];
    real delay_low;
    real delay_high;
    int  raise;
    int  port_length;

    load_dictionary(0, 64);
    delay_low = 1000.0;
    delay_high = -1000.0;
    lengths = '{CORE_RESET_EDGES, CORE_RESET_EDGES + 1, CORE_RESET_EDGES + 2, CORE_RESET_EDGES + 5,
                2 * CORE_RESET_EDGES, 3 * CORE_RESET_EDGES + 7, 5 * CORE_RESET_EDGES};
    foreach (lengths[i]) begin
      for (int mode = RAISE_IN_RESET; mode <= RAISE_AFTER_PORT; mode++) begin
        for (int access = ACCESS_SEED; access <= ACCESS_WRITE; access++) begin
          raise = int'(lengths[i] * clk_period_ns / REG_PERIOD_NS) - 3;
          raise = $urandom_range(0, (raise > 0) ? raise : 0);
          port_length = PORT_RESET_EDGES + ((i % 2 == 1) ? $urandom_range(1, 6) : 0);
          reset_edge_round(lengths[i], port_length, mode, raise, access, delay_low, delay_high);
        end
      end
    end
    $display("reg_ack of a waiting access rose %0.2f to %0.2f reg_clk cycles after edge L + %0d",
             delay_low, delay_high, READY_EDGE);
    close_run();
  endtask

  // ------------------------------ errors ----------------------------

  task automatic test_errors();
    logic [31:0] values[$];
    logic [63:0] entries[$];

    load_dictionary(0, 256);
    for (int round = 0; round < 3; round++) begin

      // count larger than the page: values past the last beat are missing
      values.delete();
      for (int i = 0; i < 64; i++)
        values.push_back(random_value(16));
      send_values(KIND_PLAIN, 16, values, 0, 2);
      values.delete();
      for (int i = 0; i < 80; i++)
        values.push_back(32'(random_code(8)));
      send_values(KIND_CODES, 8, values, 0, 1);

      // count smaller than the page: extra beats are dropped
      values.delete();
      for (int i = 0; i < 16; i++)
        values.push_back($urandom);
      send_values(KIND_PLAIN, 32, values, 0, 3);
      values.delete();
      send_values(KIND_PLAIN, 4, values, 0, 2);
      for (int i = 0; i < 5; i++)
        send_random_data();
      check_after_errors("length errors", round);

      // reserved kinds, one to six beats
      for (int kind = 4; kind < 8; kind++) begin
        send_reserved(kind, $urandom_range(1, 6), 10);
        send_random_data(4, 0);
      end
      check_after_errors("reserved kinds", round);

      // codes past the dictionary size, then a smaller dictionary
      values_with_code_error();
      entries.delete();
      for (int i = 0; i < 10; i++)
        entries.push_back({$urandom, $urandom});
      send_dictionary(0, entries);
      values.delete();
      for (int i = 0; i < 40; i++)
        values.push_back((i % 4 == 0) ? 32'($urandom_range(10, 300)) : 32'(random_code(9)));
      send_values(KIND_CODES, 9, values);
      load_dictionary(0, 256);
      check_after_errors("code errors", round);

      // dictionary pages with the wrong number of beats
      entries.delete();
      for (int i = 0; i < 10; i++)
        entries.push_back({$urandom, $urandom});
      send_dictionary(300, entries, 0, 5);
      entries.delete();
      for (int i = 0; i < 20; i++)
        entries.push_back({$urandom, $urandom});
      send_dictionary(320, entries, 0, 2);
      for (int i = 0; i < 12; i++)
        send_random_data(8, 0, 5);
      check_after_errors("dictionary length errors", round);
      load_dictionary(0, 256);

      // col_first on a middle beat continues the page in progress
      send_inner_first(round + 1);
      for (int i = 0; i < 4; i++)
        send_random_data();
      check_after_errors("col_first inside a page", round);
    end
    close_run();
  endtask

  task automatic send_inner_first(int inner);
    logic [255:0] beats[$];
    logic [63:0]  desc;
    logic [31:0]  values[$];
    logic [31:0]  first;
    for (int i = 0; i < 32; i++)
      values.push_back($urandom);
    take_rows(32, first);
    desc = make_desc(KIND_PLAIN, 32, 32, first);
    for (int i = 0; i < 4; i++)
      beats.push_back(random_beat());
    pack_values(32, values, beats);
    inner_first_sent = 1;
    for (int i = 0; i < 4; i++)
      drive_beat(i == 0 || i == inner, i == 3, (i == 0) ? desc : make_desc(KIND_PLAIN, 8, 99, $urandom), beats[i]);
    release_column();
    inner_first_sent = 0;
  endtask

  task automatic check_after_errors(string what, int round);
    flush_and_drain();
    check_status(what);
    if (round % 2 == 0)
      clear_status();
  endtask

  // ---------------------------- long pages --------------------------

  task automatic test_long_pages();
    logic [31:0] values[$];
    int          lengths[$];
    int          widths[$];
    int          width;
    int          code;

    load_dictionary();
    lengths = '{11, 12, 16, 24, 40, 64, 13, 20};
    widths = '{32, 13, 24, 32, 9, 8, 1, 17};
    for (int i = 0; i < lengths.size(); i++) begin
      width = widths[i];
      values.delete();
      for (int j = 0; j < lengths[i] * 256 / width; j++) begin
        code = random_code(width);
        values.push_back((i % 2 == 1 && code >= 0) ? 32'(code) : random_value(width));
      end
      if (lengths[i] * 256 / width > 2048)
        values = values[0 : 2047];
      send_values((i % 2 == 1) ? KIND_CODES : KIND_PLAIN, width, values, (i == 3) ? 20 : 0);
      for (int k = 0; k < 3; k++)
        send_random_data(8, $urandom_range(1));
      if (i % 3 == 2)
        flush_and_drain();
    end

    // a slow source, so values that straddle two beats wait for the second
    for (int i = 0; i < 8; i++)
      send_slow_page((i % 2) ? KIND_CODES : KIND_PLAIN, 25 + i, $urandom_range(2, 5), 6 + 3 * i);
    close_run();
  endtask

  task automatic send_slow_page(logic [2:0] kind, int width, int beat_count, int gap);
    logic [255:0] beats[$];
    logic [63:0]  desc;
    logic [31:0]  values[$];
    logic [31:0]  first;
    int           code;
    for (int i = 0; i < beat_count * 256 / width; i++) begin
      code = random_code(width);
      values.push_back((kind == KIND_CODES && code >= 0) ? 32'(code) : random_value(width));
    end
    take_rows(values.size(), first);
    desc = make_desc(kind, width, values.size(), first);
    for (int i = 0; i < beat_count; i++)
      beats.push_back(random_beat());
    pack_values(width, values, beats);
    for (int i = 0; i < beat_count; i++) begin
      send_beats(desc, beats, i, i + 1, 0);
      idle(gap);
    end
  endtask

  // --------------------------- wide records -------------------------

  task automatic test_wide_records();
    logic [31:0] values[$];
    logic [31:0] rotation[$];
    logic [31:0] hot[$];

    load_dictionary();
    write_config(16, 32);
    row_window_bits = 32;
    for (int part = 0; part < 4 * partitions; part++)
      values_in_partition(part % partitions, 32, 1, rotation);

    // rotating partitions at full rate
    for (int i = 0; i < 300; i++) begin
      values.delete();
      for (int j = 0; j < 64; j++)
        values.push_back(rotation[(i * 64 + j) % rotation.size()]);
      send_values(KIND_PLAIN, 32, values);
      window_count(i, 100, 300);
    end
    window_end("rotating 48-bit");
    $display("FIGURE wide_values_per_cycle %0.2f", measured_values / measured_cycles);
    flush_and_drain();

    // two hot partitions with the line port slowed, so the write queue fills behind line reads
    values_in_partition(0, 32, 32, hot);
    values_in_partition(partitions - 1, 32, 32, hot);
    for (int round = 0; round < 3; round++) begin
      case (round)
        0: ready_periodic(3, 1);
        1: ready_random(70);
        default: ready_periodic(1, 1);
      endcase
      for (int i = 0; i < 20; i++) begin
        values.delete();
        for (int j = 0; j < 64; j++)
          values.push_back(hot[(j * 5 + i) % hot.size()]);
        send_values(KIND_PLAIN, 32, values);
        send_random_data(8, $urandom_range(1));
      end
      flush_and_drain();
    end

    // the other 48-bit split
    write_config(32, 16);
    flush_and_drain();
    line_ready_mode = READY_HIGH;
    for (int i = 0; i < 30; i++)
      send_random_data(8, $urandom_range(1));
    close_run();
  endtask

  // ---------------------------- flush lines -------------------------

  // Sends a page whose records fill each listed partition with exactly the given number of records
  task automatic send_partition_page(int width, ref int parts[$], input int per_part);
    logic [31:0] values[$];
    logic [31:0] chosen[$];
    foreach (parts[i]) begin
      chosen.delete();
      values_in_partition(parts[i], width, per_part, chosen);
      foreach (chosen[j])
        values.push_back(chosen[j]);
    end
    values.shuffle();
    send_values(KIND_PLAIN, width, values);
  endtask

  task automatic test_flush_lines();
    int parts[$];

    // flushes with every partition empty, back to back
    for (int i = 0; i < 3; i++)
      send_flush();
    drain();

    // 16-bit records: 32 of them fill one line exactly
    write_config(8, 8);
    row_window_bits = 8;
    flush_and_drain();
    for (int round = 0; round < 6; round++) begin
      parts.delete();
      for (int i = 0; i < 8; i++)
        parts.push_back((round * 3 + i * 5) % partitions);
      parts = parts.unique();
      send_partition_page(8, parts, 32);
      send_flush();
      parts.delete();
      parts.push_back(round % partitions);
      send_partition_page(8, parts, 64);
      send_flush();
      parts.delete();
      parts.push_back((round + 1) % partitions);
      parts.push_back((round + 2) % partitions);
      send_partition_page(8, parts, 31 + (round % 3));
      if (round % 2 == 1)
        ready_periodic(1, 1);
      flush_and_drain();
      line_ready_mode = READY_HIGH;
    end

    // 48-bit records: 32 of them fill three lines exactly
    write_config(16, 32);
    row_window_bits = 32;
    flush_and_drain();
    for (int round = 0; round < 4; round++) begin
      parts.delete();
      for (int i = 0; i < 4; i++)
        parts.push_back((round * 4 + i) % partitions);
      send_partition_page(16, parts, 32);
      send_flush();
      send_flush();
      parts.delete();
      parts.push_back(round);
      send_partition_page(32, parts, 11);
      ready_random(40);
      flush_and_drain();
      line_ready_mode = READY_HIGH;
    end
    close_run();
  endtask

  // ============================= main ===============================

  initial begin
    int  seed;
    real limit_us;

    bench_errors = 0;
    cycle = 0;
    core_armed = 0;
    port_armed = 0;
    core_prev_sample = 1;
    port_prev_sample = 1;
    core_last_low = 0;
    ready_pending = 0;
    core_resets = 0;
    port_resets = 0;
    ready_edge_low = 1000;
    ready_edge_high = -1;
    page_open = 0;
    inner_first_sent = 0;
    count_pages = 0;
    count_beats = 0;
    beats_total = 0;
    count_lines = 0;
    line_bits_total = 0;
    pages_since_reset = 0;
    foreach (tile_lines[i])
      tile_lines[i] = 0;
    line_prev_valid = 0;
    line_prev_ready = 0;
    ack_prev = 0;
    mirror_config = CONFIG_RESET;
    mirror_seed = SEED_RESET;
    expect_config_error = 0;
    line_ready_mode = READY_HIGH;
    line_ready_percent = 100;
    line_ready_on = 1;
    line_ready_off = 1;
    gen_dict_size = 0;
    foreach (gen_known[i])
      gen_known[i] = 0;
    next_row = 0;
    epoch_rows = 0;
    row_window_bits = 16;
    window_open = 0;
    measured_values = 0;
    measured_cycles = 0.0;
    model = null;
    sb = null;

    col_valid = 1'b0;
    col_first = 1'b0;
    col_last = 1'b0;
    col_desc = '0;
    col_data = '0;
    line_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("limit_us=%f", limit_us))
      limit_us = 200.0;

    fork
      begin
        #(limit_us * 1000.0);
        bench_error($sformatf("watchdog: %s still running after %0.0f us", test_name, limit_us));
        $display("  col_valid %b col_ready %b line_valid %b line_ready %b reg_req %b reg_ack %b",
                 col_valid, col_ready, line_valid, line_ready, reg_req, reg_ack);
        if (sb != null)
          $display("  %0d flushes sent, %0d checked; %s", sb.flushes, sb.epochs_checked, sb.missing_closing());
        finish_run();
      end
    join_none

    if (!crc_self_test())
      bench_error("CRC-32C of \"123456789\" differs from 0xE3069283");

    power_up();

    // Each test runs as a process of its own, so that the compiled bench
    // holds one function a test and not a single one for all of them.
    case (test_name)
      "workload":     fork test_workload(); join
      "backpressure": fork test_backpressure(); join
      "dictionary":   fork test_dictionary(); join
      "registers":    fork test_registers(); join
      "core_reset":   fork test_core_reset(); join
      "port_reset":   fork test_port_reset(); join
      "resets":       fork test_resets(); join
      "reset_edges":  fork test_reset_edges(); join
      "errors":       fork test_errors(); join
      "long_pages":   fork test_long_pages(); join
      "wide_records": fork test_wide_records(); join
      "flush_lines":  fork test_flush_lines(); join
      default:        bench_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
