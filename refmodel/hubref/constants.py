# Model constants

# Wire timing
SLOT_NS = 220
SYMBOL_NS = 20
PACKETS_PER_ORDERED_SET = 8
BLOCK_PACKETS = 128

# Receive queues in packets
DOWNSTREAM_READOUT_QUEUE = 512
UPLINK_READOUT_QUEUE = 16

# Hub and link delays used by the timing model
HUB_FORWARD_NS = 300
HUB_MERGE_NS = 300
ACK_NS = 660
RETRANSMIT_NS = 1320
STARTUP_NS = 2000
DOWN_DETECT_MIN_NS = 400
DOWN_DETECT_MAX_NS = 9000
RESTART_DETECT_NS = 660

# The link layer's hung count runs from the oldest unacknowledged trigger's store or last move and restarts
# at every try, which is a trigger time-out or an RTR that rewinds the trigger channel to that trigger. The
# link goes down at the seventeenth try without a move or when the count reaches 2048 lane cycles.
HUNG_COUNT_NS = 2048 * 8

# A front end that keeps its lane but takes nothing, acknowledges nothing and sends no RTR restarts the
# hung count at every trigger time-out, so the link layer drops it at the seventeenth time-out without a
# move, whether or not more triggers follow. It sends an ordered set in every slot, so no time-out waits
# for an overdue set, and the time-outs come at least 540 lane cycles apart, the first 540 to 56 + 512
# after the trigger is stored. The drop therefore comes 17 x 540 lane cycles (73.44 us) after the store at
# the earliest. The link chapter bounds it by 878 + 16 x 906 lane cycles (123.0 us), with core_port_up low
# by 123.1 us. The link is held down for 100 us before it may rejoin.
HANG_TIMEOUT_NS = 540 * 8
HANG_TIMEOUTS = 17
HANG_TIMEOUTS_NS = HANG_TIMEOUTS * HANG_TIMEOUT_NS
HANG_TIMEOUTS_MAX_NS = 123_100
HANG_HOLD_OFF_NS = 100_000

# A run of code errors from a far end. The lane PHY loses lock at the sixteenth symbol in a row. A run
# starts at a slot start behind a packet slot, at most two slots after its event on a lane that carries
# packets, and core_port_up falls at most 155 ns after its sixteenth symbol (7 lane cycles in the PHY, 2 in
# the link layer, 5 core cycles for the crossing and the port registers). 440 + 320 + 155 ns, with the far
# end's phase, is rounded up to 1 us.
LOCK_LOSS_SYMBOLS = 16
GARBLE_DETECT_MIN_NS = 600
GARBLE_DROP_BOUND_NS = 1000

# Longest cable to a front end, each way, that a case may give. The
# acknowledgment time-out covers 624 ns, so longer cables can cost time-outs
# that the model does not predict.
CABLE_MAX_NS = 700

# Least delay of a front-end reply after its request
REPLY_MARGIN_NS = 1500

# Merge time-outs
TRIGGER_TIMEOUT_NS = 1_000_000
READOUT_TIMEOUT_NS = 1_000_000
SLOW_TIMEOUT_NS = 100_000

# Check bounds
LATENCY_BOUND_NS = 1200
REPLY_LATENCY_BOUND_NS = 1200
RATE_BOUND_MB_S = 100.0
RATE_SPAN_NS = 2_000_000
LINE_IDLE_FRACTION = 0.02
EXEMPT_LATENCY_BOUND_NS = 20_000
DROP_BOUND_NS = 10_000

# Rejoin bound: the lane PHY chapter's longest eye search on a loaded lane for every eye
# of 71 taps or more (60 us, the first valid set at the centre included), then the start-up
# exchange. The specification bounds no start-up time, so the same bound limits the wait
# for the links at the start.
PHY_SEARCH_NS = 60_000
STARTUP_EXCHANGE_NS = 10_000
REJOIN_BOUND_NS = PHY_SEARCH_NS + STARTUP_EXCHANGE_NS
START_LIMIT_NS = REJOIN_BOUND_NS

# Gigabit port and its enable register, written at the start of every case and after a core reset
ETHERNET_CONTROL = 0x0048
ETHERNET_ENABLE_NS = 2000
ETHERNET_ENABLE_NUMBER = 0xFFF0
ARP_REQUEST_NS = 6000
GBE_NS_PER_BYTE = 8
GBE_FRAME_OVERHEAD = 8 + 14 + 20 + 8 + 4 + 12
# Words between the builder and the line: the gigabit port's 512-word FIFO and four 183-word datagram
# slots, and the builder's four block slots of 128 packets and a block header
GBE_FIFO_WORDS = 512 + 4 * 183 + 4 * 129
PAUSE_QUANTUM_NS = 512
DATAGRAM_WORDS = 183
FRAGMENT_VERSION = 1
SUBEVENT_VERSION = 1

# Packet types and channels
DAT, HDR, TRM, EOB, ACK = 0, 1, 2, 3, 4
TYPE_NAMES = {DAT: "DAT", HDR: "HDR", TRM: "TRM", EOB: "EOB", ACK: "ACK"}
TYPE_CODES = {name: code for code, name in TYPE_NAMES.items()}
TRIGGER, READOUT, SLOW = 0, 1, 2

# Addresses
BROADCAST = 0xFFFF
GROUP_BASE = 0xFF00
UNASSIGNED = 0x0000
MISSING_STATUS_BIT = 0x8000
OVERFLOW_STATUS_BIT = 0x4000

# Port layout
PORTS = 13
DOWNSTREAM_PORTS = tuple(range(1, 13))
LEFT_PORTS = tuple(range(0, 7))
RIGHT_PORTS = tuple(range(7, 13))
RESET_DOMAINS = ("lane_left", "lane_right", "core", "gbe_tx", "gbe_rx", "sdram", "host")
SLOT_KINDS = ("pkt0", "pkt1", "pkt2", "IDL", "RTR", "RSM", "STU")

# Hub settings
DEFAULT_SETTINGS = {
    "address": 0xF000,
    "group": 0x00,
    "mac": "02:00:00:00:00:01",
    "ip": "192.168.1.2",
    "udp_port": 50000,
    "dest_mac": "02:00:00:00:00:02",
    "dest_ip": "192.168.1.1",
    "dest_udp_port": 50000,
    "trigger_timeout": TRIGGER_TIMEOUT_NS,
    "readout_timeout": READOUT_TIMEOUT_NS,
    "slow_timeout": SLOW_TIMEOUT_NS,
}
