SALTATION-FRA plan
==================

SALTATION-FRA is the registration aligner of the interrogator ASIC. It takes one fiber core's Rayleigh signature at a time from the range-transform neighbor, cross-correlates it segment by segment against that core's stored reference, fits a continuous delay map, resamples the signature onto the reference, and repeats this for three rounds. The aligned signature and the final delay map then go to the strain neighbor. The block is flat, in IHP SG13G2, with nine single-port SRAMs, and runs at 115 MHz with an AHB-Lite slave on the 50 MHz fabric clock. About 31,000 cells are expected as placed.

What is seen at the ports and registers is specified in the *SALTATION-FRA interface*. This note gives the algorithm, the units, the budgets, the clocking and the floorplan.

Data flow and units
-------------------

A signature enters on ``sig_`` and the ingest writes it into the free one of two raw banks. For each of three rounds, the correlator compares the round's measurement with the reference of the signature's core, the peak finder turns each segment's correlation into a delay estimate, the map fitter writes a delay map, and the resampler reads the raw signature through that map into the working bank. Round 1 measures the raw signature, and rounds 2 and 3 measure the working bank written by the round before. After round 3 the working bank leaves on ``aln_`` and the final map bank on ``map_``.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - unit
     - job
     - estimate (cells)
   * - ingest
     - frames each signature on ``sig_last`` into the free raw bank, checks length and ``sig_core``
     - 600
   * - raw banks
     - two 512x64 ping-pong banks
     - macros
   * - reference banks
     - four 512x64 banks, one per fiber core, written over AHB at calibration
     - macros
   * - reference reader
     - bank read registers, 4:1 bank select by core, word-to-sample select, broadcast
     - 1,400
   * - measurement reader
     - raw or working bank read, zero for taps outside the signature, lane tap preload
     - 1,200
   * - correlator
     - ``LANES`` lag lanes, complex 8x8 products, 24-bit complex accumulators
     - 16,500 at 8 lanes
   * - peak finder
     - magnitude, streaming maximum over 32 lags, three-point estimate with a serial divider
     - 1,500
   * - map fitter
     - line over five segments, outlier rejection, 256 map entries
     - 3,500
   * - map banks
     - two 256x32 banks
     - macros
   * - resampler
     - four-tap interpolator, two samples a cycle, rounded and saturated, into the working bank
     - 3,500
   * - raw read mux
     - four raw taps of each output sample, zero fill outside the signature
     - 300
   * - working bank
     - one 512x64 bank
     - macro
   * - sequencer
     - cores, rounds, passes, bank ownership
     - 600
   * - aligned and map outputs
     - stream the working bank and the final map bank
     - 500
   * - AHB slave and registers
     - control, status, thresholds, reference window, on ``hclk``
     - 900
   * - clock-domain crossing
     - handshakes for the snapshot and for STATUS and REF accesses
     - 200

The estimates add up to about 30,700 cells from synthesis. Implementation adds about 2,500: hold delay cells at SRAM inputs where the clock offset falls short, shared tie cells for the BIST pins and about 600 clock buffers at a fanout of 8. The 31,000 cells of the requirements are counted as placed, so synthesis is compared with them only after that allowance. The synthesized count of each unit is entered in the section Measured figures and replaces the estimate, and ``LANES`` is then set from it.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - written by
     - read by
   * - ``u_raw0``, ``u_raw1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ingest
     - measurement reader (round 1), raw read mux (every round)
   * - ``u_ref0`` to ``u_ref3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - AHB, through the crossing
     - reference reader
   * - ``u_work``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - resampler
     - measurement reader (rounds 2 and 3), aligned output
   * - ``u_map0``, ``u_map1``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - map fitter
     - map fitter, resampler, map output

Each macro sits in a wrapper of its size that ties the BIST inputs low and ``A_DLY`` high. The wrapper registers enable, write, address and data at a ``clk`` edge and has a read register at the macro output, so read data appear two edges after the request. The raw, working and map banks are always written whole, so their wrappers tie ``A_BM`` high. The reference wrappers (parameter ``HALF_WRITE`` set) register the half select of a REF write with the address, in one flop per bank, and drive it to the upper 32 mask pins and its inverse to the lower 32. The address, data and half-select registers have no reset. The enable registers are reset synchronously, so a reset edge near a clock edge can never turn a write into a write to another word. Since release 1.1 the address, data and read registers sit behind clock gates of the wrapper (see Register clock gating under Changes after freeze).

Algorithm
---------

The model in ``model/saltation_model.py`` is the bit-exact reference for this section, and the RTL must agree with it on every output bit. All arithmetic is on integers.

Notation
~~~~~~~~

m[n] is the round's measurement and r[n] the reference in bank ``sig_core``, for n = 0 to 2047. m[n] is zero for n outside 0 to 2047. In round 1, m is the raw signature s. In rounds 2 and 3, m is the working bank a(R-1) written by the round before.

Correlation
~~~~~~~~~~~

For segment k = 0 to 31 and lag L = -16 to 15::

    C(k, L) = sum over j = 0..63 of m[64k + j + L] * conj(r[64k + j])
    Re      = sum of (mI * rI + mQ * rQ)
    Im      = sum of (mQ * rI - mI * rQ)

Re and Im are held in 24-bit two's complement accumulators. A product term is at most 2 x 128 x 128 = 32,768 in magnitude, so a sum of 64 terms stays within 2,097,152 and cannot overflow.

Peak
~~~~

The magnitude of each lag is ``mag = max(|Re|, |Im|) + (min(|Re|, |Im|) >> 1)``, unsigned and at most 3,145,728, so 23 bits.

The peak p is the lag with the largest magnitude, the smallest lag on a tie, and y0 = mag(p). At p = -16 or p = 15 the fraction is zero. Otherwise, with ym = mag(p-1) and yp = mag(p+1)::

    num  = yp - ym
    den  = 2 * (2*y0 - ym - yp)
    frac = 0                                      if den = 0
    frac = sign(num) * floor(|num| * 256 / den)   otherwise
    est  = p * 256 + frac                         (signed Q8.8)

Since y0 is the largest of the three, ``|num|`` is at most den/2 and ``|frac|`` is at most 128. The quotient fits in 8 bits, which the serial divider produces in 8 steps.

Segment use
~~~~~~~~~~~

A segment is good when y0 is at least MIN_PEAK and FIRST <= k <= LAST. In round 1 the base is zero, y(k) = est(k) and a segment is used when it is good. No map bank is read in round 1. In rounds 2 and 3 the base is the DELAY of entry 8k+4 of the map written by the round before, y(k) = sat16(base(k) + est(k)), and a segment is used when it is good and ``|est(k)| <= OUTLIER``.

Fit
~~~

For each center c = 0 to 31 the fitter sums over the used segments c+j, for j = -2 to 2 and 0 <= c+j <= 31::

    S0 = count   S1 = sum j   S2 = sum j*j   Sy = sum y(c+j)   Sjy = sum j*y(c+j)
    det = S0*S2 - S1*S1

.. list-table::
   :header-rows: 1

   * - used segments
     - a
     - b
     - VALID
   * - S0 = 0
     - base(c)
     - 0
     - 0
   * - S0 = 1
     - Sy
     - 0
     - 1
   * - S0 >= 2
     - (S2*Sy - S1*Sjy) / det
     - (S0*Sjy - S1*Sy) / det
     - 1

Both divisions truncate toward zero. With two or more distinct j, det is positive and at most 50. The eight entries e = 0 to 7 of segment c get::

    x = 2e - 7
    DELAY(8c + e) = sat16(a + ((b * x) >>> 4))

where ``>>>`` is an arithmetic shift, which rounds toward minus infinity. x/16 is the entry's distance from the segment center in segments.

The widths follow from ``|y| <= 32,768``. Over every subset of the five j values, the weights of a add up to at most 3 and those of b to at most 2, so ``|a| <= 98,304`` and ``|b| <= 65,536``, and both fit in 18 bits. The numerators reach 1,638,400 (22 bits), and the quotients need 17 magnitude bits.

Resample
~~~~~~~~

Every round resamples the raw signature s, never the working bank, through the map the round has just written. For output sample n = 0 to 2047::

    d     = DELAY(n >> 3)
    di    = d >>> 8        (whole samples, floor)
    ph    = (d & 255) >> 4 (phase 0..15)
    x(t)  = s[n + di + t]  for t = -1, 0, 1, 2
    out   = sat8((sum of h(ph, t) * x(t) + 128) >>> 8)

I and Q are computed separately and saturated to -128 to 127. A tap index outside 0 to 2047 reads as zero. In revision B with EDGE_CLAMP set, the index is clamped to 0 to 2047 instead. The result a(R) is written to the working bank.

The coefficients are Catmull-Rom weights at u = ph/16, in units of 1/256, each rounded half away from zero::

    h(-1) = round(128 * (-u^3 + 2u^2 - u))
    h(0)  = round(128 * (3u^3 - 5u^2 + 2))
    h(1)  = round(128 * (-3u^3 + 4u^2 + u))
    h(2)  = round(128 * (u^3 - u^2))

The model generates the table below (``python3 model/saltation_model.py`` prints it) and the RTL types it in.

.. list-table:: Resampler coefficients (units of 1/256)
   :header-rows: 1

   * - ph
     - h(-1)
     - h(0)
     - h(1)
     - h(2)
     - sum
   * - 0
     - 0
     - 256
     - 0
     - 0
     - 256
   * - 1
     - -7
     - 254
     - 10
     - 0
     - 257
   * - 2
     - -12
     - 247
     - 23
     - -2
     - 256
   * - 3
     - -16
     - 236
     - 39
     - -4
     - 255
   * - 4
     - -18
     - 222
     - 58
     - -6
     - 256
   * - 5
     - -19
     - 205
     - 78
     - -9
     - 255
   * - 6
     - -19
     - 186
     - 100
     - -11
     - 256
   * - 7
     - -18
     - 166
     - 122
     - -14
     - 256
   * - 8
     - -16
     - 144
     - 144
     - -16
     - 256
   * - 9
     - -14
     - 122
     - 166
     - -18
     - 256
   * - 10
     - -11
     - 100
     - 186
     - -19
     - 256
   * - 11
     - -9
     - 78
     - 205
     - -19
     - 255
   * - 12
     - -6
     - 58
     - 222
     - -18
     - 256
   * - 13
     - -4
     - 39
     - 236
     - -16
     - 255
   * - 14
     - -2
     - 23
     - 247
     - -12
     - 256
   * - 15
     - 0
     - 10
     - 254
     - -7
     - 257

Phase (16 - ph) has the taps of phase ph in reverse order. Because each tap is rounded on its own, phases 1 and 15 have a gain of 257/256 and phases 3, 5, 11 and 13 a gain of 255/256. We keep the table as the rule gives it, because the error is below 0.4% and the saturation covers the larger gain. A constant full-scale input still gives 127 or -128 at gain 257/256, and -128 becomes -127 at gain 255/256.

A four-tap kernel overshoots on full-scale input. At phase 8 the taps (127, -128, -128, 127) sum to -160 and saturate to -128. Without the saturation the result would wrap to +96.

Rounds and outputs
~~~~~~~~~~~~~~~~~~

A core runs three rounds with one configuration snapshot, taken when its round 1 starts. After round 3 the working bank holds a(3), which leaves on ``aln_`` in word order, and the round-3 map leaves on ``map_`` in entry order.

Two properties of the rule are worth knowing when reading test results:

* The fit refits total delay in every round, so rounds 2 and 3 improve the estimates but not the line's ability to follow curvature. A map with strong curvature over five segments keeps its fit error.
* The base of rounds 2 and 3 is read at entry 8k+4, four samples past the segment center, so y(k) is offset by a sixteenth of the previous line's slope per segment. For the steepest test map this is about 0.03 samples.

Map bank use
~~~~~~~~~~~~

Core number t, counted from ``rst_n`` in the order taken, starts on map bank X = t mod 2. Round 1 writes X. Round 2 reads X and writes Y = 1 - X. Round 3 reads Y and writes X, which is the final bank and belongs to the map output until it has drained. Round 1 reads no map bank, so nothing of the previous core's map is ever used. The fitter may read one bank and write the other in the same cycle, and the resampler reads the bank written in its own round.

