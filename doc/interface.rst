Interface of knn_scorer
=======================

This document gives what is seen at the ports and registers of ``knn_scorer``, fully enough to verify the block
from outside. Edges are rising edges of ``clk`` unless an ``aclk`` edge is named. Because ``aclk`` is ``clk``
divided by two and rises with every other rising edge of ``clk``, every ``aclk`` edge is also a ``clk`` edge, and
both are counted in ``clk`` edges. The block has eight lanes (``LANES`` = 8), so a pixel takes ``GROUPS`` = 8 cycles.

Every cycle figure below is for eight lanes. At ``LANES`` = 4 (``GROUPS`` = 16) these change: pixels are accepted
at least 16 cycles apart (none at edges x-14 to x), which is 66 Mpixel/s at 941 ps; the latency is 23; ``ID`` reads
0x4B4E0403; a core reset drops every pixel accepted at edge l-22 or later; the first score after a reset comes at
edge m+27 at the earliest. The power-up reset is longer (see `Resets`_). All other rules hold as written,
including the window response within 12 ``aclk`` cycles.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Side
     - Function
   * - ``clk``
     - in
     - south
     - Core clock, 1.0625 GHz (941 ps), or 1.2 GHz (833 ps) in the fast grade.
   * - ``rst_n``
     - in
     - south
     - Core reset, synchronous to ``clk``, active low.
   * - ``pix_valid``
     - in
     - west
     - A pixel is offered.
   * - ``pix_data[63:0]``
     - in
     - west
     - Eight test-minus-reference channels, channel c in bits 8c+7:8c, two's complement.
   * - ``pix_seg[4:0]``
     - in
     - west
     - Segment code of the pixel (0 to 31).
   * - ``pix_ready``
     - out
     - west
     - The block takes the offered pixel at the next edge. Driven by a flop.
   * - ``score_valid``
     - out
     - east
     - A score is presented, for exactly one cycle per scored pixel.
   * - ``score_dist[18:0]``
     - out
     - east
     - Squared distance to the k-th nearest reference of the pixel's segment.
   * - ``score_flag``
     - out
     - east
     - Defect flag, set when ``score_dist`` is greater than the segment's threshold.
   * - ``score_seg[4:0]``
     - out
     - east
     - Segment code of the scored pixel.
   * - ``aclk``
     - in
     - north
     - Register-port clock, 531.25 MHz (600 MHz in the fast grade), ``clk`` divided by two upstream, rising with
       every other rising edge of ``clk``.
   * - ``s_axi_aresetn``
     - in
     - north
     - Register-port reset, synchronous to ``aclk``, active low.
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - north
     - AXI4-Lite slave, 16-bit byte address (``awaddr``, ``araddr``), 32-bit data, ``wstrb[3:0]``,
       ``bresp[1:0]``, ``rresp[1:0]``. No PROT signals.
   * - ``scan_en``
     - in
     - south
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - south
     - Eight scan chains. Chains 0 to 6 hold ``clk`` flops and chain 7 the ``aclk`` flops.

Every output leaves a flop directly, and every input is registered in the first level of flops behind its pin.
Output data (``score_dist``, ``score_flag``, ``score_seg``, ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_bresp``)
hold the last transfer's value until the next one, and are zero after their domain's reset.

Clocks at the pins
------------------

``aclk`` must arrive at its pin within 20 ps of ``clk`` at its pin, early or late. The block's timing is signed
off with this 20 ps added to the setup and hold uncertainty of every path between the two clocks, in both
directions. All paths between ``clk`` and ``aclk`` are timed as synchronous. The testbench drives both clocks from
one time base.

Pixel stream
------------

A pixel is transferred at a ``clk`` edge where ``pix_valid`` and ``pix_ready`` are both high. The block places no
rule on ``pix_valid`` or ``pix_data`` between transfers. ``pix_ready`` is high after edge x exactly when all of
these hold:

* ``rst_n`` was sampled high at edges x, x-1 and x-2;
* the register port's reset indicator (see `Resets`_) was clear before edge x;
* no pixel was accepted at edges x-6 to x, so that accepted pixels are at least 8 cycles apart;
* no reference-window request was outstanding before edge x. A request is outstanding from its handshake edge H
  until the edge at which its response rises, or until a register-port reset drops it at ``aclk`` edge A+4 at the
  latest (see `Window accesses and pixels`_ and `Resets`_).

With ``pix_valid`` held high, pixels are accepted every 8 cycles exactly, which is 133 Mpixel/s.

Score stream
------------

