Interface
=========

This chapter gives everything that is seen at the ports of ``fha_top`` and
``fha_port`` and in the registers, in enough detail to verify the design from
it. Times are in cycles of the clock named in each table. The functional
description behind it is in the chapter Specification.

Top-level ports
---------------

All inputs of one group are sampled by the clock in the group's heading. The
fronthaul group repeats for p = 0 to 7.

.. list-table:: Fronthaul port p (rx_clk<p>)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``rx_clk<p>``
     - in
     - 1
     - recovered PCS clock, 390.625 MHz
   * - ``rx_rst_n<p>``
     - in
     - 1
     - reset of the port's rx domain, active low, asynchronous
   * - ``fh<p>_tdata``
     - in
     - 64
     - AXI4-Stream data, byte 0 of the frame in bits 7:0
   * - ``fh<p>_tkeep``
     - in
     - 8
     - valid bytes, contiguous from bit 0; all ones except on the last beat
   * - ``fh<p>_tvalid``
     - in
     - 1
     - beat valid; there is no ready, and every valid beat is taken or counted as dropped
   * - ``fh<p>_tlast``
     - in
     - 1
     - last beat of an Ethernet frame (FCS removed)
   * - ``fh<p>_tuser``
     - in
     - 1
     - MAC error, meaningful on the last beat only

.. list-table:: Verdict stream (core_clk)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.47456 GHz
   * - ``core_rst_n``
     - in
     - 1
     - reset of the core domain, active low, asynchronous
   * - ``vd_tdata``
     - out
     - 128
     - eight verdicts, port p in bits 16p+15:16p
   * - ``vd_tvalid``
     - out
     - 1
     - AXI4-Stream valid
   * - ``vd_tready``
     - in
     - 1
     - AXI4-Stream ready
   * - ``vd_tlast``
     - out
     - 1
     - set on the beat of the last block of a sweep

.. list-table:: Window and register port
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``win_strobe``
     - in
     - 1
     - window-close strobe, one core_clk cycle high
   * - ``win_symbol``
     - in
     - 24
     - symbol that closes: frame 23:16, subframe 15:12, slot 11:6, symbol 5:0; sampled with ``win_strobe``
   * - ``cfg_clk``
     - in
     - 1
     - register clock, 100 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - reset of the register port, active low, asynchronous
   * - ``reg_req``
     - in
     - 1
     - request, four-phase handshake (cfg_clk)
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read; stable while ``reg_req`` is high
   * - ``reg_addr``
     - in
     - 12
     - word address; stable while ``reg_req`` is high
   * - ``reg_wdata``
     - in
     - 32
     - write data; stable while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - 1
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high

.. list-table:: Test ports
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``scan_clk``
     - in
     - 1
     - shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - selects ``scan_clk`` at every clock root; 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 12
     - chain inputs: 7:0 the rx chain of port p, 10:8 the core chains, 11 the cfg chain
   * - ``scan_out``
     - out
     - 12
     - chain outputs, numbered as ``scan_in``

Fronthaul frames
----------------

A frame is an Ethernet frame without preamble and FCS: destination and
source address, an optional 802.1Q tag (TPID 0x8100), EtherType 0xAEFE, then
one eCPRI message. Only eCPRI revision 1 with the concatenation bit clear is
accepted. Message type 0 (IQ data) carries the U-plane, message type 2
(real-time control) the C-plane. ``ecpriRtcid``/``ecpriPcid`` selects the
stream, and only the stream configured in ``PORT_CONTROL`` is measured; a
frame of any other stream, message type, revision or EtherType is counted in
``PORT_SKIPPED`` and discarded whole. The message ends after the
ecpriPayload bytes that follow the eCPRI common header, and the bytes after
it (Ethernet padding) are ignored. A frame that ends before its message
ends as errored, and so does a message whose ecpriPayload ends inside a
header or a section.

