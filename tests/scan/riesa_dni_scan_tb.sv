`timescale 1ns/1ps

module riesa_dni_scan_tb;

  localparam int CHAINS = 32;
  localparam int REPORT_LIMIT = 20;

  logic        clk = 0;
  logic        rp_clk = 0;
  logic        scan_en = 1;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  riesa_dni dut (
    .clk(clk),
    .rst_n(1'b1),
    .rp_clk(rp_clk),
    .rp_rst_n(1'b1),
    .ri_data('0),
    .ri_valid(1'b0),
    .ri_col(1'b0),
    .ri_spe('0),
    .ri_j1('0),
    .ti_data('0),
    .ti_valid(1'b0),
    .ti_col(1'b0),
    .ti_spe('0),
    .ti_j1('0),
    .ad_data('0),
    .ad_valid(1'b0),
    .ad_col(1'b0),
    .ad_spe('0),
    .ad_j1('0),
    .ro_data(),
    .ro_valid(),
    .ro_col(),
    .ro_spe(),
    .ro_j1(),
    .to_data(),
    .to_valid(),
    .to_col(),
    .to_spe(),
    .to_j1(),
    .rp_req(1'b0),
    .rp_we(1'b0),
    .rp_addr('0),
    .rp_wdata('0),
    .rp_ack(),
    .rp_rdata(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths, one line a chain: index, length
  int length [CHAINS];
  int longest;

  initial begin
    string path;
    int file;
    int chain;
    int count;
    for (int index = 0; index < CHAINS; index++)
      length[index] = -1;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN FAIL: cannot read %s", path);
    while ($fscanf(file, "%d %d", chain, count) == 2) begin
      if (chain < 0 || chain >= CHAINS)
        $fatal(1, "SCAN FAIL: chain %0d in %s", chain, path);
      length[chain] = count;
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] < 1)
        $fatal(1, "SCAN FAIL: chain %0d missing from %s", index, path);
      longest = (length[index] > longest) ? length[index] : longest;
    end
  end

  // Both clocks run at 10 ns in phase. scan_in changes and scan_out is sampled at the falling edge.
  initial
    forever #5 clk = ~clk;

  initial
    forever #5 rp_clk = ~rp_clk;

  // Each chain gets its own pseudo-random stream, so that a swapped or joined chain shows too.
  logic [31:0] state [CHAINS];
  bit          history [CHAINS][$];
  int          edges;
  int          checked [CHAINS];
  int          wrong [CHAINS];
  int          failures;

  initial
    for (int index = 0; index < CHAINS; index++)
      state[index] = 32'h9E37_79B9 * (index + 1);

  function automatic logic next_bit(int chain);
    logic feedback;
    feedback = state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0];
    state[chain] = {state[chain][30:0], feedback};
    return feedback;
  endfunction

  // After n rising edges the bit that was on scan_in[i] before the first of them is on
  // scan_out[i], inverted when n is odd, since every stage drives only QN.
  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (history[chain].size() == length[chain]) begin
        logic expected;
        expected = history[chain].pop_front() ^ logic'(length[chain] % 2);
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          failures++;
          if (failures <= REPORT_LIMIT)
            $display("SCAN FAIL edge %0d: scan_out[%0d] is %b, expected %b", edges, chain,
                     scan_out[chain], expected);
        end
      end
      scan_in[chain] = next_bit(chain);
      history[chain].push_back(scan_in[chain]);
    end
    edges++;
  end

  // shift twice the longest chain, then report
  initial begin
    wait (longest > 0);
    repeat (2 * longest + 16)
      @(posedge clk);
    @(negedge clk);
    #1;
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d %s: %0d bits checked, %0d wrong", chain, length[chain],
               (length[chain] % 2) ? "inverting" : "non-inverting", checked[chain], wrong[chain]);
    if (failures != 0)
      $fatal(1, "SCAN FAIL: %0d bits wrong", failures);
    $display("SCAN PASS: %0d chains, %0d shift edges", CHAINS, edges);
    $finish;
  end

endmodule
