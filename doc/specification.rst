Mamore-SOVA specification
=========================

Mamore-SOVA re-detects one captured sector of a HAMR read channel on each
retry. It holds the sector's 36,864 samples, fits a second-order Volterra
model of the media to the previous pass's decisions, and runs a
soft-output Viterbi detector that uses the fitted model. The block is one
flat ASAP7 level, ``sova``, clocked at 850 MHz (1.176 ns), with 15 SRAM
macros. The ports, packets and registers are in the interface
description. This page gives the function bit for bit, the units and
their pipeline, the pass schedule, the memories, the floorplan and the
clocking.

Function
--------

Bits and symbols
~~~~~~~~~~~~~~~~

A written bit b (0 or 1) is the symbol a = 2b - 1, so bit 1 is +1 and
bit 0 is -1. Samples y are signed 8-bit values. Coefficients are signed
12-bit values in units of 1/8 of a sample step. Every sum below is exact
unless a saturation is named. ``sat_n(x)`` clamps x to the n-bit two's
complement range, and ``x >> s`` is an arithmetic shift (rounding toward
minus infinity).

Media model
~~~~~~~~~~~

The model gives the expected sample at step k, in eighths, as

  E_k = sum over i = 0..10 of h_i a(k-i)
      + sum over i = 0..9 of g_i a(k-i) a(k-i-1)

A coefficient set is 21 coefficients, c_0..c_10 = h_0..h_10 and
c_11..c_20 = g_0..g_9. It fills one 256-bit kernel-store word, with
coefficient i in bits 12i+11:12i and bits 255:252 zero.

Trellis
~~~~~~~

The detector has ``NUM_STATES`` = 2^m states, m = 4 for 16 states or 3
for 8. The state after step k holds the m newest bits, b_k in the most
significant bit down to b_(k-m+1) in bit 0. From state s, bit b_(k+1)
leads to state t = (b_(k+1) << (m-1)) | (s >> 1). The two predecessors of
t are p_x = ((t << 1) mod 2^m) | x for x = 0 and 1, and x, the bit that
leaves the state, is the decision of t.

The branch from p_x to t has the (m+1)-bit pattern P = (t << 1) | x,
which holds b_(k+1) in bit m down to b_(k+1-m) in bit 0. The terms of the
model that fall inside the pattern form the expected-sample table:

  T[P] = sat_12( sum over i = 0..m of h_i a_i
               + sum over i = 0..m-1 of g_i a_i a_(i+1) )

where a_i is the symbol of bit m-i of P. The terms that reach past the
pattern (h_(m+1)..h_10 and g_m..g_9) are the tail. Each survivor corrects
for them from its own path: with S the survivor of p_x (below), a_i for
i > m is the symbol of bit i-m-1 of S, and

  tail = sum over i = m+1..10 of h_i a_i + sum over i = m..9 of g_i a_i a_(i+1)

The branch metric is the square of the error in half sample steps,
saturated to 8 bits before the square:

  D = 8 y_(k+1) - T[P] - tail
  e = sat_8(D >> 2)
  lambda = e * e                      (0 to 16,384)

Add, compare and select
~~~~~~~~~~~~~~~~~~~~~~~

Path metrics are 18-bit unsigned and wrap modulo 2^18. With
M_x = (PM(p_x) + lambda_x) mod 2^18 for the two predecessors of t, the
decision is d = 1 if (M_1 - M_0) mod 2^18 is 2^17 or more, else 0, and
PM(t) becomes M_d. The signed value of (M_0 - M_1) mod 2^18 as an 18-bit
number is delta, and the metric difference is its magnitude ``|delta|``.
Every path metric is 0 before step 0. The spread of the metrics is at
most m times the largest branch metric, 65,536 at 16 states, so the
modulo compare is always right with 18 bits.

Survivors and reliabilities
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every state keeps a survivor S of 32 bits and a reliability R_j of three
bits for each survivor bit j. Bit 0 is the newest. With d the decision of
t and q = ``min(7, |delta| >> rel_shift)``:

- S'(t) bit 0 is d, and bit j is bit j-1 of S(p_d) for j = 1..31.
- R'(t)_0 is q.
- For j = 1..15, R'(t)_j is min(R(p_d)_(j-1), q) where bit j-1 of S(p_0)
  and S(p_1) differ, else R(p_d)_(j-1).
