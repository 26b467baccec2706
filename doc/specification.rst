Specification
=============

Varberga-OAM is the ATM OAM fault-management and performance-monitoring
processor of an STM-4c access multiplexer. It sits inline between the SDH
framer and the ATM layer device, carries a cell in every slot in both
directions, and checks and generates the OAM flows of 512 F4 and F5
connections a direction. The chip is one flat level, ``varberga_oam``, in IHP
SG13G2 at 116.64 MHz, with about 32,000 standard cells, ten SRAM macros and an
84-pad ring. There is no hardened partition, so every limit belongs to this
one level and flat timing is the only timing.

What can be seen at the pins, including every number that the testbench
checks, is given in the Interface specification. This document gives the
architecture, the physical plan and the budgets behind them. Figures marked
as estimates rest on typical-corner Liberty data and on assumed activity, and
are replaced by measured figures as the runs come in.

Directions and pipeline
-----------------------

The receive direction carries cells from framer receive (``frx``) to ATM-layer
receive (``arx``). The transmit direction carries cells from ATM-layer
transmit (``atx``) to framer transmit (``ftx``). Both directions are instances
of ``oam_direction`` (``DIR`` 0 for receive, 1 for transmit) and each has its
own five macros. A byte takes 1.5 core cycles, so a 53-byte slot takes 79.5
core cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work in one slot
   * - 1
     - ingress port
     - DDR capture on the forwarded clock, write into the staging buffer,
       Gray write pointer to the core
   * - 2
     - header parser
     - VPI, VCI, PTI and CLP read ahead as the header crosses, cell class,
       running BIP-16 and CRC-10 over the payload
   * - 3
     - lookup
     - hash of the VC key and the VP key, read of both ways of each, tag
       compare
   * - 4
     - context engine
     - one read-modify-write of the context of each matched connection
   * - 5
     - monitor
     - one read-modify-write of performance bank 0 for each matched
       connection, and of bank 1 at block end or on an FPM cell
   * - 6
     - OAM cell builder
     - pass, drop, terminate or turn around, and OAM cells built into free
       slots with header, payload and CRC-10
   * - 7
     - user-cell FIFO
     - user cells handed off a word a cycle, in order with FPM markers, while
       an inserted cell goes out
   * - 8
     - egress port
     - egress staging, DDR launch, forwarded clock at ``clk``/3

Each cell is looked up with its VC key and with its VP key, because an F4
flow sees every cell of its VP. A user cell therefore updates its VC
connection and its VP connection when both are provisioned.

The ingress staging buffer is the store of store-and-forward. The header is
read as soon as its byte pairs have crossed to the core, so the lookup, the
context and monitor updates and the decision run while the rest of the cell
arrives, and BIP-16 and CRC-10 accumulate as the bytes cross. A cell is handed
to the FIFO only once all 53 bytes have crossed and the decision is made. A
runt, a cell cut by a port reset, an idle cell and a cell that the builder
terminates are discarded in the staging buffer and never take a FIFO place,
so the FIFO holds only cells that will leave. The hand-off moves one byte pair,
which is one FIFO word, every cycle, and the FIFO cuts through: a cell may start
to leave as soon as its first word is written.

Bank access
~~~~~~~~~~~

Each macro has a bank engine (``bank_engine``) placed along its pin edge. The
engine holds the wide datapath (read data register, modify logic and write
data) and serves the rest of the direction over a narrow request interface.
Read data is registered at the macro with no logic in front of the register,
because clock to data out takes 6.4 to 6.6 ns of the 8.573 ns period at the
slow corner. A read-modify-write reads in cycle n, registers at n+1 and writes
at n+2. The performance-bank update from the registered read data to the
write data (16-bit XOR, increment and block-end compare) is one cycle and is
never pipelined further.

Every bank serves one whole read-modify-write at a time. The context bank is
shared by the cell path, the configuration handler and the timer scan, in that
order of priority, and the handler is given one read-modify-write in every
slot ahead of the scan. The budget in one slot follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Context bank cycles
   * - whole cycles in a slot, at least
     - 79
   * - cell path, two read-modify-writes
     - 6
   * - configuration handler, one read-modify-write
     - 3
   * - left for the timer scan
     - 70

A full scan of 512 entries takes 1,536 bank cycles, which is 21.9 slots at 70
cycles a slot, so a scan ends within 22 slots. The tick clamps to a minimum of
24 slots, which leaves two slots of margin, and a scan that overruns its tick
is counted. A kind of request that waited (Interface specification, Timer
scan) reads each entry again at most once a tick, so it adds at most 1,536
bank cycles, taken from the scan's own share. Those reads go ahead of the
state updates only while more than 24 slots of the tick remain. In the last
24 slots the state updates go first, so their reads still end within the
tick, and the waiting kinds read on after them until the tick ends. The lookup bank needs at most four reads a slot and the
performance banks at most two read-modify-writes each.

Cell order and rate matching
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The order rules and the drop rules are given in the Interface specification
(Cell processing). The design reasons behind them follow.

An FPM cell is queued as a marker behind the last user cell of its block, so
that the far end counts the block over exactly the cells that it reports. In
the receive direction ``frx`` cannot be held. An inserted cell therefore takes
a slot only while the FIFO holds fewer than six entries, or in a slot freed by
a dropped reserved or terminated cell, and a marker is queued only
under the same limit. A marker that reaches the head is always sent. It takes
the slot in which the head entry would have left anyway, so sending it never
makes the FIFO grow. A cell takes its FIFO place when its hand-off starts and
holds it until its last byte has left the FIFO. The FIFO holds nine cells, and
the three above the limit take the cell being sent, a cell being handed off
and the faster receive clock.

The receive clocks may be up to 20 ppm faster than ``clk``/3. The difference
is absorbed by idle cells, which are dropped at the ingress port and never
staged past the header. A faster receive stream that carries no idle cell
and no gap can therefore fill the FIFO, after which user cells are dropped and
counted.

