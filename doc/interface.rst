Interface
=========

Varberga-OAM carries ATM cells in two directions between an SDH framer and an
ATM layer device. The receive direction takes cells from framer receive
(``frx``) to ATM-layer receive (``arx``). The transmit direction takes cells
from ATM-layer transmit (``atx``) to framer transmit (``ftx``). This document
gives everything that can be seen at the pins: the cell ports, the cell
formats, the configuration commands, the registers, the resets and the test
modes. All numbers that verification needs are given here once. The document
describes layout revision 3, which ``ID`` reports (Registers).

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Clock
     - Function
   * - ``clk``
     - in
     - own
     - core clock, 116.64 MHz (8.573 ns), 45% to 55% duty
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``frx_clk``
     - in
     - own
     - framer receive clock, 38.88 MHz, asynchronous to ``clk``
   * - ``frx_data[7:0]``, ``frx_soc``, ``frx_valid``
     - in
     - ``frx_clk``, both edges
     - framer receive cell stream
   * - ``ftx_clk``
     - out
     - ``clk``/3
     - framer transmit forwarded clock
   * - ``ftx_data[7:0]``, ``ftx_soc``, ``ftx_valid``
     - out
     - ``ftx_clk``, both edges
     - framer transmit cell stream
   * - ``ftx_ready``
     - in
     - async
     - the framer can take cells
   * - ``atx_clk``
     - in
     - own
     - ATM-layer transmit clock, 38.88 MHz, asynchronous to ``clk``
   * - ``atx_data[7:0]``, ``atx_soc``, ``atx_valid``
     - in
     - ``atx_clk``, both edges
     - ATM-layer transmit cell stream
   * - ``atx_ready``
     - out
     - async
     - the chip can take cells on ``atx``
   * - ``arx_clk``
     - out
     - ``clk``/3
     - ATM-layer receive forwarded clock
   * - ``arx_data[7:0]``, ``arx_soc``, ``arx_valid``
     - out
     - ``arx_clk``, both edges
     - ATM-layer receive cell stream
   * - ``arx_ready``
     - in
     - async
     - the ATM layer device can take cells
   * - ``test_mode``
     - in
     - static
     - 1 in scan test; receive domains then run from ``clk``
   * - ``scan_en``
     - in
     - static
     - scan shift enable
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - ``clk``
     - four scan chains
   * - ``mbist_start``
     - in
     - async
     - a rising edge starts memory BIST
   * - ``mbist_done``, ``mbist_fail``
     - out
     - async
     - memory BIST result

Cell ports
----------

Every cell port moves one byte on each edge of its clock, rising and falling.
With a 38.88 MHz port clock a byte takes 1.5 core cycles, and a 53-byte cell
slot takes 79.5 core cycles.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning on one clock edge
   * - ``data[7:0]``
     - one byte of a cell
   * - ``valid``
     - 1 when ``data`` is a byte of a cell; bytes with ``valid`` low are ignored
   * - ``soc``
     - 1 on the first byte of a cell, only with ``valid``

A cell is the 53 valid bytes that follow and include a byte with ``soc``.
Valid bytes of one cell need not be adjacent. A ``soc`` that arrives before
the 53rd byte of the current cell aborts that cell, which is dropped and
counted as a runt, and so does the ``soc`` of an idle cell, however many
idle cells follow. An idle cell cut short is not counted, because an idle
cell is dropped at the port from its header, and neither is a cell cut short
within its header while the bytes so far are all zero. A cell in transfer when its receive port goes
into reset, or during the table clear, is dropped silently. A cell leaves a
transmit port only after it has been received whole, so a runt or a cell cut
at a receive port never leaves. Valid bytes outside a cell are ignored. The
last byte of a cell is staged and read by the core even when no byte
follows it, one port clock cycle after it was captured.

The receive ports (``frx``, ``atx``) capture on both edges of the forwarded
clock. Their data is valid from 4.5 ns before to 4.5 ns after each edge.

The transmit ports (``ftx``, ``arx``) forward a clock at ``clk``/3 with 50%
duty (48.3% to 51.7% over the duty range of ``clk``). Each byte is launched
one core cycle before the forwarded edge that it is centred on, half a core
cycle after the edge before it, behind delay cells that centre it at the slow
corner only. What is guaranteed is the window: data is valid from 3.5 ns
before to 3.5 ns after each edge into 10 pF. A transmit port starts a cell on
any edge of its clock, and sends ``valid`` low for one byte time at a time
when it has nothing to send.

Flow control
~~~~~~~~~~~~

``ftx_ready`` and ``arx_ready`` are asynchronous. A transmit port starts no
cell while its ready input is low; a cell already started is completed. The
port samples ready through a two-stage synchronizer, so a cell may start up to
3 byte times after ready falls.

``atx_ready`` is asynchronous. While it is low the ATM layer device must start
no new cell; a cell already started is completed and accepted, unless the
``atx`` port is reset while it is in transfer. The chip lowers ``atx_ready``
while the transmit user-cell FIFO holds more than two cells (user cells and
queued FPM cells), and while any logic behind the ``atx`` port is in reset. It lowers
``atx_ready`` for at most 64 consecutive slots (5,088 core cycles) for a
FIFO that does not drain. After that it raises ``atx_ready`` again, and a cell
that passes (a user cell or a passed OAM cell) and then finds the FIFO full is
dropped and counted in ``TX_FIFO_DROPS``. The 64-slot count starts again once the FIFO holds two
cells or fewer. This keeps
configuration cells flowing while ``ftx`` is held.

