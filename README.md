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

The RTL is frozen at the content of commit aa15ed8 (design specification,
section 12). Its second revision (c6f1393) makes a flush that names a
committed bundle still held by the block remove the uncommitted operations
from the next bundle to commit on, and lets each bank drain a store every
cycle, so the block sustains four operations a cycle at every share of
stores. Commits 1c6035e and aa15ed8 then restructure the late paths from
`dc*_ready` and `sq_flush_bundle` with no change of behaviour (proved equal
with Yosys's `equiv_induct`), for 73 um2 of cells: the starting utilization
is 52.4%.

The function checks pass on that RTL: the twelve testbench runs, the seven
ordering-finding cases (`make probe`), the two Murphi models and their eleven
findings (`make model`), coverage, and the mutant bars of `signoff run`.

The layout of that RTL is **not signed off**. Run 44 (`make signoff` of
aa15ed8) placed it with setup at -167.1 ps on the paths from
`sq_flush_bundle`, reached -28.8 ps after the clock tree, and stopped in
global route with GRT-0116 after its second timing repair. Run 45 continued
it with that route's overflow left to detailed routing (commit 69a3a3d) and
one ECO round: detailed routing ended with no violation, and on the
extracted routed database setup at SS reads -16.5 ps on 9 endpoints, the
worst from `sq_flush_bundle` to `u_bank3.e4_flushed`, which the ECO's repair
did not improve. Its sign-off run failed: setup at SS in `func` and `bist`
is -16.9 ps on 6 endpoints, all from `sq_flush_bundle` into bank 3 (the one
row of `signoff/pending`), and the committed views, of run 37, differ from
run 45's; every other check passed (`runs/42_release.rst`). The rows below
marked run 37 describe release 1.1, the last layout signed off with only a
pending setup row, of the RTL before the second revision.

Open:

- setup at SS on the frozen RTL's layout, -16.9 ps at sign-off (run 45) on
  paths from `sq_flush_bundle` to `e4_flushed` and the flush keys of bank 3,
  whose capturing flops are clocked up to 46 ps ahead of the port register
  that the input budget counts from; then the sign-off of that layout in
  `func`, `bist` and `shift`;
- the flow constraints' missing hold uncertainty on the register-file clock
  pins, mended in the ECO only: fixing it in the constraints redoes every
  stage, which no run has done;
- `repair_design` in the ECO sizes drivers on its own wire estimate, and
  the ECO's slew step then reads those nets on that estimate, so such a net
  is caught only by the next round's extraction.

| Target (specification) | Measured | Source |
|---|---|---|
| `clk` 900 MHz at SS 0.63 V 100 C, 5% OCV, extracted | WNS -8.9 ps in `func` and `bist`, 1 endpoint (run 24: -5.2 ps) | run 37 |
| hold 8 ps uncertainty, at every corner | +3.1 ps at FF (run 36: -1.07 ps on four register-file inputs) | run 37 |
| placement within about 5% of the period (-55 ps) | WNS -212.3 ps, from `dc3_ready` to `u_bank3.drain_bundle` (missed) | run 38 |
| AXI4-Lite 450 MHz, port budgets 445/555/500/1100 ps | every port met, port skew 25.9 ps | run 37 |
| insertion at most 350 ps, skew 80 ps (with macro pins) | 311.0 ps and 56.6 ps at SS (`check-clock-tree`; run 24: 392.8 and 90.6 ps) | run 37 |
| clock slew at most 60 ps | every clock pin within 60 ps at every corner (sign-off); no clock-network pin over 60 ps, worst 48.3 ps at SS (`check-clock-slew`) | run 37 |
| data slew within Liberty's 320 ps | no pin over (sign-off) | run 37 |
| die at most 31,000 um2, 1.6:1, 52% start | 222.48 x 139.05 um (30,936 um2); starting utilization 52.4% with scan flops (`check-floorplan`) | CI of 9d1173c |
| pins by edge, macros in facing columns, 2 um halos | held by `scripts/check_floorplan.tcl` | CI, run 37 |
| signals M2-M7, M8/M9 power | detailed route and both ECO rounds' routes clean; sign-off finds no violation | run 37 |
| DRC and LVS clean | no DRC violation beyond the stock markers (65 of 322 windows), LVS passes | run 37 |
| SLVT at most 25% | 2.34% (2,514 of 107,263 cells), the clock tree only (`check-slvt`) | run 37 |
| 40 ps setup slack on macro paths | worst 51.3 ps in `func` and `bist` (`check-macro-slack`) | run 37 |
| static IR drop 3% | 2.17% (15.2 mV), static, with ideal supplies at the M9 pins (estimate) | run 37 |
| power at the workload | 99.71 mW at TT in `func`, 11.13 mW of it in the clock network (estimate) | run 37 |
| 16 scan chains, at most 1,000 flops | 15 chains of 822 or 823 `clk` flops and one of 63 `axi_clk` flops, all shifted through the final netlist (`check-scan-shift`) | run 37 |
| BIST pass over 18 macros within 20,000 cycles | 392 cycles, each macro reported, a corrupted macro caught | bench |
| 4 operations per cycle, no bank conflicts, any mix of loads and stores | 4.000 at 0, 25, 50 and 100% stores (the least of the four); 4.000 on the shaped power workload | bench |
| testbench catches mutants (26 of 30, 14 of 20 in control) | 29 of 30, 19 of 20; survivors 29 (record address) and 98 (flush search) proved inert (`make formal-replay`, `make formal-flush`) | CI of 9d1173c |
| line and branch coverage 90% | 100% and 100% | CI of 9d1173c |
| at most 200,000 cells | 99,735 after synthesis at `BANK_DEPTH` 24 | run 44 |
| `clk` flops at most 14,700 | 12,494 | run 44 |

Function. The testbench runs twelve simulations (`make test`), among them
the flush cases of the second revision (`directed_flush`, which also sweeps
every flushed bundle number that the 63-bundle window allows while the 6-bit
numbers wrap) and the rate phases of the workload run. The sign-off mutant
draw leaves two survivors, the record-address mutant of the replay unit (29)
and the flush-search mutant of a cluster queue (98), each proved to change
no output (`make formal-replay`, `make formal-flush`,
`runs/23_mutant_survivors.rst`).

CI runs the function checks and the two mutant proofs beside the flow through
global placement. A clean-clone run of commit 9d1173c with an empty HOME
passed in 18 minutes.

Trial patches of earlier runs stay under `runs/` and are outside the build
and CI. Each applies with `patch -p1` on its own commit:
`13_clock_tree_d24.patch` on cb27e3d, `14_place_pipelining_patch.patch` on
f57a7bf, `20_tree_trials.patch` on 5625628, `21_eco_incremental.patch` on
d98b756, `25_gate_split.patch` on 6274202, `26_tree_grt.patch` on 816c955
and `30_tree_macro_split.patch` on 4c0ed2c.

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
| `make rate-depths` | the workload run's rate phases at `BANK_DEPTH` 20 to 32 (design specification, section 11.5) |
| `make model` | the two Murphi models of the ordering protocol (outside CI) |
| `make synth`, `make floorplan`, `make place` | flow stages under `build/flow` |
| `make flow-ci` | the flow through global placement with its checks, as CI runs it |
| `make signoff` | the whole flow to GDS through the ECO stage, the hand-off views, `signoff run` in every mode and the project's own checks |
| `make eco` | the ECO stage alone on a routed variant (part of `make signoff`) |
| `make views` | the hand-off views of a routed variant, each read back (`make views-bad` shows seven damaged views failing) |
| `make clock-stages` | the clk tree level by level: delay, slew and arrival |
| `make clock-offset` | the `axi_clk` offset at the pins that the crossing paths allow at SS and FF, on a sign-off run's inputs |
| `make route-image` | the layout picture from a routed database |
| `make mode-pins-bad` | the mode-pin assertion, seen to fire on both pins |
| `make formal-replay` | proof that surviving mutant 29 changes no output of the replay unit (`make formal-replay-bad` shows it failing on an observable change) |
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