- For j = 16..31, R'(t)_j is R(p_d)_(j-1).

This is the soft-output Viterbi algorithm with Hagenauer's update over a
window of 16 decisions, applied in the register exchange. The hard
decisions are taken 32 deep, and each reliability travels with its bit
for the rest of that depth. Before step 0 every survivor and reliability
bit is 0.

Steps and outputs
~~~~~~~~~~~~~~~~~

A pass runs steps k = 0 .. 36,864 + m + 30, one a cycle. Step k takes
sample y_k, and y_k = 0 for k of 36,864 or more, which flushes the
trellis. After step k, the soft output for bit n = k - m - 31 (when
0 <= n < 36,864) is bit 31 of the survivor of state 0 with its
reliability R_31: the 4-bit value is {bit, reliability}.

Fit
~~~

A pass with fit runs a decision-directed least-mean-squares fit over the
first 2,048 samples before it detects. Its decisions are bit 3 of the
previous pass's soft outputs 0 to 2,047, read from the soft-output store,
and a bit with a negative index is 0. The regressor of sample k is

  x_(k,i) = a(k-i)                       for i = 0..10
  x_(k,11+i) = a(k-i) a(k-i-1)           for i = 0..9

The fit keeps 21 accumulators of 20 bits (12 integer and 8 fraction
bits), wrapping modulo 2^20, which start at c_i << 8. The coefficient
read from an accumulator is its upper 12 bits, w >> 8. For k = 0..2,047::

  yhat_k = sum of c_i x_(k,i), with the accumulators after the updates
           of samples 0 .. k-4 (none for k < 4)
  err_k = sat_12(8 y_k - yhat_k)
  w_i  += x_(k,i) (err_k >> mu_shift)

The prediction trails the updates by four samples, which is the delayed
LMS that keeps the fit's recursion out of a single cycle. After the
updates of all 2,048 samples, the upper 12 bits of the accumulators are
the fitted set. The fit also sums err_k squared over the window into a
34-bit error power, which ``PASS_DONE`` returns.

A pass without fit uses the zone's set as read. A pass with fit uses the
fitted set, and with write-back also writes it to the zone.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - packet interface
     - ``sova_packet``
     - command parser, configuration registers, status packets
   * - pass sequencer
     - ``sova_control``
     - capture and pass rules, pass phases and counters, flags
   * - capture and replay
     - ``sova_capture``
     - assembles samples into 128-bit words, writes nine SRAMs, replays
       one sample a cycle
   * - kernel store
     - ``sova_kernel``
     - one zone a word in the 64x256 SRAM, gated clock
   * - fitter
     - ``sova_fitter``
     - delayed LMS with carry-save accumulators, error-power squarer
   * - expected samples
     - ``sova_expect``
     - the 2^(m+1)-entry table from the pass's set
   * - branch metrics
     - ``sova_branch``
     - tails, errors and squares, look-ahead candidates
   * - add-compare-select
     - ``sova_acs``
     - candidate select, add, modulo compare, select, metric differences
   * - soft-output Viterbi
     - ``sova_sova``
     - register-exchange survivors and reliabilities, soft outputs
   * - soft-output store
     - ``sova_softout``
     - packs 32 outputs a word, five SRAMs, drain, decisions for the fit

Trellis pipeline
~~~~~~~~~~~~~~~~

Two loops bind the detector to one step a cycle. The add-compare-select
loop runs from the decision register through the candidate select, the
metric add, the compare and the select back to the decision and metric
registers. The survivor loop runs from the survivor register through a
2:1 select back to it. Neither loop holds any arithmetic of the branch
metrics.

A branch metric depends on the survivor of its predecessor, which is
known only one cycle before the step that uses it. The branch unit
therefore computes each metric for every value of the decisions that it
is still waiting for, and lets those decisions select as they arrive. At
16 states, the metric of the branch from p_x to t at step k+1 depends on
bits b_(k-3) (bit 0 of p_x), x = b_(k-4) (decision of p_x at step k),
y = b_(k-5) (decision at step k-1 of the predecessor of p_x), z = b_(k-6)
(decision at step k-2) and three older survivor bits. The branch unit
works as follows.

