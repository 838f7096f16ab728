..
   ============================================================================
   route-7.rst : the band under the stores and maps, and the hold cells
   ============================================================================

========================================================================
route-7: the router's markers follow the cell count under the macros
========================================================================

route-7 took the tree stage with the 25 ps shift-mode margin (cts-9,
runs/route-6.rst) through global route, repair and the detailed route
with the flow of commit 10dc73c. The detailed route was stopped in its
ninth pass, far from converging, and was neither taken to GDS nor signed
off; the figures of signoff-7 still stand in the README. Two tree-stage
variants followed in folders of their own, to find what fills the band
under the macros: cts-10 and cts-11, with route-8 and route-9 on them.

Global route and repair (route-7)
=================================

flow/route.tcl took 1,723 s. On global-route parasitics before repair:
setup WNS -32.2 ps for clk_core (142 endpoints, TNS -1,417.2 ps), hold
-3.5 ps (4 endpoints). The repair found 828 slew violations (1,372
buffers at the 30% margin), 184 setup endpoints, and 41 and then 321 hold
endpoints within 10 and 20 ps. After it: setup WNS -5.1 ps for clk_core
(2 endpoints), +5.8 ps clk_d2, +22.9 ps clk_d4; hold +16.5 ps clk_core,
+2.3 ps clk_d2, -22.3 ps clk_d4 (the reset synchroniser's SI pin, the
artefact of two corners in one session described in runs/route-5.rst).
In shift mode, on a fresh global route, the worst hold slack was +6.6 ps
before and +11.1 ps after its repair. Global route ended without overflow
(M2 38.2%, M3 26.6%, M4 27.5% of their resources, 1,032,752 um). The
database held 96,926 instances.

Detailed route (route-7, stopped)
=================================

.. list-table:: Router markers after each pass
   :header-rows: 1

   * - pass
     - route-5
     - route-6b
     - route-7
     - minutes (route-7)
   * - 0
     - 30,194
     - 38,914
     - 36,565
     - 30
   * - 1
     - 6,631
     - 14,217
     - 13,194
     - 34
   * - 2
     - 4,777
     - 14,024
     - 12,172
     - 21
   * - 3
     - 619
     - not run
     - 5,842
     - 14
   * - 4
     - 347
     - not run
     - 4,729
     - 8
   * - 5, 6, 7
     - 277, 254, 233
     - not run
     - 4,256, 3,903, 3,684
     - 8 each

After pass 2, 10,610 of the 12,172 markers lay between x = 240 and 440 um
and y = 10 and 40 um, 9,690 of them between x = 300 and 440 um (in 20 x
10 um bins: 2,732 at x = 360 um, y = 20 um; 1,991 at x = 400 um; 1,428
at x = 380 um), just below the pin channels of maps 0 to 2. By type:
end-of-line keep-out 4,974, shorts 2,590, spacing 1,461, end-of-line
spacing 1,048, cut spacing 816. Passes 5 to 7 each took off 6 to 10% of
the markers (route-5: 97% from pass 2 to pass 11). At that rate the 24
passes would not have ended clean, and the run was stopped in pass 8
(3,418 markers in that pass so far).

Cells in the band
=================

The macros stand from y = 35.9 um to the core's top edge over x = 237.8
to 469.7 um, so the logic of the stores and maps lives in a band about
34 um deep below them, and every net of a pin channel leaves it there.
The cells in the box x = 320 to 440 um, y = 10 to 40 um were counted on
each database (taps and macros left out), and the count tracks the
router's markers closely:

.. list-table:: Cells in the box, and markers
   :header-rows: 1

   * - run (database)
     - instances
     - cells in the box
     - of them hold cells
     - of them electrical-repair buffers (``wire*``)
     - markers after pass 2
   * - route-5 (routed)
     - 94,155
     - 10,505
     - 3,214
     - 317
     - 4,777
   * - route-7 (global route)
     - 96,926
     - 11,661
     - 3,108
     - 1,490
     - 12,172
   * - route-6b (routed, partly)
     - 102,167
     - 12,351
     - not counted
     - not counted
     - 14,024

Against route-5, the box gained about 1,170 electrical-repair buffers and
830 BUFx4f cells (route-5: 100 or fewer), nearly all from the 30% slew
margin of the tree stage: on the tree stage's own database the box held
119 such buffers before the repair and 1,171 after it. The margin was set after signoff-7 found 609 pins over
the slew limit; it put about half of its 2,152 buffers into this band,
where the long nets of the map and store channels run.

Hold cells from delay cells (cts-10, route-8)
=============================================

The platform keeps every xp cell out of the flow, and with them the delay
cells HB1xp67 to HB4xp67, so hold repair strung BUFx2 cells: cts-9 held
24,191 of them. cts-10 repeated the tree stage's repairs on cts-9's tree
(the same tree.odb) with the delay cells free during hold repair only
(``repair_hold`` in flow/corners.tcl bars them again after each repair).
route-8 ran flow/route.tcl and flow/route_detail.tcl on it.

