# ============================================================================
# layout_image.tcl  PNG picture of a placed DEF
# ============================================================================
# QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl,
# with DEF, IMAGE and, for the top, BLOCK_LEF set; CONGESTION=1 draws the
# routing congestion of a fresh global route over the cells instead, and
# CLOCK=1 the routed clock nets over the macros alone, SRAM_GATES=1 a mark
# at each SRAM clock gate, SPARES=1 the spare cells over the placed design,
# and NETS the routed nets that it names (a file with one name a line) over
# the macros alone.

set platform     $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach sram {fakeram_256x64 fakeregfile_128x64 fakeram7_256x34 fakeram7_128x64} {
    read_lef $platform/lef/$sram.lef
}
if {[info exists ::env(BLOCK_LEF)]} {
    read_lef $::env(BLOCK_LEF)
}
read_def $::env(DEF)

# Cells, macros, pins and the monitor blockage; the supply mesh would hide
# the placement, so only M1-M5 stay visible.
set hidden {}
foreach layer {M6 M7 M8 M9 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
lappend hidden -display_option {Nets/Power false} -display_option {Nets/Ground false}

if {[info exists ::env(CONGESTION)] && $::env(CONGESTION)} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -allow_congestion
    lappend hidden -display_option [list "Heat Maps/Routing Congestion" true]
    lappend hidden -display_option {Layers/M1 false} -display_option {Layers/M2 false}
}

if {[info exists ::env(CLOCK)] && $::env(CLOCK)} {
    set hidden {}
    foreach layer {M8 M9 V8} {
        lappend hidden -display_option [list Layers/$layer false]
    }
    foreach kind {Signal Power Ground Reset} {
        lappend hidden -display_option [list Nets/$kind false]
    }
    lappend hidden -display_option {Instances/StdCells/* false} -display_option {Instances/Physical/* false}
}

# The picture tools select nothing without a window, so the other cells, or
# the other nets' wires, are taken out of the session's copy instead.
set block [ord::get_db_block]

# A clock gate is too small to see at this scale, so a square of 6 um drawn
# on M7 in the session's copy marks each gate of an SRAM clock pin.
if {[info exists ::env(SRAM_GATES)] && $::env(SRAM_GATES)} {
    set mark_net [odb::dbNet_create $block sram_gate_marks]
    $mark_net setSpecial
    $mark_net setSigType CLOCK
    set marks [odb::dbSWire_create $mark_net ROUTED]
    set mark_layer [[[ord::get_db] getTech] findLayer M7]
    set marked 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        foreach iterm [$gated getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![$master isBlock] || ![string match fake* [$master getName]]} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set half [ord::microns_to_dbu 3.0]
            set width [ord::microns_to_dbu 0.6]
            foreach {x0 y0 x1 y1} [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y - $half + $width}] \
                                         [expr {$x - $half}] [expr {$y + $half - $width}] [expr {$x + $half}] [expr {$y + $half}] \
                                         [expr {$x - $half}] [expr {$y - $half}] [expr {$x - $half + $width}] [expr {$y + $half}] \
                                         [expr {$x + $half - $width}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] {
                odb::dbSBox_create $marks $mark_layer $x0 $y0 $x1 $y1 STRIPE
            }
            incr marked
            break
        }
    }
    if {$marked == 0} { error "layout_image: no SRAM clock gate in $::env(DEF)" }
    puts "layout_image: $marked SRAM clock gates marked"
}
if {[info exists ::env(SPARES)] && $::env(SPARES)} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    lappend hidden -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}

if {[info exists ::env(NETS)]} {
    set names [open $::env(NETS)]
    set keep [split [string trim [read $names]] "\n"]
    close $names
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $keep || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
    set hidden {}
    foreach layer {M8 M9 V8} {
        lappend hidden -display_option [list Layers/$layer false]
    }
    lappend hidden -display_option {Nets/Power false} -display_option {Nets/Ground false}
    lappend hidden -display_option {Instances/Physical/* false}
}

# A quarter micron to the pixel shows the cells of the top; the block
# needs a finer one.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {min(0.25, [ord::dbu_to_microns [$die dx]] / 450.0)}]
if {[info exists ::env(CONGESTION)] && $::env(CONGESTION)} {
    set resolution 0.4
}
save_image -resolution $resolution {*}$hidden $::env(IMAGE)
