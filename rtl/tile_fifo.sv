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

  // Eight slots of two beats, written a slot at a time and read a beat at a time
  wire [15:0][77:0] beats;
  logic [2:0]       write_slot;
  logic [3:0]       read_beat;
  logic [4:0]       count;

  for (genvar i = 0; i < 8; i++) begin : g_slot
    logic             slot_gclk;
    logic [1:0][77:0] slot;

    clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (push & (write_slot == 3'(i))),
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

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      read_beat <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_slot <= write_slot + 3'd1;
      end
      if (pop) begin
        read_beat <= read_beat + 4'd1;
      end
      count <= count + (push ? 5'd2 : 5'd0) - 5'(pop);
    end
  end

  assign pop_data = beats[read_beat];
  assign empty = count == 5'd0;

  // Checks
  always @(posedge clk) begin
    if (~rst & push) begin
      assert (count <= 5'd14 + 5'(pop));
    end
    if (~rst & pop) begin
      assert (~empty);
    end
  end

endmodule
