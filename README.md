# Mamore-SOVA

Mamore-SOVA is the retry-time detector of a HAMR drive's read channel.
After an on-the-fly read fails, it captures the sector's 36,864 samples,
fits a second-order Volterra model of the media to the previous pass's
decisions, and re-detects the sector with an 8-state soft-output Viterbi
detector that corrects each survivor for the model's terms beyond the
trellis memory. Soft outputs go to the LDPC decoder on a 64-bit link.
The block is one flat ASAP7 level, `sova`, at 850 MHz with 15 SRAM
macros.

![Placed sova block](doc/images/sova_placed.png)

The picture is the placed design at 8 states (run place-8c): the capture
row along the north edge, the kernel store turned MY beside it with the
fitter's region below, the soft-output row in the south-east, the
trellis core's region south of centre, and the PLL keep-out (purple) in
the south-west corner.

## Targets and results

| target (block implementation specification) | result | run |
|---|---|---|
| clock 850 MHz at SS, setup with 35 ps uncertainty and 5% OCV | placed, ideal clocks: WNS -0.032 ns, TNS -4.18 ns; -0.028 ns with the timing-driven placement that CI runs | place-8c and place-8u, commit 1cfe020 |
| pass within 39,200 cycles, one trellis step a cycle | 39,005 cycles (`bench_pass_cycles`) | `signoff --only bench`, commit 3aeff09 |
| about 50,000 cells, 8 to 16 states | 89,558 cells at 8 states (140,079 at 16 in the first cut) | synth-8c, synth-16 |
| 52% starting utilization, 2:1 outline | 51.98%, 362.3 x 181.2 um | place-8c |
| PLL keep-out 20% x 30% with 3 um halo, no cells, no M1 to M7 | clean | `check_floorplan.py` on place-8c |
| pins: samples west, soft outputs east, packets north | as placed | `check_floorplan.py` on place-8c |
| at most eight scan chains, scan shift at 100 MHz | 8 chains of 1,111 or 1,112 flops; shift not yet timed | place-8c |
| SLVT at most 25% of cells | 0% | place-8c |
| signals on M1 to M7 | flow top layer M7; not routed yet | place-8c |
| hold at SS and FF with 8 ps | not run | |
| static IR drop 3% per rail | not run | |
| GDS, LEF, timing model, netlist, constraints | not built | |

Sign-off is the installed `signoff` command (version 1.6d), which the
project needs and does not contain. Only SIGNOFF PASS signs the design
off, and no whole sign-off run has been made yet: the design is not
signed off. The checks that have run and passed are lock, design,
bench, coverage and mutants on the RTL, and the early constraint and
tap checks on the placed database.

## What is closed and what is open

Closed: the specification (doc/), the bit-exact reference model and its
vectors, the full RTL at 8 states, the self-checking testbench (twelve
runs), the four-state reset check, the constraints by mode, and the flow
from synthesis through placement with its floorplan and scan check.

Open: clock tree, routing, finishing, GDS and the whole sign-off run;
hold, power and IR drop; the hand-off views; RTL freeze. The worst
placed paths are the scan enable's, timed against the functional clock
in the flow (runs/placement_8.rst). Four surviving mutants change
nothing at the ports: reset values that are overwritten before use, and
two enables that keep an idle unit's clock running
(runs/mutants_part_select.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface description, integration notes, design review, test plan |
| `model/` | bit-exact Python reference model and the vector generator |
| `rtl/` | SystemVerilog, one module per file; `sim/` holds the behavioural SRAM models |
| `tb/` | the top-level testbench; `tests/` the model tests, vectors and four-state check |
| `constraints/` | SDC for the `func` and `shift` modes and the flow |
| `flow/`, `scripts/` | Yosys and OpenROAD stages, OpenDB scripts, the floorplan and scan check |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the run table and a record of each run that decided something |

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the four-state reset check, `signoff run
--only lock,design,bench,coverage,mutants`, the flow from synthesis
through placement (which fails on an unconstrained endpoint, an
unmatched constraint, an illegal macro or an unconnected supply), the
floorplan and scan check on the placed database, and `signoff run
--early` on it. It needs `signoff`, Yosys, OpenROAD, Verilator, Icarus
Verilog and Python 3 with pytest, which `.ci/run` installs.

The design is flat, so no timing script across levels is needed.
