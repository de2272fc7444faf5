Fluorite-FWC interface
======================

The flash window controller gives the host a memory-mapped window onto the
chip's flash. The host reaches it over a four-lane serial link, and the block
talks to the flash back end over a 256-bit valid/ready port. This document
gives everything that can be seen at the ports: the link format, the request
and response slots, flow control and replay, the flash port, the
configuration registers, the resets, and the outcome wherever two requests
meet on one address or resource. You can verify the block from it alone.

Ports
-----

Every port is synchronous to the clock named in the table. Buses are
little-endian: bit 0 is the least significant bit, and byte i of a bus is
bits 8i+7 to 8i.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - Core clock, 1.35 GHz
   * - core_rst_n
     - in
     - 1
     - async
     - Core reset, active low
   * - rx_clk0 .. rx_clk3
     - in
     - 1
     -
     - Recovered receive clock of lane N, 1.0 GHz, plus or minus 300 ppm
   * - rx_rst_n0 .. rx_rst_n3
     - in
     - 1
     - async
     - Reset of lane N receive, active low
   * - rx_data0 .. rx_data3
     - in
     - 64
     - rx_clkN
     - Receive word of lane N, one per rx_clkN cycle
   * - tx_clk
     - in
     - 1
     -
     - Transmit clock, 1.0 GHz
   * - tx_rst_n
     - in
     - 1
     - async
     - Transmit reset, active low
   * - tx_data0 .. tx_data3
     - out
     - 64
     - tx_clk
     - Transmit word of lane N, one per tx_clk cycle
   * - fb_cmd_valid, fb_cmd_ready
     - out, in
     - 1
     - core_clk
     - Flash command handshake
   * - fb_cmd_drain
     - out
     - 1
     - core_clk
     - 1 for a drain, 0 for a fetch
   * - fb_cmd_page
     - out
     - 28
     - core_clk
     - Page number (address bits 39 to 12)
   * - fb_cmd_slot
     - out
     - 4
     - core_clk
     - Open-page slot of the command
   * - fb_wr_valid, fb_wr_ready
     - out, in
     - 1
     - core_clk
     - Drain data handshake
   * - fb_wr_data
     - out
     - 256
     - core_clk
     - Drain beat
   * - fb_wr_last
     - out
     - 1
     - core_clk
     - Last beat of a drain
   * - fb_rd_valid, fb_rd_ready
     - in, out
     - 1
     - core_clk
     - Fetch data handshake
   * - fb_rd_data
     - in
     - 256
     - core_clk
     - Fetch beat
   * - fb_rd_slot
     - in
     - 4
     - core_clk
     - Slot of the fetch that the beat belongs to
   * - fb_rd_last
     - in
     - 1
     - core_clk
     - Last beat of a fetch
   * - scan_mode
     - in
     - 1
     - static
     - 0 in functional mode, 1 in scan shift
   * - scan_en
     - in
     - 1
     - static
     - Scan shift enable
   * - scan_in
     - in
     - 48
     - per chain
     - Scan chain inputs
   * - scan_out
     - out
     - 48
     - per chain
     - Scan chain outputs

A transfer on a valid/ready port takes place in a core_clk cycle in which
both signals are 1. Once valid is 1 it stays 1, with its data unchanged,
until the transfer. Ready may depend on nothing but the receiver's state.

Link
----

Words and beats
~~~~~~~~~~~~~~~

Each lane carries one 64-bit word per cycle of its clock. A beat is one word
on each of the four lanes, 32 bytes in all: lane k carries bytes 8k to 8k+7
of the beat, with byte 8k+j in bits 8j+7 to 8j of the word. Data is not
encoded, so any word value can appear inside a flit.

Between flits a transmitter sends two kinds of beats, with the same word on
all four lanes.

.. list-table::
   :header-rows: 1

   * - Beat
     - Word on every lane
   * - IDLE
     - 64'h0000_0000_0000_00FF
   * - MARKER (alignment marker)
     - 64'hC33C_A55A_0FF0_5AFE

A flit is eight consecutive beats. Its first byte is the type byte of slot 0,
which is never 8'hFE or 8'hFF, so a receiver that knows where a flit ends can
tell the three kinds of beat apart by the first byte of lane 0 alone.

