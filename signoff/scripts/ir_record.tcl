# ------------------------------------------------------------------
# ir_record.tcl : static IR drop per rail, SRAM pins unbridged
# ------------------------------------------------------------------

# Usage: ODB=final.odb POWER_TABLE=instances.tsv POWER_REPORT=report.json
#        openroad -exit -no_init ir_record.tcl
# Optional: LIMITS, SIGNED_OFF (ends or bumps), LOAD_SCALE and OUT_DIR.
# 'make -f signoff/checks.mk ir-record-bad' runs it with every load
# doubled, which must fail.

set kit $::env(FLOW_HOME)/platforms/asap7

# The limit applies at TT, the sign-off's power corner. SS is reported
# with the same load in watts, since the SRAM figures are fixed powers.
set corners [dict create TT 0.70 SS 0.63]
set judged_corner TT
set bump_pitch 50.0
set bump_pad 16.0
set bump_origin [dict create VDD {25.0 25.0} VSS {50.0 50.0}]
set end_feed_reach 1.0
set end_feed_length 0.7
set balance_tolerance 0.02
set report_tolerance 0.002

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set limits_file [setting LIMITS signoff/tanaro_cls.limits.toml]
set signed_off [setting SIGNED_OFF ends]
set load_scale [setting LOAD_SCALE 1.0]
set out_dir [setting OUT_DIR build/checks/ir]
foreach name {ODB POWER_TABLE POWER_REPORT} {
    if {[setting $name ""] eq "" || ![file isfile $::env($name)]} {
        puts "ir_record: ERROR: $name is not set or not found"
        exit 2
    }
}
if {![file isfile $limits_file] || $signed_off ni {ends bumps}} {
    puts "ir_record: ERROR: no limits file $limits_file, or SIGNED_OFF is not ends or bumps"
    exit 2
}
set other_feed [expr {$signed_off eq "ends" ? "bumps" : "ends"}]

# ------------------------------------------------------------------
# Limits and SRAM power
# ------------------------------------------------------------------

set handle [open $limits_file r]
set limits_text [read $handle]
close $handle
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits_text -> limit_pct]} {
    puts "ir_record: ERROR: no ir_drop_pct in $limits_file"
    exit 2
}
set sram_mw [dict create]
foreach {match name value} [regexp -all -inline -line {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $limits_text] {
    dict set sram_mw $name $value
}
if {![dict size $sram_mw]} {
    puts "ir_record: ERROR: no macro_mw in $limits_file"
    exit 2
}

# The load must add up to the sign-off's power figure.
set power_report $::env(POWER_REPORT)
set handle [open $power_report r]
set report_text [read $handle]
close $handle
if {![regexp {"power_mw"\s*:\s*\{\s*"value"\s*:\s*([0-9.eE+-]+)} $report_text -> report_mw]} {
    puts "ir_record: ERROR: no power_mw figure in $power_report"
    exit 2
}

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# No Liberty is read. With Liberty loaded, the solver adds each cell's
# own Liberty power to the power set for it here instead of replacing it,
# while its report shows only the power that was set, so every cell would
# draw its current twice.
read_db $::env(ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set um [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# ------------------------------------------------------------------
# Layer resistance from the kit
# ------------------------------------------------------------------

# The technology LEF states no resistance. The kit's RC table gives kilohms
# per micron of a minimum-width wire and per cut, so a square is that
# figure times the minimum width.
set handle [open $kit/setRC.tcl r]
set rc_text [read $handle]
close $handle
set resistances {}
foreach {match kind name value} [regexp -all -inline -line {set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        continue
    }
    if {$kind eq "layer"} {
        set ohms [expr {$value * 1000.0 * [$layer getWidth] / $um}]
    } else {
        set ohms [expr {$value * 1000.0}]
    }
    $layer setResistance $ohms
    lappend resistances [format "%s %.3f" $name $ohms]
}

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The sign-off's instance power table holds the workload's activity at
# TT with extracted parasitics. Its names carry no escapes, so the
# database's are compared with theirs removed.
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set power_table $::env(POWER_TABLE)
set watts [dict create]
set handle [open $power_table r]
gets $handle
set rows 0
while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    incr rows
    set name [lindex $fields 0]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields end]]} {
        puts "ir_record: ERROR: unreadable line $rows of $power_table: $line"
        exit 2
    }
    if {![dict exists $by_name $name]} {
        puts "ir_record: ERROR: $name of $power_table is not in the database"
        exit 2
    }
    dict set watts $name [lindex $fields end]
}
close $handle
if {!$rows} {
    puts "ir_record: ERROR: $power_table has no instances"
    exit 2
}

