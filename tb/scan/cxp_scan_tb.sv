// ---------------------------------------------------------------------------
// cxp_scan_tb.sv  Scan shift testbench for one level's netlist
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module cxp_scan_tb;

  // Chain table of the netlist under test
  `include "scan_chains.svh"

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    return longest;
  endfunction

  // Every chain is first filled with the pattern and then emptied of it, so
  // that each stage holds both values and the output covers the whole chain.
  localparam int LONGEST = longest_chain();
  localparam int CYCLES  = 2 * LONGEST + 64;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // ===========================================================================
  // Pattern and check
  // ===========================================================================

  bit          sent [CHAINS][CYCLES];
  logic [31:0] lfsr [CHAINS];
  int          mismatches [CHAINS];
  int          compared [CHAINS];
  int          first_mismatch [CHAINS];

  initial begin
    int expected;

    // Each chain gets its own sequence, so that crossed chains show too
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]           = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      mismatches[chain]     = 0;
      compared[chain]       = 0;
      first_mismatch[chain] = -1;
    end

    // Input changes at the falling edge; scan_out is sampled just before
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] > 0 && cycle >= LENGTH[chain]) begin
          expected = int'(sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain]);
          compared[chain]++;
          if (scan_out[chain] !== 1'(expected)) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain]        = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h0400_0007 : 32'h0);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain]     = lfsr[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d mismatches %0d compared %0d first %0d",
               chain, LENGTH[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
    end
    $display("SCAN DONE after %0d cycles", CYCLES);
    $finish;
  end

endmodule
