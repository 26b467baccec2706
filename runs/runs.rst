Runs
====

Every layout run that decided something, from 25 to 28 December 2026, named P1
onward in the order in which they were made. Placement runs stop after
detailed placement, so no DRC count exists yet. WNS and TNS are the
functional mode's setup side (recovery included) at the slow corner, hold is
the functional mode's worst hold and removal at the slow and the fast
corner, and overflow is the global placer's final density overflow. Clocks
are ideal, and from P3 on the forwarded clocks carry the delay of their own
cells (see the placement record). Area counts standard cells and macros.
Runs from P2 on use the RTL of commit a559456.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Change
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold slow / fast (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - 18:39
     - flow of commit 0f79546, RTL before the one-mux reset bypass
     - placement
     - -0.83
     - -16.99
     - not reported
     - 0.095
     - not routed
     - 1,969,251
   * - P2
     - 19:57
     - RTL of a559456, flow unchanged
     - placement
     - -0.52
     - -7.39
     - not reported
     - 0.096
     - not routed
     - 1,969,373
   * - P3
     - 20:45
     - forwarded clocks timed through their cells, transmit pads matched
       and their data delayed, trees held through timed placement
     - placement
     - -0.81
     - -0.81
     - -0.59 / -0.24
     - 0.094
     - not routed
     - 1,979,312
   * - P4
     - 20:44
     - trees also on every net with 16 or more reset pins, released before
       repair
     - placement
     - -0.18
     - -0.18
     - -0.54 / -0.22
     - 0.095
     - not routed
     - 1,979,170
   * - P5
     - 20:44
     - trees held through repair as well
     - placement
     - 0.81
     - 0
     - -0.54 / -0.22
     - 0.095
     - not routed
     - 1,977,298
   * - P6
     - 20:09
     - tree buffers held, tree nets open to repeaters
     - placement
     - 0.37
     - 0
     - -0.54 / -0.22
     - 0.095
     - not routed
     - 1,980,281
   * - P7
     - 20:47
     - duty allowance of 45 to 55% as source latency on the falling edge
     - placement
     - -0.33
     - -0.33
     - -0.53 / -0.66
     - not kept
     - not routed
     - not kept
   * - P8
     - 20:48
     - duty allowance as uncertainty between unlike edges, 5% of each mode's
       period
     - placement
     - -0.70
     - -1.60
     - -0.49 / -0.21
     - 0.096
     - not routed
     - 1,981,152
   * - P9
     - 20:48
     - allowance fixed at 0.429 ns, setup repair on global places
     - placement
     - -0.21
     - -0.28
     - -0.49 / -0.21
     - 0.098
     - not routed
     - 1,981,255
   * - P10
     - 20:52
     - legal places before setup repair, transmit balance before it
     - placement
     - 0.76
     - 0
     - -0.48 / -0.20
     - 0.098
     - not routed
     - 1,979,441
   * - P11
     - 21:22
     - RTL of commit 023bba3: store and forward, staging depth 68
     - placement
     - 0.38
     - 0
     - -0.55 / -0.23
     - 0.095
     - not routed
     - 2,008,090
   * - L1
     - 21:28
     - first clock tree, 0.3 ns skew limit, transmit registers moved under
       one leaf, global-route cuts 0.65 / 0.5 / 0.15
     - clock tree, global route
     - 0.62
     - 0
     - 0.09 / -0.05
     - 24
     - not routed
     - 2,057,295
   * - L2
     - 21:30
     - transmit clusters split by clock edge, forwarded clocks ideal with
       measured latency, hold repaired at both corners, cuts 0.5 / 0.4 / 0.15
     - global route
     - 0.69
     - 0
     - 0.23 / 0.07
     - 15
     - not routed
     - 2,062,907
   * - L3
     - 21:36
     - cuts 0.3 / 0.25 / 0.05, decap and fill before detailed routing
     - detailed route
     - 0.70
     - 0
     - 0.21 / 0.08
     - 0
     - 0
     - 2,063,070
   * - L4
     - 21:39
     - transmit clusters hung up to two buffers higher, 0.2 ns limit on skew
       on purpose
     - global route
     - 0.69
     - 0
     - 0.23 / 0.07
     - 1
     - not kept
     - 2,063,072
   * - L5
     - 21:41
     - cuts 0.25 / 0.2 / 0.05
     - detailed route
     - 0.69
     - 0
     - 0.23 / 0.08
     - 0
     - 0
     - 2,063,072
   * - L6
     - 21:42
     - transmit ports left out of the repair that sees both corners
     - detailed route
     - 0.72
     - 0
     - 0.20 / 0.07
     - 0
     - 0
     - 2,062,518
   * - L7
     - 21:53
     - tree built without skew limits, cuts 0.2 / 0.15 / 0.05
     - detailed route
     - 0.76
     - 0
     - 0.15 / 0.05
     - 0
     - 0
     - 2,052,280
   * - L8
     - 22:16
     - second hold repair after the tree and after global route, with the
       functional, shift and capture constraints at both corners
     - detailed route
     - 0.76
     - 0
     - 0.16 / 0.07
     - 0
     - 0
     - 2,054,902
   * - G1
     - 22:43
     - GDS merge of L8 with bond pads, seal ring and tiled fill
     - GDS
     - as L8
     - as L8
     - as L8
     - 0
     - density only: M2.j over the chip, 13 windows (M2Fil.h 8, M3Fil.h 2, M5Fil.h 3); full DRC not run
     - as L8
   * - P12
     - 00:24 (26 Dec)
     - RTL of commit 8fed006 (MBIST fail bits), spare groups, test-mode
       constraints of commit 5c2e9fe
     - placement
     - 0.95
     - 0
     - -0.60 / -0.25
     - 0.096
     - not routed
     - 2,032,055
   * - L9
     - 00:38 (26 Dec)
     - tree with skew limits of 0.2 / 0.1 ns, transmit clusters climbed to
       the rising registers' latency, falling-edge capture hung higher
     - detailed route
     - 0.62
     - 0
     - 0.18 / 0.06
     - 0
     - 0
     - 2,100,181
   * - G2
     - 01:33 (26 Dec)
     - GDS merge of L9, fill cut between wires, bond pads abutting the pad
       cells; whole sign-off run S1
     - GDS
     - 0.71 (sign-off)
     - 0
     - 0.12 / 0.04 (sign-off)
     - 0
     - 1,121 Pad.fR at the pads (sign-off DRC); LVS clean
     - as L9
   * - G3
     - 02:32 (26 Dec)
     - bond pads 7.5 um off the pad cells on a TopMetal2 exit; whole sign-off
       run S2
     - GDS
     - as G2
     - as G2
     - as G2
     - 0
     - see the sign-off record
     - as L9
   * - C1
     - 05:45 (26 Dec)
     - L9's placement; each receive clock mux's test input hung where the
       scan-mode spread is least
     - detailed route
     - 0.51
     - 0
     - 0.17 / 0.06
     - 0
     - 0
     - as L9
   * - R1
     - 06:02 (26 Dec)
     - revised RTL (store in the staging buffer, root gates), 64 staged
       bytes, core fixed at 1,995.84 um; frx and atx registers fenced at 55%
       beside their pads
     - global route
     - not reported
     - not reported
     - not reported
     - 4
     - not routed
     - not reported
   * - R2
     - 06:05 (26 Dec)
     - fences stop 90 um short of the spine
     - global route
     - not reported
     - not reported
     - not reported
     - 10
     - not routed
     - not reported
   * - R3
     - 06:08 (26 Dec)
     - inclusive regions sized at 30% and 25%
     - global route
     - not reported
     - not reported
     - not reported
     - 1 and 216
     - not routed
     - not reported
   * - L10a
     - 06:13 (26 Dec)
     - frx region only, root gates lifted onto the root net
     - detailed route
     - 0.22
     - 0
     - 0.20 / 0.08
     - 0
     - 0
     - not reported
   * - L10b
     - 06:28 (26 Dec)
     - root gates left where the builder hangs them, falling-edge capture as
       skew, transmit clusters centred on the core
     - detailed route
     - 0.35 (-0.60 by the sign-off timing)
     - 0
     - 0.15 / 0.06
     - 0
     - 0
     - not reported
   * - L10
     - 06:45 (26 Dec)
     - no frx region; ungated registers in a root cluster beside the root
       gates; writer reset bypassed in test mode (commit 5d14415)
     - detailed route
     - 0.48 (0.498 by the sign-off timing)
     - 0
     - 0.08 / 0.05 (0.022 fast by the sign-off timing)
     - 0
     - 0
     - 2,109,713
   * - L11
     - 07:55 (26 Dec)
     - spares allowed in the root cluster, west opening blocked, global
       route cuts 0.15 / 0.1 / 0 on Metal2 / Metal3 / Metal4-5
     - detailed route
     - not reported
     - 0
     - not reported
     - 3, 2 and 2 on the tries, then 0
     - 0
     - not reported
   * - L12
     - 08:05 (26 Dec)
     - spares on 10 x 10 tiles placed onto their sites, root cluster 100 um
       wide and exclusive
     - detailed route
     - 0.575 (sign-off timing)
     - 0
     - 0.071 fast (sign-off timing)
     - 0
     - 0
     - not reported
   * - L13
     - 08:13 (26 Dec)
     - delay cell in front of each transmit cluster's rising side
     - detailed route
     - 0.561 (sign-off timing)
     - 0
     - 0.053 fast (sign-off timing)
     - 0
     - 0
     - not reported
   * - L14
     - 08:56 (26 Dec)
     - L13's flow with the delayed net renamed; built by make signoff on a
       clean checkout of db92d10 (run S5)
     - GDS
     - 0.561 (sign-off timing)
     - 0
     - 0.226 / 0.053 (sign-off timing)
     - 0
     - 0 (sign-off DRC clean)
     - 2,111,207 (cells and macros)
   * - K1
     - 20:37 (26 Dec)
     - slew aim 150 ps and leaves from 150 um, from the placement of L14
     - detailed route
     - 0.66
     - 0
     - 0.08 (both corners)
     - 0
     - 0
     - 2,097,467
   * - K2
     - 20:37 (26 Dec)
     - K1 and the tree builder's skew limit at 0.45 ns
     - detailed route
     - 0.52
     - 0
     - 0.06 (both corners)
     - 0
     - 0
     - 2,089,967
   * - K3
     - 20:43 (26 Dec)
     - K2, root gates at the mean place of their registers
     - clock tree
     - 0.51
     - 0
     - 0.08 (both corners)
     - not routed
     - not routed
     - 2,074,664
   * - K4
     - 20:46 (26 Dec)
     - K3, clock nets on Metal4 and Metal5
     - detailed route
     - 0.60
     - 0
     - 0.04 (both corners)
     - 0
     - 0
     - 2,086,802
   * - K5
     - 20:49 (26 Dec)
     - K2, clock nets on Metal4 and Metal5
     - global route
     - 0.27
     - 0
     - -0.16 (both corners)
     - 0
     - not routed
     - 2,094,056
   * - K6
     - 20:51 (26 Dec)
     - K2, root gates under the clock pad
     - clock tree
     - 0.51
     - 0
     - 0.06 (both corners)
     - not routed
     - not routed
     - 2,074,550
   * - K7
     - 20:52 (26 Dec)
     - K2, a held root buffer beside the clock pad; stopped in the transmit-leaf step
     - clock tree
     - not reported
     - not reported
     - not reported
     - not routed
     - not routed
     - not reported
   * - K8
     - 20:57 (26 Dec)
     - K6 with the root gates fixed
     - clock tree
     - 0.53
     - 0
     - -0.02 (both corners)
     - not routed
     - not routed
     - 2,075,079
   * - K9
     - 21:00 (26 Dec)
     - K2, every clock gate at the mean place of its registers
     - clock tree
     - 0.52
     - 0
     - -0.12 (both corners)
     - not routed
     - not routed
     - 2,075,059
   * - K10
     - 21:01 (26 Dec)
     - K9, root gates fixed under the clock pad
     - clock tree
     - not reported
     - not reported
     - not reported
     - not routed
     - not routed
     - not reported
   * - K11
     - 21:01 (26 Dec)
     - K9, root gates fixed at the spine
     - clock tree
     - 0.50
     - 0
     - -0.03 (both corners)
     - not routed
     - not routed
     - 2,075,150
   * - K12
     - 21:04 (26 Dec)
     - K2, frx registers fenced at the west end of the receive band, clear of the rows under rx.pm0
     - detailed route
     - 0.54
     - 0
     - 0.02 (both corners)
     - 0
     - 0
     - 2,084,979
   * - K13
     - 21:11 (26 Dec)
     - K2 with no skew limit
     - clock tree
     - 0.51
     - 0
     - -0.01 (both corners)
     - not routed
     - not routed
     - 2,071,436
   * - K14
     - 21:14 (26 Dec)
     - K2 with all 324 clock nets given to the builder, which built each apart
     - clock tree
     - not reported
     - not reported
     - not reported
     - not routed
     - not routed
     - not reported
   * - L15
     - 21:10 (26 Dec)
     - K2 built by make signoff on a clean checkout of 1cfe1aa (run S8)
     - GDS
     - 0.584 (sign-off timing, L15 of make flow-droute)
     - 0
     - 0.052 fast (sign-off timing, L15 of make flow-droute)
     - 0
     - 0
     - 2,089,967
   * - G4
     - 06:31 (27 Dec)
     - GDS merge of L15 with the project's own bond pad (commit eb7a5d4),
       every cut outside the opening
     - GDS
     - as L15
     - as L15
     - as L15
     - 0
     - Pad.kR 0 on a 700 um corner (run D4); full deck in ``signoff.rst``
     - as L15
   * - E1
     - 12:40 (27 Dec)
     - ECO 1 on L15's routed database (``make eco1-route``): 10 patches on
       14 spare cells, 47 nets rerouted (``eco1.rst``)
     - detailed route
     - 0.584 (sign-off timing, run Q2)
     - 0
     - 0.052 fast (sign-off timing, run Q2)
     - 0
     - 0
     - 2,089,967
   * - G5
     - 12:45 (27 Dec)
     - GDS merge of E1 with the same ``flow/gds.py``
     - GDS
     - as E1
     - as E1
     - as E1
     - 0
     - the same markers as release 1.5 on a clip of every rerouted net (runs
       D5, D6)
     - as E1
   * - B1
     - 03:07 (28 Dec)
     - flow of commit 18e5ec8 (revision 2's RTL in the tree, ``ID``
       0x4F414D03) on a new machine, ``make flow-final THREADS=8``
     - GDS
     - 0.59 (global route)
     - 0
     - 0.05 fast (global route)
     - 0
     - 0
     - 2,087,942 (global route)
   * - R4
     - 03:49 (28 Dec)
     - flow of commit 4b5e9ca (repairs of the timer scan, ``LOOPBACK``,
       block roles, transmit reset and clock polarity; 32,331 logic cells)
     - global route
     - 0.51 (clock tree)
     - 0
     - -0.08 before repair (clock tree)
     - 1 Metal2 edge over by one track at (2,362, 1,195) um
     - not routed
     - 2,075,872 (clock tree)
   * - L16
     - 04:18 (28 Dec)
     - flow of commit 04c20a9 (every repair; 32,322 logic cells), rebuilt
       byte for byte by make signoff on a clean checkout of 37be1dc (S12)
       and of 1c76bee (S13)
     - GDS
     - 0.497 (sign-off timing, S12)
     - 0
     - 0.072 fast (sign-off timing, S12)
     - 0
     - 0 (router and sign-off DRC, S12)
     - 2,103,603 (928,508 cells and 1,175,095 macros, S12)
   * - R5
     - 16:29 (28 Dec)
     - flow of the lane scan of revision 4 (``ID`` still 0x4F414D03, 64
       bytes, 34,158 logic cells), global route cuts 0.15 / 0.1
     - global route
     - 0.47 (global route)
     - 0
     - not judged
     - 1 Metal2 edge over by one track at (2,239, 1,188) um, tightest area
       (2,362, 1,195) um
     - not routed
     - 2,130,976 (global route)
   * - R5b
     - 16:50 (28 Dec)
     - R5's clock tree, global route cuts 0.1 / 0.05 (one Metal3 edge over
       with 0.1 on Metal2 alone)
     - detailed route
     - 0.50 (global route)
     - 0
     - 0.01 (global route)
     - 0
     - 0 (router)
     - not reported
   * - R6
     - 16:58 (28 Dec)
     - ``ID`` 0x4F414D04 (34,261 logic cells), cuts 0.1 / 0.05
     - global route
     - not reported
     - 0
     - not reported
     - 1 Metal3 edge over by one track at (2,203, 1,526) um
     - not routed
     - not reported
   * - L17
     - 17:05 (28 Dec)
     - R6 with cuts 0.1 / 0 (commit 8957d45 builds it)
     - GDS
     - 0.307 (sign-off timing)
     - 0
     - 0.064 fast (sign-off timing)
     - 0
     - 0 (router)
     - 2,129,310 (954,215 cells and 1,175,095 macros)
   * - R7
     - 18:00 (28 Dec)
     - 62 staged bytes (34,172 logic cells), cuts 0.1 / 0
     - global route
     - not reported
     - 0
     - not reported
     - 1 Metal2 edge of three tracks over by one at (1,814, 713) um,
       beside ``tx.pm0``
     - not routed
     - not reported
   * - L18
     - 18:15 (28 Dec)
     - R7 with no cut on any layer (commit 2512c91), rebuilt byte for byte
       by make signoff on a clean checkout of 925603e (S14)
     - GDS
     - 0.349 (sign-off timing, S14)
     - 0
     - 0.050 fast (sign-off timing, S14)
     - 0
     - 0 (router and sign-off DRC, S14)
     - 2,119,053 (943,958 cells and 1,175,095 macros, S14)
   * - L19
     - 03:37 (29 Dec)
     - layout revision 5 (commit fcb85cd, 33,543 logic cells at 62 bytes),
       flow unchanged, rebuilt byte for byte by make signoff on a clean
       checkout of fac19f5 (S15)
     - GDS
     - 0.369 (sign-off timing, S15)
     - 0
     - 0.073 fast (sign-off timing, S15)
     - 0
     - 0 (router and sign-off DRC, S15)
     - 2,104,812 (929,717 cells and 1,175,095 macros, S15)

