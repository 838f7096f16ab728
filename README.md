# Mangaia-CWM

Mangaia-CWM is the DOCSIS 3.1 downstream codeword builder and subcarrier
mapper of the remote-PHY node chip. It takes MAC frames for four 192 MHz OFDM
channels on a 64-bit stream from the west, packs them into (16200, 14400)
LDPC codewords with an outer BCH code, maps the codewords onto subcarriers as
12-bit I and Q up to 4096-QAM, and sends four cells per 250 MHz cycle and the
next-codeword-pointer records east. It is one flat ASAP7 block at 1.0 GHz with
ten SRAM macros. The specification is doc/plan.rst, the ports and unit
interfaces are in doc/interface.rst, and the review findings are in
doc/design_review.rst. The RTL is frozen at commit 6438124, which repaired
six faults found in the first freeze at ae42721 (runs/rtl-repair-1.rst).

![Layout of route-15 with flavour swaps, the clock-driver move, the register hold swap and fill, final views of signoff-20](runs/cwm_layout.png)

The latest layout is route-15 (runs/route-15.rst), made by `make signoff`
from an empty build folder with the head's flow (the stages up to the
flavour swaps ran at 551241f, whose flow the head leaves as it was there;
the two stages after them at 85f5027 and d5a1350): placement place-19, tree
stage cts-21, detailed route with no marker, flavour swaps vt-9, then two
stages that the head adds on the routed database: one clock-tree driver
moved towards its loads with its two nets routed again (move-1), and one
register given a slower flavour for hold (hold-1). It was signed off as
signoff-20, which ends SIGNOFF OPEN: every check of the `signoff` command
passes but the slew of 23 signal pins at SS (worst 174.9 ps against 150),
and every own check passes but clk_core's latest pin, 354.6 ps at SS
against 350 (skew 65.9 ps); both stand in tb/pending. Setup is met by
+17.1 ps and hold by +2.6 ps, and views/cwm.lef is route-15's abstract.
The table below gives signoff-20's figures, but for the bench, coverage
and mutant rows, which come from bench-1 (runs/bench-1.rst), the test
command on the bench of commit 4f3d879.

