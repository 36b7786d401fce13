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

Metal5 jogs beside the supply straps
------------------------------------

Both jogs that the lane still failed lie just east of a VDD strap on TopMetal1 (2.2 um wide, centred at x 570.24 and 1,931.04 um). Each strap reaches the Metal1 rails through via stacks with a Metal5 landing of 1.93 by 0.62 um at every rail. At the first jog the landing spans x 569.275 to 571.205 um and y 196.25 to 196.87 um. The trunk ran east on Metal5, crossed the strap and stepped down two tracks on a short vertical piece of Metal5 right after it, onto a track level with the landing. The trunk rule kept 0.42 um, twice the minimum spacing, from the landing, so a wire of 0.40 um could start no further west than x 571.825 um (the landing's edge plus 0.42 um plus half the width). The router drew the step and the 0.18 um up to that point at 0.20 um. The second jog is the same, with the full-width wire starting at x 1,929.455 um, 0.62 um from the landing at x 1,930.075 um.

At the layer's own spacing both steps fit at full width. They would stand 0.235 and 0.275 um from the landings, against 0.21 um for Metal5, since the wider 0.24 um applies only from a parallel run of 1 um and each step runs 0.09 um alongside its landing.

Fix
~~~

The requirements and the plan ask for twice the minimum width on the trunks and say nothing of their spacing. The trunk rule now keeps the layers' own spacing (``create_ndr -width *2 -spacing *1``), which the DEF gives as 0.21 um on Metal2 to Metal5. The check's pin access does not change, because the width plus this spacing still rounds up to two tracks (0.84 um on Metal3 and Metal5, 0.96 um on Metal2 and Metal4). Rerouting the two nets in the repair stage and keeping the trunks off the wrong way of Metal5 were not tried.

The lane's placement was the same, but the repair after the tree started from another slack (-0.006 ns against -0.011 ns at the slow corner), since the estimates count the trunks' spacing, and the lane came out differently from there on. The latest register in the lane's slow view moved from 2.823 to 2.959 ns. The array's clock stage, where its own registers led the lanes' latest by 0.005 ns (slow) and 0.053 ns (fast), then added one delay cell of 0.16 ns at the slow corner and left them 0.155 ns behind. Flat timing failed hold from the lanes into the array at the slow corner:

::

    MISS hold_wns_func_slow -0.0582 against 0
    MISS hold_wns_shift_slow -0.0582 against 0
    MISS hold_wns_bist_slow -0.0582 against 0

That array also failed sign-off's slew limit at one pin (``u_gather/skid_tag[10]$_DFFE_PP_/SCD``, 2.933 ns against 2.507 ns), at the end of a scan hop of 3.9 mm from the west column to the east column driven by one ``sg13g2_inv_8``. The flow read 2.16 ns there. A slew margin of 30% in the repair after routing was tried in a scratch session on that layout and only resized the driver, as the wire runs over the lanes. It was not kept.

The balance step of the clock stage now keeps a delay cell only if it brings the top's registers nearer the blocks' latest registers at the farther corner than before, and still no more than the skew limit behind them. The array then adds no cell. The lane has no blocks, and its clock stage wrote the same database after this change.

Results
~~~~~~~

The lane was rebuilt with ``make gds-lane THREADS=4`` from ``fb7195d`` (the clock stage again from ``686fd2c``, with the same result), and the array with ``make gds-array THREADS=4`` from ``686fd2c``. ``signoff run --only timing,layout`` was run on each level (``build/signoff/t1d_lane_jog``, ``build/signoff/t1d_array_jog``), then ``make clock-trunks clock-report flat-timing``. The router no longer warns of the lane's trunks, and one full-width step on Metal5 now stands 0.275 um from a landing (x 367.20 um). ``clock-trunks`` passes:

::

    FIGURE trunk_nets_t1d_lane 136
    FIGURE trunk_narrow_wires_t1d_lane 0
    FIGURE trunk_taper_um_t1d_lane 588.8
    FIGURE trunk_stray_tapers_t1d_lane 0
    FIGURE trunk_nets_t1d_array 63
    FIGURE trunk_narrow_wires_t1d_array 0
    FIGURE trunk_taper_um_t1d_array 213.7
    FIGURE trunk_stray_tapers_t1d_array 0
    clock-trunks: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - lane, doubled spacing
     - lane, own spacing
     - array, doubled spacing
     - array, own spacing
   * - sign-off setup slack, slow (ns)
     - +0.120
     - +0.099
     - +0.246
     - +0.411
   * - sign-off hold slack (ns)
     - +0.097
     - +0.104
     - +0.169
     - +0.186
   * - sign-off clock latency, slow (ns)
     - 2.737
     - 2.811
     - 3.236
     - 3.409
   * - sign-off clock skew (ns)
     - 0.126
     - 0.199
     - 0.182
     - 0.193
   * - tapered trunk wire outside pin access (um)
     - 1.17
     - 0
     - 0
     - 0
   * - router's violations after routing
     - 0
     - 0
     - 0
     - 0

All 15 checks of each sign-off run pass, ``routing`` and ``electrical`` among them. Flat timing passes with setup +0.099 ns at the slow corner (func and bist) and hold +0.104 ns at the fast corner and +0.171 ns at the slow corner. ``clock-report`` passes, with ``clk_core`` at 3.133 to 3.458 ns at the slow corner (skew 0.325 ns over both levels, against 0.234 ns before), ``clk_ahb`` at 0.430 to 0.459 ns, and the SRAM clocks at least 1.092 ns ahead of the flops. Both bad inputs of the check's selftest still fail.

The rise of the lane's skew from 0.126 to 0.199 ns and of its latency by 0.074 ns was not traced, since the lane was placed and repaired again, and neither was the array's setup gain. At the array the router warns of 1.9 um of one trunk net that it could not keep at the rule near a pin. The net was not identified, and the check finds no taper outside a pin's access there. The sign-off groups other than timing and layout were not run on these layouts, nor were ``make views``, ``views-check``, the simulations of the final netlists, ``supply-em``, ``ir-total``, ``supply-peak`` and ``idle-power``.
