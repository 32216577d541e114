t33 to t38: routed repair on extracted wires, and the last misses by threshold swap
===================================================================================

After run t32 the top missed setup by 22.1 ps at SS in sign-off, on 13
endpoints, and one slice pin broke the slew limit. The flow's own extraction
read the same layout at -4.8 ps. These runs start from t32's routed database
(stage ``5_route``, commit ed311f6) and change only the routed repair and
what follows it. All use the slice abstract of run s09 and eight threads.

Cause
-----

Three things kept the routed repair from seeing what sign-off sees.

- The routed repair extracted the wires but never read them back, and
  timing only sees an extraction once it is written and read as SPEF. Every
  decision there, the slice clock steps included, was taken on estimated
  wires: t32's round 2 read -86.4 ps where the extracted wires gave -4.8 ps.
- The repair loads SS and FF side by side. The port budgets then count from
  one register chosen for both corners, while sign-off times each corner alone.
  On t34 that put link 7's input at -8.2 ps with both corners loaded and at
  +33.4 ps with SS alone, 41.6 ps apart.
- Sign-off's extraction reads long nets slower than the router's. On t32 the
  router's SPEF and sign-off's carry the same total resistance and capacitance
  (medians within 1% and 5%), but sign-off's lumps them into fewer segments.
  Read in the same timing session, t32's worst path went from -2.3 ps to
  -22.4 ps with sign-off's SPEF. On t34, link 6's input ``md6_data[105]`` read
  +47.7 ps here, +6.4 ps with sign-off's SPEF, and -2.3 ps in sign-off::

    md6_turn_3_31445/A  slew 135.6 ps here, 163.8 ps with sign-off's SPEF
    _17461_/B2 (OA331)  slew 124.4 ps here, 171.8 ps with sign-off's SPEF

Changes
-------

- t33: the routed repair reads each extraction back as SPEF for both corners,
  new and changed nets are estimated on M4 and M7, setup is repaired with
  30 ps of margin, and each early slice clock pin gets one delay buffer whose
  size is picked by trial (BUFx12f about 21 ps at SS up to BUFx2 about 43 ps).
- t34: useful skew at the metadata stages. Each leaf net of a stage's data
  registers whose inputs read under 30 ps tries the delay cells on those
  registers alone and keeps the one that leaves the most slack on both sides.
  Spine nets over the slew limit are released to repair_design.
- t35: a new stage on the routed database, at SS alone: every combinational
  cell on a path within 60 ps of failing goes to SLVT in place. The cells keep
  their footprint, so no wire moves. A margin of 25 ps and then 40 ps left
  ``md6_data[105]`` out, since the gap on that path is 50 ps.
- t36: the stages' skew takes the smallest delay cell that brings the inputs
  to 0 ps in the repair's session. In t35 every leaf took BUFx2 (about
  50 ps), and flat timing then missed hold at SS by 6.5 ps from
  ``md5_data[19]`` to its skid register, because over the whole block the
  budgets count from an earlier register (491.7 ps against 571.1 ps on the top
  alone).

Results
-------

Sign-off with ``--only slack,electrical,clocks`` (setup at SS, worst
endpoint), and the project's flat timing at SS and FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow at SS
     - Sign-off setup SS
     - Slew pins
     - Flat timing
   * - t32
     - -4.8 ps
     - -22.1 ps, 13 endpoints
     - 1
     - setup -13.3 ps, slice pins 20.7 ps at SS
   * - t33
     - -13.3 ps (both corners)
     - not run
     - not run
     - not run
   * - t34
     - +22.7 ps (SS alone)
     - -2.3 ps, 1 endpoint
     - 0
     - not run
   * - t35
     - +60.3 ps (SS alone)
     - passes
     - 0
     - hold -6.5 ps at SS, slice pins 5.6 ps
   * - t36
     - +59.3 ps (SS alone)
     - +34.7 ps; hold at FF +6.3 ps
     - 0
     - passes: setup +27.5 ps, hold +11.6 ps at SS and +10.4 ps at FF,
       register skew 83.4 and 64.1 ps, slice pins 5.6 and 6.7 ps

In t36 the routed repair added 6,856 cells (t32: 3,973), 27 leaf nets of
the stages of links 4, 6 and 7 got a skew buffer, and the ECO stage swapped
701 cells on 142 endpoints to SLVT.

The whole sign-off of t36 (``--record``) failed on one check only::

    FAIL  clocks  fail slew/func/TT: 60.563 ps (at most 60),
          gen_port[6].u_md_stage.main_data_n[22]$_DFFE_PP_/CLK; 34 of 5041 pins over
    SIGNOFF FAIL arouca_int (not signed off): 28 passed; failed: clocks

The 34 pins hang on two of the stages' skew buffers, BUFx2 cells that drive
20 registers each. On the router's extraction at SS the skew buffers gave
their clock pins these slews: BUFx2 99.9 ps, BUFx3 66.5 ps, BUFx4 54.8 ps,
BUFx4f 52.0 ps, BUFx8 35.3 ps, BUFx12f 23.0 ps. Everything else passed,
DRC and LVS included, with the static drop at the values in the README.

- t38: the stages' skew no longer tries BUFx2. A first build of t38 took its
  list of cells from a make variable defined further down, so the list was
  empty and no leaf got a skew buffer (setup -13.3 ps before the ECO stage,
  41.8 ps after it); that build was stopped before the GDS, and the routed
  repair now stops on an empty list.

Run t38 (commit 0ee3704): 27 skew buffers (BUFx3 to BUFx12f), 570 cells
swapped to SLVT on 119 endpoints, setup at SS alone +47.1 ps after the swap.
Its whole sign-off (``--record``, 91 minutes at six jobs)::

    PASS  slack   42 of 42 items passed
    PASS  clocks  22 of 22 items passed
    SIGNOFF PASS arouca_int: 29 passed; not applicable: frozen, antenna,
          rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - t32
     - t36
     - t38
   * - Setup at SS
     - -22.1 ps
     - +34.7 ps
     - +38.3 ps
   * - Hold at FF
     - +11.2 ps
     - +6.3 ps
     - +8.2 ps
   * - Clock slew (TT)
     - 30.6 ps
     - 60.6 ps
     - 40.7 ps
   * - Port register skew
     - 33.8 ps
     - 46.4 ps
     - 40.1 ps
   * - Static drop VDD / VSS
     - 2.12% / 2.01%
     - 2.12% / 2.01%
     - 2.12% / 2.01%
   * - Placed cells
     - 40,064
     - 42,947
     - 42,865
   * - Wire length
     - 1,243,641 um
     - 1,248,138 um
     - 1,247,670 um

Flat timing on t38 passes: setup +12.6 ps and hold +21.6 ps at SS, hold
+10.4 ps at FF, register skew 74.1 and 64.4 ps, slice clock pins within 6.4
and 6.7 ps.
