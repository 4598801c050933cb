# Synthesis of one level, from the name=value words of tools.mk

foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> name value]} {
    error "synthesize.tcl: expected name=value, got '$word'"
  }
  set arg($name) $value
}
foreach name {top files libs sdc netlist reports threads} {
  if {![info exists arg($name)]} { error "synthesize.tcl: $name= is missing" }
}
foreach name {dont_use parameters sdc_dir clock_gate hints} {
  if {![info exists arg($name)]} { set arg($name) "" }
}

# libraries
set_thread_count $arg(threads)
read_liberty {*}$arg(libs)
foreach pattern $arg(dont_use) { set_dont_use $pattern }

# sources
set read_options [list -top $arg(top)]
foreach parameter $arg(parameters) { lappend read_options -parameter $parameter }
read_rtl {*}$read_options {*}$arg(files)

# register and gating policy
# Registers keep their names and are never merged or dropped as constant, so the
# sign-off check can pair them with the RTL. Clock gates are inferred on the
# single gate cell named, and the design's own root gates stay as instantiated.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$arg(clock_gate) ne ""} {
  set_clock_gating -cells $arg(clock_gate)
}

# constraints
if {$arg(sdc_dir) ne ""} {
  read_sdc -read_dir $arg(sdc_dir) $arg(sdc)
} else {
  read_sdc $arg(sdc)
}

# build
file mkdir $arg(reports)
if {$arg(hints) ne ""} {
  synthesize -stages $arg(hints)
} else {
  synthesize
}

# results
report_results > $arg(reports)/synth_results.txt
report_cell_usage > $arg(reports)/synth_cells.txt
report_estimate > $arg(reports)/synth_estimate.txt
report_checks -path_count 20 > $arg(reports)/synth_paths.txt
write_netlist $arg(netlist)
if {$arg(hints) ne ""} {
  write_hints $arg(hints)
}
