# Synthesis of hub_top

yosys -import

# read the FPGA file list
set build $::env(FLOW_BUILD)
set sources [open $build/sources.txt]
foreach file [split [string trim [read $sources]] "\n"] {
    read_verilog -DSYNTHESIS $file
}
close $sources

# map onto the ECP5
synth_ecp5 -nowidelut -top hub_top -json $build/hub_top.json

# report cells
tee -o $build/yosys_stat.txt stat
