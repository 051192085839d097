// ---------------------------------------------------------------------------
// cxp_tb_pkg.sv  Testbench model of shadow tags and eviction buffers
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

package cxp_tb_pkg;

  // -------------------------------------------------------------------------
  // Message and register codes
  // -------------------------------------------------------------------------

  localparam int FILL_SHARED    = 0;
  localparam int FILL_EXCLUSIVE = 1;
  localparam int FILL_EVICT     = 2;
  localparam int FILL_DOWNGRADE = 3;

  localparam int TX_SNOOP       = 1;
  localparam int TX_BACK_INV    = 2;

  localparam int REG_ID         = 'h000;
  localparam int REG_CTRL       = 'h004;
  localparam int REG_STATUS     = 'h008;
  localparam int REG_RX_ERRORS  = 'h00C;
  localparam int REG_SNOOPS     = 'h010;
  localparam int REG_LOCALS     = 'h014;
  localparam int REG_FORWARDS   = 'h018;
  localparam int REG_FILLS      = 'h01C;
  localparam int REG_BACK_INVS  = 'h020;
  localparam logic [31:0] ID_VALUE = 32'h4358_5001;

  // Directed case ops, as written by model/gen_cases.py
  localparam int OP_SNOOP   = 1;
  localparam int OP_FILL    = 2;
  localparam int OP_DRAIN   = 4;
  localparam int OP_HOLD    = 5;
  localparam int OP_RELEASE = 6;
  localparam int OP_WAIT    = 7;
  localparam int OP_CTRL    = 9;
  localparam int OP_END     = 15;

  // Snoop expectations
  localparam int EXPECT_LOCAL   = 0;
  localparam int EXPECT_FORWARD = 1;
  localparam int EXPECT_EITHER  = 2;
  localparam int EXPECT_NONE    = 3;

  // FORWARD_ALL as seen by one snoop
  localparam int FA_OFF    = 0;
  localparam int FA_ON     = 1;
  localparam int FA_EITHER = 2;

  // Eviction-buffer entry, from its making to the bench's last use of it.
  // gone is the first cycle from which the design must have freed it.
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  class EvictionEntry;
    int          id;
    logic [39:0] line;
    bit          victim;
    int          tracker;
    bit          answered;
    longint      answer_cycle;
    longint      gone;

    function new(int id, logic [39:0] line, bit victim);
      this.id = id;
      this.line = line;
      this.victim = victim;
      tracker = -1;
      answered = 0;
      answer_cycle = NEVER;
      gone = NEVER;
    endfunction
  endclass

  // Accepted snoop request
  class Snoop;
    int          txn;
    logic [11:0] src;
    logic [39:0] line;
    bit          inv;
    longint      accepted;
    bit          tag_hit;
    int          forward_all;
    int          expect_code;
    bit          linked;
    bit          optional;
    EvictionEntry made;
    EvictionEntry seen[$];

    function bit may_forward();
      return tag_hit || forward_all != FA_OFF || seen.size() != 0;
    endfunction

    function bit may_answer_locally(longint now);
      if (tag_hit || forward_all == FA_ON)
        return 0;
      foreach (seen[i])
        if (!seen[i].answered || seen[i].answer_cycle >= now)
          return 0;
      return 1;
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Shadow tags and eviction buffers, applied in acceptance order
  // -------------------------------------------------------------------------

  class Shadow;
    logic [31:0]  ways[2048][8];
    EvictionEntry live[$];
    int           next_id;

    function void clear();
      foreach (ways[s, w])
        ways[s][w] = '0;
      live.delete();
      next_id = 0;
    endfunction

    function new();
      clear();
    endfunction

    function int lookup(logic [39:0] line);
      for (int w = 0; w < 8; w++)
        if (ways[line[10:0]][w][30:29] != 0 && ways[line[10:0]][w][28:0] == line[39:11])
          return w;
      return -1;
    endfunction

    function bit holds(logic [39:0] line);
      return lookup(line) >= 0;
    endfunction

    function EvictionEntry make_entry(logic [39:0] line, bit victim);
      EvictionEntry entry = new(next_id, line, victim);
      next_id++;
      live.push_back(entry);
      return entry;
    endfunction

    // Records the entries that the design may still hold at cycle now
    function void snoop(Snoop request, longint now);
      int way = lookup(request.line);
      int i = 0;
      request.seen.delete();
      while (i < live.size()) begin
        if (live[i].gone <= now) begin
          live.delete(i);
        end else begin
          if (live[i].line == request.line)
            request.seen.push_back(live[i]);
          i++;
        end
      end

      request.tag_hit = way >= 0;
      request.made = null;
      if (way < 0)
        return;
      if (request.inv) begin
        ways[request.line[10:0]][way][30:29] = 0;
        request.made = make_entry(request.line, 0);
      end else if (ways[request.line[10:0]][way][30:29] == 2) begin
        ways[request.line[10:0]][way][30:29] = 1;
      end
    endfunction

    // Returns the victim's entry, or null
    function EvictionEntry fill(logic [39:0] line, int kind, output int way);
      logic [10:0] set = line[10:0];
      EvictionEntry victim = null;
      way = lookup(line);

      if (kind == FILL_EVICT) begin
        if (way >= 0)
          ways[set][way] = '0;
        return null;
      end
      if (kind == FILL_DOWNGRADE) begin
        if (way >= 0)
          ways[set][way][30:29] = 1;
        return null;
      end

      if (way < 0) begin
        for (int w = 7; w >= 0; w--)
          if (ways[set][w][30:29] == 0)
            way = w;
        if (way < 0) begin
          way = 0;
          for (int w = 7; w >= 0; w--)
            if (!ways[set][w][31])
              way = w;
          victim = make_entry({ways[set][way][28:0], set}, 1);
        end
        ways[set][way][28:0] = line[39:11];
      end
      ways[set][way][30:29] = (kind == FILL_SHARED) ? 2'd1 : 2'd2;
      ways[set][way][31] = 1;

      begin
        bit all_set = 1;
        for (int w = 0; w < 8; w++)
          all_set &= ways[set][w][31];
        if (all_set)
          for (int w = 0; w < 8; w++)
            if (w != way)
              ways[set][w][31] = 0;
      end
      return victim;
    endfunction
  endclass

  // Chiplet answer waiting to be sent on the link
  class Answer;
    int           tracker;
    longint       due;
    bit           stray;
    bit           duplicate;
    logic [127:0] data;
  endclass

  // AHB-Lite transfer, or a cycle that must not start one
  class AhbOp;
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
    int          stall_cycles;
    logic [31:0] wdata;
    logic [31:0] mask;
    bit          check;
    logic [31:0] expected;
    bit          sampled;
    longint      sampled_cycle;
    bit          error;
    bit          done;
    logic [31:0] rdata;

    function new(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size = 2);
      this.write = write;
      this.address = address;
      this.wdata = wdata;
      this.size = size;
      trans = 2'b10;
      select = 1;
      stall_cycles = 0;
      mask = '1;
      check = 1;
      expected = '0;
      sampled = 0;
      sampled_cycle = -1;
      error = 0;
      done = 0;
      rdata = '0;
    endfunction

    function bit transfer();
      return select && trans[1];
    endfunction
  endclass

endpackage
