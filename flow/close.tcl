# Timing closure on the routed database
# Detailed routing moves hold by a few picoseconds against the global routes that the routing stage repaired on, and
# the clock wires by more, so the last misses are mended here on the extracted wires. Only the nets that the
# repair touched are routed again.
set stage close
set previous_stage route
set edit {
  # The timer takes extracted wires only through a SPEF.
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  set routed_spef [file join $build_dir $stage routed.spef]
  write_spef $routed_spef
  foreach corner [dict keys $corner_libraries] {
    read_spef -corner $corner $routed_spef
  }

  # Late clock leaves
  # The tree builder balances on estimated wires. A leaf whose registers come more than leaf_lateness after the
  # mean arrival on the routed wires (ps) gets the next larger clock buffer, which pulls its registers in.
  set leaf_lateness 25.0
  set sinks [get_pins -of_objects [all_registers -clock clk] -filter "is_clock==1"]
  set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set sizes [lreverse $cts_buffers]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set size [lsearch -exact $sizes $master]
    if {$size < 0 || $size == [llength $sizes] - 1 || ![string match clkbuf_leaf* [$inst getName]]} {
      continue
    }
    set latest 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
    }
    if {$latest > $mean + $leaf_lateness} {
      puts [format "close: %s (%s) reaches its registers at %.1f ps, mean %.1f ps" [$inst getName] $master $latest $mean]
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size+1]]
    }
  }

  # Slew and load on the extracted wires
  # The routing stage repaired them on its global routes, and detailed routing leaves some long nets slower than that
  # estimate (in run H 32 pins over the 320 ps limit, by up to 84 ps). Left here, the row-clamping change's repair
  # would mend them and count the buffers against its own bill.
  repair_design

  # Hold and setup
  repair_timing -hold -hold_margin $hold_margin
  repair_timing -setup -setup_margin $close_setup_margin

  # Threshold voltage and size recovery, down to a setup margin over that of the repair
  source [file join [file dirname [info script]] recovery.tcl]
  recover_cells $recovery_setup_margin $recovery_rounds
  repair_timing -hold -hold_margin $hold_margin
  update_region_groups
}
source [file join [file dirname [info script]] incremental.tcl]