The sequencer holds every write to a bank whose output has not drained. The next core's round-1 pass may start as soon as the current core's round-3 resample is done. Its round-1 resample then waits for the aligned output to drain the working bank, and its round-2 fit waits for the map output to drain bank X.

Correlator
----------

A pass correlates 32 segments over 32 lags in ceil(32/LANES) sub-passes of 64 cycles each. In sub-pass q, lane i computes lag -16 + q*LANES + i, and lags above 15 are computed and ignored. In each cycle one reference sample is broadcast to every lane and the measurement taps shift by one lane. At a sub-pass boundary the tap chain is loaded in parallel from a shadow chain filled in the background, and every accumulator is copied into its result register and restarts with the next product. Sub-passes and segments therefore follow each other with no idle cycle. The peak finder reads the result registers during the next sub-pass.

Only lane counts that shorten the pass serve the function:

.. list-table::
   :header-rows: 1

   * - LANES
     - sub-passes
     - pass (cycles)
     - frame (cycles)
     - use
   * - 6
     - 6
     - 12,288
     - 168,088
     - misses the frame
   * - 7
     - 5
     - 10,240
     - 143,512
     - misses the frame
   * - 8
     - 4
     - 8,192
     - 118,936
     - planned
   * - 9, 10
     - 4
     - 8,192
     - 118,936
     - lanes left idle, no gain over 8
   * - 11, 12
     - 3
     - 6,144
     - 94,360
     - allowed if synthesis leaves room

The frame column uses the budget of the section Cycle budget with the pass replaced. ``LANES`` is a parameter of the top and the correlator, and only 8, 11 and 12 are legal.

Reference and measurement paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 512x64 macro gives read data 6.4 to 6.7 ns after its clock at the slow corner, which leaves too little of the cycle for the bank select. Every bank therefore has its own read register at its output pins, and the 4:1 select is in the next cycle. The path from the reference read address to the accumulator has six stages, inside the required seven:

.. list-table::
   :header-rows: 1

   * - cycle
     - reference path
     - measurement path
   * - 0
     - read address register, at the bank group
     - read address register
   * - 1
     - SRAM access, bank read register at the macro pins
     - SRAM access, bank read register at the macro pins
   * - 2
     - 4:1 bank select and word-to-sample select
     - bank select, word-to-sample select, zero fill
   * - 3
     - broadcast register, one copy per lane
     - tap chain (shadow load or shift)
   * - 4
     - complex product register
     - complex product register
   * - 5
     - accumulator
     - accumulator

The seventh cycle is kept in reserve for a second broadcast stage. Both samples meet at the product stage, and each accumulator closes in one cycle. The measurement reader clamps word addresses to 0 to 511 and zero-fills taps outside the signature, so no read wraps round to the other end of the bank.

Cycle budget
------------

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - correlation pass, 32 x 4 x 64 at 8 lanes
     - 8,192
   * - peak and fit drain after the last segment
     - at most 400
   * - resample, 2,048 samples at two a cycle, with read stalls
     - at most 1,200
   * - one round, 8,192 + 400 + 1,200
     - at most 9,792
   * - configuration snapshot at round-1 start
     - at most 80
   * - one core, 3 x 9,792 + 80
     - at most 29,456
   * - frame, 512 (first ingest) + 4 x 29,456 + 600 (last output drain)
     - at most 118,936

The specification's limit is 130,000 cycles, so the frame has 11,064 cycles (8.5%) of margin. The ingest of cores 1 to 3 is hidden behind the core before, and so are the output drains of cores 0 to 2.

A segment's estimate is ready about 40 cycles after its last sub-pass, and the line centered on segment s-2 needs segment s, so the fitter works on segment s-3 while segment s is correlated. Segments 29 to 31 and the last three centers remain after the pass, which the 400-cycle drain covers.

The snapshot is now taken at round-1 start, so it is no longer hidden behind the previous core. It takes one four-phase handshake from ``clk`` to ``hclk`` and back. The data are usable after the first half:

* The request register, 1 ``clk`` cycle (8.7 ns).
* The request through two ``hclk`` stages, at most 3 ``hclk`` cycles (60 ns).
* The ``hclk`` side loads its holding register and raises the acknowledge, 1 ``hclk`` cycle (20 ns).
* The acknowledge through two ``clk`` stages, at most 3 ``clk`` cycles (26.1 ns).

That is 114.8 ns, or 14 ``clk`` cycles. The second half returns both lines to low in the same time, so the whole handshake takes at most 28 cycles. The snapshot has a handshake of its own, separate from the one for STATUS and REF accesses, so it never waits for a fabric access. The 80-cycle budget leaves room for the sequencer's start steps.

The testbench measures the frame as defined in the *SALTATION-FRA interface*, section Frame cycles, and the limit stands in the sign-off goals as ``bench_frame_cycles``.

Clocks, crossings and resets
----------------------------

All nine SRAMs and all datapath logic run on ``clk`` (8.695 ns). Only the AHB slave and its register file run on ``hclk`` (20 ns), which is asynchronous to ``clk``. In the ``shift`` mode both clocks run at 40 ns, each clocking its own chains.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - crossing
     - direction
     - method
   * - configuration snapshot
     - ``hclk`` to ``clk``
     - four-phase handshake requested by the core domain at round-1 start. The ``hclk`` side copies CTRL.EDGE_CLAMP, MIN_PEAK, OUTLIER and REF_WINDOW into a holding register before it raises the acknowledge, so every register arrives whole.
   * - fabric-reset flag
     - ``hresetn`` to ``clk``
     - two-stage synchronizer. While it is set, the snapshot is the reset values, taken without a handshake, so the core never waits on a domain in reset.
   * - CTRL.ENABLE
     - ``hclk`` to ``clk``
     - two-stage synchronizer, quasi-static, gates the ingest
   * - STATUS and REF accesses
     - ``hclk`` to ``clk`` and back
     - four-phase request and acknowledge with two-stage synchronizers both ways
   * - core-in-reset flag
     - ``rst_n`` to ``hclk``
     - two-stage synchronizer. A STATUS or REF access that finds it set, or sees it set while waiting, ends with ERROR and drops its request.

The configuration lives only in the ``hclk`` register file. There is no second copy that one reset clears and the other keeps.

The ``hclk`` side of the access handshake holds its address, write data and command in registers without reset, which change only when a new request is launched. A request is launched only while both the request and the synchronized acknowledge are low, so the core domain always copies a stable word. A write whose request was raised before ``hresetn`` may still complete, and it writes the requested word and data.

``hresetn`` clears the request, the pending flag and the acknowledge at slightly different moments. The launch therefore reads a copy of the request that has no clear (``request_held``), and the snapshot holding register loads on the synchronized request with a copy of the acknowledge that has no clear (``snapshot_held``). Neither load can then open while the reset falls, and the word that the core domain may still take stays as it was.

A STATUS or REF access takes at most 16 wait states:

* A request left from the previous access must first return to low, at most 1 + 3 ``hclk`` and 1 + 3 ``clk`` cycles (114.8 ns).
* The request register, 1 ``hclk`` cycle (20 ns).
* The request through two ``clk`` stages, at most 3 ``clk`` cycles (26.1 ns).
* The SRAM access in the wrapper and its result register, 4 ``clk`` cycles (34.8 ns).
* The acknowledge through two ``hclk`` stages, at most 3 ``hclk`` cycles (60 ns).
* The read data and ``ahb_hreadyout`` register, 1 ``hclk`` cycle (20 ns).

That is 275.6 ns, or 14 ``hclk`` cycles, which the 16 cover.

Resets
~~~~~~

* ``hresetn`` goes straight to the AHB slave's flops. It is asserted asynchronously and already released in step with ``hclk``, so the slave answers from the first cycle after release. Only the copy that enters the core domain goes through a synchronizer, as the fabric-reset flag.
* ``rst_n`` reaches the core domain through a reset synchronizer, asserted asynchronously and released synchronously.
* The core-side access unit (handshake receiver, STATUS, the reference bank port registers and the select between AHB access and reference reader) uses a copy of ``rst_n`` synchronized on both edges and applied synchronously, so its address and enables change together at a timed edge. Its request and snapshot-acknowledge synchronizers have no reset, so a reset never changes what they pass, and the synchronous reset alone holds the unit idle: no access executes while it is held, so the response registers keep their word for an acknowledge already on its way.
* The fabric-reset flag and the core-in-reset flag take the other domain's reset as data, in two stages without a clear, like the access unit's copy. Each flag therefore changes only on an edge of its own clock, and the flops that read it all take the same branch. Both clocks must run while a reset is held, because the flags need their edges.
* The units on ``core_rst_n`` still change at the moment ``rst_n`` falls, and the access unit and the bank wrappers sample some of their outputs (``busy``, the raw, working and map bank enables and addresses) for two or three ``clk`` cycles before their own reset arrives. The access unit can then take either branch on ``busy``, which at most writes the requested word or answers with its correct result. A raw, working or map bank can take a stale word, which is never read before it is written again after the reset. Only the access unit writes the reference banks.
* Under ``test_mode`` the reset synchronizers are bypassed and the reset port drives the reset.
* The reset outcomes and the minimum lengths (``rst_n`` 200 ns, ``hresetn`` 160 ns) are derived in the *SALTATION-FRA interface*, section Resets.

Timing exceptions
~~~~~~~~~~~~~~~~~

The two clocks are asynchronous and every path between them goes through a synchronizer or a handshake, so the constraints declare the clocks asynchronous to each other. The bundled data of each handshake (snapshot holding register, access address, write data, command and read data) are held stable from before the request is raised until the acknowledge has returned. Their paths are limited to one period of the receiving clock with a datapath-only maximum delay, so they settle before the receiver copies them. The first stage of every synchronizer is a timing endpoint like any other.

SRAM timing and clock offset
----------------------------

The read path from the macro to its read register and the hold at the macro inputs set the clock offset of the SRAM clock pins. The figures at the slow corner are:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock period
     - 8.695 ns
   * - read data after A_CLK
     - 6.4 to 6.7 ns, derated by 5% to 7.035 ns
   * - setup uncertainty
     - 0.30 ns
   * - input hold required after A_CLK
     - 0.76 to 0.96 ns
   * - clock to output of a register
     - about 0.4 ns, derated by 5% to 0.38 ns
   * - hold uncertainty
     - 0.05 ns

With the SRAM clock at the same time as the register leaves, the read path has 8.695 - 7.035 - 0.30 = 1.36 ns for the read register's setup and the wire, and the input hold misses by up to 0.96 + 0.05 - 0.38 = 0.63 ns. An SRAM clock that arrives Δ early adds Δ to the read margin and to the hold margin, and takes Δ from the setup of the address, data and mask inputs.

We set Δ = 0.75 ns, with a tolerance of 0.1 ns in the clock tree:

.. list-table::
   :header-rows: 1

   * - margin
     - at Δ = 0.75 ns
     - at Δ = 0.65 ns (tolerance)
   * - read path, before register setup and wire
     - 1.36 + 0.75 = 2.11 ns
     - 2.01 ns
   * - input hold at the 0.96 ns pins
     - 0.75 - 0.63 = 0.12 ns
     - 0.02 ns
   * - input hold at the 0.76 ns pins
     - 0.32 ns
     - 0.22 ns

The smallest offset that meets the worst hold is 0.63 ns, and 0.75 ns keeps it met over the tree's tolerance. The inputs give up at most 0.85 ns. The input setup in the macro's tables is at most about 1 ns, so the address and data paths from the wrapper's registers still have 8.695 - 0.85 - 0.30 - 1.0 = 6.5 ns. Delay cells fix any input whose placed offset falls short, and hold is signed off at the slow and fast corners with the placed tree.

