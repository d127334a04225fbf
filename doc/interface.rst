Interface of the SVD engine
===========================

The engine has two clock domains. The core domain (``core_clk``, 709 ps) holds the column store, the lanes, the accumulators, the rotation unit, the sequencer and both streams. The configuration domain (``cfg_clk``, 2 ns) holds the register port. The two clocks are asynchronous. This note gives what is seen at the ports and registers, fully enough to verify the block from it. The arithmetic and the order of operations are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 709 ps
   * - ``core_rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous assertion
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register port clock, 2 ns
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - Register port reset, active low, asynchronous assertion
   * - ``load_valid``
     - in
     - 1
     - core
     - Load beat offered
   * - ``load_data``
     - in
     - 128
     - core
     - Load beat, one word (two elements of one column)
   * - ``load_last``
     - in
     - 1
     - core
     - Marks the final beat of a matrix
   * - ``load_ready``
     - out
     - 1
     - core
     - Engine takes a beat
   * - ``unload_valid``
     - out
     - 1
     - core
     - Unload word offered
   * - ``unload_data``
     - out
     - 128
     - core
     - Unload word
   * - ``unload_last``
     - out
     - 1
     - core
     - Marks the final word of a job
   * - ``unload_ready``
     - in
     - 1
     - core
     - Receiver takes a word
   * - ``done``
     - out
     - 1
     - core
     - Results ready
   * - ``cfg_req``
     - in
     - 1
     - cfg
     - Register request
   * - ``cfg_write``
     - in
     - 1
     - cfg
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 5
     - cfg
     - Register address
   * - ``cfg_wdata``
     - in
     - 32
     - cfg
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg
     - Transfer completes
   * - ``cfg_rdata``
     - out
     - 32
     - cfg
     - Read data, valid while ``cfg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - both
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - Scan chain outputs, low in the RTL until the chains are stitched

Every output is driven from a register, or from a register and the domain's registered reset.

Streams
-------

Both streams use valid/ready. A beat transfers on a rising edge of ``core_clk`` at which valid and ready are both high. ``load_data`` bits 63:0 hold row ``2k`` and bits 127:64 row ``2k+1`` of word ``k`` of one column, and unload words use the same layout.

Load
~~~~

``load_ready`` is high only in the load phase of a job. The engine takes exactly ``n * m/2`` beats, column 0 words 0 to ``m/2 - 1`` first, then column 1, and so on. ``load_last`` must be high on the final beat and low on the others. Any other pattern sets the ``load_error`` status bit, and the engine still takes exactly ``n * m/2`` beats. The job then runs on the beats taken and returns its results as usual. Beats offered outside the load phase are not taken, because ``load_ready`` is low. ``load_ready`` may fall between beats (the identity for V is written while A loads), so a sender must not count on one beat a cycle. A sender may lower ``load_valid``, or change ``load_data`` and ``load_last``, before its beat is taken.

Each element is conditioned as it enters. A subnormal becomes zero with its sign, and every NaN becomes the canonical NaN ``0x7FF8000000000000``.

Unload
~~~~~~

When the results are ready, ``done`` and ``unload_valid`` rise on the same edge. The engine returns ``n * m/2`` words of A (column by column, home order), then ``n * n/2`` words of V (column by column), then ``n/2`` words of singular values, word ``q`` holding ``sigma(2q)`` in bits 63:0 and ``sigma(2q+1)`` in bits 127:64. ``unload_last`` is high on the final word only. The receiver may hold ``unload_ready`` low at any time, and ``unload_valid`` and ``unload_data`` then stay unchanged until the word is taken. ``done`` stays high after the final word, until the next accepted start or a core reset.

Registers
---------

