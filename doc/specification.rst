Honeyberry-KNN scorer: specification
====================================

``knn_scorer`` is the nearest-neighbour outlier scorer of the inspector's image processor, one per sensor tap. It
takes a pixel of eight signed 8-bit channels and a 5-bit segment code, forms the exact squared Euclidean distance to
each of the 64 reference vectors of that segment, and reports the k-th smallest distance with a defect flag. It
is built as one flat ASAP7 hard macro at 1.0625 GHz (941 ps) at the SS corner (0.63 V, 100 C), with about 18,000
cells and eight 256x64 SRAMs. A fast grade of the same function, pins and outline runs at 1.2 GHz (833 ps).
What is seen at the ports and registers is given in :doc:`interface`, and this document gives how the block does
it.

Pipeline
--------

The block has ``LANES`` distance lanes, 8 here, and each lane forms one distance per cycle. A pixel therefore takes
``GROUPS`` = 64 / ``LANES`` = 8 cycles, one group of eight references per cycle, and a new pixel is accepted every 8
cycles. The RTL also builds with ``LANES`` = 4 (16 cycles a pixel), the only other legal value.

The schedule counts ``clk`` edges from the acceptance edge e. Group g runs g cycles behind group 0.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Stage
     - Register contents
   * - e
     - A0
     - Pixel and segment at the west pins (``knn_input``).
   * - e+1+g
     - A1
     - SRAM address {segment, g} and chip enable (``knn_input``). At e+1 only, k, threshold and segment of the
       pixel, looked up beside the register port (``knn_threshold``).
   * - e+2+g
     - SRAM
     - The SRAMs sample the address. Read data follow about 240 ps later. At e+2 only, every lane's copy of the
       pixel loads from A0 and holds until e+2+GROUPS.
   * - e+3+g
     - L1
     - Eight absolute differences, 8 bits each (``knn_lane``).
   * - e+4+g
     - L2
     - Eight squares (``knn_lane``). Bit 1 of a square is always 0 and is not stored.
   * - e+5+g
     - L3
     - The 19-bit distance (``knn_lane``).
   * - e+6+g
     - X
     - The group's distances registered at the sorter, after the trip across the die (``knn_sorter``).
   * - e+7+g
     - S
     - The four smallest of the group, ascending (``knn_sorter``).
   * - e+8+g
     - M
     - The running list of the four smallest so far (``knn_merge``). Group 0 loads the list. At e+7+GROUPS the
       score register and ``score_valid`` load too (``knn_threshold``).

The latency is 7 + GROUPS = 15 cycles, within the limit of 14 + GROUPS = 22. It is fixed because a pixel is
accepted only when its first read can start at the next edge, and nothing after the SRAMs ever stalls. The lane
copies load at e+2 and not at acceptance, so that a pixel accepted at e+8 cannot overwrite the copy before the last
group of the pixel before it has passed L1 at e+10. Two pixels are in flight, so the segment, k and threshold travel
with each pixel: the lookup register at e+1, then a second register loaded with group 0 of the merge at e+8.

The spare latency is kept as a reserve. Every arithmetic stage (L1, L2, L3, S, M) is cut to about the depth of the
merge loop, which cannot be split.

Fast grade
~~~~~~~~~~

