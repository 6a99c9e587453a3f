Order and merge of status packets behind a stalled ``sts_``
===========================================================

The interface description (Status packets) sends queued packets in the
order ``RESET``, the response of the current command, ``PASS_DONE``,
``CAPTURE_DONE``, and merges a second ``CAPTURE_DONE`` with one still
queued. With ``sts_ready`` held low the RTL of commit fb15977 broke both
rules. ``RESET`` stood on ``sts_``, the next packet's header went into the
status skid register, and a third packet was committed in the packet unit
and waited for room. Each left its slot once its last word had entered
the two-word port stage, so a packet of higher priority queued later
could not overtake them, and a second capture found the first
``CAPTURE_DONE``'s slot already clear.

Cause and fix
-------------

``sova_packet`` picked the next packet whenever it was not sending. The
fix (commit 4e64fbc) lets a header enter the port stage only at an edge
where it goes onto ``sts_`` itself (``header_space`` in ``sova``: the skid
register empty, and ``sts_`` empty or taken at that edge). While the header
waits, the unit picks again at every edge from the queued packets.
Payload words still use the skid register. With ``sts_ready`` high
nothing changes at the ports, because the pick already left a cycle
between packets in which ``sts_`` empties. ``PASS_DONE``'s slot, which
``pass_done_free`` reads, now clears one edge after the edge that takes
its header, since its last payload word can only enter the port stage
then.

Test
----

The bench run ``status_order`` (commit b03a738) holds ``RESET`` on a
stalled ``sts_`` while a ``CAPTURE_DONE``, a ``PASS_DONE`` and a
``STATUS`` are queued behind it (the ``STATUS_READ`` once after the pass
and once during it), then completes two captures behind ``RESET``, then
one behind a ``CAPTURE_DONE`` that stands on ``sts_``. It takes about
135,000 cycles and 3 to 4 s. Sign-off's design check allows twelve bench
runs, which the bench already had, so it runs as a second bench entry of
each sign-off configuration, where coverage and mutants run it (commit
12aafe3).

.. list-table::
   :header-rows: 1

   * - RTL
     - result of ``status_order``
   * - fb15977, frozen and late change
     - fails at cycle 48,662: ``packet 2 of RESET, STATUS, PASS_DONE,
       CAPTURE_DONE: got da100000`` (``CAPTURE_DONE``), and at cycle
       18,510 in the merge case: ``unexpected status packet da100000``
   * - 4e64fbc, frozen and late change
     - passes

Seen order on fb15977: ``RESET``, ``CAPTURE_DONE``, ``PASS_DONE``,
``STATUS`` with the ``STATUS_READ`` after the pass, ``RESET``,
``CAPTURE_DONE``, ``STATUS``, ``PASS_DONE`` with it during the pass, and
two ``CAPTURE_DONE`` where the captures should merge. The third case
(a second packet behind a standing one) passes on both.

``signoff run --only coverage,mutants -j 3`` through the new bench entry,
on the RTL of fb15977 with the bench and configurations of 12aafe3::

  ERROR coverage     1 of 2 items passed, 75 s
    error run: run test=status_order of sova_tb does not pass: BENCH FAIL:
    status_order, cycle 48662: packet 2 of RESET, STATUS, PASS_DONE,
    CAPTURE_DONE: got da100000, expected da510000 0000000a
  ERROR mutants      0 of 1 items passed, 132 s
  SIGNOFF FAIL sova (not signed off): 0 passed; failed: coverage, mutants

``signoff/sova_eco.toml`` on the late change's patched copy failed the
same way. On 4e64fbc both configurations passed with the same figures as
before the fix: lines 99.9%, branches 99.3%, mutants 93.3%, control
mutants 90.0%. The twelve existing runs passed on both RTLs with the same
lines as before, and the pass still takes 39,005 cycles
(``bench_pass_cycles``, ``signoff run --only lock,design,bench`` on
4e64fbc, 15 of 15 items). The four-state run passed.

Timing of sts_ready
-------------------

``sts_ready`` now reaches the packet unit's pick and slot registers
through ``header_space``. On the placed databases of the clean-clone run
(release-9), timed at SS with ideal clocks and no wire parasitics, the
worst path from ``sts_ready`` had 177.4 ps of slack at 850 MHz (into
``u_packet.send_length[0]``, 8 cells) and 107.2 ps at 950 MHz after the
speed grade's placement repair (into ``sts_data[30]``, the skid path that
was there before). Sign-off's figures on the routed designs are in
runs/release.rst.
