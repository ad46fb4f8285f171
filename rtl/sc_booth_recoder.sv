// Radix-4 Booth recoder

module sc_booth_recoder #(
  parameter int TERMS = 1,
  parameter int B_W   = 11
) (
  input  logic [TERMS-1:0][B_W-1:0]              b,
  output logic [TERMS-1:0][(B_W + 1) / 2 - 1:0][2:0] digits
);

  localparam int DIGITS = (B_W + 1) / 2;

  // code each digit as {minus, two, one}
  always_comb begin
    logic [2*DIGITS:0] bits;
    logic [2:0]        code;
    for (int term = 0; term < TERMS; term++) begin
      bits = {{(2 * DIGITS - B_W){b[term][B_W-1]}}, b[term], 1'b0};
      for (int digit = 0; digit < DIGITS; digit++) begin
        code                     = bits[2*digit +: 3];
        digits[term][digit][0]   = code[1] ^ code[0];
        digits[term][digit][1]   = (code == 3'b011) | (code == 3'b100);
        digits[term][digit][2]   = code[2];
      end
    end
  end

endmodule
