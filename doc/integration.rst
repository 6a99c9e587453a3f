Integration notes
=================

The drive SoC carries two copies of the ``sova`` block, one per actuator.
Each is a flat hard macro with one clock from the channel PLL, and the
two share nothing: each has its own retry controller link, decoder link
and reset, and a reset of one leaves the other running.

The block comes as two designs with the same outline, pins and macro
placement. ``sova`` is the frozen design. ``sova_eco`` adds the
extrinsic scale of the specification's Late change section as an ECO on
the frozen layout, and is the one to integrate at 850 MHz: both are signed off
(run release-9, runs/release.rst). A third design, ``sova_950``, is the
late change at 950 MHz in the same place, signed off in run fanout-2
(section Speed grade sova_950 below). Figures below come from run
views-r9 (the views of the three designs' databases of run release-9,
runs/views.rst), for ``sova_950`` from run views-f2 (the views of its
database of run fanout-2), and from the sign-off runs named beside
them.

Hand-off views
--------------

``make views`` writes the views of both designs, ``make views-sova`` and
``make views-sova_eco`` one each. The folders are ``build/views/sova``
and ``build/views/sova_eco``. Each file has the same name in both.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``sova.gds``
     - layout, top cell ``sova``
   * - ``sova.lef``
     - abstract of the macro ``sova``, class ``BLOCK``
   * - ``sova_SS.lib``, ``sova_TT.lib``, ``sova_FF.lib``
     - timing models, libraries ``DESIGN_CORNER`` (``sova_SS``,
       ``sova_eco_SS``), cell ``sova``
   * - ``sova.v``
     - netlist without taps and fillers
   * - ``sova_SS.spef``, ``sova_TT.spef``, ``sova_FF.spef``
     - extracted parasitics
   * - ``sova_func.sdc``, ``sova_shift.sdc``
     - the block's constraints in each mode
   * - ``read_*.txt``
     - results of reading each view back

The make targets read every view back in fresh sessions and fail on any
error or warning on a view, so a folder whose ``read_*.txt`` files are
all present has passed. The SRAMs' GDS cells are empty in the kit, so
the SRAM layouts must be merged at the chip level.

Outline and the PLL area
------------------------

The outline is 362.340 x 181.170 um. The channel PLL takes the
south-west corner, 72.468 x 54.351 um. The block has no cells there and
no wiring on M1 to M7 within 3 um of it, so the abstract leaves x 0 to
75.492 um and y 0 to 57.510 um open on M1 to M7 and on the implant
layers. You place the PLL there and route it on those layers. M8 and M9
stay obstructed over the corner, because the block's power mesh crosses
it. Everywhere else, every layer from M1 to M9 is obstructed.

Pins
----

Every signal pin is a 0.024 um wide stub at the outline's edge.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position (um)
     - neighbour
   * - ``smp_valid``, ``smp_data[31:0]``
     - west, above the PLL area
     - M4
     - y 88.332 to 91.404
     - front end (adjacent)
   * - ``so_valid``, ``so_first``, ``so_data[63:0]``, ``so_ready``
     - east
     - M4
     - y 93.036 to 99.372
     - LDPC decoder
   * - ``cmd_valid``, ``cmd_data[31:0]``, ``cmd_ready``
     - north
     - M5
     - x 267.948 to 271.116
     - retry controller (across the die)
   * - ``sts_valid``, ``sts_data[31:0]``, ``sts_ready``
     - north
     - M5
     - x 271.212 to 274.380
     - retry controller
   * - ``rst_n``
     - north
     - M5
     - x 359.820
     - retry controller
   * - ``clk``
     - south, east of the PLL area
     - M5
     - x 77.484
     - channel PLL
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5
     - x 182.028 to 183.564
     - test controller

Clock
-----

``clk`` runs at 850 MHz (1,176 ps) in functional operation and at up to
100 MHz in scan shift. The block's tree reaches its registers with the
insertion delays below, which the models give as ``min_clock_tree_path``
and ``max_clock_tree_path`` on ``clk``. Your tree must reach the block's
``clk`` pin that much earlier than your own registers on the same paths.

.. list-table::
   :header-rows: 1

   * - design
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - source
   * - ``sova``
     - 290.6 to 412.6
     - 216.0 to 322.1
     - 175.3 to 272.0
     - views-r9, ``sova_CORNER.lib``
   * - ``sova_eco``
     - 292.3 to 398.9
     - 217.5 to 308.0
     - 176.7 to 258.3
     - views-r9, ``sova_CORNER.lib``

The mean clock arrival at the registers at SS was 333 ps with 96 ps of
skew in ``sova`` and 334 ps with 81 ps of skew in ``sova_eco`` (both
release-9). The late change routed every signal net again, the clock's
included, so its models' insertion delays differ from the frozen
design's (at SS the shortest lies 1.7 ps later and the longest 13.7 ps
earlier), with the mean arrival unchanged. A chip built for ``sova``'s
models must be timed again with ``sova_eco``'s.

