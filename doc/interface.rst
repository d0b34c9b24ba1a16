Barrow-VPU interface
====================

Barrow-VPU takes one decoded vector op per vclk cycle from the DSP core, receives
and sends 512-bit vectors through the core's load-store unit (LSU), and is configured by the host over a
32-bit AHB-Lite slave on hclk. A vector holds 16 complex samples. Sample s occupies bits
[32s+31:32s], with I (real) in bits [32s+15:32s] and Q (imaginary) in bits [32s+31:32s+16], both in
Q1.15 two's complement. The unit has 16 vector registers v0 to v15 and no interlock on them, because
the core's scoreboard schedules against the fixed latencies given below.

Edge 0 of an op is the vclk edge at which it is transferred. A register or state "written at edge n"
holds the new value from edge n on.


Ports
-----

Each external delay below is the maximum, and the minimum is 0 for all ports. Inputs are driven by
BUFx2_ASAP7_75t_R. Outputs are loaded with 5 fF on the west edge and 10 fF on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 14 34

   * - Port
     - Dir
     - Width
     - Clock
     - External delay
     - Use
   * - vclk
     - in
     - 1
     -
     -
     - Core clock, 983.04 MHz.
   * - vrst_n
     - in
     - 1
     - vclk
     - asynchronous
     - Active-low reset of the vclk domain, synchronized inside.
   * - ops_valid
     - in
     - 1
     - vclk
     - 410 ps
     - An op is offered.
   * - ops_ready
     - out
     - 1
     - vclk
     - 410 ps
     - The unit takes an op at this edge if ops_valid is high.
   * - ops_data
     - in
     - 48
     - vclk
     - 410 ps
     - The op word.
   * - ld_valid
     - in
     - 1
     - vclk
     - 510 ps
     - A load vector is on ld_data. There is no ready.
   * - ld_data
     - in
     - 512
     - vclk
     - 510 ps
     - Load vector.
   * - st_valid
     - out
     - 1
     - vclk
     - 510 ps
     - A store vector is on st_data.
   * - st_data
     - out
     - 512
     - vclk
     - 510 ps
     - Store vector.
   * - st_ready
     - in
     - 1
     - vclk
     - 510 ps
     - The LSU takes the store at this edge if st_valid is high.
   * - hclk
     - in
     - 1
     -
     -
     - AHB clock, 245.76 MHz at most, asynchronous to vclk.
   * - hrst_n
     - in
     - 1
     - hclk
     - asynchronous
     - Active-low reset of the hclk domain, synchronized inside.
   * - ahb_hsel
     - in
     - 1
     - hclk
     - 2.0 ns
     - Slave select.
   * - ahb_haddr
     - in
     - 32
     - hclk
     - 2.0 ns
     - Address. Bits 15:0 are decoded and the rest are ignored.
   * - ahb_htrans
     - in
     - 2
     - hclk
     - 2.0 ns
     - IDLE, BUSY, NONSEQ, SEQ.
   * - ahb_hwrite
     - in
     - 1
     - hclk
     - 2.0 ns
     - 1 for a write.
   * - ahb_hsize
     - in
     - 3
     - hclk
     - 2.0 ns
     - Only 2 (word) is accepted.
   * - ahb_hburst, ahb_hprot, ahb_hmastlock
     - in
     - 3, 4, 1
     - hclk
     - 2.0 ns
     - Accepted and ignored.
   * - ahb_hready
     - in
     - 1
     - hclk
     - 2.0 ns
     - HREADY of the bus, from whichever slave owns the current data phase.
   * - ahb_hwdata
     - in
     - 32
     - hclk
     - 2.0 ns
     - Write data.
   * - ahb_hrdata
     - out
     - 32
     - hclk
     - 2.0 ns
     - Read data.
   * - ahb_hreadyout, ahb_hresp
     - out
     - 1, 1
     - hclk
     - 2.0 ns
     - Data phase done, and ERROR when 1.
   * - scan_en, scan_mode
     - in
     - 1, 1
     -
     -
     - 0 in functional mode, 1 during scan shift.
   * - scan_in, scan_out
     - in, out
     - 21, 21
     - vclk, hclk
     -
     - Scan chains, used in shift mode only, with both clocks at 100 MHz.

Scan chain 2L+c is chain c of lane L. Chains 16 to 19 hold the top-level vclk flops, at most 1,600
each, and chain 20 holds the hclk flops. scan_out[20:16] is tied to 0 in the RTL and connected when
the chains are stitched.

