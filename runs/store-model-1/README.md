# Bank handoff models, run 1

We ran the two Murphi models of the bank handoff (`model/murphi/handoff_msg.m`, `model/murphi/handoff_pipe.m`) with `make model`, which runs `model-handoff` and `model-mutants`. Rumur v2025.02.02, C compiled with `cc -O2 -mcx16`, three threads, a limit of 300 s a model. The models, what they check and what they leave out are described in the specification (Bank handoff, Models).

## Results

| Model | Configuration | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| message | liveness on | 4,178,604 | 36,449,739 | 39 s | no error |
| register | 2 blocks a set, 1 core input a cycle | 7,444,386 | 91,013,918 | 202 s | no error |
| register | 1 block a set, 2 core inputs a cycle | 3,962,378 | 131,749,966 | 233 s | no error |

Lines from the logs:

```
PASS  handoff_msg: 4178604 states, 36449739 rules fired in 39 s
PASS  handoff_pipe_k2: 7444386 states, 91013918 rules fired in 202 s
PASS  handoff_pipe_k1: 3962378 states, 131749966 rules fired in 233 s
```

## Cuts

| Attempt | Register model | Stopped at | Outcome |
|---|---|---|---|
| 1 | 2 blocks, every combination of core inputs in a cycle, liveness | 900 s limit, about 7.2 million states | queue still growing |
| 2 | 2 blocks, at most 2 core inputs a cycle, liveness | 420 s limit, about 5.6 million states | queue still growing |
| 3 | 2 blocks, 1 core input a cycle, liveness | stopped by hand during the liveness proof, after exploring all 7.4 million states in 245 s | proof at about 14,000 states a second, 5.1 million left |
| 4 | split into the two configurations above, no liveness | - | both pass within the limit |

Progress is therefore proved only on the message model. Done, ``qr_down``, ``core_down`` and every crossing event still meet the core inputs in any cycle in both configurations.

## Planted faults

`make model-mutants` builds each model with one define and passes only when the named check fails.

| Define | Model | Caught by | States to the error |
|---|---|---|---|
| `BUG_QR_RESET_PUBLISHES` | message | newest set intact | 16 |
| `BUG_IGNORE_FROZEN` | message | weight bank written while a reader holds it, or a set intact invariant | 31,079 |
| `BUG_RELOCK_KEEPS_JOB` | message | pre-relock set applied | 306 |
| `BUG_PILOT_OVER_READING` | message | one set in progress | 237 |
| `BUG_IGNORE_LOAD` | register (1 block, 2 inputs) | weight bank written while a reader holds it | 44,021 |
| `BUG_ABORT_KEEPS_STALE` | register (1 block, 2 inputs) | pre-relock set applied | 40,180 |
| `BUG_RELOCK_KEEPS_JOB` | register (2 blocks, 1 input) | pre-relock set applied | 5,578 |
| `BUG_SKIP_ORDER` | message | not caught | 4,178,604, all states |

The state counts to an error vary between runs because three threads search in parallel. We also saw `run.sh` fail a model that was expected to pass (`BUG_QR_RESET_PUBLISHES` run as `pass`, exit 1) and a model that ran past its time limit (`MODEL_TIMEOUT=5`, exit 1). `BUG_SKIP_ORDER` reaches exactly the states of the correct model, so it is equivalent, and it is not part of `model-mutants`.

## What this shows and what it does not

The models pass for the protocol as written in the specification. They do not check the RTL. The RTL follows the register model step by step, and a simulation of the RTL chain (estimator, channel store, a stand-in QR engine that copies the channel set, weight store, handoff) ran one published set, a qr_clk reset in the middle of the next set with its retry, a relock, and a core_clk reset in the middle of a set followed at once by a new pilot, with every loaded word compared (978 checks). The core_clk reset case failed first (192 of 978 words wrong): the orphaned engine's `done` completed the next job in the weight store, a part that the register model leaves out. With `qr_done` taken only under the write grant it passed. That simulation is not part of the repository, because the unit testbenches are written separately from the specification.
