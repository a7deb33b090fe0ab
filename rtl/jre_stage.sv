// Staging FIFO of one bank with page boundaries, verdicts and credits.
module jre_stage (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic [1:0]  dsp_valid,
  input  logic [63:0] dsp_rec0,
  input  logic [63:0] dsp_rec1,
  input  logic        dsp_page_end,
  input  logic        dsp_mark,

  input  logic        cmt_valid,
  input  logic        cmt_apply,

  output logic        head_ready,    // head record may enter A1
  output logic [63:0] head_record,
  output logic        head_mark,
  input  logic        head_take,

  output logic        credit_slot,
  output logic        credit_page,
  output logic        empty
);

  localparam int PAGE_ENTRIES = 8;

  // POINTERS
  // Slot pointers carry one wrap bit above the 512 slots.
  logic [9:0] write_pointer;
  logic [9:0] read_pointer;
  logic [9:0] fetch_pointer;     // next slot to copy into the head queue

  // HEAD QUEUE
  logic [1:0]  queue_count;
  logic [63:0] queue_record [2];
  logic        fetch_pending;    // staging read issued last cycle
  logic        fetch_parity;

  // PAGE BOUNDARIES
  logic [9:0] page_end_pointer [PAGE_ENTRIES];
  logic       page_apply [PAGE_ENTRIES];
  logic [3:0] page_tail;         // next entry to allocate
  logic [3:0] page_verdict;      // oldest entry without a verdict
  logic [3:0] page_head;         // oldest entry

  // MARKED RECORD
  logic       mark_valid;
  logic [9:0] mark_pointer;

  // STAGING WRITE
  logic        write_any;
  logic        write_two;
  logic [1:0]  write_count;
  logic [63:0] first_record;
  logic [7:0]  even_write_addr;
  logic        even_write;
  logic        odd_write;
  logic [63:0] even_wdata;
  logic [63:0] odd_wdata;

  assign write_any = |dsp_valid;
  assign write_two = &dsp_valid;
  assign write_count = {1'b0, dsp_valid[0]} + {1'b0, dsp_valid[1]};
  assign first_record = dsp_valid[0] ? dsp_rec0 : dsp_rec1;
  assign even_write_addr = write_pointer[8:1] + {7'd0, write_pointer[0]};

  assign even_write = write_any & (~write_pointer[0] | write_two);
  assign odd_write = write_any & (write_pointer[0] | write_two);
  assign even_wdata = write_pointer[0] ? dsp_rec1 : first_record;
  assign odd_wdata = write_pointer[0] ? first_record : dsp_rec1;

  // PAGE STATE OF THE HEAD RECORD
  logic [2:0] head_index;
  logic       page_head_valid;
  logic       page_head_resolved;
  logic       head_in_page;
  logic       verdict_at_head;
  logic       head_apply_now;

  assign head_index = page_head[2:0];
  assign page_head_valid = page_head != page_tail;
  assign page_head_resolved = page_head != page_verdict;
  assign head_in_page = page_head_valid & (read_pointer != page_end_pointer[head_index]);
  assign verdict_at_head = cmt_valid & (page_verdict == page_head);
  assign head_apply_now = page_head_resolved ? page_apply[head_index] : (verdict_at_head & cmt_apply);

  // The first record of a page may be applied in the cycle its verdict
  // arrives, which keeps the commit-to-write latency at three edges.
  assign head_ready = (queue_count != 2'd0) & head_in_page & head_apply_now;
  assign head_record = queue_record[0];
  assign head_mark = mark_valid & (read_pointer == mark_pointer);

  // Drops wait for the registered verdict, which keeps the drop decision
  // off the path from cmt_valid to the staging macros.
  logic drop;
  logic pop;
  logic page_free;

  assign drop = (queue_count != 2'd0) & head_in_page & page_head_resolved & ~page_apply[head_index];
  assign pop = head_take | drop;
  assign page_free = page_head_valid & (page_head_resolved | verdict_at_head)
                   & (read_pointer == page_end_pointer[head_index]);

  // HEAD QUEUE FILL
  // Room counts a drop this cycle but not an apply, so head_take never
  // reaches the staging macro enables.
  logic [1:0] queue_room;
  logic       fetch_from_write;
  logic       capture_first;
  logic       capture_second;
  logic       fetch_blocked;
  logic       fetch_issue;

  assign queue_room = 2'd2 - queue_count + {1'b0, drop} - {1'b0, fetch_pending};
  assign fetch_from_write = fetch_pointer == write_pointer;
  assign capture_first = write_any & fetch_from_write & (queue_room != 2'd0);
  assign capture_second = write_two & capture_first & (queue_room == 2'd2);
  assign fetch_blocked = fetch_pointer[0] ? odd_write : even_write;
  assign fetch_issue = ~fetch_from_write & (queue_room != 2'd0) & ~fetch_blocked;

  // STAGING MACROS
  logic        even_ce;
  logic        odd_ce;
  logic [7:0]  even_addr;
  logic [7:0]  odd_addr;
  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;
  logic [63:0] fetch_record;

  assign even_ce = even_write | (fetch_issue & ~fetch_pointer[0]);
  assign odd_ce = odd_write | (fetch_issue & fetch_pointer[0]);
  assign even_addr = even_write ? even_write_addr : fetch_pointer[8:1];
  assign odd_addr = odd_write ? write_pointer[8:1] : fetch_pointer[8:1];

  jre_sram_256x64 u_stage_even (
    .clk   (clk_core),
    .ce    (even_ce),
    .we    (even_write),
    .addr  (even_addr),
    .wdata (even_wdata),
    .rdata (even_rdata)
  );

  jre_sram_256x64 u_stage_odd (
    .clk   (clk_core),
    .ce    (odd_ce),
    .we    (odd_write),
    .addr  (odd_addr),
    .wdata (odd_wdata),
    .rdata (odd_rdata)
  );

  assign fetch_record = fetch_parity ? odd_rdata : even_rdata;

  // QUEUE UPDATE
  // Records enter behind what is left after the pop, in slot order: the
  // staging read first, then records captured from this cycle's write.
  logic [1:0]  kept_count;
  logic [63:0] kept_first;
  logic [1:0]  fill_count;
  logic [63:0] fill_record [2];

  assign kept_count = queue_count - {1'b0, pop};
  assign kept_first = pop ? queue_record[1] : queue_record[0];

  always_comb begin
    if (fetch_pending) begin
      fill_record[0] = fetch_record;
      fill_record[1] = first_record;
      fill_count = 2'd1 + {1'b0, capture_first};
    end
    else begin
      fill_record[0] = first_record;
      fill_record[1] = dsp_rec1;
      fill_count = {1'b0, capture_first} + {1'b0, capture_second};
    end
  end

  always_ff @(posedge clk_core) begin
    case (kept_count)
      2'd0: begin
        queue_record[0] <= fill_record[0];
        queue_record[1] <= fill_record[1];
      end
      2'd1: begin
        queue_record[0] <= kept_first;
        queue_record[1] <= fill_record[0];
      end
      default: begin
        queue_record[0] <= queue_record[0];
        queue_record[1] <= queue_record[1];
      end
    endcase
  end

  // POINTER AND COUNT UPDATE
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= 10'd0;
      read_pointer <= 10'd0;
      fetch_pointer <= 10'd0;
      queue_count <= 2'd0;
      fetch_pending <= 1'b0;
      fetch_parity <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer + {8'd0, write_count};
      read_pointer <= read_pointer + {9'd0, pop};
      fetch_pointer <= fetch_pointer + {9'd0, fetch_issue} + {9'd0, capture_first} + {9'd0, capture_second};
      queue_count <= kept_count + fill_count;
      fetch_pending <= fetch_issue;
      fetch_parity <= fetch_pointer[0];
    end
  end

  // PAGE BOUNDARY UPDATE
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      page_tail <= 4'd0;
      page_verdict <= 4'd0;
      page_head <= 4'd0;
    end
    else begin
      if (dsp_page_end) begin
        page_tail <= page_tail + 4'd1;
      end
      if (cmt_valid) begin
        page_verdict <= page_verdict + 4'd1;
      end
      if (page_free) begin
        page_head <= page_head + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (dsp_page_end) begin
      page_end_pointer[page_tail[2:0]] <= write_pointer + {8'd0, write_count};
    end
    if (cmt_valid) begin
      page_apply[page_verdict[2:0]] <= cmt_apply;
    end
  end

  // MARK AND CREDITS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
      mark_pointer <= 10'd0;
      credit_slot <= 1'b0;
      credit_page <= 1'b0;
    end
    else begin
      if (dsp_mark & dsp_valid[0]) begin
        mark_valid <= 1'b1;
        mark_pointer <= write_pointer;
      end
      else if (pop & head_mark) begin
        mark_valid <= 1'b0;
      end
      credit_slot <= pop;
      credit_page <= page_free;
    end
  end

  assign empty = (write_pointer == read_pointer) & ~page_head_valid & ~write_any & ~dsp_page_end;

  // PROTOCOL CHECKS
  logic [10:0] staged_after_write;
  assign staged_after_write = {1'b0, write_pointer - read_pointer} + {9'd0, write_count};

  staging_overflow: assert property (@(posedge clk_core) disable iff (!rst_n)
    staged_after_write <= 11'd512);
  boundary_overflow: assert property (@(posedge clk_core) disable iff (!rst_n)
    !dsp_page_end || ((page_tail - page_head) != 4'd8));
  verdict_without_page: assert property (@(posedge clk_core) disable iff (!rst_n)
    !cmt_valid || (page_verdict != page_tail));
  take_without_ready: assert property (@(posedge clk_core) disable iff (!rst_n)
    !head_take || head_ready);

endmodule
