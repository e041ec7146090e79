# Gavarnie-EC

Gavarnie-EC is the feedback echo canceller and decision-feedback equalizer of an ATSC 8-VSB
on-channel repeater. It takes one 12-bit receive sample per symbol, subtracts the echo of the
repeater's own transmitted symbols (twelve canceller lanes of twelve taps behind a bulk delay of up to
1,000 symbols) and the tail of past decisions (four feedback lanes, 48 taps), slices the result, and
adapts every tap by LMS against the trellis decoder's decisions. It is one flat block with four SRAM
macros on IHP SG13G2, clocked at 140 MHz, with an AHB-Lite port on a 50 MHz fabric clock.

<img src="runs/r09_layout.png" alt="Layout of run r09" width="400">

The design is specified in [doc/specification.rst](doc/specification.rst) and
[doc/interface.rst](doc/interface.rst); the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), verification in
[doc/verification.rst](doc/verification.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs are listed in [runs/index.rst](runs/index.rst).

## Status

The design is not signed off yet. Run r09 (flow ``11a9913``, ECO stage ``e7dd942``, from a clean
checkout) passes setup, hold, slew, capacitance and fanout, crossings, routing, LVS, IR drop, power,
the function checks and the view read-back. Two nets break the antenna ratio after the ECO's single
round of repair, and the ECO now repeats the repair (``9ddbd72``); run r10 takes that fix and a wider
hold margin through sign-off. Our own port-clock check finds the registers of the scan ports spread
over 409 ps against its 300 ps bound (sign-off's bound on their distance from the clock's mean
passes). Both stand in [signoff/pending](signoff/pending). The figures below are from r09.

The RTL is frozen at `adc6110`: 741,832 um2 of standard cells at floorplan in the fixed outline of
1,611.36 x 1,288.98 um, 45.61% starting utilization.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup, slow corner with 5% OCV | 7.142 ns, slack >= 0 | +0.198 ns | r09 |
| Fabric clock, setup | 20 ns, slack >= 0 | met | r09 |
| Hold, fast corner | slack >= 0 | +0.001 ns (slow corner +0.121 ns) | r09 |
| Reset recovery and removal | slack >= 0 | +1.301 ns and +0.093 ns | r09 |
| Sample interval | 12 cycles | 12 cycles (bench figure) | r09 |
| Decision latency | at most 5 cycles | 5 cycles (bench figure) | r09 |
| Size | about 33,000 cells | 31,939 cells, buffers and ties aside (33,308 from synthesis) | r09 |
| Outline | 1.25:1, at most 2,078,000 um2 | 1,611.36 x 1,288.98 um (2,077,011 um2), 45.61% at floorplan | r09 |
| Keep-out | southeast, a quarter of the height | 322.2 um square, no cells, nothing routed on Metal1 to Metal4 | r09 |
| Scan | 8 chains | 7 on clk (1,138 or 1,139 flops), 1 on hclk (77), all flushed | r09 |
| Static IR drop | within 3% per rail | 0.10% (VDD), 0.14% (VSS) | r09 |
| Lane-to-tree routed length | at most 1.5 x Manhattan above 100 um | worst 1.41 of 229 such connections | r09 |
| Routing | no marker, no open, no short | clean | r09 |
| Antennas | no net over the ratio | 2 nets over (214 and 419 against 200) | r09 |
| LVS | clean | clean | r09 |
| DRC | clean | clean | r09 |
| Power at the workload | reported | 99.7 mW at the typical corner, 29.1 mW of it the clock network | r09 |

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
