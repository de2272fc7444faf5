Design review
=============

The plan was reviewed against the requirements before design work started,
and again when the link protocol changed. Each row gives a case that fails
on the plan as it stood, its severity, the fix now in the design, and the
test or run that covers it. Test names are testbench runs (``+test=NAME``),
model names are the protocol models (``make model``), and the rest are flow
or sign-off runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A page is fetched (mask all ones), drained, and its slot reused for
       another page. A short store and a read of the same line then hit on
       the stale mask. Masks also start random after reset.
     - high
     - A drain clears each mask word after reading it. After a core reset the
       banks clear every mask word before the first RESTART flit.
     - drains (slot reuse, short store, read), resets (read right after
       reset), four-state reset simulation
   * - R2
     - A store merges into a page whose drain has already sent that line, and
       is lost when the slot is reused.
     - high
     - The page leaves the lookup when its drain starts. A later request opens
       a new slot, whose fetch command follows the drain command.
     - drains (store to a victim during its drain), fwc_messages model
   * - R3
     - A read and a store to one missing line in one flit. The store merges
       before the read's miss is known, so the read returns the later store.
     - high
     - Parked-read table in the bank, checked by the store at the queue head,
       with a read still in the pipeline forwarded.
     - fwc_bank_pipeline model, reads (read then store to one missing line)
   * - R4
     - A credit-only flit started after a read's dispatch holds the packer
       and delays the read's response past 11 cycles.
     - high
     - CONTROL flits wait 16 cycles and never start while a read is in
       flight (see S6).
     - latency, read-hit latency assertion in the RTL
   * - R5
     - A drain takes its bank's pipeline for 128 cycles and stores fall below
       the link rate.
     - medium
     - The drain reads the idle victim macros on its own path and uses the
       mask ports in the free cycles.
     - workload (link utilization figure), bank rate assertion in the RTL
   * - R6
     - A store and a read to a new page in one flit both miss in an early
       lookup and take two slots.
     - high
     - Lookup at dispatch with the allocation of the request just ahead
       forwarded.
     - reads (store and read to a new page in one flit), fwc_messages model
   * - R7
     - Transmit lanes start flits independently and the host sees a skew
       step.
     - high
     - One tx_clk controller reads all four lane FIFOs together and starts a
       flit only when every lane holds all of it.
     - every run (the host checks that all lanes start each flit together)
   * - R8
     - Credits lost with a dropped trailer deadlock the link, and stores in a
       dropped request flit are lost.
     - high
     - Sequence numbers with go-back-N replay, the credit sent as a limit,
       and a restart handshake after a core reset.
     - crc_errors, resets, fwc_messages model
   * - R9
     - A core reset during a fetch or drain corrupts a reused slot or hangs
       the back end.
     - high
     - The back end is reset with core_rst_n. Handshake outputs are gated by
       the asynchronously asserted reset.
     - resets (core reset in mid-fetch and mid-drain, access in the first
       cycle after)
   * - R10
     - The core_clk insertion budget left out the port driver, the fan-out
       levels and OCV, and came to 400 ps.
     - high
     - Double-width bank spine, H-tree, south logic within 100 um of the
       middle, SLVT clock cells allowed.
     - clock-tree trial at the top, own skew and insertion script
   * - R11
     - The bank channel needs M7 for its vertical buses.
     - medium
     - The bank routes on M2 to M7. The bank row stands against the core's
       east edge, and the top's nets pass it only to its west.
     - bank global route overflow
   * - R12
     - 62% utilization could not be measured at either level.
     - medium
     - 62% is the flat figure (cells of both levels and all macros over the
       top's core), computed by the project's script.
     - floorplan check in CI
   * - R13
     - The top's cell ceiling admits more than sign-off fits on one machine.
     - medium
     - No change to the limit. The top's own count is reported from the first
       synthesis.
     - run table (first synthesis)
   * - R14
     - Capture registers on the first branch of the rx tree sit outside the
       port-register window of sign-off's clock check.
     - medium
     - The rx trees are balanced with the capture registers included, and
       hold on rx_data is made up with delay cells.
     - sign-off clocks check at the top

Second review
-------------

These cases were found by reading the plan, after the first review. All six
held against it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Store data equal to the alignment marker on one lane makes deskew hold
       that lane inside a flit. The flit fails its CRC every time it is sent
       again, so the link never passes the store.
     - high
     - Beats are classified only at flit boundaries, found by beat count. A
       first byte of 8'hFE or 8'hFF cannot start a flit, so boundary beats are
       unambiguous. Alignment is found only with all four markers.
     - crc_errors (stores whose data equals MARKER and IDLE on each lane)
   * - S2
     - A response flit is lost and the host re-issues two reads, one of them
       still parked. Both copies are answered, and the late one arrives after
       its ID has been reused.
     - high
     - Response flits are numbered, kept until acknowledged and replayed. The
       host never re-issues a read.
     - replay (lost response flits, ID reuse)
   * - S3
     - After a core reset the link realigns before the host has seen the
       restart flit, old flits are accepted, and the host's new flits are
       then dropped as out of sequence.
     - high
     - Restart handshake: RESTART flits repeat with a restart number until a
       RESTART_ACK echoes the latest one, and every other flit is dropped
       until then.
     - resets, replay (corrupted RESTART), fwc_messages model
   * - S4
     - Flits lost before framing during a lane reset never free a buffer, so
       their credits are lost for good and the link hangs.
     - high
     - The credit is a limit on the sequence number, so a flit sent again
       needs no new credit. CONTROL flits repeat the acknowledge and limit
       while the transmit side is idle.
     - resets (rx lane reset in mid-traffic), fwc_messages model
   * - S5
     - A reset of one domain reaches a running domain without
       synchronization, and its pointer bits clear in different cycles.
     - high
     - Where a reset reaches a domain whose own reset is not asserted, its
       assertion is synchronized there too. The minimum reset length covers
       that delay.
     - reset_min (each reset alone, swept over a crossing's cycles), sign-off
       crossings check
   * - S6
     - A CONTROL flit allowed once the read has passed its hit check still
       starts before the read's response reaches the packer, and delays it
       to 16 cycles.
     - high
     - A read blocks CONTROL flits from its dispatch until its response
       reaches the packer or it is parked.
     - latency (credit pending when the read arrives)

Findings during implementation
------------------------------

These cases came up while the RTL and the first layouts were built. Each
changed the design.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A drain sent its 128 page beats and then read the 64 mask words one
       every other cycle, so it took about 330 cycles. The sustained workload
       opens a page every 171 ns (231 cycles), slots ran out, and the link
       reached 71%.
     - high
     - Each run of four lines goes out as eight page beats and its mask beat,
       with the mask words read while the lines are read. A drain now takes
       one cycle a beat.
     - workload (100%), drains
   * - D2
     - With fill beats of four slots interleaved, four first halves can fill
       the bank's four-beat fill buffer, and no second half can arrive.
     - high
     - A second half whose first half has been written goes in alone, and a
       first half is written alone when the buffer holds four first halves.
     - bank unit simulation with four interleaved fetches, reads
   * - D3
     - The top's own logic came to 109,000 cells at first synthesis, against
       45,000 planned, because twelve flit buffers and the lane FIFOs are
       flip-flops. With four banks the block would have been 165,000 cells,
       beyond what sign-off fits in one level on this machine.
     - high
     - Ten flit buffers with a 16 ns host turnaround, and OPEN_PAGES = 4,
       the open-page count nearest the planned size.
     - workload (100% with 10 buffers), run table (first synthesis)
   * - D4
     - A CONTROL flit could still start in the cycle between a flit's
       acceptance and its read's dispatch, before the read counts as in
       flight.
     - medium
     - Flit receive marks a flit that carries a read from its check cycle
       until decode frees its buffer. The packer holds CONTROL flits on that
       mark and on the dispatch register, as well as on reads in flight.
     - read-hit latency assertion in the RTL, which no longer excuses a
       CONTROL flit that starts after the flit's last beat, and +test=latency,
       which sweeps 60 read hits across the point where a CONTROL flit falls
       due. The sweep did not fail on the RTL before the fix either, so it
       does not show the case on its own. A sweep with a shorter interval in
       a copy of the bench fired the assertion before the fix and passed
       after it.

Findings during layout
----------------------

These cases came up while both levels were taken to a routed layout, and
each changed the flow. The runs named are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The top's routed stages extracted the wires but timed without them,
       so the routed figures of r03 held no wire delay (-148.6 ps reported,
       -482.7 ps with the wires).
     - high
     - Every routed stage of both levels reads its extraction back through
       SPEF before it times or repairs.
     - route, ECO and final reports of r06
   * - L2
     - The top's 1.6 um M8 and M9 straps stood 0.8 um apart, where the deck
       asks 1.0 um beside a long parallel run, which left 27 router
       violations in every routed top.
     - medium
     - The straps stand 1.0 um apart.
     - router DRC of r06 (none)
   * - L3
     - The top timed the bank with its placement-based SS abstract, which
       did not charge for the bank's port buffers and routed wires (-56.9 ps
       against -5.3 ps on one layout), and no top stage repaired hold at FF.
     - high
     - The top reads the routed bank's views and times SS and FF together
       from the clock tree on.
     - ECO report of r06, top whole sign-off
   * - L4
     - Both modes hold scan_en constant, so timing saw no slew on the scan
       enable tree, and sign-off found 13 of its pins at 0.345 ns against the
       0.32 ns limit.
     - medium
     - The routed repair also repairs slews with scan_en and scan_mode free.
     - bank whole sign-off (electrical)
   * - L5
     - One or two M5 straps crossed each mask macro, and the bank's static
       drop reached 1.7% against its 1.0% share.
     - medium
     - The mask macros have M5 straps of their own at 1.08 um.
     - bank whole sign-off (ir), 0.97%
   * - L6
     - The top's clock tree stage hung each response RAM on the nearest
       leaf buffer whose registers reach core_clk, which may lie behind a
       clock gate. On one layout the low-half RAM went on the branch of a
       tracker slot's gate, stopped whenever that slot idled, and sign-off's
       workload on the netlist read a wrong high half of a line. The
       top's equivalence proof, which would have found it, gives no answer.
     - high
     - A leaf qualifies only if buffers alone join it to the root net; the
       stage stops if none does.
     - sign-off workload, gatesim and power on the layout of r07
   * - L7
     - Repair drove 462 of the bank's 541 outputs from cells 40 to 140 um
       inside it. The bank's timing view gave those pins the inner wire's
       capacitance (up to 21 fF), so the top saw slews of 150 ps at the
       bank's pins and sign-off missed setup by 1.2 ps on one of them.
     - medium
     - Each bank port has a BUFx4 at its pin from placement on, held
       against repair.
     - bank views and top sign-off (slack) of r07
   * - L8
     - The top's M6 and M8 straps run the same way and join only where
       they overlap; at pitches of 5.4 and 20 um none did in the band under
       the bank, and the top's static drop read 5.39% (VDD) and 8.98% (VSS).
     - high
     - Each M8 strap is centred on an M6 strap of its net, at three M6
       pitches.
     - top sign-off (ir) of r07: 1.24% and 0.83% on that layout; see L9
       and L11
   * - L9
     - Laid over each other, the top's M6 and M8 straps were joined by via
       stacks along their whole overlap, whose V6 arrays broke the deck's
       V6 spacing (21,473 markers) and whose M7 pads ran east to west
       against M7's width rule (29 markers).
     - high
     - M7 straps as in the bank join M6 and M8 at their crossings; M6 and
       M8 are not joined directly.
     - top sign-off (drc) of r07 on commit f43d023: no marker outside the
       stock rules
   * - L10
     - Each response RAM's clock pin, hung on a BUFx4 leaf of the register
       tree, raised the slew at that leaf's 42 registers to 75.8 ps at TT,
       against the kit's 60.
     - medium
     - Each RAM takes a copy of its leaf buffer on the leaf's input net.
     - top sign-off (clocks) of r07 on commit f43d023
   * - L11
     - Sign-off feeds the bank's 80 mW into the top's grid at one node of
       the bank's VDD pins, and reads 2.56% of drop there against the
       top's 1.5% (1.87% with M8 at 10.8 um, 1.61% with M8 2.0 um wide
       and M9 at 10 um).
     - medium
     - With each layer's resistance set to zero in turn, only M7 moved the
       figure (to 0.04%): the current runs along the 0.544 um pin, the
       widest that M7 allows, to the next M8 strap. The top's M8 straps,
       which carry no signals, now cross the pins every 5.4 um (1.2 um
       wide)
     - top sign-off (ir): 0.98% on VDD and 0.86% on VSS with this change
       alone; 1.19% and 1.37% in the whole run of r08
   * - L12
     - The tree builder took core_clk from the north-east pin through 8
       levels to 212 clock gates, each ahead of a subtree of up to 256
       registers spread across the die, and the flow delayed the bank's pin
       to the registers' mean. The routed insertion was 435.5 ps against
       380 ps, with every top register 470 to 527 um from the pin.
     - high
     - A designed distribution: one trunk repeater, a 4 x 4 H-tree of taps
       on 0.16 um M6 and M7 wires, branches and leaves at their registers'
       centroids, and a copy of each clock gate for each cluster of about
       24 registers in the last level. Resizing toward the median arrival
       stops where the slew at the loads would pass 65 ps.
     - own clock check of r08: 357.4 ps insertion, 43.6 ps skew at SS;
       top whole sign-off (clocks)
   * - L13
     - The chains were stitched by place before the tree, so 34,335 of
       43,310 shift links crossed clock leaves, and global routing put
       25,076 hold buffers on scan inputs with a flat 12 ps margin.
     - medium
     - The chains are stitched again by leaf once the clocks propagate,
       with the same ports, lengths and domains. Global routing pads hold
       to 5 ps, the 99th percentile of what detailed routing took, and
       hold buffers that their endpoints can spare are taken out.
     - make cell-classes on r08: 754 hold buffers on scan inputs, 128,041
       cells after placement against 151,646; scan shift in CI
   * - L14
     - Flat timing at SS missed by 0.2 ps from fb_rd_data[242] to
       u_flash_port.head_data[242], whose input delay follows the mean
       register clock of both levels, while the flow and sign-off met.
     - low
     - No change aimed at the path. With the designed clock distribution
       the mean arrival and the capture clock moved together, and the
       flat setup at SS is +7.8 ps.
     - own flat timing check of r08
   * - L15
     - Four bank mutants and one top mutant survived the bench, each
       changing only a rate or an output that the top leaves unread.
     - medium
     - A link-rate run with read hits in every flit, a bench of the bank
       alone for its status outputs, and a lane reset timing written into
       the interface specification and tested.
     - sign-off mutants of r08: bank 29 of 30, top 30 of 30
   * - L16
     - The own equivalence run of the routed top repeated sign-off's equiv
       check and never decided within 2,400 s.
     - low
     - Taken out of CI. Sign-off's equiv check proves the top; the bank's
       own proof of its last netlist stays in CI.
     - top whole sign-off (equiv)
   * - L17
     - The own utilization check judged the routed levels (66.7%) against
       the specification's 62%, which holds at RTL freeze.
     - low
     - It judges the placed levels and reports the routed figure beside.
     - own utilization check of r08
   * - L18
     - With the clock trunk on 0.16 um wires, sign-off's extraction gave
       those wires less capacitance and about 50% more delay than the
       flow's, and the top's sign-off failed hold at FF at six scan inputs
       (-12 ps) and then at a shift link between two leaves (-5.1 ps),
       where the flow read +10.9 and +5.6 ps.
     - high
     - A stage after the routed repair times FF alone with the kit's via
       resistances and pads the first flops behind scan_in to 35 ps and
       every shift link between leaves to 25 ps (2,286 BUFx2). The two
       extractions are not reconciled, and by sign-off's SPEF the flat
       core_clk insertion and skew read 382.8 and 62.5 ps
     - top whole sign-off of r08 (slack, SIGNOFF PASS); listed as open in
       the README
   * - L19
     - The own flat checks read only the flow's extraction. On the
       parasitics of the r08 whole runs, core_clk insertion (382.9 ps at
       SS), skew (62.4 to 81.3 ps) and flat hold at FF (-5.4 ps) miss:
       sign-off's extraction reads the trunk's 0.16 um wires at the
       default width of 0.032 um (1397 against 4398 ohm on
       core_clk_h_clock; the GDS draws them 0.160 um wide).
     - high
     - The own flat checks run on both extractions. The three misses on
       sign-off's stand in signoff/pending as the tool's, and the run on
       the flow's parasitics stands in for them. A trial with the trunk at
       0.032 um read 434.8 ps of insertion, so the tree stays as it is.
       Release 1.1 replaced this fix (K2 and K4 below).
     - own checks of release 1.0 (runs/r09)

