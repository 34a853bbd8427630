// Phase of a complex value by CORDIC vectoring

module cordic_vectoring #(
  parameter int TAG_WIDTH = 19
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic signed [32:0]   in_real,
  input  logic signed [32:0]   in_imag,
  input  logic [3:0]           in_weight,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  output logic signed [22:0]   out_weighted,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // The input is a product of two 16-bit coefficients, so |z| <= 2**31.
  // With the CORDIC gain below 1.65, X stays below 2**24.72 and 26 bits
  // hold it. Y before iteration i (i >= 1) stays below 2**(25.72 - i), so
  // it is kept in 27 - i bits, and every sum lands in range even where its
  // terms are cut to that width. The angle is not wrapped: it reaches
  // +-138265 near a half turn and for a tiny z, so it takes 19 bits.
  localparam int STAGES = 7;

  // The weight travels with the tag.
  localparam int CARRIED = TAG_WIDTH + 4;

  localparam logic signed [18:0] ATAN [15] = '{
    19'sd32768, 19'sd19344, 19'sd10221, 19'sd5188, 19'sd2604, 19'sd1303, 19'sd652, 19'sd326,
    19'sd163, 19'sd81, 19'sd41, 19'sd20, 19'sd10, 19'sd5, 19'sd3
  };

  // Every step adds or subtracts its whole ATAN entry, so bit 0 of the
  // angle after iteration i is fixed by the parity of the entries so far
  // and is not stored.
  function automatic logic angle_odd(int last);
    logic odd;
    odd = 1'b0;
    for (int i = 0; i <= last; i++) begin
      odd = odd ^ ATAN[i][0];
    end
    return odd;
  endfunction

  logic signed [25:0]   x [STAGES];
  logic signed [25:0]   y [STAGES];
  logic signed [18:0]   angle [2:STAGES-1];
  logic [CARRIED-1:0]   tag [STAGES];
  logic [STAGES-1:0]    valid;
  logic [STAGES:0]      stage_clk;

  logic signed [25:0]   x_scaled;
  logic signed [25:0]   y_scaled;
  logic                 left;
  logic                 down;
  logic                 x_minus_x;
  logic                 x_minus_y;
  logic                 y_minus_x;
  logic                 y_minus_y;
  logic signed [25:0]   x_first;
  logic signed [25:0]   y_first;
  logic [1:0]           quadrant;
  logic [3:0]           early_turns;

  // valid bits of every stage and the output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid     <= '0;
      out_valid <= 1'b0;
    end else begin
      valid     <= {valid[STAGES-2:0], in_valid};
      out_valid <= valid[STAGES-1];
    end
  end

  // one gated clock per stage, the output included
  for (genvar stage = 0; stage <= STAGES; stage++) begin : g_gate
    logic enable;

    if (stage == 0) begin : g_first
      assign enable = in_valid;
    end else begin : g_next
      assign enable = valid[stage-1];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Turn the left half-plane onto the right and take iteration 0 in one
  // add. Its direction follows from the quadrant, and every result is
  // +-X +-Y, so a negated term is inverted with a carry-in of one.
  assign x_scaled = 26'(in_real >>> 7);
  assign y_scaled = 26'(in_imag >>> 7);
  assign left     = x_scaled[25];
  assign down     = y_scaled[25];

  assign x_minus_x = left;
  assign x_minus_y = down;
  assign y_minus_x = !down;
  assign y_minus_y = left;

  assign x_first = (x_minus_x ? ~x_scaled : x_scaled)
                 + (x_minus_y ? ~y_scaled : y_scaled)
                 + 26'(x_minus_x) + 26'(x_minus_y);
  assign y_first = (y_minus_x ? ~x_scaled : x_scaled)
                 + (y_minus_y ? ~y_scaled : y_scaled)
                 + 26'(y_minus_x) + 26'(y_minus_y);

  // two iterations per stage after the first
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST      = 2 * stage - 1;
    localparam int WIDTH_MID  = 26 - FIRST;
    localparam int WIDTH_NEXT = 25 - FIRST;

    logic signed [25:0]           x_next;
    logic signed [WIDTH_NEXT-1:0] y_next;
    logic signed [WIDTH_NEXT-1:0] y_reg;
    logic [CARRIED-1:0]           tag_next;
    logic [CARRIED-1:0]           tag_reg;

    if (stage == 0) begin : g_start
      assign x_next   = x_first;
      assign y_next   = y_first;
      assign tag_next = {in_weight, in_tag};

      always_ff @(posedge stage_clk[stage]) begin
        quadrant <= {left, down};
      end
    end else begin : g_iterate
      logic                        up_first;
      logic                        up_second;
      logic signed [25:0]          x_mid;
      logic signed [WIDTH_MID-1:0] y_mid;

      assign up_first  = (y[stage-1] >= 0);
      assign x_mid     = up_first ? x[stage-1] + (y[stage-1] >>> FIRST)
                                  : x[stage-1] - (y[stage-1] >>> FIRST);
      assign y_mid     = up_first ? WIDTH_MID'(y[stage-1]) - WIDTH_MID'(x[stage-1] >>> FIRST)
                                  : WIDTH_MID'(y[stage-1]) + WIDTH_MID'(x[stage-1] >>> FIRST);
      assign up_second = (y_mid >= 0);
      assign x_next    = up_second ? x_mid + 26'(y_mid >>> (FIRST + 1))
                                   : x_mid - 26'(y_mid >>> (FIRST + 1));
      assign y_next    = up_second ? WIDTH_NEXT'(y_mid) - WIDTH_NEXT'(x_mid >>> (FIRST + 1))
                                   : WIDTH_NEXT'(y_mid) + WIDTH_NEXT'(x_mid >>> (FIRST + 1));
      assign tag_next  = tag[stage-1];

      // Keep the directions of the first five iterations, which set only
      // 64 angles, and form the angle from them in stage 2.
      if (stage == 1) begin : g_turns
        always_ff @(posedge stage_clk[stage]) begin
          early_turns <= {quadrant, up_first, up_second};
        end
      end else begin : g_angle
        logic signed [18:0] angle_next;
        logic [17:0]        angle_reg;

        if (stage == 2) begin : g_table
          logic signed [18:0] angle_start;

          always_comb begin
            case (early_turns[3:2])
              2'b00:   angle_start = ATAN[0];
              2'b01:   angle_start = -ATAN[0];
              2'b10:   angle_start = 19'sd65536 + ATAN[0];
              default: angle_start = -19'sd65536 - ATAN[0];
            endcase
          end

          assign angle_next = angle_start
                            + (early_turns[1] ? ATAN[1] : -ATAN[1])
                            + (early_turns[0] ? ATAN[2] : -ATAN[2])
                            + (up_first ? ATAN[3] : -ATAN[3])
                            + (up_second ? ATAN[4] : -ATAN[4]);
        end else begin : g_sum
          assign angle_next = angle[stage-1]
                            + (up_first ? ATAN[FIRST] : -ATAN[FIRST])
                            + (up_second ? ATAN[FIRST+1] : -ATAN[FIRST+1]);
        end

        always_ff @(posedge stage_clk[stage]) begin
          angle_reg <= 18'(angle_next >>> 1);
        end

        assign angle[stage] = {angle_reg, angle_odd(FIRST + 1)};
      end
    end

    always_ff @(posedge stage_clk[stage]) begin
      y_reg   <= y_next;
      tag_reg <= tag_next;
    end

    assign y[stage]   = 26'(y_reg);
    assign tag[stage] = tag_reg;

    // The last stage only passes on X >>> 13.
    if (stage < STAGES - 1) begin : g_x_whole
      logic signed [25:0] x_reg;

      always_ff @(posedge stage_clk[stage]) begin
        x_reg <= x_next;
      end

      assign x[stage] = x_reg;
    end else begin : g_x_high
      logic signed [12:0] x_reg;

      always_ff @(posedge stage_clk[stage]) begin
        x_reg <= 13'(x_next >>> 13);
      end

      assign x[stage] = {x_reg, 13'd0};
    end
  end

  // Iteration 13, then only the direction of iteration 14, which picks
  // one of two angles formed beside the iteration.
  logic signed [12:0] y_14;
  logic signed [18:0] angle_14;
  logic signed [18:0] phase;
  logic               up_13;
  logic               up_14;
  logic [3:0]         weight;

  assign up_13    = (y[STAGES-1] >= 0);
  assign y_14     = up_13 ? 13'(y[STAGES-1]) - 13'(x[STAGES-1] >>> 13)
                          : 13'(y[STAGES-1]) + 13'(x[STAGES-1] >>> 13);
  assign up_14    = (y_14 >= 0);
  assign angle_14 = angle[STAGES-1] + (up_13 ? ATAN[13] : -ATAN[13]);
  assign phase    = up_14 ? angle_14 + ATAN[14] : angle_14 - ATAN[14];

  // weight the phase
  assign weight = tag[STAGES-1][CARRIED-1:TAG_WIDTH];

  always_ff @(posedge stage_clk[STAGES]) begin
    out_weighted <= 23'($signed({1'b0, weight}) * phase);
    out_tag      <= tag[STAGES-1][TAG_WIDTH-1:0];
  end

endmodule
