T1: the flow's timing against sign-off's
========================================

The flow's final reports put the worst setup path of R62 (revision A, release 1.4) at +0.158 ns at the slow corner,
and sign-off reads +0.641 ns on the same layout with the same constraints. On D1 (the derivative, release 1.5) the two
figures are +0.003 ns and +0.515 ns. Both worst paths end in the map fitter's slope product. We timed the same
endpoints in six sessions that change one thing at a time, so that the 0.48 ns is split into its causes.

What was run
------------

``make timing-compare`` (``make/timing_compare.mk``, ``scripts/timing_compare.tcl`` and ``.py``) on R62's frozen
folders (``build/r62_flow``, ``build/signoff/r62_record``) and on D1's (``COMPARE_LAYOUT=build/ref1k``,
``COMPARE_SIGNOFF=build/signoff/ref1k_record``, ``LEVEL_SETTINGS=flow/settings_ref1k.tcl``). The endpoints are the worst
path of each path class from ``make path-classes`` with a margin of 6 ns, the worst overall among them. Each session
reports them with ``report_checks -format full_clock_expanded -fields {slew cap input_pins} -digits 4`` and lists every
endpoint's slack, every pin's slew and every driver's load:

.. list-table::
   :header-rows: 1

   * - session
     - timer
     - setup
     - parasitics
   * - ``flow``
     - the router's, on the flow's database
     - the flow's final reports (kit Liberty, both corners, scan controls free)
     - the flow's SPEF
   * - ``flow_openroad``
     - OpenROAD, on sign-off's copy of the layout
     - the same
     - the flow's SPEF
   * - ``flow_signoff_spef``
     - OpenROAD
     - the same
     - sign-off's SPEF
   * - ``signoff_flow_liberty``
     - OpenROAD
     - sign-off's timing script, with the flow's Liberty
     - sign-off's SPEF
   * - ``signoff``
     - OpenROAD
     - sign-off's timing script
     - sign-off's SPEF
   * - ``signoff_flow_spef``
     - OpenROAD
     - sign-off's timing script
     - the flow's SPEF

Two one-off sessions outside the project supplied the rest: the cost estimate below, which times R62's
``cts.odb`` as the repair after the clock tree saw it, once with each Liberty, and a look at the cut resistances that
the flow's final database holds. Their scripts stayed in the build folder (``build/tcmp/cost``).

The ``signoff`` session gives the slack that sign-off recorded (its ``sta.tsv``) at every one of R62's 12,395 setup
endpoints to within 1 ps, and ``flow_openroad`` gives the flow's own figures to within 0.3 ps on the worst path, so
neither timer adds a difference of its own.

Causes
------

R62, slack in ns at the slow corner, and what each step adds:

.. list-table::
   :header-rows: 1

   * - class, endpoint
     - flow
     - extraction
     - scan case, corners
     - cell Liberty
     - sign-off
   * - logic, ``u_map_fitter/slope_product[26]``
     - 0.158
     - +0.076
     - +0.000
     - +0.407
     - 0.641
   * - port, ``u_aligned_output/u_stream/out_data[8]``
     - 1.679
     - +0.020
     - +0.035
     - +0.152
     - 1.873
   * - wire, ``u_core_access/response_rdata[13]``
     - 2.135
     - -0.058
     - +0.000
     - +0.150
     - 2.227
   * - sram_read, ``u_ref0/rdata[29]``
     - 1.974
     - -0.044
     - +0.000
     - +0.040
     - 1.970
   * - sram_input, ``u_ref3/u_macro/A_MEN``
     - 5.231
     - -0.011
     - +0.000
     - +0.045
     - 5.265
   * - crossing, ``u_ahb_access/access_rdata[22]``
     - 5.501
     - -0.020
     - +0.000
     - +0.022
     - 5.502

Two causes exceed 20 ps.

- **Standard-cell Liberty, +0.407 ns on the worst path.** The flow reads the kit's
  ``sg13g2_stdcell_slow_1p08V_125C.lib`` (``$PDK_ROOT/ihp-sg13g2/libs.ref``, revision 0.1.4), and sign-off reads the flow
  platform's copy (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3). The SRAM views are the same files. With
  the same SPEF and setup, the 38 cells of the multiplier path take 7.535 ns under 0.1.4 and 7.174 ns under 0.1.3,
  about 5% more per stage (``_28788_`` nand2_1: 0.415 against 0.402 ns). The clock tree moves much less, so paths
  with more logic lose more: 0.15 ns on the port and wire classes, 0.04 ns on an SRAM read.
