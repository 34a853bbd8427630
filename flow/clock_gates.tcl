# Clock gates by region

# A gate whose registers spread over the die sets the depth of the whole
# tree, because its subtree must span them and every other branch is padded
# to arrive with it. Such a gate is copied once for each group of its
# registers, found by k-means on their places, and every copy keeps the
# gate's enable and test enable. Every gate then stands at the centre of its
# own registers.
set block [ord::get_db_block]
if {$::env(CLOCK_GATE_SPAN) == 0} {
  puts "Clock gates: left as synthesis placed them"
  return
}
set group_span [ord::microns_to_dbu $::env(CLOCK_GATE_SPAN)]
set group_sinks $::env(CLOCK_GATE_SINKS)

# Return the places of a net's input pins as {iterm x y} lists.
proc sink_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    lappend places [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $places
}

# Return the centre of a group of places.
proc group_centre {group} {
  set cx [expr {round([tcl::mathop::+ {*}[lmap place $group {lindex $place 1}]] / double([llength $group]))}]
  set cy [expr {round([tcl::mathop::+ {*}[lmap place $group {lindex $place 2}]] / double([llength $group]))}]
  return [list $cx $cy]
}

# Group places by k-means, seeded along the longer side, and return a list
# of groups, each a list of places.
proc group_places {places count} {
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $places]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    set place [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
    lappend centres [list [lindex $place 1] [lindex $place 2]]
  }
  for {set round 0} {$round < 30} {incr round} {
    set groups [lrepeat $count {}]
    foreach place $places {
      set best 0
      set best_distance 1e18
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {abs([lindex $place 1] - $cx) + abs([lindex $place 2] - $cy)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $place]]
    }
    set moved 0
    for {set index 0} {$index < $count} {incr index} {
      set group [lindex $groups $index]
      if {[llength $group] == 0} {
        continue
      }
      set centre [group_centre $group]
      if {$centre ne [lindex $centres $index]} {
        set moved 1
      }
      lset centres $index $centre
    }
    if {!$moved} {
      break
    }
  }
  return [lsearch -all -inline -not -exact $groups {}]
}

# Place a cell with its centre at a point.
proc place_centre {inst centre} {
  set master [$inst getMaster]
  lassign $centre cx cy
  $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {__sdlclkp_[0-9]+$} [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend gates $inst
  }
}

set copies 0
set moved 0
foreach gate $gates {
  set out_net [[$gate findITerm GCLK] getNet]
  if {$out_net eq "NULL"} {
    continue
  }
  set places [sink_places $out_net]
  if {[llength $places] == 0} {
    continue
  }
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set count [expr {max(int(ceil([llength $places] / double($group_sinks))), int(ceil($span / double($group_span))))}]
  set count [expr {min($count, [llength $places])}]

  # move a narrow gate to its registers
  if {$count <= 1} {
    place_centre $gate [group_centre $places]
    incr moved
    continue
  }

  # copy a wide gate for each group of its registers
  set groups [group_places $places [expr {int($count)}]]
  place_centre $gate [group_centre [lindex $groups 0]]
  set name [$gate getName]
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set copy [odb::dbInst_create $block [$gate getMaster] "${name}_region_$index"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$out_net getName]_region_$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach place [lindex $groups $index] {
      set iterm [lindex $place 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_centre $copy [group_centre [lindex $groups $index]]
    incr copies
  }
  puts [format "Clock gates: %s, %d registers over %.0f um, in %d regions" $name [llength $places] \
    [ord::dbu_to_microns $span] [llength $groups]]
}
# Leaf gates drive their registers with no tree below them
if {[info exists ::env(CLOCK_GATE_LEAVES)] && $::env(CLOCK_GATE_LEAVES)} {
  set leaves {}
  set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
  foreach inst [$block getInsts] {
    if {![regexp {__sdlclkp_[0-9]+$} [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    set places [sink_places [[$inst findITerm GCLK] getNet]]
    if {[llength $places] == 0 || [llength $places] > $group_sinks} {
      continue
    }
    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    if {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) > $group_span} {
      continue
    }
    $inst swapMaster $leaf_master
    lappend leaves [$inst getName]
  }
  set_cts_config -leaf_gates [get_cells $leaves]
  puts "Clock gates: [llength $leaves] gates are leaves of the tree"
}

global_connect
puts "Clock gates: $copies copies made, [llength $gates] gates, $moved moved to their registers"
