..
   ============================================================================
   route-14.rst : layout with the fifth clock-tree level, to sign-off
   ============================================================================

=======================================================
route-14: cts-20d routed and signed off (signoff-18)
=======================================================

route-14 is ``make signoff SIGNOFF_FLAGS=--record`` on place-18 with the
tree stage of cts-20d (runs/cts-20.rst): global and detailed route,
flavour swaps vt-8, final views, own checks and the whole ``signoff run``
(signoff-18). The tree stage ran with the code of commit 2e30832 before
its comment was written. When the own checks began, their make saw the
changed comment and started the tree stage again; that make was stopped,
the saved tree-stage database put back, and the own checks and ``signoff
run`` were run with the final database held as built (``make -o``).

.. list-table:: route-14 against route-13
   :header-rows: 1

   * - figure
     - route-13 / signoff-16
     - route-14 / signoff-18
   * - global route
     - 0 overflow, +5.0 ps after repair
     - 0 overflow, 16.7%, +4.8 ps after repair
   * - detailed route
     - 0 markers, 7,533 s
     - 0 markers, 6,819 s
   * - flavour swaps
     - 82 endpoints under 3 ps, 82 swaps
     - 1 endpoint under 3 ps, 49 swaps
   * - setup, func SS (sign-off)
     - +14.0 ps
     - +15.4 ps (+5.2 ps at the scan_out[15] port budget)
   * - hold, FF (sign-off)
     - +6.6 ps
     - func +10.1 ps, shift +8.1 ps
   * - clk_core latest / mean / skew, SS (own check)
     - 387.4 / 331.6 / 77.2 ps
     - 371.0 / 329.6 / 63.7 ps
   * - clk_d2 latest / skew, SS
     - 399.2 / 71.4 ps
     - 398.4 / 72.2 ps
   * - clk_d2 to clk_core at crossings, SS
     - 72.1 ps
     - 71.7 ps
   * - clk_core port skew, SS
     - 48.6 ps
     - 37.7 ps
   * - slew pins over 150 ps, SS / TT / FF
     - 35 / 0 / 0
     - 38 / 0 / 0 (worst 165.9 ps)
   * - static drop, VDD / VSS
     - 2.30% / 0.85%
     - 2.31% / 0.90%
   * - power, workload at TT
     - 74.1 mW
     - 76.6 mW
   * - SLVT share, final utilization
     - 5.31%, 58.6%
     - 5.55%, 58.8%
   * - cells routed
     - 84,977
     - 85,214

signoff-18 ends SIGNOFF OPEN: 28 checks pass and electrical is open on
its row (38 slew pins at SS). Every own check passes but clk_core's
latest pin, which stands in tb/pending; it is still the map read
register ``u_mapper.map_read_data[61]_reg``, 21 ps over 350 ps. The
bench of commit a292337, with the three forced repair cases, ran in this
sign-off's bench, coverage, mutant and gate-level checks, and all pass.
views/cwm.lef is the abstract of this layout.
