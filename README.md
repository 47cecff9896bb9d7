# SALTATION-FRA

SALTATION-FRA is the Rayleigh-signature registration aligner of a shape-sensing OFDR interrogator. It takes each fiber
core's delay-domain signature from the range-transform neighbor, cross-correlates it segment by segment against that
core's stored reference, fits a continuous delay map, resamples the signature onto the reference over three rounds,
and sends the aligned signature and the delay map to the strain neighbor. It is a flat IHP SG13G2 block with nine
SRAMs, a 115 MHz core clock and an AHB-Lite slave on a 50 MHz fabric clock.

![Routed layout of revision A, run R43](doc/images/route.png)

## Status

Release 1.2 is the current state. Revision A (`saltation`) is **signed off** on run R43, the layout of commit
eb48213: SIGNOFF PASS with the kit's extra rules in drc. Revision B (`saltation_revb`, the edge-clamp change) is built
as an ECO on R43's routed database by `make revb-layout` and is **signed off** on run E5 (the same commit). The
project's own checks pass on both (four-state, scan shift through all eight chains, layout targets, hand-off views,
clock figures, cell classes, power classes, power modes and drop, port paths, buffer causes, equivalence of the final
layouts, change count). Release 1.2 moved the 175 north pins over the corridor and fixed each port's register at its
pin; every port now reaches its first register within the plan's wire limit through at most one port buffer. One
target is missed and stands in `signoff/pending` as the project's own row: tie cells (827 against 800). The records
are `runs/r43_release_1_2.rst` and, for the runs before, `runs/r34_release_1_1.rst`.

| target (specification, releases 1.1 and 1.2) | limit | revision A (R43) | revision B (E5) |
|---|---|---|---|
| core clock `clk`, slow corner (1.08 V, 125 C), 5% OCV, 0.30 ns setup uncertainty | 115 MHz (8.695 ns) | setup slack +1.694 ns (func; R34: +1.719) | setup slack +0.604 ns (func) |
| fabric clock `hclk`, 0.60 ns setup uncertainty | 50 MHz (20 ns) | met in every mode and corner (flow: +5.9 ns) | met (flow: +5.7 ns) |
| hold at the fast corner (1.32 V, -40 C), 50 ps uncertainty | slack >= 0 | +0.107 ns | +0.107 ns |
| modes | func, shift | both timed at slow, typical and fast | both timed at slow, typical and fast |
| power, workload run, typical corner | at most 29.5 mW (release 1.1 goal) | 23.990 mW (R34: 23.805) | 24.029 mW |
| power in scan shift at 25 MHz, and func at the fast corner (flow's own analysis) | recorded (release 1.2) | 22.621 mW and 25.168 mW | not analysed |
| clock slew at register pins | 150 ps at typical | 113 ps worst, 0 of 5,476 pins over | 123 ps worst, 0 of 5,479 pins over |
| `clk` arrival spread over its registers, slow corner, both modes | at most 0.30 ns | 0.196 ns | 0.195 ns (flow) |
| `clk` mean insertion, slow corner | at most 1.8 ns | 1.745 ns (R34: 1.659) | 1.745 ns (flow) |
| levels from the clock port to a register | at most 10 | 8 to 10 (R34: 7 to 8) | 8 to 10 |
| SRAM clock pins ahead of the register mean, slow corner | at least 0.63 ns | 0.844 to 0.866 ns | 0.844 to 0.866 ns (flow) |
| placed cells | at most 38,000 (release 1.2) | 37,911 (R34: 38,160) | 38,195 |
| tie cells | at most 800, eight loads each | **827**, eight loads at most | 828 |
| `clk` balance and padding cells | at most 150 | 65 (R34: 52) | 65 |
| hold repair cells | at most 600 | 577 (R34: 844) | 577 |
| repair buffers and inverters without a cause (`make buffer-causes`) | removed or shown needed (release 1.2) | **189 buffers** left, all added by repairs after the surplus stage (R34: 544 and 71 inverters) | not counted |
| port wire, pin to first register through at most one port buffer | 100 um, AHB 150 um (plan) | 0 of 267 ports over; `sig_data` 42 / 59 um mean / longest (R34: 242 over) | 0 of 267 over |
| port budgets `sig_` in, `aln_`/`map_` out, AHB | 3.5, 4.0, 9 / 9 ns | met, from the mean clock arrival | met |
| outline (frozen at RTL freeze) | die area at most 3,474,080 um2 | die 2,122.56 x 1,636.74 um (3,474,079 um2) | the same |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passes; clock tree on Metal4 and Metal5 | the same |
| static IR drop per rail, fed where the chip's TopMetal2 straps cross | at most 3% | 0.195% (2.34 mV, VSS), 0.163% (VDD); at the fast corner's power (flow): 0.206% | 0.196% (VSS), 0.163% (VDD) |
| frame, four cores, three rounds | at most 130,000 cycles | 114,050 cycles | 114,050 cycles |
| revision B disturbance | at most 400 cells added or moved; macros, pins, clock tree and grid frozen | | 288 added, 4 removed, 0 moved, none resized; frozen parts unchanged |
| DRC and LVS | clean, with the kit's extra rules (release 1.2) | 0 markers of 862 rules (1,730 s), LVS pass; density not checked (no fill) | 0 markers (1,851 s), LVS pass |
| scan | full scan, eight chains | 7 chains on `clk`, 243 registers on `hclk`, all flushed | the new registers in chains 5 and 7, all flushed |

Every figure comes from the sign-off command's report of the named run unless it says flow (the flow's own
extraction) or names a check of the project's (`make clock-figures`, `make cell-classes`, `make port-paths`,
`make buffer-causes`, `make power-modes`). Records are in `runs/`: `runs/r43_release_1_2.rst` for R43 and E5 with
port wire, detours, deck, power modes and cells before and after, `runs/r34_release_1_1.rst` for release 1.1,
`runs/r18_r33_tree_and_repairs.rst` for the runs that led there, `runs/r17_closing.rst` for release 1.0, and
`runs/index.rst` for every run.

