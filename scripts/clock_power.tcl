# ============================================================================
# clock_power.tcl  Clock cells by stage and hold cells by class
# ============================================================================

set platform     $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform/lef
set srams        {fakeram_256x64 fakeregfile_128x64 fakeram7_256x34 fakeram7_128x64}
set partition    mie_gfmul
set sram_clocks  {clk rclk wclk}
set failures     {}

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach sram $srams {
    read_lef $lef_dir/$sram.lef
}
read_lef $::env(BLOCK_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]

# ============================================================================
# Netlist queries
# ============================================================================

# Instance name as the sign-off's power table spells it, without the DEF's
# escapes
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc master_name {inst} {
    [$inst getMaster] getName
}

proc input_loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

proc is_hold_cell {inst} {
    regexp {^hold[0-9]+$} [plain_name $inst]
}

proc is_register {master} {
    if {[$master isSequential]} { return 1 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# What a pin on a clock net is: a cell that passes the clock on (buffer,
# inverter, or a clock gate at its clock pin), a clock pin of a register,
# SRAM or partition, or a data pin that the clock reaches
proc clock_load_kind {iterm} {
    global partition sram_clocks
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set name   [$master getName]
    set pin    [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        if {[string match fake* $name]} {
            return [expr {$pin in $sram_clocks ? "sram" : "data"}]
        }
        if {$name eq $partition} {
            return [expr {$pin eq "clk" ? "partition" : "data"}]
        }
        return data
    }
    if {[string match ICG* $name]} {
        return [expr {$pin eq "CLK" ? "cell" : "data"}]
    }
    if {[regexp {^(BUF|INV|HB)} $name]} {
        return cell
    }
    if {[is_register $master]} {
        return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? "register" : "data"}]
    }
    return logic
}

# A logic cell that a clock reaches belongs to the network where its output
# drives clock pins or clock cells, and is a data load otherwise.
proc drives_clock_pins {inst} {
    foreach net [output_nets $inst] {
        foreach iterm [input_loads $net] {
            if {[clock_load_kind $iterm] in {cell register sram partition}} { return 1 }
        }
    }
    return 0
}

# ============================================================================
# Clock network
# ============================================================================

