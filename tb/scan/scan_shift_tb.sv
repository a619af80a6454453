`timescale 1ns/1ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam int MARGIN = 64;
  localparam int PATTERN = LONGEST + MARGIN;
  localparam int CYCLES = PATTERN + LONGEST;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int seed = 1;
  int failed = 0;

  // SHIFT
  // Reset is held and every other input is tied low, so that only the
  // shifted flops move the logic and the memories' ports.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      sent[cycle] = scan_in;
      #0.5 clk = 1'b1;
      #0.5 clk = 1'b0;
    end
    check();
    $finish;
  end

  // CHECK
  // Bit i of the pattern must leave chain k exactly LENGTH[k] edges after it
  // went in, inverted when the chain has an odd count of inversions.
  task automatic check();
    $display("chain  flops  inversion  trace  shift  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong = 0;
      int first = -1;
      string shift = "-";
      if (LENGTH[chain] > 0) begin
        for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
          if (seen[bit_index + LENGTH[chain]][chain] !== (sent[bit_index][chain] ^ INVERTED[chain])) begin
            wrong++;
            if (first < 0) first = bit_index;
          end
        end
        shift = wrong == 0 ? "ok" : $sformatf("%0d bad", wrong);
      end
      if (!TRACED[chain] || wrong > 0 || LENGTH[chain] == 0) failed++;
      $display("%5d  %5d  %-9s  %-5s  %-5s  %s", chain, LENGTH[chain],
               LENGTH[chain] == 0 ? "-" : INVERTED[chain] ? "inverted" : "true",
               TRACED[chain] ? "ok" : "bad", shift,
               (TRACED[chain] && wrong == 0 && LENGTH[chain] > 0) ? "PASS" : "FAIL");
      if (first >= 0) begin
        $display("       first wrong bit %0d of %0d", first, PATTERN);
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS, %0d chains, %0d-bit pattern", CHAINS, PATTERN);
    end else begin
      $display("SCAN SHIFT FAIL, %0d of %0d chains", failed, CHAINS);
    end
  endtask

endmodule
