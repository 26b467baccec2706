Design review
=============

The architecture plan was reviewed against the requirements before design
work. Each finding came with a failing case, and the plan was fixed as the
table states. A second review of the plan gave five more cases, numbered R2-1
to R2-5, which were then checked against the Interface specification. Bench
runs are named as in Verification (Runs). Timing, power and floorplan
checks are named by what they measure, and run records by their titles. The reviews of later changes follow in parts of
their own, the last for ECO 1.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - With only idle cells on ``frx`` the ``rx`` gate closes, the ungated
       scan can reach no bank, loss of continuity is never declared and an
       added receive connection is never answered.
     - serious
     - Each bank engine has its own gate, opened by any pending requester.
       The builder and egress are clocked while they hold a cell. Idle power
       is measured with the scan at the production tick.
     - ``idle``; idle power on the routed netlist (``make check-idle-power``)
       is 50% of full load against 15%, so the idle limit is open
   * - DR-02
     - The VP key was read only on a VC miss, so a VP whose traffic rides a
       monitored VC counted nothing and reported errored blocks and LOC on a
       healthy path.
     - serious
     - Both keys are looked up for every cell, and both connections are
       updated.
     - ``vp_vc``
   * - DR-03
     - With one hash over 256 two-way sets, random keys meet the first
       refusal near the 69th add, far short of 512.
     - serious
     - The macro stays 512x32. The hash is chosen by register from XOR folds
       that spread consecutive keys, the capacity is stated for consecutive
       and for random keys, and a third key in a set is refused and counted.
     - ``workload``, ``commands``, ``fibre_cut``
   * - DR-04
     - A lone cell ready just after an empty 53-byte egress slot waited 78
       cycles, which broke the latency limit.
     - serious
     - The egress starts a cell on any forwarded edge and idles one byte time
       at a time.
     - ``workload`` latency figure, receive clocks swept 20 ppm either side
   * - DR-05
     - An FPM cell sent ahead of four queued user cells of its block made the
       far end report four lost and four misinserted cells.
     - serious
     - The FPM cell is queued as a marker behind the last user cell of its
       block.
     - ``fpm_order``
   * - DR-06
     - On a full ``frx`` line every inserted response pushed later user
       cells back a slot, and after nine the FIFO dropped user cells.
     - serious
     - An inserted receive cell takes a slot only while the FIFO holds fewer
       than six cells, or a slot freed by a dropped cell.
     - ``workload``, with configuration traffic, drops against the model
   * - DR-07
     - A byte launched 4.287 ns before its forwarded edge kept 0.527 ns,
       and the pads' rise against fall with OCV took 0.64 ns.
     - serious
     - Superseded by R2-3. Bytes are launched a full core cycle ahead from
       the same kind of core edge, from one register cluster on one clock
       buffer beside the 30 mA pads.
     - placed timing of the ``ftx`` and ``arx`` outputs at the slow and fast
       corners (Placement timing), then sign-off on the routed layout
   * - DR-08
     - With the scan ranked above the handler, the scan took every free
       cycle, configuration starved, and a 512-entry scan took 25.6 slots.
     - serious
     - One read-modify-write a slot is kept for the handler, the scan gets at
       least 70 cycles a slot and ends within 22 slots, the tick clamps to 24
       slots, and overruns are counted.
     - ``workload``
   * - DR-09
     - Metal5 runs east to west and TopMetal1 carries no signals, so nothing
       crosses a strip north to south, and a 40 um halo narrowed the spine
       openings to about 55 um.
     - moderate
     - Keep-outs are chosen first (25 um at pin edges, 10 um elsewhere) and
       the bands and openings derived from them. The centred spine leaves
       167.1 um at each end, more than the 148 um that the east end's
       crossings need. ``arx`` and ``ftx`` pads are packed toward their
       openings.
     - floorplan check in CI
   * - DR-10
     - At about 19 cells a staged byte, a design that synthesizes small would
       be pushed to the deepest staging.
     - moderate
     - No change. The depth is the requirements' sizing parameter within its
       range. The specification derives a functional floor of 44 bytes from
       the latency limit, and states as a known weakness that the ingress
       buffers need only a few byte pairs.
     - Synthesis and staging depth, with the count at each depth tried
   * - DR-11
     - A Gray pointer modulo 53 flipped four bits at the wrap, and a port
       reset cleared five bits at once, so the core could read 49 stale
       bytes as a cell.
     - serious
     - Even depth, a byte-pair pointer in a reflected Gray window, and a port
       reset that is a handshake with the core-side reader.
     - ``reset_min``, ``reset_together``
   * - DR-12
     - ``mbist_start`` in the middle of a read-modify-write changed
       ``A_BIST_EN`` next to an access, and the lookup valid bits were random
       after MBIST and after power-up.
     - serious
     - The sequencer resets the functional domains, waits for idle engines
       and keeps the enables low two cycles around each ``A_BIST_EN`` edge. A
       512-cycle table clear follows every chip reset and MBIST run.
     - ``reset_mid``, ``reset_together``; BIST simulation on the final
       netlist, not run yet
   * - DR-13
     - ``ftx_ready`` held low filled the transmit FIFO and dropped
       ``atx_ready``, so no configuration cell could get in, and a held
       ``arx_ready`` stalled the handler and then the transmit pipeline.
     - serious
     - ``atx_ready`` stays low for a bounded time, configuration cells are
       taken out ahead of the FIFO, and responses queue two deep and drop
       with a count.
     - ``backpressure``
   * - DR-14
     - A connection deleted and re-added while its OAM cell waited for its
       CRC-10 took that cell's context update on the new connection.
     - moderate
     - Table changes on a connection wait until no cell of it is in flight.
     - ``commands``
   * - R2-1
     - At full receive load with six inserted cells in the FIFO, an FPM
       marker at the head could leave only below six cells, so the FIFO
       filled and dropped every later user cell.
     - serious
     - Already handled by the Interface specification. A block ends only
       while the FIFO, markers counted, holds fewer than six entries, or it
       grows until a later cell finds room, and an FPM cell at the head is
       always sent next.
     - ``fpm_order``
   * - R2-2
     - F5 OAM cells inserted or terminated after the monitor, or passing a
       queued VP marker, were miscounted in the VP's F4 block.
     - serious
     - Already handled by the Interface specification. Only user cells with
       PTI 0xx count in blocks, so no F5 OAM cell is in any F4 block.
     - ``vp_vc``
   * - R2-3
     - The tight forwarded edge came from the falling edge of ``clk`` and its
       data from rising edges, so 2% of duty error used up the margin.
     - serious
     - Fixed in the design. Each byte is launched one full core cycle ahead
       of its forwarded edge from the same kind of core edge, which leaves
       4.81 ns of setup before any data delay. Duty error moves into hold,
       which four or five delay cells before each data pad buy back. The
       constraints carry the 45% to 55% duty allowance as 0.429 ns between
       unlike edges.
     - the transmit launch scheme, and placed timing of the ``ftx`` and
       ``arx`` outputs with the allowance (Placement timing)
   * - R2-4
     - A fibre cut declared LOC on 512 connections in one scan, but the
       queues sent about 24 events and RDI cells and lost the rest.
     - serious
     - Already handled by the Interface specification. An event stays pending
       until its reported copy is updated on acceptance, the scan resumes
       after the first refused request, RDI is requested every tick while AIS
       or LOC is set, and one response place is kept for commands. About 22
       events leave a scan, so 512 take about 24 ticks.
     - ``fibre_cut``
   * - R2-5
     - No mode had ``test_mode`` 1 and ``scan_en`` 0, so the scan capture
       cycle, in which the Gray pointers feed their synchronizers on one
       clock, was timed nowhere.
     - serious
     - Already handled by the Interface specification, which lists the scan
       capture mode. The constraints time it at 40 ns with all domains on
       ``clk`` and no asynchronous clock groups, and hold is repaired in it
       with the clock tree.
     - the capture mode in the constraints and in the sign-off
       configuration; its hold repair comes with the clock tree

