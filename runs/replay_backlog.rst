Return to live with frames waiting
==================================

The bench test ``replay_backlog`` returns to live while frames of 610 entries, taken at every VSYNC of live frames
of 400 pixel clocks, wait behind a slipped frame. With ``+waiting=2`` it failed with 22 errors at both
``+pix_ns=40`` and ``+pix_ns=13.333``: one taken frame never played, live pixels came back two frames early,
``STATUS.REPLAY_ACTIVE`` stayed at 1, and the next session started with a stale frame instead of recorded frame 0.
With ``+waiting=1`` it passed. With four and eight frames waiting, ``REPLAY_PLAYED`` read 13 where 12 frames had
been requested, and 25 where 20 had.

Cause
-----

The run was traced in a VCD of ``injection_select``, ``replay_engine`` and the replay FIFO from a scratch Verilator
build of the bench. ``injection_select`` kept the releases owed behind a playing frame in one flag,
``release_pending``, updated as ``continuing ? (release_pending | release_due) : (release_pending & release_due)``.
A release that came while a frame played and while one release was already owed was therefore lost. The lines
below are the release events of ``+waiting=2 +pix_ns=40``, one per ``clk_pix`` edge, with the values of the cycle
that the edge ends::

      57621.500 ns  VSYNC 4  slot 1440  playing=1 pending=0  release_due, slip
      73621.500 ns  VSYNC 5  slot 1840  playing=1 pending=0  release_due, slip
      89621.500 ns  VSYNC 6  slot 2240  playing=1 pending=1  release_due, slip   <- release lost
      90381.500 ns  VSYNC 6  slot 2259  playing=1 pending=1  last entry popped
      90421.500 ns  VSYNC 6  slot 2260  playing=0 pending=1  start

The state lost is the second owed release. It is lost at the ``clk_pix`` edge at 89,621.5 ns, which ends the slot
of the sixth live VSYNC (the fourth release of the session), where ``release_due``, ``continuing`` and
``release_pending`` were all 1. At ``+pix_ns=13.333`` the same release is lost at the same VSYNC, at 31,196.4 ns.
The frame that the release stood for, the sixth of the session (recorded frame 5), was never released. Its first
16 entries stayed at the head of the replay FIFO, the FIFO stayed full, ring reads stopped and its grant never
retired (``grant_write`` 6, ``grant_head`` 5), so ``replay_active = session | (grant_write != grant_head)`` stayed
at 1 after the live sample. Live pixels came back at VSYNC 11, and the release of the next session at VSYNC 18
played recorded frame 5.

With more frames waiting a release is lost in every third live frame, at VSYNCs 6, 9 and 12 for four waiting and
at VSYNCs 6, 9, ..., 24 (seven) for eight. The ring then fills behind the frames that never play: with four waiting
the requests stopped at entry 434 of recorded frame 11 with the ring at its limit of 1,024, so the frame taken by
the next session was counted in ``REPLAY_PLAYED`` at its sample, as the interface document (Replay) requires, but
was never requested. The count of 13 against 12 requests, and of 25 against 20, is therefore a result of the
lost releases and not of the counter.

Fix
---

``release_pending`` is now the nonzero flag of a 5-bit count of owed releases, ``release_count``. A slip adds one,
a frame started from the count takes one, a slip in the same slot as such a start leaves it, and the count stops
at 16. Two more cases lost releases in the same way, and the same change mends them:

* A frame that underran across a live VSYNC was ended there, because every frame that played with the replay FIFO
  empty at a live VSYNC was ended, and the rest of it played under the next release. In a scratch run with the
  read link ready in 80% of its cycles at 75 MHz (390-entry frames in 400-clock frames, 24 samples) this
  happened at VSYNCs 14 and 24 with the count alone, and the last two taken frames never played. Only a frame
  that a core reset flushed (``frame_flushed``) is now ended at the next VSYNC. While a core reset lasts, the
  count is cleared, both timers are disarmed and the sample of the last VSYNC is dropped, so that no release is
  left without a frame.