Review of the clock distribution for release 1.1
------------------------------------------------

Release 1.0 drew core_clk's trunk and H-tree at 0.16 um, which sign-off's
extraction reads at the layer's default width. These rows come from
reading release 1.0 and from a review of the new distribution's plan
(every wire at the default width, the tree balanced on global routes, the
bank fed in kind), worked through with the plan's figures and the kit's
Liberty files before the layout was built. Figures are at SS unless a
corner is named, and come from run r10.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The README of release 1.0 called the design signed off while the own
       checks were open on sign-off's parasitics under three tool rows.
     - medium
     - The README says that a design counts as signed off only when both
       the sign-off command and the own checks pass, and the release notes
       of 1.0 say it was not.
     - README
   * - K2
     - core_clk's figures rested on a 0.16 um rule that the two extractions
       read three times apart (core_clk_h_clock 1397 against 4398 ohm).
     - high
     - Every clock wire keeps the layer's width under a rule that changes
       the spacing only, at both levels.
     - ``make clock-parasitics``: every top and bank clock net's resistance
       within 3.5% between the two extractions (r10)
   * - K3
     - The three resistances of core_clk_h_clock in r09 included one with
       guessed via resistances.
     - low
     - ``scripts/net_resistance.py`` works each trunk net out from the DEF
       at the kit's layer and via resistances, beside both SPEF totals.
     - ``make clock-parasitics`` (r10)
   * - K4
     - Skew on sign-off's parasitics grew from 62.4 ps at SS to 81.3 ps at
       FF, because the bank's feed was cell delay (BUFx4 delay buffers)
       and the top's path was largely wire.
     - high
     - The bank pin is fed by three BUFx24 stages on the same 0.032 um M6
       and M7 wires as the trunk, and the feed's detour along the north
       band, not delay cells, balances it.
     - own clock checks on both extractions at SS, TT and FF (r10)
   * - K5
     - The bank's own tree takes about 165 ps from its pin to its
       registers, nearly half of the 380 ps cap.
     - medium
     - None in this release: the bank's tree is the tree builder's, below a
       spine of the default width. The bank's feed starts earlier instead,
       and the insertion limit holds with 14 ps to spare on sign-off's
       parasitics.
     - clock budget of r10 (bank tree from its pin)
   * - K6
     - The scan input stage padded 2,286 endpoints to margins of 25 and
       35 ps that came from the gap between the two extractions.
     - medium
     - The margin is the measured bound: the stage's estimate after padding
       less sign-off's slack in shift mode at FF was at most 3.6 ps over
       2,464 padded inputs (0.3 ps at the first flops behind the ports), so
       both margins are 5 ps. No input falls short of it, so the stage adds
       no buffer.
     - scan hold stage log and own flat hold in shift mode at FF (r10)
   * - K7
     - ``make signoff`` ran neither the scan shift nor the four-state reset
       bench, and CI ran the top's scan shift on the database before the
       routed repair.
     - medium
     - ``make signoff-scripts`` writes the netlists of both final databases
       and runs the scan shift at both levels and the four-state bench on
       them, each an item of the verdict.
     - own verdict of r10 (scan_shift and xcheck items)
   * - K8
     - With every wire at the default width, the top's registers alone
       spread 60 ps (307.7 to 367.5 ps on the trial), because one tap drove
       up to 32 branches over a 44 x 58 um cell and its far branches got
       about 30 ps of wire. Balancing the bank to the registers' mean then
       leaves no skew margin.
     - high
     - Each grid cell has three taps side by side, driving a third of its
       branches each, and the ladders of the local cells reach two steps
       lower, so early leaves can be slowed. The registers' spread fell to
       50.4 ps.
     - own clock checks (r10, attempts A2 to A4)
   * - K9
     - The balance estimates the clock wires with the kit's per-layer RC,
       whose M6 capacitance is about 28% above the extracted value, so the
       bank lands about 5 ps early.
     - low
     - The tree step balances on global routes, and the bank's mean is aimed
       18 ps before the registers' there, the offset that both extractions
       of two trial layouts measured.
     - clock budget and own clock checks of r10
   * - K10
     - The expected insertion of about 370 ps misses the aim of 360 ps, with
       about 4 ps more on sign-off's extraction.
     - low
     - None beyond K8: the limit of 380 ps holds (365.9 ps on sign-off's
       parasitics); the aim of 360 ps is missed.
     - own clock check on sign-off's parasitics (r10)
   * - K11
     - The flash port's input budgets count from the register nearest the
       mean clock arrival. The flow's stages, with SS and FF loaded, picked
       one 12 ps earlier at SS than sign-off does at SS alone, and
       sign-off's top run found -5.4 ps of setup at u_flash_port.spare_page
       from fb_cmd_ready.
     - high
     - A stage after the scan input stage times SS alone and repairs setup
       to 5 ps by sizing (-8.0 to +5.3 ps).
     - sign-off slack of the top (r10)

