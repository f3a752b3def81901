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

The design is **not signed off**. The RTL is frozen (commit ed4a347,
doc/spec.rst section 14). Run R8 takes it from the committed files through
synthesis, placement with scan, the clock tree, global and detailed routing
with no violation, fill, extraction, GDS and the hand-off views, and has
been through one whole sign-off run in modes `func` and `shift` at the SS,
TT and FF corners (`make signoff`). Every miss is listed in signoff/pending.
The main misses are setup (-43.5 ps) and hold (-19.8 ps) after routing,
2,095 pins over the slew limit, the clock tree's insertion delay and skew,
and two width markers on the clock trunk. The ECO stage that repairs the
timing on the routed database stopped in its detailed routing (DRT-1231),
so no ECO result exists.

The function figures come from the checks of `make test` (lock, design,
bench, coverage, mutants) on the sources of commit 65e0e7e, whose bench no
longer holds the scan_out assertion that run R8's whole sign-off run still
used (commit 423835a). The layout and sign-off figures come from run R8:
RTL of commit ed4a347, flow of commit 84ad4a4, run by `make gds` and
`make signoff` with 8 threads; power, IR drop and the gate simulations were
run again (`--only power,ir,gatesim`) with the bench of commit 9cebdab, and
crossings with the entry for the APB reset synchronizer added after the
whole run. runs/runs.rst lists every run, runs/r07_routed.rst records R8's
routing and sign-off.

Targets against measured results are listed below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| acceptance, spread traffic | 100% | 100.00% | bench `test=workload`, `make test` |
| read latency, no bank conflict | at most 8 cycles | 7 | bench `test=workload` |
| testbench runs | all pass | 12 of 12 (16 items) | `make test` |
| line and branch coverage | 90% | 99.1% / 97.2% | `make test` |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `make test` |
| main clock at SS, func, placed | WNS within 55 ps of 1.111 ns | -17.4 ps (TNS -0.16 ns) | run R8 |
| setup at SS, func, routed | met | -43.5 ps (389 endpoints, TNS -5.6 ns) | run R8, sign-off `slack` |
| hold, routed | met | -8.8 ps SS, -19.8 ps FF (245 endpoints) | run R8, sign-off `slack` |
| shift mode, routed | met | setup +1,629 ps; hold as func | run R8 |
| SLVT share | at most 32% of cells | 0% to stitching, 1.0% after repair, 3.1% after the clock tree, 3.2% routed | run R8, `flow/slvt_share.tcl` |
| starting utilization | 53% | 51.9% at the floorplan, 59.0% after the clock tree, 59.1% routed | run R8, `scripts/utilization_check.tcl` |
| no 256x128 in netlist and GDS | none | none in the synthesised and final netlists and the GDS | run R8, `scripts/check_no_256x128.tcl` |
| scan chains | every chain shifts | 8 of 8 on the final netlist | run R8, `scripts/scan_shift_sim.sh` |
| control outputs known after reset | no X | none on the final netlist | run R8, `scripts/four_state_sim.sh` |
| cells | about 50,000 (estimate) | 112,506 after synthesis, 128,018 routed | run R8 |
| global routing overflow | none | none | run R8 |
| detailed routing violations | none | none after 7 passes (2 h 58 min); sign-off `routing` finds no violation, open or short | run R8 |
| DRC (sign-off deck) | none | 2 markers of M6.W.3 on the clock trunk | run R8, sign-off `drc` |
| clock insertion / skew at SS | 350 / 80 ps | 464.7 / 139.6 ps; FF 323.6 / 99.4 ps (extracted), missed | run R8, `scripts/clock_tree_check.tcl` |
| static IR drop | 2% per rail | 1.97% (13.8 mV), fed over the 14 M9 pin straps of each rail, at 130.6 mW on the workload | run R8, sign-off `power` and `ir` |

## Closed and open

Closed:
- Specification (doc/spec.rst), interface specification (doc/interface.rst),
  design review with DR-1 to DR-20 (doc/design_review.rst), integration notes.
- Murphi models of the region protocol and the lookup pipeline (`make model`,
  model/README.rst); each counterexample is a directed test.
- Full-size RTL (NUM_REGIONS = 32), frozen at commit ed4a347, and the
  self-checking testbench with its reference model; bench, coverage and all
  50 mutants pass, coverage is part of CI.
- Placement within 5% of the period: -17.4 ps at SS after repair (run R8).
- Constraints for `func` and `shift`, the build-time macro list without
  `fakeram_256x128`, scan chains in both clock domains stitched by location
  within clock-gate groups, with `[[inserted]]` entries, and the clock-domain
  crossings listed for sign-off.
- The layout to GDS: clock tree with its trunk and macro leaf buffers,
  global routing with no overflow, detailed routing with no violation, fill,
  extraction, GDS and the hand-off views, all from `make signoff` (run R8),
  and one whole sign-off run in both modes with every miss in
  signoff/pending.
- The project's own checks, each seen to fail on a bad input
  (runs/checks.rst), run by `make signoff`: on run R8 the scan shift
  simulation, the four-state simulation, utilization, SLVT share and the
  256x128 check pass, and the clock check fails (below).

Open (listed in signoff/pending where `signoff` judges them):
- Setup and hold after routing (run R8, extracted): setup -43.5 ps at SS
  (389 endpoints), hold -8.8 ps at SS and -19.8 ps at FF (245 endpoints),
  the same in shift. The ECO stage (`make eco`, `LAYOUT=eco`) repairs them
  on the routed database: on R8 it fixed setup to +0.7 ps and inserted 543
  hold buffers on estimated parasitics, but its detailed routing rerouted
  the whole block for 2 h 30 min and then stopped with DRT-1231 on a pin of
  a net it had not touched (runs/r07_routed.rst). The stage must also
  remove the wires of such nets, and timing has to be closed before
  routing as far as it can.
- 2,095 pins over the slew limit at SS, worst 1.6 ns on a net of the region
  table, and 68 APB ports with no buffer between the port and logic
  (sign-off `electrical`).
- Two DRC markers of rule M6.W.3 on the clock trunk, whose non-default rule
  doubles the M6 width to an even multiple of the minimum (sign-off `drc`,
  which ran on 131 of the die's 651 windows).
- The sign-off `rtl` check reads 8,743 of 25,637 registers' next states as
  different from the RTL, while `equiv` proves the final netlist equal to
  the synthesised one and `gatesim` passes every bench run on both
  netlists; 19 RTL and 110 netlist registers have no partner, so the
  register matching is the first thing to examine.
- The whole run has not been recorded in runs/signoff.csv (`record`).
- The clock tree misses its insertion delay (350 ps) and skew (80 ps)
  targets: 464.7 ps and 139.6 ps at SS on the routed database of run R8,
  and 182 clock pins of the write-data store exceed the 60 ps clock slew
  limit at TT (107.9 ps at worst, sign-off `clocks`). The
  write-data store's 18 gated trees of 512 flip-flops hang at different
  depths, and the trunk from the southwest corner and the six levels of the
  ungated tree already reach about 420 ps (runs/r06_scan_groups.rst).
- The cell count is about twice the 50,000-cell estimate (runs R1 and R8);
  the storage that the plan's buffer depths require dominates.
- Detailed routing holds about 45 GB for 2 h 58 min on 8 threads, so
  `make signoff` needs a machine of 48 GB with swap.
- Run R8 began from an empty build folder and ran every stage through make,
  in two invocations (`make gds`, then `make signoff`, which reused the
  cached stages); `make signoff` has not yet run from a clean checkout in a
  single invocation, and its own failures (the clock check) make the target
  fail.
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
