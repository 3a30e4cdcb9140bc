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

Release 1.1 has not been made. No `make signoff` since run 24 has reached
sign-off, and the figures in the table below still come from run 24 of
commit 6274202 unless another source is named. Since then:

- Run 29 (`runs/29_release.rst`), a clean-checkout `make signoff` of
  b2bfdd6, was stopped in its ECO. Its routed tree arrived at 353.9 ps with
  85.8 ps of skew, 39 ps after its global routes. Run 31 routed its ECO's
  changes clean, at -314.6 ps of setup (`runs/31_eco_route.rst`).
- Run 32 (`runs/32_tree_rc.rst`) read both causes. The kit's extraction
  rules, which sign-off reads too, hold one width a layer, so a wide wire
  extracts with the resistance of a minimum-width one, while the
  global-route estimate divided it by the width (run 29's first trunk net:
  2,051.8 ohm extracted, 526.7 ohm estimated). The ECO's global route
  planned every taken-up net again on capacity that the kept wires and the
  layer adjustments both reduced, which sent nets round the congestion
  (119 um routed before, about 387 um planned).
- The tree now uses spaced minimum-width rules, a root that drives the four
  quadrants through repeaters, a repeater on every branch over 40 um, four
  taps a last node and taps split at macros, and `axi_clk` is balanced to
  the mean `clk` arrival without a lead (specification, sections 9 and
  11.7). On run 29's placement its global routes give 337.8 ps of insertion
  and 58.6 ps of skew with no clock pin over 60 ps, against 357.3 and
  75.2 ps for run 29's tree estimated the same way. A fresh review of the
  changed plan found twelve faults (design review, section 8).
- The ECO keeps the flow's guides for every net it only takes up, plans
  only nets with a new pin or a new or moved cell, keeps the wires of cells
  swapped in place to another threshold voltage and of clock nets, and
  repairs in a second round whatever the first round's routed result still
  fails.
- Run 34 (`runs/33_release.rst`), `make signoff` of 43fb3df on run 33's
  placement, reached global route at +10.1 ps of setup, +6.7 ps of hold,
  337.0 ps of insertion and 57.1 ps of skew with no tree pin over 60 ps,
  routed clean in 7 passes and 48 minutes, and reached the ECO at
  -12.9 ps of setup and +5.4 ps of hold. Its first round changed 43 cells,
  and routed and extracted it met setup (+3.4 ps) and hold (+5.5 ps) in the
  flow's constraints, with eleven data pins on four nets still over the
  320 ps transition limit, which `repair_design` does not buffer. The
  second round stopped with EST-0104, now fixed (84e90ae). Run 35 repeated
  the first round exactly on run 34's build folder, and its second round
  crashed in `repair_timing` inside the global router, which had not read
  the guides on that database; the ECO now reads them from the second round
  on (9510d65). On run 35's first-round database that round then sized
  four drivers for slew and repaired setup to +7.7 ps with hold at +5.5 ps
  on its estimate.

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

- sign-off of the changed tree and ECO: no `make signoff` with them has
  reached `signoff run` (runs 33 to 35 stopped before it), so setup, hold,
  clock slew, the clock-tree check and the hand-off views stand at run
  24's figures in `signoff/pending`, and the committed views are run 24's;
- data slew after the ECO: in run 34, eleven pins on four nets stayed over
  320 ps at SS (up to 378.4 ps), which the ECO's `repair_design` leaves
  because its own wire estimate of those nets passes. The ECO now sizes
  those drivers up in place (75b1908). On run 35's first-round routed
  database that left no pin over the limit on the old wires, but once the
  second round had routed its changes, five pins of `net16594` read up to
  330.6 ps again (`runs/33_release.rst`), with setup at +7.7 ps and hold
  at +5.5 ps;
- the routed spread of the new tree: its insertion estimate leaves 12 ps
  under the 350 ps limit (review finding CX-1), and its routed and
  extracted figures were not read.

CI runs the function checks and the two mutant proofs beside the flow through
global placement; a clean-clone run of commit fd336d0 passed in 14 minutes on an
otherwise idle machine.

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
