# Link protocol models, 2026-12-20

`make model` with Rumur v2025.02.02, the generated C compiled with `cc -O2 -mcx16` and run on 2 threads. The models are `model/link_message.m` and `model/link_pipeline.m`, and `mk/model.mk` checks them in six configurations.

The first message model held every feature at once (lanes two messages deep, data values modulo 8, timers free to expire at any time, IDL sent in any state). A run that by mistake used all 15 threads passed 97 million states in 5 minutes, and a 2-thread run passed 16 million, both without finishing. The model was cut down in steps: lanes one message deep, data values modulo 4, a readout queue of three packets, timers that expire only after everything in flight has arrived, IDL sent only when a packet was taken or a duplicate seen, and the readout queue drained only while an ACK waits for room. It still did not finish whole in five minutes, so it is checked in four configurations. Rumur's progress proof was too slow on some of them, so the two configurations with the most states check safety only.

| Check | Configuration | States | Time | Result |
|---|---|---|---|---|
| data-safety | trigger and readout as plain data, loss and damage | 2,861,918 | 49 s | no error |
| session-safety | readout blocks, loss, lane loss, one restart | 1,748,623 | 32 s | no error |
| trigger-progress | trigger traffic, loss and damage, progress | 1,035,384 | 35 s | no error |
| block-progress | readout blocks, loss and damage, link up at start, progress | 3,967,720 | 168 s | no error |
| pipeline-safety | data modulo 8 | 663,041 | 196 s | no error |
| pipeline-progress | data modulo 4, progress | 165,761 | 256 s | no error |

pipeline-progress leaves only 44 s of the five-minute limit.

## Counterexample: a new session without block credit

The first session rules let a sender start its first block in a new session at once, as at power-up. session-safety with `CREDIT_AT_START` false stopped after 34 steps with `readout queue overflow`: end A sent a whole block, end B kept it in its readout queue with room for less than another block and held its ACK back, then A restarted. B cleared only its partial block, so the complete one stayed, and A's first block of the new session overflowed B's queue.

The fix is a block credit at every session start: the receiver owes one ACK, sent only when a whole block fits, and the sender waits for it. The RTL's own readout queue is emptied on a new session, but the rule keeps a far end safe that keeps its complete blocks. The case is `tests/cases/link/restart_with_full_readout_queue.json`.

| Session start | session-safety |
|---|---|
| sender starts at once | `readout queue overflow` after 34 steps (34,404 states) |
| receiver owes one ACK, sender waits for it | no error, 1,748,623 states |

## Pipeline model and the RTL's timing changes

The first pipeline model matched the first RTL, in which the offer was compared with the pointers at the PHY port. It passed with 126,464 states. The out-of-context build of that RTL reached 81 MHz on the lane clock against 167 MHz, so the transmit path was rebuilt: the offer register is cleared on every acknowledgment and rewind, the buffer read uses a channel chosen a cycle earlier, the buffer write, the window check and the priority check are registered, and ordered sets and received packets are registered before they act. Each change went into the model before it was kept. The final model passed as given in the table above.

## Checks seen to fail

Each check was run once on a copy of a model with one rule changed. Two changes were not caught, because the model cannot reach the case they open.

| Changed rule | Model and configuration | Result |
|---|---|---|
| receiver takes a packet one ahead of sequence | message, data-safety | `packet delivered out of order or twice` after 1,177 states |
| IDL acknowledges one packet more than was taken | message, data-safety | `acknowledgment frees a packet the far end did not receive` after 1,166 states |
| no acknowledgment time-out | message, trigger-progress | deadlock after 20 steps (both triggers and the block ACK lost); case `lost_last_packet.json` |
| no block credit at session start | message, session-safety | `readout queue overflow`, above |
| IDL accepted outside the window | message, data-safety | not caught: a lane that keeps order and is flushed on restart never delivers a stale IDL |
| offer kept across an acknowledgment | pipeline, final, safety | `packet out of sequence order` after 7 cycles (3,101 states); case `acknowledgment_after_rewind.json` |
| trigger's direct path while older triggers wait | pipeline, final, safety | `packet out of sequence order` after 4 cycles (437 states); case `trigger_behind_trigger.json` |
| no direct path for triggers | pipeline, final, safety | `trigger packet not offered within two cycles` after 4 cycles (157 states); case `trigger_short_path.json` |
| sequence number of a buffer read not checked | pipeline, final, safety | `packet out of sequence order` after 7 cycles (3,265 states); case `stale_buffer_read.json` |
| buffer read used in the cycle of a take | pipeline, first selection | not caught: no read is in flight for the packet being taken |

