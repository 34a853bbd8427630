// Rate condition kept by the loop filter

module rate_premise (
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

  logic        started = 1'b0;
  logic [23:0] past_rate;

  always_ff @(posedge clk) begin
    started   <= 1'b1;
    past_rate <= nco_rate;
  end

  // Every input is free, and reset may return in any cycle after the first.
  always_comb begin
    assume (started || !rst_n);
    assert (rst_n || nco_rate == 24'd0);
    assert (!rst_n || nco_load || nco_rate == past_rate);
  end

endmodule
