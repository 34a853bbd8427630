# Macro rows

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set keepout_x [expr {[$die xMax] - [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]}]
set keepout_y [expr {[$die yMax] - [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]}]

# Macros are found by their wrapper's instance name, never by position.
proc find_macro {block name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*.${name}.u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "Macros: [llength $found] instances match $name"
  }
  return [lindex $found 0]
}

# Place one row of macros from west to east between two x limits, counting
# in whole sites. The gaps share the spare width, and the wide gap gets two
# shares for a link that crosses the row there. A macro of a row hung from
# the north core edge that reaches under the keep-out hangs from the
# keep-out's south edge instead.
proc place_row {block names orient x_start x_end y_edge wide_gap} {
  global keepout_x keepout_y
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set channel [ord::microns_to_dbu $::env(MACRO_CHANNEL)]
  set channel_sites [expr {($channel + $site_width - 1) / $site_width}]
  set insts {}
  set width_sites 0
  foreach name $names {
    set inst [find_macro $block $name]
    lappend insts $inst
    incr width_sites [expr {([[$inst getMaster] getWidth] + $site_width - 1) / $site_width}]
  }
  set gaps [expr {[llength $insts] + 1}]
  set spare [expr {($x_end - $x_start) / $site_width - $width_sites - $gaps * $channel_sites}]
  if {$spare < 0} {
    error "Macros: row [join $names] is [expr {-$spare}] sites too wide"
  }
  set share [expr {$spare / ($gaps + 1)}]

  set x_sites 0
  set placed {}
  for {set index 0} {$index < [llength $insts]} {incr index} {
    set inst [lindex $insts $index]
    incr x_sites [expr {$channel_sites + ($index == $wide_gap ? 2 : 1) * $share}]
    set x [expr {$x_start + $x_sites * $site_width}]
    set height [[$inst getMaster] getHeight]

    # South row macros sit on the channel, north row macros hang from it.
    set core_y [[$block getCoreArea] yMin]
    set top $y_edge
    if {$orient eq "MX" && $y_edge == [[$block getCoreArea] yMax] && $x + [[$inst getMaster] getWidth] > $keepout_x} {
      set top $keepout_y
    }
    if {$orient eq "R0"} {
      set y [expr {$y_edge + (($channel + $row_height - 1) / $row_height) * $row_height}]
    } else {
      set y [expr {$core_y + (($top - $channel - $height - $core_y) / $row_height) * $row_height}]
    }
    place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -orientation $orient -exact
    $inst setPlacementStatus LOCKED
    puts "Macros: [$inst getName] [[$inst getMaster] getName] $orient at\
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    lappend placed $inst
    incr x_sites [expr {([[$inst getMaster] getWidth] + $site_width - 1) / $site_width}]
  }
  return $placed
}

# Rows from the layout settings, each as orientation, edge (south, north or
# y in um), x limits (core, keepout or x in um), macros and wide gap. R0 rows
# stand on their edge and MX rows hang from it.
proc edge_y {block edge} {
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  switch -- $edge {
    south {return [$core yMin]}
    north {return [$core yMax]}
  }
  set y [ord::microns_to_dbu $edge]
  return [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
}
proc edge_x {block edge side} {
  global keepout_x
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  if {$edge eq "core"} {
    return [expr {$side eq "west" ? [$core xMin] : [$core xMax]}]
  }
  if {$edge eq "keepout"} {
    return $keepout_x
  }
  set x [ord::microns_to_dbu $edge]
  return [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
}

# place each row, read ports toward the logic
set rows {}
foreach row $::env(MACRO_ROWS) {
  lassign $row orient edge x_limits names wide_gap
  set y_edge [edge_y $block $edge]
  set x_start [edge_x $block [lindex $x_limits 0] west]
  set x_end [edge_x $block [lindex $x_limits 1] east]
  lappend rows [list [place_row $block $names $orient $x_start $x_end $y_edge $wide_gap] $orient $y_edge $x_start $x_end]
}

# Soft blockages cover the gaps and the outer channel of every row, so that
# global placement leaves them to the wires.
proc block_row {block insts orient edge_y x_start x_end} {
  set x $x_start
  set previous {}
  foreach inst [concat $insts [list {}]] {
    if {$inst ne ""} {
      set box [$inst getBBox]
      set next_x [$box xMin]
    } else {
      set next_x $x_end
    }
    set reach $edge_y
    foreach neighbour [list $previous $inst] {
      if {$neighbour ne ""} {
        set neighbour_box [$neighbour getBBox]
        set far [expr {$orient eq "R0" ? [$neighbour_box yMax] : [$neighbour_box yMin]}]
        if {abs($far - $edge_y) > abs($reach - $edge_y)} {
          set reach $far
        }
      }
    }
    if {$next_x > $x && $reach != $edge_y} {
      set blockage [odb::dbBlockage_create $block $x [expr {min($edge_y, $reach)}] $next_x [expr {max($edge_y, $reach)}]]
      $blockage setSoft
    }
    if {$inst ne ""} {
      set near [expr {$orient eq "R0" ? [$box yMin] : [$box yMax]}]
      set blockage [odb::dbBlockage_create $block [$box xMin] [expr {min($edge_y, $near)}] [$box xMax] [expr {max($edge_y, $near)}]]
      $blockage setSoft
      set x [$box xMax]
    }
    set previous $inst
  }
}
foreach row $rows {
  lassign $row insts orient y_edge x_start x_end
  block_row $block $insts $orient $y_edge $x_start $x_end
}
puts "Macros: [llength [$block getBlockages]] blockages"
