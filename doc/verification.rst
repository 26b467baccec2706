Verification
============

The chip is verified at its pins by one self-checking testbench,
``varberga_oam_tb``, against expected results from a cell-level reference
model. Both were written from the Interface specification, without the RTL.
Later cases were written the same way. The RTL was read only to explain a
run that failed and to build changed copies of it, outside the checkout,
that a new check had to catch.
The bench drives the four cell ports, the ready inputs, ``rst_n`` and
``mbist_start`` exactly as a framer and an ATM layer device would, and checks
every cell that leaves ``ftx`` and ``arx``.

Testbench
---------

The bench runs ``clk`` at the period given by ``+period_ns`` (default
8.573 ns). It starts with ``rst_n`` falling 1 ps after time zero and the
design's assertions turned off for the first four core cycles, so that a
random start state meets its asynchronous resets before any assertion is
judged. ``frx_clk`` and ``atx_clk`` run free with a nominal period of three
core periods, a start phase of their own, and an offset in parts per million
that a run can change. Their edges are placed on an absolute time grid, so an
offset of a few ppm is kept exactly over a long run. Receive data changes half
way between port clock edges. ``scan_en`` and ``scan_in`` are held at 0, and
so is ``test_mode`` except in two places of ``reset_mid``: eight capture
clocks on the idle chip and one chip reset.

Each run reads seven files from ``tests/cases/RUN/``: the two receive-port
streams, a control stream, two key tables and the expected cells of the two
transmit ports. A port stream holds cells (written out in full, or as a burst
of generated user cells over a key table), idle byte times, clock offsets and
phase steps, and waits on responses or on flags raised by another stream. A
stream can also idle until its next byte falls on a rising or a falling
port clock edge, until ``atx_ready`` is high, or until the first bytes of a
given response have left ``arx``. The ``atx`` driver starts no cell while
``atx_ready`` is low. The control stream applies resets, starts memory BIST,
holds ``ftx_ready`` and ``arx_ready``, sets ``test_mode``, and opens the window
in which cell rates are measured.

A cell record can carry idle byte times before the cell and one gap before
one of its bytes. A port stream can also turn on drawn gaps. From then on
every 53-byte cell on that port, user or configuration cell, is sent with
``valid`` low for some byte times before some of its bytes, until the stream
turns the gaps off again. The gaps come from a 32-bit xorshift generator
(shifts 13, 17 and 5) started from a seed in the stream, which also gives
the least count ``A``, the most count ``B`` and the longest gap ``L``. For
each cell a first draw ``d`` gives ``A + d mod (B - A + 1)`` gaps. Each gap
then takes one draw ``d``, which places it before byte ``d mod 53`` (0 is
before the first byte, 52 before the last) and gives it
``1 + (d >> 8) mod L`` byte times. Gaps at one byte add up. An odd gap
moves every later byte to the other edge of the port clock. The case writer
runs the same generator and steps its time by the gap bytes. The record
that turns the gaps off carries the writer's total of gap bytes and its
last generator value, and the run fails when the bench's own differ. The
case writer refuses a section in which no cell has a gap before its first
byte or before its last byte, or in which the gap bytes inside every cell
are all odd or all even.

The transmit ports are captured on both edges of their forwarded clocks. A
byte that changes less than 3.5 ns from a forwarded edge is an error. This
check is switched off in the reset runs, where the forwarded clock itself may
restart. Every captured cell is decoded into a short descriptor: a generated
user cell by its seed, a built cell (fill 0x6A, good CRC-10) by its header and
payload bytes 0 to 10, anything else as raw bytes, which never match.

Expected cells come in three kinds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Matched
     - Used for
   * - ordered group 1
     - in order
     - passed cells and FPM cells
   * - ordered group 2
     - in order
     - command responses
   * - ordered groups 4 and 5
     - in order
     - passed cells around the transmit FIFO holds of ``backpressure`` and
       the fills of ``reset_together``, whose losses are counted apart
   * - unordered
     - any time, between a least and a most count
     - CC, AIS, RDI and loopback cells, alarm events, FPM cells whose block
       end depends on FIFO occupancy

An ordered entry can be marked as one that may be lost (cells around a reset,
user cells at a full transmit FIFO, responses at a held ``arx``). The number
lost can be held against a counter read in the same run, together with any
cells that the run sends into a full FIFO and leaves out of the expected
files, and two counter reads of one run can be required to be equal. A
transmit-port reset is commanded at least one slot after the last cell that must arrive
whole, because a cell stays in transfer at the transmit pad for about 90
cycles after its last byte was received. Response fields that
depend on timing (the tick stamps of a context entry, counters read while
cells are being dropped) are masked. A run passes when every cell seen was
expected, every ordered entry that may not be lost was seen, every unordered
entry reached its least count, the runt counts stayed within the run's limit
and no check fired. The last line is ``BENCH PASS`` or ``BENCH FAIL``. Every
run has a watchdog in core cycles.

Several checks are turned on by a run. With the latency check on, every probe
cell must leave within ``24.5 + 1.5 x STAGE_BYTES`` core cycles of its first
byte (Specification, Functional floor), measured as for the
``latency_cycles`` figure below, with ``STAGE_BYTES`` read from
``oam_pkg``. A command cell can be timed. Its
response must then start on ``arx`` within the run's response limit, counted
from the forwarded edge that captures the command's last byte. With a restart
limit on a transmit port, a cell that follows a runt on that port must start
within the limit of the runt's last byte. The ``reset_together`` run sets 113
cycles on ``ftx``: the 48-cycle port reset, which starts within a byte time
of the runt's last byte, and the 64 cycles in which a waiting cell must start
after the reset (Readings of the specification).

A run can set a backlog limit of a number of slots. Every probe cell sent
after that must leave within the latency limit plus that many slots of 79.5
cycles, and the bench prints these latencies in the order of the probes. They
are kept out of the ``latency_cycles`` figure. A run can also open a window on
``atx_ready`` and close it with a least length, which the longest span of
``atx_ready`` low inside the window must reach.

An FPM monitor follows one transmit block source on ``ftx`` from before its
first cell. It counts the connection's user cells with PTI 0xx that leave
``ftx`` and adds their payloads to a BIP-16. Each FPM cell of the connection
must carry the next MCSN, a TUC advanced by exactly that count since the
previous FPM cell, and that BIP-16. At the end of the run fewer cells than a
block may be left over, so that an FPM cell that never leaves is caught.

Other checks run all the time: no transmit port sends ``valid`` and
``atx_ready`` stays low while ``rst_n`` is low and during memory BIST,
``atx_ready`` is never low for more than 64 slots outside a reset, no cell
starts on ``ftx`` or ``arx`` more than three byte times after its ready input
fell, no valid byte leaves outside a cell, and ``mbist_fail`` is 0 when
``mbist_done`` rises.

Reference model
---------------

``model/oam_model.py`` is a transaction model of the chip in Python 3.11 with
the standard library only. It takes whole cells on the two receive ports and
configuration commands, and gives the cells that leave each transmit port, the
responses, the alarm events and the contents of the lookup, context and
performance banks. Time is counted in core cycles. A tick lasts ``TICK_SLOTS``
times 80 cycles, and the timer scan runs at the start of each tick over every
provisioned connection. The model has no FIFO, builder or queue occupancy, so
cells whose number or place depends on them (CC and RDI cells, events in a
storm, FPM cells of a block that grows at a full FIFO) are checked by count
ranges, not by position. Transmit FPM cells of that kind are checked in full
by the FPM monitor.

``model/make_cases.py`` builds each run through ``model/case_writer.py``: it
writes the stimulus streams and feeds the same cells, at their estimated
arrival times, to the model, whose outputs become the expected files. Run
``make cases`` after changing either.

``tb/run_bench.py`` builds the bench in Verilator with the kit's pad, cell and
SRAM models and runs every run of ``design.json``, or the runs named on its
command line. Its options are listed below.

.. list-table::
   :header-rows: 1

   * - Option
     - Use
   * - ``--build DIR``
     - build folder under the checkout, default ``build/bench`` or
       ``$BENCH_BUILD``
   * - ``--stage-bytes N``
     - build against a copy of ``oam_pkg`` in the build folder with
       ``STAGE_BYTES`` set to N, which must be even and within 28 to 106;
       the rtl is not changed
   * - ``--random-start SEED``
     - start every register, memory and latch of the design at random
       values from SEED
   * - ``--no-build``
     - run the bench already built in the folder

