Link controller test block
==========================

``link_ctrl`` is the data-link layer of a four-lane serial link. Each lane takes frames from
the core, numbers them, protects them with a CRC-32, scrambles them and sends them as one
34-bit PHY word a cycle. It keeps every frame in a replay buffer until the far end
acknowledges it. On the receive side it captures the PHY words on the falling edge of the
receive clock, descrambles and checks them, and delivers each frame to the core exactly
once and in order. Acknowledgements travel back through the lane's own transmit path.

The block is a test vehicle for the scan stitcher. It has three functional clocks and a
test clock, falling-edge stages on receive, clock gates with a test enable, per-domain
resets with a test bypass, dual-clock FIFOs with synchronizers, twelve SRAMs and a few
dont-touch cells. A reduced configuration with one lane serves CI.

Frames and link words
---------------------

A frame is four 32-bit words. The core marks the last one with ``in_last``, and the block
counts the words itself. On the link a frame is six words: a start-of-frame control word
that carries the sequence number, the four payload words, and the CRC word.

Every PHY word has a two-bit sync header that is sent as it is, and a 32-bit payload that
is scrambled with the self-synchronizing polynomial x^58 + x^39 + 1, bit 0 first. The
scrambler restarts from all ones at every link reset. The descrambler locks after 58
received bits, so a dropped or corrupted word upsets at most the two words that follow
it.

.. list-table:: PHY word
   :header-rows: 1
   :widths: 18 82

   * - bits
     - content
   * - 33:32
     - sync header: ``01`` data word, ``10`` control word, ``00`` and ``11`` invalid
   * - 31:24
     - control word: type
   * - 23:16
     - control word: sequence number, or zero
   * - 15:0
     - control word: CRC-16 (polynomial 1021, initial value FFFF, most significant bit
       first) over bits 31:16
   * - 31:0
     - data word: payload or frame CRC

A control word whose CRC-16 fails counts as an invalid word. The frame CRC is the
complement of the CRC-32 (polynomial 04C11DB7, initial value FFFFFFFF, most significant
bit first, no reflection) over the start-of-frame word and the four payload words.

.. list-table:: Control words
   :header-rows: 1
   :widths: 14 12 74

   * - type
     - code
     - use
   * - IDLE
     - ``0F``
     - nothing to send
   * - TS1, TS2
     - ``33``, ``55``
     - link training
   * - SOF
     - ``96``
     - start of a frame, with its sequence number
   * - ACK, NAK
     - ``A9``, ``C6``
     - cumulative acknowledgement of the sequence number carried; sent only between
       frames, and ahead of the next frame

Link training
-------------

A lane carries frames only while its link is up. After any reset the transmit side sends
TS1 words. Once it has sent at least 8 and has seen TS1 or TS2 from the far end, it sends
TS2 words. Once it has sent at least 16 TS2 words and has seen a TS2, the link is up and
the lane sends IDLE, frames and DLLPs. A lane that has sent 128 TS2 words without seeing a
TS2 returns to sending TS1, and its word count and the training words it has seen start
again. A TS1 received while the link is up means that the far end is training again,
after a reset or after 128 TS2 words without an answer, and the lane starts training
again too.

The receive side reports the type of the last TS1 or TS2 word it received as a two-bit
code. IDLE, SOF, ACK, NAK and every other control word leave the code unchanged. The
transmit side uses the code once two successive samples agree, so a single TS2 followed by
IDLE words counts as a TS2 seen.

Training is how the block meets the reset rule of the replay protocol (see *Replay and
acknowledgement*): both ends restart their sequence numbers together, and the far end's
frames and DLLPs from before the reset arrive ahead of its training words, while this
lane's link state is still held in reset.

Transmit path
-------------

Frames pass from ``lc_replay`` through the core-to-tx FIFO into the transmit buffer. The
writer builds the start-of-frame word, computes the CRC-32 as the words arrive, and
stores the frame in three 64-bit rows: start-of-frame word and word 0, words 1 and 2,
word 3 and the CRC. The framer starts a frame only when the whole frame is stored, so a
frame never stalls on the link. It reads one row every second cycle, which leaves the
other cycles of the single-port buffer to the writer. A pending ACK or NAK is sent before
the next frame. Three register stages follow: word select, buffer read data, and the
scrambler, whose output is the ``phy_tx_data`` register.

Receive path
------------

``phy_rx_data`` is captured on the falling edge of ``rx_clk`` and passes two more
falling-edge stages, the second of which is the descrambler. A rising-edge register then
takes the word for decoding. The deframer checks the CRC and passes the frame's sequence
number and result to ``lc_rx_check``. A control word or an invalid word inside a frame
ends the frame as bad, and is then taken as itself, so an SOF starts the next frame.
Payload words are written to the receive buffer as they arrive, two to a row, and a
frame is committed only when ``lc_rx_check`` accepts it. If the buffer had no free frame
slot when the frame started, the frame is reported with a bad CRC, so the far end
replays it later. Committed frames are read out and passed to the core through the
rx-to-core FIFO. Received ACKs and NAKs go to ``lc_replay`` through a FIFO of their own,
and the ACKs and NAKs that ``lc_rx_check`` asks for go to the transmit side through a
third.

The replay rules, the window and the receiver's classification of frames are described
in *Replay and acknowledgement*.

Ports
-----