The first three pipeline rows also failed on the first model, in 5, 4 and 4 cycles.

## Not checked

The models use sequence numbers modulo 4, windows of 2 and blocks of 2. They leave out the third channel, lanes deeper than one message, session numbers that repeat, more than one restart, lane loss together with trigger traffic, damaged slots together with lane loss and restarts, and the progress property with lane loss or restarts. Timers are modelled as at least one round trip. The channel queues, their clock crossings and the EOB checksum are not modelled.

## Read marks instead of the sequence compare

To shorten the lane clock's worst path, the transmitter no longer compares a buffer read's sequence number with the next pointer in front of the offer register. A read carries a mark instead, set when its pointer is registered and cleared when a take, an acknowledgment that lies ahead of the next pointer, or a rewind moves that channel's next pointer in any cycle before the read reaches the offer. `model/link_pipeline.m` now holds the mark in the selection and read registers and uses it in place of the compare. The pending flags became registers in the RTL as well, but they equal the pointer compare in every cycle, which the smoke testbench asserts, so the model keeps the compare for them.

`make model` was run again on the changed model, with the same settings:

| Check | States | Time | Result |
|---|---|---|---|
| data-safety | 2,861,918 | 58 s | no error |
| session-safety | 1,748,623 | 43 s | no error |
| trigger-progress | 1,035,384 | 37 s | no error |
| block-progress | 3,967,720 | 151 s | no error |
| pipeline-safety | 787,457 | 219 s | no error |
| pipeline-progress | 196,865 | 258 s | no error |

The pipeline checks grew from 663,041 and 165,761 states. pipeline-progress leaves 42 s of the five-minute limit. The message model did not change, and its figures differ from the first table only in time.

A copy of the pipeline model whose read mark ignores a move between the selection and the read stopped in pipeline-safety with `packet out of sequence order` after 8 cycles (2,409 states).

## Registered PHY interface and per-channel time-out

The link layer now shows its offer to the PHY through registers and acts on each take one lane cycle after the PHY gives it, and each channel has its own acknowledgment time-out. `model/link_pipeline.m` gained the registers that show the packet and the RSM to the PHY, the registered takes with the flag that drops a take when a rewind or an acknowledgment moved its channel's next pointer in the cycle of the take, and a time-out event that rewinds the expired channels to their oldest packet and leaves the others at their next packet. The PHY may take in any cycle but the one after a take. Its rules were split into three rule sets (plain cycle, IDL or RTR, time-out) around one procedure. In `model/link_message.m` the time-out rule replays only the expired channel, and the RSM carries a flag per channel, kept in the model alone, that says which points are replays, so the check that an RSM never skips a packet applies to replayed channels only.

The pipeline checks no longer fit in five minutes with their old settings. pipeline-safety with data values modulo 8 passed about 820,000 states in 225 s without finishing, and pipeline-progress with data values modulo 2, with a single data value and with a single data value and no time-out all explored 270,000 to 370,000 states in under 100 s and then did not finish the progress proof, which Rumur ran at about 500 to 900 states a second. pipeline-safety now uses data values modulo 4, and pipeline-progress a single data value and no trigger timer.

`make model`, Rumur v2025.02.02 on 2 threads:

