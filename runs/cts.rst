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

Release 1.3: the tree read and rebuilt for power
------------------------------------------------

The clock network of layout L14 drew 14.508 mW of the 27.683 mW of
standard-cell power at full load and 2.444 of the 3.623 mW while idle
(``power.rst``). Run A1 read its trees: ``checks/clock_report.tcl``, now
``make report-clock-tree``, on the routed database of run S7 with S7's
extracted wires (slow corner, no derates) and S7's per-cell power reports of
``make check-idle-power`` (typical corner). Each cell of the network gets its
level below the pad, its fanout, wire and capacitance, the arrival of the
rising source edge at its output, and its power in both windows.

Tree of L14
~~~~~~~~~~~

``clk`` reached its sinks through 2,607 cells (2,395 buffers, 191 clock
gates, 18 inverters, 2 delay cells) in 23 levels, with 249.8 mm of wire and
69.5 pF. Levels, from the report of A1 (the cell sizes of each level are in
the report):

::

   level cells fanout  sinks    wire um    cap pF      arrival ns  load mW  idle mW
       0     1   1.00      0     1072.8     0.104  0.469 to 0.469    0.024    0.024
       1     1   1.00      0      602.4     0.083  0.699 to 0.699    0.031    0.031
       2     1   1.00      0      643.6     0.106  0.846 to 0.846    0.035    0.035
       3     1   2.00      0       36.2     0.027  0.984 to 0.984    0.021    0.021
       4     2   1.50      0       87.7     0.052  1.085 to 1.187    0.029    0.024
       5     3   1.33      0     1189.6     0.222  1.196 to 1.360    0.075    0.030
       6     4   2.00      0     2555.1     0.383  1.316 to 1.568    0.119    0.036
       7     8   1.25      0     1576.3     0.310  1.433 to 1.763    0.117    0.057
       8    10   1.40      0     1384.0     0.329  1.581 to 1.945    0.157    0.067
       9    14   1.36      1     3043.0     0.576  1.707 to 2.122    0.248    0.102
      10    18   1.11      1     3522.2     0.651  1.834 to 2.269    0.300    0.032
      11    19   1.11      0     2217.5     0.550  1.968 to 2.426    0.240    0.036
      12    21   1.62      0     8902.2     1.442  2.065 to 2.578    0.452    0.082
      13    34   1.24      0     5402.1     1.092  2.170 to 2.733    0.419    0.078
      14    42   1.43      0     6328.7     1.418  2.286 to 2.876    0.503    0.086
      15    60   1.48      0    14292.4     2.612  2.419 to 3.082    0.707    0.110
      16    89   2.09     22    14654.7     3.049  2.540 to 3.249    0.898    0.117
      17   164   2.48     79    16986.7     4.467  2.670 to 3.421    1.422    0.132
      18   327   4.05    950    28970.2     9.455  2.799 to 3.487    2.404    0.122
      19   375   2.96    357    34218.0    10.020  2.900 to 3.412    1.244    0.154
      20   753   4.44   2787    60372.9    18.300  3.041 to 3.411    2.389    0.236
      21   559   4.23   2266    35377.0    12.005  3.129 to 3.432    0.973    0.054
      22   101   4.43    447     6402.1     2.226  3.314 to 3.419    0.639    0.005

The pad drove 1,073 um of wire to the first ``buf_16``, and three
``buf_16`` on 2.3 mm of wire carried the edge to the east end of the spine,
where the root gates stand: ``rx`` at level 4 (1.19 ns), ``tx`` at level 5
(1.28 ns), ``cfg`` behind eight tree cells (2.12 ns at the tree stage). Below
the gates, levels 5 to 17 had a mean fanout of 1.1 to 2.5: chains of
repeaters on wires of 0.3 to 1.6 mm and of balancing buffers. One such chain
of five buffers (``buf_4``, ``buf_1``, ``buf_16``, ``buf_4``, ``buf_4``) stood
within 15 um at the east end, in front of the receive FIFO's BIST collar,
after the ``rx`` branch to it had run 0.5 mm west and back. Leaves drove 4.4 registers on average against the limit of 8. The
two delay cells sit on the rising sides of the transmit launch clusters
(0.011 mW together).

By power, the buffers' own power outweighed the switching of the network's
capacitance: 7.76 mW internal against 5.92 mW switching at full load. Inside
the tree stood 501 ``buf_8`` and 283 ``buf_16`` (7.2 mW between them, load
included); the 1,428 leaves were 618 ``buf_4``, 566 ``buf_2``, 137 ``buf_8``,
104 ``buf_1`` and 3 ``buf_16``. The builder sized every cell for the slew
that it takes from the libraries, 92.5 ps at the registers (slow corner),
while the sign-off limit is 150 ps at the typical corner, where the tree gave
60 ps. Its skew limit of 0.2 ns left it 375 ps short of its routing reserve,
and it named about 0.42 ns as the limit that leaves room.

