# Tavira-TR scan shift mode
#
# Both clocks shift at 20 MHz in either speed grade. The functional core
# period, CORE_PERIOD in ns (12.5 for the 80 MHz grade, 11.111 for the 90 MHz
# grade), bounds the reset and crossing paths below, as in functional mode.
if {![info exists ::env(CORE_PERIOD)]} {
    error "CORE_PERIOD is not set: the core clock period in ns of the speed grade (12.5 or 11.111)"
}
set core_period $::env(CORE_PERIOD)
if {![string is double -strict $core_period] || $core_period <= 0} {
    error "CORE_PERIOD is '$core_period', not a period in ns"
}

# core clock
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# AFE sample clock
create_clock -name afe_clk -period 50.0 [get_ports afe_clk]
set_clock_uncertainty -setup 0.4 [get_clocks afe_clk]
set_clock_uncertainty -hold 0.05 [get_clocks afe_clk]

# mode
# Hold the scan enable high so that every register takes the chain's input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode high so that the reset ports bypass their synchronizers and the macros stay deselected.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM macros' Liberty limits their address and mask pins to 0.04 ns, which no cell meets, and the flow reads a
# copy without that limit. Hold the whole design to 0.5 ns, the macros' own default, so that those pins keep a limit.
set_max_transition 0.5 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so they take twice the derate of the cells.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# AFE samples, west
set afe_arrival [at_mean_arrival afe_clk]
set afe_inputs [get_ports {afe_valid afe_data[*]}]
set_input_delay {*}$afe_arrival -max 10.0 $afe_inputs
set_input_delay {*}$afe_arrival -min 0.0 $afe_inputs
set_output_delay {*}$afe_arrival -max 10.0 [get_ports afe_ready]
set_output_delay {*}$afe_arrival -min 0.0 [get_ports afe_ready]

# FFT samples and tones, south
set core_arrival [at_mean_arrival core_clk]
set fft_inputs [get_ports {fft_smp_ready fft_tone_valid fft_tone_data[*] fft_tone_index[*] fft_tone_last fft_tone_config}]
set fft_outputs [get_ports {fft_smp_valid fft_smp_data[*] fft_tone_ready}]
set_input_delay {*}$core_arrival -max 10.0 $fft_inputs
set_input_delay {*}$core_arrival -min 0.0 $fft_inputs
set_output_delay {*}$core_arrival -max 10.0 $fft_outputs
set_output_delay {*}$core_arrival -min 0.0 $fft_outputs

# demapper, north
set dm_outputs [get_ports {dm_valid dm_data[*] dm_index[*] dm_bits[*] dm_last dm_status}]
set_input_delay {*}$core_arrival -max 10.0 [get_ports dm_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports dm_ready]
set_output_delay {*}$core_arrival -max 10.0 $dm_outputs
set_output_delay {*}$core_arrival -min 0.0 $dm_outputs

# scan, east
# Chain 0 holds the AFE-side registers and every other chain the core's, so each chain's ports go with its clock.
set chain_count [llength [get_ports {scan_in[*]}]]
set core_scan_inputs {scan_en scan_mode}
set core_scan_outputs {}
for {set chain 1} {$chain < $chain_count} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_arrival -max 10.0 [get_ports $core_scan_inputs]
set_input_delay {*}$core_arrival -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_arrival -max 10.0 [get_ports $core_scan_outputs]
set_output_delay {*}$core_arrival -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$afe_arrival -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$afe_arrival -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$afe_arrival -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$afe_arrival -min 0.0 [get_ports {scan_out[0]}]

# asynchronous resets
# With test mode high the reset ports clear every register directly, and they are held still while the chains shift,
# so they get no input delay. Bound them to the functional core period and drop their removal checks.
set reset_ports [get_ports {afe_rst_n core_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# input FIFO, AFE side to core side
# The write pointer and the lost count are Gray coded and the acknowledgment is one flag, each into a synchronizer.
# Bound them to the functional core period and drop their hold checks.
set afe_to_core_sync [get_pins {u_afe_fifo.u_write_sync.stage[0]*/D u_afe_fifo.u_lost_sync.stage[0]*/D u_afe_fifo.u_ack_sync.stage[0]*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks afe_clk] -to $afe_to_core_sync
set_false_path -hold -from [get_clocks afe_clk] -to $afe_to_core_sync

# The output register reads a word only behind the synchronized write pointer, when it has been still for two core
# cycles. Bound the word to the functional core period and drop its hold check.
set fifo_output [get_pins {u_afe_fifo.rd_data*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks afe_clk] -to $fifo_output
set_false_path -hold -from [get_clocks afe_clk] -to $fifo_output

# input FIFO, core side to AFE side
# The read pointer is Gray coded and the running flag is one bit, each into a synchronizer. Bound them to the functional
# core period and drop their hold checks.
set core_to_afe_sync [get_pins {u_afe_fifo.u_read_sync.stage[0]*/D u_afe_fifo.u_running_sync.stage[0]*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_afe_sync
set_false_path -hold -from [get_clocks core_clk] -to $core_to_afe_sync
