Specification
=============

Dado-FHA measures how each of eight O-RAN split-7.2 fronthaul ports fills its
resource grid. Every port parses U-plane and C-plane eCPRI messages,
decompresses the block-floating-point resource elements and correlates each
element against a set of pilot hypotheses. The port writes one 64-bit record
per resource block (RB) and symbol into its grid buffer. The top keeps the
C-plane allocation of every port in an expected-allocation map. At each
window-close strobe it sweeps the symbol one RB per cycle, compares the eight
records with the map word and sends eight 16-bit verdicts per RB on a 128-bit
AXI4-Stream.

What is seen at the ports and in the registers is given in the chapter
Interface. This chapter describes how the design produces it, and derives the
sizes, rates and budgets that the implementation is held to.

Levels and units
----------------

The design is implemented on the ASAP7 PDK in two levels. The port partition
``fha_port`` is hardened once and placed eight times (``u_port0`` to
``u_port7``). The top ``fha_top`` holds the partitions, the top logic and the
clock roots. Each level is signed off on its own, and timing across the
hierarchy is checked flat.

.. list-table:: Units of the port partition
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``fha_eb``
     - rx_clk, core_clk
     - elastic buffer, one 64x64 register file with 7-bit Gray pointers and a
       64 x 5 flop array of frame marks (last beat, byte count, MAC error)
   * - ``fha_parser``
     - core_clk
     - Ethernet, eCPRI, U-plane and C-plane header parsing at one word per
       cycle
   * - ``fha_bfp``
     - core_clk
     - decompression, one resource element (16-bit I and Q) per cycle
   * - ``fha_corr``
     - core_clk
     - pilot regeneration, correlation and power per hypothesis, ranking
   * - ``fha_grid``
     - core_clk
     - grid buffer, four 256x64 SRAMs holding three symbols of 273 RBs
   * - ``fha_desc_fifo``
     - core_clk
     - 32-entry descriptor FIFO toward the top, with commit and cancel
   * - ``fha_port_regs``
     - core_clk
     - hypothesis configuration, counters and peak occupancy

.. list-table:: Units of the top
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``fha_regif``
     - cfg_clk, core_clk
     - register port, four-phase handshake through synchronizers, register
       bus to the partitions
   * - ``fha_cstore``
     - core_clk
     - pending C-plane descriptors in two 256x64 SRAMs, filled by a
       round-robin arbiter over the eight descriptor streams
   * - ``fha_expand``
     - core_clk
     - expands descriptors of window symbols into the map by
       read-modify-write of one 16-bit port field
   * - ``fha_map``
     - core_clk
     - expected-allocation map, four 256x128 SRAMs, one field per port in
       each word
   * - ``fha_sweep``
     - core_clk
     - strobe queue, window table, sweep sequencer, grid and map read
       commands, clear after read
   * - ``fha_recon``
     - core_clk
     - compares records with map fields and forms the verdicts
   * - ``fha_vout``
     - core_clk
     - verdict stream, output FIFO and credit to the sweep

The size of a partition is set by ``HYPOTHESES`` in ``fha_pkg``. It is
planned at 16 and accepted from 6 to 18. It is fixed after the first
synthesis at the value that brings one partition nearest 35,000 cells. The
full partition synthesized to 42,134 cells with 16 hypotheses, 37,466 with 10
and 35,515 with 8, so ``HYPOTHESES`` is 8 (the runs table gives the run). The
top is estimated at 30,000 cells, so the design holds about 310,000 cells
and 46 SRAM macros.

Data flow
---------

The fronthaul beats of a port are written into the elastic buffer on
``rx_clk<p>`` and read on core_clk. The parser selects the measured eAxC
stream (``ecpriRtcid``) and skips the frames of other streams at one word
per cycle.
For a U-plane section it sends a section context to the decompressor and
the payload after it, realigned to byte 0. The parser works one section
ahead of the decompressor, so header parsing, pilot set-up and record
write-back overlap the resource elements of the previous section.

