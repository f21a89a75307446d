// ====================================================================
// cpart_tile.sv
// Partitioner tile top
// ====================================================================

module cpart_tile #(
  parameter int NUM_PARTITIONS = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         page_valid,
  input  logic         page_first,
  input  logic         page_last,
  input  logic [63:0]  page_desc,
  input  logic [255:0] page_data,
  output logic         page_credit,

  output logic         line_valid,
  input  logic         line_ready,
  output logic [4:0]   line_part,
  output logic [9:0]   line_bits,
  output logic [511:0] line_data,

  output logic         code_error,
  output logic         length_error
);

  // Records that still reach the packer after pack_stall rises. The whole
  // front holds on a stall and the record register clears its valid, so
  // only the record loaded on the edge that raised the stall gets through.
  localparam int RECORDS_IN_FLIGHT = 1;

  // ------------------------------------------------------------------
  // Reset and scan
  // ------------------------------------------------------------------

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Chains are stitched in the layout
  assign scan_out = 4'd0;

  // ------------------------------------------------------------------
  // Page FIFO
  // ------------------------------------------------------------------

  logic         head_valid;
  logic         head_first;
  logic         head_last;
  logic [63:0]  head_desc;
  logic [255:0] head_data;
  logic         next_valid;
  logic [31:0]  next_word;
  logic         pop;

  cpart_tile_fifo u_fifo (
    .clk        (clk),
    .rst_n      (reset_n_q),
    .scan_en    (scan_en),
    .push_valid (page_valid),
    .push_first (page_first),
    .push_last  (page_last),
    .push_desc  (page_desc),
    .push_data  (page_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_first (head_first),
    .head_last  (head_last),
    .head_desc  (head_desc),
    .head_data  (head_data),
    .next_valid (next_valid),
    .next_word  (next_word),
    .credit     (page_credit)
  );

  // ------------------------------------------------------------------
  // Unpack
  // ------------------------------------------------------------------

  logic         pack_stall;
  logic         item_value;
  logic         item_code;
  logic         item_load;
  logic         item_size;
  logic         item_flush;
  logic         item_config;
  logic [127:0] item_data;
  logic         item_write_even;
  logic         item_write_odd;
  logic [7:0]   item_addr_even;
  logic [7:0]   item_addr_odd;
  logic [9:0]   item_dict_size;
  logic         unpack_length_error;

  cpart_unpack u_unpack (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .scan_en         (scan_en),
    .pack_stall      (pack_stall),
    .head_valid      (head_valid),
    .head_first      (head_first),
    .head_last       (head_last),
    .head_desc       (head_desc),
    .head_data       (head_data),
    .next_valid      (next_valid),
    .next_word       (next_word),
    .pop             (pop),
    .item_value      (item_value),
    .item_code       (item_code),
    .item_load       (item_load),
    .item_size       (item_size),
    .item_flush      (item_flush),
    .item_config     (item_config),
    .item_data       (item_data),
    .item_write_even (item_write_even),
    .item_write_odd  (item_write_odd),
    .item_addr_even  (item_addr_even),
    .item_addr_odd   (item_addr_odd),
    .item_dict_size  (item_dict_size),
    .length_error    (unpack_length_error)
  );

  // ------------------------------------------------------------------
  // Dictionary
  // ------------------------------------------------------------------

  logic        lookup_value;
  logic        lookup_code;
  logic        lookup_odd;
  logic        lookup_flush;
  logic        lookup_config;
  logic [63:0] lookup_payload;
  logic [63:0] lookup_even_data;
  logic [63:0] lookup_odd_data;
  logic        dict_code_error;

  cpart_dict u_dict (
    .clk              (clk),
    .rst_n            (reset_n_q),
    .scan_en          (scan_en),
    .pack_stall       (pack_stall),
    .item_value       (item_value),
    .item_code        (item_code),
    .item_load        (item_load),
    .item_size        (item_size),
    .item_flush       (item_flush),
    .item_config      (item_config),
    .item_data        (item_data),
    .item_write_even  (item_write_even),
    .item_write_odd   (item_write_odd),
    .item_addr_even   (item_addr_even),
    .item_addr_odd    (item_addr_odd),
    .item_dict_size   (item_dict_size),
    .lookup_value     (lookup_value),
    .lookup_code      (lookup_code),
    .lookup_odd       (lookup_odd),
    .lookup_flush     (lookup_flush),
    .lookup_config    (lookup_config),
    .lookup_payload   (lookup_payload),
    .lookup_even_data (lookup_even_data),
    .lookup_odd_data  (lookup_odd_data),
    .code_error       (dict_code_error)
  );

  // ------------------------------------------------------------------
  // Hash
  // ------------------------------------------------------------------

  logic        hash_value;
  logic        hash_flush;
  logic        hash_config;
  logic [63:0] hash_payload;
  logic [4:0]  hash_part;

  cpart_hash #(
    .NUM_PARTITIONS (NUM_PARTITIONS)
  ) u_hash (
    .clk              (clk),
    .rst_n            (reset_n_q),
    .scan_en          (scan_en),
    .pack_stall       (pack_stall),
    .lookup_value     (lookup_value),
    .lookup_code      (lookup_code),
    .lookup_odd       (lookup_odd),
    .lookup_flush     (lookup_flush),
    .lookup_config    (lookup_config),
    .lookup_payload   (lookup_payload),
    .lookup_even_data (lookup_even_data),
    .lookup_odd_data  (lookup_odd_data),
    .hash_value       (hash_value),
    .hash_flush       (hash_flush),
    .hash_config      (hash_config),
    .hash_payload     (hash_payload),
    .hash_part        (hash_part)
  );

  // ------------------------------------------------------------------
  // Record
  // ------------------------------------------------------------------

  logic        rec_valid;
  logic        rec_flush;
  logic [4:0]  rec_part;
  logic [47:0] rec_data;
  logic [5:0]  rec_width;

  cpart_record u_record (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .scan_en      (scan_en),
    .pack_stall   (pack_stall),
    .hash_value   (hash_value),
    .hash_flush   (hash_flush),
    .hash_config  (hash_config),
    .hash_payload (hash_payload),
    .hash_part    (hash_part),
    .rec_valid    (rec_valid),
    .rec_flush    (rec_flush),
    .rec_part     (rec_part),
    .rec_data     (rec_data),
    .rec_width    (rec_width)
  );

  // ------------------------------------------------------------------
  // Packer
  // ------------------------------------------------------------------

  logic        word_valid;
  logic        filled_valid;
  logic [4:0]  pack_part;
  logic [3:0]  pack_index;
  logic [63:0] pack_data;
  logic [9:0]  filled_bits;
  logic        freed_valid;
  logic [4:0]  freed_part;
  logic        freed_line;

  cpart_pack #(
    .NUM_PARTITIONS    (NUM_PARTITIONS),
    .RECORDS_IN_FLIGHT (RECORDS_IN_FLIGHT)
  ) u_pack (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .scan_en      (scan_en),
    .rec_valid    (rec_valid),
    .rec_flush    (rec_flush),
    .rec_part     (rec_part),
    .rec_data     (rec_data),
    .rec_width    (rec_width),
    .pack_stall   (pack_stall),
    .word_valid   (word_valid),
    .filled_valid (filled_valid),
    .pack_part    (pack_part),
    .pack_index   (pack_index),
    .pack_data    (pack_data),
    .filled_bits  (filled_bits),
    .freed_valid  (freed_valid),
    .freed_part   (freed_part),
    .freed_line   (freed_line)
  );

  // ------------------------------------------------------------------
  // Packing buffer
  // ------------------------------------------------------------------

  logic         even_valid;
  logic         even_ready;
  logic [255:0] even_data;
  logic         odd_valid;
  logic         odd_ready;
  logic [255:0] odd_data;
  logic [4:0]   head_part;
  logic [9:0]   head_bits;
  logic         line_sent;

  cpart_pbuf #(
    .NUM_PARTITIONS (NUM_PARTITIONS)
  ) u_pbuf (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .filled_valid (filled_valid),
    .pack_part    (pack_part),
    .pack_index   (pack_index),
    .pack_data    (pack_data),
    .filled_bits  (filled_bits),
    .freed_valid  (freed_valid),
    .freed_part   (freed_part),
    .freed_line   (freed_line),
    .even_valid   (even_valid),
    .even_ready   (even_ready),
    .even_data    (even_data),
    .odd_valid    (odd_valid),
    .odd_ready    (odd_ready),
    .odd_data     (odd_data),
    .head_part    (head_part),
    .head_bits    (head_bits),
    .line_sent    (line_sent)
  );

  // ------------------------------------------------------------------
  // Line output
  // ------------------------------------------------------------------

  // line_valid clears from the reset port itself, one edge before the
  // logic behind it resets.
  cpart_tile_out u_tile_out (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .early_rst_n (rst_n),
    .scan_en     (scan_en),
    .even_valid  (even_valid),
    .even_ready  (even_ready),
    .even_data   (even_data),
    .odd_valid   (odd_valid),
    .odd_ready   (odd_ready),
    .odd_data    (odd_data),
    .head_part   (head_part),
    .head_bits   (head_bits),
    .line_sent   (line_sent),
    .line_valid  (line_valid),
    .line_ready  (line_ready),
    .line_part   (line_part),
    .line_bits   (line_bits),
    .line_data   (line_data)
  );

  // ------------------------------------------------------------------
  // Error pulses
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      code_error   <= 1'b0;
      length_error <= 1'b0;
    end else begin
      code_error   <= dict_code_error;
      length_error <= unpack_length_error;
    end
  end

endmodule
