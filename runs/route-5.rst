..
   ============================================================================
   route-5.rst : mouth padding, code-table grid, hold margins, more passes
   ============================================================================

=====================================================================
route-5: hold with margin before routing, and a clean detailed route
=====================================================================

``make route`` ran from the power grid to the detailed route with the flow
of commit 2f887f9 (place-8, the clock-tree stage cts-6 and route-5), on
the synthesised netlist of the frozen RTL. Two tries on the way are
recorded below as well: a trial of shift-mode hold repair at global route
on route-4, and cts-5, whose hold margin was given in one step.

What changed, and why
=====================

- Channel mouths. Route-4 left 240 of its 241 routing markers in three
  piles, at x 360-365 um and 400-405 um (y 24-28 um) and at x 390-395 um
  (y 30 um). Read out of the routed database, they were the write-data
  bus's repair buffers (one station of 256 BUFx2 at each map, fed from the
  west: ``place15312`` at x 330 um drives ``place15311`` at x 364.5 um
  and map 1's ``wd_in[37]``) and the AND2 gates of the map read
  multiplexer, packed against the east edges of the mouth keep-outs. Cell
  area in 20 x 12 um boxes there was 41 to 61%, so the piles were pin and
  wire density, not area. place.tcl now gives every cell within 16 um of a
  mouth, from 4 um below its keep-out up to the macros, two free sites
  each side (one elsewhere): 4,436 cells before the first legalization
  and 5,207 before the second.
- Code-table supply. signoff-5 found 28.5 mV (4.07%) at the code table's
  supply pin, with about 13 mV in the rows beside it. The macro draws
  3.3 mW through eight VDD stripes on M4 that the core M5 straps crossed
  at two points each (2 straps and 16 M4-M5 vias a net over the macro).
  pdn.tcl gives it a grid of its own with M5 straps every 1.08 um from
  1.0 um off its pin edge: 13 straps and 104 M4-M5 vias a net.
- Hold. signoff-5 found func-mode hold 13.5 ps short at FF (178
  endpoints) and shift-mode hold 20.6 ps short (226), after repairs with
  10 ps of margin at the clock-tree stage (placement parasitics) and at
  global route (func only). The tree stage now repairs func hold with 10
  ps and then 20 ps, and shift hold with 25 ps; global route repairs func
  hold with 10 ps and then 20 ps, and, in a session of its own
  (flow/route_detail.tcl), shift hold with 10 ps. The SDC is read again
  after the parasitics in every one of these sessions, so their port
  budgets count from the same reference pin as sign-off's.
- Detailed route. Route-4 stopped after five passes (0 to 4) with 241
  markers, the last pass taking 2.5 minutes. The router may now run 12
  passes (0 to 11).

Trial: shift-mode hold at global route with 20 ps (on route-4)
================================================================

flow/route_detail.tcl ran on route-4's global-route database with a 20 ps
margin. Shift mode there had a worst hold slack of -6.9 ps and 10,194
endpoints within the margin; after 35 minutes the repair had not finished
its first pass. A stack sample of the process showed every hold buffer
followed by an incremental global route of the design
(``RepairHold::makeHoldDelay`` calling ``EstimateParasitics::updateParasitics``
and ``FastRouteCore::run``). The trial was stopped. Margins at global route
stay small, and most hold buffers go in at the tree stage, on placement
parasitics.

Placement (place-8)
===================

Floorplan, placement and constraint checks pass (utilization 52.00%, 16
chains, 13,890 scan flops). Placed timing at SS with ideal clocks: clk_core
WNS -25.7 ps (6 endpoints: ``enc_stuffing_reg``, three frame-buffer
link registers and two scan outputs, none near the mouths), clk_d2 +362.5
ps, clk_d4 +323.9 ps (place-7: -9.0 ps, 2 endpoints). The stage took 656 s.

Clock trees: cts-5 (rejected) and cts-6
=======================================

Both runs built the same trees as cts-4 (193 clock gates taken to ICGx4
with 1,042 copies; gate tree padded by one stage, mean 318.1 to 337.8 ps
against 342.1 ps for the register tree) and repaired 139 slew, 20 fanout
and 1 capacitance violations with 437 buffers.

