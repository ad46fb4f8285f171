// Signed sum of products

// Each product is built from radix-4 Booth digits of its b operand, and every partial product of every
// term goes into one carry-save tree, so the sum costs a single carry-propagate adder at the end. The
// caller sizes SUM_W so that the sum cannot overflow, because the tree works modulo 2^SUM_W. The
// correction row counts the negation bits of the last digits from bit B_W - 1 upwards, below the
// constant, so A_W must be at least B_W - 1 plus the width of that count (TERMS + 1 values). With
// CARRY_SAVE the module leaves out the final adder and returns the two rows as {carry, sum}, so a caller
// with slack in the next stage can add them there.
module sc_multiplier #(
  parameter int TERMS      = 1,
  parameter int A_W        = 12,
  parameter int B_W        = 11,
  parameter int SUM_W      = A_W + B_W,
  parameter bit RECODED    = 1'b0,
  parameter bit CARRY_SAVE = 1'b0
) (
  input  logic [TERMS-1:0][A_W-1:0]                                  a,
  input  logic [TERMS-1:0][(RECODED ? 3 * ((B_W + 1) / 2) : B_W)-1:0] b,
  input  logic [TERMS-1:0]                                           negate,
  output logic signed [(CARRY_SAVE ? 2 : 1)*SUM_W-1:0]              sum
);

  localparam int DIGITS = (B_W + 1) / 2;
  localparam int ROWS   = TERMS * DIGITS + 1;

  logic [TERMS-1:0][DIGITS-1:0][2:0] digits;
  logic [SUM_W-1:0]                  rows [ROWS];
  logic [SUM_W-1:0]                  sum_row;
  logic [SUM_W-1:0]                  carry_row;

  // count the rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_depth();

  // recode b unless the caller registered its digits
  if (RECODED) begin : g_recoded
    assign digits = b;
  end else begin : g_recode
    sc_booth_recoder #(
      .TERMS (TERMS),
      .B_W   (B_W)
    ) u_recoder (
      .b      (b),
      .digits (digits)
    );
  end

  // form the partial products
  // The sign bit of every partial product is inverted and the sum of the removed sign weights is added
  // back in one correction row, which saves the sign extension of each row. The negation bit of a digit
  // fills the free bit below the next digit's row, and those of the last digits go into the correction.
  always_comb begin
    logic [SUM_W-1:0]  correction;
    logic [SUM_W-1:0]  last_negations;
    logic              one;
    logic              two;
    logic              minus;
    logic              previous;
    logic [A_W:0]      magnitude;
    logic [A_W:0]      partial;
    logic [SUM_W-1:0]  row;
    correction     = '0;
    last_negations = '0;
    for (int term = 0; term < TERMS; term++) begin
      previous = 1'b0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        one       = digits[term][digit][0];
        two       = digits[term][digit][1];
        minus     = digits[term][digit][2] ^ negate[term];
        magnitude = one ? {a[term][A_W-1], a[term]} : two ? {a[term], 1'b0} : '0;
        partial   = magnitude ^ {(A_W + 1){minus}};
        partial[A_W] = ~partial[A_W];
        row       = SUM_W'({{SUM_W{1'b0}}, partial} << (2 * digit));
        if (digit > 0) begin
          row[2*digit-2] = previous;
        end
        rows[term * DIGITS + digit] = row;
        previous   = minus;
        correction = correction - (SUM_W'(1) << (A_W + 2 * digit));
      end
      last_negations = last_negations + SUM_W'(previous);
    end
    rows[ROWS-1] = correction | (last_negations << (2 * DIGITS - 2));
  end

  // reduce the rows with 3:2 counters to two
  always_comb begin
    logic [SUM_W-1:0] work [ROWS];
    logic [SUM_W-1:0] next [ROWS];
    int               count;
    int               kept;
    for (int row = 0; row < ROWS; row++) begin
      work[row] = rows[row];
      next[row] = '0;
    end
    count = ROWS;
    for (int level = 0; level < LEVELS; level++) begin
      kept = 0;
      for (int group = 0; group < count / 3; group++) begin
        next[kept]     = work[3*group] ^ work[3*group+1] ^ work[3*group+2];
        next[kept + 1] = ((work[3*group] & work[3*group+1]) | (work[3*group] & work[3*group+2])
                         | (work[3*group+1] & work[3*group+2])) << 1;
        kept = kept + 2;
      end
      for (int row = 3 * (count / 3); row < count; row++) begin
        next[kept] = work[row];
        kept = kept + 1;
      end
      for (int row = 0; row < ROWS; row++) begin
        work[row] = (row < kept) ? next[row] : '0;
      end
      count = kept;
    end
    sum_row   = work[0];
    carry_row = (count > 1) ? work[1] : '0;
  end

  // add the last two rows
  if (CARRY_SAVE) begin : g_carry_save
    assign sum = {carry_row, sum_row};
  end else begin : g_plain
    assign sum = sum_row + carry_row;
  end

endmodule
