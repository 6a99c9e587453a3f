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
signoff-2): the capture row along the north edge, the kernel store beside
it with the fitter placed east of and below it, the soft-output row in
the south-east, the trellis core on the south edge, and the PLL keep-out
(purple) in the south-west corner, where no signal wire runs.

## Targets and results

| target (block implementation specification) | result | run |
|---|---|---|
| clock 850 MHz at SS, setup with 35 ps uncertainty and 5% OCV | extracted: WNS -19.1 ps on 13 endpoints (TT +180 ps, FF +262 ps) | signoff-2 |
| hold at SS and FF with 8 ps | +18.5 ps at SS, -7.0 ps at FF on 9 capture SRAM write-enable paths | signoff-2 |
| scan shift at 100 MHz, at most eight chains | setup +1,740 ps at SS; 8 chains of 1,111 or 1,112 flops, all flushed in simulation | signoff-2, `tests/scan_shift` in the same run |
| pass within 39,200 cycles, one trellis step a cycle | 39,005 cycles (`bench_pass_cycles`) | signoff-2 |
| about 50,000 cells, 8 to 16 states | 87,446 placed cells at 8 states (89,538 synthesized; 140,079 at 16 in the first cut) | signoff-2, synth-16 |
| 52% starting utilization, 2:1 outline | 51.97% at the floorplan, 362.340 x 181.170 um (goals pass) | signoff-2, `check_floorplan.py` |
| PLL keep-out 20% x 30% with 3 um halo, no cells, no M1 to M7 | clean on the routed database; only M8, M9 and their vias cross it | `check_floorplan.py --routed` in signoff-2 |
| pins: samples west, soft outputs east, packets north | as placed | `check_floorplan.py --routed` |
| SLVT at most 25% of cells | 0% | `check_floorplan.py --routed` |
| signals on M1 to M7 | routed on M2 to M7: 0 router violations, DRC and LVS clean | signoff-2 |
| static IR drop 3% per rail, 3 mW per 256x128 SRAM, 2 mW for 64x256 | 1.75% (12.2 mV) at 64.4 mW, each SRAM at its figure | signoff-2, `check_sram_power.py` |
| clock | latency 354 ps, skew 63.4 ps, port skew 37.7 ps; slew 90.9 ps at TT on 1 register pin against 60 | signoff-2 |
| GDS, LEF, timing model, netlist, constraints | all written from the routed database, each corner in its own session | views-routed (on the ECO's database) |

Sign-off is the installed `signoff` command (version 1.6d), which the
project needs and does not contain. Only SIGNOFF PASS signs the design
off. The design is not signed off. The whole run from a clean checkout
(signoff-2, runs/signoff_second.rst) ended in SIGNOFF FAIL with 21
checks passed; routing, drc and lvs failed only on pending rows left
with nothing to cover, and record on its first write. Its open misses
stand in signoff/pending: setup at SS, hold at FF on the capture SRAM
enables, clock slew on one register, and signal slew on 22 fitter pins.
The pending list has not been run again since it was rewritten.

## What is closed and what is open

Closed: the specification (doc/), the bit-exact reference model and its
vectors, the full RTL at 8 states, frozen at commit 1cfe020, the
self-checking testbench (twelve runs), the four-state reset check, the
constraints by mode, the flow from synthesis to GDS with its own checks
and the scan shift simulation, a whole `make signoff` from a clean
checkout (signoff-2), and the hand-off views of a routed database.

Open: the misses in signoff/pending (19.1 ps of setup, 7.0 ps of hold,
one clock pin, 22 slew pins). The closing ECO stage (`make eco`,
`CLOSING_ECO=1`) repaired them (setup -12.8 ps, hold, clock and signal
slew met; runs/eco_close.rst), but its new route failed sign-off's
routing, DRC and LVS checks (signoff-3, runs/signoff_third.rst), so the
default flow leaves it out. The ECO of the late change has not started.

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
| `make eco CLOSING_ECO=1` | the closing ECO on the routed database; `make signoff CLOSING_ECO=1` signs off its result |
| `make signoff SIGNOFF_FLAGS=--record` | the same, writing the run's figures to `runs/signoff.csv` |

The design is flat, so no timing script across levels is needed.
