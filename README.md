# Cobar-MOB

Cobar-MOB is the memory-order buffer of a clustered VLIW media core. It takes
one load or store per cycle from each of four clusters, orders them by bundle,
forwards store data to younger loads, flags loads that ran ahead of an older
store, and drains committed stores to four data-cache banks. It is one flat
ASAP7 block with 18 register-file macros, a 900 MHz core clock, a 450 MHz
AXI4-Lite configuration port, at-speed memory BIST and scan, built with
OpenROAD-flow-scripts.

![Run 17: register files, unit regions, clock trunk and H-tree, M8/M9 grid](doc/images/layout.png)

The picture is made by `make route-image` from the final database of run 17.

## Status

The block is **not signed off**. The RTL frozen at commit 378e826
(specification, section 12) was taken through the whole flow by one
`make signoff` in run 17 (`runs/17_scripted_tree.rst`), with the stage
inputs of commit 8c97e67 and the final-stage net renaming of commit 625659d:
a scripted clock tree, the flow constraints with static mode pins and the 40
ps macro margin, global and detailed routing (44.6 minutes on ten threads,
no violation), the ECO stage with a full reroute, the finishing stage, the
hand-off views and `signoff run` in `func`, `bist` and `shift`.
`signoff run` ended **SIGNOFF FAIL**: setup at SS (-25.6 ps), hold at FF
(-14.6 ps), static IR drop (3.87%) and the comparison of the committed timing
models, which the run read before they were rebuilt (with this run's models
committed, the comparison passes). Clock-pin slew at TT (63.5 ps on 11 pins)
and 14 data slews over 320 ps are open. Of the project's checks, the macro
slack (worst 42.7 ps against 40), SLVT (1.84%), the floorplan check, the
scan shift simulation of all 16 chains and the four-state reset check on the
netlist pass; the clock-tree check fails on insertion and skew, and the
clock-slew check on 201 tree pins at SS, at the nodes fed by the two long
H-tree nets.
Every miss stands in `signoff/pending` with its figure and cause. The ECO
repaired setup and hold on an extraction that lacked the clock-tree nets,
which shared their buffers' names; that fault is fixed (commit 625659d) and
the ECO and finishing stages are the next to run. Figures that rest on the
typical-only macro view are estimates.

| Target (specification) | Measured | Source |
|---|---|---|
| `clk` 900 MHz at SS 0.63 V 100 C, 5% OCV, extracted | WNS -25.6 ps, 59 of 27,281 endpoints, -334 ps in all | run 17 |
| hold 8 ps uncertainty, at every corner | -14.6 ps at FF on 6 to 7 scan inputs | run 17 |
| placement within about 5% of the period (-55 ps) | WNS -60.4 ps with the 40 ps macro margin in the constraints | run 17 |
| AXI4-Lite 450 MHz, port budgets 445/555/500/1100 ps | budgets by `at_mean_arrival`; one output 6.2 ps short (`cl2_req_ready`) | run 17 |
| insertion at most 350 ps, skew 80 ps (with macro pins) | 430.4 ps and 118.1 ps (`check-clock-tree`); 483.1 and 111.6 ps in run 12 | run 17 |
| clock-pin slew at most 60 ps at TT | 63.5 ps, 11 of 12,397 pins over (149.4 ps on 102 pins in run 12) | run 17 |
| data slew within Liberty's 320 ps | 14 pins over, worst 366.7 ps at SS | run 17 |
| die at most 31,000 um2, 1.6:1, 52% start | 222.48 x 139.05 um (30,936 um2), 52.0% start, 56% routed | run 17 |
| pins by edge, macros in facing columns, 2 um halos | held by `scripts/check_floorplan.tcl` | CI, run 17 |
| signals M2-M7, M8/M9 power | detailed route clean in 44.6 minutes on ten threads (217 in run 12); sign-off routing passes | run 17 |
| DRC and LVS clean | no DRC violation beyond the stock markers (65 of 322 windows), LVS passes | run 17 |
| SLVT at most 25% | 1.84% (1,980 of 107,489 cells), the clock tree only | run 17 |
| 40 ps setup slack on macro paths | worst 42.7 ps in `func`, 43.7 ps in `bist` (`check-macro-slack`) | run 17 |
| static IR drop 3% | 3.87% on VDD, 3.18% on VSS (estimate; 2.67% in run 12) | run 17 |
| 16 scan chains, at most 1,000 flops | 15 chains of 822 or 823 `clk` flops and one of 63 `axi_clk` flops | run 17 |
| BIST pass over 18 macros within 20,000 cycles | 392 cycles, each macro reported, a corrupted macro caught | bench |
| 4 operations per cycle, no bank conflicts | 4.000 | bench |
| testbench catches mutants (26 of 30, 14 of 20 in control) | 29 of 30, 19 of 20 | run 17 |
| line and branch coverage 90% | 100% and 100% | run 17 |
| at most 200,000 cells | 98,897 after synthesis at `BANK_DEPTH` 24 | run 17 |
| `clk` flops at most 14,700 | 12,334 | run 17 |

Closed: the specification, interface, integration and review documents, the
two ordering models and their seven directed cases, the RTL with its
twelve-run testbench (mutants 29 of 30 and 19 of 20; survivors 25 and 98 are
argued equivalent at the ports under legal inputs),
scan stitching and reordering, a scripted clock tree, routing that fits a
session, the ECO as a stage of `make signoff`, the hand-off views with their
read-back, and the pin order, BIST map and integration notes. Open:

- setup and hold after the ECO: its repairs must be run again with the
  clock-tree nets in the extraction, and with margin for the full reroute
  (24 ps moved in run 17);
- clock insertion and skew: the two long H-tree nets need repeaters or a wide
  rule (run 17, section 7 of its record); 11 clock pins over 60 ps at TT,
  on gate nets of up to 12 flops over 48 um;
- static IR drop over 3%, not yet analysed;
- 14 data slews, and the port outputs with 11 and 12 logic levels, whose fix
  at the cause is a registered output;
- release 1.0: a clean-checkout `make signoff` of the release commit and
  `signoff run --release` are not yet run.

CI runs the function checks beside the flow through global placement; a
clean-clone run of commit 6ee4174 took about 17 minutes.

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
