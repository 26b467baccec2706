# Varberga-OAM

Varberga-OAM is an ATM OAM fault-management and performance-monitoring
processor for an STM-4c access multiplexer. It sits inline between the SDH
framer and the ATM layer device, carries a cell in every 79.5-cycle slot in
each direction, and serves 512 F4 and F5 connections a direction: lookup,
AIS/RDI and continuity checking, loopback, and BIP-16 block monitoring. It is
one flat chip in IHP SG13G2 at 116.64 MHz: about 32,000 standard cells, ten
SRAM macros and an 84-pad ring. Configuration arrives in cells on a reserved
channel; responses and alarm events leave the same way.

![merged GDS of the routed chip](runs/final.png)

The picture shows the merged GDS of the routed chip (run G3 in
`runs/runs.rst`): the pad ring with its bond pads and seal ring, the five
macro bands and the two cell bands. `runs/placed.png` shows an earlier
placement (run P11).

## Targets and measured figures

The design is **not signed off**. The whole sign-off command ran on the
final layout (runs S1 on G2, S2 on G3, and S3 through `make signoff` on a
clean checkout, `runs/signoff.rst`), in every mode
(`func`, `shift`, `capture`, `mbist`) at every corner, together with the
project's own checks (`make signoff`). S2 ends in `SIGNOFF OPEN`: 29 checks
pass, DRC and LVS among them, and only the mutant score is open. Of the
project's checks, idle power misses by far. What stays open is listed
below and in `signoff/pending`. The RTL is frozen at commit 8fed006;
later RTL changes need a reason from a report, a review or a failing test.

Layout figures come from run L9 (flow of commit 97ec98f, RTL of 8fed006)
and its GDS merges; runs are listed in `runs/runs.rst`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup at slow corner, 5% OCV, 0.26 ns uncertainty | WNS >= 0 at 8.573 ns | +0.711 ns slow, +1.844 typical, +2.359 fast (`func` and `mbist`); `capture` +2.837, `shift` +10.659 | S1 | met |
| Hold, every corner, 50 ps uncertainty | >= 0 | +0.122 ns slow, +0.083 typical, +0.045 fast, every mode; removal met | S1 | met |
| Throughput (`bench_slot_cycles`) | <= 79.5 cycles a cell | 79.50 | bench `workload`, RTL of 8fed006, S1 | met |
| Latency (`latency_cycles - 1.5 x staged_bytes`) | <= 24.5 | 90.11 - 102 = -11.89 | S1 | met |
| Staging depth (`bench_staged_bytes`) | even, 28 to 106, nearest 32,000 cells, floor 44 | 68 | `runs/synthesis.rst` | met |
| Size | about 32,000 cells | 31,911 logic cells (33,784 with buffers, ties and pads) | synthesis of 8fed006, S1 | met |
| Receive and transmit ports | 4.5 ns either side (receive), 3.5 ns either side into 10 pF (transmit) | met in `func` and `mbist` at every corner (sign-off slack, 81 of 81 items); port skew 0.50 ns | S1 | met |
| Skew within 0.7 ns a domain | <= 0.7 ns | functional mode, both edges together: `clk` 0.612, `frx_clk` 0.620, `atx_clk` 0.613 ns (slow); the sign-off command's figure over every mode is 0.845 ns, from scan capture, where the receive registers join `clk` | `make check-skew` on L9; S1 | met in `func`; open in the scan modes |
| Modes | `func`, `shift` (25 MHz, four chains within 5%), `mbist` | all four modes meet setup and hold; chains of 2,122 flops each, 0.00% apart; the scan shift test passes through all four chains of the final netlist | S1, `make check-scan` | met |
| Floorplan | square core at 52% utilization | core 1,995.84 um square, die 2,783 um square; 52.12% (cells without fill, decap and spares, and macros, over the core), 52.34% by the sign-off command | `make check-utilization`, S1 | met |
| Pads | 84, sides as planned, one supply pair a side | 84 placed; floorplan check passes | CI floorplan check | met |
| Static IR drop | <= 1.6% of supply at full-load power | 0.217% (2.6 mV) on VDD at 103.3 mW over the workload's load window | S1 | met |
| Idle power | idle standard-cell power <= 15% of full load | 15.39 mW idle against 30.79 mW at full load, 49.99% | `make check-idle-power` on L9, `runs/power.rst` | **open** |
| Decap | >= 60% of the free row area after spares | 86.8% | `make check-decap` on L9 | met |
| Spares | about 1% of instances, every cell within 250 um of a group | 81 groups, 405 cells, 0.89%; farthest cell 230.7 um | `make check-spares` on L9 | met |
| Fill and density | density rules on every layer | no density marker in the sign-off DRC; Metal2 37.1% with this fill on the L8 layout (G1 27.1%) | S1, S2, `runs/gds.rst` | met |
| Antenna | no violation | 0 by the sign-off antenna check and the router's; 0 markers from the kit's antenna deck made strict (a driver joined only by a higher metal counts no diode), 28 min on G3 | S1, L9, `runs/signoff.rst` | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide running over 50 um | no run under 5 um, closest 5.000 um | `make check-topmetal2` on G3 | met |
| DRC | clean | kit deck, main rules and density: clean on G3 (S2); S1 on G2 found 1,121 Pad.fR markers where the bond pads abutted the pads, mended by 7.5 um exits | S2, S1 | met; extra rules not run at this size |
| LVS | clean | 23 of 23 items pass | S1, S2 | met |
| Bench on the RTL | every run passes | 16 of 16 items | S1 | met |
| Gate simulation | every run on the synthesized and final netlists, random starts | 22 of 22 | S1 | met |
| Memory BIST on the final netlist | clean run passes, faults caught | passes in 5,695 cycles; a stuck read bit caught in each of the ten macros | `make check-bist` on L9 | met |
| Four-state reset test | no control output unknown after reset | passes | `make test-xprop` | met |
| Equivalence of the final netlist with the RTL | proved | sign-off equivalence and RTL checks pass; the placed netlist is proved in CI | S1, CI | met |
| Mutants | 85% of 30, 70% of 20 in control logic | 83.3% (25 of 30) and 85% (17 of 20) | S1 | open for all modules (`signoff/pending`) |
| Coverage | 90% of lines and branches | passes (3 of 3 items); in CI | S1, CI | met |
| Structure and crossings | no unlisted latch, loop or crossing | 7 of 7, 12 of 12 | S1 | met |

