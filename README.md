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

![Layout by unit](runs/layout_placed.png)

The picture shows the placed design (run R7): the table and free-list macros
in two rows (grey), the egress and write-data store (blue) at the east end,
the table banks (orange) along both rows, the walker (green), region table
(brown) and parking queue (pink).

## Status

The design is **not signed off**. The RTL is frozen (commit ed4a347,
doc/spec.rst section 14). Run R7 takes it through synthesis, placement with
scan, the clock tree and global routing with no overflow. Its detailed
routing left 49,260 violations after its first pass (50 minutes on 14
threads, 46 GB) and 8,468 after the second (82 minutes), and was in its
third pass when this was written; GDS and the whole sign-off run are
therefore not done.

The function figures come from `make test` on commit ed4a347. The layout
figures come from run R7, whose RTL is the frozen RTL of commit ed4a347 and
whose constraints are those of commit 6ef474d; runs/runs.rst lists every run.

Targets against measured results are listed below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| acceptance, spread traffic | 100% | 100.00% | bench `test=workload`, `make test` |
| read latency, no bank conflict | at most 8 cycles | 7 | bench `test=workload` |
| testbench runs | all pass | 12 of 12 (16 items) | `make test` |
| line and branch coverage | 90% | 99.1% / 97.2% | `make test` |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `make test` |
| main clock at SS, func, placed | WNS within 55 ps of 1.111 ns | -18.3 ps (TNS -0.16 ns) | run R7 |
| shift mode at SS, placed | met | +1,621 ps | run R7 |
| SLVT share | at most 32% of cells | 0% to stitching, 1.0% after repair, 2.9% after the clock tree | run R7, `flow/slvt_share.tcl` |
| starting utilization | 53% | 51.9% at the floorplan, 60.2% after the clock tree, 63.0% after global routing | run R7, `scripts/utilization_check.tcl` |
| no 256x128 in netlist | none | none after synthesis | `scripts/check_no_256x128.tcl` |
| scan chains | every chain shifts | 8 of 8 on the stitched netlist | run R7, `scripts/scan_shift_sim.sh` |
| control outputs known after reset | no X | none on the stitched netlist | run R7, `scripts/four_state_sim.sh` |
| cells | about 50,000 (estimate) | 112,506 after synthesis, 116,448 after repair | run R7 |
| global routing overflow | none | none | run R7 |
| detailed routing violations | none | 49,260 after the first pass, 8,468 after the second, not converged | run R7 |
| clock insertion / skew at SS | 350 / 80 ps | 467.7 / 135.2 ps at placement parasitics, missed | run R6, `scripts/clock_tree_check.tcl` |
| static IR drop | 2% per rail | not yet measured | |
| setup and hold at SS and FF, signed off | met | setup -2.4 ps, hold -26.8 ps at global route, not signed off | run R7 |

## Closed and open

Closed:
- Specification (doc/spec.rst), interface specification (doc/interface.rst),
  design review with DR-1 to DR-20 (doc/design_review.rst), integration notes.
- Murphi models of the region protocol and the lookup pipeline (`make model`,
  model/README.rst); each counterexample is a directed test.
- Full-size RTL (NUM_REGIONS = 32), frozen at commit ed4a347, and the
  self-checking testbench with its reference model; bench, coverage and all
  50 mutants pass, coverage is part of CI.
- Placement within 5% of the period: -18.3 ps at SS after repair (run R7).
- Constraints for `func` and `shift`, the build-time macro list without
  `fakeram_256x128`, scan chains in both clock domains stitched by location
  with `[[inserted]]` entries, the clock-domain crossings listed for
  sign-off, and the flow through global routing with no overflow.
- The project's own checks, each seen to fail on a bad input
  (runs/checks.rst), and `make signoff`, which chains every stage, check and
  the whole sign-off run.

Open (listed in signoff/pending where `signoff` judges them):
- Detailed routing of run R7 has not converged (49,260 violations after the
  first pass, 8,468 after the second; 46 GB), so fill, GDS, the
  hand-off views, the ECO stage and the whole sign-off run have not run on
  the real design. `make signoff` has not yet
  been run from a clean checkout in one go; every stage was run through make
  from the committed scripts.
- The clock tree misses its insertion delay (350 ps) and skew (80 ps)
  targets: the 18 clock gates of the write-data store, 512 flip-flops each at
  the east end, arrive late (runs/r05_clock_tree.rst). The skew makes scan
  hold repair insert about 39,000 buffers. Splitting those gates and
  keeping scan chains inside one gated branch are the next steps.
- The cell count is about twice the 50,000-cell estimate (runs R1 and R7);
  the storage that the plan's buffer depths require dominates.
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
