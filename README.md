# SALTATION-FRA

SALTATION-FRA is the Rayleigh-signature registration aligner of a shape-sensing OFDR interrogator. It takes each fiber
core's delay-domain signature from the range-transform neighbor, cross-correlates it segment by segment against that
core's stored reference, fits a continuous delay map, resamples the signature onto the reference over three rounds,
and sends the aligned signature and the delay map to the strain neighbor. It is a flat IHP SG13G2 block with nine
SRAMs, a 115 MHz core clock and an AHB-Lite slave on a 50 MHz fabric clock.

![Routed layout of the derivative saltation_ref1k, run D1](doc/images/route_ref1k.png)

The picture is D1, the routed layout of the derivative with two 1024-word reference macros in the south row;
revision A's R62 is `doc/images/route.png`.

## Status

Release 1.5 is the current state. It adds the derivative `saltation_ref1k`: revision A's function, ports, clocks,
modes and port budgets with the four cores' references in two RM_IHPSG13_1P_1024x64_c2_bm_bist macros (`u_ref01`,
`u_ref23`), seven SRAMs on a die of 3,333,601 um2, chosen by the RTL define `SALTATION_REF1K`. Revision A stays the
block of the requirements; revisions A and B and the grade rebuild byte for byte from this release's files, and
revision C is rebuilt with its held clock nets keeping their spacing rule (0 places inside it, against 8 in C7).
All five levels are **signed off** with SIGNOFF PASS and the kit's main and extra rules in drc, each also with
`--release`: revision A (`saltation`) on run R62, revision B (`saltation_revb`) on E11, revision C (`saltation_revc`,
the metal-only change of R62) on C8, the grade (`saltation_150`) on G13 and the derivative (`saltation_ref1k`) on D1.
The project's own checks pass on each, with four listed misses in `signoff/pending`: tie cells of revisions A, B and
C and the grade (827 functional ties against 800; the derivative has 757), the grade's port path `aln_ready` (109 um
against 100 um), revision C's port path `ahb_hwdata[1]` (178 um against 150 um) and the derivative's port path
`ahb_hwdata[8]` (154 um against 150 um). The records are `runs/d1_release_1_5.rst` and `runs/r62_release_1_4.rst`;
the figures below come from the layouts built in the working build folder (R62, E11 and G13 from release 1.4's
files, C8 from those of 987bb5b, D1 from those of 1cba85b), which the clean-clone run of the release's checked-on
commit 10e9870 rebuilt byte for byte (see Releases).

