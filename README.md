# Barrow-VPU

Barrow-VPU is the complex FFT vector unit of the baseband DSP core. It executes one 512-bit vector
op per cycle of vclk (983.04 MHz) on 16 complex Q1.15 samples: eight radix-4 butterflies, 16 twiddle
multiplies or one 16-sample permute. It is built in ASAP7 as two levels, the lane partition
`vpu_lane` (register bank, butterfly, twiddle multipliers and two twiddle SRAMs), hardened once and
placed eight times, and the top level `barrow_vpu` with the permute crossbar, the op dispatcher, the
west-edge load and store registers and the AHB-Lite slave on hclk.

<img src="runs/top_final.png" width="150" alt="Routed top level"> <img src="runs/lane_place.png" width="270" alt="Placed lane">

Left, the routed top (run 4): eight lanes (grey), the west strip (red), the crossbar groups beside each
lane in the spine (blue), the dispatcher (green) and the AHB slave with its crossing (purple) in the
north region, clock buffers (orange), and the cell-free row channels (beige). Right, one placed lane:
register bank red, twiddle unit blue, butterfly green, SRAM read registers purple, the two SRAMs grey.
Only flops keep their unit's name after synthesis, so the other cells are drawn black.

The design is **not signed off**. Both levels are routed, streamed and run through the whole
sign-off. The lane partition passes: `signoff run signoff/vpu_lane.toml` gave **SIGNOFF PASS
vpu_lane** at commit 487af3c (28 checks passed, six not applicable), and again at cc9a787 on the same
GDS with this session's testbench and top RTL, which its bench runs (its figures within 2% of the
recorded ones). The top level is routed with no
router violations on the clock tree and pin plan of this session (every register balanced to one
latency, vclk and the load and store handshakes in the middle of the west edge), but it misses setup
at SS by up to 88.4 ps, hold on the scan inputs, the clock-pin slew limit behind the upsized clock
gates, and the slew limit on the plain channel wires from the lanes to the west strip. Every miss of its sign-off run is listed in `signoff/pending` with
its figure. RTL freeze is declared (see below).

## Targets and results

