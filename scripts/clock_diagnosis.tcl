# ============================================================================
# clock_diagnosis.tcl  Clock tree depth, regions, power and hold buffers
# ============================================================================

set corner       $::env(CORNER)
set platform     $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform/lef
set lib_dir      $platform/lib/NLDM
set sram_masters      {fakeram_256x64 fakeregfile_128x64 fakeram7_256x34 fakeram7_128x64}
set partition    mie_gfmul
set failures     {}

# With TOP_NETLIST the session is flat over both levels and measures the
# partitions' own insertion; otherwise it reads the top's DEF with the
# partition as a block, as the sign-off does.
set flat         [info exists ::env(TOP_NETLIST)]
if {$flat} {
    set inputs {TOP_NETLIST BLOCK_NETLIST TOP_SPEF BLOCK_SPEF}
} else {
    set inputs {DEF SPEF BLOCK_LEF BLOCK_LIB REPORT_JSON POWER_TSV OUT}
}
foreach name $inputs {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "clock_diagnosis: $corner FAILED ($name is not set or names no file)"
        exit 1
    }
}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

proc statistics {values} {
    if {![llength $values]} {
        return {- - - 0}
    }
    set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] [llength $values]]
}

proc row {label values} {
    lassign [statistics $values] low mean high count
    if {!$count} {
        return [format "  %-40s %6d" $label 0]
    }
    return [format "  %-40s %6d %8.1f %8.1f %8.1f" $label $count $low $mean $high]
}

# Rising arrival at a pin in ps, early (min) or late (max)
proc arrival {pin side} {
    foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path ne "NULL"} {
            return [expr {[$path arrival] * 1e12}]
        }
    }
    return ""
}

proc pin_by_name {name} {
    get_pins -quiet [string map {[ \\[ ] \\]} $name]
}

# ============================================================================
# Design
# ============================================================================

foreach vt {L SL} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*.lib*] 0]
    }
}
foreach sram $sram_masters {
    read_liberty $lib_dir/$sram.lib
}