| Check | States | Time | Result |
|---|---|---|---|
| data-safety | 3,202,358 | 60 s | no error |
| session-safety | 1,960,906 | 37 s | no error |
| trigger-progress | 1,148,104 | 80 s | no error |
| block-progress | 4,249,706 | 255 s | no error |
| pipeline-safety (data modulo 4) | 371,265 | 90 s | no error |
| pipeline-progress (one data value, no trigger timer) | about 370,000 | 300 s | did not finish, `make model` fails |

block-progress leaves 45 s of the limit, and the machine was shared with other runs at the time. The same pipeline-progress binary, run again with a 25-minute limit, found no error in 370,241 states after 706 s, so the property holds for this configuration, but the check stays a listed miss against the five-minute rule and `make model` fails on it.

Each new check was run once on a copy of a model with one rule changed:

| Changed rule | Model and configuration | Result |
|---|---|---|
| a registered take always counts, even after a rewind or an acknowledgment that moved its pointer | pipeline, safety, data modulo 4 | `pipeline and reference agree on the next packet` after 282 states |
| a packet shown to the PHY although its pointer moved in the cycle before | pipeline, safety, data modulo 4 | `packet taken while an RSM waits` after 379 states |
| the RSM shown in the cycle after a rewind or an acknowledgment | pipeline, safety, data modulo 4 | not caught (475,585 states), because the model has no RSM points. The smoke testbench failed on the same fault in the RTL (an RSM that kept the points of its rewind) |
| a time-out RSM that claims a replay on every channel | message, data-safety | `resend marker skips packets` after 5,366 states, so the points of channels that are not replayed can lie ahead of the receiver |

## Cutting pipeline-progress down to the limit

pipeline-progress took 706 s, so it was cut down instead of being left as a miss. Most of its time went to Rumur's progress proof after the search, which proved a few hundred states a second. Two cuts were tried on their own and then together, each run on one thread with a single data value and no trigger timer:

| pipeline-progress settings | States | Time, one thread | Result |
|---|---|---|---|
| sequence numbers modulo 4, IDL and RTR (before) | 370,241 | 706 s on 2 threads | no error, over the limit |
| sequence numbers modulo 3 | 208,261 | 292 s | no error |
| modulo 4, no RTR | over 303,000 | over 280 s | stopped by hand during the proof |
| modulo 3, no RTR | 174,025 | 147 s (search 48 s) | no error |

Counting the points of an IDL or RTR from each channel's oldest packet, so that no rule is tried for a point outside the window, gave the same 208,261 states in the same time at modulo 3 and was not kept.

pipeline-progress now runs with `SEQ_MOD=3 LAST_EVENT=1`. `LAST_EVENT` is a new constant of `model/link_pipeline.m` that ends the IDL and RTR rule set after the IDL (1) or after the RTR (2, the default), so every other check runs the model as before. The check still has both channels, the registered packet and RSM takes, the time-out of either or both channels with its RSM, and IDLs that move a next pointer forward. It no longer checks progress after an RTR rewind, or with a sequence number outside the window, because modulo 3 with a window of 2 leaves none. pipeline-safety still checks both cases for safety.

`make model`, Rumur v2025.02.02 on 2 threads, machine shared with other runs:

| Check | States before | Time before | States after | Time after | Result after |
|---|---|---|---|---|---|
| data-safety | 3,202,358 | 60 s | 3,202,358 | 67 s | no error |
| session-safety | 1,960,906 | 37 s | 1,960,906 | 40 s | no error |
| trigger-progress | 1,148,104 | 80 s | 1,148,104 | 36 s | no error |
| block-progress | 4,249,706 | 255 s | 4,249,706 | 145 s | no error |
| pipeline-safety | 371,265 | 90 s | 371,265 | 113 s | no error |
| pipeline-progress | 370,241 | 706 s | 174,025 | 147 s | no error |

`make model` passed every check in about 12 minutes including compilation, the longest check being pipeline-progress at 147 s. The message model did not change, and block-progress ran in 145 s this time against 255 s before, on a machine with other runs. The pipeline-safety state count shows that the new constant at its default leaves the pipeline model as it was.

