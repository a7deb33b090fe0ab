// Two flop stages of the LDPC read-data bus and its credit return, on clk_pt.
module jre_passthrough (
  input  logic         clk_pt,
  input  logic         rst_pt_n,
  input  logic         test_mode,

  input  logic [255:0] ptn_data,
  input  logic [15:0]  ptn_side,
  input  logic         ptn_valid,
  output logic         ptn_credit,

  output logic [255:0] pts_data,
  output logic [15:0]  pts_side,
  output logic         pts_valid,
  input  logic         pts_credit
);

  logic pt_rst_n;

  logic [255:0] data_first;
  logic [255:0] data_second;
  logic [15:0]  side_first;
  logic [15:0]  side_second;
  logic         valid_first;
  logic         valid_second;
  logic         credit_first;
  logic         credit_second;

  // RESET

  jre_reset_sync u_reset_sync (
    .clk       (clk_pt),
    .rst_in_n  (rst_pt_n),
    .test_mode (test_mode),
    .rst_out_n (pt_rst_n)
  );

  // NORTH TO SOUTH

  always_ff @(posedge clk_pt) begin
    data_first <= ptn_data;
    data_second <= data_first;
    side_first <= ptn_side;
    side_second <= side_first;
  end

  // The valid and credit stages clear on the port itself, whose release is
  // synchronous to clk_pt, so that a beat or a credit that a neighbour sends
  // at the first edge after the release is kept.
  always_ff @(posedge clk_pt) begin
    if (!rst_pt_n) begin
      valid_first <= 1'b0;
      valid_second <= 1'b0;
    end
    else begin
      valid_first <= ptn_valid;
      valid_second <= valid_first;
    end
  end

  assign pts_data = data_second;
  assign pts_side = side_second;

  // The synchronized reset gates the valid so that it falls as the reset
  // asserts, not at the next clock edge.
  assign pts_valid = valid_second & pt_rst_n;

  // SOUTH TO NORTH

  always_ff @(posedge clk_pt) begin
    if (!rst_pt_n) begin
      credit_first <= 1'b0;
      credit_second <= 1'b0;
    end
    else begin
      credit_first <= pts_credit;
      credit_second <= credit_first;
    end
  end

  assign ptn_credit = credit_second & pt_rst_n;

endmodule
