Revision B: edge clamp
======================

Revision B stores CTRL.EDGE_CLAMP in the ``hclk`` register file, carries it to the core with the configuration snapshot, and lets the raw read mux give the nearest edge sample (sample 0 or 2047) for a resampler tap outside the signature instead of zero. The rule is specified in the *SALTATION-FRA interface*, section Revision B, and the structure in the *SALTATION-FRA plan*, section Revision B. Revision A's ``rtl/`` and ``tb/`` stay as they are, so that make rebuilds its routed database. The change is kept here as two patches that make applies to a copy.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``rtl.patch``
     - the RTL change, against ``rtl/``
   * - ``tb.patch``
     - the testbench change, against ``tb/``

``make revb-rtl`` copies ``rtl/`` and ``tb/`` to ``build/revb/``, applies both patches and writes ``build/revb/design.json``, which names the copy. The sign-off level ``saltation_revb`` (``signoff/saltation_revb.toml``) reads that file. ``make revb-function`` runs its function checks, and ``make test-revb-bench`` runs the revision B bench on each bad input in ``tests/cases/revb/``.

RTL change
----------

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - ``ahb_slave``
     - register bit ``ctrl_edge_clamp``, reset by ``hresetn``, written and read as CTRL bit 1
   * - ``ahb_access``
     - the bit joins the snapshot's holding register as ``snapshot_data[49]``
   * - ``core_access``
     - snapshot bit ``cfg_edge_clamp``, taken with the other fields, 0 while the fabric is in reset, on the free ``clk`` with a data enable
   * - ``resampler``
     - passes the snapshot bit to the mux
   * - ``raw_read_mux``
     - one 16-bit edge select for the pair, chosen by the sign of tap 0, and the fill of each outside tap from it
   * - ``saltation``
     - wiring only, away from the SRAM instances

The three new flops stay on the free-running clocks, ``hclk`` for ``ctrl_edge_clamp`` and ``snapshot_data[49]`` and ``clk`` for ``cfg_edge_clamp``, and load through a data enable. Revision A gates the other configuration registers of ``core_access`` (``u_snapshot_gate``), but the clamp bit must not join that domain, because the layout ECO hangs a new flop only on a free slot of an ungated leaf of its clock. The bit therefore has an always block of its own on ``clk``, with the same two load conditions as the gated fields.

We need three flops where the requirements estimated two. The core takes the snapshot fields after its synchronized acknowledge rises, and only the holding register is still from before the acknowledge until the request falls. The register bit can change at any ``hclk`` edge, so the core cannot take it directly without a synchronizer of its own. The bit therefore takes one flop in the register file, one in the holding register and one in the core, which is the same path as every other snapshot field. No new crossing is added, and the sign-off entry for ``u_ahb_access.snapshot_data`` covers the new bit.

Synthesis of both RTL versions with the flat script gives:

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - cells, flat netlist
     - 35,430
     - 35,560
   * - registers
     - 5,975
     - 5,978
   * - raw read mux cells
     - 732
     - 841
   * - raw read mux cells without buffers
     - 632
     - 723
   * - worst setup slack before repair, ideal clocks
     - -1.580 ns (map fitter)
     - -1.518 ns (map fitter)

The mux grows by 91 logic cells and 18 buffers, and the new flops are ``u_ahb_slave/ctrl_edge_clamp``, ``u_ahb_access/snapshot_data[49]`` and ``u_core_access/cfg_edge_clamp``. The other 21 cells, the three flops among them, are spread over the flattened logic, where synthesis also moved small amounts either way. No path through the mux is among the 20 worst. A first version chose the edge sample for each tap on its own and cost 163 logic cells in the mux, so we took the shared select.

These figures are from the RTL at freeze. After the register gating of release 1.1 the flat netlist has 33,103 cells and 5,476 registers in revision A and 33,221 cells and 5,479 registers in revision B. In revision B's netlist ``cfg_edge_clamp`` is clocked by ``clk`` and the two ``hclk`` flops by ``hclk``, with no gate between.

