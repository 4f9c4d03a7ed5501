module tsi_lane (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         drop_en,
  input  logic [9:0]   drop_src,
  input  logic         read_next,
  input  logic         write_next,
  input  logic [4:0]   write_index,
  input  logic         memory_we,
  input  logic         memory_page,
  input  logic [249:0] write_word,
  input  logic         squelch,
  output logic [7:0]   to_data,
  output logic         to_spe,
  output logic         to_j1
);

  // drop fields of the slot
  logic       enable1;
  logic [9:0] source1;

  always_ff @(posedge clk) begin
    enable1 <= drop_en;
    source1 <= drop_src;
  end

  // word index, source * 41 / 1024 equals source / 25 below 768
  logic        enable2;
  logic [4:0]  word2;
  logic [4:0]  source2_low;

  always_ff @(posedge clk) begin
    enable2 <= enable1 & ~&source1[9:8];
    word2 <= 5'((15'(source1) * 15'd41) >> 10);
    source2_low <= source1[4:0];
  end

  // entry index, only the low five bits of source - 25 * word are needed
  logic       enable3;
  logic [4:0] word3;
  logic [4:0] entry3;

  always_ff @(posedge clk) begin
    enable3 <= enable2;
    word3 <= word2;
    entry3 <= source2_low - 5'(word2 * 5'd25);
  end

  // macro inputs, write enable and page bit are shared by the lanes
  logic       memory_ce;
  logic [4:0] memory_word;
  logic       enable4;
  logic [4:0] entry4;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      memory_ce <= 1'b0;
    else
      memory_ce <= (read_next & enable3) | write_next;
  end

  always_ff @(posedge clk) begin
    memory_word <= read_next ? word3 : write_index;
    enable4 <= enable3;
    entry4 <= entry3;
  end

  logic [255:0] read_word;

  sram_64x256 u_tsi (
    .clk(clk),
    .ce(memory_ce),
    .we(memory_we),
    .addr({memory_page, memory_word}),
    .wdata({6'd0, write_word}),
    .rdata(read_word)
  );

  // entry select
  logic        enable5;
  logic [4:0]  entry5;
  logic [24:0] pick5;
  logic [9:0]  picked;
  logic [9:0]  entry6;

  always_ff @(posedge clk) begin
    enable5 <= enable4;
    entry5 <= entry4;
  end

  // The decode runs while the macro output settles. A disabled slot has no
  // pick bit set, so it reads as 8'h00 with no marks.
  assign pick5 = enable5 ? 25'd1 << entry5 : 25'd0;

  always_comb begin
    picked = 10'd0;
    for (int entry = 0; entry < 25; entry++)
      picked = picked | ({10{pick5[entry]}} & read_word[10*entry +: 10]);
  end

  always_ff @(posedge clk) begin
    entry6 <= picked;
  end

  // output register
  always_ff @(posedge clk) begin
    to_data <= entry6[9:2] | {8{squelch}};
    to_spe <= entry6[1] & ~squelch;
    to_j1 <= entry6[0] & ~squelch;
  end

endmodule