The tree sets Δ = 0.75 ns on placement estimates. Balancing the register tree again on the global routes delays the registers by about 0.25 ns more, so the routed layout ends near Δ = 1.0 ns (1.027 to 1.046 ns in R13). The inputs then keep 8.695 - 1.05 - 0.30 - 1.0 = 6.3 ns, and the read path and input hold gain the difference.

Port budgets
------------

Every port is registered inside the block, so the budgets below leave each port path one flop, the pin wire and buffering. They are counted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay
     - inside the block
   * - ``sig_`` inputs, ``aln_ready``, ``map_ready``
     - ``clk``
     - 3.5 ns input delay
     - 8.695 - 3.5 - 0.30 = 4.895 ns
   * - ``aln_``, ``map_`` outputs, ``sig_ready``
     - ``clk``
     - 4.0 ns output delay
     - 8.695 - 4.0 - 0.30 = 4.395 ns
   * - ``ahb_`` inputs
     - ``hclk``
     - 9 ns input delay
     - 20 - 9 - 0.60 = 10.4 ns
   * - ``ahb_`` outputs
     - ``hclk``
     - 9 ns output delay
     - 20 - 9 - 0.60 = 10.4 ns

The reverse handshakes are budgeted like the other signals of their direction, because the neighbors sample them at the same edge. The minimum input and output delays are zero. Every input is driven by an ``sg13g2_buf_4`` and every output drives 10 fF, and the constraints use these figures. ``scan_en`` and ``test_mode`` are static in the functional mode.

Transition limit
----------------

Every net of every level is held to a transition of 1.0 ns in every mode, set once in the common constraints. The
Liberty allows 2.5 ns, and at 150 MHz such an edge would be a third of the cycle. The flow's repairs aim at 0.90 ns,
because sign-off's extraction read three nets of R45 at up to 1.082 ns that the flow's own had under 1.0 ns. Clock
pins keep their own 150 ps target at the typical corner.

Flow timing against sign-off
----------------------------

The flow's final reports and sign-off time the same layout with the same constraints, derates, uncertainty and timer.
Up to release 1.5 they read different standard-cell Liberty: the flow the kit's revision 0.1.4, which synthesis and
the hand-off models use too, and sign-off the flow platform's copy of revision 0.1.3, about 5% faster per stage. On
R62 the worst setup path read +0.158 ns in the flow and +0.641 ns at sign-off, and 0.41 ns of that was the Liberty
(run T1). Since release 1.6 sign-off names the kit's files for its three corners, and R62 reads +0.234 ns.

What remains is the extraction. The flow extracts with the same rules and corner scaling as sign-off, but on the
placement estimate's via resistances (2 ohm a cut against the technology's 20 ohm), and its extraction gives short
logic nets 15 to 25% more capacitance. The flow therefore reads paths of many short nets up to about 0.08 ns
pessimistic, and paths dominated by wire or clock (SRAM reads, long crossings, the reset tree) up to 60 ps optimistic.
Hold at the fast corner reads up to 30 ps optimistic, and slew on long nets up to 0.16 ns low. We trust the flow's
setup slack as a floor on the logic paths that set the worst slack, and take its figures on wire-heavy paths, hold
and slew with a margin: the repairs aim at 0.90 ns of slew, and the SRAM offset and hold margins leave more than
30 ps. The grade extracts with the technology's via resistances since G16, and every level since release 1.7
(section Base-layer respin).

150 MHz speed grade
-------------------

The grade ``saltation_150`` is revision A at ``clk`` = 6.667 ns in the same outline and pins, so that the chip can take
either grade into one footprint. The function, the testbench and the port budgets in ns are those of revision A;
the bench runs at the grade's period. The grade is built by the same flow scripts in a folder of its own. Its own
settings name its constraints and its SRAM clock offset, and its netlist is synthesized against its own period.

.. list-table::
   :header-rows: 1

   * - ports
     - external delay
     - inside the block at 6.667 ns
   * - ``sig_`` inputs, ``aln_ready``, ``map_ready``
     - 3.5 ns input delay
     - 6.667 - 3.5 - 0.30 = 2.867 ns
   * - ``aln_``, ``map_`` outputs, ``sig_ready``
     - 4.0 ns output delay
     - 6.667 - 4.0 - 0.30 = 2.367 ns
   * - ``ahb_`` ports
     - 9 ns on ``hclk``
     - 10.4 ns, as at 115 MHz

Every stream port has one register at its pin and one delay cell, so 2.367 ns leaves about 1.3 ns of room.

The SRAM read bounds the cycle. Read data come 7.035 ns after A_CLK with the 5% derate, the read register at the
macro's pins needs 0.32 to 0.35 ns of setup, the uncertainty is 0.30 ns, and the derate on the two clock branches
takes about 0.1 ns at the grade's insertion delay. The SRAM clock must therefore lead the registers by
7.035 + 0.30 + 0.35 + 0.10 - 6.667 = 1.12 ns. The tree aims at Δ = 1.25 ns, so that its 0.1 ns tolerance stays above
that, and the clock figures of the routed grade must show 1.15 ns at every SRAM clock pin. The address, data and mask
inputs then keep 6.667 - 1.35 - 0.30 - 1.0 = 4.0 ns, and the input hold gains the larger offset at both corners.
The register tree's delay cells that set the offset are named apart from the balance cells, which the global route
stage takes out and balances again.

The bounds into the ``clk`` domain (the ``hclk`` to ``clk`` crossing, its reverse and ``rst_n``) are one functional
``clk`` period less 0.30 ns of uncertainty and 0.40 ns of receiving setup: 7.995 ns at 115 MHz and 5.967 ns at
150 MHz.

The pins of all three levels come from a committed table of release 1.2's revision A, written by its generator, and
release 1.2's abstract is kept as the reference that each level's abstract must equal in outline and pins. The
macros, the grid inside the block and the cell placement may differ between the grades.

Floorplan
---------

The core is sized from the first estimate at 52% utilization, where utilization counts standard cells and macros over the core area:

* Macros: 7 x 784.48 x 191.34 um + 2 x 416.64 x 118.78 um = 1.0507 + 0.0990 = 1.150 mm2.
* Standard cells: about 0.53 mm2.
* Core: (1.150 + 0.53) / 0.52 = 3.23 mm2, so 2,050 x 1,580 um (3.239 mm2, 1.30:1, 51.9%).

The outline is fixed at RTL freeze from the placed netlist.

::

    north edge: sig_, aln_, map_ pins in the neighbors' order
    +-------------------------------------------------------------------+
    | interface band: link registers, skid buffers                      |
    | [ u_work  R0, pins down ]  corridor   [ u_map0 ] [ u_map1 ] R0    |
    |  measurement channel: raw read mux, read registers, resampler     |
    | [ u_raw0  MX, pins up   ]  corridor   [ u_raw1  MX, pins up ]     |
    |                                                                   |
   W| center band: AHB slave (west end), sequencer, lanes in a row,     |
    | peak finder, map fitter                                           |
    |                                                                   |
    | [ u_ref2  R0, pins down ]  corridor   [ u_ref3  R0, pins down ]   |
    |  reference channel: bank read registers, 4:1 select               |
    | [ u_ref0  MX, pins up   ]  corridor   [ u_ref1  MX, pins up ]     |
    +-------------------------------------------------------------------+

Macros
~~~~~~

The macros stand flush with the west and east core edges, and the bottom row flush with the south edge. Each pair of rows faces one shared channel, so the wide 64-bit buses stay inside their channel and only samples, addresses and handshakes pass through the corridor. Every macro has a halo of 10 um, and ``u_map0`` and ``u_map1`` stand one halo (10 um) apart. Starting positions, with the channels at 120 um and the interface band at 60 um, are:

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
     - pins face
   * - ``u_ref0``
     - MX
     - 0, 0
     - reference channel
   * - ``u_ref1``
     - MX
     - 1,265.52, 0
     - reference channel
   * - ``u_ref2``
     - R0
     - 0, 311.34
     - reference channel
   * - ``u_ref3``
     - R0
     - 1,265.52, 311.34
     - reference channel
   * - ``u_raw0``
     - MX
     - 0, 1,017.32
     - measurement channel
   * - ``u_raw1``
     - MX
     - 1,265.52, 1,017.32
     - measurement channel
   * - ``u_work``
     - R0
     - 0, 1,328.66
     - measurement channel
   * - ``u_map0``
     - R0
     - 1,206.72, 1,328.66
     - measurement channel
   * - ``u_map1``
     - R0
     - 1,633.36, 1,328.66
     - measurement channel

The heights add up as 4 x 191.34 (macro rows) + 2 x 120 (channels) + 60 (interface band) = 1,065.36 um, which leaves 514.64 um for the center band. The map banks are lower than the 512x64 row, so their pin edge is aligned with that of ``u_work`` and the 72.56 um above them joins the interface band. The floorplan script finds the macros by their master names and places them from these rules, not from fixed numbers.

Corridors
~~~~~~~~~

* Lower three rows: 2,050 - 2 x 784.48 = 480.04 um between macros, 460.04 um for cells inside the halos.
* Top row: 2,050 - 784.48 - (2 x 416.64 + 10) = 422.24 um between macros, 402.24 um inside the halos.

The macros block Metal1 to Metal4, and only Metal5, which runs horizontally, crosses them. No vertical signal can cross a macro row and there is no side gap, so every vertical route between the bands uses the corridor.

Channels and tracks
~~~~~~~~~~~~~~~~~~~

Horizontal routing uses Metal3 and Metal5 at 0.42 um pitch, vertical routing Metal2 and Metal4 at 0.48 um.

