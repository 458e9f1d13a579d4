Floorplan
=========

The card fills 77% of the LUT4 sites, 66% of the flip-flops, 87% of the block RAMs and 87% of the multipliers of the LFE5U-85F (synthesis of release commit 7ef3fc8, runs/release-1). The pins and the block RAMs of the two transmit FIFOs are fixed, and nextpnr's static placer places everything else. This note records where the units land, why no unit is held to a region, and which RAMs are locked.

Die
---

The fabric is 126 columns by 95 rows of tiles. Every logic tile holds four slices, so eight LUT4 and eight flip-flops. Block RAMs and multipliers sit in rows that run across the whole width, 52 sites to a row:

================  ==========================  =====  ==========================================
Resource          Rows (y)                    Sites  Main users
================  ==========================  =====  ==========================================
MULT18X18D        10, 34, 58                  156    detector 54, QR engine 40, precoder 24,
                                                     correction 14, calibration, scale, store
DP16KD            22, 46, 70, 82              208    QR engine 47, weight store 39, channel
                                                     store 38, capture 25, calibration 10,
                                                     up link 7, TX link 6
================  ==========================  =====  ==========================================

The pins fix the ends of both paths. Radio RX and user down enter in bank 6 on the lower left, radio TX leaves in bank 3 on the lower right and bank 2 on the upper right with user up, and the Ethernet PHY sits in bank 1 at the top (pin and bank plan).

Placement of the units
----------------------

The table gives, for the placement of the release RTL that met every clock after routing (seed 9 of runs/release-1, commit 7ef3fc8), the cells of each unit, their centroid, the box that holds the middle 80% of them in x and in y, and the unit's block RAMs and multipliers (``flow/path_estimate.py``, which ``flow/pnr_top.sh`` runs after every placement). x grows to the right and y downwards. A cell counts to the unit of its RTL file where only one unit uses the file and to the unit in its name otherwise, so shared files such as the multiplier wrapper and the synchronizers fall to whichever unit Yosys named them after.

.. include:: ../runs/release-1/floorplan.txt
   :literal:

Seed 9 of the candidate eb24f0b (runs/release-2, its floorplan.txt) keeps this outline, with the QR engine in the upper left, the detector in the upper right and the TX link on the right edge. The arrangement below was read on the placement of AD seed 5 (runs/full-13, commit bb772bc), the first routing of the previous RTL to meet every clock, and seed 9 of the release keeps its outline: the QR engine in the upper left, the detector in the upper right and the TX link on the right edge. The uplink enters with the receive link along the bottom left (x 5 to 44) and reaches the channel store beside it and the estimator, which spreads along the lower rows towards the capture (x 19 to 91). The QR engine fills the left half from y 11 to 60, and the weight store along the top rows (x 14 to 96) hands its sets to the detector above the middle and to the user up link in the top right corner. The downlink runs from the user down link on the left through the precoder in the lower middle and the correction on the lower right to the TX link on the right edge, with the frame timing beside it. The calibration and the scale sit on the right between the detector and the TX link. The weight store's 39 block RAMs take most of the top rows, so its readers span most of the width. Seed 6 of the AC netlist in the same run, the first routing of the card to meet every clock, has the same arrangement. The placement of runs/place-2 F seed 4, which this table replaces, had the precoder in the middle and the detector on the upper right, so the arrangement of the large units still changes from seed to seed.

Why no regions
--------------

A unit that needs many block RAMs or multipliers must take them from the shared rows, so its logic follows them across the die. The weight store's 39 block RAMs, for example, take most of a row's 52 sites, and the calibration's ten share the bottom rows with the capture and the channel store. Full-width bands, one a unit, were tried on an earlier netlist with ``ctx.createRectangularRegion`` and ``ctx.constrainCellToRegion`` (runs/full-4). The static placer did not finish its strict legalisation in 15 minutes and HeAP could not legalise a carry chain whose cells the packer had made without a unit name. We therefore bring the paths that cross a unit to registers instead (the clock and reset plan lists the reset copies), and judge each change on a placement with the path estimate.

Locked block RAMs
-----------------

