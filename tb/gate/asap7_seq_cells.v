// =============================================================================
// asap7_seq_cells.v: two-state sequential cells for Verilator
// =============================================================================

// The kit models of these cells are UDP tables, which Verilator cannot read.
// The names carry the kit's RVT suffix and are renamed to the netlist
// flavours at build time, like the kit's own models.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

// Lockup latches
// verilator lint_off LATCH

module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input      D, CLK;

  always @(CLK or D) if (!CLK) Q = D;
endmodule

module DLLx2_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input      D, CLK;

  always @(CLK or D) if (!CLK) Q = D;
endmodule

module DLLx3_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input      D, CLK;

  always @(CLK or D) if (!CLK) Q = D;
endmodule

module DHLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input      D, CLK;

  always @(CLK or D) if (CLK) Q = D;
endmodule

module DHLx2_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input      D, CLK;

  always @(CLK or D) if (CLK) Q = D;
endmodule

module DHLx3_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input      D, CLK;

  always @(CLK or D) if (CLK) Q = D;
endmodule

// verilator lint_on LATCH
