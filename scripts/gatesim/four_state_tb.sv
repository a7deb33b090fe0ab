`timescale 1ns/1ps

module four_state_tb;

  // CLOCKS
  // clk_ctl rises with every other clk_core edge. clk_pt is offset so that
  // none of its edges falls on a sample point.
  localparam real CORE_PERIOD = 1.25;
  localparam real PASS_PERIOD = 1.0;
  localparam int IDLE_CYCLES = 400;

  logic clk_core = 1'b0;
  logic clk_ctl = 1'b0;
  logic clk_pt = 1'b0;
  int released = 0;

  `include "reset_harness.svh"

  initial begin
    forever begin
      #(CORE_PERIOD / 2) clk_core = 1'b1;
      #(CORE_PERIOD / 2) clk_core = 1'b0;
    end
  end

  initial begin
    forever begin
      #(CORE_PERIOD / 2) clk_ctl = 1'b1;
      #(CORE_PERIOD) clk_ctl = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #0.3;
    forever begin
      clk_pt = 1'b1;
      #(PASS_PERIOD / 2) clk_pt = 1'b0;
      #(PASS_PERIOD / 2);
    end
  end

  // CHECK
  // Every control bit is sampled at each falling clk_core edge from the
  // release of the last reset on.
  int unknown_samples [CONTROL_BITS];
  realtime first_unknown [CONTROL_BITS];
  int samples = 0;
  int failures = 0;

  initial begin
    for (int i = 0; i < CONTROL_BITS; i++) begin
      unknown_samples[i] = 0;
    end
    wait (released == RESETS);
    repeat (IDLE_CYCLES) begin
      @(negedge clk_core);
      samples++;
      for (int i = 0; i < CONTROL_BITS; i++) begin
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
          if (unknown_samples[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown_samples[i]++;
        end
      end
    end

    for (int i = 0; i < CONTROL_BITS; i++) begin
      if (unknown_samples[i] > 0) begin
        $display("FAIL four-state %0s: unknown in %0d of %0d samples after reset, first at %0.3f ns, now %b",
                 control_name[i], unknown_samples[i], samples, first_unknown[i], controls[i]);
        failures++;
      end
      else begin
        $display("four-state %0s: known in all %0d samples, now %b", control_name[i], samples, controls[i]);
      end
    end
    if (failures == 0) begin
      $display("FOUR-STATE PASS: %0d control bits known for %0d clk_core cycles after reset", CONTROL_BITS, samples);
    end
    else begin
      $display("FOUR-STATE FAIL: %0d control bits unknown after reset", failures);
    end
    $finish;
  end

endmodule