A transfer is a request and an acknowledge, both in ``cfg_clk``. The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, and holds them until it sees ``cfg_ack`` high. The engine raises ``cfg_ack`` for one cycle, one cycle after it first samples ``cfg_req`` high with ``cfg_ack`` low, and a write takes effect at that same sampling edge. The transfer completes at the edge that sees ``cfg_req`` and ``cfg_ack`` high. ``cfg_rdata`` is valid while ``cfg_ack`` is high for a read, and is zero at every other time, a write's acknowledge included. A new request is recognized at the earliest one edge after the previous acknowledge, so back-to-back transfers take two cycles each.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0
     - ``CONTROL``
     - W
     - bit 0 ``start`` (write 1 to start a job). Reads as 0.
     - 0
   * - 1
     - ``STATUS``
     - R
     - bit 0 ``busy``, bit 1 ``done``, bit 2 ``converged``, bit 3 ``load_error``, bit 4 ``norm_error``, bit 5 ``config_error``, bit 6 ``start_refused``, bit 7 ``core_in_reset``, bit 8 ``nonfinite_input``, bit 9 ``write_ignored`` (from release 1.4)
     - 0
   * - 2
     - ``SIZE``
     - RW
     - bits 6:0 rows ``m``, bits 13:8 columns ``n``
     - ``m`` = 64, ``n`` = 32
   * - 3
     - ``TOL_LO``
     - RW
     - tolerance bits 31:0 (binary64)
     - 0
   * - 4
     - ``TOL_HI``
     - RW
     - tolerance bits 63:32
     - 0
   * - 5
     - ``SWEEP_LIMIT``
     - RW
     - bits 7:0 sweep limit
     - 16
   * - 6
     - ``SWEEP_COUNT``
     - R
     - bits 7:0 sweeps run by the current or last job
     - 0

Unused bits and other addresses read as zero, and writes to them are acknowledged and have no effect. Writes to read-only registers have no effect.

Status
~~~~~~

``STATUS`` and ``SWEEP_COUNT`` come from a 17-bit status word that the core sends across the clock boundary as a whole, so one read never mixes two states. A new word arrives at most 20 ns after the previous one.

After a register port reset, and after the core is seen leaving reset, the register port holds no valid status word. Until the first word whose handshake began after that event arrives, ``busy`` reads 1, ``done``, the job bits (``converged``, ``load_error``, ``norm_error`` and ``nonfinite_input``) and ``SWEEP_COUNT`` read 0, and ``config_error``, ``start_refused`` and ``write_ignored`` read as they stand. A start write in this state is ignored and sets ``start_refused``. While the core is seen in reset, ``busy``, ``done``, the job bits and ``SWEEP_COUNT`` read 0 and ``core_in_reset`` reads 1.

The core is seen in reset through a two-flop synchronizer on ``cfg_clk``. ``core_in_reset`` follows the core's sampled reset (Resets) at the second or third ``cfg_clk`` edge after each change of it, and a ``STATUS`` read whose request is sampled at the next ``cfg_clk`` edge shows the new value. The synchronizer starts again from 0 with the register port. After a register port reset that ends while the core is held in reset, a read sampled at the first or second ``cfg_clk`` edge after the sampled reset rises shows ``busy`` 1 alone, and from the third edge ``core_in_reset`` reads 1 and ``busy`` 0.

* ``busy`` is high from an accepted start write until the final unload word is taken. It also reads high while a start is pending (below).
* ``done`` is high once results are ready, until the next accepted start or a core reset. ``busy`` and ``done`` are both high during the unload.
* ``converged``, ``load_error``, ``norm_error``, ``nonfinite_input`` and the sweep count belong to the current or last job. They are cleared when a job starts and by a core reset.
* ``nonfinite_input`` is set by a taken load beat in which either element has an exponent field of all ones as received, before subnormals are flushed and NaNs made canonical. An infinity or a NaN of either sign, quiet or signalling, sets it. Zeros, subnormals and the largest finite number do not. Every taken beat counts, those of a job that also sets ``load_error`` included, and the identity written into V never sets it. A start that is ignored, or refused for an illegal setting, leaves it as it leaves the other job bits. The results of such a job may hold infinities or NaNs, so software tests this bit rather than reading every result. No delay from the beat is given other than through ``done``. After an accepted start the bit reads 0 until the job has taken such a beat, and it then reads 1 in each read that shows ``done``, the first one included, while a read in between may show either value. The top-level testbench checks both rules in all its ``STATUS`` reads, the first most closely in ``+test=special`` and ``registers`` and the second in ``special``, ``illegal`` and ``cfg_reset``. It does not check how soon the bit shows, although in the RTL the bit is set on the ``core_clk`` edge after the one that takes the beat and goes out in the next status word.
* ``config_error`` is set when a start is refused for an illegal setting, and cleared by the next accepted start.
* ``start_refused`` is set when a start write is ignored, or a pending start is withdrawn because the core was reset. It is cleared by the next accepted start.
* ``core_in_reset`` is high while the core domain is in reset, as seen through a synchronizer.
* ``write_ignored`` (release 1.4 on) is set by a write to ``SIZE``, ``TOL_LO``, ``TOL_HI`` or ``SWEEP_LIMIT`` that the register port acknowledges and drops, and by no other event. It is cleared by an accepted start and by a register port reset, and by nothing else. The rules are below, under Settings writes.

