// Reset synchronizer

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [STAGES-1:0] chain_q;

  // assert at once, release on the clock
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      chain_q <= '0;
    end else begin
      chain_q <= {chain_q[STAGES-2:0], 1'b1};
    end
  end

  // Scan owns every synchronous reset in test mode, so the synchronized reset is held released there.
  assign rst_n = test_mode | chain_q[STAGES-1];

endmodule
