# Remapper

The remapper is the shadow-paging atomic region remapper of a CXL
persistent-memory expander. It sits between the CXL.mem transaction layer and
the media controller and passes every host request to the media once, with its
line address translated. Region writes go to shadow lines granted from free
lists and become visible to readers all at once, when the media acknowledges
the region's single pointer write; a walker then copies the committed lines
home. It is one flat level, `remapper`, on the ASAP7 kit, with 20
`fakeram_256x64` macros (16 for an eight-bank, two-way indirection table and 4
for the free lists), a 900 MHz main clock and a 100 MHz APB clock.

![Layout by unit](runs/layout_routed.png)

The picture shows the routed design (run R8): the table and free-list
macros in two rows (grey), the egress and write-data store (blue) at the
east end, the table banks (orange) along both rows, the walker (green),
region table (brown) and parking queue (pink).

## Status

The design is **not signed off**. The RTL was frozen at commit ed4a347; one
change has been made since, with its reason (doc/spec.rst section 14),
together with a synthesis setting that keeps the RTL's register names
(flow/synth_names.tcl, commit 41dd646). No layout has been built from them
yet.

Run R8 took the frozen RTL from the committed files through synthesis,
placement with scan, the clock tree, global and detailed routing with no
violation, fill, extraction, GDS and the hand-off views, and through two
whole sign-off runs in modes `func` and `shift` at the SS, TT and FF
corners. The second, with the sources of commit d107439, is recorded in
runs/signoff.csv: 23 checks pass, and rtl, drc, slack, clocks and
electrical are open, each with its row in signoff/pending.

Run R9 repairs four of R8's misses in the flow: constant nets and ports
without a buffer (electrical), the clock trunk's width rule (drc), the
write-data store's clock slew (clocks) and the late store clocks that broke
hold. It keeps R8's synthesis and placement and was taken from the repair
stage into detailed routing (runs/r08_repairs.rst). Its detailed routing
ran through all passes (51,835 violations after the first, 253 after the
fourth), but the stage then stopped in its supply check, because the cells
of its own hold repair had no supply connection, and the routed database
was lost when the stage was started again. R9 therefore has no routed or
signed-off figures; its figures below are from global routing.

The function figures come from the checks of `make test` (lock, design,
bench, coverage, mutants) on commit 41dd646. The layout and sign-off
figures come from the runs named in the table: R8 (RTL of ed4a347, flow of
84ad4a4, 8 threads, sign-off with the sources of d107439) and R9 (RTL and
synthesis as R8, later stages of commit da9e3bf, 12 threads).
runs/runs.rst lists every run.

