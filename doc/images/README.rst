Layout pictures
===============

The pictures in this folder are generated files. ``make doc-images`` draws
them again from the latest layouts with ``flow/pictures.py``, which reads each
DEF with its LEFs and draws with KLayout's Python module, so they are never
edited by hand. The copies committed here were drawn from the databases of the
runs in the table, with
``make doc-images SLICE_RUN=s17 SLICE_ECO_RUN=se03 TOP_RUN=t91 TOP_ECO_RUN=e44``
(the run names only go into the titles).

.. list-table::
   :header-rows: 1

   * - Picture
     - Shows
     - Drawn from
     - Run
   * - ``int_slice_place.png``
     - The placed slice without wires: logic and registers, the eight
       register files numbered by head buffer lane, and the pins by bus
     - ``build/int_slice/6_final.def``
     - s17
   * - ``int_slice_eco_place.png``
     - The same for the slice's ECO revision
     - ``build/int_slice/eco/6_final.def``
     - se03
   * - ``arouca_int_channels.png``
     - The top with the slices as outlines, the top's cells in the channels
       and strips, each link's md stage in its own color, the md pins in
       their link's color, and the M7 wires of the md runs
     - ``build/arouca_int/6_final.def``
     - t91
   * - ``arouca_int_eco_channels.png``
     - The same for the top's ECO revision
     - ``build/arouca_int/eco/6_final.def``
     - e44
   * - ``arouca_int_layout.png``
     - The top without labels or runs, small enough for the README
     - ``build/arouca_int/6_final.def``
     - t91

An md run is every net from an ``md*_data`` or ``md*_valid`` pin through its
repeaters to the link's stage, and from the stage's last repeater to the
``md*_ready`` pin. Only its M7 segments are drawn, so the jogs in the channels
do not hide the stages. Fill and tap cells are left out.
