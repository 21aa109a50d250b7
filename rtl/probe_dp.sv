// Debug port for serial-wire and JTAG probes, with the DP registers and one AP access at a time.
module probe_dp
  import sines_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // PROBE PINS
  input  logic swd_sel,
  input  logic swdio_tms,
  output logic swdio_out,
  output logic swdio_oe,
  input  logic tdi,
  output logic tdo,
  output logic tdo_oe,
  output logic sticky_err,

  // AP ACCESS
  output logic acc_valid,
  output logic [3:0] acc_ap,
  output logic [7:0] acc_addr,
  output logic acc_write,
  output logic [31:0] acc_wdata,
  output logic acc_rdbuff,
  input  logic acc_done,
  input  logic [31:0] acc_rdata,
  input  logic acc_err
);

  localparam logic [31:0] DPIDR_VALUE = 32'h5D70_0477;
  localparam logic [1:0] DP_DPIDR = 2'd0;
  localparam logic [1:0] DP_ABORT = 2'd0;
  localparam logic [1:0] DP_CTRL_STAT = 2'd1;
  localparam logic [1:0] DP_SELECT = 2'd2;
  localparam logic [1:0] DP_RDBUFF = 2'd3;

  // FRONT ENDS
  logic swd_cmd_valid;
  logic swd_cmd_ap;
  logic swd_cmd_read;
  logic [1:0] swd_cmd_addr;
  logic [31:0] swd_cmd_wdata;
  logic swd_wdata_error;
  logic swd_wait_answer;
  logic jtag_cmd_valid;
  logic jtag_cmd_ap;
  logic jtag_cmd_read;
  logic [1:0] jtag_cmd_addr;
  logic [31:0] jtag_cmd_wdata;
  logic jtag_wait_answer;

  // SELECTED COMMAND
  logic cmd_valid;
  logic cmd_ap;
  logic cmd_read;
  logic [1:0] cmd_addr;
  logic [31:0] cmd_wdata;

  // DP REGISTERS
  logic overrun_detect;
  logic sticky_overrun;
  logic wdata_err;                   // STICKYERR is the sticky_err output
  logic sticky_any;
  logic debug_powerup;
  logic system_powerup;
  logic [7:0] ap_select;
  logic [3:0] ap_bank_select;
  logic [31:0] rdbuff;               // result of the last AP read
  logic [31:0] result;               // captured by the next JTAG access scan
  logic [31:0] read_data;
  logic pending;
  logic ap_present;

  probe_swd u_swd (
    .clk(clk),
    .rst(rst),
    .enable(swd_sel),
    .swdio_in(swdio_tms),
    .swdio_out(swdio_out),
    .swdio_oe(swdio_oe),
    .pending(pending),
    .fault(sticky_any),
    .read_data(read_data),
    .cmd_valid(swd_cmd_valid),
    .cmd_ap(swd_cmd_ap),
    .cmd_read(swd_cmd_read),
    .cmd_addr(swd_cmd_addr),
    .cmd_wdata(swd_cmd_wdata),
    .wdata_error(swd_wdata_error),
    .wait_answer(swd_wait_answer)
  );

  probe_jtag #(.IDCODE(DPIDR_VALUE)) u_jtag (
    .clk(clk),
    .rst(rst),
    .enable(!swd_sel),
    .tms(swdio_tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_oe(tdo_oe),
    .pending(pending),
    .result(result),
    .cmd_valid(jtag_cmd_valid),
    .cmd_ap(jtag_cmd_ap),
    .cmd_read(jtag_cmd_read),
    .cmd_addr(jtag_cmd_addr),
    .cmd_wdata(jtag_cmd_wdata),
    .wait_answer(jtag_wait_answer)
  );

  assign cmd_valid = swd_sel ? swd_cmd_valid : jtag_cmd_valid;
  assign cmd_ap = swd_sel ? swd_cmd_ap : jtag_cmd_ap;
  assign cmd_read = swd_sel ? swd_cmd_read : jtag_cmd_read;
  assign cmd_addr = swd_sel ? swd_cmd_addr : jtag_cmd_addr;
  assign cmd_wdata = swd_sel ? swd_cmd_wdata : jtag_cmd_wdata;

  // READ DATA
  // An AP read returns the result of the AP read before it.
  always_comb begin
    if (cmd_ap) begin
      read_data = rdbuff;
    end else begin
      case (cmd_addr)
        DP_DPIDR: read_data = DPIDR_VALUE;
        DP_CTRL_STAT: read_data = {system_powerup, system_powerup, debug_powerup, debug_powerup, 20'd0,
                                   wdata_err, 1'b0, sticky_err, 3'd0, sticky_overrun, overrun_detect};
        DP_SELECT: read_data = {ap_select, 16'd0, ap_bank_select, 4'd0};
        DP_RDBUFF: read_data = rdbuff;
      endcase
    end
  end

  // DP REGISTER UPDATE
  assign ap_present = ap_select < 8'(NUM_DIES);
  assign sticky_any = sticky_err | sticky_overrun | wdata_err;

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_detect <= 1'b0;
      sticky_overrun <= 1'b0;
      sticky_err <= 1'b0;
      wdata_err <= 1'b0;
      debug_powerup <= 1'b0;
      system_powerup <= 1'b0;
      ap_select <= '0;
      ap_bank_select <= '0;
      rdbuff <= '0;
      result <= '0;
      pending <= 1'b0;
      acc_valid <= 1'b0;
      acc_ap <= '0;
      acc_addr <= '0;
      acc_write <= 1'b0;
      acc_wdata <= '0;
    end else begin
      acc_valid <= 1'b0;

      // DP accesses
      if (cmd_valid && !cmd_ap) begin
        if (cmd_read) begin
          result <= read_data;
        end else if (cmd_addr == DP_ABORT) begin
          if (cmd_wdata[2]) begin
            sticky_err <= 1'b0;
          end
          if (cmd_wdata[3]) begin
            wdata_err <= 1'b0;
          end
          if (cmd_wdata[4]) begin
            sticky_overrun <= 1'b0;
          end
        end else if (cmd_addr == DP_CTRL_STAT) begin
          overrun_detect <= cmd_wdata[0];
          debug_powerup <= cmd_wdata[28];
          system_powerup <= cmd_wdata[30];
        end else if (cmd_addr == DP_SELECT) begin
          ap_select <= cmd_wdata[31:24];
          ap_bank_select <= cmd_wdata[7:4];
        end
      end

      // Line errors
      // A write whose data parity failed is dropped.
      if (swd_sel && swd_wdata_error) begin
        wdata_err <= 1'b1;
      end
      if (overrun_detect && (swd_sel ? swd_wait_answer : jtag_wait_answer)) begin
        sticky_overrun <= 1'b1;
      end

      // AP accesses
      // An AP that does not exist reads as zero and ignores writes. A set sticky flag discards
      // AP accesses, which matters for JTAG because its scans cannot answer FAULT.
      if (cmd_valid && cmd_ap && !sticky_any) begin
        if (ap_present) begin
          acc_valid <= 1'b1;
          acc_ap <= ap_select[3:0];
          acc_addr <= {ap_bank_select, cmd_addr, 2'b00};
          acc_write <= !cmd_read;
          acc_wdata <= cmd_wdata;
          pending <= 1'b1;
        end else if (cmd_read) begin
          rdbuff <= '0;
          result <= '0;
        end
      end

      // Completion
      if (acc_done && pending) begin
        pending <= 1'b0;
        if (!acc_write) begin
          rdbuff <= acc_rdata;
          result <= acc_rdata;
        end
        if (acc_err) begin
          sticky_err <= 1'b1;
        end
      end
    end
  end

  // The read buffer is kept here, so the core side never serves a buffer read.
  assign acc_rdbuff = 1'b0;

endmodule
