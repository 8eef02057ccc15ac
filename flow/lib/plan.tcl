set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir lib stage.tcl]
source [file join $flow_dir lib kit.tcl]
source [file join $flow_dir lib scan.tcl]
source [file join $flow_dir lib checks.tcl]
source [file join $flow_dir lib reports.tcl]
source [file join $flow_dir lib eco.tcl]
source [file join $flow_dir lib clock.tcl]

# floorplan targets shared by both levels
set plan_utilization 0.58
set plan_channel 12.0
set plan_pin_layers {M4 M5}

set build_root [setting FLOW_BUILD build]
set threads [setting FLOW_THREADS 8]
