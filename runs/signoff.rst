Sign-off
========

The whole sign-off command ran three times on the final layout, with
``signoff/varberga_oam.toml`` and eight cores: S1 on the GDS merge G2 of
run L9 (RTL of commit 8fed006, flow of commit 97ec98f, GDS of commit
9dbf002), with ``--record``, which wrote ``signoff.csv`` in this folder,
S2 on G3, whose bond pads stand off the pad cells on a 7.5 um exit (GDS of
commit eafed7c), and S3 on G3 through ``make signoff`` on a clean checkout.
All read the same routed database, so only the DRC and LVS of S1 differ. The kit's extra DRC rules are left out at this
size, as at a release. The project's own checks ran on the same layout
(``make signoff-checks``).

Run S1
------

::

   PASS  slack        81 of 81 items passed, 147 s
   PASS  clocks       32 of 32 items passed, 353 s
   PASS  routing      6 of 6 items passed, 1227 s
   PASS  power        5 of 5 items passed, 1534 s
   FAIL  drc          3 of 9 items passed, 1851 s
           fail rule/Pad.fR_M2: 668 of '6.9. Pad.fR_M2 : Min. recommended M2 exit length is 7.0 um' at (1383.22, 2638.00) in varberga_oam ...
   PASS  gatesim      22 of 22 items passed, 1991 s
   PASS  ir           2 of 2 items passed, 1992 s
   OPEN  mutants      1 of 2 items passed, 2156 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  lvs          23 of 23 items passed, 2982 s
   SIGNOFF FAIL varberga_oam (not signed off): 27 passed; failed: drc; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed (lock, design, size, structure, bench, antenna,
placement, equiv, crossings, parasitics, electrical, corners, grid,
coverage, exceptions, constrained, sdc, macros, rtl, goals). The DRC found
only rule Pad.fR (1,121 markers on Metal2 to TopMetal2, one set at every
pad), because the bond pads abutted the pad cells; its density, GDS-to-
database and other rule items passed. The bond pads were moved for S2 (see
the GDS record).

.. list-table::
   :header-rows: 1

   * - Figure (S1)
     - Value
   * - setup slack, ``func`` and ``mbist``, slow / typical / fast (ns)
     - 0.711 / 1.844 / 2.359
   * - setup slack, ``capture`` / ``shift``, slow (ns)
     - 2.837 / 10.659
   * - hold slack, every mode, slow / typical / fast (ns)
     - 0.122 / 0.083 / 0.045
   * - clock latency, skew, port skew (ns), clock slew (ps)
     - 2.965, 0.845, 0.496, 58
   * - power over the load window (mW): total, standard cells, macros, pads
     - 103.3, 42.4, 11.6, 49.3
   * - IR drop, VDD (%, mV)
     - 0.217, 2.6
   * - utilization (%), placed cells, wire length (um)
     - 52.34, 45,579, 3,722,483
   * - die and core area (um2)
     - 7,745,089 and 3,983,377

The sign-off command's clock skew figure of 0.845 ns is taken over every
mode. In the functional mode the project's check finds every domain within
0.62 ns (``cts.rst``); the larger figure comes from scan capture, where the
receive capture registers run from ``clk`` through the clock muxes.

Run S2
------

::

   PASS  drc          3 of 3 items passed, 1717 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  routing      6 of 6 items passed, 1759 s
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  lvs          23 of 23 items passed, 3198 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN varberga_oam (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

With the bond pad exits the DRC passes, density included, and LVS passes
again. Every figure equals S1's (the record check compares them with
``signoff.csv``). The only open item of the command is the mutant score,
which stands in ``signoff/pending``. The kit's pads, corners, I/O fillers and
SRAMs are black boxes to the DRC and LVS, and the kit's extra rules were not
run. A clean checkout rebuilt the same routed DEF, byte for byte, in
6 minutes with eight threads (``make flow-final``).

Run S3, make signoff on a clean checkout
----------------------------------------

``make signoff THREADS=8`` on a clean checkout of commit a0fe7e5 (layout
rebuilt there by the same make, identical to L9) ran the whole sign-off and
then every project check, in 69 min:

