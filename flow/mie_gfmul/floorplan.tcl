# ============================================================================
# floorplan.tcl  Multiplier partition outline, pins, taps and grid
# ============================================================================

source flow/mie_gfmul/setup.tcl
source flow/common/lefs.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl

read_verilog $build/synth/mie_gfmul.v
link_design $top
source flow/common/cells.tcl
read_sdc $sdc

# ============================================================================
# Outline
# ============================================================================

# Taller than wide, so that five blocks and the monitor gap fit one row of
# the top. The height is a whole number of M8 strap pitches of the top.
set block_width      32.4
set block_height     54.0
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $block_width $block_height] \
    -core_area [list 0 0 $block_width $block_height]
source $platform/openRoad/make_tracks.tcl
source flow/common/wires.tcl

# ============================================================================
# Pins
# ============================================================================

# Operands enter from the south, bit by bit interleaved, with the controls in
# the middle; the product leaves to the north in bit order.
set operands     [interleave [bus_bits in_a] [bus_bits in_b]]
set controls     {clk rst_n in_valid scan_en scan_in}
set product      [bus_bits out_p]
set south        [concat [lrange $operands 0 63] $controls [lrange $operands 64 end]]
set north        [concat [lrange $product 0 31] {out_valid scan_out} [lrange $product 32 end]]
place_edge_pins south $south 0.5 [expr {$block_width - 0.5}]
place_edge_pins north $north 0.5 [expr {$block_width - 0.5}]

# Rows clear of the pin edges
clear_edge_rows 1.08

# ============================================================================
# Taps
# ============================================================================

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L

# ============================================================================
# Power grid
# ============================================================================

# The M8 straps are the block's supply pins, at half the top's M8 pitch, so
# that every row lies within 2.7 um of a strap of each net, and the M5 straps
# stand at half the top's pitch too; with the top's pitches the rows at the
# south and north edges dropped 1.5%, three times the block's share. The
# pattern is symmetric about the middle, so both nets stay in place when the
# block is mirrored north to south.
set grid         block
set grid_pins    M8
set strap_pitch      2.7
source flow/common/rails.tcl

set mesh_pitch       5.4
add_pdn_stripe  -grid $grid -layer M8 -width 1.0 -pitch $mesh_pitch -offset 2.7
# The stack passes V6, whose cuts pdngen would set closer than the kit allows,
# and M6, whose pads may be at most 0.64 um across its direction.
add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
pdngen

# ============================================================================
# Scan flops
# ============================================================================

swap_scan_flops scan_en

write_db $build/floorplan.odb
write_def $build/floorplan.def
