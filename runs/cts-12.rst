..
   ============================================================================
   cts-12.rst : stages taken out of the clk_core tree
   ============================================================================

===============================================================
cts-12: the clk_core tree with its repeaters taken out
===============================================================

cts-12 is the tree stage of the flow of the commit that adds the trunk
edits to flow/cts.tcl, on place-9, the same placement as cts-11. It was
run with ``make cts`` in a folder of its own (four threads, as the flow
pins them) and was not routed. Three trials of the tree stage alone came
before it (cts-12a to cts-12c, below) and two after it (cts-12d, cts-12e), each run from a copy of
flow/cts.tcl with one more edit. All figures here are from
scripts/check_clocks.tcl in func mode on placement parasitics, the slow
corner unless a row says otherwise.

What the paths of cts-11 showed
===============================

The latest clk_core flop of cts-11 (u_mapper.map_read_data[130]_reg,
378.5 ps at the slow corner) saw 17 stages from the port:

- the port buffer (BUFx2, 20.1 ps), the two NAND gates of the test mux
  (25.2 ps) and the root BUFx24 beside it (22.9 ps);
- the builder's register-tree root buffer clkbuf_regs_0_ (29.0 ps), with a
  fanout of one, 2.4 um from the buffer that it drives;
- the level-0 buffer (BUFx12 into 20.6 fF, 25.2 ps), then pairs of
  buffers on the level-1 and level-3 segments (clkbuf_1_1_0 and
  clkbuf_1_1_1, clkbuf_3_7_0 and clkbuf_3_7_1), each first buffer of a
  pair with a fanout of one (29.6 ps and 24.0 ps);
- a level-4 buffer driving 14 to 21 leaf buffers over up to 157 um
  (69.3 fF), and the leaf stage at 52.5 ps to 59.9 ps.

17 of the builder's tree buffers (the builder's output is the same in
cts-11 and the trials below) drove nothing but one other tree buffer.
With those taken out, the core register tree's level-4 nets held 8 to 21
loads over 51 to 107 um. Some flops hung straight on trunk nets, without
a leaf buffer, and were clocked a stage early: 169 of them on 29 nets in
cts-12, after the splits.

Trials on the tree stage
========================

.. list-table:: clk_core on the tree stage (slow corner)
   :header-rows: 1

   * - run
     - edit
     - min (ps)
     - mean (ps)
     - max (ps)
     - skew (ps)
   * - cts-11
     - none
     - 329.0
     - 366.9
     - 405.2
     - 68.9
   * - cts-12a
     - fanout-1 tree buffers taken out (17)
     - 287.9
     - 330.6
     - 363.0
     - 67.8
   * - cts-12b
     - and nets over 8 loads split among copies of their driver
     - 280.6
     - 322.3
     - 354.8
     - 66.7
   * - cts-12c
     - and nets over 50 um split too, trunk flops buffered, level-0
       buffers to BUFx24, port buffer to BUFx6f
     - 258.2
     - 306.5
     - 343.0
     - 78.6
   * - cts-12
     - as cts-12c, the level-0 nets kept whole
     - 290.2
     - 318.1
     - 347.7
     - 52.8

cts-12a took out the register-tree root buffer as well, and the gate and
register trees were then left unbalanced without a message: the balance
step looked for that buffer by its name. The flow now looks for the
register tree's level-0 buffer too and stops with an error when it finds
neither. In cts-12c the split had cut the level-0 nets, so that a copy of
the register tree's level-0 buffer stood beside it on the root net, and
the balance padded one half of the register tree only (skew 78.6 ps);
cts-12 keeps the level-0 nets whole.

cts-12 in full
==============

The tree stage's log: ``trunk edits: 17 repeaters removed, 45 nets split
over 73 driver copies, 169 flops on 29 trunk nets buffered``. The balance
then put one BUFx2 ahead of the register tree (``core_regs 1 stages mean
276.6 ps to 299.1 ps against 292.3 ps``) and none ahead of the divided
trees (clk_d2 mean 360.6 ps, clk_d4 343.8 ps, against 293.1 ps).

