package clp_pkg;

  // sizing
  localparam int WORDS_PER_CYCLE = 1;
  localparam int LINK_BITS = 64 * WORDS_PER_CYCLE;
  localparam int BEATS_PER_LINE = 8 / WORDS_PER_CYCLE;
  localparam int LINE_BITS = 512;

  // addresses and mappings
  localparam int ADDR_BITS = 32;
  localparam int PAGE_BITS = 24;
  localparam int OFFSET_BITS = 15;
  localparam int SIZE_BITS = 10;
  localparam int PAGE_SIZE_BITS = 32768;
  localparam int ROW_BITS = 128;
  localparam int BEAT_BITS = 256;
  localparam int ROWS_PER_PAGE = 256;
  localparam int BEATS_PER_PAGE = 128;
  localparam int LANES = 4;

  // host operations (hw_op)
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_CFG_WRITE = 2'd2;
  localparam logic [1:0] OP_CFG_READ = 2'd3;

  // read status (hr_status, lr_status, mp_status)
  localparam logic [1:0] ST_OK = 2'd0;
  localparam logic [1:0] ST_POISON = 2'd1;
  localparam logic [1:0] ST_DATA_ERROR = 2'd2;
  localparam logic [1:0] ST_ABORTED = 2'd3;

  // mapping kinds (mp_kind)
  localparam logic [1:0] MAP_DATA = 2'd0;
  localparam logic [1:0] MAP_ZERO = 2'd1;
  localparam logic [1:0] MAP_NONE = 2'd2;

  // header codes
  localparam logic [3:0] CODE_ZERO = 4'd0;
  localparam logic [3:0] CODE_REPEAT = 4'd1;
  localparam logic [3:0] CODE_B8D1 = 4'd2;
  localparam logic [3:0] CODE_B8D2 = 4'd3;
  localparam logic [3:0] CODE_B8D4 = 4'd4;
  localparam logic [3:0] CODE_B4D1 = 4'd5;
  localparam logic [3:0] CODE_B4D2 = 4'd6;

  // encoded sizes in bits, header included
  localparam logic [9:0] SIZE_ZERO = 10'd4;
  localparam logic [9:0] SIZE_REPEAT = 10'd68;
  localparam logic [9:0] SIZE_B8D1 = 10'd132;
  localparam logic [9:0] SIZE_B8D2 = 10'd196;
  localparam logic [9:0] SIZE_B8D4 = 10'd324;
  localparam logic [9:0] SIZE_B4D1 = 10'd164;
  localparam logic [9:0] SIZE_B4D2 = 10'd292;
  localparam logic [9:0] SIZE_RAW = 10'd512;

  // configuration registers (hw_addr[7:0] of a configuration op)
  localparam logic [7:0] CFG_CTRL = 8'h00;
  localparam logic [7:0] CFG_SEAL_RESIDUE = 8'h01;
  localparam logic [7:0] CFG_FLUSH = 8'h02;
  localparam logic [7:0] CFG_LOW_WATER = 8'h03;
  localparam logic [7:0] CFG_FREE_PAGE0 = 8'h04;
  localparam logic [7:0] CFG_FREE_PAGE1 = 8'h05;
  localparam logic [7:0] CFG_FREE_PAGE2 = 8'h06;
  localparam logic [7:0] CFG_FREE_PAGE3 = 8'h07;
  localparam logic [7:0] CFG_STATUS = 8'h08;
  localparam logic [7:0] CFG_CNT_WRITES = 8'h10;
  localparam logic [7:0] CFG_CNT_READS = 8'h11;
  localparam logic [7:0] CFG_CNT_POISONED = 8'h12;
  localparam logic [7:0] CFG_CNT_HITS = 8'h13;
  localparam logic [7:0] CFG_CNT_MISSES = 8'h14;
  localparam logic [7:0] CFG_CNT_WRITEBACKS = 8'h15;
  localparam logic [7:0] CFG_CNT_ECC_CORRECTED = 8'h16;
  localparam logic [7:0] CFG_CNT_ECC_FATAL = 8'h17;

  // remap port beats (rm_req_data[63:60])
  localparam logic [3:0] RM_FETCH = 4'h1;
  localparam logic [3:0] RM_WRITEBACK = 4'h2;

  // remap entry fields within the 57 data bits
  localparam int ENTRY_DATA_BITS = 57;
  localparam int ENTRY_CHECK_BITS = 7;

  // flow control
  localparam int MAP_CREDITS = 12;

endpackage
