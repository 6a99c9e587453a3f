Design review
=============

The plan was reviewed before design work by readers who had only the
block implementation specification and the plan, and a second time by
working cases through the plan and the requirements. Each finding below
gives the failing case, its severity, the fix now in the design, and the
test or run that covers it. The last column says whether that cover has
run and passed, and on which run or commit. A state of part means
that some of the cover has passed and the rest has not run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - Survivors registered at step k, then the 12-term tail sum, a
       16-bit add and a 9 to 10-bit squarer into the candidate register
       need about 1,280 ps against 1,141 ps at SS.
     - serious
     - The branch unit looks ahead: tails for both values of decision
       z, errors for all 128 candidates, squares, and the decisions
       select as they arrive (specification, Trellis pipeline). The
       error is saturated to 8 bits before the square.
     - ``workload`` bit-exact (commit 532d3fb); the loop was the
       worst path at -12.8 ps in signoff-3; sign-off setup at SS with
       extracted parasitics and 5% OCV: +18.2 ps (run release-5)
     - passed
   * - R2
     - With ``scan_en`` = 1 by case analysis in ``shift``, OpenSTA
       passes no edge through the clock gates and gated registers go
       untimed in the flow.
     - blocking
     - ``scan_en`` is 0 by case analysis only in ``func``, and free in
       ``shift`` and in the flow's constraints.
     - sign-off's slack in ``shift`` with ``scan_en`` free passes at every
       corner (setup +1,823 ps at SS, run release-5), and the scan shift
       simulation flushes all eight chains of the routed netlist (run
       release-1)
     - passed
   * - R3
     - A gate's enable is unknown or 0 at power-up, so registers behind
       it miss the synchronous reset.
     - blocking
     - Each unit's reset copy is ORed into its gates' enables; the
       minimum reset length counts to the last unit's copy (3 edges).
     - four-state run and ``reset_min``; sign-off's gate-level
       simulation, which starts every register at random, passes the
       bench's runs on the final netlist (gatesim, run release-5)
     - passed
   * - R4
     - A capture command waited behind a stalled drain while the front
       end streamed the sector, which was lost without an error.
     - serious
     - Capture starts at once when no pass runs, is refused during a
       pass, takes the first 36,864 samples after the command, and
       flags samples past the end.
     - ``capture`` (commit 532d3fb)
     - passed
   * - R5
     - Nothing loaded the kernel store, so pass 1 read unknown
       contents.
     - serious
     - ``KERNEL_WRITE`` and ``KERNEL_READ`` commands, with a write to a
       running or waiting pass's zone held until that pass is done with
       the store.
     - ``workload`` and ``kernel`` (commit 532d3fb)
     - passed
   * - R6
     - A reset of the block alone in mid-packet left the next word
       parsed as a header, a cut status packet was completed by the
       next one, and the plan promised no beat at the first reset edge.
     - serious
     - Headers carry a marker, a length and parity, and bit 31 marks
       every header; the parser resynchronizes; ``RESET`` is the first
       status after reset; a word at the first reset edge completes.
     - ``reset_packet``, ``reset_traffic`` and ``reset_min``
       (commit 532d3fb)
     - passed
   * - R7
     - At 8 states the 52% outline is about 326 x 163 um, under the
       170 um that two overlapping 84 um macro rows need.
     - serious
     - The two macro rows never overlap in x; the floorplan derives the
       pin channels from the outline and fails under 10 um.
     - channels of 15.98 um at the 363.4 x 181.7 um outline,
       floorplan check (run place-8)
     - passed
   * - R8
     - ``macro_mw`` is added to each SRAM's Liberty power, so 3 mW
       entered there counts about 5.4 mW.
     - serious
     - ``macro_mw`` is the stated figure less the Liberty power at the
       workload, the kernel store's clock is gated, and a script checks
       each SRAM's total.
     - ``scripts/check_sram_power.py`` on run signoff-1's table, which
       caught the first setting; every SRAM at its figure after the fix
       (run signoff-power) and on release-1's table of ``sova``
     - passed
   * - R9
     - The trial fitter region lay under the capture row, and the
       kernel store's pins could not face the fitter.
     - minor
     - The capture row is packed to the west, the kernel store is turned
       MY, and the fitter lies east of and below it (from place-9 placed
       by its nets, without a region, runs/placement_9.rst).
     - floorplan picture and check (run place-8); routed clean in
       signoff-2
     - passed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - C1
     - After sector A was detected and drained, a ``CAPTURE`` for B then
       a ``PASS`` before B's first sample would replay A's samples as B.
       A pass waiting for the drain would also let a capture overwrite
       its samples and a kernel write change its set.
     - serious
     - A pass is refused with ``NO_CAPTURE`` unless a complete capture is
       held, ``CAPTURE_DONE`` and the ``STATUS`` flags report it, and a
       pass that waits for the drain counts as running for the capture
       and kernel-write rules.
     - ``commands`` and ``kernel`` (commit 532d3fb)
     - passed
   * - C2
     - A controller reset after three words of a kernel-write payload
       sent a pass command that the parser took as coefficients, and a
       payload word could match the header's marker, length and parity.
     - serious
     - Bit 31 is 1 in every header and 0 in every payload word, in both
       directions; a header always starts a new packet and the cut one
       is discarded with ``TRUNCATED``. The set takes nine payload words.
     - ``errors`` and ``reset_packet`` (commit 532d3fb)
     - passed
   * - C3
     - With only valid, data and ready on ``so_``, a reset of either side
       in mid-codeword misaligned every later codeword.
     - serious
     - ``so_first`` marks beat 0 of each codeword.
     - ``workload`` and ``reset_traffic`` (commit 532d3fb)
     - passed
   * - C4
     - A configuration write during a pass changed the reliability
       scale for the rest of the codeword.
     - moderate
     - Every configuration field is copied at pass start and takes
       effect at the next pass.
     - ``commands`` and ``capture`` (commit 532d3fb); the late change's
       scale, copied when a pass is accepted, by the late change's
       ``workload`` and ``commands`` runs (the RTL sign-off of
       ``sova_eco``, commit 189c71f: bench, coverage and mutants pass),
       and on the late change's final netlist by sign-off's gate-level
       simulation (SIGNOFF PASS sova_eco, run release-6)
     - passed

