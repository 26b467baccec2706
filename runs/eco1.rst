ECO 1
=====

ECO 1 makes layout revision 2 out of layout L15 of release 1.5, in the metal
layers only, on L15's spare cells. The change of function is given in the
Interface specification (Registers, Alarm events, Tick count): ``ID`` reads
0x4F414D02, and byte 5 of an alarm event carries the tick in which the
response queue takes the event. The RTL of the change is the patch
``eco/eco1/rtl.patch``, applied to a copy under ``build/eco1/src``. The copy
is synthesized (``make eco1-synth``) for the comparison and the equivalence
check only. The stage itself is ``make eco1-route`` on L15's routed database
(``flow/eco_patch.py``, then ``flow/eco_route.tcl`` in the router), and
``make eco1-gds`` merges its GDS with the same ``flow/gds.py``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - F1
     - ``make check-release-1.5`` on the rebuilt L15 (``build/flow``) before
       the stage, inside ``make eco1-plan``
     - routed DEF sha256 0e8e5c92...c8f7721c and the GDS digest equal to
       the committed fingerprints of release 1.5, pass
   * - F2
     - ``make check-release-1.5-changed`` on S10's files: a GDS copy with one
       core Metal2 shape moved by one database unit, a DEF copy with one
       digit changed, and missing files
     - each fails the check, so the target passes
   * - E1
     - ``make eco1-route`` (plan 30 s, route 80 s on 8 threads)
     - 10 patches on 14 spare cells in 6 groups, 0 router violations, 0
       antenna violations; the same DEF byte for byte when run again
   * - G5
     - ``make eco1-gds`` (3 min 7 s on 8 threads)
     - ``build/eco1/flow/6_final.gds``, 169.5 MB
   * - X4
     - ``make eco1-digest``: G5 against the digest of release 1.5's GDS
     - pass; 13 layers differ, all of them allowed; no cell below the top
       and none of the top's 211,857 instances differs
   * - Q1
     - ``signoff run signoff/varberga_oam_eco1.toml --only``
       frozen, slack, electrical, clocks, antenna and goals, with the nine
       changed layers named under ``[frozen] layers``
     - ``frozen`` failed on each of the nine layers: the command holds the
       layers named there unchanged, so the table names TopVia1 to
       TopMetal2, and the reason the changed layers; slack, electrical,
       clocks and antenna passed
   * - Q2
     - ``signoff run signoff/varberga_oam_eco1.toml --only`` every check
       but the bench's, power, IR and record (own ``--out``, ``-j 8``)
     - every check run passed (see Sign-off checks below)
   * - C1
     - the project's checks on E1 (``make eco1-checks`` without the bench
       runs)
     - every check passed (see Project checks)
   * - X5
     - XOR of G5 and S10's GDS on every layer that X4 names, merged shapes
     - differences only inside x 1,475 to 2,325 um, y 1,550 to 1,953 um;
       Metal1 (8/0) none
   * - D5, D6
     - the kit's ``run_drc.py --mp=2 --no_density`` with its extra rules on
       the clip x 1,400 to 2,450 um, y 1,450 to 2,050 um of G5 (D5) and of
       S10's GDS (D6), which holds every difference of X5 with at least
       75 um to spare (39 min each)
     - 2,989 markers each, equal marker by marker (see Full deck)

Bench
-----

