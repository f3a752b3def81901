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

The design is **not signed off**. The RTL was frozen at commit ed4a347 and
has had three changes since, each with its reason (doc/spec.rst section
14), together with a synthesis setting that keeps the RTL's register names
(flow/synth_names.tcl). The third change, merged at commits 1971d4b and
c1de842, repairs four defects that failing bench cases showed: side
updates that region writes could keep waiting for buffer room, live counts
moved by the fields of an uncorrectable word, the APB answer rewritten
across a reset of `rst_n` alone, and region writes parked on a way that a
double-bit error then retired, which were never looked up again.

The sign-off layout of the current RTL (commit c1de842) is that of run
R21 (runs/r21_eco_reroute.rst): the ECO stage of commit 5c26f5b (`make
eco NUM_CORES=12`) on the routed layout of run R20
(runs/r20_eco_neighbours.rst), which `make signoff NUM_CORES=12` built
from an empty build folder from the stage inputs of commit a8013e3
(adders mapped by ABC). R20 routed with no violation in 2 h 11 min. Its
ECO stage, which rerouted only the changed nets and their neighbours,
stopped with DRT-1231 in every attempt, as R19's had; R21's ECO stage
repaired the same 317 cells and routed every wire again from the global
routes, with no violation and no DRT-1231, in 3 h 19 min. The ECO
layout's own timing reads setup -140.3 ps at SS in mode func, 100.5 ps
worse than the layout before the ECO stage, on the net of the port
buffer of `media_ack_tag[0]`, which the new routing loaded with 43.0 fF
against 32.3 fF; hold -43.3 ps at SS. Its whole sign-off run (`signoff
run signoff/remapper.toml -D build=build/flow -D layout=eco --record`,
the run of `make signoff SIGNOFF_ARGS=--record`) was under way when this
was written.

The routed layout before the ECO stage (`LAYOUT=final`) had a whole
sign-off run of its own, with the pending rows of commit 2d8e3b0: SIGNOFF
FAIL, with 25 checks passed, and slack (setup -18.9 ps at SS on 36
endpoints, hold -23.4 ps at SS), clocks (clock slew 108.8 ps at TT on 108
pins, port skew 56.5 ps at SS on 3 port registers), electrical (22 pins
over the slew limit at SS) and record failed; DRC, LVS, routing, `rtl`,
`equiv`, gate-level simulation, power and IR drop passed. The project's
own checks on the ECO layout: the clock tree check fails for `clk` at
every corner (505.7 ps insertion and 180.0 ps skew at SS; 487.9 / 163.1
ps before the ECO stage) and passes for `pclk` (70.7 / 11.2 ps at SS).

R19 (runs/r19_abc_adders.rst) ended with its machine in its ECO stage.
Run R18 (runs/r18_parked_retire.rst), with the platform's adder map, was
stopped after its clock tree at -195.1 ps, where a region's live count
was a ripple chain of full adders. Run R17 laid out the RTL without the
last repair (runs/r17_rtl_repairs.rst) and did not finish its ECO stage.
The whole sign-off run of R13 (runs/r13_eco_release.rst), of the RTL
before the third change, ended SIGNOFF OPEN with slack and clocks open.

The function figures come from the checks of `make test` (lock, design,
bench, coverage, mutants) on commit fac85f0, whose RTL is that of
c1de842.
runs/runs.rst lists every layout run with its record.

Targets against measured results are listed below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| acceptance, spread traffic | 100% | 100.00% | bench `test=workload`, `make test` |
| read latency, no bank conflict | at most 8 cycles | 7 | bench `test=workload` |
| testbench runs | all pass | 12 of 12 (16 items), 22.7 s of simulation beside a layout run | `make test` |
| line and branch coverage | 90% | 99.3% / 97.8% | `make test` |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (2 more proved equivalent) | `make test` |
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
| cells | about 50,000 (estimate) | R19: 115,827 after synthesis, 136,244 routed before the ECO stage; R11 and R12: 112,969 and 131,989 after the ECO stage (without tap and fill cells) | runs R19, R11, R12 |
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
- Murphi models of the region protocol, with double-bit errors and the
  walker's passes, and of the lookup pipeline (`make model`,
  model/README.rst); each counterexample is a directed test.
