# Repair of what the row-clamping change broke, on its routed database
# Slew and load come first, then setup by sizes and threshold voltages alone; the clock tree stays as it is.
set stage eco_repair
set previous_stage eco
set edit {
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  set routed_spef [file join $build_dir $stage routed.spef]
  write_spef $routed_spef
  foreach corner [dict keys $corner_libraries] {
    read_spef -corner $corner $routed_spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_sdc [file join $project_dir eco row_clamp.sdc]
  # Long nets of the change that break the slew limit get larger drivers or a buffer, which counts as an added cell.
  repair_design
  # The read data paths of the register file, which the change widens, come out of the repair with about 2 ps of setup
  # on the flow's extraction, and sign-off extracts on its own, so the repair keeps a margin.
  repair_timing -setup -setup_margin 10 -sequence {size vt_swap} -skip_last_gasp

  # The repair stops for cost a few picoseconds short of its margin, and the base's own paths stand at the closing
  # stage's margin. Cells on paths under that margin go to faster threshold voltages; taking the whole base to the
  # repair's margin swapped 2,124 cells where 223 serve, for 0.23 mW more on the workload.
  source [file join [file dirname [info script]] faster_paths.tcl]
  faster_paths $close_setup_margin 4

  # Hold, endpoint by endpoint
  # The new registers join their chains right behind a neighbour, so their scan inputs come a short wire after its
  # output (1.3 ps of hold at FF on run H). The hold repair mends such an end only with the base's whole margin in
  # view, which cost 808 buffers for 7 ends, so each end under the margin gets one buffer at its pin instead.
  set hold_ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max $hold_margin] {
    lappend hold_ends [get_full_name [get_property $path endpoint]]
  }
  foreach pin [lsort -unique $hold_ends] {
    puts "eco_repair: hold buffer at $pin"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold_net
  }

  # The bill with the repair's buffers, against the limit that the change stage wrote down
  set stream [open [file join $build_dir eco bill.txt]]
  set bill [dict create {*}[read $stream]]
  close $stream
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  set total [expr {$cells - [dict get $bill base_cells]}]
  puts "eco_repair: [expr {$total - [dict get $bill added]}] cells of the repair, $total added in all"
  if {$total > [dict get $bill limit]} {
    error "eco_repair: $total cells added in all, more than the limit of [dict get $bill limit]"
  }
}
source [file join [file dirname [info script]] incremental.tcl]
