# SALTATION-FRA

SALTATION-FRA is the Rayleigh-signature registration aligner of a shape-sensing OFDR interrogator. It takes each fiber
core's delay-domain signature from the range-transform neighbor, cross-correlates it segment by segment against that
core's stored reference, fits a continuous delay map, resamples the signature onto the reference over three rounds,
and sends the aligned signature and the delay map to the strain neighbor. It is a flat IHP SG13G2 block with nine
SRAMs, a 115 MHz core clock and an AHB-Lite slave on a 50 MHz fabric clock.

![Routed layout of revision A, run R17](doc/images/route.png)

## Status

Revision A (`saltation`) is **signed off**: the sign-off command gives SIGNOFF PASS on run R17, the layout of commit
8bac102, with `signoff/pending` empty, and the project's own checks pass on it (four-state, scan shift through all
eight chains, layout targets, hand-off views, clock tree figures, cell classes). Revision B (`saltation_revb`, the
edge-clamp change) is built as an ECO on R17's routed database by `make revb-layout` and is **signed off** as well:
SIGNOFF PASS on run E3 (the ECO stage of commit e437a16), with its own checks passing (equivalence with the
patched RTL, scan shift with the new registers in their chains, four-state, change count).

| target (specification) | limit | revision A (R17) | revision B (E3) |
|---|---|---|---|
| core clock `clk`, slow corner (1.08 V, 125 C), 5% OCV, 0.30 ns setup uncertainty | 115 MHz (8.695 ns) | setup slack +1.723 ns (func), +4.025 ns (shift, 25 MHz) | setup slack +1.407 ns (func), +4.025 ns (shift) |
| fabric clock `hclk`, 0.60 ns setup uncertainty | 50 MHz (20 ns) | met in every mode and corner (flow: +6.1 ns) | met (flow: +5.7 ns) |
| hold at the fast corner (1.32 V, -40 C), 50 ps uncertainty | slack >= 0 | +0.045 ns | +0.104 ns |
| modes | func, shift | both timed at slow, typical and fast | both timed at slow, typical and fast |
| clock slew at register pins | 150 ps at typical | 84 ps worst, 0 of 5,467 pins over | 84 ps worst, 0 of 5,470 pins over |
| `clk` arrival spread over its registers, slow corner, both modes | at most 0.30 ns | 0.223 ns (2.235 to 2.458 ns, 12 to 15 levels) | 0.228 ns (flow) |
| SRAM clock pins ahead of the register mean, slow corner | at least 0.63 ns | 1.029 to 1.051 ns | 1.030 to 1.052 ns (flow) |
| port budgets `sig_` in, `aln_`/`map_` out, AHB | 3.5, 4.0, 9 / 9 ns | met, from the mean clock arrival; port register skew 0.107 ns | met |
| outline (frozen at RTL freeze) | die area at most 3,474,080 um2 | core 2,102.40 x 1,614.06 um, die 2,122.56 x 1,636.74 um (3,474,079 um2) | the same |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 unused | routing check passes with top layer Metal5; clock tree on Metal4 and Metal5 | the same |
| static IR drop per rail, fed where the chip's TopMetal2 straps cross | at most 3% | 0.103% (1.23 mV, VSS), 0.087% (VDD) | 0.103% (1.23 mV, VSS), 0.087% (VDD) |
| power, workload run, typical corner | not stated | 33.1 mW | 33.2 mW |
| frame, four cores, three rounds | at most 130,000 cycles | 114,050 cycles | 114,050 cycles |
| cells | about 31,000 placed | 34,311 synthesized; 41,589 placed (31,951 from synthesis, 9,638 from the flow) | 34,351 synthesized; 41,925 placed |
| revision B disturbance | at most 400 cells added or moved; macros, pins, clock tree and grid frozen | | 340 added, 4 removed, 1 moved by one site, none resized; frozen parts unchanged |
| DRC and LVS | clean | 0 markers (the kit's extra rules not run), LVS pass | 0 markers (the kit's extra rules not run), LVS pass |
| scan | full scan, eight chains | 7 chains of 742 to 748 on `clk`, 243 on `hclk`, all flushed | the new registers in chains 5 (747) and 7 (245), all flushed |

Every figure comes from the sign-off command's report of the named run unless it says flow (the flow's own
extraction) or names a check of the project's. Records are in `runs/`: `runs/r17_closing.rst` for R17, E2 and E3,
`runs/r8_clock_pin_slew.rst` and `runs/r9_clock_tree.rst` for the clock work, `runs/index.rst` for every run.

The size limit: `signoff/saltation.limits.toml` sets `cells = 62000`. That is the specification's ceiling on
synthesized cells, set at twice the estimate because synthesis settings alone move the count, and sign-off compares it
with 32,293 synthesized cells (buffers and ties aside). It does not restate the requirements' estimate of about 31,000
placed cells, which the design exceeds: the placed count is 41,589 at the smallest legal lane count, and no function
was cut and nothing was padded to move it. By class (R17, `make cell-classes`):

| class | cells | class | cells |
|---|---|---|---|
| logic from synthesis | 26,468 | registers (all scan flops) | 5,467 |
| rebuffering and setup repair | 3,262 | tie cells | 2,363 |
| `clk` tree with balance and padding cells | 1,455 | hold repair | 1,011 |
| `scan_en` tree | 786 | slew and load repair | 378 |
| port buffers | 276 | `hclk` tree | 65 |
| reset trees | 44 | clock gates | 14 |

Open, and weaknesses found:

- Tie cells: 2,363 in R17, about three times what the fanout limit needs, because the placement repair splits tie
  nets again by wire length whatever the flow hands it (`runs/r17_closing.rst`).
- The `clk` tree meets its spread with 579 balance and padding cells, at a mean insertion of 2.35 ns and up to 15
  levels (R5: 1.84 ns, 11 levels). Between placements that differ slightly the spread moved by up to 0.07 ns, so the
  margin to 0.30 ns is about that.
- The decks run without the kit's extra rules (sign-off turns them off above 10,000 cells), and density is not
  checked.
- Three mutants of the drawn set survive in R17 and E3 (survivors 17, 23 and 24), which no port-level test tells apart.
  E3 has a fourth, in control logic: `survivor 98 (control): rtl/ingest.v:55: u_ingest.beat_valid is never reset`.
  A beat counts only when `beat_valid` and the reset `ready_last` are both set, and the gated input clock reloads
  `beat_valid` at the same edge at which `ready_last` first rises, so its value from before a reset is never used.
  R17's draw holds the same mutant and the check proved it equivalent there, but in E3 the proof did not conclude.
  Its better test has to look at the register itself. The testbench is locked for the current round of work, so that
  test waits for the next round that may change the testbench. All four are listed with reasons in the plan's
  verification section, and no design change was made to remove them.
- Recovery and removal slack are the flow's own figures (`runs/r17_closing.rst`); sign-off times them within its
  setup and hold checks.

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

For release 1.0 the clean-clone run of 4dcf7b4 took 26 minutes. An earlier one of d43438c (the same files but README.md) took 30 minutes, rebuilt R17 and E3 byte for byte and gave 29 and 30 passed with the sign-off version of that day. Later commits do not change
the layout of commit 8bac102.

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