For each U-plane message the correlator computes ``c_init`` of every
hypothesis once, with one shared multiplier used in turn. Each hypothesis
accumulates its correlation and power over the pilot elements of the current
RB. These accumulators are one-cycle loops and are never pipelined. At the
end of an RB they are copied into holding registers, and a shared unit ranks
the hypotheses within the next 12 cycles and writes the record.

C-plane sections become 64-bit descriptors. They wait in the descriptor FIFO
until the last beat of their frame and are cancelled if the frame ends with
an error. The top pulls them in round robin into the descriptor store. The
expander takes the store in order and expands a descriptor into the map once
its symbol has a window slot. A descriptor for a later symbol goes back to
the tail of the store, so it holds up no descriptor behind it. The expander
pauses while a sweep runs, so the map words that a sweep reads and clears
are never modified under it.

At a strobe the sweep reads one RB per cycle from the eight grid buffers and
from the map, and the reconciler turns each record and map field into a
verdict. The sweep writes an invalid record and a zero map field one cycle
after each read.

Pilot sequence generation
~~~~~~~~~~~~~~~~~~~~~~~~~

The pilots use the length-31 Gold sequence of TS 38.211 section 5.2.1,
c(n) = x1(n + 1600) + x2(n + 1600) mod 2. Both m-sequences are linear, so
each of their bits is a fixed combination of the initial state. For
x^k mod p = sum of a_i x^i, the sequence bit at position k is the sum of
a_i times the initial bit i. Here p1 = x^31 + x^3 + 1 for x1 and
p2 = x^31 + x^3 + x^2 + x + 1 for x2. The initial state of x1 is fixed
(x1(0) = 1 and the other 30 bits 0), so only the constant term of
x^(n + 1600) mod p1 is needed, while the initial state of x2 is ``c_init``. Each sequence bit is therefore

    c(n) = parity({1, c_init} AND row(n))

with a 32-bit row whose bit 31 is the constant term of x^(n + 1600) mod p1
and whose bits 30:0 are x^(n + 1600) mod p2. The sequence is therefore
affine in ``c_init`` and not linear. Without bit 31 about half of the pilot
bits would be inverted.

One row generator per pilot family is shared by all hypotheses of a port. It
holds both residues (62 bits) and steps by a multiplication by x modulo each
polynomial. It jumps to the first RB of a section by multiplication with a
stored power of x while the previous section is still being correlated. The
hypotheses apply their own ``{1, c_init}`` to the shared rows.

Metric
~~~~~~

The metric of the chapter Interface approximates
16 log2(abs(C)^2 / (2 n P)) + 192, with 16 steps per octave of the power
ratio (3 dB). A noiseless match, in which every pilot element equals the
pilot scaled by a real amplitude, scores exactly 192 when the amplitude is a
power of two. The clamp to 0 and 255 keeps the result in eight bits.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - reaches
     - setup / hold uncertainty
   * - core_clk
     - 1.47456 GHz
     - 678 ps
     - top and every partition
     - 20 / 10 ps
   * - rx_clk0 to rx_clk7
     - 390.625 MHz
     - 2.56 ns
     - one partition each (its port ``rx_clk``)
     - 60 / 10 ps
   * - cfg_clk
     - 100 MHz
     - 10 ns
     - register port of the top
     - 300 / 10 ps
   * - scan_clk
     - 100 MHz
     - 10 ns
     - every flop, shift mode only
     - 300 / 10 ps

core_clk is twelve times the 122.88 MHz NR sample rate. The functional
clocks are asynchronous to each other, and every rx clock is asynchronous to
every other one.

The design has two modes. In functional mode ``scan_mode`` and ``scan_en``
are 0. In shift mode both are 1, and a clock multiplexer (``fha_clkmux``) at
each clock root in the top selects ``scan_clk``. The multiplexers are in the
top, so a partition receives one clock on ``core_clk`` and one on ``rx_clk``
in both modes. The shift constraints create only ``scan_clk``, on the top's
``scan_clk`` port and, for a partition, on both of its clock ports. During
shift every scan flop captures its scan input, so the crossing exceptions of
the functional mode are repeated for the D paths between former domains.
The flow's own constraints leave ``scan_en`` free, so that shift paths get
hold repair.

