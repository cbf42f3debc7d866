# ==============================================================================
# picture.tcl
# Picture of a placed level
# ==============================================================================

set level    $::env(PICTURE_LEVEL)
set results  $::env(PICTURE_RESULTS)
set lef_dir  $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_256x34.lef
if {$level eq "psptx"} {
    read_lef $results/../psptx_lane/psptx_lane.lef
}
read_def $results/placed.def

set width [expr {$level eq "psptx" ? 2400 : 600}]
save_image -width $width $results/placed.png
