# ------------------------------------------------------------------
# check_model.tcl : Liberty model against the block's port timing
# ------------------------------------------------------------------

# Usage, one mode at one corner (SS, TT or FF), block first:
#   SOURCE=block ODB=final.odb SPEF=final.spef SDC=handoff.sdc SEQ_LIB_DIR=platform7/lib \
#       CORNER=SS TABLE=block.tsv openroad -exit -no_init check_model.tcl
#   SOURCE=model MODEL=model.lib REFERENCE=block.tsv CORNER=SS TABLE=model.tsv \
#       sta -exit -no_init check_model.tcl
# Both sessions time every port with zero port delays, no uncertainty
# and no input driver, which is how the model was written. For each
# port the block gives setup and hold at an input and the longest clock
# to output, and the model must agree within 2% or 2 ps, whichever is
# larger. The shortest clock to output is listed but not judged: the
# model has one delay table for each arc, and write_timing_model fills
# it from the longest path. The block session also fails when a port
# path starts or ends at an SRAM. 'make -f signoff/checks.mk
# check-model-bad' takes the scan flip-flops for SRAMs and reads a model
# with one group's arcs moved, and each must fail.

if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
}
set tolerance_ps  2.0
set tolerance_pct 2.0
set groups {
    key    {key_valid key_data* key_ready}
    result {res_ready res_valid res_data*}
    ring   {ring_in_valid ring_in_sof ring_in_data* ring_out_valid ring_out_sof ring_out_data*}
    scan   {scan_in* scan_out*}
}
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sram_libs {fakeram_256x64 fakeram7_64x256}

proc fail {message} {
    puts "check_model: ERROR: $message"
    exit 2
}

proc read_text {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : ""}]
set needed [dict get {block {ODB SPEF SDC SEQ_LIB_DIR CORNER TABLE} model {MODEL REFERENCE CORNER TABLE}} $source]
foreach name $needed {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {ODB SPEF SDC MODEL REFERENCE} {
    if {$name in $needed && ![file isfile $::env($name)]} {
        fail "$name $::env($name) not found"
    }
}
set corner [string toupper $::env(CORNER)]
if {$corner ni {SS TT FF}} {
    fail "corner $corner is not SS, TT or FF"
}
set scratch [file join [file dirname $::env(TABLE)] check_model_[pid]]
file mkdir $scratch

# ------------------------------------------------------------------
# Block: layout, parasitics and the hand-off SDC
# ------------------------------------------------------------------

# The SRAMs have a typical view only, so it stands in at every corner.
# The sequential views are the stack script's copies, whose clock gates
# pass the clock with SE at 1, as the flow and the sign-off read them.
if {$source eq "block"} {
    foreach flavor {LVT RVT SLVT} {
        foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            set lib_dir [expr {$group eq "SEQ" ? $::env(SEQ_LIB_DIR) : $kit_lib}]
            set file [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${stamp}.lib*]
            if {[llength $file] != 1} {
                fail "no single $group $flavor $corner Liberty in $lib_dir"
            }
            read_liberty [lindex $file 0]
        }
    }
    foreach sram $sram_libs {
        read_liberty $kit_lib/$sram.lib
    }
    set_cmd_units -time ps -capacitance fF
    read_db $::env(ODB)
    read_spef $::env(SPEF)

    set text [read_text $::env(SDC)]
    if {![regsub -all -line {^\s*set_driving_cell\M.*$} $text "" text]} {
        fail "$::env(SDC) sets no driving cell; is it the hand-off SDC?"
    }
    write_text $scratch/block.sdc $text
    set ::clock_tree_built 1
    read_sdc $scratch/block.sdc
    set_propagated_clock [all_clocks]

    # A load set by the SDC after the parasitics is timed wrongly until
    # they are read again.
    read_spef $::env(SPEF)
}

# ------------------------------------------------------------------
# Model: one instance in a wrapper with the block's own ports
# ------------------------------------------------------------------

