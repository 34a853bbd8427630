# Metal-only ECO from spare cells

read_db $::env(ECO_INPUT)
source $::env(ECO_PLAN)
set block [ord::get_db_block]

# list every instance's master and place, to prove that nothing moved
proc placements {block} {
  set places {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend places "[[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
  }
  return [lsort $places]
}
set before [placements $block]

# rename the spare flop to the register that it becomes
foreach {old new} [join $eco_renames] {
  set inst [$block findInst $old]
  if {$inst eq "NULL"} {
    error "ECO: no instance $old"
  }
  $inst rename $new
  puts "ECO: $old renamed $new"
}

# create the new nets
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  odb::dbNet_create $block $name
}

# start incremental routing before the pins move
source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental

# take each pin off its tie or old net and put it on its new net; a spare
# that is used gives up its hold, and the tie nets keep theirs
set touched [dict create]
set held [dict create]
foreach connection $eco_connections {
  lassign $connection inst_name pin net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "ECO: no instance $inst_name or net $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    if {[$old isDoNotTouch]} {
      dict set held [$old getName] 1
      $old setDoNotTouch 0
    }
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name 1
}
foreach name [dict keys $held] {
  [$block findNet $name] setDoNotTouch 1
}
puts "ECO: [llength $eco_connections] pins connected, [dict size $touched] nets touched"

# drop the old wiring of every touched net and route them again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1

# check that no instance was added, removed or moved
set after [placements $block]
if {$before ne $after} {
  error "ECO: placement changed, [llength $before] instances before and [llength $after] after"
}
puts "ECO: [llength $after] instances, placement unchanged"

check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
write_db $::env(ECO_OUTPUT)
puts "ECO: wrote $::env(ECO_OUTPUT)"
