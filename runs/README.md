# Runs

One row a run that reached a stage, newest last. Slack is at SS (0.63 V, 100 C) with 5% OCV and
30 ps setup uncertainty, ideal clock before the tree. Records of the runs that decided something are
beside this file.

| Run | Commit | Level | Stage reached | WNS (ps) | TNS (ps) | Hold WNS (ps) | Overflow | DRC | Cell area (um2) | Record |
|---|---|---|---|---|---|---|---|---|---|---|
| lane-place 1 (no repair_timing) | 88937d6 | vpu_lane | placement | -107.8 | -43,769.7 | | | | 3,788 | lane_twiddle_path.rst |
| lane-place 2 | 88937d6 | vpu_lane | placement | +3.4 | 0 | +19.0 | | | 3,792 | lane_twiddle_path.rst |
| lane-place 3 (no repair_timing) | 0d4b62c | vpu_lane | placement | -7.7 | -10.4 | +19.1 | | | 3,830 | lane_twiddle_path.rst |
| lane-place 4 | 0d4b62c | vpu_lane | placement | +5.4 | 0 | | | | 3,831 | lane_twiddle_path.rst |
| top-place 1 (before repair_timing) | 7be4c36 (RTL) | barrow_vpu | placement | -274.6 | -7,067.1 | | | | | top_ops_ready.rst |
| top-place 1 | 7be4c36 (RTL) | barrow_vpu | placement | -0.42 | -1.45 | | | | | top_ops_ready.rst |
| top-place 2 (before repair_timing) | 0a45801 | barrow_vpu | placement | -228.5 | -8,716.8 | | | | | top_ops_ready.rst |
| top-place 2 | 0a45801 | barrow_vpu | placement | -2.44 | -2.44 | | | | | top_ops_ready.rst |
| lane sign-off 1 | e28fe99 | vpu_lane | GDS, full sign-off | +18.1 | 0 | +6.4 (FF) | 0 | 0 | 3,981 | lane_signoff.rst |
| lane sign-off 2 | e28fe99 and the stitch fix | vpu_lane | GDS, full sign-off | +18.6 | 0 | +6.0 (FF) | 0 | 0 | 3,981 | lane_signoff.rst |
| lane sign-off 3 (--record), 4 | 487af3c | vpu_lane | GDS, full sign-off | +18.6 | 0 | +6.0 (FF) | 0 | 0 | 3,981 | lane_signoff.rst |
| top-cts | e28fe99 | barrow_vpu | clock tree | -239.7 | -13,418 | -59.9 | | | | top_clock_tree.rst |
| top-grt | e28fe99 | barrow_vpu | global route | -215.4 | -14,840 | -72.9 | 0 | | | top_clock_tree.rst |
| top-route, top-final | e28fe99 and later | barrow_vpu | GDS (extracted) | -216.0 | -20,186 | -78.5 (SS), -66.5 (FF) | 0 | 0 (router) | | top_clock_tree.rst |
| top-cts 2 (shift queue) | 12198b1 without the queue change | barrow_vpu | clock tree, second structure | -205.8 | -16,088 | +14.0 (SS), +5.7 (FF) | | | | top_clock_tree_2.rst |
| top-cts 3 | 12198b1 | barrow_vpu | clock tree | -255.4 | -7,035 | +10.8 (SS), +4.8 (FF) | | | | top_clock_tree_2.rst |
| top-grt 3 | 12198b1 | barrow_vpu | global route | -170.0 | -8,888 | +5.9 (SS), +0.9 (FF) | 0 | | | top_clock_tree_2.rst |
| top-route 3, eco, final | 12198b1, ECO by sizing from 796ea3a | barrow_vpu | GDS (extracted, before sign-off) | -188.5 | -5,089 | +13.5 (SS), +1.0 (FF) | 0 | 0 (router) | | top_signoff.rst |
| top-place 4 (buffer chains) | 796ea3a | barrow_vpu | placement | -17.9 | | | | | | top_clock_tree_2.rst |
| top-cts 4 | 796ea3a | barrow_vpu | clock tree | -63.7 | -1,215 | +10.8 (SS), +3.6 (FF) | | | | top_clock_tree_2.rst |
| top-grt 4 | 796ea3a | barrow_vpu | global route | -50.5 | -1,707 | +10.7 (SS), +2.2 (FF) | 0 | | | top_clock_tree_2.rst |
| top-route 4, final (TOP_ECO=0) | 796ea3a, SDC of ad503e6, final of cc9a787 | barrow_vpu | GDS (flow's extraction) | -88.4 | -6,360 | -76.4 (SS), -52.4 (FF) | 0 | 0 (router) | | top_signoff.rst |
| top sign-off 4 (--record) | started at cc9a787 | barrow_vpu | GDS, full sign-off (FAIL: slack, clocks, electrical, levels) | -88.4 | -6,046 | -74.3 (SS), -50.3 (FF) | 0 | 0 | 6,333 | top_signoff.rst |
| lane sign-off 5 | cc9a787, lane GDS of 487af3c | vpu_lane | full sign-off, PASS | +18.6 | 0 | +6.0 (FF) | 0 | 0 | 3,981 | lane_signoff.rst |
| lane v6a (budgets 30/100 ps, 20 fF, BUFx2 port buffers) | ba8cf42 | vpu_lane | GDS (flow's extraction) | -7.0 | -7.0 | +4.9 (FF) | 0 | | | top_trials_5.rst |
| lane v6c (600 ps budgets, BUFx4 output buffers) | ef3d870 | vpu_lane | GDS (flow's extraction) | +12.4 | 0 | +6.3 (FF) | 0 | | | top_trials_5.rst |
| top trials x1 to x9 | 51dd5a0 to 05a993a | barrow_vpu | placement to global route | see record | | | not finished (x1, x3, x8) | | | top_trials_5.rst |
| ECO test on run 4's routed top (wires destroyed, guides kept) | 2b6ea38, old lane view | barrow_vpu | ECO route | -224.7 to -38.7 | -41,670 to -592 | -76.4 to +13.2 (SS), -52.4 to +8.7 (FF) | | 0 (router) | | top_trials_5.rst |
| lane v7 (driving cells back for sign-off) | 66803ac | vpu_lane | GDS (flow's extraction) | +20.9 | 0 | +5.7 (FF) | 0 | | | top_trials_5.rst |
| lane sign-off 6 | ebf5a8c, lane v7 GDS | vpu_lane | full sign-off, PASS (28 checks) | +20.9 | 0 | +5.7 (FF) | 0 | 0 | 3,963 | top_trials_5.rst |
| top run 5 place (groups beside their rows) | e94a6e0 to ebf5a8c | barrow_vpu | placement | -211.8 | -57,472 | | | | | top_trials_5.rst |
| top run 5 cts | ebf5a8c | barrow_vpu | clock tree | -220.6 | -63,392 | +10.5 (SS), +8.7 (FF) | | | | top_trials_5.rst |
| top run 5 grt | ebf5a8c | barrow_vpu | global route | -134.1 | -26,701 | -1.4 (SS), -0.3 (FF) | 0 | | | top_trials_5.rst |
| top run 5 route, ECO, final | ebf5a8c | barrow_vpu | GDS (flow's extraction) | -199.2 | -29,365 | +9.5 (SS), +8.3 (FF) | 0 | 0 (router) | | top_trials_5.rst |
| top sign-off 5, partial (lock, parasitics, corners, slack, clocks, electrical, routing, size) | ebf5a8c | barrow_vpu | GDS, partial sign-off (FAIL: slack, clocks; electrical open) | -196.5 | -28,280 | +14.4 (SS), +8.3 (FF) | 0 | not run | | top_trials_5.rst |
| flat timing 5 | ebf5a8c, lane sign-off 6 | both | final netlists, SS and FF, func and shift | -196.5 | -28,835 | +14.4 (SS), +6.0 (FF) | | | | flat_timing_excerpt.txt |
| lane sign-off 7 (--record) | e3b7f85, lane v7 GDS | vpu_lane | full sign-off, PASS (27 checks); the top's levels check then found the top RTL edited during its bench, so it was run again as lane sign-off 8 | +20.9 | 0 | +5.7 (FF) | 0 | 0 | 3,963 | top_trials_6.rst |
| top run 6 place | e3b7f85, flow 57b4a03 | barrow_vpu | placement | -2.8 | -12.6 | | | | | top_trials_6.rst |
| top run 6 cts | e3b7f85, flow 57b4a03 | barrow_vpu | clock tree | -43.7 | -672.8 | +11.4 (SS), +7.8 (FF) | | | | top_trials_6.rst |
| top run 6 grt | e3b7f85, flow 57b4a03 | barrow_vpu | global route | -41.9 | -445.3 | +2.3 (SS), -1.3 (FF) | 0 | | | top_trials_6.rst |
| top run 6 route, ECO round 1, final | e3b7f85, flow 57b4a03 | barrow_vpu | GDS (flow's extraction) | -36.2 | -243.7 | +6.7 (SS), +8.5 (FF) | 0 | 0 (router) | | top_trials_6.rst |
| top run 7 (store-port variant, not taken) | RTL not committed, flow 57b4a03 | barrow_vpu | GDS after one ECO round (flow's extraction) | -106.1 | -4,215.9 | +27.1 (SS), +7.4 (FF) | 0 | 0 (router) | | top_trials_6.rst |
| top run 6, ECO round 2, final | 94cf95b | barrow_vpu | GDS (flow's extraction) | -32.4 | -156.4 | +11.7 (SS), +7.7 (FF) | 0 | 0 (router) | | top_trials_6.rst |
| top sign-off 6 (--record) | 94cf95b | barrow_vpu | GDS, full sign-off (FAIL: slack, drc, levels; clocks only on stale pending rows; electrical open) | -32.4 | -222.2 | +7.7 (FF) | 0 | 1 (V1.S.2) | 7,926 | top_trials_6.rst |
| top run 6, ECO round 3 with 40 ps setup margin (not taken) | 94cf95b | barrow_vpu | GDS (flow's extraction) | -28.7 | -90.1 | +8.4 (SS), +8.6 (FF) | 0 | 0 (router) | | top_trials_6.rst |
| top run 6s (useful-skew stage after round 2) | d1fdbab | barrow_vpu | GDS (flow's extraction) | -3.8 | -3.8 | +11.6 (SS), +0.8 (FF) | 0 | 0 (router) | | top_trials_6.rst |
| lane sign-off 8 (--record) | d1fdbab, lane v7 GDS | vpu_lane | full sign-off, PASS (27 checks) | +20.9 | 0 | +5.7 (FF) | 0 | 0 | 3,963 | top_trials_6.rst |
| top sign-off 6s (--record) | d1fdbab | barrow_vpu | GDS, full sign-off (FAIL: drc, 1 marker; open: slack, electrical; 26 passed) | -12.0 | -51.6 | +0.8 (FF) | 0 | 1 (V1.S.2) | 7,929 | top_trials_6.rst |
| flat timing 6s | d1fdbab, lane sign-off 8 | both | final netlists, SS and FF, func and shift | -32.3 | -216.3 | +0.8 (FF) | | | | flat_timing_excerpt.txt |
| top run 6c (run 6s's skew database through the closing stage, 4 threads) | 2780191 | barrow_vpu | GDS after two closing rounds (flow's extraction) | -11.0 | -29.2 | +12.9 (SS), +10.1 (FF) | 0 | 0 (router) | | top_trials_8.rst |
| top sign-off 6c, partial (slack, electrical, drc) | 2780191 | barrow_vpu | GDS (FAIL: electrical only on stale pending rows; open: slack -10.7 ps, drc 1 V1.S.2) | -10.7 | -26.8 | +10.1 (FF) | | 1 (V1.S.2) | | top_trials_8.rst |
| top run 8 place, cts | e3b7f85, flow 615620e | barrow_vpu | placement, clock tree (identical to run 6) | -43.7 | -672.8 | +11.4 (SS), +7.8 (FF) | | | | top_trials_8.rst |
| top run 8 grt | flow 78f1113 | barrow_vpu | global route | -69.8 | -1,441.9 | +7.0 (SS), +4.6 (FF) | 0 | | | top_trials_8.rst |
| top run 8 route, ECO rounds 1 and 2 | flow 78f1113 | barrow_vpu | routed, extracted after round 2 | -42.0 | -550.2 | +11.2 (SS), +8.9 (FF) | 0 | 0 (router) | | top_trials_8.rst |
| top run 8 skew, closing rounds 1 and 2 | flow f8ff3c6 | barrow_vpu | GDS (flow's extraction) | +4.3 | 0 | +11.5 (SS), +9.9 (FF) | 0 | 0 (router) | | top_trials_8.rst |
| top sign-off 8, partial (slack, electrical, drc, clocks, routing) | f8ff3c6 | barrow_vpu | GDS (FAIL: shift SS -0.2 ps on vrst_n; stale pending rows; open: 1 V1.S.2) | -0.2 (shift) | -0.2 | +8.9 (FF) | | 1 (V1.S.2) | | top_trials_8.rst |
| top run 8 last fixes (fixes.txt) | f17165d | barrow_vpu | GDS (flow's extraction) | +4.3 | 0 | +11.5 (SS), +9.9 (FF) | 0 | 0 (router) | | top_trials_8.rst |
| flat timing 8 | f17165d, lane sign-off 8 | both | final netlists, SS and FF, func and shift | -33.9 | -193.7 | +6.0 (FF) | | | | flat_timing_excerpt.txt |
| top sign-off 8 (--record) | f17165d | barrow_vpu | GDS, full sign-off: SIGNOFF PASS barrow_vpu (29 checks) | +4.7 | 0 | +8.9 (SS), +9.9 (FF) | 0 | 0 | 7,965 | top_trials_8.rst, top_signoff_8_excerpt.txt |
| top trial 9b (budget views, no lane chains) | 193d481 | barrow_vpu | placement | -84.9 | -542.9 | | | | | top_trials_9.rst |
| top trial 9a (budget views, lane chains, before the derate correction) | 193d481 | barrow_vpu | placement | -12.1 | -95.6 | | | | | top_trials_9.rst |
| top run 9 place, cts | d033f66 | barrow_vpu | placement, clock tree (budget views) | -49.3 | -736.7 | +11.4 (SS), +7.8 (FF) | | | | top_trials_9.rst |
| top run 9 grt | d033f66 | barrow_vpu | global route (budget views) | -56.2 | -1,953.6 | +5.1 (SS), -12.5 (FF) | 0 | | | top_trials_9.rst |
| top run 9 route to the last closing round | d033f66 | barrow_vpu | GDS, flow's extraction through the budget views | -30.6 | -193.0 | +11.5 (SS), +9.3 (FF) | 0 | 0 (router) | | top_trials_9.rst |
| top sign-off 9 | d033f66 (sign-off files of 0accb35) | barrow_vpu | GDS, full sign-off (FAIL: drc 1 V1.S.2, slack, clocks port skew 52.3 ps, electrical 1 pin 20.24 fF; 26 passed) | -2.4 | -2.4 | +7.7 (SS) | 0 | 1 (V1.S.2) | 8,097 | top_trials_9.rst |
| flat timing 9 | d033f66, lane sign-off 8 | both | final netlists, SS and FF, func and shift (budget rows over 5, 1, 9, 1) | -2.4 | -2.4 | +6.0 (FF) | | | | flat_timing_9_excerpt.txt |
| lane v8 (clean checkout, stable synthesis) | 5a370bf | vpu_lane | GDS, flow's extraction | +18.4 | 0 | +3.1 (FF) | 0 | 0 (router) | | top_trials_9.rst |
| lane sign-off v8 (clean checkout, build/signoff/vpu_lane_v8 of that checkout) | 5a370bf | vpu_lane | full sign-off: SIGNOFF PASS vpu_lane (28 checks) | +18.4 | 0 | +3.1 (FF) | 0 | 0 | 3,967 | top_trials_9.rst |
| lane sign-off v8 (--record, in the clean checkout of top run 10) | a30ae9c | vpu_lane | full sign-off: SIGNOFF PASS vpu_lane (27 checks) | +18.4 | 0 | +3.1 (FF) | 0 | 0 | 3,967 | top_trials_10.rst |
| top run 10 place, cts | 0accb35 (clean checkout, lane v8) | barrow_vpu | placement, clock tree (budget views) | -34.9 | -404.1 | +9.9 (SS), +8.2 (FF) | | | | top_trials_10.rst |
| top run 10 grt | 0accb35 | barrow_vpu | global route (budget views) | -60.3 | -2,077.4 | +6.8 (SS), +4.5 (FF) | 0 | | | top_trials_10.rst |
| top run 10 route, ECO rounds, skew | 0accb35 | barrow_vpu | routed, flow's extraction through the budget views | -125.8 | -1,828.7 | +10.1 (SS), +10.0 (FF) | 0 | 0 (router) | | top_trials_10.rst |
| top run 10 closing rounds (first with the DRT-1231 fallback) | a30ae9c | barrow_vpu | routed, budget views | -61.6 | -343.4 | +13.5 (SS), +10.1 (FF) | 0 | 0 (router) | | top_trials_10.rst |
| launching-flop ECO trial on run 10's skew database | b321251 | barrow_vpu | routed, budget views | -40.2 | | +10.8 (SS), +10.1 (FF) | 0 | 0 (router) | | top_trials_10.rst |
| GRT trials on run 10's tree (resistance-aware; chain nets as clock nets) | a30ae9c | barrow_vpu | global route only, func, before repair | -29.1; -83.2 | | | 0 | | | top_trials_10.rst |
| trial run 11 (sizing at placement, chains kept from unbuffering; not taken) | b321251 with two files changed | barrow_vpu | global route (stopped in detailed routing) | -82.7 | -1,907.8 | +1.0 (SS), -1.9 (FF) | 0 | | | top_trials_10.rst |
| top run 10 launching-flop ECO, last fixes, final | b321251, fixes of 69cedaf | barrow_vpu | GDS, flow's extraction through the budget views | -51.1 | -1,149.3 | +14.1 (SS), +9.7 (FF) | 0 | 0 (router) | | top_trials_10.rst |
| top sign-off 10 (--record, clean checkout) | 8a8da75 | barrow_vpu | GDS, full sign-off: SIGNOFF FAIL (slack -40.3 ps on 13 endpoints, clocks port skew 58.1 ps; 27 passed; DRC 0 markers) | -40.3 | -402.5 | +9.6 (SS) | 0 | 0 | 8,108 | top_trials_10.rst, top_signoff_10_excerpt.txt |
| flat timing 10 | 8a8da75, lane sign-off v8 | both | final netlists, SS and FF, func and shift (budget rows over 8, 1, 8, 1) | -40.3 | -402.5 | +4.7 (FF) | | | | flat_timing_10_excerpt.txt |
| flat correlation 9 and 10 | a4b566a | both | view against flat on the 20 worst lane ports: PASS (func SS setup within 6.8 and 7.4 ps) | | | | | | | flat_correlation_9_excerpt.txt, flat_correlation_10_excerpt.txt |
| trial run 12 (every chain kept from placement's unbuffering; not taken) | 19d8331 with place.tcl changed | barrow_vpu | placement (stopped in the tree stage) | -151.3 | -7,652.1 | | | | | top_trials_10.rst |
| hand-off from the clean checkout | 19d8331, run 10 and lane v8 | both | make handoff: 74 files with MANIFEST.csv (not a release) | | | | | | | top_trials_10.rst |
| top run 10b (run 10 from the skew stage, scaled port window) | 3c797d2 | barrow_vpu | GDS, flow's extraction through the budget views | -47.9 | -703.7 | +16.1 (SS), +6.6 (FF) | 0 | 0 (router) | | top_trials_10.rst |
| top sign-off 10b (--record, clean checkout) | e6a6c72 | barrow_vpu | GDS, full sign-off: SIGNOFF FAIL (electrical 1 pin 0.331 ns; open slack -7.2 ps on 4 endpoints, clocks port skew 59.6 ps on 15 registers; 26 passed; DRC 0 markers) | -7.2 | -17.7 | | 0 | 0 | | top_trials_10.rst, top_signoff_10b_excerpt.txt |
| flat timing and correlation 10b | e6a6c72, lane sign-off v8 | both | final netlists (budget rows over 9, 1, 9, 1; correlation FAIL at func FF setup, 21.1 ps on a port with 429 ps of slack) | -7.2 | -17.7 | +4.7 (FF) | | | | flat_timing_10b_excerpt.txt |
| trial: repair_timing and repair_design on run 10b's launching-flop database, measured views (not taken) | 24a6c97 | barrow_vpu | routed and extracted in a scratch folder: the estimate read +6.7 ps, the extraction -16.6 ps (EST-0027: touched nets re-estimated with no wire) | -16.6 | -185.1 | +16.1 (SS), +9.8 (FF) | | | | top_trials_10.rst |
| trial: 2W2S rule on two ld_valid chain nets (not taken) | 24a6c97 | barrow_vpu | detailed routing stopped after 6 iterations with 18 to 43 violations | | | | | | | top_trials_10.rst |
| trial: repeaters and hold repair on run 10b's launching-flop database (not taken) | e55768b in a scratch copy | barrow_vpu | routed and extracted: hold repair put two buffers on ld_valid | -76.6 | -1,984.9 | +12.1 (SS), +7.5 (FF) | | 0 (router) | | top_trials_10.rst |
| top run 10c (run 10b with the measured-view stage) | e3783f4 | barrow_vpu | GDS; the stage's own extraction through the measured views | +5.4 | 0 | +12.2 (SS), +6.3 (FF) | 0 | 0 (router) | | top_trials_10.rst |
| top sign-off 10c (--record, clean checkout) | e3783f4 | barrow_vpu | GDS, full sign-off: SIGNOFF FAIL (slack and electrical met but run 10b's pending rows held nothing; open clocks: port skew 51.2 ps at TT on load_count_q[15], 46.5 ps at SS; 26 passed; DRC pass) | met | 0 | | 0 | 0 | | top_trials_10.rst, top_signoff_10c_excerpt.txt |
| top run 10d (measured-view stage with the SS margin of 5.5 ps and LVT drives) | c20810e | barrow_vpu | GDS; the stage's own extraction through the measured views (one DRT-1231 mended on its net) | +5.4 | 0 | +12.2 (SS), +6.3 (FF) | 0 | 0 (router) | | top_trials_10.rst |
| top sign-off 10d (--record, clean checkout) | c20810e | barrow_vpu | GDS, full sign-off: SIGNOFF FAIL (clocks: port skew 51.2 ps at TT and 51.3 ps at FF on load_count_q[15], 45.4 ps at SS; 28 passed; setup, hold, electrical, DRC pass) | met | 0 | +6.3 | 0 | 0 | | top_trials_10.rst, top_signoff_10d_excerpt.txt |
| flat timing 10d | c20810e, lane sign-off v8 | both | final netlists: setup and hold met in func and shift at SS and FF; budget rows over 9, 1, 9, 1 (correlation not run) | +6.1 | 0 | +4.7 (FF) | | | | flat_timing_10d_excerpt.txt |
| top run 10e (measured-view stage judging port skew as sign-off does, at SS, TT and FF) | 1c4a33f | barrow_vpu | GDS; the stage's own extraction through the measured views (port skew 46.2, 49.1, 49.1 ps) | +5.4 | 0 | +12.2 (SS), +6.3 (FF) | 0 | 0 (router) | | top_trials_10.rst |
| top sign-off 10e (--record, clean checkout) | d270f4f | barrow_vpu | GDS, full sign-off: SIGNOFF PASS barrow_vpu, 29 passed | +5.4 | 0 | +6.3 | 0 | 0 | 8,108.5 | top_trials_10.rst, top_signoff_10e_excerpt.txt |
| lane v8 --release (clean checkout) | d270f4f | vpu_lane | full sign-off with the release bars: SIGNOFF PASS vpu_lane, 28 passed, record 16 of 16 within 2% | +18.4 | 0 | +3.1 (FF) | 0 | 0 | 3,966.5 | top_trials_10.rst |
| flat timing 10e | 3050ad7, lane sign-off v8 | both | final netlists: setup and hold met in func and shift at SS and FF; budget rows over 9, 1, 9, 1; correlation differs once (func FF setup, 21.1 against 20.3 ps) | +5.4 | 0 | +4.7 (FF) | | | | flat_timing_10e_excerpt.txt, flat_correlation_10e_excerpt.txt |
| top run 10e --release (clean checkout) | 3050ad7 | barrow_vpu | full sign-off with the release bars: SIGNOFF PASS barrow_vpu, 30 passed, record 18 of 18 within 2% | +5.4 | 0 | +6.3 | 0 | 0 | 8,108.5 | top_trials_10.rst |
| checks and hand-off of run 10e (clean checkout) | 3050ad7 | both | scan simulation (lane 2 chains, block 21 chains), four-state and latency benches, both floorplan checks PASS; make handoff: 74 files with MANIFEST.csv (Release 1.1) | | | | | | | top_trials_10.rst |
| trial: crossbar groups at their lanes' latency on run 10e (not taken) | 5546edf, scratch step of the measured-view stage | barrow_vpu | routed and extracted in a scratch folder (12 delay buffers, 24 nets); flat timing func: xbo_data rows all within (684.6 ps at worst), rows over 5 at SS and 1 at FF | +6.5 (flat) | 0 | +4.7 (flat, FF) | | 0 (router) | | top_trials_10.rst |
| trial: broadcast flops two tree levels earlier, on the crossbar trial (not taken) | 5546edf, scratch | barrow_vpu | routed and extracted in a scratch folder (10 flops); flat: ctl_imm[0] within, lanes 0 and 1 still at 611 ps on a flop not moved; setup -14.8 ps, hold -6.7 ps | -14.8 (flat) | -27.6 | -6.7 (flat) | | 0 (router) | | top_trials_10.rst |
| trial: broadcast flops on branches of their own with hold buffers, on the crossbar trial (not taken) | 5546edf, scratch | barrow_vpu | routed and extracted in a scratch folder (6 clock buffers, 10 hold buffers); port skew 84.5 ps at SS on ctl_imm_q[1] (a port register), setup -20.3 ps, hold -20.2 ps (FF); flat timing not run | -20.3 | -63.1 | -20.2 (FF) | | 0 (router) | | top_trials_10.rst |
| hand-off of Release 1.1 (clean checkout) | 458456f, run 10e and lane v8 | both | make handoff: 74 files with MANIFEST.csv, every file from checkout 458456f; all stages up to date | | | | | | | top_trials_10.rst |
| trial: lane-budget stage, second version, on run 10e's launching-flop database (not kept) | 495a3ba's stage without the hop repeaters (not committed) | barrow_vpu | routed (35 cells, 38 nets); flat timing func of its own database: every row within but ctl_imm[1] into lanes 0 and 1 (607.2, 602.8 ps); setup -7.2 ps before the measured-view stage | -7.2 (flat) | -19.4 | +4.7 (flat, FF) | | 0 (router) | | top_trials_10.rst |
| top run 10f (clean checkout, make top-gds from run 10e's launching-flop database) | e450023 | barrow_vpu | lane-budget stage, measured-view stage, last fixes (empty list), final, GDS; signoff --record: SIGNOFF PASS barrow_vpu, 29 passed; port skew 45.6, 50.5, 50.1 ps | +5.6 | 0 | +6.4 (FF) | 0 | 0 | 8,112.5 | top_trials_10.rst, top_signoff_10f_excerpt.txt |
| flat timing 10f | e450023, lane sign-off v8 | both | final netlists: setup and hold met in func and shift at SS and FF; no lane budget row over; correlation 8 of 8 agree | +5.6 | 0 | +4.7 (FF) | | | | flat_timing_10f_excerpt.txt, flat_correlation_10f_excerpt.txt |
| checks of run 10f (clean checkout) | e450023 | both | scan simulation (lane 2 chains, block 21 chains), four-state and latency benches, both floorplan checks PASS | | | | | | | top_trials_10.rst |
| make signoff of run 10f and lane v8 (clean checkout, the closing run) | 4e9b4b0 (ad74c02 for its last scripts, documents only) | both | SIGNOFF PASS vpu_lane (28 passed, record 16 of 16) and SIGNOFF PASS barrow_vpu (30 passed, record 18 of 18); four-state, latency and scan simulations, flat timing (no budget row over), correlation and both floorplan checks PASS | +5.6 | 0 | +6.4 (FF) | 0 | 0 | 8,112.5 | top_trials_10.rst |
| lane v8 and top run 10f --release (clean checkout) | 4e9b4b0 | both | SIGNOFF PASS vpu_lane, 28 passed, record 16 of 16; SIGNOFF PASS barrow_vpu, 30 passed, record 18 of 18 (Release 1.2) | +5.6 | 0 | +6.4 (FF) | 0 | 0 | 8,112.5 | top_trials_10.rst |
| hand-off of Release 1.2 (clean checkout) | ad74c02, run 10f and lane v8 | both | make handoff: 74 files with MANIFEST.csv, every file from checkout ad74c02 | | | | | | | top_trials_10.rst |
| lane v8 rebuilt on a new machine (clean checkout, empty build folder) | 9ecf849 with 3e1bc05's documents | vpu_lane | GDS, full sign-off: SIGNOFF PASS vpu_lane, 28 passed, record 16 of 16 | +18.4 | 0 | +3.1 | 0 | 0 | 3,966.5 | lane_signoff.rst |
| ECO 1 trials on the rebuild's routed top before its ECO rounds | 3463668 (work in progress) | barrow_vpu | patch applied (179 cells added, 24 removed, 0 moved); incremental detailed route stopped once after 77 min and once by DRT-1231 | | | | | | | eco1_trials.rst |
| Release 1.2's top rebuilt on a new machine, sign-off (build/signoff_r12) | c5bd650 | barrow_vpu | full sign-off of the rebuild: SIGNOFF FAIL barrow_vpu, 27 passed; one V1.S.2 marker at (154.76, 383.03), levels and record without a lane run on this machine | +2.9 | 0 | +5.8 (FF) | 0 | 1 | 8,099.5 | eco1_trials.rst |
| lane v8 --release on the new machine | c5bd650 | vpu_lane | SIGNOFF PASS vpu_lane, 28 passed, record 16 of 16 | +18.4 | 0 | +3.1 | 0 | 0 | 3,966.5 | eco1_trials.rst |
| Release 1.2's top rebuilt, last-fix line back (build/signoff_r12b) | b7984d5 | barrow_vpu | last fix, final, GDS; sign-off: SIGNOFF PASS barrow_vpu, 30 passed, record 18 of 18 | +2.9 | 0 | +5.8 (FF) | 0 | 0 | 8,099.5 | eco1_trials.rst |
| ECO 1 run A on the rebuild's final database (before the last fix) | c5bd650 | barrow_vpu | apply (182 cells added, 24 removed, 0 moved), detailed route clean in 5 iterations; func SS after routing (flow's extraction) | -125.5 | -1,334.8 | +0.8 (FF) | | 0 (router) | | eco1_trials.rst |
| ECO 1 run B (late inputs last) | b7984d5 | barrow_vpu | apply (193 cells), route clean, repair; func SS after repair | -89.4 | -1,444.6 | -0.3 (FF) | | 0 (router) | | eco1_trials.rst |
| ECO 1 run C (median placement, isolation by distance) | work in progress before 33980d0 | barrow_vpu | through GDS (196 cells added); sign-off stopped after slack: setup -62.8 ps on 52 endpoints, slew and clock-pin slew misses | -62.8 | -1,121 | | | 0 (router) | | eco1_trials.rst |
| ECO 1 run D (isolation by slack) | 33980d0 | barrow_vpu | through GDS (209 cells added, 17 removed, 0 moved); signoff run --release: SIGNOFF FAIL barrow_vpu_eco1 on slack (-15.9 ps, 2 endpoints) and electrical (21 slew pins); frozen, equiv, LVS pass | -15.9 | -20.2 | +1.0 (FF, flow) | | see record | | eco1_trials.rst, eco1_signoff_excerpt.txt |
