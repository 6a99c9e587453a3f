Release runs (release-1 to release-9, noeco-1)
===============================================

Each release run is ``make signoff THREADS=8 ROUTE_THREADS=12
SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` in a clone of the repository
that stands beside the project's checkout, so that the ``lock`` check
finds the locked limits. The clone's ``build/`` began empty. Between the
runs the clone was brought to a later commit with ``git pull``, and make
rebuilt each stage whose scripts, sources or settings changed in content.

release-1
---------

The clone of commit 7ca87e6 ran the flow from synthesis to the closing
ECO. Three faults showed there and were mended in the clone's later
commits before its sign-off run (commit 7c441a0):

- The incremental route ran on one thread. Its pin access took 4 min
  46 s of processor time in 4 min 46 s (``DRT-0267``): the router takes
  its thread count from ``set_thread_count``, not from the Python
  session's ``-threads``. With it, pin access took 52 s on 6 threads.
- The incremental route left 5 M2 shorts between new and held nets,
  which the router cannot move. The stage now routes in rounds: the next
  round removes the wires of every net that the violations name and
  routes again. The second round ended with 0 violations in 116 s.
- ``make`` of the late change's fill and GDS, which runs with
  ``FLOW_DIR`` on the ECO's folder, followed the ECO's stage rules back to
  a synthesis of the frozen RTL into that folder, and the patch then
  found nothing to patch. The ECO's stage rules now exist only in the
  frozen flow's make.

Stage figures (the stage summaries in ``build/flow``):

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 89,913 cells (82,031 logic), 15 macros
   * - floorplan
     - 52.14% utilization at 362.340 x 181.170 um
   * - placement
     - setup +14 ps, 85,016 cells
   * - clock tree and repair
     - setup +17.1 ps at SS, hold +6.2 ps at FF, 88,268 cells
   * - global route and repair
     - setup +1.5 ps at SS, hold +9.3 ps at FF, 88,430 cells, SLVT
       0.09%
   * - detailed route
     - violations by iteration 26,213, 2,911, 1,704, 42, 2, 1, 1, 0;
       32 min 26 s on 12 threads, 33.9 GB peak
   * - closing ECO repair
     - before: setup -15.4 ps at SS, hold +1.0 ps at FF; 12 cells swapped
       to a faster threshold voltage, 3 slew buffers, 94 hold buffers; 220 nets changed
   * - closing ECO route
     - 224 nets in round 1 (5 shorts left), 14 in round 2 (0)

The sign-off of ``sova`` ended:

::

    SIGNOFF FAIL sova (not signed off): 23 passed; failed: routing, drc, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

clocks and electrical failed only on pending rows with nothing left to
cover: no clock pin and no signal pin broke its slew limit. Setup passed
(+12.0 ps at SS). Two misses remained.

Hold at FF: 34 of 20,569 endpoints, worst -5.9 ps, all from input
ports (``sts_ready`` to ``sts_valid``, ``smp_data[0]``,
``cmd_data[18]`` ...). The port budgets count from the register nearest
the mean clock arrival, which the SDC chooses when it is read. The
closing ECO read the SDC before the extracted parasitics, so it chose its
reference on wires without resistance or capacitance, and its repair saw
hold +1.0 ps where sign-off saw the ports' misses. Read after the
parasitics, the same database reads hold -14.4 ps at FF, and the repair
adds 189 hold buffers for 131 endpoints. The clock-tree and global-route
repairs read the SDC before any parasitics too, and now estimate them
first.

Routing and DRC: sign-off's routing check found 28 corner-spacing
misses (10 on M2, 18 on M3) and the DRC deck 12 (M2.S.6 and M3.S.6),
every one between a net that the closing ECO routed and a held net. The
router had reported 0: it does not check corner spacing between a new
wire and a special net's wire. The router's own checker
(``drt::check_drc``) on the whole routed database, with every net a
plain net, reports 1,033 violations; the 28 of them that touch a net of
the ECO are exactly sign-off's 28. The rest lie between nets of the main
detailed route, which sign-off passes. The incremental route now runs
that checker after each round and routes the nets of such violations
again. On this database a second round left 23 corner-spacing misses of
the same kind out of 50 nets routed, so the rounds shrink them slowly
and at most three are run.

Other figures of release-1's ``sova`` (report.json): power 64.38 mW,
static drop 1.65% (11.6 mV), clock latency 334 ps, skew 88 ps, port skew
45 ps, clock slew 44.4 ps at TT, 88,530 placed cells, 50.1% final
utilization, wire 521,505 um, line coverage 99.90%, branch coverage
99.32%, mutants 93.3%, bench 39,005 cycles a pass. The own scripts on
its database passed: the routed floorplan check, the clock check, the
SRAM power check and the scan shift simulation (923 s).

The late change's first patch on this database: 98 changed endpoints,
2 new registers (``u_softout.extrinsic_scale[0..1]``, chain 3, now 1,151
flops), 380 cells added, 284 removed, 553 nets changed, 0 frozen cells
moved, patched cones proved equal; repair before: setup +12.1 ps at SS,
hold +1.4 ps at FF, 2 hold buffers; route in three rounds (31, 1, 0
violations). Its sign-off did not run, because of the make fault above.

release-2
---------

The clone at commit d9760e2 chose the port budgets' reference register
on parasitics in the clock-tree, global-route and closing-ECO repairs.
Stage figures:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree and repair
     - before repair: setup -33 ps, hold -39 ps; 2,615 hold buffers;
       after: setup +17.1 ps at SS, hold +6.2 ps at FF, 88,400 cells
   * - global route and repair
     - setup +1.5 ps at SS, hold +8.4 ps at FF, 88,561 cells, SLVT 0.16%
   * - detailed route
     - 0 violations after 12 iterations
   * - closing ECO repair
     - before: setup +17.8 ps at SS, hold +1.1 ps at FF; 4 slew buffers,
       68 hold buffers for the 10 ps margin; 143 nets changed
   * - closing ECO route
     - round 1: 147 nets, 6 router violations; the check session was
       killed for memory (``Out of memory: Killed process ...
       openroad.bin``, 31 GB) beside the noeco-1 sign-off run, and the
       stage failed

Run again by hand, the check found 38 corner-spacing violations that
touch the 147 nets, so the rounds could not have cleared them. The check
now runs the router's checker on 40 um tiles around the ECO's wires
(about 1 GB a tile, against 32 GB for a quarter of the die), and found the
same 38 that way.

noeco-1
-------

The detailed route of release-2 (``6_2_droute.odb``), filled and
streamed with the flow's own scripts into a folder of its own, and
``signoff run --only slack,clocks,electrical,routing,drc,lvs`` on it
with a copy of the configuration that names those files:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - PASS, 36 of 36 items: setup and hold in both modes at every corner
   * - clocks
     - PASS
   * - routing
     - PASS
   * - lvs
     - PASS
   * - electrical
     - FAIL: 58 pins over the 0.32 ns slew limit at SS (worst
       ``_45507_/B`` at 0.3653 ns), 62 at FF
   * - drc
     - PASS

So the detailed route needs the closing ECO for slew only, which
``repair_design`` mends with 4 buffers, and not for hold. The closing ECO
now repairs hold without a margin.

release-3
---------

The clone at commit 5b4db6f, with the closing ECO's hold margin at 0 and
the route's check on tiles. The closing ECO: before, setup +17.8 ps at
SS and hold +1.1 ps at FF; 4 slew buffers, no hold buffer, 7 nets
changed; route rounds of 11, 14 and 8 nets with 8, 2 and 0 violations.

::

    SIGNOFF FAIL sova (not signed off): 25 passed; failed: slack, clocks; open: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

slack and clocks failed only on pending rows with nothing left to cover.
Routing (0 router violations) and DRC passed, so the incremental route
with its checks left nothing for sign-off to find. Figures: setup
+18.2 ps at SS (TT +148.8, FF +202.3; shift +1,823 ps), hold +1.8 ps at
FF (+21.7 at SS, +11.1 at TT), power 64.41 mW, static drop 1.65%
(11.6 mV), clock latency 334 ps, skew 87 ps, port skew 45 ps, clock
slew 44 ps at TT, 88,568 placed cells, 11,156 um2 of cells, wire
521,510 um, bench 39,005 cycles a pass, lines 99.90%, branches 99.32%,
mutants 93.3%. The routed floorplan check passed (SLVT 0.16%).

The open item was the slew of ``net2081``, the net of the placement
buffer ``place2081`` (``BUFx10_ASAP7_75t_SL``) with 130 loads: 58 of
them at up to 0.365 ns at SS against 0.32 (62 at FF), as in noeco-1.
The closing ECO's ``repair_design`` found 4 slew violations and not this
one, because it judges a net by its driver's slew, and the far loads are
slowed by the wire's resistance. On the placement's estimate the same
pin reads 111 ps, so no earlier repair could see it either. The closing
ECO now reads the slew violators from the extracted timing and splits
each such net's loads, at most 32 to a buffer in order of x: on this
database, 5 buffers for ``net2081`` and 13 changed nets in all.

The late change's route on this database: round 1 routed 557 nets in
965 s with 32 router violations, and the check found 130 more that touch
them; round 2 took 179 nets. The run was stopped there, since the slew
fix changes the frozen database that the late change starts from.


release-4
---------

The clone at commit 9531533, with the slew split. The closing ECO: the
same figures before repair as release-3; 4 slew buffers, and
``net2081``'s 130 loads split over 5 buffers; 13 nets changed. Its route
left 8, 7 and 1 violations after rounds 1 to 3 (all corner spacing
against held nets, found by the check), so the stage wrote a database
with one violation left. The run was stopped before sign-off, and the
closing ECO's route now runs up to five rounds.

release-5
---------

The clone at commit 2513f91. The closing ECO's route: 8, 7, 1, 6 and 0
violations after rounds 1 to 5, the fifth round routing the one net
left. The closing ECO's repair was that of release-4.

::

    SIGNOFF PASS sova: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (report.json): setup +18.2 ps at SS (TT +196.6, FF +250.2;
shift +1,823 ps at SS), hold +1.8 ps at FF (+21.7 at SS, +11.1 at TT),
electrical passed at every corner, 0 router violations, 0 DRC markers
beyond the stock blocks' rules, LVS passed, power 64.40 mW, static drop
1.65% (11.6 mV), clock latency 334 ps, skew 87 ps, port skew 45 ps,
clock slew 44 ps at TT, 88,573 placed cells, 11,157 um2 of cells, 50.1%
final utilization, wire 521,525 um, 50,537 timed endpoints, bench 39,005
cycles a pass, lines 99.90%, branches 99.32%, mutants 93.3%, control
mutants 90%. The run took 1,850 s on 7 cores beside the late change's
flow.

The own scripts that ``make signoff`` runs after it all passed on this
database: the routed floorplan check (SLVT 0.16%), the clock check, the
SRAM power check, the scan shift simulation (``SCAN_SHIFT PASS`` in
783 s; on a copy with chain 2 broken it failed as it must, ``chain 2
returns the pattern after 1148 cycles``) and the four-state run
(``FOUR_STATE PASS``).

The views of this database (run views-release, ``make views-sova`` with
its stamps in a folder of their own so as not to race the running make)
were read back in fresh sessions: every interface timed, the netlist,
SPEF and SDC of both modes equal to the layout's slack (func setup
+18.2 ps at SS, hold +1.8 ps at FF), no warning on the views.

The late change's flow on this database: patch as in release-1 (98
changed endpoints, 380 cells added, 284 removed, 553 nets changed, 0
frozen cells moved, of 88,573), repair before: setup +18.3 ps at SS,
hold +1.1 ps at FF, no change; route round 1: 557 nets in 990 s, 28
router violations and 122 more found by the check; rounds 2 to 5 left
87, 77, 74 and 81.


release-6
---------

The clone of release-5, brought to commit 5ab2203 by ``git pull``: the
frozen design's scripts, sources and settings are unchanged in content
since release-5, so make rebuilt none of its stages, and the late change
was rebuilt from its route on. ``make eco-gds`` ran the new route stages
(runs/eco_route.rst): a signal route of the whole patched database (0
violations after 8 iterations), the closing repair on its extraction
(16 nets), a second signal route (0 violations after 7 iterations), fill
and GDS. Then ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_CORES=7
SIGNOFF_FLAGS=--record`` ran both levels and the own scripts on both:

::

    SIGNOFF PASS sova: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sova_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``sova``'s figures equal release-5's (setup +18.2 ps at SS, hold +1.8 ps
at FF, 64.40 mW, 1.65%, 88,573 cells).

``sova_eco`` (report.json): setup +13.2 ps at SS (TT +205.2, FF
+260.5; shift +1,823.1 ps at SS), hold +4.5 ps at FF (+21.1 at SS, +11.4
at TT), electrical passed at every corner, 0 router violations, routing
passed, 0 DRC markers beyond the stock blocks' rules, LVS passed, power
65.44 mW, static drop 1.73% (12.1 mV), clock latency 333 ps, skew 95 ps,
port skew 52 ps, clock slew 43.7 ps at TT, 88,677 placed cells, 11,168
um2 of cells, 50.1% utilization, wire 523,570 um; frozen (ports, pins,
pin order, outline) passed, cells moved 0, added 388, removed 284,
resized 0, 59,780 nets rerouted; goals 8 of 8 (at most 1,771 moved
cells among them); bench 39,005 cycles a pass, lines 99.90%, branches
99.32%, mutants 93.3%, control mutants 90%; equiv, gatesim and rtl
passed. The run took 1,839 s on 7 cores beside ``sova``'s. The DRC deck,
as the command runs it on a die of this size, checked 141 of the die's
703 windows of 10 um, for both levels.

The own scripts that ``make signoff`` runs: on ``sova`` every one passed
again (floorplan and scan, clock, SRAM power, ``SCAN_SHIFT PASS`` and
its broken-chain case failing as it must, ``FOUR_STATE PASS``). On
``sova_eco``: the SRAM power check passed, the scan shift simulation
through all eight chains passed (``SCAN_SHIFT PASS`` in 977 s, chains of
1,149, 1,149, 1,149, 1,151 and four of 1,148), the four-state run on the
patched RTL passed, and the routed floorplan check failed one item::

    chain lengths [1149, 1149, 1149, 1151, 1148, 1148, 1148, 1148]
    FAIL  chains balanced within one flop

The late change's patch joins its two ``extrinsic_scale`` flip-flops to
chain 3, after the nearest soft-output flip-flops on the same clock leaf
(runs release-1 and release-3 chose so); the plan asks for balanced
chains, which the check holds to within one flop. The miss stands: the
patch would have to join them to two of the shortest chains, and the
late change's layout be built and signed off again. The recipe stopped at
that failure, so the clock and macro checks of ``sova_eco`` did not run
there, and ``make signoff`` ended with ``Error 1``. The recipe now runs
every script and fails after them (commit b79b04c); ``make
check-routed-eco`` at that commit on the same database (run
release-6-checks) failed the same item and passed the rest: the clock
check (registers 311.1 to 412.2 ps at SS, 193.7 to 276.1 ps at FF; the
SRAMs' arrivals inside their window at both corners) and the macro check
(all 15 macros with the frozen master, location, orientation and status).

The views of ``sova_eco`` (run views-eco, runs/views.rst) were written
and read back from this database beside the own scripts.

Two more draws of the DRC deck's windows on ``sova_eco``'s GDS, since its
wires were all routed again (run release-6-drc, ``signoff run
signoff/sova_eco.toml --only drc --seed N -j 7`` with seeds 2 and 3, each
in a folder of its own): both passed, 141 windows each (822 and 852 s
side by side), with the stock blocks' rules not judged. The draws may
share windows, so together with the sign-off run they cover at most 423
of the 703 windows.

release-7
---------

The same clone at commit f49b092 (the own checks' recipes run every
script; records only otherwise): ``make signoff THREADS=8
ROUTE_THREADS=12 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` rebuilt no
stage and ran both levels and every own script:

