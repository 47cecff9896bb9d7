SALTATION-FRA interface
=======================

SALTATION-FRA takes one fiber core's Rayleigh signature at a time on a valid/ready link, aligns it to that core's stored reference in three rounds, and sends the aligned signature and the final delay map on two more valid/ready links. An AHB-Lite slave on the fabric clock holds the configuration and gives access to the four reference banks. This note specifies what is seen at the ports and registers. The algorithm, the budgets and the floorplan are in the *SALTATION-FRA plan*.

Ports
-----

The three links sit on the north edge, in the order of the neighbors' pin lists. Everything else sits on the west edge. Every link and AHB input goes into a flop first, and every link and AHB output comes straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 8 42

   * - port
     - dir
     - width
     - clock
     - edge
     - use
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 8.695 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - west
     - fabric clock, 20 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - west
     - fabric reset, active low, asserted asynchronously and released in step with ``hclk``
   * - ``sig_data``
     - in
     - 64
     - ``clk``
     - north
     - signature beat, four samples
   * - ``sig_valid``
     - in
     - 1
     - ``clk``
     - north
     - beat offered
   * - ``sig_ready``
     - out
     - 1
     - ``clk``
     - north
     - beat accepted
   * - ``sig_core``
     - in
     - 2
     - ``clk``
     - north
     - fiber core of the signature
   * - ``sig_last``
     - in
     - 1
     - ``clk``
     - north
     - last beat of the signature
   * - ``aln_data``
     - out
     - 64
     - ``clk``
     - north
     - aligned signature beat, four samples
   * - ``aln_valid``
     - out
     - 1
     - ``clk``
     - north
     - beat offered
   * - ``aln_ready``
     - in
     - 1
     - ``clk``
     - north
     - beat accepted
   * - ``aln_core``
     - out
     - 2
     - ``clk``
     - north
     - fiber core of the stream
   * - ``aln_last``
     - out
     - 1
     - ``clk``
     - north
     - beat 511
   * - ``map_data``
     - out
     - 32
     - ``clk``
     - north
     - delay-map entry
   * - ``map_valid``
     - out
     - 1
     - ``clk``
     - north
     - entry offered
   * - ``map_ready``
     - in
     - 1
     - ``clk``
     - north
     - entry accepted
   * - ``map_core``
     - out
     - 2
     - ``clk``
     - north
     - fiber core of the stream
   * - ``map_last``
     - out
     - 1
     - ``clk``
     - north
     - entry 255
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - west
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - ``hclk``
     - west
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - west
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - west
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - west
     - transfer size, only word (``3'b010``) is served
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - west
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - west
     - previous transfer complete on the bus
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - west
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - west
     - transfer done
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - west
     - ERROR when high
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``hclk``
     - west
     - chains 0 to 6 on ``clk``, chain 7 on ``hclk``
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``hclk``
     - west
     - chain outputs, low in the RTL before stitching

In functional use ``scan_en`` and ``test_mode`` are held low. The port timing budgets are given in the *SALTATION-FRA plan*, section Port budgets.

Sample and map formats
----------------------

A sample is a complex value with 8-bit two's complement I and Q. A 64-bit beat holds four consecutive samples. Sample k of the beat (k = 0 to 3) is in bits 16k+15 to 16k, with I in the low byte and Q in the high byte. A signature, a reference and an aligned signature each have 2,048 samples, so beat w holds samples 4w to 4w+3.

A map entry is one 32-bit beat. Entry e covers samples 8e to 8e+7.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31
     - VALID
     - 1 when at least one segment near this entry was used by the fit
   * - 30:16
     -
     - zero
   * - 15:0
     - DELAY
     - total delay of the entry's samples, signed Q8.8 samples

The aligned sample n is the raw signature read at sample n + DELAY, so a positive delay means the signature arrives late against its reference.

Links
-----

All three links follow one transfer rule. A beat is transferred at a rising edge of ``clk`` at which valid and ready are both high. Data, core and last belong to the beat and are sampled with it. The block keeps ``aln_valid`` and ``map_valid`` high, with their data, core and last unchanged, until the beat transfers. The block takes whatever the input shows at an edge where ``sig_valid`` and ``sig_ready`` are both high and makes no other assumption about ``sig_valid``. No ready depends combinationally on a valid.

Input link
~~~~~~~~~~

A signature is 512 beats. The block counts beats from the first beat after ``rst_n``, after a beat with ``sig_last``, or after a discard ends. The signature is taken when ``sig_last`` is on beat 511 and ``sig_core`` keeps one value over all 512 beats. Every other sequence is a framing error with this outcome:

.. list-table::
   :header-rows: 1

   * - input
     - outcome
   * - ``sig_last`` on beat 511, ``sig_core`` constant
     - taken, processed against reference bank ``sig_core``
   * - ``sig_last`` on beat b < 511
     - beats 0 to b dropped, FRAME_ERROR set, the next beat is beat 0
   * - ``sig_core`` changes, ``sig_last`` on beat 511
     - dropped and FRAME_ERROR set at beat 511, the next beat is beat 0
   * - ``sig_core`` changes, ``sig_last`` early
     - as an early ``sig_last``
   * - no ``sig_last`` on beat 511
     - dropped, FRAME_ERROR set, beats accepted and discarded up to and including the next ``sig_last``, the beat after it is beat 0

A dropped signature releases its raw bank and leaves no trace in the outputs. A framing error costs at most the signature in progress, and the link is aligned again from the next ``sig_last`` on.

``sig_ready`` is high only while all of these hold:

* ``rst_n`` is released and the core domain has left reset.
* CTRL.ENABLE is 1, as seen through its synchronizer.
* A raw bank is free or is being filled, or beats are being discarded.

While they hold, ``sig_ready`` is high, except that, while another signature is held, it may be low at every other edge from the second edge after the one that takes beat 510 of a signature until the edge after the one that takes its beat 511.

Clearing ENABLE in the middle of a signature pauses the link. The beats already taken are kept, and the signature continues when ENABLE is set again. The block holds at most two signatures in its raw banks, the one being processed and the next one.

Output links
~~~~~~~~~~~~

After its third round a core leaves on both output links. Cores leave in the order in which their signatures were taken.

.. list-table::
   :header-rows: 1

   * - link
     - beats a core
     - beat b holds
     - last
     - core
   * - ``aln_``
     - 512
     - samples 4b to 4b+3 of the aligned signature
     - ``aln_last`` on beat 511
     - ``aln_core`` equals the signature's ``sig_core`` on every beat
   * - ``map_``
     - 256
     - map entry b of the final round
     - ``map_last`` on beat 255
     - ``map_core`` equals the signature's ``sig_core`` on every beat

The two outputs drain independently. Holding ``aln_ready`` low stalls only the aligned stream, and the map stream of the same core drains at its own pace, and the same holds the other way round. With its sink ready, a stream runs at one beat a cycle. After a stall, the stream may pause up to three cycles with its sink ready before it runs at one beat a cycle again.

While an output has not drained, the bank behind it stays reserved for it:

* The working bank belongs to the aligned stream, so the next core may run its round-1 correlation but holds its round-1 resample.
* The final map bank belongs to the map stream, so the next core may run its round 1 but holds its round-2 fit.

The input keeps taking signatures while a raw bank is free, so a stalled sink lets the block take at most two more signatures before ``sig_ready`` stays low. No beat is lost or repeated on any link because of backpressure.

AHB-Lite slave
--------------

The slave serves single transfers of one 32-bit word. It samples an address phase at a rising ``hclk`` edge at which ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). A SEQ transfer is served like a NONSEQ at its own address. IDLE and BUSY transfers get a zero-wait OKAY.

