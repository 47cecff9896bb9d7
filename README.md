# SALTATION-FRA

SALTATION-FRA is the Rayleigh-signature registration aligner of a shape-sensing OFDR interrogator. It takes each fiber
core's delay-domain signature from the range-transform neighbor, cross-correlates it segment by segment against that
core's stored reference, fits a continuous delay map, resamples the signature onto the reference over three rounds,
and sends the aligned signature and the delay map to the strain neighbor. It is a flat IHP SG13G2 block with nine
SRAMs, a 115 MHz core clock and an AHB-Lite slave on a 50 MHz fabric clock.

![Routed layout of revision A](doc/images/route.png)

## Status

Revision A is **not signed off**. The figures below come from run R5 (the layout of commit 36e1135, sign-off report
kept in `runs/`). The sign-off command ends with SIGNOFF FAIL without the pending list and SIGNOFF OPEN with it: every check but one passes, including DRC, LVS,
setup and hold in both modes at the slow, typical and fast corners, gate-level simulation, equivalence and the RTL
check. The open item is in `signoff/pending` and below. The RTL is frozen; its last change is commit e9b3892, and
after freeze an RTL change needs a reason from a report, a review or a failing test. `make views` builds the hand-off
views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC), and the integration notes (doc/) hold what the chip needs.

Open:

- `clocks`: 644 ps of clock slew at the typical corner on a register clock pin, against 150 ps (14 of
  5,975 register clock pins over). The worst are SRAM mask registers placed on the far side of their bank from their
  clock leaf, so the leaf wire runs round the macro. Four attempts to mend it (runs R2, R4, R6 and R7) are recorded
  in `runs/`.
- Static IR drop is measured with every TopMetal1 stripe fed along its length, which reads low (0.09%). The chip's
  TopMetal2 strap pitch, which sets the real feed points, is not yet stated in the integration notes.
- Revision B (the edge-clamp ECO, sign-off level `saltation_revb`): the RTL and testbench patches are in `eco/` and
  pass that level's lock, design, bench, coverage and mutant checks. Its configuration crossing needs three flops, not
  the two of the plan, because the snapshot's holding register carries the bit as well (`eco/README.rst`). `make
  revb-layout` builds its layout as an ECO on revision A's routed database, with 279 cells added, 4 removed and none
  moved against the limit of 400 (run E1). On R5's database the level passes every layout, logic and timing check but
  `clocks`, which fails on revision A's frozen clock tree with the same 644 ps.
- The placed design has 45,222 cells at the lowest legal lane count (8), above the planned 31,000; synthesis gives
  35,421. The locked size limit (62,000 planned cells) is twice the requirements' figure, which the limit misstates;
  the size check passes either way.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock `clk`, slow corner (1.08 V, 125 C), 5% OCV, 0.30 ns setup uncertainty | 115 MHz (8.695 ns) | setup slack +0.403 ns (func), +2.801 ns (shift, 25 MHz) | R5, sign-off |
| fabric clock `hclk`, 0.60 ns setup uncertainty | 50 MHz (20 ns) | met in every mode and corner (flow: +6.1 ns) | R5, sign-off |
| hold at the fast corner (1.32 V, -40 C), 50 ps uncertainty | slack >= 0 | +0.053 ns | R5, sign-off |
| modes | func, shift | both timed at slow, typical and fast | R5, sign-off |
| port budgets `sig_` in, `aln_`/`map_` out, AHB | 3.5, 4.0, 9 / 9 ns | applied from the mean clock arrival; port register skew 0.165 ns | R5, sign-off |
| outline | about 1.3:1 at 52% starting utilization | core 2,102.40 x 1,614.06 um (1.303:1), 53.2% after the scan swap; die 2,122.56 x 1,636.74 um | R5, flow |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 unused | routing check passes with top layer Metal5 | R5, sign-off |
| static IR drop per rail | at most 3% | 0.09% (estimate: stripes fed along their length) | R5, sign-off |
| frame, four cores, three rounds | at most 130,000 cycles | 114,050 cycles | bench workload |
| cells | about 31,000 | 35,421 synthesized, 45,222 placed | R5 |
| DRC and LVS | clean | 0 markers (extra rules not run), LVS pass | R5, sign-off |
| clock slew at register pins (sign-off bar) | 150 ps at typical | **644 ps, 14 pins over: open** | R5, sign-off |
| scan | full scan, eight chains | 7 x 817-820 on clk, 243 on hclk, all flushed | own scan shift simulation |
| revision B disturbance (ECO on revision A's routed database) | at most 400 cells added or moved; macros, pins, clock tree and grid frozen | 279 added, 4 removed, none moved or resized; frozen parts unchanged | E1, change count and sign-off |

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
| `scripts/` | the project's own checks: layout targets, four-state simulation, scan shift simulation |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification (`plan.rst`, `interface.rst`), design review, integration notes |
| `runs/` | the run table and the records of runs that decided something |
| `eco/` | the revision B patches of the RTL and the testbench, and their record |
