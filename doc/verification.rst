Barrow-VPU verification
=======================

The unit is verified at its ports against Barrow-VPU interface. A bit-exact reference model in Python
(``model/``) computes every op and the static FFT schedule, and writes the inputs and expected results
of the file-driven runs into ``tests/cases/``. The self-checking testbench (``tb/``) instantiates
``barrow_vpu`` as ``dut``, plays ops through the op port, models the core's load-store unit and the AHB
host, and checks every store vector in order, the final memory, STATUS and the port protocols. It was
written from the specification by an engineer who did not write the RTL. The lane partition is tested
where it stands, in all eight copies, by the same bench.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it checks
   * - ``+test=workload``
     - The 4,096-point FFT (case fft) with load delay 2 and st_ready high, bit-exact against the model,
       and prints ``FIGURE fft_cycles`` from the first op transfer to the last store transfer. Its
       activity gives the power figures.
   * - ``+test=random +seed=1``
     - Random streams of every op class (case random1), with random load delays of 1 to 8 cycles,
       random gaps and random st_ready.
   * - ``+test=random +seed=2``
     - The same on case random2, with illegal opcodes and long st_ready-low stretches.
   * - ``+test=store_rate``
     - A store in every op at full rate (one op per cycle is required), then st_ready low for 200
       cycles while ops keep coming.
   * - ``+test=vreset``
     - A vclk reset alone in mid-traffic at its minimum length, with the load-store model cancelling
       the loads and stores of every op transferred before ops_ready fell, loads arriving from edge f+3
       to edge r+2, and a STATUS read at the first hclk edge at which it must get ERROR. A new program
       is offered in the first cycle that ops_ready is high. A second reset with a NOP offered in every
       cycle checks that the last op transfers at edge f+2 and the next at edge r+7.
   * - ``+test=hreset``
     - Three hclk resets alone at their minimum length during AHB traffic. They cut the data phase of a
       crossing write and of a crossing read, and meet a read of ID placed at edge h+3. After the
       release, accesses placed at edges k and k+2 must get ERROR and one at edge k+3 is served.
   * - ``+test=resets``
     - Both resets at their minimum lengths, alone and together, after random traffic, and a reset
       pulse placed in each cycle of a transfer through the crossing. Each access either completes
       correctly or ends in ERROR. hrst_n pulses whose edge h comes zero to two edges before the
       address phase of a crossing access must end it in ERROR, because its request is dropped at h+3
       while the vclk side may still be busy with it.
   * - ``+test=twswap``
     - Back-to-back TW streams on two tables, one bank loaded while the other serves, swapped by TWSWAP.
   * - ``+test=ahb``
     - The register map, read-back of the pattern table and both twiddle banks in every lane, the
       broadcast window, every ERROR case, IDLE and BUSY beats, and ahb_hready held low by another
       slave.
   * - ``+test=corner``
     - Write conflicts at one edge, reads four and five slots after a producer, TWSWAP without an arm,
       a PERM right after a pattern write, illegal opcodes and a load with an empty destination queue.

Every run has a watchdog. In every run the bench also checks that ops_ready, st_valid, ahb_hreadyout
and ahb_hresp are never unknown after reset, that st_data holds while st_valid is high and st_ready
low, and that ahb_hrdata holds outside the data phase of a read. At every vclk reset it checks that
ops_ready is low after each edge from f+2 to r+5 and high after r+6, and that st_valid is low from
f+3 to r+9. After a vclk reset the first crossing access is placed at the first hclk edge at least
four hclk cycles after r, and after an hclk reset from edge k+3.

Assertions
----------

The dispatcher takes a lane's tw_rdata into host_resp_rdata_q two edges after the lane loads it, and
the SDC of both modes times those paths over two cycles. That is only safe while nothing on them moves at the edge in
between. An assertion in ``vpu_dispatch`` checks this at every edge at which host_resp_rdata_q takes a
twiddle word. Neither the tw_rdata of any lane nor host_offset_q (which selects the lane and the half)
may have changed at the edge before. It sits in the RTL rather than in the testbench, because the bench must not
reach inside the design. It is checked in every RTL run of the bench, at the top and in the lane's
runs, and a failure fails the run. Synthesis ignores it, and the mutant runs of sign-off read the RTL
without assertions, so it does not help to catch mutants.