Review of the store-and-forward change
--------------------------------------

User cells were first cut through the FIFO, so a runt or a cell cut by a port
reset left the chip padded with fill. They are now stored and forwarded,
which raised the user-cell latency from about 38 to 90.11 cycles at a depth
of 54 bytes. The change was reviewed from the requirements and the
specification alone, by working concrete cases through it. The findings:

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 42

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none, and the covering test or run
   * - SF-1
     - Six inserted transmit cells leave a standing backlog of five user
       cells, because ``atx_ready`` falls only with room for fewer than two
       cells, so later user cells wait about 488 cycles.
     - moderate
     - Fixed in the design: ``atx_ready`` falls while the transmit FIFO
       holds more than two places, so the backlog drains to two cells. The
       Interface specification (Flow control) bounds the wait at three slots
       above the latency limit, 359 cycles at 64 bytes. In ``backpressure``
       the user cells that follow six loopback turnarounds leave ``ftx``
       255.6 cycles after their first byte on ``atx``, a standing backlog of
       two cells. A copy of the design in which ``atx_ready`` falls only at
       eight places gives 578.1 cycles and fails the run.
   * - SF-2
     - With ``ftx_ready`` low for 100 slots, the 64-slot release of
       ``atx_ready`` can stay in force, so later inserted cells cost dropped
       user cells.
     - moderate
     - Fixed in the Interface specification: the 64-slot count starts again
       once the FIFO holds two cells or fewer. ``backpressure`` holds
       ``ftx_ready`` for 100 slots, in which ``atx_ready`` rises after 64
       slots and cells are dropped, and once the FIFO has drained holds it
       for 40 slots more. ``atx_ready`` then stays low for 3,087 cycles and
       no user cell is lost, and ``TX_FIFO_DROPS`` counts only the cells
       lost in the longer holds. A copy of the design whose count does not
       start again keeps ``atx_ready`` high through the 40-slot hold and
       fails the run.
   * - SF-3
     - At full receive load no response can be inserted, and the documents
       both promised one response a command and counted dropped responses.
     - moderate
     - Fixed in the Interface specification: a response that finds both queue
       places taken is dropped and counted in ``RSP_DROPS``. Covered by
       ``backpressure`` and ``fibre_cut``.
   * - SF-4
     - Where FPM markers were stored was not stated, so the transmit FIFO
       could seem to need eleven places for nine.
     - moderate
     - Fixed in the Interface specification: a queued FPM cell takes one of
       the nine places, and a block that finds none grows. Covered by
       ``fpm_order``.
   * - SF-5
     - The last byte of a 53-byte cell is half a byte pair and could wait in
       staging for a byte that never comes.
     - moderate
     - Already handled by the design: a staged entry holds one or two bytes.
       The Interface specification now states that the last byte is read
       when no byte follows. Covered by ``commands``, whose configuration
       cells stand alone.
   * - SF-6
     - A cell cut by a transmit-port reset never sends its last byte, so it
       might never free its FIFO place.
     - moderate
     - Already handled by the design. A cut cell's FIFO place is freed when
       its last byte leaves the FIFO, which the egress reads on whether the
       port is up or not. ``reset_together`` fills the transmit FIFO with
       ``ftx`` held, once before any port reset and once after its ``ftx``
       resets have cut cells at the pin. Both fills keep 10 of their 14
       cells, the cell at the port and the nine places that the Interface
       specification gives (Flow control), and count the other 4 in
       ``TX_FIFO_DROPS``, so every place came back.
   * - SF-7
     - The 44-byte floor leaves 0.39 cycles of margin, and the latency creeps
       when the receive clock runs 20 ppm fast with no idle cells.
     - minor
     - The depth is set well above the floor by the cell count. The figure is
       the largest latency seen over the ppm sweep of ``workload``.
   * - SF-8
     - The bench's nominal port clock is three core periods (25.719 ns), 39
       ppm from 25.72 ns.
     - minor
     - No change. Three core periods is the nominal rate that the core
       divides to, and the sweep of 20 ppm either side is taken around it.
   * - SF-9
     - An inserted cell and two FPM markers can pass the six-cell check in the
       same cycle.
     - minor
     - Listed. With the store in the staging buffer, the cell that ends a
       block has taken its place before its markers ask, and a user cell's
       claim wins over a marker in one cycle. An inserted cell and two
       markers can still pass the six-cell check together and bring the FIFO
       from five to eight places, which leaves one for the next user cell, so
       no user cell is dropped; the six-cell limit is exceeded by two for at
       most a slot.
   * - SF-10
     - "A cut cell never leaves" contradicted the transmit-port reset, which
       sends a runt.
     - minor
     - Fixed in the Interface specification, which limits the rule to cells
       cut at a receive port.

