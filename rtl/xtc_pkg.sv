// Ophiuroid-XTC package

package xtc_pkg;

  // lane count, 2 in this build
  localparam int LANES = 2;

  localparam int RAW_BITS = 12;
  localparam int EST_BITS = 14;
  localparam int CODE_BITS = 7;
  localparam int COEFF_BITS = 9;
  localparam int NODE_BITS = 256;

  // cycles from node_gnt to node_valid
  localparam int FETCH_LATENCY = 3;

  // RAM numbers in the BIST mask
  localparam int RAM_COUNT = 9;

  typedef struct packed {
    logic [10:0] width;
    logic [2:0]  sx;
    logic [3:0]  sy;
    logic [7:0]  gain3;
    logic [7:0]  gain2;
    logic [7:0]  gain1;
  } settings_t;

  // BIST port of every RAM wrapper
  typedef struct packed {
    logic       active;
    logic       clear;
    logic       enable;
    logic       write;
    logic [7:0] addr;
    logic       data;
    logic       check;
    logic       expect_one;
  } bist_port_t;

endpackage
