# ------------------------------------------------------------------
# model_case.tcl : Liberty model with the ring inputs' setup moved
# ------------------------------------------------------------------

# Usage: MODEL=in.lib OUT=out.lib tclsh model_case.tcl
# Adds 25 ps to every setup constraint of the ring_in_data pins, beyond
# the 2% (about 9 ps) that check_model.tcl allows there, so the copy
# must fail it.

set handle [open $::env(MODEL) r]
set lines [split [read $handle] "\n"]
close $handle

set pin ""
set role ""
set moved 0
set output {}
foreach line $lines {
    regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> role
    if {[string match {ring_in_data*} $pin] && $role eq "setup_rising"
        && [regexp {^(\s*values\s*\(\s*")([-0-9.]+)("\s*\)\s*;)\s*$} $line -> head value tail]} {
        set line [format "%s%.5f%s" $head [expr {$value + 25.0}] $tail]
        incr moved
    }
    lappend output $line
}
if {!$moved} {
    puts "model_case: ERROR: no ring_in_data setup constraint in $::env(MODEL)"
    exit 2
}

set handle [open $::env(OUT) w]
puts -nonewline $handle [join $output "\n"]
close $handle
puts "model_case: moved $moved setup values in $::env(OUT)"
