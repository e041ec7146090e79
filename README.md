# Gavarnie-EC

Gavarnie-EC is the feedback echo canceller and decision-feedback equalizer of an ATSC 8-VSB
on-channel repeater. It takes one 12-bit receive sample per symbol, subtracts the echo of the
repeater's own transmitted symbols (twelve canceller lanes of twelve taps behind a bulk delay of up to
1,000 symbols) and the tail of past decisions (four feedback lanes, 48 taps), slices the result, and
adapts every tap by LMS against the trellis decoder's decisions. It is one flat block with four SRAM
macros on IHP SG13G2, clocked at 140 MHz, with an AHB-Lite port on a 50 MHz fabric clock.

![Placement of run r02](runs/r02_place.png)

The design is specified in [doc/specification.rst](doc/specification.rst) and
[doc/interface.rst](doc/interface.rst); the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Runs are listed in [runs/index.rst](runs/index.rst).

## Status

The design is not signed off. The RTL, reference model, testbench and constraints are complete at
full size, and the flow has run through clock-tree synthesis. Routing, the GDS and the sign-off run of
every check are open.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, setup | 140 MHz (7.142 ns), WNS >= 0 | -0.76 ns after the clock tree and repair | r03, `dd86c86` |
| Hold, slow and fast corners | >= 0 | met after the clock tree (placement parasitics) | r03, `dd86c86` |
| Sample interval | 12 cycles | 12 cycles (bench figure) | signoff bench, `ebeb5dd` |
| Decision latency | at most 5 cycles | 5 cycles (bench figure) | signoff bench, `ebeb5dd` |
| Size | about 33,000 cells | 40,963 at 16 lanes, so 12 lanes (about 33,300) | r01, `46ef341` |
| Outline | 1.25:1 at 46% | 1583.04 x 1266.30 um, 45.89% | r02, `dd86c86` |
| Keep-out | southeast, 1/4 of the height | 316.6 um square, no cells, Metal1-4 blocked | r02, `dd86c86` |
| Scan | 8 chains | 7 on clk (1,052 or 1,053 flops), 1 on hclk (77) | r02, `dd86c86` |
| Static IR drop | within 3% per rail | not run | |
| Lane-to-tree routed length | at most 1.5 x Manhattan above 100 um | not routed | |
| DRC, LVS | clean | not run | |

Bench, coverage and mutants: every bench run passes, coverage reaches the 90% line and branch
targets, and the mutation check catches 29 of 30 mutants and 18 of 20 in control logic. The three
survivors change no output at the ports; they are listed in
[doc/verification.rst](doc/verification.rst).

## Tools

The project needs, as installed on the build machine: the `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`), the
IHP SG13G2 kit (`PDK_ROOT`), Verilator, Icarus Verilog, KLayout, GNU make and Python 3 (standard
library only).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and case check, `signoff` lock, design, bench and mutants, and beside them the flow through placement with `signoff --early` and the floorplan check |
| `make cases` | writes the bench cases in `tests/cases` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow, stage by stage, in `build/flow` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

The design is one flat level, so flat timing across a hierarchy does not apply.
