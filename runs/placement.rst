Placement timing
================

The chip is placed from the floorplan through scan stitching, fanout trees,
timing-driven placement, repair and legalization, and is then timed in all
four modes at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V,
-40 C) with 5% OCV, 0.26 ns setup and 0.05 ns hold uncertainty, the duty
allowance of ``clk`` and wires estimated from the placement. The core clock
is ideal until the tree is built. Every figure below is from the RTL of
commit a559456, and ``make flow-place`` writes the reports to
``build/flow/reports/`` (``placed_summary_CORNER.txt``,
``placed_MODE_CORNER.rpt``, ``placed_ftx_CORNER.rpt``,
``placed_arx_CORNER.rpt``).

.. figure:: placed.png

   The placed chip. Cells clump to the 60% target density between the macro
   rows, and the two transmit clusters sit in their fences at the south-west
   and north-east corners.

Results
-------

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
     - -0.479
     - -73.9
   * - func
     - fast
     - 2.320
     - 0
     - -0.203
     - -35.6
   * - mbist
     - slow
     - 0.761
     - 0
     - -0.479
     - -73.9
   * - mbist
     - fast
     - 2.320
     - 0
     - -0.203
     - -35.6
   * - shift
     - slow
     - 1.195
     - 0
     - -0.479
     - -73.9
   * - shift
     - fast
     - 5.762
     - 0
     - -0.203
     - -35.6
   * - capture
     - slow
     - 1.195
     - 0
     - -0.479
     - -73.9
   * - capture
     - fast
     - 5.762
     - 0
     - -0.203
     - -35.6

The worst setup path in the functional mode is a macro read into its bank
register (``core.rx.ctx.read_data``), as the plan expects. Every hold miss
ends at an SRAM input (``A_DIN``, ``A_BIST_DIN``, ``A_BIST_ADDR`` and the
BIST enables), because with ideal clocks the macros' hold times stand
against register outputs with no tree in front of the macro clock pins.
These are left to the clock tree stage, where the macros' clock arrival is
known. The MBIST mode shares the functional constraints and reads the same.

Transmit ports
--------------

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
     - 1.143
     - ``ftx_data[3]``
     - 1.726
     - ``ftx_data[2]``
   * - ``ftx``
     - fast
     - 2.963
     - ``ftx_data[3]``
     - 0.612
     - ``ftx_data[2]``
   * - ``arx``
     - slow
     - 1.335
     - ``arx_valid``
     - 1.775
     - ``arx_data[3]``
   * - ``arx``
     - fast
     - 2.970
     - ``arx_valid``
     - 0.651
     - ``arx_data[3]``

The forwarded clocks are timed through their own toggle registers,
exclusive-or, pad buffer and pad, and their data through the launch
register, exclusive-or, five delay cells, the same pad buffer and the same
pad type. Each clock is defined on its output port, as sign-off requires, so
with an ideal master the timer gives it no delay at all. The flow therefore
measures the delay from the toggle registers' clock pins to the pad for each
edge, early and late, and sets it as the clock's source latency. The launch
and toggle registers of a port stand in one fence and will share a leaf of
the tree, so their ideal clock pins stand for equal latency. At the slow
corner:

::

   ftx_clk source latency: rise 4.622 to 5.209, fall 4.418 to 4.974 ns
   arx_clk source latency: rise 4.567 to 5.148, fall 4.381 to 4.931 ns

Reading the latency is what turned the transmit ports around. With the
forwarded clocks ideal, the ports showed a setup miss of 0.52 ns and a hold
slack of 5 ns. With their own delay they met setup by 4.1 ns and missed hold
by 1.17 ns at the slow corner and 0.37 ns at the fast corner:

::

   arx_data[6] (output)                   14.02   12.85   -1.17 (VIOLATED)
   ftx_valid (output)                     13.78   12.85   -0.93 (VIOLATED)

Each byte changes 4.287 ns after the forwarded edge that precedes it, against
a hold window of 3.5 ns, and the pad rises about 0.5 ns slower than it
falls into 10 pF (4.44 against 3.95 ns at the slow corner), so a falling
data pin against a rising clock loses the margin once 5% OCV is added. The forwarded clock of ``arx`` also drove its pad straight
from the exclusive-or, while repair had put an 8x buffer in front of every
data pad. The flow now puts the same buffer in front of every transmit pad,
the clock's included, and inserts delay cells after the exclusive-or of each
data pin until hold slack at the slow corner reaches setup slack. This
placed four or five cells on each pin (83 in all), so the window is centred
at the slow corner and the fast corner keeps 0.61 ns of hold. The buffers and
delay cells are marked dont-touch so that later repair keeps the balance.

.. list-table::
   :header-rows: 1

   * - Transmit ports
     - Ideal forwarded clocks
     - Timed forwarded clocks
     - Matched and delayed
   * - setup, slow
     - -0.52
     - 4.10
     - 1.14
   * - hold, slow
     - 5.03
     - -1.17
     - 1.73
   * - setup, fast
     - not run
     - 4.18
     - 2.96
   * - hold, fast
     - not run
     - -0.37
     - 0.61

Reset trees
-----------

With the reset bypass reduced to one kit mux, functional mode sees
``rst_n`` only at the synchronizers. The synchronized core reset still
reached the chip through two nets, the functional reset behind the MBIST
hold (4,557 registers) and the synchronizer's own output (62 loads, among
them the toggle registers of both transmit ports and the port reset muxes).
Only nets over 200 loads got a tree, and timing-driven placement also
stripped the upper levels of those, so repair strung the 62-load net as a
chain of 20 buffers across the die. Its release reaches the falling-edge
toggle register of ``ftx`` half a cycle after the synchronizer:

::

   core.core_reset.bypass_mux.mux_cell/X (sg13g2_mux2_2)   0.51
   ... 20 rebuffer and load_slew buffers ...
   core.ftx_egress.clock_fall$_DFFE_NN1P_/RESET_B            4.49
   library recovery time                                    -0.25
   slack (VIOLATED)                                         -0.81

Every net with 16 or more reset pins now gets a tree, with buffers sized by
the span of the group they drive and a single buffer behind the driver.
The tree buffers are held through placement and repair, while repair may
still add repeaters on the trees' long wires. Holding the nets as well gave
0.81 ns, but left one leaf wire of 1.5 mm unbuffered on a later netlist,
with a 1.59 ns edge and a recovery miss of 0.09 ns, so the nets were opened
again. Grouping the leaves by a span limit of 400 um as well as by count was
tried and dropped, because on a later netlist it turned the recovery slack
from 0.59 into -0.37 ns. Recovery and removal now meet in every mode. The
worst recovery is 1.00 ns and the worst removal 0.31 ns, both in the
functional mode at the slow and the fast corner.

Duty cycle
----------

The specification has the clock source hold 45 to 55% duty, and the
constraints carried 48.8 to 51.2% as a source latency of 0.1 ns on the
falling edge. Widening that latency to 0.429 ns left the half-cycle
recovery path at -0.33 ns and failed the test modes badly (shift setup
-1.02 ns, hold -3.45 ns), because an early and a late latency on one falling edge part the
launch and capture of every path that starts and ends on falling edges. The
allowance is now added to the setup and hold uncertainty of paths between
unlike edges only, inside ``clk`` and from ``clk`` to the forwarded clocks,
where a rising forwarded edge is made on a falling core edge. It is 0.429 ns
in every mode, because 5% of the 40 ns shift period (2 ns) failed the shift
mode at -1.89 ns and the tester places its edges no worse than the
functional source. Early sign-off reads the new constraints without a fault.

Setup repair
------------

The run with the full allowance missed by 0.70 ns on a path from the
receive bank access to the configuration handler, where a NAND gate had
been left by global placement on the transmit lookup macro and was moved
130 um by legalization, to the far side of the spine:

::

   _43675_/Y (sg13g2_nand2_1)          3.39    7.41
   core.configuration.data[53]         8.67    slack -0.70

Of 40,219 cells, 52 moved more than 100 um in legalization, up to 301 um.
Setup repair on the global places then still left 0.21 ns, on a path whose
gate had moved the same way. The flow now legalizes before the transmit
balance and the setup repair, so both work on the places that the cells
keep, and the final legalization moves nothing. Repair also put 23 hold
buffers on SRAM inputs on its own, which the clock tree stage will revisit.

Scan names
----------

Scan stitching named each lockup latch and its output net alike
(``scan_lockup_0_0``), and its tie cell and tie net alike, which stopped the
sign-off netlist reader:

::

   ERROR structure  ... Cannot add cell `\scan_lockup_0_0' because a signal
   with the same name was already created

The latches are now ``scan_lockup_latch_C_N`` on nets ``scan_lockup_q_C_N``,
with ties on ``scan_lockup_high_C_N``. The floorplan check fails on a DEF in
which any instance shares its name with a net, and did so on the earlier
placement (``FAIL no instance shares its name with a net (4)``). Crossings
then pass (12 of 12), and structure passes once the two lockup latches are
listed as allowed latches in the sign-off configuration, which this
placement does not do itself.

Not checked
-----------

The placement is not routed, so there is no DRC count, and every slack rests
on estimated wires and ideal clocks. Hold into the SRAMs is open until the
tree. The output pads show their Liberty limits of 1.2 ns slew and 2.63 pF
against the 10 pF board load, which sign-off judges separately. The placed
netlist was proved equal to the synthesized one, and early sign-off passed
on its DEF.

Run P11: the store-and-forward RTL at 68 staging bytes
------------------------------------------------------

The flow of P10 ran unchanged on the RTL of commit 023bba3, in which user
cells are stored and forwarded and ``STAGE_BYTES`` is 68. The four extra
staging bytes a port and the new FIFO reader added about 29,000 um2 of cells,
and placed utilization (cells and macros over the core, as the floorplan
check counts it) rose to 50.4%; the planned figure with the tree and repair
allowances is 51.9%. The functional mode still
meets setup at the slow corner with no failing endpoint.

::

   func     slow  setup   0.381 tns     0.000   hold  -0.554 tns   -73.829
   func     slow  ftx setup   1.190 at ftx_data[1]
   func     slow  arx setup   1.156 at arx_data[2]
   func     fast  setup   2.028 tns     0.000   hold  -0.228 tns   -35.323
   func     fast  ftx hold    0.613 at ftx_data[2]
   func     fast  arx hold    0.631 at arx_data[3]

.. list-table::
   :header-rows: 1

   * - Figure
     - P10
     - P11
   * - worst setup, functional, slow (ns)
     - 0.761
     - 0.381
   * - worst hold, functional, slow / fast (ns)
     - -0.479 / -0.203
     - -0.554 / -0.228
   * - ``ftx`` setup / hold, slow (ns)
     - 1.14 / 1.73
     - 1.19 / 1.73
   * - ``arx`` setup / hold, slow (ns)
     - 1.34 / 1.78
     - 1.16 / 1.74
   * - placed utilization, floorplan check
     - 49.4%
     - 50.4%
   * - scan chains
     - 2,019 to 2,020 flops
     - 2,122 flops each, 3 lockup latches

The hold misses are still all at SRAM inputs and wait for the clock tree.
The figures rest on an ideal core clock and estimated wires.
