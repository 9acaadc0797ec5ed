source [file join $::env(HOOKS_DIR) spares.tcl]
source [file join $::env(HOOKS_DIR) scan_stitch.tcl]
