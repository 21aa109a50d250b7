// Flop-based first-in first-out buffer for flits and other words.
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

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic do_push;
  logic do_pop;

  assign do_pop = pop & head_valid;
  assign do_push = push & ((count != DEPTH[$clog2(DEPTH+1)-1:0]) | do_pop);
  assign head_valid = count != '0;
  assign head_data = storage[read_ptr];

  // STORAGE
  always_ff @(posedge clk) begin
    if (do_push) begin
      storage[write_ptr] <= push_data;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (do_push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (do_pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + {{($clog2(DEPTH+1)-1){1'b0}}, do_push} - {{($clog2(DEPTH+1)-1){1'b0}}, do_pop};
    end
  end

endmodule
