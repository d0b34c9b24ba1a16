Top trial runs after run 4
==========================

After top run 4 we ran the top from synthesis to global route nine times (build/barrow_vpu_x1 to x9),
each on the lane view of the moment, to judge the clock, crossbar, channel and strip changes before a
full run. None of them was routed in detail. The lane was closed twice alongside (v6c and v6e).

Lane view without parasitics
----------------------------

Flat timing of run 4 put the lane registers 215 ps after the north region's. Timing the routed lane
alone from its clock port showed why: the lane's Liberty views had been written with every net
unannotated, because ``extract_parasitics`` does not annotate the timer by itself::

    Found 30641 unannotated drivers.
    rising_edge tw_rdata[21] at 11.52 fF: 380 ps in the old view, 547 ps measured

The view script now writes the SPEF and reads it back. Arcs measured from the clock port then agree
with write_timing_model's within 0.1 ps, and the view carries the register latency at the budget's
30 ps clock transition (SS min 250.4, max 304.0, mean 283.5 ps on lane v6c). The top's clock target
rose from about 598 ps to 639 ps at SS accordingly.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Run
     - Change
     - Result
   * - x1
     - Crossbar in a 90 um band at the spine's middle, density 0.55, lane pin buffers, gates to 20
       registers as ICGx8DC
     - Placement -481 ps, all on st_ready into the new head registers (560 loads behind the old
       chain). Global route still in maze routing after 30 minutes; stopped.
   * - x2, x3
     - 180 um band, rib buffers under the st_ready and ld_valid chains, spine repeaters for east
       lanes
     - x3 after the tree: setup -125.7 ps, all st_ready. East-lane ld_data still at 238 ps of slew:
       repair had put a buffer between the repeater and the pin, and legalization moved it far off.
       Global route again in maze routing; stopped.
   * - x4
     - Lane-side repeater wires kept from repair until it has run
     - East-lane pins within their limits at placement.
   * - x5, x6
     - Placement padding on the crossbar cells, 240 um band
     - Padding changed nothing (identical slack to x4). Stopped.
   * - x7, x8
     - Density 0.35 (180 um band) and 0.30 (240 um band)
     - x8: crossbar pin density below the strip's. After the tree -107.6 ps, st_ready only. Global
       route did not finish in 25 minutes; a wire-demand estimate put the worst bins in the strip
       (max 0.93 of capacity against 0.50 in run 4).
   * - x9
     - Strip 13.5 um, no repeaters in the strip, st_ready captures one step late
     - Strip wire demand max 0.57. See below.

Lane closed again
-----------------

The lane was closed three times on the new budgets. With the 20 fF load behind a BUFx2 port buffer
its xbo_data outputs missed by 7.0 ps (v6a), so the outputs got a BUFx4. The lane's own slack on
xbi_data, ld_data and st_data (542, 433 and 349 ps) then moved those budgets to 600 ps (v6c).
Sign-off of v6c failed electrical on the scan enable (420 ps of slew at SS on 384 SE pins behind a
BUFx24): hold repair at global route had left a branch slow, so the global-route stage repairs slew
again after hold repair, 20% inside the limit (v6e). Sign-off's sdc check then asked for a driving
cell on every input, so the SDC went back to BUFx2 drivers, and the view takes its 30 ps clock
transition and the 100 ps input limit from flow settings (v7): SS setup +20.9 ps, FF hold +5.7 ps
(flow's extraction), utilization 54.4% placed and 56.1% routed.

ECO from guides
---------------

The ECO stage stopped in run 4 with DRT-1231. It now destroys every signal wire after the
incremental global route and routes from the kept guides. On run 4's routed top (old lane view, three
threads, 63 minutes) it routed to zero violations::

    eco_before ss: setup WNS -224.7 ps, TNS -41669.5 ps, hold WNS -76.4 ps, TNS -102.0 ps
    eco ss: setup WNS -38.7 ps, TNS -592.2 ps, hold WNS +13.2 ps, TNS 0.0 ps
    eco ff: setup WNS +123.8 ps, TNS 0.0 ps, hold WNS +8.7 ps, TNS 0.0 ps

Later stages after placement
----------------------------

In the later stages repair puts the odd buffer deep on a lane, where the legalizer found no site
(DPL-0036). Moving such buffers into the regions left hundreds unplaceable, and moving every cell
outside its area cost over 1 ns (trial p1). The stages now let the legalizer move a cell up to 108 um.

Crossbar band given up
----------------------

Run 5 (the main build on lane v7) stayed in the global router's maze routing again. A global route of
its clock-tree database with the row crossings left open, an adjustment of 0.10 and five congestion
iterations finished with congestion::

    M3  1692116  648000  38.30%  1 / 6 / 6358
    M5  1165583  332685  28.54%  0 / 4 / 2556
    M7   918854  133045  14.48%  0 / 5 / 1560
    Total 7346815 1937145 26.37%  8 / 18 / 11518

The overflow is vertical (10,472 of 11,518) and lies in the spine between y 190 and 240 um, across the
middle cut that every source and output bit of a central crossbar must cross. The crossbar groups went
back beside their destination rows, as in run 4.

Run 5 with the groups beside their rows
---------------------------------------

Placement -211.8 ps and the clock stage -220.6 ps at SS, all on st_ready into the strip's head flops
(this placement spread a rib's loads, and repair strung wire buffers behind it). The flow's global
route ended with no overflow (M3 43.8%, M5 38.4%), as did a diagnostic route of the same database
with and without the clock nets' M4-M7 restriction, so the central band had been the cause of the
overflow.

Run 5 routed
------------

Detailed routing ended with no violations, and the ECO (417 cells added or resized, every signal wire
rerouted from the guides) with none either. The flow's final report on its extraction::

    eco_before ss: setup WNS -199.6 ps, TNS -38557.3 ps, hold WNS +7.9 ps
    eco_before ff: setup WNS -9.1 ps, TNS -78.9 ps, hold WNS -4.4 ps
    final ss: setup WNS -199.2 ps, TNS -29365.3 ps, hold WNS +9.5 ps, TNS 0.0 ps
    final ff: setup WNS -8.3 ps, TNS -65.4 ps, hold WNS +8.3 ps, TNS 0.0 ps

The worst paths at SS are st_ready into the strip (-216.0 ps) and the dispatcher's ctl_vd1 broadcast
into the lanes (-198.7 ps), where one INVx5 drives the eight lane pins through about 727 ps of wire
with no repeater: repair left that net unbuffered, and the ECO repairs by sizing only. Hold is met at
both corners, the scan inputs' included.
