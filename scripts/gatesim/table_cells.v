// Two-state stand-ins for the table primitives of the ASAP7 cell models.

// Each keeps its table's pins and its function for 0 and 1. The registers
// update in the non-blocking region, so a flop whose clock comes some delta
// cycles late through a clock gate or a tree buffer still takes the old
// value of its neighbour.
module altos_dff (output reg q, input v, input clk, input d, input xcr);
  always @(posedge clk) begin
    q <= d;
  end
endmodule

// The error tables only mark a clock going unknown, which two states cannot
module altos_dff_err (output q, input clk, input d);
  assign q = 1'b0;
endmodule

module altos_latch (output reg q, input v, input clk, input d);
  always @(clk or d) begin
    if (clk) begin
      q <= d;
    end
  end
endmodule

// Set s and reset r are active high, and reset wins
module altos_dff_sr_0 (output reg q, input v, input clk, input d, input s, input r, input xcr);
  always @(posedge clk or posedge s or posedge r) begin
    if (r) begin
      q <= 1'b0;
    end
    else if (s) begin
      q <= 1'b1;
    end
    else begin
      q <= d;
    end
  end
endmodule

module altos_dff_sr_err (output q, input clk, input d, input s, input r);
  assign q = 1'b0;
endmodule
