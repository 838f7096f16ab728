..
   ============================================================================
   route-15.rst : the head's flow from an empty build folder, to sign-off
   ============================================================================

==================================================================
route-15: a whole layout from an empty build folder (signoff-19)
==================================================================

The build machine was replaced and its build folder was empty, so the
layout was made again from the committed files: ``make route`` and the
flavour swaps at commit 551241f (RTL of 6438124, tree stage of 2e30832);
then ``make signoff SIGNOFF_FLAGS=--record`` at 85f5027, which adds a stage
that moves clock-tree drivers (move-1, signoff-19), and again at d5a1350,
which adds a stage that swaps registers for hold (hold-1, signoff-20).
Global placement does not repeat from run to run, so this is a new layout
(place-19, cts-21, route-15), not route-14 again.

Placement to detailed route
===========================

.. list-table:: route-15 stage by stage
   :header-rows: 1

   * - stage
     - figures
     - time
   * - synthesis
     - 60,401 cells (LVT 24.4%, RVT 67.9%, SLVT 7.7%), as route-13 and 14
     - 37 s
   * - place-19
     - attempt 1 (timing- and routability-driven) converged; clk_core -23.6 ps, TNS -175.9 ps, 12 endpoints, after placement
     - 564 s
   * - cts-21
     - func repair +7.4 ps setup at SS; shift repair +21.9 ps hold
     - 746 s
   * - global route
     - 0 overflow (16.83% of the resources), +6.6 ps setup after repair
     - 415 s
   * - detailed route
     - 0 markers after pass 18, 85,344 cells
     - 5,385 s at twelve threads
   * - flavour swaps (vt-9)
     - setup: 1 endpoint under 3 ps, 8 swaps; slew: 68 pins over 150 ps on the flow's parasitics, 42 driver swaps, 33 left; hold: 2 swaps; 52 swaps in all
     - 3 minutes

The hold figures of the flow's own reports for clk_d2 and clk_d4 at FF
(-32.6 and -49.1 ps, one endpoint each, after global route) are those of
the two reset synchronizers' first stages with both corners loaded in one
session, as on route-13 (-55.7 ps); sign-off, one corner at a time, reads
them met.

The clock-tree driver far from its loads
========================================

The own clock check on the final views with the flavour swaps alone
(``FINAL_FROM=vt``, before the move stage existed) failed three figures
that route-14 had met or nearly met:

.. code-block:: text

   FIGURE clk_core_insertion_max                 374.7 ps  limit   350.0  FAIL   (func, SS)
   FIGURE clk_core_skew                           80.6 ps  limit    80.0  FAIL   (func, SS)
   FIGURE clock_network_slew                     206.9 ps  limit   150.0  FAIL   (SS; 228.2 at FF, 213.8 at TT)

The network slew came from one net. The level-5 buffer
``clkbuf_5_31__f_core_clock_regs`` (BUFx24, at x = 365.4 um) drives ten
leaf buffers of clk_core's register tree at x = 440 to 453 um. The router
took the net over 84.0 um of M4, 31.4 um of M5 and 5 um below: on the
extracted parasitics at SS its slew was 19.5 ps at the driver and 191 to
228 ps at the ten leaf inputs, the only clock pins over 142 ps. The tree
stage splits long tree nets on placement estimates, with clock wires at
M5's resistance, so it did not see this net as long.

A register swap was tried as well: the flavour-swap stage was run in a
scratch folder with registers allowed among the drivers of slow signal
pins, each kept only while its hold paths kept 3 ps. It made no register
swap: of the 86 pins over 142 ps, 58 are driven by LVT scan flops (map
read and codeword-store read registers, with one load on the next flop's
SI), and every one of them failed the hold guard. The change was not
kept.

The move stage (flow/clock_move.tcl, move-1) finds each clock net with a
pin over the limit less 8 ps at SS, moves its driver to the midpoint
between its feed's driver and its loads' centroid, locks every other cell
while the moved one is legalized, destroys the two nets' wires and routes
incrementally:

.. code-block:: text

   drivers to move: 1
   clkbuf_5_31__f_core_clock_regs: from (365.4, 28.6) towards (394.5, 26.4) um, feed clkbuf_4_15_0_core_clock_regs at (343.9, 23.6), 10 loads
   clkbuf_5_31__f_core_clock_regs: placed at (394.5, 18.6) um
   drc_markers                            0
   cells                              85344

The detailed router went over the whole block in its first pass with the
kept wires in place (61 violations, then 39, 37 and 0 in pass 3) and took
1,539 s at eight threads. A trial of the same stage in a scratch folder,
on a flavour-swapped database equal to this one cell for cell, gave the
same moves and markers, and on its extracted parasitics no clock pin over
142 ps at SS and the same 76 signal pins over 142 ps as before, to four
digits.

Sign-off of the moved layout (signoff-19)
=========================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 85f5027 on route-15 with
vt-9 and move-1 (``FINAL_FROM=move``). The own checks then:

.. code-block:: text

   FIGURE clk_core_insertion_min                 282.5 ps
   FIGURE clk_core_insertion_mean                316.3 ps
   FIGURE clk_core_insertion_max                 354.6 ps  limit   350.0  FAIL
   FIGURE clk_core_skew                           65.9 ps  limit    80.0  pass
   FIGURE clk_d2_insertion_max                   400.4 ps  limit   420.0  pass
   FIGURE clk_d2_skew                             70.7 ps  limit    80.0  pass
   FIGURE clk_d4_insertion_max                   389.4 ps  limit   420.0  pass
   FIGURE clk_d4_skew                             76.5 ps  limit    80.0  pass
   FIGURE clk_d2_to_clk_core_skew                 78.3 ps  limit    80.0  pass
   FIGURE clock_network_slew                     128.6 ps  limit   150.0  pass
   OWN check-clocks fail check-clocks/insertion/clk_core/func/slow, listed in tb/pending
   OWN crossings FAIL crossings/hold/clk_core_to_clk_d4/fast, not listed in tb/pending

