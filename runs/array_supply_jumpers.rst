Array: supply jumpers under the inner bar
=========================================

The array's VSS straps over the lanes cross the inner VDD bar on TopMetal1 to reach the outer VSS bar. On the first routed array the router left 56 spacing violations, all on TopMetal1 at the north ends of these jumpers:

::

    violation type: Metal Spacing
        srcs: net:VSS
        bbox = (286.8100, 2114.4300) - (288.7100, 2114.9800) on Layer TopMetal1

The north jumper started at the strap's end, while the vias meant to join them sat in the 3 um below it, so each via's TopMetal1 square stood alone 0.55 um from the jumper. The north jumper now starts 3 um below the strap's end, as the south one does.

.. list-table::
   :header-rows: 1

   * - run
     - router violations
     - setup WNS slow (ns)
     - hold WNS fast (ns)
   * - jumper at the strap's end
     - 56
     - +0.842
     - +0.120
   * - jumper overlapping the strap
     - 0
     - +0.210
     - +0.112
