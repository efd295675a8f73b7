# ============================================================================
# route.tcl  Top routing, antennas and fill
# ============================================================================

source flow/mie/setup.tcl
source flow/common/report.tcl
source flow/common/repair.tcl
source flow/common/scan.tcl
source flow/common/clock_tree.tcl

read_db $build/eco.odb
source flow/common/cells.tcl
source flow/common/wires.tcl
set clock_tree_built 1
read_sdc $sdc

# ============================================================================
# SRAM clock pins
# ============================================================================

# Repair after the clock stage changes the flops that launch the worst paths
# into the SRAMs, and their mean arrival by up to 30 ps, so each SRAM pin is
# brought back into the specification's window of 35 to 65 ps before them
# ahead of the hold repair, which then pads the SRAM inputs for the pins'
# final places. The trim reads the placement estimate: the global routes'
# estimate read the pins 8 to 14 ps earlier than the extraction after
# routing, and the hold repair then padded the SRAM inputs too little. A second trim and hold round after the repair, as in
# release 1.2, found the pins in place and added about 550 hold cells
# against the global routes' new estimate alone.
estimate_parasitics -placement
trim_sram_taps 35.0 65.0 HB1xp67_ASAP7_75t_SL 3

# ============================================================================
# Global routes
# ============================================================================

# The routes keep 20% of each layer's tracks in reserve, against 25% for the
# estimates of placement: with 25% the last 100 tracks over that reserve lay
# on gcell edges that still had free tracks, around the pins of the position
# multiplier and in the south strip, and the router closed them all.
set_global_routing_layer_adjustment M2-M7 0.20

file mkdir $build/reports/route
global_route -verbose -congestion_report_file $build/reports/route/congestion.rpt

# Hold and setup once more on the wires of the global routes, which read a
# few ps worse for hold than the placement estimate; then fresh routes.
estimate_parasitics -global_routing
repair_timing -setup
unset_dont_use [get_lib_cells */HB*]
# The input ports' earliest data counts from one reference register, and the
# partitions' clock pins lie at the far end of long clock wires: the
# estimates place both up to 10 ps from the extracted arrival. The routing
# stage ends with a hold repair on its own extraction, so the registers
# behind the ports and the partitions' inputs are repaired here with only
# 3 ps more uncertainty, and the first register of each chain, which takes
# its scan input over a wire from the east edge, with 5 ps more; 10 and
# 20 ps, as in release 1.2, cost about 550 hold cells in the base.
set early_clocks [port_register_clocks]
set head_clocks  [scan_head_clocks]
set_clock_uncertainty -hold 11.0 $early_clocks
set_clock_uncertainty -hold 13.0 $head_clocks
repair_timing -hold -hold_margin 5 -max_buffer_percent 50
set_clock_uncertainty -hold 8.0 [concat $early_clocks $head_clocks]
repair_design_all_nets
detailed_placement
check_placement -verbose

global_route -verbose -congestion_report_file $build/reports/route/congestion.rpt
estimate_parasitics -global_routing
report_stage route_groute

# ============================================================================
# Antennas
# ============================================================================

# The technology LEF has no antenna rules, so both steps find nothing; they
# stay so that the stage serves a kit that has them.
repair_antennas
check_antennas -report_file $build/reports/route/antennas.rpt

# ============================================================================
# Detailed routes
# ============================================================================

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build/reports/route/drc.rpt -verbose 1

# ============================================================================
# SRAM clock pins on the extracted wires
# ============================================================================

# The placement estimate misses the SRAM pins' lead by -10 to +13 ps against
# extraction, depending on the pin, so the pins outside the window are moved
# once more on the extracted wires by a delay cell each, and the touched
# nets are routed again. The band is 39 to 59 ps here, where the clock
# report, without derates and with the partitions flat, reads 3 ps less to
# 7 ps more.
# SRAM_PIN_LOW (ps) raises the band's lower edge where the sign-off's
# extraction reads a layout's SRAM pins further below this stage's.
set sram_pin_low 39.0
if {[info exists ::env(SRAM_PIN_LOW)]} {
    set sram_pin_low $::env(SRAM_PIN_LOW)
}
define_process_corner -ext_model_index 0 X
for {set round 0} {$round <= 4} {incr round} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    if {$round == 4} {
        move_sram_pins 0.0 1000.0 {} {}
        break
    }
    set moved [move_sram_pins $sram_pin_low 59.0 HB2xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL]
    if {![llength $moved]} break

    # Only the new delay cells move into legal places.
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_delay_late_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    global_connect

    global_route -start_incremental
    foreach name $moved {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_delay_late_* [$inst getName]]} continue
        set net [[output_pin $inst] getNet]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc $build/reports/route/drc.rpt -verbose 1
}