Open points
-----------

Two points of the plan's reviews stay open.

- R2-1 leaves the growth of a receive block unbounded. With user cells in
  every slot, no idle cell and six entries in the FIFO, no block can end, and
  after 65,536 cells (about 45 ms) the count wraps and the far end misreports
  the block. It is listed, not fixed: it needs the ``frx`` line to carry no
  idle cell for 45 ms while the FIFO stays at six cells, which a framer that
  adapts the rate with idle cells does not do, and the Interface
  specification states the limit.
- R2-2 counts F4 blocks over PTI 0xx cells only. The Interface specification
  (Block source) now states which cells an F4 block counts and that a far
  end must leave F5 OAM cells and PTI 11x cells out of its blocks to agree.

R2-3 and R2-5 are closed by the sign-off timing of the routed layout, which
meets the port windows in every mode at every corner and hold in scan
capture (run L10, sign-off slack 81 of 81 items).

Review of the revision after the first full pass
------------------------------------------------

The first routed layout showed two faults of the plan. Its idle-power
measurement (FP-1) and the specification's own note on the staging depth
(FP-2) led to a revised plan, whose review gave R3-1 to R3-5. After the
specification had been changed, it was reviewed again from the requirements
and the changed specification alone, working concrete cases, which gave N3-1
to N3-16.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - FP-1
     - With idle cells only and the production tick, idle standard-cell
       power was 15.39 mW against 30.79 mW at full load (49.99%), because the
       gates hung from the root, and the trunk, the handler and the egress
       lanes ran on every cycle.
     - serious
     - Fixed in the design: root gates ``rx``, ``tx`` and ``cfg`` after the
       clock root, ``clock_gate`` instances for every register group with a
       load enable, an ungated branch of 192 flip-flops, and an idle egress
       that loads nothing.
     - ``make check-idle-power`` on the routed layout
   * - FP-2
     - Beyond four byte pairs the ingress staging depth added area and no
       function, because the FIFO was the store and the reader drained the
       staging buffer as bytes arrived.
     - serious
     - Fixed in the design: the staging buffer is the store, and its depth
       has a functional floor (Specification, Functional floor).
     - ``store_forward`` and ``make bench-floor`` at the floor
   * - R3-1
     - At a depth of 54 the next cell's first byte overwrites byte 0 of the
       staged cell at cycle 81, before its first read at cycle 85.
     - serious
     - Fixed in the specification: the floor is derived and the depth set
       between it and 106. An assertion in ``port_ingress`` flags an
       overwrite of a pair that the hand-off still needs.
     - ``store_forward``, both receive clocks 20 ppm fast and the phase
       swept, in ``make bench-floor`` at 58 bytes with the assertions on;
       ``staging_overrun`` fires at 56 bytes
   * - R3-2
     - A FIFO written a byte a cycle is overtaken by a word-a-cycle egress
       burst, so words 1 to 26 are read stale.
     - serious
     - Fixed in the design: the hand-off writes a word a cycle and the reader
       trails it by a cycle.
     - assertion ``word_before_write`` in ``user_fifo``, seen to fire on a
       changed compare; the latency figure of ``workload``
   * - R3-3
     - The odd 53rd byte of a lone cell never crosses, so a lone
       configuration cell waits for the next cell.
     - serious
     - Fixed in the design: a valid bit a byte lane, and a pair counted when
       either byte is valid.
     - ``store_forward`` (lone cells on each edge, latency checked)
   * - R3-4
     - With idle ``frx`` the ``rx`` root gate stays closed, so responses wait
       for the next scan burst and the third of three is dropped.
     - serious
     - Fixed in the design: a pending response or alarm event holds ``rx``
       open until its cell is in the ``arx`` egress buffer.
     - ``idle`` (command bursts with idle ``frx`` at the production tick)
   * - R3-5
     - A port reset 20 cycles into a cut-through hand-off sends a corrupt
       cell and misframes every later one.
     - serious
     - Fixed in the design: the writer stops at once, a started hand-off
       finishes, and only then does the reader reset. The pulse is 48 cycles.
     - ``reset_min`` (a ``frx`` reset at every cycle from a cell's last byte
       to 49 cycles after it)
   * - N3-1
     - A cell with ``valid`` low on four byte times after byte 3 took 29
       staging pairs at 58 bytes, so the next cell overwrote its first pair
       before the hand-off read it.
     - serious
     - Fixed in the design: the port domain packs valid bytes into full
       pairs, so a cell touches 27 pairs whatever its gaps.
     - ``store_forward`` (5 to 20 drawn gaps a cell on ``frx`` and ``atx``,
       sustained at 20 ppm fast and in lone cells) with ``staging_overrun``
       on, at 64 bytes and at 58 bytes in ``make bench-floor``. The ingress
       from before the fix fails it at both depths
   * - N3-2
     - A cell dropped at a full FIFO had already changed its connections.
     - serious
     - Already handled by the design: the FIFO place is taken at the tail and
       the context and performance updates of a user cell follow it. The
       Interface specification now says so, for runts and cut cells too.
     - ``backpressure``: four cells of a watched connection sent into a
       full transmit FIFO are dropped and counted, and its context entry
       (AIS still set) and both performance entries read back as if the
       cells had never been sent
   * - N3-3
     - Counters below the ``cfg`` gate lost events while the gate was closed.
     - serious
     - Fixed in the design: the counter pulses are registered on the
       ungated branch and open ``cfg``.
     - ``backpressure`` reads ``TX_FIFO_DROPS`` after the drops, with no
       configuration traffic in between
   * - N3-4
     - With back-to-back cells every table change waited forever, because
       the lookup-to-last-update windows of consecutive cells overlapped.
     - serious
     - Fixed in the design: a table change waits only for cells between
       their FIFO place and their last update, and a cell whose lookup meets
       a table write repeats it.
     - ``commands``; a table change under back-to-back traffic is not yet a
       run of its own
   * - N3-5
     - ``atx_ready`` no longer covered a cell being staged, so a started
       cell could find the FIFO full.
     - moderate
     - Fixed with SF-1: ``atx_ready`` falls while more than two places are
       held, which leaves six for the staged cell, the started one and their
       markers.
     - ``backpressure``
   * - N3-6
     - During the reset handshake the reader could see the cleared write
       pointer and take stale pairs as a cell.
     - moderate
     - Fixed in the design: the header reader stops in the first cycle of
       the pulse; only a started hand-off continues.
     - ``reset_mid``, ``reset_min``, ``reset_together``
   * - N3-7
     - Clearing the lane valid bits at a port reset would garble the cell
       being handed off.
     - moderate
     - Already handled by the design: the staged lanes have no reset, and
       their gates open only on a write, which the held writer never makes.
     - ``reset_min`` (a ``frx`` reset at every cycle from a cell's last byte
       to 49 cycles after it)
   * - N3-8
     - The egress read-out had no clock once the direction's root gate
       closed behind a lone cell.
     - moderate
     - Fixed in the design: ``rx`` and ``tx`` stay open while the egress
       holds unsent bytes.
     - ``store_forward`` (lone cells), ``idle``
   * - N3-9
     - A loopback request from the handler, the table clear and MBIST woke no
       root gate.
     - moderate
     - Fixed in the design: a handler request to a direction's banks, a
       hand-off from the other direction, the clear and MBIST open the root
       gate, and MBIST forces the bank-engine gates open.
     - ``commands``, ``make check-bist``
   * - N3-10, N3-11
     - The idle estimates ignored the scan bursts and the ungated branch's
       length.
     - minor
     - The block estimates are replaced by the measured figure.
     - ``make check-idle-power``
   * - N3-12
     - The floor derivation mixed two alignments.
     - minor
     - Fixed in the specification: the floor is derived for the worst
       alignment, 58 bytes with one cycle of margin.
     - ``staging_overrun`` fires at 56 bytes
   * - N3-13
     - The depth figures of the documents disagreed.
     - minor
     - Fixed: one sweep sets the depth, now 62 bytes (synthesis record, Layout revision 4).
     - synthesis record (Sweep on the revised store)
   * - N3-14
     - An idle cell no longer reaches the core, so it cannot free an
       insertion slot.
     - minor
     - Fixed in the Interface specification: idle cells free slots by
       lowering the FIFO's occupancy.
     - ``oam_flows``
   * - N3-15
     - A reset of ``arx`` can cut an event cell, and a reset of ``atx`` a
       started cell, against two promises of the interface.
     - minor
     - Fixed in the Interface specification, which states both exceptions.
     - ``reset_mid``
   * - N3-16
     - The documents disagreed on how an idle cell is staged.
     - minor
     - Fixed in the Interface specification: nothing of an idle cell is
       staged.
     - ``idle``

