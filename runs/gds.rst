GDS merge
=========

The GDS is streamed from the routed DEF (``build/flow/5_droute.def``, run L9
for G2 and G3, L8 for G1) by ``make flow-gds``, which runs ``flow/gds.py`` in KLayout's batch mode and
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
     - 215,624 components in the DEF of L9, 111 masters in all
   * - I/O cells, corners and I/O fillers
     - platform GDS
     - 84 pads, 4 corners, 124 fillers
   * - SRAM macros
     - kit SRAM library
     - 10 (2 x 512x32, 6 x 512x64, 2 x 256x16)
   * - Bond pads (70 x 70 um)
     - drawn by the script (platform ``bondpad_70x70`` up to release 1.4)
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
placed outside each ``sg13g2_IOPad*`` cell, centred on it, and joined to the
pad's TopMetal2 pin by a TopMetal2 exit 7.5 um long and 70 um wide. Its lower
metals touch nothing. The bond pad's shapes are copied flat into the top
cell, so no instance is added that the database lacks.

In G1 and G2 the bond pad abutted the pad cell. The sign-off DRC of G2 then
found rule Pad.fR (minimum metal exit length of 7 um) at every pad, 1,121
markers on Metal2 to TopMetal2, where short metals of the pad cell met the
bond pad's edge:

::

   fail rule/Pad.fR_M2: 668 of '6.9. Pad.fR_M2 : Min. recommended M2 exit length is 7.0 um' at (1383.22, 2638.00) ...
   fail rule/Pad.fR_M3: 84 of '6.9. Pad.fR_M3 : Min. recommended M3 exit length is 7.0 um' at (365.00, 145.00) ...
   fail rule/Pad.fR_TM2: 117 of '6.9. Pad.fR_TM2 : Min. recommended TM2 exit length is 7.0 um' at (1398.00, 2638.00) ...

With the exit (G3) the kit's pad, TopMetal2 and seal ring tables, run alone
with ``run_drc.py --table=pad --table=topmetal2 --table=sealring``, found no
marker (3 min 18 s). The bond pads now start 67.5 um inside the die edge,
31 um clear of the seal ring.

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
corner, I/O filler, bond pad and bond pad exit (with 5 um of margin), and
1 um off the SRAMs on Metal1 to Metal4. The SRAMs use no metal above
Metal4, so Metal5, TopMetal1 and TopMetal2 fill runs over them. On Metal1 to
Metal5 each tile first takes 2 x 5 um bars along the layer's routing
direction, and the room left between wires is then cut into pieces of 1 to
4.55 um on a 5 um grid, 0.45 um apart, so that no piece passes the kit's
maximum fill width of 5 um. Pieces with a narrow neck or notch are dropped.
Metal fill keeps 0.45 um from other metal, just over the kit's rule of
0.42 um (MFil.c).

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill shape (um)
     - Space to other shapes (um)
     - Shapes (G3)
   * - Metal1, Metal2, Metal4
     - 2 x 5 bars, pieces of 1 to 4.55
     - 0.45
     - 55,154 / 172,244 / 170,243
   * - Metal3, Metal5
     - 5 x 2 bars, pieces of 1 to 4.55
     - 0.45
     - 155,525 / 209,345
   * - TopMetal1
     - 10 x 5
     - 4.9
     - 8,815
   * - TopMetal2
     - 5 x 10
     - 4.9
     - 3,891
   * - Activ
     - 3.4 x 3.4, pitch 5.0 x 7.0
     - 1.1 (1.5 to NWell)
     - 22,871
   * - GatPoly
     - 5 x 1.4, pitch 6.2 x 7.0
     - 1.1
     - 18,943

Activ and GatPoly fill share rows 7 um apart and keep 1.5 um off every
standard cell's outline, so the front-end fill only lands outside the rows
(around the macros, in the channels and between the core and the pad ring).

Run
---

::

   [   31.0 s] 84 bond pads, each 7.5 um off its pad cell
   [  146.5 s] wrote build/flow/6_final.gds (226.0 MB)
   [  157.3 s] wrote build/flow/6_final.png

The stage took about 2 min 40 s of wall time on eight workers. The GDS is
226 MB.

The stage fails when a placed master has no layout, when an input file or
setting is missing, when a fill worker fails, and when the log lacks the
line for the picture, which is written last. The first case was seen to
fail: with the SRAM layouts left out of the list, the script stopped with
``gds: no layout for RM_IHPSG13_1P_512x32_c2_bm_bist, ...`` and exit code 1,
and wrote no GDS. KLayout's batch mode returns 0 after ``sys.exit``, so the
script ends its own process for a failure.

Density
-------

G1's fill sat on a fixed grid of 2 um bars and squares and left Metal2 at
27.1% against the kit's minimum of 35%, with 13 windows of 800 um under 25%
on Metal2, Metal3 and Metal5. The free room lay in strips between vertical
wires that rarely lined up with the grid. Cutting the room between wires
into pieces fixed it. The kit's density rules on the L8 layout with this
fill (``run_drc.py --density_only``, 11 min 52 s):

.. list-table::
   :header-rows: 1

   * - Layer (limits %)
     - G1
     - New fill
   * - Activ (35 to 55)
     - 36.23
     - 36.23
   * - GatPoly (min 15)
     - 15.06
     - 15.51
   * - Metal1 (35 to 60)
     - 37.81
     - 40.61
   * - Metal2 (35 to 60)
     - 27.09
     - 37.11
   * - Metal3
     - 43.33
     - 51.25
   * - Metal4
     - 44.21
     - 54.37
   * - Metal5
     - 42.56
     - 56.22
   * - TopMetal1 / TopMetal2 (25 to 70)
     - 39.72 / 42.83
     - 40.68 / 42.90
   * - 800 um windows under 25% (Metal2, Metal3, Metal5)
     - 13
     - 0

