Integration notes
=================

Varberga-OAM is delivered as one flat chip, ``varberga_oam``, in IHP SG13G2:
the core, ten SRAM macros and an 84-pad ring with bond pads, seal ring and
fill. It sits between an SDH framer and an ATM layer device on four DDR cell
ports and is configured through cells on a reserved channel. The pin
functions, cell formats, commands and registers are given in the Interface
specification. These notes give what the package, board, tester and host
need beyond that.

Release 1.9 delivers layout revision 5 (Layout revisions), a new layout,
L19, of the whole chip with the floorplan, pad ring and bond pads of release
1.5.

Figures name the run that made them. L19 is built and judged by run S15
(``make signoff`` on a clean checkout, ``runs/signoff.rst``). Figures of
runs S8 to S14 are of layouts L15, L16 and L18 (releases 1.3 to 1.8), which have
the same floorplan and pads, and are named only where a figure has not been
measured again on L19. L15 differs from layout L14 of runs S5 to S7 only in
its clock tree.
Runs L9, G3 and S1 to S3 are the layout before the revision of the clock
gating and the ingress store, and are named only where a figure has not
been measured again. Figures that rest on the typical corner alone are
marked as estimates.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/1.9/`` (``HANDOFF_DIR``). It first builds the final layout if it
is missing or out of date, and reads the same routed database that sign-off
judges, ``build/flow/5_droute.odb``, with its DEF and merged GDS. None of the
views is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``varberga_oam.gds``
     - merged layout with pads, corners, I/O fillers, bond pads, seal ring
       and fill, a copy of the release's ``6_final.gds``
   * - LEF
     - ``varberga_oam.lef``
     - abstract of the die, with each port's pin on its pad cell's pin
   * - netlist
     - ``varberga_oam.v``
     - final gate-level Verilog with pads, macros, scan, tree, repair and
       spares, without fill, decap and corner cells
   * - Liberty
     - ``varberga_oam_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the chip as one cell at each corner, functional mode
   * - SPEF
     - ``varberga_oam_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics extracted from the routed database
   * - SDC
     - ``varberga_oam_func.sdc``, ``_shift.sdc``, ``_capture.sdc``,
       ``_mbist.sdc``
     - the constraints of each mode, as sign-off reads them

The make target checks that the netlist it writes is the flow's final
netlist, on which the BIST simulation runs, and stops if it differs. It
writes the checksums of the views to ``views.sha256`` and those of the
routed DEF and the merged GDS to ``layout.sha256``.

The platform's extraction rules hold one model, so the three SPEF files
carry the same wiring and differ only in the last digit of some values. The
Liberty models are written in the functional mode with the tree as built and
the board driver and load of the constraints. Path exceptions that name
``-through`` or ``-to`` points are not carried into a model, so a model can
be tighter than sign-off. The bond pads are drawn only in the GDS (Pad ring
below), and the LEF pins lie on the pad cells' own pins.

Three further items are delivered with the views: the pad order (Pad ring),
the spare-cell map (Spare cells) and the BIST simulation on the final
netlist (Memory BIST).

Supplies and power
------------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Nominal
     - Pads
     - Feeds
   * - VDD, VSS
     - 1.2 V
     - 6 and 6, at least one pair on each side
     - core ring, standard cells and SRAMs
   * - IOVDD, IOVSS
     - 3.3 V
     - 5 and 5, at least one pair on each side
     - output drivers and input buffers of the pad ring

Timing is signed off at the slow (1.08 V, 125 C), typical and fast (1.32 V,
-40 C) corners, all with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power over the workload's full-load window, typical corner (estimate)
     - 91.4 mW: macros 11.6, pads 49.2, standard cells the rest
     - S15
   * - static IR drop at that power, limit 1.6% (2% at 1.25 times full load)
     - 0.204% (2.45 mV), estimate on the typical power above
     - S15
   * - idle standard-cell power against full load, limit 15%
     - 2.854 mW against 22.765 mW, 12.54%
     - ``make check-idle-power`` on S15's layout

The drop is measured with the twelve core supply pads as sources, so each
pad must be bonded.

Pad ring
--------

