module service_selector (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         init_active,
  input  logic         scan_en,
  input  logic [7:0]   ri_sched_cyc,
  input  logic         ri_s1_valid,
  input  logic [6:0]   ri_s1_grp,
  input  logic [5:0]   ri_s1_j1,
  input  logic [9:0]   ri_col_count,
  input  logic         ri_in_step,
  input  logic [23:0]  ri_head_ind,
  output logic         ri_take,
  input  logic [7:0]   ti_sched_cyc,
  input  logic         ti_s1_valid,
  input  logic [6:0]   ti_s1_grp,
  input  logic [9:0]   ti_col_count,
  input  logic         ti_in_step,
  input  logic [23:0]  ti_head_ind,
  output logic         ti_take,
  input  logic [125:0] cfg_head,
  input  logic         cfg_replaced,
  input  logic [5:0]   head_aligned,
  input  logic [2:0]   persist,
  input  logic [3:0]   holdoff,
  input  logic [5:0]   wtr,
  input  logic [7:0]   tick,
  output logic [5:0]   head_sel_primary,
  output logic [5:0]   tail_sel_primary,
  output logic [5:0]   tail_primary_ais,
  input  logic         tbl_req,
  input  logic [9:0]   tbl_addr,
  output logic         tbl_ack,
  output logic [20:0]  tbl_rdata
);

  // ring position
  // a lag of up to 25 groups is made up with extra shifts in idle cycles, a larger
  // one with held shifts in valid cycles, whichever is done first
  logic [6:0] head_group;
  logic [6:0] ring_error;
  logic       ring_in_step;
  logic       ring_behind;
  logic       ring_ahead;
  logic       ring_shift;
  logic       ring_update;

  assign ring_error = ri_s1_grp - head_group;
  assign ring_in_step = ring_error == 7'd0;
  assign ring_behind = !ring_in_step && ring_error <= 7'd25;
  assign ring_ahead = ring_error > 7'd25;
  assign ring_shift = init_active || (ri_s1_valid && !ring_ahead) || (!ri_s1_valid && ring_behind);
  assign ring_update = ri_s1_valid && ring_in_step && !init_active;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      head_group <= 7'd0;
    else if (ring_shift)
      head_group <= head_group + 7'd1;
  end

  // selection ring
  logic       ring_clock;
  logic [127:0][5:0] ring_use;
  logic [127:0][5:0] ring_apply;
  logic [127:0][5:0] ring_ais;
  logic [5:0] head_use;
  logic [5:0] head_apply;
  logic [5:0] head_ais;
  logic [5:0] tail_use;
  logic [5:0] tail_apply;
  logic [5:0] tail_ais;

  clock_gate u_ring_gate (
    .clk(clk),
    .enable(ring_shift),
    .scan_en(scan_en),
    .gated_clk(ring_clock)
  );

  // odd stages hold the complement, so that every stage takes the inverted output of the
  // next one and the flops need no inverter
  always_ff @(posedge ring_clock) begin
    for (int stage = 0; stage < 127; stage++) begin
      ring_use[stage] <= ~ring_use[stage + 1];
      ring_apply[stage] <= ~ring_apply[stage + 1];
      ring_ais[stage] <= ~ring_ais[stage + 1];
    end
    ring_use[127] <= ~tail_use;
    ring_apply[127] <= ~tail_apply;
    ring_ais[127] <= ~tail_ais;
  end

  assign head_use = ring_use[0];
  assign head_apply = ring_apply[0];
  assign head_ais = ring_ais[0];

  // sweep capture
  logic        sweep_hit;
  logic [5:0]  capture_fail;
  logic [11:0] capture_cmd;

  assign sweep_hit = ri_s1_valid && !init_active && (ri_col_count[2:0] == ri_s1_grp[6:4]);
  assign ri_take = sweep_hit;

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      capture_fail[lane] = (ri_head_ind[4 * lane +: 4] != 4'd0) || !ri_in_step;
      capture_cmd[2 * lane +: 2] = cfg_head[21 * lane + 13 +: 2];
    end
  end

  // replaced configuration words
  // A captured word that config_table replaced for ring-out carries no command of the group,
  // so its entry is marked and the evaluation keeps each slot's command of its last sweep.
  // The mark is written a cycle after the capture, which keeps cfg_replaced off the entry
  // write data, and the evaluation takes it a cycle after the pop.
  logic        mark_write;
  logic [4:0]  mark_entry;
  logic        mark_replaced;
  logic [31:0] entry_replaced;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      mark_write <= 1'b0;
    else
      mark_write <= sweep_hit;
  end

  always_ff @(posedge clk) begin
    mark_entry <= ri_s1_grp[4:0];
    mark_replaced <= cfg_replaced;
    if (mark_write)
      entry_replaced[mark_entry] <= mark_replaced;
  end

  // group pointers
  // capture_group is the next group the sweep should capture, pop_group the next one
  // to evaluate, done_group the next one whose result is stored, and apply_group the
  // next one whose result goes into the ring. Entry g mod 32 holds group g.
  logic [6:0] capture_group;
  logic [6:0] pop_group;
  logic [6:0] done_group;
  logic [6:0] apply_group;
  logic [6:0] queue_count;
  logic       queue_empty;
  logic       capture_next;
  logic       flush;
  logic [2:0] sweep_band;
  logic [7:0] band_start;
  logic       band_passed;
  logic [6:0] band_group;
  logic [2:0] next_band;
  logic       rebase;
  logic       clear_windows;
  logic       pop_now;
  logic       write_back;
  logic       apply_step;

  assign queue_count = capture_group - apply_group;
  assign queue_empty = queue_count == 7'd0;
  assign capture_next = (ri_s1_grp == capture_group) && (queue_count != 7'd32);
  assign flush = sweep_hit && !capture_next;

  // first group of the next band that the sweep reaches, taken while the queue is empty.
  // It is registered because it only matters after the queue has run dry.
  assign sweep_band = ri_col_count[2:0];
  assign band_start = {1'b0, sweep_band, 4'd0} + {3'd0, sweep_band, 2'd0};
  assign band_passed = ri_sched_cyc >= band_start;
  assign band_group = {next_band, 4'd0};

  always_ff @(posedge clk) begin
    next_band <= sweep_band + {2'd0, band_passed};
  end

  assign rebase = !init_active && !sweep_hit && queue_empty && (band_group != pop_group);
  assign clear_windows = flush || rebase;

  // a result whose pass finds the ring out of step is dropped, and the next sweep writes the
  // selection again
  assign apply_step = ri_s1_valid && !init_active && (ri_s1_grp == apply_group)
      && (apply_group != done_group);

  always_ff @(posedge clk) begin
    if (!core_rst_n || init_active) begin
      capture_group <= 7'd0;
      pop_group <= 7'd0;
      done_group <= 7'd0;
      apply_group <= 7'd0;
    end else if (flush) begin
      capture_group <= ri_s1_grp + 7'd1;
      pop_group <= ri_s1_grp;
      done_group <= ri_s1_grp;
      apply_group <= ri_s1_grp;
    end else if (rebase) begin
      capture_group <= band_group;
      pop_group <= band_group;
      done_group <= band_group;
      apply_group <= band_group;
    end else begin
      if (sweep_hit)
        capture_group <= capture_group + 7'd1;
      if (pop_now)
        pop_group <= pop_group + 7'd1;
      if (write_back)
        done_group <= done_group + 7'd1;
      if (apply_step)
        apply_group <= apply_group + 7'd1;
    end
  end

  // tributary-in take, decided one cycle ahead
  // The group and validity of the next ti S1 cycle follow from this one. A moved ti column
  // start breaks the guess, and the take is then not recorded.
  logic [6:0] take_group_next;
  logic       take_valid_next;
  logic [6:0] window_base_next;
  logic [31:0] ti_full;
  logic       take_entry_full;
  logic       take_next;
  logic [6:0] take_group;
  logic [5:0] take_fail;
  logic [5:0] take_ais;
  logic       take_record;
  logic       pop_bypass;
  logic       take_keep;

  assign take_group_next = ti_s1_valid ? ti_s1_grp + 7'd1 : ti_s1_grp;
  assign take_valid_next = !ti_s1_valid || (ti_s1_grp[1:0] != 2'd3);
  assign window_base_next = pop_group + {6'd0, pop_now};
  assign take_entry_full = ti_full[take_group_next[4:0]]
      && !(pop_now && (take_group_next[4:0] == pop_group[4:0]));
  assign take_next = !init_active && take_valid_next
      && (7'(take_group_next - window_base_next) < 7'd32)
      && !take_entry_full && !clear_windows;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      ti_take <= 1'b0;
    else
      ti_take <= take_next;
  end

  always_ff @(posedge clk) begin
    take_group <= take_group_next;
  end

  // an ais or lop window, no spe mark seen, counts only with the registers in step
  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      take_fail[lane] = (ti_head_ind[4 * lane +: 4] != 4'd0) || !ti_in_step;
      take_ais[lane] = (ti_head_ind[4 * lane +: 2] != 2'd0) && ti_in_step;
    end
  end

  // a take that meets the pop of its own entry goes straight to the evaluation
  assign take_record = ti_take && ti_s1_valid && (ti_s1_grp == take_group) && !clear_windows
      && !init_active;
  assign pop_bypass = take_record && pop_now && (take_group[4:0] == pop_group[4:0]);
  assign take_keep = take_record && !pop_bypass;

  always_ff @(posedge clk) begin
    if (!core_rst_n || init_active || clear_windows) begin
      ti_full <= 32'd0;
    end else begin
      if (pop_now)
        ti_full[pop_group[4:0]] <= 1'b0;
      if (take_keep)
        ti_full[take_group[4:0]] <= 1'b1;
    end
  end

  // queue entries
  // bits 5:0 hold the secondary failures from capture and the new selection after the
  // evaluation, bits 11:6 the selection in use and then the switch-at-once flags, bits
  // 23:12 the commands and then the primary ais flags in 17:12. Captures come in valid
  // cycles and write-backs in idle ones.
  // Entries are stored inverted, so that the read multiplexer takes the flop outputs as
  // they are and the inverters sit once on the shared write data.
  logic [23:0] entry_data;
  logic [23:0] entry_ri [32];
  logic [11:0] entry_ti [32];
  logic [4:0]  read_index;
  logic [23:0] read_ri;
  logic [11:0] read_ti;
  logic        read_full;
  logic [5:0]  result_sel;
  logic [5:0]  result_once;
  logic [5:0]  result_ais;
  logic [6:0]  eval_group;

  assign entry_data = sweep_hit ? {capture_cmd, head_use, capture_fail}
      : {6'd0, result_ais, result_once, result_sel};

  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    logic ri_write;
    logic ti_write;
    logic ri_clock;
    logic ti_clock;
    logic [23:0] ri_fields;
    logic [11:0] ti_fields;

    assign ri_write = (sweep_hit && (ri_s1_grp[4:0] == 5'(entry)))
        || (write_back && (eval_group[4:0] == 5'(entry)));
    assign ti_write = take_keep && (take_group[4:0] == 5'(entry));

    clock_gate u_ri_gate (
      .clk(clk),
      .enable(ri_write),
      .scan_en(scan_en),
      .gated_clk(ri_clock)
    );

    clock_gate u_ti_gate (
      .clk(clk),
      .enable(ti_write),
      .scan_en(scan_en),
      .gated_clk(ti_clock)
    );

    always_ff @(posedge ri_clock) begin
      ri_fields <= ~entry_data;
    end

    always_ff @(posedge ti_clock) begin
      ti_fields <= ~{take_ais, take_fail};
    end

    assign entry_ri[entry] = ~ri_fields;
    assign entry_ti[entry] = ~ti_fields;
  end

  // one read port, for the pop in idle cycles and the ring update in valid ones
  assign read_index = ri_s1_valid ? apply_group[4:0] : pop_group[4:0];
  assign read_ri = entry_ri[read_index];
  assign read_ti = entry_ti[read_index];
  assign read_full = ti_full[read_index];

  // ring head update
  logic       apply_now;
  logic [5:0] apply_sel;
  logic [5:0] apply_once;
  logic [5:0] next_apply;
  logic [5:0] held_use;
  logic [5:0] common_j1;
  logic [5:0] next_use;
  logic [5:0] next_ais;

  assign apply_now = apply_step && ring_update;
  assign apply_sel = read_ri[5:0];
  assign apply_once = read_ri[11:6];
  assign next_apply = apply_now ? apply_sel : head_apply;
  assign held_use = apply_now ? ((apply_once & apply_sel) | (~apply_once & head_use)) : head_use;
  assign common_j1 = ri_s1_j1 & head_aligned;
  assign next_use = (common_j1 & next_apply) | (~common_j1 & held_use);
  assign next_ais = apply_now ? read_ri[17:12] : head_ais;

  // Alignment takes the selection after the stored result. A switch at the common J1 is left
  // out, because that J1's measurement equals d and gives the same alignment either way.
  assign head_sel_primary = held_use;

  // Ring-out takes the updated head from the tail stage in the S2 cycle, so that it needs no
  // path from head_aligned. The tail stage is odd and holds the complement.
  assign tail_sel_primary = ~ring_use[127];
  assign tail_primary_ais = ~ring_ais[127];

  always_comb begin
    if (init_active) begin
      tail_use = 6'd0;
      tail_apply = 6'd0;
      tail_ais = 6'd0;
    end else if (ring_update) begin
      tail_use = next_use;
      tail_apply = next_apply;
      tail_ais = next_ais;
    end else begin
      tail_use = head_use;
      tail_apply = head_apply;
      tail_ais = head_ais;
    end
  end

  // evaluation pipeline
  // A group is popped in an idle cycle, its two words are read, one port cycle is left
  // free, and both words are written. The result is stored in the next idle cycle, which
  // is also the next pop.
  logic [4:1] eval_step;
  logic       eval_busy;
  logic       eval_keep;
  logic       result_ready;
  logic [14:0] work_now;
  logic [14:0] work_next;
  logic        eval_kept;
  logic [5:0] pop_primary;
  logic [5:0] pop_pfail;
  logic [5:0] pop_ais;

  assign eval_busy = eval_step != 4'd0;
  assign pop_now = !init_active && !ri_s1_valid && (pop_group != capture_group) && !eval_busy;
  assign write_back = result_ready && !ri_s1_valid;
  assign pop_primary = pop_bypass ? take_fail : (read_full ? read_ti[5:0] : 6'h3F);
  assign pop_ais = pop_bypass ? take_ais : (read_full ? read_ti[11:6] : 6'd0);
  assign pop_pfail = pop_primary | {6{!ti_in_step}};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      eval_step <= 4'd0;
      eval_keep <= 1'b0;
      result_ready <= 1'b0;
    end else begin
      eval_step <= {eval_step[3:1], pop_now};
      if (pop_now)
        eval_keep <= 1'b1;
      else if (flush)
        eval_keep <= 1'b0;
      if (flush || write_back)
        result_ready <= 1'b0;
      else if (eval_step[4])
        result_ready <= eval_keep;
    end
  end

  // slots of the word under evaluation, five bits each (command, selection in use,
  // secondary and primary failure), with those of the second word waiting in work_next
  always_ff @(posedge clk) begin
    if (pop_now) begin
      eval_group <= pop_group;
      for (int position = 0; position < 3; position++) begin
        work_now[5 * position +: 5] <= {read_ri[12 + 2 * position +: 2], read_ri[6 + position],
            read_ri[position], pop_pfail[position]};
        work_next[5 * position +: 5] <= {read_ri[18 + 2 * position +: 2], read_ri[9 + position],
            read_ri[3 + position], pop_pfail[3 + position]};
      end
    end else if (eval_step[3]) begin
      work_now <= work_next;
    end
  end

  always_ff @(posedge clk) begin
    if (eval_step[1])
      eval_kept <= entry_replaced[eval_group[4:0]];
  end

  // wait-to-restore ticks, one sweep in every TICK, starting at the pop of group 0
  logic [7:0] tick_count;
  logic [7:0] tick_last;
  logic       tick_sweep;

  assign tick_last = (tick == 8'd0) ? 8'd0 : tick - 8'd1;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tick_count <= 8'd0;
      tick_sweep <= 1'b0;
    end else if (pop_now && (pop_group == 7'd0)) begin
      if (tick_count >= tick_last) begin
        tick_count <= 8'd0;
        tick_sweep <= 1'b1;
      end else begin
        tick_count <= tick_count + 8'd1;
        tick_sweep <= 1'b0;
      end
    end
  end

  // slot rules, three slots of one word
  logic [62:0] read_word;
  logic [62:0] eval_word;
  logic [2:0]  old_sel;
  logic [2:0]  old_forced;
  logic [2:0]  old_pcnt [3];
  logic [2:0]  old_scnt [3];
  logic [3:0]  old_hold [3];
  logic [5:0]  old_wtr [3];
  logic [2:0]  slot_pfail;
  logic [2:0]  slot_sfail;
  logic [2:0]  slot_use;
  logic [1:0]  slot_cmd [3];
  logic [2:0]  forced;
  logic [2:0]  forced_sel;
  logic [2:0]  new_sel;
  logic [2:0]  new_pdef;
  logic [2:0]  new_sdef;
  logic [2:0]  new_pend;
  logic [2:0]  new_once;
  logic [2:0]  new_pcnt [3];
  logic [2:0]  new_scnt [3];
  logic [3:0]  new_hold [3];
  logic [5:0]  new_wtr [3];
  logic [2:0]  hold_run;
  logic [2:0]  hold_done;
  logic [2:0]  wtr_run;
  logic [2:0]  wtr_done;
  logic [6:0]  wtr_sum [3];

  always_comb begin
    for (int position = 0; position < 3; position++) begin
      old_sel[position] = read_word[21 * position];
      old_pcnt[position] = read_word[21 * position + 3 +: 3];
      old_scnt[position] = read_word[21 * position + 6 +: 3];
      old_hold[position] = read_word[21 * position + 9 +: 4];
      old_wtr[position] = read_word[21 * position + 13 +: 6];
      old_forced[position] = read_word[21 * position + 20];

      slot_pfail[position] = work_now[5 * position];
      slot_sfail[position] = work_now[5 * position + 1];
      slot_use[position] = work_now[5 * position + 2];
      slot_cmd[position] = work_now[5 * position + 3 +: 2];

      // persistency
      if (!slot_pfail[position])
        new_pcnt[position] = 3'd0;
      else if (old_pcnt[position] == 3'd7)
        new_pcnt[position] = 3'd7;
      else
        new_pcnt[position] = old_pcnt[position] + 3'd1;
      if (!slot_sfail[position])
        new_scnt[position] = 3'd0;
      else if (old_scnt[position] == 3'd7)
        new_scnt[position] = 3'd7;
      else
        new_scnt[position] = old_scnt[position] + 3'd1;
      new_pdef[position] = slot_pfail[position] && (new_pcnt[position] >= persist);
      new_sdef[position] = slot_sfail[position] && (new_scnt[position] >= persist);

      // hold-off on the selected copy, wait-to-restore on the secondary
      hold_run[position] = old_sel[position]
          ? (new_pdef[position] && !new_sdef[position])
          : (new_sdef[position] && !new_pdef[position]);
      hold_done[position] = hold_run[position] && (old_hold[position] >= holdoff);
      wtr_run[position] = !old_sel[position] && !new_pdef[position];
      wtr_sum[position] = {1'b0, old_wtr[position]} + {6'd0, tick_sweep};
      wtr_done[position] = wtr_run[position] && (wtr_sum[position] >= {1'b0, wtr});

      // a forced evaluation leaves sel at the commanded copy, so sel and the forced bit keep the command
      if (eval_kept) begin
        forced[position] = old_forced[position];
        forced_sel[position] = old_sel[position];
      end else begin
        forced[position] = slot_cmd[position] == 2'd1 || slot_cmd[position] == 2'd2;
        forced_sel[position] = slot_cmd[position][1];
      end
      if (forced[position]) begin
        new_sel[position] = forced_sel[position];
        new_hold[position] = 4'd0;
        new_wtr[position] = 6'd0;
      end else begin
        if (hold_done[position])
          new_sel[position] = !old_sel[position];
        else if (wtr_done[position])
          new_sel[position] = 1'b1;
        else
          new_sel[position] = old_sel[position];
        new_hold[position] = (hold_run[position] && !hold_done[position])
            ? old_hold[position] + 4'd1 : 4'd0;
        new_wtr[position] = (wtr_run[position] && !wtr_done[position] && !hold_done[position])
            ? wtr_sum[position][5:0] : 6'd0;
      end

      // leaving a copy with a declared defect does not wait for the common J1
      new_once[position] = new_sel[position] ? new_sdef[position] : new_pdef[position];
      new_pend[position] = !new_once[position] && (new_sel[position] != slot_use[position]);

      eval_word[21 * position +: 21] = {forced[position], new_pend[position], new_wtr[position],
          new_hold[position], new_scnt[position], new_pcnt[position], new_sdef[position],
          new_pdef[position], new_sel[position]};
    end
  end

  always_ff @(posedge clk) begin
    if (pop_now)
      result_ais <= pop_ais;
    if (eval_step[3]) begin
      result_sel[2:0] <= new_sel;
      result_once[2:0] <= new_once;
    end
    if (eval_step[4]) begin
      result_sel[5:3] <= new_sel;
      result_once[5:3] <= new_once;
    end
  end

  // table access
  typedef enum logic [2:0] {
    TABLE_IDLE,
    TABLE_DIVIDE,
    TABLE_ISSUE,
    TABLE_FETCH,
    TABLE_READ,
    TABLE_ACK
  } table_state_t;

  table_state_t table_state;
  logic [3:0]   table_bit;
  logic [1:0]   table_pos;
  logic [7:0]   table_word;
  logic [2:0]   table_trial;
  logic         table_fits;
  logic         table_issue;
  logic         port_free;

  assign port_free = !init_active && !pop_now && !eval_step[1] && !eval_step[3] && !eval_step[4];
  assign table_issue = (table_state == TABLE_ISSUE) && port_free;

  // slot to word and position, one quotient bit a cycle
  assign table_trial = {table_pos, tbl_addr[table_bit]};
  assign table_fits = table_trial >= 3'd3;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      table_state <= TABLE_IDLE;
      tbl_ack <= 1'b0;
    end else begin
      tbl_ack <= table_state == TABLE_READ;
      case (table_state)
        TABLE_IDLE: begin
          if (tbl_req)
            table_state <= TABLE_DIVIDE;
        end
        TABLE_DIVIDE: begin
          if (table_bit == 4'd0)
            table_state <= TABLE_ISSUE;
        end
        TABLE_ISSUE: begin
          if (port_free)
            table_state <= TABLE_FETCH;
        end
        TABLE_FETCH: begin
          table_state <= TABLE_READ;
        end
        TABLE_READ: begin
          table_state <= TABLE_ACK;
        end
        default: begin
          table_state <= TABLE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (table_state == TABLE_IDLE) begin
      table_bit <= 4'd9;
      table_pos <= 2'd0;
      table_word <= 8'd0;
    end else if (table_state == TABLE_DIVIDE) begin
      table_bit <= table_bit - 4'd1;
      table_pos <= table_fits ? 2'(table_trial - 3'd3) : table_trial[1:0];
      table_word <= {table_word[6:0], table_fits};
    end
  end

  // the forced bit is kept for the evaluation and reads as 0
  always_comb begin
    case (table_pos)
      2'd1: tbl_rdata = {1'b0, read_word[40:21]};
      2'd2: tbl_rdata = {1'b0, read_word[61:42]};
      default: tbl_rdata = {1'b0, read_word[19:0]};
    endcase
  end

  // selector state memory
  // initialization writes zeros to every word, one a cycle, through the last
  // request, which the macro takes in the first cycle after it
  logic        sel_ce;
  logic        sel_we;
  logic [7:0]  sel_addr;
  logic [63:0] sel_wdata;
  logic [63:0] sel_rdata;
  logic [7:0]  init_addr;

  sram_256x64 u_sel (
    .clk(clk),
    .ce(sel_ce),
    .we(sel_we),
    .addr(sel_addr),
    .wdata(sel_wdata),
    .rdata(sel_rdata)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_addr <= 8'd0;
      sel_ce <= 1'b0;
      sel_we <= 1'b0;
    end else begin
      if (init_active)
        init_addr <= init_addr + 8'd1;
      sel_ce <= init_active || pop_now || eval_step[1] || eval_step[3] || eval_step[4]
          || table_issue;
      sel_we <= init_active || eval_step[3] || eval_step[4];
    end
  end

  always_ff @(posedge clk) begin
    if (init_active)
      sel_addr <= init_addr;
    else if (pop_now)
      sel_addr <= {pop_group, 1'b0};
    else if (eval_step[1] || eval_step[3] || eval_step[4])
      sel_addr <= {eval_group, eval_step[1] || eval_step[4]};
    else
      sel_addr <= table_word;
    sel_wdata <= init_active ? 64'd0 : {1'b0, eval_word};
    read_word <= sel_rdata[62:0];
  end

  // selector rules
  // the rules follow the sequence style of "The Temporal Logic Sugar"
  // delays are written as pipeline steps and $past, since the simulator rejects ## there
  for (genvar position = 0; position < 3; position++) begin : g_rules
    for (genvar half = 0; half < 2; half++) begin : g_half
      holdoff_before_leaving_primary: assert property (@(posedge clk) disable iff (!core_rst_n)
          eval_step[3 + half] && !forced[position] && old_sel[position] && !new_sel[position]
          |-> new_pdef[position] && !new_sdef[position] && old_hold[position] >= holdoff);

      holdoff_or_wtr_before_leaving_secondary: assert property (@(posedge clk)
          disable iff (!core_rst_n)
          eval_step[3 + half] && !forced[position] && !old_sel[position] && new_sel[position]
          |-> (new_sdef[position] && !new_pdef[position] && old_hold[position] >= holdoff)
              || (!new_pdef[position] && wtr_sum[position] >= {1'b0, wtr}));

      healthy_copies_keep_selection: assert property (@(posedge clk) disable iff (!core_rst_n)
          eval_step[3 + half] && !forced[position] && !new_pdef[position] && !new_sdef[position]
          |-> new_sel[position] == old_sel[position] || wtr_done[position]);

      command_selects_copy: assert property (@(posedge clk) disable iff (!core_rst_n)
          eval_step[3 + half] && !eval_kept && forced[position]
          |-> new_sel[position] == slot_cmd[position][1]);

      kept_command_holds_copy: assert property (@(posedge clk) disable iff (!core_rst_n)
          eval_step[3 + half] && eval_kept && old_forced[position]
          |-> new_sel[position] == old_sel[position]);

      word_written_back: assert property (@(posedge clk) disable iff (!core_rst_n)
          $past(eval_step[3 + half]) |-> sel_ce && sel_we && sel_addr == {eval_group, 1'(half)}
              && sel_wdata[21 * position] == $past(new_sel[position]));
    end
  end

  for (genvar lane = 0; lane < 6; lane++) begin : g_lane_rules
    // outside the common J1 only a switch at once may change the selection in use
    return_at_common_j1: assert property (@(posedge clk) disable iff (!core_rst_n)
        ring_update && !head_use[lane] && next_use[lane]
        |-> (ri_s1_j1[lane] && head_aligned[lane]) || (apply_now && apply_once[lane]));

    leave_at_common_j1: assert property (@(posedge clk) disable iff (!core_rst_n)
        ring_update && head_use[lane] && !next_use[lane]
        |-> (ri_s1_j1[lane] && head_aligned[lane]) || (apply_now && apply_once[lane]));

    update_enters_ring: assert property (@(posedge clk) disable iff (!core_rst_n || init_active)
        $past(ring_update) |-> ring_use[127][lane] != $past(next_use[lane]));
  end

  for (genvar entry = 0; entry < 32; entry++) begin : g_window_rules
    window_used_once: assert property (@(posedge clk) disable iff (!core_rst_n || init_active)
        ti_full[entry] && !clear_windows && !(pop_now && pop_group[4:0] == 5'(entry))
        |=> ti_full[entry]);

    window_taken_once: assert property (@(posedge clk) disable iff (!core_rst_n)
        ti_full[entry] |-> !(take_record && take_group[4:0] == 5'(entry)));
  end

  queue_in_order: assert property (@(posedge clk) disable iff (!core_rst_n || init_active)
      (done_group - apply_group) <= (pop_group - apply_group)
      && (pop_group - apply_group) <= queue_count && queue_count <= 7'd32);

endmodule
