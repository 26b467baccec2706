Power
=====

Idle power is measured by ``make check-idle-power`` on the routed layout,
and full-load power, IR drop and the workload's activity by the sign-off
command. The first measurement was on the routed layout of run L8; the
final layout L9 is listed after it.

Method
------

The routed netlist is simulated with zero delay and the kit's cell models,
and the activity of every net is dumped only inside a window that the
testbench marks. Power is then computed on the routed database at the
typical corner (1.20 V, 25 C) with wires extracted from the layout and the
functional constraints. Every one of the 162,527 pins gets an activity.
Macros and pads are left out of both figures, because the limit is on
standard-cell power.

.. list-table::
   :header-rows: 1

   * - Window
     - Run
     - Length
   * - full load
     - ``workload``, both directions back to back, PM on all 512 connections
       a direction, the timer scan at its shortest tick
     - 122,112 core cycles
   * - idle
     - ``idle_production``, every connection provisioned with PM, idle cells
       only on both receive ports, the production tick of 1,458 slots (1 ms)
     - two ticks, 233,280 core cycles

The bench's own ``idle`` run is not used, because its tick is 24 slots.

Result
------

::

   group                 full load mW    idle mW
   sequential                  14.223      7.008
   combinational                2.752      0.368
   clock network               12.060      7.174
   standard cells              29.035     14.550
   ratio 50.11% (limit 15%) FAIL

On the final layout L9 (spares, the skew-limited tree and the MBIST change
of commit 8fed006) the figures barely moved:

::

   group                 full load mW    idle mW
   sequential                  14.229      7.008
   combinational                2.881      0.376
   clock network               13.677      8.009
   standard cells              30.788     15.392
   ratio 49.99% (limit 15%) FAIL

Idle standard-cell power is 50% of full load, against a limit of 15%, so
the target is missed by far. About 2,370 of the 8,488 flip-flops are clocked
while idle. The largest idle loads are the clock tree ahead of the gates
(524 buffers on the root net, 5.79 mW), the configuration register file
(0.81 mW), the two table access blocks (0.75 mW each), the command and
response queues (0.52 and 0.45 mW), the ingress ports (0.45 mW each) and the
egress ports (0.31 mW each). Ports carry idle cells at the full line rate, so
their capture and launch registers run whether or not a cell is a user cell.

The ratio follows mostly from power that does not depend on the traffic. Of
the 29.0 mW at full load, 14.5 mW are also spent while idle. For a ratio of
15% the power spent while idle would have to fall to about 2.6 mW with the
traffic-dependent part unchanged, which needs far more than gating the
register file, the access blocks and the queues: the trunk of the tree ahead
of the 284 clock gates alone takes 5.8 mW. The plan's budget (16 mW full
load, 1.17 mW idle) assumed a far smaller ungated tree. This is a question
for the plan, and the RTL is frozen.

The check was seen to fail on a cut activity file, on reports with a missing
line, on activity for only 62 pins, on a total that is not the sum of its
groups and on a testbench log with a failure, and to pass on an idle report
scaled to a tenth (5.0%).

Weaknesses
----------

Glitch power is not counted. The power engine of the layout tool and the
open timer disagree on a flip-flop's internal power (4.8 against 7.3 uW for
one always-clocked scan flop at the same activity). With the open timer idle
is 21.5 mW against 41.1 mW at full load (52.2%), so the verdict is the same.
The 62 port nets have no metal between pad and port and are extracted with
connection faults allowed; they feed only pads.

Revised design
--------------

With the root gates lifted onto the root net (L10a), ``make
check-idle-power`` measured 4.027 mW idle against 26.774 mW at full load,
15.04%. The largest idle item was the root net's tree, 1.625 mW in 141
buffers (16 of them ``buf_16``): the ungated registers were spread over the
core, so the builder ran an H-tree to every corner. In L10 the ungated
registers that belong to no port sit beside the root gates:

::

   group                 full load mW    idle mW
   sequential                  10.443      0.970
   combinational                2.832      0.230
   clock network               13.918      2.170
   standard cells              27.193      3.370
   CHECK-IDLE-POWER PASS idle 3.370 mW full 27.193 mW ratio 12.39% limit 15%

.. list-table::
   :header-rows: 1

   * - Item, idle (mW)
     - L10a
     - L10
   * - root net's tree (trunk and ungated branch)
     - 1.625
     - 1.071
   * - receive port trees
     - 0.745
     - 0.669
   * - ingress ports
     - 0.542
     - 0.530
   * - standard cells
     - 4.027 (15.04%)
     - 3.370 (12.39%)

