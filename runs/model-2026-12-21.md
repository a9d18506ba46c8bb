# Link transmit pipeline model, 2026-12-21

`make model` with Rumur v2025.02.02, the generated C compiled with `cc -O2 -mcx16` and run on 2 threads. Only `model/link_pipeline.m` changed, so only its two checks were run. The message model is unchanged and was not run again.

## Store choice a cycle ahead

The link transmitter now chooses the packet to store one lane cycle before it leaves its queue, from registers only, and stores it in the next cycle (`rtl/core/link_transmit.v`, see `runs/link-ooc-2026-12-21.md`). A channel that stores in a cycle is not chosen in that cycle. A trigger that is chosen while the trigger channel has nothing older to send enters the offer register in the cycle of the choice, and a trigger chosen while an older one waited takes the direct path as it leaves its queue if the older one has gone. The select stage now reads the registered pending flags directly, so the separate choice register in front of it is gone and a buffer read reaches the offer a cycle sooner.

`model/link_pipeline.m` follows these rules:

- a registered choice (`pick`, `pick_chan`) made from the queue heads and room flags of the cycle, in priority order, skipping the channel that stores in the cycle; the store, the write pointer and the queue take happen in the next cycle;
- the direct path decided in the cycle of the choice, or in the cycle of the store when no direct offer of that trigger was made, with the trigger's data taken from its queue head;
- the select stage fed from `wanted()` in the same cycle, without the `choice` variable.

The trigger timer now starts for every trigger that is chosen, or leaves its queue, while its channel has nothing older to send and no RSM waits. A new assertion, `chosen queue head missing`, checks that a chosen queue still holds its packet when the packet is stored.

The other RTL changes of this step do not change the model's rules. The pending flags and the acknowledgment sign now come from compares registered a cycle ahead, but they stand for the same pointer compares that the model makes, and the smoke testbench checks every pending flag against its pointers in every cycle. IDL and RTR points are window-tested a cycle later than before, and the model's events are the cycles in which a set acts on the pointers, which this does not change.

`make model MODEL_CHECKS="pipeline-safety pipeline-progress"` on the model of c96b249, at a load average of 14 to 25 on 15 cores:

| Check | States before | Time before | States after | Time after | Result after |
|---|---|---|---|---|---|
| pipeline-safety | 465,025 | 249 s | 423,552 | 240 s | no error |
| pipeline-progress | 174,025 | 156 s | 160,956 | 138 s | no error |

```
model: pipeline-safety: 423552 states, 26896000 rules fired in 240s.
model: pipeline-safety: passed in 240 s
model: pipeline-progress: 160956 states, 3456720 rules fired in 138s.
model: pipeline-progress: passed in 138 s
model: all checks passed
```

The "before" figures are those of the masked-RTR section of `runs/model-2026-12-20.md`. pipeline-safety fires 26.9 million rules against 30.3 million before. The check time depends on the machine load. Earlier runs of the same model at a load of 30 to 50, with each check getting 0.9 to 1.3 cores, took 356 s for pipeline-safety (finished with `MODEL_LIMIT=1500`) and 292 s for pipeline-progress, and two `make model` runs stopped pipeline-safety at the 300 s limit. The compiled check alone, given its two cores, used 435 s of CPU time and finished in 217 s.

An intermediate form held one more register between the buffer read and the offer, as the RTL did for one run. Its pipeline-safety check found 919,552 states, no error, in 495 s on 4 threads. The RTL dropped that register because the routed path from the block RAM did not get shorter, and the model dropped it with the RTL.

The later transmitter commits 852cbbd and 4841001 change how the acknowledgment sign, a take's pending flag and the complete time-out count are computed, each from registers set a cycle ahead, but not the rules of the model, so the model was not changed or run again for them. The smoke testbench checks the pending flags against the pointers in every cycle on both.

## Checks seen to fail

| Changed rule | Configuration | Result |
|---|---|---|
| a channel may be chosen in the cycle in which it stores | pipeline-safety settings, copy | `chosen queue head missing` after 132 states |
| no direct path when the trigger leaves its queue | pipeline-safety settings, copy | not found: stopped by hand after 6 minutes without an error |

The second copy does not fail because the model cannot reach the case. With a window of 2 a channel has room only when nothing is stored, so a trigger is never chosen while an older trigger waits to be sent. The RTL reaches it with a window of 32, and `make link-smoke` catches the missing path: an earlier step of this change, which had the direct path at the choice only, failed the bench's two-cycle check on seeds 1 to 3 with 26, 32 and 25 failures and no other failure.

