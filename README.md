# SALTATION-FRA

SALTATION-FRA is the Rayleigh-signature registration aligner of a shape-sensing OFDR interrogator. It takes each fiber
core's delay-domain signature from the range-transform neighbor, cross-correlates it segment by segment against that
core's stored reference, fits a continuous delay map, resamples the signature onto the reference over three rounds,
and sends the aligned signature and the delay map to the strain neighbor. It is a flat IHP SG13G2 block with nine
SRAMs, a 115 MHz core clock and an AHB-Lite slave on a 50 MHz fabric clock. Revision A is the block of the
requirements. Revision B adds the edge clamp as a placement ECO, and revision C makes the same change in
metal only, on spare cells. The grade `saltation_150` is revision A at 150 MHz, and the derivative
`saltation_ref1k` holds the four references in two 1024x64 macros on a smaller die.

![Routed layout of revision A, run R67](doc/images/route_small.png)

## Status

Release 1.7 is the current release. It lays revision A's base layers out again (R67) and makes revisions B and C, the
grade and the derivative again on them. All five levels give SIGNOFF PASS, also with `--release`, and meet the 1.8 ns
clock insertion on sign-off's extraction, but revisions A, B and C keep a miss of their own in `signoff/pending`
(hold cells over their budget) and the derivative one (a port wire), so the design is not signed off; the grade is.
The figures come from the runs named in the table, whose layouts the clean-clone `make signoff` of eab4882 rebuilt
byte for byte; revision C was signed off again there at a2f24bc, which adds its record.

