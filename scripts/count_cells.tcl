#!/usr/bin/env tclsh
# ============================================================================
# count_cells.tcl  Cells and area over both levels of a gate netlist
# ============================================================================
# tclsh scripts/count_cells.tcl TOP.v PARTITION.v LEF... prints one line of
# figures; areas are the cells' LEF outlines in um2.

lassign $argv top_netlist partition_netlist
set sizes {}
foreach lef [lrange $argv 2 end] {
    set file [open $lef]
    set macro ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
        if {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            dict set sizes $macro [expr {$width * $height}]
            set macro ""
        }
    }
    close $file
}

# Standard cells, SRAMs and partition copies of one netlist
proc count_netlist {netlist sizes} {
    set counts [dict create cells 0 cell_area 0.0 srams 0 sram_area 0.0 partitions 0]
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s+\($} $line -> master]} continue
        if {$master eq "mie_gfmul"} {
            dict incr counts partitions
        } elseif {[string match fake* $master]} {
            dict incr counts srams
            dict set counts sram_area [expr {[dict get $counts sram_area] + [dict get $sizes $master]}]
        } elseif {[dict exists $sizes $master]} {
            dict incr counts cells
            dict set counts cell_area [expr {[dict get $counts cell_area] + [dict get $sizes $master]}]
        } else {
            error "count_cells: no size for $master"
        }
    }
    close $file
    return $counts
}

set top          [count_netlist $top_netlist $sizes]
set partition    [count_netlist $partition_netlist $sizes]
set copies       [dict get $top partitions]
set cells        [expr {[dict get $top cells] + $copies * [dict get $partition cells]}]
set cell_area    [expr {[dict get $top cell_area] + $copies * [dict get $partition cell_area]}]
puts [format "top_cells %d top_area_um2 %.1f partition_cells %d partition_area_um2 %.1f copies %d all_cells %d all_cell_area_um2 %.1f srams %d sram_area_um2 %.1f" \
    [dict get $top cells] [dict get $top cell_area] [dict get $partition cells] [dict get $partition cell_area] \
    $copies $cells $cell_area [dict get $top srams] [dict get $top sram_area]]
