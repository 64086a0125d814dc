// Window column alignment

module column_align (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_en,
  input  logic            shift,
  input  logic [99:0]     word,
  input  logic [2:0]      select,
  output logic [7:0][9:0] group
);

  // Hold the previous word and the upper six samples of the one before
  logic             shift_gclk;
  logic [9:0][9:0]  word_previous;
  logic [5:0][9:0]  word_older;

  clock_gate u_shift_gate (
    .clk     (clk),
    .enable  (shift),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (shift_gclk)
  );

  always_ff @(posedge shift_gclk) begin
    word_previous <= word;
    word_older <= word_previous[9:4];
  end

  // Window of 22 samples, columns 4 to 25 of three words
  logic [21:0][9:0] window;

  assign window = {word[59:0], word_previous, word_older};

  // Pick eight samples from an even start
  for (genvar n = 0; n < 8; n++) begin : g_sample
    always_comb begin
      group[n] = window[n];
      for (int k = 0; k < 8; k++) begin
        if (select == 3'(k)) begin
          group[n] = window[2 * k + n];
        end
      end
    end
  end

endmodule