The die is 2,783 um square, and the core 1,995.84 um square. Each side holds
21 pads of 80 x 180 um in abutting groups, with the kit's corner cell
(sg13g2_Corner) at each corner and I/O fillers between the groups. A 70 x
70 um bond pad stands outside each pad cell, centred on it, joined to the
pad's TopMetal2 pin by a TopMetal2 exit 7.5 um long, and its outer edge
lies 67.5 um inside the die edge. The seal ring is the kit's sealring cell,
whose outline is the die. Its shapes lie between 25 and 36.4 um inside the
die edge, so 31 um clear of the bond pads (G3).

Bond pad
~~~~~~~~

The bond pad is the project's own drawing, made by the GDS merge
(``flow/gds.py``) on each pad's 70 x 70 um box. Its box, centre and exit are
those of the platform pad used up to release 1.4, so the pad table and the
bonding positions are unchanged. The platform pad held 144 TopVia2 cuts
under its opening, which the kit's recommended rule Pad.kR forbids because
TopVia2 can be damaged in packaging.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape in the 70 um box
   * - TopMetal2, dfpad
     - the whole box
   * - Passiv (opening)
     - 64.0 um square, 3.0 um inside the box edge
   * - Metal2, Metal3, Metal4, Metal5, TopMetal1
     - the whole box, under the opening too
   * - Via2, Via3, Via4, TopVia1, TopVia2
     - one ring of 132 cuts a layer, centred 1.95 um inside the box edge,
       33 pitches of about 2.0 um a side, stacked at the same places

No cut of any via layer stands under the opening. TopVia2 (0.9 um) stands
1.5 um inside the edge of Metal5 and TopMetal1, above the 1.4 um of rule
Pad.gR, and 0.6 um outside the opening. The opening is therefore 1.7 um
narrower than the platform pad's 65.7 um, still more than twice the 30 um of
rule Pad.aR. The lower cuts stand in the same ring, because cuts are the
part of the stack that bonding force cracks, and the stack carries no
current, since the pad cell is joined on TopMetal2 alone.

The metals below TopMetal2 stay under the opening. Without them, Metal2 would
fall from 36.95% of the die (S9) to about 31.6%, under the kit's minimum
global density of 35%, because the 84 boxes are 5.3% of the die and fill is
kept off the pads. They also spread the bonding force as the platform pad's
plates did. Every plate is joined to TopMetal2 through the ring, so the
stack is one conductor on the pad's net, as before. No plate is left
unconnected, and LVS, the antenna rules and the density of every metal see
the pad as they saw the platform pad. The cuts have no density rule.

On the GDS of release 1.5, run S10's DRC gives every layer's density as in
S9, and its DRC, LVS and antenna checks pass. The kit's full deck with its
extra rules (run D3) finds no marker of any Pad rule.

.. pad table begin

The two tables below are generated by ``flow/pad_table.py`` from the pad order
that the floorplan reads (``flow/pad_order.csv``) and the pad cells of the
chip top (``rtl/varberga_oam.sv``). ``make pad-table`` writes them again, and
``make check-pad-table`` fails when they differ from the generator's output.
Each entry gives the signal, then the pad cell, its direction and, for an
output, its drive.

