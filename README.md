# Barrow-VPU

Barrow-VPU is the complex FFT vector unit of the baseband DSP core. It executes one 512-bit vector
op per cycle of vclk (983.04 MHz) on 16 complex Q1.15 samples: eight radix-4 butterflies, 16 twiddle
multiplies or one 16-sample permute. It is built in ASAP7 as two levels, the lane partition
`vpu_lane` (register bank, butterfly, twiddle multipliers and two twiddle SRAMs), hardened once and
placed eight times, and the top level `barrow_vpu` with the permute crossbar, the op dispatcher, the
west-edge load and store registers and the AHB-Lite slave on hclk.

<img src="runs/top_final.png" width="150" alt="Routed top level"> <img src="runs/lane_place.png" width="270" alt="Placed lane">

Left, the routed top (run 5, ebf5a8c): eight lanes (grey), the west strip (red), the crossbar groups
beside each lane in the spine (blue and black), the dispatcher (green) and the AHB slave with its
crossing (purple) in the north region, clock buffers (orange), and the cell-free row channels (beige).
Right, one placed lane: register bank red, twiddle unit blue, butterfly green, SRAM read registers
purple, the two SRAMs grey. Only flops keep their unit's name after synthesis, so the other cells are drawn black.

The design is **not signed off**: the lane is, the top is not. The lane is closed on its new budgets (lane v7, commit 66803ac, SS setup +20.9 ps and FF hold
+5.7 ps in the flow's extraction, 54.4% placed and 56.1% routed) and signed off:
`signoff run signoff/vpu_lane.toml` gave **SIGNOFF PASS vpu_lane** at ebf5a8c (28 checks, setup
+20.9 ps, hold +5.7 ps, power 6.20 mW; not recorded with --record). The top was changed in place
(clock target from the lane's measured latency, a buffer at each lane clock pin, 20-register gate slices, channel repeaters, a wider strip,
head registers for st_data, the twiddle read-back over two cycles, an ECO stage that routes from the
kept guides). Its run on the corrected lane view (run 5) first tried the crossbar in the middle of the
spine, which does not route; with the groups beside their rows again it reached global route with no
overflow, and at SS setup -134.1 ps (st_ready into the strip's head flops, and the dispatcher's store
capture enable into the entry gates at the south end of the strip, -132.4 ps), hold -1.4 ps, with 285
slew violations left on long strip nets (flow's estimate at global route, ebf5a8c). It was then routed
with no violations and through the ECO: final SS setup -199.2 ps (st_ready -216.0 ps, and an
unbuffered ctl_vd1 broadcast into the lanes -198.7 ps), FF setup -8.3 ps, hold met at SS (+9.5 ps) and
FF (+8.3 ps), in the flow's extraction (runs/top_trials_5.rst). The figures of
the previous routed top (run 4) stay in the table below where no newer run has replaced them, marked
run 4; `signoff/pending` lists what is open.

## Targets and results

Figures come from the runs named in the last column; `runs/README.md` lists every run.

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| 4,096-point FFT | 3,300 cycles at most | 2,129 cycles | signoff bench, +test=workload, 88937d6 and later |
| Throughput, store in every op | 1 op per cycle | 1.000 | signoff bench, +test=store_rate |
| Lane size | about 28,000 cells | 28,782 synthesized, 28,009 placed (no taps) | lane-synth, lane-place, 0d4b62c |
| Top size | about 18,000 cells | 31,064 synthesized (circular store queue, three-flop reset synchronizers) | top-synth, 12198b1 and ec1caf7 |
| Cells placed, both levels | about 242,000 | 227,710 logic cells (sign-off's count, taps and fill aside) | signoff barrow_vpu, run 4 |
| Lane utilization | 54% at placement | 54.4% placed, 56.1% routed | lane v7, 66803ac (floorplan check) |
| Lane setup at SS, placed | within 51 ps of 1,017.25 ps | WNS +5.4 ps (ideal clock, 5% OCV, 30 ps uncertainty) | lane-place, 0d4b62c |
| Lane setup at SS, routed | 0 ps | +20.9 ps (extracted, propagated clock) | lane sign-off 6, ebf5a8c (SIGNOFF PASS) |
| Lane hold at SS and FF | 0 ps | +5.7 ps (worst, FF) | lane sign-off 6, ebf5a8c |
| Lane DRC, LVS, routing | clean | 0 violations, pass | lane sign-off 6, ebf5a8c |
| Lane clock-pin slew at TT | 60 ps | 34.8 ps | signoff vpu_lane, full run 2 |
| Top setup at SS, placed | within 51 ps | WNS -17.9 ps (ideal clock; -208.9 without the buffer chains) | top-place 4, 796ea3a |
| Top setup and hold, routed | 0 ps | SS setup -199.2 ps, FF setup -8.3 ps, hold +9.5 ps (SS) and +8.3 ps (FF) (flow's extraction, func) | top run 5 final, ebf5a8c |
| Outline | 1.8:1, long west edge | 259.650 x 467.370 um, 1.8000 | top-floorplan, check_floorplan_top PASS |
| Channels between lanes | 12 um at most | 11.88 um, cell-free | top-floorplan |
| SLVT | 25% of cells at most | 0% at both levels (no SLVT library is loaded) | lane-synth, top-synth |
| Static IR drop | 2.5% per rail (lane 1.0, top 1.5) | lane 0.25%, top 0.31% | signoff vpu_lane, full run 2; signoff barrow_vpu, run 4 |
| Lane power, workload | estimate | 6.22 mW, SRAMs 3.28 mW of it (abstract-model estimate) | signoff vpu_lane, full run 2 |
| Unit power, workload | estimate | 52.95 mW, of which the eight lanes 49.72 mW (their own runs' figures, abstract SRAM models) | signoff barrow_vpu, run 4 |
| Top clock | balanced, port registers within 5% of the period of the mean | latency 561 ps at SS (400 TT, 308 FF), port skew 42.9 ps, clock-pin slew 116 ps at TT (limit 60) | signoff barrow_vpu, run 4 |
| Top DRC, LVS, routing | clean | KLayout deck 0 violations, LVS and routing pass | signoff barrow_vpu, run 4 |
| Load latency | 4 cycles at most | 3 cycles in every lane, lane 7 included (RTL) | make latency-sim, 5887f4b |
| Permute latency | 7 cycles at most | 7 cycles in every lane (RTL) | make latency-sim, 5887f4b |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst) with its review table
(doc/design_review.rst, including the review of this session's closure changes), the reference model,
the RTL of both levels with the two changes after the freeze (twiddle read-back over two cycles with
its testbench assertion, store head registers), the testbench, and the lane partition through
routing, GDS and its abstract.

Done in this session, with the run that shows it:

* The lane's Liberty view was written with every net unannotated, so it left about 170 ps of clock
  and wire out of every clock-to-output arc; that was the cause of the 215 ps that flat timing found
  between the lane and the top. The view now reads its SPEF back, its arcs agree within 0.1 ps with
  arcs measured from the clock port, and it carries the lane's register latency at the 30 ps clock
  transition of the budget (SS mean 282.9 ps on lane v7) and the pin limits of the budget
  (runs/top_trials_5.rst).
* Lane budgets: 600 ps for xbi_data, ld_data and st_data, 20 ps minimum input delay, 20 fF loads with
  BUFx4 output buffers, 100 ps input transition and 30 ps at vclk carried by the view
  (doc/plan.rst, Lane port budgets; signoff/vpu_lane.toml).
* Lane utilization: the 54% target is measured at placement, and the floorplan check measures both
  stages (lane v7: 54.4% placed, 56.1% routed, 2 points of growth allowed).
* Top clock: a buffer at each lane clock pin, the common target from the lane's measured latency
  (640.6 ps at SS in run 5), gates cloned to 20 registers within 30 um as ICGx8DC, st_ready's
  captures clocked one step late within the port skew.
* Top channel wires: a repeater in the spine for every east-lane load and store bit and the west
  lanes' store bits near the spine, kept from repair until it has run; the strip widened to 13.5 um.
* The ECO stage routes from the kept guides after destroying every signal wire, and make runs it by
  default. On run 4's routed top it took setup from -224.7 to -38.7 ps and hold from -76.4 to
  +13.2 ps (SS) with zero router violations.
* The scan inputs' hold is repaired in the flow (the SDC keeps their hold check).
* Hand-off: the lane budget table and the region clock latencies in flat timing, the written pin order
  (doc/pin_order.rst, generated and compared with the layout), plain SDC with the sign-off helper
  resolved and read back in OpenSTA, a manifest, and rewritten integration notes (doc/integration.rst).
* CI runs its steps side by side: 16.7 minutes from a fresh clone of 992f709 with an empty HOME on a
  loaded machine.

Open:

* Run 5 (ebf5a8c) was run through part of sign-off at the end of the session:
  `signoff run signoff/barrow_vpu.toml --only lock,parasitics,corners,slack,clocks,electrical,routing,size`
  (build/signoff/barrow_vpu_5): lock, size, parasitics, corners and routing pass; slack fails (setup
  -196.5 ps at SS, -81.5 ps at TT, -10.1 ps at FF, shift -108.0 ps at SS; output setup -11.6 ps on
  one store output; hold met in every mode and corner, worst +8.3 ps at FF); clocks fail (clock-pin
  slew 100.8 ps at TT on 15 of 5,937 pins, down from 4,072 pins in run 4; port skew 54.0 ps against
  50.9 ps on 48 head flops, which the late step for st_ready pushed over); electrical is open with
  327 slew and 30 load pins over. Each miss is in `signoff/pending` with its cause. Not run on run 5:
  DRC, LVS, power, IR, the function checks on its netlist and the hand-off views. The scan
  simulation on run 5's final netlists (make scan-sim-final) was started and stopped by a 20-minute
  time-out while building, after listing all 21 chains (top vclk chains 1,448 flops, hclk chain 133);
  it gave no result, which counts as not passed.
* Flat timing of run 5 with the signed-off lane (make flat-timing, build/flat5): func SS setup
  -196.5 ps, the same path and figure as the top's sign-off; func FF -10.1 ps; shift SS -108.0 ps;
  hold met (+6.0 ps worst). Register latency at SS: mean 613.1 ps, region means 599.8 ps (crossbar)
  to 625.0 ps (lane 7), so the 215 ps between lanes and top of run 4 is gone. The lane budget table
  first held each lane input's slew to the slew of the lane SDC's BUFx2 driving cell (about 12 ps),
  which put every input row over. It now holds it to the 100 ps max_transition of the lane's view.
  On the same netlists and SPEF (build/flat_fix) the corrected table fails 34 of 72 rows at func SS
  (29 at func FF, 32 and 29 of 64 in shift): ctl_ inputs arrive up to 899 ps against 600 ps, xbo_data
  up to 833 ps against 700 ps, tw_ inputs 736 ps against 600 ps, and seven input rows at func SS are
  over the slew limit, worst ld_data at 123.2 ps into lane 2. At FF no input is over it (worst 95.3 ps).
* st_ready setup: -134.1 ps at SS at run 5's global route (-73 to -220 ps after the tree in the runs
  of this session, depending on placement), into the head, pointer and occupancy flops at the far end
  of the strip. The broadcast crosses up to 230 um of strip and 560 loads after a
  510 ps input delay. Attempts so far: buffer chains along the strip (run 4), rib buffers under them
  and the head registers' select coded for a plain flop (this session), and a late clock step within
  the port skew (this session). The design review suggests two head registers a slice with a select
  flop, so that st_ready reaches 16 flops; not built.
* The dispatcher's store capture enable reaches the entry clock gates at the south end of the strip,
  about 460 um away, in one cycle and against the gate's lead: -132.4 ps at run 5's global route.
* Crossbar first stage: with the groups beside their rows each source bit still runs past every row.
  The central band that would halve it does not route in this spine (runs/top_trials_5.rst).
* Lane placement does not repeat exactly between runs at 8 threads (four runs of one commit gave WNS
  from +1.6 to +9.2 ps); not traced.
* Mutants: the five earlier survivors are proved by SBY (make mutant-proofs, with a bad-input run
  for each); the two that the twiddle read change added (lane host_read2 set by reset, inverted) are
  proved only under an assumption on the crossing's reset timing, which is not itself proved.
* A bench case that holds st_ready low through six queued stores is not written (review finding).

## Using the repository

The project needs these tools on the machine: the `signoff` command (the project's sign-off), OpenROAD,
Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy, with the ASAP7
platform at `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command (about 20 minutes, its steps side by side): model self-test and case check, lint in Yosys and Verilator, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane flow through placement with its floorplan check and the gate on unconstrained endpoints, unmatched constraints, macros and supplies, the top placed on the placed lane's abstract with its floorplan check, and `signoff run --early` on both placed databases |
| `make` | Every result from the committed files: both levels through GDS and the lane's abstract. The top's ECO stage runs with `TOP_ECO=1` |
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
