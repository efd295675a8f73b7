# ============================================================================
# check_floorplan.tcl  Placed layout against the floorplan and scan targets
# ============================================================================
# openroad -exit -no_splash scripts/check_floorplan.tcl, with LEVEL, DEF and
# FIGURES set; the top also needs BLOCK_LEF and BLOCK_FIGURES.

set level        $::env(LEVEL)
set platform     $::env(FLOW_HOME)/platforms/asap7
set failures     0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc pass {text} {
    puts "ok   $text"
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc overlaps {box lx ly ux uy} {
    expr {[microns [$box xMin]] < $ux && [microns [$box xMax]] > $lx &&
          [microns [$box yMin]] < $uy && [microns [$box yMax]] > $ly}
}

# ============================================================================
# Views and layout
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach sram {fakeram_256x64 fakeregfile_128x64 fakeram7_256x34 fakeram7_128x64} {
    read_lef $platform/lef/$sram.lef
}
if {$level eq "mie"} {
    read_lef $::env(BLOCK_LEF)
}
read_def $::env(DEF)

set block        [ord::get_db_block]
# The core is the die, as initialize_floorplan sets it: the rows along the
# pin edges are removed, so the rows' own extent is smaller.
set core         [$block getDieArea]
set core_width   [microns [$core dx]]
set core_height  [microns [$core dy]]

# ============================================================================
# Outline and utilisation
# ============================================================================

set cell_area    0.0
set sram_area    0.0
set blocks       {}
set srams        {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isFiller]} continue
    if {[$master getName] eq "mie_gfmul"} {
        lappend blocks $inst
    } elseif {[$master isBlock]} {
        lappend srams $inst
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

if {$level eq "mie_gfmul"} {
    # The blocks stand in one row of the top: taller than wide, and a whole
    # number of the top's 10.8 um M8 strap pitch high.
    set pitches [expr {$core_height / 10.8}]
    if {$core_height > $core_width && abs($pitches - round($pitches)) < 1e-6} {
        pass [format "outline %.2f x %.2f um, %d M8 pitches high" $core_width $core_height [expr {round($pitches)}]]
    } else {
        fail [format "outline %.2f x %.2f um is not upright on the 10.8 um pitch" $core_width $core_height]
    }
    set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
    pass [format "utilisation %.1f%% of the block" $utilization]
} else {
    # Utilisation counts every level: the top's cells, each block's own
    # cells (from its check) and the SRAMs, over the core.
    set block_figures [open $::env(BLOCK_FIGURES)]
    array set block_figure [read $block_figures]
    close $block_figures
    set block_cells [expr {[llength $blocks] * $block_figure(cell_area)}]
    set utilization [expr {100.0 * ($cell_area + $block_cells + $sram_area) / ($core_width * $core_height)}]
    set ratio [expr {$core_width / $core_height}]
    if {abs($ratio - 2.0) < 0.01} {
        pass [format "outline %.2f x %.2f um, 2:1" $core_width $core_height]
    } else {
        fail [format "outline %.2f x %.2f um is %.3f:1, not 2:1" $core_width $core_height $ratio]
    }
    # An outline that the specification fixes, where one is given (um)
    if {[info exists ::env(OUTLINE)]} {
        lassign $::env(OUTLINE) outline_width outline_height
        if {abs($core_width - $outline_width) < 1e-3 && abs($core_height - $outline_height) < 1e-3} {
            pass [format "outline %.2f x %.2f um as fixed" $core_width $core_height]
        } else {
            fail [format "outline %.2f x %.2f um, not the fixed %.2f x %.2f um" \
                      $core_width $core_height $outline_width $outline_height]
        }
    }
    # The base's 44%, or the 48% of a top on the base's outline with more
    # logic (the speed grade)
    set bound 44.0
    if {[info exists ::env(UTILIZATION_BOUND)]} {
        set bound $::env(UTILIZATION_BOUND)
    }
    if {$utilization <= $bound} {
        pass [format "utilisation %.1f%% over all levels, at most %.0f%%" $utilization $bound]
    } else {
        fail [format "utilisation %.1f%% over all levels, above %.0f%%" $utilization $bound]
    }
}

# ============================================================================
# Monitor keep-out
# ============================================================================

# A 14 um square with a 2 um halo, centred at 60% of the width and 25% of
# the height: no cell, a hard placement blockage, and no routing on M1-M3.
if {$level eq "mie"} {
    set centre_x [expr {[microns [$core xMin]] + 0.60 * $core_width}]
    set centre_y [expr {[microns [$core yMin]] + 0.25 * $core_height}]
    set reach    [expr {14.0 / 2 + 2.0}]
    set keep_out [list [expr {$centre_x - $reach}] [expr {$centre_y - $reach}] \
                       [expr {$centre_x + $reach}] [expr {$centre_y + $reach}]]
    set intruders {}
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] {*}$keep_out]} {
            lappend intruders [$inst getName]
        }
    }
    if {[llength $intruders]} {
        fail "[llength $intruders] instances inside the monitor keep-out, such as [lindex $intruders 0]"
    } else {
        pass "no instance inside the monitor keep-out"
    }

    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] &&
            [microns [$box xMin]] <= [lindex $keep_out 0] + 1e-3 && [microns [$box yMin]] <= [lindex $keep_out 1] + 1e-3 &&
            [microns [$box xMax]] >= [lindex $keep_out 2] - 1e-3 && [microns [$box yMax]] >= [lindex $keep_out 3] - 1e-3} {
            set covered 1
        }
    }
    if {$covered} {
        pass "hard placement blockage over the keep-out"
    } else {
        fail "no hard placement blockage covers the keep-out"
    }

    foreach layer {M1 M2 M3} {
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $layer &&
                [microns [$box xMin]] <= [lindex $keep_out 0] + 1e-3 && [microns [$box yMin]] <= [lindex $keep_out 1] + 1e-3 &&
                [microns [$box xMax]] >= [lindex $keep_out 2] - 1e-3 && [microns [$box yMax]] >= [lindex $keep_out 3] - 1e-3} {
                set covered 1
            }
        }
        if {$covered} {
            pass "$layer routing blockage over the keep-out"
        } else {
            fail "no $layer routing blockage covers the keep-out"
        }
    }
}

