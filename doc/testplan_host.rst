Host port testbench from the specification
==========================================

The testbench ``tb_host_spec`` (tests/host_spec) drives ``host_port`` through ``rgmii_io`` at the RGMII pins, as the site controller's PHY would, and plays the five register blocks behind its handshakes. Every expectation comes from the host protocol, register map and port tables of the interface note, the clock and reset plan and the register transport of the host-port section of the specification. The testbench was written without reading the host port's RTL beyond its port list, and it shares no file with the designer's benches in tests/host. It ends with one line per check, ``PASS`` or ``FAIL`` with the number of evaluations, and a last line ``N passed, M failed`` that counts checks. ``make host-spec-tb`` builds and runs it in CI, and ``make host-spec-faults`` (part of ``make full``) builds it on copies of the RTL with planted faults.

Set-up
------

The clocks run at the card's frequencies, each with its own phase: sys_clk 125 MHz, core_clk 92.16 MHz, qr_clk 76.8 MHz, lane_clk, rx_sclk and dn_sclk 122.88 MHz and ref_clk 30.72 MHz. RXC runs 100 ppm slow against sys_clk for most of the run and 100 ppm fast for the last 150 random requests. Each reset is asserted at once and released on the third rising edge of its own clock, as the clock module does, and ``domain_rst_req`` feeds the resets of its domains. A reset request of lane_clk, rx_sclk or dn_sclk also stops that clock for 0.3 us, as the start-up sequence of its gearboxes does. The fault monitor gets 4-bit toggle counters of every clock in ``FAULT_LIVE`` bit order, with the TX edge clocks made at twice lane_clk.

The PHY model sends preamble, SFD, frame and FCS as DDR nibbles, low nibble and RX_DV on the rising edge, with RXC 2 ns after the data (RGMII-ID). It samples the card's nibbles on both edges of TXC and collects whole frames. Frames are built and parsed by the testbench's own Ethernet, IPv4, UDP and ARP code, from four hosts with different MAC, IP and UDP port.

Each stand-in register block holds its domain's registers with their reset values and access types, and returns a value made from the address for every unit-owned register and capture sample, so a word read from the wrong place shows. Its target end follows the register transport:

- ``link_req`` passes two flip-flops, then the bundled fields are taken and the access is answered one cycle later, or six cycles later for a capture read, together with the ``link_ack`` toggle.
- A domain reset clears the target end and the registers asynchronously. ``link_hold`` clears only the target end, and the end becomes ready after its first hold out of reset.
- A bench control adds cycles before the answer, and another makes capture reads answer ``BUSY``.

Every access that takes effect at a far end is logged. A reply's words must match the logged accesses in order, one access per word, and a reply that leaves the card idle must leave the log empty. An access that a TIMEOUT reply names must never reach the log, even after its clock returns, and an ABORTED one may reach it once.

Cases
-----

Results are from ``make host-spec-tb`` (seed 7) and ``make host-spec-faults`` on the host-port RTL with the MDIO master and the settled note gaps. The checks ``req.capture_single_busy``, ``addr.waiting_change``, ``rx.ip_version``, ``rx.rx_error_count``, ``rx.false_carrier*``, ``queue.during_reply*``, ``eth_reset.pulse_frame_lost`` and ``ready.*`` were added when the gaps below were settled in the interface note, each from the note's new text, and the two ``mdio.*`` checks with the MDIO registers. The two ``eth_reset.register_*`` checks came with the self-clearing ``ETH_RX_RESET`` bit, and the other checks date from the bench's first version, which was written from the documents alone. The MDIO registers took 0x000C out of the list of unmapped addresses, and 0x0018 replaced it. The same binary passed with seeds 1 to 4.

Every frame from the card is checked for seven preamble bytes and SFD, no TX_ER, at least 64 bytes, its FCS and at least 12 idle bytes before it. Every UDP reply is checked for the requester's MAC, IP and port, the card's current address as source and port 50,000, a good IPv4 header checksum, protocol 17, no fragment bits, a zero UDP checksum, SEQ, OPCODE and ADDR echoed, reserved bytes zero and a length that matches ``COUNT``.

The testbench has 132 checks, and all pass.