::

    SIGNOFF PASS sova: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sova_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure equals release-6's for both levels (the 13 recorded figures
of each in runs/signoff.csv unchanged). Own scripts: on ``sova`` the
floorplan and scan check, the SRAM power check, ``SCAN_SHIFT PASS`` in
1,258 s and its broken-chain case (failing as it must, ``chain 2
returns the pattern after 1148 cycles``) and ``FOUR_STATE PASS``; the
clock check stopped with::

    [ERROR STA-1670] build/checks/6_final.spef line 3201958, syntax error

since the clock checks of ``sova`` and ``sova_eco`` ran side by side and
both wrote ``build/checks/6_final.spef``. On ``sova_eco`` the clock and
macro checks passed, the chain balance item failed as in release-6, and
the SRAM power check, ``SCAN_SHIFT PASS`` in 1,271 s and ``FOUR_STATE
PASS`` passed. ``make signoff`` ended with ``Error 1``.

Run release-7-checks: at commit 9361d4a, where the clock check names its
SPEF after the database's path, ``make check-routed`` on ``sova`` passed
(floorplan and scan, clock) and ``make check-routed-eco`` passed the
clock and macro checks and failed the chain balance item again. A first
attempt ran the two makes side by side and the second stopped on a race
of their content stamps (``build/flow/hash/flow/synth.tcl.md5``); it was
run again alone.

