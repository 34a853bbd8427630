# Tavira-TR clock tree, routing and finishing settings

# Clock tree for the registers alone, with bounded skew and no waiting of
# one tree for another. clk1 of each macro is hung below its capture flops
# afterwards, through a chain of buffers. The distance between tree cells is
# left to the builder, because a limit of 800 um held the root buffer 350 um
# away from the clock pin and the port's driver then charged that wire.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -root_buf $(CTS_ROOT_BUFFER) $(CTS_TOOL_ARGS)
export CLK1_BUFFER_CELL = sky130_fd_sc_hd__clkbuf_16

# Clock gates whose registers span more than CLOCK_GATE_SPAN um, or number
# more than CLOCK_GATE_SINKS, are copied once for each group of registers
# before the tree is built. Fewer, larger groups than release 1.4's (500 um,
# 250 registers) leave more of each critical path below one copy, where the
# derates take less of the clock, and gave a shallower tree (trial T4).
export CLOCK_GATE_SPAN = 800
export CLOCK_GATE_SINKS = 400

# After the tree, every leaf whose registers see the clock more than
# CLOCK_TRIM_WINDOW ns before the latest leaf gets a buffer ahead of it, so
# that the registers' arrivals spread over less than the 0.3 ns allowed.
export CLOCK_TRIM_WINDOW = 0.22
export CLOCK_TRIM_CELL = sky130_fd_sc_hd__clkbuf_4

# Switches of three tree trials, all off: gates as leaves of the tree with
# no buffer below them, one stage taken out of every branch, and the root
# moved to the pin after the tree, which spread the registers' arrivals
# past 0.3 ns at the slow corner
export CLOCK_GATE_LEAVES = 0
export CLOCK_FLATTEN = 0
export CLOCK_ROOT_AT_PIN = 0

# The derates take 10% of the latency that clk1 shares with its capture
# flops, about 0.1 ns at the fast corner, and the chain must outlast that.
export CLK1_BUFFERS = 5

# Repair after the tree, in POST_CTS_TCL once the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
# Repair keeps 0.6 ns of setup slack in hand. The copies of the clock gates
# leave paths between two copies of one gate less common tree, and sign-off
# read 0.42 ns on such a path with 0.1 ns kept in hand.
export SETUP_SLACK_MARGIN = 0.6
export HOLD_SLACK_MARGIN = 0.1

# Routed and extracted wires come out longer than the estimates, so repair
# keeps a fifth of each slew and capacitance limit in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Global route on met1 to met4, with repair and antennas in the hook. The
# stock step's repair is skipped because it runs hold repair with the whole
# don't-use list barred, the hold-fix list's delay cells too.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Decap before detailed routing, so that the router sees it. The target holds
# one cycle's charge of the standard cells (35.7 mW at 80 MHz) to a 5% droop.
# Two sites stay free beside every logic cell for the router's antenna diodes.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export DECAP_TARGET_PF = 2750
export DECAP_MACRO_BAND = $(PDN_MET4_PITCH)
export DECAP_CLOCK_BAND = 10
export DECAP_BIN_SIZE = 50
export DECAP_CLEARANCE_SITES = 2

# Capacitance in fF at tt, 1.8 V, from flow/decap_capacitance.py
export DECAP_CELL_CAPACITANCE = sky130_fd_sc_hd__decap_3 6.8 sky130_fd_sc_hd__decap_4 11.8 \
	sky130_fd_sc_hd__decap_6 21.7 sky130_fd_sc_hd__decap_8 31.7 sky130_fd_sc_hd__decap_12 51.7

# Fill cells after detailed route, no metal fill
export USE_FILL = 0

# The final report skips the flow's own drop analysis, which sign-off makes
# with the real feed points.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export SKIP_REPORT_METRICS = 1
