source [file join $::env(FLOW_DIR) dpe_quad setup.tcl]
