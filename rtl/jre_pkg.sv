// Constants shared by the engine units of the top.
package jre_pkg;

  // PAGE FORMAT
  localparam logic [15:0] PAGE_MAGIC = 16'h4A52;
  localparam logic [7:0]  PAGE_TYPE_SNAP = 8'h53;
  localparam logic [7:0]  PAGE_TYPE_JRNL = 8'h4A;
  localparam int          RECORDS_PER_PAGE = 508;
  localparam int          LINES_PER_SNAP_PAGE = 254;
  localparam logic [7:0]  LAST_BEAT = 8'd255;

  // BANKS AND CREDITS
  localparam int          BANKS = 8;
  localparam int          SLOT_CREDITS = 512;
  localparam int          BOUNDARY_CREDITS = 8;
  localparam logic [3:0]  SNAPSHOT_WRITER_ID = 4'd8;

  // STATUS ENCODINGS
  localparam logic [1:0]  STATE_IDLE = 2'd0;
  localparam logic [1:0]  STATE_BUSY = 2'd1;
  localparam logic [1:0]  STATE_DONE = 2'd2;

  localparam logic [2:0]  END_NONE = 3'd0;
  localparam logic [2:0]  END_TORN = 3'd1;
  localparam logic [2:0]  END_STALE = 3'd2;
  localparam logic [2:0]  END_SNAP_ERROR = 3'd3;
  localparam logic [2:0]  END_WRITE_ERROR = 3'd4;
  localparam logic [2:0]  END_CONFIG_ERROR = 3'd5;

  // REGISTER MAP
  localparam logic [31:0] ID_VALUE = 32'h4A524501;
  localparam logic [7:0]  REG_ID = 8'h00;
  localparam logic [7:0]  REG_CTRL = 8'h04;
  localparam logic [7:0]  REG_STATUS = 8'h08;
  localparam logic [7:0]  REG_IRQ = 8'h0C;
  localparam logic [7:0]  REG_TABLE_BASE_LO = 8'h10;
  localparam logic [7:0]  REG_TABLE_BASE_HI = 8'h14;
  localparam logic [7:0]  REG_SNAP_PAGES = 8'h18;
  localparam logic [7:0]  REG_LAST_SEQ = 8'h1C;
  localparam logic [7:0]  REG_WRITE_ERRORS = 8'h20;
  localparam logic [7:0]  REG_CNT_RECORDS = 8'h40;
  localparam logic [7:0]  REG_CNT_PAGES = 8'h44;
  localparam logic [7:0]  REG_CNT_EVICTIONS = 8'h48;
  localparam logic [7:0]  REG_CNT_CYCLES = 8'h4C;
  localparam logic [7:0]  REG_STAMP_LAST_APPLY = 8'h50;
  localparam logic [7:0]  REG_STAMP_JOURNAL_START = 8'h54;
  localparam logic [7:0]  REG_LAT_LAST = 8'h58;
  localparam logic [7:0]  REG_LAT_MAX = 8'h5C;
  localparam logic [7:0]  REG_CNT_BUFFER_FULL = 8'h60;
  localparam logic [7:0]  REG_CNT_DROPPED = 8'h64;

endpackage
