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

![Layout of route-9 with flavour swaps and fill, final views of signoff-9](runs/cwm_layout.png)

The design is not signed off. The last whole `signoff run` (signoff-9,
both modes, both corners) ran on the routed database of route-9 (flow of
commit 5e92498) with the flavour swaps of vt-5, taken to GDS, and ended
SIGNOFF FAIL: 21 checks pass; grid, ir, clocks and rebuilt fail and
routing, lvs, slack and electrical are open. grid and ir fail on the
supply pins of nine scan-clock delay cells, which the flow left on no net,
so the IR drop was not computed; clocks failed only on a pending row that
nothing broke any more (port skew), and rebuilt on the block abstract
committed from signoff-7. With the row removed and this run's abstract
committed, `signoff run --only rebuilt,grid,clocks` on the same final
views (signoff-10) passed rebuilt and left grid and clocks open on their
pending rows (the supply pins above; 5 clock pins over 60 ps at TT). Each
remaining miss stands in tb/pending with its figure; the records are runs/route-7.rst (global route) and
runs/route-9.rst (detailed route and sign-off).

The flow of commit 5e92498 against signoff-7's (commit 2f887f9): chains
of buffers on scan_clk balance the divided trees against clk_core in
shift mode, a flop far from its clock buffer gets its own, hold is
repaired with the kit's delay cells (HB1xp67 to HB4xp67, freed for hold
repair alone) instead of BUFx2 chains, electrical repair works to 15%
under the slew limit, shift hold is repaired with 25 ps at the tree
stage, the code table's straps are 0.312 um wide and the router may run
24 passes. Between the two, route-6b to route-8 did not converge in the
router: the markers grew with the cell count in the band under the maps,
which a 30% slew margin and BUFx2 hold chains had filled
(runs/route-7.rst). route-9 (10,001 cells in that band, against 10,505
in route-5) ended its 24 passes with 6 markers on M2 at the map 1 and
map 2 channel mouths.

The flow at the head of the repository adds trunk edits to the tree stage
(commit b61ffa8, runs/cts-12.rst): the builder's fanout-1 repeaters are
taken out, long or crowded tree nets are split among copies of their
driver, flops on trunk nets get a buffer, and the level-0 and port
buffers are larger. On placement parasitics this took clk_core's
insertion from 329.0 / 366.9 / 405.2 ps (min, mean, max; cts-11) to
290.2 / 318.1 / 347.7 ps and the clock pin slew from 142.1 to 43.0 ps,
but the clk_d2 crossings into clk_core from 93.1 to 150.0 ps, since the
divided trees did not get faster. cts-12 has not been routed; the
figures below are signoff-9's, on the flow of 5e92498.

## Targets and results

Layout and sign-off figures come from run signoff-9 (flow of commit
5e92498, RTL of ae42721): the routed database of route-9 (place-9,
cts-11), flavour swaps (vt-5), fill, GDS and views, timed by `signoff run`
on parasitics extracted from the final layout, one corner at a time.
Clock and crossing figures come from the own checks on the same final
views. signoff-7's figures (route-5) are given beside them where they
moved.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz | setup met in both modes at every corner (worst +15.9 ps, func SS; signoff-7 +9.6) | signoff-9 |
| hold | met at FF in both modes | func met (+1.9 ps at FF); shift -0.9 ps at FF on 2 of 45,835 endpoints (miss; signoff-7 -8.5 ps on 7) | signoff-9 |
| insertion delay | 350 ps clk_core, 420 ps divided | 418.5 / 438.7 / 391.6 ps max at SS (miss for clk_core and clk_d2; signoff-7 435.8 / 411.9 / 367.1) | signoff-9, check-clocks |
| skew | 80 ps in each domain and at crossings | clk_core 91.4 ps at SS (miss), clk_d2 88.4 ps at SS (miss), clk_d4 57.4; crossings clk_core and clk_d4 87.5 ps at FF (miss), clk_core and clk_d2 65.4 | signoff-9, check-clocks, crossings |
| port skew | 50 ps from the port registers' mean | met (signoff-7: one register 65.9 ps) | signoff-9 |
| clock slew | SDC limit 150 ps; 60 ps at clock pins at TT (sign-off) | tree 210.3 ps at FF at the frame buffer's clock buffer (miss); 5 clock pins over 60 ps at TT, worst 111.8 ps (miss) | signoff-9, check-clocks |
| electrical | Liberty and SDC limits | fanout and capacitance met; 170 pins over 150 ps at SS (worst 237.3 ps), 41 at TT, 38 at FF (miss; signoff-7 609 at SS) | signoff-9 |
| mapper throughput | 1,000 cells per 1,000 busy cycles | 1,000 | signoff-9, bench |
| stuffing at full cell load | reported | 0.506 of payload bytes | signoff-9, bench |
| bench | every run passes | 16 of 16 items | signoff-9 |
| coverage | 90% of lines and branches | pass (3 of 3 items) | signoff-9 |
| mutants | 26 of 30, and 14 of 20 in control logic | pass (2 of 2 items) | signoff-9 |
| gate-level bench | synthesised and final netlist | pass (24 of 24 items) | signoff-9 |
| equivalence | final netlist equal to the synthesised one and the RTL | pass (equiv 6 of 6, rtl 6 of 6) | signoff-9 |
| crossings | every crossing listed | pass (5 of 5 items) | signoff-9 |
| cells | about 50,000 | 60,377 after synthesis (size check passes at 1.5 times the plan); 86,148 routed (route-5: 94,155) | signoff-9, route-9 |
| SLVT share | at most 32% of cells | 5.3% | signoff-9, check-cells |
| starting utilization | 52% | 52.00% (58% after the trees, 58.9% final) | place-9, cts-11, signoff-9 |
| outline | 4:1, long side east-west | die 474.93 x 122.04 um | floorplan |
| routing | no overflow, no violation | global route 0 overflow; 6 router markers on M2 at the map 1 and map 2 channel mouths, 2 of them shorts (miss); sign-off finds the same 6 | route-9, signoff-9 |
| DRC and LVS | clean | DRC clean in the sampled windows (125 of 624); LVS 2 shorts between signal nets, the router's two short markers (miss) | signoff-9 |
| power grid and static IR drop | every supply pin on its net; 3% per rail | 18 supply pins of the 9 scan-clock delay cells on no net (miss), so the IR drop was not computed (signoff-7: 3.44%) | signoff-9 |
| power | reported | 75.2 mW on the simulated workload | signoff-9 |
| divider phase (R9) | both divided clocks in phase within two core cycles of sync | both rise on core edge 2, in phase and with the phase moved by 1 to 3 edges | sync-sim, RTL and netlist |
| scan shift | every chain shifts | 16 chains, 13,890 flops, lengths and polarity as traced, on the final netlist | signoff-9, scan-sim |
| control outputs after reset | none unknown | none unknown, RTL and netlist | xcheck-sim |

