Design review
=============

Before design work the plan was reviewed against the requirements by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. A second review of the amended plan followed. Every
fault that could be shown with a failing case is listed below with its fix
and the run that covers it.

Bench runs are named by their ``+test=`` argument. Flow runs are named by
stage and level. The model tests are those under ``model/tests``. Every
bench run named below passes on the RTL under the sign-off bench check, and
the flow runs are recorded in ``runs/``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - Slots taken as the symbol number modulo 3 alias: symbols 12, 13 and
       the next slot's 0 fall into slots 0, 1 and 0, so the expansion of the
       new symbol 0 merges into words that still hold symbol 12, and the
       sweep of 12 clears both. A linear symbol count fails as well at the
       frame number wrap, because the period of the numbering is never a
       multiple of three.
     - serious
     - Slots are assigned in strobe order, and a three-entry table of symbol
       tag and slot is sent to the partitions and the expander. Records and
       descriptors of a symbol without a slot are counted and dropped.
     - ``window``, across symbol 13 to 0 and across the frameId wrap at
       mu = 1 with one port a symbol ahead
   * - The Gold sequence was treated as linear in ``c_init``. The x1 term
       does not depend on ``c_init``, and leaving it out inverts about half
       of the pilot bits, so the right hypothesis scores no better than a
       wrong one.
     - serious
     - The row vectors carry the x1 term as a 32nd bit, and ``c_init`` is
       extended with a constant 1.
     - model tests against a bit-serial LFSR of TS 38.211 section 5.2.1 for
       ``c_init`` = 0 and random values, and ``pilots``
   * - The window advanced at the strobe, so the sweep of s raced the
       symbol s + 3 that took its slot. A pending descriptor of s + 3 was
       expanded during the sweep and read as expected in s, and a port two
       symbols ahead wrote s + 3 records before the sweep had read those
       RBs. With ``vd_tready`` low the exposure had no bound, and the last
       records of s had no time to drain before the strobe.
     - serious
     - The window advances when the sweep ends. The strobe contract requires
       the strobe after every port's last beat of s has drained and at least
       one sweep length before any beat of s + 3, which leaves two symbols
       less the contract's gap of absorbed skew (chapter Specification,
       section Strobe contract and skew). Early writes are counted and
       dropped.
     - ``window`` with pending s + 3 descriptors, a reversed-order s + 3
       section right after the strobe and a late last section of s, and
       ``backpressure`` with ``vd_tready`` low during a sweep and one port
       two symbols ahead
   * - Grid records were never cleared. After a reset, or with a 106-RB
       carrier swept at 273, a stale word whose tag happens to match reports
       a block as received.
     - moderate
     - The sweep clears every grid and map word after reading it, and a
       clearing pass follows the core reset.
     - ``resets`` and ``carriers``, sweeps after a reset with a partial
       allocation on one port
   * - Several eAxC streams on one port shared one record and one map field,
       so the verdict depended on the order of arrival.
     - moderate
     - Each port measures one configured stream (``ecpriRtcid``) in both
       planes and counts the others.
     - ``streams``, two streams with different allocations on one port
   * - A reset of one side of the elastic buffer corrupted the other. A
       write pointer of 45 reset to 0 changes several Gray bits in one edge,
       the core can capture a mixture and read more words than the buffer
       holds, and a core reset alone replays the words it had read.
     - serious
     - A reset of either domain resets both sides through synchronizers in
       both directions, and the write side then drops beats up to the first
       ``tlast``.
     - ``resets``, each reset alone mid-frame at line rate with an access in
       the first cycle after it ends, and ``reset_random``
   * - Errored and overflowing frames were committed. A bit error can turn
       startPrbc 16 into 272, and the descriptor left before the MAC flagged
       the FCS error. At 1-bit mantissas the buffer filled in 75 ns with no
       full rule, and a dropped ``tlast`` merged two frames.
     - serious
     - The buffer drops the rest of a frame at 63 words and writes an error
       mark. Descriptors wait for the frame's last beat and are cancelled on
       an error. An errored U-plane frame flags its symbol for that port in
       the verdicts.
     - ``errors`` with ``tuser`` on last beats, and ``widths`` with 1-bit
       mantissa sections at line rate
   * - In shift mode every flop runs on ``scan_clk``, and the scan flop keeps
       its D check, so the Gray crossings became same-clock hold paths. In
       ``u_port7`` the synchronizer clocks about 300 ps after the Gray
       register and flat hold failed by about 250 ps. Repairing it would
       break the Gray bus delay and skew targets.
     - moderate
     - The shift constraints repeat the crossing exceptions for the D paths,
       because every flop captures its scan input during shift. The flow's
       constraints leave ``scan_en`` free.
     - flat shift-mode timing at the fast corner, and the scan shift
       simulation through every chain
   * - C-plane descriptors at line rate overflowed the elastic buffer. Eight
       ports of 1,500-byte frames of 8-byte sections give 2.12 descriptors
       per core cycle against one store write per cycle, so each parser fell
       behind and the buffer passed 48 words after about 90 sections.
     - serious
     - The descriptor stream never stalls the parser. A 32-entry descriptor
       FIFO per port counts and drops on overflow, and the specification
       states the longest burst carried in full.
     - ``cplane_burst``, all ports sending back-to-back frames of 8-byte
       sections, occupancy and drop counters read back
   * - A 2% IR share for the top did not close. At about 1.5 W/mm2 with one
       feed point per bump on a 50 um pitch the top alone dropped 2.7%,
       while a partition used about 0.2%.
     - moderate
     - The limit is split 0.5% per partition and 2.5% for the top, and the
       mesh is fed along the M9 straps under each pad.
     - static IR drop of ``fha_port`` and of ``fha_top`` with the stated
       SRAM power

