// Second-order timing loop

module loop_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration
  input  logic [4:0]  gain_kp,
  input  logic [4:0]  gain_ki,
  input  logic        loop_enable,

  // solve result
  input  logic        solve_valid,
  input  logic [31:0] solve_delta,
  input  logic        weight_low,
  input  logic        denom_low,

  input  logic        status_done,

  // NCO and rotation
  output logic        nco_load,
  output logic [31:0] nco_jump,
  output logic [23:0] nco_rate,
  output logic [31:0] theta,

  output logic        applied,
  output logic        rate_clipped,
  output logic [11:0] symbol_count,
  output logic        correction_done
);

  logic               correct;
  logic signed [31:0] delta;
  logic signed [31:0] proportional;
  logic signed [31:0] integral;
  logic signed [31:0] rotation_step;
  logic [5:0]         rotation_shift;
  logic signed [32:0] rate_sum;
  logic [23:0]        rate_next;
  logic               rate_over;
  logic               solve_clk;

  // scale the drift by the gains
  assign correct      = loop_enable && !weight_low && !denom_low;
  assign delta        = solve_delta;
  assign proportional = delta >>> gain_kp;
  assign integral     = delta >>> gain_ki;

  // The rotation turns back by p >>> 12, which is the drift shifted by
  // kp + 12 in one step.
  assign rotation_shift = {1'b0, gain_kp} + 6'd12;
  assign rotation_step  = delta >>> rotation_shift;

  // integrate the rate with saturation
  assign rate_sum = 33'($signed(nco_rate)) + 33'(integral);

  assign rate_over = (rate_sum > 33'sd8388607) || (rate_sum < -33'sd8388608);

  always_comb begin
    if (rate_sum > 33'sd8388607) begin
      rate_next = 24'h7fffff;
    end else if (rate_sum < -33'sd8388608) begin
      rate_next = 24'h800000;
    end else begin
      rate_next = rate_sum[23:0];
    end
  end

  // The solve registers load once a symbol, so their clock runs only in
  // the solve's cycle and the NCO load's.
  clock_gate u_solve_gate (
    .clk         (clk),
    .enable      (solve_valid || nco_load),
    .test_enable (scan_en),
    .gated_clk   (solve_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_load <= 1'b0;
    end else begin
      nco_load <= solve_valid;
    end
  end

  // load the NCO and the rotation in the cycle after the solve
  always_ff @(posedge solve_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_rate     <= 24'd0;
      theta        <= 32'd0;
      applied      <= 1'b0;
      rate_clipped <= 1'b0;
    end else begin
      if (solve_valid) begin
        applied      <= correct;
        rate_clipped <= correct && rate_over;
        if (correct) begin
          nco_rate <= rate_next;
          theta    <= theta - rotation_step;
        end
      end
    end
  end

  // The NCO reads the jump only with nco_load.
  always_ff @(posedge solve_clk) begin
    if (solve_valid) begin
      nco_jump <= correct ? proportional : 32'd0;
    end
  end

  // count the symbols after each load
  always_ff @(posedge solve_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= 12'd0;
    end else if (nco_load) begin
      symbol_count <= symbol_count + 12'd1;
    end
  end

  // The status packet always follows the NCO load, so its end marks the
  // whole correction as done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_done <= 1'b0;
    end else begin
      correction_done <= status_done;
    end
  end

endmodule
