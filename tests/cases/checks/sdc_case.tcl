# ------------------------------------------------------------------
# sdc_case.tcl : hand-off SDC with one port budget moved
# ------------------------------------------------------------------

# Usage: SDC=in.sdc OUT=out.sdc tclsh sdc_case.tcl
# Adds 10 ps to the first resolved setup budget of an input group, so
# that group's setup slack moves by 10 ps and the copy must fail
# check_sdc.tcl against the committed SDC.

set handle [open $::env(SDC) r]
set text [read $handle]
close $handle

set pattern {(?n)^(set_input_delay -clock \S+ -max )([-0-9.]+)(.*)$}
if {![regexp $pattern $text line head delay tail]} {
    puts "sdc_case: ERROR: no resolved input budget in $::env(SDC)"
    exit 2
}
set moved [format "%s%.2f%s" $head [expr {$delay + 10.0}] $tail]
set text [string map [list $line $moved] $text]

set handle [open $::env(OUT) w]
puts -nonewline $handle $text
close $handle
puts "sdc_case: $moved"
