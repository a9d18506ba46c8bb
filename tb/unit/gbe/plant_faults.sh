#!/bin/bash
# Planted faults for the gigabit smoke testbench
set -u
build=${1:-build/gbe}/faults
lib="rtl/core/lib/lib_fifo_dc.v rtl/core/lib/lib_sram_sdp.v rtl/core/lib/lib_sram_dc.v rtl/core/lib/lib_sync.v rtl/core/lib/lib_reset_sync.v"
missed=0

# Copy the port, apply one edit, and expect the testbench to fail
plant() {
    name=$1; file=$2; edit=$3
    dir=$build/$name
    rm -rf "$dir"; mkdir -p "$dir"
    cp rtl/core/gbe_*.v "$dir"/
    sed -i "$edit" "$dir/$(basename "$file")"
    if cmp -s "$file" "$dir/$(basename "$file")"; then
        echo "fault $name: edit did not apply"
        missed=$((missed + 1))
        return
    fi
    iverilog -g2012 -o "$dir/smoke.vvp" tb/unit/gbe/gbe_port_tb.v "$dir"/gbe_*.v $lib || { missed=$((missed + 1)); return; }
    vvp -n "$dir/smoke.vvp" > "$dir/smoke.log"
    if grep -q '^GBE SMOKE PASS' "$dir/smoke.log"; then
        echo "fault $name: not caught"
        missed=$((missed + 1))
    else
        echo "fault $name: caught, $(grep -m1 'ERROR' "$dir/smoke.log")"
    fi
}

plant crc_polynomial  rtl/core/gbe_crc32.v   's/EDB88320/EDB88321/'
plant gap_11_bytes    rtl/core/gbe_mac_tx.v  "s/GAP_BYTES = 4'd12/GAP_BYTES = 4'd11/"
plant gap_decision    rtl/core/gbe_mac_tx.v  "/wire gap_ending/s/GAP_BYTES - 4'd2/GAP_BYTES - 4'd1/"
plant quantum_32      rtl/core/gbe_mac_tx.v  "s/pause_slot == 6'd63/pause_slot[4:0] == 5'd31/"
plant pause_no_reload rtl/core/gbe_mac_tx.v  "s/end else if (pause_load_seen) begin/end else if (pause_load_seen \&\& !paused) begin/"
plant words_182       rtl/core/gbe_framer.v  "s/DATAGRAM_WORDS = 8'd183/DATAGRAM_WORDS = 8'd182/"
plant late_flag       rtl/core/gbe_framer.v  "s/slot_late\[send_slot\], 6'b0/1'b0, 6'b0/"
plant checksum        rtl/core/gbe_framer.v  "s/19'h0C511/19'h0C510/"
plant arp_any_address rtl/core/gbe_arp.v     "s/(candidate_target == local_ip)/1'b1/"
plant fcs_ignored     rtl/core/gbe_mac_rx.v  "s/(crc == CRC_RESIDUE)/1'b1/"
plant rx_er_ignored   rtl/core/gbe_mac_rx.v  "s/coding_error <= 1'b1;/coding_error <= 1'b0;/"

if [ $missed -ne 0 ]; then
    echo "plant_faults: $missed fault(s) not caught"
    exit 1
fi
echo "plant_faults: every fault caught"
