# ============================================================================
# floorplan.tcl  Final revision on the base's closed floorplan
# ============================================================================

# The final keeps the base's outline, pins, macro places and grid. All of
# them are read from the base's start database, so no figure of the base
# floorplan is written twice.
source flow/mie/setup.tcl
source flow/common/lefs.tcl
source flow/common/scan.tcl

read_verilog $build/synth/mie.v
link_design $top
source flow/common/cells.tcl
read_sdc $sdc

# ============================================================================
# Base floorplan
# ============================================================================

# The supply nets and ports exist before the read, so that their special
# wires, from the M1 rails up, and their M9 pins come in with the rest.
set block_db     [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block_db $name]
    $net setSpecial
    $net setSigType $type
    set port [odb::dbBTerm_create $net $name]
    $port setIoType INOUT
    $port setSigType $type
}
read_def -floorplan_initialize $::env(START_DEF)

foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "macro [$inst getName] has no place in the base floorplan"
    }
}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# ============================================================================
# Taps
# ============================================================================

# As in the base, on the base's rows
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   1.0 \
    -halo_width_y   1.0
global_connect

# ============================================================================
# Scan flops
# ============================================================================

swap_scan_flops scan_en

write_db $build/floorplan.odb
write_def $build/floorplan.def
