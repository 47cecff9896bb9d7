# SALTATION-FRA

SALTATION-FRA is the Rayleigh-signature registration aligner of a shape-sensing OFDR interrogator. It takes each fiber
core's delay-domain signature from the range-transform neighbor, cross-correlates it segment by segment against that
core's stored reference, fits a continuous delay map, resamples the signature onto the reference over three rounds,
and sends the aligned signature and the delay map to the strain neighbor. It is a flat IHP SG13G2 block with nine
SRAMs, a 115 MHz core clock and an AHB-Lite slave on a 50 MHz fabric clock. Revision A is the block of the
requirements. Revision B adds the edge clamp as a placement ECO, and revision C makes the same change in
metal only, on spare cells. The grade `saltation_150` is revision A at 150 MHz, and the derivative
`saltation_ref1k` holds the four references in two 1024x64 macros on a smaller die.

![Routed layout of revision A, run R62](doc/images/route_small.png)

## Status

Release 1.6 is the current release. All five levels give SIGNOFF PASS on the kit's standard-cell Liberty, also with
`--release` and with the kit's extra drc rules, but the design is not signed off, since three targets of the project's
own checks stay missed and listed in `signoff/pending`. The figures come from the runs named in the table, whose
layouts the clean-clone `make signoff` of 9f509da rebuilt byte for byte.

| target | limit | revision A (R62) | revision B (E11) | revision C (C8) | grade (G16) | derivative (D1) |
|---|---|---|---|---|---|---|
| `clk` setup slack | 115 MHz (8.695 ns); grade 150 MHz (6.667 ns) | +0.234 ns | +0.233 ns | +0.237 ns (patch ends +1.085 ns, flow) | +0.118 ns at 6.667 ns | +0.128 ns |
| `hclk` setup | 50 MHz (20 ns) | met (flow: +6.8 ns) | met (flow: +6.7 ns) | met (flow: +6.2 ns) | met (flow: +6.5 ns) | met (flow: +6.9 ns) |
| hold slack | >= 0 | +0.036 ns | +0.041 ns | +0.036 ns | +0.090 ns | +0.046 ns |
| transition, every net and mode | at most 1.0 ns | 0.875 ns worst | 0.898 ns | 0.966 ns | 0.905 ns | 0.861 ns |
| power, workload, typical corner | at most 29.5 mW (115 MHz) | 25.222 mW | 25.263 mW | 25.277 mW | 30.659 mW (no goal) | 25.595 mW |
| power, shift at 25 MHz and func at the fast corner (flow) | recorded | 23.058 and 26.002 mW | 23.168 and 26.043 mW | 23.222 and 26.057 mW (C7) | 23.128 and 31.570 mW | 20.754 and 26.624 mW |
| `clk` arrival spread | at most 0.30 ns | 0.159 ns | 0.165 ns | 0.183 ns (C7) | 0.178 ns | 0.198 ns |
| `clk` mean insertion | at most 1.8 ns (115 MHz) | 1.780 ns | 1.780 ns | 1.782 ns (C7) | 2.322 ns (no target) | 1.656 ns |
| levels, clock port to register | at most 10; grade 13 | 8 to 10 | 8 to 10 | 8 to 10 | 12 to 13 | 7 to 9 |
| SRAM clock pins ahead of the register mean | 0.63 ns; grade 1.15 ns | 0.903 to 0.924 ns | 0.904 to 0.925 ns | 0.906 to 0.925 ns (C7) | 1.339 to 1.370 ns | 0.864 to 0.928 ns (1024x64 0.928 ns) |
| placed cells | at most 38,000 plus the transition-limit and spare classes | 40,830, less 841 and 2,297: 37,692 | 41,120 | 40,830 (none changed) | 41,485, less 820 and 2,297: 38,368 (no cap) | 39,661, less 799 and 2,107: 36,755 |
| functional tie cells | at most 800 | **827** | 828 | 827 | 827 | 757 |
| hold repair cells | at most 600 | 484 | 485 | 484 | 235 | 253 |
| spare pool | planned grid, allotments and site flops | 102 groups, 1,622 gates, 90 flops, 585 ties; farthest logic 134 um from a cluster | untouched | 393 used, 1,320 left | as revision A | 92 groups, 1,492 gates, 80 flops, 535 ties; farthest 145 um |
| tap paths' setup margin | 3.05 ns in revision A's repairs | +4.275 ns (flow) | +0.979 ns (flow) | +1.085 ns on the patch ends, hold +0.220 ns | not applied | +4.083 ns (flow) |
| port wire, pin to first register | 100 um, AHB 150 um | 0 of 267 ports over | 0 of 267 | **1 of 267 over** (`ahb_hwdata[1]` 178 um) | 0 of 267 (`aln_ready` 78 um) | **1 of 267 over** (`ahb_hwdata[8]` 154 um) |
| change against revision A | B: at most 400 added or moved; C: none | | 297 added, 7 removed, 1 moved, 0 resized | 0 added, removed, moved or resized; 1,049 nets routed, 1,036 rerouted, no clock net; 0 places inside a clock rule's spacing | | |
| outline and pins | release 1.2's abstract; the derivative its own, with release 1.2's north x and pin order | equal (`make abstract-check`) | equal | equal | equal | own abstract equal; north pins at release 1.2's x, all pins 60.48 um lower (`make ref1k-pin-check`) |
| die area | at most 3,474,080 um2; the derivative 3,345,000 um2 | 3,474,079 um2 | the same | the same | the same | 3,333,601 um2 |
| static IR drop per rail | at most 3%, block's share 0.5% | 0.303% (sign-off); 0.324% at the fast corner's power (flow) | 0.243% (sign-off) | 0.303% (sign-off) | 0.390% (sign-off) | 0.292% (sign-off); 0.308% at the fast corner's power (flow) |
| frame, four cores, three rounds | at most 130,000 cycles | 114,050 cycles | 114,050 cycles | 114,050 cycles | 114,058 cycles | 114,050 cycles |
| DRC and LVS | clean, main and extra rules | 0 markers, LVS pass | the same | the same | the same | the same |

