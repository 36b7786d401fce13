Both levels: closure toward sign-off
====================================

At ``171c290`` both levels were routed and clean, and ``make signoff`` in a fresh clone ended with the lane OPEN on its mutants and the array OPEN on its mutants and on the lane (record "Both levels: sign-off of the rebuilt layouts"). CI's proof from the RTL gave no answer, and the lane's hold slack was +0.007 ns. This record takes each class of miss in turn, with its report lines, its cause, its fix and the figures before and after.

The figures after come from ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``357e5ef`` with an empty build folder, which took 45 minutes and wrote ``runs/signoff.csv``. The lane ended SIGNOFF OPEN on its mutants. The array ended SIGNOFF FAIL for one reason, that its pending row for mutants had nothing left under it (``fail pending/*: nothing fails under the pending row t1d_array:mutants: remove the row``), and OPEN on ``levels``. The row was removed in ``c55af2e``, and the runs of that commit are recorded in "Both levels: release 1.0".

Mutants
-------

::

    fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)       array, 171c290
    fail all: 73.333 % (at least 85), 22 of 30 caught                                    lane, 171c290

The bar is 26 of 30 over all modules and 14 of 20 in control logic. Most survivors changed nothing that the bench looked at, rather than nothing at the ports. Three routes were tried, each recorded with its runs in "Testbench: mutants and coverage":

- A memory that fails. Each SRAM macro is simulated by a model of its pins that can fail on request, given as its ``[[macro]] model``, and the ``bist`` run plants a stuck bit in each of the sixteen memories in turn through a package of the testbench. It must get exactly the planted memories in ``BIST_RESULT``.
- Directed cases from the model's encoder. Two 32x32 blocks put a renormalizing MPS of MR16 at state 42 and an LPS of the next row into one cycle, and two small blocks let the next block's decoder catch the readout through an empty stripe in a block's first pass.
- Exact counts. The interface now states the release counts of both resets, the wake cycle of an idle lane, the decode time of blocks with an empty segment and the equal decode time of every lane, and the testbench checks each to the cycle.

.. list-table::
   :header-rows: 1

   * - survivor
     - caught by
     - how it fails
   * - array 4, lane 4, array control 97
     - memory faults
     - ``BIST_RESULT 00000421, expected 00008421`` (array 4)
   * - array 11
     - state 42 pairs in ``directed``
     - 235 beats of two blocks differ in lane 0
   * - lane 0
     - write-back ahead of the readout in ``directed``
     - ``expected 5 -9 9 7 seen 65 0 0 0``
   * - array 23
     - equal decode time in every lane (``budget``)
     - ``paths`` blocks take 2 or 4 cycles more in lane 0
   * - array 20
     - equal decode time in every lane (``sparse``)
     - every block is a cycle faster in lane 1, whose clock never stops
   * - lane 3, lane control 98 and 110
     - decode time of empty segments (``budget``, ``backpressure``)
     - an empty pass a cycle short, a cleanup 34 cycles instead of 33, a block beside a readout 512 cycles instead of 453

.. list-table::
   :header-rows: 1

   * - level
     - all modules, before
     - all modules, after
     - control, before
     - control, after
   * - lane
     - 22
     - 25
     - 14
     - 16
   * - array
     - 22
     - 26
     - 18
     - 19

The array meets both bars. The lane stays one short. Its survivors 2, 6, 10, 12 and 17 change no output that any test at the ports can see. Mutants 6 and 17 are equivalent, 2 and 10 never act on a legal input, and 12 changes a read register only in cycles in which nothing reads it. Sign-off replaces a mutant only when its own proof shows it equivalent, and its proofs of these five gave no answer. The row ``t1d_lane:mutants`` stays in ``signoff/pending``, and with it ``t1d_array:levels``, since the array's levels check needs a lane that passes.

CI's proof from the RTL
-----------------------

The proof of the RTL against the synthesized lane gave no answer in 120 s in CI, nor in 1,200 s by hand. The checker's report of open goals left the next state of nearly every register undecided. The cause was the unknown values of the reference, not the registers that synthesis removes. Reads past the end of the five-entry prefetch queue, its fill flags and the readout ring, and case defaults behind an enable, give x in the RTL. With every value of an x compared, the proof did not end. The proof now takes the reference's x as a don't-care, and stops before it starts if the reference's findings of x differ from the list in ``tools/equiv_x_sources.txt``. With one line taken off that list, the proof stopped with the missing line. Details are in "CI: the flow through placement and its proof".

.. list-table::
   :header-rows: 1

   * - proof
     - before
     - after
   * - RTL against synthesized lane
     - no answer (120 s in CI, 1,200 s by hand)
     - proved in 98 s on four threads
   * - synthesized against placed lane
     - proved in 2 s
     - proved in 2 s

The row ``ci_equiv`` is gone from ``signoff/pending``, and ``ci-flow`` fails on any result but a proof.

Hold at the lane's scan inputs
------------------------------

::

    0.0066  hold  u_bist/op_wen$_DFF_PP0_/SCD <- scan_in[0]        lane, every mode, fast corner, 171c290

The flow had closed this path at +0.099 ns. The flow extracted with the platform's RC script, which gives each cut a tenth of the technology LEF's resistance, while sign-off takes the LEF's. On one clock trunk the flow summed 496 ohm against sign-off's 1,848 ohm, so the capture flop's clock came 0.08 ns later at sign-off than the flow had seen. Every extraction after routing now goes through ``flow/extract.tcl``, which takes the LEF's cut resistances and scales each corner's capacitance as sign-off does, and a new ECO stage repairs hold and setup on those parasitics (record "Both levels: ECO stage after detailed routing, and the lane's scan input hold"). At the lane the stage added 51 cells, resized 26 and rerouted 139 nets. At the array it added 5 cells and rerouted 11 nets. The lane's worst hold is now ``u_ctx/queue[186]`` to ``u_ctx/queue[187]``, a shift path inside the lane, at +0.107 ns. The port's budget and the flow's hold margin were not the cause and were not changed.

Timing views of the lane
------------------------

``make views-model`` sets the array's timing model against flat timing across both levels. On the first hand-off views it failed on the lane's scan chains, with arcs up to 122 ps off at the slow corner:

::

    MISS scan_out[2] late to clk_core: model 2.0427, flat 1.8537 ns, difference +0.1889

The lane's timing views were written from its nominal extraction at every corner, with the platform's cut resistances, while flat timing took the LEF's cuts and each corner's scale. The lane's views and the hand-off SPEF now both come from ``flow/extract.tcl``. Every arc of every port group then agrees within 10.6 ps, under the bound of 25 ps. The array's layout and sign-off read the same lane views, so their timing of paths across a lane port changed as well (array setup +0.455 to +0.477 ns, hold +0.131 to +0.179 ns).

The lane's power at the array
-----------------------------

The array counts a typed 48.95 mW for each lane. ``supply-em`` and ``ir-total`` now fail when the lane's own sign-off reports more than that, or when the array's run counted less than four times it for its lanes (record "Both levels: supply drop and EM at 1.25 times peak"). The lane's final run reports 45.54 mW, so the array's drop and EM figures are on the safe side by 7%.

Margins and worst paths
-----------------------

``make worst-paths`` lists the ten worst setup and hold endpoints of every mode at the slow and fast corners of both levels, and of flat timing, in ``runs/worst_paths.rst``. The same endpoints lead in ``func`` and ``bist`` mode. In ``shift`` mode setup has 2.78 ns or more to spare at both levels, and hold is led by the same shift paths.

At the lane, setup is bound by the decode loop. The worst path runs from ``u_ctx/l_sig[2]`` to ``u_ctx/win_r[38]`` through 58 cells: the context of the next pair from the window, both decisions of the MQ decoder, and the window update, all in one cycle by design (Decode loop, in the plan). The next ten endpoints are all on this loop, within 0.02 ns. The margin of +0.180 ns is 2.4% of the period.

::

       0.180  setup  u_ctx/win_r[38]$_DFFE_PP0P_/D  <-  u_ctx/l_sig[2]$_DFFE_PP0P_/Q
       0.190  setup  u_ctx/win_r[39]$_DFFE_PP0P_/D  <-  u_ctx/l_sig[2]$_DFFE_PP0P_/Q
       0.107  hold   u_ctx/queue[187]$_DFFE_PP0P_/SCD  <-  u_ctx/queue[186]$_DFFE_PP0P_/Q
       0.108  hold   u_ctx/win_r[44]$_DFFE_PP0P_/SCD  <-  u_ctx/win_r[37]$_DFFE_PP0P_/Q

At the array, setup is bound by ``coef_ready`` into the gather's skid buffer, against its port budget, and hold by the scan inputs:

::

       0.477  setup  u_gather/skid_data[39]$_DFFE_PP_/D  <-  coef_ready
       0.179  hold   u_regs/core_alive$_DFF_PP0_/SCD  <-  scan_in[18]

Flat timing across both levels reads +0.180 ns of setup at slow, on the same lane path in all four lanes, and +0.107 ns of hold at fast, on the lane's shift path.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``171c290``
     - ``357e5ef``
   * - lane setup / hold slack (ns)
     - +0.180 / +0.007
     - +0.180 / +0.107
   * - array setup / hold slack (ns)
     - +0.455 / +0.131
     - +0.477 / +0.179
   * - flat timing setup / hold (ns)
     - +0.180 / +0.061
     - +0.180 / +0.107
   * - mutants, lane (all / control)
     - 22 / 14
     - 25 / 16
   * - mutants, array (all / control)
     - 22 / 18
     - 26 / 19
   * - CI's proof from the RTL
     - no answer
     - proved
   * - array model against flat timing, worst arc
     - not checked
     - 10.6 ps
   * - lane power (mW)
     - 45.54
     - 45.54
   * - array power (mW)
     - 201.3
     - 201.1
   * - static drop, lane plus top, at the workload (VDD)
     - 0.508%
     - 0.508%
   * - supply EM at the workload, share of the bound
     - 0.834
     - 0.833

Not checked
-----------

- The lane's mutant bar is not met, as above.
- Density was not checked and no fill was added.
- The stricter antenna deck of the sign-off guide ran on the final array GDS in a run of its own, whose result is in "Both levels: release 1.0".
- The decode-time counts that the interface now states pin the lane's present timing, so a faster lane must change them too.
