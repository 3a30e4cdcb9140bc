# Cobar-MOB

Cobar-MOB is the memory-order buffer of a clustered VLIW media core. It takes
one load or store per cycle from each of four clusters, orders them by bundle,
forwards store data to younger loads, flags loads that ran ahead of an older
store, and drains committed stores to four data-cache banks. It is one flat
ASAP7 block with 18 register-file macros, a 900 MHz core clock, a 450 MHz
AXI4-Lite configuration port, at-speed memory BIST and scan, built with
OpenROAD-flow-scripts.

![Run 19: register files, unit regions, clock trunk and H-tree, M8/M9 grid](doc/images/layout.png)

The picture is made by `make route-image` from the final database of run 19.

## State

Release 1.0 is commit 02070bb (run 18, `runs/18_release.rst`). The latest
full run is run 19 (`runs/19_release.rst`): one `make signoff` from a clean
checkout of commit 5625628, with an empty build folder, rebuilt the block to
GDS through the ECO stage and ran the views, sign-off and the project's
checks in about 3 hours 45 minutes on ten threads. Its results up to
detailed routing are byte for byte those of run 18. The block is **not
signed off**: `signoff run` ended **SIGNOFF FAIL**, on setup at SS, four
routing markers, one clock pin's slew at TT and the views of run 18 that
the commit still carried. Run 19's views, figures and pending rows were
committed after it (commit 8383114), and `signoff run` of that commit on run
19's results then ended **SIGNOFF OPEN**: every failing item stands under a
row of `signoff/pending`, and the committed views and figures equal the
run's. The rows that remain open are:

- setup at SS, -4.8 ps on 2 endpoints in `func` and `bist`
  (`u_cq1.next_commit[3]` to `u_cq1.undrained[4]` and `[5]`);
- four M4 end-of-line markers between one signal net and the tap net
  `clk_tap_5_5_0_net`;
- clock-pin slew at TT, 60.9 ps on one flop of 12,397;
- the project's clock-tree check, insertion 401.7 ps (limit 350) and skew
  107.9 ps (limit 80), after four attempts;
- the project's clock-slew check, 50 tree pins over 60 ps at SS, worst
  81.8 ps at a tap input, after three attempts.

Hold at FF, run 18's only miss, is met (+4.9 ps): the ECO now reads the
constraints again on the routed tree. The first three rows are new in run
19 and have one cause: the ECO repairs on its extraction of the routed
database and then reroutes every net from its guides, which moved the worst
setup paths by up to 26 ps past its 15 ps margin and left the two other
misses on wires that no repair touched (run 18's reroute had stayed within
the margin). Figures below come from run 19 of commit 5625628 unless
another source is named.

