Beam-search processor interface
===============================

The beam-search processor (block ``bsp``) takes pilot-correlated snapshots on its west edge, searches the codebook tree, and sends accepted beams as 32-bit commands on its east edge. You load its thresholds and codebook, start a search and read its statistics through an AXI4-Lite port on the south edge. This document gives everything that you can see at the ports and registers. The search itself is described in the specification.

Clock edges are rising edges of ``clk`` unless another clock is named. "Edge E" is the edge at which a register samples its input, and a value "at edge E" is the value sampled there.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 76.8 MHz (13.02 ns) in function, 20 MHz in scan shift
   * - ``rst_n``
     - in
     - async
     - Core reset, active low. See `Resets`_
   * - ``snap_valid``
     - in
     - ``clk``
     - A sample is present
   * - ``snap_start``
     - in
     - ``clk``
     - The sample is subarray 0, the first of a snapshot
   * - ``snap_i[11:0]``, ``snap_q[11:0]``
     - in
     - ``clk``
     - In-phase and quadrature parts, two's complement
   * - ``cmd_valid``
     - out
     - ``clk``
     - A command word is offered
   * - ``cmd_data[31:0]``
     - out
     - ``clk``
     - Command word, stable while ``cmd_valid`` is high
   * - ``cmd_ready``
     - in
     - ``clk``
     - The serializer takes the word at this edge
   * - ``s_axi_aclk``
     - in
     -
     - AXI4-Lite clock, ``clk`` divided by two, rising with every second rising edge of ``clk``
   * - ``s_axi_aresetn``
     - in
     - async
     - AXI reset, active low. See `Resets`_
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[13:0]``, ``s_axi_awprot[2:0]``
     - in, out, in, in
     - ``s_axi_aclk``
     - Write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - ``s_axi_aclk``
     - Write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - ``s_axi_aclk``
     - Write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[13:0]``, ``s_axi_arprot[2:0]``
     - in, out, in, in
     - ``s_axi_aclk``
     - Read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - ``s_axi_aclk``
     - Read data channel
   * - ``scan_en``
     - in
     - ``clk``
     - Scan shift enable, 0 in function
   * - ``scan_mode``
     - in
     - static
     - Scan test mode, 0 in function. Bypasses the reset synchronizers
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``clk``
     - Scan chains. ``scan_out`` is 0 in the RTL and is connected when the chains are stitched

The protection bits ``awprot`` and ``arprot`` are ignored. All outputs come from registers. All inputs except ``cmd_ready``, ``s_axi_bready`` and ``s_axi_rready`` are registered first.

Snapshot input
--------------

A sample is taken at every edge with ``snap_valid`` high. A snapshot is eight samples, subarrays 0 to 7 in order. The first has ``snap_start`` high and the other seven have it low. Cycles with ``snap_valid`` low may fall between the samples, and the next snapshot may start in the cycle after the last sample of the previous one. A snapshot therefore takes at least eight cycles.

A complete snapshot adds one to ``SNAPSHOT_COUNT`` and updates every lane that holds an active hypothesis, whether or not a search runs. Two cases are malformed and each adds one to ``MALFORMED_COUNT``:

* ``snap_start`` high when one to seven samples of a snapshot are taken. The partial snapshot is discarded and the new sample starts a new snapshot.
* A sample with ``snap_start`` low when no snapshot is open. The sample is dropped.

A discarded snapshot updates nothing. Samples are ignored and not counted while the core is in reset.

Beam commands
-------------

The block offers a word with ``cmd_valid`` high and holds it until an edge with ``cmd_ready`` high takes it. ``cmd_ready`` acts on the same edge, so a word is never repeated, and the next word can follow in the next cycle. Words leave in the order of the decisions that made them. Two decisions registered at the same edge leave in the order of their lane numbers, lower first.

.. list-table:: Beam command word (``cmd_data[31:30]`` = 01)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:30
     - 01, an accepted beam
   * - 29:28
     - Level of the beam, 0 to 3
   * - 27:25
     - 0
   * - 24:16
     - Beam index, 0 to 511
   * - 15:8
     - Snapshots used by the hypothesis
   * - 7:0
     - Search number, bits 7:0

.. list-table:: End word (``cmd_data[31:30]`` = 10)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:30
     - 10, the search has ended
   * - 29:26
     - 0
   * - 25:16
     - Beams accepted in this search, saturating at 1023
   * - 15:0
     - Search number

The end word of a search is its last word. It is offered only when every hypothesis of the search has been decided and every accepted beam's command has been queued.

Register map
------------

