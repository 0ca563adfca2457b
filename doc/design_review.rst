==========================
das_frontend design review
==========================

The architecture was reviewed against the requirements before any design
work, and again after the plan changed. Each case below was worked through
the plan step by step and shows a fault. Every fix is now part of
*das_frontend specification* or *das_frontend interface*, and each row names
the bench run or layout run that covers it, or says that none does yet. R1 to
R8 come from the review of the plan, S1 to S5 from a second review, and T1 to
T11 from a third review of the changed plan. E1 to E5 come from the review of
the release 1.1 change, and E6 lists the other failures that its tests cover.
C1 to C3 come from the review of the release 1.2 change, a new clock tree and
scan order under release 1.1's function, outline and pins. P1 to P5 come from
the review of the release 1.3 change, spare cells in the base layers on a new
layout of release 1.2.1's function. F1 to F3 come from the review of the
release 1.4 change, the ``COINCIDENCE`` register as a metal-only fix on
release 1.3's base layers. G1 to G5 come from the review of the release 1.5
plan, a new layout of release 1.4's function signed off at 125 MHz and at
140 MHz, whose first step folds release 1.4 into the sources and measures a
baseline layout at both periods. H1 to H6 come from the review of release 1.5's
clock-tree change and lead window, made on the release layout after it was
built. H1, H2, H3 and H5 were answered in release 1.6 by a change of the
clock report, and H4 is met on the portrait layout and open on the landscape
one. J1 to J3 come from the review of the release 1.6 plan, a second layout
of release 1.5's synthesized netlist on a portrait outline for another chip
slot, signed off at 125 MHz beside the landscape macro, which does not
change. K1 to K6 come from the review of the release 1.7 change: a frame's
summary that waits for the frame's last beat, and a FIFO write index with no
asynchronous clear, both layouts laid out anew.
Release 1.2.1 changes only the bench and its cases, and rows whose behaviour
a new case tests name it in their last column.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A unit clock gate that follows input valid closes for a one-cycle
       parity bubble, so the band's write-backs land on its reads of the same
       bank. At full load it also closes while the last positions and 33 cells
       under test are in flight, and it never opens for the SRAM clear.
     - high
     - A drain counter per unit, reloaded on every accepted beat with the
       unit's full latency, holds its gate open until the unit is empty. Every
       gate is open during the SRAM clear, and the records gate while a
       summary is pending.
     - bench runs lengths and idle; idle power check on the routed layout,
       2.41% of full load (run r05)
   * - R2
     - A 230 um channel (0.18 mm2) holds about 0.11 mm2 of cells at 62%, but a
       band filter needs about 0.27 mm2, and the overflow can only leave by
       the channel's east opening.
     - high
     - The channel, now about 100 um, holds only the SRAM interface (about
       0.03 mm2). The filter, energy, accumulator and background logic is
       placed in the centre beside its detector.
     - density and congestion at placement and global route, runs r03 to
       r05 (zero overflow from r04 on)
   * - R3
     - Three sandwiches of 2 x 191.34 + 230 um stack to 1,838 um against a
       1,852 um core. Five percent less cell area, or three bands, makes the
       west column taller than the core, with no room for halos.
     - high
     - 100 um channels give a 1,448 um stack with gaps for logic and routing.
       Channel heights follow the outline fixed at RTL freeze, and at two or
       three bands the pairs are split across both columns.
     - floorplan check in CI (macros inside the core, halos clear, run r05)
   * - R4
     - With a DC estimate of -0.5 and x = 32,767 the DC-free sample is 32,768,
       which wraps to -32,768. A false zero crossing is counted and the filter
       is driven to the negative rail.
     - medium
     - The sample is ``sat16(x - (dc >>> 8))``, and the zero-crossing sign is
       taken from the saturated value.
     - bench run saturation
   * - R5
     - A pulse ends in an even cycle and the next pulse's position 0 is offered
       in the following odd cycle. A registered ready learns of the end too
       late to refuse it, so either the rate halves or position 0 enters on the
       wrong parity.
     - medium
     - An input register and a one-beat alignment register. A beat on the
       wrong parity waits one cycle, and ready drops for one cycle only when
       both registers are full.
     - bench run lengths; ``boundaries`` (frames that follow each other with
       no gap and issue without the alignment register)
   * - R6
     - An address beat inside a pulse is dropped, the value beat after the
       pulse is taken as an address, and every later pair writes the wrong
       register until reset.
     - medium
     - The value beat is marked by ``demod_last``. Orphan beats are dropped and
       counted as input errors, and the pair state is cleared.
     - bench run config
   * - R7
     - With ``event_tready`` low and a record in the output slice, a core reset
       that clears the slice withdraws ``event_tvalid`` without a transfer,
       which AXI4-Stream forbids.
     - medium
     - Only ``event_rst_n`` clears the slice. A core reset empties the FIFO
       behind it, and the cut frame has no summary.
     - bench run core_reset, bench run event_reset
   * - R8
     - ``A_DIN`` and ``A_BM`` need 1.05 ns of hold at the slow corner. With the
       SRAM branch only 0.4 ns early, hold slack is about -0.55 ns (slow) and
       -0.2 ns (fast) on up to 1,370 pins.
     - medium
     - ``A_BM`` is tied to constants, the SRAM branch is about 1.0 ns early at
       the slow corner, and delay cells are budgeted under ``A_DIN`` and
       ``A_ADDR`` where that is not enough.
     - SRAM input hold by pin group at both corners, run r05 (worst
       +0.132 ns on A_DIN at the fast corner)
   * - S1
     - The FIFO is empty with both pointers at code 40. A core reset clears the
       write pointer, and the event side catches the new pointer one cycle
       before the reset, reads 16 against 40 as not empty and loads a stale
       word into the slice, which a core reset leaves alone.
     - high
     - Pointers cross through four flops and resets through two, so a side
       always sees the reset first and blocks reads. The FIFO storage has no
       reset, so a read in progress stays valid.
     - bench run core_reset, bench run both_resets
   * - S2
     - The first frame has 512-position pulses and later ones 1,024. Position
       600 keeps the background 0 left by the SRAM clear, and with
       ``BG_SHIFT`` = 8 and E = 200 the update adds nothing, so the temporal
       test passes in every frame.
     - high
     - A loaded bit per position in the broadband word. Until it is set, the
       frame's last pulse loads every band's background with E and raises no
       event.
     - bench run background
   * - S3
     - Fifteen pulses of 1,024 positions and a last pulse of 512 leave 1,500 in
       position 600's accumulator. The next frame ends at 3,100 instead of
       1,600 and passes the temporal test at a scale of 1.5.
     - medium
     - On each frame's first pulse the energy is added to zero, as the
       zero-crossing count already restarts.
     - bench run background
   * - S4
     - A core reset after beat 300 of a pulse. When the SRAM clear ends the
       held beat 301 is taken as position 0, and beats 301 to 1,023 seed the
       DC estimates, filter states and backgrounds of the wrong positions.
     - medium
     - After a core reset, unflagged beats are discarded up to and including
       the first one with ``demod_last``, and the first frame starts with the
       next pulse.
     - bench run core_reset; ``boundaries`` (a discarded pulse of 1,100
       beats, which counts no input error)
   * - S5
     - The laser is off, the FIFO is empty at code 40 and the records gate is
       closed. An event reset clears the read pointer, but the write pointer's
       synchronous clear gets no clock, and after the release 24 old words are
       sent.
     - high
     - The records gate is open while the core side sees the event reset, and
       the event gate while the event side sees the core reset. These cycles
       are counted in the 80 ns minimum reset length.
     - bench run event_reset, bench run both_resets
   * - T1
     - After an idle spell the broadband gate opens an edge too late for the
       first beat of a pulse. The drain counters are reloaded on the accepted
       beat, so a beat that waits in the alignment register can still be in a
       unit when its gate closes.
     - high
     - The counters are reloaded when a beat is issued. The issue register is
       on the ungated clock, so the enable flop leads the first gated stage by
       one edge. Gates stay open 9, 22, 42 and 46 edges after the issue
       (broadband, filter, detector, records), and an assertion checks that
       an issued beat never meets a closed broadband gate.
     - bench runs lengths and sustained (positions 0 and N-1 of every pulse
       compared), RTL assertion
   * - T2
     - A Gray code formed by logic after the pointer register can glitch into
       the first synchronizer stage, and it would change one edge after the
       pointer, which the 80 ns reset length does not allow for.
     - medium
     - Each side's code is a register loaded at the same edge as the pointer,
       from the code of the next pointer, with nothing before the first
       synchronizer stage. Codes are XORed with the code of 16, so every
       reset value is zero.
     - bench run both_resets, bench run core_reset
   * - T3
     - A position absent from a frame's first pulse keeps its accumulator and
       zero-crossing count. Energy left from an earlier frame raises a false
       event, and a count that misses several first pulses passes 1,023 and
       wraps.
     - medium
     - The broadband word keeps the frame tag of the position's last visit,
       and a visit with a different tag restarts both, as the first pulse
       does. The tag wraps after 4,096 frames, which is a stated limit.
     - bench run background (a frame whose first pulse is short)
   * - T4
     - With ``event_tready`` low a summary can stay pending for any time. A
       frame start with a configuration write pending waits for it, so
       ``demod_ready`` stays low without bound.
     - medium
     - The copy waits only for the records drain counter, at most 46 cycles
       after the last issue. No configuration register affects the record
       builder or the FIFO.
     - bench run random (writes under stalls); ``records_drain`` (writes
       right behind a frame's last beat, the next frame at once)
   * - T5
     - By the plan's estimates the centre runs at about 59% density with four
       bands and cannot hold its logic with two.
     - medium
     - Band and control logic may also use the column gaps and the east
       middle.
     - placement density (runs/)
   * - T6
     - Back-to-back pulses shorter than 14 positions read a position's band
       state before the previous pulse's write-back lands.
     - medium
     - None. Pulses shorter than 64 positions are outside the specification.
     - none needed
   * - T7
     - Most of the 37-entry detector line stores fields of cells that only
       the lag window needs, and the lag window already keeps its own
       censored copies.
     - low-medium
     - The line holds 21 entries (p+18 to p-2) and feeds the lag window from
       entry 20. The temporal test is made as a cell enters, and one bit
       replaces the background and loaded bit.
     - bench run lengths (bubbles in the line), bench run sustained;
       ``boundaries`` (an idle cycle 18 cells behind an event cell of every
       band), ``windows`` (windows cut short at both ends)
   * - T8
     - After a core reset alone the words delivered are not defined, and the
       first-cycle rule has ``event_tvalid`` low while the held-word rule
       keeps it high.
     - low
     - The words delivered are an in-order prefix of those written before the
       reset, held words included, then the new frames' words. The
       first-cycle rule applies only to the port of the domain that was
       reset.
     - bench run core_reset
   * - T9
     - "Dropped plus delivered equals raised" fails when the dropped count
       saturates or an event reset empties the FIFO.
     - low
     - The invariant is stated only for frames without saturation and without
       an event reset.
     - bench run stall; ``stall_patterns`` (merged summaries whose dropped
       count saturates at 2,047 and error count at 511)
   * - T10
     - A last pulse longer than 1,024 positions loses its ``demod_last`` beat,
       so the detector gets no end of pulse and its tail never runs.
     - low
     - Position 1023 also ends the pulse in the detector.
     - bench run lengths (a frame whose last pulse has 1,030 positions)
   * - T11
     - The SRAM read budget applied the 5% derate to the difference of the
       branch latencies, not to each branch.
     - low
     - Each branch is derated, which gives 0.85 ns of credit at a 2.0 ns
       register branch and about 1.74 ns of margin, an estimate until the
       routed run.
     - routed setup on the SRAM read paths at the slow corner (runs/)
   * - E1
     - The register's first planned address, 0x06, is the one that the
       released ``config`` and ``random`` cases write to show that an
       unmapped write does nothing. There it would clamp 0x1234 to 1,023 and
       blank every record of frames 2 to 4, so a released case would fail.
     - high
     - ``FIRST_POSITION`` is at 0x07, which no released case writes, and 0x06
       stays unmapped.
     - every released case unchanged on the patched RTL (bench, all twelve
       runs) and on the ECO netlist (gate simulation of the ECO's sign-off);
       ``config_blanking`` writes 0x06 and 0x87 and expects no change
   * - E2
     - Twenty new scan flops cannot join the chains and keep them within one
       flop of each other, and spreading them over all fifteen chains runs
       scan wires from every strip to the centre.
     - high
     - Each new flop joins the chain that passes it, ahead of the nearest core
       flop. The ECO's floorplan check lets the longest chain grow by the
       flops added and no more, and the new scan links get hold repair.
     - ECO floorplan check (chains 1,108 to 1,117), scan shift through every
       chain of the ECO netlist, fast-corner hold on the new scan links in
       run r10
   * - E3
     - A second set of committed views beside release 1.0's makes the
       released configuration compare two LEFs with the one it builds, and
       its rebuilt check fails.
     - high
     - Release 1.1's views are committed in ``views/release_1_1/`` and named
       under ``[[rebuilt]]`` of the ECO's configuration only.
     - both configurations' rebuilt checks in one ``make signoff``
   * - E4
     - The bench has twelve runs, the most that sign-off accepts, so one more
       case for the change fails the design check.
     - medium
     - The change's cases join the ``config`` run and the FIFO case the
       ``stall`` run, each played after the released case of its run.
     - the design and bench checks of both configurations; twelve runs take
       4.0 s together in Verilator
   * - E5
     - A configuration write inside a pulse is dropped and counted as an
       input error, so a test that writes "during the last pulse" and expects
       the new value in the next frame fails.
     - medium
     - The boundary case writes between the last two pulses of frame F and
       again right behind frame F's last beat. A write inside a pulse is a
       case of its own.
     - ``config_blanking`` (frame 2 keeps 41, frame 3 takes 120; a write of
       300 inside a pulse gives two input errors and no change)
   * - E6
     - Other ways the change can go wrong: the copy lands while the previous
       frame's tail is still being decided; a write above 1,023 wraps instead
       of clamping; a blanked position is counted as dropped, or takes a FIFO
       entry, near the FIFO's full limit; blanked cells leave the detector
       windows or stop updating their backgrounds.
     - medium
     - The copy waits for the records drain counter, so the whole frame is
       decided with one value. The value clamps like the other registers.
       The mask is cleared before the write decision, so a blanked position
       never reaches the FIFO or the dropped count. Only the record is
       blanked.
     - ``config_blanking`` (a write right behind the last beat would change
       records among its frame's last 16 positions if it acted early; 0x0400
       clamps to 1,023;
       positions 25 and 92), ``stall_blanking`` (a frame that overflows on
       its unblanked records alone, frames blanked whole at a full FIFO, a
       frame that leaves exactly one entry); ``records_drain`` (writes of the
       scales and ``CENSOR_SHIFT`` behind a last beat, without blanking,
       which a copy waiting only for the filters fails by its records)
   * - C1
     - The committed LEF cannot stay. Its antenna figures on each pin follow
       the gates and routes behind the pin, and the new tree changes them,
       the gate area on ``core_clk`` included, so the rebuilt check fails on
       the old LEF although no pin moved.
     - high
     - The LEF is written from the new database and committed again with the
       other views. The pin order file stays as released, so the rebuilt
       check proves that no pin moved.
     - sign-off's rebuilt check on release 1.2's layout, with the pin order
       file unchanged
   * - C2
     - A sign-off run at commit 0fedb8c or 29fe54f now fails the lock check,
       because the lock follows the current bench, while those commits hold
       release 1.0's bench.
     - medium
     - Only the byte-for-byte rebuild of each release from its own commit is
       claimed. Their sign-off records stay runs r09 and r11, and the README
       says so.
     - none beyond the README's wording. A run at each commit was seen to
       fail the lock on ``tb/das_frontend_tb.sv``. From release 1.2.1 the
       README states the rule for whatever the lock holds.
   * - C3
     - The chip sees changes although no pin moves: the chains' contents and
       lengths, the capacitance of both clock pins, the mean insertion
       delay, the antenna figures and the timing views.
     - medium
     - The mean insertion is bounded (2.40 ns at the slow corner), and so is
       each pair's lead from below (0.80 ns). *das_frontend integration
       notes*, section Release 1.2, lists each change for the chip team.
     - the clock report's insertion and lead figures on release 1.2's
       layout, and the scan shift simulation through every chain
       (``make scan-shift``)
   * - P1
     - The reach rule fails on the planned grid. A channel's capture flops
       span 763 um of its 784, so one group a channel leaves the farthest at
       381 um, and a band 0 filter register in the inner half of a column gap
       (440, 1,350 um) is 355 um from both channel groups and 394 um from the
       centre grid.
     - high
     - Reach of 300 um, a grid of at most 300 um pitch over the centre, two
       groups a channel at a quarter and three quarters of its length, a group
       in each gap's open half, and a last pass that adds a group at any
       register left beyond 270 um.
     - floorplan check ``spare_reach`` on the placed and routed layouts of run
       r19 (worst 261 um on ``core_clk``, 153 um on ``event_clk``, 0 beyond);
       seen to fail with one group moved (414 um, 86 registers beyond)
   * - P2
     - There is no event-domain region at the east pins. The event registers
       stand by the event gate about 1,300 um west of the pins, so groups at
       the pins would be 800 um from every event register.
     - high
     - The event groups are placed from the global placement among the event
       registers, two on the event gate and two on the free-running
       ``event_clk`` branch, and every branch with registers gets two groups.
     - floorplan check ``spare_branches`` and the ``event_clk`` reach on run
       r19; seen to fail with one event gate group removed
   * - P3
     - The clock report counts every delay cell as a hold cell, so 70 spare
       delay cells with release 1.2's 976 would pass the limit of 1,000 with
       hold repair unchanged.
     - medium
     - The clock report lists ``spare_*`` delay cells apart, outside the
       limit.
     - clock report on run r19: 948 hold cells, with the 70 spare delay
       cells listed apart
   * - P4
     - A spare flop on a free-running branch clocks while the block idles,
       about 3.2 uW at 125 MHz and 2.5 uW at 100 MHz, so the plan's idle
       budget of 1% did not hold.
     - medium
     - Idle budget 2% over release 1.2 (2.226 mW at the typical corner), full
       load 1% (111.44 mW), and only 8 spare flops on free-running branches.
     - idle-power check on run r19: 1.917 mW idle and 105.711 mW full load
       at the typical corner. The first layout of run r19 missed the full
       load at 112.752 mW, which fixed clock leaves cured
   * - P5
     - Spare capacity falls below the block's one fix so far. Release 1.1's
       change took 102 logic cells and 20 configuration flops with load muxes
       in two clusters, where one group per 88,000 um2 gives about 3 flops
       and 3 muxes near each cluster.
     - medium
     - Four groups on the configuration branch and two (five in the layout)
       on the records branch, and *das_frontend specification*, section Spare
       cells, states the largest fix the spares support and names release
       1.1's change as one that would not fit.
     - the specification's statement and the floorplan check's per-branch
       item (configuration 4 groups, records 5); release 1.4's fix used one
       configuration group, one grid group by the write decode and one
       record group (run r22)
   * - F1
     - The new address is written by locked cases. The plan put
       ``COINCIDENCE`` at 0x06, which the configuration and blanking cases
       write as an unmapped address, so the register would be 1 in two
       frames of each case and eight single-band records of their expected
       streams would go missing.
     - high
     - ``COINCIDENCE`` at 0x08, which no released case writes; 0x06 stays
       unmapped.
     - every released case unchanged on the patched copy (bench runs of
       release 1.4's sign-off, run r22), and case ``coincidence`` of the
       config run, which writes 0x06 and 0x08 in one gap (frame 4)
   * - F2
     - The paired proof cannot match the new registers. It pairs registers
       by name, and the fix's two registers are spare flops named
       ``spare_cfg0_dff_*`` in the layout and ``u_control`` registers in the
       patched netlist, so the proof would end undecided as in run r20.
     - high
     - The proof's input copy keeps the used spares and renames the two
       spare flops to their reference registers from the committed spare
       table; the unused spares are left out as in release 1.3. The layout
       keeps the spare names.
     - ``make fix-equivalence-final`` on the fixed layout (run r22); a table
       that maps the shadow flop onto the active register leaves the proof
       undecided (run r21)
   * - F3
     - The documents would still describe release 1.3. With the register
       table in the patch alone, the specification and interface would say
       that 0x08 is unmapped, that ``FIRST_POSITION`` is the only register
       the record builder reads, and that every position with an event gives
       a record or a drop.
     - high
     - Both documents are edited in place with the register marked new in
       release 1.4, and say that release 1.3 has no such register.
     - the cases ``coincidence`` and ``coincidence_stall``, written from the
       interface document apart from the RTL change; each fails on release
       1.3's RTL, on a three-band threshold and on a one-band position
       counted as dropped (run r21)
   * - G1
     - The fold fails the lock check, and a verbatim relock breaks two runs.
       The lock held release 1.2.1's main bench, so a folded ``tb/`` fails
       the lock check on its first landing. Release 1.4's bench, locked as
       it stands, reads ``coincidence`` and ``coincidence_stall`` from the
       fix's build folder, which leaves main with the fix, so the config and
       stall runs fail with "added case coincidence has no stimulus or
       expected words".
     - high
     - Two steps. The fold comes first, with every case read from
       ``tests/cases``, while the lock holds release 1.4's four case files and
       not the main bench. The folded bench and its cases, the 1,400-cycle
       case among them, are locked before the speed work.
     - ``signoff lock`` and sign-off's lock check in CI on the fold, and the
       twelve bench runs reading every case from ``tests/cases`` (run r24).
       The folded bench and its cases, ``sustained_1400`` among them, are in
       the lock, and sign-off's lock check passed in both configurations of
       release 1.5 (runs r26 and r27).
   * - G2
     - Added stages break the locked benches and the interface. One more
       detector stage makes the records drain 47 edges, so the first
       position after a configuration write issues one edge late and both
       benches fail; a broadband turnaround of 7 leaves one edge of margin
       in its drain of 9, against the specification's two.
     - high
     - No change may move a stage count, a drain count or any cycle that the
       interface fixes. Paths are closed by retiming within the existing
       stages. A stage that proves necessary is an interface change, made
       first in the documents and the bench and locked again.
     - the locked main and internal benches at both periods on every RTL
       change for speed. Release 1.5 made no RTL change, and both
       configurations ran the locked benches at their own period (runs r26
       and r27). The 140 MHz trial proposed no added stage (run r25).
   * - G3
     - The SRAM lead conflicts with the clock targets. Capture flops 0.35 to
       0.45 ns later give a register skew of about 0.45 to 0.55 ns against
       sign-off's 0.30 ns, and the 125 MHz lead window of 0.80 to 1.15 ns
       fails a 1.45 ns lead on the shared layout.
     - high
     - The split is budgeted. The capture flops may be about 0.1 ns later,
       within the 0.30 ns skew. The macro branches arrive about 0.2 to 0.3 ns
       earlier than untrimmed today, the trim aims at the new lead, and one
       lead window, derived for 7.142 ns at both corners, holds for both
       grades.
     - sign-off's skew and arrival figures in both configurations and the
       clock report's leads at both corners, skew and insertion on the
       release 1.5 layout (runs r26 and r27). The baseline's leads, untrimmed
       and trimmed, are in run r25.
   * - G4
     - The power budgets were scaled wrongly. Scaling the full-load budget by
       140/125 to 124.8 mW would pass a layout that holds every unit gate
       open through the whole pulse, because at 1,400-cycle pacing only the
       free-running branches scale with the clock. Sign-off's own workload,
       the locked sustained case at 1,250 cycles, runs at 112 kHz at
       7.142 ns, so the 125 MHz goal of 133.52 mW does not fit it.
     - medium
     - Full load at 140 MHz at most 111.44 mW plus 12% of the layout's own
       free-running power, 111.44 mW at 125 MHz. The 140 MHz configuration
       runs its bench at 7.142 ns, with its standard-cell goal at 133.52 mW
       scaled by 8/7.142 (149.6 mW).
     - the idle-power check at both grades with the 1,400-cycle case at
       140 MHz, on the baseline (run r25) and on release 1.5's layout with
       the ceiling taken from its own free-running power (runs r26 and r27),
       and sign-off's power goal in each configuration (runs r26 and r27)
   * - G5
     - The func-mode scan budget breaks the 140 MHz configuration. A quarter
       of the core period is 1.786 ns at 7.142 ns, and the configuration
       binds ``scan_*`` in func to at least 2.0 ns, so sign-off's sdc check
       fails on the 32 scan ports.
     - low
     - The func-mode budget of the core scan ports stays a fixed 2.0 ns in
       both grades.
     - sign-off's sdc check in the 140 MHz configuration, with ``--early`` on
       the baseline's placement (CI step early-140), in the timing run on
       the baseline's routed layout (run r25), and in the 140 MHz
       configuration's sign-off of release 1.5 (runs r26 and r27)
   * - H1
     - The lower bound of the lead window is derived for a capture flop but
       judged over the mean of the unit's registers. Band 3's worst read
       (select 0.730 ns, setup 0.379 ns) needs 1.207 ns over its own capture
       flop. The release layout passes because each pair's capture flops
       arrive 0.019 to 0.117 ns after their unit's mean, which the trim does
       not guarantee: with band 3's ordinary taps at 2.37 ns and its channel
       tap at 2.35 ns, a lead of 1.20 to 1.22 ns passes the clock report and
       fails sign-off's setup at 7.142 ns by up to 27 ps. The same fixed
       bound refuses a band 2 lead of 1.15 ns that would meet timing with
       +0.17 ns.
     - medium
     - Release 1.6: the clock report finds each pair's capture flops by
       tracing the timing paths from its ``A_DOUT`` pins and judges the lead
       over the earliest of them, against a bound derived for that flop per
       period and layout (1.32 ns at 7.142 ns, 0.78 ns at 8.0 ns). It also
       judges the pair's slowest read against the read limit that the bound
       assumes (8.15 and 8.46 ns). The lead over the unit's mean is printed
       for comparison only.
     - the changed clock report on run r26's layout at both grades (slow
       leads 1.357 to 1.694 ns, slowest read 8.055 ns) and on run r28's
       portrait (1.387 to 1.520 ns, 8.239 ns); on run r26 a bound of 1.36 ns
       fails band 2 (1.357 ns) and a read limit of 8.03 ns fails bands 0 and
       3
   * - H2
     - The fast-corner window of 0 to 2.00 ns cannot fail on this tree: the
       fast leads can reach at most about 0.8 ns, and a slow lead of 1.20 ns
       already gives about 0.49 ns. Its upper bound rounds 1.97 ns up. The
       fast figure that the lead moves, the macro inputs' hold (+0.274 ns on
       band 4), is not part of it.
     - low
     - Release 1.6: the fast lower bound is the lead at which the macro
       inputs' hold at the fast corner reaches zero (0.339 ns on run r26,
       0.324 ns on run r28, held at 0.34 ns), and the upper bound of 2.03 ns
       is rounded down to 2.00 ns. ``make sram-hold`` and sign-off's hold
       check still judge those inputs.
     - the changed clock report on runs r26 (fast leads 0.544 to 0.703 ns)
       and r28 (0.561 to 0.645 ns); on run r26 a fast lower bound of 0.60 ns
       fails bands 0, 2 and 4; ``make sram-hold`` and sign-off's hold check
       (runs r26 and r28)
   * - H3
     - The upper bound of the slow window took the SRAM inputs' slack from
       the flow's extraction (1.78 ns) where sign-off gives 1.632 ns, so
       3.00 ns leaves 0.04 ns of the intended 0.2 ns for the input logic. A
       lead of 2.9 ns would pass the report with under 0.2 ns of input
       margin. No branch of this flow reaches it: the trim slows any branch
       above 1.75 ns.
     - low
     - Release 1.6: the slow upper bound is taken from sign-off's
       parasitics alone, with 0.20 ns kept for the input logic: 2.90 ns at
       7.142 ns (run r26's broadband ``A_ADDR[5]``) and 2.84 ns at 8.0 ns
       (run r28's broadband ``A_ADDR[0]``, whose slack the flow's extraction
       reads 0.42 ns high).
     - the SRAM inputs' setup on sign-off's parasitics: +1.632 ns at
       7.142 ns on run r26, and at 8.0 ns on run r28 +1.619 ns on the layout
       that the bound was taken from and +1.715 ns on the release layout;
       the changed clock report on runs r26 and r28, where a copy of run
       r28's measurement edited to a lead of 3.167 ns fails the 2.84 ns
       bound
   * - H4
     - Band 2's branch, about 2,800 to 2,812 um from the root, takes three
       trunk stages where band 0, at about 2,782 um, takes two. The extra
       stage costs band 2 about 0.09 ns of lead, which leaves it 0.045 ns
       above the lower bound; a gate copy placed 20 um further west would
       flip band 0 to three stages as well.
     - low
     - Met on the portrait layout of release 1.6, whose branch stages span
       up to 1,450 um, so that every branch takes two (at 1,400 um band 4's
       took three). Still open on the landscape layout, which release 1.6
       does not change (1,390 um stages give 0.166 ns of slew at the next
       input).
     - the portrait's clock tree stage, every branch three cells (run r28);
       none yet on the landscape
   * - H5
     - The lower bound takes 6.76 ns of clock to output, the value at the
       0.05 ns ``A_CLK`` slew of this layout. *SRAM timing* allows up to
       0.35 ns, which gives 6.86 ns, and with the pin buffers gone neither
       the clock report nor a goal reads the ``A_CLK`` slew per pair.
     - low
     - Release 1.6: the clock report reads each pair's ``A_CLK`` slew at
       both corners against the macro's ``max_transition`` (0.5952 ns slow,
       0.38 ns fast) and at the slow corner against the 0.35 ns that *SRAM
       timing* budgets, and its read limit leaves room for that slew.
     - the changed clock report, worst ``A_CLK`` slew 0.048 and 0.025 ns on
       run r26 and 0.047 and 0.024 ns on run r28; on run r26 a limit of
       0.04 ns fails all six pairs; sign-off's clocks check (81.2 ps on run
       r26, 85.4 ps on run r28)
   * - H6
     - Two figures in the specification did not match run r26: fast leads of
       "0.52 to 0.67 ns" (0.513 to 0.663 ns) and "at least 0.25 ns" on every
       register class (the broadband unit has +0.248 ns).
     - low
     - Corrected in the specification.
     - run r26
   * - J1
     - The requirements fix the landscape macro's edges (demodulator west,
       events east, clock, scan and resets south) and a 1.6:1 outline, and
       the floorplan check held every layout to that table and to an
       aspect of 1.6 within 1%. On the portrait die (aspect 0.625) the
       aspect item fails, and the pin-side item fails on all 93 signal
       ports. Editing the table so that the portrait passes would relax the
       landscape's target. The lock, said to stay as it was, gains the
       portrait's limits file.
     - medium
     - The portrait's outline and edges are its own targets, derived in the
       specification. The floorplan check judges each layout against its
       own table, chosen by the layout's name and never read from the
       flow's settings, with the landscape's table unchanged. The lock
       keeps the bench, the cases and both landscape limits files and gains
       the portrait's, whose die-width and die-height goals hold the turn.
     - floorplan check: landscape 0 failed of 30 items, portrait 0 failed
       of 31; the portrait against the landscape's targets fails aspect,
       ``pin_sides`` (93 of 93 ports), ``macro_stack``,
       ``channel_openings`` and ``spare_grid``; sign-off's die goals in the
       portrait configuration (run r28)
   * - J2
     - The outline and stack figures did not follow the plan's own
       equation: (W - 80)(1.6 W - 80) = 5.929e6 um2 gives about
       1,990 x 3,184 um, not 1,988 x 3,192 um, and snapping 1,988 x 3,192 up
       a row gives 6.3504 mm2, above the window of 6.34 to 6.35 mm2. The
       stack was derived from the wrong core height.
     - low
     - The outline is the floorplan stage's solve, snapped to 0.48 um sites
       and 3.78 um rows: die 1,992.48 x 3,182.76 um (6.342 mm2), core
       1,912.80 x 3,099.60 um. Six sandwiches of 482.68 um leave 203.5 um,
       about 40.7 um a gap, and the channels may shrink towards 80 um where
       the interface fits. The floorplan check compares the snapped die
       area with the window.
     - sign-off's goals (6.3416 mm2, 1,992.48 x 3,182.76 um) and the
       floorplan check's ``die_area``, ``die_size``, ``utilization`` and
       ``macro_stack`` items (run r28); the channels stay at 100 um (at
       80 um the placement's share of the die above 100% rose from 0.2% to
       0.9%, run r28)
   * - J3
     - Release 1.3's spare rules at a pitch of at most 300 um give the
       portrait's logic region, about 1,118 x 3,100 um, a grid of 4 x 11
       groups whose farthest point is about 281 um from a group, above the
       270 um that placement allows (the 300 um reach less 30 um). The gaps
       between sandwiches have no room for the landscape's gap groups, so a
       fixed count of 70 groups cannot meet the reach rule.
     - low
     - The reach, per-channel and per-branch rules stay. The portrait's
       grid rows are at most 260 um apart, 4 x 12 = 48 grid groups, with no
       gap groups; with two groups a channel and the 12 branch groups the
       portrait has 72 groups, derived in the specification.
     - floorplan check ``spare_grid``, ``spare_channels``,
       ``spare_branches`` and ``spare_reach``: 72 groups, none added for
       the reach, worst reach 268 um (``core_clk``) and 157 um
       (``event_clk``) on the routed layout (run r28)
   * - K1
     - The first form of the wait told a latched count by a bit that
       ``frame_control`` flipped at each latch. With ``FRAME_PULSES`` 16, a
       frame of 16 pulses of one position each sent right behind a normal
       frame (outside the specification) flips the bit twice before the
       normal frame's detectors finish. The builder waits, absorbs the short
       frame's done flag, and from then on every summary leaves one frame
       late with the next frame's count, until a core reset. The interface
       bounds such input's harm to the frame that holds it.
     - medium
     - The builder compares ``frame_control``'s frame count, registered with
       the error count, with its own frame number, so a late done flag is
       decided at once. Stated in the specification, section Records and
       summaries.
     - ``short_frame`` (``make bench-cases``), run r30
   * - K2
     - The wait has no bound. A last pulse that stops past position 1023
       without its ``demod_last`` beat, for example when the laser is
       switched off mid-pulse, keeps the records gate open and sends no
       summary while the input is idle. Release 1.6 sent the summary and
       closed the gate. The specification said that every unit gate is
       closed with the laser off.
     - low
     - Stated: the summary leaves only after the frame's last beat
       (*das_frontend interface*, section Output stream), and such a pulse
       keeps the records gate open (specification, sections Records and
       summaries and Clock gating).
     - none; the idle-power check's runs end every pulse
   * - K3
     - The interface's "a few FIFO words" after a core reset's assertion is
       no bound, and "read before the event side sees the reset" misses the
       reads at the edge that catches the reset and the edge after it. By
       the derivation under Minimum length the event side blocks reads by
       28 ns after the assertion, which allows three reads at 10 ns.
     - low
     - The bound is stated in *das_frontend interface*, section Resets.
     - ``make fifo-reset-bench``: at most 2 words read after the assertion
       in 1,530 trials, with no metastability modelled (run r30)
   * - K4
     - The specification's new text said that the write pointer and index
       hold their value until the first records edge of the reset. At the
       edge that the assertion meets they can take their next value, the
       cleared one or a mix, and the write code can first load the code of
       the entry just written. Both are harmless only because the reset
       reaches every core flop within one core period and the event side
       blocks reads before that code reaches its last stage, which the text
       did not say.
     - low
     - Reworded with both conditions (specification, section Event FIFO and
       output slice).
     - ``make fifo-reset-bench`` (run r30); the reset tree's recovery and
       removal timing in sign-off
   * - K5
     - The clock-gating section did not count a waiting summary in the
       records gate's closing rule, and the copy rule named only a summary
       already decided. After a wait the summary's FIFO write takes the last
       edge that the gate passes, as after a pending summary.
     - low
     - Corrected in the specification.
     - none
   * - K6
     - None of the twelve runs fails on either fault: the longest last pulse
       in ``lengths`` runs 6 beats past position 1023, and the wait needs
       about 39, and no run asserts the core reset under a FIFO write with
       the reset reaching the write side's flops at different times.
     - medium
     - A generated case of last pulses that end long after position 1023 and
       a bench of the FIFO alone under a skewed core reset, both outside the
       locked twelve runs.
     - ``long_last_pulse`` (``make bench-cases``) and ``make
       fifo-reset-bench``, each seen to fail on the RTL before the mend
       (run r30)

The second review's cases were taken from reading the plan, and all five were
settled in the specification before the RTL was written. The third review's
cases came from reading the changed plan. T1 to T4, T7 and T10 were settled
in the RTL and are stated in the specification, T5 in the floorplan, T8 and T9
by stating the rule exactly in the interface, and T11 by recomputing the SRAM
read budget. T6 needed no change, because such pulses are outside the
specification.

The plan gives a group as 24 cells, but its own list of cells sums to 22
logic cells with 46 tied pins. The layout follows the list, with 6 tie cells,
28 cells a group.
