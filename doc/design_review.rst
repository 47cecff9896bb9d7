SALTATION-FRA design review
===========================

The plan was reviewed from the requirements and the plan alone, by working concrete cases through it and recomputing its budgets. Findings R1 to R12 come from the first review. S1 to S4 come from the review of the changed plan, which moved the configuration snapshot and fixed the crossings and resets. Later jobs that changed the architecture had the same review: R13 to R17 the 150 MHz speed grade, R18 to R22 the spare cell pool and revision C, R23 to R26 the derivative with 1024-word reference macros, R27 to R31 the respin of revision A's base layers, and R32 to R36 the derivative in a compact outline, read against release 1.7's scripts and the kit's SRAM views. R37 to R40 are faults of the reset structure, found in the RTL of release 1.8 by working reset edges through it. Every fix below is part of the *SALTATION-FRA plan* and the *SALTATION-FRA interface*. The tests are runs of the top-level testbench, and the cases come from the model's generator.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Core c+1's round 1 rejected outliers against the map bank that still held core c's final map, so segments took another fiber core's delay and later rounds never recovered. With ``map_ready`` low, the fitter's read also met the map output on the same single-port bank.
     - serious
     - Round 1 uses a zero base, rejects nothing and reads no map bank. Rounds 2 and 3 read the bank of the round before. The final map bank belongs to the map output until it drains.
     - ``test=backpressure`` with the two_maps case, ``map_ready`` held low across the next core's round 1
   * - R2
     - At phase 8 the taps (127, -128, -128, 127) give -160, which wrapped to +96 in 8 bits and flipped a full-scale sample in the output and in the next round.
     - serious
     - The resampler rounds to nearest and saturates I and Q to -128 to 127, in the model and the RTL.
     - ``test=fullscale`` with the fullscale case
   * - R3
     - The AHB slave's reset passed through a synchronizer, so a transfer in the first cycle after ``hresetn`` lost its address phase and ended OKAY with reset values.
     - serious
     - The slave's flops take ``hresetn`` directly. Only the copy entering the core domain is synchronized.
     - ``test=fabric_reset``, AHB write and read in the first cycle after release
   * - R4
     - Each domain kept its own copy of the configuration, so after one reset alone the core used one value and AHB read back another.
     - serious
     - The configuration lives only in the ``hclk`` register file, and each core takes a snapshot of it.
     - ``test=snapshot``, ``test=core_reset`` and ``test=fabric_reset``, readback against the configuration the next core uses (config case)
   * - R5
     - The ingest counted beats and only checked ``sig_last``, so a reset or a wrong ``sig_last`` at beat 200 shifted every later signature by 200 beats.
     - serious
     - The ingest frames on ``sig_last``, drops a bad signature with a sticky error and discards up to the next ``sig_last`` when the last one is missing.
     - ``test=framing`` and ``test=core_reset``
   * - R6
     - The macros did not fit the core width. Two 784.48 um macros and a 480 um corridor left no halo, and the top row put ``u_map1`` 47.8 um outside the core.
     - serious
     - Macros flush with the west and east edges, map banks side by side flush east, 10 um halos, corridor widths derived.
     - floorplan run, and the floorplan check in CI
   * - R7
     - At segment 0 and lag -16 the measurement reader wrapped to the far end of the bank, and segment 31 at lag +15 wrapped to the start.
     - minor
     - Taps outside the signature read as zero in the measurement reader too, and word addresses are clamped to 0 to 511.
     - ``test=fullscale`` with the edges case
   * - R8
     - The fitter can only work on segment s-3 while segment s is correlated, so three segments remain after the pass and the drain budget was too small.
     - minor
     - Overlap restated as s-3, drain budget 400 cycles, frame budget recomputed.
     - ``test=workload``, ``FIGURE frame_cycles``
   * - R9
     - With a total delay of -10, revision A's address for output sample 0 wrapped to word 509, so the edge sample was never in the mux and the clamp would have reached outside it.
     - minor
     - Revision A clamps raw word addresses to 0 to 511.
     - revision B ECO run E1: change count and ``frozen`` pass, and equivalence with the patched RTL is proved
   * - R10
     - A reset falling just before a reference write's clock edge could clear some address bits while the write stayed enabled.
     - minor
     - SRAM address, data and mask registers have no reset, and the enables are reset synchronously.
     - ``test=ref_write_reset``
   * - R11
     - The estimate had no room for implementation cells. SRAM input hold needs about one delay cell a pin on up to 591 pins, plus tie cells for 1,148 BIST pins and about 600 clock buffers.
     - minor
     - Allowance of about 2,500 cells, SRAM clock offset, shared tie cells.
     - placed cell count and hold at both corners in the full sign-off run (run R5 of the run table): hold slack at the fast corner stays positive with the SRAM clocks about 0.7 ns early
   * - R12
     - Revision B's new ``hclk`` flop had no free clock-leaf slot at the register file, and the nearest chain could have been a ``clk`` chain.
     - minor
     - Two free slots on the leaves at the register file and near the raw read mux. The ``hclk`` flop joins the ``hclk`` chain.
     - revision B ECO run E1: the new registers join leaves of six sinks at most, and the scan shift passes in both domains
   * - S1
     - With the snapshot taken at signature start, the next core's snapshot, taken while its signature came in, replaced the configuration of the core still running.
     - serious
     - The snapshot is taken when a core's round 1 starts, and the budget now counts it (80 cycles a core).
     - ``test=snapshot``
   * - S2
     - ``hresetn`` during a reference write cleared the ``hclk`` request registers, so the core domain could write zeros, or copy an address that changed while it was read.
     - serious
     - The ``hclk`` request registers have no reset and are loaded only while request and acknowledge are both low, so the core domain copies a stable word. A racing write completes to the requested word or not at all.
     - ``test=ref_write_reset`` and ``test=crossing_sweep``
   * - S3
     - ``rst_n`` asserted just before the edge that loads a reference bank's address and enables could reset the enables in one cycle and the address in another.
     - serious
     - The access unit and the reference bank port use a reset synchronized on both edges and applied synchronously, so address and enables change together.
     - ``test=ref_write_reset``
   * - S4
     - A core reset during output left the strain neighbor with a partial stream, which it would join to the next core's stream.
     - serious
     - Integration rule in the specification: ``rst_n`` also resets both strain-side receivers. The block starts each stream at beat 0 after the reset.
     - ``test=core_reset``, the next stream starts at beat 0
   * - R13
     - The pin script derived the 175 north pins from the ``u_work`` and ``u_map0`` edges and the halo, and the 112 west pins from the channel heights, so a macro or channel change for the speed grade would move every pin. Release 1.2's abstract, the reference for the same footprint, was rebuilt by no command.
     - serious
     - Pins are placed from a committed table of release 1.2's positions, written by its generator. Release 1.2's abstract is committed as the reference, and every level's abstract is compared with it.
     - ``make abstract-check`` on each level's abstract, and ``make test-abstract-check``, which fails on a pin moved by 0.48 um, a changed outline and a missing pin
   * - R14
     - Retiming in the shared RTL would add registers, ties, leaf and hold cells to revision A, whose cap of 38,000 placed cells had 89 to spare at R43, and would change the base of revision B's patch.
     - serious
     - Retiming cells form a class of their own beside the transition-limit buffers, and revision B's patch is regenerated on any changed RTL and its change count measured again. The grade closed without retiming, since synthesis and repair at the grade's period met the logic paths.
     - cell classes of each level (``make cell-classes``); revision B's change count (``make eco-count``)
   * - R15
     - The grade's workload ran at the testbench's default 8.695 ns unless told otherwise, so sign-off's power item and the drop would come from 115 MHz activity or fail on the period.
     - serious
     - The grade has its own design file, written by ``make grade-design``, with ``clk`` at 6.667 ns and every bench run at that period.
     - sign-off's bench and power items of ``saltation_150``
   * - R16
     - The offset figure left out the read register's setup (0.32 to 0.35 ns), the 5% derate on both clock branches and the tree's 0.1 ns tolerance. With the Liberty's 7.035 ns derated access the SRAM clock must lead by about 1.15 ns, so R43's 0.844 ns fails the read by up to 0.3 ns, and the clock-figures check held a fixed 0.63 ns.
     - serious
     - The grade's tree aims at 1.25 ns and its routed layout must keep 1.15 ns. The clock-figures check reads its floor from each level's settings.
     - sign-off setup on the SRAM read class (``make path-classes``) and the clock figures of the grade
   * - R17
     - The constraints bounded the ``hclk`` to ``clk`` crossing and the ``rst_n`` path at a fixed 8.0 ns with reasons that say within one core clock period. At 6.667 ns the reasons were false and nothing checked them.
     - serious
     - The bounds into the ``clk`` domain are the level's ``clk`` period less 0.70 ns (7.995 ns at 115 MHz, 5.967 ns at 150 MHz).
     - sign-off's sdc and constrained checks on the grade's constraints; the bounds are stated in the plan
   * - R18
     - Revision B's change sits on the block's worst paths into the tap registers, and revision C's gates on fixed spare sites cannot be sized or buffered freely, so an AND-OR join of two levels plus a detour on each of 80 tap bits would fail setup.
     - serious
     - Revision A's repairs hold the paths into the tap registers to the clock period less 3.05 ns, derived from revision B's measured cost there (2.78 ns from R58 to E8, not the 0.65 ns by which its worst path overall moved) and the sites' detour. The join spares stand among the tap registers. Revision C's timing is judged on placement estimates before it is routed.
     - tap path margin in revision A's final reports; revision C's sign-off setup at the slow corner
   * - R19
     - An allotment sized from the requirements' 80 gates cannot hold revision B's patch of 268 gates, 152 of them AND-OR, AOI22, OR and three-input types, nor the buffers that its repair added.
     - serious
     - The allotments hold the patch mapped onto the pool's masters (328 gates), the 65 buffers and delay cells of revision B's repair, and half again, by master, beside the tap registers and the AHB register file.
     - the revision C stage's assignment within reach, and ``make test-revc-reach``, which stops on a pool without the tap allotment
   * - R20
     - A reroute of the touched nets also moves neighbours and clock trunks, which shifts the SRAM clock offset where the data inputs' hold is thinnest, and antenna repair adds diodes, which are new cells.
     - serious
     - Only the changed nets are routed, with every other net held as special wiring in a scratch session and the routed nets spliced back. No diode and no fill change. A held-nets check fails when a net outside the changed ones, a clock net among them, has other wires.
     - sign-off's frozen check on ``saltation_revc`` (base layers, clock tree); ``make revc-held-nets`` and ``make test-revc-held-nets``
   * - R21
     - A spare flop wired the wrong way round for its reset would need a new tie cell or break a fanout limit, and a spare renamed to the register it replaces would fail the frozen clock tree.
     - serious
     - Each flop site has spares with the reset on the domain's reset net and spares tied inactive, every spare tie keeps a free load slot, reset trees that reach spares are built with a fanout of seven, and used spares keep their names, which the crossing entries of ``saltation_revc`` name.
     - equivalence of revision C's layout with revision B's RTL, resets included; the frozen clock tree check; the pool report's free slots
   * - R22
     - One cluster within 100 um of all logic needs about 113 clusters, about 3.5% of the cells, more than a first estimate allowed for.
     - serious
     - The grid's pitch (220 um per standard-cell region) and content are stated in the plan with the count (78 clusters, 1,482 cells, 3.6%) and the farthest distance that they give (138 um by construction).
     - the pool report: clusters, count by master, farthest logic from a cluster
   * - R23
     - At revision A's core width the derivative's die area goal allows at most 410 rows, a core of 1.357:1, which the layout check's 1.30 +/- 0.05 fails; the 1.3:1 shape at the saved area is 2,056.7 um wide and puts ``u_map0``'s halo under the last twelve north pins; sized at 52% from the placed netlist, the core would exceed revision A's.
     - serious
     - The outline is fixed from the derivative's synthesized netlist with the flow's allowance, and its width from the north pins at release 1.2's x: 4,364 sites by 411 rows (1.348:1, die 3,333,601 um2).
     - the derivative's layout targets (aspect, die area goal, north pins inside the top row's corridor) and ``make test-ref1k-layout-targets``, which fails on a core 80 sites narrower, on revision A's core and on the tallest core under the goal at revision A's width; sign-off's die area goal
   * - R24
     - The abstract check compares every level with release 1.2's outline and pins, and the layout targets expected ``u_ref0`` to ``u_ref3`` in two rows, so both fail on the derivative by design and its placement fails CI.
     - serious
     - The derivative has its own committed abstract reference and a pin comparison against release 1.2's north order, pitch and x and west order; the layout targets read macro names, rows and orientations from each level's settings.
     - ``make ref1k-pin-check``, ``make ref1k-abstract-check`` and their tests (a moved north pin, swapped west pins, a pin off the edge, a missing pin, a cut file); the layout targets of both levels in CI
   * - R25
     - Revision B's RTL patch uses the 256-bit reference read bus declaration in the top as context and changes the core access unit that holds the reference port, so sizing either for the derivative breaks the patch and revision B no longer rebuilds.
     - serious
     - The derivative's code stands in ``ifdef`` blocks that leave the patch's context as it was; without the define, revision A's and revision B's synthesized netlists are byte-identical to release 1.4's.
     - revision A, B and C layouts rebuilt byte for byte from the release commit; the patch applied without fuzz
   * - R26
     - A parameter chose the organization, but the locked testbench and the sign-off bench override none and the design file has no parameter key, so sign-off would simulate, check and power revision A's organization against the derivative's layout.
     - serious
     - One define, ``SALTATION_REF1K``, chooses the organization, and the derivative's design file, synthesis, equivalence check and gate-level runs all set it.
     - sign-off's equivalence and simulation checks on ``saltation_ref1k``; the locked testbench on both organizations in CI; the derivative's synthesized netlist proved against its RTL, and seen to fail against the RTL without the define
   * - R27
     - R62's mean ``clk`` insertion reads 1.780 ns on the flow's extraction with the placement estimate's via resistances, but 1.813 ns on sign-off's, over the 1.8 ns target, and the clock figures check reported insertion without judging it. With the corrected extraction a respun base reads over the target, and a fallback on a missed target would void the respin for a figure that R62 met only on the wrong reading.
     - serious
     - The clock figures check judges the mean insertion at the slow corner in both modes, on the flow's extraction and on sign-off's (``make clock-figures-signoff``), and a late mean is a bad-input case. R62's figure stands in the pending list until the respin lands. On the respun base the routed trim speeds up the delay cells over the register tree's top buffers, latest branch first, until the flow reads 1.79 ns, while the SRAM clock pins keep at least 0.80 ns of lead.
     - the clock figures on sign-off's extraction of every new layout, and ``make test-clock-figures``
   * - R28
     - Revision C reroutes every held net whose Metal1 or Metal2 wire crosses a used spare (223 nets on C7, ``ahb_hrdata[31]`` from 114 to 162 um). Spares for the CTRL write placed inside the AHB strip would pass ``ahb_hwdata[1]``'s miss on to a neighbouring bit, while the plan judged the strip only on revision A.
     - serious
     - From the global route until the routed database is written, revision A keeps other nets' Metal1 and Metal2 wires 1 um clear of every spare in a port zone, with a window round each pin. Revision C's port paths are judged on revision C.
     - port paths of the new revision C (``make port-paths`` in its own checks)
   * - R29
     - The respin's settings would go into the common flow settings, so a failure of any level would leave main unable to rebuild release 1.6's five layouts, and a grade that failed alone could not go back to G16, which lacks the new pool.
     - serious
     - One make variable, ``RESPIN``, makes every level read ``flow/settings_respin.tcl`` ahead of its own settings. Each new behaviour acts only where a setting of that file asks for it.
     - the clean-clone ``make signoff`` of the release commit, and revision A rebuilt with the switch off
   * - R30
     - Hold at ``u_ref2/u_macro/A_DIN[61]`` is +0.069 ns in the flow and +0.036 ns at sign-off, 33 ps apart and never split into causes, while the flow keeps 0.01 ns of hold margin at the SRAM inputs. The comparison covered setup only.
     - minor
     - The timing comparison splits hold at the ten worst SRAM inputs like the setup classes. The via resistances take 24 to 38 ps of the gap and 2 to 4 ps remain (7.9 ps worst of 874 ends), so the flow's SRAM hold margin is 0.015 ns, that remainder and a reserve of the same size.
     - ``make timing-compare`` on the new revision A (hold tables)
   * - R31
     - Revision C's avoid list and its snapshot crossing entry name R62's spare instances; on a new base they may name the wrong cells.
     - minor
     - Both are read again from the new base's assignment: the avoided spare and ``spare_flop_ahb_tied_0`` keep their places and roles, so neither file changes.
     - revision C's sign-off on the new base (crossings, frozen)
   * - R32
     - The layout targets hold every placed layout to 52% +/- 3 points of utilization. The compact outline puts revision A's cells and macros (about 1,805,000 um2 at the floorplan) at 59.2% of a 3,048,083 um2 core, so the level would fail CI at its first placement.
     - serious
     - The level's settings carry its own utilization target, 60% +/- 3 points, from revision A's placed cells and macros at 59.7% of the core. Revision A keeps 52%, and the die area goal stands.
     - ``make test-compact-layout-targets``, in which revision A's placement fails under the level's 60% target and the die area goal; the level's layout targets on K10 (59.7% placed, 60.9% routed)
   * - R33
     - The plan gave the top row's corridor as 353 um, without the 10 um between the map banks. It is 363.28 um, 343.28 um inside the halos, under the floorplan's 400 um minimum, so the floorplan stops. At 2.40 um the 175 north pins take 417.6 um, and pins over the interface band beside the corridor fail the pin check. Stacking the map banks instead fails the row checks and turns one bank's pins away from the measurement channel.
     - serious
     - The level sets its own minimum corridor (340 um) with its reason, and the floorplan's corridor figure counts the halo between the map banks. The north pins move to 1.92 um (four Metal4 tracks), 334.08 um centered on the corridor from x = 809.28 um. The top row is not stacked.
     - ``make compact-pin-check`` and ``make test-compact-pin-check``; global route of K1 to K10, none with overflow at the north edge; ``min_corridor`` in the level's settings
   * - R34
     - With revision A's channels the center band's stretch of the west edge is 405.90 um, and the 112 west pins take 466.2 um at 4.20 um. At 3.36 um the AHB group shrinks from 373.8 to 299 um, while ``ahb_hwdata`` already reaches about 143 um on revision A and 154 um on the ref1k derivative.
     - serious
     - The west pins move to 3.36 um (eight Metal3 tracks). The gates that an ``ahb_hwdata`` port buffer drives are pulled to within 90 um of the pin before legalization. Placed trials show the AHB port wires within 150 um and ``rst_n`` within 100 um before the routed runs.
     - ``make compact-placed-port-wires`` on the placed trials (an estimate); port paths of the routed K2 to K10, with every AHB port within 150 um from K4 on (120 um at most on K10), and ``rst_n`` (107 um) and ``map_data[1]`` (106 um) over 100 um on K10, listed
   * - R35
     - The plan's fallback named levers that the checks hold fixed (channel heights, macro orientations, rows). If three attempts stayed over the route gate, the level would have no GDS and no SIGNOFF PASS, and inside ``make signoff`` it would hold back the sign-off of the other five levels.
     - serious
     - The level's settings may change what revision A's floorplan fixes, each change with its reason in the plan. The level joins ``make signoff``, CI and the release only once its sign-off passes, and a level that fails is recorded and stays out.
     - the level's own make targets (``compact-*``); the level in ``make signoff`` and CI once K10's sign-off passes; the clean-clone ``make signoff`` of the release commit
   * - R36
     - A draft of the plan let a level count as signed off with a missed project budget listed in signoff/pending, against the requirements' definition, under which the design is signed off only when one ``make signoff`` run gives SIGNOFF PASS at every level with every check passing, and each miss stays listed until then.
     - serious
     - The requirements' definition stands. The README says for each level whether every target of the requirements is met, and names each open row as a target of the requirements or a budget of the project.
     - the README's status table against signoff/pending
   * - R37
     - ``rst_n`` falls just before an ``hclk`` edge while a STATUS or REF access waits. The core-in-reset flag cleared at once, so the ``hclk`` side's pending, request, done and error flops could each see it set or not: the bus hung in wait states, the access ended OKAY with old data, or it ended ERROR with its request left high and the command carried out after the release.
     - serious
     - The flag takes ``rst_n`` as data in two stages without a clear, so it changes only on an ``hclk`` edge.
     - sign-off's crossing check, whose entry names the flag a synchronizer of ``rst_n`` (fails on the old structure); no simulation can place the edge inside a capture window
   * - R38
     - ``hresetn`` falls just before a ``clk`` edge during a configuration snapshot. The fabric-reset flag cleared at once, so the snapshot's pending and done flops could split and leave the sequencer waiting for good, and the snapshot gate's enable could split from its select, giving a mix of reset and programmed values.
     - serious
     - The flag takes ``hresetn`` as data in two stages without a clear, so it changes only on a ``clk`` edge.
     - sign-off's crossing check, as R37
   * - R39
     - ``rst_n`` falls just before the ``clk`` edge at which a REF write executes. The access unit's request synchronizer was cleared at once, so the bank enable and write could be taken while the port registers kept the previous access's address and data, and a stale word was written to another address.
     - serious
     - The unit's request and snapshot-acknowledge synchronizers have no reset, and its synchronous reset alone holds it idle.
     - none: no test of the project shows this case (see the run record of release 1.9)
   * - R40
     - ``hresetn`` clears the ``hclk`` side's request, pending and acknowledge flops at slightly different moments. Between them the launch or the snapshot holding register's load could open at an ``hclk`` edge, and the core domain could then take a word that changed under it.
     - minor
     - Launch and the snapshot load read copies of the request and acknowledge without a clear.
     - the handshake bench's assertions on the held words in normal operation; the clear skew itself is shown by no test