Testbench change
----------------

The bench keeps its twelve runs, which is the most that sign-off allows, and the patch gives five of them revision B's expectations:

.. list-table::
   :header-rows: 1

   * - run
     - revision B content
   * - ``ahb``
     - reset value 0, read-back of the bit alone and with ENABLE, pipelined write and read of the bit in both directions
   * - ``fullscale``
     - five cores: ``fullscale`` and ``edges`` with zero fill, then ``edges_revb`` and ``edge_ten_revb`` with the clamp, then ``edge_ten`` with zero fill again. The edges cases reach -13 and +13 samples, and ``edge_ten`` has a total delay of -10 at map entry 0 and +5 at entry 255
   * - ``snapshot``
     - the bit is set while the first core runs and the second arrives, so only the second core uses it, and cleared once the second core has started, so only the third drops it
   * - ``core_reset``
     - the bit set before ``rst_n`` in mid-signature, mid-output and mid-map, read back after each release and used by every following core (case ``config_revb``)
   * - ``fabric_reset``
     - the bit set and read back, the first core clamped, then ``hresetn`` clears it and the second core runs with zero fill

The new expected outputs (``edge_ten``, ``edge_ten_revb``, ``config_revb``) come from the model and ``model/gen_cases.py`` with the others.

Results
-------

``make revb-function`` (``signoff run signoff/saltation_revb.toml --only lock,design,bench,coverage,mutants -j 4``) gives SIGNOFF PARTIAL with every selected check passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design
     - pass, 12 runs
   * - bench
     - 12 of 12 runs pass, ``bench_frame_cycles`` 114,050
   * - coverage
     - lines 98.46% (894 of 908), branches 97.22% (489 of 503)
   * - mutants
     - 27 of 30 caught, 19 of 20 in control logic

These are the figures on the gated RTL of release 1.1. The survivors are the four listed in the *SALTATION-FRA plan*, section Verification, and none lies in the new logic or in the gating.

``make test-revb-bench`` passes. Each bad input fails the runs that judge it:

.. list-table::
   :header-rows: 1

   * - bad input
     - runs that fail
   * - revision A's RTL
     - ahb, core_reset, fabric_reset, fullscale, snapshot
   * - ``edges_swapped.patch``: sample 2047 below the signature and sample 0 above it
     - core_reset, fabric_reset, fullscale, snapshot
   * - ``last_edge_short.patch``: sample 2046 above the signature
     - fullscale
   * - ``clamp_without_snapshot.patch``: the resampler reads the register bit, not the snapshot
     - fabric_reset, snapshot

Layout ECO
----------

``make revb-layout`` takes revision A's final database (``build/flow``, or the flow folder named by ``REVA_LAYOUT``) to
revision B in ``build/eco``, and ``make revb-signoff`` adds the sign-off command on ``saltation_revb`` and the project's
own checks. Revision A's scripts and database are not changed. The stage runs in these steps:

1. The patched RTL is synthesized with revision A's script and settings.
2. ``flow/eco_patch.py`` compares that netlist with the netlist of revision A's final database. Both are simulated
   over the same random values of the registers, macro outputs and ports, whose names match in both, while gate and
   net names do not. Every register input, macro input and output port whose function changed is an endpoint of the
   patch.
3. Where the new function of an endpoint only adds ones to the old one, the old net stays and the difference is
   joined to it by one gate, as a cube of one or two nets from the old cone, the new cone or the new registers, or as
   two such cubes. The clamp is of this kind, because with EDGE_CLAMP at 0 both revisions agree. Other endpoints take
   a copy of the new cone, in which every net that the database already has with the same function is reused, and the
   gates left without loads are swept.
4. ``flow/eco.tcl`` applies the patch to the database with the fill taken out, each new gate at the mean place of the
   pins that it joins. A new register is swapped for its scan version, joins the nearest ungated leaf of its own clock
   among the leaves that revision A kept with free slots, and stands among that leaf's sinks. It goes into the scan
   chain of its clock that passes nearest, just ahead of the register there, and takes its scan enable from the
   nearest leaf of the scan enable tree with room under the fanout limit.
