// Lane PHY lock and realignment timeouts

`ifndef PHY_TIMING_VH
`define PHY_TIMING_VH

// Lane cycles without a valid ordered set before lock is lost, above three set intervals of 10 slots
`define PHY_LOCK_TIMEOUT 850

// Lane cycles without a valid ordered set after which a stray comma realigns and no idle set is probed
`define PHY_REALIGN_TIMEOUT 440

`endif