The transmit direction holds ``atx`` with ``atx_ready`` for a full FIFO, but
for a bounded time, so that configuration cells, which are taken out at the
parser ahead of the FIFO, always get in.

Hand-off between directions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Loopback cells to be returned and RDI requests are handed from one direction
to the builder of the other. Configuration cells arrive on ``atx`` and go to
the configuration handler at the east end of the spine. Responses and alarm
events leave on ``arx`` through the receive builder, from a two-cell response
queue in which one place is kept for command responses. The handler never
stalls the transmit pipeline.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Placement
     - Function
   * - chip top
     - ``varberga_oam``
     - pad ring
     - pads, supply pads and the core
   * - core
     - ``oam_core``
     - whole core
     - two directions, four ports, handler, MBIST, resets and test clocking
   * - ingress port
     - ``port_ingress``
     - west edge (``frx``), east edge (``atx``)
     - DDR capture, staging buffer, Gray crossing, port reset handshake
   * - egress port
     - ``port_egress``
     - north-east opening (``arx``), south-west opening (``ftx``)
     - egress staging, forwarded clock, DDR launch, ready synchronizer
   * - direction
     - ``oam_direction``
     - receive or transmit band with its spine row and macro row
     - parser, lookup, context engine, monitor, builder, FIFO, timer scan
   * - configuration handler
     - ``config_handler``
     - east end of the spine
     - command queue, registers and counters, bank requests, response queue
   * - memory BIST
     - ``mbist_sequencer``, ``mbist_collar``
     - sequencer central, one collar beside each macro
     - March C- on all ten macros at speed
   * - wrappers
     - ``clock_gate``, ``clock_mux``, ``sync_bit``, ``reset_sync``,
       ``sram_512x32``, ``sram_512x64``, ``sram_256x16``
     - with their users
     - every clock gate, synchronizer and macro of the core sits behind one
       of these

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Per direction
     - Engine work
   * - ``lut``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 1
     - two-way hash table, key and valid
   * - ``ctx``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 1
     - AIS, RDI and LOC state, continuity stamps, loopback tag, settings
   * - ``pm0``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 1
     - running BIP-16 and count of the open block, TUC, MCSN, block size
   * - ``pm1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 1
     - errored, lost and misinserted block totals, blocks checked
   * - ``fifo``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 419.95 x 136.97
     - 1
     - user-cell FIFO, 9 cells of 27 words

The macro area is 2 x (79,720 + 3 x 150,102 + 57,521) = 1,175,100 um2. Every
macro sits behind its wrapper with ``A_DLY`` (and ``B_DLY``) tied to 1 and its
BIST port driven by its collar. The field layouts of the banks are given in
the Interface specification (Connections).

Memory BIST
~~~~~~~~~~~

One sequencer broadcasts operation, address and data background to a collar
beside each macro. Each collar drives its macro's BIST port and compares the
read data locally, so no read data crosses the chip. March C- takes ten
operations a word, which is 5,120 cycles on the 512-word macros. All ten
macros run together, and a collar of a 256-word macro stays idle while the
broadcast address is 256 or above, because a wrapped address would read a
word that the same march element has already written.

On ``mbist_start`` the sequencer holds every functional domain in reset and
waits until every bank engine is idle. It keeps ``A_MEN`` and ``A_BIST_MEN``
(and those of the B port) low for two cycles around each edge of
``A_BIST_EN``, because the macros allow no access in the cycle before or after
that edge and static timing cannot see the rule. The table clear follows the
run.

Staging buffers and STAGE_BYTES
-------------------------------

Each of the four ports stages ``STAGE_BYTES`` bytes in flip-flops. The
parameter is one value in ``oam_pkg`` for all four ports. The planned depth
is one cell and the accepted range is half a cell to two cells. The depth must
be even, because the ingress write pointer counts byte pairs on the rising
edge of the port clock and crosses to the core as a Gray code in a reflected
window, whose cycle has even length.

Ingress store
~~~~~~~~~~~~~

The ingress buffer is written in the port's clock domain with one clock gate
a byte lane. Each lane holds ``{valid, soc, byte}``, and a pair is counted by
the write pointer when either of its bytes is valid, so the odd 53rd byte of
a lone cell crosses without waiting for a following byte. The port domain
checks the header, and an idle cell moves neither the lanes nor the pointer,
so a port that carries idle cells only leaves the core side of the port
unclocked.

The core reads the buffer once the synchronized pointer shows a pair, and the
reader skips invalid bytes. The header parser takes the bytes as they cross,
so the lookup, the context and monitor updates and the decision overlap the
cell's arrival, and the decision is registered one cycle after the last byte
has crossed. A cell that passes is then handed to the FIFO one word a cycle,
27 cycles a cell, and a hand-off never stalls once it has started. A user cell
that finds no free FIFO place at that point is dropped and counted. Every
other cell stays in the buffer until the writer overwrites it.

The FIFO cuts through. A cell becomes the FIFO head as soon as its first word
is written, and the builder reads it at most one word a cycle, one cycle
behind the writes, so it can never overtake the hand-off. An assertion in
``user_fifo`` checks that no word is read before it is written.

The egress buffer is loaded in the core domain and read by a byte select, not
shifted, so each byte lane is clocked only when it is loaded. It holds one
whole cell below 106 staged bytes and two at 106, so a cell is loaded in one burst and the direction behind it can
stop for the rest of the slot. An idle egress sends ``valid`` low from its
launch registers and loads nothing.

Functional floor
~~~~~~~~~~~~~~~~

