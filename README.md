# Barrow-VPU

Barrow-VPU is the complex FFT vector unit of the baseband DSP core. It executes one 512-bit vector
op per cycle of vclk (983.04 MHz) on 16 complex Q1.15 samples: eight radix-4 butterflies, 16 twiddle
multiplies or one 16-sample permute. It is built in ASAP7 as two levels, the lane partition
`vpu_lane` (register bank, butterfly, twiddle multipliers and two twiddle SRAMs), hardened once and
placed eight times, and the top level `barrow_vpu` with the permute crossbar, the op dispatcher, the
west-edge load and store registers and the AHB-Lite slave on hclk.

<img src="runs/top_final.png" width="150" alt="Routed top level"> <img src="runs/lane_place.png" width="270" alt="Placed lane">

Left, the routed top (run 6s, d1fdbab): eight lanes (grey), the west strip (red), the crossbar groups
beside each lane in the spine (blue and black), the dispatcher (green) and the AHB slave with its
crossing (purple) in the north region, clock buffers (orange), and the cell-free row channels (beige).
Right, one placed lane: register bank red, twiddle unit blue, butterfly green, SRAM read registers
purple, the two SRAMs grey. Only flops keep their unit's name after synthesis, so the other cells are drawn black.

The design is **not signed off**. The lane is: `signoff run signoff/vpu_lane.toml` gave
**SIGNOFF PASS vpu_lane** (27 checks, build/signoff/vpu_lane_r8, commit d1fdbab, lane v7 layout;
setup +20.9 ps, hold +5.7 ps, power 6.20 mW). The top is not: on its best routed database (run 6s,
build/barrow_vpu_6s, d1fdbab) `signoff run signoff/barrow_vpu.toml --record` gave **SIGNOFF FAIL
barrow_vpu** with 26 checks passed (clocks, levels, LVS, equivalence, gate simulation, mutants, power,
IR, routing and the rest), one DRC marker (V1.S.2, corner-to-corner V1 spacing) failed, and two
checks open on their pending rows: setup at SS -12.0 ps on 11 of 15,384 endpoints, and 10 slew and 4
to 6 load pins over their limits. Hold, setup at TT and FF, the shift mode and output setup pass.
Flat timing of both levels fails at func SS (-32.3 ps, the ctl_imm broadcast into lane 1) and its lane
budget table is over in 22 to 26 rows a mode and corner. The release run (`signoff run --release`)
passes the lane and fails the top; see Release 1.0. `signoff/pending` lists every open sign-off item with its
cause.

## Targets and results

