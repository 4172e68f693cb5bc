// Shared sizes of the code-region proposal engine.
package crp_pkg;

  // SIZING
  localparam int GRIDS = 4;                 // tile grids per face, 1 to 4
  localparam int FACES = 4;

  // PIXEL GEOMETRY
  localparam int MAX_WIDTH = 16384;         // pixels per line
  localparam int MAX_TILES = MAX_WIDTH / 64;
  localparam int MAX_LINES = 32768;         // lines per frame
  localparam int CELL_X_BITS = 9;           // lattice column
  localparam int CELL_Y_BITS = 10;          // lattice row
  localparam int TILE_X_BITS = 8;
  localparam int TILE_Y_BITS = 9;

  // TILE RESULT
  localparam int CLASS_BITS = 2;
  localparam int ANGLE_BITS = 4;
  localparam int SCORE_BITS = 6;
  localparam int CELL_BITS = CLASS_BITS + ANGLE_BITS + SCORE_BITS;

  // CLASS CODES
  localparam logic [1:0] CLASS_NONE = 2'd0;
  localparam logic [1:0] CLASS_BAR = 2'd1;
  localparam logic [1:0] CLASS_MATRIX = 2'd2;

  // REGISTER BUS
  localparam int REG_ADDR_BITS = 8;
  localparam int REG_DATA_BITS = 32;

  // BOX TABLE
  localparam int BOX_ENTRIES = 256;
  localparam int BOXES_KEPT = 32;

endpackage
