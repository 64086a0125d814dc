// Reference row bank

module ref_row_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         write,
  input  logic [2:0]   write_slot,
  input  logic [191:0] write_data,
  output logic [191:0] slot_row [5]
);

  logic [4:0] slot_clk;

  // Slots
  for (genvar s = 0; s < 5; s++) begin : g_slot
    clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (write && write_slot == 3'(s)),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (slot_clk[s])
    );

    logic [191:0] value;

    always_ff @(posedge slot_clk[s]) begin
      value <= write_data;
    end

    assign slot_row[s] = value;
  end

endmodule
