Jararaca-XBAR interface
=======================

Jararaca-XBAR switches 16 Fibre Channel ports. Ports 0 to 11 are front-panel
64GFC MACs (prefix ``mac_``) and ports 12 to 15 are links to the chip's
inter-group fabric (prefix ``fab_``). Both kinds have exactly the same
signals and behaviour. This note gives what is seen at the ports and the
registers. The plan (Jararaca-XBAR specification) gives the structure behind
them.

All times are in cycles of clk_core unless a clock is named. ``NUM_VC`` is
the number of virtual channels per port (1 to 4, set in ``rtl/xbar_params.vh``).

Ports
-----

Top-level vectors are packed over the ports with port 0 in the low bits.
Fabric link n (port 12+n) uses bit n of the ``fab_`` vectors.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - meaning
   * - clk_core
     - 1
     - in
     -
     - core clock, 934.5 ps (900.9 ps in the second revision)
   * - clk_reg
     - 1
     - in
     -
     - register port clock, 4.0 ns, asynchronous to clk_core
   * - rst_core_n
     - 1
     - in
     - async
     - core reset, asserted low
   * - rst_reg_n
     - 1
     - in
     - async
     - register port reset, asserted low
   * - mac_rx_valid, mac_rx_ready
     - 12, 12
     - in, out
     - clk_core
     - receive word handshake
   * - mac_rx_data
     - 768
     - in
     - clk_core
     - receive word, 64 bits a port
   * - mac_rx_last, mac_rx_half, mac_rx_error
     - 12 each
     - in
     - clk_core
     - last word of frame, last word holds 4 bytes, frame is bad
   * - mac_rx_vc
     - 24
     - in
     - clk_core
     - VC of the received frame, 2 bits a port
   * - mac_tx_valid, mac_tx_ready
     - 12, 12
     - out, in
     - clk_core
     - transmit word handshake
   * - mac_tx_data
     - 768
     - out
     - clk_core
     - transmit word
   * - mac_tx_last, mac_tx_half
     - 12 each
     - out
     - clk_core
     - last word of frame, last word holds 4 bytes
   * - mac_tx_vc
     - 24
     - out
     - clk_core
     - VC on which the frame is sent
   * - mac_rdy_out_valid, mac_rdy_out_ready
     - 12, 12
     - out, in
     - clk_core
     - request to send one R_RDY or VC_RDY
   * - mac_rdy_out_vc
     - 24
     - out
     - clk_core
     - VC of that R_RDY or VC_RDY
   * - mac_rdy_in_valid, mac_rdy_in_ready
     - 12, 12
     - in, out
     - clk_core
     - one R_RDY or VC_RDY was received
   * - mac_rdy_in_vc
     - 24
     - in
     - clk_core
     - VC of the received R_RDY or VC_RDY
   * - fab_*
     - as mac_, for 4 ports
     -
     - clk_core
     - fabric links 12 to 15
   * - reg_req, reg_ack
     - 1, 1
     - in, out
     - clk_reg
     - four-phase register handshake
   * - reg_write
     - 1
     - in
     - clk_reg
     - 1 for a write
   * - reg_addr
     - 16
     - in
     - clk_reg
     - register address
   * - reg_wdata, reg_rdata
     - 32, 32
     - in, out
     - clk_reg
     - write and read data
   * - reg_error
     - 1
     - out
     - clk_reg
     - the access failed, valid with reg_ack
   * - scan_en, test_mode
     - 1, 1
     - in
     -
     - scan shift enable, test mode (both 0 in functional mode)
   * - scan_in, scan_out
     - 49, 49
     - in, out
     -
     - scan chains

Every clk_core port is registered inside the core. Inputs are sampled on the
rising edge of clk_core and outputs change only after it. The MAC budget is
40% of the period outside the core and the fabric budget 50%.

Frame streams
-------------

A frame is carried as 64-bit words in stream order. Byte 0 of the frame is
``data[63:56]`` of its first word, byte 7 is ``data[7:0]``. The frame is the
SOF delimiter (bytes 0 to 3), the frame header (24 bytes), the payload (0 to
2112 bytes, a multiple of 4), the CRC (4 bytes) and the EOF delimiter (4
bytes). A frame is therefore 36 to 2148 bytes, 5 to 269 words. The last word
has ``last`` set, and ``half`` set when only its upper 4 bytes belong to the
frame. ``vc`` is valid on every word of the frame and constant within it.