.. list-table::
   :header-rows: 1

   * - Slot
     - North, from the north-west corner
     - East, from the south-east corner
     - South, from the south-west corner
     - West, from the south-west corner
   * - 1
     - | IOVDD
       | sg13g2_IOPadIOVdd, I/O supply
     - | ``atx_ready``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | ``ftx_ready``
       | sg13g2_IOPadIn, in
     - | ``scan_in[1]``
       | sg13g2_IOPadIn, in
   * - 2
     - | IOVSS
       | sg13g2_IOPadIOVss, I/O ground
     - | ``atx_valid``
       | sg13g2_IOPadIn, in
     - | ``ftx_valid``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | ``scan_out[1]``
       | sg13g2_IOPadOut30mA, out, 30 mA
   * - 3
     - | ``mbist_start``
       | sg13g2_IOPadIn, in
     - | ``atx_soc``
       | sg13g2_IOPadIn, in
     - | ``ftx_soc``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | VDD
       | sg13g2_IOPadVdd, core supply
   * - 4
     - | ``mbist_done``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | ``atx_data[0]``
       | sg13g2_IOPadIn, in
     - | ``ftx_data[0]``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | VSS
       | sg13g2_IOPadVss, core ground
   * - 5
     - | ``mbist_fail``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | ``atx_data[1]``
       | sg13g2_IOPadIn, in
     - | ``ftx_data[1]``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | IOVDD
       | sg13g2_IOPadIOVdd, I/O supply
   * - 6
     - | VDD
       | sg13g2_IOPadVdd, core supply
     - | ``atx_data[2]``
       | sg13g2_IOPadIn, in
     - | ``ftx_data[2]``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | IOVSS
       | sg13g2_IOPadIOVss, I/O ground
   * - 7
     - | VSS
       | sg13g2_IOPadVss, core ground
     - | ``atx_data[3]``
       | sg13g2_IOPadIn, in
     - | ``ftx_data[3]``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | VDD
       | sg13g2_IOPadVdd, core supply
   * - 8
     - | ``rst_n``
       | sg13g2_IOPadIn, in
     - | ``atx_clk``
       | sg13g2_IOPadIn, in
     - | ``ftx_clk``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | VSS
       | sg13g2_IOPadVss, core ground
   * - 9
     - | ``clk``
       | sg13g2_IOPadIn, in
     - | ``atx_data[4]``
       | sg13g2_IOPadIn, in
     - | ``ftx_data[4]``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | ``scan_in[0]``
       | sg13g2_IOPadIn, in
   * - 10
     - | ``arx_ready``
       | sg13g2_IOPadIn, in
     - | ``atx_data[5]``
       | sg13g2_IOPadIn, in
     - | ``ftx_data[5]``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | ``scan_out[0]``
       | sg13g2_IOPadOut30mA, out, 30 mA
   * - 11
     - | ``arx_valid``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | ``atx_data[6]``
       | sg13g2_IOPadIn, in
     - | ``ftx_data[6]``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | ``frx_data[0]``
       | sg13g2_IOPadIn, in
   * - 12
     - | ``arx_soc``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | ``atx_data[7]``
       | sg13g2_IOPadIn, in
     - | ``ftx_data[7]``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | ``frx_data[1]``
       | sg13g2_IOPadIn, in
   * - 13
     - | ``arx_data[0]``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | VDD
       | sg13g2_IOPadVdd, core supply
     - | IOVDD
       | sg13g2_IOPadIOVdd, I/O supply
     - | ``frx_data[2]``
       | sg13g2_IOPadIn, in
   * - 14
     - | ``arx_data[1]``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | VSS
       | sg13g2_IOPadVss, core ground
     - | IOVSS
       | sg13g2_IOPadIOVss, I/O ground
     - | ``frx_data[3]``
       | sg13g2_IOPadIn, in
   * - 15
     - | ``arx_data[2]``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | ``scan_en``
       | sg13g2_IOPadIn, in
     - | VDD
       | sg13g2_IOPadVdd, core supply
     - | ``frx_clk``
       | sg13g2_IOPadIn, in
   * - 16
     - | ``arx_data[3]``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | ``scan_in[3]``
       | sg13g2_IOPadIn, in
     - | VSS
       | sg13g2_IOPadVss, core ground
     - | ``frx_data[4]``
       | sg13g2_IOPadIn, in
   * - 17
     - | ``arx_clk``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | ``scan_out[3]``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | ``test_mode``
       | sg13g2_IOPadIn, in
     - | ``frx_data[5]``
       | sg13g2_IOPadIn, in
   * - 18
     - | ``arx_data[4]``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | IOVDD
       | sg13g2_IOPadIOVdd, I/O supply
     - | ``scan_in[2]``
       | sg13g2_IOPadIn, in
     - | ``frx_data[6]``
       | sg13g2_IOPadIn, in
   * - 19
     - | ``arx_data[5]``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | IOVSS
       | sg13g2_IOPadIOVss, I/O ground
     - | ``scan_out[2]``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | ``frx_data[7]``
       | sg13g2_IOPadIn, in
   * - 20
     - | ``arx_data[6]``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | VDD
       | sg13g2_IOPadVdd, core supply
     - | IOVDD
       | sg13g2_IOPadIOVdd, I/O supply
     - | ``frx_soc``
       | sg13g2_IOPadIn, in
   * - 21
     - | ``arx_data[7]``
       | sg13g2_IOPadOut30mA, out, 30 mA
     - | VSS
       | sg13g2_IOPadVss, core ground
     - | IOVSS
       | sg13g2_IOPadIOVss, I/O ground
     - | ``frx_valid``
       | sg13g2_IOPadIn, in

Within a group the pad cells stand 5 um apart. The spare length of a side lies
between north slots 5 and 6, east slots 12 and 13, south slots 12 and 13 and
west slots 10 and 11.