``make bench-floor`` (``tb/bench.mk``) runs every run, or those named in
``BENCH_FLOOR_RUNS``, with ``STAGE_BYTES`` at ``BENCH_FLOOR_BYTES``, the functional
floor of the specification (Staging buffers and STAGE_BYTES), which is 58
bytes. ``make bench-random`` runs every run from a random start with
``BENCH_SEED``. The ``reset_min`` and ``reset_together`` runs of
``design.json`` carry a random start of their own
(``+verilator+rand+reset+2`` with a fixed seed), so that the sign-off bench
check starts them from a random state too.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 36 30 20

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - 512 connections a direction with consecutive keys added by command
       (block sink on receive, block source on transmit), a refused 513th key
       and a key already present, tick at its 24-slot minimum; both
       directions at full load with FPM cells; polling at full receive load
       with an idle cell every 16 cells; 40 latency probes with the receive
       clocks at -20, -10, 0, 10 and 20 ppm and stepped phases
     - every cell and response; 61 bank 1 totals and 35 bank 0 entries; drop,
       refusal, overrun and cell counters; figures
     - DR-03, DR-04, DR-06, DR-08, full-load activity
   * - ``idle``
     - idle cells only on ``frx`` after a connection's CC cells stop; a
       receive connection added and read; CC cells resume; last, idle cells
       both ways with the scan running and nothing to build
     - LOC declared and cleared once each, RDI and CC cells built, responses
       and context states
     - DR-01
   * - ``idle`` (end)
     - idle cells only on ``frx`` with ``TICK_SLOTS`` at 1,458 (1 ms);
       three bursts of 3, 4 and 5 commands in consecutive ``atx`` slots
       (register reads, context and bank reads of a receive connection)
     - every response, each starting on ``arx`` within 159 cycles (two
       slots) of its command's last byte
     - R3-4
   * - ``reset_mid``
     - each reset alone in mid-traffic: ``rst_n`` at 16 cycles,
       ``PORT_RESET`` of each port, memory BIST; a cell on ``atx`` and a cell
       on ``frx`` started in the byte time in which ``atx_ready`` rises after
       ``rst_n``; a cell on ``frx`` started as the ``PORT_RESET`` response
       starts on ``arx``; a cell on ``frx`` paused after 20 bytes across its
       port's reset and finished with 33 valid bytes after the response;
       ``test_mode`` at 1 for eight cycles on the idle chip after the BIST
       traffic, then both settings and the 13 event counters read back;
       last, ``rst_n`` for 16 cycles with ``test_mode`` at 1, then a
       functional chip reset and traffic
     - traffic after each reset, the first cells after each reset arrive,
       the paused cell never leaves, registers back at reset values, tables
       cleared, ``mbist_done`` and ``mbist_fail``; settings and counters
       unchanged by the capture clocks; ``atx_ready`` low and no ``valid``
       on the transmit ports while ``rst_n`` is low in test mode
     - reset requirements, DR-12
   * - ``reset_min``
     - from a random start; ``rst_n`` at 16 cycles in each of the 45 core
       cycles after the last byte of a cell on both receive ports, with
       stepped sub-cycle phase; ``PORT_RESET`` of ``frx`` at 27 byte offsets
       of a cell; ``PORT_RESET`` of ``frx`` at 107 points 0.5 core cycles
       apart, from shortly before the last byte of a cell to past the end
       of its hand-off to the FIFO; ``PORT_RESET`` of ``atx`` cutting the
       next cell at 14 byte offsets; receive clocks at -13 and +17 ppm, and
       at nominal rate for the hand-off sweep
     - no stale, partial or corrupt cell leaves, the cell at the reset
       leaves whole or not at all, every cell sent after the reset arrives
       in order
     - DR-11, R3-5
   * - ``reset_together``
     - from a random start; ``PORT_RESET`` of all four ports at once;
       ``rst_n`` at every third cycle from the end of a ``PORT_RESET``
       command to 60 cycles after it, across the whole 48-cycle port reset;
       ``ftx`` and ``arx`` resets at 8 byte offsets of a cell in transfer,
       on ``ftx`` in a backlog released by ``ftx_ready``; ``rst_n`` during
       memory BIST; a second BIST after a finished one, then ``rst_n``
     - as ``reset_min``, runts at most one a transmit reset, ``mbist_done``
       cleared by ``mbist_start`` and by ``rst_n``
     - DR-11, DR-12
   * - ``reset_together`` (end)
     - ``PORT_RESET`` of ``ftx`` with three cells held back by ``ftx_ready``
       and more behind the command, ``ftx_ready`` released 0 to 168 cycles
       after the held cells in 29 steps, so that the reset meets the backlog
       at a different byte each time
     - the cell after the cut starts on ``ftx`` within 113 cycles of the
       runt's last byte, every cell sent after the reset arrives
     - restart after a transmit-port reset
   * - ``reset_together`` (fills)
     - the transmit FIFO filled twice, first after the chip reset at the
       start and again after the ``ftx`` resets above have cut their cells:
       ``ftx_ready`` held low for 84 slots while 14 user cells are sent on
       ``atx``, so that ``atx_ready`` rises again after its 64 slots and
       the FIFO overflows
     - each time the first ten cells (one at the port and nine in the
       FIFO's places, Interface specification, Flow control) leave in
       order, the cells lost equal
       ``TX_FIFO_DROPS``, and the second fill loses exactly as many cells as
       the first
     - SF-6
   * - ``vp_vc``
     - transmit VP 7 with FPM source and CC source over VCs 7/40 and 7/41
       (with PTI 0xx variety), VC 7/50 with CC source whose F5 CC cells fall
       inside VP blocks; receive VP 8 sink with LOC detection over VCs 8/80
       and 8/81, with errored, lost and misinserted blocks; one more VP a
       direction with LOC detection, alive only through a VC's cells and
       placed in way 1 of its set
     - F4 and F5 FPM cells in place and exact; F4 and F5 totals; no LOC on
       the VPs while their VCs carry cells (context read in mid-traffic),
       LOC once they stop
     - DR-02, R2-2
   * - ``fpm_order``
     - block ends while ``ftx_ready`` or ``arx_ready`` holds cells in the
       FIFO; a receive source at full load with ten responses inserted
     - each FPM cell right behind its block's last user cell, and an FPM
       monitor on the transmit source; no receive drop and no lost user cell
       with a marker at a FIFO of six
     - DR-05, R2-1
   * - ``fpm_order`` (end)
     - ``frx`` at full load with ``arx_ready`` held low for 12 slots, so that
       the receive FIFO fills; two reserved cells (VPI 0, VCI 31) back to
       back on ``frx``, then two timed register reads in consecutive ``atx``
       slots while the full load goes on for 30 more slots
     - both responses start on ``arx`` within 238 cycles of their command's
       last byte, the user cells lost at the full FIFO equal
       ``RX_FIFO_DROPS``, and every cell sent after the hold arrives
     - freed slots (Cell order)
   * - ``backpressure``
     - ``ftx_ready`` low for 200 slots under ``atx`` traffic and commands;
       then ``arx_ready`` low for 200 slots with six commands sent, while
       two transmit block sources get their first 120 cells (PTI 000, 010
       and 111)
     - ``atx_ready`` low at most 64 slots, responses during the hold,
       ``TX_FIFO_DROPS`` equal to the user cells lost, two responses kept and
       ``RSP_DROPS`` equal to those lost, transmit traffic through the
       ``arx`` hold
     - DR-13
   * - ``backpressure`` (end)
     - six loopback cells back to back on ``frx``, turned around into
       ``ftx`` against full-rate ``atx`` traffic; ``ftx_ready`` low for 100
       slots from an empty FIFO, with a watched connection's user cells sent
       once the port and the nine places are full (a block end in the eighth
       place among them); a 40-slot hold after the FIFO has drained; a block
       end in the ninth place of a held FIFO
     - 24 user cells after the turnarounds within the latency limit plus
       three slots; the watched connection's context entry (AIS still set)
       and both performance entries, read while the FIFO is full, as if its
       dropped cells had never been sent; ``atx_ready`` low for at least 37
       slots of the 40-slot hold with every user cell kept; FPM monitors on
       both sources; ``TX_FIFO_DROPS`` equal to the cells lost in the holds
       and the watched cells; ``LB_DROPS`` zero
     - SF-1, SF-2, N3-2, last free place (Readings of the specification)
   * - ``commands``
     - every opcode and register, bad opcodes, registers and arguments; the
       four hash folds with two keys of one set, a third refused and a
       duplicate; delete, re-delete and commands on a deleted connection;
       sink blocks then ``PM_CLEAR``; delete and re-add at nine offsets
       against an AIS cell in flight
     - every response exactly
     - DR-03 (folds and refusal), DR-14
   * - ``commands`` (end)
     - 512 distinct random keys (114 of them VP keys) added in the receive
       direction with ``e2e_end`` under fold 0, each followed on ``frx`` by
       one end-to-end CC cell of the key (F5 for a VC, F4 for a VP) once its
       response has left; then 16 full sets that refused a key, in which one
       connection is deleted (way 0 in eight sets, way 1 in the other
       eight), the refused key is added and takes the freed way, and the
       deleted key is refused, each followed by a cell of the key and of the
       set's other key
     - every response exactly, so every status and connection number;
       ``ADD_REFUSED`` after the 512 adds and after the re-adds; each cell
       terminated when its key is in the table and passed unchanged on
       ``arx`` when it is not. With this seed the first refusal comes at the
       39th add and 366 keys fit, against about 69 and 374 in the Interface
       specification (Lookup table)
     - DR-03 (random keys), freed ways
   * - ``oam_flows``
     - AIS, RDI, loopback, CC and bad-CRC cells on VC and VP flows, ended and
       passing; ``LOOPBACK`` in each direction and its return; a transmit
       connection's CC cells
       stopping and its block sink; runts (idle ones too), a reserved cell, a
       bad HEC, gaps inside cells, valid bytes outside a cell, PTI 110 and 111
     - events, RDI and turned-around cells, the ``LOOPBACK`` cell on ``arx``
       exactly once, context states, CRC, runt, reserved and cell counters
     - cell processing table
   * - ``store_forward``
     - both receive clocks 20 ppm fast; 48 groups of three back-to-back
       cells on ``frx`` and ``atx``, with a phase step of 5/16 of a core
       period between groups, so that the groups meet every 1/16 of the
       port period; 60 back-to-back cells; 16 groups of three cells a port
       with drawn gaps (5 to 20 gaps a cell, 1 to 8 byte times each) and no
       other idle time, with the same phase steps, the middle cell of each
       ``atx`` group a register read; then 18 lone probe cells a port at
       -20, 0 and +20 ppm, first byte on rising and on falling edges, with
       ``valid`` low after each; 12 lone probe cells a port with drawn gaps
       at the same rates; a lone configuration cell on each edge, without
       and with drawn gaps
     - every cell whole and in order, each probe's latency less its gaps
       within ``24.5 + 1.5 x STAGE_BYTES``, each response within two slots,
       the drawn gaps equal to the case writer's; figures
     - R3-1 and N3-1 (also at the floor depth with ``make bench-floor``),
       R3-3, R3-2 by latency
   * - ``store_forward`` (end)
     - VP 0 and VC 0/5 provisioned in both directions with block sinks and
       end-to-end flows ending there; on ``frx`` and ``atx``, two bursts a port
       of 96 back-to-back cells with byte 1 on a falling edge and an empty
       byte time before byte 2 or before byte 4, most of them on VPI 0 with
       VCI 1 to 15 (user cells with every PTI, F4 and F5 CC cells, F4 and F5
       FPM cells), mixed with cells of other connections; idle cells with
       a gap before byte 4 between signalling cells; a reserved cell on
       ``frx`` and a command on ``atx`` between the bursts
     - every passed cell in order, the F4 and F5 blocks of VP 0 and VC 0/5
       and of a third connection checked with nothing lost, misinserted or
       errored, both banks and the context of every connection read back,
       ``RX_RESERVED_DROPS``
     - Cells on VP 0, sign-off mutant 21
   * - ``fibre_cut``
     - 512 receive connections with consecutive keys and CC sink, events and
       RDI; a refused 513th key; a CC cell each, then none, with the tick cut
       from 2,000 to 24 slots; 24 transmit connections with CC sink and
       events, added just before the cut, whose events meet the receive
       storm at the response queue; commands during the event storm
     - one LOC event a connection in each direction, so that no event is
       lost where both directions offer one, at least one RDI cell a
       receive connection, every response, ``RSP_DROPS``
     - DR-03, R2-4
   * - ``scan_held_port`` (after ``stamp_both_directions``)
     - ``TICK_SLOTS`` 110; 40 VC connections a direction whose cells meet
       one builder, 80 a tick, with connections in lower table entries whose
       requests need the held port's builder: with ``arx`` held, transmit CC
       and receive RDI cells behind 3 receive CC and 3 transmit RDI
       connections, then the same 80 behind 6 LOC events a direction alone;
       with ``ftx`` held, receive CC and transmit RDI cells behind 3 transmit
       CC and 3 receive RDI connections
     - each of the 80 sends exactly one cell on the free port in each of 8
       ticks (4 behind the events), from the seventh tick start after the
       port is held; the blocking connections send at least one cell once
       it is released, and every LOC event leaves once
     - a held port at the timer scan; layout revision 3 fails all three
       phases
   * - ``scan_short_tick`` (after ``stamp_held``)
     - ``TICK_SLOTS`` 40; 16 VC connections a direction with ``cc_source``
       only, then 16 a direction with ``cc_sink`` and ``rdi_gen``, placed in
       table entries 448 to 510 at 2 or 4 entries apart, where the scan meets
       them in the last 24 slots of the tick; no cells sent
     - each connection sends exactly one CC cell in each of 12 ticks from
       the third tick start after the adds, and exactly one RDI cell on the
       other direction's port in each of 12 ticks once LOC is declared
     - a builder loaded to ``TICK_SLOTS`` - 24 requests at a short tick;
       layout revision 4 fails both phases in both directions

Figures
-------

The ``workload`` run prints three figures, and ``store_forward`` prints
``latency_cycles`` and ``staged_bytes`` as well. The sign-off command takes
the largest ``latency_cycles`` over the runs. ``slot_cycles`` is the mean time
between cell starts at each transmit pad over a window of 1,200 to 1,500
cells in each direction, the larger of the two, with both receive clocks at
nominal rate. The window opens after both directions have carried their whole cell
mix (user cells, received and built FPM cells) once, because a pipeline that
first meets an OAM cell takes a one-time step in latency, which a short window
would report as lost rate. ``latency_cycles`` is the largest time from the
forwarded edge that captures a probe cell's first byte at ``frx`` or ``atx``
to the forwarded edge that sends it at ``arx`` or ``ftx``, over the probes
sent into an empty pipeline. The time of the byte times with ``valid`` low
between a probe's first and last byte is taken off, because a cell is
handed on only once its last byte has crossed. A gap before the first byte
is not part of the time. ``staged_bytes`` is ``oam_pkg::STAGE_BYTES``.

Two more pairs of figures mark windows for the power measurement.
``load_from_ns`` and ``load_to_ns`` (from ``workload``) bound the full-load
window above. ``idle_from_ns`` and ``idle_to_ns`` (from ``idle``) bound ten
ticks of idle cells in both directions with the scan running at the 24-slot
tick and no cell to build, which is more scan activity than the production
tick of 1 ms gives.

Gaps in valid
-------------

The drawn gaps of ``store_forward`` give 48 sustained cells a port, of
which 33 on ``frx`` and 39 on ``atx`` follow the previous cell with no
gap before their first byte, and 24 lone probes. Gaps fall before the first
byte of 28 cells and before the last byte of 32 cells, and about half the
cells have an odd number of gap bytes inside them. The run was taken at
both depths with the design's assertions on.

.. list-table::
   :header-rows: 1

   * - Build
     - Result
   * - 64 bytes
     - pass, 60 probes, largest latency 104.59 cycles (limit 120.5)
   * - 58 bytes (``make bench-floor``)
     - pass, largest latency 104.59 cycles (limit 111.5)
   * - 56 bytes
     - ``staging_overrun`` fires on ``atx`` at 13,875 ns, in the groups
       without gaps. A copy of the run with only the sustained gappy traffic
       fires it on ``frx`` at 21,154 ns and on ``atx`` at 15,084 ns
   * - ``port_ingress`` from before the packing fix, at 58 and 64 bytes
     - the run before the gaps were added passes. This run fires
       ``staging_overrun`` on ``frx`` at 155,304 ns, 1.8 us into the gappy
       traffic. At 58 bytes with the assertions off it fails on corrupt
       cells at ``arx`` and ``ftx``

The 24 gappy probes left 100.28 to 104.23 cycles after their first byte
once their inner gaps (24 to 154.5 cycles) were taken off, against 100.55 to
104.59 cycles for the probes without gaps. Counted with their gaps they took
up to 255.55 cycles, and a copy of the bench without the subtraction failed
every one of them. The two
gappy configuration cells were answered within 25.4 cycles of their last
byte. With a generator that shifts right by 16 instead of 17, the case
writer refuses the lone ``frx`` probes, which then have no gap before the
first byte. With that check taken out it writes a run in which every cell
still arrives, and which fails only on the five gap checks.

Cells on VP 0
-------------

Bytes 0 to 2 of a cell on VPI 0 with VCI 1 to 15 are zero, as in an idle
cell, and the ingress must wait for byte 3 before it drops anything. The end
of ``store_forward`` provisions VP 0 (continuity sink, end-to-end flow
ended, block sink), VC 0/5 (end-to-end flow ended, block sink) and one more
VC in each direction, primes each block sink with an FPM cell, and then
sends two bursts a port, on ``frx`` and ``atx`` at once. In the first burst
every cell has one empty byte time before byte 2, in the second before byte
4, and byte 1 of every cell falls on a falling port edge. Each burst holds 96
cells back to back, so that byte 1 of every second cell shares a staging pair
with the last byte of the cell before it. Its first 32 cells mix cells of
the other VC and of unprovisioned VCs with zero-header cells. The remaining
64 are all zero-header cells: user cells on VCI 1, 2, 5, 9, 15 and one
more VCI from 6 to 15 a burst, with PTI 0, 1, 2, 3 and 6 and CLP 0 and 1, F4 CC cells on VCI 3 (passed) and VCI 4
(terminated), F5 CC cells of VC 0/5 (terminated) and of VC 0/7 (passed), and
last the FPM cells that end the blocks of VP 0 and VC 0/5 (terminated).
Sixteen more cells follow each burst: signalling cells and idle cells
(header 00 00 00 01) alternating, the idle cells with an empty byte time
before byte 4. Between the bursts a reserved cell arrives on ``frx`` and a
command on ``atx``, and neither may be counted in the blocks of VP 0.

The staging buffer packs the valid bytes into pairs (Specification, Ingress
store), so cell *p* of a burst starts 53 *p* bytes after the burst's first
byte. Because 53 and 64 have no common factor, zero-header cells at 64
consecutive positions start at every byte of a 64-byte buffer, and so at
both lanes of all 32 pairs, whatever pair the burst starts at. The case
writer refuses a burst in which that does not hold. The same 64 positions
cover every byte of the 58-byte buffer of ``make bench-floor``.

The run checks every passed cell in order on ``ftx`` and ``arx``, the block
results of VP 0 and VC 0/5 (two blocks each) and of the other VC (one
block), with nothing lost, misinserted or errored, both banks and the context of all
six connections, and ``RX_RESERVED_DROPS``. ``store_forward`` passes at 64
and at 58 bytes with the design's assertions on, and took 6.8 s against
4.5 s before.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``store_forward``
   * - unchanged
     - passes
   * - mutant 21 (pair 3, second lane on the inverted port clock) in ``atx``,
       ``make test-mutant21-chip``
     - fails: zero-header cells of the ``atx`` bursts are lost and the cells
       behind them arrive out of order on ``ftx``
   * - the same in ``frx``
     - fails on ``arx`` in the same way
   * - the same lane of each of the 32 pairs, in ``atx`` and in ``frx``,
       ``make test-mutant21-pairs``
     - fails at every one of the 64. The first error falls between cycles
       40,007 and 58,833, inside the new part of the run (the run before
       it ended at cycle 39,917). In two of them it is a block read back,
       and no passed cell is missing

Memory BIST on the final netlist
--------------------------------

``tests/bist/bist_tb.sv`` runs memory BIST on the routed netlist with the
kit's cell, pad and SRAM models, in four states with zero delay. Every
register and memory starts unknown. The testbench holds ``rst_n`` low for 16
core cycles, waits 1,200 cycles for the table clear with all three clocks
running, and then raises ``mbist_start`` for 8 cycles, 0.4 of a period after a
clock edge. Traffic is idle throughout (``valid`` low on both receive ports,
both ready inputs high, ``test_mode`` and ``scan_en`` at 0).

From 16 cycles after the start edge until ``mbist_done`` rises,
``mbist_done``, ``atx_ready`` and the ``valid`` outputs of both transmit ports
must be 0. ``mbist_done`` must rise 5,695 core cycles after the start edge,
within 2 cycles for the phase of the start synchronizer. The figure is the
sequence of the Interface specification (Resets) counted out: 5,120 cycles of
March C- (ten operations on each of 512 addresses), seven guards of 8 cycles
around the enables, the 512-cycle table clear, and 7 cycles for the start
synchronizer and the hand-overs between the steps. ``mbist_fail`` must then
be 0, and ``atx_ready`` must be high 8 cycles later.

A second kind of run forces bit 5 of one macro's read data, at the pin that
the BIST reads (port A of a single-port macro, port B of a FIFO macro), and
expects ``mbist_fail`` to be 1. The fault is put in after the table clear, so
that only the BIST sees it.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Use
   * - ``+stuck_macro=N``
     - none
     - macro whose read data bit is forced: 0 and 1 the lookup banks
       (receive, transmit), 2 and 3 the context banks, 4 to 7 the performance
       banks (receive 0 and 1, transmit 0 and 1), 8 and 9 the FIFOs
   * - ``+stuck_value=V``
     - 1
     - level of the forced bit
   * - ``+expect_fail=1``
     - 0
     - ``mbist_fail`` expected at the end
   * - ``+done_cycles=N``, ``+done_margin=M``
     - unchecked
     - expected cycles from the start edge to ``mbist_done``

``make check-bist`` runs the clean run and one faulty run for each of the ten
macros, stuck at 0 on even and at 1 on odd numbers. It passes only when the
clean run passes and every fault is caught, and writes
``build/checks/bist/report.txt`` with one line a run and the time it took.
Each run takes 3 to 5 s including the build, and the whole check under a
minute.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``FINAL_NETLIST``
     - ``$(FLOW_BUILD)/5_droute.v``
     - netlist that is simulated
   * - ``BIST_STUCK_MACROS``
     - ``0 1 2 3 4 5 6 7 8 9``
     - macros given a fault, one run each
   * - ``BIST_CLEAN_ARGS``
     - empty
     - plusargs added to the clean run only
   * - ``BIST_SIM_ARGS``
     - empty
     - simulator arguments for every run, such as a start state
   * - ``BIST_DONE_CYCLES``, ``BIST_DONE_MARGIN``
     - 5,695 and 2
     - expected done time

On the routed netlist of run L8 the clean run ended with ``mbist_fail``
unknown, so the check failed. The collars of the two FIFO macros have no
reset, and their clock gate opens only once the sequencer raises the test
signal, so their sticky fail bit kept its power-up value into the run. From
an all-ones start the clean run ended with ``mbist_fail`` at 1. A chip reset
followed by memory BIST with no traffic in between could therefore report a
failure on good memories. Traffic before the run hid the fault, because it
clocks the collars with the test signal low, which is why the ``reset_mid``
and ``reset_together`` runs passed. Each collar now clears its fail bit while
``A_BIST_EN`` is low, and the sequencer takes collar fails only while it is
high. On the netlist synthesized from that RTL the clean run passes from an
unknown start and the stuck bit is caught in all ten macros.

Mutation score
--------------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic. With the runs of release 1.4 it catches 26 of the 30 (86.7%,
against a bar of 85%) and 18 of the 20 (90%, against 70%), in run M3 of the
sign-off command's design, bench, coverage and mutant checks (8 minutes
with eight cores) and in the release runs S9 and RL1. The runs of releases 1.2 and 1.3 caught 25 of the 30
(83.3%) in the release runs S7 and S8. Five
runs were extended for survivors of the draw, and each new check was seen
to fail on its mutant or on a changed copy of the RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
   * - 1
     - the rest of a cell dropped for a transmit-port reset reaches the port
       as valid bytes once the reset has ended
     - ``reset_together``: the port drops those bytes only at its own byte
       rate, and the next cell starts 114 and 121.5 cycles after the cut in
       the last two steps of the ``ftx`` restart sweep (limit 113; at most
       100.5 on the RTL)
   * - 2
     - the sum of ``TX_SCAN_OVERRUNS`` adds one whatever its event
     - ``reset_mid``: after eight capture clocks on the idle chip the
       counter reads 8, where every counter must read as before
   * - 19
     - the transmit direction's alarm event is taken whenever the queue is
       empty, even in the receive direction's turn
     - ``fibre_cut``: both events are taken and only the transmit one is
       written, so seven receive LOC events never leave ``arx``
   * - 21
     - one staging lane of ``atx`` loads on the falling port edge
     - ``store_forward``: zero-header cells whose byte 1 falls on a falling
       edge before an empty byte time, at every staging position (Cells on
       VP 0). ``make test-mutant21-chip`` shows the run failing with the
       mutation in ``atx`` or in ``frx``
   * - 105 (control)
     - a second slot freed by a dropped reserved or terminated cell is lost
       when the first has not been used
     - ``fpm_order``: two reserved cells free two slots at a full receive
       FIFO under full load, and the second of two timed responses would
       wait for the load to end (limit 238 cycles). A changed copy of the
       RTL that keeps one freed slot gave 2,553.6 cycles

