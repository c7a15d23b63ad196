Crypto engine test block
========================

``crypto_engine`` encrypts and decrypts with AES-128 in Galois/Counter Mode (NIST SP 800-38D,
with AES from FIPS 197). You load a key, a 96-bit IV and the two lengths through a 32-bit
register interface, start an operation, and pass the additional authenticated data (AAD)
and the text through as 128-bit blocks. The engine returns the output text block by block
and computes the tag. On decrypt the engine computes the tag of the ciphertext, and you
compare it with the tag that you received. The IV is always 96 bits, so the first counter
block J0 is the IV followed by 31 zero bits and a one. AAD and text can have any length
in bytes, including zero.

The block is a test vehicle for the scan stitcher. It has two asynchronous functional
clocks and a test clock, falling-edge stages on the host side, clock gates with a test
enable, per-domain resets with a test bypass, dual-clock FIFOs, a key store that is left
out of scan, and dont-touch kit cells beside a hard placement blockage. It has no SRAMs.
A reduced configuration with a narrower datapath serves CI.

Running an operation
--------------------

A 128-bit value (key, block or tag) occupies four registers. Word 0 holds bytes 0 to 3 of the
byte string as the standard writes it, with byte 0 in bits 31:24, so the words read in the
same order as the hex strings of the test vectors.

#. Write KEY0 to KEY3, IV0 to IV2, AAD_BYTES and TEXT_BYTES. STATUS.key_valid is set once
   all four key words have been written since the host reset. The key is kept across
   operations, so you write it again only to change it.
#. Write CTRL with START set, DECRYPT for a decryption and IRQ_EN if you want the
   interrupt. STATUS.busy is set, and STATUS.done and STATUS.aborted are cleared.
#. Write the input blocks, first the ceil(AAD_BYTES/16) AAD blocks and then the
   ceil(TEXT_BYTES/16) text blocks. Each block is four writes to DATA_IN0 to DATA_IN3, and
   the write of DATA_IN3 pushes the block into the input FIFO. You pad a partial last block
   with any bytes, which the engine ignores.
#. Read one output block for each text block from DATA_OUT0 to DATA_OUT3. The read of
   DATA_OUT3 removes the block, so read it last. The bytes of the last block that lie past
   TEXT_BYTES read as zero.
#. Wait for STATUS.done (or ``irq``), then read TAG0 to TAG3. Write CTRL with DONE_CLEAR
   to clear STATUS.done and the interrupt. An operation that a core reset ends sets
   STATUS.aborted instead, and ``irq`` stays low.

Both FIFOs are short, and the engine stops when the output FIFO is full. A host that waits
on a DATA_IN3 write while the input FIFO is full, without reading the output, therefore
never completes the write. Check STATUS.in_full before you write DATA_IN3, or keep at most
three text blocks written and not yet read back. The AAD blocks produce no output, so you
can write them without reading.

The engine consumes exactly the number of blocks that the lengths give. Blocks written
beyond that stay in the input FIFO and are taken by the next operation, so write exactly
that number. Blocks can be written before START. They wait in the FIFO.

Host interface
--------------

An access is presented with ``host_req``, ``host_we``, ``host_addr`` and ``host_wdata`` and
is taken at the rising edge of ``host_clk`` at which ``host_req`` and ``host_ready`` are both
high. Keep it presented until then. ``host_ready`` depends on the address, the write data
and the state of the engine, never on ``host_req``.

The read data of an access taken at a rising edge is launched on ``host_rdata`` at the
falling edge that follows, and it is valid until the next falling edge. The read data is
selected at the rising edge at which the read is taken, so the read of DATA_OUT3 returns
word 3 of the block that it removes. ``host_rdata`` is zero after an edge that took no read.

``host_ready`` is low in the following cases, and every other access is taken at once:

* while the host domain is in reset, until its synchronized release reaches the host
  registers,
* for a write of CTRL with START set, a write of DATA_IN3, and a read of DATA_OUT0 to
  DATA_OUT3 while STATUS.core_ready is 0,
* for a write of DATA_IN3 while the input FIFO is full (STATUS.in_full),
* for a read of DATA_OUT0 to DATA_OUT3 while no output block is available
  (STATUS.out_valid is 0) and STATUS.busy is 1.

