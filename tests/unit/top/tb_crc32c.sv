`timescale 1ns/1ps

module tb_crc32c;

  logic         clk_core = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         beat_valid = 1'b0;
  logic [127:0] beat_data = '0;
  logic         beat_first = 1'b0;
  logic         beat_end = 1'b0;
  logic         check_valid;
  logic         check_match;

  logic [127:0] beats [0:1023];
  logic [31:0]  expect_words [0:7];

  int           errors = 0;
  int           verdicts = 0;
  int           registers = 0;
  int           beat_number = 0;
  int           term_number = -1;
  int           fold_number = -1;

  always #0.625 clk_core = ~clk_core;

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

  // VERDICT CHECK
  always @(posedge clk_core) begin
    if (check_valid) begin
      if (check_match !== expect_words[2 * verdicts + 1][0]) begin
        errors++;
        $display("page %0d match %b, expected %0d", verdicts, check_match, expect_words[2 * verdicts + 1]);
      end
      verdicts <= verdicts + 1;
    end
  end

  // Mirror of the two stages, to find the fold of beat 254
  always @(posedge clk_core) begin
    term_number <= beat_valid ? beat_number : -1;
    if (u_crc.term_valid) begin
      fold_number <= term_number;
    end
  end

  always @(negedge clk_core) begin
    if (fold_number == 254) begin
      if (u_crc.state !== expect_words[2 * (registers % 4)]) begin
        errors++;
        $display("page %0d register %08x, software %08x", registers, u_crc.state, expect_words[2 * (registers % 4)]);
      end
      registers++;
      fold_number = -1;
    end
  end

  // SOURCE
  task automatic send_page(input int page, input int gap_every);
    for (int beat = 0; beat < 256; beat++) begin
      beat_valid <= 1'b1;
      beat_data <= beats[256 * page + beat];
      beat_first <= (beat == 0);
      beat_end <= (beat == 255);
      beat_number <= beat;
      @(posedge clk_core);
      if (gap_every != 0 && beat % gap_every == 0) begin
        beat_valid <= 1'b0;
        beat_data <= 'x;
        @(posedge clk_core);
      end
    end
    beat_valid <= 1'b0;
  endtask

  initial begin
    $readmemh("build/rtl_top/cases/crc.stream", beats);
    $readmemh("build/rtl_top/cases/crc.expect", expect_words);
    repeat (3) @(posedge clk_core);
    core_rst_n <= 1'b1;
    @(posedge clk_core);

    send_page(0, 0);
    send_page(1, 0);
    send_page(2, 7);
    send_page(3, 0);
    repeat (5) @(posedge clk_core);

    if (verdicts != 4 || registers != 4) begin
      errors++;
      $display("saw %0d verdicts and %0d register checks, expected 4 of each", verdicts, registers);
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
