// Journal record dispatch to the banks with staging and boundary credits.
module jre_dispatch
  import jre_pkg::*;
(
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         test_mode,

  input  logic         replay_start,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [7:0]   beat_index,
  input  logic [7:0]   stream_index,     // index of the next beat on the stream
  input  logic         beat_first,
  input  logic         beat_end,
  input  logic         beat_journal,

  input  logic         close_request,
  output logic         journal_open,
  output logic         credit_ok,

  output logic [15:0]  dsp_valid,        // bank b lanes at 2b+1:2b
  output logic [63:0]  dsp_rec0,
  output logic [63:0]  dsp_rec1,
  output logic         dsp_page_end,
  output logic [7:0]   dsp_mark,
  input  logic [15:0]  dsp_credit,       // bank b slot at 2b, boundary at 2b+1

  input  logic         cmt_valid,
  input  logic         cmt_apply,
  input  logic [7:0]   ctl_first_write,
  input  logic         lat_started,
  output logic         page_marked,
  output logic         evt_lat_cancel
);

  // Decisions for tready are made three beats ahead of the counters: the
  // beat in the ingress register, one accepted on the next edge and one on
  // the edge after that. Each counts what a beat at its place in the page can
  // carry, so a header or a trailer takes no slot and a bank that holds a
  // whole page still takes its trailer. Any beat can end a page.
  localparam int BOUNDARY_RESERVE = 3;

  logic         payload;
  logic [15:0]  remaining;
  logic         lane0;
  logic         lane1;
  logic [2:0]   bank0;
  logic [2:0]   bank1;
  logic [15:0]  valid_next;
  logic         close_now;
  logic         page_end_next;

  logic [2:0]   window_slots;

  logic [15:0]  credit_return;
  logic [BANKS-1:0][9:0] slot_credit;
  logic [BANKS-1:0][3:0] boundary_credit;
  logic [7:0]   slot_ok;
  logic [7:0]   boundary_ok;

  logic         mark_decide;
  logic         mark_outstanding;
  logic         mark_verdict_due;
  logic [2:0]   marked_bank;
  logic [3:0]   marked_ordinal;
  logic         marked_started;
  logic         marked_verdict;
  logic [3:0]   page_end_count;
  logic [3:0]   verdict_count;
  logic         page_marked_reg;

  logic         record_clock;

  // RECORD LANES
  assign payload = beat_valid & beat_journal & ~beat_first & (beat_index != LAST_BEAT);
  assign lane0 = payload & (remaining != 16'd0);
  assign lane1 = payload & (remaining[15:1] != 15'd0);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      remaining <= 16'd0;
    end
    else if (beat_valid && beat_first && beat_journal) begin
      remaining <= beat_data[47:32];
    end
    else if (lane1) begin
      remaining <= remaining - 16'd2;
    end
    else if (lane0) begin
      remaining <= remaining - 16'd1;
    end
  end

  // Bank of a record: line bits 2:0 XOR line bits 13:11
  assign bank0 = beat_data[4:2] ^ beat_data[15:13];
  assign bank1 = beat_data[68:66] ^ beat_data[79:77];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      valid_next[2*b] = lane0 & (bank0 == 3'(b));
      valid_next[2*b+1] = lane1 & (bank1 == 3'(b));
    end
  end

  // PAGE END
  // The closing page end stands in for the one that the last accepted beat
  // did not carry, so the three-beat reserve below already covers it.
  assign close_now = close_request & journal_open & ~beat_valid;
  assign page_end_next = (beat_valid & beat_journal & beat_end) | close_now;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      journal_open <= 1'b0;
    end
    else if (page_end_next) begin
      journal_open <= 1'b0;
    end
    else if (beat_valid && beat_first && beat_journal) begin
      journal_open <= 1'b1;
    end
  end

  // SPINE DRIVER
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      dsp_valid <= 16'd0;
      dsp_page_end <= 1'b0;
      dsp_mark <= 8'd0;
    end
    else begin
      dsp_valid <= valid_next;
      dsp_page_end <= page_end_next;
      for (int b = 0; b < BANKS; b++) begin
        dsp_mark[b] <= page_marked_reg & lane0 & (beat_index == 8'd1) & (bank0 == 3'(b));
      end
    end
  end

  jre_clock_gate u_record_gate (
    .clk         (clk_core),
    .enable      (payload | ~core_rst_n),
    .test_enable (test_mode),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    dsp_rec0 <= beat_data[63:0];
    dsp_rec1 <= beat_data[127:64];
  end

  // CREDITS
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      credit_return <= 16'd0;
    end
    else begin
      credit_return <= dsp_credit;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!core_rst_n) begin
        slot_credit[b] <= 10'(SLOT_CREDITS);
        boundary_credit[b] <= 4'(BOUNDARY_CREDITS);
      end
      else begin
        slot_credit[b] <= slot_credit[b] - 10'(valid_next[2*b]) - 10'(valid_next[2*b+1]) + 10'(credit_return[2*b]);
        boundary_credit[b] <= boundary_credit[b] - 4'(page_end_next) + 4'(credit_return[2*b+1]);
      end
    end
  end

  // WINDOW
  // The stream's next two beats are those at stream_index and the one after
  always_comb begin
    window_slots = payload ? 3'd2 : 3'd0;
    if (stream_index != 8'd0 && stream_index != LAST_BEAT) begin
      window_slots = window_slots + 3'd2;
    end
    if (stream_index != LAST_BEAT - 8'd1 && stream_index != LAST_BEAT) begin
      window_slots = window_slots + 3'd2;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      slot_ok[b] = (slot_credit[b] >= 10'(window_slots));
      boundary_ok[b] = (boundary_credit[b] >= 4'(BOUNDARY_RESERVE));
    end
  end

  assign credit_ok = (&slot_ok) & (&boundary_ok);

  // LATENCY MARK
  // A page is marked at its header when no marked record is outstanding,
  // so the ingress can raise the start event on any later beat of it.
  assign mark_decide = beat_valid & beat_first & beat_journal & ~beat_end & (beat_data[47:32] != 16'd0) & ~mark_outstanding;
  assign page_marked = (beat_valid && beat_first) ? mark_decide : page_marked_reg;
  assign marked_verdict = cmt_valid & mark_verdict_due & (verdict_count == marked_ordinal);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      page_marked_reg <= 1'b0;
      mark_outstanding <= 1'b0;
      mark_verdict_due <= 1'b0;
      marked_started <= 1'b0;
      marked_bank <= 3'd0;
      marked_ordinal <= 4'd0;
      evt_lat_cancel <= 1'b0;
    end
    else if (replay_start) begin
      page_marked_reg <= 1'b0;
      mark_outstanding <= 1'b0;
      mark_verdict_due <= 1'b0;
      marked_started <= 1'b0;
      evt_lat_cancel <= 1'b0;
    end
    else begin
      evt_lat_cancel <= 1'b0;
      if (beat_valid && beat_first) begin
        page_marked_reg <= mark_decide;
      end
      if (mark_decide) begin
        mark_outstanding <= 1'b1;
        mark_verdict_due <= 1'b1;
        marked_started <= 1'b0;
        marked_ordinal <= page_end_count;
      end
      if (lane0 && page_marked_reg && beat_index == 8'd1) begin
        marked_bank <= bank0;
      end
      if (lat_started) begin
        marked_started <= 1'b1;
      end
      if (marked_verdict) begin
        mark_verdict_due <= 1'b0;
        if (!cmt_apply) begin
          mark_outstanding <= 1'b0;
          evt_lat_cancel <= marked_started;
        end
      end
      else if (mark_outstanding && !mark_verdict_due && ctl_first_write[marked_bank]) begin
        mark_outstanding <= 1'b0;
      end
    end
  end

  // VERDICT ORDINALS
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      page_end_count <= 4'd0;
      verdict_count <= 4'd0;
    end
    else begin
      page_end_count <= page_end_count + 4'(page_end_next);
      verdict_count <= verdict_count + 4'(cmt_valid);
    end
  end

  // CHECKS
  for (genvar b = 0; b < BANKS; b++) begin : g_credit_check
    slot_underflow : assert property (@(posedge clk_core) disable iff (!core_rst_n)
      slot_credit[b] >= 10'(valid_next[2*b]) + 10'(valid_next[2*b+1]));
    boundary_underflow : assert property (@(posedge clk_core) disable iff (!core_rst_n)
      boundary_credit[b] >= 4'(page_end_next));
    slot_overflow : assert property (@(posedge clk_core) disable iff (!core_rst_n)
      slot_credit[b] <= 10'(SLOT_CREDITS));
    boundary_overflow : assert property (@(posedge clk_core) disable iff (!core_rst_n)
      boundary_credit[b] <= 4'(BOUNDARY_CREDITS));
  end

  verdict_without_page : assert property (@(posedge clk_core) disable iff (!core_rst_n)
    !cmt_valid || (page_end_count != verdict_count));

endmodule