The FIFO has nine places. A cell that has left the FIFO for the ``ftx`` port
holds no place while it waits there for ``ftx_ready``. The egress buffer
holds two whole cells at 106 staged bytes and one below. With ``ftx`` held
from an empty FIFO, ``atx_ready`` therefore falls once three cells plus those
in the egress buffer have been received, and nine user cells plus those, or
one fewer and a queued FPM cell, are kept before cells are dropped.

The rule above bounds the backlog of user cells. When a user cell starts on
``atx`` with ``atx_ready`` high, the FIFO holds at most two cells, and the cell
before it may still be on its way in. ``ftx`` sends a cell in each slot while
the new cell is received, so once it is whole at most three slots of cells
stand ahead of it. With no inserted cell waiting, its first byte leaves
``ftx`` within the user-cell latency limit of the specification (Staging
buffers and STAGE_BYTES) plus three slots (238.5 core cycles), measured from
its first byte on ``atx``. At 62 staged bytes that is 356 core cycles. Each
inserted cell that goes ahead of it adds a slot.

``frx`` cannot be held. A user cell takes its FIFO place once it has been
received whole, and a receive cell that passes (a user cell or a passed OAM
cell) and then finds the FIFO full is dropped and counted in
``RX_FIFO_DROPS``. The context and performance updates
of a user cell follow its FIFO place, so a cell dropped at a full FIFO, a runt
and a cell cut by a port reset have no effect on any connection.

Cell format
-----------

Cells use the NNI header. Payload byte *n* is cell byte 5 + *n*.

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - ``VPI[11:4]``
   * - 1
     - ``VPI[3:0]``, ``VCI[15:12]``
   * - 2
     - ``VCI[11:4]``
   * - 3
     - ``VCI[3:0]``, ``PTI[2:0]``, ``CLP``
   * - 4
     - HEC
   * - 5 to 52
     - payload bytes 0 to 47

The HEC of a cell that the chip builds is the CRC-8 of bytes 0 to 3 with the
generator x^8 + x^2 + x + 1, XORed with 0x55. Received HEC bytes are not
checked, and cells that pass through keep their bytes unchanged.

Cell classes
~~~~~~~~~~~~

Each received cell is classed by its header, in this order:

.. list-table::
   :header-rows: 1

   * - Class
     - Header
     - Handling
   * - idle
     - VPI 0 and VCI 0
     - dropped at the ingress port from its header; nothing of it is staged
   * - configuration
     - VPI 0, VCI 31, on ``atx``
     - taken to the configuration handler; never enters the FIFO
   * - reserved
     - VPI 0, VCI 31, on ``frx``
     - dropped and counted in ``RX_RESERVED_DROPS``
   * - F4 segment OAM
     - VCI 3
     - processed on the VP connection of its VPI
   * - F4 end-to-end OAM
     - VCI 4
     - processed on the VP connection of its VPI
   * - F5 segment OAM
     - PTI 100
     - processed on the VC connection of its VPI and VCI
   * - F5 end-to-end OAM
     - PTI 101
     - processed on the VC connection of its VPI and VCI
   * - user
     - any other
     - passed; counted on its VC connection and its VP connection

Only user cells with PTI 0xx count in performance-monitoring blocks. Cells
with PTI 110 and 111 pass as user cells, refresh continuity, and are not
counted in blocks.

Cells on VP 0
~~~~~~~~~~~~~

VP 0 is a VP like any other, except that VCI 0 is the idle cell and VCI 31
is the configuration channel on ``atx`` and reserved on ``frx``. It carries
the usual low VCIs of a user-network interface, among them meta-signalling
(VCI 1), broadcast (VCI 2), F4 OAM (VCI 3 and 4) and signalling (VCI 5).
Cells with VCI 1 to 15 are classed by the table above in both directions:

.. list-table::
   :header-rows: 1

   * - Cell on VPI 0
     - Handling, ``frx`` to ``arx`` and ``atx`` to ``ftx``
   * - VCI 3 or 4
     - F4 OAM of VP 0: processed on the VP 0 connection, terminated when it
       ends the flow, passed otherwise or when VP 0 is not provisioned
   * - VCI 1, 2 or 5 to 15, PTI 100 or 101
     - F5 OAM of that VC: processed on the VC's connection, terminated when it
       ends the flow, passed otherwise
   * - VCI 1, 2 or 5 to 15, PTI 0xx
     - user cell: passed, and counted in the blocks of its VC connection and
       of the VP 0 connection, each where provisioned
   * - VCI 1, 2 or 5 to 15, PTI 11x
     - user cell: passed, refreshes continuity, counted in no block

Configuration cells on ``atx`` and reserved cells on ``frx`` are not user
cells, so they are counted in no block of VP 0. Bytes 0 to 2 of these
headers are zero, as in an idle cell, and only byte 3 (``VCI[3:0]``) tells
them apart. The class is taken from all four header bytes, whatever gaps in
``valid`` lie between them and whichever port clock edge carries each byte.

