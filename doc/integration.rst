..
   ============================================================================
   integration.rst : notes for chip integration of the block
   ============================================================================

==================================
Mangaia-CWM integration notes
==================================

1 Clocks and sync
=================

The block takes one functional clock, ``clk_core`` at 1.0 GHz, at the middle
of its south edge. It divides the clock by 2 and by 4 itself, for clk_d2
(ingress and configuration) and clk_d4 (cells and pointer records). Both
dividers restart on the chip's ``sync`` pulse. The block's 500 and 250 MHz
edges therefore match those of its neighbours only when the neighbours'
dividers restart on the same pulse. The edges are as follows, counted in
``clk_core`` edges from the edge at which the block samples ``sync`` high.

.. list-table:: Divided clock edges
   :header-rows: 1

   * - clock
     - first rising edge
     - then every
   * - clk_d2
     - edge 2
     - 2 core edges
   * - clk_d4
     - edge 2
     - 4 core edges

``sync`` must be high for exactly one ``clk_core`` cycle, since the dividers
are held while it stays high. A pulse that finds the dividers in phase
changes nothing, so the chip may repeat it during operation. A pulse that
moves the phase shortens one divided cycle, so the chip must send it only
while ``d2_rst_n`` and ``d4_rst_n`` are asserted. The dividers have no reset
and run through every reset of the block.

The clock trees are built to an insertion delay of 350 ps for clk_core and
420 ps for the divided clocks, counted from the ``clk_core`` pin. The port
budgets of section 4 count from the mean arrival of the block's own clock at
its port registers, so the neighbours' registers should see their clock at
about that insertion.

2 Bring-up
==========

The chip brings the block up in the steps below. The times are in
``clk_core`` cycles.

.. list-table:: Bring-up steps
   :header-rows: 1
   :widths: 8 52 40

   * - step
     - action
     - time
   * - 1
     - run ``clk_core`` with ``core_rst_n``, ``d2_rst_n`` and ``d4_rst_n`` low
     - from power-up
   * - 2
     - send one ``sync`` pulse
     - any time in step 1
   * - 3
     - hold each reset from edge 2 of that pulse
     - ``core_rst_n`` 16, ``d2_rst_n`` 32, ``d4_rst_n`` 64
   * - 4
     - release the resets
     - in any order
   * - 5
     - wait for ``in_ready``
     - at the third clk_d2 edge after ``d2_rst_n`` rises, and at most 5 cycles after ``core_rst_n`` rises
   * - 6
     - write the 63 code-table words, then the map rows of the profiles to be used, then the settings packets that enable them
     - each packet as ``in_ready`` allows

The code table and the maps are not reset and hold no valid content after
power-up. A code-table write is dropped while any channel is enabled, and a
map write while its profile enable bit is 1, so step 6 must come in that
order.

3 Resets
========

The three resets are asynchronous and active low. Each is synchronized in
its own domain, and its minimum length covers that synchronizer and the
clearing of every crossing behind it (Mangaia-CWM specification, section
10). The lengths in ``clk_core`` cycles are as follows.

.. list-table:: Reset lengths
   :header-rows: 1

   * - reset
     - minimum length
     - in ``clk_core`` cycles
   * - ``core_rst_n``
     - 16 clk_core cycles
     - 16
   * - ``d2_rst_n``
     - 16 clk_d2 cycles
     - 32
   * - ``d4_rst_n``
     - 16 clk_d4 cycles
     - 64

Each reset may be asserted alone in operation. A core reset keeps the
settings and the divided clocks running, a clk_d2 reset disables every
channel, and a clk_d4 reset loses the cells and records in the east FIFOs.

4 Port budgets
==============

