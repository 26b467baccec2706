# Varberga-OAM

Varberga-OAM is an ATM OAM fault-management and performance-monitoring
processor for an STM-4c access multiplexer. It sits inline between the SDH
framer and the ATM layer device, carries a cell in every 79.5-cycle slot in
each direction, and serves 512 F4 and F5 connections a direction: lookup,
AIS/RDI and continuity checking, loopback, and BIP-16 block monitoring. It is
one flat chip in IHP SG13G2 at 116.64 MHz: about 32,000 standard cells, ten
SRAM macros and an 84-pad ring. Configuration arrives in cells on a reserved
channel; responses and alarm events leave the same way. Cells are stored and
forwarded in the ingress staging buffers, and three root clock gates stop the
core while the ports carry idle cells.

![merged GDS of the routed chip](runs/final.png)

The picture is the merged GDS of layout L19 from run S15 (release 1.9,
layout revision 5): the pad ring with its bond pads and seal ring, the macro
rows of the spine, north and south, and the two cell bands.

## Release 1.9

Release 1.9 is layout revision 5: a new layout, L19, of the whole chip, in
which the timer scan no longer skips a request that is refused in the last
24 slots of a tick. `ID` reads 0x4F414D05. On revision 4 such a request was
skipped while the state updates had not ended, and at ticks under about 46
slots the state updates end only inside those slots, so connections well
below the load bound sent their CC or RDI cell only in some ticks. On
revision 5 a refused request waits for its register, and in the last 24
slots it is offered once the state updates have reached the last
connection, while the tick lasts (Interface specification, Timer scan). The
state updates still go first there, so they still end within the tick.

| Item | Revision 4 (L18) | Revision 5 (L19) | Run |
|---|---|---|---|
| `scan_short_tick`: at 40 slots, 16 CC sources a direction, then 16 RDI generators a direction, late in the table | fails both phases in both directions (52 and 56 connection ticks without a cell in each, 216 of 768) | every connection sends one cell in every watched tick | bench, S15 |
| Logic cells at 62 bytes | 34,172 | 33,543 | Y3, S15 |

A new bench run, `scan_short_tick`, was written from the Interface
specification and the load bound of `TICK_SLOTS` - 24 requests a builder.
It fails on revision 4 and passes on revision 5 (`doc/verification.rst`,
Repair of layout revision 5), and every earlier run still passes. The
floorplan, pad ring, constraints and flow are those of release 1.8. The
staging depth stays at its floor of 62 bytes, which still gives the count
nearest 32,000 (run Y3, `runs/synthesis.rst`).

Figures that are worse on L19 than on L18, each still within its limit:

| Figure | L18 (S14) | L19 (S15) |
|---|---|---|
| Setup slack, typical and fast corners | +1.865 and +2.472 ns | +1.665 and +2.313 ns |
| Setup slack, `shift`, slow | +10.571 ns | +10.496 ns |
| Static IR drop | 0.192% | 0.204% |
| Skew, sign-off figure over every mode | 0.497 ns | 0.549 ns |
| Port skew | 0.297 ns | 0.335 ns |
| Idle standard-cell power | 12.51% | 12.54% |

