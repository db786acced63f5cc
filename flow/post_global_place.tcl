# After the first global placement: scan chains, then the spare clusters
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spare_place.tcl]