| target | limit | revision A (R62) | revision B (E11) | revision C (C8) | grade (G13) | derivative (D1) |
|---|---|---|---|---|---|---|
| core clock `clk`, slow corner (1.08 V, 125 C), 5% OCV, 0.30 ns setup uncertainty | 115 MHz (8.695 ns); the grade 150 MHz (6.667 ns) | setup slack +0.641 ns | +0.640 ns | +0.644 ns (patch ends +1.085 ns, flow) | +0.312 ns at 6.667 ns | +0.515 ns |
| fabric clock `hclk`, 0.60 ns setup uncertainty | 50 MHz (20 ns) | met (flow: +6.8 ns) | met (flow: +6.7 ns) | met (flow: +6.2 ns) | met (flow: +6.8 ns) | met (flow: +6.9 ns) |
| hold at the fast corner (1.32 V, -40 C), 50 ps uncertainty | slack >= 0 | +0.062 ns | +0.067 ns | +0.062 ns | +0.118 ns | +0.079 ns |
| transition on every net, every mode | at most 1.0 ns | 0.871 ns worst | 0.894 ns | 0.963 ns | 0.878 ns | 0.859 ns |
| power, workload run, typical corner | at most 29.5 mW (115 MHz) | 24.897 mW | 24.938 mW | 24.952 mW | 30.287 mW (no goal) | 25.27 mW |
| power in scan shift at 25 MHz and func at the fast corner (flow's own analysis) | recorded | 23.058 and 26.002 mW | 23.168 and 26.043 mW | 23.222 and 26.057 mW (C7) | 23.109 and 31.585 mW | 20.754 and 26.624 mW |
| `clk` arrival spread over its registers, slow corner | at most 0.30 ns | 0.159 ns | 0.165 ns | 0.183 ns (C7) | 0.183 ns | 0.198 ns |
| `clk` mean insertion, slow corner | at most 1.8 ns (115 MHz) | 1.780 ns | 1.780 ns | 1.782 ns (C7) | 2.277 ns (no target) | 1.656 ns |
| levels from the clock port to a register | at most 10; the grade 13 | 8 to 10 | 8 to 10 | 8 to 10 | 12 to 13 | 7 to 9 |
| SRAM clock pins ahead of the register mean, slow corner | 0.63 ns; the grade 1.15 ns | 0.903 to 0.924 ns | 0.904 to 0.925 ns | 0.906 to 0.925 ns (C7) | 1.360 to 1.380 ns | 0.864 to 0.928 ns (1024x64 0.928 ns) |
| placed cells | at most 38,000 plus the transition-limit and spare classes | 40,830, less 841 and 2,297: 37,692 | 41,120 | 40,830 (none changed) | 41,062, less 814 and 2,297: 37,951 (no cap) | 39,661, less 799 and 2,107: 36,755 |
| functional tie cells | at most 800 | **827** | 828 | 827 | 827 | 757 |
| hold repair cells | at most 600 | 484 | 485 | 484 | 209 | 253 |
| spare pool | planned grid, allotments and site flops | 102 groups, 1,622 gates, 90 flops, 585 ties; farthest logic 134 um from a cluster | untouched | 393 used, 1,320 left | as revision A | 92 groups, 1,492 gates, 80 flops, 535 ties; farthest 145 um |
| tap paths' setup margin (revision C's join) | 3.05 ns in revision A's repairs | +4.275 ns (flow) | +0.979 ns (flow) | +1.085 ns on the patch ends, hold +0.220 ns | not applied | +4.083 ns (flow) |
| port wire, pin to first register through at most one port buffer | 100 um, AHB 150 um | 0 of 267 ports over | 0 of 267 | **1 of 267 over** (`ahb_hwdata[1]` 178 um) | **1 of 267 over** (`aln_ready` 109 um) | **1 of 267 over** (`ahb_hwdata[8]` 154 um) |
| change against revision A | B: at most 400 added or moved; C: none | | 297 added, 7 removed, 1 moved, 0 resized | 0 added, removed, moved or resized; 1,049 nets routed, 1,036 rerouted, no clock net; 0 places inside a clock rule's spacing | | |
| outline and pins | release 1.2's abstract; the derivative its own, with release 1.2's north x and pin order | equal (`make abstract-check`) | equal | equal | equal | own abstract equal; north pins at release 1.2's x, all pins 60.48 um lower (`make ref1k-pin-check`) |
| die area | at most 3,474,080 um2; the derivative 3,345,000 um2 | 3,474,079 um2 | the same | the same | the same | 3,333,601 um2 |
| static IR drop per rail | at most 3%, block's share 0.5% | 0.301% (sign-off); 0.324% at the fast corner's power (flow) | 0.242% (sign-off) | 0.301% (sign-off) | 0.394% | 0.290% (sign-off); 0.308% at the fast corner's power (flow) |
| frame, four cores, three rounds | at most 130,000 cycles | 114,050 cycles | 114,050 cycles | 114,050 cycles | 114,058 cycles | 114,050 cycles |
| DRC and LVS | clean, main and extra rules | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass |

Every figure comes from the sign-off command's report of the named run unless it says flow or names one of the
project's checks; figures marked C7 are release 1.4's revision C, whose own checks C8 repeats in the clean-clone run.
Revision B's clock leaves hold: every leaf of revision A where revision B may add a register keeps at most six loads
(R62: 76 such leaves, none over six, which the final reports fail on), and E11's new registers take those slots (none
of its leaves over the Liberty's eight).

Open, and weaknesses found:

- The derivative's port path `ahb_hwdata[8]` (154 um): its write multiplexers stand up to 45 um east of their AHB
  registers, pulled by their selects from the address decode (revision A has the same bus at up to 143 um). Two
  attempts fenced the AHB inputs' gates into the strip (D2, D3): the bus came to 127 um but the reset inputs' loads
  were pushed out (`rst_n` up to 151 um). A third attempt was not made.
- The derivative's worst logic path (the map fitter's multiply) has +0.004 ns in the flow's extraction and +0.515 ns
  at sign-off, and its reference read class keeps +1.122 ns (flow) after the 1024x64's 0.86 ns later read data.
