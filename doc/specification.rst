==========================
das_frontend specification
==========================

The block is the front end of the distributed acoustic sensing event
classifier. It sits between the phase demodulator and the event processor and
takes the demodulator's strain-rate stream, one fiber position per core clock
cycle. For every position it removes the DC level, counts zero crossings and
runs ``BANDS`` bandpass filters whose energies are summed over a frame of
pulses. On the last pulse of each frame a detector tests every position of
every band against its own background and against its neighbours, and the
block sends one 32-bit record for each position that raised an event, followed
by a summary word for the frame.

Per-position state lives in single-port SRAMs and is read, updated and written
back once per pulse. The block is one flat level in IHP SG13G2, closed at
125 MHz. ``BANDS`` was planned at 4 and may be set from 2 to 5 after the first
synthesis. The first synthesis gave 73,623 cells at four bands, so ``BANDS``
is 5, with twelve 512x64 macros, which comes nearest the plan's 105,000 cells.
The first synthesis at five bands counted 89,754 cells (run r01 of the run
records), and that is the corrected planned size of the block, about 90,000
cells. The size limit is set at 120,000 cells, and the size check's bar of 1.5
times the setting (180,000) is twice the planned size.

The RTL is frozen at commit ebb24c2. The outline is fixed from the routed
standard-cell area at the freeze, 1.875 mm2 (run r04), with the 1.801 mm2 of
macros at 62% utilization and 1.6:1: a core of 5.929 mm2 and a die of
3,192.00 x 1,988.28 um once snapped to the rows and sites.

What is seen at the ports, the stream and configuration protocols, and the
outcome wherever requests meet are specified in *das_frontend interface*.

Data flow
=========

Beats enter through an input register and a one-beat alignment register in
``demod_input``. Configuration beats are decoded there and go to the shadow
registers in ``frame_control``. Position beats are issued into the pipeline,
one per cycle at most, under the parity rule below.

The pipeline has no backpressure behind the alignment register. Every stage
carries a valid bit, gaps in the input flow through as bubbles, and an invalid
stage never writes a macro.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - unit
     - module
     - function
   * - input
     - ``demod_input``
     - stream registers, parity rule, configuration decode, input errors
   * - control
     - ``frame_control``
     - pulse and frame counters, shadow and active registers, clock-gate
       enables and drain counters, SRAM clear after reset
   * - broadband
     - ``broadband_unit``
     - DC removal and zero-crossing count, one macro pair
   * - band filter
     - ``band_filter``
     - IIR bandpass, energy, accumulator and background, one macro pair per
       band
   * - band detector
     - ``band_detector``, ``running_sum``
     - temporal and spatial tests, two windows per band
   * - records
     - ``record_builder``
     - band mask, record and summary words, drop count
   * - event FIFO
     - ``event_fifo``
     - 48 x 33 asynchronous FIFO, write side in the core domain
   * - output
     - ``event_output``
     - two-entry AXI4-Stream register slice in the event domain

Macros, clock gates and synchronizers are instantiated only through the
wrappers ``sram_512x64``, ``clock_gate``, ``sync_bit`` and ``reset_sync``.


Parity rule
-----------

Position p is stored in bank p[0] at address p[9:1]. A free-running phase flop
toggles every core cycle, and position p is issued only in a cycle whose phase
equals p[0]. Every bus into a unit that reads a macro carries position p only
in cycles of that parity. A position that reaches the head of the input side
on the wrong parity waits one cycle in the alignment register, and the rest of
its run follows at the same offset.

Because each macro is read only on its own parity and written back an odd
number of cycles later, a read and a write-back can never meet on one macro.
The proof and the turnarounds are given under `Pipeline and turnaround`_.


Pulses and frames
-----------------

A pulse is a run of unflagged beats ended by ``demod_last``. Positions count
from 0, and beats at position 1024 and above are dropped. A frame is
``FRAME_PULSES`` pulses, numbered 0 to ``FRAME_PULSES`` - 1, using the value
that was made active when the frame started. Pulse 0 is the frame's first
pulse and pulse ``FRAME_PULSES`` - 1 its last. Since ``FRAME_PULSES`` is at
least 16, no pulse is both.

``frame_control`` keeps a 12-bit frame number, the count of frames since the
core reset, starting at 0 and wrapping at 4096. The broadband unit stores it
with each position as the frame tag of the position's last visit.


Broadband unit
==============

The broadband unit keeps for each position a 24-bit signed DC estimate ``dc``
(16 integer and 8 fraction bits), the last sign, a 10-bit zero-crossing count
``zc``, a loaded bit and a 12-bit frame tag ``tag``. For an input sample ``x``
(16-bit two's complement) it computes, with ``>>>`` an arithmetic shift that
rounds towards minus infinity:

.. code-block:: text

   s     = sat16(x - (dc >>> 8))                    17-bit difference, old dc
   dc'   = dc + (((x << 8) - dc) >>> DC_SHIFT)      25-bit difference, fits 24 bits
   sign  = s[15]                                    zero counts as positive
   restart = (pulse is the frame's first) | (tag != frame number)
   zc'   = 0 if restart, else zc + (sign != last_sign)
   last_sign' = sign
   loaded'    = loaded | (pulse is the frame's last)
   tag'  = frame number

``sat16`` clamps to the range -32,768 to 32,767. The fraction of the estimate
is truncated before the subtraction, and the difference saturates, so a sample
at either rail cannot wrap to the other sign.

A position's first visit in a frame restarts its counts. That is the visit in
the frame's first pulse, or, for a position missing from that pulse, the first
visit whose stored tag differs from the current frame number. The count
therefore never exceeds ``FRAME_PULSES`` - 1. The tag wraps at 4096, so a
position that is absent for a multiple of 4,096 frames and then missing from
the first pulse finds its own tag and is not restarted. This is a known limit.

The sample ``s``, the restart flag, the new count ``zc'`` and the old loaded
bit go to every band through two register stages, the same for every band, so
all bands stay aligned by position. The count that a record carries is
therefore the one after the last pulse's update.


Band filter
===========

Each band is a second-order IIR bandpass in direct form II with signed Q2.14
coefficients ``b0``, ``b1``, ``b2``, ``a1``, ``a2`` and 16-bit signed state
``w1``, ``w2``. All products are exact. Each band also keeps a 16-bit unsigned
energy accumulator ``acc`` and a 16-bit unsigned background ``bg`` per
position.

.. code-block:: text

   w   = sat16(((x << 14) - a1*w1 - a2*w2 + 2^13) >>> 14)   33-bit sum
   y   = sat16((b0*w + b1*w1 + b2*w2 + 2^13) >>> 14)         33-bit sum, new w
   e   = (y*y) >> 14                                         17 bits, 0 to 65,536
   sum = (0 if restart, else acc) + e                        17 bits
   acc_new = min(sum, 65535)
   w2' = w1,  w1' = w

Adding 2^13 before the shift rounds half up. Every product is at most 2^30 in
magnitude, so both 33-bit sums are exact.

On any pulse but the last, ``acc' = acc_new`` and ``bg`` is unchanged. On the
frame's last pulse the final energy is ``E = acc_new`` and:

.. code-block:: text

   bg'  = loaded ? bg + ((E - bg) >>> BG_SHIFT) : E        17-bit difference
   acc' = 0

The update never leaves the range 0 to 65,535, so it needs no saturation.
The detector receives ``E``, the old ``bg`` and the old loaded bit. A position
whose loaded bit is still 0 therefore loads its background with its first
final energy and raises no event, whether it was missing from the first frame
after reset or not.

The accumulator restarts with the zero-crossing count, at the position's first
visit in each frame, so energy left by a short last pulse or an absence does
not reach a later frame's test, apart from the tag limit above.

The filter's outputs to the detector (position, ``E``, ``bg``, loaded bit,
count and end flag) are registered and load only with a valid cell of the
frame's last pulse. Between valid cells they hold the last valid cell's
values, through bubbles, the tail, the other pulses and the SRAM clear after
a core reset, which leaves them at zero.


Detector
========

The detector of each band runs only on the frame's last pulse. It sees the
final energies one position per cycle, in position order, with bubbles where
the input had gaps. Let the last pulse's cells be c_0 to c_(N-1), where N is
the pulse length with positions of 1024 and above excluded.

Windows and censoring
---------------------

Both windows use one running-sum process, which defines S[k] for every cell k:

.. code-block:: text

   sum = 0, line = empty                 values that entered, oldest first
   for k in 0 .. N-1:
       v = E_k
       if line holds 16 values:
           mean = sum >> 4
           in   = mean if v > (mean << CENSOR_SHIFT) else v
           sum  = sum - oldest(line) + in
       else:
           in   = v
           sum  = sum + in
       append in to line
       S[k] = sum                        window k-15 .. k, complete when k >= 15

The sum is 20 bits (16 x 65,535 < 2^20). A cell is censored against the mean of
the 16 values that entered before it, and only once the window is full. A
censored cell enters both the sum and the line as that mean, so it also leaves
the window as the mean 16 cells later.

For the cell under test p, the leading window is cells p+3 to p+18 and the
lagging window p-18 to p-3, beyond two guard cells on each side.

* ``lead = S[p+18]``, complete when p+18 <= N-1.
* ``lag = S[p-3]``, complete when p >= 18.
* ``ref = (lead + lag) >> 5`` when both are complete, ``lead >> 4`` or
  ``lag >> 4`` when only one is. With neither complete the spatial test fails.
  A pulse of 37 or more positions always has one complete window for every
  cell.

Tests
-----

.. code-block:: text

   temporal = 16*E_p > TEMPORAL_SCALE * bg_p        24-bit unsigned compare
   spatial  = 16*E_p > SPATIAL_SCALE * ref          24-bit unsigned compare
   event_b(p) = loaded_p & temporal & spatial

Both scales are unsigned Q4.4, which is why ``E_p`` is multiplied by 16.

Hardware
--------

The raw line holds 21 entries, the newest cell (p+18) in entry 0, the cell
under test in entry 18 and cell p-2 in entry 20. Only energies are kept past
entry 18. The temporal test needs nothing but the cell itself, so it is made
as the cell enters, and one bit travels down the line in place of the
background and the loaded bit. The position and count travel with it to
entry 18.

The lead ``running_sum`` is fed with the cell entering the line (p+18), and
the lag ``running_sum`` with the cell leaving entry 20 (p-3). Each keeps its
own 16-entry line of the values that entered its sum, so the lag process
repeats the lead process 21 cells later and no older raw cell is needed. The
line advances only on valid cells.

The pulse ends at the cell with ``demod_last`` or at position 1023, whichever
comes first. The detector then shifts 18 empty cells to decide the last cells
under test, during which the lead window is incomplete. Because position 1023
ends the pulse, the tail also runs when the ``demod_last`` beat lies past it
and is dropped. The tail overlaps the next frame's first pulse in the
filters.

Each recurrence is one cycle. ``sum - out + in`` and ``sum - out + mean`` are
computed in parallel with the compare, and the compare selects the result, so
the select does not sit in front of the adder. The budget is given under
`Running-sum recurrence`_.


Records and summaries
=====================

``record_builder`` merges the band decisions of each position into a band mask
(bit b for band b, bits at and above ``BANDS`` zero). Every position of the
last pulse with a nonzero mask gives one record, in position order. The
frame's summary follows its last decision, also for a frame with no record,
once the frame's last beat has been counted.

The detectors finish a frame 18 cells after position 1023 at the latest, but a
last pulse may run on past that position with beats that are dropped and
counted as input errors, and its ``demod_last`` beat may come long after the
tail. ``frame_control`` latches the frame's error count when the last beat
leaves the input register, at the same edge at which its frame count
(``frame_tag``) steps. The record builder registers both in its input stage.
When the detectors finish a frame whose number still equals that count, the
frame's errors are not yet latched: the builder holds the decision
(``summary_wait``) and keeps the records gate open until the count has passed
the frame. No record can arrive meanwhile, since the next frame's first pulse
starts only after the last beat. In normal operation the count is latched
long before the tail ends, and the summary leaves at the same cycle as
without the wait. A last pulse that stops past position 1023 without its
``demod_last`` beat holds its summary, and the records gate, until that beat
or a core reset.

Whole frame numbers are compared, not a bit that flips with each frame, so
that out-of-range input cannot put the summaries out of step. A frame of
pulses shorter than 64 positions can end before the previous frame's
detectors finish, and with one bit the two ends would cancel. With the count,
the late frame is decided at once and the next one follows, and the previous
frame's summary reports the short frame's errors, as without the wait.

From release 1.1 the mask of a position below ``FIRST_POSITION`` is cleared
before the write decision, so the lead-in cable between the interrogator and
the perimeter raises no record. Such a position gives no record in any band and
is not a dropped record. Its DC estimate, zero-crossing count, filter state,
energy and background are updated as before, and it still enters the leading
and lagging windows of other cells. The compare is made on the detector's
position in the record builder's input stage, against the active register, so
the record timing is that of release 1.0. With ``FIRST_POSITION`` at 0 the
block behaves exactly as release 1.0.

