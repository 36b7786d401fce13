Integration notes
=================

Lachute-T1D is delivered as one hard macro, ``t1d_array``, for the decoder chip, which places two of them. The macro sits between the tier-2 parser on its west side and the wavelet stage on its east side. Its ports and registers are specified in the interface document.

Hand-off views
--------------

``make views`` writes the views of the macro into ``build/views/`` from the final database of each level. ``VIEWS_SOURCE`` names the stage that is read (``6_final`` by default, and ``5_route`` for layouts that end at routing). Both levels are extracted once with the RC rules of the flow, and the slow, typical and fast parasitics scale that extraction's capacitance by 1.12, 1.0 and 0.88, as sign-off does. Resistance is not scaled. Each timing view is written in a session that holds that corner alone. The figures below come from one run, in which ``make views VIEWS_SOURCE=5_route`` read the layouts of commit f6dbf74 and ``make views-check``, ``make views-model-nominal`` and ``make views-selftest`` followed.

.. list-table::
   :header-rows: 1

   * - file
     - made by
     - checked with
   * - ``t1d_array.gds``, the array with its four lanes merged in
     - ``make gds``, copied by ``make views``
     - the merge, which stops on a placed cell without a layout, and sign-off's DRC and LVS, which read the same file
   * - ``t1d_array.lef``, abstract of the array
     - ``make views``
     - not checked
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
   * - ``t1d_array_{func,shift,bist}.sdc``, constraints as the layout resolved them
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

Every written SDC stands alone. It sources no file, and its port budgets are resolved to a delay from the clock pin of one register of the array, the one whose clock arrives nearest the mean of its domain. That register depends on the corners that are loaded when the budgets are resolved. The files without a corner in their name were resolved with slow and fast together, as in the layout. A session that holds one corner, as sign-off does, picks its register afresh. Timed at one corner alone, the two-corner file of every mode differed from the mode's own files by up to 0.7 ps at slow, nothing at typical and 21.1 ps at fast (``setup`` of the ``cs_*`` outputs). Such a session should read the file of its corner. The budgets name registers inside the array, so these files time the array's netlist and cannot be applied to its Liberty.

``make views-sdc`` times each written file in a fresh session, against the mode's own constraint files read in the same way, on the netlist and SPEF above. It compares the worst setup and hold slack of the design and of the inputs and outputs of each port group, at every loaded corner. The two must agree to 0.1 ps, the resolution of the report, and all twelve files agreed exactly. The differences of the two-corner files at one corner are recorded beside them and are held to no bound. ``make views-selftest`` moves one budget of the ``func`` file by 0.5 ns and sees the check fail.

Timing model
~~~~~~~~~~~~

The arcs of the Liberty views count from the edge at ``clk_core`` or ``clk_ahb`` with ideal edges at the ports, and were written without port drivers. The clock-to-output arcs carry no derate, so a session that derates cells by 5% derates them as well. The setup and hold arcs already hold the derates of the paths inside the array.

Timing model against flat timing
--------------------------------

``make views-model`` sets every setup, hold and clock-to-output arc of the array's ports against flat timing of the same ports across both levels, at the slow and fast corners, in ``func`` and ``shift`` mode. Flat timing reads the netlists and SPEF above, with each lane's parasitics under its instance, and the mode's written constraints without port budgets, drivers, loads and uncertainty. Each port then gets a zero delay on the clock of its arcs, an ideal edge, and the lightest load of its output table. A setup or hold requirement is the period less the flat setup slack, or the negated hold slack. A late or early output delay is the period less the setup slack, or the hold slack. The model's output arcs are derated as the mode derates cells.

The model may differ from flat timing by 25 ps at most on any arc. The chip times these ports with the array's 0.05 ns hold uncertainty, which leaves nothing for model error, and half of it is given to the model. Ports that the model leaves without arcs (``scan_en``, ``ahb_hresp`` and the unread AHB inputs) must have no path in flat timing either, and none had one.