A chip reset with ``test_mode`` at 1 in mid-traffic was added to
``reset_mid`` for the test-mode reset path. No mutant of the current draw lies
on that path. On a copy of the RTL in which the ``ftx`` port reset ignores
``rst_n`` in test mode, the run fails with ``ftx`` sending ``valid`` in reset.

The command replaces a survivor that its proof shows to change no output,
or to change only a memory's pins while idle or reads that no output uses.
On this design none of those proofs ends within the command's CPU limits of
20 and 21 s, which do not grow with its ``patience`` setting. Read in the
RTL, the survivors change no pin in the functional modes. That reading was
wrong for mutant 21 up to release 1.3, so each of the others now has an own
check that runs its unit beside a copy with the mutation and compares every
output in every cycle (``tests/README.rst``). Each check drives the unit at
the point where its reason could fail, counts those cases, and is seen to
fail with the mutation off or on a bad input. These are simulations of the
drawn cases, not proofs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Line and change
     - Why no pin shows it
   * - 18
     - ``mbist_sequencer.sv`` line 148: the ``ENABLE_ON`` state no longer
       clears the march address
     - the address is zero there already, because reset clears it and
       every march ends by wrapping from 511 to 0. ``make test-mutant18``:
       96 march starts, 66 of them after a march cut by ``rst_n`` in each
       state, and ``test_mode`` changed mid-march; every output equal in
       376,527 cycles. Only a scan load left without a reset could start a
       march elsewhere
   * - 23
     - ``sram_256x16.sv`` line 29: the receive FIFO macro reads in every
       cycle
     - the FIFO takes read data only in the cycle after a read that it
       asked for, when the output is that read's. ``make test-mutant23``:
       read data differs in 14,334 cycles and in none of the 10,728 in
       which the FIFO loads it; a functional read during memory BIST would
       show it, and the BIST hold keeps the FIFO in reset then
   * - 24
     - ``sram_512x64.sv`` line 28: a performance bank macro also reads on a
       write
     - the bank engine loads read data only in the cycle after a read
       grant, and a read grant never writes. ``make test-mutant24``: read
       data differs in 11,784 cycles and in none of the 9,398 loads
   * - 31
     - ``user_fifo.sv`` line 243: a receive FIFO place is marked whole after
       its first word
     - the egress reads a place from one cycle after its first word at one
       word a cycle at most, and the hand-off writes a word in every cycle
       without a gap, so no word is read before it is written.
       ``make test-mutant31``: 596 cells, 172 reads of word 0 in the cycle
       after its write, every output equal; hand-offs that pause, which the
       ingress never makes, do differ
   * - 96 (control)
     - the transmit output register counts as taken while it is empty
     - this shows only while the register is empty with its start-of-cell
       flag set, which never occurs, because the second byte of every cell
       follows the first at once
   * - 103 (control)
     - the transmit FIFO offers a user cell whenever its word queue holds a
       word
     - the queue holds words only for a user cell at the head, and the
       egress asks for a cell only when the reader is idle