While STATUS.busy is 0 and no output block is available, a read of DATA_OUT0 to DATA_OUT3
is taken, reads zero and removes nothing.

Ports
-----

C is the number of scan channels (3, reduced 2).

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, cipher datapath
   * - ``host_clk``
     - in
     - 1
     -
     - host clock, asynchronous to ``core_clk``
   * - ``test_clk``
     - in
     - 1
     -
     - scan shift and capture clock, and the decompressor clock
   * - ``core_rst_n``, ``host_rst_n``
     - in
     - 1
     - async
     - domain resets, active low, asserted asynchronously
   * - ``test_mode``
     - in
     - 1
     - static
     - 1: both clock muxes select ``test_clk`` and every reset comes from ``scan_rst_n``
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     - shift enable, also the test enable (SCE) of every clock gate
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
   * - ``host_req``
     - in
     - 1
     - ``host_clk``
     - an access is presented
   * - ``host_we``
     - in
     - 1
     - ``host_clk``
     - 1 write, 0 read
   * - ``host_addr``
     - in
     - 5
     - ``host_clk``
     - word address
   * - ``host_wdata``
     - in
     - 32
     - ``host_clk``
     - write data
   * - ``host_ready``
     - out
     - 1
     - ``host_clk``
     - the access presented is taken at this rising edge if ``host_req`` is high
   * - ``host_rdata``
     - out
     - 32
     - ``host_clk``, falling edge
     - read data of the access taken at the previous rising edge
   * - ``irq``
     - out
     - 1
     - ``host_clk``, falling edge
     - STATUS.done and IRQ_EN
   * - ``entropy_in``
     - in
     - 1
     - async
     - bit from the entropy source

Registers
---------

Word addresses on ``host_addr``. Writes to other addresses are taken and ignored, and reads
of them return zero.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - address
     - name
     - access
     - function
   * - ``00``
     - CTRL
     - W
     - bit 0 START, bit 1 DECRYPT, bit 2 IRQ_EN, bit 3 DONE_CLEAR, and reads zero
   * - ``01``
     - STATUS
     - R
     - see below
   * - ``02``
     - AAD_BYTES
     - R/W
     - AAD length in bytes
   * - ``03``
     - TEXT_BYTES
     - R/W
     - plaintext or ciphertext length in bytes
   * - ``04`` to ``07``
     - KEY0 to KEY3
     - W
     - the key, which reads zero
   * - ``08`` to ``0A``
     - IV0 to IV2
     - R/W
     - the IV
   * - ``0C`` to ``0F``
     - DATA_IN0 to DATA_IN3
     - W
     - input block, pushed by the write of DATA_IN3 (reads zero)
   * - ``10`` to ``13``
     - DATA_OUT0 to DATA_OUT3
     - R
     - output block, removed by the read of DATA_OUT3
   * - ``14`` to ``17``
     - TAG0 to TAG3
     - R
     - the tag while STATUS.done is 1, zero otherwise
   * - ``18``
     - ENTROPY
     - R
     - the last 32 sampled entropy bits, the newest in bit 0, which is ``entropy_in`` as
       sampled three host edges before the edge that takes the read

A write of CTRL with START begins an operation only when STATUS.key_valid is 1 and
STATUS.busy is 0, and it is ignored otherwise. DECRYPT is taken with an accepted START.
Every write of CTRL sets IRQ_EN to its bit 2, so set it again when you write DONE_CLEAR if
you want to keep the interrupt. Writes of KEY, IV, AAD_BYTES and TEXT_BYTES are ignored
while STATUS.busy is 1, because the core reads these registers during the operation.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 16 76

   * - bit
     - name
     - meaning
   * - 0
     - busy
     - an operation was started and has neither finished nor been ended by a reset
   * - 1
     - done
     - the last operation finished and the tag is valid (cleared by START and DONE_CLEAR)
   * - 2
     - key_valid
     - all four key words have been written since the host reset
   * - 3
     - in_full
     - the input FIFO cannot take a block
   * - 4
     - out_valid
     - an output block can be read
   * - 5
     - aborted
     - the last operation was ended by a core-domain reset (cleared by START)
   * - 6
     - core_ready
     - the core domain is out of reset, as seen in the host domain
   * - 7
     - irq_en
     - the IRQ_EN bit of CTRL

