// Shared sizes, types and register addresses of the hit-map merger.
package hmm_pkg;

  // MODULE GEOMETRY
  localparam int COLUMNS = 8;                  // chip columns, one bank each
  localparam int LINKS = 16;                   // top chips 0 to 7, bottom chips 8 to 15
  localparam int TAG_WIDTH = 5;
  localparam int CHIP_ROW_WIDTH = 4;
  localparam int ROW_WIDTH = 5;                // module row
  localparam int SEGMENT_WIDTH = 3;
  localparam int PIXELS = 16;                  // pixels per segment
  localparam int TOT_WIDTH = 4;
  localparam int WORD_WIDTH = PIXELS * TOT_WIDTH;
  localparam int ADDR_WIDTH = 1 + ROW_WIDTH + SEGMENT_WIDTH;

  // CLUSTERING
  localparam int TABLE_DEPTH = 4;              // runs per bank row at the sustained rate
  localparam int OUTPUT_DEPTH = 16;            // merger output queue

  // TRIGGER DESCRIPTOR
  typedef struct packed {
    logic [TAG_WIDTH-1:0] tag;
    logic mismatch;
    logic discarded;
  } trigger_t;

  // APB ADDRESSES
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_TRIGGERS = 12'h008;
  localparam logic [11:0] ADDR_ERRORS = 12'h00C;
  localparam logic [11:0] ADDR_STALLS = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h484D_4D01;

endpackage
