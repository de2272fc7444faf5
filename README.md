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
run ends in SIGNOFF PASS (r07). The top's whole sign-off on the layout of
commit f43d023 ends in SIGNOFF OPEN: 28 checks pass, and the one open item,
on the pending list, is the static drop on VDD, 1.87% against the top's
1.5%, at the one node where sign-off feeds the bank's 80 mW into the top's
grid (r07). The whole run on the layout before, commit 199e2bc, failed ir,
drc and clocks, and commit f43d023 changed the top's grid and the response
RAMs' clock buffers for them. The own checks miss the core_clk insertion
cap, the drop summed over both levels (2.55% against 2.5%), the flat setup
by 0.2 ps on one flash port input, and the flat utilization after routing;
each is on the pending list.

## Targets and results

Each figure names the run it comes from. The routed bank is from commit
199e2bc and the routed top from the same commit (r07, both rebuilt by
`make`), and the own checks ran on those two layouts unless a row names
commit f43d023, whose top is rebuilt from the same bank and is the one
that `make` builds now. The CI figures are from
clean-clone `make ci` runs of commits 199e2bc and f43d023, which passed all
24 steps in 49 and 52 minutes. Run records are in `runs/`, with their commits in
`runs/README.rst`.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Link utilization, sustained workload | 100% | 100% (+test=workload, commit 9ac8deb) | met in simulation |
| Read-hit latency to the transmit FIFOs | 11 core cycles | 10 cycles (RTL assertion in every run; a 9-cycle probe fails) | met in simulation |
| Bank merge rate | one store every 2 cycles | RTL assertion, every run | met in simulation |
| core_clk setup at placement, top | WNS no worse than -37 ps | +34.2 ps (r07, commit f43d023) | met |
| core_clk setup at placement, bank | WNS no worse than -37 ps | +31.8 ps (r07) | met |
| Setup and hold, bank, routed | no negative slack | flow: SS setup +8.4 ps, FF hold +10.4 ps; sign-off: setup +7.9 ps, hold +10.9 ps (r07) | met |
| Setup and hold, top, routed | no negative slack | commit f43d023: flow after the ECO SS setup +4.8 ps, FF hold +3.2 ps; sign-off +3.5 ps setup, +3.2 ps hold; flat over both levels (own check) every clock, mode and corner met but func core_clk setup at SS, -0.2 ps on 1 endpoint from fb_rd_data[242]. Commit 199e2bc: sign-off setup +11.8 ps, hold +3.1 ps, flat all met (r07) | met in the flow and sign-off, open flat (0.2 ps) |
| core_clk insertion and skew, flat | 380 ps, 60 ps | 447.2 ps insertion and 58.8 ps skew at SS, 352.8 / 49.6 ps at TT, 303.6 / 47.5 ps at FF (own check, r07, commit f43d023; 425.4 ps at SS on commit 199e2bc) | insertion open at SS, skew met |
| rx_clk and tx_clk insertion and skew | 380 ps, 60 ps | at most 180.5 ps insertion and 8.9 ps skew at SS (own check, r07, commit f43d023) | met |
| Gray bus spread and delay | 200 ps, 600 ps | all 16 buses within limits at SS, TT and FF, worst 25.9 ps spread and 144.7 ps delay (own check, r07, commit f43d023, `doc/reports/gray_bus_report.rst`) | met |
| SLVT share | 28% or less | bank 6.0%, top 2.2%, flat 2.7% (own check, r07, commit f43d023) | met |
| Flat utilization | 62% at RTL freeze | 61.2% of the frozen outline after placement (CI, commits 199e2bc and f43d023); 66.7% after routing, with the clock trees, repairs and hold padding (own check, r07, commit f43d023) | met at placement, over after routing |
| Static IR drop | 2.5% summed (1.0% bank, 1.5% top) | bank 0.68% VDD, 0.70% VSS (sign-off, r07); top 2.56% VDD, 0.89% VSS (sign-off, r07, commit 199e2bc); summed 3.24% VDD, 1.59% VSS (own check); top on commit f43d023: 1.87% VDD (sign-off, r07), summed with the bank 2.55% VDD and 1.53% VSS (own check) | met at the bank, open at the top |
| Router DRC | 0 | bank 0, top 0 (r07, both commits) | met |
| Deck DRC (sign-off) | no marker outside the stock rules | bank none (r07); top on commit 199e2bc: V6.S.1-2-3 21,473 and M7.W.2 29 markers; on commit f43d023: none outside the stock rules (whole run, r07) | met on commit f43d023 |
| Clock pin slew at TT | 60 ps (kit) | top on commit 199e2bc: 75.8 ps on 42 pins (sign-off); on commit f43d023: passes (sign-off clocks check, whole run of r07); 40.5 ps worst in the flow's timing | met on commit f43d023 |
| Coverage | 90% of lines and branches | top 99.8% / 99.4%, bank 100% / 100% (CI, commits 199e2bc and f43d023) | met |
| Mutants | sign-off's bar (85%, 70% in control logic) | top 30 of 30 and 19 of 20 in control logic, bank 26 of 30 and 20 of 20 (CI, commits 199e2bc and f43d023) | met |
| Equivalence of the CI flow's netlists with the RTL | proved | bank proved; routed top undecided within its 2,400 s budget (CI, commits 199e2bc and f43d023) | open at the top |
| Sign-off | SIGNOFF PASS at both levels | bank: SIGNOFF PASS, 27 checks passed (whole run of r07 on the layout of commit 199e2bc); top: SIGNOFF OPEN, 28 checks passed, ir open at 1.87% and listed as pending (whole run of r07 on the layout of commit f43d023); on commit 199e2bc: SIGNOFF FAIL, 26 checks passed, ir, drc and clocks failed | bank met, top open |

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
a whole sign-off report of the top with every miss listed, the top's
routing and its timing in its own flow and in sign-off, and RTL freeze.

Open:

- the top's whole sign-off, SIGNOFF OPEN on commit f43d023 with the
  static drop as its one open item. It failed three checks on the layout of
  commit 199e2bc (r07): the static drop on VDD, 2.56% against the top's
  1.5%, at the one point where sign-off feeds the bank's 80 mW into the
  top's grid; the deck's rules V6.S.1-2-3 (21,473 markers) and M7.W.2 (29)
  at the via stacks that joined the top's M6 and M8 straps where they lay
  over each other; and the clock pin slew at TT, 75.8 ps against 60 on 42
  registers, whose leaf buffer also drove a response RAM. Commit f43d023
  joins M6 and M8 through M7 straps, puts M8 at 10.8 um and gives each RAM
  a clock buffer of its own. On that layout clocks and drc pass, and the
  drop is 1.87%, still over the top's 1.5%; a grid with 2.0 um M8 straps
  and M9 at 10 um read 1.61% (r07);
- the flat setup at SS, -0.2 ps on one endpoint from the flash port's
  fb_rd_data[242] on the layout of commit f43d023, whose input delay follows
  the mean register clock of both levels in the flat analysis (the top's
  flow and sign-off, which time the bank by its view, meet);
- the top's core_clk insertion, 447.2 ps against 380 ps at SS, where the
  tree builder reaches the 276 clock gates about 160 ps before the last
  register and delays the rest to match; five kinds of attempt are
  recorded in `runs/`;
- the drop summed over both levels on VDD, 2.55% against 2.5% (own check,
  r07, commit f43d023; 3.24% on commit 199e2bc), which follows the top's
  figure above;
- the flat utilization after routing (66.7%), where the top's clock trees,
  repairs and hold padding add about 40,000 cells;
- the top's equivalence proof, which ends undecided within its budget.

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
