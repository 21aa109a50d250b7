// JTAG test access port of the debug port with the DPACC and APACC scan chains.
module probe_jtag #(
  parameter logic [31:0] IDCODE = 32'h5D70_0477
) (
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tdo_oe,
  input  logic pending,
  input  logic [31:0] result,
  output logic cmd_valid,
  output logic cmd_ap,
  output logic cmd_read,
  output logic [1:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  output logic wait_answer
);

  // INSTRUCTIONS
  localparam logic [3:0] IR_DPACC = 4'hA;
  localparam logic [3:0] IR_APACC = 4'hB;
  localparam logic [3:0] IR_IDCODE = 4'hE;

  // ACCESS ACKNOWLEDGE
  localparam logic [2:0] ACK_OK_FAULT = 3'b010;
  localparam logic [2:0] ACK_WAIT = 3'b001;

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

  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] ir;
  logic [3:0] ir_shift;
  logic [3:0] ir_shift_next;
  logic [34:0] dr;
  logic [34:0] dr_next;
  logic access_scan;
  logic waited;

  assign access_scan = (ir == IR_DPACC) | (ir == IR_APACC);

  // TAP CONTROLLER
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
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // DATA REGISTERS
  // The access chains capture the previous result with the acknowledge in the low three bits.
  always_comb begin
    dr_next = dr;
    if (state == CAPTURE_DR) begin
      if (access_scan) begin
        dr_next = {result, pending ? ACK_WAIT : ACK_OK_FAULT};
      end else if (ir == IR_IDCODE) begin
        dr_next = {3'b000, IDCODE};
      end else begin
        dr_next = '0;
      end
    end else if (state == SHIFT_DR) begin
      if (access_scan) begin
        dr_next = {tdi, dr[34:1]};
      end else if (ir == IR_IDCODE) begin
        dr_next = {3'b000, tdi, dr[31:1]};
      end else begin
        dr_next = {34'd0, tdi};
      end
    end
  end

  // INSTRUCTION REGISTER
  always_comb begin
    ir_shift_next = ir_shift;
    if (state == CAPTURE_IR) begin
      ir_shift_next = 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift_next = {tdi, ir_shift[3:1]};
    end
  end

  // REGISTERS
  // TDO is registered on the rising edge and is sampled by the probe on the next rising edge.
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      state <= TEST_LOGIC_RESET;
      ir <= IR_IDCODE;
      ir_shift <= '0;
      dr <= '0;
      waited <= 1'b0;
      tdo <= 1'b0;
      tdo_oe <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_ap <= 1'b0;
      cmd_read <= 1'b0;
      cmd_addr <= '0;
      cmd_wdata <= '0;
      wait_answer <= 1'b0;
    end else begin
      state <= state_next;
      ir_shift <= ir_shift_next;
      dr <= dr_next;
      cmd_valid <= 1'b0;

      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end

      // A scan that captured WAIT is ignored at its update.
      if (state == CAPTURE_DR && access_scan) begin
        waited <= pending;
      end
      wait_answer <= (state == CAPTURE_DR) & access_scan & pending;

      if (state == UPDATE_DR && access_scan && !waited) begin
        cmd_valid <= 1'b1;
        cmd_ap <= (ir == IR_APACC);
        cmd_read <= dr[0];
        cmd_addr <= dr[2:1];
        cmd_wdata <= dr[34:3];
      end

      tdo <= (state_next == SHIFT_IR) ? ir_shift_next[0] : dr_next[0];
      tdo_oe <= (state_next == SHIFT_IR) | (state_next == SHIFT_DR);
    end
  end

endmodule
