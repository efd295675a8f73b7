# ============================================================================
# mesh.tcl  Released partition with wider M8 supply straps
# ============================================================================

# The speed grade keeps the released partition cell for cell and wire for
# wire. Only its M8 straps, which are also its supply pins and carry no
# signal, grow to BLOCK_MESH_WIDTH about their centre lines; the vias to M7
# below and to the top's M9 above stay inside them.
source flow/mie_gfmul/setup.tcl

read_db $::env(RELEASED_DB)
source flow/common/cells.tcl

set block        [ord::get_db_block]
set m8           [[[ord::get_db] getTech] findLayer M8]
set old_width    [ord::microns_to_dbu 1.0]
set new_width    [ord::microns_to_dbu $::env(BLOCK_MESH_WIDTH)]
set grow         [expr {($new_width - $old_width) / 2}]

# ============================================================================
# Straps
# ============================================================================

set straps 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m8} continue
            if {[$sbox getDY] != $old_width} {
                error "mesh: $name strap on M8 is [ord::dbu_to_microns [$sbox getDY]] um wide, not 1.0"
            }
            set x1 [$sbox xMin]
            set x2 [$sbox xMax]
            set y1 [expr {[$sbox yMin] - $grow}]
            set y2 [expr {[$sbox yMax] + $grow}]
            set shape [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire $m8 $x1 $y1 $x2 $y2 $shape
            incr straps
        }
    }
}

# ============================================================================
# Supply pins
# ============================================================================

set pins 0
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $m8} continue
            lappend boxes [list $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach entry $boxes {
            lassign $entry box x1 y1 x2 y2
            if {$y2 - $y1 != $old_width} {
                error "mesh: $name pin box on M8 is [ord::dbu_to_microns [expr {$y2 - $y1}]] um tall, not 1.0"
            }
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $m8 $x1 [expr {$y1 - $grow}] $x2 [expr {$y2 + $grow}]
            incr pins
        }
    }
}
puts "mesh: $straps M8 straps and $pins pin shapes widened to $::env(BLOCK_MESH_WIDTH) um"
if {$straps == 0 || $pins == 0} {
    error "mesh: no M8 strap or pin shape found"
}

file mkdir $build/final
write_db $build/route.odb
write_def $build/final/$top.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} \
    $build/final/$top.v
