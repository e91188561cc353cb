# ------------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to M7 straps
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage $run_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {int(round($value * $::dbu))}]
}

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The reset synchronizer cells are named in the RTL, so repair must not
# resize or replace them. They are marked only now, because global_connect
# skips a cell that is marked.
foreach inst [$block getInsts] {
    if {[regexp {^u_(core|ring)_reset_sync\.} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# ------------------------------------------------------------------
# Grid dimensions
# ------------------------------------------------------------------

# M7 runs north-south and carries the chip's grid through the block, so
# its straps reach the outline at both ends. A strap is 0.288 um wide and
# centred on track 7 of a 12-track period (0.768 um), which keeps 0.096 um
# from the reserved track 3 wire and 0.160 um from the next track 0.
# VDD and VSS take alternate periods.
set m7_period      0.768
set m7_width       0.288
set m7_track7      [expr {0.016 + 7 * 0.064}]
set m7_periods     1
set m7_pitch       [expr {2 * $m7_periods * $m7_period}]

# pdngen counts a strap's offset to its centre from the core edge, while
# the tracks count from the die edge.
set core_x     [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first      [expr {int(ceil(($core_x - $m7_track7 + $m7_width / 2) / $m7_period))}]
set m7_offset  [expr {$first * $m7_period + $m7_track7 - $core_x}]
set m7_spacing [expr {$m7_periods * $m7_period - $m7_width}]

# M5 carries most of the north-south current. With the M7 straps fed only
# at their ends (0.4 ohm per square), 0.6 um M5 straps every 2.16 um per
# net are not enough to keep the static drop under 3%, so they are
# widened after pdngen outside the rule SRAM column.
set m5_width   0.6
set m5_spacing 0.072
set m5_pitch   2.16
set m5_offset  0.300

set m6_width   0.288
set m6_spacing 0.096
set m6_pitch   5.4
set m6_offset  0.513

puts [format "pdn: M7 straps %.3f um every %.3f um per net, offset %.3f um" $m7_width $m7_pitch $m7_offset]
puts [format "pdn: M5 straps %.3f um every %.3f um per net, M6 straps %.3f um every %.3f um" \
          $m5_width $m5_pitch $m6_width $m6_pitch]

# ------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
    -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
# Two via columns per rail under each wide M5 strap carry the cell current
# and leave M3 and M4 beside them free for signals.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array under a 0.288 um strap puts cuts 34 nm apart and
# the kit's deck wants 45 nm, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# The core M5 straps cross every SRAM and drop onto its M4 supply rails.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} \
    -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ------------------------------------------------------------------
# Wide M5 straps
# ------------------------------------------------------------------

proc widen_m5_straps {width keep_low keep_high} {
    set block  [ord::get_db_block]
    set m5     [[ord::get_db_tech] findLayer M5]
    set gap    [um 0.072]
    set target [um $width]
    set low    [um $keep_low]
    set high   [um $keep_high]

    # The kit's M5 width table steps from 0.024 um by 0.096 um to 0.984 um.
    if {($target - [um 0.024]) % [um 0.096] || $target > [um 0.984]} {
        error "pdn: $width um is not in the M5 width table"
    }

    set straps {}
    set edges [dict create]
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box getDY] <= [$box getDX]} {
                    continue
                }
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
                lappend straps [list $net $swire $box $x1 $y1 $x2 $y2]
                dict lappend edges $net,left,$x1 [list $y1 $y2]
                dict lappend edges $net,right,$x2 [list $y1 $y2]
            }
        }
    }

    # A strap grows away from the other net's strap 0.072 um beside it,
    # so the pair keeps its gap. A strap with no partner is left alone.
    set shapes {}
    set changes {}
    set unpaired 0
    set kept 0
    foreach strap $straps {
        lassign $strap net swire box x1 y1 x2 y2
        set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
        set side ""
        foreach {key direction} [list $other,left,[expr {$x2 + $gap}] left $other,right,[expr {$x1 - $gap}] right] {
            if {![dict exists $edges $key]} {
                continue
            }
            foreach span [dict get $edges $key] {
                if {[lindex $span 0] < $y2 && [lindex $span 1] > $y1} {
                    set side $direction
                }
            }
        }
        set grow [expr {$target - ($x2 - $x1)}]
        set new_x1 [expr {$side eq "left" ? $x1 - $grow : $x1}]
        set new_x2 [expr {$side eq "right" ? $x2 + $grow : $x2}]
        if {$side eq ""} {
            incr unpaired
        } elseif {$grow > 0 && ($new_x2 <= $low || $new_x1 >= $high)} {
            lappend changes [list $swire $box $new_x1 $y1 $new_x2 $y2]
            set x1 $new_x1
            set x2 $new_x2
        } elseif {$grow > 0} {
            incr kept
        }
        lappend shapes [list $x1 $y1 $x2 $y2]
    }

    # Every strap must keep the wide-metal spacing to its neighbours and
    # stay on the die.
    set die [$block getDieArea]
    set shapes [lsort -integer -index 0 $shapes]
    set count [llength $shapes]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $shapes $i] ax1 ay1 ax2 ay2
        if {$ax1 < [$die xMin] || $ax2 > [$die xMax]} {
            error "pdn: widened M5 strap at x [expr {$ax1 / double($::dbu)}] leaves the die"
        }
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $shapes $j] bx1 by1 bx2 by2
            if {$bx1 - $ax2 >= [$m5 getSpacing $target]} {
                break
            }
            if {$ay1 < $by2 && $by1 < $ay2} {
                error "pdn: M5 straps at x [expr {$ax1 / double($::dbu)}] and [expr {$bx1 / double($::dbu)}] are too close"
            }
        }
    }

    foreach change $changes {
        lassign $change swire box x1 y1 x2 y2
        odb::dbSBox_create $swire $m5 $x1 $y1 $x2 $y2 STRIPE
        odb::dbSBox_destroy $box
    }
    puts [format "pdn: %d M5 straps widened to %.3f um, %d kept inside x %.1f to %.1f um, %d without a partner" \
              [llength $changes] $width $kept $keep_low $keep_high $unpaired]
}

