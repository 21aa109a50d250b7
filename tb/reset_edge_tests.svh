// DP CONSTANTS
localparam logic [31:0] PROBE_CTRL_ORUNDETECT = 32'h0000_0001;
localparam logic [31:0] PROBE_CTRL_STICKYORUN = 32'h0000_0002;
localparam logic [31:0] PROBE_CTRL_WDATAERR = 32'h0000_0080;
localparam logic [31:0] PROBE_CTRL_POWER_REQUESTS = 32'h5000_0000;
localparam logic [31:0] PROBE_CTRL_POWER_UP = 32'hF000_0000;
localparam logic [31:0] PROBE_ABORT_WDERRCLR = 32'h0000_0008;
localparam logic [31:0] PROBE_ABORT_ORUNERRCLR = 32'h0000_0010;
localparam logic [2:0] PROBE_WAIT = 3'b010;
localparam logic [2:0] PROBE_JTAG_WAIT = 3'b001;
localparam logic [3:0] PROBE_IR_APACC = 4'hB;

task automatic ctrl_stat_expect(input logic [31:0] expected, input string what);
  logic [31:0] data;
  probe_dp_read(PROBE_DP_CTRL_STAT, data);
  probe_check_value($sformatf("CTRL/STAT %s", what), data, expected);
endtask

