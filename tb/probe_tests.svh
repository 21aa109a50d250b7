// PROBE AND REGISTER PORT CONSTANTS
localparam logic [2:0] PROBE_OK = 3'b001;
localparam logic [2:0] PROBE_FAULT = 3'b100;
localparam logic [2:0] PROBE_NO_ANSWER = 3'b111;

localparam logic [3:0] PROBE_DP_DPIDR = 4'h0;
localparam logic [3:0] PROBE_DP_ABORT = 4'h0;
localparam logic [3:0] PROBE_DP_CTRL_STAT = 4'h4;
localparam logic [3:0] PROBE_DP_SELECT = 4'h8;
localparam logic [3:0] PROBE_DP_RDBUFF = 4'hC;

localparam logic [7:0] PROBE_AP_CSW = 8'h00;
localparam logic [7:0] PROBE_AP_TAR_LOW = 8'h04;
localparam logic [7:0] PROBE_AP_TAR_HIGH = 8'h08;
localparam logic [7:0] PROBE_AP_DRW = 8'h0C;
localparam logic [7:0] PROBE_AP_BD0 = 8'h10;
localparam logic [7:0] PROBE_AP_BASE_HIGH = 8'hF0;
localparam logic [7:0] PROBE_AP_CFG = 8'hF4;
localparam logic [7:0] PROBE_AP_BASE_LOW = 8'hF8;
localparam logic [7:0] PROBE_AP_IDR = 8'hFC;

localparam logic [31:0] PROBE_DPIDR_VALUE = 32'h5D70_0477;
localparam logic [31:0] PROBE_IDR_VALUE = 32'h0477_0028;
localparam logic [31:0] PROBE_CFG_VALUE = 32'h0000_0002;
localparam logic [31:0] PROBE_BASE_LOW_VALUE = 32'h0000_0002;
localparam logic [31:0] PROBE_CSW_RESET = 32'hC300_0042;
localparam logic [31:0] PROBE_STKERRCLR = 32'h0000_0004;
localparam logic [6:0] PROBE_PROT_DEFAULT = 7'h43;

localparam logic [7:0] PROBE_REG_ID = 8'h00;
localparam logic [7:0] PROBE_REG_CTRL = 8'h04;
localparam logic [7:0] PROBE_REG_STATUS = 8'h08;
localparam logic [7:0] PROBE_REG_RSP_TIMEOUT = 8'h0C;
localparam logic [7:0] PROBE_REG_DEAD_TIMEOUT = 8'h10;
localparam logic [7:0] PROBE_REG_OUTSTANDING = 8'h14;
localparam logic [7:0] PROBE_REG_ERR_COUNT = 8'h18;
localparam logic [31:0] PROBE_ID_VALUE = 32'h5344_0100;
localparam logic [31:0] PROBE_OUTSTANDING_VALUE = 32'd8;

// Probe traffic of the workload stays above the 46-bit download window.
localparam logic [63:0] PROBE_WORKLOAD_BASE = 64'h0001_0000_0000_0000;

int probe_errors = 0;

// CHECKS
task automatic probe_check(input logic condition, input string message);
  if (!condition) begin
    probe_errors++;
    $error("probe test: %s", message);
  end
endtask

task automatic probe_check_value(input string what, input logic [31:0] seen, input logic [31:0] expected);
  probe_check(seen === expected, $sformatf("%s read %h, expected %h", what, seen, expected));
endtask

task automatic probe_check_word(input string what, input int die, input logic [63:0] addr,
                                input logic [63:0] expected);
  logic [63:0] word;
  word = die_peek(die, addr);
  probe_check(word === expected, $sformatf("%s: die %0d holds %h at %h, expected %h", what, die, word, addr,
                                           expected));
endtask

// Type, prot and size of the last command that the die took.
task automatic probe_check_header(input int die, input logic [3:0] kind, input logic [6:0] prot,
                                  input logic [2:0] size);
  logic [63:0] header;
  logic [63:0] address;
  void'(die_last_cmd(die, header, address));
  probe_check(header[HDR_TYPE_MSB:HDR_TYPE_LSB] == kind && header[HDR_PROT_MSB:HDR_PROT_LSB] == prot
              && header[HDR_SIZE_MSB:HDR_SIZE_LSB] == size,
              $sformatf("die %0d command header %h, expected type %0d prot %h size %0d", die, header, kind, prot,
                        size));
endtask

// ACCESSES THAT MUST SUCCEED
task automatic probe_ap_write(input int die, input logic [7:0] reg_addr, input logic [31:0] data);
  logic [2:0] ack;
  u_probe_host.ap_write(die, reg_addr, data, ack);
  probe_check(ack == PROBE_OK, $sformatf("AP %0d write of %h: ACK %b", die, reg_addr, ack));
endtask

task automatic probe_ap_read(input int die, input logic [7:0] reg_addr, output logic [31:0] data);
  logic [2:0] ack;
  u_probe_host.ap_read(die, reg_addr, data, ack);
  probe_check(ack == PROBE_OK, $sformatf("AP %0d read of %h: ACK %b", die, reg_addr, ack));
endtask

task automatic probe_ap_expect(input int die, input logic [7:0] reg_addr, input logic [31:0] expected,
                               input string what);
  logic [31:0] data;
  probe_ap_read(die, reg_addr, data);
  probe_check_value($sformatf("AP %0d %s", die, what), data, expected);
endtask

task automatic probe_dp_read(input logic [3:0] addr, output logic [31:0] data);
  logic [2:0] ack;
  u_probe_host.dp_read(addr, data, ack);
  probe_check(ack == PROBE_OK, $sformatf("DP read of %h: ACK %b", addr, ack));
endtask

task automatic probe_dp_write(input logic [3:0] addr, input logic [31:0] data);
  logic [2:0] ack;
  u_probe_host.dp_write(addr, data, ack);
  probe_check(ack == PROBE_OK, $sformatf("DP write of %h: ACK %b", addr, ack));
endtask

task automatic probe_set_tar(input int die, input logic [63:0] addr);
  probe_ap_write(die, PROBE_AP_TAR_HIGH, addr[63:32]);
  probe_ap_write(die, PROBE_AP_TAR_LOW, addr[31:0]);
endtask

