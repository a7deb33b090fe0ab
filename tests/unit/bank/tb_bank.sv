`timescale 1ns/1ps

module tb_bank;

  localparam int          ENTRIES = 8;
  localparam logic [2:0]  BANK = 3'd5;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic [1:0]   dsp_valid = 2'b00;
  logic [63:0]  dsp_rec0 = '0;
  logic [63:0]  dsp_rec1 = '0;
  logic         dsp_page_end = 1'b0;
  logic         dsp_mark = 1'b0;
  logic [1:0]   dsp_credit;
  logic         cmt_valid = 1'b0;
  logic         cmt_apply = 1'b0;
  logic         ev_valid;
  logic         ev_ready = 1'b0;
  logic [29:0]  ev_line;
  logic [127:0] ev_data;
  logic [3:0]   ev_mask;
  logic         wr_valid = 1'b0;
  logic         ctl_flush = 1'b0;
  logic         ctl_ready;
  logic         ctl_idle;
  logic         ctl_first_write;
  logic         ctl_applied;
  logic         ctl_buffer_full;
  logic [7:0]   scan_out;

  jre_bank #(.COALESCE_ENTRIES(ENTRIES)) dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .bank_id         (BANK),
    .dsp_valid       (dsp_valid),
    .dsp_rec0        (dsp_rec0),
    .dsp_rec1        (dsp_rec1),
    .dsp_page_end    (dsp_page_end),
    .dsp_mark        (dsp_mark),
    .dsp_credit      (dsp_credit),
    .cmt_valid       (cmt_valid),
    .cmt_apply       (cmt_apply),
    .ev_valid        (ev_valid),
    .ev_ready        (ev_ready),
    .ev_line         (ev_line),
    .ev_data         (ev_data),
    .ev_mask         (ev_mask),
    .wr_valid        (wr_valid),
    .ctl_flush       (ctl_flush),
    .ctl_ready       (ctl_ready),
    .ctl_idle        (ctl_idle),
    .ctl_first_write (ctl_first_write),
    .ctl_applied     (ctl_applied),
    .ctl_buffer_full (ctl_buffer_full),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .scan_en         (1'b0),
    .test_mode       (1'b0)
  );

  always #0.625 clk_core = ~clk_core;

  // SETTINGS
  string test_name;
  int    ready_percent = 70;
  int    response_cycles = 20;
  int    errors;

  task automatic fail(input string text);
    $display("BENCH FAIL %s", text);
    errors++;
  endtask

  // REFERENCE STATE
  logic [31:0] expected_table [logic [31:0]];
  logic [31:0] dram [logic [31:0]];
  bit          sent_lpn [logic [31:0]];
  logic [63:0] closed_records [$];   // records of closed pages without a verdict
  int          closed_counts [$];
  int          open_count;
  int          slot_credits;
  int          page_credits;
  int          pages_closed;
  int          verdicts_sent;
  logic [31:0] next_ppa;

  // PORT MONITORS
  int   cycle;
  int   accepted_open;       // writes accepted and not answered
  int   evictions;
  int   applied_pulses;
  int   records_applied_expected;
  int   buffer_full_cycles;
  int   first_write_cycle;
  int   verdict_cycle;
  int   latency_worst;
  int   latency_pages;
  int   response_wait [$];
  bit   measuring;
  int   seen_verdicts;
  int   seen_page_ends;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      accepted_open = 0;
      response_wait.delete();
      wr_valid <= 1'b0;
    end
    else begin
      if (dsp_credit[0]) slot_credits++;
      if (dsp_credit[1]) page_credits++;
      if (ctl_applied) applied_pulses++;
      if (ctl_buffer_full) buffer_full_cycles++;
      if (cmt_valid) seen_verdicts++;
      if (dsp_page_end) seen_page_ends++;

      // COMMIT LATENCY
      if (measuring && cmt_valid) verdict_cycle = cycle;
      if (ctl_first_write) begin
        if (!measuring) begin
          fail("first-write pulse without a marked record");
        end
        else begin
          first_write_cycle = cycle;
          if (cycle - 1 - verdict_cycle > latency_worst) latency_worst = cycle - 1 - verdict_cycle;
          latency_pages++;
          measuring = 1'b0;
        end
      end

      // EVICTIONS
      if (ev_valid && ev_ready) begin
        for (int e = 0; e < 4; e++) begin
          if (ev_mask[e]) begin
            logic [31:0] lpn;
            lpn = {ev_line, 2'(e)};
            if (!sent_lpn.exists(lpn)) fail($sformatf("write to LPN %h that no record named", lpn));
            if (^ev_data[32 * e +: 32] === 1'bx) fail($sformatf("unknown data written to LPN %h", lpn));
            dram[lpn] = ev_data[32 * e +: 32];
          end
        end
        if (ev_mask == 4'd0) fail("eviction with an empty mask");
        if (ev_line[2:0] != (BANK ^ ev_line[13:11])) fail($sformatf("line %h does not belong to the bank", ev_line));
        evictions++;
        accepted_open++;
        response_wait.push_back(response_cycles + $urandom_range(0, 3));
      end
      if (accepted_open > ENTRIES) fail("more writes outstanding than buffer entries");

      // WRITE RESPONSES IN ORDER
      wr_valid <= 1'b0;
      if (response_wait.size() > 0) begin
        if (response_wait[0] <= 0) begin
          void'(response_wait.pop_front());
          wr_valid <= 1'b1;
          accepted_open--;
        end
        else begin
          foreach (response_wait[i]) response_wait[i] = response_wait[i] - 1;
        end
      end
    end
    cycle++;
  end

  always @(negedge clk_core) begin
    ev_ready <= $urandom_range(0, 99) < ready_percent;
  end

  // ADDRESSES OF THIS BANK
  function automatic logic [31:0] lpn_of(input logic [18:0] tag, input logic [7:0] set, input logic [1:0] entry);
    logic [29:0] line;
    line = {tag, set, BANK ^ tag[2:0]};
    return {line, entry};
  endfunction

  function automatic logic [63:0] record_of(input logic [31:0] lpn);
    next_ppa++;
    return {next_ppa, lpn};
  endfunction

  // DISPATCH
  task automatic wait_cycle();
    @(negedge clk_core);
    dsp_valid = 2'b00;
    dsp_page_end = 1'b0;
    dsp_mark = 1'b0;
    cmt_valid = 1'b0;
  endtask

  // Sends up to two records and an optional page end in one cycle, after
  // waiting for the credits that they need.
  task automatic send(input logic [1:0] valid, input logic [63:0] rec0, input logic [63:0] rec1,
                      input bit page_end, input bit mark);
    int need;
    need = int'(valid[0]) + int'(valid[1]);
    while (slot_credits < need || (page_end && page_credits < 1)) wait_cycle();
    slot_credits -= need;
    if (page_end) page_credits--;
    dsp_valid = valid;
    dsp_rec0 = rec0;
    dsp_rec1 = rec1;
    dsp_mark = mark;
    dsp_page_end = page_end;
    if (valid[0]) begin
      closed_records.push_back(rec0);
      sent_lpn[rec0[31:0]] = 1'b1;
      open_count++;
    end
    if (valid[1]) begin
      closed_records.push_back(rec1);
      sent_lpn[rec1[31:0]] = 1'b1;
      open_count++;
    end
    if (page_end) begin
      closed_counts.push_back(open_count);
      open_count = 0;
      pages_closed++;
    end
    wait_cycle();
  endtask

  // Verdict for the oldest closed page, driven in the current cycle.
  task automatic verdict(input bit apply);
    int count;
    if (cmt_valid) wait_cycle();
    cmt_valid = 1'b1;
    cmt_apply = apply;
    count = closed_counts.pop_front();
    for (int i = 0; i < count; i++) begin
      logic [63:0] record;
      record = closed_records.pop_front();
      if (apply) begin
        expected_table[record[31:0]] = record[63:32];
        records_applied_expected++;
      end
    end
    verdicts_sent++;
  endtask

  // Sends a page of records on random lanes and closes it.
  task automatic send_page(input logic [63:0] records [$], input bit lane_gaps);
    int i;
    i = 0;
    while (i < records.size()) begin
      int lanes;
      bit last;
      lanes = lane_gaps ? $urandom_range(1, 3) : 3;
      if (lanes == 3 && i + 1 < records.size()) begin
        last = i + 2 >= records.size();
        send(2'b11, records[i], records[i + 1], last, 1'b0);
        i += 2;
      end
      else begin
        last = i + 1 >= records.size();
        if (lanes == 2) send(2'b10, '0, records[i], last, 1'b0);
        else send(2'b01, records[i], '0, last, 1'b0);
        i += 1;
      end
      if (lane_gaps && $urandom_range(0, 3) == 0) wait_cycle();
    end
    if (records.size() == 0) send(2'b00, '0, '0, 1'b1, 1'b0);
  endtask

  task automatic wait_until_idle(input int limit);
    int waited;
    waited = 0;
    while (!(ctl_idle && ctl_ready) && waited < limit) begin
      wait_cycle();
      waited++;
    end
    if (waited >= limit) begin
      fail("bank never went idle");
      $display("  bench pages %0d verdicts %0d, seen %0d and %0d", pages_closed, verdicts_sent, seen_page_ends, seen_verdicts);
      $display("  stage wr %0d rd %0d fetch %0d count %0d pages %0d/%0d/%0d pipeline %0d buffer free %0d walking %0d",
               dut.u_stage.write_pointer, dut.u_stage.read_pointer, dut.u_stage.fetch_pointer,
               dut.u_stage.queue_count, dut.u_stage.page_head, dut.u_stage.page_verdict, dut.u_stage.page_tail,
               dut.u_apply.pipeline_count, dut.u_buffer.free_count, dut.u_flush.walking);
    end
  endtask

  // Flush, then compare the DRAM image with the journal.
  task automatic flush_and_compare();
    wait_until_idle(20000);
    ctl_flush = 1'b1;
    wait_cycle();
    ctl_flush = 1'b0;
    repeat (3) wait_cycle();
    if (ctl_ready) fail("ctl_ready still high during the flush");
    wait_until_idle(20000);
    foreach (expected_table[lpn]) begin
      if (!dram.exists(lpn)) fail($sformatf("LPN %h never written", lpn));
      else if (dram[lpn] != expected_table[lpn]) fail($sformatf("LPN %h holds %h, expected %h", lpn, dram[lpn], expected_table[lpn]));
    end
    foreach (dram[lpn]) begin
      if (!expected_table.exists(lpn)) fail($sformatf("LPN %h written but no applied record names it", lpn));
    end
    if (applied_pulses != records_applied_expected) fail($sformatf("%0d applied pulses for %0d records", applied_pulses, records_applied_expected));
  endtask

  task automatic start_bank();
    int waited;
    rst_core_n = 1'b0;
    repeat (4) wait_cycle();
    rst_core_n = 1'b1;
    slot_credits = 512;
    page_credits = 8;
    pages_closed = 0;
    verdicts_sent = 0;
    open_count = 0;
    closed_records.delete();
    closed_counts.delete();
    expected_table.delete();
    dram.delete();
    sent_lpn.delete();
    applied_pulses = 0;
    records_applied_expected = 0;
    measuring = 1'b0;
    waited = 0;
    while (!ctl_ready && waited < 400) begin
      if (ev_valid) fail("eviction during the tag clear");
      wait_cycle();
      waited++;
    end
    if (!ctl_ready) fail("ctl_ready never rose after reset");
    if (waited < 256) fail($sformatf("ctl_ready after %0d cycles, before the tag clear could end", waited));
    $display("FIGURE bank_ready_cycles %0d", waited);
  endtask

  // TESTS

  // Idle bank, one marked record per page arriving with the page end, and
  // the verdict at the earliest cycle. The next page's records are written
  // around the verdict to collide with the staging read.
  task automatic test_latency();
    for (int p = 0; p < 12; p++) begin
      logic [63:0] first;
      logic [63:0] other;
      wait_until_idle(2000);
      first = record_of(lpn_of(19'(p), 8'(3 * p), 2'(p)));
      other = record_of(lpn_of(19'(p + 40), 8'(3 * p), 2'(p + 1)));
      measuring = 1'b1;
      if (p % 2 == 0) begin
        send(2'b11, first, other, 1'b1, 1'b1);
      end
      else begin
        send(2'b01, first, '0, 1'b0, 1'b1);
        send(2'b10, '0, other, 1'b1, 1'b0);
      end
      send(2'b11, record_of(lpn_of(19'(p + 80), 8'(p), 2'd0)), record_of(lpn_of(19'(p + 81), 8'(p), 2'd1)), 1'b0, 1'b0);
      verdict(1'b1);
      send(2'b11, record_of(lpn_of(19'(p + 82), 8'(p), 2'd2)), record_of(lpn_of(19'(p + 83), 8'(p), 2'd3)), 1'b0, 1'b0);
      send(2'b11, record_of(lpn_of(19'(p + 84), 8'(p + 1), 2'd0)), record_of(lpn_of(19'(p + 85), 8'(p + 1), 2'd1)), 1'b1, 1'b0);
      repeat (10) wait_cycle();
      if (measuring) fail($sformatf("page %0d: marked record never written", p));
      verdict(1'b1);
      wait_cycle();
    end
    if (latency_pages != 12) fail($sformatf("%0d pages measured", latency_pages));
    if (latency_worst > 3) fail($sformatf("verdict to write took %0d edges, the budget allows 3", latency_worst));
    $display("FIGURE commit_to_write_edges %0d", latency_worst);
  endtask

  // Records to one set back to back: same line, same LPN, and more tags
  // than ways, so every record takes the pending word of the one ahead.
  task automatic test_same_set();
    logic [63:0] records [$];
    for (int p = 0; p < 40; p++) begin
      records.delete();
      for (int i = 0; i < 2 + (p % 9); i++) begin
        records.push_back(record_of(lpn_of(19'($urandom_range(0, 3) * 8 + 1), 8'd17, 2'($urandom_range(0, 3)))));
      end
      send_page(records, p % 2 == 1);
      verdict(1'b1);
    end
  endtask

  // Random LPNs over a few sets and tags, verdicts behind the pages, with
  // slow write responses so that records wait for buffer entries.
  task automatic test_random(input int pages, input int drop_last);
    logic [63:0] records [$];
    for (int p = 0; p < pages; p++) begin
      records.delete();
      for (int i = 0; i < $urandom_range(0, 24); i++) begin
        records.push_back(record_of(lpn_of(19'($urandom_range(0, 11)), 8'($urandom_range(0, 5)), 2'($urandom_range(0, 3)))));
      end
      send_page(records, 1'b1);
      if (pages_closed - verdicts_sent > 3 || $urandom_range(0, 1) == 0) begin
        verdict(pages - p > drop_last);
      end
    end
    while (verdicts_sent < pages_closed) begin
      verdict(pages_closed - verdicts_sent > drop_last ? 1'b1 : 1'b0);
      wait_cycle();
    end
  endtask

  // A page of 508 records in this bank and a short page behind it fill all
  // 512 slots before the first verdict.
  task automatic test_full_staging();
    logic [63:0] records [$];
    for (int p = 0; p < 3; p++) begin
      records.delete();
      for (int i = 0; i < 508; i++) begin
        records.push_back(record_of(lpn_of(19'($urandom_range(0, 7)), 8'($urandom_range(0, 255)), 2'($urandom_range(0, 3)))));
      end
      send_page(records, 1'b0);
      send(2'b11, record_of(lpn_of(19'd3, 8'(p), 2'd0)), record_of(lpn_of(19'd3, 8'(p), 2'd1)), 1'b0, 1'b0);
      send(2'b11, record_of(lpn_of(19'd3, 8'(p), 2'd2)), record_of(lpn_of(19'd3, 8'(p), 2'd3)), 1'b1, 1'b0);
      if (p == 0 && slot_credits != 0) fail($sformatf("%0d slots left with staging full", slot_credits));
      verdict(1'b1);
      verdict(1'b1);
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("response=%d", response_cycles));
    next_ppa = 32'h1000;
    latency_worst = 0;
    start_bank();

    case (test_name)
      "latency": begin
        test_latency();
        flush_and_compare();
      end
      "same_set": begin
        test_same_set();
        flush_and_compare();
      end
      "random": begin
        test_random(300, 0);
        flush_and_compare();
        if (buffer_full_cycles == 0) fail("no record ever waited for a buffer entry");
        $display("FIGURE buffer_full_cycles %0d", buffer_full_cycles);
        test_random(100, 0);
        flush_and_compare();
      end
      "full": begin
        test_full_staging();
        flush_and_compare();
      end
      "drop": begin
        test_random(60, 5);
        flush_and_compare();
      end
      "reset": begin
        fork
          test_random(400, 0);
          begin
            repeat (3000) @(negedge clk_core);
          end
        join_any
        disable fork;
        start_bank();
        test_random(40, 0);
        flush_and_compare();
      end
      default: fail({"unknown test ", test_name});
    endcase

    $display("FIGURE evictions %0d", evictions);
    $display("FIGURE cycles %0d", cycle);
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