release-8 (release 1.0.1)
-------------------------

Release 1.0 left two faults in ``make signoff``. The late change's patch
joined both new ``extrinsic_scale`` flip-flops to chain 3, so the own
floorplan check failed its chain item, and the make had never built both
levels from an empty ``build/`` in one piece since the late change began
routing every signal net. A clean-checkout run of commit 25f5c91 showed
the second fault: the kernel's out-of-memory killer ended the late
change's first signal route (``Out of memory: Killed process ...
(openroad.bin) ... anon-rss:28443172kB``) at 70% of its first iteration,
while ``sova``'s sign-off ran beside it on 7 cores, and ``sova_eco`` was
never built.

Fixes (commit 6fad059):

- The patch traces the chains in the database and joins each new flop to
  one of the chains that are shortest at that moment, after the nearest
  frozen scan flop there that shares its clock in the netlist, whose
  tree leaf it takes. On release 1.0's frozen database (run chain-rule,
  ``eco/eco_patch.py`` by hand into a scratch folder) it chose chain 4
  for ``extrinsic_scale[0]``, after ``reset_fitter`` 38.6 um away, and
  chain 6 for ``extrinsic_scale[1]``, after
  ``u_kernel.u_sram.read_data[62]`` 40.8 um away: 1,149 flops on six
  chains and 1,148 on two, the patched cones proved equal and no frozen
  cell moved.