Resets
------

Each domain has its own active-low reset: ``core_rst_n``, ``rx_rst_n0`` to
``rx_rst_n7`` and ``cfg_rst_n``. Each is taken in through ``fha_reset_sync``
on its own clock, which passes both assertion and release through two
stages. Logic behind the synchronizer uses synchronous resets, because the
ASAP7 scan flops have no asynchronous reset, and every flop therefore sees a
reset edge that is timed against its own clock. The partition receives
``core_rst_n`` already synchronized by the top, and synchronizes its
``rx_rst_n`` itself.

A reset of one domain reaches the others only where state is shared:

* ``core_rst_n`` resets the read side of every elastic buffer and, through a
  synchronizer into each rx domain, its write side. The write side then
  drops beats up to and including the next ``tlast``, so the parser never
  starts inside a frame. The window is emptied, and a clearing pass writes
  every grid and map word before strobes are taken again. A register access
  that reaches the core during the reset waits and completes after it.
* ``rx_rst_n<p>`` resets the write side of port p's buffer and, through a
  synchronizer into the core domain, its read side. The read side raises
  ``eb_abort``, so a frame that the parser has started ends as errored and
  is never joined to the next one. Other ports and the top are not touched.
* ``cfg_rst_n`` resets the cfg side of the register port and drops
  ``reg_ack``. A core-side access already started completes, and none is
  repeated.

Both sides of the buffer are reset together to keep the Gray pointers from
jumping, because a pointer that changed by more than one bit in one edge
could be sampled as any mixture of its old and new values. The minimum reset lengths of
the chapter Interface cover the two synchronizer stages of the slowest
domain that each reset reaches, one period of sampling uncertainty and the
handshake that the reset must clear.

Memories
--------

Macro sizes are taken from the ASAP7 fakeram LEF views. Their Liberty views
are typical only, so every timing and power figure that rests on them is an
estimate.

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - size (um)
     - area (um2)
     - count
     - power (estimate)
   * - grid buffer
     - fakeram_256x64
     - 16.72 x 42.0
     - 702.24
     - 4 per partition
     - 1.6 mW each
   * - elastic buffer
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 234.08
     - 1 per partition
     - 1.0 mW each
   * - descriptor store
     - fakeram_256x64
     - 16.72 x 42.0
     - 702.24
     - 2 in the top
     - 1.6 mW each
   * - map
     - fakeram_256x128
     - 16.72 x 84.0
     - 1,404.48
     - 4 in the top
     - 2.8 mW each

A partition holds 3,043 um2 of SRAM and the top 7,022 um2. Eight partitions
of five macros and the six of the top make 46 macros, which draw about
73.6 mW together.

The grid buffer and the map are interleaved by RB: bank = RB mod 4 and
address = slot base + RB div 4, with slot bases 0, 69 and 138. A slot of 273
RBs takes 69 words of each bank, so 207 of the 256 words are used. A sweep
read has absolute priority and a fixed latency. The correlator writes at
most one record per 12 cycles, through a two-entry queue that uses the three
free cycles in every four of each bank. The map word holds eight 16-bit
fields, port p in bits 16p + 15:16p.

The SRAM models return the old word on a write, and their read data is valid
only in the cycle after a read with the enable high. Every read result is
registered in that cycle.

Window
------

Symbol numbers repeat with periods that are not multiples of three (a frame
number cycle holds 35,840 x 2^mu symbols), so a window slot is never derived
from the symbol number. The sweep unit assigns slots in strobe order and
sends a three-entry table of symbol tag and slot to the partitions and the
expander. The window rules themselves are given in the chapter Interface,
section Symbol numbers and the window.

A symbol is closed to records and map writes in the cycle in which its
strobe is sampled, and its slot is freed only when its sweep has read and
cleared every RB. The window therefore advances when a sweep ends, never
when a strobe arrives, and symbol s + 3 cannot take the slot of s while s is
still being read.