| target | limit | revision A (R67) | revision B (E12) | revision C (C9) | grade (G17) | derivative (D5) |
|---|---|---|---|---|---|---|
| `clk` setup slack | 115 MHz (8.695 ns); grade 150 MHz (6.667 ns) | +1.021 ns | +1.021 ns | +1.018 ns | +0.163 ns at 6.667 ns | +0.404 ns |
| `hclk` setup | 50 MHz (20 ns) | met (flow: +6.5 ns) | met (flow: +6.4 ns) | met (flow: +6.0 ns) | met (flow: +6.5 ns) | met (flow: +7.0 ns) |
| hold slack | >= 0 | +0.084 ns | +0.084 ns | +0.085 ns | +0.086 ns | +0.009 ns |
| transition, every net and mode | at most 1.0 ns | 0.886 ns worst | 0.883 ns | 0.945 ns | 0.870 ns | 0.844 ns |
| power, workload, typical corner | at most 29.5 mW (115 MHz) | 25.302 mW | 25.346 mW | 25.351 mW | 30.54 mW (no goal) | 25.57 mW |
| power, shift at 25 MHz and func at the fast corner (flow) | recorded | 27.12 and 31.22 mW | 27.19 and 31.27 mW | 27.26 and 31.27 mW | 27.06 and 37.69 mW | 24.53 and 31.65 mW |
| `clk` arrival spread (sign-off's extraction) | at most 0.30 ns | 0.246 ns | 0.245 ns | 0.246 ns | 0.168 ns | 0.256 ns |
| `clk` mean insertion (sign-off's extraction) | at most 1.8 ns (115 MHz) | 1.764 ns | 1.767 ns | 1.767 ns | 2.167 ns (no target) | 1.714 ns |
| levels, clock port to register | at most 10; grade 13 | 8 to 10 | 8 to 10 | 8 to 10 | 12 to 13 | 7 to 9 |
| SRAM clock pins ahead of the register mean (sign-off's extraction) | 0.63 ns; grade 1.15 ns | 0.812 to 0.845 ns | 0.816 to 0.849 ns | 0.817 to 0.850 ns | 1.164 to 1.203 ns | 0.872 to 0.938 ns |
| placed cells | at most 38,000 plus the transition-limit and spare classes | 41,014, less 831 and 2,309: 37,874 | 41,310 | 41,014 (none changed) | 41,128, less 814 and 2,309: 38,005 (no cap) | 39,732, less 806 and 2,119: 36,807 |
| functional tie cells | the fanout floor of the layout's own tie pins plus 1% | 827 (floor 827, limit 836) | 828 | 827 | 827 | 757 (floor 757, limit 765) |
| hold repair cells | budget 600 | **675** | **677** | **675** | 276 | 321 |
| spare pool | planned grid, allotments and site flops | 103 groups, 1,631 gates, 90 flops, 588 ties; farthest logic 134 um from a cluster | untouched | 402 used, 1,319 left | as revision A | 93 groups, 1,501 gates, 80 flops, 538 ties; farthest 145 um |
| tap paths' setup margin | 3.05 ns in revision A's repairs | +4.571 ns (flow) | +1.895 ns (flow) | +2.105 ns on the patch ends, hold +0.198 ns (flow) | not applied | +4.113 ns (flow) |
| port wire, pin to first register | 100 um, AHB 150 um | 0 of 267 ports over | 0 of 267 | 0 of 267 (`ahb_hwdata[1]` 77 um) | 0 of 267 (`aln_ready` 76 um) | **1 of 267 over** (`ahb_hwdata[8]` 154 um) |
| change against revision A | B: at most 400 added or moved; C: none | | 302 added, 6 removed, 0 moved, 0 resized | 0 added, removed, moved or resized; 1,077 nets routed, 1,055 rerouted, no clock net; 0 places inside a clock rule's spacing | | |
| outline and pins | release 1.2's abstract; the derivative its own, with release 1.2's north x and pin order | equal (`make abstract-check`) | equal | equal | equal | own abstract equal; north pins at release 1.2's x, all pins 60.48 um lower (`make ref1k-pin-check`) |
| die area | at most 3,474,080 um2; the derivative 3,345,000 um2 | 3,474,079 um2 | the same | the same | the same | 3,333,601 um2 |
| static IR drop per rail | at most 3%, block's share 0.5% | 0.302% (sign-off); 0.322% at the fast corner's power (flow) | 0.256% (sign-off) | 0.302% (sign-off) | 0.396% (sign-off) | 0.294% (sign-off); 0.311% at the fast corner's power (flow) |
| frame, four cores, three rounds | at most 130,000 cycles | 114,050 cycles | 114,050 cycles | 114,050 cycles | 114,058 cycles | 114,050 cycles |
| DRC and LVS | clean, main and extra rules | 0 markers, LVS pass | the same | the same | the same | the same |

Setup and the clock figures are taken at the slow corner (1.08 V, 125 C) with 5% OCV and the specification's
uncertainty, hold at the fast corner (1.32 V, -40 C). A figure is the sign-off command's for the named run unless it
is marked flow or names a check of the project. The clock figures are judged on sign-off's extraction, where R62
read 1.813 ns. Shift and fast-corner power come from the drop analysis, which counts power as sign-off does.

## Open items

Missed and listed in `signoff/pending`:

- `hold_cells`: 675 hold cells on R67 (E12 677, C9 675) against 600. Meeting 1.8 ns of insertion cut the SRAM lead from 0.88 to 0.81 ns; four attempts are in the row.
- `ref1k_port_paths`: the derivative's `ahb_hwdata[8]` wire is 154 um against 150 um, as in D1; three attempts (D2 to D4) broke other ports.

Weaknesses found:

- The derivative's hold slack is +0.009 ns, since the last hold repair leaves narrow ends unpadded.
- The flow reads R67's worst path 0.08 ns worse than sign-off (more capacitance on short nets).
- Revision C's stage needed a 200 um reach, spare buffers on patch nets over 300 um and a fixed hash seed on the respun base.
- The derivative's mutant that enables both macros on every correlator read survives, since only power shows it.
- Mutants 23, 24 and 99 survive the locked testbench, for the reasons given in the plan.
- Only the flow's own count guards revision C's held clock nets' spacing.
- The pool is 5.6% of revision A's placed cells; tap join spares stand up to 65 um from their registers.
- The CTRL write's register stays on the AHB site flop outside the strip.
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
| 1.7 | R67, E12, C9, G17, D5 | eab4882, a2f24bc | five pass; two misses listed | 73 + 31 |
