# SALTATION-FRA

SALTATION-FRA is the Rayleigh-signature registration aligner of a shape-sensing OFDR interrogator. It takes each fiber
core's delay-domain signature from the range-transform neighbor, cross-correlates it segment by segment against that
core's stored reference, fits a continuous delay map, resamples the signature onto the reference over three rounds,
and sends the aligned signature and the delay map to the strain neighbor. It is a flat IHP SG13G2 block with nine
SRAMs, a 115 MHz core clock and an AHB-Lite slave on a 50 MHz fabric clock.

![Routed layout of revision A, run R58](doc/images/route.png)

## Status

Release 1.3 is the current state. It adds the 150 MHz speed grade `saltation_150` (revision A's function with `clk`
at 6.667 ns, in release 1.2's outline and pins) and a 1.0 ns transition limit on every net of every level. All three
levels are **signed off** with SIGNOFF PASS and the kit's main and extra rules in drc: revision A (`saltation`) on run
R58, revision B (`saltation_revb`, the edge-clamp change, an ECO on R58's routed database) on run E8, and the grade on
run G11. The project's own checks pass on each (four-state, scan shift through all eight chains, layout targets,
hand-off views, the abstract against release 1.2's, clock figures, cell classes, power classes, power modes and drop,
port paths, buffer causes, equivalence of the final layouts, change count). One target is missed and stands in
`signoff/pending` as the project's own row on every level: tie cells (827 against 800). The grade misses its port
path limit on three ports by up to 4 um, listed in `signoff/pending` as well. The record is `runs/r58_release_1_3.rst`;
the figures below come from the layouts of commit 8fdf7ca, which later commits of the release leave unchanged
for the layout (see Releases).

| target | limit | revision A (R58) | revision B (E8) | grade (G11) |
|---|---|---|---|---|
| core clock `clk`, slow corner (1.08 V, 125 C), 5% OCV, 0.30 ns setup uncertainty | 115 MHz (8.695 ns); the grade 150 MHz (6.667 ns) | setup slack +0.897 ns (R43: +1.694) | +0.244 ns | +0.246 ns at 6.667 ns |
| fabric clock `hclk`, 0.60 ns setup uncertainty | 50 MHz (20 ns) | met in every mode and corner (flow: +6.6 ns) | met (flow: +6.5 ns) | met (flow: +6.5 ns) |
| hold at the fast corner (1.32 V, -40 C), 50 ps uncertainty | slack >= 0 | +0.063 ns | +0.069 ns | +0.109 ns |
| transition on every net, every mode (release 1.3) | at most 1.0 ns | 0.899 ns worst (R43: 2.379 ns) | 0.899 ns | 0.869 ns |
| worst load against its limit | within the Liberty's | every cell output over 55 fF under its limit (R43: 292.5 of 300 fF) | the same | the same |
| power, workload run, typical corner | at most 29.5 mW (115 MHz) | 24.035 mW | 24.073 mW | 29.052 mW (no goal) |
| power in scan shift at 25 MHz and func at the fast corner (flow's own analysis) | recorded | 22.886 and 25.221 mW | 22.983 and 25.258 mW | 22.639 and 30.437 mW |
| clock slew at register pins | 150 ps at typical | met (sign-off clocks check) | met | met |
| `clk` arrival spread over its registers, slow corner | at most 0.30 ns | 0.145 ns | 0.153 ns | 0.194 ns |
| `clk` mean insertion, slow corner | at most 1.8 ns (115 MHz) | 1.741 ns | 1.744 ns | 2.131 ns (no target) |
| levels from the clock port to a register | at most 10 (115 MHz) | 8 to 9 | 8 to 9 | **12 to 13** (no target set; the offset's delay cells) |
| SRAM clock pins ahead of the register mean, slow corner | 0.63 ns; the grade 1.15 ns | 0.834 to 0.858 ns | 0.836 to 0.861 ns | 1.188 to 1.234 ns |
| placed cells | at most 38,000 plus the transition-limit class | 38,589, of which 850 for the transition limit: 37,739 | 38,894 | 38,490, of which 758 for the transition limit (no cap) |
| tie cells | at most 800 | **827** | 828 | 827 |
| hold repair cells | at most 600 | 572 | 583 | 148 |
| repair buffers without a cause (`make buffer-causes`) | removed or shown needed | 6 (R43: 189) | not counted | 11 |
| port wire, pin to first register through at most one port buffer | 100 um, AHB 150 um | 0 of 267 ports over | 0 of 267 | **3 of 267 over** (104, 102 and just over 100 um) |
| outline and pins | release 1.2's abstract (release 1.3) | equal (`make abstract-check`) | equal | equal |
| static IR drop per rail | at most 3%, block's share 0.5% | 0.212% (sign-off); 0.224% at the fast corner's power (flow) | 0.212%; 0.225% (flow) | 0.356%; 0.378% (flow) |
| frame, four cores, three rounds | at most 130,000 cycles | 114,050 cycles | 114,050 cycles | 114,058 cycles |
| revision B disturbance | at most 400 cells added or moved | | 311 added, 6 removed, 0 moved, 0 resized | |
| DRC and LVS | clean, main and extra rules | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass |

Every figure comes from the sign-off command's report of the named run unless it says flow or names one of the
project's checks. The grade's timing by class before and after is in `runs/grade/`.

Open, and weaknesses found:

- The grade's port paths: `rst_n` 104 um, `aln_ready` 102 um and `aln_data[63]` just over the 100 um limit, from
  detailed routing's detours and, for `aln_ready`, setup repair at 6.667 ns, which made its port cell a buffer with
  its first gates 100 um from the pin. Revisions A and B have none over. No rerun of the grade was made for it.
- The grade's clock has 12 to 13 levels from the port, since five delay cells ahead of the register tree keep the
  SRAM clock 1.2 ns ahead; the 10-level target was set for the 115 MHz revisions.
- Tie cells, 827 against 800. The 6,602 constant pins need 826 ties at the Liberty fanout limit of eight; tying the
  SRAM BIST pins to the functional nets instead made them unconstrained endpoints.
- Hold at the SRAM data inputs is the thinnest margin (+0.063 ns on R58): their repair margin went from 0.05 to
  0.01 ns to keep hold cells under 600, since the other lever, a larger routed SRAM offset, is bounded by the 1.8 ns
  insertion target.
- The transition-limit class (850 cells) is an upper estimate: 698 of them are groups that the surplus stage kept
  for slew, judged again from their own figures.
- The AHB response path (`response_rdata`, up to 1,842 um for a 363 um half-perimeter) has the shape of the write-data
  chain that release 1.3 replanned, and was left as it is.
- Revision B's new `clk` register joins a leaf that then has seven loads; its two slots were kept.
- Shift and fast-corner power come from the flow's own analysis, which reads about 4 mW less than sign-off at the
  typical corner; the drop there runs in OpenROAD (`tools/README.rst`).
- The block carries no metal fill, so the kit's density rules were not run; the integration notes give what the chip's
  fill must respect.
- Mutants: survivors 23, 24 and 99 are listed with reasons in the plan's verification section; the testbench stays
  locked.
- Recovery and removal slack are the flow's own figures; sign-off times them within its setup and hold checks.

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

## Using it

The project needs the installed tools of this machine: the `signoff` command (the project's sign-off), OpenROAD,
Yosys, Verilator, KLayout, the IHP SG13G2 kit in `$PDK_ROOT` and the flow scripts in `$FLOW_HOME`, and the team's
synthesis, layout, simulation and equivalence tools listed with their versions in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants), synthesis through placement with the floorplan and scan target check, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, the four-state check, the scan shift simulation and the change count on its bad layouts; ends with `N passed, N failed` |
| `make signoff` | every level from a clean checkout: revision A's layout, then revision A, revision B and the 150 MHz grade side by side, each to GDS and hand-off views, the sign-off command and the project's own checks |
| `make grade-layout`, `make grade-signoff` | the 150 MHz grade's layout in `build/grade/` with its own settings (`flow/settings_150.tcl`) and constraints; its sign-off on level `saltation_150` and its own checks. `make grade-TARGET` runs any target on the grade |
| `make flow-signoff` | layout only: synthesis, floorplan, placement, clock tree, routing, fill, GDS and views in `build/flow/` |
| `make revb-layout` | revision B's layout as an ECO on revision A's final database, with its change count, GDS and views in `build/eco/` |
| `make revb-signoff` | revision B's layout, the sign-off command on level `saltation_revb`, and the project's own checks of it |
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
| `eco/` | the revision B patches of the RTL and the testbench, and their record |