# Each port's net is walked cell by cell. A cell's parent is the clock cell
# (or port) that drives its input.
array set parent   {}
array set port_of  {}
array set children {}
array set sinks    {}
set clock_cells {}
set data_pins   {}
foreach port {core_clk mgmt_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend failures "no net on the port $port"
        continue
    }
    set children($port) {}
    set queue [list [list [$bterm getNet] $port]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net driver
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            set kind [clock_load_kind $iterm]
            switch $kind {
                cell {
                    if {[info exists parent($inst)]} {
                        lappend failures "[plain_name $inst] is reached twice from the clock ports"
                        continue
                    }
                    set parent($inst)   $driver
                    set port_of($inst)  $port
                    set children($inst) {}
                    set sinks($inst)    {}
                    lappend children($driver) $inst
                    lappend clock_cells $inst
                    foreach output [output_nets $inst] {
                        lappend queue [list $output $inst]
                    }
                }
                register - sram - partition {
                    lappend sinks($driver) $kind
                }
                logic {
                    if {[drives_clock_pins $inst]} {
                        lappend failures "[plain_name $inst] ([master_name $inst]) is logic on the $port network and fits no stage"
                    } else {
                        lappend data_pins "[plain_name $inst]/[[$iterm getMTerm] getName]"
                    }
                }
                data {
                    lappend data_pins "[plain_name $inst]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
}

# What each cell reaches below it, children before parents
array set reaches {}
foreach inst [lreverse $clock_cells] {
    set reached [lsort -unique $sinks($inst)]
    foreach child $children($inst) {
        set reached [lsort -unique [concat $reached $reaches($child)]]
    }
    set reaches($inst) $reached
}

# The nearest clock gate above each cell, parents before children
array set gate_above {}
foreach inst $clock_cells {
    set up $parent($inst)
    if {[info exists port_of($up)] && [string match ICG* [master_name $up]]} {
        set gate_above($inst) $up
    } elseif {[info exists gate_above($up)]} {
        set gate_above($inst) $gate_above($up)
    } else {
        set gate_above($inst) ""
    }
}

# ============================================================================
# Stages
# ============================================================================

# Stages of the cells that the clock stage names
set named_stages {
    {^clock_root$}                       root
    {^clock_trunk_[0-9]+$}               {trunk repeaters}
    {^clock_centre$}                     centre
    {^clock_early_root$}                 {early root}
    {^clock_partition_root$}             {partition root}
    {^clock_branch_[0-9]+$}              {branch repeaters}
    {^clock_region_[0-9]+$}              regions
    {^clock_tap_[0-9]+$}                 taps
    {^clock_early_tap_(free_)?[0-9]+$}   {early taps}
    {^clock_leaf_[0-9]+$}                leaves
    {^clock_leaf_early_[0-9]+$}          {early leaves}
    {^clock_sram_tap_[0-9]+$}            {SRAM taps}
    {^clock_partition_[0-9]+$}           {partition drivers}
}

proc ancestor_stages {inst} {
    global parent port_of stage
    set found {}
    set up $parent($inst)
    while {[info exists port_of($up)]} {
        if {[info exists stage($up)]} { lappend found $stage($up) }
        set up $parent($up)
    }
    return $found
}

# Management cells, gates by what they reach, cells below a register gate,
# then the flow's names; delay cells and unnamed cells follow.
array set stage {}
set delays  {}
set unnamed {}
foreach inst $clock_cells {
    set name [plain_name $inst]
    if {$port_of($inst) eq "mgmt_clk"} {
        set stage($inst) {management clock}
        continue
    }
    set reached [expr {[llength $reaches($inst)] ? [join $reaches($inst) { and }] : "nothing"}]
    if {[string match ICG* [master_name $inst]]} {
        switch -- $reaches($inst) {
            register { set stage($inst) {register clock gates} }
            sram     { set stage($inst) {SRAM clock gates} }
            default  { lappend failures "clock gate $name reaches $reached and fits no stage" }
        }
        continue
    }
    if {$gate_above($inst) ne ""} {
        if {$reaches($inst) eq "register"} {
            set stage($inst) {leaves below gates}
        } else {
            lappend failures "$name lies below the clock gate [plain_name $gate_above($inst)], reaches $reached and fits no stage"
        }
        continue
    }
    if {[string match clock_delay_* $name]} {
        lappend delays $inst
        continue
    }
    set matched 0
    foreach {pattern named} $named_stages {
        if {[regexp $pattern $name]} {
            set stage($inst) $named
            set matched 1
            break
        }
    }
    if {!$matched} { lappend unnamed $inst }
}

# The end of a chain of delay cells
proc chain_end {inst} {
    global children sinks
    while {[string match clock_delay_* [plain_name $inst]] && [llength $children($inst)] == 1 && ![llength $sinks($inst)]} {
        set inst [lindex $children($inst) 0]
    }
    return $inst
}

# What a cell drives: sink kinds, and the stages of its loads, taken through
# delay cells
proc load_stages {inst} {
    global children sinks stage
    set found $sinks($inst)
    foreach child $children($inst) {
        set end [chain_end $child]
        lappend found [expr {[info exists stage($end)] ? $stage($end) : [plain_name $end]}]
    }
    lsort -unique $found
}

proc only {kinds allowed} {
    expr {[llength $kinds] && ![llength [lmap kind $kinds { if {$kind in $allowed} continue; set kind }]]}
}

# A cell without a name of the flow is placed by what it drives, bottom up:
# the port's first cell is a root, a cell on SRAM pins or SRAM gates alone an
# SRAM tap, one on the partitions' pins a partition driver, one on registers
# and register gates a leaf, one on leaves and gates a tap, one on taps a
# region. Early leaves and taps are those without a region above them.
foreach inst [lreverse $unnamed] {
    set below [load_stages $inst]
    set early [expr {"regions" ni [ancestor_stages $inst]}]
    if {$parent($inst) eq "core_clk"} {
        set stage($inst) root
    } elseif {[only $below {sram {SRAM clock gates}}]} {
        set stage($inst) {SRAM taps}
    } elseif {[only $below partition]} {
        set stage($inst) {partition drivers}
    } elseif {"register" in $below && [only $below {register {register clock gates}}]} {
        set stage($inst) [expr {$early ? "early leaves" : "leaves"}]
    } elseif {[only $below {leaves {early leaves} {register clock gates}}]} {
        set stage($inst) [expr {$early ? "early taps" : "taps"}]
    } elseif {[only $below taps]} {
        set stage($inst) regions
    } else {
        lappend failures "[plain_name $inst] ([master_name $inst]) drives [join $below {, }] and fits no stage"
    }
}

# A delay cell takes the stage of the cell at the end of its chain; the
# routing stage's trims of the SRAM pins are a class of their own.
set delay_classes {
    taps                   {delay cells, tap}
    {register clock gates} {delay cells, register gate}
    {early taps}           {delay cells, early tap}
    {SRAM taps}            {delay cells, SRAM}
    {SRAM clock gates}     {delay cells, SRAM}
    {partition drivers}    {delay cells, partition}
}
foreach inst $delays {
    set name [plain_name $inst]
    if {[regexp {^clock_delay_(trim|late)_} $name]} {
        set stage($inst) {delay cells, trim}
        continue
    }
    set end [chain_end $inst]
    if {[string match clock_delay_* [plain_name $end]] || ![info exists stage($end)]} {
        lappend failures "delay cell $name ends on [plain_name $end], which has no stage"
    } elseif {[dict exists $delay_classes $stage($end)]} {
        set stage($inst) [dict get $delay_classes $stage($end)]
    } else {
        set stage($inst) "delay cells, ahead of $stage($end)"
    }
}

set table [open $::env(CLOCK_CELLS) w]
puts $table "instance\tmaster\tport\tstage\tparent"
foreach inst $clock_cells {
    set up [expr {[info exists port_of($parent($inst))] ? [plain_name $parent($inst)] : $parent($inst)}]
    set named [expr {[info exists stage($inst)] ? $stage($inst) : "none"}]
    puts $table "[plain_name $inst]\t[master_name $inst]\t$port_of($inst)\t$named\t$up"
}
close $table
puts "clock_power: [llength $clock_cells] clock cells below core_clk and mgmt_clk"
foreach pin $data_pins {
    puts "clock_power: note, a clock reaches the data pin $pin"
}

# ============================================================================
# Input-port registers
# ============================================================================

# As the clock stage chose its early registers: a register whose data input
# an input port reaches through at most two cells, the port's buffer among
# them. Hold cells came after that choice and are not counted, or a port
# register behind a chain of them would drop out.
proc port_registers {depth} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set queue [list [list $net 0]]
        set seen  {}
        while {[llength $queue]} {
            set queue [lassign $queue entry]
            lassign $entry net level
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [input_loads $net] {
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[is_register $master]} {
                    if {[[$iterm getMTerm] getName] eq "D"} { dict set found [plain_name $inst] 1 }
                    continue
                }
                set next [expr {[is_hold_cell $inst] ? $level : $level + 1}]
                if {$next > $depth} continue
                foreach output [output_nets $inst] {
                    lappend queue [list $output $next]
                }
            }
        }
    }
    return $found
}

