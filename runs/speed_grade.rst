Speed grade at 950 MHz (sova_950)
=================================

The speed grade implements the late change's RTL at a 1052.6 ps clock in
the frozen design's outline, pin placement and macro placement. Its flow
is the frozen flow's, run on generated copies of the scripts
(grade/speed_grade.py), with the settings of grade/grade.mk. The runs
below were made in a work tree of its own with 4 to 6 threads, beside the
clean-checkout run of release 1.0.1.

Baseline: the released layout at the new clock (sta-eco-950)
------------------------------------------------------------

``sova_eco``'s routed database of release 1.0, with its sign-off
parasitics at SS, timed at 1052.6 ps with everything else as signed off
(a scratch OpenSTA session, not a flow stage). Register-to-register
misses by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst slack
     - total
   * - ``u_branch``
     - 565
     - -110.2 ps
     - -31.8 ns
   * - ``u_acs``
     - 99
     - -70.8 ps
     - -1.6 ns
   * - status packet registers
     - 22
     - -50.0 ps
     - -0.3 ns
   * - ``u_softout``
     - 2
     - -10.3 ps
     - -0.01 ns

``u_fitter``, ``u_expect``, ``u_sova``, ``u_capture`` and ``u_kernel``
met the new clock with 50 to 239 ps to spare. The worst path of
``u_branch`` runs from a decision register of ``u_acs``
(``decision_error[7]``, 90.8 ps from clock to output in RVT, fanout 29
behind one buffer) through 15 cells of the look-ahead error logic, 1,041
ps of data path; the clock reaches its registers through ten levels of
buffers, 352 to 362 ps at SS. The session read the SDC before the clock
was propagated, so its port budgets had no reference latency, and its
port figures are left out here.

Attempt 1: the frozen flow at the new clock (grade-1)
-----------------------------------------------------

``make grade-groute THREADS=4`` (``grade-place`` with 6 threads first):
the frozen flow's settings, the clock at 1052.6 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 94,383 cells (86,823 logic); ``u_branch`` 39,434 cells and
       4,238 um2, 8% more area than at 1176 ps
   * - floorplan
     - 52.78% utilization in the frozen outline (52.14% for ``sova``)
   * - placement
     - setup +11 ps with ideal clocks, 90,779 cells, SLVT 0.22%
   * - clock tree and repair
     - setup -43.4 ps at SS, hold +6.0 ps at FF, 94,917 cells, SLVT
       0.56%; 3,264 hold buffers
   * - global route and repair
     - -64.0 ps after routing; -28.7 ps at SS (TNS -1.29 ns) and hold
       +8.9 ps at FF after the repair, 95,228 cells, SLVT 1.24%

The clock tree and its repair decided the result. The tree's repair first
met setup (+4.8 ps in its own estimate) and then inserted 3,264 hold
buffers with setup misses allowed, as the frozen stage does. Many sat on
input ports, where one buffer serves every register behind the port, and
setup fell to -43.4 ps on ``sts_ready`` into the status skid registers
(two hold buffers, 63 ps, ahead of a buffer with fanout 59). At global
route the worst paths were the trellis loop and the command inputs:

.. code-block:: text

   u_acs/decision_error[7]   clock 428.4 ps at SS, clock to QN 99.0 ps (SDFHx1 RVT)
   u_branch/error[61]        clock 367.1 ps at SS (1419.65 - 1052.6)
   data path 977 ps, CRPR +19.2 ps, setup 26.7 ps            slack -28.71 ps
   rst_n -> command_word[27]                                 slack -27.64 ps

The loop's launch register was clocked 61 ps after its capture register.
The tree's latencies spread from 203 to 478 ps at SS.

Attempt 2: SLVT tree and flops, setup repaired after hold (grade-2)
-------------------------------------------------------------------

Three changes, each aimed at a cause above:

- The clock tree's buffers are SLVT (``CTS_ROOT_BUFFER``,
  ``CTS_BUFFERS`` and ``CTS_SRAM_BUFFER`` in grade/grade.mk), for less
  insertion delay and so less on-chip variation on the divergent clock
  paths.
- Each scan flop that launches or captures a path within 60 ps of the
  repair margin at placement takes the SLVT scan flop, which has the
  same size and pins (grade/hooks/place.tcl): 621 of 9,190.
- After the tree's hold repair, setup is repaired again, then hold with
  setup misses barred (grade/hooks/cts_repair.tcl).

