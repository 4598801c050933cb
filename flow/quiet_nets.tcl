# Nets that must stay quiet get twice the spacing on every layer: every
# clock net, and the trees of the resets, scan enable, test mode and the
# memory BIST start and status (plan, section "Crosstalk"). The first
# crosstalk bound found the clock branches to the capture registers gaining
# up to 139 ps of hold skew under coupling, and these nets' glitch peaks
# over 20% of the supply, with no spacing beyond the minimum.

set quiet_rule quiet
set quiet_ports {rst_n jtag_trst_n scan_en test_mode bist_run}
# The top's memory BIST run register drives the slices' bist_run pins over
# the slices, where the glitch estimate read its branches at up to 70% of
# the supply with minimum spacing (base layout of release 1.6).
set quiet_instances {*reset_sync.* *start_request* *status_done* *status_result* *bist_run*}

proc quiet_tree {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

proc apply_quiet_rules {} {
  global quiet_rule quiet_ports quiet_instances
  if {[[block] findNonDefaultRule $quiet_rule] eq "NULL"} {
    create_ndr -name $quiet_rule -spacing *2
  }
  assign_ndr -ndr $quiet_rule -all_clocks

  set starts {}
  foreach port $quiet_ports {
    set bterm [[block] findBTerm $port]
    if {$bterm ne "NULL"} {
      lappend starts [$bterm getNet]
    }
  }
  foreach inst [[block] getInsts] {
    foreach pattern $quiet_instances {
      if {[string match $pattern [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend starts [$iterm getNet]
          }
        }
        break
      }
    }
  }
  set count 0
  foreach start $starts {
    foreach net [quiet_tree $start] {
      if {[$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr $quiet_rule -net [$net getName]
        incr count
      }
    }
  }
  puts "quiet nets: every clock net and $count nets of the reset, test and BIST trees at twice the spacing"
}
