// Tile and pair weights

module weight_unit (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,

  input  logic [15:0]      noise_gain,
  input  logic [15:0]      robust_gain,
  input  logic [16:0][8:0] ttile,
  input  logic [16:0][8:0] trob,

  input  logic             match_valid,
  input  logic [4:0]       match_d,
  input  logic [19:0]      match_sad,

  output logic             wt_valid,
  output logic [4:0]       wt_d,
  output logic [8:0]       wt_value,
  input  logic             wt_pop,

  input  logic             rob_valid,
  input  logic [8:0]       rob_wt,
  input  logic [3:0][10:0] rob_diff,
  output logic             pw_valid,
  output logic [3:0][8:0]  pw,

  output logic             busy
);

  // Tile weight path
  logic [3:0]  step_valid;
  logic        level_valid;
  logic        segment_valid;
  logic        tile_valid;
  logic        product_clk;
  logic        step_clk;
  logic        level_clk;
  logic        segment_clk;
  logic        tile_clk;
  logic [19:0] sad_held;
  logic [3:0]  gain_digit;
  logic [23:0] step_sum;
  logic [19:0] partial;
  logic [11:0] level;
  logic [4:0]  product_d;
  logic [4:0]  level_d;
  logic [4:0]  segment_d;
  logic [4:0]  tile_d;
  logic [8:0]  tile_weight;

  // Result queue
  logic [1:0]  queue_count;
  logic        queue_head;
  logic        queue_tail;
  logic        queue_push;
  logic        queue_pop;
  logic [4:0]  entry_d [2];
  logic [8:0]  entry_value [2];
  logic [1:0]  entry_clk;

  // Robustness path
  logic             difference_valid;
  logic             factor_segment_valid;
  logic             factor_valid;
  logic             difference_clk;
  logic             factor_segment_clk;
  logic             factor_clk;
  logic             output_clk;
  logic [17:0]      gain_3;
  logic [18:0]      gain_5;
  logic [18:0]      gain_7;
  logic [7:0][18:0] gain_multiple;
  logic [26:0]      robust_product [4];
  logic [11:0]      robust_level [4];
  logic [8:0]       factor [4];
  logic [8:0]       difference_wt;
  logic [8:0]       factor_segment_wt;
  logic [8:0]       factor_wt;
  logic [17:0]      pair_product [4];

  // Stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid           <= '0;
      level_valid          <= 1'b0;
      segment_valid        <= 1'b0;
      tile_valid           <= 1'b0;
      difference_valid     <= 1'b0;
      factor_segment_valid <= 1'b0;
      factor_valid         <= 1'b0;
      pw_valid             <= 1'b0;
    end else begin
      step_valid           <= {step_valid[2:0], match_valid};
      level_valid          <= step_valid[3];
      segment_valid        <= level_valid;
      tile_valid           <= segment_valid;
      difference_valid     <= rob_valid;
      factor_segment_valid <= difference_valid;
      factor_valid         <= factor_segment_valid;
      pw_valid             <= factor_valid;
    end
  end

  // Hold the SAD and seed the sum with the rounding constant
  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (match_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    sad_held  <= match_sad;
    product_d <= match_d;
  end

  // Multiply by one gain nibble a cycle, lowest first
  // Each step keeps the sum above its four lowest bits, which later steps cannot change, so the fourth sum is
  // rhu(SADmin * NOISE_GAIN / 2^12) itself. The nibble of each step is registered a cycle ahead, so that the
  // product starts from a local register rather than from the gain register across the block.
  assign step_sum = 24'(partial) + sad_held * gain_digit;

  clock_gate u_step_gate (
    .clk     (clk),
    .enable  (match_valid || step_valid[2:0] != '0),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk) begin
    partial <= match_valid ? 20'd2048 : step_sum[23:4];

    if (match_valid) begin
      gain_digit <= noise_gain[3:0];
    end else if (step_valid[0]) begin
      gain_digit <= noise_gain[7:4];
    end else if (step_valid[1]) begin
      gain_digit <= noise_gain[11:8];
    end else begin
      gain_digit <= noise_gain[15:12];
    end
  end

  // Saturate the level at 4095
  clock_gate u_level_gate (
    .clk     (clk),
    .enable  (step_valid[3]),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (level_clk)
  );

  always_ff @(posedge level_clk) begin
    level   <= step_sum[23:12] != '0 ? 12'hFFF : step_sum[11:0];
    level_d <= product_d;
  end

  // Tile weight lookup
  table_interp u_tile_table (
    .clk          (clk),
    .rst          (rst),
    .test_en      (test_en),
    .load_segment (level_valid),
    .load_value   (segment_valid),
    .x            (level),
    .nodes        (ttile),
    .value        (tile_weight)
  );

  clock_gate u_segment_gate (
    .clk     (clk),
    .enable  (level_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    segment_d <= level_d;
  end

  clock_gate u_tile_gate (
    .clk     (clk),
    .enable  (segment_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_d <= segment_d;
  end

  // Result queue
  assign queue_push = tile_valid;
  assign queue_pop  = wt_pop && queue_count != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_tail <= ~queue_tail;
      end

      if (queue_pop) begin
        queue_head <= ~queue_head;
      end

      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [4:0] d_value;
    logic [8:0] weight_value;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (queue_push && queue_tail == 1'(e)),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      if (rst) begin
        d_value      <= '0;
        weight_value <= '0;
      end else begin
        d_value      <= tile_d;
        weight_value <= tile_weight;
      end
    end

    assign entry_d[e]     = d_value;
    assign entry_value[e] = weight_value;
  end

  assign wt_valid = queue_count != 2'd0;
  assign wt_d     = entry_d[queue_head];
  assign wt_value = entry_value[queue_head];

  // Robustness products: rhu(|p - pref| * ROBUST_GAIN / 2^8)
  clock_gate u_difference_gate (
    .clk     (clk),
    .enable  (rob_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (difference_clk)
  );

  // Load the odd gain multiples with each match result
  // The gains change only while the block is idle, and every window is matched before its pairs arrive, so the
  // multiples are current whenever pairs are weighted.
  always_ff @(posedge product_clk) begin
    gain_3 <= 18'(robust_gain) + 18'({robust_gain, 1'b0});
    gain_5 <= 19'(robust_gain) + 19'({robust_gain, 2'b0});
    gain_7 <= 19'({robust_gain, 3'b0}) - 19'(robust_gain);
  end

  // Multiply three bits of the difference at a time by a multiple of the gain
  assign gain_multiple[0] = '0;
  assign gain_multiple[1] = 19'(robust_gain);
  assign gain_multiple[2] = 19'({robust_gain, 1'b0});
  assign gain_multiple[3] = 19'(gain_3);
  assign gain_multiple[4] = 19'({robust_gain, 2'b0});
  assign gain_multiple[5] = gain_5;
  assign gain_multiple[6] = {gain_3, 1'b0};
  assign gain_multiple[7] = gain_7;

  for (genvar j = 0; j < 4; j++) begin : g_product
    always_ff @(posedge difference_clk) begin
      robust_product[j] <= 27'd128
                         + 27'(gain_multiple[rob_diff[j][2:0]])
                         + (27'(gain_multiple[rob_diff[j][5:3]]) << 3)
                         + (27'(gain_multiple[rob_diff[j][8:6]]) << 6)
                         + (27'(gain_multiple[{1'b0, rob_diff[j][10:9]}]) << 9);
    end
  end

  always_ff @(posedge difference_clk) begin
    difference_wt <= rob_wt;
  end

  // Robustness lookups
  for (genvar j = 0; j < 4; j++) begin : g_robust
    assign robust_level[j] = robust_product[j][26:20] != '0 ? 12'hFFF : robust_product[j][19:8];

    table_interp u_robust_table (
      .clk          (clk),
      .rst          (rst),
      .test_en      (test_en),
      .load_segment (difference_valid),
      .load_value   (factor_segment_valid),
      .x            (robust_level[j]),
      .nodes        (trob),
      .value        (factor[j])
    );
  end

  clock_gate u_factor_segment_gate (
    .clk     (clk),
    .enable  (difference_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (factor_segment_clk)
  );

  always_ff @(posedge factor_segment_clk) begin
    factor_segment_wt <= difference_wt;
  end

  clock_gate u_factor_gate (
    .clk     (clk),
    .enable  (factor_segment_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    factor_wt <= factor_segment_wt;
  end

  // Pair weights: rhu(Wt * R / 2^8)
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      pair_product[j] = factor_wt * factor[j] + 18'd128;
    end
  end

  clock_gate u_output_gate (
    .clk     (clk),
    .enable  (factor_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    for (int j = 0; j < 4; j++) begin
      pw[j] <= pair_product[j][16:8];
    end
  end

  assign busy = step_valid != '0 || level_valid || segment_valid || tile_valid || wt_valid
             || difference_valid || factor_segment_valid || factor_valid || pw_valid;

  // Checks
  always @(posedge clk) begin
    if (~rst & match_valid) begin
      assert (step_valid == '0);
    end
  end

endmodule