Checked and found to hold: grid addressing (207 of 256 words a bank), the
record rate against the write queue, the minimum section against 12 element
cycles and 3 of overhead, the 5-bit frame marks, the 128-bit map word,
pointer synchronization against the 48-word target, the verdict latency
against 13, the 300 um hops, the accumulator loops, the Gray bus bound,
clock insertion, the floorplan arithmetic and the pin counts.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - The slot table had to hold tags of symbols that no strobe had named,
       because a slot is loaded with the symbol after the newest one.
     - serious
     - The next symbol follows from the successor rule with
       ``TOP_CONFIG.mu``, and a strobe that is not for the oldest symbol
       resynchronizes the window (chapter Interface, section Symbol numbers
       and the window).
     - ``window``
   * - The verdict outputs cannot meet their 300 ps output delay with 600 ps
       of clock insertion.
     - serious
     - Port budgets count from the mean clock arrival of the level's
       registers, so the output delay does not add to the insertion. The
       ``vd_`` registers are clocked at that mean and placed beside the east
       pins (chapter Specification, section Clock tree). An early branch was
       tried first and broke the port skew limit (89 ps against 33.9 ps).
     - routed timing of ``fha_top`` in both modes, and port skew
   * - Expansion during a sweep left stale allocations for s + 3.
     - serious
     - A symbol is closed to records and map writes when its strobe is
       sampled, the expander pauses during a sweep, and the strobe contract
       includes the expansion time.
     - ``window``
   * - An rx reset in mid-frame joined the cut frame to the next one.
     - moderate
     - The elastic buffer raises ``eb_abort``, and the parser ends the frame
       as errored.
     - ``resets`` and ``errors``
   * - Asynchronous reset assertion drove synchronous-reset logic without
       timing.
     - moderate
     - Assertion is synchronized as well as release (``fha_reset_sync``),
       and the chapter Interface gives the minimum reset lengths.
     - ``reset_random``