A resynchronization clears only the words that a sweep at the current
num_rb reads, 3 ceil(num_rb / 4) words with the four banks written together.
It runs beside the 0xFFFF sweep, takes about three quarters of the sweep's
length at large num_rb, and fits in the num_rb + 40 cycles of the contract
at every num_rb. The words above num_rb are never read until num_rb changes,
and a change of num_rb clears every word, as a core reset does.

Strobe contract and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The contract is stated in the chapter Interface, section Strobe contract.
Its first term covers the port pipeline, 200 cycles from a port's last beat
to the record in the grid, and the backlog that mantissas below 9 bits build
up in the elastic buffer. Its second term follows the expander, which takes
the store in order and works only between sweeps. C-plane sections normally
arrive well ahead of their symbol and are expanded as soon as the symbol
enters the window, so this term then adds nothing at the strobe. The last
term is the length of a sweep with its pipeline, num_rb + 40 cycles, plus
the cycles in which ``vd_tready`` holds it.

Between the latest last beat of s and the earliest first beat of s + 3 the
contract therefore requires 200 + num_rb + 40 cycles, which is 513 cycles
(348 ns) at num_rb = 273, when no port holds a backlog, the sections of s
have been expanded before the last beat and ``vd_tready`` stays high.
Sections that are still to be expanded add their expansion. When the eight
ports each send one 273-RB section for s that arrives with the last beat,
the expander needs 8 x (9 + 273) = 2,256 cycles after it, and the gap grows
to 2,769 cycles (1.878 us). Every cycle of backlog or of ``vd_tready``
stall adds one more. When each port sends a symbol within one symbol period
T, the skew between ports that the window absorbs is 2T less this gap.

.. list-table:: Absorbed skew at num_rb = 273
   :header-rows: 1

   * - mu
     - symbol period T
     - sections expanded ahead
     - eight 273-RB sections with the last beat
   * - 0
     - 71.4 us
     - 142.5 us
     - 141.0 us
   * - 1
     - 35.7 us
     - 71.1 us
     - 69.6 us
   * - 2
     - 17.9 us
     - 35.4 us
     - 33.8 us
   * - 3
     - 8.93 us
     - 17.5 us
     - 16.0 us
   * - 4
     - 4.46 us
     - 8.6 us
     - 7.1 us

Throughput
----------

One rx beat lasts 1474.56 MHz / 390.625 MHz = 3.775 core cycles. The correlator takes
one resource element per cycle, so it must see no more than 3.775 elements
per beat. At w-bit mantissas a PRB is 1 + 3w bytes for 12 elements, which
gives 768 / (8 + 24w) elements per beat. This is 3.43 at 9 bits and 3.84 at
8 bits, so 9 bits is the narrowest width that a port takes at full line rate
(10% margin). Without the exponent byte the margin at 9 bits is 6%.
Narrower sections queue in the elastic buffer at line rate, and the strobe
contract counts the time that the port needs to work them off.

The smallest U-plane section is one PRB at 9 bits: a 4-byte section header,
udCompHdr and its reserved byte, and 28 bytes of PRB, 34 bytes in all. It
lasts 34 / 8 x 3.775 = 16.0 core cycles on the line and needs 12 element
cycles. The overhead of a section in the core domain must therefore stay at
or below 3 cycles on average, which leaves one cycle of margin.

Elastic buffer sizing
~~~~~~~~~~~~~~~~~~~~~

The buffer holds 64 words. The write side drops the rest of a frame when the
buffer holds 63 words and writes an error mark with the last word that it
keeps. The peak occupancy, counted as the write side sees it (``PORT_PEAK``),
must stay at or below 48 words in the sustained run at line rate with
minimum-size sections.

.. list-table::
   :header-rows: 1

   * - share
     - words
     - reason
   * - synchronization
     - about 2
     - words written but not yet seen by the read side, which sees the write
       pointer about three core_clk cycles late
   * - stalls
     - 46
     - a complete parser stall of N cycles adds N / 3.775 words
   * - guard to the full rule
     - 15
     - the write side sees the read pointer about three rx_clk periods (three
       words) late, and the rest is margin
   * - full rule
     - 1
     - the 64th word is never written

