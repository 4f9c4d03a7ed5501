module register_bridge (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        rp_rst_n,
  input  logic        req_q,
  input  logic        we_q,
  input  logic [11:0] addr_q,
  input  logic [31:0] wdata_q,
  output logic        done,
  output logic [31:0] result,
  input  logic        init_done,
  input  logic        copy_busy,
  input  logic        ri_locked,
  input  logic        ti_locked,
  input  logic        ad_aligned,
  input  logic        ri_in_step,
  input  logic        ti_in_step,
  input  logic        active_page,
  input  logic [15:0] ri_errors,
  input  logic [15:0] ti_errors,
  input  logic [15:0] ad_errors,
  output logic [3:0]  b3_threshold,
  output logic [2:0]  persist,
  output logic [3:0]  holdoff,
  output logic [5:0]  wtr,
  output logic [7:0]  tick,
  output logic        page_req,
  output logic        page_sel,
  output logic        cfg_tbl_req,
  output logic        cfg_tbl_we,
  output logic        cfg_tbl_active,
  output logic [9:0]  cfg_tbl_addr,
  output logic [20:0] cfg_tbl_wdata,
  input  logic        cfg_tbl_ack,
  input  logic [20:0] cfg_tbl_rdata,
  output logic        sel_tbl_req,
  output logic [9:0]  sel_tbl_addr,
  input  logic        sel_tbl_ack,
  input  logic [20:0] sel_tbl_rdata,
  output logic        aln_tbl_req,
  output logic [9:0]  aln_tbl_addr,
  input  logic        aln_tbl_ack,
  input  logic [20:0] aln_tbl_rdata
);

  typedef enum logic [2:0] {
    BRIDGE_IDLE,
    BRIDGE_GUARD,
    BRIDGE_EXECUTE,
    BRIDGE_TABLE,
    BRIDGE_DONE
  } bridge_state_t;

  bridge_state_t state;

  logic        req_sync;
  logic        port_rst_sync_n;
  logic        port_in_reset;
  logic [1:0]  guard_count;
  logic        abandon;
  logic        cmd_we;
  logic [11:0] cmd_addr;
  logic [20:0] cmd_wdata;

  logic [2:0]  persist_reg;
  logic [3:0]  holdoff_reg;
  logic [5:0]  wtr_reg;
  logic [7:0]  tick_reg;
  logic [3:0]  b3_threshold_reg;

  // crossings from the register port
  sync_2ff u_req_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(req_q),
    .q(req_sync)
  );

  reset_sync u_port_reset_sync (
    .clk(clk),
    .rst_n_in(rp_rst_n),
    .rst_n_out(port_rst_sync_n)
  );

  // the synchronizer output falls asynchronously, so it is registered once before the state machine uses it
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      port_in_reset <= 1'b1;
    else
      port_in_reset <= !port_rst_sync_n;
  end

  // address decode
  logic region_cfg_shadow;
  logic region_cfg_active;
  logic region_sel;
  logic region_align;
  logic slot_in_range;
  logic region_globals;
  logic table_access;

  assign slot_in_range = cmd_addr[9:8] != 2'b11;
  assign region_cfg_shadow = cmd_addr[11:10] == 2'b00 && slot_in_range;
  assign region_cfg_active = cmd_addr[11:10] == 2'b01 && slot_in_range;
  assign region_sel = cmd_addr[11:10] == 2'b10 && slot_in_range;
  assign region_align = cmd_addr[11:10] == 2'b11 && slot_in_range;
  assign region_globals = cmd_addr[11:8] == 4'hF && cmd_addr[7:4] == 4'h0;
  // writes to the read-only tables are ignored without a table request
  logic cfg_access;
  logic sel_access;
  logic align_access;

  assign cfg_access = region_cfg_shadow || (region_cfg_active && !cmd_we);
  assign sel_access = region_sel && !cmd_we;
  assign align_access = region_align && !cmd_we;
  assign table_access = cfg_access || sel_access || align_access;

  // global register reads
  logic [31:0] global_rdata;

  always_comb begin
    global_rdata = 32'd0;
    if (region_globals) begin
      case (cmd_addr[3:0])
        4'h0: global_rdata = {31'd0, active_page};
        4'h1: global_rdata = {24'd0, active_page, ti_in_step, ri_in_step, ad_aligned, ti_locked, ri_locked, copy_busy, init_done};
        4'h2: global_rdata = {16'd0, ri_errors};
        4'h3: global_rdata = {16'd0, ti_errors};
        4'h4: global_rdata = {16'd0, ad_errors};
        4'h8: global_rdata = {29'd0, persist_reg};
        4'h9: global_rdata = {28'd0, holdoff_reg};
        4'hA: global_rdata = {26'd0, wtr_reg};
        4'hB: global_rdata = {24'd0, tick_reg};
        4'hC: global_rdata = {28'd0, b3_threshold_reg};
        default: global_rdata = 32'd0;
      endcase
    end
  end

  logic control_write;
  logic global_write;

  assign control_write = region_globals && cmd_we && cmd_addr[3:0] == 4'h0;
  assign global_write = state == BRIDGE_EXECUTE && region_globals && cmd_we;

  // a swap request waits for the copy of the last swap, so that the page compared is the page in use
  logic execute_stall;

  assign execute_stall = control_write && copy_busy;

  logic request_start;

  assign request_start = state == BRIDGE_IDLE && req_sync && init_done && !port_in_reset;

  // handshake sequence
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= BRIDGE_IDLE;
      guard_count <= 2'd0;
      abandon <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        BRIDGE_IDLE: begin
          abandon <= 1'b0;
          guard_count <= 2'd0;
          if (request_start)
            state <= BRIDGE_GUARD;
        end
        BRIDGE_GUARD: begin
          guard_count <= guard_count + 2'd1;
          if (guard_count == 2'd3) begin
            if (req_sync && !port_in_reset)
              state <= BRIDGE_EXECUTE;
            else
              state <= BRIDGE_IDLE;
          end
        end
        BRIDGE_EXECUTE: begin
          if (port_in_reset)
            abandon <= 1'b1;
          if (table_access)
            state <= BRIDGE_TABLE;
          else if (!execute_stall)
            state <= BRIDGE_DONE;
        end
        BRIDGE_TABLE: begin
          if (port_in_reset)
            abandon <= 1'b1;
          if (cfg_tbl_ack || sel_tbl_ack || aln_tbl_ack)
            state <= BRIDGE_DONE;
        end
        BRIDGE_DONE: begin
          // an access that saw the port's reset completes here without an acknowledge
          if (abandon || port_in_reset || !req_sync) begin
            done <= 1'b0;
            state <= BRIDGE_IDLE;
          end else begin
            done <= 1'b1;
          end
        end
        default: state <= BRIDGE_IDLE;
      endcase
    end
  end

  // command fields, held by the port while its request is high
  always_ff @(posedge clk) begin
    if (request_start) begin
      cmd_we <= we_q;
      cmd_addr <= addr_q;
      cmd_wdata <= wdata_q[20:0];
    end
  end

  // table requests, dropped in the cycle after the acknowledge
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_tbl_req <= 1'b0;
      sel_tbl_req <= 1'b0;
      aln_tbl_req <= 1'b0;
    end else if (state == BRIDGE_EXECUTE) begin
      cfg_tbl_req <= cfg_access;
      sel_tbl_req <= sel_access;
      aln_tbl_req <= align_access;
    end else if (cfg_tbl_ack || sel_tbl_ack || aln_tbl_ack) begin
      cfg_tbl_req <= 1'b0;
      sel_tbl_req <= 1'b0;
      aln_tbl_req <= 1'b0;
    end
  end

  assign cfg_tbl_we = cmd_we && region_cfg_shadow;
  assign cfg_tbl_active = region_cfg_active;
  assign cfg_tbl_addr = cmd_addr[9:0];
  assign cfg_tbl_wdata = cmd_wdata[20:0];
  assign sel_tbl_addr = cmd_addr[9:0];
  assign aln_tbl_addr = cmd_addr[9:0];

  // result, held while done is high
  always_ff @(posedge clk) begin
    if (state == BRIDGE_EXECUTE) begin
      if (cmd_we)
        result <= 32'd0;
      else
        result <= global_rdata;
    end else if (state == BRIDGE_TABLE) begin
      if (cfg_tbl_ack)
        result <= cmd_we ? 32'd0 : {11'd0, cfg_tbl_rdata};
      else if (sel_tbl_ack)
        result <= {11'd0, sel_tbl_rdata};
      else if (aln_tbl_ack)
        result <= {11'd0, aln_tbl_rdata};
    end
  end

  // global registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      persist_reg <= 3'd3;
      holdoff_reg <= 4'd2;
      wtr_reg <= 6'd5;
      tick_reg <= 8'd8;
      b3_threshold_reg <= 4'd1;
    end else if (global_write) begin
      case (cmd_addr[3:0])
        4'h8: persist_reg <= cmd_wdata[2:0];
        4'h9: holdoff_reg <= cmd_wdata[3:0];
        4'hA: wtr_reg <= cmd_wdata[5:0];
        4'hB: tick_reg <= cmd_wdata[7:0];
        4'hC: b3_threshold_reg <= cmd_wdata[3:0];
        default: ;
      endcase
    end
  end

  // page swap request
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      page_req <= 1'b0;
      page_sel <= 1'b0;
    end else begin
      page_req <= global_write && control_write && !execute_stall && cmd_wdata[0] != active_page;
      if (global_write && control_write && !execute_stall)
        page_sel <= cmd_wdata[0];
    end
  end

  // settings; a zero tick or threshold acts as one
  assign persist = persist_reg;
  assign holdoff = holdoff_reg;
  assign wtr = wtr_reg;
  assign tick = tick_reg == 8'd0 ? 8'd1 : tick_reg;
  assign b3_threshold = b3_threshold_reg == 4'd0 ? 4'd1 : b3_threshold_reg;

endmodule
