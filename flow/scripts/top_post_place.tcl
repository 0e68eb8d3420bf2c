# After global placement: the north band's buffers, then the scan stitch

source [file join [file dirname [info script]] top_north_band.tcl]
source [file join [file dirname [info script]] top_scan_stitch.tcl]