.. list-table::
   :header-rows: 1

   * - place
     - tracks
     - demand
   * - measurement channel, 120 um, busiest vertical cut (west half)
     - 2 x 120 / 0.42 = 571
     - about 290 (raw0 read and write 128, working bank read and write 128, addresses and controls 30), 51%
   * - reference channel, 120 um, busiest cut
     - 571
     - about 150 (one bank's read bus 64, the 4:1 select output 64, address and enables 20), 26%
   * - top-row corridor, 402 um
     - 2 x 402 / 0.48 = 1,675
     - about 200 (ingest write 64, aligned output 64, map output 32, controls), 12%
   * - lower corridors, 460 um
     - 1,916
     - about 150 (broadcast and tap samples, addresses, estimates, map write and read), 8%

Channel heights start at 120 um and are then set from the global-route congestion map. The pin access at the macro edges, not the track count, is expected to decide them. The first global routes overflowed at the mouth of the corridor in the measurement channel, which carries the raw, working and map banks' buses and the raw read mux, so that channel was raised to 160 um. The reference channel stayed at about 119 um. Global route also pushed buses through the 10 um strips between the macro columns and the die edge, so Metal1 to Metal4 are blocked there and the corridor carries them as planned.

Cells
~~~~~

* The lanes form a row in the center band, fed by the broadcast from the corridor, and the measurement tap chain runs lane to lane along the row.
* The raw read mux stands in the measurement channel beside the raw banks' output pins, with local whitespace, because the revision B change goes there.
* Each SRAM's read register stands at its output pins.

Pins
~~~~

* North edge: 175 pins (``sig_`` 69, ``aln_`` 69, ``map_`` 37) in the neighbors' order, kept in the flow's north pin order. Since release 1.2 they stand over the top row's corridor, between the halos of ``u_work`` and ``u_map0``, at a pitch of 2.40 um (five Metal4 tracks), 417.6 um in all. Release 1.0 and 1.1 spread them over the whole edge at 11.52 um.
* West edge: 112 pins (AHB 90, clocks and resets 4, scan and test 18) on the center band's stretch of 514.64 um, at a pitch of 4.20 um on the horizontal layers.

The SRAMs block Metal2 and Metal4, the only vertical signal layers, so a north pin above a macro reaches the bands below only through the corridor. In R34, with the pins spread over the edge, ``sig_data`` ran east along the interface band to the corridor, down and back west to the ingest registers below ``u_work``, 768 um of wire on average and 2,042 um at most, and 187 signal nets carried over twice their half-perimeter. Over the corridor, every stream's data goes straight down the corridor to the measurement channel, where its readers and writers stand.

Since release 1.3 the pins no longer follow the macros and channels, because every speed grade must fit the chip's one footprint. Each signal pin is placed from ``flow/pin_table.txt``, which ``scripts/pin_table.py`` generates from release 1.2's revision A layout (R43) and which holds each pin's direction, layer, shape and placement as that layout has them. The floorplan stops where the netlist's ports and the table differ, or where the table breaks the north pin order or the west groups. The supply pins are not tabled, since they follow from the outline, the TopMetal1 stripes and the chip's strap pitch, which no grade changes. Release 1.2's revision A abstract from its routed layout is kept as ``flow/reference/saltation_release_1_2.lef`` (without the writer's comment line), and ``make abstract-check`` compares a level's abstract with it: outline, and every pin's direction, use, layers and rectangles, supply pins included. The obstructions and antenna figures describe the wiring inside the block and may differ between grades, so they are reported but not judged.

Port registers
~~~~~~~~~~~~~~

Each port is registered inside the block (see Port budgets), and the floorplan fixes these registers next to their pins:

* Each link port's register stands below its pin, under three rows kept for the port buffers, in the first row where it fits within one cell width of the pin's x. At a pitch of 2.40 um and a register 16.8 um wide that takes seven rows, so a register stands at most about 42 um below and 17 um beside its pin.
* The AHB registers that the bus reaches (105 of the slave and 32 of the access unit) and the output registers of ``ahb_hrdata`` and ``ahb_hresp`` stand within 60 um of a strip of 5.76 um kept at the west edge for the port buffers. An output register stands at its pin's height, any other at the mean height of the inputs that reach it, each input weighted by one over the number of registers it reaches, so that a data bit keeps to its own pin and the address and handshakes pull little.
* The reset synchronizers of ``rst_n`` (``u_core_reset``, ``u_core_flag``, ``u_access_reset``) and of ``hresetn`` (``u_fabric_flag``) stand beside their pins and hang on the reset tree's top buffer at the pin.
* The core access unit's 32 reference write-data registers (``ref_wdata``), which take their word from the AHB access unit's write-data registers at the west pins and drive the write data of the four reference banks, stand in the corridor at the mean x of their eight ``A_DIN`` pins, halfway up the ref2/ref3 macro row. Each of the two nets of a bit then spans one side of that row only. With the registers left to placement, the bits crossed the corridor and back (up to 2,664 um, 300 of 300 fF at R43); fixed there, the longest first net is 1,597 um and the worst load 257 fF. The rule is found by a query of the netlist (a register fed from a fixed AHB register whose loads are only the banks' write-data registers) and is kept to the ``A_DIN`` pins.
* Each register keeps one spare of 0.96 um beside it, because repair sizes fixed cells up in place.
* The AHB port buffers are fixed once they are legalized. Setup repair after the clock tree moves cells off the supply rails that sag most, and took three of them up to 20 um up the west strip, past the AHB ports' wire limit.
* The port buffers' rows and strip and four rows each way of 40 um at the ``clk`` and ``hclk`` pins are blocked for global placement, for the port buffers and for the clock tree's top buffers and the SRAM tree's root.

The outputs and the link inputs have a delay cell as their port buffer (``sg13g2_dlygate4sd2_1`` out, ``sg13g2_dlygate4sd3_1`` in). With the registers at the pins, a plain buffer left them short of hold at the fast corner, and hold repair put a second cell behind it. Their budgets have several nanoseconds to spare at the slow corner.

In the 150 MHz grade, the stall gates that ``aln_ready`` drives were placed beside the logic that they feed, below
the north link registers and 40 um aside, and its port wire came to 109 um (G13). The grade's settings name the port
with a reach of 75 um: before legalization, any gate that the port buffer drives and that stands farther from the pin
is moved toward it, along the pin's edge first, since toward the edge the port registers fill the rows. G16 has the
port at 78 um. The same rule with a reach of 90 um on the derivative's ``ahb_hwdata`` bits (D4) brought that bus to
125 um, but the layout lost other targets, so the derivative keeps D1.

A port's wire is measured along the routed nets from its pin, through at most one port buffer, to each pin of its first stage, and the longest such path counts. It is limited to 100 um. The north rows give at most about 60 um and the west strip about 70 um plus the rows between the pin and its register, so the limit leaves room for detailed routing's detours. The AHB inputs that the slave decodes or multiplexes ahead of its registers (address, write data, transfer type, size, select and ready) and the ready inputs of the output links, which enter the skid stage's enable, reach gates first, and ``ahb_hreadyout`` leaves through an inverter. Each write data bit reaches up to four registers' multiplexers, spread over up to eight rows of the 60 um strip, so the AHB ports are limited to 150 um. A reset pin is measured to its synchronizer alone. ``make port-paths`` measures each port on a final database and fails over the limit, over one buffer, or where a port's net has no wire.

Power grid
----------

* Metal1 follow-pin rails on every standard cell row.
* TopMetal1 vertical stripes, VDD and VSS in pairs across the whole core. The block's supply pins are the stretches of these stripes under the chip's TopMetal2 straps.
* Metal5 horizontal stripes across each SRAM row at its pin edge, over the macro's Metal4 supply pins (VDD!, VDDARRAY!, VSS!), and sparse ones over the logic bands. Metal5 is also the only signal layer over the macros, so it carries no more grid than the SRAMs need.
* TopMetal2 belongs to the chip and is not used.

The chip feeds the TopMetal1 stripes at the crossings of its TopMetal2 straps, 10 um wide at a 400 um pitch a net, as the integration notes derive them. Sign-off measures the block's drop from those feed points, and the stripe pitch and width are set from that analysis. The static drop limit of 3% on each rail is shared between the levels, since their drops add: the block's own grid takes 0.5% (it reads 0.09% in R5S), the straps across the block at most 1%, and the chip keeps 1.5% for its drop up to the block's edges.

Metal fill
----------

The block is handed without metal fill, and the chip fills it with its own. The kit's density rules are judged over
windows that cross the block's edge and take in the chip's straps and wiring, so only a fill drawn with the chip's
layout can meet them there, and fill drawn in the block could not be moved for the chip's straps. Fill also adds
coupling that the block's extraction does not hold, which the chip's own extraction after fill accounts for. The
block's drc therefore runs the kit's main and extra rules without density, and the integration notes state what the
chip's fill must keep to.

Clock tree and gating
---------------------

The ``clk`` tree is built by the flow's own script for this floorplan, not by the tree builder:

* Leaves hold up to eight registers, six near the raw read mux so that revision B finds free slots there. The leaves and the level above them keep to one band between macro rows, so no leaf serves both sides of a macro.
* Each clock gate (14 in R17, 41 since the register gating of release 1.1) heads a domain of three levels below it and stands beside the domain's top buffer. A gate whose registers need more levels (the resampler's 813 and the map fitter's 578) is copied, each copy on the same clock, enable and test enable and clocking a part of the registers by place. The free registers get one level more in place of the gate, and each upper branch has a top buffer of its own at the clock port. Every register sees six buffers or gates, seven to eight with the balance cells in R34, and eight to ten in R43, where a balance cell stands ahead of the top buffers and the routes took more balance cells (65 against 52).
* The tree is routed on Metal4 and Metal5, whose resistance per micron is a quarter of Metal2's, so its wire delays follow the lengths that the balance assumes.
* Balance is by construction first: siblings are sized (leaves ``buf_4`` to ``buf_16``, their parents ``buf_2`` to ``buf_16``, the upper buffers ``buf_8`` or ``buf_16``), and a child gets at most one delay cell where sizing leaves a gap. The tree is balanced on placement estimates, again on the global routes with the earlier delay cells removed, and trimmed once more on the extracted wires. Padding towards the latest register stops above the leaves' parents. R34 holds 52 balance cells. A new balance or padding cell is added only where every register below it keeps within the level target; a cell already there may still be resized. The grade's routed trim had taken 59 registers to 14 levels without that rule (G14).
* The SRAM clock pins have a tree of their own from a root beside the clock port, whose four levels take 0.93 to 1.03 ns at the tree. With the port registers at their pins the register tree came faster than in R34, so a balance cell may go ahead of its top buffers until the SRAM clock is 0.58 ns ahead at the tree; the routes then add 0.1 to 0.3 ns more to the registers than to the SRAMs. In R43 one ``sg13g2_buf_8`` stands there, and the SRAM clock is 0.843 to 0.864 ns ahead of the register mean at the slow corner, where the read path needs 0.63 ns, and 0.352 to 0.360 ns at the fast one. Release 1.1's 0.32 to 0.33 ns there left many bank data inputs short of hold (844 hold cells at R34, 577 at R43). A lower aim at the tree (0.557 ns, side run x24) gave 0.31 ns at the fast corner and 808 hold cells.
* ``hclk`` (243 registers) keeps the tree builder's tree.
* Clock gates (``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, test enable on ``scan_en``) stop the lanes, peak finder, map fitter and resampler outside their windows, the SRAM wrappers' port, write data and read registers outside their accesses, and the core access unit's access and configuration registers between loads.
* The ``clk`` leaves near the raw read mux, and the ``hclk`` leaves at the AHB register file, keep at least two free slots under the fanout limit for revision B.

The target at the slow corner, in both modes, is a spread of ``clk`` arrival over its registers of at most 0.30 ns and a register mean of at most 1.8 ns, with the SRAM clock pins at least 0.63 ns ahead of the register mean. ``make clock-figures`` reports spread, insertion delay and levels per clock, mode and corner from the final layout and its extraction and fails over the target, and ``make clock-figures-signoff`` does the same on sign-off's extraction, on which the target is judged.

Within each scan chain, the registers of one clock leaf are stitched in a row once the tree is built, so that few shift paths cross between leaves (973 leaf changes at R34 against 3,694 in stitch order). Hold is repaired once, after the trim, on extracted wires and with delay cells.

``scan_en`` and the synchronized resets (the core reset behind its scan bypass mux, ``hresetn`` and ``rst_n``) are built as trees of fanout 8 in the same way, with the buffers that placement put on them removed, and are held against later repair.

Scan
----

Full scan with ``sg13g2_sdfrbp`` flops, inserted after the floorplan and stitched by location after global placement:

* Eight chains, seven on ``clk`` (``scan_in[6:0]``) and one on ``hclk`` (``scan_in[7]``), so no chain crosses a clock.
* The ``clk`` chains balanced in length, and one of them passes through the raw read mux area.
* No chain ends on a synchronizer's first stage.
* In ``shift``, ``test_mode`` and ``scan_en`` are held at 1 by case analysis, the reset synchronizers are bypassed and the clock gates are forced open.

A scan shift simulation flushes a pattern through every chain.

Revision B
----------

Revision A reserves CTRL.EDGE_CLAMP, which reads as zero and ignores writes. Revision B makes the bit RW in the ``hclk`` register file, takes it into the core domain with the existing snapshot, and changes the raw read mux to use the nearest edge sample (sample 0 or 2047) instead of zero. Revision A already clamps raw word addresses to 0 to 511, so the word that holds the edge sample is in the mux whenever a tap falls outside, and the change stays inside the mux. The measurement reader keeps its zero fill in both revisions.

The five taps of one output pair never reach past both ends of the signature, so the sign of the pair's first tap picks the edge sample for all of them. Any tap below 0 leaves word 0 in the low slot of the pair, and any tap above 2047 leaves word 511 in the high slot, so the mux takes sample 0 or sample 2047 from the two ends of the pair. It gains one 16-bit edge select shared by the taps and an AND-OR gate on each of the 80 tap bits, about 90 gates in all.

The change needs three flops, not the two of the first estimate:

* the register bit, on ``hclk`` in the register file;
* its copy in the snapshot's holding register, on ``hclk``;
* the snapshot bit, on ``clk``, which the resampler reads.

The holding register is what lets the core take every field whole once its synchronized acknowledge rises, because its contents stay still from before the acknowledge until the request falls. The register bit itself can change at any ``hclk`` edge, so the core cannot sample it directly without a synchronizer of its own, and the bit goes through the holding register like the other fields. The two ``hclk`` flops take the two free slots that the ``hclk`` leaves at the AHB slave keep.

It is done as an ECO script on revision A's routed database, with the RTL change as a patch. Macros, pins, clock tree and grid stay frozen, and at most 400 cells are added or moved. Each new flop joins an existing clock leaf of its own clock, the ``hclk`` flops the ``hclk`` chain and the ``clk`` flop the nearest ``clk`` chain.

Spare cells and revision C
--------------------------

From release 1.4, revision A's base layers carry a pool of spare cells, so that a functional change approved after the
base masks are made costs only metal and via masks. Revision C is the first such change: revision B's edge clamp made
on revision A's routed database with no cell added, removed, moved or resized. Revision B stays the placement ECO for a
change approved before the base masks.

The pool has three parts, all placed before detailed placement, fixed and held, so that no repair, resizing or
removal step touches them:

.. list-table::
   :header-rows: 1

   * - part
     - content
     - cells
   * - grid clusters
     - one each of ``inv_1``, ``inv_4``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``, ``a21o_1``, ``or2_1``,
       ``mux2_1``, ``xor2_1``, ``buf_2``, ``buf_8``, ``dlygate4sd3_1`` and ``sdfrbp_1``, four tie-low and one tie-high
     - 78 x 19 = 1,482
   * - tap allotment
     - beside the tap registers, 20 groups of four registers each
     - 548 gates and their ties
   * - AHB allotment
     - beside the AHB register file
     - 60 gates and their ties
   * - site flops
     - ``sdfrbp_1`` at three sites, two on the domain's reset net and two tied inactive at each
     - 12 and their ties

The grid covers each standard-cell region (a run of rows of one span) with clusters at a 220 um pitch in both
directions. The nine regions hold 2.09 mm2 of rows, and the pitch gives 78 clusters, 1,482 cells or 3.6% of the
placed cells, with no point of a region farther than 138 um from a cluster. A 160 um pitch would have kept that under
108 um for 120 clusters (2,280 cells, 5.6%). The pool report of R62 measures 134 um from the farthest standard cell to
its nearest cluster. With the allotments and the site flops the pool holds 2,297 cells, 5.6% of R62's placed cells.
Clusters keep clear of the port registers' rows under the north pins and of the AHB strip at the
west pins, 40 um round them, since in R60 four clusters there took 71 of the 267 port paths over their limits.

The allotments are sized from revision B's measured change. Its patch has 268 new gates (E10), of which 152 are
AND-OR, AOI22, OR and three-input types. Mapped onto the pool's masters by the team's synthesis with every other cell
barred, they become 328 gates. Revision B's repair added up to 65 buffers and delay cells, and half again is kept in
reserve, so the allotments hold (328 + 65) x 1.5 = 590 gates, and 18 more ``buf_8`` for the long patch nets that a
first assignment found no buffer for, 608 in all. By master:

.. list-table::
   :header-rows: 1

   * - master
     - tap
     - AHB
   * - ``a21o_1``
     - 96
     - 11
   * - ``nand2_1``
     - 89
     - 10
   * - ``inv_1``
     - 84
     - 9
   * - ``o21ai_1``
     - 70
     - 8
   * - ``a21oi_1``
     - 69
     - 8
   * - ``or2_1``
     - 16
     - 2
   * - ``nor2_1``
     - 7
     - 1
   * - ``buf_2``
     - 42
     - 5
   * - ``buf_8``
     - 45
     - 3
   * - ``dlygate4sd3_1``
     - 30
     - 3

The AHB share follows revision B's own placement, where 21 of its 268 gates stood beside the AHB register file and
the rest beside the tap registers.

Every spare input is on a spare tie of at most seven loads, so each tie keeps a free slot and a change can join a
constant of either value beside any cluster. Spare outputs are left open. The spare flops are sinks of ungated leaves
(``clk`` in the measurement channel, ``clk`` beside the core access unit, and ``hclk`` beside the AHB register file,
and ``clk`` in every grid cluster) and links of their clock's scan chain, so using one changes neither the tree nor a
chain. Their data input is tied low. A reset tree that reaches a spare flop is built with a fanout of seven, so each
of its buffers keeps a slot for a tied spare that a change must give the reset. The spare flops' larger size is barred
from repair, and the chains never end on a spare.

Revision B's change sits on the paths into the tap registers. E8 measured its cost there: the worst tap path went from
+3.03 ns in R58 to +0.24 ns in E8, 2.78 ns, though revision B's worst path overall moved only 0.65 ns (from another
path group). Revision C's gates stand on fixed sites and cannot be sized or buffered beyond the pool's buffers, so the
repairs of revision A hold the paths into the tap registers to the clock period less 3.05 ns (2.78 ns and 0.27 ns for
the sites' detour), by a maximum delay that the flow alone sets while it repairs. The final reports record the margin
(R62: +4.275 ns; revision C leaves +0.994 ns on its 86 patch ends).

The revision C stage computes the patch as for revision B, maps its new gates onto the pool's masters, and assigns
each gate to a free spare of its master by the wire that it adds, from the registers back, within 150 um of its
best place. Each new register takes a spare flop of its clock and reset kind. Gates that revision B would sweep stay in
place with their outputs unloaded. Pins are reconnected in the routed database, and only the changed nets are routed,
with every other net's wires held as special wiring. The base route did not reach the spares' open outputs, so the held
signal nets whose Metal1 or Metal2 wires pass over a used spare are routed with the changed ones, and so is a held
signal net that a violation of the route names, in a second round. No clock net is ever rerouted. Special wiring carries no non-default rule, so the held nets that have one (the
clock nets) stay regular nets with their wires fixed in the scratch session, and the router keeps new metal at their
rule's spacing; the stage fails where its check finds any metal inside that spacing (C8: 0 places, C7: 8). The stage stops, and writes no layout, when the pool within reach cannot hold the
patch.

Derivative with 1024-word reference macros
------------------------------------------

From release 1.5 the block also exists as a derivative, level ``saltation_ref1k``, for a chip whose memory list
holds the kit's 1024-word macro and fewer, larger memories. It keeps revision A's function, ports, clocks, modes,
port budgets and testbench, and holds the four cores' references in two RM_IHPSG13_1P_1024x64_c2_bm_bist macros
instead of four 512x64 ones, seven SRAMs in all. Its reference store departs from the requirements' four banks
behind a 4:1 select, so revision A stays the block of the requirements. Revisions A, B and C and the grade are built
from the same files and rebuild byte for byte.

Organization
~~~~~~~~~~~~

One define, ``SALTATION_REF1K``, chooses the organization. The derivative's design file (written by
``scripts/ref1k_design.py``), its synthesis, its equivalence check and its gate-level runs all set it, since the
locked testbench and the sign-off bench override no parameter. Without it the RTL is revision A's, and revision A's
and revision B's synthesized netlists are unchanged.

.. list-table::
   :header-rows: 1

   * - instance
     - holds
     - address of core c, word w
   * - ``u_ref01``
     - cores 0 and 1
     - 512 (c mod 2) + w
   * - ``u_ref23``
     - cores 2 and 3
     - 512 (c mod 2) + w

The AHB view of the reference store does not change: core c, word w is written and read in macro c/2 at the address
above, only while the sequencer is idle, with an ERROR response otherwise. The new wrapper (``sram_1024x64``) has the
512x64 wrapper's registered ports, read register, clock gates and tied BIST pins, with a 10-bit address.

Macro figures
~~~~~~~~~~~~~

From the kit's LEF and slow-corner Liberty:

.. list-table::
   :header-rows: 1

   * - figure
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
   * - size
     - 784.48 x 191.34 um
     - 784.48 x 336.46 um
   * - read data after A_CLK, over the table
     - 6.31 to 6.73 ns
     - 7.16 to 7.58 ns
   * - input setup and hold tables, pin capacitance
     - equal
     - equal (A_ADDR gains bit 9)
   * - supply pins
     - VDD! on the pin side, VDDARRAY! and VSS! upright on Metal4
     - the same, VDDARRAY! over the taller array

The two macros take 527,892 um2 against 600,410 um2 for four, so the macros total 1,077,176 um2 against 1,149,694.

Reference path
~~~~~~~~~~~~~~

The bank read register stays at the macro's output pins. The 4:1 bank select of cycle 2 becomes a 2:1 macro select
by the core's upper bit, with the word-to-sample select in the same cycle, so the path keeps its six stages and its
reserve cycle. The later read data come out of the read cycle's margin. At the slow corner, with 5% derate and 0.30 ns
uncertainty, the 1024x64's slowest read (7.58 ns, 7.96 ns derated) leaves 8.695 - 7.96 - 0.30 = 0.44 ns with the
SRAM clock in step with the registers, against 1.36 ns for the 512x64. The SRAM clock leads by Δ, so the read register
has 0.44 + Δ for its setup and the wire: 1.29 ns at the routed aim of 0.85 ns. A second read register would leave
the reference a cycle behind the measurement taps, so none is added.

Hold at the inputs still sets the lead, and the 1024x64's setup and hold tables are the 512x64's. So one lead serves
all seven macros: the 0.63 ns threshold and the tree's 0.65 ns aim derived in SRAM timing and clock offset, with
the routed aim of 0.85 ns. The clock figures check it at every SRAM clock pin of both kinds.

Floorplan
~~~~~~~~~

::

    north edge: sig_, aln_, map_ pins at release 1.2's x
    +-------------------------------------------------------------------+
    | interface band: link registers, skid buffers                      |
    | [ u_work  R0, pins down ]  corridor   [ u_map0 ] [ u_map1 ] R0    |
    |  measurement channel: raw read mux, read registers, resampler     |
    | [ u_raw0  MX, pins up   ]  corridor   [ u_raw1  MX, pins up ]     |
    |                                                                   |
   W| center band: AHB slave (west end), sequencer, lanes in a row,     |
    | peak finder, map fitter                                           |
    |  reference channel: bank read registers, 2:1 select               |
    | [ u_ref01 MX, pins up   ]  corridor   [ u_ref23 MX, pins up ]     |
    +-------------------------------------------------------------------+

The two 1024x64 macros stand in the south row, flush south, west and east, with their pins up. The rows above are
revision A's, so one 336 um strip under the reference channel replaces two 191 um strips and the channel between
them. The reference channel has no macro row above it and opens into the center band. The floorplan script takes the
rows from the level's settings (``macro_rows``).

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
   * - ``u_ref01``
     - MX
     - 10.08, 11.34
   * - ``u_ref23``
     - MX
     - 1,320.32, 11.34
   * - ``u_raw0``
     - MX
     - 10.08, 941.22
   * - ``u_raw1``
     - MX
     - 1,320.32, 941.22
   * - ``u_work``
     - R0
     - 10.08, 1,292.76
   * - ``u_map0``
     - R0
     - 1,261.52, 1,292.76
   * - ``u_map1``
     - R0
     - 1,688.16, 1,292.76

The measurement channel (160.20 um) and the interface band (80.82 um) keep revision A's heights. The center band,
reference channel included, is 593.42 um between the reference macros' tops and the raw row, against revision A's
489.06 um center band and 118.62 um reference channel. The corridor is 456.96 um inside the halos at its narrowest.

Outline
~~~~~~~

The outline was fixed at the derivative's RTL freeze from its synthesized netlist, with revision A's rules and one
more, the north pins:

* Synthesis gives 511,262 um2 of cells; with the flow's 8% allowance and 1,077,176 um2 of macros at 52%, the core is
  3.13 mm2, which the floorplan script sizes at 411 rows of 4,202 sites.
* The north pins keep release 1.2's x (823.10 to 1,240.90 um), and ``u_map0``'s halo must clear the last of them.
  ``u_map0`` stands 2 x 416.64 + 10 um west of the east core edge, so the core must be at least 2,084.2 um wide, 4,342
  sites. We take 4,364 sites (2,094.72 um), which leaves 10.62 um to the halo.
* At that width the layout check's 1.35:1 bound needs at least 1,551.7 um of height, 411 rows (1,553.58 um,
  1.348:1).
* The die, with revision A's margins, is 2,114.88 x 1,576.26 um = 3,333,601 um2, under the derivative's goal of
  3,345,000 um2, at 52.9% utilization after placement.

So the core is 4,364 sites by 411 rows, 2,094.72 x 1,553.58 um.

Pins and supply
~~~~~~~~~~~~~~~

Every signal pin keeps release 1.2's layer, shape, order and, for the north pins, x. ``flow/pin_table_ref1k.txt`` is
release 1.2's pin table with every pin 16 rows (60.48 um) lower, written by ``scripts/shift_pin_table.py``. The
north pins so stand on the lower north edge, and the west pins keep their 4.20 um pitch and move down with the raw row,
which hangs from the north edge. They span 463.68 to 929.88 um, the lowest 116 um above the reference macros.

The TopMetal1 stripes keep their 100 um pitch, with the first VDD stripe 40 um from the core edge (50 um in revision A)
so that both nets keep 21 stripes on the narrower core. The chip's straps cross the block in four pairs at the 400 um
pitch (1,230 um of the 1,576 um height), so each net has 84 supply pins, as in revision A.

Spare pool
~~~~~~~~~~

The pool keeps revision A's rules and plan (Spare cells and revision C): grid clusters of the same 19 cells at the
same 220 um pitch over each standard-cell region, so their count follows the derivative's regions; the tap and AHB
allotments of revision B's mapped patch, which is the same change in both organizations; and the same site flops.
On D1 the grid has 68 clusters (884 gates, 68 flops and 340 ties, against revision A's 78), the allotments the same
21 groups of 608 gates, and the sites 12 flops; 1,572 spare cells and 535 spare ties in all. The farthest logic is
145 um from its nearest cluster (a port buffer at the west edge), against 134 um in R62, since the derivative's
standard-cell regions are cut differently by the macro rows. ``make ref1k-spare-pool`` reports these figures.

Base-layer respin
-----------------

Release 1.7 lays revision A's base layers out again, and revisions B and C, the grade and the derivative are made
again on them. The RTL, the outline, the pins and every limit stay as they were. One make variable, ``RESPIN``, makes
every level read ``flow/settings_respin.tcl`` ahead of its own settings, and each new step of the flow acts only where
a setting of that file asks for it. With ``RESPIN=0`` make rebuilds release 1.6's five layouts.

Extraction
~~~~~~~~~~

Every level extracts with the technology's cut resistances (22 ohm a contact, 20 ohm on Via1 to Via4, 4 and 2.2 ohm
on the top vias), as the grade has since G16. On R62's global routes this alone took the flow's register mean from
1.780 to 1.824 ns and the SRAM lead from 0.910 to 0.898 ns, and raised the hold cells from 484 to 546 (run R63).

Clock insertion
~~~~~~~~~~~~~~~

The target is a mean ``clk`` insertion of at most 1.8 ns over the registers at the slow corner, in both modes, read
on sign-off's extraction. The clock figures check judges it on the flow's extraction and on sign-off's
(``make clock-figures-signoff``, which reads sign-off's copy of the layout with its parasitics). R62 reads 1.813 ns
there.

Insertion and SRAM lead move together, since the SRAM tree's insertion is fixed by its own buffers: every 0.01 ns
taken off the register mean is taken off the lead, and the lead sets hold at the SRAM data inputs. Taking out the
register tree's offset cell (a ``buf_16`` of 0.123 ns) left a lead of 0.80 ns and 694 hold cells (R64). The routed
trim therefore speeds up the delay cells over the register tree's top buffers one size at a time
(``dlygate4sd2`` to ``dlygate4sd1`` to ``buf_4``), each time on the branch that leaves the latest register earliest,
until the flow reads 1.79 ns, and never below an SRAM lead of 0.80 ns. Only the registers of the changed branches
come earlier, so the spread grows less than the mean falls. On R66, sign-off read 7 ps under the flow, which is the
reason for the 10 ps kept under the target.

A delay cell ahead of the clock leaves of the reference banks' write data registers (R66) fixed up to eight SRAM
inputs at once, but on the placed respin base it cost more hold cells on the scan inputs of the delayed registers than
it saved, and it was taken out again.

Hold margins
~~~~~~~~~~~~

With the technology's vias the flow reads hold at the SRAM data inputs within 8 ps of sign-off (R62, the worst of 874
ends; 2 to 4 ps at the ten worst). The flow's SRAM hold margin is 0.015 ns, that remainder and a reserve of the same
size. The register inputs' margin had covered the flow's 30 ps of optimism on the estimate's vias and is 0.04 ns. The
last hold repair, in which the port nets are free, pads every end that meets hold narrowly unless its margin is just
under zero, and in the derivative that put a hold cell on 39 output ports' wires (R69), so it runs at -0.001 ns.

CTRL write spares
~~~~~~~~~~~~~~~~~

Revision C's write of ``CTRL.EDGE_CLAMP`` reads ``ahb_hwdata[1]`` in the first of three ``nand2`` gates, and the bit's
read into ``HRDATA[1]`` joins the strip's decode in a ``nand2`` and an ``or2``. Revision A holds an allotment of these
gates with a reserve (six ``nand2``, an ``or2``, an ``a21o`` and an inverter, group ``m21``) 66 um from the pin along
its row, where the bit's own first gates end, inside the AHB strip, which no other spare may enter. The register stays
on the AHB site flop ``spare_flop_ahb_reset_0``: a flop added at detailed placement would be on no scan chain.

From the global route until the routed database is written, Metal1 and Metal2 are closed to other nets for 1 um round
each spare in a port zone, with a window of 0.5 um round every signal pin, so that revision C does not reroute a
neighbouring port net over them. On the respun base revision C's assignment reaches 200 um (one ``nand2`` of the
``cfg_edge_clamp`` cone found its nearest free spare just over 150 um, C8 149.4 um), splits patch nets longer than
400 um with a spare buffer (a 417 um net into the ``cfg_edge_clamp`` flop broke the antenna ratio on Metal3), and its
route takes the held nets within 3 um of a violation against a cell's own shapes into the next round.

