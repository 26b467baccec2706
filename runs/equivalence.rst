Equivalence of the placed netlist
=================================

The first netlist of the placement flow (after scan stitching, repair and
detailed placement) was checked against the RTL at 54 staging bytes.

The first attempt compared the RTL directly with the placed netlist and
found differences (exit code 1) at the scan output pads and at every scan
register:

::

   diagnosis: points that differ, with registers paired by name or behaviour (8070):
   pad_scan_out_0.c2p, pad_scan_out_1.c2p, pad_scan_out_2.c2p, pad_scan_out_3.c2p and 8066 more

The checker treats the pads as boxes, so ``scan_en``, held at 0 by the job,
did not reach the scan enables behind its pad, and the scan output pads are
compared at their core pins, where the RTL has 0 and the layout the chain
tails. The copy of the placed netlist now holds the net behind the
``scan_en`` pad at 0 and ties the core pins of the ``scan_out`` pads to 0.
With that, the direct job found no relation between the registers in 600 s.
Naming the reset (``rst_n`` held low) was needed as well: without it the
synthesized netlist against the RTL ended without an answer after 9.5
minutes.

The proof now runs in two steps: the synthesized netlist against the RTL,
guided by the stages of synthesis, and the placed netlist against the
synthesized one.

.. list-table::
   :header-rows: 1

   * - Job
     - Before
     - After
   * - synthesized netlist against the RTL
     - no answer after 575 s
     - equivalent, 15 s with synthesis
   * - placed netlist against the RTL
     - differences at every scan register
     - no answer after 600 s, with the holds
   * - placed netlist against the synthesized netlist
     - not run
     - equivalent, 2 s

A copy of the placed netlist with one exclusive-or gate changed into its
complement ended without an answer after 575 s (exit code 2), which fails the
make target, and the same change in the synthesized netlist was found as a
difference (exit code 1) in 21 s. Glitches and the clock-domain crossings are
not covered, because the control rule is off with three clocks.
