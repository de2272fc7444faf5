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

The design is signed off at both levels on the layouts of run r11: the
sign-off command's whole runs of run r12, on the testbench of commit
e104472, give SIGNOFF PASS at fwc_bank (27 checks) and at fwc_top (30
checks), and the project's own checks pass on the parasitics that sign-off
extracts and on the flow's, with nothing open (`make signoff-scripts`,
r12). The whole runs were started by hand with `--record`, which writes
`runs/signoff.csv`. Run r12 added a bench step for each of two one-line
RTL changes that every run passed (a flash port that takes a third command
while its back end holds two, and a flit start test that never matches
8'hFE), and a CI step that requires both to fail; no RTL or layout changed
(`runs/r12_bench_faults.rst`, design review rows B1 and B2). Run r11 laid the top out again
from RTL that mends five faults found at the block's ports after release
1.1: a replay that left out the oldest unacknowledged DATA flit, a replay
that carried another read's data, a link that stood still until
REPLAY_TIMEOUT with every flit buffer free, a configuration read that
counted a malformed slot behind it, and a bank assertion that fired on legal
input. The read-hit latency check was also restated so that a late step
fails it (`runs/r11_replay_and_control_repairs.rst`, design review rows P1
to P6). Release 1.1 is commit 29b553f, tagged v1.1.1, with the earlier RTL
and the layouts of run r10 (see Release 1.1 below).

## Targets and results

Each figure names the run it comes from. The layouts are those of run r11,
built by `make`: the top from commit efe6017, and the bank as in run r10,
since its netlist is unchanged; run r12 rebuilt both from an empty cache
into the same hand-off views. The whole sign-off runs started by hand with
`--record` ran on those layouts in r11 (the bank's on commit 22817ea, the
top's on commit e6df596) and again in r12 on commit 68df9a4, with the
hand-off views of that layout; every figure of the two is the same. The
own checks' figures come from `make signoff-scripts` on the same layouts
and on the parasitics of those whole runs; they are recorded in
`runs/r11_replay_and_control_repairs.rst`, and r12's run printed each of
those lines again. The CI figures are from the clean-clone `make ci` run
of commit 68df9a4 (23 of 23 steps passed in 26 minutes, beside the whole
sign-off runs, r12). Run records are in `runs/`, with their commits in
`runs/README.rst`.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Link utilization, sustained workload | 100% | 100% (+test=workload in sign-off's bench check, whole runs r11 and r12, `runs/signoff.csv`) | met in simulation |
| Read-hit latency to the transmit FIFOs | 11 core cycles | 11 cycles from the core_clk edge at which the flit's last beat leaves alignment to the edge that writes the response's first beat into the lane FIFOs, with no cycle to spare (RTL assertion read_hit_latency in every run, 42 uncontended reads judged in +test=latency; the same run's deadline at tx_data, worst 25.69 of 25.69 core cycles, r11) | met in simulation |
| Bank merge rate | one store every 2 cycles | RTL assertion, every run | met in simulation |
| core_clk setup at placement | WNS no worse than -37 ps | top +26.3 ps (r11), bank +31.8 ps (r10) | met |
| Setup and hold, bank, routed | no negative slack | flow: SS setup +22.2 ps, FF hold +9.5 ps (r10, whose bank layout r11 keeps); sign-off: setup +17.8 ps, hold +9.6 ps (whole runs, r11 and r12) | met |
| Setup and hold, top, routed | no negative slack | flow, final: SS setup +8.1 ps, hold +7.8 ps; sign-off +11.5 ps setup, +6.7 ps hold (whole runs, r11 and r12). Flat over both levels (own check): on sign-off's parasitics +8.3 ps setup (func, SS) and +6.8 ps hold (FF, both modes); on the flow's +6.7 ps and +7.8 ps (r11) | met |
| core_clk insertion and skew, flat | 380 ps, 60 ps | on sign-off's parasitics (own check, r11): 359.2 ps and 52.3 ps at SS, 299.6 / 45.9 ps at TT, 270.9 / 46.2 ps at FF; on the flow's: 356.4 / 51.8, 296.8 / 45.4, 267.9 / 48.3 ps. The design's aim of 50 ps of skew is missed at SS by 2.3 ps; its aim of 360 ps of insertion is met | met |
| rx_clk and tx_clk insertion and skew | 380 ps, 60 ps | at most 186.1 ps insertion and 10.4 ps skew at SS on the flow's parasitics, 186.9 ps and 8.2 ps on sign-off's (own check, r11) | met |
| Gray bus spread and delay | 200 ps, 600 ps | all 16 buses within limits at SS, TT and FF on both parasitics; worst 48.0 ps spread and 157.9 ps delay at SS on the flow's (`doc/reports/gray_bus_report.rst`), 48.6 ps and 156.0 ps on sign-off's (own check, r11) | met |
| SLVT share | 28% or less | bank 6.0%, top 2.9%, flat 3.3% (own check, r11) | met |
| Flat utilization | 62% at RTL freeze | 61.1% of the frozen outline with the placed levels (own check, r11); 65.7% after routing | met at placement |
| Static IR drop | 2.5% summed (1.0% bank, 1.5% top) | bank 0.68% VDD, 0.70% VSS; top 1.11% VDD, 0.97% VSS (sign-off, r11 and r12); summed 1.79% VDD, 1.68% VSS (own check, r11) | met |
| Router DRC | 0 | bank 0 (r10, the same layout), top 0 (r11) | met |
| Deck DRC (sign-off) | no marker outside the stock rules | no marker outside the stock rules at either level (whole runs, r11 and r12) | met |
| Clock pin slew at TT | 60 ps (kit) | passes at both levels: 41.2 ps at the top, 36.4 ps in the bank (sign-off clocks check, whole runs, r11 and r12) | met |
| Coverage | 90% of lines and branches | top 99.8% lines and 99.4% branches, bank 100% and 100% (whole runs, r11 and r12) | met |
| Mutants | sign-off's bar (85%, 70% in control logic) | bank 29 of 30 and 20 of 20 in control logic; top 30 of 30 and 20 of 20 in control logic (whole runs, r11 and r12, the bench of r12 with its two new steps) | met |
| Equivalence | proved | bank netlist proved equal to the RTL in CI and by sign-off; top final netlist proved equal to the synthesised one by sign-off's equiv check. Sign-off's rtl check at the top proves 43,254 of 43,382 registers equal to the RTL; the 128 CRC state bits of the flit receiver rest on 64 random runs of 20,000 cycles with no difference (whole run, r12) | met for the netlists; the top's match with the RTL is not a full proof |
| Cells added after placement, top | (none given) | 129,178 in the final layout against 110,582 placed, 4,655 of them hold buffers and none from the scan input stage (`make cell-classes`, r11); 129,182, 4,911 and 0 in r10 | |
| Sign-off | SIGNOFF PASS at both levels, own checks passing | bank: SIGNOFF PASS, 27 checks; top: SIGNOFF PASS, 30 checks, the rebuilt check comparing the committed hand-off views, gatesim 24 of 24 (whole runs, r11 and r12); own checks PASSED on both extractions, with the scan shift at both levels and the four-state bench on the final netlists (r11 and r12) | met |

## RTL freeze

The RTL is frozen at commit 3561cf5, with the top's outline fixed at
304.7 x 234.9 um (71,566 um2, 1.30:1), where the placed cells of both levels
and the 12 macros fill 62% of the core. `doc/plan.rst` gives the derivation.
After the freeze, an RTL change needs a reason from a report, a review row or
a failing test. Two changes followed. Commit 57e0dc1 (with 4064d6a) holds the
RTL assertions until the first reset, because the netlist simulations from a
random start fired them at time 0; synthesis removes that flag, so the
netlists are unchanged. Commits 1dbfa77 and 742d818 mend the faults of
design review rows P1 to P6, each for a testbench check that fails on the
RTL before them (run r11). The bank's netlist is unchanged by them, the
top's synthesis gives 99,346 cells, and the outline stays.

## Closed and open

Closed: the interface specification and plan, the protocol models, the full
RTL at OPEN_PAGES = 4, the testbench and reference model, the constraints of
both modes at both levels, the flow through routing, ECO, fill, GDS and
hand-off views at both levels, a designed core_clk distribution on wires
that both extractions read as drawn, scan chains stitched by clock leaf
with a scan shift simulation through every chain, the four-state reset
simulation on the RTL and on the final netlists, the project's own sign-off
scripts (`make signoff-scripts`, see `doc/signoff.rst`), the hand-off set
with its wrapper check (`make handoff handoff-check`, see
`doc/integration.rst`), the bank's equivalence with its RTL, coverage and
mutants, both levels' whole sign-off (SIGNOFF PASS, r11 and r12) and their
release bars (`make release`, SIGNOFF PASS at both levels, r11 and r12), the static drop,
the Gray buses, the SLVT share, flat setup and hold on both extractions, RTL
freeze, releases 1.0 (v1.0) and 1.1 (v1.1.1, commit 29b553f), the
clean-clone `make signoff` and `make release` of release 1.1, and the
repairs of run r11 (replay start and contents, CONTROL flits with eight DATA
flits unacknowledged, the order of malformed slots and configuration reads,
and the bank and top read latency checks), each with a testbench check that
fails on the RTL before it, and the bench steps of run r12 (four fetches
offered while the back end takes no command, and boundary beats that are
neither IDLE, MARKER nor a flit), each failing on a one-line change of the
RTL in `make bench-fails`. `signoff/pending` is empty.

Open:

- The design's own aim for core_clk skew, 50 ps, is missed at SS on
  sign-off's parasitics (52.3 ps, r11), while its aim of 360 ps of
  insertion is met (359.2 ps); the specification's 380 ps and 60 ps hold
  at every corner. The bank's tree, which the tree builder makes below its
  spine, takes 176.5 ps from its pin at the median (r10). The directions of
  a shorter trunk and of a designed tree inside the bank were not tried.
- The two extractions agree on every clock net's resistance within 3.6%,
  but not on the capacitance of the short branch and leaf nets, which
  sign-off's reads up to a third lower (35% at worst on a leaf net of the
  top, `make clock-parasitics`, r11).
- The gate-level reset_min runs of fwc_top's sign-off take about 21 to 31
  minutes each with eight checks in parallel (r10). The default time-out of
  20 minutes stopped them in the first release run of release 1.1;
  `patience = 2` (40 minutes) passed them in every whole run since, r11's
  among them, and a more loaded machine can still run them out.
- The GDS carries the date of writing in its library and structure
  records, so its hash in the hand-off manifest changes with every build;
  two builds compare equal outside those records (r10).
- The read-hit latency meets the specification's 11 core cycles with no
  cycle to spare: the response's first beat is written into the lane FIFOs
  at the eleventh core_clk edge after the flit's last beat leaves
  alignment (r11).
- The latency run's deadline at tx_data cannot tell a write at the
  eleventh core_clk edge from one at the twelfth for about a quarter of the
  reads, where no tx_clk edge falls between them; the RTL check
  read_hit_latency judges every uncontended read to the cycle. The
  deadline counts the fifth tx_clk edge of the transmit crossing, because a
  simulation without cell delays never reaches the sixth that the interface
  specification allows inside the synchronizer's setup time.
- The replay run's check that no replay starts at an acknowledged flit
  allows 45.2 ns from the acknowledge and cannot see a race of one cycle;
  the check that every replayed flit repeats its first sending covers that
  case (r11).
- The sign-off bench list holds 12 runs, the most that the sign-off
  command accepts, so a further run must be folded into an existing one;
  the two steps of r12 were added to the reads and crc_errors runs.
- Sign-off's rtl check does not fully prove the top's final netlist equal
  to its RTL: the next states of the 128 CRC state registers of the flit
  receiver (`u_flit_rx.crc_state`) rest on 64 random runs of 20,000
  cycles, which found no difference (whole run, r12). The equiv check
  proves the final netlist equal to the synthesised one at every register.
- At a release only a design's own bench counts for mutants. The bank's is
  the top bench, which catches 27 of the bank's 30 (the bar is 26): beside
  the unreachable mutant below, two parked-table mutants
  (`fwc_bank_park.sv:137` and `:79`) are caught only by the bank bench's
  parked run, which counts in the whole run (29 of 30) but not at a
  release (`make release`, r11 and r12).

One bank mutant survives the bench, in the fill buffer's pairing search
(`fwc_bank_fill.sv:126`). It changes the result only when one fetched beat
arrives twice, which the flash back end's rules exclude, so no legal input
reaches it.

The design review's rows are in `doc/design_review.rst`, those of release
1.1 and of run r11 under their own headings.

## Release 1.1

Release 1.1 predates the repairs of run r11. It is commit 29b553f, tagged v1.1.1; tag v1.1 (commit 019c56f)
holds the same files but for `patience = 2` in `signoff/fwc_top.toml` and
the run record. It holds the same RTL,
testbench and constraints as release 1.0, both levels laid out again, and
the hand-off set that `make handoff` builds in build/handoff (the text
views committed in `handoff/`). What changed since 1.0:

- Every core_clk wire keeps its layer's width (0.032 um on M6 and M7) under
  rules that change the spacing only, at both levels. The tree step balances
  and sizes on global routes; the bank's pin is fed by three BUFx24 stages
  on the trunk's wires with a detour along the north band, in place of
  BUFx4 delay buffers; each H-tree cell has four taps.
- The scan input stage pads to 5 ps, the measured bound, instead of 25 and
  35 ps, and adds no buffer; a new stage times SS alone and repairs the
  setup that sign-off's flash port reference at SS takes away.
- `make signoff` runs the scan shift at both levels and the four-state
  reset bench on the final netlists, and counts them in its verdict.
- `make clock-parasitics` and `make clock-budget` report the clock nets in
  both extractions and the tree's arrivals level by level.

| Figure | Release 1.0 (r08 layouts, r09) | Release 1.1 (r10) |
|---|---|---|
| core_clk insertion at SS, sign-off's / flow's parasitics | 382.9 / 357.6 ps | 365.9 / 361.4 ps |
| core_clk skew at SS, TT, FF, sign-off's parasitics | 62.4, 72.2, 81.3 ps | 50.2, 44.4, 44.2 ps |
| Flat hold at FF, sign-off's parasitics | -5.4 ps | +8.8 ps |
| Flat setup at SS, sign-off's parasitics | +8.8 ps | +7.6 ps |
| core_clk_h_clock, flow's / sign-off's SPEF | 1397 / 4398 ohm | 4265 / 4295 ohm |
| Top sign-off setup / hold | +4.5 / +1.7 ps | +7.9 / +8.8 ps |
| Top cells, hold buffers, scan input buffers | 130,327, 6,759, 2,286 | 129,182, 4,911, 0 |
| Top power (sign-off) | 165.9 mW | 165.4 mW |
| Own checks on sign-off's parasitics | OPEN, 10 items under 3 tool rows | PASSED |

The release was checked in the project's folder (run r10,
`runs/r10_clock_on_drawn_wires.rst`) on the layouts that `make` builds from
these files:

- The sign-off command's whole runs, started by hand with `--record`:
  fwc_bank SIGNOFF PASS (27 checks), fwc_top SIGNOFF PASS (30 checks, the
  rebuilt check comparing the committed hand-off views).
- `make signoff-scripts`: PASSED with nothing open, on both extractions,
  with the scan shift at both levels and the four-state bench on the final
  netlists.
- `make handoff`: the 19 files of the hand-off set, with the committed text
  views rebuilt from these layouts (`make handoff-views`), and `make
  integration-tables` from a fresh `make handoff-check` (12 sessions
  passed).

- `make ci` (`.ci/run`) on a clean clone of commit 0e4bcc5, which differs
  from the release only in documents: 22 of 22 steps passed.

- `make release` (the release bars) on v1.1, on the same layouts: fwc_bank
  SIGNOFF PASS (28 checks, the record check among them); fwc_top SIGNOFF
  FAIL, 30 checks passed and gatesim failed. Its reset_min run on the final
  netlist gave no verdict within the 20-minute time-out from three of four
  starts, with a clean-clone rebuild and the faulty-case checks running
  beside it; in the whole run those four starts took 18.6 to 19.3 minutes
  and passed. `signoff/fwc_top.toml` then set `patience = 2`, which doubles
  every tool's time-out (commit 29b553f).

- A clean clone of commit 29b553f, with an empty HOME, rebuilt both levels
  and ran `make signoff`: fwc_bank SIGNOFF PASS (27 checks), fwc_top
  SIGNOFF PASS (30 checks, rebuilt 10 of 10, record 16 of 16), own checks
  PASSED with nothing open; then `make release`: fwc_bank SIGNOFF PASS (27
  checks), fwc_top SIGNOFF PASS (30 checks, gatesim 22 of 22); then `make
  handoff`: 19 files, the committed views unchanged. Every figure equals
  those of the project's folder. The lock check says N/A outside the
  project's folder, where it passes. `make signoff` took 2 h 20 min, the
  rebuild included (r10).

## Release 1.0

Release 1.0 is commit cc8b931, tagged v1.0, on the layouts of run r08. It
was not signed off: SIGNOFF PASS at both levels in their whole runs, and
the own checks passed on the flow's parasitics, but they were open on
sign-off's parasitics, where three items stood under `tool:` rows
(sign-off's extraction read the trunk's 0.16 um wires at 0.032 um). The
release was checked from a clean clone of v1.0 in run r09
(`runs/r09_release_1_0.rst`): `make signoff`, `make release`, `make
handoff` and `make ci` gave the figures recorded there.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, coverage and mutants at both levels through sign-off, the flow at full size through detailed routing at both levels, the route, floorplan, SLVT and utilization checks, the early sign-off runs, scan shift, the bank's equivalence and four-state reset checks, the bench on two faulty copies of the RTL (`make bench-fails`), and each check's failing case |
| `make flow` | Synthesis, floorplan, power grid, scan and placement, bank first |
| `make routed` | Both levels through clock trees and detailed routing |
| `make gds-top views-top` | Both levels through the ECO, fill, GDS and hand-off views (`mk/bank.mk`, `mk/top.mk` list each stage) |
| `make signoff` | The sign-off command in full at both levels, then the own checks, with the scan shift and four-state bench on the final netlists |
| `make release` | The sign-off command with its release bars at both levels, in build/signoff_release |
| `make signoff-scripts` | The own checks alone, on the built layouts |
| `make clock-parasitics`, `make clock-budget` | Reports of the clock nets in both extractions and of core_clk's arrivals by level |
| `make handoff` | The hand-off set in build/handoff, and `make handoff-check` its wrapper check |
| `make cell-classes` | The top's cells by class and stage |
| `make readme-picture` | The picture above, from the routed top |
| `make model` | The protocol models (outside CI) |
| `tb/run.sh verilator` | Every testbench run |

`make ci` is what `.ci/run` calls. Results go to `build/`, which you can
make a link to a cache folder. Each flow step writes a signature of its
inputs' content beside its result (`build/flow/LEVEL/STAGE.sig`) and reruns
only when that signature changes, so a new checkout, or a touched file, does
not rerun a step whose inputs read the same.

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