The writer cannot be held on ``frx``, so the buffer must hold a whole cell
plus the pairs of the next cell that are written before the hand-off has
read the first pair of the staged one. The port domain packs the valid bytes
of the stream into full pairs, holding a lone byte until its partner
arrives, so a cell touches exactly 27 pairs whatever the gaps in its
``valid``. Only byte 52 of a cell is written as a half pair, and only when no
byte follows in the next port cycle, apart from the ``soc`` of an idle cell
that cuts a cell, which is staged alone so that the core ends the cut cell. The writer advances at most one pair a
port cycle. An idle cell's header is held in a two-pair pre-stage until its
fourth byte has been checked, which delays every byte by the same two port
cycles and so leaves the floor unchanged.

The worst case is back-to-back cells with the receive clock 20 ppm fast and
byte 52 sharing its pair with byte 51. Times are in core cycles after the
staged cell's last pair is written.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - pointer in the first synchronizer stage
     - 1 at most
   * - pointer shown to the reader (second stage)
     - 2
   * - reader registers byte 51, then byte 52
     - 3, 4
   * - parser input register
     - 5
   * - tail registered
     - 6
   * - hand-off start registered (decision)
     - 7
   * - hand-off samples the cell's first pair
     - 8

The next cell's pairs are written 3, 6, 9 and so on cycles after the staged
cell's last pair, one a port cycle. With ``STAGE_BYTES`` = 2P, the staged
cell's first pair is overwritten 3 (P - 26) cycles after its last pair was
written, so it is safe when

``3 x (P - 26) > 8 + L``

where L is the lateness of the decision. A configuration write to the lookup
or context bank waits while a cell is within 20 bytes of its tail, because a
lookup repeated after such a write takes up to 13 cycles. A cell that stops
there holds the write for at most 80 core cycles, and a write let past it
holds the cell's tail until 16 cycles after the write. When the rest of the
cell arrives in that window, the decision comes up to 6 cycles late, so L is
6, ``P >= 31`` and ``STAGE_BYTES >= 62``.

The hand-off then reads a pair a cycle, three times as fast as the writer
writes them, so once the first pair is safe every later pair is too. At 20
ppm the next cell comes 0.002 cycles early, which leaves the result
unchanged. The functional floor is therefore 62 bytes, with one cycle of
margin behind a write let past a stopped cell. Without such a write, 58
bytes would do. An assertion in ``port_ingress`` (``staging_overrun``)
checks that the writer never overwrites a pair that the hand-off still
needs. It fires at 60 bytes in the ``released_write`` run and at 56 bytes
in ``store_forward``. Every run of the testbench runs at the floor (``make
bench-floor``), ``store_forward`` with both receive clocks 20 ppm fast and
the phase of the port clock swept against ``clk``.

The depth is set to the even value from the floor to 106 that brings the
logic cell count nearest 32,000. The sweep in the synthesis record (Layout
revision 5) sets it at the floor, 62 bytes, where synthesis gives 33,543
logic cells. The user-cell latency limit is ``24.5 + 1.5 x STAGE_BYTES``
cycles, which is 117.5 cycles at 62 bytes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Drives
   * - ``clk``
     - input pad, north
     - 8.573 ns, 40 ns in the scan modes
     - the core, the egress ports and the ingress readers
   * - ``frx_clk``
     - input pad, west
     - 25.720 ns, asynchronous
     - ``frx`` capture and staging writes
   * - ``atx_clk``
     - input pad, east
     - 25.720 ns, asynchronous
     - ``atx`` capture and staging writes
   * - ``ftx_clk``
     - output pad, south
     - ``clk``/3
     - forwarded with ``ftx`` data
   * - ``arx_clk``
     - output pad, north
     - ``clk``/3
     - forwarded with ``arx`` data

The core clock is set by the 512-word macros. The clock source must hold its
duty cycle within 45% to 55% at the pad, because the transmit ports launch
their data and their forwarded clocks on both edges of ``clk``. Skew stays
within 0.7 ns in each domain.

The constraints take the duty range as an allowance of 0.429 ns (5% of the
functional period), added to the setup and hold uncertainty of paths between
unlike edges only. These are the half-cycle paths inside ``clk`` and the
paths from ``clk`` to a forwarded clock whose edge is made on the other kind
of core edge. A source latency on the falling edge was not used, because it
also parts the launch and capture of every path that starts and ends on
falling edges. The scan modes use the same 0.429 ns, because the tester
places its edges no worse than the functional source.

In test mode both receive domains are clocked from ``clk`` through
``clock_mux``, so the scan modes have one clock.

Clock gating
~~~~~~~~~~~~

Three root gates, ``rx_root_gate``, ``tx_root_gate`` and ``cfg_root_gate``,
are placed beside the clock root at the east end of the spine. ``rx`` and
``tx`` gate a whole direction each, and ``cfg`` gates the configuration
handler. Every other clock gate of the core clock hangs below one of them, so
that only the trunk to the root gates and the ungated branch run while the
chip is idle.

.. list-table::
   :header-rows: 1

   * - Root gate
     - Clocks
     - Open while
   * - ``rx``, ``tx``
     - the direction's header reader and hand-off, lookup, context and
       monitor engines, builder, FIFO logic and egress loading, with the
       bank-engine and egress-lane gates below
     - a cell is staged or in flight anywhere between the ingress reader and
       the egress buffer, the egress holds unsent bytes, the direction's
       timer scan runs its burst, a hand-off from the other direction or a
       configuration access to its banks waits, (``rx`` only) a response or
       alarm event waits until its cell is loaded into the ``arx`` egress
       buffer, during the table clear and MBIST
   * - ``cfg``
     - the handler's command and response queues, register file and counters,
       and the MBIST sequencer behind a gate of its own
     - a configuration cell, a command, a response, an alarm event or a
       counter pulse is pending or being handled, and while MBIST runs

Register groups with a load enable (counters, settings, queues, table access,
egress byte choice) have a ``clock_gate`` instance of their own below the
root gates, so the gating does not depend on synthesis inferring it.