The sign-off DRC of G2 and G3 runs the density rules too, and found no
density marker. Metal5 and Metal4 stand 4 to 6 points under their maximum.

Kit DRC of the whole chip
-------------------------

The kit's main rules (``run_drc.py --disable_extra_rules --mp 4``, 46.5 min)
ran on a GDS of the L8 layout with the new fill and the abutting bond pads.
Besides Pad.fR (see above), they found 7,516 ``metal1_pin_Offgrid`` markers,
all inside the kit's clamp cells (``sg13g2_Clamp_P15N15D`` and
``sg13g2_Clamp_N15N15D``) of the pad ring, whose Metal1 pin shapes lie off
the 5 nm grid in the kit's own layout. The sign-off DRC treats the kit's pad
cells as black boxes and does not report them. Every other rule had no
marker, decap and routing included (no M1.b).

The TopMetal2 spacing of the plan (5 um beside lines over 5 um wide that run
side by side for over 50 um) is held by ``make check-topmetal2``: no run
under 5 um among 282 wide lines, the closest at exactly 5.000 um between the
pad ring and the core ring.

Not checked
-----------

The kit's extra rules, which also hold the fill's own width and spacing
rules, were not run on the whole chip (they are left out at this size, as at
a release). A script of the GDS stage's own found no fill piece under
1.0 um wide or 0.42 um apart, and 8 places where two pieces in one 5 um cell
overlap slightly on Metal3 and Metal4. The strict antenna deck has not run.
Routing blockages in the DEF have no layer in the map and are dropped, as
intended for a mask layout.

Release 1.5: the project's bond pad
-----------------------------------

Up to release 1.4 the stage copied the platform's ``bondpad_70x70`` flat
into the top cell. The kit's full deck (run D2, ``signoff.rst``) then found
the recommended rule Pad.kR broken 12,096 times, by the 144 TopVia2 cuts
under the opening of each pad. From commit eb7a5d4 the stage draws the bond
pad itself on the same box and exit: plates of Metal2 to TopMetal2 and
dfpad over the whole 70 um box, a 64.0 um opening 3.0 um inside its edge,
and one ring of 132 stacked cuts a via layer, Via2 to TopVia2, centred
1.95 um inside the edge. The integration notes (Pad ring, Bond pad) give the
reasons. Run G4 made the GDS from L15's routed DEF in the working build
(3 min 21 s):

::

   [   32.8 s] 84 bond pads, each 7.5 um off its pad cell, opening 64 um, 132 cuts a via layer
   [  180.5 s] fill in 196 tiles of 200 um on 8 workers: 1/22 24792, 5/22 20506, 8/22 58448, 10/22 171806, 30/22 149314, 50/22 165217, 67/22 201480, 126/22 8815, 134/22 3891
   [  182.3 s] wrote build/flow/6_final.gds (169.5 MB)

The fill counts are S9's, because the bond-pad boxes and the fill's
keep-out around them did not move. The GDS is 59 MB smaller, since the
platform pad held 11,667 cuts and the new one holds 660.

Comparison with release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-gds-xor GDS_BEFORE=...`` (``checks/gds_xor.py``) compares two
merged GDS files. Every cell below the top (401 here) must have the same
shapes, texts and instances, the top the same 682,921 instances, and the
top's own shapes may differ only on the layers of the bond pad's design
(Passiv and Via2 to TopVia2) and only inside the 84 dfpad boxes of the
earlier file. Dates play no part. Run X1 compared S9's GDS of release 1.4
with G4's (41 s):

::

   layer    before     after  xor   xor um2  result
      9/0          92        92      84     18797.15  differs inside the boxes
     10/0      237227    237227       0         0.00  same
     29/0      292412     11096  303492     10956.06  differs inside the boxes
     41/0          84        84       0         0.00  same
     49/0      302408     11096  313488     11316.92  differs inside the boxes
     66/0      292412     11096  303492     10956.06  differs inside the boxes
    125/0       80732     11096   91812     16195.64  differs inside the boxes
    126/0         178       178       0         0.00  same
    133/0       12104     11096   23184     18779.04  differs inside the boxes
    134/0         388       388       0         0.00  same
   gds_xor: PASS

Of the 58 layers in the two files, the six above that differ are the
expected ones, and the other 52 are the same, Metal2 to TopMetal2, dfpad
and every fill layer among them. The Passiv difference is 84 frames of
223.78 um2, the area between the old opening (65.725 um) and the new one.
The eight seal-ring shapes on Passiv and on each cut layer are unchanged.

Run X2 (``make check-gds-xor-moved``) moved the Metal2 wire nearest the die
centre by 1 um in a copy of G4's GDS and compared the two. The comparison
failed as it must:

::

   moved (1390460,1585960;1390670,1586160) on 10/0 by 1.0 um in x
   problem: layer 10/0 differs but is not allowed to
   problem: layer 10/0: 2 differences outside the boxes, first at 1391.165,1586.06 um
   gds_xor: FAIL

Kit deck on a corner of the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the full deck on the whole chip, run D4 ran the kit's whole script
(``run_drc.py --mp=2 --no_density``, extra rules included, 8 minutes) on the
south-west 700 um square of G4's GDS and of S9's, cut out with the same
clip. Both clips hold eight bond pads whole and two cut at the clip's edge.
Pad.kR fell from 1,272 markers (144 in each whole pad) to none. Every marker that only the new
clip has lies on the clip's edge, where it cuts the ring of cuts of the two
cut pads (4 each of V2.a, V3.a, V4.a, TV1.a, TV2.a, with their enclosure
rules, and 4 of Pad.gR), and the two Pad.aR markers of each clip are the
openings cut to under 30 um by that edge. No other marker changed.
