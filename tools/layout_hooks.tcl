# laypnr settings and reports for flow/ and scripts/check_layout.tcl, sourced through SPCE_LAYOUT_HOOKS

# Repair: high effort at placement, and setup repair past an end that is out of reach
# Power is priced at 1% of area for 1% of power, with the registers' clock pins at their clocks, so that placement
# lines registers up for their leaves and repair stops taking registers to SLVT and drive 4 for a few picoseconds.
if {$stage in {place cts route close eco}} {
  set_effort [expr {$stage eq "place" ? "high" : "normal"}]
  set_opt_config -close_reachable 1
  set_opt_config -area_per_power 1
}
if {$stage eq "place"} {
  set_opt_config -keep_port_buffers 1
}

# The tree builder spends skew on timing unless it is bounded.
lappend cts_arguments -max_skew $cts_max_skew

# Opens, dead ends and loose joints of the routed wires, by metal alone
proc wiring_faults {} {
  check_wiring
}

proc stage_reports {} {
  global build_dir stage
  set folder [file join $build_dir $stage]
  if {$stage in {place cts route close final eco}} {
    report_failing_paths -max_count 500 -file [file join $folder failing_paths.json]
  }
  if {$stage eq "place"} {
    check_routability -allow_congestion -report_file [file join $folder congestion.rpt]
  }
  if {$stage in {route close eco}} {
    if {[wiring_faults] != 0} {
      error "check_wiring found faults"
    }
  }
}
