Integration notes
=================

The drive SoC carries two ``sova`` blocks, one per actuator. Each is a
flat hard macro with its own clock from the channel PLL and no other
clock. This page tells you what the block expects of its neighbours.

Placement in the channel
------------------------

The channel PLL sits in the south-west corner of the block's outline.
Placement and routing on M1 to M7 are blocked over the PLL area and a
3 um halo around it, so you can drop the PLL there and route its own
wiring on those layers. M8 and M9 carry the block's power mesh over the
whole outline, the PLL area included.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - neighbour
   * - west, above the PLL area
     - ``smp_``
     - front end (adjacent)
   * - east
     - ``so_``
     - LDPC decoder
   * - north
     - ``cmd_``, ``sts_``, ``rst_n``
     - retry controller (across the die)
   * - south, east of the PLL area
     - ``clk``, then ``scan_``
     - channel PLL, test controller

Timing budgets at the boundary
------------------------------

Port delays are counted from the mean clock arrival at the block's
registers, so the budgets below hold whatever insertion delay the
block's clock tree has. The block is timed with every input driven by
``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget outside the block
   * - ``smp_valid``, ``smp_data``
     - ``func``
     - input 470 ps
   * - ``so_valid``, ``so_first``, ``so_data``
     - ``func``
     - output 590 ps
   * - ``so_ready``
     - ``func``
     - input 590 ps
   * - ``cmd_valid``, ``cmd_data``, ``sts_ready``, ``rst_n``
     - ``func``
     - input 640 ps
   * - ``cmd_ready``, ``sts_valid``, ``sts_data``
     - ``func``
     - output 590 ps
   * - every port
     - ``shift``
     - 4.0 ns in and out, 10 ns clock

Test
----

Hold ``scan_en`` at 0 in functional operation. In scan shift, the eight
chains run from ``scan_in[i]`` to ``scan_out[i]`` at up to 100 MHz. The
chains are built from ``SDFHx1_ASAP7_75t_R`` flip-flops, whose only
output is inverted, so a chain inverts each bit once for each flip-flop
that it passes. The chain lengths and the inversion count of each chain
are in the scan report of the layout build.

Two blocks on one die
---------------------

The two blocks share nothing. Each has its own retry controller port, its
own decoder link and its own reset. A reset of one block leaves the other
running.

Power
-----

The block takes VDD and VSS on its M9 straps under the SoC's power bumps,
which stand 50 um apart for each rail. The static drop inside the block
is held to 3% of the supply on each rail with each capture and
soft-output SRAM at 3 mW and the kernel store at 2 mW.

Hand-off views
--------------

``make views`` writes the block's views from the routed, filled database
into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``sova.gds``
     - layout
   * - ``sova.lef``
     - abstract with pins, ``VDD`` and ``VSS`` on the M9 straps
   * - ``sova_SS.lib``, ``sova_TT.lib``, ``sova_FF.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
   * - ``sova.v``
     - netlist, without taps and fillers
   * - ``sova_SS.spef``, ``sova_TT.spef``, ``sova_FF.spef``
     - extracted parasitics
   * - ``sova_func.sdc``, ``sova_shift.sdc``
     - the block's constraints in each mode

The abstract obstructs every layer over the whole outline, except the PLL
area with its halo on M1 to M7 and on the implant layers, where you place
and route the PLL. M8 and M9 stay obstructed there, because the block's
grid crosses the corner.

Each model was written in a session with only its own corner loaded, from
the functional constraints without input drivers, so you add your own
driver at every input. The models carry no on-chip variation derate, so
your own derate applies to their arcs as to any cell. The clock insertion
delay of the block is given on ``clk`` as ``min_clock_tree_path`` and
``max_clock_tree_path``. Your clock tree must reach the block's ``clk``
pin that much earlier than your own registers. The models also hold the
arcs of scan shift, including the path from ``scan_en`` to ``scan_out``,
so you must hold ``scan_en`` at 0 by case analysis in your functional mode.

The kit has one extraction rule set, so the three SPEF files are equal,
and the extracted vias carry no resistance. For flat timing, you read
``sova.v`` for the instance, each SPEF with ``read_spef -path`` and the
instance's name, and the block's SDC of the mode. The port delays in the
SDC count from one register's clock pin, the one nearest the mean clock
arrival, so that the budgets hold whatever insertion delay the tree has.
