set level pyr_tile
set kit_dir [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set kit_vts {R L SL}
set plan_utilization 0.58
set plan_channel 12.0
set signal_layers M2-M5
set core_margin 1.08
set scan_chains 2
set pin_reach 0.75
