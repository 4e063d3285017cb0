# laypnr settings and steps that the top's stages call by name, from the clock tree on

# The repair buffers every net that runs over a hardened block against crosstalk,
# which no limit asks for. At the top that was 16,669 buffers on 17,025 nets, which
# the spine could not route, so those cures are turned off.
proc tool_settings {} {
  set_signoff_parts -noise_cures 0

  # The L2 ready inputs run 170 um from the east edge to the link grant and the
  # link's output clock gate, and plain sizing left them 6 ps short on global
  # routes. Setup repair may widen long late nets there and goes on past the worst
  # end.
  set_opt_config -effort high -close_reachable 1 -wide_late_nets 1
}

# The tree is built on estimated clock wires. On the global routes its top registers
# came 150 ps later and spread over 100 ps, so the tree is evened out on those routes
# within the same skew bound as at its build.
proc tool_even_tree {} {
  repair_clock_tree -max_skew 25
}

# The clock trunk keeps to the layers that the flow gives it, and goes first there, so
# that the nets of one level, equal by placement, stay equal on their routes. On its
# own the router took M4 for up to half of the east half's nets, where the L2 links
# fill M6, and the east pins came 12 to 19 ps after the west ones.
proc tool_trunk_routing {layers levels} {
  foreach {nets length} $levels {
    set_net_routing -layers $layers -max_length $length $nets
  }
}