Alignment
~~~~~~~~~

The lanes can arrive with up to four words of skew. The receiver aligns them
on alignment markers and keeps two states.

Search
  Each lane discards words, one per core_clk cycle, until a MARKER word is at
  its head, and then holds it. When all four lanes hold a MARKER, they are
  popped together and the link is aligned. A lane that has held its MARKER
  while seven more words arrived behind it drops it and goes on searching. A
  lane holds any MARKER word, also one in a corrupt beat or in flit data, so
  the lanes can align on it, frame a false flit and need a later MARKER.

Aligned
  Beats are taken from all four lanes together. At a flit boundary (the first
  beat after alignment, after a flit's eighth beat, or after an IDLE or
  MARKER beat) the beat is classified: IDLE on all lanes is an idle beat,
  MARKER on all lanes is a marker, and a first byte other than 8'hFE and
  8'hFF starts a flit. Any other boundary beat loses alignment. Inside a flit
  no beat is classified, so store data equal to a marker or an idle word is
  accepted.

Alignment is also lost when four flits in a row fail their CRC, and when any
lane's receive reset or the core reset is asserted. The receiver then goes
back to search.

A transmitter sends MARKER beats in place of IDLE beats at least once in
every 32 beats that carry no flit, and four MARKER beats in a row after its
reset. The block's transmitter follows the same rule, and starts a flit on
all four lanes in the same tx_clk cycle.

Flits and slots
~~~~~~~~~~~~~~~

A flit is 256 bytes in 16 slots of 16 bytes. Slot s holds bytes 16s to
16s+15, so beat b carries slots 2b and 2b+1. Slots 0 to 14 carry requests or
responses, and slot 15 is the trailer. Multi-byte fields are little-endian.

Request slots (host to block):

.. list-table::
   :header-rows: 1

   * - Type (byte 0)
     - Slot
     - Fields
   * - 8'h00
     - Empty
     - Other bytes are ignored
   * - 8'h01
     - Read
     - Byte 1 bits 5:0 ID. Bytes 2 to 6 address (bits 39:0, bits 5:0 ignored)
   * - 8'h02
     - Store
     - Bytes 2 to 6 address (bits 5:0 ignored). Bytes 8 to 15 byte enables,
       bit i for byte i of the line. The next four slots hold the line's 64
       data bytes in order
   * - 8'h03
     - Configuration read
     - Byte 1 bits 5:0 ID. Byte 2 register number
   * - 8'h04
     - Configuration write
     - Byte 2 register number. Bytes 8 to 15 write data

Response slots (block to host):

.. list-table::
   :header-rows: 1

   * - Type (byte 0)
     - Slot
     - Fields
   * - 8'h00
     - Empty
     - All bytes zero
   * - 8'h81
     - Read response
     - Byte 1 ID. Byte 2 status (0). The next four slots hold the line's 64
       bytes
   * - 8'h83
     - Configuration read response
     - Byte 1 ID. Byte 2 register number. Byte 3 status (0, or 1 for a
       register that does not exist). Bytes 8 to 15 data

Bytes that no row names are zero in responses and ignored in requests. A
store or a read response whose command slot is 11 or higher cannot fit in the
flit. The host never sends one, and the block ignores such a store slot and
counts it as a malformed slot. A slot with an unknown type is ignored and
counted the same way, and so are the slots that follow a store command that
was ignored. Slots are executed in slot order.

Trailer (slot 15):

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 240
     - Flit type: 8'h01 DATA, 8'h02 CONTROL, 8'h03 RESTART_ACK from the
       host; 8'h81 DATA, 8'h82 CONTROL, 8'h83 RESTART from the block
   * - 241
     - Sequence number in DATA flits. The block sends zero here in its other
       flits
   * - 242
     - Acknowledge: the sequence number of the next DATA flit that the sender
       expects to receive
   * - 243
     - Limit (block to host only): the host may send DATA flits whose
       sequence number lies before this value
   * - 244
     - Restart number in RESTART and RESTART_ACK flits. The block sends zero
       here in its other flits
   * - 245 to 251
     - Zero
   * - 252 to 255
     - CRC-32 over bytes 0 to 251

