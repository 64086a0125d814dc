// Accumulator entry lane

module entry_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        operand_load,
  input  logic [8:0]  weight,
  input  logic [10:0] pair_sum,
  input  logic        active,
  input  logic        first,
  input  logic [38:0] bank_rdata,
  output logic [38:0] bank_wdata
);

  // Operands, loaded only for a group of this lane
  logic        operand_gclk;
  logic [8:0]  weight_q;
  logic [10:0] pair_q;

  clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (operand_load),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (operand_gclk)
  );

  always_ff @(posedge operand_gclk) begin
    weight_q <= weight;
    pair_q <= pair_sum;
  end

  // Multiply, update and write registers of the lane
  logic        lane_gclk;
  logic [13:0] product_low;
  logic [12:0] product_high;
  logic [8:0]  weight_m1;
  logic [18:0] product;
  logic [8:0]  weight_m2;
  logic [38:0] entry_old;
  logic [24:0] sum_base;
  logic [13:0] total_base;
  logic [38:0] entry_new;

  clock_gate u_lane_gate (
    .clk     (clk),
    .enable  (active),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (lane_gclk)
  );

  // Split the multiply over two stages
  always_ff @(posedge lane_gclk) begin
    product_low <= 14'(weight_q) * 14'(pair_q[5:0]);
    product_high <= 13'(weight_q) * 13'(pair_q[10:6]);
    weight_m1 <= weight_q;
  end

  always_ff @(posedge lane_gclk) begin
    product <= 19'(product_low) + {product_high, 6'b0};
    weight_m2 <= weight_m1;
    entry_old <= bank_rdata;
  end

  // Load in place of adding on the first pair
  assign sum_base = first ? 25'd0 : entry_old[24:0];
  assign total_base = first ? 14'd0 : entry_old[38:25];

  always_ff @(posedge lane_gclk) begin
    entry_new[24:0] <= sum_base + 25'(product);
    entry_new[38:25] <= total_base + 14'(weight_m2);
  end

  assign bank_wdata = entry_new;

endmodule
