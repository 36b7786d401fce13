Both levels: clock trunks from the ports
========================================

The plan routes every clock trunk at twice the minimum width from the root, which is the clock port, down to the last buffer level above the leaves. In the release 1.0 layout of the array, ``clk_ahb`` left its port on 34.4 um of Metal4 at the minimum width of 0.20 um, along the west edge at x 0.48 um from y 1,229.76 down to 1,195.32 um. The router had written that wire as a taper, and the trunk check passed every taper at any length, so ``clock-trunks`` reported every trunk of both levels as met.

Check
-----

A wire of a net with the trunk rule may now be tapered only within the access of a pin on its net. That access is the pin's own shape for a port or a block pin, and the outline of the cell for a standard cell's pin, grown on every side by the rule's width plus spacing on the wire's layer, rounded up to whole tracks of that layer. With the rule at 0.40 um width and 0.42 um spacing this is 0.84 um on Metal3 and Metal5 (pitch 0.42 um) and 0.96 um on Metal2 and Metal4 (pitch 0.48 um). A taper outside every such box is a miss, and a tapered wire on a net without the rule counts as a plain wire. On the release layouts, every taper but those listed below lies within these boxes.

On the release layouts (``build/release_1.0``, the seeded layouts of ``c55af2e``) the check fails:

::

    MISS t1d_lane clknet_0__02709_: 0.49 um of Metal5 tapered to 0.200 um from (1075.52, 265.02) to (1075.52, 265.51), beyond 0.84 um of every pin on the net
    MISS t1d_lane clknet_0__02709_: 0.30 um of Metal5 tapered to 0.200 um from (1075.52, 265.02) to (1075.83, 265.02), beyond 0.84 um of every pin on the net
    MISS t1d_array clk_ahb: 0.44 um of Metal5 tapered to 0.200 um from (0.48, 1195.32) to (0.92, 1195.32), beyond 0.84 um of every pin on the net
    MISS t1d_array clk_ahb: 34.44 um of Metal4 tapered to 0.200 um from (0.48, 1195.32) to (0.48, 1229.76), beyond 0.96 um of every pin on the net
    clock-trunks: FAIL (4 misses)

The router itself warns of the same wires (``34.9 um of wire of 1 nets could not keep their non-default rule away from pins`` at the array, 0.8 um of one net at the lane). The selftest keeps its first bad input, the lane with the rule taken off its nets, and adds a second, the lane with every Metal4 wire marked as a taper. Both fail on the rebuilt and on the release layouts.

Cause
-----

Both clock ports are Metal3 pins on the west edge, while the tree builder places the first buffers of a clock where its registers are. ``clk_ahb``'s four first inverters stood 24 to 103 um south and 60 to 149 um east of its pin. The router left the pin through a via onto Metal4 at the die's edge and ran the trunk south along the edge, past the AHB pins, where it did not keep the rule and wrote the whole run as a taper. ``clk_core`` left its pins eastward on Metal3 at both levels, so the release layouts had the fault on ``clk_ahb`` alone.

A first rebuild gave the clock pins the trunk's Metal3 width (0.40 um in place of 0.20 um) and kept other pins four tracks off them, with the first buffers left where the tree builder puts them. The stubs got worse: 85.3 um of tapered Metal4 along the edge on ``clk_ahb`` and 2.5 um on the lane's ``clk_core``. The pin's width does not decide the taper.

Fix
---

The clock stage now places one ``sg13g2_buf_16`` beside each clock pin, after the tree and the balance cells and before the trunk rule is assigned. It goes in the row nearest the pin at the core's west edge, turned so that its input faces the pin. It is fixed and not touched by repair. The port's net is then a straight Metal3 run across the core margin into that cell, and the trunk starts at the buffer's output in the core. This applies to every clock port at both levels (``clk_core`` of the lane, ``clk_core`` and ``clk_ahb`` of the array). The wider clock pins and their clearance stay. Pin sides and the place of ``clk_core`` are as before, and ``clk_ahb`` stays where the pin placer puts it. Both levels meet the floorplan check.

Results
-------

The levels were rebuilt with ``make gds-array THREADS=4`` from ``4ff339b``. A rebuild after the later comment-only change to the pin scripts wrote the same DEF files at both levels. ``signoff run --only timing,layout`` was run on each level (``build/signoff/trunk_lane``, ``build/signoff/trunk_array``), followed by ``make clock-trunks clock-report flat-timing`` on those runs. The first wire from each clock port:

