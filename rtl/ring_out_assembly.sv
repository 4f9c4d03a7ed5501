module ring_out_assembly (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        init_active,
  input  logic [7:0]  ri_sched_cyc,
  input  logic        ri_sched_locked,
  input  logic        ri_s1_valid,
  input  logic        ri_s1_col,
  input  logic [47:0] ri_s1_data,
  input  logic [5:0]  ri_s1_spe,
  input  logic [5:0]  ri_s1_j1,
  input  logic        ri_in_step,
  input  logic        ri_col_moved,
  input  logic        ti_in_step,
  input  logic [47:0] ad_data,
  input  logic        ad_valid,
  input  logic        ad_col,
  input  logic [5:0]  ad_spe,
  input  logic [5:0]  ad_j1,
  input  logic [125:0] cfg_head,
  input  logic [5:0]  tail_sel_primary,
  input  logic [5:0]  tail_primary_ais,
  input  logic [47:0] prim_data,
  input  logic [5:0]  prim_spe,
  input  logic [5:0]  prim_j1,
  input  logic        out_squelch,
  output logic [47:0] ro_data,
  output logic        ro_valid,
  output logic        ro_col,
  output logic [5:0]  ro_spe,
  output logic [5:0]  ro_j1,
  output logic [15:0] ad_errors,
  output logic        ad_aligned
);

  // through pipeline
  logic [47:0] s2_data;
  logic [5:0]  s2_spe;
  logic [5:0]  s2_j1;
  logic [47:0] s3_data;
  logic [5:0]  s3_spe;
  logic [5:0]  s3_j1;

  always_ff @(posedge clk) begin
    s2_data <= ri_s1_data;
    s2_spe <= ri_s1_spe;
    s2_j1 <= ri_s1_j1;
    s3_data <= s2_data;
    s3_spe <= s2_spe;
    s3_j1 <= s2_j1;
  end

  // add pipeline
  logic [47:0] add1_data;
  logic [5:0]  add1_spe;
  logic [5:0]  add1_j1;
  logic        add1_valid;
  logic        add1_col;
  logic [47:0] add2_data;
  logic [5:0]  add2_spe;
  logic [5:0]  add2_j1;
  logic [47:0] add3_data;
  logic [5:0]  add3_spe;
  logic [5:0]  add3_j1;

  always_ff @(posedge clk) begin
    add1_data <= ad_data;
    add1_spe <= ad_spe;
    add1_j1 <= ad_j1;
    add1_valid <= ad_valid;
    add1_col <= ad_col;
    add2_data <= add1_data;
    add2_spe <= add1_spe;
    add2_j1 <= add1_j1;
    add3_data <= add2_data;
    add3_spe <= add2_spe;
    add3_j1 <= add2_j1;
  end

  // schedule flags
  logic s2_valid;
  logic s2_col;
  logic s3_valid;
  logic s3_col;
  logic s4_valid;
  logic s4_col;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
      s2_col <= 1'b0;
      s3_valid <= 1'b0;
      s3_col <= 1'b0;
      s4_valid <= 1'b0;
      s4_col <= 1'b0;
      ro_valid <= 1'b0;
      ro_col <= 1'b0;
    end else begin
      s2_valid <= ri_s1_valid;
      s2_col <= ri_s1_col;
      s3_valid <= s2_valid;
      s3_col <= s2_col;
      s4_valid <= s3_valid;
      s4_col <= s3_col;
      ro_valid <= s4_valid;
      ro_col <= s4_col;
    end
  end

  // add alignment check
  logic check_mismatch;
  logic check_last;
  logic column_error;
  logic count_error;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      check_mismatch <= 1'b0;
      check_last <= 1'b0;
    end else begin
      check_mismatch <= ri_sched_locked & ((add1_col ^ ri_s1_col) | (add1_valid ^ ri_s1_valid));
      check_last <= ri_sched_locked & (ri_sched_cyc == 8'd159);
    end
  end

  // A column is judged clean only if it was watched from its cycle 0, so
  // column_error comes out of reset set.
  assign count_error = check_mismatch & (s2_col | ~column_error);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      column_error <= 1'b1;
      ad_aligned <= 1'b0;
      ad_errors <= 16'd0;
    end else begin
      column_error <= check_mismatch | (column_error & ~s2_col);
      ad_aligned <= ~check_mismatch & (ad_aligned | (check_last & ~column_error));
      ad_errors <= ad_errors + 16'(count_error & ~&ad_errors);
    end
  end

  // select slots after a moved column start
  // Selections that the selector decided around the move may not have entered its ring, so
  // select slots stay squelched until ten in-step columns have passed, which hold one full
  // sweep after the ring is back in step.
  logic [3:0] settle_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      settle_count <= 4'd0;
    else if (ri_col_moved)
      settle_count <= 4'd10;
    else if (ri_s1_col && ri_in_step && (settle_count != 4'd0))
      settle_count <= settle_count - 4'd1;
  end

  // configuration of the S1 group
  // The selection and flag of the S2 group come from the selector's ring tail, which holds the
  // head as updated in the S1 cycle.
  logic [1:0] s2_mode [6];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 6; lane++)
      s2_mode[lane] <= cfg_head[21*lane +: 2];
  end

  // source per slot
  logic [5:0] s3_use_ring;
  logic [5:0] s3_use_primary;
  logic [5:0] s3_use_add;
  logic [5:0] s3_use_ais;
  logic       ring_bad;

  assign ring_bad = out_squelch | (settle_count != 4'd0);

  for (genvar lane = 0; lane < 6; lane++) begin : g_source
    logic [1:0] mode;
    logic       select_bad;

    assign mode = init_active ? 2'd0 : s2_mode[lane];
    assign select_bad = ring_bad | (tail_sel_primary[lane] & (~ti_in_step | tail_primary_ais[lane]));

    always_ff @(posedge clk) begin
      s3_use_ring[lane] <= (mode == 2'd0) | ((mode == 2'd1) & ~tail_sel_primary[lane] & ~select_bad);
      s3_use_primary[lane] <= (mode == 2'd1) & tail_sel_primary[lane] & ~select_bad;
      s3_use_add[lane] <= (mode == 2'd2) & ~out_squelch;
      s3_use_ais[lane] <= (mode == 2'd3) | ((mode == 2'd1) & select_bad) | ((mode == 2'd2) & out_squelch);
    end
  end

  // select register
  logic [47:0] s4_data;
  logic [5:0]  s4_spe;
  logic [5:0]  s4_j1;

  for (genvar lane = 0; lane < 6; lane++) begin : g_select
    logic take_add;
    logic fill_ais;

    // ad_aligned already reflects this byte's own add check
    assign take_add = s3_use_add[lane] & ad_aligned;
    assign fill_ais = s3_use_ais[lane] | (s3_use_add[lane] & ~ad_aligned);

    always_ff @(posedge clk) begin
      s4_data[8*lane +: 8] <= ({8{s3_use_ring[lane]}} & s3_data[8*lane +: 8])
                            | ({8{s3_use_primary[lane]}} & prim_data[8*lane +: 8])
                            | ({8{take_add}} & add3_data[8*lane +: 8])
                            | {8{fill_ais}};
      s4_spe[lane] <= (s3_use_ring[lane] & s3_spe[lane])
                    | (s3_use_primary[lane] & prim_spe[lane])
                    | (take_add & add3_spe[lane]);
      s4_j1[lane] <= (s3_use_ring[lane] & s3_j1[lane])
                   | (s3_use_primary[lane] & prim_j1[lane])
                   | (take_add & add3_j1[lane]);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    ro_data <= s4_data;
    ro_spe <= s4_spe;
    ro_j1 <= s4_j1;
  end

endmodule