==========================  ===============================================================================
Checks                      What they check
==========================  ===============================================================================
reply.*, ip.header,         the fields above on every reply, status and words against the sys_clk model and
udp.checksum_zero,          the access log, replies in the order of their requests
eth.*, link.exactly_once,
link.no_stray_access
link.bundled                the fields a far end takes equal those of the last request toggle
link.hold_length            every hold the host raises outside a sys_clk reset lasts at least 16 cycles
link.ready_after_reset      ``link_ready`` within 155 sys_clk cycles of the end of a domain reset (at most
                            150 seen)
ready.*                     for each domain, 16 requests that wait through a reset, which is released so that
                            it ends on the last edge of the domain's clock before a host hold ends. Each is
                            launched within 155 sys_clk cycles of the reset's end and ends ``OK``, and the
                            longest qr_clk wait comes within 2 cycles of the limit (153.5 seen; core_clk
                            152.3, the 122.88 MHz domains 151.0 to 151.5)
start.links_up,             every domain answers after start-up, reset values of the sys_clk registers, RW
sys.reset_values,           registers written with their complement and restored, read-only writes ignored,
sys.masks                   unused bits of ``MAC_HI`` and ``DOMAIN_RESET``
fault.*                     ``FAULT_LIVE`` clear with every source good, ``CLK_COUNT``\ i within 2 of
                            nominal, ``FORCE_HARD`` and ``HOST_MUTE`` to ``hard_mute`` and ``host_mute``,
                            W1C of ``FAULT_STICKY``, a flag whose source is active at its clearing write
                            stays set, soft-mute inputs in ``FAULT_LIVE`` and ``FAULT_STICKY``
rx.*                        no reply to a bad FCS, RX_ER, a frame cut short, a 46-byte frame, another MAC,
                            broadcast IPv4, another IP, another UDP port, IP options, MF or a fragment
                            offset, protocol 6, a bad header checksum, another ethertype or a 15-byte
                            datagram in a padded frame, IPv4 version 6 with a good header checksum. A
                            reply despite DF, a non-zero UDP checksum, non-zero reserved bytes, trailing
                            bytes and a 1,462-byte frame. Two requests at the 12-byte gap. ``RX_FRAMES``,
                            ``RX_FCS_ERRORS`` and ``REQUESTS`` counts. A frame with RX_ER counts once in
                            ``RX_FCS_ERRORS``, and eight byte times of false carrier (RX_ER with RX_DV low,
                            0x0E) count nowhere and leave the next request answered
arp.*                       replies to a broadcast and a unicast request with every field, none for another
                            IP, operation 2 or another MAC, ``ARP_REPLIES``, a reply while a request times
                            out, and one or two of three requests answered during a 1,078-byte reply (one
                            seen)
req.*                       opcodes 0, 4, 5, 128 and 255 end ``BAD_OPCODE``, ``COUNT`` 0, 257 and 65,535
                            end ``BAD_COUNT``, 21 unmapped addresses end ``BAD_ADDR`` with no far access
                            (including 0x21000 and 0x80001000, which alias core registers in the low 17
                            bits), a capture write ends ``BAD_ADDR``, a read ignores ``COUNT``, a write
                            replies with ``COUNT`` 0, bursts stop at the first missing register with its
                            words, 256-word bursts at both ends of the capture memory, ``BUSY`` with all
                            words during a capture, for a burst and for a single read
far.*                       RW registers of every domain at their reset values, then written and read back
queue.*                     a request that times out, one that waits and a third that is dropped without a
                            reply and counted in ``REQ_DROPPED``. Two requests that arrive while a 1,078-byte
                            reply is sent: the first waits and is answered, the second is dropped and counted
timeout.*                   for each domain, an access with its clock stopped and one held in reset by
                            ``DOMAIN_RESET`` end ``TIMEOUT`` 4,096 to 4,696 cycles after the request (4,131
                            and 4,132 seen), no effect when the clock returns or the reset ends, a capture
                            burst whose clock stops after 20 words ends ``TIMEOUT`` with 20 words,
                            ``TIMEOUTS``
reset.*                     each ``DOMAIN_RESET`` bit reaches ``domain_rst_req``, the access right behind
                            the releasing write waits and completes, registers return to reset values, an
                            access during a 2,000-cycle reset waits and completes
abort.*                     for each domain, a reset after the far end took a write and a reset half a cycle
                            after the request toggle end ``ABORTED``, nothing is repeated afterwards, a
                            capture burst reset during its 51st read ends ``ABORTED`` with 50 words,
                            ``ABORTS``