cts-5 repaired func hold with 20 ps in one step. It found 13,348 endpoints
within the margin and inserted 4,372 buffers (cts-4 with 10 ps: 8,802),
and ended with hold WNS at FF of -38.5 ps for clk_core (319 endpoints;
the frame buffer's address from a register behind a clock gate, 213.7 ps,
to the macro's clock, 286.3 ps), -72.1 ps for clk_d2 and -90.6 ps for
clk_d4. The repair leaves an endpoint alone when its setup slack cannot
give the whole margin, so a larger margin in one step mends fewer
endpoints. cts-6 repairs with 10 ps and then 20 ps.

.. list-table:: After the clock-tree stage (placement parasitics)
   :header-rows: 1

   * - figure
     - cts-4
     - cts-6
   * - setup WNS clk_core / clk_d2 / clk_d4 at SS (ps)
     - -36.1 (1) / +7.8 / +35.5
     - +8.4 / +15.8 / +27.9
   * - hold WNS clk_core / clk_d2 / clk_d4 at FF (ps)
     - +5.5 / +3.0 / -34.8 (1)
     - +15.0 / +9.0 / -22.5 (1)
   * - func hold buffers (10 ps pass, 20 ps pass)
     - 8,802
     - 8,437 + 6,834
   * - shift hold: margin, buffers, worst slack after
     - 10 ps, 605, met
     - 25 ps, 5,818, +24.6 ps
   * - design area
     - 31,597 um2 (57%)
     - 32,319 um2 (58%)

The single clk_d4 endpoint is the SI pin of the first stage of the clk_d4
reset synchroniser, fed from a scan input: with both corners in one
session the divided clock carries the slow corner's latency up to its
divider at the fast corner too, which sign-off, one corner at a time,
does not see (signoff-5 had no hold miss there).

Global route and repair (route-5)
=================================

Global route ended without overflow, before and after repair (M2 37.5%,
M3 25.2%, M4 27.3% of their resources; 989,331 um). Before repair, on
global-route parasitics with the SDC read again: setup WNS -49.2 ps for
clk_core (118 endpoints), hold WNS -2.6 ps (2). The repair found 83 slew
violations (168 buffers), 153 setup endpoints (12 buffers, 58 cells
resized, 37 of them by flavour), and 25 and then 131 hold endpoints within
10 and 20 ps (30 and 116 buffers). After it: setup WNS -3.0 ps for
clk_core (3 endpoints, TNS -8.4 ps), +18.7 ps clk_d2, +38.9 ps clk_d4;
hold +18.9 ps clk_core, +4.4 ps clk_d2, -44.3 ps clk_d4 (the synchroniser
endpoint above). In shift mode, on a fresh global route in its own
session, the worst hold slack was +13.1 ps and no endpoint lay within 10
ps, so no buffer was added. Design area 32,784 um2 (59%), 94,155 cells.

Detailed route
==============

The router ran its twelve passes and ended with 2 markers; the stage
(shift timing, global route and detailed route) took 5,939 s.

.. list-table:: Detailed-route violations after each pass
   :header-rows: 1

   * - pass
     - route-4
     - route-5
   * - 0
     - 26,990
     - 30,194
   * - 1
     - 5,121
     - 6,631
   * - 2
     - 3,661
     - 4,777
   * - 3
     - 419
     - 619
   * - 4
     - 241
     - 347
   * - 5 to 9
     - not run
     - 277, 254, 233, 180, 108
   * - 10, 11
     - not run
     - 19, 2

Passes 5 to 11 took under 2 minutes each. After pass 2 the markers still
lay at the mouths of maps 0 to 2 and of the stores (608 in the 20 x 10 um
bin at x = 360 um, y = 20 um); the later passes cleared them. The two
left are on M3 beside VDD: a short of ``net15394`` at (364.41, 28.35) um
and a spacing marker of ``net17095`` at (402.30, 27.81) um, at the mouths
of maps 1 and 2.

Flavour swaps (vt-4) and sign-off (signoff-7, signoff-8)
========================================================

eco_vt.tcl made 32 swaps in shift mode (27 hold endpoints under 3 ps at
FF, 12 left) and 35 in func mode (19 setup endpoints under 3 ps; one hold
endpoint under 3 ps, not swapped). ``make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` then took the result to GDS, wrote the views,
ran the own checks and the whole sign-off command: SIGNOFF FAIL, 21 checks
passed; failed: drc, slack, rebuilt; open: routing, ir, lvs, clocks,
electrical. drc failed only because its pending row had nothing left to
list, and rebuilt because views/cwm.lef still held route-4's abstract.
With the row removed and this run's abstract committed, ``signoff run
--only rebuilt,drc`` on the same final views passed both (signoff-8).

.. list-table:: signoff-7 (route-5, vt-4) against signoff-5 (route-4, vt-3)
   :header-rows: 1

   * - figure
     - signoff-5
     - signoff-7
   * - routing rule markers (shorts)
     - 238 (88)
     - 2 (1)
   * - LVS shorted groups
     - 36
     - 1 (VDD to net15394)
   * - DRC markers in the sampled windows
     - 23 in 4 rules
     - none
   * - setup, worst
     - +14.7 ps
     - +9.6 ps
   * - hold, func FF
     - -13.5 ps (178)
     - met
   * - hold, shift FF
     - -20.6 ps (226)
     - -8.5 ps (7 of 45,841)
   * - output hold, shift FF
     - -2.9 ps (1)
     - met
   * - slew over 150 ps at SS / FF
     - 520 / 48 pins
     - 609 / 46 pins (213.4 ps at SS)
   * - clock pins over 60 ps at TT
     - 2 (100.8 ps)
     - 1 (151.4 ps, the clk_d4 reset synchroniser's first stage)
   * - port skew, clk_core
     - 70.5 ps at FF (1 of 29)
     - 65.9 ps at FF (2 of 29)
   * - clk_core insertion at SS / skew at FF (own check)
     - 444.8 / 107.4 ps
     - 435.8 / 92.0 ps
   * - crossing skew clk_core and clk_d4 at FF
     - 91.4 ps
     - 85.5 ps
   * - clock-tree slew at FF
     - 258.8 ps
     - 233.5 ps
   * - IR drop, VDD
     - 4.07%
     - 3.44% (24.1 mV at the code table)
   * - power
     - 75.2 mW
     - 75.2 mW

The own checks: check-clocks and crossings fail as listed in tb/pending;
check-cells (SLVT 4.69%), scan-sim, xcheck-sim and sync-sim pass. The
figures in runs/signoff.csv, runs/cwm_layout.png and views/cwm.lef come
from signoff-7.

Next: more detailed-route passes for the two markers left; the clock tree
(level-4 nets, the clk_d4 reset synchroniser's clock pin, the port
register of the map read data); the code table's remaining drop; the
seven shift-mode hold endpoints.
