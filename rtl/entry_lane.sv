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
  logic [11:0] product_low;
  logic [11:0] product_middle;
  logic [10:0] product_high;
  logic [8:0]  weight_m1;
  logic [18:0] product;
  logic [8:0]  weight_m2;
  logic [38:0] entry_old;
  logic [38:0] entry_new;

  clock_gate u_lane_gate (
    .clk     (clk),
    .enable  (active),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (lane_gclk)
  );

  // Weight times four bits of the pair sum
  // The masked rows are summed in one expression, which synthesis builds as one carry-save tree. A weight is at
  // most 256, so bit 8 is set only when the low bits are zero and enters by an OR rather than through the tree.
  function automatic logic [11:0] partial(input logic [8:0] multiplicand, input logic [3:0] bits);
    logic [3:0][11:0] row;
    for (int i = 0; i < 4; i++) begin
      row[i] = {12{bits[i]}} & (12'(multiplicand[7:0]) << i);
    end
    return (row[0] + row[1] + row[2] + row[3]) | ({bits, 8'b0} & {12{multiplicand[8]}});
  endfunction

  // Split the multiply over two stages, three partial products and then their sum
  always_ff @(posedge lane_gclk) begin
    product_low <= partial(weight_q, pair_q[3:0]);
    product_middle <= partial(weight_q, pair_q[7:4]);
    product_high <= 11'(partial(weight_q, {1'b0, pair_q[10:8]}));
    weight_m1 <= weight_q;
  end

  always_ff @(posedge lane_gclk) begin
    product <= 19'(product_low) + {3'b0, product_middle, 4'b0} + {product_high, 8'b0};
    weight_m2 <= weight_m1;
    entry_old <= first ? 39'd0 : bank_rdata;
  end

  // Add the weighted pair to the entry
  always_ff @(posedge lane_gclk) begin
    entry_new[24:0] <= entry_old[24:0] + 25'(product);
    entry_new[38:25] <= entry_old[38:25] + 14'(weight_m2);
  end

  assign bank_wdata = entry_new;

endmodule
