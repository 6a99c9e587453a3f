# Mamore-SOVA

Mamore-SOVA is the retry-time detector of a HAMR drive's read channel.
After an on-the-fly read fails, it captures the sector's 36,864 samples,
fits a second-order Volterra model of the media to the previous pass's
decisions, and re-detects the sector with an 8-state soft-output Viterbi
detector that corrects each survivor for the model's terms beyond the
trellis memory. Soft outputs go to the LDPC decoder on a 64-bit link.
The block is one flat ASAP7 level at 850 MHz with 15 SRAM macros, in two
designs with the same outline, pins and macros: `sova`, frozen at first
sign-off, and `sova_eco`, which adds the late change (an extrinsic scale
of 1, 3/4 or 1/2 on the soft outputs) as an ECO on the frozen layout.

![sova after detailed routing](doc/images/sova_final.png)

The picture is the routed and filled `sova` without its power grid (run
release-5): the capture row along the north edge, the kernel store
beside it with the fitter placed east of and below it, the soft-output
row in the south-east, the trellis core on the south edge, and the PLL
keep-out (purple) in the south-west corner, where no signal wire runs.

## Targets and results

| target (block implementation specification) | `sova` | run |
|---|---|---|
| clock 850 MHz at SS, setup with 35 ps uncertainty and 5% OCV | +18.2 ps at SS (TT +196.6, FF +250.2) | release-5 |
| hold at SS and FF with 8 ps | +1.8 ps at FF, +21.7 ps at SS | release-5 |
| scan shift at 100 MHz, at most eight chains | setup +1,823 ps at SS; 8 chains of 1,148 or 1,149 flops, flushed in simulation | release-5, with `tests/scan_shift` |
| pass within 39,200 cycles, one trellis step a cycle | 39,005 cycles (`bench_pass_cycles`) | release-5 |
| about 50,000 cells, 8 to 16 states | 88,573 placed cells at 8 states (89,893 synthesized) | release-5 |
| 52% starting utilization, 2:1 outline | 52.13% at the floorplan, 362.340 x 181.170 um (goals pass) | release-5, with `check_floorplan.py` |
| PLL keep-out 20% x 30% with 3 um halo, no cells, no M1 to M7 | clean on the routed database; only M8, M9 and their vias cross it | `check_floorplan.py --routed`, release-5 |
| pins: samples west, soft outputs east, packets north | as placed | `check_floorplan.py --routed`, release-5 |
| SLVT at most 25% of cells | 0.16% | `check_floorplan.py --routed`, release-5 |
| signals on M1 to M7 | routed on M2 to M7: 0 router violations; routing, DRC and LVS pass | release-5 |
| slew 0.32 ns, capacitance | electrical passes at every corner | release-5 |
| static IR drop 3% per rail, 3 mW per 256x128 SRAM, 2 mW for 64x256 | 1.65% (11.6 mV) at 64.4 mW; each SRAM at its figure | release-5, with `check_sram_power.py` |
| clock | latency 334 ps, skew 87 ps, port skew 45 ps, slew 44 ps at TT | release-5 |
| coverage and mutants | lines 99.90%, branches 99.32%, mutants 93.3%, control mutants 90% | release-5 |
| GDS, LEF, timing model, netlist, constraints | written from the release-5 database, each corner in its own session, read back equal to the layout | views-release |

`sova` is signed off: run release-5, a whole `make signoff` in a clone
beside the checkout at commit 2513f91 (runs/release.rst), ended

    SIGNOFF PASS sova: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the pending list empty, and every own script passed on its
database: the routed floorplan check, the clock check, the SRAM power
check, the scan shift simulation through all eight chains (and its
failure on a broken chain), and the four-state run. The same run builds and signs off the late
change, `sova_eco`, which is not signed off (below).

## What is closed and what is open

Closed: the specification (doc/), the bit-exact reference model and its
vectors, the full RTL at 8 states, the self-checking testbench (twelve
runs), the four-state reset check, the constraints by mode, the flow from
synthesis to GDS with the incremental closing ECO, the sign-off of `sova`
(release-5), its hand-off views (views-release), the late change's RTL
and bench patches, netlist patch and flow.

Open: the late change, `sova_eco`. Its RTL sign-off passes (bench with
the scale at every code, coverage, mutants; commit 189c71f), and its
netlist patch on the frozen routed database passes (98 changed
endpoints, 380 cells added, 284 removed, no frozen cell moved, patched
cones proved equal; release-5). Its incremental route does not yet
converge: the router does not see corner spacing between a new wire and
a held one, and of the 557 nets that the patch leaves open, rounds 1 to 5
left 150, 87, 77, 74 and 81 such violations (release-5). Its sign-off in
release-5 passed every check that was read, frozen, equiv, slack,
electrical and gatesim among them, and goals (no frozen cell moved), but failed
routing (62 markers), DRC (37) and LVS (one short) on that route:
SIGNOFF FAIL sova_eco. Its layout sign-off, its
views and release 1.0 wait for that route. The weaknesses listed in
runs/release.rst stand too: the patch's unchanged endpoints rest on
4,096 random patterns, and the design has no spare cells.

## RTL freeze

The RTL was frozen at commit 1cfe020, and since the fitter change that
signoff-2's setup miss called for, at commit 66f644a (the
specification's RTL freeze section). The outline is 362.340 x 181.170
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
| `signoff/` | sign-off configurations of both designs and the locked limits |
| `runs/` | the run table and a record of each run that decided something |

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the four-state reset check, `signoff run
--only lock,design,bench,coverage,mutants`, and beside them the flow from
synthesis through placement in `build/ci` (which fails on an
unconstrained endpoint, an unmatched constraint, an illegal macro or an
unconnected supply) with the floorplan and scan check on the placed
database, then `signoff run --early` on it. CI places with
wirelength-driven global placement. On a clean clone with an empty HOME
it took 599 s (run ci-release, runs/ci_time.rst). It needs `signoff`,
Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3 with pytest,
which `.ci/run` checks for and installs.

Outside CI:

| command | what it does |
|---|---|
| `make signoff` | builds `sova` from synthesis to GDS, with the closing ECO on the routed database; starts `signoff run signoff/sova.toml` and then the own checks on it; beside that builds the late change (patched RTL and bench, netlist patch on the frozen routed database, repair, incremental route, fill, GDS) and runs `signoff run signoff/sova_eco.toml` and the own checks on it. The own checks: the routed floorplan check (keep-out wires and cells, pin sides, macro orientation, utilization, SLVT share), clock insertion and skew over every register and SRAM clock pin, each SRAM's power from sign-off's table, the scan shift simulation through every chain, the four-state run, and for `sova_eco` the macro placement against the frozen design's |
| `make signoff SIGNOFF_FLAGS=--record` | the same, writing both runs' figures to `runs/signoff.csv` |
| `make selftest-checks` | shows each of the own layout checks failing on a bad database or table |
| `make views` | GDS, abstract LEF, Liberty and SPEF at SS, TT and FF (each corner in a session of its own), netlist and SDC of both modes, for both designs, in `build/views/sova` and `build/views/sova_eco`, each read back in fresh sessions |
| `make eco-rtl`, `make eco-tb`, `make eco-gds` | the late change's patched RTL copy, patched bench, and its layout up to GDS |

Sign-off is the installed `signoff` command (version 1.6d), which the
project needs and does not contain. Only SIGNOFF PASS signs a design
off. The design is flat, so no timing script across levels is needed.
