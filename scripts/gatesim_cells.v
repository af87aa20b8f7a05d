// ============================================================================
// gatesim_cells.v : ASAP7 sequential cells for Verilator
// ============================================================================

// The kit's sequential models are built on UDP tables, which Verilator does
// not read. These follow the cells' Liberty functions, with no delay, and are
// stamped out for the R, L and SL flavours.

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Flip-flops
// ----------------------------------------------------------------------------

`define GATESIM_DFF_QN(name, edge_clock) \
module name (QN, D, CLK); \
  output reg QN; \
  input      D, CLK; \
  always @(edge_clock CLK) QN <= ~D; \
endmodule

`define GATESIM_DFF_Q(name, edge_clock) \
module name (Q, D, CLK); \
  output reg Q; \
  input      D, CLK; \
  always @(edge_clock CLK) Q <= D; \
endmodule

`define GATESIM_SDF(name, edge_clock) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input      D, SE, SI, CLK; \
  always @(edge_clock CLK) QN <= SE ? ~SI : ~D; \
endmodule

// SETN wins when both are low, as the Liberty clear_preset_var1 gives.
`define GATESIM_DFF_ASYNC(name) \
module name (QN, D, RESETN, SETN, CLK); \
  output reg QN; \
  input      D, RESETN, SETN, CLK; \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!SETN) QN <= 1'b0; \
    else if (!RESETN) QN <= 1'b1; \
    else QN <= ~D; \
endmodule

// ----------------------------------------------------------------------------
// Latches and clock gates
// ----------------------------------------------------------------------------

`define GATESIM_LATCH(name, open_level) \
module name (Q, D, CLK); \
  output reg Q; \
  input      D, CLK; \
  always_latch if (CLK == open_level) Q = D; \
endmodule

`define GATESIM_ICG(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input  ENA, SE, CLK; \
  reg    enable_held; \
  always_latch if (!CLK) enable_held = ENA | SE; \
  assign GCLK = CLK & enable_held; \
endmodule

// ----------------------------------------------------------------------------
// Every cell in every flavour
// ----------------------------------------------------------------------------

`define GATESIM_FLAVOUR(flavour) \
`GATESIM_DFF_ASYNC(DFFASRHQNx1_ASAP7_75t_``flavour) \
`GATESIM_DFF_QN(DFFHQNx1_ASAP7_75t_``flavour, posedge) \
`GATESIM_DFF_QN(DFFHQNx2_ASAP7_75t_``flavour, posedge) \
`GATESIM_DFF_QN(DFFHQNx3_ASAP7_75t_``flavour, posedge) \
`GATESIM_DFF_Q(DFFHQx4_ASAP7_75t_``flavour, posedge) \
`GATESIM_DFF_QN(DFFLQNx1_ASAP7_75t_``flavour, negedge) \
`GATESIM_DFF_QN(DFFLQNx2_ASAP7_75t_``flavour, negedge) \
`GATESIM_DFF_QN(DFFLQNx3_ASAP7_75t_``flavour, negedge) \
`GATESIM_DFF_Q(DFFLQx4_ASAP7_75t_``flavour, negedge) \
`GATESIM_LATCH(DHLx1_ASAP7_75t_``flavour, 1'b1) \
`GATESIM_LATCH(DHLx2_ASAP7_75t_``flavour, 1'b1) \
`GATESIM_LATCH(DHLx3_ASAP7_75t_``flavour, 1'b1) \
`GATESIM_LATCH(DLLx1_ASAP7_75t_``flavour, 1'b0) \
`GATESIM_LATCH(DLLx2_ASAP7_75t_``flavour, 1'b0) \
`GATESIM_LATCH(DLLx3_ASAP7_75t_``flavour, 1'b0) \
`GATESIM_ICG(ICGx1_ASAP7_75t_``flavour) \
`GATESIM_ICG(ICGx2_ASAP7_75t_``flavour) \
`GATESIM_ICG(ICGx2p67DC_ASAP7_75t_``flavour) \
`GATESIM_ICG(ICGx3_ASAP7_75t_``flavour) \
`GATESIM_ICG(ICGx4DC_ASAP7_75t_``flavour) \
`GATESIM_ICG(ICGx4_ASAP7_75t_``flavour) \
`GATESIM_ICG(ICGx5_ASAP7_75t_``flavour) \
`GATESIM_ICG(ICGx5p33DC_ASAP7_75t_``flavour) \
`GATESIM_ICG(ICGx6p67DC_ASAP7_75t_``flavour) \
`GATESIM_ICG(ICGx8DC_ASAP7_75t_``flavour) \
`GATESIM_SDF(SDFHx1_ASAP7_75t_``flavour, posedge) \
`GATESIM_SDF(SDFHx2_ASAP7_75t_``flavour, posedge) \
`GATESIM_SDF(SDFHx3_ASAP7_75t_``flavour, posedge) \
`GATESIM_SDF(SDFHx4_ASAP7_75t_``flavour, posedge) \
`GATESIM_SDF(SDFLx1_ASAP7_75t_``flavour, negedge) \
`GATESIM_SDF(SDFLx2_ASAP7_75t_``flavour, negedge) \
`GATESIM_SDF(SDFLx3_ASAP7_75t_``flavour, negedge) \
`GATESIM_SDF(SDFLx4_ASAP7_75t_``flavour, negedge)

`GATESIM_FLAVOUR(R)
`GATESIM_FLAVOUR(L)
`GATESIM_FLAVOUR(SL)