Datapath
--------

``u_core`` runs an operation in the core domain in this order:

#. It computes the hash subkey H = E(K, 0), then E(K, J0), which it keeps in the tag
   register.
#. It hashes the AAD blocks, each with its pad bytes cleared.
#. For each text block it encrypts the next counter block (J0 with its low 32 bits
   incremented, modulo 2^32, starting from J0 + 1), adds the keystream to the input and
   pushes the result with its pad bytes cleared. It hashes the ciphertext, which is the
   output on encrypt and the input on decrypt. The counter block of the next text block
   is encrypted while the current block waits for its input and for space in the output
   FIFO.
#. It hashes the length block (AAD and text lengths in bits, 64 bits each), adds the hash to
   E(K, J0) and sends the tag to the host domain.

``u_aes`` computes one AES round a cycle with 16 S-boxes, and four more S-boxes derive each
round key from the one before. A block takes 11 core cycles, one to load the block and
ten rounds. Round 1 adds the key at its input and takes its round key straight from the
key store, so neither the state nor the round key register ever holds the key itself.
Both registers are cleared when the operation ends. ``u_ghash`` multiplies by H a digit of 16 bits a cycle (Horner's rule over the
digits, with H times x^j for j = 0 to 15 derived from H), so a block takes 8 cycles after
the one in which it is loaded. H is loaded once an operation into a register behind a
clock gate.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 24 18 44

   * - clock
     - period
     - root
     - registers
   * - ``core_clk``
     - 6.6 ns
     - ``u_clkmux_core``
     - ``u_core``, FIFO read side of ``u_in_fifo`` and write side of ``u_out_fifo``, core
       resets and synchronizers
   * - ``host_clk``
     - 10 ns
     - ``u_clkmux_host``
     - ``u_host_regs``, ``u_key_store``, ``u_entropy``, the other FIFO sides, host resets
       and synchronizers, and on the falling edge ``host_rdata`` and ``irq``
   * - ``test_clk``
     - set in the SDC
     - port
     - decompressor ring, and every register in test mode

Each root is an ``sg13g2_mux2_1`` instantiated in the RTL with S = ``test_mode``, A0 = the
functional clock and A1 = ``test_clk``. The core clock's period was set from the stock
flow's own repair. At 6.2 ns the full block's repair after the clock tree stalled at
−0.42 to −0.46 ns on the AES round's result registers, so the round with its key addition and
the result multiplexer needs about 6.6 ns at the slow corner, and that is the period. The
baseline then closed with its worst setup path, ``u_core.u_aes.g_round.first_round`` to
``u_core.u_aes.result[111]``, at +0.081 ns at slow (1.2% of the period). The reduced block
shares the SDC, and its column-serial round is the longer path there (−0.094 ns).

The block has 13 clock gates, ``sg13g2_slgcp_1`` cells instantiated through
``ce_clock_gate`` with GATE = the load enable and SCE = ``scan_en``. They clock the four key
words, the five configuration words (AAD_BYTES, TEXT_BYTES, IV0 to IV2), the host's tag
register, H, and the read registers of the two FIFOs.

Resets
------

Each domain reset port is asserted asynchronously and released through a two-flop
synchronizer in its own domain (``u_core_reset``, ``u_host_reset``, module
``ce_reset_sync``). Their outputs, joined by an AND gate, clear a second synchronizer in
each domain (``u_core_pipe_reset``, ``u_host_pipe_reset``), which resets the state that
serves an operation. The host registers use the host reset alone:

* Host reset: the host registers (key, key_valid, IV, lengths, CTRL bits, done, aborted,
  tag, entropy bits), the falling-edge stages, the key store and the host side of the
  done handshake (``u_done_sync``, ``done_late``, ``done_seen``).
* Pipeline reset, in both domains: ``u_core`` with its done toggle, both FIFOs, and the
  start handshake. The core's tag (``u_core.tag``) has no reset, because a done that has
  crossed before a core reset can still be taken and copies it.

