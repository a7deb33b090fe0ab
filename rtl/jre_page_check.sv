// Header, sequence, framing and CRC verdict of every page.
module jre_page_check
  import jre_pkg::*;
(
  input  logic         clk_core,
  input  logic         core_rst_n,

  input  logic         replay_start,

  input  logic         beat_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] beat_data,        // bits 31:24 are reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         beat_first,
  input  logic         beat_end,
  input  logic         beat_framing_error,
  input  logic         beat_journal,
  input  logic [23:0]  beat_snap_page,

  input  logic         check_valid,
  input  logic         check_match,

  output logic         snap_header_good,

  output logic         verdict_valid,
  output logic         verdict_journal,
  output logic         verdict_good,
  output logic [2:0]   verdict_reason,
  output logic [31:0]  verdict_seq
);

  logic [15:0] header_magic;
  logic [7:0]  header_type;
  logic [15:0] header_count;
  logic [15:0] header_epoch;
  logic [31:0] header_seq;
  logic [31:0] header_index;

  logic        first_snapshot;
  logic        epoch_match;
  logic        seq_match;
  logic        snap_format_good;
  logic        snap_identity_good;
  logic        journal_format_good;
  logic        journal_identity_good;

  logic [15:0] snap_epoch;
  logic [31:0] snap_seq;
  logic [31:0] expected_seq;

  logic        page_journal;
  logic        page_format_good;
  logic        page_identity_good;
  logic [31:0] page_seq;

  logic        end_framing_error;

  logic        torn;

  // HEADER FIELDS
  assign header_magic = beat_data[15:0];
  assign header_type = beat_data[23:16];
  assign header_count = beat_data[47:32];
  assign header_epoch = beat_data[63:48];
  assign header_seq = beat_data[95:64];
  assign header_index = beat_data[127:96];

  // HEADER CHECKS
  assign first_snapshot = (beat_snap_page == 24'd0);
  assign epoch_match = (header_epoch == snap_epoch);

  assign seq_match = beat_journal ? (header_seq == expected_seq) : (header_seq == snap_seq);

  assign snap_format_good = (header_magic == PAGE_MAGIC) & (header_type == PAGE_TYPE_SNAP) & (header_index == {8'd0, beat_snap_page});

  assign snap_identity_good = first_snapshot | (epoch_match & seq_match);

  assign journal_format_good = (header_magic == PAGE_MAGIC) & (header_type == PAGE_TYPE_JRNL) & (header_count <= 16'(RECORDS_PER_PAGE));

  assign journal_identity_good = epoch_match & seq_match;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      page_journal <= 1'b0;
      page_format_good <= 1'b0;
      page_identity_good <= 1'b0;
      snap_header_good <= 1'b0;
    end
    else if (beat_valid && beat_first) begin
      page_journal <= beat_journal;
      page_format_good <= beat_journal ? journal_format_good : snap_format_good;
      page_identity_good <= beat_journal ? journal_identity_good : snap_identity_good;
      snap_header_good <= ~beat_journal & snap_format_good & snap_identity_good;
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat_valid && beat_first) begin
      page_seq <= header_seq;
    end
  end

  // SNAPSHOT IDENTITY
  // Page 0 sets the epoch and the sequence that every later page is held
  // to, whether or not page 0 turns out good, because a bad page 0 ends
  // the replay anyway.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      snap_epoch <= 16'd0;
      snap_seq <= 32'd0;
      expected_seq <= 32'd0;
    end
    else if (replay_start) begin
      snap_epoch <= 16'd0;
      snap_seq <= 32'd0;
      expected_seq <= 32'd0;
    end
    else if (beat_valid) begin
      if (beat_first && !beat_journal && first_snapshot) begin
        snap_epoch <= header_epoch;
        snap_seq <= header_seq;
        expected_seq <= header_seq + 32'd1;
      end
      else if (beat_end && beat_journal) begin
        expected_seq <= expected_seq + 32'd1;
      end
    end
  end

  // VERDICT
  // The CRC stage carries the page end one edge behind the beat register,
  // and the framing flag follows it here.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      end_framing_error <= 1'b0;
    end
    else if (beat_valid && beat_end) begin
      end_framing_error <= beat_framing_error;
    end
  end

  assign torn = ~check_match | end_framing_error | ~page_format_good;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      verdict_valid <= 1'b0;
      verdict_journal <= 1'b0;
      verdict_good <= 1'b0;
      verdict_reason <= END_NONE;
    end
    else begin
      verdict_valid <= check_valid;
      if (check_valid) begin
        verdict_journal <= page_journal;
        verdict_good <= ~torn & page_identity_good;
        if (!page_journal) begin
          verdict_reason <= (torn | ~page_identity_good) ? END_SNAP_ERROR : END_NONE;
        end
        else if (torn) begin
          verdict_reason <= END_TORN;
        end
        else begin
          verdict_reason <= page_identity_good ? END_NONE : END_STALE;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (check_valid) begin
      verdict_seq <= page_seq;
    end
  end

endmodule
