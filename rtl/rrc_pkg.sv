package rrc_pkg;

  // slice sizing
  localparam int LANES = 12;
  localparam int WORD_VALUES = 12;
  localparam int WORD_CYCLES = WORD_VALUES / LANES;
  localparam int SLICES = 4;
  localparam int SLOTS = 3;
  localparam int BANKS = 3;

  // value widths
  localparam int LLR_W = 5;
  localparam int WGT_W = 6;
  localparam int CMB_W = 6;
  localparam int APP_W = 7;
  localparam int EXT_W = 5;
  localparam int PROD_W = 11;
  localparam int SUM_W = 13;
  localparam int CNT_W = 14;
  localparam int DSUM_W = 16;

  // storage
  localparam int WORDS = 768;
  localparam int WORD_ADDR_W = 10;
  localparam int MACRO_DEPTH = 256;
  localparam int MACRO_ADDR_W = 8;
  localparam int MACRO_BITS = 64;
  localparam int WORD_BITS = WORD_VALUES * LLR_W;

  // pass lengths in beats
  localparam int CAPTURE_BEATS = 2304;
  localparam int DECODER_BEATS = 768;

  // block interface widths
  localparam int DET_W = 80;
  localparam int DEC_LLR_W = 288;
  localparam int DEC_APP_W = 336;

  // slice interface widths
  localparam int GROUP_W = 4 * LLR_W;
  localparam int SLICE_CMB_W = WORD_VALUES * CMB_W;
  localparam int SLICE_APP_W = WORD_VALUES * APP_W;
  localparam int SLICE_CNT_W = SLOTS * CNT_W;

  // slice port-to-port latencies in cycles
  localparam int SLICE_CMB_LATENCY = (LANES == 12) ? 7 : 8;
  localparam int SLICE_PRI_LATENCY = 5;

  // scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CLK_CHAINS = 4;
  localparam int TOP_CFG_CHAINS = 1;
  localparam int CHAINS = SLICES * SLICE_CHAINS + TOP_CLK_CHAINS + TOP_CFG_CHAINS;

  // commands
  localparam logic [2:0] OP_NEW_SECTOR = 3'd1;
  localparam logic [2:0] OP_CAPTURE = 3'd2;
  localparam logic [2:0] OP_COMBINE = 3'd3;
  localparam logic [2:0] OP_EXTRINSIC = 3'd4;
  localparam logic [2:0] OP_UPDATE = 3'd5;
  localparam logic [2:0] OP_WRITE_WEIGHT = 3'd6;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_COMMAND = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_INIT_WEIGHT = 12'h00c;
  localparam logic [11:0] REG_UPDATE = 12'h010;
  localparam logic [11:0] REG_WEIGHT0 = 12'h014;
  localparam logic [11:0] REG_WEIGHT1 = 12'h018;
  localparam logic [11:0] REG_WEIGHT2 = 12'h01c;
  localparam logic [11:0] REG_COUNT0 = 12'h020;
  localparam logic [11:0] REG_COUNT1 = 12'h024;
  localparam logic [11:0] REG_COUNT2 = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h5252_4301;
  localparam logic [5:0] INIT_WEIGHT_DEFAULT = 6'd32;
  localparam logic [7:0] SLOPE_DEFAULT = 8'd16;
  localparam logic [5:0] FLOOR_DEFAULT = 6'd4;

endpackage
