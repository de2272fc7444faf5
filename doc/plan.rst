Fluorite-FWC plan
=================

The flash window controller sits between the host's four-lane serial link and
the chip's flash back end. It keeps up to 16 open 4 KiB pages, merges 64-byte
stores into them with byte enables, answers line reads from them, fetches a
page from flash when a read needs bytes that were never written, and drains
pages back to flash to make room. It is built in ASAP7 for a 1.35 GHz core
clock at the slow corner (SS, 0.63 V, 100 C). The port-level behaviour is
given in the interface specification (Fluorite-FWC interface). This document
gives the structure that implements it.

Levels and units
----------------

The block has two levels. The merge bank, fwc_bank, is hardened once and
placed four times. Each bank holds four open pages, eight page-buffer macros
and two mask macros. The top, fwc_top, holds the link, the directory, the
response tracker, the flash port and the four banks. OPEN_PAGES is a
parameter of fwc_top (4, 8, 12 or 16) and sets the number of banks. It is
set to 4 (see Size), so this build has one bank and 12 macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Lane receive
     - fwc_lane_rx (4)
     - rx_clkN, core_clk
     - Captures each word into a 16-entry elastic buffer. Storage and write
       pointer sit beside the lane's pins in rx_clkN, the read pointer in
       core_clk
   * - Deskew
     - fwc_deskew
     - core_clk
     - Aligns the four lanes on markers and frames flits by beat count
   * - Flit receive
     - fwc_flit_rx
     - core_clk
     - CRC-32, sequence and type checks, 10 flit buffers, acknowledge and
       limit, restart state
   * - Request decode
     - fwc_decode
     - core_clk
     - Splits accepted flits into request beats in slot order
   * - Directory
     - fwc_directory
     - core_clk
     - Page lookup at dispatch, slot allocation, fetch and drain starts, LRU
       victims, flush, dispatch to the banks and the registers
   * - Merge bank
     - fwc_bank (4)
     - core_clk
     - Read-merge-write pipeline, parked-read table, fill overlay, drain
   * - Flash port
     - fwc_flash_port
     - core_clk
     - Command queue, fill steering, drain arbitration in command order
   * - Response tracker
     - fwc_resp_tracker
     - core_clk
     - Response RAM by ID, release to the packer, reads in flight
   * - Transmit packer
     - fwc_tx_packer
     - core_clk
     - Builds response, CONTROL and RESTART flits with CRC, keeps the
       descriptors of unacknowledged DATA flits and replays them
   * - Lane transmit
     - fwc_lane_tx
     - tx_clk, core_clk
     - Four lane FIFOs (write side in core_clk) and one controller that reads
       them together, with IDLE and MARKER insertion
   * - Registers
     - fwc_regs
     - core_clk
     - Configuration and status

SRAMs, clock gates, synchronizers and reset synchronizers stand behind
wrappers: fwc_page_ram, fwc_mask_ram, fwc_resp_ram, fwc_clock_gate, fwc_sync
and fwc_reset_sync. Each Gray pointer crosses through its own fwc_sync
instances (two stages).

Unit interfaces
---------------

These are the internal signals between units. All are synchronous to
core_clk, active high, and registered at their source unless noted.

Request beats
~~~~~~~~~~~~~

fwc_decode gives requests to fwc_directory as beats, in slot order. A store
is two beats (half 0 carries bytes 0 to 31 of the line, half 1 bytes 32 to 63),
every other request one.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - dec_valid / dec_ready
     - 1
     - Handshake (ready from the directory)
   * - dec_op
     - 3
     - 1 read, 2 store, 3 configuration read, 4 configuration write
   * - dec_id
     - 6
     - Request ID (reads and configuration reads)
   * - dec_page
     - 28
     - Page number
   * - dec_line
     - 6
     - Line in the page
   * - dec_half
     - 1
     - Beat of a store
   * - dec_last
     - 1
     - Last beat of the request
   * - dec_byte_enable
     - 32
     - Byte enables of this half
   * - dec_data
     - 256
     - Store data of this half, or configuration write data in bits 63:0
   * - dec_register
     - 8
     - Register number
   * - dec_buffer_last
     - 1
     - Last beat of the last request of its flit buffer. The buffer is freed
       when this beat is taken

Bank ports
~~~~~~~~~~

