# Mamore-SOVA

Mamore-SOVA is the retry-time detector of a HAMR drive's read channel.
After an on-the-fly read fails, it captures the sector's 36,864 samples,
fits a second-order Volterra model of the media to the previous pass's
decisions, and re-detects the sector with an 8-state soft-output Viterbi
detector that corrects each survivor for the model's terms beyond the
trellis memory. Soft outputs go to the LDPC decoder on a 64-bit link.
The block is one flat ASAP7 level at 850 MHz with 15 SRAM macros, in three
designs with the same outline, pins and macros: `sova`, frozen at first
sign-off; `sova_eco`, which adds the late change (an extrinsic scale
of 1, 3/4 or 1/2 on the soft outputs) as an ECO on the frozen layout;
and `sova_950`, a 950 MHz speed grade of the late change's RTL laid out
anew.

![sova after detailed routing](doc/images/sova_final.png)

The picture is the routed and filled `sova` without its power grid (run
release-9): the capture row along the north edge, the kernel store
beside it with the fitter placed east of and below it, the soft-output
row in the south-east, the trellis core on the south edge, and the PLL
keep-out (purple) in the south-west corner, where no signal wire runs.
`sova_eco` has the same outline, pins and macros, and no frozen cell
moved (doc/images/sova_eco_final.png, run release-9). `sova_950`'s
layout (doc/images/sova_950_final.png, run fanout-2) has
the same macros, pins and keep-out, with its own placement and routing.
The pictures are the `6_final_small.png` that the Makefile's fill stage
writes from the final database, committed as generated.

## Status

Release 1.2 (doc/releases.rst) is signed off for all three designs. The repair of the status packets
(commit 4e64fbc) changed the frozen RTL, so all three designs were laid
out again in a clean clone of this repository beside this checkout,
with `build/` empty at the start (run release-9, runs/release.rst).
`make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_CORES=7
SIGNOFF_FLAGS=--record` there, at commit 0be060c after two restarts,
ended SIGNOFF PASS on `sova` (28 checks) and on `sova_eco` (29), with
every own script passing on both.

`sova_950` took changes to its flow during and after that run, and its
branch was finished by hand with the recipe's commands in the same
clone. Its release-9 layout failed sign-off on slew at FF (0.333 ns
against 0.32 on the far loads of two placement buffers of fanout 105
and 129). The speed grade's second repair at global route now bounds
fanout at 64 (commits d73e1a9 and 297d234). From release-9's tree
database, its global route, detailed route, closing ECO and fill ran
again (run fanout-2, runs/speed_grade.rst), and `signoff run
signoff/sova_950.toml --record` at commit a725682 ended SIGNOFF PASS
(29 checks), with every own script passing on its database. A single
`make signoff` of all three levels at the final commit has not run.

## Targets and results