replay.*                    for each domain, 3, 4 and 1 accesses (the last a write) and then a reset of
                            that domain alone, and 3 writes to every domain before a sys_clk reset alone.
                            No access may follow the reset
first_cycle.*               for each domain, nine requests timed to be ready from 5.0 cycles before to 3.4
                            cycles after the domain's reset ends complete once, and a write among them is
                            kept
sys_reset.*                 a sys_clk reset alone loses the executing and the waiting request without a
                            reply or a repeated access, sets ``hard_mute``, returns ``SCRATCH`` and
                            ``IP_ADDR`` to reset values, keeps ``L_TX``, and answers requests that start
                            0, 1 and 2 RXC cycles after it at the reset address
eth_reset.*                 an eth_rx_clk reset 30 bytes into a request, held to the end of the gap, with
                            one request executing and one waiting: both answered, the cut one dropped, the
                            one starting in the first cycle after the reset answered. Requests 0 to 3
                            cycles after a reset at idle answered, and a reset that ends inside a frame
                            drops only that frame. A write of ``DOMAIN_RESET`` bit 6 answered, a request
                            pulse of 64 sys_clk cycles that ends with eth_rx_clk out of reset before the
                            reply has been sent, and the next request answered with the bit read as 0. A
                            request sent at the 12-byte gap behind the write meets the pulse and gets no
                            reply, and ``RX_FRAMES`` does not count it
addr.*                      a new ``IP_ADDR`` answers the write from the new address, drops requests to the
                            old one and answers ARP for the new one only, likewise ``MAC_LO`` and
                            ``MAC_HI``. While a write of ``IP_ADDR`` waits behind a slow access, a request
                            to the old address is accepted and dropped by the full queue and one to the new
                            address is not accepted, so ``REQ_DROPPED`` rises by one
mdio.*                      with MDIO only pulled up: ``BUSY`` right after a read command, a command while
                            busy sets ``IGNORED`` and a write of 1 clears it, the read returns 0xFFFF with
                            ``NO_PHY`` after 64 MDC rising edges, MDC low and MDIO released after it, and
                            ``OP`` 3 starts nothing
traffic.*                   40 or more random requests around four resets of one domain alone, for each
                            domain, at least two of them ending ``ABORTED``, with every other domain's
                            accesses exact and nothing repeated after the resets
==========================  ===============================================================================

Random traffic covers about 500 requests with up to two outstanding, a random host each, reads, writes and bursts of up to 12 words (96 in the capture memory) at addresses in every domain, the gaps between them and outside the map, and bad opcodes and counts. The run's replies, directed cases included, were 630 ``OK``, 12 ``TIMEOUT``, 295 ``BAD_ADDR``, 23 ``BAD_OPCODE``, 23 ``ABORTED``, 12 ``BAD_COUNT`` and 2 ``BUSY``.

The stand-in's target end follows the register transport of the specification, which now gives the ready time: the end becomes ready on the third edge of its own clock after its first hold out of reset has ended. Before that text the stand-in became ready on the first edge, and its longest wait was 150.5 cycles. ``host-link-reset`` checks the same limit on the real ``reg_link_target`` with core_clk (153.1 cycles seen in 12 tries).

Where the specification is silent
---------------------------------

The bench first found these gaps, which the interface note now closes. The note agrees with what the bench had assumed, except for ``DOMAIN_RESET`` bit 6, which the RTL changed:

- the port table of ``host_port`` and its handshakes, and the bit order of ``clock_toggle``, which is that of ``FAULT_LIVE``
- the clock and reset plan had the fault monitor watch eth_rx_clk, while ``FAULT_LIVE`` and the RTL watch the TX edge clocks through ``lane_clk`` (bit 7 a copy of bit 6) and not eth_rx_clk
- MDC, MDIO and the PHY reset, which are not ports of ``host_port``
- a request executes until its reply has been sent, so one that arrives during a reply, with one waiting, is dropped
- RX_ER frames and good frames under 64 bytes count in ``RX_FCS_ERRORS``, and dropped ARP requests count nowhere
- ``DOMAIN_RESET`` bit 6 held eth_rx_clk in reset with no way for a request to clear it. It is now a 64-cycle pulse that clears itself, and the bench's register model takes bits 5:0 only

The next gaps were settled in the note from the RTL's behaviour, which we kept in each case, and each has a check:

