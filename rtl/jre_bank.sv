// Bank partition: staging, apply pipeline, coalescing buffer and flush walk.
module jre_bank #(
  parameter int COALESCE_ENTRIES = 16
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [2:0]   bank_id,

  input  logic [1:0]   dsp_valid,
  input  logic [63:0]  dsp_rec0,
  input  logic [63:0]  dsp_rec1,
  input  logic         dsp_page_end,
  input  logic         dsp_mark,
  output logic [1:0]   dsp_credit,

  input  logic         cmt_valid,
  input  logic         cmt_apply,

  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [29:0]  ev_line,
  output logic [127:0] ev_data,
  output logic [3:0]   ev_mask,
  input  logic         wr_valid,

  input  logic         ctl_flush,
  output logic         ctl_ready,
  output logic         ctl_idle,
  output logic         ctl_first_write,
  output logic         ctl_applied,
  output logic         ctl_buffer_full,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,        // stitched in layout
  input  logic         scan_en,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,
  input  logic         test_mode
);

  // RESET
  logic rst_n;

  jre_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // INPUT REGISTERS
  // The verdict register is edge 4 of the commit latency budget.
  logic [1:0]  dsp_valid_q;
  logic [63:0] dsp_rec0_q;
  logic [63:0] dsp_rec1_q;
  logic        dsp_page_end_q;
  logic        dsp_mark_q;
  logic        cmt_valid_q;
  logic        cmt_apply_q;
  logic        wr_valid_q;
  logic        ctl_flush_q;
  logic [2:0]  bank_id_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      dsp_valid_q <= 2'b00;
      dsp_page_end_q <= 1'b0;
      dsp_mark_q <= 1'b0;
      cmt_valid_q <= 1'b0;
      cmt_apply_q <= 1'b0;
      wr_valid_q <= 1'b0;
      ctl_flush_q <= 1'b0;
    end
    else begin
      dsp_valid_q <= dsp_valid;
      dsp_page_end_q <= dsp_page_end;
      dsp_mark_q <= dsp_mark;
      cmt_valid_q <= cmt_valid;
      cmt_apply_q <= cmt_apply;
      wr_valid_q <= wr_valid;
      ctl_flush_q <= ctl_flush;
    end
  end

  always_ff @(posedge clk_core) begin
    dsp_rec0_q <= dsp_rec0;
    dsp_rec1_q <= dsp_rec1;
    bank_id_q <= bank_id;
  end

  // STAGING
  logic        head_ready;
  logic [63:0] head_record;
  logic        head_mark;
  logic        head_take;
  logic        stage_empty;

  jre_stage u_stage (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .dsp_valid    (dsp_valid_q),
    .dsp_rec0     (dsp_rec0_q),
    .dsp_rec1     (dsp_rec1_q),
    .dsp_page_end (dsp_page_end_q),
    .dsp_mark     (dsp_mark_q),
    .cmt_valid    (cmt_valid_q),
    .cmt_apply    (cmt_apply_q),
    .head_ready   (head_ready),
    .head_record  (head_record),
    .head_mark    (head_mark),
    .head_take    (head_take),
    .credit_slot  (dsp_credit[0]),
    .credit_page  (dsp_credit[1]),
    .empty        (stage_empty)
  );

  // FLUSH WALK
  logic       walking;
  logic       op_valid;
  logic [7:0] op_set;
  logic       op_way;
  logic       op_take;
  logic       clear_write;
  logic [7:0] clear_set;
  logic       pipeline_busy;

  jre_flush u_flush (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .flush_request (ctl_flush_q),
    .pipeline_busy (pipeline_busy),
    .op_valid      (op_valid),
    .op_set        (op_set),
    .op_way        (op_way),
    .op_take       (op_take),
    .clear_write   (clear_write),
    .clear_set     (clear_set),
    .ready         (ctl_ready),
    .walking       (walking)
  );

  // APPLY PIPELINE
  logic         reserve_ok;
  logic [1:0]   pipeline_count;
  logic         evict_valid;
  logic [29:0]  evict_line;
  logic [127:0] evict_data;
  logic [3:0]   evict_mask;
  logic         record_waiting;

  jre_apply u_apply (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .bank_id        (bank_id_q),
    .head_ready     (head_ready),
    .head_record    (head_record),
    .head_mark      (head_mark),
    .head_take      (head_take),
    .walking        (walking),
    .op_valid       (op_valid),
    .op_set         (op_set),
    .op_way         (op_way),
    .op_take        (op_take),
    .clear_write    (clear_write),
    .clear_set      (clear_set),
    .reserve_ok     (reserve_ok),
    .pipeline_count (pipeline_count),
    .pipeline_busy  (pipeline_busy),
    .evict_valid    (evict_valid),
    .evict_line     (evict_line),
    .evict_data     (evict_data),
    .evict_mask     (evict_mask),
    .record_waiting (record_waiting),
    .applied        (ctl_applied),
    .first_write    (ctl_first_write)
  );

  // COALESCING BUFFER
  logic buffer_empty;

  jre_coalesce_buf #(
    .COALESCE_ENTRIES (COALESCE_ENTRIES)
  ) u_buffer (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .pipeline_count (pipeline_count),
    .reserve_ok     (reserve_ok),
    .alloc          (evict_valid),
    .alloc_line     (evict_line),
    .alloc_data     (evict_data),
    .alloc_mask     (evict_mask),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_line        (ev_line),
    .ev_data        (ev_data),
    .ev_mask        (ev_mask),
    .wr_valid       (wr_valid_q),
    .empty          (buffer_empty)
  );

  // STATUS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ctl_idle <= 1'b0;
      ctl_buffer_full <= 1'b0;
    end
    else begin
      ctl_idle <= stage_empty & ~pipeline_busy & buffer_empty & ~walking & ~ctl_flush_q;
      ctl_buffer_full <= record_waiting;
    end
  end

  assign scan_out = 8'd0;

endmodule