Addresses are byte addresses on ``awaddr`` and ``araddr``. Bits 1:0 are ignored. All registers are 32 bits wide. Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 14 44

   * - Address
     - Register
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x4253_5002
     - Block identifier and version
   * - 0x004
     - ``CONTROL``
     - WO
     -
     - Bit 0 ``START``: writing 1 starts a search. Reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0A00
     - Bit 0 ``BUSY``: a search runs. Bits 15:8 ``LANES``. Bits 31:16 ``SEARCH``, the number of the running or last search, wrapping from 0xFFFF to 0
   * - 0x00C
     - ``SETUP``
     - RW
     - 0x0000_0001
     - Bits 2:0 ``ROOTS`` (R), 1 to 6. Bits 5:4 ``DEEPEST``, the deepest level, 0 to 3
   * - 0x010
     - ``SNAPSHOT_COUNT``
     - RO
     - 0
     - Complete snapshots since the core reset, wrapping
   * - 0x014
     - ``MALFORMED_COUNT``
     - RO
     - 0
     - Malformed snapshots since the core reset, wrapping
   * - 0x018
     - ``UPDATE_COUNT``
     - RO
     - 0
     - Statistic updates since the core reset, one for each hypothesis and snapshot, wrapping
   * - 0x01C
     - ``OCCUPANCY_COUNT``
     - RO
     - 0
     - Sum over complete snapshots of the lanes whose active hypothesis held a command-queue entry at edge t + 4 + floor(j/2) for lane j, where t is the edge of the snapshot's last sample, wrapping. A hypothesis that did not take part in the whole snapshot counts here but not in ``UPDATE_COUNT``
   * - 0x020
     - ``ACCEPT_COUNT``
     - RO
     - 0
     - Accepts in the running or last search
   * - 0x024
     - ``DECISION_COUNT``
     - RO
     - 0
     - Final decisions (accept, reject, truncation) in the running or last search
   * - 0x028
     - ``EARLY_COUNT``
     - RO
     - 0
     - Survivors expanded early because the ranker was full, in the running or last search
   * - 0x100 + 16l
     - ``ACCEPT_l``
     - RW
     - 0x0003_FFFF
     - Accept threshold of level l, signed, within the range of the recorded statistic (see `Statistics record`_)
   * - 0x104 + 16l
     - ``REJECT_l``
     - RW
     - 0xFFFC_0000
     - Reject threshold of level l, signed, within the same range
   * - 0x108 + 16l
     - ``BIAS_l``
     - RW
     - 0
     - Bits 23:0, the unsigned bias subtracted at every update of level l
   * - 0x10C + 16l
     - ``LIMITS_l``
     - RW
     - 0x0000_0100
     - Bits 4:0 ``SHIFT``, the energy shift. Bits 15:8 ``MAX_SNAPSHOTS``, where 0 acts as 1
   * - 0x1000 + 4b
     - Statistics record of beam b
     - RO
     - kept
     - See `Statistics record`_
   * - 0x2000 + 16b + 4m
     - Codebook of beam b, word m
     - RW
     - kept
     - Bits 32m+31 to 32m of the phasor vector for m = 0, 1, 2. Word 3 reads 0 and ignores writes

Level l runs from 0 to 3 and beam b from 0 to 511, so the statistics take 0x1000 to 0x17FC, and 0x1800 to 0x1FFF are not mapped. ``ACCEPT_COUNT``, ``DECISION_COUNT`` and ``EARLY_COUNT`` are cleared when a search starts. Every other counter is cleared only by the core reset. The memories keep their contents through both resets.

Access rules
~~~~~~~~~~~~

Every access is answered once. The responses are OKAY (00), SLVERR (10) and DECERR (11). Where several rows below apply, the first one in this order decides: DECERR for an unmapped address, SLVERR for a write to a read-only register or the statistics, SLVERR for a refusal during a search, SLVERR for an invalid ``ROOTS``, and SLVERR for a threshold out of range.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Access
     - Response
     - Effect
   * - Write to ``CONTROL`` with ``START`` while no search runs
     - OKAY
     - Starts a search
   * - Write to ``CONTROL``, ``SETUP``, a level register or the codebook while a search runs
     - SLVERR
     - None
   * - Write to ``SETUP`` whose ``ROOTS`` (after the byte strobes) is 0 or above 6
     - SLVERR
     - None
   * - Write to ``ACCEPT_l`` or ``REJECT_l`` whose value (after the byte strobes), read as a signed 32-bit number, lies outside the range of the recorded statistic
     - SLVERR
     - None
   * - Write to a read-only register or to the statistics
     - SLVERR
     - None
   * - Read of the codebook while a search runs
     - SLVERR
     - Data 0
   * - Access to an address not in the map
     - DECERR
     - None, read data 0
   * - Any other access
     - OKAY
     - As the map says

