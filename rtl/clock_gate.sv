// Integrated clock gate of the ASAP7 library behind one wrapper.
module clock_gate #(
  parameter int DRIVE = 1 // cell strength: 1, 2 or 4
) (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  if (DRIVE >= 4) begin : g_x4
    ICGx4_ASAP7_75t_R u_icg (
      .GCLK(gclk),
      .ENA(en),
      .SE(test_en),
      .CLK(clk)
    );
  end else if (DRIVE >= 2) begin : g_x2
    ICGx2_ASAP7_75t_R u_icg (
      .GCLK(gclk),
      .ENA(en),
      .SE(test_en),
      .CLK(clk)
    );
  end else begin : g_x1
    ICGx1_ASAP7_75t_R u_icg (
      .GCLK(gclk),
      .ENA(en),
      .SE(test_en),
      .CLK(clk)
    );
  end

endmodule