========  ===========================================================
cycle     work
========  ===========================================================
k-2       For each state q of step k-2 and both values of its
          decision z, the 12-term tail from the bits of q, z and the
          oldest bits needed from the survivor of q's predecessor r_z
          after step k-3. That survivor is not registered yet, so its
          bits are taken from r_z's decision of step k-3 and the
          survivors of r_z's predecessors. The tails stay in carry-save
          form, with 8y folded into the same tree.
k-1       Decision z selects the tail of each q. For each of the 128
          candidates (t, bit 0 of p_x, x, y), the pattern's table entry
          is subtracted, the sum resolved, and the 8-bit error saturated
          into the error register.
k         The 128 squares, through 4:2 compressors and one
          carry-propagate add. Decision y of step k-1 selects between
          each pair, into 64 candidate registers.
k+1       Add-compare-select of step k+1. Decision x of step k selects
          the candidate of each predecessor.
========  ===========================================================

The tail depends only on the three oldest bits of q and on z, so 16 tail
trees serve both sizes.

The survivors and reliabilities are updated one cycle after each
decision, from the decision register and the metric differences, which
are registered at the end of the add-compare-select cycle. At 8 states
the same pipeline has 64 candidates and takes four survivor bits of r_z.

Arithmetic structure
~~~~~~~~~~~~~~~~~~~~

