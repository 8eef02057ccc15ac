# figures go to the stage's summary, with a prefix for each view of the constraints
proc report_timing_summary {stage prefix {mode w}} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  set channel [open [report_file ${stage}_summary.txt] $mode]
  puts $channel [format "${prefix}_setup_slack_ps %.1f" $setup]
  puts $channel [format "${prefix}_setup_tns_ps %.1f" $tns]
  puts $channel [format "${prefix}_hold_slack_ps %.1f" $hold]
  close $channel
  puts "$stage, $prefix: setup slack $setup, tns $tns, hold slack $hold"
}

# functional mode: the test controls held at 0, as in use
proc hold_test_controls {} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

proc report_area_summary {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + [master_area $master]}]
    }
  }
  set die [$block getDieArea]
  set channel [open [report_file ${stage}_summary.txt] a]
  puts $channel [format "die_um %.3f %.3f" [microns [$die dx]] [microns [$die dy]]]
  puts $channel [format "cells %d" $cells]
  puts $channel [format "cell_area_um2 %.1f" $cell_area]
  puts $channel [format "macro_area_um2 %.1f" $macro_area]
  puts $channel [format "core_area_um2 %.1f" $core_area]
  close $channel
}

proc report_paths {stage named} {
  set file [report_file ${stage}_paths.rpt]
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  dict for {name spec} $named {
    set target [report_file ${stage}_path_$name.rpt]
    if {[catch {
      eval report_checks $spec -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {{slew cap fanout}} -digits 1 > [list $target]
      eval report_checks $spec -path_delay max -group_path_count 100 -endpoint_path_count 1 \
        -format end >> [list $target]
    } message]} {
      puts "path $name could not be reported: $message"
      set channel [open $target w]
      puts $channel "not reported: $message"
      close $channel
    }
  }
}

proc report_congestion {stage} {
  utl::redirectStringBegin
  global_route -allow_congestion -verbose
  set log [utl::redirectStringEnd]
  set file [report_file ${stage}_congestion.rpt]
  set channel [open $file w]
  puts -nonewline $channel $log
  close $channel

  # the last row of the final table holds the total overflow
  set overflow unknown
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  set channel [open [report_file ${stage}_summary.txt] a]
  puts $channel "overflow $overflow"
  close $channel
  puts "$stage: global route overflow $overflow"
}

# slack at each loaded corner
proc report_corner_summary {stage prefix {mode w}} {
  set channel [open [report_file ${stage}_summary.txt] $mode]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set suffix [string tolower $corner]
    set setup [sta::worst_slack -max -corner $corner]
    set tns [sta::total_negative_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts $channel [format "${prefix}_${suffix}_setup_slack_ps %.1f" $setup]
    puts $channel [format "${prefix}_${suffix}_setup_tns_ps %.1f" $tns]
    puts $channel [format "${prefix}_${suffix}_hold_slack_ps %.1f" $hold]
    puts [format "%s, %s at %s: setup slack %.1f, tns %.1f, hold slack %.1f" $stage $prefix $corner $setup $tns $hold]
  }
  close $channel
}

# insertion delay and skew of each clock at each corner, from the register clock pins
proc report_clock_summary {stage} {
  set file [report_file ${stage}_clocks.rpt]
  set channel [open [report_file ${stage}_summary.txt] a]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    with_output_to_variable latency {report_clock_latency -corner $corner -digits 1}
    with_output_to_variable skew {report_clock_skew -corner $corner -digits 1}
    set report [open $file a]
    puts $report "corner $corner\n$latency\n$skew"
    close $report
    set clock ""
    foreach line [split $latency "\n"] {
      regexp {^Clock (\S+)} $line -> clock
      if {$clock ne "" && [regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+latency} $line -> early late]} {
        puts $channel "clock_${clock}_[string tolower $corner]_latency_ps $early $late"
        set clock ""
      }
    }
    # the reported skew holds the uncertainty, which is taken out again; it counts the clock
    # gates' enable checks too, so it runs above the skew between registers
    set uncertainty 0.0
    foreach line [split $skew "\n"] {
      regexp {^Clock (\S+)} $line -> clock
      regexp {^\s*([-\d.]+)\s+clock uncertainty} $line -> uncertainty
      if {$clock ne "" && [regexp {^\s*([-\d.]+)\s+setup skew} $line -> value]} {
        puts $channel [format "clock_%s_%s_check_skew_ps %.1f" $clock [string tolower $corner] \
          [expr {$value - $uncertainty}]]
        set clock ""
      }
    }
  }
  close $channel
}

# router markers and signal wire length
proc report_route_summary {stage} {
  set markers 0
  set drc [report_file ${stage}_drc.rpt]
  if {[file exists $drc]} {
    set channel [open $drc]
    foreach line [split [read $channel] "\n"] {
      if {[regexp -nocase {^\s*violation type} $line]} {
        incr markers
      }
    }
    close $channel
  }
  set length 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length [expr {$length + [microns [$wire getLength]]}]
    }
  }
  set channel [open [report_file ${stage}_summary.txt] a]
  puts $channel "router_markers $markers"
  puts $channel [format "wire_length_um %.0f" $length]
  close $channel
  puts "$stage: $markers router markers, [format %.0f $length] um of signal wire"
}
