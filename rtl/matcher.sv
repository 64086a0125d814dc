// Block matcher

module matcher #(
  parameter int SAD_LANES = 5
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         start_valid,
  input  logic [1:0]   start_mode,
  input  logic         start_wpar,
  input  logic         start_rpar,
  output logic         start_ready,

  input  logic [4:0]   luma_rows [2],
  input  logic [1:0]   luma_done,
  output logic         luma_release,
  output logic         luma_release_par,

  output logic         luma_rd,
  output logic [5:0]   luma_raddr,
  input  logic         luma_grant,
  input  logic [239:0] luma_rdata,

  output logic         rl_ce,
  output logic         rl_we,
  output logic [5:0]   rl_addr,
  output logic [191:0] rl_wdata,
  input  logic [191:0] rl_rdata,

  output logic         match_valid,
  output logic [4:0]   match_d,
  output logic [19:0]  match_sad,
  output logic         busy
);

  // Item positions 0 to 24 of a window row run over dy from +2 down to -2
  // and dx from -2 to +2, so position p has d = 5 (4 - p / 5) + p % 5.
  // Chunk m of a row covers positions m * SAD_LANES and up, so every SAD
  // register is fed by one lane only.
  localparam int  LANES       = SAD_LANES;
  localparam int  CHUNKS      = (24 / LANES) + 1;
  localparam int  COVER_CHUNK = 4 / LANES;
  localparam bit  FIXED_DX    = LANES % 5 == 0;

  localparam logic [1:0] MODE_COPY  = 2'd1;
  localparam logic [1:0] MODE_MATCH = 2'd2;

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    COPY   = 2'd1,
    MATCH  = 2'd2,
    FINISH = 2'd3
  } state_t;

  // Row geometry: valid positions and chunks of window row w
  function automatic int first_position_of(int w);
    return w < 4 ? 5 * (4 - w) : 0;
  endfunction

  function automatic int last_position_of(int w);
    return w > 15 ? 5 * (20 - w) - 1 : 24;
  endfunction

  // Tables on a row or a chunk number, small enough to collapse into gates
  function automatic logic [5:0] first_position(input logic [4:0] row);
    first_position = '0;
    for (int w = 0; w < 20; w++) begin
      if (row == 5'(w)) begin
        first_position = 6'(first_position_of(w));
      end
    end
  endfunction

  function automatic logic [5:0] last_position(input logic [4:0] row);
    last_position = '0;
    for (int w = 0; w < 20; w++) begin
      if (row == 5'(w)) begin
        last_position = 6'(last_position_of(w));
      end
    end
  endfunction

  function automatic logic [3:0] first_chunk(input logic [4:0] row);
    first_chunk = '0;
    for (int w = 0; w < 20; w++) begin
      if (row == 5'(w)) begin
        first_chunk = 4'(first_position_of(w) / LANES);
      end
    end
  endfunction

  function automatic logic [3:0] last_chunk_of(input logic [4:0] row);
    last_chunk_of = '0;
    for (int w = 0; w < 20; w++) begin
      if (row == 5'(w)) begin
        last_chunk_of = 4'(last_position_of(w) / LANES);
      end
    end
  endfunction

  // Reference row of lane i relative to the chunk's first reference row
  function automatic logic [2:0] lane_offset(input logic [3:0] chunk, input int i);
    lane_offset = '0;
    for (int m = 0; m < CHUNKS; m++) begin
      if (chunk == 4'(m)) begin
        lane_offset = 3'((m * LANES + i) / 5 - m * LANES / 5);
      end
    end
  endfunction

  function automatic logic [4:0] lane_dx(input logic [3:0] chunk, input int i);
    lane_dx = '0;
    for (int m = 0; m < CHUNKS; m++) begin
      if (chunk == 4'(m)) begin
        lane_dx = 5'b1 << ((m * LANES + i) % 5);
      end
    end
  endfunction

  // Reference row r of a window sits in slot r mod 5. Chunk m of row w starts
  // at reference row w - 4 + m * SAD_LANES / 5, so its slot is the slot of
  // row w - 4 advanced by this offset.
  function automatic logic [2:0] chunk_slot_offset(input logic [3:0] chunk);
    chunk_slot_offset = '0;
    for (int m = 0; m < CHUNKS + 1; m++) begin
      if (chunk == 4'(m)) begin
        chunk_slot_offset = 3'((m * LANES / 5) % 5);
      end
    end
  endfunction

  function automatic logic [2:0] slot_add(input logic [2:0] slot, input logic [2:0] offset);
    logic [3:0] sum;
    sum = 4'(slot) + 4'(offset);
    return sum >= 4'd5 ? 3'(sum - 4'd5) : 3'(sum);
  endfunction

  // Start queue
  logic [1:0] queue_mode [2];
  logic       queue_wpar [2];
  logic       queue_rpar [2];
  logic [1:0] queue_count;
  logic       queue_head;
  logic       queue_tail;
  logic       push;
  logic       pop;

  // Window
  state_t     state;
  logic       window_wpar;
  logic       window_rpar;
  logic [4:0] rows_written;
  logic       window_ended;

  // Issue
  logic [4:0] row;
  logic [3:0] chunk;
  logic       row_started;
  logic       row_data_ready;
  logic       ref_ready;
  logic       issue;
  logic       first_issue;
  logic       last_chunk;
  logic [4:0] row_after;
  logic [3:0] chunk_after;
  logic       started_after;
  logic       window_cut;
  logic       cut_end;
  logic       window_end;

  // Luma fetch
  logic [4:0]   fetch_row;
  logic         read_done;
  logic [4:0]   fetch_after;
  logic         luma_request;
  logic         luma_arrive;
  logic         next_valid;
  logic         consume_direct;
  logic         next_load;
  logic         current_load;
  logic [239:0] luma_next;
  logic [239:0] luma_current;
  logic         next_clk;
  logic         current_clk;

  // Reference fetch
  logic [4:0]   ref_request;
  logic [2:0]   ref_slot;
  logic [4:0]   ref_count;
  logic [4:0]   ref_needed;
  logic         ref_read;
  logic         ref_pending;
  logic [2:0]   ref_pending_slot;
  logic         ref_arrive;
  logic [2:0]   ref_arrive_slot;

  // Copy
  logic         copy_arrive;
  logic [3:0]   copy_row;
  logic         copy_finished;

  // Chunk items
  logic [5:0]   position [LANES];
  logic [LANES-1:0] item_valid;
  logic [2:0]   ref_offset [LANES];
  logic [2:0]   base_slot;
  logic [2:0]   next_base_slot;
  logic [2:0]   first_slot;
  logic [2:0]   next_chunk_slot;
  logic [2:0]   next_row_slot;
  logic [191:0] slot_row [5];

  // Chunk control: broadcast, operand, difference, partial and sum stages
  logic             broadcast_clk;
  logic [LANES-1:0] broadcast_valid;
  logic [3:0]       broadcast_chunk;
  logic [4:0]       broadcast_load_select;
  logic [4:0]       broadcast_fold_select;
  logic             stage_active [5];
  logic [3:0]       stage_chunk [5];
  logic [4:0]       stage_load_select [5];
  logic             stage_fold [5];
  logic [4:0]       stage_fold_select [5];
  logic             stage_finish [5];
  logic [4:1]       stage_clk;

  // Lanes
  logic [191:0]     lane_luma [LANES];
  logic [191:0]     lane_ref [LANES];
  logic [LANES-1:0] lane_sum_valid;
  logic [15:0]      lane_sum [LANES];
  logic [LANES-1:0] lane_sum_carry;

  // SAD accumulators
  logic [19:0] sad [25];
  logic [24:0] sad_update;
  logic [24:0] sad_clk;
  logic [19:0] sad_previous [LANES];
  logic [19:0] sad_next [LANES];

  // Fold requests
  logic       fold_request;
  logic [4:0] fold_request_select;
  logic       finish_request;
  logic       search_busy;

  // Start queue
  assign start_ready = queue_count != 2'd2;
  assign push        = start_valid && start_ready;
  assign pop         = state == IDLE && queue_count != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
      for (int e = 0; e < 2; e++) begin
        queue_mode[e] <= '0;
        queue_wpar[e] <= 1'b0;
        queue_rpar[e] <= 1'b0;
      end
    end else begin
      if (push) begin
        queue_mode[queue_tail] <= start_mode;
        queue_wpar[queue_tail] <= start_wpar;
        queue_rpar[queue_tail] <= start_rpar;
        queue_tail             <= ~queue_tail;
      end

      if (pop) begin
        queue_head <= ~queue_head;
      end

      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  // Window progress of this parity
  assign rows_written = luma_rows[window_wpar];
  assign window_ended = luma_done[window_wpar];

  // Window sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= IDLE;
      window_wpar      <= 1'b0;
      window_rpar      <= 1'b0;
      luma_release     <= 1'b0;
      luma_release_par <= 1'b0;
    end else begin
      luma_release <= 1'b0;

      case (state)
        IDLE: begin
          if (pop) begin
            window_wpar <= queue_wpar[queue_head];
            window_rpar <= queue_rpar[queue_head];
            if (queue_mode[queue_head] == MODE_COPY) begin
              state <= COPY;
            end else if (queue_mode[queue_head] == MODE_MATCH) begin
              state <= MATCH;
            end else begin
              state <= FINISH;
            end
          end
        end

        COPY: begin
          if (copy_finished) begin
            state <= FINISH;
          end
        end

        MATCH: begin
          if (window_end) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          if (window_ended) begin
            luma_release     <= 1'b1;
            luma_release_par <= window_wpar;
            state            <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Issue conditions
  assign ref_needed     = row > 5'd15 ? 5'd16 : row + 5'd1;
  assign ref_ready      = ref_count >= ref_needed;
  assign row_data_ready = next_valid || luma_arrive;
  assign issue          = state == MATCH && (row_started || row_data_ready && ref_ready);
  assign first_issue    = issue && !row_started;
  assign last_chunk     = chunk == last_chunk_of(row);

  // A window cut short ends once no reference read is in flight
  // It can also follow the window before it by only a few cycles, while the normalizer needs four cycles a
  // result, so it waits until that window's finish has left the first four stages. Results are then at least
  // five cycles apart.
  assign window_cut = state == MATCH && !row_started && window_ended && rows_written <= row;
  assign cut_end    = window_cut && !ref_pending && !ref_arrive
                   && !stage_finish[0] && !stage_finish[1] && !stage_finish[2] && !stage_finish[3];
  assign window_end = issue && last_chunk && row == 5'd19 || cut_end;

  assign row_after     = issue && last_chunk ? row + 5'd1 : row;
  assign started_after = issue ? !last_chunk : row_started;

  // Slots of the next chunk and of the next row's first chunk
  assign next_base_slot  = base_slot == 3'd4 ? 3'd0 : base_slot + 3'd1;
  assign next_chunk_slot = slot_add(base_slot, chunk_slot_offset(chunk + 4'd1));
  assign next_row_slot   = slot_add(next_base_slot, chunk_slot_offset(first_chunk(row + 5'd1)));

  always_comb begin
    chunk_after = chunk;
    if (issue) begin
      chunk_after = last_chunk ? first_chunk(row + 5'd1) : chunk + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row         <= '0;
      chunk       <= '0;
      row_started <= 1'b0;
      base_slot   <= 3'd1;
      first_slot  <= '0;
    end else if (pop) begin
      row         <= '0;
      chunk       <= first_chunk(5'd0);
      row_started <= 1'b0;
      base_slot   <= 3'd1;
      first_slot  <= slot_add(3'd1, chunk_slot_offset(first_chunk(5'd0)));
    end else begin
      row         <= row_after;
      chunk       <= chunk_after;
      row_started <= started_after;
      if (issue && last_chunk) begin
        base_slot  <= next_base_slot;
        first_slot <= next_row_slot;
      end else if (issue) begin
        first_slot <= next_chunk_slot;
      end
    end
  end

  // Luma fetch, one row ahead of the issue
  assign read_done   = luma_rd && luma_grant;
  assign fetch_after = fetch_row + 5'(read_done);

  always_comb begin
    luma_request = 1'b0;
    if (state == MATCH) begin
      luma_request = fetch_after < rows_written
                  && fetch_after < 5'd20
                  && (fetch_after == row_after || fetch_after == row_after + 5'd1 && started_after);
    end
    if (state == COPY) begin
      luma_request = fetch_after < rows_written && fetch_after < 5'd18;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_row   <= '0;
      luma_rd     <= 1'b0;
      luma_raddr  <= '0;
      luma_arrive <= 1'b0;
    end else begin
      luma_arrive <= read_done;
      luma_rd     <= luma_request;
      luma_raddr  <= {window_wpar, fetch_after};

      if (pop) begin
        fetch_row <= queue_mode[queue_head] == MODE_COPY ? 5'd2 : 5'd0;
      end else begin
        fetch_row <= fetch_after;
      end
    end
  end

  // Row buffers
  assign consume_direct = first_issue && !next_valid;
  assign next_load      = state == MATCH && luma_arrive && !consume_direct;
  assign copy_arrive    = state == COPY && luma_arrive;
  assign current_load   = first_issue || copy_arrive;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (pop) begin
      next_valid <= 1'b0;
    end else if (next_load) begin
      next_valid <= 1'b1;
    end else if (first_issue) begin
      next_valid <= 1'b0;
    end
  end

  clock_gate u_next_gate (
    .clk     (clk),
    .enable  (next_load),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge next_clk) begin
    luma_next <= luma_rdata;
  end

  clock_gate u_current_gate (
    .clk     (clk),
    .enable  (current_load),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (current_clk)
  );

  always_ff @(posedge current_clk) begin
    luma_current <= next_valid ? luma_next : luma_rdata;
  end

  // Reference fetch. Row j takes the slot of row j-5, so it is read only once
  // the chunks that use row j-5 have issued.
  always_comb begin
    ref_read = 1'b0;
    if (state == MATCH && !window_cut && ref_request < 5'd16) begin
      if (ref_request < 5'd5) begin
        ref_read = 1'b1;
      end else if (row == ref_request - 5'd1) begin
        ref_read = chunk > 4'(COVER_CHUNK) || issue && chunk == 4'(COVER_CHUNK);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_request      <= '0;
      ref_slot         <= '0;
      ref_count        <= '0;
      ref_pending      <= 1'b0;
      ref_pending_slot <= '0;
      ref_arrive       <= 1'b0;
      ref_arrive_slot  <= '0;
    end else begin
      ref_pending      <= ref_read;
      ref_pending_slot <= ref_slot;
      ref_arrive       <= ref_pending;
      ref_arrive_slot  <= ref_pending_slot;

      if (pop) begin
        ref_request <= '0;
        ref_slot    <= '0;
        ref_count   <= '0;
      end else begin
        if (ref_read) begin
          ref_request <= ref_request + 5'd1;
          ref_slot    <= ref_slot == 3'd4 ? 3'd0 : ref_slot + 3'd1;
        end

        if (ref_arrive) begin
          ref_count <= ref_count + 5'd1;
        end
      end
    end
  end

  // Reference luma port: copy writes and reference reads
  always_ff @(posedge clk) begin
    if (rst) begin
      rl_ce    <= 1'b0;
      rl_we    <= 1'b0;
      rl_addr  <= '0;
      copy_row <= '0;
    end else begin
      rl_ce <= ref_read || copy_arrive;
      rl_we <= copy_arrive;

      if (ref_read) begin
        rl_addr <= {window_rpar, 1'b0, ref_request[3:0]};
      end

      if (copy_arrive) begin
        rl_addr  <= {window_rpar, 1'b0, copy_row};
        copy_row <= copy_row + 4'd1;
      end

      if (pop) begin
        copy_row <= '0;
      end
    end
  end

  assign rl_wdata = luma_current[24 +: 192];

  assign copy_finished = state == COPY && !luma_rd && !luma_arrive
                      && (fetch_row == 5'd18 || window_ended && rows_written <= fetch_row);

  // Chunk items
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      position[i]   = 6'(chunk) * 6'(LANES) + 6'(i);
      item_valid[i] = issue && position[i] >= first_position(row) && position[i] <= last_position(row);
      ref_offset[i] = lane_offset(chunk, i);
    end
  end

  ref_row_bank u_ref_row_bank (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .write      (ref_arrive),
    .write_slot (ref_arrive_slot),
    .write_data (rl_rdata),
    .slot_row   (slot_row)
  );

  // Broadcast stage
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_active[0] <= 1'b0;
      broadcast_valid <= '0;
      stage_fold[0]   <= 1'b0;
      stage_finish[0] <= 1'b0;
    end else begin
      stage_active[0] <= issue || cut_end;
      broadcast_valid <= item_valid;
      stage_fold[0]   <= issue && last_chunk && row >= 5'd15;
      stage_finish[0] <= window_end;
    end
  end

  clock_gate u_broadcast_gate (
    .clk     (clk),
    .enable  (issue),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_chunk       <= chunk;
    broadcast_load_select <= row <= 5'd4 ? 5'b1 << row : 5'b0;
    broadcast_fold_select <= 5'b1 << 3'(row - 5'd15);
  end

  // Lane operands
  // A lane reads its reference row straight from the slots, in the cycle after
  // the issue. A slot is written again at the end of the second cycle after the
  // issue of the last chunk that uses it at the earliest, so the read is safe.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [4:0] slot_select;

    always_ff @(posedge broadcast_clk) begin
      slot_select <= 5'b1 << slot_add(first_slot, ref_offset[i]);
    end

    always_comb begin
      lane_ref[i] = '0;
      for (int s = 0; s < 5; s++) begin
        lane_ref[i] = lane_ref[i] | (slot_row[s] & {192{slot_select[s]}});
      end
    end

    if (FIXED_DX) begin : g_fixed
      assign lane_luma[i] = luma_current[12 * (i % 5) +: 192];
    end else begin : g_select
      logic [4:0] broadcast_dx;

      always_ff @(posedge broadcast_clk) begin
        broadcast_dx <= lane_dx(chunk, i);
      end

      always_comb begin
        lane_luma[i] = '0;
        for (int x = 0; x < 5; x++) begin
          lane_luma[i] = lane_luma[i] | (luma_current[12 * x +: 192] & {192{broadcast_dx[x]}});
        end
      end
    end

    sad_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .test_en      (test_en),
      .item_valid   (broadcast_valid[i]),
      .luma_operand (lane_luma[i]),
      .ref_operand  (lane_ref[i]),
      .sum_valid    (lane_sum_valid[i]),
      .sum          (lane_sum[i]),
      .sum_carry    (lane_sum_carry[i])
    );
  end

  assign stage_chunk[0]       = broadcast_chunk;
  assign stage_load_select[0] = broadcast_load_select;
  assign stage_fold_select[0] = broadcast_fold_select;

  // Chunk control alongside the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s < 5; s++) begin
        stage_active[s] <= 1'b0;
        stage_fold[s]   <= 1'b0;
        stage_finish[s] <= 1'b0;
      end
    end else begin
      for (int s = 1; s < 5; s++) begin
        stage_active[s] <= stage_active[s-1];
        stage_fold[s]   <= stage_fold[s-1];
        stage_finish[s] <= stage_finish[s-1];
      end
    end
  end

  for (genvar s = 1; s < 5; s++) begin : g_stage
    clock_gate u_stage_gate (
      .clk     (clk),
      .enable  (stage_active[s-1]),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (stage_clk[s])
    );

    logic [3:0] chunk_value;
    logic [4:0] load_select_value;
    logic [4:0] fold_select_value;

    always_ff @(posedge stage_clk[s]) begin
      chunk_value       <= stage_chunk[s-1];
      load_select_value <= stage_load_select[s-1];
      fold_select_value <= stage_fold_select[s-1];
    end

    assign stage_chunk[s]       = chunk_value;
    assign stage_load_select[s] = load_select_value;
    assign stage_fold_select[s] = fold_select_value;
  end

  // SAD adders, one a lane. A lane adds its sum to the one SAD register that
  // its chunk feeds, or to zero on the first update of a window (r = 0), so a
  // window cut short leaves nothing behind.
  for (genvar i = 0; i < LANES; i++) begin : g_sad_adder
    always_comb begin
      sad_previous[i] = '0;
      for (int d = 0; d < 25; d++) begin
        if ((5 * (4 - d / 5) + d % 5) % LANES == i
            && stage_chunk[4] == 4'((5 * (4 - d / 5) + d % 5) / LANES)
            && !stage_load_select[4][d / 5]) begin
          sad_previous[i] = sad[d];
        end
      end
    end

    // Add the lane's last sign bit as the carry-in
    assign sad_next[i] = 20'(({1'b0, sad_previous[i], 1'b1} + {1'b0, 20'(lane_sum[i]), lane_sum_carry[i]}) >> 1);
  end

  // SAD registers
  for (genvar d = 0; d < 25; d++) begin : g_sad
    localparam int POSITION = 5 * (4 - d / 5) + d % 5;
    localparam int LANE     = POSITION % LANES;
    localparam int CHUNK    = POSITION / LANES;

    assign sad_update[d] = lane_sum_valid[LANE] && stage_chunk[4] == 4'(CHUNK);

    clock_gate u_sad_gate (
      .clk     (clk),
      .enable  (sad_update[d]),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (sad_clk[d])
    );

    logic [19:0] value;

    always_ff @(posedge sad_clk[d]) begin
      value <= sad_next[LANE];
    end

    assign sad[d] = value;
  end

  // Fold a dy group once its last row has been added
  always_ff @(posedge clk) begin
    if (rst) begin
      fold_request        <= 1'b0;
      fold_request_select <= '0;
      finish_request      <= 1'b0;
    end else begin
      fold_request   <= stage_fold[4];
      finish_request <= stage_finish[4];
      if (stage_fold[4]) begin
        fold_request_select <= stage_fold_select[4];
      end
    end
  end

  sad_search u_search (
    .clk         (clk),
    .rst         (rst),
    .test_en     (test_en),
    .fold        (fold_request),
    .fold_select (fold_request_select),
    .finish      (finish_request),
    .sad         (sad),
    .match_valid (match_valid),
    .match_d     (match_d),
    .match_sad   (match_sad),
    .busy        (search_busy)
  );

  assign busy = queue_count != 2'd0 || state != IDLE
             || stage_active[0] || stage_active[1] || stage_active[2] || stage_active[3] || stage_active[4]
             || fold_request || finish_request || search_busy || luma_release;

endmodule