The fast grade runs the same pipeline at 833 ps (1.2 GHz), with the same latency of 15 cycles, one merge cycle a
group and the same port budgets as shares of the period. Timed at 833 ps on sign-off's extraction, the layout of
release 1.2 misses in five stages, and the stage table below gives the lever for each. In every stage that misses,
the worst path is cell delay on cells that synthesis had left at the regular threshold voltage, because 941 ps did
not need faster ones, and wires add under 10 ps. So the lever is the threshold voltage of the critical cells,
chosen by synthesis at the 833 ps constraints, within the 32% SLVT share. No stage needs restructuring or logic
moved across a register, and the RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 12 40 12

   * - Stage
     - Release 1.2 at 833 ps
     - Lever
     - Fast grade
   * - SRAM address
     - +230.8
     - none needed
     - +284.0
   * - SRAM read and L1
     - -73.2
     - threshold voltage of the 14 cells after the SRAM. The SRAM's read (240 ps, an estimate) is fixed. Clocking
       the SRAMs earlier, which the address's slack would allow, is held in reserve.
     - +32.0
   * - L2
     - -73.7
     - threshold voltage
     - +33.2
   * - L3
     - -69.9
     - threshold voltage. The X stage's slack could take the last adder, and is held in reserve.
     - +29.3
   * - X
     - +301.0
     - none needed
     - +295.9
   * - S
     - -65.9
     - threshold voltage
     - +37.3
   * - M
     - +1.9
     - threshold voltage. The loop is not split.
     - +90.2
   * - Score register
     - -57.2
     - threshold voltage
     - +37.6
   * - Window read data (``clk`` to ``aclk``)
     - +56.0
     - none needed
     - +144.8
   * - Register port
     - +186.7
     - none needed
     - +353.6
   * - Pixel pins in
     - +10.1
     - threshold voltage on the acceptance logic
     - +25.1
   * - ``pix_ready``, score pins out
     - +72.3, +187.9
     - none needed
     - +87.8, +200.4

Slacks are in ps at SS, worst path of each stage, from ``make stage-timing`` on the final netlist and parasitics.
The record of run 012 gives the paths.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Work
   * - ``knn_input``
     - Registers the 69-bit beat, drives ``pix_ready`` from a flop, counts groups, issues SRAM addresses and window
       accesses, and carries the valid, first and last flags of each group through to L3.
   * - ``knn_lane``
     - Absolute differences of the eight channels (a 9-bit subtract, magnitude 0 to 255), squares and an
       eight-input sum. The maximum, 8 x 255\ :sup:`2` = 520,200, fits in 19 bits.
   * - ``knn_sorter``
     - Keeps the four smallest of the group's candidates, sorted, in one stage shaped like the merge: all-pairs
       compares (28 at 8 lanes), a rank per candidate with ties broken by lane, and a one-hot select by rank.
   * - ``knn_merge``
     - Each cycle, the four smallest of the list and the new group: 16 list-versus-group compares in parallel,
       ranks and a one-hot select. This is a one-cycle loop, because every cycle brings a new group.
   * - ``knn_threshold``
     - Looks up k and threshold, compares each of the eight merge candidates with the threshold in parallel with
       the merge compares, and loads the score with the candidate of rank k-1 through the merge's own ranks. The
       score register sits beside the east pins.
   * - ``knn_regport``
     - The AXI4-Lite slave on ``aclk``, the 32 ``SEGMENT`` registers in flops, ``ID``, ``STATUS``, and the window
       onto the reference memories.
   * - ``knn_sram``
     - Wrapper of one ``fakeram_256x64``.
   * - ``knn_clock_gate``
     - Wrapper of the kit's integrated clock gate, with its test enable on ``scan_en``.
   * - ``knn_reset_sync``
     - The sample registers of one reset and the indicator that the register port or the core reads.

Memories
--------

Eight ``fakeram_256x64`` SRAMs of the ASAP7 platform (16.72 x 42.0 um, all signal pins on M4 along the left edge,
218 ps clock to output in its typical-only view, which is timed with a 10% derate) hold 32 segments of 64
references. Reference r of segment s lives in SRAM r mod 8 at word {s, r div 8}. At 8 lanes, lane i reads SRAM i. At
4 lanes, lane i reads SRAM i in even groups and SRAM i+4 in odd groups. Chip enable is low on every idle cycle. The
platform's simulation model ORs each write into the old word, so ``knn_sram`` is simulated with the project's own model
(``models/fakeram_256x64.sv``), which writes the word as given.

The SRAM cycles follow a fixed schedule. A pixel of segment s accepted at edge a enables all eight SRAMs in the
cycles after edges a+1 to a+8, group g reading word {s, g}. A window access with handshake edge H enables its own
SRAM alone, for one read of its word, in the cycle after edge H+2. When a pixel accepted at edge H+1 or earlier is
still reading then, the window read takes the cycle right after that pixel's last read, the one after edge a+9. A
window write enables the same SRAM once more, with the write enable, two cycles after the read and at the same
word. No other cycle enables an SRAM, and the address pins hold their value in every cycle in which all eight are
disabled, so an idle SRAM sees no input toggle but its clock.

