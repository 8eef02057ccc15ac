source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 in the top's own rows, M6 to M9 over everything
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set grid_[string tolower $layer]] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles bring their M5 straps, banks their M4 rails
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid tiles -layers {M5 M6}

define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width [lindex $grid_m5 0] -spacing [lindex $grid_m5 1] \
  -pitch [lindex $grid_m5 2] -offset [lindex $grid_m5 3]
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

check_supplies $kit_supply_nets

save_stage pdn
