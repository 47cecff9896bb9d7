K1 to K10: the compact derivative
=================================

Release 1.8 adds the level ``saltation_compact``, revision A's netlist in 10% less die area (plan, section Derivative
in a compact outline). The outline is 4,148 sites by 405 rows, a die of 2,011.20 x 1,553.58 um (3,124,560 um2 against
the goal of 3,126,600 um2). K1 to K10 are its trials; every one after K1 changes one thing with a reason, and K10 is
the level's layout. All were made by the same scripts as revision A, with ``flow/settings_compact.tcl`` and, for the
trials, one or two more settings.

Placed trials and global route
------------------------------

K1 kept revision A's channel heights. Placement met timing (+1.03 ns setup at the slow corner with scan, clock gates,
OCV and uncertainty, ideal clocks), but global route overflowed by 718 tracks against the gate of 700 (R67: 45).

.. image:: ../doc/images/congestion_compact_k1.png
   :width: 600

The map (K1, red and black over capacity) has the worst edges in the 10 um gap between ``u_map0`` and ``u_map1``
(31 wires on 19 tracks for the banks' whole height, 267 tracks over), and the rest at the corridor's mouths in the
measurement channel. The nets in the gap were the map banks' write data: ``wdata_q`` of both banks and the map
fitter's ``write_data`` stood above the banks from the first placement (25 of 32 each; none in R67), since the map
fitter had moved from the shorter center band into the measurement channel (median y 1,164 um against 824 um) and
filled the rows under the map banks. The measurement channel's cells grew from 79,000 to 114,000 um2 while the center
band's fell from 275,000 to 245,000 um2.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - setup (flow)
     - port wires over
     - placed cells less classes
   * - K1
     - revision A's channels (reference 118.62, measurement 160.20, interface 80.82 um)
     - 718
     - +1.205 at global route
     - not routed
     -
   * - K2
     - reference channel 100 um, measurement channel 180 um (99.72 and 182.88 um)
     - 162
     - +0.903
     - 2: ``ahb_hwdata[10]`` 158, ``map_data[1]`` 118 um
     - 37,841
   * - K3
     - K2 with the interface band at 60 um and the measurement channel at 200 um
     - 204 (71 in the gap)
     - +1.198 at global route
     - not routed
     -
   * - K4
     - K2, and the gates of each ``ahb_hwdata`` port buffer pulled within 90 um of the pin
     - 205
     - +0.229
     - 1: ``map_data[1]`` 110 um
     - 37,847
   * - K5
     - K4, north registers with their port-side pin under the port pin, 14 rows
     - 162
     - +0.320
     - 3: ``aln_data[30]`` 106, ``map_data[5]`` 105, ``rst_n`` 103 um
     - 38,079
   * - K6
     - K4, a slot for each north output's port buffer beside its register
     - 795 (280 in the gap)
     - +0.979 at global route
     - not routed
     -
   * - K7
     - K4, a region guiding the map write path below the top row
     - placement failed
     -
     -
     -
   * - K8
     - K4 from the committed settings (the same layout)
     - 205
     - +0.229
     - 1
     - 37,847
   * - K9
     - K4, each north output's port buffer over its register's Q pin
     - 246
     - +0.250
     - 2: ``aln_data[53]`` 109, ``aln_data[61]`` 116 um
     - 37,863
   * - K10
     - K4 with whole-row channels: reference 103.50, measurement 179.10 um
     - 131
     - +0.965
     - 2: ``map_data[1]`` 106, ``rst_n`` 107 um
     - 38,065

K2's channels took the overflow to 162 tracks, within the gate, and routed with no violation. Its AHB strip is 20%
shorter than revision A's, and the write multiplexers that each ``ahb_hwdata`` bit feeds stood up to 93 um from the
edge (83 um in R67), so the router's chain to them reached 158 um. K4 pulls those gates within 90 um of their pin
before legalization, the ref1k derivative's D4 step, and the AHB bus has stayed at or under 127 um since. K4's worst
path, a map fitter path from a late to an early register (0.215 ns of clock skew), read +0.229 ns.

K8 rebuilt K4 from the committed files, byte for byte, and the level's own layout targets then failed it: the
reference channel had snapped to 99.72 um, under the floorplan's 100 um minimum. Sign-off was stopped. K10 sets both
channels to whole rows (103.50 and 179.10 um) and keeps the center band at 402.12 um; its global route is 131 tracks
over, and it is the level's layout.

The north link registers need about 9.3 rows under their 334 um span at the 1.92 um pitch, and the level gives them
twelve. The output registers' Q nets also feed their hold gates and the next scan input below them, and at this
density the router leads the path to the port buffer round those loads: 106 to 118 um on a straight distance of about
60 um. K5, K6 and K9 each tried to take that detour out and moved it to other ports or to the map-bank gap, so the
port wires stay listed (``compact_port_paths``). The placed estimate (``make compact-placed-port-wires``) read the AHB
ports within 106 um and ``rst_n`` at 138 um through the placement's buffer tree; routed, ``rst_n`` is 86 to 107 um.

Own checks on K10
-----------------

K10's sign-off (``signoff run --record``) gives SIGNOFF PASS with 29 checks passed, DRC and LVS clean on the kit's
main and extra rules:

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - R67
     - K10
   * - ``clk`` setup slack, slow corner
     - >= 0 at 8.695 ns
     - +1.021 ns
     - +1.028 ns
   * - hold slack, fast corner
     - >= 0
     - +0.084 ns
     - +0.068 ns
   * - worst transition
     - 1.0 ns
     - 0.886 ns
     - 0.887 ns
   * - power on the workload
     - 29.5 mW
     - 25.302 mW
     - 25.155 mW
   * - static drop (sign-off)
     - 3%
     - 0.302%
     - 0.170%
   * - shift and fast-corner power (drop analysis)
     - recorded
     - 27.12 and 31.22 mW
     - 27.34 and 31.04 mW
   * - ``clk`` spread, mean insertion (sign-off's extraction)
     - 0.30 ns, 1.8 ns
     - 0.246, 1.764 ns
     - 0.236, 1.770 ns
   * - levels to a ``clk`` register
     - 10
     - 8 to 10
     - 8 to 9
   * - SRAM clock pins ahead of the register mean
     - 0.63 ns
     - 0.812 to 0.845 ns
     - 0.859 to 0.871 ns
   * - placed cells less the transition-limit and spare classes
     - 38,000
     - 37,874
     - 38,065 (40,918 placed, 810 and 2,043 out)
   * - functional ties
     - floor plus 1%
     - 827 (limit 836)
     - 827 (limit 836)
   * - hold repair cells
     - budget 600
     - 675
     - 468
   * - port wires
     - 100 um, AHB 150 um
     - 0 of 267 over
     - 2 of 267 over (``map_data[1]`` 106, ``rst_n`` 107 um; AHB at most 120 um)
   * - die area
     - 3,126,600 um2
     - 3,474,079 um2
     - 3,124,560 um2
   * - frame, four cores
     - 130,000 cycles
     - 114,050
     - 114,050

K10's routed trim made two top delay cells faster to bring the flow's register mean to 1.774 ns, and the SRAM pins
kept 0.865 ns of lead against R67's 0.81 to 0.85 ns, so K10 needs 207 fewer hold cells than R67. ``make compact-own-checks`` passes: the netlist
equals revision A's byte for byte (and a netlist with one cell swapped fails), four-state and scan shift through all
eight chains, the layout targets (60.9% routed, 103.50, 179.10 and 402.12 um), the pin check (175 north pins at
1.92 um from x 809.28 um, 112 west pins at 3.36 um from y 884.94 um) and the abstract against its own reference, the
clock figures on both extractions, the cell classes and tie floor, the spare pool (64 clusters, 1,525 spare cells and
518 spare ties, the farthest logic 143.7 um from a cluster against R67's 133.7 um), power by class and mode, and the
bad-input cases of the new checks. The port paths fail on the two ports above, which stand in ``signoff/pending``.

Release 1.8
-----------

``make signoff`` on a clean clone of 9a685c3 rebuilt all six levels in 94 minutes and gave SIGNOFF PASS on each
(revision A, the grade and both derivatives 29 checks, revisions B and C 30, the record compared on every one), with
every level's own checks passing and the three port and cell rows of the derivatives found in ``signoff/pending``. The
final DEFs of R67, E12, C9, G17, D5 and K10 came out byte for byte. The shared scripts changed for the level
(``flow/floorplan.tcl``'s corridor figure, ``flow/port_registers.tcl`` and ``flow/spare_sites.tcl`` reading
``north_register_rows``, the layout targets' level utilization) act only where the level's settings ask, and revision
A had been rebuilt byte for byte with them before. ``runs/k10/`` keeps excerpts of K10's sign-off, the clean clone's
verdicts and K10's own checks. After the clean clone, ``signoff run --release`` on K10 gave SIGNOFF PASS with 30
checks, its record compared in 16 of 16 figures. CI on a fresh clone of fe0293d with an empty HOME passed 12 of 12
steps in 7.1 minutes, ``compact-ci`` in 48 s.

Not run or not judged
---------------------

* Sign-off ran on K10 alone; K8's run was stopped when its layout target failed, and the other trials were judged on
  the flow's figures.
* No attempt aimed at the placed-cell count; the trials spread over 37,841 to 38,079 with the same outline.