The squarers and the fitter's accumulators keep their partial sums in
carry-save form through 4:2 compressors and finish with one
carry-propagate add, the structure of the iterative multiplier in the
reference documents (Efficient asynchronous multiplier, the
multiplier's array of 4:2 compressors). The fitter's accumulators stay
in carry-save form and are resolved once a cycle for the prediction,
which is four samples behind.

Pass schedule
-------------

A pass is decode, kernel read, fit (when asked), table with the
write-back (when asked), detect and flush, then ``PASS_DONE``. Each phase
starts at the edge that ends the one before. The write-back is one
kernel-store write in the first cycle of the table.

==========================================================  =========  =========
phase                                                       8 states   16 states
==========================================================  =========  =========
command decode, pass start                                  3          3
kernel read: request and three-cycle SRAM read              4          4
fit: replay latency 6, 2,048 samples, fitter pipeline 8     2,062      2,062
expected-sample table: 2^(m+1) entries, pipeline 5          21         37
detect: 36,864 samples and m + 31 flush steps               36,898     36,899
replay, trellis and soft-output pipeline                    14         14
pass end and ``PASS_DONE`` offered on ``sts_``              3          3
total (limit 39,200)                                        39,005     39,022
==========================================================  =========  =========

A pass without fit skips the fit and takes 36,943 cycles at 8 states and
36,960 at 16. The testbench measures the pass from the edge that takes
the ``PASS`` header to the first cycle with ``sts_valid`` high for
``PASS_DONE``, with ``so_ready`` held high, and prints it as ``FIGURE
pass_cycles N``. A pass that waited for a drain is measured from the edge
that takes the drain's last beat, and its first phase then takes 1 cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - macro
     - count
     - address map
   * - capture
     - ``fakeram_256x128`` (16.72 x 84.0 um)
     - 9
     - sample n in macro n / 4096, word (n mod 4096) / 16, bits
       8l+7:8l with l = n mod 16
   * - soft outputs
     - ``fakeram_256x128``
     - 5
     - output n in word w = n / 32, macro w / 256, address w mod 256,
       bits 4l+3:4l with l = n mod 32; the fifth macro holds words
       1,024 to 1,151 and is half used
   * - kernel store
     - ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 1
     - zone z at address z

Each SRAM sits behind a wrapper (``sram_256x128``, ``sram_64x256``) that
registers the address, write data and enables before the macro and the
read data after it, so a read returns three cycles after its request. The
macros have no write mask. The project's own behavioural models stand in
for the macros in simulation.

Clocking, reset and test
------------------------

There is one clock domain, ``clk``. The reset pipeline, the port
behaviour at reset and what survives reset are given in the interface
description. Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the
``clock_gate`` wrapper. Each gate's enable is its unit's activity ORed
with the unit's reset copy, and its test enable is ``scan_en``. The gated
clocks are the kernel store's macro clock, the fitter and the
expected-sample table.

Scan inserts eight balanced chains after synthesis, stitched by
location, with every flip-flop swapped to ``SDFHx1_ASAP7_75t_R``. Every
register uses the synchronous reset, since no scan flip-flop has an
asynchronous one.

Physical design
---------------

The outline is 362.340 x 181.170 um, twice as wide as it is high. It was
sized at RTL freeze from the synthesized cell and macro area at 52%
utilization, and the floorplan now takes it, and the PLL area with it,
from these frozen figures (``DIE_WIDTH`` and ``DIE_HEIGHT``), so that a
closing change to the netlist cannot move it. The floorplan check still
holds the outline to 52% and 2:1. Utilization
counts the standard cells and macros over the core less the PLL keep-out
and its halo, and comes to 51.98% at the floorplan. The PLL keep-out
takes the south-west corner, 72.468 x 54.351 um, and with its 3 um halo
blocks x 0 to 75.492 um and y 0 to 57.510 um, snapped outward to the
placement grid. No row stands there, and M1 to M7 carry routing
obstructions over it. Only the M8 and M9 mesh and the vias between them
cross it.

.. list-table::
   :header-rows: 1

   * - area
     - content
   * - capture row
     - nine 256x128 macros flush with the north edge, in four
       face-to-face pairs (MY, then R0) and a single, 15.82 um pin channels
   * - kernel store
     - the 64x256 macro east of the capture row, flush with the north
       edge, turned MY so that its pins face east
   * - fitter and expected samples
     - no region: placed by their nets east of and below the kernel
       store, at the core's density
   * - trellis region
     - a fenced region on the south edge east of the keep-out, x 77.5 to
       228.3 um, y 0.5 to 60.5 um, for the branch, ACS and SOVA units
   * - soft-output row
     - five 256x128 macros flush with the south edge, in the east
   * - pins
     - ``smp_`` on the west edge above the keep-out, ``so_`` on the east
       edge, ``cmd_``, ``sts_`` and ``rst_n`` on the north edge, ``clk``
       and the scan ports on the south edge

The grid has M1 and M2 rails, M5 and M6 straps over the cells (which also
cross the SRAMs' M4 supply pins), and an M7, M8 and M9 mesh at a 10.8 um
pitch. Sign-off feeds it at the SoC's bumps, 50 um apart for each rail,
with points on the M9 straps under each 16 um pad.

The clock tree starts at ``clk`` and uses LVT buffers. The SRAM clock
pins and the kernel store's clock gate are taken off the tree while it is
built. Each SRAM then gets a buffer of its own beside its clock pin, of
the leaves' size, driven from the net above the nearest register leaf,
so that the SRAMs are clocked at the leaves' level with the registers
around them. The kernel store's gate stands beside the SRAM's clock pin
in the same place of the tree and is an ``ICGx4_ASAP7_75t_R``.
No register hangs on a branch net of the tree: one that the tree builder
leaves there gets a buffer of the leaves' size beside it.
Setup is repaired at SS and hold at SS and FF in one session, after the
tree and after global routing, with margins that cover what detailed
routing changes: 15 ps of setup, 10 ps of hold, 15 ps more hold at the
SRAMs' inputs, and 15% of slew and capacitance. Repair may use SLVT
cells, and the floorplan check holds their share under 25%. Signals
route on M2 to M7, and M1 serves only pin access. A closing ECO stage on
the routed database repairs the last misses on extracted parasitics
(setup with 10 ps of margin, hold without one, slew with 10%), moves only
new and resized cells, and routes only the nets whose pins changed, with
every other routed net held as it is, before fill. The router does not
see corner spacing between a new wire and a held one, so after each
round of that route the router's own checker runs on the tiles around
the new wires, and the nets of any violation that it finds are routed
again, in up to five rounds. Every repair reads the constraints after
the parasitics, since the port budgets' reference register is chosen
when the constraints are read.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 1cfe020, and since the fitter change below
at commit 66f644a, the last change under ``rtl/``. The full pass from synthesis to routing called for no change to it: placement
met setup with the flow's constraints, and the clock tree and global
routing stages closed setup and hold by repair alone. The frozen outline
is 362.340 x 181.170 um with the PLL area of 72.468 x 54.351 um in the
south-west corner and its 3 um halo, at 51.98% utilization, and
sign-off holds the die to that width and height. From the freeze on, an
RTL change needs a reason from a report, a review or a failing test, and
the bench's coverage runs in CI.

One change to ``rtl/`` followed the freeze, in the fitter. Run signoff-2
missed setup in mode ``func`` at SS by -19.1 ps, from
``u_control.state[1]`` to ``u_fitter/acc_sum[199]`` through buffer trees
of fanout 108 and 52, because the fitter's load is a decode of the
sequencer's state and reached every accumulator and coefficient bit as
one net. The fitter now registers the load in flip-flops of its own, one
for each of the 21 accumulator terms, one for the prediction stages and
one for the error-power stages, with a copy of the update enable for each
term. It registers the kernel store's set with the load, because a
command's read can replace the read data in the next cycle. The
accumulators therefore load one cycle later, still six cycles ahead of
the first replayed sample, and the bench's pass still takes 39,005
cycles (line coverage 99.90%, branches 99.32%, mutants 93.3%).

Late change
-----------

The extrinsic scale is taken as an ECO after first sign-off. The
reserved field of ``SO_CTRL`` (bits 5:4) becomes ``extrinsic_scale``: 0
for 1, 1 for 3/4, 2 for 1/2, and 3 for 1. With r the 3-bit reliability
of a soft output, the value written to the soft-output store is
{bit, floor(3r/4)} at 3/4 and {bit, floor(r/2)} at 1/2. The decided bit
is never changed, so the fit's decisions and the hard output are those of
the frozen design at every code.

Like every configuration field, the scale a pass uses is the one written
before its ``PASS`` command was accepted. The soft-output store copies
the field into two registers of its own (``extrinsic_scale``) in the same
cycle as ``rel_shift``, and a write during a pass changes only the next
one. The previous pass has written its last soft output before a new
``PASS`` can be accepted, so a copy never changes a pass in flight.

The scale is applied in ``sova_softout``, between the detector's soft
output and the register that packs 32 outputs a word, once for all
lanes. It adds no pipeline stage, so the soft-output latency, the write
order against the drain and the link are as in the frozen design. At
code 0 the patched RTL behaves exactly as the frozen RTL. The change is
the patch ``eco/rtl.patch``, which ``make eco-rtl`` applies to a copy of
``rtl/`` in ``build/eco/rtl/``. The frozen RTL stays as it is, so make
still rebuilds the frozen database from it. The ECO is a script on the
frozen routed database.

The ECO's bench repeats run ``commands`` with the scale written during a
pass and checks that the pass keeps its scale and the next pass takes
the new one.

Netlist patch
~~~~~~~~~~~~~

No tool computes a functional patch, so ``eco/eco_patch.py`` makes it on
the frozen design's routed database before fill. It synthesizes nothing
itself: ``make eco-synth`` synthesizes the patched RTL copy with the
frozen flow's script, and the patch compares that netlist with the
frozen one register by register. A register or output whose fan-in cone
has another structure and gives other values on 4,096 random patterns is
a changed endpoint; one whose cone only has another structure (ABC maps a
whole module at once) is taken as unchanged and left as it is, which
rests on that simulation and not on a proof. For each, the script copies the new
netlist's cone into the database from the nearest frozen nets that both
netlists share, creates the new registers (the two ``extrinsic_scale``
bits) as scan flip-flops, and removes the frozen cells that then drive
nothing. Each new flip-flop joins one of the scan chains that are
shortest at that moment, so the chains stay balanced to within one flop.
Of the frozen scan flip-flops on those chains that share its clock in the
netlist, the nearest gives it its clock-tree leaf and its place in the
chain, right after that flip-flop. The chains are traced in the database,
so the rule holds if the frozen chains change. The new chain lengths are
written to a new chain report, which the scan shift simulation of the
ECO reads.

The new cells are placed at the mean position of the cells that they
connect to and legalized with every frozen cell locked, so no frozen cell moves in the
patch. The wires of every net whose pins changed are removed. The
patched cones are then proved equal to the new netlist's with Yosys, and
sign-off's equivalence check compares the whole final netlist with the
new netlist.

After the patch, the ECO's flow repeats the closing stage on it:
extraction, repair with every unchanged cell locked, and the route of
the open nets with every routed net held. Fill and the GDS follow as in
the frozen flow. The design has no spare cells; the patch adds new cells
in the free sites beside the soft-output logic instead, which the late
change allows since only the outline, the pins and the macro placement
must stay and at most 2% of the frozen standard cells may move.

Speed grade
-----------

``sova_950`` is the late change's RTL (the frozen RTL with
``eco/rtl.patch``) implemented from synthesis to GDS at 950 MHz, in the
frozen design's outline, pin placement and macro placement, so that it
takes the same place in the chip. Its sign-off limits are the
specification's with the functional clock at 1.0526 ns; the clock
uncertainty, on-chip variation, port budgets in ps, the shift clock of
100 MHz, the 3% drop, the layers, the cell ceiling, the pass of at most
39,200 cycles and the outline are unchanged.

Derivation
~~~~~~~~~~

The period is 1/950 MHz = 1052.6 ps. The functional constraints are the
frozen ones with only the clock's period changed, and the design file is
the late change's with its clock and constraints changed;
``grade/speed_grade.py`` writes them (``constraints/sova_950_func.sdc``,
``sova_950_flow.sdc``, ``sova_950_views.sdc``, ``grade/design.json``),
and CI checks that the committed files equal its output. The port budgets
are in ps, so they take the same time out of a shorter cycle: each port
path has 123.4 ps less than in ``sova``. A pass still takes 39,005 cycles,
41.06 us at 950 MHz against 45.87 us at 850.

The flow is the frozen flow's, run on generated copies of its scripts in
``build/sova_950``, with the speed grade's settings in its own make
variables (``grade/grade.mk``), so that ``sova`` and ``sova_eco`` build
as before. What changed, and why (runs/speed_grade.rst):

.. list-table::
   :header-rows: 1

   * - item
     - ``sova`` and ``sova_eco``
     - ``sova_950``
   * - synthesis
     - at 1176 ps, 89,718 cells for the late change's RTL
     - at 1052.6 ps, 94,363 cells; the branch unit grows by 8% in area
   * - floorplan and macros
     - outline 362.340 x 181.170 um, trellis region on the south edge
     - the same script and figures: the same outline, pins, macro
       placement, keep-out and trellis region (52.78% of the core at
       the floorplan)
   * - clock tree buffers
     - LVT
     - SLVT (root, branches and the SRAMs' buffers): less insertion
       delay, so less on-chip variation between launch and capture on
       the trellis loop, whose launch register was clocked 61 ps after
       its capture register with LVT buffers (run grade-1)
   * - scan flip-flops
     - ``SDFHx1_ASAP7_75t_R``
     - the 621 that launch or capture a path within 60 ps of the repair
       margin at placement take ``SDFHx1_ASAP7_75t_SL``, which has the
       same size and pins
   * - repair after the tree
     - setup, then hold with setup misses allowed
     - setup, hold, setup again, then hold with setup misses barred: at
       1052.6 ps the frozen order's hold buffers on input ports cost
       48 ps of setup (run grade-1)
   * - closing ECO
     - repair on the detailed route's extraction, route of the changed
       nets with the others held
     - swaps between RVT, LVT and SLVT only, which change no wire, so no
       route follows (``grade/eco_vt.tcl``): the held-net route did not
       converge on this layout (run grade-2)

SLVT takes 1.69% of the 95,053 placed cells, under the 25% that the
specification allows, and leakage is 2.0 mW of 75.0 mW at TT (run
signoff-950). The clock's insertion at SS is 299 ps against 334 ps in
``sova``, and its skew 56 ps against 87.

The SRAMs' power scales with the clock: 3 mW for each 256x128 and 2 mW
for the 64x256 at 850 MHz become 3.353 and 2.235 mW at 950, and
``signoff/sova_950.toml`` sets ``macro_mw`` so that each SRAM comes to
that figure; ``scripts/check_sram_power.py --clock-mhz 950`` checks it.

The RTL is the late change's, unchanged: no report of the speed grade
showed a path that only the RTL could shorten, and the add-compare-select
loop stays one cycle.
