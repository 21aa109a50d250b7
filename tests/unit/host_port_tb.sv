module host_port_tb;
  import sines_pkg::*;

  logic clk = 1'b0;
  logic rst;
  logic dbg_valid;
  logic [FLIT_W-1:0] dbg_flit;
  logic dbg_pop;
  logic dl_valid;
  logic [FLIT_W-1:0] dl_flit;
  logic dl_pop;
  logic dl_draining = 1'b0;
  logic [NUM_DIES-1:0] tag_ready;
  logic [NUM_DIES-1:0][TAG_W-1:0] tag_next;
  logic tag_take;
  logic [DIE_W-1:0] tag_take_die;
  logic tag_take_owner;
  logic [NUM_DIES-1:0] die_dead = '0;
  logic [NUM_DIES-1:0] die_up = '1;
  logic [15:0] rsp_timeout = 16'd50;
  logic discard_valid;
  logic [DIE_W-1:0] discard_die;
  logic discard_owner;
  logic [1:0] discard_status;
  logic discard_starved;
  logic sw_valid;
  flit_t sw_flit;
  logic sw_pop;
  logic busy;

  host_port u_dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  longint cycle = 0;

  // COMMAND QUEUES
  // Each queue is an array read at an index that moves with the pop edge, so the port sees a stable head.
  logic [FLIT_W-1:0] dbg_mem [1024];
  logic [FLIT_W-1:0] dl_mem [1024];
  int dbg_written = 0;
  int dl_written = 0;
  int dbg_index = 0;
  int dl_index = 0;

  assign dbg_valid = dbg_index < dbg_written;
  assign dbg_flit = dbg_mem[dbg_index % 1024];
  assign dl_valid = dl_index < dl_written;
  assign dl_flit = dl_mem[dl_index % 1024];

  always @(posedge clk) begin
    if (!rst) begin
      dbg_index <= dbg_index + int'(dbg_pop);
      dl_index <= dl_index + int'(dl_pop);
    end
  end

  // TAG RINGS
  int tags_free [NUM_DIES];

  for (genvar die = 0; die < NUM_DIES; die++) begin : g_ring
    assign tag_ready[die] = !rst && tags_free[die] > 0;
    assign tag_next[die] = TAG_W'(die);
  end

  always @(posedge clk) begin
    if (!rst && tag_take) begin
      if (tags_free[tag_take_die] == 0) begin
        $error("tag of die %0d taken while none is free", tag_take_die);
        errors++;
      end
      tags_free[tag_take_die] <= tags_free[tag_take_die] - 1;
    end
  end

  // SWITCH AND DISCARD LOGS
  typedef struct {
    logic [DIE_W-1:0] die;
    logic owner;
    logic [1:0] status;
    logic starved;
    longint cycle;
  } discard_t;

  discard_t discards [$];
  int sent_headers [NUM_DIES];
  int sent_flits = 0;

  assign sw_pop = sw_valid;

  logic sw_last_seen = 1'b1;         // the next flit is a header

  always @(posedge clk) begin
    cycle++;
    if (!rst && sw_valid && sw_pop) begin
      sent_flits++;
      if (sw_last_seen) begin
        sent_headers[sw_flit.data[HDR_DEST_MSB:HDR_DEST_LSB]]++;
      end
    end
    if (!rst && discard_valid) begin
      discards.push_back('{discard_die, discard_owner, discard_status, discard_starved, cycle});
    end
  end

  always @(posedge clk) begin
    if (!rst && sw_valid && sw_pop) begin
      sw_last_seen <= sw_flit.last;
    end
  end

  // DRIVERS
  function automatic logic [FLIT_W-1:0] command_header(input int die, input bit download);
    logic [FLIT_W-1:0] header;
    header = '0;
    header[HDR_TYPE_MSB:HDR_TYPE_LSB] = download ? TYPE_DL_WRITE : TYPE_AP_READ;
    header[HDR_CLASS] = CLASS_CMD;
    header[HDR_DEST_MSB:HDR_DEST_LSB] = DIE_W'(die);
    header[HDR_SRC_MSB:HDR_SRC_LSB] = DIE_HOST;
    header[HDR_LEN_MSB:HDR_LEN_LSB] = download ? 4'd8 : 4'd1;
    return header;
  endfunction

  task automatic debug_read(input int die);
    dbg_mem[dbg_written % 1024] = command_header(die, 1'b0);
    dbg_mem[(dbg_written + 1) % 1024] = 64'h1000;
    dbg_written += 2;
  endtask

  task automatic download_line(input int die);
    dl_mem[dl_written % 1024] = command_header(die, 1'b1);
    for (int word = 0; word < 8; word++) begin
      dl_mem[(dl_written + 1 + word) % 1024] = 64'(word);
    end
    dl_written += 9;
  endtask

  task automatic expect_discard(input int die, input bit owner, input longint earliest, input longint latest,
                                input string what);
    while (discards.size() == 0 && cycle < latest) begin
      @(negedge clk);
    end
    if (discards.size() == 0) begin
      $error("%s: no discard by cycle %0d", what, latest);
      errors++;
      return;
    end
    if (discards[0].die != DIE_W'(die) || discards[0].owner != owner || discards[0].status != STATUS_TIMEOUT
        || discards[0].starved !== 1'b1 || discards[0].cycle < earliest) begin
      $error("%s: discard of die %0d owner %0d status %0d starved %0d at cycle %0d, expected die %0d owner %0d %s",
             what, discards[0].die, discards[0].owner, discards[0].status, discards[0].starved, discards[0].cycle,
             die, owner, $sformatf("TIMEOUT starved from cycle %0d", earliest));
      errors++;
    end
    void'(discards.pop_front());
  endtask

  longint start;

  initial begin
    for (int die = 0; die < NUM_DIES; die++) begin
      tags_free[die] = 100;
    end
    tags_free[3] = 0;
    tags_free[5] = 0;
    rst = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // A DEBUG COMMAND WAITS FOR A TAG WHILE THE DOWNLOAD GOES ON
    start = cycle;
    debug_read(3);
    for (int line = 0; line < 4; line++) begin
      download_line(4);
    end
    expect_discard(3, 1'b0, start + 50, start + 60, "debug read without a tag");
    if (sent_headers[4] != 4 || sent_headers[3] != 0) begin
      $error("%0d lines to die 4 and %0d commands to die 3 sent while die 3 had no tag", sent_headers[4],
             sent_headers[3]);
      errors++;
    end

    // LATER COMMANDS TOWARD THE STARVED DIE END AT ONCE
    start = cycle;
    debug_read(3);
    expect_discard(3, 1'b0, start, start + 6, "second debug read without a tag");
    start = cycle;
    download_line(3);
    download_line(6);
    expect_discard(3, 1'b1, start, start + 6, "download line without a tag");
    repeat (20) @(negedge clk);
    if (sent_headers[6] != 1 || dl_index != dl_written || dbg_index != dbg_written) begin
      $error("queues not drained after the discards (line to die 6 sent %0d)", sent_headers[6]);
      errors++;
    end

    // A FREE TAG ENDS THE STARVATION
    tags_free[3] = 1;
    repeat (3) @(negedge clk);
    debug_read(3);
    repeat (20) @(negedge clk);
    if (sent_headers[3] != 1 || discards.size() != 0) begin
      $error("debug read with a free tag: %0d sent, %0d discarded", sent_headers[3], discards.size());
      errors++;
      discards.delete();
    end

    // TAGS THAT FREE WITHIN THE TIMEOUT KEEP A WAITING LINE
    for (int line = 0; line < 4; line++) begin
      download_line(5);
    end
    for (int line = 0; line < 4; line++) begin
      repeat (40) @(negedge clk);
      tags_free[5] = 1;
    end
    repeat (30) @(negedge clk);
    if (sent_headers[5] != 4 || discards.size() != 0) begin
      $error("lines to a die whose tags free within the timeout: %0d sent, %0d discarded", sent_headers[5],
             discards.size());
      errors++;
    end

    if (busy) begin
      $error("busy with empty queues");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS host_port_tb");
    end else begin
      $error("FAIL host_port_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
