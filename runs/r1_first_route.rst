R1 to R3: first routed layouts and the first full sign-off runs
===============================================================

R1 was the first layout through clock tree, routing, fill and GDS. It met setup at the slow corner by 0.030 ns and hold
at the fast corner by 0.135 ns on this flow's own extraction, with no router or antenna violation. The first full
sign-off run on it failed in five ways:

* the final netlist could not be read (``Cannot add cell `\clock_split_1' because a signal with the same name was
  already created``), which stopped equivalence, the RTL check, structure, crossings, gate-level simulation, power and
  IR drop. The clock splitter gave each new net the name of its new instance. The scan_en tree did the same, which
  the second run found;
* ``u_work/u_macro/A_BM[7]`` had a slew of 2.152 ns against 0.595 ns. Its mask register stood north of the bank while
  the pins face south, so the wire ran round the macro;
* a repair buffer drove 310 fF against 300 fF;
* 67 ports met logic with no buffer between, because the AHB decode reads the bus in its address phase;
* 12 register clock pins had a slew over 150 ps at the typical corner.

DRC found 101 M1.b and 2 NW.b1 markers at x = 1,695.8 um, where ``u_map0`` and ``u_map1`` abutted. The plan has them
one halo apart, and the flow now places them so. LVS passed.

We tried to keep bank input drivers on their pins' side by fixing registers at the pins. Each attempt filled the
channels:

.. list-table::
   :header-rows: 1

   * - what was fixed or moved beside the bank pins
     - global-route overflow (tracks)
   * - nothing beyond the read registers (R1)
     - 352
   * - read, data, mask, address and enable registers
     - 7,561
   * - read, mask and enable registers
     - 24,251
   * - each driver and the buffers behind it
     - 21,062
   * - each driver and the register behind its buffers
     - 11,487
   * - each pin's own driver only (kept)
     - 414 to 553

The kept version moves only a pin's own driver. Global route now keeps 30% margin on slew and load, and a scripted ECO
on the routed database gives the last pins over a limit a buffer beside the load or a stronger driver. Every port
gets a buffer, and each new net has a name of its own.

R3 (a working tree just before commit f138002, without output port buffers or the clock ECO) then passed DRC, LVS, setup and hold in both modes at all three corners,
gate-level simulation, power, IR drop, equivalence and the RTL check. It still failed structure (``ahb_htrans[0]``
unread, listed with its reason since), crossings (271 unlisted, now listed by scheme), 19 output ports without a buffer
(fixed by buffering outputs too) and 16 clock pins over 150 ps.

R4 added a clock ECO that gave far sinks of a leaf a buffer of their own. Sign-off then read 737 ps at a mask register's
clock pin, a hold miss of 0.019 ns on a scan path into a read register, and 0.725 ns of slew at
``u_raw1/u_macro/A_BM[63]``. All three came from the ECO's new buffers, so it was taken out again.
