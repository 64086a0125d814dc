// Best displacement search

module sad_search (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        fold,
  input  logic [4:0]  fold_select,
  input  logic        finish,
  input  logic [19:0] sad [25],
  output logic        match_valid,
  output logic [4:0]  match_d,
  output logic [19:0] match_sad,
  output logic        busy
);

  localparam logic [4:0] NO_MOTION = 5'd12;

  logic        candidate_valid;
  logic        pair_valid;
  logic        triple_valid;
  logic        group_valid;
  logic        candidate_finish;
  logic        pair_finish;
  logic        triple_finish;
  logic        group_finish;
  logic        minimum_finish;

  logic        candidate_clk;
  logic        pair_clk;
  logic        triple_clk;
  logic        group_clk;
  logic        minimum_clk;
  logic        center_clk;
  logic        result_clk;

  logic [2:0]  fold_index;
  logic [19:0] selected [5];
  logic [19:0] candidate [5];
  logic [2:0]  candidate_group;

  logic        take_first_right;
  logic        take_last_right;
  logic [19:0] first_pair;
  logic        first_pair_index;
  logic [19:0] middle;
  logic [19:0] last_pair;
  logic        last_pair_index;
  logic [2:0]  pair_group;

  logic        take_middle;
  logic [19:0] first_triple;
  logic [1:0]  first_triple_index;
  logic [19:0] second_pair;
  logic        second_pair_index;
  logic [2:0]  triple_group;

  logic        take_second;
  logic [19:0] group_minimum;
  logic [2:0]  group_position;
  logic [2:0]  group_index;

  logic        replace;
  logic [19:0] running_minimum;
  logic [4:0]  running_d;
  logic [19:0] center_sad;

  // Stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid  <= 1'b0;
      pair_valid       <= 1'b0;
      triple_valid     <= 1'b0;
      group_valid      <= 1'b0;
      candidate_finish <= 1'b0;
      pair_finish      <= 1'b0;
      triple_finish    <= 1'b0;
      group_finish     <= 1'b0;
      minimum_finish   <= 1'b0;
      match_valid      <= 1'b0;
    end else begin
      candidate_valid  <= fold;
      pair_valid       <= candidate_valid;
      triple_valid     <= pair_valid;
      group_valid      <= triple_valid;
      candidate_finish <= finish;
      pair_finish      <= candidate_finish;
      triple_finish    <= pair_finish;
      group_finish     <= triple_finish;
      minimum_finish   <= group_finish;
      match_valid      <= minimum_finish;
    end
  end

  // Take the folded group
  always_comb begin
    fold_index = '0;
    for (int g = 1; g < 5; g++) begin
      if (fold_select[g]) begin
        fold_index = 3'(g);
      end
    end

    for (int x = 0; x < 5; x++) begin
      selected[x] = '0;
      for (int g = 0; g < 5; g++) begin
        selected[x] = selected[x] | (sad[5*g + x] & {20{fold_select[g]}});
      end
    end
  end

  clock_gate u_candidate_gate (
    .clk     (clk),
    .enable  (fold),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    for (int x = 0; x < 5; x++) begin
      candidate[x] <= selected[x];
    end
    candidate_group <= fold_index;
  end

  // Keep SAD(0,0) for the tie rule
  clock_gate u_center_gate (
    .clk     (clk),
    .enable  (fold && fold_select[2]),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (center_clk)
  );

  always_ff @(posedge center_clk) begin
    if (rst) begin
      center_sad <= '0;
    end else begin
      center_sad <= sad[NO_MOTION];
    end
  end

  // Pair minima
  assign take_first_right = candidate[1] < candidate[0];
  assign take_last_right  = candidate[4] < candidate[3];

  clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (candidate_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    first_pair       <= take_first_right ? candidate[1] : candidate[0];
    first_pair_index <= take_first_right;
    middle           <= candidate[2];
    last_pair        <= take_last_right ? candidate[4] : candidate[3];
    last_pair_index  <= take_last_right;
    pair_group       <= candidate_group;
  end

  // Minimum of the first three
  assign take_middle = middle < first_pair;

  clock_gate u_triple_gate (
    .clk     (clk),
    .enable  (pair_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (triple_clk)
  );

  always_ff @(posedge triple_clk) begin
    first_triple       <= take_middle ? middle : first_pair;
    first_triple_index <= take_middle ? 2'd2 : {1'b0, first_pair_index};
    second_pair        <= last_pair;
    second_pair_index  <= last_pair_index;
    triple_group       <= pair_group;
  end

  // Group minimum, lowest index on a tie
  assign take_second = second_pair < first_triple;

  clock_gate u_group_gate (
    .clk     (clk),
    .enable  (triple_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_minimum  <= take_second ? second_pair : first_triple;
    group_position <= take_second ? 3'd3 + 3'(second_pair_index) : {1'b0, first_triple_index};
    group_index    <= triple_group;
  end

  // Running minimum over the groups in rising index order
  assign replace = group_index == 3'd0 || group_minimum < running_minimum;

  clock_gate u_minimum_gate (
    .clk     (clk),
    .enable  (group_valid && replace),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (minimum_clk)
  );

  always_ff @(posedge minimum_clk) begin
    if (rst) begin
      running_minimum <= '0;
      running_d       <= '0;
    end else begin
      running_minimum <= group_minimum;
      running_d       <= 5'(5 * group_index) + 5'(group_position);
    end
  end

  // Result, no motion wins a tie
  clock_gate u_result_gate (
    .clk     (clk),
    .enable  (minimum_finish),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      match_d   <= '0;
      match_sad <= '0;
    end else begin
      match_d   <= center_sad == running_minimum ? NO_MOTION : running_d;
      match_sad <= running_minimum;
    end
  end

  assign busy = candidate_valid | pair_valid | triple_valid | group_valid
              | candidate_finish | pair_finish | triple_finish | group_finish | minimum_finish;

endmodule
