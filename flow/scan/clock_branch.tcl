proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The branch of a clock pin is the net behind the nearest clock gate, or the port's net
# where no gate lies on the way back. Buffers and inverters are passed through.
proc scan_clock_branch {net} {
  set branch ""
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {$branch eq ""} {
          set branch $net
        }
        return [list [$bterm getName] $branch]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return [list "" $net]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$branch eq ""} {
        set branch $net
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return [list "" $net]
    }
    if {$net eq "NULL"} {
      return [list "" $branch]
    }
  }
  return [list "" $net]
}