==========================================  ==========================================  ==========================
Gap                                         Outcome in the note                         Check
==========================================  ==========================================  ==========================
single read of the capture memory during    ends ``BUSY`` with its word, like a burst   req.capture_single_busy
a capture
frame received while an address change      checked against the old address, because    addr.waiting_change
waits                                       the parser compares the destination fields
                                            with the registers as they pass
ready time after a domain reset             an access is launched within 155 sys_clk    ready.*,
                                            cycles of the reset's end, derived in the   link.ready_after_reset
                                            specification; an earlier access waits
IPv4 version                                version 4 required (first byte 0x45)        rx.ip_version
request during a reply                      kept only if none is waiting, as the note   queue.during_reply*
                                            already said
RX_ER and RX_CTL errors                     RX_ER with RX_DV counts in                  rx.rx_error_count,
                                            ``RX_FCS_ERRORS``; RX_ER with RX_DV low     rx.false_carrier*
                                            starts no frame and counts nowhere
frame during the 512 ns ``ETH_RX_RESET``    lost and counted nowhere                    eth_reset.pulse_frame_lost
pulse
==========================================  ==========================================  ==========================

A change of ``MAC_LO`` or ``IP_ADDR`` in the cycles in which a frame's destination bytes pass the parser would check that frame partly against each address. The note asks the host to send to a new address only after the reply to the write, and no check aims a frame at those cycles.

Planted faults
--------------

tests/host_spec/run_faults.sh copies the RTL to build/host_spec/faults, plants each fault of tests/host_spec/faults.txt with sed, builds the testbench on the copy and requires a non-zero exit, a failing summary and a failure of the named check. The first six patterns were confirmed by match counts only, so the testbench stays independent of the RTL text. The seventh and the two MDIO faults were written with the RTL changes they plant against, and the eight of the settled gaps each against one line that a match count showed. All 17 were caught on the merged RTL of the MDIO master and the settled gaps (commit b27b285).

==================  ===========================================================  ==========================  ======================
Fault               Planted change                                               Check                       Summary
==================  ===========================================================  ==========================  ======================
toggle_not_cleared  the host never clears its request toggle                     replay.domain_reset         121 passed, 11 failed
no_hold             ``PAIR_RESET`` 0, so the host sends no hold                  start.links_up              69 passed, 34 failed
aborted_code        link result code of ``ABORTED`` 5                            abort.after_take            124 passed, 8 failed
reply_port          reply sent to the request's port xor 4                       reply.destination           131 passed, 1 failed
short_timeout       ``TIMEOUT`` 2,048                                            timeout.latency             129 passed, 3 failed
arp_type            ARP reply ethertype 0x0807                                   arp.broadcast               126 passed, 6 failed
eth_pulse_stuck     ``DOMAIN_RESET`` bit 6 never clears itself                   eth_reset.register_pulse    117 passed, 8 failed
single_busy_lost    ``BUSY`` only from a word before the last                    req.capture_single_busy     130 passed, 2 failed
ip_compare_off      the parser's IP address compare never differs                addr.waiting_change         79 passed, 53 failed
version_ignored     first IPv4 byte checked for header length 5 only             rx.ip_version               100 passed, 32 failed
wait_overwritten    a request that arrives while one waits overwrites it         queue.during_reply          128 passed, 4 failed
rx_er_ignored       RX_ER never marks the frame bad                              rx.rx_error_count           80 passed, 52 failed
eth_pulse_missing   a write of ``DOMAIN_RESET`` bit 6 starts no pulse            eth_reset.pulse_frame_lost  130 passed, 2 failed
long_wait           the host's wait between holds 136 cycles                     ready.launch_limit          130 passed, 2 failed
drop_uncounted      a dropped request never counts in ``REQ_DROPPED``            queue.during_reply_count    129 passed, 3 failed
mdio_busy_taken     the MDIO master takes a command while busy                   mdio.ignored                130 passed, 2 failed
mdio_no_phy_lost    ``NO_PHY`` never set                                         mdio.read_empty             130 passed, 2 failed
==================  ===========================================================  ==========================  ======================

