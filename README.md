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

The picture shows the merged GDS of the routed chip (run G1 in
`runs/runs.rst`): the pad ring with its bond pads and seal ring, the five
macro bands and the two cell bands. `runs/placed.png` shows it after
placement (run P11).

## Targets and measured figures

The design is **not signed off**. It has been taken through clock tree,
detailed routing (runs L7 and L8, no router or antenna violation) and a
first GDS merge with seal ring and fill (G1), which still fails the kit's
density rules on Metal2. Spares, the full DRC, LVS, IR drop, power and the
whole sign-off run are open.

Figures come from the commit or run named beside them; runs P1 to P11
(placement) and L1 to L8 (clock tree and routing) are listed in
`runs/runs.rst`. Placement figures rest on an ideal core clock and estimated
wires. Routed figures come from the sign-off command's timing, clock,
electrical, routing and antenna checks on the routed databases of L7 and
L8, with extracted wires (`runs/routing.rst`);
no whole sign-off run has been made, so none of them is a sign-off result.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup at slow corner, 5% OCV, 0.26 ns uncertainty | 8.573 ns; placed within 5% (WNS >= -0.43 ns) | placed WNS +0.381 ns; routed +0.625 ns slow, +2.511 ns fast (functional and MBIST) | P11; L8 | met on the routed layout in `func` and `mbist` |
| Hold, slow and fast corners, 50 ps uncertainty | >= 0 | routed +0.240 ns slow, +0.079 ns fast in every mode, removal met | L8 | met on the routed layout |
| Throughput (`bench_slot_cycles`) | <= 79.5 cycles a cell | 79.50 | bench `workload`, commit 817b4b1 | met |
| Latency (`latency_cycles - 1.5 x staged_bytes`) | <= 24.5 | 90.11 - 102 = -11.89 | bench `workload`, commit 817b4b1 | met |
| Staging depth (`bench_staged_bytes`) | even, 28 to 106, nearest 32,000 cells, floor 44 | 68 | `runs/synthesis.rst` | met |
| Size | about 32,000 cells | 31,904 logic cells (33,828 with buffers, ties, pads and macros) | synthesis, commit 817b4b1 | met |
| Receive ports, 4.5 ns either side of each edge | met in `func` and `mbist` | routed: receive setup +0.87 ns slow, hold met at every corner; early checks pass | L8; `make early` | met on the routed layout |
| Transmit ports, 3.5 ns either side into 10 pF | setup and hold >= 0 | placed `ftx` 1.19 / 1.73 ns slow, 2.99 / 0.61 ns fast; after the tree `ftx` 0.79 / 0.79 ns and `arx` 0.78 / 0.78 ns slow, about 0.19 ns hold fast (setup / hold) | P11; L7 | met on the routed layout |
| Skew within 0.7 ns a domain | <= 0.7 ns | by edge: `clk` 0.56 ns rising, 0.20 ns falling, `frx_clk` 0.35, `atx_clk` 0.33 (slow); the sign-off figure over both edges is 0.74 ns | L7, `runs/cts.rst` | open: the sign-off figure is over the limit |
| Modes | `func`, `shift` (25 MHz, four chains within 5%), `mbist` | four modes constrained (with scan capture); chains of 2,122 flops each, 0.00% apart; routed, shift and capture miss setup by 2.12 ns on the 20 transmit data pins, whose falling-edge launch and pad leave 9.31 ns against 11.44 needed | P11; L8 | open: setup of the transmit pins in the scan modes |
| Floorplan | square core at 52% utilization | core 1,995.84 um square, die 2,783 um; 51.9% planned with allowances, 50.4% placed (cells, taps and macros over the core) | placement P11, floorplan check | met |
| Pads | 84, sides as planned, one supply pair a side | 84 placed, floorplan check passes 76 of 76 items | CI floorplan check, P11 | met |
| Static IR drop | <= 1.6% of supply at full load | not measured | | open: power analysis on the routed layout not run |
| Idle power | <= 15% of full load | not measured (specification estimate 7.3%) | | open |
| Decap, spares, fill, antenna | 60% of free rows, 1% spares within 250 um, density rules, no antenna | decap and fillers in every row gap; no antenna violation by the router's check; density fill drawn, but Metal2 at 27.1% against 35% and 13 windows below 25% on Metal2, Metal3 and Metal5; spares not built | L7, G1 (`runs/gds.rst`) | open |
| DRC and LVS | clean | only the density rules run (they fail, see above); full DRC and LVS not run | G1 | open |
| Bench on the RTL | every run passes | 11 of 11 | `signoff run --only design,bench`, commits 817b4b1 and 3bfc631 | met |
| Mutants | 85% of 30, 70% of 20 in control logic | 83.3% (25 of 30) and 85% (17 of 20) | `signoff run --only mutants`, commit 3bfc631 | open for all modules (`tb/pending`); control met |
| Coverage | 90% of lines and branches | 98.26% lines, 97.47% branches | `runs/logic_checks.rst`, commit 3bfc631 | met |
| Gate simulation | every run on the synthesized and final netlists, random starts | 22 of 22 (final = placed netlist) | `runs/logic_checks.rst` | met at placement |
| Structure and crossings | no unlisted latch, loop or crossing | 7 of 7, 12 of 12 | `runs/logic_checks.rst` | met at placement |
| Equivalence of the placed netlist with the RTL | proved | proved in two steps (RTL to synthesis, synthesis to placement) | `make equivalence-placed` | met |

## Status

Closed: the specification, interface and review table (`doc/`), the
reference model and the self-checking testbench with all eleven runs passing,
the whole RTL at full size with both directions, ten SRAM macros and the
84-pad ring, constraints in four modes, synthesis, and the flow through
detailed placement with scan, meeting the placed timing bar. A first pass of
the clock tree and routing (`runs/cts.rst`, `runs/routing.rst`) routes clean,
and a first GDS merge exists (`runs/gds.rst`).

Open, besides the GDS and the whole sign-off: the setup of the transmit
pins in the scan modes and the sign-off skew figure; the mutant score (`tb/pending`);
the findings SF-1, SF-2, SF-6 and SF-9 of the review of the store-and-forward
change and the open points of the plan's reviews (`doc/design_review.rst`);
and the ingress staging buffer, which the
store-and-forward pipeline drains at once, so that beyond a few byte pairs its
depth adds area and no function. The depth follows the cell count, as the
requirements set it.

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
| `make signoff` | the whole sign-off run on the routed database (fails until the GDS merge exists) |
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
`signoff/varberga_oam.limits.toml`. Open items stand in `signoff/pending`
and `tb/pending`. The synthesis, layout, simulation and equivalence tools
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
| `flow/` | floorplan, pad order, power grid, scan and placement scripts |
| `tools/` | tool commands, synthesis script and equivalence jobs |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
