// Two-input clock mux

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic enable0,
  input  logic enable1,
  output logic clk_out
);

  logic gated0_n;
  logic gated1_n;

  // Every clock edge passes one rising and one falling NAND2x2 output, so the rise and fall delays of
  // the mux match. The cells are instantiated and kept to stop synthesis from remapping them to AO22.

  // gate each input with its enable
  (* keep *)
  NAND2x2_ASAP7_75t_R u_gate0 (
    .A (clk0),
    .B (enable0),
    .Y (gated0_n)
  );

  (* keep *)
  NAND2x2_ASAP7_75t_R u_gate1 (
    .A (clk1),
    .B (enable1),
    .Y (gated1_n)
  );

  // merge the gated clocks
  (* keep *)
  NAND2x2_ASAP7_75t_R u_merge (
    .A (gated0_n),
    .B (gated1_n),
    .Y (clk_out)
  );

endmodule
