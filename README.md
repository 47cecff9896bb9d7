# SALTATION-FRA

SALTATION-FRA is the Rayleigh-signature registration aligner of a shape-sensing OFDR interrogator. It takes each fiber
core's delay-domain signature from the range-transform neighbor, cross-correlates it segment by segment against that
core's stored reference, fits a continuous delay map, resamples the signature onto the reference over three rounds,
and sends the aligned signature and the delay map to the strain neighbor. It is a flat IHP SG13G2 block with nine
SRAMs, a 115 MHz core clock and an AHB-Lite slave on a 50 MHz fabric clock.

![Routed layout of revision A, run R34](doc/images/route.png)

## Status

Release 1.1 is the current state. Revision A (`saltation`) is **signed off** on run R34, the layout of commit
a92b3aa built from the gated RTL: SIGNOFF PASS (`--release` too), with the power goal of 29.5 mW met at 23.8 mW.
Revision B (`saltation_revb`, the edge-clamp change) is built as an ECO on R34's routed database by
`make revb-layout` and is **signed off** on run E4 (the ECO stage of commit 73e5ff5). The project's own checks pass on
both (four-state, scan shift through all eight chains, layout targets, hand-off views, clock figures, cell classes,
power classes, equivalence of the final layouts, change count). Two targets of release 1.1 are missed and stand in
`signoff/pending` as the project's own rows: tie cells (827 against 800) and hold cells (844 against 600); their
causes are below and in `runs/r34_release_1_1.rst`.

| target (specification, release 1.1) | limit | revision A (R34) | revision B (E4) |
|---|---|---|---|
| core clock `clk`, slow corner (1.08 V, 125 C), 5% OCV, 0.30 ns setup uncertainty | 115 MHz (8.695 ns) | setup slack +1.719 ns (func) | setup slack +1.197 ns (func) |
| fabric clock `hclk`, 0.60 ns setup uncertainty | 50 MHz (20 ns) | met in every mode and corner (flow: +6.1 ns) | met (flow: +5.5 ns) |
| hold at the fast corner (1.32 V, -40 C), 50 ps uncertainty | slack >= 0 | +0.107 ns | +0.107 ns |
| modes | func, shift | both timed at slow, typical and fast | both timed at slow, typical and fast |
| power, workload run, typical corner | at most 29.5 mW (release 1.1 goal) | 23.805 mW (R17: 33.141) | 23.845 mW |
| clock slew at register pins | 150 ps at typical | 86 ps worst, 0 of 5,476 pins over | 86 ps worst, 0 of 5,479 pins over |
| `clk` arrival spread over its registers, slow corner, both modes | at most 0.30 ns | 0.200 ns | 0.200 ns (flow) |
| `clk` mean insertion, slow corner | at most 1.8 ns | 1.659 ns (R17: 2.350) | 1.659 ns (flow) |
| levels from the clock port to a register | at most 10 | 7 to 8 (R17: 12 to 15) | 7 to 8 |
| SRAM clock pins ahead of the register mean, slow corner | at least 0.63 ns | 0.749 to 0.767 ns | 0.750 to 0.767 ns (flow) |
| placed cells | at most 39,000 | 38,160 (R17: 41,589) | 38,449 |
| tie cells | at most 800, eight loads each | **827**, eight loads at most (R17: 2,363) | 828 |
| `clk` balance and padding cells | at most 150 | 52 (R17: 579) | 52 |
| hold repair cells | at most 600 | **844** (R17: 1,011) | 844 |
| port budgets `sig_` in, `aln_`/`map_` out, AHB | 3.5, 4.0, 9 / 9 ns | met, from the mean clock arrival | met |
| outline (frozen at RTL freeze) | die area at most 3,474,080 um2 | die 2,122.56 x 1,636.74 um (3,474,079 um2) | the same |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passes; clock tree on Metal4 and Metal5 | the same |
| static IR drop per rail, fed where the chip's TopMetal2 straps cross | at most 3% | 0.268% (3.21 mV, VSS), 0.149% (VDD) | 0.268% (VSS), 0.149% (VDD) |
| frame, four cores, three rounds | at most 130,000 cycles | 114,050 cycles | 114,050 cycles |
| revision B disturbance | at most 400 cells added or moved; macros, pins, clock tree and grid frozen | | 293 added, 4 removed, 2 moved, none resized; frozen parts unchanged |
| DRC and LVS | clean | 0 markers (the kit's extra rules not run), LVS pass | 0 markers (the kit's extra rules not run), LVS pass |
| scan | full scan, eight chains | 7 chains of 742 to 748 on `clk`, 243 on `hclk`, all flushed | the new registers in chains 5 and 7, all flushed |

