# ============================================================================
# path_classes.tcl  Flat slack by class of endpoint, one corner
# ============================================================================

set corner       $::env(CORNER)
set top_out      $::env(TOP_SIGNOFF)
set block_out    $::env(BLOCK_SIGNOFF)
set sdc          $::env(SDC)
set lib_dir      $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set partition    mie_gfmul
set sram_models  {fakeram_256x64 fakeregfile_128x64 fakeram7_256x34 fakeram7_128x64}
set started      [clock seconds]

proc fail {text} {
    puts "path_classes: FAILED $::corner: $text"
    exit 1
}

# Setup at the slow corner, hold at the fast one
switch -- $corner {
    SS      { set side max; set check setup }
    FF      { set side min; set check hold }
    default { fail "CORNER must be SS or FF" }
}

if {[info exists ::env(THREADS)]} {
    sta::set_thread_count $::env(THREADS)
}

# ============================================================================
# Flat design
# ============================================================================

# Sign-off runs rewrite their folders, so the log names the files it read
foreach file [list $top_out/layout/final.v $block_out/layout/final.v \
                  $top_out/parasitics/$corner.spef $block_out/parasitics/$corner.spef $sdc] {
    if {![file isfile $file]} {
        fail "$file is missing"
    }
    puts [format "Input %s, %d bytes, modified %s" $file [file size $file] \
              [clock format [file mtime $file] -format "%Y-%m-%d %H:%M:%S" -gmt 1]]
}

foreach vt {L SL} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*.lib*]
        if {![llength $found]} {
            fail "no $family ${vt}VT library at $corner in $lib_dir"
        }
        read_liberty [lindex $found 0]
    }
}
foreach sram $sram_models {
    read_liberty $lib_dir/$sram.lib
}
read_verilog $block_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design mie

read_spef $top_out/parasitics/$corner.spef
set copies [get_cells -hierarchical -filter "ref_name == $partition"]
if {![llength $copies]} {
    fail "no copy of $partition in the top"
}
foreach copy $copies {
    read_spef -path [get_full_name $copy] $block_out/parasitics/$corner.spef
}

# The constraints run at global scope and set names of their own (srams,
# core), so this script keeps clear of them.
set clock_tree_built 1
read_sdc $sdc

# ============================================================================
# Worst path at every endpoint
# ============================================================================

# {endpoint {slack startpoint clock pin}} over the path ends that the
# arguments select. An endpoint timed in two path groups (a crossing's
# bound and its own clock) keeps the worse.
proc worst_by_endpoint {args} {
    set worst {}
    set count [sta::endpoint_count]
    foreach end [find_timing_paths -path_delay $::side -group_path_count $count -endpoint_path_count 1 {*}$args] {
        set pin   [get_property $end endpoint]
        set name  [get_full_name $pin]
        set slack [get_property $end slack]
        if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} {
            continue
        }
        set clock [get_property $end endpoint_clock]
        set clock [expr {$clock in {"" NULL} ? "" : [get_name $clock]}]
        dict set worst $name [list $slack [get_full_name [get_property $end startpoint]] $clock $pin]
    }
    return $worst
}

set timed [worst_by_endpoint]
if {![dict size $timed]} {
    fail "no timed endpoint"
}

# ============================================================================
# Class rules
# ============================================================================

# The netlist keeps the RTL's register names, with the hierarchy flattened
# into dotted names. Rules name data pins only (D, SRAM inputs, gate
# enables), so every scan input (SI) falls in class 6.
#
# Class 1 is stage B of mie_context_dir, the SRAM read cycle: tag and bitmap
# read data, tag compare, bypass select and the tag write. It ends at the
# edge that loads every c_ register and the tag SRAM's inputs, which the
# write drives then. The accumulator and bitmap read pins, b_operation and
# b_bypass load one edge earlier, at issue, and fall in class 6.
#
# Class 2 is stage C: merge, bitmap update and completion load the store
# registers, their gate and the slot valid bits. The store registers drive
# the accumulator and bitmap write pins, and the results enter the chunk
# result queues of u_format (entries, gates, write pointers and counts).
set rules {
    1 {^u_context\.g_direction\[\d+\]\.u_direction\.c_[a-z_]+(\[\d+\])?\$\w+/D$}
    1 {^u_context\.g_direction\[\d+\]\.u_direction\.u_tag\.u_macro/(ce_in|we_in|addr_in\[\d+\]|wd_in\[\d+\])$}
    2 {^u_context\.g_direction\[\d+\]\.u_direction\.(store_[a-z_]+|slot_valid)(\[\d+\])?\$\w+/D$}
    2 {^u_context\.g_direction\[\d+\]\.u_direction\.u_store_gate\.u_cell\w*/ENA$}
    2 {^u_context\.g_direction\[\d+\]\.u_direction\.g_half\[\d+\]\.u_(acc|bitmap)\.u_macro/(wen_in|waddr_in\[\d+\]|wdata_in\[\d+\])$}
    2 {^u_format\.g_(mac|vfy)_chunk\[\d+\]\.(entry(\[\d+\])?\$\w+/D|u_gate\.u_cell\w*/ENA)$}
    2 {^u_format\.((mac|vfy)_chunk_write_pointer|chunk_count)(\[\d+\])?\$\w+/D$}
    3 {^u_keys\.g_slot\[\d+\]\.g_power\[\d+\]\.(power(\[\d+\])?\$\w+/D|u_gate\.u_cell\w*/ENA)$}
}