At minimum-size sections the core needs at most 15 of every 16.0 cycles, so
the buffer drains between stalls. The 46 words of the stall share tolerate a
complete stop of the parser for 174 core cycles, far longer than the 3-cycle
overhead of a section or the set-up of a message.

Descriptor FIFO and C-plane bursts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The descriptor stream never stalls the parser. Each partition holds a
32-entry FIFO that counts and drops a descriptor when it is full. The FIFO
drains by round-robin grants of the descriptor store, which give every port
one descriptor per 8 cycles when all eight are pending. A descriptor may
leave only after the last beat of its frame, so one frame of more than 32
sections always loses the excess.

A back-to-back C-plane frame of n 8-byte sections is 30 + 8n bytes without a
VLAN tag. With the FCS, preamble and inter-frame gap (24 bytes) it occupies
the line for P = (54 + 8n) x 0.472 core cycles, and its sections arrive one
per 64-bit beat (3.775 core cycles). During P the FIFO drains about P / 8
descriptors of the frames before it while n new ones arrive, so it grows by
g = n - P / 8 per frame. The FIFO holds its peak at the last beat of a frame,
when that frame's n descriptors and the backlog are all in it, and a burst of
k frames is carried in full when (k - 1) g + n is at most 32.

The store's drain falls short of one descriptor per 8 cycles by the latency
from a commit to the first grant and by the cycles in which a port's FIFO
holds only uncommitted descriptors. The unit testbench of the descriptor
store, which drives the partitions' own FIFOs with such frames on all eight
ports at once, shows an effective drain of one descriptor per about 9.1
cycles per port, so the FIFO limit in the table takes g = n - P / 9.1.

The whole top holds no more of a burst than its FIFOs, its store and its
expander take: 32 entries in each of the eight FIFOs, the 512 entries of the
store, and the sections that the expander retires during the burst. The
expander takes about 11 cycles for a one-symbol section of one or two RBs
(9 cycles of evaluation and one per block), and it starts once the first
frame's descriptors have been committed, about one frame period into the
burst. A burst of k frames on each of the eight ports is therefore carried
in full only when 8 k n is at most 8 x 32 + 512 + (k - 1) P / 11. The table
gives the longest burst that meets both limits. Its figures hold for
one-symbol sections of one or two RBs for window symbols. Wider sections
leave the expander fewer retirements, and sections for symbols ahead of the
window are written back without freeing their entries, so both carry less.

.. list-table:: Longest burst carried in full, all eight ports busy
   :header-rows: 1

   * - sections per frame
     - frame period (cycles)
     - frames by the FIFO limit
     - frames by the store limit
     - frames carried in full
     - sections per port
   * - 7
     - 51.9
     - 20
     - 14
     - 14
     - 98
   * - 8
     - 55.7
     - 13
     - 12
     - 12
     - 96
   * - 12
     - 70.8
     - 5
     - 8
     - 5
     - 60
   * - 16
     - 85.9
     - 3
     - 6
     - 3
     - 48
   * - 24
     - 116.1
     - 1
     - 4
     - 1
     - 24
   * - 32
     - 146.3
     - 1
     - 3
     - 1
     - 32

The top thus carries in full any frame of up to 32 sections that finds the
FIFO empty. Frames below 60 bytes are padded, which only lengthens the period. A
VLAN tag adds 4 bytes per frame and helps in the same way. With fewer ports
busy a port gets its grants more often, up to one per 8 cycles for a port
alone.

Verdict pipeline
----------------

