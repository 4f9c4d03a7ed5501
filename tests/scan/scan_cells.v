// The PDK's models build these cells from table primitives, through which a scan chain races in
// one edge under Verilator, so the sequential cells of the netlist are modelled here instead.

`define SCAN_FLOP(name) \
  module name (output reg QN, input D, input SE, input SI, input CLK); \
    always @(posedge CLK) \
      QN <= ~(SE ? SI : D); \
  endmodule

`define RESET_FLOP(name) \
  module name (output reg QN, input D, input RESETN, input SETN, input CLK); \
    always @(posedge CLK or negedge RESETN or negedge SETN) \
      if (!RESETN) \
        QN <= 1'b1; \
      else if (!SETN) \
        QN <= 1'b0; \
      else \
        QN <= ~D; \
  endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_R)
`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_SL)