The aim of 10% is not reached. The ports run at line rate with idle cells,
and the trunk and the ungated branch run on every cycle; these take three
quarters of the idle figure. Sharing one tick counter between the two
directions, or hanging the root gates higher with ungated branches of their
own, would take some of it; neither was tried.

Release layout
--------------

On the release layout L14 (run S5) the check measured 3.623 mW idle against
27.683 mW at full load, 13.09%. The root net's tree draws 1.417 mW, more
than in L10 (1.071 mW): the root cluster is 100 um wide there, to leave the
spare groups room in the opening, and each transmit cluster's rising side
now runs through a delay cell.

::

   group                 full load mW    idle mW
   sequential                  10.397      0.947
   combinational                2.778      0.232
   clock network               14.508      2.444
   standard cells              27.683      3.623
   CHECK-IDLE-POWER PASS idle 3.623 mW full 27.683 mW ratio 13.09% limit 15%

Release 1.3: power recovery in the clock network
------------------------------------------------

The tree of L14 was read level by level (``cts.rst``, Release 1.3) and
rebuilt with three changed settings of the builder: a slew aim of 150 ps at
the slow corner, leaves that gather registers from 150 um, and a skew limit
of 0.45 ns. ``make check-idle-power`` on the routed layout L15 (run A2, the
database that ``make flow-droute`` builds from the release commit):

::

   group                 full load mW    idle mW
   sequential                  10.304      0.941
   combinational                2.787      0.219
   clock network                9.630      1.598
   standard cells              22.721      2.758
   CHECK-IDLE-POWER PASS idle 2.758 mW full 22.721 mW ratio 12.14% limit 15%

.. list-table::
   :header-rows: 1

   * - Figure
     - L14 (S7)
     - L15 (A2)
   * - clock network, full load
     - 14.508 mW
     - 9.630 mW (aim at most 11.6)
   * - standard cells, full load
     - 27.683 mW
     - 22.721 mW
   * - clock network, idle
     - 2.444 mW
     - 1.598 mW
   * - standard cells, idle
     - 3.623 mW
     - 2.758 mW
   * - idle share of full load
     - 13.09%
     - 12.14% (aim 10%, limit 15%)

The largest idle items of L15 are the ungated branch of the core clock
(0.808 mW by the check's grouping, 0.966 mW with its leaves in the tree
report), the two receive port trees (0.176 and 0.171 mW), the two ingress
ports' logic (0.264 and 0.251 mW), the cells without a module, mostly hold
cells and decap (0.458 mW), and the two timer scans (0.1 mW each).

The aim of 10% is missed. With the full load at 22.7 mW, idle power would
have to fall to 2.27 mW, 0.49 mW below L15. Three routed attempts were
measured: the builder's settings (K2, 12.14%, the release), root gates at
the mean place of their registers with the clock nets on Metal4 and Metal5
(K4, 12.17%), and the ``frx`` registers fenced at their pads clear of
``rx.pm0``'s pin rows (K12, 12.39%). Root gates moved toward the pad (K6,
K8, K10) did not shorten the tree at the tree stage and were not routed.
The largest idle item, the ungated branch, reaches the root cluster at the
east end of the spine, the transmit launch clusters in the north-east and
south-west corners and the reader side of both ingress ports at the west
and east ends, and the builder balances it to the gated branches at about
3 ns. What limits the figure is work that runs on every cycle by design:
the ports carry idle cells at line rate, the ungated registers and their
branch serve both directions, and the timer scans keep their tick.

Release 1.7: layout L16
-----------------------

``make check-idle-power`` on L16, the layout of S12, at commit 54c365d
(run S12's own check failed because the idle run's events file was missing,
and passed once it was written):

::

   group                 full load mW    idle mW
   sequential                  10.417      0.970
   combinational                2.735      0.221
   clock network                9.883      1.944
   standard cells              23.035      3.136
   CHECK-IDLE-POWER PASS idle 3.136 mW full 23.035 mW ratio 13.61% limit 15%

The limit is met and the aim of 10% is missed by more than on L15 (12.14%).
The rise lies in the clock network, 1.944 against 1.598 mW idle: the
buffers of the ungated branch take 1.033 mW (0.808 on L15), and the two
receive port trees 0.274 and 0.229 mW (0.176 and 0.171). The ingress ports'
logic (0.271 and 0.263 mW) and the timer scans (0.105 and 0.103 mW) are
within a few percent of L15's, so the root gates open as often as before.
The trees were built anew for L16's placement, with the repairs' registers
among their sinks. No tree setting changed, and the trees were not read
level by level for this release.