```
model: pipeline-progress from model/link_pipeline.m DATA_MOD=1 TRIGGER_TIMING=false SEQ_MOD=3 LAST_EVENT=1
model: pipeline-progress: 174025 states, 3735368 rules fired in 147s.
model: pipeline-progress: passed in 147 s
model: all checks passed
```

Two copies of the pipeline model, each with one rule changed, were checked with the pipeline-progress settings:

| Changed rule | Result |
|---|---|
| the channel choice always picks channel 0, so a packet of channel 1 is never read | `every stored packet handed to the PHY` violated with a trace of 14 cycles (11,196 states, 14 s) |
| a registered RSM take never clears the waiting RSM, so the pipeline stops after any rewind | `every stored packet handed to the PHY` violated with a trace of 17 cycles through a time-out of channel 1 (107,389 states, 297 s) |

## Receiver that takes in-sequence packets while dropping (review row R13)

The link receiver discarded every packet of every channel from a discarded slot or a gap until the RSM, so the intact trigger behind a damaged readout packet waited a retransmit round trip (1492 ns in `readout_request_error_then_trigger`). In `model/link_message.m` the receiver now takes every packet whose sequence number equals its channel's expected number, whether it is dropping or not. Dropping stays one flag that makes the RTR due and repeats it, and a gap while dropping is discarded without a further RTR. The transmitter rules are unchanged. The sizes are unchanged too (sequence numbers modulo 4, windows of 2, two channels, lanes one message deep), because a window of 1 leaves no gap at all and modulo 4 is the smallest that tells a gap from a duplicate with a window of 2.

The model gained three assertions. After each received packet it checks that an intact packet carrying its channel's expected number on a link that is up was taken (`in-sequence packet discarded`). IDL and RTR points outside the window, which the model ignored before, are now errors (`acknowledgment outside the window`, `retransmit request outside the window`), because a lane that keeps order cannot deliver them. A new constant `DROP_EVERY_CHANNEL` restores the old receiver, and `mk/model.mk` runs it as the check old-receive-safety, which passes only when the model stops on `in-sequence packet discarded`.

`make model`, Rumur v2025.02.02 on 2 threads, on a machine shared with other runs, with the model of commit b98e748:

| Check | States before | Time before | States after | Time after | Result after |
|---|---|---|---|---|---|
| data-safety | 3,202,358 | 67 s | 4,117,748 | 70 s | no error |
| session-safety | 1,960,906 | 40 s | 3,385,534 | 65 s | no error |
| trigger-progress | 1,148,104 | 36 s | 1,627,908 | 59 s | no error |
| block-progress | 4,249,706 | 145 s | 6,131,324 | 269 s | no error, second run (see below) |
| pipeline-safety | 371,265 | 113 s | 371,265 | 107 s | no error |
| pipeline-progress | 174,025 | 147 s | 174,025 | 151 s | no error |
| old-receive-safety | | | 472 | 0 s | stops on `in-sequence packet discarded` after 18 steps, as required |

The receiver that takes packets while dropping reaches more states, because replayed and new packets now interleave with a pending RTR. block-progress is now close to the limit. In the first full `make model` its search finished, but its progress proof ran at about 3,500 constraints a second against about 37,000 in an earlier run, at a load average of 28 to 50 on 15 cores, and it did not finish in 300 s, so that `make model` failed. A run of the four message checks alone, at a load of about 12, passed block-progress in 238 s, and the second run of the remaining checks passed it in 269 s. The pipeline model did not change.

### The old rule

With `DROP_EVERY_CHANNEL=true` every message configuration stops on the new assertion:

| Configuration, old receiver | States | Steps | Trace |
|---|---|---|---|
| data-safety (old-receive-safety) | 284 | 14 | link comes up, A's RSM is damaged, B starts dropping and discards A's first trigger |
| the same, second run | 472 | 18 | A's STU is damaged after B came up, B drops and sends an RTR that A, still down, discards, B's RSM brings A up, A's RSM is lost and B discards A's first trigger |
| data-safety, only readout packets damaged (copy under `build/`) | 999 | 15 | A sends a readout packet and then a trigger, the readout packet is damaged, B discards the trigger |
| session-safety | 11,596 | 24 | A's readout packet is lost, the next leaves a gap, A's time-out RSM is lost and B discards the replay of the lost packet while still dropping |
| trigger-progress | 1,375 | 14 | as in data-safety |
| block-progress | 272 | 9 | A takes B's block ACK and acknowledges it with an IDL, which is damaged, so B starts dropping and discards A's first readout packet |

