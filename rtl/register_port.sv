module register_port (
  input  logic        rp_clk,
  input  logic        rp_rst_n,
  input  logic        rst_n,
  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [11:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,
  output logic        req_q,
  output logic        we_q,
  output logic [11:0] addr_q,
  output logic [31:0] wdata_q,
  input  logic        done,
  input  logic [31:0] result
);

  logic done_sync;
  logic core_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk(rp_clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_rst_sync_n)
  );

  sync_2ff u_done_sync (
    .clk(rp_clk),
    .rst_n(rp_rst_n),
    .d(done),
    .q(done_sync)
  );

  // port input registers
  always_ff @(posedge rp_clk) begin
    if (!rp_rst_n) begin
      req_q <= 1'b0;
      we_q <= 1'b0;
      addr_q <= 12'd0;
      wdata_q <= 32'd0;
    end else begin
      req_q <= rp_req;
      we_q <= rp_we;
      addr_q <= rp_addr;
      wdata_q <= rp_wdata;
    end
  end

  // acknowledge one cycle after the synchronized done, so that the read data is already captured
  // The core reset clears rp_ack asynchronously. A done that was still in the synchronizer
  // when the core reset came must not raise it, because the reset has cleared what it read.
  always_ff @(posedge rp_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n)
      rp_ack <= 1'b0;
    else if (!rp_rst_n)
      rp_ack <= 1'b0;
    else
      rp_ack <= done_sync;
  end

  always_ff @(posedge rp_clk) begin
    if (!rp_rst_n)
      rp_rdata <= 32'd0;
    else if (done_sync && !rp_ack)
      rp_rdata <= result;
  end

endmodule