OAM cell payload
~~~~~~~~~~~~~~~~

OAM payloads follow the usual layout: byte 0 holds the OAM type and the
function type, bytes 1 to 45 the function's fields, byte 46 six zero bits and
the two high bits of the CRC-10, and byte 47 its low eight bits. The CRC-10
uses the generator x^10 + x^9 + x^5 + x^4 + x + 1 with a zero start value,
computed over payload bytes 0 to 45 and the six zero bits. Over all 48 bytes
of a good cell it gives zero. Fields that the chip does not use are filled
with 0x6A in cells that it builds, and ignored in cells that it receives.

The OAM cells that the chip builds (CC, RDI, FPM and loopback) belong to
the end-to-end flow: on a VC connection the header is the connection's VPI and
VCI with PTI 101, on a VP connection its VPI with VCI 4 and PTI 000, and CLP
is 0. A turned-around loopback cell keeps the received header.

.. list-table::
   :header-rows: 1

   * - Byte 0
     - Cell
     - Fields
   * - 0x10
     - AIS
     - none
   * - 0x11
     - RDI
     - none
   * - 0x14
     - continuity check (CC)
     - none
   * - 0x18
     - loopback (LB)
     - byte 1 bit 0: loopback indication; bytes 2 and 3: correlation tag; bytes 4 to 37 0x6A
   * - 0x20
     - forward performance monitoring (FPM)
     - byte 1: sequence number (MCSN); bytes 2 and 3: total user cells (TUC) modulo 65,536; bytes 4 and 5: BIP-16 of the block

An OAM cell with a bad CRC-10 changes no state. It is counted in
``RX_CRC_ERRORS`` or ``TX_CRC_ERRORS`` and is still passed or terminated by
its flow as below.

Connections
-----------

Each direction has 512 connections. A connection is either a VC, keyed by VPI
and VCI, or a VP, keyed by VPI alone. The connection number is the index of
its entry in the direction's lookup table, ``{set[7:0], way}``.

Lookup table
~~~~~~~~~~~~