The ungated branch holds only what must run while the chip is idle: the timer
tick counters and scan starts, the registered counter pulses that open
``cfg``, the reset synchronizers and port run bits, the pointer and reset
synchronizers with each ingress port's pointer compare, each egress port's
launch registers, ready synchronizer and forwarded-clock divider, and the
MBIST start. It holds 188 flip-flops, against a limit of 300. Those that
belong to no port are placed in a region in the spine's east opening beside
the root gates, and the others sit with their port.

The tree builder balances the gated branches against the ungated ones with
the delay behind each gate counted. It hangs the root gates three to eight
tree cells below the clock pad, where their clock arrives 1.5 to 2.1 ns
after it at the slow corner, because the ungated registers at the ports need
about 3.7 ns to be reached. Hanging the root gates on the root net instead, with
the skipped buffers copied below them, left the core's registers 1.0 ns
apart, against 0.5 ns as built (Clock tree record). The trunk ahead of the
root gates and the ungated branch draw 1.42 mW while the chip is idle.

In each receive port domain idle cells are dropped at the header, so while
the chip is idle only the capture registers, the header check and the write
pointer are clocked behind the port's own clock. The staging buffer is not
fenced beside its port's pads: such a region at the west end of the receive
band pushed the ``rx.pm0`` read-data registers away from the macro, and the
``frx`` port tree with it drew no less than the ``atx`` tree without one
(0.38 against 0.36 mW idle), so the port trees span their bands.

The receive clock pads' falling output is about 0.6 ns slower than their
rising one at the slow corner. The tree builder is asked for 0.5 ns less
latency at the falling-edge capture registers and builds the difference as
skew. Each transmit cluster's rising side sits behind a delay cell that
brings its two edges within 0.1 ns of each other, and the cluster is hung
where the mean of its two edges' latencies meets the core's mean latency.
The release layout (run S5) has the ``clk`` domain within 0.274 ns, both
edges together, and the sign-off skew figure over every mode is 0.301 ns.

Every gate is opened by its test enable in test mode, and in test mode every
asynchronous reset, the port writer's included, comes from the reset pin
alone.

Idle power
~~~~~~~~~~

Idle standard-cell power, with idle cells only on both receive ports and the
timers running at the production tick of 1 ms, must be at most 15% of the
full-load standard-cell power, measured on the same routed netlist, and the
design aims at 10%. ``make check-idle-power`` simulates the final netlist in
the ``workload`` run's load window and in two production ticks of the
``idle_production`` case, and reads the power at the typical corner with the
extracted wires. Macros and pads are left out. On the release layout (run
S5) it measures:

.. list-table::
   :header-rows: 1

   * - Block
     - Full load (mW)
     - Idle (mW)
   * - clock trunk ahead of the root gates and the ungated branch
     - 1.42
     - 1.42
   * - receive port clock trees (``frx``, ``atx``)
     - 0.57
     - 0.57
   * - ingress ports, capture and header check in the port domains
     - 1.36
     - 0.52
   * - timer scans, tick counters running
     - 0.53
     - 0.20
   * - egress ports, divider and launch registers running
     - 1.39
     - 0.19
   * - configuration register file
     - 0.06
     - 0.05
   * - everything behind the root gates and the other cells
     - 22.36
     - 0.68
   * - standard cells
     - 27.68
     - 3.62 (13.1%)

The ports run at line rate whatever the traffic, and the trunk and the
ungated branch run on every core cycle, so together they take three quarters
of the idle figure. The rest follows traffic: the root gates open only for
the timer bursts, at most 22 slots in every 1,458 while no request waits.

Resets
------

The chip reset ``rst_n`` is asserted asynchronously and released through one
``reset_sync`` in each of ``clk``, ``frx_clk`` and ``atx_clk``. Every
register that holds control state (valid bits, pointers, counters, state
machines) has an asynchronous reset. Data registers behind a valid bit need
none, and the SRAMs are cleared by the table clear, because they power up
with random contents.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Released when
   * - ``rst_n``
     - every domain at once
     - after two edges of each domain's own clock, then the table clear runs
       before any port accepts a cell
   * - table clear
     - lookup valid bits, context and both performance banks
     - after 512 cycles, one write a cycle to all banks of both directions
       together
   * - ``PORT_RESET``, receive port
     - capture and staging writer at once; the core-side reader and its
       pointer synchronizer once a started hand-off has ended
     - once the port domain's release has come back to ``clk`` through a
       synchronizer, then the reader waits for ``soc``
   * - ``PORT_RESET``, transmit port
     - egress staging and launch of the port
     - at the end of the internal pulse
   * - MBIST
     - every functional domain, held while the sequencer runs
     - at the end of the run, then the table clear runs

The minimum lengths are given in the Interface specification (Resets). They
follow from this structure. Assertion is asynchronous in every domain, so a
reset takes effect without a clock, and the minimum length of ``rst_n`` only
has to exceed the delay of the reset tree with margin. The time goes into the
release.

A receive port reset is a handshake. The port-domain writer stops at once. A
hand-off to the FIFO that has started finishes, because the staged cell is
whole and nothing can overwrite it while the writer is stopped, and only then
do the core-side reader and its pointer synchronizer enter reset. They stay
in reset until the port's release has come back through a two-stage
synchronizer, so the pointers restart together and the core never reads stale
bytes as a cell. The internal ``PORT_RESET`` pulse is 48 core cycles, which
covers an unfinished hand-off (28 cycles at most, with the read ahead), the
reader's entry into reset and two edges of the port clock (6 cycles each way)
with margin. No port accepts a transfer while the logic behind it is in reset.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``test_mode``
     - ``scan_en``
     - What is timed
   * - functional
     - 8.573 ns
     - 0
     - 0
     - everything at speed, receive domains asynchronous to ``clk``
   * - scan shift
     - 40 ns
     - 1
     - 1
     - four scan chains and the scan pins
   * - scan capture
     - 40 ns
     - 1
     - 0
     - every functional path with all domains on ``clk``, hold in particular
   * - MBIST
     - 8.573 ns
     - 0
     - 0
     - sequencer, collars and macro BIST ports at speed