Figures come from the runs named in the last column; `runs/README.md` lists every run.

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| 4,096-point FFT | 3,300 cycles at most | 2,129 cycles | signoff bench, +test=workload, 88937d6 and later |
| Throughput, store in every op | 1 op per cycle | 1.000 | signoff bench, +test=store_rate |
| Lane size | about 28,000 cells | 28,782 synthesized, 28,009 placed (no taps) | lane-synth, lane-place, 0d4b62c |
| Top size | about 18,000 cells | 31,064 synthesized (circular store queue, three-flop reset synchronizers) | top-synth, 12198b1 and ec1caf7 |
| Cells placed, both levels | about 242,000 | 227,710 logic cells (sign-off's count, taps and fill aside) | signoff barrow_vpu, run 4 |
| Lane utilization | 54% | 54.3% placed, 56.3% routed (hold buffers) | lane-place 0d4b62c, signoff full run 2 |
| Lane setup at SS, placed | within 51 ps of 1,017.25 ps | WNS +5.4 ps (ideal clock, 5% OCV, 30 ps uncertainty) | lane-place, 0d4b62c |
| Lane setup at SS, routed | 0 ps | +18.6 ps (extracted, propagated clock) | signoff vpu_lane, full run 2, e28fe99; the same in the PASS run at 487af3c |
| Lane hold at SS and FF | 0 ps | +30.3 ps (SS), +6.0 ps (FF) | signoff vpu_lane, full run 2 |
| Lane DRC, LVS, routing | clean | 0 violations, pass | signoff vpu_lane, full run 2 |
| Lane clock-pin slew at TT | 60 ps | 34.8 ps | signoff vpu_lane, full run 2 |
| Top setup at SS, placed | within 51 ps | WNS -17.9 ps (ideal clock; -208.9 without the buffer chains) | top-place 4, 796ea3a |
| Top setup and hold, routed | 0 ps | SS setup -88.4 ps, SS hold -76.4 ps, FF hold -52.4 ps (flow's extraction, func) | top-final 4 (flow of cc9a787, SDC of ad503e6) |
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

Closed: the specification (doc/plan.rst, doc/interface.rst) and its review table
(doc/design_review.rst, with the reviews of this session's clock and store-queue changes), the
reference model with its static FFT schedule, the RTL of both levels, the self-checking testbench (ten
runs, all passing on the frozen RTL), and the lane partition through routing, GDS, its abstract and a
whole sign-off run (SIGNOFF PASS vpu_lane).

RTL freeze is declared at commit ec1caf7. The die outline of the final floorplan is 259.650 x
467.370 um (121,352.6 um², height to width 1.8000) for the top and 99.144 x 99.360 um for the lane
(doc/plan.rst, section RTL freeze). An RTL change now needs a reason from a report, a review or a
failing test.

Run on the routed top (build/barrow_vpu_v4, see runs/top_signoff.rst), all from this session:

* `signoff run signoff/barrow_vpu.toml -D top_dir=build/barrow_vpu_v4 --record` in full, both
  modes, power and IR on the workload: SIGNOFF FAIL, 25 checks passed (DRC, LVS, routing, equiv,
  rtl, gatesim, crossings, power, IR and the rest), failed slack, clocks, electrical and levels. Each
  failed item is listed in `signoff/pending` with its figure, so the next run should print OPEN. The
  levels item failed only because the lane's rerun ended while the run was going; `--only levels`
  then passed.
* Flat timing across both levels with extracted parasitics, SS and FF, func and shift
  (`make flat-timing`): it fails, worst setup -258.9 ps and worst hold -74.3 ps at SS (build/flat).
* The scan shift simulation through all 21 chains of the final netlists, with a capture across the
  mode change: SCAN PASS, 30,260 scan flops, the top's vclk chains 1,447 to 1,448 long and the hclk
  chain 133.
* The floorplan checks of both levels on the final layouts (outline, channels, utilization, pins,
  routing layers, SLVT share): both pass, SLVT 0% at both levels.
* The hand-off views of both levels from this run (`make handoff HANDOFF_STAGES=
  TOP_DIR=build/barrow_vpu_v4`): GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner
  (sign-off's) and the SDC of both modes.
* CI (`.ci/run`, with an empty HOME, from a fresh clone of ad503e6): passed in 42 minutes on a loaded
  machine. CI now runs coverage at both levels.

Also run and passing: the four-state reset simulation and the latency measurement (load 3 cycles,
permute 7) on the frozen RTL; mutants at both levels (top 29 of 30 and 18 of 20 in control logic,
lane 28 of 30 and 20 of 20); coverage at the top 100% of lines and 98.6% of branches.

Open, with the figures of that run:

* Top setup at SS, -88.4 ps over 189 endpoints, worst on the lanes' xbo_data into the crossbar. At
  global route the worst were st_ready into the read pointers of the southern slices (-50.5 ps).
* Top hold on scan_in[16], -74.3 ps at SS: the scan inputs' hold was hidden from repair by a false
  path until after global route, and the ECO stage that would repair it stopped with DRT-1231
  (a pin without access point) on the routed database. `make` therefore runs the final stage on the
  routed database unless TOP_ECO=1.
* Top slew and capacitance on the plain channel wires between the lanes and the west strip (2,582
  pins over 0.32 ns at SS, worst 1.03 ns). The plan keeps these wires unbuffered across a cell-free
  channel; up to about 250 um from an east lane that does not meet the limit.
* Flat timing: the lanes' registers are clocked about 215 ps after the north region's, because the
  lane abstract gives a fixed insertion delay whatever the slew at its clock pin.
* Top clock-pin slew at TT, 116.2 ps against 60 ps on 4,072 of 5,936 pins: the upsized clock gates
  drive up to 40 registers each with no buffer below them.
* The lane's abstract is optimistic on slow input slews: on the previous top, a control input at
  1.87 ns of slew read +88.8 ps through the abstract and -93.9 ps in flat timing. Flat timing is the
  reference for paths between the levels.
* The hand-off SDC files source sign-off's port-budget helper (/opt/signoff/sdc.tcl), so they cannot
  be read on a machine without the sign-off tool.
* Lane utilization 56.3% routed against the plan's 54%.
* Three top-level and two lane-level mutants survive; each changes no output that the specification
  defines, by the arguments in doc/verification.rst, which no formal tool has checked.
* The SDC sets no slew limit on clock paths, so no script of our own reads clock-tree slews; sign-off's
  clocks and electrical checks read them against Liberty's limits and the kit's 60 ps at TT, which is
  how the gate slews above were found.

## Using the repository

The project needs these tools on the machine: the `signoff` command (the project's sign-off), OpenROAD,
Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy, with the ASAP7
platform at `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command (about 20 minutes, its steps side by side): model self-test and case check, lint in Yosys and Verilator, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane flow through placement with its floorplan check and the gate on unconstrained endpoints, unmatched constraints, macros and supplies, the top placed on the placed lane's abstract with its floorplan check, and `signoff run --early` on both placed databases |
| `make` | Every result from the committed files: both levels through GDS and the lane's abstract. The top's ECO stage runs with `TOP_ECO=1` |
| `make handoff` | The hand-off views of both levels in build/handoff: GDS, LEF, Liberty at SS, TT and FF (one corner a session), netlist, SPEF and SDC |
| `make tests` | The project's own checks on the RTL and stand-in netlists: scan shift, four-state reset, latency |
| `make flat-timing` | Flat timing of both final netlists with extracted parasitics, SS and FF, func and shift |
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