if {$flat} {
    read_verilog $::env(BLOCK_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design mie
    read_spef $::env(TOP_SPEF)
    set copies [get_cells -hierarchical -filter "ref_name == $partition"]
    foreach copy $copies {
        read_spef -path [get_full_name $copy] $::env(BLOCK_SPEF)
    }
} else {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach sram $sram_masters {
        read_lef $lef_dir/$sram.lef
    }
    read_lef $::env(BLOCK_LEF)
    read_liberty $::env(BLOCK_LIB)
    read_def $::env(DEF)
    read_spef $::env(SPEF)
    set copies [get_cells -filter "ref_name == $partition"]
}
if {![llength $copies]} {
    puts "clock_diagnosis: $corner FAILED (no copy of $partition)"
    exit 1
}

# The functional constraints as the sign-off reads them, port budgets from
# the mean arrival of the built tree
set clock_tree_built 1
source constraints/mie_func.sdc
sta::find_timing 1
set mean_ps [expr {[mean_clock_arrival core_clk] * 1.0}]
puts [format "clock_diagnosis: %s, %s, %d copies of %s, core_clk mean arrival %.1f ps" \
    $corner [expr {$flat ? "flat over both levels" : "top with the partition as a block"}] \
    [llength $copies] $partition $mean_ps]
puts [format "FIGURE core_clk_mean_arrival_ps_%s %.1f" [string tolower $corner] $mean_ps]

# ============================================================================
# Flat session: insertion inside the partitions
# ============================================================================

if {$flat} {
    # Each partition flop's clock path, split where it enters the copy
    puts "\nPartition insertion, flat (ps, late arrival)"
    puts [format "  %-40s %6s %8s %8s %8s" "copy / measure" "sinks" "min" "mean" "max"]
    set all_sinks {}
    foreach copy $copies {
        set name     [get_full_name $copy]
        set entries  {}
        set flops    {}
        set internal {}
        set depths   {}
        foreach pin [all_registers -clock core_clk -clock_pins] {
            if {[string first "$name/" [get_full_name $pin]] != 0} continue
            set late [arrival $pin max]
            if {$late eq ""} continue
            set path  [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
            # The entry is the copy's earliest input pin on the path
            set entry_late ""
            set depth 0
            foreach step [$path pins] {
                set step_name [get_full_name $step]
                if {[string first "$name/" $step_name] == 0 && [get_property $step direction] eq "input"} {
                    set step_late [arrival $step max]
                    if {$entry_late eq "" || $step_late < $entry_late} {
                        set entry_late $step_late
                    }
                    if {$step ne $pin} {
                        incr depth
                    }
                }
            }
            if {$entry_late eq ""} {
                fail "$name: no clock path into [get_full_name $pin]"
                continue
            }
            lappend entries  $entry_late
            lappend flops    $late
            lappend internal [expr {$late - $entry_late}]
            lappend depths   $depth
            lappend all_sinks $late
        }
        if {![llength $flops]} {
            fail "$name: no clocked flop found"
            continue
        }
        puts [row "$name clock entry" $entries]
        puts [row "$name flops" $flops]
        puts [row "$name internal (flop - entry)" $internal]
        puts [row "$name cells on the path inside" $depths]
        set key [string tolower "[string map {. _ [ _ ] {}} $name]_$corner"]
        lassign [statistics $internal] low mean high
        puts [format "FIGURE partition_internal_ps_%s %.1f %.1f %.1f" $key $low $mean $high]
    }

    # Every core_clk sink over both levels
    set top_sinks {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set late [arrival $pin max]
        if {$late ne ""} {
            lappend top_sinks $late
        }
    }
    puts [row "core_clk sinks over both levels" $top_sinks]
    lassign [statistics $top_sinks] low mean high
    puts [format "FIGURE core_clk_insertion_ps_%s %.1f %.1f %.1f" [string tolower $corner] $low $mean $high]

    foreach failure $failures {
        puts "FAIL $failure"
    }
    if {[llength $failures]} {
        puts "clock_diagnosis: $corner flat FAILED ([llength $failures])"
        exit 1
    }
    puts "clock_diagnosis: $corner flat passed"
    exit 0
}

# ============================================================================
# Tree walk
# ============================================================================

# Buffers, inverters and clock gates from each clock port, each sink with
# its depth in cells and in gates
proc cell_kind {cell} {
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|HB)} $master]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $master]} {
        return inverter
    }
    if {[regexp {^ICG} $master]} {
        return gate
    }
    return sink
}

array set tree_cells {}
array set tree_level {}
array set sink_depth {}
array set sink_gates {}
array set sink_clock {}
array set sink_pin {}
set clock_nets   {}
set widest_fanout 0
set widest_net    ""
set block  [ord::get_db_block]
foreach clock {core_clk mgmt_clk} {
    set port_net [get_nets [[[$block findBTerm $clock] getNet] getName]]
    set front [list [list $port_net 0 0]]
    set direct 0
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net depth gates
            lappend clock_nets [get_full_name $net]
            set loads [get_pins -of_objects $net -filter "direction == input"]
            if {[llength $loads] > $widest_fanout} {
                set widest_fanout [llength $loads]
                set widest_net    [get_full_name $net]
            }
            foreach load $loads {
                if {[$load is_top_level_port]} continue
                set cell [$load instance]
                set kind [cell_kind $cell]
                if {$kind eq "gate" && [get_property $load name] ne "CLK"} {
                    set kind sink
                }
                if {$kind eq "sink"} {
                    set sink_depth([get_full_name $load]) $depth
                    set sink_gates([get_full_name $load]) $gates
                    set sink_clock([get_full_name $load]) $clock
                    set sink_pin([get_full_name $load]) $load
                    if {!$depth} {
                        incr direct
                    }
                    continue
                }
                set tree_cells([get_full_name $cell]) [list $clock $kind [get_property $cell ref_name]]
                set tree_level([get_full_name $cell]) [expr {$depth + 1}]
                set output [get_pins -of_objects $cell -filter "direction == output"]
                lappend next [list [get_nets -of_objects $output] [expr {$depth + 1}] \
                    [expr {$gates + ($kind eq "gate")}]]
            }
        }
        set front $next
    }
    if {$direct} {
        puts "clock_diagnosis: $corner FAILED ($clock has no clock tree: $direct sinks on the port's net)"
        exit 1
    }
}

