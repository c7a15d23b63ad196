Replay and acknowledgement
--------------------------

Each direction of the link is a go-back-N protocol. The sender (``lc_replay``, core
clock) numbers every frame, keeps it in the replay buffer until the far receiver
acknowledges it, and sends every unacknowledged frame again, in order, when it gets a NAK
or when its replay timer expires. The receiver (``lc_rx_check``, receive clock) takes
frames strictly in order and answers with cumulative ACKs and NAKs, which travel back as
DLLPs through the block's own transmit path. The core sees each frame exactly once and in
order, whatever the link drops or corrupts.

Sequence numbers and window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame carries an ``SEQ_W``-bit sequence number (8 in the block, so arithmetic is
modulo 256). The sender holds two counters: ``next_seq``, the number the next new frame
gets, and ``ack_seq``, the last number acknowledged. Both reset to 0 and to all ones.
The frames in flight are ``ack_seq + 1`` to ``next_seq - 1``, and ``outstanding`` reports
their count, ``next_seq - ack_seq - 1``.

The window is the smaller of the buffer's frame count (``2**ADDR_W / FRAME_WORDS``) and
half the sequence space (``2**(SEQ_W-1)``). A frame's buffer slot is its sequence number
modulo the frame count, and word ``w`` of it is at address ``slot * FRAME_WORDS + w``.
The sender starts no new frame while ``outstanding`` equals the window. That is the
buffer-full condition, and ``up_ready`` is low while it holds.

An ACK or NAK number ``s`` is valid when ``s - ack_seq`` (modulo ``2**SEQ_W``) is at most
``outstanding``. A valid ``s`` sets ``ack_seq`` to ``s`` and releases those slots. An
invalid number is dropped without any other effect. The models show that, between two
resets, an invalid number never arrives. The check is there for a link partner that does
not keep the reset rule below.

Transmit side
~~~~~~~~~~~~~

Frames are exactly ``FRAME_WORDS`` words. The unit counts the words itself and ignores
``up_last``, but in simulation it reports an ``up_last`` that disagrees with the count. Each new word is
written to the buffer and pushed into a three-entry output queue in the same cycle, so a
new frame costs one SRAM access a word. A replayed word is read from the buffer and
reaches the queue in the next cycle. Between frames the unit chooses what to send next,
in this order:

1. a replay from ``ack_seq + 1`` if a NAK or the timer has asked for one and frames are
   outstanding (this counts one in ``replay_count``),
2. the next frame of a replay in progress,
3. a new frame from the core, if the window has room.

A frame, once started, is always sent whole. A NAK that arrives in the middle of a frame
only sets the replay request, which the choice above takes at the end of the frame.

.. list-table:: Sender events
   :header-rows: 1
   :widths: 28 72

   * - event
     - action
   * - ACK(``s``), valid
     - ``ack_seq`` becomes ``s``. If a replay is in progress and its next frame is at or
       before ``s``, the replay skips to ``s + 1``, and it ends if that is ``next_seq``.
   * - NAK(``s``), valid
     - as ACK(``s``), and a replay is requested if frames after ``s`` are outstanding
   * - ACK or NAK, invalid
     - dropped
   * - timer expiry
     - a replay is requested
   * - replay request with nothing outstanding
     - dropped at the next frame boundary

The replay timer counts core-clock cycles while frames are outstanding and no replay is
requested or running. An ACK or NAK that moves ``ack_seq`` clears it. When it reaches
``REPLAY_TIMEOUT`` it requests a replay and starts again from zero. Set
``REPLAY_TIMEOUT`` above the longest time from sending a frame to receiving its ACK
with the window full. A shorter value is still safe, but it causes replays that are not
needed.

Two stalls apply. A new frame cannot start in the cycle in which a read is still in
flight, because the queue takes one word a cycle. A word is issued only while the
queue entries plus the read in flight number fewer than three. There is no bypass from
the core to a replay.

Receive side
~~~~~~~~~~~~

``lc_rx_check`` keeps ``expected_seq`` (reset 0) and a NAK-scheduled flag (reset
clear). It judges each frame in the cycle of ``fr_valid``:

.. list-table:: Receiver classification
   :header-rows: 1
   :widths: 22 30 48

   * - frame
     - condition
     - action
   * - in order
     - CRC good, ``fr_seq = expected_seq``
     - ``fr_accept``, ``expected_seq`` + 1, flag cleared, ACK(``fr_seq``) due
   * - duplicate
     - CRC good, ``expected_seq - fr_seq`` from 1 to ``2**(SEQ_W-1)``
     - dropped, ACK(``expected_seq - 1``) due unless a NAK is pending
   * - gap
     - CRC good, any other number
     - dropped, NAK(``expected_seq - 1``) due if the flag is clear, flag set
   * - bad CRC
     - CRC bad (the number is not trusted)
     - as a gap

The due ACK or NAK is held in one register that drives ``ack_valid``, ``ack_nak`` and
``ack_seq``. A newer value replaces a pending one, even while ``ack_valid`` is high and
``ack_ready`` is low, because every value is cumulative. ACKs are therefore coalesced
only when the return path pushes back. The one exception is a pending NAK, which a re-ACK
for a duplicate does not replace. The NAK carries the same number and also starts the
replay. The crossing that takes these values must sample them only on ``ack_ready``.

While the flag is set no further NAK is sent. A corrupted replay therefore draws no
second NAK, and the sender's timer recovers it.

Reset
~~~~~

A reset of either end must be a reset of the whole link. The sender of one direction
and the receiver at the far end must be reset together, and no frame or DLLP that was
sent before the reset may arrive after it. In this block that means that a reset of
the core, transmit or receive domain has to be matched by a reset of the link partner,
with the PHY quiet until both ends are out of reset. The crossing FIFOs that carry
frames and ACK/NAKs between the domains must be emptied by the same reset. After the reset both
counters start again at their reset values, and frames that were not yet
acknowledged are lost. The block does not detect a one-sided reset. The models show
what happens in that case:

* sender reset alone: the far receiver still expects an old number, re-acknowledges the
  new frames as duplicates, and the sender releases frames that were never delivered.
* receiver reset alone: an old frame still in flight carries the number the receiver now
  expects and is delivered a second time.
* both ends reset with traffic in flight: an old frame is accepted as a new one.

Model checking
~~~~~~~~~~~~~~

The rules above were checked with two Murphi models before the RTL was written. You run
them with ``make -C model`` (rumur, each verifier compiled with ``cc -O2 -mcx16
-pthread``, four threads, five minutes each). This is not part of CI.

``model/replay_link.m`` is the message model. A sender with its replay buffer, a channel
and a receiver exchange whole frames and DLLPs. The channel can deliver, drop or corrupt
the oldest frame and deliver or drop the oldest DLLP. It never reorders. The timer may
expire at any time while frames are outstanding, which covers every real timeout value.
A frame carries one more data bit than its sequence number, so a frame taken one lap
early or late is seen as wrong data. The model checks these properties:

* the receiver delivers exactly the data sent, in order, with no duplicate and no loss,
* every unacknowledged frame is held in its slot with its data, and a new frame never
  overwrites one,
* a replay never reads a released slot,
* the window never exceeds half the sequence space or the buffer,
* an ACK or NAK outside the sender's window never arrives, and a frame in the receiver's
  ambiguous range never arrives,
* from every reachable state, a state in which everything sent has been delivered and
  acknowledged can be reached (the channel may then stop losing), and no state is stuck.

``model/replay_pipe.m`` follows ``lc_replay`` cycle by cycle. It has all of its registers,
the buffer contents, the read in flight and the output queue, with only the two stalls
described above. The inputs of each cycle are free. The far receiver is reduced to its
expected number, and ACK and NAK numbers are any value it could have sent. Each word
that leaves the queue is checked against the frame and word it claims to be. The model
also checks the order of new frames and whole frames at the output, one SRAM access and
one queue write a cycle, no queue overflow, no write to an unacknowledged slot, the
replay pointer inside the window, and the same reachability of an idle, acknowledged state.
Cover statements show that an ACK passing the replay pointer, an ACK releasing the frame
being read, a NAK during a replay, a NAK during a new frame and a new frame reusing the
slot of the frame just read were all reached.

