# Gavarnie-EC

Gavarnie-EC is the feedback echo canceller and decision-feedback equalizer of an ATSC 8-VSB
on-channel repeater. It takes one 12-bit receive sample per symbol, subtracts the echo of the
repeater's own transmitted symbols (twelve canceller lanes of twelve taps behind a bulk delay of up to
1,000 symbols) and the tail of past decisions (four feedback lanes, 48 taps), slices the result, and
adapts every tap by LMS against the trellis decoder's decisions. It is one flat block with four SRAM
macros on IHP SG13G2, clocked at 140 MHz, with an AHB-Lite port on a 50 MHz fabric clock.

![Layout of run r05](runs/r05_layout.png)

The design is specified in [doc/specification.rst](doc/specification.rst) and
[doc/interface.rst](doc/interface.rst); the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), verification in
[doc/verification.rst](doc/verification.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs are listed in [runs/index.rst](runs/index.rst).

## Status

The design is not signed off. The RTL, reference model, testbench and constraints are complete at
full size, and run r05 took the design from synthesis to GDS and through the sign-off command. Its
misses stand in [signoff/pending](signoff/pending): 9 setup endpoints at -0.40 ns, 2 hold endpoints at
-5 ps, the capacitance on 16 outputs of the preload memory, one Metal5 short (also LVS's one short),
524 TV1.a DRC markers and one scan chain that ends on a synchronizer's first stage. Each has a fix committed after r05 that has not been rerun yet,
and the RTL is not frozen until it has. The figures below are from r05 (RTL `60366db`, flow `472115e`)
unless a row says otherwise.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup, slow corner with 5% OCV | 7.142 ns, slack >= 0 | -0.401 ns, 9 of 16,341 endpoints | r05 |
| Fabric clock, setup | 20 ns, slack >= 0 | met | r05 |
| Hold, fast corner | slack >= 0 | -0.005 ns, 2 endpoints (slow corner +0.083 ns) | r05 |
| Reset recovery and removal | slack >= 0 | +0.100 ns and +0.697 ns | r05 |
| Sample interval | 12 cycles | 12 cycles (bench figure) | bench, `adc6110` |
| Decision latency | at most 5 cycles | 5 cycles (bench figure) | bench, `adc6110` |
| Size | about 33,000 cells | 32,250 cells, buffers and ties aside | r05 |
| Outline | 1.25:1 at 46% | 1611.36 x 1288.98 um, 45.68% at floorplan | r05 |
| Keep-out | southeast, a quarter of the height | 322.2 um square, no cells, nothing routed on Metal1 to Metal4 | r05 |
| Scan | 8 chains | 7 on clk (1,138 or 1,139 flops), 1 on hclk (77), all flushed | r05 |
| Static IR drop | within 3% per rail | 0.138% (VDD), 0.149% (VSS) at 119.4 mW | r05 |
| Lane-to-tree routed length | at most 1.5 x Manhattan above 100 um | worst 1.15 of 207 such connections | r05 |
| Routing | no marker, no open, no short | 0 markers, 0 opens, 1 short | r05 |
| DRC | clean | 524 TV1.a markers (Metal5 straps over rails), every other rule clean | r05 |
| LVS | clean | 1 short (the same Metal5 strap), every other item clean | r05 |

Bench, coverage and mutants pass on the current RTL: every bench run passes, coverage reaches the 90%
line and branch targets, and the mutation check catches 29 of 30 mutants over all modules and 18 of 20
in control logic. The survivors change no output at the ports and are explained in
[doc/verification.rst](doc/verification.rst).

## Tools

The project needs, as installed on the build machine: the `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`), the
IHP SG13G2 kit (`PDK_ROOT`), Verilator, Icarus Verilog, KLayout, GNU make and Python 3 (standard
library only).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and case check, `signoff` lock, design, bench, coverage and mutants, and beside them the flow through placement with `signoff --early` and the floorplan check |
| `make cases` | writes the bench cases in `tests/cases` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow, stage by stage, in `build/flow` |
| `make check-floorplan` | holds the placed and routed design to the floorplan and scan targets |
| `make lane-nets`, `port-clocks`, `scan-shift`, `xcheck` | our own checks: lane-to-tree routed length, clock arrival at the port registers, the scan shift through every chain, a four-state run after reset; each has a `-bad` target that must fail |
| `make views` | the hand-off views: GDS, LEF, Liberty of each corner, netlist, SPEF, SDC of each mode, timing reports |
| `make signoff` | every stage from the RTL to GDS, then the sign-off command and all our own checks |

The design is one flat level, so flat timing across a hierarchy does not apply.