Verdicts. Run S15, `make signoff THREADS=8` on a clean checkout of fac19f5
with the locked files beside it (`runs/signoff.rst`, Release 1.9), built
L19 (routed DEF ae8d8db5...cd12239, the same as the flow's own run) and
**ended in `SIGNOFF PASS`**: all 30 checks of the sign-off command that
apply pass, record 24 of 24 after run R14 renewed the record on L19, and
every project check of `make signoff` passes. `signoff run --release`
on the same checkout and build (run RL7) follows.
CI (`bash .ci/run` with an empty home) passed on a clean checkout of
fac19f5 in 39 minutes, with S15 running beside it.

Layout revision 2's patches, ECO stage, fingerprints and sign-off
configuration stay in the tree outside the build and CI; they run at
commit b193ab9. Layout revisions 4 and 5 needed no ECO, and the kit's full
DRC deck by hand was not run on L18 or L19.

## Release 1.8

Release 1.8 is layout revision 4: a new layout, L18, of the whole chip, in
which the timer scan keeps a place in the table for each kind of request.
`ID` reads 0x4F414D04. On revision 3 a request that a held port's builder
refused held its whole scan at that entry until 24 slots of the tick were
left, so the other port carried CC and RDI cells for only about 19
connections a tick, and alarm events that waited for a held `arx` did the
same. On revision 4 the state updates never wait, and CC, RDI and event
requests each wait for their own register alone. A held port therefore
delays only the requests for its own builder, and the running port keeps
every CC and RDI cell that is due on it (Interface specification, Timer
scan).

| Item | Revision 3 (L16) | Revision 4 (L18) | Run |
|---|---|---|---|
| `scan_held_port`: 80 connections on the free port, with `arx` held, behind 6 events a direction, then with `ftx` held | fails every phase (312, 272, 156, 136, 312 and 272 connection ticks without a cell) | every connection sends one cell in every watched tick | bench, S14 |
| Logic cells | 32,322 at 64 bytes | 34,172 at 62 bytes (the lanes add about 1,940) | Y2, S14 |
| Staging depth | 64 bytes | 62 bytes, the floor, now the count nearest 32,000 | Y2 |
| Setup slack, slow corner | +0.497 ns | +0.349 ns | S13, S14 |
| Hold slack, fast corner | +0.072 ns | +0.050 ns | S13, S14 |
| Power at full load | 91.63 mW | 98.56 mW | S13, S14 |
| Idle standard-cell power | 13.61% | 12.51% | S13, S14 |
| Largest rising latency of `clk`, slow (own check) | 3.268 ns | 3.392 ns | S13, S14 |

The scan follows each kind of request in a lane of its own. A lane that
meets a full register waits at that connection without a bank access and
reads it again once the register is free; lanes at the same connection
share one read, and a lane that waited is read first until it catches up.
In the last 24 slots the state lane went first and the others rode with
it, skipping refused requests, which release 1.9 mends. A new bench run, `scan_held_port`, was
written from the Interface specification: with `arx` held, then with `ftx`
held, 40 connections a direction must each send their CC or RDI cell on the
free port in every watched tick behind connections whose requests need the
held builder, and behind six alarm events a direction. It fails every phase
on revision 3 and passes on revision 4 (`doc/verification.rst`, Repair of
layout revision 4). The lanes add about 1,940 logic cells, so the staging
depth goes to its floor of 62 bytes, the even value nearest 32,000 cells
(run Y2, `runs/synthesis.rst`).

The flow is that of release 1.7 with one change: the global router keeps
the whole capacity of every layer. Runs R4 to R7 each stopped on a single
edge over by one track, each time at another place near the east end of the
spine or beside a transmit-band macro, while the chip fills about a tenth
of its tracks (`runs/runs.rst`).

Verdicts. Run S14, `make signoff THREADS=8` on a clean checkout of 925603e
with the locked files beside it (`runs/signoff.rst`, Release 1.8), built
L18 (routed DEF 773e8126...a588807, the same as the flow's own run) and
**ended in `SIGNOFF PASS`**: all 30 checks of the sign-off command that
apply pass, record 24 of 24 after run R13 renewed the record on L18, and
every project check of `make signoff` passes. `signoff run --release -j 8` then ran on the same checkout and build, updated
to ec81d49 (which changes only `signoff/pending`), with its own output folder
(run RL6, 60 minutes) and **ended in `SIGNOFF PASS` with release true, so
release 1.8 is signed off.** `make handoff RELEASE=1.8` wrote the views from
S14's build (GDS 4bb6470c...5ce15).
CI (`bash .ci/run` with an empty home) passed on a clean checkout of
925603e in 38 minutes, with S14 running beside it.

Layout revision 2's patches, ECO stage, fingerprints and sign-off
configuration stay in the tree outside the build and CI; they run at
commit b193ab9. Layout revision 4 needed no ECO, and the kit's full DRC
deck by hand was not run on L18.

## Release 1.7

Release 1.7 is layout revision 3: a new layout, L16, of the whole chip from
the RTL in `rtl/`, which now holds the function of layout revision 2 (the
tick of report in byte 5 of an alarm event) and seven repairs of faults that
legal input showed at the pins of revision 2. `ID` reads 0x4F414D03. The
floorplan, pad ring, bond pads, constraints and flow are those of release
1.5, so every layer of the chip is drawn again.

| Repair | At the pins now | Bench run that failed before the mend |
|---|---|---|
| Timer scan | a scan waits at an entry whose request meets a full register while more than 24 slots of its tick remain, so every due connection gets its CC and RDI cells and events in its tick while a builder meets at most `TICK_SLOTS` - 24 requests (76 at 100 slots, 1,434 at 1,458); before, about 20 a tick at any length | `scan_every_tick` |
| `LOOPBACK` at a held builder | waits up to 160 core cycles without a bank access, then answers status 1 and sends nothing; neither scan is starved and later commands are answered | `loopback_held` |
| Block source and sink | `CONN_ADD` with both bits answers status 2 and changes nothing | `source_and_sink` |
| Runts behind idle cells | an idle cell's `soc` aborts the cell before it, and every runt is counted | `runts_idle` |
| Transmit-port reset | the launch registers are cleared by the chip reset only, so `valid` low is launched in its own phase, one core cycle before its forwarded edge | `egress_reset_phase`, and the launch check in every run |
| Paused or cut receive cell | a cut cell holds nothing; a cell stopped in its last 20 bytes holds a table write for at most 80 core cycles; the functional floor rises from 58 to 62 bytes | `paused_cell`, `released_write` |
| Forwarded clock polarity | `ftx_clk` and `arx_clk` are low in reset and rise on a falling core edge, as the constraints and the flow time them, so the transmit window is signed off on the edges that the chip makes | the polarity check in every run |

Each run was written from the Interface specification, seen to fail on the
RTL before its mend and to pass after it (`doc/verification.rst`, Repairs of
layout revision 3). The documents also close fourteen sentences that were
false or left the outcome open (commit 66200f2, and c58b612 for the rate of alarm events).

Layout revision 2's patches, ECO stage, fingerprints and sign-off
configuration (`eco/`, `flow/eco_patch.py`, `flow/eco_route.tcl`,
`checks/fingerprint.mk`, `signoff/varberga_oam_eco1.toml`) stay in the tree
outside the build and CI.
They run at commit b193ab9, where `make signoff` rebuilds L15 and ECO 1.

Verdicts. Run S12, `make signoff THREADS=8` on a clean checkout of
37be1dc, built L16 and ended in `SIGNOFF FAIL` on one check: `crossings`
found the ingress repair's four arrival flags unlisted. Its `make
check-idle-power` failed too, because the idle run's events file had never
been written. Commits 1c76bee (the flags listed with their reason) and
54c365d (the file) mend both. Run S13, `make signoff THREADS=8` on a clean
checkout of 7fac2d0 with the locked files beside it (`runs/signoff.rst`,
Release 1.7), rebuilt L16 byte for byte (routed DEF 7e4df802...bada8235)
and **ended in `SIGNOFF PASS`**: all 30 checks of the sign-off command that
apply pass, record 24 of 24 among them, and every project check of `make
signoff` passes. `signoff run --release -j 8` then ran on the same checkout and build with its own output folder (run RL5, 47 minutes) and **ended in `SIGNOFF PASS` with release true and nothing left out, so release 1.7 is signed off.** CI (`bash .ci/run` with an empty home)
passed on a clean checkout of 9b20536 in 28 minutes, with other runs on the
machine; later commits change documents, run records, the picture and the
spare map. `signoff run --only lock` passes at the head. `make handoff` wrote release 1.7's views from
S13's build (GDS 9afa6859...0f4fc), and the picture and
`runs/spare_map.csv` are S13's.

## Release 1.6

Release 1.6 is layout revision 2 (ECO 1): a change of function made after
sign-off in the metal layers only, on the spare cells of layout L15, so that
every base layer, cell and place of release 1.5 is kept. This section
describes the tree at commit b193ab9, where its commands run; release 1.7
took its RTL, model and bench into the tree and its ECO out of the build.

- `ID` reads 0x4F414D02. Its low byte is the layout revision, so a host tells
  the two layouts apart by one register read.
- Byte 5 of an alarm event carries the tick of report, the tick in which the
  response queue takes the event. It bounds the change of state from above
  and orders events no better than their arrival (Interface specification,
  Alarm events and Tick count).

The RTL, model and bench of revision 2 are patches in `eco/eco1/` that make
applies to a copy under `build/eco1/`; `rtl/`, `tb/`, `tests/cases/`,
`constraints/` and the flow up to the GDS merge are release 1.5's, and make
still rebuilds L15. The ECO stage (`make eco1-route`) compares L15's netlist
with the copy's synthesis, proves every unchanged point equal, builds each
patch from nets that L15 already has, places it on spare cells by distance
and fanout, and routes only the nets whose pins changed. Before it starts,
`make check-release-1.5` holds the rebuilt L15 to the committed
fingerprints of release 1.5 (routed DEF checksum and a date-free GDS digest).
The run record is `runs/eco1.rst`.

| Item | ECO 1 | Run |
|---|---|---|
| Changed points | 18 register inputs (byte 5 of both response queue entries, `data[32]` and `data[33]`); 19,445 others proved equal | E1 |
| Spare cells used | 14 in 6 groups: 6 `mux2_1`, 4 `a21oi_1`, 4 `nand2_1`; no repeater needed | E1, `runs/spare_map_eco1.csv` |
| Cells added, removed, resized, moved | 0, 0, 0, 0 (sign-off goals) | Q2, S11 |
| Nets rerouted | 47, exactly those whose pins changed | E1, Q2, S11 |
| Mask count | 8: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5; merged Metal1 unchanged | X4, X5 |
| Base layers, TopMetal1, TopMetal2 and their vias | equal to release 1.5's, every cell and instance too | X4, S11 (`frozen`, `make eco1-digest`) |
| Timing | setup +0.584 ns slow, hold +0.052 ns fast, as L15 | Q2, S11 |
| Equivalence | final netlist equal to the copy's synthesis and RTL | Q2, S11 |
| Kit's full deck on a clip holding every rerouted net | the same 2,989 markers as release 1.5's clip | D5, D6 |

Verdicts. Run S11, `make signoff THREADS=8` on a clean checkout of
3d23e53 with the locked files beside it, rebuilt L15, found it to be
release 1.5's layout, and ended in `SIGNOFF PASS` for both configurations:
L15 with `signoff/varberga_oam.toml` (30 passed) and ECO 1 with
`signoff/varberga_oam_eco1.toml` (31 passed, `frozen` and its goals
among them). ECO 1's bench, coverage, mutants and gate simulation ran on
the copy's RTL and bench: 17 of 17, 98.2% of lines, 26 of 30 and 18 of 20,
24 of 24 (`runs/signoff.rst`, Release 1.6). Every project check passed on
both layouts. `signoff run --release` on the same checkout then passed for
L15 (RL3) and for ECO 1 (RL4), each `SIGNOFF PASS` with release true, so
release 1.6 is signed off. `make handoff`
gives release 1.6's views from ECO 1 (GDS 4e483f20...09b029 in S11's
build); `make handoff RELEASE=1.5` gives release 1.5's.

## Release 1.5

Release 1.5 replaces the platform's bond pad with the project's own, so
that the pads meet the kit's recommended pad rules for assembly. The
platform's `bondpad_70x70` held 144 TopVia2 cuts under the passivation
opening of each of the 84 pads, and the kit's full deck flagged all 12,096
under its rule `Pad.kR` (run D2). The GDS merge (`flow/gds.py`) now draws
each bond pad on the same 70 um box, centre and TopMetal2 exit:

- TopMetal2 and dfpad over the whole box, and a 64.0 um opening 3.0 um
  inside its edge (65.7 um before).
- Plates of Metal2 to TopMetal1 under the whole box, the opening included,
  as before. Without them Metal2 would fall to about 31.6% of the die,
  under the kit's minimum global density of 35%.
- One ring of 132 stacked cuts a via layer, Via2 to TopVia2, 1.95 um inside
  the edge. No cut stands under the opening, TopVia2 stands 1.5 um inside
  TopMetal1 and Metal5 (`Pad.gR` asks 1.4 um), and every plate stays on the
  pad's net.

The integration notes (Pad ring, Bond pad) give the design and its reasons.
Nothing before the GDS merge changed: the routed DEF is byte for byte L15's.

| Item | Release 1.4 | Release 1.5 | Run |
|---|---|---|---|
| `Pad.kR`, kit's full deck with extra rules | 12,096 | 0 | D2, D3 |
| Other markers of the full deck | `metal1_pin_Offgrid` 7,516, `M2.c1` 5, inside the kit's cells | the same markers at the same places; no rule that D2 did not have | D2, D3 |
| GDS against release 1.4, layer by layer | | only Passiv and Via2 to TopVia2 differ, all inside the 84 bond-pad boxes; the other 52 layers, every cell and every instance are the same | X1, X3 |
| Sign-off verdict | `SIGNOFF PASS`, and with `--release` | `SIGNOFF PASS` (S10), and with `--release` (RL2) | S10, RL2 |

The kit's full deck ran on the new GDS as D2 ran on the old one (run D3,
`run_drc.py --mp=4 --no_density`, 4 hours 18 minutes): `Pad.kR` is gone,
no Pad rule fires, and the two rules left lie inside the kit's own SRAM
macros and pads, which the sign-off DRC takes as black boxes. The
`drc-pad-kr` row then left `signoff/pending`.

The comparison is `make check-gds-xor GDS_BEFORE=...` (`checks/gds_xor.py`).
Run X3 compared S9's GDS of release 1.4 with S10's: Passiv differs in 84
frames (the narrower openings) and each cut layer only in the pads' cuts,
all inside the dfpad boxes, and it passes. `make check-gds-xor-moved` moves
one core Metal2 wire by 1 um in a copy, and the comparison fails on it
(run X2). The kit's whole DRC script ran on a 700 um corner of both GDS
files first (run D4): `Pad.kR` fell from 1,272 to none, and no other
marker changed away from the clip's edge.

`make signoff THREADS=8` ran once on a clean checkout of commit 6785496
with the locked files beside it (run S10, 108 minutes). **S10 ended in
`SIGNOFF PASS`**: all 30 checks of the sign-off command that apply pass,
DRC and LVS on the new GDS among them, and every project check of `make
signoff` passes with the figures of S9. `signoff run --release` then ran
on the same checkout and build, with the `drc-pad-kr` row still listed
(run RL2, 46 minutes). **RL2 ended in `SIGNOFF PASS` with the release bars
applied, so release 1.5 is signed off.** The row left after D3 (commit
69ffe2b). The later commits change documents, run records and the wording
of a row in `signoff/pending`. CI (`bash .ci/run` with an empty home) passed
on clean checkouts of 1720efc (19 minutes) and 2260916 (18 minutes).

The picture, the hand-off views and their checksums come from S10's
build (`make handoff`). The spare map that S10 wrote equals the committed
`runs/spare_map.csv` byte for byte, and the pad table check passed.

## Release 1.4

Release 1.4 gives the chip bench the case that sign-off mutant 21 needs and
runs the sign-off for release. The RTL, the constraints, the flow and the
layout (L15) are those of release 1.3. `make signoff THREADS=8` ran once on
a clean checkout of commit 455ae9a with the locked limits beside it (run S9,
`runs/signoff.rst`, 121 minutes). It rebuilt L15: the routed DEF is byte for
byte S8's, and the merged GDS differs only in the dates of its 403 library
and structure records. **S9 ended in `SIGNOFF PASS`**: all 30 checks of the
sign-off command that apply pass (frozen, rebuilt, levels and faults have
nothing to judge), and every project check of `make signoff` passes.
`signoff run --release` then ran on the same checkout (run RL1, 67
minutes), after the one commit d68b398, which changes only
`signoff/pending`: the mutant row went once S9's mutant check had passed,
as the command asked. **RL1 ended in `SIGNOFF PASS` with the release bars
applied, so release 1.4 is the first signed-off release.**

| Item | Release 1.3 (S8) | Release 1.4 | Run |
|---|---|---|---|
| Mutants over all modules (bar 85%) | 25 of 30, 83.3% | 26 of 30, 86.7% | M3, S9 |
| Mutants in control logic (bar 70%) | 18 of 20, 90% | 18 of 20, 90% | M3, S9 |
| Mutant 21 | survived | caught by `store_forward` | M3, S9 |
| Bench runs, by the command's count (guide 40 s) | 59 s (55 s in S7) | 66 s in M3, 70 s in S9, 65 s in RL1, each with other runs on the machine; `store_forward` alone 4.4 to 7.1 s | M3, S9, RL1 |
| Sign-off verdict | `SIGNOFF FAIL` (record), mutants open | `SIGNOFF PASS`, and with `--release` | S9, RL1 |

What changed:

- Interface specification, Cells on VP 0: how cells on VPI 0 with VCI 1
  to 15 (meta-signalling, broadcast, F4 OAM, signalling) are handled in
  each direction, and that the chip classes them from all four header
  bytes whatever the gaps in `valid`. The verification plan reads one
  point the specification leaves open: configuration and reserved cells
  refresh no continuity of VP 0.
- `store_forward` ends with VP 0, VC 0/5 and one more VC provisioned in
  both directions with block sinks and ended end-to-end flows, and two
  bursts a port of 96 back-to-back cells on `frx` and `atx`, byte 1 on a
  falling edge and an empty byte time before byte 2 or byte 4. Zero-header
  cells of every class start at both lanes of all 32 staging pairs, mixed
  with cells of other connections and idle cells, and every block and
  context is read back. The case files only gain lines against release
  1.3 (`git diff 625cee6 -- tb tests/cases`).
- `make test-mutant21-chip` (in `make tests` and CI) runs `store_forward`
  with mutant 21 in `atx` and in `frx`: both fail, and the copy without it
  passes. `make test-mutant21-pairs` moved the mutated lane to each of the
  32 pairs of both ports, and the run failed all 64 times.
- Survivors 18, 23, 24 and 31 each have an own check (`make
  test-mutant18`, `-23`, `-24`, `-31`, `tests/README.rst`): the unit
  beside a copy with the mutation, driven where the written reason could
  fail (marches cut by resets and restarted, read data outside the
  user's loads, hand-offs at the egress's fastest). No copy differs within
  its unit's protocol, so none is a hole in the chip bench; each check is
  seen to fail with the mutation off or on a bad input. These are
  simulations of the drawn cases, not proofs.
- The kit's full DRC deck with its extra rules ran on the GDS of L15 (run
  D2, `run_drc.py --mp=4 --no_density`, 4 hours 18 minutes with other runs
  on the machine). It found what it found on L14, marker for marker:
  `Pad.kR` 12,096 times at the bond pads (open, below), 7,516 off-grid
  Metal1 pin shapes inside the SRAM macros and 30 mA pads, and 5 `M2.c1`
  inside the two-port macros' row decoder.
- `signoff/pending` holds the open items below as the project's own rows.
- The skew-limit comment in `tools/tools.mk` cites runs K1 and K2 and tree
  reports A1 and A2, the records that exist.

CI (`bash .ci/run` with an empty home) passed on clean checkouts of
455ae9a (19 minutes) and 1292b9c (17 minutes); the later commits change
documents, run records and the wording of rows in `signoff/pending`.
The hand-off views, the spare map, the pad table and the picture are
those of S8, made from the same layout. The memory BIST run on the final
netlist passed again in S9; its bench did not change.

## Release 1.3

Release 1.3 is commit 625cee6. It recovers power in the clock network. The
RTL, the constraints and the floorplan are those of release 1.2; three
settings of the clock tree builder changed, and the routed layout is L15.
`make signoff THREADS=8` ran once on a clean checkout of commit 1cfe1aa,
with the locked limits beside it (run S8, `runs/signoff.rst`). That commit
builds exactly what the release builds: the later commits change documents,
run records and `runs/signoff.csv` only. S8 ended in `SIGNOFF FAIL` with 28
checks passing, DRC, LVS and lock among them, and every project check
passing. The record check failed on the two figures that the new tree moved
(standard-cell area 914,877 against 936,110 um2, power 91.3 against 96.3
mW), and those figures were then recorded again with `--record` (run R8).
The mutant score stays open under its `tool:` row, so **release 1.3 is not
signed off** and `signoff run --release` was not run.

| Target of this release | L14 (S7) | L15 (S8) | Run | State |
|---|---|---|---|---|
| Clock network at full load, at most 11.6 mW | 14.508 mW | 9.630 mW | `make check-idle-power` in S8 | met |
| Standard cells at full load, below 27.683 mW | 27.683 mW | 22.721 mW | `make check-idle-power` in S8 | met |
| Idle standard-cell power, aim 10% of full load (limit 15%) | 3.623 mW, 13.09% | 2.758 mW, 12.14% | `make check-idle-power` in S8 | aim missed, limit met |
| Largest rising latency of `clk`, slow corner, at most 2.8 ns | 3.555 ns | 3.310 ns | `make check-skew` in S8 | missed |
| Skew within 0.7 ns a domain, every corner | 0.274 ns (worst) | 0.322 ns (worst) | `make check-skew` in S8 | met |
| Every sign-off and project check as at release 1.2 | 29 passed, mutants open | 28 passed, mutants open; the record failed on the two figures that moved and passes on the renewed ones | S8, R8, R9 | met |

What changed in the tree, and why (`runs/cts.rst`, Release 1.3):

- The leaves aim at 150 ps of slew at the slow corner, about 100 ps at the
  typical one. The builder had sized the whole tree for 92.5 ps against the
  sign-off limit of 150 ps at typical, so the buffers' own power (7.8 mW)
  outweighed the switching of the network (5.9 mW). The tree now holds 202
  `buf_8` and 214 `buf_16` inside it, against 501 and 283.
- A leaf gathers its eight registers from 150 um, not 80 um: 1,230 leaves
  drive 5.5 registers each, against 1,428 driving 4.4.
- The builder's skew limit is 0.45 ns, its own figure for a limit that
  leaves its routing reserve room. At 0.2 ns it padded branches with chains
  of buffers. `clk` now takes 2,000 cells in 19 levels, against 2,607 in 23,
  with 239 mm of wire against 250 mm, and 2,235 hold cells against 2,812.

Two targets are missed after the attempts that `runs/cts.rst` and
`runs/power.rst` list (runs K1 to K14). The latency stays at 3.31 ns, and
every routed trial gave 3.28 to 3.41 ns: the builder's tree needs about
3.1 ns for the gated branches at the tree stage even with no skew limit.
Its first buffers stand 0.7 to 1 mm from the pad, and below the root gates
it takes 12 to 14 levels. Root gates placed at their registers, under the
pad or fixed there, clock nets on Metal4 and Metal5, and every gate at its
registers did not shorten it.
Idle power stays at 12.14%: of its 2.76 mW, the ungated branch of the core
clock (0.97 mW with its leaves), the receive port trees, the ingress ports
and the timer scans run on every cycle by design. A fenced `frx` region,
clear of `rx.pm0`'s pin rows, made the port tree longer (12.39%).

Also in this release:

- Survivor 21 of the mutant check was argued wrongly: the staged pair is
  not stable across both port edges, because `idle_seen` reads the
  falling-edge capture registers. `make test-mutant21` runs the ingress
  unit beside a copy with the mutation and shows it losing a cell with a
  zero header whose byte 1 lands on a falling edge before an empty byte
  time, at write slot 3. The locked bench did not draw that case in the
  sign-off runs, so the survivor stayed a listed miss of the bench in
  release 1.3. Release 1.4 sends the case and catches it.
- `make report-clock-tree` reads the final layout's trees level by level.

## Release 1.2

Release 1.2 is commit b9c1fd4. `make signoff THREADS=8` ran once on a clean
checkout of commit a07fa23, with the locked limits beside it (run S7,
126 minutes). That commit builds exactly what the release builds: the
later commits change documents and run records only. The RTL and the flow
are those of release 1.0, and the routed layout L14 came out byte for byte
the same. The run ended in `SIGNOFF OPEN`: 29 checks of the sign-off
command pass, lock, DRC and LVS among them, and every project check passes.
**Release 1.2 is not signed off**: the mutant score over all modules, 83.3%
(25 of 30) against 85%, stays open, so `signoff run --release` was not run.
`make handoff` builds the hand-off views from the same database, and
`doc/integration.rst` is the integrator's reference.

Three attempts were made on that score. Releases 1.0 and 1.1 added runs
for the survivors of the draw, which raised the score over all modules
from 70% to 80% and caught mutant 105 in control logic. Release 1.2 caught
mutant 2 with capture clocks in `reset_mid`, and gave the sign-off
command's proofs more time with `patience = 10`. That setting changed no
time-out of the mutant check: its proofs still stop at CPU limits of 20
and 21 s, although the command's help says that the setting multiplies
every tool's time-out, so the row in `signoff/pending` starts with
`tool:`. Read in the RTL, the five survivors (18, 21, 23, 24 and 31)
were taken to change no pin in the functional modes; for 21 that reading
was wrong, as release 1.3 shows. Four of
them (18, 23, 24, 31) are of the kinds that the command replaces once its
proof ends, but none of those proofs ends within the limits on this
design. Each survivor's line, change and reason stand in `signoff/pending`
and the verification plan, and what the command decided for each stands
in `runs/signoff.rst`.

Changes since release 1.1:

- `reset_mid` gives the idle chip eight capture clocks in test mode and
  then reads both settings and the 13 event counters, which must be
  unchanged. This catches mutant 2.
- Interface specification (Test modes): a clock gate only saves power, so
  capture clocks on an idle chip leave settings and counters unchanged.
- `runs/signoff.rst` records what the mutant check decided for each
  survivor of S6 and the runs M1 (`patience = 10`) and M2.
- The bench runs take 55 s by the sign-off command's count (57 s at
  release 1.1, guide 40 s).

## Targets and measured figures

Figures are from run S15 (`runs/signoff.rst`, Release 1.9), `make signoff`
on a clean checkout, on layout L19 (`runs/runs.rst`), unless the row says
otherwise. Slack is taken with extracted wires, 5% OCV and the constraints'
uncertainty. Figures of L18 (release 1.8, run S14) stand in brackets.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup at slow corner | WNS >= 0 at 8.573 ns | +0.369 ns slow, +1.665 typical, +2.313 fast (`func`, `mbist`); `capture` +2.519, `shift` +10.496 (slow) (L18 +0.349, +1.865, +2.472; `shift` +10.571) | S15 | met |
| Hold, every corner | >= 0 | +0.230 ns slow, +0.141 typical, +0.073 fast, every mode (L18 +0.050 fast) | S15 | met |
| Throughput (`bench_slot_cycles`) | <= 79.5 cycles a cell | 79.50 | bench `workload`, S15 | met |
| Latency (`latency_cycles - 1.5 x staged_bytes`) | <= 24.5 | 104.59 - 93 = 11.59 (largest over the runs, `store_forward`; `workload` 103.90) | S15 | met |
| Staging depth | even, 28 to 106, at or above the floor, nearest 32,000 cells | 62 bytes, the floor (Specification, Functional floor) and the count nearest 32,000 (33,580 at 64 bytes); every run passes there with the design's assertions (`make bench-assert`, `make bench-floor`), and `released_write` overruns at 58 and 60 | `runs/synthesis.rst` (Y3), S15 | met |
| Size | about 32,000 cells | 33,543 logic cells (35,358 with buffers, ties and pads; L18 34,172) | S15, Y3 | met; 1,543 above the estimate at the smallest legal depth |
| Receive and transmit ports | 4.5 ns either side (receive), 3.5 ns either side into 10 pF (transmit) | met in every mode at every corner (slack, 81 of 81 items), the forwarded clocks timed on the pad transitions that the chip makes; port skew 0.335 ns (L18 0.297) | S15 | met |
| Skew within 0.7 ns a domain | <= 0.7 ns | `clk` 0.447 ns, both edges together (slow), the worst of the three domains; sign-off figure over every mode 0.549 ns (L18 0.459 and 0.497) | `make check-skew` in S15, S15 | met |
| Clock network power (release 1.3) | at most 11.6 mW at full load | 9.317 mW (L18 10.179) | `make check-idle-power` in S15 | met |
| Clock latency (release 1.3) | largest rising latency of `clk` at most 2.8 ns, slow | 3.178 ns (L18 3.392); sign-off figure 3.098 ns | `make check-skew` in S15, S15 | **missed** |
| Clock slew at the registers | at most 150 ps, typical | 92.5 ps (L18 96.8) | S15 | met |
| Modes | `func`, `shift` at 25 MHz in four chains within 5%, `mbist` at speed | all four modes meet setup and hold; four chains of 2,116 flip-flops; scan shift passes through every chain of the final netlist | S15, `make check-scan` in S15 | met |
| Floorplan | square core at 52% utilization | core 1,995.84 um square in a 2,783 um die (7,745,089 um2, the locked outline); 52.57% (own check; L18 52.92%) | `make check-utilization` in S15, S15 | met |
| Pads | 84, sides as planned, one supply pair a side | 84 placed; pad table in `doc/integration.rst` | CI floorplan check | met |
| Static IR drop | <= 1.6% at full-load power | 0.204% (2.45 mV) at 91.4 mW (L18 0.192% at 98.6 mW) | S15 | met |
| Idle power | idle standard-cell power <= 15% of full load | 2.854 mW against 22.765 mW, 12.54% (L18 12.51%; the aim of 10% is not reached) | `make check-idle-power` in S15 | met |
| Decap | >= 60% of the free row area after spares | 82.4% (L18 82.0%) | `make check-decap` in S15 | met |
| Spares | about 1% of instances, every cell within 250 um of a group | 100 groups, 500 cells, 1.04%; farthest cell 209.5 um (L18 210.5); map `runs/spare_map.csv` | `make check-spares` in S15 | met |
| Fill and density | density rules on every layer | no density marker | S15 DRC | met |
| Antenna | no violation | 0 by the sign-off antenna check and the router's; 0 markers from the strict copy of the kit's deck | S15, `make check-antenna-strict` in S15 | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide running over 50 um | no run under 5 um, closest 5.000 um | `make check-topmetal2` in S15 | met |
| DRC | clean | kit deck, main rules and density: clean | S15 | met; the kit's full deck by hand was not run on L18 or L19 (on L16 its 37 main tables found only the 7,516 off-grid Metal1 pin shapes inside the kit's cells, run D7) |
| LVS | clean | 23 of 23 items | S15 | met |
| Bench on the RTL | every run passes | 17 of 17 items; with the design's assertions 12 of 12 runs at 62 bytes; the runs took 169 s in S15 and 187 s in R14 by the command's count (guide 40 s) | S15 | met; time over the guide (open) |
| Gate simulation | every run on the synthesized and final netlists, random starts | 24 of 24 | S15 | met |
| Memory BIST on the final netlist | clean run passes, faults caught | passes in 5,695 cycles; a stuck read bit caught in each of the ten macros | `make check-bist` in S15, `runs/bist.rst` | met |
| Four-state reset test | no control output unknown after reset | passes | `make test-xprop` in S15 | met |
| Equivalence of the final netlist with the RTL | proved | sign-off equivalence 6 of 6; the placed netlist proved in CI | S15, CI | met |
| Mutants | 85% of 30, 70% of 20 in control logic | 90% (27 of 30, 2 more proved equivalent) and 90% (18 of 20); survivors 18, 23 and 24 each have an own check (`tests/README.rst`), 96 and 101 in control logic none | S15 | met |
| Coverage | 90% of lines and branches | 98.3% of lines, 97.6% of branches (L18 97.9% and 97.4%) | S15 | met |
| Structure and crossings | no unlisted latch, loop or crossing | 7 of 7, 14 of 14 | S15 | met |

## Status

Closed: the revised design, in which the ingress staging buffer is the store
of store-and-forward and three root gates (`rx`, `tx`, `cfg`) stop the core
while idle; its specification, interface and review (`doc/`, findings FP-1,
FP-2, R3-1 to R3-5 and N3-1 to N3-16); the reference model and the
testbench, with a run for every review finding that had none (N3-1, N3-2,
SF-1, SF-2, SF-6); the flow to the merged GDS; the hand-off views; in
release 1.3, the clock network's power at full load; in release 1.4, the
mutant score (26 of 30) and the whole sign-off; in release 1.5, bond pads
without TopVia2 under the opening (`Pad.kR` 0 in run D3); in release 1.6,
layout revision 2 as a metal-only ECO on L15's spare cells (run S11); and
in release 1.7, layout revision 3 with the seven repairs, each with a bench
run that failed before its mend, and the fourteen corrected sentences of
the documents, `SIGNOFF PASS` in run S13 and with `--release` in run RL5;
and in release 1.8, layout revision 4, whose timer scan lets a held port
delay only the requests for its own builder, with `scan_held_port` failing
on revision 3 and passing on revision 4, `SIGNOFF PASS` in run S14 and with
`--release` in run RL6; and in release 1.9, layout revision 5, whose timer
scan offers a request refused in the last 24 slots of a tick in that tick,
with `scan_short_tick` failing on revision 4 and passing on revision 5,
`SIGNOFF PASS` in run S15.

Open (`signoff/pending`, one row each):

- Survivors 18, 23 and 24 over all modules and 96 and 101 in control
  logic stay, within the bars (runs S14 and S15). The command's proofs, which would
  replace them, stop at CPU limits of 20 and 21 s that its `patience`
  setting does not raise. 18, 23 and 24 each have an own check that finds
  its unit's outputs equal to a copy with the mutation within the unit's
  protocol, a simulation of the drawn cases and not a proof; 96 and 101
  have none.
- Clock latency misses the release 1.3 aim: 3.178 ns on L19 (3.392 on L18)
  against 2.8 ns. The builder's tree needs about 3.1 ns for the gated
  branches however its settings, the root gates and the routing layers were
  set (runs K1 to K14, `runs/cts.rst`); a trunk built by hand was not tried,
  because the builder then leaves the gated branches unbalanced.
- Idle power meets 15% but not the aim of 10%: 12.54% on L19, 12.51% on
  L18. Of the 2.85 mW, the clock network draws 1.69 mW, most of it in the
  ungated branch and the receive port trees, which run on every cycle by
  design; the trees of L19 were not read level by level.
- The bench runs take about 169 to 187 s by the sign-off command's count
  against its guide of 40 s: `scan_held_port` adds about 60 s (three phases
  of 10 to 14 ticks of 110 slots), `scan_short_tick` about 17 s (two phases
  of 12 watched ticks of 40 slots), the seven repair runs of revision 3
  about 25 s, and `stamp_wrap` needs 256 ticks at the shortest tick (about
  41 s). No run was shortened below what its rule needs.
- The receive staging buffers are not fenced beside their pads: the region
  tried in release 1.0 pushed the `rx.pm0` read-data registers away, and
  the one of release 1.3 (K12), clear of those rows, made the `frx` tree
  longer (`runs/cts.rst`).
- Cases that no run reaches are listed in `doc/verification.rst` (Not
  covered, and the lists under the tick of report and the repairs): among
  them an FPM cell and a user cell that ask for the transmit FIFO's last
  free place in the same cycle, six inserted transmit cells strictly back to
  back, random keys in the transmit table and under folds 1 to 3, 512
  connections a direction at the default tick, a `LOOPBACK` whose wait sees
  its register refilled, and `released_write` at other phases and offsets.

Weaknesses that the verification plan lists: the lower end of each report
window can lie up to two ticks below the exact one; the take in the first
and last cycle of a tick is inferred from one fixed latency; which direction
goes first when both offer an event in one cycle is printed, not checked;
with `arx` held, LOC on transmit connections is not seen during the hold;
and the functional floor of 62 bytes keeps one cycle of margin behind a
write let past a stopped cell. No run has two or three kinds of request
waiting at once in one direction's timer scan, where the Interface
specification (Timer scan) lowers the load bound by up to 22 slots for each
further kind. `scan_short_tick` draws one tick length (40 slots) and one
table layout (entries 448 to 510), and its builders carry no other cells.
Coverage in run S15 finds two arms of the timer scan's next start
unreached: a cut at the tick with no lane behind, and a scan whose lanes
all ended with a lane behind (`rtl/timer_scan.sv`, lines 315 and 318). The
second can no longer occur on revision 5, since a lane that has ended
stands behind no entry, so that select is left from revision 4 and holds
one constant arm.

The kit's full deck with its extra rules, which the sign-off DRC leaves out
at this size, found 7,516 off-grid Metal1 pin shapes and 5 `M2.c1` markers
inside the kit's own SRAM macros and pads on L15 (runs D2 and D3). On L16
(run D7, the GDS of run L16, whose routed DEF equals S13's) the 37 tables of
its main rules finished with the same 7,516 pin shapes and nothing else; the
run of its extra rules had not ended when release 1.7 landed. The full deck
was not run on L18, so it is not closed on the release layout.

## Building

The whole build runs from this checkout with the installed tools and the
IHP SG13G2 kit under `$PDK_ROOT` (default `/opt/pdk`).

| Command | What it does |
|---|---|
| `make synth` | synthesis of the whole chip at the slow corner, `build/synth/` |
| `make flow-place` | floorplan, pad ring, power grid, scan, placement, `build/flow/` |
| `make flow-cts`, `make flow-groute`, `make flow-droute` | clock tree, global route, detailed route with decap and fill |
| `make flow-gds` | the merged GDS with bond pads, seal ring and fill, and its picture |
| `make flow-picture` | the placed picture |
| `make check-gds-xor GDS_BEFORE=FILE` | compares the merged GDS with an earlier one cell by cell and layer by layer; differences may lie only on Passiv and the cuts Via2 to TopVia2, inside the 84 bond-pad boxes (`make check-gds-xor-moved` shows it failing on a moved wire) |
| `make tests` | the four-state reset test on the RTL, the scan shift test on the placed netlist and the mutant tests (`tests/README.rst`): mutant 21 at the ingress unit and in the chip bench, and the own checks of survivors 18, 23, 24 and 31 |
| `make bench-assert`, `make bench-floor` | every bench run with the design's assertions on, at the design's depth and at the 62-byte floor (both 62 bytes now) |
| `make signoff` | rebuilds the chip to its merged GDS, runs the whole sign-off command, then the project's checks (`checks/`): scan shift and BIST simulations of the final netlist, four-state reset test, skew, utilization, idle power, decap, spares, TopMetal2 spacing and the strict antenna deck |
| `make report-clock-tree` | the final layout's clock trees level by level, after `make check-skew` and `make check-idle-power` |
| `make handoff` | hand-off views of the release that `RELEASE` names (the Makefile's default is the current release) in `build/handoff/<release>/`: GDS, LEF, netlist, SDC of each mode, Liberty and SPEF at three corners |
| `make cases` | regenerates the bench's stimulus and expected results from the reference model |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make equivalence-placed` | proves the placed netlist equal to the RTL (in two steps) |
| `make early` | the sign-off command's early checks on the placed design |
| `make ci` | what CI runs (`.ci/run` calls it) |
| `python3 tb/run_bench.py [runs]` | the bench runs in Verilator, logs in `build/bench/` |

The test command is `bash .ci/run`. `build/` is a scratch folder and may be
a link to a cache.

The sign-off command `signoff` is a required tool: it judges the design, and
only `SIGNOFF PASS` counts as signed off. Its configuration is
`signoff/varberga_oam.toml`, which includes the locked limits
`signoff/varberga_oam.limits.toml` and `signoff/varberga_oam.common.toml`.
ECO 1's configuration, `signoff/varberga_oam_eco1.toml` with the locked
`signoff/varberga_oam_eco1.limits.toml`, stays for commit b193ab9, where ECO
1 is built; its `[frozen]` `layers` are the layers held unchanged (TopVia1
to TopMetal2), and its reason names the eight that ECO 1 changes. Open items stand in `signoff/pending`; rows
of the project's own checks take a key without a colon. The synthesis, layout, simulation and equivalence tools
are named only in `tools/`; `tools/README.rst` gives their versions and the
steps that each runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `oam_pkg.sv` holds the staging depth `STAGE_BYTES` |
| `tb/` | the self-checking top-level testbench and its run script |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results, one folder a run |
| `constraints/` | timing constraints by mode (functional, MBIST, scan shift, scan capture) |
| `flow/` | floorplan, pad order, power grid, scan, placement, spares, clock tree, routing, GDS and hand-off scripts |
| `checks/` | the project's own sign-off checks on the final layout |
| `tools/` | tool commands, synthesis script and equivalence jobs |
| `eco/` | ECO 1's patches and patched-copy script and release 1.5's fingerprints; with `flow/eco_patch.py` and `flow/eco_route.tcl` they run at commit b193ab9 and are outside the build |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