Setup and the clock figures are taken at the slow corner (1.08 V, 125 C) with 5% OCV and the specification's
uncertainty, hold at the fast corner (1.32 V, -40 C). A figure is the sign-off command's for the named run unless it
is marked flow or names a check of the project. C7 marks release 1.4's revision C, whose checks C8 repeats in the clean-clone run.
Since release 1.6 sign-off reads the kit's standard-cell Liberty (revision 0.1.4), as the flow and the views do; up to
release 1.5 it read the flow platform's older copy, about 0.4 ns kinder to the worst path (run record T1).

## Open items

Missed and listed in `signoff/pending`:

- `tie_cells`: 827 functional tie cells against 800 on revisions A, B and C and the grade (the derivative has 757).
- `revc_port_paths`: revision C's `ahb_hwdata[1]` port wire is 178 um against 150 um.
- `ref1k_port_paths`: the derivative's `ahb_hwdata[8]` port wire is 154 um against 150 um; three attempts (D2 to D4) fixed the bus but broke other ports.

Weaknesses found:

- Revisions A, B and C and the derivative extract on the estimate's via resistances, so the flow reads wire-heavy paths up to 60 ps better than sign-off.
- The derivative's mutant that enables both macros on every correlator read survives, since only power shows it.
- Mutants 23, 24 and 99 survive the locked testbench, for the reasons given in the plan.
- Only the flow's own count guards revision C's held clock nets' spacing (0 places on C8), and its rerouted net `_21530_` has a loop.
- The tap allotment's join spares stand up to 65 um from their tap registers.
- The spare pool is 5.6% of revision A's placed cells, the grid alone 3.6%.
- Hold at the SRAM data inputs is the thinnest margin (+0.036 ns on R62 at `u_ref2`'s `A_DIN[61]`).
- The transition-limit class is an upper estimate, and the grade keeps 225 buffers that the surplus check counts as surplus (G13: 38).
- Three nets of the AHB response path detour (up to 1,273 um for a 597 um half-perimeter) and keep +6.4 ns of slack.
- Shift and fast-corner power come from the flow's own analysis, which reads about 4 mW less than sign-off at the typical corner.
- The block carries no metal fill, so the kit's density rules were not run.

## Building and signing off

| command | what it does |
|---|---|
| `make ci` | the test command: function checks and mutants, revision A, the grade and the derivative through placement with their target and early checks, equivalence, four-state, scan shift and ECO checks; ends with `N passed, N failed` |
| `make signoff` | every level from a clean checkout to GDS and views, each with the sign-off command and the project's own checks |
| `make flow-signoff`, `make signoff-a` | revision A's layout in `build/flow/`; its sign-off on `saltation` |
| `make revb-layout`, `make revb-signoff` | revision B's ECO in `build/eco/`; its sign-off on `saltation_revb` |
| `make revc-layout`, `make revc-signoff` | revision C on spare cells in `build/revc/`; its sign-off on `saltation_revc` |
| `make grade-layout`, `make grade-signoff` | the grade in `build/grade/` (`flow/settings_150.tcl`); its sign-off on `saltation_150` |
| `make ref1k-layout`, `make ref1k-signoff` | the derivative in `build/ref1k/`; its sign-off on `saltation_ref1k` |
| `make views` | hand-off views of revisions A and B (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC by mode) |

`make grade-TARGET` and `make ref1k-TARGET` run any target on the grade or the derivative. The project's own checks
also run alone, for example `make clock-figures`, `make port-paths` or `make spare-pool`. `build/` may be a link to
a cache folder, since everything in it is rebuilt from committed files.

## Tools

The project needs the installed tools of this machine: the `signoff` command (the project's sign-off), OpenROAD,
Yosys, Verilator, KLayout, the IHP SG13G2 kit in `$PDK_ROOT` and the flow scripts in `$FLOW_HOME`, and the team's
synthesis, layout, simulation and equivalence tools listed with their versions in `tools/README.rst`.

## Releases

A release pairs one run of each level that gave SIGNOFF PASS, checked together by `make signoff` on a clean clone of the
"checked on" commit, from which it is rebuilt. Each release's record in `runs/` gives its check.

| release | runs | checked on | verdicts | minutes |
|---|---|---|---|---|
| 1.0 | R17, E3 | 4dcf7b4 | both pass | 26 |
| 1.1 | R34, E4 | 7fb2ae7 | both pass; tie and hold cells missed | 24 |
| 1.2 | R43, E5 | dc039fe | both pass, drc extra rules; ties missed; north pins moved | 65 |
| 1.3 | R58, E8, G11 | 5f176dc | three pass; two misses listed | 47 |
| 1.4 | R62, E11, C7, G13 | f699e20 | four pass; three misses listed | 52 |
| 1.5 | R62, E11, C8, G13, D1 | 10e9870 | five pass; four misses listed | 99 |
| 1.6 | R62, E11, C8, G16, D1 | 9f509da | five pass on the kit's Liberty; three misses listed | 83 |
