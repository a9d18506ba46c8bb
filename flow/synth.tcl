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
synth_ecp5 -nowidelut -top $top -json $build/$top.json

# report cells
tee -o $build/yosys_stat.txt stat
