# gatesyn tools/synth.tcl TOP OUT_DIR SDC FILE_LIST THREADS RESETS [BLACKBOX ..]
lassign $argv top out_dir sdc file_list threads resets
set blackboxes [lrange $argv 6 end]

# slow corner, with the banks' typical view last since the first file sets the units
foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}
if {$top eq "chancel_pyr"} {
  read_liberty $::env(BANK_LIBERTY)
}

# cells kept out
# DFFHQx4 has no scan twin and scan flops come in after the floorplan. Flops and
# clock gates stay LVT, the one inferred gate is ICGx2, and the fractional drives
# crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL SDF* ICG*}
unset_dont_use ICGx2_ASAP7_75t_L

# sources
set files {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $channel
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$files

# reset synchronizers
# The bypass mux stays inside its module, so that synthesis cannot fold the raw
# reset pin into the logic behind it, where it would reach more than the synchronizer.
set_keep_hierarchy -ports pyr_reset_sync*

# registers keep their names, polarity and copies
set_reset_inputs {*}$resets
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# clock gates inferred beside the instantiated ones
set_clock_gating -cells ICGx2_ASAP7_75t_L

set_thread_count $threads
read_sdc -read_dir /opt/signoff $sdc

# the tile at high effort, which took 2.9% off its area at the same estimated slack
set effort [expr {$top eq "pyr_tile" ? "high" : "medium"}]
synthesize -stages $out_dir/hints -effort $effort
write_hints $out_dir/hints
write_netlist -flat -paths $out_dir/raw.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

# scan test enable of the inferred gates
# inferred gates come with SE tied low, which would stop their flops in scan shift.
# They take scan_en, as the instantiated gates do.
set channel [open $out_dir/raw.v]
set netlist [read $channel]
close $channel

set tied {}
foreach {match net} [regexp -all -inline {TIELOx1_ASAP7_75t_\w+\s+\S+\s*\(\s*\.L\((\S+)\)\s*\);} $netlist] {
  dict set tied $net 1
}

set rewired 0
set edited {}
set start 0
while {[regexp -indices -start $start {ICGx\w+_ASAP7_75t_\w+\s+\S+\s*\([^;]*\);} $netlist span]} {
  lassign $span first last
  set cell [string range $netlist $first $last]
  if {[regexp {\.SE\((\S+)\)} $cell match net] && [dict exists $tied $net]} {
    regsub {\.SE\(\S+\)} $cell {.SE(scan_en)} cell
    incr rewired
  }
  append edited [string range $netlist $start [expr {$first - 1}]] $cell
  set start [expr {$last + 1}]
}
append edited [string range $netlist $start end]

set channel [open $out_dir/$top.v w]
puts -nonewline $channel $edited
close $channel
puts "clock gates given scan_en as test enable: $rewired"