A reset of one domain alone therefore does the following:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - effect
   * - host
     - Every host register is cleared, both FIFOs are emptied and the operation in the core
       ends. ``host_ready`` is low until the release reaches the host registers. After
       that the engine behaves as after power-up. STATUS reads zero until core_ready rises
       again, and you write the key before the next START.
   * - core
     - The operation ends and both FIFOs are emptied. STATUS.core_ready is 0 from two
       host cycles after the assertion until two host cycles after the pipeline reset is
       released in the host domain. STATUS.busy is cleared and STATUS.aborted is set, if
       an operation was busy, one host cycle after core_ready falls. The key, IV, lengths,
       done, irq_en and the tag are kept.

An access presented in the first cycle after either reset ends either waits or completes as
described above. After a host reset it waits until the host registers are out of reset.
While STATUS.core_ready is 0, START, DATA_IN3 writes and DATA_OUT reads wait and every
other access is taken. An access that needs the core and is taken in the two host cycles
between the assertion of a core reset and the fall of core_ready belongs to the operation
that the reset ends. A START taken then is reported as aborted, and a block pushed then is lost.

Clock crossings
---------------

The core and host clocks are asynchronous. Every signal that passes between them, and every
asynchronous input, follows one of the schemes of ``doc/link_ctrl.rst``: ``synchroniser``,
``reset``, ``qualified`` or ``other``. A synchroniser is ``ce_sync``, whose first stage is
``sync_meta``. In ``shift`` mode every register is clocked by ``test_clk``, so that mode has
no crossing. The constraints below are for ``func`` mode, and T is the period of the
receiving clock.

.. list-table:: Crossing plan
   :header-rows: 1
   :widths: 22 22 12 22 22

   * - from
     - to
     - scheme
     - constraint
     - why it is safe
   * - last cell of each scan chain, any clock
     - ``scan_out`` through the compactor
     - ``other``
     - timed against ``test_clk`` only
     - The tester reads ``scan_out`` only in test mode, where every register is clocked by
       ``test_clk``.
   * - ``core_rst_n``, ``host_rst_n``
     - ``u_core_reset``, ``u_host_reset``
     - ``reset``
     - max delay T, no hold check
     - Each port is released by two flops of its own domain.
   * - ``reset_sync`` of ``u_core_reset`` and ``u_host_reset``
     - ``u_core_pipe_reset``, ``u_host_pipe_reset``
     - ``reset``
     - max delay T, no hold check
     - The two domain resets, joined by an AND gate, clear one synchronizer in each domain.
   * - ``reset_sync`` of ``u_host_pipe_reset``, asserted by the core reset
     - ``u_core_ready_sync`` (host)
     - ``synchroniser``
     - max delay T, no hold check
     - The pipeline reset is asserted asynchronously and stays low for at least two host
       cycles after it is released, so the synchronizer always sees it.
   * - ``scan_rst_n``
     - ``u_decompressor.ring`` (``test_clk``)
     - ``other``
     - max delay of the core period against ``test_clk``, no hold check
     - The tester pulses it low before each load. In functional mode the ring drives only
       scan inputs, which ``scan_en`` deselects.
   * - ``entropy_in``
     - ``u_entropy.u_meta_reg`` (host)
     - ``synchroniser``
     - input delay 0, max delay T, no hold check
     - Two kit flops sample the bit. A metastable sample resolves in the first stage and only
       adds noise to an entropy bit.
   * - ``wr_gray``, ``rd_gray`` of ``u_in_fifo`` and ``u_out_fifo``
     - ``u_wr_ptr_sync``, ``u_rd_ptr_sync`` on the other side
     - ``synchroniser``
     - max delay T, datapath only, no hold check, and skew between the bits of one
       pointer under T
     - A Gray pointer changes one bit a clock, so a sample taken during a change reads the
       old or the new value. The skew bound keeps that true at the synchronizer.
   * - FIFO slots ``storage``
     - FIFO read register ``rd_data``
     - ``qualified``
     - max delay T, datapath only, no hold check
     - The read register is clocked only on a pop. The synchronized write pointer allows
       the pop once the slot was written at least two read clocks before, and the slot
       holds until the read pointer has passed it.
   * - ``u_host_regs.start_toggle`` (host)
     - ``u_start_sync`` (core)
     - ``synchroniser``
     - max delay T, no hold check
     - The toggle changes again only after the done toggle has come back.
   * - ``u_core.done_toggle`` (core)
     - ``u_done_sync`` (host), then ``done_late``
     - ``synchroniser``
     - max delay T, no hold check
     - The toggle changes once an operation, after the tag is written. It passes one host
       stage more than core_ready, and a done is taken only while core_ready is 1. A toggle
       that a core reset clears therefore arrives after core_ready has fallen, and the
       operation is reported as aborted.
   * - ``u_core.tag`` (core)
     - ``u_host_regs.tag_bank`` (host)
     - ``qualified``
     - max delay T, datapath only, no hold check
     - The tag bank is clocked only at the edge that takes a done, once the toggle has
       passed ``done_late``. The core holds ``tag`` until the next START has crossed, and
       no reset clears it, so a done taken after a core reset copies the finished tag.
   * - ``u_key_store`` ``key_q``, ``u_host_regs`` configuration words (``config_q``) and
       ``decrypt`` (host)
     - ``u_core`` (core)
     - ``other``
     - max delay T, datapath only, no hold check
     - These quasi-static registers are written only while STATUS.busy is 0. START is
       taken at least one host cycle after the last write and reaches the core through
       ``u_start_sync``, so each value is stable for two core cycles before its first
       use. Writes are refused from START until the done toggle is back or the core
       reset has been seen, and the core reads the registers only in between.

