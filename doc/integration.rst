Barrow-VPU integration notes
============================

Barrow-VPU is delivered as one hard block for the DSP core's floorplan: a rectangle 1.8 times as tall
as it is wide, whose long west edge abuts the core's issue stage and load-store unit. This page is for
the chip team that places it. The ports, the op word, the register map and the reset rules are in
Barrow-VPU interface, and the structure, floorplan and budgets in Barrow-VPU plan.

Placement and pins
------------------

The west edge carries the ops, load and store ports in the core's sample order, samples 0 to 15 from
south to north with I before Q. vclk, ld_valid, st_valid and st_ready sit between sample 7 and
sample 8 in the middle of the edge, and the ops port and vrst_n at its north end. The core's pins
must follow the same order, because the block has no room to cross 1,079 wires inside itself. The
north edge carries AHB-Lite in its west part and the scan ports in its east part. Nothing is pinned on
the south or east edge.

Signals use M1 to M7 inside the block. M8 and M9 carry the block's power straps, and the chip's grid
connects to them. The block is placed in R0 only, because its pin order is tied to the core's.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Pin
     - Clock
     - Note
   * - vclk
     - 983.04 MHz
     - Eight times the 122.88 MHz NR sample rate, from the core's clock tree.
   * - hclk
     - 245.76 MHz
     - The fabric clock, asynchronous to vclk.
   * - vrst_n, hrst_n
     - active low
     - Both are synchronized inside the block in assertion and release, so either may change at any
       time. vrst_n must stay low for 32 vclk cycles and hrst_n for 8 hclk cycles, with both clocks
       running.

A vclk reset alone is an interface event for the core. The core must cancel the loads and stores of
every op that it transferred before ops_ready fell, because loads and stores are matched to ops by
order alone (Barrow-VPU interface, section Resets).

Timing budgets
--------------

The block is signed off with these external delays at 1,017.25 ps (vclk) and 4,069 ps (hclk), at SS
(0.63 V, 100 C) for setup and at SS and FF for hold, with 30 ps of setup and 8 ps of hold uncertainty
and 5% OCV. Inputs are driven by BUFx2_ASAP7_75t_R.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Input delay
     - Output delay
     - Load
   * - ops_valid, ops_data, ops_ready
     - 410 ps
     - 410 ps
     - 5 fF
   * - ld_valid, ld_data
     - 510 ps
     -
     -
   * - st_valid, st_data, st_ready
     - 510 ps
     - 510 ps
     - 5 fF
   * - ahb_*
     - 2.0 ns
     - 2.0 ns
     - 10 fF

The delays count from the mean vclk arrival at the block's registers, not from the vclk pin, and the
minimum delay is 0 on every port. Every register of the block, the lanes' included, is balanced to one
latency behind the vclk pin (the latency at each corner is in the run records of the final layout),
and the port registers are clocked within 5% of the period of that mean. The core's registers that
face the block must be clocked at the same latency, so that the budgets above hold at the core's side
too.

Power
-----

The block has one supply pair, VDD and VSS. Its static IR drop is held to 1.5% at the top level and
1.0% inside each lane, so the chip grid may take the other 2.5% of the rail budget. The sixteen
twiddle SRAMs are counted at their Liberty power plus 1.5 mW each, on the abstract model, so every SRAM
power figure is an estimate.

Hand-off views
--------------

The hand-off views are the top-level GDS and netlist with the eight lanes placed, the lane's LEF and
Liberty abstract, LEF and Liberty of the top, SPEF of both levels and the SDC of each mode (func and
shift). The flow writes them under ``build/``, each Liberty view one corner to a session. The README
says which of them the current flow reaches.

Test
----

Scan runs at 100 MHz on both clock pins with scan_en and scan_mode at 1. The block has 21 chains:
two in each lane, four for the top's vclk flops and one for its hclk flops. The twiddle SRAM contents
are lost in a scan shift, because the clock gates open with scan_en.
