Host protocol
-------------

The site controller reaches the registers with UDP datagrams to port 50,000 of the card. Each datagram carries one request and gets at most one reply, sent to the MAC address, IP address and UDP port that the request came from. The card keeps no state between requests, so a lost request or reply is repeated by the host with a new or the same sequence number. Every field is big-endian, and addresses count 32-bit words.

Addressing
~~~~~~~~~~

================  ======================  ===================================================
Item              Reset value             Meaning
================  ======================  ===================================================
MAC address       ``02:4D:49:52:00:01``   registers ``MAC_HI`` and ``MAC_LO``, locally administered
IP address        192.168.10.2            register ``IP_ADDR``
UDP port          50,000                  fixed, readable in ``UDP_PORT``
================  ======================  ===================================================

The card answers ARP requests (Ethernet type 0x0806, operation 1) for its own IP address, sent to its MAC address or to the broadcast address. It takes IPv4 frames addressed to its own MAC and IP address, with version 4 and no options (first header byte 0x45), not fragmented, with protocol 17, a header checksum that sums to 0xFFFF and UDP destination port 50,000. The UDP checksum of a request is not checked, and replies carry a UDP checksum of zero. Frames that fail any of these checks, or the FCS, get no reply.

A change of ``MAC_LO``, ``MAC_HI`` or ``IP_ADDR`` takes effect when the write executes, and the reply to that write already uses the new address. A frame is compared with the address registers as its destination fields pass the receive parser. A frame that arrives while the write still waits behind another request is therefore checked against the old address, and a request to the old address is then accepted (and dropped if one is already waiting). The host should send to the new address only once it has the reply to the write.

Request
~~~~~~~

======  =====  ==============  ==================================================================
Byte    Size   Field           Meaning
======  =====  ==============  ==================================================================
0       2      ``SEQ``         sequence number, echoed in the reply
2       1      ``OPCODE``      1 read, 2 write, 3 burst read
3       1      reserved        sent as 0, ignored
4       4      ``ADDR``        word address of the register or first word
8       2      ``COUNT``       words to read (burst read only, 1 to 256)
10      2      reserved        sent as 0, ignored
12      4      ``DATA``        value to write (write only)
======  =====  ==============  ==================================================================

A request is 16 bytes. Shorter datagrams are dropped, and bytes after the 16th are ignored. A read and a write act on one register and ignore ``COUNT``. A burst read returns ``COUNT`` consecutive words, each decoded as if it were a single read.

Reply
~~~~~

======  =====  ==============  ==================================================================
Byte    Size   Field           Meaning
======  =====  ==============  ==================================================================
0       2      ``SEQ``         from the request
2       1      ``OPCODE``      from the request
3       1      ``STATUS``      see below
4       4      ``ADDR``        from the request
8       2      ``COUNT``       words of data that follow (0 for a write)
10      2      reserved        0
12      4n     ``DATA``        words read, first address first
======  =====  ==============  ==================================================================

========  ===============  ========================================================================
Code      Status           Meaning
========  ===============  ========================================================================
0         ``OK``           done
1         ``TIMEOUT``      the owning domain did not answer within 4,096 sys_clk cycles, because
                           it is in reset or its clock has stopped; the access had no effect
2         ``BAD_ADDR``     no register at the address, or a write to the capture memory
3         ``BAD_OPCODE``   opcode not 1, 2 or 3
4         ``ABORTED``      a reset of the owning domain interrupted the access; a write may or
                           may not have taken effect
5         ``BAD_COUNT``    burst read with ``COUNT`` of 0 or more than 256
6         ``BUSY``         a read or burst read of the capture memory met a capture in progress;
                           the data is returned and may mix the old and the new symbol
========  ===============  ========================================================================

A burst read stops at the first word that ends with ``TIMEOUT``, ``BAD_ADDR`` or ``ABORTED``. The reply then carries that status and the words read before it, so the failing address is ``ADDR + COUNT``. A write to a read-only register is ignored and ends ``OK``.

Requests that meet
~~~~~~~~~~~~~~~~~~

- Requests are executed one at a time in their order of arrival. A request arrives when the last byte of its frame has been checked, and it executes until its reply and the 12-byte gap after it have been sent. One more request can wait while one executes. A request that arrives while one is waiting is dropped without a reply and counted in ``REQ_DROPPED``. A request that arrives while a reply is being sent is therefore kept only if none is waiting. The one-deep wait is a choice of the design, and a host that pipelines more than two requests must expect drops.
- ARP requests have their own one-deep wait, which holds a request until its reply has been sent. ARP requests that arrive meanwhile are dropped and counted nowhere. A waiting ARP reply is sent before the next register reply, never in the middle of one.
- A host write and a unit's own update of the same register meet only on the sticky fault flags (``FAULT_STICKY``). A source that is active in the cycle of the clearing write keeps its flag set.
- Counters run freely and wrap at 2^32. They have no clear, so a host read never meets a reset of a counter. The host takes differences.
- A read or a burst read of the capture memory while a capture writes returns ``BUSY`` with its words. A read between arm and trigger, or after done, returns the stored symbol unchanged.
- A write of ``CAP_CMD`` with ARM set while a capture is armed or writing restarts it from the new trigger. The words already written stay in the memory and are overwritten by the new capture.
- ``SCHED0`` is staged and takes effect together with ``SCHED1``, so the 40 schedule bits change in one core_clk cycle. A write of ``SCHED1`` alone applies the staged ``SCHED0``, which is the current low word unless it was written since.
- QR mode, sigma^2 and gain are latched by the engine at the start of a set, so a write during a set applies to the next one.

Receive counters
~~~~~~~~~~~~~~~~

A frame is counted once at its end, whatever its addresses, in ``RX_FRAMES`` or ``RX_FCS_ERRORS``, except in the cases of the last four rows below. The verdict comes from the receive MAC before any header is looked at, so a frame for another address or with a bad IPv4 header still counts in ``RX_FRAMES``. Counting RX_ER frames and short frames as errors is a choice of the design. RX_ER with RX_DV low (false carrier or carrier extension) starts no frame and is ignored, and a frame that follows it is received normally.

=====================================================================  ==================
Frame                                                                  Counted in
=====================================================================  ==================
good FCS, no RX_ER, at least 64 bytes from destination MAC to FCS      ``RX_FRAMES``
bad FCS                                                                ``RX_FCS_ERRORS``
RX_ER in any byte after the SFD                                        ``RX_FCS_ERRORS``
fewer than 64 bytes, even with a good FCS                              ``RX_FCS_ERRORS``
a byte refused by the full receive FIFO                                ``RX_FCS_ERRORS``
no 0x55 before the SFD, or another byte inside the preamble            not counted
running when eth_rx_clk leaves reset, or cut by an eth_rx_clk reset    not counted
SFD with no byte after it                                              not counted
RX_ER with RX_DV low, outside a frame                                  not counted
=====================================================================  ==================
