package abacus_pkg;

  // sizes
  localparam int FLIT_W = 128;
  localparam int NUM_LINKS = 6;
  localparam int NUM_PORTS = 7;
  localparam int SLOTS = 7;
  localparam int MAX_LEN = 9;

  // allocator reservations, in cycles
  localparam int WAIT_LIMIT = 32;
  localparam int HOLD_LIMIT = 64;
  localparam int HOLD_DOUBLINGS = 1;
  localparam int COOLING = 64;

  // port numbers, inputs and outputs alike
  localparam int PORT_XP = 0;
  localparam int PORT_XN = 1;
  localparam int PORT_YP = 2;
  localparam int PORT_YN = 3;
  localparam int PORT_ZP = 4;
  localparam int PORT_ZN = 5;
  localparam int PORT_LOCAL = 6;

  // flit types
  localparam logic [1:0] TYPE_BODY = 2'b00;
  localparam logic [1:0] TYPE_HEAD = 2'b01;
  localparam logic [1:0] TYPE_TAIL = 2'b10;

  // head flit fields
  localparam int DEST_LSB = 0;
  localparam int INTER_LSB = 8;
  localparam int SRC_LSB = 16;
  localparam int SEQ_LSB = 24;
  localparam int LEN_LSB = 40;

  // node address fields
  localparam int X_LSB = 0;
  localparam int Y_LSB = 3;
  localparam int Z_LSB = 6;

endpackage