- A detailed route holds about 34 GB at 12 threads, and its memory follows
  the route's progress, not its thread count: a probe of the frozen
  design's route (run mem-threads) read 20.3 GB at 20% of the first
  iteration on 8 threads, against 21.0 GB on 12 in release-1. Each
  detailed route and each sign-off run now holds one lock
  (``build/.memory.lock``), so none of them runs beside another, and
  every job's peak memory goes to ``build/memory.tsv``
  (``scripts/peak_memory.sh``).

Run chain-old: the own floorplan check on release 1.0's ``sova_eco``
(``make check-routed-eco`` at commit 25f5c91 on the release build)
failed the chain item as it must::

    chain lengths [1149, 1149, 1149, 1151, 1148, 1148, 1148, 1148]
    FAIL  chains balanced within one flop

Run release-8-frozen: at commit 6fad059, ``make gds`` on release 1.0's
build rebuilt no stage of the frozen design and printed nothing, since
no script, source or setting of it changed in content. The late change
rebuilds from its patch on, because the patch script changed.

Run release-8: ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_CORES=7
SIGNOFF_FLAGS=--record`` on a clean clone of commit 6fad059, standing
beside the project's checkout, with ``build/`` a link to an empty
folder. It built both levels from synthesis to GDS, signed both off and
ran every own script:

::

    SIGNOFF PASS sova: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sova_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    make exit 0 after 17132 s

``sova`` reproduced release 1.0 exactly: setup +18.2 ps at SS, hold +1.8
ps at FF, 64.40 mW, static drop 1.65%, 88,573 placed cells, and the same
routed picture byte for byte. ``sova_eco``: setup +13.2 ps at SS (TT
+201.3, FF +255.2), hold +5.2 ps at FF (+20.9 at SS), 65.44 mW, static
drop 1.73% (12.1 mV), clock latency 334 ps, skew 95 ps, port skew 52
ps, 88,682 placed cells, 0 frozen cells moved, 393 added, 284 removed,
59,812 nets rerouted, routing, DRC (141 of 703 windows) and LVS pass,
bench 39,005 cycles, mutants 93.3%. The late change's routes ended with
0 violations after each of its two passes.

Own scripts: on ``sova`` the floorplan and scan check, the clock check,
the SRAM power check, ``SCAN_SHIFT PASS`` (1,137 s) with the broken-chain
case failing as it must, and ``FOUR_STATE PASS``. On ``sova_eco`` the
floorplan and scan check (chains 1,149 on six, 1,148 on two), the clock
check, the macro placement check against the frozen design, the SRAM
power check, ``SCAN_SHIFT PASS`` through all eight chains of the new
netlist and ``FOUR_STATE PASS``.

