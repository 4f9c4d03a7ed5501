module riesa_dni #(
  parameter int SLOT_GROUPS_PER_WORD = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rp_clk,
  input  logic        rp_rst_n,
  input  logic [47:0] ri_data,
  input  logic        ri_valid,
  input  logic        ri_col,
  input  logic [5:0]  ri_spe,
  input  logic [5:0]  ri_j1,
  input  logic [47:0] ti_data,
  input  logic        ti_valid,
  input  logic        ti_col,
  input  logic [5:0]  ti_spe,
  input  logic [5:0]  ti_j1,
  input  logic [47:0] ad_data,
  input  logic        ad_valid,
  input  logic        ad_col,
  input  logic [5:0]  ad_spe,
  input  logic [5:0]  ad_j1,
  output logic [47:0] ro_data,
  output logic        ro_valid,
  output logic        ro_col,
  output logic [5:0]  ro_spe,
  output logic [5:0]  ro_j1,
  output logic [47:0] to_data,
  output logic        to_valid,
  output logic        to_col,
  output logic [5:0]  to_spe,
  output logic [5:0]  to_j1,
  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [11:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // resets
  logic core_rst_n;
  logic port_rst_n;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_rp_reset (
    .clk(rp_clk),
    .rst_n_in(rp_rst_n),
    .rst_n_out(port_rst_n)
  );

  // scan_in is left open and scan_out held low until the chains are stitched after placement
  assign scan_out = 32'd0;

  // initialization
  logic init_active;
  logic init_done;
  logic out_squelch;

  // ring-in tracker
  logic [7:0]  ri_sched_cyc;
  logic        ri_sched_locked;
  logic        ri_s1_valid;
  logic        ri_s1_col;
  logic [6:0]  ri_s1_grp;
  logic [47:0] ri_s1_data;
  logic [5:0]  ri_s1_spe;
  logic [5:0]  ri_s1_j1;
  logic [9:0]  ri_col_count;
  logic [6:0]  ri_row_col;
  logic        ri_in_step;
  logic        ri_col_moved;
  logic [15:0] ri_errors;
  logic [23:0] ri_head_ind;
  logic        ri_take;
  logic        ri_hist2_we;
  logic [6:0]  ri_hist2_waddr;
  logic [59:0] ri_hist2_wdata;

  // tributary-in tracker
  logic [7:0]  ti_sched_cyc;
  logic        ti_sched_locked;
  logic        ti_s1_valid;
  logic        ti_s1_col;
  logic [6:0]  ti_s1_grp;
  logic [47:0] ti_s1_data;
  logic [5:0]  ti_s1_spe;
  logic [5:0]  ti_s1_j1;
  logic [9:0]  ti_col_count;
  logic [6:0]  ti_row_col;
  logic        ti_in_step;
  logic        ti_col_moved;
  logic [15:0] ti_errors;
  logic [23:0] ti_head_ind;
  logic        ti_take;
  logic        hist2_we;
  logic [6:0]  hist2_waddr;
  logic [59:0] hist2_wdata;

  // alignment, selection and configuration
  logic [5:0]   head_aligned;
  logic [5:0]   head_sel_primary;
  logic [5:0]   tail_sel_primary;
  logic [5:0]   tail_primary_ais;
  logic [47:0]  prim_data;
  logic [5:0]   prim_spe;
  logic [5:0]   prim_j1;
  logic [125:0] cfg_head;
  logic         cfg_replaced;
  logic [15:0]  ad_errors;
  logic         ad_aligned;

  // register settings
  logic [3:0] b3_threshold;
  logic [2:0] persist;
  logic [3:0] holdoff;
  logic [5:0] wtr;
  logic [7:0] tick;
  logic       page_req;
  logic       page_sel;
  logic       active_page;
  logic       copy_busy;

  // table ports
  logic        cfg_tbl_req;
  logic        cfg_tbl_we;
  logic        cfg_tbl_active;
  logic [9:0]  cfg_tbl_addr;
  logic [20:0] cfg_tbl_wdata;
  logic        cfg_tbl_ack;
  logic [20:0] cfg_tbl_rdata;
  logic        sel_tbl_req;
  logic [9:0]  sel_tbl_addr;
  logic        sel_tbl_ack;
  logic [20:0] sel_tbl_rdata;
  logic        aln_tbl_req;
  logic [9:0]  aln_tbl_addr;
  logic        aln_tbl_ack;
  logic [20:0] aln_tbl_rdata;

  // register port crossing
  logic        port_req;
  logic        port_we;
  logic [11:0] port_addr;
  logic [31:0] port_wdata;
  logic        port_done;
  logic [31:0] port_result;

  init_control u_init (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .ri_s1_col(ri_s1_col),
    .init_active(init_active),
    .init_done(init_done),
    .out_squelch(out_squelch)
  );

  input_tracker #(
    .PRIMARY(1'b0)
  ) u_ri_tracker (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .init_active(init_active),
    .scan_en(scan_en),
    .bus_data(ri_data),
    .bus_valid(ri_valid),
    .bus_col(ri_col),
    .bus_spe(ri_spe),
    .bus_j1(ri_j1),
    .b3_threshold(b3_threshold),
    .take(ri_take),
    .sched_cyc(ri_sched_cyc),
    .sched_locked(ri_sched_locked),
    .s1_valid(ri_s1_valid),
    .s1_col(ri_s1_col),
    .s1_grp(ri_s1_grp),
    .s1_data(ri_s1_data),
    .s1_spe(ri_s1_spe),
    .s1_j1(ri_s1_j1),
    .col_count(ri_col_count),
    .row_col(ri_row_col),
    .in_step(ri_in_step),
    .col_moved(ri_col_moved),
    .sched_errors(ri_errors),
    .head_ind(ri_head_ind),
    .hist2_we(ri_hist2_we),
    .hist2_waddr(ri_hist2_waddr),
    .hist2_wdata(ri_hist2_wdata)
  );

  input_tracker #(
    .PRIMARY(1'b1)
  ) u_ti_tracker (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .init_active(init_active),
    .scan_en(scan_en),
    .bus_data(ti_data),
    .bus_valid(ti_valid),
    .bus_col(ti_col),
    .bus_spe(ti_spe),
    .bus_j1(ti_j1),
    .b3_threshold(b3_threshold),
    .take(ti_take),
    .sched_cyc(ti_sched_cyc),
    .sched_locked(ti_sched_locked),
    .s1_valid(ti_s1_valid),
    .s1_col(ti_s1_col),
    .s1_grp(ti_s1_grp),
    .s1_data(ti_s1_data),
    .s1_spe(ti_s1_spe),
    .s1_j1(ti_s1_j1),
    .col_count(ti_col_count),
    .row_col(ti_row_col),
    .in_step(ti_in_step),
    .col_moved(ti_col_moved),
    .sched_errors(ti_errors),
    .head_ind(ti_head_ind),
    .hist2_we(hist2_we),
    .hist2_waddr(hist2_waddr),
    .hist2_wdata(hist2_wdata)
  );

  delay_align #(
    .SLOT_GROUPS_PER_WORD(SLOT_GROUPS_PER_WORD)
  ) u_delay_align (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .init_active(init_active),
    .ti_sched_cyc(ti_sched_cyc),
    .ti_in_step(ti_in_step),
    .ti_s1_valid(ti_s1_valid),
    .ti_s1_grp(ti_s1_grp),
    .ti_s1_data(ti_s1_data),
    .ti_col_count(ti_col_count),
    .ti_row_col(ti_row_col),
    .hist2_we(hist2_we),
    .hist2_waddr(hist2_waddr),
    .hist2_wdata(hist2_wdata),
    .ri_sched_cyc(ri_sched_cyc),
    .ri_sched_locked(ri_sched_locked),
    .ri_s1_valid(ri_s1_valid),
    .ri_s1_grp(ri_s1_grp),
    .ri_s1_j1(ri_s1_j1),
    .head_sel_primary(head_sel_primary),
    .head_aligned(head_aligned),
    .prim_data(prim_data),
    .prim_spe(prim_spe),
    .prim_j1(prim_j1),
    .tbl_req(aln_tbl_req),
    .tbl_addr(aln_tbl_addr),
    .tbl_ack(aln_tbl_ack),
    .tbl_rdata(aln_tbl_rdata)
  );

  service_selector u_selector (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .init_active(init_active),
    .scan_en(scan_en),
    .ri_sched_cyc(ri_sched_cyc),
    .ri_s1_valid(ri_s1_valid),
    .ri_s1_grp(ri_s1_grp),
    .ri_s1_j1(ri_s1_j1),
    .ri_col_count(ri_col_count),
    .ri_in_step(ri_in_step),
    .ri_head_ind(ri_head_ind),
    .ri_take(ri_take),
    .ti_sched_cyc(ti_sched_cyc),
    .ti_s1_valid(ti_s1_valid),
    .ti_s1_grp(ti_s1_grp),
    .ti_col_count(ti_col_count),
    .ti_in_step(ti_in_step),
    .ti_head_ind(ti_head_ind),
    .ti_take(ti_take),
    .cfg_head(cfg_head),
    .cfg_replaced(cfg_replaced),
    .head_aligned(head_aligned),
    .persist(persist),
    .holdoff(holdoff),
    .wtr(wtr),
    .tick(tick),
    .head_sel_primary(head_sel_primary),
    .tail_sel_primary(tail_sel_primary),
    .tail_primary_ais(tail_primary_ais),
    .tbl_req(sel_tbl_req),
    .tbl_addr(sel_tbl_addr),
    .tbl_ack(sel_tbl_ack),
    .tbl_rdata(sel_tbl_rdata)
  );

  ring_out_assembly u_ring_out (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .init_active(init_active),
    .ri_sched_cyc(ri_sched_cyc),
    .ri_sched_locked(ri_sched_locked),
    .ri_s1_valid(ri_s1_valid),
    .ri_s1_col(ri_s1_col),
    .ri_s1_data(ri_s1_data),
    .ri_s1_spe(ri_s1_spe),
    .ri_s1_j1(ri_s1_j1),
    .ri_in_step(ri_in_step),
    .ri_col_moved(ri_col_moved),
    .ti_in_step(ti_in_step),
    .ad_data(ad_data),
    .ad_valid(ad_valid),
    .ad_col(ad_col),
    .ad_spe(ad_spe),
    .ad_j1(ad_j1),
    .cfg_head(cfg_head),
    .tail_sel_primary(tail_sel_primary),
    .tail_primary_ais(tail_primary_ais),
    .prim_data(prim_data),
    .prim_spe(prim_spe),
    .prim_j1(prim_j1),
    .out_squelch(out_squelch),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_col(ro_col),
    .ro_spe(ro_spe),
    .ro_j1(ro_j1),
    .ad_errors(ad_errors),
    .ad_aligned(ad_aligned)
  );

  drop_tsi u_drop_tsi (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .ri_sched_cyc(ri_sched_cyc),
    .ri_sched_locked(ri_sched_locked),
    .ri_s1_valid(ri_s1_valid),
    .ri_s1_col(ri_s1_col),
    .ri_s1_grp(ri_s1_grp),
    .ri_s1_data(ri_s1_data),
    .ri_s1_spe(ri_s1_spe),
    .ri_s1_j1(ri_s1_j1),
    .cfg_head(cfg_head),
    .out_squelch(out_squelch),
    .to_data(to_data),
    .to_valid(to_valid),
    .to_col(to_col),
    .to_spe(to_spe),
    .to_j1(to_j1)
  );

  config_table u_config (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .init_active(init_active),
    .ri_sched_cyc(ri_sched_cyc),
    .ri_sched_locked(ri_sched_locked),
    .ri_s1_col(ri_s1_col),
    .cfg_head(cfg_head),
    .cfg_replaced(cfg_replaced),
    .page_req(page_req),
    .page_sel(page_sel),
    .active_page(active_page),
    .copy_busy(copy_busy),
    .tbl_req(cfg_tbl_req),
    .tbl_we(cfg_tbl_we),
    .tbl_active(cfg_tbl_active),
    .tbl_addr(cfg_tbl_addr),
    .tbl_wdata(cfg_tbl_wdata),
    .tbl_ack(cfg_tbl_ack),
    .tbl_rdata(cfg_tbl_rdata)
  );

  register_port u_register_port (
    .rp_clk(rp_clk),
    .rp_rst_n(port_rst_n),
    .rst_n(rst_n),
    .rp_req(rp_req),
    .rp_we(rp_we),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(rp_ack),
    .rp_rdata(rp_rdata),
    .req_q(port_req),
    .we_q(port_we),
    .addr_q(port_addr),
    .wdata_q(port_wdata),
    .done(port_done),
    .result(port_result)
  );

  register_bridge u_register_bridge (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .rp_rst_n(rp_rst_n),
    .req_q(port_req),
    .we_q(port_we),
    .addr_q(port_addr),
    .wdata_q(port_wdata),
    .done(port_done),
    .result(port_result),
    .init_done(init_done),
    .copy_busy(copy_busy),
    .ri_locked(ri_sched_locked),
    .ti_locked(ti_sched_locked),
    .ad_aligned(ad_aligned),
    .ri_in_step(ri_in_step),
    .ti_in_step(ti_in_step),
    .active_page(active_page),
    .ri_errors(ri_errors),
    .ti_errors(ti_errors),
    .ad_errors(ad_errors),
    .b3_threshold(b3_threshold),
    .persist(persist),
    .holdoff(holdoff),
    .wtr(wtr),
    .tick(tick),
    .page_req(page_req),
    .page_sel(page_sel),
    .cfg_tbl_req(cfg_tbl_req),
    .cfg_tbl_we(cfg_tbl_we),
    .cfg_tbl_active(cfg_tbl_active),
    .cfg_tbl_addr(cfg_tbl_addr),
    .cfg_tbl_wdata(cfg_tbl_wdata),
    .cfg_tbl_ack(cfg_tbl_ack),
    .cfg_tbl_rdata(cfg_tbl_rdata),
    .sel_tbl_req(sel_tbl_req),
    .sel_tbl_addr(sel_tbl_addr),
    .sel_tbl_ack(sel_tbl_ack),
    .sel_tbl_rdata(sel_tbl_rdata),
    .aln_tbl_req(aln_tbl_req),
    .aln_tbl_addr(aln_tbl_addr),
    .aln_tbl_ack(aln_tbl_ack),
    .aln_tbl_rdata(aln_tbl_rdata)
  );

endmodule
