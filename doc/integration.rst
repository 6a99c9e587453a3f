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
