======================
das_frontend interface
======================

The block takes one valid/ready stream from the phase demodulator on the core
clock and gives one AXI4-Stream of 32-bit words to the event processor on the
event clock. The two clocks are asynchronous, and each has its own reset.
Configuration travels in the input stream as flagged beats between pulses, and
no register can be read back. The function behind the ports and the register
map are in *das_frontend specification*.

Ports
=====

Ports are listed in the order of the module header. Every port of the
``func`` mode is registered at the boundary: ``demod_ready``,
``event_tvalid``, ``event_tdata`` and ``event_tlast`` come straight from
flops, the ``demod_*`` inputs go straight into flops, and ``event_tready``
goes only into the output slice.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 10 8 52

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 125 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, asserted low
   * - ``event_clk``
     - in
     - 1
     -
     - east
     - event clock from the event processor, 100 MHz
   * - ``event_rst_n``
     - in
     - 1
     - async
     - south
     - event reset, asserted low
   * - ``demod_valid``
     - in
     - 1
     - core
     - west
     - beat offered
   * - ``demod_ready``
     - out
     - 1
     - core
     - west
     - beat can be taken
   * - ``demod_data``
     - in
     - 16
     - core
     - west
     - strain rate (two's complement), or a configuration address or value
   * - ``demod_last``
     - in
     - 1
     - core
     - west
     - last position of a pulse, or the value beat of a configuration pair
   * - ``demod_config``
     - in
     - 1
     - core
     - west
     - beat is a configuration word
   * - ``event_tvalid``
     - out
     - 1
     - event
     - east
     - AXI4-Stream valid
   * - ``event_tready``
     - in
     - 1
     - event
     - east
     - AXI4-Stream ready
   * - ``event_tdata``
     - out
     - 32
     - event
     - east
     - record or summary word
   * - ``event_tlast``
     - out
     - 1
     - event
     - east
     - high on a summary word
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - clock gates open, reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     -
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - south
     - scan chain outputs

Port timing is taken from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - ports
     - input delay
     - output delay
     - external driver and load
   * - ``demod_*``
     - 3.2 ns
     - 3.2 ns
     - ``sg13g2_buf_4`` driver, 10 fF on outputs
   * - ``event_t*``
     - 5.0 ns
     - 5.0 ns
     - ``sg13g2_buf_4`` driver, 20 fF on outputs
   * - ``scan_*`` (``shift`` mode)
     - 10 ns
     - 10 ns
     - 25% of the 40 ns shift period

In ``func`` mode ``test_mode`` and ``scan_en`` must be 0, ``scan_in`` is
ignored and ``scan_out`` has no meaning. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 are on the core clock and chain 15 on the
event clock. In ``shift`` mode both are 1 and both clocks run at 40 ns.


Input stream
============

A beat is transferred at a rising edge of ``core_clk`` at which
``demod_valid`` and ``demod_ready`` are both high. Until a beat is
transferred, the source may change it or lower ``demod_valid``. Beats are
told apart by ``demod_config`` and ``demod_last``:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - ``demod_config``
     - ``demod_last``
     - beat
   * - 0
     - 0
     - position of a pulse
   * - 0
     - 1
     - last position of a pulse
   * - 1
     - 0
     - configuration address, ``demod_data[7:0]`` (bits [15:8] are ignored)
   * - 1
     - 1
     - configuration value, ``demod_data[15:0]``

Pulses
------

A pulse is a run of unflagged beats ended by one with ``demod_last`` high.
Positions count from 0 at the first unflagged beat after the previous pulse's
last beat. A pulse normally carries 64 to 1,024 positions, one per cycle, with
gaps only between pulses. Gaps inside a pulse are processed by the same rules.
Pulses shorter than 64 positions are outside this specification. A position's
state may then be read again before its write-back, so the results of such a
pulse and of the frame that holds it are undefined. Beats at position 1024 and
above are dropped and counted as input errors, and the ``demod_last`` of such a
beat still ends the pulse.

Frames are ``FRAME_PULSES`` pulses each. The first frame after a core reset is
frame 0 and starts as described in `After a core reset`_.

Configuration writes
--------------------

A configuration write is an address beat followed, as the next accepted beat,
by its value beat. Cycles with ``demod_valid`` low may come between them. Both
must be sent between pulses, that is after a pulse's last beat and before the
next pulse's first beat. The value goes into the shadow register at the
address, clamped to the register's range. A write to an unmapped address
changes no register and is no error, but it still counts as a pending write for
the copy (`Timing of demod_ready`_). The addresses, ranges and reset values are in
*das_frontend specification*, section Configuration registers.

The shadow registers are copied to the active set at the first position beat
of a frame, if any write is pending. A write whose value beat is accepted
before that beat applies from that frame on, and one accepted later applies
from the next frame. Every frame runs with one set of values.

The pair state is IDLE or HAVE_ADDR and changes only on accepted beats.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - state and beat
     - outcome
     - errors counted
   * - IDLE, address beat
     - address stored, HAVE_ADDR
     - none
   * - HAVE_ADDR, value beat
     - shadow written, IDLE
     - none
   * - IDLE, value beat
     - beat dropped
     - one
   * - HAVE_ADDR, address beat
     - stored address dropped, the new address is stored
     - one
   * - HAVE_ADDR, position beat
     - stored address dropped, IDLE, the beat is then processed normally
     - one
   * - flagged beat inside a pulse
     - beat dropped, IDLE, the pulse goes on (its ``demod_last`` does not end
       the pulse)
     - one

Input errors
------------

Each of these beats counts one input error: a position beat at position 1024
or above, a flagged beat inside a pulse, a value beat with no stored address,
and a stored address lost to any beat but its value.

Errors accepted after the last beat of frame F-1 up to and including the last
beat of frame F are reported in frame F's summary. Errors counted during pulse
synchronization after a core reset go to frame 0. The count saturates at 511.

Timing of demod_ready
---------------------

``demod_ready`` comes from a flop, and the source must never assume it high.
It falls with the assertion of ``core_rst_n`` and stays low through the reset
synchronizer and the SRAM clear. Counting core edges from the first rising
edge of ``core_clk`` after ``core_rst_n`` rises, which is edge 1, it rises at
edge 515 (*das_frontend specification*, section Resets).

From then on ``demod_ready`` follows from the accepted beats alone, so a
testbench can predict it in every cycle. The block holds at most two beats,
one in the input register and one in the alignment register, and issues
position p of a pulse into the pipeline only at an edge whose number has the
parity of p. At each edge, in this order:

#. The beat in the alignment register is issued if the edge has its parity,
   unless it is held for the copy.
#. The beat in the input register leaves it if the alignment register was
   empty or has just issued. A position beat is then issued at once if the
   alignment register was empty, the edge has its parity and the beat is not
   held. Otherwise it moves into the alignment register. Any other beat
   (flagged, discarded during pulse synchronization, or at position 1024 and
   above) leaves without an issue.
#. A beat accepted at the edge enters the input register.

After the edge ``demod_ready`` is low if both registers hold a beat and the
beat in the alignment register either does not have the parity of the next
edge or is a frame's first position while a write is pending. Otherwise it is
high.

A write is pending from the edge at which its value beat leaves the input
register until the next frame's first position (position 0 of its first
pulse) is issued, which makes the copy. Every configuration write counts, also
one to an unmapped address. While a write is pending, the frame's first
position is held at the edge right after the value beat left and at every edge
up to and including the 46th after the last issue.

