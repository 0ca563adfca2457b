==========================
das_frontend design review
==========================

The architecture was reviewed against the requirements before any design
work. Each case below was worked through the plan step by step and shows a
fault. Every fix is now part of *das_frontend specification* or
*das_frontend interface*, and each row names the bench run or layout run that
covers it. R1 to R8 come from the review of the plan, and S1 to S5 from a
second review.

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
     - bench run lengths, bench run idle, idle power run
   * - R2
     - A 230 um channel (0.18 mm2) holds about 0.11 mm2 of cells at 62%, but a
       band filter needs about 0.27 mm2, and the overflow can only leave by
       the channel's east opening.
     - high
     - The channel, now about 100 um, holds only the SRAM interface (about
       0.03 mm2). The filter, energy, accumulator and background logic is
       placed in the centre beside its detector.
     - placement density and congestion at global route (runs/)
   * - R3
     - Three sandwiches of 2 x 191.34 + 230 um stack to 1,838 um against a
       1,852 um core. Five percent less cell area, or three bands, makes the
       west column taller than the core, with no room for halos.
     - high
     - 100 um channels give a 1,448 um stack with gaps for logic and routing.
       Channel heights follow the outline fixed at RTL freeze, and at two or
       three bands the pairs are split across both columns.
     - floorplan check in CI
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
     - bench run lengths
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
     - routed hold by SRAM pin group at both corners (runs/)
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
     - bench run core_reset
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

The second review's cases were taken from reading the plan, and all five were
settled in the specification before the RTL was written.
