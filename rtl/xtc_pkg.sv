// Ophiuroid-XTC package

package xtc_pkg;

  // Lane count of the build
`ifdef XTC_ONE_LANE
  localparam int LANES = 1;
`else
  localparam int LANES = 2;
`endif

  // Beat counters count to W / LANES
  localparam int BEAT_BITS = LANES == 1 ? 11 : 10;

  // Line numbers reach node row 11 at every sy, which starts at line 5,632 at sy = 9. After 8,191 they go on from
  // 8,176, which stays on row 11 and keeps the line parity and the low four bits that match a slot to its line.
  localparam int LINE_BITS = 13;
  localparam logic [LINE_BITS-1:0] LINE_LAST = '1;
  localparam logic [LINE_BITS-1:0] LINE_REPEAT = LINE_LAST - LINE_BITS'(15);

  // Column phases of the Bayer pattern
  localparam int PHASES = 2;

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
