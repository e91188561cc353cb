# ------------------------------------------------------------------
# stack.tcl : derive the seven-metal platform from the kit
# ------------------------------------------------------------------

set kit_dir $::env(KIT_DIR)
set out_dir $::env(PLATFORM7_DIR)
file mkdir $out_dir

# Layers above M7 and everything that lands on them. Pad and V9 go too,
# because they only connect to M9.
set dropped_layers {V7 M8 V8 M9 V9 Pad}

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

proc uses_dropped {lines} {
    foreach line $lines {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name] && $name in $::dropped_layers} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------

set tech_in  $kit_dir/lef/asap7_tech_1x_201209.lef
set tech_out $out_dir/tech7.lef

set kept {}
set block {}
set block_name ""
set removed {}
foreach line [split [read_text $tech_in] "\n"] {
    if {$block_name eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
        set block_name $name
        set block_kind $kind
        set block [list $line]
        continue
    }
    if {$block_name ne ""} {
        lappend block $line
        if {[regexp "^END\\s+[string map {. \\.} $block_name]\\s*$" $line]} {
            set drop [expr {$block_name in $dropped_layers || ($block_kind ne "LAYER" && [uses_dropped $block])}]
            if {$drop} {
                lappend removed "$block_kind $block_name"
            } else {
                lappend kept {*}$block
            }
            set block_name ""
        }
        continue
    }
    lappend kept $line
}
if {$block_name ne ""} {
    error "stack: unterminated $block_kind $block_name in $tech_in"
}

set tech_text [join $kept "\n"]
foreach layer $dropped_layers {
    if {[regexp "\\m$layer\\M" $tech_text]} {
        error "stack: $layer still named in $tech_out"
    }
}
write_text $tech_out $tech_text
puts "stack: removed [llength $removed] blocks from the technology LEF: [join $removed {, }]"

# ------------------------------------------------------------------
# Macro and cell LEFs
# ------------------------------------------------------------------

# Macros and cells are read as shipped. Any geometry above M7 would make
# them unusable on this stack, so stop here if one is found.
set cell_lefs {}
foreach flavor {L R SL} {
    lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lefs [list $kit_dir/lef/fakeram_256x64.lef $kit_dir/lef/fakeram7_64x256.lef]

foreach lef [concat $cell_lefs $macro_lefs] {
    set hits [regexp -all -line "^\\s*LAYER\\s+([join $dropped_layers |])\\s*;" [read_text $lef]]
    if {$hits} {
        error "stack: $lef has $hits shapes on a removed layer"
    }
    puts "stack: [file tail $lef] has no geometry above M7"
}
write_text $out_dir/cells.lefs "[join $cell_lefs \n]\n"
write_text $out_dir/macros.lefs "[join $macro_lefs \n]\n"

# ------------------------------------------------------------------
# SRAM timing views
# ------------------------------------------------------------------

# The SRAMs ship one typical view. OpenSTA reads a library only once per
# session, so each corner gets its own copy under a corner-suffixed
# library name.
file mkdir $out_dir/lib
foreach macro {fakeram_256x64 fakeram7_64x256} {
    set text [read_text $kit_dir/lib/NLDM/$macro.lib]
    foreach corner {SS TT FF} {
        if {![regsub "^library\\($macro\\)" $text "library(${macro}_$corner)" copy]} {
            error "stack: no library header in $macro.lib"
        }
        write_text $out_dir/lib/${macro}_$corner.lib $copy
    }
}

# ------------------------------------------------------------------
# Clock-gate timing views
# ------------------------------------------------------------------

# Each ICG's falling CLK to GCLK timing arc carries the condition
# ENA + !ENA SE. With scan_en, and so SE, held at 1 in the shift mode,
# OpenSTA then passes no clock edge through the gate, and every flop
# behind a clock gate is unclocked there, so its shift hold is never
# repaired. The
# sequential views are copied without that condition, as the sign-off
# reads them. The functional mode is unchanged, since there SE is 0 and
# the arc is taken whenever ENA is high.
foreach vt {LVT RVT SLVT} {
    foreach corner {SS TT FF} {
        set found [glob -nocomplain $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
        if {[llength $found] != 1} {
            error "stack: no single SEQ $vt view at $corner"
        }
        set text [read_text [lindex $found 0]]
        set gates [regexp -all {cell\s*\(ICG\w+\)} $text]
        set dropped [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {$gates == 0 || $dropped != $gates} {
            error "stack: [file tail [lindex $found 0]] has $gates clock gates and $dropped gated arcs"
        }
        write_text $out_dir/lib/[file tail [lindex $found 0]] $text
        puts "stack: [file tail [lindex $found 0]], $dropped clock-gate arcs freed of SE"
    }
}

# ------------------------------------------------------------------
# Layer RC and routing tracks
# ------------------------------------------------------------------

set rc_lines {}
foreach line [split [read_text $kit_dir/setRC.tcl] "\n"] {
    if {[regexp {(-layer|-via)\s+(\S+)} $line -> option name] && $name in $dropped_layers} {
        continue
    }
    lappend rc_lines $line
}
write_text $out_dir/setRC.tcl [join $rc_lines "\n"]

set track_lines {}
foreach line [split [read_text $kit_dir/openRoad/make_tracks.tcl] "\n"] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> name] && $name in $dropped_layers} {
        continue
    }
    lappend track_lines $line
}
write_text $out_dir/make_tracks.tcl [join $track_lines "\n"]