With TW_READ_LATENCY set back to 5 in a copy of the RTL (the one-cycle timing that the SDC no longer
checks), +test=ahb stopped at a twiddle read at 8,059 ns::

    %Error: vpu_dispatch.sv:586: Assertion failed in barrow_vpu_tb.dut.u_dispatch: tw_rdata or
    host_offset_q changed one edge before host_resp_rdata_q took the twiddle word

The +test=twswap run stopped with the same message at 6,448 ns. With the value of 6 all ten runs
pass.

Reset synchronizer
------------------

The reset synchronizer has three flops. The first two form the synchronizer, so that its first flop
feeds only the second, as the clock-domain crossing check of sign-off requires. The dispatcher's ready
flop clears from the second flop, one edge before the logic behind the third. Every reset edge of the
interface is therefore one edge later than with the two-flop synchronizer of commit fd40a4d, and the
bench checks the new edges as described above. With that commit's synchronizer put back under the
new bench, all ten runs fail at the power-up reset with "ops_ready 1 after edge f+46 (r+5) of a vclk
reset, expected low from f+2 to r+5". +test=vreset also reports a load dropped at edge r+2 and the
NOP transfers of edges f+2 (missing) and r+6 (extra).

With the three flops the ten runs pass and cover 539 of 539 lines and 208 of 211 branches. The
branches left are the load-count update above and the scan_mode arms of both synchronizer outputs. The
top-level mutant draw caught 29 of 30 and 18 of 20 in control logic on that RTL.

Coverage and mutants
--------------------

Coverage and mutants are signoff's checks. On the RTL of commit 7be4c36 the ten runs reached the 90% bars on
lines and branches. The two points left uncovered are a branch of the load-count update and the
scan_mode arm of the reset synchronizer's bypass, which only the shift mode uses.

