// Round-robin arbiter that starts its search just after the last winner.
module crossbar_arbiter #(
  parameter int WIDTH = 20
) (
  input  logic clk,
  input  logic rst,
  input  logic [WIDTH-1:0] request,
  output logic grant_valid,
  output logic [WIDTH-1:0] grant_hot
);

  logic [WIDTH-1:0] priority_mask;   // requesters after the last winner
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] request_first;

  // LOWEST SET BIT
  // Both searches run in parallel, so the wrap-around costs one mux level.
  assign masked = request & priority_mask;
  assign masked_first = masked & ~(masked - WIDTH'(1));
  assign request_first = request & ~(request - WIDTH'(1));
  assign grant_hot = (|masked) ? masked_first : request_first;
  assign grant_valid = |request;

  // PRIORITY POINTER
  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
    end else if (grant_valid) begin
      priority_mask <= ~(grant_hot | (grant_hot - WIDTH'(1)));
    end
  end

endmodule
