// Condition kept by the loop filter: nco_load is low in reset and follows
// solve_valid by one cycle out of reset. Every input is free.

module loop_premise (
  input logic        clk,
  input logic        rst_n,
  input logic [4:0]  gain_kp,
  input logic [4:0]  gain_ki,
  input logic        loop_enable,
  input logic        solve_valid,
  input logic [31:0] solve_delta,
  input logic        weight_low,
  input logic        denom_low,
  input logic        status_done
);

  logic        nco_load;
  logic [31:0] nco_jump;
  logic [23:0] nco_rate;
  logic [31:0] theta;
  logic        applied;
  logic        rate_clipped;
  logic [11:0] symbol_count;
  logic        correction_done;

  // functional mode
  logic        scan_en;
  assign scan_en = 1'b0;

  loop_filter u_loop (.*);

  logic started = 1'b0;
  logic past_run = 1'b0;
  logic past_solve = 1'b0;

  always_ff @(posedge clk) begin
    started    <= 1'b1;
    past_run   <= rst_n;
    past_solve <= solve_valid;
  end

  always_comb begin
    assume (started || !rst_n);
    assume (!past_run || rst_n);
    assert (rst_n || !nco_load);
    assert (!started || nco_load == (past_solve && past_run));
  end

endmodule