.. list-table:: cts-11 against cts-12 after the tree stage's repair
   :header-rows: 1

   * - figure
     - cts-11
     - cts-12
   * - clk_core insertion min / mean / max, slow
     - 329.0 / 366.9 / 405.2
     - 290.2 / 318.1 / 347.7
   * - clk_core skew, slow / fast
     - 68.9 / 63.5
     - 52.8 / 42.5
   * - clk_d2 insertion min / mean / max, slow
     - 370.1 / 403.6 / 461.2
     - 379.6 / 393.4 / 469.7
   * - clk_d2 skew, slow
     - 85.8
     - 84.4
   * - clk_d4 insertion max, slow; skew
     - 403.8; 56.4
     - 382.4; 39.6
   * - crossing skew clk_d2 to clk_core, slow / fast
     - 93.1 / 66.0
     - 150.0 / 106.5
   * - crossing skew clk_core to clk_d2, slow
     - 41.0
     - 78.8
   * - crossing skew clk_core to clk_d4, clk_d4 to clk_core, slow
     - 41.9, 42.8
     - 59.8, 42.7
   * - clock network slew, slow / fast
     - 149.0 / 157.8
     - 118.5 / 120.5
   * - clock pin slew, slow
     - 142.1
     - 43.0
   * - setup WNS clk_core, slow (after repair)
     - +4.6
     - +5.0
   * - hold WNS clk_core, fast (after repair)
     - +15.5
     - +18.4
   * - instances; cells in the band x 320-440, y 10-40 um
     - 85,504; 9,745
     - 85,396; 9,718

The hold misses of the tree stage's report are the reset synchronisers'
SI pins on clk_d2 and clk_d4 (-21.1 ps and -47.1 ps on cts-12, -26.3 ps
and -27.3 ps on cts-11), the artefact of two corners in one session
described in runs/route-5.rst. In shift mode the worst hold slack after
the repair was +24.0 ps.

What stays open
===============

clk_core now stays under its 350 ps on placement parasitics, 2.3 ps
inside the limit at its latest pin, the frame buffer's clock pin. The
routed wires are not in this estimate (on route-5, sign-off found the
clk_core maximum at 435.8 ps), so whether the limit holds on the routed
design is open until cts-12 is routed.

clk_d2 did not move, and its crossings into clk_core got worse, because
clk_core got earlier: the divided clocks leave their root buffers about
100 ps after clk_core (the divider flop, its buffer and its test mux),
and the builder's trees for their 220 and 22 sinks are as deep as
clk_core's. The latest clk_d2 pins, behind a leaf buffer at x = 264 um that drives
six copies of one clock gate between x = 219 and 331 um, the
configuration unit's header-row flops behind them,
are reached from the root buffer at x = 237 um through the tree's
level-0 buffer at x = 142 um, a copy of a level-1 buffer at x = 107 um
and two
buffers that the builder's wire repair added on the way back east
(469.7 ps). A trial (cts-12d) that built the divided trees bottom-up without the
builder (leaves of 12 sinks within 25 um, branches of 6 leaves, the root
buffer driving the branches) was worse: clk_d2 skew 180.8 ps, clk_d4
132.3 ps, since the sinks near the root mux came early and the root net
was long. A second trial (cts-12e) added one hub buffer at the middle of
the branch buffers (leaves of 16 sinks within 40 um, branches of 8
leaves within 100 um; clk_d2: 34 leaf, 8 branch and 1 hub buffers): clk_d2
went to 319.1 / 388.6 / 424.0 ps (skew 96.8 ps) and its crossings into
clk_core to 114.0 ps, but clk_d4's sinks near the root mux came 130 ps
before its others (skew 129.7 ps), and the builder's wire repair still
set buffers on the long nets. The divided trees need a structure that reaches both ends of
the die at one latency, about 100 ps shorter than clk_core's from the
root buffer; this is the next step, before cts-12 is routed.
