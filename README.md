# Cobar-MOB

Cobar-MOB is the memory-order buffer of a clustered VLIW media core. It takes
one load or store per cycle from each of four clusters, orders them by bundle,
forwards store data to younger loads, flags loads that ran ahead of an older
store, and drains committed stores to four data-cache banks. It is one flat
ASAP7 block with 18 register-file macros, a 900 MHz core clock, a 450 MHz
AXI4-Lite configuration port, at-speed memory BIST and scan, built with
OpenROAD-flow-scripts.

![Run 37: register files, unit regions, clock trunk and H-tree, M8/M9 grid](doc/images/layout.png)

The picture is made by `make route-image` from the final database of run 37.

## State

Release 1.1 is commit 2c38fe3: the flow of commit bac9c0f, with the
views, figures and pending row of run 37 (`runs/36_release.rst`). The block
is **not signed off**: one setup endpoint misses by 8.9 ps at SS.

- Run 36, one `make signoff` from a clean checkout of commit 9cef590 with
  an empty build folder, on fourteen threads, rebuilt the block to GDS in
  3 hours 29 minutes and ended **SIGNOFF FAIL**: hold missed by 1.07 ps at
  FF on four register-file inputs. The flow constraints give the register
  files' clock pins their 40 ps setup margin as a pin uncertainty, which
  leaves those pins without the 8 ps hold uncertainty in OpenSTA, so every
  repair timed hold into a register file 8 ps short. The ECO restores it
  (9fee1bb); the constraints, a synthesis input, are unchanged.
- Run 37, `make signoff` of commit bac9c0f on run 36's build folder, kept
  synthesis to routing from run 36 through the stage stamps and redid the
  ECO and every step after it, so it is not itself a run from an empty
  folder. `signoff run` ended **SIGNOFF FAIL** only on the views committed
  before it (rebuilt) and a pending row that it closed (clock slew at TT);
  setup at SS is open at -8.9 ps on `u_drain.dc_addr[94]`; hold is met at
  every corner. The project's seven checks pass: clock
  tree, clock slew, macro slack (51.3 ps), SLVT (2.34%), reset X, floorplan
  and scan shift.
- `signoff run --release` of a clone of commit 2c38fe3 on run 37's
  results, with its own output folder, ended **SIGNOFF FAIL**: 29 checks
  pass, among them rebuilt (5 of 5), record (17 of 17) and clocks; the
  release bars leave nothing open, so the setup row fails slack.

Against run 24, the tree of run 32 (spaced minimum-width rules, quadrant
repeaters, a repeater on every branch over 40 um, four taps a last node)
closes the clock targets: 311.0 ps of insertion and 56.6 ps of skew at SS
(392.8 and 90.6 ps), every clock pin within 60 ps. The ECO now routes only
what it changed, keeps the flow's guides for the other nets it takes up,
repairs in a second round what the first round's routed result still
fails, and buffers or sizes the nets whose extracted wire breaks the slew
limit; its changes fell from 1,402 cells to 67 and 4.

The setup miss has this cause: the ECO's second and last round split a
74-load net on the path with a BUFx24, read +7.6 ps on its placement
estimate of the two new nets, and the routed result reads -8.9 ps. The
ECO times that routed and extracted result, as sign-off does, but has no
repair round left after it. Open:

- setup at SS, -8.9 ps on 1 endpoint in `func` and `bist`
  (`u_drain.discard_entry[16]` to `u_drain.dc_addr[94]`), the one row of
  `signoff/pending`; the next step is a last repair round that changes
  only what keeps each net's wire (in-place sizing), or one more round
  after any round whose routed result fails;
- the flow constraints' missing hold uncertainty on the register-file clock
  pins, mended in the ECO only: fixing it in the constraints redoes every
  stage, which no run has done;
- `repair_design` in the ECO sizes drivers on its own wire estimate, and
  the ECO's slew step then reads those nets on that estimate, so such a net
  is caught only by the next round's extraction (two pins in runs 36 and
  37, fixed in the second round).

