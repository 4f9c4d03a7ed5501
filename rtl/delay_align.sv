module delay_align #(
  parameter int SLOT_GROUPS_PER_WORD = 32
) (
  input  logic clk,
  input  logic core_rst_n,
  input  logic init_active,
  input  logic [7:0] ti_sched_cyc,
  input  logic ti_in_step,
  input  logic ti_s1_valid,
  input  logic [6:0] ti_s1_grp,
  input  logic [47:0] ti_s1_data,
  // only the low seven bits of the column count are needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0] ti_col_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0] ti_row_col,
  input  logic hist2_we,
  input  logic [6:0] hist2_waddr,
  input  logic [59:0] hist2_wdata,
  input  logic [7:0] ri_sched_cyc,
  input  logic ri_sched_locked,
  input  logic ri_s1_valid,
  input  logic [6:0] ri_s1_grp,
  input  logic [5:0] ri_s1_j1,
  input  logic [5:0] head_sel_primary,
  output logic [5:0] head_aligned,
  output logic [47:0] prim_data,
  output logic [5:0] prim_spe,
  output logic [5:0] prim_j1,
  input  logic tbl_req,
  input  logic [9:0] tbl_addr,
  output logic tbl_ack,
  output logic [20:0] tbl_rdata
);

  localparam logic [2:0] UNMEASURED = 3'd0;
  localparam logic [2:0] ALIGNED = 3'd1;
  localparam logic [2:0] NOT_ALIGNED = 3'd2;
  localparam logic [2:0] STEP_UP = 3'd3;
  localparam logic [2:0] STEP_DOWN = 3'd4;
  localparam logic [2:0] STEPPED = 3'd5;
  localparam logic [6:0] DEFAULT_OFFSET = 7'd2;

  localparam logic [2:0] TABLE_IDLE = 3'd0;
  localparam logic [2:0] TABLE_DIVIDE = 3'd1;
  localparam logic [2:0] TABLE_WAIT = 3'd2;
  localparam logic [2:0] TABLE_READ = 3'd3;
  localparam logic [2:0] TABLE_DONE = 3'd4;

  // one 256x256 buffer a lane holds 64 columns only at 32 slot groups a word
  assert property (@(posedge clk) SLOT_GROUPS_PER_WORD == 32);

  // initialization sweep
  // The sweep runs one cycle behind initialization. Its last write can replace one
  // tracker write to HIST2, which the tracker repeats a column later.
  logic init_sweep;
  logic [6:0] sweep_word;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_sweep <= 1'b0;
      sweep_word <= 7'd0;
    end else begin
      init_sweep <= init_active;
      if (init_sweep)
        sweep_word <= sweep_word + 7'd1;
    end
  end

  // primary events (HIST2)
  logic event_we;
  logic [6:0] event_waddr;
  logic [59:0] event_wdata;
  logic event_re;
  logic [6:0] event_raddr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] event_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      event_we <= 1'b0;
    else
      event_we <= init_sweep || hist2_we;
  end

  always_ff @(posedge clk) begin
    event_waddr <= init_sweep ? sweep_word : hist2_waddr;
    event_wdata <= init_sweep ? 60'd0 : hist2_wdata;
  end

  regfile_128x64 u_hist2 (
    .clk(clk),
    .re(event_re),
    .raddr(event_raddr),
    .rdata(event_rdata),
    .we(event_we),
    .waddr(event_waddr),
    .wdata({4'd0, event_wdata}),
    .wmask({4'd0, {60{1'b1}}})
  );

  // ring-in look-ahead
  // It names the slot group that reaches ring-in S1 five cycles later. Because it is
  // loaded from the previous cycle, ring-in cycle 0 restarts it at schedule cycle 6.
  logic [2:0] ahead_phase;
  logic [6:0] ahead_group;
  logic ahead_valid;

  assign ahead_valid = ri_sched_locked && ahead_phase != 3'd4;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ahead_phase <= 3'd0;
      ahead_group <= 7'd0;
    end else if (ri_sched_cyc == 8'd0) begin
      ahead_phase <= 3'd1;
      ahead_group <= 7'd5;
    end else if (ahead_phase == 3'd4 && ahead_group == 7'd0) begin
      // cycle 159, the only idle cycle after group 127
      ahead_phase <= 3'd0;
    end else begin
      ahead_phase <= ahead_phase == 3'd4 ? 3'd0 : ahead_phase + 3'd1;
      ahead_group <= ahead_phase == 3'd4 ? ahead_group : ahead_group + 7'd1;
    end
  end

  // table port
  logic [2:0] table_state;
  logic [9:0] table_bits;
  logic [2:0] table_lane;
  logic [3:0] table_count;
  logic [3:0] table_partial;
  logic table_take;
  logic table_issue;
  logic table_force;
  logic [2:0] table_wait;
  logic ahead_read;
  logic pre2_table;

  // A regular schedule frees the look-ahead within eight cycles. After seven busy cycles the
  // table read takes the eighth, and that group's pass goes down the pipeline as not valid,
  // so that column starts less than four cycles apart cannot starve the port.
  assign table_partial = {table_lane, table_bits[9]};
  assign table_take = table_partial >= 4'd6;
  assign table_force = table_state == TABLE_WAIT && table_wait == 3'd7;
  assign table_issue = table_state == TABLE_WAIT && (!ahead_valid || table_force);
  assign ahead_read = ahead_valid && !table_force;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      table_wait <= 3'd0;
    else if (table_state == TABLE_WAIT && !table_issue)
      table_wait <= table_wait + 3'd1;
    else
      table_wait <= 3'd0;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      table_state <= TABLE_IDLE;
    end else begin
      case (table_state)
        TABLE_IDLE:
          if (tbl_req)
            table_state <= TABLE_DIVIDE;
        TABLE_DIVIDE:
          if (table_count == 4'd9)
            table_state <= TABLE_WAIT;
        TABLE_WAIT:
          if (table_issue)
            table_state <= TABLE_READ;
        TABLE_READ:
          if (pre2_table)
            table_state <= TABLE_DONE;
        default:
          if (!tbl_req)
            table_state <= TABLE_IDLE;
      endcase
    end
  end

  // slot to word and lane, one quotient bit a cycle
  always_ff @(posedge clk) begin
    if (table_state == TABLE_IDLE) begin
      table_bits <= tbl_addr;
      table_lane <= 3'd0;
      table_count <= 4'd0;
    end else if (table_state == TABLE_DIVIDE) begin
      table_bits <= {table_bits[8:0], table_take};
      table_lane <= table_take ? 3'(table_partial - 4'd6) : table_partial[2:0];
      table_count <= table_count + 4'd1;
    end
  end

  // alignment state read (HIST3), four cycles before S1
  logic align_re;
  logic [6:0] align_raddr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] align_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic align_we;
  logic [6:0] align_waddr;
  logic [59:0] align_wdata;
  logic [59:0] align_wmask;
  logic pre4_valid;
  logic pre4_table;
  logic pre4_update;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      align_re <= 1'b0;
      pre4_valid <= 1'b0;
      pre4_table <= 1'b0;
      pre4_update <= 1'b0;
    end else begin
      align_re <= ahead_read || table_issue;
      pre4_valid <= ahead_read;
      pre4_table <= table_issue;
      pre4_update <= !init_active;
    end
  end

  always_ff @(posedge clk) begin
    align_raddr <= ahead_read ? ahead_group : table_bits[6:0];
  end

  regfile_128x64 u_hist3 (
    .clk(clk),
    .re(align_re),
    .raddr(align_raddr),
    .rdata(align_rdata),
    .we(align_we),
    .waddr(align_waddr),
    .wdata({4'd0, align_wdata}),
    .wmask({4'd0, align_wmask})
  );

  // three cycles before S1
  logic pre3_valid;
  logic pre3_table;
  logic pre3_update;
  logic [6:0] pre3_group;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pre3_valid <= 1'b0;
      pre3_table <= 1'b0;
      pre3_update <= 1'b0;
    end else begin
      pre3_valid <= pre4_valid;
      pre3_table <= pre4_table;
      pre3_update <= pre4_update;
    end
  end

  always_ff @(posedge clk) begin
    pre3_group <= align_raddr;
  end

  // tributary-in column at S1, predicted three cycles ahead
  logic column_turns;
  logic [6:0] row_turned;

  assign column_turns = ti_sched_cyc >= 8'd157;
  assign row_turned = ti_row_col == 7'd89 ? 7'd0 : ti_row_col + 7'd1;

  // two cycles before S1
  logic pre2_valid;
  logic pre2_update;
  logic [59:0] align_word;
  logic [6:0] column_ahead;
  logic [6:0] row_ahead;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_re <= 1'b0;
      pre2_valid <= 1'b0;
      pre2_table <= 1'b0;
      pre2_update <= 1'b0;
    end else begin
      event_re <= pre3_valid;
      pre2_valid <= pre3_valid;
      pre2_table <= pre3_table;
      pre2_update <= pre3_update;
    end
  end

  always_ff @(posedge clk) begin
    event_raddr <= pre3_group;
    align_word <= align_rdata[59:0];
    column_ahead <= ti_col_count[6:0] + {6'd0, column_turns};
    row_ahead <= column_turns ? row_turned : ti_row_col;
  end

  // read column and row column at the stored offset
  logic [5:0][6:0] pre2_offset;
  logic [5:0][2:0] pre2_state;
  logic [5:0][7:0] row_difference;

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      pre2_offset[lane] = align_word[10 * lane +: 7];
      pre2_state[lane] = align_word[10 * lane + 7 +: 3];
      row_difference[lane] = {1'b0, row_ahead} - {1'b0, pre2_offset[lane]};
    end
  end

  // one cycle before S1
  logic pre1_valid;
  logic pre1_update;
  logic [6:0] pre1_group;
  logic [5:0][6:0] pre1_column;
  logic [5:0][6:0] pre1_row;
  logic [5:0][6:0] pre1_offset;
  logic [5:0][2:0] pre1_state;
  logic [6:0] pre1_ti_column;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pre1_valid <= 1'b0;
      pre1_update <= 1'b0;
    end else begin
      pre1_valid <= pre2_valid;
      pre1_update <= pre2_update;
    end
  end

  always_ff @(posedge clk) begin
    pre1_group <= event_raddr;
    pre1_ti_column <= column_ahead;
    for (int lane = 0; lane < 6; lane++) begin
      pre1_column[lane] <= column_ahead - pre2_offset[lane];
      pre1_row[lane] <= row_difference[lane][7] ? row_difference[lane][6:0] + 7'd90 : row_difference[lane][6:0];
      pre1_offset[lane] <= pre2_offset[lane];
      pre1_state[lane] <= pre2_state[lane];
    end
  end

  // phase limits of the range check
  // The ring-in cycle cyc(c) is folded into the limits a cycle early, so that the phase
  // flags of the S1 pass need only a compare with the tributary-in cycle.
  logic signed [9:0] ri_cycle_ahead;
  logic signed [9:0] lead_64_limit;
  logic signed [9:0] lead_minus96_limit;
  logic signed [9:0] lag_120_limit;
  logic signed [9:0] lag_minus40_limit;

  assign ri_cycle_ahead = 10'({1'b0, event_raddr} + {3'd0, event_raddr[6:2]});

  always_ff @(posedge clk) begin
    lead_64_limit <= ri_cycle_ahead + 10'sd64;
    lead_minus96_limit <= ri_cycle_ahead - 10'sd96;
    lag_120_limit <= ri_cycle_ahead + 10'sd120;
    lag_minus40_limit <= ri_cycle_ahead - 10'sd40;
  end

  // table read result
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      tbl_ack <= 1'b0;
    else
      tbl_ack <= pre2_table;
  end

  // bits 20:10 of ALIGN_STATE read as 0
  always_ff @(posedge clk) begin
    tbl_rdata <= {11'd0, align_word[10 * table_lane +: 10]};
  end

  // offset steps
  // A step down skips the column at the stored offset and a step up repeats the column
  // before it. Either is taken only where that column is the primary's row column 0 or 1,
  // which carry no payload.
  logic [5:0] step_down;
  logic [5:0] step_up;
  logic [5:0][6:0] read_column;
  logic [5:0][6:0] read_row;
  logic [5:0][6:0] used_offset;

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      step_down[lane] = pre1_state[lane] == STEP_DOWN && pre1_row[lane] <= 7'd1;
      step_up[lane] = pre1_state[lane] == STEP_UP && (pre1_row[lane] == 7'd1 || pre1_row[lane] == 7'd2);
      if (step_down[lane]) begin
        read_column[lane] = pre1_column[lane] + 7'd1;
        read_row[lane] = pre1_row[lane] + 7'd1;
        used_offset[lane] = pre1_offset[lane] - 7'd1;
      end else if (step_up[lane]) begin
        read_column[lane] = pre1_column[lane] - 7'd1;
        read_row[lane] = pre1_row[lane] - 7'd1;
        used_offset[lane] = pre1_offset[lane] + 7'd1;
      end else begin
        read_column[lane] = pre1_column[lane];
        read_row[lane] = pre1_row[lane];
        used_offset[lane] = pre1_offset[lane];
      end
    end
  end

  // buffer write schedule
  // A full word is written in the first cycle that the ring-in reads leave free, which
  // a regular schedule gives within five tries. The fifth try takes the cycle of a read,
  // so that a moved ring-in column start cannot let the next word overrun the holding
  // register. The lanes then lose that one read.
  logic ti_last;
  logic word_ready;
  logic write_pending;
  logic [2:0] write_wait;
  logic write_request;
  logic write_force;
  logic write_issue;
  logic read_issue;
  logic [7:0] write_addr;

  assign ti_last = ti_s1_valid && ti_s1_grp[4:0] == 5'd31;
  assign write_request = word_ready || write_pending;
  assign write_force = write_pending && write_wait == 3'd4;
  assign write_issue = write_request && (!pre1_valid || write_force);
  assign read_issue = pre1_valid && !write_force;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      word_ready <= 1'b0;
      write_pending <= 1'b0;
      write_wait <= 3'd0;
    end else begin
      word_ready <= ti_last;
      write_pending <= write_request && !write_issue;
      write_wait <= write_request && !write_issue ? write_wait + 3'd1 : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (ti_last)
      write_addr <= {ti_col_count[5:0], ti_s1_grp[6:5]};
  end

  // lanes
  align_lane u_lane0 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .ti_valid(ti_s1_valid),
    .ti_index(ti_s1_grp[4:0]),
    .ti_byte(ti_s1_data[7:0]),
    .rd_en(read_issue),
    .rd_addr({read_column[0][5:0], pre1_group[6:5]}),
    .rd_byte(pre1_group[4:0]),
    .wr_en(write_issue),
    .wr_addr(write_addr),
    .prim_byte(prim_data[7:0])
  );

  align_lane u_lane1 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .ti_valid(ti_s1_valid),
    .ti_index(ti_s1_grp[4:0]),
    .ti_byte(ti_s1_data[15:8]),
    .rd_en(read_issue),
    .rd_addr({read_column[1][5:0], pre1_group[6:5]}),
    .rd_byte(pre1_group[4:0]),
    .wr_en(write_issue),
    .wr_addr(write_addr),
    .prim_byte(prim_data[15:8])
  );

  align_lane u_lane2 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .ti_valid(ti_s1_valid),
    .ti_index(ti_s1_grp[4:0]),
    .ti_byte(ti_s1_data[23:16]),
    .rd_en(read_issue),
    .rd_addr({read_column[2][5:0], pre1_group[6:5]}),
    .rd_byte(pre1_group[4:0]),
    .wr_en(write_issue),
    .wr_addr(write_addr),
    .prim_byte(prim_data[23:16])
  );

  align_lane u_lane3 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .ti_valid(ti_s1_valid),
    .ti_index(ti_s1_grp[4:0]),
    .ti_byte(ti_s1_data[31:24]),
    .rd_en(read_issue),
    .rd_addr({read_column[3][5:0], pre1_group[6:5]}),
    .rd_byte(pre1_group[4:0]),
    .wr_en(write_issue),
    .wr_addr(write_addr),
    .prim_byte(prim_data[31:24])
  );

  align_lane u_lane4 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .ti_valid(ti_s1_valid),
    .ti_index(ti_s1_grp[4:0]),
    .ti_byte(ti_s1_data[39:32]),
    .rd_en(read_issue),
    .rd_addr({read_column[4][5:0], pre1_group[6:5]}),
    .rd_byte(pre1_group[4:0]),
    .wr_en(write_issue),
    .wr_addr(write_addr),
    .prim_byte(prim_data[39:32])
  );

  align_lane u_lane5 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .ti_valid(ti_s1_valid),
    .ti_index(ti_s1_grp[4:0]),
    .ti_byte(ti_s1_data[47:40]),
    .rd_en(read_issue),
    .rd_addr({read_column[5][5:0], pre1_group[6:5]}),
    .rd_byte(pre1_group[4:0]),
    .wr_en(write_issue),
    .wr_addr(write_addr),
    .prim_byte(prim_data[47:40])
  );

  // S1 cycle
  logic s1_valid;
  logic s1_update;
  logic [6:0] s1_group;
  logic [5:0][6:0] s1_column;
  logic [5:0] s1_payload;
  logic [5:0] s1_row2;
  logic [5:0] s1_row3;
  logic [5:0][6:0] s1_offset;
  logic [5:0] s1_stepped;
  logic [59:0] event_word;
  logic [6:0] s1_ti_column;
  logic [5:0] s1_aligned;
  logic [5:0] s1_stamp_match;
  logic [5:0] s1_offset_inner;
  logic [5:0] s1_offset_low;
  logic [5:0] s1_offset_high;
  logic s1_lead_64;
  logic s1_lead_minus96;
  logic s1_lag_120;
  logic s1_lag_minus40;
  logic signed [9:0] ti_cycle_ahead;

  assign ti_cycle_ahead = ti_sched_cyc == 8'd159 ? 10'sd0 : 10'(ti_sched_cyc) + 10'sd1;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
      s1_update <= 1'b0;
    end else begin
      s1_valid <= pre1_valid;
      s1_update <= pre1_update;
    end
  end

  always_ff @(posedge clk) begin
    s1_group <= pre1_group;
    event_word <= event_rdata[59:0];
    s1_ti_column <= pre1_ti_column;
    s1_lead_64 <= ti_cycle_ahead >= lead_64_limit;
    s1_lead_minus96 <= ti_cycle_ahead >= lead_minus96_limit;
    s1_lag_120 <= ti_cycle_ahead <= lag_120_limit;
    s1_lag_minus40 <= ti_cycle_ahead <= lag_minus40_limit;
    for (int lane = 0; lane < 6; lane++) begin
      s1_column[lane] <= read_column[lane];
      s1_payload[lane] <= read_row[lane] >= 7'd4;
      s1_row2[lane] <= read_row[lane] == 7'd2;
      s1_row3[lane] <= read_row[lane] == 7'd3;
      s1_offset[lane] <= used_offset[lane];
      s1_stepped[lane] <= step_down[lane] || step_up[lane];
      s1_aligned[lane] <= pre1_valid && pre1_update && pre1_state[lane] == ALIGNED;
      s1_stamp_match[lane] <= event_rdata[10 * lane + 7] && event_rdata[10 * lane +: 7] == pre1_column[lane];
      s1_offset_inner[lane] <= pre1_offset[lane] >= 7'd2 && pre1_offset[lane] <= 7'd62;
      s1_offset_low[lane] <= pre1_offset[lane] <= 7'd1;
      s1_offset_high[lane] <= pre1_offset[lane] == 7'd63 || pre1_offset[lane] == 7'd64;
    end
  end

  // regenerated marks and offset measurement
  logic [5:0][6:0] j1_stamp;
  logic [5:0] j1_valid;
  logic [5:0] just2;
  logic [5:0] just3;
  logic measure;

  // ti_in_step is low until the tributary-in schedule locks, so it stands for the lock too
  assign measure = s1_valid && s1_update && ri_s1_valid && ri_s1_grp == s1_group && ti_in_step;

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      j1_stamp[lane] = event_word[10 * lane +: 7];
      j1_valid[lane] = event_word[10 * lane + 7];
      just2[lane] = event_word[10 * lane + 8];
      just3[lane] = event_word[10 * lane + 9];
    end
  end

  // aligned at this pass
  // A ring-in J1 keeps the slot aligned only when its measurement equals d and is in
  // range. The stamp was compared with the read column a cycle early, so only the column
  // prediction, the group and the J1 itself are checked here.
  logic column_kept;
  logic [5:0] offset_in_range;
  logic [5:0] j1_agrees;

  assign column_kept = ti_col_count[6:0] == s1_ti_column;

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      offset_in_range[lane] = s1_offset_inner[lane]
          || (s1_offset_low[lane] && (s1_offset[lane][0] ? s1_lead_minus96 : s1_lead_64))
          || (s1_offset_high[lane] && (s1_offset[lane][0] ? s1_lag_120 : s1_lag_minus40));
      j1_agrees[lane] = measure && column_kept && s1_stamp_match[lane] && offset_in_range[lane];
      head_aligned[lane] = s1_aligned[lane] && (!(ri_s1_valid && ri_s1_j1[lane]) || j1_agrees[lane]);
    end
  end

  // S2 cycle
  logic [5:0] s2_spe;
  logic [5:0] s2_j1;
  logic [5:0] s2_measure;
  logic [5:0] s2_stamp_valid;
  logic [5:0] s2_stepped;
  logic [5:0] s2_primary;
  logic [6:0] s2_group;
  logic [5:0][6:0] s2_distance;
  logic [5:0][6:0] s2_offset;
  logic s2_lead_64;
  logic s2_lead_minus96;
  logic s2_lag_120;
  logic s2_lag_minus40;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s2_measure <= 6'd0;
      s2_stepped <= 6'd0;
    end else begin
      s2_measure <= {6{measure}} & ri_s1_j1;
      s2_stepped <= {6{s1_valid && s1_update}} & s1_stepped;
    end
  end

  always_ff @(posedge clk) begin
    s2_primary <= head_sel_primary;
    s2_group <= s1_group;
    s2_stamp_valid <= j1_valid;
    s2_lead_64 <= s1_lead_64;
    s2_lead_minus96 <= s1_lead_minus96;
    s2_lag_120 <= s1_lag_120;
    s2_lag_minus40 <= s1_lag_minus40;
    for (int lane = 0; lane < 6; lane++) begin
      s2_spe[lane] <= s1_valid && (s1_payload[lane] || (s1_row3[lane] && !just3[lane]) || (s1_row2[lane] && just2[lane]));
      s2_j1[lane] <= s1_valid && j1_valid[lane] && s1_column[lane] == j1_stamp[lane];
      s2_distance[lane] <= ti_col_count[6:0] - j1_stamp[lane];
      s2_offset[lane] <= s1_offset[lane];
    end
  end

  always_ff @(posedge clk) begin
    prim_spe <= s2_spe;
    prim_j1 <= s2_j1;
  end

  // range check and new alignment state
  // D = 160 * distance + phase must lie in 64 to 10200, which only the distances 0, 1, 63
  // and 64 leave to the phase. A selected primary keeps its d when the measurement is
  // unusable, to avoid cutting it.
  logic [5:0] above_minimum;
  logic [5:0] below_maximum;
  logic [5:0][6:0] new_offset;
  logic [5:0][2:0] new_state;
  logic [5:0] write_slot;

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      above_minimum[lane] = s2_distance[lane] >= 7'd2 || (s2_distance[lane] == 7'd1 && s2_lead_minus96) || (s2_distance[lane] == 7'd0 && s2_lead_64);
      below_maximum[lane] = s2_distance[lane] <= 7'd62 || (s2_distance[lane] == 7'd63 && s2_lag_120) || (s2_distance[lane] == 7'd64 && s2_lag_minus40);
      write_slot[lane] = s2_measure[lane] || s2_stepped[lane];
      new_offset[lane] = s2_offset[lane];
      new_state[lane] = STEPPED;
      if (s2_measure[lane]) begin
        if (!s2_stamp_valid[lane] || !above_minimum[lane] || !below_maximum[lane]) begin
          new_state[lane] = NOT_ALIGNED;
          if (!s2_primary[lane])
            new_offset[lane] = DEFAULT_OFFSET;
        end else if (!s2_primary[lane]) begin
          new_offset[lane] = s2_distance[lane];
          new_state[lane] = ALIGNED;
        end else if (s2_distance[lane] > s2_offset[lane]) begin
          new_state[lane] = STEP_UP;
        end else if (s2_distance[lane] < s2_offset[lane]) begin
          new_state[lane] = STEP_DOWN;
        end else begin
          new_state[lane] = ALIGNED;
        end
      end
    end
  end

  // alignment state write
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      align_we <= 1'b0;
    else
      align_we <= init_sweep || write_slot != 6'd0;
  end

  always_ff @(posedge clk) begin
    align_waddr <= init_sweep ? sweep_word : s2_group;
    for (int lane = 0; lane < 6; lane++) begin
      align_wdata[10 * lane +: 10] <= init_sweep ? {UNMEASURED, DEFAULT_OFFSET} : {new_state[lane], new_offset[lane]};
      align_wmask[10 * lane +: 10] <= {10{init_sweep || write_slot[lane]}};
    end
  end

endmodule
