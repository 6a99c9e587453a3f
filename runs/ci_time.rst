CI time (ci-time)
=================

The last CI run on a clean clone took 2,136 s against the
specification's 20 minutes. Its own log was not kept, so the split
below comes from the stage logs of other runs and from the CI folder of
a clean clone.

Cause
-----

``make ci`` ran ``signoff run --early`` in a make of its own that got
``FLOW_DIR=build/ci`` and nothing else. The placement stamp in
``build/ci/hash`` holds ``GPL_TIMING_DRIVEN``, and that make took it at
its default of 1. The stamp then changed, so the early step placed the
design again with timing-driven global placement, stitched and repaired
it, and only then ran sign-off. The stamp as each make leaves it, on a
copy of ``build/ci/hash`` whose ``4_1_global.odb`` is from 20:11:47:

.. code-block:: text

   placement step (GPL_TIMING_DRIVEN=0):  8 0.7 0 0 0 0 0 M2 M4 M7   kept, 20:10:49
   early step (default):                  8 0.7 1 0 0 0 0 M2 M4 M7   rewritten, 20:25:42

Timing-driven global placement took 1,017 s in the clean-checkout flow
of signoff-2, where the wirelength-driven placement that CI asks for
takes about a minute. CI therefore spent most of its time on a placement
that it did not need. The same fault also let the early sign-off judge
another placement than the one that ``scripts/check_floorplan.py`` had
passed. The model tests and the four-state check ran first and alone,
which cost only about 20 s.

Fix
---

Every CI step on ``build/ci`` now runs in one make with the same
settings (``FLOW_DIR``, ``GPL_TIMING_DRIVEN=0`` and ``THREADS``). The
floorplan check and the early sign-off both read the ``4_place.odb``
that CI placed, side by side once it is written. The layout is started
first, and the RTL sign-off, the model tests and the four-state check
run beside it. ``.ci/run`` gives the flow 8 threads and the RTL checks 6
cores. Every check that CI ran before still runs, on the same inputs.

A rerun of ``make ci`` on the same clone rebuilt no stage of the flow:
it went straight to the floorplan check and the early sign-off.

Tried and left out
------------------

The stitched global placement (``4_2_stitch.odb``) was tried in place of
``4_place.odb``. The early sign-off passes on it (placement, sdc,
constrained and exceptions, with 89,747 of 89,901 cells on a row), but
the floorplan check fails, because nothing is legalized yet:

.. code-block:: text

   FAIL  no cell in the PLL keep-out and halo (7 found)
   FAIL  trellis region holds its 48922 cells (17 outside)

The place stage is also where the flow checks for unconstrained
endpoints after the chains are stitched, and where the supplies of the
eight scan-output gates that the stitch adds are connected and checked.
CI therefore keeps the place stage, repair and detailed placement
included.

Stage times
-----------

Before: the placement stages are from a CI folder of a clean clone built
by ``make ci-place THREADS=4`` in the old form, the repeated placement
from signoff-2, and the RTL checks and the early sign-off from earlier
runs at ``-j 6``. After: ``env HOME=$(mktemp -d) .ci/run`` on a clean
clone (run ci-time), with times from its file stamps and sign-off's
``report.json``.

.. list-table::
   :header-rows: 1

   * - step
     - before (s)
     - after, ci-time (s)
   * - model tests, then four-state check, alone
     - 7 + 12
     - 5 + 12, beside the layout
   * - synthesis
     - 143
     - 97
   * - floorplan and scan swap
     - 14
     - 10
   * - power grid
     - 74
     - 64
   * - global placement, wirelength-driven
     - 58
     - 41
   * - scan stitch
     - 3
     - 1
   * - place stage (repair, detailed placement)
     - 269
     - 220
   * - floorplan check
     - 7
     - beside the early sign-off
   * - global placement again, timing-driven
     - 1,017
     - not run
   * - scan stitch and place stage again
     - about 215
     - not run
   * - early sign-off
     - 56
     - 47
   * - RTL sign-off (lock, design, bench, coverage, mutants), beside
       the layout
     - 375
     - 266 (mutants 266, coverage 46, bench 37, design 5)
   * - whole CI
     - 2,136
     - 482

In ci-time the layout path (20:35:42 to 20:43:43) set the total, and
the RTL checks ended at 20:40:08. The machine was shared with other
jobs. Its load average was 0.39 at the start and 5.57 at the end, so
the figure is closer to an idle machine than the earlier runs.
``.ci/run`` passed (exit 0) with an empty ``HOME``.

Run ci-release
--------------

``.ci/run`` on a clean clone of commit 8a2bd40, with an empty ``HOME``,
at ``nice 19`` beside the release run's flow (placement and clock tree on
8 threads): exit 0 after 599 s. The model tests (14 passed), the
four-state run, the RTL sign-off (design, bench, coverage, mutants
passed; mutants 336 s), the floorplan and scan check and the early
sign-off (placement, exceptions, constrained, sdc passed) all ran.

Run ci-release-6
----------------

``.ci/run`` on a clean clone of commit f49b092, with an empty ``HOME``
and only ``PATH`` and ``PYTHON_EXE`` in the environment, after release-6's
DRC draws had ended and with nothing else running: exit 0 after 603 s.
The RTL sign-off and the early sign-off ended ``SIGNOFF PARTIAL`` as
``--only`` and ``--early`` runs do, with no failed check.

Failing case
------------

With a test that always fails added to the model tests of the clone,
``make ci THREADS=2 SIGNOFF_CORES=2`` ended with a non-zero exit, after
letting the jobs that had started finish.

Not checked
-----------

The lock check reported N/A in the clone, with nothing to compare. CI
was not run on a machine of its own, and the old form of ``make ci``
was not run again from start to end, so its stage split rests on the
runs named above.

ci-grade
--------

``.ci/run`` on a clean clone of commit 8a719c0 (the speed grade's
generator check added to ``make ci``) with an empty HOME: exit 0 in
671 s.

ci-h
----

``.ci/run`` on a clean clone of commit 5152cd2 (the speed grade's view
constraints added to the generator's check) with an empty HOME
(``mktemp -d``): exit 0 in 737 s.

ci-9
----

``.ci/run`` on a clean clone of commit 21199b8 (the late change's
patched RTL and bench added to ``make ci`` as ``signoff-rtl-eco``, and
``status_order`` as a second bench entry) with an empty HOME (``mktemp
-d``): exit 0 in 1,659 s. The run was started under ``nice -n 10`` while
the release-9 layout used most of the machine's cores (a detailed route
on 12 threads and a global route on 4), so its time is not that of an
idle machine. The two mutant runs took 1,109 and 1,113 s beside each
other; ``make signoff-rtl-eco`` alone took 5 min 22 s on the loaded
machine before it. CI's 20-minute aim was not measured on an idle
machine in this session.

ci-10
-----

``.ci/run`` on a clean clone of commit c5d6b3c with an empty HOME
(``mktemp -d``), with only one scan shift simulation (one core) running
beside it: exit 0 in 872 s. The two mutant runs took about 560 s each.

ci-11
-----

``.ci/run`` on a clean clone of commit d73e1a9 (the speed grade's fanout
bound) with an empty HOME (``mktemp -d``), with a global route on four
threads beside it: exit 0 in 730 s.

ci-12
-----

``.ci/run`` on a clean clone of commit 2199bdd (``sova_950`` signed off
after the fanout bound) with an empty HOME (``mktemp -d``), alone on the
machine: exit 0 in 989 s.