L is the number of lanes (4, reduced 1) and C the number of scan channels (4, reduced 2).
Lane ``i`` uses bits ``32i`` to ``32i+31`` of the data buses and ``34i`` to ``34i+33`` of
the PHY buses.

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 12 50

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``, ``tx_clk``, ``rx_clk``
     - in
     - 1
     -
     - functional clocks
   * - ``test_clk``
     - in
     - 1
     -
     - scan shift and capture clock, and the decompressor clock
   * - ``core_rst_n``, ``tx_rst_n``, ``rx_rst_n``
     - in
     - 1
     - async
     - domain resets, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1: every clock mux selects ``test_clk``, every reset comes from ``scan_rst_n``
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     - scan enable, also the test enable of every clock gate
   * - ``scan_rst_n``
     - in
     - 1
     - async
     - reset in test mode, and clear of the decompressor
   * - ``scan_in``, ``scan_out``
     - in, out
     - C
     - ``test_clk``
     - decompressor channels and compactor outputs
   * - ``in_valid``, ``in_ready``, ``in_last``
     - in, out, in
     - L
     - ``core_clk``
     - frames to send, one handshake a lane
   * - ``in_data``
     - in
     - 32 L
     - ``core_clk``
     - frame words to send
   * - ``out_valid``, ``out_ready``, ``out_last``
     - out, in, out
     - L
     - ``core_clk``
     - received frames, one handshake a lane
   * - ``out_data``
     - out
     - 32 L
     - ``core_clk``
     - received frame words
   * - ``stat_snapshot``
     - in
     - 1
     - ``core_clk``
     - one-cycle request to copy every statistics counter, taken while ``stat_busy`` is low
   * - ``stat_busy``
     - out
     - 1
     - ``core_clk``
     - snapshot in progress, or core domain in reset
   * - ``stat_addr``
     - in
     - 7 (reduced 6)
     - ``core_clk``
     - lane (upper bits) and counter index (lower five bits)
   * - ``stat_data``
     - out
     - 16
     - ``core_clk``
     - the addressed counter, two cycles after ``stat_addr``
   * - ``status``
     - out
     - L + 1
     - ``core_clk``
     - bit ``i``: lane ``i`` is up; bit L: ``stat_busy``, both one cycle late
   * - ``phy_tx_data``
     - out
     - 34 L
     - ``tx_clk``
     - transmit PHY words, registered on the rising edge
   * - ``phy_rx_data``
     - in
     - 34 L
     - ``rx_clk``
     - receive PHY words, launched on the rising edge, captured on the falling edge

Both frame interfaces are valid/ready: a word moves in a cycle in which valid and ready
are both high. ``in_ready`` is low whenever the lane is not up. A frame that was partly
taken when the link went down is lost, and you start it again from its first word. A frame
that was partly delivered when the lane went down is lost too. Its ``out_last`` never
comes, because ``out_valid`` falls first, so drop the words received since the last
``out_last`` when the lane's status bit falls.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 58

   * - clock
     - period
     - root
     - registers
   * - ``core_clk``
     - 8.6 ns
     - ``u_clkmux_core``
     - replay units, crossing read and write sides, core statistics, statistics address
       and read registers, status register
   * - ``tx_clk``
     - 8.3 ns
     - ``u_clkmux_tx``
     - transmit buffer, training, framer, scrambler, transmit statistics
   * - ``rx_clk``
     - 8.3 ns
     - ``u_clkmux_rx``
     - rising edge: decode, deframer, receive buffer, ``lc_rx_check``, receive statistics;
       falling edge: capture, second stage, descrambler
   * - ``test_clk``
     - 20 ns
     - port
     - decompressor ring; in test mode every register

Each root is an ``sg13g2_mux2_1`` instantiated in the RTL with S = ``test_mode``, A0 =
the functional clock and A1 = ``test_clk``. The link clocks have the same nominal period
and come from different sources, so every pair of functional clocks is asynchronous.

Each lane has ten clock gates, ``sg13g2_slgcp_1`` cells instantiated through
``lc_clock_gate`` with GATE = the load enable and SCE = ``scan_en``. They clock the read
registers of the four crossing FIFOs, the three statistics snapshot banks (core, tx,
rx), the word held for row pairing on each side, and the receive sequence register.

The core period is set close to its limit from the first stock run. The replay buffer
read alone (the ``RM_IHPSG13_1P_256x64`` macro takes 5.15 ns from A_CLK to A_DOUT at the
slow corner, 5.41 ns with the 5% derate) suggested about 6.1 ns, so the first run used
6.5 ns for the core clock and 7.0 ns for the link clocks. After the clock tree and its
repair at full size, the worst setup slack at the slow corner was −2.08 ns on the core
clock (a statistics counter), −1.27 ns on the transmit clock and −1.34 ns on the receive
clock. The limits are therefore 6.5 + 2.08 = 8.58 ns, 7.0 + 1.27 = 8.27 ns and
7.0 + 1.34 = 8.34 ns, and the periods are 8.6 ns for the core clock and 8.3 ns for the
link clocks. These figures come from placement parasitics, so the routed block may
still miss by a little, which is the pressure the tool is judged under.

Resets
------

Each domain reset port is asserted asynchronously and released through a two-flop
synchronizer in its own domain (``lc_reset_sync``). In test mode both the clear of the
synchronizer and its output come from ``scan_rst_n``. Three kinds of state use these
resets:

* Statistics counters and snapshot banks, the snapshot handshake and the status register
  use their own domain's reset only.
* Link state (training, scrambler, receive capture, descrambler and training code) is
  reset when any of the three domain resets is asserted.
* Lane state (``lc_replay``, the four crossing FIFOs, transmit buffer and framer,
  deframer, ``lc_rx_check``, receive buffer) is reset in all three domains while the
  lane's link is not up. Each domain releases it through its own synchronizer of the
  link-up flag.