A pixel accepted at edge e is scored at edge e+15: ``score_valid`` is high for the cycle after that edge, with the
score on ``score_dist``, ``score_flag`` and ``score_seg``. The latency of 15 cycles is the same for every pixel,
and scores leave in the order in which pixels were accepted. There is no back-pressure.

The score is defined as follows. Let p\ :sub:`c` be channel c of the pixel and r\ :sub:`c` that of a reference, both
signed 8-bit. The squared Euclidean distance is

  d = sum over c = 0..7 of (p\ :sub:`c` - r\ :sub:`c`)\ :sup:`2`

computed exactly (0 to 520,200). This is the ED\ :sup:`2` measure of *Digital Word-Parallel Associative Memory in
180nm CMOS for Nearest Euclidean Distance Search Based on Distance Mapping into Clock-Number Domain*, section 2.
The block forms d for the 64 references of the pixel's segment and sorts them ascending, equal values counted
separately. ``score_dist`` is the k-th value of that list, where k = ``K_MINUS_1`` + 1 of the segment, which is
the k-th nearest neighbour of *Digital Word-Parallel Low-Power Recognition SoC for Mobile Equipment Based on
Nearest Euclidean Distance Search and KNN Classification*, section 2. ``score_flag`` is 1 when ``score_dist`` is
greater than the segment's ``THRESHOLD``, and 0 when it is equal or less. ``score_seg`` is ``pix_seg`` of the
pixel.

The segment's k and threshold are those in force at the pixel's acceptance edge e: a register write whose
handshake completes at ``aclk`` edge H applies to every pixel accepted at edge H or later, and to none accepted
earlier.

Register port
-------------

The port is an AXI4-Lite slave. It handles one access at a time. At an ``aclk`` edge where the port is idle, it
takes a write if ``awvalid`` and ``wvalid`` are both high, otherwise a read if ``arvalid`` is high: a read and a
write offered together are served write first. It then raises ``awready`` and ``wready`` (or ``arready``) for one
cycle, so the handshake completes at the next ``aclk`` edge, which is the access's handshake edge H. The response
(``bvalid`` or ``rvalid``) rises at H for a register access and later for a window access. The port is idle again
from the ``aclk`` edge after the one at which its response is taken.

A response is ``OKAY`` (0) or ``SLVERR`` (2). These accesses return ``SLVERR`` and have no effect: an address
with bits 1:0 not zero, an address outside the map below, and a write to a read-only register. They are answered
at H, as register accesses are, and do not close the pixel input, also when the address lies in the reference
window. A read that returns ``SLVERR`` returns zero data.

.. list-table::
   :header-rows: 1
   :widths: 24 12 10 54

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x4B4E0803: bits 31:16 0x4B4E, bits 15:8 the lane count, bits 7:0 the revision (table below).
   * - 0x0004
     - ``STATUS``
     - RO
     - Bits 15:0 ``SCORES``, the number of scores given since the core reset, modulo 65,536. Bit 16 ``BUSY``, a
       pixel has been accepted and not yet scored; a pixel dropped by a core reset counts until the core's logic
       is cleared at edge l+3. Bit 17 ``FLAGGED``, a score with ``score_flag`` 1 has been given that no earlier
       ``STATUS`` read reported (from release 1.2 on). Other bits 0.
   * - 0x0100 + 4s, s = 0..31
     - ``SEGMENT[s]``
     - RW
     - Bits 18:0 ``THRESHOLD`` (reset 0x7FFFF), bits 25:24 ``K_MINUS_1`` (reset 0, k = 1). Other bits read 0
       and ignore writes.
   * - 0x8000 + 512s + 8r + 4h
     - ``REFERENCE[s][r]``
     - RW
     - Reference r (0 to 63) of segment s (0 to 31). Half h = 0 holds channels 0 to 3 (channel c in bits
       8c+7:8c), h = 1 channels 4 to 7 (channel c in bits 8(c-4)+7:8(c-4)). The window ends at 0xBFFF.

The revision field of ``ID`` is set in metal and vias from release 1.1 on. Releases 1.2 to 3.3 read 0x03, so
``ID`` does not tell them apart.

.. list-table::
   :header-rows: 1

   * - Release
     - Revision
     - ``ID`` at 8 lanes
   * - 1.0
     - 0x01
     - 0x4B4E0801
   * - 1.1
     - 0x02
     - 0x4B4E0802
   * - 1.2
     - 0x03
     - 0x4B4E0803
   * - 2.0 and 2.1, the fast grade
     - 0x03
     - 0x4B4E0803
   * - 3.0, the compact derivative
     - 0x03
     - 0x4B4E0803
   * - 3.1 and 3.2, the compact die at both grades
     - 0x03
     - 0x4B4E0803
   * - 3.3, the compact die at both grades
     - 0x03
     - 0x4B4E0803

