Both levels: release 2.0
========================

Release 2.0 rebuilds every layer of both levels from the RTL with ``make gds``: release 1.3's function, the revision 0x10 in ``ID``, the lane's clock tree balanced over all its flip-flops, the spare flip-flops in the scan chains and a group of ``clk_ahb`` spares near the AHB registers, the array's column straps from the columns' outer edges, and power, drop and EM judged at the fast and slow corners.

Final layouts
-------------

The final DEFs of the release are the start of the next change in metal alone, which the metal stage checks against this table:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/t1d_lane/6_final.def``
     - ``8879d70b0a86088e7551b488b94afbb898e2eebf02534a01cc25791de31915da``
   * - ``build/t1d_array/6_final.def``
     - ``7c03b579c160082a6be6257dc287c6f426e32eed0abec9be60b8ce80d688c9b9``

``make gds`` rebuilds them byte for byte from a checkout on an empty build folder, on eight threads (``THREADS`` in ``tools/tools.mk``).

A change in metal alone on this base
------------------------------------

``eco/revision_11`` takes the revision from 0x10 to 0x11: bit 0 moves to its high tie cell, and the testbench expects ``ID`` 0x54314411. It is not part of the release, and ``make gds`` does not apply it. It was built once on the base that ``make gds`` rebuilt from ``a1866d1`` at eight threads, in a working copy whose build held that commit's stamps, by::

    make metal-array gds-metal mask-list ECO=revision_11 THREADS=8 BASE_RECORD=<this record>

The metal stage found the base's final DEF equal to the table above (``7c03b579…``), applied both patches to its copy of the RTL and testbench without fuzz, and moved the net ``u_regs/_0080_`` from ``u_regs/u_revision_0/u_cell`` to ``revision_high_0``. The patch takes no spare flip-flop or gate, so every scan chain keeps its length. One net was rerouted, with the other 5,479 held, and the masks remade are Metal1 to Metal3, Via1 and Via2 (``runs/revision_11_masks.txt``, from ``make mask-list``). The stage's own timing passed in every mode at both corners, with setup +0.766 ns at slow and hold +0.143 ns at fast, the base's own figures, and no patch path, since a tie cell's output is constant.

The change's own configuration, ``signoff/t1d_array_eco.toml``, was then run with ``--only frozen,structure,equiv,rtl,routing,antenna,bench,faults``. Every group passed: ``frozen`` 7 of 7 (``base_layers``, ``pins``, ``outline`` and TopVia1 to TopMetal2, 0 changes each), the change's testbench 16 of 16 runs with ``ID`` 0x54314411, and both faults (the 2 mm detour fails the stage's timing, and the mask fault in the patched copy fails the bench). The other groups of that configuration were not run on the change, and none of the project's own checks reads the change's layout.
