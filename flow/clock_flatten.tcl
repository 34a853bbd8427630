# Clock tree, one stage less

# The builder starts every gated clock net with a buffer of its own below the
# gate, and pads the branches without a gate to arrive with them. Each
# register loses one stage here: a gated branch its gate's buffer, the gate
# then driving the branch itself at the strongest size, and a branch without
# a gate the highest padding buffer of fanout 1 that has no gate below it.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]

# Return the loads of a net as instances.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc is_tree_buffer {inst} {
  return [regexp {__clkbuf_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [regexp {__sdlclkp_[0-9]+$} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Return 1 if a clock gate stands anywhere below a net.
proc gate_below {net} {
  foreach load [net_loads $net] {
    if {[is_gate $load]} {
      return 1
    }
    if {[is_tree_buffer $load] && [output_net $load] ne "NULL" && [gate_below [output_net $load]]} {
      return 1
    }
  }
  return 0
}

# Hang a buffer's loads on its input net and remove it.
proc bypass {inst} {
  set input_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  set out_net [output_net $inst]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

set removed_gate_buffers 0
set removed_pads 0
set queue [list [[$block findBTerm core_clk] getNet]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach load [net_loads $net] {
    if {[is_gate $load]} {
      set gated [output_net $load]
      set below [net_loads $gated]
      if {[llength $below] == 1 && [is_tree_buffer [lindex $below 0]]} {
        bypass [lindex $below 0]
        $load swapMaster $gate_master
        incr removed_gate_buffers
      }
      continue
    }
    if {![is_tree_buffer $load]} {
      continue
    }
    set out_net [output_net $load]
    if {[llength [net_loads $out_net]] == 1 && ![gate_below $out_net]} {
      bypass $load
      incr removed_pads
      continue
    }
    lappend queue $out_net
  }
}
puts "Clock flatten: $removed_gate_buffers buffers below gates and $removed_pads padding buffers removed"
