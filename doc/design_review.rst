Arouca-INT design review
========================

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it and worked concrete cases through it. A second
review of the plan followed. Each row gives the failing case, its severity, the
fix now in the specification and the test or run that covers it. Status says
whether that test or run has been done and what it showed, and names the run
record where there is one. The metadata spine was changed after the first
layouts so that every channel meets 12 um (D7), and the changed plan was
reviewed again in the same way, against the requirements alone. Rows V1 to V6
are that review's findings. A metadata stage built for the ECO's long runs was
then tried and taken back (runs t48 to t58). Its review against the
requirements, the specification and the stage's RTL found W6, which holds for
the stage as built too. A base with every stage within about 430 um of the
south edge was then reviewed in the same way before it was built, twice: rows
X1 to X3 on the first assignment, Y1 to Y4 on the second (runs t59 to t68).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R1
     - Serious
     - Packets never shared a beat. A 145-byte packet with a 12-word record
       is 193 bytes, 4 beats (3.76 ns), while it arrives every 3.30 ns at
       400GbE, so 361 Gb/s is carried. Every length from 145 to 168 and 209
       to 215 bytes failed.
     - Output packed at 16-byte segments (``sop_segment``, ``eop_byte``), the
       merge rotating by record length plus packing offset, and the record
       pre-rotated by 2 bytes in wiring instead of an alignment prefix.
     - Sustained workload from 128 to 1518 bytes (143, 145, 160, 168, 209 and
       215 included), ``line_gbps`` at least 400 on every port and length.
     - Passed: the sustained workload carries 418.5 Gb/s at its lowest port and length with 9-word records and a 3-cycle egress response (run ``workload``)
   * - R2
     - Serious
     - ``clk_axi`` was made inside the block with no clock or phase at the
       ports. A master dividing on the other core edge loses writes, and
       timing assumed 1,129 ps where the part gives 188 ps.
     - ``clk_axi`` exists only at the AXI slave and is forwarded on
       ``axi_aclk``. AXI ports are timed against it, everything else runs in
       ``clk_core``, and a core reset stops ``axi_aclk`` until the release.
     - Bench AXI master clocked by ``axi_aclk``, each reset alone in a
       transfer and an access in the first cycle after each release. Top
       constraints with the forwarded clock.
     - Passed in the bench (runs ``axi``, ``resets``, ``reset_axi``); top constraints use the forwarded clock
   * - R3
     - Serious
     - With the stages of links 3 to 7 next to their pins in channel 3, 970
       metadata wires had to turn east in a 10 um channel of 364 tracks.
     - At most two links per channel mouth (pins at channels 2 to 5, 12 um
       channels there), stages of links 4 to 7 in channel 3 reached over M7.
     - Global route of the base and ECO tops with slice abstracts, pins and
       stages placed: no overflow, M7 use at the densest cut recorded.
     - Base: global route without overflow, routed to 0 router violations (runs t08 to t16, finding D3). The stages were later spread one or two to a channel for the 12 um channels (D7), two links still to a mouth, and the base routes with no overflow (run t46), its densest M7 cut at 21% of the tracks. ECO revision not yet built
   * - R4
     - Serious
     - A clock trunk from the mid-west pin puts far slices about 155 ps after
       near ones, against 100 ps of flat skew.
     - Tree balanced from the mid-west pin over the whole column, the slices'
       insertion read from their views, every slice clock pin within 20 ps
       at SS and FF.
     - Flat timing after the top's tree with the latency at each slice's
       clock pin, and the flat skew check within 100 ps.
     - Passed on the routed top (run t16): flat register skew 61.2 ps at SS and 66.4 ps at FF, slice clock pins within 9.6 and 16.2 ps. The tree is the tree builder's from the mid-west pin, not a hand-built binary trunk
   * - R5
     - Serious
     - The credit link had no reset handshake. A core reset with 64 credits
       out gave the egress 128, so unread heads were overwritten, and with
       54 beats held credits were lost.
     - ``pkt_in{n}_link`` and ``pkt_out{n}_link`` low in reset. The egress
       clears its count while the link is low and the slice returns 64
       credits after the release. The MAC discards a packet cut by a link
       fall.
     - Bench pulses ``rst_core_n`` at its minimum length with the ring empty
       and with 54 beats held, MAC stalled, checking for overwritten beats
       and lost credits.
     - Passed (run ``reset_credit``)
   * - R6
     - Serious
     - With bumps as single points 50 um apart, drop read 2.7% at 1.6 W/mm2,
       against a top share of 2.0%.
     - Feed points are bump pad areas on the M9 straps, each rail's bumps at
       most 50 um apart, split 0.5% to the slice and 2.5% to the top.
     - IR sign-off at both levels on the sustained workload.
     - Slice 0.41% (VDD) and 0.40% (VSS) of its 0.5% share after a denser grid (run s07, from 3.4% in s05), then 0.53% on VSS at a macro clock buffer after the output-flag reset (run s08); open, and the top's share not yet run
   * - R7
     - Moderate
     - Counters in ``clk_axi`` miss half of the single-cycle core events.
     - Counters count in ``clk_core`` and are read over the register bus,
       with the high word latched on a low-word read.
     - Sustained workload comparing every counter with the bench's count.
     - Passed (run ``workload`` compares every counter)
   * - R8
     - Moderate
     - An incremental UDP checksum update turns a zero IPv4 UDP checksum into
       a wrong non-zero one, and a computed zero must be sent as 0xFFFF.
     - A zero checksum stays zero and a computed zero is sent as 0xFFFF.
     - Model and bench cases with a zero checksum and a record whose sum
       comes out to 0xFFFF.
     - Passed (run ``headers`` and the model's cases)
   * - R9
     - Moderate
     - Slice M5 straps only over the macros left most cell rows without a
       strap, since rails and M6 are both horizontal.
     - M5 straps across the whole slice, also picking up the macros' M4
       supply stripes.
     - The flow's unconnected-supply check on the floorplanned slice.
     - Passed: the slice's unconnected-supply check and the grid check of sign-off
   * - S1
     - Serious
     - A packet that starts in segment 1, 2 or 3 had no correct source for
       its header words. With the stack head at byte 58, a 12-word record and
       a start in segment 3, the header must move 12 words and the body 24,
       but the select offered only an unrotated beat and one rotated by 24,
       and 24 displaced words exceed a one-beat carry. Stalling the input
       instead makes 129-byte packets take 4 cycles (317 Gb/s), and each
       such packet leaves the next in segment 3 again.
     - The header source is rotated by the packing offset, the record's
       rotation includes that offset, and the carry holds up to 24 words.
     - Bench run with each length from all four start segments, and the
       sustained workload with 129-byte packets.
     - Fixed in the merge; passed (runs ``lengths`` and ``workload``, 129-byte packets included)
   * - S2
     - Serious
     - After a core reset, metadata still in the traffic manager was paired
       with the wrong packets, because the metadata link had no link
       signal. Every later record on the port carried another packet's
       latency, occupancy and timestamps with valid checksums.
     - ``md{n}_link`` output, low in reset. Both neighbours drop every
       packet of which a beat or the metadata was already sent, and restart
       at the same next packet.
     - Bench core reset with the packets ahead and with the metadata ahead,
       every packet carrying unique metadata.
     - Fixed with ``md{n}_link``; passed (run ``reset_metadata``)
   * - S3
     - Serious
     - A core reset during a register access cleared the request or its
       response in the register bus, while the AXI slave kept waiting, so
       RVALID or BVALID never came.
     - After a core reset the AXI slave ends any outstanding access with
       ``SLVERR``.
     - Bench core reset in each cycle of a read and of a write.
     - Fixed in the AXI slave; passed (run ``reset_axi``, every cycle of a read and a write)
   * - S4
     - Serious
     - The plan's top count of 25,100 instances exceeds the limit of 24,000.
       At 22,840 the ECO's 12% is 2,740 instances, of which the metadata
       change alone would take 2,730 if it moved the port buffers.
     - None needed for the limit (see status). The metadata buffers stand in
       channels that the routes of both revisions pass, so the ECO only adds
       repeaters.
     - Top instance count at each placement and the ECO's touched-instance
       count.
     - The case's premise does not hold: the top's locked figure of 24,000 is the planned size of its synthesized logic (sign-off allows 1.5 times it, buffers aside), not a bound on placed instances. The top's logic is 13,822 cells. Placed with its port buffers and repeaters the top holds 30,072 instances (run t05), whose 12% (3,600) covers the ECO's 2,730. The metadata buffers are still placed where both revisions' routes pass
   * - D1
     - Serious
     - Found in the slice's own bench. With the MAC stalled, up to 64
       one-beat packets could enter the ring while the slice keeps only 8
       parsed headers, and INT packets then passed without their record.
     - The slice holds credits back so that the credits out and the headers
       held never exceed 8 (interface document, credit protocol), and the
       descriptor queue asserts that it is never written when full.
     - Bench runs ``workload``, ``lengths`` and ``reset_credit`` (8 credits
       out when idle, no lost credit, full rate with a 3-cycle egress).
     - Fixed; passed
   * - D2
     - Moderate
     - Found while writing the header update. The first interface draft put
       the INT-MD E flag at mask 0x40, inside the version field.
     - The E flag is mask 0x04, after the 4-bit version and the D flag.
     - Model and bench header cases with RHC = 0.
     - Fixed; passed (run ``headers``)
   * - D3
     - Serious
     - Found at the top's first global routes. With the routed slice abstract
       blocking M1 to M6 over the slices, only the channels carry horizontal
       top routing. The base overflowed by 10,122 and the ECO trial by
       10,729, mostly in channel 3 (five metadata stages) and channel 7, and
       repair against crosstalk on routed wires tripled it. Without that
       repair the overflow is 5,129 and 2,368 (run t05).
     - Channels 2 to 5 at 24 um and channel 7 at 28 um, port buffers at the
       pins, a repeater per bit at its turn and in each channel crossed,
       stages in bands of rows across channel 3, rows and straps kept off
       the slices' edges and pins (specification, Floorplan and Power).
     - Global and detailed route of the base with no overflow or violation.
     - Passed for the base: no overflow, 0 router violations (run t16), with
       the die at 209.952 x 916.920 um. The wide channels were given up for
       the spread stages of D7 (die 209.952 x 857.208 um, run t46)
   * - D4
     - Moderate
     - Found by the four-state reset check. The packet-out flags
       (``sop``, ``sop_segment``, ``eop``, ``eop_byte``, ``error``) of every
       port stayed unknown after reset while ``valid`` was low, since the
       output queue's flag entries had no reset.
     - The flag entries are reset.
     - Four-state reset check, 96 of 96 control outputs known after reset.
     - Fixed; passed
   * - D5
     - Serious
     - Found at the top's clock tree. Each metadata stage's bank was clock
       gated, and the gate's enable comes from the md pins and the slice's
       ready over several hundred microns, while the tree puts the gate
       about 170 ps ahead of its registers: md6_valid to the main gate
       missed setup by 103.8 ps after the tree (run t08).
     - The banks load through enables, and synthesis keeps these registers
       off inferred gates.
     - Bench, coverage and mutants at the top; the top's setup after the tree.
     - Fixed (commit f0112e2); bench, coverage and mutants pass. The md links
       still miss setup for other reasons (D6)
   * - D6
     - Serious
     - Found on the routed top. The metadata links take about 500 ps from
       pin to stage register over runs of 118 um or more between channels,
       against about 380 ps that the 45% input budget and 5% OCV leave.
     - Open. Spine repeaters in every channel crossed, routed repair and an
       evened tree took the worst setup from -208.9 to -118.6 ps (runs t10,
       t16). The md valid pins no longer feed the stages' bank enables
       (commit 74b9350), which cleared links 0 to 5. Stronger spine
       repeaters did not route (t18 trials) until the stages of links 4 to 7
       stood side by side in channel 3, each link's runs in a column of their
       own, with BUFx16f repeaters and repeaters on the timestamp runs (runs
       t24 to t32). The routed repair then worked on its extracted wires with
       a margin for sign-off's slower extraction, the stages' data registers
       got useful skew, and a last stage swaps the cells of paths near
       failing to SLVT in place (runs t33 to t38).
     - Setup of the routed top at SS.
     - Passed: +38.3 ps at SS and +8.2 ps of hold at FF in the top's
       sign-off (run t38)
   * - D7
     - Serious
     - Found at layout. The channels of the first layouts (2 to 5 at 24 um,
       7 at 28 um) break the 12 um limit. At 12 um, channel 3 held 58% of its
       area in cells with five metadata stages, and global route overflowed
       by 11,891 (run t37).
     - Each link's stage in its own slice's channel, link 7's in channel 6,
       since the north channel holds the global units. The AXI4-Lite pins take
       the west part of the north edge and the time-of-day pins the east part.
       The units of the mouth channels keep 30 um clear east of the strip for
       the md port buffers. The die ends 12 um above slice 7 (specification,
       Floorplan and Metadata spine).
     - Global and detailed route of the base at 12 um, the floorplan check,
       and the top's sign-off.
     - Passed: routed with no overflow and 0 router violations, the
       floorplan check passes with every channel at most 12.000 um, and the
       top's whole sign-off passes (run t47, record ``t39_spread_stages``)
   * - V1
     - Serious
     - The plan's ECO count (1,900 repeaters and 1,552 moved buffers, 7%)
       and its section on sizes (a base of at most 22,840 instances and an
       allowance of 2,740) cannot both hold. Against 22,840 instances, 3,452
       is 15.1%.
     - The section on sizes is restated from the routed top. The 24,000 of
       the top's limit is the planned size of its synthesized logic (S4), and
       the ECO's 12% is taken of the routed base's instances.
     - The ECO's count of added, resized and moved instances against 12% of
       the routed base.
     - Passed: 3,580 of 4,707 (run e08)
   * - V2
     - Serious
     - The ECO's run to channel 6 (745 um) was put at 280 ps with repeaters
       every 250 um. Repeaters stand only in channels, and a 212 um step costs
       at least 86 ps, so the run takes at least 296 ps before the register's
       setup, its input logic and sign-off's slower extraction, against 465 ps.
     - The estimate is restated with a repeater in every second channel
       (about 320 ps). The premise that md valid drives the stages' bank
       enables no longer holds (D5).
     - The ECO's setup at SS in its sign-off, links 6 and 7 first.
     - Confirmed: the routed ECO missed by 250.8 ps on link 7 at SS (run
       e08), 157 ps of it in the base's hold buffers on that run. Without
       them and with SLVT repeaters it misses by 108.5 ps (run e09), about
       the 94 ps by which the base clocks the stages ahead of the mean
       arrival. A stage built for the long runs, with its banks clocked 30 ps
       late, brought the flow's reading to -22.8 ps (run e17), but sign-off
       read that layout at -102.5 ps (D9). Open
   * - V3
     - Moderate
     - With repeaters only in channels, the ECO needs 0, 0, 1, 1, 2, 2, 3 and
       3 repeaters a bit on links 0 to 7, 2,328 in all, not 1,900.
     - Count restated: 3,880 instances with the moved port buffers.
     - The ECO's report of repeaters per link.
     - Passed: 2,148 repeaters for the 1,432 buffered bits (run e08)
   * - V4
     - Moderate
     - In the ECO every run goes straight north from the south edge, but the
       stages' registers of different links share an x span, so up to about
       1,000 runs must jog along their stage's channel on M4 or M6 to a free
       M7 column.
     - None in the base. The ECO's pins take the free slot nearest their
       registers, and its global route shows whether the jogs fit.
     - Global route of the ECO with no overflow.
     - The pins were spread over the whole edge in their registers' order.
       Global route then overflowed only in one column over slice 1 (53),
       and detailed route closed (run e08)
   * - V5
     - Minor
     - On the row grid the north channel came out wider than 12 um (12.04 um
       from slice 7 to the die's edge in run t41).
     - The die ends 12 um above slice 7, with the core's rows unchanged, and
       the floorplan check holds every channel to 12 um within a thousandth
       of a micron.
     - The floorplan check, seen to fail on run t41's 12.042 um.
     - Passed: 12.000 um in run t46
   * - V6
     - Minor
     - Stale statements: the stages' channels in the unit table, the links
       reaching their stages from three slices away, 364 tracks in a channel,
       and the slice's md budget over 350 um of M7.
     - Corrected in the specification.
     - None needed.
     - Corrected
   * - D8
     - Serious
     - Found at the ECO's route (run e06). Detailed route left 4 M7 shorts,
       each two md runs on one track across a whole slice, which no seed
       cleared. The M7 pads of the grid's stacks onto the slices (130 nm
       every 2 um, 6% of a slice's width) do not explain it.
     - The driver of one run of each shorted pair steps 1 um east and both
       route again.
     - The ECO's detailed route with no violation.
     - Passed: no violation (run e08, record ``eco_revision``)
   * - D9
     - Serious
     - Found at sign-off's timing of the ECO (run e17). Sign-off's extraction
       gives a 212 um repeater step on M7 the same capacitance and resistance
       as the flow's, but as one 2.6 kOhm resistor with about 30 fF of
       coupling at its far end, so each step reads 50 to 90 ps slower than in
       the flow (md5 input -102.5 ps at SS against about -5 ps in run e17;
       -104.9 ps in run e18's sign-off, where the flow read -44.0 ps).
     - None within the ECO's allowance: steps of one channel on links 4 to 7
       need about 1,400 more instances than the 12% allows. The router did
       not complete a route with a spacing rule on the runs (run e19), whose
       long steps over slices 2 to 5 already lie two tracks apart. Port
       buffers in channel 0 turn the first 212 um step into two of 106 um,
       and a repeater in channel 2 on links 5 to 7 splits the next one. That
       brought sign-off's reading from -104.9 to -53.3 ps and its slew
       misses from 100 pins to 9 (runs e27 and e28). The top as laid out
       now has 50,368 instances, and its 12% (6,044) takes a repeater in
       every channel: -59.0 ps at SS and no slew miss (run e44). The flow's ECO check does not
       model the extraction.
     - The ECO's sign-off.
     - Open after three attempts (run records t48 to t58 and the ECO
       revision)
   * - X1
     - Serious
     - The change counted about 455 ps from an md pin to its stage register
       and meant to get it by clocking the stages no earlier than the mean
       less 20 ps. In run e28's sign-off the tree clocks link 6's register
       only 17.0 ps ahead of the budget's reference pin without derates; the
       rest of the 95 ps is the clock paths' 5% OCV and the 28 ps
       uncertainty. The stages hold 2,848 of the top's 5,041 registers, so
       the reference moves with them, and the base gives a register 392.5 to
       408.7 ps. Sign-off's port skew allows 47.05 ps.
     - Each leaf of a stage is held no earlier than a floor below the mean
       and no later than 40 ps after it, with arrivals midway between early
       and late as the mean counts them; runs are sized for 392.5 ps.
     - Stage skew report of the new base; sign-off port skew.
     - The base clocks the data registers of the stages of links 5 to 7
       about 40 ps late with delay cells, within 33 ps of the stages' mean
       (run t91). The ECO revision's flat timing reads -11.9 ps and its
       sign-off -59.0 ps at SS (run e44)
   * - X2
     - Moderate
     - With links n and n + 4 in channel n, link 4's inputs run 424 um from
       its pins at channel 4 to channel 0, and its ready flop's loop from
       md4_valid to md4_ready needs about 897 ps against 848 ps.
     - Links 2n and 2n + 1 in channel n: every base run crosses exactly two
       slices, every ECO run at most four. md runs in SLVT.
     - Placement of the new base.
     - Placed WNS met from run t61 on
   * - X3
     - Minor
     - The wider slice makes the die 183,352 um2, over the project's own
       goal of 179,972.6 um2 (the locked limit allows 191,500 um2).
     - Goal restated with the outline.
     - Sign-off goals.
     - Not needed: the wider slice was not kept
   * - Y1
     - Moderate
     - The stage skew compared each leaf's late arrival with a mean that
       counts midway arrivals, so the offsets read 28 to 30 ps late and the
       floors were that much looser than written.
     - Midway arrivals on both sides; floors from the longer of each link's
       two runs (the base's, about 300 to 325 ps): 50 ps for every link.
     - Stage skew report.
     - Done in run t64
   * - Y2
     - Moderate
     - Both stages of a channel were placed in the same four rows, 170% of
       their length, and spread over 11 to 15 rows when legalized.
     - The channel's second stage in rows 5 to 8.
     - Placement of the new base.
     - Done in run t64
   * - Y3
     - Moderate
     - The 112 timestamp runs lay among the md tracks over slices 3 to 7,
       about 84% of the tracks in that band over slice 4.
     - The timestamp runs on link 0's input tracks, which cross only slices
       1 and 2 in the base and slice 0 in the ECO.
     - Detailed route of the new base.
     - Done in run t67; the route did not converge (M7 shorts over slices 2
       to 5)
   * - Y4
     - Minor
     - The runs up to the slices stood one track from their input's column,
       0.035 um from the next link's column.
     - Track groups per bit, 12 tracks, with the runs up on tracks whose
       inputs cross other slices.
     - Detailed route of the new base.
     - Done in run t67; the base was not kept (run record t59 to t68)
   * - W6
     - Minor
     - In the cycle in which a stage's reset is first asserted, ready is still
       high, so a word taken at that edge is cleared with the stage, although
       no port may accept a transfer while the logic behind it is in reset.
     - The interface's link reset rule now says that a word or beat taken at
       the edge where the links fall counts as transferred, so the traffic
       manager drops its packet as well. Seen from the pins, the port is
       still out of reset in that cycle.
     - Bench run reset_metadata, with metadata offered all through a core
       reset. The case fails when no port takes a word at that edge, and a
       stage that keeps the word fails its pairing check.
     - Passed: words taken at that edge on 7 of 8 ports, beats on 4
