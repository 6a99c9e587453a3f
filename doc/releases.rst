Release notes
=============

Each release of the block is the content of one commit on the main
branch. Its figures are those of the sign-off runs named in its entry,
which are recorded in runs/release.rst and, for the figures that the
``signoff`` command writes, in runs/signoff.csv.

Release 1.0
-----------

Content of commit 25f5c91. Figures of run release-7, one ``make
signoff`` at commit f49b092 whose build had been brought forward from
earlier commits by ``git pull`` and rebuilt nothing. The commits after
f49b092 up to 25f5c91 changed records and the clock check's file name
only.

Signed off:

.. list-table::
   :header-rows: 1

   * - design
     - result
   * - ``sova``
     - SIGNOFF PASS, 28 checks passed. Setup +18.2 ps at SS, hold +1.8 ps
       at FF, 64.40 mW, static drop 1.65%, 88,573 placed cells.
   * - ``sova_eco``
     - SIGNOFF PASS, 29 checks passed. Setup +13.2 ps at SS, hold +4.5 ps
       at FF, 65.44 mW, static drop 1.73%, 88,677 placed cells, 0 frozen
       cells moved, 388 added, 284 removed.

Contents: the full RTL at 8 states, the self-checking testbench, the
constraints by mode, the flow from synthesis to GDS with its closing
ECO, the late change (RTL and bench patches, the netlist patch on the
frozen routed database, a new signal route, a closing repair and a
second route) and the hand-off views of both designs.

Open in this release:

- On ``sova_eco`` the own floorplan check fails one item: chain 3
  holds 1,151 flops against 1,148 on chains 4 to 7, because the patch
  joined both new ``extrinsic_scale`` flip-flops to chain 3. ``make
  signoff`` therefore exits with an error.
- ``make signoff`` from an empty ``build/`` had not been run in one
  piece since the late change began routing every signal net.
