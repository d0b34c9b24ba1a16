Top clock tree, second structure
================================

The first tree (top_clock_tree.rst) left the strip and the lanes hundreds of picoseconds apart. The
plan was changed so that every register of the unit, the lanes' included, is balanced to one latency,
with the vclk pin in the middle of the west edge (Barrow-VPU plan, Clock, power and scan structure).
These runs judged the new structure at the clock-tree stage.

Bare tree
---------

A diagnostic stop after the tree builder (STOP_AFTER_BUILD=1 in flow/top/cts.tcl) gave the branch
latencies before any delay was added. The first build showed the cause of most of the spread: clock
gates whose registers lay across the spine got a tree of their own, four levels deep::

    u_crossbar...select_q[5]  801 ps  (ICG _55660_, 64 registers spread over y = 76..371 um)
    u_dispatch.g_pattern[15]  641 ps  (three tree levels under the gate)
    lane clock pins           370 ps  (root, centre, two H levels, tap)

Each BUFx12 stage with up to a row pitch of wire cost 45 to 60 ps at SS, whatever its length, so the
fix was fewer stages rather than shorter wire. Gates are now cloned by area and by reach (at most 40
registers within 50 um for each copy) and drive their registers directly as ICGx4, the H has no
repeaters, and the north region has its own chain from the root with a buffer every 110 um. With
those, the bare tree of the final RTL read::

    strip segments   351..502 ps (latest branch)     north   580 ps
    spine rows       508..518 ps                      lane pins 396 ps + 201.7 ps lane insertion

The target became 597.7 ps (two delay stages before the lane pins, then every top branch delayed to
it). Clock gates: 53 clones, 214 gates driving their registers directly, none with a tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - SS setup WNS / TNS (ps)
     - SS hold (ps)
     - FF setup / hold (ps)
   * - cts, shift queue, before repair
     - 12198b1 without the queue change
     - -330.2 / -33,751
     - -68.1
     - -32.8 / -59.1
   * - cts, shift queue
     - same
     - -205.8 / -16,088
     - +14.0
     - +42.7 / +5.7
   * - cts, circular queue
     - 12198b1
     - -255.4 / -7,035
     - +10.8
     - -34.8 / +4.8
   * - grt, circular queue, before repair
     - 12198b1
     - -205.2 / -15,905
     - -23.2
     - +3.5 / -12.8

With the shift queue, every failing path ran from st_ready to an entry clock-gate enable: the gate was
clocked about 140 ps before the mean and its enable setup at SS was 64 to 86 ps. With the circular
queue the failing paths run from st_ready to the read pointers of the slices farthest from the pin
(slices 12 to 14): the path is input buffer, NAND, seven repair buffers over about 180 um, two gates,
640 ps in all against 477 ps, and the capture flops sit 60 ps before the mean. Hold was met at both
corners after the tree.

Buffer chains
-------------

The placement stage now removes the synthesis buffers in the first levels behind st_ready and ld_valid
and gives each broadcast a chain of BUFx16f, one every 110 um up and down the strip from its driver,
with the loads of each segment on its node (flow/top/fishbone.tcl). The chained nets are kept from
repair_design and released for repair_timing, whose unbuffering stops on a kept net (ODB-0372). Run 4
(build/barrow_vpu_v4, commit 796ea3a) against run 3 on the same netlist::

    placement, ideal clock   run 3 -208.9 ps    run 4 -17.9 ps
    clock tree, SS           run 3 -255.4 ps    run 4 -63.7 ps   (TNS -7,035 against -1,215)
    global route, SS         run 3 -170.0 ps    run 4 -50.5 ps   (TNS -8,888 against -1,707)

The paths left at global route still run from st_ready to the read pointers, now of the southern
slices 0 to 2, whose chain has the most nodes. Hold was met at both corners in both runs.

Repair had buffered the broadcast as a chain of small buffers at about 2.5 ps/um, where the clock
trunk runs at about 1 ps/um with BUFx12 every 55 um; the chains bring the broadcast close to the
trunk's speed.
