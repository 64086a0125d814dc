// Tile stream output FIFO

module tile_fifo (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  input  logic             push,
  input  logic [1:0][77:0] push_data,
  input  logic             pop,
  output logic [77:0]      pop_data,
  output logic             empty
);

  // Six slots of two beats, written a slot at a time and read a beat at a time
  wire [11:0][77:0] beats;
  logic [5:0]       write_slot;
  logic [11:0]      read_beat;
  logic [3:0]       count;

  for (genvar i = 0; i < 6; i++) begin : g_slot
    logic             slot_gclk;
    logic [1:0][77:0] slot;

    clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (push & write_slot[i]),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      slot <= push_data;
    end

    assign beats[2 * i] = slot[0];
    assign beats[2 * i + 1] = slot[1];
  end

  // Rotate one-hot pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 6'd1;
      read_beat <= 12'd1;
      count <= '0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[4:0], write_slot[5]};
      end
      if (pop) begin
        read_beat <= {read_beat[10:0], read_beat[11]};
      end
      count <= count + (push ? 4'd2 : 4'd0) - 4'(pop);
    end
  end

  // Select the read beat by its pointer bit
  always_comb begin
    pop_data = '0;
    for (int i = 0; i < 12; i++) begin
      pop_data = pop_data | (beats[i] & {78{read_beat[i]}});
    end
  end

  assign empty = count == 4'd0;

  // Checks
  always @(posedge clk) begin
    if (~rst & push) begin
      assert (count <= 4'd10 + 4'(pop));
    end
    if (~rst & pop) begin
      assert (~empty);
    end
  end

endmodule
