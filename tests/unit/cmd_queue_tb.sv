module cmd_queue_tb;
  import sines_pkg::*;

  logic clk = 1'b0;
  logic rst;
  logic rd_en;
  logic wr_valid;
  logic [FLIT_W-1:0] wr_flit;
  logic [7:0] free;
  logic rd_valid;
  logic [FLIT_W-1:0] rd_flit;
  logic rd_pop;
  logic wake;

  cmd_queue u_dut (
    .clk(clk),
    .rst(rst),
    .rd_en(rd_en),
    .wr_valid(wr_valid),
    .wr_flit(wr_flit),
    .free(free),
    .rd_valid(rd_valid),
    .rd_flit(rd_flit),
    .rd_pop(rd_pop),
    .wake(wake)
  );

  always #5 clk = ~clk;

  // REFERENCE QUEUE
  logic [FLIT_W-1:0] expected [$];
  int errors = 0;
  int pops = 0;
  int write_chance = 50;
  int pop_chance = 50;
  bit reader_on = 1'b1;

  always @(posedge clk) begin
    if (!rst) begin
      if (rd_valid && !rd_en) begin
        $error("rd_valid while rd_en is low");
        errors++;
      end
      if (rd_valid && rd_pop) begin
        if (expected.size() == 0 || rd_flit != expected[0]) begin
          $error("popped %h, expected %h", rd_flit, expected.size() ? expected[0] : 'x);
          errors++;
        end else begin
          void'(expected.pop_front());
        end
        pops++;
      end
      if (wr_valid) begin
        expected.push_back(wr_flit);
      end
    end
  end

  // STIMULUS
  always @(negedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
      rd_pop <= 1'b0;
      rd_en <= 1'b1;
    end else begin
      if (free != 0 && $urandom_range(99) < write_chance) begin
        wr_valid <= 1'b1;
        wr_flit <= {$urandom, $urandom};
      end else begin
        wr_valid <= 1'b0;
      end
      rd_pop <= reader_on && $urandom_range(99) < pop_chance;
      rd_en <= (reader_on && pop_chance < 100) ? ($urandom_range(9) != 0) : 1'b1;
    end
  end

  initial begin
    rst = 1'b1;
    repeat (4) @(posedge clk);
    rst = 1'b0;

    // RANDOM TRAFFIC
    repeat (3000) @(posedge clk);

    // FILL TO THE CREDIT LIMIT
    reader_on = 1'b0;
    write_chance = 100;
    repeat (200) @(posedge clk);
    if (free != 0 || expected.size() != 128) begin
      $error("full queue: free %0d, held %0d", free, expected.size());
      errors++;
    end

    // THROUGHPUT
    reader_on = 1'b1;
    pop_chance = 100;
    write_chance = 100;
    repeat (20) @(posedge clk);
    pops = 0;
    repeat (500) @(posedge clk);
    if (pops < 490) begin
      $error("throughput %0d flits in 500 cycles", pops);
      errors++;
    end

    // DRAIN AND WAKE
    write_chance = 0;
    repeat (300) @(posedge clk);
    @(negedge clk);
    if (expected.size() != 0 || wake || free != 128) begin
      $error("drained queue: held %0d, wake %0d, free %0d", expected.size(), wake, free);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS cmd_queue_tb");
    end else begin
      $error("FAIL cmd_queue_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