Register port and window
------------------------

The register port runs on ``aclk``. It registers the address, data and strobes at the edge where it decides to take
an access, raises the ready signals from flops for one cycle, and acts at the handshake edge. ``SEGMENT`` registers
are written at that edge, so a write applies to the pixel accepted at that edge and to every later one, because the
lookup samples the registers at the next ``clk`` edge. The ``SEGMENT`` byte gates' write strobes and the window
request are taken at the handshake edge only while ``s_axi_aresetn`` and its last sample are high, so a write whose
handshake edge samples the reset low has no effect, whether the valids are still high there or not.

A window access is passed to the core with a four-phase handshake. The port raises ``window_request`` with the
access (read or write, segment, reference, half, data and strobes) and holds it. The core answers with
``window_done`` and the read half, and holds them until the request falls. The port takes a new access only after
``window_done`` has fallen. Both clocks are edge-aligned, so these signals cross as ordinary synchronous paths from
a register to a register, timed at the ``clk`` period.

In the core, a request closes the input at once. When the reads of the last accepted pixel have been issued, the
input stage loads the SRAM address register with the window word and reads it. A read captures the addressed half.
A write merges the new bytes into the word read, combinationally from the SRAM output into the write-data
register, and writes the whole word at the next edge. A window write therefore costs three cycles of the SRAM and
a read two.

Flagged scores
~~~~~~~~~~~~~~

Release 1.2 adds ``STATUS.FLAGGED`` (:doc:`interface`, Flagged scores) in ``knn_flagged``, with three registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Holds
   * - ``seen``
     - ``clk``
     - flagged scores that no ``STATUS`` read has reported yet
   * - ``taken_before``
     - ``clk``
     - ``status_taken`` one ``clk`` edge later
   * - ``pending``
     - ``aclk``
     - what a ``STATUS`` read reported, until the master takes its read data

``seen`` samples ``score_valid`` and ``score_flag`` after they leave their flops, so it holds the scores given up to
edge H-2 of a read's handshake edge H. The read data take ``seen`` ORed with the score outputs, which adds the score
of edge H-1. ``seen`` must be cleared at edge H alone, but ``status_taken`` (``read_taken`` and ``read_status``) is
an ``aclk`` level that spans edges H-1 and H. ``taken_before`` is that level one ``clk`` edge later, so the two
together mark the ``clk`` cycle that ends at H. A score given at H is sampled into ``seen`` at H+1 and waits for
the next read.

``pending`` loads what the read reports at H and holds it until ``rvalid`` and ``rready`` meet on a ``STATUS`` read.
A register-port reset clears neither ``pending`` nor ``seen``, so a read that it drops leaves its flags to the next
one. Both are cleared by the core's in-reset indicator, and the read data bit is 0 while it is set. The bit enters
the read data register of bit 17 beside that nibble's reset, gated by the reset replica of nibble 0.

The paths from ``status_taken`` (``aclk``) to ``seen`` and ``taken_before`` (``clk``) are timed as synchronous like
every path between the clocks. Their launching flops sit behind the register port's access clock gate, about 70 ps
earlier than the ``clk`` sinks at FF, and the first layout of the fix held them by 1.1 ps. The fix therefore passes
``status_taken`` through a NAND2 and a NOR2, each with its inputs joined, on the way to the ``clk`` flops.

Clocks
------

``clk`` is 941 ps. ``aclk`` is ``clk`` divided by two upstream, delivered on its own pin and rising with every other
rising edge of ``clk``. Both are primary clocks in the constraints, created at time zero, and every path between
them is timed as synchronous, with no false path and no clock group. The integrator delivers ``aclk`` within 20 ps
of ``clk`` at the pins, and those 20 ps are added to the uncertainty of every path between the two clocks, in both
directions. ``aclk`` drives only the register port and its registers. A value that crosses leaves a register on one
side and lands in a register on the other.

Each clock has one tree, built to a skew of 15 ps on estimated wires, to which routing adds about 2 ps. Each SRAM
clock pin takes as much load as fifty flops, so it gets a buffer of its own beside the pin before the tree is
built, and the tree balances that buffer as one more sink. The SRAMs are then clocked within the arrival range of
the flops that drive and capture them.

