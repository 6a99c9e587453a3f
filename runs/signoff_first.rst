First whole sign-off run
========================

Run signoff-1 is ``signoff run signoff/sova.toml -j 12`` on the routed,
filled database of droute-2 (commit 17434da, 88,504 placed cells and
869,471 fillers), with ``scripts/check_floorplan.py --routed``,
``scripts/check_clock.tcl`` and the scan shift simulation beside it. It
took about 31 minutes. The verdict was ``SIGNOFF FAIL`` with 22 checks
passed, and signoff/pending was written from it afterwards:

::

    SIGNOFF FAIL sova (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - -15.1 ps (11 endpoints) / +180.2 ps / +248.5 ps
   * - hold slack, func, SS / TT / FF
     - +19.1 ps / +11.2 ps / -11.5 ps (14 endpoints)
   * - setup slack, shift, SS
     - +1,737 ps
   * - clock latency, skew, port skew
     - 362 ps, 58.3 ps, 36.0 ps
   * - clock slew at TT
     - 108.3 ps on the worst of 66 pins over 60 ps
   * - router markers
     - 5,639
   * - utilization (sign-off's count)
     - 50.08%
   * - wire length
     - 600,079 um
   * - power at the workload, IR drop
     - 96.6 mW and 2.49% with the first ``macro_mw``; 64.5 mW and 1.93%
       with the corrected one (run signoff-power)

Passed: lock, size, structure, design, bench, equiv (with ``scan_en`` =
0), crossings, coverage, gatesim, power, grid, exceptions, constrained,
sdc, macros, placement, mutants, ir, corners, parasitics, goals (the
outline) and the rest of the 22. Antennas are N/A, because the kit has no
antenna rules.

Every routing, DRC and LVS marker and every electrical miss lies in the
fitter region beside the kernel store (x 272 to 281 um, y 138 to 166
um), where the route was cut off. The setup miss runs through the same
place. The hold misses are on capture SRAM enables, whose pins need
50 ps of hold. The clock slew misses are on the register leaves that
also drive an SRAM clock pin.

The first run took ``macro_mw`` as 2.87 and 1.87 mW, which gave each
256x128 SRAM 5.29 mW, because its Liberty already gives 2.417 mW at the
workload. ``scripts/check_sram_power.py`` caught it. ``macro_mw`` is now
0.583 and 1.871 mW, and ``signoff run --only power,ir`` (run
signoff-power) gave every SRAM its 3 mW or 2 mW, 64.5 mW in all and
1.93% (13.5 mV) of static drop.

Own scripts on the same database: the routed floorplan check passed
(keep-out clean, 53.59% utilization with taps and buffers, SLVT 0%); the
scan shift simulation passed on all eight chains in 697 s; the clock
check failed by 1.3 ps on the kernel store's clock (477.0 ps at SS
against the registers' 362.2 to 425.7 ps plus 50 ps). The four-state
run and the selftests of the checks were not rerun on this database.
