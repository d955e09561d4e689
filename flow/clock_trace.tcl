# Clock tree trace

# Return the clock tree and the clock port behind a net
# The tree is the first driver that is no clock gate, buffer or inverter.
# The port is found further back, through the functional input (A1) of a
# clock_mux and through the clock pins of divider flops.
proc clock_trace {net} {
  set tree ""
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
        return [list [expr {$tree eq "" ? $port : $tree}] $port]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {$tree eq ""} {
      set tree [$inst getName]
    }
    if {[string match AO22* $master]} {
      set net [[$inst findITerm A1] getNet]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list $tree [$inst getName]]
    }
  }
}
