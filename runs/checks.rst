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

Checks not yet seen failing: valid during a reset, ``atx_ready`` held past
64 slots, a late cell start after a ready input falls, and ``mbist_fail``
in the bench.
