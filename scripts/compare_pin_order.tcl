# ============================================================================
# compare_pin_order.tcl  Two pin order tables, row by row
# ============================================================================
# tclsh scripts/compare_pin_order.tcl REFERENCE TABLE

if {[llength $argv] != 2} {
    puts "usage: tclsh scripts/compare_pin_order.tcl REFERENCE TABLE"
    exit 2
}

# Header and rows of a table, comment lines left out; a missing, empty or
# headless table fails the comparison
proc read_table {path} {
    if {![file readable $path]} {
        puts "compare_pin_order: FAIL $path is missing"
        exit 1
    }
    set file [open $path]
    set lines {}
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] eq "" || [string match "#*" $line]} continue
        lappend lines $line
    }
    close $file
    if {[llength $lines] < 2} {
        puts "compare_pin_order: FAIL $path holds no rows"
        exit 1
    }
    return $lines
}

set reference    [lindex $argv 0]
set table        [lindex $argv 1]
set reference_lines [read_table $reference]
set table_lines  [read_table $table]
set differences  0

if {[lindex $reference_lines 0] ne [lindex $table_lines 0]} {
    puts "compare_pin_order: header differs: '[lindex $reference_lines 0]' against '[lindex $table_lines 0]'"
    incr differences
}

# Rows of each port, in table order; a supply port has one row a strap
proc port_rows {lines} {
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        dict lappend rows [lindex $fields 0] [join [lrange $fields 1 end] ,]
    }
    return $rows
}

# With ORDER_ONLY set, a layout on another outline is held to the edges and
# the order along each edge alone; ports named in MOVED may stand elsewhere
# and are listed. Supply straps follow the outline and are not compared.
if {[info exists ::env(ORDER_ONLY)] && $::env(ORDER_ONLY)} {
    set moved {}
    if {[info exists ::env(MOVED)]} {
        set moved $::env(MOVED)
    }
    proc edge_orders {lines moved} {
        set orders {}
        foreach line [lrange $lines 1 end] {
            lassign [split $line ,] port direction edge position layer
            if {$edge eq "area" || $port in $moved} continue
            dict lappend orders $edge [list $position $port $direction $layer]
        }
        dict for {edge entries} $orders {
            dict set orders $edge [lmap entry [lsort -real -index 0 $entries] { lrange $entry 1 end }]
        }
        return $orders
    }
    set reference_orders [edge_orders $reference_lines $moved]
    set table_orders [edge_orders $table_lines $moved]
    foreach edge [lsort -unique [concat [dict keys $reference_orders] [dict keys $table_orders]]] {
        set expected [expr {[dict exists $reference_orders $edge] ? [dict get $reference_orders $edge] : {}}]
        set found    [expr {[dict exists $table_orders $edge] ? [dict get $table_orders $edge] : {}}]
        if {$expected eq $found} {
            puts "compare_pin_order: $edge edge, [llength $found] ports in the reference's order"
            continue
        }
        incr differences
        set index 0
        foreach a $expected b $found {
            if {$a ne $b} {
                puts "compare_pin_order: $edge edge differs at port [expr {$index + 1}]: '$a' in $reference, '$b' in $table"
                break
            }
            incr index
        }
    }
    foreach port $moved {
        foreach line [lrange $table_lines 1 end] {
            lassign [split $line ,] name direction edge position layer
            if {$name eq $port} {
                puts "compare_pin_order: $port placed anew, $edge edge at $position um"
            }
        }
    }
    if {$differences} {
        puts "compare_pin_order: FAIL, $differences edges differ between $reference and $table"
        exit 1
    }
    puts "compare_pin_order: passed, every edge in the order of $reference"
    exit 0
}

set reference_rows [port_rows $reference_lines]
set table_rows   [port_rows $table_lines]

# ============================================================================
# Ports
# ============================================================================

foreach port [lsort -dictionary [dict keys $reference_rows]] {
    if {![dict exists $table_rows $port]} {
        puts "compare_pin_order: $port only in $reference"
        incr differences
    } elseif {[dict get $reference_rows $port] ne [dict get $table_rows $port]} {
        puts "compare_pin_order: $port is [join [dict get $reference_rows $port] { }] in $reference,\
              [join [dict get $table_rows $port] { }] in $table"
        incr differences
    }
}
foreach port [lsort -dictionary [dict keys $table_rows]] {
    if {![dict exists $reference_rows $port]} {
        puts "compare_pin_order: $port only in $table"
        incr differences
    }
}

# The same ports with the same places can still stand in another order,
# which the tables' sort by edge and position would not give.
if {!$differences && [lrange $reference_lines 1 end] ne [lrange $table_lines 1 end]} {
    puts "compare_pin_order: the rows stand in another order"
    incr differences
}

# ============================================================================
# Verdict
# ============================================================================

if {$differences} {
    puts "compare_pin_order: FAIL, $differences differences between $reference and $table"
    exit 1
}
puts "compare_pin_order: passed, [expr {[llength $reference_lines] - 1}] rows identical in $reference and $table"
