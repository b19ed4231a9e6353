# Slice scan flip-flops

source [file join [file dirname [info script]] .. common scan.tcl]
scan_swap
