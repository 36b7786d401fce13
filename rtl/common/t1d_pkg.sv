package t1d_pkg;

  // stripe columns held in the context window
  localparam int WINDOW_COLS = 8;

  // code-block header fields
  localparam int HDR_TAG_LSB = 0;
  localparam int HDR_TAG_W = 16;
  localparam int HDR_BAND_LSB = 16;
  localparam int HDR_BAND_W = 2;
  localparam int HDR_WIDTH_LSB = 18;
  localparam int HDR_WIDTH_W = 6;
  localparam int HDR_HEIGHT_LSB = 24;
  localparam int HDR_HEIGHT_W = 6;
  localparam int HDR_ZERO_LSB = 30;
  localparam int HDR_ZERO_W = 4;
  localparam int HDR_PLANES_LSB = 34;
  localparam int HDR_PLANES_W = 4;
  localparam int HDR_PASSES_LSB = 38;
  localparam int HDR_PASSES_W = 6;
  localparam int HDR_LENGTH_LSB = 44;
  localparam int HDR_LENGTH_W = 11;
  localparam int HDR_RESERVED_LSB = 55;

  // limits
  localparam int MAX_SIDE = 32;
  localparam int MAX_PLANES = 12;
  localparam int MAX_SEGMENT_BYTES = 1024;

  // coefficient beat
  localparam int COEF_W = 20;

  // lane code-bit buffer between byte fetch and the MQ decoder
  localparam int CODE_BUF_W = 32;

  // state word of one stripe column
  localparam int ST_SIG = 0;
  localparam int ST_VISIT = 4;
  localparam int ST_REFINE = 8;
  localparam int ST_SIGN = 12;

  // decoding passes
  localparam logic [1:0] PASS_CLEANUP = 2'd0;
  localparam logic [1:0] PASS_SIGNIFICANCE = 2'd1;
  localparam logic [1:0] PASS_REFINEMENT = 2'd2;

  // context labels
  localparam logic [4:0] CTX_SIGN = 5'd9;
  localparam logic [4:0] CTX_REFINE = 5'd14;
  localparam logic [4:0] CTX_RUN = 5'd17;
  localparam logic [4:0] CTX_UNIFORM = 5'd18;

endpackage