* A sample that the replay engine refuses because sixteen taken frames wait still made a release. With sixteen
  due to wait, two of 47 samples are refused, and the count alone left one release without a frame: live pixels
  came back one frame late, ``REPLAY_UNDERRUNS`` read 550 and ``REPLAY_SLIPS`` 46 instead of 44. The engine now
  flips ``refusal_toggle`` for each refused sample, the register file sends it as bit 35 of the settings word,
  and ``injection_select`` releases nothing at the next VSYNC for a dropped sample. The toggle arrived 11 to 13
  pixel clocks after the VSYNC at 75 MHz and 7 to 8 at 25 MHz.

Results
-------

Bench test ``replay_backlog``, before and after, at both pixel clocks (the figures were the same at both):

.. list-table::
   :header-rows: 1

   * - Frames waiting
     - Errors before
     - Errors after
     - Live pixels back at VSYNC, before / after / due
     - STATUS in the first live frame, before / after
     - First frame of the next session, before / after
   * - 1
     - 0
     - 0
     - 8 / 8 / 8
     - 0x07 / 0x07
     - 0 / 0
   * - 2
     - 22
     - 0
     - 11 / 13 / 13
     - 0x87 / 0x07
     - 5 / 0
   * - 4
     - 22
     - 0
     - 17 / 22 / 22
     - 0x87 / 0x07
     - 9 / 0
   * - 8
     - 8
     - 0
     - 29 / 40 / 40
     - 0x87 / 0x07
     - 17 / 0

The before figures come from the bench as it stood at the start (the test for one to eight frames waiting), with
the grant gate change already in the RTL. The after figures come from the extended bench, which runs the same
returns in the ``replay`` test and in ``make bench-misses``, and adds sixteen frames due to wait. A scratch build
of the extended bench on the committed RTL failed every one of these returns: both ``replay`` runs stopped at the
error limit, and the six ``replay_backlog`` entries of the misses list gave 23, 23, 23, 9, 11 and 11 errors.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``make bench-direct``, 12 runs
     - 12 pass (6 min 46 s)
     - 12 pass (7 min 37 s), with ``replay`` now covering 1, 2, 4, 8 and 16 waiting at both pixel clocks
   * - ``make bench-misses``, 6 entries
     - not run, and the two entries then listed failed with 22 errors each when run on their own
     - 6 pass
   * - ``make xcheck xcheck-bad``
     - not run
     - XCHECK PASS (704 checks, 0 unknown bits), and the check without resets fails as it must
   * - ``verilator --lint-only -Wall``
     - 17 warnings, 2 in the RTL
     - the same 17 warnings
   * - bench figures (pairs per kcycle, live latency)
     - 1000, 1000, 5
     - 1000, 1000, 5

Scratch runs, not kept in the bench, checked the final RTL further, and all 129 passed on the panel model:

* returns with 1, 2, 4, 8, 12 and 14 frames waiting at both pixel clocks, and ``replay_backlog`` with
  ``+waiting=1,2,4,8,15,16``, where 1 and 2 of the samples are refused;
* offsets of 1 to 5, 37, 123 and 450 pixel clocks;
* frame lengths of 598 to 602 and 639 to 641 entries with offsets 0 to 5, which put a frame boundary at every slot
  from 12 before to 17 after the first live VSYNC, and from 5 before to 9 after the last release;
* a core reset and a pixel reset with 4 and 16 frames waiting, after which live pixels came back,
  ``REPLAY_ACTIVE`` was 0 and the next session started at frame 0;
* 60 samples of 60-entry frames in live frames of 36 pixel clocks, of which 51 were taken: all 51 played,
  ``REPLAY_SLIPS`` read 50 and ``REPLAY_UNDERRUNS`` 0, where the count alone had left one release without a frame
  (36 underruns and live pixels one frame late);
* underrun-caused slips from a read link ready in 75, 80, 85 and 90% of its cycles at 75 MHz, with up to three
  releases owed, and from a read link stalled until just before and just after the VSYNC that follows the first
  release;
* the read link at its shortest latency, where the first entry of a frame was read at the fourth edge after the
  edge that issued its request, as the cycle count in the specification (RTL freeze) gives.

What was not checked
--------------------

