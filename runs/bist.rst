Memory BIST on the final netlist
================================

Run B1 simulated memory BIST on the final netlist of run L9
(``build/flow/5_droute.v``, RTL of commit 8fed006, flow of commit 97ec98f,
sha256 bd468a03...f04119b9), which is also the netlist of the hand-off
views. The simulator ran it in four states with zero delay, with the kit's
cell, pad and SRAM models, through ``make check-bist`` with four threads.
The eleven runs took 31 s in all. The testbench and its pass rules are
described in the Verification plan (Memory BIST on the final netlist).

::

   make check-bist BIST_BUILD=build/handoff_h/bist THREADS=4

The clean run starts from unknown state, resets the chip, waits for the
table clear and raises ``mbist_start``. Each other run forces bit 5 of one
macro's read data after the table clear, at 0 on the even-numbered macros
and at 1 on the odd ones, and expects ``mbist_fail``.

.. list-table::
   :header-rows: 1

   * - Run
     - Macro
     - Forced bit
     - ``mbist_done`` after (cycles)
     - ``mbist_fail``
     - Verdict
   * - clean
     - none
     - none
     - 5,695
     - 0
     - pass
   * - stuck 0
     - ``core.rx.lut``
     - 5 at 0
     - 5,695
     - 1
     - caught
   * - stuck 1
     - ``core.tx.lut``
     - 5 at 1
     - 5,695
     - 1
     - caught
   * - stuck 2
     - ``core.rx.ctx``
     - 5 at 0
     - 5,695
     - 1
     - caught
   * - stuck 3
     - ``core.tx.ctx``
     - 5 at 1
     - 5,695
     - 1
     - caught
   * - stuck 4
     - ``core.rx.pm0``
     - 5 at 0
     - 5,695
     - 1
     - caught
   * - stuck 5
     - ``core.rx.pm1``
     - 5 at 1
     - 5,695
     - 1
     - caught
   * - stuck 6
     - ``core.tx.pm0``
     - 5 at 0
     - 5,695
     - 1
     - caught
   * - stuck 7
     - ``core.tx.pm1``
     - 5 at 1
     - 5,695
     - 1
     - caught
   * - stuck 8
     - ``core.rx.fifo`` (port B)
     - 5 at 0
     - 5,695
     - 1
     - caught
   * - stuck 9
     - ``core.tx.fifo`` (port B)
     - 5 at 1
     - 5,695
     - 1
     - caught

::

   clean: BIST PASS cycles 5695 fail 0 macro none, 3 s
   stuck 3: BIST PASS cycles 5695 fail 1 macro core.tx.ctx, 3 s
   stuck 9: BIST PASS cycles 5695 fail 1 macro core.tx.fifo, 2 s
   CHECK-BIST PASS clean run done after 5695 cycles with mbist_fail 0, stuck bit caught in 10 of 10 macros

The done time equals the expected 5,695 cycles (within 2) in every run, so
a failing macro does not shorten or lengthen the run, and it matches the
figure of the sign-off checks on L9 (Sign-off, The project's checks on L9).
During every run ``mbist_done``, ``atx_ready`` and both transmit ``valid``
outputs stayed low, and ``atx_ready`` rose again after the table clear.

Not covered: the runs have zero delay, so they say nothing of timing, which
belongs to the ``mbist`` mode of static timing. Each macro gets one stuck
read bit, so write-path, address and coupling faults are not simulated.

Run B2, release netlist
-----------------------

``make check-bist`` ran again in run S5 on the release netlist (layout L14),
with the same cycle count and verdicts:

::

   CHECK-BIST PASS clean run done after 5695 cycles with mbist_fail 0, stuck bit caught in 10 of 10 macros

Run B3, release 1.3 netlist
---------------------------

``make check-bist`` ran in run S8 on the release netlist of layout L15, whose
clock tree differs from L14's, with the same cycle count and verdicts:

::

   CHECK-BIST PASS clean run done after 5695 cycles with mbist_fail 0, stuck bit caught in 10 of 10 macros
