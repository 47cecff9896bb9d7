G17: the grade's SRAM clock lead
================================

In G17 the SRAM clock pins lead the ``clk`` register mean by 1.164 to 1.203 ns on sign-off's extraction, against
1.34 to 1.37 ns in G16. The grade's floor is 1.15 ns, so the target is still met, but the release 1.7 record left the
cause open. All figures below are the flow's, at the slow corner, unless marked.

Cause
-----

The routed insertion trim of the respin is not the cause. The grade's settings are read after the respin's and set
``clock_insertion_max`` to 2.5 ns, and the trim runs only while the register mean is above that, so it changed no
cell::

    CLOCK routed insertion trim: 0 top delay cells faster (), register mean 2.172 ns, SRAM lead 1.177 ns

The extraction is not the cause either, since the grade has used the technology's via resistances since G16. A trial
of G17 with release 1.6's hold margins and without the CTRL allotment and its keep-out kept the respin's 1.79 ns limit,
its trim and floor and its extraction, and its final DEF equals G16's byte for byte.

The lead is set by the routed balance of the clock tree in the detailed route stage, which balances the branches from
height 5 up on the extracted wires. Above the register tree's top buffers stand six delay cells (``clk_tree_6_926`` to
``clk_tree_6_931``, under ``clk_offset_57366``). The balance adds no second cell ahead of a child, and can only swap a
cell for a larger one. The step from ``sg13g2_buf_4`` (0.130 ns) to ``sg13g2_dlygate4sd1_1`` (0.237 ns) is 0.107 ns,
and it is taken only when it exceeds the missing delay by at most half the tolerance (0.015 ns), that is, only when
the six cells are spread by at least 0.092 ns.

In G16 they were 0.132 ns apart. Four of them became ``dlygate4sd1_1`` and the register mean rose from 2.187 to
2.308 ns::

    CLOCK balance height 9 round 0: siblings up to 0.132 ns apart, 0 delay cells added
    CLOCK padding height 6: latest register 2.388 ns, 3 delay cells added

In G17 they were 0.090 ns apart, 2 ps short of the step. Four of them became ``buf_1`` (0.132 ns on the probe, a hair
over ``buf_4``), and the register mean moved from 2.171 to 2.172 ns::

    CLOCK balance height 9 round 0: siblings up to 0.090 ns apart, 0 delay cells added

.. list-table:: Top delay cells in the final layouts
   :header-rows: 1

   * - cell
     - G16
     - G17
   * - ``clk_tree_6_926``
     - ``dlygate4sd1_1``
     - ``dlygate4sd1_1``
   * - ``clk_tree_6_927``
     - ``dlygate4sd1_1``
     - ``buf_1``
   * - ``clk_tree_6_928``
     - ``dlygate4sd1_1``
     - ``buf_1``
   * - ``clk_tree_6_929``
     - ``dlygate4sd1_1``
     - ``buf_1``
   * - ``clk_tree_6_930``
     - ``buf_4``
     - ``buf_1``
   * - ``clk_tree_6_931``
     - ``dlygate4sd1_1``
     - ``buf_4``

On the capture path of ``u_ref1/rdata[29]`` this is ``clk_balance_347354`` at 0.2765 ns in G16 and 0.1770 ns in G17.
Of the 0.166 ns by which the mean lead fell (1.351 to 1.185 ns), the balance at these cells takes about 0.12 ns. About
0.04 ns was there before the balance: the register mean came 0.016 ns earlier, and ``clk_sram`` arrived about 0.03 ns
later because a repair net (``net113``, on Metal5 at y = 756.84 um) pushed it off its Metal5 track near the west
edge, which added four Via4 and two Via3 and took its stage into ``clkbuf_1_0_0_clk_sram`` from 0.378 to 0.412 ns. The
route repair after the balance adds about 0.01 ns on both.

The two layouts differ because of the respin's placement and hold changes, which apply to every level: the nine CTRL
spares in the AHB strip with their Metal1 and Metal2 keep-out, and the new hold margins. Either change alone moves the
spread of the six cells across the threshold, one way or the other:

.. list-table::
   :header-rows: 1

   * - run
     - spread of the six cells (ns)
     - cells to ``dlygate4sd1_1``
     - final lead (ns)
     - register mean (ns)
     - setup / hold (ns)
   * - G16, rebuilt with release 1.6's settings
     - 0.132
     - 4
     - 1.337 to 1.368
     - 2.320
     - +0.039 / +0.021
   * - G17 with release 1.6's hold margins, without the CTRL allotment
     - 0.132
     - 4
     - G16's (the same DEF)
     - 2.320
     - +0.039 / +0.021
   * - G17 without the CTRL allotment
     - 0.094
     - 2
     - 1.295 to 1.330
     - 2.275
     - +0.058 / +0.063
   * - G17 with release 1.6's hold margins
     - 0.077
     - 0
     - 1.172 to 1.211
     - 2.182
     - +0.061 / +0.077
   * - G17
     - 0.090
     - 0 (four to ``buf_1``)
     - 1.169 to 1.211
     - 2.180
     - +0.058 / +0.092

Judgement
---------

The release 1.7 settings are not at fault on the grade. The trim, the 1.79 ns limit and the extraction change nothing
on it, and the grade still meets its 1.15 ns floor, the target that it met in release 1.6. G16's lead was not designed.
It came from a 0.107 ns swap that the balance makes only when the six top cells spread by more than 0.092 ns, while
the tree itself gives about 1.2 ns once routed (it aims at 1.25 ns when it is built). The grade's margin over its
floor is therefore 0.02 to 0.15 ns, depending on where that spread lands.

Raising the routed aim of the SRAM lead would make the detailed route stage add an offset cell ahead of the registers,
which takes every register to 14 levels against the grade's 13. No change that restores G16's lead was tried.

Guard
-----

The grade left the respin's trim floor of 0.80 ns in force. Should its register mean ever rise above 2.5 ns, the trim
could take the lead down to 0.80 ns, under the grade's 1.15 ns. The grade's settings now keep its own floor::

    set sram_clock_trim_floor 1.15

With it the grade rebuilds byte for byte: a trial build of G17 with the guard (``make grade-layout`` with
``RESPIN=1``, then ``make grade-clock-figures``) wrote a final DEF equal to G17's::

    final (extracted): setup slow clk 0.058/0.00 hclk 6.526/0.00 ns, hold fast clk 0.092/0.00 hclk 0.080/0.00 ns (WNS/TNS), ... SRAM offset 1.185 ns slow, 0.469 ns fast
    slow: SRAM clock pins 1.169 to 1.211 ns ahead of the clk register mean 2.180 ns
    func   slow    clk       5319   2.086  2.182  2.253  0.167   12-13
    func   slow    clk SRAM  9      1.171  1.187  1.213          5-5
    CLOCK FIGURES PASS

Not run
-------

* Sign-off was not run on any trial build, and neither was the clock figures check on sign-off's extraction.
* The own checks were not run on the trial builds or on the build with the guard.
* No flow folder of G16 was left from release 1.6, so a rebuild with release 1.6's settings (``RESPIN=0``) stands in
  for it. It matches G16's recorded figures (41,485 cells, +0.039 / +0.021 ns, clock spread 0.178 ns), but it could
  not be compared with G16's own DEF.
