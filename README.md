# Cobar-MOB

Cobar-MOB is the memory-order buffer of a clustered VLIW media core. It takes
one load or store per cycle from each of four clusters, orders them by bundle,
forwards store data to younger loads, flags loads that ran ahead of an older
store, and drains committed stores to four data-cache banks. It is one flat
ASAP7 block with 18 register-file macros, a 900 MHz core clock, a 450 MHz
AXI4-Lite configuration port, at-speed memory BIST and scan, built with
OpenROAD-flow-scripts.

![Run 46: register files, unit regions, clock trunk and H-tree, M8/M9 grid](doc/images/layout.png)

The picture is made by `make route-image FLOW_VARIANT=signoff ROUTED=6_final` from the final database of run 46.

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

The layout of that RTL, run 46, is **signed off**: `make signoff` ends with
`SIGNOFF PASS cobar_mob: 29 passed` in `func`, `bist` and `shift`, and the
project's own checks pass on its final database (`runs/42_release.rst`).
Setup at SS is met by 0.3 ps and hold at FF by 3.4 ps, so the layout has
no timing margin beyond the sign-off uncertainties. Run 46 is runs 44 and
45 from synthesis to detailed routing, then the ECO of commit 216bed5,
which buffered one long wire on the worst path from `sq_flush_bundle` and
clocked eight port capture registers of bank 3 later with four delay
buffers (`flow/eco_paths.tcl`). `signoff/pending` is empty. Every stage of
run 46 was built with twelve threads and the files of this tree, so
`make signoff SIGNOFF_THREADS=12` from an empty `build/` runs the same
stages; such a run from an empty folder has not been made for this layout.

Open:

- the flow constraints' missing hold uncertainty on the register-file clock
  pins, mended in the ECO only: fixing it in the constraints redoes every
  stage, which no run has done;
- `repair_design` in the ECO sizes drivers on its own wire estimate, and
  the ECO's slew step then reads those nets on that estimate, so such a net
  is caught only by the next round's extraction;
- the ECO stage's copy of its result to `5_route.odb` gives that file a new
  date, so the flow's final stage runs again after a kept ECO stage (seen in
  run 46's second `make signoff`, which rebuilt the same GDS and views);
- `ECO_ROUNDS` is not part of the stage stamps, so a changed round count
  does not redo a kept ECO stage.

| Target (specification) | Measured | Source |
|---|---|---|
| `clk` 900 MHz at SS 0.63 V 100 C, 5% OCV, extracted | WNS +0.3 ps in `func` and `bist` (`u_drain.discard_entry[11]` to `u_drain.dc_be[45]`); +151.4 ps at TT, +226.4 ps at FF | run 46 |
| hold 8 ps uncertainty, at every corner | +3.4 ps at FF (`cl1_req_data[33]` into a register file), +8.6 ps at TT, +13.8 ps at SS, in every mode | run 46 |
| placement within about 5% of the period (-55 ps) | WNS -167.1 ps, from `sq_flush_bundle` (missed) | run 44 |
| AXI4-Lite 450 MHz, port budgets 445/555/500/1100 ps | every port met, port skew 27.8 ps at SS (at most 55.6) | run 46 |
| insertion at most 350 ps, skew 80 ps (with macro pins) | 313.8 ps and 61.8 ps at SS, both at a delayed port capture register (`check-clock-tree`) | run 46 |
| clock slew at most 60 ps | every clock pin within 60 ps at every corner (sign-off); no clock-network pin over 60 ps, worst 48.3 ps at SS (`check-clock-slew`) | run 46 |
| data slew within Liberty's 320 ps | no pin over, worst 293.5 ps at SS (sign-off) | run 46 |
| die at most 31,000 um2, 1.6:1, 52% start | 222.48 x 139.05 um (30,936 um2); starting utilization 52.4% with scan flops (`check-floorplan`) | CI of 441e072, run 46 |
| pins by edge, macros in facing columns, 2 um halos | held by `scripts/check_floorplan.tcl` | CI, run 46 |
| signals M2-M7, M8/M9 power | detailed route and the ECO's route clean; sign-off finds no violation | run 46 |
| DRC and LVS clean | no DRC violation beyond the stock markers (65 of 322 windows), LVS passes | run 46 |
| SLVT at most 25% | 2.41% (2,612 of 108,292 cells), the clock tree only (`check-slvt`) | run 46 |
| 40 ps setup slack on macro paths | worst 62.8 ps in `func` and `bist` (`check-macro-slack`) | run 46 |
| static IR drop 3% | 2.20% (15.4 mV), static, with ideal supplies at the M9 pins (estimate) | run 46 |
| power at the workload | 102.69 mW at TT in `func`, 11.52 mW of it in the clock network (estimate) | run 46 |
| 16 scan chains, at most 1,000 flops | 15 chains of 832 or 833 `clk` flops and one of 63 `axi_clk` flops, all shifted through the final netlist (`check-scan-shift`) | run 46 |
| BIST pass over 18 macros within 20,000 cycles | 392 cycles, each macro reported, a corrupted macro caught | bench |
| 4 operations per cycle, no bank conflicts, any mix of loads and stores | 4.000 at 0, 25, 50 and 100% stores (the least of the four); 4.000 on the shaped power workload | bench |
| testbench catches mutants (26 of 30, 14 of 20 in control) | 29 of 30, 19 of 20; survivors 29 (record address) and 98 (flush search) proved inert (`make formal-replay`, `make formal-flush`) | CI of 441e072, run 46 |
| line and branch coverage 90% | 100% and 100% | CI of 441e072, run 46 |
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
global placement. A clean-clone run of commit 441e072 with an empty HOME
passed in 24 minutes.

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
