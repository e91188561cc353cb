# ------------------------------------------------------------------
# track_use.tcl : M5 to M7 track use of the routed block
# ------------------------------------------------------------------

# Usage: ODB=routed.odb [DOC=track_use.rst RUN=name] openroad -exit -no_init track_use.tcl
# With DOC set, the tables are also written there as a generated
# document that names RUN. 'make -f signoff/checks.mk track-use-bad' runs
# it on a copy of the database with a signal wire on a reserved track,
# which must fail.

set layers          {M5 M6 M7}
set reserved_layer  M7
set reserved_period 12
set reserved_tracks {0 1 2 3}
set reserved_offset 0.016

if {![info exists ::env(ODB)] || ![file isfile $::env(ODB)]} {
    puts "track_use: ERROR: no database: set ODB to an existing .odb"
    exit 2
}
set doc [expr {[info exists ::env(DOC)] ? $::env(DOC) : ""}]
if {$doc ne "" && (![info exists ::env(RUN)] || $::env(RUN) eq "")} {
    puts "track_use: ERROR: DOC is set but RUN, the run that made the database, is not"
    exit 2
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set um [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# ------------------------------------------------------------------
# Track grids
# ------------------------------------------------------------------

# A track is used along a stretch where a minimum-width wire centred on it
# would come closer to a shape than the spacing that the shape's width
# needs. A strap 0.288 um wide thus takes five tracks and blocks the two
# beside them.
foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [set grid [$block findTrackGrid $layer]] eq "NULL"} {
        puts "track_use: ERROR: no track grid on $name"
        exit 2
    }
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set patterns [expr {$vertical ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
    if {$patterns != 1} {
        puts "track_use: ERROR: $name has $patterns track patterns in its routing direction"
        exit 2
    }
    lassign [expr {$vertical ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
    dict set info $name [dict create layer $layer vertical $vertical origin $origin count $count step $step \
        half [expr {[$layer getWidth] / 2}] \
        length [expr {$vertical ? [$die dy] : [$die dx]}]]
}

set reserved_info [dict get $info $reserved_layer]
set expected [expr {[$die xMin] + round($reserved_offset * $um)}]
if {[dict get $reserved_info origin] != $expected} {
    puts "track_use: ERROR: $reserved_layer track 0 is at [dict get $reserved_info origin], the reserved tracks count from $expected"
    exit 2
}

proc value_of {table args} {
    set keys [lrange $args 0 end-1]
    if {[dict exists $table {*}$keys]} {
        return [dict get $table {*}$keys]
    }
    return [lindex $args end]
}

proc is_reserved {name track} {
    expr {$name eq $::reserved_layer && ($track % $::reserved_period) in $::reserved_tracks}
}

# ------------------------------------------------------------------
# Shapes to tracks
# ------------------------------------------------------------------

set use [dict create]
set conflicts [dict create]
set examples {}

proc add_shape {category name x1 y1 x2 y2} {
    global info use conflicts examples um
    set layer_info [dict get $info $name]
    dict with layer_info {}
    if {$vertical} {
        lassign [list $x1 $x2 $y1 $y2] low high start end
    } else {
        lassign [list $y1 $y2 $x1 $x2] low high start end
    }
    if {$high <= $low || $end <= $start} {
        return
    }
    set width [expr {min($high - $low, $end - $start)}]
    set spacing [$layer getSpacing $width [expr {$end - $start}]]
    set reach [expr {$spacing + $half}]
    set first [expr {max(0, int(floor(double($low - $reach - $origin) / $step)) + 1)}]
    set last [expr {min($count - 1, int(ceil(double($high + $reach - $origin) / $step)) - 1)}]
    set taken {}
    for {set track $first} {$track <= $last} {incr track} {
        set centre [expr {$origin + $track * $step}]
        if {$centre - $half >= $high + $spacing || $centre + $half <= $low - $spacing} {
            continue
        }
        dict lappend use $name,$category,$track [list $start $end]
        if {[is_reserved $name $track]} {
            lappend taken $track
        }
    }
    if {[llength $taken]} {
        dict incr conflicts "$name $category"
        if {[llength $examples] < 20} {
            lappend examples [format "  %s %s on tracks %s: (%.3f %.3f) (%.3f %.3f)" $name $category [join $taken ,] \
                [expr {$x1 / $um}] [expr {$y1 / $um}] [expr {$x2 / $um}] [expr {$y2 / $um}]]
        }
    }
}

# Each shape as {layer x1 y1 x2 y2}. A via gives its metal on both layers.
proc rectangles {shape} {
    if {![$shape isVia]} {
        return [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    # A special wire's box names a block via by getBlockVia, a wire's
    # shape by getVia.
    set via [$shape getTechVia]
    if {$via eq "NULL" && [catch {set via [$shape getBlockVia]}]} {
        set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    set found {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend found [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $found
}

set routed_nets 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                foreach rectangle [rectangles $box] {
                    if {[dict exists $info [lindex $rectangle 0]]} {
                        add_shape power {*}$rectangle
                    }
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed_nets
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            foreach rectangle [rectangles [$path_shape cget -shape]] {
                if {[dict exists $info [lindex $rectangle 0]]} {
                    add_shape signal {*}$rectangle
                }
            }
        }
    }
}

if {!$routed_nets} {
    puts "track_use: ERROR: no net of $::env(ODB) has a routed wire"
    exit 2
}

# Pins count as block shapes on their layer too.
foreach port [$block getBTerms] {
    set category [expr {[$port getSigType] in {POWER GROUND} ? "power" : "signal"}]
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set name [[$box getTechLayer] getName]
            if {[dict exists $info $name]} {
                add_shape $category $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# ------------------------------------------------------------------
# Lengths in track units
# ------------------------------------------------------------------

proc covered {intervals} {
    set total 0
    set reach ""
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval start end
        if {$reach eq "" || $start > $reach} {
            if {$reach ne ""} {
                incr total [expr {$reach - $from}]
            }
            set from $start
            set reach $end
        } elseif {$end > $reach} {
            set reach $end
        }
    }
    if {$reach ne ""} {
        incr total [expr {$reach - $from}]
    }
    return $total
}

set sums [dict create]
set period_sums [dict create]
foreach name $layers {
    set layer_info [dict get $info $name]
    set length [dict get $layer_info length]
    for {set track 0} {$track < [dict get $layer_info count]} {incr track} {
        set all {}
        foreach category {power signal} {
            if {[dict exists $use $name,$category,$track]} {
                set intervals [dict get $use $name,$category,$track]
                set part [expr {double([covered $intervals]) / $length}]
                dict set sums $name $category [expr {[value_of $sums $name $category 0.0] + $part}]
                lappend all {*}$intervals
                if {$name eq $reserved_layer} {
                    set key [expr {$track % $reserved_period}],$category
                    dict set period_sums $key [expr {[value_of $period_sums $key 0.0] + $part}]
                }
            }
        }
        if {[is_reserved $name $track]} {
            set all [list [list 0 $length]]
            dict set sums $name reservation [expr {[value_of $sums $name reservation 0.0] + 1.0}]
        }
        dict set sums $name used [expr {[value_of $sums $name used 0.0] + double([covered $all]) / $length}]
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set layer_rows {}
foreach name $layers {
    set layer_info [dict get $info $name]
    set count [dict get $layer_info count]
    set row [list $name [expr {[dict get $layer_info vertical] ? "V" : "H"}] $count]
    foreach category {power reservation signal} {
        set value [value_of $sums $name $category 0.0]
        lappend row $value [expr {100.0 * $value / $count}]
    }
    set free [expr {$count - [value_of $sums $name used 0.0]}]
    lappend row $free [expr {100.0 * $free / $count}]
    lappend layer_rows $row
}

set periods [expr {double([dict get $reserved_info count]) / $reserved_period}]
set position_rows {}
for {set position 0} {$position < $reserved_period} {incr position} {
    lappend position_rows [list $position \
        [expr {100.0 * [value_of $period_sums $position,power 0.0] / $periods}] \
        [expr {100.0 * [value_of $period_sums $position,signal 0.0] / $periods}] \
        [expr {$position in $reserved_tracks ? "yes" : ""}]]
}

set verdict_lines {}
dict for {key count} $conflicts {
    lappend verdict_lines "$count $key shapes on reserved $reserved_layer tracks"
}

puts "track_use: $::env(ODB)"
puts "Track use in tracks and in percent of the layer's tracks, each track weighted by the share of its length used."
puts [format "%-6s %-4s %7s   %9s %6s   %11s %6s   %9s %6s   %9s %6s" \
    layer dir tracks power % reservation % signal % free %]
foreach row $layer_rows {
    puts [format "%-6s %-4s %7d   %9.1f %5.1f%%   %11.1f %5.1f%%   %9.1f %5.1f%%   %9.1f %5.1f%%" {*}$row]
}
puts ""
puts [format "%s use by track position in its %d-track period, mean over %.1f periods" $reserved_layer $reserved_period $periods]
puts [format "%-8s %7s %7s %9s" position power signal reserved]
foreach row $position_rows {
    puts [format "%-8d %6.1f%% %6.1f%% %9s" {*}$row]
}

# ------------------------------------------------------------------
# Generated document
# ------------------------------------------------------------------

proc rst_table {headers rows} {
    set widths {}
    foreach header $headers {
        lappend widths [string length $header]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $headers] [list RULE] $rows] {
        if {$row eq "RULE"} {
            lappend lines $rule
            continue
        }
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-${width}s" $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    return [join $lines "\n"]
}

proc wrap {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 72} {
            lappend lines $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    lappend lines $line
    return [join $lines "\n"]
}

if {$doc ne ""} {
    set source [file join [file tail [file dirname $::env(ODB)]] [file tail $::env(ODB)]]
    set run $::env(RUN)
    set rows {}
    foreach row $layer_rows {
        lassign $row name direction count power power_pct reservation reservation_pct signal signal_pct free free_pct
        lappend rows [list $name [expr {$direction eq "V" ? "vertical" : "horizontal"}] $count \
            [format "%.1f (%.1f%%)" $power $power_pct] [format "%.1f (%.1f%%)" $reservation $reservation_pct] \
            [format "%.1f (%.1f%%)" $signal $signal_pct] [format "%.1f (%.1f%%)" $free $free_pct]]
    }
    set positions {}
    foreach row $position_rows {
        lassign $row position power signal reserved
        lappend positions [list $position [format "%.1f%%" $power] [format "%.1f%%" $signal] \
            [expr {$reserved eq "yes" ? "reserved" : ""}]]
    }
    set rule ".. [string repeat - 66]"
    set text [join [list \
        $rule \
        ".. track_use.rst : Tanaro-CLS track use on M5 to M7" \
        $rule \
        ".. Generated by signoff/scripts/track_use.tcl from $source of run $run;" \
        ".. do not edit. 'make -f signoff/checks.mk track-use-doc' writes it." \
        "" \
        "=================================" \
        "Tanaro-CLS Track Use on M5 to M7" \
        "=================================" \
        "" \
        [wrap "The tables give the use of the M5 to M7 routing tracks in the\
            routed database $source of run $run. A track is taken along a stretch\
            where a minimum-width wire centred on it would come closer to a shape\
            than the spacing that the shape's width needs, and each track is\
            weighted by the share of its length that is taken. Power is the supply\
            straps and pins, and signal is every routed net and signal pin. The\
            reservation is M7 tracks [lindex $reserved_tracks 0] to [lindex $reserved_tracks end]\
            of every $reserved_period, counted from the die's lower-left corner, which\
            are kept for top-level routing over their full length."] \
        "" \
        "1. Use per layer" \
        "================" \
        "" \
        "The following table gives the use of each layer in tracks, and in" \
        "percent of the layer's tracks." \
        "" \
        [rst_table {Layer Direction Tracks Power Reservation Signal Free} $rows] \
        "" \
        "2. M7 by track position" \
        "=======================" \
        "" \
        [wrap [format "The following table gives the use of each position in the %d-track\
            period of M7, as the mean over its %.1f periods." $reserved_period $periods]] \
        "" \
        [rst_table {Position Power Signal Reservation} $positions] \
        "" \
        "3. Reserved tracks" \
        "==================" \
        "" \
        [wrap [expr {[llength $verdict_lines] ? \
            "The database holds [join $verdict_lines {, and }]." : \
            "No power or signal shape of the database lies on a reserved M7 track."}]] \
        ""] "\n"]
    set handle [open $doc w]
    puts -nonewline $handle $text
    close $handle
    puts "track_use: wrote $doc"
}

puts ""
if {[dict size $conflicts]} {
    foreach line $verdict_lines {
        puts "track_use: $line"
    }
    foreach line $examples {
        puts $line
    }
    puts "track_use: FAIL"
    exit 1
}
puts "track_use: PASS: no power or signal shape on reserved $reserved_layer tracks"
