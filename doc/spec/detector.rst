Detector
--------

The detector applies each block's 6 x 16 weights to the sample stream of every uplink slot and sends six soft symbols per subcarrier to the user up link. It works on groups of three subcarriers of one block. A group holds 48 samples, exactly 16 words of the ``smp`` stream, and the 18 complex MACs take it in 16 core_clk cycles: in cycle k each MAC multiplies antenna k of its subcarrier by its user's weight for antenna k. Every MAC is three MULT18X18D, so the array uses 54 multipliers. Each multiplier holds its operands and its product in its own input and output registers (``mac_mult``), so a product comes two cycles after its operands.

Rates
~~~~~

====================================  ==============================================
Quantity                              Value
====================================  ==============================================
Capacity                              3 vectors / 16 cycles x 92.16 MHz = 17.28 M/s
Demand                                16.8 M vectors/s, 2.8% below capacity
Stream words a slot                   134,400 / 3 = 44,800 in 46,080 cycles
Average cycles a block at the input   64 words x 46,080 / 44,800 = 65.83
====================================  ==============================================

The processor takes a new group in the cycle that follows the last antenna of the previous one, so it never runs slower than 16 cycles a group.

Slots and symbols
~~~~~~~~~~~~~~~~~

The detector takes words whose ``smp_type`` is 0 (uplink) or 1 (uplink with pilot) and emits all 8,400 vectors of such a slot, in order. In a type 1 slot symbol 0 is the pilot. Its 400 groups still pass through the queue and the processor in their place, but with zero weights, so vectors 0 to 1,199 leave as zero soft symbols at the same rate and time as in a type 0 slot. The user up link opens its window from the first vector of a slot, and with this rule every uplink slot starts at vector 0 and runs at the sample rate. Words of type 2 and 3 are not detected, but their slot still passes through the reader's slot boundary below.

A word with sample index n lies in group ``g = n div 48`` (vectors 3g to 3g + 2) at word ``(n mod 48) / 3``. The group's block is ``b = (g mod 400) div 4`` and its symbol is ``g div 400``. The RTL takes ``g`` as ``floor(10923 (n div 16) / 2^15)``, which equals ``(n div 16) div 3`` for every vector below 8,400.

Arithmetic
~~~~~~~~~~

For user u of a vector the detector forms the exact complex sum over the 16 antennas ::

    acc = sum_a W[u, a] y[a]

with 17-bit weights and 12-bit samples, and rounds each part to 8 bits::

    soft_I = sat8(floor((acc_I + 2^15) / 2^16)),   soft_Q likewise

where sat8 clamps to -128 to 127. Each complex product uses three multipliers on the pre-added operands ::

    k1 = yI (WI + WQ),  k2 = WI (yQ - yI),  k3 = WQ (yI + yQ)
    re = k1 - k3,       im = k1 + k2

The pre-added weight lies in -131,072 to 131,070 and fits the 18-bit port because W has 17 bits. The pre-added samples have 13 bits. Every product is at most 2^28 in magnitude, and the sum of 16 products of either part at most 2^32, so three 34-bit accumulators (one per product) hold every case exactly. The k1 accumulator starts at 2^15, which carries the rounding half into both parts. The combined parts are then shifted by 16 and clamped.

Worked extreme: ``W = -65536 - 65536j`` on all antennas and ``y = -2048 - 2048j`` give ``acc_Q = 16 x 2 x 65536 x 2048 = 2^32`` and ``acc_I = 0``, so the soft symbol is ``0 + 127j``.

Sample ring
~~~~~~~~~~~

Samples wait in three block RAMs of 256 x 24 bits. Word w of the group in queue entry e writes sample j of the word into bank j at address ``{e, w}``, so the ring holds the 16 entries of the queue below. The ring is addressed by entry and not by group number, because a dropped group leaves a gap in the group numbers. With group addressing a group could then overwrite the words of a group 16 numbers earlier that is still waiting. Antenna k of subcarrier sc of the group is sample ``16 sc + k``, which is in bank ``(sc + k) mod 3`` at word ``(16 sc + k) div 3``. In each cycle the three subcarriers fall in three different banks, so every bank has one read a cycle. The ring needs 18 kbit, so it sits in 3 EBRs. In the first placement Yosys had put it in LUT RAM, 512 TRELLIS_DPR16X4 together with the weight cache.