- **Extraction, +0.076 ns on the worst path and -0.02 to -0.06 ns on the wire, SRAM and crossing classes.** The
  router's extraction gives the short logic nets 15 to 25% more capacitance than sign-off's (``_28876_/Y``: 1.74 fF
  with 0.86 fF coupling, against 1.47 fF with 0.31 fF) and about a tenth of the resistance, because the pin branches
  carry 4.8 to 5.8 ohm there and 41 to 42 ohm in sign-off's SPEF. Sign-off sets the cut resistances to the LEF's
  (Cont 22 ohm, Via1 to Via4 20 ohm) before it extracts. The flow extracts after ``setRC.tcl``, and its database holds
  2 ohm on Via1 to Via4 (0.4 ohm on TopVia1), the placement estimate's values. More capacitance slows the cells
  (0.128 ns on the worst path's data), while less resistance speeds the nets and the clock (the launch clock arrives
  0.050 ns earlier in the flow). On a path of many short nets the first wins, and on the long-wire and clock-heavy
  paths the second does.

The scan case analysis, the second corner and the order in which the SPEF and SDC are read move nothing but the port
path (+0.035 ns, through the port budget's clock reference). CRPR differs by 10 ps on the worst path (0.027 against
0.017 ns) and by 31 ps on the wire path, as a result of the two extractions' clock wires, not of a setting. The derates
(5% early and late on cells and nets), uncertainty and CRPR mode come from the same SDC and timer in both.

Stage by stage, the worst path (excerpt of ``build/tcmp/r62/stages.txt``, cap fF, slew and delay ns)::

    pin                           cell       cap    slew   delay  s-o cap  s-o slew  s-o delay
    ^ u_map_fitter/step[1]/CLK    sdfrbpq_1         0.0743 0.0011            0.0728    0.0055
    v _28788_/Y                   nand2_1  36.70  0.3660  0.4197    35.60    0.3539    0.4021
    ^ _28834_/Y                   inv_2    28.20  0.1677  0.2188    26.40    0.1585    0.2062
    v rebuffer7789/X              buf_1    31.90  0.1722  0.2725    28.80    0.1575    0.2597
    v _29186_/X                   a21o_1    3.40  0.0471  0.1869     3.10    0.0455    0.1825

.. list-table::
   :header-rows: 1

   * - worst path, ns
     - flow
     - flow, sign-off's SPEF
     - sign-off
   * - launch clock at ``step[1]/CLK``
     - 1.917
     - 1.967
     - 1.943
   * - data, cells
     - 7.663
     - 7.535
     - 7.174
   * - data, nets
     - 0.006
     - 0.026
     - 0.024
   * - capture clock at ``slope_product[26]/CLK``
     - 1.663
     - 1.680
     - 1.712
   * - CRPR
     - 0.027
     - 0.027
     - 0.017
   * - uncertainty, setup time
     - 0.300, 0.342
     - 0.300, 0.342
     - 0.300, 0.341
   * - slack
     - 0.158
     - 0.234
     - 0.641

D1 gives the same picture. Its worst path (``u_map_fitter/step[3]`` to ``slope_product[26]``) goes from +0.004 ns
in the flow to +0.515 ns in sign-off: +0.387 ns from the Liberty and +0.124 ns from the extraction, of which
+0.109 ns is a later capture clock on sign-off's higher resistance. Timer and setup add nothing (+0.000 ns). The
crossing class of D1 was not reached at the 6 ns margin.

What the difference cost
------------------------

We estimated it from the repairs that the flow ran. The setup repair after global route (margin 0.05 ns) and after
detailed route (margin 0) found no endpoint in R62, so the offset cost nothing there. The repair after the clock tree
(margin 0.30 ns on the placement estimate) found 20 endpoints, all of them tap registers
(``u_resampler/tap_samples*``) under the 3.05 ns margin that revision C keeps. Timed again on R62's ``cts.odb`` with
sign-off's Liberty and everything else as the flow had it, 11 of the 20 are still under the margin (worst +0.055 ns
against -0.127 ns), so the repair would have run all the same. Because that repair sizes every cell together once it
runs (754 buffers removed, 398 inserted, 1,577 cells resized, area -0.1%), none of its cells can be put down to the
9 tap endpoints that sign-off's Liberty would have cleared. Our estimate is therefore no endpoint and no repair cell
in R62. The estimate assumes that a repair stage runs only where an endpoint is under its margin, and that the
extraction does not matter before routing. It does not cover the buffers of the timing-driven global placement (in
the 3,518 cells of the rebuffering class), which we did not rebuild.

Where sign-off reads worse
--------------------------

- Setup, slow corner: 530 of 12,391 endpoints, 88 of them by more than 20 ps. Every one of those is a recovery check
  (``RESET_B``) with more than 6.3 ns of slack, where the reset tree's long nets see sign-off's higher resistance
  (``u_resampler/cycle[9]``: 6.471 against 6.408 ns, -63 ps). D1 has 119 such endpoints, recovery checks and one
  clock gate enable (``u_correlator/g_lane[6].u_gate/u_cell/GATE``, 6.010 against 5.973 ns), all above 5.9 ns.
