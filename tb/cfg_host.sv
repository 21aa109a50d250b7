`timescale 1ns/1ps

module cfg_host #(
  parameter int ACK_LIMIT = 4000
) (
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  output logic cfg_req,
  output logic cfg_write,
  output logic [7:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic cfg_ack,
  input  logic [31:0] cfg_rdata,
  input  logic cfg_err
);

  logic ack_seen;              // ack rose for the request now held
  logic [31:0] held_rdata;
  logic held_err;
  logic reset_seen;            // cfg_rst_n fell during the request
  logic checks_on;             // the bench may clear it around its own reset cases
  int error_count;

  initial begin
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    ack_seen = 1'b0;
    held_rdata = '0;
    held_err = 1'b0;
    reset_seen = 1'b0;
    checks_on = 1'b1;
    error_count = 0;
  end

  task automatic fail(input string message);
    error_count++;
    $error("cfg_host: %s", message);
  endtask

  // The requester sits in the cfg_clk domain and drops its request with that reset.
  always @(negedge cfg_rst_n) begin
    reset_seen = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
  end

  // HANDSHAKE CHECKS
  // An acknowledge answers a raised request and then holds with its data until the request falls.
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      if (checks_on && cfg_ack && !cfg_req && !ack_seen) begin
        fail("cfg_ack high without a request");
      end
      if (checks_on && cfg_req && ack_seen && !cfg_ack) begin
        fail("cfg_ack fell while cfg_req was still high");
      end
      if (checks_on && cfg_req && ack_seen && cfg_ack && (cfg_rdata !== held_rdata || cfg_err !== held_err)) begin
        fail("cfg_rdata or cfg_err changed while cfg_ack was high");
      end
      if (cfg_req && cfg_ack && !ack_seen) begin
        ack_seen <= 1'b1;
        held_rdata <= cfg_rdata;
        held_err <= cfg_err;
      end
      if (!cfg_req && !cfg_ack) begin
        ack_seen <= 1'b0;
      end
    end
  end

  // REQUEST PHASES
  task automatic request_begin(input logic write, input logic [7:0] addr, input logic [31:0] wdata);
    int cycles;
    cycles = 0;
    while (cfg_ack !== 1'b0 && cycles < ACK_LIMIT) begin
      @(posedge cfg_clk);
      cycles++;
    end
    if (cfg_ack !== 1'b0) begin
      fail("cfg_ack stuck high before a request");
    end
    @(negedge cfg_clk);
    reset_seen = !cfg_rst_n;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = cfg_rst_n;
  endtask

  // acked = 0 when no acknowledge came, or when cfg_rst_n ended the request.
  task automatic request_end(output logic [31:0] rdata, output logic err, output logic acked);
    int cycles;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < ACK_LIMIT && !reset_seen);
    acked = (cfg_ack === 1'b1) && !reset_seen;
    rdata = cfg_rdata;
    err = cfg_err;
    @(negedge cfg_clk);
    cfg_req = 1'b0;

    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (cfg_ack !== 1'b0 && cycles < ACK_LIMIT);
    if (cfg_ack !== 1'b0) begin
      fail("cfg_ack did not fall after cfg_req fell");
    end
  endtask

  // Drops a request at once.
  task automatic abandon();
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_write = 1'b0;
  endtask

  // ACCESSES
  task automatic read(input logic [7:0] addr, output logic [31:0] data, output logic err);
    logic acked;
    request_begin(1'b0, addr, '0);
    request_end(data, err, acked);
    if (!acked && !reset_seen) begin
      fail($sformatf("no acknowledge for the read of %h", addr));
    end
    if (!acked) begin
      err = 1'b1;
    end
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data, output logic err);
    logic [31:0] rdata;
    logic acked;
    request_begin(1'b1, addr, data);
    request_end(rdata, err, acked);
    if (!acked && !reset_seen) begin
      fail($sformatf("no acknowledge for the write of %h", addr));
    end
    if (!acked) begin
      err = 1'b1;
    end
    if (acked && rdata !== 32'h0) begin
      fail($sformatf("write of %h returned cfg_rdata %h", addr, rdata));
    end
  endtask

endmodule