Weight loading
~~~~~~~~~~~~~~

Every group entry in a 16-entry queue is tagged with a cache buffer as soon as its first word arrives. A pilot group is marked in the queue, and the loader flags it zero as it does every group of a slot without a weight set, so it never requests a block for it. When a group needs a block that is not the last one loaded, the loader asks the weight store for it (``det_req``, ``det_block``) into the other buffer, once no queued group still uses that buffer. The loader takes ``det_ld_done`` through an entry register (``ld_done_seen``) and asks in the cycle after the done, so the turnaround is two cycles. A group starts only when its buffer's load has ended. The start registers count a buffer as ready from the entry register, in the cycle before its ready flag is set, so the first group of a block starts as early as it would with the done taken straight from the store.

The cache has two copies, one per load lane, of six user RAMs of 32 x 34 bits (two buffers of 16 antennas), and a flag per entry that marks which lane wrote it last. Both load words of a cycle can therefore address the same user.

Requirement on the store. The input gives a new block every 65.83 cycles on average, and loads cannot overlap. The time from ``det_req`` to ``det_ld_done`` must therefore stay at or below 63 cycles on average over a slot, which leaves two cycles of turnaround and a margin of 0.8 cycles a block. At exactly 1.5 words a cycle a load takes 64 cycles plus the store's latency, which is too slow: in our debug run with 64 cycles and a latency of one the queue overflowed within the first slot. The ring's 16 groups absorb the first load of a slot (up to 4 groups behind) and jitter, but not a steady shortfall. The weight store's section gives at most 58 cycles, which meets the requirement with 5.8 cycles a block to spare. In the unit testbench a 63-cycle store keeps up and a 64-cycle store does not, both with the registered done and without it. A version whose start registers waited for the ready flag dropped 318 groups with a 63-cycle store, which would have broken the requirement.

Slot boundary
~~~~~~~~~~~~~

The first word of every slot, of any type, puts a slot-start entry in the queue. If the queue is full, the start goes in with the first later word of the slot that finds room, so a slot start is never lost. When the loader reaches it, and the previous slot's last load has ended, it pulses ``det_slot_start``. With the detector keeping up this is within 70 cycles of the first word. The store switches the reader's set at that pulse, so no block of the old slot is ever loaded from the new set. The loader samples ``det_set_valid`` three cycles after the pulse. It registers the input before its decision logic, because the handoff drives it from next-state logic, so it waits one cycle longer after the pulse than it did without the register, and it sees a set dropped in mid-slot one cycle after the input falls. If no set is valid the slot's groups run with zero weights and every soft symbol is 0.

Output
~~~~~~

The three vectors of a group leave on consecutive cycles, in vector order, after the group's last accumulation. ``soft_vec`` is the 14-bit vector index ``symbol * 1200 + subcarrier`` (0 to 8,399).

Ports
~~~~~

=====================  =====  ===  ==========================================================
Signal                 Width  Dir  Meaning
=====================  =====  ===  ==========================================================
``smp_*``              -      in   sample stream, core_clk
``det_slot_start``     1      out  reader slot boundary, see above
``det_set_valid``      1      in   a set is active for the detector
``det_req``            1      out  pulse, load ``det_block``
``det_block``          7      out  block number
``det_ld_*``           -      in   load words, as in the weight reader ports
``soft_*``             -      out  soft-symbol stream
``det_overrun``        1      out  pulse, a group was dropped because the queue was full
=====================  =====  ===  ==========================================================

Overrun
~~~~~~~

The queue fills only when loads are slower than the requirement above. A group is queued at its word 0, and if the queue is full in that cycle the whole group is dropped. None of its words enters the ring, ``det_overrun`` pulses once, and its three vectors are never sent. Every later group keeps its own vector index, so each vector that is sent is right and in its place. The user up link sends the missing soft symbols as zero and counts them. A group whose word 0 is missing from the stream is dropped in the same way, without a ``det_overrun`` pulse.