Mutant 21 (``clock_gate.sv`` line 8, the second-lane gate of pair 3 in the
``atx`` staging buffer on the inverted port clock) survived up to release
1.3 because the chip bench did not send the byte arrangement that shows it.
The pair that leaves the pre-stage is not stable across both port edges.
``leaving`` is taken out of staging by ``idle_seen``, and its second term
reads the falling-edge capture registers, which hold the byte of the
falling edge before until the falling edge of the present cycle. When byte 1
of a cell with a zero header and a non-zero fourth byte (VPI 0, VCI 1
to 15) lands on a falling edge, the next rising edge carries no byte, and
bytes 2, 3 and 4 follow on falling, rising and falling edges, the first half
of the cycle of byte 4 takes byte 2 for a fourth zero header byte. That half
flags the cell as idle and drops byte 1 from the pair that is leaving. The
second half writes byte 1 with the last byte of the cell before it. When
that pair goes to write slot 3, the mutated lane, which loads at the falling
edge with the first half's enable, keeps the byte of an earlier lap. Byte 1
then reaches the reader without its start-of-cell flag, and the cell is
lost. The same happens with bytes 1, 2 and 3 on falling, rising and falling
edges and an empty byte time before byte 4.

``make test-mutant21`` (``tests/mutant21/``) runs ``port_ingress`` beside a
copy with this mutation and compares every cell that each hands on. It
passes only when the unchanged copy hands on all 744 non-idle cells and the
copy differs. The run lost 2 cells on the copy, both at write slot 3, and
fails with the mutation switched off. The chip bench drew gaps in valid on
both port edges, and in the sign-off runs up to S8 none of its draws put
such a cell at write slot 3 of ``atx``. ``store_forward`` now sends the
arrangement deterministically at every staging position of both receive
ports (Cells on VP 0), and the sign-off command catches mutant 21 there.

