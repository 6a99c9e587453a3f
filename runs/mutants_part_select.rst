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

Four mutants survived that run, within the bars. A later run (commit
60849ed and the bench of 1297add) gave five, and each was answered:

.. list-table::
   :header-rows: 1

   * - mutant
     - answer
   * - ``~pass_request`` stuck at 1 in ``u_kernel.command_grant``
     - killed by the bench run ``kernel_order``, which aims a command's
       kernel access at a pass's set read and at its write-back
   * - sign bit of the tail row of g_3 stuck at 0 (``compressor_4to2``
       in ``u_branch``)
     - every set in the vectors had g_3 of 0 or more; the stress set now
       has g_3 = -700 (commit 3aeff09)
   * - reset value of a decision copy inverted (``sova_acs``)
     - overwritten at the first edge after reset, and no pass can read it
       before a full capture; nothing changes at the ports
   * - reset value of a capture wrapper's enable inverted
     - one extra read of word 0 after reset, which changes no stored word
   * - the fitter's busy term stuck at 1, the table unit's running flag
       inverted
     - an idle unit's clock gate stays open, or its table is rewritten
       with the same values; only power changes, which the bench does not
       see and the power check will
