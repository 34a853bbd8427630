# Repair after the clock tree

if {[info exists ::env(CLOCK_FLATTEN)] && $::env(CLOCK_FLATTEN)} {
  source $::env(FLOW_DIR)/clock_flatten.tcl
}
if {[info exists ::env(CLOCK_ROOT_AT_PIN)] && $::env(CLOCK_ROOT_AT_PIN)} {
  source $::env(FLOW_DIR)/clock_root.tcl
}
if {[info exists ::env(CLOCK_TRIM_WINDOW)] && $::env(CLOCK_TRIM_WINDOW) ne ""} {
  source $::env(FLOW_DIR)/clock_trim.tcl
}
source $::env(FLOW_DIR)/clock_macros.tcl

# Read the constraints again now that the tree is built, so that the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# buffer the scan enable's tree
set scan_enable_estimate -placement
source $::env(FLOW_DIR)/scan_enable_repair.tcl

# setup and hold at both corners, hold with the hold-fix list
source $::env(PROJECT_ROOT)/platform/hold_repair.tcl
repair_setup_and_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# check the scan enable's tree of buffers and inverters
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set largest 0
for {set index 0} {$index < [llength $nets]} {incr index} {
  set net [lindex $nets $index]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {__(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set largest [expr {max($largest, $loads)}]
}
puts "Post-tree: scan_en tree of [llength $nets] nets, largest fanout $largest"
if {$largest > 64} {
  error "Post-tree: scan_en drives $largest loads from one net"
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
