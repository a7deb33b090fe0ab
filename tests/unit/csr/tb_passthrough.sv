`timescale 1ns/1ps

module tb_passthrough;

  logic         clk_pt = 1'b0;
  logic         rst_pt_n = 1'b0;
  logic         test_mode = 1'b0;
  logic [255:0] ptn_data = '0;
  logic [15:0]  ptn_side = '0;
  logic         ptn_valid = 1'b0;
  logic         ptn_credit;
  logic [255:0] pts_data;
  logic [15:0]  pts_side;
  logic         pts_valid;
  logic         pts_credit = 1'b0;

  int errors = 0;
  int checked = 0;

  // Inputs applied in each of the last three cycles
  logic [255:0] data_history [0:2];
  logic [15:0]  side_history [0:2];
  logic         valid_history [0:2];
  logic         credit_history [0:2];
  int           clean_cycles = 0;

  jre_passthrough dut (.*);

  always #0.5 clk_pt = ~clk_pt;

  initial begin
    #5000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  function automatic logic [255:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors < 10) $display("ERROR %0t %s", $time, what);
  endtask

  // COMPARE TWO CYCLES BACK, THEN DRIVE

  task automatic step(input bit force_valid);
    @(negedge clk_pt);
    if (clean_cycles >= 3) begin
      checked++;
      if (pts_data !== data_history[1]) fail("pts_data is not ptn_data of two cycles before");
      if (pts_side !== side_history[1]) fail("pts_side is not ptn_side of two cycles before");
      if (pts_valid !== valid_history[1]) fail("pts_valid is not ptn_valid of two cycles before");
      if (ptn_credit !== credit_history[1]) fail("ptn_credit is not pts_credit of two cycles before");
    end
    data_history[1] = data_history[0];
    side_history[1] = side_history[0];
    valid_history[1] = valid_history[0];
    credit_history[1] = credit_history[0];
    ptn_data = random_data();
    ptn_side = 16'($urandom);
    ptn_valid = force_valid | 1'($urandom);
    pts_credit = force_valid | 1'($urandom);
    data_history[0] = ptn_data;
    side_history[0] = ptn_side;
    valid_history[0] = ptn_valid;
    credit_history[0] = pts_credit;
    clean_cycles++;
  endtask

  initial begin
    int low_cycles;

    repeat (3) @(posedge clk_pt);
    #0.3 rst_pt_n = 1'b1;

    // Wait out the synchronizer and fill both stages
    repeat (3) @(posedge clk_pt);
    clean_cycles = 0;
    repeat (400) step(1'b0);

    // RESET IN MID-TRAFFIC
    repeat (4) step(1'b1);
    #0.17 rst_pt_n = 1'b0;
    #0.01;
    if (pts_valid !== 1'b0) fail("pts_valid did not fall as the reset asserted");
    if (ptn_credit !== 1'b0) fail("ptn_credit did not fall as the reset asserted");

    // Minimum length of two clk_pt cycles, inputs still offered
    low_cycles = 0;
    repeat (2) begin
      @(negedge clk_pt);
      if (pts_valid !== 1'b0 || ptn_credit !== 1'b0) low_cycles++;
    end
    if (low_cycles != 0) fail("valid or credit high during reset");
    #0.2 rst_pt_n = 1'b1;

    // Beats and credits from before or during reset must not appear, so both
    // outputs stay low until two stages after the synchronizer releases.
    repeat (3) begin
      @(negedge clk_pt);
      if (pts_valid !== 1'b0) fail("pts_valid from a beat older than the reset");
      if (ptn_credit !== 1'b0) fail("ptn_credit from a credit older than the reset");
    end
    @(negedge clk_pt);
    if (pts_valid !== 1'b1 || ptn_credit !== 1'b1) fail("first beat after the reset did not arrive");

    clean_cycles = 0;
    repeat (400) step(1'b0);

    if (checked < 700) fail("too few cycles compared");
    $display("checked %0d cycles", checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