# ============================================================================
# Pin sides
# ============================================================================

if {$level eq "mie_gfmul"} {
    set sides {
        south {in_a* in_b* in_valid rst_n clk scan_en scan_in}
        north {out_p* out_valid scan_out}
    }
} else {
    set sides {
        south {wrd_* rdd_*}
        west  {pad_*}
        north {exp_* mac_* vfy_*}
        east  {apb_* scan_* test_mode core_clk mgmt_clk core_rst_n mgmt_rst_n}
    }
    # A layout whose clock structure takes core_clk elsewhere names its edge.
    if {[info exists ::env(CORE_CLK_EDGE)]} {
        dict set sides east [lsearch -all -inline -not -exact [dict get $sides east] core_clk]
        dict lappend sides $::env(CORE_CLK_EDGE) core_clk
    }
}
set die          [$block getDieArea]
set misplaced    {}
set checked      0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    set box  [[lindex [$bterm getBPins] 0] getBBox]
    set side unplaced
    if {[$box yMin] == [$die yMin]} { set side south }
    if {[$box yMax] == [$die yMax]} { set side north }
    if {[$box xMin] == [$die xMin]} { set side west }
    if {[$box xMax] == [$die xMax]} { set side east }
    if {$side ne $wanted} {
        lappend misplaced "$name ($side, not $wanted)"
    }
    incr checked
}
if {[llength $misplaced]} {
    fail "[llength $misplaced] of $checked pins off their side, such as [lindex $misplaced 0]"
} else {
    pass "$checked pins on their sides"
}