# ------------------------------------------------------------------
# Extraction rules
# ------------------------------------------------------------------

# The rules number the kit's ten conductors (M1 to M9 and Pad). The derived
# set keeps M1 to M7, drops every table that couples to a layer above M7,
# and gives M7 the empty UNDER and DIAGUNDER tables that a top layer has.
set top_metal 7
set rules_out {}
set keep 1
foreach line [split [read_text $kit_dir/rcx_patterns.rules] "\n"] {
    if {[regexp {^LayerCount\s+\d+} $line]} {
        lappend rules_out "LayerCount $top_metal"
        continue
    }
    if {[regexp {^Metal\s+(\d+)\s+(\S+)(.*)$} $line -> metal kind rest]} {
        set under ""
        if {$kind in {UNDER DIAGUNDER}} {
            regexp {(\d+)} $rest -> under
        }
        regexp {UNDER\s+(\d+)} $rest -> under
        set above [expr {$under ne "" && $under > $top_metal}]
        if {$metal > $top_metal || $above} {
            set keep 0
            continue
        }
        if {$metal == $top_metal && [string trim $rest] eq "" && $kind in {UNDER DIAGUNDER}} {
            lappend rules_out $line "WIDTH Table 0 entries: " ""
            set keep 0
            continue
        }
        if {$metal == $top_metal && $kind eq "OVERUNDER"} {
            set keep 0
            continue
        }
        set keep 1
    }
    if {[regexp {^END DensityModel} $line]} {
        set keep 1
    }
    if {$keep} {
        lappend rules_out $line
    }
}
set rules_text [join $rules_out "\n"]
if {[regexp -line {^Metal\s+(8|9|10)\s} $rules_text]} {
    error "stack: extraction rules still hold a layer above M7"
}
write_text $out_dir/rcx_patterns7.rules $rules_text

# ------------------------------------------------------------------
# KLayout technology
# ------------------------------------------------------------------

set lyt [read_text $kit_dir/KLayout/asap7.lyt]
foreach layer $dropped_layers {
    regsub -all "'$layer\[.A-Z\]* : \[0-9\]+/\[0-9\]+';?" $lyt "" lyt
    regsub -all "\\s*<connection>\[^<\]*\\m$layer\\M\[^<\]*</connection>" $lyt "" lyt
    regsub -all "\\s*<symbols>$layer='\[^<\]*</symbols>" $lyt "" lyt
}
regsub -all {;\)} $lyt ")" lyt
regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>$out_dir</base-path>" lyt
regsub {<layer-properties_file>[^<]*</layer-properties_file>} $lyt \
    "<layer-properties_file>$kit_dir/KLayout/asap7.lyp</layer-properties_file>" lyt
regsub {<lef-files>[^<]*</lef-files>} $lyt "<lef-files>$tech_out</lef-files>" lyt
foreach layer $dropped_layers {
    if {[regexp "'$layer\[ .\]|\\m$layer,|,$layer<|<symbols>$layer=" $lyt]} {
        error "stack: $layer still mapped in the KLayout technology"
    }
}
write_text $out_dir/asap7_7m.lyt $lyt

# ------------------------------------------------------------------
# Read back
# ------------------------------------------------------------------

read_lef $tech_out
set routing {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
    }
}
if {[lindex $routing end] ne "M7"} {
    error "stack: top routing layer is [lindex $routing end], expected M7"
}
puts "stack: routing layers $routing"
puts "stack: platform written to $out_dir"