Release 2.0 is a fast grade of release 1.2 at 1.2 GHz. Its cycle behaviour, register map and revision are release
1.2's, so everything in this document holds for both grades when counted in ``clk`` edges. Only the period differs.
Release 2.1 is release 2.0's layout, unchanged, signed off with the bench corrected at the power-up reset; the
power-up outcomes under `Resets`_ hold for every release. Release 3.0 is the standard grade's RTL on a smaller die,
with the same cycle behaviour, register map and revision. Releases 3.1 and 3.2 are that die laid out at 833 ps and
signed off at both grades. Release 3.3 is a new layout on that die's outline and pins, with one change at the ports:
a register write whose handshake falls on edge A of a register-port reset has no effect (see `Resets`_). In releases
1.0 to 3.2 such a ``SEGMENT`` write is written at edge A, and a pixel accepted at edge A or A+1 can be scored with
it.

``STATUS`` is read at the read's handshake edge H from core registers, so it gives the state after ``clk`` edge
H-1: ``SCORES`` counts the scores given at edges up to H-1, and ``BUSY`` is 1 when a pixel accepted at edge H-1 or
earlier has not been scored by then. Write strobes apply to every register:
a byte whose ``wstrb`` bit is 0 is left as it was. For ``SEGMENT[s]``, byte 2 holds threshold bits 18:16 and
byte 3 holds ``K_MINUS_1``. A reference half is written as a read-modify-write of the stored 64-bit word, so a
write to one half, or to some bytes of it, leaves all other bytes of that reference as they were. The reference
memory has no reset value: a reference that has never been written reads as unknown, and every reference of a
segment must be written before pixels of that segment are scored.

Flagged scores
--------------

``STATUS.FLAGGED`` tells firmware whether any pixel was flagged since it last looked, because the score stream
goes to the defect merger and not to the register port. It is read-to-clear, and every flagged score is reported
by exactly one ``STATUS`` read whose data the master takes. Let a score be given at edge E (``score_valid`` high
after E) with ``score_flag`` 1.

* The score is reported by the first ``STATUS`` read whose handshake edge H is E+1 or later, which follows the rule
  above that ``STATUS`` gives the state after edge H-1. A score given at edge H-1 or H-2 is reported by the read
  of edge H. A score given at edge H itself is left to the next ``STATUS`` read.
* A ``STATUS`` read returns ``FLAGGED`` = 1 when it reports at least one flagged score, and 0 otherwise. With no
  new flagged score, a second read returns 0, also when it follows the first back to back.
* What a read reports counts as reported once the master takes its read data (``rvalid`` and ``rready`` at an
  ``aclk`` edge). Scores given between H and that edge go to the next read.
* A read that ends with ``SLVERR``, a read of any other register and every write leave ``FLAGGED`` as it was.
  A read with address 0x0006 returns ``SLVERR`` and zero, and the flagged scores wait for the next ``STATUS`` read.

**Core reset.** With ``rst_n`` sampled low first at edge l and last at edge m, ``FLAGGED`` is cleared. A ``STATUS``
read whose handshake falls at edge l+1 to m+3 returns 0, and a read at edge m+4 or later reports only scores given
after the reset (the first score after a reset is given at edge m+19 at the earliest). A flagged score given at edge
l or earlier is dropped unless a read with handshake edge l or earlier reported it.

**Register-port reset.** ``FLAGGED`` is kept, and a register-port reset loses no flagged score. Let A be the
first ``aclk`` edge that samples ``s_axi_aresetn`` low.

* A ``STATUS`` read whose handshake falls on edge A gets no response. Its flagged scores, and those given at edge A
  or later, are reported by the next ``STATUS`` read.
* A ``STATUS`` read handshaken before A whose data the master has not taken by edge A loses its response. What it
  reported is reported again by the next ``STATUS`` read, together with scores given since.
* Read data taken at edge A itself counts as taken, and its flagged scores as reported.

Window accesses and pixels
--------------------------

Window accesses use the same memories as the pixels. The core samples a window request at the first ``clk``
edge after its handshake edge H, which is edge H+1. ``pix_ready`` is low after edges H+1 to the response edge, the
reads of a pixel accepted at H+1 or earlier are completed first, then the access is made, and the input opens
again after the response edge. A pixel
is never stalled once accepted, so scores keep their fixed latency. Every pixel accepted at edge H+1 or earlier is
scored with the references as they were before a window write, and every pixel accepted later with the written
value. Reads do not change what pixels see. The response comes at most 12 ``aclk`` cycles after H. A read of a
half that was just written returns the written value, because accesses are served one at a time in order.

