Clock tree
==========

The clock tree is built on the placement of run P11, with the RTL of commit
023bba3 and the flow of commit 4a8f9a5. ``make flow-cts`` writes
``build/flow/3_cts`` (database, DEF and netlist) and its reports to
``build/flow/reports/``: ``cts_summary_CORNER.txt`` for every mode,
``cts_MODE_CORNER.rpt`` with the worst paths, ``cts_ftx_CORNER.rpt`` and
``cts_arx_CORNER.rpt`` for the transmit ports, ``cts_clock_CLOCK_MODE_CORNER.rpt``
and ``cts_nominal_CLOCK_MODE_CORNER.rpt`` for latency and skew, and
``cts_transmit_leaves.txt``. The figures below are from run L7 in the run
table, the last one.

Tree
----

The core clock reaches 8,515 register and macro clock pins through 284
clock gates. The ``rx`` and ``tx`` direction gates sit right after the root
in the netlist, and the bank-engine and lane gates below them, so the tree
is built through the gates with their branches balanced against the
ungated ones. No gate is copied. Every net of the tree drives at most eight
pins, the fanout limit of the IHP Liberty. The tree has 2,124 buffers in 11
to 15 levels and 226 mm of wire. The falling-edge registers are rising-edge cells behind one
inverter of the tree, which carries a subtree of its own.

The receive clocks each reach their clock mux through one buffer (218 um of
wire for ``frx_clk``, 131 um for ``atx_clk``). Below the mux, the port
domain holds 744 registers for ``frx`` and 745 for ``atx``, capture and
staging together. The staging registers are placed over 650 x 600 um of the
receive band and 1,060 x 740 um of the transmit band, so the port trees are
not short. Their latency is 1.4 to 1.9 ns at the slow corner, of which
0.56 ns is the way from the pad to the mux. Receive timing meets with it.

Transmit leaves
---------------

The forwarded clocks are timed on the assumption that a port's toggle and
launch registers are clocked together. Each port has 22 of them (ten launch
registers and one toggle register on each edge), more than one leaf may
drive, so after the tree is built each port's 22 registers are taken off the
leaves that the builder gave them and hung under a cluster of their own: a
root buffer, then a buffer for the rising-edge registers and an inverter for
the falling-edge ones, then two leaves on each side. The cluster hangs from
the net above the rising registers' old leaf, up to two buffers higher where
that net has room, so that its three extra levels cost about one level of
latency. Emptied leaves are removed.

::

   ftx: 22 registers from 7 leaves onto 4 under ftx_launch_clock_root, fed from clknet_leaf_12__00544_ (fanout 4), 2 emptied tree buffers removed
   arx: 22 registers from 10 leaves onto 4 under arx_launch_clock_root, fed from clknet_leaf_37__00544_ (fanout 8), 4 emptied tree buffers removed

The first version (run L1) hung all 22 registers under the leaf that held most
of them, which lay behind the tree's inverter, so every rising-edge launch
register was clocked on the falling edge. The forwarded-clock latency then
found no path from a rising core edge to its pad, and the path reports
showed ``rise_launch`` registers clocked by ``clk'``. The cluster is now split
by edge, the edge taken from the register's name, and the step stops when a
port does not have 22 registers, 11 of them rising, or when the rising
registers' leaf is not driven by a buffer. It was seen to stop on the placed
database, where the leaf is the clock pad, and on a port name with no
registers. The routed netlist was proved equal to the synthesized one.

Timing on the built tree
------------------------

After the tree the constraints are read again with ``::clock_tree_built``
set, and the core and receive clocks are propagated. The forwarded clocks
are not. Propagated, they got the tree's latency on some edges only, and no
early latency at all on the falling edge, which read a hold slack of 10.68 ns
at ``ftx_data[5]``:

::

   17.15   17.15   clock ftx_clk (fall edge)
    0.00   17.15   clock network delay (propagated)
   ...
           10.68   slack (MET)

They are therefore kept ideal, and their source latency is measured as on
the placement, now from the core clock's pad through the tree, the toggle
registers and the transmit pad.