The op port is a valid/ready port that places no condition on ops_valid. ops_ready comes from flops
and never depends on ops_valid in the same cycle. The load port has no ready, so the unit takes each
load. On the store port, once st_valid is high it stays high with st_data unchanged until the store
transfers, except when the unit is reset. While st_valid is low, st_data is undefined (unknown after
reset, an old store later), and st_ready has no effect.


Op word
-------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 47:44
     - opcode
     - 0 NOP, 1 BFLY, 2 TWMUL, 3 TWMAC, 4 PERM, 5 TWSWAP. Codes 6 to 15 are illegal.
   * - 43:40
     - vd0
     - First destination register.
   * - 39:36
     - vd1
     - Second destination register (BFLY only).
   * - 35:32
     - vs0
     - First source register.
   * - 31:28
     - vs1
     - Second source register (BFLY and TWMAC).
   * - 27:16
     - imm
     - BFLY: imm[0] direction (0 forward with -j, 1 inverse with +j), imm[2:1] shift (0, 1 or 2,
       and code 3 acts as 2). TWMUL and TWMAC: imm[7:0] twiddle row, imm[9:8] rotation k. PERM:
       imm[3:0] pattern index. Other bits are ignored.
   * - 15
     - ld_en
     - The op has a load.
   * - 14:11
     - ld_vd
     - Destination register of the load.
   * - 10
     - st_en
     - The op has a store.
   * - 9:6
     - st_vs
     - Source register of the store.
   * - 5:0
     - reserved
     - Ignored.

The load and store parts take effect for all opcodes, including TWSWAP and the illegal codes. Fields
that an opcode does not use are ignored.


Arithmetic
----------

All results are bit-exact. Saturation sat16(v) clamps v to [-32768, 32767]. Rounding is round half up,
rnd(v, n) = (v + 2^(n-1)) >>> n for n > 0 and rnd(v, 0) = v, where >>> is the arithmetic right shift.
Complex values are written (real, imaginary), and v[p] is sample p of register v.

BFLY
~~~~

For each lane L from 0 to 7 the butterfly takes four samples and writes four, at full precision until
the final scaling::

   x0 = vs0[2L]    x1 = vs0[2L+1]    x2 = vs1[2L]    x3 = vs1[2L+1]

   s0 = x0 + x1    s1 = x0 - x1    s2 = x2 + x3    s3 = x2 - x3

   r*(a, b) = (b, -a)     if imm[0] = 0   (multiply by -j)
   r*(a, b) = (-b, a)     if imm[0] = 1   (multiply by +j)

   X0 = s0 + s2    X1 = s0 - s2    X2 = s1 + r*s3    X3 = s1 - r*s3     (18-bit signed)

   each component of each X:  sat16(rnd(X, sh)),  sh = min(imm[2:1], 2)

   vd0[2L] = X0    vd0[2L+1] = X1    vd1[2L] = X2    vd1[2L+1] = X3

When x0, x1, x2 and x3 are the inputs n, n+2d, n+d and n+3d of a radix-4 step, X0, X1, X2 and X3 are
its DFT outputs k = 0, 2, 1 and 3.

TWMUL and TWMAC
~~~~~~~~~~~~~~~

For each lane L and e in {0, 1}, at position p = 2L+e, the twiddle (wr, wi) is bits [32e+31:32e] of
row imm[7:0] of lane L in the bank that serves the op, with wr in the low 16 bits and wi in the high
16 bits::

   (xr, xi) = vs0[p]

   pr = xr*wr - xi*wi      pi = xr*wi + xi*wr          (exact, Q2.30)

   rotation by (-j)^k, k = imm[9:8], exact:
     k = 0: (qr, qi) = (pr, pi)      k = 1: (qr, qi) = (pi, -pr)
     k = 2: (qr, qi) = (-pr, -pi)    k = 3: (qr, qi) = (-pi, pr)

   TWMAC only, with (ar, ai) = vs1[p]:
     qr = qr + ar * 2^15            qi = qi + ai * 2^15   (exact)

   vd0[p] = (sat16(rnd(qr, 15)), sat16(rnd(qi, 15)))

The result is rounded once. TWMUL does not read vs1.

PERM, TWSWAP and NOP
~~~~~~~~~~~~~~~~~~~~