Review of ECO 1
---------------

ECO 1 makes layout revision 2 (Specification, Layout revisions), a change of
function after sign-off on the spare cells of L15. Its plan was reviewed from
the requirements and the plan alone by working concrete cases through it. The
findings were checked against the plan and the RTL facts that it states, and
the plan was fixed as the table states. The bench runs named here belong to the ECO 1 bench, which runs the
patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1-1
     - The stamp, taken when the response queue takes an event, was meant to
       time and order changes of state. The queue takes an event only when
       it is empty, so stamps can only follow arrival order. A ``tx`` LOC of
       tick 38 and an ``rx`` AIS of tick 40 that wait behind a response
       until tick 45 are both stamped 45 or 46.
     - serious
     - Fixed in the specification. Byte 5 is the tick of report, an upper
       bound on the tick of the change that any wait for ``arx`` leaves
       true, and no order beyond arrival is claimed. A stamp at the change
       would need a context field, and no bit of the 64-bit entry is free,
       so no metal-only change can give one.
     - ``stamp_held`` (queue held by responses across a tick boundary, and
       ``arx_ready`` held low), and the report window checked on every event
       cell of every run of the ECO 1 bench
   * - E1-2
     - A select between the two directions' ticks always gives the receive
       tick, because both timer scans leave the one functional reset and
       count the same ``TICK_SLOTS``. Its eight selects and eight long wires
       through an opening would serve no function and leave a mutant that no
       test can kill.
     - moderate
     - Fixed in the specification and the patch. The Interface specification
       states that one count serves both directions, and the stamp is taken
       from the receive scan alone.
     - ``stamp_both_directions`` (events of both directions offered in one
       cycle, away from a tick boundary, carry the same stamp)
   * - E1-3
     - Sixteen selects need sixteen ``mux2_1`` spares, one a group, and only
       about six groups lie within 250 um of the east end of the spine. Ten
       selects would sit 400 to 800 um away, and a select net spread over
       eight groups would drive about 1.5 mm of wire (0.3 pF) from a cell
       sized for a local load.
     - serious
     - Fixed in the plan. With one tick each bit takes one select, a group
       takes at most two bits, and before routing the ECO script lists the
       new nets of each chosen group with length, load and slow-corner slew
       against the limits of the constraints.
     - the "ECO 1" run record (chosen spare groups, new nets' length, load and
       slow-corner slew against the constraints' limits), and the electrical
       and timing checks of the ECO 1 sign-off configuration
   * - E1-4
     - The frozen table and the GDS comparison judge ECO 1 against the same
       rebuild of L15. A rebuild one site off release 1.5, from a new tool
       version or another thread count, passes both, while the new metal
       masks no longer fit the base layers already made.
     - serious
     - Fixed in the flow. Fingerprints of release 1.5 (the routed DEF's
       checksum and a digest of the merged GDS by cell and layer, without
       dates) are committed with the ECO. ``make signoff`` holds the rebuild
       to them before ECO 1 is built, and holds ECO 1's GDS to the digest on
       every layer that the ECO does not name.
     - ``make check-release-1.5`` in ``make signoff`` (routed DEF checksum and
       date-free GDS digest of release 1.5), seen to fail on changed copies
       by ``make check-release-1.5-changed``, and ``make check-eco-digest`` on
       the GDS of ECO 1
   * - E1-5
     - The stamp was defined by an internal take cycle, which moves with
       queue occupancy, turns and the scan's position. At ``TICK_SLOTS`` 24 a
       model three cycles off disagrees on about one event in 300 near a tick
       boundary, and a bench that accepts any stamp checks nothing.
     - moderate
     - Fixed in the specification. The Interface specification gives a
       window that the pins show, from the tick of the first scan pass that
       can see the change to the tick in which the event cell's first byte
       leaves ``arx`` (modulo 256), and the cycle in which tick 0 starts
       after the functional reset. The model keeps the tick exactly.
     - ``stamp_tick_edges`` (a take in the last and in the first cycle of a
       tick, and a response pushed in the take cycle), ``stamp_wrap`` (the
       wrap past 255 at ``TICK_SLOTS`` 24), ``stamp_after_reset`` (the tick
       after a chip reset and after MBIST), and the model's exact tick
