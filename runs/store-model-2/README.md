# Bank handoff models, run 2

The one-block form of the register model (`model/murphi/handoff_pipe.m`) had grown to 6,422,756 states and 286 s of the 300 s that `model/murphi/run.sh` allows, after the go decision began to read the copy of the load flag. We ran `make model` on c70c2c5 at 21:13 UTC while other builds were running. The load average was 2 at the start and 10 at the end, and two 3-thread runs of our own trials overlapped the one-block run, so part of its time-out is our own load. The two-block form passed, but the one-block form ran out of time and `make model` stopped there.

```
PASS  handoff_msg: 4178604 states, 36449739 rules fired in 28 s
PASS  handoff_pipe_k2: 11093462 states, 136117470 rules fired in 248 s
FAIL  handoff_pipe_k1: no result within 300 s
```

Most of those states differed only in fields that nothing reads again, or only in the polarity of the one-bit set numbers and write generations. Every rule of the register model now ends in `forget_idle`, which undefines the idle fields and keeps one polarity of the numbers and of each weight bank's generations. The specification (Bank handoff, State reduction) lists the fields and gives the reason why nothing is lost. Two new invariants guard the generation step, and a wrong undefine stops Rumur at the read. The freed time let us drop the input cut, so both forms now take every combination of the five core inputs in one cycle.

Planting progress faults showed a second problem. Rumur's liveness asks for some path to the goal from every state, and a reset or a relock from any state clears the sets and banks, so both progress properties held whatever the readers did. The message model of c70c2c5 with a precoder that never applies its frozen set (`BUG_PRE_IGNORES_FROZEN`) ended with `No error found.` Both models now have a rule that stops resets, relocks and new pilots for good, and progress is asked only after it. This doubles the states of a model that checks progress, and the message model's run went from 28 s to 86 s (at the higher load of the second run).

## After

`make model` on 882a32c, from 22:06 to 22:15 UTC, three threads. The one-minute load average of the 15-core machine was 23 to 26 during the three passing runs and 16 to 26 over the whole target (sampled every 15 s). The whole target took 8 min 42 s.

```
PASS  handoff_msg: 8357208 states, 60363666 rules fired in 86 s
PASS  handoff_pipe_k2: 440400 states, 32193030 rules fired in 64 s
PASS  handoff_pipe_k1: 469170 states, 21455581 rules fired in 107 s
```

| Model | Before (c70c2c5) | Time | After (882a32c) | Time |
|---|---|---|---|---|
| message | 4,178,604, progress met by any reset | 28 s | 8,357,208, progress proved | 86 s |
| register, 2 blocks | 11,093,462, one core input a cycle | 248 s | 440,400, any inputs | 64 s |
| register, 1 block | 6,422,756 (from the earlier specification table), two core inputs a cycle | no result in 300 s (286 s in that table) | 469,170, any inputs, progress proved | 107 s |

The slowest run keeps 193 s of the 300 s limit under this load. The reduction alone, on the old input cuts, gives the following (extra runs on 882a32c, `build/murphi-extra`).

| Form | Before | After |
|---|---|---|
| 1 block, two inputs a cycle | 6,422,756 | 234,585 |
| 2 blocks, one input a cycle | 11,093,462 | 439,684 |
| 2 blocks, two inputs a cycle | over 5.6 million, unfinished at 420 s (run 1, with liveness) | 440,400 |
| 1 block, any inputs | - | 234,585 |

Three or more inputs in one cycle reach no new state in either form.

## Planted faults

`make model-mutants` passed with every fault reported by the named check. The state counts to an error vary between runs because three threads search at once.

| Define | Model | Reported | States to the error |
|---|---|---|---|
| `BUG_QR_RESET_PUBLISHES` | message | invariant "newest set intact" failed | 23 |
| `BUG_IGNORE_FROZEN` | message | weight bank written while a reader holds it | 75,250 |
| `BUG_RELOCK_KEEPS_JOB` | message | invariant "newest set intact" failed | 562 |
| `BUG_PILOT_OVER_READING` | message | invariant "one set in progress, on one channel bank" failed | 79 |
| `BUG_PRE_IGNORES_FROZEN` | message | liveness property "readers reach the newest set" violated | 6,445,224 |
| `BUG_GO_NEEDS_BOTH_FREE` | message | liveness property "channel sets are consumed" violated | 188,946 |
| `BUG_IGNORE_LOAD` | register, 2 blocks | weight bank written while a reader holds it | 49,202 |
| `BUG_ABORT_KEEPS_STALE` | register, 2 blocks | invariant "newest set intact" failed | 2,583 |
| `BUG_RELOCK_KEEPS_JOB` | register, 2 blocks | invariant "newest set intact" failed | 3,178 |
| `BUG_EARLY_DONE` | register, 2 blocks | invariant "done in flight belongs to the core's job" failed | 1,920 |
| `BUG_QR_OTHER_BANK` | register, 2 blocks | invariant "QR job is the core's job" failed | 1,002 |
| `BUG_FORGET_LIVE` | register, 2 blocks | read of undefined value in q_c within rule "qr_clk edge" | 715 |
| `BUG_PRE_IGNORES_FROZEN` | register, 1 block | liveness property "readers reach the newest set" violated | 264,322 |
| `BUG_GO_NEEDS_BOTH_FREE` | register, 1 block | liveness property "channel sets are consumed" violated | 144,326 |

Before this run, `BUG_IGNORE_LOAD` and `BUG_ABORT_KEEPS_STALE` ran on the one-block form and `BUG_RELOCK_KEEPS_JOB` on the two-block form. All three now run on the two-block form with any inputs. We also ran them on the one-block form with any inputs, outside `make model-mutants`, and each was still reported (`BUG_IGNORE_LOAD` by the weight-bank assertion after 30,477 states, `BUG_ABORT_KEEPS_STALE` and `BUG_RELOCK_KEEPS_JOB` by "newest set intact" after 13,536 and 2,015 states). With the old progress properties, `BUG_PRE_IGNORES_FROZEN` and `BUG_GO_NEEDS_BOTH_FREE` in the register model also ended with `No error found.` in a trial build. `BUG_SKIP_ORDER` in the message model still reaches exactly the states of the correct model (8,357,208 states and 60,363,666 rules fired, both equal), so it stays out of `make model-mutants`.

## Not checked

- Progress of the register model with two blocks a set is not in `make model`. It passed once outside it (880,800 states in 165 s, at a load average of 15 to 20), which is past half the limit. The same proof before the reduction was stopped by hand in run 1.
- Progress under fairness. The liveness check finds a state from which the goal cannot be reached, but not a run that could reach it and never does.
- We did not compare the reduced and the full state sets directly, which Rumur cannot do. The reduction rests on the argument in the specification, on Rumur stopping at every read of an undefined value, and on the two guard invariants, each seen to fail on its planted fault.
- The times depend on the load. A machine busier than this one can still push a model past the limit, which fails `make model` as before.
