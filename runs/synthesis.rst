Synthesis and staging depth
===========================

The whole chip was synthesized at the slow corner (1.08 V, 125 C) with the
functional constraints, registers kept by name and polarity, and every pad
and clock gate kept. Each depth below was built from one snapshot of the RTL
(the direction datapath and the configuration handler as first added) with
only ``STAGE_BYTES`` changed, so the rows compare. Logic cells leave out
buffers, tie cells, pads and macros. All cells count everything in the
netlist, the 84 pads and 10 macros included, and the area includes the macros
(1,175,100 um2) and the pads.

.. list-table::
   :header-rows: 1

   * - ``STAGE_BYTES``
     - Logic cells
     - All cells
     - Registers
     - Area (um2)
   * - 28
     - 29,378
     - 31,189
     - 7,095
     - 2,950,911
   * - 48
     - 30,908
     - 32,772
     - 7,857
     - 2,998,463
   * - 52
     - 31,295
     - 33,191
     - 8,005
     - 3,009,076
   * - 54
     - 31,399
     - 33,307
     - 8,079
     - 3,012,914
   * - 56
     - 31,570
     - 33,449
     - 8,153
     - 3,017,362
   * - 58
     - 31,746
     - 33,637
     - 8,227
     - 3,022,551
   * - 60
     - 31,847
     - 33,814
     - 8,301
     - 3,027,651
   * - 62
     - 32,041
     - 33,955
     - 8,375
     - 3,031,454
   * - 64
     - 31,996
     - 33,979
     - 8,451
     - 3,035,401
   * - 66
     - 32,769
     - 34,544
     - 8,545
     - 3,043,406
   * - 68
     - 32,624
     - 34,532
     - 8,619
     - 3,046,807
   * - 80
     - 33,370
     - 35,389
     - 9,063
     - 3,074,914
   * - 106
     - 35,563
     - 37,607
     - 10,025
     - 3,135,853

This first sweep ran on the cut-through RTL. The count grows by 79 logic cells per staged byte across the four ports (37
registers), and single builds scatter by about 130 cells around that line
because each build draws its cells anew. The line reaches 32,000 logic cells
at 61.2 bytes. At 62 bytes the build gave 32,041 cells and the line 32,063,
so 62 is the depth that comes nearest. The build at 64 bytes (31,996) lies
226 cells below the line, and the build at 66 bytes lies above the one at 68.

An earlier sweep, on the RTL of an hour before, gave 31,562 cells at 54
bytes and 31,971 at 58 bytes, so the count moves by a few hundred cells as
modules change. The sweep has to be repeated on the frozen RTL before the
depth is fixed, and the depth must stay at or above the functional floor
that the specification derives.

Sweep on the store-and-forward RTL
----------------------------------

The RTL changed after that sweep: user cells are stored and forwarded in the
FIFO (commit f0d4d06), which removed the cut-through fill logic. The sweep
was repeated on that commit, one build a depth, each from a copy of the
checkout with only ``STAGE_BYTES`` changed.

.. list-table::
   :header-rows: 1

   * - ``STAGE_BYTES``
     - Logic cells
     - All cells
     - Least-squares line
   * - 44
     - 29,987
     - 31,830
     - 29,846
   * - 54
     - 30,670
     - 32,555
     - 30,703
   * - 58
     - 30,969
     - 32,900
     - 31,046
   * - 60
     - 31,038
     - 33,012
     - 31,217
   * - 62
     - 31,264
     - 33,174
     - 31,389
   * - 64
     - 31,421
     - 33,338
     - 31,560
   * - 66
     - 32,082
     - 33,881
     - 31,732
   * - 68
     - 31,904
     - 33,828
     - 31,903
   * - 70
     - 32,136
     - 34,122
     - 32,075

The line rises by 86 logic cells a staged byte and reaches 32,000 cells at
69.1 bytes. At 68 bytes the build (31,904) and the line (31,903) agree and
lie 96 cells below 32,000; at 70 bytes the build lies 136 cells above it,
and at 66 bytes the build lies 350 cells above the line. ``STAGE_BYTES`` is
set to 68, above the functional floor of 44 bytes that the measured latency
gives. The build at 68 bytes repeats exactly (31,904 logic cells in a
second run of the same checkout).

Every build reported the forwarded clocks as missed, for example at 54 bytes:

::

   Note: [FLOW-040] 33307 cells, 8079 of them registers, area 3012914.3; the clock of 25.72 ns
   is missed by 1.27 ns, at ftx_clk, arx_clk by 1.27 ns

Synthesis times the generated transmit clocks as ideal, so the pad delay of
each data pin (about 4.6 ns into 10 pF) has no matching delay on the clock
side. With propagated clocks the forwarded clock carries the same kinds of
delay as the data (a register, an exclusive-or gate and an output pad), so
the miss belongs to the ideal-clock view of synthesis and is judged again
after the clock tree. The core clock was met in every build.

Sweep on the revised store
--------------------------

The store of store-and-forward moved into the ingress staging buffer and the
clock structure was rebuilt around three root gates (commits 7bb8732 and
dfe3630), so the sweep was repeated on dfe3630 over every even depth from
the functional floor of 58 bytes to 106, one build a depth at two threads,
each from a copy of the checkout with only ``STAGE_BYTES`` changed.

