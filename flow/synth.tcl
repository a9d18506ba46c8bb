# Synthesis of hub_top or of one unit

yosys -import

set build $::env(FLOW_BUILD)
set top hub_top
if {[info exists ::env(TOP)]} {
    set top $::env(TOP)
}

# read the FPGA file list
set sources [open $build/sources.txt]
foreach file [split [string trim [read $sources]] "\n"] {
    read_verilog -DSYNTHESIS $file
}
close $sources

# map onto the ECP5
synth_ecp5 -nowidelut -top $top -run :map_gates

# Map adders and comparators of up to 10 bits onto LUTs. A short carry
# chain also takes the cells that nextpnr adds to enter and leave it.
techmap -map +/techmap.v {t:$alu} r:Y_WIDTH<=10 %i
synth_ecp5 -nowidelut -top $top -run map_gates:map_ffs

# Keep synchronous resets and sets in logic. On the LSR pin each one is a
# control set of its own, and the eight flip-flops of a tile must share one,
# which left the heap placer unable to legalize the whole chip.
opt_clean
dfflegalize -cell {$_DFF_?_} 01 -cell {$_DFF_?P?_} r -cell {$_DFFE_??_} 01 -cell {$_DFFE_?P??_} r -cell {$_DLATCH_?_} x
opt_merge
techmap -D NO_LUT -map +/lattice/cells_map_trellis.v
opt_expr -undriven -mux_undef
simplemap
lattice_gsr
attrmvcp -copy -attr syn_useioff
opt_clean
synth_ecp5 -nowidelut -top $top -run map_luts: -json $build/$top.json

# report cells
tee -o $build/yosys_stat.txt stat