.. list-table::
   :header-rows: 1

   * - Pad cell
     - Direction
     - Drive
     - Pads
   * - sg13g2_IOPadIOVdd
     - I/O supply
     -
     - 5
   * - sg13g2_IOPadIOVss
     - I/O ground
     -
     - 5
   * - sg13g2_IOPadIn
     - in
     -
     - 33
   * - sg13g2_IOPadOut30mA
     - out
     - 30 mA
     - 29
   * - sg13g2_IOPadVdd
     - core supply
     -
     - 6
   * - sg13g2_IOPadVss
     - core ground
     -
     - 6
   * - total
     -
     -
     - 84

.. pad table end

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Direction
     - Source
     - Requirement at the pin
   * - ``clk``
     - in
     - board oscillator
     - 116.64 MHz (8.573 ns), duty cycle 45% to 55%, cycle-to-cycle jitter
       within 0.26 ns, 25 MHz (40 ns) in the scan modes
   * - ``frx_clk``
     - in
     - framer, with its receive data
     - 38.88 MHz within 20 ppm, asynchronous to ``clk``
   * - ``atx_clk``
     - in
     - ATM layer device, with its transmit data
     - 38.88 MHz within 20 ppm, asynchronous to ``clk``
   * - ``ftx_clk``
     - out
     - ``clk``/3
     - forwarded with the ``ftx`` data, duty 48.3% to 51.7%
   * - ``arx_clk``
     - out
     - ``clk``/3
     - forwarded with the ``arx`` data, duty 48.3% to 51.7%

The constraints keep a setup uncertainty of 0.26 ns on every path and take
skew from the built tree, so the uncertainty holds the jitter of ``clk`` and
nothing else. The source's cycle-to-cycle jitter at the pad, board noise
included, must therefore stay within 0.26 ns peak. Hold keeps 50 ps. The
duty range of ``clk`` is a separate allowance of 0.429 ns (5% of the period)
on the paths between unlike edges, because the transmit ports launch data
and forwarded clocks on both edges of ``clk``.

``clk`` must run while ``rst_n`` is low. A receive clock may start late, but
its port leaves reset only after the clock has run for four of its periods
after ``rst_n`` rises. A receive port that runs faster than the transmit port
of its direction needs idle cells or gaps to absorb the difference, or the
FIFO fills and user cells are dropped and counted.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Notes
   * - ``rst_n`` low
     - 16 core cycles (137 ns), with ``clk`` running
     - asserted at once, released through a synchronizer in each clock
       domain, then the table clear
   * - table clear
     - 512 core cycles (4.4 us), generated inside
     - after every chip reset and every MBIST run, and no port accepts a
       cell meanwhile
   * - ``PORT_RESET`` command, any port
     - 48 core cycles (412 ns), generated inside
     - the response comes when the reset has ended, and a receive port
       first finishes a started hand-off to the FIFO
   * - MBIST
     - 5,695 core cycles with the table clear (S15)
     - every functional domain is held in reset

A board brings the chip up in this order:

1. Apply both supplies and start ``clk``.
2. Hold ``rst_n`` low for at least 16 core cycles with ``clk`` running, then
   release it.
3. Start the receive clocks, if they are not running yet. Each receive port
   leaves reset within four of its clock periods after ``rst_n`` rises, or
   after its clock starts.
4. Wait for the table clear (512 core cycles). Meanwhile ``atx_ready`` stays
   low, ``frx`` cells are dropped and both transmit ports send ``valid`` low.
5. Once ``atx_ready`` rises, configuration cells can be sent on ``atx``.

A single port can be reset with ``PORT_RESET`` without disturbing the
others. A cell in transfer on a receive port is lost, and a transmit port cut
in mid-cell leaves a runt at the far device.

Configuration channel
---------------------

The host reaches the chip through the ATM layer device. It sends each
command as one cell on ``atx`` with VPI 0 and VCI 31, and the chip answers
with one response cell on ``arx`` with VPI 0, VCI 31 and PTI 0. Payload byte
0 holds the opcode and byte 1 a tag that the response returns, so that the
host can match responses to commands. Alarm events arrive on the same
channel unasked, with byte 0 at 0xE0. The formats are given in the Interface
specification (Configuration).

