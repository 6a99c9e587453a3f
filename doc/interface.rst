Mamore-SOVA interface
=====================

The ``sova`` block has one clock, one synchronous reset, a sample input
from the read-channel front end, a soft-output link to the LDPC decoder,
and a packet link in each direction to the retry controller. This page
gives everything that can be seen at those ports. Every rule that a
testbench needs is stated here once.

Ports
-----

All ports are sampled or driven at the rising edge of ``clk``. Every
output is driven from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - 850 MHz clock from the channel PLL
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``
   * - ``smp_valid``
     - in
     - 1
     - a beat of four samples is on ``smp_data``
   * - ``smp_data``
     - in
     - 32
     - four signed 8-bit samples, oldest in bits 7:0
   * - ``so_valid``
     - out
     - 1
     - a beat of soft outputs is on ``so_data``
   * - ``so_first``
     - out
     - 1
     - the beat is the first of a codeword
   * - ``so_data``
     - out
     - 64
     - sixteen 4-bit soft outputs, oldest in bits 3:0
   * - ``so_ready``
     - in
     - 1
     - the decoder takes the beat
   * - ``cmd_valid``
     - in
     - 1
     - a command word is on ``cmd_data``
   * - ``cmd_data``
     - in
     - 32
     - command word
   * - ``cmd_ready``
     - out
     - 1
     - the block takes the word
   * - ``sts_valid``
     - out
     - 1
     - a status word is on ``sts_data``
   * - ``sts_data``
     - out
     - 32
     - status word
   * - ``sts_ready``
     - in
     - 1
     - the controller takes the word
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs (0 in the RTL, wired to the chains after synthesis)

The three links (``so_``, ``cmd_``, ``sts_``) follow the usual valid and
ready rules. A word moves at a rising edge where both valid and ready are
high. Once the sender raises valid, it holds valid and data (and
``so_first``) unchanged until the word moves. The block never waits for
ready before raising valid, and it may raise ready before valid arrives.
``smp_`` has no ready: the front end cannot be stalled.

Packets
-------

Commands and status travel as packets of 32-bit words. A packet is one
header word followed by the number of payload words that the header
states. Bit 31 tells the two kinds apart in both directions: it is 1 in
every header and 0 in every payload word.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31
     - header flag
     - 1
   * - 30:24
     - marker
     - ``7'h5A``
   * - 23:20
     - opcode (commands) or type (status)
     - see the tables below
   * - 19:16
     - length
     - number of payload words, 0 to 9
   * - 15:9
     - reserved
     - 0 when sent, ignored when received
   * - 8:1
     - fields
     - per opcode or type
   * - 0
     - parity
     - makes the XOR of all 32 bits 0

A payload word carries 31 bits of data in bits 30:0.

The command parser in the block takes a word as a header only if bit 31
is 1, the marker is ``7'h5A`` and the parity is right. It then takes the
number of payload words that the header states. A word with bit 31 set
always starts a new packet: if it arrives before the payload of the
previous packet is complete, the unfinished packet is discarded and
reported with error ``TRUNCATED``. A word with bit 31 set but a wrong
marker or parity is discarded and reported with error ``BAD_HEADER``.
Payload words that arrive while the parser waits for a header are
discarded silently. After a reset the parser waits for a header, so it
finds the next packet whatever the controller was doing when the block
was reset.

The controller is expected to do the same with status packets: take a
word with bit 31 set as the start of a new packet and drop any packet
that it cuts short. The first status packet after every reset of the
block is ``RESET``.

Commands
--------

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - length
     - fields (bits 8:1)
     - response
   * - 1
     - ``CAPTURE``
     - 0
     - 0
     - ``CAPTURE_DONE`` when complete, or ``ERROR``
   * - 2
     - ``PASS``
     - 0
     - zone in 6:1, fit in 7, write-back in 8
     - ``PASS_DONE`` when complete, or ``ERROR``
   * - 3
     - ``KERNEL_WRITE``
     - 9
     - zone in 6:1
     - none, or ``ERROR``
   * - 4
     - ``KERNEL_READ``
     - 0
     - zone in 6:1
     - ``KERNEL_DATA``
   * - 5
     - ``CONFIG_WRITE``
     - 1
     - register in 6:1
     - none, or ``ERROR``
   * - 6
     - ``CONFIG_READ``
     - 0
     - register in 6:1
     - ``CONFIG_DATA``, or ``ERROR``
   * - 7
     - ``STATUS_READ``
     - 0
     - 0
     - ``STATUS``

Field bits that a command does not use are ignored.

A header whose opcode is not in this table, or whose length differs from
the table, is a bad command, and its payload is taken and discarded.
Error ``BAD_COMMAND``, for a bad command or an unknown register, is sent
once the packet's payload has been taken. A bad packet cut short by a
header gives ``TRUNCATED`` and no ``BAD_COMMAND``.