.. list-table::
   :header-rows: 1

   * - port
     - release 1.0
     - rebuilt
   * - lane ``clk_core``
     - Metal3, 0.84 um at 0.20 um (pin access), then 3.0 um at 0.40 um to a via onto Metal4
     - Metal3, 0.84 um at 0.20 um (pin access), then 3.24 um at 0.40 um into the port buffer at x 3.84 um
   * - array ``clk_core``
     - Metal3, 0.84 um at 0.20 um (pin access), then 0.12 um at 0.40 um to a via onto Metal4
     - Metal3, 0.84 um at 0.20 um (pin access), then 25.08 um at 0.40 um into the port buffer at x 24.96 um
   * - array ``clk_ahb``
     - Metal4, 34.44 um at 0.20 um along the edge, then 0.44 um of Metal5 at 0.20 um
     - Metal3, 0.84 um at 0.20 um (pin access), then 24.60 um at 0.40 um into the port buffer at x 24.96 um

The router still writes the first 0.84 um from a port pin as a taper at 0.20 um, the same as at the release. At the array no taper lies outside a pin's access, and the router's warning is gone. At the lane ``clock-trunks`` still fails:

::

    MISS t1d_lane clknet_0_clk_core: 0.44 um of Metal5 tapered to 0.200 um from (571.64, 196.98) to (571.64, 197.42), beyond 0.84 um of every pin on the net
    MISS t1d_lane clknet_0_clk_core: 0.18 um of Metal5 tapered to 0.200 um from (571.64, 196.98) to (571.83, 196.98), beyond 0.84 um of every pin on the net
    MISS t1d_lane clknet_2_1_0__02709_: 0.41 um of Metal5 tapered to 0.200 um from (1929.60, 204.54) to (1929.60, 204.95), beyond 0.84 um of every pin on the net
    MISS t1d_lane clknet_2_1_0__02709_: 0.14 um of Metal5 tapered to 0.200 um from (1929.45, 204.54) to (1929.60, 204.54), beyond 0.84 um of every pin on the net
    FIGURE trunk_stray_tapers_t1d_lane 4
    FIGURE trunk_stray_tapers_t1d_array 0

These are jogs of two tracks across Metal5 in the middle of two trunk nets, each with a few tenths of a micron at 0.20 um. They are far from any pin, and the router reports them as ``1.2 um of wire of 2 nets could not keep their non-default rule``. The release lane had one such jog (0.79 um). Routing the trunk nets first (``detailed_route -first_nets``) gave the same wires and was not kept. The jogs are not mended here, and the lane's trunks do not meet the plan.

.. list-table::
   :header-rows: 1

   * - figure
     - lane, release 1.0
     - lane, rebuilt
     - array, release 1.0
     - array, rebuilt
   * - sign-off setup slack, slow (ns)
     - +0.180
     - +0.120
     - +0.477
     - +0.246
   * - sign-off hold slack (ns)
     - +0.107
     - +0.097
     - +0.179
     - +0.169
   * - sign-off clock latency, slow (ns)
     - 2.527
     - 2.737
     - 3.251
     - 3.236
   * - sign-off clock skew (ns)
     - 0.164
     - 0.126
     - 0.183
     - 0.182
   * - tapered trunk wire outside pin access (um)
     - 0.79
     - 1.17
     - 34.88
     - 0

All 15 checks of each sign-off run pass, ``routing`` among them. Flat timing passes with setup +0.119 ns at the slow corner (func and bist) and hold +0.107 ns at the fast corner. ``clock-report`` passes, with ``clk_core`` at 3.075 to 3.309 ns at the slow corner (skew 0.234 ns over both levels), ``clk_ahb`` at 0.417 to 0.473 ns, and the SRAM clocks at least 1.078 ns ahead of the flops. The lane's latency grew by 0.21 ns with the port buffer and its longer route to the tree. The fall in the array's setup slack from +0.477 to +0.246 ns was not traced. Both levels were placed and routed again, so the change is not the port buffers' alone.

The sign-off groups other than timing and layout, among them ``drc``, ``lvs``, ``equiv`` and ``rtl``, were not run on these layouts. Neither were ``make views`` and ``views-check``, the simulations of the final netlists, ``supply-em``, ``ir-total``, ``supply-peak`` and ``idle-power``.
