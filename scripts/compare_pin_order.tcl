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
