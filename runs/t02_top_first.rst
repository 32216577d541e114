t02, t03: first placements of the top
=====================================

The top was synthesized with the slice as a macro (its Liberty from the
slice's abstract) and placed with eight slice abstracts in one column. The
die came out at 209.952 x 850.77 um (4.05 to 1), with 12 um strips and
channels of 10 to 12 um, because the slice grew to 185.8 x 94.0 um. The top's
own logic is 13,747 cells (5,041 registers), over the plan's 12,000.

In t02 the abstract was the slice's floorplan view, without its clock tree,
and the top missed by 160 ps at placement, on the slices' ``cfg_node_id``
inputs fed from the timestamp spine and on link 7's metadata valid into its
stage in channel 3. Repair then buffered the long spine wires heavily: the
placed top held 35,515 instances, of which 10,022 are port buffers. The base
global route overflowed by 77 and the ECO trial (metadata pins on the south
edge) by 8,190 in channel S.

In t03 the abstract was the slice's placed view and the top placed at -7.5 ps
(TNS -18.1 ps), every failing endpoint a slice ``cfg_node_id`` pin, within the
5% of the period allowed at this stage. The base global route overflowed by 2
and setup after repair on routed wires was -232.8 ps, worst on link 7's
metadata inputs (pin, turn in channel 5, stage in channel 3). The ECO trial on
this placement overflowed by 69,683 with fewer routing resources than the base
(11.47 M against 12.70 M), which is not yet explained.

.. list-table:: M7 use at the middle of each slice
   :header-rows: 1

   * - Revision
     - Densest cut
     - M7 tracks used
     - With the strips
   * - Base (t03)
     - over slice 4
     - 1,408 of 2,904 (48.5%)
     - 36.5%
   * - ECO (trial on an earlier placement, overflow 0)
     - over slice 1
     - 1,149 of 2,904 (39.6%)
     - 34.8%

The plan expected about 69% at the densest cut. The base's lower figure comes
from the wider slice (2,904 M7 tracks instead of 2,437). Not yet done in
these runs: the top's own scan chains, the clock tree against a routed slice
abstract, detailed routing.
