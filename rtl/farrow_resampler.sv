// Farrow resampler

module farrow_resampler #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,

  input  logic        in_valid,
  input  logic [13:0] in_data,
  output logic        in_take,
  input  logic        flush,

  input  logic        nco_load,
  input  logic [31:0] nco_jump,
  input  logic [23:0] nco_rate,

  output logic        out_valid,
  output logic [15:0] out_data,
  input  logic        out_ready
);

  // bits of a signed word that holds every value within +-bound
  function automatic int signed_bits(input longint bound);
    int bits = 1;
    while ((64'sd1 <<< (bits - 1)) <= bound) begin
      bits++;
    end
    return bits;
  endfunction

  // largest branch output in s.15 steps: a pair reaches 2**14 sample steps,
  // so the bound is the sum of the coefficient magnitudes times 2**(16 - FRACTION_BITS)
  function automatic longint branch_bound(input logic [1:0] order);
    longint total = 0;
    int coeff;
    int magnitude;
    for (int i = 0; i < TAPS / 2; i++) begin
      coeff = farrow_coeffs_pkg::coefficient(TAPS, order, 2'(i));
      magnitude = coeff < 0 ? -coeff : coeff;
      total += longint'(magnitude);
    end
    return total <<< (16 - farrow_coeffs_pkg::FRACTION_BITS);
  endfunction

  // Word sizes follow from the table. A Horner step can't grow a word by
  // more than its branch output, because |t| <= 1.
  localparam longint C0_BOUND = branch_bound(2'd0);
  localparam longint C1_BOUND = branch_bound(2'd1);
  localparam longint C2_BOUND = branch_bound(2'd2);
  localparam longint C3_BOUND = branch_bound(2'd3);
  localparam longint V2_BOUND = C2_BOUND + C3_BOUND;
  localparam longint V1_BOUND = C1_BOUND + V2_BOUND;
  localparam longint V0_BOUND = C0_BOUND + V1_BOUND;

  localparam int C0_BITS = signed_bits(C0_BOUND);
  localparam int C1_BITS = signed_bits(C1_BOUND);
  localparam int C2_BITS = signed_bits(C2_BOUND);
  localparam int C3_BITS = signed_bits(C3_BOUND);
  localparam int V2_BITS = signed_bits(V2_BOUND);
  localparam int V1_BITS = signed_bits(V1_BOUND);
  localparam int P3_BITS = signed_bits(C3_BOUND <<< 15);
  localparam int P2_BITS = signed_bits(V2_BOUND <<< 15);
  localparam int P1_BITS = signed_bits(V1_BOUND <<< 15);

  // A sample holds a credit from the cycle it is fired until the cycle after
  // it leaves, so LATENCY + 2 credits keep one output per cycle, and every
  // credited sample has a word in the buffer or the output register.
  localparam int LATENCY = 9;
  localparam int CREDITS = LATENCY + 2;
  localparam int SLOTS   = CREDITS - 1;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int NEED_BITS = $clog2(TAPS + 1);

  if (TAPS % 2 != 0) begin : g_odd_taps
    $error("farrow_resampler: TAPS must be even");
  end else if (TAPS < 4 || TAPS > 8) begin : g_no_table
    $error("farrow_resampler: coefficient tables exist for 4, 6 and 8 taps only");
  end

  // Every saturation of the interpolation is left out, because no word can
  // reach its limit with these tables. Elaboration stops if one could.
  if (V0_BOUND >= 64'sd524288) begin : g_range
    $error("farrow_resampler: table needs saturation to s20.15");
  end

  if (farrow_coeffs_pkg::output_peak(TAPS) > 32767) begin : g_peak
    $error("farrow_resampler: table needs saturation to s16.14");
  end

  // stage gates: 0 fire, 1 products, 2 branch sums, 3 to 7 Horner
  logic [7:0]  stage_valid;
  logic [7:0]  stage_clk;
  logic        line_clk;

  logic                 run;
  logic                 room;
  logic                 fire;
  logic [NEED_BITS-1:0] need;
  logic [15:0]          delay_now;

  logic [TAPS-1:0][13:0] line;
  logic [15:0]           delay_pipe [7];

  // flow control
  assign run = !hold && !flush;
  assign in_take = run && in_valid && need != '0;
  assign fire = run && room && (need == '0 || (need == NEED_BITS'(1) && in_valid));

  resampler_nco #(
    .TAPS (TAPS)
  ) u_nco (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (fire),
    .take  (in_take),
    .flush (flush),
    .load  (nco_load),
    .jump  (nco_jump),
    .rate  (nco_rate),
    .delay (delay_now),
    .need  (need)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:0], fire};
    end
  end

  // stage clock gates
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (in_take),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  clock_gate u_fire_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[0])
  );

  for (genvar stage = 1; stage < 8; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // delay line, d[0] newest
  always_ff @(posedge line_clk) begin
    line <= {line[TAPS-2:0], in_data};
  end

  // Horner variable travels with its sample
  for (genvar stage = 0; stage < 7; stage++) begin : g_delay_pipe
    logic [15:0] delay_held;

    if (stage == 0) begin : g_first
      always_ff @(posedge stage_clk[0]) begin
        delay_held <= delay_now;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        delay_held <= delay_pipe[stage-1];
      end
    end

    assign delay_pipe[stage] = delay_held;
  end

  // branch filters
  logic signed [C0_BITS-1:0] c0;
  logic signed [C1_BITS-1:0] c1;
  logic signed [C2_BITS-1:0] c2;
  logic signed [C3_BITS-1:0] c3;

  farrow_branch #(
    .TAPS     (TAPS),
    .ORDER    (0),
    .SUM_BITS (C0_BITS)
  ) u_branch_0 (
    .clk_product (stage_clk[1]),
    .clk_sum     (stage_clk[2]),
    .samples     (line),
    .sum         (c0)
  );

  farrow_branch #(
    .TAPS     (TAPS),
    .ORDER    (1),
    .SUM_BITS (C1_BITS)
  ) u_branch_1 (
    .clk_product (stage_clk[1]),
    .clk_sum     (stage_clk[2]),
    .samples     (line),
    .sum         (c1)
  );

  farrow_branch #(
    .TAPS     (TAPS),
    .ORDER    (2),
    .SUM_BITS (C2_BITS)
  ) u_branch_2 (
    .clk_product (stage_clk[1]),
    .clk_sum     (stage_clk[2]),
    .samples     (line),
    .sum         (c2)
  );

  farrow_branch #(
    .TAPS     (TAPS),
    .ORDER    (3),
    .SUM_BITS (C3_BITS)
  ) u_branch_3 (
    .clk_product (stage_clk[1]),
    .clk_sum     (stage_clk[2]),
    .samples     (line),
    .sum         (c3)
  );

  // Horner evaluation, two stages per multiply-add
  logic signed [P3_BITS-1:0] p3;
  logic signed [C2_BITS-1:0] c2_delay_1;
  logic signed [C1_BITS-1:0] c1_delay_1;
  logic signed [C1_BITS-1:0] c1_delay_2;
  logic signed [C1_BITS-1:0] c1_delay_3;
  logic signed [C0_BITS-1:0] c0_delay_1;
  logic signed [C0_BITS-1:0] c0_delay_2;
  logic signed [C0_BITS-1:0] c0_delay_3;
  logic signed [C0_BITS-1:0] c0_delay_4;
  logic signed [C0_BITS-1:0] c0_delay_5;
  logic signed [V2_BITS-1:0] v2;
  logic signed [P2_BITS-1:0] p2;
  logic signed [V1_BITS-1:0] v1;
  logic signed [P1_BITS-1:0] p1;

  // rnd(p, 15) is p >>> 15 plus bit 14 of p
  always_ff @(posedge stage_clk[3]) begin
    p3         <= P3_BITS'(c3) * P3_BITS'(signed'(delay_pipe[2]));
    c2_delay_1 <= c2;
    c1_delay_1 <= c1;
    c0_delay_1 <= c0;
  end

  always_ff @(posedge stage_clk[4]) begin
    v2         <= V2_BITS'(c2_delay_1) + V2_BITS'(p3 >>> 15) + V2_BITS'({1'b0, p3[14]});
    c1_delay_2 <= c1_delay_1;
    c0_delay_2 <= c0_delay_1;
  end

  always_ff @(posedge stage_clk[5]) begin
    p2         <= P2_BITS'(v2) * P2_BITS'(signed'(delay_pipe[4]));
    c1_delay_3 <= c1_delay_2;
    c0_delay_3 <= c0_delay_2;
  end

  always_ff @(posedge stage_clk[6]) begin
    v1         <= V1_BITS'(c1_delay_3) + V1_BITS'(p2 >>> 15) + V1_BITS'({1'b0, p2[14]});
    c0_delay_4 <= c0_delay_3;
  end

  always_ff @(posedge stage_clk[7]) begin
    p1         <= P1_BITS'(v1) * P1_BITS'(signed'(delay_pipe[6]));
    c0_delay_5 <= c0_delay_4;
  end

  // last step and the output rounding, y = rnd(c0 + rnd(p1, 15), 1)
  logic [15:0] y;

  assign y = 16'((17'(c0_delay_5) + 17'(p1 >>> 15) + 17'({1'b0, p1[14]}) + 17'd1) >> 1);

  // output buffer, sized so that every sample in flight has a word
  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic [SLOT_BITS:0]   stored;
  logic [$clog2(CREDITS+1)-1:0] pending;
  logic                 pop;
  logic                 advance;
  logic                 send;
  logic [15:0]          slots [SLOTS];
  logic [15:0]          slot_head;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    logic [15:0] slot_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[7] && write_slot == SLOT_BITS'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= y;
    end

    assign slots[slot] = slot_data;
  end

  // out_ready loads the output register directly
  assign advance = !out_valid || out_ready;
  assign send = advance && stored != '0;
  assign room = pending != $bits(pending)'(CREDITS) || pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot  <= '0;
      stored     <= '0;
      pending    <= '0;
      pop        <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      if (stage_valid[7]) begin
        write_slot <= (write_slot == SLOT_BITS'(SLOTS - 1)) ? '0 : write_slot + 1'b1;
      end
      if (send) begin
        read_slot <= (read_slot == SLOT_BITS'(SLOTS - 1)) ? '0 : read_slot + 1'b1;
      end
      stored  <= stored + (SLOT_BITS + 1)'(stage_valid[7]) - (SLOT_BITS + 1)'(send);
      pending <= pending + $bits(pending)'(fire) - $bits(pending)'(pop);
      pop     <= out_valid && out_ready;
      if (advance) begin
        out_valid <= stored != '0;
      end
    end
  end

  // select the oldest word
  always_comb begin
    slot_head = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (read_slot == SLOT_BITS'(slot)) begin
        slot_head = slots[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data <= slot_head;
    end
  end

endmodule