A word moves when ``valid`` and ``ready`` are both high on a rising edge.
``valid`` may fall between words of a frame on either stream, and the MAC
must accept gaps in ``tx_valid`` within a frame.

The destination ID (D_ID) is bytes 5 to 7, so its domain byte, which indexes
the route table, is ``data[23:16]`` of the first word.

The CRC covers the header and the payload. It is the CRC-32 of IEEE 802.3,
computed as zlib's ``crc32`` over those bytes, and stored in the CRC field
least significant byte first. A receiver checks it by running the same
function over the header, payload and CRC field, which then gives
``0x2144DF1C``. The SOF and EOF words are not covered and are passed through
unchanged, so the transmitting MAC sends the delimiters that were received.

Receive
-------

``rx_ready`` is high while the port is enabled and not initializing. It never
falls inside a frame, and the core accepts one word in every cycle, so a MAC
at any rate is never throttled. A PORT_CTRL write that enables the port
raises ``rx_ready`` before the write's ``reg_ack`` rises. When the port is
disabled, ``rx_ready`` falls after the last word of the frame in progress,
and with no frame in progress before the write's ``reg_ack`` rises.

Each frame is checked and either stored or dropped. Checks in priority order:

.. list-table::
   :header-rows: 1

   * - drop
     - when
     - counter
     - R_RDY returned
   * - credit violation
     - ``rx_vc`` is ``NUM_VC`` or above, or the frames of ``rx_vc`` counted
       against that VC's receive credit (below) are at or above it
     - RX_DROP_CREDIT
     - no
   * - short frame
     - fewer than 36 bytes
     - RX_DROP_CRC
     - yes
   * - invalid route
     - the route entry of the domain byte is not valid, or its VC is ``NUM_VC``
       or above
     - RX_DROP_ROUTE
     - yes
   * - output disabled
     - the entry's output port is disabled when word 0 arrives
     - RX_DROP_DISABLED
     - yes
   * - overlong
     - more than 269 words, or 269 words without ``half``
     - RX_DROP_LONG
     - yes
   * - MAC error or bad CRC
     - ``rx_error`` on any word, or a CRC check that fails
     - RX_DROP_CRC
     - yes
   * - no buffer
     - the port's 256 cells run out before the frame ends
     - RX_DROP_NOBUF
     - yes

The cells of a dropped frame are back on the free list at most 16 cycles
after its last word, so a frame that starts in that window can find no
buffer as well.
A frame is counted under the first cause that applies. The credit check
and the disabled check are made at word 0. The route entry is read, with the domain
byte of word 0, at most 6 cycles after the fifth word is taken, so a short
frame never needs one. A route write between word 0 and that read may or
may not apply to the frame. A dropped frame
is still accepted word by word to its last word. A stored frame is counted
in RX_FRAMES and appended to the queue of its output port and of the VC
given by the route entry. Frames of one queue leave in the order in which they
arrived. Frames of different queues of one input port have no defined order.

Meetings in one cycle. A write of RX_CREDIT[v] in the cycle of a word-0
credit check on v may apply the old or the new limit. A change of an
output's enable reaches the word-0 checks of every port up to 8 cycles
later, so a frame that arrives in that window for an output being disabled
is either dropped (RX_DROP_DISABLED) or stored and then discarded
(RX_DISCARDED), and returns its R_RDY either way.

Receive credit. The port counts at most RX_CREDIT[v] frames of VC ``v``. A
frame counts from its word 0 until its R_RDY or VC_RDY request is made: for
a stored frame when its last cell has been read out of the buffer (sent or
discarded), for a dropped frame when its drop is decided, a few cycles after
its last word. A frame dropped for credit is not counted. Software must keep the sum of RX_CREDIT
over the VCs at 7 or below, so that every credited frame of the largest size
(34 cells) fits the 256 cells. A larger sum is accepted, and then frames can
be dropped for no buffer.

