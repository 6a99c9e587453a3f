Hand-off views before routing
=============================

The views are written by three scripts from the final database:
``flow/views_physical.tcl`` (abstract LEF and netlist),
``flow/views_timing.tcl`` (SPEF and Liberty model, one session a corner)
and ``flow/views_sdc.tcl`` (the constraints of each mode as read on the
layout). No routed database existed when they were written, so they were
run on the placed database of run place-8u (85,674 cells) with a clock
tree built on a copy of it for the test alone (``clock_tree_synthesis``
with the flow's buffers and clustering, no repair, not legalized). The
parasitics were estimated from placement (``VIEWS_PARASITICS=estimate``).
Extraction was run separately on a routed window of the same database.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - time
   * - views-est
     - the ``views`` make rules with ``-j2`` and 4 threads a session, on
       the test tree with estimated parasitics
     - 2 min 27 s (physical 4 s, each corner about 45 s, each mode about
       50 s)
   * - views-crop
     - ``flow/views_timing.tcl`` with extraction, on a 25 x 25 um window
       of the placed database (945 cells kept, 1,598 nets routed by
       ``detailed_route``)
     - 8 s a corner
   * - views-driver
     - SS model from the functional constraints with their input drivers
     - 1 min
   * - views-corners
     - FF model from a session with SS and FF loaded
     - 1 min
   * - views-read
     - ``sova.v``, ``sova_SS.spef`` and each written SDC read in a fresh
       session; the models read by OpenSTA and Yosys; the abstract read
       with the technology LEF
     - 1 min

Input drivers
-------------

``write_timing_model`` counts the input drivers into the model, the
clock port's included, so the clock insertion and the arcs that depend on
it grow by about the driver's delay. The chip level then adds its own
driver on top. The
views therefore use ``constraints/sova_views.sdc``, which reads the
functional constraints with ``set_driving_cell`` stubbed out and leaves
``scan_en`` free, so that the models also hold the shift arcs. SS figures
from views-est (without drivers) and views-driver (with them):

.. list-table::
   :header-rows: 1

   * - figure (SS, ps)
     - with drivers
     - without
   * - minimum clock insertion (``min_clock_tree_path``)
     - 521.7
     - 477.5
   * - maximum clock insertion (``max_clock_tree_path``)
     - 714.9
     - 675.6
   * - largest setup requirement at an input
     - 343.7
     - 310.9
   * - largest clock-to-output at 5.76 fF
     - 1,093.5
     - 1,047.0

The difference is 33 to 46 ps at SS with estimated parasitics.

One corner a session
--------------------

With SS and FF loaded in one session, the FF model of views-corners took
the slow corner's clock-to-output. At 5.76 fF its arcs ran from 700.0 to
1,031.0 ps, against 388.3 to 595.6 ps in the FF model of views-est, which
had only the FF Liberty loaded. The clock insertion (257.0 and 391.7 ps)
was the same in both. A chip timed with the first model would see about
310 ps more hold slack at the block's outputs than there is. Each corner
is therefore a make target of its own.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` obstructs every used layer
over the whole outline, the PLL keep-out included, where the chip places
the PLL and routes it on M1 to M7. The script finds the keep-out from the
database's routing obstructions, stops if a cell of the block stands in
it, and cuts it out of the obstructions on M1 to M7 and on the threshold
implant layers. M8 and M9 stay obstructed, since the block's grid crosses
the corner there. In views-est the abstract has 189 pins (VDD and VSS on
M9) and an L-shaped obstruction on each of M1 to M7:

::

    PLL keep-out x 0.000-75.492 y 0.000-57.510 um on M1 M2 M3 M4 M5 M6 M7
    opened the PLL keep-out on LVTN LVTP RVTN RVTP M1 M2 M3 M4 M5 M6 M7

Netlist
-------

The first read-back of ``sova.v`` warned that the SPEF named a net the
netlist did not have:

::

    [WARNING STA-1650] sova_SS.spef line 506106, net scan_out[0] not found.

After synthesis, the tie-low net that also drives unused SRAM data inputs
carries the name ``scan_out[0]``. The scan stitch moves the port
``scan_out[0]`` to the new net ``scan_out_0_gated`` and leaves the tie net
with the old name. In the database the two are separate nets, but
``write_verilog`` prints the tie net as the port's bit, so the netlist
drives ``scan_out[0]`` from both the tie cell and the scan-out gate, and
the SRAM inputs see the port. ``flow/views_physical.tcl`` now stops on any
net that has a port's name without the port:

::

    Error: views_physical.tcl, 103 net scan_out[0] is not on port scan_out[0], so the netlist would join them

The placed databases of place-8u and of the current build both stop
there, so ``make views`` fails until the scan stitch renames that net.
views-est and views-read used a copy of the test database with the net
renamed to ``scan_out_0_tie``. Read back that way, the netlist, the SPEF
and each written SDC gave exactly the database session's slack (function
at SS: setup -78.1 ps, hold -49.4 ps; shift at SS: setup 1,856.1 ps,
hold -49.4 ps, on the unrepaired test tree), and the only unannotated
drivers were the four unused read-data bits of the kernel store.

Parasitics and derates
----------------------

The kit has one extraction rule set, so the SS, TT and FF SPEF files are
the same. The rules hold no via resistance, and OpenRCX adds none from
the cut layers either. In views-crop, the window's total resistance was
556,369.3 ohm both with the cut layers set to the platform's via
resistance and without it, so the script does not set them.

The models carry no on-chip variation derate. In views-est the timer gave
``so_valid`` a clock-to-output of 783.3 ps with the 5% derates and
746.0 ps without, and the SS model's arc at 5.76 fF is 746.3 ps.

Not tested
----------

- Extraction of the whole routed block, its run time and its SPEF size:
  only the window of views-crop was extracted.
- The views of a tree built and repaired by the flow's own clock tree
  stage, and of the filled final database.
- The GDS copy, which ran on a stand-in file.
- The abstract in a chip-level router, and the models in a chip-level
  sign-off run.

Views of the routed design (views-routed)
-----------------------------------------

``make views THREADS=2`` on the final database of eco-2 (87,870 cells,
routed and filled), with extracted parasitics, beside the sign-off run
signoff-3; 6 minutes in all. Each corner was written in a session of its
own. Read from the logs:

.. list-table::
   :header-rows: 1

   * - view
     - result
   * - ``sova.gds``, ``sova.lef``, ``sova.v``
     - copied GDS; abstract with the PLL keep-out blocked on M1 to M7;
       netlist without the 30 physical-only masters
   * - ``sova_SS/TT/FF.spef``
     - 89,996 nets each
   * - ``sova_SS/TT/FF.lib``
     - 189 pins, every signal pin with an arc; clock tree path 318.6 to
       415.2 ps at SS, 234.8 to 311.3 ps at TT, 187.7 to 251.9 ps at FF
   * - ``sova_func.sdc``
     - as read on the layout: setup -12.8 ps at SS, hold +4.0 ps at FF
   * - ``sova_shift.sdc``
     - setup +1,712.4 ps at SS, hold +4.0 ps at FF

The views were not read back in fresh sessions for this run (the
views-read step above was done on the placed database only).
