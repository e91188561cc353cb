# ------------------------------------------------------------------
# scan_order.tcl : scan chains reordered by clock leaf
# ------------------------------------------------------------------

# Sourced by cts.tcl once the tree is final and before repair. Chains
# stitched by location change leaf at almost every stage, and each
# change is a short QN to SI path across the skew of two leaves, which
# hold repair pads with delay cells. The chains are stitched again in
# leaf groups, with their ports, clocks and lengths unchanged.

# ------------------------------------------------------------------
# Chains from the netlist
# ------------------------------------------------------------------

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The next SI pin or scan_out gate input behind a net, through the
# buffers that placement repair may have put on the way, and the
# buffers that serve that scan load alone. Functional loads of a QN
# net are passed over.
proc scan_successor {net} {
    set found {}
    set pending [list [list $net {}]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net path
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* $master]} {
                lappend found [list $iterm $path]
            } elseif {$pin eq "A" && [string match scan_out_gate_* [$inst getName]]} {
                lappend found [list $iterm $path]
            } elseif {$pin eq "A" && [string match BUF* $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] [concat $path [list $inst]]]
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan_order: [llength $found] scan loads behind net [$net getName]"
    }
    lassign [lindex $found 0] iterm path

    # A buffer is the scan load's own when its output has no other load.
    # A port buffer stays, since it belongs to the port.
    set own {}
    foreach inst [lreverse $path] {
        set output [[$inst findITerm Y] getNet]
        set input  [[$inst findITerm A] getNet]
        if {[llength [$output getITerms]] != 2 || [llength [$output getBTerms]] || [llength [$input getBTerms]]} {
            break
        }
        lappend own $inst
    }
    return [list $iterm $own]
}

# The clock port that a leaf net traces back to
proc leaf_clock {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return ""
}

proc leaf_changes {flops} {
    set changes 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
        if {[[[lindex $flops $i] findITerm CLK] getNet] ne [[[lindex $flops $i-1] findITerm CLK] getNet]} {
            incr changes
        }
    }
    return $changes
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# SI wire length from the chain's head to its last flop
proc chain_wire {start flops} {
    set length 0
    set previous $start
    foreach inst $flops {
        set point [inst_centre $inst]
        incr length [manhattan $previous $point]
        set previous $point
    }
    return $length
}

# An open path through the points of one leaf group from a fixed start,
# built nearest first and then shortened by segment reversal (2-opt).
proc short_path {start points} {
    set path {}
    set position $start
    while {[llength $points]} {
        set best 0
        set best_distance ""
        for {set i 0} {$i < [llength $points]} {incr i} {
            set distance [manhattan $position [lrange [lindex $points $i] 1 2]]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        lappend path [lindex $points $best]
        set position [lrange [lindex $points $best] 1 2]
        set points [lreplace $points $best $best]
    }

    set count [llength $path]
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set i 0} {$i < $count - 1} {incr i} {
            set before [expr {$i ? [lrange [lindex $path $i-1] 1 2] : $start}]
            set first [lrange [lindex $path $i] 1 2]
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set last [lrange [lindex $path $j] 1 2]
                set gain [expr {[manhattan $before $first] - [manhattan $before $last]}]
                if {$j < $count - 1} {
                    set after [lrange [lindex $path $j+1] 1 2]
                    set gain [expr {$gain + [manhattan $last $after] - [manhattan $first $after]}]
                }
                if {$gain > 0} {
                    set path [concat [lrange $path 0 $i-1] [lreverse [lrange $path $i $j]] [lrange $path $j+1 end]]
                    set first [lrange [lindex $path $i] 1 2]
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    return $path
}

set chain_count 16
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        error "scan_order: scan_in\[$index\] not connected"
    }
    lassign [scan_successor [$scan_in getNet]] iterm own
    set head [expr {[llength $own] ? [[[lindex $own end] findITerm A] getNet] : [$iterm getNet]}]
    set start [inst_centre [$iterm getInst]]
    foreach driver [$head getITerms] {
        if {[$driver isOutputSignal]} {
            set start [inst_centre [$driver getInst]]
        }
    }
    set repeaters $own
    set flops {}
    while {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set inst [$iterm getInst]
        if {[llength $flops] > 20000} {
            error "scan_order: chain $index does not reach its gate"
        }
        lappend flops $inst
        lassign [scan_successor [[$inst findITerm QN] getNet]] iterm own
        lappend repeaters {*}$own
    }
    set gate [$iterm getInst]
    if {[$gate getName] ne "scan_out_gate_$index"} {
        error "scan_order: chain $index ends at [$gate getName]"
    }
    set clocks [lsort -unique [lmap inst $flops {leaf_clock [[$inst findITerm CLK] getNet]}]]
    if {[llength $clocks] != 1} {
        error "scan_order: chain $index has clocks $clocks"
    }
    lappend chains [dict create flops $flops head $head start $start gate $gate repeaters $repeaters clock [lindex $clocks 0]]
}

