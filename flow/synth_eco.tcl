# Reference netlist of a metal-only change, for the equivalence check against the changed layout.
# It runs flow/synth.tcl with one difference: memories are not widened. With widening on, the
# small change to fdmd_csr made Yosys pair the six words of u_tile.ram_addr into three of 18 bits,
# so the address registers took other names than in the frozen netlist and no longer matched.
# The coarse steps below are those of Yosys's own synth script, with memory -nowiden.
set coarse {
synth -top $top -flatten -booth -run :coarse
yosys proc
yosys check
yosys flatten
yosys opt_expr
yosys opt_clean
yosys check
yosys opt -nodffe -nosdff
yosys fsm
yosys opt
yosys wreduce
yosys peepopt
yosys opt_clean
yosys booth
yosys alumacc
yosys share
yosys opt
yosys memory -nomap -nowiden
yosys opt_clean
}

set handle [open [file join [file dirname [info script]] synth.tcl]]
set script [read $handle]
close $handle
set generic "synth -top \$top -flatten -booth -run :fine\n"
if {[string first $generic $script] < 0} {
  error "synth_eco: flow/synth.tcl no longer has the line '[string trim $generic]'"
}
eval [string map [list $generic $coarse] $script]
