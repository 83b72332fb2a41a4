yosys -import

set out [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : "build/synth"}]
file mkdir $out/reports
source [file join [file dirname [info script]] synth_read.tcl]

# GENERIC SYNTHESIS
# The coarse steps are those of Yosys's own synth script, with memory -nowiden. With widening on,
# the run-end logic in fdmd_csr made Yosys pair the six words of u_tile.ram_addr into three of 18
# bits (run speed-1), so the address registers took names that the RTL does not have and the
# sign-off rtl check failed on them.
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
synth -top $top -run fine:check -noabc

# CLOCK GATES
# Synchronous resets go into the data path and the enables are found again, now covering the reset.
# clockgate keeps a flop's own reset, so a reset with priority over the enable would otherwise wait
# for the gate to open.
dffunmap -srst-only
opt -fast -nosdff

# Eight registers per gate pay for the gate's area and keep the number of gated branches that the
# tree has to balance small. Smaller groups keep their enable as a multiplexer.
set rtl_gates [split [tee -q -s result.string select -list t:sg13g2_slgcp_1] \n]
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8

# The inferred gates pass the clock in scan shift like the gates in the RTL.
yosys cd $top
foreach gate [split [tee -q -s result.string select -list t:sg13g2_slgcp_1] \n] {
    if {$gate eq "" || $gate in $rtl_gates} continue
    connect -port [lindex [split $gate /] end] SCE scan_en
}
yosys cd ..

# REGISTER NAMES
splitnets
opt_clean
yosys rename -wire -suffix _reg {t:$_*DFF*}

source [file join [file dirname [info script]] synth_map.tcl]
setundef -zero

# ABC's buffers are left to placement, which buffers by wire length.
set unbuffer $out/unbuffer.v
set handle [open $unbuffer w]
puts $handle {(* techmap_celltype = "sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" *)}
puts $handle "module unbuffer (input A, output X);"
puts $handle "  assign X = A;"
puts $handle "endmodule"
close $handle
techmap -map $unbuffer
opt_clean -purge

# TIES AND PORTS
splitnets
opt_clean -purge
# One tie cell for each constant pin, so that placement can put each beside its load.
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# NETLIST
write_verilog -noattr -noexpr -nohex -nodec $out/fdmd.v

# REPORTS
tee -q -o $out/reports/synth_check.txt check
tee -q -o $out/reports/synth_stat.txt stat -liberty $cell_lib

proc count {pattern} {
    return [llength [lsearch -all -inline -not [split [tee -q -s result.string select -list {*}$pattern] \n] ""]]
}
set all [count {t:sg13g2_*}]
set buffers [count {t:sg13g2_buf_*}]
set ties [count {t:sg13g2_tiehi t:sg13g2_tielo}]
set flops [count {t:sg13g2_dfrbp*}]
set gates [count {t:sg13g2_slgcp_1}]
set macros [count {t:RM_IHPSG13_*}]
regexp {Chip area for (?:top )?module '\\?\S+': ([0-9.]+)} [tee -q -s result.string stat -liberty $cell_lib] -> area

set handle [open $out/reports/cells.txt w]
puts $handle [format "%-32s %s" "CHAN_WIDTH" $chan_width]
puts $handle [format "%-32s %d" "cells without buffers and ties" [expr {$all - $buffers - $ties}]]
puts $handle [format "%-32s %d" "standard cells" $all]
puts $handle [format "%-32s %d" "buffers" $buffers]
puts $handle [format "%-32s %d" "ties" $ties]
puts $handle [format "%-32s %d" "flip-flops" $flops]
puts $handle [format "%-32s %d" "clock gates" $gates]
puts $handle [format "%-32s %d" "macros" $macros]
puts $handle [format "%-32s %.1f" "standard cell area (um2)" $area]
close $handle
