Integration notes
==========

Lachute-T1D is delivered as one hard macro, ``t1d_array``, for the decoder chip, which places two of them. The macro sits between the tier-2 parser on its west side and the wavelet stage on its east side. Its ports and registers are specified in the interface document.

Hand-off views
--------------

``make views`` writes the views of the macro into ``build/views/`` from the final database of each level, which the ECO stage writes (``VIEWS_SOURCE``, ``6_final`` by default). Both levels are extracted once with the nominal RC rules of the flow and the technology LEF's cut resistances, and the slow, typical and fast parasitics scale that extraction's capacitance by 1.12, 1.0 and 0.88, as sign-off does (``flow/extract.tcl``, which also writes the lane's own timing views). Resistance is not scaled. Each timing view is written in a session that holds that corner alone. The figures below come from ``make signoff`` in a fresh clone of ``c55af2e``, which runs ``make views`` and ``make views-check`` (record "Both levels: release 1.0"). ``make views-selftest`` was run on the same build.

.. list-table::
   :header-rows: 1

   * - file
     - made by
     - checked with
   * - ``t1d_array.gds``, the array with its four lanes merged in
     - ``make gds``, copied by ``make views``
     - the merge, which stops on a placed cell without a layout, and sign-off's DRC and LVS, which read the same file
   * - ``t1d_array.lef``, abstract of the array
     - ``make views``, which opens TopMetal2 over the supply taps (``flow/abstract_taps.py``)
     - ``make views-taps``, which holds every supply pin shape to a clear way out to the outline (see Supply), and not against the layout (see Not checked)
   * - ``t1d_array_{slow,typ,fast}.lib``, timing model in ``func`` mode
     - ``make views``
     - ``make views-model`` at slow and fast
   * - ``t1d_array_shift_{slow,typ,fast}.lib``, timing model in ``shift`` mode
     - ``make views``
     - ``make views-model`` at slow and fast
   * - ``t1d_array.v``, final netlist of the array with the lane as a cell
     - ``make views``
     - read with the SPEF in ``make views-sdc`` and ``make views-model``
   * - ``t1d_array_{slow,typ,fast}.spef``
     - ``make views``
     - ``make views-sdc`` at every corner, ``make views-model`` at slow and fast
   * - ``t1d_lane.v``, final netlist of the lane
     - ``make views``
     - read with the SPEF in ``make views-model``
   * - ``t1d_lane_{slow,typ,fast}.spef``
     - ``make views``
     - ``make views-model`` at slow and fast
   * - ``t1d_array_{func,shift,bist}.sdc``, constraints resolved with slow and fast loaded together
     - ``make views``
     - ``make views-sdc``, with slow and fast loaded together
   * - ``t1d_array_{func,shift,bist}_{slow,typ,fast}.sdc``, constraints for one corner
     - ``make views``
     - ``make views-sdc``, with that corner alone
   * - ``t1d_lane.lef``, ``t1d_lane_{slow,typ,fast}.lib``, the lane's abstract and timing model as the array's layout read them
     - ``make abstract-lane``, copied by ``make views``
     - the Liberty in ``make views-model``, through the lane's scan chains (see below), and the LEF not here

Netlists leave out the cells that have no signal pins (fill). The SPEF files use the netlists' names, and each lane's SPEF is read under its instance (``u_lane0`` to ``u_lane3``).

Constraints
~~~~~~~~~~~

Every written SDC stands alone. It sources no file, and its port budgets are resolved to a delay from the clock pin of one register of the array, the one whose clock arrives nearest the mean of its domain. That register depends on the corners that are loaded when the budgets are resolved. A session that holds one corner, as sign-off does, takes the register nearest that corner's own mean, and the files with a corner in their name hold that choice. The layout resolves the budgets in the same way, at the slow corner for its setup repair and at the fast corner for its hold repair (record "Both levels: port budgets resolved at one corner"). The files without a corner in their name were resolved with slow and fast loaded together, where one register serves both corners. Timed at one corner alone, the two-corner file of every mode differed from the mode's own files by up to 157 ps at slow, 59 ps at typical and 31 ps at fast on the layout of release 1.1 (``make views-sdc`` in its record run), by up to 122, 0.2 and 27 ps on the layout in that record, and by up to 36, 38 and 23 ps on release 1.0's. The register nearest the mean moves from one layout to the next, and so does this difference. A session that holds one corner should read the file of its corner. The budgets name registers inside the array, so these files time the array's netlist and cannot be applied to its Liberty.

``make views-sdc`` times each written file in a fresh session, against the mode's own constraint files read in the same way, on the netlist and SPEF above. It compares the worst setup and hold slack of the design and of the inputs and outputs of each port group, at every loaded corner. The two must agree to 0.1 ps, the resolution of the report, and all twelve files agreed exactly. The differences of the two-corner files at one corner are recorded beside them and are held to no bound. ``make views-selftest`` moves one budget of the ``func`` file by 0.5 ns and sees the check fail.

Timing model
~~~~~~~~~~~~

The arcs of the Liberty views count from the edge at ``clk_core`` or ``clk_ahb`` with ideal edges at the ports, and were written without port drivers. The clock-to-output arcs carry no derate, so a session that derates cells by 5% derates them as well. The setup and hold arcs already hold the derates of the paths inside the array.

Timing model against flat timing
--------------------------------

``make views-model`` sets every setup, hold and clock-to-output arc of the array's ports against flat timing of the same ports across both levels, at the slow and fast corners, in ``func`` and ``shift`` mode. Flat timing reads the netlists and SPEF above, with each lane's parasitics under its instance, and the mode's written constraints without port budgets, drivers, loads and uncertainty. Each port then gets a zero delay on the clock of its arcs, an ideal edge, and the lightest load of its output table. A setup or hold requirement is the period less the flat setup slack, or the negated hold slack. A late or early output delay is the period less the setup slack, or the hold slack. The model's output arcs are derated as the mode derates cells.

The model may differ from flat timing by 25 ps at most on any arc. The chip times these ports with the array's 0.05 ns hold uncertainty, which leaves nothing for model error, and half of it is given to the model. Ports that the model leaves without arcs (``scan_en``, ``ahb_hresp`` and the unread AHB inputs) must have no path in flat timing either, and none had one.

The table gives the largest difference, model less flat, of any port in each group, in ``func`` mode, from the record run of release 1.1. ``shift`` mode gave the same figures to 0.1 ps. A positive difference is pessimistic for setup, hold and late, and optimistic for early.

.. list-table::
   :header-rows: 1

   * - ports
     - setup (ps), slow / fast
     - hold (ps), slow / fast
     - late (ps), slow / fast
     - early (ps), slow / fast
   * - ``cs_*``
     - 0.0 / 0.0
     - 0.0 / 0.0
     - +4.7 / +1.5
     - 0.0 / 0.0
   * - ``coef_*``
     - -0.1 / 0.0
     - 0.0 / 0.0
     - +4.7 / +1.6
     - 0.0 / 0.0
   * - ``ahb_*``
     - +3.3 / +3.2
     - 0.0 / 0.0
     - +1.2 / +0.5
     - 0.0 / 0.0
   * - ``scan_*``
     - -0.4 / -0.3
     - +0.4 / +0.3
     - +12.9 / +2.7
     - -3.7 / -1.8

Every arc is within 12.9 ps of flat timing in the record run of release 1.1. The largest differences are late outputs, where the model is pessimistic. The scan chains run through the lanes, so their arcs depend on the lane's timing views. Those views were first written from the lane's nominal extraction at every corner, with the platform's cut resistances, and the lane chains then missed the bound by up to 122 ps. Since the lane's views and these SPEF come from the same extraction, the chains agree as the array's own ports do. ``make views-selftest`` compares the slow model with fast flat timing and sees the check fail.

Not checked
~~~~~~~~~~~

The array's abstract LEF is not compared with its layout. It obstructs every layer over the whole die except TopMetal2 at the supply taps (see Supply). The typical corner's Liberty and the ``bist`` mode have no comparison with flat timing, since no model is written for ``bist``. The comparison takes ideal edges and the lightest load of each output table, and no other point of the tables.

Clocks and resets
-----------------

``clk_core`` must be the 135 MHz core clock, five times the 27 MHz video reference, and ``clk_ahb`` the 100 MHz fabric clock. The two are asynchronous and may come from unrelated sources.

The array's clock trees are built inside the macro, so the chip sees their latency in the timing model's arcs and must not balance it again. The mean arrival at the array's own registers, taken midway between early and late in a timing session on sign-off's database, parasitics and constraints of release 5.0's record run, is:

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk_core``
     - 3.810
     - 2.426
     - 1.651
   * - ``clk_ahb``
     - 0.458
     - 0.291
     - 0.199

The lanes' registers are clocked later than the array's by the lane's own tree (3.28 ns at slow from the lane's clock pin, ``make lane-skew`` on the same layout), and their SRAMs at least 0.8 ns ahead of the lane's registers, ``u_state`` 1.0 ns. Paths across the lane ports are closed inside the macro.

