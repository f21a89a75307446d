// ====================================================================
// cpart_merge_stage.sv
// Weighted merge of one tile column onto the line chain
// ====================================================================

module cpart_merge_stage #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         up_valid,
  input  logic         up_more,
  output logic         up_ready,
  input  logic [2:0]   up_tile,
  input  logic [4:0]   up_part,
  input  logic [9:0]   up_bits,
  input  logic [511:0] up_data,

  input  logic         north_valid,
  output logic         north_ready,
  input  logic [4:0]   north_part,
  input  logic [9:0]   north_bits,
  input  logic [511:0] north_data,

  input  logic         south_valid,
  output logic         south_ready,
  input  logic [4:0]   south_part,
  input  logic [9:0]   south_bits,
  input  logic [511:0] south_data,

  output logic         out_valid,
  output logic         out_more,
  input  logic         out_ready,
  output logic [2:0]   out_tile,
  output logic [4:0]   out_part,
  output logic [9:0]   out_bits,
  output logic [511:0] out_data
);

  localparam int         LINE_BITS  = 3 + 5 + 10 + 512;
  localparam int         UP_SLOTS   = 2 * COLUMN;
  localparam int         SLOT_BITS  = $clog2(UP_SLOTS + 2);
  localparam logic [2:0] NORTH_TILE = 3'(COLUMN);
  localparam logic [2:0] SOUTH_TILE = 3'(COLUMN + 4);

  // ------------------------------------------------------------------
  // Input select
  // ------------------------------------------------------------------

  logic                 up_grant_q;
  logic                 north_grant_q;
  logic                 south_grant_q;
  logic [LINE_BITS-1:0] incoming;
  logic                 push;

  // At most one grant is high, so the grants are the mux selects
  assign incoming = ({LINE_BITS{up_grant_q}}    & {up_tile, up_part, up_bits, up_data})
                  | ({LINE_BITS{north_grant_q}} & {NORTH_TILE, north_part, north_bits, north_data})
                  | ({LINE_BITS{south_grant_q}} & {SOUTH_TILE, south_part, south_bits, south_data});

  assign push = (up_valid & up_grant_q) | (north_valid & north_grant_q) | (south_valid & south_grant_q);

  // ------------------------------------------------------------------
  // Two-entry buffer
  // ------------------------------------------------------------------

  logic                 head_valid_q;
  logic                 spare_valid_q;
  logic [LINE_BITS-1:0] head_q;
  logic [LINE_BITS-1:0] spare_q;
  logic                 pop;
  logic                 head_load;
  logic                 head_valid_next;
  logic                 spare_valid_next;
  logic                 head_clk;
  logic                 spare_clk;

  assign pop       = head_valid_q & out_ready;
  assign head_load = ~head_valid_q | pop;

  assign head_valid_next  = head_load ? (spare_valid_q | push) : 1'b1;
  assign spare_valid_next = head_load ? (spare_valid_q & push) : (spare_valid_q | push);

  cpart_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // A grant is given only while the spare entry is empty, so the spare
  // entry can take the input on every grant, used or not
  cpart_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (up_grant_q | north_grant_q | south_grant_q),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= spare_valid_q ? spare_q : incoming;
  end

  always_ff @(posedge spare_clk) begin
    spare_q <= incoming;
  end

  assign out_valid = head_valid_q;
  assign out_more  = spare_valid_q | up_grant_q | north_grant_q | south_grant_q;

  assign {out_tile, out_part, out_bits, out_data} = head_q;

  // ------------------------------------------------------------------
  // Weighted arbiter
  // ------------------------------------------------------------------

  // The slot ring gives the upstream input 2 x COLUMN turns and each tile
  // one, the number of tiles behind each input. Readies are registered, so
  // each grant goes to an input expected to hold a line in the next cycle.
  // A tile that is sending now is not, and the upstream stage tells
  // through up_more.
  logic [SLOT_BITS-1:0] slot_q;
  logic [SLOT_BITS-1:0] slot_next;
  logic                 up_wants;
  logic                 north_wants;
  logic                 south_wants;
  logic                 room;
  logic                 in_up_slots;
  logic                 at_north_slot;
  logic                 grant_up;
  logic                 grant_north;
  logic                 grant_south;

  assign up_wants    = (up_valid & ~up_grant_q) | up_more;
  assign north_wants = north_valid & ~north_grant_q;
  assign south_wants = south_valid & ~south_grant_q;

  // Room for a line at the next edge if none leaves then
  assign room = ~head_valid_next | ~spare_valid_next;

  if (UP_SLOTS == 0) begin : g_no_upstream
    assign in_up_slots = 1'b0;
  end else begin : g_upstream
    assign in_up_slots = slot_q < SLOT_BITS'(UP_SLOTS);
  end

  assign at_north_slot = slot_q == SLOT_BITS'(UP_SLOTS);

  always_comb begin
    grant_up    = 1'b0;
    grant_north = 1'b0;
    grant_south = 1'b0;
    slot_next   = slot_q;

    if (in_up_slots) begin
      if (up_wants) begin
        grant_up = 1'b1;
      end else if (north_wants) begin
        grant_north = 1'b1;
      end else if (south_wants) begin
        grant_south = 1'b1;
      end
    end else if (at_north_slot) begin
      if (north_wants) begin
        grant_north = 1'b1;
      end else if (south_wants) begin
        grant_south = 1'b1;
      end else if (up_wants) begin
        grant_up = 1'b1;
      end
    end else begin
      if (south_wants) begin
        grant_south = 1'b1;
      end else if (up_wants) begin
        grant_up = 1'b1;
      end else if (north_wants) begin
        grant_north = 1'b1;
      end
    end

    if (grant_up) begin
      slot_next = in_up_slots ? SLOT_BITS'(slot_q + 1'b1) : SLOT_BITS'(1);
    end else if (grant_north) begin
      slot_next = SLOT_BITS'(UP_SLOTS + 1);
    end else if (grant_south) begin
      slot_next = '0;
    end
  end

  // The readies leave on flops of their own, because the grants also
  // select 530 mux inputs and their buffer tree would delay the tile pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
      up_grant_q    <= 1'b0;
      north_grant_q <= 1'b0;
      south_grant_q <= 1'b0;
      up_ready      <= 1'b0;
      north_ready   <= 1'b0;
      south_ready   <= 1'b0;
      slot_q        <= '0;
    end else begin
      head_valid_q  <= head_valid_next;
      spare_valid_q <= spare_valid_next;
      up_grant_q    <= room & grant_up;
      north_grant_q <= room & grant_north;
      south_grant_q <= room & grant_south;
      up_ready      <= room & grant_up;
      north_ready   <= room & grant_north;
      south_ready   <= room & grant_south;
      if (room) begin
        slot_q <= slot_next;
      end
    end
  end

endmodule
