module input_tracker #(
  parameter bit PRIMARY = 1'b0
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        init_active,
  input  logic        scan_en,
  input  logic [47:0] bus_data,
  input  logic        bus_valid,
  input  logic        bus_col,
  input  logic [5:0]  bus_spe,
  input  logic [5:0]  bus_j1,
  input  logic [3:0]  b3_threshold,
  input  logic        take,
  output logic [7:0]  sched_cyc,
  output logic        sched_locked,
  output logic        s1_valid,
  output logic        s1_col,
  output logic [6:0]  s1_grp,
  output logic [47:0] s1_data,
  output logic [5:0]  s1_spe,
  output logic [5:0]  s1_j1,
  output logic [9:0]  col_count,
  output logic [6:0]  row_col,
  output logic        in_step,
  output logic        col_moved,
  output logic [15:0] sched_errors,
  output logic [23:0] head_ind,
  output logic        hist2_we,
  output logic [6:0]  hist2_waddr,
  output logic [59:0] hist2_wdata
);

  localparam int LANES = 6;
  localparam int STAGES = 128;
  localparam logic [9:0] POS_NONE = 10'd1023;
  localparam logic [9:0] POS_B3 = 10'd87;
  localparam logic [9:0] POS_C2 = 10'd174;
  localparam logic [6:0] J1_MAX_AGE = 7'd64;
  localparam logic [1:0] B3_COUNT_MAX = 2'd3;

  typedef struct packed {
    logic [9:0] pos;
    logic [7:0] bip_held;
    logic       c2_zero;
    logic       b3_bad;
    logic       spe_seen;
    logic       ff_nomark;
  } slot_state_t;

  // lane field order of the HIST2 word
  typedef struct packed {
    logic       just3;
    logic       just2;
    logic       j1_valid;
    logic [6:0] j1_stamp;
  } align_state_t;

  localparam slot_state_t SLOT_RESET = '{
    pos: POS_NONE,
    bip_held: 8'h00,
    c2_zero: 1'b0,
    b3_bad: 1'b0,
    spe_seen: 1'b0,
    ff_nomark: 1'b0
  };

  // input register
  logic raw_valid;
  logic raw_col;

  always_ff @(posedge clk) begin
    s1_data <= bus_data;
    s1_spe <= bus_spe;
    s1_j1 <= bus_j1;
    raw_valid <= bus_valid;
    raw_col <= bus_col;
  end

  // schedule without a column start
  logic [2:0] phase;
  logic       cycle_last;
  logic [7:0] cycle_free;
  logic [2:0] phase_free;
  logic       valid_free;
  logic [6:0] group_free;
  logic       col_start;
  logic       valid_next;
  logic [6:0] group_next;

  assign cycle_last = (sched_cyc == 8'd159);
  assign cycle_free = cycle_last ? 8'd0 : sched_cyc + 8'd1;
  assign phase_free = (phase == 3'd4) ? 3'd0 : phase + 3'd1;
  assign valid_free = sched_locked && (phase_free != 3'd4);
  assign group_free = s1_valid ? s1_grp + 7'd1 : s1_grp;
  assign col_start = bus_col || (sched_locked && cycle_last);
  assign valid_next = bus_col || valid_free;
  assign group_next = bus_col ? 7'd0 : group_free;

  // row column from the spe marks
  logic       spe_in_column;
  logic       spe_prev_column;
  logic       col_window;
  logic       spe_this_column;
  logic [6:0] row_next;

  assign spe_this_column = spe_in_column || (s1_valid && (s1_spe != 6'd0));

  always_comb begin
    if (!spe_this_column && spe_prev_column)
      row_next = 7'd1;
    else if (row_col == 7'd89)
      row_next = 7'd0;
    else
      row_next = row_col + 7'd1;
  end

  // schedule and column counters
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sched_locked <= 1'b0;
      sched_cyc <= 8'd0;
      phase <= 3'd0;
      s1_valid <= 1'b0;
      s1_col <= 1'b0;
      s1_grp <= 7'd0;
      col_count <= 10'd0;
      col_window <= 1'b0;
      col_moved <= 1'b0;
      row_col <= 7'd0;
      spe_in_column <= 1'b0;
      spe_prev_column <= 1'b0;
    end else begin
      sched_locked <= sched_locked || bus_col;
      col_moved <= bus_col && sched_locked && !cycle_last;
      sched_cyc <= bus_col ? 8'd0 : cycle_free;
      phase <= bus_col ? 3'd0 : phase_free;
      s1_valid <= valid_next;
      s1_col <= col_start;
      s1_grp <= group_next;
      if (col_start) begin
        col_count <= col_count + 10'd1;
        if (col_count == 10'd1023)
          col_window <= !col_window;
        row_col <= row_next;
        spe_in_column <= 1'b0;
        spe_prev_column <= spe_this_column;
      end else begin
        spe_in_column <= spe_this_column;
      end
    end
  end

  // schedule errors
  logic was_locked;
  logic expect_col;
  logic sched_fault;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      was_locked <= 1'b0;
      expect_col <= 1'b0;
      sched_fault <= 1'b0;
      sched_errors <= 16'd0;
    end else begin
      was_locked <= sched_locked;
      expect_col <= cycle_last;
      sched_fault <= was_locked && ((raw_col != expect_col) || (raw_valid != s1_valid));
      if (sched_fault && (sched_errors != 16'hFFFF))
        sched_errors <= sched_errors + 16'd1;
    end
  end

  // ring position and step correction
  logic [6:0] head_group;
  logic [6:0] step_error;
  logic       shift_en;
  logic       ring_enable;
  logic       follow_schedule;
  logic [6:0] head_group_free;
  logic       behind;
  logic       ahead;
  logic       extra_shift;
  logic       held_shift;
  logic       in_step_next;
  logic       head_update;
  logic       slot_update;

  // one correction per idle cycle: an extra shift in the idle cycle when the ring lags,
  // a held shift in the valid cycle after it when the ring leads. the error is taken a
  // cycle early. this is exact because the cycle before an extra shift never corrects,
  // and an extra shift cannot turn a lag into a lead
  assign ring_enable = shift_en || init_active;
  assign step_error = s1_grp - head_group;
  assign behind = (step_error != 7'd0) && (step_error <= 7'd64);
  assign ahead = (step_error > 7'd64);
  assign extra_shift = sched_locked && (phase_free == 3'd4) && behind;
  assign held_shift = (phase_free == 3'd0) && ahead;
  assign follow_schedule = init_active || !sched_locked;
  assign head_group_free = head_group + {6'd0, shift_en};

  always_comb begin
    if (!(bus_col || sched_locked))
      in_step_next = 1'b0;
    else if (follow_schedule)
      in_step_next = 1'b1;
    else if (bus_col)
      in_step_next = (head_group_free == 7'd0);
    else
      in_step_next = (head_group_free == group_free);
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_group <= 7'd0;
      shift_en <= 1'b0;
      in_step <= 1'b0;
      head_update <= 1'b0;
    end else begin
      head_group <= follow_schedule ? group_next : head_group_free;
      shift_en <= bus_col || (valid_free && !held_shift) || extra_shift;
      in_step <= in_step_next;
      head_update <= valid_next && in_step_next;
    end
  end

  assign slot_update = head_update && !init_active;

  // b3 window of 2048 columns
  logic window_first;
  logic window_close;

  assign window_first = (col_count == 10'd0) && !col_window;

  // the count bits are read only for a slot update, so no other pass may set b3_bad from them
  logic second_update;

  always_ff @(posedge clk) begin
    if (ring_enable) begin
      window_close <= window_first && slot_update;
      second_update <= slot_update;
    end
  end

  // second stage control
  // initialization writes every word twice, so a read in the first cycle after it, which
  // can meet the last write to the same word and return the old word, still finds zeros
  logic [6:0] init_addr;
  logic       s2_write;
  logic       s2_init;
  logic [6:0] s2_addr;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_addr <= 7'd0;
      s2_write <= 1'b0;
      s2_init <= 1'b0;
    end else begin
      if (init_active)
        init_addr <= init_addr + 7'd1;
      s2_write <= slot_update || init_active;
      s2_init <= init_active;
    end
  end

  always_ff @(posedge clk) begin
    s2_addr <= init_active ? init_addr : s1_grp;
  end

  // running bip-8 memory
  logic        hist_re;
  logic [6:0]  hist_raddr;
  logic [63:0] hist_rdata;
  logic        hist_we;
  logic [6:0]  hist_waddr;
  logic [59:0] hist_wdata;
  logic [47:0] running_word;
  logic [11:0] count_word;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hist_re <= 1'b0;
      hist_we <= 1'b0;
    end else begin
      hist_re <= valid_next && in_step_next;
      hist_we <= s2_write;
    end
  end

  always_ff @(posedge clk) begin
    hist_raddr <= group_next;
    hist_waddr <= s2_addr;
    hist_wdata <= s2_init ? 60'd0 : {count_word, running_word};
  end

  regfile_128x64 u_hist (
    .clk(clk),
    .re(hist_re),
    .raddr(hist_raddr),
    .rdata(hist_rdata),
    .we(hist_we),
    .waddr(hist_waddr),
    .wdata({4'd0, hist_wdata}),
    .wmask({64{1'b1}})
  );

  // circulating slot state
  logic payload_column;

  assign payload_column = (row_col >= 7'd3);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        ring_clk;
    slot_state_t [STAGES-1:0] stage;
    slot_state_t entry_state;
    slot_state_t second_state;
    logic [7:0]  lane_byte;
    logic        lane_spe;
    logic        lane_j1;
    logic [9:0]  pos_next;
    logic        b3_byte;
    logic        c2_byte;
    logic [7:0]  parity_diff;
    logic [3:0]  bit_errors;
    logic [7:0]  entry_byte;
    logic        entry_spe;
    logic        entry_j1;
    logic        entry_b3;
    logic [3:0]  entry_errors;
    logic [7:0]  running_old;
    logic [7:0]  running_new;
    logic [1:0]  count_old;
    logic [1:0]  count_new;
    logic        check_errored;

    clock_gate u_ring_gate (
      .clk(clk),
      .enable(ring_enable),
      .scan_en(scan_en),
      .gated_clk(ring_clk)
    );

    assign lane_byte = s1_data[8 * lane +: 8];
    assign lane_spe = s1_spe[lane];
    assign lane_j1 = s1_j1[lane];

    // head update
    always_comb begin
      if (lane_j1)
        pos_next = 10'd0;
      else if (lane_spe && (stage[0].pos != POS_NONE))
        pos_next = stage[0].pos + 10'd1;
      else
        pos_next = stage[0].pos;
    end

    assign b3_byte = lane_spe && !lane_j1 && (stage[0].pos == POS_B3 - 10'd1);
    assign c2_byte = lane_spe && !lane_j1 && (stage[0].pos == POS_C2 - 10'd1);
    assign parity_diff = lane_byte ^ stage[0].bip_held;

    always_comb begin
      bit_errors = 4'd0;
      for (int b = 0; b < 8; b++)
        bit_errors = bit_errors + {3'd0, parity_diff[b]};
    end

    always_comb begin
      entry_state = stage[0];
      if (init_active) begin
        entry_state = SLOT_RESET;
      end else if (head_update) begin
        entry_state.pos = pos_next;
        if (c2_byte)
          entry_state.c2_zero = (lane_byte == 8'h00);
        entry_state.spe_seen = (stage[0].spe_seen && !take) || lane_spe;
        entry_state.ff_nomark = (stage[0].ff_nomark && !take) || ((lane_byte == 8'hFF) && !lane_spe && payload_column);
      end
    end

    // second stage: held parity and b3 degrade
    assign running_old = hist_rdata[8 * lane +: 8];
    assign count_old = hist_rdata[48 + 2 * lane +: 2];
    assign check_errored = entry_b3 && (entry_errors != 4'd0) && (entry_errors >= b3_threshold);

    always_comb begin
      if (window_close)
        count_new = {1'b0, check_errored};
      else if (count_old == B3_COUNT_MAX)
        count_new = B3_COUNT_MAX;
      else
        count_new = count_old + {1'b0, check_errored};
    end

    always_comb begin
      second_state = ~stage[STAGES - 1];
      if (entry_j1)
        second_state.bip_held = running_old;
      if (window_close && (count_old == 2'd0))
        second_state.b3_bad = 1'b0;
      else if (second_update && !window_close && count_new[1])
        second_state.b3_bad = 1'b1;
    end

    always_comb begin
      if (entry_j1)
        running_new = entry_byte;
      else if (entry_spe)
        running_new = running_old ^ entry_byte;
      else
        running_new = running_old;
    end

    assign running_word[8 * lane +: 8] = running_new;
    assign count_word[2 * lane +: 2] = count_new;

    // the flops have only an inverted output, so odd stages hold the complement and
    // every stage takes that output of the next one without an inverter
    always_ff @(posedge ring_clk) begin
      for (int k = 0; k < STAGES - 2; k++)
        stage[k] <= ~stage[k + 1];
      stage[STAGES - 2] <= second_state;
      stage[STAGES - 1] <= ~entry_state;
      entry_byte <= lane_byte;
      entry_spe <= lane_spe;
      entry_j1 <= lane_j1 && slot_update;
      entry_b3 <= b3_byte && slot_update;
      entry_errors <= bit_errors;
    end

    // window indications
    assign head_ind[4 * lane + 3] = stage[0].b3_bad;
    assign head_ind[4 * lane + 2] = stage[0].c2_zero;
    assign head_ind[4 * lane + 1] = !stage[0].ff_nomark && !stage[0].spe_seen;
    assign head_ind[4 * lane] = stage[0].ff_nomark && !stage[0].spe_seen;

    // alignment fields of the primary copy
    if (PRIMARY) begin : g_align
      align_state_t [STAGES-1:0] align_stage;
      align_state_t align_entry;
      logic [6:0]   j1_age;

      assign j1_age = col_count[6:0] - align_stage[0].j1_stamp;

      always_comb begin
        align_entry = align_stage[0];
        if (init_active) begin
          align_entry = '0;
        end else if (head_update) begin
          if (j1_age > J1_MAX_AGE)
            align_entry.j1_valid = 1'b0;
          if (lane_j1) begin
            align_entry.j1_stamp = col_count[6:0];
            align_entry.j1_valid = 1'b1;
          end
          if (row_col == 7'd2)
            align_entry.just2 = lane_spe;
          if (row_col == 7'd3)
            align_entry.just3 = !lane_spe;
        end
      end

      always_ff @(posedge ring_clk) begin
        for (int k = 0; k < STAGES - 1; k++)
          align_stage[k] <= ~align_stage[k + 1];
        align_stage[STAGES - 1] <= ~align_entry;
      end

      assign hist2_wdata[10 * lane +: 10] = ~align_stage[STAGES - 1];
    end else begin : g_no_align
      assign hist2_wdata[10 * lane +: 10] = 10'd0;
    end
  end

  // alignment word write
  if (PRIMARY) begin : g_hist2
    assign hist2_we = s2_write;
    assign hist2_waddr = s2_addr;
  end else begin : g_no_hist2
    assign hist2_we = 1'b0;
    assign hist2_waddr = 7'd0;
  end

endmodule