Every figure comes from the sign-off command's report of the named run unless it says flow (the flow's own
extraction) or names a check of the project's (`make clock-figures`, `make cell-classes`). Records are in `runs/`:
`runs/r34_release_1_1.rst` for R34 and E4 with power and cells by class before and after, `runs/r18_r33_tree_and_repairs.rst`
for the runs that led there, `runs/r17_closing.rst` for release 1.0, `runs/index.rst` for every run.

The size limit: `signoff/saltation.limits.toml` sets `cells = 62000`. That is the specification's ceiling on
synthesized cells, and sign-off compares it with the synthesized netlist (33,094 cells at R34). By class (R34,
`make cell-classes`):

| class | cells | class | cells |
|---|---|---|---|
| logic from synthesis | 25,465 | registers (all scan flops) | 5,476 |
| rebuffering and setup repair | 2,899 | hold repair | 844 |
| tie cells | 827 | `clk` tree with balance cells and SRAM tree | 992 |
| `scan_en` tree | 791 | slew and load repair | 434 |
| port buffers | 278 | `hclk` tree | 66 |
| clock gates (3 of them copies) | 44 | reset trees | 44 |

Open, and weaknesses found:

- Hold cells, 844 against 600. 577 sit on SRAM data inputs: the banks' data hold time at the fast corner (0.36 to
  0.41 ns for a sharp edge) exceeds the 0.32 to 0.33 ns that the low-insertion `clk` tree leaves the SRAM clock
  ahead there. Four attempts are recorded (bank margin, an own SRAM tree, delay cells only, hold after the trim).
- Tie cells, 827 against 800. The 6,602 constant pins need 826 ties at the Liberty fanout limit of eight; tying the
  SRAM BIST pins to the functional nets instead made them unconstrained endpoints.
- 615 repair buffers and inverters that no cause needs (`make buffer-causes`, 887 at R17) were not removed.
- Power in shift mode and at corners other than typical is not analysed. The flow's own power analysis reads 20.2 mW
  where sign-off reads 23.8 mW; the difference is the scan flops' internal power (`runs/r17_power.rst`).
- The decks run without the kit's extra rules (sign-off turns them off above 10,000 cells), and density is not
  checked.
- Mutants: on the gated RTL 28 of 30 and 19 of 20 in control logic are caught; survivors 23, 24 and 99 (the
  ingest's beat-valid register without reset) are listed with reasons in the plan's verification section, and no
  design change was made to remove them. The beat-valid register's better test has to look at the register itself
  and waits for the next job that may change the testbench, which is locked for this one.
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

For release 1.0 the clean-clone run of 4dcf7b4 took 26 minutes. An earlier one of d43438c (the same files but README.md) took 30 minutes, rebuilt R17 and E3 byte for byte and gave 29 and 30 passed. Release 1.1
changes the layout, so release 1.0 is rebuilt only from its own commit.

Release 1.1's figures come from R34 and E4, built in a working build folder from the files of commits a92b3aa and
73e5ff5, which later commits of the release leave unchanged for the layout. The clean-clone run of 7fb2ae7 took
24 minutes, rebuilt both layouts with the same figures (power 23.805 / 23.845 mW, setup +1.719 / +1.197 ns, hold
+0.107 ns, placed cells 38,160 / 38,449, synthesized 33,094 / 33,212, static drop 0.268%), found both layouts
equivalent to their RTL, shifted all eight chains and found no unknown control output in the four-state run.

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
| `scripts/` | the project's own checks: layout targets, hand-off views, clock figures, cell classes, ECO change count, four-state and scan shift simulation |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification (`plan.rst`, `interface.rst`), design review, integration notes |
| `runs/` | the run table and the records of runs that decided something |
| `eco/` | the revision B patches of the RTL and the testbench, and their record |
