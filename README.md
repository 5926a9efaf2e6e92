# refx: reference exchange

`refx` is the inter-view reference exchange of a multiview broadcast decoder. It holds the reconstructed reference lines of four decoder cores in a four-port banked cache of twelve SRAM macros, returns hits in 8 cycles, holds each read until the producing view has finished the rows it needs, fetches misses over an AXI4 read manager, and issues row jobs to the cores in view-dependency order. It is one flat block in ASAP7 with a 1.0 GHz core clock and an 800 MHz fabric clock. The base stepping is `a0`; the second stepping `b0` is made from the routed `a0` by a metal-only change using spare cells.

![routed a0 layout, M1 to M5](doc/refx_routed.png)

**Status: not signed off.** No sign-off run has given SIGNOFF PASS. The open items are listed in `signoff/pending` and below. CI (`make ci`) passed from a fresh clone in about 11.5 minutes.

## Targets and measured results

Figures come from three runs. `final-a0` is the whole `signoff run signoff/refx.toml` on layout 6, built by `make layout` at commit b0bc736. `final-a0-6b` and `final-a0-6c` are `signoff run -D layout=... --only slack,electrical` (6b also equiv) on the same placement and routing after the ECO stage's hold repair against the shift constraints, with a margin of 2 ps (commit 22fe12e) and 10 ps (commit 9065b58, the layout that `make layout` builds now). The own checks ran on layout 6.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.0 GHz, 30 ps uncertainty | +8.3 ps worst slack (+30.1 ps on layout 6) | final-a0-6c | met |
| fabric clock, setup at SS | 800 MHz, 35 ps uncertainty | met (in the worst figure above) | final-a0-6c | met |
| hold, func, SS / TT / FF | 8 ps uncertainty | +11.7 / +9.7 / +4.1 ps | final-a0-6c | met |
| hold, shift, SS / TT / FF | 8 ps uncertainty | +13.1 / +7.5 / +3.9 ps (layout 6: -18.1 ps at FF) | final-a0-6c | met |
| port budgets, uncertainty, derates | 400 / 450 / 690 ps | sdc, constrained and exceptions pass with ideal clocks; the whole run's audit timed out | ci-early; final-a0 | open |
| slew, capacitance, fanout, port buffers | Liberty and SDC | no violation in either mode at any corner | final-a0, final-a0-6c | met |
| static IR drop | 3% per rail | 1.55% VDD, 1.54% VSS | final-a0 | met |
| signal layers, supply layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, nothing above M7, supply to M9 | final-a0 | met |
| SLVT share | at most 35% of instances | 0.0% | make checks on layout 6 | met |
| outline | about 4:1 from 46% | 3.89:1, 46.0% | make checks on layout 6 | met |
| spare cells | 1.5% of cell area, 30 um | 1.71%, farthest site 22.9 um | make checks on layout 6 | met |
| scan | full scan, 8 chains | 27,690 flops on 8 chains, every chain shifts intact | make checks on layout 6 | met |
| returned lines | 2,000 per kcycle | 2,114 | final-a0 (bench, workload) | met |
| written lines | 1,000 per kcycle | 1,000 | final-a0 (bench, workload) | met |
| hit latency | at most 10 cycles | 8 | final-a0 (bench, latency) | met |
| cell count | about 50,000 (estimate) | 90,901 at the smallest allowed ``WAIT_DEPTH`` | final-a0 | open |
| DRC, LVS | no error beyond a stock block's | 0 markers beyond the stock classes; LVS clean | final-a0 | met |
| equivalence, gate-level simulation | proved, all runs | proved; twelve runs from four starts on both netlists | final-a0 | met |
| mutants, coverage | 26 of 30 and 14 of 20; 90% | 29 of 30 and 20 of 20; 100% lines, 98.8% branches | final-a0 | met |
| sign-off verdict, a0 | SIGNOFF PASS | SIGNOFF FAIL on layout 6: slack (since closed on 6c), clocks, sdc, constrained, exceptions (audit time-out), record | final-a0 | open |
| b0: metal only, spares alone | no change below M1 | layer XOR equal below M1; frozen check passes; 4 tie changes and 12 spare cells (built on layout 6, not yet on 6c) | b0-part, make b0-xor on layout 6 | met |
| b0: needed-row change | at most 30 gates | 0 gates (4 carry ties moved to spare tie-high cells) | doc/eco_b0.rst | met |
| b0: proof and sign-off | equivalent to the patched RTL; SIGNOFF PASS | bench passes with b0 checks; equivalence inconclusive (exit 2); whole run not made | b0-part | open |

## RTL freeze

The RTL is frozen at commit 8aa6a17 (`WAIT_DEPTH` 8), with the status register's ready change of commit 29a0b47 before it. Later changes to the block need a reason from a report, a review or a failing test; stepping `b0` changes the RTL only through the patch `eco/b0.patch`, which make applies to a copy. The outline is fixed with it:

| Item | Value |
|---|---|
| starting utilization | 46.0% (16,644 um2 of cells with scan flip-flops and 12,680 um2 of macros) |
| core | 498.1 x 128.0 um, 63,750 um2, aspect 3.89:1 |
| die | 502.4 x 132.3 um, 66,470 um2 |

The block is one level, so no flat timing across a hierarchy is needed.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: units, pipeline, hazards, clocks, floorplan and its sizes, second stepping |
| [doc/interface.rst](doc/interface.rst) | every port, field, register and rule, resets and their lengths, outcomes where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the test or run that covers each |
| [doc/protocol_models.rst](doc/protocol_models.rst) | the two Murphi models, what they found and what they leave out |
| [doc/integration.rst](doc/integration.rst) | notes for the top-level owner, with the pin order in `doc/refx_pins.csv` |
| [doc/eco_b0.rst](doc/eco_b0.rst) | the `b0` changes as gate lists against the `a0` netlist |
| [runs/README.rst](runs/README.rst) | the table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which one runs each step |

## Building and testing

The project needs the installed sign-off command `signoff` (its verdict is the project's sign-off), the team's synthesis, place-and-route, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` is made by make.

| Command | What it does |
|---|---|
| `make ci` | the test command, which CI runs: sign-off's lock, design, bench and mutant checks beside synthesis and the flow through placement with its checks, equivalence of the placed netlist to the RTL, sign-off's early run on the placed design, and the own checks' bad inputs; ends with one line `ci: N passed, M failed` |
| `make bench` | the testbench's twelve runs through the sign-off command |
| `make layout` | synthesis to the GDS of stepping `a0` |
| `make signoff` | every level from a clean build to GDS, both steppings, the whole sign-off run of each and the own checks |
| `make checks` | the own checks on the final layout: scan shift through all eight chains, the four-state reset check, the SLVT share, spare area and coverage, utilization and outline |
| `make b0-layout b0-xor b0-equiv` | stepping `b0` from the routed `a0`, the layer XOR below M1 against `a0`, and its equivalence to the patched RTL |
| `make handoff` | the hand-off views of a stepping (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, constraints, pin order) |
| `make model` | the two protocol models (needs Debian's `rumur`; not in CI) |

The constraints set no slew limit on clock paths, so no clock-pin slew check of the project's own is needed; sign-off's clocks check measures clock slew at the registers.
