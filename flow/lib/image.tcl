set level $::env(FLOW_LEVEL)
source [file join [file dirname [file normalize [info script]]] .. $level setup.tcl]

read_lef [file join $kit_dir lef asap7_tech_1x_201209.lef]
foreach vt $kit_vts {
  read_lef [file join $kit_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $kit_dir lef fakeram_256x128.lef]
foreach lef $macro_lefs {
  read_lef $lef
}
set stage [setting FLOW_STAGE place]
read_def [stage_file $stage def]

# drawn large so that the cells show, and reduced afterwards; the grid is left out
save_image -width 3000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file join $build_dir ${stage}_full.png]
