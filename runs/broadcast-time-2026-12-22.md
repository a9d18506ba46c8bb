# Slow-control broadcast time with 256-packet receive regions, 2026-12-22

The link chapter's table of a broadcast's time left out the step in which the merge takes each waiting reply from its port's receive region. The figures below give that step and the corrected total, measured with the pin-level testbench (`hub_tb`, Verilator) on 5d0fe71 and again on 97a1f2d, which gave the same figures.

Each run is a case made for this measurement only and not kept in the tree. The uplink first writes SLOW_CONTROL_TIMEOUT to 1000 us, so that 150 accesses finish, then sends a read request to 0xFFFF with n reads of HUB_ID. Every front end sends its reply (HDR, n DATs, TRM) as fixed packets exactly 2.00 us after the request's TRM reached it, with no cable delay. The times come from the testbench's lane trace (`+trace_lanes`) and its observations: the request's HDR leaving the uplink's far end, the request's TRM at the far ends, the TRM of each reply leaving its far end, and the merged reply's HDR at the uplink's far end. Two runs per n, with Verilator seeds 1 and 2 and the request 0.7 us apart, gave identical intervals.

| n | request, HDR to TRM at the far ends | answer | port 1's reply to its TRM | port 1's TRM to the merged HDR | total |
|---|---|---|---|---|---|
| 20 | 5.89 us | 2.00 us | 5.09 us | 12.71 us | 25.69 us |
| 62 | 16.23 us | 2.00 us | 15.43 us | 35.81 us | 69.47 us |
| 84 | 21.73 us | 2.00 us | 20.93 us | 47.91 us | 92.57 us |
| 150 | 38.01 us | 2.00 us | 37.21 us | 84.21 us | 161.43 us |

The last step is 0.61 us + 11 x (n + 2) x 50 ns at every n with no residual, so the merge takes a waiting reply at one packet every 3 core cycles. The request and the reply run at 247.5 ns a packet, 8 packets in 9 slots. Answers sent 2.11 us after the TRM added exactly one slot (0.22 us) to every total. The formula of the link chapter, (n + 2) x 1.045 us + 2.7 us, gives 25.7, 68.9, 91.9 and 161.5 us.

With the 64-packet regions of acdfd05 the same broadcasts were not measured. `slow_control_broadcast_84_host`, which fails there with port 12 missing, shows what a reply longer than its region cost before the change.

Not checked: cable delay, a reply longer than 254 accesses, and a host request, whose bytes reach the hub at the FT232H's pace (the request's TRM reached the far ends 21.76 us after the host sent an 84-access request).
