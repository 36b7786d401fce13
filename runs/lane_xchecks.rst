Lane: the testbench's checks of unknown values
==============================================

The lane's testbench checks on every edge after reset that no status output (``in_ready``, ``out_valid``, ``ctl_free``, ``ctl_busy``, ``ctl_idle``, ``bist_fail``) is unknown, and that no beat is unknown while ``out_valid`` is high. Sign-off runs the bench in a two-state simulator, where every value is 0 or 1, so these checks could never fail. The check that finds a missing case file by its unknown count line could not fail there either.

The own check ``lane-xcheck`` (``checks/sims.mk``) now runs every run that the design file lists for the bench, twelve in all, in the project's four-state simulator on the lane's RTL. Cells are the kit's models, and the SRAMs are the bench's own models, because its BIST run plants faults in them. Every register and memory starts at x. A run passes when the simulator exits 0 and its log holds ``BENCH PASS`` and no ``BENCH FAIL``, and a run that takes longer than 300 s fails. ``lane-xcheck`` is one of the checks under ``sims`` in ``make signoff``. Because it needs only the sources and takes about 30 s, ``make ci`` runs it too, with its selftest.

Result
------

``make lane-xcheck`` in a fresh clone of ``33aac9f``, on three simulator threads:

::

    test=workload PASS
    test=random,seed=2 PASS
    test=reset PASS
    test=bist PASS
    LANE XCHECK PASS: 0 of 12 runs failed

The check and its selftest took 24 s together. Every run passed, so the RTL leaves no status output unknown after reset in any of the bench's runs, and no beat unknown while ``out_valid`` is high.

Selftest
--------

``lane-xcheck-selftest`` writes two faulty copies under ``build/checks/`` and runs the workload run on each. The RTL and the bench's model stay as they are.

The first copy is the ingest without the reset of ``state[0]``, the first buffer's state, whose reset value ``B_FREE`` is 0. The run failed within four edges of the reset's release, and this was its only error:

::

    ERROR [1] cycle 13: unknown output: in_ready x out_valid 0 ctl_free 1 ctl_busy x ctl_idle x bist_fail 0000

The second copy is the bench's memory model with every read of ``u_mag`` returning x (``checks/unknown_reads.py``). The run failed on its first beat, in the data comparison and in the check of unknown beats:

::

    ERROR [1] cycle 2025: block 44cb (0) beat 0 (stripe 0 column 0): expected 0 -80 0 0 seen 0 x 0 0
    ERROR [2] cycle 2025: unknown beat while out_valid is high

The same faults were also built by hand in Verilator with ``--binary --timing``, as sign-off builds the bench, and the workload run was repeated in two states. A missing case file was given with ``+case_dir`` to both simulators.

.. list-table::
   :header-rows: 1

   * - fault
     - two states (Verilator)
     - four states (``lane-xcheck``)
   * - none
     - pass (sign-off ``bench``)
     - 12 of 12 runs pass
   * - ``state[0]`` without its reset
     - pass, 0 errors
     - fail, 1 error: unknown output
   * - ``u_mag`` reads x
     - fail, 41 errors, all in the data comparison (x reads as 0)
     - fail, 9,929 errors: data comparison and unknown beats
   * - case files missing
     - fail: counts out of range (0 beats in, 0 out, 0 packets)
     - fail: a file is missing or has no count line

The check also failed every run when the simulator command was replaced by ``false`` and when the limit on a run was set to 0.5 s, and it failed on an empty list of runs (``LANE XCHECK FAIL: 0 of 0 runs failed``).

A lost reset whose reset value is 0 matches the two-state simulator's start, so sign-off's bench cannot see it, and ``lane-xcheck`` now can.

Sign-off
--------

After these changes the bench's sign-off runs were repeated on ``3446fde``, each with its own output folder:

.. list-table::
   :header-rows: 1

   * - run
     - bar
     - release 1.2
     - now
   * - ``--only bench``, ``so_bench``
     - every run passes
     - 12 of 12
     - 12 of 12 (15 of 15 items, 37 s)
   * - ``--only mutants``, ``so_mut``, all modules
     - 26 of 30
     - 26
     - 26 (86.7%)
   * - ``--only mutants``, ``so_mut``, control
     - 14 of 20
     - 16
     - 16 (80.0%, 1 proved equivalent)

Only comments changed in the bench, so the same figures were expected.

Not covered
-----------

- ``lane-xcheck`` runs the RTL only. The own check ``xcheck`` runs the final netlists of both levels in four states, with the lane's netlist in all four lanes, but it judges only the array's handshake outputs on the ``sparse`` case. The lane's status outputs are not checked for unknowns on its netlist.
- In RTL an unknown condition of an ``if`` takes the ``else`` branch, so an unknown in the lane's control can vanish in these runs. The netlist runs of ``xcheck`` do not have this, but they see the lane only through the array.
- The check of unknown beats catches nothing that the data comparison misses, because the comparison fails on any x in a taken beat. It only names the cause.
- ``lane-xcheck`` was run alone here and not within a whole ``make signoff``, which needs both layouts.
