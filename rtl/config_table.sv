module config_table (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         init_active,
  input  logic [7:0]   ri_sched_cyc,
  input  logic         ri_sched_locked,
  input  logic         ri_s1_col,
  output logic [125:0] cfg_head,
  output logic         cfg_replaced,
  input  logic         page_req,
  input  logic         page_sel,
  output logic         active_page,
  output logic         copy_busy,
  input  logic         tbl_req,
  input  logic         tbl_we,
  input  logic         tbl_active,
  input  logic [9:0]   tbl_addr,
  input  logic [20:0]  tbl_wdata,
  output logic         tbl_ack,
  output logic [20:0]  tbl_rdata
);

  typedef enum logic [2:0] {
    OP_IDLE,
    OP_DIVIDE,
    OP_READ,
    OP_FETCH,
    OP_CAPTURE,
    OP_WRITE,
    OP_ACK
  } op_state_t;

  op_state_t op_state;

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [125:0] stage_word;
  logic [127:0] ram_rdata;

  sram_256x128 u_cfg (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata({2'b00, stage_word}),
    .rdata(ram_rdata)
  );

  // read-ahead position
  // ahead_phase and ahead_group name the S1 cycle three cycles on: its place in the
  // five-cycle pattern (4 is the idle cycle) and its slot group, or the next group
  // when idle. A schedule restart at cycle 0 reloads them.
  logic [2:0] ahead_phase;
  logic [6:0] ahead_group;
  logic [2:0] read_phase;
  logic [6:0] read_group;
  logic       schedule_restart;
  logic       schedule_was_locked;

  assign schedule_restart = ri_sched_cyc == 8'd0;
  assign read_phase = schedule_restart ? 3'd3 : ahead_phase;
  assign read_group = schedule_restart ? 7'd3 : ahead_group;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ahead_phase <= 3'd0;
      ahead_group <= 7'd0;
    end else if (read_phase == 3'd4) begin
      ahead_phase <= 3'd0;
    end else begin
      ahead_phase <= read_phase + 3'd1;
      ahead_group <= read_group + 7'd1;
    end
  end

  // The schedule counter runs free before the lock, so the position can match the first
  // locking column start by chance. That start is never taken as predicted.
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      schedule_was_locked <= 1'b0;
    else
      schedule_was_locked <= ri_sched_locked;
  end

  logic traffic_read;
  logic traffic_issue;
  logic slot_free;
  logic column_turn;
  logic restart_unpredicted;
  logic op_force;

  assign traffic_read = ri_sched_locked && read_phase != 3'd4;
  assign traffic_issue = traffic_read && !op_force;
  assign slot_free = !init_active && (!traffic_read || op_force);
  assign column_turn = ri_sched_locked && read_phase == 3'd4 && read_group == 7'd0;
  assign restart_unpredicted = ri_sched_locked && schedule_restart && (!schedule_was_locked || ahead_phase != 3'd3 || ahead_group != 7'd3);

  // page swap
  // A column start that the read-ahead did not predict also ends a pending swap, so that
  // column starts which keep moving cannot hold it. The read of that cycle bypasses the
  // read page register. Without a locked schedule no traffic reads CFG, and the swap is
  // made at once.
  logic read_page;
  logic swap_pending;
  logic swap_page;
  logic swap_now;
  logic swap_at_restart;
  logic traffic_page;
  logic copy_running;
  logic copy_last;

  assign swap_now = swap_pending && !page_req && (column_turn || restart_unpredicted || !ri_sched_locked);
  assign swap_at_restart = swap_now && restart_unpredicted;
  assign traffic_page = swap_at_restart ? swap_page : read_page;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_page <= 1'b0;
      swap_pending <= 1'b0;
      swap_page <= 1'b0;
      copy_running <= 1'b0;
    end else begin
      if (page_req) begin
        swap_pending <= 1'b1;
        swap_page <= page_sel;
      end else if (swap_now) begin
        swap_pending <= 1'b0;
        read_page <= swap_page;
        copy_running <= 1'b1;
      end
      if (copy_last)
        copy_running <= 1'b0;
    end
  end

  assign copy_busy = swap_pending || copy_running;

  // the page in use as seen in S1
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      active_page <= 1'b0;
    else if (swap_now && !ri_sched_locked)
      active_page <= swap_page;
    else if (ri_s1_col)
      active_page <= traffic_page;
  end

  // copy and port accesses
  logic       op_copy;
  logic [6:0] op_word;
  logic [9:0] op_rem;
  logic [2:0] op_step;
  logic [9:0] op_divisor;
  logic       op_page;
  logic       op_read_issue;
  logic       op_write_issue;

  assign op_divisor = 10'd6 << op_step;
  assign op_read_issue = op_state == OP_READ && slot_free;
  assign op_write_issue = op_state == OP_WRITE && slot_free;
  assign copy_last = op_copy && op_write_issue && op_word == 7'd127;

  // A regular schedule leaves an idle cycle within six. After seven busy cycles the access
  // takes the eighth, so that a ring-in column start in every cycle cannot starve it.
  logic       op_waiting;
  logic [2:0] op_wait;

  assign op_waiting = op_state == OP_READ || op_state == OP_WRITE;
  assign op_force = op_waiting && op_wait == 3'd7;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      op_wait <= 3'd0;
    else if (op_waiting && !slot_free)
      op_wait <= op_wait + 3'd1;
    else
      op_wait <= 3'd0;
  end

  // the copy reads the active page and writes the shadow; the port uses one page
  always_comb begin
    if (op_copy)
      op_page = read_page ^ (op_state == OP_WRITE);
    else
      op_page = read_page ^ !tbl_active;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      op_state <= OP_IDLE;
      op_copy <= 1'b0;
      op_word <= 7'd0;
      op_rem <= 10'd0;
      op_step <= 3'd0;
    end else begin
      case (op_state)
        OP_IDLE: begin
          if (copy_running) begin
            op_copy <= 1'b1;
            op_word <= 7'd0;
            op_state <= OP_READ;
          end else if (tbl_req && !swap_pending) begin
            op_copy <= 1'b0;
            op_word <= 7'd0;
            op_rem <= tbl_addr;
            op_step <= 3'd6;
            op_state <= OP_DIVIDE;
          end
        end
        // slot to word and lane, one quotient bit a cycle
        OP_DIVIDE: begin
          if (op_rem >= op_divisor) begin
            op_rem <= op_rem - op_divisor;
            op_word <= {op_word[5:0], 1'b1};
          end else begin
            op_word <= {op_word[5:0], 1'b0};
          end
          op_step <= op_step - 3'd1;
          if (op_step == 3'd0)
            op_state <= OP_READ;
        end
        OP_READ: begin
          if (slot_free)
            op_state <= OP_FETCH;
        end
        OP_FETCH: begin
          op_state <= OP_CAPTURE;
        end
        OP_CAPTURE: begin
          if (op_copy || tbl_we)
            op_state <= OP_WRITE;
          else
            op_state <= OP_ACK;
        end
        OP_WRITE: begin
          if (slot_free) begin
            if (!op_copy)
              op_state <= OP_ACK;
            else if (op_word == 7'd127)
              op_state <= OP_IDLE;
            else begin
              op_word <= op_word + 7'd1;
              op_state <= OP_READ;
            end
          end
        end
        OP_ACK: begin
          op_state <= OP_IDLE;
        end
        default: op_state <= OP_IDLE;
      endcase
    end
  end

  assign tbl_ack = op_state == OP_ACK;

  // macro inputs, one cycle ahead of the access
  // The sweep address starts from 255 so that the first initialization cycle writes word 0.
  logic traffic_pending;
  logic traffic_landing;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= 8'hFF;
      traffic_pending <= 1'b0;
      traffic_landing <= 1'b0;
    end else begin
      traffic_pending <= !init_active && traffic_issue;
      traffic_landing <= traffic_pending;
      if (init_active) begin
        ram_ce <= 1'b1;
        ram_we <= 1'b1;
        ram_addr <= ram_addr + 8'd1;
      end else if (traffic_issue) begin
        ram_ce <= 1'b1;
        ram_we <= 1'b0;
        ram_addr <= {traffic_page, read_group};
      end else if (op_read_issue || op_write_issue) begin
        ram_ce <= 1'b1;
        ram_we <= op_write_issue;
        ram_addr <= {op_page, op_word};
      end else begin
        ram_ce <= 1'b0;
        ram_we <= 1'b0;
      end
    end
  end

  // head word
  logic [125:0] head_word;

  always_ff @(posedge clk) begin
    if (init_active)
      head_word <= 126'd0;
    else if (traffic_landing)
      head_word <= ram_rdata[125:0];
  end

  // A column start that the read-ahead did not predict leaves three head words read for the
  // old schedule. Those groups are given mode 3 (AIS-P, no drop) for that pass rather than
  // another group's configuration, and so is a group whose read a forced access took.
  logic [1:0] stale_heads;
  logic [2:0] dropped_reads;
  logic       head_stale;

  assign head_stale = restart_unpredicted || stale_heads != 2'd0 || dropped_reads[2];

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      dropped_reads <= 3'd0;
    else
      dropped_reads <= {dropped_reads[1:0], !init_active && traffic_read && op_force};
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      stale_heads <= 2'd0;
    else if (restart_unpredicted)
      stale_heads <= 2'd2;
    else if (stale_heads != 2'd0)
      stale_heads <= stale_heads - 2'd1;
  end

  assign cfg_head = head_stale && !init_active ? {6{21'd3}} : head_word;

  // the substitute serves ring-out and the drop alone, so the selector does not take its command
  assign cfg_replaced = head_stale && !init_active;

  // staging word: zeros for the sweep, the copied word, or the word with the port's slot merged
  logic [2:0] op_lane;

  assign op_lane = op_rem[2:0];

  always_ff @(posedge clk) begin
    if (init_active) begin
      stage_word <= 126'd0;
    end else if (op_state == OP_CAPTURE) begin
      for (int lane = 0; lane < 6; lane++) begin
        if (!op_copy && op_lane == lane[2:0])
          stage_word[21 * lane +: 21] <= tbl_wdata;
        else
          stage_word[21 * lane +: 21] <= ram_rdata[21 * lane +: 21];
      end
    end
  end

  logic [20:0] lane_field;

  always_comb begin
    case (op_lane)
      3'd0: lane_field = ram_rdata[20:0];
      3'd1: lane_field = ram_rdata[41:21];
      3'd2: lane_field = ram_rdata[62:42];
      3'd3: lane_field = ram_rdata[83:63];
      3'd4: lane_field = ram_rdata[104:84];
      default: lane_field = ram_rdata[125:105];
    endcase
  end

  always_ff @(posedge clk) begin
    if (op_state == OP_CAPTURE && !op_copy)
      tbl_rdata <= lane_field;
  end

endmodule