In test mode both receive domains run from ``clk``, asynchronous resets are
held off (the reset synchronizers are bypassed and the tester holds ``rst_n``
high), and every clock gate is open. The capture mode is timed without
asynchronous clock groups, because the paths from the receive domains into
their synchronizers are then real paths on one clock, and a hold miss there
fails good dies on the tester.

Scan is four chains balanced within 5%, inserted after the floorplan and
stitched by location after the first global placement. The placed design at 54
staged bytes has 8,079 flip-flops, so a chain holds 2,019 or 2,020 of them and
takes 81 us to load at 25 MHz. Negative-edge flip-flops (DDR capture, egress
launch and the forwarded-clock toggles) go at the head of their chain, ahead
of every positive-edge flip-flop, so that no bit is lost in shift. No chain
ends on the first stage of a synchronizer.

Pins and pads
-------------

The pins are listed in the Interface specification (Pins). The ring has 84
pads: 49 signal pads, 13 test pads, 6 core VDD and 6 core VSS pads, and 5
IOVDD and 5 IOVSS pads.

.. list-table::
   :header-rows: 1

   * - Pads
     - Kit cell
   * - inputs
     - sg13g2_IOPadIn
   * - outputs, forwarded clocks included
     - sg13g2_IOPadOut30mA
   * - core supply
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
   * - I/O supply
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
   * - corners
     - sg13g2_Corner

Every output, the forwarded clocks included, uses the same 30 mA pad so that
clock and data delays track. Framer ports are on the west and south sides,
ATM-layer ports on the east and north sides, and ``clk`` and ``rst_n`` on the
north side. Test pins fill the remaining slots. Every side has at least one
VDD and VSS pair and one IOVDD and IOVSS pair. The ``arx`` pads are packed
toward the north-east corner and the ``ftx`` pads toward the south-west
corner, so that their output clusters sit in the row openings next to them.
The ``frx`` and ``atx`` groups are centred on the receive and transmit bands,
with the forwarded clock near the middle of each group.

Slots are numbered from the west end on the north and south sides and from
the south end on the east and west sides. Within a side the pads of a group
abut, and the spare length of the side lies between slot 5 and 6 on the
north side, and between slot 12 and 13 on the east and south sides and slot
10 and 11 on the west side.

.. list-table::
   :header-rows: 1

   * - Slot
     - North
     - East
     - South
     - West
   * - 1
     - IOVDD
     - ``atx_ready``
     - ``ftx_ready``
     - ``scan_in[1]``
   * - 2
     - IOVSS
     - ``atx_valid``
     - ``ftx_valid``
     - ``scan_out[1]``
   * - 3
     - ``mbist_start``
     - ``atx_soc``
     - ``ftx_soc``
     - VDD
   * - 4
     - ``mbist_done``
     - ``atx_data[0]``
     - ``ftx_data[0]``
     - VSS
   * - 5
     - ``mbist_fail``
     - ``atx_data[1]``
     - ``ftx_data[1]``
     - IOVDD
   * - 6
     - VDD
     - ``atx_data[2]``
     - ``ftx_data[2]``
     - IOVSS
   * - 7
     - VSS
     - ``atx_data[3]``
     - ``ftx_data[3]``
     - VDD
   * - 8
     - ``rst_n``
     - ``atx_clk``
     - ``ftx_clk``
     - VSS
   * - 9
     - ``clk``
     - ``atx_data[4]``
     - ``ftx_data[4]``
     - ``scan_in[0]``
   * - 10
     - ``arx_ready``
     - ``atx_data[5]``
     - ``ftx_data[5]``
     - ``scan_out[0]``
   * - 11
     - ``arx_valid``
     - ``atx_data[6]``
     - ``ftx_data[6]``
     - ``frx_data[0]``
   * - 12
     - ``arx_soc``
     - ``atx_data[7]``
     - ``ftx_data[7]``
     - ``frx_data[1]``
   * - 13
     - ``arx_data[0]``
     - VDD
     - IOVDD
     - ``frx_data[2]``
   * - 14
     - ``arx_data[1]``
     - VSS
     - IOVSS
     - ``frx_data[3]``
   * - 15
     - ``arx_data[2]``
     - ``scan_en``
     - VDD
     - ``frx_clk``
   * - 16
     - ``arx_data[3]``
     - ``scan_in[3]``
     - VSS
     - ``frx_data[4]``
   * - 17
     - ``arx_clk``
     - ``scan_out[3]``
     - ``test_mode``
     - ``frx_data[5]``
   * - 18
     - ``arx_data[4]``
     - IOVDD
     - ``scan_in[2]``
     - ``frx_data[6]``
   * - 19
     - ``arx_data[5]``
     - IOVSS
     - ``scan_out[2]``
     - ``frx_data[7]``
   * - 20
     - ``arx_data[6]``
     - VDD
     - IOVDD
     - ``frx_soc``
   * - 21
     - ``arx_data[7]``
     - VSS
     - IOVSS
     - ``frx_valid``

The count per side is shown below.

.. list-table::
   :header-rows: 1

   * - Side
     - Signal
     - Test
     - VDD and VSS pairs
     - IOVDD and IOVSS pairs
   * - north
     - 14
     - 3
     - 1
     - 1
   * - east
     - 12
     - 3
     - 2
     - 1
   * - south
     - 12
     - 3
     - 1
     - 2
   * - west
     - 11
     - 4
     - 2
     - 1
   * - total
     - 49
     - 13
     - 6
     - 5

Floorplan
---------

Core and die
~~~~~~~~~~~~