Readings of the specification
-----------------------------

Where the Interface specification leaves a point open, the model takes the
reading below.

.. list-table::
   :header-rows: 1

   * - Point
     - Reading
   * - nominal receive clock
     - three core periods, so that both directions have the same nominal rate
   * - a CC cell sent by the source
     - does not update ``tx_tick``, so an idle source sends one a tick after
       the first two
   * - a shorter ``TICK_SLOTS`` written during a tick
     - the current tick ends at once if it has already run past the new length
   * - ``RX_CELLS_IN`` and ``TX_CELLS_IN`` at a runt
     - counted, as the cell passed its fourth header byte
   * - ``rst_n`` during memory BIST
     - ends the run; ``mbist_done`` stays low
   * - passed OAM cells
     - keep their order with user cells of every connection; the specification
       asks this only within a connection
   * - fields of a built loopback cell
     - byte 1 bits 7:1 are 0, bytes 38 to 45 are 0x6A fill like bytes 4 to 37
   * - CRC-10 counters
     - count every F4 and F5 OAM cell with a bad CRC-10, hit or not (only hits
       are driven)
   * - time to a response on an idle chip
     - two slots (159 cycles) from the command's last byte to the response's
       first byte at most; the specification gives no figure, and a response
       that waits for a timer scan takes up to a tick
   * - end of ``rst_n`` seen at ``frx``
     - ``frx`` accepts a cell whose first byte is captured in the byte time
       in which ``atx_ready`` rises, because both follow the end of the
       table clear
   * - end of a ``PORT_RESET`` seen at the pins
     - the first bytes of its response on ``arx``, because the command
       answers only once the reset has ended
   * - first cell after a transmit-port reset
     - the cell cut at the pin, the rest of the cell being moved toward the
       port and any cell started toward it during the reset are lost; a
       cell that waits when the reset ends starts at the port within 64
       cycles of that end, because the rest of a dropped cell is discarded
       at a byte a cycle
   * - a slot freed by a dropped reserved or terminated cell
     - is kept until an inserted cell takes it, so two slots freed before
       any inserted cell waits still carry two inserted cells while the
       receive FIFO holds six cells or more. A response that has a freed
       slot starts on ``arx`` within 238 cycles of its command's last byte,
       which is the two slots of an idle chip and the 79.5 cycles of the
       cell in transfer on ``arx``
   * - an FPM cell and a user cell that both need the transmit FIFO's last
       free place
     - the user cell takes it and the block grows by that cell. The end of
       ``backpressure`` holds ``ftx`` twice until ``atx_ready`` has risen again
       with three places held, and ends a block with the fifth cell after
       that in one hold and with the sixth in the other, so in the eighth and
       in the ninth place. In the
       eighth, the FPM cell takes the last place a slot before the next user
       cell arrives, and that cell is dropped and counted. In the ninth, the
       block's last cell takes the last place, the FPM cell finds none, and
       the block grows until the first cell kept after the hold (129 cells).
       A request for the last place in the same cycle as a hand-off is not
       reached, because ``atx`` cells are handed off a slot apart and an FPM
       cell asks for its place right after its block's last cell has taken
       one. The FPM monitors show that every block covers exactly the cells
       that left before its FPM cell
   * - configuration cells on ``atx`` and reserved cells on ``frx``, with
       VP 0 provisioned
     - are counted in no block of VP 0, as the cell classes state, and also
       refresh no continuity of VP 0, which the specification does not say