Tie cells
~~~~~~~~~

Every flop of the kit has a reset pin, so each register without a reset needs a tie, and the macros' BIST, mask and
delay pins need more. Each tie drives at most eight loads, the Liberty fanout limit, so a layout with H tie-high and
L tie-low pins needs at least ceil(H/8) + ceil(L/8) functional ties. The limit adds 1%, rounded up, for ties that
placement keeps apart. Revision A has 5,463 tie-high and 1,148 tie-low pins, a floor of 827 and a limit of 836. The
cell classes check computes the floor from each layout's own pins and fails above it, and it fails on a layout whose
tie groups are split (6,611 ties, as one per load).

Derivative in a compact outline
-------------------------------

From release 1.8 the block also exists as a second derivative, level ``saltation_compact``, for a chip floorplan that
gives the aligner less room. It is revision A's RTL, synthesized netlist, constraints, modes, port budgets and
testbench in an outline of 10% less die area, so only the floorplan changes. The outline departs from the
requirements' 52% starting utilization, so revision A stays the block of the requirements. Revisions A, B and C, the
grade and the ref1k derivative are built from the same files and rebuild byte for byte.

``flow/settings_compact.tcl`` holds every setting in which the level differs from revision A, with its reason, and
``make compact-TARGET`` runs any target of the flow on the level in its own folder. The figures below come from the
trials K1 to K10 of the outline. K10 is the level's layout.