Setup and then hold are repaired with both corners loaded, hold with a
margin of 0.1 ns because the macros' hold times need it. In that session
the measured forwarded-clock latency mixes the corners and showed setup and
hold misses of 3.7 and 4.8 ns that neither corner has, so repair leaves the
transmit ports out, and the reports time them one corner at a time. The
worst hold before repair was -0.27 ns over both corners, against -0.55 ns
at the macro inputs on the placement. Repair added 675 hold buffers.

Skew
----

Skew is the spread of the tree's latency over the registers and macros of
one domain on their active edge, with the 5% derates taken off so that it
shows the tree and not the derate. The rising-edge sinks of ``clk`` (the
macros among them) and its falling-edge registers are counted apart,
because each is measured from its own source edge.

.. list-table::
   :header-rows: 1

   * - Domain
     - Corner
     - Latency (ns)
     - Skew (ns)
   * - ``clk``, rising edge
     - slow
     - 2.42 to 2.98
     - 0.56
   * - ``clk``, falling edge
     - slow
     - 3.25 to 3.45
     - 0.20
   * - ``frx_clk``
     - slow
     - 1.47 to 1.81
     - 0.35
   * - ``atx_clk``
     - slow
     - 1.55 to 1.88
     - 0.33
   * - ``clk``, rising edge
     - fast
     - 1.16 to 1.53
     - 0.37
   * - ``clk``, falling edge
     - fast
     - 1.55 to 1.65
     - 0.10
   * - ``frx_clk``
     - fast
     - 0.62 to 0.77
     - 0.14
   * - ``atx_clk``
     - fast
     - 0.66 to 0.81
     - 0.15

Every domain is within 0.7 ns. In the scan modes the port domains run from
``clk`` through their muxes and stay within the core's spread (2.42 to 2.99
ns at the slow corner). The falling-edge registers see their edge about 0.6
ns later than the rising-edge ones see theirs, which the half-cycle paths
carry. It comes from the clock pad, whose falling output takes about 0.9 ns
at the slow corner against 0.25 ns for its rising one. The builder was given
no skew limit, because the limits that it takes are not among the open
tool's options. With limits of 0.3 ns on all skew and 0.2 ns on skew on
purpose (run L6) its own figure fell from 892 to 688 ps, worst setup at this
stage fell from 0.61 to 0.28 ns, and the nominal rising-edge skew fell from
0.56 to 0.36 ns.

Skew in the final tree (run L9)
-------------------------------

``make check-skew`` measures clock arrival on the routed layout of L9 with
wires extracted from it, in the functional mode, derates off, each sink from
the edge it is active on, and with both edges of a domain together. The
older figures above counted the edges apart. Counted together, L8 missed:
``clk`` spread 0.904 ns at the slow corner, ``frx_clk`` 0.743 and
``atx_clk`` 0.744.

The clock pads switch their falling output about 0.6 ns later than their
rising one at the slow corner (1.09 against 0.47 ns for ``clk``), so every
falling-edge sink arrives late. Measured from the pad, the tree itself was
balanced. On ``clk`` the only falling-edge sinks are the 22 registers of the
transmit clusters, and on the receive clocks the falling-edge capture
registers and lockup latches. A rebuild also showed the builder spending
skew on data paths, with the rising edge of ``clk`` alone 0.78 ns apart.

Three changes followed. Each transmit cluster climbs the tree until the mean
of its rising and falling latency equals the latency that the tree first gave
its rising registers. The inverters ahead of the 20 falling-edge receive
registers and latches hang one buffer higher, or two where the first net is
full (``cts_falling_capture.txt``). The builder gets skew limits of 0.2 ns
and 0.1 ns on purpose. On trial trees from one placement, the cluster change
alone gave 0.859 ns on ``clk``, the limits alone 0.628, and all three 0.612.

.. list-table::
   :header-rows: 1

   * - Domain
     - Slow: latency, spread (ns)
     - Typical spread (ns)
     - Fast spread (ns)
   * - ``clk`` (7,108 sinks)
     - 2.445 to 3.057, 0.612 (rising 0.570, falling 0.032)
     - 0.388
     - 0.272
   * - ``frx_clk`` (697 sinks)
     - 1.697 to 2.317, 0.620 (rising 0.204, falling 0.034)
     - 0.401
     - 0.260
   * - ``atx_clk`` (697 sinks)
     - 1.636 to 2.249, 0.613 (rising 0.197, falling 0.206)
     - 0.396
     - 0.260

