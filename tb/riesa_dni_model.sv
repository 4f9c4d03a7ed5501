`timescale 1ns/1ps

package riesa_dni_model_pkg;

  localparam int SLOTS = 768;
  localparam int GROUPS = 128;
  localparam int LANES = 6;
  localparam int COLUMN_CYCLES = 160;
  localparam int ROW_COLUMNS = 90;
  localparam int RING_DELAY = 5;
  localparam int RESET_SYNC_STAGES = 2;
  localparam int INIT_END_EDGES = 258;
  localparam int TRIB_DELAY = 168;
  localparam int TRIB_LAG = 8;
  localparam int SETTLE_COLUMNS = 10;
  localparam int WORD_ENTRIES = 25;
  localparam int WORD_GROUPS = 32;
  localparam int HISTORY = 512;
  localparam int TI_COLUMNS = 128;
  localparam int MAX_CANDIDATES = 24;
  localparam int MAX_SWITCHES = 6;
  localparam int MAX_MOVES = 24;
  localparam int FRAME_SPE_BYTES = 783;
  localparam int PASS_HISTORY = 24;

  localparam logic [9:0] AIS_ENTRY = 10'h3FC;
  localparam logic [9:0] IDLE_ENTRY = 10'h000;

  localparam int STATE_UNMEASURED = 0;
  localparam int STATE_ALIGNED = 1;
  localparam int STATE_NOT_ALIGNED = 2;
  localparam int STATE_STEP_UP = 3;
  localparam int STATE_STEP_DOWN = 4;
  localparam int STATE_STEPPED = 5;

  localparam int SECONDARY = 0;
  localparam int PRIMARY = 1;

  typedef struct packed {
    logic [47:0] data;
    logic        valid;
    logic        col;
    logic [5:0]  spe;
    logic [5:0]  j1;
  } bus_t;

  // entry = {byte, spe, j1}
  function automatic logic [9:0] lane_entry(bus_t bus, int lane);
    return {bus.data[8*lane +: 8], bus.spe[lane], bus.j1[lane]};
  endfunction

  function automatic int group_cycle(int group);
    return group + group / 4;
  endfunction

  function automatic int wrap(longint value, int modulus);
    longint result;
    result = value % modulus;
    if (result < 0)
      result += modulus;
    return int'(result);
  endfunction

  class input_schedule;
    bit     locked = 0;
    int     cycle = 0;
    longint column = -1;
    bit     valid = 0;
    bit     start = 0;
    bit     moved = 0;
    int     moved_from = 0;
    int     errors = 0;
    longint column_start [64];
    bit     column_moved [64];
    bit     column_missed [64];

    function void unlock();
      locked = 0;
      valid = 0;
      start = 0;
      moved = 0;
    endfunction

    // one input cycle, returns 1 when a schedule error is counted
    function bit step(longint now, bit col, bit bus_valid);
      bit error;
      int next;
      error = 0;
      moved = 0;
      start = 0;
      if (!locked) begin
        if (col) begin
          locked = 1;
          cycle = 0;
          start = 1;
        end
      end else begin
        next = (cycle + 1) % COLUMN_CYCLES;
        if (col && next != 0) begin
          error = 1;
          moved = 1;
          moved_from = next;
          next = 0;
        end else if (!col && next == 0) begin
          error = 1;
        end
        cycle = next;
        start = (cycle == 0);
        if (bus_valid != (cycle % 5 != 4))
          error = 1;
      end
      if (start) begin
        column++;
        column_start[wrap(column, 64)] = now;
        column_moved[wrap(column, 64)] = moved;
        column_missed[wrap(column, 64)] = !col;
      end
      valid = locked && (cycle % 5 != 4);
      if (error && errors < 65535)
        errors++;
      return error;
    endfunction

    function int group();
      return cycle - cycle / 5;
    endfunction

    function longint start_of(longint index);
      return column_start[wrap(index, 64)];
    endfunction

    function bit started_moved(longint index);
      return index <= column && index > column - 64 && column_moved[wrap(index, 64)];
    endfunction

    // shifts that bring the circulating registers back in step after this move, one per idle cycle
    function int correction_shifts();
      int error;
      error = wrap(-(moved_from - moved_from / 5), GROUPS);
      return (error <= 64) ? error : GROUPS - error;
    endfunction
  endclass

  typedef struct {
    longint index;
    bus_t   ri;
    bus_t   ad;
    bit     locked;
    bit     valid;
    bit     start;
    int     cycle;
    longint column;
    longint ti_column;
    int     ti_cycle;
    int     ti_row;
    bit     ti_row_known;
    bit     add_aligned;
    bit     add_known;
  } cycle_record_t;

  class riesa_dni_model;

    // results
    int     errors = 0;
    int     reported = 0;
    int     report_limit = 25;
    longint ring_checked = 0;
    longint ring_matched = 0;
    longint trib_checked = 0;
    longint trib_matched = 0;
    int     squelch_seen = 0;
    int     mark_disagreements = 0;
    longint unknown_matches = 0;
    longint primary_matches = 0;
    longint drop_matches = 0;
    int     steps = 0;

    // schedules and history
    input_schedule ring_schedule;
    input_schedule trib_schedule;
    cycle_record_t history [HISTORY];

    // reset and initialization
    bit     in_reset = 0;
    longint reset_asserted_at = -1000000;
    longint reset_released_at = -1000000;
    longint init_end_low = -1000000;
    longint init_end_high = -1000000;
    longint first_column_after_reset = -1;
    longint ready_bound = -1;

    // outputs of a random start are judged only once the core reset has acted
    longint judge_from = 0;

    // configuration pages
    logic [20:0] config_page [2][SLOTS];
    logic [20:0] config_before [SLOTS];
    int     active_page = 0;
    bit     swap_open = 0;
    longint swap_low = -1;
    longint swap_high = -1;
    longint swap_request_at = 0;

    // settings
    int persist = 0;
    int holdoff = 0;
    int wtr = 0;
    int tick = 0;
    int b3_threshold = 0;

    // add alignment
    bit     add_aligned = 0;
    bit     add_known = 0;
    bit     add_column_error = 0;
    int     add_errors = 0;
    longint add_change_at = -1000000;

    // windows in input cycles
    longint trib_step_until = -1;
    longint trib_moved_at = -1000000;
    longint trib_uncounted_column = -1;
    longint trib_frozen_from = -1;
    longint trib_frozen_to = -2;

    // moved column starts and the squelch of select slots while the registers are out of step
    int     moves = 0;
    bit     move_trib [MAX_MOVES];
    longint move_at [MAX_MOVES];
    int     move_shifts [MAX_MOVES];
    int     move_required [MAX_MOVES];
    int     move_squelched [MAX_MOVES];
    int     move_last_squelch [MAX_MOVES];
    int     move_first_clear [MAX_MOVES];
    longint move_ring_column [MAX_MOVES];
    int     step_move = -1;
    int     lane_step = 0;
    int     lane_step_move = -1;
    int     stale_squelched = 0;
    int     lock_required = 0;

    // exact primary bytes of chosen slot groups read back from chosen tributary-in columns
    longint probe_column [8];
    int     probe_group [8];
    int     probe_matched [8];
    int     probes = 0;

    // payload order on ring-out of watched slots
    bit     watched [SLOTS];
    int     out_spe_count [SLOTS];
    int     last_primary [SLOTS];
    int     j1_intervals [SLOTS];
    int     primary_in_order [SLOTS];
    int     phase_differs [SLOTS];
    longint chain_from [SLOTS];
    longint chain_to [SLOTS];
    longint step_at [SLOTS];

    // ring-in columns for the drop TSI
    logic [9:0] ring_store [4][SLOTS];
    bit         ring_written [4][SLOTS];
    longint     ring_store_column [4];

    // TSI pages, written a whole word at a time when a column completes it, with the entry
    // that each write replaced
    logic [9:0] page_entry [2][SLOTS];
    logic [9:0] page_before [2][SLOTS];
    bit         page_known [2][SLOTS];
    bit         page_known_before [2][SLOTS];
    longint     page_written_at [2][SLOTS];

    // primary AIS-P flag: the SPE marks of each tributary-in pass, and the last pass of each
    // slot that followed four or more passes without an SPE mark
    bit [5:0]   trib_pass_spe [GROUPS][PASS_HISTORY];
    int         nospe_passes [SLOTS];
    longint     nospe_long_at [SLOTS];
    longint     flag_required = 0;
    longint     flag_squelched = 0;
    longint     flag_either = 0;
    logic [9:0] lane_entry_seen;

    // tributary-in columns for the alignment buffer
    logic [9:0] trib_store [TI_COLUMNS][SLOTS];
    bit         trib_written [TI_COLUMNS][SLOTS];
    longint     trib_store_column [TI_COLUMNS];
    int         trib_row = 0;
    bit         trib_row_known = 0;
    bit         trib_spe_now = 0;
    bit         trib_spe_last = 0;
    bit         trib_spe_before = 0;
    int         trib_position [SLOTS];
    int         trib_position_store [TI_COLUMNS][SLOTS];

    // pass times of each group, and the primary failures that a sweep must and may declare,
    // for each offset of the block's column count
    longint     trib_pass [GROUPS][PASS_HISTORY];
    int         trib_pass_count [GROUPS];
    bit         must_fail [8][GROUPS];
    bit         may_fail [8][GROUPS];

    // primary events per slot
    bit     j1_seen [SLOTS];
    longint j1_stamp [SLOTS];
    longint last_pass [SLOTS];
    bit     just2 [SLOTS];
    bit     just3 [SLOTS];
    bit     just2_known [SLOTS];
    bit     just3_known [SLOTS];

    // alignment per slot
    int     align_d [SLOTS];
    int     align_state [SLOTS];
    int     last_measure [SLOTS];
    bit     step_done [SLOTS];
    int     previous_d [SLOTS];
    longint previous_d_until [SLOTS];
    int     measurements = 0;

    // selection per slot, a base and a list of switches each inside a window of columns
    int     selection_base [SLOTS];
    int     switch_count [SLOTS];
    int     switch_to [SLOTS][MAX_SWITCHES];
    longint switch_low [SLOTS][MAX_SWITCHES];
    longint switch_high [SLOTS][MAX_SWITCHES];
    int     switch_kind [SLOTS][MAX_SWITCHES];
    longint switch_event [SLOTS][MAX_SWITCHES];
    int     switch_sweeps [SLOTS][MAX_SWITCHES];
    bit     switch_resolved [SLOTS][MAX_SWITCHES];

    // The sweep column of a slot group follows the block's own column count, whose offset is
    // seen only where a SEL_STATE read places a sweep, and the specification leaves open which
    // eight bytes a take covers. A switch shows in the column after its sweep column. Each
    // resolved switch removes the timings it rules out, and all switches of a run must then
    // follow one of those left.
    bit     sweep_timing [8][3][3];
    int     timings_left = 72;
    int     switches_learned = 0;
    int     sweeps_pinned = 0;
    int     pinned_offset = -1;

    // candidates of one output byte
    logic [9:0] candidate_value [MAX_CANDIDATES];
    logic [9:0] candidate_mask [MAX_CANDIDATES];
    int         candidate_page [MAX_CANDIDATES];
    int         candidate_selection [MAX_CANDIDATES];
    int         candidate_position [MAX_CANDIDATES];
    int         candidate_count = 0;

    function new();
      ring_schedule = new();
      trib_schedule = new();
      for (int index = 0; index < HISTORY; index++)
        history[index].index = -1;
      for (int column = 0; column < TI_COLUMNS; column++)
        trib_store_column[column] = -1000;
      for (int column = 0; column < 4; column++)
        ring_store_column[column] = -1000;
      for (int offset = 0; offset < 8; offset++)
        for (int gap_late = 0; gap_late < 3; gap_late++)
          for (int state_late = 0; state_late < 3; state_late++)
            sweep_timing[offset][gap_late][state_late] = 1;
      for (int group = 0; group < GROUPS; group++)
        trib_pass_count[group] = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        trib_position[slot] = -1;
        nospe_passes[slot] = 0;
        nospe_long_at[slot] = -1000000;
        watched[slot] = 0;
        out_spe_count[slot] = -1;
        last_primary[slot] = -1;
        j1_intervals[slot] = 0;
        primary_in_order[slot] = 0;
        phase_differs[slot] = 0;
        chain_from[slot] = -1;
        chain_to[slot] = -1;
        step_at[slot] = -1;
      end
      reset_core_state();
    endfunction

    function void report(string text);
      errors++;
      if (reported < report_limit) begin
        reported++;
        $display("MISMATCH %s", text);
      end
    endfunction

    // reset

    function void reset_core_state();
      for (int page = 0; page < 2; page++)
        for (int slot = 0; slot < SLOTS; slot++)
          config_page[page][slot] = '0;
      active_page = 0;
      swap_open = 0;
      swap_low = -1;
      swap_high = -1;
      persist = 3;
      holdoff = 2;
      wtr = 5;
      tick = 8;
      b3_threshold = 1;
      add_known = 0;
      add_aligned = 0;
      add_column_error = 0;
      add_errors = 0;
      ring_schedule.errors = 0;
      trib_schedule.errors = 0;
      trib_row_known = 0;
      trib_spe_now = 0;
      trib_spe_last = 0;
      trib_spe_before = 0;
      trib_step_until = -1;
      trib_frozen_from = -1;
      trib_frozen_to = -2;
      for (int page = 0; page < 2; page++)
        for (int slot = 0; slot < SLOTS; slot++) begin
          page_known[page][slot] = 0;
          page_known_before[page][slot] = 0;
          page_written_at[page][slot] = -1;
        end
      for (int slot = 0; slot < SLOTS; slot++) begin
        j1_seen[slot] = 0;
        just2[slot] = 0;
        just3[slot] = 0;
        just2_known[slot] = 0;
        just3_known[slot] = 0;
        align_d[slot] = 2;
        align_state[slot] = STATE_UNMEASURED;
        last_measure[slot] = -1;
        step_done[slot] = 1;
        previous_d_until[slot] = -1;
        selection_base[slot] = SECONDARY;
        switch_count[slot] = 0;
      end
    endfunction

    function void core_reset_asserted(longint now);
      in_reset = 1;
      reset_asserted_at = now;
      ring_schedule.unlock();
      trib_schedule.unlock();
      reset_core_state();
    endfunction

    function void core_reset_released(longint now);
      in_reset = 0;
      reset_released_at = now;
      init_end_low = now + 254;
      init_end_high = now + 266;
      first_column_after_reset = -1;
      ready_bound = now + INIT_END_EDGES;
    endfunction

    // The release passes RESET_SYNC_STAGES synchronizer stages, so a byte driven in an earlier
    // cycle after it still meets the core's reset.
    function bit core_held(longint now);
      return in_reset || now < reset_released_at + RESET_SYNC_STAGES;
    endfunction

    function bit initializing(longint now);
      return in_reset || now <= init_end_high;
    endfunction

    // configuration

    function void write_shadow(int slot, logic [20:0] value);
      config_page[1 - active_page][slot] = value;
    endfunction

    function logic [20:0] shadow_word(int slot);
      return config_page[1 - active_page][slot];
    endfunction

    function logic [20:0] active_word(int slot);
      return config_page[active_page][slot];
    endfunction

    // the swap takes effect at the first column start after the write executes
    function void swap_requested(longint now);
      longint column;
      column = ring_schedule.column;
      for (int slot = 0; slot < SLOTS; slot++)
        config_before[slot] = config_page[active_page][slot];
      active_page = 1 - active_page;
      for (int slot = 0; slot < SLOTS; slot++)
        config_page[1 - active_page][slot] = config_page[active_page][slot];
      swap_open = 1;
      swap_request_at = now;
      if (now - ring_schedule.start_of(column) >= 8)
        swap_low = column + 1;
      else
        swap_low = column;
      swap_high = swap_low + 1000;

      // no traffic reads CFG while ring-in is not locked, so the swap is made at once
      if (!ring_schedule.locked) begin
        swap_low = column + 1;
        swap_high = swap_low;
      end
    endfunction

    function void swap_acknowledged(longint now);
      longint column;
      longint limit;
      column = ring_schedule.column;
      if (now + 8 < ring_schedule.start_of(column) + COLUMN_CYCLES)
        limit = column + 1;
      else
        limit = column + 2;
      if (limit < swap_high)
        swap_high = limit;
      if (swap_high < swap_low)
        swap_high = swap_low;
    endfunction

    // 1 the page before the swap, 2 the page after it, 3 either
    function int page_options(longint column);
      if (!swap_open || column >= swap_high)
        return 2;
      if (column < swap_low)
        return 1;
      return 3;
    endfunction

    function logic [20:0] config_word(int slot, longint column, int option);
      if (option == 1 && swap_open)
        return config_before[slot];
      return config_page[active_page][slot];
    endfunction

    function void page_evidence(longint column, int tags);
      if (!swap_open || tags == 3 || tags == 0)
        return;
      if (tags == 2 && column < swap_high)
        swap_high = column;
      if (tags == 1 && column + 1 > swap_low)
        swap_low = column + 1;
      if (swap_low > swap_high)
        report($sformatf("page swap not at a single column start (column %0d)", column));
    endfunction

    // selection

    function void add_switch(int slot, int to, longint low, longint high);
      add_timed_switch(slot, to, low, high, 0, 0, 0);
    endfunction

    // kind 1 after the first column of a gap of indications, kind 2 after a state change
    function void add_timed_switch(int slot, int to, longint low, longint high, int kind,
                                   longint event_column, int sweeps);
      int index;
      index = switch_count[slot];
      if (index >= MAX_SWITCHES) begin
        $display("bench: too many switches on slot %0d", slot);
        return;
      end
      switch_to[slot][index] = to;
      switch_low[slot][index] = low;
      switch_high[slot][index] = high;
      switch_kind[slot][index] = kind;
      switch_event[slot][index] = event_column;
      switch_sweeps[slot][index] = sweeps;
      switch_resolved[slot][index] = 0;
      switch_count[slot]++;
      if (kind != 0)
        narrow_switch(slot, index);
    endfunction

    function longint predicted_switch(int slot, int index, int offset, int gap_late, int state_late);
      longint first;
      int phase;
      phase = (slot / 6) / 16;
      if (switch_kind[slot][index] == 1)
        first = switch_event[slot][index] + 7 + gap_late;
      else
        first = switch_event[slot][index] + state_late;
      first += wrap(phase - offset - first, 8);
      return first + 8 * switch_sweeps[slot][index] + 1;
    endfunction

    function void narrow_switch(int slot, int index);
      longint value;
      longint low;
      longint high;
      low = 1 << 40;
      high = -1;
      for (int offset = 0; offset < 8; offset++)
        for (int gap_late = 0; gap_late < 3; gap_late++)
          for (int state_late = 0; state_late < 3; state_late++)
            if (sweep_timing[offset][gap_late][state_late]) begin
              value = predicted_switch(slot, index, offset, gap_late, state_late);
              if (value < low)
                low = value;
              if (value > high)
                high = value;
            end
      if (high < 0)
        return;
      if (low > switch_low[slot][index])
        switch_low[slot][index] = low;
      if (high < switch_high[slot][index])
        switch_high[slot][index] = high;
    endfunction

    function void narrow_open_switches();
      for (int slot = 0; slot < SLOTS; slot++)
        for (int index = 0; index < switch_count[slot]; index++)
          if (switch_kind[slot][index] != 0 && !switch_resolved[slot][index])
            narrow_switch(slot, index);
    endfunction

    function void reset_sweep_timing();
      timings_left = 0;
      for (int offset = 0; offset < 8; offset++)
        for (int gap_late = 0; gap_late < 3; gap_late++)
          for (int state_late = 0; state_late < 3; state_late++) begin
            sweep_timing[offset][gap_late][state_late] = pinned_offset < 0 || offset == pinned_offset;
            timings_left += sweep_timing[offset][gap_late][state_late];
          end
    endfunction

    function void learn_switch(int slot, int index);
      longint seen;
      seen = switch_low[slot][index];
      switches_learned++;
      timings_left = 0;
      for (int offset = 0; offset < 8; offset++)
        for (int gap_late = 0; gap_late < 3; gap_late++)
          for (int state_late = 0; state_late < 3; state_late++) begin
            if (predicted_switch(slot, index, offset, gap_late, state_late) != seen)
              sweep_timing[offset][gap_late][state_late] = 0;
            timings_left += sweep_timing[offset][gap_late][state_late];
          end
      if (timings_left == 0) begin
        report($sformatf("slot %0d switched in column %0d, which no single sweep schedule gives with PERSIST and HOLDOFF as set",
                         slot, seen));
        reset_sweep_timing();
      end
      narrow_open_switches();
    endfunction

    // A SEL_STATE read that finds the sweep of a group in a column gives the offset of the
    // block's column count, and every switch on ring-out must then follow it.
    function void pin_sweep(int group, longint column);
      pinned_offset = wrap(group / 16 - column, 8);
      sweeps_pinned++;
      timings_left = 0;
      for (int offset = 0; offset < 8; offset++)
        for (int gap_late = 0; gap_late < 3; gap_late++)
          for (int state_late = 0; state_late < 3; state_late++) begin
            if (offset != pinned_offset)
              sweep_timing[offset][gap_late][state_late] = 0;
            timings_left += sweep_timing[offset][gap_late][state_late];
          end
      if (timings_left == 0) begin
        report($sformatf("SEL_STATE places the sweep of group %0d in column %0d (column count offset %0d), but the switches already seen on ring-out fit no sweep schedule with that offset",
                         group, column, pinned_offset));
        reset_sweep_timing();
      end
      narrow_open_switches();
    endfunction

    // bit 0 secondary, bit 1 primary
    function int selection_mask(int slot, longint column);
      int current;
      current = selection_base[slot];
      for (int index = 0; index < switch_count[slot]; index++) begin
        if (column >= switch_high[slot][index])
          current = switch_to[slot][index];
        else if (column >= switch_low[slot][index])
          return (1 << current) | (1 << switch_to[slot][index]);
        else
          break;
      end
      return 1 << current;
    endfunction

    function void selection_evidence(int slot, longint column, int selection);
      int current;
      current = selection_base[slot];
      for (int index = 0; index < switch_count[slot]; index++) begin
        if (column >= switch_high[slot][index]) begin
          current = switch_to[slot][index];
        end else if (column >= switch_low[slot][index]) begin
          if (selection == switch_to[slot][index] && selection != current)
            switch_high[slot][index] = column;
          else if (selection == current && selection != switch_to[slot][index])
            switch_low[slot][index] = column + 1;
          if (switch_low[slot][index] == switch_high[slot][index] && !switch_resolved[slot][index]) begin
            switch_resolved[slot][index] = 1;
            if (switch_kind[slot][index] != 0)
              learn_switch(slot, index);
          end
          return;
        end else begin
          return;
        end
      end
    endfunction

    function bit primary_selected(int slot, longint column);
      int mask;
      mask = selection_mask(slot, column);
      return mask[PRIMARY];
    endfunction

    function int add_probe(longint column, int group);
      probe_column[probes] = column;
      probe_group[probes] = group;
      probe_matched[probes] = 0;
      probes++;
      return probes - 1;
    endfunction

    // windows

    function void ring_moved(longint now);
      record_move(0, now, ring_schedule);
    endfunction

    // The row column may count the cut or extra column, so it is found again from the marks.
    // Slot updates stop until the registers are back in step.
    function void trib_moved(longint now);
      int passed;
      trib_step_until = now + 340;
      trib_row_known = 0;
      trib_moved_at = now;
      if (trib_schedule.column_missed[wrap(trib_schedule.column - 1, 64)])
        trib_uncounted_column = trib_schedule.column;
      trib_frozen_from = now;

      // in step from cycle 5g + 1 when the register leads, 5(128 - g) when it lags
      passed = trib_schedule.moved_from - trib_schedule.moved_from / 5;
      if (passed == 0)
        trib_frozen_to = now - 1;
      else if (passed < 64)
        trib_frozen_to = now + 5 * passed;
      else
        trib_frozen_to = now + 5 * (GROUPS - passed) - 1;
      record_move(1, now, trib_schedule);
    endfunction

    function string input_name(bit trib);
      if (trib)
        return "tributary-in";
      return "ring-in";
    endfunction

    function void record_move(bit trib, longint now, input_schedule schedule);
      if (moves >= MAX_MOVES)
        return;
      move_trib[moves] = trib;
      move_at[moves] = now;
      move_shifts[moves] = schedule.correction_shifts();
      move_required[moves] = 0;
      move_squelched[moves] = 0;
      move_last_squelch[moves] = -1;
      move_first_clear[moves] = -1;
      move_ring_column[moves] = ring_schedule.column;
      $display("bench: %s column start moved at cycle %0d, %0d shifts to correct",
               input_name(trib), now, move_shifts[moves]);
      moves++;
    endfunction

    // With one correction per idle cycle, a tributary-in move that needs n shifts leaves the
    // registers out of step for the first 5n cycles of the new schedule at least. AIS-P is
    // required up to 10 cycles short of that (one correction and the sampling stages to spare)
    // and allowed until 20 cycles after it. A ring-in move squelches by ring_settle. Returns 0
    // in step, 1 either, 2 out of step, and names the move.
    function int out_of_step(cycle_record_t record, bit primary_only, bit primary_possible);
      longint since;
      int settle;
      int result;
      result = 0;
      step_move = -1;
      for (int index = 0; index < moves; index++) begin
        if (!move_trib[index]) begin
          settle = ring_settle(record, index);
          if (settle == 0)
            continue;
          step_move = index;
          if (settle == 2)
            return 2;
          result = 1;
          continue;
        end
        if (!primary_possible)
          continue;
        since = record.index - move_at[index];
        if (since < -3 || since > 5 * move_shifts[index] + 20)
          continue;
        step_move = index;
        if (move_trib[index] && primary_only && since >= 1 && since <= 5 * move_shifts[index] - 10)
          return 2;
        result = 1;
      end
      return result;
    endfunction

    // A moved ring-in start squelches every mode 1 slot from its own column until the tenth
    // later column start that finds the ring-in registers in step, and a later move starts
    // again. A start within 8 cycles of the end of the correction, or 20 after it, may count
    // either way. Returns 0 settled, 1 either, 2 squelched.
    function int ring_settle(cycle_record_t record, int move);
      longint column;
      longint start;
      int in_step;
      int maybe;
      column = move_ring_column[move];
      if (record.column < column || record.index < move_at[move] || record.column > column + 2 * SETTLE_COLUMNS)
        return 0;
      for (int later = move + 1; later < moves; later++)
        if (!move_trib[later] && move_ring_column[later] <= record.column && move_at[later] <= record.index)
          return 0;
      in_step = 0;
      maybe = 0;
      for (longint index = column + 1; index <= record.column; index++) begin
        start = ring_schedule.start_of(index) - move_at[move];
        if (start >= 5 * move_shifts[move] + 20)
          in_step++;
        else if (start > 5 * move_shifts[move] - 8)
          maybe++;
      end
      if (in_step >= SETTLE_COLUMNS)
        return 0;
      if (in_step + maybe >= SETTLE_COLUMNS)
        return 1;
      return 2;
    endfunction

    // sweep of the primary around a tributary-in move

    // steady operation: group j of band k from cycle 20k + 4 + 5j, band 0 behind band 7
    function int evaluation_cycle(int group);
      if (group < 16)
        return 64 + 5 * group;
      return 20 * (group / 16) + 4 + 5 * (group % 16);
    endfunction

    function longint evaluation_before(int group, longint moment, int offset);
      longint start;
      for (longint column = ring_schedule.column; column > ring_schedule.column - 40; column--) begin
        start = ring_schedule.start_of(column);
        if (wrap(column + offset, 8) == group / 16 && start + evaluation_cycle(group) < moment)
          return start + evaluation_cycle(group);
      end
      return -1;
    endfunction

    // The primary fails when the tributary-in registers are out of step at the take of its
    // window or at its evaluation. The window of group c is taken at its first pass after the
    // evaluation of group c - 32. The margins cover the sampling stages and the five cycles of
    // an evaluation.
    function void sweep_failures(int move, longint first_column, longint last_column);
      longint must_low;
      longint must_high;
      longint may_low;
      longint may_high;
      longint evaluation;
      longint previous;
      longint takes [2];
      int     take_count;
      bit     take_must;
      bit     take_may;
      longint pass;
      int     first;
      must_low = move_at[move] + 4;
      must_high = move_at[move] + 5 * move_shifts[move] - 8;
      may_low = move_at[move] - 6;
      may_high = move_at[move] + 5 * move_shifts[move] + 6;
      for (int offset = 0; offset < 8; offset++)
        for (int group = 0; group < GROUPS; group++) begin
          must_fail[offset][group] = 0;
          may_fail[offset][group] = 0;
          for (longint column = first_column; column <= last_column; column++) begin
            if (wrap(column + offset, 8) != group / 16)
              continue;
            evaluation = ring_schedule.start_of(column) + evaluation_cycle(group);
            previous = evaluation_before(wrap(group - 32, GROUPS), evaluation, offset);

            // a pass too close to the previous evaluation leaves the next one possible too
            take_count = 0;
            first = (trib_pass_count[group] > PASS_HISTORY) ? trib_pass_count[group] - PASS_HISTORY : 0;
            for (int index = first; index < trib_pass_count[group]; index++) begin
              pass = trib_pass[group][index % PASS_HISTORY];
              if (previous < 0 || pass <= previous - 6 || pass >= evaluation || take_count >= 2)
                continue;
              if (take_count == 1 && takes[0] >= previous + 6)
                continue;
              takes[take_count] = pass;
              take_count++;
            end
            take_must = take_count > 0;
            take_may = take_count == 0;
            for (int index = 0; index < take_count; index++) begin
              if (takes[index] < must_low || takes[index] > must_high)
                take_must = 0;
              if (takes[index] >= may_low && takes[index] <= may_high)
                take_may = 1;
            end
            if (take_must || (evaluation >= must_low && evaluation + 5 <= must_high))
              must_fail[offset][group] = 1;
            if (take_may || (evaluation + 5 >= may_low && evaluation <= may_high))
              may_fail[offset][group] = 1;
          end
          may_fail[offset][group] |= must_fail[offset][group];
        end
    endfunction

    // primary AIS-P flag

    function bit offset_possible(int offset);
      for (int gap_late = 0; gap_late < 3; gap_late++)
        for (int state_late = 0; state_late < 3; state_late++)
          if (sweep_timing[offset][gap_late][state_late])
            return 1;
      return 0;
    endfunction

    // First tributary-in pass of the group after the evaluation of group c - 32 that comes
    // before the given evaluation, taken 6 cycles early and late. -1 when there is none.
    function void take_passes(int group, longint evaluation, int offset, output longint early,
                              output longint late);
      longint previous;
      longint pass;
      int first;
      early = -1;
      late = -1;
      previous = evaluation_before(wrap(group - 32, GROUPS), evaluation, offset);
      if (previous < 0)
        return;
      first = (trib_pass_count[group] > PASS_HISTORY) ? trib_pass_count[group] - PASS_HISTORY : 0;
      for (int index = first; index < trib_pass_count[group]; index++) begin
        pass = trib_pass[group][index % PASS_HISTORY];
        if (pass >= evaluation)
          break;
        if (early < 0 && pass > previous - 6)
          early = pass;
        if (late < 0 && pass > previous + 6)
          late = pass;
      end
    endfunction

    // 1 when the passes from one take up to the next carried no SPE mark in the lane
    function bit window_without_spe(int group, int lane, longint from, longint to);
      longint pass;
      int first;
      int count;
      count = 0;
      first = (trib_pass_count[group] > PASS_HISTORY) ? trib_pass_count[group] - PASS_HISTORY : 0;
      for (int index = first; index < trib_pass_count[group]; index++) begin
        pass = trib_pass[group][index % PASS_HISTORY];
        if (pass < from || pass >= to)
          continue;
        if (trib_pass_spe[group][index % PASS_HISTORY][lane])
          return 0;
        count++;
      end
      return count > 0;
    endfunction

    // The flag in force at a ring-in pass is the one that the group's last sweep column before
    // it decided. Returns 0 clear, 1 set, 2 either (the offset or a take too close to call).
    function int primary_flag(int slot, cycle_record_t record);
      int group;
      int lane;
      int result;
      int flag;
      longint sweep;
      longint evaluation;
      longint take_early;
      longint take_late;
      longint before_early;
      longint before_late;
      bit flags [4];
      if (nospe_long_at[slot] < record.index - 24 * COLUMN_CYCLES)
        return 0;
      group = slot / 6;
      lane = slot % 6;
      result = -1;
      for (int offset = 0; offset < 8; offset++) begin
        if (!offset_possible(offset))
          continue;
        sweep = record.column - 1 - wrap(record.column - 1 + offset - group / 16, 8);
        evaluation = ring_schedule.start_of(sweep) + evaluation_cycle(group);
        take_passes(group, evaluation, offset, take_early, take_late);
        evaluation = ring_schedule.start_of(sweep - 8) + evaluation_cycle(group);
        take_passes(group, evaluation, offset, before_early, before_late);
        if (take_early < 0 || before_early < 0)
          return 2;
        flags[0] = window_without_spe(group, lane, before_early, take_early);
        flags[1] = window_without_spe(group, lane, before_late, take_early);
        flags[2] = window_without_spe(group, lane, before_early, take_late);
        flags[3] = window_without_spe(group, lane, before_late, take_late);
        flag = flags[0];
        for (int index = 1; index < 4; index++)
          if (flags[index] != flags[0])
            flag = 2;
        if (result < 0)
          result = flag;
        else if (result != flag)
          result = 2;
      end
      return (result < 0) ? 2 : result;
    endfunction

    // tributary-in

    function void trib_column_started(longint now);
      longint column;
      int row;
      column = trib_schedule.column;
      row = wrap(column, TI_COLUMNS);
      trib_store_column[row] = column;
      for (int slot = 0; slot < SLOTS; slot++)
        trib_written[row][slot] = 0;
      trib_spe_before = trib_spe_last;
      trib_spe_last = trib_spe_now;
      trib_spe_now = 0;
      if (!trib_spe_last && trib_spe_before) begin
        trib_row = 1;
        trib_row_known = 1;
      end else begin
        trib_row = (trib_row + 1) % ROW_COLUMNS;
      end
    endfunction

    function void trib_input(longint now, bus_t bus);
      int group;
      int slot;
      int row;
      logic [9:0] entry;
      bit updating;
      if (core_held(now)) begin
        trib_schedule.unlock();
        return;
      end
      void'(trib_schedule.step(now, bus.col, bus.valid));
      if (trib_schedule.moved)
        trib_moved(now);
      if (trib_schedule.start)
        trib_column_started(now);
      if (!trib_schedule.valid)
        return;
      group = trib_schedule.group();
      row = wrap(trib_schedule.column, TI_COLUMNS);
      updating = !initializing(now) && (now < trib_frozen_from || now > trib_frozen_to);
      trib_pass[group][trib_pass_count[group] % PASS_HISTORY] = now;
      trib_pass_spe[group][trib_pass_count[group] % PASS_HISTORY] = bus.spe;
      trib_pass_count[group]++;
      for (int lane = 0; lane < LANES; lane++) begin
        slot = 6 * group + lane;
        entry = lane_entry(bus, lane);
        if (entry[1]) begin
          nospe_passes[slot] = 0;
        end else begin
          nospe_passes[slot]++;
          if (nospe_passes[slot] >= 4)
            nospe_long_at[slot] = now;
        end
        trib_store[row][slot] = entry;
        trib_written[row][slot] = 1;
        if (entry[1])
          trib_spe_now = 1;

        // own SPE byte index of the primary, unknown from an AIS-P byte to the next J1
        if (entry[0])
          trib_position[slot] = 0;
        else if (entry == AIS_ENTRY)
          trib_position[slot] = -1;
        else if (entry[1] && trib_position[slot] >= 0)
          trib_position[slot]++;
        if (!entry[1] && !entry[0])
          trib_position_store[row][slot] = -1;
        else
          trib_position_store[row][slot] = (trib_position[slot] >= 0) ? trib_position[slot] : -3;
        if (now <= init_end_high && now >= reset_released_at) begin
          just2_known[slot] = 0;
          just3_known[slot] = 0;
        end
        if (!updating)
          continue;
        last_pass[slot] = trib_schedule.column;
        if (entry[0]) begin
          j1_seen[slot] = 1;
          j1_stamp[slot] = trib_schedule.column;
        end
        if (trib_row == 2) begin
          just2[slot] = entry[1];
          just2_known[slot] = trib_row_known;
        end
        if (trib_row == 3) begin
          just3[slot] = !entry[1];
          just3_known[slot] = trib_row_known;
        end
      end
    endfunction

    function bit j1_valid(int slot);
      return j1_seen[slot] && (last_pass[slot] - j1_stamp[slot] <= 64);
    endfunction

    // ring-in

    function void ring_column_started(longint now);
      longint column;
      int row;
      column = ring_schedule.column;
      row = wrap(column, 4);
      ring_store_column[row] = column;
      for (int slot = 0; slot < SLOTS; slot++)
        ring_written[row][slot] = 0;
      if (first_column_after_reset < 0)
        first_column_after_reset = column;
    endfunction

    function void add_input(longint now, bus_t bus);
      bit error;
      if (ring_schedule.start) begin
        if (!add_column_error && (!add_aligned || !add_known)) begin
          if (!add_known || !add_aligned)
            add_change_at = now;
          add_aligned = 1;
          add_known = 1;
        end
        add_column_error = 0;
      end
      error = (ring_schedule.cycle == 0) ? !bus.col : bus.col;
      if (error && !add_column_error) begin
        add_column_error = 1;
        if (add_errors < 65535)
          add_errors++;
        if (add_aligned || !add_known)
          add_change_at = now;
        add_aligned = 0;
        add_known = 1;
      end
    endfunction

    function void ring_input(longint now, bus_t ring, bus_t add);
      int group;
      int slot;
      int row;
      logic [9:0] entry;
      if (core_held(now)) begin
        if (!in_reset && (ring.col || add.col) && now >= reset_released_at)
          $display("bench: a column start falls in the reset release window at cycle %0d", now);
        ring_schedule.unlock();
        return;
      end
      void'(ring_schedule.step(now, ring.col, ring.valid));
      if (ring_schedule.moved)
        ring_moved(now);
      if (ring_schedule.start)
        ring_column_started(now);
      if (ring_schedule.locked)
        add_input(now, add);
      if (!ring_schedule.valid)
        return;
      group = ring_schedule.group();
      row = wrap(ring_schedule.column, 4);
      for (int lane = 0; lane < LANES; lane++) begin
        slot = 6 * group + lane;
        entry = lane_entry(ring, lane);
        ring_store[row][slot] = entry;
        ring_written[row][slot] = 1;
      end
      page_write(now, group);
      for (int lane = 0; lane < LANES; lane++) begin
        slot = 6 * group + lane;
        entry = lane_entry(ring, lane);
        if (initializing(now))
          continue;
        apply_step(now, slot);
        if (entry[0])
          measure(now, slot, group);
      end
    endfunction

    // a group that takes the last entry of a word completes it, and every slot of the word was
    // taken in this column, because a column always starts at slot group 0
    function void page_write(longint now, int group);
      int last;
      int first;
      int page;
      int row;
      last = 6 * group + LANES - 1;
      if (last == SLOTS - 1) begin
        first = (SLOTS / WORD_ENTRIES) * WORD_ENTRIES;
      end else begin
        if ((last + 1) % WORD_ENTRIES >= LANES)
          return;
        last -= (last + 1) % WORD_ENTRIES;
        first = last - WORD_ENTRIES + 1;
      end
      page = wrap(ring_schedule.column, 2);
      row = wrap(ring_schedule.column, 4);
      for (int slot = first; slot <= last; slot++) begin
        page_before[page][slot] = page_entry[page][slot];
        page_known_before[page][slot] = page_known[page][slot];
        page_entry[page][slot] = ring_store[row][slot];
        page_known[page][slot] = ring_written[row][slot];
        page_written_at[page][slot] = now;
      end
    endfunction

    // the entry that a read in the given input cycle finds in the page of a column
    function bit page_read(longint column, int slot, longint at, output logic [9:0] value);
      int page;
      page = wrap(column, 2);
      if (page_written_at[page][slot] < at) begin
        value = page_entry[page][slot];
        return page_known[page][slot];
      end
      value = page_before[page][slot];
      return page_known_before[page][slot];
    endfunction

    function void input_cycle(longint now, bus_t ring, bus_t trib, bus_t add);
      int index;
      trib_input(now, trib);
      ring_input(now, ring, add);
      index = wrap(now, HISTORY);
      history[index].index = now;
      history[index].ri = ring;
      history[index].ad = add;
      history[index].locked = ring_schedule.locked && !core_held(now);
      history[index].valid = ring_schedule.valid && !core_held(now);
      history[index].start = ring_schedule.start && !core_held(now);
      history[index].cycle = ring_schedule.cycle;
      history[index].column = ring_schedule.column;
      history[index].ti_column = trib_schedule.column;
      history[index].ti_cycle = trib_schedule.cycle;
      history[index].ti_row = trib_row;
      history[index].ti_row_known = trib_row_known && trib_schedule.locked;
      history[index].add_aligned = add_aligned;
      history[index].add_known = add_known;
    endfunction

    // alignment

    // a J1 without a valid primary stamp, or out of range, keeps d while the primary is
    // selected, so that a selected primary is never cut
    function void measure(longint now, int slot, int group);
      longint d_measured;
      longint offset;
      bit in_range;
      bit selected;
      int old_use;
      longint column;
      if (now <= trib_step_until)
        return;
      measurements++;
      column = ring_schedule.column;
      selected = primary_selected(slot, column);
      old_use = d_in_use(slot);
      step_done[slot] = 1;
      in_range = 0;
      d_measured = -1;
      if (j1_valid(slot)) begin
        d_measured = trib_schedule.column - j1_stamp[slot];
        offset = 160 * d_measured + trib_schedule.cycle - group_cycle(group);
        in_range = offset >= 64 && offset <= 10200;
      end
      last_measure[slot] = int'(d_measured);
      if (!in_range) begin
        align_state[slot] = STATE_NOT_ALIGNED;
        if (!selected)
          align_d[slot] = 2;
      end else if (!selected || d_measured == align_d[slot]) begin
        align_state[slot] = STATE_ALIGNED;
        align_d[slot] = int'(d_measured);
      end else begin
        align_state[slot] = (d_measured > align_d[slot]) ? STATE_STEP_UP : STATE_STEP_DOWN;
        step_done[slot] = 0;
      end
      if (d_in_use(slot) != old_use) begin
        previous_d[slot] = old_use;
        previous_d_until[slot] = column + 1;
      end
    endfunction

    function int d_in_use(int slot);
      return align_d[slot];
    endfunction

    function int row_back(int distance);
      return wrap(trib_row - distance, ROW_COLUMNS);
    endfunction

    // one step per measurement, taken where the skipped or repeated column is overhead
    function void apply_step(longint now, int slot);
      int row;
      if (step_done[slot] || !trib_row_known)
        return;
      if (align_state[slot] == STATE_STEP_DOWN) begin
        row = row_back(align_d[slot]);
        if (row == 0 || row == 1) begin
          align_d[slot]--;
          align_state[slot] = STATE_STEPPED;
          step_done[slot] = 1;
          step_at[slot] = now;
          steps++;
        end
      end else if (align_state[slot] == STATE_STEP_UP) begin
        row = row_back(align_d[slot] + 1);
        if (row == 0 || row == 1) begin
          align_d[slot]++;
          align_state[slot] = STATE_STEPPED;
          step_done[slot] = 1;
          step_at[slot] = now;
          steps++;
        end
      end
    endfunction

    // A buffer word holds a column's bytes once the column has taken its last slot group, and a
    // column that an early start cuts short keeps the words that it completed. The read column is
    // predicted ahead of S1, so reads from one cycle before to three cycles after a moved
    // tributary-in start are not judged. The specification leaves open whether the extra column
    // of a late start is counted, so a read back across one may land one column off.
    function bit primary_stored(cycle_record_t record, int slot, longint column);
      int row;
      int last;
      row = wrap(column, TI_COLUMNS);
      last = LANES * (WORD_GROUPS * (slot / LANES / WORD_GROUPS) + WORD_GROUPS - 1) + slot % LANES;
      if (trib_store_column[row] != column || !trib_written[row][slot] || !trib_written[row][last])
        return 0;
      if (record.index >= trib_moved_at - 1 && record.index <= trib_moved_at + 3)
        return 0;
      return column >= trib_uncounted_column || record.ti_column < trib_uncounted_column;
    endfunction

    // aligned primary of a slot read at d, with its regenerated marks
    function void primary_entry(cycle_record_t record, int slot, int d,
                                output logic [9:0] value, output logic [9:0] mask);
      longint column;
      int row;
      int read_row;
      bit spe;
      bit j1;
      bit spe_known;
      value = '0;
      mask = '0;
      column = record.ti_column - d;
      row = wrap(column, TI_COLUMNS);
      if (!primary_stored(record, slot, column)) begin
        unknown_matches++;
        return;
      end
      value[9:2] = trib_store[row][slot][9:2];
      mask[9:2] = 8'hFF;
      j1 = j1_seen[slot] && wrap(column, 128) == wrap(j1_stamp[slot], 128)
           && (record.ti_column - j1_stamp[slot] <= 64);
      value[0] = j1;
      mask[0] = 1;
      if (!record.ti_row_known)
        return;
      read_row = wrap(record.ti_row - d, ROW_COLUMNS);
      spe = read_row >= 3;
      spe_known = 1;
      if (read_row == 3) begin
        spe_known = just3_known[slot];
        spe = !just3[slot];
      end
      if (read_row == 2) begin
        spe_known = just2_known[slot];
        spe = just2[slot];
      end
      value[1] = spe;
      mask[1] = spe_known;
      if (spe_known && trib_store[row][slot][1:0] != {spe, j1} && trib_store[row][slot][9:2] != 8'hFF)
        mark_disagreements++;
    endfunction

    // own SPE byte index of the primary byte read at d: -1 no SPE mark, -3 unknown
    function int primary_position(cycle_record_t record, int slot, int d);
      longint column;
      int row;
      column = record.ti_column - d;
      row = wrap(column, TI_COLUMNS);
      if (!primary_stored(record, slot, column))
        return -3;
      return trib_position_store[row][slot];
    endfunction

    // candidates

    function void clear_candidates();
      candidate_count = 0;
    endfunction

    function void add_candidate(logic [9:0] value, logic [9:0] mask, int page, int selection,
                                int position = -3);
      for (int index = 0; index < candidate_count; index++)
        if (candidate_value[index] == value && candidate_mask[index] == mask
            && candidate_selection[index] == selection) begin
          candidate_page[index] |= page;
          if (candidate_position[index] != position)
            candidate_position[index] = -3;
          return;
        end
      if (candidate_count < MAX_CANDIDATES) begin
        candidate_value[candidate_count] = value;
        candidate_mask[candidate_count] = mask;
        candidate_page[candidate_count] = page;
        candidate_selection[candidate_count] = selection;
        candidate_position[candidate_count] = position;
        candidate_count++;
      end
    endfunction

    // 0 normal, 1 squelched, 2 either
    function int ring_squelch(longint column);
      longint previous;
      if (reset_released_at < 0 || first_column_after_reset < 0)
        return 0;
      if (column - 1 < first_column_after_reset)
        return 1;
      previous = ring_schedule.start_of(column - 1);
      if (previous > init_end_high)
        return 0;
      if (previous <= init_end_low)
        return 1;
      return 2;
    endfunction

    // the squelch may be applied when a column is written or when it is read, so the column
    // written before the second column start and read after it may carry either
    function int trib_squelch(longint column, longint now);
      longint lower;
      longint start;
      if (reset_released_at < 0 || first_column_after_reset < 0)
        return 0;
      if (column - 1 >= first_column_after_reset && ring_schedule.start_of(column - 1) > init_end_high)
        return 0;
      lower = init_end_low + 161;
      for (longint index = first_column_after_reset; index <= ring_schedule.column; index++) begin
        start = ring_schedule.start_of(index);
        if (start > init_end_low) begin
          if (start + 160 > lower)
            lower = start + 160;
          break;
        end
      end
      if (now < lower + TRIB_DELAY - COLUMN_CYCLES - 16)
        return 1;
      return 2;
    endfunction

    // 0 add, 1 squelched, 2 either
    function int add_state(cycle_record_t record);
      if (record.index - add_change_at <= 8 && record.index - add_change_at >= -8)
        return 2;
      if (!record.add_known)
        return 2;
      return record.add_aligned ? 0 : 1;
    endfunction

    function void mode_candidates(cycle_record_t record, int slot, int lane, int mode, int page);
      logic [9:0] through;
      logic [9:0] value;
      logic [9:0] mask;
      int squelch;
      int selection;
      int step;
      int flag;
      int d;
      through = lane_entry(record.ri, lane);
      squelch = ring_squelch(record.column);
      case (mode)
        0: add_candidate(through, 10'h3FF, page, 0);
        1: begin
          selection = selection_mask(slot, record.column);
          step = out_of_step(record, selection == (1 << PRIMARY), selection[PRIMARY]);
          if (step > lane_step) begin
            lane_step = step;
            lane_step_move = step_move;
          end
          if (squelch != 1 && step != 2) begin
            if (selection[SECONDARY])
              add_candidate(through, 10'h3FF, page, 1 << SECONDARY);
            if (selection[PRIMARY]) begin
              flag = primary_flag(slot, record);
              if (flag != 1) begin
                d = d_in_use(slot);
                primary_entry(record, slot, d, value, mask);
                add_candidate(value, mask, page, 1 << PRIMARY, primary_position(record, slot, d));
                if (record.column <= previous_d_until[slot]) begin
                  primary_entry(record, slot, previous_d[slot], value, mask);
                  add_candidate(value, mask, page, 1 << PRIMARY, primary_position(record, slot, previous_d[slot]));
                end
              end
              if (flag != 0)
                add_candidate(AIS_ENTRY, 10'h3FF, page, 0);
              if (flag == 1 && selection == (1 << PRIMARY)) begin
                flag_required++;
                if (lane_entry_seen == AIS_ENTRY)
                  flag_squelched++;
              end
              if (flag == 2)
                flag_either++;
            end
          end
          if (squelch != 0 || step != 0)
            add_candidate(AIS_ENTRY, 10'h3FF, page, 0);
        end
        2: begin
          if (squelch != 1 && add_state(record) != 1)
            add_candidate(lane_entry(record.ad, lane), 10'h3FF, page, 0);
          if (squelch != 0 || add_state(record) != 0)
            add_candidate(AIS_ENTRY, 10'h3FF, page, 0);
        end
        default: add_candidate(AIS_ENTRY, 10'h3FF, page, 0);
      endcase
    endfunction

    // A start within the uncertainty of the end of initialization may go either way.
    function bit lock_column_stale(longint column, int group);
      return group < 3 && column == first_column_after_reset && reset_released_at >= 0
             && ring_schedule.start_of(column) > init_end_low;
    endfunction

    function bit stale_groups(longint column, int group, bit after_init);
      return (group < 3 && ring_schedule.started_moved(column) && after_init) || lock_column_stale(column, group);
    endfunction

    // ring-out check, once per output cycle

    // the pipeline is flushed by the reset
    function bit skip_ring(longint now);
      return now < judge_from || (now >= reset_asserted_at && now <= reset_asserted_at + RING_DELAY + 1);
    endfunction

    function bit skip_trib(longint now);
      return now < judge_from || (now >= reset_asserted_at && now <= reset_asserted_at + TRIB_DELAY + 3);
    endfunction

    function void check_ring_out(longint now, bus_t ring_out);
      longint source;
      int index;
      cycle_record_t record;
      bit expect_valid;
      bit expect_col;
      source = now - RING_DELAY;
      index = wrap(source, HISTORY);
      if (history[index].index != source || skip_ring(now))
        return;
      record = history[index];
      expect_valid = record.valid;
      expect_col = record.start;
      if (ring_out.valid !== expect_valid || ring_out.col !== expect_col)
        report($sformatf("ring-out cycle %0d: valid %b col %b, expected %b %b",
                         now, ring_out.valid, ring_out.col, expect_valid, expect_col));
      if (!expect_valid)
        return;
      for (int lane = 0; lane < LANES; lane++)
        check_ring_lane(now, record, lane, lane_entry(ring_out, lane));
    endfunction

    function void check_ring_lane(longint now, cycle_record_t record, int lane, logic [9:0] seen);
      int slot;
      int group;
      int options;
      int pages;
      int selections;
      int position;
      bit matched;
      bit any_selection_free;
      bit stale;
      bit stale_either;
      string reason;
      logic [20:0] word;
      group = record.cycle - record.cycle / 5;
      slot = 6 * group + lane;
      options = page_options(record.column);

      // the words of the first three groups after a moved ring-in start were read for the old
      // schedule, and those of the column at which ring-in first locks were not read at all,
      // so those groups carry mode 3 for that pass
      stale = stale_groups(record.column, group, record.index > init_end_low);
      stale_either = record.index <= init_end_high;
      if (lock_column_stale(record.column, group)) begin
        stale_either = ring_schedule.start_of(record.column) <= init_end_high + 3;
        if (!stale_either)
          lock_required++;
      end
      lane_step = 0;
      lane_step_move = -1;
      lane_entry_seen = seen;
      clear_candidates();
      for (int option = 1; option <= 2; option++) begin
        if (!options[option - 1])
          continue;
        word = config_word(slot, record.column, option);
        if (stale)
          mode_candidates(record, slot, lane, 3, 1 << (option - 1));
        if (!stale || stale_either)
          mode_candidates(record, slot, lane, word[1:0], 1 << (option - 1));
      end

      matched = 0;
      pages = 0;
      selections = 0;
      any_selection_free = 0;
      position = -2;
      for (int index = 0; index < candidate_count; index++)
        if (((seen ^ candidate_value[index]) & candidate_mask[index]) == 0) begin
          matched = 1;
          pages |= candidate_page[index];
          selections |= candidate_selection[index];
          if (candidate_selection[index] == 0)
            any_selection_free = 1;
          if (candidate_value[index] == AIS_ENTRY && seen == AIS_ENTRY && candidate_selection[index] == 0)
            squelch_seen++;
          if (candidate_selection[index] == (1 << PRIMARY))
            position = (position == -2 || position == candidate_position[index]) ? candidate_position[index] : -3;
        end
      ring_checked++;
      if (lane_step == 2) begin
        move_required[lane_step_move]++;
        if (seen == AIS_ENTRY)
          move_squelched[lane_step_move]++;
      end
      if (lane_step != 0 && !stale)
        note_squelch(lane_step_move, record.index - move_at[lane_step_move], seen == AIS_ENTRY);
      if (stale && seen == AIS_ENTRY)
        stale_squelched++;
      if (!matched) begin
        reason = "";
        if (stale)
          reason = "; mode 3 in the first groups of a moved or first locked ring-in column";
        if (lane_step == 2)
          reason = $sformatf("; AIS-P required, %s registers out of step %0d cycles after the column start moved at cycle %0d (%0d shifts)",
                             input_name(move_trib[lane_step_move]),
                             record.index - move_at[lane_step_move], move_at[lane_step_move],
                             move_shifts[lane_step_move]);
        report($sformatf("ring-out cycle %0d column %0d slot %0d: seen %02h spe %b j1 %b, %s%s%s",
                         now, record.column, slot, seen[9:2], seen[1], seen[0],
                         describe_candidates(), describe_copies(record, slot, lane), reason));
        return;
      end
      ring_matched++;
      page_evidence(record.column, pages);
      if (!any_selection_free && (selections == 1 || selections == 2))
        selection_evidence(slot, record.column, selections == 2 ? PRIMARY : SECONDARY);
      if (!any_selection_free && selections == 2) begin
        primary_matches++;
        for (int index = 0; index < probes; index++)
          if (group == probe_group[index] && record.ti_column - d_in_use(slot) == probe_column[index])
            probe_matched[index]++;
      end
      if (watched[slot])
        follow_payload(now, record, slot, lane, seen, (!any_selection_free && selections == 2) ? position : -2);
    endfunction

    // extent of the squelch seen on select slots after a move, in input cycles
    function void note_squelch(int move, longint since, bit squelched);
      if (squelched && since > move_last_squelch[move])
        move_last_squelch[move] = int'(since);
      if (!squelched && since >= 0 && (move_first_clear[move] < 0 || since < move_first_clear[move]))
        move_first_clear[move] = int'(since);
    endfunction

    // Ring-out of a watched slot must carry 783 SPE bytes from one J1 mark to the next, and the
    // primary's own SPE bytes in order, each at the index that ring-out has reached since its
    // last J1 mark. position is the primary's own index of the byte, -1 for a byte without SPE
    // mark, -2 when the byte is not the primary's alone, -3 when it is unknown.
    function void follow_payload(longint now, cycle_record_t record, int slot, int lane,
                                 logic [9:0] seen, int position);
      logic [9:0] through;
      if (seen == AIS_ENTRY) begin
        out_spe_count[slot] = -1;
        last_primary[slot] = -1;
        return;
      end

      // ring-out count
      if (seen[0]) begin
        if (out_spe_count[slot] == FRAME_SPE_BYTES)
          j1_intervals[slot]++;
        else if (out_spe_count[slot] > 0)
          report($sformatf("ring-out cycle %0d column %0d slot %0d: %0d SPE bytes between J1 marks, expected %0d",
                           now, record.column, slot, out_spe_count[slot], FRAME_SPE_BYTES));
        out_spe_count[slot] = 1;
      end else if (seen[1] && out_spe_count[slot] >= 0) begin
        out_spe_count[slot]++;
      end

      // primary order
      if (position == -2 || position == -3) begin
        last_primary[slot] = -1;
        return;
      end
      through = lane_entry(record.ri, lane);
      if (position == -1) begin
        if (through[1])
          phase_differs[slot]++;
        return;
      end
      if (last_primary[slot] >= 0 && position != (last_primary[slot] + 1) % FRAME_SPE_BYTES)
        report($sformatf("ring-out cycle %0d column %0d slot %0d: primary SPE byte %0d follows byte %0d",
                         now, record.column, slot, position, last_primary[slot]));
      if (out_spe_count[slot] > 0 && position != out_spe_count[slot] - 1)
        report($sformatf("ring-out cycle %0d column %0d slot %0d: primary SPE byte %0d sent as byte %0d after the J1 mark",
                         now, record.column, slot, position, out_spe_count[slot] - 1));
      if (last_primary[slot] < 0)
        chain_from[slot] = record.index;
      chain_to[slot] = record.index;
      last_primary[slot] = position;
      primary_in_order[slot]++;
    endfunction

    function string describe_copies(cycle_record_t record, int slot, int lane);
      logic [9:0] value;
      logic [9:0] mask;
      string text;
      primary_entry(record, slot, d_in_use(slot), value, mask);
      text = $sformatf("; secondary %03h, primary %03h/%03h at d %0d, state %0d, selection %0d",
                       lane_entry(record.ri, lane), value, mask, d_in_use(slot), align_state[slot],
                       selection_mask(slot, record.column));
      if (last_measure[slot] >= 0 && last_measure[slot] < 100) begin
        primary_entry(record, slot, last_measure[slot], value, mask);
        text = {text, $sformatf(", at the measured d %0d %03h", last_measure[slot], value)};
        primary_entry(record, slot, previous_d[slot], value, mask);
        text = {text, $sformatf(", at the previous d %0d %03h", previous_d[slot], value)};
      end
      return text;
    endfunction

    function string describe_candidates();
      string text;
      text = "expected";
      for (int index = 0; index < candidate_count; index++)
        text = {text, $sformatf(" %02h/%b%b(m%03h p%0d s%0d)", candidate_value[index][9:2],
                                candidate_value[index][1], candidate_value[index][0],
                                candidate_mask[index], candidate_page[index],
                                candidate_selection[index])};
      return text;
    endfunction

    // where the seen entry was in the stored ring-in columns
    function string describe_neighbours(longint column, logic [9:0] seen);
      string text;
      text = "";
      for (int row = 0; row < 4; row++)
        for (int slot = 0; slot < SLOTS; slot++)
          if (ring_written[row][slot] && ring_store[row][slot] == seen && seen[9:2] != 8'h00)
            text = {text, $sformatf(" [column %0d slot %0d]", ring_store_column[row], slot)};
      return text;
    endfunction

    // tributary-out check, once per output cycle

    function void check_trib_out(longint now, bus_t trib_out);
      longint source;
      int index;
      cycle_record_t record;
      bit expect_valid;
      bit expect_col;
      source = now - TRIB_LAG;
      index = wrap(source, HISTORY);
      if (history[index].index != source || skip_trib(now))
        return;
      record = history[index];
      expect_valid = record.valid;
      expect_col = record.start;
      if (trib_out.valid !== expect_valid || trib_out.col !== expect_col)
        report($sformatf("tributary-out cycle %0d: valid %b col %b, expected %b %b",
                         now, trib_out.valid, trib_out.col, expect_valid, expect_col));
      if (!expect_valid)
        return;
      for (int lane = 0; lane < LANES; lane++)
        check_trib_lane(now, record, lane, lane_entry(trib_out, lane));
    endfunction

    // The lane reads in the S1 cycle of its group in column k+1 the entry that the page of
    // column k holds, under the configuration of column k+1.
    function void check_trib_lane(longint now, cycle_record_t record, int lane, logic [9:0] seen);
      int slot;
      int group;
      int options;
      int squelch;
      int pages;
      int source_slot;
      bit matched;
      bit stale;
      logic [9:0] value;
      logic [20:0] word;
      group = record.cycle - record.cycle / 5;
      slot = 6 * group + lane;
      options = page_options(record.column);
      stale = stale_groups(record.column, group, 1);
      squelch = trib_squelch(record.column - 1, now);
      clear_candidates();
      if (squelch != 0)
        add_candidate(AIS_ENTRY, 10'h3FF, 3, 0);
      if (squelch != 1)
        for (int option = 1; option <= 2; option++) begin
          if (!options[option - 1])
            continue;
          word = config_word(slot, record.column, option);
          source_slot = word[12:3];
          if (word[2] && source_slot < SLOTS && !stale) begin
            if (page_read(record.column - 1, source_slot, record.index, value))
              add_candidate(value, 10'h3FF, 1 << (option - 1), 1);
            else begin
              add_candidate('0, '0, 1 << (option - 1), 0);
              unknown_matches++;
            end
          end else begin
            add_candidate(IDLE_ENTRY, 10'h3FF, 1 << (option - 1), 0);
          end
        end
      matched = 0;
      pages = 0;
      for (int index = 0; index < candidate_count; index++)
        if (((seen ^ candidate_value[index]) & candidate_mask[index]) == 0) begin
          matched = 1;
          pages |= candidate_page[index];
          if (candidate_selection[index] == 1 && candidate_mask[index] != 0)
            drop_matches++;
        end
      trib_checked++;
      if (!matched) begin
        report($sformatf("tributary-out cycle %0d column %0d slot %0d: seen %02h spe %b j1 %b, %s%s",
                         now, record.column - 1, slot, seen[9:2], seen[1], seen[0],
                         describe_candidates(), describe_neighbours(record.column - 1, seen)));
        return;
      end
      trib_matched++;
      page_evidence(record.column, pages);
    endfunction

    // register expectations

    function logic [31:0] status_word();
      logic [31:0] value;
      value = '0;
      value[0] = 1;
      value[2] = ring_schedule.locked;
      value[3] = trib_schedule.locked;
      value[4] = add_known && add_aligned;
      value[5] = 1;
      value[6] = 1;
      value[7] = active_page[0];
      return value;
    endfunction

    // the specification leaves the in-step bits open while their schedule has not locked
    function logic [31:0] status_mask();
      logic [31:0] mask;
      mask = '1;
      mask[5] = ring_schedule.locked;
      mask[6] = trib_schedule.locked;
      return mask;
    endfunction

    function logic [9:0] align_word(int slot);
      return {align_state[slot][2:0], align_d[slot][6:0]};
    endfunction

  endclass

endpackage