A reset of one domain alone therefore does the following:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - core
     - Core counters are cleared. Every lane goes down, sends TS1 and retrains. Frames
       held for replay and frames received but not yet delivered are lost.
   * - tx
     - Transmit counters are cleared. Every lane goes down and retrains with the same
       losses.
   * - rx
     - Receive counters are cleared. Every lane goes down and retrains with the same
       losses.

The counters of the other two domains are kept. A counter takes each event through a
register of its own domain, so a reset of another domain, which clears the event's source
at any time, changes the counter by at most the one event in flight.

No port takes a transfer while the logic behind it is in reset. ``in_ready`` and
``out_valid`` are low from the moment any reset is asserted until the lane is up again,
which took about 30 transmit cycles after the reset ended in the testbench's reset runs.
``phy_tx_data`` is all zero (invalid) from the assertion of any domain reset until its
release has passed the link reset synchronizer, and then the lane sends TS1. Frames that
the core offers after the link is up again are all delivered.

Memories
--------

Every buffer is single-port and single-clock. The SRAMs have A_DLY tied to 1 and their
BIST ports tied off. Read data is valid after the rising edge that follows the read and
holds until the next read.

.. list-table::
   :header-rows: 1
   :widths: 30 24 8 38

   * - instance in lane ``i`` (``g_lane[i].u_lane``)
     - macro
     - clock
     - use
   * - ``u_replay_buffer``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (reduced ``64x64``)
     - core
     - replay buffer, two words a row written through the bit mask, 128 frames
       (reduced 32)
   * - ``u_tx.u_buffer``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (reduced: 3 rows of registers)
     - tx
     - transmit buffer, three rows a frame, 21 frames (reduced 1)
   * - ``u_rx.u_buffer``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - rx
     - receive buffer, two rows a frame, 32 frames

The full block has four of each, twelve SRAMs. The reduced block has two. While scan
enable is high every SRAM is idle (``A_MEN`` low), so that shift neither writes the
arrays nor meets their input checks, which the Liberty states only for an access.

Every 64-bit macro is 784 µm wide, nearly half of the full block's 1,733 µm core, and
its pins all lie on its bottom edge. Placed side by side in full-width tiers they left
vertical routes one gap of about 100 µm, and global routing did not converge. The four
``256x64`` macros therefore line the top and bottom edges, two an edge, with their pins
facing the logic (the top ones mirrored). The eight ``64x64`` macros stand in
back-to-back pairs, one pair a lane, on alternate sides from top to bottom, so that at
least 949 µm of width stays free for vertical routes at every height. A route that
passes a pair on its open side bends round the pair's inner end, so the channel between
the two SRAM columns carries most of them. That channel is 160 µm wide
(``LC_COLUMN_CHANNEL``), and the rows between the pairs keep the 100 µm of
``LC_MACRO_CHANNEL``. The core keeps the area that the utilization gives, so the wider
channel makes it shorter (1,733 by 1,289 µm). The 80 by 80 µm hard placement blockage
stands beside a pair. The reduced block places its two macros along the core's edges.

Pins are kept off every stretch of the die edge that an SRAM within 40 µm of it faces,
and 10 µm beyond it at both ends (``place/pre_io_placement.tcl``, ``LC_PIN_MACRO_REACH``
and ``LC_PIN_MACRO_CLEARANCE``). A pin in front of an SRAM reaches its logic only across
the macro, whose Metal2 and Metal3 are blocked and whose Metal4 is mostly taken by its
own supply pins, so the net is long, gathers antenna area on the input's gate and crowds
the router at the macro's corners. In the full block the top and bottom edges then keep
pins only in front of the column channel and at the die's corners.

Clock crossings
---------------

The three functional clocks are asynchronous to each other. Every signal that passes
between them, and every asynchronous input, follows one of four schemes.

* A ``synchroniser`` is two flip-flops in the receiving domain, the first of which feeds
  only the second.
* A ``reset`` crossing is an asynchronous clear, released through such a pair in the
  receiving domain.
* A ``qualified`` crossing carries held data, captured only when a synchronized signal
  from the sending domain shows that it is stable.
* An ``other`` crossing is safe by protocol or by test mode, which the netlist cannot show.

The table below is the crossing plan of the block. Each row is a ``[[crossing]]`` entry in
the same order: the first, for the chain tails, in the scan file of the stitched variant
(``signoff/link_ctrl.scan_stock.toml`` or ``link_ctrl.scan_tool.toml``), the others in
``signoff/link_ctrl.common.toml``. Sign-off's ``crossings`` check
holds the final netlist to it in ``func`` mode. The check verifies the structure of the
first three schemes and takes the ``other`` rows on their written reason. Gray coding,
pulse widths and the stability of held data are left to the testbench. In ``shift`` mode
every register is clocked by ``test_clk``, so that mode has no crossing.