.. list-table::
   :header-rows: 1

   * - stage
     - grade-1
     - grade-2
   * - placement (ideal clocks)
     - +11 ps, SLVT 0.22%
     - +25 ps, SLVT 0.90%
   * - clock tree latency at SS
     - 203 to 478 ps
     - 196 to 425 ps
   * - clock tree and repair
     - -43.4 ps at SS, hold +6.0 ps at FF
     - +12.0 ps at SS, hold +10.0 ps at FF, SLVT 1.49%
   * - global route, before repair
     - -64.0 ps
     - -39.5 ps
   * - global route and repair
     - -28.7 ps (TNS -1.29 ns), hold +8.9 ps
     - -2.6 ps (TNS -5.1 ps), hold +3.3 ps, SLVT 1.69%, 95,053 cells

Detailed routing of grade-2 (``make grade-gds THREADS=4 ROUTE_THREADS=11``,
run after release-8's heavy jobs, so that no two large jobs shared the
memory) ended with 0 violations. The closing ECO's extraction then read
setup +2.6 ps at SS and hold -0.4 ps at FF before its repair, which
changed 19 nets.

The generator's check (``make grade-check``, in CI) was seen to fail on a
bad input: with a line appended to ``constraints/sova_950_func.sdc`` it
stopped with ``not current: constraints/sova_950_func.sdc``.

The closing ECO's route of those 19 nets, with every other net held as
the frozen flow's closing ECO does it, did not converge: 46, 55 and 79
violations after rounds 1 to 3 (440 to 559 s each). This is the fault
that made the late change route every signal net again
(runs/eco_route.rst): the router does not judge corner spacing and
end-of-line rules against held nets. The run was stopped in round 4, so
no final database or GDS of grade-2 exists. The next attempt takes the
late change's answer: after the closing repair, route every signal net
again (eco/eco_reroute.tcl), or repair on the detailed route's own
extraction with enough margin that no closing ECO is needed.

Sign-off of the detailed route without a closing ECO (signoff-950-noeco)
------------------------------------------------------------------------

