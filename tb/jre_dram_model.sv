`timescale 1ns/1ps
// DRAM controller model of the testbench: AXI4 write slave with a sparse line memory.
module jre_dram_model
  import jre_bench_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [3:0]   m_axi_awid,
  input  logic [39:0]  m_axi_awaddr,
  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,
  input  logic [127:0] m_axi_wdata,
  input  logic [15:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,
  output logic [3:0]   m_axi_bid,
  output logic [1:0]   m_axi_bresp,
  output logic         m_axi_bvalid,
  input  logic         m_axi_bready
);

  typedef struct {
    logic [3:0] id;
    logic [39:0] address;
    longint unsigned cycle;
  } address_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0] strobe;
    longint unsigned cycle;
  } data_t;

  typedef struct {
    logic [3:0] id;
    logic [39:0] address;
    logic [127:0] data;
    logic [15:0] strobe;
    logic [1:0] resp;
    longint unsigned due;
  } write_t;

  // SETTINGS
  int awready_percent = 100;
  int wready_percent = 100;
  int latency_min = 96;
  int latency_max = 96;
  bit reorder = 1'b0;                 // pick any due ID, not the oldest
  int error_countdown_bank = -1;      // responses to bank writes before an error
  int error_countdown_snapshot = -1;
  logic [1:0] error_resp = RESP_SLVERR;
  logic [39:0] table_base = 40'd0;
  int aw_budget = -1;                 // handshakes left before AWREADY stays low, -1 for no limit
  int w_budget = -1;
  bit hold_rules = 1'b1;              // AW and W must hold until ready

  // MEMORY AND COUNTS
  logic [127:0] line_data [longint unsigned];
  logic [15:0] line_written [longint unsigned];
  bit error_line [longint unsigned];
  int bank_aw_count = 0;
  int snapshot_aw_count = 0;
  int bank_b_count = 0;
  int snapshot_b_count = 0;
  int errors_given = 0;
  int snapshot_outstanding = 0;
  int responses_due = 0;              // addresses taken whose response is not given yet
  bit journal_seen = 1'b0;
  int fault_count = 0;
  string fault_text = "";

  address_t aw_queue [$];
  data_t w_queue [$];
  write_t response_queue [16][$];
  write_t current;
  longint unsigned cycle = 0;
  int aw_handshakes = 0;
  int w_handshakes = 0;

  // Previous cycle, for the stability rules
  bit aw_stalled = 1'b0;
  logic [3:0] aw_stalled_id = 4'd0;
  logic [39:0] aw_stalled_address = 40'd0;
  bit w_stalled = 1'b0;
  logic [127:0] w_stalled_data = 128'd0;
  logic [15:0] w_stalled_strobe = 16'd0;
  int cycles_out_of_reset = 0;

  initial begin
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_bid = 4'd0;
    m_axi_bresp = 2'd0;
    m_axi_bvalid = 1'b0;
    current = '{id: 4'd0, address: 40'd0, data: 128'd0, strobe: 16'd0, resp: 2'd0, due: 0};
  end

  function automatic void fault(string text);
    fault_count++;
    if (fault_count <= 8) begin
      $display("BENCH FAIL: %0t ns DRAM model: %s", $realtime, text);
    end
    if (fault_text == "") begin
      fault_text = text;
    end
  endfunction

  // Start of a replay: forget the memory and the counts
  function automatic void clear(logic [39:0] base);
    line_data.delete();
    line_written.delete();
    error_line.delete();
    bank_aw_count = 0;
    snapshot_aw_count = 0;
    bank_b_count = 0;
    snapshot_b_count = 0;
    errors_given = 0;
    journal_seen = 1'b0;
    table_base = base;
  endfunction

  function automatic void store(write_t write);
    longint unsigned line;
    logic [127:0] data;
    logic [15:0] written;
    line = longint'(write.address >> 4);
    data = line_data.exists(line) ? line_data[line] : 128'd0;
    written = line_written.exists(line) ? line_written[line] : 16'd0;
    for (int lane = 0; lane < 16; lane++) begin
      if (write.strobe[lane]) begin
        data[8*lane +: 8] = write.data[8*lane +: 8];
      end
    end
    line_data[line] = data;
    line_written[line] = written | write.strobe;
  endfunction

  function automatic void check_address(logic [3:0] id, logic [39:0] address);
    logic [40:0] offset;
    logic [29:0] line;
    offset = {1'b0, address} - {1'b0, table_base};
    line = offset[33:4];
    if (address[3:0] != 4'd0) begin
      fault($sformatf("AWADDR %h is not 16-byte aligned", address));
    end
    if (offset[40] || offset[39:34] != 6'd0) begin
      fault($sformatf("AWADDR %h lies outside the table at %h", address, table_base));
    end
    if (id > SNAPSHOT_ID) begin
      fault($sformatf("AWID %0d is neither a bank nor the snapshot writer", id));
    end
    else if (id != SNAPSHOT_ID && bank_of_line(line) != int'(id)) begin
      fault($sformatf("AWID %0d for line %h, which hashes to bank %0d", id, line, bank_of_line(line)));
    end
  endfunction

  // The next response: the oldest due one, or any due one when reordering
  function automatic int pick_response();
    int chosen;
    longint unsigned oldest;
    int start;
    chosen = -1;
    oldest = 64'hFFFF_FFFF_FFFF_FFFF;
    start = reorder ? int'(random_below(16)) : 0;
    for (int step = 0; step < 16; step++) begin
      int id;
      id = (start + step) % 16;
      if (response_queue[id].size() > 0 && response_queue[id][0].due <= cycle) begin
        if (reorder) begin
          return id;
        end
        if (response_queue[id][0].due < oldest) begin
          oldest = response_queue[id][0].due;
          chosen = id;
        end
      end
    end
    return chosen;
  endfunction

  function automatic int in_flight();
    int count;
    count = aw_queue.size() + w_queue.size() + (m_axi_bvalid ? 1 : 0);
    foreach (response_queue[id]) begin
      count += response_queue[id].size();
    end
    return count;
  endfunction

  function automatic void drop_pending();
    aw_queue.delete();
    w_queue.delete();
    foreach (response_queue[id]) begin
      response_queue[id].delete();
    end
    snapshot_outstanding = 0;
    responses_due = 0;
    aw_handshakes = 0;
    w_handshakes = 0;
    aw_stalled = 1'b0;
    w_stalled = 1'b0;
  endfunction

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // The model resets with rst_core_n and loses every write in flight
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_bvalid <= 1'b0;
      drop_pending();
      cycles_out_of_reset = 0;
    end
    else begin
      cycles_out_of_reset++;

      // Channel rules
      if (hold_rules && aw_stalled &&
          (!m_axi_awvalid || m_axi_awid != aw_stalled_id || m_axi_awaddr != aw_stalled_address)) begin
        fault("AW changed or fell before AWREADY");
      end
      if (hold_rules && w_stalled &&
          (!m_axi_wvalid || m_axi_wdata != w_stalled_data || m_axi_wstrb != w_stalled_strobe)) begin
        fault("W changed or fell before WREADY");
      end
      if (m_axi_wvalid && w_handshakes >= aw_handshakes + (m_axi_awvalid ? 1 : 0)) begin
        fault("W offered ahead of its AW");
      end
      if (cycles_out_of_reset > 3 && !m_axi_bready) begin
        fault("BREADY low with the core out of reset");
      end
      if (m_axi_awvalid && m_axi_awid < SNAPSHOT_ID && snapshot_outstanding > 0) begin
        fault($sformatf("journal write to %h offered with %0d snapshot writes unanswered", m_axi_awaddr, snapshot_outstanding));
      end
      if (m_axi_awvalid && m_axi_awid == SNAPSHOT_ID && journal_seen) begin
        fault($sformatf("snapshot write to %h after a journal write", m_axi_awaddr));
      end
      if (m_axi_awvalid && m_axi_awid < SNAPSHOT_ID) begin
        journal_seen = 1'b1;
      end
      aw_stalled = m_axi_awvalid && !m_axi_awready;
      aw_stalled_id = m_axi_awid;
      aw_stalled_address = m_axi_awaddr;
      w_stalled = m_axi_wvalid && !m_axi_wready;
      w_stalled_data = m_axi_wdata;
      w_stalled_strobe = m_axi_wstrb;

      // Address handshake
      if (m_axi_awvalid && m_axi_awready) begin
        check_address(m_axi_awid, m_axi_awaddr);
        aw_queue.push_back('{id: m_axi_awid, address: m_axi_awaddr, cycle: cycle});
        aw_handshakes++;
        responses_due++;
        if (aw_budget > 0) begin
          aw_budget--;
        end
        if (m_axi_awid == SNAPSHOT_ID) begin
          snapshot_aw_count++;
          snapshot_outstanding++;
        end
        else begin
          bank_aw_count++;
        end
      end

      // Data handshake
      if (m_axi_wvalid && m_axi_wready) begin
        if (!m_axi_wlast) begin
          fault("WLAST low on a single-beat write");
        end
        for (int entry = 0; entry < 4; entry++) begin
          if (m_axi_wstrb[4*entry +: 4] != 4'h0 && m_axi_wstrb[4*entry +: 4] != 4'hF) begin
            fault($sformatf("WSTRB %h splits a table entry", m_axi_wstrb));
          end
        end
        w_queue.push_back('{data: m_axi_wdata, strobe: m_axi_wstrb, cycle: cycle});
        w_handshakes++;
        if (w_budget > 0) begin
          w_budget--;
        end
      end

      // Pair address and data
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        address_t address_part;
        data_t data_part;
        write_t write;
        longint unsigned ready_cycle;
        address_part = aw_queue.pop_front();
        data_part = w_queue.pop_front();
        ready_cycle = address_part.cycle > data_part.cycle ? address_part.cycle : data_part.cycle;
        write.id = address_part.id;
        write.address = address_part.address;
        write.data = data_part.data;
        write.strobe = data_part.strobe;
        write.resp = RESP_OKAY;
        write.due = ready_cycle + longint'(random_range(latency_min, latency_max));
        if (write.id == SNAPSHOT_ID && error_countdown_snapshot >= 0) begin
          if (error_countdown_snapshot == 0) begin
            write.resp = error_resp;
          end
          error_countdown_snapshot--;
        end
        if (write.id != SNAPSHOT_ID && error_countdown_bank >= 0) begin
          if (error_countdown_bank == 0) begin
            write.resp = error_resp;
          end
          error_countdown_bank--;
        end
        if (response_queue[write.id].size() > 0 && response_queue[write.id][$].due > write.due) begin
          write.due = response_queue[write.id][$].due;
        end
        response_queue[write.id].push_back(write);
      end

      // Response handshake, and the write lands
      if (m_axi_bvalid && m_axi_bready) begin
        if (current.resp == RESP_OKAY) begin
          store(current);
        end
        else begin
          errors_given++;
          error_line[longint'(current.address >> 4)] = 1'b1;
        end
        responses_due--;
        if (current.id == SNAPSHOT_ID) begin
          snapshot_outstanding--;
          snapshot_b_count++;
        end
        else begin
          bank_b_count++;
        end
      end

      // Next response
      if (!m_axi_bvalid || m_axi_bready) begin
        int id;
        id = pick_response();
        if (id >= 0) begin
          current = response_queue[id].pop_front();
          m_axi_bvalid <= 1'b1;
          m_axi_bid <= current.id;
          m_axi_bresp <= current.resp;
        end
        else begin
          m_axi_bvalid <= 1'b0;
        end
      end

      m_axi_awready <= chance(awready_percent) && aw_budget != 0;
      m_axi_wready <= chance(wready_percent) && w_budget != 0;
    end
  end

endmodule
