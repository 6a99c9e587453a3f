Fitter placement after the first route (place-9)
================================================

Cause of the routing hotspot
----------------------------

Every routing, DRC, LVS and electrical miss of signoff-1 lay at x 272 to
281 um, y 138 to 166 um, east of the kernel store. The cell area in
5 x 10 um bins of the droute-2 database (standard cells only, fillers and
taps left out) was 89% to 103% in the 20 um strip between the kernel
store's pins (x 263.6 um) and the east edge of the L-shaped fitter region
(x 285.6 um), against 60% to 70% elsewhere in the region.

The global placement database (4_1_global.odb of that run) shows where
it came from. The placer reported the fitter region's area as
5,201 um2, which is the bounding box of the L (55.3 x 94.1 um), and no
fixed instance in it: it spread the region's cells over the box, so that
bins over the kernel store held 55% to 70% of cell area at x 255 to
265 um. Legalization moved those cells off the macro into the strip,
which gave the 95% there (4_place.odb of that run).

Changes tried
-------------

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - result
   * - place-9a
     - the fitter in one rectangle east of the store (x 265.6 to
       303.1 um, its cells at 45% of it), expected samples in a
       rectangle below it; the kernel store's wrapper was meant to join
       the fitter, but its flattened names use a dot, so it did not
     - legalization failed (DPL-0036) on 10 cells of no group that the
       placer had put on the store's east edge (the inverters between
       the write-data registers and the SRAM's pins): every free site
       within the legalizer's reach belonged to a region
   * - place-9b
     - as 9a with the wrapper in the fitter's rectangle (x 265.6 to
       306.9 um), cells of no unit name joining a region when most of
       their neighbours are in it (266 joined the fitter), and cells on
       a macro's edge joining the nearest region within 10 um
     - legalization failed (DPL-0017) in the pass that places the
       regions' cells, on a different cell each time; the same
       placement with the fitter and expected-sample regions removed
       legalized (0.2 um average, 19.9 um largest displacement)
   * - place-9
     - fitter and expected samples without a region, the trellis region
       unchanged; cells on a macro's edge still join the nearest region
     - see the whole run in runs/signoff_second.rst

place-9a and place-9b were judged on their global placement and
legalization only (``flow/place.tcl`` and an OpenROAD script on the
stitched database); no clock tree or route was built from them.

A global placement with routability-driven placement
(``GPL_ROUTABILITY_DRIVEN = 1``, build folder of its own) ran beside
place-9. Its first routability iteration inflated the trellis region's
cells by 31%, but the placer then reverted to its snapshot, and the
global route after it gave the same figures as groute-9 (setup -16.9 ps
at SS, hold +3.6 ps at FF, 87,443 cells). The setting stays off.