PERM writes vd0[j] = vs0[sel(j)] for j from 0 to 15, where sel(j) is bits [4j+3:4j] of pattern-table
entry imm[3:0]. TWSWAP exchanges the serving and the loading twiddle bank at its transfer edge if a swap
is armed, and clears the arm. If no swap is armed it does nothing. NOP and the illegal opcodes do no
computation. An illegal opcode sets STATUS.ILLEGAL_OP, and ILLEGAL_INFO keeps the first such opcode
since that bit was last clear and counts the illegal ops since then.


Timing and visibility
---------------------

These rules hold with ``CMUL_PER_LANE`` = 2, which is the build.

* Reads. An op transferred at edge t reads its registers (vs0, vs1 and st_vs) as written at edge t+1
  or earlier. There is no bypass.
* Compute results. BFLY writes vd0 and vd1, and TWMUL, TWMAC and PERM write vd0, at edge t+6. A result
  is therefore seen by ops transferred at t+5 or later, and ops transferred at t+1 to t+4 read the old
  value.
* Loads. A load transferred at edge u (ld_valid high) is written to its register at edge u+2 and is
  seen by ops transferred at u+1 or later. It is matched, in order, to the oldest op with ld_en that
  was transferred at edge u-1 or earlier and has no load yet. A load with no such op is dropped and
  sets STATUS.LOAD_DROPPED. Loads are never stalled.
* Stores. The store of an op transferred at edge t reads st_vs as written at edge t+1 or earlier. The
  vector is written into the store queue at edge t+3, st_valid and st_data are driven from flops at the
  head of the queue, and the store transfers at the first edge at which st_valid and st_ready are both
  high, which is edge t+4 at the earliest. Stores leave in op order.
* Write priority. When two writes reach one register at one edge, a load wins over BFLY vd1, which wins
  over vd0. A BFLY with vd0 = vd1 leaves X2 and X3 in the register.
* Twiddle bank. A TW op reads the bank that is serving just before its transfer edge, even when a
  TWSWAP follows it.
* Pattern table. A PERM uses its pattern entry as written at its transfer edge or earlier.
* Back-pressure. ops_ready is low in the cycle after edge t exactly when, counting the transfer at t,
  one more op could overflow the six store credits or the 16-entry load-destination queue, or when t is
  one of the edges f+2 to r+5 of a vclk reset (section Resets). A credit is taken at the transfer of an
  op with st_en and is returned when its store transfers on the port. ops_ready sees the return two
  edges later, so a credit returned at edge s can serve an op transferred at edge s+2. A queue entry is
  taken at the transfer of an op with ld_en and is freed by the transfer of its load. With st_ready
  always high and a store in each op, the unit runs at one op per cycle.


Load-store unit rules
---------------------

The testbench models the core's LSU by these rules.

* Memory holds 8,192 complex samples (two buffers of 4,096), addressed by sample, each a word
  {Q[15:0], I[15:0]}.
* Every op with ld_en has a load request (base, stride), and vector position i (0 to 15) comes from
  address (base + i * stride) mod 8192. Every op with st_en has a store request of the same form.
* The LSU takes the load request of each op at its transfer and delivers the loads in op order on
  ld_valid and ld_data, each at least D cycles after the transfer of its op (D is 1 or more). It reads
  memory at delivery, and it delivers a load only after every earlier store (in op order) that writes
  one of its addresses has transferred on the store port. Stores are written to memory when they
  transfer and are matched in op order to the ops with st_en.
* When the core asserts vrst_n, it cancels the loads and stores of every op that it transferred at edge
  f+2 or earlier (section Resets). The LSU delivers no further load for those ops. A store that
  transfers at edge f+3 or earlier is a real transfer and is written to memory.


Registers
---------

The slave decodes haddr[15:0]. Offsets not listed get ERROR.

