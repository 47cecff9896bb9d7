# SALTATION-FRA

SALTATION-FRA is the Rayleigh-signature registration aligner of a shape-sensing OFDR interrogator. It takes each fiber
core's delay-domain signature from the range-transform neighbor, cross-correlates it segment by segment against that
core's stored reference, fits a continuous delay map, resamples the signature onto the reference over three rounds,
and sends the aligned signature and the delay map to the strain neighbor. It is a flat IHP SG13G2 block with nine
SRAMs, a 115 MHz core clock and an AHB-Lite slave on a 50 MHz fabric clock. Revision A is the block of the
requirements. Revision B adds the edge clamp as a placement ECO, and revision C makes the same change in metal only.
The grade `saltation_150` is revision A at 150 MHz, the derivative `saltation_ref1k` holds the references in two
1024x64 macros, and the derivative `saltation_compact` is revision A's netlist in 10% less die area.

![Routed layout of revision A, run R67](doc/images/route_small.png)
![Routed layout of the compact derivative, run K10](doc/images/route_compact.png)

## Status

The design is signed off when one `make signoff` run gives SIGNOFF PASS at every level with every check of the
project passing and `signoff/pending` empty. That is not yet the case. Release 1.8 (9a685c3) adds the compact
derivative: all six levels give SIGNOFF PASS in one clean-clone `make signoff` with their own checks (the compact
derivative also with `--release`), and four rows stand in `signoff/pending`, each a budget of the project, not a
target of the requirements:

| level (run) | targets of the requirements | open rows (project budgets) |
|---|---|---|
| revision A (R67) | all met | `hold_cells` 675 against 600 |
| revision B (E12) | all met | `hold_cells` 677 |
| revision C (C9) | all met | `hold_cells` 675 |
| grade (G17) | all met | none |
| ref1k derivative (D5) | all met | `ref1k_port_paths`: `ahb_hwdata[8]` 154 um against 150 |
| compact derivative (K10) | all met | `compact_port_paths`: `map_data[1]` 106, `rst_n` 107 um against 100; `compact_cell_cap` 38,065 against 38,000 |

| target | limit | A (R67) | B (E12) | C (C9) | grade (G17) | ref1k (D5) | compact (K10) |
|---|---|---|---|---|---|---|---|
| `clk` setup slack | 115 MHz; grade 150 MHz | +1.021 ns | +1.021 | +1.018 | +0.163 | +0.404 | +1.028 |
| hold slack | >= 0 | +0.084 ns | +0.084 | +0.085 | +0.086 | +0.009 | +0.068 |
| transition | at most 1.0 ns | 0.886 ns | 0.883 | 0.945 | 0.870 | 0.844 | 0.887 |
| power, workload | at most 29.5 mW | 25.30 mW | 25.35 | 25.35 | 30.54 (no goal) | 25.57 | 25.16 |
| static drop per rail | at most 3% | 0.30% | 0.26% | 0.30% | 0.40% | 0.29% | 0.17% |
| `clk` spread, mean insertion | 0.30 ns, 1.8 ns | 0.246, 1.764 ns | 0.245, 1.767 | 0.246, 1.767 | 0.168, 2.167 (none) | 0.256, 1.714 | 0.236, 1.770 |
| levels to a `clk` register | at most 10; grade 13 | 8 to 10 | 8 to 10 | 8 to 10 | 12 to 13 | 7 to 9 | 8 to 9 |
| SRAM clock lead | 0.63 ns; grade 1.15 | 0.812 ns | 0.816 | 0.817 | 1.164 | 0.872 | 0.859 |
| placed cells less classes | at most 38,000 | 37,874 | | | 38,005 (no cap) | 36,807 | **38,065** |
| functional ties | fanout floor plus 1% | 827 (limit 836) | 828 | 827 | 827 | 757 (765) | 827 (836) |
| hold repair cells | budget 600 | **675** | **677** | **675** | 276 | 321 | 468 |
| port wires over | 100 um, AHB 150 um | 0 of 267 | 0 | 0 | 0 | **1** | **2** |
| die area | the level's goal | 3,474,079 um2 | same | same | same | 3,333,601 | 3,124,560 (goal 3,126,600) |
| frame, four cores | at most 130,000 cycles | 114,050 | 114,050 | 114,050 | 114,058 | 114,050 | 114,050 |
| DRC and LVS | clean, main and extra rules | clean | clean | clean | clean | clean | clean |