The budgets below count from the mean arrival of the named clock at the
block's registers. An input budget is the time the outside takes after that
edge, and an output budget the time the outside needs before the next edge.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 18 30 12 14 26

   * - interface
     - ports
     - clock
     - edge
     - budget
   * - west ingress
     - ``in_valid``, ``in_data``, ``in_first``, ``in_last``, ``in_bytes``, ``in_channel``, ``in_profile``, ``in_config``
     - clk_d2
     - rising
     - input 0.8 ns of 2.0 ns
   * - west ingress
     - ``in_ready``
     - clk_d2
     - rising
     - output 0.9 ns of 2.0 ns
   * - east cells and records
     - ``eg_valid``, ``eg_channel``, ``eg_symbol_start``, ``eg_i``, ``eg_q``, ``eg_pilot``, ``eg_excluded``, ``ncp_valid``, ``ncp_record``
     - clk_d4
     - rising
     - output 1.8 ns of 4.0 ns
   * - east cells and records
     - ``eg_ready``, ``ncp_ready``
     - clk_d4
     - rising
     - input 1.6 ns of 4.0 ns
   * - chip spine
     - ``sync``
     - clk_core
     - rising
     - input 0.5 ns of 1.0 ns
   * - chip spine
     - ``core_rst_n``, ``d2_rst_n``, ``d4_rst_n``
     - none
     - none
     - at most one period of the reset's own clock to its synchronizer, no hold requirement
   * - chip spine
     - ``test_mode``
     - none
     - none
     - static in each mode
   * - scan, shift mode
     - ``scan_in``, ``scan_out``, and the functional ports held still
     - scan_clk
     - rising
     - input and output 4.0 ns of 10 ns

The west ports lie on the west edge on M4 between y = 12.3 and 87.3 um, the
east ports on the east edge on M4 between y = 6.6 and 29.4 um, and the spine
ports on the south edge on M5 between x = 216.3 and 255.6 um, with
``clk_core`` at x = 237.5 um.

5 Frame-buffer memory
=====================

The frame buffer is 166.6 um long, more than the core height, so it lies on
its side (R90) along the north edge at the west end, with its pins facing
south. The kit's abstract of the 2048x39 memory allows that orientation.
A production memory for this place must be built in that orientation, with
its signal pins on the south long side and its supply pins running
north-south on M4, because a compiled memory is normally allowed only its
upright orientations. The block's grid puts an M5 strap on each of those
supply pins.

The kit's abstract has every signal pin on M4 at its short edge, which
faces south once the macro is turned. The router reaches an M4 pin there
only across the M4 tracks and finds no access point (run probe-fb). The
block is therefore built with an abstract of the memory as it would be
built for this place. It keeps the kit's size, pin places and obstructions,
moves the 92 signal pins to M5, which runs across the south edge, and starts
the supply stripes 0.3 um in from that edge, so that the grid's M5 straps
keep clear of the pins. The flow writes it from the kit's abstract
(``flow/frame_buffer_lef.py``), and sign-off reads the same file. The
production memory must match it.

Every macro of the block is the kit's abstract, with a typical-only Liberty
view that is timed with a 10% derate. Timing and power figures that rest on
these views are estimates until the production memories replace them.

6 Power feed
============

The block's supply pins are its M7 straps. They run north-south over the
whole core, 0.544 um wide, and the first of them is a VSS strap 2.0 um
inside the core's west edge (centred 4.16 um from the block's west edge). A
VSS strap stands every 5.4 um and a VDD strap 2.7 um east of each, 87 pins
of each net, in the layout and in the delivered abstract. The chip feeds them from
M8 straps that alternate between VDD and VSS every 20 um, and the IR-drop
check takes the crossings with the 87 pins of each net as its feed points
(Mangaia-CWM specification, section 12.4). The macros draw 26.5 mW by the
figures that the IR-drop check uses (4 mW for each map, 2 mW for each store
and for the frame buffer, 0.5 mW for the code table). The logic power is not
measured yet.

The block is signed off at 3% static drop per rail, counted from its M7
pins. The chip grid's own drop to those pins adds to it, so the chip must
keep its share of the drop budget apart from the block's 3%.

7 Scan
======

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. They
are stitched by clock domain after placement, each domain getting chains in
proportion to its flops and at least one, so no chain needs a lockup latch.
The two divider flops and the ``sync`` register are not scanned. In the
shift mode the chip holds ``test_mode`` and ``scan_en`` at 1 and clocks
``scan_clk`` at up to 100 MHz, which drives all three clock trees. In the
functional mode it holds both at 0, and ``scan_out`` carries no meaning.
