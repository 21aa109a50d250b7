// Register port on the configuration clock, with the registers themselves kept on the core clock.
module cfg_regs
  import sines_pkg::*;
#(
  parameter int OUTSTANDING = 16
) (
  // CLOCKS AND RESETS
  input  logic cfg_clk,
  input  logic cfg_rst,
  input  logic clk_free,
  input  logic clk,
  input  logic core_rst,
  input  logic host_en,
  input  logic scan_en,

  // REGISTER PORT
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic cfg_err,

  // CONTROLS
  output logic sdevice_en,
  output logic dbg_en,
  output logic ctrl_load,            // CTRL written in the cycle before
  output logic [15:0] rsp_timeout,
  output logic [15:0] dead_timeout,

  // STATUS AND ERROR COUNTS
  input  logic [NUM_DIES-1:0] die_up,
  input  logic probe_in_reset,
  input  logic fab_in_reset,
  input  logic [NUM_LINKS-1:0][15:0] link_crc_errors,
  input  logic [NUM_LINKS-1:0][15:0] link_replays,
  input  logic [15:0] discards,
  input  logic [15:0] stray_responses,
  input  logic [15:0] timeouts,
  input  logic [15:0] dl_errors,
  output logic wake
);

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_RSP_TIMEOUT = 8'h0C;
  localparam logic [7:0] REG_DEAD_TIMEOUT = 8'h10;
  localparam logic [7:0] REG_OUTSTANDING = 8'h14;
  localparam logic [7:0] REG_ERR_COUNT = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h5344_0100;

  typedef enum logic [2:0] {
    G_WAIT_LOW,
    G_IDLE,
    G_REQUEST,
    G_SETTLE1,
    G_SETTLE2,
    G_CHECK,
    G_RESPOND
  } cfg_state_t;

  typedef enum logic [2:0] {
    C_WAIT_LOW,
    C_IDLE,
    C_HOLD1,
    C_HOLD2,
    C_HOLD3,
    C_ACCESS,
    C_ACK
  } core_state_t;

  cfg_state_t cfg_state;
  core_state_t core_state;

  // HANDSHAKE WIRES
  logic request;          // cfg to core
  logic acknowledge;      // core to cfg
  logic core_notice;      // core reset seen, core to cfg
  logic notice_ack;       // cfg to core
  logic request_sync;
  logic acknowledge_sync;
  logic core_notice_sync;
  logic notice_ack_sync;
  logic notice_done;      // this reset's notice was raised and acknowledged

  // CFG SIDE REGISTERS
  logic cfg_gclk;
  logic cfg_enable;
  logic req_in;
  logic hold_write;
  logic [7:0] hold_addr;
  logic [15:0] hold_wdata;       // no register holds more than 16 bits
  logic [31:0] capture_rdata;
  logic capture_err;

  // CORE SIDE REGISTERS
  logic access_write;
  logic [7:0] access_addr;
  logic [15:0] access_wdata;
  logic [31:0] result_rdata;
  logic result_err;
  logic access_now;
  logic [1:0] settle;                // host cycles before the access, for the count pipeline
  logic [31:0] read_value;
  logic read_error;

  // SYNCHRONIZERS
  sync_2ff u_request_sync (
    .clk(clk_free),
    .d(request),
    .q(request_sync)
  );

  sync_2ff u_notice_ack_sync (
    .clk(clk_free),
    .d(notice_ack),
    .q(notice_ack_sync)
  );

  sync_2ff u_acknowledge_sync (
    .clk(cfg_clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  sync_2ff u_core_notice_sync (
    .clk(cfg_clk),
    .d(core_notice),
    .q(core_notice_sync)
  );

  // CFG SIDE CLOCK GATE
  // The request register has no reset and samples through a cfg reset, so that a request dropped
  // during the reset is seen low and one held through it is not taken again.
  always_ff @(posedge cfg_clk) begin
    req_in <= cfg_req;
  end

  assign cfg_enable = cfg_rst | req_in | cfg_ack | (cfg_state != G_IDLE)
                    | acknowledge_sync | core_notice_sync | notice_ack;

  clock_gate u_cfg_gate (
    .clk(cfg_clk),
    .en(cfg_enable),
    .test_en(scan_en),
    .gclk(cfg_gclk)
  );

  // CFG SIDE
  // A core reset answers the pending request with an error. The notice is checked three cycles after
  // the result is taken, so that a reset which cleared the result during the capture has passed both
  // synchronizer stages by then. The notice stays high until acknowledged, so one check is enough.
  // A request seen low in the last cycle of the reset was dropped by the requester, so one raised after the
  // reset is new and is served.
  always_ff @(posedge cfg_gclk) begin
    if (cfg_rst) begin
      cfg_state <= req_in ? G_WAIT_LOW : G_IDLE;
      request <= 1'b0;
      notice_ack <= 1'b0;
      hold_write <= 1'b0;
      hold_addr <= '0;
      hold_wdata <= '0;
      capture_rdata <= '0;
      capture_err <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      cfg_err <= 1'b0;
    end else begin
      notice_ack <= core_notice_sync;

      case (cfg_state)
        G_WAIT_LOW: begin
          if (!req_in) begin
            cfg_state <= G_IDLE;
          end
        end

        G_IDLE: begin
          if (req_in && !acknowledge_sync && !core_notice_sync && !notice_ack) begin
            hold_write <= cfg_write;
            hold_addr <= cfg_addr;
            hold_wdata <= cfg_wdata[15:0];
            request <= 1'b1;
            cfg_state <= G_REQUEST;
          end
        end

        G_REQUEST: begin
          if (core_notice_sync) begin
            request <= 1'b0;
            cfg_ack <= 1'b1;
            cfg_rdata <= '0;
            cfg_err <= 1'b1;
            cfg_state <= G_RESPOND;
          end else if (acknowledge_sync) begin
            capture_rdata <= result_rdata;
            capture_err <= result_err;
            cfg_state <= G_SETTLE1;
          end
        end

        G_SETTLE1: begin
          request <= 1'b0;
          cfg_state <= G_SETTLE2;
        end

        G_SETTLE2: begin
          cfg_state <= G_CHECK;
        end

        G_CHECK: begin
          cfg_ack <= 1'b1;
          cfg_rdata <= core_notice_sync ? '0 : capture_rdata;
          cfg_err <= core_notice_sync | capture_err;
          cfg_state <= G_RESPOND;
        end

        default: begin
          if (!req_in) begin
            cfg_ack <= 1'b0;
            cfg_state <= G_IDLE;
          end
        end
      endcase
    end
  end

  // CORE SIDE
  // The request is taken only after it has stayed high for three more cycles, because a cfg reset
  // clears the hold registers on the edge that drops the request. The last check sees the request
  // after that edge has passed both synchronizer stages.
  // The reset notice keeps a four-phase handshake across resets. It rises, in or after a reset, only once
  // the cfg side has withdrawn its acknowledge of the last notice, and falls only on an acknowledge of that
  // rise. So the cfg side sees every notice, and no acknowledge of an earlier one ends the wait.
  always_ff @(posedge clk_free) begin
    if (core_rst) begin
      core_state <= C_WAIT_LOW;
      acknowledge <= 1'b0;
      notice_done <= 1'b0;
      core_notice <= core_notice | ~notice_ack_sync;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      result_rdata <= '0;
      result_err <= 1'b0;
      settle <= '0;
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
        // A request raised before the cfg side saw the notice is answered there with an error. It falls
        // no later than the notice acknowledge rises, so the wait ends once the notice is acknowledged.
        C_WAIT_LOW: begin
          if (notice_done && !request_sync) begin
            core_state <= C_IDLE;
          end
        end

        C_IDLE: begin
          if (request_sync) begin
            access_write <= hold_write;
            access_addr <= hold_addr;
            access_wdata <= hold_wdata;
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
          settle <= '0;
          core_state <= request_sync ? C_ACCESS : C_IDLE;
        end

        // The error counts lag their sources by three host cycles, which may have been asleep.
        C_ACCESS: begin
          if (host_en && settle != 2'd3) begin
            settle <= settle + 1'b1;
          end
          if (access_now) begin
            result_rdata <= access_write ? '0 : read_value;
            result_err <= read_error;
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

  assign access_now = (core_state == C_ACCESS) & host_en & (settle == 2'd3);

  assign wake = ((core_state == C_IDLE) & request_sync)
              | (core_state == C_HOLD1)
              | (core_state == C_HOLD2)
              | (core_state == C_HOLD3)
              | (core_state == C_ACCESS);

  // ERROR COUNTS
  // The sources are saturating totals in other regions, so only their increase since the last
  // sample is added. Nothing is lost while the host region sleeps.
  logic [NUM_LINKS-1:0][15:0] crc_seen;
  logic [NUM_LINKS-1:0][15:0] replay_seen;
  logic [15:0] discard_seen;
  logic [15:0] stray_seen;
  logic [15:0] timeout_seen;
  logic [NUM_LINKS-1:0][7:0] crc_step;
  logic [NUM_LINKS-1:0][7:0] replay_step;
  logic [7:0] discard_step;
  logic [7:0] stray_step;
  logic [7:0] timeout_step;
  logic [9:0] crc_north;
  logic [9:0] crc_south;
  logic [9:0] replay_north;
  logic [9:0] replay_south;
  logic [7:0] crc_count;
  logic [7:0] replay_count;
  logic [7:0] discard_count;
  logic [7:0] timeout_count;
  logic [10:0] crc_total;
  logic [10:0] replay_total;
  logic [9:0] discard_total;
  logic [8:0] timeout_total;
  logic clear_counts;

  function automatic logic [7:0] saturate_step(input logic [15:0] now, input logic [15:0] seen);
    logic [15:0] difference;
    difference = now - seen;
    return (difference[15:8] != '0) ? 8'hFF : difference[7:0];
  endfunction

  assign clear_counts = access_now & access_write & (access_addr == REG_ERR_COUNT);

  // Steps since the last sample
  always_ff @(posedge clk) begin
    if (core_rst) begin
      crc_seen <= '0;
      replay_seen <= '0;
      discard_seen <= '0;
      stray_seen <= '0;
      timeout_seen <= '0;
      crc_step <= '0;
      replay_step <= '0;
      discard_step <= '0;
      stray_step <= '0;
      timeout_step <= '0;
    end else begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        crc_step[link] <= clear_counts ? '0 : saturate_step(link_crc_errors[link], crc_seen[link]);
        replay_step[link] <= clear_counts ? '0 : saturate_step(link_replays[link], replay_seen[link]);
      end
      discard_step <= clear_counts ? '0 : saturate_step(discards, discard_seen);
      stray_step <= clear_counts ? '0 : saturate_step(stray_responses, stray_seen);
      timeout_step <= clear_counts ? '0 : saturate_step(timeouts, timeout_seen);
      crc_seen <= link_crc_errors;
      replay_seen <= link_replays;
      discard_seen <= discards;
      stray_seen <= stray_responses;
      timeout_seen <= timeouts;
    end
  end

  // Partial sums
  always_ff @(posedge clk) begin
    if (core_rst || clear_counts) begin
      crc_north <= '0;
      crc_south <= '0;
      replay_north <= '0;
      replay_south <= '0;
    end else begin
      crc_north <= 10'(crc_step[0]) + 10'(crc_step[1]) + 10'(crc_step[2]) + 10'(crc_step[3]);
      crc_south <= 10'(crc_step[4]) + 10'(crc_step[5]) + 10'(crc_step[6]) + 10'(crc_step[7]);
      replay_north <= 10'(replay_step[0]) + 10'(replay_step[1]) + 10'(replay_step[2]) + 10'(replay_step[3]);
      replay_south <= 10'(replay_step[4]) + 10'(replay_step[5]) + 10'(replay_step[6]) + 10'(replay_step[7]);
    end
  end

  // Saturating counts
  assign crc_total = 11'(crc_count) + 11'(crc_north) + 11'(crc_south);
  assign replay_total = 11'(replay_count) + 11'(replay_north) + 11'(replay_south);
  assign discard_total = 10'(discard_count) + 10'(discard_step) + 10'(stray_step);
  assign timeout_total = 9'(timeout_count) + 9'(timeout_step);

  always_ff @(posedge clk) begin
    if (core_rst || clear_counts) begin
      crc_count <= '0;
      replay_count <= '0;
      discard_count <= '0;
      timeout_count <= '0;
    end else begin
      crc_count <= (crc_total[10:8] != '0) ? 8'hFF : crc_total[7:0];
      replay_count <= (replay_total[10:8] != '0) ? 8'hFF : replay_total[7:0];
      discard_count <= (discard_total[9:8] != '0) ? 8'hFF : discard_total[7:0];
      timeout_count <= timeout_total[8] ? 8'hFF : timeout_total[7:0];
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ctrl_load <= 1'b0;
    end else begin
      ctrl_load <= access_now & access_write & (access_addr == REG_CTRL);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      sdevice_en <= 1'b0;
      dbg_en <= 1'b1;
      rsp_timeout <= 16'd4096;
      dead_timeout <= 16'd8192;
    end else if (access_now && access_write) begin
      case (access_addr)
        REG_CTRL: begin
          sdevice_en <= access_wdata[0];
          dbg_en <= access_wdata[1];
        end
        REG_RSP_TIMEOUT: rsp_timeout <= access_wdata;
        REG_DEAD_TIMEOUT: dead_timeout <= access_wdata;
        default: begin
        end
      endcase
    end
  end

  // READ MUX
  always_comb begin
    read_error = 1'b0;
    case (access_addr)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value = {30'd0, dbg_en, sdevice_en};
      REG_STATUS: read_value = {14'd0, fab_in_reset, probe_in_reset, 7'd0, die_up};
      REG_RSP_TIMEOUT: read_value = {16'd0, rsp_timeout};
      REG_DEAD_TIMEOUT: read_value = {16'd0, dead_timeout};
      REG_OUTSTANDING: read_value = 32'(OUTSTANDING);
      REG_ERR_COUNT: read_value = {timeout_count, discard_count, replay_count, crc_count};
      default: begin
        read_value = '0;
        read_error = 1'b1;
      end
    endcase
  end

endmodule