From release 1.4 ``COINCIDENCE`` (section `Configuration registers`_) selects
records of coincident bands. Perimeter sites raise many single-band alarms from
narrowband sources, such as machinery hum or a fence post ringing at one
resonance, while an intrusion usually raises several bands at once. With
``COINCIDENCE`` at 1 a position gives a record only if at least two bits of its
band mask are set; a position with one band gives no record and is not a
dropped record. The test is made on the record builder's registered band mask,
where the record decision is made (the write decision's ``record_due``), so the
record timing is that of release 1.3, and the blanking below
``FIRST_POSITION`` applies first. Filter state, energy, backgrounds, windows,
zero-crossing counts, input errors and the summary word are unchanged. With
``COINCIDENCE`` at 0 the block behaves exactly as release 1.3, which has no
such register.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - word
     - fields
     - ``event_tlast``
   * - record
     - position [31:22], band mask [21:17], zero-crossing count [16:7], low
       seven bits of the frame number [6:0]
     - 0
   * - summary
     - frame number [31:20], dropped records [19:9] (saturates at 2,047),
       input errors [8:0] (saturates at 511)
     - 1

A record needs two free FIFO entries and a summary one, so an entry always
stays for the summary. Records that find the FIFO too full are dropped and
counted, and a summary that finds it full waits and may merge with the next.
These rules are given in *das_frontend interface*, section Full FIFO, and the
attribution of input errors to frames in its section Input errors.


Event FIFO and output slice
===========================

The FIFO holds 48 words of 33 bits (data and ``tlast``) in core-domain flops
with no reset on the storage. Each side keeps a 7-bit binary pointer that
counts from 16 to 111 and wraps to 16. Entry ``(ptr - 16) mod 48`` holds the
word, and the fill is ``(write - read) mod 96``.

The write pointer and the write index have no asynchronous clear. At a core
reset's assertion the record builder's write and data flops clear at their own
times, and an index that cleared bit by bit under a write still high would
select entries, such as every bit subset of the index, that the event side may
still read and send. The FIFO's synchronizer of the event reset is cleared
with the core reset, so the write side counts as blocked at once, and the
records gate opens with the reset.

At the edge that the assertion meets, the storage is written only at the
index held before that edge, while the pointer and index themselves may take
their next value, the cleared one or a mix. The reset reaches every core flop
within one core period (sign-off's recovery and removal checks), so the
record builder's write is low at the next edge, at which the pointer and
index are cleared. The write code keeps its asynchronous clear, but at that
edge it may first load the code of the entry just written. The event side
blocks reads within 28 ns of the assertion (`Minimum length`_), while a code
loaded at the assertion reaches its last stage no earlier than three event
edges later, so that entry is never read.

A pointer is sent to the other side as its reflected Gray code
(``b ^ (b >> 1)``) XORed with the code of 16. Codes 111 and 16 differ in one
bit, so the code stays single-bit at the wrap, and a cleared pointer has code
zero, so every code and synchronizer flop resets to zero. Each side's
code is a register, loaded at the same edge as the binary pointer from the
code of the next pointer (``write_code <= pointer_code(write_pointer_next)``),
with nothing between it and the first synchronizer stage. The code therefore
cannot glitch and changes at the same edge as the pointer. The minimum reset
length under `Resets`_ rests on this.

Each pointer crosses through four flops in the receiving domain (a two-flop
synchronizer and two more), while each domain's reset crosses into the FIFO's
other side through a two-flop synchronizer only. A side therefore always sees
the other side's reset at least one cycle before the pointer that the reset
cleared. The write side, with its pointer stages and its synchronizer of the
event reset, runs on the records gate. The read pointer, its pointer stages
and its synchronizer of the core reset run on the free-running event clock,
and only the output slice sits behind the event gate.

The event side selects the word at its read pointer from the core-domain flops
and takes it as qualified data, since the synchronized write pointer shows
that the entry was written at least four event cycles earlier. ``event_output``
is a two-entry register slice, so ``event_tready`` drives only its own few
flops within its budget.


Memories
========

Every macro is ``RM_IHPSG13_1P_512x64_c2_bm_bist`` behind ``sram_512x64``.
``A_BM`` is tied to a constant write mask given as a parameter, ``A_DLY`` is
tied to 1 and the BIST inputs are tied to 0. A read drives ``A_MEN``,
``A_REN`` high and ``A_WEN`` low, and a write ``A_MEN``, ``A_WEN`` high and
``A_REN`` low.

Each band has one pair of macros (even and odd positions) and the broadband
unit one more pair, so four bands use ten macros and five bands twelve. The
instances are ``u_band[b].u_filter.u_sram_even`` and ``u_sram_odd`` for band
b, and ``u_broadband.u_sram_even`` and ``u_sram_odd``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - word
     - bits
     - field
   * - band
     - [15:0]
     - ``w1``, signed
   * -
     - [31:16]
     - ``w2``, signed
   * -
     - [47:32]
     - ``acc``, unsigned
   * -
     - [63:48]
     - ``bg``, unsigned
   * - broadband
     - [23:0]
     - ``dc``, signed, 16 integer and 8 fraction bits
   * -
     - [24]
     - last sign
   * -
     - [34:25]
     - ``zc``
   * -
     - [35]
     - loaded
   * -
     - [47:36]
     - frame tag of the last visit
   * -
     - [63:48]
     - never written

Band words are always written whole. The broadband mask is
``0x0000_FFFF_FFFF_FFFF``.

A macro is read (``A_REN`` high) only in cycles whose phase equals its bank,
so the even macro of a pair is never enabled for a read of an odd position,
whether or not a write-back falls in that cycle. This holds for the broadband
pair and for every band pair.

After ``core_rst_n`` is released, ``frame_control`` writes zero to every
address of every macro, both banks at once, which takes 512 cycles. All core
clock gates are open and ``demod_ready`` is low while it runs.


Pipeline and turnaround
=======================

A band macro is read in cycle t and written in cycle t+13. The broadband
macros are written in cycle t+5. The band sees each position an even number of
cycles after its broadband read, so the band read keeps the position's parity.

.. list-table:: Band pipeline (twelve register stages)
   :header-rows: 1
   :widths: 18 82

   * - cycle
     - stage
   * - t
     - read (address and enables from the channel)
   * - t+1
     - read capture under the macro pins
   * - t+2
     - gather and transfer to the centre
   * - t+3
     - the a-products and ``b1*w1``, ``b2*w2``, all on the old state
   * - t+4
     - new state ``w``, sum of the b1 and b2 terms
   * - t+5
     - ``b0*w``
   * - t+6
     - ``y``
   * - t+7 to t+8
     - ``y*y``
   * - t+9
     - accumulate
   * - t+10
     - background
   * - t+11
     - transfer back to the channel
   * - t+12
     - write-data register
   * - t+13
     - write

``b1*w1`` and ``b2*w2`` depend only on the old state, so they are formed in
the same stage as the a-products, and the stage after ``w`` forms only
``b0*w``. Each product is formed as two partial products, split by the bytes
of one factor, and they are added in the next stage.

The broadband unit has four register stages (capture, DC removal, update and
count, write data) before its write in t+5.

Each macro reads and writes on opposite parities. Bank k is read only in
cycles whose phase is k. A write-back to bank k belongs to a read in some
cycle t0 of phase k and lands in t0+13 (or t0+5), whose phase is not k,
because both turnarounds are odd. A read and a write-back therefore never fall
in the same cycle on the same macro, whatever the pulse lengths and gaps. The
SRAM clear writes both banks in every cycle, but it runs before any beat is
accepted. Since every unit's clock gate stays open until the unit is empty
(`Clock gating`_), the count of cycles between a read and its write-back is
never stretched by a closed gate.

A position is read again one pulse later. With pulses back to back, that read
comes before the band write-back when a pulse is shorter than 14 positions.
No forwarding is built, because pulses shorter than 64 positions are outside
the specification (*das_frontend interface*, section Pulses).


Configuration registers
=======================

A configuration write (its protocol is in *das_frontend interface*, section
Configuration writes) sets a shadow register. Shadow registers are copied to
the active set at the first beat of the next frame, so every frame runs with
one set of values. Values out of range are clamped when they are written into
the shadow register, reading the 16-bit value as unsigned. Coefficients take
all 16 bits as signed Q2.14 and are not clamped.

With a write pending, the frame's first beat waits in the alignment register
until the records drain counter (`Clock gating`_) has run out, which means the
pipelines, the detectors and the record builder have flushed the previous
frame's cells. That is at most 46 cycles after the last issue. Every record of
the previous frame has then been decided with the old values, including those
of ``FIRST_POSITION`` (release 1.1) and ``COINCIDENCE`` (release 1.4), the only
registers that the record builder reads. The copy never waits for a pending
summary, because no register affects the FIFO or a summary already decided
or waiting for its frame's error count.

.. list-table::
   :header-rows: 1
   :widths: 16 26 8 10 40

   * - address
     - name
     - bits
     - reset
     - range and format
   * - 0x00
     - ``FRAME_PULSES``
     - 11
     - 16
     - 16 to 1,024
   * - 0x01
     - ``DC_SHIFT``
     - 4
     - 6
     - 2 to 12
   * - 0x02
     - ``BG_SHIFT``
     - 4
     - 4
     - 2 to 8
   * - 0x03
     - ``CENSOR_SHIFT``
     - 3
     - 2
     - 1 to 4
   * - 0x04
     - ``TEMPORAL_SCALE``
     - 8
     - 0x30
     - unsigned Q4.4, 0 to 0xFF (reset is 3.0)
   * - 0x05
     - ``SPATIAL_SCALE``
     - 8
     - 0x30
     - unsigned Q4.4, 0 to 0xFF (reset is 3.0)
   * - 0x07
     - ``FIRST_POSITION``
     - 10
     - 0
     - 0 to 1,023, positions below it give no record (new in release 1.1)
   * - 0x08
     - ``COINCIDENCE``
     - 1
     - 0
     - 0 to 1, any nonzero value gives 1; at 1 a position needs events in at
       least two bands for a record (new in release 1.4)
   * - 0x10 + 8b + k
     - band b coefficient k
     - 16
     - 0
     - signed Q2.14, k = 0 ``b0``, 1 ``b1``, 2 ``b2``, 3 ``a1``, 4 ``a2``

Band 0 uses 0x10 to 0x14, band 1 0x18 to 0x1C, and so on to band 4 at 0x30 to
0x34. Address 0x06, addresses of bands at or above ``BANDS``, k = 5 to 7, and
every other address are unmapped. Address 0x06 stays unmapped because the
cases write there to test an unmapped write. Release 1.3 and earlier have no
register at 0x08, where a write is unmapped. The registers cannot be read back. Since every
coefficient resets to zero, a band that is never configured gives zero energy
and raises no event.


Clocks
======

``core_clk`` (8.0 ns) and ``event_clk`` (10.0 ns, from the event processor)
are asynchronous. Setup uncertainty is 250 ps on the core clock and 300 ps on
the event clock, hold uncertainty 50 ps on both, with 5% OCV at both corners.

Only three things cross between the clocks: the FIFO pointers, the FIFO word
and the reset handshake. Each crossing path is bounded with
``set_max_delay -ignore_clock_latency`` and has its hold check removed
(``set_false_path -hold``). The pointers and the reset handshake are bounded
by one core period, the shorter period, so the bits of a Gray pointer arrive
within one write period of each other. The FIFO word is bounded by 8.0 ns,
which is far below the four event cycles that it has before the pointer that
announces it has passed its stages. No clock group and no blanket false path
is used.

The block has two speed grades on one layout. The 125 MHz grade is the one
above. The 140 MHz grade runs ``core_clk`` at 7.142 ns (140 MHz rounded down
to the picosecond), with every other clock, uncertainty and port budget
unchanged. The constraints take the functional core period from one
variable, ``CORE_PERIOD_NS`` (8.0 ns when unset). Every bound that is one core
period follows it: the pointer and reset crossings, the reset ports, and the
flow's bound on ``scan_en`` and ``test_mode``. The FIFO word keeps 8.0 ns,
and the functional-mode budget of the core scan ports stays a fixed 2.0 ns,
because ``scan_in`` is ignored in that mode and sign-off allows no less.

The clock root is the ``core_clk`` pin in the middle of the south edge. Two
``sg13g2_buf_16`` root buffers and the gate copies of the six macro branches
stand beside the pin, and the 13 unit clock gates sit in a row 80 um above the
core's south edge, each with its enable flop above it. The SRAM clock pins are
fed from early branches that lead their own unit's registers by 1.25 to
1.60 ns at the slow corner and 0.51 to 0.66 ns at the fast corner (release
1.5). The early clock gives the read path its margin and also helps hold on
the SRAM inputs (see `SRAM timing`_).

Clock tree
----------

This is the tree of release 1.2. Each unit gate drives a head buffer beside
it, and the head drives one trunk to each tap of the gate's branch. The 247
ungated core registers form a branch of the same kind, whose head hangs on a
root buffer. The event clock has two branches, one for its gate and one for
its 55 ungated registers. Both heads stand beside the event gate. The gate's
clock input and the ungated branch's head, behind its pads, hang on the event
root buffer. A trunk is a chain of ``sg13g2_buf_16``, one stage every 600 um
at most, which runs vertically from the head to the tap's height and then
horizontally to the tap.

The ``event_clk`` pin is on the east edge, and the event gate stands about
1,300 um west of it. The event root buffer (``clock_event_root``,
``sg13g2_buf_16``) takes the pin's whole load, so that the port's net stays
short. It is placed at the site nearest the pin that lies at least 10 um from
the macros, the fenced channels and the placement blockages. That site is in
the gap below band 4's pair, at (2,744, 733) um, about 450 um west and 190 um
south of the pin, within 40 um of the root that the tree builder placed in
release 1.1. Band 4's channel is nearer to the pin, but a channel holds only
its macros' interface cells, and the floorplan check fails on any other cell
there.

A tap serves a branch's registers in one macro channel, or one cluster of the
branch's other registers. The clusters are found by k-means, one for every
500 x 500 um of the registers' spread, and a branch has at most eight taps.
The tree builder then builds the leaves below each tap on its own, with at
most eight sinks in a cluster of 60 um, because the kit's fanout limit of 8
binds clock nets too. From release 1.3 each cluster's leaf buffer is a
``sg13g2_buf_4``. Left to its own choice, the tree builder took
``sg13g2_buf_4`` or ``sg13g2_buf_8`` for a tap's leaves from one layout to
the next, and on the first layout with spare cells the larger leaves raised
the full-load clock power by 2.4 mW (run r19). It keeps its buffers out of the
fenced channels, so the
channels' leaves are built by script. A channel's registers are taken west to
east in runs of eight, each run on a ``sg13g2_buf_4``, and where there are
more than eight such leaves they hang in groups of eight from
``sg13g2_buf_8`` middle buffers.

The trees of the free-running registers (the ungated registers of both clocks)
toggle while the block idles. Their clusters may span 1,000 um, and their
trees are built from ``sg13g2_buf_8`` and smaller buffers, with a
``sg13g2_buf_2`` on each 120 um cluster of leaves from release 1.3. The ungated core registers have three taps, one of them for the 21
of these registers that lie in the broadband channel, and the event clock's
ungated registers have one.

Every cell that the clock stages add takes a plain name, such as
``clock_band_0_filter_tap0_1``. A bracketed name taken from the gate's
instance reads as hierarchy in the written netlist and parasitics, and
sign-off then found 288 nets without parasitics (run r13, trial x7).

Tap balance
-----------

The taps are balanced on the placement estimate with pad buffers
(``sg13g2_buf_2``, about 0.10 ns each at the slow corner). Pads that every tap
of a branch needs go once, ahead of its head, and the rest ahead of each
trunk. The core clock's taps aim at 2.33 ns, or at the latest tap if that is
later, and the event clock's taps at their latest tap. A tap's goal is then
moved in three cases:

* It rises by 0.04 ns for every mm of trunk, because the placement estimate
  reads a trunk about that much slower than the extracted layout (run r13).
  A channel tap takes no such share, since its scripted leaves read close to
  extraction.
* A channel tap aims 0.10 ns later. The channel's registers launch the macro
  inputs and capture the read data, so a later clock there adds to the
  inputs' hold and to the read path's setup.
* A configuration tap aims 0.10 ns later. The configuration registers feed the
  filters' coefficient registers directly, and the later launch saves hold
  cells on those paths.

The goal is read on the placement estimate, which reads about 0.15 ns over the
extracted arrival. It lies 0.08 ns later than in trial x14, so that the
channels are later, and the north pairs lead them by more, when the hold cells
under the macro inputs are sized at this stage.

Macro branches
--------------

Each pair's macros take their clock from a copy of their unit's gate, with the
same enable net and test enable, on the clock port beside the pin. The enable
net is marked so that repair leaves it whole, because the reports pair a copy
with its unit gate by that net. From the copy an ``sg13g2_buf_16`` drives a
chain of ``sg13g2_buf_16``, one stage every 1,400 um at most, which runs
vertically to the channel's height and then along the channel. The last stage
stands in the middle of the channel, level with the two macros' clock pins,
and drives both. The south pairs (bands 1 and 3) take one stage, band 2
three and the other pairs two.

This is the tree of release 1.5. Releases 1.2 to 1.4 ran a stage every
1,000 um, put one more ``sg13g2_buf_16`` beside each clock pin, and gave a
branch ``sg13g2_buf_1`` delay buffers at its start to bring its lead down to
1.10 ns. At 7.142 ns the read needs all the lead that the branch gives (see
`Lead window`_), so the tree stage adds no delay buffer, and placement
assumes a lead of 1.30 ns.

Trim on the extracted layout
----------------------------

The final stage extracts the routed layout and trims the tree in two rounds.
An ordinary tap that is early gets pad buffers ahead of its trunk, up to the
latest ordinary tap but never above 2.30 ns, and the channel and configuration
taps aim 0.10 ns later as before. A tap takes the number of pads nearest its
shortfall, so a tap within 0.05 ns of its goal takes none. The event clock's
taps are left alone.

A macro branch that leads its unit's registers by more than 1.75 ns then gets
up to four delay buffers (0.10 ns each) at its start, as many as bring it
nearest 1.60 ns, and the unit's mean counts the pads just added to its taps.
A branch that leads by less keeps its lead. Only the new cells are placed,
with every other cell locked, and only their nets are routed again. The
second round measures the first round's result and corrects the leads that
the estimate of a step missed. On release 1.5's layout no branch reaches
1.75 ns, so the trim adds no delay buffer.

Up to release 1.4 the trim aimed the lead at 1.10 ns and accepted at most
1.14 ns, with weaker pin buffers as a finer step, because the clock report
held the lead to 0.80 to 1.15 ns, a window that came from the hold cells
under the macro inputs at 125 MHz (under 20 a pair at a lead of 1.12 ns,
about 60 at 1.07 ns, trials of run r13). The trim raises no tap above
2.30 ns, so that the mean insertion, which the chip must balance its clock
to, stays well inside its bound of 2.40 ns. Trial x13 aimed at 2.34 ns and
reached a mean of 2.367 ns.

Measured clock trees
--------------------

We measured the trees on release 1.2's routed layout (run r14, commit 0c236b6)
with extracted parasitics. Insertion is the late rising arrival at each clock
pin with the 5% OCV derate. A register is counted in the branch of the unit
gate that its tree hangs from, and a macro in the early branch of its pair.
The clock report (``clock-report``) prints these figures and fails on a miss
of the targets below. Sign-off judges the skew, the mean insertion, the slack
and the power again.

.. list-table:: Clock targets of release 1.2
   :header-rows: 1
   :widths: 58 42

   * - figure
     - limit
   * - ``core_clk`` register skew, slow corner
     - 0.30 ns at most
   * - mean ``core_clk`` register insertion, slow corner
     - 2.40 ns at most
   * - lead of each pair over its own unit's registers, slow corner
     - 0.80 to 1.15 ns (from release 1.5 the windows of `Lead window`_,
       over each pair's earliest capture flop from release 1.6)
   * - hold cells of every kind
     - 1,000 at most
   * - worst setup slack, every mode and corner
     - +0.40 ns at least
   * - worst hold slack
     - 0 ns at least
   * - standard-cell power under sign-off's workload
     - 138.309 mW at most (release 1.1's)
   * - standard-cell power at the typical corner, sustained and idle
     - 116.831 and 2.716 mW at most (release 1.1's)

.. list-table:: Insertion delay by branch (ns), run r14
   :header-rows: 1
   :widths: 30 10 21 9 21 9

   * - branch
     - sinks
     - slow, mean (min to max)
     - slow skew
     - fast, mean (min to max)
     - fast skew
   * - ``core_clk`` registers, all
     - 16,653
     - 2.328 (2.242 to 2.459)
     - 0.218
     - 1.016 (0.967 to 1.080)
     - 0.113
   * - ungated
     - 247
     - 2.396 (2.297 to 2.459)
     - 0.162
     - 1.041 (0.986 to 1.078)
     - 0.092
   * - broadband gate
     - 477
     - 2.339 (2.259 to 2.393)
     - 0.134
     - 1.023 (0.995 to 1.049)
     - 0.054
   * - band 0 filter gate
     - 1,653
     - 2.314 (2.258 to 2.452)
     - 0.194
     - 1.018 (0.990 to 1.080)
     - 0.090
   * - band 1 filter gate
     - 1,543
     - 2.330 (2.288 to 2.385)
     - 0.097
     - 1.013 (0.993 to 1.036)
     - 0.042
   * - band 2 filter gate
     - 1,543
     - 2.308 (2.256 to 2.441)
     - 0.185
     - 1.018 (0.991 to 1.079)
     - 0.089
   * - band 3 filter gate
     - 1,543
     - 2.308 (2.253 to 2.372)
     - 0.119
     - 1.001 (0.975 to 1.032)
     - 0.057
   * - band 4 filter gate
     - 1,543
     - 2.336 (2.281 to 2.400)
     - 0.119
     - 1.020 (1.004 to 1.053)
     - 0.050
   * - band 0 detector gate
     - 1,427
     - 2.351 (2.337 to 2.367)
     - 0.030
     - 1.026 (1.016 to 1.037)
     - 0.020
   * - band 1 detector gate
     - 1,004
     - 2.294 (2.269 to 2.322)
     - 0.053
     - 0.989 (0.978 to 1.001)
     - 0.023
   * - band 2 detector gate
     - 1,004
     - 2.311 (2.305 to 2.319)
     - 0.014
     - 1.014 (1.007 to 1.018)
     - 0.010
   * - band 3 detector gate
     - 1,004
     - 2.321 (2.242 to 2.404)
     - 0.162
     - 1.000 (0.967 to 1.034)
     - 0.067
   * - band 4 detector gate
     - 1,004
     - 2.287 (2.263 to 2.319)
     - 0.056
     - 0.997 (0.987 to 1.007)
     - 0.020
   * - records gate
     - 1,765
     - 2.352 (2.331 to 2.371)
     - 0.040
     - 1.028 (1.014 to 1.041)
     - 0.027
   * - configuration gate
     - 896
     - 2.402 (2.347 to 2.445)
     - 0.098
     - 1.047 (1.013 to 1.072)
     - 0.059
   * - ``core_clk`` macro pins, all
     - 12
     - 1.228 (1.183 to 1.283)
     - 0.100
     - 0.557 (0.542 to 0.596)
     - 0.053
   * - broadband pair
     - 2
     - 1.229 (1.226 to 1.231)
     - 0.005
     - 0.554 (0.553 to 0.555)
     - 0.002
   * - band 0 pair
     - 2
     - 1.282 (1.282 to 1.283)
     - 0.001
     - 0.595 (0.595 to 0.596)
     - 0.001
   * - band 1 pair
     - 2
     - 1.236 (1.236 to 1.236)
     - 0.000
     - 0.547 (0.547 to 0.547)
     - 0.000
   * - band 2 pair
     - 2
     - 1.184 (1.183 to 1.185)
     - 0.002
     - 0.557 (0.556 to 0.557)
     - 0.001
   * - band 3 pair
     - 2
     - 1.233 (1.233 to 1.234)
     - 0.001
     - 0.546 (0.546 to 0.547)
     - 0.000
   * - band 4 pair
     - 2
     - 1.207 (1.204 to 1.209)
     - 0.005
     - 0.543 (0.542 to 0.544)
     - 0.002
   * - ``event_clk`` registers, all
     - 123
     - 1.239 (1.191 to 1.299)
     - 0.108
     - 0.559 (0.541 to 0.583)
     - 0.042
   * - ungated
     - 55
     - 1.296 (1.290 to 1.299)
     - 0.009
     - 0.581 (0.579 to 0.583)
     - 0.004
   * - event gate
     - 68
     - 1.193 (1.191 to 1.197)
     - 0.006
     - 0.542 (0.541 to 0.543)
     - 0.002

The register skew of 0.218 ns at the slow corner comes mostly from the band 0
and band 2 filter branches (0.194 and 0.185 ns), the band 3 detector branch
and the ungated branch (0.162 ns each). Every other detector branch and the
records branch stay under 0.06 ns. The configuration branch runs latest on
average (2.402 ns), by its 0.10 ns offset, and the ungated branch next
(2.396 ns). On release 1.1's layout (run r12) the registers spread over
0.578 ns at a mean of 2.150 ns, and the filter branches alone over 0.21 to
0.37 ns, because their channel leaves drove long wires.

The event clock's ungated registers arrive 0.10 ns after its gated ones at the
slow corner (1.296 against 1.193 ns). The tree stage put one pad ahead of the
ungated branch's head for a shortfall of 0.07 ns on the estimate, and the
trim leaves the event taps alone. The event clock's paths have ample margin
(+2.74 ns of setup and +0.145 ns of hold on the extracted layout of the final
stage).

The lead of a pair is taken over the mean of all ``core_clk`` registers, as
planned, and over its own unit's registers (the band filter or the broadband
unit), which the clock report holds to its bounds. Over all pairs it is
1.099 ns at the slow corner and 0.459 ns at the fast one, against the planned
1.0 ns and 0.45 ns.

.. list-table:: SRAM clock lead (ns), run r14
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - pair
     - slow, all registers
     - slow, own unit
     - fast, all registers
     - fast, own unit
     - release 1.1, slow, own unit
   * - broadband
     - 1.099
     - 1.111
     - 0.461
     - 0.469
     - 0.864
   * - band 0
     - 1.045
     - 1.032
     - 0.420
     - 0.422
     - 0.523
   * - band 1
     - 1.092
     - 1.094
     - 0.469
     - 0.466
     - 0.986
   * - band 2
     - 1.143
     - 1.124
     - 0.459
     - 0.461
     - 0.502
   * - band 3
     - 1.094
     - 1.075
     - 0.469
     - 0.455
     - 0.977
   * - band 4
     - 1.121
     - 1.129
     - 0.473
     - 0.477
     - 0.893

At the slow corner every pair now meets the plan, the north pairs (bands 0 and
2) included, which led their units by only 0.50 to 0.52 ns on release 1.1. At
the fast corner band 0 leads by 0.42 ns. In run r14 the tree stage gave the
macro branches six delay buffers (two each on bands 1 and 3, one each on band
4 and the broadband pair) and the taps 174 pads. The trim's first round added
10 pads on the taps, weaker pin buffers on the band 0, band 2, band 4 and
broadband branches and one delay buffer each on bands 1 and 3. Its second
round gave band 0, which still led by 1.142 ns, one delay buffer more.

The hold cells that the flow added are found in the database by instance name
and master:

.. list-table:: Hold cells in the routed layout, run r14
   :header-rows: 1
   :widths: 38 28 10 12 12

   * - cells
     - found by
     - count
     - area (um2)
     - release 1.1
   * - buffers and delay cells from hold repair
     - name ``hold<n>``
     - 464
     - 4,350.9
     - 1,500
   * - delay cells under the macro inputs and their pin buffers
     - name ``sram_hold*``
     - 510
     - 6,477.4
     - 545
   * - port buffers that repair swapped for delay cells
     - master ``sg13g2_dlygate4sd*``, any other name
     - 2
     - 29.0
     - 17
   * - total
     -
     - 976
     - 10,857.3
     - 2,062

Hold repair added all 464 of its buffers in its first round at the clock tree
stage, and none in its second round or after global routing. Under the macro
inputs there are 255 ``sg13g2_dlygate4sd3_1``, one on each of 255 pins, and
each of these pins is then driven by a ``sg13g2_buf_2``. All hold cells
together take 0.6% of the 1.911 mm2 of standard cells. The release 1.1 column
is run r12's count on release 1.1's layout.

The clock report and the idle-power check met their targets on run r14's
layout, and so did sign-off's goals check, with a skew of 0.228 ns and a mean
insertion of 2.268 ns by sign-off's own measure, setup +0.626 ns (a broadband
register path, ``dc_shift_q`` to ``write_dc_q``, at the slow corner), hold
+0.100 ns (a scan link in band 0's filter at the fast corner) and 132.2 mW of
standard-cell power, of which the clock network took 39.2 mW. With L = 2.33 ns and the macros at 1.23 ns, the read path's clock
credit (see `SRAM timing`_) is about 0.95 x 2.33 - 1.05 x 1.23 = 0.92 ns,
against the planned 0.85 ns.


Resets
======

``core_rst_n`` and ``event_rst_n`` are asserted asynchronously and released
through a two-flop ``reset_sync`` in their own domain, which ``test_mode``
bypasses. Each synchronized reset also crosses into the other domain twice,
each time through a two-flop ``sync_bit``. One pair runs on the free-running
clocks and only steers clock gates (`Clock gating`_). The FIFO keeps its own
pair, which clears that side's pointer synchronously and blocks reads (event
side) or makes the FIFO count as full (core side). The core side of this pair
runs on the records gate.

Core reset alone
   All core logic is cleared and the FIFO is emptied. The frame in progress
   gets no summary, and frame numbers restart at 0. After release the SRAM
   clear runs for 512 cycles with ``demod_ready`` low, and then the input
   side waits for the end of a pulse before the first frame starts (pulse
   synchronization, *das_frontend interface*, section After a core reset).
   Configuration returns to its reset values. The output slice is not
   cleared, so a word it holds with ``event_tvalid`` high is still sent, as
   AXI4-Stream requires.

Event reset alone
   The output slice and the read side are cleared and the FIFO is emptied, so
   the words in it are lost. While the core side sees the reset, the FIFO
   counts as full, so records are dropped and counted and a summary waits.
   The core logic, the frame count and the configuration are not affected.

Both resets
   Everything is cleared, as for a core reset, and the slice is empty.

The core side leaves reset at a fixed edge after the release. We count rising
edges of ``core_clk`` from the first one after ``core_rst_n`` rises, which is
edge 1. A release that meets an edge within the synchronizer's setup and hold
window may be counted from the next one.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - core edge
     - after the release of ``core_rst_n``
   * - 1 and 2
     - ``reset_sync`` releases the core logic, which first acts at edge 3
   * - 3 to 514
     - SRAM clear, one address of every macro at each edge, every core gate
       open
   * - 515
     - ``demod_ready`` rises, and the unit gates follow their drain counters

``demod_ready`` is low at every edge before 515 and high after edge 515, so
the first beat can be accepted at edge 516.

Minimum length
--------------

Each reset must be held low for at least 80 ns, which is 10 core cycles and 8
event cycles. The length is set by what the other domain must finish before
the reset's own domain leaves reset.

We count edges from the assertion. A change is caught by the receiving clock
at its first edge after it, which is at most one period later, and a two-flop
synchronizer delays it by one edge more. A released domain leaves reset one
period after the release at the earliest (release just before an edge), and
its flops sample first at the edge after that.

The derivation rests on the FIFO's registered Gray codes (`Event FIFO and
output slice`_). A cleared pointer's code changes at the same edge as the
pointer, and a synchronizer flop held in reset already holds zero, the code of
a cleared pointer.

The event reset alone sets the length. The core side must clear the write
pointer through the records gate, and the cleared code must be settled at the
event side's first synchronizer stage before that stage samples it after the
release. Otherwise the read side compares its cleared pointer with the stale
one and sends old words.

.. list-table:: Event reset alone, worst case from assertion
   :header-rows: 1
   :widths: 62 19 19

   * - step
     - edges
     - ns
   * - core side catches the reset (gate-steering ``sync_bit``, first flop)
     - 1 core
     - 8
   * - ``sync_bit`` output low
     - 2 core
     - 16
   * - records gate enable flop set
     - 3 core
     - 24
   * - first gated edge, the FIFO's own ``sync_bit`` catches the reset
     - 4 core
     - 32
   * - FIFO write side blocked, counts as full
     - 5 core
     - 40
   * - write pointer and its code cleared
     - 6 core
     - 48

The two crossing paths on this chain (the reset into the core domain and the
write code into the event domain) may each take up to their 8.0 ns bound, so
the cleared code is settled at the event side's first stage 64 ns after the
assertion. That stage samples no earlier than 20 ns after the release, so the
event reset must last at least 44 ns. The FIFO's own ``sync_bit`` must also
catch the reset at the fourth core edge (40 ns with the path bound), and the
synchronized event reset stays low for at least 10 ns after the release, which
needs only 30 ns.

For the core reset alone the write code and the core side's synchronizer
flops are cleared at the assertion, and the write pointer at the first records
edge after it. The event side's FIFO
``sync_bit`` catches the reset at its first edge (10 ns, 18 ns with the path
bound), blocks reads from the second edge and clears the read pointer at the
third. Its four stages hold the cleared write code within four event edges
(48 ns with the path bound). Reads resume two event edges after the core side
leaves reset, no earlier than 18 ns after the release, so the core reset needs
30 ns. The core side does not look at the read pointer again until the
512-cycle SRAM clear is over. When both resets are asserted together, every
FIFO code, synchronizer flop and the read pointer are cleared at the
assertion, and the write pointer at the first records edge after it.

One figure, 80 ns, is used for both resets, alone and together, which leaves
36 ns over the event reset's need.


Clock gating
============

One ``clock_gate`` (``sg13g2_slgcp_1``, with ``test_mode`` on its scan
enable) is placed next to the clock root for each of these units:

* the broadband unit, with its macros;
* each band filter, with its macros;
* each band detector;
* the record builder and the FIFO write side, with its synchronizers;
* the configuration registers;
* the output slice.

``frame_control`` keeps a drain counter for each datapath unit. Every counter
is reloaded when a beat is issued (``issue_next``), and the unit's gate stays
open through every bubble until the count runs out, a fixed number of core
edges after the last issue:

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - unit
     - edges after the issue
   * - broadband
     - 9
   * - band filter
     - 22
   * - band detector
     - 42
   * - records
     - 46

Each count covers the unit's last stage with a margin of at least two edges,
for a detector including the 18-cell tail and for the records including the
record stages. Each enable flop takes the counter's next value, so it is set
at the same edge as the issue register in ``demod_input``. That register is on
the ungated branch, so the enable flop leads the first gated stage by one
edge, and the gate is open at the first edge that acts on the beat. The
enable flop falls at the edge given in the table, counted from the issue,
unless another beat is issued before it. The unit therefore receives every
core edge up to and including that one, and none after it until the next
issue. An assertion in ``das_frontend`` checks that a valid issue never meets
a closed broadband gate, and others check each unit's outputs against the
next gate.

The records gate is also open while a summary is pending or waits for its
frame's error count, up to and including the edge that writes it into the
FIFO, and while the core
side sees the event reset and for 7 cycles after it sees the release
(``EVENT_RESET_HOLD``), so that the FIFO's own synchronizer on the write side
sees the release too. The core side sees an event reset at the second core
edge after the assertion, so the enable flop is set at the third. The event
side leaves reset at the second event edge after ``event_rst_n`` rises, and
the core side sees that at the second core edge after it. With no drain count
running and no summary pending or waiting, the enable flop then falls at the ninth core
edge after the event side leaves reset. Every core gate is open during the
SRAM clear. The configuration gate opens for a value beat and for the copy at
a frame's start.

The event gate covers only the output slice. Its enable flop is set while the
FIFO is not empty, while ``event_tvalid`` is high, and while the event side
sees the core reset. The gate-steering ``sync_bit`` passes a core reset to the
event side at the second event edge after the assertion, so the gate is open
from the third edge for as long as ``core_rst_n`` stays low, even with the
FIFO and the slice empty. The FIFO's emptiness is compared one stage ahead of
the read, so the gate is already open in the first cycle that a word is
offered.

Each enable is registered in a flop on the ungated branch beside its gate, so
the clock-gating check sees a short path. Synthesis adds enable-based gates
inside the units on top of these.

With the laser off after a pulse's last beat and the configuration held, every
unit gate is closed. A last pulse that stops past position 1023 before its
``demod_last`` beat keeps the records gate open for its waiting summary
(`Records and summaries`_). The
input and issue registers, the phase flop, the counters, the enable flops, the
FIFO's read side and every synchronizer except the FIFO write side's stay on
the ungated clocks. Idle standard-cell power must be at most 15% of the power
at full load (1,024 positions at 100 kHz).

The limit holds at the typical and at the slow corner, where leakage is
highest. On release 1.2's layout (run r14) the idle-power check measured
1.98% at the typical corner (2.182 of 110.338 mW) and 2.04% at the slow
corner (1.807 of 88.760 mW), against 2.32% and 2.38% on release 1.1's
(run r10). What stays is mostly the clock network (1.367 mW idle at the
typical corner), that is the trees of the ungated registers and the roots.
Leakage at the slow corner was 0.138 mW at full load on run r05's layout.


Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 8.0 ns, ``event_clk`` 10.0 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns (25 MHz)

Every flop is a scan flop (``sg13g2_sdfrbp``). There are 15 balanced core
chains and one event chain. Chains never mix clocks, so no lockup latch is
needed, and no chain ends on the first stage of a synchronizer. The scan ports
are declared in the RTL, with ``scan_out`` tied low until the chains are
stitched. ``test_mode`` bypasses the reset synchronizers and opens every clock
gate. With ``test_mode`` high every gate passes every edge of its clock,
whatever its enable and ``scan_en``. Once both resets are released and have
passed their synchronizers, raising ``test_mode`` changes nothing else,
because each synchronizer then gives the same level as its pin.

The core flops are ordered by clock branch, and a branch's flops in a macro
channel form a group of their own. Each group is taken as a snake of 30 um
rows, west to east in one row and back in the next, and the whole order is
then cut into 15 chains balanced to one flop. A chain therefore passes from
one clock branch to another only at a group boundary. The event chain goes up
the west half of the event flops and down the east half.

.. list-table:: Scan chains, release 1.3 (run r19)
   :header-rows: 1
   :widths: 30 20 50

   * - chains
     - clock
     - flops each
   * - 0 to 14
     - ``core_clk``
     - 1,119
   * - 15
     - ``event_clk``
     - 131

The 16,916 flops are release 1.1's 16,776 and the 140 spare flops of release
1.3 (section `Spare cells`_), which join the chains of their clock branch.
The order and the chain lengths change with every new layout, so scan
patterns must be generated again for each.


Floorplan
=========

The die is a landscape rectangle at 1.6:1. Each column of the core holds
macros, and the centre holds the datapaths.

.. code-block:: text

                                  north
     +-------------+------------------------------+-------------+
     | band 0 even |  band 0        band 2        | band 2 even |
     |  channel    |  filter and    filter and    |  channel    |
     | band 0 odd  |  detector      detector      | band 2 odd  |
     +-------------+                              +-------------+
     | logic       |   control, configuration     |             |
     +-------------+   record builder             | FIFO write  |
   W | broadband   |                              | event slice | E
     | even, odd,  |                              |             |
     |  channel    |                              |             |
     +-------------+                              |             |
     | logic       |   clock root and gates       |             |
     +-------------+                              +-------------+
     | band 1 even |  band 1        band 3        | band 3 even |
     |  channel    |  filter and    filter and    |  channel    |
     | band 1 odd  |  detector      detector      | band 3 odd  |
     +-------------+------------------------------+-------------+
              south: core_clk, resets, scan, test_mode

Each macro pair faces itself across a channel about 100 um tall. The even
macro is placed above with its pins down (R0) and the odd one below with its
pins up (MX). The channel holds only the SRAM interface: capture flops, the
even and odd select, address, enables, write data, hold cells and tie cells. A
word's bits from both banks meet at the same x, so the select stays local.

The macros block Metal1 to Metal4, so signals leave a column only through the
channel openings or on Metal5. The channels open at both ends. The west
column's channels open to the centre, and the broadband channel also opens to
the demodulator pins, which are placed on the west edge within its height.

``A_DOUT[0]`` and ``A_DOUT[63]`` are 763 um apart. The capture flops sit in
the channel under each pin, and the word is gathered and sent to the centre in
the next cycle. Each band's filter, energy, accumulator and background logic
is placed in the centre with its detector by timing-driven placement, without
fences. Fenced band regions packed the logic past its density and overflowed
the router (run r04), and a reach of 400 um from the opening cannot hold at
this density (review T5). The floorplan check reports each band's reach. The
broadband datapath sits at its channel's east opening.

The west column holds band 0 at the north edge, the broadband pair at
mid-height and band 1 at the south edge. The east column holds bands 2 and 3
at the north and south edges, with the FIFO write side and the event slice
between them at the event pins. With ``BANDS`` = 5 the fifth band takes the
east middle slot and the FIFO moves to the centre's east edge. With two or
three bands the pairs are split across both columns. The floorplan script
finds the macros by query, and the channel heights and gaps are derived from
the outline fixed at RTL freeze.

Pins are placed by edge: ``demod_*`` on the west, ``event_t*`` and
``event_clk`` on the east, and ``core_clk``, both resets, the scan ports and
``test_mode`` on the south.

Signals use Metal1 to Metal5. The power grid uses Metal5 and TopMetal1, with
Metal5 straps across each macro's Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) and the block's supply pins on TopMetal1. Nothing
is drawn on TopMetal2, which belongs to the chip. Static IR drop must be at
most 3% on each rail.


Spare cells
===========

From release 1.3 the block carries 70 groups of spare cells in the base
layers, so that a functional fault found after the base layers are made can be
fixed on Metal1 to Metal5 alone. The spares are not in the RTL. The placement
stage adds them after global placement, ahead of scan stitching, and fixes
them on legal sites at once, so that legalization moves the other cells around
them. With ``SPARES=0`` the stage leaves them out, which rebuilds release
1.2.1's layout.

Mix
---

Each group holds 22 logic cells and the 6 tie cells that their 46 tied pins
need within the kit's fanout limit of 8, 386.5 um2 in all.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - meant for
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 4 each
     - decode and enable terms
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2 each
     - an and-or term in one stage
   * - ``sg13g2_xor2_1``
     - 2
     - a compare or parity bit
   * - ``sg13g2_inv_2``
     - 2
     - polarity
   * - ``sg13g2_mux2_1``
     - 2
     - a register's load or hold mux
   * - ``sg13g2_buf_4``
     - 1
     - a new long net
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold on a new short path
   * - ``sg13g2_sdfrbp_1``
     - 2
     - a new register bit, already clocked and on a chain
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 and 5
     - the tied inputs, at most 8 each

Every gate input is tied low, except the inputs of the first three NAND
gates, which fill the high tie cell beside the flops' ``RESET_B``. The flops' ``D`` is tied low, so they stay cleared in functional
mode. No spare output drives anything. A fix lifts an input off its tie net
and wires it to the new net. Instances are named
``spare_<group>_<cell>_<n>`` (``spare_c3r5_nand2_0``), and the tie nets
``spare_<group>_<tie>_net``.

Places
------

The groups stand where a fix will be needed, which is among the registers:

* A grid over the centre region, between the columns' halos (834.3 to
  2,357.7 um by 41.6 to 1,946.7 um). At a pitch of at most 300 um it takes 6
  columns and 7 rows (253.9 x 272.2 um), 42 groups, and no point of the
  region is more than 127 + 136 = 263 um from one.
* Two groups in each macro channel, at a quarter and three quarters of its
  length and a third of the way up, clear of the rows under the pins and of
  the middle row where the interface cells gather: 12 groups. A capture flop
  is at most 196 + 64 = 260 um from one.
* One group in the middle of the open half of each column gap (392 x 228 um),
  where filter logic sits: 4 groups.
* Groups among the registers of the small branches, placed from the global
  placement: 4 on the configuration branch, 2 on the records branch, 2 on the
  event gate, 2 on the free-running ``event_clk`` registers and 2 on the
  free-running ``core_clk`` registers. Each stands on the register nearest to
  the centre of a cluster of its branch's registers. The event registers stand
  by the event gate, about 1,300 um west of the event pins, so that is where
  these groups go.

A last pass adds a group at any register that is more than 270 um from every
group of its clock domain, 300 um less 30 um for legalization. None was needed
in release 1.3. In the routed layout the farthest ``core_clk`` register is
261 um and the farthest ``event_clk`` register 154 um from a group of its
domain, and 86% of the registers have two or more groups within 300 um. The
70 groups hold 1,960 cells and 27,053 um2, 1.4% of the standard-cell area.
With the clock leaves of release 1.3 (section `Clock tree`_) the utilization
is 62.8%, against 62.6% in release 1.2.

Clocks and scan
---------------

A grid, channel or gap group takes the clock gate of most of the registers
within 150 um of it, and never a free-running branch. The other groups take
their own branch. Every branch with registers (the 13 unit gates, the ungated
``core_clk`` branch, the event gate and the ungated ``event_clk`` branch) has
at least two groups. The spare flops join the scan chains of their branch
when the chains are stitched, so they are tested like every other flop and a
fix needs no new chain link. The 8 spare flops on the free-running branches
toggle while the block idles, about 3 uW each at 125 MHz and 2.5 uW at
100 MHz, and count against the idle budget (section `Clock gating`_).

A fix must use a flop on the branch that its function needs. A flop on a
unit's gate clocks only while that unit is busy, and a flop on a free-running
branch costs idle power.

Capacity
--------

Every register has at least one group of its own domain within 300 um, with
22 gates and 2 flops, and most have two. A fix of about 30 gates and 4 flops
within 300 um fits in any unit, and up to 8 flops on the configuration
branch. Release 1.1's change (section `Release 1.1 ECO`_) would not fit: it
took 102 logic cells and 20 configuration flops, each with a load mux, in two
clusters, where the spares offer 8 configuration flops and about 8 muxes
near each cluster.

Groups
------

The table is generated from the routed layout.

.. include:: spare_groups.rst


Sizes and margins
=================

The cell area and counts below are estimates from the plan until the first
synthesis and placement measure them. The macro size is from the kit's LEF.

Outline
-------

A macro is 784.48 x 191.34 um, 0.1501 mm2, so ten macros take 1.501 mm2.
Utilization counts cells, taps and macros over the core.

.. code-block:: text

   core area  = (1.90 + 1.501) / 0.62        = 5.486 mm2   (cells estimated)
   die        = 1.6 H x H, core inset 25 um on each side
   (1.6 H - 50) (H - 50) = 5.486e6 um2   ->  H = 1,892 um
   die        = 3,028 x 1,892 um, core 2,978 x 1,842 um
   rounded    = die 3,030 x 1,890 um, core 2,980 x 1,840 um
   check      = 3.401 / (2.980 x 1.840) = 62.0 %

The outline was fixed at RTL freeze from the measured cell area and five
bands, with a 40 um core margin for the wires that pass the macro columns:

.. code-block:: text

   core area  = (1.875 + 1.801) / 0.62       = 5.929 mm2   (run r04)
   (1.6 H - 80) (H - 80) = 5.929e6 um2   ->  H = 1,990 um
   die        = 3,192.00 x 1,988.28 um after snapping, core 5.929 mm2
   final      = (1.924 + 1.801) / 5.929      = 62.8 %      (run r07)
   final 1.2  = (1.911 + 1.801) / 5.929      = 62.6 %      (run r14)

The figures below this point are the plan's estimates at four bands, kept to
show how the stack was sized. Outside the macros the
core has 5.483 - 1.501 = 3.98 mm2 for 1.9 mm2 of cells, an average density of
48%.

Channels and columns
--------------------

.. code-block:: text

   sandwich      = 2 x 191.34 + 100              = 482.7 um
   west column   = 3 x 482.7                     = 1,448 um of 1,840 um
   west gaps     = (1,840 - 1,448) / 2           = 196 um each
   east middle   = 1,840 - 2 x 482.7             = 875 um
   centre width  = 2,980 - 2 x 784.48            = 1,411 um
   channel area  = 100 x 784.48 um               = 0.078 mm2

The SRAM interface of one pair is about 0.03 mm2 (estimate), 38% of its
channel before routing. The west stack leaves 392 um of the 1,840 um core
height for logic and north-south routing, which must also hold the macro
halos.

The centre is about 1,411 x 1,840 um. From the plan's estimates its logic
would fill about 59% of it at four bands, and at two bands it would not fit in
the 741 um wide centre. Band and control logic may therefore also be placed in
the column gaps and the east middle. The placed density is recorded in
runs/.

The stack depends on the band count through the cell area. Each band is about
a fifth of the 1.9 mm2 of cells (estimate). The table is derived like the
outline above, before rounding.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 20 22 20

   * - ``BANDS``
     - cells (mm2)
     - macros
     - core (um)
     - west column
     - free height (um)
   * - 2
     - 1.14
     - 6
     - 2,310 x 1,425
     - 2 sandwiches
     - 460
   * - 3
     - 1.52
     - 8
     - 2,665 x 1,647
     - 2 sandwiches
     - 682
   * - 4
     - 1.90
     - 10
     - 2,978 x 1,842
     - 3 sandwiches
     - 394
   * - 5
     - 2.28
     - 12
     - 3,260 x 2,019
     - 3 sandwiches
     - 571

SRAM timing
-----------

The read data is captured by a flop under the pin in the next cycle. The
kit's slow-corner Liberty gives 6.53 ns from ``A_CLK`` to ``A_DOUT`` at a
0.35 ns clock slew and 10 fF on the pin, so the budget assumes a slew of at
most 0.35 ns at every ``A_CLK``.

The 5% OCV derate applies to each clock branch, not to the difference between
them. With a register-branch latency L and the SRAM branch 1.0 ns earlier,
the capture clock counts 0.95 L and the launch clock 1.05 (L - 1.0), which
leaves a credit of 1.05 - 0.1 L. We take L = 2.0 ns.

.. list-table:: SRAM read, slow corner
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - period
     - 8.00
   * - early SRAM clock, 0.95 x 2.0 - 1.05 x 1.0
     - +0.85
   * - clock to data, 6.53 x 1.05
     - -6.86
   * - setup uncertainty
     - -0.25
   * - left for the wire and the capture flop's setup
     - 1.74

The margin is an estimate until the routed run measures it. Without the early
branch the derate would cost 0.2 ns instead and only 0.69 ns would be left,
so the branch is part of the design and not an optimization. Nothing else may
sit on this path, which is why the gather is a separate cycle.

The SRAM inputs have a setup of about -0.7 ns on ``A_ADDR`` and ``A_DIN`` and
a large hold at the slow corner (1.05 ns on ``A_DIN`` and ``A_BM``, 0.85 ns on
``A_ADDR``). The early clock helps both. ``A_BM`` is tied to constants, so
only the 640 ``A_DIN`` and 90 ``A_ADDR`` pins need hold, and delay cells are
budgeted under them where the early clock is not enough. One
``sg13g2_dlygate4sd3_1`` per pin would take 730 x 16.3 um2 = 0.012 mm2.

Lead window
-----------

Each pair's macro clock runs ahead of its unit's registers so that the read
has time to reach the flops that capture it. From release 1.6 the lead is
judged over the pair's own capture flops, the registers whose D input its ``A_DOUT`` pins
reach without another register between them. The clock report finds them by
tracing the timing paths from the pins, so a change of names or a new stage of
logic is followed without a list. A pair's lead is the late arrival at its
earliest capture flop less the late arrival at the later of its two macro
clock pins, both with the 5% derate. The earliest flop has the least time for
its read, so a lower bound that holds for it holds for every flop of the pair.
The leads over the capture flops' mean, over the unit's registers and over all
``core_clk`` registers are printed beside it for comparison only.

The read's lower bound and the inputs' upper bound move with the period, and
the read select and the input logic move with the layout, so a window is
derived per period and layout. Each grade has its own window. At 8.0 ns both
layouts are judged against one window, because every bound of it is derived
for both. The 140 MHz grade (7.142 ns) is built on the landscape layout only.
``make clock-report`` judges the 125 MHz grade (8.0 ns) and
``make clock-report-140`` the 140 MHz grade. Both judge the same measurement,
which does not depend on the period.

The bounds are derived on sign-off's parasitics of two runs. Run r26 is the
landscape layout. Run r28 is the portrait layout (section `Release 1.6
portrait layout`_), which places the macros in one column along the east
edge.

What the report judges
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - figure, per pair
     - corner
     - limit
   * - lead over the earliest capture flop
     - slow
     - the slow window of the grade and layout
   * - lead over the earliest capture flop
     - fast
     - the fast window of the grade and layout
   * - slowest read, from the macro clock to the capture flop's setup and
       uncertainty, with the capture clock's arrival taken out
     - slow
     - the read limit of the window, which the lower bound assumes
   * - ``A_CLK`` slew, the worse of the two macros
     - slow and fast
     - the macro's ``max_transition`` on ``A_CLK`` (0.5952 ns slow,
       0.38 ns fast), which is also the end of its tables' slew axis
   * - ``A_CLK`` slew, the worse of the two macros
     - slow
     - 0.35 ns, the slew that `SRAM timing`_ budgets

A pair with no capture flop fails, as does a pair whose macro clock trails the
``core_clk`` registers. The lower bound holds only for the read that it was
derived for, and the read belongs to the layout, so the report measures it on
every run and fails above the limit that the bound assumes.

Read lower bound
~~~~~~~~~~~~~~~~

A read is captured in time when::

    lead >= R + 0.095 C - T

where R is the read's time from the macro clock to the capture flop's setup
and uncertainty, C the capture flop's late insertion and T the period. The
term 0.095 C is the capture clock's early derate, 0.1/1.05 of its late
arrival. The report reads R with the flow's extraction, which reads every
pair's slowest read faster than sign-off's parasitics do, by 0.034 to
0.064 ns on run r26 and by 0.042 to 0.060 ns on run r28. The bound therefore
takes R as the report's limit plus 0.07 ns on both layouts. The capture flops
arrive at most 2.53 ns (run r26) and 2.48 ns (run r28) on sign-off's
parasitics, so C = 2.55 ns and the derate term is 0.24 ns on both. The bound
is then::

    lead >= L + 0.07 + 0.24 - T = L + 0.31 - T

for a read limit L.

On run r26 the slowest read is band 3's, 8.119 ns on sign-off's parasitics:
clock to output 6.76 at 0.052 ns of ``A_CLK`` slew, read select 0.73, capture
setup 0.38 and uncertainty 0.25. The report reads it as 8.055 ns. On run r28
the slowest is band 2's, 8.291 ns on sign-off's parasitics (read select
0.94 ns), which the report reads as 8.239 ns. It needs a lead of 0.524 ns at
8.0 ns.

At 7.142 ns the read binds. Its limit of 8.15 ns leaves 0.095 ns above run
r26's 8.055 ns, which covers the 0.07 ns that the clock to output rises if the
slew grows to 0.35 ns (6.53 against 6.46 ns in the kit's slow Liberty at
10 fF, with the derate). The bound is 8.15 + 0.31 - 7.142 = 1.318 ns.

At 8.0 ns the inputs' hold at the slow corner binds instead, at 0.78 ns. The
read limit is set to the longest read that this bound still covers,
0.78 + 8.0 - 0.07 - 0.243 = 8.467 ns, taken as 8.46 ns. It is the same on both
layouts because their allowance and derate term are the same.

Input bounds
~~~~~~~~~~~~

The macro inputs (``A_ADDR``, ``A_DIN``, ``A_MEN``, ``A_WEN``, ``A_REN``) are
launched by the channel's registers and captured by the macro clock. A larger
lead takes setup slack from them and gives them hold slack, one for one,
which is slightly pessimistic for setup because the capture clock's early
derate takes back 0.10 ns per ns. Each input bound is the lead at which the
pair's worst input on sign-off's parasitics reaches its margin, taken from
the earliest capture flop's lead and over the pairs.

.. list-table:: Input bounds per layout (ns)
   :header-rows: 1
   :widths: 22 26 26 26

   * - bound
     - run r26, landscape
     - run r28, portrait
     - held by the window
   * - setup at 7.142 ns, less 0.20 ns
     - broadband ``A_ADDR[5]``, 1.472 + 1.632 - 0.20 = 2.904
     - no 140 MHz grade
     - 2.90
   * - setup at 8.0 ns, less 0.20 ns
     - broadband ``A_ADDR[5]``, 1.472 + 2.490 - 0.20 = 3.762
     - broadband ``A_ADDR[1]``, 1.412 + 1.715 - 0.20 = 2.928
     - 2.84
   * - hold, slow corner
     - band 3 ``A_DIN[33]``, 1.594 - 0.823 = 0.772
     - band 2 ``A_DIN[32]``, 1.536 - 0.770 = 0.767
     - 0.78
   * - hold, fast corner
     - band 3 ``A_DIN[33]``, 0.655 - 0.316 = 0.339
     - band 2 ``A_DIN[32]``, 0.655 - 0.318 = 0.337
     - 0.34

We keep 0.20 ns of the setup slack for the input logic to grow. The
portrait's setup bound is the lowest. Its broadband ``A_ADDR[1]`` path runs
from ``write_pos_q[0]`` through small gates (``sg13g2_nor2b_1`` and
``sg13g2_nand2_1``, each driving about 0.095 pF with slews of 1.1 to 1.3 ns,
then ``sg13g2_inv_1``, ``sg13g2_a22oi_1``, ``sg13g2_nand2_1`` and a
``sg13g2_buf_1``). The flow's extraction reads its slack 0.42 ns larger than
sign-off (2.134 against 1.715 ns), against 0.15 ns on the landscape's
``A_ADDR[5]``. The setup bounds are therefore taken from sign-off's
parasitics only. On run r28 the hold bounds agree with the flow's extraction
within 0.03 ns, and on run r26 the fast one within 0.005 ns.

The window's setup bound of 2.84 ns was set on an earlier build of the
portrait layout, whose ``A_ADDR[0]`` path gave 2.843 ns. It lies 0.088 ns
below run r28's figure and 1.30 ns above the highest lead on sign-off's
parasitics (band 2, 1.536 ns), so it was left as it was.

The hold bounds count the delay cells under the macro inputs of each run,
108 on run r26 and 102 on run r28. A layout that sizes those cells again must
derive them again.

Capture hold at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture flops must also hold the previous read against the next one. The
earliest output change at the fast corner is the kit's least clock to output,
2.35 ns, with the early derate 2.23 ns. We take off the hold uncertainty
(0.05 ns), the capture flop's hold time (negative for ``sg13g2_sdfrbpq``,
counted as 0), the late derate on a macro branch (0.05 ns, for branches of up
to 0.55 ns on run r26 and 0.49 ns on run r28) and 0.10 ns for the spread
between a pair's earliest and latest capture flop (at most 0.021 ns on both
runs). The fast lead may then
reach 2.03 ns, rounded down to 2.00 ns. No select delay is counted. This bound
does not depend on the period and cannot bind on a tree whose fast leads lie
near 0.6 ns, but it is the limit that the fast lead moves against.

Windows
~~~~~~~

.. list-table:: Lead window at 7.142 ns, landscape layout
   :header-rows: 1
   :widths: 18 62 20

   * - bound
     - from
     - ns
   * - slow, lower
     - the read: 8.15 + 0.31 - 7.142 = 1.318 (run r26)
     - 1.32
   * - slow, upper
     - the inputs' setup, 2.904 (run r26)
     - 2.90
   * - fast, lower
     - the inputs' hold at the fast corner, 0.339 (run r26)
     - 0.34
   * - fast, upper
     - the capture flops' hold against the next read
     - 2.00
   * - read limit
     - run r26's slowest read as the report reads it, 8.055 ns, with room
       for 0.35 ns of ``A_CLK`` slew
     - 8.15

.. list-table:: Lead window at 8.0 ns, both layouts
   :header-rows: 1
   :widths: 18 62 20

   * - bound
     - from
     - ns
   * - slow, lower
     - the inputs' hold at the slow corner, 0.772 (run r26) and 0.767
       (run r28). The read needs 8.46 + 0.31 - 8.0 = 0.77 on both.
     - 0.78
   * - slow, upper
     - the inputs' setup, 2.928 (run r28) and 3.762 (run r26)
     - 2.84
   * - fast, lower
     - the inputs' hold at the fast corner, 0.339 (run r26) and 0.337
       (run r28)
     - 0.34
   * - fast, upper
     - the capture flops' hold against the next read, 2.03 on both
     - 2.00
   * - read limit
     - the longest read that the slow lower bound covers, 8.467 on both
     - 8.46

Every bound is at least as tight as both layouts' figures, so each layout
keeps a margin on the bounds that the other one sets. The landscape layout
gives up the setup range between 2.84 and 3.76 ns, which its leads (1.36 to
1.69 ns) do not approach.

Measured leads
~~~~~~~~~~~~~~

Both layouts as the clock report reads them with the flow's extraction. Every
pair is inside the windows of its layout's grades.

.. list-table:: Leads over the earliest capture flop (ns), landscape layout, run r26
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - pair
     - slow
     - fast
     - slow, capture mean
     - slow, unit mean
     - slowest read
     - ``A_CLK`` slew, slow and fast
   * - broadband
     - 1.464
     - 0.606
     - 1.477
     - 1.401
     - 7.932
     - 0.046, 0.023
   * - band 0
     - 1.361
     - 0.544
     - 1.375
     - 1.329
     - 8.048
     - 0.048, 0.025
   * - band 1
     - 1.694
     - 0.703
     - 1.704
     - 1.600
     - 8.008
     - 0.047, 0.024
   * - band 2
     - 1.357
     - 0.564
     - 1.366
     - 1.245
     - 7.978
     - 0.045, 0.022
   * - band 3
     - 1.590
     - 0.652
     - 1.607
     - 1.571
     - 8.055
     - 0.048, 0.025
   * - band 4
     - 1.443
     - 0.598
     - 1.462
     - 1.437
     - 8.028
     - 0.045, 0.022

.. list-table:: Leads over the earliest capture flop (ns), portrait layout, run r28
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - pair
     - slow
     - fast
     - slow, capture mean
     - slow, unit mean
     - slowest read
     - ``A_CLK`` slew, slow and fast
   * - broadband
     - 1.410
     - 0.568
     - 1.425
     - 1.412
     - 7.912
     - 0.047, 0.024
   * - band 0
     - 1.428
     - 0.582
     - 1.439
     - 1.397
     - 8.173
     - 0.045, 0.023
   * - band 1
     - 1.505
     - 0.637
     - 1.516
     - 1.483
     - 8.069
     - 0.043, 0.021
   * - band 2
     - 1.520
     - 0.645
     - 1.530
     - 1.454
     - 8.239
     - 0.043, 0.021
   * - band 3
     - 1.465
     - 0.606
     - 1.475
     - 1.437
     - 8.038
     - 0.044, 0.022
   * - band 4
     - 1.387
     - 0.561
     - 1.400
     - 1.308
     - 8.173
     - 0.046, 0.024

Band 2 of run r26 is nearest its bound at 7.142 ns, 0.037 ns above 1.32 ns,
and has +0.263 ns of read slack at sign-off. At 8.0 ns band 4 of run r28 is
nearest the lower bound, 0.607 ns above it, and band 2 of run r28 is nearest
the upper bound, 1.32 ns below it. The bounds refuse leads that sign-off would
accept, by the 0.07 ns of extraction difference, the rounding and the spread
between the worst read and the earliest flop. On run r26 each pair's earliest
capture flop arrives 0.006 to 0.112 ns after its unit's mean, which the report
judged up to release 1.5. Nothing in the tree holds that order, so the unit
mean could overstate the lead that a read gets.

Release 1.2's window of 0.80 to 1.15 ns came from the hold cells under the
macro inputs at 125 MHz and would refuse the lead that the read needs at
140 MHz. Release 1.5's first window (1.20 to 3.00 ns slow, 0 to 2.00 ns fast,
over the unit's mean) is replaced by the windows above.


Running-sum recurrence
----------------------

Each running sum closes a loop in one core cycle: the 20-bit sum register
feeds the censoring compare and both three-input adders, and the compare
selects the new sum and the value entering the line. Eight such loops run at
four bands.

.. list-table:: Recurrence, slow corner
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - period
     - 8.00
   * - setup uncertainty
     - -0.25
   * - clock to Q and setup of ``sg13g2_sdfrbp_1`` (estimate)
     - -0.85
   * - left for logic
     - 6.90
   * - left for logic after 5% derate
     - 6.57

The path is the 4-to-1 shift of the mean, a 20-bit magnitude compare, the
select buffered out to 36 loads (20 sum bits and 16 line bits) and a 2-to-1
multiplexer. The adders run beside the compare and take about as long. We estimate
about 12 gate levels at about 0.3 ns each at the slow corner, roughly 3.6 ns,
which leaves about 3 ns of margin. The figure is an estimate until placed
timing measures it.

Throughput
----------

At full load a pulse of 1,024 positions arrives every 1,250 core cycles
(100 kHz), which is 102.4 MS/s. A pulse takes at most 1,025 cycles including
one parity wait, which leaves 225 cycles for gaps, configuration writes and
the wait for a frame switch with a write pending.


Verification
============

The block is judged at its ports by the main testbench, ``das_frontend_tb``,
which plays cases written by the reference model's case generator and
compares every output word in order with the model's stream. It has twelve
runs, the most that sign-off accepts. Cases added after the first release
join an existing run: once the run's own case has delivered its stream, both
domains are reset and the added case is played with the checker started
afresh. The cases and what each is written to reach are listed in *Testbench
cases*. A second bench of the same top, ``das_frontend_internal_tb``, binds
probes to the clock-gate enables, the macros and the band filters' outputs.
Sign-off counts it for mutants except at a release, where only the main bench
counts.

Cases that cannot join the locked runs are played alone by the main bench
(``make bench-cases``): ``long_last_pulse``, frames whose last pulse runs on
past position 1023, and ``short_frame``, out-of-range short frames behind
normal ones. A bench of the event FIFO alone, ``event_fifo_reset_tb``
(``make fifo-reset-bench``), asserts the core reset at many offsets before a
write edge, with the record builder's stand-in taking the reset after the
FIFO's own flops, and checks that no entry but the one being written changes
and that every word read after the assertion was written before it. Sign-off
runs none of the three; CI and ``make signoff`` do.

Outputs are judged in every cycle where the interface fixes them, and left
alone where it does not:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - output
     - what the main bench checks
   * - ``demod_ready``
     - Low while ``core_rst_n`` is low and up to core edge 514 after its
       release, high at edge 515, and from then on equal in every cycle to
       the rule of *das_frontend interface*, section Timing of demod_ready,
       followed from the beats at the port.
   * - ``event_tvalid``
     - Never unknown once the event reset has acted, low while
       ``event_rst_n`` is low and in the first cycle after it, and once high
       held until the transfer, also across a core reset.
   * - ``event_tdata``, ``event_tlast``
     - Known and held while ``event_tvalid`` is high and the word is not
       taken. Each transferred word must be the next one of the model's
       stream, by the rules of *das_frontend interface*, section Full FIFO,
       where ``event_tready`` stalls. Their value while ``event_tvalid`` is
       low is free.
   * - ``scan_out``
     - Nothing. It has no meaning in the func mode; the scan shift
       simulation of the netlist judges it in the shift mode.

The detector's arithmetic is visible only through event decisions. With the
first cases' noise of about 20 LSB every band energy rounds to zero, so the
windows held nothing away from the tones and a fault of one LSB turned no
record. The cases of release 1.2.1 therefore put cells exactly on their
thresholds: censor edges at each ``CENSOR_SHIFT`` on both sides, temporal and
spatial compares on and one above their thresholds, background updates whose
rounding turns the next frame's event, and 516 temporal edges spread over
every band (``windows`` and ``thresholds``). Their generator solves, for each
such cell, the last pulse's sample that gives the wanted energy from the
position's own state, and refuses the case when a cell no longer sits on its
edge. ``records_drain``, ``stall_patterns`` and ``boundaries`` cover the copy
behind a frame's last beat, the FIFO under every kind of ``event_tready``, and
frames that follow each other with no gap.

Mutants are drawn by sign-off from the RTL, and its bars are 26 of 30 over all
modules and 14 of 20 in control logic. The table gives the main bench alone,
as at a release, before and after the cases of release 1.2.1 (run r16).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - draw
     - main bench, release 1.2
     - main bench, release 1.2.1
     - both benches, release 1.2.1
   * - default
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 30 of 30, 19 of 20
   * - seed 2
     - 22 of 30, 18 of 20
     - 22 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - seed 3
     - 27 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - seed 4
     - 25 of 30, 14 of 20
     - 27 of 30, 16 of 20
     - 28 of 30, 18 of 20

The seed 2 draw stays below the bar. Its eight main-bench misses hold a clock
gate open, enable a macro while it is idle, or act only with scan, so they
change no port. With release 1.4's change folded into the sources, each draw
gives the figures of the last column again (run r24). The draws hold four
mutants in the two-band test and the ``COINCIDENCE`` clamp, and the config
run's ``coincidence`` case catches each. Each survivor and each miss is listed with its reason in the
project's pending list. Coverage by the main bench alone is 100% of lines and
99.2% of branches, with no exclusion.


Release 1.1 ECO
===============

Release 1.1 added ``FIRST_POSITION`` (section `Configuration registers`_) to
the released block as an ECO on release 1.0's routed database, so that a chip
that already held release 1.0 saw no change at the pins or in the outline.
The RTL, model and bench changes were a patch, ``eco/blanking.patch``, which
``make eco`` applied to a copy of the sources. That change is now part of the
sources in ``rtl/``, ``model/`` and ``tb/``, and release 1.2 is built from
them by the normal flow. The ECO stage, its sign-off configuration, the patch
and release 1.1's views stay at commit 29fe54f, from which ``make eco``
rebuilds release 1.1 on release 1.0's layout.

The patched copy was synthesized with the release's script, and that netlist
was the reference of the ECO. The patch changes the next state of the five
``band_mask`` registers of the record builder and adds twenty flops, the
shadow and active ``FIRST_POSITION``. The ECO copied the fan-in cones of these
registers from the reference netlist back to the nearest register or port,
102 cells after its fan-out buffers were left out, and removed the five gates
of release 1.0 that drove the ``band_mask`` inputs and then drove nothing.

We placed the cells from the data flow. The shadow flops sat by the write
decode (``write_value_q``), and the active flops by the ``band_mask``
registers that read them, so the transfer between them is one register to
register path of a whole cycle. The clamp and compare cells settled at the
mean of the pins they connect. Every start cell was locked while the new cells
were legalized into the free sites that the removed fillers left. The new
flops took the configuration clock from the nearest leaf of its tree with
room for a load, and their reset and scan enable in the same way. A new net
that the reference drives through buffers got a buffer of its own where it
had over eight loads. The new flops formed two clusters, and each cluster got
leaf buffers of the configuration clock's own leaf master, one for every eight
flops, fed from the nearest net of that tree that drove leaf buffers. A first
try hung the new flops on the existing leaves, which stretched those leaves
across the clusters, and 16 clock pins went over the 150 ps slew limit at the
typical corner.

Each new flop joined the core chain that passed it, just ahead of the nearest
core flop, so the chains stayed local and full scan stayed. The chains were
balanced before, and the ECO's floorplan check let the longest grow by the
flops added and no more. The scan links into and out of the new flops, the
new register inputs and the changed ``band_mask`` inputs were timed at the
fast corner, and a delay cell went in front of each that had less than 0.10 ns
of hold slack on the placement estimate. Only the nets whose pins changed lost
their wires and were routed again.

The ECO had its own sign-off configuration with the same limits, and a
``[frozen]`` table whose start was release 1.0's routed DEF. It kept the
ports, pins, pin order, outline, clock tree and placement, with the five
removed gates, the twenty new clock sinks and the four new leaf buffers
listed. Its goals bounded the ECO by the change: at most 167 cells added (the
102 cone cells, 20 flops, 4 clock leaf buffers, one fanout buffer and one hold
cell on each of the 40 new scan links), 5 removed, none moved, and at most 446
nets routed again (twice the 223 nets whose pins change).


Release 1.4 metal fix
=====================

Release 1.4 added ``COINCIDENCE`` (section `Configuration registers`_) to
release 1.3 on Metal1 to Metal5 alone, so that a chip that holds release 1.3's
base layers needs new metal masks only. The RTL, model, bench and case
changes were a patch, ``eco/coincidence.patch``, which make applied to a copy
in ``build/das_frontend_1_4/src``. The copy was synthesized with release
1.3's script and settings, and that netlist was the reference of the fix.
That change is now part of the sources in ``rtl/``, ``model/``, ``tb/`` and
``tests/cases``, where the bench reads every case, and the folded RTL
synthesizes to the same netlist. The metal fix stage, its spare table, its
sign-off configuration and release 1.4's views stay at commit e2ab50c, from
which ``make signoff`` rebuilds release 1.3's layout and the fix on it and
signs off both. The rest of this section describes release 1.4 as built
there.

The change
----------

The patch adds two registers and changes one term of the record builder:

* ``shadow_coincidence`` loads the clamped value (any nonzero bit of the
  registered write value) on a write to 0x08, and ``coincidence`` copies it
  at a frame's first beat. Both are on the configuration clock and reset
  with the other configuration registers.
* ``record_due`` becomes ``|band_mask && (!coincidence || two or more bits
  of band_mask)``. The band mask is the record builder's registered one, so
  the record decision keeps release 1.3's timing, and a position that the
  test refuses is neither written nor counted as dropped.

Mapping onto the spares
-----------------------

The reference's changed cone was written by hand onto the spare mix, and the
mapping is the committed table ``eco/coincidence_spares.tsv``. It uses three
groups, the nearest with the cells needed to the logic that each part reads:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - group
     - cells used
     - function
   * - ``c1r3``
     - 3 nor2, 3 nand2, 1 inv
     - the clamp, an OR of the 16 value bits built on three existing OR
       terms of the other registers' clamps, and the decode of a write to
       0x08 from two existing decode nets (write strobe with address bits
       3 to 0 at 1000, and address bits 7 to 4 clear)
   * - ``cfg0``
     - 2 dff, 2 mux2, 1 buf
     - the shadow and active flops with their load muxes, the active copy's
       select taken from the copy strobe's buffer tree, and a buffer that
       drives the active value to the record builder
   * - ``c3r4``
     - 4 nor2, 2 nand2, 2 inv, 2 o21ai, 1 a21oi
     - the two-of-five test on the registered band mask, and the new
       no-record term that the write decision's two loads now read

``c1r3`` is a grid group within 90 um of the write decode cells, ``cfg0``
the nearest configuration group (285 um from ``c1r3``), and ``c3r4`` a grid
group on the records branch, 150 to 260 um from the write decision's two
gates and the band mask registers. The two flops keep their clock on
the configuration branch and their places in scan chain 0. Their resets
come from two nets of the configuration registers' reset tree with room for
a load (7 and 4 loads after the fix, against the limit of 8). No net goes
over 8 loads.

The metal fix stage (``flow/metal_fix.tcl`` at e2ab50c) reads release 1.3's routed
database, lifts the listed inputs off their tie nets, connects the table,
removes the wires of the 52 nets whose pins change (21 new nets, 19 existing
nets that gain or lose a load, 12 tie nets) and routes them again. No cell is
added, removed, moved or resized, and the fill stays. Logic that the fix
leaves without a load would stay in place; this fix leaves none. The new
wires add about 1,770 um, 624 um of it on the active value's net from
``cfg0`` to ``c3r4``.

Checks of the fix
-----------------

* Sign-off has a configuration of its own with the locked limits and
  release 1.3's goals, whose ``[frozen]`` table starts from release 1.3's
  routed DEF and keeps the ports, pins, pin order, outline, placement, base
  layers, clock tree and the top metal layers, with goals of no cell added,
  removed, resized or moved and at most 104 nets rerouted (twice the 52).
* The floorplan check reads the table: every listed pin on its listed net,
  the used flops on the configuration branch with the configuration reset,
  and every other spare still tied and unloaded.
* The paired proof of the routed netlist against the reference keeps the
  used spares and gives the two flops their reference names from the table,
  and leaves the unused spares out as in release 1.3.
* Scan shift through every chain, the four-state runs and idle power run on
  the fixed netlist, and the clock report on the fixed layout.

Capacity left
-------------

Near the configuration registers, ``cfg0`` keeps 17 gates and no flop, and
``cfg1`` to ``cfg3`` are untouched, 6 configuration flops and 66 gates. Near
the record builder, ``c3r4`` keeps 9 gates and its 2 records-branch flops,
and ``rec0``, ``rec1``, ``c4r4`` and ``c5r4`` are untouched, 8 flops and 88
gates on the records branch. ``c1r3`` keeps 13 gates and its two flops on
band 4's detector branch. Every other group is as in release 1.3.

Release 1.5 speed grade
=======================

Release 1.5 is release 1.4's function on a new layout that closes at
140 MHz, so that the chips of two interrogator models use one hard macro. The
same database is signed off twice: at 125 MHz against the limits of release
1.0, and at 140 MHz against limits that differ only in the functional core
period, 7.142 ns (section `Clocks`_).

What it keeps
-------------

The RTL, the synthesized netlist (release 1.4's reference, 90,093 cells), the
registers, ports, pins and pin-order file, the outline, power grid, macro
placement, floorplan window and scan chains are release 1.4's. The 70 spare
groups and their rules are release 1.3's, and on this new layout every spare
is unused again, since release 1.4's change is now part of the RTL. No stage
count, drain count or cycle that the interface fixes has changed, and no RTL
change was made: on the release layout every register class keeps at least
0.24 ns of setup slack at 7.142 ns (the broadband unit, +0.248 ns, run r26),
so no report shows logic depth as a cause.

What changed
------------

* The flow runs every layout stage at the 140 MHz grade's constraints, from
  the floorplan on. Synthesis still maps at 8.0 ns.
* The macro branches give the read its whole lead (section `Macro
  branches`_). The tree stage adds no delay buffer, a trunk stage spans up to
  1,400 um instead of 1,000 um, and the last stage drives both clock pins of
  its pair without a pin buffer. Leads rose from 1.06 to 1.15 ns (the
  baseline of run r24) to 1.25 to 1.60 ns at the slow corner.
* One lead window, derived at 7.142 ns, replaces 0.80 to 1.15 ns (section
  `Lead window`_). The trim slows only a branch that leads by more than
  1.75 ns.
* After each setup repair behind the clock tree and on global routes, a run
  of repeaters that leaves a macro channel and comes back to it joins the
  channel. Repair places buffers as if the channels were open, and on the
  first layout at 7.142 ns a broadband read lost 1.07 ns to two inverters
  that legalization put 250 um outside its channel. A second round of repair
  runs while setup still misses after legalization.
* The gate copy of each macro branch keeps its unit gate's enable net, which
  repair may no longer rebuild for the copy alone.
* The timing models are written with each gate input timed on its own, and
  serve both grades. Each grade has its own SDC for each mode.

Measured
--------

Run r26 of the run records, on the layout of commit 73138ed, at the slow
corner unless stated. Sign-off's figures and the project's clock report:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 125 MHz
     - 140 MHz
   * - worst setup, ``func`` and ``shift``
     - +1.060 and +3.104 ns
     - +0.202 and +3.104 ns
   * - worst hold, fast and slow
     - +0.075 and +0.277 ns
     - +0.075 and +0.277 ns
   * - register skew, sign-off and clock report
     - 0.224 and 0.243 ns
     - the same
   * - mean register insertion, sign-off and clock report
     - 2.256 and 2.314 ns
     - the same
   * - leads over the units' registers, slow and fast
     - 1.245 to 1.600 and 0.513 to 0.663 ns
     - the same
   * - hold cells, spare delay cells apart
     - 547 (108 under the macro inputs)
     - the same
   * - standard cells, typical, full load and idle
     - 106.857 and 2.142 mW (2.00%)
     - 107.178 and 2.360 mW (2.20%), ceiling 111.693 mW
   * - standard cells of sign-off's workload
     - 129.15 mW
     - 144.61 mW (at 112 kHz)

The worst path of the 140 MHz grade is a read of band 0's pair (sign-off,
``A_DOUT[16]`` to ``capture_q[16]``), whose three-cell read select is the
slowest of the pairs. Band 2's pair, with the longest branch and the least
lead (1.245 ns), follows at +0.263 ns. Every read meets 7.142 ns with
+0.202 ns or more, and 8.0 ns with +1.060 ns or more.


Release 1.6 portrait layout
===========================

Release 1.6 adds a second layout of the same synthesized netlist on a
portrait outline, for the slot of a compact interrogator's chip, at 125 MHz.
One flow builds both: with ``FLOORPLAN=portrait`` it reads the portrait's
settings from ``flow/layouts/portrait.tcl`` and builds into
``build/das_frontend_portrait``, and the portrait has its own sign-off
configuration with locked outline goals. Unset, the flow builds the
landscape macro, whose synthesized netlist, routed DEF, netlists and views
stay release 1.5's byte for byte (run r26). The portrait's layouts are run
r28 of the run records, and the release run is r29.

What the portrait keeps
-----------------------

The function, the RTL, the synthesized netlist (release 1.4's reference,
90,093 cells, byte for byte), the registers, ports, modes and port budgets
are release 1.5's. So are the 125 MHz grade's targets: setup +0.40 ns, hold
0, register skew 0.30 ns, mean insertion 2.40 ns, at most 1,000 hold cells,
111.44 and 2.226 mW of standard-cell power at the typical corner,
133.52 mW under sign-off's workload, 102.4 MS/s and 3% of IR drop. The
portrait uses release 1.3's spare rules, the structure of release 1.5's
clock tree, the power grid's layers and pitch, 100 um channels and the macro
orientations, and the clock report judges it against the same lead window at
8.0 ns as the landscape (section `Lead window`_). It has no 140 MHz grade.
The outline, pins, macro placement, placement, scan chains, clock tree and
routing are its own.

Portrait outline
----------------

The portrait stands at 1:1.6 with the landscape's cell area and macros at 62%
utilization and the same 40 um core margin:

.. code-block:: text

   core area  = (1.875 + 1.801) / 0.62        = 5.929 mm2   (run r04)
   die        = W x 1.6 W, core inset 40 um on each side
   (W - 80) (1.6 W - 80) = 5.929e6 um2  ->  W = 1,990 um
   snapped    = 0.48 um sites, 3.78 um rows
   die        = 1,992.48 x 3,182.76 um      = 6.342 mm2, aspect 0.626
   core       = 1,912.80 x 3,099.60 um, 820 rows
   final      = 62.9 %, 1.928 mm2 of cells  (run r28)

These are the portrait's own targets. Sign-off holds the die area to 6.34 to
6.35 mm2, the width to 1,980 to 2,000 um and the height to 3,170 to
3,210 um, which are locked goals. The landscape macro keeps the outline and
edges of section `Floorplan`_ and its targets are unchanged. The floorplan
check takes its targets from a table of its own, one entry per layout chosen
by ``FLOORPLAN``, and never from the flow's settings.
``FLOORPLAN_TARGETS`` judges a layout against the other layout's entry.

.. list-table:: Floorplan check targets
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - landscape
     - portrait
   * - aspect, width over height, within 1%
     - 1.60
     - 0.625
   * - die area of the snapped outline
     - 6.34 to 6.35 mm2
     - 6.34 to 6.35 mm2
   * - die width and height
     - not judged
     - 1,980 to 2,000 um and 3,170 to 3,210 um
   * - utilization
     - 62% +-3
     - 62% +-3
   * - ``demod_*``
     - west edge
     - north edge
   * - ``event_t*``, ``event_clk``
     - east edge
     - south edge
   * - ``core_clk``, both resets, ``scan_*``, ``test_mode``
     - south edge
     - west edge
   * - edge without pins
     - north
     - east
   * - bus bit order
     - bit 0 at the west or south end
     - the same, except ``scan_in`` and ``scan_out`` with bit 0 at the
       north end
   * - macro columns, from the north
     - west: band 0, broadband, band 1; east: band 2, band 4, band 3
     - east: broadband, band 0, band 1, band 2, band 3, band 4
   * - gaps between sandwiches
     - 228.54 um +-0.05
     - 40.70 um +-0.05, within a row (3.78 um)
   * - channel openings
     - west column east, east column west
     - west
   * - channel height
     - 100 um +-5%
     - 100 um +-5%
   * - spare groups inside each channel
     - at least 2
     - at least 2
   * - spare grid over the logic region
     - 6 x 7
     - 4 x 12
   * - spare reach per clock domain
     - 300 um
     - 300 um

Each column stands against its core edge, its last sandwich flush with the
core's south edge and its first with the north edge, the portrait's within a
row. A channel opens away from its column, and no macro may stand between the
opening and the middle of the logic region. Judged against the landscape's
entry, the portrait fails 5 items: aspect, ``pin_sides`` (93 of 93 ports),
``macro_stack``, ``channel_openings`` and ``spare_grid`` (run r28).

Portrait pins
-------------

The slot has the phase demodulator to the north, the event processor to the
south and the chip's clock, reset and test logic to the west:

* North, on Metal2: ``demod_valid``, ``demod_ready``, ``demod_config``,
  ``demod_last``, ``demod_data[0]`` to ``[15]``, west to east, centred on the
  middle of the logic region (x about 599 um). The broadband pair and the
  input logic stand at the north end of the column.
* South, on Metal2: ``event_clk``, ``event_tvalid``, ``event_tready``,
  ``event_tlast``, ``event_tdata[0]`` to ``[31]``, west to east, centred on
  the same x, below the records, FIFO and output logic.
* West, on Metal3: ``core_rst_n``, ``scan_en``, ``core_clk`` and
  ``test_mode``, south to north at mid-height (about 1,591 um), where the
  clock root stands. The scan pairs follow their chains from the north: pair
  i stands at (i + 0.5) of 16 shares of the core height from the north edge,
  so the ``event_clk`` chain's pair (i = 15) is the southernmost, nearest the
  event ports.
* ``event_rst_n`` stands at the south end of the west edge, one share
  (193.7 um) above the core's south edge (y about 235 um), by the event
  logic.
* East: no pins.

``event_rst_n`` stood with the other control pins in the middle of the west
edge on the first layout. It drew the event reset synchronizer to (270, 900)
um, 500 um from the event gate at (460, 393) um, and the free-running
``event_clk`` leaves went to it: 44 free-running event buffers (18 on the
landscape) and 0.246 mW of leaves against 0.104 mW (run r28).

Portrait floorplan
------------------

.. code-block:: text

                         north: demod_*
     +------------------------------------+------------------+
     |                                    | broadband even   |
     |                                    |  channel    <-   |
     |                                    | broadband odd    |
     |                                    +------------------+
     |                                    | band 0           |
     |   band filters and detectors,      +------------------+
   W |   broadband and control logic,     | band 1           | E
     |   each filter by its own pair      +------------------+
     |                                    | band 2           |
     |   clock root by core_clk           +------------------+
     |                                    | band 3           |
     |   records, FIFO, output            +------------------+
     |                                    | band 4           |
     +------------------------------------+------------------+
                   south: event_clk, event_t*

The six sandwiches stand in one column against the core's east edge, the
macros from x = 1,168.16 to 1,952.64 um, broadband at the north by the
demodulator pins and then bands 0 to 4. Each pair faces itself across its
100 um channel as on the landscape (even macro R0 above, odd MX below), and
each channel opens west to its band's logic. The logic region runs from the
core's west edge (39.84 um) to the column's halo at 1,158.2 um, 1,118.4 um
wide, and timing-driven placement puts each band's logic there without
fences.

.. code-block:: text

   sandwich   = 2 x 191.34 + 100             = 482.68 um
   stack      = 6 x 482.68                   = 2,896.08 um of 3,099.60 um
   left       = 3,099.60 - 2,896.08          = 203.52 um
   gaps       = 203.52 / 5                   = 40.70 um
   logic      = 1,158.2 - 39.84              = 1,118.4 um wide

Each sandwich's foot is snapped down to the 3.78 um row grid, with band 4
flush with the core's south edge, so the gaps lie within one row of
40.70 um. With the feet on equal shares, the first signed-off layout failed
the kit's wells deck (NW.b1, at least 1.8 um of PWell between N-wells of
different nets) at band 0's odd macro and band 3's even macro. There the
first channel row began 2.03 um from the macro's pin edge (a row at
2,328.48 um over a macro top at 2,326.45 um) and turned its N-well toward the
macro's, 1.41 um apart. The landscape's south sandwiches stand on the grid
already.

A 40.70 um gap holds about 20.7 um of rows between the 10 um halos and is
open only at its west end. The placer filled those rows with band registers
far from their logic, so every gap is blocked whole for placement (5 gaps).
The landscape's wide gaps keep their outer halves blocked as before.

The channels stay 100 um tall. Other heights were tried on the first portrait
layout, which did not route: 110 um channels gave -2.822 ns at global route
and an overflow of 1, 80 um channels 5.2% of the die above 100% and overflow
on 78 gcell edges, and a 40 um cell keep-out west of the column an overflow
of 2 (run r28). The cause was the tie cells below, and with them placed under
their pins the 100 um channels route with no overflow. With the tie cells
placed, 80 um channels routed too, but the placement's tightest area rose to
131% against 119% and the share of the die above 100% to 0.9% against 0.2%,
at the channels' openings. The gaps that shorter channels would widen are
blocked for placement, so the 20 um they return serve nothing, and the
channels keep their tracks.

Each repair makes a tie cell for every macro pin tied to a constant, about
400 a pair (``A_BM``, ``A_BIST_DIN``, ``A_BIST_BM`` and control pins, spread
along the macro's 784 um edge), and leaves it where it finds room. On the
first portrait layout most stood at the channel openings, 326 ``tielo`` and
94 ``tiehi`` cells within 40 um of the broadband channel's opening, against
about 90 and 40 at a landscape channel. Their nets filled the channels'
horizontal tracks (Metal3 up to 104% and Metal5 up to 91% in 40 um bins at
the broadband opening, against 56 to 65% and 59 to 71% at the landscape's
band 2 opening). 726 nets went round the macros, over them on Metal5 and down
the 40 um east margin (116 on the landscape). The channel nets of broadband,
band 0, band 3 and band 4 had 317, 157, 191 and 215 detours of over 300 um
(bands 1 and 2: 3 and 0, the landscape 76 to 104 a channel), and the final
stage ended at -0.201 ns. After each repair a tie cell that drives the macro
pins of one pair alone now moves under the first of its pins, into the
channel (``channel_tie_cells``). The landscape keeps its tie cells where
repair puts them.

Portrait spare cells
--------------------

The spare groups follow release 1.3's rules (section `Spare cells`_). The centre region is the logic region, 39.8 to 1,158.2 um by
41.6 to 3,141.2 um, about 1,118 x 3,100 um. At a pitch of at most 300 um it
takes 4 columns of 279.6 um. Eleven rows of 281.8 um would leave a point
139.8 + 140.9 = 281 um from the nearest group, above the 270 um that
placement allows (the 300 um reach less 30 um for legalization). The grid
therefore has 12 rows (279.6 x 258.3 um, at most 269 um from a group), set
by a row pitch of at most 260 um, and 48 groups. The gaps are blocked and too
narrow for gap groups.

.. list-table:: Spare groups, run r28
   :header-rows: 1
   :widths: 50 25 25

   * - groups
     - portrait
     - landscape
   * - grid over the centre
     - 48 (4 x 12)
     - 42 (6 x 7)
   * - in the channels, two each
     - 12
     - 12
   * - in the column gaps
     - 0
     - 4
   * - on the small branches (configuration 4, records 2, event gate 2,
       free-running ``event_clk`` 2 and ``core_clk`` 2)
     - 12
     - 12
   * - added for the reach
     - 0
     - 0
   * - in all
     - 72 groups, 2,016 cells
     - 70 groups, 1,960 cells

On the routed layout of run r28 the farthest ``core_clk`` register is 268 um
and the farthest ``event_clk`` register 157 um from a group of its domain
(floorplan check, ``spare_reach``). The table
below is generated from the routed layout of run r28.

.. include:: portrait_spare_groups.rst

Portrait clock tree
-------------------

The tree has release 1.5's structure (sections `Clock tree`_ and `Macro
branches`_), rooted by the west pins. Two ``sg13g2_buf_16`` root buffers
stand 10 um inside the core beside the ``core_clk`` pin, the gate copies of
the six macro branches in a row 24 um inside, and the 13 unit clock gates in
a row level with the pin, centred at (191.84, 1,593.48) um. Each gate's head
drives trunks of ``sg13g2_buf_16`` to its taps, and the tree builder builds
the leaves below them.

The macro branches run from their gate copies without delay buffers, in
stages of up to 1,450 um, and the trim aims into the lead window as on the
landscape. The broadband and band 4 branches both run about 2,800 um from the
copies. At 1,400 um a stage, band 4's branch took three stages (four cells)
and the others two. At 1,450 um every branch takes two stages (three cells),
which meets finding H4 on this layout. The landscape keeps 1,400 um stages
and band 2's third stage, because its layout does not change.

The free-running trunks use ``sg13g2_buf_8`` in place of ``sg13g2_buf_16``.
Of the 251 ungated core registers, ``u_input``'s 125 lie by the demodulator
pins at the north edge and ``u_control``'s 118 are spread, far from a root
at mid-height. On the first layout they took four taps with 5, 2, 4 and 2
trunk stages of ``sg13g2_buf_16`` (the landscape three taps with 4, 3 and 1),
and the free-running buffers drew 1.566 mW against the landscape's 1.277 mW.
The idle power of that layout was 2.434 mW at the typical corner, over the
ceiling of 2.226 mW. With ``event_rst_n`` at the south end, the layout with
the snapped stack idled at 2.096 mW with ``sg13g2_buf_16`` trunks and at
1.944 mW with ``sg13g2_buf_8`` trunks, whose free-running buffers draw
1.080 mW (run r28).

The event clock keeps its two branches, the event gate's and the ungated
registers'. The event gate stood at (460, 393) um on the first layout, by the
records and FIFO logic near the event pins, and the free-running
``event_clk`` leaves follow the event reset synchronizer, which is why
``event_rst_n`` stands at the south end of the west edge (section `Portrait
pins`_). With the pin there, a trial of the snapped stack had 21 event clock
buffers where the first layout had 44.

Measured on the portrait
------------------------

The release layout of run r28 (commit 0be4a74) beside the landscape at
125 MHz (run r26), at the slow corner unless stated. Sign-off's figures and
the project's own checks:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - portrait (r28)
     - landscape (r26)
   * - worst setup, ``func`` and ``shift``
     - +0.640 and +2.872 ns
     - +1.060 and +3.104 ns
   * - worst setup, ``func``, fast corner
     - +3.514 ns
     - +3.777 ns
   * - worst hold, fast and slow
     - +0.069 and +0.338 ns
     - +0.075 and +0.277 ns
   * - register skew, sign-off and clock report
     - 0.258 and 0.246 ns
     - 0.224 and 0.243 ns
   * - mean register insertion, sign-off and clock report
     - 2.268 and 2.326 ns
     - 2.256 and 2.314 ns
   * - leads over the earliest capture flop, slow and fast
     - 1.387 to 1.520 and 0.561 to 0.645 ns
     - 1.357 to 1.694 and 0.544 to 0.703 ns
   * - slowest read (clock report)
     - 8.239 ns
     - 8.055 ns
   * - ``A_CLK`` slew, slow and fast (clock report)
     - 0.047 and 0.024 ns
     - 0.048 and 0.025 ns
   * - clock slew, worst (sign-off)
     - 85.4 ps
     - 81.2 ps
   * - hold cells, spare delay cells apart
     - 577
     - 547
   * - standard cells, typical, full load and idle
     - 107.762 and 1.944 mW (1.80%)
     - 106.857 and 2.142 mW (2.00%)
   * - standard cells of sign-off's workload
     - 129.96 mW
     - 129.15 mW
   * - whole block under sign-off's workload
     - 175.45 mW
     - 174.64 mW
   * - static IR drop
     - 0.1605% (1.926 mV)
     - 0.126% (1.51 mV)
   * - wire length
     - 5.39 m
     - 6.16 m
   * - placed cells
     - 107,621
     - 108,359
   * - spare groups
     - 72, 2,016 cells
     - 70, 1,960 cells
   * - DRC and LVS
     - drc 3 of 3, lvs 10 of 10; the kit's extra rules (862) in a run of
       their own, no marker
     - the same (extra rules in run r26)
   * - sign-off
     - ``SIGNOFF PASS``, 30 checks
     - ``SIGNOFF PASS``, 30 checks

Every target of the 125 MHz grade is met. The worst path is a register path
of band 0's filter (+0.641 ns in the timing classes on sign-off's
parasitics), and every read keeps +0.975 ns (band 4) to +1.222 ns
(broadband). The portrait's setup slack is 0.42 ns below the landscape's at
8.0 ns and 0.24 ns above the target, and its routed wire is 0.77 m
shorter. The scan chains keep the landscape's lengths, 15 of 1,119 or 1,120 flops on ``core_clk`` and one of 131 on
``event_clk``.

The pictures of the portrait are made by ``make FLOORPLAN=portrait pictures``
from the routed layout of run r28, in the forms of the landscape's.
``doc/portrait_layout.png`` is the routed layout with its grid, and
``doc/portrait_units.png`` colours the standard cells by unit, with each
band filter beside its own pair's channel opening and the records, FIFO and
output logic in the south-west by the event pins.
``doc/portrait_clock_tree.png`` shows the core clock's upper levels from the
root by the ``core_clk`` pin on the west edge, with the macro branches
running east to the channels, and ``doc/portrait_spares.png`` the 72 spare
groups coloured by clock branch.
