# Registers placed ahead of global placement

source [file join [file dirname [info script]] capture_flops.tcl]
source [file join [file dirname [info script]] lookup_flops.tcl]
