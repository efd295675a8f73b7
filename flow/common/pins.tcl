# ============================================================================
# pins.tcl  Port lists and their places along the die edges
# ============================================================================

# Bits of a bus in index order, or the port itself for a single bit
proc bus_bits {name} {
    set bits {}
    foreach port [get_ports -quiet "$name\[*\]"] {
        set bit [get_full_name $port]
        regexp {\[([0-9]+)\]$} $bit -> index
        lappend bits [list $index $bit]
    }
    if {![llength $bits]} {
        return [get_full_name [get_ports $name]]
    }
    return [lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }]
}

# Two lists merged bit by bit: a0 b0 a1 b1 ...
proc interleave {first second} {
    set merged {}
    foreach a $first b $second {
        if {$a ne ""} { lappend merged $a }
        if {$b ne ""} { lappend merged $b }
    }
    return $merged
}

# Spreads ports evenly over the stretch from..to (um) of one edge, in the
# order given: west to east on south and north, south to north on west and
# east. Vertical pins go on M5, horizontal ones on M4. Pins reach 0.3 um in
# from the edge, so that a via onto a partition's pin stays clear of the
# obstruction behind it.
proc place_edge_pins {edge ports from to} {
    set block    [ord::get_db_block]
    set die      [$block getDieArea]
    set width    [ord::dbu_to_microns [$die xMax]]
    set height   [ord::dbu_to_microns [$die yMax]]
    set step     [expr {($to - $from) / double([llength $ports])}]
    set index    0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            south { set layer M5; set location [list $along 0];       set size {0.024 0.3} }
            north { set layer M5; set location [list $along $height]; set size {0.024 0.3} }
            west  { set layer M4; set location [list 0 $along];       set size {0.3 0.024} }
            east  { set layer M4; set location [list $width $along];  set size {0.3 0.024} }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Removes the rows within reach um of the south and north edges. The M5
# straps stop short of the M5 pins along those edges, so the rails of the
# outermost rows would join no strap.
proc clear_edge_rows {reach} {
    set block  [ord::get_db_block]
    set die    [$block getDieArea]
    set margin [ord::microns_to_dbu $reach]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < [$die yMin] + $margin || [$box yMax] > [$die yMax] - $margin} {
            odb::dbRow_destroy $row
        }
    }
}