R_RDY and VC_RDY requests. Each time a stored frame leaves the buffer and
each time a frame is dropped for a cause marked "yes" above, the port
requests one R_RDY or VC_RDY on the frame's ``rx_vc`` by ``rdy_out_valid``
with ``rdy_out_vc``. Requests wait in a count per VC and are offered one at a
time. The order among VCs is free. A request on offer is held, with its
``rdy_out_vc``, until ``rdy_out_ready``; only a link reset or a core reset
withdraws it. ``rdy_out_valid`` is low while the port is
disabled and idle, in link reset or in reset.

Transmit
--------

Frames leave each output in the order in which their first cells were sent
by the crossbar, and the frames of one output never interleave. ``tx_vc`` is
the VC of the route entry that queued the frame. Each word is offered by
``tx_valid`` and held until ``tx_ready``. Transmission starts as soon as the
first cell of a frame has arrived (cut-through).

Inputs and outputs are matched in round-robin order, and so are the VCs of
the frames that one input holds for one output. An input that holds frames
for two outputs, both able to take them, sends to the two in turn, one frame
each. An output that two inputs hold frames for takes from them in turn in
the same way, and an input's frames for one output on two VCs go out in turn
over the two VCs.

Cell credit. Each output holds up to four cells (8 words each) of every VC
on their way to tx. A new frame is matched to an output only while its VC
there has room for a cell or a cell of that VC is being read out to tx. A
matched cell that finds no room is withheld for a slot of 8 cycles and
counted in WITHHELD. While four cells of one VC wait behind a frame of
another VC that ``tx_ready`` holds back, a further frame on the first VC is
therefore not matched, and WITHHELD does not rise.

