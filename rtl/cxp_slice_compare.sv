// ---------------------------------------------------------------------------
// cxp_slice_compare.sv  Tag compare, victim choice and set update
// ---------------------------------------------------------------------------

module cxp_slice_compare (
  input  logic [255:0] set_in,
  input  logic         snoop,
  input  logic [1:0]   mode,
  input  logic [28:0]  tag,
  output logic         tag_hit,
  output logic         victim,
  output logic [28:0]  victim_tag,
  output logic         modify,
  output logic [255:0] set_out
);

  localparam int WAYS = 8;

  logic [28:0]     way_tag   [WAYS];
  logic [1:0]      way_state [WAYS];
  logic [WAYS-1:0] way_nru;
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] hit_way;
  logic [WAYS-1:0] first_vacant;
  logic [WAYS-1:0] first_old;
  logic [WAYS-1:0] target;
  logic [WAYS-1:0] place;
  logic [WAYS-1:0] clear_way;
  logic [WAYS-1:0] invalidate;
  logic [WAYS-1:0] share;
  logic            full;
  logic            all_recent;
  logic            fill;
  logic            evict;
  logic            downgrade;
  logic            inv_snoop;
  logic [1:0]      fill_state;

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------

  assign fill       = ~snoop & ~mode[1];
  assign evict      = ~snoop & (mode == 2'd2);
  assign downgrade  = snoop ? ~mode[0] : (mode == 2'd3);
  assign inv_snoop  = snoop & mode[0];
  assign fill_state = mode[0] ? 2'd2 : 2'd1;

  // ---------------------------------------------------------------------------
  // Way compare
  // ---------------------------------------------------------------------------

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign way_tag[w]   = set_in[32*w +: 29];
    assign way_state[w] = set_in[32*w+29 +: 2];
    assign way_nru[w]   = set_in[32*w+31];
    assign way_valid[w] = way_state[w] != 2'd0;
    assign hit_way[w]   = way_valid[w] & (way_tag[w] == tag);
  end

  assign tag_hit = |hit_way;
  assign full    = &way_valid;

  // ---------------------------------------------------------------------------
  // Placement and victim
  // ---------------------------------------------------------------------------

  assign first_vacant = ~way_valid & (way_valid + 8'd1);
  assign first_old    = ~way_nru & (way_nru + 8'd1);
  assign target       = full ? first_old : first_vacant;
  assign place        = {WAYS{fill}} & (hit_way | ({WAYS{~tag_hit}} & target));
  assign all_recent   = &(way_nru | place);
  assign victim       = fill & ~tag_hit & full;
  assign modify       = fill | tag_hit;

  always_comb begin
    victim_tag = 29'd0;
    for (int w = 0; w < WAYS; w++) begin
      victim_tag = victim_tag | ({29{first_old[w]}} & way_tag[w]);
    end
  end

  // ---------------------------------------------------------------------------
  // New set contents
  // ---------------------------------------------------------------------------

  assign clear_way  = hit_way & {WAYS{evict}};
  assign invalidate = hit_way & {WAYS{inv_snoop}};
  assign share      = hit_way & {WAYS{downgrade}};

  for (genvar w = 0; w < WAYS; w++) begin : g_new
    logic [28:0] new_tag;
    logic [1:0]  new_state;
    logic        new_nru;

    assign new_tag = place[w]     ? tag
                   : clear_way[w] ? 29'd0
                   :                way_tag[w];

    assign new_state = place[w]                     ? fill_state
                     : clear_way[w] | invalidate[w] ? 2'd0
                     : share[w]                     ? 2'd1
                     :                                way_state[w];

    // A fill that leaves every nru bit set keeps only its own.
    assign new_nru = place[w] | (way_nru[w] & ~clear_way[w] & ~(fill & all_recent));

    assign set_out[32*w +: 32] = {new_nru, new_state, new_tag};
  end

endmodule
