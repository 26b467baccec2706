Logic checks on the placed design
=================================

The sign-off command ran its logic and function checks that need no routed
layout, on commit 3bfc631 with the placed DEF of run P11 as the final
netlist (``signoff run --only coverage,size,structure,crossings,gatesim``,
four cores). Every one passed.

::

   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 12 s
           note: latches that are listed: 3
   PASS  crossings    12 of 12 items passed, 21 s
           note: mode shift only shifts scan chains, and was not searched
   PASS  coverage     3 of 3 items passed, 35 s
   PASS  gatesim      22 of 22 items passed, 960 s

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - size
     - 31,904 logic cells, 33,796 with buffers and ties (at most 96,000)
   * - structure
     - no unlisted latch, loop, constant output, unread input, undriven net
       or fighting drivers; the 3 listed latches are the scan lockup latches
   * - crossings
     - 2,677 crossings, each under a listed scheme, in the functional,
       MBIST and capture modes
   * - coverage
     - lines 98.26% (1,525 of 1,552), branches 97.47% (693 of 711)
   * - gatesim
     - all eleven runs pass on the synthesized and on the placed netlist,
       from three random starts and from all ones

Gate simulation took 16 minutes on four cores, too long for CI, so CI runs
coverage with the bench and leaves gate simulation to the whole sign-off.
Equivalence, timing with parasitics and every layout check wait for the
routed layout.
