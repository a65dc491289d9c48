// Test access port driver

module xtc_tb_tap_agent
  import xtc_tb_pkg::*;
(
  input logic tck,
  input logic trst_n,
  input logic armed,
  output logic tms,
  output logic tdi,
  input logic tdo
);

  typedef enum int {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state = RESET;
  int errors = 0;
  longint edge_count = 0;
  realtime last_update_time = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL: TAP at edge %0d: %s", edge_count, message);
  endfunction

  function automatic tap_state_t next_state(tap_state_t current, bit mode);
    case (current)
      RESET: return mode ? RESET : IDLE;
      IDLE: return mode ? SELECT_DR : IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : IDLE;
      SELECT_IR: return mode ? RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : IDLE;
    endcase
  endfunction

  initial begin
    tms = 1;
    tdi = 0;
  end

  always @(posedge tck) edge_count <= edge_count + 1;

  // Follow the controller through a reset
  always @(negedge tck) if (!trst_n) state <= RESET;

  // One TCK cycle: read tdo as the next rising edge will, then drive tms and tdi for that edge
  task automatic step(bit mode, bit data, output bit sampled);
    @(negedge tck);
    if (armed && $isunknown(tdo)) fail("tdo is unknown");
    sampled = tdo;
    if (armed && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0)
      fail($sformatf("tdo is %b outside Shift-IR and Shift-DR (state %s)", tdo, state.name()));
    tms <= mode;
    tdi <= data;
    state = next_state(state, mode);
    if (state == UPDATE_DR || state == UPDATE_IR) last_update_time = $realtime;
  endtask

  task automatic idle(int cycles);
    bit ignored;
    repeat (cycles) step(0, 0, ignored);
  endtask

  // Five ones reach Test-Logic-Reset from any state, then a zero to Run-Test/Idle
  task automatic reset_by_tms();
    bit ignored;
    repeat (5) step(1, 0, ignored);
    step(0, 0, ignored);
  endtask

  task automatic scan_ir(bit [3:0] instruction, output bit [3:0] captured);
    bit ignored;
    if (state != IDLE) fail($sformatf("IR scan starts in %s", state.name()));
    step(1, 0, ignored);
    step(1, 0, ignored);
    step(0, 0, ignored);
    step(0, 0, ignored);
    for (int n = 0; n < 4; n++) step(n == 3, instruction[n], captured[n]);
    step(1, 0, ignored);
    step(0, 0, ignored);
  endtask

  task automatic scan_dr(bit [31:0] value, int length, output bit [31:0] captured);
    bit ignored;
    captured = 0;
    if (state != IDLE) fail($sformatf("DR scan starts in %s", state.name()));
    step(1, 0, ignored);
    step(0, 0, ignored);
    step(0, 0, ignored);
    for (int n = 0; n < length; n++) step(n == length - 1, value[n], captured[n]);
    step(1, 0, ignored);
    step(0, 0, ignored);
  endtask

endmodule