| Target (specification) | Measured | Source |
|---|---|---|
| `clk` 900 MHz at SS 0.63 V 100 C, 5% OCV, extracted | WNS -4.8 ps in `func` and `bist`, 2 endpoints (+0.6 ps in run 18) | run 19 |
| hold 8 ps uncertainty, at every corner | +4.9 ps at FF, worst `cl3_req_addr[26]` into `u_cq3.in_addr[26]` | run 19 |
| placement within about 5% of the period (-55 ps) | WNS -54.5 ps with the 40 ps macro margin in the constraints | run 19 |
| AXI4-Lite 450 MHz, port budgets 445/555/500/1100 ps | every port met; worst output 16.8 ps (`cl0_req_ready`), port skew 36.9 ps at SS | run 19 |
| insertion at most 350 ps, skew 80 ps (with macro pins) | 401.7 ps and 107.9 ps (`check-clock-tree`) | run 19 |
| clock slew at most 60 ps | 60.9 ps at TT on one of 12,397 clock pins (sign-off); 50 tree pins over 60 ps at SS, worst 81.8 ps (`check-clock-slew`) | run 19 |
| data slew within Liberty's 320 ps | no pin over, worst 310.5 ps at SS | run 19 |
| die at most 31,000 um2, 1.6:1, 52% start | 222.48 x 139.05 um (30,936 um2), 52.0% start | run 19 |
| pins by edge, macros in facing columns, 2 um halos | held by `scripts/check_floorplan.tcl` | CI, run 19 |
| signals M2-M7, M8/M9 power | detailed route clean; after the ECO's reroute sign-off finds 4 M4 end-of-line markers on one tap net | run 19 |
| DRC and LVS clean | no DRC violation beyond the stock markers (65 of 322 windows), LVS passes | run 19 |
| SLVT at most 25% | 1.87% (2,003 of 107,305 cells), the clock tree only | run 19 |
| 40 ps setup slack on macro paths | worst 58.2 ps (`check-macro-slack`) | run 19 |
| static IR drop 3% | 2.16% on VDD, 1.69% on VSS (estimate) | run 19 |
| power at the workload | 97.87 mW at TT in `func` (estimate) | run 19 |
| 16 scan chains, at most 1,000 flops | 15 chains of 822 or 823 `clk` flops and one of 63 `axi_clk` flops, all shifted through the final netlist | run 19 |
| BIST pass over 18 macros within 20,000 cycles | 392 cycles, each macro reported, a corrupted macro caught | bench |
| 4 operations per cycle, no bank conflicts | 4.000 | bench |
| testbench catches mutants (26 of 30, 14 of 20 in control) | 29 of 30, 19 of 20 | run 19 |
| line and branch coverage 90% | 100% and 100% | run 19 |
| at most 200,000 cells | 98,897 after synthesis at `BANK_DEPTH` 24 | run 19 |
| `clk` flops at most 14,700 | 12,334 | run 19 |

Closed: the specification, interface, integration and review documents, the
two ordering models and their seven directed cases, the RTL with its
twelve-run testbench (mutants 29 of 30 and 19 of 20; survivor 25 is proved
inert by `make formal-replay`, and survivor 98 is argued unreachable under
legal inputs with a simulation probe but not proved, `runs/23_mutant_survivors.rst`), scan stitching and
reordering, a scripted clock tree with repeaters, routing that fits a
session, the ECO as a stage of `make signoff`, hold at every corner, the
port budgets, IR drop, data slew at sign-off, the hand-off views with their
read-back, and the pin order, BIST map and integration notes. Open:

- the ECO's reroute of every net: setup at SS, the M4 markers and one clock
  pin's slew at TT come from it; a second extraction and repair after it,
  or a reroute of the changed nets alone, is the next step;
- clock insertion and skew: the global router detours the tree's east-west
  branches through the crowded band between the macro groups. Run 20
  (`runs/20_tree_trials.rst`) tried four tree variants at global route;
  wide upper-tree wires with region nodes of six taps read 395.4 ps and
  88.4 ps there, against 404.0 ps and 104.0 ps, and are the next attempt;
- clock slew at the tap inputs (project check): the same variant left 9
  tree pins over 60 ps at global route, against 58;
- the pre-route flow leaves about 40 ps to the ECO, which changed 1,111
  cells.

CI runs the function checks beside the flow through global placement; a
clean-clone run of commit ae24b7f took 16 minutes.

## Tools

The project needs, on the PATH: `signoff` (the project's sign-off command,
required), Verilator 5, Yosys with `read_slang`, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` (platform asap7), KLayout, Icarus Verilog,
tclsh with tcllib, SymbiYosys with ABC and Python 3 with docutils. The Murphi models need the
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
| `bash .ci/run` | the landing checks |

`build/` holds every result and is rebuilt by `make` from the committed files.

## Documents

- Design specification (`doc/spec.rst`)
- Interface specification (`doc/interface.rst`)
- Integration notes (`doc/integration.rst`)
- Design review (`doc/design_review.rst`)
- Ordering models (`doc/models.rst`)
- Run records (`runs/`)
