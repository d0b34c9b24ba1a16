Top run 10: the closing run from a clean checkout, and the launching-flop ECO
=============================================================================

Run 10 is ``make top-gds`` in a fresh clone with an empty build folder, on lane v8 (itself built by
make in the same folder at 5a370bf and signed off there). Its placement, tree, global and detailed
routing, both ECO rounds and the useful-skew stage ran at 0accb35 (14:39 to 16:48); the closing rounds,
the launching-flop ECO, the last fixes, final and GDS at the commits named below. The build folder
is /var/cache/barrow-vpu/clean_build on the machine that ran it.

runs/top_run10.png is the final top of run 10 and runs/lane_v8_final.png the final lane v8, both drawn
with flow/picture.py from the final databases (top as runs/top_final.png; lane: register bank red,
twiddle unit blue, butterfly green, SRAM interface purple, the two SRAMs grey).

Closing round 1 and the DRT-1231 fallback
-----------------------------------------

The first closing round stopped in detailed routing (0accb35)::

    [ERROR DRT-1231] Pin u_crossbar.g_lane\[3\].g_sample\[1\].sample_q\[3\]$_DFF_P_/SI does not have access point

on a crossbar flop's scan input that the stage had not touched. With the fallback of a30ae9c the
round ran again: the incremental route stopped at the same pin, every signal wire was destroyed (55,558
nets) and the router worked from the kept guides. It finished with no violation in 49 minutes (8
threads)::

    close: detailed_route stopped (DRT-1231), every signal wire is routed again from its guides
    close: wires of 55558 nets destroyed, guides kept
    close ss: setup WNS -64.8 ps, TNS -688.3 ps, hold WNS +10.8 ps, TNS 0.0 ps
    close ff: setup WNS +105.1 ps, TNS 0.0 ps, hold WNS +10.1 ps, TNS 0.0 ps

The second round (15 minutes, no fallback) ended at -61.6 ps and +13.5 ps hold at SS. These figures
are against the lanes' budget views, on the flow's extraction.

What the last misses are
------------------------

After the second round only five endpoints were short, all lane inputs of the ctl_ broadcast:
ctl_imm_q[0] into lanes 0 and 1 (-64.8 and -62.3 ps after the first round), ctl_imm_q[1] (-54.2,
-49.8) and ctl_vs1_q[0] (-29.2). Reading the worst path on the skew stage's database (extracted)::

    654.3  u_dispatch.ctl_imm_q[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)
    755.5  ^ QN (SDFHx1)                          101.3
    790.0  rebuffer9392/Y (BUFx10)                 34.4
    861.0  _34880_/Y (INVx8)                       21.6 after 49.4 ps of wire
    909.6  wire6186/Y (BUFx16f)                    36.8
    977.8  wire9547/Y (BUFx16f)                    42.0
   1092.8  _08152__lanes_1/Y (BUFx16f)             56.4 after 58.6 ps of wire (177 ps slew)
   1203.1  rebuffer9394/Y (BUFx12f)                51.4 after 58.8 ps of wire
   1268.8  rebuffer10411/Y (BUFx12f)               37.6
   1273.8  u_lane0/ctl_imm[0]                     -64.8 ps against 1209.0 required

Two causes show:

* The launching flop. The scan flops are swapped in by the scan stage and SDF* is kept from synthesis
  and repair, so no repair stage can size them: every broadcast starts with 95 to 110 ps from clock to
  QN in an SDFHx1. SDFHx4 takes 70 against 92 ps at 3 fF and 78 against 112 ps at 6 fF (SS, OpenSTA on
  the kit's Liberty).
* Broken chains. Of the 496 chain buffers that placement put down (one a row for each of the 130
  broadcast nets), 475 were left after placement's repair_timing and 472 at the skew stage. Seven
  chains lost buffers at placement (the nets _08152_, _08155_ and _08158_ behind ctl_imm_q, ctl_ld_vd[1]
  to [3] and ctl_st_valid): each lost its first buffer, and the chain of _08152_, into ctl_imm[0], kept
  one of its four. Repair put smaller buffers elsewhere on those nets, and the two worst endpoints are
  on them.

Each remaining hop of an intact chain takes 90 to 115 ps: about 60 ps of wire (a 111 um hop with 27
to 31 fF of wire capacitance, up to 204 ps of slew at the next buffer) and 40 to 57 ps in the BUFx16f.

Trials on the chain's wire layers (global route only)
-----------------------------------------------------

On run 10's tree database, global route alone with the stage's settings (4 threads), then the chain
nets' share of guide length by layer, and timing on the global-route estimate in the functional mode
before any repair:

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Global route
     - Chain nets on M2 / M3 / M4 / M5 / M6 / M7
     - WNS (func, SS)
     - Route time
   * - Run 10's own grt stage
     - 4.4 / 12.7 / 29.8 / 23.7 / 4.3 / 25.1 %
     - (not read in this mode)
     - 
   * - ``-resistance_aware -critical_nets_percentage 10``
     - 1.4 / 13.2 / 30.0 / 23.0 / 4.7 / 27.6 %
     - -29.1 ps
     - 427 s
   * - Chain nets typed CLOCK (clock layers M4 to M7)
     - 0 / 2.9 / 31.0 / 31.7 / 6.5 / 27.8 %
     - -83.2 ps
     - 177 s

Resistance-aware assignment hardly moved the chains. Typing them as clock nets took them off M2 and
M3, but the clock nets then shared M4 to M7 with 475 more nets: the north region's trunk buffers got
13 to 20 ps slower each, launch clocks came 45 ps later, and the worst slack went from -29.1 to
-83.2 ps. Neither was taken.

The launching-flop ECO (b321251)
--------------------------------

flow/top/launch.tcl runs after the second closing round, on its extraction: each scan flop that
launches the worst path into a lane input under the setup margin becomes SDFHx4, then setup sizing
and hold repair run as in the closing rounds, and only the changed nets are routed again.

Trial on the skew stage's database (the same input as the first closing round, 4 threads): 28 flops
sized, 180 cells new, resized or moved, 1,293 nets routed again with 0 violations in 22 minutes;
WNS at SS -40.2 ps against the first closing round's -64.8 ps on the same input, hold +10.8 ps (SS)
and +10.1 ps (FF).

Trial run 11: sizing at placement and chains kept from unbuffering (not taken)
------------------------------------------------------------------------------

A copy of run 10's folder from synthesis to the power grid, with two changes to the placement stage
(not committed): flow/top/fishbone.tcl sized each broadcast's launching cells as it built the chains
(inverters and buffers weaker than x4 to x4 going back from the chain's first buffer, the flop to
SDFHx4: 261 cells), used BUFx16f_ASAP7_75t_L for the chain buffers, and flow/top/place.tcl set the
chain buffers dont_touch during placement's repair_timing only. (Kept through repair_design as well,
they stopped it: ``[ERROR RSZ-3006] Failed to insert buffer before loads for net _08158_``, a load pin
kept.) Placement, tree and global route at b321251 with those two files changed, lane v8:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage (SS, func where named)
     - Run 10
     - Trial run 11
     - Worst paths of the trial
   * - Placement
     - -8.1 ps, TNS -118.3
     - -8.1 ps, TNS -106.2
     - the same lane 1 outputs as run 10
   * - Tree
     - -34.9 ps, TNS -404.1
     - -34.9 ps, TNS -403.6
     -
   * - Global route, before repair (scan_en free)
     - -118.0 ps, TNS -6,973
     - -104.5 ps, TNS -4,697
     -
   * - Global route, after repair
     - -60.3 ps, TNS -2,077 (ctl_imm_q[4] into lanes 0 and 1)
     - -82.7 ps, TNS -1,908
     - u_lane3/xbo_data[27] into the crossbar (-82.7); ctl_imm_q[3] into lane 0 -49.9

