module drop_tsi (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic [7:0]   ri_sched_cyc,
  input  logic         ri_sched_locked,
  input  logic         ri_s1_valid,
  input  logic         ri_s1_col,
  input  logic [6:0]   ri_s1_grp,
  input  logic [47:0]  ri_s1_data,
  input  logic [5:0]   ri_s1_spe,
  input  logic [5:0]   ri_s1_j1,
  // only the drop fields are read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [125:0] cfg_head,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         out_squelch,
  output logic [47:0]  to_data,
  output logic         to_valid,
  output logic         to_col,
  output logic [5:0]   to_spe,
  output logic [5:0]   to_j1
);

  // word and entry of the group's first slot
  logic [9:0] group_slot;
  logic [4:0] group_word;
  logic [4:0] group_entry;
  logic       group_closes;

  assign group_slot = 10'(ri_s1_grp) * 10'd6;
  assign group_word = 5'((15'(group_slot) * 15'd41) >> 10);
  assign group_entry = 5'(group_slot - 10'(group_word) * 10'd25);

  // word 30 holds 18 entries and closes with the last valid cycle
  assign group_closes = (ri_s1_valid & (group_entry >= 5'd19)) | (ri_sched_locked & (ri_sched_cyc == 8'd158));

  // write stage
  logic [9:0]  stage_entry [6];
  logic [24:0] stage_start;
  logic [4:0]  stage_word;
  logic        stage_close;
  logic        column_page;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 6; lane++)
      stage_entry[lane] <= {ri_s1_data[8*lane +: 8], ri_s1_spe[lane], ri_s1_j1[lane]};
    stage_start <= ri_s1_valid ? 25'd1 << group_entry : 25'd0;
    stage_word <= group_word;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_close <= 1'b0;
      column_page <= 1'b0;
    end else begin
      stage_close <= group_closes;
      column_page <= column_page ^ ri_s1_col;
    end
  end

  // Lane L of the staged group goes to entry (start + L) mod 25. A lane
  // with L > entry has wrapped into the next word.
  logic [9:0] assembly [25];
  logic [9:0] write_word [25];

  for (genvar entry = 0; entry < 25; entry++) begin : g_entry
    logic [9:0] incoming;
    logic       taken;
    logic       taken_here;

    always_comb begin
      incoming = 10'd0;
      taken = 1'b0;
      taken_here = 1'b0;
      for (int lane = 0; lane < 6; lane++) begin
        incoming = incoming | ({10{stage_start[(entry + 25 - lane) % 25]}} & stage_entry[lane]);
        taken = taken | stage_start[(entry + 25 - lane) % 25];
        if (lane <= entry)
          taken_here = taken_here | stage_start[(entry + 25 - lane) % 25];
      end
    end

    always_ff @(posedge clk) begin
      if (taken)
        assembly[entry] <= incoming;
      if (stage_close)
        write_word[entry] <= taken_here ? incoming : assembly[entry];
    end
  end

  logic [249:0] write_bits;

  always_comb begin
    for (int entry = 0; entry < 25; entry++)
      write_bits[10*entry +: 10] = write_word[entry];
  end

  // read schedule, one column behind the drop fields
  // A group without any drop leaves its macro cycle to the writes. After a moved column
  // start the first three groups have none, which lets the last word of the column before
  // be written ahead of the first read of its page.
  logic [5:0] drop_enables1;
  logic       read_valid1;
  logic       read_valid2;
  logic       read_valid3;
  logic       read_page2;
  logic       read_page3;

  always_ff @(posedge clk) begin
    drop_enables1 <= {cfg_head[107], cfg_head[86], cfg_head[65], cfg_head[44], cfg_head[23], cfg_head[2]};
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
      read_valid3 <= 1'b0;
    end else begin
      read_valid1 <= ri_s1_valid;
      read_valid2 <= read_valid1 && (drop_enables1 != 6'd0);
      read_valid3 <= read_valid2;
    end
  end

  always_ff @(posedge clk) begin
    read_page2 <= ~column_page;
    read_page3 <= read_page2;
  end

  // writes take the cycles that reads leave free
  logic       write_pending;
  logic [5:0] pending_address;
  logic       write_wanted;
  logic       write_next;
  logic [5:0] write_address;

  assign write_wanted = write_pending | stage_close;
  assign write_next = write_wanted & ~read_valid3;
  assign write_address = stage_close ? {column_page, stage_word} : pending_address;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      write_pending <= 1'b0;
    else
      write_pending <= write_wanted & read_valid3;
  end

  always_ff @(posedge clk) begin
    if (stage_close)
      pending_address <= {column_page, stage_word};
  end

  logic memory_we;
  logic memory_page;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      memory_we <= 1'b0;
    else
      memory_we <= write_next;
  end

  always_ff @(posedge clk) begin
    memory_page <= read_valid3 ? read_page3 : write_address[5];
  end

  // squelch, sampled one cycle after the drop fields
  logic [6:2] squelch;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      squelch <= 5'h1f;
    else
      squelch <= {squelch[5:2], out_squelch};
  end

  // lanes
  tsi_lane u_lane0 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .drop_en(cfg_head[2]),
    .drop_src(cfg_head[12:3]),
    .read_next(read_valid3),
    .write_next(write_next),
    .write_index(write_address[4:0]),
    .memory_we(memory_we),
    .memory_page(memory_page),
    .write_word(write_bits),
    .squelch(squelch[6]),
    .to_data(to_data[7:0]),
    .to_spe(to_spe[0]),
    .to_j1(to_j1[0])
  );

  tsi_lane u_lane1 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .drop_en(cfg_head[23]),
    .drop_src(cfg_head[33:24]),
    .read_next(read_valid3),
    .write_next(write_next),
    .write_index(write_address[4:0]),
    .memory_we(memory_we),
    .memory_page(memory_page),
    .write_word(write_bits),
    .squelch(squelch[6]),
    .to_data(to_data[15:8]),
    .to_spe(to_spe[1]),
    .to_j1(to_j1[1])
  );

  tsi_lane u_lane2 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .drop_en(cfg_head[44]),
    .drop_src(cfg_head[54:45]),
    .read_next(read_valid3),
    .write_next(write_next),
    .write_index(write_address[4:0]),
    .memory_we(memory_we),
    .memory_page(memory_page),
    .write_word(write_bits),
    .squelch(squelch[6]),
    .to_data(to_data[23:16]),
    .to_spe(to_spe[2]),
    .to_j1(to_j1[2])
  );

  tsi_lane u_lane3 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .drop_en(cfg_head[65]),
    .drop_src(cfg_head[75:66]),
    .read_next(read_valid3),
    .write_next(write_next),
    .write_index(write_address[4:0]),
    .memory_we(memory_we),
    .memory_page(memory_page),
    .write_word(write_bits),
    .squelch(squelch[6]),
    .to_data(to_data[31:24]),
    .to_spe(to_spe[3]),
    .to_j1(to_j1[3])
  );

  tsi_lane u_lane4 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .drop_en(cfg_head[86]),
    .drop_src(cfg_head[96:87]),
    .read_next(read_valid3),
    .write_next(write_next),
    .write_index(write_address[4:0]),
    .memory_we(memory_we),
    .memory_page(memory_page),
    .write_word(write_bits),
    .squelch(squelch[6]),
    .to_data(to_data[39:32]),
    .to_spe(to_spe[4]),
    .to_j1(to_j1[4])
  );

  tsi_lane u_lane5 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .drop_en(cfg_head[107]),
    .drop_src(cfg_head[117:108]),
    .read_next(read_valid3),
    .write_next(write_next),
    .write_index(write_address[4:0]),
    .memory_we(memory_we),
    .memory_page(memory_page),
    .write_word(write_bits),
    .squelch(squelch[6]),
    .to_data(to_data[47:40]),
    .to_spe(to_spe[5]),
    .to_j1(to_j1[5])
  );

  // tributary-out schedule flags, ring-in's delayed by 7 edges from S1
  logic [6:0] column_delay;
  logic [6:0] valid_delay;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      column_delay <= 7'd0;
      valid_delay <= 7'd0;
    end else begin
      column_delay <= {column_delay[5:0], ri_s1_col};
      valid_delay <= {valid_delay[5:0], ri_s1_valid};
    end
  end

  assign to_col = column_delay[6];
  assign to_valid = valid_delay[6];

endmodule
