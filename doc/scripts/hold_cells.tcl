# ------------------------------------------------------------------
# hold_cells.tcl : hold cells of a clock-tree database, by path kind
# ------------------------------------------------------------------

# Reads a database after the clock-tree stage and reports, for the run
# records, the scan chains' lengths and clock-leaf changes and the hold
# cells that the tree stage's repair added (instances named holdN),
# split by whether their fanout reaches a scan load (an SI pin or a
# scan_out gate) through buffers, with their area and their power at TT
# in the functional mode at a global activity of 0.1.
#
#   ODB=build/tanaro_cls/4_cts.odb LABEL=rel-3 CORNERS=TT \
#       openroad -no_init -no_splash -exit doc/scripts/hold_cells.tcl
#
# It reads the environment of the flow's stages (flow/setup.tcl).

set analysis_corners $::env(CORNERS)
if {$analysis_corners ne "TT"} {
    error "hold_cells: CORNERS must be TT, the corner of the power figures"
}
source flow/setup.tcl
load_stage $::env(ODB)
set ::clock_tree_built 1
read_constraints func
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set label $::env(LABEL)

proc scan_next {net} {
    set pending [list $net]
    set found {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* $master]} {
                lappend found $inst
            } elseif {$pin eq "A" && [string match scan_out_gate_* [$inst getName]]} {
                lappend found $inst
            } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] != 1} { error "hold_cells: [llength $found] scan loads behind [$net getName]" }
    return [lindex $found 0]
}

# chains and leaf changes
set total_changes 0
set total_flops 0
set line ""
for {set index 0} {$index < 16} {incr index} {
    set inst [scan_next [[$block findBTerm "scan_in\[$index\]"] getNet]]
    set flops {}
    while {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
        set inst [scan_next [[$inst findITerm QN] getNet]]
    }
    set changes 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
        if {[[[lindex $flops $i] findITerm CLK] getNet] ne [[[lindex $flops $i-1] findITerm CLK] getNet]} { incr changes }
    }
    incr total_changes $changes
    incr total_flops [llength $flops]
    append line " $index:[llength $flops]/$changes"
}
puts "hold_cells $label: chains (index:length/leaf changes)$line"
puts "hold_cells $label: $total_flops flops on chains, $total_changes leaf changes"

# hold cells, by whether their fanout reaches a scan load
proc reaches_scan {inst} {
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {($pin eq "SI" && [string match SDFH* [[$load getMaster] getName]]) || ($pin eq "A" && [string match scan_out_gate_* [$load getName]])} {
                return 1
            }
            if {$pin eq "A" && [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
                lappend pending [[$load findITerm Y] getNet]
            }
        }
    }
    return 0
}
set scan_cells {}
set other_cells {}
set area(scan) 0.0
set area(other) 0.0
set masters {}
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    set master [$inst getMaster]
    dict incr masters [$master getName]
    set a [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[reaches_scan $inst]} {
        lappend scan_cells [$inst getName]
        set area(scan) [expr {$area(scan) + $a}]
    } else {
        lappend other_cells [$inst getName]
        set area(other) [expr {$area(other) + $a}]
    }
}
set core_area 0.0
foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$m getName]]} continue
    set core_area [expr {$core_area + [$m getWidth] * [$m getHeight] / double($dbu) / $dbu}]
}
puts [format "hold_cells %s: hold cells %d (scan %d, other %d), area %.2f um2 (scan %.2f, other %.2f), masters %s; all cells %d, cell area %.1f um2" \
    $label [expr {[llength $scan_cells] + [llength $other_cells]}] [llength $scan_cells] [llength $other_cells] \
    [expr {$area(scan) + $area(other)}] $area(scan) $area(other) $masters [llength [$block getInsts]] $core_area]


# power at TT in the functional mode, global activity 0.1
proc power_sum {cells} {
    if {![llength $cells]} { return "0 0 0 0" }
    set text [sta::redirect_string_begin]
    report_power -instances [get_cells $cells] -digits 6
    set text [sta::redirect_string_end]
    set sums {0 0 0 0}
    set rows 0
    foreach line [split $text "\n"] {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 5 && [string is double [lindex $fields 0]] && [string is double [lindex $fields 3]]} {
            set sums [lmap s $sums v [lrange $fields 0 3] {expr {$s + $v}}]
            incr rows
        }
    }
    if {$rows != [llength $cells]} {
        error "hold_cells: read $rows power rows for [llength $cells] cells"
    }
    return $sums
}
set_power_activity -global -activity 0.1 -duty 0.5
foreach kind {scan other} {
    set cells [set ${kind}_cells]
    puts [format "hold_cells %s: power of the %s hold cells at TT, activity 0.1 (internal switching leakage total, W): %s" \
        $label $kind [power_sum $cells]]
}
