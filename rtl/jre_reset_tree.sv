// Local copies of a synchronized reset. Each copy is one more flop after the
// synchronizer, with the same asynchronous assertion, so every copy asserts
// at once with the raw reset and releases in the same clock edge as the
// others, one cycle after the synchronizer. The placer puts each copy beside
// the unit that it resets, so no single flop drives the whole core.
module jre_reset_tree #(
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              rst_sync_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_out_n
);

  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    logic copy_n;

    // keep: the copies have equal inputs, and synthesis would merge them
    // back into one flop. Like the synchronizer's own stages they have an
    // asynchronous clear and stay off the scan chains.
    (* keep *)
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        copy_n <= 1'b0;
      end
      else begin
        copy_n <= rst_sync_n;
      end
    end

    // In test the reset comes straight from its port
    assign rst_out_n[i] = test_mode ? rst_in_n : copy_n;
  end

endmodule
