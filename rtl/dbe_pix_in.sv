// Pixel input
module dbe_pix_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        stripe_start,
  input  logic [15:0] cfg_rows,

  input  logic [39:0] pix_in_data,
  input  logic        pix_in_valid,
  output logic        pix_in_ready,

  output logic        pix_hold,
  output logic [10:0] pix_tiles,
  output logic        pix_tile_accepted,
  input  logic        pix_allow,
  output logic        pix_stripe_done,

  input  logic [12:0] rows_released,

  input  logic        sb_rd_en,
  input  logic [9:0]  sb_rd_addr,
  output logic [63:0] sb_rd_data,

  input  logic        sum_req,
  input  logic [7:0]  sum_band,
  input  logic [2:0]  sum_index,
  output logic [19:0] tile_sum
);

  localparam int DEPTH = 3;

  // Head beat position
  logic        active;
  logic [12:0] head_row;
  logic [4:0]  head_beat;
  logic [9:0]  head_word;
  logic [1:0]  head_phase;
  logic [1:0]  head_group;

  logic        accept;
  logic        head_last;
  logic        head_completing;
  logic        head_row_free;
  logic [12:0] next_row;
  logic [4:0]  next_beat;
  logic        next_completing;
  logic        next_row_free;
  logic [12:0] last_row;
  logic [10:0] pix_tiles_plus;

  assign last_row = cfg_rows[12:0] - 13'd1;
  assign accept = pix_in_valid & pix_in_ready;

  assign head_last = (head_row == last_row) && (head_beat == 5'd31);
  assign head_completing = (head_row >= 13'd31) && (head_row[3:0] == 4'd15)
                         && (head_beat[1:0] == 2'd3) && (head_beat >= 5'd7);
  assign head_row_free = (head_row < 13'd48) || (rows_released + 13'd47 >= head_row);

  assign next_beat = head_beat + 5'd1;
  assign next_row = (head_beat == 5'd31) ? head_row + 13'd1 : head_row;
  assign next_completing = (next_row >= 13'd31) && (next_row[3:0] == 4'd15)
                         && (next_beat[1:0] == 2'd3) && (next_beat >= 5'd7);
  assign next_row_free = (next_row < 13'd48) || (rows_released + 13'd47 >= next_row);

  assign pix_tile_accepted = accept & head_completing;

  always_ff @(posedge clk) begin
    if (rst) begin
      active          <= 1'b0;
      pix_stripe_done <= 1'b0;
      head_row        <= '0;
      head_beat       <= '0;
      head_word       <= '0;
      head_phase      <= '0;
      head_group      <= '0;
      pix_tiles       <= '0;
    end else if (stripe_start) begin
      active          <= 1'b1;
      pix_stripe_done <= 1'b0;
      head_row        <= '0;
      head_beat       <= '0;
      head_word       <= '0;
      head_phase      <= '0;
      head_group      <= '0;
      pix_tiles       <= '0;
    end else if (accept) begin
      head_beat <= next_beat;
      head_row  <= next_row;

      // Advance the ring word on the second and third beat of three
      if (head_phase != 2'd0)
        head_word <= head_word + 10'd1;
      head_phase <= (head_phase == 2'd2) ? 2'd0 : head_phase + 2'd1;

      if (head_beat == 5'd31 && head_row[3:0] == 4'd15)
        head_group <= (head_group == 2'd2) ? 2'd0 : head_group + 2'd1;

      if (head_completing)
        pix_tiles <= pix_tiles_plus;

      if (head_last) begin
        active          <= 1'b0;
        pix_stripe_done <= 1'b1;
      end
    end
  end

  // Next tile count from a flop, so the transfer only selects it.
  // Completing beats are at least four beats apart.
  always_ff @(posedge clk) begin
    pix_tiles_plus <= pix_tiles + 11'd1;
  end

  // Input register
  logic        beat_valid;
  logic [39:0] beat_data;
  logic [9:0]  beat_word;
  logic [1:0]  beat_phase;
  logic [2:0]  beat_column;
  logic [1:0]  beat_group;
  logic        beat_first;
  logic        beat_start;
  logic        beat_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept & ~stripe_start;
    end
  end

  always_ff @(posedge clk) begin
    beat_data   <= pix_in_data;
    beat_word   <= head_word;
    beat_phase  <= head_phase;
    beat_column <= head_beat[4:2];
    beat_group  <= head_group;
    beat_first  <= (head_row[3:0] == 4'd0);
    beat_start  <= (head_beat[1:0] == 2'd0);
    beat_end    <= (head_beat[1:0] == 2'd3);
  end

  // Staging word
  logic [9:0]  stage_addr;
  logic [39:0] stage_data;
  logic [19:0] stage_low;
  logic [19:0] stage_high;
  logic [5:0]  stage_mask;
  logic        stage_dirty;

  // Write queue
  logic [9:0]  queue_addr [DEPTH];
  logic [59:0] queue_data [DEPTH];
  logic [5:0]  queue_mask [DEPTH];
  logic        queue_merge [DEPTH];
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;

  logic        push;
  logic [9:0]  push_addr;
  logic [59:0] push_data;
  logic [5:0]  push_mask;
  logic        push_merge;
  logic        pop;
  logic        flush;

  assign flush = stage_dirty & ~beat_valid & (queue_count < 2'd3);

  always_comb begin
    push       = 1'b0;
    push_addr  = stage_addr;
    push_data  = {20'd0, stage_data};
    push_mask  = stage_mask;
    push_merge = 1'b0;
    if (beat_valid && beat_phase == 2'd1) begin
      push      = 1'b1;
      push_data = {beat_data[19:0], stage_data[39:0]};
      push_mask = 6'b111111;
    end else if (beat_valid && beat_phase == 2'd2) begin
      push      = 1'b1;
      push_data = {beat_data, stage_data[19:0]};
      push_mask = 6'b111111;
    end else if (flush) begin
      push       = 1'b1;
      push_merge = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      stage_mask  <= '0;
      stage_dirty <= 1'b0;
    end else if (beat_valid) begin
      stage_dirty <= (beat_phase != 2'd2);
      case (beat_phase)
        2'd0:    stage_mask <= 6'b001111;
        2'd1:    stage_mask <= 6'b000011;
        default: stage_mask <= 6'b000000;
      endcase
    end else if (flush) begin
      stage_dirty <= 1'b0;
    end
  end

  logic stage_low_clk;
  logic stage_high_clk;

  dbe_clock_gate u_stage_low_gate (
    .clk       (clk),
    .enable    (beat_valid & (beat_phase != 2'd2)),
    .scan_en   (scan_en),
    .gated_clk (stage_low_clk)
  );

  dbe_clock_gate u_stage_high_gate (
    .clk       (clk),
    .enable    (beat_valid & (beat_phase == 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (stage_high_clk)
  );

  always_ff @(posedge stage_low_clk) begin
    if (beat_phase == 2'd0) begin
      stage_addr <= beat_word;
      stage_low  <= beat_data[19:0];
    end else begin
      stage_addr <= beat_word + 10'd1;
      stage_low  <= beat_data[39:20];
    end
  end

  always_ff @(posedge stage_high_clk) begin
    stage_high <= beat_data[39:20];
  end

  assign stage_data = {stage_high, stage_low};

  // Ready one cycle ahead
  logic ready_next;

  assign queue_count_next = queue_count + {1'b0, push} - {1'b0, pop};

  always_comb begin
    ready_next = 1'b0;
    if (stripe_start) begin
      ready_next = 1'b0;
    end else if (accept) begin
      ready_next = active & ~head_last & next_row_free & (~next_completing | pix_allow);
    end else begin
      ready_next = active & head_row_free & (~head_completing | pix_allow);
    end
    if (queue_count_next > 2'd1)
      ready_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pix_in_ready <= 1'b0;
      pix_hold     <= 1'b0;
    end else begin
      pix_in_ready <= ready_next;
      pix_hold     <= pix_in_valid & ~accept & head_completing & active;
    end
  end

  // Queue head execution
  logic       fetch_conflict;
  logic       head_read;
  logic       head_write;
  logic       merge_wait;
  logic [1:0] head_macro;
  logic [63:0] macro_data [4];
  logic [63:0] merge_word;
  logic [59:0] merged;

  assign head_macro = queue_addr[0][9:8];
  assign fetch_conflict = sb_rd_en && (sb_rd_addr[9:8] == head_macro);
  assign head_read = (queue_count != 2'd0) && queue_merge[0] && !merge_wait && !fetch_conflict;
  assign head_write = (queue_count != 2'd0) && !queue_merge[0] && !fetch_conflict;
  assign pop = head_write;

  assign merge_word = macro_data[head_macro];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      merged[10*i +: 10] = queue_mask[0][i] ? queue_data[0][10*i +: 10] : merge_word[10*i +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      merge_wait <= 1'b0;
    end else begin
      merge_wait <= head_read;
    end
  end

  // Queue storage
  logic [1:0] push_index;

  assign push_index = queue_count - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst || stripe_start)
      queue_count <= '0;
    else
      queue_count <= queue_count_next;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        take_push;
    logic        take_merge;
    logic        take_next;
    logic        entry_clk;
    logic [9:0]  addr;
    logic [59:0] data;
    logic [5:0]  mask;
    logic        merge;

    assign take_push = push && (push_index == 2'(i));
    assign take_merge = (i == 0) && merge_wait;
    assign take_next = pop && (i < DEPTH - 1);

    dbe_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (rst | stripe_start | take_push | take_merge | take_next),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    // Fill from a push, fold in the stored word, or shift towards the head
    always_ff @(posedge entry_clk) begin
      if (rst || stripe_start) begin
        merge <= 1'b0;
      end else if (take_push) begin
        addr  <= push_addr;
        data  <= push_data;
        mask  <= push_mask;
        merge <= push_merge;
      end else if (take_merge) begin
        data  <= merged;
        mask  <= 6'b111111;
        merge <= 1'b0;
      end else begin
        addr  <= queue_addr[(i + 1) % DEPTH];
        data  <= queue_data[(i + 1) % DEPTH];
        mask  <= queue_mask[(i + 1) % DEPTH];
        merge <= queue_merge[(i + 1) % DEPTH];
      end
    end

    assign queue_addr[i] = addr;
    assign queue_data[i] = data;
    assign queue_mask[i] = mask;
    assign queue_merge[i] = merge;
  end

  // Stripe buffer macros
  logic [1:0] fetch_macro;

  always_ff @(posedge clk) begin
    fetch_macro <= sb_rd_addr[9:8];
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic fetch_hit;
    logic head_hit;

    assign fetch_hit = sb_rd_en && (sb_rd_addr[9:8] == m);
    assign head_hit = (head_macro == m);

    dbe_sram_256x64 u_stripe (
      .clk     (clk),
      .rd_en   (fetch_hit | (head_read & head_hit)),
      .rd_addr (fetch_hit ? sb_rd_addr[7:0] : queue_addr[0][7:0]),
      .wr_en   (head_write & head_hit),
      .wr_addr (queue_addr[0][7:0]),
      .wr_data ({4'b0000, queue_data[0]}),
      .rd_data (macro_data[m])
    );
  end

  assign sb_rd_data = macro_data[fetch_macro];

  // Block sums
  logic        sum_valid;
  logic [11:0] sum_beat;
  logic [2:0]  sum_column;
  logic [1:0]  sum_group;
  logic        sum_first;
  logic        sum_start;
  logic        sum_end;
  logic [17:0] block [3][8];

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= beat_valid & ~stripe_start;
    end
  end

  always_ff @(posedge clk) begin
    sum_beat   <= {2'b00, beat_data[9:0]} + {2'b00, beat_data[19:10]}
                + {2'b00, beat_data[29:20]} + {2'b00, beat_data[39:30]};
    sum_column <= beat_column;
    sum_group  <= beat_group;
    sum_first  <= beat_first;
    sum_start  <= beat_start;
    sum_end    <= beat_end;
  end

  // Add up the four beats of a block row, so a block is updated once a row
  logic        run_done;
  logic [13:0] run;
  logic [2:0]  run_column;
  logic [1:0]  run_group;
  logic        run_first;

  always_ff @(posedge clk) begin
    if (rst)
      run_done <= 1'b0;
    else
      run_done <= sum_valid & sum_end & ~stripe_start;
    if (sum_valid) begin
      run        <= (sum_start ? 14'd0 : run) + {2'd0, sum_beat};
      run_column <= sum_column;
      run_group  <= sum_group;
      run_first  <= sum_first;
    end
  end

  // Read the block, then add the row to it in the next cycle
  logic        update_valid;
  logic [13:0] update_run;
  logic [2:0]  update_column;
  logic [1:0]  update_group;
  logic        update_first;
  logic [17:0] update_old;
  logic [17:0] block_next;

  always_ff @(posedge clk) begin
    if (rst)
      update_valid <= 1'b0;
    else
      update_valid <= run_done & ~stripe_start;
    update_run    <= run;
    update_column <= run_column;
    update_group  <= run_group;
    update_first  <= run_first;
    update_old    <= block[run_group][run_column];
  end

  assign block_next = (update_first ? 18'd0 : update_old) + {4'd0, update_run};

  // Register the sum before it fans out to all 24 blocks
  logic        write_valid;
  logic [2:0]  write_column;
  logic [1:0]  write_group;
  logic [17:0] write_value;

  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= update_valid & ~stripe_start;
    write_column <= update_column;
    write_group  <= update_group;
    write_value  <= block_next;
  end

  for (genvar g = 0; g < 3; g++) begin : g_group
    for (genvar c = 0; c < 8; c++) begin : g_column
      logic        block_clk;
      logic [17:0] value;

      dbe_clock_gate u_block_gate (
        .clk       (clk),
        .enable    (write_valid & (write_group == 2'(g)) & (write_column == 3'(c))),
        .scan_en   (scan_en),
        .gated_clk (block_clk)
      );

      always_ff @(posedge block_clk) begin
        value <= write_value;
      end

      assign block[g][c] = value;
    end
  end

  // Tile sum
  function automatic logic [1:0] mod3(input logic [8:0] value);
    logic [4:0] digits;
    digits = {3'b000, value[1:0]} + {3'b000, value[3:2]} + {3'b000, value[5:4]}
           + {3'b000, value[7:6]} + {4'b0000, value[8]};
    mod3 = 2'(digits % 5'd3);
  endfunction

  logic [1:0]  upper_group;
  logic [1:0]  lower_group;
  logic [3:0]  sum_step;
  logic [1:0]  read_group;
  logic [2:0]  read_column;

  // Register the groups, ready for the first block read a cycle after the request
  always_ff @(posedge clk) begin
    upper_group <= mod3({1'b0, sum_band});
    lower_group <= mod3({1'b0, sum_band} + 9'd1);
  end

  // Read the four blocks one a cycle to share a single multiplexer
  always_comb begin
    read_group  = (sum_step[2] || sum_step[3]) ? lower_group : upper_group;
    read_column = (sum_step[1] || sum_step[3]) ? sum_index + 3'd1 : sum_index;
  end

  logic [3:0]  pick_step;
  logic [17:0] picked;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_step  <= '0;
      pick_step <= '0;
    end else begin
      sum_step  <= {sum_step[2:0], sum_req};
      pick_step <= sum_step;
    end
    picked <= block[read_group][read_column];
    if (pick_step != 4'd0)
      tile_sum <= (pick_step[0] ? 20'd0 : tile_sum) + {2'd0, picked};
  end

endmodule