Every domain is within 0.7 ns at every corner, with about 0.08 ns to spare
at the slow corner. The transmit ports still meet (``ftx`` setup 0.62 ns,
hold 0.85 ns at the slow corner and 0.24 ns at the fast one, after global
route). In the scan modes the receive capture registers join ``clk`` through
the clock muxes, and that combined domain is not within 0.7 ns: the sign-off
command gives 0.889 ns in capture on the same tree, from ``arx``
``rise_launch[7]`` at 2.508 ns to ``atx`` ``fall_data[1]`` at 3.397 ns. The
check times the functional mode only. It uses late arrivals, counts the
lockup latches as falling-edge sinks, and leaves out the 1,372 pins that
``clk`` reaches only through a deselected mux input. The platform's
extraction rules have one model, so the same wiring serves all three
corners. The check was seen to fail on a missing layout, on a layout whose
extraction fails, on a missing corner, and on L8 itself.

Results
-------

Wires are estimated from the placement.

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
     - 0.606
     - 0
     - 0.128
     - 0
   * - func
     - fast
     - 2.087
     - 0
     - 0.086
     - 0
   * - mbist
     - slow
     - 0.606
     - 0
     - 0.128
     - 0
   * - mbist
     - fast
     - 2.087
     - 0
     - 0.086
     - 0
   * - shift
     - slow
     - -2.524
     - -43.09
     - -2.529
     - -56.13
   * - shift
     - fast
     - 3.962
     - 0
     - -1.258
     - -32.59
   * - capture
     - slow
     - -2.524
     - -43.09
     - -2.529
     - -56.13
   * - capture
     - fast
     - 3.962
     - 0
     - -1.258
     - -32.59

.. list-table::
   :header-rows: 1

   * - Port
     - Corner
     - Setup (ns)
     - Worst setup pin
     - Hold (ns)
     - Worst hold pin
   * - ``ftx``
     - slow
     - 0.789
     - ``ftx_data[1]``
     - 0.791
     - ``ftx_soc``
   * - ``ftx``
     - fast
     - 2.792
     - ``ftx_data[1]``
     - 0.186
     - ``ftx_data[2]``
   * - ``arx``
     - slow
     - 0.775
     - ``arx_data[2]``
     - 0.784
     - ``arx_data[3]``
   * - ``arx``
     - fast
     - 2.735
     - ``arx_data[0]``
     - 0.200
     - ``arx_data[3]``

The functional and MBIST modes meet at both corners. Against the placement
(P11), setup at the slow corner went from 0.381 to 0.606 ns and hold from
-0.554 / -0.228 to 0.128 / 0.086 ns at the slow and fast corner. The
transmit ports lost margin on the tree: at the slow corner ``ftx`` went from
1.19 / 1.73 to 0.79 / 0.79 ns of setup and hold, and at the fast corner its
hold from 0.61 to 0.19 ns. The window is still centred at the slow corner,
but the fast corner now leaves little to the routed wires.

Scan modes
----------

Every miss in the shift and capture modes is on a port path: tester inputs
into the receive capture registers and the reset synchronizer, and the
transmit data outputs. The tester's budgets count from the clock's pad, so
after the tree each such path loses the whole latency of 2.4 to 3 ns. The
worst output, launched on the falling edge, against a strobe at the pad:

::

   Endpoint: arx_data[0] (output port clocked by clk)
     20.00   20.00   clock clk' (rise edge)
          31.83   data arrival time
     40.00   40.00   clock clk (rise edge)
      0.00   40.00   clock network delay (propagated)
    -10.00   29.31   output external delay
             -2.52   slack (VIOLATED)

A scratch copy of the constraints in which the test modes' port delays
count from the registers' mean clock arrival (``at_mean_arrival clk``, from
the sign-off command's SDC procedures) closed both modes on the routed
layout of run L6, on extracted wires, but for one hold end at the fast
corner:

::

   shift    slow  setup   0.427 tns     0.000   hold   0.108 tns     0.000
   capture  slow  setup   0.379 tns     0.000   hold   0.060 tns     0.000
   shift    fast  setup   5.426 tns     0.000   hold  -0.014 tns    -0.041
   capture  fast  setup   5.444 tns     0.000   hold   0.004 tns     0.000

That change was not made: the locked limits give the scan pins' budgets
against the pin, and the mean-arrival reference does not go with a budget
against the pin. Run L8 (``routing.rst``, Scan-mode port paths) repairs the
hold misses in the flow instead, and leaves the setup of the transmit pins
in the scan modes open.

Not checked
-----------

All figures rest on estimated wires. The forwarded clocks' latency is
measured with one corner loaded in the reports, but repair saw both corners
at once and left the transmit ports to the balance set at placement. The
receive trees are longer than the plan's. The builder's skew limit is not
used.

Revised design: root gates and the scan-mode spread
---------------------------------------------------

Run C1 (on L9's placement) hung each receive clock mux's test input where
the scan-mode spread of core and port sinks is least. The builder had given
that input a branch of its own, timed like a register, so in scan capture
the port domain's tree came on top of the core's latency. The sign-off
command's skew figure over every mode fell from 0.845 to 0.628 ns (routed,
slow corner), with functional setup at 0.512 ns.

The revised RTL has three root gates. In L10a the flow lifted each gate
onto the root net and copied the buffers that it passed below it. The core's
registers then spread 1.01 ns on placement wires at the clock tree stage,
against 0.81 ns with the gates left where the builder hung them (both with
the old falling-edge step). The lift was dropped. The builder balances the
gated branches against the ungated ones with the time behind each gate
counted, and hangs the root gates 3 to 9 tree cells below the pad.

The receive ports' falling-edge registers were 0.5 to 1.1 ns later than the
rest of their domain (frx 1.98 to 3.07 ns, midway latency at the tree
stage), because rehanging them by hand found full nets. They are now asked
for 0.5 ns less latency, which the builder makes as skew once it may pick
its own cell sizes (with four buffer sizes it missed by 0.49 ns). The
transmit clusters are hung where the mean of their two edges meets the core's
mean latency, instead of the leaf's. Latency at the tree stage, midway
between early and late, slow corner (ns):

.. list-table::
   :header-rows: 1

   * - Sinks
     - L10a, gates lifted
     - no lift
     - no lift, falling edge as skew
     - and clusters centred
   * - ``clk``, behind ``rx``, ``tx``, ``cfg``
     - not split
     - 3.87 to 4.12
     - 4.11 to 4.26
     - 3.77 to 3.92
   * - ``clk``, ungated
     - not split
     - 3.82 to 4.33
     - 3.87 to 4.57
     - 3.61 to 4.20
   * - ``frx_clk``
     - 1.83 to 2.76 (report)
     - 1.98 to 3.07
     - 2.44 to 3.08
     - 2.40 to 2.99
   * - ``atx_clk``
     - 1.66 to 2.26 (report)
     - 1.92 to 2.66
     - 2.57 to 2.75
     - 2.57 to 2.70

On the routed layout L10 ``make check-skew`` gives, both edges together:

::

   domain   corner   both   rise   fall  sinks   latency (ns)
   clk      slow    0.559  0.393  0.126   6897   3.504 to 4.063
   frx_clk  slow    0.238  0.238  0.083    755   2.117 to 2.356
   atx_clk  slow    0.162  0.162  0.085    755   2.349 to 2.511
   CHECK-SKEW PASS worst spread 0.559 ns within 0.7 ns, 3 domains at 3 corners

and the sign-off command (``--only slack,clocks,electrical``) passes all
three checks with a skew figure of 0.552 ns over every mode, port skew 0.387
ns, setup slack 0.498 ns and hold slack 0.022 ns.

Run L10b kept an ``frx`` region beside the pads. Its sign-off timing missed
setup by 0.595 ns (``tx.sequencer.state`` to the ``tx.ctx`` macro's
``A_MEN``), and nine ``rx.pm0`` read-data pins drove 77 fF against 64,
because the region took the rows under the macro's pin edge. L10 drops the
region.