Before a third attempt, grade-2's detailed route was filled and streamed
as it stood (``make grade-gds FINAL_INPUT=6_2_droute``, work tree at
commit ab61fbc) and signed off with ``signoff run signoff/sova_950.toml
-j 12 --out`` a scratch folder. Every check passed but ``record``, which
wants a recorded run: setup +2.6 ps at SS (``u_acs/decision_error[6]``
to ``u_branch/error[497]``), hold +1.75 ps at FF
(``u_capture.g_macro[8].u_sram.enable_q`` to that SRAM's ``ce_in``),
74.8 mW with 2.0 mW of leakage, static drop 2.02%. The detailed route's
own extraction (6_3_0_extract) had read +2.6 ps of setup at the same
endpoint and -0.4 ps of hold at the same SRAM pin, so on this layout the
flow's extraction and sign-off agree within 2.2 ps.

The SRAMs' Liberty at this run's workload gave 2.686 mW for each 256x128
macro and 0.129 mW for the gated 64x256 kernel store, so
``macro_mw`` in signoff/sova_950.toml is now 0.667 and 2.106 mW, which
brings each SRAM to its figure scaled to 950 MHz (3.353 and 2.235 mW).

Attempt 3: closing ECO by flavour swaps (grade-3)
-------------------------------------------------

Attempt 2's layout, with a closing ECO that changes no wire: every
change is a swap of a cell between the kit's RVT, LVT and SLVT flavours,
which have the same size, pins and pin shapes (the stage checks each
pair, routing and cut layers only, since the flavours differ in their
implant layers), so the routed wires stay valid and no route follows
(grade/eco_vt.tcl, stage ``6_3_vt`` in grade/grade.mk). For each endpoint
within the margin (10 ps of setup, 5 ps of hold, on the detailed route's
extraction), the cell on its worst path whose swap gains most is swapped,
provided that the other check's slack at each of the cell's pins stays
within its margin; this repeats until the endpoint meets the margin or
no swap gains. The stage then checks that no placement, connection or
wire changed and that the worst slacks, timed afresh, agree.

Two trial runs in a scratch folder preceded it. OpenROAD's
``repair_timing -sequence vt_swap`` ended with signal 11 on this
database, so the stage has its own loop. In its first trial (grade-vt-1)
the timer read setup -409.6 ps at the end, after four swaps that it had
judged as gains: its incremental update went astray after a trial swap
and its undo with no query of the whole design in between. With a
``worst_slack`` after each undo (grade-vt-2) the same four swaps gave
+16.4 ps, the figure that a session which made only those four swaps
read too.

``make grade-gds`` (4 threads) then built the stage, fill and GDS:

.. code-block:: text

   before: setup 2.6 ps at SS, hold -0.4 ps at FF, hold 25.9 ps at SS
   setup u_branch/error[497]: 2.6 -> 17.5 ps, u_branch/_64081_ XOR2x2 R -> L
   setup u_branch/error[91]:  7.4 -> 25.1 ps, u_branch/_53229_ XOR2x2 R -> L
   setup u_branch/error[178]: 9.6 -> 18.2 ps, u_branch/place3879 BUFx10 L -> SL
   hold  u_capture.g_macro[8].u_sram.u_macro/ce_in: -0.4 -> 6.3 ps, place2967 BUFx2 L -> R
   hold  u_capture.g_macro[8].u_sram.u_macro/addr_in[5]: 5.0 -> 8.5 ps, place4321 BUFx3 L -> R
   5 cells swapped in 5 swaps, every placement, pin and wire unchanged
   after: setup 16.4 ps at SS, hold 1.6 ps at FF, hold 25.9 ps at SS

Seven scan-shift hold paths stayed within the 5 ps margin (1.6 to 4.9
ps at FF): each runs from a flop's output straight into the next flop's
scan input, and its launch flop is RVT already, so no swap gains.

Sign-off (signoff-950): ``signoff run signoff/sova_950.toml -j 12
--record`` in the work tree ended **SIGNOFF PASS sova_950**, 29 checks
passed:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-950
   * - setup, ``func``
     - +16.4 ps at SS (``u_acs/decision_error[4]`` to
       ``u_branch/error[292]``), +120.5 ps at TT, +163.5 ps at FF
   * - hold, ``func``
     - +2.0 ps at FF (a scan-shift path into
       ``u_packet.set_buffer[24]``), +15.1 ps at TT, +25.9 ps at SS
   * - shift at 100 MHz
     - setup +1,775 ps at SS
   * - power at TT, workload
     - 75.03 mW, of which 2.00 mW leakage and 49.18 mW the SRAMs
   * - static drop
     - 2.03% (VSS), 1.24% (VDD)
   * - clock
     - latency 299 ps at SS, skew 56.5 ps, port skew 34.3 ps, slew 40.6
       ps at TT
   * - cells
     - 94,363 synthesized (86,818 logic); 95,053 placed with 1.69% SLVT
       (own floorplan check)
   * - electrical
     - worst slew 0.312 ns against 0.32 at SS, no pin over

The own checks on the same database passed, each run by hand in the work
tree: the routed floorplan check against the frozen floorplan (outline,
keep-out, pins, chains of 1,148 and 1,149 flops, SLVT 1.69%), the clock
check (registers 294.7 to 356.1 ps at SS, SRAMs 312.4 to 393.9 ps), the
macro placement check against the frozen design, each SRAM's power
(``check_sram_power.py --clock-mhz 950``), SCAN_SHIFT PASS through every
chain (1,160 s), and the four-state run of the patched RTL.

Against the frozen flow's closing ECO, this stage cannot insert a buffer,
so a hold miss whose path holds only RVT cells, or a setup miss whose
path is SLVT already, stays; it fails the stage if it is a miss, and is
listed if it lies within the margin.

The closing ECO's own checks were seen failing on bad input (``make
selftest-eco-vt``, run selftest-eco-vt): a cell swapped to another size
stopped the stage with ``hold7359: BUFx2_ASAP7_75t_R and
BUFx4_ASAP7_75t_R differ in layout``, and a removed wire with ``the
swaps changed the wires``.

Two more draws of the DRC deck's windows on signoff-950's database,
``signoff run signoff/sova_950.toml --only drc --seed N -j 3`` with
seeds 2 and 3 (run drc-950-seeds), passed as well, 141 windows each (1,825
and 1,757 s).

Reproduction from a clean clone (g3c)
-------------------------------------