The top bit of a Gray pointer equals the top bit of its binary count, and synthesis keeps
one register of each such pair, so the pointer entry also covers the top bit of ``wr_bin``
and ``rd_bin``. The other bits of a binary count never cross.

A scan chain must not end on ``sync_meta`` or ``reset_meta``. Through the compactor that stage would also drive ``scan_out``, and the synchronizer's
first stage would then feed more than its second.

Test structure
--------------

In test mode (``test_mode`` = 1) both clock muxes select ``test_clk``, and all four reset
synchronizers take both their clear and their output from ``scan_rst_n``, so every register
is clocked and reset from the tester. ``scan_en`` is the test enable of every clock gate, so
every gated register shifts.

Capture (``test_mode`` = 1, ``scan_en`` = 0) is timed in neither mode of the SDC.
Every tree is then a branch of ``test_clk``, so a path between the core and host domains
becomes a synchronous path between trees of different insertion delay, which nothing
checks. Patterns must therefore mask the endpoints of the crossing plan's rows (for
example ``sync_meta``, the FIFO read registers ``rd_data`` and ``tag_bank``).

``host_rdata`` and ``irq`` are registered on the falling edge of the host clock root. The
flow builds them from rising-edge flops on an inverted clock. In shift mode they are fall
cells on ``test_clk``. A fall cell that follows a rise cell would take the value shifted
in at the same rising edge, so each chain holds its fall cells first (33 in both
configurations), and a chain that starts with a fall cell needs no head latch.

The decompressor, the chain head and tail cells and the compactor (``u_decompressor``,
``u_scan_ports``, ``u_compactor``) are generated into ``rtl/generated/full/`` and
``rtl/generated/reduced/`` like those of the link controller (see
``blocks/link_ctrl/rtl/generated/README``). The block passes them its own channel and chain
counts, so a build that reads the wrong folder stops at elaboration. The chain count
follows the scan flop count at about 100 cells a chain (see *Sizes*).

The key store ``u_key_store`` (``ce_key_store``) holds the only copy of the key, in the
registers ``key_q`` behind one clock gate a word. It is left out of every scan chain, because
a chain would shift the key out of the device. Its output reads zero in test mode, so that
capture cycles do not observe the key through the first AddRoundKey either. Its registers
are reset by the host reset, which comes from ``scan_rst_n`` in test mode.

The entropy sampler ``u_entropy`` (``ce_entropy``) stands in for an entropy source that sits
under a hard placement blockage in the layout. It is made of kit cells instantiated by
name: two ``sg13g2_dfrbp_1`` (``u_meta_reg``, ``u_sync_reg``) that synchronize
``entropy_in`` to the host clock, and the buffer ``u_out_buf`` (``sg13g2_buf_1``) on their
output. The flow keeps these cells dont-touch and places them beside the blockage, and they
stay out of scan. Their output feeds the ENTROPY shift register, which is ordinary logic.
Hold ``entropy_in`` at 0 while the chains shift, as the shift mode of the SDC assumes.

