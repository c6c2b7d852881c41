# Synthesis of spce at the slow corner (gatesyn script)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# SS at 0.63 V and 100 C, in the threshold voltages of the plan: LVT and RVT freely, no SLVT at synthesis, so that
# the layout's repair has all of the 25% SLVT allowance. The first file sets the units (ps, fF), so the macros,
# whose views are in ns, come last.
set vts {LVT RVT}
set macros {fakeram7_128x64 fakeram_256x128 fakeram_256x64 fakeram7_64x21}
set libs {}
foreach vt $vts {
  foreach group {SIMPLE AO OA INVBUF} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
  lappend libs $platform/lib/NLDM/$macro.lib
}
read_liberty {*}$libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {SLVT SL LVT L RVT R} $vt]_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Cells kept out of the netlist
# The hold cells serve the layout's hold repair alone. DFFHQx4 has no scan twin, and the RTL rules exclude the rest:
# scan flops come in at the floorplan, clock gates only where the RTL places them. The small drive strengths that the
# kit flow's list keeps out routed clean in the trials of run I (the layout's settings give the list).
set_dont_use {
  HB*_ASAP7*
  DFFHQx4_* SDF* ICG* DFFASRHQN* DFFL* DHL* DLL*
}
set_tie_cells -per_port

# Design rules
# Registers are kept as written until the outline is frozen, so that sign-off's RTL check pairs them.
# Every macro stays, also one whose reads a parameter leaves unused, since the floorplan places all 23.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Sources
read_rtl -top $top -parameter LANES=$::env(SYNTH_LANES) -ignore_assertions -no_guesses {*}$::env(SYNTH_FILES)
link_design $top

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival (at_mean_arrival in the constraints), so the estimate must
# not charge the clock tree's depth to the ports as well.
set_layout_estimate -figures {latency 0}

# An always-enabled gate would otherwise be swept, and every gate must stay for scan.
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out/stages

# Results
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 2000 -format end > $out/endpoints.txt
report_estimate > $out/estimate.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv
