// Least-squares slope of the coefficient phases

module slope_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // weighted tones as they issue
  input  logic        early_valid,
  input  logic [10:0] early_index,
  input  logic [3:0]  early_weight,
  input  logic        early_last,

  // coefficient updates as they are written back
  input  logic        update_valid,
  input  logic [10:0] update_index,
  input  logic [3:0]  update_weight,
  input  logic [31:0] update_coef_old,
  input  logic [31:0] update_coef_new,
  input  logic        update_last,

  // drift of the symbol
  output logic        solve_valid,
  output logic [31:0] solve_delta,
  output logic        weight_low,
  output logic        denom_low
);

  // Cycles from an update slot to its accumulation: products, CORDIC, sums.
  localparam int UPDATE_LATENCY = 10;

  // gated clocks
  localparam int GATE_PRODUCT  = 0;
  localparam int GATE_EARLY    = 1;
  localparam int GATE_INDEX    = 2;
  localparam int GATE_PHASE    = 3;
  localparam int GATE_PASS     = 4;
  localparam int GATE_COMBINED = 5;
  localparam int GATE_DELTA    = 6;
  localparam int GATES         = 7;

  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gated_clk;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[gate]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[gate])
    );
  end

  // index sums from the early slots

  logic        early_taken;
  logic        early_final;
  logic [3:0]  early_w;
  logic [14:0] early_wk;
  logic [20:0] early_square;
  logic [21:0] early_kk;
  logic        clear;

  logic [14:0] sum_w;
  logic [25:0] sum_k;
  logic [36:0] sum_kk;

  // weight the index and square it
  assign gate_enable[GATE_EARLY] = early_valid;

  // Bit 1 of a square is always 0 and bit 0 is that of the index, so only
  // the square over four and the index parity are stored.
  always_ff @(posedge gated_clk[GATE_EARLY]) begin
    early_w      <= early_weight;
    early_wk     <= early_weight * early_index;
    early_square <= {20'((22'(early_index) * 22'(early_index)) >> 2), early_index[0]};
  end

  assign early_kk = {early_square[20:1], 1'b0, early_square[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_taken <= 1'b0;
      early_final <= 1'b0;
    end else begin
      early_taken <= early_valid;
      early_final <= early_last;
    end
  end

  // accumulate
  assign gate_enable[GATE_INDEX] = early_taken || clear;

  always_ff @(posedge gated_clk[GATE_INDEX] or negedge rst_n) begin
    if (!rst_n) begin
      sum_w  <= '0;
      sum_k  <= '0;
      sum_kk <= '0;
    end else if (clear) begin
      sum_w  <= '0;
      sum_k  <= '0;
      sum_kk <= '0;
    end else begin
      sum_w  <= sum_w + 15'(early_w);
      sum_k  <= sum_k + 26'(early_wk);
      sum_kk <= sum_kk + early_w * early_kk;
    end
  end

  // phase sums from the updates

  logic               product_valid;
  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_ir;
  logic signed [31:0] product_ri;
  logic [14:0]        product_tag;
  logic signed [15:0] new_real;
  logic signed [15:0] new_imag;
  logic signed [15:0] old_real;
  logic signed [15:0] old_imag;
  logic signed [32:0] change_real;
  logic signed [32:0] change_imag;

  logic               phase_valid;
  logic signed [22:0] weighted_phase;
  logic [10:0]        phase_index;

  logic [UPDATE_LATENCY-2:0] update_final;

  logic signed [32:0] sum_p;
  logic signed [43:0] sum_kp;

  // products of z = C_new * conj(C_old)
  assign new_real = update_coef_new[31:16];
  assign new_imag = update_coef_new[15:0];
  // Hold the old coefficient's parts at zero for a tone without an update,
  // so that the products don't move.
  assign old_real = update_valid ? update_coef_old[31:16] : 16'sd0;
  assign old_imag = update_valid ? update_coef_old[15:0] : 16'sd0;

  assign gate_enable[GATE_PRODUCT] = update_valid;

  always_ff @(posedge gated_clk[GATE_PRODUCT]) begin
    product_rr  <= new_real * old_real;
    product_ii  <= new_imag * old_imag;
    product_ir  <= new_imag * old_real;
    product_ri  <= new_real * old_imag;
    product_tag <= {update_index, update_weight};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      update_final  <= '0;
    end else begin
      product_valid <= update_valid;
      update_final  <= {update_final[UPDATE_LATENCY-3:0], update_last};
    end
  end

  // phase of z
  assign change_real = 33'(product_rr) + 33'(product_ii);
  assign change_imag = 33'(product_ir) - 33'(product_ri);

  cordic_vectoring #(
    .TAG_WIDTH (11)
  ) u_cordic (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (product_valid),
    .in_real      (change_real),
    .in_imag      (change_imag),
    .in_weight    (product_tag[3:0]),
    .in_tag       (product_tag[14:4]),
    .out_valid    (phase_valid),
    .out_weighted (weighted_phase),
    .out_tag      (phase_index)
  );

  // accumulate
  assign gate_enable[GATE_PHASE] = phase_valid || clear;

  always_ff @(posedge gated_clk[GATE_PHASE] or negedge rst_n) begin
    if (!rst_n) begin
      sum_p  <= '0;
      sum_kp <= '0;
    end else if (clear) begin
      sum_p  <= '0;
      sum_kp <= '0;
    end else begin
      sum_p  <= sum_p + 33'(weighted_phase);
      sum_kp <= sum_kp + 44'($signed({1'b0, phase_index}) * weighted_phase);
    end
  end

  // The solve runs on one multiplier of 17 by 35 bits and one accumulator,
  // in passes of one product each. The products of the index sums that D
  // needs run as soon as those sums are final, so that the reciprocal is
  // ready well before N. N follows the last accumulation, its low 34 bits
  // are final one pass before the rest, and the two products of N by R
  // follow at once. The rounding half of rnd() is the start value of N * R.
  //   D = W * Skk[33:0] + W * Skk[36:34] * 2**34 - Sk[16:0] * Sk - Sk[25:17] * Sk * 2**17
  //   N = W * Skp[33:0] - Sk[16:0] * Sp - Sk[25:17] * Sp * 2**17 + W * Skp[43:34] * 2**34
  //   X = 2**(s-1) + R * N[33:0] + R * N[59:34] * 2**34,  s = e - 10
  // A valid solve has D >= 2**16, so e >= 16 and s >= 6.

  localparam int PASS_D1 = 0;
  localparam int PASS_D2 = 1;
  localparam int PASS_D3 = 2;
  localparam int PASS_D4 = 3;
  localparam int PASS_N1 = 4;
  localparam int PASS_N2 = 5;
  localparam int PASS_N3 = 6;
  localparam int PASS_N4 = 7;
  localparam int PASS_X1 = 8;
  localparam int PASS_X2 = 9;
  localparam int PASSES  = 10;

  typedef enum logic [3:0] {
    SOLVE_IDLE,
    SOLVE_D1,
    SOLVE_D2,
    SOLVE_D3,
    SOLVE_D4,
    SOLVE_D_ADD,
    SOLVE_D_TAKE,
    SOLVE_WAIT,
    SOLVE_N1,
    SOLVE_N2,
    SOLVE_N3,
    SOLVE_N4,
    SOLVE_X1,
    SOLVE_X2,
    SOLVE_DELTA
  } solve_state_t;

  solve_state_t        solve_state;
  logic [PASSES-1:0]   pass;
  logic [PASSES-1:0]   step;
  logic                pass_active;

  logic [16:0]         factor;
  logic signed [34:0]  operand;
  logic signed [51:0]  product;

  logic signed [60:0]  total;
  logic signed [77:0]  base;
  logic signed [77:0]  addend;
  logic                subtract;
  logic signed [77:0]  total_next;

  logic [5:0]          drift_shift;
  logic [16:0]         inverse;

  // Step through the passes. D starts two cycles after the last early
  // slot, when the index sums are final, and N starts when the last
  // update has been accumulated. Either may start from rest or while the
  // solve waits between the two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_state <= SOLVE_IDLE;
    end else begin
      case (solve_state)
        SOLVE_IDLE, SOLVE_WAIT: begin
          if (update_final[UPDATE_LATENCY-2]) begin
            solve_state <= SOLVE_N1;
          end else if (early_final) begin
            solve_state <= SOLVE_D1;
          end
        end
        SOLVE_D_TAKE: solve_state <= SOLVE_WAIT;
        SOLVE_DELTA:  solve_state <= SOLVE_IDLE;
        default:      solve_state <= solve_state_t'(solve_state + 4'd1);
      endcase
    end
  end

  assign pass[PASS_D1] = (solve_state == SOLVE_D1);
  assign pass[PASS_D2] = (solve_state == SOLVE_D2);
  assign pass[PASS_D3] = (solve_state == SOLVE_D3);
  assign pass[PASS_D4] = (solve_state == SOLVE_D4);
  assign pass[PASS_N1] = (solve_state == SOLVE_N1);
  assign pass[PASS_N2] = (solve_state == SOLVE_N2);
  assign pass[PASS_N3] = (solve_state == SOLVE_N3);
  assign pass[PASS_N4] = (solve_state == SOLVE_N4);
  assign pass[PASS_X1] = (solve_state == SOLVE_X1);
  assign pass[PASS_X2] = (solve_state == SOLVE_X2);
  assign pass_active = |pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= pass;
    end
  end

  // Select the operands of each pass. The selection is an AND-OR, so that
  // both operands rest at zero between passes and the multiplier stays
  // still while the sums move.
  assign factor = ({17{pass[PASS_D1] | pass[PASS_D2] | pass[PASS_N1] | pass[PASS_N4]}} & 17'(sum_w))
                | ({17{pass[PASS_D3] | pass[PASS_N2]}} & sum_k[16:0])
                | ({17{pass[PASS_D4] | pass[PASS_N3]}} & 17'(sum_k[25:17]))
                | ({17{pass[PASS_X1] | pass[PASS_X2]}} & inverse);

  assign operand = ({35{pass[PASS_D1]}} & {1'b0, sum_kk[33:0]})
                 | ({35{pass[PASS_D2]}} & 35'(sum_kk[36:34]))
                 | ({35{pass[PASS_D3] | pass[PASS_D4]}} & 35'(sum_k))
                 | ({35{pass[PASS_N1]}} & {1'b0, sum_kp[33:0]})
                 | ({35{pass[PASS_N2] | pass[PASS_N3]}} & 35'(sum_p))
                 | ({35{pass[PASS_N4]}} & 35'($signed(sum_kp[43:34])))
                 | ({35{pass[PASS_X1]}} & {1'b0, total[33:0]})
                 | ({35{pass[PASS_X2]}} & 35'($signed(total[59:34])));

  // multiply
  assign gate_enable[GATE_PASS] = pass_active;

  always_ff @(posedge gated_clk[GATE_PASS]) begin
    product <= 52'($signed({1'b0, factor}) * operand);
  end

  // Add the product at its weight. The first pass of D and of N loads the
  // accumulator, the first of X loads the rounding half, and the last of X
  // is taken from the sum without being stored.
  assign base = (step[PASS_D1] || step[PASS_N1]) ? 78'sd0
              : step[PASS_X1]                   ? 78'sd1 <<< (drift_shift - 6'd1)
              :                                   78'(total);

  assign addend = (step[PASS_D4] || step[PASS_N3])                  ? 78'(product) <<< 17
                : (step[PASS_D2] || step[PASS_N4] || step[PASS_X2]) ? 78'(product) <<< 34
                :                                                     78'(product);

  assign subtract   = step[PASS_D3] || step[PASS_D4] || step[PASS_N2] || step[PASS_N3];
  assign total_next = base + (addend ^ {78{subtract}}) + 78'(subtract);

  assign gate_enable[GATE_COMBINED] = |step[PASS_X1:PASS_D1];

  always_ff @(posedge gated_clk[GATE_COMBINED]) begin
    total <= total_next[60:0];
  end

  // The last pass of N has read the sums, so clear them for the next symbol.
  assign clear = pass[PASS_X1];

  // Take the exponent, minimums and reciprocal of the denominator. Only a
  // valid solve reports a drift, so the leading one is sought from bit 16 up.
  logic        denominator_taken;
  logic [51:0] denominator;
  logic [5:0]  leading;
  logic [15:0] normalized;
  logic        denominator_ready;
  logic [15:0] mantissa;
  logic        divider_busy;

  assign denominator_taken = (solve_state == SOLVE_D_TAKE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      denominator_ready <= 1'b0;
    end else begin
      denominator_ready <= denominator_taken;
    end
  end

  assign denominator = total[51:0];

  // find the leading one
  always_comb begin
    leading = 6'd16;
    for (int bit_index = 17; bit_index < 52; bit_index++) begin
      if (denominator[bit_index]) begin
        leading = 6'(bit_index);
      end
    end
  end

  // shift the leading one to bit 15
  assign normalized = 16'(denominator >> (leading - 6'd15));

  always_ff @(posedge clk) begin
    if (denominator_taken) begin
      drift_shift <= leading - 6'd10;
      mantissa    <= normalized;
      weight_low  <= (sum_w < 15'd4);
      denom_low   <= (denominator[51:16] == 36'd0);
    end
  end

  reciprocal u_reciprocal (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (denominator_ready),
    .divisor  (mantissa),
    .busy     (divider_busy),
    .quotient (inverse)
  );

  logic               delta_due;
  logic signed [76:0] drift;
  logic signed [76:0] shifted;
  logic               overflow;
  logic [76:0]        drift_high;
  logic [76:0]        above_output;

  // shift by e - 10 and saturate
  assign delta_due = (solve_state == SOLVE_DELTA);
  assign drift     = total_next[76:0];
  assign shifted   = drift >>> drift_shift;

  // The shifted drift overflows where a bit at or above the output's sign
  // bit differs from the sign.
  assign drift_high = drift ^ {77{drift[76]}};

  always_comb begin
    for (int bit_index = 0; bit_index < 77; bit_index++) begin
      above_output[bit_index] = (bit_index >= int'(drift_shift) + 31);
    end
  end
  assign overflow  = |(drift_high & above_output);

  assign gate_enable[GATE_DELTA] = delta_due;

  // An invalid solve reports no drift.
  always_ff @(posedge gated_clk[GATE_DELTA]) begin
    if (weight_low || denom_low) begin
      solve_delta <= 32'd0;
    end else if (overflow) begin
      solve_delta <= drift[76] ? 32'h80000000 : 32'h7fffffff;
    end else begin
      solve_delta <= shifted[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_valid <= 1'b0;
    end else begin
      solve_valid <= delta_due;
    end
  end

  // N starts only after D, the reciprocal is ready before N reaches it,
  // and the next symbol may not start before the sums are cleared. They
  // are checked only out of reset, where every register is known.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      denominator_first: assert (!(update_final[UPDATE_LATENCY-2] && solve_state != SOLVE_WAIT));
      reciprocal_ready: assert (!((pass[PASS_X1] || pass[PASS_X2]) && divider_busy));
      clear_alone: assert (!(clear && (early_taken || phase_valid)));
    end
  end

endmodule
