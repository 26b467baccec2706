Routing
=======

The chip is routed from the clock tree of run L7 (see the clock tree record)
in two stages. ``make flow-groute`` writes ``build/flow/4_groute`` and the
timing of every mode at both corners on global-route wires
(``groute_summary_CORNER.txt`` and the path reports beside it in
``build/flow/reports/``), and ``make flow-droute`` writes
``build/flow/5_droute`` with ``droute_checks.txt`` and ``droute_drc.rpt``.
Each stage fails when its check fails: global routing on any overflow in its
last congestion report, detailed routing on any router violation or antenna
violation. Both checks were seen to fail, the first on the logs of runs L2
and L4 (overflow 15 and 1) and on an empty file, the second on a check file
with four router violations and on one without the router's count.

Global route
------------

Signals and clocks are routed on Metal2 to Metal5, as in placement. Metal1
carries the rails and the cells' pins and is used only to reach them, and
TopMetal1 and TopMetal2 carry the supply grid. The track pitches are 0.48 um
on Metal2 and Metal4 and 0.42 um on Metal3 and Metal5.

After a first route the wires are estimated from it, ports and limits are
repaired (396 buffers), then setup, then hold with a margin of 0.1 ns at
both corners (293 hold buffers), as in the clock tree stage. The design is
legalized and routed again, and antennas are repaired with
``sg13g2_antennanp`` diodes at a ratio margin of 30%. In L7 that placed one
diode, and the check after it found no violation on the global routes.

Congestion
~~~~~~~~~~

The capacity that the router may fill is cut on each layer. The cuts that
shorten detailed routing on large IHP blocks (0.65 on Metal2, 0.5 on Metal3
and 0.15 above) overflowed here, always in the same place, the east end of
the spine at (2203, 1195) to (2232, 1224) um. The clock root, the lane gates
of the ``atx`` staging and traffic between the two directions meet there,
and the vertical tracks run out. The cuts were lowered until the last route
had no overflow:

.. list-table::
   :header-rows: 1

   * - Run
     - Metal2 / Metal3 / Metal4 and Metal5
     - Overflow, first / last route (tracks)
   * - L1
     - 0.65 / 0.5 / 0.15
     - 40 / 24
   * - L2
     - 0.5 / 0.4 / 0.15
     - 21 / 15
   * - L3, earlier tries
     - 0.4 / 0.3 / 0.1 and 0.35 / 0.3 / 0.05
     - 0 / 3 and 0 / 1
   * - L3
     - 0.3 / 0.25 / 0.05
     - 0 / 0
   * - L4
     - 0.3 / 0.25 / 0.05
     - 0 / 1
   * - L5, L6
     - 0.25 / 0.2 / 0.05
     - 0 / 0
   * - L7, before
     - 0.25 / 0.2 / 0.05
     - 0 / 1
   * - L7
     - 0.2 / 0.15 / 0.05
     - 1 / 0

More rounds of rip-up (100 in place of the default) left L2's overflow as it
was. Padding the clock buffers by two sites on each side made L7's worse
(2 tracks), and was dropped. The last route of L7 has no overflow on any
layer and fills 9.3 to 10.7% of each layer's capacity, but the spot at the
spine's east end is loaded to about 111% of what detailed routing is taken
to manage. Detailed routing closed it without a violation in every run, yet
the cure belongs in the placement, with room kept free at the spine's east
end.

Timing on global-route wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - func
     - slow
     - 0.761
     - 0
     - 0.150
     - 0
   * - func
     - fast
     - 2.465
     - 0
     - 0.047
     - 0
   * - mbist
     - slow
     - 0.761
     - 0
     - 0.150
     - 0
   * - mbist
     - fast
     - 2.465
     - 0
     - 0.047
     - 0
   * - shift
     - slow
     - -2.186
     - -36.15
     - -2.336
     - -49.98
   * - shift
     - fast
     - 4.239
     - 0
     - -1.094
     - -24.77
   * - capture
     - slow
     - -2.186
     - -36.15
     - -2.336
     - -49.98
   * - capture
     - fast
     - 4.239
     - 0
     - -1.094
     - -24.77

The transmit ports keep 0.83 / 0.82 ns (``ftx``) and 0.76 / 0.81 ns
(``arx``) of setup and hold at the slow corner, and 0.22 ns of hold at the
fast corner. The scan modes miss only on port paths, whose budgets still
count from the clock's pad (see the clock tree record).

Detailed route
--------------

Decap cells (``sg13g2_decap_8`` and ``_4``) and fillers go into every gap of
the rows before routing. Decap placed after routing breaks the Metal1
spacing rule M1.b against the wires, and these cells are clean when the
router sees them. The router then runs on Metal2 to Metal5.

::

   antenna violations 0
   router violations 0
   detailed route: clean

In L7 the router started from 317 violations and had none left after its
sixth pass. On the detailed wires it found 123 nets over the antenna ratio,
moved part of each to a higher layer (153 layer changes) and added one more
diode, after which the antenna check is clean. L7 has 3,644 mm of signal
wire and 362,412 vias, none on TopMetal1 or TopMetal2. The routed netlist of L7 was proved
equal to the synthesized one, with the scan enable held at 0 and the chain
tails left out.

Sign-off on the routed layout
-----------------------------

The sign-off checks of placement, routing, antennas, clocks, electrical
limits and slack were run on the routed DEF of run L7, on extracted wires,
from a scratch copy of the sign-off configuration that names that DEF.
Routing, placement, antennas, clocks and electrical limits passed, with no
violation in the fresh router check. Slack passed in the functional and
MBIST modes at all three corners, and failed in the scan modes on the port
paths named above. The run on L6 gave the same verdicts.

.. list-table::
   :header-rows: 1

   * - Figure (run L7, sign-off)
     - slow
     - typical
     - fast
   * - functional setup slack (ns)
     - 1.035
     - 2.038
     - 2.565
   * - functional hold slack (ns)
     - 0.156
     - 0.091
     - 0.053
   * - shift setup slack (ns)
     - -2.101
     - 2.148
     - 4.354
   * - shift hold slack (ns)
     - -2.313
     - -1.482
     - -1.009

Sign-off also gave a clock skew of 0.74 ns (its own figure, over both edges
and every path), a port skew of 0.61 ns, a clock slew of 68 ps at the
typical corner and 3,644 mm of signal wire.

Not checked
-----------

No GDS was written, so the kit's DRC and LVS decks and the strict antenna
deck have not run. The macros' LEFs carry no antenna values, so no diode
stands beside the macro pins yet, and the router's antenna check cannot see
those nets. Timing after detailed routing comes only from the sign-off runs.
The flow's own timing stops at global route, because the extraction refuses
the port nets, which meet their pads through overlapping pins with no wire.
Metal fill, IR drop and power are not run. The routed layout of L7 has not
been simulated.
