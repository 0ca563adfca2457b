r19 Release 1.3's layout: spare cells
=====================================

Release 1.3's layout is the main build of commit ca6b888, made by ``make
final views`` at two threads from the synthesized netlist of release 1.2.1
(sha256 ``6cad5cea...``, byte for byte run r14's). Then ``signoff run
--record``, the own checks (``make checks sram-hold view-readback`` and the
floorplan check) and the kit's extra DRC rules in a run of their own were run
on it. The placement stage inserts 70 spare groups after global placement
(*das_frontend specification*, section Spare cells), and every later stage is
the released one apart from the two changes below.

What the main build changed on the way
--------------------------------------

Three layouts led to this one, all from the same flow up to the clock tree.

* The first (the trial's layout, run r18) had its channel groups scattered by
  the legalizer. From then on the spares go onto legal sites and are fixed at
  once (commit d7784f3).
* The second put a tap buffer of band 3's filter branch into band 3's
  channel, which the floorplan check's channel rule caught. A tap whose
  registers' centre falls in a macro column now stands at the column's edge.
  That layout (commit c76fe0f) met every clock target and passed sign-off
  apart from the power goal, and the idle-power check failed::

      FAIL idle-power typical corner 1.97% of full load (limit 15%): idle 2.225 mW, sustained 112.752 mW of standard cells, ceiling 111.440 and 2.226 mW

  The clock network took 44.945 mW at full load against 42.582 mW in release
  1.2. The tree builder had chosen ``sg13g2_buf_8`` for 1,566 leaves and
  ``sg13g2_buf_4`` for 950, against 1,210 and 1,370 in release 1.2, tap by
  tap in either direction (band 0's detector taps went from ``buf_8`` to
  ``buf_4``, most filter taps the other way). The 140 spare flops themselves
  cost about 0.4 mW at the plan's 3 uW a flop.
* With ``-sink_clustering_buffer sg13g2_buf_4`` on the unit branches, from
  the same placement, the full load fell to 106.134 mW, but idle came to
  2.226 mW, over its ceiling by under 1 uW. The free-running trees were
  unchanged, and the 8 spare flops on them cost 18 uW of register power and
  their leaves 25 uW of clock power, 43 uW of the 44 uW that the idle budget
  allows.
* With ``sg13g2_buf_2`` on the free-running leaves as well, full load is
  105.711 mW and idle 1.917 mW. This is the release layout (commit
  ca6b888). Both leaf settings apply only to release 1.3's layout, so
  ``make RELEASE=1.2.1`` still rebuilds release 1.2.1's DEF and netlists
  byte for byte (run r20).

Results
-------

Sign-off gave ``SIGNOFF PASS das_frontend: 30 passed; not applicable: frozen,
levels, faults, record``, with its 18 figures written to ``runs/signoff.csv``.
Every goal passed (8 of 8). The own checks printed::

    PASS idle-power: typical 1.81% (idle 1.917 of 105.711 mW), slow 1.87% (idle 1.594 of 85.077 mW), limit 15% at each corner
    PASS clock-report: slow core_clk registers mean 2.319 skew 0.207, SRAM lead 1.108 (pairs 1.081 to 1.146); fast core_clk registers mean 1.013 skew 0.109, SRAM lead 0.462 (pairs 0.457 to 0.467) ns; 948 hold cells, 10226 um2 (70 spare delay cells apart)
    PASS sram-hold: ... fast A_DIN 0.2003, fast A_ADDR 0.2737, fast A_MEN 0.5771, fast A_WEN 0.4365, fast A_REN 0.6034, fast A_BM untimed
    PASS scan-shift: 16 chains, longest 1119, 1183 shifts, lengths 1119 (x15) 131
    PASS four-state, PASS top-metal2, floorplan check: 0 failed
    PASS spare_reach  ... core_clk worst 261 um, 0 beyond; event_clk worst 154 um, 0 beyond
    view-readback: PASS, 64 figures within 5 ps better or 60 ps worse than the flat block, largest difference 7.1 ps

=========================================  ==================  ==================  ==========================
figure                                     release 1.2 (r14)   release 1.3 (r19)   release 1.3 target
=========================================  ==================  ==================  ==========================
core_clk register skew, slow (report)      0.218 ns            0.207 ns            at most 0.30 ns
core_clk skew, sign-off                    0.228 ns            0.233 ns            at most 0.30 ns
pairs' lead over their unit, slow          1.032 to 1.129 ns   1.081 to 1.146 ns   0.80 to 1.15 ns
SRAM input hold, fast (``A_DIN``)          +0.205 ns           +0.200 ns           met
mean core_clk insertion, slow (report)     2.328 ns            2.319 ns            at most 2.40 ns
mean core_clk arrival, sign-off, slow      2.268 ns            2.263 ns            at most 2.40 ns
hold cells (repair, macro inputs, other)   464, 510, 2         449, 498, 1         at most 1,000 (948)
spare delay cells, apart                   none                70                  counted apart
worst setup, func / shift, slow            +0.626 / +3.706 ns  +0.614 / +3.075 ns  at least +0.40 ns
worst hold, fast / slow                    +0.100 / +0.332 ns  +0.084 / +0.317 ns  met
standard cells, typical, full / idle       110.338 / 2.182 mW  105.711 / 1.917 mW  111.44 / 2.226 mW
clock network, typical, full / idle        42.582 / 1.367 mW   37.992 / 1.093 mW   reported
idle ratio, typical / slow                 1.98% / 2.04%       1.81% / 1.87%       at most 15%
sign-off power, all / standard cells       177.7 / 132.2 mW    173.6 / 128.1 mW    standard cells 133.52 mW
sign-off clock power                       39.2 mW             34.9 mW             reported
cell area (without macros)                 1.911 mm2           1.925 mm2           reported
utilization                                62.6%               62.8%               floorplan window 59 to 65%
spares                                     none                70 groups, 1,960    about 75 groups, reach
                                                               cells               and two a branch
static IR drop                             0.10% (1.18 mV)     0.09% (1.10 mV)     3% per rail
DRC, LVS                                   clean               clean               clean
=========================================  ==================  ==================  ==========================

Sign-off's mutant check caught 30 of 30 and 19 of 20 of the default draw
with both benches, and 28 and 17 with the main bench alone, which binds at a
release, as in release 1.2.1. Gate simulation ran all 24
runs with their added cases on both netlists, equivalence proved 16,788 of
16,788 registers with ``scan_en`` held at 0, and rtl left 1,612 of 53,795
compare points to its random runs. LVS compared the netlist with the spare
cells.

The worst setup path at the slow corner is now a macro read (band 4's even
macro ``A_DOUT[6]`` to ``u_band[4].u_filter.capture_q[6]``, +0.614 ns), and
the worst hold path a scan link from ``scan_in[12]`` into band 3's filter at
the fast corner (+0.084 ns).

Congestion near the groups
--------------------------

Global routing ended without overflow. Its tightest area is at the mouth of
the broadband channel, (418, 965) to (446, 994) um at 120% of what detailed
routing can fill, 190 um from the nearest group and where release 1.2's was
(121%). Around each group's centre, the routed wire inside 100 x 100 um came
to 2.2% more than at the same place in release 1.2 over all 70 groups. Eleven
places gained more than 10%, the most ``gap3`` (+40%, 3,956 to 5,537 um) and
``c4r3`` (+23%), and one lost more than 10%. Metal2, which carries most of
the tie nets, rose by under 15% at any group. The comparison was made by a
scratch script over the two routed DEFs and is not part of the flow.

The kit's extra DRC rules
-------------------------

The extra rules ran on this layout's GDS (sha256 ``1937c7a6...``) in a run of
their own, with ``extra_rules = true`` in an uncommitted copy of the
configuration, at four jobs beside the release run: ``PASS  drc  3 of 3
items passed, 4442 s``, 862 rules and no marker. The release clone's GDS
(run r20) is compared with this one record by record.

What was not run here
---------------------

The release run (r20) repeats ``make signoff`` and ``--release`` from a
fresh clone. The spare cells' capacity was not exercised by a fix.