.. list-table:: Tree stage and global route, same tree
   :header-rows: 1

   * - figure
     - cts-9 / route-7
     - cts-10 / route-8
   * - hold cells at the tree stage
     - 24,191 (BUFx2)
     - 15,651 (15,548 HB4xp67)
   * - instances after the tree stage
     - 95,160
     - 86,620
   * - setup WNS clk_core at SS, tree stage
     - +1.9
     - +3.9
   * - hold WNS clk_core at FF, tree stage
     - +10.5
     - +15.6
   * - shift-mode hold after its repair
     - +24.7
     - +24.8
   * - setup WNS clk_core at global route after repair
     - -5.1 (2)
     - -4.1 (1)
   * - hold WNS clk_core at global route after repair
     - +16.5
     - +16.1
   * - instances at global route
     - 96,926
     - 88,349
   * - cells in the box at global route (hold cells)
     - 11,661 (3,108)
     - 10,818 (2,240)

An HB4xp67 is 7 sites wide against BUFx2's 5, so the hold cells' area
fell less than their count (about 6,020 um2 against 6,630 um2); their
count, and with it their pins, fell by 35%. In func mode the clk_d2 and
clk_d4 reset synchronisers' first stages read -26.3 and -27.3 ps at the
tree stage: both are SI pins fed from scan_in ports, the two-corner
artefact above.

route-8's global route ended without overflow (M2 37.7%). Its router
found 33,650 markers after pass 0 (route-7: 36,565; route-5: 30,194),
and was stopped there to give the machine to route-9.

Slew margin of 15% (cts-11)
===========================

cts-11 repeated cts-10 with the slew margin at 15%, at three threads; run
again at four, as the flow pins them, it gave the same database byte for
byte (same MD5). Its repair found 449 slew violations and inserted 1,037
buffers at the tree stage (cts-10: 1,065 and 2,152), leaving 85,504 instances, 9,745 cells in the box (702 of them
electrical-repair buffers), setup WNS +4.6 ps and hold +15.5 ps for
clk_core, shift-mode hold +23.1 ps.

route-9 ran flow/route.tcl on it. On global-route parasitics before
repair, setup WNS was -91.3 ps for clk_core (264 endpoints, TNS -3,703.7
ps; route-8 -98.3 ps, 239 endpoints). The repair found 248 slew
violations (438 buffers; route-8 908 and 1,421), 310 setup endpoints,
and 43 and then 142 hold endpoints within 10 and 20 ps. After it: setup
WNS +3.4 ps for clk_core, +64.8 ps clk_d2, +3.9 ps clk_d4; hold +15.0 ps
clk_core, -31.9 ps clk_d2 and -21.0 ps clk_d4, one endpoint each (not
traced at global route; at the tree stage both were the reset
synchronisers' SI pins). The database held 86,148 instances, 10,001 of
them in the box (route-5: 10,505). Global route ended without overflow
(M2 37.2%, M3 24.4%, M4 27.3%).

flow/route_detail.tcl then ran on it (fresh global route without
overflow; shift-mode hold +10.4 ps, no buffer added).

.. list-table:: Router markers after each pass
   :header-rows: 1

   * - pass
     - route-5
     - route-7
     - route-9
   * - 0
     - 30,194
     - 36,565
     - 30,961
   * - 1
     - 6,631
     - 13,194
     - 7,586
   * - 2
     - 4,777
     - 12,172
     - 6,510
   * - 3
     - 619
     - 5,842
     - 2,046
   * - 4
     - 347
     - 4,729
     - 1,289
   * - 5, 6, 7
     - 277, 254, 233
     - 4,256, 3,903, 3,684
     - 1,195, 1,099, 957

After pass 2, 5,172 of route-9's 6,510 markers lay between x = 240 and
440 um and y = 10 and 40 um (1,245 in the 20 x 10 um bin at x = 360 um,
y = 20 um; 905 at x = 380 um; 767 at x = 400 um): half of route-7's pile
there, but above route-5's. From pass 2 to pass 4 route-9 took off
80% of its markers (route-7: 61%, route-5: 93%), and passes 5 to 7
about 8 to 13% each, at about 3 minutes a pass. The router was still in
pass 8 when this record was written; its end, the
GDS and a sign-off of route-9 are not in this record.

Next
====

- Finish route-9's detailed route (``make route`` gives it again) and sign
  it off; judge the slew limit there, since the margin is now 15%.
- The band under the stores and maps is the design's routing limit: 34 um
  of rows under 233 um of macros, with every channel net leaving through
  it. Count its cells at every stage, and keep repair buffers out of it
  where a net allows (larger drivers rather than more buffers).
- Clock tree: clk_core insertion (435.8 ps at signoff-7 against 350) and
  skew (92.0 ps against 80) need fewer levels and the long level-4 nets
  split.
