# Final views of the row-clamping revision, from the ECO stage
set stage eco_final
set previous_stage eco_repair
set revision_sdc [file join [file dirname [info script]] .. eco row_clamp.sdc]
source [file join [file dirname [info script]] final.tcl]