Register accesses (ID, CTRL, MIN_PEAK, OUTLIER, REF_WINDOW) complete with no wait state. A read that follows a write to the same register returns the written value. STATUS and REF accesses are carried out in the core domain through a request/acknowledge handshake, so ``ahb_hreadyout`` stays low until the core domain answers. Such an access takes at most 16 wait states while ``clk`` runs and ``rst_n`` is released.

An ERROR response takes two cycles. In the first, ``ahb_hresp`` is high and ``ahb_hreadyout`` low. In the second, both are high. For an access that is refused at its address phase, the first data-phase cycle is the first ERROR cycle. For a STATUS or REF access that the core domain refuses, the wait states end with the two ERROR cycles. A refused write changes nothing, except a REF write cut short by ``rst_n`` (see Meeting requests), and a refused read returns zero.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 18 40

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ID
     - RO
     - 0x5A17_0308
     - 0x5A17 in bits 31:16, rounds (3) in bits 15:8, ``LANES`` in bits 7:0
   * - 0x0004
     - CTRL
     - RW
     - 0x0000_0000
     - control
   * - 0x0008
     - MIN_PEAK
     - RW
     - 0x0000_0400
     - peak magnitude threshold
   * - 0x000C
     - OUTLIER
     - RW
     - 0x0000_0300
     - outlier threshold
   * - 0x0010
     - REF_WINDOW
     - RW
     - 0x0000_1F00
     - segments used by the fit
   * - 0x0014
     - STATUS
     - RO, W1C
     - 0x0000_0000
     - core status, from the core domain
   * - 0x4000 to 0x7FFF
     - REF
     - RW
     - kept
     - reference banks, in the core domain

