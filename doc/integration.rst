Integration notes
=================

Varberga-OAM is delivered as one flat chip, ``varberga_oam``, in IHP SG13G2:
the core, ten SRAM macros and an 84-pad ring with seal ring and fill. It sits
between an SDH framer and an ATM layer device on four DDR cell ports. The pin
functions, the cell formats and the reset lengths are given in the Interface
specification, and the pad order, floorplan and budgets in the Specification.
These notes cover what the board and the chip integrator need beyond that.

Hand-off views
--------------

No routed layout exists yet, so the hand-off views that depend on one are
not built. The views below that exist are built from a clean checkout under
``build/``, and none of them is committed. The make targets of the planned
views do not exist yet.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Make target
     - Status
   * - netlist, synthesized
     - gate-level Verilog of the whole chip, pads and macros as instances
     - ``make synth``
     - built
   * - netlist, placed
     - gate-level Verilog after scan stitching, fanout trees, transmit
       balance, repair and detailed placement
     - ``make flow-place``
     - built
   * - placed DEF
     - floorplan, pads, grid, scan chains and placed cells
     - ``make flow-place``
     - built
   * - SDC
     - constraints by mode (functional, scan shift, scan capture, MBIST)
     - committed sources in ``constraints/``
     - written, timed on the placed design only
   * - GDS
     - merged layout with pad ring, seal ring and fill
     - planned
     - not built
   * - LEF
     - abstract of the die with its bond pads, for package work
     - planned
     - not built
   * - Liberty
     - timing views of the chip at the slow, typical and fast corners
     - planned
     - not built
   * - netlist, routed
     - final gate-level Verilog with scan, tree, repair and spares
     - planned
     - not built
   * - SPEF
     - extracted parasitics, one file a corner
     - planned
     - not built

The spare-cell map, the pad order as placed and the BIST simulation on the
final netlist are delivered with the GDS.

Supplies and pads
-----------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Nominal
     - Pads
     - Feeds
   * - VDD, VSS
     - 1.2 V
     - 6 and 6, at least one pair a side
     - core ring, standard cells and SRAMs
   * - IOVDD, IOVSS
     - 3.3 V
     - 5 and 5, at least one pair a side
     - the pad ring's output drivers and input buffers

Setup and hold are timed at 1.08 V and 125 C, and hold also at the fast
corner, all with 5% OCV. The core draws an estimated 30 mW at full load, which
is 25 mA at 1.2 V, and the grid is sized for 1.25 times that. The I/O supply
drives 20 transmit pins and two forwarded clocks into 10 pF each, an estimated
42 mW at 3.3 V with random data. Neither figure has been measured.

The die is 2.783 mm on a side in the current floorplan, at 54 staged bytes. Pads
are 80 um wide and 180 um deep, abut in groups with 5 um between them, and
have their bond pads outside them toward the die edge. The pad order is given
in the Specification (Pins and pads).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Direction
     - Source
     - Board requirement
   * - ``clk``
     - in
     - board oscillator
     - 116.64 MHz, duty cycle 45% to 55% at the pad, period jitter within
       the 0.26 ns that timing allows
   * - ``frx_clk``
     - in
     - framer, with its receive data
     - 38.88 MHz, asynchronous to ``clk``
   * - ``atx_clk``
     - in
     - ATM layer device, with its transmit data
     - 38.88 MHz, asynchronous to ``clk``
   * - ``ftx_clk``
     - out
     - ``clk``/3, forwarded with ``ftx`` data
     - route with the ``ftx`` data, lengths matched
   * - ``arx_clk``
     - out
     - ``clk``/3, forwarded with ``arx`` data
     - route with the ``arx`` data, lengths matched

The design is specified, and its testbench runs, with the receive clocks
within 20 ppm of one third of the ``clk`` rate. A receive port that runs
faster than the transmit port of its direction needs idle cells or gaps in its
stream to absorb the difference. Without them the FIFO fills, and the chip
drops user cells and counts them.

``clk`` must run while ``rst_n`` is low. The receive clocks may start late, but
a receive port leaves reset only after its clock has run for the time given in
the Interface specification (Resets).

Reset sequencing
----------------

A board brings the chip up in this order:

1. Apply both supplies and start ``clk``.
2. Hold ``rst_n`` low for at least its minimum length with ``clk`` running,
   then release it.
3. Let the receive port clocks run. Each receive port leaves reset on its
   own once its clock has run long enough.
4. The chip clears its tables, which takes 512 core cycles (4.4 us). No port
   accepts a cell meanwhile. ``atx_ready`` stays low and ``frx`` cells are
   dropped.
5. Once ``atx_ready`` rises, configuration cells can be sent on ``atx``.
   ``REG_READ`` of ``STATUS`` shows the table clear done and each port out
   of reset.

A single port can be reset with ``PORT_RESET`` without disturbing the others.
A cell in transfer on that port is lost, and a transmit port cut in mid-cell
leaves a runt at the far device. Memory BIST is started by a rising edge of
``mbist_start`` and takes about 5,700 core cycles (49 us) with the table clear
that follows it. Traffic stops for that time, and every connection must be
provisioned again afterwards, because the clear empties the tables.