The bench of revision 2 (``eco/eco1/model.patch``, ``tb.patch``,
``design.patch``) checks byte 5 of every event cell of every run against the
report window, bytes 6 to 10 against zero and ``ID`` against 0x4F414D02, and
adds five directed runs, each after a base run in one entry, because the
sign-off command takes at most 12 entries. Its plan is in the verification
plan (Layout revision 2).

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - V1
     - every entry on the copy with the design's assertions
       (``build/eco1/src/tb/run_bench.py``, 4 threads)
     - 12 of 12 pass, 217 s of simulation; the five stamp runs alone pass at
       64 and at 58 bytes (stamp_wrap 41 to 45 s)
   * - V2
     - ``make eco1-bench-base``: the same bench on revision 1's RTL
     - only ``workload`` and ``reset_min``, which read no ``ID`` and see no
       event, pass; the other 10 entries and the five stamp runs alone fail,
       first on ``ID`` (``... 4f414d01 ...``) or on a stamp outside its
       window (``vp_vc``: ``stamp 0 outside ticks 14 to 14``)
   * - R10
     - ``signoff run signoff/varberga_oam_eco1.toml --record --only``
       bench, size, placement, routing, slack, exceptions, constrained,
       power and goals
     - bench 17 of 17 (89 s by the command's count), every other check
       passed, 22 figures recorded in ``signoff.csv``; the goals on the
       frozen figures could not be judged without ``frozen``

The stamp checks were also seen to fail on their own, on scratch copies
that were not committed: with a model whose ``ID`` is set back to
0x4F414D01 on revision 1's RTL, every stamp run fails on a stamp outside its
window or on its own count (no pair taken in one tick, no wrap past 255),
and copies of the bench with bytes 6 to 10 forced to 1, stamps lowered by
one, or tick 0 placed a cycle late each failed.

The comparison
--------------

``flow/eco_patch.py`` reads L15's routed netlist and the copy's synthesis
and meets them at the outputs of registers, latches, clock gates, macros and
pads, whose names the flow keeps. It compares every input of those cells in
both netlists, 19,463 points with the scan enable held at 0 and the chain
tails left out. Random simulation of 4,096 vectors found 16 points that
differ. z3 proved 19,445 of the rest equal and found two more that differ
only on an ``ID`` read, which random vectors do not reach:

.. list-table::
   :header-rows: 1

   * - Points
     - Function in revision 2
     - Patch from L15's nets
   * - ``response_queue.g_entry[0..1].entry_q[40..47]`` D, 16 points on 8 nets
     - the event byte 5 from ``core.rx.scan.tick[0..7]`` where the queue
       takes an event
     - take of a response ? old net : tick bit
   * - ``configuration.data[32]`` D
     - ``ID`` bit 0 now 0
     - old net and not (``ID`` read), the read decode ``_04963_``
   * - ``configuration.data[33]`` D
     - ``ID`` bit 1 now 1
     - old net or ``_04963_``

Each patch is searched by simulation among the nets that the layout already
has and proved with z3 before it is used (two rounds of counterexamples for
``data[32]``, one for ``data[33]``). The sign-off equivalence check then
proved E1's netlist equal to the copy's synthesis (Q2, ``equiv``), and the
RTL check to the copy's RTL (Q2, ``rtl``).

Spare groups
------------

Each patch is placed on the free spare group with the least estimated wire
to the cells that the change touches, at most two patches in a group, and
from a set of equal nets each input taps the one nearest the group whose
driver keeps within the cells' fanout limit of 8. The take signal's three
buffered copies had room for only four more loads, so four of the eight
selects use its inverted copy ``_06322_`` and a spare ``a21oi_1`` with a
``nand2_1`` as inverter. No net needed a spare gate as repeater.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells used
     - Patch
     - Estimated wire (um)
   * - x5_y7
     - mux
     - ``data[32]``
     - 409
   * - x7_y6
     - mux; a21oi, nand
     - ``data[33]``; byte 5 bit 0
     - 379; 1,373
   * - x6_y7
     - mux; a21oi, nand
     - byte 5 bits 1 and 4
     - 1,442; 1,463
   * - x7_y7
     - mux; a21oi, nand
     - byte 5 bits 2 and 3
     - 1,167; 1,193
   * - x6_y6
     - mux; a21oi, nand
     - byte 5 bits 5 and 6
     - 1,728; 1,581
   * - x7_y5
     - mux
     - byte 5 bit 7
     - 1,857

The estimate sums the distance from the group to every pin that a patch
joins. The inputs that the patches keep on tie cells (the multiplexer of
x5_y7 keeps A1 on its tie-low net) stay there, and every tie net keeps at
least one load. ECO 1's spare map (``runs/spare_map_eco1.csv``) marks the 14
cells used.

New and rerouted nets
---------------------

Before detailed routing the stage lists every net whose pins changed with
its length, load and worst slew at the slow corner, on global routes
(``build/eco1/flow/reports/eco_nets_global.tsv``). The cells' limits are
0.3 pF of load, 2.507 ns of slew and a fanout of 8 (the slow Liberty), and no
net comes near them:

.. list-table::
   :header-rows: 1

   * - Nets
     - Routed length (um)
     - Load (pF)
     - Worst slew (ns)
   * - tick bits 0 to 7 (``sdfrbpq_1``), each now also to its group
     - 536 to 942
     - 0.081 to 0.132
     - 0.51 to 0.83
   * - ``_04963_``, the ``ID`` read decode, now also to x5_y7 and x7_y6
     - 799
     - 0.122
     - 0.75
   * - four copies of the take select, two of them inverted
     - 199 to 447
     - 0.047 to 0.078
     - 0.30 to 0.71
   * - the 14 new nets, the byte-5 outputs to both entries among them
     - 5 to 469
     - up to 0.076
     - up to 0.54
   * - the old D nets of the 18 points, now into the patches
     - 136 to 389
     - up to 0.052
     - up to 0.79

Loads and slews are those of the global routes; the lengths are routed
(``eco_length_routed.txt``). The worst setup slack of a path through these
nets was 1.55 ns on global routes. Detailed routing rerouted exactly the 47
nets whose pins changed: 14 new nets, 10 tie nets that lost pins, the 10 old
D nets, the 8 tick bits, ``_04963_`` and the four select copies. It moved no
other net, and the sign-off figure ``nets_rerouted`` is 47 (Q2). It took 2
seconds and bridged one antenna by a change of layer. No cell was added,
removed, moved or resized (``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` all 0 in Q2).

Changed layers
--------------

The rerouted wires run on Metal2 to Metal5 and enter the cells' pins through
Via1. Each new Via1 carries a Metal1 enclosure, which lies inside the pin's
own Metal1, so the merged Metal1 of ECO 1 is the same as release 1.5's (X5)
and its mask does not change. The mask count of ECO 1 is therefore eight:
Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5. Fill is redrawn
by the same merge, tile by tile, so it changes only on those metals and only
in the tiles where their wires changed; Metal1 fill (8/22) does not change
at all. X4 found the base layers, TopVia1, TopMetal1, TopVia2, TopMetal2 and
every other layer equal to release 1.5's. The digest counts Metal1 as
changed, because it hashes the via cells' own shapes:

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.5 shapes / via shapes
     - ECO 1
   * - Metal1 8/0
     - 662 / 178,720
     - 662 / 178,734
   * - Via1 19/0
     - 8 / 178,720
     - 8 / 178,734
   * - Metal2 10/0, fill 10/22
     - 237,227 / 357,683; 171,806
     - 237,269 / 357,756; 171,820
   * - Via2 29/0
     - 11,096 / 178,963
     - 11,096 / 179,022
   * - Metal3 30/0, fill 30/22
     - 143,136 / 230,669; 149,314
     - 143,307 / 230,801; 149,168
   * - Via3 49/0
     - 11,096 / 51,706
     - 11,096 / 51,779
   * - Metal4 50/0, fill 50/22
     - 40,306 / 95,981; 165,217
     - 40,402 / 96,105; 165,079
   * - Via4 66/0
     - 11,096 / 44,275
     - 11,096 / 44,326
   * - Metal5 67/0, fill 67/22
     - 33,594 / 59,109; 201,480
     - 33,634 / 59,160; 201,320

The digest counts each router via's shapes on its own layers, so a via adds
to the metal below and above it as well as to its cut layer.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - L15 (S10)
     - ECO 1
     - Run
   * - Setup slack, slow corner
     - 0.584 ns
     - 0.584 ns
     - Q2
   * - Hold slack, fast corner
     - 0.052 ns
     - 0.052 ns
     - Q2
   * - Electrical (slew, load, fanout)
     - pass
     - pass, 37 of 37
     - Q2
   * - Clock spread, clk both edges, slow
     - 0.322 ns
     - 0.322 ns
     - C1
   * - Largest rising latency of clk, slow
     - 3.310 ns
     - 3.311 ns
     - C1
   * - Idle standard-cell power, share of full load
     - 2.758 of 22.721 mW, 12.14%
     - 2.759 of 22.724 mW, 12.14%
     - C1
   * - Utilization
     - 52.19%
     - 52.19%
     - C1
   * - Decap share of free rows
     - 82.8%
     - 82.8%
     - C1
   * - Spare groups, farthest cell
     - 100, 209.0 um
     - 100 with a free cell, 209.0 um
     - C1
   * - BIST on the final netlist
     - 5,695 cycles, 10 of 10
     - 5,695 cycles, 10 of 10
     - C1
   * - Scan chains
     - 4 of 4
     - 4 of 4
     - C1
   * - TopMetal2 spacing
     - pass
     - pass, 0 runs under 5 um
     - C1

Full deck
---------

The kit's DRC script with its extra rules ran on the same clip of both GDS
files (D5 on ECO 1, D6 on release 1.5), as run D4 was run for release 1.5.
Both gave 2,989 markers, and a comparison by rule, cell and place found no
marker in one that the other lacks. Most of them stand where the clip cuts
cells and wires; they were not sorted further. Since ECO 1 changes nothing
outside the clip (X5), it adds no marker to those of D3 on the whole chip.
The whole-chip run with the extra rules (about 4 hours 20 minutes) was not
made on ECO 1.
