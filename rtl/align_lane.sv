module align_lane (
  input  logic clk,
  input  logic core_rst_n,
  input  logic ti_valid,
  input  logic [4:0] ti_index,
  input  logic [7:0] ti_byte,
  input  logic rd_en,
  input  logic [7:0] rd_addr,
  input  logic [4:0] rd_byte,
  input  logic wr_en,
  input  logic [7:0] wr_addr,
  output logic [7:0] prim_byte
);

  logic in_valid;
  logic [4:0] in_index;
  logic [7:0] in_byte;
  logic [255:0] staging;
  logic [31:0] holding;
  logic aln_ce;
  logic aln_we;
  logic [7:0] aln_addr;
  logic [255:0] aln_rdata;
  logic [4:0] s1_byte;
  logic [4:0] s2_byte;

  // tributary-in byte
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= ti_valid;
  end

  always_ff @(posedge clk) begin
    in_index <= ti_index;
    in_byte <= ti_byte;
  end

  // write staging
  always_ff @(posedge clk) begin
    for (int position = 0; position < 32; position++) begin
      if (in_valid && in_index == 5'(position))
        staging[8 * position +: 8] <= in_byte;
    end
  end

  // Bytes 0 to 3 of the next word can arrive before the latest write of a full word, when a
  // column starts in the idle cycle after it, so they are held. Byte 4 comes after that edge.
  always_ff @(posedge clk) begin
    if (in_valid && in_index == 5'd31)
      holding <= staging[31:0];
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
    .wdata({staging[255:32], holding}),
    .rdata(aln_rdata)
  );

  // byte select
  always_ff @(posedge clk) begin
    prim_byte <= aln_rdata[8 * s2_byte +: 8];
  end

  // delay_align issues a write only in a cycle without a read
  assert property (@(posedge clk) disable iff (!core_rst_n) !(rd_en && wr_en));

endmodule