U-plane messages carry the O-RAN application header (dataDirection,
payloadVersion 1, filterIndex, frameId, subframeId, slotId, symbolId) and one
or more sections, each with sectionId, rb, symInc, startPrbu, numPrbu, and
udCompHdr with a reserved byte. numPrbu = 0 means num_rb PRBs from
startPrbu (``PORT_CARRIER.num_rb``). Each PRB is an udCompParam byte
(reserved 7:4, exponent 3:0) followed by 12 resource elements of I then Q
mantissas of udIqWidth bits, most significant bit first (udIqWidth = 0
means 16). With udCompMeth = 0 there is no udCompParam byte and the
mantissas are 16 bits.
Other udCompMeth values end the frame as errored. symInc must be 0, and a
section with symInc = 1 ends the frame as errored.

C-plane messages carry the section type 1 common header (dataDirection,
payloadVersion, filterIndex, frameId, subframeId, slotId, startSymbolid,
numberOfSections, sectionType, udCompHdr, reserved) and sections of eight
bytes: sectionId, rb, symInc, startPrbc, numPrbc, reMask, numSymbol, ef and
beamId. Sections are read up to the end of the message, and
numberOfSections is not checked. A section with ef = 1, a section type other
than 1, or a frame that ends inside a section ends the frame as errored.
The rb bit must be 0 in both planes, and symInc must be 0 in C-plane
sections.

Decompression
-------------

For udCompMeth = 1 a mantissa m of w bits is read as a signed two's
complement number, and the resource element value is m x 2^e, with e the
PRB's exponent. Values outside -32768 to 32767 are saturated. For
udCompMeth = 0 the 16-bit mantissa is the value.

Pilot hypotheses
----------------

Each port tests ``HYPOTHESES`` (8) configured hypotheses on every resource
element. A hypothesis has a family, an identity N_ID, a scrambling bit and an
offset (register ``PORT_HYP``).

.. list-table::
   :header-rows: 1

   * - family
     - pilot subcarriers sc (0 to 11 within the RB)
     - sequence index m of the pilot
     - pilot REs per RB
     - c_init
   * - 0, NR DMRS type 1
     - sc mod 2 = offset (0 or 1)
     - 6 b + sc div 2
     - 6
     - (2^17 (14 n_s + l + 1)(2 N_ID + 1) + 2 N_ID + n_SCID) mod 2^31
   * - 1, NR DMRS type 2
     - sc mod 6 = offset or offset + 1 (offset 0, 2 or 4)
     - 4 b + 2 (sc div 6) + sc mod 2
     - 4
     - as family 0
   * - 2, LTE CRS
     - sc mod 6 = offset (0 to 5)
     - 2 b + sc div 6 + 110 - num_rb
     - 2
     - (2^10 (7 (n_s + 1) + l + 1)(2 N_ID + 1) + 2 N_ID + N_CP) mod 2^31

b is the RB number, n_s = subframeId x 2^mu + slotId and l = symbolId for
the NR families. For LTE CRS n_s = 2 subframeId + symbolId div 7,
l = symbolId mod 7, N_CP = 1 and the scrambling bit is ignored. The pilot is
r(m) = (1 - 2 c(2m)) + j (1 - 2 c(2m + 1)), with c the length-31 Gold
sequence of TS 38.211 section 5.2.1 (the same as TS 36.211 section 7.2),
Nc = 1600. Family 2 is defined for num_rb up to 110. Above that its sequence
index can be negative, and its metric is free.

Each hypothesis accumulates over the pilot REs of one RB:

* the correlation C = sum of x conj(r), with x = I + jQ;
* the power P = sum of I^2 + Q^2.

The metric of a hypothesis is computed from integers. Let
lg(v) = 16 msb(v) + v[msb-1:msb-4] (bits below position 0 read as 0) for
v > 0, and lg(0) = 0. With
``mag = max(|Re C|, |Im C|) + (min(|Re C|, |Im C|) div 2)`` and n the
family's pilot REs per RB:

    metric = clamp(2 lg(mag) - lg(P) - lg(2n) + 192, 0, 255)