| Target (specification) | Measured | Source |
|---|---|---|
| `clk` 900 MHz at SS 0.63 V 100 C, 5% OCV, extracted | WNS -8.9 ps in `func` and `bist`, 1 endpoint (run 24: -5.2 ps) | run 37 |
| hold 8 ps uncertainty, at every corner | +3.1 ps at FF (run 36: -1.07 ps on four register-file inputs) | run 37 |
| placement within about 5% of the period (-55 ps) | WNS -52.6 ps with the 40 ps macro margin in the constraints | run 36 |
| AXI4-Lite 450 MHz, port budgets 445/555/500/1100 ps | every port met, port skew 25.9 ps | run 37 |
| insertion at most 350 ps, skew 80 ps (with macro pins) | 311.0 ps and 56.6 ps at SS (`check-clock-tree`; run 24: 392.8 and 90.6 ps) | run 37 |
| clock slew at most 60 ps | every clock pin within 60 ps at every corner (sign-off); no clock-network pin over 60 ps, worst 48.3 ps at SS (`check-clock-slew`) | run 37 |
| data slew within Liberty's 320 ps | no pin over (sign-off) | run 37 |
| die at most 31,000 um2, 1.6:1, 52% start | 222.48 x 139.05 um (30,936 um2), 52.0% start | run 37 |
| pins by edge, macros in facing columns, 2 um halos | held by `scripts/check_floorplan.tcl` | CI, run 37 |
| signals M2-M7, M8/M9 power | detailed route and both ECO rounds' routes clean; sign-off finds no violation | run 37 |
| DRC and LVS clean | no DRC violation beyond the stock markers (65 of 322 windows), LVS passes | run 37 |
| SLVT at most 25% | 2.34% (2,514 of 107,263 cells), the clock tree only (`check-slvt`) | run 37 |
| 40 ps setup slack on macro paths | worst 51.3 ps in `func` and `bist` (`check-macro-slack`) | run 37 |
| static IR drop 3% | 2.17% (15.2 mV), static, with ideal supplies at the M9 pins (estimate) | run 37 |
| power at the workload | 99.71 mW at TT in `func`, 11.13 mW of it in the clock network (estimate) | run 37 |
| 16 scan chains, at most 1,000 flops | 15 chains of 822 or 823 `clk` flops and one of 63 `axi_clk` flops, all shifted through the final netlist (`check-scan-shift`) | run 37 |
| BIST pass over 18 macros within 20,000 cycles | 392 cycles, each macro reported, a corrupted macro caught | bench |
| 4 operations per cycle, no bank conflicts | 4.000 | bench |
| testbench catches mutants (26 of 30, 14 of 20 in control) | 29 of 30, 19 of 20; survivors 25 and 98 proved inert (`make formal-replay`, `make formal-flush`) | run 37, run 23 |
| line and branch coverage 90% | 100% and 100% | run 37 |
| at most 200,000 cells | 98,897 after synthesis at `BANK_DEPTH` 24 | run 36 |
| `clk` flops at most 14,700 | 12,334 | run 36 |

Closed: the specification, interface, integration and review documents, the
two ordering models and their seven directed cases, the RTL with its
twelve-run testbench (mutants 29 of 30 and 19 of 20; survivor 25 is proved
inert by `make formal-replay`, and survivor 98 by `make formal-flush` under
the legal inputs of its queue, `runs/23_mutant_survivors.rst`), scan stitching and
reordering, a scripted clock tree with repeaters, routing that fits a
session, the ECO as a stage of `make signoff`, the clock tree's insertion,
skew and slew, hold at every corner, the port budgets, IR drop, data slew at
sign-off, the hand-off views with their
read-back, and the pin order, BIST map and integration notes.

CI runs the function checks and the two mutant proofs beside the flow through
global placement; a clean-clone run of commit 6f870de with an empty HOME
passed in 15 minutes, beside a `signoff run` on fourteen jobs.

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
