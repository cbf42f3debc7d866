# ==============================================================================
# netlist.tcl
# Placed netlists for the equivalence check
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $results/7_detail_place.odb

set physical {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL}
write_verilog -remove_cells $physical $results/placed.v

# The RTL ties scan_out low and the layout drives it from the chains, so the
# functional copy leaves those ports out.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells $physical $results/placed_functional.v