# The sign-off's load counts each SRAM twice, its Liberty power and the
# specification's figure. The second load has the specification's alone.
set srams [dict create]
set sram_liberty_watts 0.0
set sram_spec_watts 0.0
dict for {name inst} $by_name {
    set master [[$inst getMaster] getName]
    if {![dict exists $sram_mw $master]} {
        continue
    }
    if {![dict exists $watts $name]} {
        puts "ir_record: ERROR: no power for SRAM $name"
        exit 2
    }
    set liberty [dict get $watts $name]
    set spec [expr {[dict get $sram_mw $master] * 1e-3}]
    dict set srams $name [dict create inst $inst signoff [expr {$liberty + $spec}] spec $spec]
    set sram_liberty_watts [expr {$sram_liberty_watts + $liberty}]
    set sram_spec_watts [expr {$sram_spec_watts + $spec}]
}
if {![dict size $srams]} {
    puts "ir_record: ERROR: no SRAM of [join [dict keys $sram_mw] {, }] in the database"
    exit 2
}

set cell_watts 0.0
dict for {name value} $watts {
    if {![dict exists $srams $name]} {
        set cell_watts [expr {$cell_watts + $value}]
    }
}
set load_watts [dict create \
    signoff [expr {$cell_watts + $sram_liberty_watts + $sram_spec_watts}] \
    spec [expr {$cell_watts + $sram_spec_watts}]]
set built_mw [expr {[dict get $load_watts signoff] * 1e3}]
if {abs($built_mw - $report_mw) > $report_tolerance * $report_mw} {
    puts [format "ir_record: ERROR: the load adds up to %.2f mW, the sign-off's power report %s gives %.2f mW" \
        $built_mw $power_report $report_mw]
    exit 2
}

# ------------------------------------------------------------------
# SRAM supply landings
# ------------------------------------------------------------------

# The solver joins all shapes of an instance pin in one node, so an SRAM
# would carry current from one strap to another without resistance. To
# avoid that, each SRAM's supply pins are disconnected in the unbridged
# cases, and its current is drawn by small load instances, one on the M4
# landing of every V4 array on its pins. The pins then join only through
# the grid. The current is shared equally among the pin stripes, which
# each stand for an equal slice of the macro, and then among each
# stripe's landings. The SRAM abstract gives no supply metal inside the
# macro, so none is modelled.
set m4 [$tech findLayer M4]
set loads [dict create]
set load_owner [dict create]
set stripes_missed 0
set landing_total [dict create VDD 0 VSS 0]

