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

Content of the commit that adds this entry, named in the entry of the
next release. Figures of run release-8, one ``make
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