Outline
~~~~~~~

The outline follows from revision A's placement, the die area goal and the top macro row:

* R67's placed cells and macros take 1,818,900 um2, 53.6% of revision A's 3,393,400 um2 core. The die area goal is
  3,126,600 um2, revision A's 3,474,079 um2 less 10%.
* With revision A's core margins (10.08 um in x, 11.34 um in y) and an aspect of 1.3:1, the core is 4,148 sites by
  405 rows, 1,991.04 x 1,530.90 um (1.301:1), and the die is 2,011.20 x 1,553.58 um = 3,124,560 um2. A 406th row, or
  three more sites, would exceed the goal.
* The top row bounds the width from below. ``u_work`` (784.48 um) stands flush west, and ``u_map0`` and ``u_map1``
  (416.64 um each, one 10 um halo apart, 843.28 um together) flush east. The top row's corridor is then 363.28 um, or
  343.28 um inside the halos, and it must hold the 175 north pins at 1.92 um, 334.08 um from the first pin's center to
  the last. At 4,148 sites about 4.6 um is left at each end.

So the core is 4,148 sites by 405 rows (``frozen_core_rows_sites``). Revision A's placed cells and macros fill 59.7% of
it, and so does K10's detailed placement (60.9% once routed). The level's settings therefore give the layout targets
their own utilization target of 60% +/- 3 points (``level_utilization_target``). Revision A keeps 52%.

Floorplan
~~~~~~~~~

The rows, their contents and the macro orientations are revision A's, in a narrower and lower core. The floorplan
script places the macros from the level's settings as for revision A. In K10:

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
   * - ``u_ref0``
     - MX
     - 10.08, 11.34
   * - ``u_ref1``
     - MX
     - 1,216.64, 11.34
   * - ``u_ref2``
     - R0
     - 10.08, 306.18
   * - ``u_ref3``
     - R0
     - 1,216.64, 306.18
   * - ``u_raw0``
     - MX
     - 10.08, 899.64
   * - ``u_raw1``
     - MX
     - 1,216.64, 899.64
   * - ``u_work``
     - R0
     - 10.08, 1,270.08
   * - ``u_map0``
     - R0
     - 1,157.84, 1,270.08
   * - ``u_map1``
     - R0
     - 1,584.48, 1,270.08

The lower corridors are 1,991.04 - 2 x 784.48 = 422.08 um, 402.08 um inside the halos, against 533.44 um in revision A.
The top row's corridor is 343.28 um inside the halos, so the level's minimum corridor is 340 um (``min_corridor``,
400 um in revision A). The floorplan script's corridor figure now counts the halo between the map banks. It had left
that halo out and read 353.28 um for this outline. Revision A reads 454.64 um, still over its 400 um, and its layout
does not change.

The four rows of macros take 765.36 um of the 1,530.90 um core height, and the channels share the rest:

.. list-table::
   :header-rows: 1

   * - height (um)
     - revision A
     - K1
     - K3
     - K10
   * - reference channel
     - 118.62
     - 118.62
     - 99.72
     - 103.50
   * - center band
     - 489.06
     - 405.90
     - 402.12
     - 402.12
   * - measurement channel
     - 160.20
     - 160.20
     - 201.78
     - 179.10
   * - interface band
     - 80.82
     - 80.82
     - 61.92
     - 80.82
   * - global-route overflow (tracks)
     - 45 (R67)
     - 718
     - 204
     - 131
   * - of which between ``u_map0`` and ``u_map1``
     -
     - 267
     - 71
     -

K1 kept revision A's channel heights and overflowed by 718 tracks, over the route gate of 700. Of these, 267 lay in
the 10 um gap between ``u_map0`` and ``u_map1``, where 31 wires ran on 19 tracks along the banks' height. The map
fitter (579 cells) had left the shorter center band for the measurement channel (median y 1,164 um against 824 um in
revision A), and the map banks' write registers (``wdata_q`` of ``u_map0`` and ``u_map1`` and the fitter's
``write_data``, 25 of 32 each) stood above the map banks from the first placement on, so the write data crossed the
gap.

From K2 on, the reference channel gives height to the measurement channel. It holds only its banks' port registers,
38% of its raw area. In K10 the reference channel is four rows shorter than in revision A, the measurement channel five
rows taller, and the center band one row shorter than in K1. K3 took the height from the interface band instead (about
60 um, with the measurement channel at about 200 um) and overflowed by 204 tracks against K10's 131, so the interface
band keeps revision A's height.

A placement region that guided the map write path below the top row (K7) failed at placement. A region that holds
cells is closed to every other cell, and the rest of the design needed 198% of the rows that were left to it.

Pins and supply
~~~~~~~~~~~~~~~

