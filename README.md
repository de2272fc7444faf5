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

The design is not signed off. The sign-off command's whole runs give
SIGNOFF PASS at fwc_bank (27 checks) and at fwc_top (30 checks) on one
layout set (run r08), but the project's own checks are open on the
parasitics that sign-off extracts, under three `tool:` rows of
`signoff/pending` (below), and the design counts as signed off only when
both pass. The layouts are the bank of commit 199e2bc,
unchanged since, and the top of commit 57f6e25, both rebuilt by `make`.
Release 1.0 is commit cc8b931, tagged v1.0 (see Release 1.0 below).

The project's own checks pass on the flow's parasitics. They also run on
the parasitics that sign-off extracts, and there three items are open as
the tool's (`tool:` rows in `signoff/pending`): core_clk insertion at SS
(382.9 ps against 380), core_clk skew at every corner (62.4 to 81.3 ps
against 60), and flat hold at FF (-5.4 ps on 13 flash read data inputs).
All three come from one cause: sign-off's extraction reads the 0.16 um
wires of the core_clk trunk and H-tree at the default width of 0.032 um,
about three times their resistance, while the GDS draws them 0.160 um
wide. See Open below.

## Targets and results

Each figure names the run it comes from. The layouts are those of run r08:
the bank of commit 199e2bc, unchanged since, and the top of commit 57f6e25,
both rebuilt by `make`. The bank's whole sign-off ran on commit e97d3c8 and
the top's on commit d9b5f60 (run r08). The own checks' figures come from
`make signoff-scripts` on commit cc8b931 (v1.0), on those layouts, once on the flow's
parasitics and once on those of the r08 whole runs; they are recorded in
`runs/r09_release_1_0.rst`. A clean clone of v1.0 gave the same figures
(run r09). The CI figures are from the clean-clone `make ci` run of v1.0,
which passed all 22 steps in 21 minutes. Run records are in `runs/`, with
their commits in `runs/README.rst`.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Link utilization, sustained workload | 100% | 100% (+test=workload; sign-off bench, r08) | met in simulation |
| Read-hit latency to the transmit FIFOs | 11 core cycles | 10 cycles (RTL assertion in every run; a 9-cycle probe fails) | met in simulation |
| Bank merge rate | one store every 2 cycles | RTL assertion, every run | met in simulation |
| core_clk setup at placement | WNS no worse than -37 ps | top +34.2 ps, bank +31.8 ps (r07; placement unchanged in r08) | met |
| Setup and hold, bank, routed | no negative slack | flow: SS setup +8.4 ps, FF hold +10.4 ps; sign-off: setup +7.9 ps, hold +10.9 ps (r08) | met |
| Setup and hold, top, routed | no negative slack | flow after the scan input stage: SS setup +12.1 ps, FF hold +7.5 ps; sign-off +4.5 ps setup, +1.7 ps hold (whole run, r08). Flat over both levels (own check) on the flow's parasitics: worst +6.1 ps setup (func, SS) and +7.3 ps hold (FF); on sign-off's: +8.8 ps setup, -5.4 ps hold at FF on 13 flash read data inputs (r09) | met; flat hold on sign-off's parasitics open as the tool's, see Open |
| core_clk insertion and skew, flat | 380 ps, 60 ps | on the flow's parasitics (own check, r09): 357.6 ps and 43.5 ps at SS, 282.8 / 40.4 ps at TT, 244.6 / 41.5 ps at FF. On sign-off's parasitics, which read the trunk's 0.16 um wires at 0.032 um: 382.9 / 62.4 ps at SS, 321.1 / 72.2 ps at TT, 290.8 / 81.3 ps at FF | met on the flow's parasitics; open as the tool's on sign-off's, see Open |
| rx_clk and tx_clk insertion and skew | 380 ps, 60 ps | at most 184.6 ps insertion and 12.0 ps skew at SS on the flow's parasitics, 185.5 ps and 11.3 ps on sign-off's (own check, r09) | met |
| Gray bus spread and delay | 200 ps, 600 ps | all 16 buses within limits at SS, TT and FF on both parasitics; worst 41.6 ps spread and 151.5 ps delay at SS on the flow's (`doc/reports/gray_bus_report.rst`), 41.1 ps and 151.7 ps on sign-off's (own check, r09) | met |
| SLVT share | 28% or less | bank 6.0%, top 2.8%, flat 3.2% (own check, r08) | met |
| Flat utilization | 62% at RTL freeze | 61.2% of the frozen outline with the placed levels (own check and CI, r08); 65.8% after routing | met at placement |
| Static IR drop | 2.5% summed (1.0% bank, 1.5% top) | bank 0.68% VDD, 0.70% VSS; top 1.19% VDD, 1.37% VSS (sign-off, r08); summed 1.88% VDD, 2.07% VSS (own check, r08). 1.87% VDD at the top in r07 | met |
| Router DRC | 0 | bank 0, top 0 (r08) | met |
| Deck DRC (sign-off) | no marker outside the stock rules | no marker outside the stock rules at either level (whole runs, r08) | met |
| Clock pin slew at TT | 60 ps (kit) | passes at both levels (sign-off clocks check, r08); 50.9 ps worst at the top in the flow's timing of commit 1c7eab8 | met |
| Coverage | 90% of lines and branches | top 99.8% lines and 99.4% branches, bank 100% and 100% (whole runs, r08) | met |
| Mutants | sign-off's bar (85%, 70% in control logic) | bank 29 of 30 and 20 of 20 in control logic (whole run, r08); top 30 of 30 and 20 of 20 (whole run, r08) | met |
| Equivalence | proved | bank netlist proved in CI and by sign-off; top proved by sign-off's equiv check (whole run, r08) | met |
| Cells added after placement, top | (none given) | 130,327 in the final layout against 110,365 placed, 6,759 of them hold buffers, 2,286 of those from the scan input stage (`make cell-classes`, r08); 151,646 and 29,917 in r07 | |
| Sign-off | SIGNOFF PASS at both levels | bank: SIGNOFF PASS, 27 checks (whole run of r08); top: SIGNOFF PASS, 30 checks passed (whole run of r08); the rebuilt check compares the committed hand-off views | met |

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
hand-off views at both levels, a designed core_clk distribution, scan chains
stitched by clock leaf with a scan shift simulation through every chain, the
four-state reset simulation, the project's own sign-off scripts (`make
signoff-scripts`, see `doc/signoff.rst`), the hand-off set with its wrapper
check (`make handoff handoff-check`, see `doc/integration.rst`), the bank's
equivalence with its RTL, coverage and mutants in CI, both levels' whole
sign-off (SIGNOFF PASS, r08), the static drop, the Gray buses, the SLVT
share, flat setup, RTL freeze, and release 1.0 (v1.0, checked from a clean
clone in r09).

Open:

- core_clk insertion and skew, and flat hold at FF, on sign-off's
  parasitics (the three `tool:` rows of `signoff/pending`). Sign-off's
  extraction reads the 0.16 um wires of the core_clk trunk and H-tree at
  the default width of 0.032 um: core_clk_h_clock reads 4398 ohm and
  45.0 fF there, against 1397 ohm and 77.4 fF in the flow's extraction and
  1906 ohm and 77.4 fF when the router's extractor reads the same DEF, and
  the GDS draws the wire 0.160 um wide. On a trial layout with the rule's
  width set to 0.032 um the two extractions agreed within 4% (r09). On
  sign-off's parasitics the top's registers, behind the trunk, arrive late
  against the bank's: 382.9 ps of insertion at SS, skew 62.4, 72.2 and
  81.3 ps at SS, TT and FF, and -5.4 ps of flat hold at FF on 13 flash
  read data inputs. The same checks on the flow's parasitics stand in and
  pass. Sign-off's own top run reads the trunk the same way and passes.
  The trial layout with default-width trunk wires read 434.8 ps and
  127.1 ps at SS on the flow's extraction, so narrowing the wires is no way out;
  a trunk that both extractions read alike needs more repeaters and a
  rebalanced bank branch.
- Hold at sign-off is thin at the top (+1.7 ps, r08).
- The scan input stage pads the shift links that cross clock leaves and
  the first flops behind the scan_in ports with margins (25 and 35 ps) set
  from the gap between the two extractions on two layouts (r08), not from
  a measured bound.

One bank mutant survives the bench, in the fill buffer's pairing search
(`fwc_bank_fill.sv:126`). It changes the result only when one fetched beat
arrives twice, which the flash back end's rules exclude, so no legal input
reaches it. A bank takes read hits at about one every four core cycles,
bound by its four response credits, two to a read; the specification gives
no read rate, and the link rate is met.

Every open check item is in `signoff/pending` with its figure, and the design
review's rows are in `doc/design_review.rst`.

## Release 1.0

Release 1.0 is commit cc8b931, tagged v1.0. It holds the RTL at
OPEN_PAGES = 4 (one bank, 12 SRAM macros), the testbench, the constraints
of both modes, the flow that rebuilds both layouts from these files, the
sign-off configurations, and the hand-off set that `make handoff` builds
in build/handoff: the top's GDS with the bank merged in, the netlists and
SPEF of both levels at SS, TT and FF, stand-alone SDC files for each mode
and corner, the abstract, the timing models at SS, TT and FF, and a
manifest. The text views are committed in `handoff/`, and sign-off's
rebuilt check compares them with fresh ones. `doc/integration.rst` gives
the pin map, clocks, budgets, resets, scan chains, power grid and drop,
and the Gray bus report.

Not signed off: release 1.0 has SIGNOFF PASS at both levels in their
whole runs (r08), and the own checks pass on the flow's parasitics, but
they are open on sign-off's parasitics, where three items stand under
`tool:` rows. Open besides: the thin hold margin at the top, and the scan
input margins.

The release was checked from a clean clone of v1.0 (run r09,
`runs/r09_release_1_0.rst`), outside the project's usual folder, where the
sign-off command's lock check has no locked files to compare and says
N/A; in the project's folder it passes.

- `make signoff`: fwc_bank SIGNOFF PASS (27 checks), fwc_top SIGNOFF PASS
  (30 checks, the rebuilt check comparing the committed hand-off views, and
  the record check within 2% of `runs/signoff.csv`), then the own checks:
  OPEN, 10 items missed on sign-off's parasitics, each in a `tool:` row of
  `signoff/pending`, none missed on the flow's. Every own result file
  equals the one behind this README, and the top's figures equal run r08
  (setup +4.5 ps, hold +1.7 ps, 165.9 mW).
- `make release` (`signoff run ... --release` at each level): fwc_bank
  SIGNOFF PASS (27 checks), fwc_top SIGNOFF PASS (30 checks).
- `make handoff`: the 19 files of the hand-off set; the committed text
  views are byte for byte the built ones, and the GDS differs from the one
  behind this README only in the date fields of its library and structure
  records.
- `make ci` (`.ci/run`): 22 of 22 steps passed.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, coverage and mutants at both levels through sign-off, the flow at full size through detailed routing at both levels, the route, floorplan, SLVT and utilization checks, the early sign-off runs, scan shift, the bank's equivalence and four-state reset checks, and each check's failing case |
| `make flow` | Synthesis, floorplan, power grid, scan and placement, bank first |
| `make routed` | Both levels through clock trees and detailed routing |
| `make gds-top views-top` | Both levels through the ECO, fill, GDS and hand-off views (`mk/bank.mk`, `mk/top.mk` list each stage) |
| `make signoff` | The sign-off command in full at both levels, then the own checks |
| `make release` | The sign-off command with its release bars at both levels, in build/signoff_release |
| `make signoff-scripts` | The own checks alone, on the built layouts |
| `make handoff` | The hand-off set in build/handoff, and `make handoff-check` its wrapper check |
| `make cell-classes` | The top's cells by class and stage |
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
