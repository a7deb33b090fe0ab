// Ingress stream register, page framing and back-pressure.
module jre_ingress (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         test_mode,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         replay_start,
  input  logic [23:0]  snap_last_index,   // SNAP_PAGES - 1
  input  logic         run_enable,
  input  logic         credit_ok,
  input  logic         space_ok,
  input  logic         page_marked,

  output logic         accepting,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [7:0]   beat_index,
  output logic [7:0]   stream_index,
  output logic         beat_first,
  output logic         beat_end,
  output logic         beat_framing_error,
  output logic         beat_journal,
  output logic [23:0]  beat_snap_page,

  output logic         evt_journal_start,
  output logic         evt_lat_start
);

  logic        accept;
  logic        end_now;
  logic        last_index;
  logic [7:0]  next_index;
  logic        snap_done;
  logic [23:0] snap_page;
  logic        journal_seen;
  logic        data_clock;

  // HANDSHAKE
  assign s_axis_tready = accepting & core_rst_n;
  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      accepting <= 1'b0;
    end
    else begin
      accepting <= run_enable & credit_ok & space_ok;
    end
  end

  // PAGE FRAMING
  assign stream_index = next_index;
  assign last_index = (next_index == 8'd255);
  assign end_now = s_axis_tlast | last_index;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      next_index <= 8'd0;
      snap_page <= 24'd0;
      snap_done <= 1'b0;
      journal_seen <= 1'b0;
    end
    else if (replay_start) begin
      next_index <= 8'd0;
      snap_page <= 24'd0;
      snap_done <= 1'b0;
      journal_seen <= 1'b0;
    end
    else if (accept) begin
      next_index <= end_now ? 8'd0 : next_index + 8'd1;
      if (end_now && !snap_done) begin
        snap_page <= snap_page + 24'd1;
        snap_done <= (snap_page == snap_last_index);
      end
      if (snap_done) begin
        journal_seen <= 1'b1;
      end
    end
  end

  // BEAT REGISTER
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
      beat_index <= 8'd0;
      beat_first <= 1'b0;
      beat_end <= 1'b0;
      beat_framing_error <= 1'b0;
      beat_journal <= 1'b0;
      beat_snap_page <= 24'd0;
    end
    else begin
      beat_valid <= accept;
      if (accept) begin
        beat_index <= next_index;
        beat_first <= (next_index == 8'd0);
        beat_end <= end_now;
        beat_framing_error <= s_axis_tlast ^ last_index;
        beat_journal <= snap_done;
        beat_snap_page <= snap_page;
      end
    end
  end

  jre_clock_gate u_data_gate (
    .clk         (clk_core),
    .enable      (accept | ~core_rst_n),
    .test_enable (test_mode),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    beat_data <= s_axis_tdata;
  end

  // EVENTS
  // Both pulses are loaded at the accepting edge itself, so the latency
  // measurement starts on the trailer's own edge. A page that ends on its
  // header has no records and is never marked.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      evt_journal_start <= 1'b0;
      evt_lat_start <= 1'b0;
    end
    else begin
      evt_journal_start <= accept & snap_done & ~journal_seen;
      evt_lat_start <= accept & end_now & snap_done & (next_index != 8'd0) & page_marked;
    end
  end

endmodule