and metric = 0 where P = 0. The best hypothesis has the largest metric, the
lowest index winning a tie, and the runner-up metric is the largest among
the others (0 with one enabled hypothesis). Disabled hypotheses have metric
0 and are never best unless none is enabled, in which case best = 0.

Records
-------

One record is written for each RB of a U-plane section whose symbol has a
window slot, after the RB's last resource element. RBs at or above num_rb
get no record, and neither do RBs past 1023 (startPrbu + k at or above
1024), because RB numbers do not wrap.

.. list-table:: Record (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62
     - errored: set on a read when the port's U-plane frame of that symbol ended with an error
   * - 61:54
     - tag, the symbol number's bits 7:0
   * - 53:50
     - resource elements received for the RB (12)
   * - 49:45
     - best hypothesis
   * - 44:37
     - best metric
   * - 36:29
     - runner-up metric
   * - 28:13
     - RB power: msb(Q) in 28:23 and the ten bits below the msb in 22:13, with Q = sum over all 12 REs of I^2 + Q^2 (0 for Q = 0)
   * - 12:0
     - 0

A later record of the same symbol and RB replaces the earlier one.

A record leaves the correlator 14 + HYPOTHESES / 2 cycles (18 with eight
hypotheses) after the cycle in which the RB's last element is taken. An RB
whose last element comes fewer than 12 cycles after that of the previous
ranked RB (possible only in a section cut short by an error) is closed
without a record.

An element is decompressed when all its bits lie in bytes that arrived
before the frame's error beat (its last beat, when ``tuser`` is set), before
the end of a frame that ends early or is cut by an abort, and inside the
eCPRI message. Every RB whose last element is decompressed gets its record.
A frame that ends before its message ends has no error beat, so every RB
whose last element is in the frame gets its record. A section with an
element that is not decompressed is not counted in ``PORT_SECTIONS``. An
errored U-plane frame flags its symbol as errored for the port, and every
verdict of that port in that symbol has bit 13 set, with or without a
record.

Expected-allocation map
-----------------------

Every C-plane section of the measured stream, of a frame that ended without
error, marks RBs startPrbc to startPrbc + numPrbc - 1 (numPrbc = 0: to
num_rb - 1; RBs at or above num_rb are ignored) in each of its numSymbol
symbols, starting at the message's symbol and counting with the successor
rule below.

The expander takes the sections from the descriptor store in order and
pauses while a sweep runs. A section is expanded in the symbols that have a
window slot. Symbols behind the window are lost. When symbols later than the
newest window symbol remain, the section is written back at the tail of the
descriptor store with its first symbol set to the one after the newest
window symbol and numSymbol reduced by the symbols already passed, so a
section of up to 14 symbols is carried across window moves. A section whose
next symbol is ahead of the window (more than two symbols after the oldest
window symbol) is written back unchanged at the tail of the store, and the
expander takes the next section. A section for a window symbol is therefore
never held up by one for a later symbol. A section that is being expanded
when a resynchronizing strobe moves the window past its next symbol is
dropped.

Arrivals from the partitions and written-back sections share the store's
write port. An arrival is written at once, because it comes at a fixed delay
after its grant. A written-back section waits in a holding register, and no
grant is issued while it waits, so the write port is free for it within one
grant round trip (8 cycles). Each section keeps its place in the store from
its grant until it is counted, so a write-back always finds room.

.. list-table:: Map field of one port (16 bits)
   :header-rows: 1

   * - bits
     - field
   * - 15
     - allocated
   * - 14
     - allocated by more than one section
   * - 13:12
     - 0
   * - 11:0
     - OR of the sections' reMask

Verdicts
--------

.. list-table:: Verdict of one port for one block (16 bits)
   :header-rows: 1

   * - bits
     - field
   * - 15:14
     - 0 idle (no record, not allocated), 1 match (record and allocated),
       2 missing (allocated, no record), 3 unexpected (record, not allocated)
   * - 13
     - the port's U-plane frame of this symbol ended with an error
   * - 12
     - map field bit 14
   * - 11:7
     - best hypothesis of the record, 0 without a record
   * - 6:0
     - best metric minus runner-up metric, at most 127, 0 without a record

A record counts only if it is valid and its tag equals bits 7:0 of the swept
symbol. Every verdict of a sweep whose symbol has no window slot is 0xFFFF.

Symbol numbers and the window
-----------------------------

Symbol numbers have the form of ``win_symbol``. The successor of
{f, sf, s, y} is y + 1; after symbol 13 the next slot's symbol 0; after
slot 2^mu - 1 the next subframe's slot 0; after subframe 9 the next frame's
subframe 0; frame 255 is followed by frame 0. mu is ``TOP_CONFIG.mu``.

The window holds three consecutive symbols, each in one slot. After a core
reset the window is empty. A strobe for a symbol s that is the oldest in the
window sweeps it, and when that sweep ends, s leaves the window and the
symbol after the newest enters it in the freed slot. Any other strobe (the
first after reset, a skipped symbol, a strobe for a newer symbol)
resynchronizes. Its sweep emits 0xFFFF verdicts for every block, and in
parallel the map and the grids are cleared over the words that a sweep at
the current num_rb reads (blocks 0 to num_rb - 1 of all three slots). The
four banks of each memory are written together, so this takes
3 ceil(num_rb / 4) cycles plus a few cycles of latency. ``TOP_STATUS`` bit 0 reads 1 while
it runs, and a strobe in this time is held as one during a sweep. When both
the sweep and the clearing have ended, the window is loaded with the three
successors of s, as quickly as after an ordinary sweep.

Records and descriptors of a symbol outside the window are counted and
dropped. A descriptor of a symbol that will enter the window later waits for
it. Descriptors that arrive while the window is empty wait for the first
resynchronizing strobe and are judged against the window that it loads.

A symbol stops taking records and map writes when its strobe is sampled, and
those that arrive later are counted and dropped.

Strobe contract
---------------

The strobe for symbol s must meet three conditions:

* It comes at least 200 core_clk cycles after every port's last beat of s,
  plus the time that the port needs to work off what its elastic buffer
  holds at that beat, which is 12 core_clk cycles for every PRB and up to 3
  for every section. Below 9-bit mantissas a port at line rate builds up
  such a backlog (chapter Specification, section Throughput).
* It comes at least 200 core_clk cycles after the expander can have marked
  every C-plane section for s in the map, counted as below.
* It comes at least num_rb + 40 core_clk cycles before any port delivers the
  first beat of s + 3, plus every cycle after the strobe in which a low
  ``vd_tready`` held a sweep, up to the end of the sweep of s.

The expander takes the descriptor store in order (section Expected-allocation
map). The store holds the sections in order of arrival, each arriving after
the last beat of its frame (chapter Specification, section Descriptor FIFO
and C-plane bursts), and a section written back joins the tail. Every section
taken costs 9 core_clk cycles (the pop, seven evaluation cycles and the
decision), again on every pass of a section written back. A section expanded
in window symbols costs one more cycle for every block that it marks in each
symbol, and up to two more for every symbol after the first of a section of
one or two RBs. A section starts no earlier than its arrival and the end of
the section ahead of it, and a section for s no earlier than the entry of s
into the window. Cycles in which a sweep runs or waits to start, and those of
a clearing pass, do not count, and a section under work when a sweep starts
takes its eight evaluation and decision cycles again. When all eight ports
allocate a 273-RB carrier in s with one section each, the blocks alone take
2,184 cycles and the sections 2,256.

Strobes must be at least num_rb + 40 cycles apart. One strobe that comes
earlier is held and served after the running sweep, and a further one is
counted in ``TOP_STROBE_OVERRUN`` and ignored.

Verdict timing
--------------

A sweep issues one block per cycle, from block 0 to num_rb - 1. When the
strobe finds no sweep running and no clearing pass, and ``vd_tready`` stays
high, the verdict beat of block k is taken exactly 11 + k cycles after the
cycle in which ``win_strobe`` was sampled high. A low ``vd_tready`` delays
the beats and never drops one. ``vd_tlast`` marks block num_rb - 1.

Register port
-------------

A transfer is a four-phase handshake on cfg_clk: the requester sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``; the
design raises ``reg_ack`` when the write has been done or ``reg_rdata`` is
valid; the requester drops ``reg_req``; the design drops ``reg_ack``. A new
request may start once ``reg_ack`` is low. Every access completes, and an
unmapped address reads 0 and ignores writes. Reads of counters take a
snapshot in the core domain. A request still high when ``cfg_rst_n`` is
released is served as a new access.

Registers
---------

Addresses are word addresses. Port p's registers lie at 0x100 (p + 1) plus
the offsets below. Counters are 32 bits, wrap, and are cleared by the core
reset. RW registers take their reset values at ``core_rst_n``, and
``cfg_rst_n`` leaves them. Reserved bits read 0 and ignore writes.

.. list-table:: Top registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``TOP_ID``
     - RO
     - 0x46484131
     - identification
   * - 0x001
     - ``TOP_CONFIG``
     - RW
     - 0x00001111
     - num_rb 8:0 (1 to 273), mu 14:12 (0 to 4)
   * - 0x002
     - ``TOP_STATUS``
     - RO
     - 0
     - 0 clearing pass running (after a core reset, a change of num_rb or a resynchronizing strobe), 1 sweep running, 4:2 one bit for each window slot that holds a symbol
   * - 0x003
     - ``TOP_STROBES``
     - RO
     - 0
     - every strobe sampled, those ignored included
   * - 0x004
     - ``TOP_RESYNCS``
     - RO
     - 0
     - strobes that resynchronized the window
   * - 0x005
     - ``TOP_STROBE_OVERRUN``
     - RO
     - 0
     - strobes ignored
   * - 0x006
     - ``TOP_DESC_TAKEN``
     - RO
     - 0
     - sections expanded into the map in every symbol, counted once when the last symbol is expanded
   * - 0x007
     - ``TOP_DESC_DROPPED``
     - RO
     - 0
     - sections that lost at least one symbol (behind the window, in a slot already closed, or cut by a resynchronization), counted once when the section leaves the expander
   * - 0x008
     - ``TOP_STALL_CYCLES``
     - RO
     - 0
     - cycles in which the sweep could not issue its next block for lack of ``vd_tready`` (not after the last block, nor short stalls that the output stage absorbs)

.. list-table:: Port registers (offsets)
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``PORT_CONTROL``
     - RW
     - 0x00010000
     - rtcid 15:0 (ecpriRtcid of the measured stream), enable 16 (while it is 0, every frame of the port counts in ``PORT_SKIPPED``, and none gives a record or a descriptor)
   * - 0x01
     - ``PORT_CARRIER``
     - RW
     - 0x00001111
     - num_rb 8:0, mu 14:12; must equal ``TOP_CONFIG``
   * - 0x10 + h (h < 8)
     - ``PORT_HYP``
     - RW
     - 0
     - hypothesis h: N_ID 15:0, scrambling bit 25, offset 28:26, family 30:29, enable 31
   * - 0x40
     - ``PORT_FRAMES``
     - RO
     - 0
     - frames of the measured stream
   * - 0x41
     - ``PORT_ERRORED``
     - RO
     - 0
     - frames of the measured stream that ended with an error
   * - 0x42
     - ``PORT_DROPPED``
     - RO
     - 0
     - beats dropped by the full rule
   * - 0x43
     - ``PORT_SKIPPED``
     - RO
     - 0
     - frames of other streams or unsupported kinds
   * - 0x44
     - ``PORT_REC_DROPPED``
     - RO
     - 0
     - records of a symbol outside the window
   * - 0x45
     - ``PORT_DESC_DROPPED``
     - RO
     - 0
     - descriptors lost to a full descriptor FIFO
   * - 0x46
     - ``PORT_DESC_CANCELLED``
     - RO
     - 0
     - sections of errored frames read before the one that ended the frame, except those beyond the FIFO's 32, which count in ``PORT_DESC_DROPPED``
   * - 0x47
     - ``PORT_PEAK``
     - RO, write clears
     - 0
     - highest elastic-buffer occupancy in words, as the write side sees it
   * - 0x48
     - ``PORT_SECTIONS``
     - RO
     - 0
     - U-plane sections decompressed
   * - 0x49
     - ``PORT_RESET_DROPPED``
     - RO
     - 0
     - beats dropped after an rx or core reset, up to the first ``tlast``

``PORT_PEAK`` counts the words that the buffer holds as the full rule judges
them: the write pointer minus the read pointer as synchronized to rx_clk,
counted after each rx_clk cycle's write, so that a beat kept in a cycle counts
in that cycle even where the synchronized read pointer moves in the same
cycle. This includes the words written and not yet seen by the read side, and
the words already read whose pointer has not yet reached the write side. The write side
keeps the largest value between two transfers and hands it to core_clk by a
request and acknowledge, so the register lags the buffer by about 12 core_clk
cycles. A write restarts the figure from the words held when the clear reaches
the write side. A buffer that has met the full rule reads exactly 63.

A hypothesis change takes effect at the next U-plane message. Writes to
``PORT_CARRIER`` and ``TOP_CONFIG`` take effect at once and should be made
with traffic stopped. A write that changes ``TOP_CONFIG.num_rb`` starts the
clearing pass of the map and of every grid, as after a core reset, once no
sweep runs. ``TOP_STATUS`` bit 0 reads 1 while it runs, a strobe in it is counted in
``TOP_STROBES`` and ``TOP_STROBE_OVERRUN`` and ignored, and the window keeps
its symbols. No map or grid word written at the old num_rb is reported
afterwards. A write of an unchanged value has no effect.

Resets
------

Each reset is taken in through a synchronizer of its own domain, which
asserts and releases it on that domain's clock, so every flip-flop sees a
timed reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - effect on the other domains
   * - ``core_rst_n``
     - 4 cfg_clk periods (40 ns)
     - all core-domain logic of the top and the partitions; then a clearing
       pass of every grid buffer and the map (212 core_clk cycles), during
       which strobes are counted and ignored
     - both sides of every elastic buffer; each write side then drops beats
       up to and including the next ``tlast``. A register request waits and
       completes after the reset.
   * - ``rx_rst_n<p>``
     - 8 rx_clk<p> periods
     - the write side of port p's elastic buffer
     - the read side of port p's buffer; a frame in progress in the parser
       ends as errored, and a frame that ends, or is cut by a reset, before
       the end of its ecpriSeqid counts in ``PORT_SKIPPED``
   * - ``cfg_rst_n``
     - 4 cfg_clk periods
     - the register port's cfg side; ``reg_ack`` low
     - a core-side access already started completes; none is repeated

While a domain is in reset its outputs hold their reset values: ``vd_tvalid``
and ``reg_ack`` are low and fronthaul beats are dropped.

Every clock must run while any reset is asserted, because each side of an
elastic buffer clears its pointer only once it sees the other side in reset.
Beats that arrive while either side is in reset are dropped without being
counted. ``PORT_RESET_DROPPED`` counts the beats dropped from the moment the
write side reopens up to and including the first ``tlast``.

The full rule counts the words held in the register file. Up to three more
words of a frame can wait in the read side's output stage, so a frame can
pass 63 words in the buffer as a whole while the parser is stalled.
