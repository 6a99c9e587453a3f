# Mamore-SOVA

Mamore-SOVA is the retry-time detector of a HAMR drive's read channel.
After an on-the-fly read fails, it captures the sector's 36,864 samples,
fits a second-order Volterra model of the media to the previous pass's
decisions, and re-detects the sector with an 8-state soft-output Viterbi
detector that corrects each survivor for the model's terms beyond the
trellis memory. Soft outputs go to the LDPC decoder on a 64-bit link.
The block is one flat ASAP7 level, `sova`, at 850 MHz with 15 SRAM
macros.

![sova after detailed routing](doc/images/sova_final.png)

The picture is the routed and filled design without its power grid (run
droute-2): the capture row along the north edge, the kernel store beside
it with the fitter below, the soft-output row in the south-east, the
trellis core on the south edge, and the PLL keep-out (purple) in the
south-west corner, where no signal wire runs.

## Targets and results

| target (block implementation specification) | result | run |
|---|---|---|
| clock 850 MHz at SS, setup with 35 ps uncertainty and 5% OCV | global route estimate: WNS -2.3 ps, TNS -7.9 ps; after the tree +3.7 ps | groute-3, cts-8 |
| hold at SS and FF with 8 ps | global route estimate: +10.6 ps at SS, +0.1 ps at FF | groute-3 |
| pass within 39,200 cycles, one trellis step a cycle | 39,005 cycles (`bench_pass_cycles`) | `signoff --only bench` |
| about 50,000 cells, 8 to 16 states | 88,501 cells after global routing at 8 states (89,558 synthesized; 140,079 at 16 in the first cut) | groute-3, synth-8c, synth-16 |
| 52% starting utilization, 2:1 outline | 51.98%, 362.340 x 181.170 um | place-8v |
| PLL keep-out 20% x 30% with 3 um halo, no cells, no M1 to M7 | clean after placement and the tree; only M8, M9 and their vias cross it | `check_floorplan.py` on 4_place and 5_cts |
| pins: samples west, soft outputs east, packets north | as placed | `check_floorplan.py` |
| at most eight scan chains, scan shift at 100 MHz | 8 chains of 1,111 or 1,112 flops, each flushed in simulation | place-8v, `tests/scan_shift` |
| SLVT at most 25% of cells | 0% | groute-3 |
| signals on M1 to M7 | routing layers M2 to M7, M1 for pin access | groute-3 |
| static IR drop 3% per rail | not yet run | |
| GDS, LEF, timing model, netlist, constraints | `make views` written, run only on a placed database | runs/views.rst |

Sign-off is the installed `signoff` command (version 1.6d), which the
project needs and does not contain. Only SIGNOFF PASS signs the design
off. The design is not signed off.

## What is closed and what is open

Closed: the specification (doc/), the bit-exact reference model and its
vectors, the full RTL at 8 states, frozen at commit 1cfe020, the
self-checking testbench (twelve runs), the four-state reset check, the
constraints by mode, and the flow from synthesis through global routing
with its checks.

Open: detailed routing, fill and GDS of the full design and the whole
sign-off run; IR drop and power; the hand-off views of the routed design.

## RTL freeze

The RTL is frozen at commit 1cfe020. The outline is 362.340 x 181.170
um with the PLL area of 72.468 x 54.351 um and its 3 um halo in the
south-west corner, at 51.98% utilization (the specification's Physical
design section). An RTL change now needs a reason from a report, a
review or a failing test. Coverage runs in CI.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface description, integration notes, design review, test plan |
| `model/` | bit-exact Python reference model and the vector generator |
| `rtl/` | SystemVerilog, one module per file; `sim/` holds the behavioural SRAM models |
| `tb/` | the top-level testbench; `tests/` the model tests, vectors, four-state check, scan shift simulation and the checks' bad inputs |
| `constraints/` | SDC for the `func` and `shift` modes, the flow and the timing models |
| `flow/`, `scripts/` | Yosys and OpenROAD stages, OpenDB scripts, the project's own layout checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the run table and a record of each run that decided something |

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the four-state reset check, `signoff run
--only lock,design,bench,coverage,mutants`, and beside it the flow from
synthesis through placement in `build/ci` (which fails on an
unconstrained endpoint, an unmatched constraint, an illegal macro or an
unconnected supply) with the floorplan and scan check on the placed
database, then `signoff run --early` on it. CI places with
wirelength-driven global placement, which takes about ten minutes less
than the timing-driven placement of the sign-off flow. It needs
`signoff`, Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3 with
pytest, which `.ci/run` installs.

Outside CI:

| command | what it does |
|---|---|
| `make signoff` | rebuilds every stage from synthesis to GDS, runs `signoff run signoff/sova.toml`, then the project's own checks: the routed floorplan check (keep-out wires and cells, pin sides, macro orientation, utilization, SLVT share), clock insertion and skew over every register and SRAM clock pin, each SRAM's power from sign-off's table, the scan shift simulation through every chain, and the four-state run |
| `make selftest-checks` | shows each of the own checks failing on a bad database or table |
| `make views` | GDS, abstract LEF, Liberty and SPEF at SS, TT and FF (each corner in a session of its own), netlist and SDC of both modes, in `build/views/` |

The design is flat, so no timing script across levels is needed.
