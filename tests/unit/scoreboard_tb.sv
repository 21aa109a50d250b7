module scoreboard_tb;
  import sines_pkg::*;

  localparam int OUTSTANDING = 16;

  logic clk = 1'b0;
  logic rst;
  logic [NUM_DIES-1:0] tag_ready;
  logic [NUM_DIES-1:0][TAG_W-1:0] tag_next;
  logic tag_take = 1'b0;
  logic [DIE_W-1:0] tag_take_die = '0;
  logic tag_take_owner = 1'b0;
  logic rsp_valid = 1'b0;
  flit_t rsp_flit = '0;
  logic rsp_ready;
  logic sw_discard_valid = 1'b0;
  logic [DIE_W-1:0] sw_discard_die = '0;
  logic [TAG_W-1:0] sw_discard_tag = '0;
  logic [1:0] sw_discard_status = '0;
  logic hp_discard_valid = 1'b0;
  logic [DIE_W-1:0] hp_discard_die = '0;
  logic hp_discard_owner = 1'b0;
  logic [1:0] hp_discard_status = '0;
  logic hp_discard_starved = 1'b0;
  logic [NUM_DIES-1:0] die_up = '1;
  logic [NUM_DIES-1:0] die_reinit = '0;
  logic [15:0] rsp_timeout = 16'd4096;
  logic ap_ret_valid;
  logic [1:0] ap_ret_status;
  logic [FLIT_W-1:0] ap_ret_data;
  logic dl_ret_valid;
  logic [1:0] dl_ret_status;
  logic dl_ret_en = 1'b1;
  logic dl_pending;
  logic [15:0] timeouts;
  logic [15:0] stray_responses;
  logic busy;

  scoreboard #(.OUTSTANDING(OUTSTANDING)) u_dut (.*);

  always #5 clk = ~clk;

  int errors = 0;

  // RETIREMENT LOG
  typedef struct {
    logic [1:0] status;
    logic [FLIT_W-1:0] data;
    longint cycle;
  } retirement_t;

  retirement_t ap_log [$];
  logic [1:0] dl_log [$];

  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst && ap_ret_valid) begin
      ap_log.push_back('{ap_ret_status, ap_ret_data, cycle});
    end
    if (!rst && dl_ret_valid) begin
      dl_log.push_back(dl_ret_status);
    end
  end

  // DRIVERS
  task automatic take(input int die, input bit owner, output int tag);
    @(negedge clk);
    if (!tag_ready[die]) begin
      $error("die %0d has no free tag", die);
      errors++;
    end
    tag = int'(tag_next[die]);
    tag_take = 1'b1;
    tag_take_die = DIE_W'(die);
    tag_take_owner = owner;
    @(negedge clk);
    tag_take = 1'b0;
  endtask

  function automatic logic [FLIT_W-1:0] response_header(input int die, input int tag, input bit read,
                                                         input logic [1:0] status);
    logic [FLIT_W-1:0] header;
    header = '0;
    header[HDR_TYPE_MSB:HDR_TYPE_LSB] = read ? TYPE_READ_RSP : TYPE_WRITE_RSP;
    header[HDR_CLASS] = CLASS_RSP;
    header[HDR_DEST_MSB:HDR_DEST_LSB] = DIE_HOST;
    header[HDR_SRC_MSB:HDR_SRC_LSB] = DIE_W'(die);
    header[HDR_TAG_MSB:HDR_TAG_LSB] = TAG_W'(tag);
    header[HDR_LEN_MSB:HDR_LEN_LSB] = read ? 4'd1 : 4'd0;
    header[HDR_STATUS_MSB:HDR_STATUS_LSB] = status;
    return header;
  endfunction

  task automatic respond(input int die, input int tag, input bit read, input logic [1:0] status,
                         input logic [FLIT_W-1:0] data, input bit abort);
    @(negedge clk);
    rsp_valid = 1'b1;
    rsp_flit = '{aborted: abort & !read, last: !read, data: response_header(die, tag, read, status)};
    @(negedge clk);
    if (read) begin
      rsp_flit = '{aborted: abort, last: 1'b1, data: data};
      @(negedge clk);
    end
    rsp_valid = 1'b0;
  endtask

  task automatic expect_ap(input int count, input logic [1:0] status, input logic [FLIT_W-1:0] first_data,
                           input bit check_data, input string what);
    for (int index = 0; index < count; index++) begin
      if (ap_log.size() == 0) begin
        $error("%s: retirement %0d missing", what, index);
        errors++;
        return;
      end
      if (ap_log[0].status != status || (check_data && ap_log[0].data != first_data + FLIT_W'(index))) begin
        $error("%s: retirement %0d status %0d data %h, expected status %0d data %h", what, index,
               ap_log[0].status, ap_log[0].data, status, first_data + FLIT_W'(index));
        errors++;
      end
      void'(ap_log.pop_front());
    end
  endtask

  task automatic expect_quiet(input string what);
    if (ap_log.size() != 0 || dl_log.size() != 0) begin
      $error("%s: %0d unexpected access port and %0d download retirements", what, ap_log.size(), dl_log.size());
      errors++;
      ap_log.delete();
      dl_log.delete();
    end
  endtask

  int tags [OUTSTANDING];
  int order [$];
  int late_tag;
  int held_tag;
  int seen_late;
  int ready_cycles;
  logic [15:0] timeouts_before;

  initial begin
    rst = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);

    // OUT-OF-ORDER READ RESPONSES ON TWO DIES
    for (int die = 2; die <= 7; die += 5) begin
      order.delete();
      for (int index = 0; index < 8; index++) begin
        take(die, 1'b0, tags[index]);
        order.push_back(index);
      end
      order.shuffle();
      for (int index = 0; index < 8; index++) begin
        respond(die, tags[order[index]], 1'b1, STATUS_OK, {32'(die), 32'(order[index])}, 1'b0);
        repeat ($urandom_range(3)) @(negedge clk);
      end
      repeat (30) @(negedge clk);
      expect_ap(8, STATUS_OK, {32'(die), 32'd0}, 1'b1, "out-of-order");
    end
    expect_quiet("after out-of-order");

    // WRITE RESPONSES WITH AN ERROR STATUS FOR THE DOWNLOAD
    take(5, 1'b1, tags[0]);
    take(5, 1'b1, tags[1]);
    respond(5, tags[1], 1'b0, STATUS_OK, '0, 1'b0);
    respond(5, tags[0], 1'b0, STATUS_SLVERR, '0, 1'b0);
    repeat (10) @(negedge clk);
    if (dl_log.size() != 2 || dl_log[0] != STATUS_SLVERR && dl_log[1] != STATUS_SLVERR) begin
      $error("download retirements: %0d", dl_log.size());
      errors++;
    end
    dl_log.delete();

    // DOWNLOAD RETIREMENTS WAIT FOR THEIR REGION
    dl_ret_en = 1'b0;
    take(6, 1'b1, tags[0]);
    respond(6, tags[0], 1'b0, STATUS_OK, '0, 1'b0);
    repeat (10) @(negedge clk);
    if (dl_log.size() != 0 || !dl_pending) begin
      $error("download retirement delivered while its region sleeps");
      errors++;
    end
    // The host region must stay awake, because dl_ret_en needs both regions.
    if (!busy) begin
      $error("not busy while a download retirement waits");
      errors++;
    end
    dl_ret_en = 1'b1;
    repeat (3) @(negedge clk);
    if (dl_log.size() != 1 || dl_pending) begin
      $error("download retirement lost");
      errors++;
    end
    dl_log.delete();

    // TIMEOUT, QUARANTINE AND LATE RESPONSE
    rsp_timeout = 16'd40;
    take(1, 1'b0, late_tag);
    repeat (60) @(negedge clk);
    expect_ap(1, STATUS_TIMEOUT, '0, 1'b0, "timeout");
    if (timeouts != 16'd1) begin
      $error("timeouts counter %0d", timeouts);
      errors++;
    end
    rsp_timeout = 16'd4096;
    // The ring passes the quarantined tag round after round, and the die retires in issue order with the slots
    // it has left, each round filling them all.
    for (int round = 0; round < 3; round++) begin
      order.delete();
      for (int index = 0; index < OUTSTANDING - 1; index++) begin
        take(1, 1'b0, tags[index]);
        if (tags[index] == late_tag) begin
          $error("quarantined tag %0d given again in round %0d", late_tag, round);
          errors++;
        end
        order.push_back(index);
      end
      order.shuffle();
      for (int index = 0; index < OUTSTANDING - 1; index++) begin
        respond(1, tags[order[index]], 1'b1, STATUS_OK, {32'(round), 32'(order[index])}, 1'b0);
      end
      repeat (60) @(negedge clk);
      expect_ap(OUTSTANDING - 1, STATUS_OK, {32'(round), 32'd0}, 1'b1, "ring past a quarantined slot");
    end
    respond(1, late_tag, 1'b1, STATUS_OK, 64'hDEAD, 1'b0);
    repeat (5) @(negedge clk);
    expect_quiet("late response");
    if (stray_responses != 16'd1) begin
      $error("late response not counted as stray (stray_responses %0d)", stray_responses);
      errors++;
    end
    // The freed slot is given again when the tail comes round.
    seen_late = 0;
    for (int index = 0; index < OUTSTANDING; index++) begin
      take(1, 1'b0, held_tag);
      seen_late += int'(held_tag == late_tag);
      respond(1, held_tag, 1'b0, STATUS_OK, '0, 1'b0);
    end
    repeat (30) @(negedge clk);
    expect_ap(OUTSTANDING, STATUS_OK, '0, 1'b0, "ring after the late response");
    if (seen_late != 1) begin
      $error("tag %0d given %0d times in one lap after its late response", late_tag, seen_late);
      errors++;
    end

    // ABORTED RESPONSE IS DISCARDED
    rsp_timeout = 16'd40;
    take(1, 1'b0, tags[0]);
    respond(1, tags[0], 1'b1, STATUS_OK, 64'h1234, 1'b1);
    repeat (20) @(negedge clk);
    expect_quiet("aborted response");
    repeat (40) @(negedge clk);
    expect_ap(1, STATUS_TIMEOUT, '0, 1'b0, "aborted then timeout");
    respond(1, tags[0], 1'b1, STATUS_OK, 64'h1234, 1'b0);
    rsp_timeout = 16'd4096;

    // STRAY RESPONSE
    respond(4, 9, 1'b1, STATUS_OK, 64'h5, 1'b0);
    repeat (5) @(negedge clk);
    expect_quiet("stray response");

    // LINK LOSS RETIRES IN ORDER AND FREES QUARANTINE
    for (int index = 0; index < 5; index++) begin
      take(3, 1'b0, tags[index]);
    end
    respond(3, tags[0], 1'b1, STATUS_OK, 64'h30, 1'b0);
    respond(3, tags[2], 1'b1, STATUS_OK, 64'h32, 1'b0);
    @(negedge clk);
    die_reinit[3] = 1'b1;
    @(negedge clk);
    die_reinit[3] = 1'b0;
    repeat (30) @(negedge clk);
    expect_ap(1, STATUS_OK, 64'h30, 1'b1, "link loss, answered head");
    expect_ap(1, STATUS_LINK_DOWN, '0, 1'b0, "link loss, slot 1");
    expect_ap(1, STATUS_OK, 64'h32, 1'b1, "link loss, answered slot 2");
    expect_ap(2, STATUS_LINK_DOWN, '0, 1'b0, "link loss, slots 3 and 4");
    expect_quiet("after link loss");

    // SWITCH AND HOST PORT DISCARDS
    take(8, 1'b0, tags[0]);
    @(negedge clk);
    sw_discard_valid = 1'b1;
    sw_discard_die = 4'd8;
    sw_discard_tag = TAG_W'(tags[0]);
    sw_discard_status = STATUS_TIMEOUT;
    @(negedge clk);
    sw_discard_valid = 1'b0;
    hp_discard_valid = 1'b1;
    hp_discard_owner = 1'b1;
    hp_discard_status = STATUS_LINK_DOWN;
    @(negedge clk);
    hp_discard_valid = 1'b0;
    repeat (10) @(negedge clk);
    expect_ap(1, STATUS_TIMEOUT, '0, 1'b0, "switch discard");
    if (dl_log.size() != 1 || dl_log[0] != STATUS_LINK_DOWN) begin
      $error("host port discard not retired to the download");
      errors++;
    end
    dl_log.delete();

    // BACK-TO-BACK TIMEOUTS
    // Each slot times out only after it has been the oldest for the whole timeout.
    rsp_timeout = 16'd40;
    take(4, 1'b0, tags[0]);
    take(4, 1'b0, tags[1]);
    repeat (120) @(negedge clk);
    if (ap_log.size() != 2) begin
      $error("back-to-back timeouts: %0d retirements", ap_log.size());
      errors++;
    end else if (ap_log[1].cycle - ap_log[0].cycle < 40) begin
      $error("second slot timed out %0d cycles after the first", ap_log[1].cycle - ap_log[0].cycle);
      errors++;
    end
    expect_ap(ap_log.size(), STATUS_TIMEOUT, '0, 1'b0, "back-to-back timeouts");
    rsp_timeout = 16'd4096;
    @(negedge clk);
    die_reinit[4] = 1'b1;
    @(negedge clk);
    die_reinit[4] = 1'b0;

    // EVERY SLOT QUARANTINED
    // No tag is given while every slot waits for its late response. One late response gives the die one slot,
    // which it then uses again and again.
    rsp_timeout = 16'd20;
    for (int index = 0; index < OUTSTANDING; index++) begin
      take(2, 1'b0, tags[index]);
    end
    repeat (OUTSTANDING * 40) @(negedge clk);
    expect_ap(OUTSTANDING, STATUS_TIMEOUT, '0, 1'b0, "every slot timed out");
    ready_cycles = 0;
    repeat (4 * OUTSTANDING) begin
      @(negedge clk);
      ready_cycles += int'(tag_ready[2]);
    end
    if (ready_cycles != 0) begin
      $error("tag ready for %0d cycles with every slot quarantined (next %0d)", ready_cycles, tag_next[2]);
      errors++;
    end
    respond(2, tags[5], 1'b0, STATUS_OK, '0, 1'b0);
    rsp_timeout = 16'd4096;
    for (int round = 0; round < 3; round++) begin
      ready_cycles = 0;
      while (!tag_ready[2] && ready_cycles < 4 * OUTSTANDING) begin
        @(negedge clk);
        ready_cycles++;
      end
      if (!tag_ready[2] || int'(tag_next[2]) != tags[5]) begin
        $error("slot %0d freed by its late response not given in round %0d (ready %0d, next %0d)", tags[5], round,
               tag_ready[2], tag_next[2]);
        errors++;
        break;
      end
      take(2, 1'b0, held_tag);
      respond(2, held_tag, 1'b1, STATUS_OK, 64'(round), 1'b0);
      repeat (2 * OUTSTANDING + 10) @(negedge clk);
      expect_ap(1, STATUS_OK, 64'(round), 1'b1, "one slot left");
    end
    expect_quiet("one slot left");
    @(negedge clk);
    die_reinit[2] = 1'b1;
    @(negedge clk);
    die_reinit[2] = 1'b0;
    repeat (4 * OUTSTANDING) @(negedge clk);
    for (int index = 0; index < OUTSTANDING; index++) begin
      take(2, 1'b0, tags[index]);
    end
    for (int index = OUTSTANDING - 1; index >= 0; index--) begin
      respond(2, tags[index], 1'b1, STATUS_OK, 64'(index), 1'b0);
    end
    repeat (60) @(negedge clk);
    expect_ap(OUTSTANDING, STATUS_OK, '0, 1'b1, "after re-initialization");

    // COMMAND DISCARDED FOR WANT OF A TAG
    timeouts_before = timeouts;
    @(negedge clk);
    hp_discard_valid = 1'b1;
    hp_discard_die = 4'd6;
    hp_discard_owner = 1'b0;
    hp_discard_status = STATUS_TIMEOUT;
    hp_discard_starved = 1'b1;
    @(negedge clk);
    hp_discard_valid = 1'b0;
    hp_discard_starved = 1'b0;
    repeat (5) @(negedge clk);
    expect_ap(1, STATUS_TIMEOUT, '0, 1'b0, "discard for want of a tag");
    if (timeouts != timeouts_before + 16'd1) begin
      $error("discard for want of a tag counted %0d timeouts", timeouts - timeouts_before);
      errors++;
    end

    // IDLE
    repeat (10) @(negedge clk);
    if (busy) begin
      $error("busy with nothing outstanding");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS scoreboard_tb");
    end else begin
      $error("FAIL scoreboard_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