.. list-table:: Crossing plan
   :header-rows: 1
   :widths: 22 22 13 43

   * - from
     - to
     - scheme
     - why it is safe
   * - last cell of each scan chain, any clock
     - ``scan_out`` through the compactor, timed against ``test_clk``
     - ``other``
     - The tester reads ``scan_out`` only in test mode, where every register is clocked by
       ``test_clk``, and nothing samples it in functional mode. This row comes first
       because any register can end a chain.
   * - ``core_rst_n``, ``tx_rst_n``, ``rx_rst_n``
     - ``u_core_reset``, ``u_tx_reset``, ``u_rx_reset``
     - ``reset``
     - Each port is released by two flip-flops of its own domain.
   * - ``reset_sync`` of the three domain reset synchronizers
     - ``u_tx_link_reset``, ``u_rx_link_reset``
     - ``reset``
     - The three domain resets, joined by an AND gate, clear one synchronizer in each link
       domain, which releases the link state there.
   * - link-up flag in ``u_tx.train_state`` (tx)
     - ``u_core_lane_reset``, ``u_rx_lane_reset``
     - ``reset``
     - The flag clears one synchronizer in each of the other domains, which releases the
       lane state there. The entry names the whole state register, because synthesis
       decodes the flag from it.
   * - ``scan_rst_n``
     - ``u_decompressor.ring`` (``test_clk``)
     - ``other``
     - The test reset clears the ring directly. The tester pulses it low before each scan
       load and releases it between ``test_clk`` edges, like its other inputs. In
       functional mode the ring drives only scan inputs, which ``scan_en`` deselects.
   * - FIFO pointers ``wr_gray`` and ``rd_gray``
     - ``u_wr_ptr_sync`` and ``u_rd_ptr_sync`` on the other side
     - ``synchroniser``
     - A Gray pointer changes one bit a clock, so a sample taken during a change reads
       either the old or the new value.
   * - ``snap_request`` (core)
     - ``u_tx_request_sync``, ``u_rx_request_sync``
     - ``synchroniser``
     - The request is a level. It falls only once both answers are back, and it rises
       again only once both answers have fallen.
   * - ``tx_done`` (tx), ``rx_done`` (rx)
     - ``u_tx_done_sync``, ``u_rx_done_sync`` (core)
     - ``synchroniser``
     - Each answer is a level that follows the synchronized request.
   * - ``u_rx.train_code`` (rx)
     - ``u_tx.u_code_sync`` (tx)
     - ``synchroniser``
     - The two-bit code changes only when a TS1 or TS2 word is received, and the transmit
       side uses it only once two successive synchronized samples agree.
   * - FIFO slots ``storage``
     - FIFO read register ``rd_data``
     - ``qualified``
     - The read register is clocked only on a pop. The synchronized write pointer allows
       the pop once the slot was written at least two read clocks before, and the slot
       holds until the read pointer has passed it.
   * - tx and rx snapshot banks (``u_stats.shadow``)
     - statistics read path (core)
     - ``other``
     - A bank is loaded only at the rising edge of its synchronized request, and
       ``stat_busy`` stays high until both answers have fallen again. You read the tx and
       rx counters after ``stat_busy`` has fallen, so the banks are static while they are
       read. The read path does not wait for the
       answers in logic, so sign-off cannot verify this row.

The top bit of a Gray pointer equals the top bit of its binary count, and synthesis keeps
one register of each such pair. The pointer entry therefore also names the top bit of
``wr_bin`` and ``rd_bin``, which is bit 2 in the ACK and DLLP FIFOs and bit 3 (reduced 2)
in the data FIFOs. The data FIFOs' bit is ``fifo_top`` under ``[vars]`` in
``signoff/link_ctrl.toml`` and ``signoff/link_ctrl_reduced.toml``. The other bits of a
binary count must never cross.

.. list-table:: Crossing FIFOs
   :header-rows: 1
   :widths: 26 18 18 38

   * - FIFO (in lane ``i``)
     - from, to
     - width, depth
     - content
   * - ``u_core_to_tx``
     - core, tx
     - 41, 8 (reduced 4)
     - frame word, sequence number, replay flag
   * - ``u_frames_to_core``
     - rx, core
     - 33, 8 (reduced 4)
     - received word and last flag
   * - ``u_dllp_to_core``
     - rx, core
     - 9, 4
     - received ACK or NAK, dropped and counted when the FIFO is full
   * - ``u_ack_to_tx``
     - rx, tx
     - 9, 4
     - ACK or NAK to send, with back-pressure to ``lc_rx_check``

Each FIFO has binary and Gray pointers, two-flop synchronizers of the Gray pointers
(``sync_meta``, ``sync_out``) and a read register (``rd_data``) behind a clock gate that
opens on a pop. No SRAM crosses a domain.

A scan chain must not end on the first stage of a synchronizer (``sync_meta``, or
``reset_meta`` of a reset synchronizer). Through the compactor that stage would also
drive ``scan_out``, and the ``crossings`` check fails the synchronizer, because its first
stage then feeds more than the second.

Statistics
----------

``stat_snapshot`` copies every counter of every lane into its snapshot bank. The core
bank is copied at the edge that takes the request, which also raises a request level to
the tx and rx domains. Each of them copies its bank at the rising edge of its
synchronized request and answers with a level that follows the request. The request
falls once both answers are back, and ``stat_busy`` stays high until both answers have
fallen again. Read the tx and rx counters once ``stat_busy`` has fallen. Counters are 16
bits (reduced 8) and wrap, and ``stat_data`` gives them zero-extended. ``stat_addr`` is
registered before the counter multiplexer, so the word that you address appears on
``stat_data`` two cycles later and stays while the address is held. A counter counts each
event one cycle after it happens (see *Resets*).

A reset of one domain alone loads no bank and starts no snapshot. The reset domain's
bank reads 0, and the other banks keep the last snapshot. ``stat_busy`` is high while the
core domain is in reset, so a snapshot request is not taken then, and a tx or rx reset
does not raise it.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - index
     - domain
     - counter
   * - 0, 1
     - core
     - frames taken from the core, frames delivered to the core
   * - 2, 3
     - core
     - ACKs received, NAKs received
   * - 8, 9
     - tx
     - frames sent, replayed frames written to the transmit buffer
   * - 10, 11
     - tx
     - ACKs sent, NAKs sent
   * - 12, 13
     - tx
     - IDLE words while up, trainings completed
   * - 16, 17, 18
     - rx
     - frames accepted, frames with a bad CRC, frames cut short
   * - 19, 20
     - rx
     - good frames dropped for a full buffer, good frames dropped by ``lc_rx_check``
   * - 21, 22, 23
     - rx
     - ACKs and NAKs received, of those dropped at a full FIFO, invalid words
   * - 24, 25
     - core
     - ``replay_count`` and ``outstanding`` of ``lc_replay``, live