## Not checked

The direct path of a trigger that leaves its queue after an older trigger has gone is checked only by the smoke testbench, as explained above. Progress after an RTR rewind and with a sequence number outside the window is still not checked, as before. The model has no link state, so a store that is cancelled because the link went down between the choice and the store is not modelled.

## Offer kept through an acknowledgment that moves no next pointer (review row R39)

The transmitter used to clear its offer register, and hide the RSM, on every IDL whose points lay inside the window. The offer came back from the buffer a cycle later, so `tx_pkt_valid` was low for one cycle, and when that cycle was a slot start the PHY sent an ordered set instead of the waiting packet. From 4734705 and a56c9ae the offer is cleared, and a buffer read refused, only when the acknowledgment may move the next pointer of that channel (`ack_use` and `ack_moves`), and the RSM is hidden and its take dropped only when an acknowledgment may move some next pointer.

`model/link_pipeline.m` follows the new rule, and the constant `ACK_CLEARS_OFFER` (default false) restores the old one. Two assertions are new:

- `shown packet withdrawn before its take`: a packet shown to the PHY is still shown in the next cycle unless the PHY takes it, a rewind or time-out acts, its channel's next pointer moves, or a packet of a higher-priority channel takes its place;
- `RSM sent with stale replay points`: an RSM that the PHY takes, in a cycle that keeps the take, carries the next pointer of every channel. An RSM registered in the cycle in which a packet take acts is not checked, because the set holds the point from before the take for that one cycle and the PHY, which takes at most once a slot, cannot take it then.

`make model MODEL_CHECKS="pipeline-safety pipeline-progress" MODEL_BUILD=build/r39fix/model/make` on the model committed with this section, at a load average of 7 to 19 on 15 cores:

| Check | States before | Time before | States after | Time after | Result after |
|---|---|---|---|---|---|
| pipeline-safety | 423,552 | 240 s | 333,536 | 197 s | no error |
| pipeline-progress | 160,956 | 138 s | 115,668 | 130 s | no error |

```
model: pipeline-safety: 333536 states, 21180032 rules fired in 197s.
model: pipeline-safety: passed in 197 s
model: pipeline-progress: 115668 states, 2486448 rules fired in 130s.
model: pipeline-progress: passed in 130 s
model: all checks passed
```

The state count falls because an offer is no longer cleared and refilled after every IDL. An earlier run of the same rule with the offer's hold and read conditions written through `moved` (the form of 4734705) found the same 333,536 states in 185 s.

### Checks seen to fail

Each copy was made with the pipeline-safety settings by `build/r39fix/model/run_copy.sh` (not committed), which applies the constants as `make model` does and runs Rumur on 2 threads.

| Changed rule | Result |
|---|---|
| `ACK_CLEARS_OFFER=true` (the rule before R39) | `shown packet withdrawn before its take` after 4 steps and 150 states: a trigger on the direct path is shown, an IDL with the points of the oldest packets clears the offer, and the trigger is gone in the next cycle |
| RSM shown through an IDL that moves a next pointer (`shown_rsm := rsm_pending & event < 2`) | `RSM sent with stale replay points` after 7 steps and 1,736 states |
| the withdrawal check without the higher-priority exception | fails after 8 steps and 4,628 states on a readout packet that a trigger on the direct path replaces, so the exception is needed |

### Not checked

The model still acts on a set in the cycle it arrives and computes `ack_moves` from the pointers, so the check covers the rule and not the RTL's registered flag. That the flag marks every move is checked only by reading and by the smoke bench. The RSM check rests on the PHY taking at most once a slot and on `phy_allowed`, which forbids only the cycle after a take. The message model was not run, because `model/link_message.m` did not change. At the time `mk/model.mk` ran no configuration with `ACK_CLEARS_OFFER=true`, so the failing run above was made by hand (the check below now runs it).

## Old offer rule as a check of its own

`make model` now also runs `old-offer-safety`, the pipeline model with `ACK_CLEARS_OFFER=true` (an acknowledgment clears the offer and hides the RSM whether or not it moves a next pointer, the rule before a56c9ae). It passes only when the model stops on `shown packet withdrawn before its take`, which it did after 4 steps (406 states, 1 s) at 2c664f2.