Peak memory of the largest jobs (``build/memory.tsv``):

.. list-table::
   :header-rows: 1

   * - job
     - peak
     - time
   * - late change's first detailed route (7_3_2)
     - 33.7 GB
     - 3,372 s, 44 min of it waiting for the lock
   * - late change's second detailed route (7_5_2)
     - 33.7 GB
     - 2,321 s
   * - frozen detailed route (6_2)
     - 33.4 GB
     - 2,289 s
   * - frozen closing ECO route (6_3)
     - 31.2 GB
     - 1,269 s
   * - sign-off of ``sova_eco`` / ``sova``
     - 22.4 / 22.0 GB
     - 1,950 / 1,964 s
   * - own checks of ``sova_eco`` / ``sova``
     - 3.8 / 3.8 GB
     - 1,180 / 2,295 s
   * - every other stage
     - 3.5 GB or less
     -

``make signoff`` therefore needs 15 cores, 47 GB and about 4 h 45 min
from an empty ``build/``. The frozen closing ECO's route, at 31 GB, ran
alone in its serial flow here but holds no lock at this commit.

Open items and weaknesses
-------------------------

- The late change's layout routes every signal net of the block again
  (runs/eco_route.rst): the incremental route with every other net held
  did not converge for the 557 nets of the patch, nor for the 16 nets of
  its closing repair, since the router does not judge corner spacing and
  end-of-line rules against held nets. No frozen cell moved, but the
  wires differ from the frozen design's on 59,780 nets, and the clock's
  insertion delays in the models moved by 24 to 36 ps at SS. The frozen
  design's own closing ECO still uses the held-net route (13 nets, 0
  violations after five rounds in release-5).
- The late change's netlist patch takes an endpoint whose cone only has
  another structure as unchanged on 4,096 random patterns, not by proof;
  sign-off's equivalence check of the whole netlist is what proves it.
- The design has no spare cells; the patch places new cells in free
  sites next to the cells they connect to.
- Hold margin at FF: 1.8 ps on ``sova`` (its closing ECO repairs hold with
  no margin) and 4.5 ps on ``sova_eco``.
