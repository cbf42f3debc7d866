# ==============================================================================
# synth.tcl
# gatesyn synthesis of one level on ASAP7
# ==============================================================================
# gatesyn tools/synth.tcl TOP SDC OUT_DIR FILE_LIST

lassign $argv top sdc_file out_dir file_list
file mkdir $out_dir

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings_synth.tcl]
set vt_list  $synth_vt($top)
set blackbox $synth_blackbox($top)

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The SRAM views come last, because their unit is the ns.
set vt_tags {RVT R LVT L SLVT SL}
foreach vt $vt_list {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x34.lib

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_256x34.lef
flow_source $platform/setRC.tcl

set_dont_use $synth_dont_use
set_tie_cells -high $synth_tie_high -low $synth_tie_low
set_port_buffer $synth_port_cell

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Registers keep their names, polarity and count, so that sign-off can pair
# them with the RTL and the scan flops replace them one for one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $synth_threads

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set files {}
foreach line [split [read [open $file_list]] "\n"] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
set rtl_options [list -top $top -ignore_assertions]
if {$blackbox ne ""} { lappend rtl_options -blackbox $blackbox }
read_rtl {*}$rtl_options {*}$files

read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results             > $out_dir/results.txt
report_cell_usage          > $out_dir/cells.txt
report_estimate            > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check          > $out_dir/self_check.txt

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

# ------------------------------------------------------------------------------
# Threshold mix
# ------------------------------------------------------------------------------

# SLVT share of the level's cells (SRAMs and black boxes aside)
set total 0
set macro_area 0.0
set cell_area 0.0
array set count {R 0 L 0 SL 0 other 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    if {$master eq $blackbox} continue
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    incr total
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
        incr count($tag)
    } else {
        incr count(other)
    }
}
set report [open $out_dir/vt.txt w]
puts $report [format "%-8s %8s %8s" class cells share]
foreach tag {R L SL other} {
    puts $report [format "%-8s %8d %7.1f%%" $tag $count($tag) [expr {100.0 * $count($tag) / max($total, 1)}]]
}
puts $report [format "%-8s %8d" total $total]
close $report

# Standard-cell area without SRAMs and black boxes, for the outline
set report [open $out_dir/area.txt w]
puts $report [format "cell_area  %10.3f" $cell_area]
puts $report [format "macro_area %10.3f" $macro_area]
puts $report [format "cells      %10d" $total]
close $report

if {$total == 0} {
    puts stderr "synth: the netlist has no cells"
    exit 1
}
if {$count(SL) > $slvt_share_max * $total} {
    puts stderr "synth: SLVT cells are [format %.1f [expr {100.0 * $count(SL) / $total}]]% of $total, over [expr {100 * $slvt_share_max}]%"
    exit 1
}
