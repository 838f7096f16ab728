..
   ============================================================================
   signoff-1.rst : first whole sign-off run, on route-3 without repair
   ============================================================================

=====================================================
signoff-1: first whole sign-off run (route-3, no repair)
=====================================================

``make signoff FINAL_FROM=route SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` ran
in a separate clone at commit ad7b0b0, with the build stages of route-3
copied into its build folder (their stamps matched, so no stage was run
again before the final views). ``FINAL_FROM=route`` takes the routed
database of route-3, with its 1,131 router markers, straight to fill, GDS
and the hand-off views, without the repair stage on the routed database.
The own checks ran on those views, then the whole ``signoff run`` in both
modes (func, shift) and at both sign-off corners, in 5,473 s with four
jobs. The verdict is SIGNOFF FAIL. runs/signoff.csv holds the run's figures
and runs/cwm_layout.png its layout picture.

Stages before sign-off
======================

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - result
   * - final.tcl (fill, netlist, database, SPEF)
     - 152
     - 157,077 fill cells; 57% utilization
   * - gds.py (KLayout)
     - 34
     - GDS of 116.6 MB
   * - views (abstract, SDC of both modes, SPEF and Liberty at slow and fast)
     - about 700
     - the Liberty models have no arc at 244 ports timed on the divided clocks
   * - check-clocks
     - 
     - fail, listed in tb/pending (see below)
   * - check-cells, crossings, scan-sim, xcheck-sim, sync-sim
     - 
     - pass; scan-sim shifted all 16 chains (13,890 flops) on the final netlist

Sign-off verdict
================

Passed (21): lock, design, bench, coverage, mutants, gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, power (75.3 mW),
corners, parasitics, sdc, constrained, exceptions, goals. Not applicable:
frozen (nothing frozen), antenna (the kit has no antenna rules), levels,
faults, record (figures written, not compared).

.. list-table:: Failed checks
   :header-rows: 1

   * - check
     - figure
     - cause
   * - routing
     - 1,119 rule markers, 332 shorts; 0 opens
     - all but one at x 359-375 um, y 18-31 um, below the pin channel
       between maps 0 and 1 (the spot that route-2 and route-3 left)
   * - lvs
     - 49 shorted groups
     - the same spot
   * - drc
     - 81 markers in 8 rules (125 of 624 windows run)
     - the same spot
   * - ir
     - VDD drop 4.06% (28.4 mV), limit 3%
     - at the code-table macro on the north edge
   * - slack
     - setup -2.6 ps (scan_out[14], func, SS); hold -11.3 ps func FF (50
       endpoints), -31.5 ps shift FF (82)
     - no repair on routed parasitics (repair stage left out)
   * - clocks
     - 13 clock pins at 67.0 ps over 60 ps at TT
     - one sparse clk_d2 leaf; the repair stage buffers such pins
   * - electrical
     - 1,495 pins over the 150 ps slew at SS, up to 3.17 ns; scan-enable
       buffer scan_en_leaf_594 at a fanout of 366 (391.6 fF) in shift
     - clock-gate copies share their source gate's enable and scan-enable
       nets; repair_design leaves scan_en's nets under case analysis
   * - rebuilt
     - views/cwm.lef differs from the built abstract
     - the committed abstract came from the placed layout; renewed from
       this run's build

Own clock check on the final views
==================================

From ``make check-clocks`` on the final database and SPEF of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - TT
     - limit
   * - clk_core insertion max (ps)
     - 416.3
     - 300.7
     - 336.3
     - 350
   * - clk_d2 / clk_d4 insertion max (ps)
     - 427.3 / 366.2
     - 288.5 / 232.9
     - 337.3 / 280.3
     - 420
   * - skew clk_core / clk_d2 / clk_d4 (ps)
     - 96.6 / 61.4 / 33.7
     - 86.5 / 55.0 / 25.1
     - 85.9 / 56.9 / 28.2
     - 80
   * - worst crossing skew (ps)
     - 71.1
     - 79.3
     - 74.3
     - 80
   * - clock-tree slew (ps)
     - 177.7
     - 195.7
     - 183.5
     - 150
   * - clock pin slew (ps)
     - 69.2
     - 67.8
     - 67.0
     - 60 at TT

The worst tree slew is at the input of clkbuf_leaf_78_core_clock_regs: the
level-4 net clknet_4_13__leaf_core_clock_regs carries 13 leaf buffers from
one BUFx24.