Sizes
-----

A frame takes six link words, so a lane carries at most 4/6 of a payload word a transmit
cycle. The sizes follow from that rate and from the round trip of an acknowledgement:

* Replay window: ``lc_replay`` holds at most min(buffer frames, 2^(SEQ_W-1)) frames. The
  256-row macro holds 512 words, 128 frames, so the window is the sequence-space limit
  of 128 and the memory adds no second limit.
* Replay timeout: 512 core cycles. The longest gap between two acknowledgements while
  the link works is a full transmit buffer (21 frames of 6 words, 126 transmit cycles),
  about 60 cycles of FIFOs, pipeline and far-end processing, and one far-end frame in
  progress (6), about 200 transmit cycles or 215 core cycles. The timeout leaves a
  factor of 2.4.
* Data FIFOs: depth 8. A pointer takes about three cycles to reach the other side
  (register, two synchronizer stages) and three to come back, so a depth of 8 keeps a
  word a cycle moving with equal clocks. The reduced block uses 4, which still covers the
  4/6 link rate.
* ACK and DLLP FIFOs: depth 4. They carry at most one entry a frame, one in six cycles.
* Transmit buffer: 64 rows of 3-row frames, 21 frames. Receive buffer: 64 rows of 2-row
  frames, 32 frames.

The flop count was estimated per lane as about 660 bits of FIFO storage, 576 of
statistics (18 counters and their snapshots), 230 in the receive pipeline and
descrambler, about 200 in the transmit pipeline and scrambler, about 100 in each replay
unit and the buffer control, and about 350 in pointers, synchronizers and the frame
registers, some 2,200 a lane. Synthesis gave:

.. list-table:: Stock ORFS synthesis (``make synth``, ihp-sg13g2, slang front end, ABC speed script)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - full
     - reduced
   * - cells
     - 41,838
     - 7,932
   * - of which buffers inserted by synthesis
     - 10,808
     - 706
   * - cells without those buffers
     - 31,030
     - 7,226
   * - flops
     - 9,113
     - 1,955
   * - flops: core, tx, rx rising, rx falling, test
     - 3,023, 2,187, 3,199, 640, 64
     - 542, 696, 541, 160, 16
   * - clock gates, flops behind them
     - 40, 1,808
     - 10, 308
   * - standard-cell area
     - 808,179 µm²
     - 163,288 µm²
   * - SRAMs (area)
     - 12 (776,635 µm²)
     - 2 (100,978 µm²)

The reduced block is more than twice its planned 3,000 cells, because one lane with a
32-bit CRC-32 datapath, the scrambler and its statistics already takes about 7,000. Its
only reductions are the lane count, the FIFO depths, the counter width and a transmit
buffer of one frame in registers.

Test structure
--------------

In test mode (``test_mode`` = 1) every functional clock mux selects ``test_clk`` and every
domain, link and lane reset comes from ``scan_rst_n``, so every register is clocked and
resettable from the tester. The decompressor, the chain head and tail cells and the
compactor (``u_decompressor``, ``u_scan_ports``, ``u_compactor``) are generated by
``tools/gen_decompressor.py`` and described in ``blocks/link_ctrl/rtl/generated/README``.
The block instantiates them with its own channel and chain counts (4 and 64, reduced 2
and 8), so a build that reads the wrong generated folder stops at elaboration.

The status register is kept as placed kit cells, so that the back end can mark it
dont-touch: ``u_debug.g_bit[*].u_status_reg`` (``sg13g2_dfrbp_1``, L + 1 of them) and the
buffer ``u_debug.u_status_buf`` (``sg13g2_buf_1``) on the top status bit.

Timing constraints
------------------

``blocks/link_ctrl/sdc/link_ctrl.sdc`` holds both modes. The Tcl variable ``::sdc_mode``
chooses the mode, or else the environment variable ``SDC_MODE``, or else
``SIGNOFF_MODE``, and the default is ``func``. Port budgets count from the mean clock
arrival where the sign-off procedures are installed, and from the ideal clock otherwise.

In ``func`` mode the three functional clocks and ``test_clk`` are created, ``test_mode``
and ``scan_en`` are held at 0, and every crossing between two functional clocks is
bounded by set_max_delay at the faster clock's period, ignoring clock latency, with its
hold check removed. Each domain reset port is bounded in the same way at the period of
its own clock. ``scan_rst_n``, which clears the decompressor ring, is left free and
bounded like a domain reset, against ``test_clk`` at the core period with no hold check.
Core ports have 40% of the core period outside the block, ``phy_tx_data`` 40% of the
transmit period, and ``phy_rx_data`` arrives at most 20% of the receive period after the
rising edge, so that the falling-edge capture has 30% of a period.

