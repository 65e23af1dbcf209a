# Layout tool hooks

# Let repair close the ends that it can reach
# Repair would otherwise stop at a worst end that it cannot improve. The setting stays in the
# database for the later stages.
proc hook_repair_reach {} {
  set_opt_config -close_reachable 1
}

# Pass every shape of a routed wire, patches included, to the given procedures
# The router's shape iterator returns the patches that the path iterator leaves out.
proc hook_wire_shapes {wire box_command via_command owner} {
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      {*}$via_command $via [$shape xMin] [$shape yMin] $owner
    } else {
      {*}$box_command [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $owner
    }
  }
}

# Estimate wires from the extraction rules
# The router's estimates otherwise take the platform's one signal RC, which prices long wires so high that setup
# repair cuts them into stages of about 17 um, each costing a buffer's delay.
proc hook_estimate_rules {rules} {
  set_extraction_rules_file $rules
}

# Turn off the cures of nets that switching neighbours throw
# They need no sign-off aim to act on nets into or over hardened blocks, and the setting is kept in the database.
proc hook_noise_cures_off {} {
  set_signoff_parts -noise_cures 0
}

# Options of setup repair on the global routes
# Without them, setup repair before detailed routing sizes every cell for slack and area, also on paths that
# meet, which moved 5,380 cells of the tile and cost hold buffers after it. Only failing paths are changed.
proc hook_routed_setup_options {} {
  return {-few_cells}
}
