# Cobar-MOB

Cobar-MOB is the memory-order buffer of a clustered VLIW media core. It takes
one load or store per cycle from each of four clusters, orders them by bundle,
forwards store data to younger loads, flags loads that ran ahead of an older
store, and drains committed stores to four data-cache banks. It is one flat
ASAP7 block with 18 register-file macros, a 900 MHz core clock, a 450 MHz
AXI4-Lite configuration port, at-speed memory BIST and scan, built with
OpenROAD-flow-scripts.

![Routed design, signal layers M2 to M7](doc/images/routing.png)

## Status

The RTL was revised after its first freeze and is frozen again at commit
378e826 (specification, section 12): findings F2, F3 and F7 are fixed, each
unit takes a registered copy of the reset, and `dc*_valid` comes from
registers. The revised RTL passes the bench and the ordering cases and was
placed within the aim (run 16, `runs/16_place_rtl_revision.rst`), but has
not yet been taken through the clock tree and routing.

The layout figures below therefore still come from run 12
(`runs/12_signoff_pass.rst`), one `make signoff` from a clean checkout of
commit 68e0794, on the first frozen RTL (commit f57a7bf), through GDS and a
full `signoff run` in the modes `func`, `bist` and `shift` at SS, TT and FF;
`runs/signoff.csv` holds its figures. The design is **not signed off**: that
run ended SIGNOFF FAIL on setup slack, clock-pin slew and data slew, and these
misses and those of the project's own checks stand in `signoff/pending` with
their figures. A scripted ECO on its routed database (run 15,
`runs/15_eco_routed_d24.rst`) repaired them in its own estimates, but the
router's first pass failed on the repaired database, so it is not part of
`make signoff`. Figures that rest on the typical-only macro view are
estimates.

| Target (specification) | Measured | Source |
|---|---|---|
| `clk` 900 MHz at SS 0.63 V 100 C, 5% OCV, extracted | WNS -25.8 ps, 100 of 26,049 endpoints, -677 ps in all | run 12 |
| placement within about 5% of the period (-55 ps) | WNS -45.6 ps on the revised RTL (-129.0 ps on the first frozen RTL) | run 16 |
| hold 8 ps uncertainty, at every corner | worst +4.9 ps at FF | run 12 |
| AXI4-Lite 450 MHz, port budgets 445/555/500/1100 ps | port budgets by `at_mean_arrival`; port skew 45.3 ps; output `rst_n` to `dc1_valid` -4.7 ps (a path the revised RTL no longer has) | run 12 |
| insertion at most 350 ps, skew 80 ps (with macro pins) | 483.1 ps and 111.6 ps (`check-clock-tree`) | run 12 |
| clock-pin slew at most 60 ps at TT | 149.4 ps, 102 of 12,339 pins over | run 12 |
| data slew within Liberty's 320 ps | 42 pins over, worst 349.6 ps at SS | run 12 |
| 1.6:1, 52% start | core 215.6 x 134.7 um, 52.0% start, 58.5% routed | run 12 |
| pins by edge, macros in facing columns, 2 um halos | held by `scripts/check_floorplan.tcl` | CI, run 12 |
| signals M2-M7, M8/M9 power | passes sign-off routing; 972,322 um of wire, no router violation | run 12 |
| DRC and LVS clean | 0 DRC violations beyond stock markers (62 of 308 windows), LVS passes | run 12 |
| SLVT at most 25% | 0% (LVT and RVT only) | run 12 |
| static IR drop 3% | 2.67% (18.7 mV) at 94.5 mW, of which 65.3 mW macros (estimate) | run 12 |
| 16 scan chains, at most 1,000 flops | 15 chains of 818 or 819 `clk` flops and one of 63 `axi_clk` flops, each flushed by the shift simulation | run 12 |
| 40 ps setup slack on macro paths | 136 macro pins under 40 ps in `func`, worst -25.8 ps | run 12 |
| BIST pass over 18 macros within 20,000 cycles | 392 cycles, each macro reported, a corrupted macro caught | bench, revised RTL |
| 4 operations per cycle, no bank conflicts | 4.000 | bench, revised RTL |
| testbench catches mutants (26 of 30, 14 of 20 in control) | 28 of 30, 19 of 20 | revised RTL |
| line and branch coverage 90% | 100% and 100% | revised RTL |
| about 50,000 cells | 98,897 after synthesis at `BANK_DEPTH` 24 (smallest depth that keeps 4.0), 106,056 placed | run 16 |
| `clk` flops at most 14,700 | 12,334 | run 16 |

Closed: the specification, interface and review documents, the two ordering
models and their seven directed cases, the full RTL with its twelve-run
testbench, placement within the aim, scan stitching, the clock tree,
routing, GDS and a full sign-off run in every mode on the first frozen RTL.
Equivalence, RTL match, gate-level simulation, crossings, structure, DRC, LVS,
IR drop, power, the SDC checks and the goals passed there. Open:

- the revised RTL through the clock tree, routing and sign-off;
- setup, data slew, clock-pin slew and the 40 ps macro margin: the ECO of
  run 15 repairs them before detailed routing, and the router's first pass
  then reported nearly two million violations on the existing wiring, which
  extraction in the same session had rewritten; with extraction apart, the
  router stopped on pins of untouched nets that got no access point
  (DRT-1231); with those nets rerouted the first pass completed, and the ECO
  is not yet routed to the end;
- clock insertion and skew (run 13 tried a split-gate tree, which did not
  serve);
- the cell count, which is about twice the plan;
- detailed routing takes 3.6 hours on six threads;
- no target builds the hand-off views (LEF, Liberty) yet.

CI runs the function checks beside the flow through global placement; a
clean-clone run of commit 378e826 took 16 minutes.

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
| `make signoff` | the whole flow to GDS, `signoff run` in every mode and the project's own checks |
| `make eco` | the ECO on a routed variant, into `5_4_eco.odb` (not yet part of `make signoff`, run 15) |
| `bash .ci/run` | the landing checks |

`build/` holds every result and is rebuilt by `make` from the committed files.

## Documents

- Design specification (`doc/spec.rst`)
- Interface specification (`doc/interface.rst`)
- Integration notes (`doc/integration.rst`)
- Design review (`doc/design_review.rst`)
- Ordering models (`doc/models.rst`)
- Run records (`runs/`)
