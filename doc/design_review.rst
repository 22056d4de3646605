Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked concrete cases through it
by hand. A second reading of the plan added cases C1 to C3. Each row gives the failing case, its severity, what
changed, and the bench run or layout run that covers it. Bench runs are named by their plusargs in
``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back pixels P and Q at 8 lanes. Lane copies loaded at acceptance are overwritten by Q at edge 9,
       while P's last group meets them in L1 at edge 10, so P's references 56 to 63 are measured against Q.
     - high
     - The lane copies load from A0 at edge e+2 and hold until e+2+GROUPS. Segment, k and threshold travel with
       the pixel.
     - ``test=workload``: back-to-back pixels, each checked bit-exact.
   * - R2
     - Sorter stage of compares alone and a threshold stage of a 4:1 select and one compare would have 190 to
       220 ps more slack than the merge, against the 140 ps balance limit.
     - medium
     - One sorter stage shaped like the merge. The k select and threshold compare fold into the last merge cycle
       through the merge's ranks. Latency falls from 17 to 15.
     - Per-stage slack report at placement and on the routed design: 110.3 ps of spread in run 009.
   * - R3
     - A synchronous reset of the register port cannot reach ``SEGMENT`` flops behind a closed clock gate, so they
       keep old values or stay unknown from power-up.
     - high
     - Each gate's enable includes the reset.
     - ``test=axi_reset`` reads back every ``SEGMENT`` register after a reset in mid-traffic; the four-state
       reset simulation.
   * - R4
     - ``rst_n`` arrives late in the cycle, ``pix_ready`` is still high at the first edge that samples it, and a
       pixel is taken and then lost. The AXI ready signals have the same problem.
     - medium
     - Each reset is sampled twice or more. The first sample closes the ports, a later one resets the logic, and
       the interface states the outcome of a transfer on the first sampled edge.
     - ``test=core_reset`` and ``test=axi_reset``, with a transfer on the first sampled edge and one in the first
       cycle after the reset.
   * - R5
     - k and threshold looked up in the west input stage, far from the registers in the north-east and the score
       in the east.
     - low
     - Only the segment travels east. The lookup sits beside the register port.
     - Placed timing of the lookup path: +106.8 ps at SS from the west segment register to the lookup
       register, +130.0 ps routed (run 005).
   * - R6
     - The ``cells`` key of 100,000 would let a netlist of 140,000 cells pass the size check.
     - medium
     - The key became 36,000 at RTL freeze, twice the 18,000 cells of the eight-lane synthesis, since synthesis
       settings move the count by half. Eight lanes is the largest legal count, so the lane count cannot raise it.
     - The sign-off size check against 36,000 cells, and the cell count by unit in the specification's size
       table (18,043 at 8 lanes).
   * - C1
     - A core reset alone while a window read waits in the core: the core drops the request, the register port
       keeps waiting and ``rvalid`` never rises. With a long reset, a new access can be taken while the core is
       in reset.
     - high
     - The core reset is sampled three times and the logic reset comes from the third sample. The indicator
       ``core_in_reset`` is set from the first sample, so the register port sees it before the core is cleared.
       It then raises no ready, and ends an outstanding window access with ``SLVERR``.
     - ``test=core_reset`` with a window access in flight.
   * - C2
     - Writing only the high word of a reference committed a stale staged low word of another reference, with an
       ``OKAY`` response. Partial write strobes were undefined.
     - high
     - Each window write is a read-modify-write of the addressed half, honouring ``wstrb``. No staging register.
     - ``test=registers``: a high-only write, partial strobes, read back.
   * - C3
     - The constraints assumed zero skew between the ``clk`` and ``aclk`` pins. A 30 ps late ``aclk`` fails a
       crossing that closed at zero hold slack, and the integrator had no figure to meet.
     - medium
     - The interface asks for ``aclk`` within 20 ps of ``clk``, and the constraints add 20 ps to the setup and
       hold uncertainty of every path between the two clocks.
     - Sign-off timing of the crossings in both modes, with the 20 ps in the constraints (run 005).
   * - R7
     - A fix in metal alone must be able to change the ``ID`` revision, but the revision was a constant of the RTL
       that synthesis folded into the read logic.
     - medium
     - RTL change after freeze (release 1.1). ``knn_revision`` holds a high and a low tie cell for each bit,
       synthesis keeps both and the bit's net, and the layout places each pair side by side beside the gate that
       reads the bit. The revision reads 0x02.
     - ``test=registers`` reads ``ID`` as 0x4B4E0802. ``make check-spares`` holds each pair together, one cell
       loaded, within 5 um of its reader.
   * - R8
     - The ECO stage's routed clock tree repair judged its skew over clock gate and SRAM pins too, and rerouted 100
       to 300 clock connections for under 1 ps at the registers.
     - low
     - Judged at the registers on three placements, it gained nothing on two and under 2.2 ps at SS on the third,
       where it lost up to 1.2 ps at TT and FF and 3 ps of setup. The step was removed from the ECO stage.
     - Run 010: clock skew at the registers by ``make check-layout-timing``.
   * - R9
     - The flop fanout report held its limit by one load (23 of 24) on a copy of the sorter's first flag. The
       synthesis after the revision change gave that copy 27 loads, a read data reset replica 26 and the core's
       in-reset indicator 25.
     - medium
     - RTL change after freeze (release 1.1). The first flag has a copy for each list entry and one for the group
       (five, from three), the core's in-reset indicator two copies, and the read data one reset replica for each
       nibble, since synthesis folds the reset into each term of the read select.
     - The flop fanout report and ``make check-layout``: most loads 21 in run 010.
   * - R10
     - Firmware cannot tell after a swath whether any pixel was flagged, because scores go to the defect merger
       alone. The base layers of release 1.1 are made, so a fix must be made in metal and vias.
     - medium
     - RTL change after freeze (release 1.2), as a patch of the frozen RTL: ``STATUS.FLAGGED``, read-to-clear, in
       ``knn_flagged``, built from 20 spare cells. Revision 0x03.
     - ``test=traffic``, ``test=core_reset`` and ``test=axi_reset`` of the release 1.2 bench, which models
       ``FLAGGED`` at every ``STATUS`` read and checks at the pins that no flagged score is lost or reported twice.
   * - R11
     - A read-to-clear bit cleared at the read's handshake edge loses its flags when a register-port reset drops
       the response before the master takes it, or falls on the handshake edge itself.
     - medium
     - ``pending`` (an ``aclk`` spare flop) holds what a read reported until ``rvalid`` and ``rready`` meet, and the
       next ``STATUS`` read reports it again. Only a core reset clears it.
     - ``test=axi_reset``: a ``STATUS`` read handshaken on edge A, one whose data is held over the reset, with and
       without a new flagged score, and one whose data is taken on edge A.
   * - R12
     - ``status_taken`` is an ``aclk`` level over two ``clk`` edges. Clearing ``seen`` at both loses the score of
       edge H-2, which the read must report, and at neither reports the score of edge H-1 twice.
     - high
     - ``taken_before`` (a ``clk`` spare flop) delays the level by one ``clk`` edge, and ``seen`` clears only where
       both are set, at the handshake edge.
     - ``test=traffic``: a ``STATUS`` read against a flagged score at every phase, which covers scores at H-2, H-1
       and H; the count of each phase is printed.
   * - R13
     - The flow's margins report read lane 5's L2 path at +28.5 ps where sign-off read +34.3 ps (run 010), and
       the ECO is judged on the flow's timing.
     - medium
     - Same path, netlist, constraints and corner: only the extraction differed. The router's extractor gives
       +28.5 ps and OpenROAD's, set up as sign-off's, +34.3 ps. The ECO's parasitics now come from OpenROAD's
       extractor. The base stages keep theirs, so that they rebuild the released layout exactly.
     - Run 011: the worst ten paths of release 1.2 by both extractions and by sign-off.
   * - R14
     - The ``status_taken`` paths from the register port's gated ``aclk`` flops to the ``clk`` spare flops met
       hold at FF by 1.1 and 2.9 ps in the first layout of the fix, because those flops sit about 70 ps later on
       their tree and the paths between the clocks carry 28 ps of hold uncertainty.
     - medium
     - Two more spare gates, a NAND2 and a NOR2 with joined inputs, delay ``status_taken`` on its way to the
       ``clk`` flops.
     - Run 011: the FLAGGED paths' hold at FF in ``make eco-timing``, and sign-off's hold at FF.

   * - R15
     - At 833 ps, the layout of release 1.2 misses setup at SS by up to 73.7 ps in L1 (out of the SRAMs), L2, L3,
       S and the score register, and holds the merge by 1.9 ps (run 012).
     - high
     - No RTL change. The worst paths are cell delay on regular-threshold cells, with wires under 10 ps, so the
       fast grade is synthesized and laid out at the 833 ps constraints, which choose faster cells within the 32%
       SLVT share. Earlier SRAM clocks and moving L3's last adder into the X stage are held in reserve.
     - Run 012: sign-off of the fast grade, and the stage table of both layouts at 833 ps.
   * - R16
     - About 800 cells that synthesis leaves at the top level belong to no unit, so the stage table and the
       picture cannot say which stage they load at 833 ps.
     - low
     - ``make stage-timing`` gives each cell outside the units by name to the unit whose registers its output
       reaches (583 of release 1.2's 740 to the threshold stage), lists them, and the picture colours them so.
     - Run 012: the unit table of both layouts.
   * - R17
     - R13 held only for the ECO stages, while the fast grade's repair after routing would read the router's
       extraction, which is about 6 ps pessimistic against sign-off's.
     - medium
     - Every routed stage of the fast grade extracts with OpenROAD's extractor set up as sign-off's
       (``signoff_extraction``), repairs and reports on it. The base layers of release 1.2 keep the router's.
     - Run 012: the worst ten paths by the flow and by sign-off.
   * - R18
     - A ``STATUS`` read that reports no flagged score and whose response a register-port reset drops was never
       followed by another read, so a ``pending`` set by every read would pass (a surviving mutant, run 012).
     - medium
     - No design change. A directed bench beside the locked one drops such responses 0 to 3 ``aclk`` cycles after
       the handshake, with no score, with a flagged score and after it was reported, and reads ``STATUS`` again.
     - ``tests/knn_flagged_reset_tb.sv``, an extra bench of the fast layout's sign-off; run 012's mutant draw with
       seed 5.
   * - R19
     - From a random power-up state, the final netlist of the fast layout can give a score at the first edge of
       the power-up reset, where the interface still delivers a score in flight; the locked bench expects none.
     - low
     - No design change: no logic can tell a power-up from a core reset at that edge, and the interface's rule
       for a core reset in traffic needs the delivery. Listed in ``signoff/pending`` against the locked bench
       in release 2.0; release 2.1 corrects the bench (R20).
     - Run 012: sign-off's ``gatesim`` from its second random start.
   * - R20
     - The bench judged ``score_valid`` and the score stream from edge l of the power-up reset, where the outputs
       follow the power-up state. Sign-off's ``gatesim`` of the fast layout's final netlist from its second
       random start failed all 12 runs at edge 1 (``score_valid`` 1, a score with no pixel in flight), and the
       RTL failed from 5 of 60 random starts in Verilator.
     - medium
     - The bench judges ``score_valid``, the score data and the score stream from edge l+1 of the power-up reset,
       ``pix_ready`` from edge l and the register port's outputs from its first sampled edge, as before; resets in
       traffic keep every expectation. The specification, the interface and the integration notes state the
       power-up case. ``make bench-starts`` runs the bench on the RTL from 65 power-up states, and a planted
       fault (the score register without the in-reset indicator) must fail it at edge l+1, and fail ``gatesim``
       on its synthesized netlist (at a core reset in traffic).
     - Run 013: sign-off's ``gatesim`` from every start, ``make bench-starts``, and sign-off's ``faults``.
   * - R21
     - Compact outline: with lanes closed up to their SRAMs, each SRAM's west-edge pins (75 inputs with the clock, and
       64 outputs) share a lane strip of about 10 um with the lane's logic and the hold buffers that every SRAM input
       needs, and the pins of two facing SRAMs crowd one channel.
     - high
     - SRAMs back to back in pairs, columns 1 and 3 mirrored, so that every pin face meets its own 10 um lane strip
       and no channel lies behind an SRAM. Halos of 2 um stay on all sides, and each SRAM clock buffer stands on
       the side of its pins.
     - Run 014: no global-route overflow, no router violation, hold met at every corner (+12.7 ps at FF), the SRAM
       read stage +44.7 ps at SS.
   * - R22
     - Compact outline: the register port's write data and address reach all eight SRAMs through the input stage,
       now from the north-east corner to pin faces as far west as column 0.
     - medium
     - No design change. The bus crosses the SRAMs on M5 to M7, as on the standard outline.
     - Run 014: the SRAM address and write data stage +333.9 ps at SS, 15.1 ps of it wire.
   * - R23
     - Compact outline: the pixel broadcast from the input strip to lanes 1 and 2 in the middle channel crosses the
       first SRAM pair.
     - medium
     - No design change. The broadcast crosses over the SRAMs on M5 to M7.
     - Run 014: the pixel broadcast stage +243.1 ps at SS (25.5 ps of wire), the pixel pins +25.4 ps.
   * - R24
     - Compact outline: 66.9% at the floorplan against 53%, so the routed layout may not route clean.
     - high
     - The same region density (0.55) and placement density as the standard outline, and a routed ceiling of
       76%, nine points over the floorplan as on the standard outline.
     - Run 014: global route with no overflow after repair, the tightest area at 100% of what detailed routing
       can fill, no router violation; 72.2% final.
   * - R25
     - Compact outline: the same power on 20% less area and fewer M9 straps raises the static IR drop.
     - low
     - No change to the power grid's pitches.
     - Run 014: sign-off's static drop 0.76% on VDD and 0.57% on VSS (*estimate*), against 2.5%.
   * - R26
     - Compact outline: shorter clock paths and nets leave less delay on short data paths, so hold may fail at
       FF, above all into the SRAMs, which need about 50 ps of hold.
     - medium
     - Hold is repaired at SS and FF in both modes with a 10 ps margin after the tree and on global routes, and
       with 5 ps on extracted wires, as on the standard outline.
     - Run 014: hold +12.7 ps at FF and +35.7 ps at SS in both modes, ``clk`` insertion 205 to 214 ps at SS and
       a skew of 8.8 ps.
   * - R27
     - Sign-off's mutant draw with seed 9 left a sorter mutant alive: ``precedes[7][2]`` stuck at 1 in lane 2's
       count of the lanes ahead of it in pair 3, which gives lane 2 a second rank, and puts its distance into the
       next slot too, when lane 6 is ahead of it and lane 7 behind. No bench put those lanes in that order with
       lane 2 near enough the front.
     - medium
     - No design change. A directed bench beside the locked one, ``tests/knn_sorter_ranks_tb.sv``, writes
       references whose distances to a pixel grow with one channel each, so that random pixels put the eight lanes
       of group 0 in every order, and checks the k-th smallest of 2,000 pixels for each k against all 64 distances.
     - The draw with seed 9 catches the mutant with it (run 014); the mutation made by hand in a copy of ``rtl/``
       fails it with 34 errors.
   * - R28
     - Compact die at the fast grade: the input stage's write-data flops drive the SRAMs' four pin faces and the
       register port's read data in the east strip, and the read data (``clk`` to ``aclk``) has one ``clk``
       period, 108 ps less than at 941 ps. The fast die missed it at placement by 13.3 ps.
     - medium
     - No design change; the repair after the clock tree and on global routes sizes and buffers the bus.
     - Run 015: -24.7 ps at placement on one endpoint (the only one below zero), +191.5 ps routed at SS with
       37.3 ps of wire.
   * - R29
     - Compact die at the fast grade: the SRAM read and the lanes' stages L1 to L3 at 833 ps in lane strips of
       10 um, where the SRAM's pins, the lane's logic and the SRAM inputs' hold buffers meet.
     - medium
     - No design change: the 833 ps netlist's cells, release 3.0's strips at the same density.
     - Run 015: SRAM read and L1 +68.5 ps, L2 +52.1 ps, L3 +55.3 ps at SS, none with more than 3.3 ps of wire.
   * - R30
     - Compact die at the fast grade: the pixel broadcast from the input strip crosses the first SRAM pair to the
       middle and east channels in one ``clk`` period of 833 ps.
     - low
     - No design change.
     - Run 015: the pixel broadcast stage +241.5 ps at SS (23.8 ps of wire), the pixel pins +27.0 ps.
   * - R31
     - Compact die at the fast grade: the lanes' distances to the sorter and the score pins in the east strip.
     - low
     - No design change.
     - Run 015: the X stage +382.7 ps (19.3 ps of wire), the score pins +214.3 ps, the sorter's S stage +64.5 ps,
       the merge +115.5 ps and the score register +55.2 ps at SS.
   * - R32
     - Compact die at the fast grade: the 833 ps netlist starts at 67.3% of the compact core, 0.4 points over the
       941 ps netlist, so the routed layout may not route clean or may pass the 76% ceiling.
     - medium
     - Release 3.0's floorplan rules, regions and densities; the lane strips follow the lanes' larger cells.
     - Run 015: global route with no overflow after repair, the tightest area at 100% of what detailed routing
       can fill, no router violation, 72.5% final.
   * - R33
     - Compact die at the fast grade: the shorter clock tree of the compact die (mean ``clk`` arrival 211.2 ps at
       SS against the fast die's 228.8 ps) leaves less delay on short paths, above all into the SRAMs.
     - medium
     - Hold repaired at SS and FF in both modes with the same margins as on the other dies.
     - Run 015: hold +10.6 ps at FF in both modes, ``clk`` insertion 204.4 to 215.7 ps at SS (skew 11.3 ps).
   * - R34
     - The SRAM cycles of a window access were judged by no bench. Sign-off's mutants that repeat them while the
       request stands (``window_waiting`` held, ``window_idle`` blind to the busy steps or to ``window_done``) or
       that leave one idle cycle between a pixel's last read and a waiting window read (``window_waiting``
       inverted in ``window_waiting & issuing``, or that term dropped) survived the draws with seeds 5, 6, 10 and
       11, because the window response stays within the interface's bound.
     - low
     - No design change. The specification (Memories) states the SRAM schedule of pixels and window accesses. A
       directed bench, ``tests/knn_sram_gates_tb.sv`` (``+test=window_sram``), compares every SRAM's enable, write
       enable and address with it in every cycle, for 224 window accesses, idle and behind pixels at all eight
       phases of a pixel's reads.
     - ``make mutant-benches``: the bench fails each of the five mutants, applied from ``tests/mutants/``, and
       passes ``rtl/``. The draws with seeds 5, 6, 10 and 11 catch them (run 016).
   * - R35
     - The SRAM address may change while every SRAM is disabled, so that idle SRAMs see their inputs toggle.
       Sign-off's mutant that loads the window word into the address whenever no pixel issues survived the draw
       with seed 11.
     - low
     - No design change. The specification (Memories) states that the address pins hold while all SRAMs are
       disabled, and the window bench checks it in every cycle.
     - ``make mutant-benches`` and the draw with seed 11 (run 016).
   * - R36
     - The datapath's clock gates were judged by no bench. With ``issue_valid`` held at 1, the lanes', sorter's and
       merge's gates open in every cycle between pixels, and with the sorter's ``candidate_valid`` set through the
       core reset, the sorter's output gate opens during the reset and the merge's after it. No output changes,
       only the clock power, and the mutants survived the draws with seeds 9, 10 and 11.
     - low
     - No design change. The specification (Test and clock gating) states when each datapath gate is enabled.
       ``tests/knn_sram_gates_tb.sv`` (``+test=clock_gates``) counts each gate's enabled cycles per pixel and
       requires every gate disabled while no pixel is in flight, across 40 core resets of 1 to 9 cycles in a
       pixel stream.
     - ``make mutant-benches`` and the draws with seeds 9, 10 and 11 (run 016).
   * - R37
     - Sign-off's mutant that takes the core reset off ``stage_first`` survives every draw. The first flags of
       the pixels dropped by the reset then shift out during the reset and up to three cycles after it, while
       their valid flags are clear, and the sorter and the merge read a first flag only beside its valid flag.
       No pin, SRAM cycle or clock gate changes.
     - low
     - No design change and no bench, since no rule at the block's, the SRAMs' or the gates' pins is broken.
     - Listed. The equivalence checker tried again with a budget of two hours (run 016).
   * - R38
     - The SRAM schedule is judged only in runs without a reset, and the gates of the input stage, the window
       data, the score register and the register port are outside the clock-gate rule, so a mutant that acts
       only there, or only on an SRAM cycle cut by a core reset, would pass the directed bench.
     - low
     - No change. The locked bench's ``test=core_reset`` and ``test=axi_reset`` judge the scores and window
       responses around resets.
     - Listed (run 016).
   * - R39
     - A ``SEGMENT`` write whose handshake edge is the first ``aclk`` edge A that samples ``s_axi_aresetn`` low
       was written, also with the valids dropped at A, because the byte gates opened on the write decided at the
       edge before. A pixel accepted at edge A or A+1 was then scored with the offered k and threshold, not with
       those in force before the reset, at both lane counts. The other actions at a handshake edge (the window
       request, the responses and their data) were already closed by the register port's reset.
     - high
     - The byte gates take the write strobes only while ``s_axi_aresetn`` and its last sample are high
       (``knn_regport``, release 3.3).
     - ``tests/knn_regport_reset_tb.sv`` at eight lanes (an extra bench of every configuration) and at four
       (``make mutant-benches-four-lanes``); both fail on the RTL of release 3.2.