Findings at the ports after release 1.1
---------------------------------------

These cases were found by driving release 1.1 at its ports and by reading
its checks. Each changed the RTL or a check, and the top was laid out again
in run r11.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The host loses DATA flit 56, and the packer commits flit 57 in the
       cycle in which the replay timer expires. The replay starts at 57, and
       56 is sent again only after another REPLAY_TIMEOUT.
     - high
     - The replay counts the flit committed in its own cycle, at a timeout
       and at the end of a transmit reset.
     - replay
   * - P2
     - A replay commits while an acknowledge of the flit is checked or
       applied, or an acknowledge covers a replayed flit while it is built.
       The host has reused a response's ID, and the replay reads the new
       read's data from the response RAM.
     - high
     - Replays wait while an acknowledge is checked or applied. While a
       replayed flit that an acknowledge covers is built, configuration
       accesses wait in the directory and new responses wait before the
       response RAM, until the flit ends.
     - replay
   * - P3
     - Eight DATA flits are unacknowledged, the host has no buffer for a
       CONTROL flit, and reads stay pending because their responses cannot
       be sent. No flit leaves the block until REPLAY_TIMEOUT.
     - high
     - A CONTROL flit may start with reads pending while eight DATA flits
       are unacknowledged, when it delays no response.
     - credit
   * - P4
     - A configuration read of TX_REPLAYS waits in decode's output register
       while a drain starts, and the malformed slot behind it is counted
       first.
     - medium
     - Decode counts a malformed slot only once its output is free.
     - config
   * - P5
     - The eighth parked read fills a bank's table, and a read hit arrives a
       cycle later. It waits for room, as designed, and bank_read_latency
       fires because stat_park_full is registered a cycle late.
     - low
     - The assertion excuses a read that finds no park room where it can
       first issue.
     - parked (bank testbench)
   * - P6
     - read_hit_latency held a read to its bound only if it was dispatched in
       cycle 2 and answered by the bank in cycles 5 to 8, so a late step
       excused it.
     - medium
     - The check is anchored on the flit leaving deskew and the uncontended
       state alone. A probe that delays bank responses by two cycles fails
       it.
     - latency