# A net with more loads than a leaf buffer takes means no tree was built
# there, as behind a port buffer or a gate before the tree stage.
set leaf_limit 64
puts "Widest clock net: $widest_net, $widest_fanout loads"
if {$widest_fanout > $leaf_limit} {
    puts "clock_diagnosis: $corner FAILED (no clock tree below $widest_net: $widest_fanout loads, more than $leaf_limit)"
    exit 1
}

# ============================================================================
# Regions
# ============================================================================

# Band and strip edges from the placed macros: the SRAM band starts at the
# lowest SRAM, the south strip ends at the lowest partition.
set micron [$block getDbUnitsPerMicron]
set band_bottom  1e9
set strip_top    1e9
foreach instance [$block getInsts] {
    set master [[$instance getMaster] getName]
    set bottom [expr {[[$instance getBBox] yMin] / double($micron)}]
    if {[lsearch -exact $sram_masters $master] >= 0} {
        set band_bottom [expr {min($band_bottom, $bottom)}]
    } elseif {$master eq $partition} {
        set strip_top [expr {min($strip_top, $bottom)}]
    }
}
puts [format "\nRegions: SRAM band from y = %.2f um (lowest SRAM), south strip below y = %.2f um (lowest partition)" \
    $band_bottom $strip_top]

proc location_y {cell} {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}
}

# Port registers of each edge: D cones that reach an input port, Q cones
# that reach an output port
set edges {
    west  core_clk {pad_*}
    south core_clk {wrd_* rdd_*}
    north core_clk {exp_* mac_* vfy_*}
    east  mgmt_clk {apb_*}
}
proc clock_pins {cell} {
    set found {}
    foreach pin [get_pins -of_objects $cell] {
        if {[info exists ::sink_depth([get_full_name $pin])]} {
            lappend found [get_full_name $pin]
        }
    }
    return $found
}

array set port_register {}
array set port_endpoint {}
foreach {edge clock patterns} $edges {
    set in_ports  [get_ports -filter "direction == input" $patterns]
    set out_ports [get_ports -filter "direction == output" $patterns]
    foreach pin [get_fanout -from $in_ports -endpoints_only -flat] {
        if {[$pin is_top_level_port]} continue
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [get_property $pin name] in {SI SE}} continue
        set port_endpoint([get_full_name $pin]) $edge
        foreach clock_pin [clock_pins $cell] {
            dict set port_register($edge) $clock_pin 1
        }
    }
    foreach pin [get_fanin -to $out_ports -startpoints_only -flat] {
        if {[info exists sink_depth([get_full_name $pin])]} {
            dict set port_register($edge) [get_full_name $pin] 1
        }
    }
}

