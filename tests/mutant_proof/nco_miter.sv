// NCO beside its rate mutant

module nco_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        step,
  input logic        take,
  input logic        flush,
  input logic        load,
  input logic [31:0] jump,
  input logic [23:0] rate
);

  logic [15:0] design_delay, mutant_delay;
  logic [2:0]  design_need, mutant_need;

  resampler_nco u_design (
    .clk, .rst_n, .step, .take, .flush, .load, .jump, .rate,
    .delay (design_delay),
    .need  (design_need)
  );

  resampler_nco_mutant u_mutant (
    .clk, .rst_n, .step, .take, .flush, .load, .jump, .rate,
    .delay (mutant_delay),
    .need  (mutant_need)
  );

  logic        started = 1'b0;
  logic [23:0] past_rate;

  always_ff @(posedge clk) begin
    started   <= 1'b1;
    past_rate <= rate;
  end

  // Reset is low in the first cycle and may return in any later one. The
  // rate is zero in reset and changes only into a cycle of load, as the
  // loop filter keeps it (rate_premise.sv).
  always_comb begin
    assume (started || !rst_n);
    assume (rst_n || rate == 24'd0);
    assume (!rst_n || load || rate == past_rate);
  end

  // compare the outputs
  always_comb begin
    assert (design_delay == mutant_delay);
    assert (design_need == mutant_need);
  end

endmodule
