# Scan enable and scan mode repair

# Every mode holds scan_en and scan_mode by case analysis, so their nets count
# as constant, carry no slew, and repair leaves their trees as placement built
# them. Sign-off still limits their slew, because the tester switches both.
# Free the ports for this repair alone, so that both trees are buffered for
# the slew and load of their wires, and hold them low again afterwards.
# Layout R10 left a 1.4 mm branch of the scan_mode tree at 0.60 ns.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
estimate_parasitics $scan_enable_estimate

# Slew alone would let one net take over 60 scan pins, so bound the fanout
# too, below the floorplan check's 64.
set_max_fanout 50 [current_design]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics $scan_enable_estimate
