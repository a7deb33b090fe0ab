`timescale 1ns/1ps

module tb_csr;

  import jre_pkg::*;

  logic        clk_core = 1'b0;
  logic        clk_ctl = 1'b0;
  logic        rst_ctl_n = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        core_rst_n;
  logic        test_mode = 1'b0;

  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        irq;

  logic        cmd_start;
  logic [39:4] cfg_table_base;
  logic [23:0] cfg_snap_pages;

  logic [1:0]  st_state = STATE_IDLE;
  logic [2:0]  st_end_reason = END_NONE;
  logic [31:0] st_last_seq = '0;
  logic        st_ready = 1'b1;
  logic [7:0]  evt_record_applied = '0;
  logic        evt_page_applied = 1'b0;
  logic        evt_page_dropped = 1'b0;
  logic        evt_eviction = 1'b0;
  logic        evt_write_error = 1'b0;
  logic        evt_journal_start = 1'b0;
  logic        evt_lat_start = 1'b0;
  logic        evt_lat_cancel = 1'b0;
  logic [7:0]  evt_first_write = '0;
  logic [7:0]  evt_buffer_full = '0;

  jre_csr dut (.*);

  // The top's own synchronizer of the core reset
  jre_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // CLOCKS
  // clk_ctl rises with every other rising edge of clk_core.

  always #0.625 clk_core = ~clk_core;

  initial begin
    #0.625;
    forever begin
      clk_ctl = 1'b1;
      #1.25;
      clk_ctl = 1'b0;
      #1.25;
    end
  end

  event core_pre_edge;
  event ctl_pre_edge;
  int   core_cycle = 0;                 // edges of clk_core so far
  real  ctl_edge_time = -1.0;

  always @(negedge clk_core) begin
    #0.575;
    -> core_pre_edge;
  end

  always @(negedge clk_ctl) begin
    #1.2;
    -> ctl_pre_edge;
  end

  always @(posedge clk_core) core_cycle++;
  always @(posedge clk_ctl) ctl_edge_time = $realtime;

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) $display("ERROR %0t %s", $time, what);
  endtask

  // ENGINE MODEL
  // START while idle or done and ready makes the engine busy for a while,
  // then done. A start taken while busy is an error of the register file.

  int  start_pulses = 0;
  int  start_edge = 0;                  // edge at which cmd_start rose
  int  busy_cycles = 12;
  bit  model_auto = 1'b1;
  int  busy_left = 0;

  always begin
    @(core_pre_edge);
    if (core_rst_n && cmd_start) begin
      start_pulses++;
      start_edge = core_cycle;
      if (st_state == STATE_BUSY || !st_ready) fail("cmd_start while the engine is busy or not ready");
      // A random length puts DONE in either phase of the control clock
      busy_left = busy_cycles + int'($urandom % 4);
    end
    @(posedge clk_core);
    #0.1;
    if (!rst_core_n) begin
      st_state = STATE_IDLE;
      busy_left = 0;
    end
    else if (model_auto) begin
      if (busy_left != 0 && st_state != STATE_BUSY) begin
        st_state = STATE_BUSY;
        busy_left--;
      end
      else if (busy_left > 1) begin
        busy_left--;
      end
      else if (busy_left == 1) begin
        busy_left = 0;
        st_state = STATE_DONE;
      end
    end
  end

  // READY TIMING
  // The AXI4-Lite readies move only at control edges, except when the
  // control reset itself asserts.

  logic ctl_reset_moved = 1'b0;

  always @(rst_ctl_n) ctl_reset_moved = 1'b1;
  always @(posedge clk_ctl) begin
    #0.2;
    ctl_reset_moved = 1'b0;
  end

  always @(s_axil_awready or s_axil_wready or s_axil_arready) begin
    if ($realtime > 5.0 && $realtime != ctl_edge_time && !ctl_reset_moved && rst_ctl_n) begin
      fail($sformatf("an AXI4-Lite ready changed between control edges at %0.3f", $realtime));
    end
  end

  // AXI4-LITE MASTER
  // AW and W start with a relative skew in control cycles (negative: W first).

  task automatic lite_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int skew, output logic [1:0] response);
    int aw_wait;
    int w_wait;
    aw_wait = (skew > 0) ? skew : 0;
    w_wait = (skew < 0) ? -skew : 0;
    @(posedge clk_ctl);
    #0.1;
    fork
      begin
        repeat (aw_wait) @(posedge clk_ctl);
        #0.1;
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
        do @(ctl_pre_edge); while (!s_axil_awready);
        @(posedge clk_ctl);
        #0.1;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 8'hxx;
      end
      begin
        repeat (w_wait) @(posedge clk_ctl);
        #0.1;
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_wvalid = 1'b1;
        do @(ctl_pre_edge); while (!s_axil_wready);
        @(posedge clk_ctl);
        #0.1;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = 32'hxxxxxxxx;
      end
    join
    s_axil_bready = 1'b1;
    do @(ctl_pre_edge); while (!s_axil_bvalid);
    response = s_axil_bresp;
    @(posedge clk_ctl);
    #0.1;
    s_axil_bready = 1'b0;
  endtask

  task automatic lite_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge clk_ctl);
    #0.1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do @(ctl_pre_edge); while (!s_axil_arready);
    @(posedge clk_ctl);
    #0.1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 8'hxx;
    s_axil_rready = 1'b1;
    do @(ctl_pre_edge); while (!s_axil_rvalid);
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(posedge clk_ctl);
    #0.1;
    s_axil_rready = 1'b0;
  endtask

  task automatic write_ok(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    lite_write(address, data, strobe, int'($urandom % 5) - 2, response);
    if (response !== 2'b00) fail($sformatf("write to 0x%02x: response %b", address, response));
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    lite_read(address, data, response);
    if (response !== 2'b00) fail($sformatf("read of %s: response %b", what, response));
    if (data !== value) fail($sformatf("%s read 0x%08x, expected 0x%08x", what, data, value));
  endtask

  task automatic read_word(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    lite_read(address, data, response);
    if (response !== 2'b00) fail($sformatf("read of 0x%02x: response %b", address, response));
  endtask

  // CORE-SIDE STIMULUS

  task automatic core_edges(input int count);
    repeat (count) @(posedge clk_core);
    #0.1;
  endtask

  task automatic start_replay();
    int pulses_before;
    logic [31:0] control;
    read_word(REG_CTRL, control);
    pulses_before = start_pulses;
    write_ok(REG_CTRL, control | 32'h1, 4'h1);
    core_edges(4);
    if (start_pulses != pulses_before + 1) fail($sformatf("START gave %0d pulses", start_pulses - pulses_before));
  endtask

  task automatic wait_done();
    while (st_state != STATE_DONE) core_edges(1);
  endtask

  // TESTS

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  response;
    logic [7:0]  unmapped [9] = '{8'h24, 8'h28, 8'h3C, 8'h68, 8'h84, 8'h90, 8'h98, 8'hC4, 8'hFC};

    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_CTRL, 32'h0, "CTRL after reset");
    expect_read(REG_TABLE_BASE_LO, 32'h0, "TABLE_BASE_LO after reset");
    expect_read(REG_SNAP_PAGES, 32'h0, "SNAP_PAGES after reset");
    expect_read(REG_STATUS, {25'd0, END_NONE, 1'b0, 1'b1, STATE_IDLE}, "STATUS after reset");

    // Full and partial strobes
    write_ok(REG_TABLE_BASE_LO, 32'hDEADBEEF);
    expect_read(REG_TABLE_BASE_LO, 32'hDEADBEE0, "TABLE_BASE_LO");
    write_ok(REG_TABLE_BASE_LO, 32'h12345678, 4'b0101);
    expect_read(REG_TABLE_BASE_LO, 32'hDE34BE70, "TABLE_BASE_LO after strobes 0101");
    write_ok(REG_TABLE_BASE_HI, 32'hFFFFFFA5);
    expect_read(REG_TABLE_BASE_HI, 32'h000000A5, "TABLE_BASE_HI");
    write_ok(REG_TABLE_BASE_HI, 32'h0000003C, 4'b1110);
    expect_read(REG_TABLE_BASE_HI, 32'h000000A5, "TABLE_BASE_HI without its strobe");
    write_ok(REG_SNAP_PAGES, 32'hFF123456);
    expect_read(REG_SNAP_PAGES, 32'h00123456, "SNAP_PAGES");
    write_ok(REG_SNAP_PAGES, 32'h00AB0000, 4'b0100);
    expect_read(REG_SNAP_PAGES, 32'h00AB3456, "SNAP_PAGES after strobe 0100");
    write_ok(REG_CTRL, 32'h2);
    expect_read(REG_CTRL, 32'h2, "CTRL.IRQ_EN");
    write_ok(REG_CTRL, 32'h0, 4'b1110);
    expect_read(REG_CTRL, 32'h2, "CTRL without its strobe");

    // Core-side copies
    core_edges(2);
    if (cfg_table_base !== 36'hA5_DE34BE7) fail($sformatf("cfg_table_base 0x%09x", cfg_table_base));
    if (cfg_snap_pages !== 24'hAB3456) fail($sformatf("cfg_snap_pages 0x%06x", cfg_snap_pages));

    // Read-only registers take writes with OKAY and keep their value
    write_ok(REG_ID, 32'h0);
    expect_read(REG_ID, ID_VALUE, "ID after a write");
    write_ok(REG_STATUS, 32'hFFFFFFFF);
    expect_read(REG_STATUS, {25'd0, END_NONE, 1'b0, 1'b1, STATE_IDLE}, "STATUS after a write");

    // Outside the map: SLVERR, zero data, nothing written
    foreach (unmapped[i]) begin
      logic [7:0] address;
      address = unmapped[i];
      lite_read(address, data, response);
      if (response !== 2'b10) fail($sformatf("read of 0x%02x: response %b, expected SLVERR", address, response));
      if (data !== 32'h0) fail($sformatf("read of 0x%02x returned 0x%08x", address, data));
      lite_write(address, 32'hFFFFFFFF, 4'hF, 0, response);
      if (response !== 2'b10) fail($sformatf("write to 0x%02x: response %b, expected SLVERR", address, response));
    end
    expect_read(REG_CTRL, 32'h2, "CTRL after writes outside the map");
    expect_read(REG_TABLE_BASE_LO, 32'hDE34BE70, "TABLE_BASE_LO after writes outside the map");
    expect_read(REG_TABLE_BASE_HI, 32'h000000A5, "TABLE_BASE_HI after writes outside the map");
    expect_read(REG_SNAP_PAGES, 32'h00AB3456, "SNAP_PAGES after writes outside the map");
    if (start_pulses != 0) fail("a write started a replay");
  endtask

  task automatic test_start_and_irq();
    int pulses_before;

    // Taken once per write, whatever the phase of the write
    for (int k = 0; k < 12; k++) begin
      core_edges(int'($urandom % 3));
      start_replay();
      wait_done();
      expect_read(REG_STATUS, {25'd0, END_NONE, 1'b0, 1'b1, STATE_DONE}, "STATUS at DONE");
      expect_read(REG_IRQ, 32'h1, "IRQ.DONE after a replay");
      if (irq !== 1'b1) fail("irq low with IRQ.DONE and IRQ_EN set");
      write_ok(REG_IRQ, 32'h0);
      expect_read(REG_IRQ, 32'h1, "IRQ.DONE after writing 0");
      write_ok(REG_IRQ, 32'h1, 4'b0010);
      expect_read(REG_IRQ, 32'h1, "IRQ.DONE after writing 1 without its strobe");
      write_ok(REG_IRQ, 32'h1);
      expect_read(REG_IRQ, 32'h0, "IRQ.DONE after clearing");
      if (irq !== 1'b0) fail("irq high after IRQ.DONE was cleared");
    end

    // DONE that stays raised does not set IRQ.DONE again
    core_edges(20);
    expect_read(REG_IRQ, 32'h0, "IRQ.DONE with DONE held");

    // Interrupt enable masks only the pin
    write_ok(REG_CTRL, 32'h0);
    start_replay();
    wait_done();
    expect_read(REG_IRQ, 32'h1, "IRQ.DONE with IRQ_EN clear");
    if (irq !== 1'b0) fail("irq high with IRQ_EN clear");
    write_ok(REG_CTRL, 32'h2);
    core_edges(2);
    if (irq !== 1'b1) fail("irq low after IRQ_EN was set");
    write_ok(REG_IRQ, 32'h1);

    // Ignored while busy and while any bank is not ready
    busy_cycles = 200;
    start_replay();
    pulses_before = start_pulses;
    write_ok(REG_CTRL, 32'h3);
    core_edges(4);
    if (start_pulses != pulses_before) fail("START taken while busy");
    wait_done();
    busy_cycles = 12;
    st_ready = 1'b0;
    write_ok(REG_CTRL, 32'h3);
    core_edges(4);
    if (start_pulses != pulses_before) fail("START taken while not ready");
    st_ready = 1'b1;
    core_edges(2);
    write_ok(REG_IRQ, 32'h1);

    // Status fields
    st_end_reason = END_WRITE_ERROR;
    st_last_seq = 32'hCAFE0123;
    core_edges(3);
    expect_read(REG_STATUS, {25'd0, END_WRITE_ERROR, 1'b0, 1'b1, STATE_DONE}, "STATUS with an end reason");
    expect_read(REG_LAST_SEQ, 32'hCAFE0123, "LAST_SEQ");
    st_end_reason = END_NONE;
  endtask

  // Expected counter values, kept by the bench
  int expected_records;
  int expected_pages;
  int expected_evictions;
  int expected_buffer_full;
  int expected_dropped;
  int expected_errors;

  task automatic test_counters();
    logic [31:0] records;
    logic [31:0] cycles;
    logic [31:0] stamp;
    logic [31:0] value;
    int journal_edge;
    int apply_edge;

    start_replay();
    expected_records = 0;
    expected_pages = 0;
    expected_evictions = 0;
    expected_buffer_full = 0;
    expected_dropped = 0;
    expected_errors = 0;

    // Random events, then a quiet spell and one snapshot
    for (int k = 0; k < 600; k++) begin
      evt_record_applied = 8'($urandom);
      evt_page_applied = 1'($urandom);
      evt_page_dropped = ($urandom % 8) == 0;
      evt_eviction = 1'($urandom);
      evt_write_error = ($urandom % 16) == 0;
      evt_buffer_full = (($urandom % 4) == 0) ? 8'(1 << ($urandom % 8)) : 8'd0;
      expected_records += $countones(evt_record_applied);
      expected_pages += int'(evt_page_applied);
      expected_evictions += int'(evt_eviction);
      expected_buffer_full += int'(evt_buffer_full != 0);
      expected_dropped += int'(evt_page_dropped);
      expected_errors += int'(evt_write_error);
      core_edges(1);
    end
    evt_record_applied = '0;
    evt_page_applied = 1'b0;
    evt_page_dropped = 1'b0;
    evt_eviction = 1'b0;
    evt_write_error = 1'b0;
    evt_buffer_full = '0;
    core_edges(4);

    expect_read(REG_CNT_RECORDS, 32'(expected_records), "CNT_RECORDS");
    expect_read(REG_CNT_PAGES, 32'(expected_pages), "CNT_PAGES");
    expect_read(REG_CNT_EVICTIONS, 32'(expected_evictions), "CNT_EVICTIONS");
    expect_read(REG_CNT_BUFFER_FULL, 32'(expected_buffer_full), "CNT_BUFFER_FULL");
    expect_read(REG_CNT_DROPPED, 32'(expected_dropped), "CNT_DROPPED");
    expect_read(REG_WRITE_ERRORS, 32'(expected_errors), "WRITE_ERRORS");

    // Stamps: CNT_CYCLES is 0 after the edge that follows cmd_start
    core_edges(3);
    evt_journal_start = 1'b1;
    journal_edge = core_cycle;
    core_edges(1);
    evt_journal_start = 1'b0;
    core_edges(37);
    evt_record_applied = 8'h10;
    apply_edge = core_cycle;
    core_edges(1);
    evt_record_applied = 8'h00;
    core_edges(4);
    expect_read(REG_CNT_RECORDS, 32'(expected_records + 1), "CNT_RECORDS after one more");
    expect_read(REG_STAMP_JOURNAL_START, 32'(journal_edge - start_edge - 1), "STAMP_JOURNAL_START");
    expect_read(REG_STAMP_LAST_APPLY, 32'(apply_edge - start_edge - 1), "STAMP_LAST_APPLY");

    // Snapshot consistency with every counter moving: eight records and one
    // buffer-full cycle per edge, so each pair read must match exactly.
    evt_record_applied = 8'hFF;
    evt_buffer_full = 8'h81;
    for (int k = 0; k < 6; k++) begin
      logic [31:0] full_cycles;
      core_edges(int'($urandom % 7));
      read_word(REG_CNT_RECORDS, records);
      read_word(REG_CNT_CYCLES, cycles);
      read_word(REG_STAMP_LAST_APPLY, stamp);
      read_word(REG_CNT_BUFFER_FULL, full_cycles);
      if (cycles - stamp != 32'd1) fail($sformatf("snapshot: CNT_CYCLES %0d, STAMP_LAST_APPLY %0d", cycles, stamp));
      if (k > 0) begin
        read_word(REG_CNT_RECORDS, value);
        if (value == records) fail("a second read of CNT_RECORDS returned the same value with records moving");
      end
      if (records - 32'(expected_records + 1) != 32'd8 * (full_cycles - 32'(expected_buffer_full))) begin
        fail($sformatf("snapshot: records %0d and buffer-full cycles %0d disagree", records, full_cycles));
      end
    end
    evt_record_applied = 8'h00;
    evt_buffer_full = 8'h00;

    // Reads of 0x44 to 0x64 alone do not take a new snapshot
    read_word(REG_CNT_CYCLES, cycles);
    core_edges(30);
    expect_read(REG_CNT_CYCLES, cycles, "CNT_CYCLES without a new snapshot");

    // START clears every counter
    wait_done();
    start_replay();
    core_edges(6);
    expect_read(REG_CNT_RECORDS, 32'h0, "CNT_RECORDS after START");
    expect_read(REG_CNT_EVICTIONS, 32'h0, "CNT_EVICTIONS after START");
    expect_read(REG_STAMP_LAST_APPLY, 32'h0, "STAMP_LAST_APPLY after START");
    expect_read(REG_WRITE_ERRORS, 32'h0, "WRITE_ERRORS after START");
    read_word(REG_CNT_CYCLES, cycles);
    if (cycles == 0 || cycles > 200) fail($sformatf("CNT_CYCLES %0d after START", cycles));
    wait_done();
  endtask

  task automatic measure(input int latency, input bit cancel);
    int trailer_edge;
    core_edges(1);
    evt_lat_start = 1'b1;
    trailer_edge = core_cycle;
    core_edges(1);
    evt_lat_start = 1'b0;
    if (cancel) begin
      core_edges(2);
      evt_lat_cancel = 1'b1;
      core_edges(1);
      evt_lat_cancel = 1'b0;
    end
    while (core_cycle < trailer_edge + latency) core_edges(1);
    evt_first_write = 8'(1 << ($urandom % 8));
    core_edges(1);
    evt_first_write = 8'd0;
    core_edges(5);
  endtask

  task automatic test_latency();
    start_replay();
    expect_read(REG_LAT_MAX, 32'd0, "LAT_MAX after START");
    measure(7, 1'b0);
    expect_read(REG_CNT_RECORDS, 32'd0, "snapshot for latency");
    expect_read(REG_LAT_LAST, 32'd7, "LAT_LAST of a 7-edge commit");
    expect_read(REG_LAT_MAX, 32'd7, "LAT_MAX of a 7-edge commit");
    measure(9, 1'b0);
    measure(4, 1'b0);
    expect_read(REG_CNT_RECORDS, 32'd0, "snapshot for latency");
    expect_read(REG_LAT_LAST, 32'd4, "LAT_LAST of a 4-edge commit");
    expect_read(REG_LAT_MAX, 32'd9, "LAT_MAX after 7, 9 and 4");
    measure(30, 1'b1);
    expect_read(REG_CNT_RECORDS, 32'd0, "snapshot for latency");
    expect_read(REG_LAT_LAST, 32'd4, "LAT_LAST after a cancelled page");
    expect_read(REG_LAT_MAX, 32'd9, "LAT_MAX after a cancelled page");

    // A first write with no measurement running changes nothing
    evt_first_write = 8'h04;
    core_edges(1);
    evt_first_write = 8'h00;
    core_edges(4);
    expect_read(REG_CNT_RECORDS, 32'd0, "snapshot for latency");
    expect_read(REG_LAT_LAST, 32'd4, "LAT_LAST after a stray first write");
    measure(150, 1'b0);
    expect_read(REG_CNT_RECORDS, 32'd0, "snapshot for latency");
    expect_read(REG_LAT_MAX, 32'd150, "LAT_MAX of a long commit");
    wait_done();
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0]  response;

    write_ok(REG_TABLE_BASE_LO, 32'h0BAD0000);
    write_ok(REG_SNAP_PAGES, 32'h00000077);
    write_ok(REG_CTRL, 32'h2);
    start_replay();
    wait_done();
    expect_read(REG_IRQ, 32'h1, "IRQ.DONE pulses_before the core reset");

    // A core reset between control edges; readies fall at a control edge
    for (int k = 0; k < 4; k++) begin
      @(posedge clk_core);
      #(0.3 + 0.2 * k);
      rst_core_n = 1'b0;
      repeat (2) @(posedge clk_ctl);
      #0.05;
      if (s_axil_awready || s_axil_wready || s_axil_arready) fail("AXI4-Lite readies high two control edges into a core reset");
      @(posedge clk_ctl);
      #0.05;
      if (irq !== 1'b0) fail("irq high three control edges into a core reset");
      repeat (3) @(posedge clk_core);
      #0.2 rst_core_n = 1'b1;
      repeat (4) @(posedge clk_ctl);
      #0.05;
      if (!s_axil_awready || !s_axil_wready || !s_axil_arready) fail("AXI4-Lite readies low after a core reset");
    end

    expect_read(REG_TABLE_BASE_LO, 32'h0BAD0000, "TABLE_BASE_LO kept over a core reset");
    expect_read(REG_SNAP_PAGES, 32'h00000077, "SNAP_PAGES kept over a core reset");
    expect_read(REG_CTRL, 32'h2, "IRQ_EN kept over a core reset");
    expect_read(REG_IRQ, 32'h0, "IRQ.DONE after a core reset");
    expect_read(REG_STATUS, {25'd0, END_NONE, 1'b0, 1'b1, STATE_IDLE}, "STATUS after a core reset");
    expect_read(REG_CNT_CYCLES, 32'h0, "CNT_CYCLES snapshot after a core reset");

    // A read accepted just pulses_before the readies fall still completes
    fork
      lite_read(REG_ID, data, response);
      begin
        @(posedge clk_ctl);
        #0.3 rst_core_n = 1'b0;
      end
    join
    if (response !== 2'b00 || data !== ID_VALUE) fail("read in flight at a core reset did not complete");
    repeat (3) @(posedge clk_core);
    #0.2 rst_core_n = 1'b1;
    repeat (4) @(posedge clk_ctl);

    // The first access after the reset
    start_replay();
    wait_done();
    write_ok(REG_IRQ, 32'h1);
  endtask

  task automatic test_control_reset();
    logic [31:0] cycles_before;
    logic [31:0] cycles_after;
    int pulses_before;

    write_ok(REG_CTRL, 32'h2);
    start_replay();
    wait_done();
    expect_read(REG_IRQ, 32'h1, "IRQ.DONE pulses_before the control reset");
    if (irq !== 1'b1) fail("irq low pulses_before the control reset");

    // Run a replay across the control reset
    busy_cycles = 300;
    start_replay();
    read_word(REG_CNT_RECORDS, cycles_before);
    read_word(REG_CNT_CYCLES, cycles_before);
    pulses_before = start_pulses;
    @(posedge clk_core);
    #0.4 rst_ctl_n = 1'b0;
    #0.01;
    if (irq !== 1'b0) fail("irq did not fall as the control reset asserted");
    if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
      fail("AXI4-Lite handshakes open during the control reset");
    end
    repeat (2) @(posedge clk_ctl);
    #0.3 rst_ctl_n = 1'b1;
    repeat (4) @(posedge clk_ctl);
    if (start_pulses != pulses_before) fail("cmd_start from a control reset");

    expect_read(REG_TABLE_BASE_LO, 32'h0, "TABLE_BASE_LO after a control reset");
    expect_read(REG_SNAP_PAGES, 32'h0, "SNAP_PAGES after a control reset");
    expect_read(REG_CTRL, 32'h0, "CTRL after a control reset");
    expect_read(REG_IRQ, 32'h0, "IRQ after a control reset");
    expect_read(REG_STATUS, {25'd0, END_NONE, 1'b0, 1'b1, STATE_BUSY}, "STATUS of the running replay");
    read_word(REG_CNT_RECORDS, cycles_after);
    read_word(REG_CNT_CYCLES, cycles_after);
    if (cycles_after <= cycles_before) fail("counters cleared by a control reset");
    wait_done();
    busy_cycles = 12;
    expect_read(REG_IRQ, 32'h1, "IRQ.DONE of the replay that ran through the control reset");
    write_ok(REG_IRQ, 32'h1);

    // Control resets at every phase of the control clock, with no command
    for (int k = 0; k < 6; k++) begin
      @(posedge clk_core);
      #(0.1 + 0.1 * k);
      rst_ctl_n = 1'b0;
      repeat (2 + k % 2) @(posedge clk_ctl);
      #(0.2 + 0.15 * k) rst_ctl_n = 1'b1;
      repeat (3) @(posedge clk_ctl);
    end
    if (start_pulses != pulses_before) fail("cmd_start from repeated control resets");
    start_replay();
    wait_done();
  endtask

  initial begin
    repeat (6) @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b1;
    rst_ctl_n = 1'b1;
    repeat (4) @(posedge clk_ctl);

    test_registers();
    test_start_and_irq();
    test_counters();
    test_latency();
    test_core_reset();
    test_control_reset();

    $display("START pulses %0d", start_pulses);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
