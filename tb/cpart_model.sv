// ====================================================================
// cpart_model.sv
// Reference model of the column partitioner
// ====================================================================

package cpart_model_pkg;

  // ---------------------------- constants ---------------------------

  localparam int          TILES          = 8;
  localparam int          MAX_PARTITIONS = 24;
  localparam int          DICT_ENTRIES   = 512;
  localparam int          LINE_BITS      = 512;
  localparam logic [31:0] CRC_POLY       = 32'h82F6_3B78;

  localparam logic [2:0]  KIND_DICT      = 3'd0;
  localparam logic [2:0]  KIND_CODES     = 3'd1;
  localparam logic [2:0]  KIND_PLAIN     = 3'd2;
  localparam logic [2:0]  KIND_FLUSH     = 3'd3;

  localparam int          STATUS_CODE    = 0;
  localparam int          STATUS_LENGTH  = 1;
  localparam int          STATUS_KIND    = 2;
  localparam int          STATUS_CONFIG  = 3;
  localparam int          STATUS_PENDING = 8;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONFIG     = 12'h004;
  localparam logic [11:0] REG_SEED       = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h00C;
  localparam logic [11:0] REG_PAGES      = 12'h010;
  localparam logic [11:0] REG_BEATS      = 12'h014;
  localparam logic [11:0] REG_LINES      = 12'h018;

  localparam logic [31:0] CONFIG_RESET   = 32'h0000_1010;
  localparam logic [31:0] SEED_RESET     = 32'hFFFF_FFFF;

  // ------------------------------ types -----------------------------

  typedef struct packed {
    logic [5:0]  code_bits;
    logic [5:0]  row_bits;
    logic [31:0] seed;
  } config_t;

  // A value of a data page before its record is cut
  typedef struct packed {
    logic [63:0] key;
    logic [31:0] value;
    logic [31:0] row;
  } value_t;

  // A record as it is counted in the multiset
  typedef struct packed {
    logic [4:0]  part;
    logic [5:0]  width;
    logic [47:0] bits;
  } record_t;

  // ------------------------------- hash -----------------------------

  function automatic logic [31:0] crc32c_update(logic [31:0] crc, logic [63:0] data, int bits);
    logic feedback;
    for (int i = 0; i < bits; i++) begin
      feedback = crc[0] ^ data[i];
      crc = crc >> 1;
      if (feedback)
        crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  function automatic logic [31:0] key_hash(logic [31:0] seed, logic [63:0] key);
    return crc32c_update(seed, key, 64);
  endfunction

  function automatic int partition_of(logic [31:0] hash, int partitions);
    logic [63:0] product;
    product = {32'd0, hash} * 64'(partitions);
    return int'(product[63:32]);
  endfunction

  // Standard check value of CRC-32C, with the usual start and final inversion
  function automatic bit crc_self_test();
    string       text;
    logic [31:0] crc;
    text = "123456789";
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc32c_update(crc, 64'(text[i]), 8);
    return (~crc) == 32'hE306_9283;
  endfunction

  // ----------------------------- records ----------------------------

  function automatic config_t config_from_registers(logic [31:0] config_value, logic [31:0] seed);
    config_t c;
    c.code_bits = config_value[5:0];
    c.row_bits = config_value[13:8];
    c.seed = seed;
    return c;
  endfunction

  function automatic logic [31:0] config_register(config_t c);
    return {18'd0, c.row_bits, 2'd0, c.code_bits};
  endfunction

  function automatic bit config_acceptable(logic [31:0] config_value);
    int code_bits;
    int row_bits;
    code_bits = int'(config_value[5:0]);
    row_bits = int'(config_value[13:8]);
    return code_bits <= 32 && row_bits <= 32 && code_bits + row_bits >= 1 && code_bits + row_bits <= 48;
  endfunction

  function automatic record_t make_record(value_t v, config_t c, int partitions);
    record_t     r;
    logic [63:0] code;
    logic [63:0] offset;
    code = {32'd0, v.value} & ((64'd1 << c.code_bits) - 64'd1);
    offset = {32'd0, v.row} & ((64'd1 << c.row_bits) - 64'd1);
    r.part = 5'(partition_of(key_hash(c.seed, v.key), partitions));
    r.width = c.code_bits + c.row_bits;
    r.bits = 48'(code | (offset << c.code_bits));
    return r;
  endfunction

  function automatic int expected_beats(logic [63:0] desc);
    longint count;
    longint width;
    count = longint'(desc[31:16]);
    width = longint'(desc[12:8]) + 1;
    case (desc[2:0])
      KIND_DICT:              return (count == 0) ? 1 : int'((count + 3) / 4);
      KIND_CODES, KIND_PLAIN: return (count == 0) ? 1 : int'((count * width + 255) / 256);
      default:                return 1;
    endcase
  endfunction

  // --------------------------- engine model -------------------------

  class cpart_model;

    int          partitions;

    // dictionary, identical in every tile while it is known
    logic [63:0] dict_entry[DICT_ENTRIES];
    bit          dict_known[DICT_ENTRIES];
    int          dict_size;
    int          unconfirmed_index[$];
    longint      unconfirmed_page[$];

    // sticky flags that pages have raised since the last clear
    logic [3:0]  status;

    // result of the last page
    logic [2:0]  page_kind;
    value_t      page_values[$];
    bit          page_code_error;
    bit          page_length_error;
    bit          page_kind_error;
    bit          page_unknown_key;

    function new(int partitions);
      this.partitions = partitions;
      dict_size = 0;
      status = '0;
      foreach (dict_known[i])
        dict_known[i] = 0;
    endfunction

    // Entries written by pages that a reset may have cut become unknown
    function void core_reset();
      foreach (unconfirmed_index[i])
        dict_known[unconfirmed_index[i]] = 0;
      unconfirmed_index.delete();
      unconfirmed_page.delete();
      dict_size = 0;
      status = '0;
    endfunction

    // Pages before page_number number page_limit are known to be done in every tile
    function void confirm(longint page_limit);
      while (unconfirmed_page.size() > 0 && unconfirmed_page[0] < page_limit) begin
        void'(unconfirmed_page.pop_front());
        void'(unconfirmed_index.pop_front());
      end
    endfunction

    function logic [31:0] field(ref logic [255:0] beats[$], input longint position, input int width);
      int          beat;
      int          offset;
      logic [511:0] pair;
      beat = int'(position / 256);
      offset = int'(position % 256);
      pair = '0;
      pair[255:0] = beats[beat];
      if (beat + 1 < beats.size())
        pair[511:256] = beats[beat + 1];
      pair = pair >> offset;
      return pair[31:0] & 32'((64'd1 << width) - 64'd1);
    endfunction

    // Takes one page in stream order
    function void accept_page(logic [63:0] desc, ref logic [255:0] beats[$], input longint page_number);
      longint count;
      longint first;
      int     width;
      int     beat_count;
      longint index;
      value_t v;

      page_kind = desc[2:0];
      page_values.delete();
      page_code_error = 0;
      page_length_error = 0;
      page_kind_error = 0;
      page_unknown_key = 0;
      count = longint'(desc[31:16]);
      first = longint'(desc[63:32]);
      width = int'(desc[12:8]) + 1;
      beat_count = beats.size();

      if (page_kind > KIND_FLUSH) begin
        page_kind_error = 1;
        status[STATUS_KIND] = 1;
        return;
      end

      if (beat_count != expected_beats(desc)) begin
        page_length_error = 1;
        status[STATUS_LENGTH] = 1;
      end

      case (page_kind)

        // dictionary load
        KIND_DICT: begin
          for (longint i = 0; i < count; i++) begin
            index = first + i;
            if (i / 4 < beat_count && index < DICT_ENTRIES) begin
              dict_entry[index] = beats[i / 4][64 * (i % 4) +: 64];
              dict_known[index] = 1;
              unconfirmed_index.push_back(int'(index));
              unconfirmed_page.push_back(page_number);
            end
          end
          dict_size = (first + count > DICT_ENTRIES) ? DICT_ENTRIES : int'(first + count);
        end

        // codes and plain values
        KIND_CODES, KIND_PLAIN: begin
          for (longint i = 0; i < count; i++) begin
            if ((i + 1) * width > 256 * beat_count)
              break;
            v.value = field(beats, i * width, width);
            v.row = 32'(first + i);
            if (page_kind == KIND_CODES) begin
              if (v.value >= dict_size) begin
                page_code_error = 1;
                status[STATUS_CODE] = 1;
                continue;
              end
              if (!dict_known[v.value])
                page_unknown_key = 1;
              v.key = dict_entry[v.value];
            end else begin
              v.key = {32'd0, v.value};
            end
            page_values.push_back(v);
          end
        end

        default: ;

      endcase
    endfunction

  endclass

endpackage
