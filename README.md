# Gavarnie-EC

Gavarnie-EC is the feedback echo canceller and decision-feedback equalizer of an ATSC 8-VSB
on-channel repeater. It takes one 12-bit receive sample per symbol, subtracts the echo of the
repeater's own transmitted symbols (twelve canceller lanes of twelve taps behind a bulk delay of up to
1,000 symbols) and the tail of past decisions (four feedback lanes, 48 taps), slices the result, and
adapts every tap by LMS against the trellis decoder's decisions. It is one flat block with four SRAM
macros on IHP SG13G2, clocked at 140 MHz, with an AHB-Lite port on a 50 MHz fabric clock.

<img src="runs/r29_layout.png" alt="Layout of release 1.7" width="400">

## Targets

Figures of release 1.7, run r29 on commit `59a4654`.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup, slow corner with 5% OCV | 7.142 ns, slack >= 0 | +0.087 ns | r29 | `59a4654` |
| Fabric clock, setup | 20 ns, slack >= 0 | met | r29 | `59a4654` |
| Hold, fast corner | slack >= 0 | +0.048 ns (slow corner +0.193 ns) | r29 | `59a4654` |
| Reset recovery and removal | slack >= 0 | +1.366 ns (slow corner) and +0.098 ns (fast corner) | r29 | `59a4654` |
| Sample interval | 12 cycles | 12 cycles (bench figure) | r29 | `59a4654` |
| Decision latency | at most 5 cycles | 5 cycles (bench figure) | r29 | `59a4654` |
| Size | about 33,000 cells | 33,399 cells, buffers and ties aside (34,995 from synthesis) | r29 | `59a4654` |
| Outline | 1.25:1, at most 2,078,000 um2 | 1,611.36 x 1,288.98 um (2,077,011 um2), 46.37% at floorplan | r29 | `59a4654` |
| Keep-out | southeast, a quarter of the height | 322.2 um square, no cells, nothing routed on Metal1 to Metal4 | r29 | `59a4654` |
| Scan | 8 chains | 7 on clk (1,138 or 1,139 flops), 1 on hclk (80), all flushed | r29 | `59a4654` |
| Slew, capacitance, fanout | within Liberty and SDC limits | met, with the worst memory pin at 0.162 ns against 0.595 ns | r29 | `59a4654` |
| Static IR drop | within 3% per rail | 0.09% (VDD), 0.07% (VSS) | r29 | `59a4654` |
| Power at the workload, typical corner | at most 90.0 mW | 68.16 mW (69.85 mW in release 1.6, 100.34 mW in release 1.4) | r29 | `59a4654` |
| Clock skew of `clk`, slow corner | at most 0.35 ns | 0.263 ns (0.230 ns in release 1.6, 0.670 ns in release 1.4) | r29 | `59a4654` |
| Lane-to-tree routed length | at most 1.5 x Manhattan above 100 um | worst 1.27 of 189 such connections | r29 | `59a4654` |
| Port-register clock arrival (own check) | spread within 300 ps | every group within 120 ps | r29 | `59a4654` |
| Register read overtaken by `rst_n` (own check) | ERROR, or OKAY with the value held | all 204 reads, 68 offsets on each of three registers | r29 | `59a4654` |
| Routing and antennas | no marker, no open, no short | clean | r29 | `59a4654` |
| DRC | clean | clean, the kit's main and extra rules | r29 | `59a4654` |
| LVS | clean | clean | r29 | `59a4654` |

## Status

Release 1.7 is commit `59a4654`, and it is signed off at every target of the specification. `make
signoff` from a clean checkout of that commit, with an empty build folder, rebuilt every stage from
synthesis to GDS and ended in `SIGNOFF PASS`, with the record written by that run, and every one of our
own checks and the read-back of the hand-off views passed (run r29,
[runs/r29_reset_repairs.rst](runs/r29_reset_repairs.rst)). The two checks added with this release,
`make reset-read` and `make memory-resets`, came after that checkout and were run on the same build
folder with the same RTL. The release run of the sign-off command on these results, from a checkout of
`cf82643` (the documents with that record), also ended in `SIGNOFF PASS` with the record compared.

