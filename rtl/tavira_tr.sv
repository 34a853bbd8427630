// Tavira-TR top level

module tavira_tr #(
  parameter int FARROW_TAPS = 6,
  parameter int SCAN_CHAINS = 11
) (
  // AFE samples, west
  input  logic                   afe_clk,
  input  logic                   afe_rst_n,
  input  logic                   afe_valid,
  input  logic [13:0]            afe_data,
  output logic                   afe_ready,

  // core clock and reset, south
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // FFT samples out, south
  output logic                   fft_smp_valid,
  output logic [15:0]            fft_smp_data,
  input  logic                   fft_smp_ready,

  // FFT tones and configuration in, south
  input  logic                   fft_tone_valid,
  input  logic [31:0]            fft_tone_data,
  input  logic [10:0]            fft_tone_index,
  input  logic                   fft_tone_last,
  input  logic                   fft_tone_config,
  output logic                   fft_tone_ready,

  // demapper, north
  output logic                   dm_valid,
  output logic [31:0]            dm_data,
  output logic [10:0]            dm_index,
  output logic [3:0]             dm_bits,
  output logic                   dm_last,
  output logic                   dm_status,
  input  logic                   dm_ready,

  // scan, east
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic        afe_rst_sync_n;
  logic        core_rst_sync_n;

  logic        fifo_valid;
  logic [13:0] fifo_data;
  logic        fifo_take;
  logic        fifo_flush;
  logic [7:0]  lost_count;

  logic        sweep_active;

  logic        nco_load;
  logic [31:0] nco_jump;
  logic [23:0] nco_rate;
  logic [31:0] theta;
  logic        correction_done;

  logic [4:0]  gain_kp;
  logic [4:0]  gain_ki;
  logic        loop_enable;

  logic        early_valid;
  logic [10:0] early_index;
  logic [3:0]  early_weight;
  logic        early_last;
  logic        update_valid;
  logic [10:0] update_index;
  logic [3:0]  update_weight;
  logic [31:0] update_coef_old;
  logic [31:0] update_coef_new;
  logic        update_last;

  logic        solve_valid;
  logic [31:0] solve_delta;
  logic        solve_weight_low;
  logic        solve_denom_low;

  logic        status_valid;
  logic [31:0] status_data;
  logic [10:0] status_index;
  logic        status_last;
  logic        status_done;

  logic        tone_out_valid;
  logic [31:0] tone_out_data;
  logic [10:0] tone_out_index;
  logic [3:0]  tone_out_bits;
  logic        tone_out_last;
  logic        tone_out_status;
  logic        dm_pop;

  logic        loop_applied;
  logic        loop_rate_clipped;
  logic [11:0] symbol_count;

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // reset synchronizers
  reset_sync u_afe_reset (
    .clk       (afe_clk),
    .rst_in_n  (afe_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (afe_rst_sync_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  // input FIFO across afe_clk and core_clk
  afe_fifo u_afe_fifo (
    .afe_clk     (afe_clk),
    .afe_rst_n   (afe_rst_sync_n),
    .afe_valid   (afe_valid),
    .afe_data    (afe_data),
    .afe_ready   (afe_ready),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_sync_n),
    .scan_en     (scan_en),
    .rd_valid    (fifo_valid),
    .rd_data     (fifo_data),
    .rd_take     (fifo_take),
    .rd_flush    (fifo_flush),
    .lost_count  (lost_count)
  );

  // Farrow resampler with its NCO
  farrow_resampler #(
    .TAPS (FARROW_TAPS)
  ) u_resampler (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .hold          (sweep_active),
    .in_valid      (fifo_valid),
    .in_data       (fifo_data),
    .in_take       (fifo_take),
    .flush         (fifo_flush),
    .nco_load      (nco_load),
    .nco_jump      (nco_jump),
    .nco_rate      (nco_rate),
    .out_valid     (fft_smp_valid),
    .out_data      (fft_smp_data),
    .out_ready     (fft_smp_ready)
  );

  // per-tone equalizer, tables and configuration
  tone_pipeline u_tone_pipeline (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .tone_valid      (fft_tone_valid),
    .tone_data       (fft_tone_data),
    .tone_index      (fft_tone_index),
    .tone_last       (fft_tone_last),
    .tone_config     (fft_tone_config),
    .tone_ready      (fft_tone_ready),
    .sweep_active    (sweep_active),
    .theta           (theta),
    .correction_done (correction_done),
    .gain_kp         (gain_kp),
    .gain_ki         (gain_ki),
    .loop_enable     (loop_enable),
    .early_valid     (early_valid),
    .early_index     (early_index),
    .early_weight    (early_weight),
    .early_last      (early_last),
    .update_valid    (update_valid),
    .update_index    (update_index),
    .update_weight   (update_weight),
    .update_coef_old (update_coef_old),
    .update_coef_new (update_coef_new),
    .update_last     (update_last),
    .out_valid       (tone_out_valid),
    .out_data        (tone_out_data),
    .out_index       (tone_out_index),
    .out_bits        (tone_out_bits),
    .out_last        (tone_out_last),
    .out_status      (tone_out_status),
    .out_pop         (dm_pop)
  );

  // drift estimate from the coefficient updates
  slope_estimator u_slope_estimator (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .early_valid     (early_valid),
    .early_index     (early_index),
    .early_weight    (early_weight),
    .early_last      (early_last),
    .update_valid    (update_valid),
    .update_index    (update_index),
    .update_weight   (update_weight),
    .update_coef_old (update_coef_old),
    .update_coef_new (update_coef_new),
    .update_last     (update_last),
    .solve_valid     (solve_valid),
    .solve_delta     (solve_delta),
    .weight_low      (solve_weight_low),
    .denom_low       (solve_denom_low)
  );

  // second-order loop to the NCO and the rotation
  loop_filter u_loop_filter (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .gain_kp         (gain_kp),
    .gain_ki         (gain_ki),
    .loop_enable     (loop_enable),
    .solve_valid     (solve_valid),
    .solve_delta     (solve_delta),
    .weight_low      (solve_weight_low),
    .denom_low       (solve_denom_low),
    .status_done     (status_done),
    .nco_load        (nco_load),
    .nco_jump        (nco_jump),
    .nco_rate        (nco_rate),
    .theta           (theta),
    .applied         (loop_applied),
    .rate_clipped    (loop_rate_clipped),
    .symbol_count    (symbol_count),
    .correction_done (correction_done)
  );

  // symbol status packets
  status_unit u_status_unit (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .solve_valid  (solve_valid),
    .solve_delta  (solve_delta),
    .weight_low   (solve_weight_low),
    .denom_low    (solve_denom_low),
    .nco_load     (nco_load),
    .applied      (loop_applied),
    .rate_clipped (loop_rate_clipped),
    .symbol_count (symbol_count),
    .nco_rate     (nco_rate),
    .lost_count   (lost_count),
    .out_valid    (status_valid),
    .out_data     (status_data),
    .out_index    (status_index),
    .out_last     (status_last),
    .done         (status_done)
  );

  // output FIFO to the demapper
  dm_link u_dm_link (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .tone_valid   (tone_out_valid),
    .tone_data    (tone_out_data),
    .tone_index   (tone_out_index),
    .tone_bits    (tone_out_bits),
    .tone_last    (tone_out_last),
    .tone_status  (tone_out_status),
    .status_valid (status_valid),
    .status_data  (status_data),
    .status_index (status_index),
    .status_last  (status_last),
    .pop          (dm_pop),
    .dm_valid     (dm_valid),
    .dm_data      (dm_data),
    .dm_index     (dm_index),
    .dm_bits      (dm_bits),
    .dm_last      (dm_last),
    .dm_status    (dm_status),
    .dm_ready     (dm_ready)
  );

endmodule