Not covered
-----------

- A ``PORT_RESET`` of ``atx`` during the hand-off of an ``atx`` cell. The
  command arrives on ``atx`` itself, so every cell ahead of it has been
  handed off, and the cell behind it is still arriving, when the reset
  starts. That hand-off is reset only by ``rst_n`` in ``reset_min``.
- The ``frx`` hand-off sweep places the reset by the command's latency,
  which the specification does not fix. With the current rtl the reset
  falls in every core cycle from the cell's last byte to 49 cycles after
  it, and the hand-off runs from about 16 to 43 cycles after it. A slower or faster
  command path moves the sweep.
- DR-07, R2-3 and R2-5, which are questions of layout timing. They are
  covered by the placed timing in the Placement timing record and, later, by
  sign-off on the routed layout.
- An FPM cell at block end and a user cell's hand-off that ask for the
  transmit FIFO's last free place in the same cycle (Readings of the
  specification).
- Six inserted transmit cells strictly in a row. The six loopback
  turnarounds of ``backpressure`` take six of seven consecutive ``ftx``
  slots, with one user cell among them.
- Counter saturation at 65,535, block counts past 65,535 and the wrap of tick
  stamps after 256 ticks: no run is long enough.
- ``LB_DROPS`` (a turnaround at a busy builder) and ``CMD_DROPS`` above zero:
  both depend on pipeline timing that the specification does not fix.
- Random keys in the transmit table, and under folds 1 to 3. Only the
  receive table is filled past its capacity with random keys, under fold 0
  (``commands``).
- Scan and test mode, apart from eight capture clocks on the idle chip and
  a chip reset with ``test_mode`` at 1 in ``reset_mid``, and the output
  window at real pad delays; the 3.5 ns check only sees zero-delay edges.
- A random start state is given only by gate-level simulation; in RTL
  simulation the resets fall at varied points of running traffic.
- Drawn gaps run only in ``store_forward``. Gappy cells are not combined
  with runts, port resets, ``atx_ready`` held low or a full FIFO, and
  sustained gappy traffic runs only with the receive clocks 20 ppm fast.
- Cells on VP 0 are sent with one empty byte time before byte 2 or before
  byte 4 and byte 1 on a falling edge only (Cells on VP 0). Longer gaps,
  gaps before byte 3, and the same cells with the receive clocks off their
  nominal rate or next to port resets are not sent. The continuity of VP 0
  is never judged by a tick in that part of the run, so that a configuration
  or reserved cell refreshes no continuity of VP 0 is a reading that no run
  checks.

Tick of report
--------------

Byte 5 of every alarm event carries the tick of report (Interface
specification, Alarm events, Tick count and Registers). It came with layout
revision 2, whose model, bench and runs were patches in ``eco/eco1``; from
layout revision 3 on they are part of the model, the bench and the cases.

The model reads ``ID`` as 0x4F414D03 and leaves byte 5 of each event open in
its expected cell. For each event it also names the cells from whose last
byte the report window opens (``events.hex`` beside the other run files).
Whole cells are numbered on each port in the order sent, by the case writer
and by the bench alike.

Tick count at the pins
~~~~~~~~~~~~~~~~~~~~~~

The bench keeps the tick count from what it drives and sees. Each chip reset
or memory BIST run begins an epoch, whose tick 0 starts as below, and the
slots are counted from that start.

.. list-table::
   :header-rows: 1

   * - At the pins
     - Tick 0 starts
   * - ``rst_n`` rises with ``test_mode`` at 0
     - with the third rising edge of ``clk``, counting the first at or after
       the rise; a rise within 1 ns before an edge gives two readings
   * - ``mbist_done`` rises
     - 522 cycles before the edge that raised it
   * - ``rst_n`` rises with ``test_mode`` at 1, or ``mbist_start`` rises
     - not known until the next of the above

The bench reads every configuration cell that it sends on ``atx`` and matches
each response on ``arx`` to the oldest command of its opcode and tag, so
that commands before it count as dropped. A ``TICK_SLOTS`` write is held
from some cycle between the command's last byte and the response's first
byte. Only the second-last cycle of each slot decides where a tick ends, so
the write splits each reading of the epoch into one for each such cycle in
that span that ends the tick in progress elsewhere. Where the new value is
above the slot in progress, one reading remains. A write whose response
never comes leaves the count unknown from its last byte, and an epoch keeps
at most 64 readings.

Report window
~~~~~~~~~~~~~

For every event cell the bench checks that bytes 6 to 10 are zero and that
byte 5 equals, modulo 256, a tick between the window's two ends. The upper
end is the tick of the core cycle in which the cell's first byte appears at
the ``arx`` pins, which the bench knows exactly. The lower end comes from the
model's causes. The expected cell leaves only byte 5 open, and a cell is
decoded as a built cell only when the CRC-10 over the bytes received, byte 5
among them, is good, so a stamp that the CRC-10 does not cover is an
unexpected cell. Every event of an epoch must fit one reading of the tick
count, a window must be shorter than 256 ticks, and stamps may not go back
along ``arx``, because the response queue passes events in the order in
which it took them.

.. list-table::
   :header-rows: 1

   * - Event
     - Window opens at the tick of the last byte of
   * - AIS declared
     - the AIS cell that set the state
   * - AIS cleared
     - the last AIS cell, plus 3 ticks, or the first user or CC cell after
       it, whichever is earlier
   * - RDI declared
     - the RDI cell that set the state
   * - RDI cleared
     - the last RDI cell, plus 3 ticks
   * - LOC declared
     - the last user or CC cell of the connection, or its ``CONN_ADD``, plus
       3 ticks
   * - LOC cleared
     - the first user or CC cell after the LOC
   * - loopback returned
     - the returned loopback cell

The pins show the last byte of a cause, not the cycle in which the context
is written or in which a scan pass reads it, so every lower end is taken
conservatively and can lie up to two ticks below the exact one. Where a
state changed more than once before its report, the window opens at the
first change. A scan pass that has overrun its tick can see a change before
the window opens, but no event is taken before its change, so the stamp is
never below the lower end.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 36 30 20

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``stamp_tick_edges``
     - ``TICK_SLOTS`` 25; 15 steps, one a tick: a loopback of connection 480
       returns, ``arx_ready`` falls 1,000 cycles into the tick with four
       register reads sent, so that the event waits from the connection's
       scan visit about 1,450 cycles in, and ``arx_ready`` rises about 146
       cycles before the next tick start; then 9 steps in which a register
       read's first byte is captured 93 to 85 cycles before a tick start,
       one cycle later each step, against the event of connection 0 taken
       at its scan visit
     - every window; one latency from take to first byte over the sweep,
       with takes in the last and in the first cycle of a tick; a step whose
       response leaves ahead of the event followed by one whose event leaves
       first
     - E1-5
   * - ``stamp_after_reset``
     - 12 chip resets and 3 memory BIST runs, each followed within tick 0 by
       ``TICK_SLOTS`` 24, 25 or 26, connections 0 and 480 and a loopback of
       each returned; connection 0's event is taken at its scan visit in
       tick 1, connection 480's waits at a held ``arx`` and is taken next to
       the start of tick 2
     - every window, so stamps 1 and 2 after each reset; one latency from
       take to first byte over the chip resets and the BIST runs together,
       with takes in the last and in the first cycle of a tick
     - E1-5
   * - ``stamp_both_directions``
     - connection 480 in both directions with a loopback returned in each;
       two rounds taken at the scan visits, then four in which both events
       wait behind a full queue until ``arx_ready`` rises 415 to 460 cycles
       before a tick start, so that both directions offer an event in the
       cycle in which the queue frees
     - every window; six pairs of the two directions' events taken in one
       tick, each pair with one stamp
     - E1-2
   * - ``stamp_held``
     - ``arx_ready`` low with five register reads sent, one more than the
       port, the builder and the queue keep; meanwhile a transmit LOC and,
       a tick later, a receive AIS; ``arx_ready`` rises three ticks after
       the AIS; later the AIS clears, a CC cell clears the LOC and the LOC
       returns; last, a loopback event offered while ten back-to-back
       register reads hold the queue across a tick start
     - every window, up to five ticks wide; stamps that do not go back along
       ``arx``; the response lost at the held queue equal to ``RSP_DROPS``
     - E1-1
   * - ``stamp_wrap``
     - ``TICK_SLOTS`` 24 for 256 ticks; loopback events taken at their scan
       visits in ticks 252 to 255, then two held in tick 255 and released
       146 cycles before tick 256 starts
     - every window, across the wrap; an event of tick 255 followed on
       ``arx`` by one of tick 256, stamp 0
     - wrap of the stamp

