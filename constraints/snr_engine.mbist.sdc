# snr_engine in memory BIST
# A run is started and read through the TAP and uses the fabric clock, so the
# clocks, port budgets and crossings are those of function.

source [file join [file dirname [info script]] snr_engine.func.sdc]