Targets against measured results are listed below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| acceptance, spread traffic | 100% | 100.00% | bench `test=workload`, `make test` |
| read latency, no bank conflict | at most 8 cycles | 7 | bench `test=workload` |
| testbench runs | all pass | 12 of 12 (16 items) | `make test` |
| line and branch coverage | 90% | 99.1% / 97.2% | `make test` |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `make test` |
| RTL against the netlist | every register equal | synthesised netlist of 41dd646: 25,713 of 25,713 registers, 614 outputs (64 points on random runs); R8's routed netlist: 8,743 differ | sign-off `rtl` |
| main clock at SS, func, placed | WNS within 55 ps of 1.111 ns | -27.2 ps (R9), -17.4 ps (R8) | runs R9, R8 |
| setup at SS, func, global route | met | +3.2 ps (R9, 20 ps repair margin), -8.7 ps (R8) | runs R9, R8 |
| hold, global route | met | -18.1 ps (R9), -4.2 ps after the routing stage's hold repair; -13.4 ps (R8) | runs R9, R8 |
| setup at SS, func, routed (sign-off) | met | -43.5 ps (389 endpoints, TNS -5.6 ns) | run R8, sign-off `slack` |
| hold, routed (sign-off) | met | -8.8 ps SS, -19.8 ps FF (245 endpoints) | run R8, sign-off `slack` |
| shift mode, routed | met | setup +1,629 ps; hold as func | run R8 |
| slew | Liberty limits | R8: 2,095 pins over at SS, 2,008 of them on constant nets | run R8, sign-off `electrical` |
| clock slew at TT | 60 ps | R8: 107.9 ps, 182 pins over | run R8, sign-off `clocks` |
| SLVT share | at most 32% of cells | 0% to stitching, 1.0% after repair, 3.1% after the clock tree, 3.2% routed | run R8, `flow/slvt_share.tcl` |
| starting utilization | 53% | 51.9% at the floorplan, 59.0% after the clock tree, 59.1% routed | run R8, `scripts/utilization_check.tcl` |
| no 256x128 in netlist and GDS | none | none in the synthesised and final netlists and the GDS | run R8, `scripts/check_no_256x128.tcl` |
| scan chains | every chain shifts | 8 of 8 on the final netlist | run R8, `scripts/scan_shift_sim.sh` |
| control outputs known after reset | no X | none on the final netlist | run R8, `scripts/four_state_sim.sh` |
| cells | about 50,000 (estimate) | 112,506 after synthesis, 128,018 routed | run R8 |
| global routing overflow | none | none | runs R8, R9 |
| detailed routing violations | none | R8: none after 7 passes (2 h 58 min); sign-off `routing` finds no violation, open or short | run R8 |
| DRC (sign-off deck) | none | R8: 2 markers of M6.W.3 on the clock trunk | run R8, sign-off `drc` |
| clock insertion / skew at SS | 350 / 80 ps | 464.7 / 139.6 ps; FF 323.6 / 99.4 ps (extracted), missed | run R8, `scripts/clock_tree_check.tcl` |
| static IR drop | 2% per rail | 1.97% (13.8 mV), fed over the 14 M9 pin straps of each rail, at 130.6 mW on the workload | run R8, sign-off `power` and `ir` |

## Closed and open

Closed:
- Specification (doc/spec.rst), interface specification (doc/interface.rst),
  design review with DR-1 to DR-20 (doc/design_review.rst), integration notes.
- Murphi models of the region protocol and the lookup pipeline (`make model`,
  model/README.rst); each counterexample is a directed test.
- Full-size RTL (NUM_REGIONS = 32), frozen at commit ed4a347 with one change
  since (doc/spec.rst section 14), and the self-checking testbench with its
  reference model; bench, coverage and all 50 mutants pass, coverage is
  part of CI.
- Placement within 5% of the period (runs R8 and R9).
- Constraints for `func` and `shift`, the build-time macro list without
  `fakeram_256x128`, scan chains in both clock domains stitched by location
  within clock-gate groups, with `[[inserted]]` entries, and the clock-domain
  crossings listed for sign-off.
- The layout to GDS: clock tree with its trunk and macro leaf buffers,
  global routing with no overflow, detailed routing with no violation, fill,
  extraction, GDS and the hand-off views, all from `make signoff` (run R8),
  and whole sign-off runs in both modes with every miss in signoff/pending,
  the second recorded in runs/signoff.csv.
- The project's own checks, each seen to fail on a bad input
  (runs/checks.rst), run by `make signoff`: on run R8 the scan shift
  simulation, the four-state simulation, utilization, SLVT share and the
  256x128 check pass, and the clock check fails (below).
- Register names through synthesis: with flow/synth_names.tcl and the RTL
  change of section 14, sign-off's `rtl` check proves the synthesised
  netlist equal to the RTL, register by register (on an unplaced database).

Open (listed in signoff/pending where `signoff` judges them):
- Setup and hold after routing (run R8, extracted and sign-off): setup
  -43.5 ps at SS (389 endpoints), hold -8.8 ps at SS and -19.8 ps at FF
  (245 endpoints), the same in shift. Run R9 repairs setup with a 20 ps
  margin at global route (+3.2 ps there) and hold on the global route's
  parasitics before detailed routing (-4.2 ps there); no routed database
  of R9 exists.
- 2,095 pins over the slew limit at SS in run R8, 2,008 of them on constant
  nets, and 68 ports with no buffer between the port and logic (sign-off
  `electrical`). The repair stage of run R9 removes the buffers on constant
  nets, gives each constant load a tie cell and buffers every port; not yet
  judged on a routed layout.
- Two DRC markers of rule M6.W.3 on R8's clock trunk, whose non-default
  rule doubled the M6 width (sign-off `drc`, on 131 of the die's 651
  windows). The rule now doubles the spacing only (run R9); not yet judged
  on a routed layout.
