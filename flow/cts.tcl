# Clock tree preparation

set block [ord::get_db_block]

source $::env(FLOW_DIR)/padding.tcl

# Take every macro's read clock off the clock net. The tree builder would
# balance it against the registers on a branch of its own and clock it early,
# while the read-data capture flops need it late. clk1 is driven by the read
# port's clock gate, whose clock input leaves the net here; the tree is built
# for the registers alone, and clock_macros.tcl hangs the gate below the
# capture flops' branch.
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk1]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "Clock tree: [$inst getName] has no clk1 on a net"
  }
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {__sdlclkp_} [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "Clock tree: clk1 of [$inst getName] is not driven by a clock gate"
  }
  [$gate findITerm CLK] disconnect
  incr detached
}
puts "Clock tree: the read clock gates of $detached macros taken off the clock net"

source $::env(FLOW_DIR)/clock_gates.tcl
