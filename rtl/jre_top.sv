// Journal replay engine top with eight bank partitions.
module jre_top (
  // CLOCKS AND RESETS
  input  logic           clk_core,
  input  logic           clk_ctl,
  input  logic           clk_pt,
  // Each raw reset also reaches the other synchronous domain through a
  // jre_sync, which Verilator reports as a mixed use.
  // verilator lint_off SYNCASYNCNET
  input  logic           rst_core_n,
  input  logic           rst_ctl_n,
  // verilator lint_on SYNCASYNCNET
  input  logic           rst_pt_n,

  // INGRESS STREAM
  input  logic [127:0]   s_axis_tdata,
  input  logic           s_axis_tvalid,
  output logic           s_axis_tready,
  input  logic           s_axis_tlast,

  // AXI4 WRITE MASTER
  output logic [3:0]     m_axi_awid,
  output logic [39:0]    m_axi_awaddr,
  output logic           m_axi_awvalid,
  input  logic           m_axi_awready,
  output logic [127:0]   m_axi_wdata,
  output logic [15:0]    m_axi_wstrb,
  output logic           m_axi_wlast,
  output logic           m_axi_wvalid,
  input  logic           m_axi_wready,
  input  logic [3:0]     m_axi_bid,
  input  logic [1:0]     m_axi_bresp,
  input  logic           m_axi_bvalid,
  output logic           m_axi_bready,

  // AXI4-LITE SLAVE
  input  logic [7:0]     s_axil_awaddr,
  input  logic           s_axil_awvalid,
  output logic           s_axil_awready,
  input  logic [31:0]    s_axil_wdata,
  input  logic [3:0]     s_axil_wstrb,
  input  logic           s_axil_wvalid,
  output logic           s_axil_wready,
  output logic [1:0]     s_axil_bresp,
  output logic           s_axil_bvalid,
  input  logic           s_axil_bready,
  input  logic [7:0]     s_axil_araddr,
  input  logic           s_axil_arvalid,
  output logic           s_axil_arready,
  output logic [31:0]    s_axil_rdata,
  output logic [1:0]     s_axil_rresp,
  output logic           s_axil_rvalid,
  input  logic           s_axil_rready,
  output logic           irq,

  // PASS-THROUGH
  input  logic [255:0]   ptn_data,
  input  logic [15:0]    ptn_side,
  input  logic           ptn_valid,
  output logic           ptn_credit,
  output logic [255:0]   pts_data,
  output logic [15:0]    pts_side,
  output logic           pts_valid,
  input  logic           pts_credit,

  // SCAN
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]     scan_in,          // stitched in layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]     scan_out,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [63:0]    bank_scan_in,
  output logic [63:0]    bank_scan_out
);

  import jre_pkg::*;

  // CORE RESET
  logic core_rst_n;

  jre_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // One copy of the synchronized reset for each unit that it resets, in the
  // order of the instances below.
  localparam int CoreResetCopies = 12;
  logic [CoreResetCopies-1:0] core_rst_copy_n;

  jre_reset_tree #(
    .COPIES (CoreResetCopies)
  ) u_core_reset_tree (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .rst_sync_n (core_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_copy_n)
  );

  // Chains are stitched in layout
  assign scan_out = 4'd0;

  // ENGINE SIGNALS
  logic         cmd_start;
  logic [39:4]  cfg_table_base;
  logic [23:0]  cfg_snap_pages;
  logic         replay_start;
  logic [39:4]  table_base;
  logic [23:0]  snap_last_index;
  logic         run_enable;
  logic         credit_ok;
  logic         space_ok;
  logic         page_marked;
  logic         accepting;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [7:0]   beat_index;
  logic [7:0]   stream_index;
  logic         beat_first;
  logic         beat_end;
  logic         beat_framing_error;
  logic         beat_journal;
  logic [23:0]  beat_snap_page;

  logic         check_valid;
  logic         check_match;
  logic         snap_header_good;
  logic         verdict_valid;
  logic         verdict_journal;
  logic         verdict_good;
  logic [2:0]   verdict_reason;
  logic [31:0]  verdict_seq;

  logic         close_request;
  logic         journal_open;
  logic         snapshot_idle;
  logic         writes_idle;

  logic [1:0]   st_state;
  logic [2:0]   st_end_reason;
  logic [31:0]  st_last_seq;
  logic         st_ready;
  logic         evt_page_applied;
  logic         evt_page_dropped;
  logic         evt_eviction;
  logic         evt_write_error;
  logic         evt_journal_start;
  logic         evt_lat_start;
  logic         evt_lat_cancel;

  // SPINE SIGNALS
  logic [15:0]  dsp_valid;
  logic [63:0]  dsp_rec0;
  logic [63:0]  dsp_rec1;
  logic         dsp_page_end;
  logic [7:0]   dsp_mark;
  logic [15:0]  dsp_credit;
  logic         cmt_valid;
  logic         cmt_apply;
  logic         ctl_flush;
  logic [7:0]   ctl_ready;
  logic [7:0]   ctl_idle;
  logic [7:0]   ctl_first_write;
  logic [7:0]   ctl_applied;
  logic [7:0]   ctl_buffer_full;
  logic [8:0]   wr_valid;

  logic [7:0]   ev_valid;
  logic [7:0]   ev_ready;
  logic [29:0]  ev_line [BANKS];
  logic [127:0] ev_data [BANKS];
  logic [3:0]   ev_mask [BANKS];

  // Eviction chain, link 0 from the snapshot writer to link 4 at the master
  logic [4:0]   chain_valid;
  logic [4:0]   chain_ready;
  logic [29:0]  chain_line [5];
  logic [127:0] chain_data [5];
  logic [3:0]   chain_mask [5];
  logic [3:0]   chain_id [5];
  logic [3:0]   chain_idle;

  // INGRESS AND PAGE CHECK
  jre_ingress u_ingress (
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_copy_n[0]),
    .test_mode          (test_mode),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .replay_start       (replay_start),
    .snap_last_index    (snap_last_index),
    .run_enable         (run_enable),
    .credit_ok          (credit_ok),
    .space_ok           (space_ok),
    .page_marked        (page_marked),
    .accepting          (accepting),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_index         (beat_index),
    .stream_index       (stream_index),
    .beat_first         (beat_first),
    .beat_end           (beat_end),
    .beat_framing_error (beat_framing_error),
    .beat_journal       (beat_journal),
    .beat_snap_page     (beat_snap_page),
    .evt_journal_start  (evt_journal_start),
    .evt_lat_start      (evt_lat_start)
  );

  jre_crc32c u_crc (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_copy_n[1]),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_first  (beat_first),
    .beat_end    (beat_end),
    .check_valid (check_valid),
    .check_match (check_match)
  );

  jre_page_check u_page_check (
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_copy_n[2]),
    .replay_start       (replay_start),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_first         (beat_first),
    .beat_end           (beat_end),
    .beat_framing_error (beat_framing_error),
    .beat_journal       (beat_journal),
    .beat_snap_page     (beat_snap_page),
    .check_valid        (check_valid),
    .check_match        (check_match),
    .snap_header_good   (snap_header_good),
    .verdict_valid      (verdict_valid),
    .verdict_journal    (verdict_journal),
    .verdict_good       (verdict_good),
    .verdict_reason     (verdict_reason),
    .verdict_seq        (verdict_seq)
  );

  // DISPATCH AND CONTROL
  jre_dispatch u_dispatch (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_copy_n[3]),
    .test_mode       (test_mode),
    .replay_start    (replay_start),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_index      (beat_index),
    .stream_index    (stream_index),
    .beat_first      (beat_first),
    .beat_end        (beat_end),
    .beat_journal    (beat_journal),
    .close_request   (close_request),
    .journal_open    (journal_open),
    .credit_ok       (credit_ok),
    .dsp_valid       (dsp_valid),
    .dsp_rec0        (dsp_rec0),
    .dsp_rec1        (dsp_rec1),
    .dsp_page_end    (dsp_page_end),
    .dsp_mark        (dsp_mark),
    .dsp_credit      (dsp_credit),
    .cmt_valid       (cmt_valid),
    .cmt_apply       (cmt_apply),
    .ctl_first_write (ctl_first_write),
    .lat_started     (evt_lat_start),
    .page_marked     (page_marked),
    .evt_lat_cancel  (evt_lat_cancel)
  );

  jre_replay_ctrl u_replay_ctrl (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_copy_n[4]),
    .cmd_start        (cmd_start),
    .cfg_table_base   (cfg_table_base),
    .cfg_snap_pages   (cfg_snap_pages),
    .replay_start     (replay_start),
    .table_base       (table_base),
    .snap_last_index  (snap_last_index),
    .run_enable       (run_enable),
    .accepting        (accepting),
    .beat_valid       (beat_valid),
    .verdict_valid    (verdict_valid),
    .verdict_journal  (verdict_journal),
    .verdict_good     (verdict_good),
    .verdict_reason   (verdict_reason),
    .verdict_seq      (verdict_seq),
    .dsp_page_end     (dsp_page_end),
    .journal_open     (journal_open),
    .close_request    (close_request),
    .cmt_valid        (cmt_valid),
    .cmt_apply        (cmt_apply),
    .ctl_ready        (ctl_ready),
    .ctl_idle         (ctl_idle),
    .ctl_flush        (ctl_flush),
    .snapshot_idle    (snapshot_idle),
    .writes_idle      (writes_idle & (&chain_idle)),
    .write_error      (evt_write_error),
    .st_state         (st_state),
    .st_end_reason    (st_end_reason),
    .st_last_seq      (st_last_seq),
    .st_ready         (st_ready),
    .evt_page_applied (evt_page_applied),
    .evt_page_dropped (evt_page_dropped)
  );

  jre_snapshot_writer u_snapshot_writer (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_copy_n[5]),
    .test_mode        (test_mode),
    .replay_start     (replay_start),
    .run_enable       (run_enable),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_index       (beat_index),
    .beat_first       (beat_first),
    .beat_journal     (beat_journal),
    .snap_header_good (snap_header_good),
    .space_ok         (space_ok),
    .up_valid         (chain_valid[0]),
    .up_ready         (chain_ready[0]),
    .up_line          (chain_line[0]),
    .up_data          (chain_data[0]),
    .up_mask          (chain_mask[0]),
    .up_id            (chain_id[0]),
    .wr_valid         (wr_valid[8]),
    .idle             (snapshot_idle)
  );

  // BANKS
  jre_bank u_bank0 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .bank_id         (3'd0),
    .dsp_valid       (dsp_valid[1:0]),
    .dsp_rec0        (dsp_rec0),
    .dsp_rec1        (dsp_rec1),
    .dsp_page_end    (dsp_page_end),
    .dsp_mark        (dsp_mark[0]),
    .dsp_credit      (dsp_credit[1:0]),
    .cmt_valid       (cmt_valid),
    .cmt_apply       (cmt_apply),
    .ev_valid        (ev_valid[0]),
    .ev_ready        (ev_ready[0]),
    .ev_line         (ev_line[0]),
    .ev_data         (ev_data[0]),
    .ev_mask         (ev_mask[0]),
    .wr_valid        (wr_valid[0]),
    .ctl_flush       (ctl_flush),
    .ctl_ready       (ctl_ready[0]),
    .ctl_idle        (ctl_idle[0]),
    .ctl_first_write (ctl_first_write[0]),
    .ctl_applied     (ctl_applied[0]),
    .ctl_buffer_full (ctl_buffer_full[0]),
    .scan_in         (bank_scan_in[7:0]),
    .scan_out        (bank_scan_out[7:0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  jre_bank u_bank1 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .bank_id         (3'd1),
    .dsp_valid       (dsp_valid[3:2]),
    .dsp_rec0        (dsp_rec0),
    .dsp_rec1        (dsp_rec1),
    .dsp_page_end    (dsp_page_end),
    .dsp_mark        (dsp_mark[1]),
    .dsp_credit      (dsp_credit[3:2]),
    .cmt_valid       (cmt_valid),
    .cmt_apply       (cmt_apply),
    .ev_valid        (ev_valid[1]),
    .ev_ready        (ev_ready[1]),
    .ev_line         (ev_line[1]),
    .ev_data         (ev_data[1]),
    .ev_mask         (ev_mask[1]),
    .wr_valid        (wr_valid[1]),
    .ctl_flush       (ctl_flush),
    .ctl_ready       (ctl_ready[1]),
    .ctl_idle        (ctl_idle[1]),
    .ctl_first_write (ctl_first_write[1]),
    .ctl_applied     (ctl_applied[1]),
    .ctl_buffer_full (ctl_buffer_full[1]),
    .scan_in         (bank_scan_in[15:8]),
    .scan_out        (bank_scan_out[15:8]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  jre_bank u_bank2 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .bank_id         (3'd2),
    .dsp_valid       (dsp_valid[5:4]),
    .dsp_rec0        (dsp_rec0),
    .dsp_rec1        (dsp_rec1),
    .dsp_page_end    (dsp_page_end),
    .dsp_mark        (dsp_mark[2]),
    .dsp_credit      (dsp_credit[5:4]),
    .cmt_valid       (cmt_valid),
    .cmt_apply       (cmt_apply),
    .ev_valid        (ev_valid[2]),
    .ev_ready        (ev_ready[2]),
    .ev_line         (ev_line[2]),
    .ev_data         (ev_data[2]),
    .ev_mask         (ev_mask[2]),
    .wr_valid        (wr_valid[2]),
    .ctl_flush       (ctl_flush),
    .ctl_ready       (ctl_ready[2]),
    .ctl_idle        (ctl_idle[2]),
    .ctl_first_write (ctl_first_write[2]),
    .ctl_applied     (ctl_applied[2]),
    .ctl_buffer_full (ctl_buffer_full[2]),
    .scan_in         (bank_scan_in[23:16]),
    .scan_out        (bank_scan_out[23:16]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  jre_bank u_bank3 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .bank_id         (3'd3),
    .dsp_valid       (dsp_valid[7:6]),
    .dsp_rec0        (dsp_rec0),
    .dsp_rec1        (dsp_rec1),
    .dsp_page_end    (dsp_page_end),
    .dsp_mark        (dsp_mark[3]),
    .dsp_credit      (dsp_credit[7:6]),
    .cmt_valid       (cmt_valid),
    .cmt_apply       (cmt_apply),
    .ev_valid        (ev_valid[3]),
    .ev_ready        (ev_ready[3]),
    .ev_line         (ev_line[3]),
    .ev_data         (ev_data[3]),
    .ev_mask         (ev_mask[3]),
    .wr_valid        (wr_valid[3]),
    .ctl_flush       (ctl_flush),
    .ctl_ready       (ctl_ready[3]),
    .ctl_idle        (ctl_idle[3]),
    .ctl_first_write (ctl_first_write[3]),
    .ctl_applied     (ctl_applied[3]),
    .ctl_buffer_full (ctl_buffer_full[3]),
    .scan_in         (bank_scan_in[31:24]),
    .scan_out        (bank_scan_out[31:24]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  jre_bank u_bank4 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .bank_id         (3'd4),
    .dsp_valid       (dsp_valid[9:8]),
    .dsp_rec0        (dsp_rec0),
    .dsp_rec1        (dsp_rec1),
    .dsp_page_end    (dsp_page_end),
    .dsp_mark        (dsp_mark[4]),
    .dsp_credit      (dsp_credit[9:8]),
    .cmt_valid       (cmt_valid),
    .cmt_apply       (cmt_apply),
    .ev_valid        (ev_valid[4]),
    .ev_ready        (ev_ready[4]),
    .ev_line         (ev_line[4]),
    .ev_data         (ev_data[4]),
    .ev_mask         (ev_mask[4]),
    .wr_valid        (wr_valid[4]),
    .ctl_flush       (ctl_flush),
    .ctl_ready       (ctl_ready[4]),
    .ctl_idle        (ctl_idle[4]),
    .ctl_first_write (ctl_first_write[4]),
    .ctl_applied     (ctl_applied[4]),
    .ctl_buffer_full (ctl_buffer_full[4]),
    .scan_in         (bank_scan_in[39:32]),
    .scan_out        (bank_scan_out[39:32]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  jre_bank u_bank5 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .bank_id         (3'd5),
    .dsp_valid       (dsp_valid[11:10]),
    .dsp_rec0        (dsp_rec0),
    .dsp_rec1        (dsp_rec1),
    .dsp_page_end    (dsp_page_end),
    .dsp_mark        (dsp_mark[5]),
    .dsp_credit      (dsp_credit[11:10]),
    .cmt_valid       (cmt_valid),
    .cmt_apply       (cmt_apply),
    .ev_valid        (ev_valid[5]),
    .ev_ready        (ev_ready[5]),
    .ev_line         (ev_line[5]),
    .ev_data         (ev_data[5]),
    .ev_mask         (ev_mask[5]),
    .wr_valid        (wr_valid[5]),
    .ctl_flush       (ctl_flush),
    .ctl_ready       (ctl_ready[5]),
    .ctl_idle        (ctl_idle[5]),
    .ctl_first_write (ctl_first_write[5]),
    .ctl_applied     (ctl_applied[5]),
    .ctl_buffer_full (ctl_buffer_full[5]),
    .scan_in         (bank_scan_in[47:40]),
    .scan_out        (bank_scan_out[47:40]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  jre_bank u_bank6 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .bank_id         (3'd6),
    .dsp_valid       (dsp_valid[13:12]),
    .dsp_rec0        (dsp_rec0),
    .dsp_rec1        (dsp_rec1),
    .dsp_page_end    (dsp_page_end),
    .dsp_mark        (dsp_mark[6]),
    .dsp_credit      (dsp_credit[13:12]),
    .cmt_valid       (cmt_valid),
    .cmt_apply       (cmt_apply),
    .ev_valid        (ev_valid[6]),
    .ev_ready        (ev_ready[6]),
    .ev_line         (ev_line[6]),
    .ev_data         (ev_data[6]),
    .ev_mask         (ev_mask[6]),
    .wr_valid        (wr_valid[6]),
    .ctl_flush       (ctl_flush),
    .ctl_ready       (ctl_ready[6]),
    .ctl_idle        (ctl_idle[6]),
    .ctl_first_write (ctl_first_write[6]),
    .ctl_applied     (ctl_applied[6]),
    .ctl_buffer_full (ctl_buffer_full[6]),
    .scan_in         (bank_scan_in[55:48]),
    .scan_out        (bank_scan_out[55:48]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  jre_bank u_bank7 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .bank_id         (3'd7),
    .dsp_valid       (dsp_valid[15:14]),
    .dsp_rec0        (dsp_rec0),
    .dsp_rec1        (dsp_rec1),
    .dsp_page_end    (dsp_page_end),
    .dsp_mark        (dsp_mark[7]),
    .dsp_credit      (dsp_credit[15:14]),
    .cmt_valid       (cmt_valid),
    .cmt_apply       (cmt_apply),
    .ev_valid        (ev_valid[7]),
    .ev_ready        (ev_ready[7]),
    .ev_line         (ev_line[7]),
    .ev_data         (ev_data[7]),
    .ev_mask         (ev_mask[7]),
    .wr_valid        (wr_valid[7]),
    .ctl_flush       (ctl_flush),
    .ctl_ready       (ctl_ready[7]),
    .ctl_idle        (ctl_idle[7]),
    .ctl_first_write (ctl_first_write[7]),
    .ctl_applied     (ctl_applied[7]),
    .ctl_buffer_full (ctl_buffer_full[7]),
    .scan_in         (bank_scan_in[63:56]),
    .scan_out        (bank_scan_out[63:56]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  // EVICTION CHAIN
  // Column c merges bank c (north) and bank c + 4 (south), west to east
  jre_evict_merge #(
    .NORTH_ID (4'd0),
    .SOUTH_ID (4'd4)
  ) u_evict_merge0 (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_copy_n[6]),
    .test_mode      (test_mode),
    .up_valid       (chain_valid[0]),
    .up_ready       (chain_ready[0]),
    .up_line        (chain_line[0]),
    .up_data        (chain_data[0]),
    .up_mask        (chain_mask[0]),
    .up_id          (chain_id[0]),
    .north_ev_valid (ev_valid[0]),
    .north_ev_ready (ev_ready[0]),
    .north_ev_line  (ev_line[0]),
    .north_ev_data  (ev_data[0]),
    .north_ev_mask  (ev_mask[0]),
    .south_ev_valid (ev_valid[4]),
    .south_ev_ready (ev_ready[4]),
    .south_ev_line  (ev_line[4]),
    .south_ev_data  (ev_data[4]),
    .south_ev_mask  (ev_mask[4]),
    .down_valid     (chain_valid[1]),
    .down_ready     (chain_ready[1]),
    .down_line      (chain_line[1]),
    .down_data      (chain_data[1]),
    .down_mask      (chain_mask[1]),
    .down_id        (chain_id[1]),
    .idle           (chain_idle[0])
  );

  jre_evict_merge #(
    .NORTH_ID (4'd1),
    .SOUTH_ID (4'd5)
  ) u_evict_merge1 (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_copy_n[7]),
    .test_mode      (test_mode),
    .up_valid       (chain_valid[1]),
    .up_ready       (chain_ready[1]),
    .up_line        (chain_line[1]),
    .up_data        (chain_data[1]),
    .up_mask        (chain_mask[1]),
    .up_id          (chain_id[1]),
    .north_ev_valid (ev_valid[1]),
    .north_ev_ready (ev_ready[1]),
    .north_ev_line  (ev_line[1]),
    .north_ev_data  (ev_data[1]),
    .north_ev_mask  (ev_mask[1]),
    .south_ev_valid (ev_valid[5]),
    .south_ev_ready (ev_ready[5]),
    .south_ev_line  (ev_line[5]),
    .south_ev_data  (ev_data[5]),
    .south_ev_mask  (ev_mask[5]),
    .down_valid     (chain_valid[2]),
    .down_ready     (chain_ready[2]),
    .down_line      (chain_line[2]),
    .down_data      (chain_data[2]),
    .down_mask      (chain_mask[2]),
    .down_id        (chain_id[2]),
    .idle           (chain_idle[1])
  );

  jre_evict_merge #(
    .NORTH_ID (4'd2),
    .SOUTH_ID (4'd6)
  ) u_evict_merge2 (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_copy_n[8]),
    .test_mode      (test_mode),
    .up_valid       (chain_valid[2]),
    .up_ready       (chain_ready[2]),
    .up_line        (chain_line[2]),
    .up_data        (chain_data[2]),
    .up_mask        (chain_mask[2]),
    .up_id          (chain_id[2]),
    .north_ev_valid (ev_valid[2]),
    .north_ev_ready (ev_ready[2]),
    .north_ev_line  (ev_line[2]),
    .north_ev_data  (ev_data[2]),
    .north_ev_mask  (ev_mask[2]),
    .south_ev_valid (ev_valid[6]),
    .south_ev_ready (ev_ready[6]),
    .south_ev_line  (ev_line[6]),
    .south_ev_data  (ev_data[6]),
    .south_ev_mask  (ev_mask[6]),
    .down_valid     (chain_valid[3]),
    .down_ready     (chain_ready[3]),
    .down_line      (chain_line[3]),
    .down_data      (chain_data[3]),
    .down_mask      (chain_mask[3]),
    .down_id        (chain_id[3]),
    .idle           (chain_idle[2])
  );

  jre_evict_merge #(
    .NORTH_ID (4'd3),
    .SOUTH_ID (4'd7)
  ) u_evict_merge3 (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_copy_n[9]),
    .test_mode      (test_mode),
    .up_valid       (chain_valid[3]),
    .up_ready       (chain_ready[3]),
    .up_line        (chain_line[3]),
    .up_data        (chain_data[3]),
    .up_mask        (chain_mask[3]),
    .up_id          (chain_id[3]),
    .north_ev_valid (ev_valid[3]),
    .north_ev_ready (ev_ready[3]),
    .north_ev_line  (ev_line[3]),
    .north_ev_data  (ev_data[3]),
    .north_ev_mask  (ev_mask[3]),
    .south_ev_valid (ev_valid[7]),
    .south_ev_ready (ev_ready[7]),
    .south_ev_line  (ev_line[7]),
    .south_ev_data  (ev_data[7]),
    .south_ev_mask  (ev_mask[7]),
    .down_valid     (chain_valid[4]),
    .down_ready     (chain_ready[4]),
    .down_line      (chain_line[4]),
    .down_data      (chain_data[4]),
    .down_mask      (chain_mask[4]),
    .down_id        (chain_id[4]),
    .idle           (chain_idle[3])
  );

  // AXI4 MASTER
  jre_axi_master u_axi_master (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_copy_n[10]),
    .test_mode       (test_mode),
    .table_base      (table_base),
    .req_valid       (chain_valid[4]),
    .req_ready       (chain_ready[4]),
    .req_line        (chain_line[4]),
    .req_data        (chain_data[4]),
    .req_mask        (chain_mask[4]),
    .req_id          (chain_id[4]),
    .snapshot_idle   (snapshot_idle),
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
    .wr_valid        (wr_valid),
    .evt_eviction    (evt_eviction),
    .evt_write_error (evt_write_error),
    .writes_idle     (writes_idle)
  );

  // REGISTERS
  jre_csr u_csr (
    .clk_ctl            (clk_ctl),
    .clk_core           (clk_core),
    .rst_ctl_n          (rst_ctl_n),
    .rst_core_n         (rst_core_n),
    .core_rst_n         (core_rst_copy_n[11]),
    .test_mode          (test_mode),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .irq                (irq),
    .cmd_start          (cmd_start),
    .cfg_table_base     (cfg_table_base),
    .cfg_snap_pages     (cfg_snap_pages),
    .st_state           (st_state),
    .st_end_reason      (st_end_reason),
    .st_last_seq        (st_last_seq),
    .st_ready           (st_ready),
    .evt_record_applied (ctl_applied),
    .evt_page_applied   (evt_page_applied),
    .evt_page_dropped   (evt_page_dropped),
    .evt_eviction       (evt_eviction),
    .evt_write_error    (evt_write_error),
    .evt_journal_start  (evt_journal_start),
    .evt_lat_start      (evt_lat_start),
    .evt_lat_cancel     (evt_lat_cancel),
    .evt_first_write    (ctl_first_write),
    .evt_buffer_full    (ctl_buffer_full)
  );

  // PASS-THROUGH
  jre_passthrough u_passthrough (
    .clk_pt     (clk_pt),
    .rst_pt_n   (rst_pt_n),
    .test_mode  (test_mode),
    .ptn_data   (ptn_data),
    .ptn_side   (ptn_side),
    .ptn_valid  (ptn_valid),
    .ptn_credit (ptn_credit),
    .pts_data   (pts_data),
    .pts_side   (pts_side),
    .pts_valid  (pts_valid),
    .pts_credit (pts_credit)
  );

endmodule
