# Layout steps that take commands of laypnr's own. The flow's scripts call
# these procedures, and another layout tool would give them its own bodies.

# routing layers of single nets, which the routers and repairs keep to
proc hold_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

proc release_net_layers {nets} {
  set_net_routing -reset $nets
}

# timing repair on the detailed routes, on extracted parasitics
proc repair_detailed_routes {rules setup_margin hold_margin} {
  repair_routed_timing -extract_args "-ext_model_file $rules" \
    -setup_margin $setup_margin -hold_margin $hold_margin
}

# setup repair by cell sizes and threshold voltages alone, no cell added,
# removed or moved, so that every net keeps its wires
proc resize_for_setup {setup_margin} {
  repair_timing -setup -sequence {size vt_swap} -setup_margin $setup_margin \
    -skip_last_gasp -skip_size_down
}

# Repair policies of the layout tool, set on every stage's design. Its
# repairs buffer nets into and over hardened blocks against crosstalk, which
# no sign-off limit asks for: at the top that took 4,400 buffers.
proc layout_policies {} {
  set_signoff_parts -noise_cures 0
}