The bank's ports are registered on both sides of its boundary, so every
return path uses credits. The sender starts with the credit count in the
table, spends one for each beat, and gets one back for each pulse.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - core_clk
     - in
     - 1
     - Clock
   * - rst
     - in
     - 1
     - Synchronous reset from the top's reset pipeline
   * - req_valid
     - in
     - 1
     - One request beat
   * - req_op
     - in
     - 3
     - 1 read, 2 store, 5 drain
   * - req_id
     - in
     - 6
     - Read ID
   * - req_slot
     - in
     - 2
     - Page slot in the bank
   * - req_line, req_half, req_byte_enable, req_data
     - in
     - 6, 1, 32, 256
     - As for the request beats
   * - stat_req_free
     - out
     - 1
     - Request queue credit return (8 credits)
   * - rsp_valid
     - out
     - 1
     - One response beat (a read response is two beats, half 0 first)
   * - rsp_id, rsp_half, rsp_data
     - out
     - 6, 1, 256
     - Response ID, beat and data
   * - rsp_from_fill
     - out
     - 1
     - The read was parked and is answered from a fill
   * - rsp_credit
     - in
     - 1
     - Response credit return (4 credits)
   * - stat_parked_read
     - out
     - 1
     - Pulse: a read has been parked
   * - stat_miss_slot
     - out
     - 2
     - Slot of that read, for the fetch request
   * - stat_parked
     - out
     - 4
     - Slot has parked reads
   * - stat_park_full
     - out
     - 1
     - Parked-read table full
   * - stat_retire, stat_retire_slot
     - out
     - 1, 2
     - Pulse: a read or store has left the pipeline (for in-flight counts)
   * - stat_clear_done
     - out
     - 1
     - Level: the masks have been cleared since the last reset
   * - fill_valid, fill_slot, fill_line, fill_half, fill_data
     - in
     - 1, 2, 6, 1, 256
     - One fetched beat
   * - fill_credit
     - out
     - 1
     - Fill credit return (4 credits)
   * - drain_valid, drain_data, drain_last
     - out
     - 1, 256, 1
     - One drain beat, in the order of the interface specification
   * - drain_credit
     - in
     - 1
     - Drain credit return (8 credits)
   * - scan_en, scan_mode, scan_in, scan_out
     - in, in, in, out
     - 1, 1, 4, 4
     - Test

