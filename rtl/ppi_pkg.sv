// Leuser-PPI shared definitions

package ppi_pkg;

  // image geometry
  localparam int IMAGE_BITS = 9;
  localparam int PIXEL_BITS = 4;
  localparam int SAMPLE_BITS = 8;
  localparam int SPOKE_SAMPLES = 2048;
  localparam int SAMPLE_INDEX_BITS = 11;
  localparam int SPOKE_WORDS = 512;
  localparam int SPOKE_ADDR_BITS = 9;
  localparam int HEADER_BEATS = 4;

  // partition memory
  localparam int BANKS = 4;
  localparam int BANK_MACROS = 4;
  localparam int WORD_NIBBLES = 16;
  localparam int WORD_BITS = 64;
  localparam int MACRO_ADDR_BITS = 10;
  localparam int TAG_BITS = 12;
  localparam int PORT_CREDITS = 4;
  localparam int UPDATE_CREDITS = 8;

  // angles: 65,536 counts a revolution
  localparam int ANGLE_BITS = 16;

  // sine and cosine: signed, 16 fraction bits
  localparam int TRIG_BITS = 18;

  // walker accumulators: signed screen pixels, 16 fraction bits
  localparam int ACC_BITS = 28;
  localparam int ACC_FRACTION = 16;

  // scan chains
  localparam int BANK_SCAN_CHAINS = 2;
  localparam int TOP_OWN_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = TOP_OWN_SCAN_CHAINS + BANKS * BANK_SCAN_CHAINS;

  // sweep operations on swp_op
  localparam logic [1:0] SWP_DECAY = 2'd0;
  localparam logic [1:0] SWP_CLEAR_NIBBLES = 2'd1;
  localparam logic [1:0] SWP_CLEAR_WORDS = 2'd2;

  // register ring
  localparam logic [7:0] RING_NODE = 8'h50;
  localparam logic [7:0] RING_RESPONSE = 8'h80;
  localparam int RING_FRAME_BYTES = 7;
  localparam logic [7:0] RING_STATUS_REQUEST = 8'h00;
  localparam logic [7:0] RING_STATUS_OK = 8'h01;
  localparam logic [7:0] RING_STATUS_ERROR = 8'h02;

  // register addresses
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_COMMIT = 7'h02;
  localparam logic [6:0] REG_ORIGIN = 7'h03;
  localparam logic [6:0] REG_OFFSET = 7'h04;
  localparam logic [6:0] REG_TRANSLATION = 7'h05;
  localparam logic [6:0] REG_RANGE_STEP = 7'h06;
  localparam logic [6:0] REG_GAP = 7'h07;
  localparam logic [6:0] REG_INTENSITY = 7'h08;
  localparam logic [6:0] REG_DECAY = 7'h09;
  localparam logic [6:0] REG_STATUS = 7'h0A;
  localparam logic [6:0] REG_SPOKE_COUNT = 7'h0B;
  localparam logic [6:0] REG_DROP_COUNT = 7'h0C;
  localparam logic [6:0] REG_SPOKE_CYCLES = 7'h0D;

  localparam logic [31:0] ID_VALUE = 32'h5050_4901;

endpackage