Branches at full load and idle (A1): ``rx`` 1,132 cells, 98.5 mm, 6.486 /
0.047 mW; ``tx`` 1,023 cells, 98.8 mm, 5.345 / 0.041 mW; ``cfg`` 324 cells,
31.1 mm, 0.032 / 0.002 mW; the ungated branch 128 cells, 21.4 mm, 1.582 mW
in both windows. The ungated branch is the trunk from the pad to the root
gates, the root cluster (97 registers, 14 leaves in the 100 um wide
opening, about 0.2 mW with the buffers that feed them), the two transmit
launch clusters (22 registers each on both edges, about 0.1 mW each with
their cells) and the reader-side registers of both ingress ports, and it
was balanced to the gated branches at 3.3 to 3.4 ns. The receive trees were
``frx_clk`` 411 cells, 28.2 mm, 0.333 / 0.308 mW, and ``atx_clk`` 407 cells,
29.9 mm, 0.348 / 0.327 mW, each with a ``buf_16`` behind most of its 64 lane
gates. Beside these, the idle window's largest items (``power.rst``,
Release layout) were the ungated branch (1.417 mW by the check's grouping),
the two port trees (0.287 and 0.278 mW), the ingress ports (0.52 mW) and
the two timer scans (0.2 mW).

Changes
~~~~~~~

Three settings of the builder changed, each for a cause found above:

- The leaves aim at 150 ps of slew at the slow corner (``-max_slew 0.15``),
  about 100 ps at the typical corner, so the builder no longer sizes the
  whole tree for 92.5 ps.
- A leaf may gather its eight registers from 150 um (``-sink_clustering_max_diameter
  150``, was 80), so fewer leaves drive more registers each.
- The skew limit is 0.45 ns (``-max_skew``, was 0.2), the builder's own
  figure for a limit that leaves its routing reserve room, so it stops
  padding branches with chains. The per-domain limit of 0.7 ns is checked on
  the routed layout as before.

Runs K1 to K14 start from the placement of L14 and stop at the tree stage
or run through detailed routing, the skew check and the idle-power check.
K3 to K14 ran from copies of the flow whose extra steps are not in the
repository.
Latency is the builder's own range at the tree stage, and the largest
rising-edge latency of ``make check-skew`` (slow corner) on routed runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against L14
     - Stage
     - Tree cells (builder)
     - Latency (ns)
     - Clock network, full load (mW)
     - Idle share
   * - L14
     - none
     - routed
     - 3,064
     - 3.56 to 4.12; 3.555
     - 14.508
     - 13.09%
   * - K1
     - slew aim 150 ps, leaves from 150 um
     - routed
     - 2,402
     - 3.15 to 3.70; 3.282
     - 12.065
     - 13.15%
   * - K2
     - K1 and skew limit 0.45 ns
     - routed
     - 2,374
     - 3.25 to 3.66; 3.310
     - 9.630
     - 12.14%
   * - K3
     - K2, root gates moved to the mean place of their registers
     - tree
     - 2,373
     - 3.05 to 3.62
     - not measured
     - not measured
   * - K4
     - K3, clock nets on Metal4 and Metal5 and estimated so
     - routed
     - 2,423
     - 2.81 to 3.39; 3.300
     - 9.861
     - 12.17%
   * - K5
     - K2, clock nets on Metal4 and Metal5
     - global route
     - 2,451
     - 3.11 to 3.64
     - not measured
     - not measured
   * - K6
     - K2, root gates under the clock pad
     - tree
     - 2,397
     - 3.07 to 3.61
     - not measured
     - not measured
   * - K7
     - K2, a held ``buf_16`` beside the clock pad as the root
     - tree
     - 2,414
     - 3.28 to 3.80
     - not measured
     - not measured
   * - K8
     - K6 with the root gates fixed in place
     - tree
     - 2,445
     - 3.25 to 3.82
     - not measured
     - not measured
   * - K9
     - K2, every clock gate moved to the mean place of its registers
     - tree
     - 2,426
     - 3.34 to 3.79
     - not measured
     - not measured
   * - K10
     - K9 with the root gates fixed under the clock pad
     - tree
     - 2,463
     - 3.21 to 3.71
     - not measured
     - not measured
   * - K11
     - K9 with the root gates fixed at the spine
     - tree
     - 2,414
     - 3.16 to 3.69
     - not measured
     - not measured
   * - K12
     - K2, ``frx`` registers in a region at the west end of the receive
       band, clear of the rows under ``rx.pm0``'s pins
     - routed
     - 2,475
     - 3.09 to 3.67; 3.409
     - 9.706
     - 12.39%
   * - K13
     - K2 with no skew limit at all
     - tree
     - 2,347
     - 2.88 to 3.37
     - not measured
     - not measured
   * - K14
     - K2 with every clock net given to the builder
     - tree
     - not counted
     - not measured; the root net's tree alone 1.41 ns of skew by the builder
     - not measured
     - not measured

K2 is the release layout L15, which ``make flow-droute`` rebuilt byte for
byte at eight threads. K1 against K2 shows that the slew aim mostly removed
the large cells, and the skew limit the padding: the clock network fell by
2.4 mW with the first and by another 2.4 mW with the second. K5 left the
hold repair at global route 0.16 ns short, and was not routed. K7 stopped
at the transmit-leaf step, whose nets the held root buffer had made
untouchable. K12's fenced port tree drew more, not less: ``frx_clk`` took
466 cells and 68.2 mm of wire against 359 cells and 27.6 mm in K2, and
0.237 mW idle against 0.217 mW. Its cause was not read further.

The latency did not follow the root gates. The builder moved every gate
that was only placed: the root gates of K6 ended 0.6 to 1.2 mm from the pad,
and of the 316 lower gates that K9 and K11 moved to the mean place of their
registers, half ended within 5 um and nine in ten within 16 um of their
places in K2.
Fixed under the pad (K8), the ``tx`` gate was reached at 1.22 ns, but its
branch then took 2.1 to 2.3 ns to the transmit band. Even with no skew limit (K13) the
gated branches arrive at 3.1 to 3.3 ns at the tree stage, so the depth
is in the tree's structure and not in its balance: the builder's first
buffers stand 0.7 to 1 mm from the pad (0.47 ns at the pad, 0.7 ns at the
first buffer), and the tree below the gates takes 12 to 14 levels of
repeaters and clusters. A trunk built by hand, with the builder working only
below its taps, was not tried: given its nets, the builder builds each one
apart and leaves the branches behind clock gates unbalanced against each
other. In K14 it was given all 324 clock nets of K2 (the pads' nets, the mux
outputs and every gate's output) and built each apart, and the root net's
tree alone spread 1.4 ns. The builder's balance across gates is what now
holds the core within 0.32 ns.

Tree of L15
~~~~~~~~~~~

``make report-clock-tree`` on the routed L15 of ``make flow-droute`` (run
A2), with the wires and power of the checks on the same database:

::

   level cells fanout  sinks    wire um    cap pF      arrival ns  load mW  idle mW
       0     1   1.00      0     1024.7     0.101  0.466 to 0.466    0.023    0.023
       1     1   1.00      0     1032.9     0.129  0.700 to 0.700    0.039    0.039
       2     1   2.00      0       11.9     0.011  0.895 to 0.895    0.006    0.006
       3     2   1.00      0       27.5     0.039  1.042 to 1.100    0.014    0.010
       4     2   2.00      0      963.0     0.181  1.172 to 1.263    0.063    0.033
       5     4   1.50      0      987.0     0.181  1.281 to 1.414    0.077    0.060
       6     6   1.50      1     4247.1     0.648  1.461 to 1.589    0.156    0.060
       7     8   1.12      1     4649.2     0.679  1.631 to 1.801    0.193    0.033
       8     8   1.38      0     1673.7     0.324  1.772 to 1.968    0.084    0.007
       9    11   1.45      0     4368.0     0.701  1.958 to 2.112    0.165    0.052
      10    16   1.56      0     6020.2     1.024  2.123 to 2.292    0.267    0.060
      11    25   2.04      0    11008.6     1.689  2.215 to 2.498    0.466    0.073
      12    51   1.76      0    11245.1     2.090  2.357 to 2.724    0.556    0.077
      13    90   2.73      0    23076.3     4.374  2.466 to 2.939    0.821    0.148
      14   246   3.03    197    31062.0     7.859  2.601 to 3.131    1.201    0.258
      15   549   4.70   1808    58893.0    16.196  2.751 to 3.213    2.025    0.075
      16   775   5.55   4105    65722.2    21.536  2.927 to 3.246    2.357    0.012
      17   200   3.92    781    12852.3     4.000  3.049 to 3.169    0.234    0.003
      18     4   4.25     17      184.5     0.077  3.158 to 3.216    0.027    0.000

.. list-table::
   :header-rows: 1

   * - Figure
     - L14 (A1)
     - L15 (A2)
   * - ``clk`` cells (buffers, gates)
     - 2,607 (2,395, 191)
     - 2,000 (1,798, 191)
   * - levels
     - 23
     - 19
   * - leaves, registers a leaf
     - 1,428, 4.4
     - 1,230, 5.5
   * - ``buf_8`` and ``buf_16`` inside the tree
     - 501 and 283
     - 202 and 214
   * - wire, capacitance
     - 249.8 mm, 69.5 pF
     - 239.0 mm, 61.8 pF
   * - internal and switching power at full load
     - 7.76 and 5.92 mW
     - 3.92 and 5.09 mW
   * - ungated branch
     - 128 cells, 21.4 mm, 1.582 mW
     - 84 cells, 18.7 mm, 0.966 mW
   * - ``frx_clk``, ``atx_clk`` cells
     - 411, 407
     - 359, 363
   * - hold cells in the netlist
     - 2,812
     - 2,235
   * - largest rising latency of ``clk``, slow
     - 3.555 ns
     - 3.310 ns
   * - skew ``clk``, ``frx_clk``, ``atx_clk``, slow
     - 0.274, 0.142, 0.177 ns
     - 0.322, 0.256, 0.257 ns

On L15 the sign-off command's ``slack``, ``electrical`` and ``clocks``
checks passed (81, 37 and 32 items), with setup slack 0.584 ns and hold
slack 0.052 ns. The latency aim of 2.8 ns is missed by 0.51 ns.