The round key register, the AES state, H and the hash are scanned. They hold values
derived from the key while an operation runs, and the round key register and the state are
cleared when it ends. A scan dump taken during an operation can therefore still reveal a
round key, from which the key follows.

Sizes
-----

The GHASH digit follows from the AES round count. A block takes 11 core cycles in
``u_aes``, and ``u_ghash`` needs 128/d cycles plus one to load, so it keeps pace when
128/d + 1 ≤ 11. The smallest digit that divides 128 and meets this is d = 16 (9 cycles).
In the reduced configuration a block takes 51 cycles, which gives d ≥ 2.6 and so d = 4
(33 cycles).

The FIFO depths follow from the rates. A block enters in four host writes and leaves in four
host reads, so a host that moves the data through its one port handles a block every 8 host
cycles (80 ns). At full size the core needs 11 core cycles a block, which is shorter for
any core period under 7.2 ns, so the host sets the pace and the FIFOs only hide the
crossing. A pushed block is seen by the other side three of its cycles later (pointer
register and two synchronizer stages), and the freed slot is seen three cycles of the
writer after the pop, a round trip of about 50 ns for a core period of 6 ns, a little more than the 40 ns in which
the host writes one block. While the host writes a block it reads nothing, so each FIFO
must cover the round trip in both directions, two blocks, plus the block in progress. The
next depth that a Gray pointer allows is 4. In the reduced configuration the core needs
51 core cycles a block and sets the pace, so one waiting block on each side keeps it busy,
and the depth is 2. Each FIFO also holds one block in its read register.

Synthesis with Yosys (``synth -flatten``, ``dfflibmap`` and ``abc`` with the typical-corner
Liberty) gave the figures below. The scan flops are all flops except those of the key
store, the decompressor ring and the entropy sampler.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - full
     - reduced
   * - cells
     - 22,433
     - 11,249
   * - flops
     - 2,871
     - 2,355
   * - flops: key store, decompressor, entropy sampler
     - 128, 48, 2
     - 128, 24, 2
   * - scan flops
     - 2,693
     - 2,201
   * - scan flops: host registers, FIFOs
     - 493, 1,326
     - 493, 798
   * - scan flops: AES, GHASH, sequencer and tag
     - 271, 388, 201
     - 305, 390, 201
   * - scan flops: reset synchronizers and synchronizers
     - 14
     - 14
   * - falling-edge flops
     - 33
     - 33
   * - clock gates
     - 13
     - 13

At about 100 cells a chain, 2,693 scan flops give 27 chains and 2,201 give 22. Both
configurations hold the whole 128-bit state of GCM, 1,152 flops in all (the AES state, the
round key, H, the hash operand and accumulator, the tag in each domain, the IV, the
lengths and the three staged input words). The reduced block therefore saves mostly logic and
FIFO depth.

Reduced configuration
---------------------

``REDUCED = 1`` (or the define ``CRYPTO_ENGINE_REDUCED``) keeps the function, both clocks,
the falling-edge stages, the key store, the clock gates, the entropy sampler and the
decompressor.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - setting
     - full
     - reduced
   * - scan channels, chains
     - 3, 40 (provisional)
     - 2, 6 (provisional)
   * - AES
     - one round a cycle, 20 S-boxes, 11 cycles a block
     - one column a cycle, 4 shared S-boxes, 51 cycles a block
   * - GHASH digit
     - 16 bits, 9 cycles a block
     - 4 bits, 33 cycles a block
   * - FIFO depth
     - 4 blocks and the read register
     - 2 blocks and the read register

The reduced AES round takes five cycles. In the first, the four S-boxes substitute the
rotated last word of the round key, and the state is shifted by rows (SubBytes and
ShiftRows commute). In each of the other four, they substitute the first column, which is
mixed, added to the new round key word and shifted in at the end of the state, while the
round key register shifts in the same way. After four cycles both registers are back in
order. In round 1 the old key words come from the key store.