Both resets are asynchronous in assertion, and each domain synchronizes its own release. At power-up the chip should hold ``rst_core_n`` and ``rst_ahb_n`` low together until both clocks run and for at least three rising edges of ``clk_ahb``, and release them together. The same holds after scan. A beat offered through the reset is then taken on the fifth rising edge of ``clk_core`` after ``rst_core_n`` rises, and ``ahb_hreadyout`` rises on the sixth rising edge of ``clk_ahb`` after ``rst_ahb_n`` rises. Either reset may later be pulsed alone, with the results that the interface describes.

Placement in the chip
---------------------

The codestream and AHB pins are on the west edge and the coefficient pins on the east edge. The parser's registers should sit within the 3.0 ns that the codestream budget leaves outside, and the wavelet stage's within 3.7 ns.

Supply
------

The macro has one supply, VDD and VSS at 1.2 V. Each rail has six taps on TopMetal2, three at the south edge and three at the north edge. Every tap is 12 um wide and runs from the die's edge across its rail's bar, the VSS bar 1 to 9 um and the VDD bar 14 to 22 um from each edge. Each VDD tap leads out through a 22 um gap in the VSS bar.

.. list-table::
   :header-rows: 1

   * - rail
     - tap centres, x (um)
     - south taps, y (um)
     - north taps, y (um)
   * - VDD
     - 576.96, 1,736.16, 2,895.36
     - 0 to 22
     - 2,283.8 to 2,305.8
   * - VSS
     - 627.36, 1,786.56, 2,945.76
     - 0 to 9
     - 2,296.8 to 2,305.8

