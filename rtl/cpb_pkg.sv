package cpb_pkg;

  // sizing
  localparam int NUM_VC = 4;
  localparam int VC_W = 3;
  localparam int SLOTS = 16;
  localparam int SLOT_W = 4;
  localparam int SEQ_W = 8;

  // data widths
  localparam int BEAT_W = 128;
  localparam int WORD_W = 256;
  localparam int PCS_W = 512;
  localparam int FLIT_W = 2048;
  localparam int BEATS_PER_FLIT = FLIT_W / BEAT_W;
  localparam int WORDS_PER_FLIT = FLIT_W / WORD_W;
  localparam int BUF_ADDR_W = 7;

  // flit fields
  localparam int SEQ_LSB = 0;
  localparam int VC_LSB = 8;
  localparam int SHARED_BIT = 11;
  localparam int CRC_LSB = 2016;

  // flit check value
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // far acknowledgement word
  localparam int ACK_BIT = 0;
  localparam int NAK_BIT = 1;
  localparam int ACK_SEQ_LSB = 8;
  localparam int NAK_SEQ_LSB = 16;

  // status counters
  localparam int COUNT_W = 32;

endpackage
