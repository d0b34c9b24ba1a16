Top run 9: the top held to the lane budgets
===========================================

Flat timing of run 8 showed the top using the lanes' own slack: the ctl_ broadcast reached the row-0
lane pins 872 ps after the lanes' mean clock edge against the lane SDC's 600 ps, tw_ 671, the crossbar
took 753 ps of the 700 ps xbo_data budget and a store path 644 ps of 600, and the worst flat path
(ctl_imm into lane 1) failed by -33.9 ps while the top's own sign-off met it. The cause was the view
the flow repaired against. The lane's measured view only asks for what the lane needs at each pin, and
a ctl_ input needs just a pin flop behind two hold buffers, so repair saw 286.8 ps of room past the
budget and left the broadcast as a tree of small buffers (about 2.1 ps/um).

Run 9 (build/barrow_vpu_9, ``make top-gds`` from the committed files, lane v7 and its views) is the
first top run whose placement, tree, routing and ECO stages read the lanes' budget views (193d481,
d033f66), with a BUFx16f chain down the spine for each of the 130 nets into the lanes' ctl_, tw_ and
rst_n pins. Synthesis, sign-off and flat timing read the measured views as before. Its top netlist is
that of run 8; the stable-order synthesis (5a370bf) came after it.

runs/top_run9.png is its layout (made with flow/picture.py as runs/top_final.png); it looks like
run 8's, with the chain buffers in the spine's centre line.

Trial placements
----------------

Two placements on the budget views before the run, with ideal clocks, at SS (3_place, 4 threads):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Placement
     - WNS
     - TNS
     - Worst paths
   * - Run 8 (measured views)
     - -2.8 ps
     -
     -
   * - Budget views, no chains (build/barrow_vpu_9b)
     - -84.9 ps
     - -542.9 ps
     - ctl_imm into rows 0 and 1 (702 ps at the row-0 pin from the flop's edge)
   * - Budget views and chains, top derate on the budget arcs
     - -12.1 ps
     - -95.6 ps
     - lane xbo_data into the crossbar
   * - Run 9: budget views, chains, budget clock-to-output divided by the top's late derate
     - -9.5 ps
     - -91.3 ps
     - lane xbo_data into the crossbar

In the first trial the top's 5% late derate reached the lane's budget clock-to-output (570.2 ps read
as 598.7 ps, the crossbar 28.5 ps short before any wire), although the budget already holds the lane's
variation. The slow budget view now writes the budget divided by that derate.

Stages
------

Figures of the flow at SS and FF through the budget views (run 8's through the measured views, for
comparison only):

.. list-table::
   :header-rows: 1
   :widths: 26 20 20 34

   * - Stage
     - Run 9 SS setup WNS / TNS
     - Run 8 SS setup WNS / TNS
     - Run 9 worst paths
   * - Tree (after repair)
     - -49.3 / -736.7 ps
     - -43.7 / -672.8 ps
     - st_ready into slice 12's occupancy copy
   * - Global route (after repair)
     - -56.2 / -1,953.6 ps, FF hold -12.5 ps
     - -69.8 / -1,441.9 ps
     - tw_wdata into lanes 0 and 1, lane 7 st_data, lane 7 into the crossbar; FF hold on ld_data
       into lane 6 and tw_wdata into lane 7
   * - Routed, extracted, before the first ECO round
     - -84.1 / -9,458.7 ps, FF hold -29.6 ps
     - -95.9 / -4,054.4 ps
     - lane 6 and lane 7 into the crossbar's row-0 samples, tw_wdata into lane 0
   * - Before the skew stage (after two ECO rounds)
     - -72.6 / -2,159.0 ps
     - -42.0 / -550.2 ps
     - lane 4 st_data into slice 8's heads through a BUFx2 wire buffer at 257 ps of slew
   * - Before the second closing round
     - -39.5 / -751.0 ps
     -
     - lane 7 into the crossbar, ctl_ld_vd into lane 0
   * - Final extraction
     - -30.6 / -193.0 ps, hold +11.5 ps (SS), +9.3 ps (FF)
     - +4.3 / 0 ps
     - lane 7 into the crossbar's row-0 samples (-30.6), tw_wdata into lanes 0 and 1 (-23.9),
       ctl_ld_vd into lane 0 (-22.1)

Global route left no overflow (31.4% of the capacity used, run 8 31.5%), and detailed routing and every
ECO round ended with no router violation. The final figure is against the budgets, so run 9 misses the
budgets by at most 30.6 ps at the top's own side, where run 8 missed them by up to 272 ps.

The chain buffers take about 100 to 130 ps a row at SS (BUFx16f driving about 111 um of wire and two
lane pins), about 1 ps/um, which leaves the broadcast to row 0 with little room: tw_wdata_q[20] reached
lane 1 at 1,286 ps (propagated, after the global-route repair) against a required 1,230 ps. The wire of
each hop, on whatever layer the router gives it, sets that speed.

Sign-off
--------

``signoff run signoff/barrow_vpu.toml -j 10 -D top_dir=build/barrow_vpu_9 --out build/signoff/barrow_vpu_9``
at 0accb35's sign-off files (the same as d033f66's), through the lanes' measured views:

.. code-block:: text

   FAIL  electrical   fail capacitance/func/FF: 1 pins over; worst u_lane0/st_data[8] 20.24 fF (at most 20)
   FAIL  slack        fail setup/func/SS: -0.002413 ns (at least 0), st_ready to
                      u_west_port.g_slot[15].select_q$_SDFF_PN0_/D; 1 of 15384 endpoints miss
   FAIL  clocks       fail port_skew/func/SS/vclk: 0.052282 ns (at most 0.050863),
                      u_west_port.g_slot[9].head_a_q[7]$_SDFFE_PN0P_/CLK at 0.6515, mean 0.5992
   FAIL  drc          fail rule/V1.S.2: 1 ... at (154.76, 383.03) in barrow_vpu
   SIGNOFF FAIL barrow_vpu (not signed off): 26 passed; failed: drc, slack, clocks, electrical

Hold passes at +7.7 ps, and TT, FF and shift setup pass. Every lane-boundary path meets in sign-off,
as in run 8. The four misses, and their causes:

* Port skew: the useful-skew stage delayed two store head registers, which drive st_data, by one
  buffer each (skew_20 in front of head_a_q[7] of slot 9), because their setup missed against the
  budget view's store clock-to-output. The stage did not know the port-skew window. It now keeps
  every vclk port register 8 ps inside it (0accb35).
* Load: the closing stage saw u_lane0/st_data[8] under 90% of 20 fF in the flow's extraction, and
  sign-off's read 20.24 fF. The closing stage now buffers lane outputs above 80% and checks again after
  its sizing (0accb35).
* Setup: st_ready into slice 15's select flop, -2.4 ps, through a long strip wire (wire4652, 68.6 ps)
  and an AO21x2 with five loads. Not a lane path.
* DRC: the V1.S.2 marker of run 8, at the same place: the clock tree and the clock gates of the north
  region are placed as in run 8, and the router put the same VIA12 beside the same ICGx8DC. Run 8's
  last-fix line for it was taken out of flow/top/fixes.txt before this run, since it named run 8's
  layout.

No last fixes were made on run 9. Its lane (lane v7) came from a synthesis that does not repeat
(5a370bf), so run 9 cannot be rebuilt from a clean checkout; it is the trial that shows what the
budget views do, and the closing run is made from a clean checkout with the stages above.

Flat timing
-----------

``make flat-timing FLAT_DIR=build/flat9 FLAT_TOP_OUT=build/signoff/barrow_vpu_9
FLAT_LANE_OUT=build/signoff/vpu_lane_r8 TOP_DIR=build/barrow_vpu_9`` (excerpt in
runs/flat_timing_9_excerpt.txt):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Run 8 (flat8)
     - Run 9 (flat9)
   * - func SS setup
     - -33.9 ps, ctl_imm into lane 1
     - -2.4 ps, st_ready into slice 15 (the sign-off path, not a lane path)
   * - Worst hold
     - +6.0 ps
     - +6.0 ps (FF), +7.7 ps (SS)
   * - Lane rows over budget, func SS / func FF / shift SS / shift FF
     - 18 / 17 / 22 / 18
     - 5 / 1 / 9 / 1
   * - ctl_ at the row-0 pins (budget 600 ps)
     - 872.5 ps
     - 619.5 ps (lane 0), 600.4 ps (lane 1)
   * - tw_ (budget 600 ps)
     - 670.8 ps
     - 621.3 ps
   * - xbo_data (budget 700 ps)
     - 752.8 ps
     - 690.1 ps, within
   * - Early side of xbi_data and ld_data at FF (budget 20 ps)
     - down to 2.5 ps
     - within
   * - Lane register latency from the pin at SS (flat, midpoint)
     - 270.3 ps
     - 270.4 ps (lane 0)

