..
   ============================================================================
   bench-1.rst : the bench's due-order checks and flush round
   ============================================================================

================================================
bench-1: due-order checks and a flush round
================================================

Two one-line faults in the RTL passed every run of the bench at commit
571123c. The bench of commit 4f3d879 adds a check for each; the RTL is the
frozen RTL of 6438124, unchanged.

.. list-table:: Faults and the checks that now fail on them
   :header-rows: 1
   :widths: 24 38 38

   * - fault (one line deleted)
     - check added (run)
     - failure on the faulty RTL
   * - rtl/cwm_scheduler.sv, line 115, ``difference = second - first;``:
       the ticket difference of ``older()`` is left unset, so every waiting
       channel is a head and the fixed channel priority decides
     - every symbol start of the ``workload`` run is judged against the
       due times of the other channels' next symbols (specification section
       6.2), with a margin of 4 core cycles; the ``backpressure`` run ends
       with a round in which channel 2 falls due first, channel 3 1,000
       cycles later and channels 0 and 1 in one cycle 2,000 cycles later,
       so three symbols wait and must follow as 3, 0, 1
     - ``workload``: "symbol 0 of channel 2, due at 30609, starts at 34443
       ahead of symbol 0 of channel 0, due at 30601" (cycle 34,442);
       ``backpressure``: "symbol 0 of channel 1, due at 130009, starts at
       131843 ahead of symbol 0 of channel 3, due at 129009" (cycle 131,842)
   * - rtl/cwm_frame_buffer.sv, line 366, ``splice_last = flush_open ?
       frame_address[10:5] : tail_block[flush_queue];``: a flush of a queue
       with no open frame leaves the free list's tail at the block last
       written, not at the flushed queue's tail block
     - the ``blocks`` run ends with a round in which queue 0 takes 600
       bytes of whole frames and queue 1 then 900 bytes, queue 0 is
       flushed by its profile enable, and five payloads to channels 1 to 3
       allocate past the flushed blocks while queue 1 waits; every frame of
       queue 1 must come out whole (specification sections 3.3 and 4.4)
     - ``blocks``: "queue 1: codeword (record 008000086000) byte 0 is c1,
       expected byte 0 of frame 112 (194 bytes)" (cycle 130,758)

A probe that reverses the scheduler's tie order (``d < c`` made ``d > c``
where tickets are issued) fails only the tie check of the ``backpressure``
round: "first symbol of channel 1 started at 135711, not after that of
channel 0 at 139511". Each faulty RTL was run as a scratch checkout with
the bench of 4f3d879 by ``signoff run --only bench``; the faulty RTL is not
committed.

Figures
=======

.. list-table:: The test command at 4f3d879 (lock, design, bench, coverage, mutants; 8 jobs, 2 min 48 s)
   :header-rows: 1

   * - check
     - bench of 571123c (signoff-20)
     - bench of 4f3d879 (bench-1)
   * - bench
     - 16 of 16 items
     - 16 of 16 items
   * - coverage
     - lines 99.7%, branches 99.0%
     - lines 99.665% (1,786 of 1,792), branches 99.015% (804 of 812)
   * - mutants
     - 30 of 30, 20 of 20 in control logic
     - 30 of 30, 20 of 20 in control logic
   * - ``backpressure`` run
     - 106,999 cycles
     - 143,403 cycles
   * - ``blocks`` run
     - 60,179 cycles
     - 144,695 cycles

In the flush round, 70 blocks are allocated between the flush and the
builder's first read of queue 1, and the 57th is the first past the flushed
blocks (51 blocks free before the flush, 5 flushed), counted at seed 10 by a
monitor in a scratch copy of the bench that is not committed.

The gate-level check with the same bench (``signoff run --only gatesim``
after ``make synth``, 60,401 cells) passes all 12 runs on the synthesized
netlist from each of its four start states; its final-netlist item ends in
an error, as there is no routed database in the build folder at 4f3d879.

Limits of the checks
====================

- The due-order check judges only symbols that fell due more than 4 core
  cycles apart, since the bench's due times are off by the same few cycles
  on every channel; ties and near-ties are judged only by the
  ``backpressure`` round. It is on in the ``workload`` run alone, where no
  symbol is lost.
- The flush round is timed for the present RTL: whether the payloads reach
  past the flushed blocks before queue 1 is read depends on the builder's
  order and pace. A change of either can leave the round passing on the
  faulty RTL without the bench seeing it.
- The bench of 4f3d879 has not run on a final netlist.