5. The start cells are locked while the new cells are legalized into free sites, and held during repair, so a new
   load gets a new buffer. The wires of every changed net go, and those nets are routed again incrementally. Slew,
   load, fanout, setup and hold are repaired on extracted wires where needed.
6. Antenna repair, fill, the final reports, GDS and views follow with revision A's scripts. The stage saves
   ``eco_netlist.odb``, ``eco_place.odb`` and ``route_detail.odb`` on the way.
7. ``make eco-count`` counts the cells added, removed, moved and resized against revision A's DEF, without fill. It
   fails over 400 cells added, moved or resized, and on any moved macro, pin, clock-tree cell or grid shape.
   ``make test-eco-count`` shows it failing on five small generated layouts in ``tests/cases/eco_count/``.

Covers are found on random values, which can miss a bound. Each set holds 16,384 values, and in the last 4,096 every
bus holds a word within 16 of zero or of a power of two, so that ``tap_index + t`` meets -10, -1 and 2048. A net of
the database is taken as equal to a net of the new netlist only if three fresh sets agree as well, and each cover is
checked on three more. On R17's database a single set passed a reuse that was wrong on 2 or 3 of 16,384 values
(run E2, caught by the gate-level bench and the equivalence check). The equivalence checks then prove the final
netlist.

Run E3 in ``runs/`` (the closing record) gives the figures on R17's database, the closing layout of revision A. The
patch has 80 taps joined at their old net, 272 new gates and the three registers. 340 cells are added, 4 removed, 1
moved by one site and none resized. The ``clk`` register joins a leaf beside the mux and chain 5, and both ``hclk``
registers join leaves at the register file and chain 7. Run E1 was the same stage on R5's database. R17 and E3 predate the register gating of release 1.1, and the ECO has not yet run on a layout of the gated RTL.

.. list-table::
   :header-rows: 1

   * - check on revision B (E3)
     - result
   * - sign-off command, every check
     - SIGNOFF PASS, 30 checks passed
   * - setup and hold slack
     - +1.407 ns (func, slow), +0.104 ns (fast)
   * - ``frozen``: ports, pins, pin order, outline, clock tree, TopMetal1
     - pass, the three new registers excepted as new clock sinks
   * - change count
     - 341 of 400 (340 added, 1 moved), no macro, pin, clock-tree cell or grid shape changed
   * - equivalence of the final netlist with the patched RTL
     - proved by the equivalence checker, and by sign-off's ``equiv`` and ``rtl``
   * - scan shift
     - all eight chains, with 747 registers in chain 5 and 245 in chain 7
   * - four-state check on the patched RTL, its netlist and the layout
     - no control output unknown after reset

Compact derivative
------------------

The compact derivative ``saltation_compact`` takes release 1.9's reset flags and handshake loads by the same ECO
stage, on its release 1.8 layout (K10), because a new run of the changed netlist in its outline overflowed global
route. ``compact_base.patch`` turns ``rtl/`` back into release 1.8's RTL. It is written by
``git diff -R 6a8d6ca -- rtl/`` with its two file headers swapped, and ``make compact-layout`` applies it to a copy in
``build/compact_base/``, lays that copy out with the level's settings (K10, byte for byte) and runs the stage with
revision A's netlist as the new one. Three steps of the stage serve that change and act nowhere in revision B:

* A register that gains or loses a reset or an enable comes back from synthesis under another name, because the name
  carries the cell type. The patch keeps the database's instance when the rest of the name matches exactly one.
* A pin that the new netlist ties, such as the clear of a register that lost its reset, takes a tie cell's net
  instead of a cover of its old net.
* Every changed pin lets go of its old net before any is connected, so a register that leaves a held reset net frees
  its slot on that tree's leaf, and a new load on a full held net with no sibling room goes to the nearest leaf with
  room below it, never to the port.
