E1: revision B's ECO on R5's routed database
=============================================

E1 is ``make revb-layout`` on a copy of R5's flow folder (``REVA_LAYOUT``), with the patches of ``eco/`` and four
layout threads. From synthesis of the patched RTL to GDS and views it took 80 s. The sign-off command then ran on
``saltation_revb`` with every layout, logic and timing check (``--only``, ``-j 4``), and the project's own checks ran
through ``make revb-own-checks``. The summary of the sign-off report and the patch summary are in ``e1/``.

The first patch copied the cone of every changed register from the new netlist, reusing each net of the database with
the same function. The new mux shares one edge select among the five taps, which revision A's mux has no net for, so
the copy cost 330 new gates and swept 111 old ones. The clamp only adds ones to a tap (with EDGE_CLAMP at 0 both
revisions agree), so we now keep each tap's old net and join the difference to it with one gate: a cube of the new
fill bit and the tap's outside flag, or two cubes where that flag is no single net. The covers of taps 1 to 4 first
passed on uniform random values but were wrong at the bounds, because tap_index + t meets -1 and 2048 only at a
handful of values. Covers are now tried on a second random set whose last 1,024 values put every bus near a power of
two, and sign-off's equivalence check proves the result.

.. list-table::
   :header-rows: 1

   * - figure
     - copied cones
     - E1
   * - changed register inputs
     - 87
     - 87 (80 taps, ``ahb_hrdata[1]``, the new registers' data and reset)
   * - taps joined at their old net
     - 42 of 80
     - 80 of 80
   * - new gates, registers
     - 330, 3
     - 259, 3
   * - repair buffers (fanout, hold)
     - 18, 5
     - 15, 2
   * - cells added, removed, moved, resized
     - 356, 111, 4, 0
     - 279, 4, 0, 0
   * - setup slack, clk, slow corner (flow)
     - +0.222 ns
     - +0.300 ns

The four moved cells of the first run were start cells that repair resized for the patch's new loads. Start cells are
now held during repair, so new loads get new buffers.

The new registers joined these leaves and chains:

.. list-table::
   :header-rows: 1

   * - register
     - clock leaf (sinks after)
     - scan chain (length), ahead of
   * - ``u_ahb_slave/ctrl_edge_clamp``
     - ``clock_split_net_108`` on ``hclk`` (5)
     - 7 (245), ``u_ahb_slave/ahb_hrdata[16]``
   * - ``u_ahb_access/snapshot_data[49]``
     - ``clknet_leaf_26_hclk`` (4)
     - 7 (245), ``u_ahb_slave/cfg_last[2]``
   * - ``u_core_access/cfg_edge_clamp``
     - ``clknet_leaf_262_clk`` (6)
     - 5 (820), ``u_resampler/lane[3].total[11]``

Sign-off results:

.. list-table::
   :header-rows: 1

   * - figure
     - R5 (revision A)
     - E1 (revision B)
   * - setup slack, func and shift, slow corner
     - +0.403, +2.801 ns
     - +0.388, +2.800 ns
   * - hold slack, fast corner
     - +0.053 ns
     - +0.053 ns
   * - router and deck violations, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - cells added, removed, moved, resized (``frozen``)
     - the start
     - 279, 4, 0, 0, with 847 nets rerouted
   * - clock slew at register pins, typical corner
     - 644 ps, 14 pins over
     - 644 ps, 14 pins over
   * - power, static IR drop
     - 34.5 mW, 0.09%
     - 34.5 mW, 0.09%

The command passed 24 checks, among them ``frozen``, ``equiv``, ``rtl``, ``gatesim``, ``crossings``, ``drc`` and
``lvs``. ``clocks`` failed on revision A's clock tree, which the ECO keeps frozen, and is listed in
``signoff/pending``. ``goals`` could not read ``bench_frame_cycles`` because ``bench`` was not in this run. The
function checks (``design``, ``bench``, ``coverage``, ``mutants``) ran on the patched RTL in ``make revb-function``;
``rebuilt``, ``levels``, ``faults`` and ``record`` were not run.

Our own checks passed: the change count (279 cells added, moved or resized against 400, no macro, pin, clock-tree
cell or grid shape changed), equivalence of the final netlist with the patched RTL, the scan shift through all eight
chains with the new registers in them, and the four-state check on the patched RTL, its netlist and the layout.