Frame credit. For each output port and VC the core holds a limit TX_CREDIT
(the link partner's buffer-to-buffer credit) and a count of frames
outstanding. The count rises when a frame is started and falls by one for
each R_RDY or VC_RDY accepted on ``rdy_in``. A frame is started only while
the count is below the limit. An R_RDY at a count of zero, or for a VC of
``NUM_VC`` or above, is dropped and counted in TX_CREDIT_ERR.
``rdy_in_ready`` is high whenever the core is out of reset and
initialization, whether the port is enabled or not, so R_RDYs that the
partner still owes are always taken. R_RDYs taken during the port's link
reset are ignored and counted nowhere.

Same-cycle order for one output and VC. A frame start, a returned R_RDY and
a limit write in one cycle act in this order: the R_RDY lowers the count,
the start raises it, and the new limit applies from the next request
capture. The count therefore never goes below zero and never misses an
update, and a start never exceeds the limit in force when its request was
captured. A limit lowered below the count stops new frames until the count
falls below the new limit.

Port enable, disable and link reset
-----------------------------------

Every port is disabled after a core reset, with its receive and transmit
credits at zero. Software writes the login values into RX_CREDIT and
TX_CREDIT and then sets PORT_CTRL.enable.

Disabling a port (enable written 0) is a drain. Receive stops after the
frame in progress. As an input the port goes on taking part in matches until
the frames in its buffer have left. As an output it finishes the frame in
progress, and every frame queued for it in any input is then discarded, cell
by cell, which frees its buffer and returns its R_RDY to the port that
received it. Frames arriving for a disabled output are dropped
(RX_DROP_DISABLED). Whether a queued frame is sent or discarded is decided
when its first cell leaves the buffer: it is discarded when its output is
then disabled or in link reset, or was disabled when the scheduler matched
the frame, and it keeps that fate to its last cell
whatever the output does next. The port reports idle
(PORT_STATUS.idle) when its receive is idle, its buffer is empty, it has no
frame in progress as input or output, its egress is empty with every cell
credit returned and no R_RDY request is pending. Frames outstanding on its
link are not part of the idle condition. Its clock gates close when it is
idle and disabled.

A frame that the port holds for an output that never drains (a dead link)
keeps the port from going idle. A link reset clears it: writing
PORT_CTRL.link_reset with enable 0 discards the frames in the port's buffer
without R_RDY (a frame is either sent whole, when the scheduler had matched
it before the link reset reached the scheduler, or discarded without ever
being granted), clears
its pending R_RDY requests, empties its egress, sets
its frames outstanding to zero on every VC and rebuilds its free list. It
leaves RX_CREDIT and TX_CREDIT as they are, clears the port's counters in
its slice once the port's frames in progress have ended, so that they read
0 when PORT_CTRL.link_reset reads 0, and keeps the scheduler's TX_CREDIT_ERR and WITHHELD. ``tx_valid`` is low from the
start of the link reset, so a frame cut in transmission has no last word,
and the MAC must abort it, as for a core reset. A frame that another input
is sending to the port is discarded from that input with its R_RDY. If its
last cell had already left that input, it is lost in the port's egress
instead: its R_RDY has been requested as for a sent frame, and it counts in
neither RX_DISCARDED nor TX_FRAMES. A frame
that the port is sending to another output is finished first. Frames that
other inputs hold for the port are discarded as for a disabled output. The
discards for the port pass through its output's match, one cell per slot in
all, and each discarded frame's R_RDY is requested once its last cell has
left the input's buffer. An input that is itself in link reset clears the
frames it holds for the port with its own buffer, without R_RDY. A frame
that it was already sending to the port then ends as a discard with no
R_RDY request, and the bound below does not cover that case. A frame whose
route answer comes in the first cycles of the write may be either dropped
or queued for the port.

PORT_CTRL.link_reset reads 1 until the link reset is done, at most 300
cycles after the latest of these events:

- the last word of the frame that the port was receiving,
- the last word on its output of each frame that the port was sending to
  another output when the link reset began, or that the scheduler had
  already matched then (its held frames),
- the R_RDY request of each frame that another input was sending to the
  port or had queued for it, and that was discarded while the link reset
  was in progress.

A queued frame whose first cell leaves its input's buffer only after the
link reset is done does not extend it. It follows the rule for a disabled
output given above, so it is discarded when the port is still disabled as
its first cell leaves, or was disabled when the scheduler matched the
frame, and it is sent on the new link otherwise. No register shows whether
any input still holds frames for the port.

Software needs a time-out for its poll. At most every other input's buffer
(256 cells each) holds frames for the port, so a link reset is done within
15 x 256 x 8 + 300 = 31,020 cycles (29 us at 934.5 ps) after the later of
the first two events.

A write to PORT_CTRL while link_reset reads 1, and a link reset written
with enable 1, are ignored and answered with reg_error. A write that meets
the end of a link reset in one cycle is either refused or carried out, and
reg_error says which. Software then writes the new login's limits and
enables the port.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous and asserted low. A core
reset is a link reset of every port, and resets every register of the core
side to its reset value. After the core reset ends the core initializes for
256 cycles (free lists built, route table cleared to invalid). During reset
and initialization ``rx_ready``, ``tx_valid``, ``rdy_out_valid`` and
``rdy_in_ready`` are low. ``rdy_in_ready`` rises 265 clk_core cycles after
``rst_core_n`` rises. The MACs must see the core reset and abort a frame
in transmission.

A register reset alone returns the register side of the bridge to idle
with ``reg_ack`` low. An access in progress on the core side is then
completed there and its answer discarded, and the next access starts only
after that. A core reset alone does not reset the register side. An access
in progress is ended with ``reg_ack`` and ``reg_error`` once the core reset
is over and the core side is idle again, and it changes nothing. A new
access waits (no ``reg_ack``) while the core is in reset or initializing,
and is then carried out.

The minimum reset lengths are given in the specification (section Resets).

Register port
-------------

The register port is a four-phase handshake on clk_reg. The host sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and
holds them until it sees ``reg_ack``. The core raises ``reg_ack`` with
``reg_rdata`` and ``reg_error`` valid, and holds them until ``reg_req``
falls. The core then lowers ``reg_ack``, and the host raises ``reg_req``
again only after ``reg_ack`` is low. An access takes at most 40 clk_reg
cycles when the core is not initializing. ``reg_error`` is set for an
address that maps to no register, a write to a read-only register, and an
access caught by a core reset. A failed write changes nothing, and a failed
read returns 0.

Addresses count 32-bit registers. ``reg_addr[15:12]`` selects the unit:

.. list-table::
   :header-rows: 1

   * - reg_addr[15:12]
     - unit
   * - 0 to 3
     - slice 0 to 3 (ports 4k to 4k+3)
   * - 4
     - scheduler
   * - 5
     - top
   * - 6 to 15
     - none (reg_error)

Slice registers, at ``reg_addr[11:0]``; p is the port within the slice (0 to
3). Bits not named read 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000 + d
     - ROUTE[d]
     - rw
     - 0
     - entry for domain byte d: [3:0] output port, [5:4] VC, [31] valid
   * - 0x100 + 0x40p
     - PORT_CTRL
     - rw
     - 0
     - [0] enable, [1] link_reset (reads 1 while in progress)
   * - 0x101 + 0x40p
     - PORT_STATUS
     - r
     -
     - [0] idle, [1] clock gates closed, [2] initializing
   * - 0x104 + 0x40p + v
     - RX_CREDIT[v]
     - rw
     - 0
     - [7:0] receive credit of VC v, in frames
   * - 0x110 + 0x40p
     - RX_FRAMES
     - r
     - 0
     - [15:0] frames stored
   * - 0x111 + 0x40p
     - RX_DROP_CRC
     - r
     - 0
     - [15:0] frames dropped for a MAC error, a bad CRC or a short frame
   * - 0x112 + 0x40p
     - RX_DROP_ROUTE
     - r
     - 0
     - [15:0] frames dropped for an invalid route
   * - 0x113 + 0x40p
     - RX_DROP_LONG
     - r
     - 0
     - [15:0] overlong frames
   * - 0x114 + 0x40p
     - RX_DROP_NOBUF
     - r
     - 0
     - [15:0] frames dropped for no buffer
   * - 0x115 + 0x40p
     - RX_DROP_CREDIT
     - r
     - 0
     - [15:0] receive credit violations
   * - 0x116 + 0x40p
     - RX_DROP_DISABLED
     - r
     - 0
     - [15:0] frames dropped for a disabled output
   * - 0x117 + 0x40p
     - RX_DISCARDED
     - r
     - 0
     - [15:0] stored frames discarded for a disabled output or a link reset
   * - 0x118 + 0x40p
     - TX_FRAMES
     - r
     - 0
     - [15:0] frames whose last word was sent
   * - 0x119 + 0x40p
     - EMPTY_GRANTS
     - r
     - 0
     - [15:0] grants that found no cell

Counters wrap at 16 bits and are cleared by a core reset and by the port's
link reset. A frame is granted only while it is queued and not yet started,
so traffic leaves EMPTY_GRANTS unchanged. The route table is one memory
shared by the four ports' lookups and the register port. A lookup and a register access to it in one cycle
are both served, and their order is free: a lookup in the cycle of an entry
write sees either the old or the new entry. Reads of the route table during
the 256 cycles of initialization wait.

Scheduler registers, at ``reg_addr[11:0]``; j is the output port (0 to 15).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000 + 4j + v
     - TX_CREDIT[j][v]
     - rw
     - 0
     - [7:0] frame credit limit of output j, VC v
   * - 0x040 + 4j + v
     - TX_OUTSTANDING[j][v]
     - r
     - 0
     - [7:0] frames outstanding
   * - 0x080 + j
     - TX_CREDIT_ERR[j]
     - r
     - 0
     - [15:0] R_RDYs dropped at a zero count or for a VC of NUM_VC or above
   * - 0x090 + j
     - WITHHELD[j]
     - r
     - 0
     - [15:0] grants withheld for cell credit

Top registers, at ``reg_addr[11:0]``:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ID
     - r
     - 0x4A580000 + NUM_VC
     - identification
   * - 0x001
     - STATUS
     - r
     -
     - [0] core initialized
   * - 0x002
     - SCRATCH
     - rw
     - 0
     - [31:0] free for software

In every unit, a register of a VC at or above ``NUM_VC`` (RX_CREDIT[v],
TX_CREDIT[j][v], TX_OUTSTANDING[j][v]) reads 0 and ignores writes. A write
to one is answered with reg_error only where the register is read-only.