The ID reset value is for 8 lanes. It is 0x5A17_030B with 11 lanes and 0x5A17_030C with 12.

.. list-table:: Fields
   :header-rows: 1
   :widths: 16 10 18 10 46

   * - register
     - bits
     - field
     - access
     - meaning
   * - CTRL
     - 0
     - ENABLE
     - RW
     - the input link takes signatures only while 1
   * - CTRL
     - 1
     - EDGE_CLAMP
     - RO 0
     - reserved in revision A, reads 0 and ignores writes (see Revision B)
   * - MIN_PEAK
     - 22:0
     - MIN_PEAK
     - RW
     - a segment is used only if its peak magnitude is at least this value
   * - OUTLIER
     - 15:0
     - OUTLIER
     - RW
     - unsigned Q8.8 samples, in rounds 2 and 3 a segment whose residual estimate exceeds this value in magnitude is not used
   * - REF_WINDOW
     - 4:0
     - FIRST
     - RW
     - first segment used
   * - REF_WINDOW
     - 12:8
     - LAST
     - RW
     - last segment used
   * - STATUS
     - 0
     - BUSY
     - RO
     - 1 from the first beat of a signature until its output streams have drained, and while beats are discarded
   * - STATUS
     - 1
     - FRAME_ERROR
     - W1C
     - set by a framing error on the input link, cleared by writing 1
   * - STATUS
     - 15:8
     - DONE_COUNT
     - RO
     - cores finished since ``rst_n``, modulo 256, counted when a core's third round ends, as its output streams start

Unused bits read as zero, and writes to them and to RO fields are ignored with an OKAY response. With FIRST greater than LAST no segment is used, so every map entry has VALID 0 and DELAY 0 and the aligned signature equals the raw one.

REF addresses select a bank, a word and a half word:

.. list-table::
   :header-rows: 1

   * - address bits
     - selects
   * - 13:12
     - reference bank, the core index
   * - 11:3
     - word 0 to 511
   * - 2
     - 0 for the low half (samples 4w and 4w+1), 1 for the high half (samples 4w+2 and 4w+3)

Within the half, the lower sample is in bits 15:0, in the sample format above. A write changes only its own half of the word. The reference banks are SRAMs and keep their contents over both resets, so references are loaded once after power-up.

Configuration use
-----------------

