`timescale 1ns/1ps
// Pass-through neighbours of the testbench on clk_pt, with a latency checker.
module jre_passthrough_check
  import jre_bench_pkg::*;
(
  input  logic         clk_pt,
  input  logic         rst_pt_n,
  output logic [255:0] ptn_data,
  output logic [15:0]  ptn_side,
  output logic         ptn_valid,
  input  logic         ptn_credit,
  input  logic [255:0] pts_data,
  input  logic [15:0]  pts_side,
  input  logic         pts_valid,
  output logic         pts_credit
);

  localparam int CREDITS = 6;

  bit enable = 1'b1;
  int send_percent = 70;
  int credits = CREDITS;          // north neighbour
  int credit_due [$];             // south neighbour, cycles until each return
  int credits_ahead = 0;          // south neighbour, returned before their beats arrived
  bit first_after_reset = 1'b0;
  int release_beats = 0;          // beats sampled at the first edge after a release
  bit reset_seen = 1'b0;          // nothing is judged before the first reset
  int beats_sent = 0;
  int beats_received = 0;
  int credits_returned = 0;
  int fault_count = 0;
  string fault_text = "";

  // Inputs sampled at this edge and the two before it, newest first. Valid
  // and credit entries are cleared where an edge in reset clears the stages.
  logic [255:0] sent_data [3];
  logic [15:0] sent_side [3];
  logic sent_valid [3];
  logic sent_credit [3];

  initial begin
    ptn_data = 256'd0;
    ptn_side = 16'd0;
    ptn_valid = 1'b0;
    pts_credit = 1'b0;
    for (int stage = 0; stage < 3; stage++) begin
      sent_data[stage] = 256'd0;
      sent_side[stage] = 16'd0;
      sent_valid[stage] = 1'b0;
      sent_credit[stage] = 1'b0;
    end
  end

  function automatic void fault(string text);
    fault_count++;
    if (fault_count <= 8) begin
      $display("BENCH FAIL: %0.3f ns pass-through: %s", $realtime, text);
    end
    if (fault_text == "") begin
      fault_text = text;
    end
  endfunction

  always @(negedge rst_pt_n) begin
    #0.01;
    if (!rst_pt_n && (pts_valid || ptn_credit)) begin
      fault("pts_valid or ptn_credit high just after rst_pt_n asserted");
    end
  end

  // FIRST EDGE AFTER RELEASE
  // Both neighbours offer a beat and a credit at the release, so that the
  // first clk_pt edge samples them. They are driven 1 ps late to avoid a race
  // with a clock edge at the same instant. The south neighbour returns this
  // credit ahead of the beat.
  always @(posedge rst_pt_n) begin
    if (reset_seen) begin
      #0.001;
      ptn_data = {random128(), random128()};
      ptn_side = 16'(random32());
      ptn_valid = 1'b1;
      pts_credit = 1'b1;
      credits--;
      beats_sent++;
      release_beats++;
      credits_ahead++;
      sent_data[0] = ptn_data;
      sent_side[0] = ptn_side;
      sent_valid[0] = 1'b1;
      sent_credit[0] = 1'b1;
    end
  end

  always @(posedge clk_pt) begin
    logic [255:0] data;
    logic [15:0] side;
    logic valid;
    logic credit;

    // Outputs against the inputs of two edges before
    if (!rst_pt_n) begin
      reset_seen = 1'b1;
      if (pts_valid || ptn_credit) begin
        fault("pts_valid or ptn_credit high in the pass-through reset");
      end
    end
    else if (reset_seen) begin
      if (pts_data != sent_data[2] || pts_side != sent_side[2]) begin
        fault($sformatf("pts_data or pts_side differs from ptn_ two cycles earlier (side %h, expected %h)", pts_side, sent_side[2]));
      end
      if (pts_valid != sent_valid[2]) begin
        fault($sformatf("pts_valid %0d, expected %0d two cycles after ptn_valid", pts_valid, sent_valid[2]));
      end
      if (ptn_credit != sent_credit[2]) begin
        fault($sformatf("ptn_credit %0d, expected %0d two cycles after pts_credit", ptn_credit, sent_credit[2]));
      end
    end

    // An edge in reset empties both stages
    if (!rst_pt_n) begin
      for (int stage = 0; stage < 2; stage++) begin
        sent_valid[stage] = 1'b0;
        sent_credit[stage] = 1'b0;
      end
    end

    // Neighbours
    data = 256'd0;
    side = 16'd0;
    valid = 1'b0;
    credit = 1'b0;
    if (!rst_pt_n) begin
      first_after_reset = 1'b1;
      credits = CREDITS;
      credits_ahead = 0;
      credit_due.delete();
    end
    else begin
      if (ptn_credit) begin
        credits++;
        credits_returned++;
        if (credits > CREDITS) begin
          fault("ptn_credit returned a credit that was never taken");
        end
      end
      if (pts_valid) begin
        beats_received++;
        if (credits_ahead > 0) begin
          credits_ahead--;
        end
        else begin
          credit_due.push_back(int'(random_below(4)));
        end
      end
      for (int index = 0; index < credit_due.size(); index++) begin
        if (credit_due[index] > 0) begin
          credit_due[index]--;
        end
      end
      if (credit_due.size() > 0 && credit_due[0] == 0) begin
        void'(credit_due.pop_front());
        credit = 1'b1;
      end
      data = {random128(), random128()};
      side = 16'(random32());

      // The second edge after a release also samples a beat and a credit
      if (first_after_reset && credits > 0) begin
        valid = 1'b1;
        credits--;
        beats_sent++;
        if (!credit) begin
          credit = 1'b1;
          credits_ahead++;
        end
      end
      else if (enable && credits > 0 && chance(send_percent)) begin
        valid = 1'b1;
        credits--;
        beats_sent++;
      end
      first_after_reset = 1'b0;
    end

    ptn_data <= data;
    ptn_side <= side;
    ptn_valid <= valid;
    pts_credit <= credit;
    sent_data[2] = sent_data[1];
    sent_side[2] = sent_side[1];
    sent_valid[2] = sent_valid[1];
    sent_credit[2] = sent_credit[1];
    sent_data[1] = sent_data[0];
    sent_side[1] = sent_side[0];
    sent_valid[1] = sent_valid[0];
    sent_credit[1] = sent_credit[0];
    sent_data[0] = data;
    sent_side[0] = side;
    sent_valid[0] = valid;
    sent_credit[0] = credit;
  end

endmodule