The table has 256 sets of two ways. Entry layout (32 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30
     - VP connection
   * - 29:18
     - VPI
   * - 17:2
     - VCI (0 for a VP)
   * - 1:0
     - 0

The set of a key is ``fold(VPI, VCI) XOR {VP, 7'b0}``, with VCI taken as 0
for a VP key and the fold chosen by ``HASH_SEL``:

.. list-table::
   :header-rows: 1

   * - ``HASH_SEL``
     - fold
   * - 0
     - ``VCI[7:0] ^ VCI[15:8] ^ VPI[7:0] ^ {4'h0, VPI[11:8]}``
   * - 1
     - ``VCI[7:0] ^ {VCI[11:8], VCI[15:12]} ^ {VPI[3:0], VPI[7:4]} ^ {VPI[11:8], 4'h0}``
   * - 2
     - ``VCI[7:0] ^ VCI[15:8] ^ {VPI[6:0], VPI[7]} ^ {VPI[11:8], 4'h0}``
   * - 3
     - ``VCI[7:0] ^ {VCI[14:8], VCI[15]} ^ {VPI[0:7]} ^ {4'h0, VPI[11:8]}`` where ``VPI[0:7]`` is bits 0 to 7 in reversed order

Every fold maps 256 consecutive VCI values of one VPI, and 256 consecutive
VPI values, starting at a multiple of 256, to distinct sets. All 512
connections fit for keys allocated in such ranges. For random keys the first refusal comes near the 69th add,
and about 374 keys fit. ``HASH_SEL`` must be written before any connection is
added; changing it with connections in the table makes them unreachable.

A cell is looked up with its VC key ``{VPI, VCI}`` and with its VP key
``{VPI}``. Each hit is a connection of the cell. A cell with no hit passes
unchanged.

Context entry
~~~~~~~~~~~~~

Each connection has one 64-bit context entry.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``cc_source``
     - send a CC cell in each tick in which no user cell of the connection passed
   * - 1
     - ``cc_sink``
     - declare loss of continuity (LOC) after 3 ticks without a user or CC cell
   * - 2
     - ``seg_end``
     - the connection ends segment flows (VCI 3, PTI 100): such OAM cells are terminated
   * - 3
     - ``e2e_end``
     - the connection ends end-to-end flows (VCI 4, PTI 101): such OAM cells are terminated
   * - 4
     - ``lb_end``
     - loopback cells with indication 1 on a terminated flow are turned around
   * - 5
     - ``rdi_gen``
     - send RDI in the other direction while AIS or LOC is declared
   * - 6
     - ``events``
     - report alarm events
   * - 7
     - ``provisioned``
     - set by ``CONN_ADD``, cleared by ``CONN_DEL``
   * - 8
     - ``ais``
     - AIS state
   * - 9
     - ``rdi``
     - RDI state
   * - 10
     - ``loc``
     - LOC state
   * - 11
     - ``lb_done``
     - a loopback has returned and is not yet reported
   * - 12
     - ``ais_reported``
     - the AIS state last reported
   * - 13
     - ``rdi_reported``
     - the RDI state last reported
   * - 14
     - ``loc_reported``
     - the LOC state last reported
   * - 15
     - ``lb_pending``
     - a loopback was sent and has not returned
   * - 23:16
     - ``rx_tick``
     - tick of the last user or CC cell received
   * - 31:24
     - ``tx_tick``
     - tick of the last user cell passed
   * - 39:32
     - ``ais_tick``
     - tick of the last AIS cell received
   * - 47:40
     - ``rdi_tick``
     - tick of the last RDI cell received
   * - 63:48
     - ``lb_tag``
     - correlation tag of the pending loopback

Performance entries
~~~~~~~~~~~~~~~~~~~

Performance bank 0 holds the open block; bank 1 holds the totals. A
connection can be a block source (it sends FPM cells) or a block sink (it
checks received FPM cells) in each direction.

.. list-table::
   :header-rows: 1

   * - Bank 0 bits
     - Field
   * - 15:0
     - running BIP-16 of the open block
   * - 31:16
     - user cells in the open block
   * - 47:32
     - TUC: the source's count of user cells sent, or the sink's TUC from the last FPM cell
   * - 55:48
     - MCSN: the next one to send, or the last one received
   * - 57:56
     - block size: 0 is 128 cells, 1 is 256, 2 is 512, 3 is 1,024
   * - 58
     - source
   * - 59
     - sink
   * - 60
     - primed: the sink has received its first FPM cell
   * - 63:61
     - 0

.. list-table::
   :header-rows: 1

   * - Bank 1 bits
     - Field
   * - 15:0
     - errored blocks
   * - 31:16
     - lost cells
   * - 47:32
     - misinserted cells
   * - 63:48
     - blocks checked

Bank 1 counters saturate at 65,535.

Cell processing
---------------

Per connection, a cell has these effects. A VP connection sees every cell of
its VPI except F4 OAM cells as a user cell of its own. A VC connection sees
only its own user cells and its F5 OAM cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - Effect on the connection
   * - user
     - ``rx_tick`` and ``tx_tick`` set to the current tick, ``loc`` and ``ais`` cleared; with PTI 0xx, counted in the open block
   * - CC
     - ``rx_tick`` set, ``loc`` and ``ais`` cleared
   * - AIS
     - ``ais`` set, ``ais_tick`` set
   * - RDI
     - ``rdi`` set, ``rdi_tick`` set
   * - LB, indication 1, on a terminated flow with ``lb_end``
     - turned around: the same header and tag, indication 0, bytes 4 to 45 0x6A and a new CRC-10, sent in the other direction; only with a good CRC-10
   * - LB, indication 0, ``lb_pending`` and tag equal to ``lb_tag``
     - ``lb_pending`` cleared, ``lb_done`` set
   * - FPM, with ``sink``
     - block checked as below

An OAM cell is terminated (not passed) when its flow ends at the connection:
``seg_end`` for VCI 3 and PTI 100, ``e2e_end`` for VCI 4 and PTI 101. Other
OAM cells pass and are still processed. A loopback cell that must be turned
around and finds the other direction's builder busy is dropped and counted in
``LB_DROPS``.

Block source
~~~~~~~~~~~~

A block counts user cells with PTI 0xx only. An F4 block of a VP counts
the PTI 0xx cells of every VCI of the VP, except VCI 3 and 4, and no OAM cell
at all: F4 OAM cells, F5 OAM cells (PTI 100 and 101) riding the VP, and the
cells that the chip inserts are left out of its TUC and its BIP-16. An F5
block counts the PTI 0xx cells of its VC. A far end agrees with these counts
only when it counts the same cells, so an F4 far end must leave F5 OAM cells
and PTI 11x cells out of its blocks.

Each user cell (PTI 0xx) of a source connection adds its payload to the
BIP-16 (bytewise pairs XOR: payload bytes 2k and 2k+1 form bit 15:8 and 7:0 of
word k) and counts 1. When the count reaches the block size, the block ends:
an FPM cell with the next MCSN, TUC advanced by the block's count, and the
block's BIP-16 is queued in the FIFO behind the block's last user cell, and the
open block restarts. A queued FPM cell takes one of the FIFO's nine places
until it has been sent. In the receive direction a block ends only while the
FIFO, counting queued FPM cells, holds fewer than six cells, and in the
transmit direction only while a place is free; otherwise the block grows
until a later user cell finds room. An FPM cell that reaches the
head of the FIFO is always sent next. A block that grows past 65,535 cells is
misreported at the far end; that takes the receive FIFO at six cells or more
for about 45 ms.

Block sink
~~~~~~~~~~

Each user cell (PTI 0xx) of a sink connection adds to the running BIP-16 and
count. An FPM cell with a good CRC-10 ends the block. If the sink is primed,
the block's sent count is its TUC minus the previous TUC (modulo 65,536):

- fewer cells received than sent adds the difference to lost cells;
- more received than sent adds the difference to misinserted cells;
- equal counts with a BIP-16 different from the cell's adds one errored block;
- blocks checked counts one.

The sink then stores the TUC and MCSN, sets primed, and restarts the open
block. The first FPM cell only primes the sink. A connection is never both
source and sink, because ``CONN_ADD`` refuses the combination.

Timer scan
~~~~~~~~~~

Each direction counts ticks of ``TICK_SLOTS`` times 80 core cycles, as given
under Tick count. At the start of each tick its timer scan visits every
provisioned connection once, starting at the first connection whose request
was left unserved in the previous tick. A scan whose state updates have not
reached the last connection when the next tick starts is counted in
``RX_SCAN_OVERRUNS`` or ``TX_SCAN_OVERRUNS`` and finishes them first. At
tick T it:

- declares LOC with ``cc_sink`` when T - ``rx_tick`` is 3 or more;
- clears ``ais`` when T - ``ais_tick`` is 3 or more, and ``rdi`` likewise;
- requests a CC cell with ``cc_source`` when T - ``tx_tick`` is 2 or more;
- requests an RDI cell in the other direction with ``rdi_gen`` while ``ais`` or ``loc`` is set;
- with ``events``, reports one alarm event for the lowest of AIS, RDI and LOC
  whose state differs from its reported copy, or a returned loopback, and
  updates the copy when the event is accepted.

A request is refused when the builder's request register for it is still
full, and each builder takes one request a slot. The scan keeps its place in
the table for each kind of request (CC cells, RDI cells and alarm events)
apart from the place of its state updates, which never wait. A kind whose
request is refused waits at that connection, without a bank access, until its
register is free, then offers the request and goes on, while the state
updates and the other kinds go on without it. Kinds that stand at the same
connection share one read of it, and a kind that has waited is read first
until it has caught up. A register that stays full, such as the one in front
of a held port's builder, therefore delays only the requests of its own
kind, and the other port still carries every CC and RDI cell that is due on
it.

Every due connection is served in its tick while the requests that meet one
builder (CC cells of its own direction and RDI cells of the other) number at
most ``TICK_SLOTS`` - 24, and fewer when that builder is busy with other
cells: 76 at 100 slots, 1,434 at 1,458. While more than one kind waits in a
direction, the reads of each can wait behind those of the others, which
lowers that bound by up to 22 slots for each further kind. In the last 24
slots of a tick the state updates go first until they reach the last
connection, and a kind that waits there offers its request once its register
is free and the state updates have ended, while the tick lasts. A request
not yet offered when the next tick starts is offered in that tick, whose
scan starts at the first such connection; a scan after a tick in which every
request was offered starts at connection 0. Tick differences
are modulo 256, and the scan keeps every stamp within 8 ticks of T. LOC is
cleared by the next user or CC cell.

Tick count
~~~~~~~~~~

The tick count is 8 bits wide and wraps from 255 to 0. Both directions count
on the ungated core clock from the same functional reset and with the same
``TICK_SLOTS``, so their counts are equal in every cycle and one count serves
both directions. A tick is a whole number of 80-cycle slots, and the slots
are counted from the end of the functional reset.

.. list-table::
   :header-rows: 1

   * - After
     - Tick 0 starts with
   * - ``rst_n`` rises, ``test_mode`` at 0
     - edge 3, where edge 1 is the first rising edge of ``clk`` at which the
       reset synchronizer sees ``rst_n`` high
   * - an MBIST run
     - the rising edge of ``clk`` 522 core cycles before the edge that raises
       ``mbist_done``

The reset synchronizer has two stages, so the chip reset ends at edge 2. The
functional reset, which MBIST also holds, is released by one more register at
edge 3, and the count first advances at edge 4. With ``TICK_SLOTS`` at N
throughout, tick k starts at edge 3 + 80 x N x k and its count is k modulo
256. At the reset value of 1,458, tick 1 starts at edge 116,643. Because
``rst_n`` is asynchronous, a rise within the synchronizer's recovery time
before an edge may be seen at that edge or at the next one.

A chip reset and an MBIST run both reset the configuration handler and both
directions, so the count restarts at 0 as after the functional reset. After
MBIST the functional reset ends before the table clear, and ``mbist_done``
rises once the clear is over. A ``PORT_RESET`` leaves the count alone.

A ``TICK_SLOTS`` write moves no slot boundary. A tick ends with the first of
its slots whose number, counted from 1, is at least the value of
``TICK_SLOTS`` held in that slot's second-last cycle. A new value at or below
the number of the slot in progress therefore ends the tick with that slot, or
with the next one if the write falls in the slot's last cycle. A greater new
value makes the tick in progress last that many slots, and every later tick
lasts the new value times 80 cycles. The pins place the write only between the command's
last byte on ``atx`` and its response's first byte on ``arx``. If the new
value is greater than the number of the slot in progress when that first byte
leaves, the tick in progress ends exactly after the new number of slots.
Otherwise the pins place its end only at one of the slot boundaries from the
command's last byte to one slot after the response's first byte.

Cell order
~~~~~~~~~~

User cells and FPM cells of one connection leave in the order in which they
arrived or were generated. Other cells that the chip builds (CC, AIS, RDI,
loopback, responses and alarm events) may go ahead of queued user cells. In
the receive direction an inserted cell takes a slot only while the FIFO holds
fewer than six cells, or in a slot freed by a dropped reserved or
terminated cell. Idle cells are dropped at the port and never reach the FIFO,
so they free slots by lowering its occupancy. In the transmit direction an
inserted cell goes next, and ``atx_ready`` holds the ATM layer device while the
FIFO fills.

Order where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - context, performance and lookup banks
     - cell path, configuration handler, timer scan
     - the cell path wins; the handler is served ahead of the scan and is
       given at least one read-modify-write in every slot; each request is one
       whole read-modify-write, never interleaved
   * - a connection
     - ``CONN_DEL`` or ``CONN_ADD`` against a cell in flight
     - a lookup or context write waits while a cell is within 20 bytes of its last byte, for at most 80 core cycles without a byte of that cell at its port, or waits for its decision; a cell cut by a ``soc`` holds nothing; and until no cell is between its FIFO place and its last bank update (about 25 cycles); a cell whose lookup meets a table write repeats the lookup; ``CONN_ADD`` writes context and banks before the lookup entry
   * - a builder
     - FPM at the FIFO head, responses, RDI, loopback, CC, user cells
     - in that order of priority, applied when the builder starts a cell,
       which can be one cell ahead of the port
   * - the response queue
     - command responses, alarm events
     - two places; events may take only one, so a response always finds room
       unless ``arx`` is held or the receive direction has no free slot
   * - the FIFO's last free place
     - an FPM cell at block end, a received user cell's hand-off
     - the user cell takes the place and the block grows by that cell
   * - a port
     - port reset against a cell in transfer
     - the cell is lost; a receive-port reset never sends a partial cell on, and a
       transmit-port reset cuts the cell in transfer, so the device sees a runt

Configuration
-------------

Configuration cells arrive on ``atx`` with VPI 0, VCI 31. Each carries one
command, which is taken when the whole cell has arrived; a configuration cell
cut short by an early ``soc`` gives nothing. Their CRC-10 is not checked.
Responses and alarm events leave on ``arx`` with VPI 0, VCI 31, PTI 0, CLP 0,
and a CRC-10 in payload bytes 46 and 47. Commands are executed in arrival
order, one at a time. Besides the command being executed, two commands can
wait; a further one is dropped without a response and counted in
``CMD_DROPS``. Every command that is executed gives exactly one response
cell, which is dropped and counted in ``RSP_DROPS`` when it finds both
places of the response queue taken.

.. list-table::
   :header-rows: 1

   * - Payload byte
     - Command
   * - 0
     - opcode
   * - 1
     - tag, returned in the response
   * - 2 to 11
     - arguments

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Arguments
     - Response data
   * - 0x01
     - ``REG_WRITE``
     - byte 2: register; bytes 3 to 6: value, most significant first
     - none
   * - 0x02
     - ``REG_READ``
     - byte 2: register
     - bytes 3 to 6: value
   * - 0x03
     - ``CONN_ADD``
     - byte 2: bit 0 direction (0 receive, 1 transmit), bit 1 VP; bytes 3 and 4: VPI; bytes 5 and 6: VCI; byte 7: context bits 6:0; byte 8: bank 0 bits 59:56
     - bytes 3 and 4: connection number
   * - 0x04
     - ``CONN_DEL``
     - byte 2: direction; bytes 3 and 4: connection
     - none
   * - 0x05
     - ``CTX_READ``
     - byte 2: direction; bytes 3 and 4: connection
     - bytes 3 to 10: context entry
   * - 0x06
     - ``PM_READ``
     - byte 2: bit 0 direction, bit 1 bank; bytes 3 and 4: connection
     - bytes 3 to 10: bank entry
   * - 0x07
     - ``CTX_SET``
     - byte 2: direction; bytes 3 and 4: connection; byte 5: context bits 6:0
     - none
   * - 0x08
     - ``LOOPBACK``
     - byte 2: direction of the return; bytes 3 and 4: connection in that direction; bytes 5 and 6: tag
     - none
   * - 0x09
     - ``PORT_RESET``
     - byte 2: bit 0 ``frx``, 1 ``ftx``, 2 ``atx``, 3 ``arx``
     - none
   * - 0x0A
     - ``PM_CLEAR``
     - byte 2: direction; bytes 3 and 4: connection
     - none

Numbers wider than a byte are sent most significant byte first. A response's
byte 0 is the opcode with bit 7 set, byte 1 the tag, byte 2 the status, and
bytes 3 to 10 the data. Unused bytes up to byte 10 are 0, and so is all data
unless the status is 0. Bytes 11 to 45 are 0x6A fill. Any opcode outside 0x01 to 0x0A is a bad opcode.
A host never sends opcode 0x60 or 0xE0, whose response would begin with
0xE0, the alarm event's byte 0.
A connection number above 511, a VPI above 4095 in ``CONN_ADD``, and a
``CONN_ADD`` with block source and block sink both set (byte 8 bits 2 and 3)
are bad arguments. Reserved argument bits are ignored, and the ``provisioned`` bit
cannot be set by a command.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - refused: a third key in a set (counted in ``ADD_REFUSED``), a key already present (not counted), or a ``LOOPBACK`` whose cell the other builder did not take in time
   * - 2
     - bad opcode, register or argument
   * - 3
     - no such connection

``CONN_ADD`` writes the entry in way 0 of the key's set if it is free, else in
way 1. It initialises the context with the given settings, ``provisioned``
set, all states clear and every stamp at the current tick, bank 0 with the
given size, source and sink bits and zero counts, and bank 1 with zeros.
``CONN_DEL`` clears the entry's valid bit and the context's ``provisioned``
bit. ``CTX_READ`` and ``PM_READ`` return the entry whatever its state.
``CTX_SET`` answers status 3 for a connection that is not provisioned,
``LOOPBACK`` for one whose lookup entry is invalid or not provisioned, and
``CONN_DEL`` for an invalid lookup entry. ``PM_CLEAR`` keeps bank 0 bits 59:56,
zeroes the rest of bank 0 and all of bank 1, and answers status 0 for any connection up to 511. ``LOOPBACK`` sets ``lb_pending`` and ``lb_tag`` in the named
connection's context and sends a loopback cell with indication 1 and that
header in the opposite direction. When the other direction's builder still
holds a request, the handler waits for it without a table access, and
after 160 core cycles ``LOOPBACK`` answers status 1, changes nothing and
sends no cell. ``PORT_RESET`` resets the named ports as
under Resets, and answers when their 48-cycle reset has ended; an empty mask
answers status 0.

When both directions offer an alarm event in the same cycle, they take turns,
the receive direction first after reset. Events are never dropped: a
direction's event waits in its context until the queue takes it. Events leave
on ``arx`` at up to one a slot for both directions together, while
``arx_ready`` is high, in the slots that other inserted cells leave free. An event
cell that is in transfer on ``arx`` when that port is reset is cut like any
other cell there.

Alarm events
~~~~~~~~~~~~

An alarm event is a cell like a response, with byte 0 0xE0, byte 1 0, byte 2
the direction (bit 4) and the event code (bits 3:0), bytes 3 and 4 the
connection number, byte 5 the tick of report, bytes 6 to 10 zero and 0x6A
fill from byte 11.

.. list-table::
   :header-rows: 1

   * - Code
     - Event
   * - 1, 2
     - AIS declared, cleared
   * - 3, 4
     - RDI declared, cleared
   * - 5, 6
     - LOC declared, cleared
   * - 7
     - loopback returned

The tick of report is the tick count (Tick count) in the cycle in which the
response queue takes the event. One count serves both directions, so events
of both directions taken in one tick carry the same value.

At the pins the tick of report lies, modulo 256, between the tick of the
first scan pass that can see the change of state and the tick in which the
event cell's first byte leaves ``arx``. A scan pass belongs to the tick in
which it starts, and it sees a change when it reads the connection's context
after the change was written. A state that the scan changes itself (LOC
declared, AIS or RDI cleared) is seen by the pass that changes it. Between the
two ends the event can wait for a free place in the queue, for its turn
against the other direction, and for the receive builder and ``arx_ready``.
The window holds while its two ends lie fewer than 256 ticks apart.

A host can therefore conclude that the change of state happened no later than
the tick of report, and that a change seen by a scan pass is reported in that
pass's tick or later. The tick of report is not the tick of the change itself.
It orders events no further than their arrival order, which the queue keeps
anyway. After a wait of 256 ticks or more (256 ms at the reset value of
``TICK_SLOTS``, 4.2 ms at 24 slots) the value is ambiguous.

Registers
---------

Registers are 32 bits. Counters are 16 bits, saturate, read in bits 15:0, and
are cleared by any ``REG_WRITE`` to them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - read
     - 0x4F414D05
     - device identifier; bits 7:0: layout revision
   * - 0x01
     - ``HASH_SEL``
     - read, write
     - 0
     - bits 1:0: lookup fold
   * - 0x02
     - ``TICK_SLOTS``
     - read, write
     - 1458
     - bits 15:0: tick length in units of 80 core cycles; values below 24 read back and act as 24; 1458 is 1 ms
   * - 0x03
     - ``STATUS``
     - read
     - 
     - bit 0: table clear done; bits 4, 5, 6 and 7: ``frx``, ``ftx``, ``atx`` and ``arx`` out of reset
   * - 0x10
     - ``RX_FIFO_DROPS``
     - counter
     - 0
     - receive cells dropped at a full FIFO, user cells and passed OAM cells
   * - 0x11
     - ``TX_FIFO_DROPS``
     - counter
     - 0
     - transmit cells dropped at a full FIFO, user cells and passed OAM cells
   * - 0x12
     - ``RSP_DROPS``
     - counter
     - 0
     - responses dropped at a full response queue
   * - 0x13
     - ``ADD_REFUSED``
     - counter
     - 0
     - ``CONN_ADD`` refused for a full set
   * - 0x14
     - ``RX_SCAN_OVERRUNS``
     - counter
     - 0
     - receive scans that overran their tick
   * - 0x15
     - ``TX_SCAN_OVERRUNS``
     - counter
     - 0
     - transmit scans that overran their tick
   * - 0x16
     - ``RX_CRC_ERRORS``
     - counter
     - 0
     - receive OAM cells with a bad CRC-10
   * - 0x17
     - ``TX_CRC_ERRORS``
     - counter
     - 0
     - transmit OAM cells with a bad CRC-10
   * - 0x18
     - ``RX_RUNTS``
     - counter
     - 0
     - cells on ``frx`` aborted by an early ``soc``
   * - 0x19
     - ``TX_RUNTS``
     - counter
     - 0
     - cells on ``atx`` aborted by an early ``soc``
   * - 0x1A
     - ``RX_RESERVED_DROPS``
     - counter
     - 0
     - cells on ``frx`` with VPI 0, VCI 31, counted at the fourth header byte, runts included
   * - 0x1B
     - ``CMD_DROPS``
     - counter
     - 0
     - configuration cells dropped with two commands waiting
   * - 0x1C
     - ``LB_DROPS``
     - counter
     - 0
     - loopback turnarounds dropped at a busy builder
   * - 0x20
     - ``RX_CELLS_IN``
     - counter
     - 0
     - non-idle cells received on ``frx``, counted at their fourth header byte, runts and reserved cells included
   * - 0x21
     - ``TX_CELLS_IN``
     - counter
     - 0
     - non-idle cells received on ``atx``, configuration cells included
   * - 0x22
     - ``RX_CELLS_OUT``
     - counter
     - 0
     - cells sent on ``arx``, counted when loaded into the port's egress buffer, so a cell that waits there for ready, or is cut or dropped by a transmit-port reset, counts
   * - 0x23
     - ``TX_CELLS_OUT``
     - counter
     - 0
     - cells sent on ``ftx``, counted when loaded into the port's egress buffer, so a cell that waits there for ready, or is cut or dropped by a transmit-port reset, counts

A read of an unused address, and a write of ``ID``, ``STATUS`` or an unused
address, returns status 2 and changes nothing. A counter write clears the
counter whatever the value; an event counted in the same cycle is kept.
Counts show two cycles after the event. Every register returns to its reset
value after a chip reset and after an MBIST run, because both reset the
configuration handler.

The low byte of ``ID`` is the layout revision, which is raised with every
change of function. It is 5 for layout revision 5. Layout revision 4 reads
0x4F414D04, layout revision 3 reads 0x4F414D03, layout revision 2 reads 0x4F414D02, and layout revision 1, the
layout of release 1.5, reads 0x4F414D01 and sends byte 5 of every alarm
event as zero. A host tells the layouts apart by a ``REG_READ`` of ``ID``,
and takes byte 5 as the tick of report only where the revision reads 2 or
more. The Specification (Layout revisions) names where each revision differs
from the one before.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` low
     - 16 core cycles (137 ns), with ``clk`` running
     - everything; asserted at once, released through a synchronizer in each
       of ``clk``, ``frx_clk`` and ``atx_clk``; then the table clear
   * - table clear
     - 512 core cycles, after every chip reset and every MBIST run
     - writes every lookup entry invalid and every context and performance entry to zero; no port accepts a cell until it ends
   * - ``PORT_RESET`` of a receive port
     - 48 core cycles, generated inside
     - the port's capture and staging writer stop at once and the cell in
       transfer is lost; a cell already being handed to the FIFO still leaves
       whole; then the core-side reader resets, and restarts at the next ``soc``
       after the port's release has returned through a synchronizer
   * - ``PORT_RESET`` of a transmit port
     - 48 core cycles, generated inside
     - the port's egress staging and byte choice; a cell in transfer is cut, so the port sends ``valid`` low, launched in its own phase like any byte, and the device sees a runt; the rest of that cell, and any cell that the chip starts toward the port during the reset, is dropped; a cell that waits when the reset ends starts at the port within 64 core cycles of that end
   * - MBIST
     - about 5,200 core cycles, then the table clear
     - every functional domain held in reset

No port accepts a cell while the logic behind it is in reset: ``atx_ready`` is
low, ``frx`` cells are dropped, and transmit ports send ``valid`` low.
``ftx_clk`` and ``arx_clk`` are low while the chip is in reset and run on
through ``PORT_RESET`` and MBIST. A receive port accepts the first ``soc`` that it sees after its reset has ended.
The receive port clocks must run for 4 of their periods after ``rst_n`` rises
before the port leaves reset.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - Use
   * - functional
     - 0
     - 0
     - 8.573 ns
     - normal operation
   * - scan shift
     - 1
     - 1
     - 40 ns
     - four chains, ``scan_in[n]`` to ``scan_out[n]``
   * - scan capture
     - 1
     - 0
     - 40 ns
     - one capture pulse
   * - MBIST
     - 0
     - 0
     - 8.573 ns
     - memory BIST at speed

In test mode both receive domains run from ``clk``, the reset synchronizers
are bypassed so that ``rst_n`` drives every reset directly, and every clock
gate is open. ``rst_n`` must be held high during scan shift and capture.

A clock gate only saves power. A register that no event loads keeps its value
when its gate is open, so capture clocks given to an idle chip leave its
settings and counters unchanged, and they can be read once ``test_mode`` is
back at 0.

Memory BIST starts on a rising edge of ``mbist_start``. The chip holds every
functional domain in reset, waits until every bank engine is idle, runs March
C- on all ten memories at speed, and then clears the tables. ``mbist_done``
rises when the run and the clear have ended and stays high until the next
rising edge of ``mbist_start`` or ``rst_n``. ``mbist_fail`` is then 1 if any
memory failed.
