# laypnr's own options and steps for the layout stages in flow/, sourced
# through PSB_HOOKS. Without this file the stages run on OpenROAD's
# commands alone.

# Options by command
proc hook_options {command} {
  switch -- $command {
    clock_tree_synthesis {
      # The tree builder spends skew on timing unless a limit bounds it.
      return {-max_skew 40}
    }
    default {
      return {}
    }
  }
}

# Timer settings
# The timer adds a delay wherever it judges that two inputs of a gate switch
# together, 7 to 8 ps on each full adder and majority gate of the calendar
# adder's carry chain. Sign-off's timer has no such term, so every stage
# that times or repairs turns it off.
proc hook_timing_setup {} {
  set_joint_inputs 0
}

# Routed repair in the ECO stage
# repair_routed_timing repairs, routes and extracts in rounds and takes back
# a round that makes timing worse. Port buffers stay, since sign-off wants
# one at every port.
proc hook_routed_repair {setup_margin hold_margin} {
  repair_routed_timing \
    -rounds 4 \
    -all_gains \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -repair_args {-skip_buffer_removal} \
    -extract_args [list -ext_model_file $::kit_rcx_rules] \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
}

# Opens, dead ends and rings by metal alone, after a metal-only change
proc hook_wiring_check {} {
  return [check_wiring -verbose]
}
