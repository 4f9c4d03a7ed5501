module init_control (
  input  logic clk,
  input  logic core_rst_n,
  input  logic ri_s1_col,
  output logic init_active,
  output logic init_done,
  output logic out_squelch
);

  logic [7:0] init_count;
  logic       first_column_seen;

  // init_active resets high, so it is also high while the core is in reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_count <= 8'd0;
      init_active <= 1'b1;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_count <= init_count + 8'd1;
      if (init_count == 8'd255) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // squelch until the second column start after initialization
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      first_column_seen <= 1'b0;
      out_squelch <= 1'b1;
    end else if (!init_active && ri_s1_col) begin
      first_column_seen <= 1'b1;
      if (first_column_seen)
        out_squelch <= 1'b0;
    end
  end

endmodule
