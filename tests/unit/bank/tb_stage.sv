`timescale 1ns/1ps

module tb_stage;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  dsp_valid = 2'b00;
  logic [63:0] dsp_rec0 = '0;
  logic [63:0] dsp_rec1 = '0;
  logic        dsp_page_end = 1'b0;
  logic        dsp_mark = 1'b0;
  logic        cmt_valid = 1'b0;
  logic        cmt_apply = 1'b0;
  logic        head_take;
  logic        take_enable = 1'b0;
  logic        head_ready;
  logic [63:0] head_record;
  logic        head_mark;
  logic        credit_slot;
  logic        credit_page;
  logic        empty;

  jre_stage dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .dsp_valid    (dsp_valid),
    .dsp_rec0     (dsp_rec0),
    .dsp_rec1     (dsp_rec1),
    .dsp_page_end (dsp_page_end),
    .dsp_mark     (dsp_mark),
    .cmt_valid    (cmt_valid),
    .cmt_apply    (cmt_apply),
    .head_ready   (head_ready),
    .head_record  (head_record),
    .head_mark    (head_mark),
    .head_take    (head_take),
    .credit_slot  (credit_slot),
    .credit_page  (credit_page),
    .empty        (empty)
  );

  always #0.625 clk_core = ~clk_core;

  // SCOREBOARD
  logic [63:0] expected [$];
  logic [63:0] marked [$];
  int          page_records [$];    // records of each closed page
  logic [63:0] page_contents [$];   // records of closed pages, in order
  logic [63:0] open_contents [$];
  int          open_count;
  int          slots_used;
  int          pages_used;
  int          pages_closed;
  int          verdicts_sent;
  int          taken;
  int          errors;
  int          slot_credits;
  int          page_credits;
  int          sent;
  int          ready_with_verdict;
  logic [31:0] next_value;

  task automatic fail(input string text);
    $display("BENCH FAIL %s", text);
    errors++;
  endtask

  function automatic logic [63:0] new_record();
    next_value++;
    return {next_value, ~next_value};
  endfunction

  // CONSUMER
  always @(posedge clk_core) begin
    if (rst_n) begin
      if (credit_slot) begin
        slot_credits++;
        slots_used--;
      end
      if (credit_page) begin
        page_credits++;
        pages_used--;
      end
      if (head_take) begin
        if (expected.size() == 0) begin
          fail("record taken that no applied page holds");
        end
        else begin
          if (head_record !== expected[0]) begin
            fail($sformatf("took %h, expected %h", head_record, expected[0]));
          end
          if (head_mark != (marked.size() > 0 && marked[0] == head_record)) begin
            fail($sformatf("mark %0d on record %h", head_mark, head_record));
          end
          if (head_mark) begin
            void'(marked.pop_front());
          end
          void'(expected.pop_front());
        end
        taken++;
      end
    end
  end

  assign head_take = head_ready & take_enable;

  always @(negedge clk_core) begin
    take_enable <= $urandom_range(0, 3) != 0;
  end

  // DISPATCH
  task automatic send_cycle(input int lanes, input bit close_page, input bit with_mark);
    logic [63:0] first;
    logic [63:0] second;
    first = new_record();
    second = new_record();
    dsp_valid = 2'b00;
    dsp_mark = 1'b0;
    if (lanes == 1) begin
      dsp_valid = 2'b01;
      dsp_rec0 = first;
      dsp_mark = with_mark;
      open_contents.push_back(first);
      if (with_mark) marked.push_back(first);
    end
    else if (lanes == 2) begin
      dsp_valid = 2'b10;
      dsp_rec1 = second;
      open_contents.push_back(second);
    end
    else if (lanes == 3) begin
      dsp_valid = 2'b11;
      dsp_rec0 = first;
      dsp_rec1 = second;
      dsp_mark = with_mark;
      open_contents.push_back(first);
      open_contents.push_back(second);
      if (with_mark) marked.push_back(first);
    end
    dsp_page_end = close_page;
    slots_used += (lanes == 3) ? 2 : (lanes != 0 ? 1 : 0);
    sent += (lanes == 3) ? 2 : (lanes != 0 ? 1 : 0);
    if (close_page) begin
      page_records.push_back(open_contents.size());
      foreach (open_contents[i]) page_contents.push_back(open_contents[i]);
      open_contents.delete();
      pages_used++;
      pages_closed++;
    end
  endtask

  task automatic idle_cycle();
    dsp_valid = 2'b00;
    dsp_page_end = 1'b0;
    dsp_mark = 1'b0;
  endtask

  task automatic give_verdict(input bit apply);
    int count;
    cmt_valid = 1'b1;
    cmt_apply = apply;
    count = page_records.pop_front();
    for (int i = 0; i < count; i++) begin
      logic [63:0] record;
      record = page_contents.pop_front();
      if (apply) begin
        expected.push_back(record);
      end
      else if (marked.size() > 0 && marked[0] == record) begin
        void'(marked.pop_front());
      end
    end
    verdicts_sent++;
  endtask

  // A page whose first record sits in the head queue is ready in the cycle
  // of its verdict.
  always @(posedge clk_core) begin
    if (rst_n && cmt_valid && cmt_apply && head_ready) begin
      ready_with_verdict++;
    end
  end

  int stop_cycle;

  initial begin
    int pages_wanted;
    int drop_percent;
    if (!$value$plusargs("pages=%d", pages_wanted)) pages_wanted = 400;
    if (!$value$plusargs("drop=%d", drop_percent)) drop_percent = 15;
    next_value = 32'h100;
    repeat (4) @(negedge clk_core);
    rst_n = 1'b1;
    @(negedge clk_core);
    if (!empty || head_ready) fail("not empty after reset");

    while (pages_closed < pages_wanted) begin
      int lanes;
      bit close_page;
      lanes = $urandom_range(0, 3);
      if (slots_used + 2 > 512) lanes = 0;
      close_page = ($urandom_range(0, 9) == 0) && (pages_used < 8);
      send_cycle(lanes, close_page, ($urandom_range(0, 5) == 0) && marked.size() == 0);
      cmt_valid = 1'b0;
      if (verdicts_sent < pages_closed - (close_page ? 1 : 0) && $urandom_range(0, 3) == 0) begin
        give_verdict($urandom_range(0, 99) >= drop_percent);
      end
      @(negedge clk_core);
    end

    idle_cycle();
    cmt_valid = 1'b0;
    @(negedge clk_core);
    while (verdicts_sent < pages_closed) begin
      give_verdict($urandom_range(0, 99) >= drop_percent);
      @(negedge clk_core);
      cmt_valid = 1'b0;
      repeat ($urandom_range(0, 3)) @(negedge clk_core);
    end
    cmt_valid = 1'b0;

    stop_cycle = 0;
    while (!(empty && expected.size() == 0) && stop_cycle < 20000) begin
      @(negedge clk_core);
      stop_cycle++;
    end
    repeat (4) @(negedge clk_core);

    if (expected.size() != 0) fail($sformatf("%0d applied records never taken", expected.size()));
    if (!empty) fail("staging not empty at the end");
    if (slot_credits != sent) fail($sformatf("%0d slot credits for %0d records", slot_credits, sent));
    if (page_credits != pages_closed) fail($sformatf("%0d page credits for %0d pages", page_credits, pages_closed));
    if (ready_with_verdict == 0) fail("no page was ready in the cycle of its verdict");
    $display("FIGURE stage_records %0d", sent);
    $display("FIGURE stage_taken %0d", taken);
    $display("FIGURE stage_ready_with_verdict %0d", ready_with_verdict);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