- Weaknesses: the late change routes every signal net again (59,780
  nets), the patch's unchanged endpoints rest on 4,096 random patterns
  (sign-off's equivalence check proves the whole netlist), the DRC deck
  samples 141 of 703 windows a run, there are no spare cells, and the
  hold margin at FF is 1.8 ps on ``sova``.

Release 1.0.1
-------------

Content of commit 9bdd827. Figures of run release-8, one ``make
signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record``
on a clean clone of commit 6fad059 with an empty ``build/``, standing
beside the project's checkout. The commits after 6fad059 up to this entry
changed records and documents only.

Signed off:

.. list-table::
   :header-rows: 1

   * - design
     - result
   * - ``sova``
     - SIGNOFF PASS, 28 checks passed. Setup +18.2 ps at SS, hold +1.8 ps
       at FF, 64.40 mW, static drop 1.65%, 88,573 placed cells, equal to
       release 1.0.
   * - ``sova_eco``
     - SIGNOFF PASS, 29 checks passed. Setup +13.2 ps at SS, hold +5.2 ps
       at FF, 65.44 mW, static drop 1.73%, 88,682 placed cells, 0 frozen
       cells moved, 393 added, 284 removed.

Every own script passed on both, and make exited 0 after 4 h 45 min.

Changes since 1.0:

- The late change's patch joins each new flip-flop to one of the
  shortest scan chains, after the nearest flip-flop there on the same
  clock, so the chains of ``sova_eco`` hold 1,149 flops on six chains and
  1,148 on two. The floorplan check's chain item passes, and fails as it
  must on release 1.0's database.
- Each detailed route and each sign-off run hold one lock, so none of
  them runs beside another, and ``make signoff`` records the peak memory
  of every job. The frozen design's stages are
  unchanged and rebuild nothing from release 1.0's build.
- ``make signoff`` ran once from an empty ``build/`` and exited 0.

Open in this release: the weaknesses of release 1.0 but the scan chains, and the views of
``sova_eco``, which are release 1.0's and not yet written again
(the late change routes every signal net again, the patch's unchanged
endpoints rest on 4,096 random patterns, the DRC deck samples 141 of 703
windows a run, no spare cells, hold margin of 1.8 ps at FF on ``sova``).

Release 1.1
-----------

Content of commit c5d6b3c. Figures of run release-9 in
a clean clone of the repository beside the project's checkout, with an
empty ``build/`` at the start (runs/release.rst). ``sova`` and
``sova_eco`` come from ``make signoff THREADS=8 ROUTE_THREADS=12
SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` at commit 0be060c, their
stages built by the same clone's earlier invocations of make at
4e64fbc and 3419db5 with the same scripts and sources. ``sova_950``
comes from the same clone with the recipe's commands run by hand at
commit 715cba6.

.. list-table::
   :header-rows: 1

   * - design
     - result
   * - ``sova``
     - SIGNOFF PASS, 28 checks passed. Setup +8.7 ps at SS, hold +0.7 ps
       at FF, 64.42 mW, static drop 1.66%, 88,790 placed cells.
   * - ``sova_eco``
     - SIGNOFF PASS, 29 checks passed. Setup +8.2 ps at SS, hold +3.3 ps
       at FF, 65.45 mW, static drop 1.75%, 88,932 placed cells, 0 frozen
       cells moved, 427 added, 285 removed.
   * - ``sova_950``
     - not signed off: SIGNOFF FAIL, 28 checks passed, electrical failed
       on slew at FF (0.333 ns against 0.32 on 34 pins, in
       signoff/pending). Setup +21.7 ps at SS at 950 MHz, hold +2.8 ps at
       FF, 74.97 mW, static drop 2.01%, 94,872 placed cells.

Every own script passed on the three designs. The hand-off views of all
three were written again from these databases (run views-r9).

Changes since 1.0.1:

- Status packets stay queued until their header is offered on ``sts_``,
  so a later packet of higher priority overtakes a waiting one and a
  second ``CAPTURE_DONE`` merges with a waiting one, as the interface
  description states (commit 4e64fbc). The bench run ``status_order``
  checks it and failed on the RTL before. All three designs were laid
  out again.
- The interface description and the specification state when a pass
  ends, when a command is decided, the latencies of status packets, the
  captured flag's timing and the pass schedule as the design has them.
- CI also runs the late change's patched RTL and bench through design,
  bench, coverage and mutants.
- The speed grade's global route routes its repaired nets incrementally
  and repairs a second time; its closing ECO also swaps the drivers of
  nets near the slew limit to a faster flavour.
- ``make signoff`` patches the late change's RTL and bench before its
  three branches start.

Open in this release: ``sova_950``'s slew miss at FF; a single ``make
signoff`` of the three levels at this release's commit has not run; and the
weaknesses of release 1.0.1 (the late change routes every signal net
again, the patch's unchanged endpoints rest on 4,096 random patterns,
the DRC deck samples 141 of 703 windows a run, no spare cells), with
hold margins at FF of 0.7 ps on ``sova``, 3.3 ps on ``sova_eco`` and
2.8 ps on ``sova_950``.

Release 1.2
-----------

Content of commit 2199bdd; the commits after it changed records and
documents only. ``sova`` and ``sova_eco``
are release 1.1's: no file that their flow, sign-off or own scripts
read has changed since commit 0be060c, so their figures are run
release-9's. ``sova_950`` comes from run fanout-2 in the same clone as
release-9: its global route, detailed route, closing ECO and fill at
commit 297d234, from release-9's tree database, and its sign-off with
``--record`` and its own scripts at commit a725682 (runs/speed_grade.rst).

.. list-table::
   :header-rows: 1

   * - design
     - result
   * - ``sova``
     - SIGNOFF PASS, 28 checks passed (release-9). Setup +8.7 ps at SS,
       hold +0.7 ps at FF, 64.42 mW, static drop 1.66%, 88,790 placed
       cells.
   * - ``sova_eco``
     - SIGNOFF PASS, 29 checks passed (release-9). Setup +8.2 ps at SS,
       hold +3.3 ps at FF, 65.45 mW, static drop 1.75%, 88,932 placed
       cells, 0 frozen cells moved, 427 added, 285 removed.
   * - ``sova_950``
     - SIGNOFF PASS, 29 checks passed (fanout-2). Setup +15.1 ps at SS
       at 950 MHz, hold +2.9 ps at FF, 75.00 mW, static drop 2.01%,
       95,136 placed cells.

Every own script passed on the three designs. The views of ``sova_950``
were written again from its new database (run views-f2); those of
``sova`` and ``sova_eco`` are views-r9's.

Changes since 1.1:

- The speed grade's second repair at global route bounds fanout at 64
  and runs ``repair_design`` twice, so that the buffers it makes are
  sized (commits d73e1a9 and 297d234). The five nets that had read over
  270 ps of slew at FF at sign-off were placement buffers with fanouts
  of 105 to 133. Slew now passes at every corner, and
  signoff/pending is empty.

Open in this release: a single ``make signoff`` of the three levels at
this release's commit has not run; from an empty build at commit
2199bdd the speed grade's stages gave fanout-2's tree database byte for
byte and the same global route, and its later stages were not run again
there (run rebuild-950); the weaknesses of release 1.1
(the late change routes every signal net again, the patch's unchanged
endpoints rest on 4,096 random patterns, the DRC deck samples 141 of
703 windows a run, no spare cells), with hold margins at FF of 0.7 ps
on ``sova``, 3.3 ps on ``sova_eco`` and 2.9 ps on ``sova_950``.
