`timescale 1ns/1ps

module tb_axi_master;

  logic         clk_core = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic [39:4]  table_base = 36'h0_1234_5670 >> 4;

  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [29:0]  req_line = '0;
  logic [127:0] req_data = '0;
  logic [3:0]   req_mask = '0;
  logic [3:0]   req_id = '0;

  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b0;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b0;
  logic [3:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;

  logic [8:0]   wr_valid;
  logic         evt_eviction;
  logic         evt_write_error;
  logic         writes_idle;

  jre_axi_master dut (.*);

  always #0.625 clk_core = ~clk_core;

  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 12) $display("ERROR %0t %s", $time, what);
  endtask

  typedef struct packed {
    logic [29:0]  line;
    logic [127:0] data;
    logic [3:0]   mask;
    logic [3:0]   id;
  } request_t;

  // Bench settings, changed between phases
  int offer_percent = 50;
  int snapshot_percent = 30;
  int aw_ready_percent = 70;
  int w_ready_percent = 70;
  int error_percent = 0;
  int response_delay_max = 20;

  // Scoreboard state
  request_t sent_queue [$];
  request_t aw_queue [$];          // accepted by the slave, W not yet paired
  int       w_count = 0;
  int       aw_count = 0;
  int       aw_offered = 0;
  int       w_offered = 0;
  logic     aw_was_valid = 1'b0;
  logic     w_was_valid = 1'b0;
  logic [3:0]   aw_held_id;
  logic [39:0]  aw_held_addr;
  logic [127:0] w_held_data;
  logic [15:0]  w_held_strb;

  int bank_aw = 0;
  int bank_eviction_events = 0;
  int error_responses = 0;
  int error_events = 0;
  int responses_by_id [0:8];
  int wr_valid_by_id [0:8];
  int snapshot_pending = 0;
  logic snapshot_idle;

  // The writer is idle once every snapshot write it issued is answered
  assign snapshot_idle = (snapshot_pending == 0);
  int hold_cycles = 0;
  int journal_offers = 0;

  // Responses owed by the slave, per ID, with their due cycle
  int response_due [0:15][$];
  logic [1:0] response_resp [0:15][$];
  int cycle = 0;

  logic [8:0] wr_valid_expected = '0;
  logic       error_expected = 1'b0;
  logic       eviction_expected = 1'b0;

  function automatic logic [15:0] strobe_of(input logic [3:0] mask);
    return {{4{mask[3]}}, {4{mask[2]}}, {4{mask[1]}}, {4{mask[0]}}};
  endfunction

  function automatic request_t random_request();
    request_t r;
    r.line = 30'($urandom);
    r.data = {$urandom, $urandom, $urandom, $urandom};
    r.mask = 4'($urandom);
    r.id = (($urandom % 100) < snapshot_percent) ? 4'd8 : 4'($urandom % 8);
    return r;
  endfunction

  // SAMPLE JUST BEFORE EACH EDGE

  logic     req_fired = 1'b0;
  logic     b_fired = 1'b0;

  always @(negedge clk_core) begin
    #0.5;
    req_fired = 1'b0;
    b_fired = 1'b0;
    if (core_rst_n) begin
      cycle++;

      // Registered outputs show the previous edge's events
      if (wr_valid !== wr_valid_expected) fail($sformatf("wr_valid %b, expected %b", wr_valid, wr_valid_expected));
      if (evt_write_error !== error_expected) fail("evt_write_error mismatch");
      if (evt_eviction !== eviction_expected) fail("evt_eviction mismatch");
      for (int i = 0; i < 9; i++) wr_valid_by_id[i] += int'(wr_valid[i]);
      error_events += int'(evt_write_error);
      bank_eviction_events += int'(evt_eviction);

      if (m_axi_bready !== 1'b1) fail("bready low out of reset");
      if (m_axi_wlast !== 1'b1) fail("wlast low");

      // Source handshake
      if (req_valid && req_ready) begin
        req_fired = 1'b1;
        sent_queue.push_back('{req_line, req_data, req_mask, req_id});
      end
      if (req_valid && req_id != 4'd8 && snapshot_pending != 0) hold_cycles++;

      // A valid must hold its payload until its handshake
      if (aw_was_valid && (!m_axi_awvalid || m_axi_awid !== aw_held_id || m_axi_awaddr !== aw_held_addr)) begin
        fail("AW dropped or changed before awready");
      end
      if (w_was_valid && (!m_axi_wvalid || m_axi_wdata !== w_held_data || m_axi_wstrb !== w_held_strb)) begin
        fail("W dropped or changed before wready");
      end

      // New offers: W of a write never ahead of its AW, and journal AWs
      // never while a snapshot write lacks its response
      if (m_axi_awvalid && !aw_was_valid) begin
        aw_offered++;
        if (m_axi_awid != 4'd8) begin
          journal_offers++;
          if (snapshot_pending != 0) fail($sformatf("journal AW offered with %0d snapshot writes open", snapshot_pending));
        end
        else begin
          snapshot_pending++;
        end
      end
      if (m_axi_wvalid && !w_was_valid) begin
        w_offered++;
        if (w_offered > aw_offered) fail("W offered ahead of its AW");
      end

      // AW and W handshakes, paired in order and checked against the source
      if (m_axi_awvalid && m_axi_awready) begin
        aw_count++;
        if (m_axi_awid != 4'd8) bank_aw++;
        if (sent_queue.size() == 0) begin
          fail("AW with no request");
        end
        else begin
          request_t r;
          r = sent_queue.pop_front();
          if (m_axi_awid !== r.id) fail($sformatf("awid %0d, expected %0d", m_axi_awid, r.id));
          if (m_axi_awaddr !== {table_base + {6'd0, r.line}, 4'd0}) fail("awaddr is not TABLE_BASE + 16 x line");
          aw_queue.push_back(r);
        end
      end
      if (m_axi_wvalid && m_axi_wready) begin
        w_count++;
        if (w_count > aw_count + ((m_axi_awvalid && !m_axi_awready) ? 1 : 0)) fail("W accepted for a write with no AW offered");
      end
      aw_was_valid = m_axi_awvalid && !m_axi_awready;
      w_was_valid = m_axi_wvalid && !m_axi_wready;
      aw_held_id = m_axi_awid;
      aw_held_addr = m_axi_awaddr;
      w_held_data = m_axi_wdata;
      w_held_strb = m_axi_wstrb;

      // Response handshake
      wr_valid_expected = '0;
      error_expected = 1'b0;
      eviction_expected = m_axi_awvalid && m_axi_awready && m_axi_awid != 4'd8;
      if (m_axi_bvalid && m_axi_bready) begin
        b_fired = 1'b1;
        if (m_axi_bid <= 4'd8) wr_valid_expected[m_axi_bid] = 1'b1;
        if (m_axi_bid <= 4'd8) responses_by_id[m_axi_bid]++;
        error_expected = (m_axi_bresp != 2'b00);
        error_responses += int'(m_axi_bresp != 2'b00);
        if (m_axi_bid == 4'd8) snapshot_pending--;
      end
    end
  end

  // W beats paired with AWs in order, once both handshakes are in
  logic [127:0] w_data_queue [$];
  logic [15:0]  w_strb_queue [$];

  always @(negedge clk_core) begin
    request_t r;
    int id;
    #0.55;
    if (core_rst_n) begin
      if (m_axi_wvalid && m_axi_wready) begin
        w_data_queue.push_back(m_axi_wdata);
        w_strb_queue.push_back(m_axi_wstrb);
      end
      while (aw_queue.size() != 0 && w_data_queue.size() != 0) begin
        r = aw_queue.pop_front();
        if (w_data_queue.pop_front() !== r.data) fail("wdata mismatch");
        if (w_strb_queue.pop_front() !== strobe_of(r.mask)) fail("wstrb is not the mask spread over bytes");
        id = int'(r.id);
        response_due[id].push_back(cycle + 1 + int'($urandom % (response_delay_max + 1)));
        response_resp[id].push_back((($urandom % 100) < error_percent) ? 2'b10 : 2'b00);
      end
    end
  end

  // DRIVE AFTER EACH EDGE

  always @(posedge clk_core) begin
    int candidates [$];
    int pick;
    #0.1;
    if (!core_rst_n) begin
      req_valid = 1'b0;
      m_axi_bvalid = 1'b0;
    end
    else begin
      if (req_fired) req_valid = 1'b0;
      if (!req_valid && ($urandom % 100) < offer_percent) begin
        request_t r;
        r = random_request();
        req_valid = 1'b1;
        {req_line, req_data, req_mask, req_id} = r;
      end
      m_axi_awready = ($urandom % 100) < aw_ready_percent;
      m_axi_wready = ($urandom % 100) < w_ready_percent;

      // Responses: in order within an ID, any order between IDs
      if (b_fired) begin
        void'(response_due[m_axi_bid].pop_front());
        void'(response_resp[m_axi_bid].pop_front());
        m_axi_bvalid = 1'b0;
      end
      if (!m_axi_bvalid) begin
        candidates.delete();
        for (int i = 0; i < 16; i++) begin
          if (response_due[i].size() != 0 && response_due[i][0] <= cycle) candidates.push_back(i);
        end
        if (candidates.size() != 0) begin
          pick = candidates[$urandom % candidates.size()];
          m_axi_bvalid = 1'b1;
          m_axi_bid = 4'(pick);
          m_axi_bresp = response_resp[pick][0];
        end
      end
    end
  end

  // PHASES

  task automatic drain();
    int quiet;
    offer_percent = 0;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk_core);
      quiet = (req_valid || m_axi_awvalid || m_axi_wvalid || m_axi_bvalid) ? 0 : quiet + 1;
    end
    if (sent_queue.size() != 0 || aw_queue.size() != 0 || w_data_queue.size() != 0) fail("requests left without a write");
    if (writes_idle !== 1'b1) fail("writes_idle low after every response");
    for (int i = 0; i < 9; i++) begin
      if (wr_valid_by_id[i] != responses_by_id[i]) fail($sformatf("id %0d: %0d responses, %0d wr_valid", i, responses_by_id[i], wr_valid_by_id[i]));
    end
    if (bank_eviction_events != bank_aw) fail("evt_eviction count differs from bank AWs");
    if (error_events != error_responses) fail("evt_write_error count differs from error responses");
  endtask

  task automatic reset_everything();
    foreach (response_due[i]) begin
      response_due[i].delete();
      response_resp[i].delete();
    end
    sent_queue.delete();
    aw_queue.delete();
    w_data_queue.delete();
    w_strb_queue.delete();
    foreach (responses_by_id[i]) begin
      responses_by_id[i] = 0;
      wr_valid_by_id[i] = 0;
    end
    bank_aw = 0;
    bank_eviction_events = 0;
    error_responses = 0;
    error_events = 0;
    snapshot_pending = 0;
    aw_count = 0;
    w_count = 0;
    aw_offered = 0;
    w_offered = 0;
    aw_was_valid = 1'b0;
    w_was_valid = 1'b0;
    wr_valid_expected = '0;
    error_expected = 1'b0;
    eviction_expected = 1'b0;
  endtask

  initial begin
    int first_aw;

    foreach (responses_by_id[i]) begin
      responses_by_id[i] = 0;
      wr_valid_by_id[i] = 0;
    end
    repeat (4) @(posedge clk_core);
    #0.3 core_rst_n = 1'b1;

    // MIXED TRAFFIC, RANDOM READIES AND LATE RESPONSES
    repeat (6000) @(posedge clk_core);
    drain();

    // WRITE ERRORS
    offer_percent = 60;
    aw_ready_percent = 80;
    w_ready_percent = 50;
    error_percent = 20;
    repeat (3000) @(posedge clk_core);
    drain();
    error_percent = 0;

    // ONE WRITE PER CYCLE WITH A READY SLAVE
    snapshot_percent = 0;
    offer_percent = 100;
    repeat (50) @(posedge clk_core);
    first_aw = aw_count;
    repeat (500) @(posedge clk_core);
    if (aw_count - first_aw < 495) fail($sformatf("only %0d writes in 500 cycles", aw_count - first_aw));
    drain();

    // SNAPSHOT HOLD WITH SLOW RESPONSES
    snapshot_percent = 50;
    offer_percent = 80;
    aw_ready_percent = 90;
    w_ready_percent = 90;
    response_delay_max = 96;
    repeat (4000) @(posedge clk_core);
    drain();
    if (hold_cycles < 100) fail("journal requests were hardly ever held");
    $display("before reset: bank AWs %0d, journal offers %0d, error responses %0d, held cycles %0d",
             bank_aw, journal_offers, error_responses, hold_cycles);
    if (journal_offers < 1000) fail("too few journal writes");
    if (error_responses < 50) fail("too few error responses");

    // CORE RESET IN MID-TRAFFIC
    offer_percent = 80;
    aw_ready_percent = 30;
    w_ready_percent = 30;
    response_delay_max = 20;
    repeat (500) @(posedge clk_core);
    while (!(m_axi_awvalid && m_axi_wvalid)) @(posedge clk_core);
    #0.3 core_rst_n = 1'b0;
    #0.01;
    if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0) fail("awvalid or wvalid did not fall as the reset asserted");
    if (m_axi_bready !== 1'b0) fail("bready did not fall as the reset asserted");
    repeat (4) @(posedge clk_core);
    reset_everything();
    #0.3 core_rst_n = 1'b1;
    #0.01;
    if (writes_idle !== 1'b1) fail("writes_idle low after reset");
    repeat (3000) @(posedge clk_core);
    drain();

    $display("after reset: writes %0d", aw_count);
    if (aw_count < 200) fail("too few writes after the reset");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
