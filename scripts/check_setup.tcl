# Settings of the layout checks, taken from the environment
source [file join [file dirname [info script]] .. flow config.tcl]
set_thread_count $thread_count

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
