# ============================================================================
# clock.tcl  Multiplier partition clock structure: root and leaves
# ============================================================================

source flow/mie_gfmul/setup.tcl
source flow/common/report.tcl
source flow/common/clock_tree.tcl

read_db $build/place.odb
source flow/common/cells.tcl
source flow/common/wires.tcl
read_sdc $sdc

set block        [ord::get_db_block]

# Cells and fanout, as the specification derives them
set root_master  BUFx24_ASAP7_75t_SL
set leaf_master  BUFx8_ASAP7_75t_SL
set gate_master  ICGx4_ASAP7_75t_SL
set leaf_limit   16
set leaf_span    16.0

# ============================================================================
# Leaves
# ============================================================================

# Each gate is copied to its registers in groups of a leaf's size; the few
# free registers get leaf buffers.
set port_net     [$block findNet clk]
set gates        {}
set flops        {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
    } else {
        lappend flops $iterm
    }
}
set leaves {}
foreach gate $gates {
    foreach entry [copy_clock_gate $gate $gate_master $leaf_limit $leaf_span $port_net] {
        lappend leaves [lindex $entry 0]
    }
}
set leaves [concat $leaves [drive_groups [group_pins $flops $leaf_limit $leaf_span] $leaf_master clock_leaf $port_net]]
puts "clock: [llength $flops] free registers, [llength $gates] gates, [llength $leaves] leaves"

# ============================================================================
# Root
# ============================================================================

# One root at the centre of the leaves drives them all, so that the block
# adds two cells to the top's insertion.
lassign [pins_centre $leaves] centre_x centre_y
add_clock_cell $root_master clock_root $centre_x $centre_y $leaves $port_net
# The final revision starts from the base's DEF, which carries the rule.
if {[$block findNonDefaultRule clock_wide] eq "NULL"} {
    create_ndr -name clock_wide -width *2 -spacing *2
}
assign_ndr -ndr clock_wide -net clock_root_net

global_connect
detailed_placement

# ============================================================================
# Reports
# ============================================================================

# Port budgets now count from the tree's mean arrival.
set_propagated_clock [all_clocks]
set clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
tee -quiet -file $build/reports/clock_skew.txt {report_clock_skew}
report_stage clock

write_db $build/clock.odb