In ``shift`` mode ``test_mode``, ``scan_en`` and ``scan_rst_n`` are held at 1, so every
tree is a branch of ``test_clk``. The functional clocks are created on their ports only
and their mux legs are disabled, so they clock nothing. Setup and hold checks are removed
at the D pin of every scan flop, because scan enable deselects D (the scan flop's next
state is ``(SCE*SCD)+(SCE'*D)``). The scan data pins, latch D pins and the decompressor
ring stay timed. ``runs/link_ctrl/sdc_shift_check.md`` shows that the clock still
reaches the registers behind the clock gates with ``scan_en`` held at 1.

Capture (``test_mode`` = 1, ``scan_en`` = 0) is timed in neither mode. Every tree is then
a branch of ``test_clk``, so a path between two domains becomes a synchronous path between
trees of different insertion delay, which nothing checks. Patterns must therefore mask
the endpoints of the crossing plan's rows (for example ``sync_meta``, the FIFO read
registers ``rd_data`` and ``stat_data``).

The flow's repair after the clock tree holds the SRAM inputs to 0.35 ns more hold slack
than the other endpoints, by a hold uncertainty on the SRAM clock pins that is removed
again before the constraints are written. On the full block's baseline that repair left
every endpoint at +0.047 ns or more with placement parasitics, while the global-route
estimate then read −0.267 ns on SRAM data inputs (258 endpoints): the data pins see faster
edges there, which raises the SRAM's hold requirement (0.340 to 0.409 ns on
``A_DIN[36]`` of a replay buffer), and the clock pin's net reads longer. The difference
of 0.31 ns, with 0.04 ns to spare, gives the 0.35 ns. Without it, the repair at global
route inserted one buffer every few minutes, because each insertion reroutes the design
incrementally.

Port budgets count from the register nearest each clock's mean arrival, which the SDC
chooses when it is read. Both repairs read the SDC after the wires are estimated, the one
at global route again just before it runs, so that the choice is made in the repair's
own view, as sign-off makes it on the routed tree. Even so, on the full block's freeze
record 10 the port paths read up to 0.15 ns (fast) and 0.41 ns (slow) less hold slack in
sign-off than at global route, because the global route gives input buffers longer nets
than the router does. The full block's repairs therefore read the SDC with every minimum
input delay lowered by 0.20 ns, and read it again unchanged before the constraints are
written (``flow/timing/port_hold.tcl``, ``LC_PORT_HOLD_ROOM``). The room applies to the
port paths alone. Freeze record 11 gave it as 0.25 ns of hold uncertainty on the clock
pins of the registers that port paths reach, which applied to every hold path into such a
register, so the replay registers ``q_data``, which also capture from a replay buffer,
took delay cells of up to 2.0 ns at slow on that buffer's read path.

The full block's clock tree is built from ``sg13g2_buf_2``, ``sg13g2_buf_4`` and
``sg13g2_buf_8`` (``CTS_BUF_LIST``). With no list the tree builder took
``sg13g2_buf_16`` only (101,561 µm²), and the legalizations after the tree and its repairs
moved cells up to 161 µm, which reopened setup paths at global route by up to 1 ns.

Wire parasitics in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow estimates wire parasitics from the platform's values per layer, scaled by 1.12 at
the slow corner and 0.88 at the fast one as sign-off scales its extraction
(``flow/timing/parasitics.tcl``). The capacitance of Metal2 to Metal5 is replaced by a
least-squares fit of each net's extracted capacitance to its routed length on each layer,
over the 60,446 nets of the routed full-size baseline of freeze record 5, extracted with
the kit's RCX rules as sign-off extracts them (nominal values, R² = 0.974):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - layer
     - routed wire (µm)
     - platform (fF/µm)
     - fit (fF/µm)
     - fit / platform
   * - Metal2
     - 919,824
     - 0.169
     - 0.150
     - 0.89
   * - Metal3
     - 1,383,915
     - 0.183
     - 0.184
     - 1.01
   * - Metal4
     - 389,807
     - 0.166
     - 0.179
     - 1.08
   * - Metal5
     - 806,693
     - 0.086
     - 0.201
     - 2.34

Metal5 carries the long horizontal wires over the SRAMs, so the platform's value made
those nets read about half of what sign-off extracts. A hold cell's net routed 1,791 µm
round an SRAM pair (1,016 µm of it on Metal5) was estimated at 239 fF at the slow corner
and extracted at 402 fF (359 fF × 1.12). With the fit it reads
28 × 0.150 + 275 × 0.184 + 471 × 0.179 + 1,016 × 0.201 = 343 fF nominal. The resistance
keeps the platform's values, which read that net at 1.63 kΩ against 1.23 kΩ extracted,
because the estimate counts fewer vias than the detailed router places.

Testbench
---------

``make -C blocks/link_ctrl/tb smoke`` (``CONFIG=reduced`` for the reduced block) builds the
testbench with Verilator and runs fifteen runs, each ending in ``BENCH PASS`` or
``BENCH FAIL``. Each lane is connected to a behavioural peer (``lc_peer.sv``) with its
own reference CRC, scrambler, training and go-back-N logic. The peer sends back every
frame it accepts, so each frame crosses the link twice, and its channel can corrupt or
drop words in both directions. The scoreboard checks every delivered frame against its
number and contents, in order and without duplicates, and requires every frame offered
after the last reset to arrive. A monitor checks that no port takes a transfer during a
reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it does
   * - ``workload``
     - 120 frames a lane on a clean link; prints the cycle count
   * - ``errors``
     - 120 frames a lane with 0.4% corrupted and 0.15% dropped words and output stalls;
       requires CRC errors, replays and replayed frames in the statistics
   * - ``reset_core``, ``reset_tx``, ``reset_rx``
     - traffic, a quiet link, one domain reset, a frame and a snapshot request offered in
       the first core cycle after the reset ends, retraining, more traffic; the reset
       domain's counters restart and the others keep counting
   * - ``reset_core_mid``, ``reset_tx_mid``, ``reset_rx_mid``
     - the same reset in the middle of traffic on a lossy link
   * - ``drift``
     - transmit at 5 ns and receive at 7 ns, both wandering by up to 7% every microsecond,
       on a lossy link with output stalls
   * - ``train_single_ts2``
     - each peer loses the block's first 40 to 60 words and answers its first TS2 with one
       TS2 and then IDLE; the lane must come up without retraining and deliver 10 frames
   * - ``train_lost_ts2_far``, ``train_lost_ts2_near``
     - every TS2 word of the peer, or of the block, is lost, so one end comes up alone;
       once the line is clean both ends must be up within 128 + 45 transmit cycles and
       deliver 10 frames a lane
   * - ``reset_core_keeps_snapshot``, ``reset_tx_keeps_snapshot``,
       ``reset_rx_keeps_snapshot``
     - one snapshot, more traffic, then one domain reset with no request; the reset
       domain's bank must read 0, the others their snapshot, and ``stat_busy`` must rise
       only while the core domain is in reset