The broadcast into row 0 came out about 10 ps better, but the chains filled up again: repair buffered
every hop once more (rebuffer, wire and load_slew buffers between the chain buffers), and at 56 ps of
clock slew the SDFHx4 took 96 ps from clock to QN, not the 70 ps of the 30 ps table. The inverter
behind the flop also drives 21 of the top's own loads (22 in all, 42.8 fF). With a new worst path
elsewhere the trial was stopped in detailed routing; it is not taken. What it points to: the broadcast
needs its own launching flop (no other loads), and hops whose far end meets the lane pins' 100 ps
transition limit without repair's buffers.

The rest of run 10: launching-flop ECO, last fixes, final
---------------------------------------------------------

With b321251 pulled into the clean checkout, ``make top-gds`` ran the new stage after the second closing
round (15 flops sized, 13 minutes, routed with no violation; -38.6 ps on its estimate), then the last
fixes with the V1.S.2 line of 69cedaf::

    fix: V1.S.2 at (154.760, 383.030): net clock_delay_clock_crossbar_root_3_net_0_1_net10281, V1 cut at (154.773, 383.049)
    fix: clock_delay_clock_crossbar_root_3_net_0_1_net10281 now has a V1 cut at (154.845, 383.175)

and final (extracted, budget views): -51.1 ps, TNS -1,149 ps at SS, hold +14.1 ps (SS) and +9.7 ps
(FF). Its worst paths were lane xbo_data into the crossbar (-51.1 ps through the budget view) and
ld_valid into the dispatcher's load counter (-41.3 ps, a path the lane views do not touch).

(The second closing round was run twice: stopping the make that ran it also stopped its stage
wrapper, and the orphaned router was killed, so the stage ran again from its start.)

Sign-off of run 10
------------------

``signoff run signoff/barrow_vpu.toml -j 14 --record`` in the clean checkout at 8a8da75, after the
lane's (SIGNOFF PASS vpu_lane, 27 passed, --record, a30ae9c): **SIGNOFF FAIL barrow_vpu**, 27 passed,
failed slack and clocks (runs/top_signoff_10_excerpt.txt)::

    FAIL  slack        29 of 30 items passed, 490 s
            fail setup/func/SS: -0.040305 ns (at least 0), ld_valid to u_dispatch.load_count_q[10]$_SDFFE_PN0P_/D; 13 of 15384 endpoints miss, by 0.4025 ns in all
    FAIL  clocks       13 of 16 items passed, 870 s
            fail port_skew/func/SS/vclk: 0.058068 ns (at most 0.050863), u_dispatch.load_count_q[15]$_SDFFE_PN0P_/CLK at 0.6608, mean 0.6027; 1 of 1794 port registers over

Electrical passes (the lane-output buffers at 80% of the load limit held), DRC has no marker in the
deck's 245 windows (the last-fix line moved the V1 cut), and LVS, equivalence, gate simulation,
mutants, power (57.6 mW), IR and levels pass. The xbo_data paths that the budget view reads at -51 ps
meet through the measured view.

