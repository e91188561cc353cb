# ------------------------------------------------------------------
# route_repair.tcl : nets freed ahead of a detailed route over wires
# ------------------------------------------------------------------

# The detailed router works in tiles of 7 gcells, shifted from one
# iteration to the next, and a wire that it cuts at a tile edge ends on
# a gcell line. Where such an end, or a via, lands on a pin that spans
# the line, the kept wire makes the pin a terminal of the tile on that
# side whenever a tile edge lies on the line, whatever side its access
# points are on. The router keeps only the access points inside the
# tile and stops with DRT-1231 when none is left. Every stop of eco-1 to
# eco-9 was such a pin (SE of key_q[31]_reg: a kept M2 end at x 107.730
# um, the edge of the first iteration's tiles, and the access point at
# x 108.729 um). The nets of all such pins lose their wires here.
proc free_line_pin_nets {report} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set line_x {}
    set line_y {}
    foreach x $grid_x {
        dict set line_x $x 1
    }
    foreach y $grid_y {
        dict set line_y $y 1
    }

    set dbu [$block getDbUnitsPerMicron]
    set line_nets {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }

        # Wire ends cut square and vias, on a gcell line
        set ends {}
        set layer ""
        set point {}
        $decoder begin [$net getWire]
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode <= $odb::dbWireDecoder_VWIRE} {
                set layer [[$decoder getLayer] getName]
            } elseif {$opcode == $odb::dbWireDecoder_POINT} {
                set point [lrange [$decoder getPoint] 0 1]
            } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint_ext] x y extension
                set point [list $x $y]
                if {$extension == 0} {
                    lappend ends [list $layer $x $y]
                }
            } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
                set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                lappend ends [list [[$via getBottomLayer] getName] {*}$point] \
                    [list [[$via getTopLayer] getName] {*}$point]
                set layer [[$via getTopLayer] getName]
            }
        }
        set ends [lmap end $ends {
            lassign $end layer x y
            if {![dict exists $line_x $x] && ![dict exists $line_y $y]} {
                continue
            }
            set end
        }]
        if {![llength $ends]} {
            continue
        }

        # Pins under those ends. The SRAM pins are left out: 44 kept wires
        # end on them at a gcell line in pass-2's placed ECO, and none has
        # stopped a route.
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            foreach geometry [$iterm getGeometries] {
                lassign $geometry pin_layer box
                foreach end $ends {
                    lassign $end layer x y
                    if {$layer eq [$pin_layer getName] && $x >= [$box xMin] && $x <= [$box xMax]
                        && $y >= [$box yMin] && $y <= [$box yMax]} {
                        dict set line_nets [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
                    }
                }
            }
        }
    }
    set handle [open $report w]
    dict for {name pin} $line_nets {
        puts $handle "$name $pin"
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    close $handle
    return $line_nets
}

# The detailed router can leave a wire within spacing of a rule SRAM
# and keep it there through every later iteration. The nets that the
# violation report names lose their wires, to be routed again.
proc free_violation_nets {report} {
    set block [ord::get_db_block]
    set handle [open $report r]
    set text [read $handle]
    close $handle
    set freed {}
    foreach item [lsort -unique [regexp -all -inline {net:\S+} $text]] {
        set name [string range $item 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
            error "route_repair: no net $name in $report"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend freed [$net getName]
        }
    }
    return $freed
}