# With WORD_REACH set (um), each 64-bit word of the data streams enters
# below the lane that takes it: word k's pins lie within that reach of lane
# k's edges.
if {$level eq "mie" && [info exists ::env(WORD_REACH)]} {
    set lanes {}
    foreach inst [$block getInsts] {
        if {[regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
            dict set lanes $index $inst
        }
    }
    set strays {}
    set word_pins 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^(wrd|rdd)_data\[([0-9]+)\]$} [$bterm getName] -> stream bit]} continue
        if {![dict exists $lanes [expr {$bit / 64}]]} {
            fail "no lane [expr {$bit / 64}] for [$bterm getName]"
            continue
        }
        set lane [dict get $lanes [expr {$bit / 64}]]
        set lane_box [$lane getBBox]
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        if {$x < [microns [$lane_box xMin]] - $::env(WORD_REACH) || $x > [microns [$lane_box xMax]] + $::env(WORD_REACH)} {
            lappend strays [$bterm getName]
        }
        incr word_pins
    }
    if {$word_pins == 0} {
        fail "no data stream pin found"
    } elseif {[llength $strays]} {
        fail "[llength $strays] of $word_pins data pins beyond $::env(WORD_REACH) um of their lane, such as [lindex $strays 0]"
    } else {
        pass "$word_pins data pins within $::env(WORD_REACH) um of their lanes"
    }
}

# ============================================================================
# Macros
# ============================================================================

