Mutants on the RTL as Yosys reads it
====================================

The first ``signoff run --only mutants`` (commit bbe6b59) stopped before
drawing any mutant::

  ERROR mutants 0 of 1 items passed, 77 s
    error run: with no mutant on, run test=workload of sova_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL: workload, cycle 9397:
    so_data beat 0 is 0000000000000008, pass1_so has 757fd56effe6774c

The RTL bench passed, so the difference lay in the translation. The
design was flattened with the same Yosys script and simulated with a
waveform dump: the replayed samples held lanes 0 to 3 of each capture
word and zeros in lanes 4 to 15. The capture unit wrote its word with a
variable-indexed slice (``capture_word[32*beat +: 32] <= ...``). Yosys
writes that as a shifted part-select with a negative start, which
Icarus simulates correctly and Verilator does not: a four-line module
with the same assignment gives ``44332211`` in Icarus and ``00000011``
in Verilator after the same Yosys steps.

Each such assignment (capture word, soft-output packing, the drain's
word buffer) now writes every lane under its own compare. The flattened
design then passed the workload, errors and commands runs, and the
second mutants run (commit 532d3fb) passed::

  PASS  mutants      2 of 2 items passed, 333 s

Four mutants survived, within the bars, and each still wants a test
that kills it:

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
   * - ``~pass_request`` stuck at 1 in ``u_kernel.command_grant``
     - a command's kernel access is granted in the same cycle as a
       pass's; no run makes the two request together
   * - ``~restart`` stuck at 1 in ``u_acs.active``
     - the ACS stays active through the restart cycle
   * - ``input_valid | regressor_valid`` stuck at 1 in ``u_fitter.busy``
     - the fitter's clock gate stays open when idle
   * - ``u_expect.running`` inverted
     - the table unit's running flag
