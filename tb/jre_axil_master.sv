`timescale 1ns/1ps
// AXI4-Lite master of the testbench on clk_ctl.
module jre_axil_master
  import jre_bench_pkg::*;
(
  input  logic        clk_ctl,
  input  logic        rst_ctl_n,
  output logic [7:0]  s_axil_awaddr,
  output logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  output logic [31:0] s_axil_wdata,
  output logic [3:0]  s_axil_wstrb,
  output logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  input  logic [1:0]  s_axil_bresp,
  input  logic        s_axil_bvalid,
  output logic        s_axil_bready,
  output logic [7:0]  s_axil_araddr,
  output logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp,
  input  logic        s_axil_rvalid,
  output logic        s_axil_rready
);

  int accept_limit = 4000;     // clk_ctl cycles until a request is taken
  int response_limit = 100;    // clk_ctl cycles from acceptance to response
  int delay_max = 2;           // random delay of each channel
  int fault_count = 0;
  string fault_text = "";

  // Transfers seen by the monitor
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  bit b_stalled = 1'b0;
  logic [1:0] b_stalled_resp = 2'd0;
  bit r_stalled = 1'b0;
  logic [33:0] r_stalled_value = 34'd0;
  int edges_in_reset = 0;

  initial begin
    s_axil_awaddr = 8'd0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'd0;
    s_axil_wstrb = 4'd0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 8'd0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  end

  function automatic void fault(string text);
    fault_count++;
    if (fault_count <= 8) begin
      $display("BENCH FAIL: %0t ns AXI4-Lite: %s", $realtime, text);
    end
    if (fault_text == "") begin
      fault_text = text;
    end
  endfunction

  function automatic int outstanding();
    int writes;
    writes = (aw_count < w_count ? aw_count : w_count) - b_count;
    return writes + ar_count - r_count;
  endfunction

  // Each channel is a clocked process that takes requests in order. Verilator
  // commits a suspended task's nonblocking writes before the design samples
  // the edge, so the handshakes are driven from clocked blocks only.
  typedef struct {
    logic [7:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } request_t;

  request_t write_requests [$];
  request_t read_requests [$];
  int write_tickets = 0;
  int writes_finished = 0;
  int read_tickets = 0;
  int reads_finished = 0;
  logic [1:0] write_resp [int];
  bit write_completed [int];
  logic [31:0] read_data [int];
  logic [1:0] read_resp [int];
  bit read_completed [int];

  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] resp, output bit completed);
    int ticket;
    ticket = write_tickets;
    write_tickets++;
    write_requests.push_back('{address: address, data: data, strobe: strobe});
    while (writes_finished <= ticket) begin
      @(posedge clk_ctl);
    end
    resp = write_resp[ticket];
    completed = write_completed[ticket];
    write_resp.delete(ticket);
    write_completed.delete(ticket);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] resp,
                      output bit completed);
    int ticket;
    ticket = read_tickets;
    read_tickets++;
    read_requests.push_back('{address: address, data: 32'd0, strobe: 4'd0});
    while (reads_finished <= ticket) begin
      @(posedge clk_ctl);
    end
    data = read_data[ticket];
    resp = read_resp[ticket];
    completed = read_completed[ticket];
    read_data.delete(ticket);
    read_resp.delete(ticket);
    read_completed.delete(ticket);
  endtask

  // WRITE CHANNEL
  int write_state = 0;               // 0 idle, 1 address and data, 2 response
  request_t write_current = '{address: 8'd0, data: 32'd0, strobe: 4'd0};
  int aw_wait = 0;
  int w_wait = 0;
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  int write_cycles = 0;

  function automatic void write_finish(logic [1:0] resp, bit completed);
    write_resp[writes_finished] = resp;
    write_completed[writes_finished] = completed;
    writes_finished++;
    write_state = 0;
  endfunction

  // A reset of clk_ctl resets this master too, and a transfer under way is abandoned
  always @(posedge clk_ctl) begin
    if (!rst_ctl_n) begin
      if (write_state != 0) begin
        write_finish(RESP_OKAY, 1'b0);
      end
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_bready <= 1'b0;
    end
    else begin
      if (write_state == 0 && write_requests.size() > 0) begin
        write_current = write_requests.pop_front();
        aw_wait = int'(random_below(delay_max + 1));
        w_wait = int'(random_below(delay_max + 1));
        aw_done = 1'b0;
        w_done = 1'b0;
        write_cycles = 0;
        write_state = 1;
      end
      else if (write_state == 1) begin
        if (s_axil_awvalid && s_axil_awready) begin
          aw_done = 1'b1;
        end
        if (s_axil_wvalid && s_axil_wready) begin
          w_done = 1'b1;
        end
        write_cycles++;
        if (aw_done && w_done) begin
          write_state = 2;
          write_cycles = 0;
        end
        else if (write_cycles > accept_limit) begin
          fault($sformatf("write to %h not accepted in %0d cycles", write_current.address, accept_limit));
          write_finish(RESP_OKAY, 1'b0);
        end
      end
      else if (write_state == 2) begin
        if (s_axil_bvalid && s_axil_bready) begin
          write_finish(s_axil_bresp, 1'b1);
        end
        else begin
          write_cycles++;
          if (write_cycles > response_limit) begin
            fault($sformatf("accepted write to %h got no response", write_current.address));
            write_finish(RESP_OKAY, 1'b0);
          end
        end
      end

      // Drive
      if (write_state == 1 && !aw_done && aw_wait == 0) begin
        s_axil_awvalid <= 1'b1;
        s_axil_awaddr <= write_current.address;
      end
      else begin
        s_axil_awvalid <= 1'b0;
      end
      if (write_state == 1 && !w_done && w_wait == 0) begin
        s_axil_wvalid <= 1'b1;
        s_axil_wdata <= write_current.data;
        s_axil_wstrb <= write_current.strobe;
      end
      else begin
        s_axil_wvalid <= 1'b0;
      end
      if (aw_wait > 0) begin
        aw_wait--;
      end
      if (w_wait > 0) begin
        w_wait--;
      end
      s_axil_bready <= write_state == 2 && chance(60);
    end
  end

  // READ CHANNEL
  int read_state = 0;                // 0 idle, 1 address, 2 data
  request_t read_current = '{address: 8'd0, data: 32'd0, strobe: 4'd0};
  int ar_wait = 0;
  int read_cycles = 0;

  function automatic void read_finish(logic [31:0] data, logic [1:0] resp, bit completed);
    read_data[reads_finished] = data;
    read_resp[reads_finished] = resp;
    read_completed[reads_finished] = completed;
    reads_finished++;
    read_state = 0;
  endfunction

  always @(posedge clk_ctl) begin
    if (!rst_ctl_n) begin
      if (read_state != 0) begin
        read_finish(32'd0, RESP_OKAY, 1'b0);
      end
      s_axil_arvalid <= 1'b0;
      s_axil_rready <= 1'b0;
    end
    else begin
      if (read_state == 0 && read_requests.size() > 0) begin
        read_current = read_requests.pop_front();
        ar_wait = int'(random_below(delay_max + 1));
        read_cycles = 0;
        read_state = 1;
      end
      else if (read_state == 1) begin
        read_cycles++;
        if (s_axil_arvalid && s_axil_arready) begin
          read_state = 2;
          read_cycles = 0;
        end
        else if (read_cycles > accept_limit) begin
          fault($sformatf("read of %h not accepted in %0d cycles", read_current.address, accept_limit));
          read_finish(32'd0, RESP_OKAY, 1'b0);
        end
      end
      else if (read_state == 2) begin
        if (s_axil_rvalid && s_axil_rready) begin
          read_finish(s_axil_rdata, s_axil_rresp, 1'b1);
        end
        else begin
          read_cycles++;
          if (read_cycles > response_limit) begin
            fault($sformatf("accepted read of %h got no response", read_current.address));
            read_finish(32'd0, RESP_OKAY, 1'b0);
          end
        end
      end

      // Drive
      if (read_state == 1 && ar_wait == 0) begin
        s_axil_arvalid <= 1'b1;
        s_axil_araddr <= read_current.address;
      end
      else begin
        s_axil_arvalid <= 1'b0;
      end
      if (ar_wait > 0) begin
        ar_wait--;
      end
      s_axil_rready <= read_state == 2 && chance(60);
    end
  end

  // MONITOR
  always @(posedge clk_ctl) begin
    if (!rst_ctl_n) begin
      edges_in_reset++;
      if (edges_in_reset > 1 && (s_axil_bvalid || s_axil_rvalid)) begin
        fault("BVALID or RVALID high in the control reset");
      end
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_stalled = 1'b0;
      r_stalled = 1'b0;
    end
    else begin
      edges_in_reset = 0;
      if (b_stalled && (!s_axil_bvalid || s_axil_bresp != b_stalled_resp)) begin
        fault("BVALID fell or BRESP changed before BREADY");
      end
      if (r_stalled && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_stalled_value)) begin
        fault("RVALID fell or RDATA changed before RREADY");
      end
      if (s_axil_bvalid && (aw_count <= b_count || w_count <= b_count)) begin
        fault("BVALID with no write outstanding");
      end
      if (s_axil_rvalid && ar_count <= r_count) begin
        fault("RVALID with no read outstanding");
      end
      b_stalled = s_axil_bvalid && !s_axil_bready;
      b_stalled_resp = s_axil_bresp;
      r_stalled = s_axil_rvalid && !s_axil_rready;
      r_stalled_value = {s_axil_rresp, s_axil_rdata};
      if (s_axil_awvalid && s_axil_awready) begin
        aw_count++;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_count++;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        b_count++;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        ar_count++;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        r_count++;
      end
    end
  end

  // Readies are gated by the reset synchronizer, which asserts at once
  always @(negedge rst_ctl_n) begin
    #0.01;
    if (!rst_ctl_n && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
      fault("AXI4-Lite ready high just after rst_ctl_n asserted");
    end
  end

  always @(posedge clk_ctl) begin
    if (!rst_ctl_n && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
      fault("AXI4-Lite ready high in the control reset");
    end
  end

endmodule