With ``vd_tready`` high the verdict of block k is taken exactly L + k cycles
after the cycle in which ``win_strobe`` is sampled, and L = 11. The stages
known so far are listed below. Cycles are counted from the edge that samples
the strobe as cycle 0, so the ten stages account for ten of the eleven
cycles, and the remaining cycle is not yet assigned.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - level
   * - 1
     - strobe input register
     - top, north
   * - 2
     - sweep command register
     - top
   * - 3
     - spine register
     - top, at the partition's height
   * - 4
     - partition pin register
     - partition, east edge
   * - 5
     - SRAM read
     - partition
   * - 6
     - partition output register
     - partition, east edge
   * - 7
     - spine register
     - top, at the partition's height
   * - 8
     - reconciler input register
     - top, mid-height
   * - 9
     - verdict register
     - top
   * - 10
     - output register (``vd_``)
     - top, east edge

The map word of a block is read in the cycle in which its grid read is
issued and is delayed in the top to meet the records. A sweep issues one
block per cycle only while ``fha_vout`` holds credit for every block in
flight, so a low ``vd_tready`` stalls the sweep and never drops a verdict.

Floorplan
---------

The outline is a rectangle three times as tall as it is wide, fixed at RTL
freeze from 62% starting utilization of each partition. The eight partitions
form one column on the west side, ``u_port0`` at the north, so the fronthaul
ports enter the west edge in port order. A spine 48 um wide runs the full
height on the east side and holds all top logic. Channels of 12 um separate
the partitions from each other, from the die edges and from the spine, and
carry only repeaters, clock taps and port buffers.

Partition and die size
~~~~~~~~~~~~~~~~~~~~~~

A partition holds 35,000 cells at about 0.12 um2 each (4,200 um2) and
3,043 um2 of SRAM. At 62% this needs 7,243 / 0.62 = 11,682 um2. With a
partition width w, the die is w + 72 um wide (12 um channel, partition,
12 um channel, 48 um spine) and three times that tall. The column needs
8 h + 9 x 12 um of height. At w = 160 um the partition is 73.0 um tall, the
column takes 692 um and the die is 232 x 696 um. At w = 159 um the column
would need 695.8 um of a 693 um die, so 160 um is the narrowest width that
fits.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - content
   * - partition
     - 160 x 73.0 um (11,680 um2)
     - 7,243 um2, 62.0%
   * - spine
     - 48 x 696 um (33,408 um2)
     - 3,600 um2 of cells and 7,022 um2 of SRAM, 32%
   * - die
     - 232 x 696 um (0.161 mm2)
     - 310,000 cells and 46 macros

At floorplanning the outlines are snapped to whole rows (0.27 um) and sites
(0.054 um), which moves the utilization by less than 0.2%.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen. The synthesized partition of run r2 holds 36,220 cells
with 8,485 um2 of cells and SRAMs (9,160 um2 once every register is its scan
twin), more than the 0.12 um2 a cell assumed above, so the outline follows
the netlist by the same rules: 62% starting utilization of each partition's
core, 12 um channels and a die three times as tall as wide. The partition's
core is inset 20 sites and 8 rows from its edge.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - area
   * - partition
     - 187.92 x 83.97 um
     - 15,779.6 um2 (core 185.76 x 79.65 um, 61.91% at the start)
   * - column
     - 8 partitions and 9 channels of 12 um, 779.76 um tall
     -
   * - die
     - 260.118 x 780.3 um
     - 202,970.1 um2

Any later change to the RTL must carry its reason from a report, a review or
a failing test.

Placement of units
~~~~~~~~~~~~~~~~~~

Inside a partition the elastic buffer stands at the west edge beside the
fronthaul pins, with the pointer registers of both sides next to each other
beside it. The four grid SRAMs form a row along the south edge at the east
end (66.9 x 42.0 um), flush with the edge and with their pins facing the
routing channels. The parser, decompressor and correlator fill the area
between them. The spine holds the register port and the window inputs at its
north end, the six top SRAMs and the reconciler at mid-height beside the
verdict pins, and the scan ports at its south end.

A record travels at most 300 um from the centre of ``u_port0`` or
``u_port7`` to mid-height, about 110 ps on M7. An SRAM read takes 218 ps
(typical view, 240 ps with a 10% derate), so each SRAM output is registered
at its partition's east edge, and the record takes one cycle through a spine
register at the partition's height and one more to the reconciler. Read
commands, descriptors and register-bus traffic cross the same way in the
other direction.

