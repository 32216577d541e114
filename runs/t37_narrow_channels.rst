t37: channels at 12 um
======================

The specification allows channels of at most 12 um. The top's floorplan has
channels 2 to 5 at 24 um and the north band at 28 um, sized after the
congestion of the first global routes (runs t05 and t06). Run t37 took the
floorplan, placement, tree and spine of commit ce22aba with the channels
at 10, 10, 10, 12, 12, 12, 12, 10 and 12 um (S and 0 to 7) and stopped at
global route. It was built in a separate build folder and changed nothing
in the committed flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Global route
     - t32 to t36 (channels as committed)
     - t37 (12 um)
   * - Overflow after repair
     - 2
     - 11,891
   * - Setup at SS
     - -132.4 ps
     - -282.3 ps
   * - Hold at FF
     - +6.4 ps
     - -3.2 ps
   * - Repair cells
     - 927
     - 4,638
   * - Cell use of channel 3
     - not measured
     - 58.0% (8,000 cells, 1,443 um2 in 2,489 um2)

The router's own summary::

    [WARNING GRT-9012] 13% of the die asks for more than detailed routing can
    fill, up to 201% near (26.2, 416.1) um

The overflow lies mostly along x 21 to 33 um in channel 3 (y 416 to 426 um),
where the five metadata stages, port 3's units and the turns of links 2 and
3 share 44 rows, and at the north band (y 839 um). The worst paths are the
runs over the slices (link 7's stage to slice 7 at -282.3 ps, the timestamp
run to channel 2 at -279.7 ps), which detour round the crowded rows.

Conclusion
----------

With the spine as it stands, channel 3 can't hold the five stages in 12 um.
Narrow channels need another spine: the stages of links 4 to 7 out of
channel 3, which the design review moved there because 970 md wires could
not turn east in one channel (review table, R3), or the md pins of each link
spread over more mouths. Either is a change of the architecture and needs
its review first. The channel widths stay listed as a miss.
