// AXI4 slave of the download path, with the write FIFO toward core_clk.
module axi_slave
  import sines_pkg::*;
(
  input  logic fab_clk,
  input  logic fab_rst,
  input  logic fab_rst_n,                // reset pin, for the ready outputs
  input  logic core_clk,
  input  logic core_rst,
  input  logic core_en,
  input  logic scan_en,

  // WRITE ADDRESS
  input  logic [3:0] awid,
  input  logic [63:0] awaddr,
  input  logic [7:0] awlen,
  input  logic [2:0] awsize,
  input  logic [1:0] awburst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic awlock,
  input  logic [3:0] awcache,
  input  logic [2:0] awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic awvalid,
  output logic awready,

  // WRITE DATA
  input  logic [63:0] wdata,
  input  logic [7:0] wstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic wlast,                    // the beat count from awlen ends a burst
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic wvalid,
  output logic wready,

  // WRITE RESPONSE
  output logic [3:0] bid,
  output logic [1:0] bresp,
  output logic bvalid,
  input  logic bready,

  // READ ADDRESS
  input  logic [3:0] arid,
  input  logic [63:0] araddr,
  input  logic [7:0] arlen,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] arsize,
  input  logic [1:0] arburst,
  input  logic arlock,
  input  logic [3:0] arcache,
  input  logic [2:0] arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic arvalid,
  output logic arready,

  // READ DATA
  output logic [3:0] rid,
  output logic [63:0] rdata,
  output logic [1:0] rresp,
  output logic rlast,
  output logic rvalid,
  input  logic rready,

  // CORE SIDE
  output logic fifo_valid,
  output logic [1:0] fifo_kind,
  output logic fifo_last,
  output logic fifo_err,
  output logic [FLIT_W-1:0] fifo_payload,
  input  logic fifo_pop,
  input  logic burst_done,
  input  logic [31:0] dl_status,
  output logic wake,
  output logic fab_in_reset
);

  localparam logic [1:0] KIND_ADDR = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_COMMIT = 2'd2;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [7:0] SPACE_DOWNLOAD = 8'h00;
  localparam logic [7:0] SPACE_CONTROL = 8'h01;
  localparam logic [63:0] DL_ID = 64'h5344_544D_0001_0000;
  localparam int B_DEPTH = 4;

  typedef enum logic [1:0] {
    WRITE_DOWNLOAD,
    WRITE_COMMIT,
    WRITE_OTHER
  } write_kind_t;

  typedef enum logic [1:0] {
    READ_STATUS,
    READ_ID,
    READ_OTHER
  } read_kind_t;

  // CROSSING
  logic push;
  logic [67:0] push_entry;
  logic fab_space;
  logic fab_up;
  logic done_pulse;
  logic status_start;
  logic status_idle;
  logic status_valid;
  logic [32:0] status_word;
  logic [67:0] fifo_entry;

  axi_crossing #(.WIDTH(68), .DEPTH(8)) u_crossing (
    .fab_clk(fab_clk),
    .fab_rst(fab_rst),
    .scan_en(scan_en),
    .push(push),
    .push_entry(push_entry),
    .fab_space(fab_space),
    .fab_up(fab_up),
    .done_pulse(done_pulse),
    .status_start(status_start),
    .status_idle(status_idle),
    .status_valid(status_valid),
    .status_word(status_word),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .core_en(core_en),
    .fifo_valid(fifo_valid),
    .fifo_entry(fifo_entry),
    .fifo_pop(fifo_pop),
    .burst_done(burst_done),
    .dl_status(dl_status),
    .wake(wake),
    .fab_in_reset(fab_in_reset)
  );

  assign {fifo_kind, fifo_last, fifo_err, fifo_payload} = fifo_entry;

  // LOCAL CLOCK GATE
  logic gated_clk;
  logic active;

  clock_gate u_gate_control (
    .clk(fab_clk),
    .en(active),
    .test_en(scan_en),
    .gclk(gated_clk)
  );

  // WRITE BURST
  logic write_active;
  write_kind_t write_kind;
  logic [3:0] write_id;
  logic [7:0] write_remaining;
  logic write_bad;
  logic write_failed;
  logic write_needs_core;
  logic aw_open;
  logic w_open;
  logic aw_take;
  logic w_take;
  logic beat_last;
  logic beat_err;
  write_kind_t aw_kind;
  logic aw_bad;
  logic b_room;

  always_comb begin
    aw_kind = WRITE_OTHER;
    if (awaddr[63:56] == SPACE_DOWNLOAD) begin
      aw_kind = WRITE_DOWNLOAD;
    end else if (awaddr[63:56] == SPACE_CONTROL && awaddr[55:0] == '0) begin
      aw_kind = WRITE_COMMIT;
    end
  end

  assign aw_bad = awsize != 3'd3 | awburst != BURST_INCR | awaddr[2:0] != '0
                | awaddr[55:50] != '0 | awaddr[49:46] > 4'd8;

  // AW pushes the burst address, so it waits for FIFO room like a beat.
  assign aw_open = fab_up & ~write_active & b_room & fab_space;
  assign aw_take = awvalid & aw_open;
  assign beat_last = write_remaining == '0;
  assign beat_err = write_bad | wstrb != 8'hFF;

  always_comb begin
    w_open = 1'b0;
    if (write_active) begin
      if (!fab_up || !write_needs_core) begin
        w_open = 1'b1;
      end else if (write_kind == WRITE_DOWNLOAD || (write_kind == WRITE_COMMIT && beat_last)) begin
        w_open = fab_space;
      end else begin
        w_open = 1'b1;
      end
    end
  end

  assign w_take = wvalid & w_open;

  always_comb begin
    push = 1'b0;
    push_entry = {KIND_DATA, beat_last, beat_err, wdata};
    if (aw_take && aw_kind == WRITE_DOWNLOAD) begin
      push = 1'b1;
      push_entry = {KIND_ADDR, 1'b0, aw_bad, awaddr};
    end else if (w_take && fab_up && write_needs_core && write_kind == WRITE_DOWNLOAD) begin
      push = 1'b1;
    end else if (w_take && fab_up && write_needs_core && write_kind == WRITE_COMMIT && beat_last) begin
      push = 1'b1;
      push_entry = {KIND_COMMIT, 1'b1, 1'b0, 64'd0};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fab_rst) begin
      write_active <= 1'b0;
      write_kind <= WRITE_OTHER;
      write_id <= '0;
      write_remaining <= '0;
      write_bad <= 1'b0;
      write_failed <= 1'b0;
      write_needs_core <= 1'b0;
    end else begin
      if (aw_take) begin
        write_active <= 1'b1;
        write_kind <= aw_kind;
        write_id <= awid;
        write_remaining <= awlen;
        write_bad <= aw_bad;
        write_failed <= aw_kind == WRITE_OTHER;
        write_needs_core <= aw_kind != WRITE_OTHER;
      end else if (w_take) begin
        write_remaining <= write_remaining - 1'b1;
        if (beat_last) begin
          write_active <= 1'b0;
        end
        if (write_kind == WRITE_DOWNLOAD && beat_err) begin
          write_failed <= 1'b1;
        end
      end
      // After a core reset the burst ends in SLVERR without the core, and its beats are dropped even
      // once the crossing is back up, because the core lost the burst address.
      if (write_active && !fab_up) begin
        write_failed <= 1'b1;
        write_needs_core <= 1'b0;
      end
    end
  end

  // RESPONSE QUEUE
  logic [3:0] b_id [B_DEPTH];
  logic b_failed [B_DEPTH];
  logic b_needs_core [B_DEPTH];
  logic [$clog2(B_DEPTH)-1:0] b_head;
  logic [$clog2(B_DEPTH)-1:0] b_tail;
  logic [$clog2(B_DEPTH):0] b_count;
  logic [$clog2(B_DEPTH):0] dones;
  logic b_push;
  logic b_ready_head;
  logic b_pop;

  assign b_room = b_count != ($clog2(B_DEPTH)+1)'(B_DEPTH);
  assign b_push = w_take & beat_last;
  assign b_ready_head = b_count != '0 & (~b_needs_core[b_head] | dones != '0);
  assign b_pop = bvalid & bready;

  always_ff @(posedge gated_clk) begin
    if (fab_rst) begin
      b_head <= '0;
      b_tail <= '0;
      b_count <= '0;
      dones <= '0;
      bvalid <= 1'b0;
      bid <= '0;
      bresp <= RESP_OKAY;
      for (int entry = 0; entry < B_DEPTH; entry++) begin
        b_id[entry] <= '0;
        b_failed[entry] <= 1'b0;
        b_needs_core[entry] <= 1'b0;
      end
    end else begin
      if (b_push) begin
        b_id[b_tail] <= write_id;
        b_failed[b_tail] <= write_failed | (write_kind == WRITE_DOWNLOAD & beat_err) | ~fab_up;
        b_needs_core[b_tail] <= write_needs_core & fab_up;
        b_tail <= b_tail + 1'b1;
      end
      if (!fab_up) begin
        for (int entry = 0; entry < B_DEPTH; entry++) begin
          if (b_needs_core[entry]) begin
            b_needs_core[entry] <= 1'b0;
            b_failed[entry] <= 1'b1;
          end
        end
      end
      dones <= !fab_up ? '0 : dones + ($clog2(B_DEPTH)+1)'(done_pulse)
             - ($clog2(B_DEPTH)+1)'(!bvalid && b_ready_head && b_needs_core[b_head]);
      if (!bvalid && b_ready_head) begin
        bvalid <= 1'b1;
        bid <= b_id[b_head];
        bresp <= (b_failed[b_head] || !fab_up) ? RESP_SLVERR : RESP_OKAY;
        b_head <= b_head + 1'b1;
      end else if (b_pop) begin
        bvalid <= 1'b0;
      end
      b_count <= b_count + ($clog2(B_DEPTH)+1)'(b_push) - ($clog2(B_DEPTH)+1)'(!bvalid && b_ready_head);
    end
  end

  // READ BURST
  logic read_active;
  logic read_data_ready;
  read_kind_t read_kind;
  logic [7:0] read_remaining;
  logic ar_open;
  logic ar_take;

  assign ar_open = fab_up & ~read_active & status_idle;
  assign ar_take = arvalid & ar_open;
  assign status_start = ar_take & araddr[63:56] == SPACE_CONTROL & araddr[55:0] == '0;
  assign rvalid = read_active & read_data_ready;
  assign rlast = read_remaining == '0;

  always_ff @(posedge gated_clk) begin
    if (fab_rst) begin
      read_active <= 1'b0;
      read_data_ready <= 1'b0;
      read_kind <= READ_OTHER;
      read_remaining <= '0;
      rid <= '0;
      rdata <= '0;
      rresp <= RESP_OKAY;
    end else begin
      if (ar_take) begin
        read_active <= 1'b1;
        rid <= arid;
        read_remaining <= arlen;
        if (status_start) begin
          read_kind <= READ_STATUS;
          read_data_ready <= 1'b0;
          rresp <= RESP_OKAY;
        end else if (araddr[63:56] == SPACE_CONTROL && araddr[55:0] == 56'h8) begin
          read_kind <= READ_ID;
          read_data_ready <= 1'b1;
          rdata <= DL_ID;
          rresp <= RESP_OKAY;
        end else begin
          read_kind <= READ_OTHER;
          read_data_ready <= 1'b1;
          rdata <= '0;
          rresp <= RESP_SLVERR;
        end
      end else if (rvalid && rready) begin
        read_remaining <= read_remaining - 1'b1;
        if (rlast) begin
          read_active <= 1'b0;
          read_data_ready <= 1'b0;
        end
      end
      if (read_active && read_kind == READ_STATUS && status_valid) begin
        read_data_ready <= 1'b1;
        rdata <= {31'd0, status_word};
      end
    end
  end

  // READY PINS
  // The reset pin drops the readies before its first edge reaches the flops. The slave may still take a
  // transfer at that edge, where every flop it sets is reset, and the crossing keeps it out of the FIFO.
  assign awready = aw_open & fab_rst_n;
  assign wready = w_open & fab_rst_n;
  assign arready = ar_open & fab_rst_n;

  // The control registers are clocked while anything can change them.
  assign active = fab_rst | ~fab_up | awvalid | wvalid | arvalid | write_active | read_active
                | b_count != '0 | bvalid | done_pulse | ~status_idle | status_valid;

endmodule
