// Condition kept by the slope estimator: solve_valid is low in reset, and
// weight_low does not change into a cycle in which solve_valid is high.
// Every input of the estimator is free, and so are the outputs of its clock
// gates (models.sv is not read here), so the proof holds whatever the tone
// pipeline sends and however the gates open.

module slope_premise (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        early_valid,
  input logic [10:0] early_index,
  input logic [3:0]  early_weight,
  input logic        early_last,
  input logic        update_valid,
  input logic [10:0] update_index,
  input logic [3:0]  update_weight,
  input logic [31:0] update_coef_old,
  input logic [31:0] update_coef_new,
  input logic        update_last
);

  logic        solve_valid;
  logic [31:0] solve_delta;
  logic        weight_low;
  logic        denom_low;

  slope_estimator u_slope (.*);

  logic started = 1'b0;
  logic past_run = 1'b0;
  logic past_weight;

  always_ff @(posedge clk) begin
    started     <= 1'b1;
    past_run    <= rst_n;
    past_weight <= weight_low;
  end

  always_comb begin
    assume (started || !rst_n);
    assume (!past_run || rst_n);
    assert (rst_n || !solve_valid);
    assert (!started || !solve_valid || weight_low == past_weight);
  end

endmodule