# ============================================================================
# Port registers on the extracted wires
# ============================================================================

# Where the window for port registers is a tighter share of a shorter period
# (PORT_WINDOW_SHARE of it, the speed grade's), the leaves whose port
# registers lead the mean by more are delayed by a hold buffer each, on the
# extracted wires, before the last hold repair pads their inputs again.
# With PORT_WINDOW_CENTRE set to a clock, the band counts from the mean
# over all that clock's registers, as the sign-off's window does, rather
# than from the port registers' own mean.
if {[info exists ::env(PORT_WINDOW_SHARE)]} {
    set period [get_property [get_clocks core_clk] period]
    set band   [expr {$::env(PORT_WINDOW_SHARE) * $period}]
    set window_centre ""
    if {[info exists ::env(PORT_WINDOW_CENTRE)]} {
        set window_centre $::env(PORT_WINDOW_CENTRE)
    }
    for {set round 0} {$round < 2} {incr round} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
        set moved [trim_port_window $band HB1xp67_ASAP7_75t_SL 17.0 HB2xp67_ASAP7_75t_SL $window_centre]
        if {![llength $moved]} break

        set held {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_delay_port_* [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held { $inst setPlacementStatus PLACED }
        global_connect

        global_route -start_incremental
        foreach name $moved {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
        detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
            -output_drc $build/reports/route/drc.rpt -verbose 1
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    trim_port_window 1000.0 {} 0.0 {} $window_centre
}

# ============================================================================
# Hold on the extracted wires
# ============================================================================

# The hold repair above works on the global routes' estimate, and the SRAM
# pins move after it. The endpoints that the extraction finds within 0.5 ps
# of the constraints' hold are padded here, with the constraints' own
# uncertainty. Only the new cells are placed, and only their nets are
# routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/route/hold_eco.spef
foreach view_corner $corners {
    read_spef -corner $view_corner $build/reports/route/hold_eco.spef
}
set existing [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set existing [$inst getName] 1
}
# With HOLD_REFERENCE_CORNER set, the inputs' earliest data also counts
# from that corner's own reference register, as the sign-off at that corner
# takes it. This session, with both corners loaded, takes the register
# nearest the mean at both, and at FF alone the sign-off took mgmt_clk's
# reference about 7 ps earlier (run r29).
if {[info exists ::env(HOLD_REFERENCE_CORNER)]} {
    reference_inputs_at $::env(HOLD_REFERENCE_CORNER) $build/reports/route/hold_eco.sdc
}
# HOLD_FINAL_MARGIN (ps) sets the margin of this last repair, where the
# sign-off's own extraction reads a few tenths of a ps either way.
set final_margin 0.5
if {[info exists ::env(HOLD_FINAL_MARGIN)]} {
    set final_margin $::env(HOLD_FINAL_MARGIN)
}
repair_timing -hold -hold_margin $final_margin -max_buffer_percent 2
set added {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $existing [$inst getName]]} { lappend added $inst }
}
puts "route: [llength $added] hold cells on the extracted wires"
if {[llength $added]} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    global_connect

    global_route -start_incremental
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc $build/reports/route/drc.rpt -verbose 1
}

# ============================================================================
# Fill
# ============================================================================

set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
file mkdir $build/final
write_db $build/route.odb
write_def $build/final/$top.def
# Taps and fill carry no logic, so the netlist leaves them out.
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $build/final/$top.v

# ============================================================================
# Timing on extracted parasitics
# ============================================================================

# Extraction refuses a layout with shorts; the stage then reports on the
# global routes' estimate, so that its figures and the router's markers
# still reach the run records.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "route: no extraction ($message), figures from global routes"
    estimate_parasitics -global_routing
} else {
    write_spef $build/final/$top.spef
    foreach view_corner $corners {
        if {[llength $corners] > 1} {
            read_spef -corner $view_corner $build/final/$top.spef
        }
    }
}
report_stage route