Found during implementation
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - A C-plane section that spans several symbols lost every symbol after
       the first, because the descriptor store released it once its first
       symbol was expanded.
     - serious
     - A section that reaches past the window is written back with its start
       moved to the next symbol, and is expanded again when that symbol
       holds a slot.
     - ``cplane_burst`` and ``window``
   * - Descriptor intake at the top was below one descriptor a cycle. The
       store arbitrated on the spine wires themselves, so eight pending
       ports were served with idle cycles between them and the burst table
       was not met.
     - serious
     - Every descriptor return is registered before arbitration and pending
       ports are served back to back. The strobe contract gains a
       per-section term, and the burst table was measured again on the real
       descriptor FIFOs.
     - ``cplane_burst``
   * - ``PORT_PEAK`` showed the read side's view of the elastic buffer (the
       synchronized write pointer minus the read pointer), so it left out
       the words written and not yet seen by the reader. The sustained run
       reported 1 word against about 2 in the sizing table.
     - moderate
     - The write side keeps the largest write pointer minus synchronized
       read pointer, the figure that the full rule judges, and hands it to
       core_clk by a request and acknowledge. The sustained run now reports
       3 words. A buffer that met the full rule should read exactly 63,
       which six of eight ports miss by one word (a row below).
     - ``workload`` (``eb_peak_words``), ``errors`` (full rule), unit bench
       of the elastic buffer
   * - The top's RTL tied the partitions' 32 ``scan_in`` pins to 0, and
       chain stitching rewired them in the layout. Sign-off compares the
       final netlist with the RTL at macro pins, so the top's equivalence
       and RTL checks could not pass.
     - moderate
     - The top's RTL wires every chain through the partitions' segments and
       the lockup latches between them. Placement stitches only the top's
       own flops, ahead of each ``scan_out``, and the stitcher stops if a
       partition pin would change net.
     - sign-off ``equiv`` and ``rtl`` on the routed top, and the scan shift
       simulation through every chain
   * - Flat timing missed setup by 57.1 ps from the partitions' read-back
       into the spine and output hold on ``vd_tdata`` by 18.3 ps (fast) and
       10.7 ps (shift), where the top's own run passed. The partition's
       views had been written without parasitics, so they gave a clock path
       of 192 ps against the registers' 252 ps: the top saw every partition
       output up to 100 ps early and padded the transport paths for hold.
       The spine also sat 31 ps ahead of the partitions, whose registers set
       the flat mean arrival that the ``vd_`` budgets count from.
     - serious
     - Views written from the routed parasitics, with the partition's mean
       insertion beside them; spine padded level with the partitions'
       registers; verdict gate placed where its registers land at the mean;
       read-back output budget of 390 ps (chapter Specification, section
       Partition port budgets).
     - flat timing (``make check-flat``) in both modes, run f1
   * - Gate simulation stopped at the first clock edge on RTL assertions
       (``requeue_spacing`` at the partition's level, ``a_count_range`` at
       the top's). They were disabled only while the domain's synchronized
       reset was low, and that reset is a register, which reads high from
       an all-ones or random start before any reset has reached it.
     - moderate
     - Each module with assertions keeps a flag with a declared initial
       value, set by an assertion's action when its reset is seen low, and
       its assertions wait for it. Synthesis drops both, and the netlists
       are unchanged.
     - gate simulation of both levels and the unit benches of the four
       modules (run g1)
   * - The top's own run missed shift hold by 6.6 ps on ``win_strobe`` and
       ``win_symbol`` into ``u_sweep.symbol_q`` once the spine was level with
       the partitions (run f1). Placement's repair had strung ten small
       buffers along the 400 um from the ``scan_clk`` pin to the core_clk
       multiplexer (520 ps at the slow corner). That delay lay on both the
       input ports' reference clock and their capture clock, and the
       derates counted it twice.
     - moderate
     - ``scan_clk`` reaches the multiplexer through five large buffers of
       its own, placed before the tree and kept from repair.
     - sign-off ``slack`` of the top and flat timing in shift mode, run r3
   * - The verdict registers lay up to 34.5 ps from the mean core_clk
       arrival against 33.9 ps (run r3, 9 of 171 port registers). The
       verdict gate had been moved to the branch nearest the wanted
       arrival, which left its registers 30.7 ps late, and no branch can
       make late registers earlier.
     - moderate
     - The gate is tried on the branches just ahead of and just after the
       wanted arrival of its own ungated tree, a branch that leaves the
       registers early is preferred, and pad buffers ahead of the gate's
       clock pin bring them toward the mean. A pad that would leave them
       further off is taken out.
     - sign-off ``clocks`` of the top, run r4 (18.1 ps)
   * - Flat timing missed shift hold on the window inputs into
       ``u_sweep.symbol_q`` by 12.6 ps (run r3) where the top's own run
       passed. Flat timing counts the inputs from a partition register at
       the mean arrival, and the spine's registers sat 10.3 ps after the
       partitions', so the window inputs' hold came out 18.4 ps worse flat
       than in the top's own timing.
     - moderate
     - The spine aims 20 ps past the partitions' mean insertion (was 30),
       and the tree's repair and the timing ECO see the window inputs 25 ps
       early in shift mode, so that hold delay goes on each bit's own branch
       where its setup allows. Placing the window registers under their
       pins was tried (run r4a) and withdrawn, since the inputs then needed
       more delay than the repair placed.
     - flat timing (``make check-flat``) in both modes, run r4
   * - One net left by the timing ECO's setup repair reached 350 ps of slew
       at its far pin against 320 ps (``rebuffer6424/A``, run r4d).
     - minor
     - The ECO places a repeater midway on every net whose far pin passes
       290 ps at the slow corner.
     - sign-off ``electrical`` of the top, run r4
   * - The IR report refused the top's run, since the power table lists the
       partition copies at zero, so it did not show that the top's drop
       includes the partitions' current.
     - minor
     - The report reads each copy's power from the power list that the
       sign-off command's IR solver applies (46.15 mW each in run r3), and
       fails on a missing, unparsed or zero entry.
     - ``make reports``, run r4
   * - The one-corner timing sessions of the reports find shift output hold
       on the partition's ``scan_out[0]`` at -4.6 ps (typical) and -4.1 ps
       (fast), which the partition's whole run passes (+32.6 ps and
       +22.9 ps). The chain ends on an rx_clk flop (``u_eb.marks[50][3]``,
       clocked at 68 ps), while the output delay counts from a core_clk
       register near the mean arrival (191 ps), and the session takes that
       reference with the late derate and no pessimism removal. Without
       derates the same path has +14.8 ps.
     - minor
     - None in the partition, since the partition's whole run passes and
       the real hold of this link is the top's: flat timing through every
       copy's ``scan_out`` passes in shift mode.
     - flat timing in shift mode, run r4
   * - The flat timing check loaded the slow and fast corners in one session.
       The constraints' ``at_mean_arrival`` then takes one reference
       register for both corners, and the window inputs' slow-corner setup
       read +11.7 ps where a session with the slow corner alone reads
       -1.1 ps (run r4), so the check passed a miss. The r3 figure of flat
       shift hold (-12.6 ps) was read the same way.
     - moderate
     - ``make check-flat`` runs one session for each mode and corner, as
       sign-off times each corner. The timing ECO repairs setup once more
       with the window inputs taken 8 ps late, since the flow's view of
       them, against the mean arrival at the top's own registers, read
       7.6 ps better than flat timing.
     - flat timing (``make check-flat``, four sessions), run r5
   * - After the full rule on every port of the ``errors`` run, ``PORT_PEAK``
       reads 62 on six of eight ports where the chapter Interface says
       exactly 63 (run r4). In each of the six, the synchronized read
       pointer moved in the rx_clk cycle in which the cut word was written,
       so the write side's occupancy went from 62 to 61 and never showed 63.
       The full rule judges the words held plus the beat being kept, while
       ``PORT_PEAK`` samples the words held after the write.
     - minor
     - The peak takes the words held plus the beat being kept in the same
       rx_clk cycle, the sum that the full rule judges (run r6). Every port
       reads 63 after the full rule.
     - ``make check-full-rule`` (fails on the RTL of run r5, passes from run
       r6), ``make trace-full-rule``, ``errors``, unit bench of ``fha_eb``
   * - The partition's outline followed its netlist at 62% starting
       utilization. The peak fix added a 7-bit adder, the netlist then
       needed 62.2%, and the rule widened the partition by two tracks, which
       took both levels past the specification's die-area goals (15,903
       against 15,780 um2 and 204,277 against 202,971 um2, run r6).
     - serious
     - The partition keeps the outline of RTL freeze, and the outline script
       stops when a netlist fills more than 63% of its core.
     - sign-off ``goals`` and ``placement``, run r6; the script stops on a
       netlist of 68.8%
   * - Functional mode leaves the partition's ``scan_out`` without a hold
       check, so no repair saw shift hold there. Chain 0 ends on an rx_clk
       register, whose tree is about 80 ps shorter than core_clk's, and the
       partition's output hold in shift mode failed by 4.9 ps at the fast
       corner (run r6; it had passed on earlier layouts).
     - moderate
     - A delay cell ahead of each ``scan_out`` port buffer.
     - sign-off ``slack`` of fha_port, run r6
   * - scan_clk reached the cfg_clk multiplexer through 17 small buffers
       (1.2 ns at the slow corner) and the eight rx_clk multiplexers through
       one shared chain (u_port0's at 553 ps at the fast corner, u_port7's
       at 187 ps). The register interface's shift port skew failed (558.7
       against 500 ps), and the top's hold repair put 1.3 ns of hold buffers
       on the fh0 inputs, which flat timing showed as a 34 ps functional
       setup miss into ``u_port0`` (run r6).
     - serious
     - Each clock multiplexer gets a scan_clk feed of its own, as core_clk's
       had since run r4.
     - sign-off ``clocks``, ``make check-flat``, run r6
   * - The window inputs' shift-hold margin of 25 ps in the top's repairs
       came from a flat figure of run r3 that was read with both corners in
       one session. The hold cells it asked for lie on the functional setup
       paths of the same inputs, whose setup missed by 12.1 ps in sign-off
       (run r6) while their shift hold had +15.6 ps at the fast corner.
     - moderate
     - The margin is 15 ps.
     - sign-off ``slack``, ``make check-flat`` (shift sessions), run r6
   * - The top's timing ECO judged long wires and far-pin slew only on the
       extraction before its own changes, so a repeater's new wires went
       unseen: a bank-select wire of 99.6 ps with 300 ps of slew (setup
       -7.3 ps), and slew repeaters whose own input read 351 ps in sign-off.
       Sign-off's timer also gave the core_clk trunk about 20 ps more delay
       than the flow's (u_port0's clock pin 307.9 against 287.1 ps), so a
       partition output into the spine read +8.2 ps in the flow and -6.7 ps
       in sign-off (run r6).
     - moderate
     - A second pass of repeaters on the ECO's new extraction, and the ECO's
       setup repair aims 15 ps past the flow's margin. The trunk's
       difference comes from the extraction (run r7): with sign-off's
       parasitics the layout tool's timer gives the trunk's first stage
       117.8 ps against 92.0 ps with the flow's, for the same totals of
       resistance and capacitance spread over 32 resistors against 119.
     - sign-off ``slack`` and ``electrical`` of fha_top, run r6; the two
       extractions in one timer, run r7
   * - The partition's core_clk skew is 96.3 ps against the specification's
       60 ps (run r6): the register file's read clock arrives at 165.3 ps,
       80 ps ahead of the flops (237.0 to 258.8 ps). Each memory's clock pin
       hangs on a copy of the nearest leaf buffer, fed from that leaf's own
       input, and the nearest leaf here lies in a shallower part of the tree.
       The own clock check also judged the top's rows for each partition copy
       against the top's 120 ps.
     - moderate
     - Pad buffers ahead of each memory clock pin that stands more than
       8 ps ahead of its clock's register mean (four on the read clock).
       The clock check judges the copies' rows against 60 ps.
     - ``make check-clocks`` (fails on run r6; 23.8 ps in run r7)
   * - The clock check's top session counted the partition copies' own clock
       pins as registers of every clock that reaches them (66 ps), once the
       test that left them out had been taken away, and read 476.9 ps of
       flat skew (run r7).
     - minor
     - The copies' pins are left out by their cell; the copy rows count
       their registers.
     - ``make check-clocks``, run r7 (43.1 ps flat)
   * - The two flat views disagree on hold at the top's ports. The
       reference register at the mean arrival lies in a partition, later
       than the top's registers; neither timer gives an input delay
       reconvergence credit, and the layout tool takes the reference's
       clock late for an output's hold check. On the layouts of r7 the
       layout tool read -5.4 ps on ``vd_tdata[66]`` (fast corner) where
       ``make check-flat`` read +31.2 ps, and -0.1 ps of shift hold at the
       window inputs (slow corner) where OpenSTA read +9.7 ps. The top's ECO
       could not slow the window strobe's branches, since one delay cell
       there left less than its setup reserve.
     - moderate
     - The ECO holds the verdict outputs to 70 ps, asked for on their own,
       and tries a BUFx2 where the smallest delay cell costs too much setup.
       All four flat sessions of both timers pass on the layouts of r8 (the
       layout tool's worst hold +1.6 ps, shift, slow); sign-off setup went
       from +15.4 to +10.3 ps.
     - the reports' flat sessions and ``make check-flat``, runs r7 and r8
   * - The GDS merge writes the build's date into every header, so a level
       rebuilt from the same DEF had a new GDS, and the sign-off command
       took that level's whole run as made on another layout (the top's
       power fell back to its own 56.5 mW in run r7).
     - moderate
     - The GDS stage clears both dates after the merge. Two builds give the
       same file at both levels, and the release runs of r8 judged it.
     - the two GDS of one DEF compared byte for byte (1,554 bytes, all
       dates, run r7; none, run r8)
   * - The reports' flat and Gray sessions (layout tool) wrote the same files
       as ``make check-flat`` and ``make check-gray`` (OpenSTA), so the
       reports read whichever ran last (run r7).
     - minor
     - The reports' sessions write files of their own.
     - ``make reports`` after ``make checks``, run r8
   * - The own timing sessions read the constraints before the parasitics.
       The constraints' port budgets take the layout's mean clock arrival
       as they are read, so the top's port paths moved by about 17 ps: on
       the layouts of r9 the reports' summaries read -9.1 ps of setup at
       ``win_symbol[20]`` (func, slow) and -6.8 ps of hold at ``vd_tready``
       (shift, fast), where sign-off reads +3.6 and +2.7 ps. The hand-off
       constraints of ``make views``, written in the same kind of session,
       named an SRAM clock pin (``u_map.g_bank[3].u_ram.u_macro/clk``) as
       the reference of the top's port budgets, and ``make views`` did not
       redo them when the session scripts changed.
     - moderate
     - The sessions read the parasitics first, and again after the
       constraints, as sign-off does, and the written views depend on
       their session scripts. The hand-off constraints now name the
       register ``u_vout.entry[209]`` at the top. The flow's own stages
       still read the constraints first (listed in the README).
     - ``make reports``, ``make checks`` and ``make views``, run c3 (+8.4
       and +1.0 ps)
   * - The bench's frame generator and model took numPrbu = 0 as
       num_rb - startPrbu PRBs, where the chapter Interface gives num_rb
       PRBs from startPrbu. Every section with numPrbu = 0 started at RB 0,
       so no run told the two apart.
     - minor
     - The generator and the model follow the chapter.
     - ``carriers``, port 0: numPrbu = 0 from RB 3, followed by RBs 0 to 2

