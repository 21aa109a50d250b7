// TAG SLOT AND STATUS FRAME CASES
localparam int TAG_OK = 0;
localparam int TAG_ERROR = 1;
localparam int TAG_PENDING = 2;

// Core cycles that an access may take beyond RSP_TIMEOUT: the crossings both ways, the command's way out and
// the RDBUFF polls, which are about 320 core cycles apart.
localparam int TAG_SLACK = 800;

// Cycles that a die may wait for credits that the block returned in damaged frames. Its own frame goes out every
// 16 cycles while it waits.
localparam int CREDIT_REPAIR_CYCLES = 200;

localparam logic [63:0] TAG_BASE = 64'h0000_0000_6A00_0000;

int tag_outstanding;

task automatic tag_set_timeouts(input int response, input int dead);
  logic [31:0] data;
  cfg_write_reg(PROBE_REG_RSP_TIMEOUT, 32'(response));
  cfg_write_reg(PROBE_REG_DEAD_TIMEOUT, 32'(dead));
  cfg_read(PROBE_REG_OUTSTANDING, data);
  tag_outstanding = int'(data);
endtask

// One DRW access through SWD, with TAR still known afterwards since CSW has AddrInc off. RDBUFF is polled without retries until the access ends or `bound` core cycles
// have passed since the DRW transfer, so a hung access shows as TAG_PENDING and is left pending. RDBUFF is
// answered FAULT once an access has ended with STICKYERR.
task automatic tag_access(input int die, input bit write, input logic [63:0] address, input logic [31:0] wdata,
                          input int bound, output int result, output logic [31:0] rdata, output int cycles);
  logic [2:0] ack;
  logic [31:0] unused;
  logic sticky;
  logic ok;
  longint start;
  u_probe_host.mem_setup(die, address, ok);
  if (!ok) begin
    bench_fail($sformatf("CSW or TAR of AP %0d not written before the access at %h", die, address));
  end
  if (write) begin
    u_probe_host.ap_write(die, PROBE_AP_DRW, wdata, ack);
  end else begin
    u_probe_host.ap_read_posted(die, PROBE_AP_DRW, unused, ack);
  end
  u_probe_host.tar_value[die] = address;
  u_probe_host.tar_known[die] = ok;
  if (ack != PROBE_OK) begin
    bench_fail($sformatf("AP %0d DRW %s at %h: ACK %b", die, write ? "write" : "read", address, ack));
  end
  start = core_cycle;
  do begin
    u_probe_host.swd_packet(1'b0, 1'b1, PROBE_DP_RDBUFF, '0, 1'b0, 1'b0, ack, rdata);
  end while (ack == 3'b010 && core_cycle - start < longint'(bound));
  cycles = int'(core_cycle - start);
  if (ack == 3'b010) begin
    result = TAG_PENDING;
    return;
  end
  if (ack != PROBE_OK && ack != PROBE_FAULT) begin
    bench_fail($sformatf("RDBUFF after the AP %0d access at %h: ACK %b", die, address, ack));
  end
  u_probe_host.sticky_read(sticky);
  if (sticky) begin
    u_probe_host.sticky_clear();
  end else if (ack == PROBE_FAULT) begin
    bench_fail($sformatf("RDBUFF after the AP %0d access at %h answered FAULT without STICKYERR", die, address));
  end
  if (sticky && !write) begin
    probe_dp_read(PROBE_DP_RDBUFF, rdata);
  end
  result = sticky ? TAG_ERROR : TAG_OK;
endtask

// Frees whatever the die holds: its knobs are cleared and its link re-initializes, which retires every
// outstanding command of the die. Die 0 has no link, so the core is reset instead. A probe access still pending
// then ends, and its sticky error is cleared.
task automatic tag_unblock(input int die);
  logic [2:0] ack;
  logic [31:0] unused;
  logic sticky;
  longint start;
  eps[die].mute = 0;
  eps[die].drop_answers = 0;
  eps[die].hold_answers = 0;
  eps[die].release_held(core_cycle);
  ctls[die].dead = 0;
  if (die == 0) begin
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(3);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_links_up(2000);
    abandon_requests();
  end else begin
    die_reset(die, 10);
    core_cycles(20);
    wait_links_up(2000);
  end
  start = core_cycle;
  do begin
    u_probe_host.swd_packet(1'b0, 1'b1, PROBE_DP_RDBUFF, '0, 1'b0, 1'b0, ack, unused);
  end while (ack == 3'b010 && core_cycle - start < 20000);
  u_probe_host.sticky_read(sticky);
  if (sticky) begin
    u_probe_host.sticky_clear();
  end
  u_probe_host.forget_state();
endtask

// A read that may end OK with the die's data or with an error and 0, but must end within the bound.
task automatic tag_read(input int die, input logic [63:0] address, input int bound, input string what,
                        output int result);
  logic [31:0] data;
  logic [63:0] word;
  logic [31:0] expected;
  int cycles;
  word = die_peek(die, address);
  expected = address[2] ? word[63:32] : word[31:0];
  tag_access(die, 1'b0, address, '0, bound, result, data, cycles);
  if (result == TAG_PENDING) begin
    bench_fail($sformatf("%s: AP %0d read at %h still pending after %0d core cycles", what, die, address, cycles));
  end else if (result == TAG_OK && data != expected) begin
    bench_fail($sformatf("%s: AP %0d read at %h returned %h, the die holds %h", what, die, address, data,
                         expected));
  end else if (result == TAG_ERROR && data != '0) begin
    bench_fail($sformatf("%s: failed AP %0d read at %h returned %h, not 0", what, die, address, data));
  end
endtask

task automatic tag_read_checked(input int die, input logic [63:0] address, input int bound, input string what);
  int result;
  tag_read(die, address, bound, what, result);
  if (result == TAG_ERROR) begin
    bench_fail($sformatf("%s: AP %0d read at %h ended with STICKYERR", what, die, address));
  end
endtask

// Download lines whose arrival is not checked, answered OKAY once stored.
task automatic tag_lines(input int die, input logic [63:0] first_byte, input int lines);
  expected_b.push_back({1'b1, 2'd0});
  download_unchecked(die, first_byte, 8 * lines);
endtask

// Lines to `other` after lines to the blocked die, and a read of `other` meanwhile. The lines must reach
// `other` and both banks must drain within the bound. Returns 0 when something still waited at the bound.
task automatic tag_other_lines(input int other, input logic [63:0] first_byte, input int bound,
                               input string what, output bit done);
  logic [63:0] status;
  logic [1:0] resp;
  bit ok;
  int lines_before;
  int result;
  longint start;
  lines_before = eps[other].download_packets;
  download(other, first_byte, 4, 32, 8);
  download_commit();
  start = core_cycle;
  tag_read(other, first_byte + 64'h800, bound, what, result);
  if (result == TAG_ERROR) begin
    bench_fail($sformatf("%s: AP %0d read ended with STICKYERR", what, other));
  end
  while (eps[other].download_packets < lines_before + 4 && core_cycle - start < longint'(bound)) begin
    core_cycles(16);
  end
  done = eps[other].download_packets >= lines_before + 4 && result != TAG_PENDING;
  if (eps[other].download_packets < lines_before + 4) begin
    bench_fail($sformatf("%s: %0d of 4 download lines reached die %0d in %0d core cycles", what,
                         eps[other].download_packets - lines_before, other, bound));
    return;
  end
  do begin
    u_axi.read_burst(4'd3, 64'h0100_0000_0000_0000, 1, status, resp, ok);
  end while (status[17:16] != 2'b00 && core_cycle - start < longint'(bound));
  if (status[17:16] != 2'b00) begin
    done = 0;
    bench_fail($sformatf("%s: DL_STATUS %h, banks still draining %0d core cycles after the commit", what, status,
                         bound));
  end
endtask

// The die's link re-initializes, which frees every held slot: a read and two rings of download lines then end
// without an error.
task automatic tag_reinit_frees(input int die, input logic [63:0] first_byte, input int bound, input string what);
  logic [63:0] status;
  logic [63:0] after;
  logic [1:0] resp;
  bit ok;
  int lines_before;
  longint start;
  die_reset(die, 10);
  core_cycles(20);
  wait_links_up(2000);
  tag_read_checked(die, first_byte + 64'h800, bound, what);
  u_axi.read_burst(4'd3, 64'h0100_0000_0000_0000, 1, status, resp, ok);
  lines_before = eps[die].download_packets;
  download(die, first_byte, 2 * tag_outstanding, 64, 8);
  download_commit();
  wait_b_done(5000);
  start = core_cycle;
  while (eps[die].download_packets < lines_before + 2 * tag_outstanding && core_cycle - start < 4000) begin
    core_cycles(16);
  end
  core_cycles(200);
  u_axi.read_burst(4'd3, 64'h0100_0000_0000_0000, 1, after, resp, ok);
  if (after[7:0] != status[7:0] || eps[die].download_packets != lines_before + 2 * tag_outstanding) begin
    bench_fail($sformatf("%s: DL_STATUS %h after %h, die %0d took %0d of %0d lines", what, after, status, die,
                         eps[die].download_packets - lines_before, 2 * tag_outstanding));
  end
endtask

// CASE A: A DIE THAT TAKES COMMANDS AND NEVER ANSWERS
// Every write to it ends with STICKYERR within the timeout, however many slots are held, and reads of another
// die in between are answered. A die reset frees the slots.
task automatic tag_silent_die(input int die, input int other);
  int result;
  int cycles;
  int worst;
  int writes;
  int bound;
  logic [31:0] data;
  tag_set_timeouts(200, 8192);
  bound = 200 + TAG_SLACK;
  worst = 0;
  writes = 0;
  eps[die].mute = 1;
  for (int i = 0; i < tag_outstanding + 2; i++) begin
    tag_access(die, 1'b1, TAG_BASE + 64'(8 * i), 32'hA500_0000 + 32'(i), bound, result, data, cycles);
    worst = cycles > worst ? cycles : worst;
    if (result == TAG_PENDING) begin
      bench_fail($sformatf("die %0d never answers: AP write %0d still pending after %0d core cycles, RSP_TIMEOUT 200",
                           die, i + 1, cycles));
      tag_unblock(die);
      break;
    end
    writes++;
    if (result != TAG_ERROR) begin
      bench_fail($sformatf("die %0d never answers, yet AP write %0d ended without STICKYERR", die, i + 1));
    end
    if (i % 3 == 2) begin
      tag_read_checked(other, TAG_BASE + 64'(8 * i), bound, $sformatf("while die %0d never answers", die));
    end
  end
  $display("tags: die %0d never answers, %0d writes ended within %0d core cycles", die, writes, worst);
  eps[die].mute = 0;
  tag_reinit_frees(die, TAG_BASE + 64'h3000, bound, "after the silent die re-initialized");

  // Download lines take the die's slots the same way
  eps[die].mute = 1;
  tag_lines(die, TAG_BASE + 64'h1000, 2 * tag_outstanding);
  begin
    bit done;
    tag_other_lines(other, TAG_BASE + 64'h2000, 2 * tag_outstanding * 300 + 4000,
                    $sformatf("behind lines to die %0d, which never answers", die), done);
    if (!done) begin
      tag_unblock(die);
    end
  end
  wait_b_done(5000);
  eps[die].mute = 0;
  tag_reinit_frees(die, TAG_BASE + 64'h5000, bound, "after the lines to the silent die");
  tag_set_timeouts(4096, 8192);
endtask

// CASE B: ONE LOST ANSWER, THEN ONE LATE ANSWER
// The read whose answer is lost ends with STICKYERR, and every later read ends within the timeout, OK with the
// die's data or with an error. A late answer, released while a newer read of the same die is outstanding, must
// not complete that read. After the die reset no slot is held.
task automatic tag_lost_answer(input int die, input int other);
  int result;
  int errors;
  int reads;
  int bound;
  bit released;
  bit finished;
  tag_set_timeouts(300, 8192);
  bound = 300 + TAG_SLACK;
  errors = 0;
  reads = 0;
  eps[die].drop_answers = 1;
  tag_read(die, TAG_BASE + 64'h300, bound, "read whose answer is lost", result);
  if (result != TAG_ERROR) begin
    bench_fail($sformatf("AP %0d read whose answer was lost ended with result %0d, not STICKYERR", die, result));
  end
  if (result == TAG_PENDING) begin
    tag_unblock(die);
  end
  for (int i = 0; i < tag_outstanding + 1 && result != TAG_PENDING; i++) begin
    tag_read(die, TAG_BASE + 64'h308 + 64'(8 * i), bound, $sformatf("read %0d after a lost answer", i + 1),
             result);
    errors += result == TAG_ERROR;
    reads += result != TAG_PENDING;
    if (result == TAG_PENDING) begin
      tag_unblock(die);
    end
    if (i % 4 == 2) begin
      tag_read_checked(other, TAG_BASE + 64'h308 + 64'(8 * i), bound, "beside a die with a lost answer");
    end
  end
  $display("tags: %0d of %0d reads after a lost answer ended with an error", errors, reads);

  // The held answer times out and comes back while a newer read waits for its own held answer.
  eps[die].hold_answers = 1;
  tag_read(die, TAG_BASE + 64'h400, bound, "read whose answer comes late", result);
  if (result == TAG_OK) begin
    bench_fail($sformatf("AP %0d read whose answer was held ended OK", die));
  end
  for (int i = 0; i < tag_outstanding && result != TAG_PENDING; i++) begin
    tag_read(die, TAG_BASE + 64'h408 + 64'(8 * i), bound, $sformatf("read %0d while an answer is late", i + 1),
             result);
    if (result == TAG_PENDING) begin
      tag_unblock(die);
    end
  end
  eps[die].hold_answers = 1;
  released = 0;
  finished = 0;
  fork
    begin
      tag_read(die, TAG_BASE + 64'h480, bound, "read outstanding as a late answer arrives", result);
      finished = 1;
    end
    begin
      while (!finished && eps[die].held.size() < 2) begin
        core_cycles(1);
      end
      released = eps[die].held.size() == 2;
      eps[die].release_held(core_cycle);
    end
  join
  $display("tags: late answer released %s the newer read reached the die", released ? "after" : "before");
  if (released && result != TAG_OK) begin
    bench_fail($sformatf("AP %0d read answered in time behind a late answer ended with result %0d", die, result));
  end
  if (result == TAG_PENDING) begin
    tag_unblock(die);
  end

  // Downloads after another lost answer
  eps[die].drop_answers = 1;
  tag_lines(die, TAG_BASE + 64'h1000, 32);
  begin
    bit done;
    tag_other_lines(other, TAG_BASE + 64'h2000, 32 * 400 + 4000,
                    $sformatf("behind a bank to die %0d with a lost answer", die), done);
    if (!done) begin
      tag_unblock(die);
    end
  end
  wait_b_done(5000);

  tag_reinit_frees(die, TAG_BASE + 64'h3000, bound, "after the die with lost answers re-initialized");
  tag_set_timeouts(4096, 8192);
endtask

// Reads of the die after one of its answers was lost on the way, each OK with its data or an error, within the
// timeout. A read still pending frees the die and ends the series.
task automatic tag_reads_after(input int die, input int count, input int bound, input string what);
  int result;
  int errors;
  errors = 0;
  for (int i = 0; i < count; i++) begin
    tag_read(die, TAG_BASE + 64'h700 + 64'(8 * i), bound, $sformatf("read %0d %s", i + 1, what), result);
    errors += result == TAG_ERROR;
    if (result == TAG_PENDING) begin
      tag_unblock(die);
      return;
    end
  end
  $display("tags: %0d of %0d reads of die %0d %s ended with an error", errors, count, die, what);
endtask

// An answer that its die marks aborted, and a lost answer of the local access port, which has no link to
// re-initialize. Each holds a slot for good.
task automatic tag_other_losses(input int die);
  int bound;
  int result;
  tag_set_timeouts(300, 8192);
  bound = 300 + TAG_SLACK;
  ctls[die].abort_host_answers = 1;
  tag_read(die, TAG_BASE + 64'h6F8, bound, "read whose answer is aborted", result);
  if (result != TAG_ERROR) begin
    bench_fail($sformatf("AP %0d read whose answer was aborted ended with result %0d", die, result));
  end
  tag_reads_after(die, tag_outstanding + 1, bound, "after an aborted answer");
  tag_reinit_frees(die, TAG_BASE + 64'h3000, bound, "after the die with an aborted answer re-initialized");

  eps[0].drop_answers = 1;
  tag_read(0, TAG_BASE + 64'h6F8, bound, "local read whose answer is lost", result);
  if (result != TAG_ERROR) begin
    bench_fail($sformatf("AP 0 read whose answer was lost ended with result %0d", result));
  end
  tag_reads_after(0, tag_outstanding + 1, bound, "after a lost local answer");
  tag_set_timeouts(4096, 8192);
endtask

// CASE C: A DOWNLOAD LINE CUT BY A DEAD OUTPUT
// Its slot times out and no answer can come. The bank drains, OUTSTANDING + 1 writes to the die end within the
// timeout, and lines to another die go on.
task automatic tag_cut_line(input int die, input int other);
  int result;
  int cycles;
  int bound;
  int lines_before;
  int aborted_before;
  logic [31:0] data;
  logic [63:0] word;
  logic [63:0] status;
  logic [1:0] resp;
  bit ok;
  bit done;
  longint start;
  tag_set_timeouts(300, 100);
  bound = 300 + TAG_SLACK;
  lines_before = eps[die].download_packets;
  aborted_before = eps[die].aborted_packets;
  tag_lines(die, TAG_BASE + 64'h4000, 32);
  start = core_cycle;
  while (eps[die].download_packets < lines_before + 3 && core_cycle - start < 5000) begin
    core_cycles(1);
  end
  ctls[die].dead = 1;
  core_cycles(2000);
  ctls[die].dead = 0;
  start = core_cycle;
  do begin
    u_axi.read_burst(4'd3, 64'h0100_0000_0000_0000, 1, status, resp, ok);
  end while (status[17:16] != 2'b00 && core_cycle - start < 32 * 400 + 4000);
  if (status[17:16] != 2'b00) begin
    bench_fail($sformatf("DL_STATUS %h: the bank to die %0d still drains %0d core cycles after its dead spell",
                         status, die, core_cycle - start));
  end
  wait_b_done(5000);
  core_cycles(400);
  if (eps[die].aborted_packets == aborted_before) begin
    bench_fail($sformatf("die %0d discarded no cut line, so the case did not arise", die));
  end

  for (int i = 0; i < tag_outstanding + 1; i++) begin
    tag_access(die, 1'b1, TAG_BASE + 64'h600 + 64'(8 * i), 32'h5C00_0000 + 32'(i), bound, result, data, cycles);
    if (result == TAG_PENDING) begin
      bench_fail($sformatf("die %0d after a cut line: AP write %0d still pending after %0d core cycles", die, i + 1,
                           cycles));
      tag_unblock(die);
      break;
    end
    word = die_peek(die, TAG_BASE + 64'h600 + 64'(8 * i));
    if (result == TAG_OK && word[31:0] != 32'h5C00_0000 + 32'(i)) begin
      bench_fail($sformatf("die %0d holds %h after AP write %0d ended OK", die, word, i + 1));
    end
  end
  tag_other_lines(other, TAG_BASE + 64'h2000, 4000, $sformatf("after a line to die %0d was cut", die), done);
  if (!done) begin
    tag_unblock(die);
  end
  tag_reinit_frees(die, TAG_BASE + 64'h3000, bound, "after the die with a cut line re-initialized");
  tag_set_timeouts(4096, 8192);
endtask

// STATUS FRAMES
// The die's commands fill the block's command receive buffer while the output toward `dest` is backed up. The
// frames that return those credits reach the die damaged, then the die needs them for its next commands.
task automatic credit_frames_damaged(input int die, input int dest, input int filler);
  int damaged;
  int frames;
  int sent_before;
  longint change;
  longint start;
  wait_quiet(4000, "before the damaged credit frames");
  die_writes.delete();
  ctls[dest].stall_commands = 1;
  for (int i = 0; i < 11; i++) begin
    queue_die_write(filler, dest, 64'h0000_0040_7300_0000 + 64'(8 * i));
  end
  core_cycles(300);
  for (int i = 0; i < 3; i++) begin
    queue_die_write(die, dest, 64'h0000_0040_7300_0100 + 64'(8 * i));
  end
  core_cycles(300);
  if (ctls[die].cmd_room != 0) begin
    bench_fail($sformatf("die %0d holds %0d command credits with 9 flits in the block, so the case did not arise",
                         die, ctls[die].cmd_room));
  end

  // Every frame from the block is damaged until it has been silent for 100 cycles.
  damaged = ctls[die].frames_damaged;
  ctls[die].damage_frames_in = 1000;
  ctls[dest].stall_commands = 0;
  frames = ctls[die].frames_received;
  start = core_cycle;
  change = core_cycle;
  while (core_cycle - change < 100 && core_cycle - start < 4000) begin
    core_cycles(1);
    if (ctls[die].frames_received != frames) begin
      frames = ctls[die].frames_received;
      change = core_cycle;
    end
  end
  damaged = ctls[die].frames_damaged - damaged;
  ctls[die].damage_frames_in = 0;
  if (damaged < 2 || ctls[die].cmd_room != 0) begin
    bench_fail($sformatf("%0d frames damaged, die %0d holds %0d command credits, so the case did not arise",
                         damaged, die, ctls[die].cmd_room));
  end

  ctls[die].repeat_while_waiting = 1;
  sent_before = ctls[die].flits_sent;
  start = core_cycle;
  for (int i = 0; i < 3; i++) begin
    queue_die_write(die, dest, 64'h0000_0040_7300_0200 + 64'(8 * i));
  end
  while (ctls[die].flits_sent < sent_before + 9 && core_cycle - start < 4 * CREDIT_REPAIR_CYCLES) begin
    core_cycles(1);
  end
  if (ctls[die].flits_sent < sent_before + 9) begin
    bench_fail($sformatf("die %0d sent %0d of 9 command flits in %0d core cycles after %0d damaged status frames",
                         die, ctls[die].flits_sent - sent_before, core_cycle - start, damaged));
  end else if (core_cycle - start > CREDIT_REPAIR_CYCLES) begin
    bench_fail($sformatf("die %0d command flits waited %0d core cycles for credits after %0d damaged status frames",
                         die, core_cycle - start, damaged));
  end else begin
    $display("credits: die %0d sent 9 command flits %0d core cycles after %0d damaged status frames", die,
             core_cycle - start, damaged);
  end

  // A read toward the die makes it answer, and the block's acknowledge then carries its credits.
  if (ctls[die].flits_sent < sent_before + 9) begin
    void'(eps[filler].request(4'(die), TYPE_AP_READ, 64'h0000_0040_7300_0300, '0,
                              eps[die].peek(64'h0000_0040_7300_0300), 1'b1));
  end
  ctls[die].repeat_while_waiting = 0;
  wait_quiet(4000, "after the damaged credit frames");
  check_die_writes();
endtask