Release 1.7 repairs two faults where one domain's reset met state that the other domain or a memory
still used. A register read overtaken by `rst_n` could complete OKAY with 0, because the core cleared
its read data while the acknowledge was still on its way to the bus side. The read data now has no
reset. And `hresetn` cleared the registers that drive port A of the preload memory asynchronously, so
a window write cut by the reset could land in another word. Those registers now change only at `hclk`
edges. The interface gives the rule for an access overtaken by either reset (design review U1 and U2).

Release 1.6 is commit `dbd258a` (run r28). It brought the designed clock tree (buffers every 300 um,
gates clustered by four, no dummy loads, and a trim of groups and leaves against the timer, runs r26 to
r28 and the specification's section Clock tree), and release 1.5, commit `bf5e4fa` (run r25), the tap
ring of each lane in three banks of four. Together they took power at the workload from 100.34 mW to
69.85 mW and the clock skew from 0.670 ns to 0.230 ns. The breakdown that led to them is run r24. Both
releases were signed off by `make signoff` and by a release run.

The pending list holds three rows, and none is a miss. The sign-off limits plan 66,000 synthesized
cells, twice the size of the block, so the size check allows up to 99,000. The limit is kept as it
stands. The second row lists a gap of the locked bench: no case runs a preload or snapshot in traffic
with idle cycles between passes while a tap word travels, so one mutant of the chain gate survives
(doc/verification.rst). The third, added after the runs of release 1.7, lists the limits of its two new
checks: `make reset-read` sweeps one phase between the clocks, and `make memory-resets` looks only at
the flip-flops that drive the memory port. The integration notes list what the top level must time
with its own port drivers.

Release 1.4 is commit `65a2561`, which `make signoff` rebuilt from an empty build folder in run r22.
Earlier releases: 1.3 is commit `bb25cfb` (run r21), 1.2 is commit `2b395f4` (run r19), and 1.1 is
commit `4248c60` (runs r13 and r14). Release 1.0, commit `af04cc4` (run r10), was not signed off,
because one memory data input was 29 ps over its slew limit.

The RTL of release 1.7 gives 639,733 um2 of standard cells from synthesis, and 46.37% starting
utilization in the outline of 1,611.36 x 1,288.98 um that was fixed at the first RTL freeze
(`adc6110`, 45.61%).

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
| `make ci` | the test command: model self-test and case check, `signoff` lock, design, bench, coverage and mutants, `reset-read` and `memory-resets`, and beside them the flow through placement with `signoff --early` and the floorplan check |
| `make cases` | writes the bench cases in `tests/cases` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow, stage by stage, in `build/flow`, where a stage is redone only when the content of its inputs changes |
| `make check-floorplan` | holds the placed and routed design to the floorplan and scan targets |
| `make lane-nets`, `port-clocks`, `scan-shift`, `xcheck`, `reset-read`, `memory-resets` | our own checks: lane-to-tree routed length, clock arrival at the port registers, the scan shift through every chain, a four-state run after reset, register reads overtaken by `rst_n`, no asynchronously reset flip-flop on port A of the preload memory, each with a `-bad` target that must fail |
| `make views`, `views-check` | the hand-off views (GDS, LEF, Liberty of each corner, netlist, SPEF, SDC of each mode, timing reports), and their read-back. `views-check-bad` must fail |
| `make spef-scale-bad` | a corner copy of a SPEF must scale a unit line in pF and stop on one in fF (run in `make ci`) |
| `make pictures` | the layout picture and the placement picture by unit |
| `make power-breakdown` | power at the workload by clock network, unit and cause, from the last sign-off run |
| `make clock-skew`, `clock-tree` | clock arrival at every `clk` flip-flop by gate, and the tree's cells, slews and timing, on the clock-tree database |
| `make signoff` | every stage from the RTL to GDS, then the sign-off command, our own checks and the views, side by side |

The design is one flat level, so flat timing across a hierarchy does not apply.
