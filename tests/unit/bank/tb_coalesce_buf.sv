`timescale 1ns/1ps

module tb_coalesce_buf;

  localparam int ENTRIES = 8;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   pipeline_count = 2'd0;
  logic         reserve_ok;
  logic         alloc = 1'b0;
  logic [29:0]  alloc_line = '0;
  logic [127:0] alloc_data = '0;
  logic [3:0]   alloc_mask = '0;
  logic         ev_valid;
  logic         ev_ready = 1'b0;
  logic [29:0]  ev_line;
  logic [127:0] ev_data;
  logic [3:0]   ev_mask;
  logic         wr_valid = 1'b0;
  logic         empty;

  jre_coalesce_buf #(.COALESCE_ENTRIES(ENTRIES)) dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .pipeline_count (pipeline_count),
    .reserve_ok     (reserve_ok),
    .alloc          (alloc),
    .alloc_line     (alloc_line),
    .alloc_data     (alloc_data),
    .alloc_mask     (alloc_mask),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_line        (ev_line),
    .ev_data        (ev_data),
    .ev_mask        (ev_mask),
    .wr_valid       (wr_valid),
    .empty          (empty)
  );

  always #0.625 clk_core = ~clk_core;

  // The allocation source changes on the rising edge, as A3 does, so a
  // gated entry that samples late would take the next line.
  logic [29:0] next_line = 30'd1;
  int          held;          // entries allocated and not answered
  int          accepted;      // writes accepted and not answered
  int          errors;
  int          allocations;
  int          responses;
  logic [29:0] sent_lines [$];
  int          response_delay [$];
  bit          allocate_now;
  bit          ready_now;

  task automatic fail(input string text);
    $display("BENCH FAIL %s", text);
    errors++;
  endtask

  always @(posedge clk_core) begin
    if (!rst_n) begin
      alloc <= 1'b0;
    end
    else begin
      // CHECK RESERVATION
      if (reserve_ok != (held + pipeline_count < ENTRIES)) begin
        fail($sformatf("reserve_ok %0d with %0d held and %0d in the pipeline", reserve_ok, held, pipeline_count));
      end
      if (empty != (held == 0)) fail("empty disagrees with the held count");

      // EVICTION HANDSHAKE
      if (ev_valid && ev_ready) begin
        if (sent_lines.size() == 0) begin
          fail("eviction with nothing allocated");
        end
        else begin
          logic [29:0] line;
          line = sent_lines.pop_front();
          if (ev_line !== line || ev_data !== {4{2'b10, line}} || ev_mask !== line[3:0]) begin
            fail($sformatf("evicted line %h, expected %h", ev_line, line));
          end
        end
        accepted++;
        response_delay.push_back(3 + $urandom_range(0, 20));
      end

      // RESPONSES IN ORDER
      wr_valid <= 1'b0;
      if (response_delay.size() > 0) begin
        if (response_delay[0] == 0) begin
          void'(response_delay.pop_front());
          wr_valid <= 1'b1;
        end
        else begin
          response_delay[0] = response_delay[0] - 1;
        end
      end
      if (wr_valid) begin
        held--;
        accepted--;
        responses++;
      end

      // ALLOCATION FROM A3
      alloc <= 1'b0;
      if (allocate_now && held + (alloc ? 1 : 0) < ENTRIES) begin
        alloc <= 1'b1;
        alloc_line <= next_line;
        alloc_data <= {4{2'b10, next_line}};
        alloc_mask <= next_line[3:0];
        sent_lines.push_back(next_line);
        next_line <= next_line + 30'd7;
        allocations++;
      end
      if (alloc) held++;
      ev_ready <= ready_now;
    end
  end

  always @(negedge clk_core) begin
    allocate_now <= $urandom_range(0, 2) != 0;
    ready_now <= $urandom_range(0, 2) != 0;
    pipeline_count <= 2'($urandom_range(0, 2));
  end

  initial begin
    repeat (4) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (20000) @(negedge clk_core);
    allocate_now = 1'b0;
    force allocate_now = 1'b0;
    repeat (200) @(negedge clk_core);
    if (!empty) fail("buffer not empty after the last response");
    if (sent_lines.size() != 0) fail("lines never evicted");
    if (allocations < 1000) fail("too few allocations to mean anything");
    $display("FIGURE buffer_allocations %0d", allocations);
    $display("FIGURE buffer_responses %0d", responses);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
