`timescale 1ns/1ps

// Stands in for one bank partition at its ports: staging and boundary
// limits, verdicts in page order, credits, first-write pulses and flush.
module tb_bank_model #(
  parameter int ID = 0
) (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic [1:0]  dsp_valid,
  input  logic [63:0] dsp_rec0,
  input  logic [63:0] dsp_rec1,
  input  logic        dsp_page_end,
  input  logic        dsp_mark,
  output logic [1:0]  dsp_credit,
  input  logic        cmt_valid,
  input  logic        cmt_apply,
  input  logic        ctl_flush,
  output logic        ctl_ready,
  output logic        ctl_idle,
  output logic        flushing,
  output logic        ctl_first_write,
  input  int          apply_interval,
  input  int          apply_hold,
  input  bit          clear_results,
  output int          applied,
  output logic [63:0] applied_hash,
  output int          errors
);

  typedef struct {
    logic [63:0] record;
    int          page;
    bit          marked;
  } staged_t;

  typedef struct {
    int  number;
    int  records;
    bit  resolved;
    bit  apply;
    longint resolved_at;
  } page_t;

  // Status leaves the model a few edges late, as from a pipelined bank
  localparam int STATUS_DELAY = 4;

  logic [STATUS_DELAY-1:0] ready_delay;
  logic [STATUS_DELAY-1:0] idle_delay;

  staged_t     staging [$];
  page_t       pages [$];
  int          open_page = 0;
  int          open_records = 0;
  int          slot_owed = 0;
  int          boundary_owed = 0;
  int          wait_cycles = 0;
  int          flush_cycles = 0;
  longint      now = 0;

  initial begin
    applied = 0;
    applied_hash = 0;
    errors = 0;
  end

  function automatic logic [63:0] fold(input logic [63:0] value, input logic [63:0] word);
    return (value ^ word) * 64'h100000001B3;
  endfunction

  assign ctl_ready = ready_delay[STATUS_DELAY-1];
  assign ctl_idle = idle_delay[STATUS_DELAY-1];
  assign flushing = (flush_cycles != 0);

  function automatic bit model_idle();
    return (staging.size() == 0) && (pages.size() == 0) && (open_records == 0) &&
           (slot_owed == 0) && (boundary_owed == 0);
  endfunction

  function automatic int page_position(input int number);
    for (int i = 0; i < pages.size(); i++) begin
      if (pages[i].number == number) begin
        return i;
      end
    end
    return -1;
  endfunction

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      staging.delete();
      pages.delete();
      open_page = 0;
      open_records = 0;
      slot_owed = 0;
      boundary_owed = 0;
      flush_cycles = 20;
      dsp_credit <= 2'b00;
      ready_delay <= '0;
      idle_delay <= '1;
      ctl_first_write <= 1'b0;
    end
    else begin
      now++;
      ctl_first_write <= 1'b0;
      if (clear_results) begin
        applied = 0;
        applied_hash = 0;
      end

      // Records and page ends
      if (dsp_mark && !dsp_valid[0]) begin
        errors++;
        $display("bank %0d: mark without a lane 0 record", ID);
      end
      if (dsp_mark && open_records != 0) begin
        errors++;
        $display("bank %0d: mark on a record that is not the first of its page", ID);
      end
      if (dsp_valid[0]) begin
        staging.push_back('{dsp_rec0, open_page, dsp_mark});
        open_records++;
      end
      if (dsp_valid[1]) begin
        staging.push_back('{dsp_rec1, open_page, 1'b0});
        open_records++;
      end
      if (staging.size() > 512) begin
        errors++;
        $display("bank %0d: staging overflow", ID);
      end
      if (dsp_page_end) begin
        pages.push_back('{open_page, open_records, 1'b0, 1'b0, 0});
        open_page++;
        open_records = 0;
        if (pages.size() > 8) begin
          errors++;
          $display("bank %0d: page-boundary overflow", ID);
        end
      end

      // Verdict for the oldest unresolved page
      if (cmt_valid) begin
        int found;
        found = -1;
        for (int i = 0; i < pages.size(); i++) begin
          if (!pages[i].resolved && found < 0) begin
            found = i;
          end
        end
        if (found < 0) begin
          errors++;
          $display("bank %0d: verdict with no unresolved page", ID);
        end
        else begin
          pages[found].resolved = 1'b1;
          pages[found].apply = cmt_apply;
          pages[found].resolved_at = now;
          if (pages[found].records == 0) begin
            pages.delete(found);
            boundary_owed++;
          end
        end
      end

      // Records leave staging in order once their page is resolved
      if (wait_cycles > 0) begin
        wait_cycles--;
      end
      else if (staging.size() > 0) begin
        int position;
        position = page_position(staging[0].page);
        if (position >= 0 && pages[position].resolved &&
            (!pages[position].apply || now >= pages[position].resolved_at + apply_hold)) begin
          if (pages[position].apply) begin
            applied++;
            applied_hash = fold(applied_hash, staging[0].record);
            if (staging[0].marked) begin
              ctl_first_write <= 1'b1;
            end
            wait_cycles = apply_interval - 1;
          end
          staging.pop_front();
          slot_owed++;
          pages[position].records--;
          if (pages[position].records == 0) begin
            pages.delete(position);
            boundary_owed++;
          end
        end
      end

      // One credit of each kind per cycle
      dsp_credit[0] <= (slot_owed > 0);
      dsp_credit[1] <= (boundary_owed > 0);
      if (slot_owed > 0) begin
        slot_owed--;
      end
      if (boundary_owed > 0) begin
        boundary_owed--;
      end

      // Flush and the tag-clear walk
      if (ctl_flush) begin
        if (!ctl_idle) begin
          errors++;
          $display("bank %0d: flush while not idle", ID);
        end
        flush_cycles = 30;
      end
      if (ctl_flush && !model_idle()) begin
        errors++;
        $display("bank %0d: flush sent with records or pages still held", ID);
      end
      if (flush_cycles > 0) begin
        flush_cycles--;
      end
      ready_delay <= {ready_delay[STATUS_DELAY-2:0], (flush_cycles == 0) && !ctl_flush};
      idle_delay <= {idle_delay[STATUS_DELAY-2:0], model_idle()};
    end
  end

endmodule


module tb_engine;

  // CLOCK AND RESET
  logic clk_core = 1'b0;
  logic core_rst_n = 1'b0;

  always #0.625 clk_core = ~clk_core;

  // DUT SIGNALS
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;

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
  logic [15:0]  dsp_valid;
  logic [63:0]  dsp_rec0;
  logic [63:0]  dsp_rec1;
  logic         dsp_page_end;
  logic [7:0]   dsp_mark;
  logic [15:0]  dsp_credit;
  logic         cmt_valid;
  logic         cmt_apply;
  logic [7:0]   ctl_ready;
  logic [7:0]   ctl_idle;
  logic [7:0]   ctl_first_write;
  logic         ctl_flush;

  logic         up_valid;
  logic         up_ready;
  logic [29:0]  up_line;
  logic [127:0] up_data;
  logic [3:0]   up_mask;
  logic [3:0]   up_id;
  logic         wr_valid;
  logic         snapshot_idle;
  logic         write_error;

  logic [1:0]   st_state;
  logic [2:0]   st_end_reason;
  logic [31:0]  st_last_seq;
  logic         st_ready;
  logic         evt_page_applied;
  logic         evt_page_dropped;
  logic         evt_journal_start;
  logic         evt_lat_start;
  logic         evt_lat_cancel;

  // UNITS
  jre_ingress u_ingress (
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .test_mode          (1'b0),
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
    .core_rst_n  (core_rst_n),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_first  (beat_first),
    .beat_end    (beat_end),
    .check_valid (check_valid),
    .check_match (check_match)
  );

  jre_page_check u_page_check (
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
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

  jre_dispatch u_dispatch (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .test_mode       (1'b0),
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

  jre_snapshot_writer u_snapshot_writer (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .test_mode        (1'b0),
    .replay_start     (replay_start),
    .run_enable       (run_enable),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_index       (beat_index),
    .beat_first       (beat_first),
    .beat_journal     (beat_journal),
    .snap_header_good (snap_header_good),
    .space_ok         (space_ok),
    .up_valid         (up_valid),
    .up_ready         (up_ready),
    .up_line          (up_line),
    .up_data          (up_data),
    .up_mask          (up_mask),
    .up_id            (up_id),
    .wr_valid         (wr_valid),
    .idle             (snapshot_idle)
  );

  jre_replay_ctrl u_replay_ctrl (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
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
    .writes_idle      (1'b1),
    .write_error      (write_error),
    .st_state         (st_state),
    .st_end_reason    (st_end_reason),
    .st_last_seq      (st_last_seq),
    .st_ready         (st_ready),
    .evt_page_applied (evt_page_applied),
    .evt_page_dropped (evt_page_dropped)
  );

  // BANK MODELS
  int          apply_interval = 2;
  int          apply_hold = 0;
  bit          clear_results = 1'b0;
  int          bank_applied [8];
  logic [63:0] bank_hash [8];
  int          bank_errors [8];
  logic [7:0]  bank_flushing;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    tb_bank_model #(.ID(b)) u_bank (
      .clk_core        (clk_core),
      .core_rst_n      (core_rst_n),
      .dsp_valid       (dsp_valid[2*b+1:2*b]),
      .dsp_rec0        (dsp_rec0),
      .dsp_rec1        (dsp_rec1),
      .dsp_page_end    (dsp_page_end),
      .dsp_mark        (dsp_mark[b]),
      .dsp_credit      (dsp_credit[2*b+1:2*b]),
      .cmt_valid       (cmt_valid),
      .cmt_apply       (cmt_apply),
      .ctl_flush       (ctl_flush),
      .ctl_ready       (ctl_ready[b]),
      .ctl_idle        (ctl_idle[b]),
      .flushing        (bank_flushing[b]),
      .ctl_first_write (ctl_first_write[b]),
      .apply_interval  (apply_interval),
      .apply_hold      (apply_hold),
      .clear_results   (clear_results),
      .applied         (bank_applied[b]),
      .applied_hash    (bank_hash[b]),
      .errors          (bank_errors[b])
    );
  end

  // CASE DATA
  logic [128:0] stream [0:16383];
  logic [63:0]  expected [0:40];
  string        case_folder;
  int           beats;
  int           accepted;
  longint       cycle = 0;
  int           errors = 0;

  function automatic logic [63:0] fold(input logic [63:0] value, input logic [63:0] word);
    return (value ^ word) * 64'h100000001B3;
  endfunction

  // SOURCE
  // A beat is offered every cycle until the stream ends
  always_comb begin
    s_axis_tvalid = (accepted < beats);
    s_axis_tdata = stream[accepted][127:0];
    s_axis_tlast = stream[accepted][128];
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (s_axis_tvalid && s_axis_tready) begin
      accepted <= accepted + 1;
    end
  end

  // SNAPSHOT WRITES AND RESPONSES
  int           ready_percent = 100;
  int           writes;
  logic [63:0]  write_hash;
  longint       response_due [$];

  always @(posedge clk_core) begin
    up_ready <= ($urandom_range(99) < ready_percent);
    wr_valid <= 1'b0;
    if (response_due.size() > 0 && response_due[0] <= cycle) begin
      void'(response_due.pop_front());
      wr_valid <= 1'b1;
    end
    if (up_valid && up_ready) begin
      writes <= writes + 1;
      write_hash = fold(write_hash, 64'(up_line));
      write_hash = fold(write_hash, up_data[63:0]);
      write_hash = fold(write_hash, up_data[127:64]);
      response_due.push_back(cycle + 20);
      if (up_mask != 4'b1111 || up_id != 4'd8) begin
        errors++;
        $display("snapshot write with mask %b and ID %0d", up_mask, up_id);
      end
    end
  end

  // LATENCY AND MARK CHECKS
  longint trailer_edges [$];
  int     latency_checks;
  int     lat_open;

  always @(posedge clk_core) begin
    if (s_axis_tvalid && s_axis_tready && u_ingress.end_now && u_ingress.snap_done) begin
      trailer_edges.push_back(cycle);
    end
    if (cmt_valid && cmt_apply) begin
      if (trailer_edges.size() == 0 || cycle - 1 - trailer_edges[0] != 3) begin
        errors++;
        $display("commit %0d edges after the trailer, expected 3", trailer_edges.size() ? cycle - 1 - trailer_edges[0] : -1);
      end
      latency_checks++;
    end
    if (cmt_valid && trailer_edges.size() > 0) begin
      void'(trailer_edges.pop_front());
    end
    if (evt_lat_start) begin
      if (lat_open != 0) begin
        errors++;
        $display("second latency start before the first resolved");
      end
      lat_open = 1;
    end
    if (evt_lat_cancel || (|ctl_first_write)) begin
      lat_open = 0;
    end
  end

  // NO-BUBBLE WINDOW
  int  no_bubble_pages;
  int  window_beats;
  int  window_stalls;
  bit  window_open;

  always @(posedge clk_core) begin
    if (evt_journal_start) begin
      window_open = (no_bubble_pages > 0);
    end
    if (window_open) begin
      if (s_axis_tvalid && s_axis_tready) begin
        window_beats++;
        if (window_beats >= 256 * no_bubble_pages) begin
          window_open = 0;
        end
      end
      else begin
        window_stalls++;
      end
    end
  end

  // CREDIT LOW-WATER MARKS
  int  lowest_slots;
  int  lowest_boundaries;
  int  stall_cycles;

  always @(posedge clk_core) begin
    for (int b = 0; b < 8; b++) begin
      if (int'(u_dispatch.slot_credit[b]) < lowest_slots) begin
        lowest_slots = int'(u_dispatch.slot_credit[b]);
      end
      if (int'(u_dispatch.boundary_credit[b]) < lowest_boundaries) begin
        lowest_boundaries = int'(u_dispatch.boundary_credit[b]);
      end
    end
    if (run_enable && s_axis_tvalid && !s_axis_tready) begin
      stall_cycles++;
    end
  end

  // CLOSING PAGE END
  // The credit is read one edge after the close, once the counter has taken it.
  int  closes;
  int  close_credit;
  int  verdicts_after_close;
  bit  close_taken;

  always @(posedge clk_core) begin
    if (close_taken) begin
      for (int b = 0; b < 8; b++) begin
        if (int'(u_dispatch.boundary_credit[b]) < close_credit) begin
          close_credit = int'(u_dispatch.boundary_credit[b]);
        end
      end
      close_taken = 1'b0;
    end
    if (u_dispatch.close_now) begin
      closes++;
      close_taken = 1'b1;
    end
    if (cmt_valid && closes > 0) begin
      verdicts_after_close++;
    end
  end

  // Every replay shows BUSY before DONE, so that the registers see a new DONE
  bit saw_busy;

  always @(posedge clk_core) begin
    if (st_state == 2'd1) begin
      saw_busy = 1'b1;
    end
  end

  // WRITE ERROR INJECTION
  int write_error_beat;

  always @(posedge clk_core) begin
    write_error <= (accepted == write_error_beat) && s_axis_tvalid && s_axis_tready;
  end

  // CASE RUN
  task automatic run_case(input string name);
    string  path;
    int     file;
    int     status;
    int     applied_pages;
    longint limit;

    path = {case_folder, "/", name};
    file = $fopen({path, ".expect"}, "r");
    if (file == 0) begin
      errors++;
      $display("%s: no expect file", name);
      return;
    end
    for (int i = 0; i < 30; i++) begin
      status = $fscanf(file, "%d\n", expected[i]);
      if (status != 1) begin
        errors++;
        $display("%s: expect file ends at line %0d", name, i);
      end
    end
    $fclose(file);
    if (expected[1] > 0) begin
      $readmemh({path, ".stream"}, stream, 0, int'(expected[1]) - 1);
    end

    apply_interval = int'(expected[23]);
    apply_hold = int'(expected[24]);
    ready_percent = int'(expected[25]);
    write_error_beat = (expected[26] == 64'hFFFFFFFF) ? -1 : int'(expected[26]);
    no_bubble_pages = int'(expected[27]);
    window_beats = 0;
    window_stalls = 0;
    lowest_slots = 512;
    lowest_boundaries = 8;
    closes = 0;
    close_credit = 8;
    verdicts_after_close = 0;
    close_taken = 1'b0;
    stall_cycles = 0;
    window_open = 0;
    writes = 0;
    write_hash = 0;
    latency_checks = 0;
    lat_open = 0;
    applied_pages = 0;
    clear_results = 1'b1;
    @(posedge clk_core);
    clear_results = 1'b0;

    // Start once the banks report ready
    beats = 0;
    accepted = 0;
    @(posedge clk_core);
    while (!st_ready) begin
      @(posedge clk_core);
    end
    beats = int'(expected[1]);
    cfg_snap_pages <= 24'(expected[0]);
    cfg_table_base <= 36'h123456789;
    cmd_start <= 1'b1;
    saw_busy = 1'b0;
    @(posedge clk_core);
    cmd_start <= 1'b0;
    @(posedge clk_core);
    @(posedge clk_core);

    limit = cycle + 200000;
    while (st_state != 2'd2 && cycle < limit) begin
      @(posedge clk_core);
      if (evt_page_applied) begin
        applied_pages++;
      end
    end

    // Results
    if (st_state != 2'd2) begin
      errors++;
      $display("%s: no DONE within the time limit", name);
    end
    if (!saw_busy) begin
      errors++;
      $display("%s: DONE without BUSY after START", name);
    end
    if (st_end_reason != 3'(expected[2])) begin
      errors++;
      $display("%s: end reason %0d, expected %0d", name, st_end_reason, expected[2]);
    end
    if (st_last_seq != 32'(expected[3])) begin
      errors++;
      $display("%s: last sequence %0d, expected %0d", name, st_last_seq, expected[3]);
    end
    if (applied_pages != int'(expected[4])) begin
      errors++;
      $display("%s: %0d pages applied, expected %0d", name, applied_pages, expected[4]);
    end
    if (writes != int'(expected[5]) || write_hash != expected[6]) begin
      errors++;
      $display("%s: %0d snapshot writes (hash %h), expected %0d (hash %h)", name, writes, write_hash,
               expected[5], expected[6]);
    end
    if (table_base != 36'h123456789 && expected[0] != 0) begin
      errors++;
      $display("%s: table base not copied at start", name);
    end
    for (int b = 0; b < 8; b++) begin
      if (bank_applied[b] != int'(expected[7 + 2 * b]) || bank_hash[b] != expected[8 + 2 * b]) begin
        errors++;
        $display("%s: bank %0d applied %0d records (hash %h), expected %0d (hash %h)", name, b, bank_applied[b],
                 bank_hash[b], expected[7 + 2 * b], expected[8 + 2 * b]);
      end
    end
    if (!snapshot_idle || response_due.size() != 0) begin
      errors++;
      $display("%s: DONE with snapshot writes unanswered", name);
    end
    if (&ctl_idle != 1'b1 || bank_flushing != 8'd0) begin
      errors++;
      $display("%s: DONE with a bank not idle or still flushing", name);
    end
    if (no_bubble_pages > 0 && (window_beats != 256 * no_bubble_pages || window_stalls != 0)) begin
      errors++;
      $display("%s: %0d stalls over %0d journal beats", name, window_stalls, window_beats);
    end
    if (lat_open != 0) begin
      errors++;
      $display("%s: a latency measurement is still open", name);
    end
    for (int b = 0; b < 8; b++) begin
      if (u_dispatch.slot_credit[b] != 10'd512 || u_dispatch.boundary_credit[b] != 4'd8) begin
        errors++;
        $display("%s: bank %0d has %0d slot and %0d boundary credits at DONE", name, b,
                 u_dispatch.slot_credit[b], u_dispatch.boundary_credit[b]);
      end
    end
    if (expected[28] != 64'hFFFFFFFF && (closes != 1 || close_credit != int'(expected[28]))) begin
      errors++;
      $display("%s: %0d closing page ends, lowest boundary credit %0d after it, expected one leaving %0d", name,
               closes, close_credit, expected[28]);
    end
    if (expected[29] != 64'hFFFFFFFF && verdicts_after_close != int'(expected[29])) begin
      errors++;
      $display("%s: %0d verdicts after the closing page end, expected %0d", name, verdicts_after_close,
               expected[29]);
    end
    $display("%s: end reason %0d, last sequence %0d, %0d pages applied, %0d snapshot writes, %0d commits timed",
             name, st_end_reason, st_last_seq, applied_pages, writes, latency_checks);
    $display("%s: %0d stall cycles, lowest credits %0d slots and %0d boundaries", name, stall_cycles, lowest_slots,
             lowest_boundaries);
    if (closes > 0) begin
      $display("%s: closing page end with %0d boundary credits left, %0d verdicts after it", name, close_credit,
               verdicts_after_close);
    end
  endtask

  // MAIN
  initial begin
    string names [$];
    string name;
    int    list;

    cmd_start = 1'b0;
    cfg_snap_pages = '0;
    cfg_table_base = '0;
    beats = 0;
    accepted = 0;
    write_error_beat = -1;

    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "build/rtl_top/cases";
    end
    list = $fopen({case_folder, "/list"}, "r");
    if (list == 0) begin
      $display("BENCH FAIL (no case list)");
      $finish;
    end
    while ($fscanf(list, "%s\n", name) == 1) begin
      names.push_back(name);
    end
    $fclose(list);

    repeat (4) @(posedge clk_core);
    core_rst_n <= 1'b1;

    foreach (names[i]) begin
      run_case(names[i]);
    end

    foreach (bank_errors[b]) begin
      errors += bank_errors[b];
    end
    if (names.size() == 0) begin
      errors++;
      $display("no cases ran");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