Resets
------

Both resets are synchronous. Each is sampled at the edge of its own clock into a register, whose output closes that
domain's ports, and the logic is reset from a later sample, through a replicated tree that keeps each flop within
the fanout limit.

* Core: samples ``rst_n``, ``rst_n`` one cycle later and two cycles later. The third sample drives the core's
  logic reset, so the logic is cleared three edges after ``rst_n`` is first sampled low. The indicator
  ``core_in_reset`` is set when any of ``rst_n`` and its last two samples is low. The register port reads it before
  the core's logic is cleared, so it can close and end its window access first, and it keeps them closed until the
  core is out of reset.
* Register port: samples ``s_axi_aresetn`` and its previous sample on ``aclk``. The second sample drives the
  port's logic reset. The indicator ``axi_in_reset`` is set when ``s_axi_aresetn`` or its last sample is low, and
  the input stage holds ``pix_ready`` low while it is set, because scoring reads the port's registers.

Every clock-gated group with a reset value has its gate enabled by the reset as well as by its write enable, since
a synchronous reset needs a clock edge. The outcome of every reset at the ports is given in :doc:`interface`.

At power-up every flop holds an unknown value. At the first ``clk`` edge l that samples ``rst_n`` low the indicator
``core_in_reset`` is not yet set, since it is a flop, so the score register takes whatever the power-up state holds
in its last merge stage: a score can be presented after edge l, as a score in flight is at edge l of a core reset
in traffic, and no logic can tell the two apart at that edge. From edge l+1 the indicator holds ``score_valid`` at 0
until the first score of a pixel accepted after the reset, and the core's logic reset clears the score data at edge
l+3. ``pix_ready``'s register reads ``rst_n`` at its pin and is low after edge l. The register port's ready and
valid registers read ``s_axi_aresetn`` at its pin and are low after the first ``aclk`` edge A that samples it low;
its response data are cleared at edge A+4. The testbench judges each output from that edge of its own domain's
reset and exactly as before from then on, and ``make bench-starts`` runs it on the RTL from all ones and 64 random
power-up states.

Test and clock gating
---------------------

In the ``func`` mode ``scan_en`` and ``scan_in`` are 0 by case analysis. In the ``shift`` mode both clocks run at
10 ns from the tester with the same edges, and ``scan_en`` is left free, so that its own setup and hold at the scan
flops and at the clock gates' test pins are timed as well as the chains. There is full scan with eight chains.
Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``aclk`` flops, so no chain mixes clocks. The RTL declares the
scan ports with ``scan_out`` tied low, and the layout flow swaps every flop for its scan twin and stitches the
chains by location. No flop has an asynchronous reset.

Clock gates (``knn_clock_gate``, test enable on ``scan_en``) gate each lane's pipeline registers by stage valid, the
lane pixel copies by their load, the sorter, merge and score registers by stage valid, and each group of register
port flops by its write enable.

The datapath's gates are enabled only while a group of a pixel is at their stage. Between a pixel's acceptance edge
and the edge before its score, each lane's L1, L2 and L3 gates, the sorter's two and the merge's are enabled for
``GROUPS`` cycles, and each lane's pixel copy, the threshold lookup and the pixel settings for one. While no pixel
is in flight, and from edge l+3 of a core reset until the next pixel is accepted, all of them are disabled, so the
clock below them is still. The score register's gate is enabled during the core reset too, and the input
register's while ``pix_ready`` is high.

Floorplan
---------

Data flow west to east. The pixel pins and the input stage are on the west edge, the score pins with the sorter,
merge and threshold stage on the east edge, and the register port under the AXI pins in the north-east corner. The
eight SRAMs stand in two rows of four, flush with the south and north core edges, the north row flipped about x, pins
facing west. Lane i sits immediately west of its SRAM, lanes 0 to 3 in the south row and 4 to 7 in the north row,
so each column holds two lanes. The band between the rows carries the pixel broadcast and the distances east.

