// Test access port

module rbs_tap
  import rbs_pkg::*;
(
  input  logic                       tck,
  input  logic                       trst_n,
  input  logic                       test_mode,
  input  logic                       tms,
  input  logic                       tdi,
  output logic                       tdo,
  output logic                       mbist_start,
  output logic [NUM_MACROS-1:0]      mbist_mask,
  input  logic                       mbist_busy,
  input  logic                       mbist_done,
  input  logic [NUM_MACROS-1:0]      mbist_fail,
  input  logic [NUM_MACROS-1:0][8:0] mbist_fail_addr,
  input  logic [MBIST_CYCLES_W-1:0]  mbist_cycles
);

  localparam int RESULT_W = NUM_MACROS * 10 + MBIST_CYCLES_W;
  localparam int STATUS_W = RESULT_W + 2;
  localparam int CTRL_W = NUM_MACROS + 1;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  logic                rst_n;
  tap_state_t          state;
  tap_state_t          state_next;
  logic [3:0]          ir;
  logic [3:0]          ir_shift;
  logic [3:0]          ir_next;
  logic [STATUS_W-1:0] dr_shift;
  logic [STATUS_W-1:0] dr_shifted;
  logic [STATUS_W-1:0] dr_capture;
  logic [STATUS_W-1:0] dr_next;
  logic [STATUS_W-1:0] status;
  logic [RESULT_W-1:0] results;
  logic                busy_seen;
  logic                done_seen;
  logic                stale;
  logic                results_valid;
  logic                start_update;

  // Take trst_n into the tck domain
  rbs_reset_sync u_reset_sync (
    .clk(tck),
    .rst_in_n(trst_n),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .mem_block()
  );

  // Follow the TAP state diagram
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Synchronize busy and done from clk_core
  rbs_sync #(
    .WIDTH(2)
  ) u_status_sync (
    .clk(tck),
    .rst_n(rst_n),
    .d({mbist_done, mbist_busy}),
    .q({done_seen, busy_seen})
  );

  // Treat the last results as stale from a new start until done is seen low. The
  // synchronized done lags the core by several tck cycles when clk_core runs slow,
  // and a status read right after the start must not report the last run as done.
  assign start_update = state == UPDATE_DR & ir == IR_MBIST_CTRL & dr_shift[0] & ~mbist_start;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 1'b0;
    end else if (start_update) begin
      stale <= 1'b1;
    end else if (!done_seen) begin
      stale <= 1'b0;
    end
  end

  assign results_valid = done_seen & ~stale;

  // Assemble the status word, passing core data only while it is held
  assign results = {mbist_cycles, mbist_fail_addr, mbist_fail};
  assign status = {results & {RESULT_W{results_valid}}, results_valid, busy_seen | stale};

  // Capture and shift the selected data register, least significant bit first
  always_comb begin
    case (ir)
      IR_IDCODE: dr_capture = STATUS_W'(IDCODE);
      IR_MBIST_CTRL: dr_capture = STATUS_W'({mbist_mask, mbist_start});
      IR_MBIST_STATUS: dr_capture = status;
      default: dr_capture = '0;
    endcase
  end

  always_comb begin
    dr_shifted = {tdi, dr_shift[STATUS_W-1:1]};
    case (ir)
      IR_IDCODE: dr_shifted[31] = tdi;
      IR_MBIST_CTRL: dr_shifted[CTRL_W-1] = tdi;
      IR_MBIST_STATUS: dr_shifted[STATUS_W-1] = tdi;
      default: dr_shifted[0] = tdi;
    endcase
  end

  always_comb begin
    case (state)
      CAPTURE_DR: dr_next = dr_capture;
      SHIFT_DR: dr_next = dr_shifted;
      default: dr_next = dr_shift;
    endcase
  end

  always_comb begin
    case (state)
      CAPTURE_IR: ir_next = IR_CAPTURE;
      SHIFT_IR: ir_next = {tdi, ir_shift[3:1]};
      default: ir_next = ir_shift;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
      ir_shift <= '0;
    end else begin
      dr_shift <= dr_next;
      ir_shift <= ir_next;
    end
  end

  // Load the instruction
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // Load MBIST_CTRL
  // The mask changes only when start is written 0 or rises with it, so the core
  // never sees it move while start is 1.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
      mbist_mask <= '0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start <= 1'b0;
      mbist_mask <= '0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
      mbist_start <= dr_shift[0];
      if (!(mbist_start && dr_shift[0])) begin
        mbist_mask <= dr_shift[CTRL_W-1:1];
      end
    end
  end

  // Drive tdo on the rising edge with the bit that the shift register presents next.
  // The chip's output stage retimes it to the falling edge.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == CAPTURE_IR || state == SHIFT_IR) begin
      tdo <= ir_next[0];
    end else if (state == CAPTURE_DR || state == SHIFT_DR) begin
      tdo <= dr_next[0];
    end
  end

endmodule
