# Cobar-MOB

Cobar-MOB is the memory-order buffer of a clustered VLIW media core. It takes
one load or store per cycle from each of four clusters, orders them by bundle,
forwards store data to younger loads, flags loads that ran ahead of an older
store, and drains committed stores to four data-cache banks. It is one flat
ASAP7 block with 18 register-file macros, a 900 MHz core clock, a 450 MHz
AXI4-Lite configuration port, at-speed memory BIST and scan, built with
OpenROAD-flow-scripts.

![Run 18: register files, unit regions, clock trunk and H-tree, M8/M9 grid](doc/images/layout.png)

The picture is made by `make route-image` from the final database of run 18.

## Release 1.0

Release 1.0 is commit 02070bb. One `make signoff` from a clean checkout of
it, with an empty build folder, rebuilt the block to GDS through the ECO
stage and ran the views, sign-off and the project's checks in 3 hours 33
minutes on ten threads (run 18, `runs/18_release.rst`). The block is **not
signed off**: `signoff run` ended **SIGNOFF FAIL**, and `signoff run
--release` on the same results ended SIGNOFF FAIL on the same items (ir,
slack, clocks, electrical, rebuilt). The rows that remain open are in
`signoff/pending`:

- hold at FF, -2.9 ps on 19 endpoints from the cluster-2 data inputs into a
  register file, because the ECO timed the input ports against the port
  reference chosen before routing (fixed in commit 5352e19, whose ECO repair
  step then saw the miss and repaired it; its routing and sign-off have not
  run);
- the project's clock-tree check, insertion 402.8 ps (limit 350) and skew
  108.4 ps (limit 80), after four attempts;
- the project's clock-slew check, 49 tree pins over 60 ps at SS, worst
  81.4 ps at a tap input (201 pins and 148.4 ps in run 17).

The other failures of that verdict were rows of run 17 that run 18 closed
(setup, output setup, IR drop, data slew, clock-pin slew at TT) and the views
of run 17, which the release commit still carried. Both were brought up to
date after the run, and the views of run 18 pass the comparison. Figures
below come from run 18 of commit 02070bb unless another source is named.

| Target (specification) | Measured | Source |
|---|---|---|
| `clk` 900 MHz at SS 0.63 V 100 C, 5% OCV, extracted | WNS +0.6 ps in `func` and `bist`, no endpoint over | run 18 |
| hold 8 ps uncertainty, at every corner | -2.9 ps at FF on 19 endpoints, cluster-2 data inputs into `u_cq2.u_rf_data0` | run 18 |
| placement within about 5% of the period (-55 ps) | WNS -54.5 ps with the 40 ps macro margin in the constraints | run 18 |
| AXI4-Lite 450 MHz, port budgets 445/555/500/1100 ps | every port met; worst output 3.2 ps (`cl0_req_ready`), port skew 37.2 ps at SS | run 18 |
| insertion at most 350 ps, skew 80 ps (with macro pins) | 402.8 ps and 108.4 ps (`check-clock-tree`); 430.4 and 118.1 ps in run 17 | run 18 |
| clock slew at most 60 ps | 58.99 ps at TT on clock pins (sign-off); 49 tree pins over 60 ps at SS, worst 81.4 ps (`check-clock-slew`) | run 18 |
| data slew within Liberty's 320 ps | no pin over, worst 312.4 ps at SS | run 18 |
| die at most 31,000 um2, 1.6:1, 52% start | 222.48 x 139.05 um (30,936 um2), 52.0% start, 56% at the end | run 18 |
| pins by edge, macros in facing columns, 2 um halos | held by `scripts/check_floorplan.tcl` | CI, run 18 |
| signals M2-M7, M8/M9 power | detailed route clean in 45 minutes on ten threads (217 in run 12); sign-off routing passes | run 18 |
| DRC and LVS clean | no DRC violation beyond the stock markers (65 of 322 windows), LVS passes | run 18 |
| SLVT at most 25% | 1.87% (2,003 of 107,055 cells), the clock tree only | run 18 |
| 40 ps setup slack on macro paths | worst 57.6 ps in `func` and `bist` (`check-macro-slack`) | run 18 |
| static IR drop 3% | 2.16% on VDD, 1.69% on VSS (estimate; 3.87% in run 17) | run 18 |
| power at the workload | 97.79 mW at TT in `func` (estimate) | run 18 |
| 16 scan chains, at most 1,000 flops | 15 chains of 822 or 823 `clk` flops and one of 63 `axi_clk` flops | run 18 |
| BIST pass over 18 macros within 20,000 cycles | 392 cycles, each macro reported, a corrupted macro caught | bench |
| 4 operations per cycle, no bank conflicts | 4.000 | bench |
| testbench catches mutants (26 of 30, 14 of 20 in control) | 29 of 30, 19 of 20 | run 18 |
| line and branch coverage 90% | 100% and 100% | run 18 |
| at most 200,000 cells | 98,897 after synthesis at `BANK_DEPTH` 24 | run 18 |
| `clk` flops at most 14,700 | 12,334 | run 18 |

Closed: the specification, interface, integration and review documents, the
two ordering models and their seven directed cases, the RTL with its
twelve-run testbench (mutants 29 of 30 and 19 of 20; survivors 25 and 98 are
argued equivalent at the ports under legal inputs), scan stitching and
reordering, a scripted clock tree with repeaters, routing that fits a
session, the ECO as a stage of `make signoff`, setup at SS, the port
budgets, IR drop, data and clock-pin slew at sign-off, the hand-off views
with their read-back, and the pin order, BIST map and integration notes.
Open:

- hold at FF: the ECO reads the constraints again on the routed tree since
  commit 5352e19, which no full run has used yet;
- clock insertion and skew: the global router detours the tree's east-west
  branches through the crowded band between the macro groups; a balance of
  the taps on the global routes was tried (run 18, section 4) and is the
  next step;
- clock slew at the tap inputs (project check);
- the pre-route flow leaves about 40 ps to the ECO, which changed 871 cells.

CI runs the function checks beside the flow through global placement; a
clean-clone run of commit f4c8ffe took about 15 minutes.

## Tools

The project needs, on the PATH: `signoff` (the project's sign-off command,
required), Verilator 5, Yosys with `read_slang`, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` (platform asap7), KLayout, Icarus Verilog,
tclsh with tcllib and Python 3 with docutils. The Murphi models need the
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
| `bash .ci/run` | the landing checks |

`build/` holds every result and is rebuilt by `make` from the committed files.

## Documents

- Design specification (`doc/spec.rst`)
- Interface specification (`doc/interface.rst`)
- Integration notes (`doc/integration.rst`)
- Design review (`doc/design_review.rst`)
- Ordering models (`doc/models.rst`)
- Run records (`runs/`)