Starting a job
~~~~~~~~~~~~~~

A write of 1 to ``CONTROL.start`` is accepted when the engine is not busy, no start is pending, the core is not in reset, and the settings are legal: ``m`` even from 2 to 64, ``n`` even from 2 to 32, the tolerance finite with its sign bit clear, and the sweep limit from 1 to 255. A start while busy, pending, without a valid status word or with the core in reset is ignored and sets ``start_refused``, whatever its settings. Otherwise a start with an illegal setting is refused at once: ``config_error`` is set and nothing else happens.

An accepted start makes the start pending. From that edge ``busy`` reads 1, ``done``, ``converged``, ``load_error``, ``norm_error``, ``nonfinite_input`` and ``SWEEP_COUNT`` read 0, and writes to ``SIZE``, ``TOL_LO``, ``TOL_HI`` and ``SWEEP_LIMIT`` are acknowledged and ignored. The start crosses to the core as a four-phase request. The core samples the settings, begins the job and acknowledges through the status word. The start stays pending until the register port has received a status word that shows the acknowledge and then one that shows it withdrawn, so every status read after the start write shows the new job (``busy`` 1, ``done`` 0). While a job runs, configuration writes are ignored, so the settings of the running job can be read back unless a register port reset has since returned them to their reset values, or a write taken after that reset, before the first status word, has changed them.

Settings writes
~~~~~~~~~~~~~~~

A write to ``SIZE``, ``TOL_LO``, ``TOL_HI`` or ``SWEEP_LIMIT`` is decided at the ``cfg_clk`` edge that samples its request, after which ``cfg_ack`` reads high, from the register port's state before that edge. It is dropped when at that edge a start is pending, or the register port holds a valid status word that shows ``busy``. Otherwise it is taken, and the register holds the new value from that edge. A dropped write is acknowledged like any other and changes no register. It sets ``write_ignored`` at the same edge, so a ``STATUS`` read in the next transfer shows it. The bit is the complement of the take condition for these four addresses, so a write near a job's end goes either way, and the bit and a read-back of the register agree on which.

``write_ignored`` is cleared at the edge that accepts a start, and by a register port reset: it reads 0 in the first transfer after the reset ends. A start that the register port accepts and the core then refuses (``start_refused``) has cleared it at the accepting edge. Nothing else changes it: a core reset, a start write that is ignored or refused for an illegal setting, a write that is taken, a write to ``CONTROL``, ``STATUS``, ``SWEEP_COUNT`` or an address with no register, and every read leave it as it is. Once set it stays set, through later taken writes, until one of the two clearing events. It reads as it stands in every ``STATUS`` read, also while ``core_in_reset`` reads 1.

