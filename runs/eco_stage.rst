Both levels: ECO stage after detailed routing, and the lane's scan input hold
=============================================================================

The repair on extracted parasitics now runs in a stage of its own (``make eco-lane``, ``make eco-array``, script ``flow/eco.tcl``) on the routed database. It reads ``5_route.odb`` and the routing stage's parasitics of each corner, repairs slew, capacitance, setup and hold, legalizes the new and resized cells with every other cell held in place, destroys the wires of each net whose pins changed, and routes again incrementally with fillers and antenna repair. It writes ``6_final.odb``, ``6_final.def``, ``6_final.v`` and ``6_final_slow.spef`` and ``6_final_fast.spef`` in each level's build folder. The GDS and the lane's abstract and timing views are made from these. The routing stage ends after detailed routing and no longer calls the layout tool's own repair hook. All runs below were made with ``THREADS=4``.

Cause of the thin hold
----------------------

The last sign-off read +0.007 ns of hold from ``scan_in[0]`` to ``u_bist/op_wen$_DFF_PP0_/SCD`` in shift mode at the fast corner, while the flow's own repair had closed that path at +0.099 ns. The same layout was timed again in the layout tool's timer with each change of input in turn:

.. list-table::
   :header-rows: 1

   * - parasitics
     - constraints
     - hold slack (ns)
   * - sign-off's own run
     - shift mode
     - +0.0066
   * - the flow's extraction, capacitance times 0.88
     - shift mode
     - +0.083
   * - sign-off's SPEF of the fast corner
     - shift mode
     - +0.006
   * - sign-off's SPEF of the fast corner
     - the flow's SDC
     - +0.006
   * - the flow's extraction with the LEF's cut resistances, capacitance times 0.88
     - shift mode
     - +0.012

The constraints, the port's driver and its 0.1 ns budget therefore give the same slack in both, and the difference lies in the parasitics. The platform's RC script sets the cut layers to a tenth of the technology LEF's resistance (Via1 to Via4 at 2 ohm a cut against 20, TopVia1 at 0.4 against 4.0, TopVia2 at 0.22 against 2.2), and the flow's extraction took these values, while sign-off takes the LEF's. On the clock trunk ``clknet_0__02709_`` the flow's SPEF summed 496 ohm and sign-off's 1,848 ohm. The capture flop hangs on the branch through ``clkbuf_2_0_0__02709_``, which sign-off clocks 0.19 ns after the register that stands for the mean arrival, where the flow saw 0.11 ns:

::

     4  188.2405    0.0327    0.1637    0.9303 ^ clkbuf_2_0_0__02709_/X (sg13g2_buf_16)
                    0.0329    0.0024    1.2319 ^ u_bist/op_wen$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                        0.0066   slack (MET)