Each core uses one snapshot of CTRL.EDGE_CLAMP, MIN_PEAK, OUTLIER and REF_WINDOW, taken when its round 1 starts. Round 1 of a core starts once its signature has been taken and the core before has finished its third round (its output streams start), and the snapshot takes the registers within 16 ``clk`` cycles of the later of the two. A core starts round 1 only while ``hclk`` runs or ``hresetn`` is asserted. A register write therefore never changes a core in progress, and it is first used by the next core whose round 1 starts after the write. CTRL.ENABLE does not go through the snapshot. It reaches the input link through a synchronizer within three ``clk`` cycles of the ``hclk`` edge that ends the CTRL write.

While ``hresetn`` is asserted, or its release has not yet reached the core domain, a core that starts uses the reset values.

Meeting requests
----------------

Where two requests can meet on one address or resource, the outcome is as follows. "Order free" means that either order can be taken and that the testbench accepts both outcomes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - REF access while STATUS.BUSY is 1
     - ERROR, nothing written
   * - REF access during whose wait states, or in the 4 ``clk`` cycles before whose address phase, the first beat of a signature is taken
     - order free, the access is either carried out in full with OKAY or refused with ERROR
   * - STATUS or REF access while ``rst_n`` is asserted
     - ERROR, the request is dropped and nothing is written
   * - ``rst_n`` asserted while a STATUS or REF access waits
     - ERROR, the request is dropped. A REF write may already have reached its word, so the word holds either its old value or the written one, and no other word changes. An access that ends within 5 ``hclk`` cycles of the assertion may instead complete with OKAY and its correct result (order free)
   * - STATUS or REF access whose address phase is sampled at one of the first four rising ``hclk`` edges after the ``rst_n`` release
     - order free, either ERROR or served correctly, and served from the fifth edge on
   * - access to an address outside the register map
     - ERROR
   * - ``ahb_hsize`` other than word
     - ERROR
   * - ``ahb_haddr[1:0]`` not zero
     - ERROR
   * - REF write and ``hresetn`` asserted during its wait states
     - order free, the write is carried out to the requested word and half with the requested data, or not at all
   * - STATUS write of 1 to FRAME_ERROR and a new framing error
     - order free, but an error detected after the write's response always leaves the bit set, and one detected before the write's address phase is always cleared
   * - register write and the snapshot of a starting core
     - order free for each register, which is taken whole with its old or its new value
   * - ``aln_ready`` low while the map stream drains, or the reverse
     - the other stream drains, see Output links

Software that changes several thresholds for one core writes them while STATUS.BUSY is 0 and ENABLE is 0, so that no snapshot falls between the writes.

Resets
------

Each clock domain has its own reset. While a domain is in reset, no port of that domain accepts a transfer:

* During ``rst_n``, ``sig_ready``, ``aln_valid`` and ``map_valid`` are low, and STATUS and REF accesses get ERROR.
* During ``hresetn``, the slave ignores the bus and holds ``ahb_hreadyout`` high and ``ahb_hresp`` low.

SRAM contents, including the reference banks, survive both resets.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n`` alone
     - The core domain forgets the partial input signature, the signatures waiting in the raw banks, the cores in progress and any partial output stream. STATUS returns to zero. The registers keep their values. After release, ``sig_ready`` rises within 4 ``clk`` cycles if ENABLE is 1, and the next output streams start at beat 0.
   * - ``hresetn`` alone
     - The registers take their reset values, so ENABLE becomes 0 and the input link pauses. A STATUS or REF access in progress is abandoned (see Meeting requests). The core domain keeps running, and the cores already taken finish and drain. The slave answers from the first ``hclk`` cycle after release, and a STATUS or REF access in that cycle is served within the usual wait states, because the minimum length of ``hresetn`` lets the abandoned handshake settle.
   * - both
     - both effects, SRAM contents kept

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Both clocks must run at their rated periods while ``rst_n`` is held for its minimum length, and ``clk`` while ``hresetn`` is, because the chains below count their cycles.

``rst_n`` must be low for at least 200 ns. The longest chain it must clear is a STATUS or REF access waiting in the handshake:

