# snr_slice in memory BIST
# The slice's March C- engine runs on the fabric clock behind the functional
# ports, so the constraints are those of function.

source [file join [file dirname [info script]] snr_slice.func.sdc]