route-15 is not route-14 made again: global placement does not repeat, and
on this placement the router took one level-5 net of clk_core's register
tree over 84 um of M4, so its ten leaf buffers saw up to 228 ps of slew and
the own clock check failed (clock network 206.9 ps, clk_core's skew 80.6
ps, latest pin 374.7 ps). The move stage (flow/clock_move.tcl, commit
85f5027) moves such a driver halfway towards its loads and routes its two
nets again; on route-15 it took the network slew to 128.6 ps, the skew to
65.9 ps and the latest pin to 354.6 ps. signoff-19, on that database,
then failed one hold endpoint by 0.6 ps at FF (scan_in[15] to the clk_d4
reset synchronizer's first stage, through RVT cells only), which the
flavour swaps could neither slow nor see with both corners loaded; the
hold stage (flow/eco_hold.tcl, commit d5a1350) gives such a register the
next slower flavour, read at the fast corner alone (+2.6 ps there).

The repaired RTL was laid out before as route-13 (signoff-16 and 17,
runs/signoff-16.rst) and route-14 (signoff-18, runs/route-14.rst), whose
last sign-offs were open on the same two rows (clk_core's latest pin 387.4
and 371.0 ps, 35 and 38 slew pins); their databases are not kept.

The repairs were not made as an ECO on the routed database of the first
freeze: they add and change registers in five units, make cannot rebuild
that routed database exactly (global placement does not repeat), and a new
run from the repaired RTL keeps the flow's equivalence and gate-level
checks as they are. The scripts of earlier ECOs (flow/eco.tcl,
flow/eco_clock.tcl, flow/eco_shift.tcl and flow/eco_ports.tcl, the repair
stage of `FINAL_FROM=eco`) are not used by this layout; they ran last at
commit ab51a01 (eco-4, runs/eco.rst).

## Targets and results

Layout and sign-off figures come from signoff-20 (flow and committed files
of commit d5a1350, RTL of 6438124): route-15 (place-19, cts-21) with the
flavour swaps of vt-9, the move of move-1 and the swap of hold-1, fill,
GDS and views, timed by `signoff run` on parasitics extracted from the
final layout, one corner at a time. Clock and crossing figures come from
the own checks of the same make on the same final views.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz | setup met in both modes at every corner (worst +24.4 ps register to register, func SS; +17.1 ps at the scan_out[15] port budget) | signoff-20 |
| hold | met at FF in both modes | met: func +2.6 ps, shift +10.9 ps at FF | signoff-20 |
| insertion delay | 350 ps clk_core, 420 ps divided | 354.6 / 400.4 / 389.3 ps latest pin at SS (miss for clk_core, mean 316.3 ps) | signoff-20, check-clocks |
| skew | 80 ps in each domain and at crossings | clk_core 65.9 ps, clk_d2 70.7, clk_d4 76.4 at SS; crossings clk_d2 to clk_core 78.3 ps at SS, clk_core to clk_d2 28.8, clk_core to clk_d4 23.7, clk_d4 to clk_core 41.2 (all met) | signoff-20, check-clocks, crossings |
| crossing slack | no negative slack at either corner | met at SS and FF on every inter-domain path (worst setup +17.1 ps, clk_d4 to clk_core at the scan_out[15] budget, SS; worst hold +2.6 ps, clk_core to clk_d4, FF) | signoff-20, crossings |
| port skew | 50 ps from the port registers' mean | met (clk_core 34.5 ps at SS, 40.2 at FF) | signoff-20 |
| clock slew | SDC limit 150 ps; 60 ps at clock pins at TT (sign-off) | tree 128.6 ps at SS, 124.8 at FF, 125.9 at TT; clock pins 36.1 ps at TT (met) | signoff-20, check-clocks |
| electrical | Liberty and SDC limits | fanout and capacitance met; 23 pins over 150 ps at SS (worst 174.9 ps at _055399_/B), none at TT or FF (miss) | signoff-20 |
| mapper throughput | 1,000 cells per 1,000 busy cycles | 1,000 | signoff-20, bench |
| stuffing at full cell load | reported | 0.456 of payload bytes | signoff-20, bench |
| bench | every run passes | 16 of 16 items | bench-1 |
| coverage | 90% of lines and branches | lines 99.665%, branches 99.015% | bench-1 |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 and 20 of 20 caught | bench-1 |
| gate-level bench | synthesised and final netlist | synthesised netlist: pass, 12 of 12 runs with the bench of 4f3d879 (bench-1); final netlist: pass, 12 of 12 with the bench of 571123c (signoff-20), not run with the bench of 4f3d879 | bench-1, signoff-20 |
| equivalence | final netlist equal to the synthesised one and the RTL | pass (equiv 6 of 6, rtl 6 of 6; 13,914 registers) | signoff-20 |
| crossings | every crossing listed | pass (5 of 5 items) | signoff-20 |
| cells | about 50,000 | 60,401 after synthesis (size check passes at 1.5 times the plan); 85,344 routed | place-19, route-15 |
| SLVT share | at most 32% of cells | 5.58% | signoff-20, check-cells |
| starting utilization | 52% | 52.00% (58.8% final) | place-19, signoff-20 |
| outline | 4:1, long side east-west | die 475.36 x 122.04 um | floorplan |
| routing | no overflow, no violation | global route 0 overflow; 0 router markers after pass 18, and after move-1's route; sign-off finds no violation, short or open | route-15, move-1, signoff-20 |
| DRC and LVS | clean | DRC clean in the sampled windows (125 of 624); LVS no short or open | signoff-20 |
| power grid and static IR drop | every supply pin on its net; 3% per rail | every supply pin on its net; VDD 2.31%, VSS 0.86% | signoff-20 |
| power | reported | 77.2 mW on the simulated workload at TT | signoff-20 |
| divider phase (R9) | both divided clocks in phase within two core cycles of sync | both rise on core edge 2, in phase and with the phase moved by 1 to 3 edges | signoff-20, sync-sim, RTL and netlist |
| scan shift | every chain shifts | 16 chains, 13,911 flops, lengths and polarity as traced, on the final netlist | signoff-20, scan-sim |
| control outputs after reset | none unknown | none unknown, RTL and netlist | signoff-20, xcheck-sim |

## Closed and open

Closed: the specification, the reference model with its tests, the RTL of
every unit (frozen at 6438124), the self-checking testbench with every
mutant caught, the func and shift constraints, the flow from RTL to GDS
with the hand-off views, whole sign-off runs (signoff-1, 4, 5, 7, 9, 11,
13, 16, 18, 19 and 20), zero global-route overflow, routing, DRC and LVS,
setup and hold in both modes, the static IR drop, port skew, every
crossing's slack at both corners, clk_d2's and clk_d4's insertion, every
skew figure, the clock slew limits, the gate-level runs and equivalence of
the repaired RTL, the own simulations, the own crossing check and the own
cell check.

Open:

- clk_core's latest pin: 354.6 ps at SS on signoff-20 (350 allowed), at
  ``u_mapper.map_read_data[173]_reg`` among the map read registers on the
  die's east end; the mean is 316.3 ps and the skew 65.9 ps. Earlier
  layouts of the same RTL read 387.4 ps (signoff-16) and 371.0 ps
  (signoff-18). The builder's H-tree stopped at four levels in regions of
  107 by 28 um, so leaves at the die's ends hung up to 53 um from their
  branch point (runs/cts-20.rst); the head's tree stage gives the register
  tree a fifth level, and the mean insertion is set by the clock-gate
  tree, to which the register tree is padded. Meeting 350 ps needs a
  shallower gate tree or a root nearer the middle of the die.
- Slew: 23 signal pins over 150 ps at SS on signoff-20 (35 on signoff-16,
  38 on signoff-18), none at TT or FF. The flavour swaps give the drivers
  of such pins faster flavours on the routed database; what is left is
  driven by LVT scan flops (map read and codeword-store read registers,
  whose faster flavour failed their hold paths in a trial, runs/route-15.rst)
  or by SLVT cells already. Buffering them needs another detailed route.
- The flavour-swap stage loads both corners in one session, so at FF the
  divided clocks' registers read the slow corner's latency up to the
  divider, and it cannot tell a real hold miss there from that mix-up.
  The hold stage reads each mode at FF alone but mends only by a slower
  flavour of the capturing register; a miss that needs a data-path cell
  would stay for sign-off to find, as signoff-19's did.
- The tree stage judges tree nets on placement estimates at M5's
  resistance; route-15's router put one level-5 net on 84 um of M4 (228 ps
  of slew at its loads), which the move stage mended on the routed
  database (move-1). A net that the midpoint move cannot bring under the
  limit would need a buffer and another route; the stage reports the
  moves but does not judge their result, which the own clock check does.