| target (block implementation specification) | `sova` (release-9) | `sova_eco` (release-9) | `sova_950` (fanout-2) |
|---|---|---|---|
| clock 850 MHz at SS, setup with 35 ps uncertainty and 5% OCV | +8.7 ps at SS (TT +163.3, FF +241.8) | +8.2 ps at SS (TT +171.9, FF +237.1) | 950 MHz (1052.6 ps): +15.1 ps at SS (TT +137.3, FF +176.3) |
| hold at SS and FF with 8 ps | +0.7 ps at FF, +23.6 ps at SS | +3.3 ps at FF, +25.5 ps at SS | +2.9 ps at FF, +12.9 ps at SS |
| scan shift at 100 MHz, at most eight chains | setup +1,712 ps at SS; 8 chains of 1,148 or 1,149 flops, flushed in simulation | setup +1,713 ps at SS; 8 chains of 1,148 or 1,149 flops, flushed in simulation | setup +1,732 ps at SS; 8 chains of 1,148 or 1,149 flops, flushed in simulation |
| pass within 39,200 cycles, one trellis step a cycle | 39,005 cycles (`bench_pass_cycles`) | 39,005 cycles at each scale | 39,005 cycles at each scale (41.06 us) |
| about 50,000 cells, 8 to 16 states | 88,790 placed cells at 8 states (89,893 synthesized) | 88,932 placed cells (89,747 synthesized) | 95,136 placed cells (94,368 synthesized) |
| 52% starting utilization, 2:1 outline | 52.13% at the floorplan, 362.340 x 181.170 um (goals pass) | the same outline (frozen passes) | the same outline (frozen passes), 52.79% of it at its own floorplan |
| late change: outline, pins, macros unchanged, at most 2% of frozen cells moved | | frozen passes (ports, pins, pin order, outline); 0 cells moved (goal at most 1,771); 427 added, 285 removed; macros as frozen (`check_macros.py`) | a new layout: frozen passes (ports, pins, pin order, outline); macros as frozen (`check_macros.py`) |
| PLL keep-out 20% x 30% with 3 um halo, no cells, no M1 to M7 | clean on the routed database; only M8, M9 and their vias cross it | the same (`check_floorplan.py --routed`) | the same |
| pins: samples west, soft outputs east, packets north | as placed | as placed | as placed |
| SLVT at most 25% of cells | 0.13% | 0.14% | 1.89% (clock tree, 614 scan flops, repair, closing ECO); leakage 2.0 mW |
| signals on M1 to M7 | routed on M2 to M7: 0 router violations; routing, DRC and LVS pass | the same | the same |
| slew 0.32 ns, capacitance | electrical passes at every corner | electrical passes at every corner | electrical passes at every corner; fanout at most 64 from global route on |
| static IR drop 3% per rail, 3 mW per 256x128 SRAM, 2 mW for 64x256 | 1.66% (11.6 mV) at 64.4 mW; each SRAM at its figure | 1.75% (12.3 mV) at 65.5 mW; each SRAM at its figure | 2.01% (14.1 mV) at 75.0 mW; each SRAM at its figure scaled to 950 MHz (3.353 and 2.235 mW) |
| clock | latency 333 ps, skew 96 ps, port skew 49 ps, slew 44 ps at TT | latency 334 ps, skew 81 ps, port skew 48 ps, slew 36 ps at TT | latency 298 ps, skew 60 ps, port skew 33 ps, slew 46 ps at TT (SLVT tree) |
| coverage and mutants | lines 99.90%, branches 99.32%, mutants 93.3%, control mutants 90% | lines 99.90%, branches 99.32%, mutants 93.3%, control mutants 90% (patched RTL) | lines 99.90%, branches 99.32%, mutants 93.3%, control mutants 90% (patched RTL) |
| GDS, LEF, timing model, netlist, constraints | each corner in its own session, read back equal to the layout (views-r9) | views-r9 | views-f2 |

Each figure is sign-off's in release-9 (at commit 0be060c) for `sova`
and `sova_eco` and in fanout-2 (at commit a725682) for `sova_950`,
except where a script or view run is named. Figures that rest on the SRAMs' typical-only timing views
(paths that touch an SRAM, power and drop) are estimates. The DRC deck,
as the command runs it on a die of this size, checked 141 of the 703
windows of 10 um on each design.

## What is closed and what is open

Closed: the specification (doc/), the bit-exact reference model and its
vectors, the full RTL at 8 states, the self-checking testbench (thirteen
runs, one of them a second bench entry since the sign-off's bench check
takes twelve), the four-state reset check, the constraints by mode, the flow from
synthesis to GDS with the incremental closing ECO, the sign-off of `sova`,
the late change (RTL and bench patches, netlist patch on the frozen
routed database, a new signal route, closing repair and a second route)
and its sign-off, the repair of the status packets' order and merge, the
speed grade `sova_950` and its sign-off, and the hand-off views of the
three designs.

Open: a single `make signoff` of the three levels at the final commit
has not run: release-9 restarted twice and finished the speed grade by
hand, and `sova_950`'s layout of run fanout-2 was built in the same
clone from release-9's tree database. From an empty build at commit
2199bdd the speed grade's stages gave that tree database byte for byte
and the same global route (run rebuild-950); its detailed route, closing
ECO and sign-off were not run again there.
Weaknesses: the late change routes every signal wire of the block
again, since the incremental route with every other net held did not
converge (runs/eco_route.rst: the router does not judge corner spacing
and end-of-line rules against held nets), so its wires differ from the
frozen design's everywhere (90,450 and 91,031 nets in its two routes in
release-9), though
no frozen cell moved; the patch's unchanged endpoints rest on 4,096
random patterns (sign-off's equivalence check of the whole netlist
proves them); the design has no spare cells; the hold margin at FF is
0.7 ps on `sova`, 3.3 ps on `sova_eco` and 2.8 ps on `sova_950`.
`status_order` runs in
sign-off's coverage and mutant checks only, not in its bench and
gate-level checks, which take twelve runs. The flow's extraction reads
slew on long high-fanout nets lower than sign-off does at FF; the speed
grade bounds fanout at 64 for that reason, and the frozen flow, whose
closing ECO splits loads on the extracted wires, has no fanout bound.

