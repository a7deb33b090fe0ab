// Replay phases, commit and drop verdicts, end of replay and status.
module jre_replay_ctrl
  import jre_pkg::*;
(
  input  logic         clk_core,
  input  logic         core_rst_n,

  input  logic         cmd_start,
  input  logic [39:4]  cfg_table_base,
  input  logic [23:0]  cfg_snap_pages,

  output logic         replay_start,
  output logic [39:4]  table_base,
  output logic [23:0]  snap_last_index,
  output logic         run_enable,

  input  logic         accepting,
  input  logic         beat_valid,

  input  logic         verdict_valid,
  input  logic         verdict_journal,
  input  logic         verdict_good,
  input  logic [2:0]   verdict_reason,
  input  logic [31:0]  verdict_seq,

  input  logic         dsp_page_end,
  input  logic         journal_open,
  output logic         close_request,
  output logic         cmt_valid,
  output logic         cmt_apply,

  input  logic [7:0]   ctl_ready,
  input  logic [7:0]   ctl_idle,
  output logic         ctl_flush,
  input  logic         snapshot_idle,
  input  logic         writes_idle,
  input  logic         write_error,

  output logic [1:0]   st_state,
  output logic [2:0]   st_end_reason,
  output logic [31:0]  st_last_seq,
  output logic         st_ready,
  output logic         evt_page_applied,
  output logic         evt_page_dropped
);

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_RUN,
    PHASE_DRAIN,
    PHASE_CLOSE,
    PHASE_DROP,
    PHASE_WAIT_IDLE,
    PHASE_FLUSH,
    PHASE_WAIT_READY,
    PHASE_DONE
  } phase_t;

  // Bank status lags a verdict or a flush by a few edges (input register,
  // state update, output register), so it is read only after this many.
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  phase_t                  phase;
  logic                    start_accept;
  logic                    halt_event;
  logic                    commit_now;
  logic                    drop_now;
  logic [3:0]              pending;
  logic [3:0]              settle;
  logic                    settled;
  logic                    all_ready;
  logic                    all_idle;

  // START
  assign start_accept = cmd_start & (phase == PHASE_IDLE || phase == PHASE_DONE) & st_ready;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      replay_start <= 1'b0;
    end
    else begin
      replay_start <= start_accept;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      table_base <= '0;
      snap_last_index <= 24'd0;
    end
    else if (start_accept) begin
      table_base <= cfg_table_base;
      snap_last_index <= cfg_snap_pages - 24'd1;
    end
  end

  // VERDICTS
  // After a halt the verdicts still in the page check are ignored. Their
  // pages stay unresolved and are dropped with the rest in PHASE_DROP.
  assign halt_event = (verdict_valid & ~verdict_good) | write_error;
  assign run_enable = (phase == PHASE_RUN) & ~halt_event;

  assign commit_now = (phase == PHASE_RUN) & verdict_valid & verdict_journal & ~write_error;
  assign drop_now = (phase == PHASE_DROP) & (pending != 4'd0);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cmt_valid <= 1'b0;
      cmt_apply <= 1'b0;
      evt_page_applied <= 1'b0;
      evt_page_dropped <= 1'b0;
    end
    else begin
      cmt_valid <= commit_now | drop_now;
      cmt_apply <= commit_now & verdict_good;
      evt_page_applied <= commit_now & verdict_good;
      evt_page_dropped <= (commit_now & ~verdict_good) | drop_now;
    end
  end

  // Pages closed on the spine and not yet given a verdict
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      pending <= 4'd0;
    end
    else begin
      pending <= pending + 4'(dsp_page_end) - 4'(commit_now | drop_now);
    end
  end

  // END OF REPLAY
  assign all_ready = &ctl_ready;
  assign all_idle = &ctl_idle;
  assign close_request = (phase == PHASE_CLOSE);
  assign settled = (settle == '0);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      phase <= PHASE_IDLE;
      settle <= '0;
      ctl_flush <= 1'b0;
    end
    else begin
      ctl_flush <= 1'b0;
      if (!settled) begin
        settle <= settle - 4'd1;
      end
      case (phase)
        PHASE_IDLE,
        PHASE_DONE: begin
          // A configuration error still passes through BUSY for a cycle,
          // so a DONE that follows an earlier DONE is seen as a new one.
          if (start_accept) begin
            phase <= (cfg_snap_pages == 24'd0) ? PHASE_WAIT_READY : PHASE_RUN;
          end
        end
        PHASE_RUN: begin
          if (halt_event) begin
            phase <= PHASE_DRAIN;
          end
        end
        PHASE_DRAIN: begin
          if (!accepting && !beat_valid) begin
            phase <= PHASE_CLOSE;
          end
        end
        PHASE_CLOSE: begin
          if (!journal_open) begin
            phase <= PHASE_DROP;
          end
        end
        PHASE_DROP: begin
          if (pending == 4'd0) begin
            phase <= PHASE_WAIT_IDLE;
            settle <= SETTLE_CYCLES;
          end
        end
        PHASE_WAIT_IDLE: begin
          if (settled && all_idle) begin
            phase <= PHASE_FLUSH;
            ctl_flush <= 1'b1;
            settle <= SETTLE_CYCLES;
          end
        end
        PHASE_FLUSH: begin
          if (settled) begin
            phase <= PHASE_WAIT_READY;
          end
        end
        PHASE_WAIT_READY: begin
          if (all_ready && all_idle && snapshot_idle && writes_idle) begin
            phase <= PHASE_DONE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // STATUS
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      st_end_reason <= END_NONE;
      st_last_seq <= 32'd0;
      st_ready <= 1'b0;
    end
    else begin
      st_ready <= all_ready;
      if (start_accept) begin
        st_end_reason <= (cfg_snap_pages == 24'd0) ? END_CONFIG_ERROR : END_NONE;
        st_last_seq <= 32'd0;
      end
      else if (phase != PHASE_IDLE && phase != PHASE_DONE) begin
        if (write_error) begin
          st_end_reason <= END_WRITE_ERROR;
        end
        else if (phase == PHASE_RUN && verdict_valid) begin
          if (verdict_good) begin
            st_last_seq <= verdict_seq;
          end
          else begin
            st_end_reason <= verdict_reason;
          end
        end
      end
    end
  end

  always_comb begin
    case (phase)
      PHASE_IDLE: st_state = STATE_IDLE;
      PHASE_DONE: st_state = STATE_DONE;
      default: st_state = STATE_BUSY;
    endcase
  end

  // CHECKS
  drop_order : assert property (@(posedge clk_core) disable iff (!core_rst_n)
    !(commit_now || drop_now) || (pending != 4'd0));

  no_page_end_after_close : assert property (@(posedge clk_core) disable iff (!core_rst_n)
    !(phase == PHASE_DROP && dsp_page_end));

endmodule