Found at the ports of release 1.3
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - A resynchronizing strobe started the 300-cycle clearing pass of the
       map and the grids whatever num_rb, and the window was loaded only
       after it. Strobes num_rb + 40 apart were held or ignored, and records
       of s + 3 that the strobe contract allows were dropped.
     - serious
     - A resynchronization clears only the words that a sweep at this num_rb
       reads (3 ceil(num_rb / 4) words, four banks together) beside the
       0xFFFF sweep. The grids take the pass's last block with
       ``gr_clear``.
     - ``window``, steps ``strobes after a resynchronization`` and ``record of s + 3 after a resynchronization``: strobes num_rb + 40 apart
       after a resynchronization at num_rb 24, and a record of s + 3 whose
       first beat comes num_rb + 40 cycles after the strobe
   * - A section whose first symbol was ahead of the window waited at the
       head of the descriptor store, and the sections behind it, for window
       symbols, were lost when the window moved past them.
     - serious
     - Such a section goes back unchanged to the tail of the store, and the
       expander takes the next one.
     - ``window``, step ``sections ahead of the window``: a section for s + 3
       and a written-back remainder ahead of sections of another port for s
   * - Blocks above a lowered num_rb kept their map and grid words, which
       came back as allocations and records when num_rb was raised again.
     - moderate
     - A change of ``TOP_CONFIG.num_rb`` starts the full clearing pass once
       no sweep runs.
     - ``carriers``, step ``num_rb lowered and raised``: allocations and records at
       273 RBs swept at 30 and again at 273, and a strobe inside the pass
   * - A payload chunk that reached past a frame's end or into its error
       beat was aborted whole, so an RB whose last element arrived before
       the cut lost its record.
     - moderate
     - An aborted chunk carries the bytes that may still be decompressed,
       and every element inside them is decompressed.
     - ``errors``, step ``records ahead of a cut or an errored beat``: frames cut 1 to 3 bytes
       after an RB, behind a lead section of every width, and frames with
       ``tuser`` on the beat after an RB of 1- or 2-bit mantissas; on every
       port an RB complete in the last beat of a frame cut 1 to 7 bytes
       into the next RB, in the same eight payload bytes, and an RB cut
       short by 1 to 7 bytes inside its last eight payload bytes
   * - The decompressor's RB number wrapped from 1023 to 0, so RBs past 1023
       were written as records of RB 0 and up.
     - moderate
     - The RB number stops at 1023, above any num_rb.
     - ``carriers``, port 7: sections from RB 1000 to 1020 of 30 to 50 PRBs
   * - ``PORT_PEAK`` after the full rule was read on every port only under a
       bench option that no sign-off run set, so the bench, the gate-level
       runs, the mutants and coverage read port 3 alone.
     - moderate
     - The ``errors`` run clears and reads ``PORT_PEAK`` of every port.
     - ``errors``, step ``full rule and peak clear on every port``

