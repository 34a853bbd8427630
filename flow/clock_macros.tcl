# Macro read clocks

# Each macro's read clock gate hangs from the branch of its latest read-data
# capture flop, beside the branch's driver, and a chain of buffers runs from
# the gate to the clk1 pin. The read data ends shortly after the rising edge
# of clk1, so the capture flops must be clocked no later than clk1 at every
# corner, with the derates of on-chip variation. With the gate at the head of
# the chain, the chain is quiet in the cycles without a read.
set block [ord::get_db_block]
set buffer_cell $::env(CLK1_BUFFER_CELL)
set buffer_count $::env(CLK1_BUFFERS)

# Return the late arrival of the rising clock edge at a pin, in ns.
proc late_clock_arrival {pin_name scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 [get_pins $pin_name]}
  if {![regexp {\(core_clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    error "Macro clocks: no core_clk arrival at $pin_name"
  }
  return $late
}

# Return the output pin that drives a net.
proc get_branch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "Macro clocks: [$net getName] has no driver"
}

set slow_scene [lindex $::env(CORNERS) 0]
set hung 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set clk1 [$inst findITerm clk1]

  # The capture flops are the wrapper's read_data register. Placement may
  # have buffered the read data, so they are found by name.
  set wrapper [string range $name 0 end-[string length .u_macro]]
  set flops {}
  foreach candidate [$block getInsts] {
    if {[string match "$wrapper.read_data*" [$candidate getName]] && [$candidate findITerm CLK] ne "NULL"} {
      lappend flops $candidate
    }
  }
  if {[llength $flops] == 0} {
    error "Macro clocks: no capture flop found for $name"
  }

  # pick the latest capture flop at the slow corner
  set latest ""
  set latest_arrival -1e9
  foreach flop $flops {
    set arrival [late_clock_arrival "[$flop getName]/CLK" $slow_scene]
    if {$arrival > $latest_arrival} {
      set latest $flop
      set latest_arrival $arrival
    }
  }
  set branch [[$latest findITerm CLK] getNet]
  set gate [get_branch_driver [$clk1 getNet]]
  set gate [$gate getInst]
  [$gate findITerm CLK] connect $branch

  # Spread the buffers evenly from the branch's driver to just outside the
  # macro edge that holds the pin, so that no stage drives a long wire and the
  # branch itself gains only a short stub.
  set driver_box [[[get_branch_driver $branch] getInst] getBBox]
  set from_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set from_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  $gate setLocation [$driver_box xMin] [$driver_box yMin]
  set pin_box [$clk1 getBBox]
  set macro_box [$inst getBBox]
  set to_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {([$pin_box yMin] + [$pin_box yMax]) / 2 > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
    set to_y [expr {[$macro_box yMax] + [ord::microns_to_dbu 4]}]
  } else {
    set to_y [expr {[$macro_box yMin] - [ord::microns_to_dbu 4]}]
  }
  set pin_name "$name/clk1"
  for {set stage 0} {$stage < $buffer_count} {incr stage} {
    set share [expr {$buffer_count > 1 ? double($stage) / ($buffer_count - 1) : 1.0}]
    set location [list [ord::dbu_to_microns [expr {round($from_x + $share * ($to_x - $from_x))}]] \
                       [ord::dbu_to_microns [expr {round($from_y + $share * ($to_y - $from_y))}]]]
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin_name] -location $location \
      -buffer_name "clk1_buf_${hung}_$stage" -net_name "clk1_net_${hung}_$stage"
  }
  puts [format "Macro clocks: %s read gate %s below %s (%d flops, latest %.3f ns at %s), %d buffers" \
    $name [$gate getName] [$branch getName] [llength $flops] $latest_arrival $slow_scene $buffer_count]
  incr hung
}
puts "Macro clocks: $hung macros"