The abstract LEF gives each tap as a pin shape of its net on TopMetal2, and leaves TopMetal2 unobstructed over the tap, from it to the edge and for 5 um on either side of it. ``make views-taps`` checks that every supply pin shape of the abstract has such a way out. The chip joins each tap with a TopMetal2 wire at least 12 um wide that runs straight out of the macro from the tap's edge. Its grid then crosses no TopMetal2 of the other rail inside the outline.

The chip must feed all twelve taps, at both edges. The macro's straps and jumpers are sized for current from both ends. Fed from the south taps alone, the jumpers beside the taps reach 1.44 of their EM bound at 1.25 times peak and the macro's own drop at the workload 0.72%, over the 0.6% that sign-off allows it (record "Array: supply taps", section "Design review of the taps").

The VSS bars lie 1 um inside the north and south edges, under the obstruction. Outside those edges the chip's TopMetal2 wider than 5 um must keep 5 um from the outline, except for the wires that land on the taps, so that it keeps the kit's 5 um from the bars.

At the sustained workload the macro draws 245.8 mW, 186.2 mA a rail, at the fast corner (1.32 V, -40 C), which draws the most current, and 162.1 mW, 150.1 mA a rail, at the slow corner (1.08 V, 125 C), in release 2.0's record run (record "Both levels: supply at the slow and fast corners"). At the typical corner it drew 202 mW, 168.2 mA a rail, in release 1.2. Sign-off's drop analysis feeds each rail at the taps' ends on the die's edge, and the current of a tap is the sum over the solver's segments that leave it (``make tap-currents`` in release 1.2's record run, record "Both levels: release 1.2"):