- Global placement is not repeatable from run to run of the same inputs,
  on this machine at a fixed thread count too (place-9 -3.1 ps and a
  later clean checkout -42.6 ps; place-12 -43.4 ps and a clean checkout of
  the same commit -36.8 ps), so a layout is repeated from its saved
  placement, not rebuilt exactly from the committed files; route-15, made
  from an empty build folder, is a layout of its own. The tree
  stage's clock figures follow the placement (runs/cts-15.rst). The
  landing checks place for wirelength alone (the third attempt), which
  would not meet timing (place-11: -485.6 ps after placement); they check
  the flow's structure, not the timing-driven placement.
- The cell count is 21% above the planned 50,000 already after synthesis
  at the smallest encoder width.
- The frame buffer is built with an abstract whose signal pins are on M5
  (doc/integration.rst, section 5), because the kit's abstract gives no
  pin access once the macro is turned; the production memory must match it.
- The frame buffer sustains only 40 to 57% of the full-load payload rate
  (doc/plan.rst, traffic mix), so the workload carries about 50% stuffing.
- ``in_ready`` falls two or three core cycles after the synchronized core
  reset asserts, since it is a clk_d2 register. The ingress FIFO and the
  frame buffer enter the core reset only at that edge, so no beat is taken
  while they are in reset, but a frame beat taken after ``core_rst_n``
  falls is still lost with its frame. A configuration beat taken then is
  kept.
- In gate-level simulation the mapper's channel and slot registers are
  unknown from the channel enable until the first symbol, because they have
  no reset; no output was seen to be affected.
- The Liberty models time only the ports on clk_core, because
  write_timing_model puts no arcs on ports timed against the divided clocks.
- Sign-off's DRC ran the deck on 125 of the die's 624 windows, as the
  command samples them; the other windows were not checked.
- Three cases of the RTL repairs are reached only by bench rounds timed
  for the present RTL, which the bench cannot confirm at the ports: a
  frame none of whose words reached the frame buffer before a delayed
  flush, a second frame open when the flush comes, and a code-table write
  while the encoder holds a flushed payload codeword (runs/rtl-repair-1.rst).
  The bench with these rounds passes with its coverage and mutants on the
  RTL and in the gate-level runs of signoff-18 to 20; signoff-16's and
  signoff-17's used the bench before them. The ``reset_core`` run starts from zeros, so its
  gate-level runs use one start state instead of four.
- The bench's due-order checks and flush round (commit 4f3d879,
  runs/bench-1.rst) have run on the RTL and the synthesized netlist, not
  on a final netlist: no routed database was built after them. The
  due-order check judges only symbols that fell due more than 4 core
  cycles apart; near-ties are judged by one directed round alone. The
  flush round is timed for the present RTL, so a change of the builder's
  order or pace could leave it no longer reaching past the flushed
  blocks.
- The abstract's blockages cover the block up to 120.467 um, the top of
  its shapes on route-15; the 1.6 um strip above it, inside the die's margin and
  empty, is left open to the chip's router on M1 to M7.