The CRC is the IEEE 802.3 CRC-32 as zlib computes it (reflected polynomial
32'hEDB88320, initial value all ones, final inversion), over bytes 0 to 251
in order, and is stored with its least significant byte in byte 252.

Sequence numbers are 8 bits and wrap. Number a lies before number b when
(b - a) mod 256 lies between 1 and 127.

Receiving flits
~~~~~~~~~~~~~~~

The block holds received flits in 10 flit buffers. Every flit, CONTROL and
RESTART_ACK flits too, takes a free buffer when its first beat arrives, and is
dropped (and counted) when there is none. A host therefore sends a CONTROL
flit only while its limit leaves a buffer free.
When its last beat has arrived, the block checks it:

- A flit with a bad CRC is dropped and counted. It changes nothing else.
- During a restart (see below), every flit other than a RESTART_ACK is
  dropped.
- A DATA flit whose sequence number is not the expected one is dropped and
  counted, but its acknowledge field is used.
- A DATA flit with the expected sequence number is accepted, and the expected
  number advances by one. Its acknowledge field takes effect at once, and its
  requests are executed in slot order, after the requests of every flit
  accepted before it.
- A CONTROL flit carries only its acknowledge field.

A buffer is freed at once when its flit is dropped, and when the last request
of an accepted flit has been dispatched. The limit that the block sends is
the expected sequence number plus the number of buffers that do not hold an
accepted flit. A host that keeps to the limit never finds the buffers full
with a new flit, and a flit that was lost on the way costs no credit, because
the host sends it again under the same number. A flit that the host sends
again after the block accepted it (its acknowledge not yet seen) takes a
buffer that the limit does not count, so it, and the flit behind it, can be
dropped for want of a buffer. Nothing is lost, because the host sends both
again.

Transmitting flits
~~~~~~~~~~~~~~~~~~

Responses travel in DATA flits, numbered from 0 after each restart. The
block starts a response flit as soon as one response is ready, and packs
further responses into it while it builds the flit: a response goes into the
first free slot that the builder has not yet passed, if it fits before slot
15. The response order is free. The trailer carries the current acknowledge
(the block's expected sequence number) and limit.

The block keeps the contents of up to eight DATA flits until the host
acknowledges them, and stops building new DATA flits while eight are
unacknowledged. It sends them again, from the oldest unacknowledged one and
with the same sequence numbers and responses, when the host's acknowledge
has not moved for REPLAY_TIMEOUT core cycles while flits are unacknowledged,
and when its transmit reset ends. A replayed flit carries the current
acknowledge and limit. The host discards DATA flits that are not the next it
expects, so it never sees a response twice. Each ID therefore has exactly one
live request, from the host's read until the host has taken its response.

A CONTROL flit (no slots used) carries the acknowledge and limit alone. The
block sends one when the values in its last trailer are out of date and have
been for 16 core cycles, or when no flit has been sent for CONTROL_INTERVAL
core cycles. While a read is pending, it starts a CONTROL flit only when no
DATA flit can be built because eight are unacknowledged, so a CONTROL flit
delays no read response. A read is pending from the cycle
after the last word of its flit leaves alignment, through the flit's check,
decode and dispatch, until its response reaches the flit builder or it is
parked. CONTROL flits are not numbered and are not sent again.

Restart
~~~~~~~

After a core reset the block clears its byte-valid masks, then sends a
RESTART flit with restart number 0, acknowledge 0 and limit 10. It sends
another, with the next restart number, every 2048 core cycles until it
receives a RESTART_ACK that carries the number of the last RESTART sent.
Until then it drops every other flit, sends no DATA or CONTROL flit, and
changes neither its sequence numbers nor its limit. Then it expects DATA flit
0 and numbers its own DATA flits from 0.

A host that receives a RESTART abandons every outstanding request, sets its
next DATA number and its expected number to 0, takes the limit from the
trailer, and answers with a RESTART_ACK that carries the RESTART's number.
Because only the acknowledgement of the latest RESTART is taken, an
acknowledgement of an earlier one that was overtaken by a repeat cannot start
the link. After a core reset the block also drops every RESTART_ACK until it
has sent its first RESTART, which leaves only after the masks are cleared (128
core cycles, about 95 ns, after the reset ends). An acknowledgement that the
host sent before the reset arrives within a flit time, the lane crossing and
the host turnaround (about 25 ns) after the reset starts, so it is dropped.
The host must not send RESTART_ACK except in answer to a RESTART.

Host timing
~~~~~~~~~~~

The flit buffer count is sized for a host that starts a DATA flit using new
limit within 16 ns after the last beat of the trailer that raised it reaches
the host's pins. The derivation is in the plan.

Requests
--------

Addresses
~~~~~~~~~

Addresses are 40-bit byte addresses into the window. A page is 4 KiB: bits
39 to 12 are the page number and bits 11 to 6 the line within it. A line is
64 bytes.

Stores
~~~~~~

A store writes the bytes of one line whose byte enables are set. It is posted:
no response is sent. It is merged into the line's open page, which is opened
if it is not. A store waits for a fetch only behind an earlier read of the
same line that waits for it.

Reads
~~~~~

A read returns the whole 64-byte line. The data is the flash content of the
line, overlaid with the bytes of every store to that line accepted before the
read, the later store winning on each byte. No store accepted after the read
ever shows in its data.

A read of a line whose bytes have all been written since its page was opened,
or whose page has been fetched, is answered from the page buffer. Any other
read waits for its page to be fetched from flash. The block starts the fetch
if none is running.

A read that hits, with nothing else in the way, reaches the transmit FIFOs
within 11 core cycles of the last word of its flit leaving alignment: the
core_clk rising edge that writes the first beat of its response flit into the
lane FIFOs is at most the eleventh after the one at which that word leaves.
The first seven beats of a new flit are written at consecutive core_clk
rising edges, unless one waits for the second half of a response's data from
a bank, and the last beat, which carries the CRC, two edges after the
seventh. For a read that hits with nothing else in the way no beat waits, so
the last beat of its response flit is written 8 core cycles after the first.
A flit sent again by a replay takes longer, since each response that it
repeats is read again from the response RAM. A flit is sent only when all
eight of its beats are in every lane FIFO. When no other flit is being sent,
its first beat appears on tx_data0 to tx_data3 at the fifth tx_clk rising
edge after the core_clk rising edge that writes its last beat into the lane
FIFOs, or at the sixth when that write falls inside the setup time of the
first synchronizer stage before a tx_clk edge.

Configuration
~~~~~~~~~~~~~

A configuration read returns the register's value at the point of the read
in request order, and a configuration write takes effect before the next
request is executed.

Throughput
~~~~~~~~~~

The block accepts flits at the full link rate (one flit every eight beats)
when the host keeps to the host timing above, for stores (three to a flit)
with reads that hit mixed in, while pages are opened no faster than one every
170 ns. That is the time a drain takes when the back end accepts a beat in
most cycles, because drains go out one at a time. A bank takes read hits more
slowly than stores. The full rate holds when one flit in four carries two
stores and five read hits to one bank in place of three stores. No rate is
given for a larger share of read hits to one bank, and read misses are not
included.
Two limits lie outside the block's merge path: a flit of fifteen reads takes
fifteen core cycles to decode, and the transmit link carries at most three
read responses a flit.

Open pages and the flash port
-----------------------------

The block keeps OPEN_PAGES open pages (4 in this build, at most 16) in slots
0 to OPEN_PAGES-1 (slot 4b to 4b+3 in merge bank b). Which free slot a new page takes is free. When no slot is free,
a request to a new page waits until a drain has finished.

Drains
~~~~~~

To keep FREE_TARGET slots free, and for a flush, the block drains pages, one
at a time. A background drain starts while fewer than FREE_TARGET slots are
free (a slot being drained is not free). With FREE_TARGET 0 a drain starts only
when a request to a new page finds no free slot. It
picks the least recently used page among those with no waiting read, no fetch
running and no request queued or in flight. A page is used when a read or
store to it is dispatched. While a flush is pending, its pages go first. At
the start of a drain the page is closed, so a later request to it opens a new
slot, and the drain command is sent before that slot's fetch command.

A page can be chosen for a drain once the last beat of its fetch has been
passed to its bank. The bank starts the drain only when no fill line of that
slot is left in its fill buffer or pipeline, and that last beat always reaches
the fill buffer before the drain start does.

A drain sends a command with fb_cmd_drain = 1, the page and the slot, then
144 beats on fb_wr, fb_wr_last on the last. The beats come in 16 groups, one
for each run of four lines: group g holds the eight page beats of lines 4g to
4g+3 and then their mask beat. Drain beats are sent in the order of the drain
commands, one drain after the other.

.. list-table::
   :header-rows: 1

   * - Beat 9g+k
     - Contents
   * - k = 0 to 7
     - Page beat: bytes 32(k mod 2) to 32(k mod 2)+31 of line 4g+k/2 (rounded
       down), byte i in bits 8i+7 to 8i
   * - k = 8
     - Mask beat: the byte-valid masks of lines 4g to 4g+3, line 4g+j in bits
       64j+63 to 64j, bit i for byte i of the line

The back end writes each byte whose mask bit is 1 and leaves the others as
they are in flash. The slot is free once the back end has accepted the last
beat.

Fetches
~~~~~~~

A fetch sends a command with fb_cmd_drain = 0, the page and the slot. The back
end returns the page as 128 beats, beat k holding bytes 32(k mod 2) to
32(k mod 2)+31 of line k/2 (rounded down), each with fb_rd_slot, and
fb_rd_last on the last. Beats of fetches to different slots
may interleave. The block overlays each line as it arrives: bytes whose mask
bit is set keep their value, the others take the fetched value, and the line's
mask becomes all ones. Waiting reads of a line are answered when its fill has
been written. The two beats of a line need not arrive together: a
bank holds up to four fetched beats, and takes a line's beat alone when the
other half is not there, so any interleaving of slots is accepted.

Ordering at the back end
~~~~~~~~~~~~~~~~~~~~~~~~

The back end must execute commands in the order it accepts them, so a fetch
of a page after its drain returns the drained data. It is reset by
core_rst_n together with the block.

Registers
---------

Registers are 64 bits wide and are reached by configuration reads and writes.
Reads have no side effects, and bits that no field names read 0. Writes to read-only or missing registers are
ignored, and reads of missing registers return status 1 and data 0. Counters
saturate at all ones.

.. list-table::
   :header-rows: 1

   * - No.
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ID
     - RO
     - 64'h4657_4331_0000_0004
     - Bits 7:0 open-page count, bits 63:32 the block code
   * - 1
     - CONTROL
     - RW
     - 1
     - Bits 3:0 FREE_TARGET, the number of slots kept free by background
       drains (0 turns them off)
   * - 2
     - REPLAY_TIMEOUT
     - RW
     - 2048
     - Bits 15:0, core cycles. The value must be at least 1
   * - 3
     - CONTROL_INTERVAL
     - RW
     - 1024
     - Bits 15:0, core cycles. The value must be at least 1
   * - 4
     - FLUSH
     - RW
     - 0
     - Write bit 0 = 1 to drain every page open or being drained at the
       write. Reads 1 until those drains have been accepted by the back end
   * - 5
     - STATUS
     - RO
     -
     - Bits 4:0 open pages, bits 12:8 free slots, bits 22:16 DATA flits
       unacknowledged by the host
   * - 6
     - RX_ERRORS
     - RO
     - 0
     - Bits 15:0 CRC errors, 31:16 sequence errors, 47:32 alignment losses,
       63:48 flits dropped for want of a buffer. A bad beat counts a loss only
       while the link is aligned and between flits, so a burst of errors can
       count fewer losses than bad beats
   * - 7
     - TX_REPLAYS
     - RO
     - 0
     - Bits 15:0 replays started, 31:16 malformed slots. A replay is counted
       at each expiry of the replay timer and at the end of each transmit
       reset with DATA flits unacknowledged, so a REPLAY_TIMEOUT shorter than
       a replay counts more replays than the link shows
   * - 8
     - SCRATCH
     - RW
     - 0
     - Bits 63:0, no function

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two stores to one line
     - Applied in request order. Each byte holds the later store's value where
       both enable it
   * - Store, then read of the same line
     - The read returns the store's bytes
   * - Read, then store to the same line, line not fully valid
     - The read waits for the fetch and returns data without the store. The
       store waits in its bank until the fetch has filled the line
   * - Requests to a page whose drain has started
     - They open a new slot. A read fetches the page after the drain, so it
       returns the drained data
   * - Store and read to a new page in one flit
     - Both use one slot. The read returns the store's bytes overlaid on flash
       data
   * - Responses of different reads
     - Their order is free. Each carries its ID
   * - Two live reads with one ID
     - Not allowed. The host must not issue a read with an ID whose response
       it has not received
   * - Configuration access and other requests
     - Executed in request order
   * - FLUSH and stores after it
     - The stores go to new or remaining open pages. FLUSH reads 0 once the
       pages open or being drained at the write have been drained, whatever
       came after
   * - Drains of different slots
     - On fb_wr one after the other, in command order
   * - Fetches of different slots
     - Their beats may interleave on fb_rd
   * - A fetch and a drain in one bank
     - Both proceed. Fill lines take the bank's operation slots ahead of
       queued requests, and stores merge in the slots left

Resets
------

Each domain has an active-low reset. Assertion takes effect at once, release
is synchronized into each domain that the reset reaches. Where a reset reaches
a domain whose own reset is not asserted, its assertion is synchronized there
too, so running logic never sees it change inside a clock cycle.

Every reset must be held low for at least 24 ns with all clocks running. That
covers the two-stage synchronizers and the reset pipelines in every domain
that the reset reaches. While any reset is asserted, fb_cmd_valid, fb_wr_valid
and fb_rd_ready are 0 (for core_rst_n), and tx_data0 to tx_data3 carry IDLE
(for core_rst_n and tx_rst_n).

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - rx_rst_nN
     - Lane N's elastic buffer is emptied at both ends, alignment is lost,
       and the flit being received is dropped. Nothing else changes. The host
       recovers by sending again from the acknowledge it sees
   * - tx_rst_n
     - The transmit FIFOs are emptied at both ends, and the flit being sent is
       cut short. After the reset the block sends MARKER beats and replays
       every unacknowledged DATA flit
   * - core_rst_n
     - All core state is cleared: open pages (stores that were not drained are
       lost), outstanding reads, sequence numbers, limits, registers and
       counters. The elastic buffers and transmit FIFOs are emptied, and the
       flash back end abandons its commands. The block then clears its masks
       and restarts the link

All resets together act as core_rst_n. A reset ends when its synchronized
release reaches the logic of a domain, not when its pin rises. The first
cycle after a reset ends can carry a transfer on every port. On rx_dataN that
is the third full rx_clkN cycle after rx_rst_nN rises (or core_rst_n,
whichever rises later), so the first word taken is the one sampled at the
fourth rx_clkN rising edge after the rise. When the rise falls too close to
an rx_clkN edge for the synchronizer to take it, that edge is one later. The
block accepts a request again only after the restart handshake.

Lane reset and a flit in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read side of lane N's elastic buffer is held from the second core_clk
rising edge after rx_rst_nN falls, on every lane alike. The beat that leaves
alignment at that edge is the last one taken, so a flit whose last beat has
not left alignment by then is dropped.

You can place a lane reset against a flit from the lane timing. A word is
written into its lane's elastic buffer at the rx_clkN rising edge after the
one that samples it. While the lanes are aligned, a beat leaves alignment at
the fifth core_clk rising edge after the last of its four words was written.
A flit is therefore kept when rx_rst_nN falls after the third core_clk rising
edge that follows the write of its last word, and dropped when it falls
before that edge.

Scan
----

In scan shift (scan_mode = 1, scan_en = 1) every clock runs at 250 MHz and
each chain shifts from scan_in[n] to scan_out[n] on its clock. scan_mode holds
the internal resets released and turns every clock gate on. Scan flops invert
from stage to stage, so a chain's output is its input after its length,
inverted for an odd number of stages.