- One directed mutant of the derivative survives the locked testbench: both macros enabled on every correlator read,
  which only power shows (plan, Verification).

- Revision C's port path `ahb_hwdata[1]`: the patch's gate that now reads the bit (the CTRL.EDGE_CLAMP write) stands
  on the nearest free spare, in the AHB allotment, which keeps 40 um clear of the AHB strip. No spare was planned
  within the strip's reach.
- The grade's port path `aln_ready` (109 um): setup repair at 6.667 ns pulled its first gates toward the output
  registers that they stall. `rst_n` and `aln_data[63]`, over in G11, pass in G13.
- Tie cells, 827 functional ties against 800. The 6,602 constant pins need 826 ties at the Liberty fanout limit of
  eight; tying the SRAM BIST pins to the functional nets instead made them unconstrained endpoints. The 585 spare ties
  are a class of their own.
- Revision C's route reroutes 224 held signal nets beside the 825 nets with other pins: the base route left the
  spares' open outputs no way in, so the nets over the used spares go first. No clock net moved. Since C8 the held
  clock nets keep their non-default rule in the scratch route, so the router's check finds 0 places inside their
  spacing (C7: 8), and the flow fails on any; sign-off's routing check does not judge that spacing, so the flow's
  count is the only guard. One rerouted net (`_21530_`) has a loop, redundant metal of one net. One spare is kept out
  of the pool because its pin abuts a used neighbour's (`flow/revc_avoid.txt`).
- The tap allotment's join spares stand up to 65 um from their tap registers (394 of 548 within 20 um), since they are
  placed before legalization moves the registers.
- The pool is 5.6% of revision A's placed cells, the grid alone 3.6%.
- Hold at the SRAM data inputs stays the thinnest margin (+0.062 ns on R62).
- The transition-limit class is an upper estimate, as in release 1.3. The grade has 38 surplus repair buffers (G11: 11).
- The AHB response path has three nets that detour (up to 1,273 um for a 597 um half-perimeter); it keeps +6.4 ns of
  slack and 0.59 ns of transition, so it was left as it is (`runs/r62/response_rdata.txt`).
- Shift and fast-corner power come from the flow's own analysis, which reads about 4 mW less than sign-off at the
  typical corner; the drop there runs in OpenROAD (`tools/README.rst`).
- The block carries no metal fill, so the kit's density rules were not run; the integration notes give what the chip's
  fill must respect.
- Mutants: survivors 23, 24 and 99 are listed with reasons in the plan's verification section; the testbench stays
  locked.

## Releases

A release pairs one signed-off run of each level, checked together by `make signoff` on a clean clone of one
commit. The layouts of both runs are rebuilt from that commit, so a release is built with

```
git checkout COMMIT
make signoff
```

where COMMIT is the release's "checked on" commit below.

