Changes in metal alone
======================

Each folder holds one change as patches for ``patch -p1`` from the project's root: the RTL's and, where the testbench must expect the change, the testbench's. ``make metal-array ECO=FOLDER`` applies them to a copy under ``build/t1d_array_eco/source`` and builds the change on the base that ``make eco-array`` rebuilds (the plan's ECO section, "Making a change").

.. list-table::
   :header-rows: 1

   * - folder
     - change
     - applies to
   * - ``revision_11``
     - revision 0x10 to 0x11: bit 0 moves to its high tie cell, and the testbench expects ``ID`` 0x54314411
     - release 2.0's RTL
   * - ``release_1_3_revision_03``
     - revision 0x01 to 0x03: bit 1 moves to its high tie cell, and the testbench expects ``ID`` 0x54314403
     - release 1.3's RTL, for the stage's run on release 1.3's layout alone (record "Array: the metal stage on a stand-in base")