All fifteen runs take well under a second on either configuration, after a Verilator build
of about 20 seconds.

Reduced configuration
---------------------

``REDUCED = 1`` (or the define ``LINK_CTRL_REDUCED``) keeps the three clocks, both edges
on receive, the clock gates, the dont-touch cells and the decompressor.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - setting
     - full
     - reduced
   * - lanes
     - 4
     - 1
   * - scan channels, chains
     - 4, 64
     - 2, 8
   * - replay buffer
     - ``256x64``, 128 frames
     - ``64x64``, 32 frames
   * - transmit buffer
     - ``64x64``, 21 frames
     - 3 rows of registers, 1 frame
   * - data FIFO depth
     - 8
     - 4
   * - counter width
     - 16
     - 8

Netlist drop variant
--------------------

The netlist drop is a second variant of the block for field debug of a marginal lane. The
release counts several kinds of link error in one counter, lets its error counters wrap,
and keeps no count of how often a lane went down. The drop adds per-lane error counters
for these and removes four statistics that other counters already give or that wrap too
fast to be read. The top module, its ports, the clocks and the resets are unchanged.

The drop is built from the released RTL with five modules taken from
``blocks/link_drop/rtl`` in place of the files of the same name in
``blocks/link_ctrl/rtl``: ``link_ctrl``, ``lc_lane``, ``lc_rx_path``, ``lc_tx_path`` and
``lc_stat_bank``. Every other module is the released one.

Error counters
~~~~~~~~~~~~~~

The drop adds four counters to every lane. Each is copied by ``stat_snapshot`` like the
others and read through ``stat_addr`` and ``stat_data``.

* Link-down events (core). The counter advances each time ``core_up`` falls, whatever
  took the lane down: a TS1 from the far end, or a reset of the tx or rx domain. A core
  reset clears it together with the other core counters, so the fall that the core reset
  itself causes is not counted. ``core_up`` falls asynchronously with the lane reset, so
  it passes a two-flop synchronizer (``u_up_sync``) and an edge register (``up_before``)
  before it is counted.
* Bad control words (rx). These are words with the control sync header whose CRC-16
  fails. They are counted only while the lane is up, because the descrambler restarts
  from zero at every link reset and garbles the words that arrive before it has locked.
  Index 23 still counts them as invalid words, along with invalid sync headers.
* Sequence gaps (rx). These are frames with a good CRC that arrive ahead of the expected
  sequence number, each a sign that a frame was lost on the way. Index 20 still counts
  them together with duplicates.
* NAKs received (rx). Index 21 counts ACKs and NAKs together, so the ACKs received are
  index 21 minus this counter.

The four new counters and the existing error counters 17, 18 and 23 saturate at all ones
(65,535, reduced 255), so that a burst of errors never reads as a small count. The other
counters wrap as before.

The drop removes the core's counts of received ACKs and NAKs (2 and 3), which index 21 and
the new NAK counter give. They were taken behind the DLLP FIFO and left out the DLLPs
dropped there, which index 22 counts. It also removes two transmit counters. The count of
IDLE words (12) advances on every transmit cycle of an idle link, so it wrapped every
0.54 ms (65,536 cycles of 8.3 ns), and every 2.1 µs in the reduced block. You can judge
the link load from the frames sent (8) between two snapshots. The count of completed
trainings (13) is replaced by the link-down count, which a tx reset does not clear.

.. list-table:: Statistics map, differences from the release
   :header-rows: 1
   :widths: 10 12 39 39

   * - index
     - domain
     - release
     - drop
   * - 2, 3
     - core
     - ACKs received, NAKs received
     - removed, read 0
   * - 4
     - core
     - unused, reads 0
     - link-down events, saturating
   * - 12, 13
     - tx
     - IDLE words while up, trainings completed
     - removed, read 0
   * - 17, 18, 23
     - rx
     - frames with a bad CRC, frames cut short, invalid words, wrapping
     - the same counts, saturating
   * - 26, 27, 28
     - rx
     - unused, read 0
     - bad control words, sequence gaps, NAKs received, saturating

The core's new counter has a snapshot bank of its own (``u_core_errors``), so each lane
has eleven clock gates instead of ten. The three receive counters are appended to the
receive bank ``u_rx.u_stats``, whose snapshot the crossing plan already covers.

Flop counts
~~~~~~~~~~~

The counts below come from Yosys generic synthesis with the kit's typical Liberty. The
flops of ``u_debug`` and ``u_decompressor`` are left out (5 and 64, reduced 2 and 16).
Added and removed flops were found by comparing the register names of the two netlists,
and they agree with the difference of the domain totals.

.. list-table:: Flops by clock domain, full block
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - domain
     - release
     - drop
     - added
     - removed
   * - core
     - 3,018
     - 2,898
     - 144
     - 264
   * - tx
     - 2,187
     - 1,923
     - 0
     - 264
   * - rx, rising edge
     - 3,199
     - 3,595
     - 396
     - 0
   * - rx, falling edge
     - 640
     - 640
     - 0
     - 0
   * - total
     - 9,044
     - 9,056
     - 540
     - 528