The 13 setup endpoints are ten bits of the dispatcher's load counter (load_count_q[3] to [12], -35.1
to -40.3 ps), bit 13 (-5.3 ps) and ready_q (-7.7 ps), all behind ld_valid, and perm_sel_q[49] (-5.9
ps) behind ctl_imm_q[2]. So both misses are on the load counter but for one path. ld_valid enters at the middle of the west edge
(y 224 um) with a 510 ps input budget; its chain has one BUFx16f 110 um up the strip (net569_up_0, y
334 um), whose net then runs 118 um unbuffered to the counter's first gate in the north region (y 452
um): 225 ps from the pin to that gate's output, then five gates. Sign-off clocks the counter bits that
miss at 604 to 608 ps; four other bits sit on a later leaf at 646 ps, where bit 13 still misses by 5.3 ps, and bit 15 at 660.8 ps
passes setup (+19.3 ps) but breaks the port-skew bound (mean 602.7 + 50.9 = 653.6 ps). So delaying the
missing bits' clock can give at most about 46 ps before port skew fails, against the 40.3 ps setup
needs: a window of 6 ps, too narrow for an ECO on the routed database whose extraction moves by a few
ps. The skew stage had left these registers alone for the same reason: its guard kept them 8 ps inside
the window (648.6 ps late, derated, against a bound of 682.0). The flow's own final report showed the
path at -41.3 ps; repair's buffering on the routed database failed (``RSZ-0075 makeBufferedNet
failed``). The cause is at placement: the chain stops where the counter's loads were at the fishbone
step, and the counter then ended up 118 um further north.

Flat timing and correlation of run 10
-------------------------------------

``make flat-timing`` and ``make flat-correlation`` on the sign-off netlists and parasitics of run 10
and lane v8 (runs/flat_timing_10_excerpt.txt, runs/flat_correlation_10_excerpt.txt):

* func SS -40.3 ps, the same path and figure as sign-off; func FF +164.9 ps, shift SS +30.7 ps, shift
  FF +362.7 ps; hold +9.6 ps (SS), +4.7 ps (FF).
* Lane budget rows over: 8 (func SS), 1 (func FF), 8 (shift SS), 1 (shift FF). ctl_ into lanes 0 and
  1 at 637.7 and 635.1 against 600 ps (ctl_imm[0], the chain that lost its buffers at placement); tw_
  at row 0 within (594.4); xbo_data out of lanes 0, 2, 3 and 7 up to 717.1 against 700 ps; st_data
  slew at two pins (89.0 against 84.7 ps).
* Correlation: the top through the measured view and flat timing agree on the 20 worst lane ports of
  every check (func SS setup within 7.4 ps, hold 9.5 ps; func FF 9.5 and 1.6 ps), PASS. The worst lane
  ports in slack are xbo_data (flat +48.1 ps, view +44.7 ps); ctl_ has slack inside the lane, so its
  budget overrun shows in the budget table and not in the slack.

Against run 9 the broadcast to row 0 got worse for ctl_ (637.7 against 619.5 ps, the broken chain) and
better for tw_ (594.4 against 621.3 ps), and xbo_data went over its budget in four lanes.

Next steps that these runs point to
-----------------------------------

