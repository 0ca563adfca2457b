r02 First placement at five bands
=================================

The floorplan put bands 0 and 1 with the broadband pair in the west column and
bands 2, 4 and 3 in the east, as the plan gives for five bands. Placement with
scan flops, the 16 chains and the clock gates reached 60.2% utilization
(1.790 mm2 of cells, 1.801 mm2 of macros), with core_clk at -0.451 ns (TNS
-1.032 ns over 5 endpoints) and event_clk at +1.853 ns.

The worst paths::

    u_broadband.band_pos[8]   -> u_band[3].u_filter.u_sram_even/A_ADDR   -0.451
    u_broadband.band_pos[8]   -> u_band[3].u_filter.u_sram_odd/A_ADDR    -0.309
    u_control.coefficients[255] -> u_band[3].u_filter.b0w_high_q[22]     -0.136

The broadband unit sent the sample bus to every band's macro address and
enables in the same cycle, across about 3 mm from the west column to band 3 in
the east. The coefficient registers in the control unit fed the first product
cut of each filter directly. An earlier placement of the same netlist peaked at
-0.992 ns on ``band_valid`` to a band 3 macro enable, so the path was long, not
unlucky.

Fix (commit ebb24c2): the bus keeps one register stage in the broadband unit
and gains one at each band filter's input, beside the macros, so the read keeps
its parity and the latency from issue is unchanged. Each filter keeps local
copies of its coefficients and ``BG_SHIFT``. The result is r03.

Global routing at this stage left 3.2% of the die above 100% of its tracks,
tightest (163%) at the top of the band 4 logic region.
