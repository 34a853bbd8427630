// Condition kept by the block: in functional mode, from one reset of both
// domains, two solves of the slope estimator are at least four core_clk
// cycles apart, whatever the ports receive. The solve pulse is brought out
// to probe_solve by the proof's script. Clock gates are modelled as
// latches and the SRAM macros' read data is free (models.sv).

module spacing_top (
  input  logic        afe_clk,
  input  logic        afe_rst_n,
  input  logic        afe_valid,
  input  logic [13:0] afe_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fft_smp_ready,
  input  logic        fft_tone_valid,
  input  logic [31:0] fft_tone_data,
  input  logic [10:0] fft_tone_index,
  input  logic        fft_tone_last,
  input  logic        fft_tone_config,
  input  logic        dm_ready,
  input  logic [10:0] scan_in
);

  logic probe_solve;

  tavira_tr u_dut (
    .afe_clk, .afe_rst_n, .afe_valid, .afe_data, .afe_ready (),
    .core_clk, .core_rst_n,
    .fft_smp_valid (), .fft_smp_data (), .fft_smp_ready,
    .fft_tone_valid, .fft_tone_data, .fft_tone_index, .fft_tone_last,
    .fft_tone_config, .fft_tone_ready (),
    .dm_valid (), .dm_data (), .dm_index (), .dm_bits (), .dm_last (),
    .dm_status (), .dm_ready,
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in, .scan_out ()
  );

  reg       started = 1'b0;
  reg [2:0] solve_history = 3'b000;

  always @(posedge core_clk) begin
    started       <= 1'b1;
    solve_history <= {solve_history[1:0], probe_solve};
  end

  always @* begin
    assume (started ? (core_rst_n && afe_rst_n) : (!core_rst_n && !afe_rst_n));
    assert (!probe_solve || solve_history == 3'b000);
  end

endmodule