- The DRC deck ran on 141 of the 703 windows of each design in the
  sign-off runs, as the command samples a die of this size, and on two
  more draws of 141 for ``sova_eco`` (release-6-drc); the rest of the die
  was not checked by the deck.
- The self-test of the own layout checks (``scripts/selftest_checks.sh``)
  ran on release-5's placement and clock tree: every check failed on its
  bad input, the macro placement check with one soft-output macro moved
  by a row among them.

Sign-off of ``sova_eco`` in release-5
-------------------------------------

``signoff run signoff/sova_eco.toml -j 7 --record``, started by the same
``make signoff`` once the late change's GDS was written (its route with
81 violations left). Checks that passed: lock, size, structure, bench
(the late change's twelve runs), crossings, design, equiv (the final
netlist against the patched RTL's synthesis), coverage, frozen (ports,
pins, pin order and outline as in the frozen design), grid, placement,
macros, power, electrical, parasitics, slack (36 of 36 items: setup and
hold in both modes at every corner), corners, rtl, gatesim, exceptions,
constrained, clocks, sdc and ir. LVS failed on one short, ``_13143_ to
the inside of u_softout.extrinsic_scale[0]$_SDFFE_PP0P_``: a wire of the
late change's route over the inside of a new flip-flop. Routing failed on 62 markers, all near the soft-output
logic at x 283 to 290 um, y 51 to 76 um: corner spacing 14 on M2, 24 on
M3, 8 on M4 and 2 on M5, end-of-line keep-out 6 on M4 and 6 on M5, one
end-of-line spacing on M4, and the short above, each between a net of
the late change and a held net, as the route's own check had left them.
The run ended:

::

    SIGNOFF FAIL sova_eco (not signed off): 26 passed; failed: routing, drc, lvs;
    not applicable: antenna, rebuilt, levels, faults, record

The DRC deck found 37 markers in the same area (M2.S.6 11, M3.S.6 24,
M4.S.2 2). Mutants (93.3%) and goals (8 of 8, among them at most 1,771
moved cells) passed. Figures: cells moved 0, added 380, removed 284,
resized 0, 970 nets rerouted; setup +17.4 ps at SS, hold +1.8 ps at FF;
power 65.51 mW; static drop 1.74%; bench 39,005 cycles a pass. The late
change's own checks did not run within the session.

release-9 (release 1.1)
-----------------------

The status-packet repair (commit 4e64fbc, runs/status_packets.rst)
changed the frozen RTL, so every level was laid out again. A clean clone
of commit 4e64fbc, standing beside the project's checkout with
``build/`` a link to an empty folder, ran ``make signoff THREADS=8
ROUTE_THREADS=12 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record``. The clone was
brought forward with ``git pull`` while it ran, and make rebuilt only
what changed in content:

