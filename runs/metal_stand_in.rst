Array: the metal stage on a stand-in base
=========================================

The metal stage now starts from the array that ``make eco-array`` rebuilds at eight threads, checks its final DEF against the SHA-256 of the release record, and builds a change from the patches of its folder in ``eco/`` in ``build/t1d_array_eco/``. Release 2.0's base did not exist yet, so the stage was run once on a stand-in. The stand-in base is a finished build of ``086fb69`` (release 1.3's layouts, eight threads), copied into the build folder, whose ``build/t1d_array/6_final.def`` is release 1.3's array (``15460435…``). The change ``eco/release_1_3_revision_03`` ties revision bit 1 high on release 1.3's RTL, so that ``ID`` reads 0x54314403, and patches the testbench's expected ``ID`` the same way. It applies to release 1.3's RTL alone and serves only this run.

Release 1.3's array is itself a change in metal, and the six registers of its patch stand on spare flip-flops under the spares' names. The stage was given that change's record, so that it pairs them with the new synthesis by name. The run, in the working copy at ``a0d7e11``:

::

    make metal-array gds-metal THREADS=8 BASE_TARGET= BASE_RECORD=runs/release_1_3.rst \
      ECO=release_1_3_revision_03 BASE_PATCH_RECORD=build/t1d_array/metal/spares_used.json