- ``cwm_clock_gate`` is instantiated nowhere: synthesis puts the kit's
  ICGx1 in directly, so the specification's wrappers do not hold every
  cell that is not plain logic.
- The scheduler's comment says pacing follows the channel enable alone;
  the top level feeds it the channel's active state, which includes the
  profile enables, as the specification says.

## Tools

The project needs the `signoff` command (the sign-off checks), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

The test command is

    signoff run signoff/cwm.toml --only lock,design,bench,coverage,mutants

and `make ci` runs it with the model tests, the test of the own-check
verdicts (`make own-keys-test`), the four-state, divider and reset phase
simulations on the RTL, the flow through placement, the early sign-off run
on the placed database and the floorplan checks, as the landing checks do.
`make ci` places with the wirelength attempt, and once more should it
fail (`PLACE_ATTEMPTS=3 3`), so its time does not hang on the
timing-driven placer; `make place` and `make signoff` try the three
attempts in turn. A placement that runs out of iterations (GPL-1010)
counts as failed. On a clean clone with an empty HOME the landing checks
passed in 25.7 minutes at commit 517f2f2 and in 34.1 minutes at 5751301
(with other jobs on the machine), and in 24.3 minutes at 496bd0b, whose
wirelength attempt converged in 1,220 iterations. At 251cc2c, with the
repaired RTL, its tests and the own-check verdict test, they passed in 22.6
minutes. On a new machine, at 551241f and at d5a1350, they passed in 11.9
and 12.2 minutes. At 0e4209a, with the bench's due-order checks and flush
round, they passed in 12.0 minutes on another new machine. `make signoff` builds every stage to GDS under build/cwm/:
after the detailed route, the flavour swaps (vt), the clock-driver moves
(move) and the register hold swaps (hold), the last of which the final
stage takes (`FINAL_FROM=hold`, the default; `FINAL_FROM=move`, `vt` or
`route` stop earlier, and `FINAL_FROM=eco` takes the repair stage with
new buffers). It then writes the hand-off views (`make views`), runs the
own checks
(check-clocks, check-cells, crossings, scan-sim, xcheck-sim, sync-sim,
reset-sim) and then the whole `signoff run`. `SIGNOFF_FLAGS=--record` renews
runs/signoff.csv from the run.

An own check prints a line `KEY key` for each figure over its target, with
the keys below. MODE is func or shift, CORNER is slow, fast or typical, and
pin and instance names are written as the database holds them, brackets
escaped (`u_frame_buffer.next_block\[65\]_reg/CLK`).

| key | figure |
|---|---|
| check-clocks/insertion/CLOCK/func/CORNER | latest register of a clock (350 ps clk_core, 420 ps divided) |
| check-clocks/skew/CLOCK/func/CORNER | skew within a domain (80 ps) |
| check-clocks/crossing/LAUNCH_to_CAPTURE/func/CORNER | skew between the clock pins of a crossing (80 ps) |
| check-clocks/slew/PIN/MODE/CORNER | slew at one clock-network pin (SDC limit, 150 ps) |
| check-clocks/pin_slew/PIN/MODE/typical | slew at one register or macro clock pin (60 ps) |
| crossings/setup/LAUNCH_to_CAPTURE/CORNER | worst setup slack of a crossing (0 ps) |
| crossings/hold/LAUNCH_to_CAPTURE/CORNER | worst hold slack of a crossing (0 ps) |
| crossings/skew/LAUNCH_to_CAPTURE/CORNER | worst skew of a crossing (80 ps) |
| crossings/source/CLOCK/CORNER | a divided clock that starts ahead of its divider |
| check-cells/slvt_share | share of SLVT cells (32%) |
| check-cells/flavour/INSTANCE | a cell of no known threshold flavour |

A failing own check passes `make signoff` only while tb/pending has a row
of each of its keys, word for word, so a row waives one figure only. A run key (CHECK/run/...) marks a part of a check that
crashed or could not be measured, and no row waives it, nor a failure
with no key. scan-sim, xcheck-sim, sync-sim and reset-sim judge behaviour and print
no key, so any failure of theirs fails `make signoff`. A row of an own check
under which nothing fails fails `make signoff` too. Rows of the form
cwm:CHECK:ITEM are the `signoff` command's. Its slew items cover every pin
of one mode at one corner, so a row of one also covers the clock-network
pins there. check-clocks holds each of those pins to the same 150 ps in
every mode and corner, and tb/pending waives none of them. `make
own-keys-test` runs the judgement (scripts/own_verdict.sh) on a stand-in
check, tests/cases/own_check.sh.