A drain is started by a request beat with req_op = 5 and the slot. The
directory sends it only for a page with no request queued, in flight or
parked, so the bank passes it straight to its drain unit beside the request
queue. Queued behind a store that waits for a fetch, it would hold the drain
that the back end must finish before that fetch, and deadlock (the message
model's first counterexample).

Directory, flash port and tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - cmd_valid, cmd_ready, cmd_drain, cmd_page, cmd_slot
     - directory, flash port
     - Flash command, queued in order
   * - fetch_done, fetch_done_slot
     - flash port, directory
     - Pulse: the last beat of a fetch was passed to its bank
   * - drain_accepted, drain_accepted_slot
     - flash port, directory
     - Pulse: the back end accepted a drain's last beat
   * - read_dispatched
     - directory, tracker
     - Pulse: a read was sent to a bank
   * - cfg_valid, cfg_write, cfg_id, cfg_register, cfg_data
     - directory, registers
     - A configuration access in request order
   * - cfg_rsp_valid, cfg_rsp_id, cfg_rsp_register, cfg_rsp_status, cfg_rsp_data
     - registers, tracker
     - A configuration read response
   * - bank response beats
     - banks, tracker
     - Per bank, with credits

Bank pipeline
-------------

The page buffers are single-port, so every operation reads at an even cycle t
and writes at t+3, an odd cycle, and a bank starts one operation every two
cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - t
     - Line address to both macros of the page and to the mask macro's read
       port
   * - t+1
     - 512-bit line and 64-bit mask registered
   * - t+2
     - Merge registered (store bytes or fill overlay). The next operation's
       read is issued
   * - t+3
     - Merged line written to both macros, new mask bits through the write
       mask

The next operation reads at t+2, before this one's write at t+3. When it
addresses the same line it takes the merged line and mask from the merge
register. Reads use the read slot alone. Fill lines take priority over queued
requests when both beats of the line have arrived. A drain reads the victim's
two page macros on its own path, reads its mask words in the odd cycles and
clears them in the even cycles. It sends each run of four lines as eight page
beats and then their mask beat, and reads the four mask words while it reads
the lines, so a drain takes one cycle a beat when the back end keeps up.

Read-hit latency
----------------

.. list-table::
   :header-rows: 1

   * - Core cycle
     - Step
   * - 0
     - The flit's last beat leaves deskew
   * - 1
     - CRC and sequence number checked, flit accepted
   * - 2
     - Directory lookup and dispatch register
   * - 3
     - Bank input register
   * - 4 to 5
     - Read slot (one cycle of wait at most)
   * - 6
     - Line registered, full-valid check
   * - 7
     - Bank output register
   * - 8
     - Tracker selects the response, bypassing the response RAM
   * - 9
     - Packer builds the first beat
   * - 10
     - First beat written into the four lane FIFOs

One cycle is left for a repeater register between the bank band and the
packer.

Floorplan and clocking
----------------------

The top is 304.7 um wide and 234.9 um tall (1.30:1, 71,566 um2), with a
1.08 um core margin. The outline is set so that the placed cells of both
levels and the 12 macros fill 62% of the top's core. The bank is hardened as
a 122.0 x 200.1 um block. It stands against the core's east edge, below a
13.5 um north band that holds the flash port's registers and carries the
bank's fill and drain buses from the west. The top's own logic fills the west
of the die and the south band, and the two response RAMs stand west of the
bank's south end with their pins facing east. The four lanes' pins lie on the
south edge west of the bank row, at least 10 um clear of it, so that each
lane's logic stays beside the deskew. With the bank in the middle of the die,
the top's logic fell into two halves whose buses all crossed the south band,
and global routing overflowed. A corridor east of the bank row did the same
on a smaller scale, since the placer filled it with logic that joined the
bank's north and south pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Top (fwc_top)
     - Bank (fwc_bank)
   * - Die, width x height
     - 304.7 x 234.9 um
     - 122.0 x 200.1 um
   * - Macros
     - bank, 2 response RAMs (fakeram7_64x256)
     - 8 page buffers (fakeram7_64x256), 2 masks (fakeregfile_128x64)
   * - North edge
     - fb_*, core_clk and core_rst_n at the east end
     - fill_*, drain_*, core_clk in the middle
   * - South edge
     - lanes 0 to 3 west to east, west of the bank row, tx_clk and tx_rst_n between lanes 1 and 2
     - req_*, rsp_*, stat_*, rst, scan_*
   * - West edge
     - scan_*
     - none

In the bank, the page buffers stand in two columns of four, the west column
mirrored so that every macro's pins face the 52 um channel between them. The
channel holds the bank logic, the mask macros and the hold buffers on the
macro inputs.

Signals route on M1 to M7. Both levels have M5 and M6 straps over the
rails. The bank's grid ends in M7 straps, which are its supply pins, and the
top's in M8 and M9 straps, 1.6 um wide and 1.0 um apart, which the chip's
grid joins. The bank's mask macros take M5 straps of their own at a 1.08 um
pitch, since at the core's 5.4 um pitch only one or two straps crossed each
macro and the bank's static drop reached 1.7%.

The bank is hardened first. The top's flow reads the routed bank's LEF and
its Liberty view at each corner, and from the clock tree on it times SS and
FF together, so that hold is repaired at both.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 3561cf5, and the outline above is fixed with it.
After the freeze, an RTL change needs a reason from a report, a review row or
a failing test, and the reason goes into its commit message.

The outline comes from the placement of the frozen RTL at both levels:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Top cells and taps, placed
     - 24,104
   * - Bank cells and taps, placed
     - 3,415
   * - 12 macros (10 in the bank, 2 response RAMs)
     - 16,123
   * - Total
     - 43,641
   * - Core, 302.508 x 232.74 um
     - 70,406
   * - Flat utilization
     - 62.0%

On the earlier 300.1 x 231.4 um outline the same placement measured 63.9%,
more than a point over the target, so both sides grew by 1.5%.

Clock insertion budget
~~~~~~~~~~~~~~~~~~~~~~

core_clk enters at the north-east corner and must reach every flop and macro
clock pin of both levels within 380 ps, with 60 ps of skew, at every corner.
Every wire of the tree is drawn at its layer's own width (0.032 um on M6 and
M7), under rules that only widen the spacing, because sign-off's extraction
reads a wider wire at that width. The design aims at 360 ps and 50 ps to
keep margin.

