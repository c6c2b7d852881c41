# Functional change on the closed database, by the edit script that SPCE_ECO_EDIT names
set stage eco
set previous_stage trim
if {![info exists ::env(SPCE_ECO_EDIT)]} {
  error "SPCE_ECO_EDIT names no edit script"
}
set edit [list source $::env(SPCE_ECO_EDIT)]
source [file join [file dirname [info script]] incremental.tcl]
