r05 Closure on the frozen outline
=================================

The whole flow ran through make in the real build on the frozen RTL
(ebb24c2) and outline (cell area 1.875 mm2), flow of commit e2cb219. Six runs
decided the last changes:

.. list-table::
   :header-rows: 1

   * - run
     - reached
     - setup, slow (ns)
     - hold, fast (ns)
     - overflow
     - router DRC
   * - 1
     - route stopped
     - +0.364 (global route)
     - -0.241 (global route)
     - 5
     - -
   * - 2
     - final
     - +0.108 (sign-off)
     - +0.021 (sign-off)
     - 0
     - 0
   * - 3
     - route stopped
     - -1.019 (global route)
     - -1.033 (global route)
     - 1
     - -
   * - 4
     - final
     - +0.302 (sign-off)
     - +0.076 (sign-off)
     - 0
     - 0
   * - 6
     - final
     - +0.356 (sign-off)
     - +0.061 (sign-off)
     - 0
     - 0

Run 1 had 1.68 ns of core_clk skew at the slow corner. Band 2's gated tree
zigzagged between the centre and its channel, because the script that finds
each pair's channel members matched about 2,500 tie cells named after the
macros (``u_band[1].u_filter.u_sram_odd.u_macro_16905``) and drew a macro box
around each. The route-stage hold repair then added 809 buffers and left five
overflowed edges. The match now counts only blocks, which took skew to
0.377 ns (run 3).

Run 2 raised the tree's hold margin to 0.15 ns, the measured gap between the
placement estimate and global routing, and reroutes globally from scratch
after any repair. It routed, but sign-off failed clock-pin slew in band 2 (the
same tree), a 2.608 ns slew on ``write_dc_q[9]``, and ``core_rst_n`` without a
port buffer, because setup repair had hung a buffer on the port net. Port
nets are now fixed against repair.

Run 3 pushed the tie buffers out of the channels, and hold at global route
fell to -1.03 ns. Run 4 lets every cell that drives a macro pin join that
pair's channel. Runs 5 and 6 add slew margin to the repairs, stop a scan chain
from ending on the core reset synchroniser, and put every buffer that alone
drives a macro data or address pin under that pin at buf_2 or larger
(run 5 had left a buf_1 with 0.892 ns of slew on ``A_DIN[61]`` of band 2).

Run 6 is the layout that the whole sign-off run read. Its own checks:

=====================  ========================================================
check                  result on run 6
=====================  ========================================================
floorplan check        every item passes, utilization 62.9% (1.930 mm2 of cells)
scan shift             16 chains, 1,108 or 1,109 flops and 123 on the event chain
idle power             2.41% of full load (2.843 mW against 117.8 mW), typical
TopMetal2              nothing drawn, in the DEF and the GDS
clock trees            core_clk registers 2.178 ns mean, 0.632 ns skew (slow);
                       SRAM pins lead by 0.834 ns (slow) and 0.366 ns (fast)
=====================  ========================================================

The SRAM clock lead is below the planned 1.0 ns at the slow corner and
0.45 ns at the fast one, and the read and hold paths still pass, with hold
delay cells under the macro inputs where the early clock was not enough.

Sign-off
--------

The whole sign-off run on run 6 (``signoff run signoff/das_frontend.toml``,
both modes, both corners, every group) ended::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    figures: ... setup_slack_ns=0.35588 hold_slack_ns=0.060665 power_mw=184.61 ...
    SIGNOFF PASS das_frontend: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC ran the kit's main, back-end and well rules. The extra rules were left
out, as the configuration states, because they run on one core for over an
hour on this die; they have not been run on this layout.

The mutant run met both bars and left seven survivors. None has a better test
yet, which is open work:

* 8, the event-side copy of the core reset stuck inactive: it only keeps the
  output slice's clock gate from opening during a core reset, and the slice
  keeps its word either way, so no port shows it.
* 12, the core reset synchroniser's first stage stuck at 1: the release comes
  one cycle early, and the bench does not pin the cycle of the release.
* 16, band 4 reading its even macro on odd positions too: a read that no
  output uses.
* 91 and 92, the detector drain counter stuck: the detector gate stays open
  longer, which only the idle power check could show, and the bench cannot.
* 95, band 2's background output loading on invalid cycles: the detector never
  reads it then.
* 96, band 3's leading running sum advancing on a bubble of the last pulse:
  this one changes the arithmetic, and needs a band 3 event whose leading
  window spans a bubble in the last pulse. The lengths case has bubbles, but
  none that turns a band 3 decision.
