# Mangaia-CWM

Mangaia-CWM is the DOCSIS 3.1 downstream codeword builder and subcarrier
mapper of the remote-PHY node chip. It takes MAC frames for four 192 MHz OFDM
channels on a 64-bit stream from the west, packs them into (16200, 14400)
LDPC codewords with an outer BCH code, maps the codewords onto subcarriers as
12-bit I and Q up to 4096-QAM, and sends four cells per 250 MHz cycle and the
next-codeword-pointer records east. It is one flat ASAP7 block at 1.0 GHz with
ten SRAM macros. The specification is doc/plan.rst, the ports and unit
interfaces are in doc/interface.rst, and the review findings are in
doc/design_review.rst. The RTL is frozen at commit ae42721.

![Layout of route-5 with flavour swaps and fill, final views of signoff-7](runs/cwm_layout.png)

The design is not signed off. The last whole `signoff run` (signoff-7,
both modes, both corners) ran on the routed database of route-5 with the
flavour swaps of vt-4, taken to GDS, and ended SIGNOFF FAIL: 21 checks
pass; drc, slack and rebuilt fail and routing, ir, lvs, clocks and
electrical are open (runs/route-5.rst). drc failed only on a pending row
that nothing broke any more, and rebuilt on the block abstract committed
from the run before; with the row removed and the abstract of this run
committed, `signoff run --only rebuilt,drc` on the same final views
passed both (signoff-8). Each remaining miss stands in tb/pending with
its figure.

The flow changed after signoff-7 (commits 1a22a0d to 6f2dc8d, records in
runs/route-6.rst): chains of buffers on scan_clk balance the divided trees
against clk_core in shift mode (the worst shift-mode hold slack before
repair went from -39.1 to -0.7 ps), a flop far from its clock buffer gets
its own, electrical repair works to 30% under the slew limit, the code
table's straps are 0.312 um wide, shift hold is repaired with 30 ps at the
tree stage and the router may run 24 passes. Routing the long clock nets
at double width was tried and given up (the kit allows rectangles only),
and the content stamps, which had missed the settings of three sections,
were mended. This flow's first runs reached the detailed route with no
global-route overflow, but the router did not converge: route-6b left 14,024 markers
after its third pass and route-7 (shift margin 25 ps) 3,684 after its
eighth, piled at the mouths of the map and store pin channels. The
markers grew with the cell count in the band under the macros (10,505 cells
in route-5, 11,661 in route-7), which the 30% slew margin had filled with
about 1,170 more buffers (runs/route-7.rst). The flow of commit 5e92498
repairs hold with the kit's delay cells (HB1xp67 to HB4xp67) instead of
BUFx2 chains and mends slew to 15% under the limit: on the same tree,
86,148 instances and 10,001 cells in the band at global route, with setup
met there (+3.4 ps). Its first run (route-9) was still taking markers
off in the router when this was written: 30,961 / 7,586 / 6,510 / 2,046 / 1,289
markers after passes 0 to 4 (route-5: 30,194 / 6,631 / 4,777 / 619 /
347). None of these runs was signed off, so the figures below are still
those of signoff-7.

## Targets and results

