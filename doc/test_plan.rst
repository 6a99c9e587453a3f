Test plan
=========

The top-level testbench ``sova_tb`` drives the four links of ``sova`` as
the front end, the LDPC decoder and the retry controller would, and
checks everything the block shows at its ports. It was written from the
interface description and the specification alone and never looks inside
the block. Expected data come from the reference model through the
vectors in ``tests/cases``: every ``so_data`` beat, every ``PASS_DONE``
packet and the kernel set after a write-back are compared bit for bit.
Everything else, from status flags to handshake timing, is derived from
the rules of the interface description.

Running the bench
-----------------

The bench is a Verilator ``--binary --timing`` top and runs from the
project root. The plusarg ``+test=NAME`` selects a run and ``+seed=N``
seeds the runs that draw random stalls or start states. ``+period_ns``
sets the clock period (1.176 ns by default). The bench define
``SOVA_CASE_DIR`` names the vector folder for the design's
``NUM_STATES``. It defaults to ``tests/cases/s16``, and ``design.json``
sets it to ``tests/cases/s8`` for the 8-state design. The run list is in
``tb/runs.txt``. Its first twelve runs are copied into the bench entry of
``design.json``, which the sign-off's bench check limits to twelve runs.
The thirteenth, ``status_order``, is a second bench entry of the same
testbench in each sign-off configuration, so the coverage and mutant
checks run it and fail when it fails, while the bench check and the
gate-level runs do not.

Each run prints its progress, ends with ``BENCH PASS`` or stops at the
first ``BENCH FAIL`` with the cycle and what was expected and seen. A
cycle-count watchdog ends a run that hangs.

Checks on every edge
--------------------

