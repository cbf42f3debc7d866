# ==============================================================================
# leakage.tcl
# Leakage power of a level at one corner, for the integration notes
# ==============================================================================

source [file join [file dirname [info script]] inputs.tcl]

set corner [input CHECK_CORNER ss]
set level  [read_level]

# Leakage does not depend on activity, so it is read without a workload.
# The timer's design power lists internal, switching, leakage and total for
# the whole level, then for the sequential, combinational, clock, macro and
# pad groups. The lanes' timing views carry no power, so at the top the
# lanes count 0 here and each lane's own figure is added by the reader. The
# SRAMs' figures come from their single typical view at every corner.
set power [sta::design_power [lindex [sta::scenes] 0]]
if {[llength $power] != 24} {
    fail_input leakage/$level/$corner "unparsed power list of [llength $power] values"
}
foreach value $power {
    if {![string is double -strict $value]} {
        fail_input leakage/$level/$corner "unparsed power value $value"
    }
}
set item leakage/$level/$corner
info_line $item/total [format "%.1f uW" [expr {[lindex $power 2] * 1e6}]]
foreach {group index} {sequential 1 combinational 2 clock 3 macro 4} {
    info_line $item/$group [format "%.1f uW" [expr {[lindex $power [expr {$index * 4 + 2}]] * 1e6}]]
}
finish
