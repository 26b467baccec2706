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

All views are built from a clean checkout under ``build/``. None of them is
committed. The views that the flow does not produce yet are marked, and their
make targets are the ones planned for the Makefile.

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
   * - placed DEF
     - floorplan, pads, grid, scan chains and placed cells
     - ``make flow-place``
     - built, first placement only
   * - GDS
     - merged layout with pad ring, seal ring and fill
     - ``make views`` (planned)
     - not built yet
   * - LEF
     - abstract of the die with its bond pads, for package work
     - ``make views`` (planned)
     - not built yet
   * - Liberty
     - timing views of the chip at the slow, typical and fast corners
     - ``make views`` (planned)
     - not built yet
   * - netlist, routed
     - final gate-level Verilog with scan, tree, repair and spares
     - ``make views`` (planned)
     - not built yet
   * - SPEF
     - extracted parasitics, one file a corner
     - ``make views`` (planned)
     - not built yet
   * - SDC
     - constraints by mode (functional, scan shift, scan capture, MBIST)
     - committed sources, copied by ``make views`` (planned)
     - written, not yet timed on a routed layout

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

The die is about 2.65 mm on a side (estimate from the planned cell area). Pads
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
within 20 ppm of one third of the ``clk`` rate. A receive port that runs faster than the transmit port of
its direction needs idle cells or gaps in its stream to absorb the
difference. Without them the FIFO fills, and the chip drops user cells and
counts them.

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
about 1,500 flip-flops each (estimate), so a load takes about 60 us. The
receive port clocks are ignored in test mode, and the transmit ports forward
``clk``/3. Memory BIST runs in functional mode at the full clock rate.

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

No target below has been measured on a routed layout yet. Estimates come
from the Specification and are marked.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
   * - core clock, slow corner
     - 116.64 MHz
     - not yet measured
   * - throughput, core cycles a cell
     - at most 79.5
     - not yet measured
   * - user-cell latency less 1.5 x staged bytes
     - at most 24.5 cycles
     - not yet measured (about 26 cycles at any depth, estimate)
   * - transmit port windows, slow and fast corners
     - 3.5 ns either side
     - not yet measured (2.67 ns setup and 0.47 ns hold left, estimate)
   * - skew in each domain
     - 0.7 ns
     - not yet measured
   * - utilization
     - 52%
     - 51.1% at the planned cell area (estimate)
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

The flow reaches global and detailed placement only. The clock tree, routing,
extraction, the merged GDS and every view built from them are still to come,
and so are the spare-cell map and the BIST simulation on the final netlist.
No scan test patterns are delivered, because the flow has no pattern
generator. The capture mode is constrained but is not yet in the sign-off
configuration.