.. list-table::
   :header-rows: 1

   * - ``STAGE_BYTES``
     - Logic cells
     - All cells
     - Least-squares line
   * - 58
     - 31,461
     - 33,100
     - 31,417
   * - 60
     - 31,747
     - 33,426
     - 31,650
   * - 62
     - 31,827
     - 33,542
     - 31,883
   * - 64
     - 31,927
     - 33,650
     - 32,116
   * - 66
     - 32,293
     - 34,180
     - 32,349
   * - 68
     - 32,514
     - 34,410
     - 32,582
   * - 70
     - 32,794
     - 34,727
     - 32,814
   * - 72
     - 33,073
     - 34,919
     - 33,047
   * - 74
     - 33,259
     - 35,146
     - 33,280
   * - 76
     - 33,567
     - 35,486
     - 33,513
   * - 78
     - 33,884
     - 35,825
     - 33,746
   * - 80
     - 34,127
     - 36,119
     - 33,978
   * - 82
     - 34,124
     - 36,135
     - 34,211
   * - 84
     - 34,548
     - 36,403
     - 34,444
   * - 86
     - 34,559
     - 36,568
     - 34,677
   * - 88
     - 35,003
     - 36,991
     - 34,910
   * - 90
     - 35,091
     - 37,048
     - 35,143
   * - 92
     - 35,302
     - 37,310
     - 35,375
   * - 94
     - 35,715
     - 37,678
     - 35,608
   * - 96
     - 36,112
     - 37,914
     - 35,841
   * - 98
     - 35,942
     - 38,016
     - 36,074
   * - 100
     - 36,224
     - 38,303
     - 36,307
   * - 102
     - 36,505
     - 38,542
     - 36,539
   * - 104
     - 36,690
     - 38,778
     - 36,772
   * - 106
     - 36,993
     - 39,071
     - 37,005

The line rises by 116 logic cells a staged byte, more than before because
the hand-off reads two pairs a cycle from every place of the buffer, and
reaches 32,000 cells at 63.0 bytes, half way between 62 and 64. The build at
64 bytes (31,927) lies 73 cells below 32,000 and the one at 62 bytes (31,827)
lies 173 below, so ``STAGE_BYTES`` is set to 64. The latency limit there is
24.5 + 1.5 x 64 = 120.5 cycles. The builds scatter by up to about 150 cells
around the line (98 bytes lies below 96), because each build draws its
cells anew.

Layout revision 3
-----------------

The repairs of layout revision 3 add state to the timer scans, the
configuration handler and the ingress ports, and the functional floor rises
to 62 bytes (Specification, Functional floor), so the depth was chosen again
(run Y1). ``make synth THREADS=4`` ran on three copies of commit 04c20a9,
which holds every RTL repair, each with ``STAGE_BYTES`` changed in
``oam_pkg``. The counts are those of ``build/synth/count.txt``.

.. list-table::
   :header-rows: 1

   * - ``STAGE_BYTES``
     - Logic cells
     - All cells
   * - 60
     - 32,150
     - 33,922
   * - 62
     - 32,338
     - 34,077
   * - 64
     - 32,322
     - 34,151

The builds at 62 and 64 bytes lie within the scatter of about 150 cells
that earlier sweeps showed, and 64 bytes lies 322 cells above 32,000, 16
nearer than 62. 60 bytes lies below the floor. ``STAGE_BYTES`` therefore
stays at 64, and the RTL did not change. Against revision 2 (31,980 logic
cells at 64 bytes in run S10) the repairs add about 340 cells, most of them
in the timer scans' wait and the handler's ``LOOPBACK`` wait.

Layout revision 4
-----------------

The timer scans of layout revision 4 keep four places in the table each
(Interface specification, Timer scan), and the lanes' positions, their
comparisons and the choice of the next entry add about 1,940 logic cells:
``make synth THREADS=8`` on commit 8957d45 gives 34,261 logic cells at 64
bytes, against 32,322 for revision 3. The depth was chosen again (run Y2),
with ``STAGE_BYTES`` changed in a copy of ``oam_pkg``. 60 bytes lies below
the floor.

.. list-table::
   :header-rows: 1

   * - ``STAGE_BYTES``
     - Logic cells
     - All cells
   * - 62
     - 34,172
     - 36,053
   * - 64
     - 34,261
     - 36,162

The floor of 62 bytes now gives the count nearest 32,000, so ``STAGE_BYTES``
is 62 from layout L18 on. No smaller depth is legal, so the chip stays
about 2,170 cells above the estimate of 32,000. The latency limit is 24.5 +
1.5 x 62 = 117.5 cycles, and the functional floor keeps its one cycle of
margin (Specification, Functional floor).

Layout revision 5
-----------------

Revision 5 takes the skip, the jump and the resume entry out of the timer
scans (Interface specification, Timer scan). ``make synth THREADS=8`` on
commit fcb85cd gives 33,543 logic cells at 62 bytes, 629 fewer than
revision 4. The depth was chosen again (run Y3), with ``STAGE_BYTES``
changed in copies of ``oam_pkg`` and ``make synth THREADS=4`` in each.

.. list-table::
   :header-rows: 1

   * - ``STAGE_BYTES``
     - Logic cells
     - All cells
   * - 62
     - 33,543
     - 35,390
   * - 64
     - 33,580
     - 35,422
   * - 66
     - 34,293
     - 36,140

The floor of 62 bytes still gives the count nearest 32,000, so
``STAGE_BYTES`` stays at 62, and the chip stays about 1,540 cells above the
estimate at the smallest legal depth.
