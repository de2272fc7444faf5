# Fluorite-FWC

Fluorite-FWC is a flash window controller for ASAP7 at a 1.35 GHz core clock
(SS, 0.63 V, 100 C). The host reaches it over a four-lane serial link of
64-bit words on recovered clocks. The block keeps open 4 KiB pages of the
flash window in SRAM page buffers, merges 64-byte stores into them with byte
enables, answers line reads, fetches a page from the flash back end when a
read needs bytes that were never written, and drains pages back over a
256-bit valid/ready port. It has two levels: the merge bank `fwc_bank`,
hardened once, and the top `fwc_top`. This build has four open pages
(OPEN_PAGES = 4), so one bank and 12 SRAM macros.

![Routed top level](doc/images/fwc_top_routed.png)

The design is **not signed off** as a whole. Both levels are routed and
have a GDS and hand-off views. The bank is signed off: its whole sign-off
run ends in SIGNOFF PASS (r06). The top routes clean and
meets setup and hold at SS and FF in its own flow. Its whole sign-off
misses setup by 1.2 ps on one endpoint and its static drop, and the own
checks miss its core_clk insertion cap, flat setup by 5.3 ps on one input,
and the flat utilization after routing. The RTL is frozen (see "RTL freeze" below).

## Targets and results

Each figure names the run it comes from. The routed bank is from commit
2d16064 and the routed top from commit 3110d57 (r06, both rebuilt by `make`
from an empty build folder), and the own checks ran on those two layouts.
The CI figures are from a clean-clone `make ci` of commit 617d59e, which
passed all 24 steps in 53 minutes. Run records are in `runs/`, with their
commits in `runs/README.rst`.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Link utilization, sustained workload | 100% | 100% (+test=workload, commit 9ac8deb) | met in simulation |
| Read-hit latency to the transmit FIFOs | 11 core cycles | 10 cycles (RTL assertion in every run; a 9-cycle probe fails) | met in simulation |
| Bank merge rate | one store every 2 cycles | RTL assertion, every run | met in simulation |
| core_clk setup at placement, top | WNS no worse than -37 ps | +20.8 ps (r06) | met |
| core_clk setup at placement, bank | WNS no worse than -37 ps | +46.2 ps (r06) | met |
| Setup and hold, bank, routed | no negative slack | flow: SS setup +2.0 ps, FF hold +5.8 ps; sign-off: setup +4.1 ps, hold +5.5 ps (r06) | met |
| Setup and hold, top, routed | no negative slack | flow after the ECO: SS setup +0.6 ps, FF hold +10.0 ps (r06). Flat over both levels (own check): every clock, mode and corner met but func core_clk setup at SS, -5.3 ps on 5 endpoints from fb_wr_ready | open (flat, 5.3 ps) |
| core_clk insertion and skew, flat | 380 ps, 60 ps | 413.0 ps insertion and 54.2 ps skew at SS, 326.0 / 47.1 ps at TT, 281.0 / 45.3 ps at FF (own check, r06) | insertion open at SS, skew met |
| rx_clk and tx_clk insertion and skew | 380 ps, 60 ps | at most 188.4 ps insertion and 12.5 ps skew at SS (own check, r06) | met |
| Gray bus spread and delay | 200 ps, 600 ps | all 16 buses within limits at SS, TT and FF, worst 39.5 ps spread and 164.4 ps delay (own check, r06, `doc/reports/gray_bus_report.rst`) | met |
| SLVT share | 28% or less | bank 3.0%, top 2.3%, flat 2.4% (own check, r06) | met |
| Flat utilization | 62% at RTL freeze | 61.1% of the frozen outline after placement (CI check, r06); 67.2% after routing, with the clock trees, repairs and hold padding (own check, r06) | met at placement, over after routing |
| Static IR drop | 2.5% summed (1.0% bank, 1.5% top) | bank 0.68% VDD, 0.97% VSS; top 5.39% VDD, 8.98% VSS, in the band under the bank, where no M6 strap reaches an M8 strap (sign-off, r06) | met at the bank, open at the top |
| Router DRC | 0 | bank 0, top 0 (r06) | met |
| Coverage | 90% of lines and branches | top 99.8% / 99.4%, bank 100% / 100% (CI, commit 617d59e) | met |
| Mutants | sign-off's bar (85%, 70% in control logic) | top 30 of 30 and 19 of 20 in control logic, bank 26 of 30 and 20 of 20 (CI, commit 617d59e) | met |
| Equivalence of the CI flow's netlists with the RTL | proved | bank proved; routed top undecided within its 2,400 s budget (CI, commit 617d59e) | open at the top |
| Sign-off | SIGNOFF PASS at both levels | bank: SIGNOFF PASS, 28 checks passed (whole run of r06 on the layout of commit 2d16064); top: the whole run of r06 misses setup by 1.2 ps on one endpoint and the static drop (5.4% and 9.0%), and its other checks that had ended pass (r06) | bank met, top open |

## RTL freeze

