GDS merge
=========

The GDS is streamed from the routed DEF of run L8 (``build/flow/5_droute.def``)
by ``make flow-gds``, which runs ``flow/gds.py`` in KLayout's batch mode and
writes ``build/flow/6_final.gds``, a picture ``build/flow/6_final.png`` and
the log ``build/flow/6_gds.log``. The stage reads only the DEF, so it never
starts the router again.

Contents
--------

The DEF is read with the kit's technology, cell, pad and SRAM LEFs and the
platform's layer map. Every cell that the DEF names is then emptied of its
LEF abstract and filled from the kit's layouts: the standard cells and the
I/O cells from the platform's GDS (the same files that the sign-off
configuration names under ``[platform]``), and the three SRAM macros from the
kit's SRAM library. The stage stops if any placed master is left without
layout. The vias of the routing stay as the cells that the DEF reader makes
for them. Nothing else is put above or around the top cell
``varberga_oam``, and every added shape below lies flat in it.

.. list-table::
   :header-rows: 1

   * - Part
     - Source
     - Count
   * - Standard cells, fillers, decaps, antenna diodes
     - platform GDS
     - 216,083 components in the DEF, 111 masters in all
   * - I/O cells, corners and I/O fillers
     - platform GDS
     - 84 pads, 4 corners, 124 fillers
   * - SRAM macros
     - kit SRAM library
     - 10 (2 x 512x32, 6 x 512x64, 2 x 256x16)
   * - Bond pads (70 x 70 um)
     - platform ``bondpad_70x70``
     - 84
   * - Seal ring
     - kit ``sealring`` PCell
     - 1, at the die's edge
   * - Fill
     - drawn by the script
     - see below

Bond pads
~~~~~~~~~

The kit's pads carry no bond opening and the kit has no LEF for one, so the
database holds no bond pads. The platform's ``bondpad_70x70`` layout is
placed outside each ``sg13g2_IOPad*`` cell, centred on it, with its
TopMetal2 abutting the pad's outer edge, where the pad's TopMetal2 pin lies.
This is the position that the platform's own pad script gives
(offset 5 um along the edge, 70 um outward), and it fills the 70 um band
that the floorplan keeps between the pad ring and the seal ring. The bond
pad's shapes are copied flat into the top cell, so no instance is added that
the database lacks.

Seal ring
~~~~~~~~~

The seal ring is the kit's ``sealring`` PCell of the SG13_dev library, sized
so that its outline (EdgeSeal boundary) is the die, 2,783 x 2,783 um. Its
shapes lie between 25 and 36.4 um inside the die edge, clear of the bond
pads, which start at 70 um. The PCell also writes a registration text, which includes a
PDK version line that reads "Unknown" because the installed kit is not a git
checkout. That text is left as the PCell writes it.

Fill
~~~~

Fill is drawn on datatype 22 of each layer, in tiles of 200 um that run in
eight forked workers. It stays 70 um inside the die edge and off every pad,
corner, I/O filler, bond pad and SRAM (with 5 um of margin). On Metal1 to
Metal5 each tile first takes bars along the layer's routing direction and
then 2 x 2 um squares in the gaps that the bars leave. Metal fill keeps
0.5 um from other metal, just over the kit's rule of 0.42 um (MFil.c): with
the platform's 1.0 um the routed core took almost no fill.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill shape (um)
     - Space between fills (um)
     - Space to other shapes (um)
     - Shapes
   * - Metal1, Metal2, Metal4
     - 2 x 5, and 2 x 2
     - 1.2
     - 0.5
     - 36,909 / 95,651 / 103,578
   * - Metal3, Metal5
     - 5 x 2, and 2 x 2
     - 1.2
     - 0.5
     - 85,200 / 91,307
   * - TopMetal1
     - 10 x 5
     - 3.0
     - 4.9
     - 7,342
   * - TopMetal2
     - 5 x 10
     - 3.0
     - 4.9
     - 3,787
   * - Activ
     - 3.4 x 3.4, pitch 5.0 x 7.0
     - 1.6
     - 1.1 (1.5 to NWell)
     - 22,871
   * - GatPoly
     - 5 x 1.4, pitch 8.6 x 7.0
     - 3.6
     - 1.1
     - 13,939

