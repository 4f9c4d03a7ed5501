`timescale 1ns/1ps

module riesa_dni_tb;

  import riesa_dni_model_pkg::*;
  import riesa_dni_stream_pkg::*;

  localparam logic [11:0] CFG_SHADOW = 12'h000;
  localparam logic [11:0] CFG_ACTIVE = 12'h400;
  localparam logic [11:0] SEL_STATE = 12'h800;
  localparam logic [11:0] ALIGN_STATE = 12'hC00;
  localparam logic [11:0] CONTROL = 12'hF00;
  localparam logic [11:0] STATUS = 12'hF01;
  localparam logic [11:0] RI_ERRORS = 12'hF02;
  localparam logic [11:0] TI_ERRORS = 12'hF03;
  localparam logic [11:0] AD_ERRORS = 12'hF04;
  localparam logic [11:0] PERSIST = 12'hF08;
  localparam logic [11:0] HOLDOFF = 12'hF09;
  localparam logic [11:0] WTR = 12'hF0A;
  localparam logic [11:0] TICK = 12'hF0B;
  localparam logic [11:0] B3_THRESHOLD = 12'hF0C;

  localparam int MODE_THROUGH = 0;
  localparam int MODE_SELECT = 1;
  localparam int MODE_ADD = 2;
  localparam int MODE_SQUELCH = 3;

  // ports

  logic        clk = 0;
  logic        rst_n = 0;
  logic        rp_clk = 0;
  logic        rp_rst_n = 0;
  logic [47:0] ri_data = '0;
  logic        ri_valid = 0;
  logic        ri_col = 0;
  logic [5:0]  ri_spe = '0;
  logic [5:0]  ri_j1 = '0;
  logic [47:0] ti_data = '0;
  logic        ti_valid = 0;
  logic        ti_col = 0;
  logic [5:0]  ti_spe = '0;
  logic [5:0]  ti_j1 = '0;
  logic [47:0] ad_data = '0;
  logic        ad_valid = 0;
  logic        ad_col = 0;
  logic [5:0]  ad_spe = '0;
  logic [5:0]  ad_j1 = '0;
  logic [47:0] ro_data;
  logic        ro_valid;
  logic        ro_col;
  logic [5:0]  ro_spe;
  logic [5:0]  ro_j1;
  logic [47:0] to_data;
  logic        to_valid;
  logic        to_col;
  logic [5:0]  to_spe;
  logic [5:0]  to_j1;
  logic        rp_req = 0;
  logic        rp_we = 0;
  logic [11:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic        rp_ack;
  logic [31:0] rp_rdata;
  logic        scan_en = 0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  riesa_dni dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .rp_clk   (rp_clk),
    .rp_rst_n (rp_rst_n),
    .ri_data  (ri_data),
    .ri_valid (ri_valid),
    .ri_col   (ri_col),
    .ri_spe   (ri_spe),
    .ri_j1    (ri_j1),
    .ti_data  (ti_data),
    .ti_valid (ti_valid),
    .ti_col   (ti_col),
    .ti_spe   (ti_spe),
    .ti_j1    (ti_j1),
    .ad_data  (ad_data),
    .ad_valid (ad_valid),
    .ad_col   (ad_col),
    .ad_spe   (ad_spe),
    .ad_j1    (ad_j1),
    .ro_data  (ro_data),
    .ro_valid (ro_valid),
    .ro_col   (ro_col),
    .ro_spe   (ro_spe),
    .ro_j1    (ro_j1),
    .to_data  (to_data),
    .to_valid (to_valid),
    .to_col   (to_col),
    .to_spe   (to_spe),
    .to_j1    (to_j1),
    .rp_req   (rp_req),
    .rp_we    (rp_we),
    .rp_addr  (rp_addr),
    .rp_wdata (rp_wdata),
    .rp_ack   (rp_ack),
    .rp_rdata (rp_rdata),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // clocks

  real period_ns = 0.9645;
  string test_name = "workload";
  longint trace_from = -1;
  longint trace_to = -1;

  initial
    forever #(period_ns / 2.0) clk = ~clk;

  // rp_clk starts off the clk grid
  initial begin
    #1.7;
    forever #5 rp_clk = ~rp_clk;
  end

  // bench state

  riesa_dni_model  model;
  riesa_dni_stream ring_stream;
  riesa_dni_stream trib_stream;
  riesa_dni_stream add_stream;

  longint cycle = 0;
  realtime cycle_ns = 0;
  realtime previous_cycle_ns = 0;
  longint ring_start_at = -1;
  longint trib_start_at = -1;
  int     core_reset_left = 0;
  int     core_reset_request = 0;
  int     port_reset_left = 0;
  int     port_reset_request = 0;
  longint watchdog_cycles = 200000;
  int     bench_errors = 0;
  int     bench_reported = 0;
  longint core_asserted_at = -1000000;
  longint core_released_at = -1000000;
  longint port_asserted_at = -1000000;
  longint core_reset_at = -1;
  int     core_reset_cycles = 0;
  longint ring_out_resumed_at = -1;
  longint ring_out_resume_expected = -1;
  bit     outputs_checked = 1;
  longint judge_from = 0;
  bit     ring_col_stuck = 0;

  bus_t ring_bus;
  bus_t trib_bus;
  bus_t add_bus;
  bus_t ring_out_bus;
  bus_t trib_out_bus;

  // latency probe
  bit     marker_armed = 0;
  bit     marker_sent = 0;
  longint marker_cycle = 0;
  logic [47:0] marker_data;
  int     latency_cycles = -1;

  function automatic bus_t to_model(stream_bus_t bus);
    return bus_t'(bus);
  endfunction

  function void bench_error(string text);
    bench_errors++;
    if (bench_reported < 25) begin
      bench_reported++;
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // both resets are asserted from time 0, and reset_min holds them for the minimum only
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    model = new();
    void'($value$plusargs("mismatches=%d", model.report_limit));
    ring_stream = new(32'h1234_5678);
    trib_stream = new(32'h0BAD_F00D);
    add_stream = new(32'h600D_CAFE);
    model.core_reset_asserted(0);
    core_asserted_at = 0;
    core_reset_left = (test_name == "reset_min") ? 4 : 40;
    port_reset_left = (test_name == "reset_min") ? 3 : 5;
    if (test_name == "reset_random" || test_name == "reset_min")
      order_random_resets();
  end

  // check the outputs of this edge, then drive the next inputs

  always @(negedge clk) begin
    cycle++;
    previous_cycle_ns = cycle_ns;
    cycle_ns = $realtime;
    ring_out_bus = {ro_data, ro_valid, ro_col, ro_spe, ro_j1};
    trib_out_bus = {to_data, to_valid, to_col, to_spe, to_j1};
    if (outputs_checked) begin
      model.check_ring_out(cycle, ring_out_bus);
      model.check_trib_out(cycle, trib_out_bus);
    end

    if (marker_sent && latency_cycles < 0 && ro_valid === 1'b1 && ro_data === marker_data)
      latency_cycles = int'(cycle - marker_cycle);

    if (cycle == core_reset_at)
      core_reset_request = core_reset_cycles;
    if (core_reset_request > 0 && rst_n) begin
      rst_n = 0;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      core_asserted_at = cycle;
      model.core_reset_asserted(cycle);
    end else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n = 1;
        core_released_at = cycle;
        model.core_reset_released(cycle);
      end
    end
    if (ro_col === 1'b1 && rst_n && ring_out_resumed_at < core_released_at)
      ring_out_resumed_at = cycle;

    if (cycle == ring_start_at) begin
      ring_stream.start();
      add_stream.start();
    end
    if (cycle == trib_start_at)
      trib_stream.start();
    ring_bus = to_model(ring_stream.step());
    if (ring_col_stuck)
      ring_bus.col = 1;
    trib_bus = to_model(trib_stream.step());
    add_bus = to_model(add_stream.step());

    if (marker_armed && ring_bus.valid) begin
      marker_armed = 0;
      marker_sent = 1;
      marker_cycle = cycle;
      marker_data = ring_bus.data;
    end

    {ri_data, ri_valid, ri_col, ri_spe, ri_j1} = ring_bus;
    {ti_data, ti_valid, ti_col, ti_spe, ti_j1} = trib_bus;
    {ad_data, ad_valid, ad_col, ad_spe, ad_j1} = add_bus;
    model.input_cycle(cycle, ring_bus, trib_bus, add_bus);
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d rst_n %b ri %b%b ti %b%b ad %b%b | ro %b%b to %b%b | ring column %0d cycle %0d %s | rp req %b ack %b",
               cycle, rst_n, ri_valid, ri_col, ti_valid, ti_col, ad_valid, ad_col, ro_valid, ro_col,
               to_valid, to_col, model.ring_schedule.column, model.ring_schedule.cycle,
               model.ring_schedule.locked ? "locked" : "free", rp_req, rp_ack);

    if (cycle > watchdog_cycles) begin
      $display("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // register port reset, on rp_clk
  always @(negedge rp_clk) begin
    if (port_reset_request > 0 && rp_rst_n) begin
      rp_rst_n = 0;
      port_reset_left = port_reset_request;
      port_reset_request = 0;
      port_asserted_at = cycle;
    end else if (port_reset_left > 0) begin
      port_reset_left--;
      if (port_reset_left == 0)
        rp_rst_n = 1;
    end
  end

  // handshake rules seen from the master
  logic        last_ack = 0;
  logic        last_req = 0;
  logic        last_port_reset_n = 0;
  logic [31:0] last_rdata = '0;

  function longint core_ready_earliest();
    if (model.ready_bound < 0)
      return cycle + 1;
    return model.ready_bound;
  endfunction

  // sampled at the rising edge, before the block updates rp_ack
  always @(posedge rp_clk) begin
    if (last_port_reset_n === 1'b0 && rp_ack === 1'b1 && port_asserted_at > 0)
      bench_error("rp_ack high after the first rp_clk edge of the register port reset");
    if (rp_rst_n && last_port_reset_n && cycle >= judge_from) begin
      if (rp_ack === 1'b1 && last_ack !== 1'b1 && last_req !== 1'b1)
        bench_error("rp_ack rose without a request");
      if (rp_ack === 1'b0 && last_ack === 1'b1 && last_req === 1'b1 && cycle > core_asserted_at + 40)
        bench_error("rp_ack fell while rp_req was high");
      if (rp_ack === 1'b1 && last_ack === 1'b1 && rp_rdata !== last_rdata)
        bench_error("rp_rdata changed while rp_ack was high");
      if (rp_ack === 1'b1 && last_ack !== 1'b1) begin
        if (!rst_n)
          bench_error("rp_ack rose during the core reset");
        if (rst_n && core_released_at > core_asserted_at && cycle < core_ready_earliest())
          bench_error($sformatf("rp_ack rose at cycle %0d, before the core was ready", cycle));
      end
    end
    if (rp_ack === 1'bx && rp_rst_n && last_port_reset_n)
      bench_error("rp_ack unknown");
    last_ack = rp_ack;
    last_req = rp_req;
    last_port_reset_n = rp_rst_n;
    last_rdata = rp_rdata;
  end

  // register port master

  longint port_request_cycle = 0;
  longint port_ack_cycle = 0;
  bit     port_aborted = 0;
  int     port_limit = 400;
  int     port_accesses = 0;
  longint port_busy_cycles = 0;

  task automatic port_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                             output logic [31:0] result);
    int waited;
    bit swapping;
    result = 'x;
    @(negedge rp_clk);
    #0.1;
    while (!rp_rst_n || port_reset_left > 0) begin
      @(negedge rp_clk);
      #0.1;
    end
    rp_we = write;
    rp_addr = address;
    rp_wdata = value;
    rp_req = 1;
    port_request_cycle = cycle;
    port_aborted = 0;
    swapping = write && address == CONTROL && value[0] != model.active_page[0];
    if (swapping)
      model.swap_requested(cycle);
    waited = 0;
    forever begin
      @(negedge rp_clk);
      if (!rp_rst_n) begin
        port_aborted = 1;
        break;
      end
      if (rp_ack === 1'b1) begin
        result = rp_rdata;
        port_ack_cycle = cycle;
        break;
      end
      waited++;
      if (waited > port_limit) begin
        bench_error($sformatf("no rp_ack for address %03h after %0d rp_clk cycles", address, waited));
        break;
      end
    end
    rp_req = 0;
    if (swapping && !port_aborted)
      model.swap_acknowledged(cycle);
    if (!port_aborted && write && rp_ack === 1'b1 && result !== '0)
      bench_error($sformatf("rp_rdata %08h on a write acknowledge, expected 0", result));
    waited = 0;
    while (rp_ack !== 1'b0 && waited < port_limit) begin
      @(negedge rp_clk);
      waited++;
    end
    port_accesses++;
    port_busy_cycles += port_ack_cycle - port_request_cycle;
  endtask

  task automatic port_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    port_access(1, address, value, ignored);
  endtask

  task automatic port_read(input logic [11:0] address, output logic [31:0] value);
    port_access(0, address, 32'h0, value);
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;
    port_read(address, value);
    if (((value ^ expected) & mask) !== '0)
      bench_error($sformatf("%s: read %08h at %03h, expected %08h (mask %08h)",
                            what, value, address, expected, mask));
  endtask

  // configuration

  function automatic logic [20:0] slot_config(int mode, bit drop, int source, int command);
    logic [20:0] word;
    word = '0;
    word[1:0] = 2'(mode);
    word[2] = drop;
    word[12:3] = 10'(source);
    word[14:13] = 2'(command);
    return word;
  endfunction

  task automatic write_config(input int slot, input logic [20:0] word);
    port_write(CFG_SHADOW + 12'(slot), {11'h0, word});
    model.write_shadow(slot, word);
  endtask

  task automatic write_setting(input logic [11:0] address, input int value);
    port_write(address, value);
    case (address)
      PERSIST: model.persist = value;
      HOLDOFF: model.holdoff = value;
      WTR: model.wtr = value;
      TICK: model.tick = value;
      B3_THRESHOLD: model.b3_threshold = value;
      default: ;
    endcase
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_cycle(input int low, input int high);
    @(negedge clk);
    while (!model.ring_schedule.locked || model.ring_schedule.cycle < low || model.ring_schedule.cycle > high)
      @(negedge clk);
  endtask

  task automatic wait_ring_column(input longint index);
    while (model.ring_schedule.column < index)
      @(negedge clk);
  endtask

  // the request is raised early in a column, so that the swap column is known exactly
  task automatic swap_pages();
    wait_ring_cycle(6, 30);
    port_write(CONTROL, {31'h0, ~model.active_page[0]});
  endtask

  task automatic wait_copy_done();
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      port_read(STATUS, value);
      tries++;
    end while (value[1] === 1'b1 && tries < 40);
    if (value[1] !== 1'b0)
      bench_error("copy_busy did not clear");
  endtask

  // streams

  // J1 of every slot somewhere in [low, high] on the given stream, in an SPE column
  function automatic void place_j1s(riesa_dni_stream stream, int low, int high);
    int index;
    for (int slot = 0; slot < SLOTS; slot++) begin
      index = low + stream.random_below(high - low + 1);
      while (stream.row_of(index) < 3)
        index++;
      stream.set_j1(slot, index);
    end
  endfunction

  function automatic int spe_column(riesa_dni_stream stream, int index);
    while (stream.row_of(index) < 3)
      index++;
    return index;
  endfunction

  // streams start 200 cycles after the core reset is released, with the first SPE byte
  // in column 2, after the initialization and before the first register access
  task automatic setup_streams(input int trib_lead, input int ring_row, input int trib_row);
    ring_stream.set_frame(ring_row, 2);
    add_stream.set_frame(ring_row, 2);
    trib_stream.set_frame(trib_row, 2);
    ring_start_at = 240;
    trib_start_at = 240 - trib_lead;
    place_j1s(ring_stream, 9, 80);
    place_j1s(trib_stream, 9, 80);
    place_j1s(add_stream, 9, 80);
  endtask

  function automatic void copy_ring_faults();
    add_stream.early_cut = ring_stream.early_cut;
    add_stream.late_extra = ring_stream.late_extra;
  endfunction

  // the first access is made during the reset and waits for the core
  task automatic begin_run();
    logic [31:0] value;
    wait_cycles(10);
    port_read(STATUS, value);
    if (value[0] !== 1'b1)
      bench_error($sformatf("STATUS %08h after the first access, init_done clear", value));
  endtask

  // scenarios of the selector, windows in columns after the event

  function automatic void expect_switch_after_window(int slot, int to, int event_column);
    int span;
    span = 8 * (model.persist + model.holdoff);
    model.add_timed_switch(slot, to, event_column + span - 2, event_column + span + 11, 1,
                           event_column, model.persist - 1 + model.holdoff);
  endfunction

  function automatic void expect_switch_after_state(int slot, int to, int event_column);
    int span;
    span = 8 * (model.persist + model.holdoff - 1);
    model.add_timed_switch(slot, to, event_column + span - 2, event_column + span + 19, 2,
                           event_column, model.persist - 1 + model.holdoff);
  endfunction

  function automatic void expect_switch_at_j1(int slot, int to, int j1_column);
    model.add_switch(slot, to, j1_column, j1_column);
  endfunction

  // selector and alignment readback

  // SEL_STATE of a slot read once a column, after the evaluation of its group in steady
  // operation, until it shows the new selection. The first column that shows it is the sweep
  // column of the group.
  task automatic find_sweep(input int slot, input int selection, input longint last_column);
    logic [31:0] value;
    longint column;
    int group;
    int evaluation;
    int reads;
    group = slot / 6;
    evaluation = model.evaluation_cycle(group) + 8;
    reads = 0;
    forever begin
      wait_ring_cycle(evaluation % COLUMN_CYCLES, evaluation % COLUMN_CYCLES + 10);
      column = model.ring_schedule.column - evaluation / COLUMN_CYCLES;
      port_read(SEL_STATE + 12'(slot), value);
      reads++;
      if (value[0] === 1'(selection)) begin
        if (reads == 1)
          bench_error($sformatf("slot %0d had its new selection before the first SEL_STATE read", slot));
        else
          model.pin_sweep(group, column);
        $display("SEL_STATE of slot %0d shows the switch of sweep column %0d", slot, column);
        return;
      end
      if (column >= last_column) begin
        bench_error($sformatf("slot %0d did not switch by column %0d", slot, last_column));
        return;
      end
    end
  endtask

  task automatic check_align_state(input int slot, input int d, input int state, input string what);
    logic [31:0] value;
    port_read(ALIGN_STATE + 12'(slot), value);
    if (value[6:0] !== 7'(d) || value[9:7] !== 3'(state) || value[31:10] !== '0)
      bench_error($sformatf("%s: ALIGN_STATE slot %0d reads d %0d state %0d, expected d %0d state %0d",
                            what, slot, value[6:0], value[9:7], d, state));
  endtask

  task automatic check_selection(input int slot, input int primary, input int primary_defect,
                                 input int secondary_defect, input string what);
    logic [31:0] value;
    port_read(SEL_STATE + 12'(slot), value);
    if ((value[0] !== 1'(primary) && value[19] !== 1'b1) || (primary_defect >= 0 && value[1] !== 1'(primary_defect))
        || (secondary_defect >= 0 && value[2] !== 1'(secondary_defect)) || value[31:20] !== '0)
      bench_error($sformatf("%s: SEL_STATE slot %0d reads %06h (sel %b pdef %b sdef %b), expected sel %0d pdef %0d sdef %0d",
                            what, slot, value, value[0], value[1], value[2], primary, primary_defect,
                            secondary_defect));
  endtask

  // end of a run

  task automatic finish_run();
    wait_cycles(2 * COLUMN_CYCLES);
    if (model.unknown_matches > 0)
      $display("note: %0d output bytes had no known expected value", model.unknown_matches);
    if (model.mark_disagreements > 0)
      $display("note: %0d regenerated primary marks differ from the primary's own", model.mark_disagreements);
    $display("run %s: %0d cycles, ring-out bytes %0d of %0d, tributary-out bytes %0d of %0d, %0d accesses",
             test_name, cycle, model.ring_matched, model.ring_checked, model.trib_matched,
             model.trib_checked, port_accesses);
    $display("aligned primary bytes %0d, dropped bytes %0d, offset measurements %0d, steps %0d",
             model.primary_matches, model.drop_matches, model.measurements, model.steps);
    if (model.switches_learned > 0)
      $display("sweep timing: %0d switches resolved, %0d sweeps placed by SEL_STATE, %0d of 72 timings left",
               model.switches_learned, model.sweeps_pinned, model.timings_left);
    if (port_accesses > 0)
      $display("mean request to acknowledge: %0d clk cycles", port_busy_cycles / port_accesses);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0 && bench_errors == 0 && model.ring_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d output mismatches, %0d other errors", model.errors, bench_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic measure_latency();
    marker_sent = 0;
    latency_cycles = -1;
    wait_ring_cycle(40, 60);
    marker_armed = 1;
    wait_cycles(30);
    $display("FIGURE through_latency_cycles %0d", latency_cycles);
    if (latency_cycles != RING_DELAY)
      bench_error($sformatf("through latency %0d cycles, expected %0d", latency_cycles, RING_DELAY));
  endtask

  // sustained full-rate load with every slot mode and broadcast drops; a third of the select
  // slots lose their secondary from the start, so they carry the primary
  task automatic run_workload();
    int slot;
    int source;
    longint first;
    longint ring_before;
    longint trib_before;
    setup_streams(60, 86, 30);
    place_j1s(ring_stream, 40, 120);
    place_j1s(trib_stream, 40, 120);
    for (int index = 3; index < 120; index += 9) begin
      slot = (index * 97 + 11) % SLOTS;
      ring_stream.set_ais(slot, 0, 0, 1 << 30);
      ring_stream.set_j1(slot, 1 << 30);
    end
    watchdog_cycles = 46000;
    begin_run();

    for (int index = 0; index < 120; index++) begin
      slot = (index * 97 + 11) % SLOTS;
      if (index % 5 == 0)
        source = 300;
      else if (index % 11 == 0)
        source = 800 + index;
      else
        source = (index * 53 + 7) % SLOTS;
      write_config(slot, slot_config(1 + index % 3, index % 13 != 0, source, 0));
      if (index % 9 == 3)
        model.add_switch(slot, PRIMARY, 0, 120);
    end
    write_config(0, slot_config(MODE_THROUGH, 1, 767, 0));
    write_config(767, slot_config(MODE_THROUGH, 1, 0, 0));
    swap_pages();

    first = model.ring_schedule.column + 2;
    if (first < 122)
      first = 122;
    wait_ring_column(first);
    ring_before = model.ring_matched;
    trib_before = model.trib_matched;
    wait_ring_column(first + 32);
    $display("FIGURE ring_out_bytes_per_column %0d", (model.ring_matched - ring_before) / 32);
    $display("FIGURE trib_out_bytes_per_column %0d", (model.trib_matched - trib_before) / 32);
    measure_latency();
  endtask

  // latency of through and continued slots, squelch and the squelch after initialization
  task automatic run_latency();
    int slot;
    setup_streams(40, 86, 86);
    watchdog_cycles = 20000;
    begin_run();
    measure_latency();

    // the probed groups (32 to 48) stay through or continued
    for (int index = 0; index < 16; index++) begin
      slot = 360 + 24 * index;
      write_config(slot, slot_config(MODE_SQUELCH, 0, 0, 0));
      write_config(slot + 1, slot_config(MODE_ADD, 0, 0, 0));
      write_config(slot + 2, slot_config(MODE_THROUGH, 1, slot + 2, 0));
    end
    for (int lane = 0; lane < LANES; lane++)
      for (int group = 32; group <= 48; group += 8)
        write_config(6 * group + lane, slot_config(MODE_THROUGH, 1, 6 * group + lane, 0));
    swap_pages();
    wait_ring_column(model.ring_schedule.column + 4);
    measure_latency();

    for (int index = 0; index < 16; index++) begin
      slot = 360 + 24 * index;
      write_config(slot, slot_config(MODE_THROUGH, 0, 0, 0));
      write_config(slot + 1, slot_config(MODE_THROUGH, 0, 0, 0));
    end
    swap_pages();
    wait_ring_column(model.ring_schedule.column + 3);
  endtask

  // drop TSI: one to one, broadcast, both page edges and a map change under traffic
  task automatic run_tsi();
    int broadcast [10] = '{1, 50, 101, 202, 303, 404, 505, 606, 707, 766};
    int slot;
    setup_streams(90, 86, 86);
    ring_stream.set_j1(767, spe_column(ring_stream, 44));
    ring_stream.set_j1(0, spe_column(ring_stream, 45));
    ring_stream.set_j1(100, spe_column(ring_stream, 46));
    for (int group = 10; group < 20; group++)
      for (int lane = 0; lane < LANES; lane++)
        ring_stream.set_j1((group * 37 + lane * 101) % SLOTS, spe_column(ring_stream, 40 + group));
    watchdog_cycles = 30000;
    begin_run();

    write_config(0, slot_config(MODE_THROUGH, 1, 767, 0));
    write_config(767, slot_config(MODE_THROUGH, 1, 0, 0));
    foreach (broadcast[index])
      write_config(broadcast[index], slot_config(MODE_THROUGH, 1, 100, 0));
    for (int group = 10; group < 20; group++)
      for (int lane = 0; lane < LANES; lane++)
        write_config(6 * group + lane, slot_config(MODE_THROUGH, 1, (group * 37 + lane * 101) % SLOTS, 0));
    write_config(20, slot_config(MODE_THROUGH, 1, 768, 0));
    write_config(21, slot_config(MODE_THROUGH, 1, 1023, 0));
    write_config(22, slot_config(MODE_THROUGH, 0, 5, 0));
    swap_pages();
    wait_ring_column(model.ring_schedule.column + 3);

    for (int group = 10; group < 20; group++)
      for (int lane = 0; lane < LANES; lane++)
        write_config(6 * group + lane, slot_config(MODE_THROUGH, 1, (group * 37 + lane * 101 + 1) % SLOTS, 0));
    for (int index = 0; index < 5; index++)
      write_config(broadcast[index], slot_config(MODE_THROUGH, 0, 100, 0));
    write_config(0, slot_config(MODE_THROUGH, 1, 766, 0));
    swap_pages();
    wait_ring_column(model.ring_schedule.column + 3);

    wait_copy_done();
    foreach (broadcast[index]) begin
      check_read(CFG_SHADOW + 12'(broadcast[index]), model.shadow_word(broadcast[index]), 32'hFFFFFFFF, "shadow after the copy");
      check_read(CFG_ACTIVE + 12'(broadcast[index]), model.active_word(broadcast[index]), 32'hFFFFFFFF, "active page");
    end
    for (int group = 10; group < 20; group += 3) begin
      slot = 6 * group + group % 6;
      check_read(CFG_ACTIVE + 12'(slot), model.active_word(slot), 32'hFFFFFFFF, "active page");
    end
  endtask

  // alignment at the worst phase, tributary-in 120 cycles ahead so that D = 160 * delta + 120
  task automatic run_align();
    int groups [14] = '{1, 3, 12, 20, 28, 30, 40, 45, 50, 64, 100, 120, 80, 90};
    int deltas [14] = '{0, 1, 20, 32, 63, 64, 0, 1, 19, 31, 63, 64, 0, 0};
    int slot;
    int d;
    int state;
    setup_streams(120, 86, 86);
    foreach (groups[index])
      for (int lane = 0; lane < LANES; lane++) begin
        slot = 6 * groups[index] + lane;
        trib_stream.set_j1(slot, 10);
        ring_stream.set_j1(slot, 10 + deltas[index]);
        ring_stream.set_ais(slot, 0, 78, 1 << 30);
      end
    for (int lane = 0; lane < LANES; lane++) begin
      ring_stream.set_j1(6 * 80 + lane, 1 << 30);
      ring_stream.set_j1(6 * 90 + lane, 9);
      trib_stream.set_j1(6 * 90 + lane, 12);
    end
    watchdog_cycles = 40000;
    begin_run();

    write_setting(PERSIST, 2);
    write_setting(HOLDOFF, 0);
    write_setting(WTR, 63);
    write_setting(TICK, 255);
    foreach (groups[index])
      for (int lane = 0; lane < LANES; lane++) begin
        slot = 6 * groups[index] + lane;
        write_config(slot, slot_config(MODE_SELECT, 0, 0, 0));
        expect_switch_after_window(slot, PRIMARY, 78);
      end
    swap_pages();

    wait_ring_column(112);
    foreach (groups[index]) begin
      slot = 6 * groups[index] + index % 6;
      d = (groups[index] <= 31) ? deltas[index] : deltas[index] + 1;
      state = (deltas[index] <= 63) ? STATE_ALIGNED : STATE_NOT_ALIGNED;
      if (state == STATE_NOT_ALIGNED || groups[index] == 80 || groups[index] == 90)
        d = 2;
      if (groups[index] == 90)
        state = STATE_NOT_ALIGNED;
      if (groups[index] == 80)
        state = STATE_UNMEASURED;
      check_align_state(slot, d, state, "alignment");
    end
    check_selection(6 * 12, 1, 0, 1, "primary taken");
    check_selection(6 * 100 + 5, 1, 0, 1, "primary taken");
    check_selection(6 * 30 + 2, 1, 0, 1, "primary at d = 2");
    wait_ring_column(model.ring_schedule.column + 4);
  endtask

  // B3 cases, bits in error on the primary and on the secondary for a threshold: none, one
  // below, exactly at it, or more
  function automatic void b3_case(input int index, input int threshold, output int primary_bits,
                                  output int secondary_bits);
    int limit;
    int below;
    int above;
    limit = (threshold == 0) ? 1 : threshold;
    below = limit - 1;
    above = (limit + 1 > 8) ? 8 : limit + 1;
    primary_bits = 0;
    secondary_bits = 0;
    case (index)
      1: primary_bits = below;
      2: primary_bits = limit;
      3: secondary_bits = below;
      4: secondary_bits = limit;
      5: begin
        primary_bits = above;
        secondary_bits = (limit + 2 > 8) ? 8 : limit + 2;
      end
      6: begin
        primary_bits = below;
        secondary_bits = limit;
      end
      7: begin
        primary_bits = limit;
        secondary_bits = below;
      end
      default: ;
    endcase
  endfunction

  // SEL_STATE after a B3 check: each copy is degraded exactly when its errors reach the
  // threshold, and only a degraded secondary with a clean primary moves the selection
  task automatic check_b3(input int slot, input int primary_bits, input int secondary_bits,
                          input int threshold);
    logic [31:0] value;
    int limit;
    bit primary_bad;
    bit secondary_bad;
    limit = (threshold == 0) ? 1 : threshold;
    primary_bad = primary_bits >= limit;
    secondary_bad = secondary_bits >= limit;
    port_read(SEL_STATE + 12'(slot), value);
    if ((value[0] !== (secondary_bad && !primary_bad) && value[19] !== 1'b1)
        || value[1] !== primary_bad || value[2] !== secondary_bad
        || (value[5:3] != 3'd0) !== primary_bad || (value[8:6] != 3'd0) !== secondary_bad
        || value[31:20] !== '0)
      bench_error($sformatf("B3 threshold %0d, %0d bits on the primary and %0d on the secondary: SEL_STATE slot %0d reads %06h (sel %b pdef %b sdef %b pcnt %0d scnt %0d)",
                            threshold, primary_bits, secondary_bits, slot, value, value[0], value[1],
                            value[2], value[5:3], value[8:6]));
  endtask

  // Every J1 in one column with tributary-in 25 cycles ahead, so all 768 slots are measured
  // at once and most B3 bytes are checked in one column at threshold 2. New pointers move the
  // checks of other groups into later columns, each with its own threshold, and give the clean
  // slots a held BIP-8 of 00, FF or A5.
  task automatic run_align_lead();
    int first_groups [8] = '{0, 17, 53, 106, 107, 108, 109, 127};
    int pair_groups [3][2] = '{'{5, 90}, '{33, 118}, '{64, 100}};
    int pair_thresholds [3] = '{3, 5, 8};
    int single_groups [8] = '{10, 26, 42, 58, 74, 86, 98, 122};
    int clean_groups [3] = '{20, 113, 80};
    int clean_held [3] = '{8'h00, 8'hFF, 8'hA5};
    int slots [$];
    int primary_errors [$];
    int secondary_errors [$];
    int thresholds [$];
    int events [$];
    int pointers [$];
    int held [$];
    int second_events [$];
    int again;
    int slot;
    int limit;
    int primary_bits;
    int secondary_bits;
    setup_streams(25, 86, 86);
    for (slot = 0; slot < SLOTS; slot++) begin
      trib_stream.set_j1(slot, 40);
      ring_stream.set_j1(slot, 41);
    end

    // threshold 2 at the common check in column 130, every case in every lane
    foreach (first_groups[index])
      for (int lane = 0; lane < LANES; lane++) begin
        b3_case((index + lane) % 8, 2, primary_bits, secondary_bits);
        slots.push_back(6 * first_groups[index] + lane);
        primary_errors.push_back(primary_bits);
        secondary_errors.push_back(secondary_bits);
        thresholds.push_back(2);
        events.push_back(131);
        pointers.push_back(-1);
        held.push_back(-1);
      end

    // thresholds 3, 5 and 8 one below and at the threshold, each copy in every lane
    foreach (pair_groups[phase])
      for (int pair = 0; pair < 2; pair++)
        for (int lane = 0; lane < LANES; lane++) begin
          b3_case(((pair + lane) % 2 == 0) ? 6 : 7, pair_thresholds[phase], primary_bits, secondary_bits);
          slots.push_back(6 * pair_groups[phase][pair] + lane);
          primary_errors.push_back(primary_bits);
          secondary_errors.push_back(secondary_bits);
          thresholds.push_back(pair_thresholds[phase]);
          events.push_back(141 + 10 * phase);
          pointers.push_back(50 + 10 * phase);
          held.push_back(-1);
        end

    // threshold 1: one bit in error at each bit position of both copies, the B3 bytes falling
    // in eight consecutive columns, and clean checks
    foreach (single_groups[index])
      for (int lane = 0; lane < LANES; lane++) begin
        slots.push_back(6 * single_groups[index] + lane);
        primary_errors.push_back(1);
        secondary_errors.push_back(1);
        thresholds.push_back(1);
        events.push_back(171 + index);
        pointers.push_back(80 + index);
        held.push_back(-1);
      end
    for (int index = 0; index < 2; index++)
      for (int lane = 0; lane < LANES; lane++) begin
        slots.push_back(6 * clean_groups[index] + lane);
        primary_errors.push_back(0);
        secondary_errors.push_back(0);
        thresholds.push_back(1);
        events.push_back(171 + 4 * index);
        pointers.push_back(80 + 4 * index);
        held.push_back(clean_held[index]);
      end

    // threshold 0, which acts as 1
    for (int lane = 0; lane < LANES; lane++) begin
      slots.push_back(6 * 37 + lane);
      primary_errors.push_back(1);
      secondary_errors.push_back(1);
      thresholds.push_back(0);
      events.push_back(183);
      pointers.push_back(92);
      held.push_back(-1);
      slots.push_back(6 * clean_groups[2] + lane);
      primary_errors.push_back(0);
      secondary_errors.push_back(0);
      thresholds.push_back(0);
      events.push_back(183);
      pointers.push_back(92);
      held.push_back(clean_held[2]);
    end

    // A degrade needs two errored checks in one window, so every case is checked again 100
    // columns later after a second new pointer, under the same threshold.
    foreach (slots[index]) begin
      if (pointers[index] >= 0) begin
        trib_stream.set_repoint(slots[index], pointers[index], held[index]);
        ring_stream.set_repoint(slots[index], pointers[index] + 1, held[index]);
      end
      again = events[index] + 9;
      while (trib_stream.row_of(again) < 3 || trib_stream.row_of(again) > 88)
        again++;
      trib_stream.set_repoint_again(slots[index], again);
      ring_stream.set_repoint_again(slots[index], again + 1);
      second_events.push_back(again + 91);
      trib_stream.set_b3_errors(slots[index], events[index] - 40, primary_errors[index], 2);
      ring_stream.set_b3_errors(slots[index], events[index] - 40, secondary_errors[index], 2);
    end
    watchdog_cycles = 80000;
    begin_run();

    write_setting(PERSIST, 2);
    write_setting(HOLDOFF, 1);
    write_setting(B3_THRESHOLD, 2);
    write_setting(WTR, 63);
    write_setting(TICK, 255);
    foreach (slots[index]) begin
      if (index == $size(first_groups) * LANES)
        swap_pages();
      write_config(slots[index], slot_config(MODE_SELECT, 0, 0, 0));
      limit = (thresholds[index] == 0) ? 1 : thresholds[index];
      if (secondary_errors[index] >= limit && primary_errors[index] < limit)
        expect_switch_after_state(slots[index], PRIMARY, second_events[index]);
    end
    swap_pages();
    if (model.ring_schedule.column >= 138)
      bench_error("configuration not active before the B3 checks of threshold 3");

    // the threshold changes between the secondary's checks of one case and the primary's of the next
    foreach (pair_thresholds[phase]) begin
      wait_ring_column(132 + 10 * phase);
      write_setting(B3_THRESHOLD, pair_thresholds[phase]);
    end
    wait_ring_column(162);
    write_setting(B3_THRESHOLD, 1);
    wait_ring_column(179);
    write_setting(B3_THRESHOLD, 0);

    // the same thresholds again for the second checks
    wait_ring_column(200);
    write_setting(B3_THRESHOLD, 2);
    foreach (pair_thresholds[phase]) begin
      wait_ring_column(232 + 10 * phase);
      write_setting(B3_THRESHOLD, pair_thresholds[phase]);
    end
    wait_ring_column(262);
    write_setting(B3_THRESHOLD, 1);
    wait_ring_column(279);
    write_setting(B3_THRESHOLD, 0);

    wait_ring_column(290);
    foreach (slots[index])
      check_b3(slots[index], primary_errors[index], secondary_errors[index], thresholds[index]);
    $display("B3 checks read back: %0d slots, thresholds 0, 1, 2, 3, 5 and 8", slots.size());
    for (int group = 0; group < GROUPS; group += 4)
      check_align_state(6 * group + group % 6, (group <= 107) ? 1 : 2, STATE_ALIGNED, "alignment, J1s in one column");
    wait_ring_column(model.ring_schedule.column + 3);
  endtask

  // selector and pointer cases over one frame and the next J1s, tributary-in 120 cycles ahead
  localparam int CASE_BASE = 1;
  localparam int CASE_SECONDARY_AIS = 2;
  localparam int CASE_SECONDARY_BLIP = 3;
  localparam int CASE_SECONDARY_UNEQ = 4;
  localparam int CASE_SECONDARY_B3 = 5;
  localparam int CASE_SECONDARY_B3_LOW = 6;
  localparam int CASE_PRIMARY_UNEQ = 7;
  localparam int CASE_PRIMARY_AIS = 8;
  localparam int CASE_PRIMARY_RECOVER = 9;
  localparam int CASE_SECONDARY_DOWN = 10;
  localparam int CASE_FORCE = 11;
  localparam int CASE_SECONDARY_LOP = 12;
  localparam int CASE_POINTER_JUMP = 13;
  localparam int CASE_WTR_LONG = 14;
  localparam int CASE_WTR_SHORT = 15;
  localparam int CASE_STAMP_AGED = 16;
  localparam int CASE_SELECTED_OUT_OF_RANGE = 17;
  localparam int CASE_MOVED_J1 = 18;
  localparam int CASE_B3_TWICE = 19;
  localparam int CASE_BOTH_AIS = 41;

  // B3 degrade as a rate over windows of 2048 columns, which begin at columns 0, 2048 and 4096
  // of the block's count. Every errored check lies more than 200 columns from a window edge.
  localparam int RATE_BELOW = 50;
  localparam int RATE_CLEAR = 51;
  localparam int RATE_HOLD = 52;
  localparam int RATE_FULL = 53;

  // Ends of the primary's second AIS-P gap in the two wait-to-restore cases. With TICK 5 and
  // WTR 9 the primary returns 320 to 360 columns after the first clean sweep, so the first
  // case must be back by the common J1 in column 822 and the second must not.
  localparam int WTR_LONG_END = 430;
  localparam int WTR_SHORT_END = 520;

  // primary J1 in column j1, secondary J1 five columns later, errored B3 checks of 3 bits
  function automatic void rate_slot(int slot, int j1, int from, int count);
    trib_stream.set_j1(slot, j1);
    ring_stream.set_j1(slot, j1 + 5);
    trib_stream.set_b3_errors(slot, from, 3, count);
  endfunction

  task automatic run_selector();
    logic [20:0] word;
    int early_j1;
    int late_j1;
    int justify_groups [3] = '{20, 24, 100};
    int justify_deltas [3] = '{1, 32, 63};
    int jump_secondary [LANES];
    int jump_j1;
    int primary_j1;
    int secondary_j1;
    int revert;
    int slot;
    logic [31:0] value;
    setup_streams(120, 10, 80);
    primary_j1 = 7;

    // per-case events on both copies
    for (int group = CASE_BASE; group <= CASE_SECONDARY_LOP; group++) begin
      secondary_j1 = primary_j1 + 5;
      for (int lane = 0; lane < LANES; lane++) begin
        slot = 6 * group + lane;
        trib_stream.set_j1(slot, primary_j1);
        ring_stream.set_j1(slot, secondary_j1);
        case (group)
          CASE_SECONDARY_AIS, CASE_PRIMARY_AIS, CASE_PRIMARY_RECOVER, CASE_FORCE:
            ring_stream.set_ais(slot, 0, secondary_j1 + 190, secondary_j1 + 260);
          CASE_SECONDARY_BLIP:
            ring_stream.set_ais(slot, 0, secondary_j1 + 190, secondary_j1 + 210);
          CASE_SECONDARY_LOP:
            ring_stream.set_lop(slot, secondary_j1 + 190, secondary_j1 + 260);
          CASE_SECONDARY_UNEQ:
            ring_stream.set_unequipped(slot, secondary_j1 + 100);
          CASE_SECONDARY_B3:
            ring_stream.set_b3_error(slot, secondary_j1 + 10, 3);
          CASE_SECONDARY_B3_LOW:
            ring_stream.set_b3_error(slot, secondary_j1 + 10, 1);
          CASE_PRIMARY_UNEQ:
            trib_stream.set_unequipped(slot, primary_j1 + 100);
          CASE_SECONDARY_DOWN: begin
            ring_stream.set_ais(slot, 0, 0, 1 << 30);
            ring_stream.set_j1(slot, 1 << 30);
          end
          default: ;
        endcase
        if (group == CASE_PRIMARY_AIS || group == CASE_PRIMARY_RECOVER)
          trib_stream.set_ais(slot, 0, primary_j1 + 300, primary_j1 + 360);
        if (group == CASE_PRIMARY_RECOVER)
          trib_stream.set_ais(slot, 1, primary_j1 + 420, 600);
      end
    end
    for (int group = CASE_WTR_LONG; group <= CASE_WTR_SHORT; group++)
      for (int lane = 0; lane < LANES; lane++) begin
        slot = 6 * group + lane;
        trib_stream.set_j1(slot, primary_j1);
        ring_stream.set_j1(slot, primary_j1 + 5);
        ring_stream.set_ais(slot, 0, primary_j1 + 5 + 190, primary_j1 + 5 + 260);
        trib_stream.set_ais(slot, 0, primary_j1 + 300, (group == CASE_WTR_LONG) ? WTR_LONG_END : WTR_SHORT_END);
      end

    // justifications with the primary selected, d = 1, 32 and 64
    foreach (justify_groups[index]) begin
      secondary_j1 = primary_j1 + justify_deltas[index];
      for (int lane = 0; lane < LANES; lane++) begin
        slot = 6 * justify_groups[index] + lane;
        trib_stream.set_j1(slot, primary_j1);
        ring_stream.set_j1(slot, secondary_j1);
        ring_stream.set_ais(slot, 0, secondary_j1 + 190, secondary_j1 + 260);
        case (lane)
          0: trib_stream.set_justification(slot, 372, 1);
          1: trib_stream.set_justification(slot, 372, -1);
          2: ring_stream.set_justification(slot, 442, 1);
          3: ring_stream.set_justification(slot, 442, -1);
          4: begin
            trib_stream.set_justification(slot, 372, 1);
            ring_stream.set_justification(slot, 442, 1);
          end
          default: ;
        endcase
      end
    end

    // A pointer increment with the primary's J1 in row column 89 moves that J1 to row column 3
    // of the next row, four columns later. The primary is selected by then.
    jump_j1 = trib_stream.column_with_row(3, 89);
    for (int lane = 0; lane < LANES; lane++) begin
      slot = 6 * CASE_POINTER_JUMP + lane;
      jump_secondary[lane] = spe_column(ring_stream, jump_j1 + ((lane < 3) ? 20 : 45));
      trib_stream.set_j1(slot, jump_j1);
      ring_stream.set_j1(slot, jump_secondary[lane]);
      ring_stream.set_ais(slot, 0, jump_secondary[lane] + 190, jump_secondary[lane] + 260);
      trib_stream.set_justification(slot, trib_stream.column_with_row(300, 0), 1);
    end

    // The secondary takes a new pointer in column 150, where the primary's stamp from column 7
    // is 143 columns old and no longer valid. The slot must become not aligned at d = 2, which
    // a B3 degrade of the secondary (errored checks in columns 102 and 240) then shows on
    // ring-out through the switch to the primary.
    for (int lane = 0; lane < LANES; lane++) begin
      slot = 6 * CASE_STAMP_AGED + lane;
      trib_stream.set_j1(slot, primary_j1);
      ring_stream.set_j1(slot, primary_j1 + 5);
      ring_stream.set_repoint(slot, 150, -1);
      ring_stream.set_b3_errors(slot, 100, 3, 2);
    end

    // selected primary at d = 20, then a secondary J1 64 columns after the primary's, which
    // this phase puts out of range, so d must stay at 20
    for (int lane = 0; lane < LANES; lane++) begin
      slot = 6 * CASE_SELECTED_OUT_OF_RANGE + lane;
      trib_stream.set_j1(slot, primary_j1);
      ring_stream.set_j1(slot, primary_j1 + 20);
      ring_stream.set_ais(slot, 0, primary_j1 + 20 + 190, primary_j1 + 20 + 260);
      ring_stream.set_repoint(slot, primary_j1 + 810 + 64, -1);
    end

    // a healthy pair waiting for its return, whose secondary J1 moves from column 822 to 818
    // just before it, so that this J1 measures d = 1 against d = 5
    for (int lane = 0; lane < LANES; lane++) begin
      slot = 6 * CASE_MOVED_J1 + lane;
      trib_stream.set_j1(slot, primary_j1);
      ring_stream.set_j1(slot, primary_j1 + 5);
      ring_stream.set_repoint(slot, primary_j1 + 810 + 1, -1);
    end

    // B3 degrade as a rate: errored checks in columns 102 and 290 declare it at the second
    // one, which a new pointer in column 200 brings into this frame
    for (int lane = 0; lane < LANES; lane++) begin
      slot = 6 * CASE_B3_TWICE + lane;
      trib_stream.set_j1(slot, primary_j1);
      ring_stream.set_j1(slot, primary_j1 + 5);
      ring_stream.set_repoint(slot, 200, -1);
      ring_stream.set_b3_errors(slot, primary_j1 + 15, 3, 2);
    end

    // the secondary fails for good and the selected primary then goes into AIS-P, so no copy
    // is healthy and the primary must leave ring-out in the AIS-P bus form
    for (int lane = 0; lane < LANES; lane++) begin
      slot = 6 * CASE_BOTH_AIS + lane;
      trib_stream.set_j1(slot, primary_j1);
      ring_stream.set_j1(slot, primary_j1 + 5);
      ring_stream.set_ais(slot, 0, primary_j1 + 5 + 190, 1 << 30);
      trib_stream.set_ais(slot, 0, primary_j1 + 300, primary_j1 + 360);
    end

    // Errored checks of the primary over whole windows: one in each of the first two windows
    // (below the rate), two in the first window and none in the second (declared, then
    // cleared), two in the first and one in the second (declared and kept), and three in the
    // first, which fill the count.
    early_j1 = spe_column(trib_stream, 7);
    late_j1 = spe_column(trib_stream, 100);
    for (int lane = 0; lane < LANES; lane++) begin
      rate_slot(6 * RATE_BELOW + lane, early_j1, early_j1 + 1700, 2);
      rate_slot(6 * RATE_CLEAR + lane, late_j1, late_j1 + 850, 2);
      rate_slot(6 * RATE_HOLD + lane, late_j1, late_j1 + 850, 3);
      rate_slot(6 * RATE_FULL + lane, early_j1, early_j1 + 50, 3);
    end

    // payload order followed on ring-out
    for (int lane = 0; lane < LANES; lane++) begin
      model.watched[6 * CASE_BASE + lane] = 1;
      model.watched[6 * CASE_PRIMARY_AIS + lane] = 1;
      model.watched[6 * CASE_POINTER_JUMP + lane] = 1;
      foreach (justify_groups[index])
        model.watched[6 * justify_groups[index] + lane] = 1;
    end
    watchdog_cycles = 700000;
    begin_run();

    write_setting(PERSIST, 2);
    write_setting(HOLDOFF, 2);
    write_setting(WTR, 9);
    write_setting(TICK, 5);
    write_setting(B3_THRESHOLD, 2);
    revert = primary_j1 + 5 + 810;
    for (int group = CASE_BASE; group <= CASE_SECONDARY_LOP; group++) begin
      secondary_j1 = primary_j1 + 5;
      for (int lane = 0; lane < LANES; lane++) begin
        slot = 6 * group + lane;
        write_config(slot, slot_config(MODE_SELECT, 0, 0, 0));
        case (group)
          CASE_BASE, CASE_SECONDARY_BLIP, CASE_SECONDARY_B3, CASE_SECONDARY_B3_LOW:
            expect_switch_at_j1(slot, PRIMARY, revert);
          CASE_SECONDARY_AIS, CASE_SECONDARY_LOP:
            expect_switch_after_window(slot, PRIMARY, secondary_j1 + 190);
          CASE_SECONDARY_UNEQ:
            expect_switch_after_state(slot, PRIMARY, secondary_j1 + 180);
          CASE_PRIMARY_AIS, CASE_PRIMARY_RECOVER: begin
            expect_switch_after_window(slot, PRIMARY, secondary_j1 + 190);
            expect_switch_after_window(slot, SECONDARY, primary_j1 + 300);
          end
          CASE_FORCE:
            expect_switch_after_window(slot, PRIMARY, secondary_j1 + 190);
          CASE_SECONDARY_DOWN:
            model.add_switch(slot, PRIMARY, 0, 130);
          default: ;
        endcase
        if (group == CASE_PRIMARY_AIS)
          expect_switch_at_j1(slot, PRIMARY, revert);
        if (group == CASE_FORCE)
          expect_switch_at_j1(slot, SECONDARY, revert);
      end
    end
    for (int group = CASE_WTR_LONG; group <= CASE_WTR_SHORT; group++)
      for (int lane = 0; lane < LANES; lane++) begin
        slot = 6 * group + lane;
        write_config(slot, slot_config(MODE_SELECT, 0, 0, 0));
        expect_switch_after_window(slot, PRIMARY, primary_j1 + 5 + 190);
        expect_switch_after_window(slot, SECONDARY, primary_j1 + 300);
        if (group == CASE_WTR_LONG)
          expect_switch_at_j1(slot, PRIMARY, revert);
      end
    foreach (justify_groups[index]) begin
      secondary_j1 = primary_j1 + justify_deltas[index];
      for (int lane = 0; lane < LANES; lane++) begin
        slot = 6 * justify_groups[index] + lane;
        write_config(slot, slot_config(MODE_SELECT, 0, 0, 0));
        expect_switch_after_window(slot, PRIMARY, secondary_j1 + 190);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      slot = 6 * CASE_POINTER_JUMP + lane;
      write_config(slot, slot_config(MODE_SELECT, 0, 0, 0));
      expect_switch_after_window(slot, PRIMARY, jump_secondary[lane] + 190);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      write_config(6 * CASE_STAMP_AGED + lane, slot_config(MODE_SELECT, 0, 0, 0));
      expect_switch_after_state(6 * CASE_STAMP_AGED + lane, PRIMARY, 240);
      write_config(6 * CASE_SELECTED_OUT_OF_RANGE + lane, slot_config(MODE_SELECT, 0, 0, 0));
      expect_switch_after_window(6 * CASE_SELECTED_OUT_OF_RANGE + lane, PRIMARY, primary_j1 + 20 + 190);
      write_config(6 * CASE_MOVED_J1 + lane, slot_config(MODE_SELECT, 0, 0, 0));
      write_config(6 * CASE_B3_TWICE + lane, slot_config(MODE_SELECT, 0, 0, 0));
      expect_switch_after_state(6 * CASE_B3_TWICE + lane, PRIMARY, 290);
      write_config(6 * CASE_BOTH_AIS + lane, slot_config(MODE_SELECT, 0, 0, 0));
      expect_switch_after_window(6 * CASE_BOTH_AIS + lane, PRIMARY, primary_j1 + 5 + 190);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      slot = 6 * RATE_BELOW + lane;
      write_config(slot, slot_config(MODE_SELECT, 0, 0, 0));
      expect_switch_at_j1(slot, PRIMARY, early_j1 + 5 + 810);
      slot = 6 * RATE_CLEAR + lane;
      write_config(slot, slot_config(MODE_SELECT, 0, 0, 0));
      expect_switch_at_j1(slot, PRIMARY, late_j1 + 5 + 810);
      expect_switch_after_state(slot, SECONDARY, late_j1 + 5 + 2 * 810 + 85);
      expect_switch_at_j1(slot, PRIMARY, late_j1 + 5 + 5 * 810);
      slot = 6 * RATE_HOLD + lane;
      write_config(slot, slot_config(MODE_SELECT, 0, 0, 0));
      expect_switch_at_j1(slot, PRIMARY, late_j1 + 5 + 810);
      expect_switch_after_state(slot, SECONDARY, late_j1 + 5 + 2 * 810 + 85);
      slot = 6 * RATE_FULL + lane;
      write_config(slot, slot_config(MODE_SELECT, 0, 0, 0));
      expect_switch_at_j1(slot, PRIMARY, early_j1 + 5 + 810);
      expect_switch_after_state(slot, SECONDARY, early_j1 + 5 + 810 + 85);
    end
    swap_pages();

    // the sweep column of the secondary UNEQ-P case places the block's column count
    if (model.ring_schedule.column >= 208)
      bench_error("selector cases not active before the first sweep that is read back");
    wait_ring_column(208);
    find_sweep(6 * CASE_SECONDARY_UNEQ, PRIMARY, 240);

    // forced secondary, waiting for the common J1
    wait_ring_column(400);
    for (int lane = 0; lane < LANES; lane++)
      write_config(6 * CASE_FORCE + lane, slot_config(MODE_SELECT, 0, 0, 1));
    swap_pages();

    wait_ring_column(primary_j1 + 63 + 810 + 14);
    check_selection(6 * CASE_BASE, 1, 0, 0, "return to the primary at the common J1");
    check_selection(6 * CASE_SECONDARY_AIS + 1, 1, 0, 0, "secondary AIS-P");
    check_selection(6 * CASE_SECONDARY_BLIP + 2, 1, 0, 0, "AIS-P shorter than the hold-off");
    check_selection(6 * CASE_SECONDARY_UNEQ + 3, 1, 0, 1, "secondary UNEQ-P");
    check_selection(6 * CASE_SECONDARY_B3 + 4, 1, 0, 0, "one errored B3 check of the secondary");
    check_selection(6 * CASE_SECONDARY_B3_LOW + 5, 1, 0, 0, "B3 below threshold");
    check_selection(6 * CASE_PRIMARY_UNEQ, 0, 1, 0, "primary UNEQ-P");
    check_selection(6 * CASE_PRIMARY_AIS + 1, 1, 0, 0, "wait-to-restore");
    check_selection(6 * CASE_PRIMARY_RECOVER + 2, 0, 0, 0, "primary recovering during wait-to-restore");
    check_selection(6 * CASE_SECONDARY_DOWN + 3, 1, 0, 1, "secondary down from the start");
    check_selection(6 * CASE_FORCE + 4, 0, 0, 0, "forced secondary");
    check_selection(6 * CASE_SECONDARY_LOP + 5, 1, 0, 0, "secondary LOP");
    for (int lane = 0; lane < LANES; lane += 5) begin
      check_selection(6 * CASE_WTR_LONG + lane, 1, 0, 0, "wait-to-restore ended before the common J1");
      check_selection(6 * CASE_WTR_SHORT + lane, 0, 0, 0, "wait-to-restore still running at the common J1");
    end
    foreach (justify_groups[index])
      for (int lane = 0; lane < LANES; lane++) begin
        slot = 6 * justify_groups[index] + lane;
        port_read(ALIGN_STATE + 12'(slot), value);
        if (value[6:0] !== 7'(model.d_in_use(slot)) || value[9:7] !== 3'(model.align_state[slot]))
          bench_error($sformatf("justification: ALIGN_STATE slot %0d reads d %0d state %0d, expected d %0d state %0d",
                                slot, value[6:0], value[9:7], model.d_in_use(slot), model.align_state[slot]));
      end

    // the measurement after the jump is four columns short, and d makes one step of one column
    for (int lane = 0; lane < LANES; lane++)
      check_align_state(6 * CASE_POINTER_JUMP + lane, jump_secondary[lane] - jump_j1 - 1, STATE_STEPPED,
                        "pointer jump of four columns");
    for (int lane = 0; lane < LANES; lane += 5) begin
      check_align_state(6 * CASE_STAMP_AGED + lane, 2, STATE_NOT_ALIGNED, "secondary J1 after the primary stamp aged");
      check_selection(6 * CASE_STAMP_AGED + lane, 1, 0, 1, "secondary B3 degrade while not aligned");
      check_align_state(6 * CASE_SELECTED_OUT_OF_RANGE + lane, 20, STATE_NOT_ALIGNED, "out of range with the primary selected");
      check_selection(6 * CASE_SELECTED_OUT_OF_RANGE + lane, 1, 0, 0, "primary kept when out of range");
      check_align_state(6 * CASE_MOVED_J1 + lane, 1, STATE_ALIGNED, "return pending at a moved J1");
      check_selection(6 * CASE_B3_TWICE + lane, 1, 0, 1, "two errored B3 checks of the secondary");
      check_selection(6 * CASE_BOTH_AIS + lane, 1, 0, 1, "primary kept while both copies failed");
    end
    $display("primary AIS-P flag: %0d select bytes required AIS-P, %0d of them squelched, %0d bytes either way",
             model.flag_required, model.flag_squelched, model.flag_either);
    if (model.flag_required == 0)
      bench_error("no select byte fell where the primary AIS-P flag must squelch it");
    check_payload_order(CASE_BASE, CASE_POINTER_JUMP);

    // The other cases are done, so their slots go back to through, and a short wait-to-restore
    // serves the return after the degrade clears. TICK 0 acts as 1.
    for (slot = 0; slot < SLOTS; slot++) begin
      model.watched[slot] = 0;
      word = model.active_word(slot);
      if ((slot / 6 < RATE_BELOW || slot / 6 > RATE_FULL) && word[1:0] == MODE_SELECT)
        write_config(slot, slot_config(MODE_THROUGH, 0, 0, 0));
    end
    swap_pages();
    write_setting(WTR, 2);
    write_setting(TICK, 0);

    // Outputs are compared around the events only, to save time, and the selections in
    // between are read back from SEL_STATE.
    wait_ring_column(model.ring_schedule.column + 3);
    outputs_checked = 0;
    wait_ring_column(1780);
    outputs_checked = 1;
    wait_ring_column(1950);
    for (int lane = 0; lane < LANES; lane += 5) begin
      check_selection(6 * RATE_BELOW + lane, 1, 0, 0, "one errored B3 check in the first window");
      check_selection(6 * RATE_CLEAR + lane, 0, 1, 0, "two errored B3 checks in the first window");
      check_selection(6 * RATE_FULL + lane, 0, 1, 0, "three errored B3 checks in the first window");
    end
    outputs_checked = 0;
    wait_ring_column(2500);
    outputs_checked = 1;
    wait_ring_column(2700);
    for (int lane = 0; lane < LANES; lane += 5) begin
      check_selection(6 * RATE_BELOW + lane, 1, 0, 0, "errored B3 checks in two consecutive frames of two windows");
      check_selection(6 * RATE_HOLD + lane, 0, 1, 0, "one errored B3 check in the second window");
    end
    outputs_checked = 0;
    wait_ring_column(3400);
    for (int lane = 0; lane < LANES; lane += 5)
      check_selection(6 * RATE_CLEAR + lane, 0, 1, 0, "no errored B3 check yet in the second window");
    wait_ring_column(4100);
    outputs_checked = 1;
    wait_ring_column(late_j1 + 5 + 5 * 810 + 12);
    for (int lane = 0; lane < LANES; lane++) begin
      check_selection(6 * RATE_BELOW + lane, 1, 0, 0, "primary kept below the degrade rate");
      check_selection(6 * RATE_CLEAR + lane, 1, 0, 0, "degrade cleared after a window without errored checks");
      check_selection(6 * RATE_HOLD + lane, 0, 1, 0, "degrade kept over a window with one errored check");
      check_selection(6 * RATE_FULL + lane, 1, 0, 0, "degrade cleared after three errored checks and a clean window");
    end
  endtask

  // order of the payload on ring-out: every step of d was followed by the primary order check,
  // and the return of the healthy primary came at a J1 common to two frame phases
  task automatic check_payload_order(input int return_group, input int jump_group);
    int slot;
    for (int lane = 0; lane < LANES; lane++) begin
      slot = 6 * return_group + lane;
      $display("slot %0d: %0d J1 to J1 spans of 783 SPE bytes, %0d primary bytes in order, %0d primary overhead bytes in ring-in SPE columns",
               slot, model.j1_intervals[slot], model.primary_in_order[slot], model.phase_differs[slot]);
      if (model.j1_intervals[slot] == 0 || model.primary_in_order[slot] == 0 || model.phase_differs[slot] == 0)
        bench_error($sformatf("slot %0d: the return at the common J1 was not followed on ring-out", slot));
    end
    for (int index = 0; index < SLOTS; index++)
      if (model.watched[index] && model.step_at[index] >= 0) begin
        $display("slot %0d: d stepped at cycle %0d, primary order followed from cycle %0d to %0d (%0d bytes)",
                 index, model.step_at[index], model.chain_from[index], model.chain_to[index],
                 model.primary_in_order[index]);
        if (model.chain_from[index] < 0 || model.chain_from[index] > model.step_at[index]
            || model.chain_to[index] < model.step_at[index] + 5 * COLUMN_CYCLES)
          bench_error($sformatf("slot %0d: primary payload order not followed across the step of d", index));
      end
    for (int lane = 0; lane < LANES; lane++)
      if (model.step_at[6 * jump_group + lane] < 0)
        bench_error($sformatf("slot %0d: no step of d after the pointer jump", 6 * jump_group + lane));
  endtask

  logic [11:0] unmapped [9] = '{12'h300, 12'h3FF, 12'h700, 12'h7FF, 12'hB00, 12'hBFF, 12'hF05, 12'hF0D, 12'hFFF};

  // register map, widths, unmapped and read-only addresses, requests that meet
  task automatic run_regport();
    logic [31:0] value;
    logic [31:0] previous;
    logic [20:0] words [6];
    bit changed;
    int slot;
    setup_streams(70, 86, 86);
    trib_stream.set_j1(300, 10);
    ring_stream.set_j1(300, 20);
    for (slot = 600; slot < 606; slot++)
      ring_stream.set_j1(slot, 85);
    watchdog_cycles = 40000;
    begin_run();

    // reset values
    check_read(PERSIST, 3, 32'hFFFFFFFF, "PERSIST reset");
    check_read(HOLDOFF, 2, 32'hFFFFFFFF, "HOLDOFF reset");
    check_read(WTR, 5, 32'hFFFFFFFF, "WTR reset");
    check_read(TICK, 8, 32'hFFFFFFFF, "TICK reset");
    check_read(B3_THRESHOLD, 1, 32'hFFFFFFFF, "B3_THRESHOLD reset");
    check_read(CONTROL, 0, 32'hFFFFFFFF, "CONTROL reset");
    check_read(STATUS, model.status_word(), 32'hFFFFFFFF, "STATUS");
    check_read(RI_ERRORS, 0, 32'hFFFFFFFF, "RI_ERRORS");
    check_read(TI_ERRORS, 0, 32'hFFFFFFFF, "TI_ERRORS");
    check_read(AD_ERRORS, 0, 32'hFFFFFFFF, "AD_ERRORS");
    check_read(CFG_SHADOW + 12'd767, 0, 32'hFFFFFFFF, "CFG_SHADOW reset");
    check_read(CFG_ACTIVE + 12'd0, 0, 32'hFFFFFFFF, "CFG_ACTIVE reset");
    check_read(SEL_STATE + 12'd767, 0, 32'hFFF00007, "SEL_STATE reset");
    check_read(ALIGN_STATE + 12'd600, 2, 32'hFFFFFFFF, "ALIGN_STATE before any J1");

    // an offset read while it is measured shows the old or the new value, and never goes back
    changed = 0;
    while (model.ring_schedule.column < 24) begin
      port_read(ALIGN_STATE + 12'd300, value);
      if (value === 32'h08A)
        changed = 1;
      else if (value !== 32'h002 || changed)
        bench_error($sformatf("ALIGN_STATE slot 300 read %03h during its J1", value));
    end
    if (!changed)
      bench_error("ALIGN_STATE slot 300 never showed the measured offset");

    // widths of the settings
    write_setting(PERSIST, 32'hFFFFFFFF);
    write_setting(HOLDOFF, 32'hFFFFFFFF);
    write_setting(WTR, 32'hFFFFFFFF);
    write_setting(TICK, 32'hFFFFFFFF);
    write_setting(B3_THRESHOLD, 32'hFFFFFFFF);
    check_read(PERSIST, 7, 32'hFFFFFFFF, "PERSIST width");
    check_read(HOLDOFF, 15, 32'hFFFFFFFF, "HOLDOFF width");
    check_read(WTR, 63, 32'hFFFFFFFF, "WTR width");
    check_read(TICK, 255, 32'hFFFFFFFF, "TICK width");
    check_read(B3_THRESHOLD, 15, 32'hFFFFFFFF, "B3_THRESHOLD width");
    write_setting(TICK, 0);
    write_setting(B3_THRESHOLD, 0);
    check_read(TICK, 0, 32'hFFFFFFFF, "TICK 0");
    check_read(B3_THRESHOLD, 0, 32'hFFFFFFFF, "B3_THRESHOLD 0");
    write_setting(PERSIST, 3);
    write_setting(HOLDOFF, 2);
    write_setting(WTR, 5);
    write_setting(TICK, 8);
    write_setting(B3_THRESHOLD, 1);

    // unmapped and read-only addresses
    port_write(12'h300, 32'h001FFFFF);
    port_write(12'hF05, 32'hFFFFFFFF);
    port_write(CFG_ACTIVE + 12'd5, 32'h00012345);
    port_write(STATUS, 32'h00000000);
    port_write(RI_ERRORS, 32'h00000005);
    check_read(12'h000, 0, 32'hFFFFFFFF, "CFG_SHADOW 0 after a write to 300");
    foreach (unmapped[index])
      check_read(unmapped[index], 0, 32'hFFFFFFFF, "unmapped address");
    check_read(CFG_ACTIVE + 12'd5, 0, 32'hFFFFFFFF, "CFG_ACTIVE is read only");
    check_read(STATUS, model.status_word(), 32'hFFFFFFFF, "STATUS is read only");
    check_read(RI_ERRORS, 0, 32'hFFFFFFFF, "RI_ERRORS is read only");

    // one CFG word holds six slots
    for (int lane = 0; lane < LANES; lane++) begin
      words[lane] = slot_config(lane % 4, lane % 2, 700 + lane, lane % 2) | 21'(lane << 15);
      write_config(240 + lane, words[lane]);
    end
    for (int lane = 0; lane < LANES; lane++)
      check_read(CFG_SHADOW + 12'(240 + lane), {11'h0, words[lane]}, 32'hFFFFFFFF, "six slots of one word");
    write_config(242, 21'h1ABCDE);
    words[2] = 21'h1ABCDE;
    for (int lane = 0; lane < LANES; lane++)
      check_read(CFG_SHADOW + 12'(240 + lane), {11'h0, words[lane]}, 32'hFFFFFFFF, "one slot rewritten");
    port_write(CFG_SHADOW + 12'd246, 32'hFFFFFFFF);
    model.write_shadow(246, 21'h1FFFFF);
    check_read(CFG_SHADOW + 12'd246, 32'h001FFFFF, 32'hFFFFFFFF, "21 bits stored");
    write_config(246, slot_config(MODE_THROUGH, 0, 0, 0));

    // back to back on one address
    write_config(252, slot_config(MODE_ADD, 1, 17, 0));
    write_config(252, slot_config(MODE_SQUELCH, 1, 18, 0));
    check_read(CFG_SHADOW + 12'd252, {11'h0, slot_config(MODE_SQUELCH, 1, 18, 0)}, 32'hFFFFFFFF, "last write wins");

    // table accesses right after a swap see the pages after the swap and the copy
    previous = {11'h0, model.active_word(10)};
    write_config(10, slot_config(MODE_SQUELCH, 1, 500, 0));
    swap_pages();
    check_read(STATUS, 32'h2, 32'h2, "copy_busy right after a swap request");
    write_config(11, slot_config(MODE_ADD, 1, 501, 0));
    check_read(CFG_ACTIVE + 12'd10, {11'h0, slot_config(MODE_SQUELCH, 1, 500, 0)}, 32'hFFFFFFFF, "active after the swap");
    check_read(CFG_SHADOW + 12'd10, {11'h0, slot_config(MODE_SQUELCH, 1, 500, 0)}, 32'hFFFFFFFF, "shadow copied");
    check_read(CFG_SHADOW + 12'd11, {11'h0, slot_config(MODE_ADD, 1, 501, 0)}, 32'hFFFFFFFF, "write after the swap");
    check_read(CFG_ACTIVE + 12'd11, 0, 32'hFFFFFFFF, "active untouched by the shadow write");
    check_read(CONTROL, {31'h0, model.active_page[0]}, 32'hFFFFFFFF, "CONTROL after the swap");

    // a swap that lands while a table write is in flight
    wait_ring_cycle(120, 130);
    port_write(CONTROL, {31'h0, ~model.active_page[0]});
    write_config(12, slot_config(MODE_SQUELCH, 0, 0, 0));
    check_read(CFG_SHADOW + 12'd12, {11'h0, slot_config(MODE_SQUELCH, 0, 0, 0)}, 32'hFFFFFFFF, "write during a swap");
    check_read(CFG_ACTIVE + 12'd11, {11'h0, slot_config(MODE_ADD, 1, 501, 0)}, 32'hFFFFFFFF, "second swap");

    // writing the active page again swaps nothing
    port_write(CONTROL, {31'h0, model.active_page[0]});
    check_read(STATUS, model.status_word(), 32'hFFFFFFFF, "STATUS after a write of the current page");
    check_read(CFG_ACTIVE + 12'd12, 0, 32'hFFFFFFFF, "no swap");

    // CONTROL writes while copy_busy is set wait for the copy, then compare bit 0 with the page
    // in use. The shadow is made equal to the active page first, so that these swaps leave the
    // outputs alone whichever column they take.
    for (slot = 0; slot < SLOTS; slot++)
      if (model.shadow_word(slot) != model.active_word(slot))
        write_config(slot, model.active_word(slot));
    wait_copy_done();
    swap_pages();
    port_write(CONTROL, {31'h0, ~model.active_page[0]});
    $display("CONTROL write during the copy: acknowledged after %0d cycles", port_ack_cycle - port_request_cycle);
    if (port_ack_cycle - port_request_cycle < 1000 || port_ack_cycle - port_request_cycle > 2655)
      bench_error($sformatf("CONTROL write during the copy acknowledged after %0d cycles, expected after the copy and within 2,600 cycles and 4 rp_clk cycles",
                            port_ack_cycle - port_request_cycle));
    check_read(STATUS, 32'h2, 32'h2, "copy_busy after a swap back requested during the copy");
    wait_copy_done();
    check_read(CONTROL, {31'h0, model.active_page[0]}, 32'hFFFFFFFF, "CONTROL after the swap back");

    // a port reset while such a write waits lets it complete without an acknowledge
    swap_pages();
    fork
      port_write(CONTROL, {31'h0, ~model.active_page[0]});
      begin
        @(posedge rp_req);
        repeat (10) @(negedge rp_clk);
        port_reset_request = 3;
      end
    join
    if (!port_aborted)
      bench_error("the CONTROL write behind the copy was acknowledged before the register port reset");
    wait_copy_done();
    wait_copy_done();
    check_read(CONTROL, {31'h0, model.active_page[0]}, 32'hFFFFFFFF, "CONTROL write behind the copy through a register port reset");
    check_read(STATUS, model.status_word(), 32'hFFFFFFFF, "STATUS after the swaps behind the copy");

    // the sweep updates SEL_STATE while it is read
    for (int index = 0; index < 12; index++)
      check_read(SEL_STATE + 12'd0, 0, 32'hFFF00001, "SEL_STATE during the sweep");
    wait_ring_column(model.ring_schedule.column + 3);
  endtask

  // A core reset released a set number of cycles before a ring-in column start. A start driven
  // in the first cycle after the release still meets the core's reset, so ring-out resumes
  // only with the next one. A port reset may be asserted at the same time.
  task automatic timed_core_reset(input int start_after_release, input int length, input int port_length);
    longint start;
    start = model.ring_schedule.start_of(model.ring_schedule.column);
    while (start - start_after_release - length <= cycle + 2)
      start += COLUMN_CYCLES;
    core_reset_cycles = length;
    core_reset_at = start - start_after_release - length;
    ring_out_resume_expected = start + RING_DELAY;
    if (start_after_release < RESET_SYNC_STAGES)
      ring_out_resume_expected += COLUMN_CYCLES;
    while (cycle <= core_reset_at)
      @(negedge clk);
    port_reset_request = port_length;
    wait_cycles(2);
    while (!rst_n || !rp_rst_n)
      @(negedge clk);
  endtask

  task automatic check_ring_out_resumed();
    while (cycle <= ring_out_resume_expected + 2)
      @(negedge clk);
    if (ring_out_resumed_at != ring_out_resume_expected)
      bench_error($sformatf("ring-out column start at cycle %0d after the core reset released at %0d, expected %0d",
                            ring_out_resumed_at, core_released_at, ring_out_resume_expected));
  endtask

  // traffic configuration that both reset runs put back after a core reset
  task automatic configure_traffic();
    for (int index = 0; index < 12; index++) begin
      write_config(500 + index, slot_config(MODE_ADD, 0, 0, 0));
      write_config(520 + index, slot_config(MODE_SQUELCH, 0, 0, 0));
      write_config(540 + index, slot_config(MODE_THROUGH, 1, 700 + index, 0));
    end
    write_setting(PERSIST, 5);
    swap_pages();
  endtask

  // each reset alone and both together in mid-traffic, with an access right after each
  task automatic run_resets();
    logic [31:0] value;
    setup_streams(50, 86, 86);
    watchdog_cycles = 30000;
    begin_run();
    configure_traffic();
    wait_ring_column(model.ring_schedule.column + 3);

    // core reset alone, released one cycle before a ring-in column start
    timed_core_reset(1, 10, 0);
    port_read(PERSIST, value);
    if (value !== 32'd3)
      bench_error($sformatf("PERSIST %0d after the core reset, expected 3", value));
    check_read(CFG_ACTIVE + 12'd500, 0, 32'hFFFFFFFF, "CFG after the core reset");
    check_read(CONTROL, 0, 32'hFFFFFFFF, "CONTROL after the core reset");
    check_read(STATUS, model.status_word(), 32'hFFFFFFFF, "STATUS after the core reset");
    check_read(RI_ERRORS, 0, 32'hFFFFFFFF, "RI_ERRORS after the core reset");
    check_ring_out_resumed();
    configure_traffic();
    wait_ring_column(model.ring_schedule.column + 3);

    // register port reset alone, traffic and tables carry on
    wait_ring_cycle(30, 40);
    port_reset_request = 5;
    @(negedge rp_clk);
    while (port_reset_left != 1)
      @(negedge rp_clk);
    port_read(PERSIST, value);
    if (value !== 32'd5)
      bench_error($sformatf("PERSIST %0d after the register port reset, expected 5", value));
    if (port_ack_cycle - port_request_cycle > 200)
      bench_error("the first access after the register port reset was slow");
    check_read(CFG_ACTIVE + 12'd520, {11'h0, slot_config(MODE_SQUELCH, 0, 0, 0)}, 32'hFFFFFFFF, "CFG kept");
    wait_ring_column(model.ring_schedule.column + 2);

    // both together, the core released two cycles before a ring-in column start
    timed_core_reset(2, 12, 4);
    port_read(PERSIST, value);
    if (value !== 32'd3)
      bench_error($sformatf("PERSIST %0d after both resets, expected 3", value));
    check_read(CFG_ACTIVE + 12'd540, 0, 32'hFFFFFFFF, "CFG after both resets");
    check_ring_out_resumed();
    configure_traffic();
    wait_ring_column(model.ring_schedule.column + 3);
  endtask

  // resets at their minimum length: from the start state, and in each cycle of a transfer
  task automatic run_reset_min();
    logic [31:0] value;
    int values [6] = '{1, 2, 4, 5, 6, 7};
    int span;
    int written;
    int old_value;
    bit acknowledged;
    bit abandoned;
    longint acknowledge_at;
    logic [20:0] waiting_word = {6'h2A, 15'h0};
    setup_streams(50, 86, 86);
    watchdog_cycles = 150000;
    begin_run();
    check_read(PERSIST, 3, 32'hFFFFFFFF, "PERSIST after the minimum resets");
    check_reset_values("reset value after the minimum resets");
    configure_traffic();
    check_read(PERSIST, 5, 32'hFFFFFFFF, "PERSIST written");
    wait_ring_cycle(15, 25);
    port_write(PERSIST, 5);
    span = int'(port_ack_cycle - port_request_cycle) + 12;
    $display("transfer: %0d clk cycles from request to acknowledge", span - 12);

    // core reset of 4 cycles at each clk cycle of a transfer
    for (int offset = 0; offset < span; offset++) begin
      written = values[offset % 6];
      wait_ring_cycle(15, 25);
      fork
        port_write(PERSIST, written);
        begin
          @(posedge rp_req);
          repeat (offset) @(negedge clk);
          core_reset_request = 4;
        end
      join
      acknowledge_at = port_ack_cycle;
      acknowledged = acknowledge_at < core_asserted_at;
      port_read(PERSIST, value);
      if (acknowledged ? value !== 32'd3 : (value !== 32'(written) && !(acknowledge_at < core_asserted_at + 36 && value === 32'd3)))
        bench_error($sformatf("core reset %0d cycles into a write of %0d: PERSIST reads %0d", offset, written, value));
      model.persist = int'(value);
    end

    // register port reset of 3 rp_clk cycles at each rp_clk cycle of a transfer
    configure_traffic();
    for (int offset = 0; offset < span / 10 + 3; offset++) begin
      old_value = model.persist;
      written = values[(offset + 1) % 6];
      wait_ring_cycle(15, 25);
      fork
        port_write(PERSIST, written);
        begin
          @(posedge rp_req);
          repeat (offset) @(negedge rp_clk);
          port_reset_request = 3;
        end
      join
      abandoned = port_aborted;
      wait_cycles(40);
      port_read(PERSIST, value);
      if (value !== 32'(written) && (value !== 32'(old_value) || !abandoned))
        bench_error($sformatf("register port reset %0d cycles into a write of %0d: PERSIST reads %0d", offset, written, value));
      model.persist = int'(value);
    end

    // A CFG write that waits for the copy after a swap has passed the core's guard, so a port
    // reset during the wait must let it complete without an acknowledge.
    swap_pages();
    fork
      port_write(CFG_SHADOW + 12'd600, {11'h0, waiting_word});
      begin
        @(posedge rp_req);
        repeat (10) @(negedge rp_clk);
        port_reset_request = 3;
      end
    join
    if (!port_aborted)
      bench_error("the CFG write behind the copy was acknowledged before the register port reset");
    model.write_shadow(600, waiting_word);
    wait_copy_done();
    check_read(CFG_SHADOW + 12'd600, {11'h0, waiting_word}, 32'hFFFFFFFF,
               "CFG write waiting for the copy through a register port reset");

    // core reset of 4 cycles in each rp_clk cycle of a global read, a global write and a CFG read
    core_reset_in_access(0, PERSIST, 6, 0, 3);
    core_reset_in_access(1, PERSIST, 6, 2, 3);
    core_reset_in_access(0, CFG_SHADOW + 12'd600, 32'h0015_4321, 0, 0);

    // both at their minimum together in mid-traffic
    wait_ring_cycle(60, 70);
    core_reset_request = 4;
    port_reset_request = 3;
    wait_cycles(2);
    while (!rst_n || !rp_rst_n)
      @(negedge clk);
    check_read(PERSIST, 3, 32'hFFFFFFFF, "PERSIST after both minimum resets");
    configure_traffic();
    wait_ring_column(model.ring_schedule.column + 2);
  endtask

  // acknowledge times

  localparam real RP_CLK_NS = 10.0;
  localparam int  ACK_GLOBAL = 16;
  localparam int  ACK_STATE = 48;
  localparam int  ACK_CFG = 64;
  localparam int  ACK_BEHIND_COPY = 2600;

  realtime request_sampled_at = 0;
  realtime ack_rose_at = 0;
  bit      timed_acknowledged = 0;
  realtime core_fell_at = -1;
  realtime core_rose_at = -1;
  logic    request_sampled = 0;

  always @(posedge rp_clk) begin
    if (rp_req === 1'b1 && request_sampled !== 1'b1)
      request_sampled_at = $realtime;
    request_sampled = rp_req;
  end

  always @(negedge rst_n)
    core_fell_at = $realtime;

  always @(posedge rst_n)
    core_rose_at = $realtime;

  // the bench releases rst_n at a falling edge of clk
  function realtime init_end_time();
    return core_rose_at + (INIT_END_EDGES - 0.5) * period_ns;
  endfunction

  // rp_ack is cleared as soon as rst_n falls, and rises again only after initialization. A rise
  // at the rp_clk edge that meets the fall of rst_n is cleared in the same time step, so the
  // level is judged a little later.
  always @(posedge rp_ack) begin
    ack_rose_at = $realtime;
    #0.01;
    if (rp_ack === 1'b1 && cycle >= judge_from) begin
      if (rst_n !== 1'b1)
        bench_error($sformatf("rp_ack rose at %0.3f ns while rst_n was low from %0.3f ns", ack_rose_at, core_fell_at));
      else if (core_rose_at >= 0 && ack_rose_at < init_end_time())
        bench_error($sformatf("rp_ack rose at %0.1f ns, before initialization ended at %0.1f ns",
                              ack_rose_at, init_end_time()));
    end
  end

  // The first reset is not judged. A random start can leave an asynchronous clear already low,
  // and the simulator then clears the register only at its next clock edge.
  always @(negedge clk) begin
    #0.1;
    if (core_released_at >= 0 && rst_n === 1'b0 && rp_ack !== 1'b0)
      bench_error($sformatf("rp_ack %b while rst_n is low", rp_ack));
  end

  function automatic int ack_bound(bit write, logic [11:0] address);
    if (address[9:8] == 2'b11)
      return ACK_GLOBAL;
    if (address[11:10] == 2'b00)
      return ACK_CFG;
    if (write)
      return ACK_GLOBAL;
    if (address[11:10] == 2'b01)
      return ACK_CFG;
    return ACK_STATE;
  endfunction

  // The bound is counted from the later of the rp_clk edge that samples the request and the
  // end of initialization, and the crossing back adds 4 rp_clk cycles.
  task automatic timed_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                              input int bound, input string what, output logic [31:0] result);
    realtime limit_ns;
    realtime start;
    realtime waiting;
    int saved_limit;
    limit_ns = bound * period_ns + 4 * RP_CLK_NS;
    waiting = (init_end_time() > $realtime) ? init_end_time() - $realtime : 0;
    saved_limit = port_limit;
    port_limit = int'((limit_ns + waiting) / RP_CLK_NS) + 4;
    port_access(write, address, value, result);
    port_limit = saved_limit;
    start = (request_sampled_at > init_end_time()) ? request_sampled_at : init_end_time();
    timed_acknowledged = !port_aborted && ack_rose_at >= request_sampled_at;
    if (port_aborted)
      bench_error($sformatf("%s: access to %03h aborted", what, address));
    else if (ack_rose_at < request_sampled_at)
      bench_error($sformatf("%s: no rp_ack for %03h within %0d clk and 4 rp_clk cycles", what, address, bound));
    else if (ack_rose_at - start > limit_ns + 0.01)
      bench_error($sformatf("%s: rp_ack for %03h %0.1f ns after the request or initialization, limit %0.1f ns",
                            what, address, ack_rose_at - start, limit_ns));
  endtask

  task automatic timed_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input int bound, input string what);
    logic [31:0] value;
    timed_access(0, address, 32'h0, bound, what, value);
    if (timed_acknowledged && ((value ^ expected) & mask) !== '0)
      bench_error($sformatf("%s: read %08h at %03h, expected %08h (mask %08h)", what, value, address,
                            expected, mask));
  endtask

  task automatic timed_config(input int slot, input logic [20:0] word, input string what);
    logic [31:0] ignored;
    timed_access(1, CFG_SHADOW + 12'(slot), {11'h0, word}, ACK_CFG, what, ignored);
    model.write_shadow(slot, word);
  endtask

  task automatic timed_swap(input string what);
    logic [31:0] ignored;
    timed_access(1, CONTROL, {31'h0, ~model.active_page[0]}, ACK_GLOBAL, what, ignored);
  endtask

  // random start state

  string  reset_order = "together";
  bit     random_start = 0;
  longint random_port_reset_at = 60;

  // The register port domain holds random values until its own reset, so the bench judges the
  // port from then on. In core_port the core reset is over before the port reset starts, so
  // each acts alone. The core is reset from the start in every order, because the selector's
  // assertions fail on a core that runs before its first reset. reset_min takes the resets
  // together.
  function void order_random_resets();
    void'($value$plusargs("reset_order=%s", reset_order));
    random_start = 1;
    rst_n = 1;
    rp_rst_n = 1;
    core_reset_left = 4;
    port_reset_left = 3;
    if (reset_order == "core_port") begin
      port_reset_left = 0;
      judge_from = watchdog_cycles;
    end else if (reset_order != "together") begin
      $display("unknown reset order %s", reset_order);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // A level held from time 0 gives the asynchronous clears no edge, so the resets of a random
  // start fall just after it, before the first clock edge.
  initial begin
    #0.05;
    if (random_start) begin
      rst_n = 0;
      if (port_reset_left > 0)
        rp_rst_n = 0;
    end
  end

  // every register and a sample of every table as initialization leaves them
  task automatic check_reset_values(input string what);
    int slots [10] = '{0, 1, 5, 6, 131, 383, 384, 600, 762, 767};
    logic [31:0] value;
    logic [9:0] prior;
    timed_access(0, STATUS, 32'h0, ACK_GLOBAL, what, value);
    if (timed_acknowledged && ((value ^ model.status_word()) & model.status_mask()) !== '0)
      bench_error($sformatf("%s: STATUS %08h, expected %08h", what, value, model.status_word()));
    timed_check(CONTROL, 0, 32'hFFFFFFFF, ACK_GLOBAL, what);
    timed_check(PERSIST, 3, 32'hFFFFFFFF, ACK_GLOBAL, what);
    timed_check(HOLDOFF, 2, 32'hFFFFFFFF, ACK_GLOBAL, what);
    timed_check(WTR, 5, 32'hFFFFFFFF, ACK_GLOBAL, what);
    timed_check(TICK, 8, 32'hFFFFFFFF, ACK_GLOBAL, what);
    timed_check(B3_THRESHOLD, 1, 32'hFFFFFFFF, ACK_GLOBAL, what);
    timed_check(RI_ERRORS, 0, 32'hFFFFFFFF, ACK_GLOBAL, what);
    timed_check(TI_ERRORS, 0, 32'hFFFFFFFF, ACK_GLOBAL, what);
    timed_check(AD_ERRORS, 0, 32'hFFFFFFFF, ACK_GLOBAL, what);
    foreach (slots[index]) begin
      timed_check(CFG_SHADOW + 12'(slots[index]), 0, 32'hFFFFFFFF, ACK_CFG, what);
      timed_check(CFG_ACTIVE + 12'(slots[index]), 0, 32'hFFFFFFFF, ACK_CFG, what);
    end

    // the persistency and wait-to-restore counts may already run
    for (int index = 0; index < 10; index += 2)
      timed_check(SEL_STATE + 12'(slots[index]), 0, 32'hFFF81E07, ACK_STATE, what);

    // a J1 may update the offset during the read
    for (int index = 1; index < 10; index += 2) begin
      prior = model.align_word(slots[index]);
      timed_access(0, ALIGN_STATE + 12'(slots[index]), 32'h0, ACK_STATE, what, value);
      if (timed_acknowledged && value !== {22'h0, prior} && value !== {22'h0, model.align_word(slots[index])})
        bench_error($sformatf("%s: ALIGN_STATE slot %0d reads %03h, expected %03h", what, slots[index],
                              value, model.align_word(slots[index])));
    end
  endtask

  // random start, the minimum resets, then the register port with the buses idle from reset,
  // traffic through every table, a ring-in outage after lock and a ring-in column start stuck high
  task automatic run_reset_random();
    logic [31:0] value;
    logic [20:0] word;
    int slot;
    setup_streams(50, 86, 86);
    ring_start_at = -1;
    trib_start_at = -1;
    place_j1s(ring_stream, 30, 80);
    place_j1s(trib_stream, 20, 80);
    for (int index = 0; index < 12; index += 2) begin
      slot = 560 + 7 * index;
      ring_stream.set_ais(slot, 0, 0, 1 << 30);
      ring_stream.set_j1(slot, 1 << 30);
    end
    watchdog_cycles = 40000;

    if (reset_order == "core_port") begin
      while (cycle < random_port_reset_at)
        @(negedge clk);
      port_reset_request = 3;
      while (port_asserted_at < 0)
        @(negedge clk);
      judge_from = port_asserted_at;
    end
    while (cycle < judge_from || !rst_n || !rp_rst_n || core_reset_left > 0 || port_reset_left > 0)
      @(negedge clk);
    @(negedge rp_clk);
    if (rp_ack !== 1'b0)
      bench_error($sformatf("rp_ack %b after the %s resets from a random start", rp_ack, reset_order));
    $display("resets from a random start (%s): core released at cycle %0d, register port judged from cycle %0d",
             reset_order, core_released_at, judge_from);

    // reset values, a CFG write and a swap with every bus idle from reset
    check_reset_values("buses idle from reset");
    word = slot_config(MODE_ADD, 1, 123, 2) | 21'h0A8000;
    timed_config(601, word, "CFG write, buses idle");
    timed_check(CFG_SHADOW + 12'd601, {11'h0, word}, 32'hFFFFFFFF, ACK_CFG, "CFG read, buses idle");
    timed_swap("page swap, buses idle");
    timed_check(CFG_ACTIVE + 12'd601, {11'h0, word}, 32'hFFFFFFFF, ACK_BEHIND_COPY, "CFG read behind the swap, buses idle");
    timed_check(CFG_SHADOW + 12'd601, {11'h0, word}, 32'hFFFFFFFF, ACK_CFG, "shadow after the copy, buses idle");
    timed_check(STATUS, model.status_word(), model.status_mask(), ACK_GLOBAL, "STATUS after the swap, buses idle");

    // traffic; the select slots whose secondary is down from the start carry the primary at d = 2
    trib_start_at = cycle + 2;
    ring_start_at = cycle + 52;
    wait_ring_column(2);

    // ring-in first locks long after initialization, so its first column carries mode 3 in
    // slot groups 0 to 2
    $display("first ring-in column after initialization: %0d bytes required as mode 3", model.lock_required);
    if (model.lock_required != 3 * LANES)
      bench_error($sformatf("%0d bytes of the first ring-in column required as mode 3, expected %0d",
                            model.lock_required, 3 * LANES));
    write_setting(PERSIST, 1);
    write_setting(HOLDOFF, 0);
    for (int index = 0; index < 12; index++) begin
      slot = 560 + 7 * index;
      write_config(slot, slot_config(MODE_SELECT, 1, slot + 1, 0));
      if (index % 2 == 0)
        model.add_switch(slot, PRIMARY, 0, model.ring_schedule.column + 30);
      write_config(slot + 1, slot_config(1 + index % 3, index % 2, (slot * 13) % SLOTS, 0));
    end
    write_config(0, slot_config(MODE_THROUGH, 1, 767, 0));
    write_config(767, slot_config(MODE_THROUGH, 1, 0, 0));
    swap_pages();
    wait_copy_done();
    wait_ring_column(model.ring_schedule.column + 4);

    // Ring-in lost after lock. Its schedule runs on, and the slow selector settings keep every
    // slot on its copy while the secondary carries no marks.
    write_setting(PERSIST, 7);
    write_setting(HOLDOFF, 15);
    ring_stream.running = 0;
    timed_check(STATUS, model.status_word(), 32'hFFFFFFFF, ACK_GLOBAL, "STATUS, ring-in lost");
    word = slot_config(MODE_SQUELCH, 1, 5, 1);
    timed_config(602, word, "CFG write, ring-in lost");
    timed_check(CFG_SHADOW + 12'd602, {11'h0, word}, 32'hFFFFFFFF, ACK_CFG, "CFG read, ring-in lost");
    timed_check(ALIGN_STATE + 12'd561, {22'h0, model.align_word(561)}, 32'hFFFFFFFF, ACK_STATE, "ALIGN_STATE, ring-in lost");
    timed_check(SEL_STATE + 12'd561, 0, 32'hFFF00000, ACK_STATE, "SEL_STATE, ring-in lost");
    timed_swap("page swap, ring-in lost");
    timed_check(CFG_ACTIVE + 12'd602, {11'h0, word}, 32'hFFFFFFFF, ACK_BEHIND_COPY, "CFG read behind the swap, ring-in lost");
    timed_check(CFG_SHADOW + 12'd602, {11'h0, word}, 32'hFFFFFFFF, ACK_CFG, "shadow after the copy, ring-in lost");

    // A ring-in column start stuck high restarts the schedule in every cycle, so no cycle is
    // idle and the table accesses take their eighth cycle. The outputs are not judged from here.
    model.judge_from = watchdog_cycles;
    ring_col_stuck = 1;
    wait_cycles(20);
    timed_check(STATUS, {24'h0, model.active_page[0], 7'h4D}, 32'hFFFFFFCF, ACK_GLOBAL, "STATUS, ring-in column start stuck");
    word = slot_config(MODE_ADD, 0, 0, 0) | 21'h150000;
    timed_config(603, word, "CFG write, ring-in column start stuck");
    timed_check(CFG_SHADOW + 12'd603, {11'h0, word}, 32'hFFFFFFFF, ACK_CFG, "CFG read, ring-in column start stuck");
    timed_check(ALIGN_STATE + 12'd561, {22'h0, model.align_word(561)}, 32'hFFFFFFFF, ACK_STATE,
                "ALIGN_STATE, ring-in column start stuck");
    timed_swap("page swap, ring-in column start stuck");
    timed_check(CFG_ACTIVE + 12'd603, {11'h0, word}, 32'hFFFFFFFF, ACK_BEHIND_COPY,
                "CFG read behind the swap, ring-in column start stuck");
  endtask

  // A core reset of 4 cycles asserted in each rp_clk cycle of one access, from the raised
  // request until after rp_ack falls. The value before the access is set first. An access that
  // the master saw acknowledged before the reset is complete, and the reset clears its effect.
  // Any other is executed from the start after initialization, within its bound, so a read
  // returns the reset value and a write takes effect.
  task automatic core_reset_in_access(input bit write, input logic [11:0] address, input logic [31:0] prior,
                                      input logic [31:0] written, input logic [31:0] cleared);
    logic [31:0] value;
    logic [31:0] ignored;
    logic [31:0] expected;
    realtime limit_ns;
    int span;
    bit complete;
    string what;
    string kind;
    string order;
    kind = "read";
    if (write)
      kind = "write";
    limit_ns = ack_bound(write, address) * period_ns + 4 * RP_CLK_NS;
    wait_ring_cycle(15, 25);
    timed_access(1, address, prior, ack_bound(1, address), "value before the access", ignored);
    timed_access(write, address, written, ack_bound(write, address), "access without a reset", value);
    span = int'((cycle - port_request_cycle) * period_ns / RP_CLK_NS) + 2;

    for (int offset = 0; offset < span; offset++) begin
      what = $sformatf("core reset %0d rp_clk cycles into a %s of %03h", offset, kind, address);
      wait_ring_cycle(15, 25);
      timed_access(1, address, prior, ack_bound(1, address), what, ignored);
      wait_ring_cycle(15, 25);
      fork
        port_access(write, address, written, value);
        begin
          @(posedge rp_req);
          repeat (offset) @(negedge rp_clk);
          core_reset_request = 4;
          wait (rst_n === 1'b0);
        end
      join
      complete = port_ack_cycle >= port_request_cycle && port_ack_cycle < core_asserted_at;
      if (!complete && ack_rose_at < init_end_time()) begin
        bench_error($sformatf("%s: no rp_ack after initialization", what));
        continue;
      end
      if (!complete && ack_rose_at - init_end_time() > limit_ns + 0.01)
        bench_error($sformatf("%s: rp_ack %0.1f ns after initialization, limit %0.1f ns", what,
                              ack_rose_at - init_end_time(), limit_ns));
      if (write) begin
        while (!rst_n || core_reset_left > 0)
          @(negedge clk);
        timed_access(0, address, 32'h0, ack_bound(0, address), what, value);
        if (!timed_acknowledged)
          continue;
        expected = complete ? cleared : written;
      end else begin
        expected = complete ? prior : cleared;
      end
      order = "after";
      if (complete)
        order = "before";
      if (value !== expected)
        bench_error($sformatf("%s: reads %08h, expected %08h (acknowledged %s the reset)", what, value,
                              expected, order));
    end
  endtask

  // moved column starts, dropped valid cycles and a misaligned add bus
  task automatic run_input_errors();
    int select_slots [$];
    bit select_primary [$];
    int other_slots [12] = '{8, 360, 361, 362, 420, 421, 426, 427, 428, 429, 540, 541};
    int late_words [4] = '{740, 749, 750, 767};
    int step_slots [GROUPS];
    bit used [SLOTS];
    bit left [GROUPS];
    int move;
    bit masked;
    int fitting;
    int must_count;
    int missing;
    int extra;
    int left_count;
    int sweep_offset;
    string offsets;
    string fits;

    // ring-in row column 0 falls in columns 45 and 135, tributary-in row column 0 in 50 and 140
    setup_streams(45, 47, 42);
    place_j1s(ring_stream, 9, 30);
    place_j1s(trib_stream, 9, 30);

    // Select slots: a few in groups 0 to 2, most in the groups that follow a ring-in move
    // (3 to 18), and primary-selected ones in the ring-in groups that pass while tributary-in
    // is out of step (84 to 123). The mix varies from group to group, so that a rotated
    // selection shows up as the wrong copy.
    select_slots.push_back(1);
    select_primary.push_back(0);
    select_slots.push_back(15);
    select_primary.push_back(1);
    for (int group = 3; group <= 10; group++)
      for (int lane = group % 3; lane < LANES; lane += 3) begin
        select_slots.push_back(6 * group + lane);
        select_primary.push_back((5 * group + lane) % 3 == 0);
      end
    for (int group = 11; group <= 18; group += 2) begin
      select_slots.push_back(6 * group + group % 6);
      select_primary.push_back(group % 3 == 0);
    end
    for (int group = 84; group <= 123; group += 3) begin
      select_slots.push_back(6 * group + group % 6);
      select_primary.push_back(1);
    end
    for (int group = 88; group <= 114; group += 12) begin
      select_slots.push_back(6 * group + (group + 3) % 6);
      select_primary.push_back(0);
    end

    // the secondary of a primary-selected slot is lost (LOP) rather than AIS-P, so that an
    // AIS-P byte on ring-out can only be the squelch
    foreach (select_slots[index])
      if (select_primary[index]) begin
        ring_stream.set_lop(select_slots[index], 0, 1 << 30);
        ring_stream.set_j1(select_slots[index], 1 << 30);
      end

    // One more slot in every group takes the primary while its secondary is lost, and keeps it
    // once the secondary is back. A long tributary-in move then fails the primary in the sweeps
    // whose take or evaluation finds the registers out of step.
    foreach (select_slots[index])
      used[select_slots[index]] = 1;
    foreach (other_slots[index])
      used[other_slots[index]] = 1;
    for (int group = 0; group < GROUPS; group++) begin
      step_slots[group] = 6 * group + (group + 2) % 6;
      while (used[step_slots[group]])
        step_slots[group] = 6 * group + (step_slots[group] + 1) % 6;
      ring_stream.set_lop(step_slots[group], 0, 175);
      ring_stream.set_j1(step_slots[group], 1 << 30);
    end

    // Early starts in a row column 0 and a late ring-in start before one, so that the frozen
    // updates miss no SPE byte, and most B3 checks come after the early starts. The late
    // tributary-in start lands in row column 4 with a J1 in every lane of group 0, which the
    // frozen update must not apply to the group in the head.
    ring_stream.set_early(45, 5);
    ring_stream.set_early(70, 1);
    ring_stream.drop_column = 40;
    ring_stream.drop_cycle = 17;
    ring_stream.set_late(134, 3);
    copy_ring_faults();
    trib_stream.set_early(50, 10);
    trib_stream.drop_column = 42;
    trib_stream.drop_cycle = 33;
    trib_stream.set_late(143, 5);
    for (int lane = 0; lane < LANES; lane++)
      trib_stream.set_j1(lane, 144);

    // A tributary-in column cut after 64 slot groups in row column 0. The registers come back in
    // step inside row column 2, where the groups that pass before keep their old just2 flag.
    // The heads that a take finds have seen SPE marks in the window, so only the out-of-step rule
    // fails them.
    trib_stream.set_early(230, 80);

    // add: column start at cycle 40 for three columns, then one extra column start
    add_stream.start_moved_from = 100;
    add_stream.start_moved_to = 103;
    add_stream.start_moved_cycle = 40;
    add_stream.extra_start_column = 110;
    add_stream.extra_start_cycle = 77;
    watchdog_cycles = 60000;
    begin_run();

    // the default wait-to-restore (5 ticks of 8 sweeps) outlasts the run
    write_setting(PERSIST, 2);
    write_setting(HOLDOFF, 0);

    // every select slot also drops a ring-in slot, so that the three groups after a moved
    // ring-in start have drops to leave out
    foreach (select_slots[index]) begin
      write_config(select_slots[index], slot_config(MODE_SELECT, 1, 600 + index, 0));
      if (select_primary[index])
        model.add_switch(select_slots[index], PRIMARY, 0, 70);
    end
    write_config(8, slot_config(MODE_ADD, 1, 599, 0));
    for (int index = 0; index < 3; index++)
      write_config(360 + index, slot_config(MODE_ADD, 0, 0, 0));
    for (int index = 0; index < 2; index++) begin
      write_config(540 + index, slot_config(MODE_SQUELCH, 0, 0, 0));
      write_config(420 + index, slot_config(MODE_THROUGH, 1, 720 + index, 0));
    end

    // the last words of a page, which a column cut short does not complete, and word 30,
    // which a start one cycle early leaves only the first three groups to write
    foreach (late_words[index])
      write_config(426 + index, slot_config(MODE_THROUGH, 1, late_words[index], 0));
    swap_pages();
    if (model.ring_schedule.column >= 44)
      bench_error("configuration not active before the first moved column start");
    foreach (step_slots[group]) begin
      write_config(step_slots[group], slot_config(MODE_SELECT, 0, 0, 0));
      model.add_switch(step_slots[group], PRIMARY, 0, 172);
    end
    swap_pages();
    if (model.ring_schedule.column >= 150)
      bench_error("slots of the sweep case not active before their secondary returns");

    wait_ring_column(150);
    for (int index = 0; index < model.moves; index++) begin
      $display("%s column start moved at cycle %0d (%0d shifts): %0d of %0d select bytes squelched where AIS-P is required, squelch seen up to %0d cycles, first select byte sent at %0d cycles",
               model.input_name(model.move_trib[index]), model.move_at[index], model.move_shifts[index],
               model.move_squelched[index], model.move_required[index],
               model.move_last_squelch[index], model.move_first_clear[index]);
      masked = 0;
      for (int ring_move = 0; ring_move < model.moves; ring_move++)
        if (!model.move_trib[ring_move] && model.move_at[ring_move] <= model.move_at[index]
            && model.move_at[index] + 5 * model.move_shifts[index] < model.move_at[ring_move] + (SETTLE_COLUMNS - 1) * COLUMN_CYCLES)
          masked = model.move_trib[index];
      if (masked)
        $display("  the squelch of a ring-in move covers this whole move");
      else if (model.move_required[index] == 0)
        bench_error($sformatf("no select slot passed where AIS-P is required after the move at cycle %0d",
                              model.move_at[index]));
      if (!model.move_trib[index] && model.move_first_clear[index] >= 0 && model.move_first_clear[index] < (SETTLE_COLUMNS - 1) * COLUMN_CYCLES)
        bench_error($sformatf("a select byte was sent %0d cycles after the ring-in move at cycle %0d",
                              model.move_first_clear[index], model.move_at[index]));
    end
    if (model.moves != 5)
      bench_error($sformatf("%0d moved column starts, expected 5", model.moves));
    $display("mode 3 after a moved ring-in start: %0d bytes squelched", model.stale_squelched);
    if (model.stale_squelched == 0)
      bench_error("no slot of the first three groups was squelched after a moved ring-in column start");
    check_read(RI_ERRORS, 5, 32'hFFFFFFFF, "ring-in schedule errors");
    check_read(TI_ERRORS, 4, 32'hFFFFFFFF, "tributary-in schedule errors");
    check_read(AD_ERRORS, 5, 32'hFFFFFFFF, "add alignment errors");
    if (model.ring_schedule.errors != 5 || model.trib_schedule.errors != 4 || model.add_errors != 5)
      $display("note: the model counted %0d, %0d and %0d errors", model.ring_schedule.errors,
               model.trib_schedule.errors, model.add_errors);
    check_read(STATUS, model.status_word(), 32'hFFFFFFFF, "STATUS after the input errors");
    for (int index = 0; index < select_slots.size(); index += 4) begin
      if (select_primary[index])
        check_selection(select_slots[index], 1, -1, 1, "primary kept through the input errors");
      else
        check_selection(select_slots[index], 0, -1, 0, "secondary kept through the input errors");
    end

    // one failed sweep now leaves the primary, for longer than the run
    write_setting(PERSIST, 1);
    write_setting(WTR, 63);
    write_setting(TICK, 255);
    wait_ring_column(215);
    foreach (step_slots[group])
      model.add_switch(step_slots[group], SECONDARY, model.ring_schedule.column + 1, 1 << 40);
    while (model.moves < 6)
      @(negedge clk);
    move = model.moves - 1;
    wait_ring_column(model.move_ring_column[move] + 10);

    // the slots that left are those whose switch to the secondary was seen on ring-out
    left_count = 0;
    foreach (step_slots[group]) begin
      left[group] = model.switch_count[step_slots[group]] == 2 && model.switch_high[step_slots[group]][1] < (1 << 40);
      left_count += left[group];
    end
    model.sweep_failures(move, model.move_ring_column[move] - 2, model.move_ring_column[move] + 6);
    fitting = 0;
    sweep_offset = -1;
    offsets = "";
    fits = "";
    for (int offset = 0; offset < 8; offset++) begin
      must_count = 0;
      missing = 0;
      extra = 0;
      for (int group = 0; group < GROUPS; group++) begin
        must_count += model.must_fail[offset][group];
        missing += model.must_fail[offset][group] && !left[group];
        extra += left[group] && !model.may_fail[offset][group];
      end
      offsets = {offsets, $sformatf(" %0d:%0d/%0d/%0d", offset, must_count, missing, extra)};
      if (missing == 0 && extra == 0 && must_count > 0) begin
        fitting++;
        sweep_offset = offset;
        fits = {fits, $sformatf(" %0d", offset)};
      end
    end
    $display("tributary-in out of step for %0d shifts from cycle %0d: %0d of %0d slots left the primary; per column offset, failures required/missing/unexpected:%s; offsets that fit:%s",
             model.move_shifts[move], model.move_at[move], left_count, GROUPS, offsets, fits);
    if (fitting == 0) begin
      foreach (left[group])
        if (left[group])
          $display("  group %0d (slot %0d) left the primary", group, step_slots[group]);
      bench_error("the primary failures after the tributary-in move fit no sweep schedule");
    end
    $display("%s column start moved at cycle %0d: %0d of %0d select bytes squelched where the registers must be out of step (up to %0d cycles after the move), squelch seen up to %0d cycles, first select byte sent at %0d cycles",
             model.input_name(model.move_trib[move]), model.move_at[move], model.move_squelched[move],
             model.move_required[move], 5 * model.move_shifts[move] - 10, model.move_last_squelch[move],
             model.move_first_clear[move]);
    if (model.move_required[move] == 0)
      bench_error("no select slot passed while the registers were out of step after the long move");

    // from here the slots that stayed must keep the primary
    foreach (step_slots[group])
      if (!left[group])
        model.switch_count[step_slots[group]] = 1;
    for (int group = 3; group < GROUPS; group += 31)
      check_selection(step_slots[group], !left[group], 0, 0, "selection after the sweep with tributary-in out of step");
    check_read(TI_ERRORS, 5, 32'hFFFFFFFF, "tributary-in schedule errors after the long move");

    if (fitting == 1) begin
      early_start_reads(sweep_offset);
      forced_through_moved_start(sweep_offset);
    end else begin
      bench_error("no single column offset for the reads around ring-in starts one cycle early");
    end
    wait_ring_column(model.ring_schedule.column + 2);
  endtask

  // Slots of groups 0 to 2 forced to the copy whose partner is healthy, while that copy is in
  // AIS-P: the secondary of four slots, and the primary of slot 15, whose secondary comes back
  // from its loss of pointer. A ring-in start one cycle early then begins the sweep column of
  // band 0, whose first three groups pass with the mode 3 word. With PERSIST 1 and HOLDOFF 0
  // the rules without the command would leave the forced copy at once.
  localparam int FORCED_SLOTS [5] = '{0, 1, 7, 13, 15};
  localparam int FORCED_PRIMARY_SLOT = 15;

  task automatic forced_through_moved_start(input int offset);
    logic [20:0] word;
    logic [31:0] value;
    longint column;
    int ring_shift;
    int first_move;
    bit primary;
    write_setting(PERSIST, 1);
    foreach (FORCED_SLOTS[index]) begin
      word = model.active_word(FORCED_SLOTS[index]);
      word[1:0] = MODE_SELECT;
      word[14:13] = (FORCED_SLOTS[index] == FORCED_PRIMARY_SLOT) ? 2'd2 : 2'd1;
      write_config(FORCED_SLOTS[index], word);
    end
    swap_pages();

    // the failures start once the commands are active, and the move comes after a full window
    wait_ring_column(model.ring_schedule.column + 1);
    wait_ring_cycle(40, 60);
    ring_shift = ring_stream.column - int'(model.ring_schedule.column);
    foreach (FORCED_SLOTS[index])
      if (FORCED_SLOTS[index] == FORCED_PRIMARY_SLOT) begin
        trib_stream.set_ais(FORCED_PRIMARY_SLOT, 0, trib_stream.column + 1, 1 << 30);
        ring_stream.set_lop(FORCED_PRIMARY_SLOT, 0, ring_stream.column + 1);
      end else begin
        ring_stream.set_ais(FORCED_SLOTS[index], 0, ring_stream.column + 1, 1 << 30);
      end
    column = model.ring_schedule.column + 11;
    column += wrap(-offset - column, 8);
    ring_stream.set_early(int'(column) - 1 + ring_shift, 1);
    add_stream.set_early(int'(column) - 1 + ring_shift, 1);
    first_move = model.moves;

    // SEL_STATE in the squelch, then ring-out once it ends
    wait_ring_column(column + 2);
    if (model.moves != first_move + 1 || model.move_ring_column[first_move] != column)
      bench_error($sformatf("no ring-in start moved to begin column %0d", column));
    foreach (FORCED_SLOTS[index]) begin
      primary = FORCED_SLOTS[index] == FORCED_PRIMARY_SLOT;
      port_read(SEL_STATE + 12'(FORCED_SLOTS[index]), value);
      if (value[0] !== primary || value[19] !== 1'b0)
        bench_error($sformatf("forced sel %0d after a moved start in a sweep column of band 0: SEL_STATE slot %0d reads %06h (sel %b pending %b)",
                              primary, FORCED_SLOTS[index], value, value[0], value[19]));
    end
    wait_ring_column(column + SETTLE_COLUMNS + 2);
    $display("forced selections of slots 0, 1, 7, 13 and 15 checked through the ring-in start moved to column %0d", column);
  endtask

  // Slot group 114 is evaluated from cycle 154 of its sweep column, so a ring-in start one
  // cycle early turns cycle 159, which stores its result, into a valid cycle, and a table read
  // in the free cycle of that evaluation leaves other read data behind it. Slot 687 (word 1 of
  // the group) is forced to the primary, a switch that waits for its next J1 after the end of
  // the run, while its secondary fails in six sweeps at PERSIST 7. The word read meanwhile
  // (slot 504) has its secondary down since reset, and a switch-at-once flag derived from that
  // word would make the switch at once.
  localparam int HELD_SLOT = 687;
  localparam int READ_SLOT = 504;
  localparam int EARLY_STARTS = 6;
  localparam real EARLY_LEAD = 18.2;
  localparam real RP_POSEDGE_NS = 6.7;

  task automatic early_start_reads(input int offset);
    longint columns [EARLY_STARTS];
    longint column;
    int shift;
    int first_move;
    realtime clk_ns;
    realtime move_ns;
    realtime sample_ns;
    real lead;
    string leads;
    write_setting(PERSIST, 7);
    write_config(HELD_SLOT, slot_config(MODE_SELECT, 0, 0, 2));
    swap_pages();

    // sweep columns of band 7, and AIS-P on the held secondary through every window they take
    column = model.ring_schedule.column + 10;
    column += wrap(7 - offset - column, 8);
    foreach (columns[index])
      columns[index] = column + 8 * index;
    wait_ring_cycle(40, 60);
    shift = ring_stream.column - int'(model.ring_schedule.column);
    ring_stream.set_ais(HELD_SLOT, 0, int'(columns[0]) - 8 + shift, int'(columns[EARLY_STARTS - 1]) + 1 + shift);
    if (ring_stream.first_j1[HELD_SLOT] + 9 * ROW_COLUMNS < columns[EARLY_STARTS - 1] + 2 * SETTLE_COLUMNS + shift)
      bench_error($sformatf("slot %0d has a ring-in J1 before the end of the run", HELD_SLOT));

    // The request is sampled 18.2 to 28.6 clk cycles ahead of the moved start, one rp_clk
    // period, and the phase between the clocks moves on by 3.1 cycles from start to start.
    leads = "";
    first_move = model.moves;
    foreach (columns[index]) begin
      wait_ring_column(columns[index] - 1);
      wait_ring_cycle(40, 60);
      ring_stream.set_early(int'(columns[index]) + shift, 1);
      add_stream.set_early(int'(columns[index]) + shift, 1);
      wait_ring_column(columns[index]);
      clk_ns = cycle_ns - previous_cycle_ns;
      move_ns = cycle_ns + (model.ring_schedule.start_of(columns[index]) + COLUMN_CYCLES - 0.5 - cycle) * clk_ns;
      sample_ns = RP_POSEDGE_NS + RP_CLK_NS * $floor((move_ns - EARLY_LEAD * clk_ns - RP_POSEDGE_NS) / RP_CLK_NS);
      lead = (move_ns - sample_ns) / clk_ns;
      #(sample_ns - 12.0 - $realtime);
      check_selection(READ_SLOT, 1, -1, 1, "read around a ring-in start one cycle early");
      leads = {leads, $sformatf(" %0.1f", lead)};
    end
    wait_ring_column(columns[EARLY_STARTS - 1] + SETTLE_COLUMNS + 3);
    check_selection(HELD_SLOT, 1, 0, 0, "forced primary waiting for the common J1 through the failing sweeps");
    $display("ring-in starts one cycle early in columns %0d to %0d, SEL_STATE of slot %0d sampled%s clk cycles ahead",
             columns[0], columns[EARLY_STARTS - 1], READ_SLOT, leads);
    if (model.moves != first_move + EARLY_STARTS)
      bench_error($sformatf("%0d moved column starts around the reads, expected %0d", model.moves - first_move, EARLY_STARTS));
    for (int index = first_move; index < model.moves; index++) begin
      $display("ring-in column start moved at cycle %0d: %0d of %0d select bytes squelched where AIS-P is required, squelch seen up to %0d cycles",
               model.move_at[index], model.move_squelched[index], model.move_required[index],
               model.move_last_squelch[index]);
      if (model.move_required[index] == 0)
        bench_error($sformatf("no select slot passed where AIS-P is required after the move at cycle %0d",
                              model.move_at[index]));
    end
  endtask

  // The ring-in schedule runs free from the core reset until it locks. A first column start
  // driven 321 or 481 cycles after the release reaches S1 at its cycle 0, 64 + 160k cycles
  // after the edge that ends initialization, and the locks around it are tried as well.
  localparam int LOCK_PHASES = 6;

  // Tributary-in column starts in the idle cycle after buffer word w completes (cycles 39, 79,
  // 119 and 159). Tributary-in leads by a multiple of 5 cycles at each of them, so the ring-in
  // reads take the next four cycles and the write of word w waits for its last edge. An early
  // start at cycle 156 puts that phase back after each. Slot groups 32w + 3 are forced to the
  // primary at d = 4 and read the cut column four columns later.
  localparam int TRIB_PHASE = 30;
  localparam int FIRST_J1 = 3;
  localparam int FORCE_J1 = 26;
  localparam int J1_DISTANCE = 4;

  // a start at cycle 80 leaves tributary-in out of step for 320 cycles around this J1
  localparam int STEP_SLOT = 558;
  localparam int STEP_COLUMN = 57;
  localparam int STEP_J1 = 56;

  task automatic check_first_lock(input int phase, input int required_before, input int squelched_before);
    int required;
    int squelched;
    while (cycle < ring_start_at + 40)
      @(negedge clk);
    required = model.lock_required - required_before;
    squelched = model.stale_squelched - squelched_before;
    $display("first ring-in lock %0d cycles after the core reset: %0d of %0d bytes of slot groups 0 to 2 squelched",
             phase, squelched, required);
    if (required != 3 * LANES || squelched != required)
      bench_error($sformatf("first ring-in lock %0d cycles after the core reset: %0d of %0d bytes squelched, expected %0d of %0d",
                            phase, squelched, required, 3 * LANES, 3 * LANES));
  endtask

  task automatic run_column_starts();
    int lock_phases [LOCK_PHASES] = '{319, 320, 321, 322, 323, 481};
    int starts [4] = '{79, 159, 119, 39};
    int cut_columns [4] = '{34, 40, 46, 52};
    int groups [4];
    int probes [4];
    int required;
    int squelched;
    int slot;
    int d;
    longint ring_base;
    riesa_dni_stream ring_next;
    riesa_dni_stream trib_next;
    riesa_dni_stream add_next;
    watchdog_cycles = 17000;

    // streams of the last lock, with the moved tributary-in starts
    ring_next = new(32'h2468_ACE1);
    trib_next = new(32'h1357_9BDF);
    add_next = new(32'h600D_CAFE);
    ring_next.set_frame(32, 2);
    add_next.set_frame(32, 2);
    trib_next.set_frame(37, 2);
    foreach (starts[index]) begin
      trib_next.set_early(cut_columns[index], COLUMN_CYCLES - starts[index]);
      if (index < 3)
        trib_next.set_early(cut_columns[index] + 5, 4);
      groups[index] = WORD_GROUPS * ((starts[index] + 1) / 40 - 1) + 3;
      probes[index] = model.add_probe(cut_columns[index], groups[index]);
      for (int lane = 0; lane < LANES; lane++) begin
        slot = LANES * groups[index] + lane;
        trib_next.set_j1(slot, FIRST_J1);
        ring_next.set_j1(slot, FIRST_J1 + J1_DISTANCE);
        trib_next.set_repoint(slot, FORCE_J1, -1);
        ring_next.set_repoint(slot, FORCE_J1 + J1_DISTANCE, -1);
      end
    end
    trib_next.set_early(STEP_COLUMN, 80);
    trib_next.set_j1(STEP_SLOT, FIRST_J1);
    ring_next.set_j1(STEP_SLOT, FIRST_J1 + J1_DISTANCE);
    trib_next.set_repoint(STEP_SLOT, FORCE_J1, -1);
    ring_next.set_repoint(STEP_SLOT, FORCE_J1 + J1_DISTANCE, -1);
    trib_next.set_repoint_again(STEP_SLOT, STEP_J1 - 2);
    ring_next.set_repoint_again(STEP_SLOT, STEP_J1);

    // first locks, each after a core reset with ring-in idle
    while (!rst_n || core_reset_left > 0)
      @(negedge clk);
    foreach (lock_phases[index]) begin
      if (index > 0) begin
        check_first_lock(lock_phases[index - 1], required, squelched);
        ring_stream.running = 0;
        add_stream.running = 0;
        core_reset_at = cycle + 2;
        core_reset_cycles = 8;
        wait_cycles(4);
        while (!rst_n || core_reset_left > 0)
          @(negedge clk);
      end
      if (index == LOCK_PHASES - 1) begin
        ring_stream = ring_next;
        trib_stream = trib_next;
        add_stream = add_next;
        trib_start_at = core_released_at + lock_phases[index] - TRIB_PHASE;
        ring_base = model.ring_schedule.column + 1;
      end
      required = model.lock_required;
      squelched = model.stale_squelched;
      ring_start_at = core_released_at + lock_phases[index];
    end

    // the primary is forced, a switch at the J1 of the new pointers
    write_setting(PERSIST, 7);
    foreach (groups[index])
      for (int lane = 0; lane < LANES; lane++) begin
        slot = LANES * groups[index] + lane;
        write_config(slot, slot_config(MODE_SELECT, 0, 0, 2));
        expect_switch_at_j1(slot, PRIMARY, ring_base + FORCE_J1 + J1_DISTANCE);
      end
    write_config(STEP_SLOT, slot_config(MODE_SELECT, 0, 0, 2));
    expect_switch_at_j1(STEP_SLOT, PRIMARY, ring_base + FORCE_J1 + J1_DISTANCE);
    swap_pages();
    if (model.ring_schedule.column >= ring_base + FORCE_J1 + J1_DISTANCE - 10)
      bench_error("forced primary not active a sweep ahead of its J1");
    check_first_lock(lock_phases[LOCK_PHASES - 1], required, squelched);
    if (model.first_column_after_reset != ring_base)
      bench_error($sformatf("last first lock in column %0d, expected %0d", model.first_column_after_reset, ring_base));

    // ring-in J1 while tributary-in is out of step
    wait_ring_column(ring_base + STEP_J1 - 2);
    d = model.d_in_use(STEP_SLOT);
    if (d != J1_DISTANCE || model.align_state[STEP_SLOT] != STATE_ALIGNED)
      bench_error($sformatf("slot %0d at d %0d state %0d before the move, expected d %0d aligned", STEP_SLOT, d,
                            model.align_state[STEP_SLOT], J1_DISTANCE));
    wait_ring_column(ring_base + STEP_J1 + 1);
    check_align_state(STEP_SLOT, d, STATE_ALIGNED, "ring-in J1 while tributary-in is out of step");
    wait_ring_column(ring_base + STEP_J1 + 5);

    // primary bytes read back from the cut columns
    foreach (probes[index]) begin
      $display("tributary-in start at cycle %0d of column %0d: %0d of %0d primary bytes of slot group %0d read back from that column",
               starts[index], cut_columns[index], model.probe_matched[probes[index]], LANES, groups[index]);
      if (model.probe_matched[probes[index]] != LANES)
        bench_error($sformatf("slot group %0d: %0d primary bytes matched from column %0d, expected %0d", groups[index],
                              model.probe_matched[probes[index]], cut_columns[index], LANES));
    end
  endtask

  initial begin
    #1;
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "tsi": run_tsi();
      "align": run_align();
      "align_lead": run_align_lead();
      "selector": run_selector();
      "regport": run_regport();
      "resets": run_resets();
      "reset_min": run_reset_min();
      "reset_random": run_reset_random();
      "input_errors": run_input_errors();
      "column_starts": run_column_starts();
      default: begin
        $display("unknown run %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