## RTL freeze

The RTL was frozen at commit 1cfe020, and since the fitter change that
signoff-2's setup miss called for, at commit 66f644a (the
specification's RTL freeze section). The one change since is the repair
of the status packets' order and merge behind a stalled `sts_` (commit
4e64fbc, runs/status_packets.rst), which the bench run `status_order`
failed on before it; all three designs were laid out again with it. The outline is 362.340 x 181.170
um with the PLL area of 72.468 x 54.351 um and its 3 um halo in the
south-west corner, fixed at these figures in the Makefile. The late
change leaves `rtl/` as it is: `eco/rtl.patch` is applied to a copy.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface description, integration notes, design review, test plan |
| `model/` | bit-exact Python reference model and the vector generator |
| `rtl/` | SystemVerilog, one module per file; `sim/` holds the behavioural SRAM models |
| `tb/` | the top-level testbench; `tests/` the model tests, vectors, four-state check, scan shift simulation and the checks' bad inputs |
| `constraints/` | SDC for the `func` and `shift` modes, the flow and the timing models |
| `flow/`, `scripts/` | Yosys and OpenROAD stages, OpenDB scripts, the project's own layout checks |
| `eco/` | the late change: RTL and bench patches, the netlist patch script, its make rules and design file |
| `signoff/` | sign-off configurations of the three designs and the locked limits |
| `grade/` | the speed grade: generator of its constraints and flow script copies, hooks, closing ECO by flavour swaps, make rules |
| `runs/` | the run table and a record of each run that decided something |

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the four-state reset check, `signoff run
--only lock,design,bench,coverage,mutants` on the frozen RTL, the same
run of `signoff/sova_eco.toml` (without the lock) on the late change's
patched RTL and bench (`make eco-rtl eco-tb`), which `sova_eco` and
`sova_950` are built from, and beside them the flow from
synthesis through placement in `build/ci` (which fails on an
unconstrained endpoint, an unmatched constraint, an illegal macro or an
unconnected supply) with the floorplan and scan check on the placed
database, then `signoff run --early` on it. CI places with
wirelength-driven global placement. On a clean clone with an empty HOME
it took 989 s alone on the machine (run ci-12 at commit 2199bdd,
runs/ci_time.rst). It needs `signoff`,
Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3 with pytest,
which `.ci/run` checks for and installs.

Outside CI:

| command | what it does |
|---|---|
| `make signoff` | builds `sova` from synthesis to GDS, with the closing ECO on the routed database; starts `signoff run signoff/sova.toml` and then the own checks on it; beside that builds the late change (patched RTL and bench, netlist patch on the frozen routed database, repair, signal route, closing repair, second signal route, fill, GDS) and runs `signoff run signoff/sova_eco.toml` and the own checks on it. The own checks: the routed floorplan check (keep-out wires and cells, pin sides, macro orientation, utilization, SLVT share), clock insertion and skew over every register and SRAM clock pin, each SRAM's power from sign-off's table, the scan shift simulation through every chain, the four-state run, and for `sova_eco` and `sova_950` the macro placement against the frozen design's. From the start, beside the frozen flow, it also builds `sova_950` from synthesis to GDS (4 threads; its detailed route waits for the memory lock), then runs `signoff run signoff/sova_950.toml` and its own checks |
| `make signoff SIGNOFF_FLAGS=--record` | the same, writing the three runs' figures to `runs/signoff.csv` |
| `make selftest-checks` | shows each of the own layout checks failing on a bad database or table |
| `make views` | GDS, abstract LEF, Liberty and SPEF at SS, TT and FF (each corner in a session of its own), netlist and SDC of both modes, for the three designs, in `build/views/sova`, `build/views/sova_eco` and `build/views/sova_950`, each read back in fresh sessions |
| `make eco-rtl`, `make eco-tb`, `make eco-gds` | the late change's patched RTL copy, patched bench, and its layout up to GDS |
| `make grade-gds`, `make grade-STAGE`, `make own-checks-950` | the 950 MHz speed grade's layout in `build/sova_950`, one stage of it, and its own checks (as for `sova_eco`, with the clock check on the speed grade's constraints and the SRAM figures scaled to 950 MHz) |
| `make selftest-eco-vt` | shows the speed grade's closing ECO stopping on a cell swapped to another size and on a removed wire |

Sign-off is the installed `signoff` command (version 1.6d), which the
project needs and does not contain. Only SIGNOFF PASS signs a design
off. The design is flat, so no timing script across levels is needed.