A monitor samples the ports once a cycle and applies these rules in every
run, whatever the run is doing.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - rule
     - check
   * - valid and ready
     - ``so_`` and ``sts_`` hold valid, data and ``so_first`` until the
       word moves. ``so_data`` and ``sts_data`` do not change while valid
       is low.
   * - ``cmd_ready``
     - It is low in the cycle after every word that moves, and no word
       moves while a response or error packet is on ``sts_``.
   * - reset
     - After an edge with ``rst_n`` low, ``cmd_ready``, ``so_valid`` and
       ``sts_valid`` are low and ``so_first``, ``so_data`` and
       ``sts_data`` are 0. ``cmd_ready`` stays low for two more edges
       after ``rst_n`` returns high.
   * - reset edge handshake
     - A word offered at the first reset edge moves if ready was high. On
       ``so_`` and ``sts_`` it counts as delivered, and on ``cmd_`` it is
       lost.
   * - status framing
     - Every header has bit 31, the marker, even parity, reserved bits 0
       and the length of its type. Payload words have bit 31 clear and
       packets never interleave. The first packet after a reset is
       ``RESET``, and no ``RESET`` comes without one.
   * - soft outputs
     - Beat 0 of a drain has ``so_first`` and no other beat does. Every
       beat equals the vector of the pass that produced it, and a drain
       is 2,304 beats. No beat follows a reset until the next pass starts.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 15 40 10 35

   * - run
     - covers
     - finding
     - check
   * - ``workload``
     - ``CAPTURE`` of the sector, ``KERNEL_WRITE`` and read-back of the
       zone, pass 1 without fit, pass 2 with fit and write-back, and
       ``KERNEL_READ`` of the written-back set, with ``so_ready`` and
       ``sts_ready`` high. This run gives the activity for power.
     - R1, R5, C3
     - Both drains and both ``PASS_DONE`` packets match the vectors. Each
       drain starts at least 30,000 cycles before its ``PASS_DONE`` and
       ends within 200 cycles of it. The run prints ``FIGURE pass_cycles
       N`` for pass 2 and fails above 39,200.
   * - ``backpressure``
     - Random ``so_ready`` and ``sts_ready`` stalls, short and long,
       across two passes and status traffic, a pass waiting for a stalled
       drain, three ``STATUS_READ`` against a stalled ``sts_``, and a
       20,000-cycle ``so_ready`` stall in pass 2. With the end of that
       drain stalled, a reset cuts ``PASS_DONE`` at word 1.
     - R6
     - The data stay exact. The parser takes one of the three commands
       until the link moves. Pass 2 ends within 39,200 cycles of the end
       of the drain that held it, and no beat follows the reset.
   * - ``commands``
     - Every command at idle, during a capture, as a pass starts, while
       it detects, in a stalled drain, while a pass waits, and in the fit,
       table and detect phases of a pass with fit and write-back. A
       ``CAPTURE`` is restarted mid-way. ``SO_CTRL`` is written during
       pass A and while pass B waits.
     - C1, C4
     - Refusals follow the order of checks. The ``STATUS`` flags are
       right in each phase and the registers read back as written. Both
       passes are unchanged by the writes made while they waited or ran,
       and the zone holds its set before the write-back and the fitted
       set after it.
   * - ``errors``
     - ``BAD_HEADER`` by marker and by parity, ``BAD_COMMAND`` by opcode,
       length and register, ``TRUNCATED`` by a good and by a bad header,
       payload words at idle, reserved header bits, register widths,
       reset values, and the ``PASS`` refusals without a capture or
       decisions
     - C2
     - Each case gives exactly its ``ERROR`` packet and is followed by a
       correct ``STATUS_READ`` or read-back. A cut or bad packet writes
       nothing, and the kernel store keeps its sets through reset.
   * - ``capture``
     - Beats with no capture armed, a capture with gaps restarted
       mid-way, beats straight after the last sample, a ``CAPTURE``
       refused during a pass with the front end streaming, a capture
       during a drain stalled for 20,000 cycles, and a pass on that
       capture after ``SO_CTRL`` was written during the pass before. A
       reset cuts the last ``PASS_DONE`` at word 0.
     - R4, R6
     - The overflow flag is set and cleared as stated. The stalled drain
       still equals pass 1, a pass with fit is refused with
       ``NO_DECISIONS`` after the new capture, and the next pass equals
       pass 1b.
   * - ``kernel``
     - All 64 zones written and read back, the corner-case capture and
       its two zones, a ``KERNEL_WRITE`` to the zone of a running pass
       and to the zone of a waiting pass with fit and write-back, a
       ``PASS`` with write-back but no fit, and a reset in the fit of a
       third pass
     - R5, C1, R6
     - Both stress passes match their vectors. The held write keeps
       ``cmd_ready`` low and goes no earlier than 2,048 cycles after the
       pass starts, and the zone then holds the written set. No
       write-back follows the reset.
   * - ``reset_packet``
     - A reset at every word of every command packet, with the word
       offered at the first reset edge or only during the reset, and at
       every word of every status packet with ``sts_ready`` high or low
       at the first reset edge, ``CAPTURE_DONE`` included. The rest of a
       cut command follows the reset, as a controller that was not reset
       sends it.
     - R6, C2
     - ``RESET`` comes first. A cut command has no effect and the rest of
       its payload is dropped silently, while a whole command sent after
       the reset is carried out. A status packet completed at the reset
       edge is delivered.
   * - ``reset_traffic``
     - A reset in the middle of a capture, in the detector and its drain
       at a beat taken at the first reset edge, and at word 2 of
       ``PASS_DONE`` after a full pass
     - R6, C3
     - The ``STATUS`` flags are cleared and no beat follows the reset.
       Each following pass starts with ``so_first`` and is exact.
   * - ``reset_min``
     - Sixteen resets of exactly 3 edges from random states, with
       commands and status packets in flight, a capture running or
       registers written. An access is offered in the first cycle after
       each reset.
     - R3, R6
     - The responses delivered before the reset, ``RESET``, the packet
       that was in flight, the register reset values and the kernel sets
       are all checked.
   * - ``kernel_order``
     - ``KERNEL_READ`` and ``KERNEL_WRITE`` of a second zone timed to
       reach the kernel store in the cycle of the pass's own access: a
       read straight after a ``PASS`` header, a read and a write whose
       last word moves at the edge that takes the last beat of the drain
       that a pass waits for, and a read at the write-back of a pass with
       fit and write-back. The edges are aimed from the design's latency,
       and the run fails if a word or the last beat misses its edge.
     - R5, C1
     - Every ``KERNEL_DATA`` holds the second zone's set as last written,
       and after a reset in pass 2 the pass's zone holds the fitted set.
       A pass without fit on a zone that holds the fitted set matches the
       vector of pass 2, pass 1 matches its own, and so do the first
       beats of pass 2.
   * - ``status_order``
     - ``RESET`` stands on a stalled ``sts_`` while a ``CAPTURE_DONE``, a
       ``PASS_DONE`` and a ``STATUS`` are queued behind it, with the
       ``STATUS_READ`` taken once after the pass and, after a reset,
       once during it. Two whole captures complete behind ``RESET``, and
       then a capture completes behind a ``CAPTURE_DONE`` that stands on
       ``sts_``.
     - none
     - Each time the queued packets follow ``RESET`` as ``STATUS``,
       ``PASS_DONE`` and ``CAPTURE_DONE``, and the flags are those at the
       ``STATUS_READ``. The two captures behind ``RESET`` give a single
       ``CAPTURE_DONE``, while the capture behind the standing one gives
       a second.