The parser handles one command at a time, in order. It takes at most
one word every two cycles: ``cmd_ready`` is low for the cycle after each
word that moves. It takes no new word while the response or error of an
earlier command is still waiting to be sent or is being sent, and no new
header until the previous command has been carried out or refused. A
command that waits (a ``KERNEL_WRITE`` behind a pass, see below)
therefore holds ``cmd_ready`` low until it can go ahead. ``cmd_ready``
rises within 4 cycles once nothing holds it. A ``CAPTURE`` or ``PASS``
is decided on the block's state one edge after the edge that takes its
header.

A header that cuts a packet short and is itself bad gives two errors,
``TRUNCATED`` and then ``BAD_HEADER``. The opcode field of ``TRUNCATED``
is that of the cut packet, that of ``BAD_COMMAND`` is the header's own
(an unknown one too), and that of ``BAD_HEADER`` is 0.

``CAPTURE``
   Arms the capture. The block takes the first 36,864 samples, in order,
   from the beats with ``smp_valid`` high at the edges after the edge that
   takes the header. The captured flag is set three edges after the edge
   that takes the last sample, and ``CAPTURE_DONE`` is queued one cycle
   later. A ``CAPTURE`` taken at or before the edge of the last sample
   starts the capture again from sample 0, before it completes. A later
   ``CAPTURE`` lets the capture complete, and its ``CAPTURE_DONE`` is
   still sent, whether or not it was already queued. A ``CAPTURE`` while
   a pass is running or waiting to start is refused with ``ERROR BUSY``
   and not queued. A capture that is accepted clears the captured flag,
   the decisions flag and the overflow flag (see ``STATUS``). Beats that
   arrive while no capture is armed are dropped. Beats that arrive after
   a capture is complete are dropped and set the overflow flag, during a
   pass too.

``PASS``
   Starts a pass on the captured samples with the coefficient set of the
   named zone. With fit set, the pass first fits the set to the samples
   against the decisions of the previous pass. With fit and write-back
   set, the fitted set is written back to the zone. Write-back without
   fit is ignored. The command is refused, and not queued, in this order
   of checks:

   ========================================================  ==================
   condition                                                 error
   ========================================================  ==================
   a pass is running or waiting to start                     ``BUSY``
   no complete capture is held (none since reset, or one     ``NO_CAPTURE``
   in progress)
   fit is set and no pass has completed since the capture    ``NO_DECISIONS``
   ========================================================  ==================

   An accepted pass waits until the soft-output drain of the previous
   pass is complete, because it would overwrite soft outputs that the
   decoder has not read and the decisions that its own fit uses. While it
   waits it counts as running for every other rule. A pass starts within
   4 cycles of the edge that takes its header, or of the edge that takes
   the last beat of the drain that it waits for, and reads its set from
   the kernel store once it starts. When the pass has written its last
   soft output, the block queues ``PASS_DONE``. A pass ends, and no
   longer counts as running, when its ``PASS_DONE`` is queued. If an
   earlier ``PASS_DONE`` is still queued or on ``sts_`` when a pass has
   written its last soft output, that pass ends two edges after the edge
   that takes the earlier packet's header.

``KERNEL_WRITE``
   Writes a coefficient set to the zone. The 252 bits of the set are the
   payload bits in order: bit j of the set is bit (j mod 31) of payload
   word j / 31. Bits 252 to 278 of the payload are ignored. Coefficient i
   (0 to 20) is set bits 12i+11:12i, two's complement. If the zone is the
   zone of a pass that is running or waiting to start, and that pass has
   not yet read its set (and, with fit and write-back, written the
   fitted set back), the write waits until it has. The parser holds
   ``cmd_ready`` low while the write waits.

``KERNEL_READ``
   Reads the zone's set as it stands when the read reaches the kernel
   store, and returns it in ``KERNEL_DATA``. A read of the zone of a
   running pass returns the set before or after the write-back,
   whichever the store holds at that moment.

``CONFIG_WRITE`` and ``CONFIG_READ``
   Write or read one configuration register. An unknown register number
   gives ``ERROR BAD_COMMAND``. A write takes effect at the next pass: a
   pass copies every field when its ``PASS`` command is accepted and
   keeps its copy to the end, so a write while a pass waits or runs never
   changes that pass. A read returns the register as last written.

``STATUS_READ``
   Returns the flags below in ``STATUS``.

