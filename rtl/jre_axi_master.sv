// AXI4 write master at the east end of the eviction chain.
module jre_axi_master
  import jre_pkg::*;
(
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         test_mode,

  input  logic [39:4]  table_base,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [29:0]  req_line,
  input  logic [127:0] req_data,
  input  logic [3:0]   req_mask,
  input  logic [3:0]   req_id,
  input  logic         snapshot_idle,   // no snapshot write queued, in the chain or unanswered

  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  output logic [8:0]   wr_valid,        // one response, indexed by BID
  output logic         evt_eviction,    // a bank's AW accepted
  output logic         evt_write_error, // a response other than OKAY
  output logic         writes_idle      // nothing held and every response in
);

  localparam int unsigned WIDTH = 36 + 4 + 4 + 128;

  logic             aw_fire;
  logic             w_fire;
  logic             out_free;
  logic             load_out;

  logic             held_valid;
  logic [WIDTH-1:0] held_word;
  logic             held_load;
  logic             held_clk;

  logic [WIDTH-1:0] in_word;
  logic [WIDTH-1:0] next_word;
  logic [3:0]       next_id;
  logic             next_valid;
  logic             next_allowed;

  logic             aw_valid;
  logic             w_valid;
  logic [WIDTH-1:0] out_word;
  logic             out_clk;

  logic [8:0]       snap_outstanding;
  logic [9:0]       outstanding;
  logic             response_seen;

  // ACCEPT FROM THE CHAIN
  // The incoming line gets its address here, so the held entry and the
  // output register carry the finished address.

  assign req_ready = !held_valid;

  assign in_word = {table_base + {6'd0, req_line}, req_id, req_mask, req_data};

  assign next_valid = held_valid | req_valid;
  assign next_word = held_valid ? held_word : in_word;
  assign next_id = next_word[WIDTH-37 -: 4];

  // Journal writes wait until every snapshot write has its response. The
  // writer's own idle also covers snapshot writes still in the merge
  // stages, which a bank eviction entering further east could overtake.
  // The snapshot count is also kept from wrapping.
  assign next_allowed = (next_id == SNAPSHOT_WRITER_ID) ? (snap_outstanding != '1)
                                                        : (snap_outstanding == '0) & snapshot_idle;

  // AW AND W TOGETHER
  // Both channels are loaded in one cycle and each is held until its own
  // handshake, so W is never offered ahead of its AW.

  assign aw_fire = m_axi_awvalid & m_axi_awready;
  assign w_fire = m_axi_wvalid & m_axi_wready;
  assign out_free = (!aw_valid | aw_fire) & (!w_valid | w_fire);
  assign load_out = out_free & next_valid & next_allowed;
  assign held_load = req_valid & req_ready & !load_out;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      held_valid <= 1'b0;
      aw_valid <= 1'b0;
      w_valid <= 1'b0;
    end
    else begin
      if (held_valid) begin
        held_valid <= !load_out;
      end
      else begin
        held_valid <= held_load;
      end
      if (load_out) begin
        aw_valid <= 1'b1;
        w_valid <= 1'b1;
      end
      else begin
        if (aw_fire) aw_valid <= 1'b0;
        if (w_fire) w_valid <= 1'b0;
      end
    end
  end

  jre_clock_gate u_held_gate (
    .clk         (clk_core),
    .enable      (held_load | ~core_rst_n),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= in_word;
  end

  jre_clock_gate u_out_gate (
    .clk         (clk_core),
    .enable      (load_out | ~core_rst_n),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word <= next_word;
  end

  // WRITE PORTS

  assign m_axi_awaddr = {out_word[WIDTH-1 -: 36], 4'd0};
  assign m_axi_awid = out_word[WIDTH-37 -: 4];
  assign m_axi_wdata = out_word[127:0];
  assign m_axi_wlast = 1'b1;

  for (genvar e = 0; e < 4; e++) begin : g_strobe
    assign m_axi_wstrb[4*e +: 4] = {4{out_word[128 + e]}};
  end

  // Valids fall with the synchronized reset itself, not at the next edge
  assign m_axi_awvalid = aw_valid & core_rst_n;
  assign m_axi_wvalid = w_valid & core_rst_n;
  assign m_axi_bready = core_rst_n;

  // RESPONSES AND EVENTS

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      wr_valid <= '0;
      response_seen <= 1'b0;
      evt_write_error <= 1'b0;
      evt_eviction <= 1'b0;
    end
    else begin
      for (int i = 0; i < 9; i++) begin
        wr_valid[i] <= m_axi_bvalid & (m_axi_bid == 4'(i));
      end
      response_seen <= m_axi_bvalid;
      evt_write_error <= m_axi_bvalid & (m_axi_bresp != 2'b00);
      evt_eviction <= aw_fire & (m_axi_awid != SNAPSHOT_WRITER_ID);
    end
  end

  // OUTSTANDING WRITES
  // Counted from the load of the output register, so a journal write loaded
  // right behind a snapshot write already sees it.

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      snap_outstanding <= '0;
      outstanding <= '0;
    end
    else begin
      snap_outstanding <= snap_outstanding + 9'(load_out && next_id == SNAPSHOT_WRITER_ID) - 9'(wr_valid[8]);
      outstanding <= outstanding + 10'(load_out) - 10'(response_seen);
    end
  end

  assign writes_idle = !held_valid & !aw_valid & !w_valid & (outstanding == '0);

  // CHECKS

  snapshot_response_expected: assert property (
    @(posedge clk_core) disable iff (!core_rst_n)
    !(wr_valid[8] && snap_outstanding == '0)
  );

  response_expected: assert property (
    @(posedge clk_core) disable iff (!core_rst_n)
    !(response_seen && outstanding == '0)
  );

endmodule
