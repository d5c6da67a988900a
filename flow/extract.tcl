# ============================================================================
# extract.tcl
# Extracted parasitics of a routed database
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_db $::env(EXTRACT_DB)

# The setup corner takes the maximum RC rules and the hold corner the
# minimum, as the hand-off views do
foreach {corner rc} [list $slow_corner max $fast_corner min] {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef $::env(EXTRACT_DIR)/eco_$corner.spef
}
