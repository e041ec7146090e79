# Gavarnie-EC

Gavarnie-EC is the feedback echo canceller and decision-feedback equalizer of an ATSC 8-VSB
on-channel repeater. It takes one 12-bit receive sample per symbol, subtracts the echo of the
repeater's own transmitted symbols (twelve canceller lanes of twelve taps behind a bulk delay of up to
1,000 symbols) and the tail of past decisions (four feedback lanes, 48 taps), slices the result, and
adapts every tap by LMS against the trellis decoder's decisions. It is one flat block with four SRAM
macros on IHP SG13G2, clocked at 140 MHz, with an AHB-Lite port on a 50 MHz fabric clock.

<img src="runs/r12_layout.png" alt="Layout of run r12" width="400">

The design is specified in [doc/specification.rst](doc/specification.rst) and
[doc/interface.rst](doc/interface.rst); the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), verification in
[doc/verification.rst](doc/verification.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs are listed in [runs/index.rst](runs/index.rst).

## Status

Release 1.1 is commit `4248c60`, and it is signed off. Its database is that of run r12 (commit
`d633323`), the first in which every memory input has a buffer beside the memory, which cleared the
one miss of release 1.0 (the slew at a data input of the preload memory). `make signoff` from a clean
checkout of `c201480` (run r13) ends in `SIGNOFF PASS` with every one of our own checks passing, and
`signoff run --release` from the release commit on the same results ends in `SIGNOFF PASS` too. The
release commit differs from `c201480` only in documents, the wording of two pending rows under our
own keys, one label of `scripts/area_growth.py` and `runs/signoff.csv`. Run r14 repeated
`make signoff` from a clean checkout of `f67a5b0`, which records the release, and it also ends in
`SIGNOFF PASS` (30 checks, the record compared) with our own checks passing. The figures below are
from r13, and the runs are recorded in
[runs/r12_memory_input_buffers.rst](runs/r12_memory_input_buffers.rst) and
[runs/r13_release.rst](runs/r13_release.rst).

One known weakness of the flow stands in [signoff/pending](signoff/pending) under our own key, and
it is not a miss of any check: the ECO routes the clock nets again with every other signal net, so
hold keeps a wide margin there. Run r17 tried an ECO that keeps the clock wires
([runs/r17_eco_clock_wires_kept.rst](runs/r17_eco_clock_wires_kept.rst)). A whole run of the
sign-off command on its database ends in `SIGNOFF PASS`, with 4,305 um2 less cell area and
+0.044 ns of hold, but the patch is not in the flow yet, and `make signoff` with our own checks has
not run on it. The 100 ps setup margin before routing, listed there until run r15, costs no
measurable area ([runs/r15_setup_margin_trial.rst](runs/r15_setup_margin_trial.rst)) and stays.

The RTL is frozen at `adc6110`: 741,832 um2 of standard cells at floorplan in the fixed outline of
1,611.36 x 1,288.98 um, 45.61% starting utilization.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup, slow corner with 5% OCV | 7.142 ns, slack >= 0 | +0.198 ns | r13 |
| Fabric clock, setup | 20 ns, slack >= 0 | met | r13 |
| Hold, fast corner | slack >= 0 | +0.066 ns (slow corner +0.265 ns) | r13 |
| Reset recovery and removal | slack >= 0 | +1.333 ns (slow corner) and +0.170 ns (fast corner) | r13 |
| Sample interval | 12 cycles | 12 cycles (bench figure) | r13 |
| Decision latency | at most 5 cycles | 5 cycles (bench figure) | r13 |
| Size | about 33,000 cells | 31,939 cells, buffers and ties aside (33,308 from synthesis) | r13 |
| Outline | 1.25:1, at most 2,078,000 um2 | 1,611.36 x 1,288.98 um (2,077,011 um2), 45.61% at floorplan | r13 |
| Keep-out | southeast, a quarter of the height | 322.2 um square, no cells, nothing routed on Metal1 to Metal4 | r13 |
| Scan | 8 chains | 7 on clk (1,138 or 1,139 flops), 1 on hclk (77), all flushed | r13 |
| Slew, capacitance, fanout | within Liberty and SDC limits | met; the worst memory pin at 0.184 ns against 0.595 ns | r13 |
| Static IR drop | within 3% per rail | 0.13% (VDD), 0.12% (VSS) | r13 |
| Power at the workload | reported | 100.6 mW at the typical corner, 29.8 mW of it the clock network | r13 |
| Lane-to-tree routed length | at most 1.5 x Manhattan above 100 um | worst 1.19 of 231 such connections | r13 |
| Port-register clock arrival (own check) | spread within 300 ps | every group within 236 ps | r13 |
| Routing and antennas | no marker, no open, no short | clean | r13 |
| DRC | clean | clean, the kit's main and extra rules | r13 |
| LVS | clean | clean | r13 |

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