- Clock slew of 107.9 ps at TT on the write-data store (limit 60 ps, 182
  pins over, sign-off `clocks`, run R8). Run R9 splits or upsizes the clock
  nets over 75 ps at SS on global-route parasitics: 13 leaf nets split and
  16 drivers upsized, 22 nets still over 75 ps there.
- The sign-off `rtl` check on a routed layout: R8's netlist predates the
  synthesis fix, so its check still reads 8,743 registers as different. The
  next layout is to be built from commit 41dd646 or later.
- The ECO stage (`make eco`, `LAYOUT=eco`): on R8 it fixed setup to +0.7 ps
  and inserted 543 hold buffers on estimated parasitics, but its detailed
  routing rerouted the whole block for 2 h 30 min and then stopped with
  DRT-1231 on a pin of a net it had not touched (runs/r07_routed.rst). The
  stage must also remove the wires of such nets.
- The clock tree misses its insertion delay (350 ps) and skew (80 ps)
  targets: 464.7 ps and 139.6 ps at SS on the routed database of run R8.
  The write-data store's 18 gated trees of 512 flip-flops hang at different
  depths, and the trunk from the southwest corner and the six levels of the
  ungated tree already reach about 420 ps (runs/r06_scan_groups.rst).
- The cell count is about twice the 50,000-cell estimate (runs R1 and R8);
  the storage that the plan's buffer depths require dominates.
- Detailed routing holds about 47 GB (R8 on 8 threads, 2 h 58 min; R9 on
  12 threads, with 22 GB in swap), so `make signoff` needs a machine of 48
  GB with a swap file of as much again.
- `make signoff` has not yet run from a clean checkout in a single
  invocation: R8 began from an empty build folder in two invocations
  (`make gds`, then `make signoff`), and R9 reused R8's stages up to the
  repair stage. Its own failures (the clock check) make the target fail.
- A double-bit error in a LIVE entry of a region whose ID the error hit can
  leave that region's live count above zero, so the region would not return
  to IDLE (Remapper interface specification, section 8.4).

## Use

The test command, which CI runs, is

    make test

It runs `signoff run signoff/remapper.toml --only lock,design,bench,coverage,mutants`,
coverage included. `make ci` adds synthesis, floorplan, power grid, scan
swap, global placement and scan stitching, the floorplan and SLVT checks, and
`signoff run --early` on the stitched database.

`make signoff` builds everything from the committed files to GDS: the stages
above, then repair, detailed placement, clock tree, global and detailed
routing, fill, extraction and GDS (`make gds`), and the hand-off views (GDS,
abstract LEF, Liberty of both corners, netlist, SPEF, SDC of both modes;
`make views`), which are not committed. It then runs the project's own checks
(clock insertion delay and skew at every corner and mode, utilization, SLVT
share after every stage, no 256x128 in the netlists and the GDS, the scan
shift simulation through every chain and the four-state simulation) and the
whole `signoff run`. A failing check does not stop the others, and the target
fails at the end. `make eco LAYOUT=eco` adds the ECO stage on the routed
database. `make model` runs the Murphi models (outside CI).

Build results go to build/, which may be a link to a cache folder; each flow
stage is redone only when the content of its inputs changes. The stages run
with `NUM_CORES` threads (8 by default).

## Tools

The project needs the machine's `signoff` command (1.6d), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog 13 (for the four-state
simulation), KLayout's Python module (`$PYTHON_EXE`) for the GDS and the
layout picture, Tcl, Python 3, GNU make, and Debian's `rumur` for
`make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, file list rtl/files.f |
| tb/ | testbench, reference model, media model, simulation models of a kit cell and the macro; tb/gate/ the gate-level benches |
| model/ | Murphi models and their runner |
| tests/cases/ | directed cases written by the project (model counterexamples) |
| constraints/ | SDC for `func` and `shift` |
| flow/ | ORFS synthesis settings and the own Tcl stages, synthesis to views |
| scripts/ | macro list, 256x128 check, clock tree and utilization checks, gate-level simulations, layout picture |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface specification, design review, integration notes |
| runs/ | table of runs, run records, the checks' failing runs and the layout picture |
