# ------------------------------------------------------------------
# abstract_case.tcl : abstract with a pin moved and a track taken
# ------------------------------------------------------------------

# Usage: LEF=in.lef OUT=out.lef tclsh abstract_case.tcl
# Moves key_data[0] up by two M4 tracks (0.096 um) and adds an M7
# obstruction on reserved track 2, so the copy must fail
# check_abstract.tcl twice.

set handle [open $::env(LEF) r]
set text [read $handle]
close $handle

set pin {PIN key_data\[0\]\n.*?RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;}
if {![regexp -indices $pin $text span] || ![regexp $pin $text -> x_low y_low x_high y_high]} {
    puts "abstract_case: ERROR: no key_data\[0\] rectangle in $::env(LEF)"
    exit 2
}
set moved [format "RECT  %s %.3f %s %.3f ;" $x_low [expr {$y_low + 0.096}] $x_high [expr {$y_high + 0.096}]]
set block [string range $text {*}$span]
regsub {RECT\s+\S+\s+\S+\s+\S+\s+\S+\s*;} $block $moved block
set text [string replace $text {*}$span $block]

# Track 2 lies at 0.016 + 2 * 0.064 um, and its wire is 0.032 um wide.
if {![regsub {\n    LAYER M7 ;\n} $text "\n    LAYER M7 ;\n     RECT  0.128 10 0.16 12 ;\n" text]} {
    puts "abstract_case: ERROR: no M7 obstruction layer in $::env(LEF)"
    exit 2
}

set handle [open $::env(OUT) w]
puts -nonewline $handle $text
close $handle
puts "abstract_case: wrote $::env(OUT)"