Status packets
--------------

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - length
     - fields (bits 8:1)
     - payload
   * - 0
     - ``RESET``
     - 0
     - 0
     -
   * - 1
     - ``CAPTURE_DONE``
     - 0
     - 0
     -
   * - 2
     - ``PASS_DONE``
     - 2
     - zone in 6:1, fit in 7
     - error power of the fit, bits 30:0 then bits 33:31 (0 without fit)
   * - 3
     - ``KERNEL_DATA``
     - 9
     - zone in 6:1
     - the set, packed as for ``KERNEL_WRITE``
   * - 4
     - ``CONFIG_DATA``
     - 1
     - register in 6:1
     - the register in bits 30:0
   * - 5
     - ``STATUS``
     - 1
     - 0
     - flags
   * - 15
     - ``ERROR``
     - 0
     - code in 4:1, opcode of the command in 8:5
     -

Bits that a packet does not use are sent as 0.

.. list-table:: ``STATUS`` flags
   :header-rows: 1

   * - bit
     - flag
     - set by
     - cleared by
   * - 0
     - capture in progress
     - accepted ``CAPTURE``
     - capture complete, reset
   * - 1
     - captured: a complete capture is held
     - capture complete
     - accepted ``CAPTURE``, reset
   * - 2
     - overflow: samples arrived after the capture was complete
     - such a beat
     - accepted ``CAPTURE``, reset
   * - 3
     - decisions: a pass has completed since the capture
     - ``PASS_DONE`` queued
     - accepted ``CAPTURE``, reset
   * - 4
     - pass waiting for the drain
     - accepted ``PASS``
     - pass start, reset
   * - 5
     - pass running
     - pass start
     - ``PASS_DONE`` queued, reset
   * - 6
     - drain active
     - pass start
     - last beat taken, reset

.. list-table:: Error codes
   :header-rows: 1

   * - code
     - error
     - cause
   * - 1
     - ``BUSY``
     - ``CAPTURE`` or ``PASS`` while a pass runs or waits
   * - 2
     - ``NO_CAPTURE``
     - ``PASS`` without a complete capture
   * - 3
     - ``NO_DECISIONS``
     - ``PASS`` with fit and no previous pass on this capture
   * - 4
     - ``BAD_COMMAND``
     - unknown opcode, wrong length or unknown register
   * - 5
     - ``BAD_HEADER``
     - bit 31 set with a wrong marker or parity (opcode field 0)
   * - 6
     - ``TRUNCATED``
     - a header arrived before the previous packet's payload was complete

Status packets never interleave. The block queues at most one packet of
each kind, and the parser waits while its response cannot be queued. A
packet stays queued until its header is offered on ``sts_``. Of the packets
queued, the next header offered is that of the first in this order:
``RESET``, the response or error of the current command, ``PASS_DONE``,
``CAPTURE_DONE``. A packet queued later therefore goes ahead of a
waiting packet of lower priority. A second ``CAPTURE_DONE`` while one is
still queued is merged with it. A capture that completes while a
``CAPTURE_DONE`` is on ``sts_`` gives a second ``CAPTURE_DONE``. The
``STATUS`` flags are sampled when the response is queued.

With ``sts_ready`` high and no packet ahead, a status packet is offered
within 12 cycles of its cause: the edge that takes its command's last
word, the first edge with ``rst_n`` high for ``RESET``, the edge that
takes the last sample for ``CAPTURE_DONE``, or the end of the pass for
``PASS_DONE``. ``sts_data`` and ``so_data`` hold their last value while
valid is low.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - register
     - name
     - bits
     - field
     - reset
   * - 0
     - ``FIT_CTRL``
     - 2:0
     - ``mu_shift``, step size of the fit, 2\ :sup:`-mu_shift`
     - 2
   * - 1
     - ``SO_CTRL``
     - 3:0
     - ``rel_shift``, scale of the metric difference into a reliability
     - 9
   * -
     -
     - 5:4
     - ``extrinsic_scale``, scale of the reliability before the
       soft-output write (late change)
     - 0

All other bits read as 0. ``SO_CTRL`` is held in the soft-output store.

``extrinsic_scale`` scales the reliability r (bits 2:0 of each soft
output) before the output is written to the soft-output store, and
leaves the decided bit as it is. The quotient is rounded down. Like every
field, the scale is copied when the ``PASS`` command is accepted. In the
frozen design, without the late change, bits 5:4 are only stored and read
back, and every code writes r unchanged.

.. list-table::
   :header-rows: 1

   * - ``extrinsic_scale``
     - scale
     - reliability written
     - for r = 0 to 7
   * - 0
     - 1
     - r
     - 0 1 2 3 4 5 6 7
   * - 1
     - 3/4
     - floor(3r/4)
     - 0 0 1 2 3 3 4 5
   * - 2
     - 1/2
     - floor(r/2)
     - 0 0 1 1 2 2 3 3
   * - 3
     - 1
     - r
     - 0 1 2 3 4 5 6 7