Every signal pin keeps revision A's layer, shape, order and group. Only the pitches and positions change:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - pitch
     - first pin (center)
     - last pin (center)
   * - north
     - 175
     - Metal4
     - 1.92 um (four tracks)
     - ``sig_data[0]``, x = 809.28 um
     - ``map_last``, x = 1,143.36 um
   * - west
     - 112
     - Metal3
     - 3.36 um (eight tracks)
     - ``ahb_hsel``, y = 884.94 um
     - ``scan_out[7]``, y = 511.98 um

The north pins follow the neighbor's order (``flow/north_pins.txt``) over the top row's corridor, which runs from
804.56 to 1,147.84 um inside the halos. At release 1.2's 2.40 um they would take 417.6 um. Their link registers need
about 9.3 rows under the span (175 scan registers of 16.8 um, each with 0.96 um beside it for sizing, over 334.08 um),
so the level keeps 12 rows for them (``north_register_rows``, 9 in revision A). Global route judged the pin access at
this pitch, and none of K1 to K10 overflowed at the north edge.

The west pins span 372.96 um, centered on the center band's stretch of the west edge (497.52 to 899.64 um) and clear
of the macros' halos. At revision A's 4.20 um they would take 466.2 um. The 90 AHB pins take 299.04 um against
373.8 um in revision A, and the AHB strip holds the same registers on less edge. In K2 the write multiplexers that each
``ahb_hwdata`` bit feeds stood up to 93 um from the edge (83 um in revision A), and ``ahb_hwdata[10]`` reached 158 um.
The level therefore pulls the gates that an ``ahb_hwdata`` port buffer drives to within 90 um of the pin before
legalization (``port_gate_reach``, the step of the ref1k derivative's D4), and K10's AHB ports reach 120 um at most.

``flow/pin_table_compact.txt`` is written by ``scripts/compact_pin_table.py`` from revision A's pin table and the
level's settings, and ``make compact-pin-table`` fails where the committed table differs. ``make compact-pin-check``
holds the abstract to the orders, the pitches and the first north x, and ``make compact-abstract-check`` holds it to the
level's committed reference (``flow/reference/saltation_compact.lef``).

The TopMetal1 stripes keep their 100 um pitch, with the first VDD stripe 20 um from the core edge (50 um in revision A)
so that both nets keep 20 stripes on the narrower core. Four of the chip's strap pairs cross the 1,553.58 um die at
the 400 um pitch, as on the ref1k derivative, so each net has 80 supply pins.

Port wires are the level's known risk. On K10, 2 of the 267 ports are over the 100 um limit: ``map_data[1]`` at 106 um
and ``rst_n`` at 107 um. Both are detours of nets with several loads, in the 12-row register block under the north pins
at the 1.92 um pitch and at the reset synchronizers. Three attempts missed:

* K5 aligned each north register by its pin on the port side. Three ports were over (``aln_data[30]`` 106 um,
  ``map_data[5]`` 105 um, ``rst_n`` 103 um).
* K6 kept a slot for each output's port buffer beside its register. Global route overflowed by 795 tracks, 280 of them
  between the map banks, and the run was stopped.
* K9 placed each north output's port buffer over its register's Q pin. Two ports were over (``aln_data[53]`` 109 um,
  ``aln_data[61]`` 116 um).

The miss therefore stays listed with K10's figures. ``make compact-placed-port-wires`` estimates
the port wires of a placed trial from its placement alone, and the routed check stays the judge.

Spare pool
~~~~~~~~~~

The pool keeps revision A's rules and plan (Spare cells and revision C): grid clusters of the same 19 cells at the same
220 um pitch over each standard-cell region, so that their count follows the outline; the tap and AHB allotments,
the CTRL write group ``m21`` included; and the same site flops. ``make compact-spare-pool`` reports it:

.. list-table::
   :header-rows: 1

   * - figure
     - R67
     - K10
   * - grid clusters
     - 78
     - 64
   * - grid gates, flops and ties
     - 1,014, 78 and 390
     - 832, 64 and 320
   * - allotments
     - 22 groups, 617 gates and 192 ties
     - 22 groups, 617 gates and 192 ties
   * - site flops
     - 12
     - 12
   * - spare cells and spare ties in all
     - 1,721 and 588
     - 1,525 and 518
   * - farthest logic from its nearest cluster
     - 133.7 um
     - 143.7 um

The farthest logic in K10 is the port buffer of ``ahb_hsel`` at the west edge, where the clusters keep clear of the AHB
strip. Every spare tie keeps a free slot, and the site flops' reset nets keep one or two.

Reset change by ECO
~~~~~~~~~~~~~~~~~~~

The level takes release 1.9's reset flags and handshake loads (see Clocks, crossings and resets) as an ECO on K10, by
revision B's ECO stage. New runs of the changed netlist in this outline put about 283 tracks over capacity in the
10 um between ``u_map0`` and ``u_map1``, where K10 has 32. On the first version of the change global route
overflowed by 1,056 tracks in all (K11), and one or two rows more or less in the measurement channel gave 866 to
1,732 (K12 to K15). On the final netlist it read 697 (K16), three under the route gate, with the same crowding in the
gap, so it was not routed. The base is release 1.8's RTL, which make remakes from a patch and lays out as K10, byte
for byte. The ECO (K18) adds 423 gates and the two ``hclk`` registers ``request_held`` and ``snapshot_held``, ties
the clears of the ten registers that lose one, moves the flags' inputs onto their reset trees' leaves, and removes
452 gates. Every other cell keeps its place, so the level keeps K10's clock tree and spare pool and most of its port
wires.

Hierarchy
---------

The block is flat, so no timing or IR-drop budget is shared out between levels inside it, and the check of flat timing across a hierarchy does not apply. Revision B is the same flat block after its ECO.

Verification
------------

The model and its case generator (``model/gen_cases.py``) write the signatures with known delay maps and their expected outputs into tests/cases. The generator also prints the rms difference between each round-3 map and the true delay map, which checks the algorithm rather than the RTL. With the committed seeds it is 0.03 to 0.08 samples for the smooth maps. The delay-step signature of the configuration case gives 0.30 samples with the reset configuration and 0.36 with the changed one, as a five-segment line cannot follow a step.

In the runs of release 1.0 the sign-off mutation check caught 27 of 30 drawn mutants, and 20 of 20 in control logic in R17 and 19 of 20 in E3. The lag sweep run was added for two earlier survivors (the peak finder's negation of the imaginary part, and the ingest's bank select while a bank is freed mid-fill). Four survivors remained there, and we found no test at the ports that can tell them apart under this specification:

* a lane's result register losing a bit on its hold input (survivor 17), which holds only zeros or stale data that the next capture overwrites before any readout;
* the access unit's reset synchronizer with its test-mode select inverted (survivor 23), which in functional mode gives the unit the raw ``rst_n`` as its synchronous reset. In simulation the unit's reset edges only come two ``clk`` cycles earlier, and the bench accepts that. In silicon the raw edge is untimed at ``clk``, so the unit's address, enables and state can take different branches at one edge. It is a real fault that no simulation of the project can show, because a bench cannot place a reset inside a capture window;
* the map output's clock-gate enable stuck open (survivor 24), which changes only power;
* the ingest's beat-valid register without its reset (survivor 98, control logic, E3 only).

The ingest counts a beat only when ``beat_valid`` and ``ready_last`` are both set, and ``ready_last`` is reset. The input registers are clocked through the gate that ``sig_ready`` opens, so ``beat_valid`` is loaded from ``sig_valid`` at the same edge at which ``ready_last`` first rises after a reset, and its value from before the reset is never used. R17's draw contains the same mutant, and there the check proved it equivalent. In E3 the proof did not conclude, so the mutant counts as a survivor. Because no port-level test can see it, its better test has to check the register itself, for example that ``u_ingest.beat_valid`` is low after each reset. The testbench is locked for the current round of work, so that test waits for the next round that may change the testbench. No design change was made to remove any survivor.

On the gated RTL of release 1.1 the check catches 28 of 30 drawn mutants and 19 of 20 in control logic. Three survivors remain (23, 24 and 99 in that draw), the same kinds as above:

* the access unit's reset synchronizer with its test-mode select inverted, the real fault above that no simulation shows;
* the map output's clock-gate enable stuck open, which changes only power;
* the ingest's beat-valid register without reset, whose stale value is masked until it is reloaded.

The gating moved the draw. The beat-valid mutant, last drawn before the wrapper change (see Changes after freeze), is drawn again. A lane's result register losing a bit on its hold input survived before the gating and is now set aside by sign-off as a change of unused reads. It holds only zeros or stale data that the next capture overwrites before any readout, and revision B's draw still counts it as a survivor. Six drawn mutants lie in the new gating logic. Four are caught (a read flag stuck at 0, the write term of a read flag inverted, the write gate's enable term inverted, a write enable register inverted) and two are set aside by rule (a write gate's test enable inverted, which shows only in scan mode, and a reference bank's read enable with its enable term stuck at 1, which changes only the macro's idle pins). None survives.

Coverage on the gated RTL is 98.99% of lines (888 of 897) and 97.57% of branches (482 of 494), against 98.99% (886 of 895) and 98.00% (490 of 500) before. The two branches that the gating leaves uncovered are the empty else arms of the two gated blocks in the core access unit. They can't be reached, because their gate opens only when one of the other arms loads.

The derivative's RTL passes the same locked testbench, all twelve runs, with the define set (coverage 99.01% of lines
and 97.58% of branches). Sign-off's draw on it catches 28 of 30 mutants and 20 of 20 in control logic, with the two
survivors of revision A's kinds (the access unit's test-mode select and the map output's gate enable), and none of its
mutants fell in the derivative's code. So ``make ref1k-mutants`` runs 14 one-line faults of that code against the
testbench: the 2:1 macro select inverted and stuck at either macro, the upper address bit stuck at 0 or 1 or taken
from the wrong core bit, the macro enables swapped, the AHB decode swapped, its upper address bit stuck, its response
select stuck and inverted, the write halves inverted and one macro's read bus wired to the wrong slice. Thirteen are
caught. The survivor enables both macros on every correlator read. The extra read only refreshes the other macro's
read register, which the select never takes while the core is held for the pass, and the access unit holds the
correlator's enables off for the whole of an AHB access, so no port shows it. Only power shows it, and the testbench
looks at ports alone, so it stays listed.

Release 1.9 changed the reset flags, the access unit's synchronizers and execute, and the ``hclk`` side's loads (see
Clocks, crossings and resets). That moved the draw, and the test-mode select mutant is no longer drawn. The second
bench, ``tb/handshake_tb.sv``, is an extra bench of every level. Its four runs issue STATUS and REF accesses back to
back, write the registers, send one signature and assert both resets while accesses wait, and check responses, data
and wait states at the ports. In RTL runs it also asserts that the request never rises while the synchronized
acknowledge is high, and that every held word of both handshakes stays stable while the other side may take it. These
assertions are bound to ``ahb_access`` and ``core_access``, so the mutant runs, which simulate a flattened netlist,
see only the port checks. On revision A's RTL the mutant check catches 28 of 30 and 18 of 20 in control logic (27
and 18 by the locked bench alone). The survivors are:

* 17 and 24, a lane's result register losing a bit and the map output's gate enable, as above;
* 99, the ingest's beat-valid register without reset, as above;
* 102, the snapshot holding register's load inverted, so that the register follows the configuration in every cycle
  but the capture edge. The core still takes each register whole with its old or its new value, which the interface
  leaves order free, so no port shows it. The bench's held-word assertion fails on it in an RTL run, but the mutant
  runs carry no assertions.

Revision B, the grade and the compact derivative draw the same and give the same counts. The ref1k derivative's draw
catches 29 of 30 and 18 of 20, with the map output's gate enable, the beat-valid register and the snapshot load as its
survivors. Mutant 10, the launch's acknowledge term stuck at 1, is caught only by the run with ``clk`` at 24 ns, in
which the acknowledge returns after the next launch could come. No test of the project places a reset edge inside a capture
window, so the reset cases that release 1.9 mends are shown only by sign-off's crossing check and by reading the RTL.

Measured figures
----------------