The size limit: `signoff/saltation.limits.toml` sets `cells = 62000`. That is the specification's ceiling on
synthesized cells, and sign-off compares it with the synthesized netlist (33,094 cells at R43). By class (R43,
`make cell-classes`):

| class | cells | class | cells |
|---|---|---|---|
| logic from synthesis | 25,454 | registers (all scan flops) | 5,476 |
| rebuffering and setup repair | 2,829 | tie cells | 827 |
| `clk` tree with balance cells and SRAM tree | 993 | `scan_en` tree | 791 |
| hold repair | 577 | slew and load repair | 537 |
| port buffers (delay cells on outputs and link inputs) | 278 | `hclk` tree | 61 |
| clock gates (3 of them copies) | 44 | reset trees | 44 |

Open, and weaknesses found:

- Tie cells, 827 against 800. The 6,602 constant pins need 826 ties at the Liberty fanout limit of eight; tying the
  SRAM BIST pins to the functional nets instead made them unconstrained endpoints.
- 189 repair buffers that no cause needs stay in R43. The surplus stage removed 479 cells on the global routes and
  kept 373 for a named cause (SRAM input hold, slew, capacitance, polarity, fanout); the 189 left were added after it
  by the repair at the limits of the stage and of detailed routing, on nets that a removal took to seven or eight
  loads over about 100 um, which the router buffers although no limit asks for it. Repairing the limits only where
  one is broken (side run R44) left 3, but its detailed routes took `aln_last` 106 um from its register, over the
  100 um limit, and it was taken back for want of time to fix that route and check a new release.
- The register plan keeps long runs inside the block: the AHB access unit's write-data registers stand at the west
  pins, so their nets to the reference banks' write multiplexers cross the corridor and back (up to 2,575 um for a
  467 um half-perimeter), and the worst of them loads its register with 292.5 fF of the 300 fF limit. The worst
  signal slew is 2.379 ns of 2.507 (sign-off) on another corridor crossing. 161 nets detour by over twice their
  half-perimeter, none of them from the pin plan.
- One of the 77 `clk` leaves kept for revision B has seven loads in R43 instead of six; E5's new register took it to
  the Liberty limit of eight. The cause was not traced.
- The `clk` mean insertion is 1.745 ns against 1.8, 0.09 ns more than R34: a balance cell stands ahead of the register
  tree's top buffers, so that the SRAM clock is far enough ahead, and the routes add 0.2 ns more to the registers.
- Shift and fast-corner power come from the flow's own analysis, which reads 20.4 mW where sign-off reads 24.0 mW at
  the typical corner; the drop at them runs in OpenROAD, because the router's grid analysis read nine times too high
  (`tools/README.rst`). In shift the SRAMs draw 5.8 mW, since their enables come from scan flops with random data.
  Revision B's power was not analysed beyond sign-off's typical figure.
- The block carries no metal fill, so the kit's density rules were not run; the integration notes give what the chip's
  fill must respect.
- Mutants: on the gated RTL 28 of 30 and 19 of 20 in control logic are caught; survivors 23, 24 and 99 (the
  ingest's beat-valid register without reset) are listed with reasons in the plan's verification section, and no
  design change was made to remove them. The beat-valid register's better test has to look at the register itself
  and waits for a job that may change the testbench, which stays locked for this one.
- Recovery and removal slack are the flow's own figures; sign-off times them within its setup and hold checks.

## Releases

A release pairs one signed-off run of each revision, checked together by `make signoff` on a clean clone of one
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

## Using it

The project needs the installed tools of this machine: the `signoff` command (the project's sign-off), OpenROAD,
Yosys, Verilator, KLayout, the IHP SG13G2 kit in `$PDK_ROOT` and the flow scripts in `$FLOW_HOME`, and the team's
synthesis, layout, simulation and equivalence tools listed with their versions in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants), synthesis through placement with the floorplan and scan target check, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, the four-state check, the scan shift simulation and the change count on its bad layouts; ends with `N passed, N failed` |
| `make signoff` | the whole level from a clean checkout to GDS and hand-off views, the sign-off command, and the project's own checks, then the same for revision B |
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
