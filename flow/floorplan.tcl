# Outline, rows, tracks, macros, blockages, pins and routing layers
set stage floorplan
set previous_stage ""
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 23} {
  error "expected 23 macros, found [llength $macros]"
}

# Core outline
# Taps come on top of the netlist's cells: one every tap_distance along a row, plus two end caps.
set tap_area [expr {0.108 * $row_height}]
if {$core_width eq "" || $core_height eq ""} {
  set taps_area 0.0
  for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($cell_area + $taps_area + $macro_area) / $target_utilization}]
    set core_width [expr {sqrt($core_area * $aspect_ratio)}]
    set core_height [expr {$core_area / $core_width}]
    set rows [expr {$core_height / $row_height}]
    set taps_area [expr {$rows * (ceil($core_width / $tap_distance) + 4) * $tap_area}]
  }
}

# Rows come in multiples of eight (2.16 um), so that the top edge lies on the M4 track grid of the macro pins.
# The core's corner is 2.16 um from the die's, a whole number of rows, sites and M4 tracks.
set site_count [expr {int(round($core_width / $site_width))}]
set row_count [expr {8 * int(round($core_height / $row_height / 8.0))}]
set core_box [list $core_margin $core_margin [expr {$core_margin + $site_count * $site_width}] \
  [expr {$core_margin + $row_count * $row_height}]]
set die_box [list 0 0 [expr {[lindex $core_box 2] + $core_margin}] [expr {[lindex $core_box 3] + $core_margin}]]
initialize_floorplan -site asap7sc7p5t -die_area $die_box -core_area $core_box
source [file join $platform_dir openRoad make_tracks.tcl]

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $die_x1 $die_y1]

# Macro roles from their instance names
proc macro_role {name} {
  set index {\\?\[(\d+)\\?\]}
  if {[regexp "u_ref_buffer\[./\]g_bank${index}\[./\]g_half${index}" $name -> bank half]} {
    return [list bank $bank $half]
  }
  if {[regexp "u_src_buffer\[./\]g_half${index}\[./\]g_part${index}" $name -> half part]} {
    return [list ctu $half $part]
  }
  if {[regexp "u_src_buffer\[./\]g_half${index}\[./\]u_sums" $name -> half]} {
    return [list sums $half 0]
  }
  if {[regexp {u_regs[./]u_lambda} $name]} {
    return [list lambda 0 0]
  }
  error "macro $name has no place in the floorplan"
}

