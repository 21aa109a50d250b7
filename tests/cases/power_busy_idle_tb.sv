`timescale 1ns/1ps
module power_busy_idle_tb;

  logic core_clk;
  logic enable;
  logic [9:0] d;
  wire [9:0] q;

  clock_ungated dut (
    .core_clk(core_clk),
    .enable(enable),
    .d(d),
    .q(q)
  );

  initial core_clk = 1'b0;
  always #0.4705 core_clk = ~core_clk;

  initial begin
    enable = 1'b1;
    d = '0;
    repeat (20) @(negedge core_clk);
    $display("FIGURE sustained_start_ns %0.1f", $realtime);
    repeat (500) begin
      @(negedge core_clk);
      d = ~d;
    end
    $display("FIGURE sustained_end_ns %0.1f", $realtime);
    $display("FIGURE idle_start_ns %0.1f", $realtime);

    // Data keep toggling through the idle window
    repeat (500) begin
      @(negedge core_clk);
      d = ~d;
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    $finish;
  end

endmodule
