`timescale 1ns/1ps

module tb_sram;

  logic        clk = 1'b0;
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata;
  int          errors;

  jre_sram_256x64 dut (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  always #0.625 clk = ~clk;

  task automatic access(input bit write, input logic [7:0] address, input logic [63:0] data);
    @(negedge clk);
    ce = 1'b1;
    we = write;
    addr = address;
    wdata = data;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [63:0] data);
    access(1'b0, address, '0);
    if (rdata !== data) begin
      $display("BENCH FAIL word %0d reads %h, expected %h", address, rdata, data);
      errors++;
    end
  endtask

  // Every word is written twice with complementary patterns, so a model
  // that ORs a write into the old word reads all ones.
  initial begin
    for (int i = 0; i < 256; i++) access(1'b1, 8'(i), {32'(i), ~32'(i)});
    for (int i = 0; i < 256; i++) access(1'b1, 8'(i), {~32'(i), 32'(i)});
    for (int i = 0; i < 256; i++) expect_read(8'(i), {~32'(i), 32'(i)});

    // read in the cycle right after a write
    access(1'b1, 8'd9, 64'h0123_4567_89ab_cdef);
    expect_read(8'd9, 64'h0123_4567_89ab_cdef);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