.. list-table:: Model sizes
   :header-rows: 1
   :widths: 18 82

   * - run
     - size
   * - ``link``
     - 2-bit numbers, 2-frame buffer and window, 2 frames and 2 DLLPs in flight
   * - ``link_wide``
     - 3-bit numbers, 4-frame buffer and window, 3 frames and 3 DLLPs in flight
   * - ``link_reset``
     - as ``link``, with a link reset possible in every state
   * - ``link_go_back_n``
     - as ``link`` with a 3-frame window and 4-frame buffer, the half-space check removed
   * - ``pipe``
     - 2-bit numbers, 2-frame buffer, 2-word frames, 3-entry queue
   * - ``pipe_wide``
     - 3-bit numbers, 4-frame buffer, 3-word frames, 3-entry queue
   * - ``training``
     - 2 TS1 words, 3 TS2 words, a limit of 6 TS2 words, both ends and both lines,
       without the settled check
   * - ``training_settled``
     - as ``training``, with the settled check (a listed miss)
   * - ``training_m1``, ``training_m2``
     - as ``training``

The small sizes are the smallest at which an ACK, a NAK, a timeout, a replay and a new
frame meet on one buffer slot. Sequence numbers wrap within every run. The models leave
out the CRC itself (a corrupted frame is simply marked bad), the rate of the timer,
reordering on the link, the clock crossings between the units (each ACK or NAK
reaches the sender whole, in order, with any delay), a stall of the core in the
middle of a frame (the message model sends whole frames), and any size above the
wide runs. The cycle model leaves out the receiver's own logic, which the message model
covers, and ``lc_rx_check`` has no pipeline of its own.

``model/link_training.m`` checks the link training rules of the block specification as
``lc_tx_path`` and ``lc_rx_path`` build them, and was written after the RTL to check the
receive code that other control words leave unchanged and the limit on TS2 words. Both
ends follow the same rules. Each has the training state machine with its word count and
seen flags, the receive code, and the two-flop synchronizer and second sample on the
transmit clock. One transmit step sends one word, which reaches the far receive code in
the same step, and samples the lane's own receive code. The steps of the two ends
interleave freely because their clocks are unrelated. When both bits of the code change
at once, either bit may arrive one cycle late. Each line starts noisy and may corrupt or
drop any word until the noise ends, at a time the model chooses, and a corrupted word is
never TS1 or TS2. Both ends start in reset, and the transmit and receive sides leave it in
any order. An end can be reset again while a line is noisy or once the link is up, so one
end may restart while its peer is up. A reset during training on clean lines is covered by
noise that delivers every word, and it is left out there because it would rescue a stuck
lane.

The word counts are scaled to 2 TS1 words, 3 TS2 words and a limit of 6 TS2 words, where
the RTL has 8, 16 and 128. Because the steps interleave freely, a longer count gives the
far end no more time, and the rules depend only on the order of the counts. What
matters is that a lane needs fewer TS2 words to come up than it sends before it returns
to TS1.

The model checks these properties:

* from every reachable state, a state with both ends up can be reached,
* no state is stuck (rumur's deadlock check),
* once both ends are up and both lines are clean, neither end leaves UP until it is reset.

A rumur ``liveness`` property asks exactly that a state satisfying it can be reached from
every reachable state. The noise can end in every state and never returns, so this is
the same as asking it of every state with clean lines. A reset cannot mask a stuck lane
in either check, because a clean training state has no reset. Cover statements show that
a lone TS2 followed by IDLE was taken as TS2, that a lane returned to TS1 at the limit,
that a lane that was up retrained on TS1, and that the synchronizer took a mixed code. A
lone TS2 is one that the lane sampled at most once before the next control word arrived,
as with equal clocks.

``training_m1`` clears the code on every other control word and must miss the lone TS2
cover. It still brings both ends up, because the lane that missed the TS2 returns to TS1
at the limit. ``training_m2`` has no limit and must stop in a deadlock, in which one end
came up after its TS2 words were corrupted and the other waits in TRAIN2 forever.

The design fails the settled check, so ``training_settled`` is a listed miss that must
stop on it, and the other training runs leave the check out. A lane's seen flags are
cleared only when the lane itself returns to TS1, so a lane can come up on a TS2 that it
saw before the far end returned to TS1, while its filter already holds that TS1. It
retrains as soon as the far end is up too, and both ends train again. Every state still
reaches a state with both ends up, but the link can go down once more where noise, or a
far receive side still held in reset, hid one end's TS2 words. The shortest trace that
rumur prints has clean lines and a receive side that leaves reset late.

The model leaves out the scrambler, frames and DLLPs while the link is up (an up lane
sends IDLE), any corruption other than a word that is not TS1 or TS2, the register stages
between the state machine and the far receive code, and the exact ratio of the clocks.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

Both models passed on their first complete runs. The only error before that was a read
of an undefined value inside the cycle model itself. The models were then used to decide
each open choice, by running the alternative and reading its counterexample.
``make -C model`` runs every rejected alternative again and requires its error. Each of
them has a directed test in the unit testbench, and the testbench is also run against an
RTL copy carrying the same mistake.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - alternative (model run)
     - counterexample
     - test / RTL mutant
   * - replay pointer not moved by an ACK (``link_m1``, ``pipe_m2``)
     - a NAK starts a replay, an ACK then releases the frames not yet replayed, and the
       replay reads a released slot
     - ``ack_passes_replay`` / ``ack_passes_replay``
   * - duplicates dropped without a re-ACK (``link_m3``)
     - a lost ACK leaves the sender replaying forever while the receiver discards every
       copy
     - ``lost_ack_duplicate`` / ``no_reack``
   * - receiver takes the first good frame after a NAK (``link_m4``)
     - the frame after a corrupted one is delivered in its place
     - ``gap_after_error`` / ``accept_after_nak``
   * - new frame starts while a read is in flight (``pipe_m1``)
     - the read return and the new word reach the queue in the same cycle
     - ``read_return_vs_new`` / ``no_read_stall``
   * - queue room ignores the read in flight (``pipe_m3``)
     - the queue overflows when the transmit side stalls during a replay
     - ``queue_backpressure`` / ``no_read_room``
   * - window check off by one (``pipe_m4``)
     - a new frame overwrites the slot of an unacknowledged one
     - ``full_window`` / ``window_plus_one``
   * - NAK restarts a replay inside a frame (``pipe_m5``)
     - a frame leaves the unit without its last words
     - ``nak_mid_frame`` / none (no small RTL edit gives this design)
   * - window of 3 in a 2-bit space (``link_window``)
     - the half-space rule is broken at once
     - none (a parameter rule)
   * - one-sided or unflushed reset (``link_reset_sender``, ``link_reset_receiver``,
       ``link_reset_in_flight``)
     - see Reset above
     - ``link_reset`` checks the required link reset

Two other choices were found to be free. With the half-space check removed, a window of
three in a 2-bit space (``link_go_back_n``) is still correct, because go-back-N needs
only a window below the sequence space. The half-space window is kept so that a
duplicate and a gap are always told apart and stale numbers stay outside the window. A
run of the cycle model in which a new frame could start while a replay request was
pending found no failure either, because the frame is kept in the buffer and sent again
by the replay. The unit nevertheless serves the replay first, since the receiver would
discard the new frame as a gap.

Unit testbench
~~~~~~~~~~~~~~

``blocks/link_ctrl/tb/replay_tb.sv`` connects ``lc_replay`` to a ``lc_rx_check``, which
stands for the far receiver, through a link model that drops and corrupts frames and
drops ACKs and NAKs, with random latency and no reordering. A corrupted frame also gets a
random sequence number. The memory model is single-port, and its read data is valid
for one cycle only. Both units run on one clock. You run it with ``make -f
blocks/link_ctrl/tb/Makefile.replay replay``, which lints both units with Verilator
``-Wall`` and runs a small configuration (3-bit numbers, 4-frame buffer) and the block
configuration (8-bit numbers, 64-frame buffer) with seeds 1 to 3. ``replay-mutants``
runs the bench against the six RTL mutants in the table above and fails unless each is
caught.

The bench checks every word at the transmit side against the frame it belongs to, new
frames in order, whole frames, every accepted frame against the next frame of the core,
``outstanding`` against the window, queue depth, the stall after a read, replays only
inside the window and writes only to released slots. After its directed tests it runs
random traffic (400 frames in the small configuration, 300 in the block one) with 4%
frame loss, 4% corruption, 8% DLLP loss and back-pressure on both sides. Every test must
drain the link completely.
