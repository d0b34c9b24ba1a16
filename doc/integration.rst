Barrow-VPU integration notes
============================

Barrow-VPU is delivered as one hard block of 259.650 x 467.370 um for the DSP core's floorplan. Its
long west edge abuts the core's issue stage and load-store unit (LSU), and its north edge faces the
fabric for AHB-Lite and the tester for scan. Inside, eight copies of the lane partition ``vpu_lane``
stand in two columns of four rows with a spine between them that holds the crossbar, and a strip along
the west edge holds the load and store registers. The ports, the op word, the register map and the reset
behaviour are specified in Barrow-VPU interface, and the structure and budgets in Barrow-VPU plan.

Every layout figure on this page comes from top run 10f (built by make in a clean checkout, signed off
at e450023: SIGNOFF PASS barrow_vpu, 29 checks) and from flat timing of its final netlists with those
of lane v8 (SIGNOFF PASS vpu_lane). Flat timing across both levels meets setup and hold at SS and FF in
both modes, and every lane budget row is held in timing, slew and load (Barrow-VPU plan, The budgets
as built). The outline is the one fixed at RTL freeze, and the pin order is that of
the final layout, which the floorplan check holds to the table below.

Placement
---------

The block is placed in R0 only, with its west edge against the core, because its pin order is tied to
the core's sample order. Nothing is pinned on the south or east edge. The abstract blocks M1 to M9
over the whole outline, so the chip routes nothing across the block. Signals inside use M2 to M7, and
M8 and M9 carry the block's power straps. The west pins are on M4 and the north pins on M5, each
0.24 um deep from the edge.

The lanes are placed inside the block as the pin order below lists them, the west column in R0 and the
east column mirrored (MY), so that the inner edge of every lane faces the spine. The chip team does
not place or route to the lanes, and their pins are listed for timing the block flat.

The core's pins must follow the pin order below, because the block has no room to cross 1,079 wires
inside itself. vclk, ld_valid, st_valid and st_ready stand in the middle of the west edge, because they
reach every slice of the strip in the same cycle.

.. include:: pin_order.rst

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Pin
     - Clock
     - Source
   * - vclk
     - 983.04 MHz, 1,017.25 ps
     - Eight times the 122.88 MHz NR sample rate, from the core's clock tree.
   * - hclk
     - 245.76 MHz, 4,069 ps
     - The fabric clock, asynchronous to vclk.

Every register of the block is clocked through the block's own tree, and the port budgets count from
the mean clock arrival at the block's registers, not from the clock pin. The table gives that latency
from each clock pin, with the lanes left out as sign-off reads them, and the arrivals in flat timing,
where every lane register is timed through its own tree.

.. list-table:: Clock latency from the clock pins, ps
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (run)
     - SS
     - TT
     - FF
   * - vclk, mean at the registers (sign-off, run 10f)
     - 602.7
     - 431.8
     - 332.2
   * - hclk, mean at the registers (sign-off, run 10f)
     - 168.1
     - 114.3
     - 84.6
   * - vclk, west strip, mean (flat timing, run 10f)
     - 595.2
     -
     - 318.2
   * - vclk, north region, mean (flat timing, run 10f)
     - 613.8
     -
     - 361.1
   * - vclk, lane registers, mean (flat timing, run 10f)
     - 611.2 to 650.7
     -
     - 350.5 to 380.7
   * - hclk, registers, earliest to latest (flat timing, run 10f)
     - 146.8 to 188.7
     -
     - 72.8 to 99.3

The chip's tree must clock the core's registers that face the block at the block's vclk pin arrival
plus the latency of the table, at each corner. We ask it to hold them within 5% of the period of that
arrival (50.9 ps for vclk, 203.5 ps for hclk), which is the specification's bound for the block's own
port registers. In run 10f those are within 45.6 ps (SS), 50.5 ps (TT) and 50.1 ps (FF) of the mean.
Note that the latency falls from 603 ps at SS to 332 ps at FF, so a core tree balanced at SS alone will be skewed at FF. Any
skew beyond the bound comes out of the port budgets in full, at setup in one direction and at hold in
the other.

In flat timing of run 10f the region means lie within 56 ps of each other at SS (595.2 ps in the west
strip to 650.7 ps in lane 5) and 63 ps at FF (318.2 to 380.7 ps). The lanes of rows 2 and 3 are clocked
later than those of rows 0 and 1, because the spine trunk reaches them later. Every port register is in
the strip or the north region.

Port budgets
------------

The block is signed off with these external delays, counted from the mean clock arrival at its
registers, with 30 ps of setup and 8 ps of hold uncertainty and 5% OCV, setup at SS and hold at SS and
FF. For an input the budget is the latest arrival at the pin that the core may use, and for an output
it is the time that the core may take from the pin to its capture register. The minimum is 0 at every
port, so an input must not change before the edge and an output never changes before it either.
Inputs are driven by BUFx2_ASAP7_75t_R in the block's timing.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 30 10 16 16 12 16

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
     - Left to the block
   * - ops_valid, ops_data, ops_ready
     - vclk
     - 410 ps
     - 410 ps
     - 5 fF
     - 577 ps
   * - ld_valid, ld_data
     - vclk
     - 510 ps
     -
     -
     - 477 ps
   * - st_valid, st_data, st_ready
     - vclk
     - 510 ps
     - 510 ps
     - 5 fF
     - 477 ps
   * - ahb_* except hclk
     - hclk
     - 2.0 ns
     - 2.0 ns
     - 10 fF
     - 2,039 ps
   * - scan_in, scan_out
     - vclk (chains 0 to 19), hclk (chain 20)
     - 2.0 ns
     - 2.0 ns
     - 10 fF
     -
   * - vrst_n, hrst_n
     - none
     - asynchronous
     -
     -
     -