In normal operation this gives two kinds of low cycles:

* One cycle, at most once per pulse, when a pulse's first position moves into
  the alignment register with a beat behind it, as the previous pulse's last
  position of the same parity leaves it. That happens only after a pulse with
  an odd number of positions that passed through the alignment register.
* At the start of a frame with a write pending, the frame's first beat and at
  most one more are accepted, and then ``demod_ready`` is low until the copy.
  The copy waits until the previous frame has left the pipelines, the
  detectors and the record builder, about 50 core cycles after its last beat
  (*das_frontend specification*, section Configuration registers). A pending
  summary never extends the wait, and with the 225 spare cycles of a full-load
  pulse period it costs no throughput.

At full load (1,024 positions every 1,250 core cycles) the block takes every
position without loss.


Output stream
=============

A word is transferred at a rising edge of ``event_clk`` at which
``event_tvalid`` and ``event_tready`` are both high. Once ``event_tvalid`` is
high it stays high, with ``event_tdata`` and ``event_tlast`` unchanged, until
the word is transferred. Only ``event_rst_n`` can withdraw it.
``event_tready`` may stay low for any length of time. There are no other
AXI4-Stream signals.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - word
     - fields
     - ``event_tlast``
   * - record
     - position [31:22], band mask [21:17] (bit b for band b, bits at and
       above ``BANDS`` zero), zero-crossing count [16:7], low seven bits of the
       frame number [6:0]
     - 0
   * - summary
     - frame number [31:20], dropped records [19:9] (saturates at 2,047),
       input errors [8:0] (saturates at 511)
     - 1

