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

Open: the speed grade has no signed-off or even final database yet;
its views, documents, design review rows and release entry are not
written; and ``make signoff`` with all three levels has not run from a
clean checkout.