Layout and sign-off figures come from run signoff-7 (flow of commit
2f887f9, RTL of ae42721): the routed database of route-5 (place-8, cts-6),
flavour swaps (vt-4), fill, GDS and views, timed by `signoff run` on
parasitics extracted from the final layout, one corner at a time. Clock
and crossing figures come from the own checks on the same final views.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz | setup met in both modes at every corner (worst +9.6 ps) | signoff-7 |
| hold | met at FF in both modes | func met; shift -8.5 ps at FF (7 of 45,841 endpoints) (miss); shift output met | signoff-7 |
| insertion delay | 350 ps clk_core, 420 ps divided | 435.8 / 411.9 / 367.1 ps max at SS (miss for clk_core) | signoff-7, check-clocks |
| skew | 80 ps in each domain and at crossings | clk_core 92.0 ps at FF (miss), clk_d2 49.3, clk_d4 38.9; crossings clk_core and clk_d4 85.5 ps at FF (miss), clk_core and clk_d2 57.8 | signoff-7, check-clocks, crossings |
| port skew | 50 ps from the port registers' mean | one clk_core port register 65.9 ps at FF (miss) | signoff-7 |
| clock slew | SDC limit 150 ps; 60 ps at clock pins at TT (sign-off) | tree 233.5 ps at FF (miss); 1 clock pin at 151.4 ps at TT (miss) | signoff-7 |
| electrical | Liberty and SDC limits | fanout and capacitance met; 609 pins over 150 ps at SS (worst 213.4 ps), 46 at FF (miss) | signoff-7 |
| mapper throughput | 1,000 cells per 1,000 busy cycles | 1,000 | signoff-7, bench |
| stuffing at full cell load | reported | 0.506 of payload bytes | signoff-7, bench |
| bench | every run passes | 16 of 16 items | signoff-7 |
| coverage | 90% of lines and branches | pass (3 of 3 items) | signoff-7 |
| mutants | 26 of 30, and 14 of 20 in control logic | pass (2 of 2 items) | signoff-7 |
| gate-level bench | synthesised and final netlist | pass (24 of 24 items) | signoff-7 |
| equivalence | final netlist equal to the synthesised one and the RTL | pass (equiv 6 of 6, rtl 6 of 6) | signoff-7 |
| crossings | every crossing listed | pass (5 of 5 items) | signoff-7 |
| cells | about 50,000 | 60,377 after synthesis (size check passes at 1.5 times the plan); 94,155 routed | signoff-7, route-5 |
| SLVT share | at most 32% of cells | 4.7% | signoff-7, check-cells |
| starting utilization | 52% | 52.00% (58% after the trees, 59% routed) | place-8, cts-6, route-5 |
| outline | 4:1, long side east-west | die 474.93 x 122.04 um | floorplan |
| routing | no overflow, no violation | global route 0 overflow; 2 rule markers on M3 beside VDD (1 short), at the map 1 and map 2 channel mouths (miss) | route-5, signoff-7 |
| DRC and LVS | clean | DRC clean in the sampled windows; LVS 1 shorted group, VDD to one signal net (miss) | signoff-7, signoff-8 |
| static IR drop | 3% per rail | VDD 3.44% at the code-table macro's pin (miss) | signoff-7 |
| power | reported | 75.2 mW on the simulated workload | signoff-7 |
| divider phase (R9) | both divided clocks in phase within two core cycles of sync | both rise on core edge 2, in phase and with the phase moved by 1 to 3 edges | sync-sim, RTL and netlist |
| scan shift | every chain shifts | 16 chains, 13,890 flops, lengths and polarity as traced, on the final netlist | signoff-7, scan-sim |
| control outputs after reset | none unknown | none unknown, RTL and netlist | xcheck-sim |

Against signoff-5 (route-4), route-5 cut the router's markers from 241 to
2 and sign-off's from 238 to 2, LVS shorts from 36 to 1 and DRC markers in
the sampled windows from 23 to none; func-mode hold and the shift output
now meet, shift-mode hold went from -20.6 ps (226 endpoints) to -8.5 ps
(7), the code table's drop from 4.07% to 3.44%, clk_core insertion from
444.8 to 435.8 ps and its skew from 107.4 to 92.0 ps. The price is about
21,200 hold buffers before routing, against 10,300 (94,155 cells against
79,803) and more slew
misses at SS (609 pins against 520).

## Closed and open

Closed: the specification, the reference model with its tests, the RTL of
every unit (frozen), the self-checking testbench with every mutant caught,
the func and shift constraints, the flow from RTL to GDS with the hand-off
views, whole sign-off runs (signoff-1, 4, 5 and 7) with the passing checks
listed above, zero global-route overflow, setup in both modes, func-mode
hold, DRC in the sampled windows, the three own simulations, and the own
cell check.

Open:

- Routing and LVS: route-5 left 2 markers on M3 beside VDD at the mouths
  of the map 1 and map 2 pin channels, one of them a short of a signal
  net to VDD (runs/route-5.rst). The router ended its twelfth pass there;
  its last passes took under 2 minutes each, so more passes are cheap.
  This OpenROAD's detailed router does not route incrementally on a
  database read from disk (eco-4 rerouted the whole die), so no repair
  after the routing stage is made. The flow after signoff-7 has not yet
  routed clean: route-7 was stopped with 3,684 markers after eight passes,
  and the router's markers grew with the cell count in the band under
  the maps (10,505 cells in route-5, 11,661 in route-7; runs/route-7.rst).
  route-9, on the flow of commit 5e92498 (10,001 cells there), left 957
  markers after pass 7 and had not finished when this was written.
