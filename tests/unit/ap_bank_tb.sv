// Unit bench of the AP bank: command packets, the debug queue's space test, retirement and the AP
// registers. The access fields change every cycle, so the bank must take them in the cycle of acc_valid.
module ap_bank_tb;
  import sines_pkg::*;

  logic clk = 1'b0;
  logic rst;
  logic acc_valid;
  logic [3:0] acc_ap;
  logic [7:0] acc_addr;
  logic acc_write;
  logic [31:0] acc_wdata;
  logic acc_done;
  logic [31:0] acc_rdata;
  logic acc_err;
  logic sdevice_en;
  logic dbg_en;
  logic ctrl_load;
  logic q_wr_valid;
  logic [FLIT_W-1:0] q_wr_flit;
  logic [7:0] q_free;
  logic ret_valid;
  logic [1:0] ret_status;
  logic [FLIT_W-1:0] ret_data;
  logic busy;

  ap_bank u_dut (
    .clk(clk),
    .rst(rst),
    .acc_valid(acc_valid),
    .acc_ap(acc_ap),
    .acc_addr(acc_addr),
    .acc_write(acc_write),
    .acc_wdata(acc_wdata),
    .acc_rdbuff(1'b0),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata),
    .acc_err(acc_err),
    .sdevice_en(sdevice_en),
    .dbg_en(dbg_en),
    .ctrl_load(ctrl_load),
    .q_wr_valid(q_wr_valid),
    .q_wr_flit(q_wr_flit),
    .q_free(q_free),
    .ret_valid(ret_valid),
    .ret_status(ret_status),
    .ret_data(ret_data),
    .busy(busy)
  );

  always #5 clk = ~clk;

  localparam logic [7:0] REG_CSW = 8'h00;
  localparam logic [7:0] REG_TAR_LOW = 8'h04;
  localparam logic [7:0] REG_TAR_HIGH = 8'h08;
  localparam logic [7:0] REG_DRW = 8'h0C;
  localparam logic [7:0] REG_IDR = 8'hFC;
  localparam int TIMEOUT = 200;

  int errors = 0;
  int packets = 0;

  // Every flit that the bank writes into the debug queue.
  logic [FLIT_W-1:0] flits [$];
  always @(posedge clk) begin
    if (!rst && q_wr_valid) begin
      flits.push_back(q_wr_flit);
    end
  end

  // Outside an access the fields carry noise, so a bank that samples them late sees other values.
  bit hold_noise = 1'b0;
  always @(negedge clk) begin
    if (!hold_noise) begin
      acc_ap <= 4'($urandom);
      acc_addr <= 8'($urandom);
      acc_write <= 1'($urandom);
      acc_wdata <= $urandom;
    end
  end

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // One access: the fields change to the access's values in the cycle of acc_valid, and to noise
  // again after it.
  task automatic access(input logic [3:0] ap, input logic [7:0] addr, input logic write,
                        input logic [31:0] wdata);
    @(negedge clk);
    hold_noise = 1'b1;
    acc_valid <= 1'b1;
    acc_ap <= ap;
    acc_addr <= addr;
    acc_write <= write;
    acc_wdata <= wdata;
    @(negedge clk);
    acc_valid <= 1'b0;
    hold_noise = 1'b0;
  endtask

  task automatic wait_done(output logic [31:0] rdata, output logic err);
    int cycles = 0;
    while (!acc_done && cycles < TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    if (!acc_done) begin
      fail("no acc_done within the time-out");
    end
    rdata = acc_rdata;
    err = acc_err;
    @(posedge clk);
  endtask

  // A register access that sends no packet.
  task automatic register_access(input logic [3:0] ap, input logic [7:0] addr, input logic write,
                                 input logic [31:0] wdata, output logic [31:0] rdata);
    logic err;
    access(ap, addr, write, wdata);
    wait_done(rdata, err);
    if (err) begin
      fail($sformatf("register access %h of AP %0d answered an error", addr, ap));
    end
    if (flits.size() != 0) begin
      fail($sformatf("register access %h of AP %0d sent %0d flits", addr, ap, flits.size()));
      flits.delete();
    end
  endtask

  // A data access through DRW with the queue's space set to `space` until the packet has left. A space
  // under the packet's length must hold the packet back.
  task automatic data_access(input logic [3:0] ap, input logic write, input logic [31:0] wdata,
                             input logic [63:0] tar, input logic [7:0] space,
                             input logic [1:0] status, input logic [63:0] rdata_flit);
    int need = write ? 3 : 2;
    int cycles;
    logic [31:0] rdata;
    logic err;
    logic [FLIT_W-1:0] header;
    q_free <= space;
    access(ap, REG_DRW, write, wdata);
    cycles = 0;
    while (flits.size() == 0 && cycles < (space >= need ? TIMEOUT : 40)) begin
      @(posedge clk);
      cycles++;
    end
    if (space < need) begin
      if (flits.size() != 0) begin
        fail($sformatf("a packet of %0d flits left with %0d free entries", need, space));
      end
      q_free <= 8'd128;
    end else if (flits.size() == 0) begin
      fail($sformatf("a packet of %0d flits waited with %0d free entries", need, space));
    end
    cycles = 0;
    while (u_dut.state != u_dut.A_WAIT_RETIRE && cycles < TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    @(posedge clk);
    if (flits.size() != need) begin
      fail($sformatf("%0d flits for a packet of %0d", flits.size(), need));
    end else begin
      header = flits[0];
      if (header[HDR_TYPE_MSB:HDR_TYPE_LSB] != (write ? TYPE_AP_WRITE : TYPE_AP_READ)
          || header[HDR_CLASS] != CLASS_CMD
          || header[HDR_DEST_MSB:HDR_DEST_LSB] != ap
          || header[HDR_SRC_MSB:HDR_SRC_LSB] != DIE_HOST
          || header[HDR_LEN_MSB:HDR_LEN_LSB] != need - 1
          || header[HDR_SIZE_MSB:HDR_SIZE_LSB] != 3'd2
          || header[HDR_PROT_MSB:HDR_PROT_LSB] != 7'h43
          || header[HDR_STRB_MSB:HDR_STRB_LSB] != (write ? (tar[2] ? 8'hF0 : 8'h0F) : 8'h00)) begin
        fail($sformatf("AP %0d %s header %h", ap, write ? "write" : "read", header));
      end
      if (flits[1] != tar) begin
        fail($sformatf("AP %0d address flit %h, expected %h", ap, flits[1], tar));
      end
      if (write && flits[2] != (tar[2] ? {wdata, 32'd0} : {32'd0, wdata})) begin
        fail($sformatf("AP %0d data flit %h for %h", ap, flits[2], wdata));
      end
    end
    flits.delete();
    packets++;
    @(negedge clk);
    ret_valid <= 1'b1;
    ret_status <= status;
    ret_data <= rdata_flit;
    @(negedge clk);
    ret_valid <= 1'b0;
    wait_done(rdata, err);
    if (err != (status != STATUS_OK)) begin
      fail($sformatf("AP %0d error %0d for status %0d", ap, err, status));
    end
    if (!write && rdata != (tar[2] ? rdata_flit[63:32] : rdata_flit[31:0])) begin
      fail($sformatf("AP %0d read %h from %h", ap, rdata, rdata_flit));
    end
  endtask

  logic [63:0] tar_model [NUM_DIES];

  initial begin
    logic [31:0] rdata;
    logic [3:0] ap;
    logic [63:0] tar;
    logic write;
    logic [7:0] space;
    int need;

    rst = 1'b1;
    acc_valid = 1'b0;
    sdevice_en = 1'b1;
    dbg_en = 1'b1;
    ctrl_load = 1'b0;
    q_free = 8'd128;
    ret_valid = 1'b0;
    ret_status = STATUS_OK;
    ret_data = '0;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);

    // CONSTANT AND RESET VALUES
    for (int die = 0; die < NUM_DIES; die++) begin
      register_access(4'(die), REG_IDR, 1'b0, '0, rdata);
      if (rdata != 32'h0477_0028) begin
        fail($sformatf("AP %0d IDR %h", die, rdata));
      end
      register_access(4'(die), REG_CSW, 1'b0, '0, rdata);
      if (rdata[31] != 1'b1 || rdata[30:24] != 7'h43 || rdata[2:0] != 3'd2) begin
        fail($sformatf("AP %0d CSW after reset %h", die, rdata));
      end
      tar_model[die] = '0;
    end

    // RANDOM DATA ACCESSES
    // Each AP gets its own transfer address, so a packet or register write that reaches the wrong AP
    // shows in the address flit of a later access. The space offered is the packet's length, one less
    // (held back, then freed) or plenty.
    for (int n = 0; n < 400; n++) begin
      ap = 4'($urandom_range(NUM_DIES - 1));
      if ($urandom_range(3) == 0) begin
        tar = {$urandom, $urandom} & ~64'h3;
        register_access(ap, REG_TAR_LOW, 1'b1, tar[31:0], rdata);
        register_access(ap, REG_TAR_HIGH, 1'b1, tar[63:32], rdata);
        tar_model[ap] = tar;
      end
      write = 1'($urandom);
      need = write ? 3 : 2;
      case ($urandom_range(2))
        0: space = 8'(need);
        1: space = 8'(need - 1);
        default: space = 8'($urandom_range(128, need));
      endcase
      data_access(ap, write, $urandom, tar_model[ap], space,
                  ($urandom_range(7) == 0) ? 2'($urandom_range(3, 1)) : STATUS_OK, {$urandom, $urandom});
    end

    // TRANSFER ADDRESSES READ BACK
    for (int die = 0; die < NUM_DIES; die++) begin
      register_access(4'(die), REG_TAR_LOW, 1'b0, '0, rdata);
      if (rdata != tar_model[die][31:0]) begin
        fail($sformatf("AP %0d TAR low %h, expected %h", die, rdata, tar_model[die][31:0]));
      end
      register_access(4'(die), REG_TAR_HIGH, 1'b0, '0, rdata);
      if (rdata != tar_model[die][63:32]) begin
        fail($sformatf("AP %0d TAR high %h, expected %h", die, rdata, tar_model[die][63:32]));
      end
    end

    if (busy) begin
      fail("busy after the last access");
    end
    if (errors == 0 && packets == 400) begin
      $display("PASS ap_bank_tb: %0d packets", packets);
    end else begin
      $error("FAIL ap_bank_tb with %0d errors and %0d packets", errors, packets);
    end
    $finish;
  end

endmodule
