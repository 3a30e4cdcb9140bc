# Cobar-MOB

Cobar-MOB is the memory-order buffer of a clustered VLIW media core. It takes
one load or store per cycle from each of four clusters, orders them by bundle,
forwards store data to younger loads, flags loads that ran ahead of an older
store, and drains committed stores to four data-cache banks. It is one flat
ASAP7 block with 18 register-file macros, a 900 MHz core clock, a 450 MHz
AXI4-Lite configuration port, at-speed memory BIST and scan, built with
OpenROAD-flow-scripts.

![Placed design](doc/images/placement.png)

## Status

The RTL is frozen at commit f57a7bf (specification, section 12). The layout
figures below come from run 09 (`runs/09_backend_landed_d24.rst`), which took
the frozen RTL through scan stitching, the clock tree and global routing with
the committed flow. A `make signoff` from a clean checkout of commit 68e0794
repeated that run bit for bit through the clock tree and to the same figures
at global routing, and was still in detailed routing (6,388 violations after
three passes) when these figures were written, so no routed database, GDS or
full sign-off report exists yet. Bench figures come from the twelve bench runs
at commit 7991912. The design is **not signed off**. Figures that rest on the
typical-only macro view are estimates.

| Target (specification) | Measured | Source |
|---|---|---|
| `clk` 900 MHz at SS 0.63 V 100 C | WNS -25.8 ps, TNS -0.23 ns after global-route repair (placement -131.0 ps) | run 09 |
| hold 8 ps uncertainty, also at FF | +12.4 ps after global-route repair, 7,553 hold buffers | run 09 |
| AXI4-Lite 450 MHz, port budgets 445/555/500/1100 ps | in the SDC by `at_mean_arrival`; `signoff --early` passes sdc, constrained, exceptions | CI |
| insertion at most 350 ps, skew 80 ps | 545.7 ps and 116.4 ps with placement parasitics, 491.6 ps and 113.1 ps with global-route parasitics | run 09 |
| clock-pin slew (sign-off: 60 ps at TT) | up to 183.6 ps at SS on gated leaf nets, global-route parasitics | run 09, section 4; run 13 |
| 1.6:1, 52% start | core 216.9 x 135.5 um, 52.0% start, 54% placed, 58.5% at global route | runs 09, 11 |
| pins by edge, macros in facing columns, 2 um halos | held by `scripts/check_floorplan.tcl` | CI |
| signals M2-M7, M8/M9 power | global routing on M2 to M7, no overflow; detailed routing not finished | run 09 |
| SLVT at most 25% | 0% (LVT and RVT only) | run 09 |
| static IR drop 3% | 2.55% from the flow's own analysis on global-route parasitics, not the sign-off figure | run 09, section 4 |
| 16 scan chains, at most 1,000 flops | 15 chains of 818 or 819 `clk` flops and one of 63 `axi_clk` flops; the shift simulation passes every chain | run 09, section 4 |
| 40 ps setup slack on macro paths | worst -4.0 ps in `func`, 99 macro pins under 40 ps (global-route parasitics) | run 09, section 4 |
| BIST pass over 18 macros within 20,000 cycles | 392 cycles, each macro reported, a corrupted macro caught | bench |
| 4 operations per cycle, no bank conflicts | 4.000 | bench |
| testbench catches mutants (26 of 30, 14 of 20 in control) | 28 of 30, 19 of 20 | `signoff --only mutants`, commit 11dc23e |
| line and branch coverage 90% | 100% and 100% | `signoff --only coverage`, commit 11dc23e |
| about 50,000 cells | 95,786 at `BANK_DEPTH` 24 (smallest depth that keeps 4.0) | run 09 |
| `clk` flops at most 14,700 | 12,276 | run 09 |

Closed: the specification, interface and review documents, the two ordering
models, the full RTL with its twelve-run testbench (every line and branch,
28 of 30 mutants, coverage and mutants in CI), scan stitching, the clock tree
and global routing. The logic checks of sign-off (size, structure, crossings,
equivalence and RTL match) and gate-level simulation pass on the global-routed
database of run 09. Open:

- detailed routing, GDS and the full sign-off run, whose detailed routing
  converges slowly (42,487, 7,717 and 6,388 violations after the first three
  passes, about an hour a pass on six threads);
- the clock tree: insertion, skew and clock-pin slew (run 13 tried a
  split-gate tree, which did not serve);
- placed timing against the aim of -55 ps (-129.0 ps on the frozen RTL;
  run 14 shows -75.5 ps for a later pipelining that is not adopted);
- ordering-model findings F2 and F3, which fail on the frozen RTL (`make
  probe`, design review section 4);
- the cell count, which is about twice the plan.

CI runs the function checks beside the flow through global placement; a
clean-clone run took 18 minutes.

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
| `make probe` | the directed cases of the ordering-model findings, outside the bench; F2 and F3 fail on the frozen RTL |
| `make model` | the two Murphi models of the ordering protocol (outside CI) |
| `make synth`, `make floorplan`, `make place` | flow stages under `build/flow` |
| `make flow-ci` | the flow through global placement with its checks, as CI runs it |
| `make signoff` | the whole flow to GDS, `signoff run` in every mode and the project's own checks |
| `bash .ci/run` | the landing checks |

`build/` holds every result and is rebuilt by `make` from the committed files.

## Documents

- Design specification (`doc/spec.rst`)
- Interface specification (`doc/interface.rst`)
- Integration notes (`doc/integration.rst`)
- Design review (`doc/design_review.rst`)
- Ordering models (`doc/models.rst`)
- Run records (`runs/`)