# Places a macro by its lower left corner, with y on the M4 track grid of its pins
proc put_macro {inst x y orient} {
  global dbu
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

foreach inst $macros {
  set role([$inst getName]) [macro_role [$inst getName]]
}

# Macro sizes from their LEF
proc macro_size {master} {
  global dbu
  set master [[ord::get_db] findMaster $master]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [macro_size fakeram7_128x64] bank_width bank_height
lassign [macro_size fakeram_256x128] ctu_width ctu_height
lassign [macro_size fakeram_256x64] sums_width sums_height
lassign [macro_size fakeram7_64x21] lambda_width lambda_height

# North row: the sums pair in the northwest corner, then four bank pairs.
# In each pair the west macro is mirrored, so both pin edges face the channel between them. The two halves
# of a bank stand a few tracks apart, since pins next to an abutting macro cannot be entered on M4.
set sums_x [expr {$core_x0 + $sums_width + $sums_channel}]
set row_x0 [expr {$sums_x + $sums_width + $pair_gap}]
set row_width [expr {8 * $bank_width + 4 * $bank_channel + 3 * $pair_gap}]
if {$row_x0 + $row_width > $core_x1} {
  error [format "the north row needs %.2f um, the core is %.2f um wide" [expr {$row_x0 + $row_width - $core_x0}] [expr {$core_x1 - $core_x0}]]
}

# Width left over at the east end goes to the bank channels, which carry the broadcast south.
set bank_channel [expr {$bank_channel + floor(($core_x1 - $row_x0 - $row_width) / 4.0 / 0.054) * 0.054}]
set pair_pitch [expr {2 * $bank_width + $bank_channel + $pair_gap}]
set row_x1 [expr {$row_x0 + 4 * $pair_pitch - $pair_gap}]
set row_y0 [expr {$core_y1 - 2 * $bank_height - $stack_gap}]

# West band: the two CTU pairs side by side, under the north row, clear of the southwest corner
set ctu_y1 [expr {$row_y0 - $ctu_to_banks}]
set ctu_y0 [expr {$ctu_y1 - $ctu_height}]
set ctu_pitch [expr {2 * $ctu_width + $ctu_channel + $pair_gap}]
if {$ctu_y0 - $core_y0 < 20.0} {
  error [format "the CTU macros come within %.2f um of the south edge" [expr {$ctu_y0 - $core_y0}]]
}

foreach inst $macros {
  lassign $role([$inst getName]) kind first second
  switch $kind {
    bank {
      set pair [expr {$first / 2}]
      set x [expr {$row_x0 + $pair * $pair_pitch}]
      set y [expr {$row_y0 + $second * ($bank_height + $stack_gap)}]
      if {$first % 2 == 0} {
        put_macro $inst $x $y MY
      } else {
        put_macro $inst [expr {$x + $bank_width + $bank_channel}] $y R0
      }
    }
    ctu {
      set x [expr {$core_x0 + $first * $ctu_pitch}]
      if {$second == 0} {
        put_macro $inst $x $ctu_y0 MY
      } else {
        put_macro $inst [expr {$x + $ctu_width + $ctu_channel}] $ctu_y0 R0
      }
    }
    sums {
      set y [expr {$core_y1 - $sums_height}]
      if {$first == 0} {
        put_macro $inst $core_x0 $y MY
      } else {
        put_macro $inst $sums_x $y R0
      }
    }
    lambda {
      put_macro $inst [expr {$core_x1 - $lambda_width}] [expr {$core_y0 + 0.45 * ($core_y1 - $core_y0)}] R0
    }
  }
}

# Rows stay clear of every macro by its halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Room for the row clamp
# The room lies under the middle of the north row, beside the window address generator, which drives the read
# address of all sixteen banks. A soft blockage keeps it free at global placement, and the placement stage turns it
# into hard ones between the taps.
set middle_x [expr {$row_x0 + 2 * $pair_pitch - $pair_gap / 2.0}]
set room_y0 [expr {$core_y0 + ceil(($row_y0 - 14.0 - $core_y0) / $row_height) * $row_height}]
set clamp_box [list [expr {$middle_x - 10.0}] $room_y0 [expr {$middle_x + 10.0}] [expr {$row_y0 - $macro_halo}]]
create_blockage -region $clamp_box -soft

# The router keeps M2 clear over the room as well. A change made after routing can then put its cells on free sites
# there, since the legaliser of a routed layout takes no site under another net's wire. The room starts on a row
# edge, since an edge inside a row left the M2 pins of that row's cells shorted to the keep-out (run I's trials).
set tech [ord::get_db_tech]
odb::dbObstruction_create $block [$tech findLayer M2] {*}[lmap value $clamp_box {expr {round($value * $dbu)}}]

# Region members and the core's density
# Flops are counted as the scan flops that replace them at placement.
proc placed_area {master} {
  global dbu
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}
set members [region_members $block]
set placed_cells 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set placed_cells [expr {$placed_cells + [placed_area [$inst getMaster]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set clamp_area [expr {([lindex $clamp_box 2] - [lindex $clamp_box 0]) * ([lindex $clamp_box 3] - [lindex $clamp_box 1])}]
set core_density [expr {$placed_cells / ($row_area - $clamp_area)}]
dict for {name insts} $members {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [placed_area [$inst getMaster]]}]
  }
  set member_area($name) $area
}

# Window address region: the room and rows below it for the generator's own cells
set rows [expr {int(ceil($member_area(window_address) / $core_density / 20.0 / $row_height))}]
set address_box [list [lindex $clamp_box 0] [expr {[lindex $clamp_box 1] - $rows * $row_height}] \
  [lindex $clamp_box 2] [lindex $clamp_box 3]]

# East band of the cost unit and selector, beside the lambda macro and the result pins
# The band runs from the south edge to the bank row's halo, as wide as its members need at the core's density, with
# the lambda macro and its halo on top.
set band_height [expr {$row_y0 - $macro_halo - $core_y0}]
set lambda_area [expr {($lambda_width + 2 * $macro_halo) * ($lambda_height + 2 * $macro_halo)}]
set band_width [expr {($member_area(cost_select) / $core_density + $lambda_area) / $band_height}]
set band_width [expr {ceil($band_width / (20 * $site_width)) * 20 * $site_width}]
set east_box [list [expr {$core_x1 - $band_width}] $core_y0 $core_x1 [expr {$row_y0 - $macro_halo}]]

# Regions are fences: only a group's members may stand inside.
foreach {name box} [list window_address $address_box cost_select $east_box] {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $name] {
    $group addInst $inst
  }
  set box_area [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
  puts [format "floorplan: region %s, %d cells of %.1f um2 in %.2f %.2f %.2f %.2f (%.1f um2)" $name \
    [llength [dict get $members $name]] $member_area($name) {*}$box $box_area]
  lappend region_figures $name [list cells [llength [dict get $members $name]] area $member_area($name) box $box]
}
puts [format "floorplan: core density %.3f (%.1f um2 of cells on %.1f um2 of rows)" $core_density $placed_cells $row_area]

# Pins by interface edge
# The clock enters at the southwest corner, where the chip's spine ends.
set width [expr {$die_x1}]
set height [expr {$die_y1}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$core_x0 + 1.0}] 0] -force_to_die_boundary
set_io_pin_constraint -region bottom:[expr {0.01 * $width}]-[expr {0.06 * $width}] -pin_names {rst_n pclk presetn}
set_io_pin_constraint -region bottom:[expr {0.06 * $width}]-[expr {0.40 * $width}] -pin_names [get_ports apb_*]
set_io_pin_constraint -region bottom:[expr {0.45 * $width}]-[expr {0.55 * $width}] -pin_names scan_en
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {$chain == $scan_pclk_chain} {
    set from [expr {0.20 * $width}]
    set to [expr {0.30 * $width}]
  } else {
    set from [expr {(0.05 + 0.90 * $chain / ($scan_chain_count - 1.0)) * $width}]
    set to [expr {$from + 0.90 * $width / ($scan_chain_count - 1.0)}]
  }
  set_io_pin_constraint -region bottom:$from-$to -pin_names [list scan_in\[$chain\] scan_out\[$chain\]]
}
set_io_pin_constraint -region left:[expr {$ctu_y0}]-[expr {$ctu_y1}] -pin_names [get_ports src_*]
set_io_pin_constraint -region left:[expr {0.04 * $height}]-[expr {$ctu_y0 - 2.0}] -pin_names [get_ports job_*]
set_io_pin_constraint -region top:[expr {$row_x0}]-[expr {$row_x1}] -pin_names [get_ports ref_*]
set_io_pin_constraint -region right:[expr {0.20 * $height}]-[expr {0.80 * $height}] -pin_names [get_ports res_*]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $pin_corner_keepout \
  -min_distance 2 -min_distance_in_tracks

# Routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Figures for the floorplan check
set report [open [file join $build_dir $stage floorplan.rpt] w]
puts $report [list cell_area $cell_area macro_area $macro_area core_width [expr {$core_x1 - $core_x0}] \
  core_height [expr {$core_y1 - $core_y0}] bank_channel $bank_channel core_density $core_density regions $region_figures]
close $report

write_db [file join $build_dir $stage $design.odb]
write_def [file join $build_dir $stage $design.def]
