Hand-off views
==============

``make views-sova`` and ``make views-sova_eco`` (both together with
``make views``) write each design's views into a folder of its own,
``build/views/sova`` and ``build/views/sova_eco``. The database and GDS of
each design are set by ``VIEWS_DATABASE_sova``, ``VIEWS_GDS_sova``,
``VIEWS_DATABASE_sova_eco`` and ``VIEWS_GDS_sova_eco``. Three scripts
write the views: ``flow/views_physical.tcl`` (abstract and netlist),
``flow/views_timing.tcl`` (SPEF and timing model, one session a corner)
and ``flow/views_sdc.tcl`` (the SDC of each mode as read on the layout,
with the layout's slack kept beside it). ``flow/views_read.tcl`` and
``flow/views_read_gds.py`` then read every view back in fresh sessions,
and the target fails on an error or a warning on a view.

Frozen design (views-sova)
--------------------------

Run views-sova is

::

    make -j2 views-sova -o build/flow/6_final.odb -o build/flow/6_final.gds THREADS=2

on ``build/flow/6_final.odb`` and ``6_final.gds``, the fill of the
detailed route that signoff-quick read (runs/signoff_second.rst). The
``-o`` options kept make from rebuilding the flow from its stamps, since
flow scripts of the same checkout were being edited at the time. Two
sessions of two threads ran at a time. The views and their read-back
took 5 min 22 s. The read-back script was then changed (kit warnings
counted apart, SRAM paths marked) and the read-back alone rerun. Of those
reruns, one failed because the script was edited while a session was
reading it (``invalid command name "}"``), one on a property that OpenSTA
lacks (``pin objects do not have a object_type property``), and the last
passed in 1 min 55 s. Its results are given here.

.. list-table::
   :header-rows: 1

   * - file
     - size
     - result
   * - ``sova.gds``
     - 173,341,836 bytes
     - copy of ``6_final.gds``
   * - ``sova.lef``
     - 33,027 bytes
     - 362.34 x 181.17 um, 187 signal pins, ``VDD`` on 34 and ``VSS`` on
       35 M9 straps, PLL keep-out x 0 to 75.492 um and y 0 to 57.510 um
       opened on M1 to M7 and the implant layers
   * - ``sova.v``
     - 13,027,805 bytes
     - 87,461 instances, without the 30 physical-only masters
   * - ``sova_SS.spef``, ``sova_TT.spef``, ``sova_FF.spef``
     - 153,267,923 bytes each
     - 89,569 nets each, equal, since the kit has one rule set
   * - ``sova_SS.lib``, ``sova_TT.lib``, ``sova_FF.lib``
     - 173,928, 173,801 and 173,527 bytes
     - 189 pins, every signal pin with an arc
   * - ``sova_func.sdc``, ``sova_shift.sdc``
     - 77,482 and 77,627 bytes
     - port delays from ``u_acs/metric_diff[135]$_SDFF_PP0_/CLK``, the
       register nearest the mean clock arrival

Clock insertion written into the models (``min_clock_tree_path`` and
``max_clock_tree_path`` of ``clk``, the largest value of each table):

.. list-table::
   :header-rows: 1

   * - corner
     - minimum (ps)
     - maximum (ps)
   * - SS
     - 310.1
     - 414.4
   * - TT
     - 234.0
     - 310.8
   * - FF
     - 186.7
     - 251.4

Read-back
---------

Every session starts from nothing and reads the kit's LEF first.

.. list-table::
   :header-rows: 1

   * - session
     - reads
     - checks
   * - ``read_gds`` (KLayout)
     - ``sova.gds``, ``sova.lef``
     - one top cell with the abstract's name, inside its outline, no
       empty cell but the SRAMs
   * - ``read_model_SS``, ``_TT``, ``_FF``
     - ``sova.lef``, the kit's Liberty of the corner and ``sova_CORNER.lib``
     - the abstract is a block with ``VDD`` and ``VSS`` and every pin on
       an edge; the model has the same signal pins; a top of one
       instance links, its constraints and ``check_setup`` give nothing,
       and a path is found through every interface
   * - ``read_netlist_func``, ``_shift``
     - ``sova.v`` with the kit at SS, TT and FF, the three SPEF files with
       ``read_spef -corner``, ``sova_MODE.sdc``
     - link, SPEF and SDC without a warning, ``check_setup`` clean, no
       loaded driver without parasitics, and setup and hold at SS and FF
       within 0.5 ps of the layout session's

Every session passed. The read-back reported no warning on a view. The
kit's own Liberty gave 32 warnings in each netlist session, where three
corners are loaded: its FF cells have arcs that its SS cells lack
(STA-1111), and the SRAM libraries have the same name at each corner
(STA-1140). These are counted and listed apart and do not fail the
target. The four drivers without parasitics are the unused read-data
bits 252 to 255 of the kernel store (``u_kernel.u_sram.u_macro/rd_out``),
which drive nothing.

::

    GDS top cell sova, 362.340 x 181.170 um, inside the abstract's 362.34 x 181.17 um
    1937971 instances of 137 cells, SRAMs fakeram7_64x256 1, fakeram_256x128 14
    netlist sova: 87461 instances, linked with no warning
    parasitics SS, TT, FF: 4 unannotated drivers, none of them loaded

Slack of the netlist, SPEF and SDC read back, against the layout session
of ``flow/views_sdc.tcl``. Figures marked (e) are estimates, since their
worst path starts or ends on an SRAM, whose Liberty has a typical view
only:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup (ps)
     - hold (ps)
     - layout session
   * - func SS
     - -19.1
     - +18.5
     - the same
   * - func TT
     - +180.8
     - +5.2
     - not timed there
   * - func FF
     - +261.6
     - -7.0 (e)
     - the same
   * - shift SS
     - +1,740.4
     - +18.5
     - the same
   * - shift TT
     - +1,816.2
     - +5.2
     - not timed there
   * - shift FF
     - +1,859.0
     - -7.0 (e)
     - the same

These equal the figures of signoff-2 (setup -19.1 ps at SS, hold -7.0 ps
at FF on capture SRAM 8's ``we_in``, TT setup +180.2 ps, shift setup
+1,740 ps) within 0.6 ps.

Slack of the models (ps) in a top of one instance at zero outside delay, with
an ideal clock at the block's ``clk`` and ``scan_en`` held low. The setup
slack is the time that the block leaves to the chip on each interface:

.. list-table::
   :header-rows: 1

   * - interface
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - ``smp_``
     - 1,031.3
     - 188.0
     - 1,081.6
     - 120.0
     - 1,111.1
     - 83.0
   * - ``so_valid``, ``so_first``, ``so_data``
     - 994.2
     - 218.1
     - 1,062.2
     - 142.5
     - 1,100.5
     - 106.6
   * - ``so_ready``
     - 762.9
     - 177.5
     - 881.5
     - 120.6
     - 952.1
     - 89.4
   * - ``cmd_valid``, ``cmd_data``
     - 863.8
     - 175.6
     - 976.7
     - 119.0
     - 1,040.6
     - 81.2
   * - ``cmd_ready``
     - 1,014.8
     - 269.0
     - 1,069.5
     - 180.4
     - 1,100.1
     - 137.4
   * - ``sts_valid``, ``sts_data``
     - 997.5
     - 253.0
     - 1,057.5
     - 169.6
     - 1,090.4
     - 130.0
   * - ``sts_ready``
     - 823.9
     - 166.6
     - 943.8
     - 110.6
     - 1,010.4
     - 78.0
   * - ``rst_n``
     - 850.8
     - 177.1
     - 945.3
     - 120.4
     - 996.4
     - 88.5
   * - ``scan_in``
     - 1,043.5
     - 141.7
     - 1,060.7
     - 106.7
     - 1,080.7
     - 82.1
   * - ``scan_out``
     - 769.4
     - 300.1
     - 885.9
     - 200.9
     - 952.1
     - 151.1

Every port of the block is registered, so no arc of the models runs
through an SRAM, but the models were written with the same typical-only
SRAM view in the session, and the clock insertion that they carry was
not split into register and SRAM clock pins.

Bad inputs
----------

The read-back was run once on a folder ``build/views/bad`` that linked
the good views of views-sova and replaced two of them, with
``THREADS=2 VIEW_DESIGN=sova VIEWS_DIR=build/views/bad`` and
``VIEW_READ=model VIEW_CORNER=SS`` or ``VIEW_READ=netlist VIEW_MODE=func``.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - ``sova.lef`` cut after 814 of its 1,629 lines
     - exit 1: ``[ERROR ODB-0292] LEF data from build/views/bad/sova.lef is
       discarded due to errors``, after ``LEFPARS-1`` at line 815
   * - ``sova_func.sdc`` with ``set_input_delay 100 -clock [get_clocks
       {clk}] [get_ports {smp_strobe}]`` appended
     - exit 1: ``[WARNING STA-0366] port 'smp_strobe' not found.``, then
       ``warnings while reading the views: 1``

Neither session wrote its summary file, so make would not have taken
either read-back as passed. The first attempt at both failed for another
reason (``THREADS`` not set in the environment), which is why the
commands above name it. Both were run again with the final read-back
script, with the same results. A read-back whose slack differs from the
layout's was not tried on a bad input.

Late change (views-eco)
-----------------------

Run views-eco is ``make views-sova_eco FLOW_DIR=DIR
THREADS=4`` in the release clone at commit 5ab2203, on the late change's
``build/eco/flow/6_final.odb`` and ``6_final.gds`` of run release-6, while
that clone's ``make signoff`` ran its own scripts; ``FLOW_DIR`` put the
view scripts' stamps in a folder of their own so as not to race that
make (``DIR`` a scratch folder outside the clone). Every target passed.

.. list-table::
   :header-rows: 1

   * - file
     - size
     - result
   * - ``sova.gds``
     - 174,487,964 bytes
     - top cell ``sova``, 362.340 x 181.170 um, inside the abstract;
       1,945,510 instances of 149 cells, 15 SRAMs
   * - ``sova.lef``
     - 33,211 bytes
     - 187 signal pins on the same sides as ``sova``'s, ``VDD`` and
       ``VSS``, PLL keep-out opened on M1 to M7 and the implant layers
   * - ``sova.v``
     - 13,177,183 bytes
     - 88,692 instances, linked with no warning, without the 30
       physical-only masters
   * - ``sova_SS.spef``, ``sova_TT.spef``, ``sova_FF.spef``
     - 153,172,933 bytes each
     - 90,800 nets; 4 unannotated drivers, none of them loaded
   * - ``sova_SS.lib``, ``sova_TT.lib``, ``sova_FF.lib``
     - 173,929, 173,757 and 173,477 bytes
     - 189 pins, every signal pin with an arc; clock insertion 297.5 to
       417.8 ps at SS, 221.7 to 325.8 at TT, 180.4 to 274.6 at FF
   * - ``sova_func.sdc``, ``sova_shift.sdc``
     - 76,366 and 76,511 bytes
     - port delays from ``u_branch/error[468]$_SDFF_PP0_/CLK``

Read back, the netlist, SPEF and SDC gave the layout session's slack:
func setup +13.2 ps at SS and hold +4.9 ps at FF, shift setup +1,823.1 ps
at SS and hold +4.5 ps at FF (TT: func +206.0 and +12.1 ps), with no
warning on a view. The models in a top of one instance at SS left
1,027.4 ps on the samples, 965.7 ps on the soft outputs, 860.1 ps on
``so_ready``, 877.0 ps on the commands, 869.0 ps on ``sts_ready``, 888.7
ps on ``rst_n``, 1,035.5 ps on ``scan_in`` and 771.6 ps on ``scan_out``.

Earlier runs
------------

These runs decided the form of the scripts. views-est and views-driver
ran on the placed database of place-8u with a test clock tree and
estimated parasitics (``VIEWS_PARASITICS=estimate``).

.. list-table::
   :header-rows: 1

   * - run
     - finding
     - effect on the scripts
   * - views-driver
     - ``write_timing_model`` counts the input drivers, the clock port's
       included, into the model: 33 to 46 ps more at SS (minimum clock
       insertion 521.7 against 477.5 ps)
     - ``constraints/sova_views.sdc`` reads the functional constraints
       without ``set_driving_cell`` and with ``scan_en`` free
   * - views-corners
     - with SS and FF in one session, the FF model took the slow
       clock-to-output (700.0 to 1,031.0 ps at 5.76 fF, against 388.3 to
       595.6 ps with FF alone)
     - one session a corner
   * - views-est
     - the tie net that kept the name ``scan_out[0]`` was printed as the
       port's bit, joining two drivers in the netlist
       (``STA-1650 ... net scan_out[0] not found`` on reading the SPEF)
     - ``flow/views_physical.tcl`` stops on a net with a port's name but
       not the port; the scan stitch has since renamed it
   * - views-crop
     - OpenRCX gave the same resistance with and without the platform's
       via resistance on the cut layers (556,369.3 ohm on a 25 x 25 um
       window)
     - the cut layers are left as they are
   * - views-routed
     - the views of the closing ECO's database, not read back
     - replaced by views-sova

The models carry no on-chip variation derate: in views-est the timer gave
``so_valid`` 783.3 ps with the 5% derates and 746.0 ps without, and the
SS model's arc was 746.3 ps.

views-eco-r8: the late change of release 1.0.1
----------------------------------------------

``make views-sova_eco THREADS=4`` in the clean clone of commit 6fad059
that made run release-8, on ``sova_eco``'s database of that run: exit 0,
every view read back with no warning on a view. Insertion delays 297.6
to 418.4 ps at SS, 221.8 to 326.3 ps at TT, 180.5 to 275.1 ps at FF. The
netlist, SPEF and SDC read back equal to the layout: ``func`` +13.2 ps
setup at SS and +6.4 ps hold at FF, ``shift`` +1,823.2 ps and +5.5 ps.
The GDS read back with top cell ``sova``, 362.340 x 181.170 um. These
replace views-eco, which were release 1.0's database's. The views' own
timing of hold at FF is 1.2 ps over sign-off's +5.2 ps on the same
database.

views-950: the speed grade
--------------------------

``make views-sova_950 THREADS=4`` in the speed grade's work tree, on the
database that signoff-950 signed off, with the generated copies of the
view scripts (functional constraints ``constraints/sova_950_func.sdc``,
model constraints ``constraints/sova_950_views.sdc``, the models' read-back
timed at 1052.6 ps): exit 0, every view read back with no warning on a
view. Insertion delays 284.7 to 377.3 ps at SS, 219.5 to 295.0 ps at TT,
185.5 to 257.4 ps at FF. The netlist, SPEF and SDC read back equal to
the layout: ``func`` +16.4 ps setup at SS and +2.0 ps hold at FF,
``shift`` +1,775.5 ps and +2.0 ps. The GDS read back with top cell
``sova``, 362.340 x 181.170 um, 14 256x128 SRAMs and one 64x256. Before
the run, ``make -n views-sova views-sova_eco`` printed the same commands
for the frozen designs at the commits before and after the view rules
took per-design scripts.

Not run or not checked
----------------------

- The abstract in a chip-level placer and router, and the models in a
  chip-level sign-off run. The abstract carries no antenna values.
- Flat timing of a chip with the block's netlist and SPEF under an
  instance path (``read_spef -path``); only the block alone was read.
- The via resistance, which the extraction rules do not hold.

views-r9: the three designs of release-9
----------------------------------------

In the clone of run release-9, ``make -j2 views-sova``, ``views-sova_eco``
and ``views-sova_950`` with ``THREADS=2`` and ``-o`` on each final
database and GDS (so that make rebuilt no stage), on the databases that
release-9 signed off (``sova``, ``sova_eco``) and that it failed on slew
(``sova_950``, commit 715cba6). Every target exited 0: every view was
read back with no warning on a view, and the timing read back from the
netlist, SPEF and SDC equalled the layout's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sova``
     - ``sova_eco``
     - ``sova_950``
   * - insertion delay at SS (models)
     - 290.6 to 412.6 ps
     - 292.3 to 398.9 ps
     - 268.6 to 362.2 ps
   * - func setup at SS, hold at FF
     - +8.7, +0.7 ps
     - +8.2, +3.6 ps
     - +21.7, +2.8 ps
   * - shift setup at SS
     - +1,712.1 ps
     - +1,712.7 ps
     - +1,731.4 ps
   * - reference pin of the port delays
     - ``u_acs/metric[105]``
     - ``u_branch/error[386]``
     - ``u_acs/metric_diff[13]``

The views' hold at FF on ``sova_eco`` reads 3.6 ps against sign-off's
3.3 ps.

views-f2: the speed grade after the fanout bound
------------------------------------------------

In the clone of run release-9, ``make -j2 views-sova_950 THREADS=2`` with
``-o`` on the final database and GDS of run fanout-2, the database that
sign-off passed (runs/speed_grade.rst), after the views of views-r9 were
moved aside so that every view was written again. The target exited 0:
every view was read back with no warning on a view, and the timing read
back from the netlist, SPEF and SDC equalled the layout's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sova_950``
   * - insertion delay (models)
     - 268.5 to 362.4 ps at SS, 207.4 to 284.3 ps at TT, 174.6 to
       248.1 ps at FF
   * - func setup at SS, hold at FF
     - +15.1, +2.9 ps
   * - shift setup at SS
     - +1,732.0 ps
   * - reference pin of the port delays
     - ``u_branch/error[386]``
   * - time left to the chip at SS (``read_model_SS.txt``)
     - 867.3 ps on ``smp_``, 847.1 ps on the soft outputs, 758.2 ps on
       ``so_ready``, 814.3 ps on ``cmd_valid`` and ``cmd_data``,
       818.3 ps on ``sts_ready``, 834.6 ps on ``rst_n``

The views of ``sova`` and ``sova_eco`` are those of views-r9.