``make synth`` of the change gave 38,032 logic cells and 10,033 flops, against 37,626 and 10,021 for the same run
on the committed RTL. The 12 flops are the new state, and the rest of the difference comes from a different
mapping of the logic. The change has not been placed, routed or signed off, so its timing and the clock-domain
crossing check of the wider settings word are open. The mutants and coverage of the sign-off bench were not run.
The Murphi models of the replay refill do not read the release state, so they were not changed. A refusal toggle
that arrived after the next live VSYNC, which needs live frames shorter than about 25 pixel clocks, would leave a
release without a frame, and no run covered it. Nor did any run cover two timers that fall due in one slot, which
an offset lowered by exactly one frame length can cause and which still counts as one release.

Release count faults from the design review
===========================================

The design review of the release count found five faults in ``injection_select``, listed in the design review
(Review of the release count, the refusal toggle and the grant gate enables). Four were mended in the RTL, and the
fifth, a late refusal toggle, is met by a minimum live frame length of 36 pixel clocks in the interface document
(Injection select), derived in the specification (Crossings).

Cause
-----

``release_due`` was one bit, so a timer that fell due with the VSYNC release or with the other timer gave one
release for two samples. The blanking of a live frame looked at ``timer_busy``, which is 0 for a timer due in the
VSYNC slot itself, so the last release of a session could cut into the first live frame. A release waiting at its
third VSYNC was forced only when a new timed release needed its timer. The totals of slips and underruns for the
next VSYNC event were not cleared by a core reset, so a slip from before the reset reached ``REPLAY_SLIPS``.

Fix
---

``release_number`` counts up to three releases in a slot, and ``release_count`` and the slip total take all of
them. ``release_pending`` stays a flop and is loaded with whether the next count is above zero. A timer armed at
the VSYNC, due or not, now blanks the live frame. ``release_late`` marks a timer that has passed one VSYNC, and
that timer is released and freed at the next VSYNC, which replaces ``timer_oldest``. A core reset clears
``slip_total`` and ``underrun_total``.

Results
-------

A scratch testbench of ``injection_select`` alone (live frames of 400 pixel clocks, 300-entry frames, a FIFO model
that holds whole frames) was run on the committed and on the changed RTL. It is not part of the bench. Slot
numbers are those of that testbench and differ from the review's by one frame.

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
   * - offset 400, return to live
     - live pairs from 2300
     - blanking to the VSYNC, live pairs from 2400
   * - offset 800, return to live
     - live pairs from 2700
     - live pairs from 2800
   * - offset 400 lowered to 0
     - 4 of 5 frames played, 1 left in the FIFO, 0 slips
     - 5 of 5 played, 3 slips, live pairs from 2800
   * - offset 600 lowered to 200
     - 4 of 5 frames played, 1 left in the FIFO, 0 slips
     - 5 of 5 played, 3 slips, live pairs from 3200
   * - offset 850, live sample at 2000
     - frames start at 1600, 2000, 2450, 2850
     - frames start at 1600, 2000, 2400, 2800
   * - offset 850, refused sample at 2000
     - frames start at 1600, 2000, 2450, 2850
     - frames start at 1600, 2000, 2400, 2800
   * - 450-entry frames at offset 0, core reset at 2100
     - the event after the reset carries 1 slip
     - the event after the reset carries 0 slips

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make bench-direct``, 12 runs
     - 12 pass (8 min 38 s with the build)
   * - ``make bench-misses``, 6 entries
     - 6 pass
   * - ``make xcheck xcheck-bad``
     - XCHECK PASS (704 checks, 0 unknown bits), and the check without resets fails as it must
   * - ``verilator --lint-only -Wall``
     - the same 17 warnings as the committed RTL, none in ``injection_select``
   * - bench test ``release_review`` (cases ``offset_frame``, ``two_due``, ``third_vsync``, ``slips_reset``)
     - pass at ``+pix_ns=40`` and ``+pix_ns=13.333``, on a build of the bench as it stood in the working tree

What was not checked
--------------------

The change has not been synthesized, placed, routed or signed off, and the mutants and coverage of the sign-off
bench were not run. No bench run has live frames shorter than 36 pixel clocks with a refusal, so the margin of the
minimum length rests on the count in the specification and on the review's measurement. ``release_review`` was
not run on the committed RTL, so this record does not show it failing there.
