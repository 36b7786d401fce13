CI: the flow through placement and its proof
============================================

``make ci`` runs the model's self-test, then ``make ci-flow``, then the sign-off command's lock, design, bench, mutants and coverage groups on both levels. Failing items that ``signoff/pending`` lists end as SIGNOFF OPEN with exit 0.

``make ci-flow`` synthesizes the lane, runs its floorplan, grid, scan and placement, holds the placed lane to the floorplan check (and sees that check fail on a copy with ``out_valid`` moved to the west edge), proves the placed netlist equal to the RTL, and runs ``signoff run --early`` on both levels. A stage fails on an unconstrained endpoint, an illegal macro or an unconnected supply, and the target fails on a constraint that matches nothing.

The proof
---------

The proof runs in two steps, and their results chain: the RTL against the synthesized netlist, and the synthesized netlist against the placed one. The second step pairs the registers by name and proves in a few seconds, so placement repair and scan stitching are covered on their own. Its check for pulses on clocks and resets is off, because it takes the scan input pins of the stitched flops for new readers. Pulses introduced by placement are therefore not looked for.

The first step starts both designs from the reset (``rst_core_n`` held for three cycles) and lets registers that the reset leaves unset take any value chosen after it. A value that the RTL leaves unknown (x) is a don't-care: the netlist may hold any value there. The reference has such values at reads past the end of the five-entry prefetch queue, its fill flags and the readout ring, whose 3-bit pointers the RTL wraps at five, and at case defaults behind a register's enable. Under this rule the step proves the lane in 101 s to 164 s on four threads (three runs). CI gives it 600 s (``CI_EQUIV_BUDGET``).

Every outcome other than a proof of both steps fails ``ci-flow``: a difference, a proof without an answer and a proof that could not run. With ``CI_EQUIV_BUDGET=5`` ``make ci-flow`` was seen to stop with:

::

    rtl: exit 2 after 6 s
    ci-flow: proof of the placed lane: undecided

A copy of the synthesized netlist with one gate changed (``u_ingest._0399_``, a two-input NAND made a NOR) fails both steps. The step from the RTL finds the difference at ``u_cw1.u_sram.A_ADDR[1]`` in frame 18 after 285 s and names the changed gate. The tools' notes hold the command and its output.

Attempts
--------

All runs are on the lane with eight window columns (42,510 cells, and 42,866 in the CI clone). The verdicts are in the tools' notes.

.. list-table::
   :header-rows: 1

   * - job
     - settings
     - threads
     - time
     - result
   * - RTL against placed
     - reset named
     - 8
     - 1800 s (budget)
     - no answer, with another proof beside it
   * - RTL against placed
     - reset named, unset registers chosen after reset
     - 8
     - 600 s (budget)
     - no answer
   * - synthesized against placed
     - registers paired, pulse check on
     - 4
     - 3 s
     - no answer (scan input pin taken for a pulse hazard)
   * - synthesized against placed
     - registers paired, pulse check off
     - 4
     - 4 s
     - proved (exit 0)
   * - RTL against synthesized
     - synthesis stages as hints, reset, unset registers chosen after reset
     - 4
     - 420 s (budget)
     - no answer
   * - RTL against synthesized
     - as above
     - 8
     - 60 s (budget)
     - no answer, 4,472 points undecided
   * - RTL against synthesized, in the CI clone
     - as above
     - 8
     - 600 s (budget)
     - no answer

In the whole-lane run the checker found no partner for most bits of ``u_ctx.win_l`` (synthesis keeps 10 of its 48 bits, as nothing reads the rest) and for bit 47 of each ``u_ctx.queue`` entry. 939 compare points rest on these registers. Its setting that spares registers which nothing reads was refused in every form tried. A proof unit by unit was not possible on this netlist: synthesis keeps every module but optimizes across their borders and renames their ports, so no unit's netlist has the ports of its RTL module. Keeping the units' ports would change the netlist that is placed, and was not tried.

The registers without partner turned out not to be the cause. On the build of ``f6dbf74`` (41,627 cells and 4,942 registers after synthesis) synthesis's own record of removed registers classes all 55 missing bits as unread in the wiring of the RTL. Bit 47 of a queue entry is the column's ``full`` flag, which the queue head and the second slot overwrite with 1, and the ``win_l`` and ``leave`` bits feed only themselves. A second synthesis that kept these 55 bits still gave no answer in 300 s. What stalled the proof were the unknown values of the reference. Where the proof had to match every value that an x could take, it was left with the next state of nearly every register (4,530 bits) and three memory enables undecided, and with x as a don't-care it answered.