.. list-table::
   :header-rows: 1

   * - time
     - event
   * - 07:09
     - ``make signoff`` started at 4e64fbc
   * - 07:44
     - pulled 12aafe3 (bench run ``status_order``, CI, sign-off configurations), before any sign-off run
   * - 08:23
     - stopped just after ``sova``'s detailed route, because the speed grade's global route read -20.6 ps at SS; ``make gds`` by hand then ran ``sova``'s closing ECO, fill and GDS, the stages that ``make signoff`` runs
   * - 08:38
     - ``make signoff`` started again at 3419db5
   * - 08:52
     - stopped once more (``sova``'s sign-off 11 minutes in) and started again at 0be060c, with the speed grade's repaired nets routed incrementally
   * - 09:13
     - the speed grade's branch stopped before its detailed route (-20.4 ps at global route); ``make grade-groute`` at 21199b8 by hand (+15.2 ps), then the branch's own commands by hand, the rest of ``make signoff`` going on
   * - 11:03
     - the speed grade's first sign-off stopped at its design check, which found no patched bench: the late change's branch patches it only after its layout (fixed in ``make signoff`` by commit db755a0)
   * - 11:50
     - its second sign-off stopped after electrical failed on slew (0.336 ns at FF); ``make grade-gds`` at 715cba6 rebuilt the closing ECO with the slew swaps, fill and GDS, and its third sign-off and own checks ran with the recipe's commands

So ``sova`` and ``sova_eco`` come from one ``make signoff`` (at 0be060c,
their stages built by the earlier invocations at 4e64fbc and 3419db5 in
the same clone, with the same scripts and sources), and ``sova_950``
from the same clone's stages and the recipe's commands by hand at
715cba6. ``make signoff`` itself ended with exit 2 (``make: ***
[Makefile:329: signoff] Error 1``), because its speed grade branch had
been stopped. A single ``make signoff`` of all three
levels at the final commit has not run.

Results::

    SIGNOFF PASS sova: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sova_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL sova_950 (not signed off): 28 passed; failed: electrical;
    not applicable: antenna, rebuilt, levels, faults, record
      fail slew/func/FF: 34 pins over; worst _33378_/A 0.3331 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure
     - ``sova``
     - ``sova_eco``
     - ``sova_950``
   * - setup at SS (TT, FF)
     - +8.7 ps (+163.3, +241.8)
     - +8.2 ps (+171.9, +237.1)
     - +21.7 ps (+138.7, +176.7)
   * - hold at FF (SS)
     - +0.7 ps (+23.6)
     - +3.3 ps (+25.5)
     - +2.8 ps (+14.0)
   * - shift setup at SS
     - +1,712 ps
     - +1,713 ps
     - +1,731 ps
   * - power at TT, static drop
     - 64.42 mW, 1.66%
     - 65.45 mW, 1.75%
     - 74.97 mW, 2.01%
   * - clock latency, skew, port skew at SS
     - 333, 96, 49 ps
     - 334, 81, 48 ps
     - 297, 60, 33 ps
   * - placed cells (synthesized)
     - 88,790 (89,893)
     - 88,932 (89,747)
     - 94,872 (94,368)

Routing, DRC (141 of 703 windows) and LVS passed on all three, with 0
router violations. ``sova_eco``: 0 frozen cells moved, 427 added, 285
removed; its two signal routes removed the wires of 90,450 and 91,031
nets. The speed grade's detailed route ended with 0 violations and its
closing ECO read +21.7 ps of setup at SS and +2.7 ps of hold at FF
before it, so it made no timing swap. Its slew swaps (commit 715cba6)
took four BUFx10 drivers from LVT to SLVT and left no pin over 0.32 ns
on the flow's extraction, where sign-off read 0.336 ns before them and
0.333 ns after at FF. The speed grade's sign-off at 21199b8 had failed
electrical at SS, TT and FF (47 pins at FF); at 715cba6 SS and TT pass.

Own scripts: on each design the floorplan and scan check (chains of
1,148 and 1,149 flops; SLVT 0.13%, 0.14% and 1.89%), the clock check,
the SRAM power check (at 950 MHz for ``sova_950``), ``SCAN_SHIFT PASS``
through every chain with the broken-chain case failing as it must on
``sova``, and ``FOUR_STATE PASS``; on ``sova_eco`` and ``sova_950`` the
macro placement check against the frozen design. ``make
selftest-eco-vt`` at 715cba6 stopped the closing ECO on a resized cell
and on a removed wire, as it must.

Peak memory of the largest jobs (``build/memory.tsv``): the detailed
routes 33.8 to 35.1 GB (55 to 59 minutes for the late change's and the
speed grade's, beside other jobs), the sign-off runs 21.5 and 22.1 GB.

Not run: a single ``make signoff`` of the three levels at 715cba6 or
later; the speed grade's own stages were not rebuilt from an empty
``build/`` at 715cba6, only from 21199b8's global route on.

After release-9, ``sova_950`` was laid out again in the same clone from
its tree database, with the fanout bound of commits d73e1a9 and 297d234,
and signed off (run fanout-2, runs/speed_grade.rst): SIGNOFF PASS, 29
checks, at commit a725682. The figures of ``sova_950`` above are those
of the layout that failed.
