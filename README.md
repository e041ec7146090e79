# Gavarnie-EC

Gavarnie-EC is the feedback echo canceller and decision-feedback equalizer of an ATSC 8-VSB
on-channel repeater. It takes one 12-bit receive sample per symbol, subtracts the echo of the
repeater's own transmitted symbols (twelve canceller lanes of twelve taps behind a bulk delay of up to
1,000 symbols) and the tail of past decisions (four feedback lanes, 48 taps), slices the result, and
adapts every tap by LMS against the trellis decoder's decisions. It is one flat block with four SRAM
macros on IHP SG13G2, clocked at 140 MHz, with an AHB-Lite port on a 50 MHz fabric clock.

<img src="runs/r10_layout.png" alt="Layout of run r10" width="400">

The design is specified in [doc/specification.rst](doc/specification.rst) and
[doc/interface.rst](doc/interface.rst); the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), verification in
[doc/verification.rst](doc/verification.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs are listed in [runs/index.rst](runs/index.rst).

## Status

Release 1.0 is commit `af04cc4`. It is not signed off: `signoff run --release` on its database (run
r10) ends in `SIGNOFF FAIL` with one failed check, the slew at one data input of the preload memory
(0.625 ns against the pin's 0.595 ns at the slow corner). Every other check passes, DRC, LVS, routing,
antennas, timing in both modes at every corner, IR drop, the function checks and the record among
them. Of our own checks, the port-clock check fails on the registers of the scan ports, spread over
409 ps against its own 300 ps bound, while sign-off's bound on their distance from the clock's mean
passes. Both stand in [signoff/pending](signoff/pending) with their causes. The ECO stage now repairs
slew with 10% margin (`f7fb1c0`): run r11 took it through the electrical, slack and antenna checks
only, and the pin still ends at 0.615 ns ([runs/r11_slew_margin.rst](runs/r11_slew_margin.rst)). `make signoff` of r10
ran from the checkout at `9317a4c`, which differs from the release only in documents and `runs/signoff.csv`. The
figures below are from r10 unless a row says otherwise; the release is recorded in
[runs/r10_release.rst](runs/r10_release.rst).

The RTL is frozen at `adc6110`: 741,832 um2 of standard cells at floorplan in the fixed outline of
1,611.36 x 1,288.98 um, 45.61% starting utilization.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup, slow corner with 5% OCV | 7.142 ns, slack >= 0 | +0.212 ns | r10 |
| Fabric clock, setup | 20 ns, slack >= 0 | met | r10 |
| Hold, fast corner | slack >= 0 | +0.092 ns (slow corner +0.289 ns) | r10 |
| Reset recovery and removal | slack >= 0 | +0.638 ns and +0.347 ns | r10 |
| Sample interval | 12 cycles | 12 cycles (bench figure) | r10 |
| Decision latency | at most 5 cycles | 5 cycles (bench figure) | r10 |
| Size | about 33,000 cells | 31,939 cells, buffers and ties aside (33,308 from synthesis) | r10 |
| Outline | 1.25:1, at most 2,078,000 um2 | 1,611.36 x 1,288.98 um (2,077,011 um2), 45.61% at floorplan | r10 |
| Keep-out | southeast, a quarter of the height | 322.2 um square, no cells, nothing routed on Metal1 to Metal4 | r10 |
| Scan | 8 chains | 7 on clk (1,138 or 1,139 flops), 1 on hclk (77), all flushed | r10 |
| Slew, capacitance, fanout | within Liberty and SDC limits | 1 pin over: u_preload A_DIN[24] at 0.625 ns against 0.595 ns | r10 |
| Static IR drop | within 3% per rail | 0.10% (VDD), 0.14% (VSS) | r10 |
| Power at the workload | reported | 99.9 mW at the typical corner, 29.1 mW of it the clock network | r10 |
| Lane-to-tree routed length | at most 1.5 x Manhattan above 100 um | worst 1.41 of 227 such connections | r10 |
| Port-register clock arrival (own check) | spread within 300 ps | scan ports 409 ps, every other group within 229 ps | r10 |
| Routing and antennas | no marker, no open, no short | clean | r10 |
| DRC | clean | clean, the kit's main and extra rules | r10 |
| LVS | clean | clean | r10 |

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow, stage by stage, in `build/flow`; a stage is redone only when the content of its inputs changes |
| `make check-floorplan` | holds the placed and routed design to the floorplan and scan targets |
| `make lane-nets`, `port-clocks`, `scan-shift`, `xcheck` | our own checks: lane-to-tree routed length, clock arrival at the port registers, the scan shift through every chain, a four-state run after reset; each has a `-bad` target that must fail |
| `make views`, `views-check` | the hand-off views (GDS, LEF, Liberty of each corner, netlist, SPEF, SDC of each mode, timing reports), and their read-back; `views-check-bad` must fail |
| `make pictures` | the layout picture and the placement picture by unit |
| `make signoff` | every stage from the RTL to GDS, then the sign-off command, our own checks and the views, side by side |

The design is one flat level, so flat timing across a hierarchy does not apply.