Resets
------

Each domain has its own reset, and either one may be applied alone.

**Core reset.** Let ``rst_n`` be sampled low first at edge l and last at edge m.

* ``pix_ready`` is low after edges l to m+2, and can be high after edge m+3, so the first pixel after the reset
  can be accepted at edge m+4. The spacing rule still counts a pixel accepted before the reset.
* At power-up ``rst_n`` must be held low for at least 8 cycles (13 at four lanes), which clears the spacing
  history.
* ``score_valid`` is low after edges l+1 to m+3. A pixel scored at edge l itself is delivered. Every pixel that
  would have been scored at edge l+1 or later, which is every pixel accepted at edge l-14 or later, is dropped and
  never scored. A pixel accepted at edge l itself (while ``pix_ready`` was still high) is dropped too.
* The core's logic is cleared at edges l+3 to m+3: ``score_dist``, ``score_flag`` and ``score_seg`` become zero
  at edge l+3, and ``STATUS.SCORES`` restarts from zero.
* The register port stays out of reset and keeps every register. It raises no ready signal at an ``aclk`` edge
  where the core was in reset at any of the three ``clk`` edges before it. A window access that has not had its
  response by the first such ``aclk`` edge ends there with ``SLVERR``, and so does a window access whose response
  would rise at that edge. A window write that ends so may or may not have reached the memory. A window access
  whose handshake falls on that edge also ends with ``SLVERR``. A register access whose handshake falls on that
  edge completes normally. Reference memory contents are kept, apart from such a write.

**Register-port reset.** Let ``s_axi_aresetn`` be sampled low first at ``aclk`` edge A and last at ``aclk`` edge B
(A and B counted in ``clk`` edges).

* ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low after edges A to B. A transfer whose
  handshake falls on edge A gets no response, and if it is a window write it may or may not reach the memory. A
  register write whose handshake falls on edge A has no effect.
* The register port's logic, with every ``SEGMENT`` register, is cleared at the ``aclk`` edges A+4 to B+4, two
  ``aclk`` cycles behind the samples. A window access in progress is dropped. The first access after the reset is
  decided at ``aclk`` edge B+6 at the earliest, and is handshaken at B+8.
* The register port's reset indicator is set after ``aclk`` edges A to B+2. ``pix_ready`` is low after every
  ``clk`` edge before which the indicator was set, so no pixel is accepted while the port's logic is in reset.
  A pixel accepted at edge A+1 or earlier is scored with the k and threshold in force before the reset, and every
  pixel accepted after the reset with k = 1 and the threshold 0x7FFFF.
* The core stays out of reset, pixels in flight are scored, and the reference memory is kept, apart from a write
  dropped as above.

**Power-up.** Every flop and the reference memory start in an unknown state, and ``rst_n`` must be held low as
the core reset's rule above gives. Both resets must be applied before pixels or accesses are offered. The rules
above hold from the first edge that samples each reset, with these outcomes:

* At the first ``clk`` edge that samples ``rst_n`` low, edge l, the core's in-reset indicator is not yet set, so
  the score outputs after edge l follow the power-up state: a score can be presented there (``score_valid`` 1,
  with any ``score_dist``, ``score_flag`` and ``score_seg``), as a score in flight is delivered at edge l of a core
  reset in traffic. No logic can tell a power-up from such a reset at that edge.
* From edge l+1, ``score_valid`` is 0 until the first score of a pixel accepted after the reset (edge m+19 at the
  earliest). ``score_dist``, ``score_flag`` and ``score_seg`` are zero from edge l+3, and may become zero at edges
  l+1 and l+2.
* ``pix_ready`` is low after edge l, since its register samples ``rst_n`` at its pin.
* On the register port, ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low after the first
  ``aclk`` edge A that samples ``s_axi_aresetn`` low, and ``bresp``, ``rresp`` and ``s_axi_rdata`` follow the
  power-up state until they become zero at edge A+4.
* Before the register port's reset is first sampled, its outputs and ``pix_ready`` can follow the power-up state.

Test
----

In functional operation ``scan_en`` is low. With ``scan_en`` high both clocks come from the tester at 10 ns with
the same edges, every clock gate passes the clock, and each chain shifts from ``scan_in[i]`` to ``scan_out[i]``.
Scan flops hold their inverted value on some chains, because the kit's scan flop has only an inverting output.
The chain lengths and order are written by the layout flow to ``build/pnr/scan_chains.csv``.
