// Reference row bank

module ref_row_bank #(
  parameter int ROWS = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         write,
  input  logic [2:0]   write_slot,
  input  logic [191:0] write_data,
  input  logic [2:0]   read_slot,
  input  logic [ROWS-1:0] read,
  output logic [191:0] row [ROWS]
);

  logic [191:0] slot_data [5];
  logic [4:0]   slot_clk;
  logic [4:0]   read_select [ROWS];
  logic [191:0] selected [ROWS];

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

    assign slot_data[s] = value;
  end

  // Broadcast rows
  for (genvar k = 0; k < ROWS; k++) begin : g_row
    logic row_clk;

    // Rotate the first slot by k
    always_comb begin
      read_select[k] = '0;
      for (int s = 0; s < 5; s++) begin
        if (read_slot == 3'((s + 5 - k % 5) % 5)) begin
          read_select[k][s] = 1'b1;
        end
      end
    end

    always_comb begin
      selected[k] = '0;
      for (int s = 0; s < 5; s++) begin
        selected[k] = selected[k] | (slot_data[s] & {192{read_select[k][s]}});
      end
    end

    clock_gate u_row_gate (
      .clk     (clk),
      .enable  (read[k]),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (row_clk)
    );

    logic [191:0] value;

    always_ff @(posedge row_clk) begin
      value <= selected[k];
    end

    assign row[k] = value;
  end

endmodule