| release | revision A run, layout commit | revision B run, ECO commit | checked on | verdicts |
|---|---|---|---|---|
| 1.0 | R17, 8bac102 | E3, e437a16 | 4dcf7b4 | `SIGNOFF PASS saltation: 30 passed`, `SIGNOFF PASS saltation_revb: 31 passed`, every own check passing |
| 1.1 | R34, a92b3aa | E4, 73e5ff5 | 7fb2ae7 | `SIGNOFF PASS saltation: 30 passed`, `SIGNOFF PASS saltation_revb: 31 passed` (each with its record comparison), every own check passing; tie and hold cell targets missed |
| 1.2 | R43, eb48213 | E5, eb48213 | dc039fe | `SIGNOFF PASS saltation: 29 passed` (30 with `--release`), `SIGNOFF PASS saltation_revb: 30 passed` (31 with `--release`), drc with the kit's extra rules, every own check passing; tie cell target missed, 189 surplus buffers left; the 175 north pins moved from x = 59.04 - 2,063.52 um to x = 823.20 - 1,240.80 um (same order, 2.40 um pitch) |
| 1.3 | R58, 8fdf7ca; grade G11, 8fdf7ca | E8, 8fdf7ca | 5f176dc | `SIGNOFF PASS saltation: 29 passed` (30 with `--release`), `SIGNOFF PASS saltation_revb: 30 passed` (31), `SIGNOFF PASS saltation_150: 29 passed` (30), drc with the kit's main and extra rules, own checks passing with two listed misses (tie cells; three port paths of the grade); outline and pins unchanged from release 1.2 |
| 1.4 | R62; grade G13 | E11; revision C's C7 | f699e20 | `SIGNOFF PASS saltation: 29 passed` (30 with `--release`), `SIGNOFF PASS saltation_revb: 30 passed` (31), `SIGNOFF PASS saltation_revc: 30 passed` (31; frozen check: 0 cells added, removed, moved or resized), `SIGNOFF PASS saltation_150: 29 passed` (30), drc with the kit's main and extra rules, own checks passing with three listed misses (functional tie cells; one port path each of the grade and of revision C); outline and pins unchanged from release 1.2 |
| 1.5 | R62; grade G13; derivative D1 | E11; revision C's C8 | 10e9870 | `SIGNOFF PASS saltation: 29 passed` (30 with `--release`), `SIGNOFF PASS saltation_revb: 30 passed` (31), `SIGNOFF PASS saltation_revc: 30 passed` (31), `SIGNOFF PASS saltation_150: 29 passed` (30), `SIGNOFF PASS saltation_ref1k: 29 passed` (30), drc with the kit's main and extra rules, own checks passing with four listed misses (functional tie cells of the 1.2 footprint's levels; one port path each of the grade, revision C and the derivative); revisions A, B and C and the grade keep release 1.2's outline and pins, the derivative has its own |

For release 1.0 the clean-clone run of 4dcf7b4 took 26 minutes. An earlier one of d43438c (the same files but README.md) took 30 minutes, rebuilt R17 and E3 byte for byte and gave 29 and 30 passed. Release 1.1
changes the layout, so release 1.0 is rebuilt only from its own commit.

Release 1.1's figures come from R34 and E4, built in a working build folder from the files of commits a92b3aa and
73e5ff5, which later commits of the release leave unchanged for the layout. The clean-clone run of 7fb2ae7 took
24 minutes, rebuilt both layouts with the same figures (power 23.805 / 23.845 mW, setup +1.719 / +1.197 ns, hold
+0.107 ns, placed cells 38,160 / 38,449, synthesized 33,094 / 33,212, static drop 0.268%), found both layouts
equivalent to their RTL, shifted all eight chains and found no unknown control output in the four-state run.

Release 1.2 moves the north pins, so a chip that planned against release 1.1's abstract must take release 1.2's LEF
and timing models; the west pins did not move. Release 1.1 is rebuilt only from its own commit. Its figures come from R43 and E5, built in the working build folder
from the files of commit eb48213, which later commits of the release leave unchanged for the layout (records, README,
integration notes, and the surplus-stage change of R44 taken back in dc039fe). `signoff run --release` passed on both
levels in the working build (`SIGNOFF PASS saltation: 30 passed`, `SIGNOFF PASS saltation_revb: 31 passed`). The
clean-clone `make signoff` of dc039fe took 65 minutes (drc with the extra rules is about half an hour a level), rebuilt
both layouts with the same figures (setup +1.694 / +0.604 ns, hold +0.107 ns, power 23.990 / 24.029 mW, synthesized
33,094 / 33,212 cells) and ended `SIGNOFF PASS saltation: 29 passed` and `SIGNOFF PASS saltation_revb: 30 passed`
(the lock comparison is not applicable outside the working tree), with every own check passing: both final layouts
equivalent to their RTL, all eight chains shifted, no unknown control output, all 267 ports within their limits on
both revisions, and the power modes, buffer causes and surplus stage tests as they must. CI on a fresh clone with an
empty HOME passed 7 of 7 steps in 3.5 minutes.

Release 1.3 keeps release 1.2's outline, pins and supply pins on all three levels, so a chip planned against release
1.2 takes either grade; only the timing models, parasitics, netlists, GDS and constraints differ. Its figures come
from R58, E8 and G11, built in the working build folder from the files of commit 8fdf7ca, which later commits of the
release leave unchanged for the layout (checks, records, README, integration notes). `signoff run --release` passed
on all three levels in the working build (30, 31 and 30 passed). The clean-clone `make signoff` of 5f176dc took
47 minutes, with the three sign-offs side by side, rebuilt all three layouts byte for byte (the same DEFs, setup
+0.897 / +0.244 / +0.246 ns, hold +0.063 / +0.069 / +0.109 ns, power 24.035 / 24.073 / 29.052 mW) and ended
`SIGNOFF PASS saltation: 29 passed`, `SIGNOFF PASS saltation_revb: 30 passed` and `SIGNOFF PASS saltation_150:
29 passed` (the lock comparison is not applicable outside the working tree), with every own check passing: the final
layouts equivalent to their RTL, all eight chains shifted on each, no unknown control output, the abstracts equal to
release 1.2's, port paths 0 over on revisions A and B and the grade's three listed ones. CI on a fresh clone with an
empty HOME passed 8 of 8 steps in 4.2 minutes, the grade's synthesis through placement and its early check included.

Release 1.4 keeps release 1.2's outline, pins and supply pins on all four levels. Revision A's base layers change, since
they now carry the spare pool, so a chip takes release 1.4's GDS, timing models and netlists of each level. Revision
C's GDS differs from revision A's only on Metal1 to Metal5 and Via1 to Via4. Its figures come from R62, E11, C7 and
G13, built in the working build folder while the release's scripts were written; the clean-clone run below rebuilt all
four layouts byte for byte from the checked-on commit. `signoff run --release` passed on all four levels in the working build (30, 31, 31 and 30 passed). The clean-clone
`make signoff` of f699e20 took 52 minutes, with the four sign-offs side by side, rebuilt all four layouts byte for
byte (the same DEFs as R62, E11, C7 and G13) and ended `SIGNOFF PASS saltation: 29 passed`, `SIGNOFF PASS
saltation_revb: 30 passed`, `SIGNOFF PASS saltation_revc: 30 passed` and `SIGNOFF PASS saltation_150: 29 passed` (the
lock comparison is not applicable outside the working tree), with every own check passing but the three listed
misses: the final layouts equivalent to their RTL (revision C to revision B's), all eight chains shifted on each, no
unknown control output, the abstracts equal to release 1.2's, the pool report passing on every level (revision B's
spares untouched), revision C's held nets and masks. An earlier clean clone of 00811e0 rebuilt the same layouts and
passed revisions A and B and the grade, but failed revision C's record comparison, since its row of
`runs/signoff.csv` was committed after that commit. CI on a fresh clone of 637ea20 with an empty HOME passed 9 of 9
steps in 7.7 minutes, the pool report at placement and revision C's stop on a pool without its tap allotment included.

Release 1.5 adds the derivative `saltation_ref1k` (run D1) and rebuilds revision C as C8, whose scratch route keeps
the held clock nets' spacing rule. Revisions A and B and the grade are release 1.4's layouts, rebuilt byte for byte
from this release's files, since the derivative's RTL stands behind its define. The clean-clone `make signoff` of
10e9870 took 99 minutes, with four sign-offs at a time (and, for its last 55 minutes, three `--release` runs of the
working tree beside it), rebuilt all five layouts byte for byte (the same DEFs as R62, E11, C8, G13 and D1) and ended
`SIGNOFF PASS saltation: 29 passed`, `SIGNOFF PASS saltation_revb: 30 passed`, `SIGNOFF PASS saltation_revc: 30
passed`, `SIGNOFF PASS saltation_150: 29 passed` and `SIGNOFF PASS saltation_ref1k: 29 passed` (the lock comparison
is not applicable outside the working tree), with every own check passing but the four listed misses. `signoff run
--release` on those rebuilt layouts, from the working tree at the same commit, passed on revisions A, B and C and the
grade (30, 31, 31, 30), and on D1 (30) in the working build. An earlier clean clone of 6003dbb ran five
sign-offs side by side and ran out of memory, which killed revision B's; the other four passed and all five layouts
were the same. CI on a fresh clone of 6003dbb with an empty HOME passed 11 of 11 steps in 12.1 minutes, while that
clean-clone run was going.

## Using it

The project needs the installed tools of this machine: the `signoff` command (the project's sign-off), OpenROAD,
Yosys, Verilator, KLayout, the IHP SG13G2 kit in `$PDK_ROOT` and the flow scripts in `$FLOW_HOME`, and the team's
synthesis, layout, simulation and equivalence tools listed with their versions in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants), synthesis through placement with the floorplan and scan target check and the pool report, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, the four-state check, the scan shift simulation, the change count on its bad layouts, revision C's stop on a pool that cannot hold the patch, the grade through placement, the locked testbench on the derivative's organization, and the derivative's synthesis through placement with its layout targets, early check and the bad-input tests of its pin comparison and layout targets; ends with `N passed, N failed` |
| `make signoff` | every level from a clean checkout: revision A's layout, then revision A, revision B, revision C, the 150 MHz grade and the derivative side by side, each to GDS and hand-off views, the sign-off command and the project's own checks |
| `make ref1k-layout`, `make ref1k-signoff` | the derivative's layout in `build/ref1k/` with its settings (`flow/settings_ref1k.tcl`), define and sources; its sign-off on level `saltation_ref1k` and its own checks (four-state, scan shift, layout targets, clock figures, cell and power classes, port paths, buffer causes, power modes, its abstract and the pin comparison with release 1.2, pool). `make ref1k-TARGET` runs any target on the derivative |
| `make ref1k-function`, `make ref1k-mutants`, `make ref1k-equivalence` | the function checks of the derivative's RTL, the directed mutants of its reference organization against the locked testbench, and its synthesized netlist against its RTL |
| `make grade-layout`, `make grade-signoff` | the 150 MHz grade's layout in `build/grade/` with its own settings (`flow/settings_150.tcl`) and constraints; its sign-off on level `saltation_150` and its own checks. `make grade-TARGET` runs any target on the grade |
| `make flow-signoff` | layout only: synthesis, floorplan, placement, clock tree, routing, fill, GDS and views in `build/flow/` |
| `make revb-layout` | revision B's layout as an ECO on revision A's final database, with its change count, GDS and views in `build/eco/` |
| `make revb-signoff` | revision B's layout, the sign-off command on level `saltation_revb`, and the project's own checks of it |
| `make revc-layout`, `make revc-signoff` | revision C in `build/revc/`: revision B's patch mapped onto the spare masters, assigned to free spares, reconnected in revision A's final database and routed with every other net held, then GDS and views; its sign-off on level `saltation_revc` and its own checks (held nets, masks, pool, patch paths, equivalence, scan shift, four-state) |
| `make spare-pool` | the spare pool of a layout against its record: groups, count by master, farthest logic from a cluster, free slots; fails on a moved, resized, removed or loaded spare |
| `make revb-function` | applies the revision B patches to a copy in `build/revb/` (`make revb-rtl`) and runs the function checks of `saltation_revb` |
| `make test-revb-bench` | runs the revision B bench on revision A's RTL and on faulty clamps, each of which must fail |
| `make views` | the hand-off views of both revisions (GDS, LEF abstract, Liberty and SPEF at slow, typical and fast, netlists, SDC of each mode) in `build/flow/views/` and `build/eco/views/`, with their check |
| `make clock-figures` | spread, insertion delay and levels of each clock per mode and corner from the final layout; fails over the targets |
| `make cell-classes` | the placed cells of the final layout by the step that made them |
| `make port-paths` | the routed wire from each stream, AHB-Lite and reset pin to its first register through at most one port buffer, against the plan's limits; the detours by cause and the worst slew |
| `make buffer-causes` | the repair buffers and inverters of the final layout by the cause that needs them |
| `make path-classes` | failing and tight setup endpoints by class (SRAM read, SRAM input, port, crossing, wire, logic by unit); `PATH_SDC` names a grade's constraints |
| `make abstract-check` | the level's LEF abstract against release 1.2's in outline and pins |
| `make power-modes` | power by class in shift mode and at the fast corner beside the typical functional figure, with the static drop of each rail |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` may be a link to a cache folder; everything in it is rebuilt from committed files.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the Verilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases and expected outputs, and bad inputs of the project's own checks |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO and view scripts |
| `tools/` | the make include, synthesis script and notes of the team's own tools |
| `scripts/` | the project's own checks: layout targets, hand-off views, clock figures, cell classes, buffer causes, port paths, power by class and mode, ECO change count, four-state and scan shift simulation |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification (`plan.rst`, `interface.rst`), design review, integration notes |
| `runs/` | the run table and the records of runs that decided something |
| `eco/` | the revision B patches of the RTL and the testbench, and their record; revision C makes the same change |