The core is sized for 53% utilization of cells and macros, at 2:1. The flow derives it from the synthesized
netlist: about 2,710 um\ :sup:`2` of cells and 8 x 702 = 5,618 um\ :sup:`2` of SRAM need (2,710 + 5,618) / 0.53
= 15,700 um\ :sup:`2`, which at 2:1 gives a core of 177.3 x 88.6 um inside a die of 181.6 x 92.9 um. The plan
expected twice the cell area and a band of about 19 um between the SRAM rows. At the real size the two rows of
42 um leave only 4 um, which their 2 um halos fill, so the pixel broadcast and the distances cross over the SRAMs
on M5 to M7. The SRAMs block only M1 to M4.

The fast grade keeps this core, 3,283 sites by 328 rows, rather than sizing it from its own cells, and places every
pin where release 1.2 has it. Its regions are sized from its own units' areas, so the east strip is slightly wider
and the SRAMs of columns 2 and 3 stand 0.43 um further west than in release 1.2.

Compact outline
~~~~~~~~~~~~~~~

The compact derivative (release 3.0, ``LAYOUT=compact``) lays out the same RTL at 941 ps on a die 20% smaller,
for the image processor's sixteen scorers. It keeps the standard die's height of 92.880 um, because the two SRAM
rows of 42 um set it, and gives up the 2:1 ratio for width. The die area may be at most 13,490 um\ :sup:`2`,
which at that height is 145.2 um. The core is 2,603 sites by 328 rows, 140.562 x 88.560 um inside a die of
144.882 x 92.880 um (13,457 um\ :sup:`2`). Its width is 680 sites less than the standard core's, a multiple of
the 0.432 um column grid, so the pins that move with the east edge stay on their tracks. With about 2,713
um\ :sup:`2` of cells and 5,618 um\ :sup:`2` of SRAM, the starting utilization is 66.9%, against 53% on the
standard outline. The routed layout is allowed the same nine points of growth, so its ceiling is 76%.

The standard floorplan leaves a channel of about 8 um behind each SRAM's east face, which carries no pins, and a
2 um halo on both sides of every SRAM. In the compact floorplan the SRAMs of columns 0 and 1, and of columns 2
and 3, stand back to back, 0.128 um apart, so that no channel lies behind an SRAM. Columns 1 and 3 are mirrored
about y (``MY`` in the south row, ``R180`` in the north row), and their pins face east. Columns 0 and 2 keep
``R0`` and ``MX`` with their pins facing west. Every SRAM keeps its 2 um halo on all sides, as a hard placement
blockage.

.. list-table::
   :header-rows: 1

   * - Column
     - SRAMs
     - x (um)
     - Orientation, south / north
     - Pins face
   * - 0
     - 0, 4
     - 18.144
     - R0 / MX
     - west, lanes 0 and 4
   * - 1
     - 1, 5
     - 34.992
     - MY / R180
     - east, lanes 1 and 5
   * - 2
     - 2, 6
     - 76.032
     - R0 / MX
     - west, lanes 2 and 6
   * - 3
     - 3, 7
     - 92.880
     - MY / R180
     - east, lanes 3 and 7

This leaves three lane channels across the die, each between two SRAM pin faces or between a pin face and a unit
strip. The west one holds lanes 0 and 4 beside the 4 um input strip, the middle one (20.3 um) holds lanes 1 and 2
in the south row and 5 and 6 in the north row, and the east one holds lanes 3 and 7 beside the 21 um east strip.
Each lane's region is 10.0 to 10.2 um wide and 51 to 52% full, at the region density of 0.55 that the standard
floorplan uses. The east strip and the register port keep the standard regions' shape and fill. The SRAMs' clock
buffers stand on the side of their pins.

The pixel pins keep the heights of release 1.2's pin list and the score pins keep them on the new east edge, so
the chip's pixel and score wiring is unchanged. Every pin in the east half of the standard die moves 36.720 um
west with the east edge: the score pins, the AXI4-Lite pins and ``aclk`` on the north edge (now from x 122.65 to
135.13 um), and ``scan_en``, ``scan_in[6]`` and ``scan_in[7]`` on the south edge. The pins of the west half keep
their places. The power grid, the spare cells and their spread over the unit regions, and the revision tie pairs
are as on the standard outline. The SRAMs' M4 supply stripes run the whole width of the macro, so the mirrored
ones meet the M5 straps of the SRAM grid as before.