Activ and GatPoly fill share rows 7 um apart, with each GatPoly bar 1.1 um
above an Activ row, and keep 1.5 um off every standard cell's outline, so
the front-end fill only lands outside the rows (around the macros, in the
channels and between the core and the pad ring).

Run
---

::

   [   23.4 s] 84 bond pads
   [   24.0 s] seal ring 2783.0 x 2783.0 um
   [  116.8 s] fill in 196 tiles of 200 um on 8 workers: 1/22 22871, 5/22 13939, 8/22 36909, 10/22 95651, 30/22 85200, 50/22 103578, 67/22 91307, 126/22 7342, 134/22 3787
   [  118.0 s] wrote build/flow/6_final.gds (200.2 MB)
   [  126.0 s] wrote build/flow/6_final.png

The stage took 2 min 9 s of wall time (10 min of processor time) and about
0.9 GB in the main process. The GDS is 200 MB.

The stage fails when a placed master has no layout, when an input file or
setting is missing, when a fill worker fails, and when the log lacks the
line for the picture, which is written last. The first case was seen to
fail: with the SRAM layouts left out of the list, the script stopped with
``gds: no layout for RM_IHPSG13_1P_512x32_c2_bm_bist, ...`` and exit code 1,
and wrote no GDS. KLayout's batch mode returns 0 after ``sys.exit``, so the
script ends its own process for a failure.

Density
-------

The kit's density rules were run on the final GDS with
``run_drc.py --density_only --density_thr=8`` (6 min 51 s). They fail on
Metal2 and on local Metal2, Metal3 and Metal5 windows:

::

   Activ      Density % = 36.23%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 15.06%  [Min = 15.00%]
   Metal1     Density % = 37.81%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 27.09%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 43.33%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 44.21%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 42.56%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 39.72%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 42.83%  [Min = 25.00%,  Max = 70.00%]
   Violated rules are : {'M2.j', 'M2Fil.h', 'M5Fil.h', 'M3Fil.h'}

The first fill, with the platform's bars across each layer's routing
direction, 1.0 um to other metal, no squares and GatPoly bars 10 um apart,
was checked the same way:

.. list-table::
   :header-rows: 1

   * - Rule
     - First fill
     - Final fill
   * - GFil.g, global GatPoly (min 15%)
     - 14.90%
     - 15.06%
   * - M2.j, global Metal2 (min 35%)
     - 25.10%
     - 27.09%
   * - M2Fil.h, 800 um windows under 25%
     - 17 (lowest 16.6%)
     - 8 (lowest 20.2%)
   * - M3Fil.h
     - 8
     - 2 (lowest 24.4%)
   * - M4Fil.h
     - 9
     - 0
   * - M5Fil.h
     - 16
     - 3 (lowest 24.0%)

Metal2 is short because the fill sits on a fixed grid. In a routed core tile
at (600, 800) to (800, 1000) um, 47% of the area is more than 0.5 um from any
Metal2 shape, yet fill covers only 4.5%, since the free room lies in strips
between vertical wires that rarely line up with a 2 um bar on a 3.2 um
pitch. The next step is a fill that tries several grid offsets a tile (as
KLayout's ``fill_region`` does with its remaining parts), with narrower
Metal2 shapes where the kit's minimum fill width allows them. Both the
global Metal2 rule and the low windows must pass before the GDS is handed
on. The SRAMs take no fill, which also lowers the windows that hold them.

Not checked
-----------

The density rules fail as described above, and they are the only check run
on this GDS. The kit's main and extra DRC rules, LVS, the sign-off decks
and the strict antenna deck have not run. The bond pads' exit metal and the Pad.fR markers against the I/O cells
are therefore unchecked, as are the fill's own rules (spacing, width and
the front-end keep-outs). The GDS has not been compared with the
database by any tool. Routing blockages in the DEF (Metal2 and Metal4 BLK,
and the placement blockages) have no layer in the map and are dropped, as
intended for a mask layout.
