// Apply pipeline A1 to A3 over the tag and data macros of one bank.
module jre_apply (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [2:0]   bank_id,

  input  logic         head_ready,
  input  logic [63:0]  head_record,
  input  logic         head_mark,
  output logic         head_take,

  input  logic         walking,
  input  logic         op_valid,
  input  logic [7:0]   op_set,
  input  logic         op_way,
  output logic         op_take,
  input  logic         clear_write,
  input  logic [7:0]   clear_set,

  input  logic         reserve_ok,
  output logic [1:0]   pipeline_count,
  output logic         pipeline_busy,
  output logic         evict_valid,
  output logic [29:0]  evict_line,
  output logic [127:0] evict_data,
  output logic [3:0]   evict_mask,

  output logic         record_waiting,   // held back for a buffer entry
  output logic         applied,
  output logic         first_write
);

  // A2 REGISTERS
  logic        a2_valid;
  logic        a2_flush;
  logic        a2_bypass;      // set matched the operation ahead while in A1
  logic [7:0]  a2_set;
  logic [18:0] a2_tag;
  logic [1:0]  a2_entry;
  logic [31:0] a2_ppa;
  logic        a2_way;         // way to clear for a flush operation
  logic        a2_mark;

  // A3 REGISTERS
  logic         a3_valid;
  logic         a3_flush;
  logic [7:0]   a3_set;
  logic [63:0]  a3_tag_word;
  logic         a3_way;
  logic         a3_half;
  logic [63:0]  a3_wdata;
  logic         a3_evict;
  logic [29:0]  a3_evict_line;
  logic [127:0] a3_evict_data;
  logic [3:0]   a3_evict_mask;
  logic         a3_mark;

  logic a3_data_write;
  assign a3_data_write = a3_valid & ~a3_flush;

  // A1 ISSUE
  // The macros are single-port, so nothing enters A1 while A3 writes. Every
  // operation in A1 to A3 holds a buffer entry, so nothing stalls after A1.
  logic       slot_free;
  logic       record_candidate;
  logic [7:0] a1_set;

  assign slot_free = ~a3_valid;
  assign record_candidate = head_ready & ~walking;
  assign head_take = record_candidate & slot_free & reserve_ok;
  assign op_take = op_valid & slot_free & reserve_ok;
  assign record_waiting = record_candidate & ~reserve_ok;
  assign a1_set = op_valid ? op_set : head_record[12:5];

  logic issue;
  assign issue = head_take | op_take;

  assign pipeline_count = {1'b0, a2_valid} + {1'b0, a3_valid};
  assign pipeline_busy = a2_valid | a3_valid;

  always_ff @(posedge clk_core) begin
    a2_flush <= op_valid;
    a2_bypass <= a2_valid & (a2_set == a1_set);
    a2_set <= a1_set;
    a2_tag <= head_record[31:13];
    a2_entry <= head_record[1:0];
    a2_ppa <= head_record[63:32];
    a2_way <= op_way;
    a2_mark <= head_mark;
  end

  // TAG AND DATA MACROS
  logic [7:0]  macro_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] tag_rdata;      // bits 63:49 are spare
  // verilator lint_on UNUSEDSIGNAL
  logic [63:0] data_rdata [2][2];

  assign macro_addr = a3_valid ? a3_set : (clear_write ? clear_set : a1_set);

  jre_sram_256x64 u_tag (
    .clk   (clk_core),
    .ce    (issue | a3_valid | clear_write),
    .we    (a3_valid | clear_write),
    .addr  (macro_addr),
    .wdata (a3_valid ? a3_tag_word : 64'd0),
    .rdata (tag_rdata)
  );

  logic data_write [2][2];

  for (genvar w = 0; w < 2; w++) begin : g_way
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign data_write[w][h] = a3_data_write & (a3_way == 1'(w)) & (a3_half == 1'(h));
    end
  end

  jre_sram_256x64 u_data_w0_lo (
    .clk   (clk_core),
    .ce    (issue | data_write[0][0]),
    .we    (data_write[0][0]),
    .addr  (macro_addr),
    .wdata (a3_wdata),
    .rdata (data_rdata[0][0])
  );

  jre_sram_256x64 u_data_w0_hi (
    .clk   (clk_core),
    .ce    (issue | data_write[0][1]),
    .we    (data_write[0][1]),
    .addr  (macro_addr),
    .wdata (a3_wdata),
    .rdata (data_rdata[0][1])
  );

  jre_sram_256x64 u_data_w1_lo (
    .clk   (clk_core),
    .ce    (issue | data_write[1][0]),
    .we    (data_write[1][0]),
    .addr  (macro_addr),
    .wdata (a3_wdata),
    .rdata (data_rdata[1][0])
  );

  jre_sram_256x64 u_data_w1_hi (
    .clk   (clk_core),
    .ce    (issue | data_write[1][1]),
    .we    (data_write[1][1]),
    .addr  (macro_addr),
    .wdata (a3_wdata),
    .rdata (data_rdata[1][1])
  );

  // A2 BYPASS
  // The operation ahead writes at the end of this cycle, after this read,
  // so its tag word and data half are taken from the A3 registers.
  logic [48:0] tag_view;
  logic [63:0] data_view [2][2];

  assign tag_view = a2_bypass ? a3_tag_word[48:0] : tag_rdata[48:0];

  for (genvar w = 0; w < 2; w++) begin : g_view_way
    for (genvar h = 0; h < 2; h++) begin : g_view_half
      assign data_view[w][h] = (a2_bypass & data_write[w][h]) ? a3_wdata : data_rdata[w][h];
    end
  end

  // A2 COMPARE AND VICTIM
  // Tag word: way w in bits 24w+23 to 24w as valid, tag and dirty mask,
  // replacement bit in bit 48.
  logic        way_valid [2];
  logic [18:0] way_tag [2];
  logic [3:0]  way_mask [2];
  logic        hit [2];
  logic        hit_any;
  logic        victim;
  logic        way;

  for (genvar w = 0; w < 2; w++) begin : g_compare
    assign way_valid[w] = tag_view[24 * w + 23];
    assign way_tag[w] = tag_view[24 * w + 4 +: 19];
    assign way_mask[w] = tag_view[24 * w +: 4];
    assign hit[w] = way_valid[w] & (way_tag[w] == a2_tag);
  end

  assign hit_any = hit[0] | hit[1];
  assign victim = ~way_valid[0] ? 1'b0 : (~way_valid[1] ? 1'b1 : tag_view[48]);

  always_comb begin
    if (a2_flush) begin
      way = a2_way;
    end
    else if (hit_any) begin
      way = hit[1];
    end
    else begin
      way = victim;
    end
  end

  // A2 MERGE
  // A new line keeps the stale entries of the line it replaces, but only
  // the written entry has its mask bit set, so they are never written out.
  logic [3:0]  entry_bit;
  logic [3:0]  new_mask;
  logic [23:0] new_field;
  logic [63:0] new_word;
  logic [63:0] old_half;
  logic [63:0] new_half;

  assign entry_bit = 4'b0001 << a2_entry;
  assign new_mask = (hit_any ? way_mask[way] : 4'd0) | entry_bit;
  assign new_field = a2_flush ? 24'd0 : {1'b1, a2_tag, new_mask};

  assign new_word[23:0] = way ? tag_view[23:0] : new_field;
  assign new_word[47:24] = way ? new_field : tag_view[47:24];
  assign new_word[48] = ~a2_flush & ~way;
  assign new_word[63:49] = 15'd0;

  assign old_half = data_view[way][a2_entry[1]];
  assign new_half = a2_entry[0] ? {a2_ppa, old_half[31:0]} : {old_half[63:32], a2_ppa};

  always_ff @(posedge clk_core) begin
    a3_flush <= a2_flush;
    a3_set <= a2_set;
    a3_tag_word <= new_word;
    a3_way <= way;
    a3_half <= a2_entry[1];
    a3_wdata <= new_half;
    a3_evict <= way_valid[way] & (a2_flush | ~hit_any);
    a3_evict_line <= {way_tag[way], a2_set, bank_id ^ way_tag[way][2:0]};
    a3_evict_data <= {data_view[way][1], data_view[way][0]};
    a3_evict_mask <= way_mask[way];
    a3_mark <= a2_mark;
  end

  // A3 EVICTION
  assign evict_valid = a3_valid & a3_evict;
  assign evict_line = a3_evict_line;
  assign evict_data = a3_evict_data;
  assign evict_mask = a3_evict_mask;

  // VALIDS AND PULSES
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
      applied <= 1'b0;
      first_write <= 1'b0;
    end
    else begin
      a2_valid <= issue;
      a3_valid <= a2_valid;
      applied <= a3_data_write;
      first_write <= a3_data_write & a3_mark;
    end
  end

  // PIPELINE CHECKS
  read_during_write: assert property (@(posedge clk_core) disable iff (!rst_n)
    !(issue && (a3_valid || clear_write)));
  record_of_other_bank: assert property (@(posedge clk_core) disable iff (!rst_n)
    !head_take || (head_record[4:2] == (bank_id ^ head_record[15:13])));
  one_line_per_set: assert property (@(posedge clk_core) disable iff (!rst_n)
    !(a2_valid && way_valid[0] && way_valid[1] && (way_tag[0] == way_tag[1])));

endmodule
