// Overwriting simulation model of the fakeram_256x64 macro.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];

  integer j;

  // An unknown write enable or address while enabled can land anywhere, so
  // the whole array is made unknown rather than guessing one word.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (j = 0; j < 256; j = j + 1) begin
          mem[j] <= 64'bx;
        end
        rd_out <= 64'bx;
      end
      else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end
    else begin
      rd_out <= 64'bx;
    end
  end

endmodule
