# ------------------------------------------------------------------
# ir_record.tcl : static IR drop per rail, two feed cases
# ------------------------------------------------------------------

# Usage: ODB=final.odb POWER_TABLE=instances.tsv openroad -exit -no_init ir_record.tcl
# Optional: LIMITS, SIGNED_OFF (ends or bumps), LOAD_SCALE and OUT_DIR.
# 'make -f signoff/checks.mk ir-record-bad' runs it with every load
# doubled, which must fail.

set kit $::env(FLOW_HOME)/platforms/asap7

# Typical corner, as for the sign-off's power figure
set volts 0.70
set bump_pitch 50.0
set bump_pad 16.0
set bump_origin [dict create VDD {25.0 25.0} VSS {50.0 50.0}]
set end_feed_reach 1.0
set end_feed_length 0.7
set balance_tolerance 0.02

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set limits_file [setting LIMITS signoff/tanaro_cls.limits.toml]
set signed_off [setting SIGNED_OFF ends]
set load_scale [setting LOAD_SCALE 1.0]
set out_dir [setting OUT_DIR build/checks/ir]
foreach name {ODB POWER_TABLE} {
    if {[setting $name ""] eq "" || ![file isfile $::env($name)]} {
        puts "ir_record: ERROR: $name is not set or not found"
        exit 2
    }
}
if {![file isfile $limits_file] || $signed_off ni {ends bumps}} {
    puts "ir_record: ERROR: no limits file $limits_file, or SIGNED_OFF is not ends or bumps"
    exit 2
}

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

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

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

# The specification's SRAM power comes on top of each macro's own Liberty
# power, as in the sign-off's power figure.
set sram_count 0
set sram_watts 0.0
dict for {name inst} $by_name {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_mw $master]} {
        if {![dict exists $watts $name]} {
            puts "ir_record: ERROR: no power for SRAM $name"
            exit 2
        }
        set added [expr {[dict get $sram_mw $master] * 1e-3}]
        dict set watts $name [expr {[dict get $watts $name] + $added}]
        incr sram_count
        set sram_watts [expr {$sram_watts + $added}]
    }
}

set total_watts 0.0
dict for {name value} $watts {
    set value [expr {$value * $load_scale}]
    psm::set_inst_power [dict get $by_name $name] [sta::cmd_scene] $value
    set total_watts [expr {$total_watts + $value}]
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

proc solve {net sources stem} {
    global tech volts total_watts feed_currents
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

    dict set feed_currents $stem [feed_check $sources $stem [expr {$total_watts / $volts}]]

    set handle [open $stem.voltage.csv r]
    gets $handle
    set worst 0.0
    set pins 0
    while {[gets $handle line] >= 0} {
        set value [string trim [lindex [split $line ,] end]]
        if {![string is double -strict $value]} {
            puts "ir_record: ERROR: unreadable line in $stem.voltage.csv: $line"
            exit 2
        }
        incr pins
        set drop [expr {[$net getSigType] eq "POWER" ? $volts - $value : $value}]
        set worst [expr {max($worst, $drop)}]
    }
    close $handle
    if {!$pins} {
        puts "ir_record: ERROR: no pin voltages in $stem.voltage.csv"
        exit 2
    }
    return $worst
}

file mkdir $out_dir
set feed_currents [dict create]
set results [dict create]
set feeds [dict create]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength [straps $net]]} {
        puts "ir_record: ERROR: $name has no M7 straps"
        exit 2
    }
    pins_to_wires $net
    foreach case {ends bumps} {
        set sources [${case}_sources $net]
        if {![llength $sources]} {
            puts "ir_record: ERROR: no $case feed points on $name"
            exit 2
        }
        dict set feeds $name,$case [llength $sources]
        dict set results $name,$case [solve $net $sources $out_dir/${name}_$case]
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

puts ""
puts "ir_record: $::env(ODB), supply [format %.2f $volts] V"
puts "ir_record: instance power: $power_table, $rows instances"
puts [format "ir_record: SRAM power added: %d instances, %.1f mW (%s)" $sram_count [expr {$sram_watts * 1e3}] \
    [join [lmap {name value} $sram_mw {format "%s %s mW" $name $value}] ", "]]
puts [format "ir_record: total power: %.1f mW, every load scaled by %s" [expr {$total_watts * 1e3}] $load_scale]
puts "ir_record: ohms per square or cut: [join $resistances {, }]"
puts ""
puts "Static IR drop per rail for the two feed cases ($signed_off is the signed-off case):"
puts [format "%-6s %-32s %6s %8s %9s %7s" rail feed points feed_mA drop_mV drop]
foreach name {VDD VSS} {
    foreach case {ends bumps} label {"M7 strap ends, north and south" "bump pads, 50 um arrays"} {
        set drop [dict get $results $name,$case]
        puts [format "%-6s %-32s %6d %8.1f %9.2f %6.2f%%" $name $label [dict get $feeds $name,$case] \
            [expr {[dict get $feed_currents $out_dir/${name}_$case] * 1e3}] [expr {$drop * 1e3}] [expr {100.0 * $drop / $volts}]]
    }
}

set failed 0
foreach name {VDD VSS} {
    set pct [expr {100.0 * [dict get $results $name,$signed_off] / $volts}]
    if {$pct > $limit_pct} {
        puts [format "ir_record: FAIL: %s drops %.2f%% with %s feeds, limit %s%%" $name $pct $signed_off $limit_pct]
        set failed 1
    }
}
if {$failed} {
    exit 1
}
puts "ir_record: PASS: both rails within $limit_pct% with $signed_off feeds"
