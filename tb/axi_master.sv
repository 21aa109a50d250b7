`timescale 1ns/1ps

module axi_master (
  input  logic fab_clk,
  input  logic fab_rst_n,

  // WRITE ADDRESS
  output logic [3:0] awid,
  output logic [63:0] awaddr,
  output logic [7:0] awlen,
  output logic [2:0] awsize,
  output logic [1:0] awburst,
  output logic awlock,
  output logic [3:0] awcache,
  output logic [2:0] awprot,
  output logic awvalid,
  input  logic awready,

  // WRITE DATA
  output logic [63:0] wdata,
  output logic [7:0] wstrb,
  output logic wlast,
  output logic wvalid,
  input  logic wready,

  // WRITE RESPONSE
  input  logic [3:0] bid,
  input  logic [1:0] bresp,
  input  logic bvalid,
  output logic bready,

  // READ ADDRESS
  output logic [3:0] arid,
  output logic [63:0] araddr,
  output logic [7:0] arlen,
  output logic [2:0] arsize,
  output logic [1:0] arburst,
  output logic arlock,
  output logic [3:0] arcache,
  output logic [2:0] arprot,
  output logic arvalid,
  input  logic arready,

  // READ DATA
  input  logic [3:0] rid,
  input  logic [63:0] rdata,
  input  logic [1:0] rresp,
  input  logic rlast,
  input  logic rvalid,
  output logic rready
);

  localparam int HANDSHAKE_LIMIT = 20000;

  logic [71:0] beats [$];            // {strb, data} waiting for the next burst
  logic [5:0] responses [$];         // {bid, bresp} in arrival order
  longint cycle;
  int beats_sent;
  int wait_cycles;
  int errors;

  initial begin
    awid = '0;
    awaddr = '0;
    awlen = '0;
    awsize = '0;
    awburst = '0;
    awlock = 1'b0;
    awcache = '0;
    awprot = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wlast = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    arid = '0;
    araddr = '0;
    arlen = '0;
    arsize = 3'd3;
    arburst = 2'd1;
    arlock = 1'b0;
    arcache = '0;
    arprot = '0;
    arvalid = 1'b0;
    rready = 1'b1;
    cycle = 0;
    beats_sent = 0;
    wait_cycles = 0;
    errors = 0;
  end

  function automatic void fail(input string message);
    errors++;
    $error("axi: %s", message);
    $display("BENCH FAIL axi: %s", message);
  endfunction

  always @(posedge fab_clk) begin
    cycle++;
    if (fab_rst_n && bvalid && bready) begin
      responses.push_back({bid, bresp});
    end
    if (fab_rst_n && wvalid && !wready) begin
      wait_cycles++;
    end
  end

  function automatic void put_beat(input logic [63:0] data, input logic [7:0] strb);
    beats.push_back({strb, data});
  endfunction

  // Address and data of one write burst. ok is 0 when a fab reset cut it short.
  task automatic write_burst(input logic [3:0] id, input logic [63:0] address, input int length,
                             input logic [2:0] size, input logic [1:0] burst, output bit ok);
    bit address_done;
    int count;
    ok = 1;
    address_done = 0;
    @(posedge fab_clk);
    awid <= id;
    awaddr <= address;
    awlen <= 8'(length - 1);
    awsize <= size;
    awburst <= burst;
    awvalid <= 1'b1;
    for (int i = 0; i < length; i++) begin
      wdata <= beats[0][63:0];
      wstrb <= beats[0][71:64];
      wlast <= i == length - 1;
      wvalid <= 1'b1;
      count = 0;
      do begin
        @(posedge fab_clk);
        count++;
        if (awvalid && awready) begin
          awvalid <= 1'b0;
          address_done = 1;
        end
        if (!fab_rst_n || count > HANDSHAKE_LIMIT) begin
          ok = 0;
          break;
        end
      end while (!wready);
      if (!ok) begin
        break;
      end
      void'(beats.pop_front());
      beats_sent++;
    end
    wvalid <= 1'b0;
    wlast <= 1'b0;
    count = 0;
    while (ok && !address_done) begin
      if (awvalid && awready) begin
        address_done = 1;
        awvalid <= 1'b0;
      end else begin
        @(posedge fab_clk);
        count++;
        if (awvalid && awready) begin
          address_done = 1;
          awvalid <= 1'b0;
        end
        if (!fab_rst_n || count > HANDSHAKE_LIMIT) begin
          ok = 0;
        end
      end
    end
    if (!ok) begin
      awvalid <= 1'b0;
      beats.delete();
    end
  endtask

  // Oldest write response not yet taken. ok is 0 when none came within the limit.
  task automatic wait_response(output logic [3:0] id, output logic [1:0] resp, input int limit, output bit ok);
    int count;
    count = 0;
    while (responses.size() == 0 && count < limit) begin
      @(posedge fab_clk);
      count++;
    end
    ok = responses.size() > 0;
    id = '0;
    resp = '0;
    if (ok) begin
      {id, resp} = responses.pop_front();
    end
  endtask

  // One read burst. Every beat must carry the same data and response.
  task automatic read_burst(input logic [3:0] id, input logic [63:0] address, input int length,
                            output logic [63:0] data, output logic [1:0] resp, output bit ok);
    int count;
    int received;
    ok = 1;
    data = '0;
    resp = '0;
    @(posedge fab_clk);
    arid <= id;
    araddr <= address;
    arlen <= 8'(length - 1);
    arvalid <= 1'b1;
    count = 0;
    do begin
      @(posedge fab_clk);
      count++;
      if (!fab_rst_n || count > HANDSHAKE_LIMIT) begin
        ok = 0;
        break;
      end
    end while (!arready);
    arvalid <= 1'b0;
    received = 0;
    count = 0;
    while (ok && received < length) begin
      if (rvalid && rready) begin
        if (rid != id) begin
          fail($sformatf("rid %0d for arid %0d", rid, id));
        end
        if (rlast != (received == length - 1)) begin
          fail($sformatf("rlast %0d on beat %0d of %0d", rlast, received, length));
        end
        if (received == 0) begin
          data = rdata;
          resp = rresp;
        end else if (rdata != data || rresp != resp) begin
          fail($sformatf("read beat %0d differs from the first (%h/%0d against %h/%0d)", received, rdata, rresp,
                         data, resp));
        end
        received++;
      end
      if (received < length) begin
        @(posedge fab_clk);
        count++;
        if (!fab_rst_n || count > HANDSHAKE_LIMIT) begin
          ok = 0;
        end
      end
    end
  endtask

endmodule
