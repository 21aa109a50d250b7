// Flop-based first-in first-out buffer for flits and other words, with its oldest entry in a head register.
module flit_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 66
) (
  input  logic clk,
  input  logic rst,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  // The head register holds the oldest entry and the ring the DEPTH - 1 behind it, so a reader sees flops
  // instead of a DEPTH:1 mux. A word pushed into an empty buffer is at the head after the same edge.
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int RING = DEPTH - 1;
  localparam int PTR_W = (RING > 1) ? $clog2(RING) : 1;

  logic [WIDTH-1:0] ring [RING];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic full;
  logic behind;                      // the ring holds at least one entry
  logic do_push;
  logic do_pop;
  logic push_ring;
  logic pop_ring;

  assign do_pop = pop & head_valid;
  assign do_push = push & (~full | do_pop);
  assign push_ring = do_push & head_valid & (behind | ~do_pop);
  assign pop_ring = do_pop & behind;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push_ring) begin
      ring[write_ptr] <= push_data;
    end
  end

  // Both candidates for the head are formed without the pop, which then selects between them last. A word
  // loaded while the buffer is or becomes empty is never read, since head_valid is low then.
  logic [WIDTH-1:0] head_popped;
  logic [WIDTH-1:0] head_kept;

  assign head_popped = behind ? ring[read_ptr] : push_data;
  assign head_kept = head_valid ? head_data : push_data;

  always_ff @(posedge clk) begin
    head_data <= do_pop ? head_popped : head_kept;
  end

  // POINTERS
  // A ring of one entry has constant pointers and no pointer registers. As registers that never leave 0, one
  // netlist reader kept them and another removed them, so the two could not be compared register by register.
  if (RING > 1) begin : g_pointers
    always_ff @(posedge clk) begin
      if (rst) begin
        write_ptr <= '0;
        read_ptr <= '0;
      end else begin
        if (push_ring) begin
          write_ptr <= (write_ptr == PTR_W'(RING - 1)) ? '0 : write_ptr + 1'b1;
        end
        if (pop_ring) begin
          read_ptr <= (read_ptr == PTR_W'(RING - 1)) ? '0 : read_ptr + 1'b1;
        end
      end
    end
  end else begin : g_single
    assign write_ptr = '0;
    assign read_ptr = '0;
  end

  // LEVEL
  // Both next counts are formed from the register alone, so a late pop only selects one of them.
  logic [COUNT_W-1:0] count_up;
  logic [COUNT_W-1:0] count_down;

  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      head_valid <= 1'b0;
      behind <= 1'b0;
      full <= 1'b0;
    end else if (do_push & ~do_pop) begin
      count <= count_up;
      head_valid <= 1'b1;
      behind <= head_valid;
      full <= count_up == COUNT_W'(DEPTH);
    end else if (do_pop & ~do_push) begin
      count <= count_down;
      head_valid <= behind;
      behind <= count_down > COUNT_W'(1);
      full <= 1'b0;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) head_valid == (count != '0));
  assert property (@(posedge clk) disable iff (rst) behind == (count > COUNT_W'(1)));

endmodule
