# Layout tool hooks

# Let repair close the ends that it can reach
# The flow constraints time scan_en into the tiles at the functional period, which no repair
# meets, and repair would otherwise stop at that worst end. The setting stays in the database
# for the later stages.
proc hook_repair_reach {} {
  set_opt_config -close_reachable 1
}
