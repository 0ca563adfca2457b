r01 Trial synthesis and the band count
======================================

The first synthesis of the full RTL ran at the planned four bands, with
registers kept as written and no clock-gate inference. It gave 73,623 cells,
13,486 registers and 1.220 mm2 of standard cells, against the plan's estimate
of 105,000 cells and 1.9 mm2.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - ``u_band[b].u_filter``
     - 9,150 to 9,290
     - 1,428 to 1,528
   * - ``u_band[b].u_detector``
     - 5,050 to 6,400
     - 1,004 to 1,427
   * - ``u_fifo``
     - 7,154
     - 1,690
   * - ``u_control``
     - 5,420
     - 820
   * - ``u_broadband``
     - 1,102
     - 422
   * - other units
     - 1,520
     - 316

Each band is about 14,300 cells, a fifth of the design as planned, but the
filter came out smaller than its 15,000-cell estimate. Five bands come nearest
105,000, so ``BANDS`` was set to 5 (commit 0ae2b2a). The synthesis of that RTL,
with the band bus register of r03, counts 89,754 cells, 16,756 registers and
1.498 mm2. The design is therefore about 15,000 cells below the planned size at
the largest accepted band count. Nothing was added to close the gap.

The ideal-clock slack of -1.28 ns ran from a coefficient register in
``u_control`` into the first product cut of a band filter. Synthesis counts
wires by fanout here, so the figure was judged at placement (r02, r03).
