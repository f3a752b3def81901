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

The picture shows the routed design (run R13 after its ECO stage, drawn
from its database; cell for cell the picture of R12): the
table and free-list macros in two rows (grey), the egress and write-data
store (blue) at the east end, the table banks (orange) along both rows,
the walker (green), region table (brown) and parking queue (pink).

## Status

The design is **not signed off**. The RTL was frozen at commit ed4a347; two
changes have been made since, each with its reason (doc/spec.rst section 14),
together with a synthesis setting that keeps the RTL's register names
(flow/synth_names.tcl, commit 41dd646).

The latest whole sign-off run is run R13's (runs/r13_eco_release.rst):
`make signoff NUM_CORES=12` from a clean checkout of commit cfc8787,
reusing run R12's stages to the finish stage and running the ECO stage of
that commit, GDS, views, the project's own checks and `signoff run`
whole, in modes `func` and `shift` at SS, TT and FF. It ended SIGNOFF
OPEN (not signed off): 27 checks passed, among them rtl, routing, drc,
lvs, electrical, power, ir and record, and two were open under their
rows in signoff/pending: slack (setup -37.2 ps at SS on 4 endpoints into
the decide stage, hold met at every corner) and clocks (clock slew 73.9
ps at TT on 18 pins of two clock nets). Of the project's own checks the
clock tree check, which then measured `clk` alone, fails at SS
(insertion 436.3 ps, skew 93.5 ps); the others pass.

How the layout got there, run by run (runs/runs.rst lists every run with
its record):

- R8 and R10 (runs/r07_routed.rst, runs/r09_rebuild.rst): the first
  routed layouts and whole sign-off runs. R10, from commit f8c39fc with
  the finish stage of f3683f8, is the run whose figures runs/signoff.csv
  records (renewed for setup and hold from R12); 23 checks passed, slack
  (setup -66.2 ps, hold -14.4 ps at FF), clocks and electrical (20 slew
  misses) were open under pending rows, and the verdict was SIGNOFF FAIL
  only on two pending rows of R8's misses that the run found cleared.