Pins and layers
~~~~~~~~~~~~~~~

Partitions route on M1 to M5 and have their supply pins on M5. The top
routes on M1 to M7, and M8 and M9 carry only power.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - length
   * - partition west
     - 77 (``fh_*``, ``rx_clk``, ``rx_rst_n``)
     - 73 um
   * - partition east
     - 259 (clock, reset, ``rb_*``, ``cs_*``, ``gr_*``, scan)
     - 73 um
   * - top west
     - 616, 77 at each partition's height
     - 696 um
   * - top east
     - 133 at mid-height
     - 696 um
   * - top north
     - 106
     - 232 um
   * - top south
     - 27
     - 232 um

The busiest edge, the east edge of a partition, needs 259 pins in 73 um,
one pin in every 5.9 M4 tracks (48 nm pitch) on a single layer. The port assignment by edge is given in the chapter Integration.

Clock tree
----------

core_clk enters at mid-height on the east edge and passes its root
multiplexer. A balanced binary trunk of three levels (BUFx24, BUFx16f and
BUFx12f taps) runs in the channel beside the spine, on M7 with a
double-width, double-spacing rule, and drives one tap beside each
partition's clock pin. Each node stands midway between the two halves that
it drives, so every tap is reached through the same length of trunk. The
same root drives the spine's own tree through delay buffers, which place the
spine's registers level with the registers inside the partitions. Each
``rx_clk<p>`` goes from its west pin through its shift multiplexer to its
partition.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion limit
     - budget
     - skew
   * - core_clk
     - 650 ps
     - about 270 ps to the taps and 250 to 280 ps in a partition (slow corner, 492 to 527 ps in all in run f1)
     - 120 ps across the hierarchy, 60 ps in a partition
   * - rx_clk<p>
     - 380 ps
     - multiplexer and channel in the top, the rest in the partition
     - 60 ps

Skew is taken between registers that exchange data, as the timing analyzer
reports it.

Port budgets count from the mean clock arrival at the level's registers, not
from the clock pin, so a 300 ps output delay leaves 358 ps from that mean
arrival to the pin whatever the insertion. The ``vd_`` registers are
therefore clocked at the mean arrival, behind their own clock gate, and
placed beside the east pins. The sign-off holds every port register within
34 ps of the mean, so an early branch for these registers would not help.
The partition's timing view carries the clock path that its registers see
(218 to 246 ps, mean 226 ps at the slow corner in run f1), because it is
written from the routed parasitics. The trunk's taps are off the tree builder's net, so
the flow pads the spine's root until the spine's registers land level with
the partitions' registers. The partitions hold 92% of all core_clk
registers, so their mean is also the mean arrival that flat timing counts
the ``vd_`` budgets from.

The inputs with short delays see the opposite effect at the fast corner. A
capture register clocked after the mean holds its input only if the input
delay plus the input path covers that lateness, its hold time and 10 ps.
Hold repair adds delay on these inputs where needed, in both modes, because
in shift mode every root multiplexer receives scan_clk through repeaters of
its own.

The sixteen Gray pointer buses, a write and a read pointer per port, are each
bounded to 600 ps of delay with a bit-to-bit skew of at most 100 ps.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every east pin of a partition has a register behind it in the partition and
a spine register at the partition's height in the top, so each path across
the boundary has one core_clk period. Less the 20 ps setup uncertainty,
658 ps are shared between the partition's part (mean arrival to pin, or pin
to register for an input) and the top's part (the rest of the path to or
from the spine register). Both levels count from the mean arrival, which is the
same for both once the spine is level with the partitions. The 5% derate is
carried by each level's own share, as every figure below is taken with it.