On the RTL with the store head register and the two-cycle twiddle read-back, the ten runs cover 548
of 548 lines and 214 of 217 branches. The top-level draw catches 28 of 30, and 17 of 20 in control
logic. The lane-level draw catches 28 of 30, with one more proved equivalent by sign-off, and 20 of
20. Five mutants of the top-level draw and two of the lane-level draw survive. The last two rows of
the table below appeared with the two-cycle read-back, which takes tw_rdata one edge later than
before. No test can catch any of them, because each changes no output that the specification
defines. We settled each one with a proof in SBY (``make mutant-proofs``, sources in
``tests/formal/``), and the draw itself is left as sign-off makes it. Every proof finished. The
last two rest on an assumption about the order of the vclk reset and the host requests, which a
proof of its own with both clocks settles (see Reset order at the crossing below). Each has a
control run on a bad input, where the mutant or its cause would show, which must fail and does, and
each top-level proof has a cover run, which shows that the condition of its property still arises
under its assumptions.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Survivor
     - How it is settled
     - Control run
   * - lane store-valid pin flop stuck at 1 (u_lane4.pipe1_st_valid)
     - The mutant reloads the lane's st_data in every cycle. The west port takes st_data only at an
       edge with st_capture high, and the proof shows that every lane's pipe1_st_valid was then high
       one cycle earlier, so the design has just loaded st_data from the same register. Proved by
       k-induction (depth 16, yices) on barrow_vpu, with vrst_n low for at least 32 cycles at
       power-up and at every later reset. It also holds with a minimum of 3 cycles. Since the store
       head register, the mutant also moves st_data while st_valid is low, where st_data is
       undefined.
     - The same proof with a minimum reset of 2 cycles: fails at step 9 (with 1 cycle, at step 8).
   * - dispatch field enable stuck at 1 (u_dispatch.ctl_vd0_q)
     - The proof models the mutant's ctl_vd0 register beside the design's. The lanes use vd0 only as
       the address of register write port A, five edges later. At every such write in every lane,
       pipe5_vd0 equals the mutant's register of five edges before. Proved by k-induction (depth 16,
       yices) on barrow_vpu, for any inputs and resets.
     - A dispatch register that repeats its last op while no op is offered: fails at step 6.
   * - hclk response register loaded every cycle (u_cdc.taken_rdata)
     - The mutant's register equals the design's after every take. The proof shows that the AHB
       slave loads ahb_hrdata from the crossing either at the hclk edge after a take, or for an
       access that it answers with ERROR. Proved by k-induction (depth 16, yices) on barrow_vpu with
       the vclk side cut off at the crossing (ack, the reset state and the response bundle are free),
       so it holds for any vclk behaviour. The mutant only changes the read data of an access
       aborted by a vclk reset, which the specification leaves undefined, and ahb_hrdata then holds
       that value until the next read.
     - A crossing that answers an aborted access with OKAY: fails at step 1.
   * - lane load-valid flop without reset (load_valid)
     - The mutant differs only when a lane samples ctl_ld_valid high at an edge at which its own
       reset is applied. The proof shows that this never happens from the fourth edge on, from any
       start state, for any inputs and resets of any length. Proved by k-induction (depth 16, yices)
       on barrow_vpu.
     - A load count that survives the vclk reset: fails at step 3.
   * - operand bit inverted on the hold path (operand0[35])
     - The proof replaces the held value of operand0 bit 35 with an unknown in every cycle and shows,
       with the x-propagation of yosys, that no lane output, register bank word and SRAM access is
       ever unknown, from any known start state and for any known inputs and SRAM data. Neither
       the held value nor its inverse can then reach a port, so the mutant is equivalent to the
       lane. Proved by k-induction (depth 6, yices) on vpu_lane.
     - The same bit unknown when the register loads: fails at step 5.
   * - lane host read flop set by the reset (u_lane3.host_read2)
     - The mutant makes the lane load tw_rdata once as it leaves reset. The proof models the
       mutant's host_read2, host_read3 and tw_rdata beside the lane's, and shows that at every edge
       at which the dispatcher takes a twiddle word from lane 3 the two agree. Proved by k-induction
       (depth 16, yices) on barrow_vpu with vclk resets of 32 cycles and the hclk side cut off at the
       crossing. It assumes that from the fourth vclk edge on the crossing hands the dispatcher no
       request while the lanes are in reset. The reset order proof below shows this of the RTL
       with both clocks free, for the same vclk resets, an hclk reset of 8 cycles at power-up and
       an hclk edge in every 8 vclk cycles.
     - The one-cycle read-back (TW_READ_LATENCY of 5): fails at step 44.
   * - lane host read flop inverted (u_lane6.host_read2)
     - The mutant loads tw_rdata in every cycle except at edge a+4, so the word of a read arrives at
       a+5. The dispatcher takes it at a+6 since the two-cycle read-back, when both versions agree.
       Settled by the same proof as the row above, with the same assumption and the same proof of it.
     - As the row above. This is the mutant that the one-cycle read-back shows.

All proofs hold scan_en and scan_mode at 0 and give the twiddle SRAMs a model that returns free
read data. The top-level proofs keep only the cone of their properties and check that it is clocked
by one clock, so that a step of the prover is one cycle of that clock. The RTL's own assertion in
``vpu_dispatch`` is left out of them. The host read proof also proves that the dispatcher has at
most one twiddle read in flight, which its induction needs.

Two things are worth knowing before changing these proofs. The lane proof must not run setundef
before xprop, because setundef replaces the unknown with a free value, and the proof then passes
without checking anything. Its control run caught this once. A first version compared the lane with
a copy of the mutant, which z3 and yices could not take past step 8 of the base case in 10 minutes,
because the two copies hold different bubbles in the twiddle multipliers.

ECO 1 draws
~~~~~~~~~~~

ECO 1 adds ILLEGAL_INFO to the dispatcher and offset 0x000C to the AHB decoder. Its default draw
catches 29 of 30, and 17 of 20 in control logic. The four survivors are those of Release 1.2's last
draw, with the same numbers, lines and expressions, because the patch leaves the lane and the
crossing as they are and changes the dispatcher only after the dispatch register.
``make eco-mutant-proofs`` copies the proof files unchanged into a tree under
``build/eco1_checks/formal`` whose RTL is the patched copy, and runs there the proofs of these
survivors and the reset order proof, each with its control and cover run. Every proof passed, every
control failed and every cover was reached (table below).