- R11 (commit 6cb477c; runs/r10_reset_margins.rst, runs/r11_clock_hang.rst):
  the reset command fields of the APB bridge (the RTL's second change),
  clock gates that share tree nets, clock slew repair at 65 ps in two
  rounds and wider margins before routing; routed with no violation,
  setup -74.6 ps and hold -4.4 ps extracted.
- R12 (runs/r12_rebuild.rst): R11 rebuilt from an empty build folder on a
  new machine, every stage with R11's figures, then the ECO stage: setup
  -37.3 ps, hold +3.9 ps, every slew and capacitance limit met, but 2,397
  routing violations left by a routing attempt run after a DRT-1231 stop
  in the same session. Its whole sign-off run passed 25 checks and ended
  SIGNOFF FAIL only on what the ECO stage had made stale (a pending row
  of R10's slew misses and R10's recorded setup slack, since removed and
  renewed).
- R13: the ECO stage with each routing attempt in a session of its own,
  routed with no violation (above).
- R14 and R15 (runs/r14_eco2.rst): a second ECO round on R13's layout
  that split the six clock nets over 55 ps at TT. R14 also buffered the
  long wires of the failing paths: no register or macro clock pin over
  58 ps at TT in a session of that corner alone, but setup fell to
  -169.8 ps behind the new buffers. R15 left the buffering out; its
  machine, and the build folder of R12 to R15 with it, was replaced
  before its routing had ended, so its figures are not known. The clock
  net splits then became part of the ECO stage, and the second round was
  removed.
- R16 (runs/r16_new_machine.rst): the layout built again from an empty
  build folder on a new machine, from commit 93a13bb's stage inputs
  (3803379's for the global route stage, whose new procedure only the ECO
  stage calls). Every stage to the global route reported R12's figures,
  and the detailed router's first pass left R12's 53,491 violations.
  Under the C library's allocator the router paged from swap with its
  processors 93% idle; on jemalloc, which the flow now uses, its first
  pass gave the same result in 49 min 35 s without swap. The routing
  was stopped after that pass, since its remaining passes (3 h 12 min on
  R12) could not end within the session's machine time. Its ECO stage is the
  new one, which adds the clock net splits at TT, the move of flip-flops
  that miss setup behind a long input wire to their input's driver
  (`flow/register_pull.tcl`) and later clocks for flip-flops whose outputs
  have slack to spare (`flow/useful_skew.tcl`); it has not yet run on a
  routed layout.

The function figures come from the checks of `make test` (lock, design,
bench, coverage, mutants) on commit c2c772b and from the R12 and R13
sign-off runs.
The layout and sign-off figures come from the runs named in the table: R13
(a clean checkout of commit cfc8787 with R12's stages to the finish stage,
its own ECO stage, own checks and sign-off), R12
(every stage from commit d0a0fe7's inputs with 12 threads, ECO stage, own
checks and sign-off from a checkout of 2204089) and, where named, R8 to
R11 (R10: RTL and synthesis of 41dd646, later stages of f8c39fc, finish
stage of f3683f8).
runs/runs.rst lists every run.

Targets against measured results are listed below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| acceptance, spread traffic | 100% | 100.00% | bench `test=workload`, `make test` |
| read latency, no bank conflict | at most 8 cycles | 7 | bench `test=workload` |
| testbench runs | all pass | 12 of 12 (16 items) | `make test`; R12 and R13 sign-off `bench` |
| line and branch coverage | 90% | 99.1% / 97.2% | `make test` |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `make test` |
| RTL against the routed netlist | every register equal | R13 ECO netlist (as R12's): 25,713 registers and 614 outputs proved equal (64 of 79,217 points on 20,000 random cycles) | runs R12, R13, sign-off `rtl` |
| main clock at SS, func, placed | WNS within 55 ps of 1.111 ns | -12.4 ps (R10); -5.9 ps (R11, R12) | runs R10, R11, R12 |
| setup at SS, func, global route | met | -29.2 ps (R10, 20 ps repair margin, 36 endpoints left); -0.4 ps (R11, 40 ps margin, 1 endpoint) | runs R10, R11 |
| hold, global route | met | -17.5 ps (R10), +4.2 ps after the routing stage's hold repair; R11: -19.5 ps, +10.0 ps after it | runs R10, R11 |
| setup at SS, func, routed (sign-off) | met | R13 after ECO: -37.2 ps (4 of 53,116 endpoints, TNS -43.6 ps); R12: -37.3 ps (2 endpoints, TNS -38.7 ps); R10: -66.2 ps (68 endpoints) | runs R13, R12, sign-off `slack`; run R10 |
| hold, routed (sign-off) | met | R13 and R12 after ECO: met in both modes at every corner (+3.9 ps FF); R10: -14.4 ps FF (540 endpoints) | runs R13, R12, sign-off `slack`; run R10 |
| shift mode, routed | met | setup +1,507.5 ps, hold met (R12 and R13 after ECO) | runs R12, R13 |
| slew and capacitance | Liberty limits | R13 and R12 after ECO: met; R10: 20 pins over the slew limit at SS, worst 0.64 ns (scan_mode's net), 1 output 0.7 fF over its capacitance limit | runs R13, R12, sign-off `electrical`; run R10 |
| clock slew at TT | 60 ps | 73.9 ps, 18 pins over (R13 and R12 after ECO); R10: 77.2 ps, 113 pins; R14 (second ECO round): no register or macro clock pin over 58 ps in a session of the typical corner, no sign-off run | runs R13, R12, sign-off `clocks`; run R14, the session of `flow/eco_clock.tcl` (then named eco2_clock.tcl) |
| port skew | 55.6 ps | 42.2 ps at SS, 0 of 1,434 port registers over (R13; R12 the same); R10: 60.7 ps on 1 | runs R13, R12, sign-off `clocks` |
| clock insertion / skew, `clk` and `pclk`, SS, TT and FF, func and shift | 350 / 80 ps | `clk` only, at SS and FF: R13 and R12 after ECO, func and shift: SS 436.3 / 93.5 ps, FF 315.4 / 78.4 ps (met at FF, missed at SS); R10: SS 504.8 / 173.3 ps; study on R12's placement, placement parasitics: SS 386.4 / 85.3 ps. No routed figures yet for `pclk` or for TT | runs R13, R12, R10, `scripts/clock_tree_check.tcl` |
| SLVT share | at most 32% of cells | 3.1% after the clock tree, 4.1% after global and detailed routing and the ECO stage | runs R12, R13, `flow/slvt_share.tcl` |
| starting utilization | 53% | 52.1% at the floorplan, 57.0% placed, 59.2% after the clock tree, 59.5% after the ECO stage | runs R12, R13, `scripts/utilization_check.tcl` |
| no 256x128 in netlist and GDS | none | none in the synthesised and ECO netlists and the ECO GDS | runs R12, R13, `scripts/check_no_256x128.tcl` |
| scan chains | every chain shifts | 8 of 8 on the ECO netlist (R10, R11: on their final netlists) | runs R13, R12, R10, R11, `scripts/scan_shift_sim.sh` |
| control outputs known after reset | no X | none on the ECO netlist (R11: none; R10: STATUS bits 1:0 unknown, four-state pessimism, before the RTL reset them) | runs R13, R12, R11, R10, `scripts/four_state_sim.sh` |
| cells | about 50,000 (estimate) | 112,969 after synthesis, 131,989 after the ECO stage (without tap and fill cells) | runs R11, R12 |
| global routing overflow | none | none | run R12 |
| detailed routing violations | none | routing stage: none after 8 passes (4 h 6 min, 12 threads, R12); ECO stage: none after 7 passes of its second attempt (R13; R12: 2,397) | runs R12, R13 |
| routing (sign-off) | no open or short | none on the ECO layout | runs R13, R12, sign-off `routing` |
| DRC (sign-off deck) | none | none (131 of the die's 651 windows) | runs R13, R12, sign-off `drc` |
| power on the workload | reported | 130.8 mW (TT, func; R13 and R12), 111.6 mW of it in the macros (R12) | runs R13, R12, sign-off `power` |
| static IR drop | 2% per rail | 1.85% VDD, 1.93% VSS (13.5 mV), fed over the M9 pin straps of each rail | runs R13, R12, sign-off `ir` |

## Closed and open

Closed:
- Specification (doc/spec.rst), interface specification (doc/interface.rst),
  design review with DR-1 to DR-20 (doc/design_review.rst), integration notes.
- Murphi models of the region protocol and the lookup pipeline (`make model`,
  model/README.rst); each counterexample is a directed test.
- Full-size RTL (NUM_REGIONS = 32), frozen at commit ed4a347 with three changes
  since (doc/spec.rst section 14), and the self-checking testbench with its
  reference model; bench, coverage and all 50 mutants pass, coverage is
  part of CI.
- Placement within 5% of the period (runs R8, R9 and R10).
- Constraints for `func` and `shift`, the build-time macro list without
  `fakeram_256x128`, scan chains in both clock domains stitched by location
  within clock-gate groups, with `[[inserted]]` entries, and the clock-domain
  crossings listed for sign-off.
- The layout to GDS: clock tree with its trunk and macro leaf buffers,
  global routing with no overflow, detailed routing with no violation, fill,
  extraction, GDS and the hand-off views (runs R8 and R10), and whole
  sign-off runs in both modes with every miss in signoff/pending, the
  latest R13's on its ECO layout, routed with no violation; runs/signoff.csv holds R10's recorded
  figures, which R12's lie within 2% of, with setup and hold renewed from
  R12's ECO layout (`signoff run --only slack --record`).
- The ECO stage (`make eco`, the layout that `make signoff` takes by
  default): repair on the extracted layout, detailed routing in a session
  of its own for each attempt, then fill, checks and extraction. On run
  R13 it repaired 38 setup, 24 hold and 8 electrical misses with 192
  changed cells, and its second routing attempt ended with no violation
  after the first had stopped with DRT-1231 on a store register's
  scan-enable pin (runs/r13_eco_release.rst; R12, attempts in one
  session: 2,397 violations). One attempt of its routing holds 47.8 GB.
- Register names through synthesis: sign-off's `rtl` check proves R10's
  routed netlist equal to the RTL, register by register and output by
  output, and `equiv` proves it equal to the synthesised netlist.
- Sign-off DRC on the GDS (no marker on the 131 windows drawn), LVS by
  tracing the GDS to the cells' pins, routing, grid, macros, crossings,
  gate-level simulation, power (130.8 mW on the workload), static IR
  drop (below 2% on both rails) and every slew and capacitance limit
  (`electrical`) pass on R12's and R13's ECO layouts.
- The project's own checks, each seen to fail on a bad input
  (runs/checks.rst), run by `make signoff`: on runs R12's and R13's ECO layouts the
  scan shift simulation, the four-state simulation, utilization, SLVT share
  and the 256x128 check pass; the clock check fails (below).

Open (listed in signoff/pending where `signoff` judges them):
- Setup after routing (sign-off `slack`): on R13's ECO layout -37.2 ps
  at SS in func on 4 of 53,116 endpoints (R12: -37.3 ps on 2), from the
  walker's acknowledge entry into the decide stage, whose last gate drives 34.7 fF of routed
  wire to 206.7 ps of slew, with the capture clock 67.6 ps early. The
  ECO stage's repair has no parasitics for the nets it adds (EST-0027)
  and cannot rebuffer (RSZ-0075), and reading the placement estimate
  under the extracted parasitics stops it (EST-0104); buffering the long
  wires by script in R14 made the path 132.6 ps worse (runs/r14_eco2.rst).
  The paths from `settle_valid` have 438 ps of setup slack and the path
  into it 21.5 ps of hold slack at FF, so placing the register nearer its
  driver, or a later capture clock with a hold repair of its input, are
  the candidates not yet tried; hold
  meets in both modes at every corner, and every slew and capacitance
  limit is met (sign-off `electrical`; R10: -66.2 ps of setup on 68
  endpoints, -14.4 ps of hold at FF, 20 pins over the slew limit).
- The ECO stage's new steps have run only in trial sessions outside the
  flow, on run R16's clock tree database with its placement estimate
  written as SPEF in place of an extraction: the clock net splits
  (`flow/eco_clock.tcl`, `clock_slew::repair_nets`), the move of a
  flip-flop that misses setup behind a long wire to its input's driver
  (`flow/register_pull.tcl`) and later clocks for flip-flops whose
  outputs have slack to spare (`flow/useful_skew.tcl`). With the
  function mode's constraints the whole of `flow/eco.tcl` ran to its
  repaired database (its repair met setup, so nothing was moved or
  delayed, and the 8 clock nets that the typical corner's session
  listed were split). On a copy of those constraints with a 1,040 ps
  period, the move took `u_decide/settle_valid` 154.3 um to its
  input's driver, from -85.0 ps to -13.1 ps, with its clock on a leaf
  3.9 um from there, and one later-clock buffer (about 15.6 ps at SS
  each) took it to +2.9 ps. None of the steps has yet run on a routed
  layout.
- Clock slew of 73.9 ps at TT on an egress register's clock pin (limit
  60 ps, 18 of 25,789 pins over, sign-off `clocks`, R13 and R12 after
  their ECO stages; R10: 77.2 ps on 113 pins). The 18 pins are on two
  nets, an egress stage leaf and an APB clock net whose driver is a
  BUFx24 already; the second ECO round split such nets, and on R14's
  layout no register or macro clock pin was over 58 ps at TT in a
  session of that corner alone; no sign-off run was made on a
  second-round layout. The ECO stage now splits them itself (below). Port skew now meets its limit (42.3 ps
  against 55.6 ps).
- The clock tree misses its insertion delay (350 ps) and skew (80 ps)
  targets: 504.8 ps and 173.3 ps at SS on R10's routed database (R8: 464.7
  and 139.6 ps). The latest sinks are write-data store registers behind
  their gated trees, and even the earliest sink, a table bank register,
  arrives at 331.5 ps (runs/r06_scan_groups.rst, runs/r09_rebuild.rst).
  Gates that share tree nets brought R11's extracted layout to 434.9 ps
  and 93.0 ps at SS and 314.3 ps and 77.2 ps at FF in mode func, which
  meets both limits at FF only; trials
  of the tree builder's settings did not bring it nearer, since the store
  registers' gated trees below their clock gates are three buffer levels
  deep (runs/r11_clock_hang.rst). On R12's extracted layout the latest
  sink's 434.9 ps are 122.6 ps of trunk (a third of it wire), 135.4 ps of
  tree above its gate, 37.7 ps of gate and 136.8 ps in the three levels
  below it, and even the earliest sink arrives at 341.9 ps, so each part
  has to be shortened, not only balanced (scripts/clock_path_report.tcl,
  runs/r12_rebuild.rst). Swapping the 154 clock gates to ICGx2 in SLVT on
  the ECO layout takes only 14.4 ps off the latest sink, and the tree's
  buffers are SLVT already (scripts/clock_whatif.tcl), so fewer levels or
  shorter wires are needed. Eighteen variants of the clock tree stage on
  R12's placement (runs/r13_eco_release.rst, scripts/cts_study.py), on
  placement parasitics: with buffers 100 um apart and the builder's
  splitter and gate root buffers bypassed the register tree reaches a
  mean of 331.8 ps after the trunk, but hanging the gates on it leaves
  the store registers late; a buffered tree of the gates' own from the
  trunk's end, with each gate cloned for at most 32 registers, gave the
  best figures, 386.4 / 85.3 ps at SS and 290.8 / 77.7 ps at FF with the
  macro leaves hung on register tree nets only (R12's own tree on the
  same parasitics: 433.9 / 78.6 ps), still 36.4 ps over the insertion
  limit at SS. The next step is to shorten the gate tree's long wires
  (about 34 ps each between its levels and to the gates on the latest
  path); taking it into the flow changes the clock tree stage and every
  stage after it.
- Setup at global route (-29.2 ps in R10) was bound by the walker's shadow
  address adder, a ripple chain of eleven full adders from the stock adder
  map, into the egress stage; with a 40 ps margin R11's repair met it there
  (-0.4 ps, on another path).
- The cell count is about twice the 50,000-cell estimate (runs R1 and R10);
  the storage that the plan's buffer depths require dominates.
- Detailed routing held about 47 GB under the C library's allocator (R8
  on 8 threads, 2 h 58 min; R10 on 12 threads, 2 h 46 min, with 22 GB in
  swap; R16 paged from swap with its processors 93% idle). On jemalloc
  (run R16, first pass) its memory rose and fell between 5 and 38 GB,
  so `make signoff` wants Debian's libjemalloc2, which the flow preloads
  where it is installed, and a swap file on a 48 GB machine.
- `make signoff` does not run to its end in a single invocation from an
  empty build folder within the 8 hours a job may run on this machine.
  Run R12 took it across two invocations from clean checkouts sharing one
  build folder: the first (commit d0a0fe7) ran synthesis to the finish
  stage (1 h 47 min to global route, 4 h 6 min of routing, 11 min of
  finish) and was stopped in the ECO stage; the second (commit 2204089,
  the same stage inputs) reused those stages and ran the ECO stage (3 h 15
  min), GDS, views, the own checks and the sign-off run. Its own failures
  (the clock check) make the target fail. Run R13 (a third invocation,
  from a clean checkout of commit cfc8787) reused the stages to the finish
  stage and ran the new ECO stage (2 h 18 min), GDS, views, the own checks
  and the sign-off run in 4 h 7 min. Run R16 (the stages to the finish
  stage, from an empty build folder) took 29 min to detailed placement,
  24 min for the clock tree and 81 min for the global route stage, with
  trial sessions beside them, and its detailed router's first pass took
  58 min of R12's eight passes' 4 h. That pass's 53,491 violations lie
  mostly on M2 (eolKeepOut, end-of-line and shorts), while M7 carries
  under 1% of the wire and M5 12% (runs/r16_new_machine.rst), so
  global-route layer adjustments that move wire off M2 to M4 were tried:
  0.65, 0.50 and 0.35 on M2 to M4 did not converge in the global router,
  and 0.55, 0.40, 0.25 with 0.10 above took the first pass from 53,491 to
  46,201 violations but not its time (52 min 43 s against 49 min 35 s);
  the later passes were not run. Any such change reruns every stage from
  the global route.
- A region write parked on an entry that a double-bit error then retires is
  not looked up again until another entry of its set is freed or its region
  leaves OPEN and DRAIN, so a region in DRAIN can wait for it for ever. The
  region protocol model shows this deadlock when an error may strike while a
  write is parked, and checks the rest of the protocol with errors only
  while none is (model/README.rst).

## Use

The test command, which CI runs, is

    make test

It runs `signoff run signoff/remapper.toml --only lock,design,bench,coverage,mutants`,
coverage included. `make ci` adds synthesis, floorplan, power grid, scan
swap, global placement and scan stitching, the floorplan and SLVT checks, and
`signoff run --early` on the stitched database.

`make signoff` builds everything from the committed files to GDS: the stages
above, then repair, detailed placement, clock tree, global and detailed
routing, fill, extraction, the ECO stage on the routed and extracted database
(`make eco`), which repairs timing and electrical misses, gives registers
that still miss setup a later clock where their outputs have slack to
spare, and splits the clock nets whose register or macro clock pins
exceed 55 ps at TT, GDS (`make gds`),
and the hand-off views (GDS,
abstract LEF, Liberty of both corners, netlist, SPEF, SDC of both modes;
`make views`), which are not committed. It then runs the project's own checks
(clock insertion delay and skew at every corner and mode, utilization, SLVT
share after every stage, no 256x128 in the netlists and the GDS, the scan
shift simulation through every chain and the four-state simulation) and the
whole `signoff run`. A failing check does not stop the others, and the target
fails at the end. `LAYOUT=final` takes the GDS, the views and the checks
from the routed database before the ECO stage. `make model` runs
the Murphi models (outside CI).

Build results go to build/, which may be a link to a cache folder; each flow
stage is redone only when the content of its inputs changes. The stages run
with `NUM_CORES` threads (8 by default). `CTS_AFTER=` (empty) starts the
clock tree stage from the dplace.odb already in the build folder without
checking the stages before it, so that later stages, the ECO stage
included, can follow a placement whose scripts have changed since.

## Tools

The project needs the machine's `signoff` command (1.6d), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog 13 (for the four-state
simulation), KLayout's Python module (`$PYTHON_EXE`) for the GDS and the
layout picture, Tcl, Python 3, GNU make, Debian's `libjemalloc2` for
OpenROAD's sessions (used where installed; without it detailed routing
needs far more memory), and Debian's `rumur` for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, file list rtl/files.f |
| tb/ | testbench, reference model, media model, simulation models of a kit cell and the macro; tb/gate/ the gate-level benches |
| model/ | Murphi models and their runner |
| tests/cases/ | directed cases written by the project (model counterexamples) |
| constraints/ | SDC for `func` and `shift` |
| flow/ | ORFS synthesis settings and the own Tcl stages, synthesis to views |
| scripts/ | macro list, 256x128 check, clock tree and utilization checks, clock path report and swap study, gate-level simulations, layout picture |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface specification, design review, integration notes |
| runs/ | table of runs, run records, the checks' failing runs and the layout picture |
