`timescale 1ns/1ps

package riesa_dni_stream_pkg;

  localparam int STREAM_SLOTS = 768;
  localparam int SPE_BYTES = 783;
  localparam int ROW_LENGTH = 90;

  typedef struct packed {
    logic [47:0] data;
    logic        valid;
    logic        col;
    logic [5:0]  spe;
    logic [5:0]  j1;
  } stream_bus_t;

  class riesa_dni_stream;
    bit [31:0] seed;

    bit running = 0;
    int cycle = 0;
    int column = 0;
    int column_length = 160;
    int phantom_left = 0;
    int phantom_length = 0;
    int row_base = 0;
    int spe_start = 0;

    // timing faults by column, and single events (-1 for none)
    int early_cut [int];
    int late_extra [int];
    int drop_column = -1;
    int drop_cycle = 0;
    int start_moved_from = -1;
    int start_moved_to = -1;
    int start_moved_cycle = 0;
    int extra_start_column = -1;
    int extra_start_cycle = 0;

    // path of each slot
    int       position [STREAM_SLOTS];
    int       first_j1 [STREAM_SLOTS];
    bit [7:0] bip_running [STREAM_SLOTS];
    bit [7:0] bip_held [STREAM_SLOTS];
    int       ais_from [STREAM_SLOTS][2];
    int       ais_to [STREAM_SLOTS][2];
    int       lop_from [STREAM_SLOTS];
    int       lop_to [STREAM_SLOTS];
    int       unequipped_from [STREAM_SLOTS];
    int       b3_from [STREAM_SLOTS];
    int       b3_bits [STREAM_SLOTS];
    int       b3_left [STREAM_SLOTS];
    int       justify_row [STREAM_SLOTS];
    int       justify_kind [STREAM_SLOTS];
    int       last_j1 [STREAM_SLOTS];
    int       repoint_at [STREAM_SLOTS];
    int       repoint_held [STREAM_SLOTS];
    int       repoint_again [STREAM_SLOTS];

    function new(bit [31:0] seed_value);
      seed = seed_value | 1;
      row_base = 0;
      spe_start = 0;
      for (int slot = 0; slot < STREAM_SLOTS; slot++) begin
        position[slot] = -1;
        first_j1[slot] = 1 << 30;
        bip_running[slot] = 0;
        bip_held[slot] = 0;
        ais_from[slot][0] = -1;
        ais_to[slot][0] = -1;
        ais_from[slot][1] = -1;
        ais_to[slot][1] = -1;
        lop_from[slot] = -1;
        lop_to[slot] = -1;
        unequipped_from[slot] = -1;
        b3_from[slot] = -1;
        b3_bits[slot] = 0;
        b3_left[slot] = 0;
        justify_row[slot] = -1;
        justify_kind[slot] = 0;
        last_j1[slot] = -1;
        repoint_at[slot] = -1;
        repoint_held[slot] = -1;
        repoint_again[slot] = -1;
      end
    endfunction

    function bit [31:0] random_word();
      seed ^= seed << 13;
      seed ^= seed >> 17;
      seed ^= seed << 5;
      return seed;
    endfunction

    function int random_below(int limit);
      return int'(random_word() % limit);
    endfunction

    // payload never 00, so that no stray byte reads as an unequipped C2
    function bit [7:0] payload_byte();
      return 8'(random_word() % 255 + 1);
    endfunction

    function bit [7:0] overhead_byte();
      return 8'(random_word() % 254 + 1);
    endfunction

    function int row_of(int index);
      return (row_base + index) % ROW_LENGTH;
    endfunction

    function int next_spe_column(int index);
      index++;
      while (row_of(index) < 3)
        index++;
      return index;
    endfunction

    // first column at or after index with the given row column
    function int column_with_row(int index, int row);
      return index + (row - row_of(index) + ROW_LENGTH) % ROW_LENGTH;
    endfunction

    // settings

    function void set_frame(int row_of_first_spe, int first_spe_column);
      spe_start = first_spe_column;
      row_base = (row_of_first_spe - first_spe_column % ROW_LENGTH + ROW_LENGTH) % ROW_LENGTH;
    endfunction

    function void set_j1(int slot, int index);
      first_j1[slot] = index;
    endfunction

    function void set_ais(int slot, int gap, int from, int to);
      ais_from[slot][gap] = from;
      ais_to[slot][gap] = to;
    endfunction

    // bytes without SPE marks and never 8'hFF, the path going on underneath
    function void set_lop(int slot, int from, int to);
      lop_from[slot] = from;
      lop_to[slot] = to;
    endfunction

    function void set_unequipped(int slot, int from);
      unequipped_from[slot] = from;
    endfunction

    function void set_b3_error(int slot, int from, int bits);
      set_b3_errors(slot, from, bits, 1);
    endfunction

    // the same error in the next count B3 bytes from the given column on
    function void set_b3_errors(int slot, int from, int bits, int count);
      b3_from[slot] = from;
      b3_bits[slot] = bits;
      b3_left[slot] = count;
    endfunction

    function void set_early(int index, int cycles);
      early_cut[index] = cycles;
    endfunction

    function void set_late(int index, int cycles);
      late_extra[index] = cycles;
    endfunction

    function int column_cycles(int index);
      return early_cut.exists(index) ? 160 - early_cut[index] : 160;
    endfunction

    // New pointer: the SPE restarts with a J1 in the given SPE column. held sets the BIP-8 of the
    // short SPE through its last byte, or -1 leaves it random.
    function void set_repoint(int slot, int index, int held);
      repoint_at[slot] = index;
      repoint_held[slot] = held;
    endfunction

    // a second new pointer, with the same BIP-8 setting as the first
    function void set_repoint_again(int slot, int index);
      repoint_again[slot] = index;
    endfunction

    function bit repoints_at(int slot, int index);
      return index == repoint_at[slot] || index == repoint_again[slot];
    endfunction

    // kind +1 positive (row column 3 without SPE), -1 negative (row column 2 with SPE)
    function void set_justification(int slot, int row_start, int kind);
      justify_row[slot] = row_start;
      justify_kind[slot] = kind;
    endfunction

    function void start();
      running = 1;
      cycle = 0;
      column = 0;
      column_length = column_cycles(0);
      phantom_left = 0;
    endfunction

    function bit in_ais(int slot, int index);
      for (int gap = 0; gap < 2; gap++)
        if (index >= ais_from[slot][gap] && index < ais_to[slot][gap])
          return 1;
      return 0;
    endfunction

    // an AIS-P or LOP gap overwrites the path, which goes on underneath, and the BIP-8 covers
    // only the bytes sent with an SPE mark
    function bit [9:0] slot_entry(int slot, int index, int row);
      bit opportunity;
      bit ais;
      bit lop;
      bit [7:0] value;
      bit [7:0] flips;
      int here;
      ais = in_ais(slot, index);
      lop = index >= lop_from[slot] && index < lop_to[slot];
      opportunity = row >= 3;
      if (justify_row[slot] >= 0 && index - row == justify_row[slot]) begin
        if (justify_kind[slot] < 0 && row == 2)
          opportunity = 1;
        if (justify_kind[slot] > 0 && row == 3)
          opportunity = 0;
      end
      if (index < spe_start || !opportunity)
        return (ais && !lop) ? 10'h3FC : {overhead_byte(), 2'b00};

      here = position[slot];
      if (here < 0 && index >= first_j1[slot])
        here = 0;
      if (here >= 0 && repoints_at(slot, index))
        here = 0;
      value = payload_byte();

      // the last byte before the first J1 clears the running BIP-8, so that the first B3
      // holds whether or not the tracker counted the bytes before the first J1
      if (here < 0 && next_spe_column(index) >= first_j1[slot])
        value = bip_running[slot];
      if (here > 0 && repoint_held[slot] >= 0 && repoints_at(slot, next_spe_column(index)))
        value = bip_running[slot] ^ 8'(repoint_held[slot]);
      if (here == 87) begin
        value = bip_held[slot];
        if (b3_bits[slot] > 0 && b3_from[slot] >= 0 && index >= b3_from[slot]) begin
          flips = 8'((1 << b3_bits[slot]) - 1);
          flips = (flips << (index % 8)) | (flips >> (8 - index % 8));
          value ^= flips;
          b3_left[slot]--;
          if (b3_left[slot] <= 0)
            b3_bits[slot] = 0;
        end
      end
      if (here == 174)
        value = (unequipped_from[slot] >= 0 && index >= unequipped_from[slot]) ? 8'h00 : 8'h16;

      if (here == 0) begin
        bip_held[slot] = bip_running[slot];
        bip_running[slot] = (ais || lop) ? 8'h00 : value;
        if (!ais && !lop)
          last_j1[slot] = index;
      end else if (!ais && !lop) begin
        bip_running[slot] ^= value;
      end
      position[slot] = (here < 0) ? -1 : (here + 1) % SPE_BYTES;
      if (lop)
        return {overhead_byte(), 2'b00};
      if (ais)
        return 10'h3FC;
      return {value, 1'b1, here == 0};
    endfunction

    function stream_bus_t step();
      stream_bus_t bus;
      int group;
      int row;
      bit [9:0] entry;
      bus = '0;
      if (!running)
        return bus;

      // extra cycles of a late column start, carrying the valid pattern and no bytes
      if (phantom_left > 0) begin
        bus.valid = ((phantom_length - phantom_left) % 5) != 4;
        phantom_left--;
        return bus;
      end

      bus.col = (cycle == 0);
      if (column >= start_moved_from && column < start_moved_to)
        bus.col = (cycle == start_moved_cycle);
      if (column == extra_start_column && cycle == extra_start_cycle)
        bus.col = 1;
      bus.valid = (cycle % 5) != 4;
      if (bus.valid) begin
        group = cycle - cycle / 5;
        row = row_of(column);
        for (int lane = 0; lane < 6; lane++) begin
          entry = slot_entry(6 * group + lane, column, row);
          bus.data[8 * lane +: 8] = entry[9:2];
          bus.spe[lane] = entry[1];
          bus.j1[lane] = entry[0];
        end
      end
      if (column == drop_column && cycle == drop_cycle)
        bus.valid = 0;

      cycle++;
      if (cycle >= column_length) begin
        if (late_extra.exists(column)) begin
          phantom_left = late_extra[column];
          phantom_length = late_extra[column];
        end
        cycle = 0;
        column++;
        column_length = column_cycles(column);
      end
      return bus;
    endfunction
  endclass

endpackage
