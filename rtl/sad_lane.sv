// SAD lane

module sad_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         item_valid,
  input  logic [191:0] luma_operand,
  input  logic [191:0] ref_operand,
  output logic         sum_valid,
  output logic [15:0]  sum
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
  logic [11:0] difference [16];
  logic [13:0] partial [4];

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

  always_ff @(posedge difference_clk) begin
    for (int c = 0; c < 16; c++) begin
      if (luma_sample[c] >= ref_sample[c]) begin
        difference[c] <= luma_sample[c] - ref_sample[c];
      end else begin
        difference[c] <= ref_sample[c] - luma_sample[c];
      end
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

  always_ff @(posedge partial_clk) begin
    for (int q = 0; q < 4; q++) begin
      partial[q] <= 14'(difference[4*q]) + 14'(difference[4*q+1])
                  + 14'(difference[4*q+2]) + 14'(difference[4*q+3]);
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

  always_ff @(posedge sum_clk) begin
    sum <= 16'(partial[0]) + 16'(partial[1]) + 16'(partial[2]) + 16'(partial[3]);
  end

endmodule
