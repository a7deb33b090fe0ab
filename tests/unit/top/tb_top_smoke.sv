`timescale 1ns/1ps

module tb_top_smoke;

  // CLOCKS AND RESETS
  // clk_ctl rises on every other rising edge of clk_core
  logic clk_core = 1'b0;
  logic clk_ctl = 1'b0;
  logic clk_pt = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ctl_n = 1'b0;
  logic rst_pt_n = 1'b0;

  always #0.625 clk_core = ~clk_core;
  always #0.5 clk_pt = ~clk_pt;

  initial begin
    #0.625;
    forever begin
      clk_ctl = ~clk_ctl;
      #1.25;
    end
  end

  // PORTS
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;

  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;

  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         irq;

  logic [255:0] ptn_data = '0;
  logic [15:0]  ptn_side = '0;
  logic         ptn_valid = 1'b0;
  logic         ptn_credit;
  logic [255:0] pts_data;
  logic [15:0]  pts_side;
  logic         pts_valid;
  logic         pts_credit = 1'b0;

  logic [3:0]   scan_out;
  logic [63:0]  bank_scan_out;

  jre_top dut (
    .clk_core       (clk_core),
    .clk_ctl        (clk_ctl),
    .clk_pt         (clk_pt),
    .rst_core_n     (rst_core_n),
    .rst_ctl_n      (rst_ctl_n),
    .rst_pt_n       (rst_pt_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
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
    .m_axi_bready   (m_axi_bready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .ptn_data       (ptn_data),
    .ptn_side       (ptn_side),
    .ptn_valid      (ptn_valid),
    .ptn_credit     (ptn_credit),
    .pts_data       (pts_data),
    .pts_side       (pts_side),
    .pts_valid      (pts_valid),
    .pts_credit     (pts_credit),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .bank_scan_in   (64'd0),
    .bank_scan_out  (bank_scan_out)
  );

  int     errors = 0;
  longint cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > 60000) begin
      $display("BENCH FAIL (watchdog at cycle %0d, %0d beats accepted)", cycle, accepted);
      $finish;
    end
  end

  // STREAM SOURCE
  logic [128:0] stream [0:4095];
  int           beats = 0;
  int           accepted = 0;

  always_comb begin
    s_axis_tvalid = (accepted < beats);
    s_axis_tdata = stream[accepted][127:0];
    s_axis_tlast = stream[accepted][128];
  end

  always @(posedge clk_core) begin
    if (s_axis_tvalid && s_axis_tready) begin
      accepted <= accepted + 1;
    end
  end

  // DRAM MODEL
  // Every AW and W is taken at once, and the response follows 96 cycles
  // after the W beat, in issue order.
  localparam logic [39:0] TABLE_BASE = 40'h00_1234_5000;

  logic [31:0]  table_entry [longint];
  logic [39:0]  address_queue [$];
  logic [3:0]   id_queue [$];
  logic [127:0] data_queue [$];
  logic [15:0]  strobe_queue [$];
  longint       response_due [$];
  logic [3:0]   response_id [$];
  int           bank_writes = 0;
  int           snapshot_writes = 0;

  assign m_axi_awready = 1'b1;
  assign m_axi_wready = 1'b1;
  assign m_axi_bresp = 2'b00;

  always @(posedge clk_core) begin
    if (m_axi_awvalid && m_axi_awready) begin
      address_queue.push_back(m_axi_awaddr);
      id_queue.push_back(m_axi_awid);
    end
    if (m_axi_wvalid && m_axi_wready) begin
      data_queue.push_back(m_axi_wdata);
      strobe_queue.push_back(m_axi_wstrb);
      if (!m_axi_wlast) begin
        errors++;
        $display("write without WLAST");
      end
    end
    while (address_queue.size() > 0 && data_queue.size() > 0) begin
      logic [39:0]  address;
      logic [127:0] data;
      logic [15:0]  strobe;
      logic [3:0]   id;
      address = address_queue.pop_front();
      id = id_queue.pop_front();
      data = data_queue.pop_front();
      strobe = strobe_queue.pop_front();
      if (id == 4'd8) begin
        snapshot_writes++;
      end
      else begin
        bank_writes++;
      end
      for (int entry = 0; entry < 4; entry++) begin
        if (strobe[4*entry +: 4] == 4'hF) begin
          table_entry[longint'((address - TABLE_BASE) >> 2) + entry] = data[32*entry +: 32];
        end
        else if (strobe[4*entry +: 4] != 4'h0) begin
          errors++;
          $display("partial strobe %h", strobe);
        end
      end
      response_due.push_back(cycle + 96);
      response_id.push_back(id);
    end
    m_axi_bvalid <= 1'b0;
    if (response_due.size() > 0 && response_due[0] <= cycle) begin
      void'(response_due.pop_front());
      m_axi_bid <= response_id.pop_front();
      m_axi_bvalid <= 1'b1;
    end
  end

  // AXI4-LITE MASTER
  // Handshakes are judged at the falling edge, where every control-side
  // output has settled, and take effect at the next rising edge.
  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    bit address_done;
    bit data_done;
    @(negedge clk_ctl);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!address_done || !data_done) begin
      @(negedge clk_ctl);
      if (s_axil_awready) address_done = 1'b1;
      if (s_axil_wready) data_done = 1'b1;
      @(posedge clk_ctl);
      @(negedge clk_ctl);
      if (address_done) s_axil_awvalid = 1'b0;
      if (data_done) s_axil_wvalid = 1'b0;
    end
    while (!s_axil_bvalid) begin
      @(negedge clk_ctl);
    end
    @(posedge clk_ctl);
    @(negedge clk_ctl);
    s_axil_bready = 1'b0;
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    @(negedge clk_ctl);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while (!s_axil_arready) begin
      @(negedge clk_ctl);
    end
    @(posedge clk_ctl);
    @(negedge clk_ctl);
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) begin
      @(negedge clk_ctl);
    end
    value = s_axil_rdata;
    @(posedge clk_ctl);
    @(negedge clk_ctl);
    s_axil_rready = 1'b0;
  endtask

  // MAIN
  initial begin
    int          file;
    int          entries;
    logic [31:0] lpn;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] register_value;
    int          mismatches;

    $readmemh("build/rtl_top/cases/basic.stream", stream);

    repeat (8) @(posedge clk_ctl);
    rst_core_n <= 1'b1;
    rst_ctl_n <= 1'b1;
    rst_pt_n <= 1'b1;

    // Banks clear their tag arrays before READY
    do begin
      register_read(8'h08, status);
    end while (!status[2] && cycle < 5000);

    $display("STATUS %h at cycle %0d", status, cycle);
    register_write(8'h10, TABLE_BASE[31:0]);
    register_write(8'h14, 32'(TABLE_BASE[39:32]));
    register_write(8'h18, 32'd1);
    register_write(8'h04, 32'h3);
    beats = 1280;
    $display("START written at cycle %0d", cycle);

    do begin
      register_read(8'h08, status);
    end while (status[1:0] != 2'd2 && cycle < 40000);

    // Results
    if (status[1:0] != 2'd2 || status[6:4] != 3'd2) begin
      errors++;
      $display("STATUS %h, expected DONE with STALE", status);
    end
    if (!irq) begin
      errors++;
      $display("irq low at DONE with IRQ_EN set");
    end
    register_read(8'h1C, register_value);
    $display("LAST_SEQ %0d", register_value);
    if (register_value != 32'd65538) begin
      errors++;
      $display("LAST_SEQ %0d, expected 65538", register_value);
    end
    register_read(8'h40, register_value);
    $display("CNT_RECORDS %0d", register_value);
    if (register_value != 32'd608) begin
      errors++;
      $display("CNT_RECORDS %0d, expected 608", register_value);
    end
    register_read(8'h44, register_value);
    $display("CNT_PAGES %0d", register_value);
    if (register_value != 32'd2) begin
      errors++;
    end
    register_read(8'h58, register_value);
    $display("LAT_LAST %0d", register_value);
    register_read(8'h5C, register_value);
    $display("LAT_MAX %0d", register_value);
    if (register_value == 32'd0 || register_value > 32'd9) begin
      errors++;
      $display("LAT_MAX %0d, expected 1 to 9", register_value);
    end
    register_read(8'h64, register_value);
    $display("CNT_DROPPED %0d", register_value);

    // Table image
    file = $fopen("build/rtl_top/cases/basic.image", "r");
    if (file == 0 || $fscanf(file, "%d\n", entries) != 1) begin
      errors++;
      $display("no table image");
      entries = 0;
    end
    mismatches = 0;
    for (int i = 0; i < entries; i++) begin
      void'($fscanf(file, "%h %h\n", lpn, value));
      if (!table_entry.exists(longint'(lpn)) || table_entry[longint'(lpn)] !== value) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("LPN %0d reads %h, expected %h", lpn,
                   table_entry.exists(longint'(lpn)) ? table_entry[longint'(lpn)] : 32'hx, value);
        end
      end
    end
    if (file != 0) begin
      $fclose(file);
    end
    if (mismatches != 0 || table_entry.size() != entries) begin
      errors++;
      $display("%0d of %0d entries wrong, %0d entries written", mismatches, entries, table_entry.size());
    end
    $display("%0d snapshot writes, %0d bank writes, %0d beats accepted, DONE after %0d cycles", snapshot_writes,
             bank_writes, accepted, cycle);

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