# Every sink's arrival, region and unit
array set sink_early {}
array set sink_late  {}
array set region_values {}
array set unit_values {}
array set level_values {}
set mean_pins {}
foreach name [array names sink_depth] {
    set pin  $sink_pin($name)
    set late [arrival $pin max]
    set early [arrival $pin min]
    if {$late eq "" || $early eq ""} {
        fail "no clock arrival at $name"
        continue
    }
    set sink_late($name)  $late
    set sink_early($name) $early
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    set master    [get_property [get_cells -of_objects $pin] ref_name]
    if {$sink_clock($name) ne "core_clk"} {
        lappend region_values(mgmt_clk) $late
        continue
    }
    lappend level_values($sink_depth($name)) $late
    if {$master eq $partition} {
        set region "partition clock pins"
    } elseif {[lsearch -exact $sram_masters $master] >= 0} {
        set region "SRAM clock pins"
    } else {
        lappend mean_pins [expr {($early + $late) / 2.0}]
        set unit [lindex [split $cell_name .] 0]
        if {![string match u_* $unit]} {
            set unit (top)
        }
        lappend unit_values($unit) $late
        set y [location_y [$pin instance]]
        if {[regexp {^u_(context|format)$} $unit]} {
            set region "context and formatter (u_context, u_format)"
        } elseif {$unit eq "u_ingress"} {
            set region "south ingress (u_ingress)"
        } elseif {$y >= $band_bottom} {
            set region "other top flops in the SRAM band"
        } elseif {$y < $strip_top} {
            set region "other top flops in the south strip"
        } else {
            set region "other top flops in the lane row"
        }
        if {$sink_gates($name)} {
            lappend "region_values(registers behind a clock gate)" $late
        }
    }
    lappend region_values($region) $late
}
lassign [statistics $mean_pins] - own_mean
puts [format "Mean arrival of the top's core_clk registers, midway between early and late: %.1f ps (sign-off SDC procedure %.1f ps)" \
    $own_mean $mean_ps]

puts "\nInsertion by region, late arrival from the core_clk port (ps)"
puts [format "  %-40s %6s %8s %8s %8s" region sinks min mean max]
foreach region [lsort [array names region_values]] {
    puts [row $region $region_values($region)]
}
foreach copy $copies {
    set name "[get_full_name $copy]/clk"
    puts [row "  $name" [list $sink_late($name)]]
    puts [format "FIGURE partition_pin_ps_%s_%s %.1f" [string map {. _ [ _ ] {} / _} [get_full_name $copy]] \
        [string tolower $corner] $sink_late($name)]
}

puts "\nInsertion of the port registers by edge (ps); offset is the register's arrival midway between early and late, less the mean"
puts [format "  %-40s %6s %8s %8s %8s   %s" edge sinks min mean max "offset min / max"]
foreach {edge clock patterns} $edges {
    set values  {}
    set offsets {}
    set reference [expr {$clock eq "core_clk" ? $mean_ps : [mean_clock_arrival mgmt_clk]}]
    foreach name [dict keys $port_register($edge)] {
        if {![info exists sink_late($name)]} continue
        lappend values $sink_late($name)
        lappend offsets [expr {($sink_early($name) + $sink_late($name)) / 2.0 - $reference}]
    }
    lassign [statistics $offsets] low - high
    puts "[row "$edge ($patterns, $clock)" $values]   [format {%+.1f / %+.1f} $low $high]"
    puts [format "FIGURE port_register_offset_ps_%s_%s %.1f %.1f" $edge [string tolower $corner] $low $high]
}

puts "\nInsertion of the top's registers by unit (ps)"
puts [format "  %-40s %6s %8s %8s %8s" unit sinks min mean max]
foreach unit [lsort [array names unit_values]] {
    puts [row $unit $unit_values($unit)]
}

puts "\nInsertion by tree level, core_clk sinks (cells between the port and the sink)"
puts [format "  %-40s %6s %8s %8s %8s" level sinks min mean max]
foreach level [lsort -integer [array names level_values]] {
    puts [row "level $level" $level_values($level)]
}
set levels [lsort -integer [array names level_values]]
puts [format "FIGURE core_clk_levels_%s %d %d" [string tolower $corner] [lindex $levels 0] [lindex $levels end]]

# ============================================================================
# Tree cells and wires
# ============================================================================

