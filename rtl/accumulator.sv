// Weighted pair accumulator

module accumulator
  import dianthus_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,

  input  logic             end_valid,
  output logic             end_ready,
  input  end_t             end_desc,

  input  logic             wt_valid,
  input  logic [4:0]       wt_d,
  input  logic [8:0]       wt_value,
  output logic             wt_pop,

  output logic             rob_valid,
  output logic [8:0]       rob_wt,
  output logic [3:0][10:0] rob_diff,
  input  logic             pw_valid,
  input  logic [3:0][8:0]  pw,

  output logic             ws_rd,
  output logic             ws_buf,
  output logic [7:0]       ws_addr,
  input  logic [127:0]     ws_rdata,

  output logic             wbuf_release,
  output logic             wbuf_release_par,

  output logic             rr_ce,
  output logic             rr_we,
  output logic [7:0]       rr_addr,
  output logic [79:0]      rr_wdata,
  input  logic [79:0]      rr_rdata,

  output logic [3:0]       bank_wen,
  output logic [6:0]       bank_waddr,
  output logic [3:0][38:0] bank_wdata,
  output logic             bank_ren,
  output logic [6:0]       bank_raddr,
  input  logic [3:0][38:0] bank_rdata,

  output logic             close_valid,
  output logic             close_par,
  output logic [15:0]      close_tag,
  output logic [4:0]       close_frames,
  output logic             close_incomplete,
  input  logic             close_ready,
  input  logic [1:0]       drain_pending,
  input  logic             drain_cur_par,
  input  logic [5:0]       drain_addr,

  output logic             busy
);

  localparam logic [7:0] FlushSlot = 8'd128;
  localparam logic [7:0] LastReadSlot = 8'd127;
  localparam logic [8:0] FullWeight = 9'd256;

  typedef struct packed {
    logic       frame0;
    logic       tpar;
    logic [6:0] group;
  } token_t;

  // End queue
  wire end_t [3:0] queue;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic       queue_pop;
  end_t       head;

  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic entry_gclk;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (end_valid & (queue_write == 2'(i))),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (entry_gclk)
    );

    end_t entry;

    always_ff @(posedge entry_gclk) begin
      if (rst) begin
        entry <= '0;
      end else begin
        entry <= end_desc;
      end
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (end_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(end_valid) - 3'(queue_pop);
    end
  end

  assign head = queue[queue_read];

  // Ingest checks for room for two entries before a window starts
  assign end_ready = queue_count <= 3'd2;

  // Pass engine state
  logic       pass_active;
  logic [7:0] slot;
  logic [6:0] issue_group;
  logic       pass_frame0;
  logic       pass_tpar;
  logic       pass_wpar;
  logic [8:0] pass_weight;
  logic [2:0] pass_row_shift;
  logic [2:0] pass_column_shift;

  // Token pipeline state
  logic        t0_read;
  logic        t0_emit;
  logic        t0_buf;
  logic [7:0]  t0_addr;
  token_t      t0_token;
  logic [2:0]  t0_select;
  logic        t1_read;
  logic        t1_emit;
  token_t      t1_token;
  logic [2:0]  t1_select;
  logic [12:2] valid;
  wire token_t [8:2]      token;
  wire [8:3][3:0][10:0]   pair_delay;
  logic        pipe_empty;
  logic        pass_free;

  assign pass_free = ~pass_active & ~t0_read & ~t0_emit & ~t1_read & ~t1_emit & ~valid[2];
  assign pipe_empty = pass_free & ~(|valid);

  // Stall a frame-0 group whose entries the drain of the same parity has not read
  logic [5:0] issue_entry;
  logic       stall;
  logic       issue;
  logic       engine_release;

  assign issue_entry = {issue_group[6:4], issue_group[2], issue_group[1:0]};
  assign stall = pass_frame0 & (slot != 8'd0) & drain_pending[pass_tpar]
               & ~((drain_cur_par == pass_tpar) & (drain_addr > issue_entry));
  assign issue = pass_active & ~stall;
  assign engine_release = issue & (slot == LastReadSlot);

  // Sequencer
  typedef enum logic [2:0] {
    SeqIdle,
    SeqCloseBefore,
    SeqBody,
    SeqCloseAfter,
    SeqSend
  } seq_state_t;

  seq_state_t seq_state;
  logic       send_before;
  logic       body_done;
  logic       start_pass;
  logic       fsm_release;
  logic       release_waiting;
  logic       release_waiting_par;
  logic       resume_body;

  logic        open_par;
  logic [15:0] open_tag;
  logic [4:0]  open_frames;

  // Handle the head descriptor
  always_comb begin
    body_done = 1'b0;
    start_pass = 1'b0;
    fsm_release = 1'b0;
    wt_pop = 1'b0;
    if (seq_state == SeqBody) begin
      case (head.kind)
        END_FRAME0: begin
          if (pass_free) begin
            start_pass = 1'b1;
            body_done = 1'b1;
          end
        end
        END_MATCH: begin
          if (wt_valid & (wt_value == 9'd0) & ~release_waiting) begin
            wt_pop = 1'b1;
            fsm_release = 1'b1;
            body_done = 1'b1;
          end else if (wt_valid & (wt_value != 9'd0) & pass_free) begin
            wt_pop = 1'b1;
            start_pass = 1'b1;
            body_done = 1'b1;
          end
        end
        default: begin
          if ((~head.has_result | wt_valid) & ~release_waiting) begin
            wt_pop = head.has_result;
            fsm_release = 1'b1;
            body_done = 1'b1;
          end
        end
      endcase
    end
  end

  assign resume_body = send_before & (head.kind != END_CLOSE);
  assign queue_pop = body_done & ~head.close_after
                   | (seq_state == SeqSend) & close_ready & ~resume_body;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_state <= SeqIdle;
      send_before <= 1'b0;
      close_valid <= 1'b0;
      close_par <= 1'b0;
      close_tag <= '0;
      close_frames <= '0;
      close_incomplete <= 1'b0;
    end else begin
      case (seq_state)
        SeqIdle: begin
          if (queue_count != 3'd0) begin
            if (head.close_before | (head.kind == END_CLOSE)) begin
              seq_state <= SeqCloseBefore;
            end else begin
              seq_state <= SeqBody;
            end
          end
        end
        SeqCloseBefore: begin
          if (pipe_empty) begin
            close_valid <= 1'b1;
            close_par <= open_par;
            close_tag <= open_tag;
            close_frames <= open_frames;
            close_incomplete <= 1'b1;
            send_before <= 1'b1;
            seq_state <= SeqSend;
          end
        end
        SeqBody: begin
          if (body_done & head.close_after) begin
            seq_state <= SeqCloseAfter;
          end else if (body_done) begin
            seq_state <= SeqIdle;
          end
        end
        SeqCloseAfter: begin
          if (pipe_empty) begin
            close_valid <= 1'b1;
            close_par <= open_par;
            close_tag <= open_tag;
            close_frames <= open_frames;
            close_incomplete <= head.incomplete;
            send_before <= 1'b0;
            seq_state <= SeqSend;
          end
        end
        default: begin
          if (close_ready) begin
            close_valid <= 1'b0;
          end
          if (close_ready & resume_body) begin
            seq_state <= SeqBody;
          end else if (close_ready) begin
            seq_state <= SeqIdle;
          end
        end
      endcase
    end
  end

  // Open tile
  always_ff @(posedge clk) begin
    if (rst) begin
      open_par <= 1'b0;
      open_tag <= '0;
      open_frames <= '0;
    end else if (start_pass) begin
      if (head.kind == END_FRAME0) begin
        open_par <= head.tpar;
        open_tag <= head.tag;
        open_frames <= 5'd1;
      end else begin
        open_frames <= open_frames + 5'd1;
      end
    end
  end

  // Split the displacement index into row and column shifts
  logic [2:0] d_row;
  logic [2:0] d_column;

  always_comb begin
    d_row = 3'd4;
    for (int r = 3; r >= 0; r--) begin
      if (wt_d < 5'(5 * (r + 1))) begin
        d_row = 3'(r);
      end
    end
    d_column = 3'(wt_d - 5'(5 * d_row));
  end

  // Start a pass
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active <= 1'b0;
      slot <= '0;
      issue_group <= '0;
      pass_frame0 <= 1'b0;
      pass_tpar <= 1'b0;
      pass_wpar <= 1'b0;
      pass_weight <= '0;
      pass_row_shift <= '0;
      pass_column_shift <= '0;
    end else if (start_pass) begin
      pass_active <= 1'b1;
      slot <= '0;
      issue_group <= '1;
      pass_tpar <= head.tpar;
      pass_wpar <= head.wpar;
      if (head.kind == END_FRAME0) begin
        pass_frame0 <= 1'b1;
        pass_weight <= FullWeight;
        pass_row_shift <= 3'd2;
        pass_column_shift <= 3'd2;
      end else begin
        pass_frame0 <= 1'b0;
        pass_weight <= wt_value;
        pass_row_shift <= d_row;
        pass_column_shift <= d_column;
      end
    end else if (issue) begin
      slot <= slot + 8'd1;
      issue_group <= issue_group + 7'd1;
      if (slot == FlushSlot) begin
        pass_active <= 1'b0;
      end
    end
  end

  // Buffer release
  // A release for a window that is not read waits a cycle when the pass engine releases its own buffer.
  logic release_now;
  logic release_now_par;

  assign release_now = fsm_release | release_waiting;
  assign release_now_par = release_waiting ? release_waiting_par : head.wpar;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_waiting <= 1'b0;
      release_waiting_par <= 1'b0;
      wbuf_release <= 1'b0;
      wbuf_release_par <= 1'b0;
    end else begin
      release_waiting <= release_now & engine_release;
      release_waiting_par <= release_now_par;
      wbuf_release <= engine_release | release_now;
      wbuf_release_par <= engine_release ? pass_wpar : release_now_par;
    end
  end

  // Issue stage
  logic issue_gclk;

  clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (issue),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (issue_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      t0_read <= 1'b0;
      t0_emit <= 1'b0;
    end else begin
      t0_read <= issue & (slot != FlushSlot);
      t0_emit <= issue & (slot != 8'd0);
    end
  end

  always_ff @(posedge issue_gclk) begin
    if (rst) begin
      t0_buf <= 1'b0;
      t0_addr <= '0;
      t0_token <= '0;
      t0_select <= '0;
    end else begin
      t0_buf <= pass_wpar;
      t0_addr <= {1'b0, slot[6:0]} + {2'b0, pass_row_shift, 3'b0};
      t0_token.frame0 <= pass_frame0;
      t0_token.tpar <= pass_tpar;
      t0_token.group <= issue_group;
      t0_select <= pass_column_shift + 3'd3 - 3'(issue_group[1:0]);
    end
  end

  assign ws_rd = t0_read;
  assign ws_buf = t0_buf;
  assign ws_addr = t0_addr;

  // Read data stage
  logic t1_gclk;

  clock_gate u_t1_gate (
    .clk     (clk),
    .enable  (t0_read | t0_emit),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (t1_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      t1_read <= 1'b0;
      t1_emit <= 1'b0;
    end else begin
      t1_read <= t0_read;
      t1_emit <= t0_emit;
    end
  end

  always_ff @(posedge t1_gclk) begin
    if (rst) begin
      t1_token <= '0;
      t1_select <= '0;
    end else begin
      t1_token <= t0_token;
      t1_select <= t0_select;
    end
  end

  // Column alignment
  logic [7:0][9:0] aligned;

  column_align u_align (
    .clk     (clk),
    .rst     (rst),
    .test_en (test_en),
    .shift   (t1_read),
    .word    (ws_rdata[99:0]),
    .select  (t1_select),
    .group   (aligned)
  );

  // Aligned group, straight from the window store read data
  logic            t2_gclk;
  token_t          token_t2;
  logic [7:0][9:0] aligned_t2;

  clock_gate u_t2_gate (
    .clk     (clk),
    .enable  (t1_emit),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (t2_gclk)
  );

  always_ff @(posedge t2_gclk) begin
    token_t2 <= t1_token;
    aligned_t2 <= aligned;
  end

  assign token[2] = token_t2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid[2] <= t1_emit;
      valid[12:3] <= valid[11:2];
    end
  end

  // Reference raw tile, read for a match group and written on frame 0
  logic ref_read;
  logic ref_write;

  assign ref_read = t1_emit & ~t1_token.frame0;
  assign ref_write = valid[2] & token[2].frame0;
  assign rr_ce = ref_read | ref_write;
  assign rr_we = ref_write;
  assign rr_addr = ref_write ? {token[2].tpar, token[2].group} : {t1_token.tpar, t1_token.group};

  // Pair sums of the window
  logic [3:0][10:0] pair_now;
  logic [3:0][10:0] pair_ref_now;

  for (genvar b = 0; b < 4; b++) begin : g_pair
    localparam int Left = 4 * (b / 2) + (b % 2);

    assign pair_now[b] = {1'b0, aligned_t2[Left]} + {1'b0, aligned_t2[Left + 2]};
  end

  // Frame 0 stores its pair sums, so a match group reads the reference pairs ready made
  assign rr_wdata = {36'b0, pair_now};
  assign pair_ref_now = rr_rdata[43:0];

  // Pair stage
  logic             t3_gclk;
  logic             match_gclk;
  token_t           token_t3;
  logic [3:0][10:0] pair_t3;
  logic [3:0][10:0] pair_ref;

  clock_gate u_t3_gate (
    .clk     (clk),
    .enable  (valid[2]),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (t3_gclk)
  );

  clock_gate u_match_gate (
    .clk     (clk),
    .enable  (valid[2] & ~token[2].frame0),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (match_gclk)
  );

  always_ff @(posedge t3_gclk) begin
    token_t3 <= token[2];
    pair_t3 <= pair_now;
  end

  assign token[3] = token_t3;
  assign pair_delay[3] = pair_t3;

  always_ff @(posedge match_gclk) begin
    pair_ref <= pair_ref_now;
  end

  // Difference stage
  logic             diff_gclk;
  logic [3:0][10:0] difference;

  clock_gate u_diff_gate (
    .clk     (clk),
    .enable  (valid[3] & ~token[3].frame0),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (diff_gclk)
  );

  // Negate a negative difference by inversion and a carry in, so that one subtractor serves both orders
  for (genvar b = 0; b < 4; b++) begin : g_diff
    logic [11:0] delta;

    assign delta = {1'b0, pair_t3[b]} - {1'b0, pair_ref[b]};

    always_ff @(posedge diff_gclk) begin
      difference[b] <= (delta[10:0] ^ {11{delta[11]}}) + 11'(delta[11]);
    end
  end

  // Pair sums wait for the pair weights
  for (genvar k = 4; k <= 8; k++) begin : g_delay
    logic delay_gclk;

    clock_gate u_delay_gate (
      .clk     (clk),
      .enable  (valid[k-1]),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (delay_gclk)
    );

    token_t           stage_token;
    logic [3:0][10:0] stage_pair;

    always_ff @(posedge delay_gclk) begin
      stage_token <= token[k-1];
      stage_pair <= pair_delay[k-1];
    end

    assign token[k] = stage_token;
    assign pair_delay[k] = stage_pair;
  end

  // Robustness port
  assign rob_valid = valid[4] & ~token[4].frame0;
  assign rob_wt = pass_weight;
  assign rob_diff = difference;

  // Bank read and write addresses
  logic [6:0] entry_address_t8;
  logic       first_t8;
  wire [12:8][6:0] entry_address;
  wire [10:8]      first;

  assign entry_address_t8 = {token[8].tpar, token[8].group[6:4], token[8].group[2], token[8].group[1:0]};
  assign first_t8 = token[8].frame0 & ~token[8].group[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ren <= 1'b0;
      bank_raddr <= '0;
    end else begin
      bank_ren <= valid[8] & ~first_t8;
      if (valid[8]) begin
        bank_raddr <= entry_address_t8;
      end
    end
  end

  assign entry_address[8] = entry_address_t8;
  assign first[8] = first_t8;

  for (genvar k = 9; k <= 12; k++) begin : g_address
    logic       address_gclk;
    logic [6:0] stage_address;

    clock_gate u_address_gate (
      .clk     (clk),
      .enable  (valid[k-1]),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (address_gclk)
    );

    always_ff @(posedge address_gclk) begin
      if (rst) begin
        stage_address <= '0;
      end else begin
        stage_address <= entry_address[k-1];
      end
    end

    assign entry_address[k] = stage_address;

    // The load flag is needed up to the stage that captures the old entry
    if (k <= 10) begin : g_first
      logic stage_first;

      always_ff @(posedge address_gclk) begin
        if (rst) begin
          stage_first <= 1'b0;
        end else begin
          stage_first <= first[k-1];
        end
      end

      assign first[k] = stage_first;
    end
  end

  // Entry lanes
  for (genvar b = 0; b < 4; b++) begin : g_lane
    entry_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .test_en      (test_en),
      .operand_load (valid[8]),
      .weight       (token[8].frame0 ? FullWeight : pw[b]),
      .pair_sum     (pair_delay[8][b]),
      .active       (valid[9] | valid[10] | valid[11]),
      .first        (first[10]),
      .bank_rdata   (bank_rdata[b]),
      .bank_wdata   (bank_wdata[b])
    );
  end

  assign bank_wen = {4{valid[12]}};
  assign bank_waddr = entry_address[12];

  assign busy = (queue_count != 3'd0) | (seq_state != SeqIdle) | ~pipe_empty | close_valid | wbuf_release
              | release_waiting;

  // Checks
  always @(posedge clk) begin
    if (~rst & valid[8] & ~token[8].frame0) begin
      assert (pw_valid);
    end
    if (~rst & end_valid) begin
      assert (queue_count != 3'd4);
    end
  end

endmodule
