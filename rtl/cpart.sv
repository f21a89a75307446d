// ====================================================================
// cpart.sv
// Compressed-column hash partitioner engine top
// ====================================================================

module cpart (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         col_valid,
  output logic         col_ready,
  input  logic         col_first,
  input  logic         col_last,
  input  logic [63:0]  col_desc,
  input  logic [255:0] col_data,
  output logic         line_valid,
  input  logic         line_ready,
  output logic [2:0]   line_tile,
  output logic [4:0]   line_part,
  output logic [9:0]   line_bits,
  output logic [511:0] line_data,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  reg_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]  scan_out
);

  // Must equal the default of cpart_tile, which every tile instance keeps
  localparam int NUM_PARTITIONS = 24;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic core_rst_n;
  logic port_rst_n;
  logic access_rst_n;

  cpart_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_rst_n   (core_rst_n),
    .port_rst_n   (port_rst_n),
    .access_rst_n (access_rst_n)
  );

  // ------------------------------------------------------------------
  // Column input and dispatch
  // ------------------------------------------------------------------

  logic         beat_valid;
  logic         beat_take;
  logic         beat_first;
  logic         beat_last;
  logic [63:0]  beat_desc;
  logic [255:0] beat_data;
  logic         beat_event;
  logic         page_event;

  cpart_col_in u_col_in (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .col_valid  (col_valid),
    .col_ready  (col_ready),
    .col_first  (col_first),
    .col_last   (col_last),
    .col_desc   (col_desc),
    .col_data   (col_data),
    .beat_valid (beat_valid),
    .beat_take  (beat_take),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_desc  (beat_desc),
    .beat_data  (beat_data),
    .beat_event (beat_event),
    .page_event (page_event)
  );

  logic [7:0]   dispatch_valid;
  logic         dispatch_first;
  logic         dispatch_last;
  logic [63:0]  dispatch_desc;
  logic [255:0] dispatch_data;
  logic [7:0]   credit_return;
  logic         config_pending;
  logic         config_sent;
  logic [31:0]  config_seed;
  logic [5:0]   config_code_bits;
  logic [5:0]   config_row_bits;
  logic         kind_error;

  cpart_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_take        (beat_take),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_desc        (beat_desc),
    .beat_data        (beat_data),
    .credit_return    (credit_return),
    .config_pending   (config_pending),
    .config_seed      (config_seed),
    .config_code_bits (config_code_bits),
    .config_row_bits  (config_row_bits),
    .config_sent      (config_sent),
    .kind_error       (kind_error),
    .page_valid       (dispatch_valid),
    .page_first       (dispatch_first),
    .page_last        (dispatch_last),
    .page_desc        (dispatch_desc),
    .page_data        (dispatch_data)
  );

  // ------------------------------------------------------------------
  // Page bus spine
  // ------------------------------------------------------------------

  // The west stage sits between tile columns 0 and 1 and feeds tiles 0,
  // 1, 4 and 5. The east stage sits between columns 2 and 3 and feeds
  // tiles 2, 3, 6 and 7 (its bits 0 to 3). Credits come back the same way.
  logic [7:0]   tile_page_valid;
  logic [7:0]   tile_credit;
  logic [7:0]   west_valid;
  logic         west_first;
  logic         west_last;
  logic [63:0]  west_desc;
  logic [255:0] west_data;
  logic [3:0]   east_valid;
  logic         east_first;
  logic         east_last;
  logic [63:0]  east_desc;
  logic [255:0] east_data;
  logic [3:0]   east_credit;

  cpart_spine_stage #(
    .TILES (8)
  ) u_spine_west (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (dispatch_valid),
    .in_first   (dispatch_first),
    .in_last    (dispatch_last),
    .in_desc    (dispatch_desc),
    .in_data    (dispatch_data),
    .out_valid  (west_valid),
    .out_first  (west_first),
    .out_last   (west_last),
    .out_desc   (west_desc),
    .out_data   (west_data),
    .credit_in  ({east_credit[3:2], tile_credit[5:4], east_credit[1:0], tile_credit[1:0]}),
    .credit_out (credit_return)
  );

  cpart_spine_stage #(
    .TILES (4)
  ) u_spine_east (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   ({west_valid[7:6], west_valid[3:2]}),
    .in_first   (west_first),
    .in_last    (west_last),
    .in_desc    (west_desc),
    .in_data    (west_data),
    .out_valid  (east_valid),
    .out_first  (east_first),
    .out_last   (east_last),
    .out_desc   (east_desc),
    .out_data   (east_data),
    .credit_in  ({tile_credit[7:6], tile_credit[3:2]}),
    .credit_out (east_credit)
  );

  assign tile_page_valid = {east_valid[3:2], west_valid[5:4], east_valid[1:0], west_valid[1:0]};

  // ------------------------------------------------------------------
  // Tiles
  // ------------------------------------------------------------------

  logic [7:0]          tile_line_valid;
  logic [7:0]          tile_line_ready;
  logic [7:0][4:0]     tile_line_part;
  logic [7:0][9:0]     tile_line_bits;
  logic [7:0][511:0]   tile_line_data;
  logic [7:0]          tile_code_error;
  logic [7:0]          tile_length_error;

  // Scan chains 32 to 39 are the top's own and are stitched in the layout
  assign scan_out[39:32] = 8'd0;

  cpart_tile u_tile0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .page_valid   (tile_page_valid[0]),
    .page_first   (west_first),
    .page_last    (west_last),
    .page_desc    (west_desc),
    .page_data    (west_data),
    .page_credit  (tile_credit[0]),
    .line_valid   (tile_line_valid[0]),
    .line_ready   (tile_line_ready[0]),
    .line_part    (tile_line_part[0]),
    .line_bits    (tile_line_bits[0]),
    .line_data    (tile_line_data[0]),
    .code_error   (tile_code_error[0]),
    .length_error (tile_length_error[0])
  );

  cpart_tile u_tile1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .page_valid   (tile_page_valid[1]),
    .page_first   (west_first),
    .page_last    (west_last),
    .page_desc    (west_desc),
    .page_data    (west_data),
    .page_credit  (tile_credit[1]),
    .line_valid   (tile_line_valid[1]),
    .line_ready   (tile_line_ready[1]),
    .line_part    (tile_line_part[1]),
    .line_bits    (tile_line_bits[1]),
    .line_data    (tile_line_data[1]),
    .code_error   (tile_code_error[1]),
    .length_error (tile_length_error[1])
  );

  cpart_tile u_tile2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .page_valid   (tile_page_valid[2]),
    .page_first   (east_first),
    .page_last    (east_last),
    .page_desc    (east_desc),
    .page_data    (east_data),
    .page_credit  (tile_credit[2]),
    .line_valid   (tile_line_valid[2]),
    .line_ready   (tile_line_ready[2]),
    .line_part    (tile_line_part[2]),
    .line_bits    (tile_line_bits[2]),
    .line_data    (tile_line_data[2]),
    .code_error   (tile_code_error[2]),
    .length_error (tile_length_error[2])
  );

  cpart_tile u_tile3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .page_valid   (tile_page_valid[3]),
    .page_first   (east_first),
    .page_last    (east_last),
    .page_desc    (east_desc),
    .page_data    (east_data),
    .page_credit  (tile_credit[3]),
    .line_valid   (tile_line_valid[3]),
    .line_ready   (tile_line_ready[3]),
    .line_part    (tile_line_part[3]),
    .line_bits    (tile_line_bits[3]),
    .line_data    (tile_line_data[3]),
    .code_error   (tile_code_error[3]),
    .length_error (tile_length_error[3])
  );

  cpart_tile u_tile4 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .page_valid   (tile_page_valid[4]),
    .page_first   (west_first),
    .page_last    (west_last),
    .page_desc    (west_desc),
    .page_data    (west_data),
    .page_credit  (tile_credit[4]),
    .line_valid   (tile_line_valid[4]),
    .line_ready   (tile_line_ready[4]),
    .line_part    (tile_line_part[4]),
    .line_bits    (tile_line_bits[4]),
    .line_data    (tile_line_data[4]),
    .code_error   (tile_code_error[4]),
    .length_error (tile_length_error[4])
  );

  cpart_tile u_tile5 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20]),
    .page_valid   (tile_page_valid[5]),
    .page_first   (west_first),
    .page_last    (west_last),
    .page_desc    (west_desc),
    .page_data    (west_data),
    .page_credit  (tile_credit[5]),
    .line_valid   (tile_line_valid[5]),
    .line_ready   (tile_line_ready[5]),
    .line_part    (tile_line_part[5]),
    .line_bits    (tile_line_bits[5]),
    .line_data    (tile_line_data[5]),
    .code_error   (tile_code_error[5]),
    .length_error (tile_length_error[5])
  );

  cpart_tile u_tile6 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24]),
    .page_valid   (tile_page_valid[6]),
    .page_first   (east_first),
    .page_last    (east_last),
    .page_desc    (east_desc),
    .page_data    (east_data),
    .page_credit  (tile_credit[6]),
    .line_valid   (tile_line_valid[6]),
    .line_ready   (tile_line_ready[6]),
    .line_part    (tile_line_part[6]),
    .line_bits    (tile_line_bits[6]),
    .line_data    (tile_line_data[6]),
    .code_error   (tile_code_error[6]),
    .length_error (tile_length_error[6])
  );

  cpart_tile u_tile7 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28]),
    .page_valid   (tile_page_valid[7]),
    .page_first   (east_first),
    .page_last    (east_last),
    .page_desc    (east_desc),
    .page_data    (east_data),
    .page_credit  (tile_credit[7]),
    .line_valid   (tile_line_valid[7]),
    .line_ready   (tile_line_ready[7]),
    .line_part    (tile_line_part[7]),
    .line_bits    (tile_line_bits[7]),
    .line_data    (tile_line_data[7]),
    .code_error   (tile_code_error[7]),
    .length_error (tile_length_error[7])
  );

  // ------------------------------------------------------------------
  // Line merge chain
  // ------------------------------------------------------------------

  logic [3:0]        merge_valid;
  logic [2:0]        merge_more;
  logic [3:0]        merge_ready;
  logic [3:0][2:0]   merge_tile;
  logic [3:0][4:0]   merge_part;
  logic [3:0][9:0]   merge_bits;
  logic [3:0][511:0] merge_data;

  // Column 0 has no upstream input, and line output needs no out_more
  // from column 3 because its ready depends on its own room alone
  cpart_merge_stage #(
    .COLUMN (0)
  ) u_merge0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .up_valid    (1'b0),
    .up_more     (1'b0),
    // verilator lint_off PINCONNECTEMPTY
    .up_ready    (),
    // verilator lint_on PINCONNECTEMPTY
    .up_tile     (3'd0),
    .up_part     (5'd0),
    .up_bits     (10'd0),
    .up_data     (512'd0),
    .north_valid (tile_line_valid[0]),
    .north_ready (tile_line_ready[0]),
    .north_part  (tile_line_part[0]),
    .north_bits  (tile_line_bits[0]),
    .north_data  (tile_line_data[0]),
    .south_valid (tile_line_valid[4]),
    .south_ready (tile_line_ready[4]),
    .south_part  (tile_line_part[4]),
    .south_bits  (tile_line_bits[4]),
    .south_data  (tile_line_data[4]),
    .out_valid   (merge_valid[0]),
    .out_more    (merge_more[0]),
    .out_ready   (merge_ready[0]),
    .out_tile    (merge_tile[0]),
    .out_part    (merge_part[0]),
    .out_bits    (merge_bits[0]),
    .out_data    (merge_data[0])
  );

  cpart_merge_stage #(
    .COLUMN (1)
  ) u_merge1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .up_valid    (merge_valid[0]),
    .up_more     (merge_more[0]),
    .up_ready    (merge_ready[0]),
    .up_tile     (merge_tile[0]),
    .up_part     (merge_part[0]),
    .up_bits     (merge_bits[0]),
    .up_data     (merge_data[0]),
    .north_valid (tile_line_valid[1]),
    .north_ready (tile_line_ready[1]),
    .north_part  (tile_line_part[1]),
    .north_bits  (tile_line_bits[1]),
    .north_data  (tile_line_data[1]),
    .south_valid (tile_line_valid[5]),
    .south_ready (tile_line_ready[5]),
    .south_part  (tile_line_part[5]),
    .south_bits  (tile_line_bits[5]),
    .south_data  (tile_line_data[5]),
    .out_valid   (merge_valid[1]),
    .out_more    (merge_more[1]),
    .out_ready   (merge_ready[1]),
    .out_tile    (merge_tile[1]),
    .out_part    (merge_part[1]),
    .out_bits    (merge_bits[1]),
    .out_data    (merge_data[1])
  );

  cpart_merge_stage #(
    .COLUMN (2)
  ) u_merge2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .up_valid    (merge_valid[1]),
    .up_more     (merge_more[1]),
    .up_ready    (merge_ready[1]),
    .up_tile     (merge_tile[1]),
    .up_part     (merge_part[1]),
    .up_bits     (merge_bits[1]),
    .up_data     (merge_data[1]),
    .north_valid (tile_line_valid[2]),
    .north_ready (tile_line_ready[2]),
    .north_part  (tile_line_part[2]),
    .north_bits  (tile_line_bits[2]),
    .north_data  (tile_line_data[2]),
    .south_valid (tile_line_valid[6]),
    .south_ready (tile_line_ready[6]),
    .south_part  (tile_line_part[6]),
    .south_bits  (tile_line_bits[6]),
    .south_data  (tile_line_data[6]),
    .out_valid   (merge_valid[2]),
    .out_more    (merge_more[2]),
    .out_ready   (merge_ready[2]),
    .out_tile    (merge_tile[2]),
    .out_part    (merge_part[2]),
    .out_bits    (merge_bits[2]),
    .out_data    (merge_data[2])
  );

  cpart_merge_stage #(
    .COLUMN (3)
  ) u_merge3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .up_valid    (merge_valid[2]),
    .up_more     (merge_more[2]),
    .up_ready    (merge_ready[2]),
    .up_tile     (merge_tile[2]),
    .up_part     (merge_part[2]),
    .up_bits     (merge_bits[2]),
    .up_data     (merge_data[2]),
    .north_valid (tile_line_valid[3]),
    .north_ready (tile_line_ready[3]),
    .north_part  (tile_line_part[3]),
    .north_bits  (tile_line_bits[3]),
    .north_data  (tile_line_data[3]),
    .south_valid (tile_line_valid[7]),
    .south_ready (tile_line_ready[7]),
    .south_part  (tile_line_part[7]),
    .south_bits  (tile_line_bits[7]),
    .south_data  (tile_line_data[7]),
    .out_valid   (merge_valid[3]),
    // verilator lint_off PINCONNECTEMPTY
    .out_more    (),
    // verilator lint_on PINCONNECTEMPTY
    .out_ready   (merge_ready[3]),
    .out_tile    (merge_tile[3]),
    .out_part    (merge_part[3]),
    .out_bits    (merge_bits[3]),
    .out_data    (merge_data[3])
  );

  // ------------------------------------------------------------------
  // Line output
  // ------------------------------------------------------------------

  logic line_event;

  cpart_line_out u_line_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .in_valid   (merge_valid[3]),
    .in_ready   (merge_ready[3]),
    .in_tile    (merge_tile[3]),
    .in_part    (merge_part[3]),
    .in_bits    (merge_bits[3]),
    .in_data    (merge_data[3]),
    .line_valid (line_valid),
    .line_ready (line_ready),
    .line_tile  (line_tile),
    .line_part  (line_part),
    .line_bits  (line_bits),
    .line_data  (line_data),
    .line_event (line_event)
  );

  // ------------------------------------------------------------------
  // Register port and registers
  // ------------------------------------------------------------------

  logic        access;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_wdata;
  logic [31:0] read_data;

  cpart_reg_port u_reg_port (
    .clk          (clk),
    .port_rst_n   (port_rst_n),
    .access_rst_n (access_rst_n),
    .scan_en      (scan_en),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_word     (reg_addr[11:2]),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .access       (access),
    .access_write (access_write),
    .access_word  (access_word),
    .access_wdata (access_wdata),
    .read_data    (read_data)
  );

  cpart_regs #(
    .NUM_PARTITIONS (NUM_PARTITIONS)
  ) u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .access            (access),
    .access_write      (access_write),
    .access_word       (access_word),
    .access_wdata      (access_wdata),
    .read_data         (read_data),
    .config_pending    (config_pending),
    .config_sent       (config_sent),
    .config_seed       (config_seed),
    .config_code_bits  (config_code_bits),
    .config_row_bits   (config_row_bits),
    .kind_error        (kind_error),
    .tile_code_error   (tile_code_error),
    .tile_length_error (tile_length_error),
    .page_event        (page_event),
    .beat_event        (beat_event),
    .line_event        (line_event)
  );

endmodule
