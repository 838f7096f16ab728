..
   ============================================================================
   README.rst : table of implementation runs
   ============================================================================

=====================
Mangaia-CWM run table
=====================

Each run below was made with the committed flow at the commit named, on the
full-size design. Timing is at the SS corner with OCV, uncertainty, scan
flops and clock gates in, ideal clocks before the clock tree and propagated
clocks after it, with placement parasitics unless a row says otherwise. A
record of each run that decided something stands beside this file.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - commit
     - P
     - stage reached
     - cells
     - WNS clk_core (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - synth-90
     - before e921720
     - 90
     - synthesis
     - 64,826
     - 
     - 
     - 
     - 
     - 
     - 
   * - synth-45
     - before e921720
     - 45
     - synthesis
     - 60,792
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-1
     - e921720
     - 45
     - detailed placement
     - 60,386
     - -25.3
     - -302.3
     - not run
     - not run
     - not run
     - 8,546 at the floorplan
   * - place-2
     - RTL 86bf055, flow a948481
     - 45
     - detailed placement
     - 60,400
     - -4.7
     - -19.1
     - not run
     - not run
     - not run
     - 8,546 at the floorplan
   * - place-3
     - RTL a948481, flow e060e92
     - 45
     - detailed placement
     - 60,377
     - -4.2
     - -4.2
     - not run
     - not run
     - not run
     - 8,546 at the floorplan
   * - place-4
     - 5bb9129
     - 45
     - detailed placement
     - 60,377 logic
     - -38.3
     - -192.3
     - not run
     - 0 at a global-route probe
     - not run
     - 9,551 movable at placement
   * - cts-1
     - 5bb9129
     - 45
     - clock trees and repair
     - 74,761
     - +4.4
     - 0.0
     - +7.7 at FF (shift +10.0)
     - not run
     - not run
     - 11,264
   * - place-5
     - 2dc899c
     - 45
     - detailed placement
     - 64,034 with repair buffers
     - -8.4
     - -50.9
     - not run
     - not run
     - not run
     - 9,551 movable at placement
   * - cts-2
     - 2dc899c
     - 45
     - clock trees and repair
     - 74,311
     - +7.3
     - 0.0
     - +8.9 at FF (clk_d4 -27.5 on one port path, shift +10.0)
     - not run
     - not run
     - 11,199
   * - route-2
     - 2dc899c
     - 45
     - detailed route, stopped in pass 10
     - 75,838
     - +5.2 at global route
     - 0.0
     - +9.8 at FF at global route
     - 0 at global route
     - 1,695 after pass 9
     - 
   * - place-6
     - 3ed54b0
     - 45
     - detailed placement
     - 63,836 with repair buffers
     - -20.1
     - -41.7
     - not run
     - not run
     - not run
     - 9,365 movable at placement
   * - route-3
     - 1cfdd4e
     - 45
     - detailed route, five passes, saved
     - 79,152
     - +5.9 at global route after repair
     - 0.0
     - +4.7 at FF at global route
     - 0 at global route
     - 1,131 after pass 4
     - 
   * - eco-1
     - ad7b0b0
     - 45
     - repair on route-3, stopped in pass 0 of the detailed route
     - 80,291 instances at detailed route
     - +16.9 on extracted parasitics before repair
     - 0.0
     - -0.8 at FF before repair
     - 
     - 1,169,632 at 30% of pass 0
     - 
   * - eco-2
     - 82c91e3 (earlier eco.tcl)
     - 45
     - repair on route-3, stopped in global route (GRT-0232)
     - 
     - 
     - 
     - 
     - congestion
     - 
     - 
   * - signoff-1
     - ad7b0b0
     - 45
     - route-3 to GDS without repair, whole sign-off run
     - 79,152
     - -2.6 (output), sign-off
     - -2.6
     - -11.3 func, -31.5 shift at FF, sign-off
     - 
     - routing 1,119, DRC 81 (sampled), LVS 49 shorts
     - 11,303
   * - eco-3
     - 82c91e3
     - 45
     - repair on route-3, full detailed route of five passes
     - 80,291 instances at detailed route
     - -53.1 on extracted parasitics
     - -288.3
     - -4.5 at FF
     - 
     - 2,177 after pass 4; 1,733 nets open (signoff-2, stopped)
     - 
   * - vt-1
     - 1a79c81
     - 45
     - flavour swaps on route-3 (103 cells)
     - 79,152
     - 
     - 
     - shift -21.0 at FF in the flow's timing
     - 
     - as route-3
     - 
   * - vt-2
     - 6510b44
     - 45
     - flavour swaps on route-3 (103 cells), extraction apart
     - 79,152
     - 
     - 
     - shift -21.0 at FF in the flow's timing
     - 
     - as route-3
     - 
   * - signoff-4
     - 6510b44
     - 45
     - route-3 with vt-2 to GDS, whole sign-off run
     - 79,152
     - -2.6 (output), sign-off
     - -2.6
     - -10.1 func, -21.0 shift at FF, sign-off
     - 
     - routing 1,119, DRC 81 (sampled), LVS 49 shorts
     - 11,303
   * - place-7
     - 6510b44
     - 45
     - detailed placement, maps facing west
     - 
     - -9.0
     - -12.0
     - not run
     - not run
     - not run
     - 
   * - route-4
     - 6510b44
     - 45
     - detailed route, five passes, saved
     - 79,803
     - -8.4 at global route after repair
     - -8.8
     - +7.4 at FF at global route (clk_core)
     - 0 at global route
     - 241 after pass 4
     - 
   * - eco-4
     - e66a0a2 to ab51a01
     - 45
     - repair on route-4, detailed route of five passes after one restart on DRT-1231
     - 
     - 
     - 
     - no input-port path under 0 ps at FF after eco_ports
     - 
     - 2,183 after pass 4
     - 
   * - vt-3
     - e66a0a2
     - 45
     - flavour swaps on route-4 (310 cells)
     - 79,803
     - 
     - 
     - func -13.5, shift -20.6 at FF in the flow's timing
     - 
     - as route-4
     - 
   * - signoff-5
     - e66a0a2
     - 45
     - route-4 with vt-3 to GDS, whole sign-off run
     - 79,803
     - +14.7, sign-off
     - 0.0
     - -13.5 func, -20.6 shift at FF, sign-off
     - 
     - routing 238, DRC 23 (sampled), LVS 36 shorts and 14 n-wells
     - 11,389
   * - signoff-6
     - ab51a01
     - 45
     - final views again with the fill joined across keep-outs; lvs and rebuilt only
     - 79,803
     - 
     - 
     - 
     - 
     - LVS 36 shorts, wells pass
     - 
   * - route-4 shift trial
     - 2f887f9 (route_detail.tcl)
     - 45
     - shift-mode hold at global route with 20 ps on route-4; stopped after 35 minutes in its first pass
     - 
     - 
     - 
     - -6.9 shift at FF at global route, 10,194 endpoints within 20 ps
     - 0
     - not run
     - 
   * - place-8
     - 1f2f329
     - 45
     - detailed placement, mouth padding, code-table grid
     - 
     - -25.7
     - -110.9
     - not run
     - not run
     - not run
     - 
   * - cts-5
     - f58186c
     - 45
     - clock trees, func hold with 20 ps in one step (rejected)
     - 
     - +7.3
     - 0.0
     - -38.5 clk_core, -90.6 clk_d4 at FF
     - 
     - 
     - 
   * - cts-6
     - 2f887f9
     - 45
     - clock trees, func hold with 10 then 20 ps, shift with 25 ps
     - 
     - +8.4
     - 0.0
     - +15.0 clk_core at FF
     - 
     - 
     - 32,319 (design area)
   * - route-5
     - 2f887f9
     - 45
     - detailed route, twelve passes
     - 94,155
     - -3.0 at global route after repair
     - -8.4
     - +18.9 at FF at global route (clk_core)
     - 0 at global route
     - 2 after pass 11
     - 32,784 (design area)
   * - vt-4
     - 2f887f9
     - 45
     - flavour swaps on route-5 (67 cells)
     - 94,155
     - 
     - 
     - 
     - 
     - as route-5
     - 
   * - signoff-7
     - 2f887f9
     - 45
     - route-5 with vt-4 to GDS, whole sign-off run
     - 94,155
     - +9.6, sign-off
     - 0.0
     - func met, -8.5 shift at FF (7), sign-off
     - 
     - routing 2, DRC none (sampled), LVS 1 short
     - 12,429
   * - signoff-8
     - 2f887f9 (abstract of signoff-7)
     - 45
     - rebuilt and drc only, on the final views of signoff-7
     - 94,155
     - 
     - 
     - 
     - 
     - DRC none (sampled); rebuilt passes
     - 
   * - place-9
     - 1a22a0d
     - 45
     - detailed placement, wider code-table straps
     - 64,121
     - -3.1
     - -17.7
     - not run
     - not run
     - not run
     - 
   * - cts-7
     - 1a22a0d
     - 45
     - clock trees, shift hold with 30 ps, no shift balance (stopped at global route)
     - 
     - +1.9
     - 0.0
     - shift -18.8 at FF after 10,987 buffers
     - 
     - 
     - 
   * - cts-8
     - 1a22a0d
     - 45
     - clock trees with scan_clk delay chains, slew margin 30%, shift hold with 30 ps
     - 
     - +1.9
     - 0.0
     - +10.5 clk_core at FF; shift +19.7
     - 
     - 
     - 32,563 (design area before shift repair)
   * - route-6
     - 1a22a0d
     - 45
     - detailed route with long clock nets at double width (stopped in pass 2)
     - 
     - -2.1 at global route after repair
     - -2.1
     - +14.9 at FF at global route (clk_core)
     - 0 at global route
     - 50,392 after pass 0, 19,715 after pass 1
     - 
   * - route-6b
     - a42daac
     - 45
     - detailed route without the clock-net rule, on route-6's global route (stopped after pass 2)
     - 102,167
     - -2.1 at global route after repair
     - -2.1
     - +14.9 at FF at global route (clk_core); shift +13.4
     - 0 at global route
     - 38,914 / 14,217 / 14,024 after passes 0 / 1 / 2
     - 
   * - cts-9
     - after 2bf2542 (shift margin 25 ps)
     - 45
     - clock trees as cts-8, shift hold with 25 ps (not routed)
     - 95,160
     - +1.9
     - 0.0
     - +10.5 clk_core at FF; shift +24.7 after 5,159 buffers
     - 
     - 
     - 
   * - route-7
     - 10dc73c
     - 45
     - detailed route on cts-9 (stopped in pass 8)
     - 96,926
     - -5.1 at global route after repair
     - -7.5
     - +16.5 at FF at global route (clk_core); shift +11.1
     - 0 at global route
     - 36,565 / 13,194 / 12,172 / 5,842 / 4,729 / 4,256 / 3,903 / 3,684 after passes 0 to 7
     - 
   * - cts-10
     - 5e92498 at a slew margin of 30%
     - 45
     - clock trees as cts-9, hold repair with delay cells
     - 86,620
     - +3.9
     - 0.0
     - +15.6 clk_core at FF; shift +24.8
     - 
     - 
     - 
   * - route-8
     - 5e92498 at a slew margin of 30%
     - 45
     - detailed route on cts-10 (stopped after pass 0)
     - 88,349
     - -4.1 at global route after repair
     - -4.1
     - +16.1 at FF at global route (clk_core); shift +16.8
     - 0 at global route
     - 33,650 after pass 0
     - 
   * - cts-11
     - 5e92498 (three threads)
     - 45
     - clock trees as cts-9, delay cells, slew margin 15%
     - 85,504
     - +4.6
     - 0.0
     - +15.5 clk_core at FF; shift +23.1
     - 
     - 
     - 
   * - route-9
     - 5e92498 (tree stage at three threads)
     - 45
     - detailed route on cts-11, 24 passes (run again from its global route)
     - 86,148 at global route
     - +3.4 at global route after repair
     - 0.0
     - +15.0 at FF at global route (clk_core)
     - 0 at global route
     - 30,961 after pass 0, 957 after pass 7, 6 after pass 23
     - 32,720 (design area)
   * - vt-5
     - 5e92498
     - 45
     - flavour swaps on route-9 (155 cells)
     - 86,148
     - 
     - 
     - 
     - 
     - as route-9
     - 
   * - signoff-9
     - 5e92498
     - 45
     - route-9 with vt-5 to GDS, whole sign-off run
     - 86,148
     - +15.9, sign-off
     - 0.0
     - func met, -0.9 shift at FF (2), sign-off
     - 
     - routing 6, DRC none (sampled), LVS 2 shorts
     - 12,366
   * - signoff-10
     - 5e92498 (abstract of signoff-9)
     - 45
     - rebuilt, grid and clocks only, on the final views of signoff-9
     - 86,148
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-12
     - b61ffa8
     - 45
     - clock trees with the trunk edits (not routed); trials cts-12a to cts-12d on the tree stage alone
     - 85,396
     - +5.0
     - 0.0
     - +18.4 clk_core at FF; shift +24.0
     - 
     - 
     - 
   * - route-10
     - 8f2cdb3
     - 45
     - global and detailed route on cts-12 (tree stage rerun with the delay cells' supply pins tied), 24 passes
     - 85,953
     - +5.2 at global route after repair
     - 0.0
     - +18.0 at FF at global route (clk_core)
     - 0 at global route
     - 30,669 after pass 0, 758 after pass 7, 2 after pass 23
     - 32,709 (design area)
   * - vt-6
     - 8f2cdb3
     - 45
     - flavour swaps on route-10 (27 cells)
     - 85,953
     - 
     - 
     - 
     - 
     - as route-10
     - 
   * - signoff-11
     - 8f2cdb3
     - 45
     - route-10 with vt-6 to GDS, whole sign-off run
     - 85,953
     - +6.1, sign-off
     - 0.0
     - func met (+16.5), -7.9 shift at FF (1), sign-off
     - 
     - routing 2, DRC none (sampled), LVS 1 short
     - 12,355
   * - signoff-12
     - 8f2cdb3 (abstract of signoff-11)
     - 45
     - rebuilt, grid and clocks only, on the final views of signoff-11
     - 85,953
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-13
     - f0879dd
     - 45
     - clock trees with the divided-tree edits and early clk_core leaves padded (not routed); trials cts-13a to cts-13l
     - 85,465
     - +5.5
     - 0.0
     - +13.4 clk_core at FF; every clock met at FF alone; shift +23.7
     - 
     - 
     - 32,339
   * - place-10
     - 62c6b8e
     - 45
     - placement, second attempt alone (the first failed by a test wrapper); runs/place-10.rst
     - 64,328
     - -35.4
     - -129.2
     - not run
     - not run
     - not run
     - 
   * - place-11
     - before 62c6b8e
     - 45
     - placement for wirelength alone (now the third attempt); placement checks of make ci pass
     - 65,135
     - -485.6
     - -260,844.8
     - not run
     - not run
     - not run
     - 
   * - grid-1
     - ee1e72c
     - 45
     - static drop at the code table on the power-grid database, trials grid-1a to grid-1c (own solver runs)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-11
     - c345080
     - 45
     - global and detailed route on cts-13, 25 passes (0 to 24), not signed off; runs/route-11.rst
     - 85,964
     - +4.1 at global route after repair
     - 0.0
     - +17.0 at FF at global route (clk_core); shift +12.2
     - 0 at global route
     - 30,396 after pass 0, 1,119 after pass 7, 18 after pass 24
     - 32,705 (design area)
   * - place-12
     - ee1e72c
     - 45
     - detailed placement on the grid with M7 pins every 5.4 um (first attempt)
     - 64,223
     - -43.4
     - -49.1
     - not run
     - not run
     - not run
     - 
   * - cts-14
     - ee1e72c
     - 45
     - clock trees of f0879dd on place-12 (not routed); runs/cts-14.rst
     - 82,740
     - +6.1 after the func repair; -89.9 in the own check after the shift repair
     - 0.0
     - +17.2 clk_core at FF; shift +24.3
     - 
     - 
     - 32,390
   * - signoff-13
     - c345080
     - 45
     - route-11 with flavour swaps to GDS, whole sign-off run; runs/route-11.rst
     - 85,964
     - +6.8, sign-off
     - 0.0
     - func +6.0 at FF, shift +1.1 at FF, sign-off
     - 
     - routing 18, DRC 4 (2 rules, sampled), LVS 7 shorts
     - 12,350
   * - place-13
     - cb13501
     - 45
     - placement, first attempt at max_phi_coef 1.035 (no divergence); trials place-13a and place-13b; runs/place-13.rst
     - 64,822
     - -26.6
     - -38.5
     - not run
     - not run
     - not run
     - 
   * - place-14
     - before cb13501
     - 45
     - placement, first attempt at max_phi_coef 1.02; runs/place-13.rst
     - 64,516
     - -45.8
     - -87.0
     - not run
     - not run
     - not run
     - 
   * - cts-15
     - f90636f
     - 45
     - tree-stage trials cts-15a to cts-15n on place-12 and place-13, tree and divided-tree balance only, own clock check; runs/cts-15.rst
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff-14
     - c345080 (pending rows of signoff-13)
     - 45
     - lock, drc, slack and lvs only, on the final views of signoff-13
     - 85,964
     - +6.8, sign-off
     - 0.0
     - func +6.0 at FF, shift +1.1 at FF, sign-off
     - 
     - DRC 4 (open), LVS 7 shorts (open)
     - 
   * - place-15
     - cb13501
     - 45
     - placement, first attempt at max_phi_coef 1.035, diverged and reverted (overflow 0.199); runs/place-13.rst
     - 64,080
     - -42.8
     - -115.1
     - not run
     - not run
     - not run
     - 
   * - place-16
     - c41190a
     - 45
     - placement, first attempt at max_phi_coef 1.02 (converged); runs/place-13.rst
     - 64,733
     - -58.2
     - -260.1
     - not run
     - not run
     - not run
     - 
   * - place-17
     - c41190a
     - 45
     - placement, first attempt at max_phi_coef 1.02 (converged), the next layout's placement; runs/place-13.rst
     - 64,476
     - -40.9
     - -74.9
     - not run
     - not run
     - not run
     - 
   * - signoff-15
     - 6773aeb (flavour swaps), c345080 otherwise
     - 45
     - lock, slack and electrical only, on route-11 with the slew swaps of eco_vt.tcl; runs/route-11.rst
     - 85,964
     - +6.8, sign-off
     - 0.0
     - func +6.0 at FF, shift +1.1 at FF, sign-off
     - 
     - 
     - 
   * - cts-16
     - f90636f
     - 45
     - make cts on place-17 (not routed); runs/cts-15.rst
     - 
     - -41.1 after the func repair
     - -72.6
     - +18.3 clk_core at FF
     - 
     - 
     - 
   * - cts-17
     - f644063
     - 45
     - make cts on place-17 and flow/route.tcl by hand (global route, no detailed route); runs/cts-15.rst
     - 
     - -40.7 after the func repair; +3.8 at global route after repair
     - 0.0 at global route
     - +16.3 clk_core at FF at global route
     - 0 at global route
     - not run
     - 
   * - place-18
     - 6438124
     - 45
     - make cts from an empty folder, placement; runs/route-13.rst
     - 60,401 after synthesis
     - -17.5
     - -49.1
     - not run
     - not run
     - not run
     - 28,509 after synthesis
   * - cts-18
     - 6438124
     - 45
     - make cts on place-18; runs/route-13.rst
     - 
     - +3.5 after the func repair; -120.3 after the shift-mode hold repair (own check)
     - 0.0 / -4,288.5
     - +18.4 clk_core at FF
     - 
     - 
     - 
   * - cts-19
     - 02409c4
     - 45
     - make cts on place-18 (macro clock buffer pair); runs/route-13.rst
     - 
     - +3.5 after the func repair; -120.3 after the shift-mode hold repair (own check)
     - 0.0 / -4,288.6
     - +18.4 clk_core at FF
     - 
     - 
     - 
   * - route-12
     - 36a9b45, detailed route at twelve threads
     - 45
     - make route from an empty folder (RTL of ae42721); detailed route stopped in pass 10 or later; runs/route-13.rst
     - 
     - -4.0 at global route after repair
     - -4.0
     - +15.3 clk_core at FF at global route
     - 0 at global route
     - 272 markers after pass 9
     - 
   * - route-13
     - 06af133 (RTL of 6438124)
     - 45
     - make route on cts-19 and the routed parasitics, not yet repaired or signed off; runs/route-13.rst
     - 84,977
     - +5.0 at global route after repair; -40.4 routed before the repair stage (own check, SS)
     - -596.6 routed
     - +24.1 SS, +3.6 FF routed (own check)
     - 0 at global route
     - 0 router markers after pass 16
     - 32,601 routed (59% utilization)
   * - signoff-16
     - 918e2a9 (RTL of 6438124)
     - 45
     - route-13 with vt-7 to GDS, views and whole sign-off run; SIGNOFF FAIL on stale pending rows and the old abstract only; runs/signoff-16.rst
     - 84,977
     - +14.0, sign-off
     - 0.0
     - +6.6 at FF in both modes, sign-off
     - 0 at global route
     - 0 (routing, DRC in 125 of 624 windows, LVS)
     - 12,246 in standard cells, 20,265 in macros (58.6% utilization)
   * - cts-20a to d
     - 918e2a9 with leaf and gate-group sizes changed
     - 45
     - make cts on place-18 in folders of their own; cts-20d committed (2e30832); runs/cts-20.rst
     - 
     - +4.7 after the func repair (cts-20d)
     - 
     - 
     - 
     - 
     - 
   * - signoff-17, 17r
     - f251df2 (pending rows renewed, abstract redelivered)
     - 45
     - own checks and whole sign-off run again on signoff-16's final views; routing killed for memory in it, passed alone (17r); runs/signoff-16.rst
     - 84,977
     - +14.0, sign-off
     - 0.0
     - +6.6 at FF in both modes, sign-off
     - 
     - 0
     - 
   * - route-14, signoff-18
     - 2e30832 tree stage on place-18 (cts-20d), flow of ef3fff4
     - 45
     - make signoff to GDS, views and whole sign-off run; SIGNOFF OPEN (38 slew pins at SS); runs/route-14.rst
     - 85,214
     - +15.4, sign-off
     - 0.0
     - func +10.1, shift +8.1 at FF, sign-off
     - 0 at global route
     - 0 (routing, DRC in 125 of 624 windows, LVS)
     - 58.8% utilization
   * - place-19, cts-21, route-15
     - 551241f (RTL of 6438124), from an empty build folder
     - 45
     - make route; attempt 1 converged; runs/route-15.rst
     - 85,344
     - -23.6 after placement; +7.4 after the tree stage's repair; +6.6 at global route after repair
     - -175.9 after placement
     - +21.9 shift after the tree stage (flow's report)
     - 0 at global route
     - 0 router markers after pass 18 (5,385 s)
     - 
   * - vt-9, move-1
     - 85f5027
     - 45
     - flavour swaps (52), then one clock-tree driver moved and its two nets routed again (0 markers, 1,539 s); runs/route-15.rst
     - 85,344
     - 
     - 
     - 
     - 
     - 0 router markers
     - 
   * - signoff-19
     - 85f5027 (FINAL_FROM=move)
     - 45
     - route-15 with vt-9 and move-1 to GDS, views and whole sign-off run; SIGNOFF FAIL on one hold endpoint (-0.6 ps), electrical open (23 slew pins at SS); runs/route-15.rst
     - 85,344
     - +17.1, sign-off (at the scan_out[15] port budget; +24.4 register to register)
     - 0.0
     - func -0.6, shift +10.9 at FF, sign-off
     - 
     - 0 (routing, DRC, LVS)
     - 12,331 in standard cells, 20,265 in macros (58.9% utilization)
   * - hold-1, signoff-20
     - d5a1350 (FINAL_FROM=hold)
     - 45
     - one register one flavour slower for hold, then GDS, views and whole sign-off run; SIGNOFF OPEN (23 slew pins at SS); runs/route-15.rst
     - 85,344
     - +17.1, sign-off (at the scan_out[15] port budget; +24.4 register to register)
     - 0.0
     - func +2.6, shift +10.9 at FF, sign-off
     - 0 at global route
     - 0 (routing, DRC in 125 of 624 windows, LVS)
     - 12,331 in standard cells, 20,265 in macros (58.8% utilization)
