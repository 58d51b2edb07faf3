# Murphi model runs

We check three models with rumur 2025.02.02 (Debian package), compiled with `cc -O2 -mcx16` (GCC 12.4) on a 15-thread Xeon at 2.0 GHz. `make -C formal` runs them, `make -C formal mutants` runs the planted faults and `make -C formal sweep` the sequence number sweep. A model run uses `THREADS` verifier threads (3 by default) and a planted fault one. Every run is cut off at 900 s, and a run that is cut off fails. The limit was 300 s until the planted fault of marks cleared at every delete, whose shortest trace took 289 s in the first run and 421 s on a loaded machine. Deadlock detection is `stuck`, so a state with work left and no enabled rule is an error. A state where everything has finished enables only an idle rule. A cover that is never hit is an error too.

## Results

| Target | Model | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| `engine` | flow engine, distinct fingerprints | 6,024,491 | 12,002,067 | 112 s | no error, six covers hit |
| `engine-fingerprint` | flow engine, both flows with one fingerprint | 7,297,385 | 14,306,913 | 137 s | no error, six covers hit |
| `sack` | one slot, SACK status and ack words | 774,600 | 2,248,204 | 17 s | no error, eight covers hit |
| `regproto` | register request protocol with restarts | 2,152,565 | 17,670,642 | 30 s | no error, liveness holds, three covers hit |

The figures are of `make -C formal all` (one job, three threads each), then `make -C formal -j3 mutants` and `make -C formal sweep`, on the tree of commit `3556abf`, with little else running on the machine. The three steps took 6.2, 8.6 and 0.5 minutes, generation and compiling included. In that run `engine-clear-all-marks` took 314 s and `engine-oldest-wins` 231 s with four packets, and commit `ab6d846` runs both with three, the figures of the table (`make -C formal -j2 engine-oldest-wins engine-clear-all-marks`, same traces). Times are the verifier's own.

## Engine model

The model follows the engine one operation frame per step. An operation is looked up at issue, before the index, status and free map are written in that frame. It reads the SRAM in cycles 0 to 5 of the next frame, ahead of the writes of the operation in front of it, and writes in cycles 6 to 9 of the frame after. The operation in its read frame takes the newest write data of the two operations ahead, word by word. The index, status and free map seen at issue are overlaid with the two operations ahead in the same way.

The size is two flows whose keys share one bucket, one bucket way and one stash entry, two SRAM slots, two ports (one per endpoint side) with FIFOs of depth 2, four packets (data or pure acknowledgment, ack value 0 or 1) and one export. Each slot holds a tag, a count word and an ack word per side and a probe word. A data packet increments its side's count, raises its ack word to the packet's ack, reads the peer's ack word, and either ends the peer's probe or may start its own. A golden copy of each flow is updated in issue order as each operation retires. After every retirement the SRAM words, status and index entry of every live flow must equal the golden copy. Ownership invariants hold in every state (one entry per flow, one entry per slot, every indexed slot allocated). Operations must retire in issue order. Reading a word that was never written, or the status of a freed slot, is an error, because the model drops a slot's words and status when the slot is freed.

Each frame is decided as in the engine. The oldest ready head moves into a fetch stage when that is empty and stays there while the frame goes to internal work. An internal operation takes the frame when no packet is ready, or when internal work is pending and the previous `RUN` frames all carried packet operations. An empty frame or an internal frame starts the count again, and a packet that fails its tag check counts as a packet frame. An export is three internal frames: frame 1 looks the flow up, reads the tag and A's count and opens the export, frame 2 reads B's count and the probe word, and frame 3 reads both ack words, deletes the index entry and frees the slot. Frames 2 and 3 carry frame 1's slot and make their own slot compare at issue. While the export is open, a fetched packet whose lookup gives its slot is held and counts as not ready, whether the lookup found the flow's own entry or a false match, so the export's next frames take the following frames. A packet issued on the exported slot while the export is open is an error. At the retirement of frame 3 every word of the record must equal the golden copy, so each frame must have read the slot's last write, and the three frames must retire in order.

The engine stops when a frame issues nothing while nothing is in flight and a packet is fetched or internal work is pending, because no later frame can differ from that one, and the model reports this as an error. The work of the model is finite and every rejection marks a new slot, so a run that never stops ends in the idle state. This stands in for the liveness properties "an export always ends" and "a held packet always issues".

