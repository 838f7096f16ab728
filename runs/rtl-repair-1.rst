..
   ============================================================================
   rtl-repair-1.rst : six RTL faults found after the freeze
   ============================================================================

=============================================
rtl-repair-1: six RTL faults and their repair
=============================================

Six faults were found in the RTL of the freeze at ae42721 after it had
been routed and signed off (signoff-13). Two lost data without a count:
a frame sent to a queue that was enabled again while its delayed flush
was owed, and a code-table word or map row acknowledged and then lost to
a core reset. Each was first shown by a test in the project's bench,
written from the specification, failing on the unrepaired RTL; each
repair was then made at its cause and the whole bench run again. The
layout is redone from the repaired RTL (place-18 and on), since every
fault changes registers in the ingress, frame buffer, configuration,
gearbox or pointer egress.

Faults, tests and repairs
=========================

The failing lines below are the bench's own messages on the unrepaired
RTL (tests at commit 250dec8, RTL of 36a9b45, which equals ae42721 in
rtl/).

.. list-table:: Faults, their tests and their repairs
   :header-rows: 1
   :widths: 14 26 30 30

   * - fault
     - test (run)
     - failure before the repair
     - repair (commit)
   * - 1 frame lost after a re-enable
     - requeue rounds (``disable``), eight rounds over four channels and four ways of disabling
     - "byte 0 is f5, expected byte 0 of frame 38 (200 bytes) ... only what the queue held when its enable fell is flushed"; 6 of 8 rounds lose the frame
     - an ingress entry for a queue whose flush is owed waits at the frame buffer's port (a1f0ce2)
   * - 2 write lost at a core reset
     - every table-B word and every row of a new map written, each followed by a 16-cycle core reset (``reset_core``)
     - map: "subcarrier 136 carries 11 bits but is flagged pilot 1"; table: "codeword of channel 2 ... fails 924 LDPC parity bits"
     - a table word finishes when it is offered to the table's input register, a map row when the mapper's ready returns after the macro write (50a47f9)
   * - 3 in_ready high after a packet
     - every run, and a status packet behind a full pointer egress (``config``)
     - "in_ready is high at the clk_d2 edge 93 right after the last beat of a configuration packet"; "the status record of counter 0 reads 17, expected 16"
     - in_ready is low at the clk_d2 edge after every configuration packet's last beat (bf87fa2)
   * - 4 cap drop counted twice
     - 2,080-byte frame past the cap, and a capped frame cut by a new first beat (``bad_frames``)
     - "counter 2 is 2, expected 1"; "counter 3 is 4, expected 3"
     - the reason of each abort travels with it, and counters 2 and 3 count when the frame buffer takes the abort of a frame not already dropped (3e9683e)
   * - 5 beats taken behind a reset
     - own reset-phase bench (``make reset-sim``), 8 core resets under a stream of 200-beat frames
     - with the frame buffer's reset of ae42721 as probe: "RESET FAIL 12 errors", beats at core edges 3 to 5 after the fall
     - the ingress FIFO's clk_core half and the frame buffer enter the core reset at the clk_d2 edge at which in_ready falls (df9b0e6)
   * - 6 clk_d4 reset at a clk_d4 edge
     - own reset-phase bench (``make reset-sim``)
     - "the core reset read by the clk_d4 registers of the gearbox changed to 1 at a clk_d4 edge"; 8 errors
     - the gearbox and pointer egress read a copy of the core reset loaded one core cycle before each clk_d4 edge (7b6f917)

Two first results of the tests on the repaired RTL were faults of the
tests, not of the RTL. The requeue rounds gave each batch one channel
period and 6,000 cycles, but the four channels' first symbols fell due
within 5,332 cycles of each other and are mapped whole in due order, so
channel 3's codeword ended at core edge 126,814 against a deadline of
126,357; the rounds now wait for each channel's first symbol. The port
check of fault 5 expected in_ready low from the second core edge after
core_rst_n falls; in the repaired design in_ready keeps its timing and
the frame path's reset moves to it, so the port check follows the
specification's edges and the property itself is checked in the
reset-phase bench, which can probe the design.

Results
=======

