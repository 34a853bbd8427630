// The status unit beside its mutant with the enable of weight_short
// inverted. Both see the same inputs, under the conditions that the slope
// estimator, the loop filter and the block keep (each proved by a job of
// its own), and the claim is that their outputs never differ once the
// first status packet has started. The mutant's module is written from
// rtl/status_unit.sv by prove.py.

module status_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        solve_valid,
  input logic [31:0] solve_delta,
  input logic        weight_low,
  input logic        denom_low,
  input logic        nco_load,
  input logic        applied,
  input logic        rate_clipped,
  input logic [11:0] symbol_count,
  input logic [23:0] nco_rate,
  input logic [7:0]  lost_count
);

  logic        design_valid, mutant_valid;
  logic        design_last, mutant_last;
  logic        design_done, mutant_done;
  logic [31:0] design_data, mutant_data;
  logic [10:0] design_index, mutant_index;

  status_unit u_design (
    .clk, .rst_n, .scan_en (1'b0), .solve_valid, .solve_delta, .weight_low, .denom_low,
    .nco_load, .applied, .rate_clipped, .symbol_count, .nco_rate, .lost_count,
    .out_valid (design_valid),
    .out_data  (design_data),
    .out_index (design_index),
    .out_last  (design_last),
    .done      (design_done)
  );

  status_unit_mutant u_mutant (
    .clk, .rst_n, .scan_en (1'b0), .solve_valid, .solve_delta, .weight_low, .denom_low,
    .nco_load, .applied, .rate_clipped, .symbol_count, .nco_rate, .lost_count,
    .out_valid (mutant_valid),
    .out_data  (mutant_data),
    .out_index (mutant_index),
    .out_last  (mutant_last),
    .done      (mutant_done)
  );

  logic       started = 1'b0;
  logic       loaded = 1'b0;
  logic       past_run = 1'b0;
  logic       past_solve = 1'b0;
  logic       past_weight;
  logic [2:0] solve_history = 3'b000;

  always_ff @(posedge clk) begin
    started       <= 1'b1;
    past_run      <= rst_n;
    past_solve    <= solve_valid;
    past_weight   <= weight_low;
    solve_history <= {solve_history[1:0], solve_valid};
    if (nco_load) begin
      loaded <= 1'b1;
    end
  end

  // Reset is low in the first cycle and, once released, stays released.
  // The other conditions are those of loop_premise.sv (the NCO load follows
  // the solve by one cycle), slope_premise.sv (weight_low is steady into a
  // solve cycle) and spacing_top.sv (a solve comes at least four cycles
  // after the one before).
  always_comb begin
    assume (started || !rst_n);
    assume (!past_run || rst_n);
    assume (rst_n || (!solve_valid && !nco_load));
    assume (!started || nco_load == past_solve);
    assume (!started || !solve_valid || weight_low == past_weight);
    assume (!solve_valid || solve_history == 3'b000);
  end

  // The output registers that no reset sets are compared from the first
  // NCO load on, when both load their first word.
  always_comb begin
    assert (design_valid == mutant_valid);
    assert (design_last == mutant_last);
    assert (design_done == mutant_done);
    assert (!loaded || design_data == mutant_data);
    assert (!loaded || design_index == mutant_index);
  end

endmodule
