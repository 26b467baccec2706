Project checks seen to fail
===========================

Every check that the project writes was run once on an input made bad on
purpose, in a scratch copy, and seen to fail. The sign-off command's own
checks are not listed here.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - floorplan check (``make flow-check``)
     - hand-altered placed DEFs: a macro at R180, a cell in a keep-out,
       routing up to TopMetal1, a cut scan connection, a TopMetal2 strap 2 um
       from another, a launch register outside its fence, an instance and a
       net of one name
     - exit 1 on each
   * - placed-design check (``make ci-place``)
     - a constraint that matches nothing, an endpoint untimed in every mode,
       an unplaced cell, overlapping macros, a removed ``VDDARRAY!``
       connection
     - exit 1 on each
   * - equivalence proofs (``make equivalence-placed``)
     - a mutated synthesized netlist; a mutated placed netlist
     - not equivalent (exit 1) in 21 s; no answer (exit 2) after 575 s,
       which fails the make target
   * - transmit launch-phase assertions in ``port_egress``
     - the rising launch register loading in phase 2 instead of phase 1
     - assertion ``rise_in_phase`` failed in bench run ``idle``
   * - bench checks (``tb/``)
     - unexpected and missing cells, a watchdog, missing case files, the
       data-window check against a stub, the runt limit, the lost-cell count
       against its counter, the memory BIST quiet check
     - BENCH FAIL on each
   * - outputs known after reset, RTL (``make test-xprop``)
     - copies of the RTL with the reset of ``mbist_done`` removed, with the
       ``atx_ready`` pad input left open, and with the ``ftx_clk`` pad input
       tied low
     - XPROP FAIL and exit 1 on each: ``mbist_done=x`` in 1,357 samples,
       ``atx_ready=z`` in 3,157, no ``ftx_clk`` edge
   * - scan shift through the placed netlist (``make test-scan``)
     - copies of the placed netlist with the scan data pin of flip-flop 1,062
       tied low, in each of the four chains in turn, and with flip-flop 1,502
       of chain 0 bypassed, simulated against the intact netlist's lengths;
       the cut copy traced on its own; a chain report that gives chain 2 as
       2,121 flip-flops; a plusargs file without the latency of chain 3
     - SCAN FAIL with 50 of 96 bits wrong and no marker on each cut chain;
       marker after 2,121 cycles instead of 2,122 and 46 bits wrong on the
       bypass; the trace stops at the cut (chain 1 "reaches nothing"); exit 1
       on the length mismatch; SCAN FAIL for the missing latency
   * - bench checks added for release 1.1 (``tb/``)
     - drawn gaps from a case writer whose generator shifts by 16 instead of
       17; a gaps record with seed 0; the probe latency taken without its
       gaps; a backlog limit of one slot, and a changed RTL copy in which
       ``atx_ready`` falls only at eight places; a least ``atx_ready`` low
       span of 3,600 cycles, and a changed RTL copy whose 64-slot count never
       starts again; changed RTL copies with the FPM BIP-16 off by one bit and
       with the FPM cell lost at a full FIFO; a known-drop count of 3 for 4;
       two unequal counter reads, and a changed RTL copy that leaks the FIFO
       place of a discarded cell; a changed RTL copy that keeps one freed
       receive slot
     - BENCH FAIL on each (five gap-check errors; "bad gap settings";
       255.55 cycles against 120.5; 255.6 against 200 and 578.1 against 359;
       a span of 3,087 and of 0; FPM errors in ``backpressure`` and
       ``fpm_order`` and the end-of-run check; a response 2,553.6 cycles
       after its command against 238)
   * - strict antenna deck (``make check-antenna-strict``)
     - a probe layout from ``checks/antenna_probe.py``: two gates under a
       20 by 20 um Metal1 plate, one with no diode and one whose diode joins
       the net only through Metal2
     - CHECK-ANTENNA-STRICT FAIL with 14 markers (rule Ant.b at Metal1 to
       TopMetal2, both gates); the kit's own deck flags only the gate
       without a diode
   * - global-route overflow check (``make flow-groute``)
     - the logs of runs L2 and L4 (overflow 15 and 1 tracks), and an empty
       log
     - the stage failed on each
   * - detailed-route check (``make flow-droute``)
     - a check file with four router violations, and one without the
       router's count
     - the stage failed on each
   * - transmit-leaf step of the clock tree stage
     - the placed database (no tree yet), and an unknown port name
     - the step stopped on each

Checks not yet seen failing: valid during a reset, ``atx_ready`` held past
64 slots, a late cell start after a ready input falls, and ``mbist_fail``
in the bench.