puts "\nClock tree cells by master"
array set masters {}
array set kinds {}
foreach {name item} [array get tree_cells] {
    lassign $item clock kind master
    incr masters($clock,$master)
    incr kinds($clock,$kind)
}
foreach key [lsort [array names masters]] {
    lassign [split $key ,] clock master
    puts [format "  %-9s %-28s %6d" $clock $master $masters($key)]
}
foreach key [lsort [array names kinds]] {
    lassign [split $key ,] clock kind
    puts [format "  %-9s %-28s %6d" $clock "all ${kind}s" $kinds($key)]
    puts [format "FIGURE clock_%ss_%s %d" $kind $clock $kinds($key)]
}

puts "\nArrival at the output of the core_clk tree cells by level (ps, late)"
array set level_cells {}
foreach {name level} [array get tree_level] {
    if {[lindex $tree_cells($name) 0] ne "core_clk"} continue
    set cell [get_cells [string map {[ \\[ ] \\]} $name]]
    lappend level_cells($level) [arrival [get_pins -of_objects $cell -filter "direction == output"] max]
}
foreach level [lsort -integer [array names level_cells]] {
    puts [row "level $level" $level_cells($level)]
}

# Routed length of the clock nets by layer, from the DEF's wires. A segment
# is the Manhattan distance between successive points; RECT patches and
# vias add nothing.
array set clock_net_names {}
foreach name $clock_nets {
    set clock_net_names([string map {\\ {}} $name]) 1
}
array set layer_length {}
set def_units 0
set file    [open $::env(DEF)]
set in_nets 0
set current ""
set found   0
while {[gets $file line] >= 0} {
    if {!$in_nets} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
        set in_nets [regexp {^NETS } $line]
        continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
        set name [string map {\\ {}} $name]
        set current [expr {[info exists clock_net_names($name)] ? $name : ""}]
        if {$current ne ""} {
            incr found
        }
    }
    if {$current eq "" || ![regexp {(?:ROUTED|NEW)\s+(\S+)\s+(.*)$} $line -> layer rest]} continue
    regsub -all {RECT\s*\([^)]*\)} $rest {} rest
    set points [regexp -all -inline {\(\s*(-?[\d*]+)\s+(-?[\d*]+)[^)]*\)} $rest]
    set x ""
    foreach {- px py} $points {
        if {$x ne ""} {
            set nx [expr {$px eq "*" ? $x : $px}]
            set ny [expr {$py eq "*" ? $y : $py}]
            if {![info exists layer_length($layer)]} {
                set layer_length($layer) 0.0
            }
            set layer_length($layer) [expr {$layer_length($layer) + abs($nx - $x) + abs($ny - $y)}]
            set x $nx
            set y $ny
        } else {
            set x $px
            set y $py
        }
    }
}
close $file
set clock_net_count [llength [array names clock_net_names]]
if {$found != $clock_net_count} {
    fail "the DEF holds $found of the $clock_net_count clock nets"
}
puts "\nClock wire length by layer, $found nets from both clock ports (um)"
set total 0.0
foreach layer [lsort [array names layer_length]] {
    set length [expr {$layer_length($layer) / $def_units}]
    set total  [expr {$total + $length}]
    puts [format "  %-6s %10.1f" $layer $length]
}
puts [format "  %-6s %10.1f" total $total]
puts [format "FIGURE clock_wire_um %.1f" $total]
if {$total <= 0} {
    fail "no routed clock wire in the DEF"
}

# ============================================================================
# Clock power
# ============================================================================