* ld_valid: a chain node for every load run past half a step after legalization (or the counter's
  cells kept near the strip's north end), then the skew stage's port guard counted as sign-off counts
  port skew. On run 10's final database and extraction the flow's late (derated) clock arrivals at SS
  give a port-register mean of 641.6 ps and load_count_q[10], [13] and [15] at 645.7, 687.5 and
  703.1 ps; divided by the late derate (1.05) that is 611.0, 615.0, 654.8 and 669.6 ps, each about
  8.5 ps above sign-off's 602.7, 607.2, 646.1 and 660.8 ps, so differences agree within 0.5 ps once
  scaled. The guard's window (50.9 - 8 = 42.9 ps in derated arrivals) is therefore about 40.9 ps in
  sign-off's terms, 10 ps tighter than the bound; scaled by the derate with a 3 ps margin it would have
  let the skew stage delay the ten counter bits by one step (+33 ps at sign-off, still 7 ps short). The
  flow also has no port-skew check of its own after the skew stage: bit 15 (58.6 ps in the flow's scaled
  figures) went through unseen.
* Broadcasts into the lanes: a launching flop of its own for each broadcast (the inverter behind
  ctl_imm_q[3] drove 21 of the top's loads besides the chain), chains kept whole through every repair
  stage, and hops sized for the lanes' 100 ps input transition so that repair does not buffer them
  again.

Trial run 12: every chain kept from placement's unbuffering (not taken)
-----------------------------------------------------------------------

To keep the ld_valid chain's second node as well, a copy of run 10's folder from synthesis to the
power grid was placed at 19d8331 with flow/top/place.tcl changed (not committed) so that the buffers
of every chain, the strip's st_ready and ld_valid chains included, were dont_touch during placement's
repair_timing only. Placement came out at -151.3 ps (TNS -7,652 ps) against run 10's -8.1 ps: repair
needs to restructure the strip chains. The trial was stopped in the tree stage and is not taken; a
chain node for loads that end up past the chain's last node has to come after placement's repair.

Hand-off from the clean checkout
--------------------------------

``make handoff`` in the clean checkout at 19d8331 built the hand-off folder from run 10's and lane v8's
databases and sign-off outputs: 74 files with MANIFEST.csv (each with its stage run and commit). It is
not a release: run 10 is not signed off.

Run 10b: run 10 again from the skew stage, with the port window scaled
-----------------------------------------------------------------------

3c797d2 scales the skew stage's port-register window by the SDC's late derate (1.05) with 3 ps of
margin, and reports the port skew after the stage in sign-off's terms. The derivation is above: on run
10's final database the flow's derated arrival differences divided by 1.05 matched sign-off's within
0.5 ps, and the old window (42.9 ps derated, 8 ps margin) was about 10 ps tighter than the bound. A
trial from run 10's second ECO round gave the same database as the stage run below.

``make top-gds`` in the same clean checkout then ran the skew stage and every stage after it again
(the stages before it were up to date, their inputs unchanged):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage (SS, budget views)
     - Run 10
     - Run 10b
   * - Skew stage
     - -125.8 ps; load counter left as port registers (648.6 ps against 682.0)
     - -125.8 ps, TNS -1,555 (-1,829); 38 delay buffers; port skew 45.0 ps after the stage
   * - First closing round (DRT-1231 fallback both times)
     - -64.8 ps, TNS -688.3
     - -64.8 ps, TNS -665.1
   * - Second closing round
     - -61.6 ps, TNS -343.4
     - -66.0 ps, TNS -508.8
   * - Launching-flop ECO
     - -38.6 ps, 15 flops
     - -41.3 ps, 18 flops
   * - Final (extracted)
     - -51.1 ps, TNS -1,149; ld_valid into the counter -41.3 ps
     - -47.9 ps, TNS -703.7; the worst paths are lane-boundary paths (through the budget view); the
       load counter is not among them; hold +16.1 ps (SS), +6.6 ps (FF)

The first closing round again stopped with DRT-1231 on the same crossbar scan input and finished on
the fallback.

Sign-off of run 10b
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/barrow_vpu.toml -j 14 --record`` in the clean checkout at e6a6c72:
**SIGNOFF FAIL barrow_vpu**, 26 passed, failed electrical, open slack and clocks (run 10's rows were
still in signoff/pending; runs/top_signoff_10b_excerpt.txt)::

    FAIL  electrical   7 of 13 items passed, 706 s
            fail slew/func/SS: 1 pins over; worst strip_u_lane7_st_data_39_2363/A 0.3313 ns (at most 0.32)
            fail setup/func/SS: -0.007198 ns (at least 0), u_dispatch.ctl_imm_q[2]$_SDFFE_PN0P_/QN to u_dispatch.perm_sel_q[49]$_DFFE_PP_/D; 4 of 15384 endpoints miss, by 0.01767 ns in all
            fail port_skew/func/SS/vclk: 0.059585 ns (at most 0.050863), u_dispatch.load_count_q[15]$_SDFFE_PN0P_/CLK at 0.6617, mean 0.6021; 15 of 1794 port registers over

The load counter's setup is closed: ld_valid is no longer among the misses, and the worst setup path
is ctl_imm_q[2] into perm_sel_q[49] inside the dispatcher (-7.2 ps; its last NAND2x2 drives 21 fF to
the flop, 158 ps of slew at D). Port skew got worse: 15 registers over instead of one. The stage
delayed the counter bits by one BUFx4 step, which it counts as 35 ps, and its check after the
insertion (45.0 ps) reads the new clock nets on the placement estimate; sign-off puts the delayed bits
just past 653 ps. Bit 15 stays the worst at 661.7 ps, as in run 10, and the stage neither moves it
back nor sees it, for the same reason. A strip-end buffer of a lane 7 store bit came out 11 ps over its
transition limit, where run 10 had none. DRC (no marker in the 245 windows), LVS, equivalence, gate
simulation, mutants, power, IR and levels pass.

So the scaled window is right for the setup side, but the stage needs the step as sign-off sees it
(about 47 ps here) and a port-skew check on extracted clock nets before the closing rounds. Neither
run 10 nor run 10b is signed off. The scan simulation and the hand-off were run on run 10 only.

Flat timing of run 10b (runs/flat_timing_10b_excerpt.txt): func SS -7.2 ps, the same path and figure
as its sign-off; func FF +168.5 ps, shift SS +30.1 ps, shift FF +359.8 ps; hold +10.7 ps (SS) and
+4.7 ps (FF). Lane budget rows over: 9, 1, 9 and 1 (ctl_ at row 0 up to 644.2 against 600 ps, xbo_data
up to 714.1 against 700 ps, st_data slew at two pins). The correlation fails once: at func FF setup
u_lane0/ctl_imm[0] reads 450.0 ps through the view and 428.9 ps flat, 21.1 ps apart against the 20.3 ps
bound, on a port with more than 400 ps of slack. Every other check agrees (func SS setup within
6.6 ps). The check compares the 20 worst ports of each corner whatever their slack, so at FF it judges
ports far from critical; it is left as it is and the miss is listed.

Runs 10c and 10d: a closing stage timed through the lanes' measured views
-------------------------------------------------------------------------

The three items of run 10b are top-level: ctl_imm_q[2] into perm_sel_q[49] and the host read-back into
host_resp_rdata_q inside the dispatcher, ld_valid into ready_q, the delay buffers of the useful-skew
stage, and a strip-end buffer. Every stage before sign-off times the lanes through their budget views,
in which the lane-boundary paths read up to 48 ps short (run 10b's final report), so the ECO rounds'
repair spent its passes there. Timed through the measured views, as sign-off times them, run 10b's
final database read the same four setup misses as sign-off (-7.20, -5.75, -3.18, -1.40 ps against
-7.2, -5.9, -3.2, -1.4) and the same transition miss (0.33128 against 0.3313 ns), and its port skew
59.9 ps at SS against sign-off's 59.6 ps. So a last closing stage timed that way was added
(flow/top/measured.tcl, ``make top-measured``, after the launching-flop ECO; ``TOP_ECO=7``).

Cause of the port-skew miss of run 10b: the useful-skew stage counts each delay buffer as a 35 ps step
on the placement estimate. On the extracted database the 38 BUFx4 steps were 36 to 61 ps (derated at
SS); the two largest drove the load counter (skew_16, 14 registers, 9.6 um from its leaf driver,
56.4 ps) and bit 15 with one other register (skew_20, 11.7 um from the leaf driver and 11.6 um from
its loads, 61.0 ps). The stage's own check after the insertion read the new nets on the estimate and
saw 45.0 ps.

Trials on run 10b's databases (not taken):

* ``repair_timing`` (sizing and buffering, 8 ps margin) and ``repair_design`` on the launching-flop
  database with its extraction: the stage's estimate read +6.7 ps; routed and extracted it was
  -16.6 ps (the load counter), with perm_sel_q[49] at -7.75 ps, ready_q at -8.97 ps and a new
  transition miss at u_lane7/ld_data[22] (132 ps against 100 ps). On a routed database with
  extracted parasitics, repair re-estimates every net that it touches from wire load models
  (EST-0027), that is with no wire: it swapped pins on the counter's first gate, which the
  estimate read as a gain and the routed wire did not. ``estimate_parasitics -placement`` ahead of the
  SPEF stops repair_design with EST-0104 (inconsistent parasitics state).
* Wide wires (a 2W2S non-default rule) on the two long ld_valid chain nets, routed again: detailed
  routing left 18 to 43 violations after six iterations (25 minutes); stopped.
* Repeaters halfway along the long wires of the endpoints under the margin, then hold repair: -76.6 ps
  at SS once routed, because hold repair read the repeaters' new nets with no wire and put two BUFx2
  on the ld_valid input (34.4 and 50.8 ps). Without those, the repeaters gained perm_sel_q[49] 25.1 ps,
  perm_sel_q[40] 55.0 ps and host_resp_rdata_q[8] 10.8 ps, and lost host_resp_rdata_q[27] 3.0 ps and
  the strip's slot_capture_q 9.1 ps (a repeater on a net with 15 ps of wire costs more than it gains).
* A check that ``replace_cell`` keeps the extracted wires: a BUFx2 driving a 7 fF net, sized to BUFx12f,
  kept the net's 7.04 fF and 2.8 ps of wire, and delay-buffer sizes predicted by the timer came out
  within 0.7 ps after routing and extraction.

So the stage makes only edits whose effect the timer reads on extracted wires, or that shorten a
wire, and reads its result again on an extraction of its own: the useful-skew stage's delay buffers
get the drive (BUFx2 to BUFx6f) that gives their registers the most setup slack with every port
register inside the window and no hold slack below zero; strip-end buffers with a transition miss move
to the strip edge (as in the closing rounds); weak drivers on the worst paths of endpoints under 8 ps
are sized up where the timer reads a gain and no worse worst setup or hold; a non-port flop still
under the margin with the slack on its outputs and in hold gets a delay buffer beside it; and nets on
the remaining worst paths with more than 30 ps of wire over more than 40 um get a repeater halfway.
There is no hold repair in the stage. A first stage run was stopped in routing: it had put delay
buffers on three clock gates of the strip's load slots, which would have delayed port registers;
delay buffers now go to flip-flops only (e55768b).

Run 10c (e3783f4, ``make top-gds`` in the clean checkout: only the new extraction, the stage, the last
fixes, final and GDS ran): two delay buffers resized (skew_16 BUFx4 to BUFx5, the counter at -1.7 ps
and 1.2 ps inside the window; skew_20 to BUFx6f, +4.4 ps), the lane 7 strip buffer moved, 17 cells
sized (1,648 sizes tried), two repeaters on the ld_valid chain, 35 nets routed again with no
violation. On the stage's own extraction: setup +5.4 ps at SS, hold +12.2 ps (SS) and +6.3 ps (FF),
port skew 46.8 ps at SS, no transition or load miss.

``signoff run signoff/barrow_vpu.toml -j 14 --record`` at e3783f4 (runs/top_signoff_10c_excerpt.txt):
**SIGNOFF FAIL barrow_vpu**, 26 passed. Setup and electrical pass; they are marked failed only because
run 10b's pending rows found nothing to hold. Open was port skew at TT: 51.2 ps against 50.9 ps on
u_dispatch.load_count_q[15] (1 of 1,794 port registers), which is 46.5 ps at SS and 50.6 ps at FF.
DRC (no marker in the deck's windows), LVS, equivalence, gate simulation, mutants, power and IR pass.

The stage judged the window at SS only. Loading TT as well showed that this extraction reads the
delayed registers 5 to 7 ps further from the mean at TT and FF than sign-off does (run 10b's database:
65.4 and 64.2 ps against sign-off's 60.3 and 57.4 ps), while at SS the two agree within 0.5 ps. So the
window stays judged at SS, with 5.5 ps of margin instead of 4 to cover the 4.7 ps by which sign-off's
TT exceeded its SS on this register; TT and FF are reported. The delay buffers may also take LVT
drives, and while no drive keeps a buffer's registers inside, the one with the least excess is taken
(8880ee2).

Run 10d (c20810e, ``make top-gds`` in the clean checkout from the launching-flop database): the
delay buffers of the load counter and of bit 15 took BUFx4f (RVT) and BUFx5 (LVT), 2.3 ps earlier than
in run 10c at SS; 17 cells sized and the same two repeaters as in 10c. The router stopped once with
DRT-1231 on u_dispatch.load_queue_q[4][2]/D, a flop input that the stage had not touched; the pin's net
lost its wire and the second routing finished with no violation (two earlier stage runs of 10d were
stopped: the first fell back to routing every wire, the second did not find the pin under its escaped
name, c20810e). On the stage's own extraction: setup +5.4 ps at SS, hold +12.2 ps (SS) and +6.3 ps
(FF), port skew 45.5 ps at SS (56.1 ps at TT and 58.0 ps at FF in this extraction's terms, which read
those corners 5 to 7 ps above sign-off's).

``signoff run signoff/barrow_vpu.toml -j 14 --record`` at c20810e (runs/top_signoff_10d_excerpt.txt),
with signoff/pending empty: **SIGNOFF FAIL barrow_vpu**, 28 passed, failed clocks. Setup at every
corner and mode, hold (+6.3 ps), electrical, DRC (no marker in the deck's windows), LVS, equivalence,
gate simulation, mutants, power and IR pass. Port skew on u_dispatch.load_count_q[15] is 45.4 ps at SS
(the stage's extraction read 45.5 ps) but 51.2 ps at TT and 51.3 ps at FF against 50.9 ps: the LVT
drive moved the register 1.3 ps earlier at SS and left TT where run 10c had it (482.3 ps), while FF
went from 50.6 to 51.3 ps. So on this register neither the SS margin nor the flow's own TT and FF
figures predict sign-off's TT and FF.

Next steps that these runs point to:

* load_count_q[15]: a delay buffer of its own beside the register, so that its clock branch carries
  little wire, which is what makes its TT and FF deviations exceed its SS one (the shared buffer stands
  11.7 um from the leaf driver and 11.6 um from each of its two registers).
* The flow's extraction made like sign-off's: sign-off sets the via resistances (V1 to V3 17.2 ohm,
  V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3) before it extracts, the flow's extract.tcl does not;
  a likely cause of the 5 to 7 ps by which the flow reads TT and FF port skew above sign-off. Then the
  measured-view stage can judge the window at all three corners, which it can already report.
* The scan simulation, the floorplan checks, the correlation report and the hand-off were not run on
  run 10d. Flat timing was (runs/flat_timing_10d_excerpt.txt): setup and hold met in func and shift at
  SS and FF (func SS +6.1 ps, hold +4.7 ps at FF); the lane budget rows over are those of run 10b
  (9, 1, 9, 1: ctl_ at row 0 up to 644.7 against 600 ps, xbo_data up to 714.4 against 700 ps, st_data
  slew at two pins).

Run 10e: the port window as sign-off measures it
------------------------------------------------

Why the flow's port-skew figures at TT and FF differed from sign-off's (found on run 10d's final
layout, with sign-off's own layout and parasitics loaded in OpenROAD beside the flow's):

* The two extractions agree. u_dispatch.load_count_q[15] reads the same late arrival at TT (512.78 ps,
  derated) on sign-off's SPEF and on the measured-view stage's own extraction, in a session with one
  corner and in one with three. The via resistances named as a likely cause in the steps above are
  not it: the stage's final extraction runs after the platform's RC settings, which set them, and the
  extraction it starts from (top-extract-launch) reads within 0.5 ps at SS.
* Sign-off takes a register's latency midway between its earliest early arrival and its latest late
  arrival at each corner (the port-budget helper that the SDC sources says so), and centres the port
  window on the mean over every register clock pin of the clock (6,388 at the top), not over the port
  registers. The stage took the late arrival divided by the derate, and the mean over the 1,795 port
  registers. At SS the two errors nearly cancelled; at TT and FF they did not.
* With both changed (053c9c4, 1c4a33f), the stage's figures on run 10d's final layout equal sign-off's:
  45.42, 51.19 and 51.29 ps at SS, TT and FF on load_count_q[15] (sign-off: 45.4, 51.2, 51.3), means
  601.76, 431.08 and 331.67 ps (sign-off: the same). The window is now judged at all three corners with
  1 ps of margin (PORT_SKEW_MARGIN, PORT_SKEW_SCENES).

The useful-skew stage (flow/top/skew.tcl) still guards the window with the late arrival divided by the
derate; it was left as it is, since a change there reruns every stage from it, and the measured-view
stage after it now judges the window as sign-off does.

Run 10e (``make top-gds`` in the clean checkout at 1c4a33f, from run 10d's launching-flop database; only
the measured-view stage and the stages after it ran again): the stage found load_count_q[15] at 60.3 ps
(TT) before its edits and gave the two load-counter delay buffers smaller drives (skew_16 BUFx4 to
BUFx3 RVT, skew_20 to BUFx3 LVT; run 10d had taken BUFx4f and BUFx5 LVT, which were later by its old
figures' lights); 17 cells sized and the two repeaters on ld_valid, as in run 10d; routing finished
with no DRT-1231. Its own extraction: setup +5.4 ps at SS, hold +12.2 ps (SS) and +6.3 ps (FF), port
skew 46.2, 49.1 and 49.1 ps at SS, TT and FF.

``signoff run signoff/barrow_vpu.toml -j 14 --record`` at d270f4f (signoff/pending empty;
runs/top_signoff_10e_excerpt.txt): **SIGNOFF PASS barrow_vpu, 29 passed** (not applicable: frozen,
antenna, rebuilt, faults, record). Port skew 46.2, 49.1 and 49.1 ps at SS, TT and FF against 50.9 ps,
the stage's three figures to 0.1 ps; setup +5.4 ps at SS, +120.4 ps at TT, +181.3 ps at FF, shift SS
+36.7 ps; hold +6.3 ps; clock-pin slew 56.3 ps at TT against 60 ps; no transition, load or fanout
miss; DRC no marker in the deck's 245 windows; LVS, equivalence, gate simulation, mutants (the four
survivors of run 10d, settled by the proofs in doc/verification.rst), power 57.56 mW, IR 0.32%.
`signoff run signoff/vpu_lane.toml -j 7 --release` on lane v8 in the same checkout (out
build/signoff/vpu_lane_release): SIGNOFF PASS vpu_lane, 28 passed, record 16 of 16 figures within 2%.

The rest of ``make signoff`` on run 10e, in the clean checkout at 3050ad7: flat timing meets setup and
hold in func and shift at SS and FF (func SS +5.4 ps on a store output, hold +4.7 ps at FF), and its lane
budget table is over in the same 9, 1, 9 and 1 rows as run 10d (runs/flat_timing_10e_excerpt.txt). The
correlation report agrees in seven checks and differs at func FF setup, by 21.1 ps against 20.3 ps on
u_lane0/ctl_imm[0], which has 428.6 ps of slack (runs/flat_correlation_10e_excerpt.txt). The scan
simulation passes on the final netlists (the lane's 2 chains alone, the block's 21), the four-state and
latency benches pass, and both floorplan checks pass (lane 54.5% placed and 56.1% routed; top outline
259.650 x 467.370 um, channels 11.856 to 11.904 um). ``signoff run signoff/barrow_vpu.toml -j 6
--release --out build/signoff/barrow_vpu_release``: SIGNOFF PASS barrow_vpu, 30 passed, record 18 of 18
figures within 2%. ``make handoff``: 74 files with MANIFEST.csv, every file from checkout 3050ad7.
These are the layouts of Release 1.1.

Trials on run 10e: the top's clock moved on the routed database (not taken)
-------------------------------------------------------------------------

The lane budget rows that flat timing leaves over on run 10e come from the top's clock (Barrow-VPU
plan, The budgets as built): the crossbar groups of lanes 0 and 1 are clocked about 33 ps before those
lanes' registers, and the broadcast flops of the ctl_ bits 48 ps after the row-0 lanes' registers.
Both moves were tried on run 10e's measured-view database in a scratch folder, each as an extra step of
the measured-view stage (the stage's own setup, port-skew procedures, legalization, routing of the
changed nets and extraction), and judged by flat timing of the result (func SS and FF, the scripts of
make flat-timing with the trial's netlist and extraction in place of sign-off's). Neither is in the
flow.

Crossbar groups. Each crossbar clock gate's registers were brought to the midway latency of the lane
of the same index (its clock pin's midway arrival plus 270.3 ps, the lane registers' latency in place
from flat timing) with BUFx4 delay buffers ahead of the gate, one buffer for each 35 ps short. The
gates of lanes 0 and 1 read 575 to 587 ps against targets of 610 ps and got one buffer each (8), and
two gates each of lanes 6 and 7 one buffer (4); 12 buffers, 24 nets routed again, no router violation.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (func)
     - Run 10e
     - Trial
   * - Flat setup and hold at SS
     - +5.4 ps, +12.3 ps
     - +6.5 ps, +13.1 ps
   * - Flat hold at FF
     - +4.7 ps
     - +4.7 ps
   * - xbo_data rows, worst use at SS
     - 714.4 ps (4 rows over 700)
     - 684.6 ps (none over)
   * - xbo_data early side at FF, least
     - 66.8 ps
     - 57.4 ps
   * - xbi_data, worst use at SS and early side at FF
     - 277.5 ps, 27.7 ps
     - 311.0 ps, 27.7 ps
   * - Lane budget rows over, func SS and FF
     - 9 and 1
     - 5 and 1 (ctl_ and st_data only)
   * - Port skew at SS, TT, FF (the stage's extraction)
     - 46.2, 49.1, 49.1 ps
     - 45.3, 48.4, 48.6 ps

Broadcast flops. On top of the crossbar trial, every flop that launches a ctl_ or rst_n input of lanes
0 to 3 with more than 590 ps of use was connected two tree levels higher (10 flops, ctl_imm_q[0] among
them; ctl_ld_vd_q[1] was kept, its inputs having 31.9 ps of setup slack). Flat timing: ctl_imm[0] came
within budget, but the rows of lanes 0 and 1 stay over at 611.4 and 611.0 ps, now at ctl_vs1[2], a flop
that was not moved: the ten flops added load to the upper net and made the rest of that branch later.
Setup at SS fell to -14.8 ps (ctl_imm_q[2] into perm_sel_q[6]) and hold to -6.7 ps at SS and FF (the
moved flops into scan inputs and tw_wdata_q of the dispatcher), and port skew reached 49.0 ps at SS
and 49.8 ps at FF. The move belongs in the tree stage, with a branch of its own at the row-0 lanes'
latency for the broadcast flops, so that the rest of the north region keeps its balance, and with hold
repair on the short dispatcher paths out of those flops before routing.

A third trial gave the moved flops branches of their own: each flop went to the lowest tree level that
made it early enough (a new BUFx12 driven from that level's net, six of them for ten flops), and the
short dispatcher paths out of those flops got BUFx2 delay buffers at their failing load pins (three
rounds, ten buffers). The other flops of the branch then kept their arrival, but the ctl_ broadcast
flops turned out to be port registers: ctl_imm_q[1], moved about 93 ps earlier, lay 84.5 ps from the
mean at SS against the 50.9 ps window. Setup came to -20.3 ps at SS and hold to -20.2 ps at FF in the
stage's extraction, so flat timing was not run. The broadcast flops can therefore move at most about
45 ps before the mean latency (602 ps at SS), which ctl_imm_q[0] (620.1 ps, 61 ps to gain) only just
allows; the spine path of the broadcast has to get shorter as well.

What the trials settle for the next closing run: the crossbar groups are balanced again on the routed
and extracted database (the crossbar step above, which closed every xbo_data row; the xbo_data early side
lost 9.4 ps at FF and the xbi_data use grew by 33.5 ps, both well inside their budgets); the broadcast flops, which are port registers,
get their own branch in the tree stage no more than about 45 ps before the mean latency, and their
spine path gets shorter; and lane 4's st_data[6], which runs 97.3 um straight to its strip-end buffer, gets a
buffer in the spine beside the lane pin, as the east lanes' channel buffers do.

Run 10f: the lane-budget stage
------------------------------

The trials above found that the crossbar groups need their lanes' latency, and that the ctl_ rows do
not yield to the broadcast registers' clock. Read again on run 10e's layout, most of the ctl_ overrun
is route: ctl_imm[0] left its register at (91.3, 455.8) um through a BUFx12f, then an INVx8 that
placement had put at (186.8, 459.3) um among the permutation selects it also feeds, then back west to
a BUFx16f at the spine head, which feeds dispatcher logic as well. The wire from the register's
buffer to the inverter took 47.8 ps at 144 ps of slew, and the spine hops of about 110 um took 59 ps
of wire each at 178 ps of slew. The two st_data pins over in slew were the two most loaded lane
outputs (18.37 and 18.18 fF, the next 16.5 fF): lane 0's st_data[16] behind a BUFx12f at the channel's
mouth, lane 4's st_data[6] running 97.3 um to a strip buffer 47.7 um below the channel, with no buffer at
the mouth.

The lane-budget stage (flow/top/budget.tcl, Barrow-VPU plan, The budgets as built) does the three
edits on the launching-flop database. Its first version gave each shared cell a twin beside the chain
head, and on ctl_imm[0] it walked up one shared cell at a time, stacking twins at the head's location,
so it was stopped before routing. The second gave each broadcast a path of its own from the register
and was routed. Flat timing of its database (func, SS and FF, scratch) had every row within but
ctl_imm[1] into lanes 0 and 1 (607.2 and 602.8 ps), whose spine hops still took 58.3 and 47.2 ps of
wire, so the third adds a repeater halfway on each hop of more than 40 ps. That version ran in the
clean checkout as run 10f (``make top-gds``; runs/top_budget_10f_changes.txt):

* 12 BUFx4 delay buffers ahead of the crossbar gates of lanes 0 and 1 (eight) and two clones each of
  lanes 6 and 7, the same as the trial;
* ctl_imm[0] and ctl_imm[1] each a path of three twins (BUFx12f, INVx8 or INVx11, BUFx16f) and two hop
  repeaters; eight other broadcast pins under the 5 ps margin hang on their registers directly and were
  left as they were;
* lane 0's st_data[16] receiver BUFx12f to BUFx4f, and a BUFx4f at lane 4's st_data[6] channel mouth;
* 43 cells new, resized or moved, 46 nets routed again, no router violation.

The measured-view stage after it resized two useful-skew delay buffers for the port window (port skew
45.6, 50.5 and 50.1 ps at SS, TT and FF on its own extraction). The last-fix stage's one line, run
10e's V1.S.2 marker beside a crossbar gate, found no cut within reach (fix.tcl stopped with an error),
because that gate's clock net now comes from a new delay buffer; the list was emptied and the stage
passed the database through. Sign-off found no DRC marker.

``signoff run signoff/barrow_vpu.toml -j 14 --record`` (runs/top_signoff_10f_excerpt.txt): **SIGNOFF
PASS barrow_vpu, 29 passed**. Flat timing, the correlation report, the scan simulation and both
floorplan checks on the final layouts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 10e
     - Run 10f
   * - Top sign-off setup at SS, TT, FF; shift SS
     - +5.4, +120.4, +181.3; +36.7 ps
     - +5.6, +118.9, +181.3; +27.9 ps
   * - Top sign-off hold (FF)
     - +6.3 ps
     - +6.4 ps
   * - Port skew at SS, TT, FF (against 50.9 ps)
     - 46.2, 49.1, 49.1 ps
     - 45.6, 50.5, 50.1 ps
   * - Flat setup func SS, func FF, shift SS
     - +5.4, +181.3, +36.7 ps
     - +5.6, +181.3, +27.9 ps
   * - Flat hold SS, FF
     - +12.3, +4.7 ps
     - +13.1, +4.7 ps
   * - Lane budget rows over, func SS, func FF, shift SS, shift FF
     - 9, 1, 9, 1
     - 0, 0, 0, 0
   * - Worst ctl_ use, tw_ use (SS)
     - 644.7 ps (lane 0), 596.9 ps (lane 0, tw_wdata[55])
     - 596.0 ps (lane 1, ctl_vs1[0]), 597.0 ps (lane 0, tw_wdata[55])
   * - Worst xbo_data use (SS)
     - 714.4 ps (lane 7)
     - 684.7 ps (lane 7)
   * - Worst st_data slew, SS and FF
     - 86.3 against 84.5, 38.8 against 37.7 ps
     - 80.1 against 84.7, 36.1 against 37.7 ps
   * - Worst xbi_data use (SS)
     - 277.5 ps (lane 1)
     - 311.0 ps (lane 1)
   * - Correlation, view against flat
     - 7 of 8 agree
     - 8 of 8 agree (largest 6.9 ps at func SS setup)
   * - Placed cells at the top
     - 54,522
     - 54,545

The tightest figures are the port window at TT (0.3 ps inside), the ctl_ and tw_ uses (4.0 and 3.0 ps
inside 600 ps) and setup at SS (+5.6 ps, ctl_imm_q[2] into the permutation selects). The eight
broadcast pins that hang on their registers directly have no fix in the stage, and tw_wdata[55] is one
of them (596.9 ps in run 10e, unchanged). The crossbar move costs the crossbar's output stage 33.5 ps
of xbi_data use, well inside its 600 ps.

The closing run and Release 1.2. ``make signoff`` in the same checkout (started at 4e9b4b0; the checkout
moved to ad74c02, documents only, while its last scripts ran) gave SIGNOFF PASS vpu_lane (28 passed,
record 16 of 16) and SIGNOFF PASS barrow_vpu (30 passed, record 18 of 18, the recorded figures to the
last digit), then XPROP PASS, LATENCY PASS, SCAN PASS (2 and 21 chains), flat timing PASS in all four
modes and corners with no budget row over, PASS correlation and both floorplan checks. Beside it,
``signoff run signoff/vpu_lane.toml -j 6 --release --out build/signoff/vpu_lane_release`` gave SIGNOFF
PASS vpu_lane, 28 passed, record 16 of 16, and, once the lane's sign-off of ``make signoff`` had ended,
``signoff run signoff/barrow_vpu.toml -j 6 --release --out build/signoff/barrow_vpu_release`` gave
SIGNOFF PASS barrow_vpu, 30 passed, record 18 of 18. ``make handoff`` at ad74c02 built 74 files with
MANIFEST.csv. These are the layouts of Release 1.2.
