// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module jre_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_first_n;
  logic stage_second_n;

  // These two are the only asynchronous-clear flops of the design and are
  // left out of scan, because ASAP7 has no scan flop with a clear pin.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_first_n <= 1'b0;
      stage_second_n <= 1'b0;
    end
    else begin
      stage_first_n <= 1'b1;
      stage_second_n <= stage_first_n;
    end
  end

  // In test the reset comes straight from its port
  assign rst_out_n = test_mode ? rst_in_n : stage_second_n;

endmodule
