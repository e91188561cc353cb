# ------------------------------------------------------------------
# views.tcl : hand-off abstract, timing models and copies
# ------------------------------------------------------------------

# With VIEW_CORNER set, this session writes the Liberty model of that
# corner alone. Several corners in one session gave the fast view the
# slow clock-to-output, which hides hold at the top level. Without it,
# the session writes the abstract and copies the other views.
suppress_message STA 1212
if {[info exists ::env(VIEW_CORNER)]} {
    set analysis_corners [list $::env(VIEW_CORNER)]
}
source [file join [file dirname [info script]] setup.tcl]

# The views come from the hand-off copy in final/ (make handoff).
set stage final/tanaro_cls
set views_dir $run_dir/views
file mkdir $views_dir

load_stage $run_dir/$stage.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Liberty timing model
# ------------------------------------------------------------------

if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    read_spef $run_dir/$stage.spef

    # The model is written from a copy of the SDC without drivers,
    # because write_timing_model adds the clock port's driving cell to
    # every arc and the top level would read hold about 25 ps too good.
    set model_sdc_dir $views_dir/model_sdc_$corner
    file mkdir $model_sdc_dir
    foreach sdc [glob $::env(SDC_DIR)/*.sdc] {
        set handle [open $sdc r]
        set text [read $handle]
        close $handle
        regsub -all -line {^\s*set_driving_cell\M.*$} $text "" text
        set handle [open $model_sdc_dir/[file tail $sdc] w]
        puts -nonewline $handle $text
        close $handle
    }
    set ::clock_tree_built 1
    read_sdc $model_sdc_dir/tanaro_cls_func.sdc
    set_propagated_clock [all_clocks]

    write_timing_model \
        -library_name tanaro_cls_$corner \
        -cell_name tanaro_cls \
        $views_dir/tanaro_cls_$corner.lib
    puts "views: wrote $views_dir/tanaro_cls_$corner.lib"
    exit
}

# ------------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------------

# Tracks 0 to 3 of every 12 on M7, counted from the outline's lower
# left, belong to the chip. Each band runs from the left edge of track
# 0's wire to the right edge of track 3's, widened by the M7 spacing.
set m7 [[ord::get_db_tech] findLayer M7]
set grid [$block findTrackGrid $m7]
set tracks [lsort -integer [$grid getGridX]]
set half_width [expr {[$m7 getWidth] / 2}]
set spacing [$m7 getSpacing]
set bands {}
for {set index 0} {$index + 3 < [llength $tracks]} {incr index 12} {
    set low [expr {[lindex $tracks $index] - $half_width - $spacing}]
    set high [expr {[lindex $tracks [expr {$index + 3}]] + $half_width + $spacing}]
    lappend bands [list $low $high]
}

proc in_band {x_low x_high} {
    foreach band $::bands {
        lassign $band low high
        if {$x_low < $high && $x_high > $low} {
            return 1
        }
    }
    return 0
}

# The floorplan blocks the bands for routing with M7 obstructions. They
# are taken out of this session alone, so the abstract shows the
# reserved tracks free for the chip's own wires.
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [in_band [$box xMin] [$box xMax]]} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
puts "views: $removed reserved-band obstructions left out of the abstract"

# ------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------

# Below M7 the abstract blocks every layer that the block uses, as an
# abstract for placement should. On M7 it gives the block's own shapes
# alone, from a second abstract without bloat, so that the tracks
# between the straps stay visible.
proc read_text {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

proc obstruction_layers {text} {
    set layers {}
    set layer ""
    set inside 0
    foreach line [split $text "\n"] {
        if {[regexp {^  OBS\s*$} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^  END\s*$} $line]} {
            set inside 0
        } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            dict set layers $layer {}
        } elseif {$inside && $layer ne ""} {
            dict lappend layers $layer $line
        }
    }
    return $layers
}

set abstract $views_dir/tanaro_cls.lef
write_abstract_lef -bloat_occupied_layers $views_dir/abstract_blocked.lef
write_abstract_lef -bloat_factor 0 $views_dir/abstract_shapes.lef
set blocked_text [read_text $views_dir/abstract_blocked.lef]
set layers [obstruction_layers $blocked_text]
dict set layers M7 [dict get [obstruction_layers [read_text $views_dir/abstract_shapes.lef]] M7]
set obstructions "  OBS\n"
dict for {layer lines} $layers {
    append obstructions "    LAYER $layer ;\n" [join $lines "\n"] "\n"
}
append obstructions "  END\n"
if {![regsub {  OBS\n.*?\n  END\n} $blocked_text $obstructions merged]} {
    error "views: no obstruction section in the abstract"
}
set handle [open $abstract w]
puts -nonewline $handle $merged
close $handle
file delete $views_dir/abstract_blocked.lef $views_dir/abstract_shapes.lef

# Every M7 rectangle of the abstract, pin or obstruction, must keep the
# spacing to the reserved wires.
set handle [open $abstract r]
set layer ""
set blocked 0
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        continue
    }
    if {$layer eq "M7" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x_low y_low x_high y_high]} {
        set dbu [$block getDbUnitsPerMicron]
        if {[in_band [expr {round($x_low * $dbu)}] [expr {round($x_high * $dbu)}]]} {
            incr blocked
        }
    }
}
close $handle
if {$blocked} {
    error "views: $blocked M7 rectangles of the abstract cover reserved tracks"
}
puts "views: abstract keeps [llength $bands] reserved M7 bands free"

# ------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------

file copy -force $run_dir/$stage.gds $views_dir/tanaro_cls.gds
file copy -force $run_dir/$stage.v $views_dir/tanaro_cls.v
file copy -force $run_dir/$stage.spef $views_dir/tanaro_cls.spef
foreach sdc [glob $::env(SDC_DIR)/*.sdc] {
    file copy -force $sdc $views_dir/[file tail $sdc]
}
puts "views: hand-off views in $views_dir"