Every run reads ``ID``, and every response to it must carry 0x4F414D03. The
sign-off command takes twelve runs at most, and the bench has twelve, so
each later run follows a base run in one plusargs entry (``+test=commands
+then=stamp_tick_edges``). ``+then=`` takes a comma-separated list of runs
(``+then=stamp_both_directions,scan_held_port``), and the bench finishes the
checks of each run before it starts the next from its own files and its own
chip reset. The base runs that carry them end with no cell in flight:
``commands``, ``reset_mid``, ``fpm_order``, ``backpressure`` and
``store_forward``. ``tb/run_bench.py``
still runs any case alone by its name.

What the bench forces and what it sees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The take happens inside the chip. The bench forces only what it drives: a
chip reset released 4 ns after a clock edge, so that edge 1 is certain,
``TICK_SLOTS`` values above the slot in progress, so that each tick end is
exact, the first byte of a command captured 3 ns after a chosen core edge
counted from a tick start, by moving the ``atx`` clock, and ``arx_ready``
changed 0.3 of a cycle after a chosen edge. It sees the stamp, which names
the tick of the take, the cycle in which each first byte leaves ``arx``, and
the order of the cells.

A take in the last or the first cycle of a tick is shown by a sweep in which
the same four responses stand ahead of the event each time, so that its first
byte leaves a fixed number of cycles D after the take. An event whose stamp
names the tick of its first byte bounds D from above by that byte's cycle
within the tick, and one whose stamp names the tick before bounds D from
below by that cycle plus one. Where the bounds meet, the events at D - 1 were
taken in the last cycle of a tick and those at D in the first. The
specification does not fix the drain, which changes with the port depth, so
the bench moves each release by the stamps that it has seen: an event taken in the tick of its first byte moves the next
release 2 cycles earlier, one taken in the tick before moves it 2 cycles
later, and after the first turn the step is 1 cycle. Successive tick starts
of 25 or 26 slots meet ``arx_clk`` at each of its phases. The run prints D
and the two counts, and fails where the bounds cross or a count is zero.
Because one D must fit every step of a run, a tick 0 that starts a cycle off
after a chip reset or after memory BIST shows in ``stamp_after_reset`` as
crossing bounds.

A response pushed in the cycle of a take is shown by the second part of
``stamp_tick_edges``. The queue takes no event in a cycle in which a response
is pushed, and the command moves one cycle a step while the take stays at the
scan visit, so where the response leaves first in one step and the event in
the next, the first step's response was pushed in the take cycle.

Results
~~~~~~~

These runs were made on the patched copies of layout revision 2 (release
1.6), with ``tb/run_bench.py`` of each copy on a shared
machine with four threads, so the times are a guide only.

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs
     - Result
     - Simulation time
   * - revision 2
     - every plusargs entry of the copy's ``design.json``
     - 12 of 12 pass
     - 217 s, of which ``backpressure`` with ``stamp_wrap`` 68 s
   * - revision 2
     - the five new runs alone
     - 5 pass; D is 177 cycles in ``stamp_tick_edges`` and
       ``stamp_after_reset``
     - 61 s
   * - revision 2, ``STAGE_BYTES`` 58
     - the five new runs alone
     - 5 pass; D is 168 cycles
     - 65 s
   * - revision 1
     - every plusargs entry
     - 2 of 12 pass (``workload`` and ``reset_min`` read no ``ID`` and see no
       event); the others fail on ``ID`` or on a stamp outside its window
     - 141 s
   * - revision 1
     - the five new runs alone
     - 5 fail on ``ID``; with the model's ``ID`` set back to 0x4F414D01 they
       fail on stamps outside their windows, sweep events taken more than a
       tick before their first byte, no pair of one tick and no wrap
     - 61 s

The checks that revision 1 cannot reach were seen to fail on changed copies
of the bench: bytes 6 to 10 read as 1, every second stamp lowered by one
(stamps going back along ``arx``), tick 0 placed a cycle late after a chip
reset and two cycles off after memory BIST (crossing bounds in
``stamp_after_reset``), and the command sweep started 23 cycles later (no
response pushed in a take cycle).

Not covered by the tick of report runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The take is never seen at the pins. The takes in the first and last cycle
  of a tick rest on a fixed drain in each sweep, and a stamp taken one cycle
  off in every step of a run moves D by one and passes.
- The turn of two events offered in one cycle is printed, not checked,
  because the pins do not show that two offers met. The six pairs of
  ``stamp_both_directions`` left in one order when run alone and in the
  other after ``store_forward``.
- Lower window ends can lie up to two ticks below the exact ones.
- ``TICK_SLOTS`` writes whose tick end the pins leave open (``fibre_cut``,
  ``commands``) are judged against every reading, and no new run places a
  take next to such an end.
- The tick stamps of a context entry stay masked in ``CTX_READ`` responses.
- The command sweep uses fixed offsets from a tick start, measured on
  revision 2. A command path a few cycles longer or shorter misses the take,
  and the run then fails.
- ``stamp_wrap`` needs 256 ticks of at least 1,920 cycles, about 500,000
  cycles, and takes more than a quarter of the bench time.

Repairs of layout revision 3
----------------------------

Layout revision 3 mends seven faults that legal input showed at the pins of
revision 2. Each has a run or a check of its own, written from the
Interface specification and the Specification, and each was seen to fail on
the RTL before its mend. The runs follow base runs in the plusargs entries,
like the runs of the tick of report.