.. list-table::
   :header-rows: 1

   * - rail
     - north taps, west to east (mA)
     - south taps, west to east (mA)
   * - VDD
     - 27.9, 28.0, 28.0
     - 28.0, 28.2, 28.2
   * - VSS
     - 27.8, 27.8, 27.8
     - 28.3, 28.3, 28.3

At 1.25 times peak the macro's currents scale by 1.328 (record "Both levels: supply drop and EM at 1.25 times peak"), so the busiest tap carries 37.6 mA, 0.47 of the 80.6 mA that 12 um of TopMetal2 may carry. The static drop inside the macro, lane and top added, is then 0.495% on VDD and 0.599% on VSS. The solver holds the first 12 um of each VDD tap's 14 um lead at the supply, and that piece adds 0.045% at 1.25 times peak. The chip's grid must hold its own drop to the taps within the rest of the 2% that the requirements allow.

Inside the macro the lanes' TopMetal1 straps carry the current that enters them from the jumpers at the north and south ends. In release 1.2's record run the busiest carries 10.11 mA at 1.25 times peak, 0.729 of its EM bound, where a VSS jumper beside the middle south VSS tap lands on it (``make lane-straps``, record "Both levels: release 1.2"). These figures assume the feed at all twelve taps.

ECO
---

The macro is a base for changes in metal alone. Each level carries groups of spare cells, tied off and fixed in its layout, and ``ID[7:0]`` holds a revision, 0x00 in release 1.2, 0x01 in release 1.3, 0x10 in release 2.0, 0x20 in release 3.0, 0x30 in release 4.0 and 0x40 in release 5.0, numbered as the interface specifies. Both are specified in the plan's ECO section, with the sizing case of 8 registers and 40 gates and the limits of what the base supports.

Spare groups
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - gates a group
     - flip-flops a group (``sg13g2_sdfrbpq_1``)
     - other cells a group
   * - lane
     - 6 ``inv_1``, 2 ``nand2_1``, 1 ``nand3_1``, 2 ``nor2_1``, 2 ``a21oi_1``, 2 ``a22oi_1``, 2 ``o21ai_1``, 1 ``and2_1``, 1 ``xor2_1``, 1 ``mux2_1``
     - 5 on the lane's gated clock, or 4 and 1 on ``clk_core`` ahead of the gate in the four groups at the lane's west end
     - 1 ``buf_8``, 1 ``dlygate4sd3_1``, 2 ``antennanp``, and the tie cells
   * - array
     - 7 ``inv_1``, 2 ``nand2_1``, 1 ``nor2_1``, 2 ``a21oi_1``, 3 ``a22oi_1``, 2 ``o21ai_1``, 2 ``xor2_1``, 1 ``mux2_1``
     - 8 in the groups within 400 um of the top's flip-flops, half on ``clk_ahb`` where it has flip-flops within 400 um and the rest shared equally among ``clk_core`` ahead of the datapath gate and the datapath clock, and none in the groups near the north and south edges
     - 1 ``buf_8``, 1 ``dlygate4sd3_1``, 2 ``antennanp``, and the tie cells

Every spare input is held low by a ``sg13g2_tielo`` of its group, except the flip-flops' ``RESET_B``, which a ``sg13g2_tiehi`` holds high, and their SCD and SCE. Outputs and the diodes' pins are open, except the flip-flops' Q. From release 2.0 the spare flip-flops are in the scan chains, each between two flip-flops of its clock's chain, so a change that uses one keeps every chain's length and the test program's chain definitions. Spare cells are named ``spare_<group>_<cell>_<n>``. Each group's place, size and flip-flops are listed in the document Spare cell groups, which ``make spare-list`` generates from the insertion lists of the build, and which is committed from the release's layouts.

