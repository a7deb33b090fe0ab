// Snapshot payload writes into the west end of the eviction chain.
module jre_snapshot_writer
  import jre_pkg::*;
(
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         test_mode,

  input  logic         replay_start,
  input  logic         run_enable,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [7:0]   beat_index,
  input  logic         beat_first,
  input  logic         beat_journal,
  input  logic         snap_header_good,
  output logic         space_ok,

  output logic         up_valid,
  input  logic         up_ready,
  output logic [29:0]  up_line,
  output logic [127:0] up_data,
  output logic [3:0]   up_mask,
  output logic [3:0]   up_id,

  input  logic         wr_valid,
  output logic         idle
);

  localparam int DEPTH = 4;

  logic               payload;
  logic               push;
  logic               pop;
  logic [29:0]        line;

  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [2:0]         count;
  logic [29:0]        entry_line [DEPTH];
  logic [127:0]       entry_data [DEPTH];
  logic [DEPTH-1:0]   entry_clock;

  logic [7:0]         outstanding;
  logic               outstanding_full;

  // PAYLOAD BEATS
  // The line counter advances on every payload beat of a snapshot page,
  // written or not. Any page that breaks the 254-beat count ends the replay,
  // so the count stays at 254 x page + beat - 1 for every page written.
  assign payload = beat_valid & ~beat_journal & ~beat_first & (beat_index != LAST_BEAT);
  assign push = payload & snap_header_good & run_enable;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      line <= 30'd0;
    end
    else if (replay_start) begin
      line <= 30'd0;
    end
    else if (payload) begin
      line <= line + 30'd1;
    end
  end

  // WRITE QUEUE
  // Space is reserved for three beats, as for the bank credits, because
  // tready is decided two edges before a beat reaches this queue.
  assign space_ok = (count <= 3'(DEPTH - 3));
  assign pop = up_valid & up_ready;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end
    else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [29:0]  stored_line;
    logic [127:0] stored_data;

    jre_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      ((push & (write_pointer == 2'(i))) | ~core_rst_n),
      .test_enable (test_mode),
      .gated_clk   (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      stored_line <= line;
      stored_data <= beat_data;
    end

    assign entry_line[i] = stored_line;
    assign entry_data[i] = stored_data;
  end

  // CHAIN REQUEST
  // Issue stops while 255 writes are unanswered, so the count cannot wrap.
  assign outstanding_full = (outstanding == 8'hFF);
  assign up_valid = (count != 3'd0) & ~outstanding_full;
  assign up_line = entry_line[read_pointer];
  assign up_data = entry_data[read_pointer];
  assign up_mask = 4'b1111;
  assign up_id = SNAPSHOT_WRITER_ID;

  // RESPONSES
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      outstanding <= 8'd0;
    end
    else begin
      outstanding <= outstanding + 8'(pop) - 8'(wr_valid);
    end
  end

  assign idle = (count == 3'd0) & (outstanding == 8'd0);

  // CHECKS
  queue_overflow : assert property (@(posedge clk_core) disable iff (!core_rst_n)
    !(push && !pop && count == 3'(DEPTH)));

  response_without_write : assert property (@(posedge clk_core) disable iff (!core_rst_n)
    !(wr_valid && outstanding == 8'd0));

endmodule
