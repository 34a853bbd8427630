# Routed layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
puts "Picture: read $::env(PICTURE_DEF)"

set block [ord::get_db_block]
set die [$block getDieArea]
set x_min [ord::dbu_to_microns [$die xMin]]
set y_min [ord::dbu_to_microns [$die yMin]]
set x_max [ord::dbu_to_microns [$die xMax]]
set y_max [ord::dbu_to_microns [$die yMax]]

# Frame the die with room for the pin labels and the legend, in pixels
set microns_per_pixel [expr {($x_max - $x_min) / double($::env(PICTURE_WIDTH) - 2 * 70)}]
set frame [list \
  [expr {$x_min - 70 * $microns_per_pixel}] [expr {$y_min - 90 * $microns_per_pixel}] \
  [expr {$x_max + 70 * $microns_per_pixel}] [expr {$y_max + 44 * $microns_per_pixel}]]
set label_gap [expr {24 * $microns_per_pixel}]

# Highlight groups 0, 4, 5 and 7 are drawn green, red, dark green and blue,
# so the legend takes these colours for the cells, the keep-out, the decap
# and the macros.
set macro_color "#6070ff"
set cell_color "#00ff00"
set decap_color "#008000"
set keepout_color "#ff0000"
set spare_color "#ff00ff"
set eco_color "#ffffff"
set met4_color "#ff9900"
set met5_color "#40c0ff"
set pin_color "#ffff00"