Dropping groups does not relieve a slow store, because the other groups of a block still need its load. Under a steady shortfall the queue stays full and a quarter or more of the groups are lost. In the unit testbench (``make mac-tb-detector``, one uplink slot of 2,800 groups at 35 words in 36) a 65-cycle store dropped 934 groups and a 66-cycle store 1,446. Every missing vector belonged to a counted group, and every vector sent matched the model. The second cycle of turnaround costs these runs more groups. With the done taken straight from the store the same runs dropped 710 and 1,033 groups on the tree before the change, where this section gave 712 and 1,089 from an earlier run. The four-slot case at 66 cycles, run from a debug copy of the testbench before the done was registered, kept every slot start, dropped 1,756 groups and sent no wrong vector. It was not run again. Dropping whole blocks would lose far less. We have not built it, because the weight store's bound of 58 cycles keeps the detector out of this case.

Missing words
~~~~~~~~~~~~~

Words go missing from the stream when an RX block fails its CRC. The receive link never emits a missing sample as zero, so the detector sees a gap in ``smp_index``. A group is sent only if all 16 of its words arrive, each straight after the one before. A group whose word 0 is missing is never queued, as above. A group that misses a later word is queued at its word 0 and runs in its turn, with the ring still holding an older group's samples in the missing word's place. It is therefore marked broken, and none of its three vectors is sent. The detector tells a gap from the stream alone: a word whose index is not three above that of the last valid word, or whose slot differs, ends the open group without its last word, and the word itself is dropped, since its own word 0 has gone by. The up link sends the soft symbols of a dropped group as zero and counts them, so every vector that is sent was computed from its own samples.

A lost RX block drops the two or three groups that hold its words. Four lost blocks 500 to 503 of a slot, for example, drop groups 364 to 367 (vectors 1,092 to 1,103), of which vectors 1,093 to 1,102 have a missing sample.

Reset
~~~~~

A core_clk reset clears the queue, the loader and the output. The detector then ignores the sample stream until the first word of a slot (sample index 0). A reset in mid-slot therefore ends that slot's output, and the vectors of the slot that had not left before the reset are never sent. This is an exception to the interface's rule that the detector emits every vector of an uplink slot. The up link fills the gap with zero soft symbols and counts them. Resuming inside the slot would need a second ``det_slot_start`` in mid-slot, and after a core_clk reset the weight readers restart without a set in any case (handoff section, crossing and resets). A reset that ends before the next slot's first word loses nothing of that slot. If a slot's first word is missing after a reset, the detector waits for the slot after it.

The soft output words (the three held vectors, ``soft_data``, ``soft_vec`` and ``soft_slot``) and the queue's zero and buffer flags have no reset, so the unit's reset copy does not reach their enables across the array. The output words can still load in the first cycle of a reset while ``soft_valid`` is low. A flag is read only for an entry that the loader has passed since the reset, and the loader writes both flags of every group it passes.

A relock drops the weight set in mid-slot, and the store then refuses a load request and never ends it. The detector gives up the load in that cycle, and every group still queued for the slot is sent as zero soft symbols. Only the group already running keeps its buffer. The give-up is held off while the detector settles after ``det_slot_start``, but it makes no request then, and no load spans the switch, because the switch waits for the end of the last load.

Measured figures
~~~~~~~~~~~~~~~~

The out-of-context run ``runs/mac-ooc-3`` (``flow/ooc.sh`` at 123 MHz with the files of ``make mac-ooc``) gave 128.29, 132.31 and 130.68 MHz on seeds 1 to 3, with 10,050 LUT4, 5,364 flip-flops, 3 DP16KD and 54 MULT18X18D. The plan gives the MAC array 10,000 LUT4 and 54 MULTs, so the detector is 50 LUT4 over. nextpnr's LUT4 count includes the 1,350 LUTs taken by 225 LUT RAM cells and the 3,878 of 1,939 carry cells, which leaves 4,822 plain LUT4.

