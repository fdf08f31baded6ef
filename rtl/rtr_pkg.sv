package rtr_pkg;

  // port numbering
  localparam int NPORTS = 7;
  localparam int NFAB = 6;
  localparam int LOCAL = 6;
  localparam int NVC = 2;

  // packet sizes
  localparam int WORDS_MIN = 8;
  localparam int WORDS_MAX = 40;
  localparam int NBANKS = 8;
  localparam int BANK_ROWS = 256;

  // word 0 fields
  localparam int W0_DEST_LSB = 0;
  localparam int W0_PRIO = 15;
  localparam int W0_SENDER_LSB = 16;
  localparam int W0_SEQ = 31;

  // word 1 fields
  localparam int W1_LENGTH_LSB = 0;
  localparam int W1_CREDITS_LSB = 6;
  localparam int W1_HOPS_LSB = 10;
  localparam int W1_EJECT = 15;
  localparam int W1_SUSPECT = 16;

  typedef logic [4:0] coord_t;
  typedef logic [14:0] node_t;

endpackage