// CTRL/STAT OVER SWD
// Power-up handshake, overrun detection and WDATAERR, each sticky flag with the ABORT bit that clears it.
task automatic test_ctrl_stat_swd(input int die);
  logic [63:0] base;
  logic [31:0] data;
  logic [2:0] ack;
  int errors_before;
  errors_before = probe_errors;
  base = 64'h0000_0000_0000_A000;
  u_probe_host.forget_state();

  // Power-up requests and acknowledges
  probe_dp_write(PROBE_DP_CTRL_STAT, PROBE_CTRL_POWER_REQUESTS);
  ctrl_stat_expect(PROBE_CTRL_POWER_UP, "after both power-up requests");
  probe_dp_write(PROBE_DP_CTRL_STAT, 32'h1000_0000);
  ctrl_stat_expect(32'h3000_0000, "after CDBGPWRUPREQ alone");
  probe_dp_write(PROBE_DP_CTRL_STAT, 32'h4000_0000);
  ctrl_stat_expect(32'hC000_0000, "after CSYSPWRUPREQ alone");
  probe_dp_write(PROBE_DP_CTRL_STAT, PROBE_CTRL_ORUNDETECT);
  ctrl_stat_expect(PROBE_CTRL_ORUNDETECT, "after ORUNDETECT alone");

  // Overrun detection
  // The die answers late, so an RDBUFF read right after a DRW write is answered WAIT.
  eps[die].late_cycles = 800;
  die_poke(die, base, 64'h0);
  probe_dp_write(PROBE_DP_CTRL_STAT, 32'h0);
  probe_ap_write(die, PROBE_AP_CSW, probe_csw(1'b1, PROBE_PROT_DEFAULT, 2'b00, 3'd2));
  probe_set_tar(die, base);
  probe_dp_read(PROBE_DP_RDBUFF, data);
  probe_dp_write(PROBE_DP_CTRL_STAT, PROBE_CTRL_POWER_REQUESTS | PROBE_CTRL_ORUNDETECT);
  u_probe_host.swd_packet(1'b1, 1'b0, PROBE_AP_DRW[3:0], 32'h0A0A_0001, 1'b0, 1'b0, ack, data);
  probe_check(ack == PROBE_OK, $sformatf("DRW write to a late die: ACK %b", ack));
  u_probe_host.swd_packet(1'b0, 1'b1, PROBE_DP_RDBUFF, '0, 1'b0, 1'b0, ack, data);
  probe_check(ack == PROBE_WAIT, $sformatf("RDBUFF read behind a pending write: ACK %b, expected WAIT", ack));
  ctrl_stat_expect(PROBE_CTRL_POWER_UP | PROBE_CTRL_STICKYORUN | PROBE_CTRL_ORUNDETECT,
                   "after a WAIT with ORUNDETECT set");

  // The pending write still completes, and a later AP access is refused until ORUNERRCLR
  u_probe_host.idle_cycles(60);
  probe_check_word("write pending at the overrun", die, base, 64'h0000_0000_0A0A_0001);
  u_probe_host.swd_packet(1'b1, 1'b0, PROBE_AP_TAR_LOW[3:0], base[31:0] + 32'h40, 1'b0, 1'b0, ack, data);
  probe_check(ack == PROBE_FAULT, $sformatf("TAR write while STICKYORUN is set: ACK %b, expected FAULT", ack));
  probe_dp_write(PROBE_DP_ABORT, PROBE_STKERRCLR | PROBE_ABORT_WDERRCLR);
  ctrl_stat_expect(PROBE_CTRL_POWER_UP | PROBE_CTRL_STICKYORUN | PROBE_CTRL_ORUNDETECT,
                   "after ABORT with STKERRCLR and WDERRCLR");
  probe_dp_write(PROBE_DP_ABORT, PROBE_ABORT_ORUNERRCLR);
  ctrl_stat_expect(PROBE_CTRL_POWER_UP | PROBE_CTRL_ORUNDETECT, "after ABORT.ORUNERRCLR");

  // Without ORUNDETECT a WAIT leaves STICKYORUN clear
  probe_dp_write(PROBE_DP_CTRL_STAT, PROBE_CTRL_POWER_REQUESTS);
  u_probe_host.swd_packet(1'b1, 1'b0, PROBE_AP_DRW[3:0], 32'h0A0A_0002, 1'b0, 1'b0, ack, data);
  probe_check(ack == PROBE_OK, $sformatf("second DRW write to a late die: ACK %b", ack));
  u_probe_host.swd_packet(1'b0, 1'b1, PROBE_DP_RDBUFF, '0, 1'b0, 1'b0, ack, data);
  probe_check(ack == PROBE_WAIT, $sformatf("RDBUFF read behind the second write: ACK %b, expected WAIT", ack));
  ctrl_stat_expect(PROBE_CTRL_POWER_UP, "after a WAIT with ORUNDETECT clear");
  u_probe_host.idle_cycles(60);
  eps[die].late_cycles = 0;
  probe_check_word("write after ORUNERRCLR", die, base, 64'h0000_0000_0A0A_0002);
  u_probe_host.forget_state();
  probe_ap_expect(die, PROBE_AP_TAR_LOW, base[31:0], "TAR after a write refused for STICKYORUN");
  probe_dp_write(PROBE_DP_CTRL_STAT, 32'h0);
  ctrl_stat_expect(32'h0, "after the power-up requests are withdrawn");

  // WDATAERR from a DP write with bad data parity, which is not performed
  probe_dp_write(PROBE_DP_SELECT, {8'(die), 24'h0});
  u_probe_host.swd_packet(1'b0, 1'b0, PROBE_DP_SELECT, 32'h0700_00F0, 1'b0, 1'b1, ack, data);
  probe_check(ack == PROBE_OK, $sformatf("SELECT write with bad data parity: ACK %b", ack));
  ctrl_stat_expect(PROBE_CTRL_WDATAERR, "after a SELECT write with bad data parity");
  u_probe_host.idle_cycles(2);
  probe_check(probe_sticky_err === 1'b0, "probe_sticky_err high with WDATAERR alone");
  u_probe_host.swd_packet(1'b1, 1'b1, PROBE_AP_CSW[3:0], '0, 1'b0, 1'b0, ack, data);
  probe_check(ack == PROBE_FAULT, $sformatf("AP read while WDATAERR is set: ACK %b, expected FAULT", ack));
  probe_dp_write(PROBE_DP_ABORT, PROBE_STKERRCLR | PROBE_ABORT_ORUNERRCLR);
  ctrl_stat_expect(PROBE_CTRL_WDATAERR, "after ABORT with STKERRCLR and ORUNERRCLR");
  probe_dp_write(PROBE_DP_ABORT, PROBE_ABORT_WDERRCLR);
  ctrl_stat_expect(32'h0, "after ABORT.WDERRCLR");
  probe_dp_read(PROBE_DP_SELECT, data);
  probe_check_value("SELECT after a write with bad data parity", data, {8'(die), 24'h0});
  u_probe_host.forget_state();

  $display("PROBE test_ctrl_stat_swd: %0d errors", probe_errors - errors_before);
endtask

// CTRL/STAT OVER JTAG
task automatic test_ctrl_stat_jtag(input int die);
  logic [63:0] base;
  logic [63:0] scan_out;
  logic [31:0] data;
  logic [3:0] captured;
  logic [2:0] ack;
  int errors_before;
  errors_before = probe_errors;
  base = 64'h0000_0000_0000_A100;
  probe_change_mode(1'b0);
  u_probe_host.jtag_reset();

  // Power-up and overrun detection, where the scan after a DRW write to a late die captures WAIT
  eps[die].late_cycles = 800;
  die_poke(die, base, 64'h0);
  u_probe_host.ap_write(die, PROBE_AP_CSW, probe_csw(1'b1, PROBE_PROT_DEFAULT, 2'b00, 3'd2), ack);
  u_probe_host.ap_write(die, PROBE_AP_TAR_LOW, base[31:0], ack);
  u_probe_host.dp_write(PROBE_DP_CTRL_STAT, PROBE_CTRL_POWER_REQUESTS | PROBE_CTRL_ORUNDETECT, ack);
  u_probe_host.jtag_ir_scan(PROBE_IR_APACC, captured);
  u_probe_host.jtag_dr_scan(35, {29'h0, 32'h0B0B_0001, 2'b11, 1'b0}, scan_out);
  u_probe_host.jtag_dr_scan(35, {29'h0, base[31:0] + 32'h40, 2'b01, 1'b0}, scan_out);
  probe_check(scan_out[2:0] == PROBE_JTAG_WAIT,
              $sformatf("APACC scan behind a pending write captured ACK %b, expected WAIT", scan_out[2:0]));
  u_probe_host.idle_cycles(60);
  u_probe_host.dp_read(PROBE_DP_CTRL_STAT, data, ack);
  probe_check_value("CTRL/STAT over JTAG after a WAIT with ORUNDETECT set", data,
                    PROBE_CTRL_POWER_UP | PROBE_CTRL_STICKYORUN | PROBE_CTRL_ORUNDETECT);
  probe_check_word("JTAG write pending at the overrun", die, base, 64'h0000_0000_0B0B_0001);

  // APACC is not performed while STICKYORUN is set
  u_probe_host.ap_write(die, PROBE_AP_TAR_LOW, base[31:0] + 32'h80, ack);
  u_probe_host.dp_write(PROBE_DP_ABORT, PROBE_ABORT_ORUNERRCLR, ack);
  u_probe_host.dp_read(PROBE_DP_CTRL_STAT, data, ack);
  probe_check_value("CTRL/STAT over JTAG after ABORT.ORUNERRCLR", data,
                    PROBE_CTRL_POWER_UP | PROBE_CTRL_ORUNDETECT);
  u_probe_host.dp_write(PROBE_DP_CTRL_STAT, 32'h0, ack);
  eps[die].late_cycles = 0;
  u_probe_host.ap_read(die, PROBE_AP_TAR_LOW, data, ack);
  probe_check_value("TAR over JTAG after writes refused for STICKYORUN", data, base[31:0]);

  probe_change_mode(1'b1);
  u_probe_host.connect(1'b1);
  $display("PROBE test_ctrl_stat_jtag: %0d errors", probe_errors - errors_before);
endtask

// READY OUTPUTS IN RESET
// From the moment a reset pin falls, the ready outputs of its domain are low. In a core reset the AXI side may
// take transfers until its readies fall, one core and three fab cycles after core_rst_n falls. From then on it
// takes no new address, and no beat outside a burst whose address it took before.
localparam int READY_REPORTS = 8;
localparam real FAB_PERIOD = 1.25;
localparam logic [3:0] READY_WRITE_ID = 4'd12;

logic [8:0] core_ready_seen;         // core readies high during the current core reset
logic [8:0] core_ready_before;       // core readies after the last core edge
logic [8:0] core_ready_at_fall;      // core readies that were high as some core reset fell
int core_ready_first_edge;
int core_reset_edges;
logic [2:0] fab_ready_seen;
int fab_ready_first_edge;
int fab_reset_edges;
logic [2:0] axi_taken_in_core_reset;  // after the readies should have fallen
logic [2:0] axi_taken_in_window;      // before then, kept after the reset ends
logic [1:0] axi_ready_in_core_reset;  // arready and awready high after they should have fallen
realtime axi_ready_late;              // first time seen so
realtime core_fall_time;
realtime axi_last_taken;             // last transfer after the readies should have fallen
logic [1:0] ready_write_resp;
bit ready_write_answered;
int axi_open_writes;
bit axi_open_beats;
int ready_faults;
int ready_resets;
int ready_reports [3];

initial begin
  core_ready_seen = '0;
  core_ready_before = '0;
  core_ready_at_fall = '0;
  fab_ready_seen = '0;
  axi_taken_in_core_reset = '0;
  axi_taken_in_window = '0;
  axi_ready_in_core_reset = '0;
  axi_ready_late = 0.0;
  ready_write_answered = 0;
  axi_open_writes = 0;
  axi_open_beats = 0;
  ready_faults = 0;
  ready_resets = 0;
  ready_reports = '{0, 0, 0};
end

function automatic logic [8:0] core_readies();
  return {lap_rx_ready, dl7_rx_ready, dl6_rx_ready, dl5_rx_ready, dl4_rx_ready, dl3_rx_ready, dl2_rx_ready,
          dl1_rx_ready, dl0_rx_ready};
endfunction

function automatic logic [2:0] fab_readies();
  return {axi_arready, axi_wready, axi_awready};
endfunction

function automatic string core_ready_names(input logic [8:0] mask);
  string names;
  names = "";
  for (int i = 0; i < 8; i++) begin
    if (mask[i]) begin
      names = {names, $sformatf(" dl%0d_rx_ready", i)};
    end
  end
  if (mask[8]) begin
    names = {names, " lap_rx_ready"};
  end
  return names;
endfunction

function automatic string fab_ready_names(input logic [2:0] mask);
  string names;
  names = "";
  if (mask[0]) begin
    names = {names, " axi_awready"};
  end
  if (mask[1]) begin
    names = {names, " axi_wready"};
  end
  if (mask[2]) begin
    names = {names, " axi_arready"};
  end
  return names;
endfunction

// Each kind (core readies, AXI transfers in a core reset, fab readies) is reported at most READY_REPORTS times.
function automatic void ready_fault(input int kind, input string message);
  ready_faults++;
  probe_errors++;
  ready_reports[kind]++;
  if (ready_reports[kind] <= READY_REPORTS) begin
    $error("reset edge: %s", message);
  end
endfunction

// An X counts as high, so only a clean 0 passes.
function automatic logic [8:0] core_readies_high();
  logic [8:0] readies;
  readies = core_readies();
  for (int i = 0; i < 9; i++) begin
    readies[i] = readies[i] !== 1'b0;
  end
  return readies;
endfunction

function automatic logic [2:0] fab_readies_high();
  logic [2:0] readies;
  readies = fab_readies();
  for (int i = 0; i < 3; i++) begin
    readies[i] = readies[i] !== 1'b0;
  end
  return readies;
endfunction

function automatic void core_ready_sample(input int edge_count);
  if (core_readies_high() != '0 && core_ready_seen == '0) begin
    core_ready_first_edge = edge_count;
  end
  core_ready_seen |= core_readies_high();
endfunction

always @(posedge core_clk) begin
  #0.02;
  if (core_rst_n) begin
    core_ready_before = core_readies();
  end
end

always @(negedge core_rst_n) begin
  if (observe) begin
    ready_resets++;
    core_ready_at_fall |= core_ready_before;
    core_ready_seen = '0;
    axi_taken_in_core_reset = '0;
    axi_taken_in_window = '0;
    axi_ready_in_core_reset = '0;
    axi_ready_late = 0.0;
    core_fall_time = $realtime;
    core_reset_edges = 0;
    #0.01;
    core_ready_sample(0);
  end
end

always @(posedge core_clk) begin
  if (observe && !core_rst_n) begin
    core_reset_edges++;
    #0.01;
    if (!core_rst_n) begin
      core_ready_sample(core_reset_edges);
    end
  end
end

always @(posedge core_rst_n) begin
  string taken;
  if (observe && core_ready_seen != '0) begin
    ready_fault(0, $sformatf("core reset ending at %.1f ns:%s high in core reset, first %0d core edges after the fall",
                             $realtime, core_ready_names(core_ready_seen), core_ready_first_edge));
  end
  if (observe && axi_taken_in_core_reset != '0) begin
    taken = "";
    if (axi_taken_in_core_reset[0]) begin
      taken = {taken, " a write address"};
    end
    if (axi_taken_in_core_reset[1]) begin
      taken = {taken, " a beat outside an accepted burst"};
    end
    if (axi_taken_in_core_reset[2]) begin
      taken = {taken, " a read address"};
    end
    ready_fault(1, $sformatf("core reset ending at %.1f ns: the AXI side took%s while core_rst_n was low, %s",
                             $realtime, taken,
                             $sformatf("the last %.2f ns after it fell, where its readies fall within %.2f ns",
                                       axi_last_taken - core_fall_time, axi_reset_window())));
  end
  if (observe && axi_ready_in_core_reset != '0) begin
    ready_fault(1, $sformatf("core reset ending at %.1f ns:%s high %.2f ns after core_rst_n fell, %s %.2f ns",
                             $realtime, fab_ready_names({axi_ready_in_core_reset[1], 1'b0,
                                                         axi_ready_in_core_reset[0]}),
                             axi_ready_late, "where they fall within", axi_reset_window()));
  end
  core_ready_seen = '0;
  axi_taken_in_core_reset = '0;
  axi_ready_in_core_reset = '0;
end

always @(negedge fab_rst_n) begin
  if (observe) begin
    fab_ready_seen = '0;
    fab_reset_edges = 0;
    #0.01;
    fab_ready_first_edge = 0;
    fab_ready_seen = fab_readies_high();
  end
end

always @(posedge fab_clk) begin
  if (observe && !fab_rst_n) begin
    fab_reset_edges++;
    #0.01;
    if (!fab_rst_n) begin
      if (fab_ready_seen == '0 && fab_readies_high() != '0) begin
        fab_ready_first_edge = fab_reset_edges;
      end
      fab_ready_seen |= fab_readies_high();
    end
  end
end

always @(posedge fab_rst_n) begin
  if (observe && fab_ready_seen != '0) begin
    ready_fault(2, $sformatf("fab reset ending at %.1f ns:%s high in fab reset, first %0d fab edges after the fall",
                             $realtime, fab_ready_names(fab_ready_seen), fab_ready_first_edge));
  end
  fab_ready_seen = '0;
end

// Time from the fall of core_rst_n within which the AXI readies fall
function automatic realtime axi_reset_window();
  return core_period + 3.0 * FAB_PERIOD;
endfunction

// Transfers at the AXI pins while the core is in reset
always @(posedge fab_clk) begin
  logic [2:0] taken;
  if (!fab_rst_n) begin
    axi_open_writes = 0;
    axi_open_beats = 0;
  end else begin
    if (observe && !core_rst_n) begin
      taken[0] = axi_awvalid && axi_awready;
      taken[1] = axi_wvalid && axi_wready && axi_open_writes == 0 && !axi_open_beats;
      taken[2] = axi_arvalid && axi_arready;
      if ($realtime - core_fall_time <= axi_reset_window() + 0.001) begin
        axi_taken_in_window |= taken;
      end else begin
        axi_ready_in_core_reset |= {axi_arready !== 1'b0, axi_awready !== 1'b0};
        if (taken != '0) begin
          axi_taken_in_core_reset |= taken;
          axi_last_taken = $realtime;
        end
        if (axi_ready_in_core_reset != '0 && axi_ready_late == 0.0) begin
          axi_ready_late = $realtime - core_fall_time;
        end
      end
    end
    if (axi_awvalid && axi_awready) begin
      axi_open_writes++;
    end
    if (axi_wvalid && axi_wready) begin
      axi_open_beats = !axi_wlast;
      if (axi_wlast && axi_open_writes > 0) begin
        axi_open_writes--;
      end
    end
  end
end

always @(posedge fab_clk) begin
  if (fab_rst_n && axi_bvalid && axi_bready && axi_bid == READY_WRITE_ID) begin
    ready_write_resp = axi_bresp;
    ready_write_answered = 1;
  end
end

// Core resets at three phases of core_clk with the block idle and asleep, one in die traffic, one with an AXI read
// and write offered as it falls, and a fab reset in mid-cycle with the AXI side idle. The idle resets last past
// the time within which the AXI readies fall.
task automatic test_ready_in_reset();
  localparam logic [63:0] LINE_BYTE = 64'h0000_0000_4700_0000;
  logic [63:0] data;
  logic [63:0] line_before [8];
  logic [63:0] line_beats [8];
  logic [1:0] resp;
  bit ok;
  bit write_ok;
  int faults_before;
  faults_before = ready_faults;
  for (int phase = 1; phase < 4; phase++) begin
    wait_quiet(10000, "before an idle core reset");
    core_cycles(400);
    if (core_readies() != '0) begin
      $display("reset edge: readies%s high after 400 idle cycles", core_ready_names(core_readies()));
    end
    @(posedge core_clk);
    #(core_period * real'(phase) / 4.0);
    core_rst_n = 1'b0;
    core_cycles(8);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_links_up(2000);
  end

  // Die traffic across a core reset, so that busy links have rx_ready high as it falls
  fork
    background_traffic(20);
    begin
      core_cycles(150);
      #(core_period / 2.0);
      core_rst_n = 1'b0;
      core_cycles(4);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      wait_links_up(2000);
      core_cycles(200);
      abandon_requests();
    end
  join
  wait_quiet(10000, "traffic after a core reset");

  // DL_STATUS read and a download line offered from the first fab edge after core_rst_n falls. One taken before
  // the readies fall is met by the reset: the read returns bit 32 alone, and the write is answered SLVERR with its
  // beats dropped. One taken after the reset is carried out.
  foreach (line_beats[i]) begin
    line_before[i] = die_peek(3, LINE_BYTE + 64'(8 * i));
    line_beats[i] = {$urandom(), $urandom()};
    u_axi.put_beat(line_beats[i], 8'hFF);
  end
  ready_write_answered = 0;
  expected_b.push_back({1'b0, 2'd0});
  @(posedge fab_clk);
  #0.3;
  fork
    u_axi.read_burst(4'd5, 64'h0100_0000_0000_0000, 1, data, resp, ok);
    u_axi.write_burst(READY_WRITE_ID, download_address(3, LINE_BYTE), 8, 3'd3, 2'd1, write_ok);
    begin
      core_rst_n = 1'b0;
      core_cycles(20);
      @(negedge core_clk);
      core_rst_n = 1'b1;
    end
  join
  wait_links_up(2000);
  wait_b_done(5000);
  probe_check(ok && write_ok && ready_write_answered, $sformatf({"AXI transfers offered as a core reset fell: ",
              "read taken %0d, write taken %0d, write answered %0d"}, ok, write_ok, ready_write_answered));
  if (axi_taken_in_window[2]) begin
    probe_check(resp == 2'd0 && data == 64'h0000_0001_0000_0000,
                $sformatf("DL_STATUS read taken before the readies fell in a core reset: %h/%0d, expected bit 32 alone",
                          data, resp));
  end else begin
    probe_check(resp == 2'd0 && !data[32], $sformatf("DL_STATUS read held off in a core reset: %h/%0d", data, resp));
  end
  download_commit();
  wait_b_done(5000);
  wait_quiet(10000, "download line offered as a core reset fell");
  if (axi_taken_in_window[0]) begin
    probe_check(ready_write_resp == 2'd2, $sformatf({"download burst taken before the readies fell in a core reset ",
                                                    "answered %0d, expected SLVERR"}, ready_write_resp));
  end else begin
    probe_check(ready_write_resp == 2'd0, $sformatf("download burst held off in a core reset answered %0d",
                                                    ready_write_resp));
  end
  foreach (line_beats[i]) begin
    probe_check_word(axi_taken_in_window[0] ? "download beat dropped in a core reset" :
                     "download beat held off in a core reset", 3, LINE_BYTE + 64'(8 * i),
                     axi_taken_in_window[0] ? line_before[i] : line_beats[i]);
  end

  // Fab reset in mid-cycle
  repeat (20) @(posedge fab_clk);
  #(0.4);
  fab_rst_n = 1'b0;
  repeat (4) @(posedge fab_clk);
  @(negedge fab_clk);
  fab_rst_n = 1'b1;
  repeat (20) @(posedge fab_clk);

  $display("PROBE test_ready_in_reset: %0d ready faults here, %0d over %0d core resets in the run;%s high as one fell",
           ready_faults - faults_before, ready_faults, ready_resets, core_ready_names(core_ready_at_fall));
  $display("PROBE test_ready_in_reset: AXI read and write taken before the readies fell in a core reset: %0d and %0d",
           axi_taken_in_window[2], axi_taken_in_window[0]);
endtask

// REGISTER WRITE ACROSS A CORE RESET
// A DEAD_TIMEOUT write, with core_rst_n low for three core cycles from -4 to +45 core cycles around the rise of
// cfg_req, in half-cycle steps. An error answer means the write was not performed. A plain answer means it was
// performed once, before the reset (which then restores 8192) or after it.
realtime cfg_request_time;

always @(posedge cfg_req) begin
  cfg_request_time = $realtime;
end

task automatic test_cfg_write_across_reset();
  logic [31:0] value;
  logic [31:0] data;
  logic error;
  logic read_error;
  realtime fall_time;
  realtime request_time;
  real offset;
  int counts [3];
  int errors_before;
  errors_before = probe_errors - ready_faults;
  counts = '{0, 0, 0};
  for (int step = 0; step < 100; step++) begin
    value = 32'h1000 + 32'(step);
    @(negedge cfg_clk);
    fork
      begin
        #3.9;
        u_cfg_host.write(PROBE_REG_DEAD_TIMEOUT, value, error);
      end
      begin
        #(0.1 + real'(step) * core_period / 2.0);
        fall_time = $realtime;
        core_rst_n = 1'b0;
        #(3.0 * core_period);
        core_rst_n = 1'b1;
      end
    join
    request_time = cfg_request_time;
    offset = (fall_time - request_time) / core_period;
    core_cycles(6);
    u_cfg_host.read(PROBE_REG_DEAD_TIMEOUT, data, read_error);
    probe_check(!read_error, $sformatf("DEAD_TIMEOUT read after a core reset at %.1f core cycles: cfg_err", offset));
    if (error) begin
      counts[0]++;
      probe_check(data == 32'd8192, $sformatf({"DEAD_TIMEOUT write answered cfg_err, core reset at %.1f core cycles ",
                                               "from cfg_req: reads %0d, written %0d"}, offset, data, value));
    end else if (data == value) begin
      counts[1]++;
    end else begin
      counts[2]++;
      probe_check(data == 32'd8192 && fall_time > request_time,
                  $sformatf({"DEAD_TIMEOUT write answered without error, core reset at %.1f core cycles from cfg_req: ",
                             "reads %0d, written %0d"}, offset, data, value));
    end
  end
  wait_links_up(2000);
  $display("PROBE test_cfg_write_across_reset: %0d errors; %0d answered cfg_err, %0d performed after the reset, %0d %s",
           probe_errors - ready_faults - errors_before, counts[0], counts[1], counts[2], "before it");
endtask

// PROBE WRITE ACROSS A CORE RESET
// An SWD DRW write to AP 0, with core_rst_n low for three core cycles from 0 to 108 core cycles (and at 200 and
// 280) after the edge that samples its data parity. Either the local access port takes it once and STICKYERR stays
// clear, or STICKYERR is set and nothing reaches the port after the reset.
task automatic test_probe_write_across_reset();
  logic [31:0] value;
  logic [31:0] data;
  logic [2:0] write_ack;
  logic [2:0] ack;
  logic sticky;
  int start;
  int at_fall;
  int at_rise;
  int taken_before;
  int taken_after;
  int counts [3];
  int offsets [$];
  int offset;
  int errors_before;
  errors_before = probe_errors - ready_faults;
  counts = '{0, 0, 0};
  for (int step = 0; step <= 108; step += 6) begin
    offsets.push_back(step);
  end
  offsets.push_back(200);
  offsets.push_back(280);
  foreach (offsets[i]) begin
    offset = offsets[i];
    value = 32'hD500_0000 | 32'(offset);
    u_probe_host.forget_state();
    probe_ap_write(0, PROBE_AP_CSW, 32'hC300_0002);
    probe_ap_write(0, PROBE_AP_TAR_LOW, 32'h0000_1000);
    probe_dp_read(PROBE_DP_RDBUFF, data);
    start = eps[0].commands;
    fork
      u_probe_host.ap_write(0, PROBE_AP_DRW, value, write_ack);
      begin
        repeat (46) @(negedge probe_clk);
        @(posedge probe_clk);
        repeat (offset) @(posedge core_clk);
        #(core_period * 0.3);
        at_fall = eps[0].commands;
        core_rst_n = 1'b0;
        core_cycles(3);
        #(core_period * 0.3);
        at_rise = eps[0].commands;
        core_rst_n = 1'b1;
      end
    join
    u_probe_host.dp_read(PROBE_DP_RDBUFF, data, ack);
    u_probe_host.dp_read(PROBE_DP_CTRL_STAT, data, ack);
    sticky = data[5];
    taken_before = at_fall - start;
    taken_after = eps[0].commands - at_rise;
    probe_check(write_ack == PROBE_OK, $sformatf("DRW write with a core reset %0d cycles after it: ACK %b", offset,
                                                 write_ack));
    probe_check(taken_before + taken_after <= 1,
                $sformatf("DRW write with a core reset %0d cycles after it reached AP 0 %0d times", offset,
                          taken_before + taken_after));
    if (sticky) begin
      counts[0]++;
      probe_check(taken_after == 0,
                  $sformatf({"DRW write with a core reset %0d cycles after it set STICKYERR, then reached AP 0 after ",
                             "the reset (address %h, data %h)"}, offset, eps[0].last_address, eps[0].last_data));
      u_probe_host.dp_write(PROBE_DP_ABORT, PROBE_STKERRCLR, ack);
    end else begin
      counts[taken_before > 0 ? 1 : 2]++;
      probe_check(taken_before + taken_after == 1,
                  $sformatf("DRW write with a core reset %0d cycles after it left STICKYERR clear and never %s",
                            offset, "reached AP 0"));
    end
  end
  u_probe_host.forget_state();
  wait_links_up(2000);
  $display("PROBE test_probe_write_across_reset: %0d errors; %0d ended with STICKYERR, %0d performed before the %s",
           probe_errors - ready_faults - errors_before, counts[0], counts[1],
           $sformatf("reset and %0d after it", counts[2]));
endtask