if {$source eq "model"} {
    set reference [read_text $::env(REFERENCE)]
    set model_text [read_text $::env(MODEL)]
    if {![regexp {library\s*\(\s*"?(\w+)"?\s*\)} $model_text -> library]
        || ![regexp {cell\s*\(\s*"?tanaro_cls"?\s*\)} $model_text]} {
        fail "$::env(MODEL) holds no library with the cell tanaro_cls"
    }
    read_liberty $::env(MODEL)
    set_cmd_units -time ps -capacitance fF

    set widths {}
    foreach {all type from to} [regexp -all -inline {type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?bit_from\s*:\s*(\d+)\s*;\s*bit_to\s*:\s*(\d+)} $model_text] {
        dict set widths $type [list $from $to]
    }
    set port_names {}
    set declarations {}
    set connections {}
    foreach {all name direction} [regexp -all -inline {bus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*\w+\s*;\s*direction\s*:\s*(\w+)} $model_text] {
        lassign [dict get $widths $name] from to
        lappend port_names $name
        lappend declarations "  $direction \[$from:$to\] $name;"
        lappend connections ".$name\($name\)"
    }
    foreach {all name direction} [regexp -all -inline {\n    pin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)} $model_text] {
        if {$name in {VDD VSS}} {
            continue
        }
        lappend port_names $name
        lappend declarations "  $direction $name;"
        lappend connections ".$name\($name\)"
    }
    write_text $scratch/wrapper.v [join [list \
        "module tanaro_cls_model ([join $port_names {, }]);" \
        {*}$declarations \
        "  tanaro_cls u_block ([join $connections {, }]);" \
        "endmodule" ""] "\n"]
    read_verilog $scratch/wrapper.v
    link_design tanaro_cls_model

    foreach line [split $reference "\n"] {
        set fields [split $line "\t"]
        switch [lindex $fields 0] {
            clock {
                lassign $fields - clock period port
                create_clock -name $clock -period $period [get_ports $port]
            }
            load {
                lassign $fields - port load
                set_load $load [get_ports $port]
            }
        }
    }
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Port clocks and zero budgets
# ------------------------------------------------------------------

# Each port keeps the clock that the hand-off SDC gives it, and the
# model session takes the clocks from the block's table. The budgets,
# uncertainty and drivers are the chip's, so they are left out on both
# sides.
proc worst_path {side args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

set port_rows {}
foreach {group patterns} $groups {
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        lappend port_rows [list $group $name $direction]
    }
}

set port_clocks {}
if {$source eq "block"} {
    sta::find_timing 1
    foreach row $port_rows {
        lassign $row group name direction
        if {$direction eq "input"} {
            set path [worst_path max -from [get_ports $name]]
            set clock [expr {$path eq "" ? "" : [get_property $path startpoint_clock]}]
        } else {
            set path [worst_path max -to [get_ports $name]]
            set clock [expr {$path eq "" ? "" : [get_property $path endpoint_clock]}]
        }
        dict set port_clocks $name [expr {$clock eq "" ? "" : [get_full_name $clock]}]
    }
} else {
    foreach line [split $reference "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "port"} {
            dict set port_clocks [lindex $fields 2] [lindex $fields 4]
        }
    }
}

set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach row $port_rows {
    lassign $row group name direction
    set clock [dict get $port_clocks $name]
    if {$clock eq ""} {
        continue
    }
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $name]
    } else {
        set_output_delay 0 -clock $clock [get_ports $name]
    }
}
sta::find_timing 1

# ------------------------------------------------------------------
# Port timing
# ------------------------------------------------------------------

# Setup and longest clock to output are the period less the slack, hold
# is the hold slack negated, and shortest clock to output is the hold
# slack itself. A port without a path in this mode gives "-".
proc figure {path kind period} {
    if {$path eq ""} {
        return "-"
    }
    set slack [get_property $path slack]
    return [format %.2f [dict get [list setup [expr {$period - $slack}] hold [expr {-$slack}] \
        late [expr {$period - $slack}] early $slack] $kind]]
}

set table {}
foreach row $port_rows {
    lassign $row group name direction
    set clock [dict get $port_clocks $name]
    set period [expr {$clock eq "" ? 0 : [get_property [get_clocks $clock] period]}]
    if {$direction eq "input"} {
        set first  [figure [worst_path max -from [get_ports $name]] setup $period]
        set second [figure [worst_path min -from [get_ports $name]] hold $period]
    } else {
        set first  [figure [worst_path max -to [get_ports $name]] late $period]
        set second [figure [worst_path min -to [get_ports $name]] early $period]
    }
    lappend table [join [list port $group $name $direction $clock $first $second] "\t"]
}

if {$source eq "block"} {
    foreach clock [all_clocks] {
        set port [get_full_name [lindex [get_property $clock sources] 0]]
        lappend table [join [list clock [get_full_name $clock] [get_property $clock period] $port] "\t"]
    }
    foreach port [all_outputs] {
        lappend table [join [list load [get_full_name $port] [format %.4f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]] "\t"]
    }
}

# ------------------------------------------------------------------
# Port paths through the SRAMs
# ------------------------------------------------------------------

