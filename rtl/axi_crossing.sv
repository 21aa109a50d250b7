// Crossing of the AXI write FIFO from fab_clk to core_clk.
module axi_crossing
  import sines_pkg::*;
#(
  parameter int WIDTH = 68,
  parameter int DEPTH = 8
) (
  // FAB SIDE
  input  logic fab_clk,
  input  logic fab_rst,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_entry,
  output logic fab_space,
  output logic fab_up,
  output logic done_pulse,
  input  logic status_start,
  output logic status_idle,
  output logic status_valid,
  output logic [32:0] status_word,       // DL_STATUS bits 32:0

  // CORE SIDE
  input  logic core_clk,
  input  logic core_rst,
  input  logic core_en,
  output logic fifo_valid,
  output logic [WIDTH-1:0] fifo_entry,
  input  logic fifo_pop,
  input  logic burst_done,
  input  logic [31:0] dl_status,
  output logic wake,
  output logic fab_in_reset
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int PTR_W = ADDR_W + 1;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] to_done_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  // RESET HANDSHAKE FLOPS
  logic fab_reset_req;                   // fab side was reset, held until core acknowledges
  logic fab_ack;                         // fab side acknowledges a core reset
  logic core_reset_req;                  // core side was reset, held until fab acknowledges
  logic core_ack;                        // core side acknowledges a fab reset
  logic fab_reset_req_core;
  logic fab_ack_core;
  logic core_reset_req_fab;
  logic core_ack_fab;

  sync_2ff #(.WIDTH(2)) u_sync_to_core (
    .clk(core_clk),
    .d({fab_reset_req, fab_ack}),
    .q({fab_reset_req_core, fab_ack_core})
  );

  sync_2ff #(.WIDTH(2)) u_sync_to_fab (
    .clk(fab_clk),
    .d({core_reset_req, core_ack}),
    .q({core_reset_req_fab, core_ack_fab})
  );

  // POINTERS
  // The pointers are kept out of the domain resets and are cleared by the handshake instead, once the
  // other side has stopped, so that a pointer never reaches the other side ahead of the reset status.
  logic [PTR_W-1:0] write_bin;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] read_bin;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] write_gray_core;
  logic [PTR_W-1:0] read_gray_fab;

  sync_2ff #(.WIDTH(PTR_W)) u_sync_write (
    .clk(core_clk),
    .d(write_gray),
    .q(write_gray_core)
  );

  sync_2ff #(.WIDTH(PTR_W)) u_sync_read (
    .clk(fab_clk),
    .d(read_gray),
    .q(read_gray_fab)
  );

  // FAB HANDSHAKE
  logic fab_clear;
  logic [1:0] settle;
  logic do_store;
  logic do_push;

  assign fab_clear = (fab_reset_req & core_ack_fab) | (core_reset_req_fab & ~fab_ack);
  assign fab_up = ~fab_reset_req & ~fab_ack & ~core_reset_req_fab & ~core_ack_fab;
  assign fab_space = write_gray != {~read_gray_fab[PTR_W-1:PTR_W-2], read_gray_fab[PTR_W-3:0]};
  // A push at the first edge of a fab reset is one that the ready pins, which fall with the reset pin,
  // refused. It is stored beyond the pointer, which does not advance while the domain reset is high. The
  // store does not see the reset, so an entry that the pointer takes is always written, and the Gray
  // pointer changes in one bit, so a reset that rises at the edge gives either the old pointer or the new.
  assign do_store = push & fab_up & fab_space;
  assign do_push = do_store & ~fab_rst;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      fab_reset_req <= 1'b1;
      fab_ack <= 1'b0;
      settle <= '0;
    end else begin
      settle <= fab_clear ? settle + 1'b1 : 2'd0;
      if (fab_clear && settle == 2'd3) begin
        if (fab_reset_req && core_ack_fab) begin
          fab_reset_req <= 1'b0;
        end
        if (core_reset_req_fab && !fab_ack) begin
          fab_ack <= 1'b1;
        end
      end
      if (!core_reset_req_fab && fab_ack) begin
        fab_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_clear) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (do_push) begin
      write_bin <= write_bin + 1'b1;
      write_gray <= to_gray(write_bin + 1'b1);
    end
  end

  // STORAGE
  logic storage_clk;
  logic [WIDTH-1:0] storage [DEPTH];

  clock_gate u_gate_storage (
    .clk(fab_clk),
    .en(do_store),
    .test_en(scan_en),
    .gclk(storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    storage[write_bin[ADDR_W-1:0]] <= push_entry;
  end

  // CORE HANDSHAKE
  logic core_up;
  logic empty;
  logic do_pop;

  assign core_up = ~core_reset_req & ~core_ack & ~fab_reset_req_core & ~fab_ack_core;
  assign empty = read_gray == write_gray_core;
  assign fifo_valid = core_up & ~empty & core_en;
  assign fifo_entry = storage[read_bin[ADDR_W-1:0]];
  assign do_pop = fifo_pop & fifo_valid;
  assign wake = core_up & ~empty;
  assign fab_in_reset = fab_reset_req_core;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_reset_req <= 1'b1;
      core_ack <= 1'b0;
    end else begin
      if (core_reset_req && fab_ack_core) begin
        core_reset_req <= 1'b0;
      end
      if (fab_reset_req_core && !core_ack) begin
        core_ack <= 1'b1;
      end
      if (!fab_reset_req_core && core_ack) begin
        core_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || core_reset_req || (fab_reset_req_core && !core_ack)) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (do_pop) begin
      read_bin <= read_bin + 1'b1;
      read_gray <= to_gray(read_bin + 1'b1);
    end
  end

  // BURST COMPLETION RETURN
  logic [3:0] done_bin;
  logic [3:0] done_gray;
  logic [3:0] done_gray_fab;
  logic [3:0] done_seen;
  logic [3:0] done_count_fab;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      done_bin <= '0;
      done_gray <= '0;
    end else if (burst_done && core_up) begin
      done_bin <= done_bin + 1'b1;
      done_gray <= to_done_gray(done_bin + 1'b1);
    end
  end

  assign done_count_fab[3] = done_gray_fab[3];
  for (genvar bit_index = 2; bit_index >= 0; bit_index--) begin : g_done_bin
    assign done_count_fab[bit_index] = done_count_fab[bit_index + 1] ^ done_gray_fab[bit_index];
  end

  sync_2ff #(.WIDTH(4)) u_sync_done (
    .clk(fab_clk),
    .d(done_gray),
    .q(done_gray_fab)
  );

  // While the crossing is down the fab side follows the count, so completions from before a reset are dropped.
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      done_seen <= '0;
      done_pulse <= 1'b0;
    end else begin
      done_pulse <= 1'b0;
      if (!fab_up) begin
        done_seen <= done_count_fab;
      end else if (to_done_gray(done_seen) != done_gray_fab) begin
        done_seen <= done_seen + 1'b1;
        done_pulse <= 1'b1;
      end
    end
  end

  // STATUS SNAPSHOT
  logic status_req;
  logic status_req_core;
  logic status_ack;
  logic status_ack_fab;
  logic [31:0] status_hold;

  sync_2ff #(.WIDTH(1)) u_sync_status_req (
    .clk(core_clk),
    .d(status_req),
    .q(status_req_core)
  );

  sync_2ff #(.WIDTH(1)) u_sync_status_ack (
    .clk(fab_clk),
    .d(status_ack),
    .q(status_ack_fab)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status_ack <= 1'b0;
    end else if (status_req_core && !status_ack && !core_reset_req) begin
      status_ack <= 1'b1;
    end else if (!status_req_core && status_ack) begin
      status_ack <= 1'b0;
    end
  end

  // The hold register has no reset, because fab may be reading it when a core reset begins. For the same
  // reason it is not loaded again until the crossing is back up, by when fab has dropped its request.
  always_ff @(posedge core_clk) begin
    if (status_req_core && !status_ack && !core_rst && !core_reset_req) begin
      status_hold <= dl_status;
    end
  end

  assign status_idle = ~status_req & ~status_ack_fab;

  // The hold register is stable from the acknowledge until the request falls, so it is read directly.
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      status_req <= 1'b0;
      status_valid <= 1'b0;
      status_word <= '0;
    end else begin
      status_valid <= 1'b0;
      if (status_start) begin
        status_req <= 1'b1;
      end else if (status_req && !fab_up) begin
        status_req <= 1'b0;
        status_valid <= 1'b1;
        status_word <= {1'b1, 32'd0};
      end else if (status_req && status_ack_fab) begin
        status_req <= 1'b0;
        status_valid <= 1'b1;
        status_word <= {1'b0, status_hold};
      end
    end
  end

endmodule