The core is square, and its size was set at RTL freeze from 52%
utilization counting standard cells and macros over the core: 1,995.84 um a
side (66 x 30.24 um, a whole number of rows and sites) in a die of 2,783 um.
That outline is now fixed, and the floorplan script holds each new netlist
to it. It makes the planned utilization from the synthesized netlist with
the scan and tree allowances, and stops when that figure lies more than 1.5%
from 52%. On the routed layout ``make check-utilization`` requires 50% to
54%, counting placed standard cells without fill, decap and spares, and
macros. The figures below are at 64 staged bytes.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells in the synthesized netlist
     - 650,243
   * - scan flip-flops, 8,390 registers changed to their scan versions
     - 121,783
   * - clock tree and repair, 15% of the two lines above
     - 115,804
   * - macros
     - 1,175,095
   * - total
     - 2,062,925

The planned utilization is 51.8% with the allowances, and 48.9% without them
at the start of placement. Each 100,000 um2 of standard cells moves the
planned figure by about 2.5%, so a netlist some 60,000 um2 larger or smaller
than this one would need a new outline.

.. list-table::
   :header-rows: 1

   * - From the core edge outward
     - Width (um)
   * - core ring offset, two 10 um rings and their 5 um spacing
     - 29
   * - channel between ring and pads
     - 25
   * - pads
     - 180
   * - bond pads
     - 70
   * - seal ring and its spacing
     - 70
   * - total, each side
     - 374

The 374 um are rounded up to 393.12 um (13 x 30.24 um), so that the core's
corner lies on the site and row grid. The die is 1,995.84 + 2 x 393.12 =
2,782.08 um, rounded up to 2,783 um on a side so that the pad sites fall on
whole microns. Each pad row is 2,783 - 2 x 320 = 2,143 um long, against 21 x
85 + 5 = 1,790 um for 21 pads of 80 um with 5 um between them, so the pad
ring is not the limit.

Bands
~~~~~

The macros block Metal1 to Metal4, and Metal5 runs east to west, so no signal
crosses a macro from north to south. Every macro is therefore a horizontal
strip in R0 or MX only, so that its Metal4 supply pins run upright under the
Metal5 straps, with its pin edge facing the logic that uses it. Signals pass
between bands only through the openings. The 10 um gaps between neighbouring
macros of a row are closed to Metal2 and Metal4, so that no signal squeezes
through them.

The keep-outs are chosen first. A macro keeps 25 um clear along its pin edge
for pin access, and 10 um on its other sides, between macros of a row and
between the backs of the two spine rows. A keep-out that falls outside the
core has no effect, so the macros of the north and south rows sit against the
core edge. The core is five horizontal bands from north to south.

.. list-table::
   :header-rows: 1

   * - Band
     - Contents
     - Height (um)
   * - north row
     - ``rx.pm0`` and ``rx.pm1`` from the west edge, R0, pins down
     - 191.34 + 25
   * - receive band
     - ``frx`` ingress at the west edge, flow west to east, ``arx`` egress
       at the north-east opening, PM engines along the top, lookup, context
       and FIFO engines along the bottom
     - 561.46
   * - spine
     - upper row ``rx.lut``, ``rx.ctx``, ``rx.fifo`` from the west, MX, pins
       up, and lower row ``tx.fifo``, ``tx.ctx``, ``tx.lut`` from the west,
       R0, pins down, backs 10 um apart
     - 25 + 191.34 + 10 + 191.34 + 25
   * - transmit band
     - ``atx`` ingress at the east edge, flow east to west, ``ftx`` egress at
       the south-west opening, the mirror of the receive band
     - 559.02
   * - south row
     - ``tx.pm1`` and ``tx.pm0`` from the east edge, MX, pins up
     - 191.34 + 25

The receive and transmit bands share 1,995.84 - 2 x 216.34 - 442.68 =
1,120.48 um. The back of the upper spine row is placed on the row boundary
nearest 5 um above the core's centre line, at 1,001.70 um from the south
edge, and the lower back 10 um below it. This makes the receive band 561.46
um and the transmit band 559.02 um high. The two FIFO macros are 54.37 um
shorter than their rows, and the notch this leaves beside each one is used by
its FIFO engine.

Openings
~~~~~~~~

Macros are placed on the 0.48 um site grid, each 10 um after its neighbour,
so the two macros of the north and south rows take 794.88 + 784.48 =
1,579.36 um. The spine rows take 426.72 + 794.88 + 419.95 = 1,641.55 um
(upper) and 430.08 + 794.88 + 416.64 = 1,641.60 um (lower).

.. list-table::
   :header-rows: 1

   * - Opening
     - Width (um)
     - Carries
   * - north row, east end
     - 1,995.84 - 1,579.36 - 10 = 406.5
     - ``arx`` output cluster, ``clk`` and ``rst_n`` into the core
   * - south row, west end
     - 406.2 (the row starts on the site grid)
     - ``ftx`` output cluster
   * - spine, west end
     - (1,995.84 - 1,641.55) / 2 - 10 = 167.1
     - receive-to-transmit hand-off, MBIST broadcast; a placement blockage
       keeps cells out, because the ``frx`` staging registers had spread
       into it and the global route overflowed there
   * - spine, east end
     - 167.1
     - transmit-to-receive hand-off, configuration handler to the transmit
       direction, clock trunk; the root gates, and in its east 100 um the
       root cluster of ungated registers

The spine is centred, and both ends have room for the signals that must
cross. The transmit-to-receive hand-off is a 128-bit build request with its
handshake, about 130 signals. The handler has its bulk at the east end of
the receive band, next to the builder that sends its responses, so about 240
signals of its transmit-side bank requests, responses, configuration bytes,
events and counter pulses cross at the east end. The west end carries the
other hand-off and the MBIST broadcast, about 150 signals. The vertical
tracks are on Metal2 and Metal4 at a 0.48 um pitch, which is 4.2 tracks a
micron, and taking 60% of them for crossings gives 2.5 signals a micron. The
east end then needs 148 um and the west end 60 um, both within 167.1 um.

