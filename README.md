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
release-5): the capture row along the north edge, the kernel store
beside it with the fitter placed east of and below it, the soft-output
row in the south-east, the trellis core on the south edge, and the PLL
keep-out (purple) in the south-west corner, where no signal wire runs.
`sova_eco` has the same outline, pins and macros, and no frozen cell
moved (doc/images/sova_eco_final.png, run release-8). `sova_950`'s
layout (doc/images/sova_950_final.png, run signoff-950's database) has
the same macros, pins and keep-out, with its own placement and routing.
The pictures are the `6_final_small.png` that the Makefile's fill stage
writes from the final database, committed as generated.

## Status

Release 1.0.1 (doc/releases.rst) is signed off. One `make signoff
THREADS=8 ROUTE_THREADS=12 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record` on a
clean clone of commit 6fad059, standing beside this checkout with an
empty `build/`, built both designs from synthesis to GDS and ended
SIGNOFF PASS on `sova` and on `sova_eco`, with every own script passing
on both and make exiting 0 (run release-8, runs/release.rst). It took
4 h 45 min on the machine that `make signoff` needs: 15 cores and 47 GB,
since a detailed route peaks at 34 GB and runs alone. The pending list
is empty. The weaknesses listed below stay open.

The 950 MHz speed grade `sova_950` (the late change's RTL at a 1052.6
ps clock in the same outline, pins and macros) passed sign-off in the
work tree: SIGNOFF PASS sova_950 with 29 checks and every own script
passing on its database (run signoff-950, commit b49aec1,
runs/speed_grade.rst). A clean clone of commit e286891 built it again
with `make grade-gds` as `make signoff` calls it, to the same netlist
and DEF byte for byte, and signed it off there with the same figures
(runs g3c and signoff-950-g3c). `make signoff` with all three levels has
not yet run from a clean checkout, so release 1.1 is not marked; it is
expected to take about six hours, since the three levels' detailed
routes and sign-off runs take the memory one at a time.

## Targets and results

| target (block implementation specification) | `sova` (release-8) | `sova_eco` (release-8) | `sova_950` (signoff-950, commit b49aec1) |
|---|---|---|---|
| clock 850 MHz at SS, setup with 35 ps uncertainty and 5% OCV | +18.2 ps at SS (TT +196.6, FF +250.2) | +13.2 ps at SS (TT +201.3, FF +255.2) | 950 MHz (1052.6 ps): +16.4 ps at SS (TT +120.5, FF +163.5) |
| hold at SS and FF with 8 ps | +1.8 ps at FF, +21.7 ps at SS | +5.2 ps at FF, +20.9 ps at SS | +2.0 ps at FF, +25.9 ps at SS |
| scan shift at 100 MHz, at most eight chains | setup +1,823 ps at SS; 8 chains of 1,148 or 1,149 flops, flushed in simulation | setup +1,823 ps at SS; 8 chains of 1,148 or 1,149 flops, flushed in simulation | setup +1,775 ps at SS; 8 chains of 1,148 or 1,149 flops, flushed in simulation |
| pass within 39,200 cycles, one trellis step a cycle | 39,005 cycles (`bench_pass_cycles`) | 39,005 cycles at each scale | 39,005 cycles at each scale (41.06 us) |
| about 50,000 cells, 8 to 16 states | 88,573 placed cells at 8 states (89,893 synthesized) | 88,682 placed cells (89,718 synthesized) | 95,053 placed cells (94,363 synthesized) |
| 52% starting utilization, 2:1 outline | 52.13% at the floorplan, 362.340 x 181.170 um (goals pass) | the same outline (frozen passes) | the same outline (frozen passes), 52.78% of it at its own floorplan |
| late change: outline, pins, macros unchanged, at most 2% of frozen cells moved | | frozen passes (ports, pins, pin order, outline); 0 cells moved of 88,573 (goal at most 1,771); 393 added, 284 removed; macros as frozen (`check_macros.py`) | a new layout: frozen passes (ports, pins, pin order, outline); macros as frozen (`check_macros.py`) |
| PLL keep-out 20% x 30% with 3 um halo, no cells, no M1 to M7 | clean on the routed database; only M8, M9 and their vias cross it | the same (`check_floorplan.py --routed`) | the same |
| pins: samples west, soft outputs east, packets north | as placed | as placed | as placed |
| SLVT at most 25% of cells | 0.16% | 0.16% | 1.69% (clock tree, 621 scan flops, repair); leakage 2.0 mW |
| signals on M1 to M7 | routed on M2 to M7: 0 router violations; routing, DRC and LVS pass | the same | the same |
| slew 0.32 ns, capacitance | electrical passes at every corner | electrical passes at every corner | electrical passes at every corner (worst 0.312 ns) |
| static IR drop 3% per rail, 3 mW per 256x128 SRAM, 2 mW for 64x256 | 1.65% (11.6 mV) at 64.4 mW; each SRAM at its figure | 1.73% (12.1 mV) at 65.4 mW; each SRAM at its figure | 2.03% (14.2 mV) at 75.0 mW; each SRAM at its figure scaled to 950 MHz (3.353 and 2.235 mW) |
| clock | latency 334 ps, skew 87 ps, port skew 45 ps, slew 44 ps at TT | latency 334 ps, skew 95 ps, port skew 52 ps, slew 44 ps at TT | latency 299 ps, skew 56 ps, port skew 34 ps, slew 41 ps at TT (SLVT tree) |
| coverage and mutants | lines 99.90%, branches 99.32%, mutants 93.3%, control mutants 90% | lines 99.90%, branches 99.32%, mutants 93.3%, control mutants 90% (patched RTL) | lines 99.90%, branches 99.32%, mutants 93.3%, control mutants 90% (patched RTL) |
| GDS, LEF, timing model, netlist, constraints | each corner in its own session, read back equal to the layout (views-release) | views-eco-r8, of release-8's `sova_eco` database | views-950, of signoff-950's database |

Each figure is sign-off's in release-8, except where a script or view
run is named; `sova`'s equal those of release-5 to release-7. Figures that rest on the SRAMs' typical-only
timing views (paths that touch an SRAM, power and drop) are estimates.
The DRC deck, as the command runs it on a die of this size, checked 141
of the 703 windows of 10 um on each design; two more draws of 141 on
`sova_eco`'s release 1.0 database passed too (run release-6-drc).

## What is closed and what is open

Closed: the specification (doc/), the bit-exact reference model and its
vectors, the full RTL at 8 states, the self-checking testbench (thirteen
runs, one of them a second bench entry since the sign-off's bench check
takes twelve), the four-state reset check, the constraints by mode, the flow from
synthesis to GDS with the incremental closing ECO, the sign-off of `sova`,
the late change (RTL and bench patches, netlist patch on the frozen
routed database, a new signal route, closing repair and a second route)
and its sign-off, and the hand-off views of both designs.

Open: the speed grade `sova_950` passed sign-off in the work tree
(signoff-950), after three attempts: the frozen flow at the new clock
(-28.7 ps at global route), an SLVT clock tree and scan flops with
setup repaired after hold (0 route violations, +2.6 ps at SS), and a
closing ECO that only swaps cells between RVT, LVT and SLVT and so
routes nothing (+16.4 ps at SS, hold +2.0 ps at FF), since the frozen
closing ECO's held-net route did not converge on its layout. `make
signoff` builds and signs off `sova_950` as a third level; that has not
yet run from a clean checkout.
Weaknesses: the late change routes every signal wire of
the block again, since the incremental route with every other net held
did not converge (runs/eco_route.rst: the router does not judge corner
spacing and end-of-line rules against held nets), so its wires differ
from the frozen design's everywhere (59,780 nets rerouted), though no
frozen cell moved; the patch's unchanged endpoints rest on 4,096 random
patterns (sign-off's equivalence check of the whole netlist proves
them); the design has no spare cells; the hold margin at FF is
1.8 ps on `sova`, 5.2 ps on `sova_eco` and 2.0 ps on `sova_950`, whose
closing ECO cannot add a hold buffer, since it routes nothing. The
signed-off `sova_950` layout came from a work tree whose global
placement ran on 6 threads and detailed route on 11; a clean clone with
`make signoff`'s 4 and 12 gave the same final netlist and DEF byte for
byte (run g3c).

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
it took 1,659 s beside a layout run that held most of the cores (run
ci-9, runs/ci_time.rst); before the late change's RTL was added it took
599 to 737 s. It needs `signoff`,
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
