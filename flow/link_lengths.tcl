# Link wire lengths

read_db $::env(LINK_DATABASE)
set block [ord::get_db_block]

# Buffers, inverters and delay cells pass a link on to the cell behind them.
proc passes {inst} {
  return [regexp {__(buf|bufbuf|clkbuf|inv|clkinv|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$} [[$inst getMaster] getName]]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follow a net through buffers to the cells that end the link.
proc far_cells {net direction} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [lsearch -exact $seen [$net getName]] >= 0} {
      continue
    }
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] ne "CORE" && ![[$inst getMaster] isBlock]} {
        continue
      }
      set wanted [expr {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$wanted} {
        continue
      }
      if {[passes $inst]} {
        foreach other [$inst getITerms] {
          set next [expr {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$next && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      } else {
        lappend found $inst
      }
    }
  }
  return $found
}

# measure each port to the farthest cell of its link
set report [open $::env(LINK_REPORT) w]
puts $report [format "%-28s %-6s %10s %s" port side um cell]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  set longest 0
  set far "-"
  foreach inst [far_cells [$bterm getNet] $direction] {
    lassign [centre $inst] x y
    set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$length > $longest} {
      set longest $length
      set far [$inst getName]
    }
  }
  puts $report [format "%-28s %-6s %10.1f %s" [$bterm getName] $direction [ord::dbu_to_microns $longest] $far]
}
close $report
puts "Links: wrote $::env(LINK_REPORT)"