# The sign-off's figures, and its per-instance table summed over the tree
# cells found above (columns: instance, cell, internal_w, switching_w,
# leakage_w, total_w)
package require json
set channel [open $::env(REPORT_JSON)]
set report  [json::json2dict [read $channel]]
close $channel
set figures [dict get $report figures]
foreach key {power_mw clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw} {
    if {![dict exists $figures $key]} {
        fail "report.json has no $key"
        continue
    }
    puts [format "  %-28s %9.3f mW" $key [dict get $figures $key]]
}
set channel [open $::env(POWER_TSV)]
set header  [split [gets $channel] \t]
if {$header ne {instance cell internal_w switching_w leakage_w total_w}} {
    fail "power table columns are $header"
}
set tree_power 0.0
set tree_rows  0
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name - internal switching leakage sum
    if {[info exists tree_cells($name)]} {
        set tree_power [expr {$tree_power + $sum}]
        incr tree_rows
    }
}
close $channel
if {$tree_rows != [array size tree_cells]} {
    fail "power table holds $tree_rows of [array size tree_cells] tree cells"
}
puts [format "  %-28s %9.3f mW over %d cells" "tree cells, instances.tsv" [expr {$tree_power * 1e3}] $tree_rows]
if {[dict exists $figures power_mw] && [dict exists $figures clock_power_mw]} {
    puts [format "FIGURE clock_power_share_pct %.2f" [expr {100.0 * [dict get $figures clock_power_mw] / [dict get $figures power_mw]}]]
}

# ============================================================================
# Hold buffers by endpoint class
# ============================================================================

# Each hold buffer is followed through buffers to the pins that its chain
# drives. One that reaches several classes is counted once, in the first
# class of this order, and the number of such buffers is printed.
set classes {
    "input port, west" "input port, south" "input port, north" "input port, east"
    "SRAM input" "partition input" "scan input" "scan enable" "register behind a gate" "output port" other
}
set hold_cells {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match HB* $master] || ([string match hold* [get_full_name $cell]] && [string match BUF* $master])} {
        lappend hold_cells $cell
    }
}

proc pin_class {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        return "output port"
    }
    set cell   [$pin instance]
    set master [get_property $cell ref_name]
    if {[get_property $pin name] in {SE scan_en}} {
        return "scan enable"
    }
    if {[get_property $pin name] eq "scan_in"} {
        return "scan input"
    }
    if {$master eq $::partition} {
        return "partition input"
    }
    if {[lsearch -exact $::sram_masters $master] >= 0} {
        return "SRAM input"
    }
    if {[get_property $pin name] eq "SI"} {
        return "scan input"
    }
    if {[info exists ::port_endpoint($name)]} {
        return "input port, $::port_endpoint($name)"
    }
    foreach clock_name [clock_pins $cell] {
        if {$::sink_gates($clock_name)} {
            return "register behind a gate"
        }
    }
    return other
}

array set class_count {}
array set endpoint_buffers {}
array set endpoint_class {}
array set endpoint_pin {}
set mixed 0
set hb_classified 0
foreach cell $hold_cells {
    set front [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    set found {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                if {![$load is_top_level_port]} {
                    set load_cell [$load instance]
                    if {[regexp {^(BUF|HB)} [get_property $load_cell ref_name]]} {
                        lappend next [get_nets -of_objects [get_pins -of_objects $load_cell -filter "direction == output"]]
                        continue
                    }
                }
                set class [pin_class $load]
                dict set found $class 1
                set name [get_full_name $load]
                set endpoint_class($name) $class
                set endpoint_pin($name) $load
                incr endpoint_buffers($name)
            }
            foreach port [get_ports -quiet -of_objects $net] {
                if {[get_property $port direction] eq "output"} {
                    dict set found "output port" 1
                }
            }
        }
        set front $next
    }
    set chosen ""
    foreach class $classes {
        if {[dict exists $found $class]} {
            set chosen $class
            break
        }
    }
    if {$chosen eq ""} {
        fail "hold buffer [get_full_name $cell] drives no endpoint"
        set chosen other
    }
    if {[dict size $found] > 1} {
        incr mixed
    }
    incr class_count($chosen)
    if {[string match HB* [get_property $cell ref_name]]} {
        incr hb_classified
    }
}

puts "\nHold buffers by endpoint class"
set total 0
foreach class $classes {
    set count [expr {[info exists class_count($class)] ? $class_count($class) : 0}]
    set total [expr {$total + $count}]
    puts [format "  %-28s %6d" $class $count]
    puts [format "FIGURE hold_buffers_%s %d" [string map {", " _ " " _} $class] $count]
}
puts [format "  %-28s %6d" total $total]
puts [format "  %-28s %6d" "reaching several classes" $mixed]

