// ====================================================================
// cpart_dispatch.sv
// Page steering, credits and broadcast to the tiles
// ====================================================================

module cpart_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  output logic         beat_take,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [63:0]  beat_desc,
  input  logic [255:0] beat_data,

  input  logic [7:0]   credit_return,

  input  logic         config_pending,
  input  logic [31:0]  config_seed,
  input  logic [5:0]   config_code_bits,
  input  logic [5:0]   config_row_bits,
  output logic         config_sent,

  output logic         kind_error,

  output logic [7:0]   page_valid,
  output logic         page_first,
  output logic         page_last,
  output logic [63:0]  page_desc,
  output logic [255:0] page_data
);

  localparam int          TILES       = 8;
  localparam logic [3:0]  FIFO_BEATS  = 4'd10;
  localparam logic [2:0]  KIND_CONFIG = 3'd7;

  // ------------------------------------------------------------------
  // Descriptor decode
  // ------------------------------------------------------------------

  logic [2:0]  kind;
  logic [5:0]  width;
  logic [21:0] page_bits;
  logic [13:0] beats;
  logic [3:0]  need;

  assign kind  = beat_desc[2:0];
  assign width = {1'b0, beat_desc[12:8]} + 6'd1;

  // Expected beats B of a data page, capped at the FIFO depth. The
  // multiply takes most of a cycle, so it is done as the beat enters the
  // head register and only the 4-bit result is kept.
  assign page_bits = 22'(beat_desc[31:16]) * 22'(width);
  assign beats     = page_bits[21:8] + 14'(page_bits[7:0] != 8'd0);

  always_comb begin
    if (beats >= 14'(FIFO_BEATS)) begin
      need = FIFO_BEATS;
    end else if (beats == 14'd0) begin
      need = 4'd1;
    end else begin
      need = beats[3:0];
    end
  end

  // ------------------------------------------------------------------
  // Head register
  // ------------------------------------------------------------------

  logic         head_valid_q;
  logic         head_first_q;
  logic         head_last_q;
  logic         head_data_page_q;
  logic         head_broadcast_q;
  logic [3:0]   head_need_q;
  logic [63:0]  head_desc_q;
  logic [255:0] head_data_q;
  logic         head_done;
  logic         head_clk;

  assign beat_take = beat_valid & (~head_valid_q | head_done);

  cpart_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_first_q     <= beat_first;
    head_last_q      <= beat_last;
    head_data_page_q <= (kind == 3'd1) | (kind == 3'd2);
    head_broadcast_q <= (kind == 3'd0) | (kind == 3'd3);
    head_need_q      <= need;
    head_desc_q      <= beat_desc;
    head_data_q      <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= beat_take | (head_valid_q & ~head_done);
    end
  end

  // ------------------------------------------------------------------
  // Credits
  // ------------------------------------------------------------------

  // Credit round trip, counted from the edge at which a tile pops a beat
  // (its page_credit register rises) to the edge at which the next beat is
  // written into that tile's FIFO. Tiles in columns 2 and 3: the east
  // spine stage registers the credit (+1), the west stage (+2), dispatch
  // counts it in the same cycle and sends (+3), the west stage (+4), the
  // east stage (+5) and the tile FIFO (+6), so 6 cycles. Columns 0 and 1
  // skip the east stage both ways, so 4 cycles.
  logic [TILES-1:0][3:0] credit_q;
  logic [TILES-1:0][3:0] available;
  logic [TILES-1:0]      fits_page;
  logic [TILES-1:0]      has_credit;
  logic                  all_have_credit;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_credit
    assign available[tile]  = credit_q[tile] + 4'(credit_return[tile]);
    assign has_credit[tile] = available[tile] != 4'd0;
    assign fits_page[tile]  = available[tile] >= head_need_q;
  end

  assign all_have_credit = &has_credit;

  // ------------------------------------------------------------------
  // Tile choice
  // ------------------------------------------------------------------

  // Round robin on one-hot vectors, so no tile index is encoded or decoded
  // between the credit counters and the send decision. Tiles above the
  // last choice come first, then the lowest tile that fits.
  logic [TILES-1:0] after_last_q;
  logic [TILES-1:0] fits_after;
  logic [TILES-1:0] candidates;
  logic [TILES-1:0] choice;
  logic             choice_found;

  assign fits_after   = fits_page & after_last_q;
  assign candidates   = (fits_after != '0) ? fits_after : fits_page;
  assign choice       = candidates & (~candidates + 1'b1);
  assign choice_found = fits_page != '0;

  // ------------------------------------------------------------------
  // Page state
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_DATA,
    MODE_BROADCAST,
    MODE_DROP
  } mode_t;

  mode_t            mode_q;
  mode_t            mode_next;
  logic [TILES-1:0] current_q;
  logic             page_start;
  logic             send_config;
  logic             start_data;
  logic             start_reserved;
  logic [TILES-1:0] send;

  // A beat with col_first inside a page is taken as part of that page
  assign page_start = head_valid_q & head_first_q & (mode_q == MODE_IDLE);

  assign send_config    = page_start & head_data_page_q & config_pending;
  assign start_data     = page_start & head_data_page_q & ~config_pending;
  assign start_reserved = page_start & ~head_data_page_q & ~head_broadcast_q;

  always_comb begin
    send      = '0;
    head_done = 1'b0;
    mode_next = mode_q;

    // The data page waits in the head register behind its configuration beat
    if (send_config) begin
      send = {TILES{all_have_credit}};
    end else if (start_data) begin
      if (choice_found) begin
        send      = choice;
        head_done = 1'b1;
        mode_next = MODE_DATA;
      end
    end else if (page_start && head_broadcast_q) begin
      if (all_have_credit) begin
        send      = '1;
        head_done = 1'b1;
        mode_next = MODE_BROADCAST;
      end
    end else if (start_reserved) begin
      head_done = 1'b1;
      mode_next = MODE_DROP;
    end else if (head_valid_q) begin
      case (mode_q)
        MODE_DATA: begin
          if ((has_credit & current_q) != '0) begin
            send      = current_q;
            head_done = 1'b1;
          end
        end
        MODE_BROADCAST: begin
          if (all_have_credit) begin
            send      = '1;
            head_done = 1'b1;
          end
        end
        default: begin
          // Beats outside a page, as after a reset, are discarded
          head_done = 1'b1;
        end
      endcase
    end

    if (head_done && head_last_q) begin
      mode_next = MODE_IDLE;
    end
  end

  // Not registered, so config_pending clears at the edge that sends the beat
  assign config_sent = send_config & all_have_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q       <= MODE_IDLE;
      current_q    <= '0;
      after_last_q <= '1;
      kind_error   <= 1'b0;
      page_valid   <= '0;
      for (int tile = 0; tile < TILES; tile++) begin
        credit_q[tile] <= FIFO_BEATS;
      end
    end else begin
      mode_q     <= mode_next;
      kind_error <= start_reserved;
      page_valid <= send;
      if (start_data && choice_found) begin
        current_q    <= choice;
        after_last_q <= ~(choice | (choice - 1'b1));
      end
      for (int tile = 0; tile < TILES; tile++) begin
        credit_q[tile] <= available[tile] - 4'(send[tile]);
      end
    end
  end

  // ------------------------------------------------------------------
  // Page bus register
  // ------------------------------------------------------------------

  logic         bus_clk;
  logic [255:0] config_data;

  // Configuration beat fields in page_data
  assign config_data = {210'd0, config_row_bits, 2'd0, config_code_bits, config_seed};

  cpart_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (|send),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  // The select follows from registers alone, so the 320-bit mux does not
  // wait for the credit decision
  always_ff @(posedge bus_clk) begin
    if (send_config) begin
      page_first <= 1'b1;
      page_last  <= 1'b1;
      page_desc  <= {61'd0, KIND_CONFIG};
      page_data  <= config_data;
    end else begin
      page_first <= page_start;
      page_last  <= head_last_q;
      page_desc  <= head_desc_q;
      page_data  <= head_data_q;
    end
  end

endmodule
