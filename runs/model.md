# Murphi model runs

We check two models with rumur 2025.02.02 (Debian package), compiled with `cc -O2 -mcx16` (GCC 12.4) on a 15-thread Xeon at 2.0 GHz. `make -C formal` runs both, `make -C formal mutants` runs the planted faults and `make -C formal sweep` the sequence number sweep. Every run is cut off at 300 s, and a run that is cut off fails. Deadlock detection is `stuck`, so a state with work left and no enabled rule is an error. A state where everything has finished enables only an idle rule.

## Results

| Target | Model | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| `engine` | flow engine, distinct fingerprints | 4,410,385 | 10,302,073 | 27 s | no error |
| `engine-fingerprint` | flow engine, both flows with one fingerprint | 6,688,785 | 14,856,265 | 35 to 80 s | no error |
| `regproto` | register request protocol | 762 | 5,359 | below 1 s | no error, liveness holds, completion covered |

The time of the fingerprint run varies with the load on the machine. Generating and compiling the three verifiers takes about a minute more.

## Engine model

The model follows the engine one operation frame per step. An operation is looked up at issue, before the index, status and free map are written in that frame. It reads the SRAM in cycles 0 to 5 of the next frame, ahead of the writes of the operation in front of it, and writes in cycles 6 to 9 of the frame after. The operation in its read frame takes the newest write data of the two operations ahead, word by word. The index, status and free map seen at issue are overlaid with the two operations ahead in the same way.

The size is two flows whose keys share one bucket, one bucket way and one stash entry, two SRAM slots, two ports (one per endpoint side) with FIFOs of depth 2, four packets (data or pure acknowledgment, ack value 0 or 1) and one export. Each slot holds a tag, a count word and an ack word per side and a probe word. A data packet increments its side's count, raises its ack word to the packet's ack, reads the peer's ack word, and either ends the peer's probe or may start its own. A golden copy of each flow is updated in issue order as each operation retires. After every retirement the SRAM words, status and index entry of every live flow must equal the golden copy. Ownership invariants hold in every state (one entry per flow, one entry per slot, every indexed slot allocated). Operations must retire in issue order. Reading a word that was never written, or the status of a freed slot, is an error, because the model drops a slot's words and status when the slot is freed.

A five-packet run of an earlier version (before the tag retry was added) passed with 87,321,559 states in 418 s, over the limit, so the committed size is four packets. A liveness check that the engine can always drain all its work passed on the `engine` configuration in 387 s and is not part of the target for the same reason.

The model leaves out:
- relocation between buckets (the stash takes the second flow instead)
- pend, stall, incomplete, FIN and RST status, the PRT word and the probe reservation
- the one-frame-in-five rule for internal operations (an export may take any frame)
- probe cancellation by loss time, age or epoch
- the 14-word record and the exact word counts per frame (the export has two frames)
- more than two flows, slots or ports

## Register protocol model

One collector sends four requests one at a time. Each direction of the network holds at most two messages and may lose, duplicate or reorder them. The device executes a request whose number follows the kept one (or any number when nothing is kept), keeps its number and response, answers a repeat of the kept number with the kept response, and ignores any other number. The collector retransmits on timeout and moves on only after a response with its own number. Each message carries, for the checks only, the request its body came from. The checks are that no request executes twice, that an accepted response answers its own request, and that every message a state receives is one that state expects. Liveness (every request can still complete from every reachable state) stands in for progress under fair delivery, and a cover shows completion is reached.

The model leaves out malformed requests, the content of commands, the frame FIFO ahead of the port (a full FIFO is a loss), ARP, and a collector that restarts with a new first number.

## Planted faults

Each fault flips one switch in a copy of its model. The mutant targets run with one thread, so each trace is a shortest one.

| Target | Fault | Failure | Steps | Time |
|---|---|---|---|---|
| `engine-no-far` | no forwarding from the operation two ahead | packet classified from a stale flow state | 7 | 2 s |
| `engine-no-near` | no forwarding from the operation ahead | two flows get one slot | 5 | below 1 s |
| `engine-oldest-wins` | the older of the two operations wins | two flows get one slot | 12 | 162 s |
| `engine-read-set-at-issue` | class and read set fixed at issue | probe end missed | 9 | 17 s |
| `engine-split-export` | other operations may issue between the frames of an export | record with a stale count | 11 | 113 s |
| `engine-marks-kept` | tag rejection marks used while an index write is in flight | packet classified from a stale flow state | 13 | 192 s |
| `regproto-any-other` | any number other than the kept one executes | request executed twice | 7 | below 1 s |
| `regproto-short-sequence` | numbers modulo 4 for four requests | request executed twice | 13 | below 1 s |
| `regproto-no-replay` | a repeat of the kept number is ignored | liveness violated | 15 | below 1 s |
| `regproto-device-reset` | a device reset clears the kept number | request executed twice | 5 | below 1 s |

Steps count every rule in the trace, packet arrivals and network events included.

## Failures found on the way

The first fingerprint run failed in 7 steps. Flow F0 was created from side A, a packet of F1 (same fingerprint) from side B was tried at F0's in-flight entry, and A's next F0 packet issued behind it took the F1 packet's planned status, so it saw side B as seen and read B's ack word, which was never written. At issue the status of the operation ahead is only a plan, because that operation may still fail its tag check and decides its probe state in compute. We now choose the class and the read set at the start of the read frame from the status left by the previous operation's compute, and an operation that fails its tag check writes nothing back.

Two earlier failures were faults of the model, not of the engine rules. One read the sender side of an export, which has none. The other dropped a slot's words when the export computed rather than when it freed the slot, so a packet retiring just ahead of the export found its own slot empty.

The register protocol as first written (execute any number other than the kept one) fails in 7 steps, which the `regproto-any-other` target keeps. The sweep with four requests gives the aliasing limit below.

| Numbers modulo | 2 | 3 | 4 | 5 | 6 |
|---|---|---|---|---|---|
| Result | fail | fail | fail | pass | pass |

A late copy aliases a new number as soon as it outlives as many requests as there are numbers, so no modulus is safe by itself. The passes at 5 and 6 only reflect the four requests of the model.