The first 14 were caught in one run of ``make host-spec-faults`` on the bench of this plan, and ``drop_uncounted``, added afterwards, in a run of its own with the same script. ``rx.false_carrier`` and ``rx.false_carrier_count`` failed only under other faults (``rx_er_ignored``, ``version_ignored``, ``ip_compare_off``), whose replies arrive out of turn, because no simple change of the receive MAC makes it take a false carrier for a frame. ``ready.access`` was not seen to fail: a ``TIMEOUT`` of 256 cycles, which would end the waiting accesses, stops the bench before these cases with too many missing replies.

Not checked
-----------

- The domain register blocks (``regs_core`` and the others) and ``reg_link_target`` are replaced by the stand-ins, so their side of the handshake is checked only by the designer's tests (``host-link-reset`` checks the 155-cycle limit on the real target with core_clk) and by the top-level bench, which reads registers of every block through them.
- Counter wrap at 2^32, the fault monitor's timing bounds and a stopped clock in ``FAULT_LIVE``.
- The capture, schedule and QR register rules, which belong to their units.
- A ref_clk reset, which touches no register of the host port.
- A sys_clk clock that stops, and frames longer than 1,518 bytes.
- Four-state behaviour after reset (Icarus) and line coverage.

MDIO master testbench
=====================

The directed bench ``tb_mdio`` (tests/host) runs ``mdio_master`` alone against ``mdio_phy``, a model of a PHY's management interface. ``make host-mdio-tb`` builds and runs it in CI. Its last line is ``N passed, M failed``, and the target requires no failure.

PHY model
---------

The model owns the MDIO wire. It resolves the master's driver, its own driver and the board pull-up, and it counts an error whenever both drivers are on. Its timing limits are the card's figures in the MDIO timing budget, because no pin or board delay is simulated:

- MDC period at least 416 ns, high and low at least 208 ns each
- while the master drives, MDIO set up at least 208 ns before MDC rises
- no change of the master's MDIO or its enable within 208 ns after MDC rises

On each MDC rising edge the model takes one bit of the frame. It requires exactly 32 preamble ones, ST 01 and OP 01 or 10. The master must drive every bit of a write, and every bit of a read up to REGAD. It must release MDIO in both turnaround bits and the data of a read, and it must drive 1 then 0 as the turnaround of a write. A read of the model's own address makes it drive 0 in the second turnaround bit and then the register's 16 bits, MSB first, each a set delay after MDC rises, and release MDIO after the last bit. A write to its address stores the data. MDC rising with MDIO released outside a read is an error, because the master runs MDC only during frames. The model is reset with the master, as the PHY is by ``phy_rst_n``, and counts a frame cut by that reset.

Cases
-----

Results are from ``make host-mdio-tb``, 36 checks, all passing. The model saw 86 frames: 71 reads and 13 writes to its address, 2 frames to another address and 1 frame cut by a reset.

=========================================  =================================================================
Case                                       What is checked
=========================================  =================================================================
reset                                      MDC low, MDIO released, status clear, during and after reset
write and read of register 0, reads of     ``BUSY`` set for 3,380 cycles per frame, the PHY's register and
registers 2 and 3                          the read data match
32 registers at reply delays 0 and 312 ns  every read matches the model, the latest reply being the latest
                                           arrival of the timing budget
empty PHY address                          a read returns 0xFFFF with ``NO_PHY``, a write leaves the PHY
                                           alone and clears ``NO_PHY``, so does the next read
commands while busy                        a read and a write are dropped and set ``IGNORED``, a clear in the
                                           same cycle as a set leaves it set, a ``PHY_ADDR`` change applies
                                           to the next frame only
last busy cycle                            a command then is ignored, and one in the first idle cycle starts
                                           a frame and clears ``DONE``
``OP`` 0 and 3                             no frame and no flag
read data while busy                       ``MDIO_DATA`` holds the previous read until ``DONE`` rises with
                                           the new data
reset in mid-frame                         at bit 40 with MDC low, MDC low and MDIO released at once, one cut
                                           frame, and the next write is whole
=========================================  =================================================================

We also probed the sampling point once outside CI, on copies of the bench with a longer reply. At 407 ns after MDC rises every read passed, and at 409 ns the 32-register read failed, so the card takes read data 408 ns after MDC rises, as the budget states.

