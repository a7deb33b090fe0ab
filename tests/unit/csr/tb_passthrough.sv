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
  int first_edge_beats = 0;
  int second_edge_beats = 0;

  // Inputs offered in each of the last two cycles, newest first. An edge in
  // reset clears the valid and credit entries, as it clears the stages.
  logic [255:0] data_history [0:1];
  logic [15:0]  side_history [0:1];
  logic         valid_history [0:1];
  logic         credit_history [0:1];
  bit           history_full = 1'b0;

  // Edges since the last edge in reset, and the inputs of the first two
  int           edges_after_reset = -1;
  logic [255:0] first_data;
  logic [255:0] second_data;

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

  // EDGES IN AND AFTER RESET

  always @(posedge clk_pt) begin
    if (!rst_pt_n) begin
      edges_after_reset = 0;
      valid_history[0] = 1'b0;
      valid_history[1] = 1'b0;
      credit_history[0] = 1'b0;
      credit_history[1] = 1'b0;
    end
    else if (edges_after_reset >= 0) begin
      edges_after_reset++;
      if (edges_after_reset == 1) first_data = ptn_data;
      if (edges_after_reset == 2) second_data = ptn_data;
    end
  end

  // COMPARE TWO CYCLES BACK, THEN OFFER

  task automatic step(input bit force_valid);
    @(negedge clk_pt);
    if (!rst_pt_n) begin
      if (pts_valid !== 1'b0) fail("pts_valid high during reset");
      if (ptn_credit !== 1'b0) fail("ptn_credit high during reset");
    end
    else if (history_full) begin
      checked++;
      if (pts_data !== data_history[1]) fail("pts_data is not ptn_data of two cycles before");
      if (pts_side !== side_history[1]) fail("pts_side is not ptn_side of two cycles before");
      if (pts_valid !== valid_history[1]) fail("pts_valid is not ptn_valid of two cycles before");
      if (ptn_credit !== credit_history[1]) fail("ptn_credit is not pts_credit of two cycles before");
    end

    // First four cycles after a release
    if (rst_pt_n && edges_after_reset <= 1) begin
      if (pts_valid !== 1'b0) fail("pts_valid from a beat offered before or during the reset");
      if (ptn_credit !== 1'b0) fail("ptn_credit from a credit offered before or during the reset");
    end
    if (rst_pt_n && edges_after_reset == 2) begin
      if (pts_valid !== 1'b1 || pts_data !== first_data) fail("beat of the first edge after the release lost");
      else first_edge_beats++;
      if (ptn_credit !== 1'b1) fail("credit of the first edge after the release lost");
    end
    if (rst_pt_n && edges_after_reset == 3) begin
      if (pts_valid !== 1'b1 || pts_data !== second_data) fail("beat of the second edge after the release lost");
      else second_edge_beats++;
      if (ptn_credit !== 1'b1) fail("credit of the second edge after the release lost");
    end

    history_full = history_full || edges_after_reset >= 1;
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
  endtask

  // RESET OF MINIMUM LENGTH IN MID-TRAFFIC
  // Beats and credits are offered for every edge from the last four before
  // the assertion to the third after the release.

  task automatic reset_pulse(input bit test, input real phase);
    test_mode = test;
    repeat (4) step(1'b1);
    fork
      begin
        @(posedge clk_pt);
        #(phase) rst_pt_n = 1'b0;
        #0.01;
        if (pts_valid !== 1'b0) fail("pts_valid did not fall as the reset asserted");
        if (ptn_credit !== 1'b0) fail("ptn_credit did not fall as the reset asserted");
        #1.99 rst_pt_n = 1'b1;
      end
      repeat (5) step(1'b1);
    join
    repeat (200) step(1'b0);
  endtask

  initial begin
    repeat (3) @(posedge clk_pt);
    #0.3 rst_pt_n = 1'b1;
    repeat (4) step(1'b1);
    repeat (200) step(1'b0);

    // Release just after an edge and in mid-cycle, in both modes
    reset_pulse(1'b0, 0.05);
    reset_pulse(1'b0, 0.6);
    reset_pulse(1'b1, 0.05);
    reset_pulse(1'b1, 0.6);

    if (checked < 900) fail("too few cycles compared");
    if (first_edge_beats != 5 || second_edge_beats != 5) fail("not every release was followed by its first two beats");
    $display("checked %0d cycles, %0d beats of the first edge and %0d of the second after a release",
             checked, first_edge_beats, second_edge_beats);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
