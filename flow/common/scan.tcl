namespace eval scan {
  variable through {^(BUF|INV|HB|CKINVDC|CKBUF)}

  proc single_input {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  proc is_through {inst} {
    variable through
    regexp $through [[$inst getMaster] getName]
  }

  # input pins that a net reaches through buffers and inverters
  proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_through $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend found {*}[sinks [$out getNet]]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    return $found
  }

  # the instance or port that drives a net, behind buffers and inverters
  proc source {net} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[is_through $inst]} {
          set in [single_input $inst]
          if {$in ne "" && [$in getNet] ne "NULL"} {
            return [source [$in getNet]]
          }
        }
        return [list inst $inst]
      }
    }
    return {none {}}
  }

  proc is_flop {inst} {
    regexp {^(DFFHQN|SDFH)x} [[$inst getMaster] getName]
  }

  # A synchronizer's first stage is a flop whose data come from a flop of another clock, or the
  # stage1 of a vsu_sync instance (u_..._sync), whose data can come through logic instead, as in
  # the ring node's synchronizer of the clk reset.
  proc first_stage {inst clock} {
    if {[regexp {(^|[./])u_[A-Za-z0-9_]*sync[./]stage1(\$|\[|$)} [$inst getName]]} {
      return 1
    }
    lassign [source [[$inst findITerm D] getNet]] kind what
    expr {$kind eq "inst" && [is_flop $what] && [domain $what] ne $clock}
  }

  # the clock port of a register, through buffers and clock gates
  proc domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      lassign [source $net] kind what
      if {$kind eq "port"} {
        return $what
      }
      if {$kind ne "inst"} break
      set clock_in [$what findITerm CLK]
      if {$clock_in eq "NULL"} {
        set clock_in [single_input $what]
      }
      set net [$clock_in getNet]
    }
    return ""
  }

  # both stages of every reset synchronizer: the flops whose data come from a reset port
  # through buffers alone, and the flops that those drive in the same way
  proc reset_synchronizers {block ports} {
    set first {}
    foreach port $ports {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan: no reset port $port"
      }
      foreach iterm [sinks [$bterm getNet]] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && [is_flop [$iterm getInst]]} {
          lappend first [$iterm getInst]
        }
      }
    }
    set both $first
    foreach inst $first {
      set out [$inst findITerm QN]
      foreach iterm [sinks [$out getNet]] {
        if {[[$iterm getMTerm] getName] eq "D" && [is_flop [$iterm getInst]]} {
          lappend both [$iterm getInst]
        }
      }
    }
    return [lsort -unique $both]
  }
}
