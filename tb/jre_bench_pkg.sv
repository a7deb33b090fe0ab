`timescale 1ns/1ps
// Page format, CRC32C, line hash and random numbers of the Jura-JRE testbench.
package jre_bench_pkg;

  // PAGE FORMAT
  localparam logic [15:0] PAGE_MAGIC = 16'h4A52;
  localparam logic [7:0] TYPE_SNAP = 8'h53;
  localparam logic [7:0] TYPE_JRNL = 8'h4A;
  localparam int PAGE_BEATS = 256;
  localparam int PAGE_SLOTS = 508;
  localparam int SNAP_ENTRIES = 1016;
  localparam logic [31:0] UNMAP = 32'hFFFF_FFFF;

  // REGISTERS
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_IRQ = 8'h0C;
  localparam logic [7:0] REG_TABLE_BASE_LO = 8'h10;
  localparam logic [7:0] REG_TABLE_BASE_HI = 8'h14;
  localparam logic [7:0] REG_SNAP_PAGES = 8'h18;
  localparam logic [7:0] REG_LAST_SEQ = 8'h1C;
  localparam logic [7:0] REG_WRITE_ERRORS = 8'h20;
  localparam logic [7:0] REG_CNT_RECORDS = 8'h40;
  localparam logic [7:0] REG_CNT_PAGES = 8'h44;
  localparam logic [7:0] REG_CNT_EVICTIONS = 8'h48;
  localparam logic [7:0] REG_CNT_CYCLES = 8'h4C;
  localparam logic [7:0] REG_STAMP_LAST_APPLY = 8'h50;
  localparam logic [7:0] REG_STAMP_JOURNAL_START = 8'h54;
  localparam logic [7:0] REG_LAT_LAST = 8'h58;
  localparam logic [7:0] REG_LAT_MAX = 8'h5C;
  localparam logic [7:0] REG_CNT_BUFFER_FULL = 8'h60;
  localparam logic [7:0] REG_CNT_DROPPED = 8'h64;

  localparam logic [31:0] ID_VALUE = 32'h4A52_4501;

  localparam int STATE_IDLE = 0;
  localparam int STATE_BUSY = 1;
  localparam int STATE_DONE = 2;

  localparam int END_NONE = 0;
  localparam int END_TORN = 1;
  localparam int END_STALE = 2;
  localparam int END_SNAP_ERROR = 3;
  localparam int END_WRITE_ERROR = 4;
  localparam int END_CONFIG_ERROR = 5;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [3:0] SNAPSHOT_ID = 4'd8;

  // RANDOM NUMBERS
  // An own xorshift generator keeps every run repeatable from its seed alone.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed} ^ ({32'd0, seed} << 29);
    if (random_state == 0) begin
      random_state = 64'd1;
    end
    repeat (8) begin
      void'(random32());
    end
  endfunction

  function automatic int unsigned random32();
    longint unsigned value;
    value = random_state;
    value ^= value >> 12;
    value ^= value << 25;
    value ^= value >> 27;
    random_state = value;
    value = value * 64'h2545_F491_4F6C_DD1D;
    return value[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return random32() % limit;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // CRC32C
  function automatic logic [31:0] crc32c_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] state;
    state = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (state[0]) begin
        state = (state >> 1) ^ 32'h82F6_3B78;
      end
      else begin
        state = state >> 1;
      end
    end
    return state;
  endfunction

  logic [31:0] crc_table [256];
  bit crc_table_ready = 1'b0;

  // The table only speeds up the page CRC and is filled from the bit-level function
  function automatic void crc_table_fill();
    for (int value = 0; value < 256; value++) begin
      crc_table[value] = crc32c_byte(32'd0, value[7:0]);
    end
    crc_table_ready = 1'b1;
  endfunction

  function automatic logic [31:0] crc32c_update(logic [31:0] crc, logic [7:0] data);
    if (!crc_table_ready) begin
      crc_table_fill();
    end
    return (crc >> 8) ^ crc_table[crc[7:0] ^ data];
  endfunction

  function automatic logic [31:0] crc32c_string(string text);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int position = 0; position < text.len(); position++) begin
      crc = crc32c_byte(crc, text[position]);
    end
    return ~crc;
  endfunction

  // Bytes 0 to 4091 of a page, beat by beat
  function automatic logic [31:0] page_crc(const ref logic [127:0] beat [PAGE_BEATS]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < PAGE_BEATS; index++) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (index < PAGE_BEATS - 1 || lane < 12) begin
          crc = crc32c_update(crc, beat[index][8*lane +: 8]);
        end
      end
    end
    return ~crc;
  endfunction

  // LINE HASH
  function automatic int bank_of_line(logic [29:0] line);
    return int'(line[2:0] ^ line[13:11]);
  endfunction

  function automatic int bank_of_lpn(logic [31:0] lpn);
    return bank_of_line(lpn[31:2]);
  endfunction

  // Random LPN below 2^width whose line falls in the given bank
  function automatic logic [31:0] random_lpn_in_bank(int bank, int width);
    logic [31:0] lpn;
    lpn = random32();
    if (width < 32) begin
      lpn &= (32'd1 << width) - 1;
    end
    lpn[4:2] = lpn[15:13] ^ bank[2:0];
    return lpn;
  endfunction

  // PAGE
  class jre_page;
    logic [15:0] magic;
    logic [7:0] page_type;
    logic [15:0] count;
    logic [15:0] epoch;
    logic [31:0] seq;
    logic [31:0] index;
    logic [7:0] reserved;
    logic [31:0] lpn [$];
    logic [31:0] ppa [$];
    logic [31:0] entry [SNAP_ENTRIES];
    bit crc_bad;
    int tlast_beat;            // beat with tlast, or -1 for none
    logic [127:0] beat [PAGE_BEATS];

    function new();
      magic = PAGE_MAGIC;
      page_type = TYPE_JRNL;
      count = 16'd0;
      epoch = 16'd0;
      seq = 32'd0;
      index = 32'd0;
      reserved = 8'(random32());
      crc_bad = 1'b0;
      tlast_beat = PAGE_BEATS - 1;
      foreach (entry[position]) begin
        entry[position] = 32'd0;
      end
      foreach (beat[position]) begin
        beat[position] = 128'd0;
      end
    endfunction

    function void add_record(logic [31:0] record_lpn, logic [31:0] record_ppa);
      lpn.push_back(record_lpn);
      ppa.push_back(record_ppa);
      count = 16'(lpn.size());
    endfunction

    // Slots past the record count carry random padding to show that it is ignored
    function void build();
      logic [31:0] crc;
      beat[0] = {index, seq, epoch, count, reserved, page_type, magic};
      for (int slot = 0; slot < PAGE_SLOTS; slot++) begin
        logic [63:0] value;
        if (page_type == TYPE_SNAP) begin
          value = {entry[2*slot+1], entry[2*slot]};
        end
        else if (slot < lpn.size()) begin
          value = {ppa[slot], lpn[slot]};
        end
        else begin
          value = {random32(), random32()};
        end
        beat[1 + slot/2][64*(slot%2) +: 64] = value;
      end
      beat[PAGE_BEATS-1] = {32'd0, random32(), random32(), random32()};
      crc = page_crc(beat);
      if (crc_bad) begin
        crc ^= 32'd1 << random_below(32);
      end
      beat[PAGE_BEATS-1][127:96] = crc;
    endfunction

    function int beats_to_send();
      if (tlast_beat >= 0) begin
        return tlast_beat + 1;
      end
      return PAGE_BEATS;
    endfunction
  endclass

endpackage