Bench gaps after run r11
------------------------

Each case below is a one-line change of the RTL of run r11 that every bench
run passed. The RTL stays as it is; the bench gained a step that fails on
the change, and ``make bench-fails`` in CI builds the bench on each changed
copy and requires that failure.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - fwc_flash_port's cmd_ready stays 1 while its spare entry is full
       (``&`` for ``|`` in its next value). A third command offered while
       the back end holds fb_cmd_ready low overwrites the spare, and that
       page is never fetched. Random back pressure never held the port with
       three commands waiting.
     - medium
     - The reads run ends with four misses on new pages in one flit while
       the back end takes no command; each page must be fetched once and
       every read answered.
     - reads, bench-fails
   * - B2
     - fwc_deskew compares seven bits of the first byte with 8'hFE, which
       never match, so a boundary beat whose lane 0 word ends in 8'hFE
       starts a flit instead of losing alignment. The host never sent a
       boundary beat that is neither IDLE, MARKER nor a flit.
     - medium
     - The crc_errors run ends with six such beats, after flits and after
       IDLE or MARKER beats, each followed by a MARKER beat; RX_ERRORS must
       count six alignment losses and no CRC or sequence error.
     - crc_errors, bench-fails

Protocol model findings
-----------------------

The two protocol models (``make model``) were written from the specification
as it then stood. Each counterexample is a scenario in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A drain request queued in the bank behind a store that waits for a
       parked read's fetch, while the back end holds that fetch behind the
       drain's command. Nothing moves again.
     - high
     - The bank passes drain starts to its drain unit beside the request
       queue.
     - model_drain_behind_held_store, fwc_messages and fwc_bank_pipeline
       models
   * - M2
     - fetch_done lets the directory drain a page while its last fill line is
       still in the bank, so the drain can send stale data.
     - high
     - Already held in the RTL: the bank starts a drain only when no fill line
       of the slot is in its fill buffer or pipeline. Written into the
       specification.
     - model_fetch_done_before_last_fill, +test=drains (a drain right after
       a fetch)
   * - M3
     - Interleaved fetches fill the fill buffer with first halves, and no line
       completes.
     - high
     - Already held in the RTL: a half is taken alone when its partner is not
       in the buffer. Written into the specification.
     - model_fill_halves_interleaved, bank unit simulation with four
       interleaved fetches
   * - M4
     - A RESTART_ACK sent before a core reset arrives after it and starts the
       link, and the host's new flits are dropped.
     - medium
     - Already held in the RTL: RESTART_ACK is dropped until the first
       RESTART has been sent, which is 128 cycles after the reset. Written
       into the specification with the timing bound.
     - model_restart_stale_ack, +test=resets (a stale RESTART_ACK after a
       core reset)