The soft outputs on ``so_`` carry the scaled reliability. A later fit
reads only the decided bit from the store, so the scale never changes a
fit.

Samples
-------

A beat carries samples 4j to 4j+3 of the capture, sample 4j in bits
7:0. Samples are signed 8-bit values. The capture counts beats, not
cycles, so ``smp_valid`` may have gaps. Capture of a codeword takes 9,216
beats, so 9,216 cycles when ``smp_valid`` stays high.

Soft outputs
------------

A pass produces 36,864 soft outputs, one for each sample, in 2,304
beats. Beat j carries outputs 16j to 16j+15, output 16j in bits 3:0.
``so_first`` is high with beat 0 of each pass and low otherwise. A soft
output is four bits: bit 3 is the decided bit (1 for a written +1) and
bits 2:0 are its reliability, 0 (least reliable) to 7.

The drain follows the detector. Beats are offered as soon as their
outputs are in the soft-output store, and ``so_ready`` may stall the
link for any time: the detector never waits for the decoder. The drain
of a pass is complete when beat 2,303 has moved. A decoder that loses
its place, or is reset, waits for the next beat with ``so_first`` high.

Reset
-----

``rst_n`` is sampled at every rising edge. Every register of the block is
cleared by reset. The contents of the SRAMs survive it, but the flags
that make them usable do not: after a reset no capture is held, no
decisions are held, the configuration registers return to their reset
values, and every pointer and handshake is cleared.

Hold ``rst_n`` low for at least 3 rising edges. The ready, valid and
data registers of the ``so_``, ``cmd_`` and ``sts_`` links take ``rst_n``
directly. The sample input register takes the capture unit's copy. The rest of the block
takes a registered copy (``reset_q``), and each unit takes a registered
copy of that, so a unit sees reset two edges after ``rst_n``. The minimum
is that depth plus one edge. Every clock gate is held open while its
unit's reset copy is asserted, so the synchronous reset reaches every
register behind a gate.

.. list-table:: Ports at reset
   :header-rows: 1

   * - port
     - behaviour
   * - ``cmd_ready``
     - low after every edge at which ``rst_n`` is low; rises no earlier
       than the third edge after ``rst_n`` returns high, once the packet
       unit has left reset
   * - ``so_valid``, ``sts_valid``
     - low after every edge at which ``rst_n`` is low
   * - ``so_first``, ``so_data``, ``sts_data``
     - 0 after every edge at which ``rst_n`` is low
   * - ``smp_``
     - beats are dropped during reset and until a ``CAPTURE`` is accepted
   * - ``scan_out``
     - 0 in functional operation

Ready and valid are registered, so a word offered at the first edge at
which ``rst_n`` is low still moves if ready and valid were both high
before that edge. On ``cmd_`` that word is then lost in the reset. On
``so_`` and ``sts_`` it counts as delivered. No word moves at a later
edge of the reset, nor before the port's ready or valid rises again.

The first status packet after reset is ``RESET``. It is queued as soon as
the packet unit leaves reset, and it is sent before any other.

Ordering on shared resources
----------------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - ``CAPTURE`` while a pass runs or waits
     - refused, ``ERROR BUSY``; the samples of the pass are untouched
   * - ``CAPTURE`` during a drain with no pass
     - accepted at once; capture writes only the capture SRAMs
   * - ``CAPTURE`` taken at or before the edge of a capture's last sample
     - the capture starts again from sample 0
   * - ``PASS`` while the previous drain is incomplete
     - accepted and held until the drain completes
   * - ``PASS`` while a capture is in progress
     - refused, ``ERROR NO_CAPTURE``
   * - ``KERNEL_WRITE`` to the zone of a running or waiting pass
     - held until the pass has read its set and written any fitted set
       back; the pass always uses the set from before the write
   * - ``KERNEL_WRITE`` or ``KERNEL_READ`` against a pass's access of
       another zone
     - the pass's access goes first; the command's follows
   * - ``KERNEL_READ`` of the zone of a running pass
     - returns the set as the store holds it at the read
   * - ``CONFIG_WRITE`` during a pass
     - takes effect at the next pass
   * - drain read against a detector write on the same soft-output SRAM
     - the write goes first; the drain reads one cycle later
   * - beats of ``smp_`` during reset
     - dropped
   * - reset in the middle of a command packet
     - the packet is lost; the parser waits for the next header
   * - reset in the middle of a status packet
     - the packet is cut; ``RESET`` follows as the next header
   * - reset in the middle of a drain
     - the rest of the codeword is not sent; the next pass starts with
       ``so_first``
   * - reset in the middle of a capture or a pass
     - the capture or pass is abandoned; a new ``CAPTURE`` is needed
