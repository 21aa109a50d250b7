module probe_tb;
  import sines_pkg::*;

  // SWD ACKNOWLEDGE CODES (first bit on the wire in bit 0)
  localparam logic [2:0] ACK_OK = 3'b001;
  localparam logic [2:0] ACK_WAIT = 3'b010;
  localparam logic [2:0] ACK_FAULT = 3'b100;
  localparam logic [2:0] ACK_NONE = 3'b111;

  // JTAG
  localparam logic [2:0] JTAG_OK_FAULT = 3'b010;
  localparam logic [2:0] JTAG_WAIT = 3'b001;
  localparam logic [3:0] IR_DPACC = 4'hA;
  localparam logic [3:0] IR_APACC = 4'hB;
  localparam logic [3:0] IR_IDCODE = 4'hE;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  // REGISTERS
  localparam logic [1:0] DP_DPIDR = 2'd0;
  localparam logic [1:0] DP_ABORT = 2'd0;
  localparam logic [1:0] DP_CTRL_STAT = 2'd1;
  localparam logic [1:0] DP_SELECT = 2'd2;
  localparam logic [1:0] DP_RDBUFF = 2'd3;
  localparam logic [7:0] AP_CSW = 8'h00;
  localparam logic [7:0] AP_TAR_LOW = 8'h04;
  localparam logic [7:0] AP_TAR_HIGH = 8'h08;
  localparam logic [7:0] AP_DRW = 8'h0C;
  localparam logic [7:0] AP_BD0 = 8'h10;
  localparam logic [7:0] AP_BASE_HIGH = 8'hF0;
  localparam logic [7:0] AP_CFG = 8'hF4;
  localparam logic [7:0] AP_BASE_LOW = 8'hF8;
  localparam logic [7:0] AP_IDR = 8'hFC;
  localparam logic [31:0] DPIDR_VALUE = 32'h5D70_0477;
  localparam logic [31:0] CSW_RESET = 32'hC300_0042;

  // CLOCKS AND RESETS
  // One time unit is about 0.5 ns, so core_clk has a period of 2 and probe_clk of 42 by default.
  logic core_clk = 1'b0;
  logic probe_clk = 1'b0;
  bit probe_clk_run = 1'b1;
  logic core_rst_n = 1'b0;
  logic probe_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  always #1 core_clk = ~core_clk;

  // +probe_half=N sets the half period of probe_clk, to move the phases between the clocks.
  int probe_half = 21;

  initial begin
    void'($value$plusargs("probe_half=%d", probe_half));
  end

  always begin
    #(probe_half);
    if (probe_clk_run) begin
      probe_clk = ~probe_clk;
    end
  end

  // DEVICE UNDER TEST
  logic clk_free;
  logic core_rst;
  logic probe_rst;
  logic [NUM_REGIONS-1:0] region_clk;
  logic [NUM_REGIONS-1:0] region_en;
  logic [NUM_REGIONS-1:0] wake_req;
  logic host_clk;
  logic swd_sel = 1'b1;
  logic swdio_tms;
  logic swdio_out;
  logic swdio_oe;
  logic tdi = 1'b1;
  logic tdo;
  logic tdo_oe;
  logic sticky_err;
  logic probe_valid;
  logic [3:0] probe_ap;
  logic [7:0] probe_addr;
  logic probe_write;
  logic [31:0] probe_wdata;
  logic probe_rdbuff;
  logic probe_done;
  logic [31:0] probe_rdata;
  logic probe_err;
  logic access_valid;
  logic [3:0] access_ap;
  logic [7:0] access_addr;
  logic access_write;
  logic [31:0] access_wdata;
  logic access_rdbuff;
  logic access_done;
  logic [31:0] access_rdata;
  logic access_err;
  logic sync_wake;
  logic probe_in_reset;
  logic sdevice_en = 1'b0;
  logic dbg_en = 1'b1;
  logic ctrl_load = 1'b0;
  logic q_wr_valid;
  logic [FLIT_W-1:0] q_wr_flit;
  logic [7:0] q_free = 8'd128;
  logic ret_valid = 1'b0;
  logic [1:0] ret_status = STATUS_OK;
  logic [FLIT_W-1:0] ret_data = '0;
  logic bank_busy;
  logic bench_wake = 1'b0;

  assign wake_req = {1'b0, sync_wake | bank_busy | bench_wake, 3'b000};
  assign host_clk = region_clk[REGION_HOST];

  clock_ctrl u_clock_ctrl (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .wake_req(wake_req),
    .clk_free(clk_free),
    .region_clk(region_clk),
    .region_en(region_en),
    .rst(core_rst)
  );

  reset_sync u_probe_reset_sync (
    .clk(probe_clk),
    .rst_n(probe_rst_n),
    .scan_mode(scan_mode),
    .rst(probe_rst)
  );

  probe_dp u_probe_dp (
    .clk(probe_clk),
    .rst(probe_rst),
    .swd_sel(swd_sel),
    .swdio_tms(swdio_tms),
    .swdio_out(swdio_out),
    .swdio_oe(swdio_oe),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_oe(tdo_oe),
    .sticky_err(sticky_err),
    .acc_valid(probe_valid),
    .acc_ap(probe_ap),
    .acc_addr(probe_addr),
    .acc_write(probe_write),
    .acc_wdata(probe_wdata),
    .acc_rdbuff(probe_rdbuff),
    .acc_done(probe_done),
    .acc_rdata(probe_rdata),
    .acc_err(probe_err)
  );

  probe_sync u_probe_sync (
    .probe_clk(probe_clk),
    .probe_rst(probe_rst),
    .core_clk(clk_free),
    .core_rst(core_rst),
    .host_en(region_en[REGION_HOST]),
    .p_valid(probe_valid),
    .p_ap(probe_ap),
    .p_addr(probe_addr),
    .p_write(probe_write),
    .p_wdata(probe_wdata),
    .p_rdbuff(probe_rdbuff),
    .p_done(probe_done),
    .p_rdata(probe_rdata),
    .p_err(probe_err),
    .c_valid(access_valid),
    .c_ap(access_ap),
    .c_addr(access_addr),
    .c_write(access_write),
    .c_wdata(access_wdata),
    .c_rdbuff(access_rdbuff),
    .c_done(access_done & region_en[REGION_HOST]),
    .c_rdata(access_rdata),
    .c_err(access_err),
    .wake(sync_wake),
    .probe_in_reset(probe_in_reset)
  );

  ap_bank u_ap_bank (
    .clk(host_clk),
    .rst(core_rst),
    .acc_valid(access_valid),
    .acc_ap(access_ap),
    .acc_addr(access_addr),
    .acc_write(access_write),
    .acc_wdata(access_wdata),
    .acc_rdbuff(access_rdbuff),
    .acc_done(access_done),
    .acc_rdata(access_rdata),
    .acc_err(access_err),
    .sdevice_en(sdevice_en),
    .dbg_en(dbg_en),
    .ctrl_load(ctrl_load),
    .q_wr_valid(q_wr_valid),
    .q_wr_flit(q_wr_flit),
    .q_free(q_free),
    .ret_valid(ret_valid),
    .ret_status(ret_status),
    .ret_data(ret_data),
    .busy(bank_busy)
  );

  // CHECKS
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $error("probe_tb: %s", message);
    end
  endtask

  task automatic check_value(input string what, input logic [31:0] seen, input logic [31:0] expected);
    check(seen === expected, $sformatf("%s read %h, expected %h", what, seen, expected));
  endtask

  // EDGE AND ACCESS COUNTS
  // Edges are counted before any flop output of the same edge changes, so a request that rises at an edge
  // sees that edge counted.
  int probe_edges = 0;
  int probe_accesses = 0;
  int request_edge = 0;

  always @(posedge probe_clk) begin
    probe_edges++;
    if (probe_valid === 1'b1) begin
      probe_accesses++;
    end
  end

  always @(posedge u_probe_sync.request) begin
    request_edge = probe_edges;
  end

  // DIE MEMORY AND RESPONDER
  // Commands are applied to a word memory per die and answered after response_delay host cycles.
  logic [63:0] memory [logic [67:0]];
  logic [63:0] flits [$];
  logic [63:0] last_header;
  logic [63:0] last_address;
  logic [63:0] last_data;
  int commands = 0;
  int response_delay = 4;
  logic [1:0] response_status = STATUS_OK;
  bit response_pending = 1'b0;
  int response_countdown;
  logic [63:0] response_word;

  function automatic logic [63:0] peek(input int die, input logic [63:0] byte_addr);
    logic [67:0] key;
    key = {4'(die), byte_addr[63:3], 3'b000};
    return memory.exists(key) ? memory[key] : 64'h0;
  endfunction

  task automatic poke(input int die, input logic [63:0] byte_addr, input logic [63:0] word);
    memory[{4'(die), byte_addr[63:3], 3'b000}] = word;
  endtask

  task automatic take_packet();
    logic [63:0] word;
    logic [7:0] strobes;
    int die;
    last_header = flits[0];
    last_address = flits[1];
    last_data = (flits.size() > 2) ? flits[2] : 64'h0;
    commands++;
    die = int'(last_header[HDR_DEST_MSB:HDR_DEST_LSB]);
    word = peek(die, last_address);
    if (last_header[HDR_TYPE_MSB:HDR_TYPE_LSB] == TYPE_AP_WRITE && response_status == STATUS_OK) begin
      strobes = last_header[HDR_STRB_MSB:HDR_STRB_LSB];
      for (int lane = 0; lane < 8; lane++) begin
        if (strobes[lane]) begin
          word[8 * lane +: 8] = last_data[8 * lane +: 8];
        end
      end
      poke(die, last_address, word);
      response_word = 64'h0;
    end else begin
      response_word = word;
    end
    response_pending = 1'b1;
    response_countdown = response_delay;
  endtask

  always @(posedge host_clk) begin
    ret_valid <= 1'b0;
    if (core_rst) begin
      flits.delete();
      response_pending = 1'b0;
    end else begin
      if (q_wr_valid) begin
        flits.push_back(q_wr_flit);
        if (flits.size() == int'(flits[0][HDR_LEN_MSB:HDR_LEN_LSB]) + 1) begin
          take_packet();
          flits.delete();
        end
      end
      if (response_pending) begin
        if (response_countdown == 0) begin
          ret_valid <= 1'b1;
          ret_status <= response_status;
          ret_data <= (response_status == STATUS_OK) ? response_word : 64'h0;
          response_pending = 1'b0;
        end else begin
          response_countdown--;
        end
      end
    end
  end

  // SWD HOST
  // The host drives and samples on the falling edge, the port on the rising edge.
  logic host_drives = 1'b1;
  logic host_value = 1'b0;
  logic jtag_tms = 1'b1;
  int wait_answers = 0;
  int ack_start_edge = 0;            // edge at which the port starts to drive the last ACK
  int parity_edge = 0;               // edge that samples the last write parity bit
  int update_edge = 0;               // edge that leaves Update-DR in the last data scan

  assign swdio_tms = swd_sel ? (host_drives ? host_value : (swdio_oe ? swdio_out : 1'b1)) : jtag_tms;

  task automatic swd_drive(input logic value);
    @(negedge probe_clk);
    check(swdio_oe !== 1'b1, "SWDIO driven by the port while the host drives it");
    host_drives = 1'b1;
    host_value = value;
  endtask

  task automatic swd_sample(output logic value, output logic driven);
    @(negedge probe_clk);
    host_drives = 1'b0;
    driven = (swdio_oe === 1'b1);
    value = driven ? swdio_out : 1'b1;
  endtask

  task automatic swd_line_reset();
    repeat (56) begin
      swd_drive(1'b1);
    end
    repeat (4) begin
      swd_drive(1'b0);
    end
  endtask

  task automatic swd_packet(input logic ap, input logic read, input logic [1:0] addr, input logic [31:0] wdata,
                            input logic bad_request, input logic bad_data, output logic [2:0] ack,
                            output logic [31:0] rdata);
    logic bit_value;
    logic driven;
    logic all_driven;
    logic unused;
    rdata = '0;

    // Request
    swd_drive(1'b1);
    swd_drive(ap);
    swd_drive(read);
    swd_drive(addr[0]);
    swd_drive(addr[1]);
    swd_drive(ap ^ read ^ addr[0] ^ addr[1] ^ bad_request);
    swd_drive(1'b0);
    swd_drive(1'b1);
    ack_start_edge = probe_edges + 2;
    swd_sample(unused, driven);

    // Acknowledge
    all_driven = 1'b1;
    for (int i = 0; i < 3; i++) begin
      swd_sample(ack[i], driven);
      all_driven &= driven;
    end
    check(all_driven || ack == ACK_NONE, $sformatf("ACK %b only partly driven", ack));

    // Data
    if (ack == ACK_OK && read) begin
      for (int i = 0; i < 32; i++) begin
        swd_sample(rdata[i], driven);
        check(driven, $sformatf("read data bit %0d not driven", i));
      end
      swd_sample(bit_value, driven);
      check(driven && bit_value === ^rdata, $sformatf("read parity wrong for %h", rdata));
      swd_sample(unused, driven);
    end else if (ack == ACK_OK) begin
      swd_sample(unused, driven);
      for (int i = 0; i < 32; i++) begin
        swd_drive(wdata[i]);
      end
      swd_drive(^wdata ^ bad_data);
      parity_edge = probe_edges + 1;
    end else if (ack == ACK_WAIT || ack == ACK_FAULT) begin
      swd_sample(unused, driven);
    end else begin
      repeat (34) begin
        swd_sample(unused, driven);
        check(!driven, "port drives SWDIO after a request it did not answer");
      end
    end

    repeat (2) begin
      swd_drive(1'b0);
    end
  endtask

  task automatic swd(input logic ap, input logic read, input logic [1:0] addr, input logic [31:0] wdata,
                     output logic [2:0] ack, output logic [31:0] rdata);
    int tries;
    tries = 0;
    do begin
      swd_packet(ap, read, addr, wdata, 1'b0, 1'b0, ack, rdata);
      if (ack == ACK_WAIT) begin
        wait_answers++;
      end
      tries++;
    end while (ack == ACK_WAIT && tries < 500);
    check(ack != ACK_WAIT, "WAIT did not end");
  endtask

  task automatic dp_read(input logic [1:0] addr, output logic [31:0] data);
    logic [2:0] ack;
    swd(1'b0, 1'b1, addr, '0, ack, data);
    check(ack == ACK_OK, $sformatf("DP read %0d: ACK %b", addr, ack));
  endtask

  task automatic dp_write(input logic [1:0] addr, input logic [31:0] data);
    logic [2:0] ack;
    logic [31:0] unused;
    swd(1'b0, 1'b0, addr, data, ack, unused);
    check(ack == ACK_OK, $sformatf("DP write %0d: ACK %b", addr, ack));
  endtask

  task automatic select_ap(input int ap, input logic [7:0] offset);
    dp_write(DP_SELECT, {8'(ap), 16'h0, offset[7:4], 4'h0});
  endtask

  task automatic ap_write(input int ap, input logic [7:0] offset, input logic [31:0] data);
    logic [2:0] ack;
    logic [31:0] unused;
    select_ap(ap, offset);
    swd(1'b1, 1'b0, offset[3:2], data, ack, unused);
    check(ack == ACK_OK, $sformatf("AP %0d write %h: ACK %b", ap, offset, ack));
  endtask

  // Posted read, returning the previous AP read's result
  task automatic ap_read_posted(input int ap, input logic [7:0] offset, output logic [31:0] data);
    logic [2:0] ack;
    select_ap(ap, offset);
    swd(1'b1, 1'b1, offset[3:2], '0, ack, data);
    check(ack == ACK_OK, $sformatf("AP %0d read %h: ACK %b", ap, offset, ack));
  endtask

  task automatic ap_read(input int ap, input logic [7:0] offset, output logic [31:0] data);
    logic [31:0] previous;
    ap_read_posted(ap, offset, previous);
    dp_read(DP_RDBUFF, data);
  endtask

  task automatic ap_expect(input int ap, input logic [7:0] offset, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ap_read(ap, offset, data);
    check_value($sformatf("AP %0d %s", ap, what), data, expected);
  endtask

  task automatic set_tar(input int ap, input logic [63:0] addr);
    ap_write(ap, AP_TAR_HIGH, addr[63:32]);
    ap_write(ap, AP_TAR_LOW, addr[31:0]);
  endtask

  task automatic take_sticky(output logic sticky);
    logic [31:0] ctrl_stat;
    dp_read(DP_CTRL_STAT, ctrl_stat);
    sticky = ctrl_stat[5];
    check((ctrl_stat & ~32'h20) == 32'h0, $sformatf("CTRL/STAT %h has bits other than STICKYERR", ctrl_stat));
    check(sticky_err === sticky, "probe_sticky_err differs from CTRL/STAT.STICKYERR");
    if (sticky) begin
      dp_write(DP_ABORT, 32'h4);
      dp_read(DP_CTRL_STAT, ctrl_stat);
      check_value("CTRL/STAT after ABORT", ctrl_stat, 32'h0);
    end
  endtask

  // JTAG HOST
  // TDO is sampled just before the rising edge, where it holds the bit of that edge.
  task automatic jtag_cycle(input logic tms, input logic tdi_value, input int expected_oe, output logic tdo_value);
    @(negedge probe_clk);
    jtag_tms = tms;
    tdi = tdi_value;
    #(probe_half - 1);
    tdo_value = tdo;
    if (expected_oe >= 0) begin
      check(tdo_oe === expected_oe[0], $sformatf("TDO_OE is %b, expected %0d", tdo_oe, expected_oe));
    end
  endtask

  task automatic jtag_reset();
    logic unused;
    repeat (6) begin
      jtag_cycle(1'b1, 1'b1, -1, unused);
    end
    jtag_cycle(1'b0, 1'b1, 0, unused);
  endtask

  task automatic jtag_scan(input logic instruction, input int width, input logic [63:0] data_in,
                           output logic [63:0] data_out);
    logic tdo_value;
    data_out = '0;
    jtag_cycle(1'b1, 1'b1, 0, tdo_value);
    if (instruction) begin
      jtag_cycle(1'b1, 1'b1, 0, tdo_value);
    end
    jtag_cycle(1'b0, 1'b1, 0, tdo_value);
    jtag_cycle(1'b0, 1'b1, 0, tdo_value);
    for (int i = 0; i < width; i++) begin
      jtag_cycle(i == width - 1, data_in[i], 1, tdo_value);
      data_out[i] = tdo_value;
    end
    jtag_cycle(1'b1, 1'b1, 0, tdo_value);
    jtag_cycle(1'b0, 1'b1, 0, tdo_value);
    if (!instruction) begin
      update_edge = probe_edges + 1;
    end
    jtag_cycle(1'b0, 1'b1, 0, tdo_value);
  endtask

  task automatic jtag_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] data_out;
    jtag_scan(1'b1, 4, {60'h0, instruction}, data_out);
    captured = data_out[3:0];
  endtask

  // One access scan, repeated while it captures WAIT. Returns the result of the access before it.
  task automatic jtag_access(input logic [3:0] instruction, input logic read, input logic [1:0] addr,
                             input logic [31:0] wdata, output logic [31:0] result);
    logic [3:0] captured;
    logic [63:0] data_out;
    int tries;
    jtag_ir(instruction, captured);
    tries = 0;
    do begin
      jtag_scan(1'b0, 35, {29'h0, wdata, addr, read}, data_out);
      if (data_out[2:0] == JTAG_WAIT) begin
        wait_answers++;
      end
      tries++;
    end while (data_out[2:0] == JTAG_WAIT && tries < 500);
    check(data_out[2:0] == JTAG_OK_FAULT, $sformatf("JTAG access ACK %b", data_out[2:0]));
    result = data_out[34:3];
  endtask

  task automatic jtag_finish(output logic [31:0] result);
    jtag_access(IR_DPACC, 1'b1, DP_RDBUFF, '0, result);
  endtask

  task automatic jtag_dp_write(input logic [1:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    jtag_access(IR_DPACC, 1'b0, addr, data, unused);
  endtask

  task automatic jtag_dp_read(input logic [1:0] addr, output logic [31:0] data);
    logic [31:0] unused;
    jtag_access(IR_DPACC, 1'b1, addr, '0, unused);
    jtag_finish(data);
  endtask

  task automatic jtag_ap_write(input int ap, input logic [7:0] offset, input logic [31:0] data);
    logic [31:0] unused;
    jtag_dp_write(DP_SELECT, {8'(ap), 16'h0, offset[7:4], 4'h0});
    jtag_access(IR_APACC, 1'b0, offset[3:2], data, unused);
    jtag_finish(unused);
  endtask

  task automatic jtag_ap_read(input int ap, input logic [7:0] offset, output logic [31:0] data);
    logic [31:0] unused;
    jtag_dp_write(DP_SELECT, {8'(ap), 16'h0, offset[7:4], 4'h0});
    jtag_access(IR_APACC, 1'b1, offset[3:2], '0, unused);
    jtag_finish(data);
  endtask

  // RESETS
  task automatic reset_all();
    core_rst_n = 1'b0;
    probe_rst_n = 1'b0;
    repeat (4) @(negedge probe_clk);
    core_rst_n = 1'b1;
    probe_rst_n = 1'b1;
    repeat (4) @(negedge probe_clk);
  endtask

  // Returns as the synchronized reset ends, so the next bit is the first one the port can see.
  task automatic probe_reset();
    @(negedge probe_clk);
    probe_rst_n = 1'b0;
    repeat (3) @(negedge probe_clk);
    check(probe_in_reset === 1'b1, "probe reset not reported on the core side");
    probe_rst_n = 1'b1;
    wait (!probe_rst);
  endtask

  // The host region is held awake so that the pulse meets a host clock edge, as it does from cfg_regs.
  task automatic pulse_ctrl_load();
    bench_wake = 1'b1;
    repeat (3) @(posedge clk_free);
    @(posedge host_clk);
    ctrl_load <= 1'b1;
    @(posedge host_clk);
    ctrl_load <= 1'b0;
    bench_wake = 1'b0;
  endtask

  function automatic logic [31:0] csw_expected(input logic [31:0] written, input logic secure_enable);
    logic [1:0] addr_inc;
    logic [2:0] size;
    addr_inc = (written[5:4] == 2'b01) ? 2'b01 : 2'b00;
    size = (written[2:0] > 3'd2) ? 3'd2 : written[2:0];
    return {written[31:24], secure_enable, 15'h0, 1'b0, 1'b1, addr_inc, 1'b0, size};
  endfunction

  // SWD TESTS
  task automatic test_swd_port();
    logic [31:0] data;
    logic [2:0] ack;

    swd_line_reset();
    dp_read(DP_DPIDR, data);
    check_value("DPIDR", data, DPIDR_VALUE);
    dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT", data, 32'h0);
    dp_write(DP_SELECT, 32'hFFFF_FFFF);
    dp_read(DP_SELECT, data);
    check_value("SELECT", data, 32'hFF00_00F0);
    dp_write(DP_CTRL_STAT, 32'hFFFF_FFFF);
    dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT after a write of all ones", data, 32'hF000_0001);
    check(sticky_err === 1'b0, "probe_sticky_err after a CTRL/STAT write");
    dp_write(DP_CTRL_STAT, 32'h5000_0000);
    dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT with both power-up requests", data, 32'hF000_0000);
    dp_write(DP_CTRL_STAT, 32'h1000_0001);
    dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT with ORUNDETECT and CDBGPWRUPREQ", data, 32'h3000_0001);
    dp_write(DP_CTRL_STAT, 32'h4000_0000);
    dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT with CSYSPWRUPREQ", data, 32'hC000_0000);
    dp_write(DP_CTRL_STAT, 32'h0);
    dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT after a write of zero", data, 32'h0);

    // A damaged request is not answered until the line is reset
    swd_packet(1'b0, 1'b1, DP_DPIDR, '0, 1'b1, 1'b0, ack, data);
    check(ack == ACK_NONE, $sformatf("request with bad parity answered with ACK %b", ack));
    swd_packet(1'b0, 1'b1, DP_DPIDR, '0, 1'b0, 1'b0, ack, data);
    check(ack == ACK_NONE, $sformatf("request before the line reset answered with ACK %b", ack));
    swd_line_reset();
    dp_read(DP_DPIDR, data);
    check_value("DPIDR after the line reset", data, DPIDR_VALUE);
  endtask

  task automatic test_swd_ap();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] csw;
    logic [2:0] ack;
    logic sticky;
    int sent_before;
    int waits_before;

    // Identification, one posted chain
    ap_read_posted(8, AP_IDR, previous);
    ap_read_posted(8, AP_CFG, data);
    check_value("IDR", data, 32'h0477_0028);
    ap_read_posted(8, AP_BASE_HIGH, data);
    check_value("CFG", data, 32'h0000_0002);
    ap_read_posted(8, AP_BASE_LOW, data);
    check_value("BASE high", data, 32'h0);
    dp_read(DP_RDBUFF, data);
    check_value("BASE low", data, 32'h0000_0002);
    dp_read(DP_RDBUFF, data);
    check_value("RDBUFF again", data, 32'h0000_0002);
    ap_expect(3, AP_CSW, CSW_RESET, "CSW at reset");

    // CSW fields
    for (int pattern = 0; pattern < 5; pattern++) begin
      case (pattern)
        0: csw = 32'hFFFF_FFFF;
        1: csw = 32'h0000_0000;
        2: csw = 32'hC300_0021;
        3: csw = 32'h7F80_00C6;
        default: csw = 32'hC300_0012;
      endcase
      ap_write(3, AP_CSW, csw);
      ap_expect(3, AP_CSW, csw_expected(csw, 1'b0), $sformatf("CSW after %h", csw));
    end

    // Word writes wrap within the 1 KB block
    poke(3, 64'h1_0000_03F8, 64'h0);
    set_tar(3, 64'h1_0000_03F8);
    sent_before = commands;
    ap_write(3, AP_DRW, 32'h1122_3344);
    dp_read(DP_RDBUFF, data);
    check(commands == sent_before + 1, "no command for a DRW write");
    check(last_header[HDR_TYPE_MSB:HDR_TYPE_LSB] == TYPE_AP_WRITE, "header type");
    check(last_header[HDR_CLASS] == CLASS_CMD, "header class");
    check(last_header[HDR_DEST_MSB:HDR_DEST_LSB] == 4'd3, "header dest");
    check(last_header[HDR_SRC_MSB:HDR_SRC_LSB] == DIE_HOST, "header src");
    check(last_header[HDR_TAG_MSB:HDR_TAG_LSB] == '0, "header tag");
    check(last_header[HDR_LEN_MSB:HDR_LEN_LSB] == 4'd2, "header len");
    check(last_header[HDR_SIZE_MSB:HDR_SIZE_LSB] == 3'd2, "header size");
    check(last_header[HDR_PROT_MSB:HDR_PROT_LSB] == 7'h43, "header prot");
    check(last_header[HDR_STRB_MSB:HDR_STRB_LSB] == 8'h0F, "header strobes");
    check(last_header[31:8] == '0, "header spare bits");
    check(last_address == 64'h1_0000_03F8, $sformatf("address flit %h", last_address));
    check(last_data == 64'h0000_0000_1122_3344, $sformatf("data flit %h", last_data));
    ap_expect(3, AP_TAR_LOW, 32'h0000_03FC, "TAR after one word");
    ap_write(3, AP_DRW, 32'h5566_7788);
    dp_read(DP_RDBUFF, data);
    check(last_header[HDR_STRB_MSB:HDR_STRB_LSB] == 8'hF0, "upper word strobes");
    check(last_data == 64'h5566_7788_0000_0000, $sformatf("upper data flit %h", last_data));
    ap_expect(3, AP_TAR_LOW, 32'h0000_0000, "TAR after the wrap");
    ap_expect(3, AP_TAR_HIGH, 32'h0000_0001, "TAR high after the wrap");
    check(peek(3, 64'h1_0000_03F8) == 64'h5566_7788_1122_3344, "words written sent_before the wrap");

    // Byte and halfword increments
    ap_write(3, AP_CSW, 32'hC300_0010);
    set_tar(3, 64'h2_0000_07FF);
    ap_write(3, AP_DRW, 32'h5A00_0000);
    dp_read(DP_RDBUFF, data);
    check(last_header[HDR_STRB_MSB:HDR_STRB_LSB] == 8'h80, "byte strobe at offset 7");
    check(last_header[HDR_SIZE_MSB:HDR_SIZE_LSB] == 3'd0, "byte size");
    ap_expect(3, AP_TAR_LOW, 32'h0000_0400, "TAR after a byte at 0x7FF");
    ap_write(3, AP_CSW, 32'hC300_0011);
    set_tar(3, 64'h0000_0BFE);
    ap_write(3, AP_DRW, 32'hBEEF_0000);
    dp_read(DP_RDBUFF, data);
    check(last_header[HDR_STRB_MSB:HDR_STRB_LSB] == 8'hC0, "halfword strobes at offset 6");
    ap_expect(3, AP_TAR_LOW, 32'h0000_0800, "TAR after a halfword at 0xBFE");

    // Incrementing reads, posted
    ap_write(3, AP_CSW, 32'hC300_0012);
    poke(3, 64'h3FF8, 64'hAAAA_0002_AAAA_0001);
    poke(3, 64'h3C00, 64'hAAAA_0004_AAAA_0003);
    set_tar(3, 64'h3FF8);
    ap_read_posted(3, AP_DRW, previous);
    ap_read_posted(3, AP_DRW, data);
    check_value("first incrementing read", data, 32'hAAAA_0001);
    ap_read_posted(3, AP_DRW, data);
    check_value("second incrementing read", data, 32'hAAAA_0002);
    dp_read(DP_RDBUFF, data);
    check_value("read after the wrap", data, 32'hAAAA_0003);
    ap_expect(3, AP_TAR_LOW, 32'h0000_3C04, "TAR after three reads");

    // Banked data at TAR[63:4], no increment
    poke(5, 64'h5000, 64'hB1B1_B1B1_B0B0_B0B0);
    poke(5, 64'h5008, 64'hB3B3_B3B3_B2B2_B2B2);
    ap_write(5, AP_CSW, 32'hC300_0010);
    set_tar(5, 64'h5006);
    for (int n = 0; n < 4; n++) begin
      ap_expect(5, AP_BD0 + 8'(4 * n), {4{4'hB, 4'(n)}}, $sformatf("BD%0d", n));
      check(last_address == 64'h5000 + 64'(4 * n), $sformatf("BD%0d address %h", n, last_address));
      check(last_header[HDR_SIZE_MSB:HDR_SIZE_LSB] == 3'd2, "BDn size is word");
    end
    ap_write(5, AP_BD0 + 8'h8, 32'hD2D2_D2D2);
    dp_read(DP_RDBUFF, data);
    check(peek(5, 64'h5008) == 64'hB3B3_B3B3_D2D2_D2D2, "BD2 write");
    ap_expect(5, AP_TAR_LOW, 32'h0000_5006, "TAR after BDn accesses");

    // A write waits for three free debug queue entries
    q_free = 8'd2;
    sent_before = commands;
    ap_write(5, AP_DRW, 32'h00C7_0000);
    repeat (20) @(negedge probe_clk);
    check(commands == sent_before, "write sent with two free queue entries");
    q_free = 8'd3;
    dp_read(DP_RDBUFF, data);
    check(commands == sent_before + 1, "write not sent with three free queue entries");
    q_free = 8'd128;

    // WAIT while a slow read is pending
    response_delay = 3000;
    waits_before = wait_answers;
    ap_expect(5, AP_BD0 + 8'h4, 32'hB1C7_B1B1, "BD1 with a slow die, after a byte write at 0x5006");
    check(wait_answers > waits_before, "no WAIT while a slow read was pending");
    response_delay = 4;

    // Error at once with DbgSwEnable clear, no command
    poke(6, 64'h8000, 64'h600D_600D_600D_600D);
    ap_write(6, AP_CSW, 32'h4300_0012);
    set_tar(6, 64'h8000);
    sent_before = commands;
    ap_write(6, AP_DRW, 32'hBAD0_0001);
    repeat (20) @(negedge probe_clk);
    dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT after a refused write", data, 32'h20);
    check(sticky_err === 1'b1, "probe_sticky_err low after a refused write");
    swd(1'b1, 1'b1, AP_CSW[3:2], '0, ack, data);
    check(ack == ACK_FAULT, $sformatf("AP read with STICKYERR set: ACK %b", ack));
    swd(1'b0, 1'b1, DP_RDBUFF, '0, ack, data);
    check(ack == ACK_FAULT, $sformatf("RDBUFF read with STICKYERR set: ACK %b", ack));
    take_sticky(sticky);
    check(sticky, "STICKYERR cleared sent_before ABORT");
    check(commands == sent_before, "refused write sent a command");
    ap_expect(6, AP_TAR_LOW, 32'h0000_8000, "TAR after a refused write");

    // Secure access needs SDeviceEn
    ap_write(6, AP_CSW, 32'h8300_0012);
    ap_write(6, AP_DRW, 32'hBAD0_0002);
    take_sticky(sticky);
    check(sticky, "no STICKYERR after a secure write without SDeviceEn");
    sdevice_en = 1'b1;
    ap_expect(6, AP_CSW, csw_expected(32'h8300_0012, 1'b1), "CSW with SDeviceEn");
    ap_write(6, AP_DRW, 32'h5EC0_0003);
    dp_read(DP_RDBUFF, data);
    take_sticky(sticky);
    check(!sticky, "STICKYERR after a secure write with SDeviceEn");
    check(last_header[HDR_PROT_MSB:HDR_PROT_LSB] == 7'h03, "secure prot in header");
    check(peek(6, 64'h8000) == 64'h600D_600D_5EC0_0003, "secure write with SDeviceEn");
    sdevice_en = 1'b0;

    // A CTRL write reloads DbgSwEnable
    dbg_en = 1'b0;
    pulse_ctrl_load();
    ap_expect(6, AP_CSW, csw_expected(32'h0300_0012, 1'b0), "CSW after CTRL.dbg_en = 0");
    ap_expect(2, AP_CSW, 32'h4300_0042, "other AP after CTRL.dbg_en = 0");
    dbg_en = 1'b1;
    pulse_ctrl_load();
    ap_expect(2, AP_CSW, CSW_RESET, "CSW after CTRL.dbg_en = 1");

    // Response errors set STICKYERR when the access retires
    response_status = STATUS_SLVERR;
    ap_write(6, AP_CSW, 32'hC300_0012);
    ap_read_posted(6, AP_DRW, data);
    swd(1'b0, 1'b1, DP_RDBUFF, '0, ack, data);
    check(ack == ACK_FAULT, $sformatf("RDBUFF after SLVERR: ACK %b, expected FAULT", ack));
    response_status = STATUS_OK;
    take_sticky(sticky);
    check(sticky, "no STICKYERR after SLVERR");

    // Write data with bad parity is dropped and sets WDATAERR
    ap_write(6, AP_TAR_LOW, 32'h0000_1230);
    select_ap(6, AP_TAR_LOW);
    swd_packet(1'b1, 1'b0, AP_TAR_LOW[3:2], 32'h0000_4560, 1'b0, 1'b1, ack, data);
    check(ack == ACK_OK, $sformatf("write with bad data parity: ACK %b", ack));
    dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT after bad data parity", data, 32'h80);
    check(sticky_err === 1'b0, "probe_sticky_err high for WDATAERR");
    dp_write(DP_ABORT, 32'h4);
    dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT after STKERRCLR with WDATAERR set", data, 32'h80);
    dp_write(DP_ABORT, 32'h8);
    dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT after WDERRCLR", data, 32'h0);
    ap_expect(6, AP_TAR_LOW, 32'h0000_1230, "TAR after bad data parity");

    // APSEL above 8
    sent_before = commands;
    ap_write(12, AP_CSW, 32'hFFFF_FFFF);
    ap_expect(12, AP_CSW, 32'h0, "CSW of a missing AP");
    ap_expect(15, AP_IDR, 32'h0, "IDR of a missing AP");
    ap_expect(3, 8'h20, 32'h0, "unused offset");
    check(commands == sent_before, "command sent for a missing AP");
    take_sticky(sticky);
    check(!sticky, "STICKYERR after accesses to missing APs");
  endtask

  // STICKY FLAGS
  // Ends when the pending access has ended and returns the answer to the RDBUFF read that saw it end.
  task automatic wait_access_end(output logic [2:0] ack);
    logic [31:0] unused;
    int tries;
    tries = 0;
    do begin
      swd_packet(1'b0, 1'b1, DP_RDBUFF, '0, 1'b0, 1'b0, ack, unused);
      tries++;
    end while (ack == ACK_WAIT && tries < 500);
    check(ack != ACK_WAIT, "WAIT did not end");
  endtask

  task automatic test_swd_sticky_flags();
    logic [31:0] data;
    logic [2:0] ack;
    int accesses_before;
    int sent_before;

    // A DP write with bad data parity sets WDATAERR alone and is not performed
    dp_write(DP_SELECT, 32'h0600_0000);
    swd_packet(1'b0, 1'b0, DP_SELECT, 32'h0300_00F0, 1'b0, 1'b1, ack, data);
    check(ack == ACK_OK, $sformatf("SELECT write with bad data parity: ACK %b", ack));
    dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT after a SELECT write with bad data parity", data, 32'h80);
    check(sticky_err === 1'b0, "probe_sticky_err high for WDATAERR");

    // AP accesses answer FAULT and are not performed while WDATAERR is set
    accesses_before = probe_accesses;
    swd(1'b1, 1'b1, AP_CSW[3:2], '0, ack, data);
    check(ack == ACK_FAULT, $sformatf("AP read with WDATAERR set: ACK %b", ack));
    swd(1'b1, 1'b0, AP_CSW[3:2], 32'h0, ack, data);
    check(ack == ACK_FAULT, $sformatf("AP write with WDATAERR set: ACK %b", ack));
    repeat (4) @(negedge probe_clk);
    check(probe_accesses == accesses_before, "AP access performed while WDATAERR was set");

    // Only WDERRCLR clears WDATAERR
    dp_write(DP_ABORT, 32'h14);
    dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT after STKERRCLR and ORUNERRCLR", data, 32'h80);
    dp_write(DP_ABORT, 32'h8);
    dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT after WDERRCLR", data, 32'h0);
    dp_read(DP_SELECT, data);
    check_value("SELECT after a write with bad data parity", data, 32'h0600_0000);

    // A WAIT leaves STICKYORUN clear without ORUNDETECT
    response_delay = 3000;
    select_ap(2, AP_DRW);
    swd(1'b1, 1'b1, AP_DRW[3:2], '0, ack, data);
    check(ack == ACK_OK, $sformatf("slow AP read: ACK %b", ack));
    swd_packet(1'b0, 1'b1, DP_RDBUFF, '0, 1'b0, 1'b0, ack, data);
    check(ack == ACK_WAIT, $sformatf("RDBUFF while a read is pending: ACK %b", ack));
    dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT after a WAIT without ORUNDETECT", data, 32'h0);
    wait_access_end(ack);
    check(ack == ACK_OK, $sformatf("RDBUFF after a slow read: ACK %b", ack));

    // With ORUNDETECT a WAIT sets STICKYORUN, and AP accesses then answer FAULT
    poke(2, 64'h0, 64'h0000_0000_0DD0_0BAD);
    dp_write(DP_CTRL_STAT, 32'h1);
    swd(1'b1, 1'b1, AP_DRW[3:2], '0, ack, data);
    check(ack == ACK_OK, $sformatf("slow AP read with ORUNDETECT: ACK %b", ack));
    swd_packet(1'b0, 1'b1, DP_RDBUFF, '0, 1'b0, 1'b0, ack, data);
    check(ack == ACK_WAIT, $sformatf("RDBUFF while a read is pending, ORUNDETECT set: ACK %b", ack));
    dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT after a WAIT with ORUNDETECT", data, 32'h3);
    check(sticky_err === 1'b0, "probe_sticky_err high for STICKYORUN");
    wait_access_end(ack);
    check(ack == ACK_FAULT, $sformatf("RDBUFF with STICKYORUN set: ACK %b", ack));
    accesses_before = probe_accesses;
    swd(1'b1, 1'b1, AP_DRW[3:2], '0, ack, data);
    check(ack == ACK_FAULT, $sformatf("AP read with STICKYORUN set: ACK %b", ack));
    repeat (4) @(negedge probe_clk);
    check(probe_accesses == accesses_before, "AP access performed while STICKYORUN was set");
    dp_write(DP_ABORT, 32'hC);
    dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT after STKERRCLR and WDERRCLR", data, 32'h3);
    dp_write(DP_ABORT, 32'h10);
    dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT after ORUNERRCLR", data, 32'h1);
    dp_read(DP_RDBUFF, data);
    check_value("result of the read that met STICKYORUN", data, 32'h0DD0_0BAD);
    dp_write(DP_CTRL_STAT, 32'h0);

    // The probe reset clears SELECT and every CTRL/STAT bit
    dp_write(DP_CTRL_STAT, 32'h5000_0001);
    response_status = STATUS_SLVERR;
    swd(1'b1, 1'b1, AP_DRW[3:2], '0, ack, data);
    swd_packet(1'b0, 1'b1, DP_RDBUFF, '0, 1'b0, 1'b0, ack, data);
    check(ack == ACK_WAIT, $sformatf("RDBUFF while a failing read is pending: ACK %b", ack));
    wait_access_end(ack);
    response_status = STATUS_OK;
    response_delay = 4;
    swd_packet(1'b0, 1'b0, DP_ABORT, 32'h1C, 1'b0, 1'b1, ack, data);
    check(ack == ACK_OK, $sformatf("ABORT with bad data parity: ACK %b", ack));
    dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT with every flag set", data, 32'hF000_00A3);
    check(sticky_err === 1'b1, "probe_sticky_err low with STICKYERR set");
    probe_reset();
    dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT after a probe reset", data, 32'h0);
    check(sticky_err === 1'b0, "probe_sticky_err after a probe reset");
    dp_read(DP_SELECT, data);
    check_value("SELECT after a probe reset", data, 32'h0);
    sent_before = commands;
    ap_expect(2, AP_CSW, CSW_RESET, "CSW after the flags were cleared by a probe reset");
    check(commands == sent_before, "CSW read sent a command");
  endtask

  // CROSSING RESETS
  task automatic test_swd_resets();
    logic [31:0] data;
    logic [2:0] ack;
    logic sticky;
    int sent_before;
    int waits_before;

    // Probe reset while a read is pending, then an access at once
    poke(2, 64'h4500_0000, 64'h1234_5678_8765_4321);
    ap_write(2, AP_CSW, 32'hC300_0012);
    set_tar(2, 64'h4500_0000);
    response_delay = 400;
    sent_before = commands;
    ap_read_posted(2, AP_DRW, data);
    repeat (4) @(negedge probe_clk);
    probe_reset();
    dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT after a probe reset", data, 32'h0);
    dp_read(DP_SELECT, data);
    check_value("SELECT after a probe reset", data, 32'h0);
    ap_expect(0, AP_IDR, 32'h0477_0028, "IDR after a probe reset");
    check(commands == sent_before + 1, "read command lost or repeated across a probe reset");
    response_delay = 4;

    // Short core reset while probe_clk is stopped
    // The pending write is done once and reports an error.
    ap_write(4, AP_CSW, 32'hC300_0012);
    set_tar(4, 64'h4600_0000);
    response_delay = 2000;
    sent_before = commands;
    ap_write(4, AP_DRW, 32'h1234_5678);
    wait (commands == sent_before + 1);
    @(negedge probe_clk);
    probe_clk_run = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (100) @(negedge core_clk);
    probe_clk_run = 1'b1;
    swd(1'b0, 1'b1, DP_RDBUFF, '0, ack, data);
    check(ack == ACK_FAULT, $sformatf("RDBUFF after the core reset: ACK %b, expected FAULT", ack));
    take_sticky(sticky);
    check(sticky, "no STICKYERR for the access lost in the core reset");
    check(commands == sent_before + 1, "write repeated after the core reset");
    ap_expect(4, AP_CSW, CSW_RESET, "CSW after a core reset");
    ap_expect(4, AP_TAR_LOW, 32'h0, "TAR after a core reset");
    response_delay = 4;

    // Access in the first cycle after a core reset ends
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    ap_expect(1, AP_IDR, 32'h0477_0028, "IDR right after a core reset");
    take_sticky(sticky);
    check(!sticky, "STICKYERR after a core reset with no access pending");
    check(!probe_in_reset, "probe side reported in reset");

    // Core reset just before the probe side takes a read result
    // The result or an error comes back, never a cleared word.
    poke(2, 64'h4700_0000, 64'h0BAD_F00D_600D_CAFE);
    ap_write(2, AP_CSW, 32'hC300_0012);
    set_tar(2, 64'h4700_0000);
    dp_read(DP_RDBUFF, data);
    fork
      ap_read_posted(2, AP_DRW, data);
      begin
        @(posedge u_probe_sync.acknowledge_sync);
        #(2 * probe_half - 4);
        core_rst_n = 1'b0;
        repeat (10) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    swd(1'b0, 1'b1, DP_RDBUFF, '0, ack, data);
    check(ack == ACK_FAULT || (ack == ACK_OK && data == 32'h600D_CAFE),
          $sformatf("read across a core reset at the result: ACK %b data %h", ack, data));
    take_sticky(sticky);
    check(sticky == (ack == ACK_FAULT), "STICKYERR does not match the answer to a read across a core reset");
    ap_expect(1, AP_IDR, 32'h0477_0028, "IDR after a core reset at the result");
  endtask

  // CORE RESET AGAINST A NEW REQUEST
  // A DRW write meets a core reset of three core cycles, at every core cycle in a window of eight probe cycles
  // around the edge at which the probe side raises its request. The edge of the request counted from the fall of
  // core_rst_n decides the outcome: up to the second edge the access is pending and ends with STICKYERR, from the
  // fourth on it is held and performed after the reset, at TAR's reset value. It is never both.
  task automatic test_core_reset_sweep();
    logic [31:0] data;
    logic [2:0] ack;
    logic [31:0] ctrl_stat;
    int lead;
    int fall_edge;
    int sent_before;
    int sent_at_fall;
    int index;
    int pending_count;
    int held_count;
    time ack_end;
    time request_time;
    bit performed_after;

    // Timing of the request without a reset
    ap_write(0, AP_CSW, 32'hC300_0002);
    set_tar(0, 64'h1000);
    select_ap(0, AP_DRW);
    fork
      swd(1'b1, 1'b0, AP_DRW[3:2], 32'hCAFE_0000, ack, data);
      begin
        @(negedge swdio_oe);
        ack_end = $time;
        @(posedge u_probe_sync.request);
        request_time = $time;
      end
    join
    check(request_edge == parity_edge + 3,
          $sformatf("request of a write at edge %0d after its parity bit", request_edge - parity_edge));
    lead = int'((request_time - ack_end) / 2);
    dp_read(DP_RDBUFF, data);
    swd(1'b1, 1'b1, AP_DRW[3:2], '0, ack, data);
    check(request_edge == ack_start_edge + 3,
          $sformatf("request of a read at edge %0d after its ACK began", request_edge - ack_start_edge));
    dp_read(DP_RDBUFF, data);

    pending_count = 0;
    held_count = 0;
    for (int offset = lead - 6 * probe_half; offset <= lead + 2 * probe_half; offset++) begin
      ap_write(0, AP_CSW, 32'hC300_0002);
      set_tar(0, 64'h1000);
      select_ap(0, AP_DRW);
      sent_before = commands;
      fork
        swd(1'b1, 1'b0, AP_DRW[3:2], 32'hCAFE_0000 + 32'(offset), ack, data);
        begin
          @(negedge swdio_oe);
          repeat (offset) @(negedge core_clk);
          fall_edge = probe_edges;
          sent_at_fall = commands;
          core_rst_n = 1'b0;
          repeat (3) @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      join
      check(ack == ACK_OK, $sformatf("DRW write at offset %0d: ACK %b", offset, ack));
      wait_access_end(ack);
      dp_read(DP_CTRL_STAT, ctrl_stat);
      index = request_edge - fall_edge;
      performed_after = commands > sent_at_fall;
      check(ctrl_stat[5] == (ack == ACK_FAULT) && (ctrl_stat & ~32'h20) == 32'h0,
            $sformatf("offset %0d: CTRL/STAT %h after RDBUFF answered %b", offset, ctrl_stat, ack));
      check(commands <= sent_before + 1, $sformatf("offset %0d: write performed twice", offset));
      check(ctrl_stat[5] || commands == sent_before + 1,
            $sformatf("offset %0d: write lost without STICKYERR", offset));
      check(!(ctrl_stat[5] && performed_after),
            $sformatf("offset %0d (request at probe edge %0d): write ended with STICKYERR and was performed after the core reset",
                      offset, index));
      if (index <= 2) begin
        check(ctrl_stat[5], $sformatf("offset %0d: request at probe edge %0d did not end with STICKYERR", offset, index));
      end
      if (index >= 4) begin
        check(!ctrl_stat[5] && performed_after && last_address == 64'h0,
              $sformatf("offset %0d: request at probe edge %0d was not held and performed at address 0", offset, index));
      end
      if (ctrl_stat[5]) begin
        pending_count++;
        dp_write(DP_ABORT, 32'h4);
      end else if (performed_after) begin
        held_count++;
      end
    end
    check(pending_count > 0 && held_count > 0,
          $sformatf("sweep ended %0d writes with STICKYERR and held %0d", pending_count, held_count));
    $display("probe_tb: core reset sweep, %0d writes ended with STICKYERR, %0d held and performed", pending_count,
             held_count);
  endtask

  // Whether the core entered its last reset with its notice withdrawn and the acknowledge still high, and then
  // the edge at which the probe side saw the next notice rise and the last edge before it that withdrew the
  // acknowledge
  bit stale_ack_at_reset = 1'b0;
  int core_resets = 0;
  int last_ack_fall = 0;
  int ack_fall_edge = 0;
  int notice_seen_edge = 0;
  bit seen_pending = 1'b0;

  always @(posedge core_rst) begin
    core_resets++;
    stale_ack_at_reset = !u_probe_sync.core_notice && u_probe_sync.notice_ack_sync;
    seen_pending = stale_ack_at_reset;
  end

  always @(negedge u_probe_sync.notice_ack) begin
    last_ack_fall = probe_edges;
  end

  always @(posedge u_probe_sync.core_notice_sync) begin
    if (seen_pending) begin
      notice_seen_edge = probe_edges;
      ack_fall_edge = last_ack_fall;
      seen_pending = 1'b0;
    end
  end

  // TWO CORE RESETS AGAINST A HELD ACCESS
  // A DRW write is made during a core reset and held. The reset ends ten core cycles after the write, and a
  // second core reset of three core cycles begins at every core cycle from 0 to 6 probe cycles after that, which
  // sweeps it across the cycles in which the probe side withdraws its acknowledge of the first reset's notice. The
  // write either ends with STICKYERR and is not performed once the second reset has begun, or ends without it and
  // is performed once.
  task automatic test_core_reset_twice();
    logic [31:0] data;
    logic [2:0] ack;
    logic [31:0] ctrl_stat;
    int sent_before;
    int sent_at_second;
    int pending_count;
    int performed_count;
    bit performed_after;
    int resets_before;
    int rise_edge;
    int withdraw;
    int seen;
    int withdraw_min;
    int withdraw_max;
    int seen_min;
    int seen_max;

    pending_count = 0;
    performed_count = 0;
    withdraw_min = 1000;
    withdraw_max = 0;
    seen_min = 1000;
    seen_max = 0;
    for (int gap = 0; gap <= 6 * probe_half; gap++) begin
      ap_write(0, AP_CSW, 32'hC300_0002);
      set_tar(0, 64'h1000);
      select_ap(0, AP_DRW);
      sent_before = commands;
      resets_before = core_resets;
      @(negedge core_clk);
      core_rst_n = 1'b0;
      swd(1'b1, 1'b0, AP_DRW[3:2], 32'hBEEF_0000 + 32'(gap), ack, data);
      check(ack == ACK_OK, $sformatf("gap %0d: DRW write during a core reset: ACK %b", gap, ack));
      repeat (10) @(negedge core_clk);
      core_rst_n = 1'b1;
      rise_edge = probe_edges;
      repeat (gap) @(negedge core_clk);
      sent_at_second = commands;
      core_rst_n = 1'b0;
      repeat (3) @(negedge core_clk);
      core_rst_n = 1'b1;
      wait_access_end(ack);
      dp_read(DP_CTRL_STAT, ctrl_stat);
      performed_after = commands > sent_at_second;
      // A second reset that the core entered before the acknowledge was withdrawn is seen a few edges after the
      // withdrawal.
      if (core_resets == resets_before + 2 && stale_ack_at_reset) begin
        withdraw = ack_fall_edge - rise_edge;
        seen = notice_seen_edge - ack_fall_edge;
        withdraw_min = (withdraw < withdraw_min) ? withdraw : withdraw_min;
        withdraw_max = (withdraw > withdraw_max) ? withdraw : withdraw_max;
        seen_min = (seen < seen_min) ? seen : seen_min;
        seen_max = (seen > seen_max) ? seen : seen_max;
        check(seen >= 2 && seen <= 4,
              $sformatf("gap %0d: second reset seen at probe edge %0d after the acknowledge was withdrawn", gap,
                        seen));
      end
      check((ctrl_stat & ~32'h20) == 32'h0, $sformatf("gap %0d: CTRL/STAT %h", gap, ctrl_stat));
      check(commands <= sent_before + 1, $sformatf("gap %0d: write performed twice", gap));
      if (ctrl_stat[5]) begin
        check(!performed_after,
              $sformatf("gap %0d: write ended with STICKYERR and was performed after the second core reset", gap));
        pending_count++;
        dp_write(DP_ABORT, 32'h4);
      end else begin
        check(commands == sent_before + 1, $sformatf("gap %0d: write lost without STICKYERR", gap));
        performed_count++;
      end
    end
    $display("probe_tb: two core resets, %0d writes ended with STICKYERR, %0d performed", pending_count,
             performed_count);
    check(seen_max > 0, "no second reset began before the acknowledge was withdrawn");
    $display("probe_tb: acknowledge withdrawn at probe edge %0d to %0d after core_rst_n rose,", withdraw_min,
             withdraw_max);
    $display("probe_tb: a second reset begun before that was seen %0d to %0d edges after it", seen_min,
             seen_max);
  endtask

  // JTAG TESTS
  task automatic test_jtag();
    logic [31:0] data;
    logic [3:0] captured;
    logic [63:0] scan_out;
    int sent_before;
    int waits_before;
    int accesses_before;

    // TAP reset selects IDCODE
    jtag_reset();
    jtag_scan(1'b0, 32, '0, scan_out);
    check_value("IDCODE after TAP reset", scan_out[31:0], DPIDR_VALUE);
    jtag_ir(IR_DPACC, captured);
    check(captured == 4'b0001, $sformatf("Capture-IR gave %b", captured));
    jtag_ir(IR_BYPASS, captured);
    jtag_scan(1'b0, 9, 64'h1B2, scan_out);
    check(scan_out[8:0] == {8'hB2, 1'b0}, $sformatf("BYPASS shifted out %b", scan_out[8:0]));
    jtag_ir(4'h5, captured);
    jtag_scan(1'b0, 9, 64'h04D, scan_out);
    check(scan_out[8:0] == {8'h4D, 1'b0}, $sformatf("instruction 0x5 shifted out %b", scan_out[8:0]));
    jtag_ir(IR_IDCODE, captured);
    jtag_scan(1'b0, 32, '0, scan_out);
    check_value("IDCODE", scan_out[31:0], DPIDR_VALUE);

    // DPACC
    jtag_dp_read(DP_DPIDR, data);
    check_value("DPIDR over JTAG", data, DPIDR_VALUE);
    jtag_dp_write(DP_SELECT, 32'h0800_00F0);
    jtag_dp_read(DP_SELECT, data);
    check_value("SELECT over JTAG", data, 32'h0800_00F0);

    // APACC
    jtag_ap_read(8, AP_CFG, data);
    check_value("CFG over JTAG", data, 32'h0000_0002);
    poke(7, 64'h6100, 64'h0);
    jtag_ap_write(7, AP_CSW, 32'hC300_0002);
    jtag_ap_write(7, AP_TAR_HIGH, 32'h0);
    jtag_ap_write(7, AP_TAR_LOW, 32'h0000_6104);
    jtag_ap_write(7, AP_DRW, 32'hC0DE_1234);
    check(peek(7, 64'h6100) == 64'hC0DE_1234_0000_0000, "JTAG DRW write");
    poke(7, 64'h6100, 64'h5A5A_0001_0000_0000);
    response_delay = 2000;
    waits_before = wait_answers;
    jtag_ap_read(7, AP_DRW, data);
    check_value("JTAG DRW read", data, 32'h5A5A_0001);
    check(wait_answers > waits_before, "no JTAG WAIT while a slow read was pending");
    response_delay = 4;

    // No access while STICKYERR is set
    sent_before = commands;
    jtag_ap_write(7, AP_CSW, 32'h4300_0002);
    jtag_ap_write(7, AP_DRW, 32'hBAD0_0000);
    jtag_dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT after a refused JTAG write", data, 32'h20);
    jtag_ap_write(7, AP_CSW, 32'hC300_0002);
    jtag_ap_read(7, AP_CSW, data);
    check(commands == sent_before, "command sent by a JTAG access with STICKYERR set");
    jtag_dp_write(DP_ABORT, 32'h4);
    jtag_dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT after ABORT over JTAG", data, 32'h0);
    check(sticky_err === 1'b0, "probe_sticky_err after ABORT over JTAG");
    jtag_ap_read(7, AP_CSW, data);
    check_value("CSW left by the discarded write", data, csw_expected(32'h4300_0002, 1'b0));

    // CTRL/STAT over JTAG
    jtag_dp_write(DP_CTRL_STAT, 32'h5000_0000);
    jtag_dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT with both power-up requests over JTAG", data, 32'hF000_0000);

    // A JTAG WAIT with ORUNDETECT sets STICKYORUN, and APACC accesses are then not performed
    jtag_dp_write(DP_CTRL_STAT, 32'h1);
    jtag_dp_write(DP_SELECT, {8'd7, 16'h0, AP_CSW[7:4], 4'h0});
    jtag_access(IR_APACC, 1'b0, AP_CSW[3:2], 32'hC300_0002, data);
    repeat (4) @(negedge probe_clk);
    check(request_edge == update_edge + 3,
          $sformatf("request of a JTAG access at edge %0d after Update-DR", request_edge - update_edge));
    jtag_finish(data);
    poke(7, 64'h6100, 64'h5A5A_0002_0000_0000);
    response_delay = 2000;
    waits_before = wait_answers;
    jtag_ap_read(7, AP_DRW, data);
    check_value("JTAG DRW read with ORUNDETECT", data, 32'h5A5A_0002);
    check(wait_answers > waits_before, "no JTAG WAIT while a slow read was pending");
    response_delay = 4;
    jtag_dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT after a JTAG WAIT with ORUNDETECT", data, 32'h3);
    check(sticky_err === 1'b0, "probe_sticky_err high for STICKYORUN over JTAG");
    accesses_before = probe_accesses;
    jtag_ap_write(7, AP_CSW, 32'h4300_0002);
    check(probe_accesses == accesses_before, "APACC access performed while STICKYORUN was set");
    jtag_dp_write(DP_ABORT, 32'hC);
    jtag_dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT after STKERRCLR and WDERRCLR over JTAG", data, 32'h3);
    jtag_dp_write(DP_ABORT, 32'h10);
    jtag_dp_read(DP_CTRL_STAT, data);
    check_value("CTRL/STAT after ORUNERRCLR over JTAG", data, 32'h1);
    jtag_ap_read(7, AP_CSW, data);
    check_value("CSW after an APACC write with STICKYORUN set", data, csw_expected(32'hC300_0002, 1'b0));
    jtag_dp_write(DP_CTRL_STAT, 32'h0);
  endtask

  // SEQUENCE
  initial begin
    reset_all();
    test_swd_port();
    test_swd_ap();
    test_swd_sticky_flags();
    test_swd_resets();
    test_core_reset_sweep();
    test_core_reset_twice();

    // probe_swd_sel is static, so the probe domain is reset around its change.
    @(negedge probe_clk);
    probe_rst_n = 1'b0;
    swd_sel = 1'b0;
    repeat (3) @(negedge probe_clk);
    probe_rst_n = 1'b1;
    wait (!probe_rst);
    test_jtag();

    $display("probe_tb: %0d checks, %0d WAIT answers", checks, wait_answers);
    if (errors != 0) begin
      $fatal(1, "probe_tb: %0d of %0d checks failed", errors, checks);
    end
    $display("%0d passed, 0 failed", checks);
    $finish;
  end

  // Watchdog
  initial begin
    #20000000;
    $fatal(1, "probe_tb: time limit");
  end

endmodule
