# ============================================================================
# utilization.tcl  Utilization over all levels against the outline
# ============================================================================

set level        $::env(LEVEL)
set platform     $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform/lef
set partition    mie_gfmul

# The specification's utilization, and its outline as the floorplan section
# derives it: 44% for the base, a point either side, and at most 48% for
# the final revision, the metal revision and the speed grade on the same
# outline.
set revision     base
if {[info exists ::env(REVISION)]} {
    set revision $::env(REVISION)
}
set target       44.0
set tolerance    1.0
set bound        48.0
# The four-lane derivative has an outline of its own, within half a point.
set outline_text {outline is ([0-9.]+) x ([0-9.]+) um}
if {$revision eq "quad"} {
    set outline_text {die and core measure ([0-9.]+) x ([0-9.]+) um}
    set tolerance    0.5
}
# The compact derivative's outline is at most 80% of the base's, 2:1.
set compact_area 27324.0
if {$revision eq "compact"} {
    set outline_text {die and core span ([0-9.]+) by ([0-9.]+) um}
}
set document     [open doc/specification.rst]
set outlines     [regexp -all -inline $outline_text [read $document]]
close $document
if {![llength $outlines]} {
    puts "FAIL no outline found in the specification"
    exit 1
}
lassign [lrange $outlines end-1 end] core_width core_height

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach sram {fakeram_256x64 fakeregfile_128x64 fakeram7_256x34 fakeram7_128x64} {
    read_lef $lef_dir/$sram.lef
}
if {$level eq "mie"} {
    read_lef $::env(BLOCK_LEF)
}
read_def $::env(DEF)

# ============================================================================
# Areas
# ============================================================================

# Standard cells count with taps and without fillers, as the flow's stage
# reports count them.
proc microns {value} {
    return [ord::dbu_to_microns $value]
}

set block        [ord::get_db_block]
set cell_area    0.0
set sram_area    0.0
set copies       0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $partition} {
        incr copies
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

if {$level eq $partition} {
    set figures [open $::env(FIGURES) w]
    puts $figures "cell_area $cell_area"
    close $figures
    puts [format "utilization: %s cells %.1f um2" $partition $cell_area]
    exit 0
}

# ============================================================================
# Top
# ============================================================================

set block_file   [open $::env(BLOCK_FIGURES)]
array set block_figure [read $block_file]
close $block_file

# The core is the die, as initialize_floorplan sets it: the rows along the
# pin edges are removed, so the rows' own extent is smaller.
set core         [$block getDieArea]
set width        [microns [$core dx]]
set height       [microns [$core dy]]
set die          [$block getDieArea]
set failures     0

if {abs($width - $core_width) > 0.001 || abs($height - $core_height) > 0.001} {
    puts [format "FAIL core %.3f x %.3f um, not the specification's %.2f x %.2f um" \
        $width $height $core_width $core_height]
    incr failures
}
if {abs([microns [$die dx]] - 2.0 * [microns [$die dy]]) > 0.001} {
    puts [format "FAIL die %.3f x %.3f um is not 2:1" [microns [$die dx]] [microns [$die dy]]]
    incr failures
}
if {$copies == 0} {
    puts "FAIL the top holds no $partition"
    incr failures
}

set partition_area [expr {$copies * $block_figure(cell_area)}]
set used           [expr {$cell_area + $partition_area + $sram_area}]
set utilization    [expr {100.0 * $used / ($width * $height)}]

puts [format "%-24s %10s" "area" "um2"]
puts [format "%-24s %10.1f" "top cells" $cell_area]
puts [format "%-24s %10.1f" "$partition x$copies" $partition_area]
puts [format "%-24s %10.1f" "SRAMs" $sram_area]
puts [format "%-24s %10.1f" "core [format %.2f $width] x [format %.2f $height]" [expr {$width * $height}]]
puts [format "FIGURE utilization_pct %.2f" $utilization]

switch $revision {
    base -
    quad {
        set verdict [expr {abs($utilization - $target) <= $tolerance}]
        set rule    [format "within %.0f%% +- %g point" $target $tolerance]
    }
    compact {
        set verdict [expr {$width * $height <= $compact_area && abs($width - 2.0 * $height) < 1e-3}]
        set rule    [format "outline 2:1 and at most %.0f um2" $compact_area]
    }
    final -
    metal -
    fast {
        set verdict [expr {$utilization <= $bound}]
        set rule    [format "at most %.0f%%" $bound]
    }
    default {
        puts "FAIL no revision $revision"
        exit 1
    }
}
if {!$verdict} {
    puts [format "FAIL utilization %.2f%% of the %s revision, not %s" $utilization $revision $rule]
    incr failures
}
if {$failures} {
    puts "utilization: FAILED ($failures)"
    exit 1
}
puts [format "utilization: passed, %.2f%% of the %s revision, %s" $utilization $revision $rule]