Commands are executed one at a time in arrival order, and two more can
wait. A host must therefore keep at most three commands outstanding, or the
fourth is dropped without a response and counted in ``CMD_DROPS``. The
response queue has two places, and it drops responses (``RSP_DROPS``) only
while ``arx_ready`` is held low or the receive direction has no free slot. The
ATM layer device must take VPI 0, VCI 31 out of the ``arx`` stream and pass it
to the host.

A host sets the chip up in this order:

1. ``REG_READ`` of ``ID`` (0x4F414D05 for layout revision 5, 0x4F414D04 for
   revision 4, 0x4F414D03 for revision 3, 0x4F414D02 for revision 2, 0x4F414D01 for revision 1) and ``STATUS``, which shows the table clear done and each port
   out of reset.
2. ``REG_WRITE`` of ``HASH_SEL`` before any connection is added, and of
   ``TICK_SLOTS`` (1,458 gives 1 ms).
3. ``CONN_ADD`` for each connection, which returns its connection number.
   Status 1 refuses a third key in a set.
4. ``CTX_READ``, ``PM_READ`` and the counters for monitoring, ``LOOPBACK``
   for a loopback test, and ``PORT_RESET`` to restart a port.

After a chip reset or an MBIST run every register is at its reset value and
every table is empty, so the host must provision again.

Layout revisions
~~~~~~~~~~~~~~~~

The low byte of ``ID`` is the layout revision. Layout revision 1 (release
1.5) reads 0x4F414D01 and sends byte 5 of every alarm event as zero. Layout
revision 2 (release 1.6) reads 0x4F414D02 and sends in byte 5 the tick of
report, the tick in which the response queue took the event (Interface
specification, Alarm events and Tick count). Layout revisions 3 (release
1.7), 4 (release 1.8) and 5 (release 1.9) read 0x4F414D03, 0x4F414D04 and
0x4F414D05, send the tick of report as revision 2 does, and differ from the
revision before where the Specification (Layout revisions) says. From
revision 4 on a held port delays only the scan's requests for its own
builder, so the other port keeps its CC and RDI cells. On revision 5 a
request that is refused in the last 24 slots of a short tick is still
offered in that tick. A host reads ``ID``
once after each reset, and takes byte 5 as a tick only where the revision
reads 2 or more. The stamp tells the host that the change of
state happened no later than that tick. It does not order events beyond
their arrival, and after a wait of 256 ticks or more it is ambiguous.

Cell port timing
----------------

The windows are those of the Interface specification (Cell ports), at the
chip's pins. The constraints assume a board driver as strong as the kit's
sg13g2_buf_4 at every input and 10 pF at every output. Trace skew between a
forwarded clock and its data on the board comes out of the far device's own
margin. Slack is the margin left after the 0.26 ns setup and 50 ps hold
uncertainty and 5% OCV.

.. list-table::
   :header-rows: 1

   * - Pins
     - Window at the pins
     - Slack, slow / typical / fast (ns)
     - Run
   * - ``frx`` and ``atx`` data, ``soc``, ``valid`` in
     - valid 4.5 ns before and after every edge of the port clock
     - at least the chip's worst paths, setup 0.369 / 1.665 / 2.313 and hold
       0.230 / 0.141 / 0.073, which are core paths
     - S15
   * - ``ftx`` and ``arx`` data, ``soc``, ``valid`` out
     - valid 3.5 ns before and after every edge of the forwarded clock,
       into 10 pF
     - met in every mode at every corner (slack check, 81 of 81 items);
       per-pin figures in the run's timing reports
     - S15
   * - ``ftx_ready``, ``arx_ready`` in
     - asynchronous
     - a cell may start up to three byte times after ready falls
     -
   * - ``atx_ready`` out
     - asynchronous
     - the far device must start no new cell while it is low
     -

The registers on the port paths lie within 0.335 ns of their clocks' mean
arrival at the slow corner (port skew of run S15).

Test modes
----------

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
     - chain inputs
   * - ``scan_out[3:0]``
     - open
     - chain outputs
   * - ``mbist_start``
     - from a controller, or tied low
     - a rising edge starts memory BIST
   * - ``mbist_done``, ``mbist_fail``
     - to a controller, or open
     - BIST result

In scan shift and scan capture, ``clk`` runs at 25 MHz (40 ns), both receive
domains are clocked from ``clk``, ``rst_n`` drives every reset directly and
must be held high, and every clock gate is open. The receive port clocks are
ignored, and the transmit ports forward ``clk``/3. The tester's times count
from the rising edge of ``clk`` at the pad.