# The check against the DEF's own count of HB cells
set hb_in_def 0
foreach instance [$block getInsts] {
    if {[string match HB* [[$instance getMaster] getName]]} {
        incr hb_in_def
    }
}
set named [expr {$total - $hb_classified}]
puts [format "  HB cells in the DEF %d, classified %d; buffers named hold* of other masters %d" \
    $hb_in_def $hb_classified $named]
puts "FIGURE hold_buffers_total $total"
if {$hb_in_def != $hb_classified} {
    fail "classified $hb_classified HB cells, the DEF holds $hb_in_def"
}

# ============================================================================
# Hold requirement of one typical endpoint per class
# ============================================================================

# At FF only. The endpoint with the median number of hold buffers in its
# class; its worst hold path is split into the capture and launch clocks'
# offsets from the mean (midway between early and late), the derates on
# both branches less the common-path credit, uncertainty and hold time. The
# data path without hold buffers subtracts the increments at their outputs.
proc point_lines {text} {
    set points {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((\S+)\)} $line -> delay time edge pin type]} {
            lappend points [list $delay $time $pin $type $line]
        }
    }
    return $points
}

# Delay and time of a report line, or its time alone as the delay-less
# lines (data arrival and required time) give it
proc keyword {text word} {
    if {[regexp -line "^\\s*(-?\\d+\\.\\d+)\\s+(-?\\d+\\.\\d+)\\s+(?:\[v^\]\\s+)?$word" $text -> delay time]} {
        return [list $delay $time]
    }
    if {[regexp -line "^\\s*(-?\\d+\\.\\d+)\\s+$word" $text -> time]} {
        return [list {} $time]
    }
    return ""
}

proc midpoint {name} {
    set pin [expr {[info exists ::sink_pin($name)] ? $::sink_pin($name) : [pin_by_name $name]}]
    expr {([arrival $pin min] + [arrival $pin max]) / 2.0}
}

