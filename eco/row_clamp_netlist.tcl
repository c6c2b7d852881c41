# Row clamping as a gate-level change of the base synthesis netlist
# The revision's reference netlist for the equivalence of its layout. The logic section of the edit script (all that
# comes before its "Places" heading) runs on the netlist that the base layout was built from, so the revision's
# reference keeps the base synthesis's structure everywhere outside the change. The placement, the clock leaves and
# the scan chains that the edit script chooses on the routed database have no place here: the new registers become
# plain flip-flops like the synthesis's own (DFFHQNx1, QN only) on the clock port, ahead of scan insertion and of the
# clock tree.
#
# Settings: ECO_NETLIST_IN (the base synthesis netlist), ECO_NETLIST_OUT, ECO_EDIT (the edit script).

source [file join [file dirname [info script]] .. flow config.tcl]

read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt $vt_tags {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macro_masters {
  read_lef [file join $platform_dir lef $macro.lef]
}
read_verilog $::env(ECO_NETLIST_IN)
link_design $design
set block [ord::get_db_block]

# Logic section of the edit
set text [read [open $::env(ECO_EDIT)]]
set places [string first "\n# Places\n" $text]
if {$places < 0} {
  error "eco netlist: no Places heading in $::env(ECO_EDIT)"
}
eval [string range $text 0 $places]

# New registers: plain flip-flops of the synthesis's kind on the clock port. Every other new cell keeps the edit's
# master. The edit's registers are the only new cells with a CLK pin.
set flop_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set clock_net [[$block findBTerm clk] getNet]
set flops 0
set cells {}
foreach entry $added {
  set inst [lindex $entry 0]
  if {[$inst findITerm CLK] eq "NULL"} {
    lappend cells $inst
    continue
  }
  set name [$inst getName]
  set d [[$inst findITerm D] getNet]
  set qn [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $flop_master $name]
  [$inst findITerm D] connect $d
  [$inst findITerm QN] connect $qn
  [$inst findITerm CLK] connect $clock_net
  lappend cells $inst
  incr flops
}
if {$flops != 47} {
  error "eco netlist: $flops new registers, where the change has 47"
}

# The change must leave no new pin unconnected.
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
      error "eco netlist: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
puts "eco netlist: [llength $cells] cells added, $flops of them registers"
write_verilog $::env(ECO_NETLIST_OUT)