Draws with seeds 2 and 3 left four more survivors, all in logic that the ECO does not change. The
swap holdback inverted in host_go lets lane accesses go during the three cycles of hold after a
TWSWAP and holds the other accesses back instead, which only changes the wait states. The same
target proves on the mutant that a host access reaches a twiddle bank only when no TW op for that
bank lies between its transfer and its SRAM read, with ops_ready and the dispatcher's host requests
free. The hold is not what keeps this rule. A lane access that arrives before the TWSWAP at edge e
gets ERROR, so one goes at edge e+1 at the earliest and reaches the SRAM at e+3, two edges after the
last TW op that reads the old serving bank. Its control lets lane accesses through an error, and an
access then reaches the new serving bank one edge before a TW op reads it.

The butterfly's saturation compare with bit 3 of its input inverted (seed 3, number 23) is
equivalent, because rounded > 32767 holds exactly when rounded >= 32768, which depends only on bits
15 and up. ``tests/formal/butterfly_saturation.sby`` proves this on vpu_butterfly itself. For it,
``make eco-mutant-proofs`` has ``tests/formal/variant.py`` write a copy of the module under the name
vpu_butterfly_variant, with bit 3 inverted at the compare in all eight calls and for every shift,
which covers the draw's mutant in one call of u_lane6. Both modules get the same inputs, and their
outputs must agree once three edges have passed, because the two pipelines start from different free
values. The control copy inverts bit 15 instead, which saturates every small value.

.. list-table::
   :header-rows: 1
   :widths: 36 22 12 15 15

   * - Survivor (draw, number)
     - Proof
     - Proof run
     - Control run
     - Cover run
   * - lane host read flop set by the reset, u_lane3.host_read2 (default, 18), and inverted,
       u_lane6.host_read2 (default, 108)
     - host read, resting on reset order
     - Pass, pass
     - Fail at step 44, at step 83
     - Step 45, step 83
   * - dispatch field enable stuck at 1, u_dispatch.ctl_vd0_q (default, 96)
     - vd0 enable
     - Pass
     - Fail at step 6
     - Step 5
   * - hclk response register loaded every cycle, u_cdc.taken_rdata (default, 100)
     - hclk response
     - Pass
     - Fail at step 1
     - Step 1
   * - swap holdback inverted in host_go (seed 2, 98)
     - swap hold, k-induction, depth 16, yices
     - Pass
     - Fail at step 4
     - Step 4
   * - saturation compare with bit 3 inverted, u_lane6.u_butterfly (seed 3, 23)
     - butterfly saturation, k-induction, depth 6, yices
     - Pass
     - Fail at step 3
     - None

With the new proof added, we ran the whole target on patched copies twice, before and after the
ECO's RTL patch changed to keep the illegal-count nets. Both runs gave the results of the table, the
butterfly proof passed in 4 s and its control failed in 1 s, and the target took 12 to 15 minutes on
one core.

The twiddle multiplier carry with bit 2 of one a & c term inverted (seed 3, number 15) is not
equivalent, and a directed case in the testbench now catches it. The mutated term lies in the first
carry of Booth level 2 in product_rr of lane 1's second sample (twiddle bits 47:32). It pairs the sum
of Booth rows 0 to 2 with the sum of rows 3 to 5, whose low six bits are always 0, so the mutant sets
bit 3 of that carry word for every operand. The product grows by 8 unless bit 2 of the first sum and
bit 2 of the first carry are both set, and rounding by 15 bits shows this only when the real part
lies within 8 below 2^14 modulo 2^15.

The twswap test of the ECO's testbench now ends with a TWMUL of the sample (1, 1) by the twiddle
(16376, 0) in both samples of every lane, which must store (0, 0) everywhere. For this twiddle Booth
row 0 is 0, row 1 is -2 times the sample and row 2 is a negated zero, so bit 2 of the first sum is 1
and bit 2 of the first carry is 0. The mutant turns the real part 16376 into 16384, which rounds to
1. The imaginary-by-real product has the same operands, so the same fault there would show in the
imaginary part. The case writes the row by broadcast into the loading bank and swaps it in, and the
expected value comes from the testbench's own twiddle arithmetic.