R4 stopped at global route on one Metal2 edge at the east end of the
core, among the slot counters of both timer scans. The next run, L16, holds
the ingress repairs as well; its placement differs and its global route
ended with no overflow, so the router's settings did not change. B1's DEF
(38933cdd...) differs from L15's, because the tree's RTL had revision 2's
function. L16's routed DEF is 7e4df802...bada8235.

R5 to L18 build layout revision 4, the timer scan with a place for each
kind of request. Each of R4, R5, R6 and R7 stopped on one global route edge
over by a single track, each time at another place: the south-east corner of
the root cluster, where the slot counters of both scans meet their logic
below the region, the spine's east opening, and a three-track edge beside
``tx.pm0``. The chip fills about a tenth of its tracks, so the capacity cuts
were lowered step by step and are now gone (``flow/global_route.tcl``).
L17 was routed and judged (slack and electrical checks, and a record run
that was then thrown away) before the depth went to 62 bytes (synthesis
record, Layout revision 4); L18 is the release layout of release 1.8.

L19 builds layout revision 5, whose timer scan no longer skips a request
refused in the last 24 slots. Synthesis, floorplan and flow settings are
those of L18, and the run went from synthesis to the merged GDS in 9
minutes with no global route overflow and no router or antenna violation.
Its routed DEF is ae8d8db5...cd12239.

