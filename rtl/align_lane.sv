module align_lane (
  input  logic clk,
  input  logic core_rst_n,
  input  logic ti_valid,
  input  logic ti_last,
  input  logic [7:0] ti_byte,
  input  logic rd_en,
  input  logic [7:0] rd_addr,
  input  logic [4:0] rd_byte,
  input  logic wr_en,
  input  logic [7:0] wr_addr,
  output logic [7:0] prim_byte
);

  logic in_valid;
  logic in_last;
  logic [7:0] in_byte;
  logic [247:0] staging;
  logic [255:0] holding;
  logic aln_ce;
  logic aln_we;
  logic [7:0] aln_addr;
  logic [255:0] aln_rdata;
  logic [4:0] s1_byte;
  logic [4:0] s2_byte;

  // tributary-in byte
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= ti_valid;
      in_last <= ti_last;
    end
  end

  always_ff @(posedge clk) begin
    in_byte <= ti_byte;
  end

  // write staging
  always_ff @(posedge clk) begin
    if (in_valid)
      staging <= {in_byte, staging[247:8]};
  end

  always_ff @(posedge clk) begin
    if (in_last)
      holding <= {in_byte, staging};
  end

  // buffer port
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      aln_ce <= 1'b0;
      aln_we <= 1'b0;
    end else begin
      aln_ce <= rd_en || wr_en;
      aln_we <= wr_en;
    end
  end

  always_ff @(posedge clk) begin
    aln_addr <= rd_en ? rd_addr : wr_addr;
    s1_byte <= rd_byte;
    s2_byte <= s1_byte;
  end

  sram_256x256 u_aln (
    .clk(clk),
    .ce(aln_ce),
    .we(aln_we),
    .addr(aln_addr),
    .wdata(holding),
    .rdata(aln_rdata)
  );

  // byte select
  always_ff @(posedge clk) begin
    prim_byte <= aln_rdata[8 * s2_byte +: 8];
  end

  // delay_align issues a write only in a cycle without a read
  assert property (@(posedge clk) disable iff (!core_rst_n) !(rd_en && wr_en));

endmodule
