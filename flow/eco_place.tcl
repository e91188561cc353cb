# ------------------------------------------------------------------
# eco_place.tcl : legalization and net release for ECO rounds
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Cells before the ECO
# ------------------------------------------------------------------

# Each cell's master and location, by name
proc eco_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

# ------------------------------------------------------------------
# Legalize the changed cells only
# ------------------------------------------------------------------

# Fill within 4 um of a new or resized cell is taken out, so that the
# legalizer finds free sites beside it. Fill elsewhere, decaps
# included, keeps its place next to the wires that stay. Unchanged cells
# are locked around the legalizer, so only new and resized cells move.
# Fill that the legalized cells leave free then goes back exactly where
# it was, since the kept wires were routed beside it and a decap placed
# afresh brings M1 shapes of its own. The remaining gaps are filled in
# finish.tcl, after routing, with plain fillers only. Returns the fill
# counts, taken out and put back.
proc eco_legalize {block before} {
    set dbu [$block getDbUnitsPerMicron]
    set fill_window [expr {4 * $dbu}]
    set fill_bucket [expr {5 * $dbu}]

    set fill_cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        dict lappend fill_cells "[expr {[$box xMin] / $fill_bucket}],[expr {[$box yMin] / $fill_bucket}]" \
            [list [$inst getName] $inst]
    }
    set removed_fill {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] eq "CORE_SPACER" || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq $master} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $fill_window}]
        set y0 [expr {[$box yMin] - $fill_window}]
        set x1 [expr {[$box xMax] + $fill_window}]
        set y1 [expr {[$box yMax] + $fill_window}]
        for {set bx [expr {$x0 / $fill_bucket - 1}]} {$bx <= $x1 / $fill_bucket} {incr bx} {
            for {set by [expr {$y0 / $fill_bucket - 1}]} {$by <= $y1 / $fill_bucket} {incr by} {
                if {![dict exists $fill_cells "$bx,$by"]} {
                    continue
                }
                foreach entry [dict get $fill_cells "$bx,$by"] {
                    lassign $entry fill_name fill
                    if {[dict exists $removed_fill $fill_name]} {
                        continue
                    }
                    set fill_box [$fill getBBox]
                    if {[$fill_box xMax] < $x0 || [$fill_box xMin] > $x1 || [$fill_box yMax] < $y0 || [$fill_box yMin] > $y1} {
                        continue
                    }
                    dict set removed_fill $fill_name [list [$fill getMaster] [$fill getLocation] [$fill getOrient]]
                    odb::dbInst_destroy $fill
                }
            }
        }
    }
    puts "eco: [dict size $removed_fill] fill cells taken out around new and resized cells"

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    # Repeaters on long wires can land over a macro, and the legalizer
    # needs the reach to leave it.
    set legalize_reach {500 200}
    detailed_placement -max_displacement $legalize_reach
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set moved_boxes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] eq "CORE_SPACER" || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        set box [$inst getBBox]
        for {set bx [expr {[$box xMin] / $fill_bucket}]} {$bx <= [$box xMax] / $fill_bucket} {incr bx} {
            for {set by [expr {[$box yMin] / $fill_bucket}]} {$by <= [$box yMax] / $fill_bucket} {incr by} {
                dict lappend moved_boxes "$bx,$by" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set restored_fill 0
    dict for {fill_name entry} $removed_fill {
        lassign $entry master location orient
        lassign $location x0 y0
        set x1 [expr {$x0 + [$master getWidth]}]
        set y1 [expr {$y0 + [$master getHeight]}]
        set free 1
        for {set bx [expr {$x0 / $fill_bucket}]} {$bx <= $x1 / $fill_bucket && $free} {incr bx} {
            for {set by [expr {$y0 / $fill_bucket}]} {$by <= $y1 / $fill_bucket && $free} {incr by} {
                if {![dict exists $moved_boxes "$bx,$by"]} {
                    continue
                }
                foreach box [dict get $moved_boxes "$bx,$by"] {
                    lassign $box mx0 my0 mx1 my1
                    if {$mx0 < $x1 && $mx1 > $x0 && $my0 < $y1 && $my1 > $y0} {
                        set free 0
                        break
                    }
                }
            }
        }
        if {$free} {
            set fill [odb::dbInst_create $block $master $fill_name]
            $fill setOrient $orient
            $fill setLocation $x0 $y0
            $fill setPlacementStatus PLACED
            incr restored_fill
        }
    }
    puts "eco: $restored_fill of [dict size $removed_fill] fill cells back in place"
    global_connect
    check_placement -verbose
    return [list [dict size $removed_fill] $restored_fill]
}

# ------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------

# Every net on a new, resized or moved cell loses its wires, so that the
# router connects it afresh. The nets of neighbouring cells keep theirs.
# Rerouting them was meant to avoid DRT-1231, whose cause is a kept wire
# end at a gcell line (eco_route.tcl), and it moves their timing. On
# pass-2's database it would have added 7,899 nets to the 723 of the
# second round. Returns the changed cell count and the rerouted net
# count.
proc eco_release_nets {block before} {
    set touched {}
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
                continue
            }
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [list $changed [dict size $touched]]
}
