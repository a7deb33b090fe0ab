`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD = 10.0;  // shift at 100 MHz

  logic scan_clock = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;

  `include "scan_harness.svh"

  // A fill of zeros, a pseudo-random pattern that opens with a one, one
  // capture clock and an unload of zeros. The unload is longer than any
  // chain so that the zeros come through again.
  localparam int FILL = LONGEST + 64;
  localparam int PATTERN = LONGEST + 64;
  localparam int CAPTURE = FILL + PATTERN;
  localparam int CYCLES = CAPTURE + 1 + FILL;

  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  logic [31:0] lfsr [CHAINS];

  int failures = 0;
  int cycle;
  int chain;

  // SHIFT
  // Before clock k the bench samples scan_out, which then shows the state
  // after k clocks, and presents bit k on scan_in.
  initial begin
    for (chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'hACE1_0000 + chain * 32'h9E37;
    end
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      for (chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = chain_out[chain];
        if (cycle < FILL || cycle >= CAPTURE) begin
          sent[chain][cycle] = 1'b0;
        end
        else if (cycle == FILL) begin
          sent[chain][cycle] = 1'b1;
        end
        else begin
          lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
          sent[chain][cycle] = lfsr[chain][0];
        end
        chain_in[chain] = sent[chain][cycle];
      end
      scan_en = (cycle != CAPTURE);
      #(PERIOD / 4) scan_clock = 1'b1;
      #(PERIOD / 2) scan_clock = 1'b0;
      #(PERIOD / 4);
    end
    check;
    $finish;
  end

  // CHECKS
  task automatic check;
    logic flush;
    logic steady;
    int length;
    int checked;
    int errors;
    int changed;
    int known;
    int k;
    for (int c = 0; c < CHAINS; c++) begin
      flush = seen[c][FILL - 1];
      steady = !$isunknown(flush);
      for (k = FILL - 16; k < FILL; k++) begin
        if (seen[c][k] !== flush) begin
          steady = 1'b0;
        end
      end
      if (!steady) begin
        $display("FAIL scan %0s: scan_out is not steady after %0d zeros", chain_name[c], FILL);
        failures++;
        continue;
      end

      // Length: the clocks until the opening one of the pattern shows
      length = -1;
      for (k = FILL; k < CAPTURE && length < 0; k++) begin
        if (seen[c][k] !== flush) begin
          length = k - FILL;
        end
      end
      if (length < 1) begin
        $display("FAIL scan %0s: the pattern never came out", chain_name[c]);
        failures++;
        continue;
      end

      errors = 0;
      checked = 0;
      for (k = FILL + length; k <= CAPTURE; k++) begin
        checked++;
        if (seen[c][k] !== (sent[c][k - length] ^ flush)) begin
          errors++;
        end
      end

      // Capture: what a further shift would have given, against what came out
      changed = 0;
      known = 0;
      for (k = CAPTURE + 1; k <= CAPTURE + length && k < CYCLES; k++) begin
        if (!$isunknown(seen[c][k])) begin
          known++;
          if (seen[c][k] !== (sent[c][k - length] ^ flush)) begin
            changed++;
          end
        end
      end
      for (k = CAPTURE + length + 1; k < CYCLES; k++) begin
        checked++;
        if (seen[c][k] !== flush) begin
          errors++;
        end
      end

      $display("scan %0s: %0d flops, %0s, %0d of %0d pattern bits wrong; capture changed %0d of %0d known bits",
               chain_name[c], length, flush ? "inverting" : "not inverting",
               errors, checked, changed, known);
      if (expected_length[c] < 0) begin
        $display("FAIL scan %0s: the netlist gives no length to compare, because its trace failed", chain_name[c]);
        failures++;
      end
      else if (expected_length[c] != length || (expected_parity[c] == 1) != flush) begin
        $display("FAIL scan %0s: the netlist puts %0d flops (%0s) on the chain, the simulation shows %0d (%0s)",
                 chain_name[c], expected_length[c], expected_parity[c] == 1 ? "inverting" : "not inverting",
                 length, flush ? "inverting" : "not inverting");
        failures++;
      end
      if (errors > 0) begin
        $display("FAIL scan %0s: %0d bits came out wrong", chain_name[c], errors);
        failures++;
      end
      if (changed == 0) begin
        $display("FAIL scan %0s: the capture clock changed no flop, so scan_en does not select", chain_name[c]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    else begin
      $display("SCAN FAIL: %0d failures", failures);
    end
  endtask

endmodule
