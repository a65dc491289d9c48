// Test access port

module xtc_tap
  import xtc_pkg::*;
(
  input  logic                 tck,
  input  logic                 reset,
  input  logic                 tms,
  input  logic                 tdi,
  output logic                 tdo,

  // MBIST register to and from the core
  output logic                 bist_run,
  output logic [RAM_COUNT-1:0] bist_mask,
  input  logic                 bist_done,
  input  logic [RAM_COUNT-1:0] bist_fail
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A7C_0001;
  localparam int MBIST_BITS = RAM_COUNT + 1;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'd0,
    RUN_TEST_IDLE    = 4'd1,
    SELECT_DR        = 4'd2,
    CAPTURE_DR       = 4'd3,
    SHIFT_DR         = 4'd4,
    EXIT1_DR         = 4'd5,
    PAUSE_DR         = 4'd6,
    EXIT2_DR         = 4'd7,
    UPDATE_DR        = 4'd8,
    SELECT_IR        = 4'd9,
    CAPTURE_IR       = 4'd10,
    SHIFT_IR         = 4'd11,
    EXIT1_IR         = 4'd12,
    PAUSE_IR         = 4'd13,
    EXIT2_IR         = 4'd14,
    UPDATE_IR        = 4'd15
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [3:0]  ir_next;
  logic [31:0] dr_shift;
  logic [31:0] dr_next;
  logic        bist_done_sync;

  xtc_sync u_sync_bist_done (
    .clk (tck),
    .d   (bist_done),
    .q   (bist_done_sync)
  );

  // Controller state
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck) begin
    if (reset)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // Instruction register
  always_comb begin
    ir_next = ir_shift;
    if (state == CAPTURE_IR)
      ir_next = IR_IDCODE;
    else if (state == SHIFT_IR)
      ir_next = {tdi, ir_shift[3:1]};
  end

  always_ff @(posedge tck) begin
    ir_shift <= ir_next;
  end

  always_ff @(posedge tck) begin
    if (reset || state == TEST_LOGIC_RESET)
      instruction <= IR_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  // Data registers share one shift register, shifted in at the selected length
  always_comb begin
    dr_next = dr_shift;
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: dr_next = IDCODE_VALUE;
        IR_MBIST:  dr_next = {{(32 - MBIST_BITS){1'b0}}, bist_done_sync ? bist_fail : {RAM_COUNT{1'b0}}, bist_done_sync};
        default:   dr_next = '0;
      endcase
    end
    else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: dr_next = {tdi, dr_shift[31:1]};
        IR_MBIST:  dr_next[MBIST_BITS-1:0] = {tdi, dr_shift[MBIST_BITS-1:1]};
        default:   dr_next[0] = tdi;
      endcase
    end
  end

  always_ff @(posedge tck) begin
    dr_shift <= dr_next;
  end

  // MBIST run, cleared in Test-Logic-Reset
  always_ff @(posedge tck) begin
    if (reset || state == TEST_LOGIC_RESET)
      bist_run <= 1'b0;
    else if (state == UPDATE_DR && instruction == IR_MBIST)
      bist_run <= dr_shift[0];
  end

  // Keep the mask over a TAP reset, because the core can still copy it while its synchronized run reads high. Every
  // update that raises run writes the mask too.
  always_ff @(posedge tck) begin
    if (state == UPDATE_DR && instruction == IR_MBIST)
      bist_mask <= dr_shift[MBIST_BITS-1:1];
  end

  // Drive tdo from a rising-edge register, low outside the shift states
  always_ff @(posedge tck) begin
    if (reset)
      tdo <= 1'b0;
    else if (state_next == SHIFT_DR)
      tdo <= dr_next[0];
    else if (state_next == SHIFT_IR)
      tdo <= ir_next[0];
    else
      tdo <= 1'b0;
  end

endmodule