A write to ``CONTROL`` while no search runs and with ``START`` at 0, or with ``wstrb[0]`` low, is answered OKAY and starts nothing. A write changes only the bytes whose ``wstrb`` bit is set. ``SETUP`` has both its fields in byte 0. In ``LIMITS_l``, byte 0 holds ``SHIFT`` and byte 1 ``MAX_SNAPSHOTS``. A codebook write passes the strobes to the memory's byte mask. The block takes one write (address and data, in either order or together) and one read at a time. It takes no new write address or data until the previous write response has been taken, and no new read address until the previous read data has been taken. When a read and a write are both waiting, the write is executed first. The inputs of the port are registered, so the ready outputs are offered in every second AXI cycle. The table gives the most AXI cycles from the last address or data handshake to the first AXI edge at which the response is valid. A record read waits while its statistics macro takes records, at most five ``clk`` cycles with ten lanes and six with twelve.

.. list-table:: Response time
   :header-rows: 1
   :widths: 50 25 25

   * - Access
     - Alone
     - Behind a request on the other channel
   * - Register read or write, codebook write
     - 5
     - 8 behind a write, and 6, 8 or 10 behind a register, codebook or record read
   * - Codebook read
     - 7
     - 10
   * - Record read
     - 9 (10 with twelve lanes)
     - 12 (13 with twelve lanes)

A request behind one on the other channel waits for it to execute. When a read and a write wait together, the write goes first. A write behind a record read takes 11 cycles with twelve lanes.

Statistics record
-----------------

Every final decision writes the record of its beam, one 32-bit word at the address that the register map gives. A record that no search has written holds whatever the memory held at power-up.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:30
     - Decision: 01 accept, 10 reject, 11 truncation
   * - 29:22
     - Snapshots used by the hypothesis, 1 to 255, as in the beam command word
   * - 21:19
     - Search tag, bits 2:0 of the search number
   * - 18:0
     - Final statistic S', signed, clamped to the range -262,144 to 262,143

The statistic inside the block is 32 bits wide, and only the record clamps it. Every threshold lies inside the recorded range, because a write that would put it outside is refused, so a clamped S' lies on the same side of each threshold as S' itself. An accepted beam's record is at or above ``ACCEPT_l``, a rejected one's at or below ``REJECT_l``, and a truncation's S' lies between the two and is never clamped.

The tag repeats every eight searches, so a record of search N reads the same as one of search N + 8. A record therefore names its search only among the last eight, and a word that no search has written can carry any tag. If you must tell the records of the last search from older ones, read every record after each search, or clear the doubt from the beam commands, which carry bits 7:0 of the search number. The level is not stored, because it follows from the beam index and ``ROOTS``: beam b is at level l when base(l) <= b < base(l+1), with base(l) as the specification's section Codebook tree gives it.

Phasor vector
-------------

Each beam has a 96-bit phasor vector of eight phasors, one for each subarray. Phasor k occupies bits 12k+11 to 12k, with its in-phase part in bits 12k+5 to 12k and its quadrature part in bits 12k+11 to 12k+6, both 6-bit two's complement. Codebook word m of a beam holds bits 32m+31 to 32m, so phasor 2 spans words 0 and 1 and phasor 5 spans words 1 and 2.

Starting and ending a search
----------------------------

Set ``SETUP``, the level registers and the codebook, then write ``START``. ``STATUS.SEARCH`` goes up by one, ``BUSY`` is set, and the roots 0 to R-1 are queued. The search ends when every hypothesis has been decided and every survivor has been expanded. The end word is then queued and ``BUSY`` clears. You can see the end either from the end word or by polling ``STATUS``. ``BUSY`` clears at the edge at which the end word enters the command queue, so it can clear before the serializer takes the end word.

A serializer that holds ``cmd_ready`` low stops the search once the command queue has no free entry. Nothing is lost, and the search goes on when ``cmd_ready`` rises.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Codebook write and lane fetch, on either port, of the same word
     - Cannot meet. Codebook writes are refused while a search runs, and fetches happen only then
   * - Fetches on both codebook ports in one cycle
     - Invisible at the ports. Port 0 reads only even beams and port 1 only odd ones, so the two ports never read the same word
   * - Two loads into lanes in one cycle
     - Invisible at the ports. They go to lanes of different parity, never to one lane
   * - Two record writes in one cycle
     - Invisible at the ports. They are of beams of different parity, so they go to different statistics macros, and both are written in that cycle
   * - AXI read of a record and one or two record writes in one cycle
     - The writes go first. The read waits while the record's macro takes records (the specification's section Statistics writes bounds the wait), and it returns the record either before or after a write of the same record. Which one is not specified
   * - Queue write and queue read on one memory
     - Invisible at the ports. Hypotheses of one level are dispatched in the order in which they were queued
   * - Configuration or codebook write during a search
     - Refused with SLVERR, without effect
   * - ``START`` during a search
     - Refused with SLVERR, without effect
   * - Two accepts at one edge
     - Both commands are queued, the lower lane number first
   * - Command queue full
     - A dispatch to an empty lane waits, and a hypothesis that becomes active waits for an entry before its first update. No decision waits and no command is lost
   * - Read and write waiting together
     - The write is executed first

