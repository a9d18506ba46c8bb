# Core units one at a time, for the per-unit cell counts
read_verilog -DSYNTHESIS rtl/fpga/lib/lib_sram_dc.v rtl/fpga/lib/lib_sram_sdp.v
read_verilog -DSYNTHESIS rtl/core/core_reg_fifo.v rtl/core/xbar_skid.v rtl/core/xbar_hold.v rtl/core/xbar_fanout.v rtl/core/xbar_port.v rtl/core/xbar_queue.v
read_verilog -DSYNTHESIS rtl/core/xbar_busy_merge.v rtl/core/xbar_sc_merge.v rtl/core/crossbar.v
read_verilog -DSYNTHESIS rtl/core/subevent_builder.v rtl/core/sc_endpoint.v
design -save sources

synth_ecp5 -nowidelut -top crossbar
tee -o build/core/unit_crossbar.txt stat

design -load sources
synth_ecp5 -nowidelut -top subevent_builder
tee -o build/core/unit_subevent_builder.txt stat

design -load sources
synth_ecp5 -nowidelut -top sc_endpoint
tee -o build/core/unit_sc_endpoint.txt stat