- Full-size RTL (NUM_REGIONS = 32), frozen with three changes since
  (doc/spec.rst section 14), and the self-checking testbench with its
  reference model. Bench, coverage and mutants pass in `make test`, which
  CI runs; the two surviving mutants and the unreached lines are listed
  below. Cases that fail on the RTL before the third change cover each of
  its repairs: side updates under back-to-back region writes of their bank
  (`test=review3`), live counts and copies after double-bit errors
  (`test=cases`), region writes parked on a way that the walker or a read
  then retires (`test=cases`), and a read swept across resets of `rst_n`
  alone, with an assertion that the APB answer holds until the APB domain
  has taken or abandoned it (`test=resets`).
- Constraints for `func` and `shift`, the build-time macro list without
  `fakeram_256x128`, scan chains in both clock domains stitched by location
  within clock-gate groups, with `[[inserted]]` entries, and the clock-domain
  crossings listed for sign-off.
- The flow from the committed files to GDS and the hand-off views, with
  the ECO stage on the routed and extracted layout. On the RTL before the
  third change it routed with no violation, and every sign-off check but
  slack and clocks passed on its ECO layout (run R13): DRC, LVS by tracing
  the GDS, routing, grid, macros, crossings, gate-level simulation, `rtl`
  and `equiv`, power, static IR drop and `electrical`.
- The project's own checks, each seen to fail on a bad input
  (runs/checks.rst), run by `make signoff`: scan shift simulation,
  four-state simulation, utilization, SLVT share, the 256x128 check, and
  the clock tree check, which measures insertion delay and skew of `clk`
  and `pclk` at SS, TT and FF in both modes.

Open (listed in signoff/pending where `signoff` judges them):
- Layout and sign-off of the current RTL: run R20 is under way (above).
  Every layout figure in the table is of the RTL before the third change.
- Setup after routing (sign-off `slack`, item setup/func/SS): -37.2 ps on
  4 endpoints on R13's ECO layout, from the walker's acknowledge entry
  into `u_decide/settle_valid`, whose last gate drives 34.7 fF of routed
  wire with the capture clock 67.6 ps early. The ECO stage now moves a
  flip-flop that misses setup behind a long input wire to its input's
  driver (`flow/register_pull.tcl`) and gives a later clock to flip-flops
  whose outputs have slack to spare (`flow/useful_skew.tcl`); both have
  run only in a trial outside the flow (runs/r16_new_machine.rst), not yet
  on a routed layout.
- Clock slew at TT (sign-off `clocks`, items whose names contain 'slew';
  the item names are to be confirmed on the next sign-off run): 73.9 ps
  against 60 ps on 18 of 25,789 clock pins of two nets on R13's ECO
  layout. The ECO stage now splits clock nets whose register or macro
  clock pins exceed 55 ps at TT (`flow/eco_clock.tcl`), not yet on a
  routed layout. Port skew meets its limit (42.2 ps against 55.6 ps).
