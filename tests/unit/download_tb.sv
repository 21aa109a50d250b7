module download_tb;
  import sines_pkg::*;

  // CLOCKS AND RESETS
  logic fab_clk = 1'b0;
  logic core_clk = 1'b0;
  logic fab_rst = 1'b1;
  logic fab_rst_n;
  logic core_rst = 1'b1;

  // The pin falls as the domain reset rises, and rises as it is released.
  assign fab_rst_n = !fab_rst;

  always #625 fab_clk = ~fab_clk;
  always begin
    #470 core_clk = 1'b1;
    #471 core_clk = 1'b0;
  end

  // AXI
  logic [3:0] awid = '0;
  logic [63:0] awaddr = '0;
  logic [7:0] awlen = '0;
  logic [2:0] awsize = 3'd3;
  logic [1:0] awburst = 2'b01;
  logic awvalid = 1'b0;
  logic awready;
  logic [63:0] wdata = '0;
  logic [7:0] wstrb = '1;
  logic wlast = 1'b0;
  logic wvalid = 1'b0;
  logic wready;
  logic [3:0] bid;
  logic [1:0] bresp;
  logic bvalid;
  logic bready = 1'b1;
  logic [3:0] arid = '0;
  logic [63:0] araddr = '0;
  logic [7:0] arlen = '0;
  logic arvalid = 1'b0;
  logic arready;
  logic [3:0] rid;
  logic [63:0] rdata;
  logic [1:0] rresp;
  logic rlast;
  logic rvalid;
  logic rready = 1'b1;

  // CORE SIDE
  logic fifo_valid;
  logic [1:0] fifo_kind;
  logic fifo_last;
  logic fifo_err;
  logic [FLIT_W-1:0] fifo_payload;
  logic fifo_pop;
  logic burst_done;
  logic [31:0] dl_status;
  logic axi_wake;
  logic fab_in_reset;
  logic q_wr_valid;
  logic [FLIT_W-1:0] q_wr_flit;
  logic [7:0] q_free;
  logic draining;
  logic ret_valid = 1'b0;
  logic [1:0] ret_status = STATUS_OK;
  logic [15:0] dl_errors;
  logic download_busy;
  logic q_rd_valid;
  logic [FLIT_W-1:0] q_rd_flit;
  logic q_rd_pop;
  logic q_wake;
  logic reader_on = 1'b1;

  axi_slave u_axi_slave (
    .fab_clk(fab_clk),
    .fab_rst(fab_rst),
    .fab_rst_n(fab_rst_n),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .core_en(1'b1),
    .scan_en(1'b0),
    .awid(awid),
    .awaddr(awaddr),
    .awlen(awlen),
    .awsize(awsize),
    .awburst(awburst),
    .awlock(1'b0),
    .awcache(4'd0),
    .awprot(3'd0),
    .awvalid(awvalid),
    .awready(awready),
    .wdata(wdata),
    .wstrb(wstrb),
    .wlast(wlast),
    .wvalid(wvalid),
    .wready(wready),
    .bid(bid),
    .bresp(bresp),
    .bvalid(bvalid),
    .bready(bready),
    .arid(arid),
    .araddr(araddr),
    .arlen(arlen),
    .arsize(3'd3),
    .arburst(2'b01),
    .arlock(1'b0),
    .arcache(4'd0),
    .arprot(3'd0),
    .arvalid(arvalid),
    .arready(arready),
    .rid(rid),
    .rdata(rdata),
    .rresp(rresp),
    .rlast(rlast),
    .rvalid(rvalid),
    .rready(rready),
    .fifo_valid(fifo_valid),
    .fifo_kind(fifo_kind),
    .fifo_last(fifo_last),
    .fifo_err(fifo_err),
    .fifo_payload(fifo_payload),
    .fifo_pop(fifo_pop),
    .burst_done(burst_done),
    .dl_status(dl_status),
    .wake(axi_wake),
    .fab_in_reset(fab_in_reset)
  );

  download u_download (
    .clk(core_clk),
    .rst(core_rst),
    .fifo_valid(fifo_valid),
    .fifo_kind(fifo_kind),
    .fifo_last(fifo_last),
    .fifo_err(fifo_err),
    .fifo_payload(fifo_payload),
    .fifo_pop(fifo_pop),
    .burst_done(burst_done),
    .q_wr_valid(q_wr_valid),
    .q_wr_flit(q_wr_flit),
    .q_free(q_free),
    .draining(draining),
    .ret_valid(ret_valid),
    .ret_status(ret_status),
    .errors(dl_errors),
    .status(dl_status),
    .busy(download_busy)
  );

  cmd_queue u_cmdq_dl (
    .clk(core_clk),
    .rst(core_rst),
    .rd_en(1'b1),
    .wr_valid(q_wr_valid),
    .wr_flit(q_wr_flit),
    .free(q_free),
    .rd_valid(q_rd_valid),
    .rd_flit(q_rd_flit),
    .rd_pop(q_rd_pop),
    .wake(q_wake)
  );

  assign q_rd_pop = reader_on;

  int errors = 0;

  // TARGET DATA
  // Each word carries its own target address, so a word in the wrong place or a stale word is seen.
  function automatic logic [63:0] word_for(input logic [3:0] die, input logic [45:0] address);
    return {4'hA, die, 10'd0, address};
  endfunction

  // PACKET MONITOR
  typedef struct {
    logic [3:0] die;
    logic [39:0] line;
    logic [63:0] words [8];
  } packet_t;

  packet_t packets [$];
  packet_t current;
  int flit_index = 0;
  longint header_cycle [$];
  longint core_cycle = 0;
  int write_flit_index = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst && q_rd_valid && q_rd_pop) begin
      if (flit_index == 0) begin
        if (q_rd_flit[HDR_TYPE_MSB:HDR_TYPE_LSB] != TYPE_DL_WRITE || q_rd_flit[HDR_CLASS] != CLASS_CMD
            || q_rd_flit[HDR_SRC_MSB:HDR_SRC_LSB] != DIE_HOST || q_rd_flit[HDR_LEN_MSB:HDR_LEN_LSB] != 4'd8
            || q_rd_flit[HDR_TAG_MSB:HDR_TAG_LSB] != '0) begin
          $error("bad download header %h", q_rd_flit);
          errors++;
        end
        current.die = q_rd_flit[HDR_DEST_MSB:HDR_DEST_LSB];
        current.line = q_rd_flit[HDR_LINE_MSB:HDR_LINE_LSB];
      end else begin
        current.words[flit_index - 1] = q_rd_flit;
      end
      flit_index = (flit_index == 8) ? 0 : flit_index + 1;
      if (flit_index == 0) begin
        packets.push_back(current);
      end
    end
    if (!core_rst && q_wr_valid) begin
      if (write_flit_index == 0) begin
        header_cycle.push_back(core_cycle);
      end
      write_flit_index = (write_flit_index == 8) ? 0 : write_flit_index + 1;
    end
  end

  // B MONITOR
  logic [1:0] responses [$];
  logic [3:0] response_ids [$];

  always @(posedge fab_clk) begin
    if (!fab_rst && bvalid && bready) begin
      responses.push_back(bresp);
      response_ids.push_back(bid);
    end
  end

  // STATUS SNAPSHOT MONITOR
  // Once the core has acknowledged a status request, the fab side may read the snapshot at any time
  // until its request falls, so the snapshot must not change in between.
  logic status_acked = 1'b0;
  logic [31:0] status_snapshot;

  always @(posedge core_clk) begin
    if (!u_axi_slave.u_crossing.status_req) begin
      status_acked <= 1'b0;
    end else if (u_axi_slave.u_crossing.status_ack) begin
      status_acked <= 1'b1;
    end
    status_snapshot <= u_axi_slave.u_crossing.status_hold;
    if (status_acked && u_axi_slave.u_crossing.status_hold !== status_snapshot) begin
      $error("status snapshot changed from %h to %h while the fab side may read it", status_snapshot,
             u_axi_slave.u_crossing.status_hold);
      errors++;
    end
  end

  // AXI MASTER
  task automatic write_burst(input logic [3:0] id, input logic [63:0] address, input int beats,
                             input logic [7:0] strobe, input int bad_beat, input logic [2:0] size);
    @(negedge fab_clk);
    awid = id;
    awaddr = address;
    awlen = 8'(beats - 1);
    awsize = size;
    awvalid = 1'b1;
    do @(posedge fab_clk); while (!awready);
    @(negedge fab_clk);
    awvalid = 1'b0;
    for (int beat = 0; beat < beats; beat++) begin
      wdata = word_for(address[49:46], 46'(address[45:0] + 46'(8 * beat)));
      wstrb = (beat == bad_beat) ? strobe : 8'hFF;
      wlast = beat == beats - 1;
      wvalid = 1'b1;
      do @(posedge fab_clk); while (!wready);
      @(negedge fab_clk);
      wvalid = 1'b0;
    end
  endtask

  function automatic logic [63:0] download_address(input logic [3:0] die, input logic [45:0] address);
    return {8'h00, 6'd0, die, address};
  endfunction

  task automatic wait_responses(input int count, input int limit);
    int waited = 0;
    while (responses.size() < count && waited < limit) begin
      @(posedge fab_clk);
      waited++;
    end
    if (responses.size() < count) begin
      $error("only %0d of %0d write responses", responses.size(), count);
      errors++;
    end
  endtask

  task automatic expect_responses(input int count, input logic [1:0] resp, input string what);
    wait_responses(count, 4000);
    for (int index = 0; index < count && responses.size() != 0; index++) begin
      if (responses[0] != resp) begin
        $error("%s: response %0d is %0d, expected %0d", what, index, responses[0], resp);
        errors++;
      end
      void'(responses.pop_front());
      void'(response_ids.pop_front());
    end
  endtask

  task automatic read_register(input logic [63:0] address, input int beats, output logic [63:0] value,
                               output logic [1:0] resp);
    int got = 0;
    int waited = 0;
    @(negedge fab_clk);
    araddr = address;
    arlen = 8'(beats - 1);
    arvalid = 1'b1;
    do @(posedge fab_clk); while (!arready);
    @(negedge fab_clk);
    arvalid = 1'b0;
    while (got < beats && waited < 200) begin
      @(posedge fab_clk);
      waited++;
      if (rvalid && rready) begin
        value = rdata;
        resp = rresp;
        got++;
        if (rlast != (got == beats)) begin
          $error("rlast wrong on beat %0d", got);
          errors++;
        end
      end
    end
    if (got != beats) begin
      $error("read of %h returned %0d of %0d beats", address, got, beats);
      errors++;
    end
  endtask

  task automatic commit();
    write_burst(4'd9, {8'h01, 56'd0}, 1, 8'hFF, -1, 3'd3);
  endtask

  task automatic wait_idle(input int limit);
    int waited = 0;
    while ((download_busy || q_wake || axi_wake) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (20) @(posedge core_clk);
  endtask

  // PACKET CHECKS
  task automatic expect_packets(input int count, input logic [3:0] die, input logic [39:0] first_line,
                                input int first_word, input int last_word, input string what);
    if (packets.size() < count) begin
      $error("%s: %0d packets, expected %0d", what, packets.size(), count);
      errors++;
    end
    for (int index = 0; index < count && packets.size() != 0; index++) begin
      packet_t packet;
      packet = packets.pop_front();
      if (packet.die != die || packet.line != first_line + 40'(index)) begin
        $error("%s: packet %0d for die %0d line %h", what, index, packet.die, packet.line);
        errors++;
      end
      for (int word = 0; word < 8; word++) begin
        int position;
        logic [63:0] expected;
        position = index * 8 + word;
        expected = (position < first_word || position > last_word) ? 64'd0
                 : word_for(die, {packet.line, 6'(8 * word)});
        if (packet.words[word] != expected) begin
          $error("%s: packet %0d word %0d is %h, expected %h", what, index, word, packet.words[word], expected);
          errors++;
        end
      end
    end
  endtask

  // A completion with no write response waiting for it would answer a later burst before its data is stored.
  task automatic expect_no_completions(input string what);
    if (u_axi_slave.dones != '0) begin
      $error("%s: %0d burst completions left over", what, u_axi_slave.dones);
      errors++;
    end
  endtask

  task automatic expect_no_packets(input string what);
    if (packets.size() != 0) begin
      $error("%s: %0d packets left over", what, packets.size());
      errors++;
    end
    packets.delete();
  endtask

  // The fill rate of the next bank is not checked, only packets that leave one full bank.
  task automatic check_cadence(input int packet_count, input string what);
    if (header_cycle.size() < packet_count) begin
      $error("%s: %0d packets left the bank, expected %0d", what, header_cycle.size(), packet_count);
      errors++;
    end
    for (int index = 1; index < packet_count && index < header_cycle.size(); index++) begin
      if (index % 32 != 0 && header_cycle[index] - header_cycle[index - 1] != 9) begin
        $error("%s: packet %0d left %0d cycles after the one before", what, index,
               header_cycle[index] - header_cycle[index - 1]);
        errors++;
      end
    end
    header_cycle.delete();
  endtask

  task automatic release_resets();
    fork
      begin
        @(posedge fab_clk);
        fab_rst <= 1'b0;
      end
      begin
        @(posedge core_clk);
        core_rst <= 1'b0;
      end
    join
  endtask

  logic [63:0] value;
  logic [1:0] resp;
  logic [45:0] base;
  logic [3:0] pointer;

  initial begin
    repeat (5) @(posedge fab_clk);
    release_resets();
    repeat (20) @(posedge fab_clk);

    // FULL BANK
    base = 46'h12_3456_7800;
    for (int burst = 0; burst < 32; burst++) begin
      write_burst(4'(burst), download_address(4'd3, base + 46'(64 * burst)), 8, 8'hFF, -1, 3'd3);
    end
    expect_responses(32, 2'b00, "full bank");
    wait_idle(2000);
    check_cadence(32, "full bank");
    expect_packets(32, 4'd3, base[45:6], 0, 255, "full bank");
    expect_no_packets("full bank");

    // TWO BANKS BACK TO BACK WITH A LONG BURST
    for (int burst = 0; burst < 2; burst++) begin
      write_burst(4'd1, download_address(4'd5, base + 46'(2048 * burst)), 256, 8'hFF, -1, 3'd3);
    end
    expect_responses(2, 2'b00, "two banks");
    wait_idle(2000);
    check_cadence(64, "two banks");
    expect_packets(64, 4'd5, base[45:6], 0, 511, "two banks");
    expect_no_packets("two banks");

    // PARTIAL BANK WITH COMMIT, STARTING INSIDE A LINE
    write_burst(4'd2, download_address(4'd1, base + 46'd24), 13, 8'hFF, -1, 3'd3);
    repeat (50) @(posedge core_clk);
    if (packets.size() != 0) begin
      $error("partial bank sent before its commit");
      errors++;
    end
    commit();
    expect_responses(2, 2'b00, "commit");
    wait_idle(2000);
    expect_packets(2, 4'd1, base[45:6], 3, 15, "commit");
    expect_no_packets("commit");

    // SEQUENCE BREAK CLOSES THE BANK
    write_burst(4'd3, download_address(4'd2, base), 8, 8'hFF, -1, 3'd3);
    write_burst(4'd3, download_address(4'd4, base), 8, 8'hFF, -1, 3'd3);
    commit();
    expect_responses(3, 2'b00, "sequence break");
    wait_idle(2000);
    expect_packets(1, 4'd2, base[45:6], 0, 7, "break, first bank");
    expect_packets(1, 4'd4, base[45:6], 0, 7, "break, second bank");
    expect_no_packets("sequence break");

    // PARTIAL STROBES AND BAD SIZE
    write_burst(4'd4, download_address(4'd6, base), 8, 8'h0F, 2, 3'd3);
    write_burst(4'd5, download_address(4'd6, base + 46'd64), 8, 8'hFF, -1, 3'd2);
    write_burst(4'd6, download_address(4'd9, base), 8, 8'hFF, -1, 3'd3);
    write_burst(4'd7, {8'h02, 56'd0}, 2, 8'hFF, -1, 3'd3);
    commit();
    expect_responses(1, 2'b10, "partial strobe");
    expect_responses(1, 2'b10, "bad size");
    expect_responses(1, 2'b10, "bad die");
    expect_responses(1, 2'b10, "unmapped address");
    expect_responses(1, 2'b00, "commit after errors");
    wait_idle(2000);
    // Beats 0 and 1 start a bank, beat 2 is refused, and beats 3 to 7 break the sequence into a second bank.
    expect_packets(1, 4'd6, base[45:6], 0, 1, "partial strobe, first bank");
    expect_packets(1, 4'd6, base[45:6], 3, 7, "partial strobe, second bank");
    expect_no_packets("partial strobe");

    // REGISTER READS
    read_register({8'h01, 56'h8}, 2, value, resp);
    if (value != 64'h5344_544D_0001_0000 || resp != 2'b00) begin
      $error("DL_ID read %h resp %0d", value, resp);
      errors++;
    end
    read_register({8'h01, 56'h10}, 3, value, resp);
    if (value != 64'd0 || resp != 2'b10) begin
      $error("unmapped read %h resp %0d", value, resp);
      errors++;
    end
    @(negedge core_clk);
    ret_valid = 1'b1;
    ret_status = STATUS_TIMEOUT;
    @(negedge core_clk);
    ret_valid = 1'b0;
    read_register({8'h01, 56'h0}, 1, value, resp);
    if (value[7:0] != 8'd1 || value[15:8] != 8'd17 || value[32] || resp != 2'b00) begin
      $error("DL_STATUS read %h resp %0d", value, resp);
      errors++;
    end

    // CORE RESET AS THE STATUS SNAPSHOT IS ACKNOWLEDGED
    fork
      read_register({8'h01, 56'h0}, 1, value, resp);
      begin
        @(posedge u_axi_slave.u_crossing.status_ack);
        @(posedge core_clk);
        core_rst <= 1'b1;
        @(posedge core_clk);
        core_rst <= 1'b0;
      end
    join
    if (!value[32] && (value[7:0] != 8'd1 || value[15:8] != 8'd17)) begin
      $error("DL_STATUS read across a core reset %h", value);
      errors++;
    end
    wait_idle(2000);

    // CORE RESET ALONE IN MID-BURST
    fork
      write_burst(4'd8, download_address(4'd7, base), 64, 8'hFF, -1, 3'd3);
      begin
        repeat (20) @(posedge fab_clk);
        @(posedge core_clk);
        core_rst <= 1'b1;
        @(posedge core_clk);
        core_rst <= 1'b0;
      end
    join
    expect_responses(1, 2'b10, "core reset");
    // An access in the first cycle after the reset waits for the crossing and then completes.
    write_burst(4'd9, download_address(4'd7, base), 8, 8'hFF, -1, 3'd3);
    commit();
    expect_responses(2, 2'b00, "after core reset");
    wait_idle(2000);
    // Beats after the crossing comes back belong to the lost burst and must not be stored.
    expect_packets(1, 4'd7, base[45:6], 0, 7, "after core reset");
    expect_no_packets("after core reset");
    expect_no_completions("after core reset");
    header_cycle.delete();

    // CORE RESET ALONE IN A LONG COMMIT BURST
    fork
      write_burst(4'd12, {8'h01, 56'd0}, 64, 8'hFF, -1, 3'd3);
      begin
        repeat (20) @(posedge fab_clk);
        @(posedge core_clk);
        core_rst <= 1'b1;
        @(posedge core_clk);
        core_rst <= 1'b0;
      end
    join
    expect_responses(1, 2'b10, "core reset in a commit");
    wait_idle(2000);
    expect_no_completions("core reset in a commit");
    write_burst(4'd13, download_address(4'd7, base), 8, 8'hFF, -1, 3'd3);
    commit();
    expect_responses(2, 2'b00, "after core reset in a commit");
    wait_idle(2000);
    expect_packets(1, 4'd7, base[45:6], 0, 7, "after core reset in a commit");
    expect_no_packets("after core reset in a commit");
    expect_no_completions("after core reset in a commit");
    header_cycle.delete();

    // FAB RESET ALONE IN MID-TRAFFIC
    fork
      begin
        fork
          write_burst(4'd10, download_address(4'd8, base), 64, 8'hFF, -1, 3'd3);
        join_none
        repeat (30) @(posedge fab_clk);
        disable fork;
        fab_rst <= 1'b1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        @(posedge fab_clk);
        fab_rst <= 1'b0;
      end
    join
    responses.delete();
    write_burst(4'd11, download_address(4'd8, base + 46'd1024), 8, 8'hFF, -1, 3'd3);
    commit();
    expect_responses(2, 2'b00, "after fab reset");
    wait_idle(2000);
    // Every word sent must be one that was written, at its own address.
    while (packets.size() != 0) begin
      packet_t packet;
      packet = packets.pop_front();
      for (int word = 0; word < 8; word++) begin
        if (packet.words[word] != 64'd0 && packet.words[word] != word_for(packet.die, {packet.line, 6'(8 * word)})) begin
          $error("fab reset: stale or misplaced word %h in line %h", packet.words[word], packet.line);
          errors++;
        end
      end
    end

    // FAB RESET PIN BETWEEN EDGES
    // Every AXI ready falls with the pin. The beat offered there stays out of the FIFO although the slave's
    // flops take it at the next edge, so every word sent afterwards is still one that was written.
    fork
      begin
        fork
          write_burst(4'd14, download_address(4'd8, base + 46'd2048), 64, 8'hFF, -1, 3'd3);
        join_none
        repeat (30) @(posedge fab_clk);
        #300;
        if (!arready || !(wvalid && wready)) begin
          $error("fab reset pin: no beat offered and arready %b before the pin fell", arready);
          errors++;
        end
        pointer = u_axi_slave.u_crossing.write_gray;
        fab_rst = 1'b1;
        #1;
        if (awready || wready || arready) begin
          $error("fab reset pin: readies %b %b %b high after the pin fell", awready, wready, arready);
          errors++;
        end
        @(posedge fab_clk);
        #1;
        if (u_axi_slave.u_crossing.write_gray != pointer) begin
          $error("fab reset pin: the refused beat entered the write FIFO");
          errors++;
        end
        disable fork;
        awvalid = 1'b0;
        wvalid = 1'b0;
        @(posedge fab_clk);
        fab_rst <= 1'b0;
      end
    join
    responses.delete();
    write_burst(4'd15, download_address(4'd8, base + 46'd3072), 8, 8'hFF, -1, 3'd3);
    commit();
    expect_responses(2, 2'b00, "after a fab reset pin between edges");
    wait_idle(2000);
    while (packets.size() != 0) begin
      packet_t packet;
      packet = packets.pop_front();
      for (int word = 0; word < 8; word++) begin
        if (packet.words[word] != 64'd0 && packet.words[word] != word_for(packet.die, {packet.line, 6'(8 * word)})) begin
          $error("fab reset pin: stale or misplaced word %h in line %h", packet.words[word], packet.line);
          errors++;
        end
      end
    end

    if (errors == 0) begin
      $display("PASS download_tb");
    end else begin
      $error("FAIL download_tb with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("time-out");
    $finish;
  end

endmodule
