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

The figures below come from commit f57a7bf (bench, twelve runs; the RTL is
unchanged since) and run 11 (placement of commit bf98bf2 at `BANK_DEPTH` 24,
`runs/11_place_landed_d24.rst`). The design
is **not signed off**: it is placed but not yet routed, and no full `signoff
run` has been made. Figures that rest on the typical-only macro view are
estimates.

| Target (specification) | Measured | Source |
|---|---|---|
| `clk` 900 MHz at SS 0.63 V 100 C | placed WNS -129 ps, TNS -40.6 ns, before any repair (aim at placement -55 ps) | run 11 |
| hold 8 ps uncertainty, also at FF | -11.1 ps with ideal clocks | run 11 |
| AXI4-Lite 450 MHz, port budgets 445/555/500/1100 ps | in the SDC by `at_mean_arrival`; `signoff --early` passes sdc, constrained, exceptions | CI |
| insertion at most 350 ps, skew 80 ps | not measured: no clock tree on the landed flow | open |
| 1.6:1, 52% start | core 216.9 x 135.5 um, 52.0% start, 54% placed | runs 10, 11 |
| pins by edge, macros in facing columns, 2 um halos | held by `scripts/check_floorplan.tcl` | CI |
| signals M1-M7, M8/M9 power | flow settings held by the floorplan check; not routed yet | open |
| SLVT at most 25% | 0% (LVT and RVT only) | runs 10, 11 |
| static IR drop 3% | not run | open |
| 16 scan chains, at most 1,000 flops | flops swapped to scan flops; chains not stitched on the landed flow | open |
| 40 ps setup slack on macro paths | not met at placement | open |
| BIST pass over 18 macros within 20,000 cycles | 392 cycles, each macro reported, a corrupted macro caught | bench |
| 4 operations per cycle, no bank conflicts | 4.000 | bench |
| testbench catches mutants (26 of 30, 14 of 20 in control) | 26 of 30, 18 of 20 | `signoff --only mutants` at f57a7bf |
| about 50,000 cells | 95,786 at `BANK_DEPTH` 24 (smallest depth that keeps 4.0) | run 11 |
| `clk` flops at most 14,700 | 12,276 | run 11 |

Closed: the specification, interface and review documents, the two ordering
models, the full RTL with its twelve-run testbench and mutants in CI, and the
placement on the designed floorplan. Open: placed timing (-129 ps against the
aim of -55 ps), the clock tree, scan stitching, routing, GDS and a full
sign-off run; the six findings of the ordering models
(`doc/design_review.rst`, section 4); the cell count, which is about twice
the plan. CI runs the flow through global placement, which takes about 17
minutes of its 27.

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