`RUN` is 2 in the model and 4 in the engine. With four packets, a run of four between export frames would leave no packet to be held. Forwarding reaches two operations back, so two packets of other slots between frames already give every pair of operations ahead that an export frame or a packet can meet. Runs of three and four packets between frames are left out.

The covers show a packet held by an open export, a head held through a false match, a packet of another slot issued between export frames, a tag mismatch between export frames, the held packet issued right behind frame 3, and an internal frame taken while a packet was ready. The `engine` run passes the false match and tag mismatch covers at once, because only the fingerprint run can reach them.

A five-packet run of an earlier version (before the tag retry was added) passed with 87,321,559 states in 418 s, over the limit, so the committed size is four packets. A liveness check that the engine can always drain all its work passed on the release 1.0 `engine` configuration in 387 s and is not part of the target for the same reason.

Each FIFO keeps tag rejection marks by slot. A rejection marks the slot of the candidate it tried, a lookup skips marked slots, the head's pop clears its FIFO's marks, and a delete clears, in every FIFO, the marks of its slot at issue. A check outside the engine's rules records, per FIFO, the slots whose present entry has rejected its head, and an entry that rejects a head a second time is an error, so the model shows that a head is rejected at most once by each entry while the index keeps it. An invariant requires that no mark names a slot that holds its head's own flow. The model keeps any number of marks per FIFO, where the engine keeps four.

The model leaves out:
- relocation between buckets (the stash takes the second flow instead)
- pend, stall, incomplete, FIN and RST status, the PRT word and the probe reservation
- aging visits, checkpoints, the export's check of the active bit and `export_credit`, so the rule that no other internal work issues while an export is open is not exercised (there is one export)
- the select frame and the FIFO's four-frame pause after a pop (a FIFO may issue again two frames later)
- runs of more than two packet frames
- probe cancellation by loss time, age or epoch
- the 16-word record and the exact word counts per frame
- more than two flows, slots or ports

## SACK model

The `sack` model is the pipeline of the engine model reduced to one slot whose flow exists, so that both directions meet on every operation. Endpoint A sends data segments of one unit starting at 0, 1 or 2, with an ack of 0 and a SACK summary of none, blocks or blocks above the ack. Endpoint B sends pure ACKs with an ack of 0 to 3 and a summary of none, blocks, blocks above, a D-SACK or a D-SACK with blocks above. Every packet carries the ACK flag. Three packets issue in any spacing, back to back or after empty frames. The start states have A's data up to 1 or 2 with A's hole set or clear, and B unseen or seen with an ack of 0 or 1 and its sack bits both set or both clear.

The slot holds SEQ_X (seq_high and hole), ACK_X (ack, ack_seen, dupack, sack_sent, sack_hole) and CNT_X (applied events, saturating at 3) for each side, and the status seen_X, cnt_X and pend_X. An operation chooses its class and read set at the start of its read frame from the status that the operation ahead has computed, reads SEQ_E, ACK_E, ACK_P when P is seen and CNT_E when cnt_E is set and an event is pending, and takes the newest of the two previous writes of each word over the SRAM. It writes SEQ_E, ACK_E (a data operation only on a change of any bit), CNT_E when it applies a pending event, and its whole status. The rules are applied once more in issue order to a golden copy as each operation retires. The outcome and the D-SACK result of every operation, and every word and status bit after its writes, must equal the golden copy.

The rules are those of the field upgrade: the ack word cases with sack_hole written on a greater and an equal ack, sack_sent sticky, the one dupack bit, the first packet's ack word, classification step 4 with P's dupack and sack_hole counted only with ack_seen_P, and a D-SACK result from every operation whose summary has it, which changes no pending event, count or status bit. Without probes, group (b) is taken when nothing is pending and group (c) otherwise. Numbers never wrap in the model, so compares need no modulo.

The covers show a D-SACK in the frame after the retransmission of its peer, a retransmission in the frame after a D-SACK and two frames after an ACK of B, a pure ACK right behind a D-SACK, a retransmission decided by B's sack_hole, a reorder, a spurious retransmission and a pending event applied.

A one-off run with four packets passed with 5,191,565 states and 27,652,271 rules fired in 238 s on three threads, with every cover hit. That is too close to the five-minute limit for the target, which keeps three packets.