We froze the RTL once the first full sign-off runs had passed the bench, coverage, mutants, gate-level simulation, equivalence and the RTL check. The unit counts below come from the synthesis of the frozen RTL with each module kept (``make synth`` writes them to ``build/flow/synth/synth_units.txt``), and the outline from the flat netlist of the same RTL. The RTL has changed three times since then (see Changes after freeze), and the rows that the changes moved most give each figure.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - measured
   * - core (um)
     - 2,050 x 1,580
     - 2,102.40 x 1,614.06 (427 rows of 4,380 sites), aspect 1.303
   * - die (um)
     - not planned
     - 2,122.56 x 1,636.74, area 3,474,079 um2
   * - utilization at the floorplan, cells and macros over the core
     - 52%
     - 53.2% after the scan swap
   * - ingest (cells)
     - 600
     - 199
   * - correlation engine: reference reader, measurement reader, 8 lanes and peak finder (cells)
     - 20,600
     - 17,210
   * - map fitter (cells)
     - 3,500
     - 4,271
   * - resampler with the raw read mux (cells)
     - 3,800
     - 6,448
   * - sequencer (cells)
     - 600
     - 86
   * - aligned and map outputs (cells)
     - 500
     - 1,017
   * - AHB slave and registers (cells)
     - 900
     - 431
   * - clock-domain crossing: both access units and synchronizers (cells)
     - 200
     - 1,258
   * - SRAM wrappers, port and read registers of nine banks (cells)
     - not planned
     - 4,126 at freeze, 2,779 after the mask change, 1,432 after the register gating
   * - synthesized total, flat (cells)
     - 30,700
     - 35,421 (33,276 without buffers and ties) at freeze, 34,320 (32,302) after the mask change, 33,103 (31,378) after the register gating
   * - synthesized registers, flat
     - not planned
     - 5,975 at freeze, 5,467 after the mask change, 5,476 after the register gating
   * - implementation cells: clock trees, scan_en and reset trees, repair, ties and port buffers
     - 2,500
     - 9,638 (R17, by class in the closing run record)
   * - placed total after scan, tree, repair and ECO (cells)
     - 33,200
     - 45,222 at R5, 41,589 at R17 (31,951 of them from synthesis), fill excluded

Implementation adds far more than the 2,500 cells planned. The largest shares in R17 are rebuffering and setup repair (3,262), tie cells (2,363, one for every few of the 5,467 registers without a reset, since every flop of the kit has a reset pin), the ``clk`` tree with its balance cells (1,455), hold repair (1,011) and the ``scan_en`` tree (786). The planned size is therefore corrected to about 42,000 placed cells for 34,300 synthesized, and the next estimate should allow about 28% over synthesis for implementation.

The resampler is larger than planned because two samples a cycle need four four-tap channels, each about 1,100 cells, and the SRAM wrappers' port and read registers were not in the estimate. ``LANES`` stays at 8, the smallest count that meets the frame budget. The design is therefore above the 31,000 placed cells of the requirements at the lowest legal lane count, and no logic was added or removed to move the count.

The outline is fixed in the flow settings as 427 rows of 4,380 sites. The floorplan script still prints what the current netlist would give, for comparison.

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

**SRAM mask registers.** The sign-off run on the first routed layout (run R5) failed only its clock check. The clock slew at the typical corner was 644 ps against 150 ps on 14 of 5,975 register clock pins, the worst at ``u_map1/mask_q[29]``. The pins over the limit are clock pins of the wrappers' mask and port registers, and the mask registers served no function:

* ``u_raw0``, ``u_raw1``, ``u_work``, ``u_map0`` and ``u_map1`` registered a mask input tied to all ones, 256 registers kept only because synthesis keeps every register;
* the four reference banks registered 64 mask bits each that carried one bit, the half select of a REF write.

Nothing pulled a register with a constant input towards its pin, so placement left many of them on the far side of their bank, while the clock tree built their leaf on the near side and the leaf wire ran round the macro.

The raw, working and map wrappers now tie ``A_BM`` high, and each reference wrapper registers the half select in one flop that drives the 64 mask pins (see Memories). The write mask at the macro pins is the same as before on every write, cycle for cycle. Only the values that the mask pins show before a bank's first access differ, and the macro ignores them. The change removes 508 registers (5,975 to 5,467) and about 1,100 synthesized cells (35,421 to 34,320). The bench, coverage and mutant checks pass on the changed RTL, and the placed netlist is proved equal to it.

**Register clock gating.** Release 1.1 must bring the workload power that sign-off reports from 33.14 mW to at most 29.5 mW. In R17's sign-off power report (typical corner, workload run) the registers draw 15.1 mW of the 33.1 mW. A register that no clock gate stops draws about 4.4 uW, a gated one 0.03 to 0.7 uW. The port and read registers of the nine SRAM wrappers were clocked in every cycle and drew 5.0 mW, although at most one reference bank is read at a time and the reference banks are written only at calibration. The core access unit (153 registers, 0.72 mW) holds an access and a configuration that change a few times a round. We therefore put these registers behind clock gates of their own, with enables that repeat the registers' load conditions:

.. list-table::
   :header-rows: 1

   * - unit
     - gate
     - registers
     - enable
   * - 512x64 wrappers (``u_raw0``, ``u_raw1``, ``u_ref0`` to ``u_ref3``, ``u_work``)
     - ``u_port_gate``
     - ``address_q``, and ``half_q`` in the reference banks (9 or 10)
     - ``en``
   * -
     - ``u_write_gate``
     - ``wdata_q`` (64)
     - ``en & we``
   * -
     - ``u_read_gate``
     - ``rdata`` (64)
     - ``read_q``, a read was issued at the last edge
   * - 256x32 wrappers (``u_map0``, ``u_map1``)
     - ``u_port_gate``
     - ``address_q``, ``wdata_q`` (40)
     - ``en``
   * -
     - ``u_read_gate``
     - ``rdata`` (32)
     - ``read_q``
   * - ``u_core_access``
     - ``u_port_gate``
     - ``ref_addr``, ``ref_bank``, ``ref_half``, ``ref_wdata``, ``response_error``, ``response_rdata`` (77)
     - ``execute`` or state CAPTURE
   * -
     - ``u_snapshot_gate``
     - ``cfg_min_peak``, ``cfg_outlier``, ``cfg_first``, ``cfg_last`` (49)
     - reset values taken while the fabric is in reset, or the snapshot taken

Every gate is the ``clock_gate`` wrapper with its test enable on ``scan_en``, like the gates before, and each gated domain holds registers of one bank or one unit. ``enable_q``, ``write_q`` and the new ``read_q`` stay on the free clock with their synchronous reset, because they must follow every request.

The enables are exact, so every output is the same in every cycle:

* Where an always block already had a load condition, the gate opens on exactly that condition and the block keeps its own branches. A closed gate therefore only stops edges at which the register would have held. This covers the wrappers' address and half-select registers, the map banks' data registers and both groups in the core access unit.
* The 512x64 data registers load only on ``en & we``. The macro reads ``A_DIN`` only at an edge where ``A_MEN`` and ``A_WEN`` are high, and those come from ``enable_q`` and ``write_q``, which were loaded from ``en`` and ``we`` in the same cycle as the data. The data at every write edge are therefore the same as before. Between writes the pins now keep the last write's data instead of the last request's, and the macro ignores them. The second gate saves about 0.3 mW over the seven banks on the figures below, against a few microwatts for the gate, because the reference, raw and working banks are read far more often than written. The map banks are enabled in about 2% of the workload's cycles, so their data stay behind the port gate.
* The read register loads only in the cycle after a read. ``read_q`` is ``enable_q & ~write_q`` of the cycle before, which is the macro's ``A_MEN & A_REN`` at the last edge. This holds because the macro keeps ``A_DOUT`` between reads. In the kit's behavioural model of both macros the output register changes only at an edge with ``A_MEN`` and ``A_REN`` high, and a write changes it only with ``A_REN`` high as well (write-through), which the wrapper never asks for. The kit's Liberty gives ``A_DOUT`` a clock-to-output arc at every rising edge of ``A_CLK``, with no condition and no function, so timing still treats the output as changing at every edge. Only before the first read after power-up does the read register differ, as it keeps its own unknown start value instead of copying the macro's unknown output.

Left on the free clock:

* The measurement reader (38 registers, 0.22 mW) and the reference reader (22 registers, 0.16 mW). Their pipelines load in every cycle, and an exact enable would need flops that track the inputs of the last three cycles, or a proof that the lanes drop every sample that crosses the start of a pass. The estimate below meets the target without them.
* The sequencer (12 registers), whose gate would save too little.
* The core access unit's handshake, status and sequence registers (23) and its two synchronizers.

Synthesis of the RTL before and after the change (``make synth``):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells, flat netlist
     - 34,320 (32,302 without buffers and ties)
     - 33,103 (31,378)
   * - registers
     - 5,467
     - 5,476
   * - clock gates
     - 14
     - 41
   * - registers behind a gate
     - 3,772
     - 5,005
   * - SRAM wrappers' cells, kept hierarchy
     - 2,780
     - 1,432
   * - core access unit's cells, kept hierarchy
     - 801
     - 811

The wrappers lose their load multiplexers, which is where the 1,217 cells go. The nine new registers are the read flags.

Registers behind a gate, per unit:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - behind a gate, before
     - behind a gate, after
   * - ``u_ref0`` to ``u_ref3``, each
     - 141
     - 0
     - 138
   * - ``u_raw0``, ``u_raw1``, ``u_work``, each
     - 140
     - 0
     - 137
   * - ``u_map0``, ``u_map1``, each
     - 75
     - 0
     - 72
   * - ``u_core_access``
     - 153
     - 0
     - 126

R17's sign-off report gives 5.50 mW for the 1,233 registers that are now gated. We scaled each by the share of the workload's cycles in which its gate can open, bounded from above by the workload activity of the banks' ``enable_q`` and ``write_q`` (reference banks 13.9%, raw banks 12.7%, working bank 39.9%, map banks 2.1%, core access unit 5%). That saves about 4.9 mW, and the nine read flags and 27 new gates add about 0.23 mW, so we estimate the workload power at about 28.4 mW against the 29.5 mW target. This is an estimate from R17's figures, because sign-off's power check needs a routed layout of the gated RTL, which this change does not build. That layout will also show whether the enables meet their setup at the gates, which the clock reaches earlier than the registers, and how the 27 new domains change the tree.

Checks on the gated RTL:

* Sign-off's function checks (lock, design, bench, coverage, mutants) pass, with the figures given under Verification, and the frame is still 114,050 cycles.
* The twelve bench runs were simulated on the RTL before and after the change with every output port traced, and each output changed at the same times to the same values in every run.
* The four-state check finds no control output unknown after reset, on the RTL and on the synthesized netlist.
* The CI steps pass, among them the placement through detailed placement (utilization 51.8% after the scan swap), the equivalence of the placed and stitched netlist with the RTL, and the scan shift through all eight chains (745 to 749 registers on ``clk``, 243 on ``hclk``) with the new gates opened by ``scan_en``.
* Revision B's function checks and the revision B bench on its bad inputs pass on the regenerated patch (see *Revision B: edge clamp*, section Results).

Sign-off's ``rtl`` check was not run, because it reads the routed layout. Gate-level simulation, timing, power and the revision B ECO wait for the next layout of revision A.

**Reset flags and handshake loads.** Release 1.9 changes the reset structure as Resets and the paragraph on the
``hclk`` side's held words describe. The fabric-reset flag and the core-in-reset flag become two-stage synchronizers
that take the reset as data (``reset_sync_both``), the access unit's two synchronizers lose their reset and its
execute waits for the end of its synchronous reset, and the ``hclk`` side's launch and snapshot load read copies of
the request and the acknowledge without a clear. Synthesis goes from 33,134 to 33,064 cells and from 5,476 to 5,478
registers. The crossing entries of every level name the two flags and the access unit's reset copy as synchronizers
of the raw reset. The changed RTL passes the locked bench and the handshake bench (see Verification).
