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
both corners (293 hold buffers), as in the clock tree stage. From L8 on a
second hold repair follows with the scan modes loaded as well (see below).
The design is legalized and routed again, and antennas are repaired with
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

Scan-mode port paths (run L8)
-----------------------------

In L7 the shift and capture modes missed setup and hold at the slow corner
on extracted wires, and hold at all three corners. Every miss was on a port
path. The tester drives and strobes every pin against ``clk`` at the pad,
and the registers see ``clk`` 2.4 to 3.3 ns later, behind the pad and the
tree.

Hold missed at 23 endpoints: the receive data, ``soc`` and ``valid`` pins
into the rising-edge capture registers, which run from ``clk`` in test
mode, and ``ftx_ready``, ``arx_ready`` and ``mbist_start`` into the first
stage of their synchronizers. A tester input that may change 0 ns after the edge
reaches these registers about 0.35 ns after the pad. Removal missed in the
same way from ``rst_n`` into the core reset synchronizer and a few MBIST
control registers (5 endpoints at the slow corner, 35 at the fast one).
The repairs of the tree and global-route stages saw only the functional
constraints, so they never padded these paths.

Both stages now repair hold a second time, after the functional repair, with
the functional, shift and capture constraints loaded at the slow and the
fast corner. That repair keeps 0.5 ns of setup slack, because the delay goes
in front of the receive capture registers, whose functional setup it
shortens. It added 150 hold buffers after the tree and 115 after global
route. The constraints are unchanged. Tried on the tree of L7 with
placement estimates, the same repair without a setup margin left 0.24 ns of
functional receive setup, and with a margin of 0.8 ns it stopped 0.02 ns
short of the hold margin.

Setup still misses on all 20 transmit data pins (``ftx`` and ``arx``), in
both scan modes and only at the slow corner. Each pin is the xor of a
rising-edge and a falling-edge launch register, and in test mode the
falling-edge one launches at 20 ns against a strobe at 30 ns, so the path
has half a cycle less the tester's 10 ns:

::

   Startpoint: core.arx_egress.fall_launch[0]$_DFFE_NN0P_ (clk')
   Endpoint: arx_data[0] (output port clocked by clk)
     20.0000   clock clk' (rise edge)
     21.1492 v pad_clk/p2c (sg13g2_IOPadIn)
     23.3033 ^ core.arx_egress.fall_launch[0]$_DFFE_NN0P_/CLK
     26.9171 ^ rebuffer5016_delay7974/X (sg13g2_dlygate4sd3_1)
     31.4354 ^ arx_data[0] (out)
     -0.6890   inter-clock uncertainty
    -10.0000   output external delay
     -2.1244   slack (VIOLATED)

The path takes 11.44 ns against 9.31 ns: 3.30 ns of clock to the register
(0.90 ns of it in the clock pad's falling edge), 0.57 ns of register and
xor, 3.05 ns in the five delay cells that centre the functional transmit
window, and 4.52 ns in the pad buffer and the pad into 10 pF. The delay
cells stay, because with them the functional transmit hold keeps only
0.38 ns at the fast corner. Hanging the transmit clusters near the root
would save about 1.5 ns by the tree's own delays, which is not enough, and
would take the same time from the functional paths into the launch
registers. It was not tried. The test budget and the clock-pad reference
are taken as given, so the miss is left open. It needs either a change in test
mode that keeps the falling-edge launch off these pins (for example the
falling-edge launch registers clocked on the rising edge when ``test_mode``
is 1) or a tester strobe for these pins later in the cycle.

.. list-table::
   :header-rows: 1

   * - Sign-off figure (extracted)
     - L7
     - L8
   * - shift and capture setup, slow (ns)
     - -2.101
     - -2.124
   * - shift and capture setup, typical / fast (ns)
     - 2.148 / 4.354
     - 2.127 / 4.337
   * - shift and capture hold, slow / typical / fast (ns)
     - -2.313 / -1.482 / -1.009
     - 0.240 / 0.149 / 0.079
   * - shift and capture removal, slow / typical / fast (ns)
     - -1.234 / -0.845 / -0.621
     - 1.556 / 0.888 / 0.546
   * - shift and capture recovery, slow (ns)
     - 6.929
     - 3.672
   * - functional setup and recovery, slow / typical / fast (ns)
     - 1.035 / 2.038 / 2.565
     - 0.625 / 1.944 / 2.511
   * - functional hold, slow / typical / fast (ns)
     - 0.156 / 0.091 / 0.053
     - 0.240 / 0.149 / 0.079
   * - functional receive setup, slow (ns)
     - 4.22
     - 0.87
   * - endpoints that miss, shift and capture, slow
     - 20 setup, 23 hold, 5 removal
     - 20 setup

The functional and MBIST modes still meet setup and hold at every corner.
The functional receive setup at the slow corner fell by the delay in front
of the capture registers, and the worst functional setup at the slow corner
moved to ``core.mbist_control.mbist[14]`` into the ``tx`` send gate. The
clocks and electrical checks passed on L8, as on L7. Sign-off of L8 was run
for slack, clocks and electrical limits only.

Scan-mode port budgets (L8, constraints of commit 5c2e9fe)
----------------------------------------------------------

The constraints then gave every functional pin a tester budget in shift
mode as well, while the plan's mode table times only the chains and the scan
pins in shift, and the locked budget names only ``scan_in`` and
``scan_out``. Shift now constrains the scan pins against ``clk`` and bounds
the held functional pins by one shift period, like the asynchronous pins of
the functional mode. In capture the tester strobes the 20 transmit data
pins 5 ns before the rising edge (at 35 ns), because they settle up to
11.44 ns after the falling edge. The design did not change. Sign-off on the
routed DEF of L8 (``--only slack,sdc,constrained,exceptions``):

::

   PASS  slack        81 of 81 items passed, 175 s
   PASS  exceptions   3 of 3 items passed, 277 s
   PASS  constrained  33 of 33 items passed, 278 s
   PASS  sdc          40 of 40 items passed, 278 s
   figures: period_ns=8.573 setup_slack_ns=0.62525 hold_slack_ns=0.079247

Not checked
-----------

No GDS was written, so the kit's DRC and LVS decks and the strict antenna
deck have not run. The macros' LEFs carry no antenna values, so no diode
stands beside the macro pins yet, and the router's antenna check cannot see
those nets. Timing after detailed routing comes only from the sign-off runs.
The flow's own timing stops at global route, because the extraction refuses
the port nets, which meet their pads through overlapping pins with no wire.
Metal fill, IR drop and power are not run. The routed netlist of L8 has not
been checked for equivalence, and its routing, placement and antenna checks
were not run in sign-off. The routed layouts of L7 and L8 have not been
simulated.
