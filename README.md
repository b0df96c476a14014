# ILTX

ILTX is the transmit block of an Interlaken port on ASAP7 at 1.0625 GHz
(SS, 0.63 V, 100 C). It takes 512-bit packet segments from the switch core,
queues them per channel in a 32 KB buffer of sixteen 64x256 SRAM macros,
schedules bursts round-robin over the channels that hold data and are XON,
frames them with burst and idle control words and CRC24, and stripes the
words over 12 lanes with metaframe words, scrambling and 64b/67b encoding.
It also carries the receive block's 576-bit bus through two register stages
on the rx clock.

![Routed layout of R26's final database, on the RTL before the mends of R27, after the route ECO and fill (make routed-image)](runs/routed.png)

The table gives each target of the specification against the latest
measured figure, with the run and commit that gave it. Every open item is
in `signoff/pending`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C | R35, current RTL, after its route ECO, routed and extracted: setup -37.0 ps at SS (66 endpoints, TNS -0.8 ns), hold +11.1 ps at SS and +5.7 ps at FF; before the ECO -46.8 ps at SS (292 endpoints), hold -8.7 and -10.4 ps. Last final database, R26 on the RTL before the mends: setup -42.4 ps at SS (290 endpoints), hold +10.5 ps at SS and +5.1 ps at FF | R35 route ECO log and global route stage, 3e76472; R26 final report |
| rx and register clocks | 1.000 ns and 10 ns, asynchronous | constrained; crossings bounded at 941 ps | R11, early sign-off |
| Uncertainty | setup 28 ps, hold 8 ps | in the constraints | `flow/constraints/iltx.sdc` |
| Port budgets | 425, 330, 470, 400 ps and 4 ns | in the constraints, `sdc` check passed | R11, early sign-off |
| Port register skew | within 5% of the period of the mean arrival | R27 routed and extracted, before its ECO: rx_clk port registers within 32.2 ps of their mean at SS and 42.2 ps at FF (limit 50 ps), core_clk's within 22.3 ps (limit 47 ps), reg_clk's 4.4 ps; macro `u_buffer/g_bank[1].u_high` leads by 70.9 ps at SS (50 +/- 20 ps). R26 final database, extracted: core_clk port registers at most 34.8 ps from the mean at SS (limit 47 ps); rx_clk port registers reach 57.8 ps at SS and 56.9 ps at FF (limit 50 ps); reg_clk's 4.7 ps. All 18 macros lead the core_clk registers by 31.4 to 64.5 ps at SS (50 +/- 20 ps) | R27, `make clock-report CLOCK_STAGE=5_2_route_routed` with the ECO's extraction; R26, `make clock-report CLOCK_STAGE=6_final` |
| Modes | function and scan shift at 100 MHz | both constrained; 24 chains of one clock each, 20,363 scan flip-flops, shift simulation passes on every chain | R11, `make scan-shift` |
| Vt mix | SLVT at most 32% of instances | 16.7% in the final netlist (27,129 of 162,695) | R26, `scripts/check_vt.py` |
| Outline | 1.6 to 1, 50% starting utilization; die at most 92,700 um² | 378.86 x 237.60 um core, 383.18 x 241.92 um die (92,700 um²); 53.7% utilization in the final database | specification "Floorplan"; R26, `scripts/check_utilization.tcl` |
| Pin edges | lanes and pass-through entry south, segment bus and exit north, the rest west | on their edges, lanes in order | R11, `scripts/check_floorplan.tcl` |
| Layers | M1 to M7 signals, M8 and M9 power | held by the floorplan check | R11 |
| Static IR drop | 3% per rail | 1.61% on VDD and 1.69% on VSS in sign-off's ir check on R26's final database, fed at the chip's 160 VDD and 140 VSS points (estimate, since the macros' power rests on the typical-only SRAM model) | R26 sign-off run |
| Peak rate | at least 500 Gb/s | 506 Gb/s | bench `workload`, 6381f18 |
| Idle-link latency | 13 cycles or fewer | 13 cycles: 12 with every lane ready (a metaframe collision), and at the line rate 10 with one phase shared by every lane and 13 with phases for each lane set while the lane stage is stopped (stepped, random and fixed sets, 3,968 trials), at 12 lanes over seeds 1 to 3 and at 16 lanes at seed 1. With phases moved while the lanes run, lanes fall behind and the latency reached 24 (`lane_lag_latency` in `signoff/pending`) | bench `latency`, 6f3201a |
| Withdrawn 256x128 shape | in no netlist | none in R34's synthesized netlist; none in R26's final netlist | R34 and R26, `scripts/check_no_256x128.py` |
| Reset outputs | no control output unknown after reset | none unknown in the eight power-up sequences (all resets together, and each release order) on R34's synthesized netlist; R33's netlist of the RTL before 64c1ae9 failed all eight | R34 and R33, `make reset-xcheck`, 64c1ae9 |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches; 96.7% of mutants caught (29 of 30) and 90.0% of control mutants (18 of 20), survivors 10, 100 and 103 in the draw of this RTL (`mutant_10`, `mutant_103` in `signoff/pending`; 100 is `make mutant100-proof`'s) | `signoff run --only lock,design,bench,mutants,coverage`, 64c1ae9 |
| Size | about 150,000 instances at 12 lanes, 18 macros (ceiling 300,000), derived by unit in the specification, "Size" | 136,975 cells in the sign-off size check, 162,695 instances in the final netlist, 18 macros | R26 sign-off run |
| Sign-off | SIGNOFF PASS | no verdict on a layout of the current RTL, none of which has reached its final stage (R35 has gone furthest, through its route ECO), or of the earlier RTL (R27 to R33). Last run: R26's, on the RTL before the mends, stopped with routing, goals and record not ended, slack open (-42.4 ps) and clocks failing (rx port skew 57.8 ps, limit 50 ps); every other ended check passed. Last verdict: SIGNOFF FAIL on R17's layout | R26 sign-off run, 9d1450e; R17 sign-off run, 9b8d2d3 |

LANES is 12, the value in the accepted range of 12 to 16 that comes nearest
the planned size after the first synthesis (`runs/r06_twelve_lanes.rst`).
At 12 lanes the line rate is 309 Gb/s.

The project needs the `signoff` command installed on the design machine:
it is the project's sign-off, and only its SIGNOFF PASS signs the block off.

## Status

The block is not signed off, and release 1.0 is not yet marked.

The RTL changed after the freeze for five failing tests, each listed with
its reason in `runs/r27_rtl_mends.rst` and, for the striper,
`runs/r31_striper_need.rst` (specification, "RTL freeze"):

- the striper gives idle words only when a lane asks for one at the last
  edge that still feeds its line-rate reads, to every group from the stripe
  position up to that lane, and places a row that opens a burst behind idle
  groups when a lane that asks lies beyond it, so every lane read at the
  line rate presents a word at every ready, with packets or without,
  whatever the lanes' ready phases, and the idle-link latency at the line
  rate is at most 13 cycles;
- `seg_afull` counts a segment at the edge that accepts it, so at
  `AFULL_ROWS` 1 an XOFF channel no longer blocks the bus;
- the register port acknowledges no request that the host dropped in a
  narrow reg reset, and forwards only a request still up;
- a second reset synchronizer takes `reg_rst_n` into `core_clk` and stops
  the port's core side from issuing requests, so that at power-up no
  unknown request reaches the registers.

Two rewrites for timing followed, each proven equivalent to the RTL
before it with Yosys (`runs/r28_framer_rotate.rst`): the framer rotates
each candidate head row by each candidate start and lets the late selects
pick last (`make framer-equiv`), and `seg_afull` is written as the base
compare OR the accepted segment at the limit. The lanes take `need` and
`room` from registers loaded with the next state (`runs/r31_striper_need.rst`).

The four-state reset check failed on the synthesized netlist of that RTL:
synthesis let the reset reach the scheduler's `eligible_q` only through a
loop with unreset burst registers, and `rd_next_bank` was unknown until the
first burst. The scheduler now applies the reset as the last term of
`eligible_q` and clears `burst_bank_q` (64c1ae9), and the check passes on
the new netlist (`runs/r33_reset_structure.rst`).

R35 lays out the current RTL (64c1ae9) with the tree step of 43eef03,
which drives each macro clock tap from a feed buffer at its feed net
(`runs/r35_macro_feed.rst`). Global route left no overflow, and the
detailed route ended clean (0 violations after eight passes, no antenna
violation). After its route ECO, which rerouted 698 nets clean, it reads
setup -37.0 ps at SS on 66 endpoints and hold +11.1 ps at SS and +5.7 ps
at FF, routed and extracted. It is the run that has gone furthest on the
current RTL; its final stage has not run. No
layout of the current RTL has reached its final stage, so none has a
routed, extracted figure, hand-off views or a sign-off run yet. The last
finished layout is R26 (flow at cec4aa9, route ECO and final stage at
f66c047), on the RTL before the mends. Until a layout of the current RTL
reaches its final stage, the picture above, the
hand-off views (`make handoff`), `doc/pin_order.csv` and the final-database
figures in the table come from R26, on the RTL before the mends
(`runs/r26_spread_chains.rst`), and a top level built from them would carry
the defects that the mends remove.

R26's route ECO named three pins that stopped its router; they are kept in
`flow/eco/r26_route_eco_pins.txt`, outside the build, and were read from
`flow/route_eco_pins.txt` at f66c047.

Open, each in `signoff/pending`: setup at SS, the rx port-register window,
the routing marker, and a whole `make signoff` to its verdict on a layout of
the current RTL. The pass-through's stage A and stage B registers are
split between the south and north bands, where the specification's
floorplan puts A in the south band and B in the north; two attempts are
recorded in `runs/r25_pass_regions.rst`, and neither is in the flow yet.

## Using the repository

You need the tools installed on the design machine: `signoff` (the project's
sign-off command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with the slang reader, Verilator, Icarus Verilog, KLayout, the
jemalloc library for the detailed router (Debian package libjemalloc2) and,
for `make model` only, rumur (Debian package).

| Command | What it does |
|---|---|
| `bash .ci/run` | the checks that run at every landing, the function checks and the flow side by side and `make sched-order-fault` after the function checks, with their logs in `build/ci` |
| `make bench` | the testbench on the RTL, through `signoff run --only lock,design,bench` |
| `make bench16` | the line-rate bubble count of the testbench at 16 lanes, built with Verilator outside the sign-off runs |
| `make sched-order-fault` | the testbench built with a copy of the scheduler whose round-robin pointer moves in every cycle without a new burst, running `xon`; passes only when that run fails on the round-robin order, with no other error |
| `make model` | the Murphi models of the queue and scheduler protocol |
| `make synth`, `make floorplan`, `make place` | the flow, stage by stage, under `build/flow` |
| `make cts`, `make grt`, `make route`, `make finish` | clock trees with timing repair, global route alone, detailed route, fill, the final database and the GDS |
| `make route-markers` | the router's markers by type and layer, by band and by 20 um tile, from its report (`ROUTE_MARKERS`, its last by default) |
| `make route-eco` | a timing and slew ECO on the routed database: extraction in a session of its own (extraction rewrites the wires it measures), repair against it, and the router on the changed nets (skipped when no net changed), started again in a new session from the repaired database, with the net unrouted, when the router stops on a pin without access point (DRT-1231, up to `ECO_ROUTE_RUNS` runs; pins known to stop it are named in `flow/route_eco_pins.txt`); reads `ROUTE_ECO_INPUT` (default `5_2_route.odb`) in the results folder and writes `5_2_route.odb` for `make finish` |
| `make clock-report` | insertion delay, macro clock leads and port-register skew of a stage (`CLOCK_STAGE`); fails on a macro lead outside 50 +/- 20 ps at SS or a port register more than 5% of its clock's period from the mean |
| `make signoff` | the flow to GDS from the first stage whose inputs changed (`make flow-stages`), `signoff run` with every check, the project's own checks, each under its key, then the step record (`make stage-record`); `SIGNOFF_ARGS` passes arguments to the sign-off run, for example `-j 8 --record`, and `RUN` names the record |
| `make flow-stages` | the flow's stages in order, each kept when its inputs are unchanged in content and run again otherwise; `FLOW_THROUGH` names the last stage (default `finish`) |
| `make flow-status` | each stage's state (kept, stale or missing) and the stage at which the flow would resume |
| `make flow-adopt FLOW_ADOPT=grt` | stamps the existing results of every stage through the one named with the current keys, for results made before the stamps existed |
| `make stage-record` | each flow step's wall time, threads and peak memory from its log, in `runs/stages/` under `RUN` in lower case, or in `build/flow/stages.csv` without `RUN` |
| `make ci-flow` | the flow through global placement with its checks |
| `make ci-early` | `signoff run --early` on the placed database, at `FLOW_THREADS` |
| `make ir-drop` | the static drop at placement with the macro powers, or of a later stage named by `IR_STAGE` (for example `6_final`) |
| `make routed-image` | the routed picture from the final database, `build/flow/routed.png` |
| `make handoff` | the hand-off views from the final database into `build/handoff`, without running the flow: GDS, LEF abstract, SS and FF timing models, netlists with and without physical cells, SPEF at SS, TT and FF, the standalone SDC of each mode and the pin order; `make handoff-check` reads them back |
| `make pin-order` | the pin order of the final database in `doc/pin_order.csv`, failing on lanes out of order or a pass-through bit off its track (`make pin-order-bad` shows both failing) |
| `make framer-equiv` | the Yosys proof that the framer's rotate rewrite is equivalent to the framer of ba270d8 (`make framer-equiv-bad` must fail on a copy with two rotations swapped) |
| `make mutant100-proof`, `make mutant103-proof` | the k-induction proofs that the scheduler's `tag_end_a` stuck at 1 and a lane's `run_seen` stuck at 1 (control mutants 100 and 103 in the draw at 64c1ae9, 99 and 102 at 558de65) change no output (the lane's: none where `lane_valid` is 1); the `-bad` targets must fail on a variant that does |
| `python3 model/iltx_model.py vectors` | the reference model's test vectors in `tests/cases` |
| `make reset-xcheck` | the four-state reset check of the synthesized netlist |
| `make scan-shift` | the shift simulation of every scan chain in the placed netlist |
| `make gate-checks-bad` | the gate-level checks on broken netlists, where they must fail |

`build/` is best made a link to a folder on a large disk before the first run.

The flow to global route took 1 h 54 min at `FLOW_THREADS=8` in R26's
second build (6,862 s; 1 h 2 min on a faster machine in its first), and
its detailed route, at the flow's default of passes until clean, 2 h 8 min
at 14 threads with jemalloc (R26). The route ECO took 1 h 55 min at 14
threads, 1 h 20 min of it in the router, and the final stage 36 min
(R26). A run bounded in time may cap the
router's passes with `DRT_ITERATIONS` (its last pass, counted from 0) and
skip the antenna rounds after them with `DRT_ANTENNA_REPAIR=0`; R17 used
both, and its layout is not clean. The router's memory peaked at 47.8 GB
at 14 threads, so give a 48 GB machine a swap file of 16 GB and run
nothing heavy beside it. The time, threads and peak memory of each step
are in `runs/stages/` (R17, R20, R23, R24, R26).

The sign-off crossing check takes the register port's handshake levels and
the calendar bits as synchronizers and the held request fields and read data
as qualified data. The three reset ports are listed as other crossings with
their reason, because the capture flip-flop's hold loop is not a structure
that the reset scheme accepts, so the check does not verify them
(specification, "Clocks, resets and modes"). The testbench's reset runs cover them.

## Resuming the flow

`make signoff` runs the flow in eight stages: synth, floorplan, place,
cts, grt, route (ORFS through `5_2_route.odb`), eco (`make route-eco`) and
finish (fill, the final report and the GDS). Each stage has a key, a
SHA-256 over what the stage reads. The key covers the stage's hook scripts
and settings in `flow/config.mk` and the scripts that those name, the make
variables that change results, the tool versions, and the previous
stage's key. The synth stage also covers the RTL, the constraints and the
installed ORFS scripts and platform. Comment and blank lines of Tcl and
SDC files are left out, so a changed comment reruns nothing. A setting that
`scripts/flow_stage.py` does not assign to a stage counts as synthesis.

| Stage | Make variables in its key |
|---|---|
| synth | `FLOW_DONT_USE` |
| route | `DRT_ITERATIONS`, `DRT_ANTENNA_REPAIR` |
| eco | `DRT_RESUME_ITERATIONS` and every `ECO_*` setting in the environment |
| finish | `FLOW_FILL` |

A stage is kept when its stamp (`build/flow/stamps/STAGE.key`) matches its
key and its results exist. Its results are then touched in the order in
which ORFS makes them, so that ORFS takes them as up to date beside a fresh
checkout, whose files are all newer. The first stage that is not kept is
removed with every stage after it, and the flow runs again from there.
Before that, the run asks ORFS (`make -q`) whether it takes the last kept
stage's results as up to date, and stops if it does not. A stage writes its
stamp only after it has passed, and the run stops at the first stage that
fails. When a stage is stale, the run prints the input lines that changed,
and `STAGE.inputs` beside the stamp holds them all.

Results made before the stamps existed have none, so the next run would
start from synthesis. If you know that they came from the current inputs,
stamp them with `make flow-adopt FLOW_ADOPT=STAGE`, which takes every stage
through the one named.

The route stage keeps the router's database as `5_2_route_routed.odb`.
The eco stage reads that copy and writes `5_2_route.odb`, which the finish
stage, or `make finish`, then takes as up to date. The thread count is in
no key, so a stage may run on more threads than the one before it; pin it
for a run that must repeat exactly, since OpenROAD's results depend on it.
Run `make flow-status` to see where the next run resumes.

## Gate-level checks

Two checks of the flow's netlists stand beside sign-off. They read the flow's
results under `build/flow/results/asap7/iltx/base` by default. Set
`ILTX_RESULTS` to read another folder, or give a netlist as the first
argument of the script. Both take their cell models from the typical Liberty
of the three Vt flavours (`scripts/cell_models.sh`). The kit's Verilog models
hold only RVT, and renamed copies that share one set of primitives lose
`` `endif `` lines, which stops Icarus.

`scripts/reset_xcheck.sh` simulates `1_2_yosys.v` (or the netlist given) in
Icarus once for each reset sequence below, every flip-flop and memory starting
unknown. Once every reset has acted, the testbench samples `seg_ready`,
`seg_afull`, `lane_valid`, `reg_ack` and `scan_out` before each core clock
edge, with `lane_data` where `lane_valid` is 1 and `reg_rdata` where `reg_ack`
is 1. After the resets the host reads `ID`, loads the calendar, sets
`CONTROL.ENABLE`, sends six one-segment packets and reads `SEG_COUNT`. One
unknown bit fails the sequence, and the check fails when any sequence fails.
A failing sequence stops 300 samples after its first unknown bit and reports
when each output was unknown.

| Sequence | Resets |
|---|---|
| `held` | all three held from time 0 and released together at 40 ns |
| `together` | all three fall together at 20 ns with the clocks running, and each is released eight periods of its own clock after the fall (`core_rst_n` 7.5 ns, `rx_rst_n` 8 ns, `reg_rst_n` 80 ns) |
| `core-rx-reg` and the five other orders | all three fall together at 20 ns, the first named is released eight periods of its own clock after the fall, and each of the others eight periods of its own clock after the one before it |

The outputs are judged from 60 ns in `held`, and in the other sequences from
the fourth `reg_clk` edge after the fall (62 ns), by which every domain has
reset its logic. Set `RESET_XCHECK_SEQUENCES` to run some of the sequences.
Each takes 30 to 60 s, and the build about a minute.

`scripts/scan_shift.sh` writes the netlist from `3_place.odb` with
`flow/scripts/write_netlist.tcl`, walks each chain from `scan_out` back to
`scan_in` through the scan flip-flops (QN only, so each inverts) and the
buffers and inverters between them, and checks each stage's clock and
`scan_en`. It then builds the netlist in Verilator and shifts a random
pattern through the chains of each clock in turn, with `test_mode` and
`scan_en` at 1 and the other clocks stopped. A chain passes when the delay
and polarity at which `scan_out` repeats `scan_in` equal the walk's length
and inversion count, and its output holds still while other clocks shift.
Set `SCAN_SHIFT_THREADS` for the build (4 by default). The build is most of
the run, and a second run on the same netlist reuses it.

On the frozen RTL's netlists (R11, `1_2_yosys.v` and `3_place.odb`), the
reset check passed in about 2.5 minutes (108 s of Icarus compile, 33 s of
simulation), and the shift check passed in about 9 minutes with 4 jobs, all
but a second of it the Verilator build.

`make gate-checks-bad` gives the scripts netlists broken by `sed` in
`build/bad` and passes only when each fails for its planted fault. In the
first, the `reg_ack` flip-flop takes its own QN as D and so loses its reset.
In the second (`make reset-xcheck-no-reg-gate`), the `core_clk` copy of
`reg_rst_n` is held released, so the register port's core side can issue a
request before the reg side has been reset; the reset check fails in the
three sequences that release `core_rst_n` first. In the third, the pin that takes `scan_in[7]` (the first flip-flop's SI,
or the buffer that placement put ahead of it) is tied to 0, which cuts chain 7
from its input.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and where requests meet.
- `doc/units.rst`: the contract between units.
- `doc/model_check.rst`: the model-checking results.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/rebank.rst`: the buffer rebank for the top-level team.
- `doc/integration.rst`: what the top level must know and supply.
- `doc/pin_order.csv`: every pin with its edge, layer and position, generated by `make pin-order`.
- `runs/`: the run table and a record of each run that decided something.
- `signoff/pending`: every open item with its figure.