* The ``hclk`` side sees the core in reset after its two-stage synchronizer, at most 3 ``hclk`` cycles (60 ns).
* It ends the access with ERROR and drops its request in 1 ``hclk`` cycle (20 ns).
* The dropped request reaches the core domain through two stages, at most 3 ``clk`` cycles (26.1 ns).

That is 60 + 20 + 26.1 = 106.1 ns, which must pass before the core-side access unit leaves reset, or it would take the stale request as a new one. The access unit's reset is synchronized on both edges and applied at the next edge, which needs 4 ``clk`` cycles (34.8 ns) and is covered by the same chain. The 200 ns minimum (23 ``clk`` cycles, 10 ``hclk`` cycles) leaves 93.9 ns of margin.

``hresetn`` must be low for at least 160 ns (8 ``hclk`` cycles). The ``hclk`` side's request register is cleared at once, and the core domain must return its acknowledge to low before the slave leaves reset, or the slave could launch a new request against a stale acknowledge:

* The dropped request reaches the core domain, at most 3 ``clk`` cycles (26.1 ns).
* An SRAM access already started there completes, at most 4 ``clk`` cycles (34.8 ns).
* The acknowledge falls, 1 ``clk`` cycle (8.7 ns).
* The low acknowledge reaches the ``hclk`` side, at most 3 ``hclk`` cycles (60 ns).

That is 26.1 + 34.8 + 8.7 + 60 = 129.6 ns, so 160 ns leaves 30.4 ns. The fabric-reset flag reaches the core domain within 3 ``clk`` cycles, well inside the same time.

Integration rule
~~~~~~~~~~~~~~~~

``rst_n`` must also reset both strain-side receivers of ``aln_`` and ``map_``, so that they drop any partial stream. After ``rst_n`` the block starts each output stream at beat 0, and a receiver that kept a partial stream would join two cores in one signature. The range-transform source may keep its position, because the input link frames on ``sig_last`` and drops a partial signature by itself.

Frame cycles
------------

The frame figure is N = t_last - t_first + 1, where t_first is the ``clk`` edge that accepts the first ``sig_`` beat of core 0 and t_last the edge that accepts the last output beat of core 3, on either output link. It is measured with the four references loaded, ENABLE set, four signatures for cores 0 to 3 offered back to back with ``sig_valid`` always high, and ``aln_ready`` and ``map_ready`` always high. The testbench prints::

    FIGURE frame_cycles N

The specification's limit is N at most 130,000 cycles.

Revision B
----------

Revision B changes one register field and the value of a resampler tap outside the signature. Everything else at the ports and registers is the same as in revision A, including the ID value.

.. list-table::
   :header-rows: 1
   :widths: 12 8 16 10 10 44

   * - register
     - bits
     - field
     - access
     - reset
     - meaning
   * - CTRL
     - 1
     - EDGE_CLAMP
     - RW
     - 0
     - 1: a resampler tap outside the signature reads as the nearest edge sample. 0: it reads as zero, as in revision A

The bit behaves like the other configuration fields:

* It is held only in the ``hclk`` register file. A read that follows a write returns the written value, and a write to CTRL sets ENABLE and EDGE_CLAMP together.
* ``hresetn`` clears it. ``rst_n`` alone keeps it, and the next core after the release uses it.
* A core takes it with its snapshot at round-1 start (see Configuration use) and uses that value in all three rounds. A write during a frame therefore never changes the core in progress and is first used by the next core whose round 1 starts after the write.
* A core that starts while ``hresetn`` is asserted, or before its release has reached the core domain, uses 0.

With EDGE_CLAMP 1 in the snapshot, the tap index n + di + t of the resampler is clamped to 0 to 2047, so a tap below the signature reads sample 0 and a tap above it reads sample 2047 (*SALTATION-FRA plan*, section Resample). The correlation still reads zero outside the signature. The delay map is refitted from the aligned signature in rounds 2 and 3, so a core with the clamp set can also give other map entries than the same core with zero fill.
