t59 to t68: a base laid out for both revisions, and the slice at 46%
====================================================================

The ECO revision of run e28 misses setup at SS by 53.3 ps because links 6 and
7 reach their first register about 745 um from the south edge. These runs
tried a new base whose md stages all lie within about 430 um of the south
edge, so that the ECO's runs are as short in the ECO as the base's are in the
base. The slice was widened for the specification's 46% at the same time,
since the top had to be laid out again anyway. Neither change was kept: the
new base did not route, and the delivered databases stay t47 and e28 on the
slice of run s10. The scripts of these runs are in commit 777713e and were
taken back by ddd94b0.

Slice utilization
-----------------

The specification's 46% counts standard cells and macros over the core, on
the placed slice with its scan flops. The flow had counted cells over the core
less the macros and their halos (42.0% on run s10), and sign-off reads 50.5%
on the routed slice, with the clock tree and repair added. Counted the
specification's way, run s10's placement is at
(6,048.6 + 1,872.6) / 16,859.4 um2 = 46.98%. The flow check now uses that
count with a tolerance of one point (it allowed five), and it rejects the
plan's first outline (156 x 77 um core, 65.6%, case
``slice_utilization_first_outline``). The s10 outline passes, 0.02 points
inside the band.

Runs s11 to s14 widened the core to 187.596 um with the same height, which
put the placement at 45.8 to 45.9%:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - s11
     - Core 187.596 x 91.8 um (die 189.756 x 93.96 um, 17,829.5 um2)
     - 45.77% at placement; the pin placer moved the md pins to x 111 to
       188 um. Setup repair had replaced the buffer at the end of scan
       chain 4 with two inverters, which the scan check refused, so that
       buffer was kept from repair.
   * - s12
     - md pins placed over the top's per-bit columns (commit 8aced7a)
     - Whole sign-off: SIGNOFF PASS int_slice, 28 passed, setup +39.0 ps,
       hold +8.2 ps at FF
   * - s13, s14
     - md pins in 13-track and 12-track groups (commits cac2aa4, 777713e)
     - Placed and routed for the top's trials only; sign-off not run

The wider slice makes the top 213.894 x 857.208 um (183,352 um2), inside the
191,500 um2 of the locked limit.

The new base
------------

Every stage's first register had to lie in channel 3 or south of it, with no
channel holding more than two stages. The first assignment (links n and
n + 4 in channel n) was reviewed on paper before it was built (design review,
rows X1 to X3). The review showed that link 4's run from its pins at channel 4 to
channel 0, about 424 um, leaves no room for its ready flop's loop, and that
the stages' clocks cannot be moved much, since they hold 2,848 of the top's
5,041 registers and the port budgets count from the top's mean. Links 2n and
2n + 1 then went to channel n, so that every base run crosses exactly two
slices from its mouth and every ECO run at most four. A second review found
that the stage registers' offsets had been read late against a midway mean,
and that both stages of a channel were placed in the same rows (rows Y1 to
Y4).

Each md bit had its own M7 track over the slices: a group of tracks per bit,
the links' inputs on tracks of their own, the runs up from the stages to
slices 1 to 7 and the timestamp runs on tracks whose other users cross
different slices. The slice's md pins moved into the middle of their groups,
and each stage's registers were placed over their tracks in four rows near
the channel's south edge before global placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS
     - Global route
     - Detailed route
   * - t59
     - Links n and n + 4 in channel n, registers over interleaved columns
       from 32 um, one repeater row a kind
     - -12.0 ps, then +29.7 ps with the ready, link and valid runs at the
       west end
     - 214 edges over; -204.7 ps; clock tree 20 levels, 6,306 hold buffers
     - not run
   * - t60
     - Two repeater rows a kind, columns from 40 um
     - met
     - 152 edges; -181.5 ps
     - not run
   * - t61
     - Slice s12, md runs in SLVT
     - met
     - 59 edges; -107.4 ps
     - not run
   * - t62
     - Links 2n and 2n + 1 in channel n
     - met
     - 4 edges; -165.7 ps; 14 levels, 1,364 hold buffers at the tree
     - not run
   * - t63
     - Stage control flops in the middle of the channel
     - met
     - 52 edges; -142.5 ps
     - not run
   * - t64
     - Midway clock arrival for the stage skew; the two stages of a channel
       in their own rows
     - met
     - 47 edges; -163.8 ps; stage registers within 7 ps of the mean
     - 48,876 violations after the first pass and 5,418 after the third,
       then between 4,214 and 6,789 for seven more (4,689 M7 spacing at the
       last); stopped
   * - t65
     - No repeater halfway along the turns; no repeater under the slice pin
     - met
     - 123 edges; -54.4 ps
     - 139,205 to 29,117 in four passes (probe)
   * - t66
     - Slice s13, 13-track groups from 34 um
     - met
     - 1,031 edges; -56.6 ps
     - not run
   * - t67
     - Slice s14, 12-track groups from 46 um, mouth fences at 44 um
     - met
     - 156 edges; -47.9 ps (TNS -160.6 ps)
     - 132,810 to 33,733 in five passes, 25,296 of them M7 shorts (probe)
   * - t68
     - t67 without the crossing repeaters on the inputs, runs up with a
       repeater every other channel
     - met
     - 123 edges; -281.9 ps
     - 184,464 to 27,230 in five passes, 19,918 M7 shorts (probe)

For comparison, run t47's route went from 11,478 violations to 1,015 in five
passes and to 2 in twelve.

What limits it
--------------

Two things together. With every stage in channels 0 to 3 and the base's pins
at channels 2 to 5, slice 4 carries eight links' worth of md runs in the
base (the inputs of links 4 to 7 on their way down, the runs of links 4 to 7
up to their slices), 1,488 to 1,569 of its 2,965 M7 tracks against 620 in
t47. The router then joins the runs with short M7 jogs across the slices and
the shorts do not clear (t64, t67, t68). And channels 2 and 3 hold two stages
each besides the turns of two links from their mouths, so the horizontal
tracks at the mouths' west ends ran short in every run (the edges over
capacity all lie there from t62 on). Spreading the runs over the whole
slice width would relieve the first and worsen the second. The stages would
have to leave the mouth channels, which the 430 um from the south edge does
not allow with the mouths where the specification has them.

Not done
--------

No run of this base reached a routed database, so neither this base nor an
ECO on it was timed with sign-off's parasitics or signed off.