``BASE_TARGET=`` leaves out the rebuild, since the copied build holds no run of ``make eco-array``. The stage's layout steps ran at eight threads and its timing sessions at four.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - base check
     - ``base: build/t1d_array/6_final.def is build/t1d_array/6_final.def of the record (154604352d6dd7ef)``
   * - patch
     - 0 registers changed or new, 0 spare flip-flops and 0 spare gates; one tie cell moved, net ``u_regs/_0147_`` from ``u_regs/u_revision_1/u_cell/L_LO`` to ``revision_high_1/L_HI``
   * - routing
     - 1 net rerouted (``u_regs/_0147_``), with the other 5,499 held as 180,887 blockages; no net of the base was in its way
   * - masks remade (``make mask-list``)
     - Metal1, Metal2, Metal3, Via1 and Via2, with 4, 10, 4, 2 and 2 changed pieces; components, pins, supply and blockages the same
   * - flow's slack before and after
     - setup +0.077 ns (slow) and +2.116 ns (fast), hold +0.285 ns (slow) and +0.130 ns (fast), the same before and after
   * - metal stage's timing
     - pass in every mode at slow and fast; worst setup +0.077 ns in func and bist at slow (``coef_ready`` to ``u_gather/coef_data[20]``), worst hold +0.130 ns at fast; no timed patch path, one tie pin (``revision_high_1/L_HI``) found and extracted
   * - sign-off ``frozen``
     - PASS, 7 of 7: base layers, pins, outline, TopVia1, TopMetal1, TopVia2 and TopMetal2 with 0 changes; 1 cell added and 1 removed (bit 1's tie cells in the netlist), 0 resized, 0 moved, 1 net rerouted
   * - sign-off, other checks of the change's configuration
     - PASS: ``equiv`` 6 of 6, ``rtl`` 6 of 6, ``bench`` 16 of 16, ``gatesim`` 24 of 24, ``faults`` 2 of 2, ``routing`` 6 of 6, ``antenna`` 1 of 1, ``placement`` 3 of 3
   * - ``make metal-timing-selftest``
     - each of the four bad inputs failed the step; the detour of 2 mm on the net into ``u_gather/coef_data[20]`` gave setup -1.241 ns in func and bist at slow
   * - ``make base-check-selftest``, ``make mask-list-selftest``
     - both bad inputs of each failed
   * - ``make patch-list``
     - written to the build folder (``PATCH_LIST``), not to the plan

The frozen check ran as ``signoff run signoff/t1d_array_eco.toml --only frozen --out build/signoff/t1d_array_eco_frozen``:

::

    PASS  frozen       7 of 7 items passed, 16 s
    SIGNOFF PARTIAL t1d_array_eco (not signed off): 1 passed; not run: lock, design, bench, ...

eco/revision_11 on release 2.0's build
--------------------------------------

Release 2.0's array was then built by its own branch at eight threads (``make eco-array`` of ``5f749e2``), and its record had not been written. In a scratch clone that joined this branch with that commit, on a copy of that build, ``make eco-array THREADS=8`` found every stamp unchanged, so the copy is make's own rebuild at that commit. The base check read a record written for the trial that gives the copy's SHA-256 (``bff23f35…``), which shows that the check runs and nothing more. The run:

::

    make metal-array ECO=revision_11 THREADS=8 BASE_RECORD=../release_2_0_trial.rst

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - patches
     - both applied without fuzz to the copy of ``5f749e2``'s RTL and testbench
   * - patch
     - 0 registers changed or new, 0 spares; net ``u_regs/_0080_`` from ``u_regs/u_revision_0/u_cell/L_LO`` to ``revision_high_0/L_HI``
   * - routing
     - 1 net rerouted (``u_regs/_0080_``), with the other 6,135 held as 191,890 blockages
   * - masks remade
     - Metal1, Metal2, Metal3, Via1 and Via2, with 8, 17, 6, 4 and 4 changed pieces
   * - metal stage's timing
     - pass; worst setup +0.350 ns in func and bist at slow, worst hold +0.122 ns at fast, as before the change
   * - sign-off
     - PASS: ``frozen`` 7 of 7 (1 cell added, 1 removed, 0 resized, 0 moved, 1 net rerouted), ``structure`` 7 of 7, ``equiv`` 6 of 6, ``rtl`` 6 of 6, ``routing`` 6 of 6, ``antenna`` 1 of 1, ``bench`` 16 of 16, ``faults`` 2 of 2

A second trial change in the same clone added one register on ``clk_ahb`` (``ahb_irq`` one cycle later), to run the choice of a spare flip-flop that is already in a chain. The stage first stopped, since release 2.0's clock trees are built of inverters and the trace of a spare's clock ended at the first one. With the trace through inverters it took ``spare_01_sdfrbpq_4`` of chain 20, moved its D and ``RESET_B``, and left its SCD, SCE and Q net as they were, the Q net now also driving ``u_regs/ahb_irq``'s D. The chain record came out the same as the base's, 5 nets were rerouted, and the stage's timing passed, the new paths at +8.889 ns of setup and +0.183 ns of hold at their worst. That change was not signed off.

What the run found
------------------

The stage's netlist reader dropped every pin on a bit of an escaped bus, which the layout tool writes as ``\u_regs/count_seen [0]``. Release 1.2's base had no such net, but release 1.3's has six, on the Q pins of its spare flip-flops, so the analysis saw two of them as new registers and three as changed. The reader now takes them (``eb81fa8``).

The detour fault looked up its pin without the extraction's escapes, and a pin with brackets or a dollar sign was not found. A patch that only moves tie cells has no timed net, so the detour goes on the net into the worst end point, ``u_gather/coef_data[20]$_DFFE_PP0P_/D``, which needs those escapes (``99b8ba0``).

The first ``faults`` run failed both ways. The testbench expects ``ID`` in two places, the ``ID_VALUE`` parameter of the reset and register tests and the register test's own line, and the first patch changed only the second, so the clean copy failed ``reset_core``, ``reset_ahb`` and the register tests with ``read 000 gave 54314403, expected 54314401``. The mask fault patched ``rtl/``, which the change's configuration does not read. Both patches of the change now set ``ID_VALUE``, and the change's configuration plants the mask fault in its patched copy (``a0d7e11``).

Not checked
-----------

- ``make spare-list`` stopped with ``the groups of t1d_array hold different gates``, because the stand-in's ``build/t1d_array/spares.csv`` is release 1.3's list after its change, without the 29 spares that it used. A base rebuilt by ``make eco-array`` writes the whole list.
- ``make spare-list`` on release 1.2's whole insertion list, from history, with this change's record wrote the page, which says that the change uses no spare.
- ``eco/revision_11`` ran on a copy of release 2.0's build in a scratch clone, against a record written for the trial, not on the release itself. It has to run again once the release record gives the final DEF's SHA-256, and with the release's own build.
- The trial change with a new register was timed by the stage alone, and none of its checks in sign-off ran.
- ``runs/signoff.csv`` has no row for the change's configuration, so its ``record`` check cannot pass yet (below). The stand-in's figures are release 1.3's and were not recorded, since the row must come from the first run of a real change.

The whole configuration
-----------------------

``signoff run signoff/t1d_array_eco.toml`` ran on the stand-in after the lane's own sign-off had run on the same build:

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for t1d_array_eco: run once with --record, and commit it
    SIGNOFF FAIL t1d_array_eco (not signed off): 32 passed; failed: record; not applicable: rebuilt

Every other check passed, among them ``frozen`` 7 of 7, ``slack`` 90 of 90 (setup +0.216 ns, hold +0.167 ns, release 1.3's figures), ``drc`` 3 of 3, ``lvs`` 10 of 10, ``equiv``, ``rtl``, ``bench``, ``gatesim``, ``mutants``, ``coverage`` and ``faults`` 2 of 2. A first whole run, started before the lane's sign-off, stopped ``lvs`` with ``inside/t1d_lane: nothing shows that this macro is clean``, and its ``drc`` checked the lanes flat and ran for over an hour before it was stopped. ``make signoff-metal`` now signs off the lane first.