Runs K1 to K14 start from the placement of L14 and change only the clock
tree stage; their figures are those of the flow's own session with both
corners, after repair at the stage named, and ``cts.rst`` (Release 1.3)
describes them. L15 is the release layout of releases 1.3 and 1.4. G4 is
the same routed layout with the bond pad of release 1.5, whose record is
``gds.rst``.

Runs C1 to L14 are described in ``cts.rst`` (clock tree) and
``power.rst`` (idle power); L14 is the release layout, judged by run S5
(``signoff.rst``). R1 to R3 stopped at global route on overflow at
the east end of the transmit band and at the west spine opening.

The three runs on the fanout trees were first made between 20:00 and 20:09
and repeated at 20:44 and 20:45 from copies of the flow, so that each row
has all its figures. The record of these runs, with their failing paths, is
in ``placement.rst``.

Run L9 starts from the placement of P12 and is the final layout of the flow
as committed; the clock tree record and ``power.rst`` describe it.
Runs L1 to L8 start from the placement of P11 (flow of commit 4a8f9a5)
and run the clock tree and routing stages that follow it. In these rows WNS,
TNS and hold are taken on global-route wires, except for L1, whose figures
are from the clock tree stage, and overflow is the global route's overflow
in tracks on its last route. DRC counts the router's violations after
detailed routing. L1 clocked the rising-edge launch registers on the falling
edge and was rejected. The sign-off checks of L6, on extracted wires, and
the record of these runs are in ``cts.rst`` and ``routing.rst``. Run G1 is
the GDS merge of L8, whose record is ``gds.rst``. From L8 on,
the shift and capture modes have the same worst hold as the functional mode.
