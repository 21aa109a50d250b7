`timescale 1ns/1ps

module probe_host #(
  parameter real PERIOD_NS = 20.0,
  parameter int WAIT_LIMIT = 400,
  parameter int IDLE_CYCLES = 2
) (
  input  logic probe_clk,
  input  logic probe_rst_n,
  output logic swd_sel,
  output logic swdio_tms,
  output logic tdi,
  input  logic swdio_out,
  input  logic swdio_oe,
  input  logic tdo,
  input  logic tdo_oe,
  input  logic sticky_err
);

  // SWD ACK CODES (first bit on the wire in bit 0)
  localparam logic [2:0] ACK_OK = 3'b001;
  localparam logic [2:0] ACK_WAIT = 3'b010;
  localparam logic [2:0] ACK_FAULT = 3'b100;
  localparam logic [2:0] ACK_NONE = 3'b111;      // line not driven
  localparam logic [2:0] ACK_RESET = 3'b000;     // probe reset during the access

  // JTAG ACK CODES
  localparam logic [2:0] JTAG_OK_FAULT = 3'b010;
  localparam logic [2:0] JTAG_WAIT = 3'b001;

  // JTAG INSTRUCTIONS
  localparam logic [3:0] IR_DPACC = 4'hA;
  localparam logic [3:0] IR_APACC = 4'hB;
  localparam logic [3:0] IR_IDCODE = 4'hE;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  // DP AND AP REGISTERS
  localparam logic [3:0] DP_DPIDR = 4'h0;
  localparam logic [3:0] DP_ABORT = 4'h0;
  localparam logic [3:0] DP_CTRL_STAT = 4'h4;
  localparam logic [3:0] DP_SELECT = 4'h8;
  localparam logic [3:0] DP_RDBUFF = 4'hC;
  localparam logic [7:0] AP_CSW = 8'h00;
  localparam logic [7:0] AP_TAR_LOW = 8'h04;
  localparam logic [7:0] AP_TAR_HIGH = 8'h08;
  localparam logic [7:0] AP_DRW = 8'h0C;
  localparam logic [31:0] DPIDR_VALUE = 32'h5D70_0477;
  localparam logic [31:0] STICKY_FLAGS = 32'h0000_00A2;  // WDATAERR, STICKYERR, STICKYORUN
  localparam logic [31:0] STICKY_CLEAR = 32'h0000_001C;  // WDERRCLR, STKERRCLR, ORUNERRCLR
  localparam logic [31:0] CSW_WORD = 32'hC300_0002;

  localparam int DR_WIDTH = 35;

  logic reset_seen;            // probe_rst_n fell since the access began
  logic [31:0] select_value;
  logic select_known;
  logic [3:0] ir_value;
  logic ir_known;
  logic [31:0] csw_value [16];
  logic [15:0] csw_known;
  logic [63:0] tar_value [16];
  logic [15:0] tar_known;
  logic [31:0] last_result;     // the port's last AP read result, where the probe has seen it
  logic last_result_known;
  int wait_count;
  int fault_count;
  int error_count;

  // A probe reset clears the port's last AP read result.
  always @(negedge probe_rst_n) begin
    last_result = '0;
    last_result_known = 1'b1;
  end

  initial begin
    last_result = '0;
    last_result_known = 1'b1;
    swd_sel = 1'b1;
    swdio_tms = 1'b1;
    tdi = 1'b1;
    reset_seen = 1'b0;
    select_value = '0;
    select_known = 1'b0;
    ir_value = IR_IDCODE;
    ir_known = 1'b0;
    csw_known = '0;
    tar_known = '0;
    wait_count = 0;
    fault_count = 0;
    error_count = 0;
  end

  always @(negedge probe_rst_n) begin
    reset_seen = 1'b1;
  end

  task automatic fail(input string message);
    error_count++;
    $error("probe_host: %s", message);
  endtask

  // SELECT, IR, CSW and TAR as last written, forgotten after a reset
  task automatic forget_state();
    select_known = 1'b0;
    ir_known = 1'b0;
    csw_known = '0;
    tar_known = '0;
  endtask

  // Change only while probe_rst_n is low, because the pin is static otherwise.
  task automatic set_mode(input bit swd);
    swd_sel = swd;
    swdio_tms = 1'b1;
    forget_state();
  endtask

  // TRANSFER ENGINE
  // Whole DP and AP accesses run in this one process, so the tasks that request them stay small.
  localparam int OP_IDLE = 0;
  localparam int OP_PACKET = 1;
  localparam int OP_LINE_RESET = 2;
  localparam int OP_TAP_RESET = 3;
  localparam int OP_SCAN = 4;
  localparam int OP_DP = 5;
  localparam int OP_AP = 6;

  logic engine_busy;
  int engine_op;
  logic [63:0] engine_in;      // fields of the request (see the request tasks)
  int engine_width;            // scan length or idle cycles
  logic engine_instruction;    // scan through Shift-IR
  logic [63:0] engine_out;
  logic [2:0] engine_ack;

  initial begin
    engine_busy = 1'b0;
  end

  always begin
    wait (engine_busy);
    case (engine_op)
      OP_PACKET: begin
        swd_transfer(engine_in[37], engine_in[36], engine_in[35:32], engine_in[31:0], engine_in[38], engine_in[39],
                     engine_ack, engine_out[31:0], engine_width);
      end
      OP_LINE_RESET: begin
        line_reset();
      end
      OP_TAP_RESET: begin
        tap_reset();
      end
      OP_SCAN: begin
        scan(engine_instruction, engine_width, engine_in, engine_out);
      end
      OP_DP: begin
        dp_access(engine_in[36], engine_in[35:32], engine_in[31:0], engine_out[31:0], engine_ack);
      end
      OP_AP: begin
        ap_access(engine_in[45], engine_in[44], engine_in[43:40], engine_in[39:32], engine_in[31:0],
                  engine_out[31:0], engine_ack);
      end
      default: begin
        repeat (engine_width) begin
          @(negedge probe_clk);
        end
      end
    endcase
    engine_busy = 1'b0;
  end

  task automatic engine_run(input int op, input logic [63:0] data, input int width, input logic instruction);
    wait (!engine_busy);
    engine_op = op;
    engine_in = data;
    engine_width = width;
    engine_instruction = instruction;
    engine_out = '0;
    engine_busy = 1'b1;
    wait (!engine_busy);
  endtask

  // SWD BIT LEVEL
  task automatic swd_drive(input logic value);
    @(negedge probe_clk);
    if (swdio_oe === 1'b1 && probe_rst_n) begin
      fail("SWDIO driven by the target while the host drives it");
    end
    swdio_tms = value;
  endtask

  // An undriven line reads 1 through the pull-up.
  task automatic swd_sample(output logic value, output logic driven);
    @(negedge probe_clk);
    swdio_tms = 1'b1;
    driven = (swdio_oe === 1'b1);
    value = driven ? swdio_out : 1'b1;
  endtask

  task automatic line_reset();
    for (int i = 0; i < 60; i++) begin
      swd_drive(i < 56);
    end
    select_known = 1'b0;
  endtask

  // One packet with no retry. ACK 3'b111 means that the line was not driven.
  // bad_request damages the request parity, bad_data the write data parity. tail_ones high bits follow the
  // packet before the idle bits.
  task automatic swd_transfer(input logic ap, input logic read, input logic [3:0] addr, input logic [31:0] wdata,
                              input logic bad_request, input logic bad_data, output logic [2:0] ack,
                              output logic [31:0] rdata, input int tail_ones = 0);
    logic [7:0] request;
    logic value;
    logic driven;
    logic all_driven;
    request = {1'b1, 1'b0, ap ^ read ^ addr[2] ^ addr[3] ^ bad_request, addr[3], addr[2], read, ap, 1'b1};
    rdata = '0;

    // Request, turnaround, acknowledge
    for (int i = 0; i < 8; i++) begin
      swd_drive(request[i]);
    end
    swd_sample(value, driven);
    all_driven = 1'b1;
    for (int i = 0; i < 3; i++) begin
      swd_sample(ack[i], driven);
      all_driven &= driven;
    end
    if (!all_driven && ack != ACK_NONE && probe_rst_n) begin
      fail($sformatf("ACK %b only partly driven", ack));
    end

    // Data phase and turnaround
    if (ack == ACK_OK && read) begin
      for (int i = 0; i < 33; i++) begin
        swd_sample(value, driven);
        if (!driven && probe_rst_n) begin
          fail($sformatf("read data bit %0d not driven", i));
        end
        if (i < 32) begin
          rdata[i] = value;
        end else if (value !== ^rdata && probe_rst_n) begin
          fail($sformatf("read data parity wrong for %h", rdata));
        end
      end
      swd_sample(value, driven);
    end else if (ack == ACK_OK) begin
      swd_sample(value, driven);
      for (int i = 0; i < 33; i++) begin
        swd_drive(i < 32 ? wdata[i] : ^wdata ^ bad_data);
      end
    end else if (ack == ACK_WAIT || ack == ACK_FAULT) begin
      swd_sample(value, driven);
    end else begin
      repeat (34) begin
        swd_sample(value, driven);
      end
    end

    repeat (tail_ones) begin
      swd_drive(1'b1);
    end
    for (int i = 0; i < IDLE_CYCLES; i++) begin
      swd_drive(1'b0);
    end
  endtask

  // SWD ACCESSES
  // WAIT is retried. A missing answer fails and is followed by a line reset.
  task automatic swd_access(input logic ap, input logic read, input logic [3:0] addr, input logic [31:0] wdata,
                            output logic [2:0] ack, output logic [31:0] rdata);
    int tries;
    tries = 0;
    do begin
      swd_transfer(ap, read, addr, wdata, 1'b0, 1'b0, ack, rdata);
      if (ack == ACK_WAIT) begin
        wait_count++;
      end
      tries++;
    end while (ack == ACK_WAIT && tries < WAIT_LIMIT && !reset_seen);

    if (reset_seen) begin
      ack = ACK_RESET;
    end else if (ack == ACK_WAIT) begin
      fail($sformatf("WAIT did not end after %0d tries (ap %0d addr %h)", tries, ap, addr));
    end else if (ack == ACK_FAULT) begin
      fault_count++;
    end else if (ack != ACK_OK) begin
      fail($sformatf("no valid ACK (%b) for ap %0d read %0d addr %h", ack, ap, read, addr));
      line_reset();
    end
  endtask

  // JTAG BIT LEVEL
  // check_oe is the TDO_OE value expected in this cycle, or -1 for no check.
  task automatic jtag_cycle(input logic tms, input logic tdi_value, input int check_oe, output logic tdo_value);
    @(negedge probe_clk);
    swdio_tms = tms;
    tdi = tdi_value;
    #(PERIOD_NS / 2.0 - 1.0);
    tdo_value = tdo;
    if (check_oe >= 0 && tdo_oe !== check_oe[0] && probe_rst_n) begin
      fail($sformatf("TDO_OE is %b, expected %0d", tdo_oe, check_oe));
    end
  endtask

  // Ends in Run-Test/Idle with IDCODE selected.
  task automatic tap_reset();
    logic unused;
    for (int i = 0; i < 7 + IDLE_CYCLES; i++) begin
      jtag_cycle(i < 6, 1'b1, i < 6 ? -1 : 0, unused);
    end
    ir_value = IR_IDCODE;
    ir_known = 1'b1;
    select_known = 1'b0;
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR and back, least significant bit first.
  task automatic scan(input logic instruction, input int width, input logic [63:0] data_in,
                      output logic [63:0] data_out);
    logic [3:0] tms_entry;
    int entry_cycles;
    logic tdo_value;
    tms_entry = instruction ? 4'b0011 : 4'b0001;
    entry_cycles = instruction ? 4 : 3;
    data_out = '0;
    for (int i = 0; i < entry_cycles; i++) begin
      jtag_cycle(tms_entry[i], 1'b1, 0, tdo_value);
    end
    for (int i = 0; i < width; i++) begin
      jtag_cycle(i == width - 1, data_in[i], 1, tdo_value);
      data_out[i] = tdo_value;
    end
    for (int i = 0; i < 2 + IDLE_CYCLES; i++) begin
      jtag_cycle(i == 0, 1'b1, 0, tdo_value);
    end
    if (instruction) begin
      ir_value = data_in[3:0];
      ir_known = 1'b1;
    end
  endtask

  // JTAG ACCESSES
  // A DR scan is repeated while it captures WAIT, because then the scanned access was not taken.
  // The captured ack and result belong to the access before it.
  task automatic jtag_access(input logic [3:0] instruction, input logic read, input logic [3:0] addr,
                             input logic [31:0] wdata, output logic [2:0] ack, output logic [31:0] result);
    logic [63:0] data_out;
    int tries;
    tries = 0;
    if (!ir_known || ir_value != instruction) begin
      scan(1'b1, 4, {60'h0, instruction}, data_out);
    end
    do begin
      scan(1'b0, DR_WIDTH, {29'h0, wdata, addr[3:2], read}, data_out);
      ack = data_out[2:0];
      result = data_out[34:3];
      if (ack == JTAG_WAIT) begin
        wait_count++;
      end
      tries++;
    end while (ack == JTAG_WAIT && tries < WAIT_LIMIT && !reset_seen);

    if (reset_seen) begin
      ack = ACK_RESET;
    end else if (ack == JTAG_WAIT) begin
      fail($sformatf("JTAG WAIT did not end after %0d scans", tries));
    end else if (ack != JTAG_OK_FAULT) begin
      fail($sformatf("JTAG ACK %b is neither OK/FAULT nor WAIT", ack));
    end
  endtask

  // EITHER PROTOCOL
  // JTAG answers OK and FAULT alike, so there a FAULT shows only through STICKYERR.
  function automatic logic [2:0] common_ack(input logic [2:0] ack);
    if (swd_sel || ack == ACK_RESET) begin
      return ack;
    end
    return (ack == JTAG_OK_FAULT) ? (sticky_err ? ACK_FAULT : ACK_OK) : ACK_NONE;
  endfunction

  // In JTAG the RDBUFF read scan that follows an access collects its result.
  task automatic dp_access(input logic read, input logic [3:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, output logic [2:0] ack);
    logic [31:0] previous;
    if (swd_sel) begin
      swd_access(1'b0, read, addr, wdata, ack, rdata);
    end else begin
      jtag_access(IR_DPACC, read, addr, wdata, ack, previous);
      if (ack != ACK_RESET) begin
        jtag_access(IR_DPACC, 1'b1, DP_RDBUFF, '0, ack, rdata);
      end
    end
    ack = common_ack(ack);
    if (addr == DP_SELECT && !read) begin
      select_value = wdata;
      select_known = (ack == ACK_OK);
    end
  endtask

  // With posted set, an SWD AP read returns the previous AP read's result and no RDBUFF read follows.
  task automatic ap_access(input logic posted, input logic read, input logic [3:0] apsel, input logic [7:0] reg_addr,
                           input logic [31:0] wdata, output logic [31:0] rdata, output logic [2:0] ack);
    logic [31:0] select;
    logic [31:0] unused;
    select = {4'h0, apsel, 16'h0000, reg_addr[7:4], 4'h0};
    rdata = '0;
    ack = ACK_OK;
    if (!select_known || select_value != select) begin
      dp_access(1'b0, DP_SELECT, select, unused, ack);
    end
    if (ack == ACK_OK && swd_sel) begin
      swd_access(1'b1, read, reg_addr[3:0], wdata, ack, rdata);
      if (ack == ACK_OK && read && !posted) begin
        swd_access(1'b0, 1'b1, DP_RDBUFF, '0, ack, rdata);
      end
    end else if (ack == ACK_OK) begin
      jtag_access(IR_APACC, read, reg_addr[3:0], wdata, ack, rdata);
      if (ack != ACK_RESET && !posted) begin
        jtag_access(IR_DPACC, 1'b1, DP_RDBUFF, '0, ack, rdata);
      end
    end
    ack = common_ack(ack);
  endtask

  // REQUESTS
  // An access that probe_rst_n interrupts ends with ACK 3'b000 and clears the cached state.
  task automatic engine_request(input int op, input logic [63:0] data, input int width, input logic instruction);
    reset_seen = !probe_rst_n;
    engine_run(op, data, width, instruction);
    if (reset_seen) begin
      forget_state();
    end
  endtask

  task automatic idle_cycles(input int count);
    engine_run(OP_IDLE, '0, count, 1'b0);
  endtask

  task automatic swd_line_reset();
    engine_request(OP_LINE_RESET, '0, 0, 1'b0);
  endtask

  task automatic swd_packet(input logic ap, input logic read, input logic [3:0] addr, input logic [31:0] wdata,
                            input logic bad_request, input logic bad_data, output logic [2:0] ack,
                            output logic [31:0] rdata);
    engine_request(OP_PACKET, {24'h0, bad_data, bad_request, ap, read, addr, wdata}, 0, 1'b0);
    ack = engine_ack;
    rdata = engine_out[31:0];
  endtask

  // A packet followed by high bits, which with the trailing high bits of a write count toward a line reset.
  task automatic swd_packet_ones(input logic ap, input logic read, input logic [3:0] addr, input logic [31:0] wdata,
                                 input int ones, output logic [2:0] ack);
    engine_request(OP_PACKET, {24'h0, 1'b0, 1'b0, ap, read, addr, wdata}, ones, 1'b0);
    ack = engine_ack;
  endtask

  task automatic jtag_reset();
    engine_request(OP_TAP_RESET, '0, 0, 1'b0);
  endtask

  task automatic jtag_ir_scan(input logic [3:0] instruction, output logic [3:0] captured);
    engine_request(OP_SCAN, {60'h0, instruction}, 4, 1'b1);
    captured = engine_out[3:0];
  endtask

  task automatic jtag_dr_scan(input int width, input logic [63:0] data_in, output logic [63:0] data_out);
    engine_request(OP_SCAN, data_in, width, 1'b0);
    data_out = engine_out;
  endtask

  task automatic jtag_idcode(output logic [31:0] idcode);
    logic [3:0] captured;
    logic [63:0] data_out;
    jtag_ir_scan(IR_IDCODE, captured);
    jtag_dr_scan(32, '0, data_out);
    idcode = data_out[31:0];
  endtask

  task automatic dp_read(input logic [3:0] addr, output logic [31:0] data, output logic [2:0] ack);
    engine_request(OP_DP, {27'h0, 1'b1, addr, 32'h0}, 0, 1'b0);
    data = engine_out[31:0];
    ack = engine_ack;
    if (addr == DP_RDBUFF && ack == ACK_OK) begin
      last_result = data;
      last_result_known = 1'b1;
    end
  endtask

  task automatic dp_write(input logic [3:0] addr, input logic [31:0] data, output logic [2:0] ack);
    engine_request(OP_DP, {27'h0, 1'b0, addr, data}, 0, 1'b0);
    ack = engine_ack;
  endtask

  // Returns the data of this read (AP read, then RDBUFF).
  task automatic ap_read(input int ap, input logic [7:0] addr, output logic [31:0] data, output logic [2:0] ack);
    engine_request(OP_AP, {18'h0, 1'b0, 1'b1, ap[3:0], addr, 32'h0}, 0, 1'b0);
    data = engine_out[31:0];
    ack = engine_ack;
    last_result = data;
    last_result_known = ack == ACK_OK;
    if (addr == AP_CSW) begin
      csw_known[ap] = 1'b0;
    end
    if (addr == AP_DRW) begin
      tar_known[ap] = 1'b0;
    end
  endtask

  // Returns the result of the previous AP read.
  task automatic ap_read_posted(input int ap, input logic [7:0] addr, output logic [31:0] data,
                                output logic [2:0] ack);
    engine_request(OP_AP, {18'h0, 1'b1, 1'b1, ap[3:0], addr, 32'h0}, 0, 1'b0);
    data = engine_out[31:0];
    ack = engine_ack;
    last_result_known = 1'b0;
    if (addr == AP_DRW) begin
      tar_known[ap] = 1'b0;
    end
  endtask

  task automatic ap_write(input int ap, input logic [7:0] addr, input logic [31:0] data, output logic [2:0] ack);
    engine_request(OP_AP, {18'h0, 1'b0, 1'b0, ap[3:0], addr, data}, 0, 1'b0);
    ack = engine_ack;
    if (addr == AP_CSW) begin
      csw_known[ap] = 1'b0;
    end
    if (addr == AP_TAR_LOW || addr == AP_TAR_HIGH || addr == AP_DRW) begin
      tar_known[ap] = 1'b0;
    end
  endtask

  // Line reset or TAP reset, then DPIDR.
  task automatic connect(input bit swd);
    logic [31:0] idcode;
    logic [2:0] ack;
    if (swd_sel != swd) begin
      fail("connect asked for the other protocol: call set_mode during a probe reset first");
    end
    forget_state();
    if (swd) begin
      swd_line_reset();
      dp_read(DP_DPIDR, idcode, ack);
    end else begin
      jtag_reset();
      jtag_idcode(idcode);
      ack = ACK_OK;
    end
    if (ack != ACK_OK || idcode != DPIDR_VALUE) begin
      fail($sformatf("connect: DPIDR %h, ACK %b", idcode, ack));
    end
  endtask

  // STICKY FLAGS
  // Any of the three refuses AP accesses, so each is taken as an error and cleared.
  task automatic sticky_read(output logic sticky);
    logic [31:0] ctrl_stat;
    logic [2:0] ack;
    dp_read(DP_CTRL_STAT, ctrl_stat, ack);
    sticky = (ctrl_stat & STICKY_FLAGS) != '0;
    if (ack != ACK_OK && ack != ACK_RESET) begin
      fail($sformatf("CTRL/STAT read: ACK %b", ack));
    end
  endtask

  task automatic sticky_clear();
    logic [2:0] ack;
    dp_write(DP_ABORT, STICKY_CLEAR, ack);
    if (ack != ACK_OK && ack != ACK_RESET) begin
      fail($sformatf("ABORT write: ACK %b", ack));
    end
  endtask

  // MEMORY ACCESS
  // CSW (word, no increment) and TAR are written only where they differ from the last values written.
  task automatic mem_setup(input int ap, input logic [63:0] addr, output logic ok);
    logic [2:0] ack;
    ok = 1'b1;
    if (!csw_known[ap] || csw_value[ap] != CSW_WORD) begin
      ap_write(ap, AP_CSW, CSW_WORD, ack);
      ok &= (ack == ACK_OK);
      csw_value[ap] = CSW_WORD;
      csw_known[ap] = (ack == ACK_OK);
    end
    if (!tar_known[ap] || tar_value[ap][63:32] != addr[63:32]) begin
      ap_write(ap, AP_TAR_HIGH, addr[63:32], ack);
      ok &= (ack == ACK_OK);
    end
    if (!tar_known[ap] || tar_value[ap][31:0] != addr[31:0]) begin
      ap_write(ap, AP_TAR_LOW, addr[31:0], ack);
      ok &= (ack == ACK_OK);
    end
    tar_value[ap] = addr;
    tar_known[ap] = ok;
  endtask

  // ok = 0 when the write failed. A sticky error it raised is cleared.
  task automatic mem_write32(input int ap, input logic [63:0] addr, input logic [31:0] data, output logic ok);
    logic [2:0] ack;
    logic [2:0] barrier_ack;
    logic [31:0] unused;
    logic sticky;
    mem_setup(ap, addr, ok);
    ap_write(ap, AP_DRW, data, ack);
    tar_value[ap] = addr;
    tar_known[ap] = ok;

    // An RDBUFF read is held off by WAIT until the write has retired.
    dp_read(DP_RDBUFF, unused, barrier_ack);
    sticky_read(sticky);
    if (sticky) begin
      sticky_clear();
    end
    ok &= (ack == ACK_OK) && (barrier_ack == ACK_OK) && !sticky;
  endtask

  task automatic mem_read32(input int ap, input logic [63:0] addr, output logic [31:0] data, output logic ok);
    logic [2:0] ack;
    logic sticky;
    mem_setup(ap, addr, ok);
    ap_read(ap, AP_DRW, data, ack);
    tar_value[ap] = addr;
    tar_known[ap] = ok;
    sticky_read(sticky);
    if (sticky) begin
      sticky_clear();
    end
    ok &= (ack == ACK_OK) && !sticky;
  endtask

endmodule