The ``arx`` and ``ftx`` output clusters are fenced into a strip 30 um deep
along the core edge in their openings, beside their pads. The configuration
handler and the root of the clock tree sit at the east end of the spine, the
handler reaching up into the receive band. The ``clk`` pad is the nearest
slot outside the ``arx`` group, and its trunk enters through the north
opening.

Macro orientation
~~~~~~~~~~~~~~~~~

Only R0 and MX are used. R0 puts the pin edge at the bottom and MX at the
top. In both, the Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``)
run north to south, so the Metal5 straps of the macro grid cross them.

Receive ports
~~~~~~~~~~~~~

Receive data is valid 4.5 ns before and after each edge of its forwarded
clock and is captured on the same edge. Setup has 4.5 - 0.26 = 4.24 ns and
hold 4.5 - 0.05 = 4.45 ns for every difference between the clock and data
paths, pads included. The capture registers therefore need not sit right
under their pads. They are placed as one cluster at the outer end of their
band (west end of the receive band, east end of the transmit band) on one
port clock buffer. The group of 11 or 12 pads is taller than the band, so its
outer pads reach the cluster through the pad channel.

Transmit-port timing
--------------------

A transmit port forwards ``clk``/3, and each byte is centred on one forwarded
edge and must be valid 3.5 ns either side of it into 10 pF. The byte is
launched one core cycle before that edge, half a core cycle after the edge
before it, and delay cells centre it at the slow corner only. The forwarded edges fall alternately on a
rising and on a falling edge of ``clk``, 1.5 core periods apart, because a
divide-by-3 with 50% duty needs both core edges.

The plan launched every byte from a rising edge of ``clk``. The nearest core
edge to each forwarded edge made from a falling edge is then half a period
away (4.287 ns), which leaves 4.287 - 3.5 - 0.26 = 0.527 ns for setup and
4.287 - 3.5 - 0.05 = 0.737 ns for hold, shared by every difference between the
clock and data paths. The tight edge comes from the falling edge of ``clk``
while its data comes from rising edges, so every percent of duty error moves
85.7 ps from setup to hold. At 48% duty setup loses 0.17 ns, and at 45% it
loses 0.43 ns, which is more than the margin left after the pads.

Launch scheme
~~~~~~~~~~~~~

Each byte is launched one full core cycle before the forwarded edge that it
is centred on, from a core edge of the same kind as the one that makes that
forwarded edge. Each data pin is the XOR of a rising-edge register and a
falling-edge register, and only one of the two changes in a byte time, so the
pin does not glitch. The forwarded clock is made the same way from two toggle
registers and leaves through the same XOR and the same pad type, and its edge
made on the falling core edge rises at the pad. The registers of a port sit in
one cluster by its pads on one clock buffer, with matched routes to the pads.

Setup now spans one whole period between edges of the same kind and does not
depend on the duty cycle. Hold spans the half period to the next launch, on
the other kind of edge, so duty error moves into hold, and a data delay D on
the way to the pads buys it back. The margins below are for every difference
between the clock and data paths, pads and routes included.

.. list-table::
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
   * - launch to forwarded edge
     - 8.573
     - 4.287
   * - required window
     - -3.5
     - -3.5
   * - uncertainty
     - -0.26
     - -0.05
   * - data delay D
     - -D
     - +D
   * - margin at 50% duty
     - 4.813 - D
     - 0.737 + D
   * - duty at 45% or 55%
     - 0
     - -0.429

Hold is therefore the tight side. The flow puts one 8x buffer
(sg13g2_buf_8) in front of every transmit pad, the forwarded clock's
included, so that clock and data leave through matched cells. It then adds
delay cells (sg13g2_dlygate4sd3_1) in front of the buffer of each data pin
until hold slack at the slow corner reaches setup slack. This places four or
five cells on each pin, 83 in all, and the buffers and delay cells are kept
out of later repair. Each forwarded clock is defined on its output port, so
its delay through the toggle registers, XOR, buffer and pad is measured and
set as its source latency.

.. list-table::
   :header-rows: 1

   * - Port
     - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``ftx``
     - slow
     - 1.14
     - 1.73
   * - ``ftx``
     - fast
     - 2.96
     - 0.61
   * - ``arx``
     - slow
     - 1.34
     - 1.78
   * - ``arx``
     - fast
     - 2.97
     - 0.65

These slacks are from the placed design (Placement timing), with an ideal
core clock, wires estimated from the placement and the duty allowance in the
constraints. They are not sign-off figures. The ports are timed again on
every later layout at both corners, and a miss is listed in the run record.

Power grid
----------

The core grid is Metal1 followpins, TopMetal1 straps north to south and
TopMetal2 straps east to west, with a core ring on TopMetal1 and TopMetal2
that the 12 core supply pads feed. Over each macro a macro grid lays Metal5
straps across its Metal4 supply pins and joins them to TopMetal1. Signals use
Metal1 to Metal5 only.

The rows are fed from TopMetal1 through via stacks down to the followpins.
This departs from the architecture plan, which also ran Metal5 straps across
the rows. Metal5 runs east to west, parallel to the Metal1 rails, so a Metal5
strap over the rows would cross no rail to join and would only take signal
tracks. Metal5 straps are therefore laid over the macros only, and Metal2 to
Metal5 stay free for signals over the rows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch per net (um)
   * - Metal1
     - followpins
     - 0.44
     - every row
   * - Metal5
     - straps over macros, across their Metal4 pins
     - 3.0
     - 20
   * - TopMetal1
     - straps, north to south
     - 6.0
     - 60
   * - TopMetal2
     - straps, east to west
     - 12.0
     - 60
   * - TopMetal1 and TopMetal2
     - core ring, VDD and VSS
     - 10.0, 5.0 apart
     - ring

TopMetal2 lines wider than 5 um keep 5 um to a neighbour where they run side
by side for more than 50 um. The ring lines are 10 um wide and 5 um apart,
and the VDD and VSS straps alternate 30 um apart, so 18 um lie between the
12 um TopMetal2 straps.