Compact outline at the fast grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact die at the fast grade (``LAYOUT=compact_fast``) lays out the RTL of ``rtl/`` synthesized for 833 ps on
release 3.0's outline and pins, so that one die of 13,457 um\ :sup:`2` serves both grades, as the fast die of
release 2.0 serves both on the standard outline. The netlist is the fast die's: the fast die's floorplan holds it
at 53.4% of a 15,700 um\ :sup:`2` core, so 8,384 um\ :sup:`2` of cells and SRAM, which is 67.3% of the compact
core's 12,448 um\ :sup:`2`. The starting utilization is 67.3% (66.9% for the 941 ps netlist), and the routed
ceiling stays at 76%.

The timing plan by stage, from the fast die at 833 ps (run 013, the layout of release 2.0 rebuilt to the same
DEF as run 012) and the compact die at 941 ps (run 014). Placed slacks are from the placement stage's stage table
and worst endpoints, on estimated wires; routed slacks from ``make stage-timing`` on the final netlist and
parasitics, in ps at SS.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Stage
     - Fast die at 833 ps, placed / routed
     - Compact die at 941 ps, placed / routed
     - What the compact outline changes at 833 ps
   * - SRAM address and write data
     - \- / +284.0
     - \- / +333.9
     - The bus reaches four pin faces instead of eight, over a shorter die; 15 ps of wire at 941 ps. No risk.
   * - SRAM read and L1
     - +85.8 / +32.0
     - +88.2 / +44.7
     - Cell-bound (15 ps of wire on the fast die, 6 ps on the compact). The SRAM and its lane face each other in
       a 10 um strip; the netlist's 833 ps cells set the slack, so about +32 ps is expected.
   * - Pixel broadcast
     - \- / +254.2
     - \- / +243.1
     - The broadcast from the input strip crosses the first SRAM pair to the middle and east channels, 25.5 ps
       of wire at 941 ps. More than 200 ps to spare is expected.
   * - L2, L3
     - +79.4, +39.7 / +33.2, +29.3
     - +42.8, +2.9 / +39.1, +31.9
     - Inside a lane's region, cell-bound (under 4 ps of wire on both dies). The compact lane regions are 10.0
       to 10.2 um wide at the same density.
   * - X (lanes to the sorter)
     - +193.0 / +295.9
     - +349.0 / +418.9
     - The lanes' distances reach the sorter in the east strip across a die 36.7 um narrower. Wire 64.6 ps on
       the fast die, 40.6 ps on the compact. No risk.
   * - S, M, score
     - +22.3, +100.6, +53.7 / +37.3, +90.2, +37.6
     - +53.5, +123.0, +51.6 / +57.4, +126.9, +38.9
     - In the east strip, which keeps its width and fill; cell-bound.
   * - Window read data (``clk`` to ``aclk``)
     - -13.3 / +144.8
     - +95.8 or more / +196.5
     - The input stage's write-data flops drive the SRAMs' four pin faces and the register port's read mux in
       the east strip. The budget is one ``clk`` period, so it loses 108 ps against 941 ps: about +90 ps
       routed, and a miss at placement like the fast die's, repaired after the clock tree.
   * - Register port, port to core
     - \- / +353.6, +196.9
     - \- / +469.2, +187.2
     - In the east strip; no risk.
   * - Pixel pins in, ``pix_ready``, score pins
     - \- / +25.1, +87.8, +200.4
     - \- / +25.4, +111.7, +266.7
     - Set by the port budgets (65% and 45% of the period outside the macro) and the acceptance logic, not by
       the outline; about +25 ps expected for ``pix_valid``.
   * - Worst at placement
     - -41.5 (the core reset into the input stage's score count)
     - +2.9 (L3)
     - Placement is judged within 5% of the period (41.65 ps), the repair after the clock tree closes it.
   * - Hold, worst of SS and FF
     - +10.2 (FF)
     - +12.7 (FF)
     - The compact tree is shorter (mean ``clk`` arrival 211.2 ps against 228.8 ps at SS), so short paths
       into the SRAMs keep less delay. Hold is repaired with the same margins, and the hold buffers' area comes
       out of the same 76% ceiling.

The compact die at 941 ps has more slack in the cell-bound stages than the fast die only where its netlist is
slower: at 833 ps each stage's slack is expected near the fast die's, and the denser outline changes only the
wire shares, which are under 65 ps in every stage. The plan therefore starts from release 3.0's floorplan
unchanged: its regions, halos, pin places, power grid and spares. Should a stage miss, the levers in order are
the repair stage's margins, the lane regions' density, and the place of the register port's read mux. Review rows
R28 to R33 give the risks and the run that answers each.

Spare cells
~~~~~~~~~~~

The base layers carry spare cells, so that a later fix can be made in metal and vias alone. They are about 1% of
the standard cells: 25 groups of eight cells and eight scan flops, 208 cells in all. A group is one row of LVT cells
beside each other:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count in a group
     - Use in a fix
   * - ``INVx2``
     - 1
     - inverter, or the select inverter of the multiplexer
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - two-input gates
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - complex gates
   * - ``XOR2x1``
     - 1
     - compare and parity
   * - ``AO22x1``
     - 1
     - two-input multiplexer with the group's inverter (the kit has no multiplexer cell)
   * - ``TIELOx1``
     - 1
     - holds every input of the group low, and gives a 0 to a fix

Groups are spread over the unit regions of the floorplan in proportion to their cell counts, by largest remainder
and with at least one a region, and along each region's length at the middle cell of equal-count bands. The
scan flops (``SDFHx1``) follow the registers of each clock: four of the six on ``clk`` are in lanes 1, 3, 4 and 6,
which hold most of the ``clk`` logic, one is in the input strip and one in the east strip, and both on ``aclk`` are
in the register port. They are clocked from the clock ports' nets before the tree is built, so that the tree
balances them with the registers.

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Flops
   * - Input strip
     - 1
     - 1 on ``clk``
   * - Each lane (0 to 7)
     - 2
     - 1 on ``clk`` in lanes 1, 3, 4 and 6
   * - East strip (sorter, merge, threshold)
     - 4
     - 1 on ``clk``
   * - Register port
     - 4
     - 2 on ``aclk``

Every input of a spare gate or flop is tied to its group's tie cell, and every gate output is left open. The spare
flops are on the scan chains, with D tied low and ``scan_en`` on their SE pins, so the chain flush tests them, and a
flop that a fix takes into the function is already scanned and clocked. Full scan then holds after the fix without
rewiring a chain. The spares are placed FIRM on legal sites after the first global placement, before the chains are
stitched, and the gates, tie cells and tie nets are dont_touch from then on. The flops become dont_touch once the
clock tree is built, because the tree builder refuses a dont_touch sink.

Each cell is named ``spare_REGION_GROUP_KIND`` (``spare_lane3_1_nand2``, ``spare_regport_0_flop``), and its tie net
``spare_REGION_GROUP_low``, so that a fix finds the nearest spare of a kind by name and place. The flow writes the
list of spares with their places to ``spare_cells.csv`` beside the placed layout.

Release 1.2 takes 20 spares for ``FLAGGED`` (17 gates and 3 flops), in metal and vias alone. The list by name is
in the record of run 011.

.. list-table::
   :header-rows: 1

   * - Region
     - Taken
     - Cells
   * - Register port
     - 11
     - ``status_taken`` and the two gates that delay it, ``seen_or_new``, the read handshake, ``pending``
       (``aclk`` flop) and part of its logic, the read data bit
   * - East strip
     - 8
     - ``seen`` (``clk`` flop) and its logic, the rest of ``pending``'s logic, ``FLAGGED``
   * - Lane 3
     - 1
     - ``taken_before`` (``clk`` flop)

Each gate takes the nearest free spare of its kind to the cells that it joins, the drivers of the signals it reads
and the spares already taken for its other nets. The register port has both ``aclk`` flops and the east strip one
of the ``clk`` flops, and lane 3 holds the nearest other one. A group whose tie net runs above M4 is not used,
because cutting its inputs off the tie net would change one more mask. No gate of the fix keeps an input on a
tie net. The revision moves to 0x03 by moving the gate that reads bit 0 from the low tie cell's net to the high
one's, which takes the name that synthesis gives such a net. The change list, in ``eco/flagged/change_list.csv``,
is generated from the release 1.1 layout by ``eco/flagged/change_list.py``.

Revision cells
~~~~~~~~~~~~~~

The revision field of ``ID`` (bits 7:0) comes from ``knn_revision``, which holds a high and a low tie cell for each
bit. One of the two drives the bit into the read data logic and the other is unloaded. Synthesis keeps both cells
and the bit's net, and the layout places each pair side by side, FIRM, beside the bit's read data register in the
register port. Another revision value is then a change of the bit's short net from one cell of the pair to the
other, in metal and vias only.

Size
----

Synthesis at the SS corner gives these counts for the layout of release 1.1 (run 010 in ``runs/``), at both
legal lane counts. The lane count stays at 8, the largest legal value. The plan expected about 50,000 cells from
some 4,500 cells a lane, which was high, because each square maps to far fewer cells than a general multiplier. The
size limit is 36,000 cells, twice the count at 8 lanes. The spare cells are added by the layout flow and are not
function, so they are counted apart.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 8 lanes
     - Cells, 4 lanes
   * - Input stage
     - 806
     - 890
   * - Lanes
     - 11,043
     - 5,571
   * - Sorter
     - 1,850
     - 757
   * - Merge, threshold and output
     - 1,651
     - 1,738
   * - Register port
     - 2,708
     - 2,618
   * - Resets and SRAM wrappers
     - 56
     - 52
   * - Total
     - 18,114
     - 11,626
   * - Spare cells, added in the layout
     - 208
     - 208

The merge's compare, rank and select logic is optimized together with the threshold stage, so their counts are
given together, with the cells that synthesis leaves at the top level (804 at 8 lanes, mostly inverters at flop
outputs). ``make stage-timing`` gives each such cell to the unit whose registers it reaches.

The fast grade's synthesis of the release 1.2 RTL at 833 ps gives 18,730 cells at 8 lanes, 3.5% more than at
941 ps, with 10.3% SLVT, 30.5% LVT and 59.3% RVT cells, and 6.9% SLVT after the layout.

The compact derivative synthesizes the same RTL at 941 ps: 18,097 cells by sign-off's count, with 6.1% SLVT,
24.9% LVT and 69.0% RVT cells, and 2.5% SLVT after the layout.

The compact die at both grades (release 3.1) takes the fast grade's netlist, 18,722 cells by sign-off's count,
with 6.6% SLVT after the layout.

Power
-----

Power uses M8 and M9 for the top mesh and block pins, M5 and M6 straps and M1 and M2 rails, with M5 straps across the
SRAMs' M4 supply stripes. Signals use M1 to M7. The static drop limit is 2.5% of each rail with each SRAM at 3 mW.

RTL freeze
----------

The RTL is frozen at the commit "Copy the registers that drove more than 24 loads". A later RTL change needs a
reason from a report, a review or a failing test, named in its commit. Two have followed: the score's reset moved
from the ``rst_n`` pin to the core's indicator flop, for the placement timing of run 006, and in release 1.1 the
revision number moved into tie cells behind ``knn_revision``, so that a fix in metal alone can change it. Release 1.2
adds ``STATUS.FLAGGED`` and the revision 0x03 as a patch of the frozen RTL (``eco/flagged/rtl.patch``), made in
metal on the release 1.1 base layers. Release 2.0 is a base-layer respin, so ``rtl/`` and ``tb/`` now hold release
1.2's RTL and bench, with ``knn_flagged`` folded in. The release 1.1 sources, from which the base layers of release 1.2
are still built, are recovered by taking the patches out in reverse, and checked against
``eco/flagged/base_sources.sha256``. The fast grade changes no RTL. Release 2.1 changes the bench alone: it judges
the score outputs from edge l+1 of the power-up reset (review row R20), and its correction,
``eco/bench_power_up.patch``, is taken out first when release 1.1's sources are recovered. The compact derivative
of release 3.0 and the compact die at both grades of release 3.1 change no RTL.