.. list-table::
   :header-rows: 1
   :widths: 14 36 30 20

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``scan_every_tick`` (after ``idle``)
     - ``TICK_SLOTS`` 100; 64 VC connections a direction with ``cc_source``
       only and no cells for 8 ticks; then 64 receive connections with
       ``cc_sink`` and ``rdi_gen`` and no cells
     - every connection sends exactly one CC cell in every tick from the
       second after its ``CONN_ADD``, and exactly one RDI cell on ``ftx`` in
       every tick once its LOC is due; counted per connection and tick, in
       any order within the tick
     - CC and RDI cells for more than about 20 connections a direction
   * - ``loopback_held`` (after ``fibre_cut``)
     - ``TICK_SLOTS`` 24; six receive connections with ``cc_sink`` and
       ``events``; ``ftx`` held with the egress full and a cell in the FIFO;
       ``LOOPBACK`` of one connection with CC cells on all six, a tick later
       a second ``LOOPBACK`` and the CC cells again, then ``REG_READ`` of
       ``ID``, with ``ftx`` held for 7 ticks; the same for the transmit
       direction with ``arx`` held
     - the second ``LOOPBACK`` answers status 1, sends no cell and leaves
       ``lb_pending`` and ``lb_tag`` at 0; ``RX_SCAN_OVERRUNS`` and
       ``TX_SCAN_OVERRUNS`` stay 0; LOC declared on all six when due; every
       response within 398 cycles (160 plus the loaded response limit of
       238); a later loopback cell leaves within its bound
     - a ``LOOPBACK`` at a held builder
   * - ``source_and_sink`` (after ``oam_flows``)
     - ``CONN_ADD`` with block source and sink both set; 600 user cells of a
       source-only VC with an FPM cell of an upstream source after every 200
     - status 2, and the entry reads zero in ``CTX_READ`` and both
       ``PM_READ`` banks, and a later ``CONN_ADD`` of the key takes way 0; the
       source's own FPM cells carry MCSN 0 to 3 and TUC 128 to 512, and
       ``PM_READ`` gives MCSN 4, TUC 512 and 88 cells in the open block
     - a connection that is both block source and sink
   * - ``runts_idle`` (after ``workload``)
     - on ``frx`` and on ``atx``: one-byte runts behind zero, one and two
       whole idle cells, eight times each; two one-byte runts in a row; runts
       of 2, 3, 4, 31 and 52 bytes; a 4-byte runt, a whole idle cell and an
       idle cell cut after 32 bytes
     - ``RX_RUNTS``, ``TX_RUNTS``, ``RX_CELLS_IN`` and ``TX_CELLS_IN`` read
       exactly
     - runts behind idle cells
   * - ``egress_reset_phase`` (after ``reset_together``)
     - ``PORT_RESET`` of ``ftx`` and of ``arx`` while a cell leaves, in six
       steps a port, each half a core cycle plus a byte time later than the
       one before, so that the reset meets every launch phase
     - the cut as under Resets, and the launch check below
     - a transmit-port reset at every phase
   * - ``paused_cell`` (after ``vp_vc``)
     - bytes 0 to 39 of a user cell on ``frx``, then no valid byte, or three
       whole idle cells and then none; 100 cycles later ``CTX_SET``,
       ``LOOPBACK``, ``CONN_ADD`` or ``CONN_DEL`` of a receive connection and
       a ``REG_READ``; the same on ``atx``
     - behind a cut cell each response within 159 cycles, as on an idle link;
       behind a paused cell within 159 cycles plus 80 for each table write
       (239 for one, 319 for two)
     - a paused or cut receive cell
   * - ``released_write`` (after ``reset_min``)
     - a receive cell stopped after 49 to 52 bytes, a ``CTX_SET``,
       ``LOOPBACK``, ``CONN_ADD`` or ``CONN_DEL`` of a receive connection at
       once, so that its write passes after the 80-cycle hold, and the rest of
       the cell 0 to 49 cycles later (every cycle from 15 to 24 for stops
       after 51 or 52 bytes), a user cell back to back behind it; user and CC
       cells, both pair alignments, eight ``frx`` phases and ``frx`` 20 ppm
       fast; 152 stops
     - every cell, each response within 159 cycles plus 80 a table write, the
       connection's context, ``RX_RUNTS`` 0; with the design's assertions on,
       no staging overrun
     - the functional floor behind a write let past a stopped cell

Two checks run in every run while ``rst_n`` is high, with the design's
launch rules rather than a run's cells:

- Each forwarded clock is low while ``rst_n`` is low, rises on a falling
  edge of ``clk`` and falls on a rising one.
- Every change of ``valid``, ``soc`` or ``data`` on ``ftx`` and ``arx`` comes
  exactly one core cycle before the next forwarded edge, so never in the
  time step of an edge.

The 3.5 ns window check stays off in the reset runs, as before.

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs
     - Result
   * - before the mends, with the runs of the CC, loopback and block repairs
     - sign-off bench
     - 14 of 17: ``scan_every_tick`` (343 connection ticks without a CC cell
       on ``arx``, 337 on ``ftx``, 336 without an RDI cell),
       ``loopback_held`` (the second ``LOOPBACK`` answered with status 0
       only when ``ftx`` was released, ``RX_SCAN_OVERRUNS`` 7 during the
       hold) and ``source_and_sink`` (``CONN_ADD`` answered 0) fail
   * - before the mends, with the runs and checks of the port repairs
     - sign-off bench, and each run alone
     - 0 of 12, every run failing the forwarded clock check; alone,
       ``runts_idle`` reads 7 runts of 8, ``egress_reset_phase`` fails 4 of 6
       steps a port, and ``paused_cell`` answers 3,849.6 cycles after a
       command against a limit of 239
   * - revision 3, 64 bytes
     - sign-off bench; every run with the design's assertions on
     - 17 of 17; 12 of 12
   * - revision 3, 62 bytes
     - every run with the design's assertions on (``make bench-floor``)
     - 12 of 12
   * - revision 3, 58 and 60 bytes
     - ``released_write`` with the design's assertions on, and without
     - ``staging_overrun`` fires; without assertions cells on ``arx`` match
       no cell form

Not covered by the repair runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- No run serves 512 connections a direction at the default tick of 1,458
  slots. Only ``scan_short_tick`` fills a builder to ``TICK_SLOTS`` - 24
  requests in a tick, at 40 slots.
- A ``LOOPBACK`` whose wait sees the register refilled before it can take
  it is not drawn, so its repeat is argued, not simulated.
- With ``arx`` held, LOC on transmit connections during the hold does not
  show at the pins, because events and responses wait on ``arx``.
- ``released_write`` sweeps eight ``frx`` phases at +20 ppm only, in
  one-cycle steps only where the overrun was found.

Repair of layout revision 4
---------------------------

On revision 3 a request refused by a held port's builder held its whole
timer scan until 24 slots of the tick remained, so the other port carried
CC and RDI cells for about 19 connections a tick. Revision 4 gives each
kind of request its own place in the scan (Interface specification, Timer
scan). ``scan_held_port`` was written from that rule and from the load
bound of ``TICK_SLOTS`` - 24 requests a builder.

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs
     - Result
   * - revision 3
     - ``scan_held_port`` (entry ``store_forward``)
     - fails in every phase: 312 and 272 connection ticks without a cell in
       the 8 ticks behind ``arx`` held, 156 and 136 in the 4 ticks behind
       the events, 312 and 272 behind ``ftx`` held; 152 errors
   * - revision 4
     - sign-off bench entries, each with the design's assertions on
     - 12 of 12; ``scan_held_port`` sees exactly one cell from each of the
       80 watched connections in every watched tick, and every LOC event
       inside its report window

Not covered by the revision 4 run:

- Only one kind of request waits in each direction's scan. No run has two
  or three kinds waiting at once in one direction, where the bound is lower
  by up to 22 slots for each further kind, and ``scan_held_port`` loads no
  builder to ``TICK_SLOTS`` - 24 requests.
- The blocking connections lie below the watched ones in table order, and
  each hold starts before a blocking request is due. A blocker after the
  watched connections, or a hold that starts during a scan, is not drawn.
- The event phase needs six events a direction to keep the event register
  full at 64 staged bytes; at 106 bytes the margin is one event.
- A tick cut with no lane behind is unreached in the coverage of run S14.
  The skip and the jump of revision 4 are gone in revision 5.

Repair of layout revision 5
---------------------------

On revision 4 a request refused in the last 24 slots of a tick was skipped
while the state updates had not ended. At ticks under about 46 slots the
state updates reach the last connection only inside those slots, so
connections well below the load bound sent their cell only in some ticks.
Revision 5 offers the request once its register is free and the state
updates have ended, while the tick lasts (Interface specification, Timer
scan). ``scan_short_tick`` was written from that rule and from the load
bound of ``TICK_SLOTS`` - 24 requests a builder.

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs
     - Result
   * - revision 4
     - ``scan_short_tick`` (entry ``fpm_order``)
     - fails both phases in both directions: 52 and 56 connection ticks
       without a cell in the CC phase, 52 and 56 in the RDI phase, of 768;
       58 errors
   * - revision 5
     - every bench entry
     - 12 of 12; ``scan_short_tick`` sees exactly one cell from each of the
       64 watched connections in every watched tick

Not covered by the revision 5 run:

- Every watched group lies in table entries 448 to 510 at 2 or 4 entries
  apart, at one tick length of 40 slots. Other short ticks, groups mixed
  with early connections and second-way entries of a set are not drawn.
- Each builder carries only its 16 watched requests, with no responses,
  loopbacks or user cells, and only one kind of request waits in each
  direction.
- The first watched tick comes one tick after the first tick in which the
  cell is due, so lateness in that first tick is not seen.
- Coverage in run S15 finds two arms of the scan's next start unreached in
  ``timer_scan``: a cut at the tick with no lane behind, and a scan whose
  lanes all ended with a lane behind. The second cannot occur on revision
  5, since a lane that has ended stands behind no entry.