Test pins and modes
-------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional board
     - Tester
   * - ``test_mode``
     - tied low
     - 1 in scan shift and scan capture
   * - ``scan_en``
     - tied low
     - 1 in shift, 0 for the capture pulse
   * - ``scan_in[3:0]``
     - tied low
     - chain inputs, driven 0 to 10 ns after the ``clk`` edge
   * - ``scan_out[3:0]``
     - open
     - chain outputs, change after a ``clk`` edge and are stable from 10 ns
       before the next
   * - ``mbist_start``
     - from a controller, or tied low
     - rising edge starts memory BIST
   * - ``mbist_done``, ``mbist_fail``
     - to a controller, or open
     - BIST result

In scan shift and scan capture ``clk`` runs at 25 MHz (40 ns), both receive
domains are clocked from ``clk``, ``rst_n`` drives every reset directly, and
every clock gate is open. The four chains are balanced within 5% and hold
2,019 or 2,020 flip-flops each in the placed design, so a load takes about
81 us. The
receive port clocks are ignored in test mode, and the transmit ports forward
``clk``/3. Memory BIST runs in functional mode at the full clock rate.

The tester drives its inputs 0 to 10 ns after the rising edge of ``clk`` at
the pad and strobes outputs at 30 ns. In shift it drives and strobes only the
scan pins, and the other pins hold still. In capture the 20 transmit data
pins (``ftx_data``, ``ftx_soc``, ``ftx_valid`` and the ``arx`` set) are
strobed at 35 ns, because they are launched on the falling edge and settle
up to 11.44 ns later into 10 pF at the slow corner.

Cell port timing at the board
-----------------------------

The windows are those of the Interface specification (Cell ports), stated
at the chip's pins. Trace skew between a forwarded clock and its data on the
board comes out of the far device's own margin. Timing assumes a board
driver as strong as the kit's sg13g2_buf_4 at each input and a load of 10 pF
at each output.

.. list-table::
   :header-rows: 1

   * - Port
     - Pins
     - Chip needs or gives
   * - ``frx``, ``atx``
     - ``*_data[7:0]``, ``*_soc``, ``*_valid`` in
     - data valid 4.5 ns before and 4.5 ns after every edge of the port
       clock
   * - ``ftx``, ``arx``
     - ``*_data[7:0]``, ``*_soc``, ``*_valid`` out
     - data valid 3.5 ns before and 3.5 ns after every edge of the
       forwarded clock, into at most 10 pF
   * - ``ftx``, ``arx``
     - ``*_ready`` in
     - asynchronous, synchronized inside, a cell may start up to three byte
       times after ready falls
   * - ``atx``
     - ``atx_ready`` out
     - asynchronous, the far device must start no new cell while it is low

Targets and measured results
----------------------------

No target has been measured on a routed layout yet. Timing figures are from
the placed design, with an ideal core clock and wires estimated from the
placement, and are not sign-off figures. Throughput and latency are from the
``workload`` run of the testbench on the RTL at 54 staged bytes. Estimates
come from the Specification and are marked.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
   * - core clock, slow corner
     - 116.64 MHz
     - placed, worst setup slack +0.761 ns, TNS 0; hold misses at SRAM
       inputs (-0.479 ns slow, -0.203 ns fast) wait for the clock tree
   * - throughput, core cycles a cell
     - at most 79.5
     - 79.50
   * - user-cell latency less 1.5 x staged bytes
     - at most 24.5 cycles
     - 90.11 - 81 = 9.11 cycles
   * - transmit port windows, setup and hold slack
     - 3.5 ns either side
     - placed, ``ftx`` 1.14 and 1.73 ns slow, 2.96 and 0.61 ns fast;
       ``arx`` 1.34 and 1.78 ns slow, 2.97 and 0.65 ns fast
   * - skew in each domain
     - 0.7 ns
     - no clock tree yet
   * - utilization
     - 52%
     - 51.0% planned with allowances, about 49.7% placed
   * - idle standard-cell power
     - at most 15% of full load
     - 7.3% (estimate)
   * - static IR drop at full load
     - 1.6%
     - about 0.2% (estimate)
   * - decap in free row area after spares
     - at least 60%
     - not yet built
   * - spare groups
     - about 1%, every cell within 250 um
     - not yet built
   * - antenna violations
     - 0
     - not yet routed
   * - DRC and LVS on the merged GDS
     - clean, no waiver
     - not yet run

Not delivered yet
-----------------

The flow reaches detailed placement only. The clock tree, routing,
extraction, the merged GDS and every view built from them are still to come,
and so are the spare-cell map and the BIST simulation on the final netlist.
No scan test patterns are delivered, because the flow has no pattern
generator. The scan capture mode is in the constraints and in the sign-off
configuration, and its hold repair comes with the clock tree.
