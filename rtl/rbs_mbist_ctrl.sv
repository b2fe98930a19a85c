// MBIST controller

module rbs_mbist_ctrl
  import rbs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic [NUM_MACROS-1:0]      mask,
  output logic                       hold,
  input  logic                       engine_idle,
  output logic                       clear_start,
  output logic [NUM_MACROS-1:0]      bist_enable,
  output logic                       op_valid,
  output logic                       op_write,
  output logic                       op_final,
  output logic                       op_data,
  output logic [8:0]                 op_addr,
  output logic                       op_clear,
  input  logic [NUM_MACROS-1:0]      collar_fail,
  input  logic [NUM_MACROS-1:0][8:0] collar_fail_addr,
  output logic                       busy,
  output logic                       done,
  output logic [MBIST_CYCLES_W-1:0]  cycles,
  output logic [NUM_MACROS-1:0]      fail,
  output logic [NUM_MACROS-1:0][8:0] fail_addr
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    MARCH,
    LEAVE,
    FINISH
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd6;
  localparam logic [2:0] LEAVE_CYCLES = 3'd4;

  state_t                state;
  logic                  start_sync;
  logic                  start_prev;
  logic [1:0]            primed;
  logic                  start_edge;
  logic [NUM_MACROS-1:0] mask_held;
  logic [1:0]            idle_count;
  logic [2:0]            element;
  logic [8:0]            address;
  logic                  step;
  logic [2:0]            wait_count;
  logic                  two_ops;
  logic                  down;
  logic                  write_now;
  logic                  data_now;
  logic                  last_step;
  logic                  last_address;
  logic                  next_down;

  // Synchronize the start level from the TAP
  rbs_sync u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(start),
    .q(start_sync)
  );

  // Detect the rising edge of start
  // A start level that is already 1 when the core reset ends is no edge, so the
  // previous value counts as 1 until the synchronizer has passed the port's level.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= '0;
      start_prev <= 1'b1;
    end else begin
      primed <= {primed[0], 1'b1};
      start_prev <= primed[1] ? start_sync : 1'b1;
    end
  end

  assign start_edge = primed[1] & start_sync & ~start_prev;

  // Decode the March C- element
  always_comb begin
    two_ops = 1'b0;
    down = 1'b0;
    write_now = 1'b0;
    data_now = 1'b0;
    case (element)
      3'd0: begin
        write_now = 1'b1;
      end
      3'd1: begin
        two_ops = 1'b1;
        write_now = step;
        data_now = step;
      end
      3'd2: begin
        two_ops = 1'b1;
        write_now = step;
        data_now = ~step;
      end
      3'd3: begin
        two_ops = 1'b1;
        down = 1'b1;
        write_now = step;
        data_now = step;
      end
      3'd4: begin
        two_ops = 1'b1;
        down = 1'b1;
        write_now = step;
        data_now = ~step;
      end
      // Read zeros in elements 5 and 6
      default: begin
      end
    endcase
  end

  assign last_step = ~two_ops | step;
  assign last_address = down ? address == 9'd0 : &address;
  assign next_down = element == 3'd2 | element == 3'd3;

  // Sequence the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      mask_held <= '0;
      idle_count <= '0;
      element <= '0;
      address <= '0;
      step <= 1'b0;
      wait_count <= '0;
      hold <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      clear_start <= 1'b0;
      cycles <= '0;
      bist_enable <= '0;
      op_valid <= 1'b0;
      op_write <= 1'b0;
      op_final <= 1'b0;
      op_data <= 1'b0;
      op_addr <= '0;
      op_clear <= 1'b0;
    end else begin
      op_valid <= 1'b0;
      op_clear <= 1'b0;
      clear_start <= 1'b0;

      // Count from the first March cycle to done
      if (state == MARCH || state == LEAVE || state == FINISH) begin
        cycles <= cycles + 1'b1;
      end

      case (state)
        IDLE: begin
          if (start_edge) begin
            state <= DRAIN;
            mask_held <= mask;
            idle_count <= '0;
            hold <= 1'b1;
            busy <= 1'b1;
            done <= 1'b0;
          end
        end

        // Wait for four idle cycles in a row, since the units report idle from registers
        DRAIN: begin
          if (!engine_idle) begin
            idle_count <= '0;
          end else if (idle_count != 2'd3) begin
            idle_count <= idle_count + 1'b1;
          end else begin
            state <= MARCH;
            bist_enable <= mask_held;
            op_clear <= 1'b1;
            cycles <= '0;
            element <= '0;
            address <= '0;
            step <= 1'b0;
          end
        end

        // Issue one operation a cycle
        MARCH: begin
          op_valid <= 1'b1;
          op_write <= write_now;
          op_final <= element == LAST_ELEMENT;
          op_data <= data_now;
          op_addr <= address;
          if (!last_step) begin
            step <= 1'b1;
          end else begin
            step <= 1'b0;
            if (!last_address) begin
              address <= down ? address - 1'b1 : address + 1'b1;
            end else if (element != LAST_ELEMENT) begin
              element <= element + 1'b1;
              address <= next_down ? 9'd511 : 9'd0;
            end else begin
              state <= LEAVE;
              wait_count <= '0;
            end
          end
        end

        // Drop the BIST enables between idle cycles and let the last compare settle
        LEAVE: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 3'd1) begin
            bist_enable <= '0;
          end
          if (wait_count == LEAVE_CYCLES) begin
            state <= FINISH;
            clear_start <= 1'b1;
          end
        end

        FINISH: begin
          state <= IDLE;
          hold <= 1'b0;
          busy <= 1'b0;
          done <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The collars hold the results from the end of the March until the next run
  assign fail = collar_fail;
  assign fail_addr = collar_fail_addr;

endmodule
