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
  logic [WIDTH-1:0] masked_through;  // bits up to and including the lowest set bit
  logic [WIDTH-1:0] request_through;
  logic [WIDTH-1:0] through;

  // LOWEST SET BIT
  // Both searches run in parallel, and the next mask comes from the same prefix as the grant, so the
  // wrap-around costs one mux level and the pointer update none.
  assign masked = request & priority_mask;
  assign masked_through = masked ^ (masked - WIDTH'(1));
  assign request_through = request ^ (request - WIDTH'(1));
  assign through = (|masked) ? masked_through : request_through;
  assign grant_hot = ((|masked) ? masked : request) & through & ~(through >> 1);
  assign grant_valid = |request;

  // PRIORITY POINTER
  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
    end else if (grant_valid) begin
      priority_mask <= ~through;
    end
  end

endmodule
