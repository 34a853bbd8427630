# ECO layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
puts "Picture: read $::env(PICTURE_DEF)"
set block [ord::get_db_block]

# A DEF keeps the escapes of bus brackets in the names that it gives.
proc def_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# frame the cells of the change, with a margin
set boxes {}
set cells {}
foreach name $::env(PICTURE_ECO_CELLS) {
  set inst [$block findInst [def_name $name]]
  if {$inst eq "NULL"} {
    error "Picture: no instance $name"
  }
  lappend boxes [$inst getBBox]
  lappend cells [$inst getName]
}
set nets {}
foreach name $::env(PICTURE_ECO_NETS) {
  set net [$block findNet [def_name $name]]
  if {$net eq "NULL"} {
    error "Picture: no net $name"
  }
  lappend nets [$net getName]
}
set margin [ord::microns_to_dbu 20]
set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set frame [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
  [expr {$x_max + $margin}] [expr {$y_max + 3 * $margin}]] {ord::dbu_to_microns $value}]
puts "Picture: frame $frame um"

# Highlight group 1 is drawn yellow, 3 magenta and 4 red.
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/met5" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # mark the spares of the cluster, then the used cells and the changed nets
  foreach inst [$block getInsts] {
    if {[string match "spare_$::env(PICTURE_CLUSTER)_*" [$inst getName]] && [$inst getName] ni $cells} {
      gui::highlight_inst [$inst getName] 3
    }
  }
  foreach name $cells {
    gui::highlight_inst $name 1
  }
  foreach name $nets {
    gui::highlight_net $name 4
  }

  set width [expr {[lindex $frame 2] - [lindex $frame 0]}]
  set top [expr {[lindex $frame 3] - 12 * $width / $::env(PICTURE_WIDTH)}]
  add_label -position [list [expr {[lindex $frame 0] + 2}] $top] -anchor "left center" -color "#ffff00" -size 11 \
    "cells of the change"
  add_label -position [list [expr {[lindex $frame 0] + $width / 3}] $top] -anchor "left center" -color "#ff00ff" -size 11 \
    "spare cells left"
  add_label -position [list [expr {[lindex $frame 0] + 2 * $width / 3}] $top] -anchor "left center" -color "#ff0000" -size 11 \
    "nets of the change"
  save_image -width $::env(PICTURE_WIDTH) -area $frame $::env(PICTURE_FILE)
} false
puts "Picture: [llength $::env(PICTURE_ECO_CELLS)] cells and [llength $::env(PICTURE_ECO_NETS)] nets marked, wrote $::env(PICTURE_FILE)"
