// Reset synchronizer with asynchronous assertion and two-stage release.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic meta;
  logic released;

  // ASYNCHRONOUS ASSERT, SYNCHRONOUS RELEASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // Scan mode holds the domain out of reset so that shift is not disturbed.
  assign rst = scan_mode ? 1'b0 : ~released;

endmodule
