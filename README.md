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

![Placed top level](doc/images/fwc_top_placed.png)

The design is **not signed off**. It is synthesized and placed at both
levels. Clock trees, routing, GDS and the whole sign-off run are still to
come, and the figures below are from placement.

## Targets and results

Figures come from the runs named in `runs/README.rst`, on commit 442eea8.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Link utilization, sustained workload | 100% | 100% (+test=workload) | met in simulation |
| Read-hit latency to the transmit FIFOs | 11 core cycles | 10 cycles (RTL assertion, every run) | met in simulation |
| Bank merge rate | one store every 2 cycles | RTL assertion, every run | met in simulation |
| core_clk setup at placement, top | WNS no worse than -37 ps | -92.8 ps on the 300 x 231 um outline (-36 ps on a smaller first outline) | open |
| core_clk setup at placement, bank | WNS no worse than -37 ps | +33.2 ps | met at placement |
| Setup and hold at SS and FF with OCV, both modes | no negative slack | not measured: no routed layout | open |
| core_clk skew and insertion from the corner pin | 60 ps, 380 ps | 456 to 699 ps insertion, 242 ps skew, on the 16-page trial (tree trial, stock builder) | open |
| rx_clk and tx_clk skew and insertion | 60 ps, 380 ps | not measured | open |
| Gray bus spread and delay | 200 ps, 600 ps | not measured: no routed layout | open |
| SLVT share | 28% or less | 0.4% top, 3.5% bank | met at placement |
| Flat utilization | 62% at RTL freeze | top outline sized from synthesis for 62% | outline sized for it, not yet measured on the final layout |
| Static IR drop | 2.5% (1.0% bank, 1.5% top) | not measured | open |
| Sign-off | SIGNOFF PASS at both levels | `--only lock,design,bench` and `--early` | open |

## Closed and open

Closed: the interface specification and plan, the protocol models, the full
RTL at OPEN_PAGES = 4, the testbench and its reference model, the constraints
of both modes at both levels, the flow through placement at both levels, and
CI.

Open: the designed clock trees, routing, GDS and
hand-off views, the whole sign-off run, the project's own sign-off scripts
(flat timing, skew and insertion, Gray bus report, SLVT share, scan shift
and four-state reset simulations), and RTL freeze. Every open sign-off item
is listed in `signoff/pending`, and the design review's open rows are in
`doc/design_review.rst`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench at both levels through sign-off, the flow through placement at both levels, the early sign-off runs and the floorplan check |
| `make flow` | Synthesis, floorplan, power grid, scan and placement, bank first |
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
- `doc/models.rst`: the protocol models
- `doc/design_review.rst`: the design review table
- `runs/README.rst`: the run table and records
- `tb/README.rst`: the testbench
