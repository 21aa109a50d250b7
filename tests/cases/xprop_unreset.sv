module xprop_unreset (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic valid,
  output logic [7:0] data
);

  logic [7:0] count;

  // Request flag without a reset, so valid stays unknown after reset
  always_ff @(posedge clk) begin
    valid <= valid | request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (request) begin
      count <= count + 8'd1;
    end
  end

  assign data = count;

endmodule