- Clock insertion delay and skew (project's clock tree check): 436.3 ps
  and 93.5 ps for `clk` at SS on R13's ECO layout (limits 350 and 80 ps),
  met at FF. The latest sinks are write-data store registers behind their
  gates' three-level trees, and even the earliest sink arrives at about
  340 ps, so every part of the tree has to be shortened. A study on R12's
  placement brought a tree of the gates' own to 386.4 ps and 85.3 ps at SS
  on placement parasitics, not yet in the flow (runs/r11_clock_hang.rst,
  runs/r12_rebuild.rst, runs/r13_eco_release.rst). On run R17's clock tree
  with placement parasitics, `clk` reaches 448.4 / 92.6 ps at SS and 365.8
  / 78.6 ps at TT, and `pclk` meets both limits at every corner (115.1 /
  19.9 ps at SS).
- The cell count is about twice the 50,000-cell estimate; the storage that
  the plan's buffer depths require dominates.
- `make signoff` does not run to its end in one invocation from an empty
  build folder within the 8 hours a job may run here: in run R19 the stages
  to the global route took 57 min, detailed routing 2 h 2 min on 12
  threads and the finish stage 10 min, and its ECO stage was still routing
  after 2 h (R13's took 2 h 18 min), ahead of a sign-off run of about 1 h
  40 min. The
  stages are kept by the content of their inputs, so a second invocation
  goes on from the last stage that ended. Detailed routing needs Debian's
  libjemalloc2, which the flow preloads where it is installed, and a swap
  file on a 48 GB machine (runs/r16_new_machine.rst).
- A region whose count a lost entry holds above zero returns to IDLE only
  at the end of a whole walker pass (1,250 to 4,200 cycles in the bench's
  cases), and a copy outstanding since a pass's start holds back the end of
  that pass for every region.
- Interface specification section 9.3 gives no cycle bound for
  `host_req_ready` low for buffer room: in a trial case, not kept in the
  bench, parked writes of one bank replayed beside an entry kept for a
  starved side update held it low for 31 cycles. The head acknowledge's
  bound of section 7.4 was measured (at most 21 cycles of waiting in the
  bench), not proved.
- Two mutants survive. One inverts a bit of the zero written into a free
  parking slot's `ahead_own`, which is read only once a new park has
  overwritten it; the other takes away the guard that keeps a free from
  lowering a live count of zero, and no legal input frees an entry of a
  region whose count is zero (a count is cleared only when the region is
  IDLE or owns no entry). Both were tried as scratch copies of the RTL
  with the change on every slot or region, and every bench run passed.
- Coverage leaves 10 of 1,383 lines and 11 of 505 branches unreached:
  branches of four starvation counters, the scan-mode select of the reset synchronizer, two
  defaults of state machines, a failure in the cycle of an ABORT, a walker
  step back to idle, and the APB bridge's withdrawn-request path. That path
  needs the request to fall within 3 `clk` cycles of the start of the
  register access, while the APB domain holds it for at least one `pclk`
  period (9 `clk` cycles); a bounded proof on a scratch copy of the bridge
  (SymbiYosys, depth 24) found it unreachable with the request held for 3
  cycles and reachable with 2.
- An APB reset pulse well under its 40 ns minimum can reset the bridge but
  not the APB domain, which then waits for an acknowledge until a full
  reset of either domain.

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
exceed 55 ps at TT, and then routes every wire of the block again from
the global routes, GDS (`make gds`),
and the hand-off views (GDS,
abstract LEF, Liberty of both corners, netlist, SPEF, SDC of both modes;
`make views`), which are not committed. It then runs the project's own checks
(clock insertion delay and skew at every corner and mode, utilization, SLVT
share after every stage, no 256x128 in the netlists and the GDS, the scan
shift simulation through every chain and the four-state simulation) and the
whole `signoff run`, to which `SIGNOFF_ARGS=--record` adds the recording
of its figures in runs/signoff.csv. A failing check does not stop the
others, and the target fails at the end. `LAYOUT=final` takes the GDS, the views and the checks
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
| flow/archive/ | ECO scripts that the flow no longer uses, kept as they ran and outside `make` and CI: the incremental ECO rerouting of runs R19 and R20, which runs at commit 4bd7ebb |
| scripts/ | macro list, 256x128 check, clock tree and utilization checks, clock path report and swap study, gate-level simulations, layout picture |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface specification, design review, integration notes |
| runs/ | table of runs, run records, the checks' failing runs and the layout picture |