Found at the ports of release 1.4
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - A frame cut by an rx reset lost the record of a complete RB whose
       last payload chunk was still open: the parser cleared its beat queue
       at ``eb_abort`` and sent the open chunk with no good bytes.
     - moderate
     - At ``eb_abort`` the parser keeps the beats it holds, takes the
       newest as the frame's last and parses the frame to that end as one
       that ends early, so the open chunk carries the bytes that arrived.
     - ``resets``, step ``records ahead of an rx reset``: on every port, a
       frame stopped after the beat that holds the last byte of RB 5, in
       bytes 4 to 7 of that beat behind a first RB of each width that puts
       it there, and an rx reset of the minimum length 400 cycles later;
       RBs 0 to 5 must have their records, and the frame counts as errored

Surviving mutants
-----------------

The control mutants below survived every bench run in the mutation check
of run r8. Two change nothing at the ports for inputs that the chapter
Interface allows, and the third changes ``PORT_PEAK`` only in a case that the
register port cannot set up, so no bench run fails on them. Each was applied
to a scratch copy of the RTL and every bench run passed on it. In run r9 the
partition's check caught all 20 control mutants it drew, and the top's check
kept the second and third survivors below and one more: the condition
``short_frame && pl_free`` inverted where the parser sets ``pl_count`` for a
chunk cut by the frame's end (``u_port4.u_parser``). Under it a cut chunk
keeps the count of the cycle before, which misses the bytes of the frame's
last beat when the parser waited for that beat. The ``errors`` run now
sends on every port an RB that ends in the last beat of a cut frame, in the
same eight payload bytes as the cut, and fails on that mutant (port 4,
block 10: 0x2000 where 0xE100 is expected, run c3). In run r10 the
partition's check again caught all 20 control mutants it drew, and the
top's check caught 18 of 20, keeping the second and third survivors below.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - mutant
     - effect
     - nearest checks
   * - ``u_regs.counter`` in ``fha_port``, ``rst_n`` stuck at 1 where
       ``PORT_SECTIONS`` counts
     - A section counted in the cycle before a reset is added in the first
       reset cycle instead of being lost, and the next reset cycle clears the
       counter. The value differs only for a partition reset of exactly one
       core_clk cycle, which needs a ``core_rst_n`` pulse that a single
       core_clk edge samples low. The minimum is 40 ns (chapter Interface,
       section Resets).
     - ``resets`` moves every counter of every port, asserts the core reset
       and reads all nine as 0. A copy without the counters' reset fails it.
   * - ``block_config`` in ``u_port6.u_corr``, ``new_msg_2`` stuck at 1
     - ``config_word`` is loaded only on the bank clock, whose enable is the
       term that ``new_msg_2`` registers, so loading ``block_config`` in
       every cycle gives the value that the cycle after each bank load gives.
       Only ``scan_en`` opens the bank clock otherwise, and it is 0 in
       functional mode.
     - ``pilots`` writes a hypothesis of every port in the middle of a
       U-plane message and expects the records of that message from the old
       hypothesis and those of the next message from the new one.
   * - ``peak_acknowledge`` in ``u_port1.u_eb``, inverted
     - The write side answers once in about three rx_clk cycles and the core
       takes every answer twice. The running peak is unchanged. After a
       clear, the first figure taken is the write side's previous window,
       which can end before the clear reaches the core, so a clear written
       while the buffer drains fast reports the occupancy of up to about
       10 ns earlier. The register port cannot place a clear that close to
       a known occupancy. The unit bench of the elastic buffer, which reads
       the level, fails on it (63 words after a clear at 50, where the RTL
       gives 43).

       A scratch copy of the top bench swept the clear over 170 moments of
       a fast drain from the full rule, 0.5 ns apart, with the mutant on
       ``u_port1`` and ``u_port0`` unmutated beside it. A clear reached the
       core 24 to 35 ns after the register request at the cfg_clk of the
       chapter Interface (100 MHz), so the mutant's figure always came from
       a moment after the request. It read higher than the RTL's in 103 of
       the 170 clears (56 words against 25, for example) but never above the
       largest occupancy from the request on, which is all that the
       specification bounds. With cfg_clk at 500 MHz or 1 GHz, outside the
       chapter, the same check caught it (3 and 17 clears over the bound).
       The sweep did not go into the bench.
     - ``errors`` fills every port's buffer to the full rule, clears the
       peak while the buffer drains and expects at most 62, then clears it
       on the idle port and expects 0. The bound of 62 is loose: in the
       sweep the RTL read 0 to 55 words after such clears.
