# ------------------------------------------------------------------
# check_abstract.tcl : LEF abstract against the routed database
# ------------------------------------------------------------------

# Usage: ODB=final.odb LEF=tanaro_cls.lef openroad -exit -no_init check_abstract.tcl
# Every pin of the database must be in the abstract with the same
# direction and the same rectangles on the same layers, and no other
# pin may be there. M1 to M6 must be blocked over the whole outline,
# and no M7 rectangle, pin or obstruction, may come within the M7
# spacing of a reserved track's wire (tracks 0 to 3 of every 12,
# counted from the outline's lower left). 'make -f signoff/checks.mk
# check-abstract-bad' reads an abstract with a pin moved and an
# obstruction on a reserved track, which must fail.

set worst_listed 10

proc fail {message} {
    puts "check_abstract: ERROR: $message"
    exit 2
}

foreach name {ODB LEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    if {![file isfile $::env($name)]} {
        fail "$name $::env($name) not found"
    }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

# Rectangles are kept in database units, as "LAYER x_low y_low x_high
# y_high", so that they compare exactly.
proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

set handle [open $::env(LEF) r]
set lines [split [read $handle] "\n"]
close $handle

set macro ""
set size ""
set lef_pins {}
set lef_directions {}
set obstructions {}
set pin_rectangles {}
set section ""
set layer ""
set number 0
foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
        continue
    }
    if {$macro eq ""} {
        continue
    }
    if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        set size [list [to_dbu $width] [to_dbu $height]]
    } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
        set section pin
        set layer ""
        dict set lef_pins $pin {}
    } elseif {$section eq "pin" && [regexp {^END\s+(\S+)} $line -> name] && $name eq $pin} {
        set section ""
    } elseif {$section eq "pin" && [regexp {^DIRECTION\s+(\S+)\s*;} $line -> direction]} {
        dict set lef_directions $pin $direction
    } elseif {$line eq "OBS"} {
        set section obs
        set layer ""
    } elseif {$section eq "obs" && $line eq "END"} {
        set section ""
    } elseif {$section ne "" && [regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$section ne "" && [regexp {^RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x_low y_low x_high y_high]} {
        if {$layer eq ""} {
            fail "$::env(LEF) line $number: RECT before any LAYER"
        }
        set rectangle [list $layer [to_dbu $x_low] [to_dbu $y_low] [to_dbu $x_high] [to_dbu $y_high]]
        if {$section eq "pin"} {
            dict lappend lef_pins $pin $rectangle
            lappend pin_rectangles $rectangle
        } else {
            lappend obstructions $rectangle
        }
    } elseif {$section ne "" && ![regexp {^(USE|SHAPE|PORT|END|CLASS)\M} $line]} {
        fail "$::env(LEF) line $number not understood: $line"
    }
}
if {$macro eq ""} {
    fail "$::env(LEF) holds no MACRO"
}
if {$macro ne [$block getName]} {
    fail "$::env(LEF) describes $macro, the database [$block getName]"
}
puts "check_abstract: $::env(LEF): [dict size $lef_pins] pins, [llength $obstructions] obstruction rectangles"

set failures 0
proc report_failure {message} {
    incr ::failures
    if {$::failures <= $::worst_listed} {
        puts "check_abstract: FAIL $message"
    }
}

# ------------------------------------------------------------------
# Outline and pins
# ------------------------------------------------------------------

set outline [list [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]]
if {$size ne $outline} {
    report_failure "abstract size $size, database outline $outline (database units)"
}

set db_directions {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT}
set compared 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $lef_pins $name]} {
        report_failure "pin $name is not in the abstract"
        continue
    }
    set expected {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend expected [list [[$box getTechLayer] getName] \
                [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
    }
    set expected [lsort -unique $expected]
    set found [lsort -unique [dict get $lef_pins $name]]
    if {$expected ne $found} {
        set missing {}
        foreach shape $expected {
            if {$shape ni $found} {
                lappend missing $shape
            }
        }
        set extra {}
        foreach shape $found {
            if {$shape ni $expected} {
                lappend extra $shape
            }
        }
        report_failure "pin $name: [llength $missing] database rectangles missing ([lrange $missing 0 1]), [llength $extra] others ([lrange $extra 0 1])"
    }
    set direction [dict get $db_directions [$bterm getIoType]]
    if {![dict exists $lef_directions $name] || [dict get $lef_directions $name] ne $direction} {
        report_failure "pin $name: direction [expr {[dict exists $lef_directions $name] ? [dict get $lef_directions $name] : "none"}] in the abstract, $direction in the database"
    }
    dict unset lef_pins $name
    incr compared
}
foreach name [dict keys $lef_pins] {
    report_failure "pin $name of the abstract is not in the database"
}
puts "check_abstract: $compared database pins compared by name, direction, layer and rectangle"

# ------------------------------------------------------------------
# Blockages below M7
# ------------------------------------------------------------------

set covered_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getName] eq "M7"} {
        continue
    }
    set name [$layer getName]
    set whole [list $name 0 0 {*}$outline]
    if {$whole ni $obstructions} {
        report_failure "$name is not blocked over the whole outline"
    } else {
        lappend covered_layers $name
    }
}
puts "check_abstract: blocked over the whole outline: $covered_layers"

# ------------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------------

set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL" || $grid eq ""} {
    fail "the database has no M7 track grid"
}
set tracks [lsort -integer [lmap x [$grid getGridX] { expr {$x - [$die xMin]} }]]
set reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set bands {}
for {set index 0} {$index + 3 < [llength $tracks]} {incr index 12} {
    lappend bands [list [expr {[lindex $tracks $index] - $reach}] [expr {[lindex $tracks [expr {$index + 3}]] + $reach}]]
}

set m7_rectangles {}
foreach shape [concat $obstructions $pin_rectangles] {
    if {[lindex $shape 0] eq "M7"} {
        lappend m7_rectangles $shape
    }
}
foreach shape $m7_rectangles {
    lassign $shape layer x_low y_low x_high y_high
    foreach band $bands {
        lassign $band low high
        if {$x_low < $high && $x_high > $low} {
            report_failure "M7 rectangle $x_low $y_low $x_high $y_high reaches the reserved band $low to $high"
            break
        }
    }
}
puts "check_abstract: [llength $bands] reserved M7 bands, [llength $m7_rectangles] M7 rectangles of pins and obstructions checked"

if {$failures} {
    puts "check_abstract: FAIL $failures differences or reserved-track hits (first $worst_listed listed)"
    exit 1
}
puts "check_abstract: pass"
