// Carrier phase recovery

module sc_cpr
  import ptd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rate_half,
  input  logic                        valid_8,
  input  logic signed [2:0]           dec1_i,
  input  logic signed [2:0]           dec1_q,
  input  logic signed [2:0]           dec2_i,
  input  logic signed [2:0]           dec2_q,
  input  logic signed [DEROT_W-1:0]   r1_8_i,
  input  logic signed [DEROT_W-1:0]   r1_8_q,
  input  logic signed [DEROT_W-1:0]   r2_8_i,
  input  logic signed [DEROT_W-1:0]   r2_8_q,
  input  logic signed [COEF_W-1:0]    w1_i,
  input  logic signed [COEF_W-1:0]    w1_q,
  input  logic signed [COEF_W-1:0]    w2_i,
  input  logic signed [COEF_W-1:0]    w2_q,
  input  logic [3:0]                  cpr_kp,
  input  logic [4:0]                  cpr_ki,
  input  logic                        cpr_freeze,
  input  logic                        pair_odd,
  output logic signed [15:0]          rh1_i_next,
  output logic signed [15:0]          rh1_q_next,
  output logic signed [15:0]          rh2_i_next,
  output logic signed [15:0]          rh2_q_next,
  output logic signed [TRIG_W-1:0]    c1,
  output logic signed [TRIG_W-1:0]    s1,
  output logic signed [TRIG_W-1:0]    c2,
  output logic signed [TRIG_W-1:0]    s2,
  output logic [15:0]                 phase_high,
  output logic [15:0]                 freq_high
);

  localparam int ENCODE_W  = 16;
  localparam int DIGITS    = (DEROT_W + 1) / 2;
  localparam int PRODUCT_W = DEROT_W + ENCODE_W;
  localparam int PD_W      = PRODUCT_W + 1;

  logic signed [ENCODE_W-1:0]  rh1_i;
  logic signed [ENCODE_W-1:0]  rh1_q;
  logic signed [ENCODE_W-1:0]  rh2_i;
  logic signed [ENCODE_W-1:0]  rh2_q;
  logic [1:0][DIGITS-1:0][2:0] r1_digits_next;
  logic [1:0][DIGITS-1:0][2:0] r2_digits_next;
  logic [1:0][DIGITS-1:0][2:0] r1_digits;
  logic [1:0][DIGITS-1:0][2:0] r2_digits;
  logic                        valid_9;
  logic [2*PD_W-1:0]           pd1_next;
  logic [2*PD_W-1:0]           pd2_next;
  logic [2*PD_W-1:0]           pd1;
  logic [2*PD_W-1:0]           pd2;
  logic                        valid_10;
  logic [PD_W-1:0]             pd_half_sum;
  logic [PD_W-1:0]             pd_half_carry;
  logic [PD_W-1:0]             pd_row_sum;
  logic [PD_W-1:0]             pd_row_carry;
  logic signed [PD_W-1:0]      pd_sum;
  logic signed [PHASE_W-1:0]   pd_integral;
  logic signed [PHASE_W-1:0]   pd_proportional;
  logic                        pd_v;
  logic signed [PHASE_W:0]     freq_sum;
  logic signed [PHASE_W:0]     freq_double;
  logic                        rate_d;
  logic [PHASE_W-1:0]          phase;
  logic signed [PHASE_W-1:0]   freq;
  logic [PHASE_W-1:0]          phase_ahead;
  logic [PHASE_W-1:0]          phase_behind;
  logic [7:0]                  index1;
  logic [7:0]                  index2;
  logic                        rate_change;
  logic [PHASE_W-1:0]          phase_step;
  logic [PHASE_W-1:0]          phase_into;
  logic [PHASE_W-1:0]          phase_out;

  function automatic logic signed [PHASE_W-1:0] saturate_wide(input logic signed [PD_W-1:0] value);
    if (value[PD_W-1:PHASE_W-1] == {(PD_W-PHASE_W+1){value[PD_W-1]}}) begin
      return value[PHASE_W-1:0];
    end
    return {value[PD_W-1], {(PHASE_W-1){~value[PD_W-1]}}};
  endfunction

  function automatic logic signed [PHASE_W-1:0] saturate_carry(input logic signed [PHASE_W:0] value);
    if (value[PHASE_W] == value[PHASE_W-1]) begin
      return value[PHASE_W-1:0];
    end
    return {value[PHASE_W], {(PHASE_W-1){~value[PHASE_W]}}};
  endfunction

  // look up round(256 sin(2 pi angle / 256)) for angles 0 to 64
  function automatic logic [8:0] quarter_sine(input logic [6:0] angle);
    case (angle)
      7'd0:    return 9'd0;
      7'd1:    return 9'd6;
      7'd2:    return 9'd13;
      7'd3:    return 9'd19;
      7'd4:    return 9'd25;
      7'd5:    return 9'd31;
      7'd6:    return 9'd38;
      7'd7:    return 9'd44;
      7'd8:    return 9'd50;
      7'd9:    return 9'd56;
      7'd10:   return 9'd62;
      7'd11:   return 9'd68;
      7'd12:   return 9'd74;
      7'd13:   return 9'd80;
      7'd14:   return 9'd86;
      7'd15:   return 9'd92;
      7'd16:   return 9'd98;
      7'd17:   return 9'd104;
      7'd18:   return 9'd109;
      7'd19:   return 9'd115;
      7'd20:   return 9'd121;
      7'd21:   return 9'd126;
      7'd22:   return 9'd132;
      7'd23:   return 9'd137;
      7'd24:   return 9'd142;
      7'd25:   return 9'd147;
      7'd26:   return 9'd152;
      7'd27:   return 9'd157;
      7'd28:   return 9'd162;
      7'd29:   return 9'd167;
      7'd30:   return 9'd172;
      7'd31:   return 9'd177;
      7'd32:   return 9'd181;
      7'd33:   return 9'd185;
      7'd34:   return 9'd190;
      7'd35:   return 9'd194;
      7'd36:   return 9'd198;
      7'd37:   return 9'd202;
      7'd38:   return 9'd206;
      7'd39:   return 9'd209;
      7'd40:   return 9'd213;
      7'd41:   return 9'd216;
      7'd42:   return 9'd220;
      7'd43:   return 9'd223;
      7'd44:   return 9'd226;
      7'd45:   return 9'd229;
      7'd46:   return 9'd231;
      7'd47:   return 9'd234;
      7'd48:   return 9'd237;
      7'd49:   return 9'd239;
      7'd50:   return 9'd241;
      7'd51:   return 9'd243;
      7'd52:   return 9'd245;
      7'd53:   return 9'd247;
      7'd54:   return 9'd248;
      7'd55:   return 9'd250;
      7'd56:   return 9'd251;
      7'd57:   return 9'd252;
      7'd58:   return 9'd253;
      7'd59:   return 9'd254;
      7'd60:   return 9'd255;
      7'd61:   return 9'd255;
      7'd62:   return 9'd256;
      7'd63:   return 9'd256;
      default: return 9'd256;
    endcase
  endfunction

  // fold the angle into the first quadrant
  function automatic logic signed [TRIG_W-1:0] cosine(input logic [7:0] index);
    logic [6:0] angle;
    logic [8:0] magnitude;
    angle     = index[6] ? {1'b0, index[5:0]} : 7'd64 - {1'b0, index[5:0]};
    magnitude = quarter_sine(angle);
    if (index[7] ^ index[6]) begin
      return -TRIG_W'(magnitude);
    end
    return TRIG_W'(magnitude);
  endfunction

  function automatic logic signed [TRIG_W-1:0] sine(input logic [7:0] index);
    logic [6:0] angle;
    logic [8:0] magnitude;
    angle     = index[6] ? 7'd64 - {1'b0, index[5:0]} : {1'b0, index[5:0]};
    magnitude = quarter_sine(angle);
    if (index[7]) begin
      return -TRIG_W'(magnitude);
    end
    return TRIG_W'(magnitude);
  endfunction

  // re-encode the decisions: w1 d1 + w2 d2 and -w1 conj(d2) + w2 conj(d1)
  sc_multiplier #(
    .TERMS (4),
    .A_W   (COEF_W),
    .B_W   (3),
    .SUM_W (ENCODE_W)
  ) u_rh1_i (
    .a      ({w2_q, w2_i, w1_q, w1_i}),
    .b      ({dec2_q, dec2_i, dec1_q, dec1_i}),
    .negate (4'b1010),
    .sum    (rh1_i_next)
  );

  sc_multiplier #(
    .TERMS (4),
    .A_W   (COEF_W),
    .B_W   (3),
    .SUM_W (ENCODE_W)
  ) u_rh1_q (
    .a      ({w2_q, w2_i, w1_q, w1_i}),
    .b      ({dec2_i, dec2_q, dec1_i, dec1_q}),
    .negate (4'b0000),
    .sum    (rh1_q_next)
  );

  sc_multiplier #(
    .TERMS (4),
    .A_W   (COEF_W),
    .B_W   (3),
    .SUM_W (ENCODE_W)
  ) u_rh2_i (
    .a      ({w2_q, w2_i, w1_q, w1_i}),
    .b      ({dec1_q, dec1_i, dec2_q, dec2_i}),
    .negate (4'b0011),
    .sum    (rh2_i_next)
  );

  sc_multiplier #(
    .TERMS (4),
    .A_W   (COEF_W),
    .B_W   (3),
    .SUM_W (ENCODE_W)
  ) u_rh2_q (
    .a      ({w2_q, w2_i, w1_q, w1_i}),
    .b      ({dec1_i, dec1_q, dec2_i, dec2_q}),
    .negate (4'b0110),
    .sum    (rh2_q_next)
  );

  // recode the samples for stage 10
  sc_booth_recoder #(
    .TERMS (2),
    .B_W   (DEROT_W)
  ) u_r1_recoder (
    .b      ({r1_8_i, r1_8_q}),
    .digits (r1_digits_next)
  );

  sc_booth_recoder #(
    .TERMS (2),
    .B_W   (DEROT_W)
  ) u_r2_recoder (
    .b      ({r2_8_i, r2_8_q}),
    .digits (r2_digits_next)
  );

  // register for the phase detector (stage 9)
  // The timing detector keeps its own copy of these registers, which halves their fan-out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rh1_i     <= '0;
      rh1_q     <= '0;
      rh2_i     <= '0;
      rh2_q     <= '0;
      r1_digits <= '0;
      r2_digits <= '0;
      valid_9   <= 1'b0;
    end else begin
      rh1_i     <= rh1_i_next;
      rh1_q     <= rh1_q_next;
      rh2_i     <= rh2_i_next;
      rh2_q     <= rh2_q_next;
      r1_digits <= r1_digits_next;
      r2_digits <= r2_digits_next;
      valid_9   <= valid_8;
    end
  end

  // form r1q rh1i - r1i rh1q and r2q rh2i - r2i rh2q in carry-save form (stage 10)
  // Both products stay as two rows each, and stage 11 adds all four, because stage 11 has the slack
  // and stage 10 does not. The rows are as wide as the sum, so their total modulo 2^PD_W is exact.
  sc_multiplier #(
    .TERMS      (2),
    .A_W        (ENCODE_W),
    .B_W        (DEROT_W),
    .SUM_W      (PD_W),
    .RECODED    (1'b1),
    .CARRY_SAVE (1'b1)
  ) u_pd1 (
    .a      ({rh1_q, rh1_i}),
    .b      (r1_digits),
    .negate (2'b10),
    .sum    (pd1_next)
  );

  sc_multiplier #(
    .TERMS      (2),
    .A_W        (ENCODE_W),
    .B_W        (DEROT_W),
    .SUM_W      (PD_W),
    .RECODED    (1'b1),
    .CARRY_SAVE (1'b1)
  ) u_pd2 (
    .a      ({rh2_q, rh2_i}),
    .b      (r2_digits),
    .negate (2'b10),
    .sum    (pd2_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pd1      <= '0;
      pd2      <= '0;
      valid_10 <= 1'b0;
    end else begin
      pd1      <= pd1_next;
      pd2      <= pd2_next;
      valid_10 <= valid_9;
    end
  end

  // compress the four rows to two and add them (stage 11)
  assign pd_half_sum   = pd1[PD_W-1:0] ^ pd1[2*PD_W-1:PD_W] ^ pd2[PD_W-1:0];
  assign pd_half_carry = ((pd1[PD_W-1:0] & pd1[2*PD_W-1:PD_W]) | (pd1[PD_W-1:0] & pd2[PD_W-1:0])
                         | (pd1[2*PD_W-1:PD_W] & pd2[PD_W-1:0])) << 1;
  assign pd_row_sum    = pd_half_sum ^ pd_half_carry ^ pd2[2*PD_W-1:PD_W];
  assign pd_row_carry  = ((pd_half_sum & pd_half_carry) | (pd_half_sum & pd2[2*PD_W-1:PD_W])
                         | (pd_half_carry & pd2[2*PD_W-1:PD_W])) << 1;
  assign pd_sum        = pd_row_sum + pd_row_carry;

  // scale the phase error
  // The proportional term is cleared without a pair, because the phase steps in every cycle. The clear
  // merges with the reset, which keeps it off the stage 12 adder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pd_integral     <= '0;
      pd_proportional <= '0;
      pd_v            <= 1'b0;
    end else begin
      pd_integral     <= saturate_wide(pd_sum >>> cpr_ki);
      pd_proportional <= valid_10 ? saturate_wide(pd_sum >>> cpr_kp) : '0;
      pd_v            <= valid_10;
    end
  end

  assign freq_sum    = (PHASE_W+1)'(freq) + (PHASE_W+1)'(pd_integral);
  assign freq_double = (PHASE_W+1)'(freq) <<< 1;

  // Step over the pause at the first edge after it. rate_half changes only while core_clk is stopped,
  // and the pause is 7 rx_clk_f cycles into half rate and 4 out of it, so that edge steps by 7 times
  // the full-rate term (8 f - f) into half rate and by 4 (f >>> 1) out of it, and takes no phase error.
  // All three sums are formed side by side, so that the late rate input only selects among them.
  assign rate_change = rate_half != rate_d;
  assign phase_step  = phase + PHASE_W'(freq) + PHASE_W'(pd_proportional);
  assign phase_into  = phase + (PHASE_W'(freq) << 3) + ~PHASE_W'(freq) + PHASE_W'(1);
  assign phase_out   = phase + (PHASE_W'(freq >>> 1) << 2);

  // update the loop filter and oscillator (stage 12)
  // A rate change rescales the frequency to the new cycle length, whatever the error, valid and freeze
  // bits. Otherwise the phase steps in every cycle, with or without a pair, because the carrier keeps
  // turning through a gap in the pairs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_d <= 1'b0;
      freq   <= '0;
      phase  <= '0;
    end else begin
      rate_d <= rate_half;
      if (rate_change) begin
        if (rate_half) begin
          freq <= saturate_carry(freq_double);
        end else begin
          freq <= freq >>> 1;
        end
        phase <= rate_half ? phase_into : phase_out;
      end else if (~cpr_freeze) begin
        if (pd_v) begin
          freq <= saturate_carry(freq_sum);
        end
        phase <= phase_step;
      end
    end
  end

  // move the phase half a step either way
  assign phase_ahead  = phase + PHASE_W'(freq >>> 1);
  assign phase_behind = phase - PHASE_W'(freq >>> 1);

  // Select by the pair that enters stage 2 at this edge. An odd pair's r1 was sampled half a cycle
  // earlier than an even pair's, so an odd pair takes the phase for its r2 and the phase half a step
  // back for its r1. The select comes from the aligner's registers and is applied after the adders.
  assign index1 = pair_odd ? phase_behind[PHASE_W-1:PHASE_W-8] : phase[PHASE_W-1:PHASE_W-8];
  assign index2 = pair_odd ? phase[PHASE_W-1:PHASE_W-8] : phase_ahead[PHASE_W-1:PHASE_W-8];

  // look up both phases (stage 13)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1 <= TRIG_W'(256);
      s1 <= '0;
      c2 <= TRIG_W'(256);
      s2 <= '0;
    end else begin
      c1 <= cosine(index1);
      s1 <= sine(index1);
      c2 <= cosine(index2);
      s2 <= sine(index2);
    end
  end

  // export the loop state for the register bank
  assign phase_high = phase[PHASE_W-1:PHASE_W-16];
  assign freq_high  = freq[PHASE_W-1:PHASE_W-16];

endmodule