Setup and clock figures are at the slow corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty, hold
at the fast corner, clock figures on sign-off's extraction. Figures are the sign-off command's for the named run
unless a check of the project is named. Revision B changes 302 cells and revision C none (0 moved or resized). The
abstracts equal release 1.2's (the derivatives their own, `make ref1k-pin-check`, `make compact-pin-check`).
Records: `runs/r67_release_1_7.rst`, `runs/k10_compact.rst`, `runs/g17_sram_lead.rst`.

## Open items

- `hold_cells`: meeting 1.8 ns of insertion cut the SRAM lead from 0.88 to 0.81 ns; four attempts are in the row.
- `ref1k_port_paths` and `compact_port_paths`: detours of multi-load port nets; three attempts each broke other ports.
- `compact_cell_cap`: the compact pool's fewer spare cells leave more in the count; no attempt aimed at it.
- The derivative's hold slack is +0.009 ns, since the last hold repair leaves narrow ends unpadded.
- The flow reads R67's worst path 0.08 ns worse than sign-off (more capacitance on short nets).
- Mutants 23, 24 and 99 and the derivative's macro-enable mutant survive, for the reasons given in the plan.
- Revision C's held clock nets' spacing is guarded by the flow's own count only.
- The CTRL write's register stays on the AHB site flop outside the strip.
- The block carries no metal fill, so the kit's density rules were not run.

## Building and signing off

| command | what it does |
|---|---|
| `make ci` | the test command: function checks and mutants, every level through placement with its target and early checks, equivalence, four-state, scan shift and ECO checks; ends with `N passed, N failed` |
| `make signoff` | every level from a clean checkout to GDS and views, each with the sign-off command and the project's own checks |
| `make flow-signoff`, `make signoff-a` | revision A in `build/flow/`; its sign-off |
| `make revb-signoff`, `make revc-signoff` | revisions B and C in `build/eco/` and `build/revc/` |
| `make grade-signoff`, `make ref1k-signoff`, `make compact-signoff` | the grade, the ref1k and the compact derivative in their own folders |
| `make views` | hand-off views of revisions A and B and the compact derivative |

`make grade-TARGET`, `make ref1k-TARGET` and `make compact-TARGET` run any target on that level. `build/` may be a
link to a cache folder, since everything in it is rebuilt from committed files.

## Tools

The project needs the installed tools of this machine: the `signoff` command (the project's sign-off), OpenROAD,
Yosys, Verilator, KLayout, the IHP SG13G2 kit in `$PDK_ROOT` and the flow scripts in `$FLOW_HOME`, and the team's
synthesis, layout, simulation and equivalence tools listed with their versions in `tools/README.rst`.

## Releases

A release pairs one run of each level that gave SIGNOFF PASS, checked together by `make signoff` on a clean clone of the
"checked on" commit. Each release's record in `runs/` gives its check.

| release | runs | checked on | verdicts | minutes |
|---|---|---|---|---|
| 1.0 to 1.2 | R17, R34, R43 with E3 to E5 | 4dcf7b4, 7fb2ae7, dc039fe | pass; ties missed | 26, 24, 65 |
| 1.3 | R58, E8, G11 | 5f176dc | three pass; two misses listed | 47 |
| 1.4 | R62, E11, C7, G13 | f699e20 | four pass; three misses listed | 52 |
| 1.5 | R62, E11, C8, G13, D1 | 10e9870 | five pass; four misses listed | 99 |
| 1.6 | R62, E11, C8, G16, D1 | 9f509da | five pass on the kit's Liberty; three misses listed | 83 |
| 1.7 | R67, E12, C9, G17, D5 | eab4882, a2f24bc | five pass; two misses listed | 73 + 31 |
| 1.8 | R67, E12, C9, G17, D5, K10 | 9a685c3 | six pass, K10 also with `--release`; four rows listed | 94 |