# The SRAM views are typical only, so no port figure may rest on them.
# A path from an input ends at an SRAM's pins and one to an output
# starts at its clock. SRAM_MASTERS names other masters for the bad case.
set sram_paths {}
if {$source eq "block"} {
    set sram_masters [expr {[info exists ::env(SRAM_MASTERS)] ? $::env(SRAM_MASTERS) : $sram_libs}]
    set sram_cells {}
    foreach master $sram_masters {
        lappend sram_cells {*}[get_cells -hierarchical -filter "ref_name =~ $master" *]
    }
    if {![llength $sram_cells]} {
        fail "no instance of $sram_masters"
    }
    foreach {side from to} [list inputs [all_inputs] $sram_cells outputs $sram_cells [all_outputs]] {
        set ends {}
        foreach delay {max min} {
            foreach path [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 100000] {
                dict set ends [get_full_name [get_property $path endpoint]] 1
            }
        }
        dict set sram_paths $side [dict size $ends]
        lappend table [join [list sram $side [dict size $ends]] "\t"]
    }
}
write_text $::env(TABLE) "[join $table \n]\n"
file delete -force $scratch
puts "check_model: $source at $corner, [llength $port_rows] ports timed, table $::env(TABLE)"
if {$source eq "block"} {
    puts [format "check_model: port paths through %d instances of %s: %d SRAM pins reached from an input, %d outputs reached from an SRAM" \
        [llength $sram_cells] [join $sram_masters {, }] [dict get $sram_paths inputs] [dict get $sram_paths outputs]]
    if {[dict get $sram_paths inputs] || [dict get $sram_paths outputs]} {
        puts "check_model: FAIL port paths pass through an SRAM, so the model's port arcs rest on its typical view"
        exit 1
    }
    exit 0
}

# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

set block_figures {}
foreach line [split $reference "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "port"} {
        dict set block_figures [lindex $fields 2] [lrange $fields 5 6]
    }
}

set failures 0
set summary {}
foreach line $table {
    lassign [split $line "\t"] - group name direction clock first second
    set kinds [expr {$direction eq "input" ? {setup hold} : {late early}}]
    foreach kind $kinds model_value [list $first $second] block_value [dict get $block_figures $name] {
        set key "$group $kind"
        if {$block_value eq "-" && $model_value eq "-"} {
            continue
        }
        if {$block_value eq "-" || $model_value eq "-"} {
            puts "check_model: FAIL $name $kind: block $block_value, model $model_value"
            incr failures
            continue
        }
        set difference [expr {$model_value - $block_value}]
        set allowed [expr {max($tolerance_ps, abs($block_value) * $tolerance_pct / 100.0)}]
        if {$kind eq "early"} {
            set allowed Inf
        }
        if {abs($difference) > $allowed} {
            puts [format "check_model: FAIL %s %s: block %.2f ps, model %.2f ps, off by %.2f (allowed %.2f)" \
                $name $kind $block_value $model_value $difference $allowed]
            incr failures
        }
        if {![dict exists $summary $key]} {
            dict set summary $key [list 0 {} {} 0.0 0]
        }
        lassign [dict get $summary $key] count block_worst model_worst largest missed
        set worse [expr {$kind in {setup hold late} ? "max" : "min"}]
        set block_worst [expr {$block_worst eq "" ? $block_value : [tcl::mathfunc::$worse $block_worst $block_value]}]
        set model_worst [expr {$model_worst eq "" ? $model_value : [tcl::mathfunc::$worse $model_worst $model_value]}]
        set largest [expr {abs($difference) > abs($largest) ? $difference : $largest}]
        dict set summary $key [list [incr count] $block_worst $model_worst $largest \
            [expr {$missed + (abs($difference) > $allowed)}]]
    }
}

set names {setup "setup" hold "hold" late "clock to output, longest" early "clock to output, shortest *"}
puts ""
puts "check_model: $::env(MODEL) against the block at $corner (ps)"
puts [format "  %-7s %-28s %6s %10s %10s %12s %7s" group figure ports block model "largest off" missed]
foreach {group patterns} $groups {
    set timed 0
    foreach kind {setup hold late early} {
        if {[dict exists $summary "$group $kind"]} {
            lassign [dict get $summary "$group $kind"] count block_worst model_worst largest missed
            puts [format "  %-7s %-28s %6d %10.2f %10.2f %12.2f %7d" $group [dict get $names $kind] $count $block_worst $model_worst $largest $missed]
            set timed 1
        }
    }
    if {!$timed} {
        puts [format "  %-7s %s" $group "no timed port in this mode"]
    }
}
puts "  * not judged: the model's one table for each arc holds the longest path"
if {![dict size $summary]} {
    puts "check_model: FAIL no port is timed"
    exit 1
}
if {$failures} {
    puts "check_model: FAIL $failures port figures differ by more than ${tolerance_pct}% or $tolerance_ps ps"
    exit 1
}
puts "check_model: pass, every port figure within ${tolerance_pct}% or $tolerance_ps ps"
