// Configuration and status registers

module registers (
  input  logic             clk,
  input  logic             rst,
  input  logic             hs_rst,
  input  logic             test_en,
  input  logic             req,
  input  logic [9:0]       addr,
  input  logic             write,
  input  logic [31:0]      wdata,
  input  logic [3:0]       strb,
  output logic             ack,
  output logic             err,
  output logic [31:0]      rdata,
  output logic             enable,
  output logic [15:0]      noise_gain,
  output logic [15:0]      robust_gain,
  output logic [16:0][8:0] ttile,
  output logic [16:0][8:0] trob,
  input  logic             busy,
  input  logic             tile_open,
  input  logic             drop_pulse,
  input  logic [3:0]       drop_cause,
  input  logic             incomplete_pulse,
  input  logic             tile_sent,
  output logic             irq
);

  localparam int NODES = 17;

  // Word addresses
  localparam logic [9:0] CTRL_WORD        = 10'h000;
  localparam logic [9:0] STATUS_WORD      = 10'h001;
  localparam logic [9:0] DROP_COUNT_WORD  = 10'h002;
  localparam logic [9:0] TILE_COUNT_WORD  = 10'h003;
  localparam logic [9:0] NOISE_GAIN_WORD  = 10'h004;
  localparam logic [9:0] ROBUST_GAIN_WORD = 10'h005;
  localparam logic [4:0] TTILE_PAGE       = 5'h02;
  localparam logic [4:0] TROB_PAGE        = 5'h03;

  logic             request_seen;
  logic             capture;
  logic             pending;
  logic             handshake_clk;

  logic [9:0]       access_addr;
  logic             access_write;
  logic [31:0]      access_wdata;
  logic [3:0]       access_strb;
  logic             access_in_reset;

  logic [4:0]       node_index;
  logic             hit_ctrl;
  logic             hit_status;
  logic             hit_drop_count;
  logic             hit_tile_count;
  logic             hit_noise_gain;
  logic             hit_robust_gain;
  logic             hit_ttile;
  logic             hit_trob;
  logic             hit_config;
  logic             mapped;
  logic             node_too_large;
  logic             write_refused;
  logic             access_error;
  logic             write_done;

  logic             ctrl_write;
  logic             status_write;
  logic             drop_count_write;
  logic             noise_gain_write;
  logic             robust_gain_write;
  logic             ttile_write;
  logic             trob_write;

  logic             irq_enable;
  logic             status_busy;
  logic [4:0]       sticky;
  logic [4:0]       sticky_set;
  logic [4:0]       sticky_clear;
  logic [15:0]      drop_count;
  logic [15:0]      tile_count;
  logic [31:0]      read_value;

  logic             ctrl_clk;
  logic             gain_clk;
  logic             status_clk;

  // Request synchronizer
  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .rst (hs_rst),
    .d   (req),
    .q   (request_seen)
  );

  // Handshake
  assign capture = request_seen & ~pending & ~ack;

  clock_gate u_handshake_gate (
    .clk     (clk),
    .enable  (request_seen | pending | ack),
    .rst     (hs_rst),
    .test_en (test_en),
    .gclk    (handshake_clk)
  );

  // Take the bridge's held access once the request is seen
  always_ff @(posedge handshake_clk) begin
    if (capture) begin
      access_addr     <= addr;
      access_write    <= write;
      access_wdata    <= wdata;
      access_strb     <= strb;
      access_in_reset <= rst;
    end
  end

  always_ff @(posedge handshake_clk) begin
    if (hs_rst) begin
      pending <= 1'b0;
      ack     <= 1'b0;
      err     <= 1'b0;
      rdata   <= '0;
    end else begin
      if (capture) begin
        pending <= 1'b1;
      end

      if (pending) begin
        pending <= 1'b0;
        ack     <= 1'b1;
        err     <= access_error;
        rdata   <= access_error ? '0 : read_value;
      end

      if (ack && !request_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // Address decode
  assign node_index      = access_addr[4:0];
  assign hit_ctrl        = access_addr == CTRL_WORD;
  assign hit_status      = access_addr == STATUS_WORD;
  assign hit_drop_count  = access_addr == DROP_COUNT_WORD;
  assign hit_tile_count  = access_addr == TILE_COUNT_WORD;
  assign hit_noise_gain  = access_addr == NOISE_GAIN_WORD;
  assign hit_robust_gain = access_addr == ROBUST_GAIN_WORD;
  assign hit_ttile       = access_addr[9:5] == TTILE_PAGE && node_index < 5'(NODES);
  assign hit_trob        = access_addr[9:5] == TROB_PAGE && node_index < 5'(NODES);
  assign hit_config      = hit_noise_gain | hit_robust_gain | hit_ttile | hit_trob;
  assign mapped          = hit_ctrl | hit_status | hit_drop_count | hit_tile_count | hit_config;

  // Access errors
  assign status_busy    = busy | tile_open;
  assign node_too_large = (hit_ttile | hit_trob) && access_wdata > 32'd256;
  assign write_refused  = access_strb != 4'hF
                        | hit_tile_count
                        | hit_config & (enable | status_busy)
                        | node_too_large;
  assign access_error   = access_in_reset | ~mapped | access_write & write_refused;

  // Write strobes
  assign write_done        = pending & access_write & ~access_error;
  assign ctrl_write        = write_done & hit_ctrl;
  assign status_write      = write_done & hit_status;
  assign drop_count_write  = write_done & hit_drop_count;
  assign noise_gain_write  = write_done & hit_noise_gain;
  assign robust_gain_write = write_done & hit_robust_gain;
  assign ttile_write       = write_done & hit_ttile;
  assign trob_write        = write_done & hit_trob;

  // Read mux
  // The address hits are exclusive, so the words are ORed in parallel. A chain of overriding selects maps to
  // a chain of gates as deep as the register map, which misses the period once wires are in.
  always_comb begin
    read_value = '0;
    read_value[1:0]  |= {2{hit_ctrl}} & {irq_enable, enable};
    read_value[8:4]  |= {5{hit_status}} & sticky;
    read_value[1:0]  |= {2{hit_status}} & {tile_open, status_busy};
    read_value[15:0] |= {16{hit_drop_count}} & drop_count;
    read_value[15:0] |= {16{hit_tile_count}} & tile_count;
    read_value[15:0] |= {16{hit_noise_gain}} & noise_gain;
    read_value[15:0] |= {16{hit_robust_gain}} & robust_gain;

    for (int i = 0; i < NODES; i++) begin
      read_value[8:0] |= {9{hit_ttile && node_index == 5'(i)}} & ttile[i];
      read_value[8:0] |= {9{hit_trob && node_index == 5'(i)}} & trob[i];
    end
  end

  // Control register
  clock_gate u_ctrl_gate (
    .clk     (clk),
    .enable  (ctrl_write),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      enable     <= 1'b0;
      irq_enable <= 1'b0;
    end else if (ctrl_write) begin
      enable     <= access_wdata[0];
      irq_enable <= access_wdata[1];
    end
  end

  // Gains
  clock_gate u_gain_gate (
    .clk     (clk),
    .enable  (noise_gain_write | robust_gain_write),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (rst) begin
      noise_gain  <= 16'h0100;
      robust_gain <= 16'h0100;
    end else begin
      if (noise_gain_write) begin
        noise_gain <= access_wdata[15:0];
      end

      if (robust_gain_write) begin
        robust_gain <= access_wdata[15:0];
      end
    end
  end

  // Table nodes, one gate for each
  // Every node is a register group of its own, so a write loads its nine flops without a hold select.
  for (genvar i = 0; i < NODES; i++) begin : g_node
    logic ttile_node_clk;
    logic trob_node_clk;

    clock_gate u_ttile_gate (
      .clk     (clk),
      .enable  (ttile_write & (node_index == 5'(i))),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (ttile_node_clk)
    );

    clock_gate u_trob_gate (
      .clk     (clk),
      .enable  (trob_write & (node_index == 5'(i))),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (trob_node_clk)
    );

    always_ff @(posedge ttile_node_clk) begin
      if (rst) begin
        ttile[i] <= 9'(256 - 16 * i);
      end else begin
        ttile[i] <= access_wdata[8:0];
      end
    end

    always_ff @(posedge trob_node_clk) begin
      if (rst) begin
        trob[i] <= 9'(256 - 16 * i);
      end else begin
        trob[i] <= access_wdata[8:0];
      end
    end
  end

  // Status and counters
  assign sticky_set   = {incomplete_pulse, drop_cause & {4{drop_pulse}}};
  assign sticky_clear = status_write ? access_wdata[8:4] : 5'b0;

  clock_gate u_status_gate (
    .clk     (clk),
    .enable  (drop_pulse | incomplete_pulse | tile_sent | status_write | drop_count_write),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst) begin
      sticky     <= '0;
      drop_count <= '0;
      tile_count <= '0;
    end else begin
      // Let a new event win over a clear in the same cycle
      sticky <= (sticky & ~sticky_clear) | sticky_set;

      if (drop_count_write) begin
        drop_count <= {15'b0, drop_pulse};
      end else if (drop_pulse && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end

      if (tile_sent) begin
        tile_count <= tile_count + 16'd1;
      end
    end
  end

  // Interrupt
  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable & |sticky;
    end
  end

endmodule