Only the FIFOs of the two transmit links are held in place. Their lane_clk logic must sit between the FIFO's read port and the pins, and the placer otherwise takes any free site: on seed 1 of the netlist of commit ff06116 it put the user up link's four FIFO RAMs at x = 4, 84, 96 and 118, and the link had 517 lane_clk endpoints over the period in the path estimate (runs/full-11). ``flow/place_lock.py``, which ``flow/pnr_top.sh`` runs before placement, binds each FIFO's RAMs to the free sites nearest a point beside its pins:

=====================  ========  ===============  ==============================
FIFO                   RAMs      Pins (x, y)      Target (x, y)
=====================  ========  ===============  ==============================
user up link           7         126, 11 to 35    126, 22 (row 22, x 107 to 120)
radio TX link          6         126, 38 to 92    126, 70 (row 70, x 109 to 120)
=====================  ========  ===============  ==============================

With the same netlist and seed the user up link then had 5 endpoints over the period. Since the release both FIFOs are DP16KD blocks with 18-bit ports instantiated in ``ebr_ram``, 7 for the up link and 6 for the TX link, and the script finds them by the prefix of their FIFO instance (``u_fifo.g_ebr.u_ram``). The other units keep their RAMs free, for the reasons above. The RX links have no block RAM FIFO of their own, and the user down link's two RAMs were left free, because its read side feeds the precoder in the middle of the die.

Locks that were tried
---------------------

On the placements of netlist AE (the RTL of commit dea278a, runs/place-3) three core_clk and qr_clk paths that lead on several seeds end at a unit's block RAMs or multipliers:

- the precoder's inputs into its multipliers, with up to 12 of its 24 multipliers in rows 10 and 34 above the unit,
- a capture bank's RAM output into the bank's read register, the worst core_clk path on seeds 2, 5 and 9, with the capture's RAMs spread over x 46 to 114 on seed 5,
- the QR engine's read address into the channel store's RAM enables, the worst qr_clk path on seeds 2, 7 and 9, with the channel store's RAMs in the bottom rows or on the right.

We tried one lock for each (mult, cap and chan in the table) on netlist AF (the RTL of commit fe182d9), seeds 5 and 7, in addition to the transmit FIFO locks. Each lock bound the unit's cells of one type to the free sites nearest a target, row first and column second. The targets come from the five placements of AE seeds 2, 5, 7 and 9 and AF seed 5. The precoder's multipliers went to (53, 58), the mean x of its centroids on the nearest multiplier row, which gave row 58 from x 26 to 79. The capture's RAMs went to (85, 76), its mean centroid moved to midway between rows 70 and 82, which gave those rows from x 71 to 98. The channel store moves from seed to seed, so its RAMs went to (40, 58), between the QR engine's lower edge and the estimator, which gave rows 46 and 70 from x 19 to 60. The path estimates after placement (runs/place-lock-1) were:

=========  ==============  ==============  ==============
Run        core_clk        lane_clk        qr_clk
           MHz (over)      MHz (over)      MHz (over)
=========  ==============  ==============  ==============
AF 5       73.76 (146)     86.76 (247)     61.47 (156)
AF 5 mult  79.64 (104)     85.19 (183)     62.99 (54)
AF 5 cap   69.36 (204)     91.26 (271)     63.59 (93)
AF 5 chan  69.33 (78)      87.30 (167)     54.40 (190)
AF 7       70.01 (173)     75.15 (683)     72.92 (10)
AF 7 mult  78.56 (204)     72.85 (414)     58.39 (113)
AF 7 cap   74.10 (349)     79.87 (689)     70.77 (56)
AF 7 chan  70.44 (230)     93.01 (614)     71.08 (25)
=========  ==============  ==============  ==============

No lock improves the estimate on both seeds, so none is used. On AF the placer already puts 22 and 23 of the precoder's multipliers in row 58, and neither baseline has a precoder multiplier path over the period, so that lock's core_clk gain comes from other paths while qr_clk falls to 58.39 MHz on seed 7. With the capture's RAMs packed, a bank's RAM output into its read register is again the worst core_clk path on seed 5 (14.42 ns), because the 36 read registers of each bank follow the OR of the banks rather than their RAM. The channel store lock leaves the QR engine's read of the store at 12.61 ns on seed 7, against 12.77 ns without it, and costs qr_clk 7 MHz on seed 5. Note that the lane_clk endpoints over the period, nearly all in the TX link, which no lock touches, range from 414 to 689 on seed 7, so pinning a few dozen cells moves the estimate by hundreds of endpoints far from the locked unit. None of these placements was routed.