The table gives the largest difference, model less flat, of any port in each group. The scan chains are split into those of the lanes (0 to 15) and those of the array (16 to 20). A positive difference is pessimistic for setup, hold and late, and optimistic for early.

.. list-table::
   :header-rows: 1

   * - ports
     - setup (ps), slow / fast
     - hold (ps), slow / fast
     - late (ps), slow / fast
     - early (ps), slow / fast
   * - ``cs_*``
     - +2.4 / +2.0
     - 0.0 / 0.0
     - +6.4 / +2.9
     - 0.0 / 0.0
   * - ``coef_*``
     - -0.1 / 0.0
     - 0.0 / 0.0
     - +5.5 / +2.9
     - 0.0 / 0.0
   * - ``ahb_*``
     - +3.6 / +3.3
     - 0.0 / 0.0
     - +1.5 / +0.4
     - 0.0 / 0.0
   * - ``scan_*``, chains 16 to 20
     - 0.0 / 0.0
     - 0.0 / 0.0
     - +7.3 / +2.9
     - 0.0 / 0.0
   * - ``scan_*``, chains 0 to 15
     - +70.1 / -30.1
     - -79.8 / +34.8
     - -122.5 / +58.2
     - -119.0 / +48.1

The figures were equal in ``func`` and ``shift`` mode to 0.1 ps. The ports of the array's own logic agree within 7.3 ps. The scan ports of the lane chains miss the bound at both corners, so ``make views-model`` fails on 64 arcs at slow and 60 at fast. Their paths run through the lanes, and the lane's timing views were written from its nominal extraction at every corner, while flat timing scales the lane's capacitance as sign-off does. ``make views-model-nominal`` repeats the slow corner of ``func`` with the lane's nominal parasitics in the flat run, and there every arc agreed within 11 ps. The lane's model thus sees its clock too early at the slow corner and too late at the fast one. At slow its late outputs are up to 122 ps early and its hold requirements up to 80 ps low. At fast its early outputs are up to 48 ps late and its setup requirements up to 30 ps low. Each of these is optimistic. The array's layout and its sign-off read the same lane views, so their timing of every path that crosses a lane port shares the error, while the flat timing of the physical checks does not. ``make views-selftest`` compares the slow model with fast flat timing and sees the check fail.

Not checked
~~~~~~~~~~~

The array's abstract LEF is not compared with its layout. It obstructs every layer over the whole die, TopMetal2 included, so the supply taps are covered by the obstruction on their own layer. The typical corner's Liberty and the ``bist`` mode have no comparison with flat timing, since no model is written for ``bist``. The comparison takes ideal edges and the lightest load of each output table, and no other point of the tables.

Clocks and resets
-----------------

``clk_core`` must be the 135 MHz core clock, five times the 27 MHz video reference, and ``clk_ahb`` the 100 MHz fabric clock. The two are asynchronous and may come from unrelated sources. The resets may be asserted at any time and released without regard to the clock, because each domain synchronizes its own release. The chip should release ``rst_core_n`` and ``rst_ahb_n`` together at power-up. Either may later be pulsed alone, with the results that the interface describes.

Placement in the chip
---------------------

The codestream and AHB pins are on the west edge and the coefficient pins on the east edge. The parser's registers should sit within the 3.0 ns that the codestream budget leaves outside, and the wavelet stage's within 3.7 ns. The supply is taken on TopMetal2 at six taps a rail, three on the north edge and three on the south edge. The chip's grid must reach each tap.

Test
----

The macro has 21 scan chains, all at 25 MHz in shift mode. Chains 0 to 19 are clocked by ``clk_core`` and chain 20 by ``clk_ahb``. ``test_mode`` bypasses the reset synchronizers and opens every clock gate, so it must be 1 during scan shift and capture, and 0 in functional and BIST modes. Memory BIST is started over the AHB port and runs at the core clock.
