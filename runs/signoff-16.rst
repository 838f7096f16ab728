..
   ============================================================================
   signoff-16.rst : sign-off of the repaired RTL's layout
   ============================================================================

=====================================================
signoff-16: route-13 with flavour swaps, to sign-off
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 918e2a9 continued from
the routed database of route-13 (runs/route-13.rst) and its extracted
parasitics, which the build folder held with stamps that match the
commit: flavour swaps (vt-7), final database and GDS, hand-off views, the
own checks and the whole ``signoff run``. The RTL is that of commit
6438124, which repaired the six faults of runs/rtl-repair-1.rst. The
stages from the routed database to the own checks took 27 minutes, and
``signoff run`` 49 minutes at eight jobs.

Flavour swaps
=============

vt-7 works on the routed database without moving a cell or a wire.

.. code-block:: text

   setup round  0:   82 endpoints under 3.0 ps,   45 swaps
   slew round  0:  135 pins over 142.0 ps,   35 driver swaps
   slew round  1:   87 pins over 142.0 ps,    0 driver swaps
   slew: 55 pins over 150.0 ps before, 35 after
   hold round  0:    2 endpoints under 3.0 ps,    2 swaps
   swaps 82

Setup went from -40.4 ps on the routed parasitics (own check of
route-13) to +14.0 ps at sign-off.

Sign-off
========

The verdict was SIGNOFF FAIL: 23 checks pass, and routing, ir, drc, lvs,
electrical and rebuilt fail. Every failure of routing, ir, drc and lvs, and
two of electrical, is a pending row of signoff-13 under which nothing
fails any more. rebuilt failed because the committed abstract was that of
the first freeze. Apart from those, two figures stay over their targets.

.. list-table:: Sign-off figures of signoff-16 against signoff-13
   :header-rows: 1

   * - item
     - target
     - signoff-13 (route-11, RTL of ae42721)
     - signoff-16 (route-13, RTL of 6438124)
   * - setup, func, SS
     - 0 ps
     - +6.8 ps
     - +14.0 ps (+6.5 ps at the scan_out[15] port budget)
   * - hold, FF
     - 0 ps
     - +1.1 ps
     - +6.6 ps
   * - router markers, shorts
     - 0
     - 18, 9
     - 0, 0
   * - DRC markers in the judged rules
     - 0
     - 4 (M4.AUX.3, M6.S.2)
     - 0
   * - LVS shorts, opens
     - 0
     - 7, 0
     - 0, 0
   * - static drop, VDD / VSS
     - 3%
     - 3.29% / 1.39%
     - 2.30% / 0.85%, both at the code table
   * - slew pins over 150 ps, SS / TT / FF
     - 0
     - 133 / 16 / 12
     - 35 / 0 / 0 (worst 171.5 ps at place16281/A)
   * - clock pin slew, TT
     - 60 ps
     - met
     - 39.6 ps
   * - clk_core port skew, SS
     - 50 ps
     - met
     - 48.6 ps
   * - power, workload at TT
     -
     - 74.8 mW
     - 74.1 mW
   * - gate-level runs, equivalence to RTL and netlist
     - pass
     - pass
     - pass (24 gate-level runs, 13,945 registers)

The gate-level runs, both equivalence checks, the mutants (30 of 30 and
20 of 20) and the bench ran on the repaired RTL for the first time in a
sign-off run, and all pass.

Own checks
==========

The own clock check on the final views (func, SS, final parasitics):

.. code-block:: text

   FIGURE clk_core_insertion_min                 302.2 ps
   FIGURE clk_core_insertion_mean                331.6 ps
   FIGURE clk_core_insertion_max                 387.4 ps  limit   350.0  FAIL
   FIGURE clk_core_skew                           77.2 ps  limit    80.0  pass
   FIGURE clk_d2_insertion_max                   399.2 ps  limit   420.0  pass
   FIGURE clk_d2_skew                             71.4 ps  limit    80.0  pass
   FIGURE clk_d4_insertion_max                   362.6 ps  limit   420.0  pass
   FIGURE clk_d2_to_clk_core_skew                 72.1 ps  limit    80.0  pass
   FIGURE clock_network_slew                     123.1 ps  limit   150.0  pass

clk_core's latest pins are 626 map read registers at the die's east end,
387.4 ps at ``u_mapper.map_read_data[61]_reg``. Their leaf buffer stands
47 um east of the branch that feeds it, and that branch 68 um east of its
level-3 buffer: 122 ps from the level-3 output to the leaf's output, where
a leaf near its branch takes 60 ps. 2,533 sinks lie over 345 ps. The
cause and a tree-stage change are in runs/cts-20.rst.

The own crossing check read -17.4 ps from ``eg_q[44]_reg`` (clk_d4, the
last flop of scan chain 15) to ``scan_out[15]``, whose func-mode budget is
500 ps against clk_core, while sign-off's slack check read +6.5 ps for the
same path. The check read the SDC before the SPEF, so the port budget's
reference pin was chosen from arrivals without parasitics (307.9 ps against
the routed mean of 331.6 ps). A trial of the flavour-swap stage with the
slow corner alone loaded (the divided clocks' latency mixes corners when
two are loaded) made the same 80 setup and slew swaps, which ruled that
cause out. Both own checks now read the SDC again once the parasitics are
in (commit 2c44952), as the flow's stages do; the crossing check then
reads +6.5 ps, and every inter-domain figure at both corners is met.

Renewed rows
============

tb/pending keeps two rows: clk_core's latest pin (own check) and the 35
slew pins at SS. The others are removed, and views/cwm.lef is the
abstract of these final views: 475.362 x 122.04 um, 87 M7 pins of each
supply net.

``make signoff SIGNOFF_FLAGS=--record`` at commit f251df2 (signoff-17)
then ran the own checks and the whole ``signoff run`` again on the same
final views, with the flow's stages up to date. Every own check passed
but the listed clk_core row, and the crossing check passed at both
corners. ``signoff run`` ended SIGNOFF FAIL with 27 checks passed,
electrical open on its row, and one error: the routing check's rule
count was killed by the kernel for memory (exit -9), while a detailed
route of 30 GB ran beside it. The routing check alone on the same views
(signoff-17r, ``signoff run signoff/cwm.toml --only routing -j 1``):

.. code-block:: text

   PASS  routing      5 of 5 items passed, 2160 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   SIGNOFF PARTIAL cwm (not signed off): 1 passed; not run: lock, design, ...

So every check of the command passes on this layout or is open on its
row, and the two rows are its open items.