The RTL is frozen at commit 3561cf5, with the top's outline fixed at
304.7 x 234.9 um (71,566 um2, 1.30:1), where the placed cells of both levels
and the 12 macros fill 62% of the core. `doc/plan.rst` gives the derivation.
After the freeze, an RTL change needs a reason from a report, a review row or
a failing test. One change followed: commit 57e0dc1 (with 4064d6a) holds the
RTL assertions until the first reset, because the netlist simulations from a
random start fired them at time 0. Synthesis removes that flag, so the
netlists are unchanged.

## Closed and open

Closed: the interface specification and plan, the protocol models, the full
RTL at OPEN_PAGES = 4, the testbench and reference model, the constraints of
both modes at both levels, the flow through routing, ECO, fill, GDS and
hand-off views at both levels, scan chains with a scan shift simulation
through every chain, the four-state reset simulation, the project's own
sign-off scripts (`make signoff-scripts`, see `doc/signoff.rst`), the bank's
equivalence with its RTL, coverage and mutants in CI, the bank's sign-off,
the top's routing and its timing in its own flow, and RTL freeze.

Open:

- the top's core_clk insertion, 413 ps against 380 ps at SS, where the tree
  builder takes 13 to 16 buffer levels from the northeast corner;
- the flat setup miss of 5.3 ps from fb_wr_ready, whose input delay follows
  the mean register clock of both levels in the flat analysis;
- the flat utilization after routing (67.2%), where the top's repairs add
  about 43,000 cells;
- the top's equivalence proof, which ends undecided;
- the top's static drop, 5.4% on VDD and 9.0% on VSS under the bank: the
  top's M6 straps (5.4 um pitch) and M8 straps (20 um pitch) run the same
  way, so they join only where they overlap, and in the band under the
  bank none of them do. M8 straps at four M6 pitches, each laid over an M6
  strap of its own net, would join them everywhere; that has not been run
  yet;
- the top's sign-off setup, 1.2 ps short on one endpoint from the bank's
  rsp_data[156], where the flow's own timing gives +0.6 ps;
- the checks of the top's whole sign-off that had not ended when this was
  written (routing, DRC, clocks, SDC, gate-level simulation, mutants and
  the record). Its DRC takes 149 windows of 4 to 5 minutes each, so the
  whole run needs about six hours with 2 cores, and more cores shorten
  it.

One top mutant survives the bench: lane 2's core-side reset synchronizer
with its second stage never reset (`fwc_reset_sync.sv:17`). It only delays
by one core cycle the effect of an rx_rst_n2 assertion on the lane's read
side, which the interface specification leaves open. The decoder mutant that
survived the CI run of commit a9d9552 (`fwc_decode.sv:147`) is caught since
commit 617d59e (CI, 30 of 30). Four bank
mutants survive, and the bank's score still meets the bar: the parked-read table's full flag (`fwc_bank_park.sv:137`), which the
top leaves unread; the fill buffer's ready condition in the pairing search
(`fwc_bank_fill.sv:126`), which changes only how fast halves are paired; a
bit of the parked-slot report (`fwc_bank_park.sv:79`), whose error only
moves a drain that the bank holds until the slot's fill lines are written;
and the response credit threshold (`fwc_bank.sv:239`), which changes only
the response rate. From their place in the logic they change only a rate
or an output that the top leaves unread; no test for them was written.

Every open sign-off item is in `signoff/pending` with its figure, and the
design review's rows are in `doc/design_review.rst`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, coverage and mutants at both levels through sign-off, the flow at full size through detailed routing at both levels, the route, floorplan, SLVT and utilization checks, the early sign-off runs, scan shift, equivalence and four-state reset checks, and each check's failing case |
| `make flow` | Synthesis, floorplan, power grid, scan and placement, bank first |
| `make routed` | Both levels through clock trees and detailed routing |
| `make gds-top views-top` | Both levels through the ECO, fill, GDS and hand-off views (`mk/bank.mk`, `mk/top.mk` list each stage) |
| `make signoff` | The sign-off command in full at both levels, then the own checks |
| `make signoff-scripts` | The own checks alone, on the built layouts |
| `make readme-picture` | The picture above, from the routed top |
| `make model` | The protocol models (outside CI) |
| `tb/run.sh verilator` | Every testbench run |

`make ci` is what `.ci/run` calls. Results go to `build/`, which you can
make a link to a cache folder.

The project needs the `signoff` command, which is the sign-off, and the
tools listed in `tools/README.rst`, which also says which tool runs each
step. `make model` needs the rumur package.

## Documents

- `doc/plan.rst`: the plan, with units, interfaces, pipeline, sizes and margins
- `doc/interface.rst`: the interface specification, ports, link, registers and resets
- `doc/integration.rst`: integration notes for the chip top
- `doc/constraints.rst`: the constraints and the bank's port budgets
- `doc/signoff.rst`: the project's own sign-off checks
- `doc/reports/gray_bus_report.rst`: every Gray bus with its spread and delay (generated)
- `doc/models.rst`: the protocol models
- `doc/design_review.rst`: the design review table
- `runs/README.rst`: the run table and records
- `tb/README.rst`: the testbench