The frame number counts frames since the core reset from 0 and wraps at 4096.
Each frame gives its records in position order, one for each position of its
last pulse that raised an event in any band (in at least two bands while
``COINCIDENCE`` is set) and is not below ``FIRST_POSITION``, and then its
summary word, also when it has no record. The summary leaves only after the
frame's last beat, so a last pulse that runs on past position 1023 holds it
until its ``demod_last`` beat has been accepted.
``FIRST_POSITION`` (address 0x07, new in release 1.1, reset 0) blanks the
lead-in cable. A position below it gives no record, does not count as dropped
and leaves the summary word unchanged, while its state is updated and it still
serves as a reference cell for its neighbours. The value that decides frame F's
records is the one active during frame F, and a write takes effect from the next
frame like every other register (`Configuration writes`_).

``COINCIDENCE`` (address 0x08, new in release 1.4, reset 0) asks for records
of coincident bands only. Any nonzero value written sets it to 1 (the 16-bit
value is read as unsigned and clamped to 1). While it is 0 the block behaves
exactly as release 1.3. While it is 1 a position gives a record only if at
least two bits of its band mask are set, that is, if at least two of the bands
raised an event there. A position with an event in one band only then gives no
record and does not count as dropped, and positions below ``FIRST_POSITION``
stay blanked whatever their bands. Filter state, energies, backgrounds,
windows, zero-crossing counts, input errors and the summary word are not
affected. Like ``FIRST_POSITION``, the value that decides frame F's records is
the one active during frame F. Release 1.3 and earlier have no such register:
there a write to 0x08 is a write to an unmapped address. Address 0x06 stays
unmapped in every release.

Frame 0 never has a record, because every position first loads its backgrounds
on the last pulse of its first frame.

Full FIFO
---------

Words cross through a 48-entry FIFO into a two-entry output slice.

* A record is written only while at least two FIFO entries are free and no
  summary is pending. Otherwise it is dropped and counted in the dropped
  records of its own frame. Only positions at or above ``FIRST_POSITION``
  give records, so a blanked position takes no entry and is never counted.
  Likewise, while ``COINCIDENCE`` is set, a position with an event in one band
  only takes no entry and is never counted.
* A summary is written if at least one entry is free. Otherwise it is
  pending, and it is written as soon as an entry frees, behind the words
  already in the FIFO.
* Records that arrive while a summary is pending are dropped and counted in
  their own, later frame.
* If the next frame's summary falls due while one is still pending, the two
  merge into one word with the newer frame number and the saturating sums of
  both dropped counts and both error counts. The older frame's summary is not
  sent.

The write side sees the read pointer four core cycles late, so a freed entry
can be used only after that. Which records are dropped therefore depends on
when ``event_tready`` was high. For frames whose dropped count does not
saturate and during which no event reset is asserted, the dropped counts and
the records delivered add up to the number of records that the frames raised
at positions at or above ``FIRST_POSITION``, counting in a frame with
``COINCIDENCE`` set only the positions with events in at least two bands.
For example, with ``event_tready`` low from before a frame's first record until
after its summary, and the FIFO and slice empty at the start, the first 49
records are kept (two in the slice and 47 in the FIFO), any later record of
the frame is dropped, and the summary takes the last entry.

The latency from a frame's last beat to its words is not fixed, and a
testbench must compare words in order without cycle timing.


Resets
======