A BUFx16f root beside the pin drives two paths. The first is the trunk: it
runs west along the north band and south to the centre of the top's
registers (about 320 um, one BUFx24 repeater), then a 4 x 4 H-tree of BUFx24
nodes over the region west of the bank. Each of its 16 cells holds four
BUFx24 taps side by side, each driving a share of the cell's branches
(BUFx24, ten loads at most), and the branches drive leaf buffers (20
registers) and clock gate copies (24 registers). One tap for a whole dense
cell gave its far branches 30 ps of wire at the default width. The second
path feeds the bank's pin through three BUFx24 stages on the same wires,
west along the north band past the pin and back. The detour sets the feed's
delay, so that the bank's path is wire and buffers like the top's and tracks
it across corners. The bank builds its own tree below a spine of the
default width from its pin to its middle.

The tree step balances the bank against the registers and sizes the local
cells on global-route parasitics, which price each clock net by its layers.
The budget below is the release layout's, on sign-off's parasitics at SS
(``make clock-budget``, runs/r10).

.. list-table::
   :header-rows: 1

   * - Part of the core_clk tree
     - Arrival at its output, median (most), ps
   * - Root buffer
     - 25.8
   * - Trunk repeater
     - 88.0
   * - H-tree nodes (top, then the four quadrants)
     - 213.2 (217.9)
   * - Taps
     - 266.3 (274.4)
   * - Branches
     - 306.9 (323.2)
   * - Leaf buffers and clock gate copies
     - 333.5 and 339.3 (357.4)
   * - Top registers and SRAM clock pins
     - 339.1 (365.9)
   * - Bank feed, at the bank's pin
     - 167.1
   * - Bank tree from its pin
     - 176.5 (193.8)
   * - Bank registers and macros
     - 343.5 (360.8)

Each rx_clkN and tx_clk drives only its lane logic at the south edge, well
within 380 ps.

Sizes and margins
-----------------

Flit buffers
~~~~~~~~~~~~

A buffer is busy from its flit's first beat until its last request has been
dispatched, and its credit then has to reach the host and come back as a new
flit. With the link at full rate (one flit every 8 ns):

.. list-table::
   :header-rows: 1

   * - Step
     - ns
   * - Flit arrives (eight beats) and is checked
     - 9
   * - Three stores dispatched
     - 3
   * - Credit waits for a CONTROL flit (16 core cycles) or rides a response
     - 12
   * - Flit built, crosses the transmit FIFO and is sent (eight beats)
     - 12
   * - Host turnaround (8 ns here, 16 ns in the interface specification)
     - 8
   * - Lane crossing and deskew of the new flit's first beat
     - 4
   * - Loop
     - 48

48 ns is six flit times, and a CONTROL flit already on the wire can delay a
credit by one more, so 8 buffers cover the loop alone. Dispatch also stalls
at page turnover, while a new page waits for a slot, and the buffers must
absorb that too. Each buffer costs 2,048 flip-flops, most of the top's area.
The sustained workload (``+test=workload``) measured:

.. list-table::
   :header-rows: 1

   * - Buffers
     - Host turnaround (ns)
     - Link utilization
   * - 8
     - 20
     - 89%
   * - 8
     - 8
     - 99.1%
   * - 8
     - 4
     - 99.7%
   * - 10
     - 8
     - 100%
   * - 10
     - 16
     - 100%

The block has 10 buffers, and the host turnaround is specified at 16 ns.

FIFO depths
~~~~~~~~~~~

The elastic buffers hold 16 words. Four words of skew, two-stage pointer
synchronizers in both directions (about three cycles each) and the hold of a
marker during search need at most 12.

Each lane FIFO holds 32 words (four flits), so the transmit controller sees a
whole flit while the packer writes the next.

Reset length
~~~~~~~~~~~~

A reset reaches at most three clock domains (core_rst_n: core_clk, each
rx_clkN and tx_clk). Each has a two-stage synchronizer and a reset pipeline
of at most four stages, six cycles of the slowest clock (1.0 GHz) or 6 ns,
plus one cycle of the pointer synchronizers that must flush, 9 ns in all. The
specification asks for 24 ns, which leaves more than twice that.