set input_registers [port_registers 2]
puts "clock_power: [dict size $input_registers] input-port registers"

# ============================================================================
# Hold cells
# ============================================================================

# Endpoint class of an input pin where the forward trace stops, or "" where
# it goes on through a combinational cell
proc endpoint_class {iterm} {
    global partition input_registers
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        if {[string match fake* [$master getName]]} { return {SRAM input} }
        if {[$master getName] eq $partition} { return {partition input} }
        return "macro input ([$master getName])"
    }
    if {[string match ICG* [$master getName]]} {
        return [expr {$pin in {ENA SE} ? "clock gate enable" : "clock gate pin $pin"}]
    }
    if {[is_register $master]} {
        switch -- $pin {
            SI      { return {scan input} }
            D       { return [expr {[dict exists $input_registers [plain_name $inst]] ? "input-port register" : "other register D"}] }
            SE      { return {scan enable} }
            default { return "register pin $pin" }
        }
    }
    return ""
}

# Repair puts some hold cells at a driver in the middle of a path, ahead of
# logic, so the trace goes on through combinational cells to the registers,
# macros and ports that the cell delays.
proc hold_endpoints {inst} {
    set classes {}
    set logic   0
    set queue   [output_nets $inst]
    set seen    {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { dict set classes {output port} 1 }
        }
        foreach iterm [input_loads $net] {
            set class [endpoint_class $iterm]
            if {$class ne ""} {
                dict set classes $class 1
                continue
            }
            set load [$iterm getInst]
            if {![regexp {^(BUF|HB)} [master_name $load]] && ![is_hold_cell $load]} { set logic 1 }
            lappend queue {*}[output_nets $load]
        }
    }
    list [lsort [dict keys $classes]] $logic
}

set table [open $::env(HOLD_CELLS) w]
puts $table "instance\tmaster\tclass\tthrough_logic"
set hold_count 0
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} continue
    incr hold_count
    lassign [hold_endpoints $inst] classes logic
    if {![llength $classes]} {
        lappend failures "hold cell [plain_name $inst] reaches no endpoint"
        set class none
    } elseif {[llength $classes] == 1} {
        set class [lindex $classes 0]
    } else {
        set class "mixed ([join $classes { + }])"
    }
    puts $table "[plain_name $inst]\t[master_name $inst]\t$class\t$logic"
}
close $table
puts "clock_power: $hold_count hold cells"

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "clock_power: FAILED ([llength $failures])"
    exit 1
}
puts "clock_power: passed"