Figures come from the runs named in the last column; `runs/README.md` lists every run.

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| 4,096-point FFT | 3,300 cycles at most | 2,129 cycles | signoff bench, +test=workload, top sign-off 6s, d1fdbab |
| Throughput, store in every op | 1 op per cycle | 1.000 | signoff bench, +test=store_rate, top sign-off 6s |
| Lane size | about 28,000 cells | 28,780 synthesized, 29,886 final (taps and fill aside) | lane sign-off 8, d1fdbab; lane floorplan check |
| Top size | about 18,000 cells | 37,976 synthesized (store queue with two head registers, the plan's sizes) | top sign-off 6s, d1fdbab |
| Cells placed, both levels | about 242,000 | 233,370 (sign-off's count over both levels) | top sign-off 6s, d1fdbab |
| Lane utilization | 54% at placement | 54.4% placed, 56.1% routed | lane v7 (floorplan check on the final lane, d1fdbab) |
| Lane setup at SS, placed | within 51 ps of 1,017.25 ps | WNS +5.4 ps (ideal clock, 5% OCV, 30 ps uncertainty) | lane-place, 0d4b62c |
| Lane setup at SS, routed | 0 ps | +20.9 ps (extracted, propagated clock) | lane sign-off 8, d1fdbab (SIGNOFF PASS) |
| Lane hold at SS and FF | 0 ps | +5.7 ps (worst, FF) | lane sign-off 8, d1fdbab |
| Lane DRC, LVS, routing | clean | 0 violations, pass | lane sign-off 8, d1fdbab |
| Top setup at SS, placed | within 51 ps | WNS -2.8 ps (ideal clock) | top run 6 placement, e3b7f85 |
| Top setup, routed | 0 ps | SS -12.0 ps (11 endpoints), TT +99.7 ps, FF +163.0 ps; shift SS +11.8 ps | top sign-off 6s, d1fdbab |
| Top hold, routed | 0 ps | +0.8 ps (worst, FF), +22.9 ps at SS | top sign-off 6s, d1fdbab |
| Flat timing, both levels | 0 ps, lane budgets held | func SS -32.3 ps, func FF +163.0 ps, shift SS +11.8 ps; hold +0.8 ps; lane budget table over in 22 to 26 rows | make flat-timing, build/flat6s, d1fdbab |
| Outline | 1.8:1, long west edge | 259.650 x 467.370 um, 1.8000 | check_floorplan_top on run 6s, PASS |
| Channels between lanes | 12 um at most | 11.86 to 11.90 um, cell-free | check_floorplan_top on run 6s |
| SLVT | 25% of cells at most | 0% at both levels (no SLVT library is loaded) | floorplan checks on the final layouts |
| Static IR drop | 2.5% per rail (lane 1.0, top 1.5) | lane 0.25%, top 0.32% | lane sign-off 8; top sign-off 6s |
| Lane power, workload | estimate | 6.20 mW (abstract SRAM models) | lane sign-off 8 |
| Unit power, workload | estimate | 57.4 mW, of which the eight lanes 49.6 mW (abstract SRAM models) | top sign-off 6s |
| Top clock | balanced, port registers within 5% of the period of the mean, clock-pin slew 60 ps at TT | latency 601 ps at SS (430 TT, 330 FF), port skew 39.0 ps, clock-pin slew 45.1 ps at TT | top sign-off 6s, clocks PASS |
| Top electrical | Liberty and SDC limits | 10 slew pins (worst 0.41 ns against 0.32) and 4 to 6 lane xbo_data loads (worst 25.6 fF against 20) over | top sign-off 6s, open |
| Top DRC, LVS, routing | clean | KLayout deck: 1 V1.S.2 marker in 245 windows; LVS and routing pass | top sign-off 6s |
| Scan | every chain shifts and captures | SCAN PASS on the final netlists, 21 top chains, 30,852 scan flops | make scan-sim-final, run 6s and lane v7, d1fdbab |
| Load latency | 4 cycles at most | 3 cycles in every lane, lane 7 included (RTL) | make latency-sim, d1fdbab |
| Permute latency | 7 cycles at most | 7 cycles in every lane (RTL) | make latency-sim, d1fdbab |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst) with its review table
(doc/design_review.rst, including the reviews of the closure changes and of the two head registers),
the reference model, the RTL of both levels with the three changes after the freeze (twiddle read-back
over two cycles with its testbench assertion, store head registers, then two head registers and slice
capture enables), the testbench, the lane partition through sign-off (SIGNOFF PASS vpu_lane), and on
the top: clocks (balanced to the lanes' measured latency, port skew and clock-pin slew within limits),
hold in every mode and corner, setup at TT and FF, the shift mode, output setup, LVS, equivalence, gate
simulation, mutants, power, IR and levels. The scan simulation, the four-state reset bench, the latency
bench and the floorplan checks pass on the final layouts (d1fdbab).

Done in this session, with the run that shows it (runs/top_trials_6.rst):

* Two head registers per store slice and a select flop, and a capture enable registered in each slice
  (e3b7f85): st_ready reaches 117 flops instead of 560, and no gate enable crosses the strip. Top
  placement went from -211.8 to -2.8 ps, global route from -134.1 to -41.9 ps. The changed plan was
  reviewed independently (doc/design_review.rst).
* The late clock step for st_ready is gone; port skew 39.0 ps and clock-pin slew 45.1 ps at TT now pass
  (an uncloned hclk gate had stayed 87 um from its registers).
* A buffer per store bit in the middle of its slice's loads, and a buffer beside every lane tw_rdata
  pin: slew misses 327 to 10, load misses 30 to 4 to 6.
* Two ECO rounds (sizing against each round's extraction) and a useful-skew stage that clocks 18
  capture registers one delay buffer later and routes only the 79 nets that change (flow/top/skew.tcl):
  final SS setup -32.4 to -3.8 ps in the flow's extraction, -12.0 ps in sign-off's.
* The lane budget table holds input slew to the lane view's 100 ps limit, with a control run that must
  fail (make flat-timing-control). The written pin order was regenerated from the final layout; CI's
  floorplan check had failed on it.
* CI from a fresh clone with an empty HOME: 16 min 46 s at e8d060a and 16 min 54 s at b95b23b (make ci, local runs of .ci/run).
* Hand-off views built by make handoff at f0f9a05 from run 6s, lane sign-off 8 and flat timing 6s:
  74 files in build/handoff with MANIFEST.csv (top GDS, netlist, LEF, SPEF and plain SDC; lane GDS,
  netlist, LEF, Liberty at SS, TT and FF, SPEF, SDC and port budgets; flat timing reports; the pin order
  and these notes). The top has no Liberty view (doc/integration.rst, Hand-off views).

Open, each with its best figure and cause:

* Setup at SS: -12.0 ps on 11 endpoints in sign-off (st_ready into slice 12's occupancy copy, and lane
  xbo_data over about 330 um of spine into the crossbar's first stage). Attempts: two head registers,
  two ECO sizing rounds, a third round with 40 ps of margin (-28.7 ps), useful skew (-3.8 ps in the
  flow's extraction). A store-port variant without the head reset and with the occupancy worked out
  ahead of st_ready placed and routed worse (run 7, not taken).
* Electrical: 10 slew pins over 0.32 ns (worst 0.41 ns) on strip-end buffers whose channel wire is the
  longest, and 4 to 6 lane xbo_data pins over 20 fF (worst 25.6 fF at FF), where repair's first buffer
  landed away from the pin; xbo_data needs pin buffers as tw_rdata got.
* DRC: one V1.S.2 marker (corner-to-corner V1 spacing) at (154.76, 383.03) in the KLayout deck, which
  the router's rules do not have; not attempted.
* Flat timing (build/flat6s): func SS -32.3 ps on the ctl_imm broadcast from the north region into
  lane 1, 20 ps worse than the top's sign-off reads the same lane boundary through the lane view, so the
  2% agreement is not met on that path. Region latency means at SS run from 596.4 ps (strip) to
  642.9 ps (lane 5). The lane budget table is over in 24, 22, 26 and 22 rows (func SS, func FF, shift
  SS, shift FF): ctl_ up to 883 ps against 600, tw_ up to 735 against 600, xbo_data up to 766 against
  700, tw_rdata in shift up to 836 against 600, input slew up to 127 ps against 100, and at FF the
  early (hold) side of ld_data and xbi_data at 3 to 13 ps against the 20 ps minimum. Meeting it needs
  a faster broadcast and crossbar stage at the top or budgets renegotiated with a new lane run.
* Lane placement does not repeat exactly between runs at 8 threads (four runs of one commit gave WNS
  from +1.6 to +9.2 ps); not traced.
* Mutants: the five earlier survivors are proved by SBY (make mutant-proofs, with a bad-input run for
  each, passing on d1fdbab); the two lane survivors from the twiddle read change are proved only under
  an assumption on the crossing's reset timing, which is not itself proved.
* Run 6 was finished by hand: a mistaken make of the default target in the same folder overwrote its
  early stages, so the second ECO round, the skew stage, the final stage and the GDS ran with the stage
  commands that make prints (runs/top_trials_6.rst). A clean `make` runs the same stages in order but
  has not been run from a clean checkout at the release commit.
* The locked cells limits are twice the specification's estimates (vpu_lane 56,000 against about
  28,000, barrow_vpu 36,000 against 18,000), so the size check is looser than the specification.

## Release 1.0

Not released. `signoff run --release` was run on both levels at f0f9a05, on the databases of d1fdbab
(lane v7, top run 6s):

| Level | Release run | Verdict | Figures against runs/signoff.csv |
|---|---|---|---|
| vpu_lane | build/signoff/vpu_lane_release | SIGNOFF PASS vpu_lane, 28 passed | record PASS (16 figures within 2%) |
| barrow_vpu | build/signoff/barrow_vpu_release | SIGNOFF FAIL barrow_vpu, 27 passed; failed drc, slack, electrical (the release bars allow no open item) | record PASS (18 figures within 2%) |

Flat timing of the release databases fails (func SS -32.3 ps, lane budget table over). The items still
open, with their best figures and causes, are those listed above and in `signoff/pending`. The hand-off
views in build/handoff come from the same databases (make handoff at f0f9a05). The clean-checkout
repeat of `make signoff` that the release calls for was not run.

## Using the repository

The project needs these tools on the machine: the `signoff` command (the project's sign-off), OpenROAD,
Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy, with the ASAP7
platform at `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command (about 20 minutes, its steps side by side): model self-test and case check, lint in Yosys and Verilator, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane flow through placement with its floorplan check and the gate on unconstrained endpoints, unmatched constraints, macros and supplies, the top placed on the placed lane's abstract with its floorplan check, and `signoff run --early` on both placed databases |
| `make` | Every result from the committed files: both levels through GDS and the lane's abstract, the top with two ECO rounds and the useful-skew stage (`TOP_ECO=3`) |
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