The model leaves out the tag, index and lookup (the engine model covers them), probes, stalls, FIN and RST, packets without the ACK flag, data from B and pure ACKs from A, the D-SACK length, and sequence numbers that wrap.

## Register protocol model

One collector carries out three requests with a write, one at a time, and each direction of the network holds at most two messages and may lose, duplicate or reorder them. The device keeps the number and response of the last executed request with a write, answers a repeat of the kept number with the kept response, executes only the kept number + 1 and ignores any other number. A read-only request returns STATUS bit 5 and KEPT_SEQUENCE. The device powers up once at any point with a new start number, and the collector restarts once at any point, abandons the request it was carrying out and starts again by reading the kept number. The collector follows the rules of the specification: it numbers its next request from the value read, accepts a response only with its own number and echoed commands, moves a request whose number another request took to the next number, and after an unanswered request reads the kept number and gives the request up as of unknown outcome when the value shows a power-up.

Each message carries, for the checks only, the request its commands came from. The checks are that no request executes twice, that an accepted response answers its own request, that a request moved to a new number has not executed, and that no request of the collector's first start executes once a request of its second start has been answered. Liveness (every request can still complete from every reachable state) stands in for progress under fair delivery. Covers show completion, completion after a power-up that a copy of an executed request outlived, and completion by the restarted collector.

The rules compare numbers only for equality and succession, so the model shifts every number after each device step to make the kept number 0. States that differ only by an offset then merge, and the choice of start number costs no states. A start number that the collector cannot predict is modelled as one whose value and next three successors no message in flight, no read response and no number of the collector's carries. Numbers run modulo 16, so a state whose numbers are spread widely enough has no such start and cannot power up there. The covers show that power-ups with a copy of an executed request in flight are reached. The model therefore shows that the rules hold when the start number misses every number in use, and says nothing about how likely a miss is.

The model leaves out malformed requests, the content of commands beyond their identity, the frame FIFO ahead of the port (a full FIFO is a loss), ARP, more than one power-up or collector restart, and more than three requests. Two requests with the same commands are treated as different, although a collector cannot tell their responses apart. A one-off run with four requests and numbers modulo 20 passed with 11,865,928 states in 246 s on two threads, with all three covers hit. That is too close to the five-minute limit for the target, which keeps three requests.

## Planted faults

Each fault flips one switch in a copy of its model. The mutant targets run with one thread, so each trace is a shortest one.

| Target | Fault | Failure | Steps | Time |
|---|---|---|---|---|
| `engine-no-far` | no forwarding from the operation two ahead | packet classified from a stale flow state | 7 | 2 s |
| `engine-no-near` | no forwarding from the operation ahead | two flows get one slot | 5 | 1 s |
| `engine-oldest-wins` | the older of the two operations wins (three packets) | two flows get one slot | 13 | 12 s |
| `engine-read-set-at-issue` | class and read set fixed at issue | probe end missed | 9 | 19 s |
| `engine-late-mark-clear` | a delete leaves the marks of its slot, so a mark outlives its entry | a mark holds a slot of its head's own flow | 12 | 146 s |
| `engine-clear-all-marks` | a delete clears every mark, not only those of its slot (three packets) | head rejected twice by one entry | 15 | 16 s |
| `engine-export-let-through` | a packet of the exported slot is not held | packet issued on the exported slot inside its export | 8 | 11 s |
| `engine-export-compare-once` | export frames 2 and 3 keep frame 1's slot compare | word read that was never written | 12 | 155 s |
| `engine-held-ready` | a held packet counts as ready | engine stopped with work pending | 11 | 98 s |
| `sack-dsack-sets-pend` | a D-SACK sets pend_E to spurious when it is clear | pending event differs | 3 | 1 s |
| `sack-forward-drops-bits` | forwarding of ACK_X carries ack, ack_seen and dupack only | word read that was never written | 3 | 4 s |
| `sack-hole-kept-on-equal-ack` | an equal ack leaves sack_hole | ack word differs | 3 | 1 s |
| `sack-change-of-ack-only` | a data operation writes ACK_E only on a change of ack, ack_seen or dupack | ack word differs | 3 | below 1 s |
| `sack-status-at-issue` | class, read set and status write taken at issue | cnt bit differs | 4 | 14 s |
| `regproto-any-other` | any number other than the kept one executes | request executed twice | 8 | below 1 s |
| `regproto-short-sequence` | numbers modulo 3 for three requests | request executed twice | 13 | below 1 s |
| `regproto-no-replay` | a repeat of the kept number is ignored | liveness violated | 22 | 45 s |
| `regproto-device-reset` | a `sys_clk` reset clears the kept number | request executed twice | 8 | below 1 s |
| `regproto-start-empty` | the device powers up with nothing kept | request executed twice | 8 | below 1 s |
| `regproto-no-echo-check` | the collector accepts a response by its number alone | accepted response answers another request | 11 | below 1 s |
| `regproto-unknown-resent` | after a power-up the collector sends its unanswered request again | request executed twice | 12 | 1 s |

