`timescale 1ns/1ps

module riesa_dni_xprop_tb;

  localparam logic [11:0] CFG_SHADOW = 12'h000;
  localparam logic [11:0] CFG_ACTIVE = 12'h400;
  localparam logic [11:0] SEL_STATE = 12'h800;
  localparam logic [11:0] ALIGN_STATE = 12'hC00;
  localparam logic [11:0] CONTROL = 12'hF00;
  localparam logic [11:0] STATUS = 12'hF01;

  localparam int COLUMN_CYCLES = 160;
  localparam int TRIB_LEAD = 25;
  localparam int INIT_CYCLES = 256;
  localparam int REPORT_LIMIT = 20;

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

  riesa_dni dut (.*);

  // clocks
  initial
    forever #0.48225 clk = ~clk;

  initial begin
    #3.3;
    forever #5 rp_clk = ~rp_clk;
  end

  // bench state
  longint cycle;
  longint released_at = -1;
  longint traffic_at = -1;
  longint last_unknown = -1;
  bit     check_controls;
  bit     check_ring_data;
  bit     check_trib_data;
  int     ring_columns_out;
  int     trib_columns_out;
  int     failures;
  int     ring_cycle;
  int     trib_cycle;
  int     through_matched;
  int     trib_valid_seen;
  logic [7:0] lane3_history [4];

  int     kind_count [string];
  longint kind_first [string];

  // cycles are counted from the release of rst_n
  function void fail(string kind, string detail);
    failures++;
    if (!kind_count.exists(kind)) begin
      kind_count[kind] = 0;
      kind_first[kind] = cycle - released_at;
    end
    kind_count[kind]++;
    if (failures <= REPORT_LIMIT)
      $display("XPROP FAIL cycle %0d: %s %s", cycle - released_at, kind, detail);
  endfunction

  // one cycle of a bus in the column schedule, random bytes and marks
  task automatic drive_bus(input int column_cycle, output logic [47:0] data, output logic valid,
                           output logic col, output logic [5:0] spe, output logic [5:0] j1);
    valid = (column_cycle % 5) != 4;
    col = column_cycle == 0;
    data = valid ? {$urandom, $urandom} : '0;
    spe = valid ? 6'($urandom) : '0;
    j1 = '0;
    for (int lane = 0; lane < 6; lane++)
      if (valid && spe[lane] && $urandom_range(0, 63) == 0)
        j1[lane] = 1'b1;
  endtask

  // outputs of the last edge, then inputs for the next
  always @(negedge clk) begin
    cycle++;

    if (released_at >= 0
        && $isunknown({ro_valid, ro_col, ro_spe, ro_j1, to_valid, to_col, to_spe, to_j1, rp_ack}))
      last_unknown = cycle - released_at;

    if (check_controls) begin
      if ($isunknown({ro_valid, ro_col, ro_spe, ro_j1}))
        fail("ring-out control", $sformatf("ro_valid %b ro_col %b ro_spe %b ro_j1 %b",
                                           ro_valid, ro_col, ro_spe, ro_j1));
      if ($isunknown({to_valid, to_col, to_spe, to_j1}))
        fail("tributary-out control", $sformatf("to_valid %b to_col %b to_spe %b to_j1 %b",
                                                to_valid, to_col, to_spe, to_j1));
    end

    // squelch ends at the second ring-in column start after initialization, seen at each output
    if (traffic_at >= 0 && ro_col === 1'b1) begin
      ring_columns_out++;
      if (ring_columns_out == 2)
        check_ring_data = 1;
    end
    if (traffic_at >= 0 && to_col === 1'b1) begin
      trib_columns_out++;
      if (trib_columns_out == 2)
        check_trib_data = 1;
    end
    if (check_ring_data && $isunknown(ro_data))
      fail("ro_data", $sformatf("%h", ro_data));
    if (check_trib_data && $isunknown(to_data))
      fail("to_data", $sformatf("%h", to_data));

    // Lane 3 carries only through slots, so its ring-out byte is the ring-in byte of five cycles
    // before. The count shows that traffic reached the outputs.
    if (check_ring_data && ro_valid === 1'b1 && ro_data[31:24] === lane3_history[3])
      through_matched++;
    if (check_trib_data && to_valid === 1'b1)
      trib_valid_seen++;
    for (int stage = 3; stage > 0; stage--)
      lane3_history[stage] = lane3_history[stage - 1];
    lane3_history[0] = ri_data[31:24];

    if (traffic_at >= 0) begin
      drive_bus(ring_cycle, ri_data, ri_valid, ri_col, ri_spe, ri_j1);
      drive_bus(ring_cycle, ad_data, ad_valid, ad_col, ad_spe, ad_j1);
      drive_bus(trib_cycle, ti_data, ti_valid, ti_col, ti_spe, ti_j1);
      ring_cycle = (ring_cycle + 1) % COLUMN_CYCLES;
      trib_cycle = (trib_cycle + 1) % COLUMN_CYCLES;
    end
  end

  always @(negedge rp_clk) begin
    if (check_controls && $isunknown(rp_ack))
      fail("rp_ack", $sformatf("%b", rp_ack));
    if (rp_ack === 1'b1 && $isunknown(rp_rdata))
      fail("rp_rdata", $sformatf("%h while rp_ack is high", rp_rdata));
  end

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic port_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] result);
    int waited;
    @(negedge rp_clk);
    rp_we = write;
    rp_addr = address;
    rp_wdata = data;
    rp_req = 1;
    waited = 0;
    while (rp_ack !== 1'b1) begin
      @(negedge rp_clk);
      waited++;
      if (waited > 2000) begin
        fail("rp_ack", $sformatf("never given for address %h", address));
        $fatal(1, "XPROP FAIL: register port stalled");
      end
    end
    result = rp_rdata;
    rp_req = 0;
    while (rp_ack !== 1'b0)
      @(negedge rp_clk);
  endtask

  task automatic write_slot(input int slot, input logic [1:0] mode, input bit drop_en,
                            input int drop_src);
    logic [31:0] ignored;
    port_access(1'b1, CFG_SHADOW + 12'(slot), {11'd0, 2'd0, 10'(drop_src), drop_en, mode}, ignored);
  endtask

  // reset at the minimum lengths, idle, then traffic and register accesses
  logic [31:0] first_status;
  logic [31:0] result;

  initial begin
    #20us;
    $fatal(1, "XPROP FAIL: run did not finish");
  end

  initial begin
    wait_cycles(4);
    rst_n = 1;
    released_at = cycle;
  end

  initial begin
    repeat (3)
      @(negedge rp_clk);
    rp_rst_n = 1;
  end

  initial begin
    fork
      port_access(1'b0, STATUS, '0, first_status);
      begin
        wait (released_at >= 0);
        wait_cycles(2 + INIT_CYCLES + 4);
        check_controls = 1;
        $display("XPROP controls checked from cycle %0d after rst_n release", cycle - released_at);

        wait_cycles(200);
        ring_cycle = 0;
        trib_cycle = TRIB_LEAD;
        traffic_at = cycle;
      end
    join
    $display("XPROP first acknowledge %0d cycles after traffic start, STATUS %h",
             cycle - traffic_at, first_status);

    write_slot(0, 2'd1, 1'b0, 0);
    write_slot(1, 2'd2, 1'b0, 0);
    write_slot(2, 2'd3, 1'b0, 0);
    write_slot(6, 2'd0, 1'b1, 767);
    write_slot(767, 2'd1, 1'b1, 0);
    write_slot(100, 2'd2, 1'b1, 900);
    port_access(1'b1, CONTROL, 32'd1, result);

    do
      port_access(1'b0, STATUS, '0, result);
    while (result[1] !== 1'b0);
    port_access(1'b0, CFG_ACTIVE + 12'd767, '0, result);
    if (result !== 32'h0000_0005)
      fail("CFG_ACTIVE", $sformatf("slot 767 reads %h after the swap", result));
    port_access(1'b0, SEL_STATE + 12'd0, '0, result);
    port_access(1'b0, ALIGN_STATE + 12'd0, '0, result);

    wait_cycles(3 * COLUMN_CYCLES);

    if (!check_ring_data || !check_trib_data)
      fail("squelch", "did not end on both outputs");
    if (through_matched < 4 * 128 || trib_valid_seen < 4 * 128)
      fail("traffic", $sformatf("too little: %0d through bytes, %0d tributary-out valid cycles",
                                through_matched, trib_valid_seen));
    $display("XPROP traffic: %0d through bytes matched on lane 3, %0d tributary-out valid cycles",
             through_matched, trib_valid_seen);
    $display("XPROP last unknown control output at cycle %0d after rst_n release", last_unknown);
    foreach (kind_count[kind])
      $display("XPROP %s: %0d failing samples from cycle %0d", kind, kind_count[kind],
               kind_first[kind]);
    if (failures != 0)
      $fatal(1, "XPROP FAIL: %0d unknown samples", failures);
    $display("XPROP PASS: %0d cycles, no unknown control output after initialization",
             cycle - released_at);
    $finish;
  end

endmodule
