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
     - after routing -64.0 ps; the repair left -23.5 ps on 13
       endpoints
