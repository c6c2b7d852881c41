# Libraries, design and constraints, read at the start of every stage
source [file join [file dirname [info script]] config.tcl]

set_thread_count $thread_count
file mkdir [file join $build_dir $stage]

# Timing libraries at the slow and fast corners
define_corners {*}[dict keys $corner_libraries]
set library_dir [file join $platform_dir lib NLDM]
dict for {corner process} $corner_libraries {
  foreach vt $vt_tags {
    set vt_name [dict get $vt_names $vt]
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      regexp {^(\w+)_(\d+\.lib.*)$} $group -> kind suffix
      read_liberty -corner $corner [file join $library_dir asap7sc7p5t_${kind}_${vt_name}_${process}_nldm_$suffix]
    }
  }
  # The macros have a typical view only, so it serves both corners.
  foreach macro $macro_masters {
    read_liberty -corner $corner [file join $library_dir $macro.lib]
  }
}

# Design, from the netlist or the previous stage
if {$previous_stage eq ""} {
  read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
  foreach vt $vt_tags {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro $macro_masters {
    read_lef [file join $platform_dir lef $macro.lef]
  }
  read_verilog $netlist_file
  link_design $design
} else {
  read_db [file join $build_dir $previous_stage $design.odb]
}

# Port budgets count from the mean clock arrival once the tree stands, so the constraints are read after it.
set ::clock_tree_built [expr {$previous_stage in {cts route close trim final eco}}]
read_sdc $sdc_file
set_dont_use $dont_use_cells

# Wire parasitics
source [file join $platform_dir setRC.tcl]
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer M5

# Region members, for the stages that add or remove cells
source [file join [file dirname [info script]] regions.tcl]

# Settings of the layout tool beyond OpenROAD's commands, from the file that SPCE_LAYOUT_HOOKS names.
# It may define stage_reports, which every stage calls after its own reports.
if {[info exists ::env(SPCE_LAYOUT_HOOKS)]} {
  source $::env(SPCE_LAYOUT_HOOKS)
}
