`timescale 1ns/1ps
// AXI4-Stream page source of the testbench, standing in for the flash datapath.
module jre_stream_source
  import jre_bench_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic [127:0] s_axis_tdata,
  output logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  output logic         s_axis_tlast
);

  typedef struct {
    logic [127:0] data;
    logic last;
    int gap;           // idle cycles before the beat is offered
  } beat_t;

  beat_t queue [$];

  int gap_percent = 0;        // chance of an idle cycle between beats
  bit hold = 1'b0;            // offer nothing while set
  bit drop_request = 1'b0;
  int accepted = 0;           // beats accepted since the last clear

  initial begin
    s_axis_tdata = 128'd0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  end

  function automatic void push(logic [127:0] data, logic last, int gap);
    beat_t entry;
    entry.data = data;
    entry.last = last;
    entry.gap = gap;
    queue.push_back(entry);
  endfunction

  function automatic int pending();
    return queue.size() + (s_axis_tvalid ? 1 : 0);
  endfunction

  // The upstream datapath stops too, so withdrawing an offered beat here is
  // the end of the stream, not a protocol fault of the bench.
  function automatic void flush();
    queue.delete();
    drop_request = 1'b1;
  endfunction

  // Reset is also the ARESETn of the stream, so the queue is lost with it
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      s_axis_tvalid <= 1'b0;
      queue.delete();
      drop_request = 1'b0;
    end
    else if (drop_request) begin
      s_axis_tvalid <= 1'b0;
      drop_request = 1'b0;
    end
    else begin

      // Handshake
      if (s_axis_tvalid && s_axis_tready) begin
        accepted++;
      end

      // Next beat
      if (!s_axis_tvalid || s_axis_tready) begin
        if (queue.size() == 0 || hold) begin
          s_axis_tvalid <= 1'b0;
        end
        else if (queue[0].gap > 0) begin
          queue[0].gap--;
          s_axis_tvalid <= 1'b0;
        end
        else if (gap_percent > 0 && chance(gap_percent)) begin
          s_axis_tvalid <= 1'b0;
        end
        else begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= queue[0].data;
          s_axis_tlast <= queue[0].last;
          void'(queue.pop_front());
        end
      end
    end
  end

endmodule