A change in metal alone
~~~~~~~~~~~~~~~~~~~~~~~

A change starts from the released array as ``make`` rebuilds it from the release's RTL at eight threads (``make eco-array``), and the metal stage checks the SHA-256 of that final DEF against the release record before it reads it. No routed database is kept in the repository, and the release's RTL and scripts are not edited. The change itself is a folder of patches in ``eco/``, for the RTL and, where needed, for the testbench, which the stage applies to a copy of both under ``build/t1d_array_eco``. The copy is synthesized as a whole, and the metal stage (``make metal-array ECO=NAME``) compares it with the base register by register, with a solver proving each register's next state the same or finding a difference. The changed and new registers' fan-in is cut wherever a net of the base computes the same function, the rest is mapped onto the kinds of cell that the spare groups hold, and each gate and flip-flop is given a spare of the nearest groups. A new register takes only a spare flip-flop that is in a scan chain already, and keeps its scan connections, so every chain and the test program stay as they are. The stage then moves the pins on a copy of the database, routes the touched nets with every other wire of the base held in place, and writes, extracts and reports the layout, all under ``build/t1d_array_eco``. Its last step times the changed array in every sign-off mode at the slow and fast corners and fails on a negative slack, so a patch that misses timing stops the stage instead of sign-off. The change has its own sign-off configuration (``signoff/t1d_array_eco.toml``) with the array's limits: its ``[frozen]`` check holds every cell of the base in its place and the layers that the change must not touch against the base's final DEF, ``rtl`` and ``equiv`` prove the changed netlist against the patched RTL and its synthesis, and ``make spare-cells`` judges the spares that remain.

- A change in the lane is made once in the lane's layout and reaches all four lanes. Its abstract and timing views are written again, and the array is rerouted only where its timing or the lane's pins need it.
- The chip places two arrays of the same macro, so a change reaches both.
- Every change sets the next metal revision in ``ID[7:0]`` at the top. A bit changes by moving its net from its tie cell to the cell of the other value beside it, on Metal1, Via1 and Metal2.
- The macro's outline, pins, obstructions and supply taps stay as they are, so the chip's own layout around the macro needs no change.
- The lane routes up to TopMetal1, and its change uses Metal1 to TopMetal1 and Via1 to TopVia1. The top may use every layer up to TopMetal2. The contacts and every layer below them belong to the base.

Release 1.3
~~~~~~~~~~~

Release 1.3 made the first change in metal alone: ``ERR.BLOCK_DONE`` and ``IRQ_EN[4]`` at the top, with the metal revision 0x01. It took six spare flip-flops and 23 spare gates (a port buffer among them) from groups 01, 05 and 06 of the west column, and the router laid out 89 nets again on Metal1 to Metal5 and Via1 to Via4, which are the masks that the change remakes; every other layer, the supply's TopMetal1, TopMetal2, TopVia1 and TopVia2 among them, is release 1.2's. The lane is unchanged. The spares and nets are listed in the plan's ECO section, and the spares that remain in the document Spare cell groups.

What it cost, from the record of release 1.3 (Both levels: release 1.3):

- Spares: 29 of the array's 591, leaving 562. Of the 11 spare flip-flops on ``clk_ahb``, 5 remain, and the fewest of them within 600 um of one of the AHB domain's flip-flops is 2.
- Slack: the flow's final report went from +0.089 to +0.077 ns of setup and from +0.129 to +0.130 ns of hold at the fast corner, on release 1.2's layout and on the patched one under the same constraints. Sign-off reads +0.216 ns of setup and +0.167 ns of hold, against +0.221 and +0.164 ns in release 1.2. The tightest path through the patch has +0.527 ns of setup in the func and bist modes, from ``ahb_haddr[8]`` through ``spare_01_o21ai_2``, ``spare_01_a21oi_1``, ``spare_01_o21ai_1``, ``spare_06_a21oi_1`` and ``spare_06_inv_2`` to ``u_regs/ahb_hrdata[4]``, and +0.188 ns of hold at the fast corner in every mode, along the scan chain between two of the new flip-flops. The release record gives +0.958 ns of setup, from the metal stage's list of patch paths, which keeps the first path that the timer returns for each pin and not the worst.
- Masks: nine, Metal1 to Metal5 and Via1 to Via4, with 472, 1,745, 1,153, 394 and 80 changed wire pieces on Metal1 to Metal5 (``make mask-list``). The router was allowed Metal2 to Metal5 for the patched nets, and Metal1 changed at the cells' pins.

