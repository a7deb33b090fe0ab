// AXI4-Lite registers on clk_ctl and the event counters on clk_core.
module jre_csr
  import jre_pkg::*;
(
  input  logic        clk_ctl,
  input  logic        clk_core,
  input  logic        rst_ctl_n,
  input  logic        rst_core_n,
  input  logic        core_rst_n,          // the core's synchronized reset
  input  logic        test_mode,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  output logic        cmd_start,
  output logic [39:4] cfg_table_base,
  output logic [23:0] cfg_snap_pages,

  input  logic [1:0]  st_state,
  input  logic [2:0]  st_end_reason,
  input  logic [31:0] st_last_seq,
  input  logic        st_ready,

  // Every event is high for one cycle after the edge it reports
  input  logic [7:0]  evt_record_applied,
  input  logic        evt_page_applied,
  input  logic        evt_page_dropped,
  input  logic        evt_eviction,
  input  logic        evt_write_error,
  input  logic        evt_journal_start,
  input  logic        evt_lat_start,
  input  logic        evt_lat_cancel,
  input  logic [7:0]  evt_first_write,
  input  logic [7:0]  evt_buffer_full
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int unsigned SNAPSHOT_WORDS = 10;

  function automatic logic register_mapped(input logic [5:0] word);
    return (word <= REG_WRITE_ERRORS[7:2]) || (word >= REG_CNT_RECORDS[7:2] && word <= REG_CNT_DROPPED[7:2]);
  endfunction

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [3:0] amount);
    logic [32:0] sum;
    sum = {1'b0, count} + {29'd0, amount};
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // RESETS AND CROSSINGS

  logic ctl_rst_n;
  logic core_released;                     // core out of reset, seen on clk_ctl
  logic control_released;                  // control out of reset, seen on clk_core

  jre_reset_sync u_ctl_reset_sync (
    .clk       (clk_ctl),
    .rst_in_n  (rst_ctl_n),
    .test_mode (test_mode),
    .rst_out_n (ctl_rst_n)
  );

  jre_sync u_core_reset_on_ctl (
    .clk (clk_ctl),
    .d   (rst_core_n),
    .q   (core_released)
  );

  jre_sync u_ctl_reset_on_core (
    .clk (clk_core),
    .d   (rst_ctl_n),
    .q   (control_released)
  );

  // CONTROL PHASE

  logic ctl_toggle;
  logic toggle_seen;
  logic control_edge;                      // this core cycle began at a control edge

  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n) begin
      ctl_toggle <= 1'b0;
    end
    else begin
      ctl_toggle <= !ctl_toggle;
    end
  end

  always_ff @(posedge clk_core) begin
    toggle_seen <= ctl_toggle;
  end

  assign control_edge = ctl_toggle ^ toggle_seen;

  // AXI4-LITE WRITE CHANNELS

  logic        lite_open;
  logic        aw_full;
  logic [5:0]  aw_word;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        write_go;
  logic        b_pending;
  logic        r_pending;

  // Readies drop for a core reset only through its synchronizer, so they
  // change at a control edge and never in the middle of a master's cycle.
  assign lite_open = ctl_rst_n & core_released;

  assign s_axil_awready = !aw_full & !b_pending & lite_open;
  assign s_axil_wready = !w_full & !b_pending & lite_open;
  assign write_go = aw_full & w_full;

  always_ff @(posedge clk_ctl) begin
    if (s_axil_awvalid && s_axil_awready) begin
      aw_word <= s_axil_awaddr[7:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      b_pending <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end
    else begin
      if (write_go) begin
        aw_full <= 1'b0;
        w_full <= 1'b0;
        b_pending <= 1'b1;
        s_axil_bresp <= register_mapped(aw_word) ? RESP_OKAY : RESP_SLVERR;
      end
      else begin
        if (s_axil_awvalid && s_axil_awready) aw_full <= 1'b1;
        if (s_axil_wvalid && s_axil_wready) w_full <= 1'b1;
        if (s_axil_bvalid && s_axil_bready) b_pending <= 1'b0;
      end
    end
  end

  assign s_axil_bvalid = b_pending & ctl_rst_n;

  // REGISTER VIEW

  logic        write_ctrl;
  logic        write_irq;
  logic        write_base_low;
  logic        write_base_high;
  logic        write_snap_pages;
  logic        irq_enable;
  logic        irq_done;
  logic        done_hold;
  logic        start_request;
  logic        start_pending;
  logic        start_answer_hold;
  logic [39:4] table_base;
  logic [23:0] snap_pages;

  assign write_ctrl = write_go & (aw_word == REG_CTRL[7:2]);
  assign write_irq = write_go & (aw_word == REG_IRQ[7:2]);
  assign write_base_low = write_go & (aw_word == REG_TABLE_BASE_LO[7:2]);
  assign write_base_high = write_go & (aw_word == REG_TABLE_BASE_HI[7:2]);
  assign write_snap_pages = write_go & (aw_word == REG_SNAP_PAGES[7:2]);

  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n) begin
      irq_enable <= 1'b0;
      start_request <= 1'b0;
      table_base <= '0;
      snap_pages <= '0;
    end
    else begin
      start_request <= write_ctrl & w_strb[0] & w_data[0];
      if (write_ctrl && w_strb[0]) irq_enable <= w_data[1];
      if (write_base_low && w_strb[0]) table_base[7:4] <= w_data[7:4];
      if (write_base_low && w_strb[1]) table_base[15:8] <= w_data[15:8];
      if (write_base_low && w_strb[2]) table_base[23:16] <= w_data[23:16];
      if (write_base_low && w_strb[3]) table_base[31:24] <= w_data[31:24];
      if (write_base_high && w_strb[0]) table_base[39:32] <= w_data[7:0];
      if (write_snap_pages && w_strb[0]) snap_pages[7:0] <= w_data[7:0];
      if (write_snap_pages && w_strb[1]) snap_pages[15:8] <= w_data[15:8];
      if (write_snap_pages && w_strb[2]) snap_pages[23:16] <= w_data[23:16];
    end
  end

  // START IN FLIGHT
  // STATUS reads BUSY from the write of START until the core has answered
  // it, so a poll right after START never sees the previous replay's DONE.
  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n || !core_released) begin
      start_pending <= 1'b0;
    end
    else if (write_ctrl && w_strb[0] && w_data[0]) begin
      start_pending <= 1'b1;
    end
    else if (start_answer_hold) begin
      start_pending <= 1'b0;
    end
  end

  // IRQ.DONE is cleared with the engine's status when the core is reset,
  // because the done it reports belongs to the aborted replay.
  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n || !core_released) begin
      irq_done <= 1'b0;
    end
    else if (done_hold) begin
      irq_done <= 1'b1;
    end
    else if (write_irq && w_strb[0] && w_data[0]) begin
      irq_done <= 1'b0;
    end
  end

  assign irq = irq_done & irq_enable & ctl_rst_n;

  // AXI4-LITE READ CHANNELS

  logic        ar_full;
  logic [5:0]  ar_word;
  logic        snapshot_request;
  logic [31:0] read_value;

  logic [1:0]  status_state;
  logic [2:0]  status_end_reason;
  logic        status_ready;
  logic [31:0] status_last_seq;
  logic [31:0] write_errors;
  logic [31:0] snapshot [SNAPSHOT_WORDS];

  assign s_axil_arready = !ar_full & !r_pending & lite_open;

  always_ff @(posedge clk_ctl) begin
    if (s_axil_arvalid && s_axil_arready) begin
      ar_word <= s_axil_araddr[7:2];
    end
  end

  // A read of CNT_RECORDS asks the core for a snapshot while ar_full is
  // high. The core loads it one core edge later, before rdata is sampled.
  assign snapshot_request = ar_full & (ar_word == REG_CNT_RECORDS[7:2]);

  always_comb begin
    read_value = 32'd0;
    case (ar_word)
      REG_ID[7:2]:            read_value = ID_VALUE;
      REG_CTRL[7:2]:          read_value = {30'd0, irq_enable, 1'b0};
      REG_STATUS[7:2]:        read_value = {25'd0, status_end_reason, 1'b0, status_ready, start_pending ? STATE_BUSY : status_state};
      REG_IRQ[7:2]:           read_value = {31'd0, irq_done};
      REG_TABLE_BASE_LO[7:2]: read_value = {table_base[31:4], 4'd0};
      REG_TABLE_BASE_HI[7:2]: read_value = {24'd0, table_base[39:32]};
      REG_SNAP_PAGES[7:2]:    read_value = {8'd0, snap_pages};
      REG_LAST_SEQ[7:2]:      read_value = status_last_seq;
      REG_WRITE_ERRORS[7:2]:  read_value = write_errors;
      default: begin
        if (ar_word >= REG_CNT_RECORDS[7:2] && ar_word <= REG_CNT_DROPPED[7:2]) begin
          read_value = snapshot[4'(ar_word - REG_CNT_RECORDS[7:2])];
        end
      end
    endcase
  end

  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n) begin
      ar_full <= 1'b0;
      r_pending <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
    end
    else begin
      if (ar_full) begin
        ar_full <= 1'b0;
        r_pending <= 1'b1;
        s_axil_rresp <= register_mapped(ar_word) ? RESP_OKAY : RESP_SLVERR;
      end
      else begin
        if (s_axil_arvalid && s_axil_arready) ar_full <= 1'b1;
        if (s_axil_rvalid && s_axil_rready) r_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (ar_full) begin
      s_axil_rdata <= read_value;
    end
  end

  assign s_axil_rvalid = r_pending & ctl_rst_n;

  // CORE SIDE COMMANDS
  // A control flop is seen for two core cycles, so commands are taken only
  // in the first one.

  logic start_take;
  logic snapshot_take;
  logic engine_idle;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      status_state <= STATE_IDLE;
      status_end_reason <= END_NONE;
      status_ready <= 1'b0;
    end
    else begin
      status_state <= st_state;
      status_end_reason <= st_end_reason;
      status_ready <= st_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    status_last_seq <= st_last_seq;
    cfg_table_base <= table_base;
    cfg_snap_pages <= snap_pages;
  end

  assign engine_idle = (status_state != STATE_BUSY) & status_ready;
  assign start_take = start_request & control_edge & control_released & engine_idle;
  assign snapshot_take = snapshot_request & control_edge & control_released;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cmd_start <= 1'b0;
    end
    else begin
      cmd_start <= start_take;
    end
  end

  // DONE TO THE CONTROL SIDE
  // The pulse is held over a core edge that is not a control edge, so the
  // control side samples it exactly once.

  logic was_done;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      was_done <= 1'b0;
      done_hold <= 1'b0;
    end
    else begin
      was_done <= (status_state == STATE_DONE);
      done_hold <= ((status_state == STATE_DONE) & !was_done) | (done_hold & control_edge);
    end
  end

  // EVENT STAGES
  // Events and START pass the same two stages before the counters, so the
  // stamps and the latency count are exact edge for edge.

  logic [7:0] applied_first;
  logic [7:0] first_write_first;
  logic [7:0] buffer_full_first;
  logic       page_applied_first;
  logic       page_dropped_first;
  logic       eviction_first;
  logic       write_error_first;
  logic       journal_start_first;
  logic       lat_start_first;
  logic       lat_cancel_first;
  logic       start_first;

  logic [3:0] records_added;
  logic       any_applied;
  logic       first_write;
  logic       buffer_full;
  logic       page_applied;
  logic       page_dropped;
  logic       eviction;
  logic       write_error;
  logic       journal_start;
  logic       lat_start;
  logic       lat_cancel;
  logic       clear;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      applied_first <= '0;
      first_write_first <= '0;
      buffer_full_first <= '0;
      page_applied_first <= 1'b0;
      page_dropped_first <= 1'b0;
      eviction_first <= 1'b0;
      write_error_first <= 1'b0;
      journal_start_first <= 1'b0;
      lat_start_first <= 1'b0;
      lat_cancel_first <= 1'b0;
      start_first <= 1'b0;
    end
    else begin
      applied_first <= evt_record_applied;
      first_write_first <= evt_first_write;
      buffer_full_first <= evt_buffer_full;
      page_applied_first <= evt_page_applied;
      page_dropped_first <= evt_page_dropped;
      eviction_first <= evt_eviction;
      write_error_first <= evt_write_error;
      journal_start_first <= evt_journal_start;
      lat_start_first <= evt_lat_start;
      lat_cancel_first <= evt_lat_cancel;
      start_first <= cmd_start;
    end
  end

  // START ANSWER TO THE CONTROL SIDE
  // A taken START is answered once the status shows the new replay, two
  // edges after cmd_start. A START refused because the engine is busy is
  // answered at once.

  logic start_refused;
  logic start_second;

  assign start_refused = start_request & control_edge & control_released & !engine_idle;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      start_second <= 1'b0;
      start_answer_hold <= 1'b0;
    end
    else begin
      start_second <= start_first;
      start_answer_hold <= start_second | start_refused | (start_answer_hold & control_edge);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      records_added <= '0;
      any_applied <= 1'b0;
      first_write <= 1'b0;
      buffer_full <= 1'b0;
      page_applied <= 1'b0;
      page_dropped <= 1'b0;
      eviction <= 1'b0;
      write_error <= 1'b0;
      journal_start <= 1'b0;
      lat_start <= 1'b0;
      lat_cancel <= 1'b0;
      clear <= 1'b0;
    end
    else begin
      records_added <= 4'($countones(applied_first));
      any_applied <= |applied_first;
      first_write <= |first_write_first;
      buffer_full <= |buffer_full_first;
      page_applied <= page_applied_first;
      page_dropped <= page_dropped_first;
      eviction <= eviction_first;
      write_error <= write_error_first;
      journal_start <= journal_start_first;
      lat_start <= lat_start_first;
      lat_cancel <= lat_cancel_first;
      clear <= start_first;
    end
  end

  // COUNTERS AND STAMPS

  logic [31:0] cnt_records;
  logic [31:0] cnt_pages;
  logic [31:0] cnt_evictions;
  logic [31:0] cnt_cycles;
  logic [31:0] stamp_last_apply;
  logic [31:0] stamp_journal_start;
  logic [31:0] cnt_buffer_full;
  logic [31:0] cnt_dropped;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || clear) begin
      cnt_records <= '0;
      cnt_pages <= '0;
      cnt_evictions <= '0;
      cnt_cycles <= '0;
      stamp_last_apply <= '0;
      stamp_journal_start <= '0;
      cnt_buffer_full <= '0;
      cnt_dropped <= '0;
      write_errors <= '0;
    end
    else begin
      cnt_records <= saturating_add(cnt_records, records_added);
      cnt_pages <= saturating_add(cnt_pages, 4'(page_applied));
      cnt_evictions <= saturating_add(cnt_evictions, 4'(eviction));
      cnt_cycles <= saturating_add(cnt_cycles, 4'd1);
      cnt_buffer_full <= saturating_add(cnt_buffer_full, 4'(buffer_full));
      cnt_dropped <= saturating_add(cnt_dropped, 4'(page_dropped));
      write_errors <= saturating_add(write_errors, 4'(write_error));
      if (any_applied) stamp_last_apply <= cnt_cycles;
      if (journal_start) stamp_journal_start <= cnt_cycles;
    end
  end

  // COMMIT LATENCY
  // Edge 0 accepts the trailer and edge W writes the first record. The
  // start event is high after edge 0 and first_write after edge W, and two
  // stages move them to after edge 2 and after edge W + 2. Loading 1 at
  // edge 3 makes lat_count equal k - 2 after edge k, so it holds exactly W
  // in the cycle in which first_write is high.

  logic        lat_active;
  logic [31:0] lat_count;
  logic [31:0] lat_last;
  logic [31:0] lat_max;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || clear) begin
      lat_active <= 1'b0;
      lat_count <= '0;
      lat_last <= '0;
      lat_max <= '0;
    end
    else begin
      if (lat_start) begin
        lat_active <= 1'b1;
        lat_count <= 32'd1;
      end
      else if (lat_active) begin
        lat_count <= saturating_add(lat_count, 4'd1);
        if (lat_cancel) begin
          lat_active <= 1'b0;
        end
        else if (first_write) begin
          lat_active <= 1'b0;
          lat_last <= lat_count;
          if (lat_count > lat_max) lat_max <= lat_count;
        end
      end
    end
  end

  // SNAPSHOT

  logic snapshot_clk;

  jre_clock_gate u_snapshot_gate (
    .clk         (clk_core),
    .enable      (snapshot_take | ~core_rst_n),
    .test_enable (test_mode),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!core_rst_n) begin
      for (int i = 0; i < SNAPSHOT_WORDS; i++) begin
        snapshot[i] <= '0;
      end
    end
    else begin
      snapshot[0] <= cnt_records;
      snapshot[1] <= cnt_pages;
      snapshot[2] <= cnt_evictions;
      snapshot[3] <= cnt_cycles;
      snapshot[4] <= stamp_last_apply;
      snapshot[5] <= stamp_journal_start;
      snapshot[6] <= lat_last;
      snapshot[7] <= lat_max;
      snapshot[8] <= cnt_buffer_full;
      snapshot[9] <= cnt_dropped;
    end
  end

  // CHECKS

  start_once: assert property (
    @(posedge clk_core) disable iff (!core_rst_n)
    !(cmd_start && start_first)
  );

endmodule
