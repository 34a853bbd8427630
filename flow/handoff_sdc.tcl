# Hand-off SDC view read alone

# Refuse every source command, so that a view that needs a file beside it,
# such as the sign-off command's SDC helper, stops here as it would in a
# timer that lacks that file.
proc source {args} {
  error "the view sources [join $args], which is not one of the views"
}
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[info commands $command] ne ""} {
    error "Hand-off: $command is defined before the view is read"
  }
}

# Link the netlist view.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

# Read the view and write back what the timer made of it.
read_sdc $::env(HANDOFF_SDC)
write_sdc -digits 6 $::env(HANDOFF_WRITTEN)
puts "Hand-off: read $::env(HANDOFF_SDC), wrote $::env(HANDOFF_WRITTEN)"

# List the register clock pins of each clock.
set output [open $::env(HANDOFF_REGISTERS) w]
foreach clock [all_clocks] {
  set pins [all_registers -clock $clock -clock_pins]
  foreach pin $pins {
    puts $output "[get_name $clock] [get_full_name $pin]"
  }
  puts "Hand-off: [get_name $clock] clocks [llength $pins] register clock pins"
}
close $output
