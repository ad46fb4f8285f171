// ASAP7 cell models for RTL simulation

/* verilator lint_off DECLFILENAME */
module NAND2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = !(A & B);

endmodule
/* verilator lint_on DECLFILENAME */
