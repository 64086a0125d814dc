// Clock gate wrapper

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic test_en,
  output logic gclk
);

  // Open the gate in reset so that gated registers see the reset
  ICGx4_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | rst),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
