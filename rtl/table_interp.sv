// Segmented table with linear interpolation

module table_interp (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  input  logic             load_segment,
  input  logic             load_value,
  input  logic [11:0]      x,
  input  logic [16:0][8:0] nodes,
  output logic [8:0]       value
);

  logic               segment_clk;
  logic               value_clk;

  logic [3:0]         segment;
  logic [8:0]         low_node;
  logic [8:0]         high_node;
  logic [8:0]         base;
  logic signed [9:0]  slope;
  logic [7:0]         fraction;
  logic signed [18:0] interpolated;

  // Look up the segment
  assign segment = x[11:8];

  assign low_node  = nodes[segment];
  assign high_node = nodes[5'(segment) + 5'd1];

  clock_gate u_segment_gate (
    .clk     (clk),
    .enable  (load_segment),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    base     <= low_node;
    slope    <= $signed({1'b0, high_node}) - $signed({1'b0, low_node});
    fraction <= x[7:0];
  end

  // Interpolate, rounding half up
  assign interpolated = $signed({2'b00, base, 8'h80}) + slope * $signed({1'b0, fraction});

  clock_gate u_value_gate (
    .clk     (clk),
    .enable  (load_value),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value <= interpolated[16:8];
  end

endmodule
