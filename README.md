# Barrow-VPU

Barrow-VPU is the complex FFT vector unit of the baseband DSP core. It executes one 512-bit vector
op per cycle of vclk (983.04 MHz) on 16 complex Q1.15 samples: eight radix-4 butterflies, 16 twiddle
multiplies or one 16-sample permute. It is built in ASAP7 as two levels, the lane partition
`vpu_lane` (register bank, butterfly, twiddle multipliers and two twiddle SRAMs), hardened once and
placed eight times, and the top level `barrow_vpu` with the permute crossbar, the op dispatcher, the
west-edge load and store registers and the AHB-Lite slave on hclk.

<img src="runs/top_final.png" width="150" alt="Routed top level"> <img src="runs/lane_place.png" width="270" alt="Placed lane">

Left, the routed top (run 8, f17165d): eight lanes (grey), the west strip (red), the crossbar groups
beside each lane in the spine (blue and black), the dispatcher (green) and the AHB slave with its
crossing (purple) in the north region, clock buffers (orange), and the cell-free row channels (beige).
Right, one placed lane: register bank red, twiddle unit blue, butterfly green, SRAM read registers
purple, the two SRAMs grey. Only flops keep their unit's name after synthesis, so the other cells are drawn black.

Both levels pass the project's sign-off on their own. The lane: `signoff run signoff/vpu_lane.toml`
gave **SIGNOFF PASS vpu_lane** (27 checks, build/signoff/vpu_lane_r8, commit d1fdbab, lane v7 layout;
setup +20.9 ps, hold +5.7 ps, power 6.20 mW). The top: on top run 8 (build/barrow_vpu_7, made by
`make` alone from the committed files, stage by stage as the flow was committed; f17165d) `signoff run signoff/barrow_vpu.toml --record` gave
**SIGNOFF PASS barrow_vpu** (29 checks, build/signoff/barrow_vpu_8; setup +4.7 ps at SS, hold +8.9 ps,
no transition or load miss, no DRC marker in the deck's windows, LVS, equivalence, gate simulation,
mutants, power 57.4 mW, IR 0.32%). `signoff/pending` is empty.

The design is **not closed across the hierarchy**. On top run 8 (the release layout) flat timing of
both final netlists fails at func SS (-33.9 ps, the ctl_imm broadcast into lane 1, which the top's
sign-off reads through the lane view as met), and the lane budget table is over in 17 to 22 rows a
mode and corner. Top run 9 (build/barrow_vpu_9, d033f66) repairs the top against budget views of the
lane and gives the lane broadcasts buffer chains: its flat timing reaches -2.4 ps (st_ready into a
store slice, the same path and figure as its sign-off) with 5, 1, 9 and 1 budget rows over, but its own
sign-off fails on four small items (runs/top_trials_9.rst), and its lane came from a synthesis that did
not repeat. The closing run from a clean checkout (lane v8, SIGNOFF PASS vpu_lane; top run 10) is under
way. The release runs are in Release 1.0.

## Targets and results

