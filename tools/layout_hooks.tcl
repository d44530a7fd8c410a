# laypnr's own commands, which the flow calls through these procedures where they are defined

# Clock nets route first and give way last under a length bound, and nets above the leaves keep to
# their layer range (set_net_routing). Each entry is a net, its layer range or {} and its bound in um.
proc clock_routing_hook {bounds} {
  foreach {net layers length} $bounds {
    if {$layers eq ""} {
      set_net_routing -max_length $length $net
    } else {
      set_net_routing -layers $layers -max_length $length $net
    }
  }
}

# The repair's crosstalk cures sharpen edges on every net that runs into or over a partition, which no
# limit of the top asks for, so the top turns them off. The database keeps the setting for later stages.
proc top_repair_hook {} {
  set_signoff_parts -noise_cures 0
}
