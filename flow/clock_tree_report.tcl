# Clock tree report: the tree of core_clk level by level, with the arrival at
# every register and macro clock pin at the slow corner, for the trial table
# of the implementation notes (section Clock tree).
#
# Settings in the environment:
#   TREE_DATABASE  a layout database after the clock tree
#   TREE_SLOW_LIBS, TREE_FAST_LIBS, TREE_TYPICAL_LIBS  Liberty of each corner
#   TREE_SDC       the constraints
#   TREE_RC        the wire RC table
#   TREE_PARASITICS placement or global_routing (the estimate to time with)
#   TREE_REPORT    the report to write; TREE_REPORT.sinks gets one line a sink
#   TREE_ACTIVITY  optional: an activity file of set_power_activity lines for
#                  the clock gates' outputs, for the tree power estimate

define_corners slow fast typical
foreach corner {slow fast typical} {
  foreach lib $::env(TREE_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TREE_DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
source $::env(TREE_RC)
if {$::env(TREE_PARASITICS) eq "global_routing"} {
  global_route -allow_congestion
}
estimate_parasitics -$::env(TREE_PARASITICS)

# A cell on the clock path: a buffer, an inverter or a clock gate. Its clock
# input and its output are returned, or an empty list for a sink.
proc tree_cell_pins {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s[0-9]+)_[0-9]+$} $master]} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    return [list $input $output]
  }
  if {[regexp {__s?dlclkp_[0-9]+$} $master]} {
    return [list [$inst findITerm CLK] [$inst findITerm GCLK]]
  }
  return {}
}

# Late arrival of the rising core_clk edge at a pin, in ns
proc late_arrival {pin_name {corner slow}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin_name]}
  if {![regexp {\(core_clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    return ""
  }
  return $late
}

# Walk the tree from the port, level by level.
set port_net [[$block findBTerm core_clk] getNet]
set queue [list [list $port_net 0 "core_clk"]]
set sinks {}
set cells {}
set gates {}
for {set index 0} {$index < [llength $queue]} {incr index} {
  lassign [lindex $queue $index] net depth parent
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pins [tree_cell_pins $inst]
    if {[llength $pins] == 2 && [$iterm getMTerm] eq [[lindex $pins 0] getMTerm]} {
      set out_net [[lindex $pins 1] getNet]
      set kind [expr {[regexp {dlclkp} [[$inst getMaster] getName]] ? "gate" : "buffer"}]
      set fanout [expr {$out_net eq "NULL" ? 0 : [llength [$out_net getITerms]] - 1}]
      lassign [$inst getLocation] x y
      lappend cells [list [$inst getName] [[$inst getMaster] getName] [expr {$depth + 1}] $kind $parent \
        $fanout [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] "[$inst getName]/[[[lindex $pins 1] getMTerm] getName]"]
      if {$kind eq "gate"} {
        lappend gates [$inst getName]
      }
      if {$out_net ne "NULL"} {
        lappend queue [list $out_net [expr {$depth + 1}] [$inst getName]]
      }
      continue
    }
    set master [$inst getMaster]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    if {[$master isBlock]} {
      lappend sinks [list $pin_name macro $depth $parent $x $y]
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [list $pin_name register $depth $parent $x $y]
    }
  }
}

# Arrival at each sink, and the summary
set sink_file [open "$::env(TREE_REPORT).sinks" w]
puts $sink_file "# pin kind cells_below_pin late_arrival_ns driver x_um y_um"
set sum 0.0
set fast_sum 0.0
set count 0
set latest -1e9
set earliest 1e9
set depth_min 1000
set depth_max 0
array set depth_count {}
foreach sink $sinks {
  lassign $sink pin_name kind depth parent x y
  set arrival [late_arrival $pin_name]
  puts $sink_file [format "%s %s %d %s %s %.1f %.1f" $pin_name $kind $depth $arrival $parent $x $y]
  if {$kind ne "register" || $arrival eq ""} {
    continue
  }
  set sum [expr {$sum + $arrival}]
  set fast_sum [expr {$fast_sum + [late_arrival $pin_name fast]}]
  incr count
  set latest [expr {max($latest, $arrival)}]
  set earliest [expr {min($earliest, $arrival)}]
  set depth_min [expr {min($depth_min, $depth)}]
  set depth_max [expr {max($depth_max, $depth)}]
  if {![info exists depth_count($depth)]} { set depth_count($depth) 0 }
  incr depth_count($depth)
}
close $sink_file
if {$count == 0} {
  error "Clock tree report: no register of core_clk has an arrival"
}

set cell_file [open "$::env(TREE_REPORT).cells" w]
puts $cell_file "# cell master level kind driver fanout x_um y_um late_arrival_ns"
foreach cell $cells {
  lassign $cell name master level kind parent fanout x y output
  puts $cell_file [format "%s %s %d %s %s %d %.1f %.1f %s" $name $master $level $kind $parent $fanout $x $y \
    [late_arrival $output]]
}
close $cell_file

set buffers 0
set holds 0
foreach cell $cells {
  if {[lindex $cell 3] eq "buffer"} { incr buffers }
}
foreach inst [$block getInsts] {
  if {[string match "hold*" [$inst getName]]} { incr holds }
}

# Tree power: the clock cells alone, with the gates' outputs at their
# workload activity where a file gives it, else at the clock's.
if {[info exists ::env(TREE_ACTIVITY)] && $::env(TREE_ACTIVITY) ne ""} {
  source $::env(TREE_ACTIVITY)
}
set_power_activity -input -activity 0.1
set_power_activity -input_port core_clk -activity 2.0
set tree_power 0.0
foreach cell $cells {
  set inst [get_cells [lindex $cell 0]]
  set values [sta::instance_power $inst [sta::find_scene typical]]
  set tree_power [expr {$tree_power + [lindex $values 3]}]
}

set report [open $::env(TREE_REPORT) w]
puts $report [format "Clock tree of core_clk, %s estimate; arrivals at the slow corner unless named" $::env(TREE_PARASITICS)]
puts $report [format "registers %d, macro clock pins %d" $count [expr {[llength $sinks] - $count}]]
puts $report [format "mean late arrival at the registers %.3f ns, earliest %.3f ns, latest %.3f ns" \
  [expr {$sum / $count}] $earliest $latest]
puts $report [format "mean late arrival at the registers, fast corner %.3f ns" [expr {$fast_sum / $count}]]
puts $report [format "cells below the pin %d to %d" $depth_min $depth_max]
foreach depth [lsort -integer [array names depth_count]] {
  puts $report [format "  %2d cells: %d registers" $depth $depth_count($depth)]
}
puts $report [format "clock buffers %d, clock gates %d, hold buffers %d" $buffers [llength $gates] $holds]
puts $report [format "tree power estimate %.3f mW (clock cells at the typical corner, gates at their workload activity where given)" \
  [expr {$tree_power * 1000.0}]]
with_output_to_variable setup {report_worst_slack -max -digits 3}
with_output_to_variable hold {report_worst_slack -min -digits 3}
puts $report "setup, slow corner: [string trim $setup]"
puts $report "hold, all corners: [string trim $hold]"
close $report
puts "Clock tree report: $::env(TREE_REPORT)"