Figures come from the runs named in the last column; `runs/README.md` lists every run.

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| 4,096-point FFT | 3,300 cycles at most | 2,129 cycles | signoff bench, +test=workload, top sign-off 8, f17165d |
| Throughput, store in every op | 1 op per cycle | 1.000 | signoff bench, +test=store_rate, top sign-off 8 |
| Lane size | about 28,000 cells | 28,780 synthesized, 29,886 final (taps and fill aside) | lane sign-off 8, d1fdbab; lane floorplan check |
| Top size | about 18,000 cells | 37,976 synthesized (store queue with two head registers, the plan's sizes) | top sign-off 8, f17165d |
| Cells placed, both levels | about 242,000 | 233,370 (sign-off's count over both levels) | top sign-off 8, f17165d |
| Lane utilization | 54% at placement | 54.4% placed, 56.1% routed | lane v7 (floorplan check on the final lane, d1fdbab) |
| Lane setup at SS, placed | within 51 ps of 1,017.25 ps | WNS +5.4 ps (ideal clock, 5% OCV, 30 ps uncertainty) | lane-place, 0d4b62c |
| Lane setup at SS, routed | 0 ps | +20.9 ps (extracted, propagated clock) | lane sign-off 8, d1fdbab (SIGNOFF PASS) |
| Lane hold at SS and FF | 0 ps | +5.7 ps (worst, FF) | lane sign-off 8, d1fdbab |
| Lane DRC, LVS, routing | clean | 0 violations, pass | lane sign-off 8, d1fdbab |
| Top setup at SS, placed | within 51 ps | WNS -2.8 ps (ideal clock) | top run 8 placement (identical to run 6), e3b7f85 |
| Top setup, routed | 0 ps | SS +4.7 ps, TT +115.3 ps, FF +176.2 ps; shift SS +25.2 ps | top sign-off 8, f17165d (PASS) |
| Top hold, routed | 0 ps | +8.9 ps (worst, SS), +9.9 ps at FF, +14.9 ps at TT | top sign-off 8, f17165d |
| Flat timing, both levels | 0 ps, lane budgets held | func SS -33.9 ps, func FF +176.2 ps, shift SS +25.2 ps; hold +6.0 ps; lane budget table over on timing in 17 to 22 rows, slew and load within | make flat-timing, build/flat8, f17165d |
| Flat timing, top run 9 (budget views) | 0 ps, lane budgets held | func SS -2.4 ps (st_ready, not a lane path), func FF +170.1 ps, shift SS +15.8 ps; hold +6.0 ps; budget rows over 5 / 1 / 9 / 1 (ctl_ and tw_ at row 0 up to 21.3 ps, one st_data load, tw_rdata in shift) | make flat-timing, build/flat9, d033f66 |
| Outline | 1.8:1, long west edge | 259.650 x 467.370 um, 1.8000 | check_floorplan_top on run 8, PASS |
| Channels between lanes | 12 um at most | 11.86 to 11.90 um, cell-free | check_floorplan_top on run 8 |
| SLVT | 25% of cells at most | 0% at both levels (no SLVT library is loaded) | floorplan checks on the final layouts |
| Static IR drop | 2.5% per rail (lane 1.0, top 1.5) | lane 0.25%, top 0.32% | lane sign-off 8; top sign-off 8 |
| Lane power, workload | estimate | 6.20 mW (abstract SRAM models) | lane sign-off 8 |
| Unit power, workload | estimate | 57.4 mW, of which the eight lanes 49.6 mW (abstract SRAM models) | top sign-off 8 |
| Top clock | balanced, port registers within 5% of the period of the mean, clock-pin slew 60 ps at TT | latency 604 ps at SS (431 TT, 332 FF), port skew 39.1 ps (SS), 41.3 ps (TT), clock-pin slew 45.1 ps at TT | top sign-off 8, clocks PASS |
| Top electrical | Liberty and SDC limits | no transition, load or fanout miss | top sign-off 8, electrical PASS |
| Top DRC, LVS, routing | clean | KLayout deck: 0 markers in the 245 windows it drew (of 1,222); LVS and routing pass | top sign-off 8 |
| Scan | every chain shifts and captures | SCAN PASS on the final netlists, 21 top chains, 30,852 scan flops | make scan-sim-final, run 8 and lane v7, f17165d |
| Load latency | 4 cycles at most | 3 cycles in every lane, lane 7 included (RTL) | make latency-sim, d1fdbab |
| Permute latency | 7 cycles at most | 7 cycles in every lane (RTL) | make latency-sim, d1fdbab |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst) with its review table
(doc/design_review.rst, including the reviews of the closure changes and of the two head registers),
the reference model, the RTL of both levels with the three changes after the freeze (twiddle read-back
over two cycles with its testbench assertion, store head registers, then two head registers and slice
capture enables), the testbench, the lane partition through sign-off (SIGNOFF PASS vpu_lane), and the
top through sign-off (SIGNOFF PASS barrow_vpu on top run 8): setup and hold in every mode and corner,
transition and load limits, clocks (balanced to the lanes' measured latency, port skew and clock-pin
slew within limits), DRC in the deck's windows, LVS, equivalence, gate simulation, mutants, power, IR
and levels. The scan simulation passes on the final netlists, and both floorplan checks on the final
layouts (f17165d); the four-state reset and latency benches pass on the RTL, which has not changed
since d1fdbab.

Done in this session, with the run that shows it (runs/top_trials_9.rst):

* The top's flow now repairs against budget views of the lane (flow/lane/budget_arcs.py): each arc of
  the measured view made as strict as the lane SDC's budget, counted through the lane's mean register
  latency, with the budget clock-to-output divided by the top's late derate. Synthesis, sign-off, flat
  timing and the hand-off keep the measured views. tests/budget/check.sh (in CI) checks the values and
  fails on an unparsed SDC line, a port without a budget, a flipped hold formula or a missing derate.
* The 130 nets into the lanes' ctl_, tw_ and rst_n pins get a BUFx16f chain down the spine, one buffer
  a row (flow/top/fishbone.tcl). Placement with the budget views went from -84.9 ps without the chains
  to -9.5 ps with them.
* Top run 9 (make top-gds, build/barrow_vpu_9): flow -30.6 ps against the budgets at the end, where run 8
  had used up to 272 ps past them. Sign-off FAIL with 26 passed (port skew 52.3 ps against 50.9, one
  lane output at 20.24 fF, st_ready -2.4 ps, run 8's V1.S.2 marker at the same place). Flat timing
  -2.4 ps, the same path as sign-off; ctl_ at row 0 from 872 to 620 ps, xbo_data within its budget, the
  early side at FF within.
* The skew stage keeps port registers inside the port-skew window, and the closing stage buffers lane
  outputs above 80% of their load limit and checks again after its sizing (0accb35), for the two
  sign-off misses of run 9 that came from the flow.
* Lane synthesis did not repeat: the feedthrough buffers came in a different order each run, so a
  clean checkout rebuilt a different lane, and this was why lane placements of one commit differed.
  Synthesis now names those buffers after their nets and sorts the design (5a370bf); six syntheses and
  two placements came out identical.
* Lane v8 from a clean checkout (empty build folder, 5a370bf): SIGNOFF PASS vpu_lane, 28 passed, setup
  +18.4 ps, hold +3.1 ps, record within 2%.
* An independent review of the budget views (doc/design_review.rst, Review of the budget views): two
  high, five medium and three low findings, each answered; the derate fix came from it.
* CI from a fresh clone with an empty HOME passed in 16 min 34 s at 57b5098 (a local run of .ci/run,
  beside a top run on 8 cores).

Open, each with its best figure and cause:

* Top sign-off on a reproducible layout. Run 8 (the release) passes, and its lane v7 can no longer be
  rebuilt (its synthesis did not repeat). Run 9 fails on four small items (above); two of them came
  from the flow and are fixed in it, st_ready into slice 15 misses by 2.4 ps, and the V1.S.2 marker
  beside the north region's ICGx8DC gate needs its last-fix line again if it recurs. Top run 10 on lane
  v8, from a clean checkout with these stages, ran to its first closing round, where the detailed
  router stopped with DRT-1231 (a pin without access point, a crossbar flop's scan input that the stage
  had not touched). The closing stage now falls back to routing every signal wire again from its guides,
  as the ECO stage does; that fallback has not run yet. Run 10's sign-off, flat timing and the hand-off
  from it are the closing run.
* Lane budgets in flat timing (build/flat9): the broadcast to the row-0 lanes is 19.5 ps (ctl_) and
  21.3 ps (tw_) over its 600 ps budget, because each chain hop takes 100 to 130 ps of wire at SS; the
  chains' layers are not chosen. In shift the tw_rdata rows are over (up to 798 against 600 ps)
  because the shift SDC lacks the two-cycle exception of the twiddle read that func has.
* The top's sign-off through the measured views reads lane-boundary paths more kindly than flat
  timing by up to about 49 ps (run 8's ctl_imm path): the lane's own clock is derated in flat timing and
  not inside the view, and the lane registers sit 12.6 ps earlier behind their pin in flat timing than
  the view says. The budget views leave the lanes' margin to cover it; no correlation report is written.
* The ECO stages time the functional mode only; the shift-mode miss of run 8 was found by sign-off and
  mended by the last-fix list. The DRC deck draws 245 of the die's 1,222 windows, so a marker outside
  them is not seen.
* Mutants: the five earlier survivors are proved by SBY (make mutant-proofs, with a bad-input run for
  each, passing on d1fdbab); the two lane survivors from the twiddle read change are proved only under
  an assumption on the crossing's reset timing, which is not itself proved.
* The clean-checkout repeat of `make signoff` has not finished: lane v8 is built and signed off from a
  clean checkout, the top (run 10) is not.
* The locked cells limits are twice the specification's estimates (vpu_lane 56,000 against about
  28,000, barrow_vpu 36,000 against 18,000), so the size check is looser than the specification.

## Release 1.0

Release 1.0 goes out from commit 1c9dddc with the layouts of lane v7 (d1fdbab) and top run 8
(f17165d). `signoff run --release` was run on both levels at 140e800, whose design, constraints and
sign-off files are those of 1c9dddc (1c9dddc changed only the README, the integration notes and a run
record):

| Level | Release run | Verdict | Figures against runs/signoff.csv |
|---|---|---|---|
| vpu_lane | build/signoff/vpu_lane_release2 | SIGNOFF PASS vpu_lane, 28 passed | record PASS (16 figures within 2%) |
| barrow_vpu | build/signoff/barrow_vpu_release2 | SIGNOFF PASS barrow_vpu, 30 passed | record PASS (18 figures within 2%) |

Flat timing of the release databases (build/flat8) fails: func SS -33.9 ps (ctl_imm into lane 1), and
the lane budget table is over on timing in 17 to 22 rows a mode and corner; func FF, shift SS and
shift FF setup and hold at every corner pass. `signoff/pending` is empty; the items that stay open are
listed above. The hand-off views in build/handoff come from the same databases (make handoff at
1c9dddc, 74 files with MANIFEST.csv). The clean-checkout repeat of `make signoff` that the release
calls for was not run: run 8 was made by `make top-gds` from the committed files in a kept build
folder, and its figures are those of the table above. The lane synthesis of that time did not repeat
(fixed in 5a370bf), so a checkout of 1c9dddc no longer rebuilds lane v7 or run 8 exactly; the release
databases are the ones named above, and the next release comes from the clean-checkout closing run.

## Using the repository

The project needs these tools on the machine: the `signoff` command (the project's sign-off), OpenROAD,
Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy, with the ASAP7
platform at `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command (about 20 minutes, its steps side by side): model self-test and case check, lint in Yosys and Verilator, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane flow through placement with its floorplan check and the gate on unconstrained endpoints, unmatched constraints, macros and supplies, the top placed on the placed lane's abstract with its floorplan check, and `signoff run --early` on both placed databases |
| `make` | Every result from the committed files: both levels through GDS and the lane's abstract and budget views, the top (repaired against the budget views) with two ECO rounds, the useful-skew stage, two closing rounds and the last-fix list (`TOP_ECO=5`) |
| `make handoff` | The hand-off views of both levels in build/handoff: GDS, LEF, Liberty at SS, TT and FF (one corner a session), netlist, SPEF and SDC |
| `make tests` | The project's own checks on the RTL and stand-in netlists: scan shift, four-state reset, latency, and the SBY proofs of the surviving mutants (`make mutant-proofs`, about 14 minutes) |
| `make flat-timing` | Flat timing of both final netlists with extracted parasitics, SS and FF, func and shift |
| `make flat-timing-control` | Flat timing at func FF with the input limits of the lane's view cut to 1 ps, which must fail every lane input row of the budget table on slew |
| `make signoff` | The whole sign-off of both levels, then the four-state and latency simulations, the scan simulation and flat timing on the final netlists, and the floorplan checks on the final layouts (hours) |
| `make cases` | Regenerates tests/cases from the reference model |

`build/` holds every result and is never committed. A stage is rerun when the content of its inputs
or settings changes (flow/stage.py).

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the testbench and the project's fakeram_256x64 model |
| model/ | the bit-exact reference model and FFT schedule (Python) |
| constraints/ | SDC of each level by mode |
| flow/ | every stage of both levels from synthesis to GDS, the abstracts, flat timing and the hand-off views |
| tests/ | scan shift simulation, four-state reset and latency benches, and the generated cases |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | plan, interface, integration notes, verification and design review |
| runs/ | run records and layout pictures |