Steps count every rule in the trace, packet arrivals and network events included.

The fault of release 1.0 in which other operations may issue between the frames of an export (`engine-split-export`) describes the interleaving that release 2.0 allows, so its switch is gone. `engine-export-let-through` takes its place.

## Counterexamples of the new faults

Ports are those of the model, port 0 for endpoint A and port 1 for endpoint B, and frames are operation frames of one engine.

- `engine-export-let-through` (8 steps). Flow F0 is created by a data packet on port 0, the scan picks it, and export frame 1 issues with no packet waiting. A data packet of F0 then arrives on port 0, its lookup gives F0's slot, and it issues in the next frame, between frames 1 and 2. With the check at issue removed, a one-off run failed in 13 steps and 143 s on the data check, because frame 1 had read A's count before the packet's write (`export frame 1 read a stale count`).
- `engine-export-compare-once` (12 steps). Flow F0 is created on port 0 and F1 on port 1, F0's second data packet issues, and export frame 1 of F0 takes the next frame because two packet frames came before it and F1's pure ACK is ready. Frame 1's compare finds F0's data packet one ahead. F1's ACK issues between frames 1 and 2, and frame 2 keeps frame 1's compare, so in its read frame it takes F1's status and write data for F0's slot. It then reads CNT_B of F0, which endpoint B never wrote.
- `engine-held-ready` (11 steps). F0 is created on port 0, the scan picks it and frame 1 issues with nothing waiting. A packet of F0 arrives on port 0 and is fetched, and its lookup gives the exported slot, so it is held. Counted as ready, it keeps frame 2 out, the frames stay empty, and once the pipeline has drained the engine has stopped with the export open.
- `sack-dsack-sets-pend` (3 steps). B, not yet seen, sends a pure ACK with a D-SACK block, and its operation sets pend_A to spurious.
- `sack-forward-drops-bits` (3 steps). B's first packet, a pure ACK, is followed in the next frame by A's data, which takes B's forwarded ack word without its sack bits and reads sack_hole_B from an SRAM word that B never wrote. A one-off run with B seen and no SACK summary on A's data failed in 4 steps: B sends a pure ACK with blocks, then another pure ACK in the next frame, which writes ACK_B back with sack_sent clear.
- `sack-hole-kept-on-equal-ack` (3 steps). A sends data with blocks above its unchanged ack, and ACK_A keeps sack_hole clear.
- `sack-change-of-ack-only` (3 steps). A sends data with SACK blocks and an unchanged ack, and ACK_A is not written, so sack_sent_A stays clear.
- `sack-status-at-issue` (4 steps). A sends two retransmissions back to back, and the second takes its status at issue, before the first has set pend_A, so it sets pend_A again where it should add both events to CNT_A. A one-off run in which A sends only the first packet failed in 4 steps: A's retransmission is followed in the next frame by B's first pure ACK, whose status write carries pend_A as it was at issue, so the pending retransmission is lost.

## Failures found on the way

The first fingerprint run failed in 7 steps. Flow F0 was created from side A, a packet of F1 (same fingerprint) from side B was tried at F0's in-flight entry, and A's next F0 packet issued behind it took the F1 packet's planned status, so it saw side B as seen and read B's ack word, which was never written. At issue the status of the operation ahead is only a plan, because that operation may still fail its tag check and decides its probe state in compute. We now choose the class and the read set at the start of the read frame from the status left by the previous operation's compute, and an operation that fails its tag check writes nothing back.

Two earlier failures were faults of the model, not of the engine rules. One read the sender side of an export, which has none. The other dropped a slot's words when the export computed rather than when it freed the slot, so a packet retiring just ahead of the export found its own slot empty.