# Rule SRAMs 0 and 1 of every band, their compare channel and the gap
# east of them, which carries the table write data, fill x 105 to 198
# um. Global routing is tightest there, so the straps stay 0.6 um and M5
# keeps its tracks. The vias stay as pdngen placed them, inside the
# wider straps.
set m5_wide_width     0.696
set m5_keep_out_low   105.0
set m5_keep_out_high  198.0
widen_m5_straps $m5_wide_width $m5_keep_out_low $m5_keep_out_high

# ------------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------------

# Tracks 0 to 3 of every 12 on M7, counted from the outline's lower-left,
# belong to the chip. Each gets a blockage of one minimum-width wire over
# the whole die, so the router keeps ordinary spacing to it and can still
# use tracks 4 and 11. They are made after pdngen, which places no M7
# strap beside an obstruction even at legal spacing.
set m7        [[ord::get_db_tech] findLayer M7]
set m7_pitch  [expr {[$m7 getPitch] / double($dbu)}]
set m7_width  [expr {[$m7 getWidth] / double($dbu)}]
set m7_offset 0.016
set reserved  0
set die_width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
for {set track 0} {$m7_offset + $track * $m7_pitch < $die_width} {incr track} {
    if {$track % 12 >= 4} {
        continue
    }
    set centre [expr {$m7_offset + $track * $m7_pitch}]
    odb::dbObstruction_create $block $m7 \
        [um [expr {$centre - $m7_width / 2}]] 0 [um [expr {$centre + $m7_width / 2}]] [um $die_height]
    incr reserved
}
puts "pdn: $reserved reserved M7 tracks blocked (pitch $m7_pitch um)"

# No supply shape on M7 may come within spacing of a reserved track's
# wire: 0.032 um for a minimum-width shape, 0.072 um for a wide one.
set period     [expr {12 * $m7_pitch}]
set band_width [expr {4 * $m7_pitch - ($m7_pitch - $m7_width)}]
set intrusions 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set shapes {}
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {[[$via getTopLayer] getName] eq "M7"} {
                    lappend shapes [list [$box xMin] [$box xMax]]
                }
            } elseif {[[$box getTechLayer] getName] eq "M7"} {
                lappend shapes [list [$box xMin] [$box xMax]]
            }
            foreach shape $shapes {
                lassign $shape x0 x1
                set x0 [expr {$x0 / double($dbu)}]
                set x1 [expr {$x1 / double($dbu)}]
                set spacing [expr {$x1 - $x0 > 0.033 ? 0.072 : 0.032}]
                set first [expr {int(floor(($x0 - $spacing) / $period))}]
                set last  [expr {int(floor(($x1 + $spacing) / $period))}]
                for {set p $first} {$p <= $last} {incr p} {
                    set band_low  [expr {$p * $period}]
                    set band_high [expr {$band_low + $band_width}]
                    if {$x0 - $spacing < $band_high - 1e-6 && $x1 + $spacing > $band_low + 1e-6} {
                        incr intrusions
                    }
                }
            }
        }
    }
}
puts "check: supply shapes near reserved M7 tracks $intrusions"
if {$intrusions} {
    error "pdn: $intrusions supply shapes intrude on reserved M7 tracks"
}

# ------------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------------

set supply_errors 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "check: supply $net unconnected FAIL ($message)"
        incr supply_errors
    } else {
        puts "check: supply $net connected"
    }
}

# Every supply pin of a placed instance must sit on its net.
set floating 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
puts "check: floating supply pins $floating"
if {$supply_errors || $floating} {
    error "pdn: supply nets are not connected"
}

write_db $run_dir/2_2_pdn.odb
