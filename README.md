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

The design is **not signed off**. Both levels are routed and have a GDS and
hand-off views. The bank routes clean and meets timing within 0.2 ps. The
top still misses setup, its core_clk insertion cap and skew, and leaves
router violations. The RTL is frozen (see "RTL freeze" below).

## Targets and results

Each figure names the run it comes from. The routed top is from commit
4bbf0fc (r03), the routed bank from commit b11a3fa (r04), the own checks and
the top's whole sign-off ran on those two layouts (r05), and the CI figures
are from a clean-clone `make ci` of commit 5bb7c36, which passed every step in
62 minutes. Run records are in `runs/`, with their commits in
`runs/README.rst`.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Link utilization, sustained workload | 100% | 100% (+test=workload, commit 4064d6a) | met in simulation |
| Read-hit latency to the transmit FIFOs | 11 core cycles | 10 cycles (RTL assertion in every run; a 9-cycle probe fails) | met in simulation |
| Bank merge rate | one store every 2 cycles | RTL assertion, every run | met in simulation |
| core_clk setup at placement, top | WNS no worse than -37 ps | -19.2 ps (placement of the frozen RTL, commit 3561cf5) | met |
| core_clk setup at placement, bank | WNS no worse than -37 ps | +39.1 ps (r02) | met |
| Setup and hold, bank, routed | no negative slack | SS setup -0.2 ps in the flow, +1.6 ps in sign-off; hold +4.9 ps (r04) | open (-0.2 ps in the flow) |
| Setup and hold, top, routed | no negative slack | core_clk WNS -148.6 ps after detailed routing, -397.4 ps after the ECO; hold -43.6 / +4.1 ps (r03). Flat over both levels: SS setup -397.9 ps, FF hold -19.1 ps (own check) | open |
| core_clk insertion and skew, flat | 380 ps, 60 ps | 460.1 ps insertion, 54.6 ps skew at SS, flat over both routed levels (own check, r03 and r04) | insertion open, skew met |
| rx_clk and tx_clk insertion and skew | 380 ps, 60 ps | at most 210.8 ps insertion and 14.8 ps skew at SS, routed (own check, r03) | met |
| Gray bus spread and delay | 200 ps, 600 ps | all 16 buses within limits at SS, TT and FF, worst 81.3 ps spread and 220.7 ps delay (own check on the routed levels of r03 and r04, `doc/reports/gray_bus_report.rst`) | met |
| SLVT share | 28% or less | bank 4.7% (r04), top 2.8% (r03) | met |
| Flat utilization | 62% at RTL freeze | 61.3% on the frozen outline after placement (own check, commit 4f0e307) | met |
| Static IR drop | 2.5% summed (1.0% bank, 1.5% top) | bank 1.64% VDD, 1.71% VSS (r04); top not measured | open |
| Router DRC | 0 | bank 0 (r04), top 66 after the ECO (r03) | open at the top |
| Coverage | 90% of lines and branches | top 99.7% / 99.3%, bank 100% / 100%; passes in CI (commit 5bb7c36) | met |
| Mutants | sign-off's bar | top passes; bank 24 of 30 caught, 26 needed (CI run of commit 5bb7c36) | open at the bank |
| Equivalence of the CI flow's netlists with the RTL | proved | bank proved in 134 s; routed top undecided within its 2,400 s budget (CI run of commit 5bb7c36) | open at the top |
| Sign-off | SIGNOFF PASS at both levels | bank: whole run SIGNOFF FAIL, misses listed (r04); top: whole run on the r03 layout had passed size, structure, design, equiv, placement, grid, crossings, parasitics and corners, with slack, electrical and lvs open, and had not finished the rest when this was written (r05) | open |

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
equivalence with its RTL, coverage and mutants in CI, and RTL freeze.

Open:

- the top's timing after routing, its core_clk insertion and skew, and the
  router violations it leaves;
- the bank's IR drop over the mask macros and its 0.2 ps setup miss;
- the top's equivalence proof, which ends undecided;
- the bank's mutant score (six survivors, listed with their reasons, one of which the bench should catch);
- the rest of the top's whole sign-off (power and IR stopped on a
  configuration error that is now corrected, and several checks had not
  finished), and a repeat of the bank's after its last changes.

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