Where a settings write meets another event:

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome of a settings write
   * - No valid status word yet (after a register port reset, after the core is seen leaving reset)
     - Taken, unless a start is pending. ``busy`` reads 1 in this state, but a write is taken.
   * - An accepted start
     - A start and a settings write never share an edge, since each is a transfer of its own. The write in the transfer before the start is taken; the write in the next transfer after it is dropped (the start is then pending) and sets ``write_ignored``, which the start had just cleared.
   * - A job's end
     - The status word that shows ``busy`` 0 takes effect at the edge that captures it. A write sampled at that edge is still dropped and sets the bit; a write sampled at a later edge is taken. The host cannot see the capture edge, so it reads the bit, or reads the register back, to know which.
   * - A core reset
     - Let E be the first edge after which ``core_in_reset`` is 1. A write sampled at the edge after E (the edge at which a ``STATUS`` read first shows ``core_in_reset``) still follows the state before the reset: it is dropped if a job was running or a start was pending, and sets the bit. From the edge after that, the pending start is withdrawn and no valid word is held, so writes are taken while the core is in reset and until the first word after its release that shows ``busy``. The bit keeps its value through the core reset.
   * - A register port reset
     - A write sampled at the edge at which the sampled reset falls, or earlier, is decided as usual and may set the bit. At each later edge while the sampled reset is low, no request is sampled and the bit is cleared. After the release, a write in the first cycle is taken (no start is pending and no valid word is held), and the bit reads 0 until a later write is dropped.

The settings are held in the core for the whole job. A job in the core is not disturbed by writes or by a reset of the register port. A start request that reaches the core while it is busy is acknowledged as not accepted, and the register port then sets ``start_refused``. Each request carries a one-bit tag that the core returns with its acknowledge, so an acknowledge of an older request never completes a newer one.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own domain. Inside the domain the reset passes two more flops, so that its assertion is synchronized as well, and every flop, clock gate enable and port mask in the domain sees a reset that changes only on its own clock edge. This sampled reset falls at the second or third edge after the reset pin falls, and rises at the fourth or fifth edge after the pin rises. Each reset must be held low for at least 40 ns, and both clocks must run while it is low. The 40 ns cover the synchronizers of both domains and the crossing of the start request and the status word, as given below.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``core_rst_n`` low
     - From the edge at which the sampled reset falls (the second or third ``core_clk`` edge after the pin falls), ``load_ready`` and ``unload_valid`` are low and no beat is taken or offered. A job in progress is abandoned. ``done`` falls. The register port sees ``core_in_reset``, withdraws a pending start (setting ``start_refused``), and shows ``busy`` 0 and ``done`` 0. Settings in the register port are kept.
   * - ``core_rst_n`` released
     - The core is idle and waits for a start. No job starts unless a start write is accepted after the release.
   * - ``cfg_rst_n`` low
     - From the edge at which the sampled reset falls (the second or third ``cfg_clk`` edge after the pin falls), ``cfg_ack`` is low and no transfer completes. A pending start is dropped. The registers return to their reset values three ``cfg_clk`` cycles later, so that a start request that the core is already sampling still sees stable settings. The delayed reset is released together with the sampled reset, so a write in the first cycle after the release is kept. A job running in the core goes on.
   * - ``cfg_rst_n`` released
     - ``STATUS`` shows the next status word from the core, within 20 ns. Until then it reads ``busy`` 1 and ``done`` 0, and a start write is ignored.
   * - Both low
     - Both domains are idle after release.
   * - An access in the first cycle after a release
     - A load beat offered in the first ``core_clk`` cycle after the core reset ends is not taken (no job is running). A register request raised in the first ``cfg_clk`` cycle after the register reset ends is acknowledged normally.

A reset of one domain alone never starts a job. A start request that a register port reset drops is either seen by the core as a whole request, with stable settings, or not at all.

Clock gates
-----------

The lanes, the accumulators, the rotation unit, the registers beside each SRAM pair and the register file have clock gates. Each SRAM macro has a gate of its own, enabled by its registered chip enable, so the macro sees a clock edge only when it is read or written. Every gate is open while its domain is in reset, so the synchronous reset reaches the gated flops, and open while ``scan_en`` is high.

Shift clocking
--------------

In shift mode one shift clock of 10 ns drives both ``core_clk`` and ``cfg_clk``, with their rising edges together at the pins. ``scan_en`` is held at 1 for the whole shift, so every scan flop takes its scan input and every clock gate is open. ``core_rst_n`` and ``cfg_rst_n`` are held high (released), because the release flops of the reset synchronizers are not on the chains. Each rising edge moves every chain one flop on, from ``scan_in[k]`` towards ``scan_out[k]``.