Resets
------

Both clocks must run during a reset. Neither reset changes the memories' contents, and neither has an asynchronous effect inside the block. Each is taken through a two-flop synchronizer in ``s_axi_aclk`` and acts at AXI clock edges. In scan mode (``scan_mode`` high) the synchronizers are bypassed by the raw reset pins.

``rst_n`` resets the core: the lanes, scheduler, queues, ranker, command queue, counters, search number and configuration registers. It does not reset the AXI interface.

* Assertion. Let A be the first ``s_axi_aclk`` edge at which the synchronized ``rst_n`` is low. A is at most three AXI edges after ``rst_n`` falls. A handshake at A still completes, and its request is answered with SLVERR. After A, ``awready``, ``wready`` and ``arready`` are low, so no address or data handshake completes. A read or write that was taken but not yet executed is answered with SLVERR. The core enters reset one AXI cycle after A, and ``cmd_valid`` is low from the second ``clk`` edge after that. Snapshots are ignored while the core is in reset. A response that is waiting at A still completes its handshake normally.
* Release. Let D be the first ``s_axi_aclk`` edge at which the synchronized ``rst_n`` is high. D is at most three AXI edges after ``rst_n`` rises. The core leaves reset at D, and the AXI interface takes new requests from one AXI cycle after D. The first access after the reset therefore sees the reset values.
* A write whose address and data handshakes fall on both sides of a core reset is answered with SLVERR and has no effect.
* Minimum length: 8 cycles of ``s_axi_aclk`` (16 of ``clk``) low.

``s_axi_aresetn`` resets only the AXI interface.

* Assertion. Let A be the first ``s_axi_aclk`` edge at which the synchronized ``s_axi_aresetn`` is low. A is at most three AXI edges after the pin falls. After A, every ready and valid output of the AXI port is low and no handshake completes. A request that the core has already taken is completed inside the block, whole, and its response is dropped. A request that was taken but not handed to the core is dropped. Until a request in the core has completed, the channel that carried it offers no ready, and the other channel works normally.
* Release. From the first AXI edge at which the synchronized ``s_axi_aresetn`` is high, which is at most three AXI edges after the pin rises, the interface takes new requests.
* Minimum length: 4 cycles of ``s_axi_aclk`` low.

Both resets together act as each alone, except that a request in the core is then dropped, because the core executes nothing while it is in reset. A reset shorter than its minimum is not supported. At power-up you must apply both resets, because ``rst_n`` does not clear the AXI interface.

Changes from release 1.2
------------------------

Release 2.0 raises the throughput when every hypothesis decides on its first snapshot, for which release 1.2 measured 8.08 updates per snapshot against the requirement's ten. For this it changes the statistics record, the threshold registers and the value of ``ID``. Every other port, register and word format is as in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.2
     - Release 2.0
   * - Statistics record of beam b
     - Two words at 0x1000 + 8b + 4w
     - One word at 0x1000 + 4b
   * - Addresses 0x1800 to 0x1FFF
     - Records of beams 256 to 511
     - Not mapped, DECERR
   * - Statistic in the record
     - 32 bits
     - 19 bits, clamped
   * - Search number in the record
     - 16 bits
     - 3 bits, the tag
   * - Level in the record
     - Word 1, bits 13:12
     - Not stored
   * - ``ACCEPT_l`` and ``REJECT_l`` at reset
     - 0x7FFF_FFFF and 0x8000_0000
     - Inside the recorded range, as the register map gives them
   * - Threshold writes
     - Any value taken
     - Values outside the recorded range refused with SLVERR
   * - ``ID``
     - 0x4253_5001
     - 0x4253_5002

Software written for release 1.2 must read one word for each beam, take the level from the beam index, and compare the tag with bits 2:0 of ``STATUS.SEARCH``. A threshold that it set outside the recorded range is now refused and leaves the register unchanged, so such settings must be scaled into the range, for example with a larger ``SHIFT_l`` and a smaller ``BIAS_l``.
