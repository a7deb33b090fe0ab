// Set walk that evicts every dirty line and clears the tag array.
module jre_flush (
  input  logic       clk_core,
  input  logic       rst_n,

  input  logic       flush_request,
  input  logic       pipeline_busy,

  output logic       op_valid,       // flush operation offered to A1
  output logic [7:0] op_set,
  output logic       op_way,
  input  logic       op_take,

  output logic       clear_write,    // zero tag word written this cycle
  output logic [7:0] clear_set,

  output logic       ready,
  output logic       walking
);

  typedef enum logic [1:0] {
    CLEAR,
    READY,
    FLUSH,
    DRAIN
  } walk_state_t;

  walk_state_t walk_state;
  logic [7:0]  walk_set;
  logic        walk_way;

  assign op_valid = walk_state == FLUSH;
  assign op_set = walk_set;
  assign op_way = walk_way;
  assign clear_write = walk_state == CLEAR;
  assign clear_set = walk_set;
  assign walking = walk_state != READY;

  logic last_set;
  assign last_set = walk_set == 8'hff;

  // Each flush operation evicts one way of its set and writes the tag word
  // back with that way cleared, so the second operation leaves a zero word.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      walk_state <= CLEAR;
      walk_set <= 8'd0;
      walk_way <= 1'b0;
      ready <= 1'b0;
    end
    else begin
      case (walk_state)
        CLEAR: begin
          walk_set <= walk_set + 8'd1;
          if (last_set) begin
            walk_state <= READY;
            ready <= 1'b1;
          end
        end
        READY: begin
          if (flush_request) begin
            walk_state <= FLUSH;
            ready <= 1'b0;
          end
        end
        FLUSH: begin
          if (op_take) begin
            walk_way <= ~walk_way;
            if (walk_way) begin
              walk_set <= walk_set + 8'd1;
              if (last_set) begin
                walk_state <= DRAIN;
              end
            end
          end
        end
        default: begin
          if (!pipeline_busy) begin
            walk_state <= READY;
            ready <= 1'b1;
          end
        end
      endcase
    end
  end

  flush_while_busy: assert property (@(posedge clk_core) disable iff (!rst_n)
    !flush_request || (walk_state == READY));

endmodule