# M4 enclosures of the net's V4 arrays, in database units
proc landings {net} {
    global m4
    set enclosures [dict create]
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ne "M4"} {
                continue
            }
            set key [$via getName]
            if {![dict exists $enclosures $key]} {
                dict set enclosures $key {}
                foreach shape [$via getBoxes] {
                    if {[$shape getTechLayer] eq $m4} {
                        dict set enclosures $key [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            }
            lassign [$box getViaXY] x y
            lassign [dict get $enclosures $key] x1 y1 x2 y2
            lappend found [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    return $found
}

# Landings and their shares of the SRAM's power
set placements [dict create]
set sizes [dict create]
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    set boxes [landings $net]
    dict for {name sram} $srams {
        set inst [dict get $sram inst]
        set iterm [$inst findITerm $rail]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
            puts "ir_record: ERROR: $rail of SRAM $name is not on net $rail"
            exit 2
        }
        set stripes {}
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {$layer eq $m4} {
                lappend stripes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        set outline [$inst getBBox]
        set on_stripe [dict create]
        foreach landing $boxes {
            lassign $landing lx1 ly1 lx2 ly2
            if {$lx1 < [$outline xMin] || $lx2 > [$outline xMax] || $ly1 < [$outline yMin] || $ly2 > [$outline yMax]} {
                continue
            }
            set index 0
            foreach stripe $stripes {
                lassign $stripe sx1 sy1 sx2 sy2
                if {max($lx1, $sx1) < min($lx2, $sx2) && max($ly1, $sy1) < min($ly2, $sy2)} {
                    dict lappend on_stripe $index $landing
                    break
                }
                incr index
            }
        }
        if {![dict size $on_stripe]} {
            puts "ir_record: ERROR: no V4 array lands on the $rail pins of SRAM $name"
            exit 2
        }
        incr stripes_missed [expr {[llength $stripes] - [dict size $on_stripe]}]
        set share_stripe [expr {1.0 / [dict size $on_stripe]}]
        dict for {index stripe_landings} $on_stripe {
            foreach landing $stripe_landings {
                lassign $landing x1 y1 x2 y2
                set master ir_load_${rail}_[expr {$x2 - $x1}]_[expr {$y2 - $y1}]
                dict set sizes $master [list $rail [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
                dict lappend placements $name,$rail [list $master $x1 $y1 [expr {$share_stripe / [llength $stripe_landings]}]]
            }
        }
    }
}

# The load cells come from a LEF of their own, because the timing
# network knows only masters that were read, and the solver walks it.
set load_lef $out_dir/ir_loads.lef
file mkdir $out_dir
set handle [open $load_lef w]
puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
dict for {master size} $sizes {
    lassign $size rail width height
    set box [format "%.3f BY %.3f" [expr {$width / $um}] [expr {$height / $um}]]
    puts $handle "MACRO $master\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $box ;"
    puts $handle "  PIN $rail\n    DIRECTION INOUT ;\n    USE [expr {$rail eq "VDD" ? "POWER" : "GROUND"}] ;"
    puts $handle [format "    PORT\n      LAYER M4 ;\n        RECT 0 0 %.3f %.3f ;\n    END\n  END %s\nEND %s" \
        [expr {$width / $um}] [expr {$height / $um}] $rail $master]
}
puts $handle "END LIBRARY"
close $handle
read_lef $load_lef

dict for {key entries} $placements {
    lassign [split $key ,] name rail
    set shares {}
    foreach entry $entries {
        lassign $entry master x y fraction
        set load [odb::dbInst_create $block [[ord::get_db] findMaster $master] \
            ir_load_${rail}_[dict incr landing_total $rail]]
        $load setLocation $x $y
        $load setPlacementStatus FIRM
        lappend shares [list $load $fraction]
        dict set load_owner [$load getName] $name
    }
    dict set loads $key $shares
}

# Bridged as the sign-off solves it: the SRAM pins are on the net and the
# loads are not. Unbridged: the other way round.
proc bridge {rail joined} {
    global block srams loads
    set net [$block findNet $rail]
    dict for {name sram} $srams {
        set iterm [[dict get $sram inst] findITerm $rail]
        foreach share [dict get $loads $name,$rail] {
            set load_term [[lindex $share 0] findITerm $rail]
            if {$joined && [$load_term getNet] ne "NULL"} {
                $load_term disconnect
            } elseif {!$joined && [$load_term getNet] eq "NULL"} {
                $load_term connect $net
            }
        }
        if {$joined && [$iterm getNet] eq "NULL"} {
            $iterm connect $net
        } elseif {!$joined && [$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
}

# Every instance gets its power for the load named, SRAMs and their
# loads alike, and only the connected ones draw it.
proc set_loads {load} {
    global by_name watts srams loads load_scale
    set scene [sta::cmd_scene]
    dict for {name value} $watts {
        if {![dict exists $srams $name]} {
            psm::set_inst_power [dict get $by_name $name] $scene [expr {$value * $load_scale}]
        }
    }
    dict for {name sram} $srams {
        set value [expr {[dict get $sram $load] * $load_scale}]
        psm::set_inst_power [dict get $sram inst] $scene $value
        foreach rail {VDD VSS} {
            foreach share [dict get $loads $name,$rail] {
                lassign $share load_inst fraction
                psm::set_inst_power $load_inst $scene [expr {$value * $fraction}]
            }
        }
    }
}

# ------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------

proc straps {net} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box getDY] > [$box getDX]} {
                lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort -unique $found]
}

# Each strap that reaches the north or south edge is fed there. The solver
# keeps M7 nodes about 0.64 um apart and maps a feed only onto the nodes
# inside it, so a feed of one strap width (0.288 um) can hold none and is
# then silently lost. Each feed therefore covers the last 0.7 um of its
# strap, and every feed is checked against the solver's nodes below.
proc ends_sources {net} {
    global die um end_feed_reach end_feed_length
    set reach [expr {round($end_feed_reach * $um)}]
    set length [expr {round($end_feed_length * $um)}]
    set found {}
    foreach strap [straps $net] {
        lassign $strap x1 y1 x2 y2
        if {$y2 >= [$die yMax] - $reach} {
            lappend found [list $x1 [expr {$y2 - $length}] $x2 $y2]
        }
        if {$y1 <= [$die yMin] + $reach} {
            lappend found [list $x1 $y1 $x2 [expr {$y1 + $length}]]
        }
    }
    return $found
}

# Each bump pad feeds every strap of its net whose centre line runs under
# it, over the strap's whole width.
proc bumps_sources {net} {
    global die um bump_pitch bump_pad bump_origin
    lassign [dict get $bump_origin [$net getName]] x0 y0
    set half [expr {round($bump_pad / 2 * $um)}]
    set pitch [expr {round($bump_pitch * $um)}]
    set found {}
    for {set x [expr {[$die xMin] + round($x0 * $um)}]} {$x < [$die xMax]} {incr x $pitch} {
        for {set y [expr {[$die yMin] + round($y0 * $um)}]} {$y < [$die yMax]} {incr y $pitch} {
            foreach strap [straps $net] {
                lassign $strap x1 y1 x2 y2
                set centre [expr {($x1 + $x2) / 2}]
                set bottom [expr {max($y1, $y - $half)}]
                set top [expr {min($y2, $y + $half)}]
                if {abs($centre - $x) <= $half && $bottom < $top} {
                    lappend found [list $x1 $bottom $x2 $top]
                }
            }
        }
    }
    return $found
}

# ------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------

# The solver feeds a net at its block pins. The pins are turned into plain
# wires once, and each case gives the net one pin made of its feed points.
proc pins_to_wires {net} {
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
}

# The solver's segment file lists every node it kept and the current of
# every segment. A feed that holds no M7 node feeds nothing, and the
# current that leaves the feeds must be the load's, so either fails the
# run. Every segment with one node inside a feed and one outside counts.
proc feed_check {sources stem load_amps} {
    global um balance_tolerance
    set columns [dict create]
    set handle [open $stem.current.csv r]
    gets $handle
    while {[gets $handle line] >= 0} {
        foreach {layer x y} [lrange [split $line ,] 0 5] {
            if {$layer eq "M7"} {
                dict lappend columns [expr {round($x * $um)}] [expr {round($y * $um)}]
            }
        }
    }
    close $handle

    set fed [dict create]
    set unmapped 0
    foreach source $sources {
        lassign $source x1 y1 x2 y2
        set inside 0
        dict for {x ys} $columns {
            if {$x < $x1 || $x > $x2} {
                continue
            }
            foreach y $ys {
                if {$y >= $y1 && $y <= $y2} {
                    dict set fed $x,$y 1
                    set inside 1
                }
            }
        }
        if {!$inside} {
            incr unmapped
        }
    }
    if {$unmapped} {
        puts "ir_record: ERROR: $unmapped of [llength $sources] feeds hold no solver node ($stem)"
        exit 2
    }

    set feed_amps 0.0
    set handle [open $stem.current.csv r]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
        set in0 [expr {$layer0 eq "M7" && [dict exists $fed [expr {round($x0 * $um)}],[expr {round($y0 * $um)}]]}]
        set in1 [expr {$layer1 eq "M7" && [dict exists $fed [expr {round($x1 * $um)}],[expr {round($y1 * $um)}]]}]
        if {$in0 != $in1} {
            set feed_amps [expr {$feed_amps + $amps}]
        }
    }
    close $handle
    if {abs($feed_amps - $load_amps) > $balance_tolerance * $load_amps} {
        puts [format "ir_record: ERROR: the feeds carry %.1f mA, the loads draw %.1f mA (%s)" \
            [expr {$feed_amps * 1e3}] [expr {$load_amps * 1e3}] $stem]
        exit 2
    }
    return $feed_amps
}

# One solve of one rail. It returns the feed current, the worst drop and
# the instance that sees it, with a load named after its SRAM.
proc solve {net sources stem volts load_amps} {
    global tech load_owner
    set_pdnsim_net_voltage -net VDD -voltage $volts
    set_pdnsim_net_voltage -net VSS -voltage 0.0
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $net ir_feed]
    }
    set pin [odb::dbBPin_create $port]
    foreach source $sources {
        odb::dbBox_create $pin [$tech findLayer M7] {*}$source
    }
    $pin setPlacementStatus FIRM
    psm::clear_solvers
    analyze_power_grid -net [$net getName] -voltage_file $stem.voltage.csv -enable_em -em_outfile $stem.current.csv
    odb::dbBPin_destroy $pin

    set feed_amps [feed_check $sources $stem $load_amps]

    set handle [open $stem.voltage.csv r]
    gets $handle
    set worst 0.0
    set where ""
    set pins 0
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        set value [string trim [lindex $fields end]]
        if {[llength $fields] != 6 || ![string is double -strict $value]} {
            puts "ir_record: ERROR: unreadable line in $stem.voltage.csv: $line"
            exit 2
        }
        incr pins
        set drop [expr {[$net getSigType] eq "POWER" ? $volts - $value : $value}]
        if {$drop > $worst} {
            set worst $drop
            lassign $fields instance terminal layer x y
            if {[dict exists $load_owner $instance]} {
                set instance [dict get $load_owner $instance]
            }
            set where [format "%s (%.1f, %.1f)" $instance $x $y]
        }
    }
    close $handle
    if {!$pins} {
        puts "ir_record: ERROR: no pin voltages in $stem.voltage.csv"
        exit 2
    }
    return [list $feed_amps $worst $where]
}

