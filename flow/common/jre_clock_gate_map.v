(* techmap_celltype = "jre_clock_gate" *)
module jre_clock_gate_to_icg (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  ICGx2_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