- Hold, fast corner (the flow's fast SPEF against sign-off's ``sta.tsv``): 794 of 12,280 endpoints, 15 by more than
  20 ps. The largest are ``u_core_access/response_rdata[25]/SCD`` (0.303 against 0.273 ns) and seven address pins of
  ``u_ref0`` and ``u_ref2`` (-21 to -22 ps, the lowest at 0.117 ns). The worst hold slack falls from 0.069 ns to
  0.062 ns at ``u_ref2/u_macro/A_DIN[61]``. On D1 560 endpoints read worse, 9 by more than 20 ps, all scan inputs
  (``u_ref23/read_q/SCD``: 0.198 against 0.167 ns), and the worst hold slack rises from 0.068 to 0.079 ns.
- Slew at the slow corner: sign-off is higher at 15,933 of 143,794 pins, 10,610 of them by more than 5%. The largest
  rise is on the scan enable tree (``scan_en_tree_0_21/A``: 0.254 against 0.411 ns). The highest slew is
  0.875 ns in the flow and 0.871 ns in sign-off (``_47112_/A2``), under the 1.0 ns limit.
- Load: sign-off is higher at 931 of 37,638 drivers, none by more than 5% (at most +5 fF on ``load_slew7010/X``).

Where the flow's figures hold
-----------------------------

- Setup on paths of many short nets, the logic and port classes, reads pessimistic in the flow by about 5% of the
  cell delay, most of it because sign-off reads the older Liberty. There the flow's slack is a floor of sign-off's.
- Paths dominated by wire or clock (SRAM reads, long crossings, the reset tree) read up to 60 ps better in the flow
  than in sign-off, and hold at the fast corner up to 30 ps better. There the flow's figures need a margin.
- Slew on long nets reads up to 0.16 ns low in the flow. The flow's 0.90 ns repair aim under the 1.0 ns limit covers it
  on R62.

Flow settings
-------------

- The Liberty. ``flow/settings.tcl`` takes the cells from the kit (``stdcell_dir``), and sign-off took them from the
  platform. Pointing the flow at the platform's files would give the flow sign-off's cell delays (+0.41 ns on R62's
  worst path) and would have left 9 of the 20 tap endpoints out of the repair after the clock tree. It would also time
  the layout on the older characterization, so the flow keeps the kit's files and sign-off was moved to them instead
  (see What followed).
- The via resistance. The flow's extraction runs after ``setRC.tcl`` has written the placement estimate's cut
  resistances into the database. Setting the cut layers to the LEF's values before ``extract_parasitics`` in
  ``read_extracted_parasitics``, as sign-off does, would bring the flow's wire and clock delays to sign-off's: about
  +50 ps on the launch clock of the worst path, and the 60 ps by which the reset and long wire paths read better in the
  flow would close. The comparison itself changed no flow file.

What followed
-------------

Sign-off's Liberty was the larger cause, and it was sign-off that read the older file: synthesis, the flow and the
hand-off timing models all use the kit's revision 0.1.4. From release 1.6 every level's sign-off names the kit's files
for its three corners. We ran ``make timing-compare`` again on R62 against that sign-off run
(``COMPARE_SIGNOFF=build/signoff/r62_kit_record``, output ``build/tcmp/r62_kit``). The Liberty step is now 0.000 ns
on every class, and what is left is the extraction:

.. list-table::
   :header-rows: 1

   * - class
     - flow
     - extraction
     - sign-off, kit Liberty
     - sign-off, platform Liberty (release 1.5)
   * - logic
     - 0.158
     - +0.076
     - 0.234
     - 0.641
   * - port
     - 1.679
     - +0.020 (port budget +0.035, timer -0.013)
     - 1.721
     - 1.873
   * - sram_read
     - 1.974
     - -0.044
     - 1.930
     - 1.970
   * - wire
     - 2.135
     - -0.058
     - 2.077
     - 2.227
   * - sram_input
     - 5.231
     - -0.011
     - 5.220
     - 5.265
   * - crossing
     - 5.501
     - -0.020
     - 5.481
     - 5.502

R62's hold at sign-off went from +0.062 to +0.036 ns with the kit's fast Liberty. The via resistance went into the
grade's own settings, since the grade was rebuilt in this release (G16, its record in runs); revisions A, B and C and
the derivative keep the estimate's values so that their layouts stay as released.

The extraction rules and the corner scaling of the capacitance (1.12 slow, 0.88 fast) are the same in both, so the
capacitance difference lies in the extraction itself and in the merge of segments that the cut resistance changes.
It was not traced further.

Not checked
-----------

- Hold was compared endpoint by endpoint only, not split into its causes, and only at the fast corner in functional
  mode. The shift mode and the typical corner were not compared.
- The capacitance difference was not traced inside the router's extraction (coupling threshold, context), and the
  flow's extraction was not rerun with sign-off's cut resistances.
- The cost estimate leaves out the timing-driven global placement's buffers.
