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

![Layout of route-3 with fill, run signoff-1](runs/cwm_layout.png)

The design is not signed off. The first whole `signoff run` (signoff-1,
both modes, both corners) ran on the routed database of route-3 taken to
GDS without the repair stage, and ended SIGNOFF FAIL: 21 checks pass, and
routing, lvs, drc, ir, slack, clocks, electrical and rebuilt fail
(runs/signoff-1.rst). Each miss stands in tb/pending
with its figure.

## Targets and results

Layout and sign-off figures come from run signoff-1 (commit ad7b0b0, RTL of
ae42721): the routed database of route-3 (flow of 1cfdd4e on place-6),
fill, GDS and views without the repair stage, timed by `signoff run` on
parasitics extracted from the final layout, one corner at a time. Clock
figures come from the own clock check on the same final views. The bench,
coverage and mutant figures are signoff-1's.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz | setup WNS -2.6 ps at SS (one output, scan_out[14]); every register-to-register path met | signoff-1 |
| hold | met at FF in both modes | func -11.3 ps at FF (50 endpoints), shift -31.5 ps at FF (82) (miss) | signoff-1 |
| insertion delay | 350 ps clk_core, 420 ps divided | 416.3 / 427.3 / 366.2 ps max at SS (miss for clk_core and clk_d2) | signoff-1, check-clocks |
| skew | 80 ps in each domain and at crossings | clk_core 96.6 ps at SS (miss), clk_d2 61.4, clk_d4 33.7; crossings 79.3 ps worst (clk_d4 to clk_core at FF) | signoff-1, check-clocks |
| clock slew | SDC limit 150 ps; 60 ps at clock pins at TT (sign-off) | tree 177.7 ps at SS, 195.7 at FF (miss); 13 clock pins at 67.0 ps at TT (miss) | signoff-1 |
| electrical | Liberty and SDC limits | 1,495 pins over 150 ps at SS, up to 3.17 ns on shared clock-gate enable nets (miss) | signoff-1 |
| mapper throughput | 1,000 cells per 1,000 busy cycles | 1,000 | signoff-1, bench |
| stuffing at full cell load | reported | 0.506 of payload bytes | signoff-1, bench |
| bench | every run passes | 16 of 16 items | signoff-1 |
| coverage | 90% of lines and branches | pass (3 of 3 items) | signoff-1 |
| mutants | 26 of 30, and 14 of 20 in control logic | pass (2 of 2 items) | signoff-1 |
| gate-level bench | synthesised and final netlist | pass (24 of 24 items) | signoff-1 |
| equivalence | final netlist equal to the synthesised one and the RTL | pass (equiv 6 of 6, rtl 6 of 6) | signoff-1 |
| crossings | every crossing listed | pass (5 of 5 items) | signoff-1 |
| cells | about 50,000 | 60,377 after synthesis (size check passes at 1.5 times the plan); 79,152 routed | signoff-1, route-3 |
| SLVT share | at most 32% of cells | 5.6% | cts-1, check-cells |
| starting utilization | 52% | 52.00% (57% routed, with fill left out) | place-6 floorplan, signoff-1 |
| outline | 4:1, long side east-west | die 474.93 x 122.04 um | floorplan |
| routing | no overflow, no violation | global route 0 overflow; 1,119 rule markers and 332 shorts, 0 opens, all but one in one 16 x 13 um spot below the map 0/1 channel (miss) | route-3, signoff-1 |
| DRC and LVS | clean | DRC 81 markers in the sampled windows, LVS 49 shorted groups, all in that spot (miss) | signoff-1 |
| static IR drop | 3% per rail | VDD 4.06% at the code-table macro (miss) | signoff-1 |
| power | reported | 75.3 mW on the simulated workload | signoff-1 |
| divider phase (R9) | both divided clocks in phase within two core cycles of sync | both rise on core edge 2, in phase and with the phase moved by 1 to 3 edges | sync-sim, RTL and netlist |
| scan shift | every chain shifts | 16 chains, 13,890 flops, lengths and polarity as traced, on the final netlist | signoff-1, scan-sim |
| control outputs after reset | none unknown | none unknown, RTL and netlist | xcheck-sim |

## Closed and open

Closed: the specification, the reference model with its tests, the RTL of
every unit (frozen), the self-checking testbench with every mutant caught,
the func and shift constraints, the flow from RTL to GDS with the hand-off
views, the first whole sign-off run (signoff-1) with its passing checks
listed above, zero global-route overflow, the three own simulations, and
the own clock, cell and crossing checks.

Open:

- signoff-1 took the routed database to GDS without repair, so its hold,
  slew and clock-pin misses are those of the router's output. The repair
  stage with new buffers (flow/eco_clock.tcl, eco_shift.tcl, eco.tcl) has
  no working form yet: on a database read back from disk the detailed
  router routes every net again over the kept wires (eco-1), and a full
  route of the repaired block (eco-3) left 1,733 nets open, 2,177 markers
  and setup at -53.1 ps (runs/eco.rst). The final views therefore start
  from route-3 (FINAL_FROM=route). Same-footprint flavour swaps
  (flow/eco_vt.tcl, FINAL_FROM=vt) move no wire; vt-1 mended part of the
  shift-mode hold misses in the flow's timing and has not been signed off.
- Routing, DRC and LVS fail in one 16 x 13 um spot below the pin channel
  between maps 0 and 1, where the maps' read data leave the channel among
  placement repair buffers. place-6 halved it (runs/place-6.rst,
  runs/route-3.rst); clearing it needs a wider channel mouth or the
  maps' pins facing away from each other, a floorplan change.
- clk_core insertion (416.3 ps at SS) and skew (96.6 ps), clk_d2 insertion
  (427.3 ps) and the tree slew (177.7 to 195.7 ps at the inputs of leaf
  buffers on long level-4 nets) are over their limits (tb/pending). The
  tree needs a faster trunk and shorter level-4 nets.
- Static IR drop on VDD is 4.06% at the code-table macro on the north
  edge, over 3%: the grid or its feed points need more metal there.
- The clock-gate copies made with the trees share the enable and
  scan-enable nets of the gate they copy (up to 3.17 ns of slew in
  signoff-1); the repair stage's two repair_design passes with scan_en
  free are meant to mend them.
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
  write_timing_model puts no arcs on ports timed against the divided clocks
  (244 ports without an arc in signoff-1).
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
On a clean clone with an empty HOME the landing checks passed in 33 minutes
at commit 96ef1a7. `make signoff` builds every stage to GDS under
build/cwm/ from the routed database (`FINAL_FROM=vt` adds flavour swaps on
it, `FINAL_FROM=eco` the repair stage that reroutes), writes the hand-off views (`make views`), runs the own checks
(check-clocks, check-cells, crossings, scan-sim, xcheck-sim, sync-sim) and
then the whole `signoff run`. An own check that fails passes `make signoff`
only while tb/pending lists it. `SIGNOFF_FLAGS=--record` renews
runs/signoff.csv from the run.