``signoff run signoff/cwm.toml --only lock,design,bench,coverage,mutants``
on the repaired RTL with the new tests (commit d4b0291):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 101 s
   PASS  coverage     3 of 3 items passed, 104 s
   PASS  mutants      2 of 2 items passed, 367 s
           note: survivor 91 (control): rtl/cwm_builder.sv:626: u_builder.emit stuck at 0 as the condition of 'if (emit) begin', in the logic of u_builder.enc_first
   figures: bench_mapper_cells_per_kcycle=1000 bench_stuffing_fraction=0.456 bench_cycles=66883

Survivor 91 keeps a register without reset (``enc_first``) at its start
value. Sign-off starts mutant runs from all ones, where the mutant changes
nothing at the ports; from all zeros every codeword goes to channel 0 slot
0. The ``reset_core`` run now starts from zeros (its last start setting
wins), and the same command at commit e416048 reads:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed     (lines 99.442 %, branches 98.522 %)
   PASS  mutants      2 of 2 items passed     all: 30 of 30 caught; control: 20 of 20 caught

In gate-level simulation ``reset_core`` then runs from one start state
instead of four.

``make reset-sim`` passes (the clk_d4 reset changes only away from
clk_d4 edges in 8 core resets; 108 beats taken, 20 after core_rst_n fell,
none while the frame path was in reset), and ``make reset-sim-bad`` fails
on both of its bad inputs, as it must. The unit benches of the west, front
and east units pass with their stand-ins moved to the new handshakes.

.. list-table:: Bench figures before and after
   :header-rows: 1

   * - figure
     - ae42721 (signoff-13)
     - repaired
   * - mapper cells per 1,000 busy cycles
     - 1,000
     - 1,000
   * - stuffing fraction of the workload
     - 0.506
     - 0.456
   * - bench cycles
     - 65,795
     - 66,883

The stuffing fraction moved because a configuration packet now holds
in_ready low for one more clk_d2 cycle and a waiting request lets the next
beat in one cycle sooner, which shifts the workload's frames against the
codewords (12 of 19 codewords stuffed instead of 13). The bench takes
longer because table and map writes are acknowledged two clk_d2 cycles
later.

Not checked
===========

The bench now forces the three cases of the repairs that no test forced
at first (commit a292337):

- In every requeue round of ``disable`` a one-beat frame is taken before
  its queue is disabled, and none of its words reach the frame buffer
  before the delayed flush. It is taken as the enables stand after the
  flush (specification, section 4.4), so it must be carried in the eight
  rounds that enable the queue again before the flush and is not carried
  in the four that enable it only after. It is never counted.
- In every requeue round a second frame is open in the frame buffer when
  the delayed flush comes. It must be ended by the flush without a count,
  and the frames behind it must be carried.
- In ``reset_core`` four words of table B arrive while the encoder holds
  a payload codeword of a queue that was disabled and then flushed, each
  followed by a core reset, and every later codeword must carry their
  LDPC parity.

Each of these checks fails on a local copy of the RTL with one behaviour
changed (a flush that leaves the open frame open, no hold of the entries
of a queue whose flush is owed, a frame taken into a disabled queue after
the flush, a waiting table request dropped by a core reset). The bench
before these tests passed three of those copies, all but the one without
the hold. With the tests, ``signoff run signoff/cwm.toml --only
lock,design,bench,coverage,mutants`` passes (lines 99.665 %, branches
99.015 %, mutants 30 of 30 and 20 of 20 caught), and the ``disable`` and
``reset_core`` runs take 203,963 and 76,911 cycles instead of 166,359
and 73,159.

The bench sees only the ports, so it cannot show that a round meets its
case. The rounds are timed for the repaired RTL, and signals probed in a
build outside the bench showed every case met: each of the 12 flushes
found the second frame open, each one-beat frame reached the frame buffer
after its flush, and each table packet arrived between the flush and the
codeword's last word. A change of the design's latencies can move a round
off its case without a failure.

Gate-level simulation, equivalence and timing of the repaired RTL ran
with its layout in signoff-16 (runs/signoff-16.rst), with the bench as it
stood before these tests.