The host port bench ``tb_host_port`` (``make host-port-tb``) puts the same model at PHY address 5 behind ``host_port`` and drives the MDIO registers over UDP. It reads 0x000C to 0x000F in one burst at their reset values, writes ``PHY_ADDR`` with its unused bits set, polls a write to ``DONE``, sends a second command while a read runs and sees ``IGNORED`` with the PHY register unchanged, reads ``MDIO_CMD`` as 0 and ``MDIO_DATA`` as the read's data, clears ``IGNORED`` and reads an empty address as 0xFFFF with ``NO_PHY``. The model must end with three frames and no error. The bench also counts the core_clk cycles from every capture read request to its acknowledge and requires exactly six for each of the 19,200 and more reads (``capture reads acknowledged in 6 core_clk cycles``). The bench passed with 879 checks, and the capture read-back took 601,033 sys_clk cycles, as before the capture's second bank register.

The specification bench above has two checks of its own, written from the interface note with MDIO only pulled up. ``mdio.ignored`` covers ``BUSY`` right after a read command, a command while busy and the clearing write, and ``mdio.read_empty`` covers the all-ones read, its 64 MDC rising edges, MDC low and MDIO released after the frame and ``OP`` 3.

Planted faults
--------------

``make host-faults`` (CI) plants each fault of tests/host/faults.txt with sed in a copy of the RTL, builds the named bench on the copy and requires it to fail. The MDIO rows and the failure they gave:

==========================================  ============  ======================================================  ====================
Planted change                              Bench         First failing line                                      Summary
==========================================  ============  ======================================================  ====================
read drive enable kept through the first    tb_mdio       ``master drives MDIO in read bit 14``                   29 passed, 7 failed
turnaround bit (bit 46 becomes 47)
write turnaround 11                         tb_mdio       ``write TA 11``                                         30 passed, 6 failed
first preamble bit sent as 0, which leaves  tb_mdio       ``preamble of 0 ones``                                  21 passed, 15 failed
31 ones
read data in reverse bit order              tb_mdio       ``read of register 0 returns 0288``                     29 passed, 7 failed
``HALF_PERIOD`` 24, MDC 384 ns              tb_mdio       ``master's MDIO set up 192.0 ns before MDC rising``     15 passed, 11 failed
read data taken as MDC falls                tb_mdio       ``read of register 0 returns 2281``                     29 passed, 7 failed
a command taken while busy                  tb_mdio       ``MDC high for 184.0 ns``                               33 passed, 3 failed
``OP`` taken from ``MDIO_CMD`` bits 28:27   tb_host_port  ``MDIO write of register 4 done after 19 polls, PHY``   792 passed, 6 failed
                                                          ``holds 0404``
==========================================  ============  ======================================================  ====================

The row that sets the fault monitor's mute hold (``MUTE_STRETCH``) to 0 makes tb_fault fail its 5 ns PLL B glitch check with ``PLL B lock glitch of 5 ns: hard_mute held 3 sys_clk cycles, at least 35`` (95 passed, 1 failed). All 17 rows were caught in this run, and the clean tb_fault run gave 96 passed, 0 failed.

A later row delays the capture's read pipeline by one register in front of ``rd_step1``, which keeps every word right and makes each read a cycle longer. tb_host_port fails it with ``capture reads acknowledged in 6 core_clk cycles (19216 reads, 7 to 7 cycles)`` (878 passed, 1 failed), and it is the only failing check.

Another row takes the settling mask off the fault monitor's level synchronizers, as if they had lost their reset without it. tb_fault then fails its reset check with ``levels 11100 and watchdog 0 low at the first edge after a monitor reset`` (97 passed, 1 failed), and the clean tb_fault run gave 98 passed, 0 failed (runs/resets-1). ``make host-faults`` caught all 19 rows on commit 7ef3fc8, the capture row with 878 passed and 1 failed and the settling-mask row with 97 passed and 1 failed.

``make host-spec-faults`` (outside CI) has two rows for the MDIO checks of the specification bench: a command taken while busy fails ``mdio.ignored``, and ``NO_PHY`` never set fails ``mdio.read_empty``, each with 118 passed and 2 failed.

Not checked
-----------

- No bench runs a PHY model behind the card's own pins. ``make top-smoke`` checks MDC low and MDIO at its pull-up after reset, and ``make synth-pack`` shows ``mdio`` packed as a bidirectional ``TRELLIS_IO`` on PIOB of X83/Y0 (C16), with its enable inverted into T by one LUT that nextpnr inserts.
- Pin, pad and board delays, which are assumed figures of the budget.
- A sys_clk reset that lands while MDC is high, which cuts that high time short. The interface note allows it because the PHY is reset at the same time.
