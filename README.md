# Gavarnie-EC

Gavarnie-EC is the feedback echo canceller and decision-feedback equalizer of an ATSC 8-VSB
on-channel repeater. It takes one 12-bit receive sample per symbol, subtracts the echo of the
repeater's own transmitted symbols (twelve canceller lanes of twelve taps behind a bulk delay of up to
1,000 symbols) and the tail of past decisions (four feedback lanes, 48 taps), slices the result, and
adapts every tap by LMS against the trellis decoder's decisions. It is one flat block with four SRAM
macros on IHP SG13G2, clocked at 140 MHz, with an AHB-Lite port on a 50 MHz fabric clock.

<img src="runs/r17_layout.png" alt="Layout of the released block" width="400">

## Targets

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup, slow corner with 5% OCV | 7.142 ns, slack >= 0 | +0.203 ns | r22 | `65a2561` |
| Fabric clock, setup | 20 ns, slack >= 0 | met | r22 | `65a2561` |
| Hold, fast corner | slack >= 0 | +0.044 ns (slow corner +0.200 ns) | r22 | `65a2561` |
| Reset recovery and removal | slack >= 0 | +1.333 ns (slow corner) and +0.098 ns (fast corner) | r22 | `65a2561` |
| Sample interval | 12 cycles | 12 cycles (bench figure) | r22 | `65a2561` |
| Decision latency | at most 5 cycles | 5 cycles (bench figure) | r22 | `65a2561` |
| Size | about 33,000 cells | 31,939 cells, buffers and ties aside (33,308 from synthesis) | r22 | `65a2561` |
| Outline | 1.25:1, at most 2,078,000 um2 | 1,611.36 x 1,288.98 um (2,077,011 um2), 45.61% at floorplan | r22 | `65a2561` |
| Keep-out | southeast, a quarter of the height | 322.2 um square, no cells, nothing routed on Metal1 to Metal4 | r22 | `65a2561` |
| Scan | 8 chains | 7 on clk (1,138 or 1,139 flops), 1 on hclk (77), all flushed | r22 | `65a2561` |
| Slew, capacitance, fanout | within Liberty and SDC limits | met, with the worst memory pin at 0.184 ns against 0.595 ns | r22 | `65a2561` |
| Static IR drop | within 3% per rail | 0.11% (VDD), 0.12% (VSS) | r22 | `65a2561` |
| Power at the workload | reported | 100.3 mW at the typical corner, 29.8 mW of it the clock network | r22 | `65a2561` |
| Lane-to-tree routed length | at most 1.5 x Manhattan above 100 um | worst 1.19 of 230 such connections | r22 | `65a2561` |
| Port-register clock arrival (own check) | spread within 300 ps | every group within 236 ps | r22 | `65a2561` |
| Routing and antennas | no marker, no open, no short | clean | r22 | `65a2561` |
| DRC | clean | clean, the kit's main and extra rules | r22 | `65a2561` |
| LVS | clean | clean | r22 | `65a2561` |

## Status

Release 1.4 is commit `65a2561`, and it is signed off. `make signoff` from a clean checkout of that
commit, with an empty build folder, rebuilt every stage from synthesis to GDS and ended in
`SIGNOFF PASS` with the record compared, and every one of our own checks and the read-back of the
hand-off views passed. The release run of the sign-off command on its results also ended in
`SIGNOFF PASS`. Both are run r22, recorded in [runs/r22_release.rst](runs/r22_release.rst). The
design, flow and constraints are those of release 1.3, and the database is the same byte for byte.
Release 1.4 adds the one row of the pending list, which both runs read. A later release run on the
documents of `b98a7f3`, with the same results, also ended in `SIGNOFF PASS` (run r23).

That row is no miss. The sign-off limits plan 66,000 synthesized cells, twice the size of the block,
so the size check allows up to 99,000. The limit is kept as it stands. The integration notes list
what the top level must time with its own port drivers.

Earlier releases: 1.3 is commit `bb25cfb` (run r21), 1.2 is commit `2b395f4` (run r19), and 1.1 is
commit `4248c60` (runs r13 and r14). Release 1.0, commit `af04cc4` (run r10), was not signed off,
because one memory data input was 29 ps over its slew limit.

The RTL is frozen at `adc6110`: 741,832 um2 of standard cells at floorplan in the fixed outline of
1,611.36 x 1,288.98 um, 45.61% starting utilization.

## Documents

The design is specified in [doc/specification.rst](doc/specification.rst) and
[doc/interface.rst](doc/interface.rst). The review of the plan is in
[doc/design_review.rst](doc/design_review.rst), verification in
[doc/verification.rst](doc/verification.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs are listed in [runs/index.rst](runs/index.rst).

## Tools

The project needs, as installed on the build machine: the `signoff` command (the project's sign-off,
in which only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`), the
IHP SG13G2 kit (`PDK_ROOT`), Verilator, Icarus Verilog, KLayout, GNU make, Tcl 8.6 (`tclsh`) and
Python 3 (standard library only).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and case check, `signoff` lock, design, bench, coverage and mutants, and beside them the flow through placement with `signoff --early` and the floorplan check |
| `make cases` | writes the bench cases in `tests/cases` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow, stage by stage, in `build/flow`, where a stage is redone only when the content of its inputs changes |
| `make check-floorplan` | holds the placed and routed design to the floorplan and scan targets |
| `make lane-nets`, `port-clocks`, `scan-shift`, `xcheck` | our own checks: lane-to-tree routed length, clock arrival at the port registers, the scan shift through every chain, a four-state run after reset, each with a `-bad` target that must fail |
| `make views`, `views-check` | the hand-off views (GDS, LEF, Liberty of each corner, netlist, SPEF, SDC of each mode, timing reports), and their read-back. `views-check-bad` must fail |
| `make spef-scale-bad` | a corner copy of a SPEF must scale a unit line in pF and stop on one in fF (run in `make ci`) |
| `make pictures` | the layout picture and the placement picture by unit |
| `make signoff` | every stage from the RTL to GDS, then the sign-off command, our own checks and the views, side by side |

The design is one flat level, so flat timing across a hierarchy does not apply.
