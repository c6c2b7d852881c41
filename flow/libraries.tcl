# Timing libraries of one corner, for the scripts that must read a corner alone
proc read_corner_libraries {process} {
  global platform_dir vt_tags vt_names macro_masters
  set library_dir [file join $platform_dir lib NLDM]
  foreach vt $vt_tags {
    set vt_name [dict get $vt_names $vt]
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      regexp {^(\w+)_(\d+\.lib.*)$} $group -> kind suffix
      read_liberty [file join $library_dir asap7sc7p5t_${kind}_${vt_name}_${process}_nldm_$suffix]
    }
  }
  foreach macro $macro_masters {
    read_liberty [file join $library_dir $macro.lib]
  }
}
