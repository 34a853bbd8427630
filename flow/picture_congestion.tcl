# Global route congestion data

if {![file isfile $::env(PICTURE_DATABASE)]} {
  error "Picture: no database $::env(PICTURE_DATABASE)"
}
read_db $::env(PICTURE_DATABASE)
puts "Picture: read $::env(PICTURE_DATABASE)"
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Route again with the flow's layers and adjustments, so that the guides and
# the congestion report come from one run.
set settings $::env(FLOW_DIR)/global_route.tcl
source $settings
global_route -allow_congestion -verbose -congestion_report_file $::env(PICTURE_REPORT)

set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2 || [llength [$grid getGridY]] < 2} {
  error "Picture: no GCell grid in $::env(PICTURE_DATABASE)"
}
set data [open $::env(PICTURE_ROUTES) w]

# Write the die and the GCell grid
set die [$block getDieArea]
puts $data "units [$block getDbUnitsPerMicron]"
puts $data "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $data "gcell_x [$grid getGridX]"
puts $data "gcell_y [$grid getGridY]"

# Read the adjustments back from the settings, because the router has no
# command that reports them.
set adjustments {}
set settings_file [open $settings]
foreach line [split [read $settings_file] "\n"] {
  if {[regexp {^\s*set_global_routing_layer_adjustment\s+(\S+)\s+(\S+)} $line -> name value]} {
    dict set adjustments $name $value
  }
}
close $settings_file
set routing_layers {met1 met2 met3 met4}
foreach name $routing_layers {
  if {![dict exists $adjustments $name]} {
    error "Picture: no adjustment for $name in $settings"
  }
}

# Write the layers and their preferred tracks
foreach name $routing_layers {
  set layer [$tech findLayer $name]
  set track_grid [$block findTrackGrid $layer]
  if {$track_grid eq "NULL"} {
    error "Picture: no tracks on $name"
  }
  set direction [$layer getDirection]
  puts $data "layer $name $direction [$layer getWidth] [$layer getSpacing] [dict get $adjustments $name]"
  if {$direction eq "HORIZONTAL"} {
    for {set index 0} {$index < [$track_grid getNumGridPatternsY]} {incr index} {
      puts $data "tracks $name [$track_grid getGridPatternY $index]"
    }
  } else {
    for {set index 0} {$index < [$track_grid getNumGridPatternsX]} {incr index} {
      puts $data "tracks $name [$track_grid getGridPatternX $index]"
    }
  }
}

# Write the macros and their obstructions in die coordinates
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  puts $data "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  set transform [$inst getTransform]
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL" || [lsearch -exact $routing_layers [$layer getName]] < 0} {
      continue
    }
    set rect [$obstruction getBox]
    $transform apply $rect
    puts $data "obstruction [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
  }
}
puts "Picture: $macros macros"

# Write the routing blockages of the keep-out
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [lsearch -exact $routing_layers [$layer getName]] < 0} {
    continue
  }
  puts $data "blockage [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write the supply wires, which take tracks as well
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach special_wire [$net getSWires] {
    foreach wire [$special_wire getWires] {
      if {[$wire isVia] || [lsearch -exact $routing_layers [[$wire getTechLayer] getName]] < 0} {
        continue
      }
      puts $data "supply [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
    }
  }
}

# Write the route guides of the signal nets
set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {[lsearch -exact $routing_layers $layer] < 0} {
      continue
    }
    set box [$guide getBox]
    puts $data "guide $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr guides
  }
}
close $data
if {$guides == 0} {
  error "Picture: no route guides on [join $routing_layers {, }]"
}
puts "Picture: wrote $guides guides to $::env(PICTURE_ROUTES)"
