set kit_dir [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set kit_site asap7sc7p5t
set kit_row_height 0.270
set kit_site_width 0.054
set kit_tap_cell TAPCELL_ASAP7_75t_R
set kit_tap_distance 25
set kit_supply_nets {VDD VSS}
set kit_vts {R L SL}
set kit_vt_names {R RVT L LVT SL SLVT}
set kit_corner [setting FLOW_CORNER SS]
set kit_clock_wire_layer M5
set kit_clock_buffer BUFx12f_ASAP7_75t_L
set kit_physical_cells {TAPCELL* FILLER* DECAP*}
set kit_fill_cells {}
foreach vt $kit_vts {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend kit_fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# cells that repair and the tree may not pick
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}

# scan twins, same output polarity
set kit_scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set kit_scan_pins {data D scan_in SI scan_enable SE output QN clock CLK}
set kit_scan_buffer BUFx4_ASAP7_75t_R

proc read_kit {{macro_lefs {}} {macro_libs {}} {corners {}}} {
  global kit_dir kit_vts kit_vt_names kit_corner

  read_lef [file join $kit_dir lef asap7_tech_1x_201209.lef]
  foreach vt $kit_vts {
    read_lef [file join $kit_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  read_lef [file join $kit_dir lef fakeram_256x128.lef]
  foreach lef $macro_lefs {
    read_lef $lef
  }

  # the slow corner alone unless others are named; a macro's Liberty names its corner with %s
  if {$corners eq ""} {
    set corners [list $kit_corner]
  }
  set scene {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  set lib_dir [file join $kit_dir lib NLDM]
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set scene [list -corner $corner]
    }
    foreach vt $kit_vts {
      set name [dict get $kit_vt_names $vt]
      read_liberty {*}$scene [file join $lib_dir asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz]
      read_liberty {*}$scene [file join $lib_dir asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz]
      read_liberty {*}$scene [file join $lib_dir asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz]
      read_liberty {*}$scene [file join $lib_dir asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz]
      read_liberty {*}$scene [file join $lib_dir asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib]
    }
    read_liberty {*}$scene [file join $lib_dir fakeram_256x128.lib]
    foreach lib $macro_libs {
      read_liberty {*}$scene [format $lib [string tolower $corner]]
    }
  }
}

# the platform estimates clock wires at 51 ohm/um, but the tree runs on M5 at 19
proc set_kit_parasitics {} {
  global kit_dir kit_clock_wire_layer
  source [file join $kit_dir setRC.tcl]
  set_wire_rc -clock -layer $kit_clock_wire_layer
}

proc make_kit_tracks {} {
  global kit_dir
  source [file join $kit_dir openRoad make_tracks.tcl]
}

# repair keeps to the threshold flavours that synthesis chose
proc restrict_cells {} {
  global kit_dont_use kit_vts
  set used {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt]} {
      dict set used $vt 1
    }
  }
  set patterns $kit_dont_use
  foreach vt $kit_vts {
    if {![dict exists $used $vt]} {
      lappend patterns *_ASAP7_75t_$vt
    }
  }
  set_dont_use [get_lib_cells -quiet $patterns]
  return [dict keys $used]
}

proc extract_kit_parasitics {args} {
  global kit_dir
  extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules] {*}$args
}

# the kit's LEF states no antenna rules and it has no diode cell, so a violation stops the stage
proc check_route_antennas {} {
  set count [check_antennas]
  if {$count > 0} {
    error "$count antenna violations, and the kit has no diode cell to repair them"
  }
  puts "check passed: no antenna violations"
}
