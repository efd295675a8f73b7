# ============================================================================
# clock.tcl  Multiplier partition clock tree
# ============================================================================

source flow/mie_gfmul/setup.tcl
source flow/common/report.tcl

read_db $build/place.odb
source flow/common/cells.tcl
source flow/common/wires.tcl
read_sdc $sdc

# An LVT tree. Bounds on skew and slew that only the layout tool in use
# takes come from its hook.
set clock_tree_options {}
if {[info exists ::env(CLOCK_TREE_HOOK)] && $::env(CLOCK_TREE_HOOK) ne ""} {
    source $::env(CLOCK_TREE_HOOK)
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    {*}$clock_tree_options
detailed_placement

# Port budgets now count from the tree's mean arrival.
set clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
tee -quiet -file $build/reports/clock_skew.txt {report_clock_skew}
report_stage clock

write_db $build/clock.odb