Constraints by mode
-------------------

Port delays count from the mean clock arrival at the block's registers,
so the budgets below hold whatever insertion delay the block's tree has.
The written SDC names the register clock pin nearest that mean
(``u_acs/metric[105]$_SDFF_PP0_/CLK`` for ``sova`` and
``u_branch/error[386]$_SDFF_PP0_/CLK`` for ``sova_eco`` in views-r9) as the reference pin
of every port delay. The block is timed with every input
driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF, with
35 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation
(10% on the SRAMs).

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
   * - ``scan_en`` (held at 0), ``scan_in``, ``scan_out``
     - ``func``
     - input 470 ps, output 590 ps
   * - every port
     - ``shift``
     - 4,000 ps in and out, 10,000 ps clock

In ``func``, ``scan_en`` is held at 0 by case analysis. In ``shift`` it
is free. No other exception applies inside the block.

Timing models
-------------

Each model was written in a session with only its own corner loaded, from
the functional constraints without input drivers and with ``scan_en``
free. You therefore add your own driver at every input, and the models
also hold the arcs of scan shift, including ``scan_en`` to the scan
flops. You must hold ``scan_en`` at 0 by case analysis in your functional
mode, because its arcs at the functional period do not apply there.

.. list-table::
   :header-rows: 1

   * - corner
     - process, voltage, temperature
     - block timing
   * - SS
     - slow, 0.63 V, 100 C
     - setup and hold
   * - TT
     - typical, 0.70 V, 25 C
     - setup and hold
   * - FF
     - fast, 0.77 V, 0 C
     - hold

The models carry no on-chip variation derate, so your own derate applies
to their arcs as to any cell. The SRAMs have a typical view only, which
was used at every corner, so every figure that rests on an SRAM arc is
an estimate. No port arc passes through an SRAM, since every port is
registered.

The time that each model leaves to the chip, read back in a top of one
instance at zero outside delay with an ideal clock at ``clk`` (setup
slack at SS, views-r9, ``read_model_SS.txt``): 1,016.6 ps on ``smp_``,
954.1 ps on the soft outputs, 765.5 ps on ``so_ready``, 844.2 ps on
``cmd_valid`` and ``cmd_data``, 857.8 ps on ``sts_ready`` and 900.3 ps on
``rst_n``. For ``sova_eco``: 1,014.3 ps on ``smp_``, 958.6 ps on the soft
outputs, 774.3 ps on ``so_ready``, 841.9 ps on ``cmd_valid`` and
``cmd_data``, 857.5 ps on ``sts_ready`` and 892.1 ps on ``rst_n``.

For flat timing, read ``sova.v`` for each instance, each corner's SPEF
with ``read_spef -path`` and the instance's name, and the block's SDC of
the mode. The kit has one extraction rule set, so the three SPEF files
are equal, and the extracted vias carry no resistance.

Block slack
~~~~~~~~~~~

Read back from the netlist, SPEF and SDC, equal to the layout's. (e) marks
an estimate whose worst path ends on an SRAM.

.. list-table::
   :header-rows: 1

   * - design
     - func setup SS
     - func hold FF
     - shift setup SS
     - shift hold FF
   * - ``sova`` (views-r9)
     - +8.7 ps
     - +0.7 ps
     - +1,712.1 ps
     - +0.7 ps
   * - ``sova_eco`` (views-r9)
     - +8.2 ps
     - +3.6 ps
     - +1,712.7 ps
     - +3.6 ps

Power
-----

The block takes ``VDD`` and ``VSS`` on its M9 straps, which are 1.6 um
wide, run the whole height (y 0.531 to 180.639 um) and stand 10.8 um apart
on each net. ``VDD`` straps start at x 5.34 um and ``VSS`` straps at
x 2.14 um, 34 and 35 of them. The abstract gives them as the supply
pins.

The block's static drop was analysed with the SoC's power bumps as the
feed points. Each rail's bumps stand 50 um apart with 16 um pads, the
``VDD`` pads centred at x = 25 + 50i and y = 25 + 50j um and the ``VSS``
pads at x = 50 + 50i and y = 50 + 50j um in the block's coordinates. Each
pad feeds the M9 straps of its net under it, which gives the 44 ``VDD``
and 30 ``VSS`` source points in the block's sign-off configuration. If
your bumps fall elsewhere over the block, the block's drop must be
analysed again with them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sova`` (release-9)
     - ``sova_eco`` (release-9)
   * - power at the sustained workload, TT
     - 64.4 mW
     - 65.5 mW
   * - static drop in the block, worst rail
     - 1.66% (11.6 mV)
     - 1.75% (12.3 mV)

The limit of 3% applies to the block alone, from the M9 feed points to
the cells. The drop of the chip's own grid from the bumps to those points
adds to it, so the chip's share must be held to what its own budget
allows above the block's.

