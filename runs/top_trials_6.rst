Top run 6
=========

Run 6 is the first top run after the store port was rebuilt with two head registers (e3b7f85). It
used the signed-off lane (lane v7) and its views, and the flow of 57b4a03 with the second ECO round of
94cf95b. The figures below are the flow's own, at SS and FF in the functional mode, with the flow's
extraction after routing.

Causes taken from the sign-off of run 5
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Sign-off of run 5
     - Cause
     - Change for run 6
   * - st_ready into the 512 head flops, -196.5 ps (334 endpoints)
     - st_ready reached 560 flops through ten buffer stages, the AND with st_valid and the head
       multiplexer, 704 ps from the pin to the flop.
     - Two head registers and a select flop in each slice (RTL, e3b7f85). st_ready reaches 117 flops.
   * - The capture enable into the entry gate enables, -192.9 ps; in shift vrst_n into the same
       enables, -108.0 ps
     - One dispatcher flop drove 80 gate enables along the strip, through an AND with the reset.
     - Each slice registers its own capture enable from the dispatcher's store stage (RTL, e3b7f85).
   * - Port skew 54.0 ps against 50.9 ps on 48 head flops
     - The late clock step for the st_ready captures.
     - Step removed (cts.tcl).
   * - 327 slew misses, worst 0.44 ns, on store bits into the strip
     - The far end of each channel wire drove five entries and the head multiplexer along the slice.
     - A buffer per store bit in the middle of its loads (place.tcl).
   * - 30 lane tw_rdata pins over their 20 fF budget, worst 26.1 fF
     - Repair's buffers on tw_rdata were legalized up to 70 um along the spine.
     - A buffer beside each tw_rdata pin, the pin's net kept from repair (place.tcl).
   * - Clock-pin slew 100.8 ps at TT on 15 AHB registers
     - An uncloned hclk gate stayed beside its enable logic, 87 um from its 16 registers.
     - Uncloned gates move to the middle of their registers too (cts.tcl).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Stage
     - Run 5, SS setup
     - Run 6, SS setup
     - Run 6, hold SS / FF
     - Worst path of run 6
   * - Placement (ideal clock)
     - -211.8 ps
     - -2.8 ps
     -
     -
   * - Clock tree
     - -220.6 ps
     - -43.7 ps
     - +11.4 / +7.8 ps
     - st_ready into a slice's occupancy copy
   * - Global route
     - -134.1 ps
     - -41.9 ps
     - +2.3 / -1.3 ps
     - host_offset_q into the pattern table's gate enables
   * - Route, before the ECO
     - -199.6 ps
     - -65.4 ps
     - +4.9 / -21.5 ps
     -
   * - ECO round 1, final extraction
     - -199.2 ps
     - -36.2 ps
     - +6.7 / +8.5 ps
     - u_lane1 xbo_data into the crossbar's row-0 sample flops
   * - ECO round 2, final extraction
     -
     - -32.4 ps
     - +11.7 / +7.7 ps
     - the same path; next the host read-back (-21.9 ps)

Global route left 20 slew misses (run 5: 285) and one load miss. The strip region needed a placement
density of 0.61. After stitching, the four vclk chains hold 1,595 or 1,596 flops and the hclk chain 133.

Each ECO round reports SS setup +5.0 ps on its own estimate for the nets that it reroutes, and the
extraction that follows reads 32 to 41 ps less. The round destroys every signal wire and routes again
from the guides (the incremental route stopped with DRT-1231 in run 4), so every net moves a little,
and sizing alone cannot buy back the long spine wires of the crossbar's first stage. The final layout
keeps 16 electrical misses in the flow's extraction: slew into nine strip-end buffers whose channel
wire is longest (worst 0.41 ns) and on the ld_data and ctl_imm pins of four lanes (up to 127 ps
against 100).

Run 6 had to be finished by hand. While it was in the tree stage, a make of the root Makefile's
default target started by mistake ran placement, the tree and global route into the same folder, and
later a make from a working tree with other RTL rewrote the synthesis, scan and floorplan outputs. The
databases from placement on stayed those of run 6, and the second ECO round, the final stage and the
GDS were run with the stage commands that make prints, from a checkout of 94cf95b.

Sign-off of run 6
-----------------

``signoff run signoff/barrow_vpu.toml -j 6 --record`` on run 6 after the second round
(build/signoff/barrow_vpu_6, 94cf95b) passed 24 checks, LVS, equivalence, gate simulation, power
(57.4 mW), IR, routing and mutants among them, and failed four:

* slack: setup at SS -32.4 ps on 27 of 15,384 endpoints (TNS -222 ps), the crossbar's first stage from
  the lanes of row 0, the dispatcher's read-back register and the slices' occupancy copies. Setup at TT
  and FF, shift at every corner and output setup now pass, so their pending rows were stale.
* clocks: only the stale pending rows. Clock-pin slew and port skew pass at every corner.
* drc: one V1.S.2 marker (corner-to-corner V1 spacing, 23 nm) at (154.76, 383.03) in the 245 windows
  that the deck drew.
* levels: the lane's run had read the top RTL while its store port was being edited.

electrical stayed open: 10 slew pins over 0.32 ns (worst 0.41 ns, strip-end buffer inputs of east-lane
store bits) and 4 to 6 lane xbo_data pins over 20 fF (worst 25.6 fF).

Useful skew (run 6s)
--------------------

A third ECO round with a setup margin of 40 ps only reached -28.7 ps in the final extraction, for the
same reason as the first two. The misses were all on capture registers whose own outputs had hundreds of
picoseconds to spare, so the new skew stage (flow/top/skew.tcl) clocks each of them one delay buffer
later and routes only the nets that change (79 nets, no DRT-1231, zero router violations). On run 6's
second-round database it put 18 registers behind 11 buffers (29 hold buffers followed), and the final extraction read -3.8 ps at
SS on one endpoint (u_lane1 into a crossbar sample flop), hold +11.6 ps (SS) and +0.8 ps (FF). The
first try of the stage demanded 50 ps of hold on every data input and left the read-back register
at -21.9 ps; one step of hold is enough, since the hold repair that follows mends the short path.

Second variant (run 7)
----------------------

A variant of the store port was placed and routed beside run 6 (build/barrow_vpu_r7): the head
registers without a reset (their enables come from the slice's own flops, so synthesis gates them),
and the occupancy and read pointer worked out with and without a pop ahead of st_ready. It synthesized
to 34,308 cells (run 6: 37,984), passed the testbench, the mutant draw and the mutant proofs, and placed
at -16.8 ps. After the tree its worst path was ld_valid into the dispatcher's ready flop (-35.1 ps),
after routing it read -95.6 ps (ld_valid and the crossbar), and after one ECO round -106.1 ps in the
final extraction (run 6: -65.4 and -36.2 ps). Run 6 therefore went on to sign-off, and the variant was
not committed. Its cell saving and the head registers' reset stay open points of the design review.