set macros       [concat $blocks $srams]
set grid         [[ord::get_db_tech] getManufacturingGrid]
foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
        fail "$name is not fixed ([$macro getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other ne $macro && [string compare $name [$other getName]] < 0 &&
            [overlaps [$other getBBox] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# SRAMs stand in R0 or MY, so that their left-edge M4 pins face west or
# east. Each faces a channel of at least 4 um to the next macro or the core
# edge; pairs of one kind face each other across a shared channel.
set orientations {}
foreach sram $srams {
    dict lappend orientations [$sram getOrient] [$sram getName]
}
foreach orient [dict keys $orientations] {
    if {$orient ni {R0 MY}} {
        fail "SRAMs in orientation $orient: [dict get $orientations $orient]"
    }
}
set pairs 0
foreach sram $srams {
    set box    [$sram getBBox]
    set facing ""
    if {[$sram getOrient] eq "MY"} {
        set channel [microns [expr {[$core xMax] - [$box xMax]}]]
    } else {
        set channel [microns [expr {[$box xMin] - [$core xMin]}]]
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $sram || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
        if {[$sram getOrient] eq "MY" && [$other_box xMin] >= [$box xMax]} {
            set gap [microns [expr {[$other_box xMin] - [$box xMax]}]]
        } elseif {[$sram getOrient] eq "R0" && [$other_box xMax] <= [$box xMin]} {
            set gap [microns [expr {[$box xMin] - [$other_box xMax]}]]
        } else {
            continue
        }
        if {$gap < $channel} {
            set channel $gap
            set facing  $other
        }
    }
    if {$channel < 4.0} {
        fail [format "%s faces only %.2f um of channel" [$sram getName] $channel]
    }
    if {$facing ne "" && [$sram getOrient] eq "MY" && [$facing getOrient] eq "R0" &&
        [[$facing getMaster] getName] eq [[$sram getMaster] getName]} {
        incr pairs
    }
}
if {[llength $srams]} {
    pass "[llength $srams] SRAMs in R0 or MY, each facing a channel; $pairs mirrored pairs"
}

# The lanes stand upright; the position multiplier is mirrored north to
# south so that its operands enter from the combiner and key-power SRAM.
foreach unit $blocks {
    set wanted R0
    if {[string match *u_posmul* [$unit getName]]} {
        set wanted MX
    }
    if {[$unit getOrient] ne $wanted} {
        fail "[$unit getName] in [$unit getOrient], not $wanted"
    } else {
        pass "[$unit getName] in $wanted"
    }
}

# ============================================================================
# Scan chains
# ============================================================================

# Each chain is traced back from its scan output through SI and QN (or a
# block's scan_in and scan_out) to its scan input. Chains 0 to 14 are
# balanced to within 10%; block segments count with their own flops.
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

set scan_flops   0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set segment 0
if {$level eq "mie"} {
    set segment $block_figure(scan_flops)
}

set outputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out(\[([0-9]+)\])?$} [$bterm getName] -> - index]} {
        lappend outputs [list [expr {$index eq "" ? 0 : $index}] $bterm]
    }
}
set stitched 0
set tied     0
set lengths  {}
foreach entry [lsort -integer -index 0 $outputs] {
    lassign $entry index bterm
    set net   [$bterm getNet]
    set count 0
    set state open
    while {$state eq "open"} {
        if {$net eq "NULL"} { set state broken; break }
        set port [lindex [$net getBTerms] 0]
        if {$port ne "" && [string match scan_in* [$port getName]] && [$port getIoType] eq "INPUT"} {
            set state whole
            break
        }
        set term [driver_of $net]
        if {$term eq ""} { set state broken; break }
        set inst   [$term getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "mie_gfmul"} {
            set count [expr {$count + $segment}]
            set net [[$inst findITerm scan_in] getNet]
        } elseif {[string match SDFH* $master]} {
            incr count
            set net [[$inst findITerm SI] getNet]
        } elseif {[string match TIE* $master]} {
            set state tied
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            set state broken
        }
    }
    switch $state {
        whole  { incr stitched; lappend lengths [list $index $count] }
        tied   { incr tied }
        broken { fail "[$bterm getName] traces back to no scan input" }
    }
}
if {$tied == [llength $outputs]} {
    pass "scan chains not stitched yet"
} elseif {$tied} {
    fail "$tied scan outputs still tied to a constant"
} else {
    set total 0
    foreach pair $lengths {
        set total [expr {$total + [lindex $pair 1]}]
    }
    if {$total == $scan_flops + $segment * [llength $blocks]} {
        pass "scan chains: $stitched, holding all $total scan flops"
    } else {
        fail "scan chains: $stitched, holding $total of [expr {$scan_flops + $segment * [llength $blocks]}] scan flops"
    }
    set core_lengths [lmap pair $lengths { if {[lindex $pair 0] == 15} continue; lindex $pair 1 }]
    if {[llength $core_lengths] > 1} {
        set longest  [tcl::mathfunc::max {*}$core_lengths]
        set shortest [tcl::mathfunc::min {*}$core_lengths]
        if {$longest <= 1.1 * $shortest} {
            pass "core chains from $shortest to $longest flops, within 10%"
        } else {
            fail "core chains from $shortest to $longest flops, beyond 10%"
        }
    }
}

# ============================================================================
# Routing layers
# ============================================================================

# Signals stay on M1-M7 by the flow's own setting and in the layout; M8 and
# M9 carry only the supply mesh.
set wires_file [open flow/common/wires.tcl]
set wires_text [read $wires_file]
close $wires_file
if {[regexp {set_routing_layers -signal M([0-9])-M([0-9]) -clock M([0-9])-M([0-9])} $wires_text -> - signal_top - clock_top] &&
    $signal_top <= 7 && $clock_top <= 7} {
    pass "flow routes signals up to M$signal_top and clocks up to M$clock_top"
} else {
    fail "flow routing layers not set to M7 or below"
}
set high {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
                lappend high [$net getName]
                break
            }
        }
    }
}
if {[llength $high]} {
    fail "[llength $high] signal pins or wires above M7, such as [lindex $high 0]"
} else {
    pass "no signal pin or wire above M7"
}

# ============================================================================
# Figures and verdict
# ============================================================================

set figures [open $::env(FIGURES) w]
puts $figures "cell_area $cell_area scan_flops $scan_flops utilization $utilization"
close $figures

if {$failures} {
    puts "check_floorplan: $level FAILED ($failures)"
    exit 1
}
puts "check_floorplan: $level passed"