Every extraction of the flow after detailed routing (routing stage, ECO stage and the lane's timing views) now goes through ``flow/extract.tcl``. It gives each cut layer the LEF's resistance, extracts with the nominal rules, and writes one SPEF a corner with the capacitance scaled as sign-off scales it (1.12 slow, 1.0 typical, 0.88 fast). On the routed lane the flow then read hold of 0.000 ns on the same path, and the ECO stage repaired it with a margin of 0.05 ns. The setup margin of 0.25 ns that the old hook took for sign-off's slow-corner capacitance is not needed, and the stage uses 0.05 ns.

What the ECO stage changed
--------------------------

From ``build/t1d_lane/6_eco.log`` and ``build/t1d_array/6_eco.log``:

::

    t1d_lane
    eco: before setup   0.096 ns (slow)   1.726 ns (fast), hold   0.073 ns (slow)  -0.000 ns (fast)
    eco: 51 cells added, 26 resized, 0 moved, 0 removed; 139 nets rerouted
    eco: after  setup   0.094 ns (slow)   1.726 ns (fast), hold   0.285 ns (slow)   0.114 ns (fast)

    t1d_array
    eco: before setup   0.099 ns (slow)   2.298 ns (fast), hold   0.240 ns (slow)   0.144 ns (fast)
    eco: 5 cells added, 0 resized, 0 moved, 0 removed; 11 nets rerouted
    eco: after  setup   0.100 ns (slow)   2.298 ns (fast), hold   0.239 ns (slow)   0.144 ns (fast)

At the lane, hold repair found 19 endpoints under its margin of 0.05 ns. It resized 32 cells, among them the input buffers of the four scan inputs, which became delay cells (``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1``), and added 46 hold buffers. The slew and capacitance repair added 5 buffers and resized 9 cells, and 26 cells ended with another master than before. At the array, the slew and capacitance repair added four buffers on two nets, and hold repair one buffer. Detailed routing after the ECO left 37 violations at the lane and 11 at the array after its first pass, and none at the end. Antenna checks found no violation at either level. The 48 capacitance violations on the SRAM read data pins that the repair reports are the fault of those Liberty files (a limit in farads read as picofarads), which sign-off mends. Run a second time after edits to the script that left its steps as they were, the lane's stage wrote a byte-identical database.

Results
-------

Sign-off's timing groups (``--only timing``) and layout groups (``--only layout``) ran on the new layouts of both levels, the array with the lane's new views. The before column is the last sign-off from a fresh clone. The lane was also built again in a build folder of its own before the change, and its timing groups read the same figures (setup +0.1802 ns, hold +0.0066 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - lane setup slack, every mode and corner (ns)
     - +0.180
     - +0.180
   * - lane hold slack, every mode and corner (ns)
     - +0.007
     - +0.107
   * - array setup slack (ns)
     - +0.455
     - +0.477
   * - array hold slack (ns)
     - +0.131
     - +0.179
   * - flat timing over both levels, setup (slow) and hold (fast) (ns)
     - +0.180, +0.061
     - +0.180, +0.107
   * - lane design area (um2)
     - 967,759
     - 968,272
   * - lane die area (um2)
     - 1.680e6
     - 1.680e6
   * - lane power at the workload (mW)
     - 45.5
     - 45.5
   * - array die area (um2)
     - 7.975e6
     - 7.975e6

The lane's worst hold is now ``u_ctx/queue[186]`` to ``u_ctx/queue[187]`` in every mode at the fast corner, and its worst setup is unchanged (``u_ctx/l_sig[2]`` to ``u_ctx/win_r[38]``, slow). Every timing and layout group passed at both levels. Flat timing is the project's own check ``flat-timing``, run on the outputs of these sign-off runs.

::

    figures: period_ns=7.407 setup_slack_ns=0.18023 hold_slack_ns=0.10655 timed_endpoints=43682
    figures: period_ns=7.407 setup_slack_ns=0.47749 hold_slack_ns=0.1793 timed_endpoints=6730

Not checked
-----------

- DRC and LVS were not run at either level, since they take far longer than the rest. The router's own checker and sign-off's routing group found no violation.
- The function and logic groups were not run, so equivalence and gate simulation of the ECO netlists are unchecked. The gate-level checks of ``checks/sims.mk`` still read ``5_route.v``, the netlist before the ECO.
- The array's hand-off views (``make views``) are still written from ``5_route.odb``, before the array's ECO.
- The layouts were built with four threads. The release builds use eight, which can give other layouts, and were not run.
- After the ECO the flow reads the lane's setup 0.09 ns below sign-off's (+0.094 against +0.180, on another start point). That gap was not traced. It only makes the flow pessimistic.
- The stricter antenna deck was not run.

Later runs
----------

``make signoff`` in a fresh clone of ``357e5ef`` built both levels with eight threads and ran every sign-off check on them, DRC, LVS, gate simulation and equivalence of the ECO netlists among them, and all of these passed (record "Both levels: closure toward sign-off"). Its timing figures equal those above. The checks of ``checks/sims.mk`` and the hand-off views read the ECO stage's outputs in that commit.