# Label a group of signal pins outside the edge that holds them
proc label_pins {pattern text} {
  global x_min y_min x_max y_max label_gap pin_color
  set xs {}
  set ys {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $xs] == 0} {
    error "Picture: no pin matches $pattern"
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set distances [list [expr {$x - $x_min}] [expr {$x_max - $x}] \
    [expr {$y - $y_min}] [expr {$y_max - $y}]]
  set edge [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  set positions [list \
    [list [expr {$x_min - $label_gap}] $y] [list [expr {$x_max + $label_gap}] $y] \
    [list $x [expr {$y_min - $label_gap}]] [list $x [expr {$y_max + $label_gap}]]]
  set anchors {"right center" "left center" "top center" "bottom center"}
  add_label -position [lindex $positions $edge] -anchor [lindex $anchors $edge] \
    -color $pin_color -size 10 $text
  puts "Picture: [llength $xs] pins of $text on edge [lindex {west east south north} $edge]"
}

# Layer colours, labels and highlights need the layout viewer, so the drawing
# runs in it off screen and returns when the image is written.
gui::show {
  # Show the supply straps, pins and macros alone. A pin marker is drawn only
  # for a visible net, so every net stays visible and the signal wires are
  # hidden by their shape type instead.
  gui::set_display_controls "*" visible false
  foreach layer {met2 met3 met4 met5} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Shape Types/Special Routing/Segments" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Switch the pin names on, or the pin markers are not drawn either. At this
  # scale the names are too small to be drawn.
  gui::set_display_controls "Shape Types/Pin Names" visible true

  # Colour the layers, which also colours the pin markers
  gui::set_display_controls "Layers/met2" color $pin_color
  gui::set_display_controls "Layers/met3" color $pin_color
  gui::set_display_controls "Layers/met4" color $met4_color
  gui::set_display_controls "Layers/met5" color $met5_color

  # Mark the keep-out by its routing blockages
  set obstructions [select -type Obstruction -highlight 4]
  if {$obstructions == 0} {
    error "Picture: the DEF has no routing blockages, so the keep-out can't be drawn"
  }
  puts "Picture: keep-out from $obstructions routing blockages"

  # Highlight the macros, the logic cells and the decap, which leaves out
  # taps, fill and antenna diodes
  set macros 0
  set cells 0
  set decaps 0
  set spares 0
  set spare_x [dict create]
  set spare_y [dict create]
  set eco_cells [expr {[info exists ::env(PICTURE_ECO_CELLS)] ? $::env(PICTURE_ECO_CELLS) : {}}]
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[$inst getName] in $eco_cells} {
      continue
    } elseif {[regexp {^spare_(c\d+)_} [$inst getName] -> cluster]} {
      gui::highlight_inst [$inst getName] 3
      set box [$inst getBBox]
      dict lappend spare_x $cluster [expr {([$box xMin] + [$box xMax]) / 2}]
      dict lappend spare_y $cluster [expr {([$box yMin] + [$box yMax]) / 2}]
      incr spares
    } elseif {$type eq "BLOCK"} {
      gui::highlight_inst [$inst getName] 7
      set box [$inst getBBox]
      set center [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      set name [regsub {^u_} [lindex [split [$inst getName] .] end-1] {}]
      add_label -position $center -color white -size 10 $name
      incr macros
    } elseif {$type eq "CORE" && [string match "*__decap_*" [[$inst getMaster] getName]]} {
      gui::highlight_inst [$inst getName] 5
      incr decaps
    } elseif {$type eq "CORE"} {
      gui::highlight_inst [$inst getName] 0
      incr cells
    }
  }
  if {$macros == 0 || $cells == 0} {
    error "Picture: found $macros macros and $cells logic cells"
  }
  puts "Picture: $macros macros, $cells logic cells, $decaps decap cells, $spares spare cells"

  # Mark each spare cluster, whose cells are too small to see at this scale
  dict for {cluster xs} $spare_x {
    set ys [dict get $spare_y $cluster]
    set x [ord::dbu_to_microns [expr {[tcl::mathfunc::round [expr ([join $xs +]) / double([llength $xs])]]}]]
    set y [ord::dbu_to_microns [expr {[tcl::mathfunc::round [expr ([join $ys +]) / double([llength $ys])]]}]]
    add_label -position [list $x $y] -anchor "center" -color $spare_color -size 9 "\u25a0"
  }
  puts "Picture: [dict size $spare_x] spare clusters marked"

  # Mark the cells and wires of a metal-only change
  foreach name $eco_cells {
    if {[$block findInst $name] eq "NULL"} {
      error "Picture: no instance $name"
    }
    gui::highlight_inst $name 1
  }
  if {[info exists ::env(PICTURE_ECO_NETS)]} {
    foreach name $::env(PICTURE_ECO_NETS) {
      if {[$block findNet $name] eq "NULL"} {
        error "Picture: no net $name"
      }
      gui::highlight_net $name 1
    }
    puts "Picture: [llength $eco_cells] cells and [llength $::env(PICTURE_ECO_NETS)] nets of the change marked"
  }

  # Name the pin groups
  label_pins "afe_*" "AFE"
  label_pins "fft_smp_*" "FFT samples"
  label_pins "fft_tone_*" "FFT tones"
  label_pins "dm_*" "demapper"
  label_pins "scan_*" "scan"

  # Name the keep-out above its corner
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      add_label -position [list $x [expr {$y_max + $label_gap}]] -anchor "bottom center" \
        -color $keepout_color -size 10 "keep-out"
    }
  }

  # Write the legend along the bottom. The viewer gives no text width, so the
  # entries are spaced at about 7 pixels a character.
  set legend [list \
    $cell_color "logic cells" \
    $decap_color "decap" \
    $spare_color "spare cells" \
    $macro_color "macros" \
    $met4_color "met4 straps" \
    $met5_color "met5 straps and supply pins" \
    $pin_color "signal pins" \
    $keepout_color "keep-out"]
  set x $x_min
  set y [expr {$y_min - 60 * $microns_per_pixel}]
  foreach {color text} $legend {
    add_label -position [list $x $y] -anchor "left center" -color $color -size 11 $text
    set x [expr {$x + ([string length $text] + 4) * 7 * $microns_per_pixel}]
  }
  set caption [format "%s, %.2f x %.2f um" [$block getName] [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
  add_label -position [list $x_max [expr {$y - 16 * $microns_per_pixel}]] -anchor "right center" \
    -color white -size 10 $caption

  save_image -width $::env(PICTURE_WIDTH) -area $frame $::env(PICTURE_FILE)
} false
puts "Picture: wrote $::env(PICTURE_FILE)"