Each reset is asserted asynchronously and must be held low for at least
80 ns (10 core cycles, 8 event cycles). The derivation is in
*das_frontend specification*, section Resets. No port accepts a transfer while
the logic behind it is in reset. The two resets may be asserted and released
in any order and may overlap. After power-up the event port's words are
undefined until ``core_rst_n`` has been asserted once, so both resets are
asserted together at power-up.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - demodulator port
     - event port
   * - core alone
     - ``demod_ready`` falls with the assertion, so a beat offered then stays
       with the source. After the release it stays low for the SRAM clear and
       then pulse synchronization follows. Settings return to their reset
       values. The frame in progress is lost without a summary, and frame
       numbers restart at 0.
     - Of the words written before the reset and not yet sent, an in-order
       prefix is delivered, followed by the words of the new frames from
       frame 0's summary on. The prefix holds at least the words in the slice
       (up to two), which keep ``event_tvalid`` high and are sent normally,
       and may hold up to three FIFO words, which the event side reads in
       the 28 ns after the assertion before it blocks reads. The other FIFO
       words are lost.
   * - event alone
     - Not affected. Beats are taken and processed as usual.
     - ``event_tvalid`` falls with the assertion, ``event_tready`` is ignored,
       and the slice and FIFO are emptied without a transfer. Until the core
       side sees the release, the FIFO counts as full (records dropped and
       counted, summaries pending or merged). Words written in the few core
       cycles before the core side sees the assertion are lost without being
       counted.
   * - both
     - As for the core reset alone.
     - Nothing written before the reset is sent. The first word is frame 0's
       summary.

In the first cycle after a reset ends, the port of that reset's own domain
refuses an access. After a core reset ``demod_ready`` is low during the SRAM
clear, and after an event reset ``event_tvalid`` stays low until a new word
has crossed the FIFO. The other port is not held by this rule, so after a core
reset alone the event port may still offer a held word.

After a core reset
------------------

The block does not know where the demodulator is in its pulse. Once the SRAM
clear is over, it accepts and discards unflagged beats up to and including the
first unflagged beat with ``demod_last`` high. These beats are not errors.
A discarded beat that finds an address stored drops it, which counts one
error, as in the pair-state table.
Flagged beats in this phase go through the pair state as usual, so a
configuration write sent now applies from frame 0, and its errors count in
frame 0. The next unflagged beat is position 0 of pulse 0 of frame 0. A core
reset between pulses therefore discards the whole next pulse.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - resource
     - requests
     - outcome
   * - shadow and active registers
     - a configuration write and the first beat of a frame
     - Decided by stream order, since both are beats of one stream. A write
       accepted before the frame's first position beat applies to that frame,
       one accepted after it to the next.
   * - shadow register
     - two writes to one address before a frame starts
     - The later value is used.
   * - active registers
     - the copy and the previous frame still in flight
     - The copy waits until the previous frame has left the pipelines,
       detectors and record builder, with ``demod_ready`` low. It never waits
       for a pending summary.
   * - FIFO entry
     - a record and the last free entry
     - The record is dropped and counted, and the entry stays for the summary.
   * - FIFO entry
     - a record and a pending summary
     - The record is dropped and counted in its own frame.
   * - FIFO entry
     - a summary and a full FIFO
     - The summary is pending until an entry frees.
   * - FIFO entry
     - a pending summary and the next summary
     - They merge into one word with the newer frame number.
   * - FIFO entry
     - a write and a read of one entry
     - Cannot meet. Each side sees the other's pointer four cycles late, so it
       writes only entries that are surely free and reads only entries that
       are surely written.
   * - output slice
     - a held word and a core reset
     - The word is kept and sent.
   * - band or broadband macro
     - a read and a write-back
     - Cannot meet. Bank k is read only in cycles of phase k. Every
       write-back to bank k lands 13 cycles (band) or 5 cycles (broadband)
       after a read of bank k, on the other phase, because both turnarounds
       are odd.
   * - any macro
     - the SRAM clear and a beat
     - Cannot meet. ``demod_ready`` is low during the clear.
   * - error count
     - an error and the end of a frame
     - An error up to and including the frame's last beat counts in that frame,
       a later one in the next.
   * - FIFO pointers
     - a core reset and the event side's read of an empty FIFO
     - The event side sees the reset two cycles before the cleared pointer,
       so it blocks reads before the pointers can disagree. No old word is
       sent.
   * - FIFO pointers
     - an event reset during standby
     - The FIFO write side's clock gate opens while the core side sees the
       reset, so the write pointer is cleared and no old word is sent after
       the release.
