# Scan chains once the flops have places, then supplies

source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