# Cases: pins, load, corner, feed and file stem. The first is judged.
set cases [list \
    [list unbridged signoff $judged_corner $signed_off ${signed_off}] \
    [list unbridged signoff SS $signed_off ${signed_off}_ss] \
    [list unbridged spec $judged_corner $signed_off ${signed_off}_spec] \
    [list unbridged signoff $judged_corner $other_feed ${other_feed}] \
    [list bridged signoff $judged_corner $signed_off ${signed_off}_bridged]]

set results [dict create]
set feeds [dict create]
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    if {$net eq "NULL" || ![llength [straps $net]]} {
        puts "ir_record: ERROR: $rail has no M7 straps"
        exit 2
    }
    pins_to_wires $net
    foreach feed {ends bumps} {
        set sources [${feed}_sources $net]
        if {![llength $sources]} {
            puts "ir_record: ERROR: no $feed feed points on $rail"
            exit 2
        }
        dict set feeds $rail,$feed $sources
    }

    # The bridged case runs first, on the database as it was read.
    foreach case [lsort -index 0 $cases] {
        lassign $case pins load corner feed stem
        bridge $rail [expr {$pins eq "bridged"}]
        set_loads $load
        set volts [dict get $corners $corner]
        set load_amps [expr {[dict get $load_watts $load] * $load_scale / $volts}]
        dict set results $rail,$stem [solve $net [dict get $feeds $rail,$feed] $out_dir/${rail}_$stem $volts $load_amps]
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set load_text [dict create signoff "sign-off" spec "spec SRAM"]
set feed_text [dict create ends "M7 strap ends, north and south" bumps "bump pads, 50 um arrays"]

puts ""
puts "ir_record: $::env(ODB)"
puts "ir_record: instance power: $power_table, $rows instances"
puts [format "ir_record: sign-off power: %.2f mW in %s" $report_mw $power_report]
puts [format "ir_record: sign-off load: %.1f mW, cells %.1f mW, SRAM Liberty %.1f mW, SRAM specification %.1f mW (%s)" \
    $built_mw [expr {$cell_watts * 1e3}] [expr {$sram_liberty_watts * 1e3}] [expr {$sram_spec_watts * 1e3}] \
    [join [lmap {name value} $sram_mw {format "%s %s mW" $name $value}] ", "]]
puts [format "ir_record: spec SRAM load: %.1f mW, the cells and the specification's SRAM power alone" \
    [expr {[dict get $load_watts spec] * 1e3}]]
puts "ir_record: every load scaled by $load_scale; SS carries the TT load in watts"
puts [format "ir_record: unbridged SRAM pins: %d SRAMs drawn at %d VDD and %d VSS V4 landings, %d pin stripes without one" \
    [dict size $srams] [dict get $landing_total VDD] [dict get $landing_total VSS] $stripes_missed]
puts "ir_record: ohms per square or cut: [join $resistances {, }]"
puts ""
puts "Static IR drop per rail, each SRAM drawing its current at its own supply pins, which join only"
puts "through the grid (unbridged). The first line of each rail is judged against $limit_pct%:"
puts [format "%-6s %-10s %8s %-10s %-6s %6s %8s %9s %7s  %s" rail load load_mW corner feed points feed_mA drop_mV drop "worst at"]
foreach rail {VDD VSS} {
    foreach case $cases {
        lassign $case pins load corner feed stem
        if {$pins ne "unbridged"} {
            continue
        }
        set volts [dict get $corners $corner]
        lassign [dict get $results $rail,$stem] feed_amps drop where
        puts [format "%-6s %-10s %8.1f %-10s %-6s %6d %8.1f %9.2f %6.2f%%  %s" $rail [dict get $load_text $load] \
            [expr {[dict get $load_watts $load] * $load_scale * 1e3}] [format "%s %.2f V" $corner $volts] $feed \
            [llength [dict get $feeds $rail,$feed]] [expr {$feed_amps * 1e3}] [expr {$drop * 1e3}] \
            [expr {100.0 * $drop / $volts}] $where]
    }
}
puts ""
puts "Static IR drop per rail with each SRAM's supply pins joined in one node, as the sign-off solves it"
puts "(bridged, sign-off load, [dict get $corners $judged_corner] V), for comparison only:"
puts [format "%-6s %-32s %6s %8s %9s %7s" rail feed points feed_mA drop_mV drop]
foreach rail {VDD VSS} {
    set volts [dict get $corners $judged_corner]
    lassign [dict get $results $rail,${signed_off}_bridged] feed_amps drop where
    puts [format "%-6s %-32s %6d %8.1f %9.2f %6.2f%%" $rail [dict get $feed_text $signed_off] \
        [llength [dict get $feeds $rail,$signed_off]] [expr {$feed_amps * 1e3}] [expr {$drop * 1e3}] [expr {100.0 * $drop / $volts}]]
}
puts ""

set failed 0
set volts [dict get $corners $judged_corner]
foreach rail {VDD VSS} {
    set pct [expr {100.0 * [lindex [dict get $results $rail,$signed_off] 1] / $volts}]
    if {$pct > $limit_pct} {
        puts [format "ir_record: FAIL: %s drops %.2f%% at %s with %s feeds and unbridged SRAM pins, limit %s%%" \
            $rail $pct $judged_corner $signed_off $limit_pct]
        set failed 1
    }
}
if {$failed} {
    exit 1
}
puts "ir_record: PASS: both rails within $limit_pct% at $judged_corner with $signed_off feeds and unbridged SRAM pins"
