# Power grid: M1 and M2 rails, straps on M5 to M7, M8 and M9 for power only
set stage pdn
set previous_stage floorplan
source [file join [file dirname [info script]] setup.tcl]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, fed from the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set strap [set strap_[string tolower $layer]]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_core_ring
}

# Via cut pitches
# pdngen's own arrays put V6 cuts 34 nm apart and V8 cuts too close for the deck (45 nm and 57 nm), so both are spread.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lambda macro
set halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
set lambda_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x21"} {
    lappend lambda_macros [$inst getName]
  }
}
define_pdn_grid -name lambda -voltage_domains CORE -macro -instances $lambda_macros -halo $halo
add_pdn_stripe -grid lambda -layer M5 -width [dict get $strap_macro_m5 width] \
  -spacing [dict get $strap_macro_m5 spacing] -pitch [dict get $strap_macro_m5 pitch] \
  -offset [dict get $strap_macro_m5 offset]
foreach layer {M6 M7 M8} {
  set strap [set strap_lambda_[string tolower $layer]]
  add_pdn_stripe -grid lambda -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid lambda -layers {M4 M5}
add_pdn_connect -grid lambda -layers {M5 M6}
add_pdn_connect -grid lambda -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid lambda -layers {M7 M8}
add_pdn_connect -grid lambda -layers {M8 M9} -cut_pitch {0.114 0.114}

# Other macros
# The macro supply pins are thin M4 bars across the whole macro, so a macro's current runs along them to the nearest
# V4 cut. Its own M5 straps, four times as dense as the core's, keep that run under a micron.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $halo
add_pdn_stripe -grid macros -layer M5 -width [dict get $strap_macro_m5 width] \
  -spacing [dict get $strap_macro_m5 spacing] -pitch [dict get $strap_macro_m5 pitch] \
  -offset [dict get $strap_macro_m5 offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db [file join $build_dir $stage $design.odb]
write_def [file join $build_dir $stage $design.def]
