# Cobar-MOB

Cobar-MOB is the memory-order buffer of a clustered VLIW media core. It takes
one load or store per cycle from each of four clusters, orders them by bundle,
forwards store data to younger loads, flags loads that ran ahead of an older
store, and drains committed stores to four data-cache banks. It is one flat
ASAP7 block with 18 register-file macros, a 900 MHz core clock, a 450 MHz
AXI4-Lite configuration port, at-speed memory BIST and scan, built with
OpenROAD-flow-scripts.

![Run 22: register files, unit regions, clock trunk and H-tree, M8/M9 grid](doc/images/layout.png)

The picture is made by `make route-image` from the final database of run 22,
which run 24 rebuilt byte for byte.

## State

Release 1.0 is commit 02070bb (run 18, `runs/18_release.rst`). The latest
full run is run 24 (`runs/24_release.rst`): one `make signoff` from a clean
checkout of commit 6274202, with an empty build folder, rebuilt the block to
GDS through the ECO stage and ran the views, sign-off and the project's
checks in 4 hours 27 minutes on ten threads (run 22: 3 hours 54 minutes;
run 25's trials shared the machine). The commit changes no flow input against
run 22 (commit 442778a), and run 24 repeated run 22 exactly: the placed,
tree, routed and ECO databases and the final netlist are byte for byte run
22's, the GDS differs only in its header dates, and the views equal the
committed ones. The block is **not signed off**. `signoff run` ended
**SIGNOFF OPEN**: 27 checks pass, among them rebuilt (5 of 5) and
routing, and hold is met at every corner; `--record` left `runs/signoff.csv` unchanged; setup and the TT
clock-pin slew are open. Every failing item stands under a row of
`signoff/pending`. The project's clock-tree and clock-slew checks fail; the
macro-slack check now passes, at 57.0 ps: it read 38.9 ps in run 22 because
it read the constraints before the parasitics and so counted the port
budgets from another register than sign-off does (commit 6274202). The rows
that remain open, each after at least three attempts, are:

- setup at SS, -5.2 ps on 1 endpoint in `func` and `bist`
  (`u_bank3.entry_valid[1]` to `u_bank3.release_pipe_slot[2]`), after
  three attempts (runs 19, 21 and 22); the path's largest step is a
  BUFx16f about 30 um from its 30 sinks, whose wire the ECO's reroute made
  slower (sink slew 89.3 to 153.8 ps);
- clock-pin slew at TT, 62.2 ps on one flop of 12,397 (missed in runs 17,
  19 and 22, met in run 18); the flop lies 26.5 um from its clock gate;
- the project's clock-tree check, insertion 392.8 ps (limit 350) and skew
  90.6 ps (limit 80), after five attempts;
- the project's clock-slew check, 17 clock-network pins over 60 ps at SS, worst
  77.3 ps at a leaf-buffer input, after four attempts.

Run 29 (`runs/29_release.rst`) was a clean-checkout `make signoff` of
commit b2bfdd6, which carries the three changes below, on ten threads. It
did not end: it was stopped in its ECO after 5 hours 15 minutes, so it gave
no sign-off verdict, and the figures in the table below still come from run
24 of commit 6274202 unless another source is named. Up to the ECO it read:

- global route without overflow, +10.1 ps of setup and +11.9 ps of hold on
  its estimate, 314.9 ps of clock insertion and 70.4 ps of skew, with three
  leaf-buffer inputs over 60 ps (up to 100.9 ps) at the south edge;
- detailed route clean after 47 passes in 119 minutes;
- the routed database, extracted, at -21.5 ps of setup (TNS -73.8 ps) and
  -15.2 ps of hold, which the ECO's first round repaired to +5.5 and
  +3.0 ps on its estimate with 113 changed cells (1,402 in run 24).

Its ECO then routed the 3,729 nets around those changes in eight passes,
left 14 violations, and for each retry the router swept the whole die again
(25 minutes for 6 nets). Main now gives that route the routing stage's 64
passes in one call (d0b1adf). Run 31 routed run 29's first-round database
so, clean in 41.7 minutes, but its extraction read -314.6 ps of setup and
-15.9 ps of hold (`runs/31_eco_route.rst`): the worst path runs through an
88 um net that came out at 54.0 fF and 425.8 ps of
slew, because the ECO routed it again at 383.2 um (119.3 um before); the
detour is already in the ECO's global route, which plans every net again
while the kept nets hold their wires.
Why that global route moves such nets to M2 and M3 was not checked.
Routing only the ECO's changes therefore still has an open fault, and a
release run with this ECO would not sign off.

The changes that run 29 carried, and the ECO changes made during and after
it, which no `make signoff` has yet run to the end:

- Wire RC and margins (`runs/27_route_correlation.rst`). On run 24's
  databases the global-route estimate spread from the extraction by 11.4 ps
  from endpoint to endpoint. The estimates now use wire RC fitted per layer
  to the extraction (`flow/set_rc.tcl`), global route repairs setup with a
  10 ps margin and repairs again after its own reroute, and the ECO repairs
  with 5 ps of setup and 3 ps of hold margin, routing only the nets that it
  changed; a second repair round follows only a reroute of every net. In run 27, from run 24's floorplan, the routed database
  reached the ECO at -23.8 ps of setup on 8 endpoints (TNS -61.9 ps) and
  +0.3 ps of hold, against -24.8 ps on 100 endpoints (TNS -460.7 ps) and
  -2.0 ps in run 24, and the ECO changed 49 cells in place of 1,402.
  Routing only those nets stopped at pins of untouched nets (DRT-1231).
  Both such nets end at their pin with a wire patch under 36 nm
  (`runs/28_eco_patches.rst`); the ECO now routes the 50 nets with such a
  patch again with its changes, and the router then routed the trial's
  2,177 nets clean in 44.3 minutes, against 94 for every net, with 106,082
  of the 106,359 kept nets unchanged. The ECO can still fall back to
  routing every net. No trial of these changes has reached sign-off.
- The clock tree (`runs/26_tree_grt.rst`). The upper tree's wide rule of
  runs 20 to 25 never parsed (ODB-1009), so those trees ran at minimum
  width. The tree now has real rules (0.288 um on M7 for the trunk), a
  two-stage trunk, BUFx24 quarter nodes without repeaters, BUFx16f taps,
  gate copies within 15 um and an `axi_clk` lead of 55 ps on the estimate.
  At global route on run 24's placement it gave 316.7 ps of insertion and
  48.3 ps of skew (395.4 and 88.4 ps in run 24), with one tree pin over
  60 ps. With the changes above, on run 27's placement, it gave 314.9 ps,
  70.4 ps and three leaf-buffer inputs over 60 ps (up to 100.9 ps) at the
  south edge. A fresh review of the changed plan found twelve faults
  (design review, section 7), which the next full run must answer.
- Mutant 98 is proved inert by `make formal-flush` under eight stated
  assumptions on the cluster queue's inputs (`runs/23_mutant_survivors.rst`).
  One of them, that a cluster restarts at the flushed bundle or younger
  after a flush, is read from the interface specification, sections 4.1 and
  4.3, and is not stated there in words.

| Target (specification) | Measured | Source |
|---|---|---|
| `clk` 900 MHz at SS 0.63 V 100 C, 5% OCV, extracted | WNS -5.2 ps in `func` and `bist`, 1 endpoint (-4.8 ps in run 19) | run 24 |
| hold 8 ps uncertainty, at every corner | +4.7 ps at FF, worst `cl0_req_valid` into `u_cq0.u_rf_data2` | run 24 |
| placement within about 5% of the period (-55 ps) | WNS -54.5 ps with the 40 ps macro margin in the constraints | run 24 |
| AXI4-Lite 450 MHz, port budgets 445/555/500/1100 ps | every port met, port skew 30.5 ps at SS | run 24 |
| insertion at most 350 ps, skew 80 ps (with macro pins) | 392.8 ps and 90.6 ps (`check-clock-tree`) | run 24 |
| clock slew at most 60 ps | 62.2 ps at TT on one of 12,397 clock pins (sign-off); 17 clock-network pins over 60 ps at SS, worst 77.3 ps (`check-clock-slew`) | run 24 |
| data slew within Liberty's 320 ps | no pin over, worst 316.3 ps at SS | run 24 |
| die at most 31,000 um2, 1.6:1, 52% start | 222.48 x 139.05 um (30,936 um2), 52.0% start | run 24 |
| pins by edge, macros in facing columns, 2 um halos | held by `scripts/check_floorplan.tcl` | CI, run 24 |
| signals M2-M7, M8/M9 power | detailed route and the ECO's reroute clean; sign-off finds no violation | run 24 |
| DRC and LVS clean | no DRC violation beyond the stock markers (65 of 322 windows), LVS passes | run 24 |
| SLVT at most 25% | 1.87% (2,014 of 107,479 cells), the clock tree only | run 24 |
| 40 ps setup slack on macro paths | worst 57.0 ps in `func`, 62.4 ps in `bist` (`check-macro-slack`) | run 24 |
| static IR drop 3% | 2.17% on VDD, 1.69% on VSS (estimate) | run 24 |
| power at the workload | 97.88 mW at TT in `func` (estimate) | run 24 |
| 16 scan chains, at most 1,000 flops | 15 chains of 822 or 823 `clk` flops and one of 63 `axi_clk` flops, all shifted through the final netlist | run 24 |
| BIST pass over 18 macros within 20,000 cycles | 392 cycles, each macro reported, a corrupted macro caught | bench |
| 4 operations per cycle, no bank conflicts | 4.000 | bench |
| testbench catches mutants (26 of 30, 14 of 20 in control) | 29 of 30, 19 of 20; survivors 25 and 98 proved inert (`make formal-replay`, `make formal-flush`) | run 24, run 23 |
| line and branch coverage 90% | 100% and 100% | run 24 |
| at most 200,000 cells | 98,897 after synthesis at `BANK_DEPTH` 24 | run 24 |
| `clk` flops at most 14,700 | 12,334 | run 24 |

Closed: the specification, interface, integration and review documents, the
two ordering models and their seven directed cases, the RTL with its
twelve-run testbench (mutants 29 of 30 and 19 of 20; survivor 25 is proved
inert by `make formal-replay`, and survivor 98 by `make formal-flush` under
the legal inputs of its queue, `runs/23_mutant_survivors.rst`), scan stitching and
reordering, a scripted clock tree with repeaters, routing that fits a
session, the ECO as a stage of `make signoff`, hold at every corner, the
port budgets, IR drop, data slew at sign-off, the hand-off views with their
read-back, and the pin order, BIST map and integration notes. Open:

- setup and hold at SS and FF: run 24 missed setup by 5.2 ps after the
  ECO's reroute of every net. Run 29 reached the ECO at -21.5 ps of setup
  and -15.2 ps of hold on 113 cells' worth of repair, and its routing of
  the changed nets did not end (see above); the worst routed endpoint of
  run 27 (`dc3_poison`, a port output) lost at least 34 ps from global
  route to extraction, which was not read;
- clock insertion and skew: the changed tree meets both at global route
  (314.9 and 70.4 ps in run 29), but routed and extracted before the ECO
  it reads 353.9 and 85.8 ps (run 29; 392.8 and 90.6 ps in run 24), 39 ps
  later than its global routes. Twelve review findings on it are open
  (design review, section 7);
- clock slew: 17 tree pins over 60 ps at SS and one flop at TT in run 24.
  Run 29's routed tree has 47 pins over 60 ps at SS, worst 122.2 ps at the
  last-node inputs of the east quarter nets, which carry no repeater (review
  finding CW-3). At global route it left three leaf-buffer inputs over
  60 ps, on two taps that drive sinks on both sides of a register file of
  `u_replay`. Splitting those taps at the macro overflowed global
  route by one or two tracks, and moving the sinks to the next region
  left three pins at up to 84.2 ps (`runs/30_tree_macro_split.rst`).

CI runs the function checks and the two mutant proofs beside the flow through
global placement; a clean-clone run of commit c35c884 took 16 minutes on a
machine shared with the end of run 31.

## Tools

The project needs, on the PATH: `signoff` (the project's sign-off command,
required), Verilator 5, Yosys with `read_slang`, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` (platform asap7), KLayout, Icarus Verilog,
tclsh with tcllib, SymbiYosys with ABC and Yices, and Python 3 with docutils. The Murphi models need the
Debian package `rumur` and a C compiler.

## Use

| Command | What it does |
|---|---|
| `make test` | the project's test command: lint and every testbench run |
| `make probe` | the directed cases of the ordering findings F1 to F7, outside the bench |
| `make model` | the two Murphi models of the ordering protocol (outside CI) |
| `make synth`, `make floorplan`, `make place` | flow stages under `build/flow` |
| `make flow-ci` | the flow through global placement with its checks, as CI runs it |
| `make signoff` | the whole flow to GDS through the ECO stage, the hand-off views, `signoff run` in every mode and the project's own checks |
| `make eco` | the ECO stage alone on a routed variant (part of `make signoff`) |
| `make views` | the hand-off views of a routed variant, each read back (`make views-bad` shows seven damaged views failing) |
| `make clock-stages` | the clk tree level by level: delay, slew and arrival |
| `make route-image` | the layout picture from a routed database |
| `make mode-pins-bad` | the mode-pin assertion, seen to fire on both pins |
| `make formal-replay` | proof that surviving mutant 25 changes no output of the replay unit (`make formal-replay-bad` shows it failing on an observable change) |
| `make formal-flush` | proof that surviving mutant 98 changes no output of a cluster queue under its legal inputs (`make formal-flush-bad` shows it failing on a reachable mutation and without the release rule) |
| `bash .ci/run` | the landing checks |

`build/` holds every result and is rebuilt by `make` from the committed files.

## Documents

- Design specification (`doc/spec.rst`)
- Interface specification (`doc/interface.rst`)
- Integration notes (`doc/integration.rst`)
- Design review (`doc/design_review.rst`)
- Ordering models (`doc/models.rst`)
- Run records (`runs/`)