# Class 3: whatever the partition copies load from their operand pins
# (in_valid, in_a, in_b), and the word-power registers of u_keys above
set operand_pins {}
foreach copy $copies {
    foreach pin [get_pins -of_objects $copy -filter "direction == input"] {
        set name [get_full_name $pin]
        if {[string match in_* [string range $name [string last / $name]+1 end]]} {
            lappend operand_pins $pin
        }
    }
}
if {![llength $operand_pins]} {
    fail "no operand pin (in_*) on the copies of $partition"
}
set lane_inputs [worst_by_endpoint -through $operand_pins]

# Class 5: the ENA pin of every clock gate inside an SRAM wrapper, the
# wrapper being the macro's parent
set gate_cells [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set gate_enables {}
foreach sram $sram_models {
    foreach macro [get_cells -hierarchical -filter "ref_name == $sram"] {
        set name    [get_full_name $macro]
        set wrapper [string range $name 0 [string last . $name]]
        foreach gate $gate_cells {
            if {[string first $wrapper [get_full_name $gate]] == 0} {
                dict set gate_enables "[get_full_name $gate]/ENA" 1
            }
        }
    }
}
if {![dict size $gate_enables]} {
    fail "no clock gate inside an SRAM wrapper"
}

# Class 4, by interface: an output port by its own name, and an endpoint
# that an input port reaches by the interface whose path to it is worst.
# The endpoint's slack stays its own worst, so a register path into it
# counts there too and shows as its startpoint.
set interfaces {
    "ports wrd_ rdd_" {wrd_* rdd_*}
    "ports pad_"      {pad_*}
    "ports exp_"      {exp_*}
    "ports mac_ vfy_" {mac_* vfy_*}
}
set port_of {}
set port_slack {}
set output_ports {}
foreach {label patterns} $interfaces {
    set inputs  [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {![llength $inputs] || ![llength $outputs]} {
        fail "no input or no output port for $patterns"
    }
    foreach port $outputs {
        lappend output_ports [get_full_name $port] $label
    }
    dict for {name record} [worst_by_endpoint -from $inputs] {
        set slack [lindex $record 0]
        if {[dict exists $port_slack $name] && [dict get $port_slack $name] <= $slack} {
            continue
        }
        dict set port_slack $name $slack
        dict set port_of $name $label
    }
}
foreach {name label} $output_ports {
    dict set port_of $name $label
}

# ============================================================================
# Classes
# ============================================================================

set classes {
    1                 "1 SRAM read cycle"
    2                 "2 merge cycle"
    3                 "3 lane inputs"
    "ports wrd_ rdd_" "4 ports wrd_ rdd_"
    "ports pad_"      "4 ports pad_"
    "ports exp_"      "4 ports exp_"
    "ports mac_ vfy_" "4 ports mac_ vfy_"
    5                 "5 SRAM enables"
    6                 "6 other core_clk"
    mgmt              "6 mgmt_clk"
}

foreach {class title} $classes {
    dict set count $class 0
    dict set failing $class 0
    dict set worst $class {}
}
set pattern_hits [lmap {class pattern} $rules {expr 0}]
set overlaps {}
set scan_count 0
set scan_failing 0

# Every endpoint goes to one class: the clock first, then the port paths,
# then the first rule that matches
dict for {name record} $timed {
    lassign $record slack start clock pin

    set matched {}
    set index 0
    foreach {class pattern} $rules {
        if {[regexp $pattern $name]} {
            lappend matched $class
            lset pattern_hits $index [expr {[lindex $pattern_hits $index] + 1}]
        }
        incr index
    }
    if {[dict exists $lane_inputs $name]} {
        lappend matched 3
    }
    if {[dict exists $gate_enables $name]} {
        lappend matched 5
    }

    if {$clock eq "mgmt_clk"} {
        set class mgmt
    } elseif {$clock ne "core_clk"} {
        fail "$name is captured by no core_clk or mgmt_clk edge"
    } elseif {[dict exists $port_of $name]} {
        set class [dict get $port_of $name]
        foreach other [lsort -unique $matched] {
            dict incr overlaps "rule $other, taken by $class"
        }
    } elseif {[llength $matched]} {
        set class [lindex $matched 0]
        foreach other [lsort -unique [lrange $matched 1 end]] {
            if {$other ne $class} {
                dict incr overlaps "rule $other, taken by $class"
            }
        }
    } else {
        set class 6
    }

    dict incr count $class
    if {$slack < 0} {
        dict incr failing $class
    }
    set current [dict get $worst $class]
    if {$current eq {} || $slack < [lindex $current 0]} {
        dict set worst $class [list $slack $start $name $pin]
    }
    if {$class eq "6" && [string match */SI $name]} {
        incr scan_count
        if {$slack < 0} {
            incr scan_failing
        }
    }
}

# A rule or class that matches nothing is a stale name, never a zero
set index 0
foreach {class pattern} $rules {
    if {[lindex $pattern_hits $index] == 0} {
        fail "class $class rule matches no timed endpoint: $pattern"
    }
    incr index
}
foreach {class title} $classes {
    if {[dict get $count $class] == 0} {
        fail "class $title holds no timed endpoint"
    }
}

# ============================================================================
# Worst path of each class
# ============================================================================

foreach {class title} $classes {
    puts "Worst $check path of class $title"
    report_checks -path_delay $side -to [lindex [dict get $worst $class] 3] -fields {slew cap fanout} -digits 1
}

# ============================================================================
# Table
# ============================================================================

set untimed [expr {[sta::endpoint_count] - [dict size $timed]}]
set ruled_line [string repeat - 150]

puts "path_classes: $corner $check by class of endpoint, flat over [llength $copies] copies of $partition"
puts "path_classes: top $top_out, partition $block_out, constraints $sdc"
puts $ruled_line
puts [format "%-22s %9s %8s %10s  %-60s %s" Class Endpoints Failing "Worst (ps)" Startpoint Endpoint]
puts $ruled_line
set total 0
set total_failing 0
set overall {}
foreach {class title} $classes {
    lassign [dict get $worst $class] slack start end
    puts [format "%-22s %9d %8d %10.1f  %-60s %s" $title [dict get $count $class] [dict get $failing $class] \
              $slack $start $end]
    incr total [dict get $count $class]
    incr total_failing [dict get $failing $class]
    if {$overall eq {} || $slack < [lindex $overall 0]} {
        set overall [list $slack $start $end]
    }
}
puts $ruled_line
puts [format "%-22s %9d %8d %10.1f  %-60s %s" "Timed endpoints" $total $total_failing {*}$overall]
puts $ruled_line
puts [format "Scan inputs in class 6: %d, %d failing. Untimed endpoints: %d." $scan_count $scan_failing $untimed]
if {[dict size $overlaps]} {
    puts "Endpoints that match more than one class:"
    dict for {key number} $overlaps {
        puts [format "  %-36s %6d" $key $number]
    }
}

# ============================================================================
# Untimed endpoints
# ============================================================================

# Each endpoint that no check of this corner times, with its reason: a
# constant from case analysis, an output that drives nothing, an SRAM clock
# pin, an asynchronous pin whose hold check the constraints set false, a cell
# input whose arc the timer leaves out, or else what the timer finds: no
# clock at the capturing register or port, or an exception.
set reasons {}
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if {[dict exists $timed $name]} continue
    set value [sta::pin_sim_logic_value $pin]
    set cell  [get_cells -quiet -of_objects $pin]
    set ref   [expr {[llength $cell] ? [get_property $cell ref_name] : ""}]
    if {$value in {0 1}} {
        set reason "held at $value by case analysis"
    } elseif {[get_property $pin direction] eq "output"} {
        set reason "an output that drives nothing (spare or opened cell)"
    } elseif {$ref in $sram_models} {
        set reason "an SRAM clock pin, whose only check is its minimum period"
    } elseif {[regexp {_sync\.capture\$\w+/D$} $name]} {
        set reason "a synchroniser's first stage, whose $check check the constraints set false between the clocks"
    } elseif {[regexp {/(RESETN|SETN)$} $name]} {
        set reason "an asynchronous pin, whose $check check the constraints set false"
    } elseif {[llength $cell] && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} $ref] && $ref ne $partition} {
        set reason "a cell input whose arc to the output the timer leaves out"
    } else {
        set ends [find_timing_paths -path_delay $side -to $pin -unconstrained -group_path_count 1]
        if {![llength $ends]} {
            set reason "no path reaches it"
        } else {
            set end_clock [get_property [lindex $ends 0] endpoint_clock]
            if {$end_clock in {"" NULL}} {
                set reason "no clock captures it in this mode"
            } else {
                set reason "an exception removes its $check paths"
            }
        }
    }
    dict lappend reasons $reason $name
}
dict for {reason names} $reasons {
    puts [format "Untimed, %s: %d" $reason [llength $names]]
    foreach name [lsort -dictionary $names] {
        puts "  $name"
    }
}
set named 0
dict for {reason names} $reasons {
    incr named [llength $names]
}
if {$named != $untimed} {
    fail "$named untimed endpoints named of $untimed"
}

if {$total != [dict size $timed]} {
    fail "classes hold $total endpoints of [dict size $timed]"
}
puts [format "path_classes: %s %s done in %d s" $corner $check [expr {[clock seconds] - $started}]]
