// SWITCH CHECKS BY PACKET TYPE

// Worst cycles from the rx pins of src to the tx pins of dest over the headers of one packet type, after the
// first `skip`. Equal headers are paired in order, so a tag that comes round again is not matched twice.
function automatic int type_latency(input int src, input int dest, input logic [3:0] kind, input int skip,
                                    output int count);
  bit used [];
  int worst;
  int latency;
  int seen;
  logic [63:0] header;
  worst = 0;
  count = 0;
  seen = 0;
  used = new[ctls[dest].header_in_data.size()];
  foreach (ctls[src].header_out_data[i]) begin
    header = ctls[src].header_out_data[i];
    if (header[HDR_TYPE_MSB:HDR_TYPE_LSB] == kind && header[HDR_DEST_MSB:HDR_DEST_LSB] == 4'(dest)) begin
      foreach (ctls[dest].header_in_data[j]) begin
        if (!used[j] && ctls[dest].header_in_data[j] == header) begin
          used[j] = 1;
          seen++;
          latency = int'(ctls[dest].header_in_cycle[j] - ctls[src].header_out_cycle[i]);
          if (seen > skip) begin
            count++;
            if (latency > worst) begin
              worst = latency;
            end
          end
          break;
        end
      end
    end
  end
  return worst;
endfunction

function automatic string type_name(input logic [3:0] kind);
  case (kind)
    TYPE_AP_READ: return "AP read (2 flits)";
    TYPE_AP_WRITE: return "AP write (3 flits)";
    TYPE_DL_WRITE: return "download line (9 flits)";
    TYPE_READ_RSP: return "read response (2 flits)";
    TYPE_WRITE_RSP: return "write response (1 flit)";
    default: return $sformatf("type %0d", kind);
  endcase
endfunction

task automatic check_type_latency(input int src, input int dest, input logic [3:0] kind, input int skip,
                                  input int bound, input string what);
  int worst;
  int count;
  worst = type_latency(src, dest, kind, skip, count);
  $display("forwarding %0d -> %0d %s %s: %0d headers, worst %0d cycles", src, dest, type_name(kind), what, count,
           worst);
  if (count == 0) begin
    bench_fail($sformatf("forwarding %0d -> %0d %s %s: no header measured", src, dest, type_name(kind), what));
  end else if (worst > bound) begin
    bench_fail($sformatf("forwarding %0d -> %0d %s %s takes %0d cycles, bound %0d", src, dest, type_name(kind),
                         what, worst, bound));
  end
endtask

// One command from src to dest, checked at the destination or by its answer.
task automatic send_command(input int src, input int dest, input logic [3:0] kind, input int index);
  logic [63:0] address;
  logic [63:0] words [8];
  written_t entry;
  address = 64'h0000_0041_0000_0000 + 64'(src) * 64'h10_0000 + 64'(dest) * 64'h1_0000 + 64'(64 * index);
  case (kind)
    TYPE_AP_READ: begin
      if (!eps[src].request(4'(dest), TYPE_AP_READ, address, '0, eps[dest].peek(address), 1'b1)) begin
        bench_fail($sformatf("no tag for a read from die %0d to die %0d", src, dest));
      end
    end
    TYPE_AP_WRITE: queue_die_write(src, dest, address);
    default: begin
      foreach (words[k]) begin
        words[k] = {$urandom(), $urandom()};
        entry.dest = 4'(dest);
        entry.address = address + 64'(8 * k);
        entry.data = words[k] & 64'h0000_0000_FFFF_FFFF;
        die_writes.push_back(entry);
      end
      eps[dest].die_lines++;
      if (!eps[src].request_line(4'(dest), address[45:6], words)) begin
        bench_fail($sformatf("no tag for a line from die %0d to die %0d", src, dest));
      end
    end
  endcase
endtask

// Commands that take turns over the kinds given, a random gap apart.
task automatic command_train(input int src, input int dest, input logic [3:0] kinds [$], input int count,
                             input int min_gap, input int max_gap);
  for (int i = 0; i < count; i++) begin
    send_command(src, dest, kinds[i % kinds.size()], i);
    core_cycles($urandom_range(max_gap, min_gap));
  end
endtask

// FORWARDING OF EVERY PACKET LENGTH
// Header-only packets are write responses, so a die or the local access port sends them as answers. The gaps
// vary so that the switch region also sleeps between packets while both ports stay awake.
task automatic forwarding_lengths();
  clear_header_logs();
  die_writes.delete();
  fork
    command_train(8, 2, '{TYPE_AP_READ, TYPE_AP_WRITE}, 24, 4, 14);
    command_train(3, 6, '{TYPE_DL_WRITE, TYPE_AP_WRITE}, 16, 10, 14);
  join
  wait_quiet(2000, "every packet length between awake die links");
  check_type_latency(8, 2, TYPE_AP_READ, 2, 5, "between awake ports");
  check_type_latency(8, 2, TYPE_AP_WRITE, 2, 5, "between awake ports");
  check_type_latency(2, 8, TYPE_READ_RSP, 2, 5, "between awake ports");
  check_type_latency(2, 8, TYPE_WRITE_RSP, 2, 5, "between awake ports");
  check_type_latency(3, 6, TYPE_DL_WRITE, 2, 5, "between awake ports");
  check_type_latency(3, 6, TYPE_AP_WRITE, 2, 5, "between awake ports");
  check_type_latency(6, 3, TYPE_WRITE_RSP, 2, 5, "between awake ports");

  // The local access port sits in the switch region, which the stream from die 7 to die 2 keeps awake from
  // before the first packet.
  clear_header_logs();
  fork
    packet_train(7, 2, 200, 2);
    begin
      core_cycles(20);
      fork
        command_train(0, 5, '{TYPE_AP_READ, TYPE_AP_WRITE, TYPE_DL_WRITE}, 18, 10, 14);
        command_train(4, 0, '{TYPE_AP_WRITE}, 18, 10, 14);
      join
    end
  join
  wait_quiet(2000, "every packet length from the awake local access port");
  check_type_latency(0, 5, TYPE_AP_READ, 2, 5, "between awake ports");
  check_type_latency(0, 5, TYPE_AP_WRITE, 2, 5, "between awake ports");
  check_type_latency(0, 5, TYPE_DL_WRITE, 2, 5, "between awake ports");
  check_type_latency(0, 4, TYPE_WRITE_RSP, 2, 5, "between awake ports");
  check_die_writes();

  // Sleeping source, each length from a die link and then from the local access port. A header-only packet is
  // late only where the wake of its own link and of the switch meet, so it comes from three links.
  sleeping_source(2, 8, TYPE_WRITE_RSP);
  sleeping_source(3, 5, TYPE_WRITE_RSP);
  sleeping_source(7, 1, TYPE_WRITE_RSP);
  sleeping_source(0, 4, TYPE_WRITE_RSP);
  sleeping_source(5, 1, TYPE_AP_READ);
  sleeping_source(0, 6, TYPE_AP_READ);
  sleeping_source(6, 3, TYPE_AP_WRITE);
  sleeping_source(0, 7, TYPE_AP_WRITE);
  sleeping_source(4, 7, TYPE_DL_WRITE);
  sleeping_source(0, 2, TYPE_DL_WRITE);
  check_die_writes();
endtask

// One packet from src once every region has slept. A write response is the answer to a write from dest that src
// holds back until then.
task automatic sleeping_source(input int src, input int dest, input logic [3:0] kind);
  if (kind == TYPE_WRITE_RSP) begin
    eps[src].pause_answers = 1;
    send_command(dest, src, TYPE_AP_WRITE, 40);
    for (int i = 0; i < 2000 && eps[src].answers.size() == 0; i++) begin
      core_cycles(1);
    end
  end
  core_cycles(800);
  clear_header_logs();
  @(negedge core_clk);
  if (kind == TYPE_WRITE_RSP) begin
    eps[src].pause_answers = 0;
  end else begin
    send_command(src, dest, kind, 41);
  end
  core_cycles(2);
  wait_quiet(2000, "packet from a sleeping source");
  check_type_latency(src, dest, kind, 0, 7, "from a sleeping source");
endtask

// BACK-TO-BACK HEADER-ONLY PACKETS
// Write responses to die 8 that the sources hold until all are due and then let go at once. Headers that leave
// one output back to back must reach its pins in consecutive cycles.
task automatic header_only_burst(input int sources [$], input int per_source, input int first_index,
                                 input string from);
  longint first;
  longint last;
  int count;
  clear_header_logs();
  foreach (sources[s]) begin
    eps[sources[s]].pause_answers = 1;
    for (int i = 0; i < per_source; i++) begin
      send_command(8, sources[s], TYPE_AP_WRITE, first_index + i);
    end
  end
  foreach (sources[s]) begin
    for (int i = 0; i < 3000 && eps[sources[s]].answers.size() < per_source; i++) begin
      core_cycles(1);
    end
  end
  core_cycles(TURNAROUND + 20);
  @(negedge core_clk);
  foreach (sources[s]) begin
    eps[sources[s]].pause_answers = 0;
  end
  wait_quiet(3000, "header-only packets back to back");
  count = 0;
  first = 0;
  last = 0;
  foreach (ctls[8].header_in_data[i]) begin
    if (ctls[8].header_in_data[i][HDR_TYPE_MSB:HDR_TYPE_LSB] == TYPE_WRITE_RSP) begin
      if (count == 0) begin
        first = ctls[8].header_in_cycle[i];
      end
      last = ctls[8].header_in_cycle[i];
      count++;
    end
  end
  $display("header-only packets from %s to die 8: %0d in %0d cycles", from, count, last - first + 1);
  if (count != sources.size() * per_source) begin
    bench_fail($sformatf("die 8 received %0d of %0d write responses", count, sources.size() * per_source));
  end else if (last - first + 1 > count) begin
    bench_fail($sformatf("%0d header-only packets from %s left toward die 8 in %0d cycles, expected %0d", count,
                         from, last - first + 1, count));
  end
endtask

task automatic header_only_rate();
  die_writes.delete();
  header_only_burst('{2}, 8, 48, "die 2");
  header_only_burst('{0}, 8, 48, "the local access port");
  header_only_burst('{0, 1, 2, 3, 4, 5, 6, 7}, 4, 56, "eight sources");
  check_die_writes();
endtask

// LONG PACKETS UNDER A STREAM OF SHORT ONES
bit load_on;

// Reads toward one die, kept queued at the source while load_on is set.
task automatic read_load(input int src, input int dest);
  logic [63:0] address;
  int count;
  count = 0;
  while (load_on) begin
    if (eps[src].requests.num() < 8) begin
      address = 64'h0000_0042_0000_0000 + 64'(src) * 64'h1_0000 + 64'(8 * (count % 1024));
      void'(eps[src].request(4'(dest), TYPE_AP_READ, address, '0, eps[dest].peek(address), 1'b1));
      count++;
    end
    core_cycles(1);
  end
endtask

// The six other dies and the local access port keep reads toward the target die queued.
task automatic load_die(input int target);
  fork
    read_load(0, target);
    read_load(1, target);
    read_load(2, target);
    read_load(3, target);
    read_load(4, target);
    read_load(6, target);
    read_load(7, target);
  join
endtask

// Cycles until a command of the given type from src shows at the die's tx pins, or -1 after the limit.
task automatic wait_source_header(input int die, input logic [3:0] src, input logic [3:0] kind, input int limit,
                                  output int cycles);
  int seen;
  logic [63:0] header;
  seen = ctls[die].header_in_data.size();
  cycles = -1;
  for (int i = 1; i <= limit && cycles < 0; i++) begin
    core_cycles(1);
    while (seen < ctls[die].header_in_data.size()) begin
      header = ctls[die].header_in_data[seen];
      if (header[HDR_SRC_MSB:HDR_SRC_LSB] == src && header[HDR_TYPE_MSB:HDR_TYPE_LSB] == kind && cycles < 0) begin
        cycles = i;
      end
      seen++;
    end
  end
endtask

task automatic wait_host_header(input int die, input logic [3:0] kind, input int limit, output int cycles);
  wait_source_header(die, DIE_HOST, kind, limit, cycles);
endtask

// A probe write to die `target`, timed from its call to its header at the die. With load set, the six other
// dies and the local access port keep reads toward the die queued, and die 8 sends it a write as well.
task automatic timed_probe_write(input int target, input bit load, input int limit, output int cycles);
  logic [63:0] address;
  bit ok;
  address = 64'h0000_0000_6A00_0010;
  load_on = load;
  fork
    if (load) begin
      load_die(target);
    end
    begin
      if (load) begin
        core_cycles(300);
        clear_header_logs();
        queue_die_write(8, target, 64'h0000_0042_0800_0000);
      end
      fork
        u_probe_host.mem_write32(target, address, 32'h5A00_0000 + 32'(load), ok);
        begin
          wait_host_header(target, TYPE_AP_WRITE, limit, cycles);
          load_on = 0;
        end
      join
      if (!ok) begin
        bench_fail($sformatf("probe write to die %0d failed", target));
      end else if (32'(die_peek(target, address)) != 32'h5A00_0000 + 32'(load)) begin
        bench_fail($sformatf("die %0d holds %h after a probe write", target, die_peek(target, address)));
      end
    end
  join
endtask

// A download line to die `target` and then a probe read of die `other`, each timed from its call to its header at
// the die. The load is as above.
task automatic timed_line_and_read(input int target, input int other, input bit load, input int line_limit,
                                   input int read_limit, output int line_cycles, output int read_cycles);
  logic [63:0] first_byte;
  first_byte = 64'h0000_0000_6A00_1000 + (load ? 64'h40 : 64'h0);
  load_on = load;
  fork
    if (load) begin
      load_die(target);
    end
    begin
      if (load) begin
        core_cycles(300);
      end
      download(target, first_byte, 1, 8, 8);
      fork
        download_commit();
        begin
          fork
            wait_host_header(target, TYPE_DL_WRITE, line_limit, line_cycles);
            begin
              core_cycles(20);
              wait_host_header(other, TYPE_AP_READ, read_limit, read_cycles);
            end
          join
          load_on = 0;
        end
        begin
          core_cycles(20);
          probe_read_checked(other, 64'h0000_0000_6A00_2000, "after a download line to a loaded die");
        end
      join
    end
  join
endtask

// Die 5 takes a command flit every other cycle. The unloaded times give the bound. A packet that waits for the
// output may take 300 cycles more, about five rounds of the arbiter over the nine command inputs toward it at
// 2-flit reads and two cycles per flit. The short response timeout turns an access that waits long after its tag
// into an error.
task automatic starved_packets();
  int write_free;
  int write_loaded;
  int line_free;
  int line_loaded;
  int read_free;
  int read_loaded;
  int worst;
  int count;
  bit ok;
  cfg_write_reg(8'h0C, 32'd1000);
  ctls[5].drain_period = 2;
  u_probe_host.mem_setup(5, 64'h0000_0000_6A00_0010, ok);
  timed_probe_write(5, 0, 5000, write_free);
  timed_probe_write(5, 1, write_free + 300, write_loaded);
  wait_quiet(4000, "reads toward die 5");
  $display("probe write to die 5: header after %0d cycles unloaded, %0d under load", write_free, write_loaded);
  if (write_free < 0) begin
    bench_fail("the probe write to an idle die 5 did not arrive");
  end else if (write_loaded < 0) begin
    bench_fail($sformatf("the probe write (3 flits) to die 5 waited more than %0d cycles behind 2-flit reads",
                         write_free + 300));
  end
  worst = type_latency(8, 5, TYPE_AP_WRITE, 0, count);
  $display("write from die 8 to die 5 under load: %0d headers, %0d cycles", count, worst);
  if (count != 1 || worst > 300) begin
    bench_fail($sformatf("the write (3 flits) from die 8 to die 5 took %0d cycles behind 2-flit reads, bound 300",
                         worst));
  end

  u_probe_host.mem_setup(8, 64'h0000_0000_6A00_2000, ok);
  timed_line_and_read(5, 8, 0, 5000, 5000, line_free, read_free);
  timed_line_and_read(5, 8, 1, line_free + 300, read_free + 300, line_loaded, read_loaded);
  wait_quiet(4000, "reads toward die 5");
  $display("download line to die 5: header after %0d cycles unloaded, %0d under load", line_free, line_loaded);
  $display("probe read of die 8 after it: header after %0d cycles unloaded, %0d under load", read_free,
           read_loaded);
  if (line_free < 0 || read_free < 0) begin
    bench_fail("the download line to an idle die 5 or the probe read of die 8 did not arrive");
  end else begin
    if (line_loaded < 0) begin
      bench_fail($sformatf("the download line (9 flits) to die 5 waited more than %0d cycles behind 2-flit reads",
                           line_free + 300));
    end
    if (read_loaded < 0) begin
      bench_fail($sformatf("the probe read of die 8 waited more than %0d cycles behind a line to the loaded die 5",
                           read_free + 300));
    end
  end
  wait_b_done(5000);
  wait_downloads(5000);
  check_download_image();
  ctls[5].drain_period = 1;
  cfg_write_reg(8'h0C, 32'd4096);
endtask

task automatic load_other_dies(input int target);
  for (int src = 1; src < 9; src++) begin
    if (src != target) begin
      fork
        automatic int loader = src;
        read_load(loader, target);
      join_none
    end
  end
  wait fork;
endtask

// A line from the local access port to die `target`, timed from its call to its header at the die. With load
// set, the seven other dies keep reads toward the die queued.
task automatic timed_port_line(input int target, input bit load, input int index, input int limit,
                               output int cycles);
  load_on = load;
  fork
    if (load) begin
      load_other_dies(target);
    end
    begin
      if (load) begin
        core_cycles(300);
      end
      send_command(0, target, TYPE_DL_WRITE, index);
      wait_source_header(target, DIE_IO, TYPE_DL_WRITE, limit, cycles);
      load_on = 0;
    end
  join
endtask

// The local access port is input 1 of the switch, next to the host port, and its line must get the
// reservation of a die link's output like any die does. Die 2 takes a command flit every other cycle.
task automatic port_line_under_load(input int target);
  int line_free;
  int line_loaded;
  die_writes.delete();
  ctls[target].drain_period = 2;
  timed_port_line(target, 0, 70, 5000, line_free);
  timed_port_line(target, 1, 71, line_free + 300, line_loaded);
  wait_quiet(4000, $sformatf("reads toward die %0d", target));
  $display("line from the local access port to die %0d: header after %0d cycles unloaded, %0d under load", target,
           line_free, line_loaded);
  if (line_free < 0) begin
    bench_fail($sformatf("the line from the local access port to an idle die %0d did not arrive", target));
  end else if (line_loaded < 0) begin
    bench_fail($sformatf("the line (9 flits) from the local access port to die %0d waited more than %0d cycles %s",
                         target, line_free + 300, "behind 2-flit reads"));
  end
  check_die_writes();
  ctls[target].drain_period = 1;
endtask

// DEAD OUTPUT TOWARD A SMALL RESPONSE BUFFER
// The die advertises 4 flits of response buffer, room for a longest response. Once its dead spell is over and
// its buffers have drained, its output must take commands and responses again. The buffer depth takes effect at
// the next initialization, which for the local access port is a core reset.
task automatic restart_port(input int die);
  if (die == 0) begin
    reset_all();
    wait_links_up(2000);
    probe_connect();
  end else begin
    die_reset(die, 10);
    core_cycles(20);
    wait_links_up(2000);
  end
endtask

task automatic small_response_buffer(input int die, input int sources [$]);
  int commands_before;
  int responses_before;
  ctls[die].rsp_depth = 4;
  restart_port(die);
  cfg_write_reg(8'h10, 32'd100);
  ctls[die].dead = 1;
  for (int i = 0; i < 4; i++) begin
    send_command(1, die, TYPE_AP_READ, 60 + i);
  end
  core_cycles(600);
  ctls[die].dead = 0;
  core_cycles(200);
  if (abandon_requests_to(1, die) == 0) begin
    bench_fail($sformatf("no command toward die %0d was discarded while it took no flits", die));
  end

  die_writes.delete();
  commands_before = eps[die].commands;
  responses_before = eps[die].responses;
  fork
    die_traffic(sources[0], '{die}, 8, 32);
    die_traffic(sources[1], '{die}, 8, 32);
    die_traffic(sources[2], '{die}, 8, 32);
    die_traffic(die, '{2, 7}, 6, 32);
  join
  wait_quiet(3000, $sformatf("traffic toward die %0d after its dead spell", die));
  $display("die %0d with a 4-flit response buffer took %0d of 24 commands and %0d of 6 responses", die,
           eps[die].commands - commands_before, eps[die].responses - responses_before);
  if (eps[die].commands - commands_before != 24 || eps[die].responses - responses_before != 6) begin
    bench_fail($sformatf("die %0d with a 4-flit response buffer took %0d of 24 commands and %0d of 6 responses %s",
                         die, eps[die].commands - commands_before, eps[die].responses - responses_before,
                         "after its output was dead"));
  end else begin
    check_die_writes();
  end

  foreach (sources[s]) begin
    void'(abandon_requests_to(sources[s], die));
  end
  ctls[die].rsp_depth = 32;
  restart_port(die);
  cfg_write_reg(8'h10, 32'd8192);
endtask

// RESERVATIONS OF A DYING OUTPUT
// Die 1's writes toward die 4 need more than its command buffer holds, and dies 6 to 8 let their answers to
// die 4 go once it has stopped taking flits, so that both classes are reserved when the output dies. Neither
// sends toward die 4 afterwards, and once die 4 takes flits again, commands and responses from the others must
// reach it.
task automatic reservations_of_dead_output();
  logic [63:0] address;
  int commands_before;
  int responses_before;
  cfg_write_reg(8'h10, 32'd300);
  die_writes.delete();
  ctls[4].stall_commands = 1;
  for (int die = 6; die < 9; die++) begin
    eps[die].pause_answers = 1;
  end
  for (int i = 0; i < 14; i++) begin
    void'(eps[1].request(4'd4, TYPE_AP_WRITE, 64'h0000_0043_0000_0000 + 64'(8 * i), 64'(i), '0, 1'b0));
  end
  for (int i = 0; i < 9; i++) begin
    address = 64'h0000_0043_0001_0000 + 64'(8 * i);
    void'(eps[4].request(4'(6 + i % 3), TYPE_AP_READ, address, '0, eps[6 + i % 3].peek(address), 1'b1));
  end
  for (int i = 0; i < 2000 && eps[6].answers.size() + eps[7].answers.size() + eps[8].answers.size() < 9; i++) begin
    core_cycles(1);
  end
  core_cycles(100);
  ctls[4].dead = 1;
  core_cycles(20);
  for (int die = 6; die < 9; die++) begin
    eps[die].pause_answers = 0;
  end
  core_cycles(600);
  ctls[4].stall_commands = 0;
  ctls[4].dead = 0;
  core_cycles(200);
  if (abandon_requests_to(1, 4) == 0) begin
    bench_fail("no command from die 1 toward die 4 was discarded when its output died");
  end
  if (abandon_requests_to(4, 6) + abandon_requests_to(4, 7) + abandon_requests_to(4, 8) == 0) begin
    bench_fail("no response from dies 6 to 8 toward die 4 was discarded when its output died");
  end

  commands_before = eps[4].commands;
  responses_before = eps[4].responses;
  fork
    die_traffic(3, '{4}, 8, 32);
    die_traffic(0, '{4}, 8, 32);
    die_traffic(4, '{2, 3}, 8, 32);
  join
  wait_quiet(2000, "traffic toward die 4 after its output died with reservations held");
  $display("die 4 after its output died with reservations held took %0d of 16 commands and %0d of 8 responses",
           eps[4].commands - commands_before, eps[4].responses - responses_before);
  if (eps[4].commands - commands_before != 16 || eps[4].responses - responses_before != 8) begin
    bench_fail($sformatf("die 4 took %0d of 16 commands and %0d of 8 responses after its output died %s",
                         eps[4].commands - commands_before, eps[4].responses - responses_before,
                         "with reservations held"));
  end else begin
    check_die_writes();
  end
  cfg_write_reg(8'h10, 32'd8192);
endtask
