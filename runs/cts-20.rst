..
   ============================================================================
   cts-20.rst : a fifth tree level for clk_core's registers
   ============================================================================

===========================================================
cts-20: leaves of 12 flops and a fifth level of the H-tree
===========================================================

On signoff-16 (runs/signoff-16.rst) clk_core's latest pin read 387.4 ps at
SS against 350 ps, at the map read registers on the die's east end. The
tree stage was run again on the same placement (place-18) with the
builder's leaf size changed, and the change that gave the best figures
was taken through routing (route-14).

Cause
=====

The routed path to ``u_mapper.map_read_data[61]_reg`` on route-13
(extracted parasitics, SS):

.. code-block:: text

   arrival  buffer                                  at (um)          fanout
    161.4   clkbuf_0_core_clock_regs   BUFx24       (234.3, 58.9)    2
    201.6   clkbuf_1_1_1_core_clock_regs BUFx16f    (291.8, 30.8)    2
    231.1   clkbuf_2_3_0_core_clock_regs BUFx16f    (329.8, 28.4)    2
    259.7   clkbuf_3_7_0_core_clock_regs BUFx16f    (354.1, 18.9)    5
    330.7   clkbuf_clone_52            BUFx16f      (422.0, 28.6)    9
    382.1   clkbuf_leaf_82_core_clock_regs BUFx16f  (468.7, 32.7)    24
    387.4   u_mapper.map_read_data[61]_reg/CLK      (458.4, 33.5)

The builder splits its H-tree across the die and along it in turn, and
stops once a region holds 15 clusters or fewer. Its log for the register
tree of clk_core (4,610 flops outside the clock gates, 203 leaves of up to
24 flops):

.. code-block:: text

   Level 1  Sinks per sub-region: 102  Segment length (rounded): 80
   Level 2  Sinks per sub-region: 51   Segment length (rounded): 20
   Level 3  Sinks per sub-region: 26   Segment length (rounded): 40
   Level 4  Sinks per sub-region: 13   Segment length (rounded): 10
   Stop criterion found. Max number of sinks is 15.

Two of the four levels split the 122 um height, so the 16 regions at
the bottom are 107 by 28 um on this 4:1 die. A leaf at a region's east or
west end hangs up to 53 um from the branch point, and the tree stage's
copies of crowded drivers (clkbuf_clone_*) stand between the two: 122 ps
from the level-3 output to the leaf's output above, where a leaf near its
branch takes about 60 ps. 2,533 of clk_core's 13,227 sinks read over 345
ps.

Trials
======

Each trial is ``make cts`` on place-18 in a build folder of its own. The
figures are the own clock check, func mode, SS, placement parasitics, on
the tree stage's result after its repairs (cts-20a on the tree before the
repairs).

.. list-table:: Tree-stage trials on place-18
   :header-rows: 1

   * - trial
     - leaves, gate groups
     - clk_core latest / mean / skew (ps)
     - clk_d2 latest / skew (ps)
     - clk_d2 to clk_core (ps)
   * - cts-19 (head before)
     - 24 flops, 8 gates
     - 384.0 / 339.4 / 68.4
     - 422.4 / 77.8
     - 81.1
   * - cts-20a (before repairs)
     - 12 flops, 4 gates
     - 363.2 / 337.3 / 46.0
     - 426.8 / 85.4
     - 86.5
   * - cts-20b
     - 12 and 4 for clk_core, 24 and 8 for the divided clocks
     - stopped: the second builder call failed in its characterization (CTS-0065)
     -
     -
   * - cts-20c (cts-20a's settings, whole stage)
     - 12 flops, 4 gates
     - 365.4 / 337.7 / 49.8
     - 429.1 / 85.4
     - 88.8
   * - cts-20d
     - 12 flops, 8 gates
     - 366.1 / 337.4 / 52.8
     - 422.4 / 77.8
     - 82.2

With leaves of 12 the register tree stops at level 5 (13 clusters a
region), which splits along the die, and its regions are 53 by 28 um.
With groups of four gates the gate trees of all three clocks gain a level
too. clk_d2's gate tree (82 gates) then has 21 groups against 11, its
gates are clocked later, and clk_d2's latest register and crossings move
7 ps the wrong way. cts-20d keeps groups of eight: clk_core's latest pin
moves 18 ps earlier and its skew 16 ps lower, and clk_d2 is where cts-19
left it. Its tree stage put one delay stage before the register tree
instead of two, since the register tree itself is a level deeper. The
mean insertion hardly moves (337.4 ps against 339.4), so the latest pin
still misses 350 ps on placement parasitics by 16 ps; the mean is set by
the gate tree, to which the register tree is padded.

cts-20d is the committed tree stage (commit 2e30832). Its repairs left
clk_core setup +4.7 ps after the func repair and -34.9 ps after the
shift-mode hold repair, which global routing's repair takes up, as on
cts-19.
