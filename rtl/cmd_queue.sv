// Command queue with credit flow control on a two-port register file and a prefetch buffer.
module cmd_queue
  import sines_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rd_en,
  input  logic wr_valid,
  input  logic [FLIT_W-1:0] wr_flit,
  output logic [7:0] free,
  output logic rd_valid,
  output logic [FLIT_W-1:0] rd_flit,
  input  logic rd_pop,
  output logic wake
);

  localparam int DEPTH = 128;
  localparam int ADDR_W = 7;

  logic [ADDR_W-1:0] write_addr;
  logic [ADDR_W-1:0] read_addr;
  logic [ADDR_W:0] stored;           // words in the register file
  logic [ADDR_W:0] total;            // words in the whole queue
  logic read_pending;                // register file read issued last cycle
  logic read_issue;
  logic do_write;
  logic do_pop;
  logic prefetch_valid;
  logic [1:0] prefetch_count;
  logic [FLIT_W-1:0] store_rdata;

  // The writer checks free, so a write is never refused here.
  assign do_write = wr_valid & (total != (ADDR_W+1)'(DEPTH));
  assign do_pop = rd_pop & rd_valid;

  // PREFETCH
  // A read is issued only when its word is sure to find room in the two prefetch slots.
  assign read_issue = (stored != '0) & ({1'b0, prefetch_count} + {2'b0, read_pending} <= 3'd1 + {2'b0, do_pop});

  sram_2p_128x64 u_store (
    .clk(clk),
    .wen(do_write),
    .waddr(write_addr),
    .wdata(wr_flit),
    .ren(read_issue),
    .raddr(read_addr),
    .rdata(store_rdata)
  );

  flit_fifo #(.DEPTH(2), .WIDTH(FLIT_W)) u_prefetch (
    .clk(clk),
    .rst(rst),
    .push(read_pending),
    .push_data(store_rdata),
    .pop(do_pop),
    .head_valid(prefetch_valid),
    .head_data(rd_flit),
    .count(prefetch_count)
  );

  assign rd_valid = prefetch_valid & rd_en;
  assign wake = total != '0;

  // POINTERS AND COUNTS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_addr <= '0;
      read_addr <= '0;
      stored <= '0;
      total <= '0;
      read_pending <= 1'b0;
      free <= 8'(DEPTH);
    end else begin
      if (do_write) begin
        write_addr <= write_addr + 1'b1;
      end
      if (read_issue) begin
        read_addr <= read_addr + 1'b1;
      end
      read_pending <= read_issue;
      stored <= stored + (ADDR_W+1)'(do_write) - (ADDR_W+1)'(read_issue);
      total <= total + (ADDR_W+1)'(do_write) - (ADDR_W+1)'(do_pop);
      free <= 8'(DEPTH) - 8'(total + (ADDR_W+1)'(do_write) - (ADDR_W+1)'(do_pop));
    end
  end

endmodule
