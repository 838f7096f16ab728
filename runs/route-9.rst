..
   ============================================================================
   route-9.rst : the detailed route of route-9 and its sign-off
   ============================================================================

=========================================================
route-9: a detailed route to 6 markers, and signoff-9
=========================================================

route-9 is the routing stage of the flow of commit 5e92498 on cts-11
(place-9); its global route, repair and first detailed-route passes are
recorded in runs/route-7.rst. The first detailed route stopped in pass 8
when the machine stopped. flow/route_detail.tcl was run again, alone, on
the same global-route database (the output of flow/route.tcl, which
pins eight threads), and its route stamp refreshed by hand, so that
``make signoff`` took the result as make's own routing stage.

Detailed route
==============

The fresh global route ended without overflow; shift-mode hold on its
parasitics was +10.4 ps before and after the repair (no buffer added).
The router gave the same marker counts as the first run for passes 0 to
7 and ran all 24 passes in 3 h 36 min (12,957 s with the global route
and hold repair; eight threads, a second job beside it for part of the
time).

.. list-table:: Router markers after each pass
   :header-rows: 1

   * - passes
     - route-5
     - route-9
   * - 0 to 3
     - 30,194 / 6,631 / 4,777 / 619
     - 30,961 / 7,586 / 6,510 / 2,046
   * - 4 to 7
     - 347 / 277 / 254 / 233
     - 1,289 / 1,195 / 1,099 / 957
   * - 8 to 11
     - 2 at the end of pass 11
     - 855 / 654 / 391 / 257
   * - 12 to 15
     - 
     - 130 / 96 / 66 / 65
   * - 16 to 19
     - 
     - 65 / 65 / 28 / 18
   * - 20 to 23
     - 
     - 18 / 7 / 6 / 6

The six markers left are all on M2 at two channel mouths:

- at map 2's mouth, x = 402.1 um, y = 22.2 and 23.1 um: two shorts, of
  net19753 with net36832 and of net17220 with
  u_mapper.u_map_2.macro_read_data[154];
- at map 1's mouth, x = 364.9 um, y = 27.35 um: one end-of-line spacing
  and three end-of-line keep-out markers between _001460_ and _019432_.

The routed database holds 86,148 instances, 32,720 um2 of cells (59%
utilization) and 844,826 um of wire (M2 174,385 um, M3 199,903, M4
226,578, M5 122,560, M6 88,381, M7 33,017) with 909,097 vias.

Flavour swaps (vt-5) and sign-off (signoff-9, signoff-10)
=========================================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` took route-9 from
its extraction on. flow/eco_vt.tcl made 4 swaps in shift mode (7 hold
endpoints under 3 ps at FF before and after) and 151 in func mode (147
setup endpoints under 3 ps; 4 hold endpoints under 3 ps, 1 swap). The
result went to fill, GDS and the views, the own checks ran, and then the
whole sign-off command: SIGNOFF FAIL, 21 checks passed; failed: grid,
ir, clocks, rebuilt; open: routing, lvs, slack, electrical.

- grid and ir: 18 supply pins of the nine BUFx2 cells of the scan-clock
  delay chains (scan_delay_d2_*, scan_delay_d4_*) were on no net, and the
  IR check stopped with an error, since their current could not be
  counted. flow/cts_shift_balance.tcl set each cell dont_touch as it
  inserted it, and the global_connect calls of the later stages (the
  tree-stage repair, fill) left these cells, the only dont_touch cells
  added after the grid, unconnected. The chains were new in the flow after
  signoff-7. The flow now ties the supply pins before it keeps the cells
  from edits; that change has not been run.
- clocks failed only on the pending row of port skew, which nothing
  broke any more, and on the clock pin slew at TT: 5 of 13,893 pins over
  60 ps, worst 111.8 ps at the clk_d4 reset synchroniser's first stage
  (signoff-7: 1 pin, 151.4 ps).
- rebuilt failed on the block abstract committed from signoff-7.
- routing and lvs: the six markers of the detailed route above, and the
  two shorts among them.
- slack: shift-mode hold -0.9 ps at FF on 2 of 45,835 endpoints (worst
  u_ingress.entry_data[68]_reg to fb_wr_word[4]_reg; signoff-7: -8.5 ps
  on 7). Every other figure met: setup +15.9 ps (func, SS) and
  func-mode hold +1.9 ps (FF).
- electrical: 170 pins over 150 ps of slew at SS (worst 237.3 ps at
  place15719/A), 41 at TT and 38 at FF (signoff-7: 609, 49 and 46).

.. list-table:: signoff-9 (route-9, vt-5) against signoff-7 (route-5, vt-4)
   :header-rows: 1

   * - figure
     - signoff-7
     - signoff-9
   * - instances routed
     - 94,155
     - 86,148
   * - setup WNS (func, SS)
     - +9.6 ps
     - +15.9 ps
   * - hold WNS, shift at FF
     - -8.5 ps (7 endpoints)
     - -0.9 ps (2)
   * - router markers; LVS shorts
     - 2; 1 (VDD to a signal)
     - 6; 2 (signal to signal)
   * - clk_core insertion min / mean / max (SS)
     - 341.1 / 369.4 / 435.8
     - 318.2 / 368.4 / 418.5
   * - clk_core skew (SS / FF)
     - 86.4 / 92.0
     - 91.4 / 84.2
   * - clk_d2 insertion max; skew (SS)
     - 411.9; 49.3
     - 438.7; 88.4
   * - crossing skew clk_core and clk_d4 (SS / FF)
     - 81.2 / 85.5
     - 83.0 / 87.5
   * - clock tree slew (FF); clock pins over 60 ps at TT
     - 233.5; 1
     - 210.3; 5
   * - slew misses SS / TT / FF
     - 609 / 49 / 46
     - 170 / 41 / 38
   * - port skew
     - 65.9 ps (miss)
     - met
   * - static IR drop, VDD
     - 3.44%
     - not computed
   * - power
     - 75.2 mW
     - 75.2 mW
   * - cell area
     - 12,429 um2
     - 12,366 um2

The slew figures of the own clock check: the tree's worst slew, 190.9 ps
at SS and 210.3 ps at FF, is at the input of the frame buffer macro's
clock buffer, which the tree stage feeds from the net of the nearest leaf
buffer, 80 um away; the cts-12 trunk edits do not change that hook-up.

With the port-skew row removed and the abstract of signoff-9 committed,
``signoff run --only rebuilt,grid,clocks`` on the same final views
(signoff-10, its own output folder) gave: rebuilt passed (1 of 1 items), and grid (6 of 7) and clocks (14 of 16) are open on their pending rows: the 18 supply pins, and the 5 clock pins over 60 ps at TT in both modes.

Next
====

- Route cts-12 once the divided trees reach both ends of the die at one
  latency (runs/cts-12.rst), with the supply pins of the delay chains
  tied; hook the macros' clock pins on buffers of their own nets.
- The six markers sit at the same two channel mouths as route-5's two;
  the band under the maps stays the routing limit.
