# Core units out of context
read_verilog -DSYNTHESIS rtl/fpga/lib/lib_sram_dc.v rtl/fpga/lib/lib_sram_sdp.v
read_verilog -DSYNTHESIS rtl/core/core_reg_fifo.v rtl/core/xbar_skid.v rtl/core/xbar_hold.v rtl/core/xbar_fanout.v rtl/core/xbar_port.v rtl/core/xbar_queue.v
read_verilog -DSYNTHESIS rtl/core/xbar_busy_merge.v rtl/core/xbar_sc_merge.v rtl/core/crossbar.v
read_verilog -DSYNTHESIS rtl/core/subevent_builder.v rtl/core/sc_endpoint.v flow/core/core_ooc_top.v
synth_ecp5 -nowidelut -top core_ooc_top -json build/core/core_ooc.json
tee -o build/core/core_ooc_stat.txt stat