Speed grade
-----------

Faults found while building ``sova_950`` (runs/speed_grade.rst). G1 to
G5 were covered in the work tree, G6 and G7 in the clean clone of run
release-9.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - G1
     - At 1052.6 ps the tree stage's hold repair, which allows setup
       misses, put 3,264 hold buffers in, many on input ports where one
       buffer delays every register behind the port: setup fell from
       +4.8 to -43.4 ps at SS on ``sts_ready`` into the status skid
       registers.
     - serious
     - The speed grade's tree stage repairs setup again after the hold
       repair, then hold with setup misses barred
       (``grade/hooks/cts_repair.tcl``).
     - run grade-2: +12.0 ps at SS after the tree
     - passed
   * - G2
     - On the trellis loop (R1's path class) the launch register
       ``u_acs/decision_error[7]`` was clocked at 428 ps and its capture
       register at 367 ps at SS, so 61 ps of skew came off the loop's
       budget; LVT tree latencies spread from 203 to 478 ps.
     - serious
     - SLVT clock tree buffers, and SLVT scan flops on the 621 paths
       within 60 ps of the margin at placement.
     - run grade-2 (latency 196 to 425 ps, -2.6 ps at global route);
       signoff-950 (latency 299 ps, skew 56.5 ps, setup +16.4 ps at SS)
     - passed
   * - G3
     - The closing ECO's route of its 19 changed nets with every other
       net held left 46, 55 and 79 violations after three rounds, since
       the router does not judge corner spacing and end-of-line rules
       against held nets (the fault behind the late change's full
       reroute).
     - serious
     - The speed grade's closing ECO swaps cells between RVT, LVT and
       SLVT only, which change no wire, and routes nothing
       (``grade/eco_vt.tcl``); the stage checks that no placement,
       connection or wire changed, and ``make selftest-eco-vt`` shows
       those checks failing on a resized cell and a removed wire.
     - signoff-950: SIGNOFF PASS, 29 checks, routing, DRC and LVS pass
     - passed
   * - G4
     - In the swap stage's first trial the timer read -409.6 ps after
       four swaps that it had judged as gains: its incremental update
       went astray after a trial swap and its undo with no query of the
       whole design in between.
     - serious
     - A whole-design query follows each undo and each swap, and the
       stage fails if the worst slacks, timed afresh at its end, fall
       below its own figures.
     - runs grade-vt-2 (+16.4 ps, as a session with only those swaps
       read) and signoff-950 (+16.4 ps)
     - passed
   * - G5
     - OpenROAD's ``repair_timing -setup -sequence vt_swap``, the
       resizer's flavour swap alone, ended with signal 11 on the speed
       grade's routed database.
     - moderate
     - The swap stage is a loop of its own on the timer's queries
       (``grade/eco_vt.tcl``), with its own checks.
     - signoff-950 and ``make selftest-eco-vt``
     - passed
   * - G6
     - After the status-packet repair, the global route stage's repair
       reached +15.1 ps at SS, and the route from scratch that follows it
       read -20.6 ps (``rst_n`` into the status registers, through a
       clone whose net the repair had timed unrouted and that holds 62 ps
       of wire once routed).
     - serious
     - The speed grade routes the repaired nets incrementally and repairs
       a second time on that route, its hold repair barred from giving up
       setup (``grade/speed_grade.py``).
     - release-9: +15.2 ps at global route, +21.7 ps at SS after the
       detailed route
     - passed
   * - G7
     - Sign-off of release-9's layout read slew up to 0.333 ns at FF,
       against 0.32, on the far loads of two placement buffers of fanout
       105 and 129, where the flow's extraction read every pin under the
       limit; the closing ECO, which swaps flavours and routes nothing,
       could not split the loads.
     - serious
     - The speed grade's second repair at global route bounds fanout at
       64 and runs ``repair_design`` twice, so that the buffers it makes
       are sized (``grade/speed_grade.py``).
     - fanout-2: electrical passes at every corner, SIGNOFF PASS
     - passed

After the freeze
----------------

Faults found in the frozen RTL after release 1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - F1
     - With ``sts_ready`` held low, status packets left the queue for
       the port stage's skid register before their header was offered,
       so a later packet of higher priority could not overtake them and
       a second ``CAPTURE_DONE`` was sent instead of merged (interface
       description, Status packets).
     - serious
     - A header enters the port stage only at an edge where it goes onto
       ``sts_``, and the pick is made again while it waits (commit
       4e64fbc, runs/status_packets.rst).
     - bench run ``status_order``, which fails on the RTL before the fix,
       in coverage and mutants of every configuration, and CI
     - passed

