// SAD lane

module sad_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         item_valid,
  input  logic [191:0] luma_operand,
  input  logic [191:0] ref_operand,
  output logic         sum_valid,
  output logic [15:0]  sum,
  output logic         sum_carry
);

  logic        operand_valid;
  logic        difference_valid;
  logic        partial_valid;

  logic        operand_clk;
  logic        difference_clk;
  logic        partial_clk;
  logic        sum_clk;

  logic [11:0] luma_sample [16];
  logic [11:0] ref_sample [16];
  logic [12:0] signed_difference [16];
  logic [11:0] difference [16];
  logic [15:0] difference_sign;
  logic [11:0] quarter_sum1 [4];
  logic [12:0] quarter_carry1 [4];
  logic [12:0] quarter_sum2 [4];
  logic [13:0] quarter_carry2 [4];
  logic [13:0] partial [4];
  logic [3:0]  partial_carry;
  logic [13:0] lane_sum1;
  logic [14:0] lane_carry1;
  logic [14:0] lane_sum2;
  logic [15:0] lane_carry2;

  // Stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid    <= 1'b0;
      difference_valid <= 1'b0;
      partial_valid    <= 1'b0;
      sum_valid        <= 1'b0;
    end else begin
      operand_valid    <= item_valid;
      difference_valid <= operand_valid;
      partial_valid    <= difference_valid;
      sum_valid        <= partial_valid;
    end
  end

  // Operands
  clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (item_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int c = 0; c < 16; c++) begin
      luma_sample[c] <= luma_operand[12*c +: 12];
      ref_sample[c]  <= ref_operand[12*c +: 12];
    end
  end

  // Absolute differences
  clock_gate u_difference_gate (
    .clk     (clk),
    .enable  (operand_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (difference_clk)
  );

  // Keep a - b with its bits inverted when it is negative, and the sign beside
  // it. The +1 that completes the negation is added later in a free carry
  // slot, so each sample needs one subtractor only.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      signed_difference[c] = {1'b0, luma_sample[c]} - {1'b0, ref_sample[c]};
    end
  end

  always_ff @(posedge difference_clk) begin
    for (int c = 0; c < 16; c++) begin
      difference[c]      <= signed_difference[c][11:0] ^ {12{signed_difference[c][12]}};
      difference_sign[c] <= signed_difference[c][12];
    end
  end

  // Quarter sums
  clock_gate u_partial_gate (
    .clk     (clk),
    .enable  (difference_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (partial_clk)
  );

  // Reduce four magnitudes in two carry-save steps. Three signs fill the free
  // low bits of the two carry words and the adder's carry-in, and the fourth
  // goes on to the lane sum.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_sum1[q]   = difference[4*q] ^ difference[4*q+1] ^ difference[4*q+2];
      quarter_carry1[q] = {(difference[4*q] & difference[4*q+1]) | (difference[4*q] & difference[4*q+2])
                           | (difference[4*q+1] & difference[4*q+2]), difference_sign[4*q]};
      quarter_sum2[q]   = 13'(quarter_sum1[q]) ^ quarter_carry1[q] ^ 13'(difference[4*q+3]);
      quarter_carry2[q] = {(13'(quarter_sum1[q]) & quarter_carry1[q]) | (13'(quarter_sum1[q]) & 13'(difference[4*q+3]))
                           | (quarter_carry1[q] & 13'(difference[4*q+3])), difference_sign[4*q+1]};
    end
  end

  always_ff @(posedge partial_clk) begin
    for (int q = 0; q < 4; q++) begin
      partial[q]       <= 14'(({1'b0, quarter_sum2[q], 1'b1} + {quarter_carry2[q], difference_sign[4*q+2]}) >> 1);
      partial_carry[q] <= difference_sign[4*q+3];
    end
  end

  // Lane sum
  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (partial_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (sum_clk)
  );

  // Reduce the quarter sums the same way, passing the last sign to the SAD adder
  always_comb begin
    lane_sum1   = partial[0] ^ partial[1] ^ partial[2];
    lane_carry1 = {(partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2]), partial_carry[0]};
    lane_sum2   = 15'(lane_sum1) ^ lane_carry1 ^ 15'(partial[3]);
    lane_carry2 = {(15'(lane_sum1) & lane_carry1) | (15'(lane_sum1) & 15'(partial[3])) | (lane_carry1 & 15'(partial[3])),
                   partial_carry[1]};
  end

  always_ff @(posedge sum_clk) begin
    sum       <= 16'(({1'b0, lane_sum2, 1'b1} + {lane_carry2, partial_carry[2]}) >> 1);
    sum_carry <= partial_carry[3];
  end

endmodule
