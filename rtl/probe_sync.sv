// Four-phase crossing of one AP register access between the probe clock and the core clock.
module probe_sync (
  // PROBE SIDE
  input  logic probe_clk,
  input  logic probe_rst,
  input  logic p_valid,
  input  logic [3:0] p_ap,
  input  logic [7:0] p_addr,
  input  logic p_write,
  input  logic [31:0] p_wdata,
  input  logic p_rdbuff,
  output logic p_done,
  output logic [31:0] p_rdata,
  output logic p_err,

  // CORE SIDE
  input  logic core_clk,
  input  logic core_rst,
  input  logic host_en,
  output logic c_valid,
  output logic [3:0] c_ap,
  output logic [7:0] c_addr,
  output logic c_write,
  output logic [31:0] c_wdata,
  output logic c_rdbuff,
  input  logic c_done,
  input  logic [31:0] c_rdata,
  input  logic c_err,
  output logic wake,
  output logic probe_in_reset
);

  typedef enum logic [2:0] {
    P_IDLE,
    P_REQUEST,
    P_SETTLE1,
    P_SETTLE2,
    P_CHECK
  } probe_state_t;

  typedef enum logic [2:0] {
    C_WAIT_LOW,
    C_IDLE,
    C_HOLD1,
    C_HOLD2,
    C_HOLD3,
    C_HANDOFF,
    C_BUSY,
    C_ACK
  } core_state_t;

  probe_state_t probe_state;
  core_state_t core_state;

  // HANDSHAKE WIRES
  logic request;          // probe to core
  logic acknowledge;      // core to probe
  logic core_notice;      // core reset seen, core to probe
  logic notice_ack;       // probe to core
  logic request_sync;
  logic acknowledge_sync;
  logic core_notice_sync;
  logic notice_ack_sync;
  logic notice_done;      // this reset's notice was raised and acknowledged

  // PROBE HOLD REGISTERS
  logic queued;
  logic [3:0] hold_ap;
  logic [7:0] hold_addr;
  logic hold_write;
  logic [31:0] hold_wdata;
  logic hold_rdbuff;
  logic [31:0] capture_rdata;
  logic capture_err;

  // CORE HOLD REGISTERS
  logic [31:0] result_rdata;
  logic result_err;

  // SYNCHRONIZERS
  sync_2ff u_request_sync (
    .clk(core_clk),
    .d(request),
    .q(request_sync)
  );

  sync_2ff u_notice_ack_sync (
    .clk(core_clk),
    .d(notice_ack),
    .q(notice_ack_sync)
  );

  sync_2ff u_probe_reset_sync (
    .clk(core_clk),
    .d(probe_rst),
    .q(probe_in_reset)
  );

  sync_2ff u_acknowledge_sync (
    .clk(probe_clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  sync_2ff u_core_notice_sync (
    .clk(probe_clk),
    .d(core_notice),
    .q(core_notice_sync)
  );

  // PROBE SIDE
  // A core reset drops the pending request with an error. The notice is checked three cycles after the
  // result is taken, so that a reset which cleared the result during the capture has passed both
  // synchronizer stages by then. The notice stays high until acknowledged, so one check is enough.
  always_ff @(posedge probe_clk) begin
    if (probe_rst) begin
      probe_state <= P_IDLE;
      request <= 1'b0;
      notice_ack <= 1'b0;
      queued <= 1'b0;
      hold_ap <= '0;
      hold_addr <= '0;
      hold_write <= 1'b0;
      hold_wdata <= '0;
      hold_rdbuff <= 1'b0;
      capture_rdata <= '0;
      capture_err <= 1'b0;
      p_done <= 1'b0;
      p_rdata <= '0;
      p_err <= 1'b0;
    end else begin
      notice_ack <= core_notice_sync;
      p_done <= 1'b0;

      if (p_valid) begin
        queued <= 1'b1;
        hold_ap <= p_ap;
        hold_addr <= p_addr;
        hold_write <= p_write;
        hold_wdata <= p_wdata;
        hold_rdbuff <= p_rdbuff;
      end

      case (probe_state)
        P_IDLE: begin
          if (queued && !acknowledge_sync && !core_notice_sync && !notice_ack) begin
            queued <= 1'b0;
            request <= 1'b1;
            probe_state <= P_REQUEST;
          end
        end

        P_REQUEST: begin
          if (core_notice_sync) begin
            request <= 1'b0;
            p_done <= 1'b1;
            p_rdata <= '0;
            p_err <= 1'b1;
            probe_state <= P_IDLE;
          end else if (acknowledge_sync) begin
            capture_rdata <= result_rdata;
            capture_err <= result_err;
            probe_state <= P_SETTLE1;
          end
        end

        P_SETTLE1: begin
          request <= 1'b0;
          probe_state <= P_SETTLE2;
        end

        P_SETTLE2: begin
          probe_state <= P_CHECK;
        end

        default: begin
          request <= 1'b0;
          p_done <= 1'b1;
          p_rdata <= core_notice_sync ? '0 : capture_rdata;
          p_err <= core_notice_sync | capture_err;
          probe_state <= P_IDLE;
        end
      endcase
    end
  end

  // CORE SIDE
  // The request is taken only after it has stayed high for three more cycles, because a probe reset
  // clears the hold registers on the edge that drops the request. The last check sees the request
  // after that edge has passed both synchronizer stages.
  // The reset notice keeps a four-phase handshake across resets. It rises, in or after a reset, only once
  // the probe side has withdrawn its acknowledge of the last notice, and falls only on an acknowledge of that
  // rise. So the probe side sees every notice, and no acknowledge of an earlier one ends the wait.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_state <= C_WAIT_LOW;
      acknowledge <= 1'b0;
      notice_done <= 1'b0;
      core_notice <= core_notice | ~notice_ack_sync;
      c_ap <= '0;
      c_addr <= '0;
      c_write <= 1'b0;
      c_wdata <= '0;
      c_rdbuff <= 1'b0;
      result_rdata <= '0;
      result_err <= 1'b0;
    end else begin
      if (!notice_done) begin
        if (!notice_ack_sync) begin
          core_notice <= 1'b1;
        end else if (core_notice) begin
          core_notice <= 1'b0;
          notice_done <= 1'b1;
        end
      end

      case (core_state)
        // A request raised before the probe side saw the notice is answered there with an error. It falls
        // no later than the notice acknowledge rises, so the wait ends once the notice is acknowledged.
        C_WAIT_LOW: begin
          if (notice_done && !request_sync) begin
            core_state <= C_IDLE;
          end
        end

        C_IDLE: begin
          if (request_sync) begin
            c_ap <= hold_ap;
            c_addr <= hold_addr;
            c_write <= hold_write;
            c_wdata <= hold_wdata;
            c_rdbuff <= hold_rdbuff;
            core_state <= C_HOLD1;
          end
        end

        C_HOLD1: begin
          core_state <= request_sync ? C_HOLD2 : C_IDLE;
        end

        C_HOLD2: begin
          core_state <= request_sync ? C_HOLD3 : C_IDLE;
        end

        C_HOLD3: begin
          core_state <= request_sync ? C_HANDOFF : C_IDLE;
        end

        C_HANDOFF: begin
          if (host_en) begin
            core_state <= C_BUSY;
          end
        end

        C_BUSY: begin
          if (c_done) begin
            result_rdata <= c_rdata;
            result_err <= c_err;
            acknowledge <= 1'b1;
            core_state <= C_ACK;
          end
        end

        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            core_state <= C_IDLE;
          end
        end
      endcase
    end
  end

  assign c_valid = (core_state == C_HANDOFF) & host_en;

  // WAKE
  assign wake = ((core_state == C_IDLE) & request_sync)
              | (core_state == C_HOLD1)
              | (core_state == C_HOLD2)
              | (core_state == C_HOLD3)
              | (core_state == C_HANDOFF)
              | (core_state == C_BUSY);

endmodule