The procedure needed more than these notes had said:

- A spare pin that the base's wiring covers cannot be reached without moving that wire. Two nets of the base (``net516`` and ``u_regs/_0160_``) were routed again for that reason.
- A net that the change taps may already drive the library's fanout limit of 8, and an input port that only the change reads has no port buffer. The stage picks, among the nets of the base that compute the same function, one with room, and buffers such a port with a spare ``sg13g2_buf_8``.
- The router moves wiring that the change does not touch, and lifts rerouted nets to TopMetal1, unless every other wire is held. The stage routes the patched nets in a layout of their own, in which the rest of the base stands as blockages.
- A spare of a larger kind does the work of a NAND or an inverter with its other inputs left on their tie cells, so the mix of a group covers more than its own kinds.
- The new flip-flops join a scan chain in metal, which lengthens it in the test program.
- A level that the change leaves alone cannot show it with sign-off's ``[frozen]`` check, which refuses a start file that holds the final DEF's bytes. At release 1.3 the lane's rebuilt final DEF was compared with the release record's SHA-256 in its place (``make base-lane``).
- The stage must make the same patch in every run. Its first version walked the solver's equal nets in the order of a Python set, which follows the interpreter's hash seed, and three fresh-clone runs gave three different patches; the one of the release run missed setup by 1.255 ns, because a gate with no placed neighbour yet was given the spare nearest to the die's origin, 1,000 um from the registers, and a cut took a far copy of its signal. The stage now sorts every list it walks, places such a gate and chooses such a cut by the changed registers, and the Makefile fixes the hash seed. The stage does not judge the timing of its patch; sign-off's ``slack`` check does.
- Each new register's scan enable is taken from the chain's nearest enable net that has room under the fanout limit. Taken from the next flip-flop's in the chain, all six had put 13 loads on one driver against the limit of 8, which sign-off's electrical check failed in capture mode.

Fill, density and antennas
--------------------------

The macro carries no metal fill, and density was not checked on any layer. The chip's fill must cover the macro's area, and the merged chip's density check must include it.

Every net passes the router's antenna check and sign-off's ``antenna`` check at both levels, with diodes where they were needed. The stricter copy of the kit's antenna deck in the sign-off guide, which counts no diode that only a higher metal joins, was run on the final array GDS of releases 1.0, 1.1, 1.2 and 1.3 and found no marker (records "Both levels: release 1.0", "Both levels: release 1.1", "Both levels: release 1.2" and "Both levels: release 1.3"). The chip should run its own antenna check on the merged GDS.

Test
----

The macro has 21 scan chains, all at 25 MHz in shift mode. Chains 0 to 19 are clocked by ``clk_core`` and chain 20 by ``clk_ahb``. ``test_mode`` bypasses the reset synchronizers and opens every clock gate, so it must be 1 during scan shift and capture, and 0 in functional and BIST modes. ``scan_en`` may switch between shift and capture at the shift period. Like the scan inputs of chains 0 to 19, it may arrive up to 3.0 ns after the mean arrival of ``clk_core`` at the macro's registers. In capture, ``clk_ahb`` must rise 20 ns (half the shift period) after ``clk_core``, since the paths between the two domains are timed for that offset and some of them race when both clocks rise together. Memory BIST is started over the AHB port and runs at the core clock.
