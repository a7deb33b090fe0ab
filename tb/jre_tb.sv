`timescale 1ns/1ps
// Self-checking top-level testbench of jre_top.
module jre_tb;
  import jre_bench_pkg::*;

  // CLOCKS AND RESETS
  real period_ns = 1.25;
  real pt_period_ns = 1.0;
  real pt_phase_ns = 0.37;
  logic clk_core = 1'b0;
  logic clk_ctl = 1'b0;
  logic clk_pt = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ctl_n = 1'b1;
  logic rst_pt_n = 1'b1;
  logic test_mode = 1'b0;
  longint unsigned core_cycle = 0;
  longint unsigned ctl_cycle = 0;

  // PORTS
  logic [127:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tlast;
  logic [3:0] m_axi_awid;
  logic [39:0] m_axi_awaddr;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [3:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [7:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [7:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic irq;
  logic [255:0] ptn_data;
  logic [15:0] ptn_side;
  logic ptn_valid;
  logic ptn_credit;
  logic [255:0] pts_data;
  logic [15:0] pts_side;
  logic pts_valid;
  logic pts_credit;
  logic [3:0] scan_out;
  logic [63:0] bank_scan_out;

  // DESIGN
  jre_top dut (
    .clk_core        (clk_core),
    .clk_ctl         (clk_ctl),
    .clk_pt          (clk_pt),
    .rst_core_n      (rst_core_n),
    .rst_ctl_n       (rst_ctl_n),
    .rst_pt_n        (rst_pt_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (s_axis_tlast),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .irq             (irq),
    .ptn_data        (ptn_data),
    .ptn_side        (ptn_side),
    .ptn_valid       (ptn_valid),
    .ptn_credit      (ptn_credit),
    .pts_data        (pts_data),
    .pts_side        (pts_side),
    .pts_valid       (pts_valid),
    .pts_credit      (pts_credit),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .bank_scan_in    (64'd0),
    .bank_scan_out   (bank_scan_out)
  );

  // MODELS
  jre_stream_source u_source (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast)
  );

  jre_dram_model u_dram (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready)
  );

  jre_axil_master u_axil (
    .clk_ctl         (clk_ctl),
    .rst_ctl_n       (rst_ctl_n),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready)
  );

  jre_passthrough_check u_pt (
    .clk_pt      (clk_pt),
    .rst_pt_n    (rst_pt_n),
    .ptn_data    (ptn_data),
    .ptn_side    (ptn_side),
    .ptn_valid   (ptn_valid),
    .ptn_credit  (ptn_credit),
    .pts_data    (pts_data),
    .pts_side    (pts_side),
    .pts_valid   (pts_valid),
    .pts_credit  (pts_credit)
  );

  // CLOCK GENERATION
  // clk_ctl toggles on every clk_core rising edge in the same process, so its
  // rising edges fall exactly on every other clk_core rising edge.
  initial begin
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_ctl = ~clk_ctl;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(pt_phase_ns);
    forever begin
      clk_pt = 1'b1;
      #(pt_period_ns / 2.0);
      clk_pt = 1'b0;
      #(pt_period_ns / 2.0);
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_ctl) begin
    ctl_cycle <= ctl_cycle + 1;
  end

  // REPORTING
  string test_name = "workload";
  int unsigned seed = 1;
  int error_count = 0;
  string first_error = "";
  real watchdog_ns = 200000.0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 20) begin
      $display("BENCH FAIL: %0.3f ns %s: %s", $realtime, test_name, text);
    end
    if (first_error == "") begin
      first_error = text;
    end
  endfunction

  function automatic int total_errors();
    return error_count + u_dram.fault_count + u_axil.fault_count + u_pt.fault_count;
  endfunction

  function automatic void note(string text);
    $display("NOTE: %0.3f ns %s: %s", $realtime, test_name, text);
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    $display("SUMMARY %s: %0d core cycles, %0d bench errors, %0d DRAM, %0d AXI4-Lite, %0d pass-through, %0d pass-through beats",
             test_name, core_cycle, error_count, u_dram.fault_count, u_axil.fault_count, u_pt.fault_count,
             u_pt.beats_received);
    if (total == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors in %s", total, test_name);
    end
    $finish;
  endtask

  // PORT RULES IN RESET
  int core_edges_out_of_reset = 0;
  int ctl_edges_since_core_assert = 0;
  int ctl_edges_since_core_release = 100;

  always @(negedge rst_core_n) begin
    #0.01;
    if (!rst_core_n && (s_axis_tready || m_axi_awvalid || m_axi_wvalid || m_axi_bready)) begin
      fail("tready, awvalid, wvalid or bready high just after rst_core_n asserted");
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_edges_out_of_reset = 0;
      if (s_axis_tready || m_axi_awvalid || m_axi_wvalid || m_axi_bready) begin
        fail("tready, awvalid, wvalid or bready high in the core reset");
      end
    end
    else begin
      core_edges_out_of_reset++;
    end
  end

  // The AXI4-Lite readies follow a core reset through a clk_ctl synchronizer,
  // so they are judged from the third clk_ctl edge of the reset on.
  always @(posedge clk_ctl) begin
    if (!rst_core_n) begin
      ctl_edges_since_core_assert++;
      ctl_edges_since_core_release = 0;
    end
    else begin
      ctl_edges_since_core_release++;
    end
    if (rst_core_n && ctl_edges_since_core_release > 1) begin
      ctl_edges_since_core_assert = 0;
    end
    if (ctl_edges_since_core_assert >= 3 && ctl_edges_since_core_release <= 1 && rst_ctl_n) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready) begin
        fail("AXI4-Lite ready high while the core is in reset");
      end
    end
  end

  // irq is cleared with the control reset
  int ctl_edges_in_reset = 0;

  always @(posedge clk_ctl) begin
    if (!rst_ctl_n) begin
      ctl_edges_in_reset++;
      if (ctl_edges_in_reset > 1 && irq) begin
        fail("irq high in the control reset");
      end
    end
    else begin
      ctl_edges_in_reset = 0;
    end
  end

  // RESET PULSES
  // Each reset is asserted at a random point of its clock's cycle and held for
  // exactly its minimum length unless told otherwise.
  int core_reset_count = 0;
  int ctl_reset_count = 0;
  int pt_reset_count = 0;

  task automatic pulse_core_reset(int cycles);
    @(posedge clk_core);
    #(period_ns * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0));
    rst_core_n = 1'b0;
    core_reset_count++;
    #(period_ns * real'(cycles));
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_ctl_reset(int cycles);
    @(posedge clk_ctl);
    #(2.0 * period_ns * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0));
    rst_ctl_n = 1'b0;
    ctl_reset_count++;
    #(2.0 * period_ns * real'(cycles));
    rst_ctl_n = 1'b1;
  endtask

  task automatic pulse_pt_reset(int cycles);
    @(posedge clk_pt);
    #(pt_period_ns * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0));
    rst_pt_n = 1'b0;
    pt_reset_count++;
    #(pt_period_ns * real'(cycles));
    rst_pt_n = 1'b1;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_ctl(int cycles);
    repeat (cycles) begin
      @(posedge clk_ctl);
    end
  endtask

  // REGISTER ACCESS
  task automatic reg_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           logic [1:0] expect_resp = RESP_OKAY);
    logic [1:0] resp;
    bit completed;
    u_axil.write(address, data, strobe, resp, completed);
    if (!completed) begin
      fail($sformatf("write of %h to %h did not complete", data, address));
    end
    else if (resp != expect_resp) begin
      fail($sformatf("write to %h answered %0d, expected %0d", address, resp, expect_resp));
    end
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data, input logic [1:0] expect_resp = RESP_OKAY);
    logic [1:0] resp;
    bit completed;
    u_axil.read(address, data, resp, completed);
    if (!completed) begin
      fail($sformatf("read of %h did not complete", address));
    end
    else if (resp != expect_resp) begin
      fail($sformatf("read of %h answered %0d, expected %0d", address, resp, expect_resp));
    end
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
    end
  endtask

  task automatic read_status(output int state, output int end_reason, output bit ready);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    state = int'(value[1:0]);
    ready = value[2];
    end_reason = int'(value[6:4]);
  endtask

  // The counters at 0x40 to 0x64 come from the snapshot that a read of CNT_RECORDS takes
  typedef struct {
    logic [31:0] records;
    logic [31:0] pages;
    logic [31:0] evictions;
    logic [31:0] cycles;
    logic [31:0] stamp_last_apply;
    logic [31:0] stamp_journal_start;
    logic [31:0] latency_last;
    logic [31:0] latency_max;
    logic [31:0] buffer_full;
    logic [31:0] dropped;
  } counters_t;

  task automatic read_counters(output counters_t counters);
    reg_read(REG_CNT_RECORDS, counters.records);
    reg_read(REG_CNT_PAGES, counters.pages);
    reg_read(REG_CNT_EVICTIONS, counters.evictions);
    reg_read(REG_CNT_CYCLES, counters.cycles);
    reg_read(REG_STAMP_LAST_APPLY, counters.stamp_last_apply);
    reg_read(REG_STAMP_JOURNAL_START, counters.stamp_journal_start);
    reg_read(REG_LAT_LAST, counters.latency_last);
    reg_read(REG_LAT_MAX, counters.latency_max);
    reg_read(REG_CNT_BUFFER_FULL, counters.buffer_full);
    reg_read(REG_CNT_DROPPED, counters.dropped);

    // One snapshot holds both, and the largest can never be below the last
    if (counters.latency_last > counters.latency_max) begin
      fail($sformatf("LAT_LAST %0d above LAT_MAX %0d", counters.latency_last, counters.latency_max));
    end
  endtask

  // REPLAY CONTEXT
  logic [39:0] table_base = 40'd0;
  int snap_pages = 1;
  logic [15:0] epoch = 16'd0;
  logic [31:0] snapshot_seq = 32'd0;
  int journal_sent = 0;
  bit irq_enable = 1'b0;
  longint unsigned start_cycle = 0;
  logic [128:0] stream_log [$];       // every beat queued for this replay, tlast on top
  int replay_count = 0;

  function automatic logic [39:0] random_base();
    logic [39:0] base;
    base = {random32(), random32()};
    base[39] = 1'b0;
    base[3:0] = 4'd0;
    return base;
  endfunction

  // New replay context: a base, an epoch and a snapshot sequence
  function automatic void new_context(int pages);
    table_base = random_base();
    snap_pages = pages;
    epoch = 16'(random32());
    snapshot_seq = random32() >> 2;
    journal_sent = 0;
    stream_log.delete();
  endfunction

  // PAGES
  function automatic jre_page snapshot_page(int index);
    jre_page page;
    page = new();
    page.page_type = TYPE_SNAP;
    page.index = index;
    page.epoch = epoch;
    page.seq = snapshot_seq;
    page.count = 16'(random32());
    foreach (page.entry[position]) begin
      page.entry[position] = chance(5) ? UNMAP : random32();
    end
    return page;
  endfunction

  // The next journal page in sequence
  function automatic jre_page journal_page();
    jre_page page;
    page = new();
    page.page_type = TYPE_JRNL;
    page.epoch = epoch;
    page.seq = snapshot_seq + 1 + journal_sent;
    page.index = random32();
    journal_sent++;
    return page;
  endfunction

  function automatic logic [31:0] random_ppa();
    return chance(3) ? UNMAP : random32();
  endfunction

  function automatic void add_random_records(jre_page page, int count, int width);
    for (int record = 0; record < count; record++) begin
      page.add_record(random32() & ((32'd1 << width) - 1), random_ppa());
    end
  endfunction

  function automatic void send_page(jre_page page, int gap_first = 0, int gap_trailer = 0);
    int beats;
    page.build();
    beats = page.beats_to_send();
    for (int index = 0; index < beats; index++) begin
      logic last;
      int gap;
      last = (index == page.tlast_beat);
      gap = 0;
      if (index == 0) begin
        gap = gap_first;
      end
      if (index == PAGE_BEATS - 1) begin
        gap = gap_trailer;
      end
      u_source.push(page.beat[index], last, gap);
      stream_log.push_back({last, page.beat[index]});
    end
  endfunction

  // SCOREBOARD
  // The reference frames the logged stream by the page rules, judges each page
  // from its bytes, and builds the table that the replay must leave.
  typedef struct {
    int start;
    int length;
    bit framing_ok;
    bit crc_ok;
    logic [127:0] header;
  } framed_t;

  typedef struct {
    logic [31:0] seq;
    int first;           // index into framed
  } applied_t;

  framed_t framed [$];
  applied_t good_journal [$];
  logic [31:0] expected_table [int unsigned];
  bit tolerated [longint unsigned];       // {lpn, value} that may be written or not
  bit history [longint unsigned];         // {lpn, value} of every record and snapshot entry sent
  int model_end_reason = END_NONE;
  logic [31:0] model_last_seq = 32'd0;
  bit model_last_seq_known = 1'b0;
  int model_good_records = 0;
  logic [15:0] model_epoch = 16'd0;
  logic [31:0] model_snapshot_seq = 32'd0;

  function automatic logic [63:0] log_slot(int page_start, int slot);
    return stream_log[page_start + 1 + slot/2][64*(slot%2) +: 64];
  endfunction

  function automatic void frame_stream();
    int position;
    framed.delete();
    position = 0;
    while (position < stream_log.size()) begin
      framed_t page;
      logic [31:0] crc;
      page.start = position;
      page.length = 0;
      page.header = stream_log[position][127:0];
      while (position < stream_log.size()) begin
        page.length++;
        position++;
        if (stream_log[position-1][128] || page.length == PAGE_BEATS) begin
          break;
        end
      end
      page.framing_ok = page.length == PAGE_BEATS && stream_log[page.start + PAGE_BEATS - 1][128];
      page.crc_ok = 1'b0;
      if (page.length == PAGE_BEATS) begin
        crc = 32'hFFFF_FFFF;
        for (int index = 0; index < PAGE_BEATS; index++) begin
          for (int lane = 0; lane < 16; lane++) begin
            if (index < PAGE_BEATS - 1 || lane < 12) begin
              crc = crc32c_update(crc, stream_log[page.start + index][8*lane +: 8]);
            end
          end
        end
        page.crc_ok = ~crc == stream_log[page.start + PAGE_BEATS - 1][127:96];
      end
      framed.push_back(page);
    end
  endfunction

  function automatic bit snapshot_header_ok(int number);
    logic [127:0] header;
    header = framed[number].header;
    if (header[15:0] != PAGE_MAGIC || header[23:16] != TYPE_SNAP || header[127:96] != number) begin
      return 1'b0;
    end
    if (number > 0 && (header[63:48] != model_epoch || header[95:64] != model_snapshot_seq)) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Payload of snapshot page `number` as received: required or only allowed
  function automatic void snapshot_payload(int number, bit required);
    int last_beat;
    last_beat = framed[number].length - 1;
    if (last_beat > PAGE_BEATS - 2) begin
      last_beat = PAGE_BEATS - 2;
    end
    for (int beat = 1; beat <= last_beat; beat++) begin
      for (int entry = 0; entry < 4; entry++) begin
        int unsigned lpn;
        logic [31:0] value;
        lpn = SNAP_ENTRIES * number + 4 * (beat - 1) + entry;
        value = stream_log[framed[number].start + beat][32*entry +: 32];
        history[{32'(lpn), value}] = 1'b1;
        if (required) begin
          expected_table[lpn] = value;
        end
        else begin
          tolerated[{32'(lpn), value}] = 1'b1;
        end
      end
    end
  endfunction

  // Judge every page in stream order up to the first that ends the replay
  function automatic void evaluate_stream();
    frame_stream();
    good_journal.delete();
    expected_table.delete();
    tolerated.delete();
    history.delete();
    model_end_reason = END_NONE;
    model_last_seq_known = 1'b0;
    model_good_records = 0;
    if (snap_pages == 0) begin
      model_end_reason = END_CONFIG_ERROR;
      return;
    end

    // Every record that was sent, for the checks after an abort or a write error
    for (int number = 0; number < framed.size(); number++) begin
      if (framed[number].header[23:16] == TYPE_JRNL && framed[number].header[47:32] <= PAGE_SLOTS) begin
        for (int slot = 0; slot < int'(framed[number].header[47:32]); slot++) begin
          if (1 + slot/2 < framed[number].length) begin
            logic [63:0] record;
            record = log_slot(framed[number].start, slot);
            history[{record[31:0], record[63:32]}] = 1'b1;
          end
        end
      end
    end

    for (int number = 0; number < framed.size(); number++) begin
      logic [127:0] header;
      header = framed[number].header;
      if (number == 0) begin
        model_epoch = header[63:48];
        model_snapshot_seq = header[95:64];
      end
      if (number < snap_pages) begin
        bit good;
        good = snapshot_header_ok(number) && framed[number].framing_ok && framed[number].crc_ok;
        if (snapshot_header_ok(number)) begin
          snapshot_payload(number, good);
        end
        if (!good) begin
          model_end_reason = END_SNAP_ERROR;
          if (number + 1 < snap_pages && number + 1 < framed.size() && snapshot_header_ok(number + 1)) begin
            snapshot_payload(number + 1, 1'b0);
          end
          return;
        end
        model_last_seq = model_snapshot_seq;
        model_last_seq_known = 1'b1;
      end
      else begin
        int journal;
        journal = number - snap_pages;
        if (!framed[number].framing_ok || !framed[number].crc_ok || header[15:0] != PAGE_MAGIC ||
            header[23:16] != TYPE_JRNL || header[47:32] > PAGE_SLOTS) begin
          model_end_reason = END_TORN;
          return;
        end
        if (header[63:48] != model_epoch || header[95:64] != model_snapshot_seq + 1 + journal) begin
          model_end_reason = END_STALE;
          return;
        end
        good_journal.push_back('{seq: header[95:64], first: number});
        model_last_seq = header[95:64];
        model_good_records += int'(header[47:32]);
      end
    end
  endfunction

  // Apply the first `pages` good journal pages over the snapshot
  function automatic void apply_journal(int pages);
    for (int page = 0; page < pages && page < good_journal.size(); page++) begin
      int number;
      number = good_journal[page].first;
      for (int slot = 0; slot < int'(framed[number].header[47:32]); slot++) begin
        logic [63:0] record;
        record = log_slot(framed[number].start, slot);
        expected_table[record[31:0]] = record[63:32];
      end
    end
  endfunction

  // DRAM against the table: every written entry must be expected or allowed,
  // and every expected entry must hold its value.
  function automatic void check_table(bit loose, bit errors_allowed);
    int mismatches;
    int outside;
    int missing;
    int checked;
    mismatches = 0;
    outside = 0;
    missing = 0;
    checked = 0;
    foreach (u_dram.line_written[line]) begin
      logic [15:0] written;
      written = u_dram.line_written[line];
      for (int entry = 0; entry < 4; entry++) begin
        if (written[4*entry +: 4] != 4'h0) begin
          logic [41:0] address;
          logic [41:0] offset;
          int unsigned lpn;
          logic [31:0] value;
          address = {line[37:0], 4'd0} + 42'(4 * entry);
          offset = address - {2'b00, table_base};
          lpn = offset[33:2];
          value = u_dram.line_data[line][32*entry +: 32];
          if (offset[41:34] != 8'd0) begin
            outside++;
            if (outside <= 5) begin
              fail($sformatf("DRAM entry at %h lies outside the table at %h", address, table_base));
            end
          end
          else if (loose) begin
            if (!history.exists({32'(lpn), value})) begin
              outside++;
              if (outside <= 5) begin
                fail($sformatf("LPN %h holds %h, which was never sent for it", lpn, value));
              end
            end
          end
          else if (expected_table.exists(lpn)) begin
            checked++;
            if (value != expected_table[lpn] && !(errors_allowed && u_dram.error_line.exists(line) &&
                                                   history.exists({32'(lpn), value}))) begin
              mismatches++;
              if (mismatches <= 5) begin
                fail($sformatf("LPN %h holds %h in DRAM, expected %h", lpn, value, expected_table[lpn]));
              end
            end
          end
          else if (!tolerated.exists({32'(lpn), value}) &&
                   !(errors_allowed && u_dram.error_line.exists(line) && history.exists({32'(lpn), value}))) begin
            outside++;
            if (outside <= 5) begin
              fail($sformatf("write outside the lines sent: LPN %h holds %h", lpn, value));
            end
          end
        end
      end
    end
    if (!loose) begin
      foreach (expected_table[lpn]) begin
        logic [41:0] address;
        longint unsigned line;
        int entry;
        address = {2'b00, table_base} + 42'(longint'(lpn) * 4);
        line = longint'(address >> 4);
        entry = int'(address[3:2]);
        if (!u_dram.line_written.exists(line) || u_dram.line_written[line][4*entry +: 4] != 4'hF) begin
          if (!(errors_allowed && u_dram.error_line.exists(line))) begin
            missing++;
            if (missing <= 5) begin
              fail($sformatf("LPN %h was never written, expected %h", lpn, expected_table[lpn]));
            end
          end
        end
      end
    end
    if (loose) begin
      note($sformatf("aborted replay: %0d lines written, %0d entries outside what was sent", u_dram.line_written.size(),
                     outside));
    end
    else begin
      note($sformatf("table: %0d expected entries, %0d checked, %0d wrong, %0d outside, %0d missing",
                     expected_table.size(), checked, mismatches, outside, missing));
    end
  endfunction

  // REPLAY
  task automatic wait_ready(int limit = 20000);
    int state;
    int end_reason;
    bit ready;
    longint unsigned begin_cycle;
    begin_cycle = core_cycle;
    forever begin
      read_status(state, end_reason, ready);
      if (ready && state != STATE_BUSY) begin
        return;
      end
      if (core_cycle - begin_cycle > longint'(limit)) begin
        fail($sformatf("STATUS.READY not set within %0d cycles (STATUS state %0d)", limit, state));
        return;
      end
      wait_ctl(16);
    end
  endtask

  task automatic begin_replay(bit with_irq = 1'b0);
    wait_ready();
    u_dram.clear(table_base);
    reg_write(REG_TABLE_BASE_LO, table_base[31:0]);
    reg_write(REG_TABLE_BASE_HI, {24'd0, table_base[39:32]});
    reg_write(REG_SNAP_PAGES, snap_pages);
    irq_enable = with_irq;
    u_source.accepted = 0;
    start_cycle = core_cycle;
    reg_write(REG_CTRL, {30'd0, with_irq, 1'b1});
    replay_count++;
  endtask

  task automatic wait_done(int limit, output bit done);
    int state;
    int end_reason;
    bit ready;
    longint unsigned begin_cycle;
    begin_cycle = core_cycle;
    done = 1'b0;
    forever begin
      read_status(state, end_reason, ready);
      if (state == STATE_DONE) begin
        // DONE promises that every write was issued and answered
        if (u_dram.responses_due != 0) begin
          fail($sformatf("replay %0d DONE with %0d write responses still to come", replay_count, u_dram.responses_due));
        end
        if (m_axi_awvalid || m_axi_wvalid) begin
          fail($sformatf("replay %0d DONE with a write still offered (AWVALID %0d, WVALID %0d)", replay_count,
                         m_axi_awvalid, m_axi_wvalid));
        end
        done = 1'b1;
        return;
      end
      if (core_cycle - begin_cycle > longint'(limit)) begin
        fail($sformatf("replay %0d not DONE within %0d cycles (state %0d, %0d beats taken, %0d queued)",
                       replay_count, limit, state, u_source.accepted, u_source.pending()));
        return;
      end
      wait_ctl(32);
    end
  endtask

  // Close a replay that reached DONE: registers, counters and the table
  task automatic check_replay(bit write_errors = 1'b0);
    int state;
    int end_reason;
    bit ready;
    logic [31:0] value;
    logic [31:0] last_seq;
    counters_t counters;
    int applied_pages;
    u_source.flush();
    evaluate_stream();
    read_status(state, end_reason, ready);
    if (state != STATE_DONE) begin
      fail($sformatf("STATUS.STATE %0d after DONE", state));
    end
    if (!write_errors && end_reason != model_end_reason) begin
      fail($sformatf("END_REASON %0d, expected %0d", end_reason, model_end_reason));
    end
    if (write_errors && end_reason != END_WRITE_ERROR) begin
      fail($sformatf("END_REASON %0d after a write error, expected %0d", end_reason, END_WRITE_ERROR));
    end
    reg_read(REG_LAST_SEQ, last_seq);
    value = last_seq;
    reg_expect(REG_WRITE_ERRORS, u_dram.errors_given);
    read_counters(counters);
    applied_pages = good_journal.size();

    // Under a write error the last applied page comes from LAST_SEQ
    if (write_errors && model_last_seq_known) begin
      logic [31:0] applied;
      applied = value - model_snapshot_seq;
      // An error taken before snapshot page 0 verified leaves LAST_SEQ at 0
      if (value == 32'd0) begin
        applied = 0;
      end
      else if (value != model_snapshot_seq && (applied > good_journal.size() || applied == 0)) begin
        fail($sformatf("LAST_SEQ %h outside the good pages sent (%h to %h)", value, model_snapshot_seq,
                       model_last_seq));
        applied = 0;
      end
      applied_pages = int'(applied);
      model_good_records = 0;
      for (int page = 0; page < applied_pages; page++) begin
        model_good_records += int'(framed[good_journal[page].first].header[47:32]);
      end
    end
    else if (model_last_seq_known && value != model_last_seq) begin
      fail($sformatf("LAST_SEQ %h, expected %h", value, model_last_seq));
    end

    if (model_end_reason != END_CONFIG_ERROR) begin
      if (counters.records != model_good_records) begin
        fail($sformatf("CNT_RECORDS %0d, expected %0d", counters.records, model_good_records));
      end
      if (counters.pages != applied_pages) begin
        fail($sformatf("CNT_PAGES %0d, expected %0d", counters.pages, applied_pages));
      end
    end
    if (counters.evictions != u_dram.bank_aw_count) begin
      fail($sformatf("CNT_EVICTIONS %0d, but the DRAM took %0d bank writes", counters.evictions, u_dram.bank_aw_count));
    end
    if (!write_errors && counters.dropped > 2) begin
      fail($sformatf("CNT_DROPPED %0d, at most the ending page and the next can drop", counters.dropped));
    end
    if (counters.cycles > core_cycle - start_cycle + 8) begin
      fail($sformatf("CNT_CYCLES %0d exceeds the %0d cycles since START", counters.cycles, core_cycle - start_cycle));
    end
    if (counters.records > 0 && (counters.stamp_last_apply > counters.cycles ||
                                 counters.stamp_journal_start > counters.stamp_last_apply)) begin
      fail($sformatf("stamps out of order: journal start %0d, last apply %0d, cycles %0d",
                     counters.stamp_journal_start, counters.stamp_last_apply, counters.cycles));
    end

    // Table
    if (write_errors) begin
      if (applied_pages == 0) begin
        foreach (expected_table[lpn]) begin
          tolerated[{32'(lpn), expected_table[lpn]}] = 1'b1;
        end
        expected_table.delete();
      end
    end
    apply_journal(applied_pages);
    check_table(1'b0, write_errors);

    // Interrupt
    reg_read(REG_IRQ, value);
    if (value != 32'd1) begin
      fail($sformatf("IRQ reads %h after DONE, expected 1", value));
    end
    wait_ctl(2);
    if (irq != irq_enable) begin
      fail($sformatf("irq %0d with IRQ.DONE set and IRQ_EN %0d", irq, irq_enable));
    end
    reg_write(REG_IRQ, 32'd1);
    reg_expect(REG_IRQ, 32'd0);
    wait_ctl(2);
    if (irq) begin
      fail("irq still high after IRQ.DONE was cleared");
    end
    note($sformatf("replay %0d: end reason %0d, LAST_SEQ %h, %0d records in %0d pages, %0d evictions, %0d dropped, %0d cycles",
                   replay_count, end_reason, last_seq, counters.records, counters.pages, counters.evictions,
                   counters.dropped, counters.cycles));
  endtask

  // An aborted replay defines no table, but nothing may be written that was not sent
  task automatic check_aborted();
    request_check(2, 1'b0);
  endtask

  // The checks run in one process of their own and the runs ask for them,
  // because Verilator inlines a task at every call.
  int check_request = 0;               // 1 a finished replay, 2 an aborted one
  bit check_write_errors = 1'b0;
  event check_kick;

  initial begin
    forever begin
      @(check_kick or posedge clk_core);
      if (check_request == 1) begin
        check_replay(check_write_errors);
        check_request = 0;
      end
      else if (check_request == 2) begin
        evaluate_stream();
        check_table(1'b1, 1'b0);
        check_request = 0;
      end
    end
  end

  task automatic request_check(int kind, bit write_errors);
    check_write_errors = write_errors;
    check_request = kind;
    ->check_kick;
    while (check_request != 0) begin
      @(posedge clk_core);
    end
  endtask

  task automatic run_replay(int limit, bit write_errors = 1'b0);
    bit done;
    wait_done(limit, done);
    if (done) begin
      request_check(1, write_errors);
    end
    else begin
      u_source.flush();
    end
  endtask

  // A journal page that ends a replay as stale, followed by the first beats of a good one
  function automatic void send_stale_end();
    jre_page page;
    jre_page next;
    page = journal_page();
    page.seq = page.seq - 1;
    add_random_records(page, int'(random_range(1, 40)), 20);
    send_page(page);
    journal_sent--;
    next = journal_page();
    add_random_records(next, 40, 20);
    send_page(next);
  endfunction

  // PAGE HELPERS FOR THE RUNS
  // A bad journal page of the given kind, then a good page whose first beats
  // the engine may take before tready falls.
  function automatic void send_bad_page(string kind, int gap_trailer = 0);
    jre_page page;
    jre_page next;
    page = journal_page();
    add_random_records(page, int'(random_range(1, 60)), 20);
    case (kind)
      "crc": page.crc_bad = 1'b1;
      "early_tlast": page.tlast_beat = int'(random_range(1, 254));
      "header_tlast": page.tlast_beat = 0;
      "missing_tlast": page.tlast_beat = -1;
      "magic": page.magic = page.magic ^ (16'd1 << random_below(16));
      "type": page.page_type = TYPE_SNAP;
      "count": page.count = 16'(PAGE_SLOTS + 1 + random_below(2000));
      "epoch": page.epoch = page.epoch ^ (16'd1 << random_below(16));
      "seq_skip": page.seq = page.seq + 1 + random_below(3);
      "seq_repeat": page.seq = page.seq - 1 - random_below(2);
      default: fail($sformatf("unknown bad page %s", kind));
    endcase
    send_page(page, 0, gap_trailer);
    next = journal_page();
    add_random_records(next, 60, 20);
    send_page(next);
  endfunction

  // Records with repeats inside the page, repeats of earlier LPNs and unmaps
  function automatic void add_mixed_records(jre_page page, int count, ref logic [31:0] earlier [$]);
    for (int record = 0; record < count; record++) begin
      logic [31:0] lpn;
      if (earlier.size() > 0 && chance(25)) begin
        lpn = earlier[random_below(earlier.size())];
      end
      else if (page.lpn.size() > 0 && chance(10)) begin
        lpn = page.lpn[random_below(page.lpn.size())];
      end
      else begin
        lpn = random32() & 32'h000F_FFFF;
      end
      page.add_record(lpn, chance(10) ? UNMAP : random32());
    end
    foreach (page.lpn[index]) begin
      earlier.push_back(page.lpn[index]);
    end
  endfunction

  function automatic void send_snapshot();
    for (int index = 0; index < snap_pages; index++) begin
      send_page(snapshot_page(index));
    end
  endfunction

  function automatic void send_journal(int pages, int records_max, int width);
    for (int number = 0; number < pages; number++) begin
      jre_page page;
      page = journal_page();
      add_random_records(page, int'(random_range(0, records_max)), width);
      send_page(page);
    end
  endfunction

  task automatic wait_accepted(int beats, int limit = 200000);
    longint unsigned begin_cycle;
    begin_cycle = core_cycle;
    while (u_source.accepted < beats) begin
      if (core_cycle - begin_cycle > longint'(limit)) begin
        fail($sformatf("only %0d of %0d beats taken in %0d cycles", u_source.accepted, beats, limit));
        return;
      end
      @(posedge clk_core);
    end
  endtask

  // WORKLOAD
  // Sequential LPNs with a beat offered in every cycle. Its activity gives power.
  task automatic run_workload();
    jre_page page;
    logic [31:0] lpn;
    counters_t counters;
    longint unsigned records;
    longint unsigned span;
    int figure;
    bit done;
    watchdog_ns = 400000.0;
    new_context(2);
    send_snapshot();
    lpn = 32'd1024;
    records = 0;
    for (int number = 0; number < 256; number++) begin
      page = journal_page();
      for (int slot = 0; slot < PAGE_SLOTS; slot++) begin
        page.add_record(lpn, random_ppa());
        lpn++;
      end
      records += PAGE_SLOTS;
      send_page(page);
    end
    send_bad_page("seq_repeat");
    begin_replay(1'b1);
    wait_done(250000, done);
    if (!done) begin
      return;
    end
    read_counters(counters);
    span = longint'(counters.stamp_last_apply) - longint'(counters.stamp_journal_start);
    figure = span > 0 ? int'((records * 1000) / span) : 0;
    $display("FIGURE seq_records_per_kcycle %0d", figure);
    $display("FIGURE cycles %0d", span);
    if (counters.records != records) begin
      fail($sformatf("CNT_RECORDS %0d, %0d journal records sent", counters.records, records));
    end
    if (figure < 1975) begin
      fail($sformatf("sequential throughput %0d records per kcycle, below 1975", figure));
    end
    request_check(1, 1'b0);
  endtask

  // RANDOM LPNS
  task automatic run_random();
    jre_page page;
    logic [31:0] records_first;
    logic [31:0] cycles_first;
    logic [31:0] full_first;
    logic [31:0] records_second;
    logic [31:0] cycles_second;
    logic [31:0] full_second;
    longint unsigned begin_cycle;
    int figure;
    watchdog_ns = 300000.0;
    new_context(1);
    send_snapshot();
    for (int number = 0; number < 76; number++) begin
      page = journal_page();
      add_random_records(page, PAGE_SLOTS, 24);
      send_page(page);
    end
    send_bad_page("crc");
    begin_replay(1'b0);

    // First snapshot after 24,576 records
    begin_cycle = core_cycle;
    records_first = 0;
    while (records_first < 24576 && core_cycle - begin_cycle < 150000) begin
      wait_ctl(64);
      reg_read(REG_CNT_RECORDS, records_first);
    end
    reg_read(REG_CNT_CYCLES, cycles_first);
    reg_read(REG_CNT_BUFFER_FULL, full_first);

    // Second at least 8,192 records later
    records_second = records_first;
    while (records_second < records_first + 8192 && core_cycle - begin_cycle < 200000) begin
      wait_ctl(64);
      reg_read(REG_CNT_RECORDS, records_second);
    end
    reg_read(REG_CNT_CYCLES, cycles_second);
    reg_read(REG_CNT_BUFFER_FULL, full_second);
    if (records_first < 24576 || records_second < records_first + 8192) begin
      fail($sformatf("random run applied only %0d records", records_second));
    end
    figure = cycles_second > cycles_first ?
             int'((longint'(records_second - records_first) * 1000) / longint'(cycles_second - cycles_first)) : 0;
    $display("FIGURE random_records_per_kcycle %0d", figure);
    if (figure < 500) begin
      fail($sformatf("random throughput %0d records per kcycle, below 500", figure));
    end
    if (full_second <= full_first) begin
      fail($sformatf("CNT_BUFFER_FULL did not rise between the snapshots (%0d, %0d)", full_first, full_second));
    end
    run_replay(150000);
  endtask

  // COMMIT LATENCY
  // Each trailer waits until the banks are idle. Odd pages follow their
  // predecessor's trailer at once with records for its first bank, which
  // collide with that bank's commit. Each pair of pages starts in the next
  // bank, so that every bank's mark ends a measurement without a collision.
  task automatic run_latency();
    jre_page page;
    int first_bank;
    int trailer_beat [$];
    counters_t counters;
    int pages;
    watchdog_ns = 200000.0;
    pages = 18;
    new_context(1);
    send_snapshot();
    first_bank = 0;
    for (int number = 0; number < pages; number++) begin
      int count;
      page = journal_page();
      count = int'(random_range(24, 96));
      for (int slot = 0; slot < count; slot++) begin
        logic [31:0] lpn;
        if (number % 2 == 0 && slot == 0) begin
          lpn = random_lpn_in_bank((number / 2) % 8, 20);
        end
        else if (number % 2 == 1 && slot < 6) begin
          lpn = random_lpn_in_bank(first_bank, 20);
        end
        else begin
          lpn = random32() & 32'h000F_FFFF;
        end
        page.add_record(lpn, random_ppa());
      end
      first_bank = bank_of_lpn(page.lpn[0]);
      send_page(page, number % 2 == 1 ? 0 : 30, 600);
      trailer_beat.push_back(stream_log.size() - 1);
    end
    send_bad_page("seq_repeat", 600);
    trailer_beat.push_back(stream_log.size() - 1 - PAGE_BEATS);
    begin_replay(1'b0);

    // Read each page's latency while the next trailer waits
    for (int number = 0; number < pages; number++) begin
      wait_accepted(trailer_beat[number + 1]);
      wait_core(400);
      read_counters(counters);

      // Odd pages but the last are followed by a page that waits 30 cycles.
      // Nothing collides with their commit, and the first record is written
      // at edge 7.
      if (number % 2 == 1 && number < pages - 1) begin
        if (counters.latency_last != 7) begin
          fail($sformatf("LAT_LAST %0d after page %0d, whose first record went to an idle bank, expected 7",
                         counters.latency_last, number));
        end
      end
      else if (counters.latency_last < 7 || counters.latency_last > 9) begin
        fail($sformatf("LAT_LAST %0d after page %0d, expected 7 to 9", counters.latency_last, number));
      end
    end
    read_counters(counters);
    $display("FIGURE commit_latency_cycles %0d", counters.latency_max);
    if (counters.latency_max > 9 || counters.latency_max < 7) begin
      fail($sformatf("LAT_MAX %0d, expected 7 to 9", counters.latency_max));
    end
    run_replay(50000);
  endtask

  // TORN AND STALE PAGES
  task automatic run_torn();
    string kinds [$];
    logic [31:0] earlier [$];
    jre_page page;
    watchdog_ns = 300000.0;
    kinds = '{"crc", "early_tlast", "missing_tlast", "magic", "type", "count", "header_tlast",
              "epoch", "seq_skip", "seq_repeat"};
    foreach (kinds[index]) begin
      new_context(int'(random_range(1, 2)));
      send_snapshot();
      send_journal(int'(random_range(0, 3)), PAGE_SLOTS, 20);
      u_source.gap_percent = index % 2 == 1 ? 20 : 0;
      send_bad_page(kinds[index]);
      begin_replay(index % 3 == 0);
      run_replay(60000);
    end
    u_source.gap_percent = 0;

    // Empty pages, unmaps and repeated LPNs inside and across pages
    new_context(1);
    send_snapshot();
    earlier.delete();
    for (int number = 0; number < 5; number++) begin
      page = journal_page();
      add_mixed_records(page, number == 2 ? 0 : int'(random_range(100, PAGE_SLOTS)), earlier);
      send_page(page);
    end
    send_bad_page("epoch");
    begin_replay(1'b0);
    run_replay(60000);

    // Snapshot alone, then a stale page
    new_context(2);
    send_snapshot();
    send_bad_page("seq_repeat");
    begin_replay(1'b1);
    run_replay(60000);
  endtask

  // SNAPSHOT ERRORS
  task automatic run_snapshot();
    jre_page page;
    logic [31:0] earlier [$];
    watchdog_ns = 300000.0;

    // Bad CRC on page 1 of 3, page 2 follows
    new_context(3);
    send_page(snapshot_page(0));
    page = snapshot_page(1);
    page.crc_bad = 1'b1;
    send_page(page);
    send_page(snapshot_page(2));
    send_journal(1, 100, 20);
    begin_replay(1'b1);
    run_replay(60000);

    // Lost page: a journal page arrives as snapshot page 2
    new_context(3);
    send_page(snapshot_page(0));
    send_page(snapshot_page(1));
    send_journal(2, 200, 12);
    begin_replay(1'b0);
    run_replay(60000);

    // High bit of the index flipped on page 1 of 2
    new_context(2);
    send_page(snapshot_page(0));
    page = snapshot_page(1);
    page.index = page.index ^ 32'h8000_0000;
    send_page(page);
    send_journal(1, 100, 12);
    begin_replay(1'b0);
    run_replay(60000);

    // Epoch of page 1 differs from page 0
    new_context(2);
    send_page(snapshot_page(0));
    page = snapshot_page(1);
    page.epoch = page.epoch ^ 16'h0100;
    send_page(page);
    send_journal(1, 100, 12);
    begin_replay(1'b1);
    run_replay(60000);

    // Early tlast inside page 0
    new_context(1);
    page = snapshot_page(0);
    page.tlast_beat = int'(random_range(1, 254));
    send_page(page);
    send_journal(1, 100, 12);
    begin_replay(1'b0);
    run_replay(60000);

    // No snapshot pages configured
    new_context(0);
    begin_replay(1'b1);
    run_replay(20000);
    if (u_dram.line_written.size() != 0) begin
      fail("writes after a CONFIG_ERROR start");
    end

    // Four good pages, journal records over the snapshot's LPNs
    new_context(4);
    send_snapshot();
    earlier.delete();
    for (int number = 0; number < 3; number++) begin
      page = journal_page();
      for (int slot = 0; slot < 300; slot++) begin
        page.add_record(random_below(4 * SNAP_ENTRIES + 64), random_ppa());
      end
      send_page(page);
    end
    send_bad_page("magic");
    begin_replay(1'b1);
    run_replay(60000);
  endtask

  // WRITE RESPONSE ERRORS AND DRAM TIMING
  task automatic run_wrerr();
    int torn_end;
    watchdog_ns = 400000.0;

    // SLVERR on a journal eviction under random acceptance
    u_dram.awready_percent = 50;
    u_dram.wready_percent = 50;
    u_dram.latency_min = 96;
    u_dram.latency_max = 160;
    u_dram.reorder = 1'b1;
    new_context(1);
    send_snapshot();
    send_journal(6, PAGE_SLOTS, 16);
    send_bad_page("seq_repeat");
    begin_replay(1'b1);
    u_dram.error_resp = RESP_SLVERR;
    u_dram.error_countdown_bank = 40;
    run_replay(100000, 1'b1);
    u_dram.error_countdown_bank = -1;

    // DECERR on a snapshot write
    new_context(2);
    send_snapshot();
    send_journal(2, PAGE_SLOTS, 16);
    send_bad_page("crc");
    begin_replay(1'b0);
    u_dram.error_resp = RESP_DECERR;
    u_dram.error_countdown_snapshot = int'(random_range(10, 400));
    run_replay(100000, 1'b1);
    u_dram.error_countdown_snapshot = -1;

    // An error in the flush after a torn page turns TORN into WRITE_ERROR
    new_context(1);
    send_snapshot();
    send_journal(4, PAGE_SLOTS, 16);
    torn_end = stream_log.size();
    send_bad_page("crc");
    torn_end += PAGE_BEATS;
    begin_replay(1'b1);
    wait_accepted(torn_end);
    wait_core(20);
    u_dram.error_resp = RESP_SLVERR;
    u_dram.error_countdown_bank = 0;
    run_replay(100000, 1'b1);
    u_dram.error_countdown_bank = -1;

    // No errors, slow and reordered responses
    u_dram.awready_percent = 20;
    u_dram.wready_percent = 30;
    u_dram.latency_min = 96;
    u_dram.latency_max = 400;
    new_context(1);
    send_snapshot();
    send_journal(4, PAGE_SLOTS, 16);
    send_bad_page("epoch");
    begin_replay(1'b0);
    run_replay(150000);

    u_dram.awready_percent = 100;
    u_dram.wready_percent = 100;
    u_dram.latency_min = 96;
    u_dram.latency_max = 96;
    u_dram.reorder = 1'b0;
  endtask

  // REGISTERS AND PASS-THROUGH
  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] cycles_first;
    logic [31:0] cycles_second;
    longint unsigned ctl_first;
    longint unsigned ctl_second;
    logic [7:0] unmapped [$];
    jre_page page;
    bit done;
    watchdog_ns = 200000.0;
    u_pt.send_percent = 90;

    // Reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'd0);
    reg_expect(REG_STATUS, {25'd0, 3'd0, 1'b0, 1'b0, 2'd0}, 32'hFFFF_FFFB);
    reg_expect(REG_IRQ, 32'd0);
    reg_expect(REG_TABLE_BASE_LO, 32'd0);
    reg_expect(REG_TABLE_BASE_HI, 32'd0);
    reg_expect(REG_SNAP_PAGES, 32'd0);
    reg_expect(REG_LAST_SEQ, 32'd0);
    reg_expect(REG_WRITE_ERRORS, 32'd0);
    reg_expect(REG_CNT_RECORDS, 32'd0);
    reg_expect(REG_CNT_PAGES, 32'd0);
    reg_expect(REG_CNT_EVICTIONS, 32'd0);
    reg_expect(REG_STAMP_LAST_APPLY, 32'd0);
    reg_expect(REG_STAMP_JOURNAL_START, 32'd0);
    reg_expect(REG_LAT_LAST, 32'd0);
    reg_expect(REG_LAT_MAX, 32'd0);
    reg_expect(REG_CNT_BUFFER_FULL, 32'd0);
    reg_expect(REG_CNT_DROPPED, 32'd0);
    wait_ready();

    // Read and write fields
    for (int trial = 0; trial < 4; trial++) begin
      pattern = trial == 0 ? 32'hFFFF_FFFF : random32();
      reg_write(REG_TABLE_BASE_LO, pattern);
      reg_expect(REG_TABLE_BASE_LO, pattern & 32'hFFFF_FFF0);
      reg_write(REG_TABLE_BASE_HI, pattern);
      reg_expect(REG_TABLE_BASE_HI, pattern & 32'h0000_00FF);
      reg_write(REG_SNAP_PAGES, pattern);
      reg_expect(REG_SNAP_PAGES, pattern & 32'h00FF_FFFF);
      reg_write(REG_CTRL, pattern & 32'hFFFF_FFFE);
      reg_expect(REG_CTRL, pattern & 32'h0000_0002);
    end

    // Byte strobes
    for (int trial = 0; trial < 6; trial++) begin
      logic [31:0] prior;
      logic [31:0] merged;
      logic [3:0] strobe;
      prior = random32() & 32'hFFFF_FFF0;
      pattern = random32();
      strobe = 4'(random32());
      reg_write(REG_TABLE_BASE_LO, prior);
      reg_write(REG_TABLE_BASE_LO, pattern, strobe);
      for (int lane = 0; lane < 4; lane++) begin
        merged[8*lane +: 8] = strobe[lane] ? pattern[8*lane +: 8] : prior[8*lane +: 8];
      end
      reg_expect(REG_TABLE_BASE_LO, merged & 32'hFFFF_FFF0);
      reg_write(REG_SNAP_PAGES, 32'h0012_3456);
      reg_write(REG_SNAP_PAGES, pattern, strobe);
      for (int lane = 0; lane < 4; lane++) begin
        merged[8*lane +: 8] = strobe[lane] ? pattern[8*lane +: 8] : 8'(32'h0012_3456 >> (8 * lane));
      end
      reg_expect(REG_SNAP_PAGES, merged & 32'h00FF_FFFF);
    end

    // Addresses outside the map answer SLVERR, read zero and write nothing
    reg_write(REG_TABLE_BASE_LO, 32'hA5A5_A5A0);
    reg_write(REG_TABLE_BASE_HI, 32'h0000_005A);
    reg_write(REG_SNAP_PAGES, 32'h0000_0003);
    reg_write(REG_CTRL, 32'h0000_0000);
    unmapped = '{8'h24, 8'h28, 8'h2C, 8'h30, 8'h38, 8'h3C, 8'h68, 8'h6C, 8'h80, 8'hC0, 8'hFC};
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], random32() | 32'h1, 4'hF, RESP_SLVERR);
      reg_read(unmapped[index], value, RESP_SLVERR);
      if (value != 32'd0) begin
        fail($sformatf("unmapped address %h reads %h", unmapped[index], value));
      end
    end

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_LAST_SEQ, 32'hFFFF_FFFF);
    reg_write(REG_CNT_RECORDS, 32'hFFFF_FFFF);
    reg_write(REG_LAT_MAX, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'd0, 32'hFFFF_FFFB);
    reg_expect(REG_LAST_SEQ, 32'd0);
    reg_expect(REG_CNT_RECORDS, 32'd0);
    reg_expect(REG_LAT_MAX, 32'd0);
    reg_expect(REG_TABLE_BASE_LO, 32'hA5A5_A5A0);
    reg_expect(REG_TABLE_BASE_HI, 32'h0000_005A);
    reg_expect(REG_SNAP_PAGES, 32'h0000_0003);
    reg_expect(REG_CTRL, 32'h0000_0000);

    // A read and a write outstanding together
    fork
      reg_write(REG_TABLE_BASE_LO, 32'h1357_9BD0);
      reg_expect(REG_ID, ID_VALUE);
    join
    fork
      reg_expect(REG_TABLE_BASE_LO, 32'h1357_9BD0);
      reg_write(REG_SNAP_PAGES, 32'h0000_0007);
    join
    reg_expect(REG_SNAP_PAGES, 32'h0000_0007);

    // DONE, the interrupt and W1C with a CONFIG_ERROR start
    reg_write(REG_SNAP_PAGES, 32'd0);
    reg_write(REG_CTRL, 32'h1);
    wait_done(2000, done);
    reg_expect(REG_STATUS, {25'd0, 3'(END_CONFIG_ERROR), 1'b0, 1'b0, 2'(STATE_DONE)}, 32'hFFFF_FFFB);
    reg_expect(REG_IRQ, 32'd1);
    wait_ctl(2);
    if (irq) begin
      fail("irq high with IRQ_EN clear");
    end
    reg_write(REG_CTRL, 32'h2);
    wait_ctl(2);
    if (!irq) begin
      fail("irq low with IRQ.DONE and IRQ_EN set");
    end
    reg_write(REG_IRQ, 32'h0);
    reg_expect(REG_IRQ, 32'd1);
    reg_write(REG_IRQ, 32'hFFFF_FFFE);
    reg_expect(REG_IRQ, 32'd1);
    reg_write(REG_IRQ, 32'h1);
    reg_expect(REG_IRQ, 32'd0);
    wait_ctl(2);
    if (irq) begin
      fail("irq high after IRQ.DONE was cleared");
    end
    reg_write(REG_CTRL, 32'h0);

    // START while busy is ignored, and counters run on clk_core
    new_context(1);
    send_snapshot();
    send_journal(10, PAGE_SLOTS, 20);
    send_bad_page("seq_repeat");
    u_source.gap_percent = 60;
    begin_replay(1'b1);
    wait_accepted(PAGE_BEATS + 40);
    reg_write(REG_CTRL, 32'h3);
    reg_expect(REG_STATUS, {30'd0, 2'(STATE_BUSY)}, 32'h0000_0003);
    reg_read(REG_CNT_RECORDS, first);
    ctl_first = ctl_cycle;
    reg_read(REG_CNT_CYCLES, cycles_first);
    wait_ctl(40);
    reg_read(REG_CNT_CYCLES, value);
    if (value != cycles_first) begin
      fail($sformatf("CNT_CYCLES moved from %0d to %0d without a new snapshot", cycles_first, value));
    end
    wait_ctl(100);
    reg_read(REG_CNT_RECORDS, second);
    ctl_second = ctl_cycle;
    reg_read(REG_CNT_CYCLES, cycles_second);
    value = 32'(2 * (ctl_second - ctl_first));
    if (cycles_second - cycles_first > value + 8 || cycles_second - cycles_first + 8 < value) begin
      fail($sformatf("CNT_CYCLES rose by %0d over %0d clk_ctl cycles", cycles_second - cycles_first,
                     ctl_second - ctl_first));
    end
    run_replay(100000);
    u_source.gap_percent = 0;
    if (u_pt.beats_received < 100) begin
      fail($sformatf("only %0d pass-through beats seen", u_pt.beats_received));
    end
  endtask

  // RESETS ALONE
  task automatic run_reset_alone();
    logic [39:0] old_base;
    int old_pages;
    int accepted_before;
    int reads_done;
    logic [31:0] value;
    logic [1:0] resp;
    bit completed;
    watchdog_ns = 300000.0;

    // Core reset in mid-traffic at its minimum length, with register reads during it
    new_context(1);
    send_snapshot();
    send_journal(20, PAGE_SLOTS, 18);
    send_bad_page("crc");
    begin_replay(1'b1);
    wait_accepted(6 * PAGE_BEATS);
    while (u_dram.in_flight() == 0) begin
      @(posedge clk_core);
    end
    old_base = table_base;
    old_pages = snap_pages;
    reads_done = 0;
    fork
      begin
        @(posedge clk_core);
        #(period_ns * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0));
        rst_core_n = 1'b0;
        core_reset_count++;
        #(4.0 * period_ns);
        rst_core_n = 1'b1;
        check_aborted();

        // First cycle after release: a beat offered and a register read
        new_context(1);
        send_snapshot();
        send_journal(3, 200, 18);
        send_bad_page("seq_skip");
        accepted_before = u_source.accepted;
        u_axil.read(REG_STATUS, value, resp, completed);
        if (!completed || resp != RESP_OKAY || value[1:0] != 2'(STATE_IDLE)) begin
          fail($sformatf("STATUS %h (response %0d) in the first read after the core reset", value, resp));
        end
      end
      begin
        wait_ctl(1);
        for (int read = 0; read < 4; read++) begin
          u_axil.read(REG_ID, value, resp, completed);
          if (completed && (resp != RESP_OKAY || value != ID_VALUE)) begin
            fail($sformatf("ID read %h, response %0d, around the core reset", value, resp));
          end
          reads_done++;
        end
      end
    join
    reg_expect(REG_TABLE_BASE_LO, old_base[31:0]);
    reg_expect(REG_TABLE_BASE_HI, {24'd0, old_base[39:32]});
    reg_expect(REG_SNAP_PAGES, old_pages);
    reg_expect(REG_CTRL, 32'h2);
    wait_ready();
    if (u_source.accepted != accepted_before) begin
      fail("the stream was taken after a core reset without START");
    end
    begin_replay(1'b1);
    run_replay(60000);

    // Control reset alone in mid-traffic: the replay goes on
    new_context(1);
    send_snapshot();
    send_journal(10, PAGE_SLOTS, 18);
    send_bad_page("epoch");
    begin_replay(1'b1);
    wait_accepted(4 * PAGE_BEATS);
    fork
      u_axil.write(REG_TABLE_BASE_LO, 32'h5555_5550, 4'hF, resp, completed);
      pulse_ctl_reset(2);
    join
    irq_enable = 1'b0;
    fork
      reg_expect(REG_TABLE_BASE_LO, 32'd0);
      reg_write(REG_CTRL, 32'h2);
    join
    irq_enable = 1'b1;
    reg_expect(REG_TABLE_BASE_HI, 32'd0);
    reg_expect(REG_SNAP_PAGES, 32'd0);
    reg_expect(REG_STATUS, {30'd0, 2'(STATE_BUSY)}, 32'h0000_0003);

    // Pass-through reset alone, twice, while the replay runs
    for (int pulse = 0; pulse < 2; pulse++) begin
      wait_core(int'(random_range(50, 400)));
      pulse_pt_reset(2);
    end
    run_replay(100000);

    sweep_command_reset();

    // A longer core reset with register traffic throughout
    new_context(1);
    send_snapshot();
    send_journal(4, PAGE_SLOTS, 18);
    send_bad_page("crc");
    begin_replay(1'b0);
    wait_accepted(3 * PAGE_BEATS);
    fork
      pulse_core_reset(24);
      begin
        for (int read = 0; read < 12; read++) begin
          u_axil.read(REG_STATUS, value, resp, completed);
        end
      end
    join
    check_aborted();
    new_context(1);
    send_snapshot();
    send_journal(2, 100, 18);
    send_bad_page("crc");
    begin_replay(1'b0);
    run_replay(60000);
    if (u_pt.beats_received < 100) begin
      fail($sformatf("only %0d pass-through beats seen", u_pt.beats_received));
    end

    // Core and control resets in each cycle of the crossings
    sweep_start(0);
    sweep_start(1);
    sweep_done(0);
    sweep_done(1);
  endtask

  // A control reset in each cycle after a snapshot read or a START is taken,
  // while a replay runs. The core must go on with its replay, refuse the
  // START and keep its counters, and the next snapshot must be whole.
  task automatic sweep_command_reset();
    logic [31:0] value;
    logic [1:0] resp;
    bit completed;
    int aw_before;
    int w_before;
    int ar_before;
    int state;
    int end_reason;
    bit ready;
    counters_t counters;
    logic [31:0] cycles_before;
    new_context(1);
    send_snapshot();
    send_journal(12, PAGE_SLOTS, 18);
    send_bad_page("crc");
    u_source.gap_percent = 60;
    begin_replay(1'b1);
    wait_accepted(PAGE_BEATS + 40);
    cycles_before = 32'd0;
    for (int delay = 0; delay < 8; delay++) begin
      for (int command = 0; command < 2; command++) begin
        aw_before = u_axil.aw_count;
        w_before = u_axil.w_count;
        ar_before = u_axil.ar_count;
        fork
          begin
            if (command == 0) begin
              u_axil.read(REG_CNT_RECORDS, value, resp, completed);
            end
            else begin
              u_axil.write(REG_CTRL, 32'h3, 4'hF, resp, completed);
            end
          end
          begin
            if (command == 0) begin
              while (u_axil.ar_count == ar_before) begin
                @(posedge clk_core);
              end
            end
            else begin
              while (u_axil.aw_count == aw_before || u_axil.w_count == w_before) begin
                @(posedge clk_core);
              end
            end
            wait_core(delay);
            pulse_ctl_reset(2);
          end
        join

        // Register view cleared, replay still running, counters later than before
        reg_expect(REG_CTRL, 32'd0);
        read_status(state, end_reason, ready);
        if (state != STATE_BUSY) begin
          fail($sformatf("STATUS.STATE %0d after a control reset %0d cycles into a %s", state, delay,
                         command == 0 ? "snapshot read" : "START"));
        end
        read_counters(counters);
        if (counters.cycles <= cycles_before || counters.cycles > core_cycle - start_cycle + 8) begin
          fail($sformatf("CNT_CYCLES %0d after a control reset, previous snapshot %0d, %0d cycles since START",
                         counters.cycles, cycles_before, core_cycle - start_cycle));
        end
        if (counters.records > 12 * PAGE_SLOTS || counters.stamp_last_apply > counters.cycles) begin
          fail($sformatf("snapshot after a control reset: CNT_RECORDS %0d, STAMP_LAST_APPLY %0d, CNT_CYCLES %0d",
                         counters.records, counters.stamp_last_apply, counters.cycles));
        end
        cycles_before = counters.cycles;
      end
    end
    irq_enable = 1'b0;
    reg_write(REG_CTRL, 32'h2);
    irq_enable = 1'b1;
    u_source.gap_percent = 0;
    run_replay(100000);
  endtask

  // RESETS TOGETHER
  // Applies one reset of a given kind: 0 core, 1 control, 2 all three
  task automatic apply_reset(int kind);
    case (kind)
      0: pulse_core_reset(4);
      1: pulse_ctl_reset(2);
      default: begin
        fork
          pulse_core_reset(4);
          begin
            #(real'(random_below(3000)) / 1000.0);
            pulse_ctl_reset(2);
          end
          begin
            #(real'(random_below(3000)) / 1000.0);
            pulse_pt_reset(2);
          end
        join
      end
    endcase
  endtask

  // After a reset of the given kind in a replay's START or DONE: the engine
  // is idle, or it ran the replay to a clean end.
  task automatic settle_after_reset(int kind);
    int state;
    int end_reason;
    bit ready;
    bit done;
    if (kind != 1) begin
      check_aborted();
      read_status(state, end_reason, ready);
      if (state != STATE_IDLE) begin
        fail($sformatf("STATUS.STATE %0d after a core reset", state));
      end
      u_source.flush();
      return;
    end
    irq_enable = 1'b0;
    wait_core(300);
    read_status(state, end_reason, ready);
    if (state == STATE_IDLE) begin
      note("START lost to the control reset");
      if (u_source.accepted != 0) begin
        fail("stream taken although the START was lost to the control reset");
      end
      u_source.flush();
      return;
    end
    wait_done(60000, done);
    if (!done) begin
      u_source.flush();
      return;
    end
    read_status(state, end_reason, ready);
    if (end_reason == END_CONFIG_ERROR) begin
      note("START took the configuration cleared by the control reset");
      u_source.flush();
      if (u_dram.line_written.size() != 0 || u_dram.bank_aw_count != 0) begin
        fail("writes after a START that took the cleared configuration");
      end
      reg_write(REG_IRQ, 32'h1);
      return;
    end
    request_check(1, 1'b0);
  endtask

  // A reset of the given kind in each cycle of the START command's crossing
  // to clk_core, with a snapshot page and a stale page waiting
  task automatic sweep_start(int kind);
    int aw_before;
    int w_before;
    logic [1:0] resp;
    bit completed;
    for (int delay = 0; delay < 10; delay++) begin
      new_context(1);
      send_snapshot();
      send_bad_page("seq_repeat");
      wait_ready();
      u_dram.clear(table_base);
      reg_write(REG_TABLE_BASE_LO, table_base[31:0]);
      reg_write(REG_TABLE_BASE_HI, {24'd0, table_base[39:32]});
      reg_write(REG_SNAP_PAGES, snap_pages);
      u_source.accepted = 0;
      start_cycle = core_cycle;
      irq_enable = 1'b1;
      replay_count++;
      aw_before = u_axil.aw_count;
      w_before = u_axil.w_count;
      fork
        u_axil.write(REG_CTRL, 32'h3, 4'hF, resp, completed);
        begin
          while (u_axil.aw_count == aw_before || u_axil.w_count == w_before) begin
            @(posedge clk_core);
          end
          wait_core(delay);
          apply_reset(kind);
        end
      join
      settle_after_reset(kind);
    end
  endtask

  // The same for a CONFIG_ERROR end crossing back to clk_ctl; the engine
  // must take the next START whatever the reset cut
  task automatic sweep_done(int kind);
    int aw_before;
    int w_before;
    logic [1:0] resp;
    bit completed;
    bit done;
    for (int delay = 0; delay < 10; delay++) begin
      wait_ready();
      stream_log.delete();
      snap_pages = 0;
      u_dram.clear(table_base);
      reg_write(REG_SNAP_PAGES, 32'd0);
      aw_before = u_axil.aw_count;
      w_before = u_axil.w_count;
      fork
        u_axil.write(REG_CTRL, 32'h3, 4'hF, resp, completed);
        begin
          while (u_axil.aw_count == aw_before || u_axil.w_count == w_before) begin
            @(posedge clk_core);
          end
          wait_core(delay);
          apply_reset(kind);
        end
      join

      wait_ready();
      reg_write(REG_IRQ, 32'h1);
      reg_write(REG_SNAP_PAGES, 32'd0);
      reg_write(REG_CTRL, 32'h3);
      wait_done(5000, done);
      reg_expect(REG_STATUS, {25'd0, 3'(END_CONFIG_ERROR), 1'b0, 1'b0, 2'(STATE_DONE)}, 32'h0000_0073);
      reg_expect(REG_IRQ, 32'd1);
      wait_ctl(2);
      if (!irq) begin
        fail("irq low after a CONFIG_ERROR end with IRQ_EN set");
      end
      reg_write(REG_IRQ, 32'h1);
      if (u_dram.line_written.size() != 0) begin
        fail("writes after a CONFIG_ERROR start");
      end
    end
  endtask

  task automatic run_reset_together();
    watchdog_ns = 400000.0;

    // From a random point of a replay, all three at their minimum lengths
    new_context(1);
    send_snapshot();
    send_journal(8, PAGE_SLOTS, 18);
    send_bad_page("crc");
    begin_replay(1'b1);
    wait_core(int'(random_range(300, 3000)));
    apply_reset(2);
    check_aborted();
    u_source.flush();
    reg_expect(REG_TABLE_BASE_LO, 32'd0);
    reg_expect(REG_TABLE_BASE_HI, 32'd0);
    reg_expect(REG_SNAP_PAGES, 32'd0);
    reg_expect(REG_CTRL, 32'd0);
    reg_expect(REG_IRQ, 32'd0);
    reg_expect(REG_STATUS, 32'd0, 32'h0000_0003);
    new_context(1);
    send_snapshot();
    send_journal(2, 200, 18);
    send_bad_page("seq_skip");
    begin_replay(1'b1);
    run_replay(60000);

    sweep_start(2);
    sweep_done(2);
  endtask

  // ONE BANK AND OVERWRITTEN WORDS
  task automatic run_single_bank();
    jre_page page;
    logic [31:0] lines [$];
    watchdog_ns = 300000.0;

    // Bank 0's cache full of dirty lines, on LPNs of all 32 bits, so that
    // every line bit of every coalescing entry carries a one in some
    // eviction (the other runs keep to 22 bits)
    new_context(1);
    send_snapshot();
    for (int number = 0; number < 2; number++) begin
      page = journal_page();
      for (int slot = 0; slot < PAGE_SLOTS; slot++) begin
        logic [31:0] lpn;
        lpn = random_lpn_in_bank(0, 32);
        page.add_record(lpn, random_ppa());
        lines.push_back(lpn);
      end
      send_page(page);
    end

    // A full page on 127 lines of bank 0
    page = journal_page();
    for (int index = 0; index < PAGE_SLOTS / 4; index++) begin
      logic [31:0] lpn;
      lpn = random_lpn_in_bank(0, 22) & ~32'd3;
      for (int entry = 0; entry < 4; entry++) begin
        page.add_record(lpn | entry, random_ppa());
      end
      lines.push_back(lpn);
    end
    send_page(page);

    // Pages with nothing for bank 0
    for (int number = 0; number < 12; number++) begin
      page = journal_page();
      for (int slot = 0; slot < 300; slot++) begin
        page.add_record(random_lpn_in_bank(int'(random_range(1, 7)), 22), random_ppa());
      end
      send_page(page);
    end

    // The same lines again once bank 0's staging FIFO has wrapped
    for (int number = 0; number < 3; number++) begin
      page = journal_page();
      for (int slot = 0; slot < PAGE_SLOTS; slot++) begin
        logic [31:0] lpn;
        lpn = lines[random_below(lines.size())];
        lpn[1:0] = 2'(random32());
        page.add_record(lpn, random_ppa());
      end
      send_page(page);
    end
    send_bad_page("seq_repeat");
    begin_replay(1'b1);
    run_replay(150000);

    // Six lines for each of four sets of bank 3, so ways are replaced and
    // lines evicted and allocated again many times
    new_context(1);
    send_snapshot();
    lines.delete();
    for (int set = 0; set < 4; set++) begin
      for (int way = 0; way < 6; way++) begin
        logic [29:0] line;
        line = 30'(random32()) & 30'h0003_FFFF;
        line[10:3] = 8'(set * 37);
        line[2:0] = line[13:11] ^ 3'd3;
        lines.push_back({line, 2'b00});
      end
    end
    for (int number = 0; number < 4; number++) begin
      page = journal_page();
      for (int slot = 0; slot < PAGE_SLOTS; slot++) begin
        logic [31:0] lpn;
        lpn = lines[random_below(lines.size())];
        lpn[1:0] = 2'(random32());
        page.add_record(lpn, random_ppa());
      end
      send_page(page);
    end
    send_bad_page("crc");
    begin_replay(1'b0);
    run_replay(150000);
  endtask

  // HOT PAGES
  // Records on 127 lines of one bank, four to a line
  function automatic jre_page hot_page(int bank, int count);
    jre_page page;
    bit taken [int unsigned];
    page = journal_page();
    while (page.lpn.size() < count) begin
      logic [31:0] lpn;
      lpn = random_lpn_in_bank(bank, 22) & ~32'd3;
      if (!taken.exists(lpn[31:2])) begin
        taken[lpn[31:2]] = 1'b1;
        for (int entry = 0; entry < 4 && page.lpn.size() < count; entry++) begin
          page.add_record(lpn | entry, random_ppa());
        end
      end
    end
    return page;
  endfunction

  // Trailer taken, then DONE with TORN at the next page
  task automatic finish_hot_replay(int trailer, logic [31:0] last_seq, int take_limit, int done_limit);
    int state;
    int end_reason;
    bit ready;
    bit done;
    wait_accepted(trailer + 1, take_limit);
    wait_done(done_limit, done);

    // A hung engine takes no START, so the resets clear it for the next replay
    if (!done) begin
      u_source.flush();
      apply_reset(2);
      return;
    end
    request_check(1, 1'b0);

    read_status(state, end_reason, ready);
    if (end_reason != END_TORN) begin
      fail($sformatf("END_REASON %0d after the page behind the hot page, expected TORN", end_reason));
    end
    reg_expect(REG_LAST_SEQ, last_seq);
  endtask

  task automatic run_hot_page();
    jre_page short_page;
    jre_page page;
    int bank;
    int pause;
    int trailer;
    watchdog_ns = 80000.0;

    // 508 records with a source pause before the trailer, then 507
    for (int count = PAGE_SLOTS; count >= PAGE_SLOTS - 1; count--) begin
      new_context(1);
      send_snapshot();
      bank = count == PAGE_SLOTS ? 0 : int'(random_range(1, 7));
      page = hot_page(bank, count);
      pause = int'(random_range(2, 20));
      send_page(page, 0, pause);
      trailer = stream_log.size() - 1;
      send_bad_page("crc");
      note($sformatf("%0d records in bank %0d, source pause of %0d cycles before the trailer", count, bank, pause));
      begin_replay(1'b0);
      finish_hot_replay(trailer, page.seq, 2000, 10000);
    end

    // 35 records in bank 3, then at once 508 on 127 lines of bank 3
    new_context(1);
    send_snapshot();
    short_page = journal_page();
    page = hot_page(3, PAGE_SLOTS);
    for (int record = 0; record < 35; record++) begin
      if (record % 3 == 0) begin
        short_page.add_record(page.lpn[random_below(PAGE_SLOTS)], random_ppa());
      end
      else begin
        short_page.add_record(random_lpn_in_bank(3, 22), random_ppa());
      end
    end
    send_page(short_page);
    send_page(page);
    trailer = stream_log.size() - 1;
    send_bad_page("crc");
    note("35 records in bank 3, then at once 508 records in bank 3");
    begin_replay(1'b0);
    finish_hot_replay(trailer, page.seq, 3000, 12000);
  endtask

  // TEST MODE
  // With test_mode high every reset synchronizer passes its port straight
  // through, so each domain leaves reset with its port and not two or three
  // edges later. The engine is kept idle, because with every clock gate open
  // a replay has no defined result, so only the reset gating is judged.
  task automatic check_core_release(bit bypassed);
    #0.01;
    if (m_axi_bready != bypassed) begin
      fail($sformatf("m_axi_bready %0d just after rst_core_n released with test_mode %0d", m_axi_bready, test_mode));
    end
  endtask

  task automatic check_ctl_release(bit bypassed);
    #0.01;
    if ({s_axil_awready, s_axil_wready, s_axil_arready} != {3{bypassed}}) begin
      fail($sformatf("AXI4-Lite readies %b just after rst_ctl_n released with test_mode %0d",
                     {s_axil_awready, s_axil_wready, s_axil_arready}, test_mode));
    end
  endtask

  task automatic assert_all_resets();
    @(posedge clk_core);
    #(period_ns * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0));
    rst_core_n = 1'b0;
    rst_ctl_n = 1'b0;
    rst_pt_n = 1'b0;
    wait_core(8);
  endtask

  task automatic run_test_mode();
    int released;
    watchdog_ns = 300000.0;

    // Functional release for comparison: the synchronizers hold each domain
    assert_all_resets();
    rst_pt_n = 1'b1;
    pulse_core_reset(4);
    check_core_release(1'b0);
    wait_ctl(4);
    pulse_ctl_reset(2);
    check_ctl_release(1'b0);
    wait_ready();

    // Into test mode under every reset, so no gate opens under traffic
    assert_all_resets();
    test_mode = 1'b1;
    wait_core(4);
    @(posedge clk_core);
    #(period_ns * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0));
    rst_core_n = 1'b1;
    check_core_release(1'b1);
    wait_ctl(4);
    @(posedge clk_ctl);
    #(2.0 * period_ns * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0));
    rst_ctl_n = 1'b1;
    check_ctl_release(1'b1);
    reg_expect(REG_ID, ID_VALUE);
    released = u_pt.release_beats;
    @(posedge clk_pt);
    #(pt_period_ns * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0));
    rst_pt_n = 1'b1;

    // Each reset alone at its minimum length, three times each
    for (int pulse = 0; pulse < 9; pulse++) begin
      wait_core(int'(random_range(20, 60)));
      case (pulse % 3)
        0: begin
          pulse_core_reset(4);
          check_core_release(1'b1);
        end
        1: begin
          pulse_ctl_reset(2);
          check_ctl_release(1'b1);
          reg_expect(REG_ID, ID_VALUE);
        end
        default: pulse_pt_reset(2);
      endcase
    end
    wait_core(20);
    if (u_pt.release_beats <= released) begin
      fail("no pass-through beat was offered in the first cycle after a reset in test mode");
    end
    note($sformatf("test mode: %0d pass-through beats offered in the first cycle after release",
                   u_pt.release_beats - released));

    // Back to functional mode under every reset, then a short replay
    assert_all_resets();
    test_mode = 1'b0;
    wait_core(4);
    rst_pt_n = 1'b1;
    #(0.3 * period_ns);
    rst_ctl_n = 1'b1;
    #(0.4 * period_ns);
    rst_core_n = 1'b1;
    check_core_release(1'b0);
    new_context(1);
    send_snapshot();
    send_journal(2, 200, 18);
    send_bad_page("seq_skip");
    begin_replay(1'b1);
    run_replay(60000);

    // Buffer entries of every bank
    for (int bank = 0; bank < 8; bank++) begin
      check_buffer_in_test_mode(bank);
    end
  endtask

  // BUFFER ENTRIES IN TEST MODE
  // One bank's flush runs against a stalled DRAM until the eviction chain and
  // every buffer entry are full. Each window of test mode then loads every
  // waiting entry from the eviction bus, so the line allocated second to last
  // before the window must never reach the DRAM. At most 12 of the 16 held
  // lines fit in the chain, so that line is always still in its entry.
  // Seventeen writes between windows move it on by one entry, and sixteen
  // windows cover them all.
  localparam int WINDOWS = 16;
  localparam int WINDOW_STEP = 17;
  localparam int BUFFER_ENTRIES = 16;

  // The master's output register reloads in test mode as well, so AW and W
  // may change under the stall and the DRAM model's hold rules are lifted.
  task automatic test_mode_window();
    u_dram.hold_rules = 1'b0;
    @(posedge clk_core);
    #(period_ns * 0.25);
    test_mode = 1'b1;
    wait_core(4);
    #(period_ns * 0.25);
    test_mode = 1'b0;
    wait_core(2);
    u_dram.hold_rules = 1'b1;
  endtask

  task automatic check_buffer_in_test_mode(int bank);
    jre_page page;
    logic [29:0] lines [$];
    logic [31:0] values [$];
    int entries [$];
    int total;
    int last_window;
    int state;
    int end_reason;
    bit ready;
    bit done;
    counters_t counters;
    longint unsigned begin_cycle;
    last_window = BUFFER_ENTRIES + WINDOW_STEP * (WINDOWS - 1);

    // Two lines in each set from 0 on, so the flush evicts them in page order
    new_context(1);
    send_snapshot();
    page = journal_page();
    for (int set = 0; lines.size() < last_window + 24; set++) begin
      for (int way = 0; way < 2; way++) begin
        logic [29:0] line;
        line = 30'(random32());
        line[29] = 1'b1;
        line[13:11] = 3'(way);
        line[10:3] = 8'(set);
        line[2:0] = 3'(bank) ^ line[13:11];
        lines.push_back(line);
        entries.push_back(int'(random_below(4)));
        values.push_back(random32());
        page.add_record({line, 2'(entries[$])}, values[$]);
      end
    end
    total = lines.size();
    send_page(page);
    send_bad_page("seq_repeat");

    // Only the snapshot's writes pass before the stall
    u_dram.aw_budget = SNAP_ENTRIES / 4;
    u_dram.w_budget = SNAP_ENTRIES / 4;
    begin_replay(1'b0);
    begin_cycle = core_cycle;
    while (!(m_axi_awvalid && m_axi_awid == 4'(bank)) && core_cycle - begin_cycle < 20000) begin
      @(posedge clk_core);
    end
    if (!m_axi_awvalid) begin
      fail($sformatf("bank %0d offered no eviction within 20000 cycles", bank));
    end
    wait_core(400);

    for (int window = 0; window < WINDOWS; window++) begin
      test_mode_window();
      if (window == WINDOWS - 1) begin
        break;
      end
      u_dram.aw_budget = WINDOW_STEP;
      u_dram.w_budget = WINDOW_STEP;
      begin_cycle = core_cycle;
      while (u_dram.bank_b_count < WINDOW_STEP * (window + 1) && core_cycle - begin_cycle < 5000) begin
        @(posedge clk_core);
      end
      wait_core(150);
    end
    u_dram.aw_budget = -1;
    u_dram.w_budget = -1;

    wait_done(20000, done);
    u_source.flush();
    if (!done) begin
      return;
    end
    read_status(state, end_reason, ready);
    if (end_reason != END_STALE) begin
      fail($sformatf("END_REASON %0d after the test-mode windows of bank %0d, expected %0d", end_reason, bank,
                     END_STALE));
    end
    read_counters(counters);
    if (u_dram.bank_aw_count != total || counters.evictions != total) begin
      fail($sformatf("bank %0d evicted %0d lines (CNT_EVICTIONS %0d), expected %0d", bank, u_dram.bank_aw_count,
                     counters.evictions, total));
    end

    // Lines that waited through a window are lost
    for (int window = 0; window < WINDOWS; window++) begin
      int index;
      longint unsigned line;
      index = BUFFER_ENTRIES + WINDOW_STEP * window - 2;
      line = longint'(table_base[39:4]) + longint'(lines[index]);
      if (u_dram.line_written.exists(line)) begin
        fail($sformatf("line %h of bank %0d waited in the buffer through test mode and still reached the DRAM",
                       lines[index], bank));
      end
    end

    // Lines allocated after the last window are written as sent
    for (int index = last_window; index < total; index++) begin
      longint unsigned line;
      line = longint'(table_base[39:4]) + longint'(lines[index]);
      if (!u_dram.line_written.exists(line) || u_dram.line_written[line][4*entries[index] +: 4] != 4'hF ||
          u_dram.line_data[line][32*entries[index] +: 32] != values[index]) begin
        fail($sformatf("line %h of bank %0d, allocated after test mode, did not reach the DRAM as sent", lines[index],
                       bank));
      end
    end
    note($sformatf("bank %0d: %0d test-mode windows over a full buffer, %0d lines evicted", bank, WINDOWS,
                   u_dram.bank_aw_count));
  endtask

  // MAIN
  initial begin
    string name;
    real value;
    if ($value$plusargs("test=%s", name)) begin
      test_name = name;
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", value)) begin
      period_ns = value;
    end
    random_seed(seed);
    pt_phase_ns = 0.05 + 0.9 * real'(random_below(1000)) / 1000.0;
    $display("RUN %s seed %0d clk_core %0.3f ns clk_ctl %0.3f ns clk_pt %0.3f ns", test_name, seed, period_ns,
             2.0 * period_ns, pt_period_ns);

    // CRC32C against its check value
    if (crc32c_string("123456789") != 32'hE306_9283) begin
      fail($sformatf("CRC32C of \"123456789\" is %h, expected e3069283", crc32c_string("123456789")));
    end
    for (int trial = 0; trial < 64; trial++) begin
      logic [31:0] state;
      logic [7:0] data;
      state = random32();
      data = 8'(random32());
      if (crc32c_update(state, data) != crc32c_byte(state, data)) begin
        fail("table CRC32C differs from the bit-level function");
      end
    end

    // Power-on reset
    #0.1;
    rst_core_n = 1'b0;
    rst_ctl_n = 1'b0;
    rst_pt_n = 1'b0;
    #(8.0 * period_ns);
    rst_pt_n = 1'b1;
    #(0.3 * period_ns);
    rst_ctl_n = 1'b1;
    #(0.4 * period_ns);
    rst_core_n = 1'b1;
    wait_core(4);

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "latency": run_latency();
      "torn": run_torn();
      "snapshot": run_snapshot();
      "wrerr": run_wrerr();
      "regs": run_regs();
      "reset_alone": run_reset_alone();
      "reset_together": run_reset_together();
      "single_bank": run_single_bank();
      "hot_page": run_hot_page();
      "test_mode": run_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_ctl(8);
    if (u_axil.outstanding() != 0) begin
      fail($sformatf("%0d AXI4-Lite transfers accepted but not answered", u_axil.outstanding()));
    end
    finish_run();
  end

  // Watchdog
  initial begin
    #1;
    while ($realtime < watchdog_ns) begin
      #1000;
    end
    fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
    finish_run();
  end

endmodule