## Closed and open

Closed: the specification, the reference model with its tests, the RTL of
every unit (frozen), the self-checking testbench with every mutant caught,
the func and shift constraints, the flow from RTL to GDS with the hand-off
views, whole sign-off runs (signoff-1, 4, 5, 7 and 9) with the passing
checks listed above, zero global-route overflow, setup in both modes,
func-mode hold, port skew, the three own simulations, and the own cell
check.

Open:

- Routing and LVS: route-9 left 6 markers on M2 after its 24 passes, two
  shorts between signal nets at map 2's channel mouth (x = 402.1 um) and
  four end-of-line markers at map 1's (x = 364.9 um); LVS finds the two
  shorts (runs/route-9.rst). The router took 22 of its 24 passes to go
  from 30,961 markers to 7, and its last passes changed little. This
  OpenROAD's detailed router does not route incrementally on a database
  read from disk (eco-4 rerouted the whole die), so no repair after the
  routing stage is made. The band under the stores and maps (34 um of
  rows under 233 um of macros, every channel net leaving through it) is
  where the markers gather.
- Power grid and IR drop: the nine BUFx2 cells of the scan-clock delay
  chains (flow/cts_shift_balance.tcl) were set dont_touch before their
  supply pins were tied, and global_connect passes over dont_touch cells,
  so signoff-9 found 18 supply pins on no net and could not compute the
  static IR drop. The flow now ties them before it keeps them from edits;
  not yet run. signoff-7's drop was 3.44% at the code-table macro's
  supply pin, over 3%, with the macro's straps at 0.12 um; the current
  flow makes them 0.312 um wide, which signoff-9 could not measure.
- Hold in shift mode: -0.9 ps at FF on 2 endpoints (the worst a clk_d2 ingress
  register into a frame-buffer write-word register), against -8.5 ps
  on 7 in signoff-7, after the scan-clock balance chains and a 25 ps
  margin at the tree stage.
- The clock tree: clk_core insertion 418.5 ps at SS (350), skew 91.4 ps
  (80), clk_d2 insertion 438.7 ps (420) and skew 88.4 ps, crossings of
  clk_core and clk_d4 87.5 ps at FF (80), tree slew 210.3 ps at the frame
  buffer macro's clock buffer, whose input net runs 80 um from the
  nearest leaf buffer's feed, and five clock pins over 60 ps at TT (worst
  111.8 ps, the clk_d4 reset synchroniser's first stage). The trunk edits
  of commit b61ffa8 take clk_core to 347.7 ps max on placement
  parasitics (runs/cts-12.rst), not yet routed; the divided trees are
  about 100 ps behind clk_core at their root buffers and as deep as
  clk_core's tree, and need a structure of their own before cts-12 is
  routed.
- Slew: 170 pins over 150 ps at SS in signoff-9 (609 in signoff-7, with
  the repair's margin then at 30%; now 15%), worst 237.3 ps at a
  placement repair buffer's input.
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