Test
----

Hold ``scan_en`` at 0 in functional operation. In scan shift the eight
chains run from ``scan_in[i]`` to ``scan_out[i]`` at up to 100 MHz, and
each ``scan_out`` is ANDed with ``scan_en``, so it is 0 in functional
operation. The chains are built from ``SDFHx1_ASAP7_75t_R`` flip-flops,
whose only output is inverted, so a chain of odd length returns its input
inverted.

.. list-table::
   :header-rows: 1

   * - chain
     - ``sova`` flops
     - ``sova`` output
     - ``sova_eco`` flops
     - ``sova_eco`` output
   * - 0 to 3
     - 1,149 each
     - inverted
     - 1,149 each
     - inverted
   * - 4
     - 1,148
     - as shifted in
     - 1,149
     - inverted
   * - 5
     - 1,148
     - as shifted in
     - 1,148
     - as shifted in
   * - 6
     - 1,148
     - as shifted in
     - 1,149
     - inverted
   * - 7
     - 1,148
     - as shifted in
     - 1,148
     - as shifted in

The lengths of ``sova`` come from the scan stitch report
(``build/flow/4_scan_chains.txt``), 9,188 flops in all. The late change
joins each of its two ``extrinsic_scale`` flip-flops to one of the
shortest chains, after the nearest flip-flop there on the same clock:
``extrinsic_scale[0]`` to chain 4 and ``extrinsic_scale[1]`` to chain 6,
9,190 flops in all, written to
``build/eco/flow/patch/7_1_scan_chains.txt`` (run release-9). The scan
shift simulation flushes every chain of both designs through the routed
netlist (run release-8).

Speed grade sova_950
--------------------

``sova_950`` is the late change's RTL laid out anew at 950 MHz (1052.6
ps) in the frozen design's outline, pin placement, macro placement, PLL
area and power straps, so that it takes the same place in the chip as
``sova`` and ``sova_eco``. Everything above holds for it but what this
section gives. It is signed off (run fanout-2, runs/speed_grade.rst),
and its figures come from that sign-off run and from run views-f2
(``make views-sova_950``, folder ``build/views/sova_950``, libraries
``sova_950_SS``, ``sova_950_TT`` and ``sova_950_FF``).

- Pins: the same ports, pins, layers, positions and order as ``sova``
  (sign-off's frozen check: 0 changes against ``sova``'s routed
  database), and the same abstract outline and keep-out.
- Clock: 1052.6 ps in ``func``; ``shift`` stays at 100 MHz. The tree is
  built of SLVT buffers. Insertion delays from the models: 268.5 to
  362.4 ps at SS, 207.4 to 284.3 ps at TT, 174.6 to 248.1 ps at FF. The
  mean arrival at the registers at SS is 298 ps with 60 ps of skew,
  36 ps earlier than ``sova_eco``'s, so a chip balanced for
  ``sova_eco`` must be timed again with these models.
- Constraints: the port budgets in ps are ``sova``'s, out of a cycle
  that is 123.4 ps shorter; the written SDC's reference pin is
  ``u_branch/error[386]$_SDFF_PP0_/CLK``.
- Time that the models leave to the chip at SS (``read_model_SS.txt``):
  867.3 ps on ``smp_``, 847.1 ps on the soft outputs, 758.2 ps on
  ``so_ready``, 814.3 ps on ``cmd_valid`` and ``cmd_data``, 818.3 ps on
  ``sts_ready`` and 834.6 ps on ``rst_n``.
- Block slack, read back from the netlist, SPEF and SDC and equal to the
  layout's: ``func`` setup +15.1 ps at SS and hold +2.9 ps at FF;
  ``shift`` setup +1,732.0 ps at SS and hold +2.9 ps at FF.
- Power: 75.0 mW at the sustained workload at TT and 950 MHz, 2.0 mW of
  it leakage, with each SRAM at its figure scaled to the clock (3.353 mW
  for a 256x128, 2.235 mW for the 64x256); static drop 2.01% (14.1 mV)
  with the same bumps as above.
- Test: eight chains of 1,149 flops (chains 0 to 5, inverted at
  ``scan_out``) and 1,148 flops (chains 6 and 7, as shifted in), 9,190
  in all (``build/sova_950/flow/4_scan_chains.txt``). 614 of them are
  ``SDFHx1_ASAP7_75t_SL``, which behaves as the RVT flop.

What was not checked
--------------------

- The abstract has not been used by a chip-level placer or router, and it
  carries no antenna values, so antenna rules on nets that cross the
  block's edge are not checked by a router that reads only the abstract.
- The models have not been used in a chip-level sign-off run, and flat
  timing of a chip with the block's netlist and SPEF under an instance
  path has not been run.
- The SRAM arcs are typical only at every corner, and the extracted vias
  have no resistance.
- The PLL's own placement, routing and supply inside the opened corner
  are the chip's and were not checked with the block.