## Status

Closed: the specification, interface and review table (`doc/`), the
reference model and the self-checking testbench, the whole RTL at full size,
constraints in four modes, synthesis, the flow from floorplan to the merged
GDS with spares, decap, fill, bond pads and seal ring, and the whole
sign-off run on that GDS with the project's own checks. The hand-off views
(GDS, LEF, Liberty and SPEF at three corners, netlist, SDC) are built by
`make handoff`.

Open:

- Idle power is 50% of full load against 15%. Most standard-cell power does
  not follow the traffic: the trunk of the clock tree ahead of the 284 clock
  gates (5.8 mW), registers of the configuration block, the table access
  blocks and the command and response queues that are clocked on every
  cycle, and the ports, which carry idle cells at line rate. A ratio of 15%
  needs a change to the plan's clock structure (`runs/power.rst`).
- In the scan modes the receive capture registers run from `clk` through
  the clock muxes and are up to 0.845 ns apart from the core's sinks.
- The mutant score (83.3% against 85%); the five survivors are described in
  `signoff/pending` and the verification plan.
- The kit's extra DRC rules have not run on the whole chip. The kit's own clamp cells in the pad ring hold Metal1
  pin shapes off the 5 nm grid (7,516 markers in the kit's full deck, inside
  cells that the sign-off DRC takes as black boxes).
- The findings SF-1, SF-2, SF-6 and SF-9 of the review of the
  store-and-forward change and the open points of the plan's reviews
  (`doc/design_review.rst`), and the ingress staging buffer, which the
  store-and-forward pipeline drains at once, so that beyond a few byte pairs
  its depth adds area and no function. The depth follows the cell count, as
  the requirements set it.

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
| `make tests` | the four-state reset test on the RTL and the scan shift test on the placed netlist |
| `make signoff` | rebuilds the chip to its merged GDS, runs the whole sign-off command, then the project's checks (`checks/`): scan shift and BIST simulations of the final netlist, four-state reset test, skew, utilization, idle power, decap, spares and TopMetal2 spacing |
| `make handoff` | hand-off views of the final layout in `build/handoff/` |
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
`signoff/varberga_oam.limits.toml`. Open items stand in `signoff/pending`,
the sign-off command's rows first and the project's own (`own:`) after
them. The synthesis, layout, simulation and equivalence tools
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
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