We checked the case with Verilator, with the options that sign-off uses for the bench, on the
patched RTL and on a copy with the mutant written in by hand. The copy selects the mutated term at run time by lane and
sample, and leaves the design unchanged without that selection. After the ECO's RTL patch changed,
we ran all ten tests on the patched copy and twswap with both lane 1 mutants again, with the same
results. Icarus cannot build this testbench, because it does not support unpacked structs.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - RTL
     - Bench result
   * - Patched copy
     - All ten tests pass. twswap takes 0.6 s, and the new case 8 ops (edges 6943 to 6961).
   * - Mutant in lane 1, second sample (the draw's)
     - twswap fails at the new case, which stores 00000001 at word 4099 (lane 1, second sample,
       real part) where 0 is expected. The other nine tests and the twswap case before it pass,
       as in the draw.
   * - Mutant in the first sample of lanes 0, 1 and 7, and the second of lane 5
     - twswap fails at the new case in every run, at the word of the mutated sample.

Busy stuck at 0 in the crossing's abandoned path (seed 2, number 3) lets the response to a request
that an hclk reset gave up raise ack. This matters only if the response comes after the hclk side
has left its reset, where a new request would take it. An access keeps the crossing busy for at most
12 vclk edges (a twiddle read that waits out the swap hold), and the hclk reset lasts at least 8 hclk
cycles, so at the specification's clocks the extra ack should fall inside the reset, where the hclk
side ignores it. A two-clock model with the mutant's ack beside the design's fails with hclk resets
of 2 cycles, as it should, and holds for 135 vclk cycles of bounded check, but abc pdr did not prove
it in 50 minutes. This survivor is still open.

We also tried a k-induction proof on the crossing alone. vpu_cdc runs beside a copy with the
mutant, behind both reset synchronizers, and the two must give the same outputs. The model assumes
vclk resets of at least 32 cycles, hclk resets of at least 8 cycles, 4 to 5 vclk edges between hclk
edges, a dispatcher response within 12 vclk edges of the accept, and an AHB slave that holds its
request until the crossing is done. The hold and the vclk reset length matter, because without
either a request can outlive a vclk reset, be accepted after it and then be dropped by the abort
while the hclk side runs (seen in an induction trace, not run as a bounded check). With about 60
further assertions (both reset pipelines, edge counts across the clocks and the four-phase
handshake) the base case passes to depth 24, but the induction still fails on unreachable handshake
states around a vclk reset, and we stopped there. Bounded runs with abc bmc3 reached step 116 with 4
vclk edges per hclk edge, and step 111 with 3, in 20 minutes each without a failure. The control
with hclk resets of 2 cycles fails at step 117, so these bounds are too short to show much.

The margin is smaller than the estimate above suggests. The vclk side can still accept a request up
to two vclk edges after the hclk reset has dropped it, so by our count the extra ack can come about
19 vclk edges after the synchronized hclk reset falls. At 4 vclk edges per hclk edge its synchronized
copy is gone one hclk edge before the hclk side leaves its reset. At 3 it would still be in the
synchronizer then and would hold back the next access by an hclk cycle. This count is not checked.

Reset order at the crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host read proof sees only vclk, so it has to be told how host requests meet the vclk reset.
``tests/formal/reset_crossing.sby`` proves that part on barrow_vpu with vclk and hclk as two free
inputs (multiclock). Either clock can rise at any step of the prover and both can rise together, so a
vclk cycle takes two steps or more. The dispatcher's response to the crossing is free, and the cone
that is left holds both reset synchronizers, the lane reset pipeline, the crossing and the AHB slave.
The property is the host read proof's assumption word for word. From the fourth vclk edge on,
host_req_valid at the dispatcher is never high while reset_n of u_lane0 is low (the lanes leave reset
at edge r+5). The proof assumes the following, and nothing else:

* vrst_n low for the first 32 vclk cycles and for at least 32 cycles at every later reset, as in the
  host read proof.
* hrst_n low for the first 8 hclk cycles. Later hclk resets can have any length and timing.
* A rising hclk edge in every 8 vclk cycles. The specification's clocks give one in every 4.
* scan_en and scan_mode at 0. The AHB inputs are free, and may break the protocol.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Task
     - Run
     - Result
   * - reset_order
     - k-induction, depth 16, yices, with 46 further assertions that make the property inductive
     - Pass in 15 s
   * - reset_order_control
     - Bounded check, depth 120, of the property alone on a crossing whose hclk side starts a request
       without waiting for the synchronized reset state to clear
     - Fails at step 83
   * - reset_order_cover
     - Cover, depth 120, of a request at the dispatcher after the lanes' reset
     - Reached at step 83

The further assertions follow the reset from the pin through the synchronizers, count the hclk edges
that have sampled the reset state, once as seen from vclk and once on hclk, and follow the dropped
request back through its vclk synchronizer. Without them abc pdr also proves the property, but it
takes 14 minutes. In the control run a request that starts during the reset is still high at the
vclk side when the synchronized reset rises, and the dispatcher sees it with the lanes in reset. The
cover trace has the lanes leave the power-up reset at edge r+5 and the request reach the dispatcher
at edge r+8.

The hclk bound is needed. With one hclk edge in 12 vclk cycles the same bounded check fails at step
71 on the unchanged RTL, because a request left in the crossing at power-up is still waiting when the
vclk reset ends, and the slower hclk reset has not yet cleared it.

Own checks
----------

Besides signoff's checks, the project runs a scan shift simulation through every chain, a four-state
simulation in Icarus in which no control output may be unknown after reset, a latency measurement in
the farthest lane, flat timing across both levels (``flow/flat/``), and the floorplan checks of both
levels (``flow/check_floorplan.py``, ``flow/check_floorplan_top.py``) with the CI gate on the placed
lane (``flow/placed_check.tcl``), and the proofs about the surviving mutants above. Each of them was
seen to fail once on a deliberately bad input, and the mutant proofs repeat their control runs every
time. Flat timing's lane budget table has a control run of its own (``make flat-timing-control``),
which cuts the input limits of the lane's view to 1 ps and must then see every lane input row fail on
slew.
``flow/top/lane_view_check.py`` stops the lane-budget stage on any lane view other than the one its lane-latency offset was measured on.

The budget views that the top's flow repairs against are written by ``flow/lane/budget_arcs.py``, and
``tests/budget/check.sh`` (in CI) runs it on a made-up lane: the setup, hold and clock-to-output values
must come out as the budget formulas give them, the stricter measured value must stay, and an SDC line
the script cannot read or a port without a budget must fail it. The check failed, as it should, with
the sign of the hold formula flipped and with the division by the top's derate left out.

The correlation report (``make flat-correlation``) times the top's final netlist and parasitics with
each lane as its measured Liberty view (``flow/flat/view_slack.tcl``), as the top's flow and sign-off
see it, and compares the setup and hold slack at every budgeted lane port with flat timing's slack at
the same port (an input at its first cells inside the lane, an output at its driver). It fails where
the two differ by more than 2% of the mode's clock period on any of the 20 worst lane ports of a
check, and on a missing table, port or period or a line it cannot read. ``tests/correlation/check.sh``
(in CI) runs ``flow/flat/correlation.py`` on made-up tables: agreeing tables pass, and a view 30 ps
kinder than flat timing on a worst port, a port missing from the view, an unparsed slack, a period that
is not a number and a missing file each fail it. It compares slack only; how far the outside uses a
lane port's budget is the lane budget table's job.

The scan simulation (``tests/scan/``) builds the final netlists with the kit's cell models in
Verilator, shifts a seeded pattern through every chain for twice the longest chain, lowers scan_en for
one capture edge with scan_mode held at 1, and shifts out. Every flop that the scripts can predict is
checked at the output: before the capture it must show the bit shifted into it, and at the capture it
must take D as computed from the Liberty functions when its clock gates are open, or keep its bit when
one is closed. Flops fed by a synchronizer, an SRAM output or a flop outside the chains are not
predicted. On the previous routed top (all 21 chains, 30,166 scan flops) 29,500 flops were predicted
and all matched, 666 were not predicted (640 SRAM read registers in the lanes and 26 flops of the
crossing), and a copy with one scan input rewired failed with a broken chain 17. The capture is
exercised at one edge and one seed, with both clocks from one source, so lockup behaviour between
two independent clocks is not tested.

The floorplan checks run on the final layouts in ``make signoff``: the outline and its aspect, the row
channels, the lane utilization, the pin sides and order, the routing layers of every routed net, and
the share of SLVT cells (at most 25% of the standard cells at each level).