if {$corner eq "FF"} {
    puts "\nHold requirement of a typical endpoint per class, FF (ps)"
    puts [format "  %-26s %7s %7s %7s %7s %6s %6s %8s %7s %7s %7s %6s" class capture launch derate credit unc hold \
        required data hb without slack chain]
    foreach class $classes {
        set candidates {}
        foreach {name class_of} [array get endpoint_class] {
            if {$class_of eq $class} {
                lappend candidates [list $endpoint_buffers($name) $name]
            }
        }
        if {![llength $candidates]} continue
        # From the median outwards to the first endpoint with a hold check
        set candidates [lsort -integer -index 0 [lsort -index 1 $candidates]]
        set middle [expr {[llength $candidates] / 2}]
        set text ""
        for {set step 0} {$step < [llength $candidates]} {incr step} {
            set index [expr {$middle + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
            if {$index < 0 || $index >= [llength $candidates]} continue
            lassign [lindex $candidates $index] chain name
            set pin $endpoint_pin($name)
            if {[$pin is_top_level_port]} continue
            with_output_to_variable text [list report_checks -to $pin -path_delay min -format full_clock_expanded -digits 1]
            if {[string match "*data arrival time*" $text]} break
            set text ""
        }
        if {$text eq ""} {
            puts [format "  %-26s no hold check at any of its %d endpoints in this mode" $class [llength $candidates]]
            continue
        }
        set report_file $::env(OUT)/hold_[string map {", " _ " " _} $class].rpt
        set channel [open $report_file w]
        puts $channel $text
        close $channel

        set points [point_lines $text]
        set arrival_line [keyword $text {data arrival time}]
        set uncertainty  [lindex [keyword $text {clock uncertainty}] 0]
        set credit       [lindex [keyword $text {clock reconvergence pessimism}] 0]
        set hold_time    [lindex [keyword $text {library hold time}] 0]
        set required     [lindex [keyword $text {data required time}] 1]
        set external     [keyword $text {input external delay}]
        regexp -line {^Startpoint: (\S+)} $text -> start
        if {$arrival_line eq "" || $uncertainty eq "" || $hold_time eq "" || $required eq ""} {
            fail "$class: hold report of $name not parsed"
            continue
        }
        set data_arrival [lindex $arrival_line 1]

        # Launch: the reference pin of an input delay, or the start flop's
        # clock pin; capture: the last clock point before the uncertainty
        set capture_index -1
        set launch_index  -1
        set arrival_index -1
        set lines [split $text \n]
        for {set i 0} {$i < [llength $lines]} {incr i} {
            set line [lindex $lines $i]
            if {[string match "*data arrival time*" $line] && $arrival_index < 0} {
                set arrival_index $i
            }
            if {[string match "*clock uncertainty*" $line]} {
                set capture_index [expr {$i - 1}]
            }
            if {$external ne "" && [string match "*input external delay*" $line]} {
                set launch_index [expr {$i - 1}]
            }
            if {$external eq "" && $launch_index < 0 && [string first " $start/" $line] >= 0 \
                    && [llength [point_lines $line]]} {
                set launch_index $i
            }
        }
        set launch_point  [point_lines [lindex $lines $launch_index]]
        set capture_point [point_lines [lindex $lines $capture_index]]
        if {![llength $launch_point] || ![llength $capture_point]} {
            fail "$class: clock points of $name not found in its report"
            continue
        }
        lassign [lindex $launch_point 0]  - launch_time  launch_pin
        lassign [lindex $capture_point 0] - capture_time capture_pin
        set data_start [expr {$external ne "" ? [lindex $external 1] : $launch_time}]
        set data_delay [expr {$data_arrival - $data_start}]

        set hb_delay 0.0
        set counting 0
        foreach line [lrange $lines 0 $arrival_index] {
            if {[regexp {^\s*(-?\d+\.\d+)\s+\S+\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay point type]} {
                if {[string match HB* $type] || [string match hold* $point]} {
                    set hb_delay [expr {$hb_delay + $delay}]
                }
            }
        }

        # Offsets from the mean of the capture clock
        regexp -line {^Path Group: (\S+)} $text -> group
        set reference [expr {$group eq "mgmt_clk" ? [mean_clock_arrival mgmt_clk] : $mean_ps}]
        set capture_mid [midpoint $capture_pin]
        set launch_mid  [midpoint $launch_pin]
        set capture_offset [expr {$capture_mid - $reference}]
        set launch_offset  [expr {$launch_mid - $reference}]
        set derate [expr {($capture_time - $capture_mid) + ($launch_mid - $launch_time)}]
        set credit [expr {$credit eq "" ? 0.0 : $credit}]
        set input_delay [expr {$external ne "" ? [lindex $external 0] : 0.0}]
        set requirement [expr {$required - $data_start}]
        set residual [expr {$requirement - ($capture_offset - $launch_offset + $derate + $credit \
            + $uncertainty + $hold_time - $input_delay)}]
        puts [format "  %-26s %+7.1f %+7.1f %7.1f %7.1f %6.1f %6.1f %8.1f %7.1f %7.1f %7.1f %6.1f %6d" \
            $class $capture_offset $launch_offset $derate $credit $uncertainty $hold_time $requirement \
            $data_delay $hb_delay [expr {$data_delay - $hb_delay}] [expr {$data_arrival - $required}] $chain]
        puts "    endpoint $name, launch $launch_pin, capture $capture_pin, report [file tail $report_file]"
        if {abs($residual) > 0.5} {
            fail [format "%s: the split of %s leaves %.1f ps unexplained" $class $name $residual]
        }
    }
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
    puts "clock_diagnosis: $corner FAILED ([llength $failures])"
    exit 1
}
puts "clock_diagnosis: $corner passed"