.. list-table::
   :header-rows: 1

   * - pins
     - partition's part
     - top's part
     - partition constraint
   * - ``rb_rvalid``, ``rb_rdata``
     - 268 ps
     - 390 ps
     - output delay 390 ps
   * - ``cs_pending``, ``cs_valid``, ``cs_data``
     - 319 ps
     - 339 ps
     - output delay 339 ps
   * - ``gr_rvalid``, ``gr_rdata``
     - 319 ps
     - 339 ps
     - output delay 339 ps
   * - ``rb_valid``, ``rb_write``, ``rb_addr``, ``rb_wdata``, ``cs_grant``,
       ``gr_*`` inputs, ``core_rst_n``
     - 319 ps
     - 339 ps
     - input delay 339 ps

The read-back output passes the spine's read-back chain, which joins the
other ports' read-back, and the hold delay that the chain needs before the
spine's register, so the top takes the larger part. The shares follow from
flat timing of the routed levels at the slow corner (run f1), taken on the
worst path of each output group:

.. list-table::
   :header-rows: 1

   * - output group
     - partition's register to pin
     - pin to the spine register, with setup
     - slack
   * - ``rb_``
     - 137 ps
     - 437 ps
     - +54.2 ps
   * - ``cs_``
     - 150 ps
     - 256 ps
     - +218.6 ps
   * - ``gr_``
     - 137 ps
     - 255 ps
     - +232.0 ps

The rest of each period goes to the 20 ps uncertainty and to the capture
register's clock, which arrives 30 to 34 ps ahead of the launching one once
reconvergence pessimism is removed. The partition's own timing reads its
part up to 100 ps longer than flat timing, mainly because its constraints
load every output with 10 fF beyond the pin's own wire, so its share is set
above the flat figure.

Power
-----

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add: 0.5% inside a partition, from its M5 supply pins, and 2.5%
in the top, from the M9 feed points to the partition pins and the top's own
cells. At the slow corner (0.63 V) these are 3.2 mV and 15.8 mV.

The design draws about 250 mW on 0.161 mm2, about 1.5 W/mm2 (estimate). The
top's M8 and M9 form a dense mesh that is fed along the M9 straps under VDD
and VSS bump pads on a 50 um pitch for each rail, which stand for the chip
grid's connections. SRAM power is taken as given in the table of memories.

The bumps are 16 um wide. VDD bumps stand at (25 + 50 i, 25 + 50 j) um and
VSS bumps at (46.875 + 50 i, 46.875 + 50 j) um from the die origin. The M8
and M9 straps are 2 um wide on a 6.25 um pitch for each net, so every bump
covers three straps of its own net in each direction and feeds the nine
crossings under it. Inside a partition the M5 straps, which are also its
supply pins, are 2.16 um apart.

SLVT cells are limited to 35% of all cells. Each level is held to 35% on its
own, so the whole design holds it too.

Test
----

Scan flops replace every functional flop after the floorplan. A partition
has four scan inputs and outputs: its rx chain and one segment of each core
chain. The top's RTL wires these segments into the top's twelve chains,
with a lockup latch after every core segment, and placement then stitches
the top's own scan flops into each chain between its last link and its
``scan_out``. No partition pin is rewired in the layout.

.. list-table::
   :header-rows: 1

   * - chain
     - ``scan_in`` and ``scan_out`` bit
     - order from ``scan_in``
     - flops
   * - rx chain of port p
     - p (0 to 7)
     - rx segment of partition p (435 flops)
     - 435
   * - core chain c
     - 8 + c (c = 0 to 2)
     - core segment c + 1 of ``u_port0`` to ``u_port7`` (2,939 flops each),
       each followed by a lockup latch, then a third of the top's core_clk
       flops (2,028)
     - 25,540
   * - cfg chain
     - 11
     - the top's cfg_clk flops
     - 86

The top has no rx_clk flops, so each rx chain is its partition's segment
alone. The top's core_clk flops are split by position into three shares of
equal count, so the three core chains have the same length. A chain never
mixes clock domains. The lockup latches take core_clk and are open while it
is low, so that the first flop of the next segment meets hold in shift. No
chain ends on the first stage of a synchronizer. The clock gates
(``fha_icg``) take ``scan_en`` on their test enable.
