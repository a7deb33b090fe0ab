// Coalescing buffer that holds evicted lines until their write responses.
module jre_coalesce_buf #(
  parameter int COALESCE_ENTRIES = 16
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [1:0]   pipeline_count,   // operations in A2 and A3
  output logic         reserve_ok,

  input  logic         alloc,
  input  logic [29:0]  alloc_line,
  input  logic [127:0] alloc_data,
  input  logic [3:0]   alloc_mask,

  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [29:0]  ev_line,
  output logic [127:0] ev_data,
  output logic [3:0]   ev_mask,

  input  logic         wr_valid,
  output logic         empty
);

  function automatic int bits_for(input int values);
    int width;
    width = 1;
    while ((1 << width) < values) begin
      width++;
    end
    return width;
  endfunction

  localparam int INDEX_BITS = bits_for(COALESCE_ENTRIES);
  localparam int COUNT_BITS = bits_for(COALESCE_ENTRIES + 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(COALESCE_ENTRIES - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(COALESCE_ENTRIES);

  // OCCUPANCY
  // An entry is held from allocation to its write response, so the
  // reservation counts entries already issued as well as those waiting.
  logic [COUNT_BITS-1:0] free_count;
  logic [COUNT_BITS-1:0] waiting_count;
  logic [INDEX_BITS-1:0] alloc_index;
  logic [INDEX_BITS-1:0] issue_index;

  assign reserve_ok = free_count > COUNT_BITS'(pipeline_count);
  assign empty = free_count == FULL_COUNT;

  // ENTRY STORAGE
  logic [29:0]  entry_line [COALESCE_ENTRIES];
  logic [127:0] entry_data [COALESCE_ENTRIES];
  logic [3:0]   entry_mask [COALESCE_ENTRIES];

  for (genvar i = 0; i < COALESCE_ENTRIES; i++) begin : g_entry
    logic         write_entry;
    logic         entry_clk;
    logic [29:0]  line;
    logic [127:0] data;
    logic [3:0]   mask;

    assign write_entry = alloc & (alloc_index == INDEX_BITS'(i));

    jre_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (write_entry | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line <= alloc_line;
      data <= alloc_data;
      mask <= alloc_mask;
    end

    assign entry_line[i] = line;
    assign entry_data[i] = data;
    assign entry_mask[i] = mask;
  end

  // OUTPUT REGISTER
  // ev_ready is used unregistered here: with a registered ready the entry
  // would still be offered in the cycle after its transfer.
  logic load;

  assign load = (waiting_count != '0) & (~ev_valid | ev_ready);

  always_ff @(posedge clk_core) begin
    if (load) begin
      ev_line <= entry_line[issue_index];
      ev_data <= entry_data[issue_index];
      ev_mask <= entry_mask[issue_index];
    end
  end

  // POINTERS AND COUNTS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      free_count <= FULL_COUNT;
      waiting_count <= '0;
      alloc_index <= '0;
      issue_index <= '0;
      ev_valid <= 1'b0;
    end
    else begin
      free_count <= free_count - COUNT_BITS'(alloc) + COUNT_BITS'(wr_valid);
      waiting_count <= waiting_count + COUNT_BITS'(alloc) - COUNT_BITS'(load);
      if (alloc) begin
        alloc_index <= (alloc_index == LAST_INDEX) ? '0 : alloc_index + 1'b1;
      end
      if (load) begin
        issue_index <= (issue_index == LAST_INDEX) ? '0 : issue_index + 1'b1;
      end
      ev_valid <= load | (ev_valid & ~ev_ready);
    end
  end

  // PROTOCOL CHECKS
  alloc_without_entry: assert property (@(posedge clk_core) disable iff (!rst_n || test_mode)
    !alloc || (free_count != '0));
  response_without_write: assert property (@(posedge clk_core) disable iff (!rst_n || test_mode)
    !wr_valid || (free_count + COUNT_BITS'(waiting_count) + COUNT_BITS'(ev_valid) != FULL_COUNT));

endmodule
