ECO 1 trials: the illegal-op record register
============================================

ECO 1 adds ILLEGAL_INFO (Barrow-VPU interface, Registers) to Release 1.2 by a script on the routed top,
so that `make` still rebuilds Release 1.2 itself. This record covers the work up to the first trials.
The run on Release 1.2's own final database has not been made yet, because the clean rebuild of that
database (started with an empty build folder on a new machine) was still in its closing ECO rounds
when this record was written. Every figure below comes from a trial on an earlier database of that same
rebuild, and none of them is a sign-off figure.

What the ECO consists of
------------------------

* eco/rtl.patch (dispatcher and AHB decoder) and eco/tb.patch, applied by `make eco-src` to a copy in
  build/barrow_vpu_eco1/src, whose design.json names the copy.
* `make eco-synth` synthesizes the copy with the top's own synthesis settings, and `make eco-patch`
  (flow/eco/patch.py) compares every register's next-state function in the old and new synthesized
  netlists, with register outputs and ports as free inputs, and copies the cones of the changed and new
  registers into a patch. A cone net that is equal to a net which still exists in the start database
  is taken from the database instead of copied.
* The physical stages (flow/eco/*.tcl, targets eco-apply to eco-gds) apply the patch with every start
  cell held, sweep the gates that no longer drive anything, stitch the new flops into scan chains
  nearby, route incrementally, repair the touched nets at SS and FF in both modes, fill and stream.

Estimates before the run
------------------------

Before the patch existed we estimated about 70 added cells (150 at most) and 300 rerouted nets at most,
and put those bounds in signoff/barrow_vpu_eco1.toml as goals. The patch computation then found more
than the RTL diff suggests:

.. list-table::
   :header-rows: 1

   * - Figure
     - Patch computation (first start database)
   * - Register next-state functions compared
     - 9,081, none undecided
   * - Changed registers
     - 30: host_resp_rdata_q bits 0 to 3 and 8 to 15, host_resp_error_q, u_ahb waiting and error_first,
       and the 15 request registers behind the clock gate whose enable (forward) changed
   * - New registers
     - 12
   * - Cells in the patch
     - 197 in the first version with reuse (709 as a plain cone copy), 141 in the later version
   * - Release netlist nets found by name in the start database
     - 40,129 of 40,198

The trial of the physical stages on the routed database before the top's ECO rounds added 179 cells
(the 141 of the patch and 38 hold buffers on the new flops' port inputs), removed 24 dead gates, moved
no start cell and touched 339 nets. 760 fillers gave way to the new cells.

Patch on Release 1.2's final database
-------------------------------------

The rebuild's top reached 6_final.odb after this record was first written, and `make eco-patch` was run
on it (the physical stages were not). It finds the same 30 changed and 12 new registers and gives 146
cells (12 flops and 134 gates), with 16 pins reconnected and 58 existing nets reused. Reuse before
remapping gives 169 cells and a plain cone copy 709. Each reused net and remapping is proved with
ABC's cec before it is taken. The 15 AHB request registers keep their data and only their clock
gate's enable is reconnected. With repair buffers to come, the goal of 150 added cells will very
likely be missed.

Physical stages on the final database
-------------------------------------

The apply stage ran on Release 1.2's rebuilt 6_final.odb in 198 s. It added 182 cells (the 146 of the
patch and 36 hold buffers on the port-fed flops), removed the same 24 dead gates as in the trials and
moved no start cell. The new flops went four each into chains 16, 17 and 18, which then hold exactly
1,600 flops. Before routing, setup at func SS read +2.9 ps on the start and -4.9 ps on
illegal_count_q[4] at the leaf trial. A frozen trial on an unrouted apply result found that removed
fillers do not count, and that the 24 removed gates and the 12 new flops must be listed under except.

Detailed routing is the open problem. On the routed test database it left 1,956 violations after 64
iterations, M2 to M4 shorts (some to VDD and VSS) in the dispatcher rows, and each DRT-1231 retry in the
same session started worse (1,309 and then 4,000 violations in iteration 0). The run on the final
database was still in detailed route when the session ended. On the broken test route, func SS setup
read -118.1 ps after repair, on host_resp_rdata_q[9], where the patch appends two gates to an already
long read-back chain, so the patch should put the ILLEGAL_INFO term earlier in the read multiplexer.
repair_timing -hold stopped with RSZ-3009, and the stage uses its own hold fixer instead.

Runs on Release 1.2's final database
------------------------------------

The rebuild's own sign-off of Release 1.2 (build/signoff_r12, at c5bd650) first gave SIGNOFF FAIL
barrow_vpu with 27 passed. DRC had one V1.S.2 marker at (154.76, 383.03), beside the same ICGx8DC gate
of lane 7's output group that runs 6 to 10e had marked there. levels failed because this machine had
no lane sign-off of its own yet, and record failed on power, which without the lane's run left out
the lanes. The rebuild is therefore not identical to run 10f, although it comes from the same
commits. We put the line back into flow/top/fixes.txt (b7984d5), ran the lane's sign-off with the
release bars (SIGNOFF PASS vpu_lane, 28 passed), and the top's last-fix stage moved the clock net's
V1 cut to (154.773, 383.175). Sign-off of the fixed database (build/signoff_r12b) then gave SIGNOFF
PASS barrow_vpu with 30 passed and the record 18 of 18 within its bounds. That database is the ECO's
start from here on.

Four runs of the physical stages followed, each from the apply stage. Detailed routing of the patch
converged in every one, in 19 to 21 minutes, with no DRT-1231.

.. list-table::
   :header-rows: 1
   :widths: 10 30 14 46

   * - Run
     - Patch and placement
     - Cells added
     - Func SS setup after routing (the flow's extraction)
   * - A
     - 146 cells; start before the last fix; mean of connections
     - 182
     - -125.5 ps on illegal_count_q[7]
   * - B
     - 163 cells (late ops inputs last); mean of connections
     - 193
     - -106.4 ps before repair and -89.4 ps after it, on host_resp_rdata_q[0]
   * - C
     - 163 cells; median of connections; isolation buffers where a new load sits over 20 um away
     - 196
     - -64.9 ps before repair and -62.7 ps after it, on the pattern table's clock gate enables
   * - D
     - 163 cells; median; isolation buffers on every new load of a net under 60 ps of slack (18)
     - 209
     - -65.4 ps before repair and -14.8 ps after it, on host_resp_rdata_q[12]

Run A's detailed route went from 2,338 violations to none in five iterations. The session before had
stopped its route on a test database at 1,956, and we first blamed the incremental global route, which
skips every net that already has wires and so sees an empty die. A full global route ahead of it
routed no net at all, and the apply stage gave a byte-identical database without it, so it was taken
out again. The earlier failure stays unexplained, apart from its DRT-1231 retries.

Run A failed setup on the new counter. Its path came from ops_data[46], whose input delay is 410 ps,
through Release 1.2's hold buffers and AO21, and then through five new gates (INV, OR5, OR5, OR4,
AOI211) at 1,647.5 ps against 1,522.0 ps required. ABC maps for depth as if every input arrived at
once, so it folded the transfer into the saturation's carry chain. The RTL patch now keeps
illegal_transfer and the saturating step as nets, and the patch computation refuses a resynthesis that
moves any input further from a patched pin. In run B the counter and opcode flops had +49 to +134 ps
before routing.

Run B failed on the read path. host_resp_rdata_q[0] arrived at 1,663.5 ps against 1,574.0 ps, where
the start had +36.6 ps. A new OR5 read the read multiplexer's AO221 net (_56677_) from 77 um away, so
that gate carried 17.8 fF, and the two new last gates stood 20 um east of their flop, pulled by that
input through the mean of their connections. Run C placed each new cell at the median of its
connections, with a register pin that it drives counted three times, and put a buffer beside the driver
where a new load was more than 20 um away and the driver had under 60 ps of slack (5 buffers).

Run C moved the misses to paths that the ECO does not change. 52 endpoints were under 0 ps after
repair: 28 clock gate enables of the pattern table, 17 bits of holding_q, 6 of host_resp_rdata_q and
one west-port register. All of them pass through the host offset decode, whose AND4 _53542_ went from
4 loads and 3.9 fF at the start to 16 loads and 12.6 fF, and from 65.1 ps to 116.6 ps. The worst clock
gate enable had +28.7 ps at the start and -62.7 ps in run C. The new loads were all within 20 um. Run D gives every new load of a net with under 60 ps of slack at the start a
buffer beside its driver (BUFx4 for more than three loads), so that the start's paths see their old
load plus one pin.

Run C's layout went through the remaining stages and a sign-off run (build/signoff/eco1_run_a),
which we stopped once run D's layout was there. Up to then it passed lock, size, design, structure,
frozen, lvs, equiv, crossings, coverage, corners, power, exceptions, sdc and ir, and failed slack
with 52 of 15,408 endpoints under 0 ps.

Run D is the ECO's result. Before repair its misses were the new opcode and count flops behind the ops
port (-65.4 ps), which sizing mended, and TNS had gone from -1,454.9 ps in run C to -376.0 ps. After the
repair stages, the reroute and fill, the final stage reads these figures on its own extraction,
against the start as sign-off saw it (build/signoff_r12b).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Start (sign-off of Release 1.2's rebuild)
     - Run D (final stage, the flow's extraction)
   * - Setup, func SS
     - +2.9 ps
     - -15.9 ps (TNS -20.2 ps), on host_resp_rdata_q[12]; -2.2 ps on u_west_port.g_slot[3].read_q[2]
   * - Hold, func FF
     - +5.8 ps
     - -0.0 ps
   * - Setup and hold, shift
     - setup +14.0 ps at SS, hold +5.8 ps at FF
     - after the shift repair: setup +13.4 ps at SS, hold -2.2 ps at FF
   * - Port skew, vclk, SS / TT / FF
     - 35.7 / 44.3 / 49.0 ps
     - 36.0 / 43.4 / 48.1 ps (the flow's measure)
   * - Cells added, removed, moved
     -
     - 209 (163 of the patch, 18 isolation and 28 hold buffers), 17, 0
   * - Detailed route of the patch, and the reroute after repair
     -
     - 315 nets changed, 1,872 violations in the first iteration, none after five; the reroute
       finished clean in 20 minutes

Sign-off of run C's layout matched the flow's figure to the picosecond (-62.8 ps against -62.7 ps on
the same clock gate enable), so we expect sign-off to read run D close to the table above.

Sign-off of run D
-----------------

.. image:: eco1_run_d.png
   :width: 150

Run D's layout (drawn by flow/picture.py): the ECO's cells in red, in the north strip above lanes 6
and 7, among the dispatcher (green) and the AHB slave with its crossing (purple).

``signoff run signoff/barrow_vpu_eco1.toml --release`` on run D (at 33980d0, build/signoff/barrow_vpu_eco1)
failed slack and electrical (runs/eco1_signoff_excerpt.txt):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 473 s
           note: placement: frozen.except allows 17 changes
           note: clock_tree: frozen.except allows 12 changes
   FAIL  electrical   11 of 13 items passed, 1896 s
           fail slew/func/SS: 21 pins over; worst u_west_port.g_slot[8].load_q[23]$_DFF_P_/SI 0.4725 ns (at most 0.32), eco1_cell_27/A 0.4515 ns (at most 0.32)
   FAIL  slack        29 of 30 items passed, 1898 s
           fail setup/func/SS: -0.01588 ns (at least 0), u_dispatch.host_offset_q[3]$_DFFE_PP_/QN to u_dispatch.host_resp_rdata_q[12]$_SDFFE_PN0P_/D; 2 of 15408 endpoints miss, by 0.02017 ns in all

The setup figure is the final stage's to 0.1 ps. The worst slews sit on the output of the new flop
illegal_opcode_q[0], an SDFHx1 that drives its own logic and, through the scan stitch, the chain's long
link to the west port. The others are start nets whose drivers had 60 ps of slack or more and so got
no isolation buffer for their new loads. The next run should buffer each new flop's scan link, decide
isolation by slew as well as by slack, and give the read path's last two gates a stronger size or a
single gate where the start had one.

Own checks on run D (``make eco-checks``): the four-state bench with a read of ILLEGAL_INFO (XPROP PASS),
the latency bench (LATENCY PASS, load 3 and permute 7 cycles in the farthest lane), and the scan
simulation, which traced all 21 chains with the lengths it expected (16 to 18 at 1,600) and shifted the
lane's 2 chains (SCAN PASS). The top's 21 chains then shifted with
those lengths and captured as predicted (SCAN PASS), the correlation report passed and the top
floorplan check passed. Flat timing (build/flat_eco1) failed: func SS -15.9 ps as in sign-off, four
lane budget rows over (ctl_ into lanes 0 and 1 at 646.4 and 645.3 ps against 600 ps, tw_ at 624.7
and 618.0 ps), and negative slack at shift FF. We have not run flat timing on Release 1.2's rebuild,
so we do not know yet whether the rows over come from the ECO or from the rebuild, which is not
identical to run 10f.

The final verdict was SIGNOFF FAIL barrow_vpu_eco1, 27 passed, failed slack, clocks (clock-pin slew
62.0 ps at TT against 60 ps on 7 pins of a leaf that took new flops), electrical and record (an error,
since this configuration has no recorded figures yet). frozen, goals (6 of 6), drc in the default
draw, lvs, equiv, rtl, gatesim and mutants passed.

What failed or is unchecked
---------------------------

* Setup (-15.9 ps) and slew (21 pins) of run D, above, so ECO 1 is not signed off.
* No DRC draw with a further seed was run. One draw of the deck's 245 windows takes about 5.7 CPU
  hours, so the ten draws that we want on the ECO'd GDS need a session of their own. The default draw
  of run D's sign-off is the only DRC run on an ECO'd layout.
* The earlier non-converging detailed route on a test database (1,956 violations after 64 iterations)
  is not explained. None of the four runs on the final database showed it.
* The seed 2 survivor in the crossing (busy stuck at 0) has no proof (doc/verification.rst).
