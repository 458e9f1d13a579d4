# Full-size run 5: timing-driven routing of the read-back placement

Run 4 routed the card only with the routing not timing-driven, because nextpnr 0.11 drops the constraint file's clock frequencies on a design read back from the placer's JSON. Run 5 places the card again with the correction's registered table word (RTL of commit dc63f9f, checked out at 03ecb0a) and routes the same placements both ways, to see whether timing-driven routing converges once the constraints are restored.

## Netlist and placement

`flow/synth_top.sh` (Yosys, `read_slang`, `synth_ecp5 -nowidelut`): 64,853 LUT4 positions (78%), 54,624 flip-flops, 178 DP16KD, 135 MULT18X18D. Placement A of runs/place-1 (`--placer static`, seeds 1 to 4, about 13 minutes each), placer estimates there.

## Routing

router1 on each written placement, with `--no-pack --no-place`:

- plain: `flow/pnr_top.sh` as of commit 03ecb0a (constraints not restored, routed at nextpnr's default 12 MHz target), seeds 1 to 4;
- timing-driven: `flow/pnr_top.sh` of commit 1a521ef with `PLACED` set to the same placements, `flow/route_clocks.py` constraining every fabric clock to its frequency (`ROUTE_CLOCK_SCALE=1.0`), seeds 1 to 4, and to 0.8 of it on seeds 1 and 4.

The timing-driven runs print the constraints they set, for example:

```
route_clocks: $glbnet$core_clk at 92.160 MHz
route_clocks: core_clk at 92.160 MHz
```

Remaining arcs of 308,482 by routing time (the router's own clock), and the state when each was stopped:

| Seed | Routing | 30 min | 60 min | 90 min | 120 min | 150 min | 180 min | 210 min | When stopped |
|---|---|---|---|---|---|---|---|---|---|
| 1 | plain | 185,698 | 147,923 | 122,999 | 109,602 | 98,487 | 87,989 | 78,720 | 72,387 at 232 min |
| 1 | timing-driven | 167,539 | 134,665 | 117,944 | 98,275 | 88,055 | 79,068 | 69,352 | 60,851 at 228 min |
| 1 | timing-driven, targets x 0.8 | 171,554 | 135,206 | 119,043 | 99,840 | 89,968 | 83,578 | 70,862 | 66,261 at 228 min |
| 2 | plain | 208,600 | 169,844 | 132,733 | 130,934 | | | | 131,627 at 144 min |
| 2 | timing-driven | 182,630 | 149,412 | 146,144 | 128,681 | | | | 111,723 at 145 min |
| 3 | plain | 281,599 | | | | | | | 279,788 at 32 min |
| 3 | timing-driven | | | | | | | | 272,875 at 26 min |
| 4 | plain | 239,642 | | | | | | | 226,948 at 59 min |
| 4 | timing-driven | 217,250 | | | | | | | 185,523 at 57 min |
| 4 | timing-driven, targets x 0.8 | 213,243 | | | | | | | 208,066 at 41 min |

No routing of run 5 finished. Seeds 3 and 4 were stopped within the first hour, where they had fallen far behind seed 1, to give their cores to run 6; seed 2 after two and a half hours, and seed 1 after nearly four, when it could no longer finish in the time the run had left.

## What it showed

- The restored constraints take effect: `flow/route_clocks.py` found a net for each of the eight fabric clocks and set its target before routing, so router1 weighed the real clocks, which run 4's routing did not. No run got far enough to report a routed Fmax.
- On the same placement, timing-driven routing kept pace with plain routing (seed 1: 60,851 arcs left after 228 minutes against 72,387 after 232 minutes without timing; seed 2: 111,723 against 131,627 after 145 minutes), so the constraints are not what holds router1 back on this card.
- Scaling the targets to 0.8 made no difference on seed 1 (66,261 arcs left after 228 minutes).
- Every placement of this netlist routes more slowly than run 4's seed 4 did (34,491 arcs left at 150 minutes there). How fast router1 converges depends on the placement more than on anything else tried.

![placement, seed 1](placed.png)

Each square is one tile of the seed 1 placement, its red level the share of its logic sites in use; blue squares hold a used block RAM or multiplier (`flow/placement_png.py` on nextpnr's `placed.svg`).
