# Murphi models of the A/B line arbitration

We model-checked the arbitration before writing its RTL, with the two models in `model/`, and ran them again on the final rules. `make model` builds and runs both (rumur 2025.02.02 from Debian, C compiled with `-O2 -mcx16`, two verifier threads, stuttering deadlock detection).

```
rumur --threads 2 --deadlock-detection stuttering --output build/model/<model>.c model/<model>.m
cc -std=c11 -O2 -mcx16 -o build/model/<model>.bin build/model/<model>.c -lpthread
```

## Final runs

| Model | Size | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| `line_messages` | 4 packets, 3 faults, one restart | 13,023,284 | 47,016,581 | 233 s | no error |
| `arbiter_pipeline` | 3 packets, 1 fault, rings of 5 words, queues of 2, output buffer of 2 | 3,003,181 | 17,382,708 | 137 s | no error |

```
State Space Explored:
	13023284 states, 47016581 rules fired in 233s.
State Space Explored:
	3003181 states, 17382708 rules fired in 137s.
```

A clean `make model` took 389 s for both models. The pipeline model with two faults ran once, before the queue entry and the stream data got their flop copies, and took 616 s (17,423,482 states, no error). That is past the five minutes allowed for a model, so the committed size has one fault. The message model at 4 packets and 3 faults takes about 1 GB of memory.

## What the models found

Each row was a counterexample to the rules as they stood, and the specification's arbitration section gives the rule that replaced it.

| Counterexample | Before | After |
|---|---|---|
| Start-up with the lines in two sessions | restart picked by the smaller number, old packet dropped | older sending time wins |
| Head that has just failed | line counted as silent, gap declared before the next packet was read | line is busy until its ring is empty |
| New session reaching the old expected number (restart to E - 1) | old packet taken as a duplicate | not handled, written down as an assumption, models restart further back |
| Expiry earned by one line used against the other (4 packets, 3 faults) | one shared timer, packet lost | a timer per line |
| Lagging line shows a corrupted duplicate that claims a later number, partner shows a good later number | gap from the partner's good head, lagging line's copy of E lost | every waiting head must be good |
| Ring full with the stream at the write pointer | equal pointers read as empty, stream never ends (found by a liveness run) | one ring word kept free |

Two errors were in the models themselves. The pipeline model first marked a packet confirmed when the flattener took its end beat, so a duplicate dropped in the same cycle looked like a loss. It now marks the packet when the arbiter pushes the end beat. Both models also reported a finished run as a deadlock until a toggling end rule was added.

## Planted faults

We planted faults in copies of the final models to see each check fail. The message model ran at its committed size, the pipeline model with the ring reduced to four words for the last row.

| Model | Planted fault | Caught by |
|---|---|---|
| message | restart accepted without waiting for the partner | good copy dropped before its packet was confirmed |
| message | gap on a waiting head whose verdict is unknown | good copy dropped before its packet was confirmed |
| message | failed copy with no replacement made missing at once | good copy dropped before its packet was confirmed |
| message | replacement taken from the failed line | replacement from the line that failed |
| message | restart picked by the smaller number | good copy dropped before its packet was confirmed |
| message | one gap timer for both lines | good copy dropped before its packet was confirmed |
| message | busy line taken as silent | good copy dropped before its packet was confirmed |
| message | gaps never declared | deadlock |
| message | behind numbers always duplicates | good copy dropped before its packet was confirmed |
| pipeline | no ring word kept free (ring of four words) | deadlock |
| pipeline | stream not bounded by the packet's end | data beyond the end of the packet |
| pipeline | end beat decided before the reads in flight are out | two beats in one cycle |
| pipeline | class register kept across a new expected number | start out of order |
| pipeline | line to be started not owned while its start beat is pushed | owner has a loaded head |
| pipeline | kept copy not owned while the failed copy's end beat is pushed | not caught with one fault; with two faults, owner has a loaded head (7,854,955 states, 328 s) |
| pipeline | no start stall after a verdict | not caught, no error |

The pipeline plants ran on the final model. Two of them first got through and led to fixes of the model. The class register plant passed while the model computed the class after the expected number had changed in the same cycle, and the model now classifies against the values from before the edge, as the RTL does. The end beat plant passed while the model let two beats into the output buffer in one cycle, which the RTL's single write port cannot do, and the model now allows one. Two are still not caught at the committed size. The kept-copy plant needs both copies to fail, which one fault cannot give. The start stall plant is not caught because the next packet's first word is always written after the entry can be read, so the stall is a margin, as the specification says.

## Run on a new machine

`make model` ran again on a clean export of commit `76014f7`, whose models are those of `2b762b1`, with rumur from Debian's packages (`apt-get install rumur`). Both models passed with the state counts of the earlier runs, in 5 min 27 s for the target.

```
line_messages:     No error found.  13023284 states, 47016581 rules fired in 153s.
arbiter_pipeline:  No error found.  5679855 states, 31909583 rules fired in 168s.
```

## Not checked

- Liveness. A `liveness` property on the pipeline model took over seven minutes to prove on 1.6 million states, so both models use stuttering deadlock detection instead. A livelock that cycles through two or more states would not be reported.
- The enable bit, the registers and counters, line events, payloads longer than two ring words, the 8 KB packet limit, short packets and the ring-full trigger are left out of both models.
- The pipeline model has one fault per run, and the message model four packets. Two faults in the pipeline model were run only for the two runs named above, and longer runs were not made.
- Sending times are taken to rise with every packet, across a restart too. A restart that reaches the old expected number within one skew is outside both models.