.. list-table::
   :header-rows: 1

   * - job, on ``f6dbf74``
     - settings
     - threads
     - time
     - result
   * - RTL against synthesized
     - as in CI before, budget 300 s
     - 4
     - 300 s (budget)
     - no answer, 30,586 points undecided
   * - RTL against synthesized
     - registers paired by name, no reset
     - 4
     - 94 s
     - no answer (five registers without partner that points rest on, 441 points differ under pairing by name)
   * - RTL against a second synthesis that keeps all 4,997 registers
     - as in CI before
     - 4
     - 300 s (budget)
     - no answer
   * - RTL against synthesized
     - as in CI before, with the hint that both ring pointers stay below five
     - 4
     - 300 s (budget)
     - no answer
   * - RTL against synthesized
     - both designs compared only after the reset, power-up values unseen
     - 4
     - 39 s
     - ended as a difference (exit 1) of power-up values, which registers without a reset show
   * - RTL against synthesized
     - both designs compared only after the reset, unset registers chosen after it
     - 4
     - 300 s (budget)
     - no answer
   * - RTL against synthesized
     - as in CI before, x of the RTL a don't-care
     - 4
     - 164 s
     - proved (exit 0)
   * - RTL against synthesized, through ``make equiv-lane``
     - as above, budget 600 s
     - 4
     - 101 s
     - proved (exit 0), and synthesized against placed proved in 2 s
   * - RTL against synthesized, one gate changed
     - as above
     - 4
     - 285 s
     - differs (exit 1)

The CI run
----------

``.ci/run`` in a fresh clone of ``e4804ad`` (``build`` a plain folder, an empty ``HOME``, ``CI=true``), with other runs on the machine, ended with exit 2 after 733 s:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - model self-test
     - 21 passed, 0 failed (41 s)
   * - synthesis, floorplan, placement
     - passed
   * - floorplan check, and its failing copy
     - passed
   * - proof, synthesized against placed
     - proved (1 s)
   * - proof, RTL against synthesized
     - no answer after 600 s
   * - early sign-off, bench, mutants and coverage
     - not reached, as ``signoff/pending`` has no ``ci_equiv`` row

The steps after the proof were then run by hand in the same clone. Both early sign-off runs ended SIGNOFF PARTIAL with exit 0. The lane's lock, design, bench, mutants and coverage run ended SIGNOFF OPEN with exit 0 (bench 15 of 15 items in 83 s, coverage 3 of 3 in 93 s, mutants 1 of 2 items in 538 s, the failing one listed). The array's run had passed design, bench and coverage and was still on its mutants when this record was written, so the whole CI time is not known. It will be at least 35 minutes, which is inside the 180-minute limit but well above the 20 minutes aimed at.

Later runs
----------

With the bits of unpacked arrays named as the RTL check reads them, ``.ci/run`` in a fresh clone of ``171c290`` (an empty ``HOME``, ``CI=true``, with the array's sign-off running beside it) ended with exit 0 after 28 min 52 s. The proof from the RTL gave no answer after 600 s, which the ``ci_equiv`` row lists, and both levels' bench, mutants and coverage ended SIGNOFF PARTIAL with mutants open. By hand the same proof gave no answer in 1,200 s, nor in 900 s with the registers paired, so CI now gives it 120 s (``CI_EQUIV_BUDGET``).

With that budget and the reference written with array bits named as in synthesis, ``.ci/run`` in a fresh clone of ``ea2332c`` (an empty ``HOME``, ``CI=true``) ended with exit 0 after 17 min 37 s. The proof from the RTL again gave no answer, and the rest passed as before.

What stays open
---------------

The proof from the RTL says less than one with unknown values compared in full: where the RTL reads past the end of a five-entry array, or a case default would apply, the netlist is not held to anything. These reads are unreachable while the ring pointers stay below five, which the RTL's wrap ensures but no proof here shows. The findings of the reference list the places with x. ``tools/equiv_x_sources.txt`` holds them as they stand, and the proof stops before it starts when the findings differ from that list, so a new source of x cannot pass unseen. With one line taken off a copy of the list, ``make equiv-lane`` stopped with ``equiv: the sources of x differ`` and the missing line. The pulse check is off in the step from synthesis to layout. ``ci-flow`` no longer reads the ``ci_equiv`` row of ``signoff/pending``, and the row is gone. ``make THREADS=4 ci-flow`` in the work tree, with the lane already placed, ended with exit 0 after 4 min 9 s, the proof from the RTL taking 118 s and both early runs ending SIGNOFF PARTIAL. ``.ci/run`` in a fresh clone has not been run with this proof, so the CI time with it is not measured. It should stay near the 17 min 37 s above, as the proof takes at most about a minute longer than its old budget of 120 s.

The CI run of the release
-------------------------

``.ci/run`` in a fresh clone of ``f06cc66`` (a plain ``build`` folder, an empty ``HOME``, ``CI=true``) ended with exit 0 after 1,054 s (17 min 34 s). Both proofs of the placed lane answered: the synthesized netlist against the placed one in 2 s, and the RTL against the synthesized netlist in 85 s on eight threads. The bench, mutants and coverage of both levels ended SIGNOFF PARTIAL, with the lane's mutants open as ``signoff/pending`` lists them. The commits after ``f06cc66`` change only run records and a comment in ``flow/views.mk``, none on CI's path.