IR budget
~~~~~~~~~

Static drop must stay within 2% a rail at 1.25 times full-load power. Static
drop scales with current, so the limit is 1.6% at full load, which is 19.2 mV
at 1.2 V. Full load is both directions back to back, PM on every connection,
the timer scan running and the SRAMs at characterized power. The estimate
below takes the scan at its minimum tick, where it runs almost without a
break, as the worst steady case.

.. list-table::
   :header-rows: 1

   * - Load, estimate
     - Power (mW)
   * - standard cells at full load
     - 16.0
   * - SRAMs, cell path, both directions
     - 4.8
   * - SRAMs, timer scan at the minimum tick, both directions
     - 9.3
   * - full load
     - 30.1
   * - 1.25 x full load
     - 37.6

The SRAM figures take 36 to 80 pJ an access of the 512-word macros and 14 to
19 pJ of the FIFO from the kit's typical Liberty. At 1.25 times full load the
core draws about 31 mA, or about 7.9 mA/mm2 over the core. The share of the
limit and the estimated drop of each level of the grid follow.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the limit (%)
     - Estimated drop (%)
   * - pads to the ring and along the ring
     - 0.5
     - 0.15
   * - TopMetal2 and TopMetal1 mesh
     - 0.5
     - 0.05
   * - via stacks and Metal5 macro straps
     - 0.3
     - 0.02
   * - Metal1 followpins between straps
     - 0.2
     - below 0.01
   * - reserve
     - 0.1
     -
   * - total
     - 1.6
     - about 0.2

The grid is sized by the macro straps, the TopMetal2 spacing rule and the
current-density limits rather than by drop. Sign-off measures the drop with
the real supply pads as sources and the workload run's activity. There is one
level, so the whole limit belongs to it.

Decap, spares and antennas
--------------------------

Row area
~~~~~~~~

The keep-outs take about 201,000 um2, so the rows cover 3,983,377 - 1,175,095
- 201,000 = 2,607,000 um2. Standard cells with the scan, tree and repair
allowances take 857,835 um2 of that, or 33%. Decap, spare groups, hold buffers
and antenna diodes all compete for the free sites late in the run, and the low
density of the bands leaves room for all four.

Spares
~~~~~~

Spare groups make up about 1% of the logic instances (decap, fill, tap,
antenna, pad and macro cells not counted), and no cell may be farther than
250 um from one. The core is divided into 10 x 10 tiles of 199.58 um with a
group at the centre of each tile. Where the centre falls on a macro, its
keep-out, the spine or a region, the group moves to the nearest free stretch
of row, at least 10 um from any other group, and is placed onto its sites
there even when pressed against the stretch's end. This moves 36 of the 100
groups, the spine tiles among them, whose groups sit at the spine's edge.
Nine tiles of 221.76 um left cells 314 um from a group once the root cluster
took the east opening (run L10). A group of five cells (sg13g2_dfrbp_1,
sg13g2_mux2_1, sg13g2_nand2_1,
sg13g2_nor2_1, sg13g2_a21oi_1) gives 500 cells. Two tie cells a group hold
its inputs, because one would drive more than the fanout limit of eight.
The flop's clock is tied low, so that the clock tree does not count it.
Groups go in after the incremental global placement, which would otherwise
pull them off their tiles, and before legalization. The spare-cell map is
written with the final layout, where the distance from every cell to its
nearest group is measured.

Decap
~~~~~

Decap fills at least 60% of the free row area left after the spares, which is
about 1.05 mm2 at the planned cell area. The filler step puts decap in every
gap that takes one, which gives far more. It is placed after the tree and
repair and before detailed routing, and never as part of the filler list,
because decap cells in the filler step break rule M1.b.

Antennas
~~~~~~~~

The antenna count must be zero. The SRAM views carry antenna data, so the
router checks every net into a macro. The pads' views carry none, so a diode
(sg13g2_antennanp) is placed next to each pad's core-side input. The router
repairs the remaining nets with diodes after global routing. Long nets in the
spine openings and the pad channel, up to about 1.3 mm, are the likely
violations, and they are broken by a layer change near the gate where diodes
do not clear them. The final check is the kit's antenna deck on the merged
GDS.

Layout revisions
----------------

The low byte of ``ID`` is the layout revision (Interface specification,
Registers).

.. list-table::
   :header-rows: 1

   * - Revision
     - Release
     - Layout
     - Function
   * - 1
     - 1.5
     - L15
     - as specified, with byte 5 of an alarm event zero
   * - 2
     - 1.6
     - ECO 1, a metal-only change of L15 on its spare cells
     - byte 5 of an alarm event carries the tick of report
   * - 3
     - 1.7
     - L16, a new layout of the whole chip
     - as revision 2, with the repairs below
   * - 4
     - 1.8
     - L18, a new layout of the whole chip
     - as revision 3, with the timer scan below
   * - 5
     - 1.9
     - L19, a new layout of the whole chip
     - as revision 4, with the timer scan below

Revision 3 behaves as the Interface specification gives in Configuration
(``LOOPBACK`` and ``CONN_ADD``), Block sink, Cell ports, Order where requests
meet and Resets, and as the Launch scheme here gives, where revision 2 did
not. Its timer scan waits at an entry with a refused request, and holds back
every other request of its direction, while more than 24 slots of the tick
remain. Revision 4 behaves as the Interface specification gives in Timer scan
as well, where each kind of request waits for its own register alone, but
it skips a request that is refused in the last 24 slots while the state
updates have not ended. Revision 5 offers that request once its register is
free and the state updates have ended, while the tick lasts, so at ticks
shorter than about 46 slots every due connection is served in its tick up
to the load bound as well. The functional floor of revisions 3 to 5 is 62
bytes (Functional floor). The patches, ECO
stage and sign-off configuration of revision 2 (``eco/``,
``signoff/varberga_oam_eco1.toml``) are no longer part of the build.
