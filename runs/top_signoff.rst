Top level: first whole sign-off
===============================

Two routed tops went through sign-off in this pass. Both use the RTL frozen at ec1caf7 (the circular
store queue and the three-flop reset synchronizers) and the balanced clock tree of
top_clock_tree_2.rst.

Run 3, without the buffer chains
--------------------------------

Routed in 20 minutes on eight threads with no violations, then an ECO on its own extraction (906 cells
resized, 241 hold buffers; setup by sizing only, because rebuffering on the routed database stopped
with RSZ-0074) and the final stage::

    flow's extraction, func   SS setup -188.5 ps (TNS -5,089)   SS hold +13.5 ps   FF hold +1.0 ps

`signoff run signoff/barrow_vpu.toml --out build/signoff/barrow_vpu.v3` was stopped after 21 minutes,
once run 4 was ready; by then lock, size, design, structure, lvs, crossings, equiv, bench, grid,
placement, macros, parasitics, corners and coverage had passed, and it had found the two kinds of miss
that run 4 repeats (electrical and slack, below) and the scan inputs' hold in shift (-108.2 ps at SS),
which the functional SDC had hidden from every repair by a false path. That false path is now setup
only (ad503e6).

Run 4, with the buffer chains
-----------------------------

build/barrow_vpu_v4, the flow of 796ea3a through routing. The ECO stage, now run with the SDC of ad503e6,
first stopped on overflow where its 84 hold buffers clustered (GRT-0116), and with that allowed, its
detailed route stopped with DRT-1231 (a pin without an access point, on the SI pin of a crossbar flop it
had not touched). The final stage therefore read the routed database (TOP_ECO=0, cc9a787)::

    flow's extraction, func   SS setup -88.4 ps (TNS -6,360)   SS hold -76.4 ps   FF hold -52.4 ps

`signoff run signoff/barrow_vpu.toml -D top_dir=build/barrow_vpu_v4 --record` (started at cc9a787) is
the run that the README and signoff/pending quote: SIGNOFF FAIL, 25 checks passed, slack, clocks,
electrical and levels failed, and its figures went into runs/signoff.csv. Among the figures: power
52.95 mW on the workload (the lanes 49.72 mW of it), IR drop 0.31%, clock latency 561 ps at SS,
port skew 42.9 ps, DRC 0 in the KLayout deck (3,228 s), 41,989 placed cells at the top. levels
failed because the run took the lane's earlier PASS, older than this session's testbench; the lane's
rerun (SIGNOFF PASS vpu_lane) ended during the run, and `--only levels` afterwards passed. What
failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup func SS
     - -88.4 ps, 189 of 14,023 endpoints, TNS -6.05 ns
     - worst on lane xbo_data into the crossbar's sample flops; at global route the worst were
       st_ready into the read pointers of slices 0 to 2 (-50.5 ps)
   * - slack, output setup func SS
     - -23.8 ps, 23 of 548 endpoints
     - read pointer through the six-way selection to st_data
   * - slack, hold func and shift
     - -74.3 ps (SS), -50.3 ps (FF)
     - scan_in[16] to its first flop, never repaired (see run 3)
   * - electrical, slew
     - 2,582 pins over 0.32 ns at SS, worst 1.03 ns
     - the plain channel wires between the lanes' st_data and ld_data pins and the strip, up to about
       250 um without a buffer from an east lane; repair is kept off them
   * - clocks, clock-pin slew at TT
     - 116.2 ps against 60 ps, 4,072 of 5,936 pins
     - each upsized clock gate (ICGx4) drives up to 40 registers over up to 50 um with no buffer
       below it; the port-skew item of the same check passed
   * - electrical, capacitance
     - 38 pins over 46.08 fF, worst 62.9 fF
     - the strip's load registers driving those wires

Flat timing
-----------

`make flat-timing FLAT_LANE_OUT=build/signoff/vpu_lane.final` (excerpt in flat_timing_excerpt.txt) read both final netlists, sign-off's
SPEF of the top and each lane's SPEF at its instance, at SS and FF in func and shift (build/flat).
Every loaded net was annotated (8,947 drivers without loads were not: 8 x 1,111 dangling lane outputs,
the 33 unread inputs and one dangling buffer)::

    func SS    setup -258.9 ps (TNS -62,433)   hold -74.3 ps
    func FF    setup  +32.4 ps                 hold -52.7 ps (TNS -1,272)
    shift SS   setup  +80.4 ps                 hold -68.5 ps
    shift FF   setup +416.0 ps                 hold -52.7 ps

The worst setup path in flat timing, u_lane1 tw_rdata[21] to the dispatcher's host response register,
does not show at the top, which reads the lane through its abstract. In flat timing the lane register
is clocked at 737.3 ps and the north register at 522.6 ps, 215 ps apart, where the tree was balanced
to put both near 598 ps: the abstract gives the lane's insertion delay as one fixed figure (175 to
229 ps at SS), whatever the slew at its clock pin, and the top's balance rests on that figure. The
path then spends about 330 ps in four repeaters over the 400 um to the north region.
The worst FF hold path runs from a load register in the strip to lane 2's load_data over the channel,
where no hold buffer may stand. Both are open.

Scan simulation
---------------

`make scan-sim-top` on the final netlists of run 4 and the lane (build/tests/scan_v4): 284,125 cells,
30,260 scan flops in 21 chains (16 lane chains of 1,521, top vclk chains of 1,448, 1,448, 1,448 and
1,447, the hclk chain of 133). Every chain shifted its pattern through at its traced length, and at
the capture edge (3,107) every predicted flop took the predicted value: SCAN PASS, 0 wrong. The flops
left unpredicted are the lanes' SRAM read registers and 27 flops of the crossing fed by synchronizers.
