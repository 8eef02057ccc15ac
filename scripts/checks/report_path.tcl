# one path of the flat hierarchy at the slow corner, through CHECKS_THROUGH
define_corners ss
foreach lib $::env(CHECKS_LIBS_SS) {
  read_liberty -corner ss $lib
}
read_verilog $::env(CHECKS_TILE_NETLIST)
read_verilog $::env(CHECKS_TOP_NETLIST)
link_design chancel_pyr

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "pyr_tile"} {
    lappend tiles [get_full_name $cell]
  }
}
read_spef -corner ss $::env(CHECKS_TOP_SPEF)
foreach tile $tiles {
  read_spef -corner ss -path $tile $::env(CHECKS_TILE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(CHECKS_SDC)
set_propagated_clock [all_clocks]

set through [get_pins $::env(CHECKS_THROUGH)]
if {[llength $through] == 0} {
  puts "report-path: FAIL no pin $::env(CHECKS_THROUGH)"
  exit 1
}
report_checks -path_delay max -corner ss -through $through -format full_clock_expanded \
  -fields {cap slew} -digits 1