Five rules keep the queue and the loader off the critical path:

- The loader's decision starts from registers. The queue entry at the load pointer and the one after it are read a cycle ahead, each with a valid flag and its block compared with the last block as it will be, and the loader uses the one that it stepped to. An empty entry takes the word being queued. The two reads go to separate registers, because Yosys merges two LUT RAM read ports whose outputs meet in a select, and the step decision then lands in front of the read address.
- An idle group starts from ``head_ready`` alone. An entry that is ready and has not just moved is a group behind the loader, so the step over slot-start entries never applies to it.
- The complete and broken flags of an entry are cleared when its group is done, so a push never writes them. A version that cleared the broken flag at every push gave 119.9 MHz on seed 1.
- The cache's load-valid gate uses ``cache_open``, a copy of ``loading`` with the same set and clear, so the placer can keep it beside the cache. With ``loading`` itself, 20 to 40 tiles away beside the loader, the first placements missed 123 MHz on that gate.
- ``det_ld_done`` drives only its entry register. On the best card placements of runs/full-11 (V seed 4) the worst core_clk path ran from the store's done register through ``load_free`` and seven LUT levels into the store's reader (13.20 ns estimated), with the route from the store in series. ``loading``, ``cache_open`` and the ready flag now follow the registered done.

The detector was placed alone again with the same command on seed 1 after the done was registered on entry (runs/units-ooc-4).

=====================  ==========  ======  ===========  ======================================
Done                   Fmax (MHz)  LUT4    Flip-flops   Worst path
=====================  ==========  ======  ===========  ======================================
from the store         141.42      10,051  5,601        ``settling`` into the enable of
                                                        ``q_buffer``, 7.07 ns, 7 LUT levels
registered on entry    141.04      10,047  5,602        ``write_ptr`` into the enable of
                                                        ``q_pilot``, 7.09 ns, 6 LUT levels
=====================  ==========  ======  ===========  ======================================

A unit placed alone has no store beside it, so neither run shows the route that the change takes out of the request decision. In the netlist before the change ``det_ld_done`` fed four LUTs, and after it one flip-flop.

Earlier trees gave 124.1 MHz on seed 1 (``runs/mac-ooc-1``), and then 126.0, 128.2 and 135.4 MHz on seed 1 after the pilot-slot, the overrun and reset, and the missing-word changes. Those three runs are not recorded under ``runs/``. After the relock give-up the detector missed 123 MHz on all three seeds (117.70, 117.40 and 106.34 MHz, commit a35db6b in ``runs/full-3``), on paths from the group queue through the load and start decisions. The first two rules above removed those paths.

A debug testbench (not part of the repository) compared an uplink slot, a pilot slot and a slot without a weight set, 25,200 vectors at 35 words in 36, against ``detect`` of the model with no difference. It counted 8,400 vectors in the pilot slot, in order from vector 0, the first 1,200 of them zero.

Directed cases for the unit bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Weights and samples at the extremes above, with both signs.
- A type 1 slot: 8,400 vectors in order from vector 0, with zero soft symbols for vectors 0 to 1,199 and no load for them.
- A full uplink slot at 35 valid words in 36 with the store at 63 cycles a load: no ``det_overrun``.
- The same with 66 cycles a load: ``det_overrun`` must appear, since the load rate is then below demand. Every vector sent must match the model, and the vectors not sent must number exactly three for each ``det_overrun`` pulse.
- Several slots at 66 cycles a load: one ``det_slot_start`` a slot, and no wrong vector in any slot.
- A reset of 40 cycles in mid-slot with the stream running: no vector of that slot after the reset, no ``det_slot_start`` until the next slot, which must be complete.
- Two load words of one cycle on the same user, and load words on lane 1 alone.
- ``det_set_valid`` low at a slot start: all soft symbols 0.
- A stream with four lost RX blocks, a word missing in mid-group, the last word of a group together with the first word of the next, and a first word alone: no vector of a group with a missing word is sent, and every other vector matches the model.
