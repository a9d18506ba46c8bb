# Lane transmitter timing model

import heapq
import itertools
from collections import deque

from . import constants as k
from .constants import HDR, TRM, EOB


class Simulator:
    def __init__(self):
        self.now = 0
        self.heap = []
        self.order = itertools.count()

    def at(self, time, action, *args):
        event = [max(time, self.now), next(self.order), action, args, True]
        heapq.heappush(self.heap, event)
        return event

    @staticmethod
    def cancel(event):
        if event is not None:
            event[4] = False

    def run(self, until):
        while self.heap and self.heap[0][0] <= until:
            time, _, action, args, live = heapq.heappop(self.heap)
            if not live:
                continue
            self.now = time
            action(*args)
        self.now = until


class Entry:
    __slots__ = ("ptype", "payload", "transfer", "last", "offered")

    def __init__(self, ptype, payload, transfer, last, offered):
        self.ptype = ptype
        self.payload = payload
        self.transfer = transfer
        self.last = last
        self.offered = offered


class Transmitter:

    transfer_ids = itertools.count(1)

    def __init__(self, sim, port, name, deliver, block_end, far_end_ack=True):
        self.sim = sim
        self.port = port
        self.name = name
        self.deliver = deliver
        self.block_end = block_end
        self.queues = [deque(), deque(), deque()]
        self.enabled = False
        self.scheduled = None
        self.free_at = 0
        self.stalled_until = 0
        self.channel_stalled_until = [0, 0, 0]
        self.since_set = 0
        self.block_count = 0
        self.eob_pending = False
        self.awaiting_ack = False
        self.corrupt_pending = []
        self.copy_claims = {"pkt0": [], "pkt1": [], "pkt2": []}
        self.copies_left = {}
        self.spoiled_until = 0
        self.corrupted = []
        self.corrupted_triggers = []
        self.inflight = None
        self.started = set()
        self.sent_log = []
        self.transfer_sent = None
        self.last_transfer = None
        self.offered = None

        # cable delay of this direction, the same as the other's
        self.wire_ns = 0

        # hung count of the trigger channel, kept for the hub's transmitters, which set gave_up
        self.gave_up = None
        self.stall_entry = None
        self.stall_tries = 0
        self.stall_check = None
        self.tries = []
        self.most_tries = 0

    # Queue a transfer
    def offer(self, channel, packets, tag=None):
        transfer = next(self.transfer_ids)
        self.last_transfer = transfer
        if self.offered is not None:
            self.offered(channel)
        for index, (ptype, payload) in enumerate(packets):
            self.queues[channel].append(Entry(ptype, payload, transfer, index == len(packets) - 1, self.sim.now))
        self.kick()
        return transfer

    def has_work(self):
        return bool(self.waiting_channels())

    def waiting_channels(self):
        channels = []
        if self.queues[0]:
            channels.append(0)
        if (self.queues[1] or self.eob_pending) and not self.awaiting_ack:
            channels.append(1)
        if self.queues[2]:
            channels.append(2)
        return channels

    def kick(self):
        if not self.enabled or not self.has_work():
            return
        ready = min(self.channel_stalled_until[channel] for channel in self.waiting_channels())
        start = max(self.sim.now, self.free_at, self.stalled_until, ready)

        # Move a slot that waits for a replay forward when another channel can go sooner
        if self.scheduled is not None:
            if self.scheduled[0] <= start:
                return
            self.sim.cancel(self.scheduled)
        self.scheduled = self.sim.at(start, self.slot)

    def slot(self):
        self.scheduled = None
        now = self.sim.now
        if not self.enabled:
            return
        if now < self.stalled_until:
            self.kick()
            return

        # Keep only the channels not waiting for their own replay
        ready = [channel for channel in self.waiting_channels() if self.channel_stalled_until[channel] <= now]
        trigger_ready = 0 in ready

        # Send an ordered set when due, unless a trigger waits
        if self.since_set >= k.PACKETS_PER_ORDERED_SET and not trigger_ready:
            self.since_set = 0
            self.consume_set_corruption("IDL")
            self.free_at = now + k.SLOT_NS
            self.kick()
            return

        # Pick the channel by fixed priority
        if not ready:
            if not self.waiting_channels():
                self.since_set = 0
            self.kick()
            return
        channel = ready[0]

        # Hit the slot with a pending bit error or a run of code errors. Only the hit channel waits for its
        # replay, because every channel has its own sequence numbers. A trigger lost to a run of code errors
        # counts from its next copy, which is the first whole one at the pins.
        kind = "pkt%d" % channel
        spoiled = now < self.spoiled_until
        if spoiled or kind in self.corrupt_pending or self.copy_hit(channel):
            if not spoiled:
                if kind in self.corrupt_pending:
                    self.corrupt_pending.remove(kind)
                if channel == 0 and self.queues[0][0].ptype == HDR:
                    self.corrupted_triggers.append((now, self.queues[0][0].payload & 0xFFFF))
            self.corrupted.append((now, "garble" if spoiled else kind))
            self.channel_stalled_until[channel] = now + k.RETRANSMIT_NS + 2 * self.wire_ns
            if channel == 0 and self.gave_up is not None:
                self.trigger_damaged(self.queues[0][0], self.channel_stalled_until[channel])
            self.free_at = now + k.SLOT_NS
            self.since_set = 0
            self.kick()
            return

        # Close a readout block with EOB and wait for its ACK
        self.since_set += 1
        self.free_at = now + k.SLOT_NS
        if channel == 1 and self.eob_pending:
            self.eob_pending = False
            self.awaiting_ack = True
            self.block_count = 0
            self.inflight = (None, self.sim.at(now + k.SLOT_NS + self.wire_ns, self.block_end))
            self.kick()
            return

        # Send the packet, cutting blocks after 128 packets or a TRM
        entry = self.queues[channel].popleft()
        self.started.add(entry.transfer)
        if entry.last:
            self.started.discard(entry.transfer)
        self.sent_log.append((now, channel, entry.ptype, entry.payload))
        if entry.last and self.transfer_sent is not None:
            self.transfer_sent(channel, entry.transfer)
        if channel == 1:
            self.block_count += 1
            if self.block_count == k.BLOCK_PACKETS or entry.ptype == TRM:
                self.eob_pending = True
        self.inflight = ((channel, entry), self.sim.at(now + k.SLOT_NS + self.wire_ns, self.arrive, channel, entry))
        if entry is self.stall_entry:
            self.sim.at(now + k.SLOT_NS + 2 * self.wire_ns + k.ACK_NS, self.trigger_moved, entry)
        self.kick()

    def arrive(self, channel, entry):
        self.inflight = None
        self.deliver(channel, entry.ptype, entry.payload)

    # The ACK crosses the cable before it frees the sender
    def ack(self):
        if self.wire_ns:
            self.sim.at(self.sim.now + self.wire_ns, self.take_ack)
        else:
            self.take_ack()

    def take_ack(self):
        self.awaiting_ack = False
        self.kick()

    # The hung count of the trigger channel runs from the oldest trigger's store, here its first damaged copy,
    # until the far end acknowledges a whole copy. A replay comes either from an acknowledgment time-out or,
    # when a later trigger arrives whole and shows the far end the gap, from the far end's RTR. Each one is a
    # try that restarts the count, and the link gives up at the seventeenth try without a move or when the
    # count reaches 2048 lane cycles.
    def trigger_damaged(self, entry, replay):
        if entry is not self.stall_entry:
            self.stall_entry = entry
            self.stall_tries = 0
            self.restart_count()
        self.sim.at(replay, self.trigger_try, entry)

    def trigger_try(self, entry):
        if entry is not self.stall_entry or not self.enabled:
            return
        by_rtr = self.follower_whole()
        self.stall_tries += 1
        self.most_tries = max(self.most_tries, self.stall_tries)
        self.restart_count()
        self.tries.append((self.sim.now, "rtr" if by_rtr else "timeout", self.stall_tries))
        if self.stall_tries >= k.HANG_TIMEOUTS:
            self.give_up()

    # A later trigger arrives whole when no claim or pending error is left to take its first copy
    def follower_whole(self):
        claims = len(self.copy_claims["pkt0"])
        pending = self.corrupt_pending.count("pkt0")
        for entry in list(self.queues[0])[1:]:
            if self.copies_left.get(entry, 0) > 0:
                continue
            if entry in self.copies_left:
                return True
            if claims:
                claims -= 1
            elif pending:
                pending -= 1
            else:
                return True
        return False

    def restart_count(self):
        self.sim.cancel(self.stall_check)
        self.stall_check = self.sim.at(self.sim.now + k.HUNG_COUNT_NS, self.count_ended, self.stall_entry)

    def count_ended(self, entry):
        self.stall_check = None
        if entry is self.stall_entry and self.enabled:
            self.give_up()

    def trigger_moved(self, entry):
        if entry is self.stall_entry:
            self.clear_count()

    def clear_count(self):
        self.sim.cancel(self.stall_check)
        self.stall_check = None
        self.stall_entry = None
        self.stall_tries = 0

    def give_up(self):
        self.clear_count()
        self.gave_up()

    # Damage a copy of the packet at the head of the channel when it has copies left to lose, claiming it
    # first when a claim waits. The head is always a packet not yet taken, because it leaves on delivery.
    def copy_hit(self, channel):
        queue = self.queues[channel]
        if not queue:
            return False
        head = queue[0]
        claims = self.copy_claims["pkt%d" % channel]
        if head not in self.copies_left and claims:
            self.copies_left[head] = claims.pop(0)
        if self.copies_left.get(head, 0) > 0:
            self.copies_left[head] -= 1
            return True
        return False

    def consume_set_corruption(self, kind):
        if kind in self.corrupt_pending:
            self.corrupt_pending.remove(kind)
            self.corrupted.append((self.sim.now, kind))

    def spoil(self, until):
        self.spoiled_until = max(self.spoiled_until, until)

    def corrupt(self, kind, copies=0):
        if copies:
            self.copy_claims[kind].append(copies)
            return

        # Ordered sets other than IDL only change timing, so they are consumed at once
        if kind.startswith("pkt") or kind == "IDL":
            self.corrupt_pending.append(kind)
        else:
            self.corrupted.append((self.sim.now, kind))

    # Stop sending, keeping state for a resume
    def disable(self):
        self.enabled = False
        self.sim.cancel(self.scheduled)
        self.scheduled = None
        self.clear_count()

        # Take back the packet on the wire, which the far end never completes
        if self.inflight is not None:
            item, event = self.inflight
            if event[4] and event[0] > self.sim.now:
                self.sim.cancel(event)
                if item is None:
                    self.eob_pending = True
                    self.awaiting_ack = False
                else:
                    channel, entry = item
                    self.queues[channel].appendleft(entry)
                    self.started.add(entry.transfer)
                    if channel == 1:
                        self.block_count -= 1
                        self.eob_pending = False
            self.inflight = None

    def enable(self, delay=0):
        self.enabled = True
        self.stalled_until = max(self.stalled_until, self.sim.now + delay)
        self.kick()

    # Drop transfers that already started, keep whole ones. A dropped transfer counts as finished.
    def flush_started(self):
        for channel in range(3):
            dropped = {entry.transfer for entry in self.queues[channel] if entry.transfer in self.started}
            self.queues[channel] = deque(entry for entry in self.queues[channel]
                                         if entry.transfer not in self.started)
            self.finish(channel, dropped)
        self.started.clear()
        self.reset_link_state()

    def flush_all(self):
        for channel in range(3):
            dropped = {entry.transfer for entry in self.queues[channel]}
            self.queues[channel].clear()
            self.finish(channel, dropped)
        self.started.clear()
        self.reset_link_state()

    def finish(self, channel, transfers):
        if self.transfer_sent is not None:
            for transfer in sorted(transfers):
                self.transfer_sent(channel, transfer)

    def reset_link_state(self):
        self.block_count = 0
        self.eob_pending = False
        self.awaiting_ack = False
        self.since_set = 0
        self.stalled_until = 0
        self.channel_stalled_until = [0, 0, 0]