The flat run now agrees with the top's sign-off on the worst path (-2.4 ps both), so the top's
sign-off through the measured views and flat timing differ by less than 2% of the period there.
What is left over budget: the broadcast to the row-0 lanes (ctl_ 19.5 ps, tw_ 21.3 ps), u_lane0
st_data[8] (slew 91.5 against 85.9 ps and 20.1 fF, the sign-off load miss), and in shift the tw_rdata
rows (up to 798 ps against 600). In func the top times tw_rdata over two cycles and the table counts
it so; the shift SDC has no such exception, so the table compares the same wire with the one-cycle
budget.

A clean checkout and lane v8
----------------------------

The lane was built again from a fresh clone with an empty build folder (``make lane-gds lane-abstract``
at 193d481), to start the closing run from a clean checkout. Its netlist differed from lane v7's: the
same cells and nets (the sorted lines of both netlists are equal), but the feedthrough buffers that
insbuf adds came in another order, with other numbered names, and every stage after synthesis differed.
Two more syntheses of the same files gave two more orders, so lane synthesis did not repeat, and this
also explains why four lane placements of one commit had given WNS from +1.6 to +9.2 ps. Top synthesis
had repeated (runs 6, 8 and 9 have the same netlist), by luck of its connection order.

Synthesis now names the feedthrough buffers after their nets and sorts the design before writing it
(5a370bf). Six lane syntheses then gave identical netlists, and a second lane placement from scratch
gave an identical database (2_pdn.odb and 3_place.odb compared byte for byte).

Lane v8 is ``make lane-gds lane-abstract`` from an empty build folder at 5a370bf. Its flow ends at
+18.4 ps setup at SS and +3.1 ps hold at FF, and ``signoff run signoff/vpu_lane.toml -j 6`` in that
checkout gives SIGNOFF PASS vpu_lane (28 passed, the record check within 2% of runs/signoff.csv on its
16 figures; setup +18.4 ps, hold +3.1 ps, 3,966.5 um2, 6.21 mW). Top run 10 was made on lane v8 in the same
checkout by ``make top-gds``, with the skew and closing changes of 0accb35. Its skew stage left the
store head registers of slice 9 alone as port registers (1,795 port registers, mean 639.1 ps). Its first
closing round stopped in detailed routing with DRT-1231 on
u_crossbar.g_lane[3].g_sample[1].sample_q[3]/SI, a pin that the stage had not touched; the closing
stage now routes every signal wire again from its guides when that happens, which has not run yet.
A trial global route of run 9's tree database with M3 made scarcer in the spine (region adjustment
0.8), to push the long vertical nets up, had not finished after 45 minutes and was stopped.

Next
----

* The broadcast to row 0 is about 20 ps over at the flop-to-pin wire: each chain hop takes 89 to
  125 ps in flat timing (BUFx16f driving 35 to 37 fF, of which about 90 ps is the wire). Decoding the
  wires of the 472 chain nets in run 9's final layout puts 17% of their length on M3 and 27% on M4,
  against 25% on M7. With the platform's per-um values a 111 um hop has about 70 ps of wire delay on
  M3 and about 25 ps on M7, so keeping the chains on M5 to M7 would take well over 100 ps off row 0.
  The flow has no per-net layer range (set_min_layer and set_max_layer act on the whole block), so this
  needs a first global route of the chain nets alone on M5 to M7 (set_nets_to_route) before the rest.
  The flop's own QN into an INVx2 (60 ps at 119 ps of slew) is the other slow stage.
* The two-cycle exception of the twiddle read in the shift SDC as well, with the same testbench
  assertion, so that the shift table reads the path as the func one does.
* The closing run from a clean checkout (lane v8 and top run 10, below in runs/README.md).
