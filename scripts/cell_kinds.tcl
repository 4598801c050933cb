# Placed cells of one level by kind, from the names that each flow step gives
# its cells, and for repair buffers the kind of cell that drives their tree

read_db $::env(CELL_DATABASE)
set block [ord::get_db_block]

proc buffer_like {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# first driver ahead of a chain of buffers
proc tree_root {inst} {
  for {set hops 0} {$hops < 100} {incr hops} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return cell
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return port
    }
    if {![buffer_like $driver]} {
      set master [$driver getMaster]
      if {[$master isBlock]} {
        return [expr {[string match fake* [$master getName]] ? "sram" : "slice"}]
      }
      return [expr {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]] ? "register" : "logic"}]
    }
    set inst $driver
  }
  return logic
}

set kinds {
  crossing {_cross\d*$} clock_delay {_clock_delay\d*$} clock_trunk {_trunk\d*$} hold {^hold}
  repair_slew {^load_slew} repair_setup {^rebuffer|^split|^clone|^remap} port_input {^input}
  port_output {^output} repair_length {^max_length|^wire} repair_fanout {^fanout}
  clock_tree {^clkbuf|^clkload} scan_enable {^scan_enable}
}
set counts [dict create]
set areas [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind [expr {[string match fake* [$master getName]] ? "sram" : "slice"}]
  } elseif {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
    set kind physical
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } elseif {[string match spare_* $name]} {
    set kind spare
  } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    set kind filler
  } elseif {[string match TIE* [$master getName]]} {
    set kind tie
  } else {
    set kind synthesized
    foreach {candidate pattern} $kinds {
      if {[regexp $pattern $name]} {
        set kind $candidate
        break
      }
    }
  }
  dict incr counts $kind
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
  if {$kind in {hold repair_slew repair_setup repair_length repair_fanout}} {
    dict incr roots "$kind [tree_root $inst]"
  }
}
dict for {kind count} $counts {
  puts [format "kind %-14s %7d %12.2f" $kind $count [dict get $areas $kind]]
}
foreach key [lsort [dict keys $roots]] {
  puts [format "root %-28s %7d" $key [dict get $roots $key]]
}