(func mode, SS, final parasitics; the latest clk_core pin is
``u_mapper.map_read_data[173]_reg``.) Moving the one driver took clk_core's
latest pin from 374.7 to 354.6 ps and its skew from 80.6 to 65.9 ps, and
the network slew from 206.9 to 128.6 ps. check-cells, scan-sim,
xcheck-sim, sync-sim and reset-sim passed.

``signoff run`` ended SIGNOFF FAIL: 27 checks passed, slack failed and
electrical was open on its row. The one failure:

.. code-block:: text

   hold/func/FF fail -0.000565 ns (at least 0), scan_in[15] to u_clocking.u_d4_reset_sync.u_sync.first_stage_reg/SI; 1 of 30620 endpoints miss

The path runs from the port through two RVT hold buffers (HB4xp67) and
the RVT port buffer to the SI pin of the clk_d4 reset synchronizer's
first stage, an LVT scan flop; the own crossing check failed on the same
path. None of the path's cells has a slower flavour, and the flavour-swap
stage, with both corners loaded, read that endpoint at -49 ps and could
not tell the miss from the corner mix-up that its comments describe. In a
session with the fast corner alone, the flop's RVT flavour took the
endpoint from -0.6 to +2.6 ps, with no other hold endpoint under it. That
swap is the register hold stage (flow/eco_hold.tcl, commit d5a1350).
Electrical: 23 signal pins over 150 ps at SS (worst 174.9 ps at
``_055399_/B``, driven by ``u_mapper.map_read_data[431]_reg``), none at TT
or FF. Every other figure of signoff-19 is in the table below beside
signoff-20's.

Sign-off with the register hold swap (signoff-20)
=================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit d5a1350 (``FINAL_FROM``
now ``hold``). The hold stage (hold-1) on the moved database:

.. code-block:: text

   func u_clocking.u_d4_reset_sync.u_sync.first_stage_reg/SI           -0.6 ps, 2.6 ps as SDFHx1_ASAP7_75t_R
   func: 1 register pins under 1.0 ps at FF
   shift: 0 register pins under 1.0 ps at FF
   u_clocking.u_d4_reset_sync.u_sync.first_stage_reg            setup 104.6 ps at SS, kept

The final stage, the views, the own checks and ``signoff run`` took 39
minutes. Every own check passed but clk_core's latest pin, which stands
in tb/pending; the clock figures equal signoff-19's to the tenth of a ps
but clk_d4's latest pin and skew (389.3 and 76.4 ps, from the swapped
flop). The crossing check passed at both corners (worst hold +2.6 ps,
clk_core to clk_d4 at FF; worst setup +17.1 ps, clk_d4 to clk_core at the
scan_out[15] budget at SS). ``signoff run`` ended SIGNOFF OPEN: 28 checks
pass and electrical is open on its row.

.. list-table:: route-15 against route-14
   :header-rows: 1

   * - figure
     - route-14 / signoff-18
     - route-15 / signoff-19
     - route-15 / signoff-20
   * - setup, func SS (sign-off)
     - +15.4 ps (+5.2 at the scan_out[15] budget)
     - +24.4 ps (+17.1 at the scan_out[15] budget)
     - +24.4 ps (+17.1)
   * - hold, FF (sign-off)
     - func +10.1 ps, shift +8.1
     - func -0.6 ps, shift +10.9
     - func +2.6 ps, shift +10.9
   * - clk_core latest / mean / skew, SS (own check)
     - 371.0 / 329.6 / 63.7 ps
     - 354.6 / 316.3 / 65.9 ps
     - 354.6 / 316.3 / 65.9 ps
   * - clk_d2 latest / skew, SS
     - 398.4 / 72.2 ps
     - 400.4 / 70.7 ps
     - 400.4 / 70.7 ps
   * - clk_d2 to clk_core at crossings, SS
     - 71.7 ps
     - 78.3 ps
     - 78.3 ps
   * - clock network slew, SS
     - met
     - 128.6 ps
     - 128.6 ps
   * - slew pins over 150 ps, SS / TT / FF
     - 38 / 0 / 0 (worst 165.9 ps)
     - 23 / 0 / 0 (worst 174.9 ps)
     - 23 / 0 / 0 (worst 174.9 ps)
   * - static drop, VDD / VSS
     - 2.31% / 0.90%
     - 2.31% / 0.86%
     - 2.31% / 0.86%
   * - power, workload at TT
     - 76.6 mW
     - 77.2 mW
     - 77.2 mW
   * - SLVT share, final utilization
     - 5.55%, 58.8%
     - 
     - 5.58%, 58.8%
   * - cells routed
     - 85,214
     - 85,344
     - 85,344

Bench (16 of 16), coverage (lines 99.7%, branches 99.0%), mutants (30 of
30, 20 of 20 in control logic), gate-level runs (24 of 24), equivalence
(13,914 registers), crossings, routing, DRC in the 125 sampled windows of
624, LVS, grid and IR all pass in signoff-19 and 20. views/cwm.lef is the
abstract of signoff-20's layout.