The register protocol as first written (execute any number other than the kept one) failed in 7 steps, and the `regproto-any-other` target keeps that fault. The sweep runs the model without restarts, with three requests, and gives the aliasing limit below. An earlier version of the model without restarts and with four requests failed at 2, 3 and 4 and passed at 5 and 6.

| Numbers modulo | 2 | 3 | 4 | 5 | 6 |
|---|---|---|---|---|---|
| Result | fail | fail | pass | pass | pass |

Since the restarts were added, the sweep's copies (one device start, one collector start) could not hit the cover of a completion after a power-on, and rumur counts a cover that is never hit as an error, so every modulus failed, 4 included, and the target stopped at 4. The sweep now removes that cover from its copies and checks that it is gone, and the table above is of that run.

A late copy aliases a new number as soon as it outlives as many requests as there are numbers, so no modulus is safe by itself. The passes only reflect the three requests of the model.

The protocol as it stood before the start number, with nothing kept after power-on, is the `regproto-start-empty` fault. Its 8-step trace is request 0 sent twice, the first copy executed, a power-up, and the second copy executed again. The `regproto-no-echo-check` trace is the collector's restart: the first start sends request 0 under the number after the kept one and restarts, the second start reads the same kept number and sends request 1 under that number too, request 0 arrives first and executes, and its response is taken for request 1's. The echo check turns that into a moved number.

The first run with restarts failed in 13 steps on the check that no request of the first collector start executes after the second start's first answer. A read response from before the power-up gave the first start a number inside the window of the new start number, because the model's choice of start number looked at the numbers of write requests and responses but not at those of read responses. A collector derives its next number from a read, so the fault was in the model, and the start number now also misses those. The run then passed.

The first runs of the new export model failed twice on faults of the model. The `engine` run failed because the cover of a tag mismatch between export frames sat in the branch of a mismatch, which a run without false matches never enters, and rumur counts a cover that is never hit as an error. The cover now passes at once in that run. The first run of `engine-export-compare-once` failed on a read of the write flags of an empty frame, which the model had left undefined. An empty frame counts as an operation without writes, so forwarding now takes nothing from one, and the fault then fails on the data it takes from the interleaved packet.

## Run on commit 796247b

The models have not changed since `ab6d846`. They ran again on the tree of `796247b` as a release check, which shows that the models and their build still pass there, not that the RTL follows them. `taskset -c 0-5 make model` ran from 16:13:24 to 16:17:22 UTC (3 minutes 58 seconds, three verifier threads per model), then `taskset -c 0-5 make -C formal -j3 mutants` from 16:17:29 to 16:21:22 (3 minutes 53 seconds) and `taskset -c 0-5 make -C formal sweep` in 23 s, with rumur 2025.02.02 and `cc -O2 -mcx16` (GCC 12.4), while the full-length runs shared the six cores. Every model passes with the states and rules of the table above, every planted fault fails with a trace of the same length, and the sweep fails at 2 and 3 numbers and passes at 4 to 6.

| Target | `3556abf`, `ab6d846` | `796247b` |
|---|---|---|
| `engine` | no error, 6,024,491 states, 12,002,067 rules, 112 s | no error, 6,024,491 states, 12,002,067 rules, 78 s |
| `engine-fingerprint` | no error, 7,297,385 states, 137 s | no error, 7,297,385 states, 84 s |
| `sack` | no error, 774,600 states, 17 s | no error, 774,600 states, 10 s |
| `regproto` | no error, 2,152,565 states, 30 s | no error, 2,152,565 states, 23 s |
| planted faults | 21 of 21 fail | 21 of 21 fail, same trace lengths (3 to 22 steps) |
| sequence sweep, modulo 2 to 6 | fail, fail, pass, pass, pass | fail, fail, pass, pass, pass |

The longest planted faults took 107 s (`engine-export-compare-once`), 94 s (`engine-late-mark-clear`) and 71 s (`engine-held-ready`), against 155, 146 and 98 s before. The models leave out what the sections above list, and none of them follows the repairs of `796247b`: the pop of a head as untracked after its fifth false match, the extra sweep for a forced export taken during a sweep, and the catch-up of a scan that lags. Those are checked by the engine unit bench (`runs/engine_bench.md`) and the top-level cases only.
