# placement estimates of every net, written as SPEF for the flat timing run
foreach lib $::env(CHECKS_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECKS_DB)
source $::env(CHECKS_RC)
estimate_parasitics -placement -spef_file $::env(CHECKS_SPEF)
puts "estimated parasitics of [llength [get_nets *]] nets from the placement of $::env(CHECKS_DB)"