The work tree's global placement ran on 6 threads and its detailed
route on 11, where ``make signoff`` runs the speed grade on 4 and 12. A
clean clone of commit e286891 with an empty ``build/`` (the frozen
design's floorplan and routed database copied in for the own checks and
sign-off's frozen table) ran ``make grade-gds THREADS=8
ROUTE_THREADS=12``, as ``make signoff`` calls it: exit 0 after 6,339 s.
Synthesis gave the same 94,383 cells; the global placement, placement,
tree and repair databases were byte for byte the work tree's; the
global route's reports and guides were the same; the detailed route
ended with 0 violations after the same counts per iteration; the
closing ECO made the same five swaps with the same figures; and the
final netlist and DEF were byte for byte the work tree's. The
detailed route's thread count therefore left the layout as it was.
``signoff run signoff/sova_950.toml -j 12`` in that clone (run
signoff-950-g3c) ended SIGNOFF PASS sova_950 with 29 checks passed, the
same figures as signoff-950 (``record`` compared its 15 figures with the
recorded ones and passed; ``lock`` had nothing to compare in the clone).

Global route after the status-packet repair (release-9)
-------------------------------------------------------

The repair of the status packets (runs/status_packets.rst) changed the
netlist, so the speed grade was laid out again in the clean clone of
run release-9 (runs/release.rst). Its global route, with the stage as
grade-2 ran it, ended at -20.6 ps at SS (TNS -158 ps) although its
repair had reached +15.1 ps. The worst paths ran from ``rst_n`` into the
status registers:

.. code-block:: text

   rst_n -> input5376 -> rebuffer8664 -> _26166_ (INVx2) -> place5219 (BUFx10)
   place5219/Y  fanout 8, 30.8 fF     wire 62.2 ps, slew 188.6 ps at clone8733/A
   clone8733 (BUFx4, made by the repair) -> _28737_ -> _28738_ -> status_skid_data[29]
                                                        slack -20.41 ps

The repair had made ``clone8733`` and timed the net to it from its
placement alone, and the stage then routed the whole design again from
scratch. Each change below was judged at global route.

.. list-table::
   :header-rows: 1

   * - global route of the speed grade
     - setup at SS
     - hold at FF
   * - after the first route, before repair
     - -38.6 ps
     - +5.5 ps
   * - the stage as before (route from scratch after the repair), commit 3419db5
     - -20.6 ps
     - +9.1 ps
   * - a second repair and a third route from scratch (trial on that database)
     - -45.8 ps
     -
   * - the repaired nets routed incrementally, commit 0be060c
     - -20.4 ps
     - +4.6 ps
   * - then a second repair on that route and a second incremental route, commit 21199b8
     - +15.2 ps
     - +10.0 ps

A route from scratch gives the port paths other wires each time, and the
incremental route alone kept the clone's net as routed, with its 62 ps
of wire. The second repair sees that net routed and mends it (62
resized, 19 buffers), and its hold repair may not give up setup (24
buffers). Only the speed grade's generated copy of ``global_route.tcl``
changes (``grade/speed_grade.py``); the frozen flow's stays as it is.
The make signoff of release-9 was stopped in the speed grade's branch
before its detailed route, and the speed grade went on by hand with the
recipe's commands (runs/release.rst).

Detailed route, closing ECO and sign-off (release-9)
----------------------------------------------------

After the global route of commit 21199b8 (+15.2 ps), the detailed route
ended with 0 violations, and the closing ECO's extraction read +21.7 ps
of setup at SS and +2.7 ps of hold at FF, so it swapped nothing for
timing. Sign-off then failed electrical on slew: 47 pins at FF up to
0.336 ns against 0.32, and a few at SS and TT, all far loads of two
BUFx10 LVT buffers of fanout 105 and 129 (``place5018``,
``place3243``). The closing ECO now also swaps the driver of each pin
within 10% of the slew limit one flavour faster (commit 715cba6): four
BUFx10 drivers went to SLVT, and the flow's extraction then read no pin
over 0.32 ns. Sign-off at 715cba6 passed SS and TT and still failed at
FF, 34 pins up to 0.333 ns, with every other check passing: setup
+21.7 ps at SS, hold +2.8 ps at FF, 74.97 mW, static drop 2.01%.

A driver's flavour cannot mend loads that a long wire slows, and this
stage inserts nothing. A load split at global route, as the frozen
closing ECO splits loads, was tried on the global route's database with
the placement's estimate only: it found no pin over 272 ps (the limit
less 15%). It was not tried on the routed estimate nor run through the
flow. The miss stands in signoff/pending.

Fanout bound at global route (fanout-1, fanout-2)
-------------------------------------------------

Sign-off's FF parasitics of the release-9 database, timed again with the
same Liberty and constraints, put 239 pins over 270 ps, all of them on
five nets, each a BUFx10 placement buffer with a fanout over 100:

.. code-block:: text

   net        fanout  driver                 pins over 270 ps  worst slew at FF
   net5018       105  place5018 (BUFx10 SLVT)        50           333.1 ps
   net3243       129  place3243 (BUFx10 SLVT)        72           318.6 ps
   net2699       133  place2699 (BUFx10 SLVT)        61           289.5 ps
   net5016       127  place5016 (BUFx10 SLVT)        40           288.5 ps
   net5082       110  place5082 (BUFx10 LVT)         16           283.5 ps

No net of fanout 100 or less read over 270 ps; 101 nets had a fanout
over 64, every one a buffer that the placement's repair had made. After
the closing ECO's swaps the flow's extraction read every pin of these
nets under the limit, so the speed
grade's second repair at global route (inside the incremental route,
commit d73e1a9) bounds fanout at 64 with ``set_max_fanout`` and runs
``repair_design``. Both runs started from the release-9 clone's tree
database (``5_cts.odb``) and ran the global route stage again.

.. list-table::
   :header-rows: 1

   * - run (commit)
     - second repair
     - setup at SS
     - hold at FF
     - slew, capacitance at global route
   * - fanout-1 (d73e1a9)
     - 101 fanout violations, 122 buffers in 102 nets
     - +9.9 ps
     - +10.0 ps
     - 2,712 pins over 320 ps, up to 447.8 ps
   * - fanout-2 (297d234)
     - the same, then a second ``repair_design``: 89 slew violations,
       141 buffers in 70 nets, 74 cells resized
     - +11.0 ps
     - +9.1 ps
     - none

In fanout-1 each group of up to 64 loads hung on a BUFx2 that the repair
had just made, and one pass of ``repair_design`` does not size the
buffers it makes. fanout-2 runs it twice. Its global route had no
overflow (12.33% of the routing resources used, 685,989 um of wire) and
95,133 cells.

fanout-2 went on with ``make grade-gds ROUTE_THREADS=12`` in the same
clone. The detailed route ended with 0 violations. The closing ECO's
extraction read -5.0 ps of setup at SS and +2.3 ps of hold at FF. Seven
flavour swaps took setup to +15.1 ps. One driver (``u_branch/place4048``,
BUFx5) went to SLVT for slew, which left no pin over 288 ps on the
flow's extraction.

``signoff run signoff/sova_950.toml -j 12 --record`` on that database
(commit 297d234) failed only on the two pending rows of release-9's
slew miss, which had nothing left to fail: slew passed at every corner
in both modes. With the rows removed (commit a725682), the same command
ended SIGNOFF PASS, 29 checks passed: setup +15.1 ps at SS (TT +137.3,
FF +176.3), hold +2.9 ps at FF (+12.9 at SS), shift setup +1,732.0 ps
at SS, 75.00 mW (2.0 mW leakage), static drop 2.01% (14.1 mV on VSS),
95,136 placed cells, 0 router and DRC violations. Every own script
passed on the same database: the floorplan and scan check (chains of
1,148 and 1,149 flops, SLVT 1.89% of 95,133 cells), the clock check,
the macro placement check against ``sova``, the SRAM power check at
950 MHz, ``SCAN_SHIFT PASS`` (1,703 s) and ``FOUR_STATE PASS``.

The speed grade's stages before the global route were not run again at
these commits: the global route started from release-9's tree database,
whose inputs d73e1a9 and 297d234 do not change.

Rebuild from an empty build (rebuild-950)
-----------------------------------------

``make grade-cts`` in a clean clone of commit 2199bdd with an empty
``build/`` (GRADE_THREADS 4, as in ``make signoff``) wrote databases
byte for byte equal to those of the release-9 clone that fanout-2
started from: ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``,
``4_1_global.odb``, ``4_2_stitch.odb``, ``4_place.odb``,
``5_1_tree.odb``, ``5_cts.odb`` and the scan chain list have the same
MD5 sums. The speed grade's stages up to the tree therefore give at the
present commits the database from which fanout-2's global route
started. ``make grade-groute`` in the same clone then gave fanout-2's
figures (+11.0 ps at SS, +9.1 ps at FF, 95,133 cells, 11,853.6 um2),
the same route guides (equal MD5 sums) and a database whose DEF export
equals that of fanout-2's global route; the two ``6_1_groute.odb``
files differ in their bytes. The detailed route, closing ECO, fill and
sign-off were not run again in this clone.
