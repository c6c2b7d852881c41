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
  repair_timing -setup -sequence {size vt_swap} -skip_last_gasp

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