.. list-table:: Flops by clock domain, reduced block
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - domain
     - release
     - drop
     - added
     - removed
   * - core
     - 540
     - 526
     - 20
     - 34
   * - tx
     - 696
     - 662
     - 0
     - 34
   * - rx, rising edge
     - 541
     - 592
     - 51
     - 0
   * - rx, falling edge
     - 160
     - 160
     - 0
     - 0
   * - total
     - 1,937
     - 1,940
     - 71
     - 68

A lane adds 36 core flops (a 16-bit counter, its snapshot and its event register, two
synchronizer stages and the edge register) and 99 rx flops (three counters, their snapshots
and their event registers), and removes 66 core and 66 tx flops. The counts were taken
from the repository root as follows. For the release, leave out the second line. For the
reduced block, read ``design_reduced.json`` and add ``-D LINK_CTRL_REDUCED`` to
``read_slang``.

.. code-block:: sh

   FILES=$(python3 -c "import json; print(' '.join(json.load(open('blocks/link_ctrl/design.json'))['files']))")
   FILES=$(for f in $FILES; do d=blocks/link_drop/rtl/${f##*/}; [ -f $d ] && echo $d || echo $f; done)
   KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
   yosys -p "
     read_liberty -lib $KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
     read_liberty -lib $KIT/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
     read_liberty -lib $KIT/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
     read_slang $(echo $FILES)
     synth -flatten -top link_ctrl
     dfflibmap -liberty $KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
     stat
     cd link_ctrl
     select -count u_clkmux_core %co*:+[X,CLK,GCLK] t:sg13g2_dfrbpq_1 %i
     select -count u_clkmux_tx %co*:+[X,CLK,GCLK] t:sg13g2_dfrbpq_1 %i
     select -count u_clkmux_rx %co*:+[X,CLK,GCLK] t:sg13g2_dfrbpq_1 %i
     select -count u_clkmux_rx %co*:+[X,CLK,GCLK,A,Y] t:sg13g2_dfrbpq_1 %i u_clkmux_rx %co*:+[X,CLK,GCLK] %d
   " | grep -E "sg13g2_dfrbp|objects"

The ``stat`` table gives the flops of every kind. The four selections give the core, tx,
rx rising-edge and rx falling-edge flops in that order. Each follows a clock from its
mux through the clock gates, and the last one also through the inverters of the
falling-edge flops.

Register names
~~~~~~~~~~~~~~

The netlist drop matches surviving scan cells by register name, so every register that
the drop keeps has the name it has in the release. The added registers have new names
(``u_core_errors``, ``u_up_sync``, ``up_before``, bits 128 and up of
``u_rx.u_stats.counter`` and ``u_rx.u_stats.shadow``, and bits 8 to 10 of
``u_rx.u_stats.counted``). The removed ones are the upper halves of ``u_core_stats`` and
the upper third of ``u_tx.u_stats``, so no surviving bit is renumbered.

The counters 17, 18 and 23 gain an enable: bits 16 to 47 and 112 to 127 of
``u_rx.u_stats.counter`` (reduced 8 to 23 and 56 to 63), 192 flops in the full block and
24 in the reduced one. Synthesis infers them as ``$_DFFE_PN0P_`` instead of
``$_DFF_PN0_``, and the ORFS flow puts that type into the instance name, for example
``g_lane[0].u_lane.u_rx.u_stats.counter[16]$_DFFE_PN0P_``. The register name before the
``$`` is unchanged. The kit has no flop with an enable, so the mapped cell stays
``sg13g2_dfrbpq_1`` and the enable becomes a multiplexer on D.

Note that synthesis keeps one register for the top bit of each FIFO's Gray pointer and
its binary count, and which of the two names it keeps can change between two netlists.
In ORFS synthesis of the full block, lane 0's ``u_frames_to_core.wr_bin[3]`` of the
release is ``wr_gray[3]`` in the drop, and in the reduced block ``u_ack_to_tx.rd_gray[2]``
is ``rd_bin[2]``. A tool that matches registers by name must treat such a pair as one
register.

Constraints and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

The drop adds no port, clock or reset, and its new registers read signals of their own
domain, so the released SDC applies as it is. The one register that samples the
asynchronous fall of ``core_up`` is the first stage of a synchronizer named ``sync_meta``,
so the rule that no scan chain ends on such a stage covers it.

Testbench
~~~~~~~~~

``make -C blocks/link_ctrl/tb smoke VARIANT=drop`` builds the drop with the define
``LINK_CTRL_DROP`` in a folder of its own (``CONFIG=reduced`` for the reduced block) and
runs the same fifteen runs. ``VARIANT=release`` is the default and runs the released checks
unchanged. The drop's runs check the following in addition:

* In ``workload`` the new counters read zero after the clean traffic. Then each peer breaks
  the CRC-16 of 40 + i IDLE words on lane i (300 in the reduced block), leaves out 1 + (i
  mod 2) frames on their first pass and refuses one frame, during 100 more frames a lane.
  Counters 26, 27 and 28 must equal the peer's own counts of the bad words, of the frames
  that reached the DUT ahead of sequence, and of the NAK words it sent. In the reduced
  block counters 26 and 23 must read 255.
* Every run ends with a snapshot, after which every index outside the drop's map must
  read 0 (2, 3, 12 and 13 among them). The link-down count must equal the falls of
  ``status`` that the bench saw since the last core reset, which is one a lane after a tx
  or rx reset and none after a core reset. Counters 26, 27 and 28 must not exceed 23, 20 and 21, and 28 must not
  exceed the NAK words the peer sent.