The first run of old-receive-safety by itself printed:

```
model: old-receive-safety from model/link_message.m DROP_EVERY_CHANNEL=true HANDSHAKE=false RESTARTS=false LANE_LOSS=false PROGRESS=false
model: old-receive-safety: 284 states, 730 rules fired in 0s.
model: old-receive-safety: stopped on 'in-sequence packet discarded' after 14 steps
model: old-receive-safety: failed as required in 0 s
```

The search on two threads does not always find the shortest trace, so the step count of old-receive-safety varies between runs. The third row is the fault of `readout_request_error_then_trigger`. The rows with a damaged RSM, STU or IDL show that the old receiver also lost a slot on every damaged ordered set, since a set with a damaged copy is reported with `rx_error` as well, and the session-safety row shows it discarding the replay itself after a lost time-out RSM. The rows other than old-receive-safety were run by hand on one thread, from copies made with the same constant settings.

### Checks seen to fail

| Changed rule | Configuration | Result |
|---|---|---|
| old receiver | old-receive-safety | stops on `in-sequence packet discarded`, above |
| old-receive-safety run with `DROP_EVERY_CHANNEL=false` | old-receive-safety | `make model` fails with `the wrong rule was not caught` after 4,117,748 states |
| IDL carries the expected number plus 2 | data-safety | `acknowledgment outside the window` after 814 states |
| RTR carries the expected number plus 2 | data-safety | `retransmit request outside the window` after 629 states |

### Not checked

The model has no latency, so the 1200 ns bound is left to the pin-level case, which still fails because `link_receive.v` has not changed. A refused packet at a full queue is covered only as a packet lost without a discarded slot. The limits listed in the earlier sections still apply, in particular lanes one message deep, two channels and no lane loss together with trigger traffic.

## Receiver that drops only the channels with a gap (review rows R13 and R31)

The rule of b98e748 took every in-sequence packet while dropping, but it kept one drop flag, started it on a discarded slot, and its RTR rewound every channel. A trigger taken after the RTR was formed was therefore sent again after the RSM, and the next trigger waited behind the RSM and the copy (row R31, 1402 ns against 1200 ns).

In `model/link_message.m` the receiver now keeps a drop flag per channel and sets it only on that channel's own gap. A discarded slot starts nothing, because it names no channel. The damaged packet's channel shows a gap with its next packet, and a channel whose last packet was lost is replayed by its own acknowledgment time-out. A channel that starts dropping makes a new RTR due at once. The RTR carries a channel mask with the flags, the transmitter rewinds the masked channels and frees the others up to their points as an IDL would, and the RSM names every channel's next packet. A receiver that takes an RSM clears every flag. The constant `REWIND_EVERY_CHANNEL` restores the rule of 8d532fb.

One assertion was added. The RTR carries a flag per channel, kept in the model alone, that says the receiver was not dropping that channel when it formed the RTR. When such a channel is rewound behind its next packet, the far end must not have taken the packet at the rewind point (`RTR sends again a packet taken on a channel without a gap`). Under the new rule the mask holds exactly the dropping channels, so the assertion guards the transmitter's use of the mask and cannot fail otherwise. It does fail on the rule of 8d532fb, as the table below shows.

`make model` (with `BUILD=build/link/modelrun`), Rumur v2025.02.02 on 2 threads, machine shared with other runs at a load of 15 to 35, with the message model of commit 5d5dc16:

| Check | States before | Time before | States after | Time after | Result after |
|---|---|---|---|---|---|
| data-safety | 4,117,748 | 70 s | 2,552,008 | 40 s | no error |
| session-safety | 3,385,534 | 65 s | 3,500,068 | 74 s | no error |
| trigger-progress | 1,627,908 | 59 s | 224,366 | 9 s | no error |
| block-progress | 6,131,324 | 269 s | 794,340 | 31 s | no error |
| pipeline-safety | 371,265 | 107 s | 371,265 | 117 s | no error |
| pipeline-progress | 174,025 | 151 s | 174,025 | 143 s | no error |
| old-receive-safety | 472 | 0 s | 1,321 | 0 s | stops on `in-sequence packet discarded` after 14 steps, as required |

The progress checks have loss and damage with no RTR on a discarded slot, so trigger-progress and block-progress show that no packet is lost or stuck without that RTR: once faults stop, every packet is taken and acknowledged from every reachable state. The state counts fell because a damaged slot no longer starts an RTR and its rewind. block-progress, which was close to the limit, now takes 31 s. The pipeline model did not change in this run.

```
model: block-progress: 794340 states, 3412163 rules fired in 31s.
model: block-progress: passed in 31 s
model: old-receive-safety: stopped on 'in-sequence packet discarded' after 14 steps
model: all checks passed
```

### The rule of 8d532fb

`mk/model.mk` has no check for `REWIND_EVERY_CHANNEL` yet. It was run by hand through `make model` with the settings of old-receive-safety replaced on the command line (`MODEL_SET_old-receive-safety="REWIND_EVERY_CHANNEL=true HANDSHAKE=false RESTARTS=false LANE_LOSS=false PROGRESS=false"` and the new assertion as `MODEL_FAIL_old-receive-safety`), and on copies made with the same settings.

| Configuration | Rule | States | Result |
|---|---|---|---|
| data-safety settings, 2 threads | 8d532fb | 1,156 | stops on `RTR sends again a packet taken on a channel without a gap` after 16 steps: A's RSM at link-up is damaged, B forms an RTR, takes A's first trigger, and the RTR rewinds channel 0 |
| the same, only readout packets damaged, 1 thread | 8d532fb | 2,170 | stops on the same assertion after 17 steps: a readout packet is damaged with a trigger behind it, B's RTR names the trigger before it arrives, B takes it, and the RTR rewinds it. This is row R31 |
| the same, only readout packets damaged, 2 threads | new | 1,863,293 | no error in 39 s |

### Not checked

The model has two channels, so the mask has two bits. The transmit pipeline's handling of the mask is checked in the pipeline model, not here. Latency is not modelled, so the 1200 ns bound is left to the pin-level cases.

## Masked RTR in the transmit pipeline

`link_transmit.v` now rewinds only the channels in the RTR's mask and treats the others as an IDL would: their oldest packet moves up to the point, their next packet moves up to it when it lay behind, and a take given by the PHY in the cycle of the RTR counts under the acknowledgment rule. In `model/link_pipeline.m` the RTR rules take a mask (channel 0, channel 1 or both), and the IDL and RTR rules are now two rule sets. With `LAST_EVENT=1` the RTR rule set is switched off by its guard, so pipeline-progress is unchanged.

`make model MODEL_CHECKS="pipeline-safety pipeline-progress"` (with `BUILD=build/link/modelrun2`), Rumur v2025.02.02 on 2 threads, load about 13, model of commit 5651c3b:

| Check | States before | Time before | States after | Time after | Result after |
|---|---|---|---|---|---|
| pipeline-safety | 371,265 | 117 s | 465,025 | 249 s | no error |
| pipeline-progress | 174,025 | 143 s | 174,025 | 156 s | no error |

pipeline-safety now fires 30.3 million rules against 12.9 million and leaves 51 s of the five-minute limit. A first form, with both mask bits as rule parameters on the IDL rules as well, found the same 465,025 states in 537 s at a load of 18 and was not kept. Progress after an RTR is still not checked, as before.

| Changed rule | Configuration | Result |
|---|---|---|
| a take given in the cycle of an RTR is dropped for a channel outside the mask too | pipeline-safety settings, copy | `pipeline and reference agree on the next packet` fails after 622 states |