// STICKYERR as CTRL/STAT and the pin show it, cleared through ABORT when set.
task automatic probe_take_sticky(output logic sticky);
  logic [31:0] ctrl_stat;
  probe_dp_read(PROBE_DP_CTRL_STAT, ctrl_stat);
  sticky = ctrl_stat[5];
  probe_check((ctrl_stat & ~32'h20) == 32'h0, $sformatf("CTRL/STAT %h has bits other than STICKYERR", ctrl_stat));
  u_probe_host.idle_cycles(2);
  probe_check(probe_sticky_err === sticky,
              $sformatf("probe_sticky_err %b while CTRL/STAT.STICKYERR is %b", probe_sticky_err, sticky));
  if (sticky) begin
    probe_dp_write(PROBE_DP_ABORT, PROBE_STKERRCLR);
    probe_dp_read(PROBE_DP_CTRL_STAT, ctrl_stat);
    probe_check(ctrl_stat == 32'h0, $sformatf("CTRL/STAT %h after ABORT.STKERRCLR", ctrl_stat));
    u_probe_host.idle_cycles(2);
    probe_check(probe_sticky_err === 1'b0, "probe_sticky_err still high after ABORT.STKERRCLR");
  end
endtask

// CSW VALUES
function automatic logic [31:0] probe_csw(input logic enable, input logic [6:0] prot, input logic [1:0] addr_inc,
                                          input logic [2:0] size);
  return {enable, prot, 18'h0, addr_inc, 1'b0, size};
endfunction

// CSW as read back after writing `written`.
function automatic logic [31:0] probe_csw_expected(input logic [31:0] written, input logic sdevice_en);
  logic [1:0] addr_inc;
  logic [2:0] size;
  addr_inc = (written[5:4] == 2'b01) ? 2'b01 : 2'b00;
  size = (written[2:0] > 3'd2) ? 3'd2 : written[2:0];
  return {written[31:24], sdevice_en, 15'h0, 1'b0, 1'b1, addr_inc, 1'b0, size};
endfunction

// SWD TEST
task automatic test_probe_swd();
  logic [31:0] data;
  logic [31:0] previous;
  logic [2:0] ack;
  logic sticky;
  int errors_before;
  errors_before = probe_errors;
  u_probe_host.connect(1'b1);

  // Identification and DP registers
  probe_dp_read(PROBE_DP_DPIDR, data);
  probe_check_value("DPIDR", data, PROBE_DPIDR_VALUE);
  probe_dp_read(PROBE_DP_CTRL_STAT, data);
  probe_check_value("CTRL/STAT", data, 32'h0);
  probe_check(probe_sticky_err === 1'b0, "probe_sticky_err high after connect");
  probe_dp_write(PROBE_DP_SELECT, 32'h0500_00F0);
  probe_dp_read(PROBE_DP_SELECT, data);
  probe_check_value("SELECT", data, 32'h0500_00F0);
  probe_dp_write(PROBE_DP_SELECT, 32'hFFFF_FFFF);
  probe_dp_read(PROBE_DP_SELECT, data);
  probe_check_value("SELECT with reserved bits written", data, 32'hFF00_00F0);
  probe_dp_write(PROBE_DP_CTRL_STAT, 32'hFFFF_FFFF);
  probe_dp_read(PROBE_DP_CTRL_STAT, data);
  probe_check_value("CTRL/STAT after a write of all ones", data, 32'hF000_0001);
  probe_dp_write(PROBE_DP_CTRL_STAT, 32'h0);
  probe_dp_read(PROBE_DP_CTRL_STAT, data);
  probe_check_value("CTRL/STAT after a write of 0", data, 32'h0);
  u_probe_host.forget_state();

  // A damaged request is not answered
  u_probe_host.swd_packet(1'b0, 1'b1, PROBE_DP_DPIDR, '0, 1'b1, 1'b0, ack, data);
  probe_check(ack == PROBE_NO_ANSWER, $sformatf("request with bad parity answered with ACK %b", ack));
  u_probe_host.swd_line_reset();
  probe_dp_read(PROBE_DP_DPIDR, data);
  probe_check_value("DPIDR after a parity error", data, PROBE_DPIDR_VALUE);

  // Identification registers of every AP, as one posted chain
  for (int die = 0; die < 9; die++) begin
    u_probe_host.ap_read_posted(die, PROBE_AP_IDR, previous, ack);
    probe_check(ack == PROBE_OK, $sformatf("AP %0d IDR read: ACK %b", die, ack));
    u_probe_host.ap_read_posted(die, PROBE_AP_CFG, data, ack);
    probe_check_value($sformatf("AP %0d IDR", die), data, PROBE_IDR_VALUE);
    u_probe_host.ap_read_posted(die, PROBE_AP_BASE_HIGH, data, ack);
    probe_check_value($sformatf("AP %0d CFG", die), data, PROBE_CFG_VALUE);
    u_probe_host.ap_read_posted(die, PROBE_AP_BASE_LOW, data, ack);
    probe_check_value($sformatf("AP %0d BASE high", die), data, 32'h0);
    u_probe_host.dp_read(PROBE_DP_RDBUFF, data, ack);
    probe_check_value($sformatf("AP %0d BASE low", die), data, PROBE_BASE_LOW_VALUE);
  end
  u_probe_host.dp_read(PROBE_DP_RDBUFF, data, ack);
  probe_check_value("RDBUFF repeated", data, PROBE_BASE_LOW_VALUE);

  // Unused AP offsets and APSEL above 8 read 0
  probe_ap_expect(0, 8'h20, 32'h0, "offset 0x20");
  probe_ap_expect(3, 8'hE4, 32'h0, "offset 0xE4");
  probe_ap_write(12, PROBE_AP_CSW, 32'hFFFF_FFFF);
  probe_ap_expect(12, PROBE_AP_CSW, 32'h0, "CSW");
  probe_ap_expect(15, PROBE_AP_IDR, 32'h0, "IDR");

  // A line reset counts the high bits of a write's data and parity. Here 31 data ones, the parity one and 18 more make
  // 50, so the ones after the packet never form a request.
  u_probe_host.swd_packet_ones(1'b0, 1'b0, PROBE_DP_ABORT, 32'hFFFF_FFFE, 18, ack);
  probe_check(ack == PROBE_OK, $sformatf("ABORT write before a line reset: ACK %b", ack));
  u_probe_host.swd_packet(1'b0, 1'b1, PROBE_DP_DPIDR, '0, 1'b0, 1'b0, ack, data);
  probe_check(ack == PROBE_OK, $sformatf("DPIDR read after a line reset that began in write data: ACK %b", ack));
  probe_check_value("DPIDR after a line reset that began in write data", data, PROBE_DPIDR_VALUE);
  if (ack != PROBE_OK) begin
    u_probe_host.swd_line_reset();
  end

  // Write with bad data parity is dropped and sets WDATAERR, which WDERRCLR clears
  probe_ap_write(0, PROBE_AP_TAR_LOW, 32'h0000_1230);
  u_probe_host.swd_packet(1'b1, 1'b0, PROBE_AP_TAR_LOW[3:0], 32'h0000_4560, 1'b0, 1'b1, ack, data);
  probe_check(ack == PROBE_OK, $sformatf("write with bad data parity: ACK %b", ack));
  probe_dp_read(PROBE_DP_CTRL_STAT, data);
  probe_check_value("CTRL/STAT after a write with bad data parity", data, 32'h80);
  probe_dp_write(PROBE_DP_ABORT, 32'h8);
  probe_dp_read(PROBE_DP_CTRL_STAT, data);
  probe_check_value("CTRL/STAT after ABORT.WDERRCLR", data, 32'h0);
  probe_ap_expect(0, PROBE_AP_TAR_LOW, 32'h0000_1230, "TAR low after a write with bad data parity");

  // ABORT with nothing to clear
  probe_dp_write(PROBE_DP_ABORT, PROBE_STKERRCLR);
  probe_take_sticky(sticky);
  probe_check(!sticky, "STICKYERR set by identification reads");

  $display("PROBE test_probe_swd: %0d errors, %0d WAIT answers so far", probe_errors - errors_before,
           u_probe_host.wait_count);
endtask

// JTAG TEST
// probe_swd_sel is static out of reset, so the probe domain is reset around each change of it.
task automatic probe_change_mode(input bit swd);
  fork
    reset_probe(200);
    begin
      wait (!probe_rst_n);
      u_probe_host.set_mode(swd);
    end
  join
  u_probe_host.idle_cycles(4);
endtask

task automatic test_probe_jtag();
  logic [31:0] data;
  logic [3:0] captured;
  logic [63:0] scan_out;
  logic [2:0] ack;
  logic sticky;
  int errors_before;
  int tries;
  errors_before = probe_errors;
  probe_change_mode(1'b0);

  // TAP reset selects IDCODE
  u_probe_host.jtag_reset();
  u_probe_host.jtag_dr_scan(32, '0, scan_out);
  probe_check_value("IDCODE after TAP reset", scan_out[31:0], PROBE_DPIDR_VALUE);
  u_probe_host.jtag_ir_scan(4'hA, captured);
  probe_check(captured == 4'b0001, $sformatf("Capture-IR gave %b", captured));
  u_probe_host.jtag_idcode(data);
  probe_check_value("IDCODE", data, PROBE_DPIDR_VALUE);

  // BYPASS, and an unlisted instruction, delay TDI by one bit after capturing 0
  u_probe_host.jtag_ir_scan(4'hF, captured);
  u_probe_host.jtag_dr_scan(9, 64'h1B2, scan_out);
  probe_check(scan_out[8:0] == {8'hB2, 1'b0}, $sformatf("BYPASS shifted out %b", scan_out[8:0]));
  u_probe_host.jtag_ir_scan(4'h5, captured);
  u_probe_host.jtag_dr_scan(9, 64'h04D, scan_out);
  probe_check(scan_out[8:0] == {8'h4D, 1'b0}, $sformatf("instruction 0x5 shifted out %b", scan_out[8:0]));

  // DPACC
  u_probe_host.dp_read(PROBE_DP_DPIDR, data, ack);
  probe_check(ack == PROBE_OK, $sformatf("DPACC read: ACK %b", ack));
  probe_check_value("DPIDR over JTAG", data, PROBE_DPIDR_VALUE);
  u_probe_host.dp_read(PROBE_DP_CTRL_STAT, data, ack);
  probe_check_value("CTRL/STAT over JTAG", data, 32'h0);
  u_probe_host.dp_write(PROBE_DP_SELECT, 32'h0800_00F0, ack);
  u_probe_host.dp_read(PROBE_DP_SELECT, data, ack);
  probe_check_value("SELECT over JTAG", data, 32'h0800_00F0);

  // Posted APACC, where the scan after an AP read holds its data
  u_probe_host.ap_read(0, PROBE_AP_IDR, data, ack);
  probe_check_value("AP 0 IDR over JTAG", data, PROBE_IDR_VALUE);
  u_probe_host.ap_read(8, PROBE_AP_CFG, data, ack);
  probe_check_value("AP 8 CFG over JTAG", data, PROBE_CFG_VALUE);

  // One word written and read back on die 0
  die_poke(0, 64'h6100, 64'h0);
  u_probe_host.ap_write(0, PROBE_AP_CSW, probe_csw(1'b1, PROBE_PROT_DEFAULT, 2'b00, 3'd2), ack);
  u_probe_host.ap_write(0, PROBE_AP_TAR_HIGH, 32'h0, ack);
  u_probe_host.ap_write(0, PROBE_AP_TAR_LOW, 32'h0000_6104, ack);
  u_probe_host.ap_write(0, PROBE_AP_DRW, 32'hC0DE_1234, ack);
  probe_check_word("JTAG DRW write", 0, 64'h6100, 64'hC0DE_1234_0000_0000);
  die_poke(0, 64'h6100, 64'h5A5A_0001_0000_0000);
  u_probe_host.ap_read(0, PROBE_AP_DRW, data, ack);
  probe_check_value("JTAG DRW read", data, 32'h5A5A_0001);

  // A posted APACC read returns the result of the AP read before it, and a write between them leaves that result
  u_probe_host.jtag_ir_scan(4'hB, captured);
  u_probe_host.jtag_dr_scan(35, {29'h0, 32'h5A5A_0001, 2'b11, 1'b0}, scan_out);
  tries = 0;
  do begin
    u_probe_host.jtag_dr_scan(35, {29'h0, 32'h0, 2'b01, 1'b1}, scan_out);
    tries++;
  end while (scan_out[2:0] == 3'b001 && tries < 100);
  probe_check(scan_out[2:0] == 3'b010, $sformatf("APACC read after a DRW write: ACK %b", scan_out[2:0]));
  probe_check_value("APACC read after a DRW write", scan_out[34:3], 32'h5A5A_0001);
  u_probe_host.dp_read(PROBE_DP_RDBUFF, data, ack);
  probe_check_value("RDBUFF after a posted TAR read over JTAG", data, 32'h0000_6104);

  // STICKYERR over JTAG, with the access not performed
  u_probe_host.ap_write(0, PROBE_AP_CSW, probe_csw(1'b0, PROBE_PROT_DEFAULT, 2'b00, 3'd2), ack);
  u_probe_host.ap_write(0, PROBE_AP_DRW, 32'hBAD0_0000, ack);
  u_probe_host.dp_read(PROBE_DP_CTRL_STAT, data, ack);
  probe_check_value("CTRL/STAT after a JTAG write with DbgSwEnable clear", data, 32'h20);
  probe_check(probe_sticky_err === 1'b1, "probe_sticky_err low after a JTAG access error");
  probe_check_word("JTAG write with DbgSwEnable clear", 0, 64'h6100, 64'h5A5A_0001_0000_0000);
  u_probe_host.dp_write(PROBE_DP_ABORT, PROBE_STKERRCLR, ack);
  u_probe_host.dp_read(PROBE_DP_CTRL_STAT, data, ack);
  probe_check_value("CTRL/STAT after ABORT over JTAG", data, 32'h0);
  u_probe_host.ap_write(0, PROBE_AP_CSW, probe_csw(1'b1, PROBE_PROT_DEFAULT, 2'b00, 3'd2), ack);

  // Back to SWD
  probe_change_mode(1'b1);
  u_probe_host.connect(1'b1);
  probe_take_sticky(sticky);
  probe_check(!sticky, "STICKYERR after the return to SWD");

  $display("PROBE test_probe_jtag: %0d errors", probe_errors - errors_before);
endtask

// AP WRITE BURST
function automatic logic [31:0] burst_value(input int die, input int index);
  return {8'(index), 8'(die), 16'(index) ^ 16'hA55A};
endfunction

task automatic burst_check_word(input int die, input logic [63:0] base, input int index);
  logic [63:0] word;
  logic [31:0] seen;
  word = die_peek(die, base + 64'(4 * index));
  seen = index % 2 == 1 ? word[63:32] : word[31:0];
  probe_check(seen == burst_value(die, index),
              $sformatf("burst write %0d to die %0d at %h: die holds %h, expected %h", index, die,
                        base + 64'(4 * index), seen, burst_value(die, index)));
endtask

// DRW writes back to back over SWD, one to each word of a 1 KB block, each checked at the die once the next has been
// accepted. The probe clock runs from the core clock meanwhile, an odd number of core periods, and each write takes
// 51 probe cycles, so the writes start an odd number of core cycles apart and the 256 of them start at every core
// cycle modulo 256.
task automatic test_write_burst(input int die);
  logic [63:0] base;
  logic [31:0] data;
  logic [2:0] ack;
  logic sticky;
  int waits_before;
  int commands_before;
  int errors_before;
  int written;
  errors_before = model_errors();
  base = 64'h0000_0000_0000_C000;
  for (int i = 0; i < 128; i++) begin
    die_poke(die, base + 64'(8 * i), 64'h0);
  end
  probe_clk_locked = 1'b1;
  probe_ap_write(die, PROBE_AP_CSW, probe_csw(1'b1, PROBE_PROT_DEFAULT, 2'b01, 3'd2));
  probe_set_tar(die, base);
  probe_dp_read(PROBE_DP_RDBUFF, data);
  waits_before = u_probe_host.wait_count;
  commands_before = eps[die].host_commands;

  // Burst
  // Three idle cycles after each write let it retire before the ACK of the next, so that no WAIT changes the
  // spacing. The burst stops at the first error that any model reports.
  written = 0;
  for (int i = 0; i < 256 && model_errors() == errors_before; i++) begin
    u_probe_host.ap_write(die, PROBE_AP_DRW, burst_value(die, i), ack);
    u_probe_host.idle_cycles(3);
    written++;
    probe_check(ack == PROBE_OK, $sformatf("burst write %0d to die %0d: ACK %b", i, die, ack));
    if (i > 0 && ack == PROBE_OK) begin
      burst_check_word(die, base, i - 1);
    end
  end
  probe_dp_read(PROBE_DP_RDBUFF, data);
  probe_clk_locked = 1'b0;

  // Block, commands and spacing
  if (model_errors() == errors_before) begin
    for (int i = 0; i < 256; i++) begin
      burst_check_word(die, base, i);
    end
  end
  probe_check(eps[die].host_commands - commands_before == written,
              $sformatf("die %0d took %0d commands for %0d burst writes", die,
                        eps[die].host_commands - commands_before, written));
  probe_check(u_probe_host.wait_count == waits_before,
              $sformatf("%0d WAIT answers in the burst, so its writes were not evenly spaced",
                        u_probe_host.wait_count - waits_before));
  probe_take_sticky(sticky);
  probe_check(!sticky, "STICKYERR after the burst");
  $display("PROBE test_write_burst: %0d errors, %0d of 256 writes to APSEL %0d", model_errors() - errors_before,
           written, die);
endtask

// AP MODEL TEST
// dies holds the APSELs whose die answers, with bit 0 for the LAP.
task automatic test_ap_model(input logic [8:0] dies);
  logic [31:0] data;
  logic [31:0] previous;
  logic [31:0] csw;
  logic [31:0] expected;
  logic [63:0] base;
  logic [63:0] word;
  logic [2:0] ack;
  logic cfg_error;
  logic sticky;
  logic ok;
  int die;
  int errors_before;
  errors_before = probe_errors;
  probe_check(dies != '0, "test_ap_model called with no die");
  die = 0;
  for (int d = 8; d >= 0; d--) begin
    if (dies[d]) begin
      die = d;
    end
  end
  u_probe_host.connect(1'b1);

  // CSW fields
  for (int pattern = 0; pattern < 6; pattern++) begin
    case (pattern)
      0: csw = 32'hFFFF_FFFF;
      1: csw = 32'h0000_0000;
      2: csw = 32'hC300_0021;
      3: csw = 32'h8100_0013;
      4: csw = 32'h7F80_00C6;
      default: csw = 32'h4300_0002;
    endcase
    probe_ap_write(die, PROBE_AP_CSW, csw);
    probe_ap_expect(die, PROBE_AP_CSW, probe_csw_expected(csw, 1'b0), $sformatf("CSW after writing %h", csw));
  end

  // CTRL drives SDeviceEn and reloads DbgSwEnable
  u_cfg_host.write(PROBE_REG_CTRL, 32'h3, cfg_error);
  probe_ap_expect(die, PROBE_AP_CSW, probe_csw_expected(32'hC300_0002, 1'b1), "CSW with CTRL = 3");
  u_cfg_host.write(PROBE_REG_CTRL, 32'h0, cfg_error);
  probe_ap_expect(die, PROBE_AP_CSW, probe_csw_expected(32'h4300_0002, 1'b0), "CSW with CTRL = 0");
  u_cfg_host.write(PROBE_REG_CTRL, 32'h2, cfg_error);
  probe_ap_expect(die, PROBE_AP_CSW, probe_csw_expected(32'hC300_0002, 1'b0), "CSW with CTRL = 2");

  // TAR halves
  probe_set_tar(die, 64'h1234_5678_9ABC_DEF0);
  probe_ap_expect(die, PROBE_AP_TAR_HIGH, 32'h1234_5678, "TAR high");
  probe_ap_expect(die, PROBE_AP_TAR_LOW, 32'h9ABC_DEF0, "TAR low");

  // Word writes with increment wrap within the 1 KB block
  base = 64'h0000_0000_0000_3000;
  die_poke(die, base + 64'h3F8, 64'h0);
  die_poke(die, base, 64'hFFFF_FFFF_FFFF_FFFF);
  probe_ap_write(die, PROBE_AP_CSW, probe_csw(1'b1, PROBE_PROT_DEFAULT, 2'b01, 3'd2));
  probe_set_tar(die, base + 64'h3F8);
  probe_ap_write(die, PROBE_AP_DRW, 32'h1111_0001);
  probe_ap_expect(die, PROBE_AP_TAR_LOW, 32'h0000_33FC, "TAR after one word");
  probe_ap_write(die, PROBE_AP_DRW, 32'h2222_0002);
  probe_ap_expect(die, PROBE_AP_TAR_LOW, 32'h0000_3000, "TAR after the wrap");
  probe_ap_write(die, PROBE_AP_DRW, 32'h3333_0003);
  probe_ap_expect(die, PROBE_AP_TAR_HIGH, 32'h0, "TAR high after the wrap");
  probe_check_word("words before the wrap", die, base + 64'h3F8, 64'h2222_0002_1111_0001);
  probe_check_word("word after the wrap", die, base, 64'hFFFF_FFFF_3333_0003);

  // Word reads with increment
  die_poke(die, base + 64'h3F8, 64'hAAAA_0002_AAAA_0001);
  die_poke(die, base, 64'hAAAA_0004_AAAA_0003);
  probe_set_tar(die, base + 64'h3F8);
  u_probe_host.ap_read_posted(die, PROBE_AP_DRW, previous, ack);
  u_probe_host.ap_read_posted(die, PROBE_AP_DRW, data, ack);
  probe_check_value("first incrementing read", data, 32'hAAAA_0001);
  u_probe_host.ap_read_posted(die, PROBE_AP_DRW, data, ack);
  probe_check_value("second incrementing read", data, 32'hAAAA_0002);
  probe_dp_read(PROBE_DP_RDBUFF, data);
  probe_check_value("incrementing read after the wrap", data, 32'hAAAA_0003);
  probe_ap_expect(die, PROBE_AP_TAR_LOW, 32'h0000_3004, "TAR after three incrementing reads");

  // Byte and halfword increments wrap too, TAR[63:10] unchanged
  probe_ap_write(die, PROBE_AP_CSW, probe_csw(1'b1, PROBE_PROT_DEFAULT, 2'b01, 3'd0));
  probe_set_tar(die, 64'h0000_0001_0000_37FF);
  die_poke(die, 64'h0000_0001_0000_37F8, 64'h0);
  probe_ap_write(die, PROBE_AP_DRW, 32'h5A00_0000);
  probe_ap_expect(die, PROBE_AP_TAR_LOW, 32'h0000_3400, "TAR after a byte at 0x3FF");
  probe_ap_expect(die, PROBE_AP_TAR_HIGH, 32'h0000_0001, "TAR high after a byte wrap");
  probe_check_word("byte write at 0x1_0000_37FF", die, 64'h0000_0001_0000_37F8, 64'h5A00_0000_0000_0000);
  probe_ap_write(die, PROBE_AP_CSW, probe_csw(1'b1, PROBE_PROT_DEFAULT, 2'b01, 3'd1));
  probe_set_tar(die, 64'h0000_0000_0000_3BFE);
  probe_ap_write(die, PROBE_AP_DRW, 32'hBEEF_0000);
  probe_ap_expect(die, PROBE_AP_TAR_LOW, 32'h0000_3800, "TAR after a halfword at 0x3FE");

  // Sized writes touch only their bytes
  base = 64'h0000_0000_0000_4000;
  die_poke(die, base, 64'h0123_4567_89AB_CDEF);
  probe_ap_write(die, PROBE_AP_CSW, probe_csw(1'b1, PROBE_PROT_DEFAULT, 2'b00, 3'd0));
  probe_set_tar(die, base + 64'h3);
  probe_ap_write(die, PROBE_AP_DRW, 32'hAB12_3456);
  probe_ap_write(die, PROBE_AP_CSW, probe_csw(1'b1, PROBE_PROT_DEFAULT, 2'b00, 3'd1));
  probe_set_tar(die, base + 64'h6);
  probe_ap_write(die, PROBE_AP_DRW, 32'hBEEF_7788);
  probe_dp_read(PROBE_DP_RDBUFF, data);
  probe_check_word("byte and halfword writes", die, base, 64'hBEEF_4567_ABAB_CDEF);

  // Sized reads return the whole half word that address bit 2 selects
  probe_ap_write(die, PROBE_AP_CSW, probe_csw(1'b1, PROBE_PROT_DEFAULT, 2'b00, 3'd0));
  probe_set_tar(die, base + 64'h5);
  probe_ap_expect(die, PROBE_AP_DRW, 32'hBEEF_4567, "byte read at offset 5");
  probe_ap_write(die, PROBE_AP_CSW, probe_csw(1'b1, PROBE_PROT_DEFAULT, 2'b00, 3'd1));
  probe_set_tar(die, base + 64'h2);
  probe_ap_expect(die, PROBE_AP_DRW, 32'hABAB_CDEF, "halfword read at offset 2");

  // Banked data as 32-bit accesses at TAR[63:4], no increment
  base = 64'h0000_0000_0000_5000;
  die_poke(die, base, 64'hB1B1_B1B1_B0B0_B0B0);
  die_poke(die, base + 64'h8, 64'hB3B3_B3B3_B2B2_B2B2);
  probe_ap_write(die, PROBE_AP_CSW, probe_csw(1'b1, PROBE_PROT_DEFAULT, 2'b01, 3'd0));
  probe_set_tar(die, base + 64'h6);
  for (int n = 0; n < 4; n++) begin
    probe_ap_expect(die, PROBE_AP_BD0 + 8'(4 * n), {4{4'hB, 4'(n)}}, $sformatf("BD%0d", n));
  end
  probe_ap_write(die, PROBE_AP_BD0 + 8'h8, 32'hD2D2_D2D2);
  probe_ap_expect(die, PROBE_AP_TAR_LOW, 32'h0000_5006, "TAR after BDn accesses");
  probe_check_word("BD2 write", die, base + 64'h8, 64'hB3B3_B3B3_D2D2_D2D2);

  // Posted reads
  // Each AP read returns the one before, and RDBUFF makes no new access.
  base = 64'h0000_0000_0000_6000;
  die_poke(die, base, 64'h1111_2222_3333_4444);
  die_poke(die, base + 64'h8, 64'h5555_6666_7777_8888);
  probe_ap_write(die, PROBE_AP_CSW, probe_csw(1'b1, PROBE_PROT_DEFAULT, 2'b00, 3'd2));
  probe_set_tar(die, base);
  u_probe_host.ap_read_posted(die, PROBE_AP_DRW, previous, ack);
  u_probe_host.ap_read_posted(die, PROBE_AP_BD0 + 8'h8, data, ack);
  probe_check_value("posted DRW result", data, 32'h3333_4444);
  u_probe_host.ap_read_posted(die, PROBE_AP_BD0 + 8'h4, data, ack);
  probe_check_value("posted BD2 result", data, 32'h7777_8888);
  probe_dp_read(PROBE_DP_RDBUFF, data);
  probe_check_value("RDBUFF after BD1", data, 32'h1111_2222);
  die_poke(die, base, 64'h0);
  probe_dp_read(PROBE_DP_RDBUFF, data);
  probe_check_value("RDBUFF after the memory changed", data, 32'h1111_2222);
  u_probe_host.ap_read_posted(die, PROBE_AP_CSW, data, ack);
  probe_check_value("posted result before a CSW read", data, 32'h1111_2222);
  probe_dp_read(PROBE_DP_RDBUFF, data);
  probe_check_value("CSW through RDBUFF", data, probe_csw_expected(probe_csw(1'b1, PROBE_PROT_DEFAULT, 2'b00, 3'd2),
                                                                  1'b0));

  // APSEL picks the die
  for (int d = 0; d < 9; d++) begin
    if (dies[d]) begin
      die_poke(d, 64'h7000, 64'h0);
    end
  end
  // Each AP keeps its own Prot, and its commands carry it with the size.
  for (int d = 0; d < 9; d++) begin
    if (dies[d]) begin
      csw = probe_csw(1'b1, 7'h40 | 7'(d), 2'b00, 3'd2);
      probe_ap_write(d, PROBE_AP_CSW, csw);
      probe_ap_expect(d, PROBE_AP_CSW, probe_csw_expected(csw, 1'b0), "CSW with its own Prot");
      probe_set_tar(d, (d & 1) != 0 ? 64'h7004 : 64'h7000);
      probe_ap_write(d, PROBE_AP_DRW, {24'hD1E000, 8'(d)});
      probe_dp_read(PROBE_DP_RDBUFF, data);
      probe_check_header(d, TYPE_AP_WRITE, 7'h40 | 7'(d), 3'd2);
      probe_ap_expect(d, PROBE_AP_DRW, {24'hD1E000, 8'(d)}, "word read back");
      probe_check_header(d, TYPE_AP_READ, 7'h40 | 7'(d), 3'd2);
    end
  end
  for (int d = 0; d < 9; d++) begin
    if (dies[d]) begin
      expected = {24'hD1E000, 8'(d)};
      probe_check_word("APSEL", d, 64'h7000, (d & 1) != 0 ? {expected, 32'h0} : {32'h0, expected});
    end
  end

  // Error at once with DbgSwEnable clear, no command, TAR kept
  base = 64'h0000_0000_0000_8000;
  die_poke(die, base, 64'h600D_600D_600D_600D);
  probe_ap_write(die, PROBE_AP_CSW, probe_csw(1'b0, PROBE_PROT_DEFAULT, 2'b01, 3'd2));
  probe_set_tar(die, base);
  u_probe_host.ap_write(die, PROBE_AP_DRW, 32'hBAD0_0001, ack);
  probe_check(ack == PROBE_OK, $sformatf("DRW write with DbgSwEnable clear: ACK %b", ack));
  probe_dp_read(PROBE_DP_CTRL_STAT, data);
  probe_check_value("CTRL/STAT after a write with DbgSwEnable clear", data, 32'h20);
  u_probe_host.ap_read_posted(die, PROBE_AP_CSW, data, ack);
  probe_check(ack == PROBE_FAULT, $sformatf("AP read while STICKYERR is set: ACK %b, expected FAULT", ack));
  u_probe_host.dp_read(PROBE_DP_RDBUFF, data, ack);
  probe_check(ack == PROBE_FAULT, $sformatf("RDBUFF read while STICKYERR is set: ACK %b, expected FAULT", ack));
  probe_take_sticky(sticky);
  probe_check(sticky, "STICKYERR gone before ABORT");
  probe_ap_expect(die, PROBE_AP_TAR_LOW, base[31:0], "TAR after a failed write");
  u_probe_host.ap_read_posted(die, PROBE_AP_DRW, previous, ack);
  probe_check(ack == PROBE_OK, $sformatf("DRW read with DbgSwEnable clear: ACK %b", ack));
  u_probe_host.dp_read(PROBE_DP_RDBUFF, data, ack);
  probe_take_sticky(sticky);
  probe_check(sticky, "no STICKYERR after a read with DbgSwEnable clear");
  probe_ap_expect(die, PROBE_AP_TAR_LOW, base[31:0], "TAR after a failed read");
  probe_check_word("write with DbgSwEnable clear", die, base, 64'h600D_600D_600D_600D);

  // Secure access needs SDeviceEn
  probe_ap_write(die, PROBE_AP_CSW, probe_csw(1'b1, 7'h03, 2'b00, 3'd2));
  u_probe_host.ap_write(die, PROBE_AP_DRW, 32'hBAD0_0002, ack);
  probe_take_sticky(sticky);
  probe_check(sticky, "no STICKYERR after a secure write with SDeviceEn clear");
  probe_check_word("secure write with SDeviceEn clear", die, base, 64'h600D_600D_600D_600D);
  u_cfg_host.write(PROBE_REG_CTRL, 32'h3, cfg_error);
  u_probe_host.ap_write(die, PROBE_AP_DRW, 32'h5EC0_0003, ack);
  probe_check(ack == PROBE_OK, $sformatf("secure write with SDeviceEn set: ACK %b", ack));
  probe_ap_expect(die, PROBE_AP_DRW, 32'h5EC0_0003, "secure read with SDeviceEn set");
  probe_take_sticky(sticky);
  probe_check(!sticky, "STICKYERR after secure accesses with SDeviceEn set");
  probe_check_word("secure write with SDeviceEn set", die, base, 64'h600D_600D_5EC0_0003);
  u_cfg_host.write(PROBE_REG_CTRL, 32'h2, cfg_error);

  // Memory tasks of the workload
  u_probe_host.forget_state();
  u_probe_host.mem_write32(die, 64'h9004, 32'hFEED_0004, ok);
  probe_check(ok, "mem_write32 failed");
  u_probe_host.mem_read32(die, 64'h9004, data, ok);
  probe_check(ok, "mem_read32 failed");
  probe_check_value("mem_read32", data, 32'hFEED_0004);
  word = die_peek(die, 64'h9000);
  probe_check_value("word after mem_write32", word[63:32], 32'hFEED_0004);

  $display("PROBE test_ap_model: %0d errors on APSEL %0d, %0d WAIT answers so far", probe_errors - errors_before,
           die, u_probe_host.wait_count);
endtask

// REGISTER PORT TEST
// Reset values are checked, so it runs before any other register write. reachable is the expected STATUS[8:0].
task automatic probe_cfg_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
  logic [31:0] data;
  logic error;
  u_cfg_host.read(addr, data, error);
  probe_check(!error, $sformatf("cfg_err on a read of %s", what));
  probe_check_value(what, data, expected);
endtask

task automatic probe_cfg_write(input logic [7:0] addr, input logic [31:0] data, input string what);
  logic error;
  u_cfg_host.write(addr, data, error);
  probe_check(!error, $sformatf("cfg_err on a write of %s", what));
endtask

task automatic test_cfg(input logic [8:0] reachable);
  logic [31:0] data;
  logic error;
  logic [7:0] unmapped [7];
  int errors_before;
  errors_before = probe_errors;
  unmapped = '{8'h1C, 8'h20, 8'h40, 8'h80, 8'hFC, 8'h01, 8'h06};

  // Reset values
  probe_cfg_expect(PROBE_REG_ID, PROBE_ID_VALUE, "ID");
  probe_cfg_expect(PROBE_REG_CTRL, 32'h2, "CTRL at reset");
  probe_cfg_expect(PROBE_REG_STATUS, {23'h0, reachable}, "STATUS");
  probe_cfg_expect(PROBE_REG_RSP_TIMEOUT, 32'd4096, "RSP_TIMEOUT at reset");
  probe_cfg_expect(PROBE_REG_DEAD_TIMEOUT, 32'd8192, "DEAD_TIMEOUT at reset");
  probe_cfg_expect(PROBE_REG_OUTSTANDING, PROBE_OUTSTANDING_VALUE, "OUTSTANDING");

  // Read-write fields, unused bits read 0
  probe_cfg_write(PROBE_REG_CTRL, 32'hFFFF_FFFD, "CTRL");
  probe_cfg_expect(PROBE_REG_CTRL, 32'h1, "CTRL");
  probe_cfg_write(PROBE_REG_CTRL, 32'h2, "CTRL");
  probe_cfg_expect(PROBE_REG_CTRL, 32'h2, "CTRL restored");
  probe_cfg_write(PROBE_REG_RSP_TIMEOUT, 32'hFFFF_A5C3, "RSP_TIMEOUT");
  probe_cfg_expect(PROBE_REG_RSP_TIMEOUT, 32'h0000_A5C3, "RSP_TIMEOUT");
  probe_cfg_write(PROBE_REG_DEAD_TIMEOUT, 32'h8001_3C5A, "DEAD_TIMEOUT");
  probe_cfg_expect(PROBE_REG_DEAD_TIMEOUT, 32'h0000_3C5A, "DEAD_TIMEOUT");
  probe_cfg_expect(PROBE_REG_RSP_TIMEOUT, 32'h0000_A5C3, "RSP_TIMEOUT beside DEAD_TIMEOUT");

  // Read-only registers ignore writes without an error
  probe_cfg_write(PROBE_REG_ID, 32'h0, "ID");
  probe_cfg_write(PROBE_REG_OUTSTANDING, 32'h0, "OUTSTANDING");
  probe_cfg_write(PROBE_REG_STATUS, 32'hFFFF_FFFF, "STATUS");
  probe_cfg_expect(PROBE_REG_ID, PROBE_ID_VALUE, "ID after a write");
  probe_cfg_expect(PROBE_REG_OUTSTANDING, PROBE_OUTSTANDING_VALUE, "OUTSTANDING after a write");
  probe_cfg_expect(PROBE_REG_STATUS, {23'h0, reachable}, "STATUS after a write");

  // Any write clears the error counts
  probe_cfg_write(PROBE_REG_ERR_COUNT, 32'h0, "ERR_COUNT");
  probe_cfg_expect(PROBE_REG_ERR_COUNT, 32'h0, "ERR_COUNT after clearing");

  // Unmapped offsets
  foreach (unmapped[i]) begin
    u_cfg_host.read(unmapped[i], data, error);
    probe_check(error, $sformatf("no cfg_err on a read of %h", unmapped[i]));
    probe_check_value($sformatf("unmapped %h", unmapped[i]), data, 32'h0);
    u_cfg_host.write(unmapped[i], 32'hFFFF_FFFF, error);
    probe_check(error, $sformatf("no cfg_err on a write of %h", unmapped[i]));
  end
  probe_cfg_expect(PROBE_REG_CTRL, 32'h2, "CTRL after unmapped writes");
  probe_cfg_expect(PROBE_REG_RSP_TIMEOUT, 32'h0000_A5C3, "RSP_TIMEOUT after unmapped writes");
  probe_cfg_expect(PROBE_REG_DEAD_TIMEOUT, 32'h0000_3C5A, "DEAD_TIMEOUT after unmapped writes");

  // Reset values back for the rest of the run
  probe_cfg_write(PROBE_REG_RSP_TIMEOUT, 32'd4096, "RSP_TIMEOUT");
  probe_cfg_write(PROBE_REG_DEAD_TIMEOUT, 32'd8192, "DEAD_TIMEOUT");

  $display("PROBE test_cfg: %0d errors", probe_errors - errors_before);
endtask

// WORKLOAD AND RESET STEPS
// One write and read-back on die (step mod 9), away from download addresses.
task automatic probe_workload_step(input int step);
  logic [63:0] addr;
  logic [63:0] word;
  logic [31:0] data;
  logic [31:0] value;
  logic ok;
  int die;
  int offset;
  die = step % 9;
  offset = 8 * (step % 128) + 4 * (step % 2);
  addr = PROBE_WORKLOAD_BASE + 64'(offset);
  value = {8'hA5, 8'(die), 16'(step)};
  u_probe_host.mem_write32(die, addr, value, ok);
  probe_check(ok, $sformatf("workload step %0d: write to die %0d failed", step, die));
  u_probe_host.mem_read32(die, addr, data, ok);
  probe_check(ok, $sformatf("workload step %0d: read from die %0d failed", step, die));
  probe_check_value($sformatf("workload step %0d read", step), data, value);
  word = die_peek(die, addr);
  probe_check_value($sformatf("workload step %0d die word", step), addr[2] ? word[63:32] : word[31:0], value);
endtask

// First probe and register accesses after the named domain's reset has ended. The reset values and the first AP
// read result are checked, so no other probe access may come between the reset and this task.
task automatic probe_after_reset(input string domain);
  logic [31:0] expected;
  logic known;
  logic [31:0] data;
  logic [2:0] ack;
  logic sticky;
  logic error;
  logic ok;
  int tries;
  case (domain)
    "core": begin
      // STICKYERR may be set by an access that was pending, so it is only cleared here.
      u_probe_host.forget_state();
      u_probe_host.sticky_read(sticky);
      if (sticky) begin
        u_probe_host.sticky_clear();
      end
      // A core reset leaves the port's last AP read result in place, so the first AP read returns it. The
      // callers make no AP read that the reset could cut, so no failed read has cleared it.
      expected = u_probe_host.last_result;
      known = u_probe_host.last_result_known;
      u_probe_host.ap_read_posted(0, PROBE_AP_CSW, data, ack);
      probe_check(ack == PROBE_OK, $sformatf("first AP read after a core reset: ACK %b", ack));
      probe_check(known, "the last AP read result before the core reset is not known to the probe model");
      probe_check_value("first AP read result after a core reset", data, expected);
      probe_dp_read(PROBE_DP_RDBUFF, data);
      probe_check_value("CSW after a core reset", data, PROBE_CSW_RESET);
      probe_ap_expect(0, PROBE_AP_TAR_LOW, 32'h0, "TAR low after a core reset");
      probe_ap_expect(0, PROBE_AP_TAR_HIGH, 32'h0, "TAR high after a core reset");
      for (int d = 1; d < 9; d++) begin
        probe_ap_expect(d, PROBE_AP_CSW, PROBE_CSW_RESET, "CSW after a core reset");
      end
      probe_cfg_expect(PROBE_REG_CTRL, 32'h2, "CTRL after a core reset");
      probe_cfg_expect(PROBE_REG_RSP_TIMEOUT, 32'd4096, "RSP_TIMEOUT after a core reset");
      u_probe_host.mem_write32(0, PROBE_WORKLOAD_BASE + 64'h800, 32'hC0E0_0001, ok);
      probe_check(ok, "probe write to die 0 after a core reset failed");
      u_probe_host.mem_read32(0, PROBE_WORKLOAD_BASE + 64'h800, data, ok);
      probe_check(ok, "probe read from die 0 after a core reset failed");
      probe_check_value("probe read from die 0 after a core reset", data, 32'hC0E0_0001);
    end
    "probe": begin
      // SELECT and both sticky flags are cleared, and no line reset is sent first.
      u_probe_host.forget_state();
      probe_dp_read(PROBE_DP_CTRL_STAT, data);
      probe_check_value("CTRL/STAT after a probe reset", data, 32'h0);
      probe_dp_read(PROBE_DP_SELECT, data);
      probe_check_value("SELECT after a probe reset", data, 32'h0);
      probe_dp_read(PROBE_DP_DPIDR, data);
      probe_check_value("DPIDR after a probe reset", data, PROBE_DPIDR_VALUE);
      probe_ap_expect(0, PROBE_AP_IDR, PROBE_IDR_VALUE, "IDR after a probe reset");
    end
    "cfg": begin
      probe_cfg_expect(PROBE_REG_ID, PROBE_ID_VALUE, "ID after a cfg reset");
      u_cfg_host.read(PROBE_REG_RSP_TIMEOUT, data, error);
      probe_cfg_write(PROBE_REG_RSP_TIMEOUT, 32'h0000_0777, "RSP_TIMEOUT after a cfg reset");
      probe_cfg_expect(PROBE_REG_RSP_TIMEOUT, 32'h0000_0777, "RSP_TIMEOUT after a cfg reset");
      probe_cfg_write(PROBE_REG_RSP_TIMEOUT, data, "RSP_TIMEOUT");
    end
    "fab": begin
      // The reset status crosses by handshake, so STATUS[17] may lag a few reads.
      tries = 0;
      do begin
        u_cfg_host.read(PROBE_REG_STATUS, data, error);
        tries++;
      end while (data[17] && tries < 16);
      probe_check(!data[17], "STATUS[17] still set after the fab reset ended");
      probe_check(!data[16], "STATUS[16] set by a fab reset");
    end
    default: begin
      probe_check(1'b0, $sformatf("probe_after_reset: unknown domain %s", domain));
    end
  endcase
endtask

// NAMES THE BENCH CALLS
task automatic probe_test_swd();
  test_probe_swd();
  test_ap_model(9'h1FF);
endtask

task automatic probe_test_jtag();
  test_probe_jtag();
endtask

task automatic probe_test_burst();
  test_write_burst(3);
endtask

task automatic cfg_test();
  test_cfg(9'h1FF);
endtask