::

   PASS  drc          3 of 3 items passed, 2248 s
   PASS  lvs          23 of 23 items passed, 3682 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN varberga_oam (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   CHECK-IDLE-POWER FAIL idle 15.392 mW full 30.788 mW ratio 49.99% limit 15% ...

The lock check has nothing to compare outside the project's own machine, so
it reads N/A there. Every other project check passed, as listed below, and
the target exits non-zero on the idle-power miss. The first attempt stopped
at once with ``SIGNOFF ERROR: there are two lists of open items,
tb/pending and signoff/pending; keep one``, so the mutant row moved into
``signoff/pending``.

The project's checks on L9
--------------------------

::

   XPROP PASS
   SCAN PASS
   CHECK-BIST PASS clean run done after 5695 cycles with mbist_fail 0, stuck bit caught in 10 of 10 macros
   CHECK-SKEW PASS worst spread 0.620 ns within 0.7 ns, 3 domains at 3 corners
   CHECK-UTILIZATION PASS utilization 52.12 % (band 50 to 54 %), every cell 94.58 %, core 1995.84 x 1995.84 um
   CHECK-IDLE-POWER FAIL idle 15.392 mW full 30.788 mW ratio 49.99% limit 15% idle window 233280 cycles full window 122112 cycles corner sg13g2_stdcell_typ_1p20V_25C
   CHECK-DECAP PASS decap 1545216 um2 in 126402 cells is 86.8 % of the free row area 1780799 um2 (limit 60 %)
   CHECK-SPARES PASS 81 groups, 405 spare cells of 45578 logic instances (0.89 %, band 0.8 to 1.5 %), farthest cell 230.7 um from a group (limit 250 um)
   CHECK-TOPMETAL2 PASS 0 runs under 5 um, 282 wide lines, closest run over 50 um at 5.000 um

Each check was seen to fail once on a bad input (a doctored DEF, GDS,
netlist or report, or a missing file). The spare-cell map of L9 is
``spare_map.csv`` in this folder, written by ``checks/spares.py``. The
idle-power miss is described in ``power.rst``. The clock-pin slew check of
the plan applies only if the constraints limit clock-path slew, and they set
no slew limit, so it was not written; the sign-off command's own limit of
150 ps at the typical corner passed (58 ps).

Strict antenna deck
-------------------

The kit's antenna deck counts a driver that only a higher metal joins, so it
passes most antennas at a macro's edge. A copy was made stricter by the edit
that the sign-off command's notes give, which takes a gate as protected only
by a diode on its own net. It ran on G3 in 28 min 20 s and wrote no marker:

::

   klayout -b -r strict.drc -rd input=build/flow/6_final.gds -rd topcell=varberga_oam -rd report=antenna.lyrdb

The copy was not tried on a layout with a known antenna fault, so its
clean result rests on the deck alone.


Revised design
--------------

Run S4 was the whole sign-off command on layout L10 and its GDS merge, a
probe before the last layout changes, with the testbench of that hour. It
ended ``SIGNOFF FAIL``:

::

   FAIL  crossings    10 of 12 items passed, 176 s
           fail unlisted/func: 4 crossings with no [[crossing]] entry: core.atx_ingress.stop_pending (clk) to core.atx_ingress.port_reset.stage[1] (atx_clk), ...
   PASS  drc          3 of 3 items passed, 2123 s
   PASS  gatesim      24 of 24 items passed, 2569 s
   OPEN  mutants      1 of 2 items passed, 2848 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   PASS  lvs          23 of 23 items passed, 3694 s
   FAIL  record       16 of 24 items passed, 0 s
   SIGNOFF FAIL varberga_oam (not signed off): 27 passed; failed: crossings, record; open: mutants

The stop request that holds a receive port's writer in reset during a
hand-off enters the port domain's reset synchronizer, a reset crossing that
the configuration did not list; it is now listed with its reason. The record
failed because the revised design moved the main figures (latency 103.9
against 90.11 cycles, 64 against 68 staged bytes, wire length, cell area);
after the last layout change the figures were recorded again on a clean
checkout (``--record`` on the checks that give them), so ``signoff.csv``
holds the revised design's figures. Every other check passed, DRC and LVS
among them.

Run S5, the release run
-----------------------

``make signoff THREADS=8`` ran on a clean checkout of commit db92d10 in 65
minutes: the flow from synthesis to the merged GDS (layout L14), the whole
sign-off command with eight jobs, and the project's checks on the same
layout. The clone has no lock folder, so the lock check is not applicable
there; ``signoff lock`` passes in the working checkout.

::

   N/A   lock         (no lock folder beside the clone, so nothing was compared)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  antenna      1 of 1 items passed, 60 s
   PASS  bench        17 of 17 items passed, 86 s
   PASS  placement    3 of 3 items passed, 88 s
   PASS  crossings    13 of 13 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  parasitics   3 of 3 items passed, 139 s
   PASS  electrical   37 of 37 items passed, 142 s
   PASS  slack        81 of 81 items passed, 147 s
   PASS  corners      18 of 18 items passed, 148 s
   PASS  grid         11 of 11 items passed, 179 s
   PASS  coverage     3 of 3 items passed, 295 s
   PASS  exceptions   3 of 3 items passed, 345 s
   PASS  clocks       32 of 32 items passed, 345 s
   PASS  constrained  33 of 33 items passed, 346 s
   PASS  sdc          40 of 40 items passed, 405 s
   PASS  drc          3 of 3 items passed, 1634 s
   PASS  routing      6 of 6 items passed, 1740 s
   PASS  macros       15 of 15 items passed, 1826 s
   PASS  rtl          6 of 6 items passed, 1882 s
   PASS  gatesim      24 of 24 items passed, 1940 s
   PASS  power        5 of 5 items passed, 2022 s
   OPEN  mutants      1 of 2 items passed, 2229 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent); see build/signoff/varberga_oam/mutants/mutants.csv [open: 24 of 30 caught over all modules (80%, bar 85%) and 17 of 20 in control logic (85%, bar 70%); the six survivors cannot be seen at the pins in the functional modes: 2 moves TX_SCAN_OVERRUNS only in cycles that its gate opens, which in functional mode it does for an overrun, a write or a reset alone; 18 drops a clear of the MBIST march address, which is already zero between runs; 21 clocks one atx staging lane on the other port edge, which loads the same byte half a port period early and is read only after its pair is counted; 23 and 24 add macro reads whose data is never taken; 31 marks a FIFO slot whole at its first word, which the word-a-cycle hand-off never lets the egress overtake]
   PASS  ir           2 of 2 items passed, 2314 s
   PASS  lvs          23 of 23 items passed, 3059 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN varberga_oam (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

The project's checks, all passing:

::

   bench-assert   12 passed, 0 failed (64 staged bytes, the design's assertions on)
   bench-floor    12 passed, 0 failed (58 staged bytes)
   XPROP PASS
   SCAN PASS
   CHECK-BIST PASS clean run done after 5695 cycles with mbist_fail 0, stuck bit caught in 10 of 10 macros
   CHECK-SKEW PASS worst spread 0.274 ns within 0.7 ns, 3 domains at 3 corners
   CHECK-UTILIZATION PASS utilization 52.73 % (band 50 to 54 %), every cell 92.91 %, core 1995.84 x 1995.84 um
   CHECK-IDLE-POWER PASS idle 3.623 mW full 27.683 mW ratio 13.09% limit 15%
   CHECK-DECAP PASS decap 1445204 um2 in 118489 cells is 82.4 % of the free row area 1754447 um2 (limit 60 %)
   CHECK-SPARES PASS 100 groups, 500 spare cells of 47491 logic instances (1.05 %, band 0.8 to 1.5 %), farthest cell 208.9 um from a group (limit 250 um)
   CHECK-TOPMETAL2 PASS 0 runs under 5 um, 282 wide lines, closest run over 50 um at 5.000 um

.. list-table::
   :header-rows: 1

   * - Figure (S5)
     - Value
   * - setup slack, ``func`` and ``mbist``, slow / typical / fast (ns)
     - 0.561 / 1.944 / 2.512
   * - setup slack, ``capture`` / ``shift``, slow (ns)
     - 1.806 / 10.979
   * - hold slack, every mode, slow / typical / fast (ns)
     - 0.226 / 0.134 / 0.053
   * - clock latency, skew, port skew (ns), clock slew (ps)
     - 3.510, 0.301, 0.136, 60
   * - power over the load window (mW): total, macros, pads
     - 96.3, 11.6, 49.3
   * - IR drop (%, mV)
     - 0.225, 2.7
   * - utilization (%), placed cells, wire length (um)
     - 53.00, 47,494, 3,984,923
   * - mutants, all modules / control logic
     - 80% (24 of 30) / 85% (17 of 20)

The mutant score is the one open item; the six survivors are argued in
``signoff/pending``. The record check compared the figures with those
written by ``--record`` on layout L13 and found all 24 within their bounds.
The kit's extra DRC rules were not run (``decks.extra_rules = false``), and
the strict antenna deck of the earlier layout was not rerun.

Run S6, the release run of release 1.1
--------------------------------------

``make signoff THREADS=8`` ran on a clean checkout of commit 85c0e60 in 104
minutes. The commit holds the bench runs added for release 1.1, the revised
pending list and the strict antenna check, with the RTL and the flow of
release 1.0. The flow built the routed layout L14 again, and its DEF came
out byte for byte the same as S5's. The sign-off command ended as S5 did:

::

   N/A   lock         (no lock folder beside the clone, so nothing was compared)
   PASS  bench        17 of 17 items passed, 105 s
           note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        81 of 81 items passed, 229 s
   PASS  coverage     3 of 3 items passed, 246 s
   PASS  drc          3 of 3 items passed, 2130 s
   PASS  gatesim      24 of 24 items passed, 2352 s
   OPEN  mutants      1 of 2 items passed, 2623 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   PASS  lvs          23 of 23 items passed, 3345 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN varberga_oam (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

The 20 checks not shown passed as in S5. The lock check has nothing to
compare beside a clone; ``signoff lock`` passes in the working checkout.
Every timing, power and layout figure equals S5's (setup slack 0.561 ns,
hold slack 0.053 ns, 96.3 mW, IR drop 0.225%, wire length 3,984,923 um).
These moved with the new bench runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - S5
     - S6
   * - largest probe latency over the runs (cycles)
     - 104.73
     - 104.59 (``store_forward``, gappy probes less their gaps)
   * - bench run time by the sign-off command's count (s)
     - 39.6
     - 57
   * - coverage, lines / branches
     - 97.4% / 97.3%
     - 98.1% / 97.8%
   * - mutants, all modules / control logic
     - 80% (24 of 30) / 85% (17 of 20)
     - 80% (24 of 30) / 90% (18 of 20)

Control mutant 105 is caught by ``fpm_order``. The six survivors of the draw
over all modules are those of S5, and ``signoff/pending`` gives each one's
RTL line and why no pin shows it. The project's checks all passed:

::

   bench-assert   12 passed, 0 failed (64 staged bytes, the design's assertions on)
   bench-floor    12 passed, 0 failed (58 staged bytes)
   XPROP PASS
   SCAN PASS
   CHECK-BIST PASS clean run done after 5695 cycles with mbist_fail 0, stuck bit caught in 10 of 10 macros
   CHECK-SKEW PASS worst spread 0.274 ns within 0.7 ns, 3 domains at 3 corners
   CHECK-UTILIZATION PASS utilization 52.73 % (band 50 to 54 %), every cell 92.91 %, core 1995.84 x 1995.84 um
   CHECK-IDLE-POWER PASS idle 3.623 mW full 27.683 mW ratio 13.09% limit 15%
   CHECK-DECAP PASS decap 1445204 um2 in 118489 cells is 82.4 % of the free row area 1754447 um2 (limit 60 %)
   CHECK-SPARES PASS 100 groups, 500 spare cells of 47491 logic instances (1.05 %, band 0.8 to 1.5 %), farthest cell 208.9 um from a group (limit 250 um)
   CHECK-TOPMETAL2 PASS 0 runs under 5 um, 282 wide lines, closest run over 50 um at 5.000 um
   CHECK-ANTENNA-STRICT PASS 0 markers in build/flow/6_final.gds

The strict antenna check is ``make check-antenna-strict``, which writes the
stricter copy of the kit's deck described above and fails on any marker.
Before S6 it ran by hand on S5's GDS of the same layout (30 min 44 s, no
marker), and on the probe layout of ``checks/antenna_probe.py`` it fails
(``runs/checks.rst``). ``signoff run --release`` was not run, because the
verdict is not PASS.

Run S7, the release run of release 1.2
--------------------------------------

``make signoff THREADS=8`` ran on a clean checkout of commit a07fa23 in
126 minutes, with the locked limits beside the checkout. For part of that
time it shared the machine with a run of the gate simulation check and a
CI run. The commit
holds the capture clocks added to ``reset_mid`` and the pending list with
its ``tool:`` row, with the RTL and the flow of release 1.0. The flow built
layout L14 again, and its DEF came out byte for byte the same as S5's and
S6's. The sign-off command ended:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 59 s
           note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 269 s
   PASS  drc          3 of 3 items passed, 1788 s
   PASS  gatesim      24 of 24 items passed, 2283 s
   OPEN  mutants      1 of 2 items passed, 2552 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  lvs          23 of 23 items passed, 4475 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN varberga_oam (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The 21 checks not shown passed as in S6. Of the 132 figures in the
report, only these differ from S6's, so ``signoff.csv`` was not renewed:

.. list-table::
   :header-rows: 1

   * - Figure
     - S6
     - S7
   * - coverage, lines / branches
     - 98.1% / 97.8%
     - 98.2% / 97.9%
   * - mutants over all modules
     - 80% (24 of 30)
     - 83.3% (25 of 30)
   * - RTL simulation time of the ``rtl`` check (s)
     - 49.9
     - 54.5

Every timing, power and layout figure equals S6's (setup slack 0.561 ns,
hold slack 0.053 ns, 96.3 mW, IR drop 0.225%, wire length 3,984,923 um).
The survivors are 18, 21, 23, 24 and 31 over all modules and 96 and 103 in
control logic. Their proofs ended as in S6 and M1: ``pdr`` at frames 2, 13
and 20 for 18, 23 and 24 when the CPU limit came, no output for 31 and the
``dprove`` runs, and a difference in the first cycle for 21. The project's
checks all passed:

::

   bench-assert   12 passed, 0 failed (64 staged bytes, the design's assertions on)
   bench-floor    12 passed, 0 failed (58 staged bytes)
   XPROP PASS
   SCAN PASS
   CHECK-BIST PASS clean run done after 5695 cycles with mbist_fail 0, stuck bit caught in 10 of 10 macros
   CHECK-SKEW PASS worst spread 0.274 ns within 0.7 ns, 3 domains at 3 corners
   CHECK-UTILIZATION PASS utilization 52.73 % (band 50 to 54 %), every cell 92.91 %, core 1995.84 x 1995.84 um
   CHECK-IDLE-POWER PASS idle 3.623 mW full 27.683 mW ratio 13.09% limit 15%
   CHECK-DECAP PASS decap 1445204 um2 in 118489 cells is 82.4 % of the free row area 1754447 um2 (limit 60 %)
   CHECK-SPARES PASS 100 groups, 500 spare cells of 47491 logic instances (1.05 %, band 0.8 to 1.5 %), farthest cell 208.9 um from a group (limit 250 um)
   CHECK-TOPMETAL2 PASS 0 runs under 5 um, 282 wide lines, closest run over 50 um at 5.000 um
   CHECK-ANTENNA-STRICT PASS 0 markers in build/flow/6_final.gds

``signoff run --release`` was not run, because the verdict is not PASS.

Mutant survivors of S6
----------------------

For a survivor, the mutant check keeps two proof logs under
``mutants/proofs``. ``spreadN.log`` is a ``pdr`` run on the miter that the
command writes for mutant N. It proved mutants 6 and 15 equal, each with a
second ``_strict`` run, and those two were replaced. ``proofN.log`` is a
``dprove`` of the mutated design against the original after ``&scorr``.
Their ``.cmd`` files run them under ``prlimit --cpu=21`` and ``--cpu=20``.
The logs do not say which of the two is the set-aside analysis for the
macros' pins. For every survivor of S6 they show:

.. list-table::
   :header-rows: 1

   * - Mutant
     - ``spreadN.log``
     - ``proofN.log``
     - Decision
   * - 2
     - ``pdr`` at frame 10 after 16.36 s, then the CPU limit
     - empty
     - undecided at the time-out
   * - 18
     - empty
     - empty
     - undecided at the time-out
   * - 21
     - ``The network is combinational``, ``Output 0 of miter "spread" was
       asserted in frame 0``
     - ``The network has no latches. Running CEC.``, ``SATISFIABLE``
     - a difference in the first cycle; neither log gives the input values
   * - 23
     - ``pdr`` at frame 13 after 16.84 s
     - empty
     - undecided at the time-out, so not set aside
   * - 24
     - ``pdr`` at frame 20 after 17.33 s
     - empty
     - undecided at the time-out, so not set aside
   * - 31
     - empty
     - empty
     - undecided at the time-out

An empty log is read as a process that ended at its CPU limit before its
output was flushed. In run M1 below the same proofs of 18 and 31 printed
``pdr`` at frame 2 after 10.88 s and 12.11 s before the limit. For 21 the
mutation sits on the clock pin of a gate cell, and both logs call the
network combinational, so the difference found is that of the gate's
output taken as logic. The logs give nothing more about it.

Run M1 set ``patience = 10`` at the top of the configuration and ran
``signoff run signoff/varberga_oam.toml --only mutants -j 8`` with its own
output folder (7 min 2 s). Every proof again ran under ``--cpu=20`` and
``--cpu=21``, and every bench run under a CPU limit taken from its own run
time (18 to 86 s, against 18 to 75 s in S6). The setting changed none of
the check's limits, and every survivor ended as in S6, with the same last
frames of ``pdr`` for 2, 23 and 24. Sixteen mutants that S6 had caught in
a failing run were ended as hung in ``reset_mid``, which counts the same.
The setting was not kept, because it reached no time-out of the mutant
check. The help of the sign-off command states that it multiplies every
tool's time-out. This is listed in ``signoff/pending`` as a fault of the
command.

Run M2 was the same run without ``patience`` after ``reset_mid`` gained
eight capture clocks on the idle chip and reads of both settings and the
13 event counters (7 min 21 s). Mutant 2 is caught there: its counter of
``TX_SCAN_OVERRUNS`` reads 8 after the capture clocks, against 0 on the
RTL. The same reads fail on the unchanged RTL when the four cell counters
are among them, because the cells lost around memory BIST in that run leave
those counters unknown to the model, so the run reads the other 13.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - S6
     - 24 of 30 (80%)
     - 18 of 20 (90%)
     - 2, 18, 21, 23, 24, 31; 96, 103
   * - M1 (``patience = 10``)
     - 24 of 30 (80%)
     - 18 of 20 (90%)
     - the same
   * - M2 (capture clocks in ``reset_mid``)
     - 25 of 30 (83.3%)
     - 18 of 20 (90%)
     - 18, 21, 23, 24, 31; 96, 103

Survivors 18, 21, 23, 24 and 31 have no test, because each changes no pin
in the functional modes. ``signoff/pending`` and the verification plan give
each one's line, change and reason.

The kit's full deck
-------------------

The kit's own DRC script ran on S5's GDS of L14 with four parts and without
density (the sign-off DRC checks density): ``run_drc.py --mp=4
--no_density``. The 37 rule tables other than the extra rules finished in
47 minutes and found only rule ``metal1_pin_Offgrid``, 7,516 markers. Each
lies inside one of the kit's own cells: 7,168 in the eight single-port SRAM
macros (1,024 in each 512x64 and 512 in each 512x32 macro, of which 152
also touch a via stack of the grid over them) and 348 in the
``sg13g2_IOPadOut30mA`` pads. The two-port FIFO macros and the standard
cells have none, and none of them lies in the project's own shapes. The
sign-off DRC takes these cells as black boxes.

The extra rules ran in one more process and finished after 3 hours 46
minutes (up to 18 GB). They found two more rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where
   * - ``Pad.kR`` (recommended): no TopVia2 under a pad opening
     - 12,096
     - 144 in each of the 84 bond pads. The GDS stage flattens the
       platform's ``bondpad_70x70`` into the top cell, and that cell holds
       144 TopVia2 cuts under its passivation opening
   * - ``M2.c1``: Metal2 end-cap enclosure of Via1
     - 5
     - inside the kit's cell ``RM_IHPSG13_2P_ROWDEC6``, the row decoder of
       the two-port FIFO macros

``Pad.kR`` is a recommendation against damage to the cuts in packaging. A
bond pad with its TopVia2 cuts outside the opening would clear it; the
layout has not been changed for it, so it stays open. ``M2.c1`` lies in the
kit's own macro layout.

Run S8, release 1.3
-------------------

``make signoff THREADS=8`` ran on a clean checkout of commit 1cfe1aa with the
locked limits beside it, in 101 minutes. It built layout L15, byte for byte
the routed DEF of ``make flow-droute`` in the working checkout (K2 in
``cts.rst``), and judged it. The clock tree's new settings are the only
change that reaches the layout.

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        17 of 17 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 238 s
   PASS  electrical   37 of 37 items passed, 280 s
   PASS  slack        81 of 81 items passed, 336 s
   PASS  corners      18 of 18 items passed, 338 s
   PASS  clocks       32 of 32 items passed, 713 s
   PASS  power        5 of 5 items passed, 2101 s
   PASS  drc          3 of 3 items passed, 2110 s
   PASS  routing      6 of 6 items passed, 2291 s
   PASS  gatesim      24 of 24 items passed, 2591 s
   PASS  ir           2 of 2 items passed, 2721 s
   OPEN  mutants      1 of 2 items passed, 2862 s
   PASS  lvs          23 of 23 items passed, 3469 s
   FAIL  record       22 of 24 items passed, 0 s
           fail cell_area_um2: 9.1488e+05, recorded as 9.3611e+05 (within 1.87e+04)
           fail power_mw: 91.293, recorded as 96.309 (within 1.93)
   SIGNOFF FAIL varberga_oam (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels, faults

The other passing checks (design, size, structure, placement, antenna,
crossings, parasitics, grid, equiv, exceptions, constrained, sdc, macros,
rtl, goals) are as in S7. The record failed on the two figures that the new
tree was made to move: standard-cell area fell by 21,235 um2 with the
smaller and fewer clock and hold cells, and power at full load by 5.0 mW.
Run R8, ``signoff run --record`` on the checks that give the figures
(design, size, placement, bench, slack, constrained, sdc, exceptions,
routing, power, goals; 15 minutes), wrote them to ``signoff.csv``: cell
area 914,877 um2, power 91.293 mW, setup slack 0.584 ns, hold slack 0.052
ns, wire length 3,964,990 um and the latency over staging 8.59 cycles
(8.73 was the figure of L13). Run R9, the same checks with ``record`` and
the renewed file, passed it (23 of 23 items, 19 minutes).

The mutant check gave the figures of S7 (25 of 30, 83.3%; 18 of 20 in
control logic) with the same survivors. The bench runs took 59 s by the
command's count, while trials K13 and K14 shared the machine. Figures of
S8 against S7:

.. list-table::
   :header-rows: 1

   * - Figure
     - S7 (L14)
     - S8 (L15)
   * - setup slack, slow / typical / fast (``func``)
     - 0.561 / 1.944 / 2.512 ns
     - 0.584 / 1.954 / 2.561 ns
   * - hold slack, slow / typical / fast
     - 0.226 / 0.134 / 0.053 ns
     - 0.233 / 0.143 / 0.052 ns
   * - clock latency, skew and slew (sign-off figures)
     - 3.510 ns, 0.301 ns, 59.8 ps
     - 3.278 ns, 0.368 ns, 92.3 ps
   * - port skew
     - 0.136 ns
     - 0.173 ns
   * - power over the full-load window, of it the clock network
     - 96.309 mW, 14.266 mW
     - 91.293 mW, 9.399 mW
   * - IR drop
     - 0.225% (2.7 mV)
     - 0.196% (2.35 mV)

Every project check of ``make signoff`` passed on the same layout:

::

   CHECK-BIST PASS clean run done after 5695 cycles with mbist_fail 0, stuck bit caught in 10 of 10 macros
   CHECK-SKEW PASS worst spread 0.322 ns within 0.7 ns, 3 domains at 3 corners
   CHECK-UTILIZATION PASS utilization 52.19 % (band 50 to 54 %), every cell 92.91 %, core 1995.84 x 1995.84 um
   CHECK-IDLE-POWER PASS idle 2.758 mW full 22.721 mW ratio 12.14% limit 15% idle window 233280 cycles full window 122112 cycles corner sg13g2_stdcell_typ_1p20V_25C
   CHECK-DECAP PASS decap 1469450 um2 in 120383 cells is 82.8 % of the free row area 1775683 um2 (limit 60 %); rows 2690559 um2, other cells 914877 um2, fill 141418 um2
   CHECK-SPARES PASS 100 groups, 500 spare cells of 46806 logic instances (1.07 %, band 0.8 to 1.5 %), farthest cell 209.0 um from a group (limit 250 um), group spread 19.7 um
   CHECK-TOPMETAL2 PASS 0 runs under 5 um, 282 wide lines, closest run over 50 um at 5.000 um
   CHECK-ANTENNA-STRICT PASS 0 markers in build/flow/6_final.gds, deck build/flow/antenna_strict/antenna_strict.drc

with ``XPROP PASS``, ``SCAN PASS`` and every run of ``make bench-assert``
and ``make bench-floor``. ``make handoff`` then wrote the views from the same
database in 19 s, and the pad table check passed (84 pads as generated).
Its ``layout.sha256`` gives the routed DEF as 0e8e5c92...c8f7721c and the
merged GDS as 6226bcca...e9556883664d.
The spare map (``spare_map.csv``) and the picture (``final.png``) are S8's.
``signoff run --release`` was not run, because the verdict is not PASS.

Release 1.4
-----------

Run M3 ran ``signoff run signoff/varberga_oam.toml --only
design,bench,coverage,mutants -j 8`` with its own ``--out`` on commit
b604031, the first with the zero-header bursts at the end of
``store_forward`` (8 minutes). The RTL is unchanged, so the command drew
the same mutants as in S8:

::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 51 s
           note: the runs took 66 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 57 s
   PASS  mutants      2 of 2 items passed, 479 s
           note: survivor 18 (all): rtl/mbist_sequencer.sv:148: ...
           note: survivor 23 (all): rtl/sram_256x16.sv:29: ...
           note: survivor 24 (all): rtl/sram_512x64.sv:28: ...
           note: survivor 31 (all): rtl/user_fifo.sv:243: ...
           note: survivor 96 (control): rtl/egress_select.sv:109: ...
           note: survivor 103 (control): rtl/user_fifo.sv:167: ...
           note: nothing fails under the pending row varberga_oam:mutants:all in signoff 1.6d: remove the row if its fault is mended

Each survivor of S8, and what decided it in M3:

.. list-table::
   :header-rows: 1

   * - Mutant
     - S8
     - M3 and S9
     - Own check
   * - 18
     - survived
     - survived
     - ``make test-mutant18``: outputs equal in 376,527 cycles over 96
       march starts, 66 after a march cut by a reset
   * - 21
     - survived
     - caught, ``test=store_forward``
     - ``make test-mutant21`` (unit), ``make test-mutant21-chip`` (chip
       bench fails with the mutation in ``atx`` and in ``frx``)
   * - 23
     - survived
     - survived
     - ``make test-mutant23``: read data differs in 14,334 cycles, in none
       of the 10,728 loads
   * - 24
     - survived
     - survived
     - ``make test-mutant24``: read data differs in 11,784 cycles, in none
       of the 9,398 loads
   * - 31
     - survived
     - survived
     - ``make test-mutant31``: 596 cells, every output equal; only pausing
       hand-offs, which the ingress never makes, differ
   * - 96 and 103 (control)
     - survived
     - survived
     - none; argued in the verification plan (Mutation score)

Every verdict of M3, from its ``mutants.csv`` (the run named is the one
that failed first; a hang counts as caught). S9 gave the same verdicts;
mutants 7, 30 and 93 were first failed there by another run.

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Mutants
   * - all
     - caught
     - 1 (``reset_together``); 2, 5, 22, 26, 27 (``reset_mid``); 3, 4, 7,
       9, 14, 30 (``vp_vc``); 11 (``idle``); 19 (``fibre_cut``); 21
       (``store_forward``)
   * - all
     - hung
     - 0, 8, 10, 12, 13, 16, 17, 20, 25, 28, 29 (``reset_mid``)
   * - all
     - proved equivalent and replaced
     - 6, 15
   * - all
     - survived
     - 18, 23, 24, 31
   * - control
     - caught
     - 92, 98, 101, 106 (``reset_mid``); 93, 109 (``oam_flows``); 94
       (``vp_vc``); 95, 108 (``backpressure``); 99, 100 (``commands``); 105
       (``fpm_order``)
   * - control
     - hung
     - 90, 91, 97, 102, 104, 107 (``reset_mid``)
   * - control
     - survived
     - 96, 103

Scores: 26 of 30 over all modules (86.7%, bar 85%) and 18 of 20 in control
logic (90%, bar 70%). Before M3, ``make test-mutant21-pairs`` ran the chip
bench's ``store_forward`` 64 times with the mutated lane at each pair of
``atx`` and of ``frx`` (4 builds at a time, 20 minutes), and each run
failed. The first error came between cycles 40,007 and 58,833, after the
part of the run that S8 knew (which ended at cycle 39,917).

Run S9, release 1.4
-------------------

``make signoff THREADS=8`` ran on a clean checkout of commit 455ae9a with
the locked limits beside it, in 121 minutes, while CI ran on the same
commit for its first 19 minutes and the kit's full DRC deck (run D2) ran
throughout. The RTL and the flow are those of S8, and the routed DEF came
out byte for byte the same (0e8e5c92...c8f7721c). The merged GDS has the
same size and differs from S8's only in the dates of its 403 library and
structure records: with those dates left out, both hash to e5da3118...e08bd.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 112 s
           note: the runs took 70 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 298 s
   PASS  electrical   37 of 37 items passed, 367 s
   PASS  slack        81 of 81 items passed, 415 s
   PASS  clocks       32 of 32 items passed, 777 s
   PASS  routing      6 of 6 items passed, 1334 s
   PASS  power        5 of 5 items passed, 2003 s
   PASS  gatesim      24 of 24 items passed, 2736 s
   PASS  drc          3 of 3 items passed, 2756 s
   PASS  ir           2 of 2 items passed, 2756 s
   PASS  mutants      2 of 2 items passed, 2982 s
           note: nothing fails under the pending row varberga_oam:mutants:all in signoff 1.6d: remove the row if its fault is mended
   PASS  lvs          23 of 23 items passed, 3798 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS varberga_oam: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other passing checks (size, structure, placement, antenna, crossings,
equiv, grid, parasitics, corners, exceptions, constrained, sdc, macros,
rtl, goals) are as in S8, and every figure of the record equals S8's. The
mutant check drew the mutants of M3 and gave the same verdicts (26 of 30,
18 of 20). The bench runs took 70 s by the command's count; on a quiet
machine, one build of the bench ran all twelve runs with the case files of
release 1.3 in 138.2 s and with those of release 1.4 in 140.8 s of
simulation (``store_forward`` 4.4 and 7.1 s, the design's assertions on).

Every project check of ``make signoff`` passed on the same layout, with the
figures of S8:

::

   CHECK-BIST PASS clean run done after 5695 cycles with mbist_fail 0, stuck bit caught in 10 of 10 macros
   CHECK-SKEW PASS worst spread 0.322 ns within 0.7 ns, 3 domains at 3 corners
   CHECK-UTILIZATION PASS utilization 52.19 % (band 50 to 54 %), every cell 92.91 %, core 1995.84 x 1995.84 um
   CHECK-IDLE-POWER PASS idle 2.758 mW full 22.721 mW ratio 12.14% limit 15% idle window 233280 cycles full window 122112 cycles corner sg13g2_stdcell_typ_1p20V_25C
   CHECK-DECAP PASS decap 1469450 um2 in 120383 cells is 82.8 % of the free row area 1775683 um2 (limit 60 %); rows 2690559 um2, other cells 914877 um2, fill 141418 um2
   CHECK-SPARES PASS 100 groups, 500 spare cells of 46806 logic instances (1.07 %, band 0.8 to 1.5 %), farthest cell 209.0 um from a group (limit 250 um), group spread 19.7 um
   CHECK-TOPMETAL2 PASS 0 runs under 5 um, 282 wide lines, closest run over 50 um at 5.000 um
   CHECK-ANTENNA-STRICT PASS 0 markers in build/flow/6_final.gds, deck build/flow/antenna_strict/antenna_strict.drc

with ``XPROP PASS``, ``SCAN PASS`` and every run of ``make bench-assert``
(12 of 12) and ``make bench-floor`` (12 of 12 at 58 bytes). The BIST run's
bench did not change, so the memory BIST figures stand. ``make handoff``
was not run again: the hand-off views, the spare map, the pad table and
the picture are S8's, made from the same layout.

Run RL1, release 1.4
--------------------

After S9 the mutant row left ``signoff/pending``, because its check had
passed and the command asked for the row to go (commit d68b398, which
changes only that file). ``signoff run signoff/varberga_oam.toml --release
-j 8`` with its own ``--out`` then ran on the same checkout, updated to
that commit, with S9's build (67 minutes, with run D2 on the machine):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 65 s
           note: the runs took 65 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 2468 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 2730 s
   PASS  mutants      2 of 2 items passed, 2969 s
   PASS  lvs          23 of 23 items passed, 4026 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS varberga_oam: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``report.json`` gives the verdict PASS with ``release`` true and no
check left out. Every check passed as in S9. The project's own rows in
``signoff/pending`` have keys without a colon, and the command read them
without a complaint.

Run D2, the kit's full deck on L15
----------------------------------

The kit's DRC script ran on S8's GDS of L15, which equals S9's but for its
dates, as on L14: ``run_drc.py --mp=4 --no_density``, with the niceness
raised, in 4 hours 18 minutes while S9, CI and RL1 shared the machine. Its
log ends with ``Number of DRC errors for maximum rule set: 12101``, and the
merged report holds three rules, each with the same count and the same
marker places as on L14 (run on S5's GDS, above):

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
   * - ``metal1_pin_Offgrid``
     - 7,516
   * - ``Pad.kR`` (recommended)
     - 12,096
   * - ``M2.c1``
     - 5

``Pad.kR`` stays open at the bond pads. The other two lie inside the kit's
own SRAM macros and pads.

Release 1.5
-----------

Release 1.5 draws the project's own bond pad in the GDS merge (``gds.rst``,
Release 1.5). Nothing before the merge changed, and no recorded figure
depends on the bond pads, so ``runs/signoff.csv`` was not renewed.

Run S10, release 1.5
~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` ran on a clean checkout of commit 6785496 with
the locked files beside it, in 108 minutes, while the kit's full deck (run
D3) ran throughout. The routed DEF came out byte for byte L15's
(0e8e5c92...c8f7721c). The merged GDS equals G4's but for the dates of its
403 library and structure records: with those left out, both hash to
5ef59a86...3da7b9.

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        17 of 17 items passed, 439 s
           note: the runs took 66 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 207 s
   PASS  electrical   37 of 37 items passed, 568 s
   PASS  slack        81 of 81 items passed, 584 s
   PASS  power        5 of 5 items passed, 1528 s
   PASS  clocks       32 of 32 items passed, 1535 s
   PASS  ir           2 of 2 items passed, 2058 s
   PASS  routing      6 of 6 items passed, 2138 s
   PASS  drc          3 of 3 items passed, 2578 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 2676 s
   PASS  mutants      2 of 2 items passed, 2907 s
   PASS  lvs          23 of 23 items passed, 3507 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS varberga_oam: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check now holds three items, since the locked files include the
bench and its cases. The other passing checks are as in S9, every figure
of the record equals S9's, and the mutant check gave S9's verdicts (26 of
30, 18 of 20, survivors 18, 23, 24, 31, 96 and 103). DRC and LVS pass on
the GDS with the new bond pads.

Every project check of ``make signoff`` passed on the same layout, with the
figures of S9:

::

   CHECK-BIST PASS clean run done after 5695 cycles with mbist_fail 0, stuck bit caught in 10 of 10 macros
   CHECK-SKEW PASS worst spread 0.322 ns within 0.7 ns, 3 domains at 3 corners
   CHECK-UTILIZATION PASS utilization 52.19 % (band 50 to 54 %), every cell 92.91 %, core 1995.84 x 1995.84 um
   CHECK-IDLE-POWER PASS idle 2.758 mW full 22.721 mW ratio 12.14% limit 15% idle window 233280 cycles full window 122112 cycles corner sg13g2_stdcell_typ_1p20V_25C
   CHECK-DECAP PASS decap 1469450 um2 in 120383 cells is 82.8 % of the free row area 1775683 um2 (limit 60 %); rows 2690559 um2, other cells 914877 um2, fill 141418 um2
   CHECK-SPARES PASS 100 groups, 500 spare cells of 46806 logic instances (1.07 %, band 0.8 to 1.5 %), farthest cell 209.0 um from a group (limit 250 um), group spread 19.7 um
   CHECK-TOPMETAL2 PASS 0 runs under 5 um, 282 wide lines, closest run over 50 um at 5.000 um
   CHECK-ANTENNA-STRICT PASS 0 markers in build/flow/6_final.gds, deck build/flow/antenna_strict/antenna_strict.drc

with ``XPROP PASS``, ``SCAN PASS`` and every run of ``make bench-assert``
(12 of 12) and ``make bench-floor`` (12 of 12 at 58 bytes). The strict
antenna deck reads the new bond pads and finds nothing. ``make handoff`` then
wrote the views from S10's build in 25 s, and the pad table check passed.
Its ``layout.sha256`` gives the routed DEF as 0e8e5c92...c8f7721c and the
merged GDS as 6633025d...5bc06ccbc3. The picture (``final.png``) is S10's.
The spare map is unchanged, since it comes from the routed database.

Run X3 (``make check-gds-xor``) compared S9's GDS with S10's and passed with
the table of X1 (``gds.rst``): only Passiv and the cuts Via2 to TopVia2
differ, every difference inside the 84 bond-pad boxes.

Run RL2, release 1.5
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/varberga_oam.toml --release -j 8`` with its own
``--out`` then ran on the same checkout and build as S10, with the
``drc-pad-kr`` row still in ``signoff/pending`` (46 minutes, with run D3 on
the machine):

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        17 of 17 items passed, 88 s
           note: the runs took 72 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 2530 s
   PASS  lvs          23 of 23 items passed, 2660 s
   PASS  drc          3 of 3 items passed, 2730 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 2772 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS varberga_oam: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``report.json`` gives the verdict PASS with ``release`` true and no
check left out. Every check passed as in S10.

Run D3, the kit's full deck on release 1.5's GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's DRC script ran as in D2 (``run_drc.py --mp=4 --no_density``,
extra rules included, niceness raised) on G4's GDS, which equals S10's but
for its dates, in 4 hours 18 minutes while S10, RL2 and CI shared the
machine. Its log ends with:

::

   Number of DRC errors for maximum rule set: 5
   Violated rules are : {'metal1_pin_Offgrid', 'M2.c1'}

.. list-table::
   :header-rows: 1

   * - Rule
     - D2 (release 1.4)
     - D3 (release 1.5)
   * - ``Pad.kR`` (recommended)
     - 12,096
     - 0
   * - ``metal1_pin_Offgrid``
     - 7,516
     - 7,516
   * - ``M2.c1``
     - 5
     - 5

The merged reports of D2 and D3 were compared marker by marker: the only
difference is the 12,096 ``Pad.kR`` markers, which D3 does not have. D3
has no marker of a rule that D2 did not have, and no Pad rule (``Pad.a1``, ``Pad.aR``,
``Pad.bR``, ``Pad.d``, ``Pad.dR``, ``Pad.d1R``, ``Pad.fR``, ``Pad.gR``,
``Pad.jR``) fires. The markers of ``metal1_pin_Offgrid`` and ``M2.c1`` lie
at D2's places, inside the kit's own SRAM macros and pads, which the
sign-off DRC takes as black boxes. With this result the ``drc-pad-kr`` row
left ``signoff/pending``.