In shift mode both clocks run at 100 MHz, scan_en and scan_mode are 1, every vclk port has 510 ps and
the scan and AHB ports 2.0 ns. In this mode scan_mode bypasses the reset synchronizers, so each reset
pin drives the synchronous reset of its whole domain. The block times each pin with a maximum delay of
1,017 ps and no hold check, so the tester must change it at least that long before a clock edge and
never at an edge.

The hand-off SDC of each mode carries these budgets as plain commands with the reference register of
each clock resolved (the register nearest the mean arrival at SS, TT and FF), so it reads in any SDC
tool with the block's netlist.

Resets
------

Both resets are synchronized inside the block in assertion and release, so either pin may change at
any time. Both clocks must run during either reset.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Pin
     - Minimum low
     - Behaviour at the ports
   * - vrst_n
     - 32 vclk cycles and 5 hclk cycles
     - ops_ready is low from the second edge after the first edge that samples vrst_n low, st_valid
       from the third. After release, ops_ready is high again from the sixth edge, and the first op
       can transfer at the seventh, when every lane is out of reset. The AHB side keeps running, and
       accesses that must cross are answered with ERROR while the vclk side is in reset.
   * - hrst_n
     - 8 hclk cycles
     - The AHB slave answers every NONSEQ or SEQ transfer during its reset with a two-cycle
       ERROR. Ops, loads and stores go on.

A vclk reset alone is an interface event for the core. The core must cancel the loads and stores of
every op that it transferred up to the second edge after the first edge that samples vrst_n low,
because loads and stores are matched to ops by order alone (Barrow-VPU interface, section Resets).

Load-store unit
---------------

The block has no ready on its load port and no interlock on its registers, so it relies on the LSU for
these rules (Barrow-VPU interface, section Load-store unit rules).

* Loads are delivered in op order, each at least one cycle after the transfer of its op, and each is
  taken at its edge. A load with no op waiting for it is dropped and flagged.
* A load is delivered only after every earlier store (in op order) that writes one of its addresses
  has transferred on the store port.
* A store transfers at the first edge at which st_valid and st_ready are both high, and is written to
  memory then. Once st_valid is high, st_data holds until the store transfers.
* After vrst_n is asserted, the LSU delivers no load for the ops that the core cancelled. A store that
  transfers up to the third edge after the first edge that samples vrst_n low is a real transfer and
  is written to memory.

With st_ready held high the block takes one op per cycle. When st_ready stays low, the six store
credits run out and ops_ready falls before the store queue can overflow.

Power
-----

The block has one supply pair, VDD and VSS, with no other supply and no power switch. The pins are the
block's top straps, 1.6 um wide, each net every 10.8 um and the two nets 5.4 um apart. There are 24 of
each on M9 across the whole height and 43 of each on M8 across the whole width. The first VSS strap
starts 2.28 um and the first VDD strap 7.68 um from the west edge (M9) and from the south edge (M8).
The chip's grid connects to the M9 straps from above.

The static IR drop of each rail is shared as 1.5% at the top and 1.0% inside each lane, which leaves the
chip grid the rest of the 2.5% rail budget. Top run 10f reached 0.32% (2.25 mV) at the top and the lane's
sign-off run 0.32% (2.26 mV, lane v8), both on the workload and on the estimated power below.

Estimates
---------

The sixteen twiddle SRAMs are ``fakeram_256x64`` abstract models with a typical view only. Their
timing is taken from that view with 10% derate either way at every corner, and their power is their
Liberty power plus the 1.5 mW of the requirement each. So these figures are estimates, and they will
move when the real SRAM views replace the models.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Figure
     - Value
     - Run
   * - Block power on the workload
     - 57.6 mW
     - top sign-off, run 10f
   * - of which the eight lanes
     - 49.7 mW
     - the lane's sign-off run (lane v8)
   * - Lane power on the workload
     - 6.21 mW
     - lane sign-off v8
   * - Static IR drop, top and lane
     - 0.32% and 0.32%
     - top sign-off run 10f, lane sign-off v8
   * - SRAM read and write timing
     - typical view, 10% derate
     - every run

The IR drop rests on the power estimate, and the lane paths through the SRAMs rest on the typical view.

Hand-off views
--------------

``make handoff`` writes the views into one folder under ``build/``, with ``MANIFEST.csv`` listing each
file, what it is, its corner and mode, its source, the run that wrote it and the commit of the
checkout. It holds the top's GDS, netlist and LEF with the eight lanes placed, the lane's GDS,
netlist, LEF and Liberty at SS, TT and FF, the SPEF of both levels at each corner (one extraction, because
the kit has one rule set), the SDC of each level in func and shift as plain SDC, the lane port budgets
against the eight placements, the flat timing reports at SS and FF in both modes, and this page with
its pin order. The SDC files are read back by OpenSTA with the netlist and Liberty alone before they
are handed off, and the pin order is compared with the layout. The top has no Liberty view: the
lane's view script measures its arcs from the clock port against an SDC without reference pins, which
the top's port budgets have once the tree is built, and write_timing_model alone leaves the clock
insertion out of the clock-to-output arcs. The top is timed in the chip with its netlist, SPEF and SDC.

Test
----

Scan runs at 100 MHz on both clock pins with scan_en and scan_mode at 1. The block has 21 chains, two
in each lane, four for the top's vclk flops and one for its hclk flops. The twiddle SRAM contents are
lost in a scan shift, because the clock gates open with scan_en.