# ------------------------------------------------------------------
# Leaves cut by chain columns
# ------------------------------------------------------------------

# The columns of the core chains cut many leaves. A leaf's flops on the
# chains next to the one that holds most of them move to that chain,
# and flops further away stay where they are.
set original_chain {}
set leaf_chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    foreach inst [dict get [lindex $chains $index] flops] {
        dict set original_chain $inst $index
        set leaf [[$inst findITerm CLK] getNet]
        dict set leaf_chains $leaf $index [expr {[dict exists $leaf_chains $leaf $index] ? [dict get $leaf_chains $leaf $index] + 1 : 1}]
    }
}
set members {}
for {set index 0} {$index < $chain_count} {incr index} {
    foreach inst [dict get [lindex $chains $index] flops] {
        set home $index
        set most 0
        dict for {chain count} [dict get $leaf_chains [[$inst findITerm CLK] getNet]] {
            if {$count > $most || ($count == $most && $chain < $home)} {
                set home $chain
                set most $count
            }
        }
        if {abs($home - $index) > 1} {
            set home $index
        }
        dict lappend members $home $inst
    }
}

# ------------------------------------------------------------------
# Order by leaf
# ------------------------------------------------------------------

# Each leaf group takes the place along the old path of the old flop
# nearest its centroid. Inside a group the path starts from where the
# previous group ended.
set orders {}
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set path_points [lmap inst [dict get $chain flops] {inst_centre $inst}]

    set groups {}
    foreach inst [expr {[dict exists $members $index] ? [dict get $members $index] : {}}] {
        dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
    set placed_groups {}
    dict for {leaf group} $groups {
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            lassign [inst_centre $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set centroid [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        set best_index 0
        set best_distance ""
        for {set i 0} {$i < [llength $path_points]} {incr i} {
            set distance [manhattan $centroid [lindex $path_points $i]]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best_index $i
                set best_distance $distance
            }
        }
        lappend placed_groups [list $best_index $group]
    }

    set order {}
    set position [dict get $chain start]
    foreach group [lsort -integer -index 0 $placed_groups] {
        set path [short_path $position [lmap inst [lindex $group 1] {list $inst {*}[inst_centre $inst]}]]
        lappend order {*}[lmap point $path {lindex $point 0}]
        set position [lrange [lindex $path end] 1 2]
    }
    lappend orders $order
}

# ------------------------------------------------------------------
# Lengths
# ------------------------------------------------------------------

# Every chain gets back its old length. A chain that came out long hands
# its last flops on to the next chain of its clock, and one that came
# out short takes the first flops of the next chain. Either way a flop
# ends at most one chain away from where it was.
set ordered_chains {}
set carry {}
for {set index 0} {$index < $chain_count} {incr index} {
    set chain  [lindex $chains $index]
    set length [llength [dict get $chain flops]]
    set order  [concat $carry [lindex $orders $index]]
    set carry  {}
    set next   [expr {$index + 1}]
    if {[llength $order] != $length && ($next == $chain_count || [dict get [lindex $chains $next] clock] ne [dict get $chain clock])} {
        error "scan_order: chain $index has [llength $order] flops and no neighbour to balance with"
    }
    if {[llength $order] > $length} {
        set excess [expr {[llength $order] - $length}]
        for {set i [expr {[llength $order] - 1}]} {$i >= 0 && [llength $carry] < $excess} {incr i -1} {
            set inst [lindex $order $i]
            if {abs([dict get $original_chain $inst] - $next) <= 1} {
                set carry [linsert $carry 0 $inst]
                set order [lreplace $order $i $i]
            }
        }
    } elseif {[llength $order] < $length} {
        set source [lindex $orders $next]
        for {set i 0} {$i < [llength $source] && [llength $order] < $length} {} {
            set inst [lindex $source $i]
            if {abs([dict get $original_chain $inst] - $index) <= 1} {
                lappend order $inst
                set source [lreplace $source $i $i]
            } else {
                incr i
            }
        }
        lset orders $next $source
    }
    if {[llength $order] != $length} {
        error "scan_order: chain $index cannot be balanced"
    }
    foreach inst $order {
        if {abs([dict get $original_chain $inst] - $index) > 1} {
            error "scan_order: [$inst getName] would move from chain [dict get $original_chain $inst] to $index"
        }
    }

    # A chain must not end on the first stage of a synchronizer,
    # whose output would then leave the block unsynchronized in shift.
    if {[regexp {_sync\.stage1_reg$} [[lindex $order end] getName]]} {
        set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }
    if {[regexp {_sync\.stage1_reg$} [[lindex $order end] getName]]} {
        error "scan_order: chain $index ends on [[lindex $order end] getName]"
    }
    if {[llength $order] != $length || [llength [lsort -unique $order]] != $length} {
        error "scan_order: chain $index lost flops"
    }
    dict set chain order $order
    dict set chain leaves [llength [lsort -unique [lmap inst $order {[$inst findITerm CLK] getNet}]]]
    set moved 0
    foreach inst $order {
        if {[dict get $original_chain $inst] != $index} {
            incr moved
        }
    }
    dict set chain moved $moved
    lappend ordered_chains $chain
}

# ------------------------------------------------------------------
# Restitch
# ------------------------------------------------------------------

# Buffers that served one scan load alone are removed with their nets.
# repair_design after this script buffers the new SI wires that need it.
set removed_buffers 0
foreach chain $ordered_chains {
    foreach inst [dict get $chain flops] {
        [$inst findITerm SI] disconnect
    }
    [[dict get $chain gate] findITerm A] disconnect
}
foreach chain $ordered_chains {
    set gate [dict get $chain gate]
    foreach inst [dict get $chain repeaters] {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
            odb::dbNet_destroy $output
        }
        incr removed_buffers
    }

    set previous [dict get $chain head]
    foreach inst [dict get $chain order] {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    [$gate findITerm A] connect $previous
    lassign [inst_centre [lindex [dict get $chain order] end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}
estimate_parasitics -placement

# A long SI wire on a QN net slows the flop's functional paths. The SI
# pin at the end of such a hop gets a buffer beside the driving flop,
# so that the QN net sees one small input instead of the wire.
set isolation_length 30
set isolation_buffers 0
foreach chain $ordered_chains {
    set previous ""
    foreach inst [dict get $chain order] {
        if {$previous ne "" && [manhattan [inst_centre $previous] [inst_centre $inst]] > $isolation_length * $dbu} {
            lassign [inst_centre $previous] x y
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
                -load_pins [list [get_full_name [get_pins -of_objects [get_cells [$inst getName]] -filter "name == SI"]]] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name scan_isolation_$isolation_buffers
            incr isolation_buffers
        }
        set previous $inst
    }
}
estimate_parasitics -placement

# ------------------------------------------------------------------
# Chain list and report
# ------------------------------------------------------------------

set chain_file [open $run_dir/scan_chains.txt w]
puts $chain_file "# index clock length inverting, written by flow/scan_order.tcl"
set order_report [open $report_dir/cts_scan_order.rpt w]
puts $order_report [format "%5s %-8s %6s %6s %6s %14s %13s %11s %10s" chain clock flops leaves moved changes_before changes_after wire_before wire_after]
set totals {0 0 0 0 0 0}
for {set index 0} {$index < $chain_count} {incr index} {
    set chain  [lindex $ordered_chains $index]
    set flops  [dict get $chain flops]
    set order  [dict get $chain order]
    set length [llength $order]
    set clock  [dict get $chain clock]
    set start  [dict get $chain start]
    set before [leaf_changes $flops]
    set after  [leaf_changes $order]
    set wire_before [expr {[chain_wire $start $flops] / double($dbu)}]
    set wire_after  [expr {[chain_wire $start $order] / double($dbu)}]
    lassign $totals total_flops total_moved total_before total_after total_wire_before total_wire_after
    set totals [list [expr {$total_flops + $length}] [expr {$total_moved + [dict get $chain moved]}] \
        [expr {$total_before + $before}] [expr {$total_after + $after}] \
        [expr {$total_wire_before + $wire_before}] [expr {$total_wire_after + $wire_after}]]

    puts $chain_file [format "%d %s %d %d" $index $clock $length [expr {$length % 2}]]
    puts $order_report [format "%5d %-8s %6d %6d %6d %14d %13d %11.0f %10.0f" $index $clock $length [dict get $chain leaves] [dict get $chain moved] $before $after $wire_before $wire_after]
    puts [format "scan_order: chain %2d  %-8s %5d flops  %4d leaves  %3d moved in  leaf changes %4d -> %4d" $index $clock $length [dict get $chain leaves] [dict get $chain moved] $before $after]
}
close $chain_file
lassign $totals total_flops total_moved total_before total_after total_wire_before total_wire_after
puts $order_report [format "%5s %-8s %6d %6s %6d %14d %13d %11.0f %10.0f" all "" $total_flops "" $total_moved $total_before $total_after $total_wire_before $total_wire_after]
puts $order_report "\nscan-only buffers removed: $removed_buffers"
puts $order_report "SI hops over $isolation_length um buffered: $isolation_buffers"
close $order_report
puts [format "scan_order: %d flops, %d moved to a neighbouring chain, leaf changes %d -> %d, SI wire %.0f -> %.0f um" \
    $total_flops $total_moved $total_before $total_after $total_wire_before $total_wire_after]
puts "scan_order: $removed_buffers scan-only buffers removed, $isolation_buffers SI hops over $isolation_length um buffered"
