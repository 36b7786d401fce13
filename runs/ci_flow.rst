CI: the flow through placement and its proof
============================================

``make ci`` runs the model's self-test, then ``make ci-flow``, then the sign-off command's lock, design, bench, mutants and coverage groups on both levels. Failing items that ``signoff/pending`` lists end as SIGNOFF OPEN with exit 0.

``make ci-flow`` synthesizes the lane, runs its floorplan, grid, scan and placement, holds the placed lane to the floorplan check (and sees that check fail on a copy with ``out_valid`` moved to the west edge), proves the placed netlist equal to the RTL, and runs ``signoff run --early`` on both levels. A stage fails on an unconstrained endpoint, an illegal macro or an unconnected supply, and the target fails on a constraint that matches nothing.

The proof
---------

The proof runs in two steps, and their results chain: the RTL against the synthesized netlist, and the synthesized netlist against the placed one. The second step pairs the registers by name and proves in a few seconds, so placement repair and scan stitching are covered on their own. Its check for pulses on clocks and resets is off, because it takes the scan input pins of the stitched flops for new readers. Pulses introduced by placement are therefore not looked for.

The first step starts both designs from the reset (``rst_core_n`` held for three cycles), lets registers that the reset leaves unset take any value chosen after it, and has a wall budget of 600 s (``EQUIV_BUDGET``). It gives no answer within that budget on the lane with eight window columns. A difference, or a proof that cannot run, always fails CI. A proof without an answer fails it too, unless ``signoff/pending`` lists the key ``ci_equiv``, in which case ``ci-flow`` prints that the proof gave no answer and that the miss is listed, and goes on. With a 60 s budget and no such row, ``make ci-flow`` was seen to fail with:

::

    ci-flow: the proof of the placed lane gave no answer, and signoff/pending does not list ci_equiv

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

In the whole-lane run the checker found no partner for most bits of ``u_ctx.win_l`` (synthesis keeps 10 of its 48 bits, as nothing reads the rest) and for bit 47 of each ``u_ctx.queue`` entry, which synthesis merged. 939 compare points rest on these registers. Its setting that spares registers which nothing reads was refused in every form tried. A proof unit by unit was not possible on this netlist: synthesis keeps every module but optimizes across their borders and renames their ports, so no unit's netlist has the ports of its RTL module. Keeping the units' ports would change the netlist that is placed, and was not tried.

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

The proof from RTL to synthesis does not finish, so CI passes only while ``ci_equiv`` is listed. The pulse check is off in the step from synthesis to layout. The lane's registers that synthesis drops or merges are the likely cause and were not examined further.
