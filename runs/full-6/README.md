# Full-size run 6: the card with the correction on its multipliers' registers, timing-driven

## Netlist and placement

RTL of commit abff01c (the correction's `cb s'` multipliers on their own input and output registers, its operands and saturation decided a stage earlier), `make top-full TOP_SEEDS="1 2 3"` from a checkout of that commit. `flow/synth_top.sh`: 64,960 LUT4 positions (78%), 53,987 flip-flops, 178 DP16KD (86%), 135 MULT18X18D (87%). Placement B of runs/place-1 (`--placer static`, seeds 1 to 3). Routing: router1, timing-driven through `flow/route_clocks.py` at the real frequencies. The placer's utilization, seed 1:

```
Info: 	        TRELLIS_COMB:   68999/  83640    82%
Info: 	          TRELLIS_FF:   53987/  83640    64%
Info: 	              DP16KD:     178/    208    85%
Info: 	          MULT18X18D:     135/    156    86%
```

![placement, seed 1](placed.png)

Each square is one tile of the seed 1 placement, its red level the share of its logic sites in use; blue squares hold a used block RAM or multiplier (`flow/placement_png.py` on nextpnr's `placed.svg`).

## Routing progress

Remaining arcs of 308,482 by routing time:

| Placement | 30 min | 60 min | 90 min | 120 min | 150 min | 180 min | 210 min | When stopped |
|---|---|---|---|---|---|---|---|---|
| B seed 1 | 146,780 | 101,201 | 84,288 | 59,457 | 49,212 | 31,134 | 23,368 | 21,409 at 229 min |
| B seed 2 | 164,228 | 127,695 | 106,499 | 94,180 | 78,170 | 63,396 | | 59,056 at 205 min |
| B seed 3 | 207,099 | | | | | | | 207,099 at 34 min |
| C seed 1 (heap) | 259,693 | 259,792 | | | | | | 259,792 at 63 min |
| C seed 2 (heap) | 236,249 | 213,699 | | | | | | 209,371 at 70 min |

Placement C is the heap placement of commit f834fa2 (runs/place-1), routed the same way from `make top-full` with `PLACER=heap` at commit e4418be.

## Result

No routing finished, so there is no routed Fmax, hold count, crossing bound or bitstream from this run. B seed 1 came closest. In the router's log (one line per 1,000 arcs routed: how many of them needed other arcs ripped up, how many did not, the arcs still to route, and the batch time) the share routed by ripping up others averaged 21% of a batch in the first five minutes and 43% after the first half hour, and in its last 30 minutes the arcs to route fell by only 4,792, from 26,201 to 21,409, at 15 to 40 s a batch:

```
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:    1510000 |   581852     920325 |  615   385 |     21454|      40.18   13631.94|
Info:    1511000 |   582445     920732 |  593   407 |     21419|      32.99   13664.93|
Info:    1512000 |   582961     921216 |  516   484 |     21453|      39.43   13704.36|
Info:    1513000 |   583490     921687 |  529   471 |     21409|      14.04   13718.40|
```

It was stopped there, since it could not finish in the time the run had left. Seeds 2 and 3 of B and both heap placements were stopped earlier, when they had fallen far behind seed 1 (seed 3 and C seed 1 spent minutes on a batch of 1,000 arcs). Run 4's seed 4, the only placement that routed, had 34,491 arcs left at 150 minutes and finished at 199; B seed 1 had 49,212 left at 150 minutes.

The placer's and the path estimate's figures of these placements are in runs/place-1.

