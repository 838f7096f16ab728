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