- Hold in shift mode: -8.5 ps at FF on 7 endpoints in signoff-7, capture
  paths from clk_d2 registers into clk_core registers, which scan_clk
  clocked 136 ps apart at FF on the worst pair. The current flow balances the trees on
  scan_clk. With 30 ps of shift margin at the tree stage the repair took
  10,634 buffers, most endpoints within it being scan links inside one
  tree; the flow now repairs with 25 ps (5,159 buffers at the tree
  stage, cts-9). It has not been signed off yet.
- The clock tree: clk_core insertion (435.8 ps at SS), skew (92.0 ps),
  crossings to clk_d4 (85.5 ps), one port register (65.9 ps from the mean),
  tree slew (233.5 ps at the inputs of leaf buffers on level-4 nets) and
  one clock pin at 151.4 ps at TT (the clk_d4 reset synchroniser's first
  stage) are over their limits. The level-4 nets carry 10 to 21 leaf
  buffers over 50 to 157 um (cts-4).
- Slew: 609 pins over 150 ps at SS in signoff-7, most of them inputs on
  long nets driven by repair buffers from placement, and leaf clock-buffer
  inputs on the longest tree nets. Electrical repair worked to 30% under
  the limit in route-6 and route-7, which crowded the band under the maps
  where the router did not converge; it now works to 15% (not yet signed
  off, so whether 15% meets the limit is open). The tree nets are open,
  since the double-width rule that was to halve their resistance broke the kit's
  rectangles-only rule (route-6).
- Static IR drop on VDD is 3.44% at the code-table macro's supply pin on
  the north edge, over 3%, against an average drop of 1.4 mV (0.2%). The
  solver feeds the macro's current in at one node, so the straps and vias
  beside that node decide the figure; the macro's own M5 straps (13 a net,
  against 2) took it from 4.07%, and the current flow makes them 0.312 um
  wide instead of 0.12 um (not yet signed off).
- The cell count is 21% above the planned 50,000 already after synthesis
  at the smallest encoder width.
- The frame buffer is built with an abstract whose signal pins are on M5
  (doc/integration.rst, section 5), because the kit's abstract gives no
  pin access once the macro is turned; the production memory must match it.
- The frame buffer sustains only 40 to 57% of the full-load payload rate
  (doc/plan.rst, traffic mix), so the workload carries about 50% stuffing.
- After the synchronized core reset asserts, ``in_ready`` stays high for up
  to three core cycles, and a beat taken then is discarded with its frame.
- In gate-level simulation the mapper's channel and slot registers are
  unknown from the channel enable until the first symbol, because they have
  no reset; no output was seen to be affected.
- The Liberty models time only the ports on clk_core, because
  write_timing_model puts no arcs on ports timed against the divided clocks.
- Sign-off's DRC ran the deck on 125 of the die's 624 windows, as the
  command samples them; the other windows were not checked.

## Tools

The project needs the `signoff` command (the sign-off checks), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

The test command is

    signoff run signoff/cwm.toml --only lock,design,bench,coverage,mutants

and `make ci` runs it with the model tests, the four-state and divider
simulations on the RTL, the flow through placement, the early sign-off run
on the placed database and the floorplan checks, as the landing checks do.
On a clean clone with an empty HOME the landing checks passed in 23 minutes
at commit a42daac; the commits after it change comments, documents and
run records only. `make signoff` builds every stage to GDS under
build/cwm/ from the routed database with flavour swaps (`FINAL_FROM=vt`,
the default; `FINAL_FROM=route` takes the routed database as it is and
`FINAL_FROM=eco` the repair stage with new buffers), writes the hand-off
views (`make views`), runs the own checks
(check-clocks, check-cells, crossings, scan-sim, xcheck-sim, sync-sim) and
then the whole `signoff run`. An own check that fails passes `make signoff`
only while tb/pending lists it. `SIGNOFF_FLAGS=--record` renews
runs/signoff.csv from the run.