.. list-table::
   :header-rows: 1
   :widths: 24 22 12 42

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x42565055. Answered on the hclk side.
   * - 0x0004
     - STATUS
     - RO, W1C
     - [0] SWAP_ARMED (RO), [1] SERVE_BANK (RO), [8] ILLEGAL_OP (W1C), [9] LOAD_DROPPED (W1C).
       Other bits read 0.
   * - 0x0008
     - SWAP
     - WO, RO
     - A write with bit 0 = 1 arms a swap, and a write with bit 0 = 0 has no effect. Reads return
       {31'b0, armed}.
   * - 0x000C
     - ILLEGAL_INFO
     - RO
     - [3:0] OPCODE, the opcode of the first illegal op since STATUS.ILLEGAL_OP was last clear.
       [15:8] COUNT, the number of illegal ops since then, which stays at 255 once it gets there.
       Other bits read 0.
   * - 0x0100 + 8e
     - PATTERN[e] low, e = 0 to 15
     - RW
     - sel(0) to sel(7), bits 31:0 of the entry. A write goes to the holding register.
   * - 0x0104 + 8e
     - PATTERN[e] high
     - RW
     - sel(8) to sel(15), bits 63:32. A write commits {hwdata, holding} as the whole entry.
   * - 0x8000 + 0x800 L + 8r
     - TWIDDLE[L][r] low, L = 0 to 7, r = 0 to 255
     - RW
     - Bits 31:0 of word r in the loading bank of lane L (position 2L). A write goes to the holding
       register.
   * - 0x8004 + 0x800 L + 8r
     - TWIDDLE[L][r] high
     - RW
     - Bits 63:32 (position 2L+1). A write commits {hwdata, holding} to word r of the loading bank.
   * - 0xC000 + 8r
     - TWIDDLE broadcast low
     - WO
     - As TWIDDLE[L][r] low, for all eight lanes. Reads get ERROR.
   * - 0xC004 + 8r
     - TWIDDLE broadcast high
     - WO
     - As TWIDDLE[L][r] high, written to all eight lanes. Reads get ERROR.

ILLEGAL_INFO changes only at vclk edges, together with ILLEGAL_OP, by these rules:

* At the edge at which the vclk side does a STATUS write with bit 8 set, ILLEGAL_INFO becomes COUNT 1
  with the op's OPCODE if an illegal op transfers at that edge, and 0 otherwise.
* At any other edge at which an illegal op transfers, COUNT goes up by one unless it is 255, and OPCODE
  takes the op's opcode if COUNT was 0.

ILLEGAL_OP is 1 exactly when COUNT is not 0, and OPCODE is then the opcode of an illegal op (6 to 15).
A write that clears only LOAD_DROPPED leaves ILLEGAL_INFO as it is. For example, after reset, ops with
opcodes 0xC, 0xF and 0xC give OPCODE 0xC and COUNT 3. After a W1C of ILLEGAL_OP followed, once its OKAY
is seen, by one op with opcode 0xF, the register reads 0x0000_010F.

The holding register is a single 32-bit register on the vclk side, shared by the pattern and twiddle
windows, and reset to 0 by the vclk reset. It keeps its value after a commit.

Each pattern entry is reset to the value below. Entries 1 to 3 are the stride-s permutations
sel(j) = (j mod (16/s)) * s + floor(j * s / 16) for s = 2, 4 and 8.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Entry
     - Permutation
     - Reset value
   * - 0
     - identity
     - 0xFEDCBA98_76543210
   * - 1
     - stride 2
     - 0xFDB97531_ECA86420
   * - 2
     - stride 4
     - 0xFB73EA62_D951C840
   * - 3
     - stride 8
     - 0xF7E6D5C4_B3A29180
   * - 4
     - bit reversal of j
     - 0xF7B3D591_E6A2C480
   * - 5 to 15
     - identity
     - 0xFEDCBA98_76543210


AHB-Lite behaviour
------------------

* An address phase is taken only when ahb_hsel, ahb_htrans[1] and ahb_hready are high at an hclk
  edge. ahb_hready can be low because another slave holds the bus, and no address phase is taken then.
  IDLE and BUSY get a zero-wait OKAY. Every beat is a single access, whatever ahb_hburst says.
* Only word accesses are served (ahb_hsize = 2 and ahb_haddr[1:0] = 0). Any other size or alignment
  gets ERROR.
* ERROR is the two-cycle response: ahb_hreadyout low with ahb_hresp 1, then ahb_hreadyout high with
  ahb_hresp 1. An access answered with ERROR has no effect, except where the section Resets says that
  it may.
* Writes to read-only registers and read-only bits are ignored with OKAY.
* A read of either half of a pattern entry or twiddle word reads the whole 64-bit word and returns
  that half. Pattern reads return the committed entry, never the holding register. ahb_hrdata is valid
  in the last cycle of an OKAY read, and it keeps its value in every cycle outside the data phase of a
  read.
* Twiddle accesses (reads and writes, broadcast included) get ERROR while SWAP_ARMED is 1.
* ID is answered on the hclk side, and size, alignment and unmapped errors and broadcast reads are
  decided there too. Every other access is carried to the vclk side and waits with ahb_hreadyout low
  until it is done there. The number of wait states is not fixed.


Crossing
--------

An access that goes to the vclk side is carried by a four-phase request and acknowledge. The hclk side
loads the request bundle (write, offset and write data) only when its request and the synchronized
acknowledge are both low, and then raises the request. The vclk side sees the request through two
synchronizer flops, does the access at one vclk edge, loads the response bundle (read data and error)
and raises the acknowledge, which the hclk side sees through two flops before it answers on AHB and
drops the request. The vclk side then sees the request low and drops the acknowledge. The request is
copied into vclk registers when the vclk side accepts it, and the response into hclk registers on the
synchronized acknowledge. A third two-flop synchronizer carries the vclk reset state to the hclk side,
which answers every access that must cross with ERROR while that state is set, a waiting one included.
The bundles are not reset.

For a verifier this means the following. One access is in flight at a time. A write has taken effect
on the vclk side before its OKAY appears on AHB, and a read samples its register at one vclk edge while
it waits. The vclk edge at which an access takes effect is not visible at the ports, so its order
against the op stream is free unless the host waits for the response before the core goes on.


Resets
------

Both resets are synchronous. Each pin goes through three flops in its own domain, a two-flop
synchronizer and one more flop that drives the reset of the domain. If the first edge that samples the
pin low is f and the first that samples it high is r, the logic behind the pin is reset at the edges
f+3 to r+2. Both clocks must run during either reset. Outside the resets either clock may stop while
no AHB access is in flight. The minimum lengths are these:

* vrst_n low for at least 32 vclk cycles and at least 5 hclk cycles.
* hrst_n low for at least 8 hclk cycles.

They cover the return of the crossing to idle. Counted from the first edge at which the vclk side is in
reset, the reset state reaches the hclk side in at most three hclk cycles, the aborted request is
dropped one hclk cycle later, and the vclk side sees it low within three vclk cycles. At 245.76 MHz
this is about 20 ns in all, against the 32.6 ns of 32 vclk cycles for which the vclk side stays in
reset. An hclk reset drops the request at its first edge, and the vclk side drops its acknowledge,
which then reaches the hclk side within three hclk cycles, well inside 8.

vclk reset alone
~~~~~~~~~~~~~~~~

Let f be the first vclk edge that samples vrst_n low and r the first that samples it high.

* ops_ready is low from edge f+2, so the last op that can transfer is one at edge f+2, and none is
  transferred at edge f+3, the first edge at which the logic is in reset, or later. ops_ready is high
  again from edge r+6. The lanes are reset three edges after the top logic (edges f+6 to r+5), so the
  first op after the reset can transfer at edge r+7, when every lane is running.
* st_valid is low from edge f+3. A store that is on the port can still transfer at edge f+3. Ops that
  transfer up to edge f+2 and stores that transfer up to edge f+3 are real transfers at the port, and
  the load-store unit rules say what the core does with them.
* Loads that arrive while the vclk logic is in reset (edges f+3 to r+2) are ignored and not flagged.
  After that the load-destination queue is empty, so a load before the first op with ld_en is
  dropped and flagged.
* The load-destination queue, the store queue and the credits are emptied, the pattern table returns
  to its reset contents, the holding register to 0, the swap arm to 0, the serving bank to 0, the
  STATUS sticky bits and both ILLEGAL_INFO fields to 0 and the pipeline valids to 0. The register bank is undefined until written.
  The twiddle SRAMs keep their contents.
* The AHB side keeps running. An access that must cross gets ERROR if its address phase is taken while
  vrst_n is low and at least 4 hclk cycles after f, and a pending access is aborted with ERROR. An
  access taken at least 4 hclk cycles after r is served normally. Between these bounds either outcome
  is allowed. An access answered with ERROR because of a vclk reset may or may not have taken effect.
  If it did, the vclk side did it at an edge before f+3.
  ID and the local errors are answered as usual.

hclk reset alone
~~~~~~~~~~~~~~~~

Let h be the first hclk edge that samples hrst_n low and k the first that samples it high.

* The AHB slave and the hclk side of the crossing are reset at the edges h+3 to k+2. An
  address-phase detector that is not held by the reset watches the bus throughout. Every transfer
  whose address phase is taken at edges h+3 to k+2 gets a two-cycle ERROR, and so does every transfer
  whose data phase has not ended by edge h+3. A data phase that ends at edge h+3 keeps its response.
  An address phase at edge k+3 or later is served normally.
* An access cut off by the reset may or may not take effect on the vclk side. If it does, it takes effect
  at a vclk edge before the hclk side takes the address phase at edge k+3.
* Nothing on the vclk side is reset. Ops, loads and stores go on.

Both resets
~~~~~~~~~~~

The two resets can be asserted and released in any order and can overlap, and each domain then behaves
as above. From any start state, the two resets together, each held for at least its minimum length,
bring the unit to the reset state of both domains. The first access served normally is the first that
both bounds allow.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two writes to one register at one edge
     - The load wins over BFLY vd1, which wins over vd0. All compute ops write at edge t+6, so two
       compute ops never meet, and the cases are a BFLY with vd0 = vd1 (X2 and X3 are kept) and a
       load at the edge of a compute write (the load is kept).
   * - A read at the edge of a write
     - A write at edge n is seen by ops transferred at n-1 or later, so an op transferred at t
       reads writes up to edge t+1 and not one at t+2. This applies to vs0, vs1 and st_vs alike.
   * - TWSWAP with no swap armed
     - Nothing happens, apart from its load and store parts.
   * - TWSWAP with a swap armed
     - The banks exchange at its transfer edge, the arm clears and SERVE_BANK toggles. TW ops
       transferred at the next edge or later read the new serving bank. A second TWSWAP with no new
       arm does nothing.
   * - TW op just before a TWSWAP that takes an armed swap
     - The TW op reads the old serving bank, even though it reads the SRAM after the exchange.
   * - Twiddle access after a TWSWAP took the arm
     - The dispatcher holds it back 3 vclk cycles, so that it reaches the new loading bank only after
       every TW op that read that bank. This shows only as a longer wait.
   * - SWAP write at the edge of a TWSWAP
     - The TWSWAP sees the arm as it stood before its transfer edge. If no swap was armed, it does
       nothing, and the arm stays for the next TWSWAP. If one was armed, the TWSWAP takes it and the
       write has no effect, as if it had come just before. The order at the ports is free unless the
       host waits for the OKAY of its SWAP write before the core sends the TWSWAP. A SWAP write while
       already armed leaves one swap armed.
   * - AHB twiddle access while a swap is armed
     - ERROR, with no effect on the bank or the holding register.
   * - Twiddle access at the edge of a TWSWAP that takes the arm
     - ERROR, because the access sees the arm as it stood before that edge.
   * - Pattern write under PERM
     - A commit (high-half write) at the transfer edge of a PERM or earlier is used by that PERM, and
       one at a later edge is not. A low-half write never changes an entry. The order at the ports is
       free unless the host waits for the OKAY before the core sends the PERM.
   * - Low-half and high-half writes to different entries
     - The holding register is shared, so a high-half write commits whatever low half was written
       last, to either window.
   * - Load with an empty destination queue
     - The load is dropped, no register is written and STATUS.LOAD_DROPPED is set.
   * - Load at the same edge as its op
     - The op is not yet eligible. The load is matched to an older waiting op if there is one, and
       otherwise it is dropped and flagged, and the destination of the op waits for the next load.
       The LSU never does this, because D is at least 1.
   * - Illegal opcode
     - No computation, STATUS.ILLEGAL_OP is set, ILLEGAL_INFO records the op as the Registers section
       says, and the load and store parts take effect.
   * - W1C write at the edge of a new event
     - If ILLEGAL_OP or LOAD_DROPPED is set by an event at the same vclk edge at which a W1C write
       clears it, the bit stays set. An illegal op at the edge of the write that clears ILLEGAL_OP is
       the first one after the clear, so ILLEGAL_INFO then holds its opcode with COUNT 1. The order
       at the ports is free unless the host waits for the OKAY of the write before the core sends the
       op.
   * - Illegal op when COUNT is 255
     - COUNT stays at 255 and OPCODE is kept. ILLEGAL_OP stays set.
   * - Write to ILLEGAL_INFO
     - Outside a reset, ignored with OKAY after the usual crossing wait. It clears nothing. Only a STATUS
       write with bit 8 set or a vclk reset empties the register. During a reset the write is answered
       as the section Resets says for an access that must cross.
   * - STATUS or ILLEGAL_INFO read while it changes
     - The read returns the register as it stands at the one vclk edge at which the vclk side does the
       read, which lies between the address phase and the response. The order is free, so with illegal
       ops at several edges in that time COUNT can be any value between those at the two ends. Both
       fields of one ILLEGAL_INFO read come from the same edge, so a read never shows a COUNT of 0 with
       a nonzero OPCODE or the reverse. STATUS and ILLEGAL_INFO are separate reads, and an illegal op
       can come between them.
   * - AHB access during a reset
     - As the section Resets says. During an hclk reset every NONSEQ or SEQ transfer gets ERROR.
       During a vclk reset every access that must cross gets ERROR, and ID still answers OKAY.
   * - ops_ready low
     - No op is transferred while ops_ready is low, whatever ops_valid does. Loads still arrive and
       free queue entries, and stores still leave and return credits.
   * - st_ready low for a long time
     - The six credits run out and ops_ready falls. st_valid and st_data stay as they are until the
       store transfers.


Lane partition ports
--------------------

``vpu_lane`` is hardened and signed off separately, so its ports are listed here. Lane L carries
samples 2L (bits [31:0]) and 2L+1 (bits [63:32]) of every vector, with the same packing as the top.
Every port except vclk, scan_en, scan_in and scan_out has a flop at the pin. In the timing column t is
the transfer edge of the op, u that of the load and a the dispatch edge of a twiddle access. The
external delay of each port group is the lane port budget in Barrow-VPU plan, with a minimum of 0 at
every port.

.. list-table::
   :header-rows: 1
   :widths: 30 7 9 9 45

   * - Port
     - Dir
     - Width
     - Edge
     - Timing
   * - vclk
     - in
     - 1
     - inner
     -
   * - rst_n
     - in
     - 1
     - inner
     - Synchronous, registered at the pin. The top drives it through two flops, so the lane follows
       the top reset by three edges.
   * - scan_en
     - in
     - 1
     - inner
     - Goes to the clock-gate test pins and the scan flops directly, not registered.
   * - scan_in, scan_out
     - in, out
     - 2, 2
     - inner
     - Two chains. scan_out is tied to 0 in the RTL.
   * - ld_data
     - in
     - 64
     - north
     - Pin flop at u+1.
   * - st_data
     - out
     - 64
     - north
     - Pin flop loaded at t+2 with R2[st_vs] when ctl_st_valid is set.
   * - ctl_op
     - in
     - 3
     - inner
     - 0 NOP, 1 BFLY, 2 TWMUL, 3 TWMAC, 4 PERM, 5 to 7 act as NOP. Pin flop at t+1.
   * - ctl_vd0, ctl_vd1, ctl_vs0, ctl_vs1
     - in
     - 4 each
     - inner
     - Pin flops at t+1.
   * - ctl_imm
     - in
     - 10
     - inner
     - imm[9:0], pin flop at t+1.
   * - ctl_bank
     - in
     - 1
     - inner
     - Serving bank for the TW read of this op, pin flop at t+1.
   * - ctl_ld_valid, ctl_ld_vd
     - in
     - 1, 4
     - inner
     - Pin flops at u+1 with ld_data. WC writes at u+2.
   * - ctl_st_valid, ctl_st_vs
     - in
     - 1, 4
     - inner
     - Pin flops at t+1.
   * - xbo_data
     - out
     - 64
     - inner
     - Pin flop loaded at t+2 with R0[vs0] for a PERM.
   * - xbi_data
     - in
     - 64
     - inner
     - Pin flop captures at t+4, enabled by the PERM pipeline of the lane. WA writes at t+6.
   * - tw_wr_en, tw_rd_en
     - in
     - 1, 1
     - inner
     - AHB access to bank tw_bank of this lane. Pin flops at a+1.
   * - tw_bank
     - in
     - 1
     - inner
     - Bank accessed.
   * - tw_row
     - in
     - 8
     - inner
     - Row accessed.
   * - tw_wdata
     - in
     - 64
     - inner
     - Write data.
   * - tw_rdata
     - out
     - 64
     - inner
     - Pin flop loaded at a+4 (the SRAM latches at a+2, the read register at a+3). It must hold until
       the next read, because the top samples it two cycles later, at a+6.

ctl_op, ctl_vd0, ctl_vd1, ctl_vs0, ctl_vs1 and ctl_imm carry the compute part of the op word, and the lane
computes its two positions by the formulas in the section Arithmetic. A TW op reads row ctl_imm[7:0]
of bank ctl_bank at t+2.
