source [file join [file dirname [info script]] host_staging.tcl]
source [file join [file dirname [info script]] spare_clocks.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
