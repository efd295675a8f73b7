# ============================================================================
# start.tcl  Base database reduced to what the final keeps
# ============================================================================

# Outline, rows, tracks, pins, blockages, the SRAMs and partitions in their
# places, and the supply grid of the closed base; no standard cell, spares
# included, and no signal wire.
source flow/mie/setup.tcl
source flow/common/lefs.tcl

read_db $build/route.odb
set block [ord::get_db_block]

# The spares and their ties are held against change, and are let go first.
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}

# Port nets stay, holding their pins alone; every other signal net goes.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
}

write_def $::env(START_DEF)