.. list-table::
   :header-rows: 1

   * - Mode
     - Inputs driven
     - Outputs strobed
   * - scan shift
     - ``scan_in`` 0 to 10 ns, every other input held still
     - ``scan_out`` at 30 ns
   * - scan capture
     - every input 0 to 10 ns
     - every output at 30 ns, except the 20 transmit data pins (``ftx`` and
       ``arx`` data, ``soc`` and ``valid``) at 35 ns

The transmit data pins strobe later in capture because they are launched on
the falling edge of ``clk`` and settle up to 11.44 ns later into 10 pF at the
slow corner. The four chains hold 2,098, 2,097, 2,097 and 2,098 flip-flops
on the release layout, so a load takes 2,098 cycles (83.9 us). No scan
patterns are delivered, because the flow has
no pattern generator.

Memory BIST
~~~~~~~~~~~

Memory BIST runs in the functional mode at the full clock rate
(``test_mode`` and ``scan_en`` low), after a chip reset and its table clear:

1. Raise ``mbist_start``. The chip takes the rising edge through a
   synchronizer, holds every functional domain in reset and waits until every
   bank engine is idle.
2. The sequencer runs March C- on all ten macros together, 5,120 cycles on
   the 512-word macros, with two idle cycles around each edge of the macros'
   BIST enable, and then clears the tables.
3. ``mbist_done`` rises 5,695 core cycles (48.8 us) after the start edge,
   within 2 cycles, for a start after the table clear. A start during the
   table clear ends up to 512 cycles later. ``mbist_fail`` is then valid, 1 if any macro failed.
   Both hold until the next rising edge of ``mbist_start`` or a chip reset.

``atx_ready`` stays low and no transmit port sends a cell during the run.
Traffic resumes once ``atx_ready`` rises, and the host must provision
again. The cycle count is from the BIST simulation of the release netlist in
run S15, which also caught a stuck read bit in each of the ten macros
(``runs/bist.rst``).

Far-end performance monitoring
------------------------------

A far end agrees with the chip's F4 and F5 block counts, and its lost,
misinserted and errored block totals stay at zero on a clean path, only when
it counts the same cells. The chip counts user cells with PTI 0xx only,
CLP 0 and 1 together.

.. list-table::
   :header-rows: 1

   * - Flow
     - Counted in a block
     - Left out
   * - F5, a VC
     - PTI 0xx cells of the VC
     - F5 OAM cells (PTI 100 and 101), PTI 11x cells
   * - F4, a VP
     - PTI 0xx cells of every VCI of the VP, except VCI 3 and 4
     - F4 OAM cells (VCI 3 and 4), F5 OAM cells of the VP's VCs, PTI 11x
       cells, and every cell that the chip inserts

An F4 far end must therefore leave F5 OAM cells and PTI 11x cells out of its
blocks. The only cells that the chip inserts with PTI 0xx are the responses
and alarm events on VPI 0, VCI 31, so an F4 flow on VP 0 in the receive
direction agrees only if the far end also leaves VCI 31 out.

The chip queues each FPM cell behind the last user cell of its block, so the
far end sees the block boundary where the chip counted it. A block ends only
while the FIFO has room for the FPM cell (in the receive direction, while it
holds fewer than six cells), so a block can run longer than its nominal
size. The far end must take the block length from the TUC difference of
consecutive FPM cells, not from the block size.

Spare cells
-----------

Spare groups make up about 1% of the logic instances (fill, decap, tap,
antenna, pad and macro cells not counted), and no cell lies farther than
250 um from a group. The core is divided into 10 x 10 tiles with a group near
the centre of each. A group holds sg13g2_dfrbp_1, sg13g2_mux2_1,
sg13g2_nand2_1, sg13g2_nor2_1 and sg13g2_a21oi_1, with its inputs on two tie
cells and the flip-flop's clock tied low.

The spare-cell map ``runs/spare_map.csv`` gives each spare cell's group,
tile, instance, master, role, place in um and state, free or used.
``checks/spares.py`` (``make check-spares``) writes it from the final DEF,
measures the distance from every cell to its nearest group with a free
cell, and fails when either rule is missed. In run S15 it found 100 groups of
500 cells, 1.04% of 47,941 logic instances, every spare free, and the
farthest cell 209.5 um from a group. On an ECO layout the check
(``SPARES_ARGS=--allow-used``) takes a fully wired spare as used and any
other wiring of a spare as a fault.
