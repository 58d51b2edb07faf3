# Murphi model runs

We check two models with rumur 2025.02.02 (Debian package), compiled with `cc -O2 -mcx16` (GCC 12.4) on a 15-thread Xeon at 2.0 GHz. `make -C formal` runs both, `make -C formal mutants` runs the planted faults and `make -C formal sweep` the sequence number sweep. Every run is cut off at 900 s, and a run that is cut off fails. The limit was 300 s until the planted fault of marks cleared at every delete, whose shortest trace took 289 s in the first run and 421 s on a loaded machine. Deadlock detection is `stuck`, so a state with work left and no enabled rule is an error. A state where everything has finished enables only an idle rule.

## Results

| Target | Model | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| `engine` | flow engine, distinct fingerprints | 4,410,385 | 10,302,073 | 27 s | no error |
| `engine-fingerprint` | flow engine, both flows with one fingerprint | 6,029,807 | 13,678,503 | 68 s | no error |
| `regproto` | register request protocol with restarts | 2,152,565 | 17,670,642 | 38 s | no error, liveness holds, three covers hit |

The figures are of `make -C formal all mutants sweep` (three jobs) on the tree of commit `f3bf01b` with the sweep and limit of this record, which took 12 minutes while place and route and simulations shared the machine, so the times are two to three times those of an idle machine. Generating and compiling the three verifiers takes about a minute more. The `regproto` figures are of the run with the start number and the restarts, made with `--threads 2` on the tree whose parent commit is `b82320a`.

## Engine model

The model follows the engine one operation frame per step. An operation is looked up at issue, before the index, status and free map are written in that frame. It reads the SRAM in cycles 0 to 5 of the next frame, ahead of the writes of the operation in front of it, and writes in cycles 6 to 9 of the frame after. The operation in its read frame takes the newest write data of the two operations ahead, word by word. The index, status and free map seen at issue are overlaid with the two operations ahead in the same way.

The size is two flows whose keys share one bucket, one bucket way and one stash entry, two SRAM slots, two ports (one per endpoint side) with FIFOs of depth 2, four packets (data or pure acknowledgment, ack value 0 or 1) and one export. Each slot holds a tag, a count word and an ack word per side and a probe word. A data packet increments its side's count, raises its ack word to the packet's ack, reads the peer's ack word, and either ends the peer's probe or may start its own. A golden copy of each flow is updated in issue order as each operation retires. After every retirement the SRAM words, status and index entry of every live flow must equal the golden copy. Ownership invariants hold in every state (one entry per flow, one entry per slot, every indexed slot allocated). Operations must retire in issue order. Reading a word that was never written, or the status of a freed slot, is an error, because the model drops a slot's words and status when the slot is freed.

A five-packet run of an earlier version (before the tag retry was added) passed with 87,321,559 states in 418 s, over the limit, so the committed size is four packets. A liveness check that the engine can always drain all its work passed on the `engine` configuration in 387 s and is not part of the target for the same reason.

Each FIFO keeps tag rejection marks by slot. A rejection marks the slot of the candidate it tried, a lookup skips marked slots, the head's pop clears its FIFO's marks, and a delete clears, in every FIFO, the marks of its slot at issue. A check outside the engine's rules records, per FIFO, the slots whose present entry has rejected its head, and an entry that rejects a head a second time is an error, so the model shows that a head is rejected at most once by each entry while the index keeps it. An invariant requires that no mark names a slot that holds its head's own flow. The model keeps any number of marks per FIFO, where the engine keeps four.

The model leaves out:
- relocation between buckets (the stash takes the second flow instead)
- pend, stall, incomplete, FIN and RST status, the PRT word and the probe reservation
- the one-frame-in-five rule for internal operations (an export may take any frame)
- probe cancellation by loss time, age or epoch
- the 14-word record and the exact word counts per frame (the export has two frames)
- more than two flows, slots or ports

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
| `engine-no-near` | no forwarding from the operation ahead | two flows get one slot | 5 | below 1 s |
| `engine-oldest-wins` | the older of the two operations wins | two flows get one slot | 12 | 162 s |
| `engine-read-set-at-issue` | class and read set fixed at issue | probe end missed | 9 | 17 s |
| `engine-split-export` | other operations may issue between the frames of an export | record with a stale count | 11 | 113 s |
| `engine-late-mark-clear` | a delete leaves the marks of its slot, so a mark outlives its entry | a mark holds a slot of its head's own flow | 9 | 39 s |
| `engine-clear-all-marks` | a delete clears every mark, not only those of its slot | head rejected twice by one entry | 14 | 421 s |
| `regproto-any-other` | any number other than the kept one executes | request executed twice | 8 | below 1 s |
| `regproto-short-sequence` | numbers modulo 3 for three requests | request executed twice | 13 | below 1 s |
| `regproto-no-replay` | a repeat of the kept number is ignored | liveness violated | 22 | 33 s |
| `regproto-device-reset` | a `sys_clk` reset clears the kept number | request executed twice | 8 | 1 s |
| `regproto-start-empty` | the device powers up with nothing kept | request executed twice | 8 | below 1 s |
| `regproto-no-echo-check` | the collector accepts a response by its number alone | accepted response answers another request | 11 | below 1 s |
| `regproto-unknown-resent` | after a power-up the collector sends its unanswered request again | request executed twice | 12 | below 1 s |

Steps count every rule in the trace, packet arrivals and network events included.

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