Four-state reset check
----------------------

``tests/four_state/run.sh`` runs the RTL in Icarus Verilog, where every
register starts unknown. It reads the file list from ``design.json``,
adds the macro models in ``sim`` and the kit's clock-gate model, applies
reset for exactly 3 edges, and fails if ``cmd_ready``, ``sts_valid``,
``so_valid``, ``so_first`` or ``scan_out`` is unknown at any edge after
the first reset edge. It then sends ``STATUS_READ`` and checks that the
``RESET`` and ``STATUS`` packets are known and correct. The script
prints its progress and exits non-zero on failure. Set ``DESIGN_JSON`` to
check another file list.

Not covered
-----------

A ``KERNEL_READ`` of a running pass's zone at the cycle of the
write-back is not exercised, because the interface leaves its result
open. The bench checks ``scan_out`` only in the four-state run, because
after scan insertion it carries the chains.

Scan shift
----------

``tests/scan_shift/run.sh`` writes the netlist of a laid-out database,
traces each chain from ``scan_in[i]`` to ``scan_out[i]`` and holds it to
the chain report, then simulates the netlist in Icarus with the kit's cell
models. With ``scan_en`` high it shifts a random pattern, all zeros, all
ones and a random tail through all eight chains at 100 MHz, and checks
that each ``scan_out`` returns the pattern after exactly the chain's
length, with the chain's inversion parity and no unknown bit.
``tests/scan_shift/selftest.sh`` breaks one link of a copy and expects
the run to fail. Capture cycles and the timing of ``scan_en`` are left to
sign-off's shift mode.

Late change bench
-----------------

The late change's bench is the frozen bench with ``eco/tb.patch``
applied (``make eco-tb``, ``build/eco/tb/sova_tb.sv``), and runs the same
thirteen runs on the patched RTL, ``status_order`` among them as a second
bench entry of ``signoff/sova_eco.toml`` and ``signoff/sova_950.toml``. Its expected data come from the
reference model with the extrinsic scale, in ``tests/cases/eco``; at
scale code 0 the model gives the frozen vectors.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - what it adds
   * - ``workload``
     - three more passes with fit, at scale codes 1, 2 and 3 (3/4, 1/2
       and 1). The ``CONFIG_WRITE`` of ``SO_CTRL`` for each later pass is
       sent while the pass before it detects, read back at once, and every
       ``so_data`` beat of each pass is compared bit for bit with the model
       at the scale that was set when the pass was accepted.
   * - ``commands``
     - ``SO_CTRL`` is written with another scale as pass A starts and
       while pass B waits for the drain; pass A keeps the scale it was
       accepted with, and pass C takes the one written while pass B
       waited. Each pass's soft outputs are compared with the model's.

The pass length (``bench_pass_cycles``) is measured as in the frozen
bench. Sign-off's coverage and mutants run on the patched RTL with this
bench (configuration ``signoff/sova_eco.toml``). The frozen RTL fails the
patched bench, at the first pass at another scale.
