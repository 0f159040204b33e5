PPI scan converter specification
================================

The scan converter keeps afterglow persistence for up to eight 4K views of one
marine radar. It takes the radar's spoke stream, holds the latest 32 spokes in
line banks, and sweeps every enabled view tile by tile once per frame. For each
pixel it computes range and bearing, interpolates the four nearest samples, and
writes the larger of the decayed old pixel and the new sample back to frame
memory over an AXI4 master.

The block is ``psc_top``. It holds four copies of the hardened slice
``psc_slice`` and one hardened tile manager ``psc_tile_mgr``. Everything runs on
one clock, ``clk``, at 841.7 ps (1.188 GHz, twice the 594 MHz pixel clock of
the display engine). Port tables are in the interface description; this page
gives the behaviour behind them.

Radar and views
---------------

The radar turns at 24 rpm and sends 4,096 spokes a turn, so a spoke lasts
610 us, or about 725,000 cycles. A spoke has 512 range cells of eight bits.
Spoke ``a`` lies exactly at bearing ``a`` (in spokes, 4,096 a turn, 0 north,
increasing clockwise) and range cell ``c`` lies exactly at range ``c``.

A view is 3,840 x 2,176 pixels: 60 x 68 tiles of 64 x 32 pixels. The bottom
tile row holds 16 padding rows below the 2,160 visible ones, which frame memory
keeps like any other. Pixel ``(x, y)`` has ``x`` to the east and ``y`` to the
south. A view holds its radar origin in pixels, its range scale in range cells
per pixel, its decay step, its frame base address and an enable bit.

Packets
-------

The spoke stream carries 64-bit words. A packet is a header word and its
payload, and ``spoke_last`` marks its last word. The header's type is in bits
63 to 60.

.. list-table:: Packet types
   :header-rows: 1

   * - type
     - name
     - words
     - header fields
   * - 1
     - spoke
     - 65
     - azimuth in bits 11:0
   * - 2
     - view configuration
     - 3
     - view in bits 2:0
   * - 3
     - global settings
     - 2
     - none

The 64 payload words of a spoke carry range cells ``8w`` to ``8w + 7`` in word
``w``, cell ``8w + k`` in bits ``8k + 7`` to ``8k``.

.. list-table:: View configuration payload
   :header-rows: 1

   * - word
     - bits
     - field
   * - 1
     - 13:0
     - origin x, signed pixels (-8,192 to 8,191)
   * - 1
     - 29:16
     - origin y, signed pixels (-8,192 to 8,191)
   * - 1
     - 47:32
     - range scale, range cells per pixel, unsigned with 12 fraction bits
   * - 1
     - 55:48
     - decay step
   * - 1
     - 56
     - enable
   * - 2
     - 31:0
     - frame base address; bits 10:0 are taken as zero

.. list-table:: Global settings payload
   :header-rows: 1

   * - bits
     - field
     - reset value
   * - 15:0
     - pace, cycles per tile position (0: unpaced)
     - 3,840
   * - 31:16
     - spoke expiry, in units of 65,536 cycles
     - 343

Other bits of every header and payload word are ignored.

Ingest
------

``spoke_ready`` is high whenever the block is out of reset, because line-bank
writes take priority over reads and the broadcast never stalls. The ingest
checks each packet's type and length. A packet of another type, or whose
``spoke_last`` comes on any word but the last of its type, is dropped and
counted in ``status_dropped``. A packet that is longer than its type is
dropped at the word where ``spoke_last`` was due, and its remaining words are
discarded up to and including its own ``spoke_last``, without further
counting. The word after a ``spoke_last`` is always taken as a header.

After reset the ingest also discards words up to and including the first
``spoke_last``, because the source may resume in the middle of a packet. The
first packet after reset is therefore lost even when it starts cleanly. Every
status counter stops at 65,535 and is cleared only by reset.

The payload of a configuration or settings packet is held in the ingest and
committed in one step after its correct ``spoke_last``. The top then passes
the committed packet to the tile manager as a sequence of writes, one field a
cycle, with ``cfg_last`` on the last one.

.. list-table:: Configuration writes
   :header-rows: 1

   * - ``cfg_field``
     - ``cfg_data``
   * - 0, position
     - origin y in 29:16, origin x in 13:0
   * - 1, rendering
     - enable in 24, decay step in 23:16, range scale in 15:0
   * - 2, base
     - frame base address
   * - 3, global
     - spoke expiry in 31:16, pace in 15:0

A view packet gives writes 0, 1 and 2 (``cfg_last`` on 2) and a settings
packet gives write 3 alone (with ``cfg_last``). The tile manager ignores field
values 4 to 7, ``cfg_view`` on field 3, and bits 10:0 of the base. Writes of one packet are never
interleaved with those of another. The tile manager stages writes and applies
them all at ``cfg_last``, so a view never holds half of a packet.

Spoke words are broadcast to every slice on ``bc_*``: the header word with
``bc_first``, then the payload words, the last with ``bc_last``. A spoke packet
is broadcast as it arrives, before its length is known. A spoke packet that is
cut short or runs long is therefore seen in part by the slices, which accept a
spoke only when exactly 64 payload words follow the header and the last
carries ``bc_last``. Words of other packets and discarded words are not
broadcast.

A spoke word crosses five registers: the ingest register at the pins, the
parse register, the broadcast register beside each slice, the slice's input
register and the line bank's pin register. The line bank captures it at the
fifth rising edge after the edge that transferred it at ``spoke_*``, in every
slice. That is the specification's limit of five cycles, met exactly.

Line banks and the spoke window
-------------------------------

A slice keeps the latest 32 spokes in eight line banks of 256 x 64 bits. Spoke
``a`` occupies slot ``a[4:0]``. Payload word ``w`` of spoke ``a`` lies in bank
``{a[1:0], w[0]}`` at address ``{a[4:2], w[5:1]}``.

A tag table holds each slot's azimuth and a complete bit. When a spoke header
reaches the slice's input register, its slot's tag takes the new azimuth and
its complete bit is cleared. That happens at least one cycle before the
spoke's first write. The bit is set after exactly 64 payload words, the last
with ``bc_last``. A header that arrives before that leaves the slot
incomplete. Words beyond the 64th, and words that follow a cut-short spoke,
are ignored up to the next header.

A pixel's bearing ``b`` (integer part) selects spokes ``b`` and ``b + 1``
(modulo 4,096). The pixel is inside the window when both slots hold complete
spokes of exactly those azimuths. The test is made against the tags of the
cycle in which the pixel's reads are issued, and made again whenever a read
slips to a later cycle. A read therefore never returns a spoke that is newer
than the one tested.

Slots expire. A slice takes the spoke expiry ``E``, in units of 65,536
cycles, from the latest tile header, and ``E`` is 343 (18.9 ms) after reset.
If no spoke header follows one that reached the slice, every complete bit is
cleared between ``E * 65536`` and ``E * 65536 + 8`` cycles after that header
was transferred at ``spoke_*``. An expiry of 0 keeps every slot out of the
window. The default exceeds the
31 spoke periods for which a bearing stays in the window, so every spoke pair
is readable until every tile has been visited once after it arrived, and a
stopped radar's wedge decays from about one frame later.

Polar arithmetic
----------------

A tile header gives the tile's first-pixel offset from the radar origin,
``dx0 = 64 tx - ox`` and ``dy0 = 32 ty - oy``, and the view's range scale
``s``. Pixel ``(i, j)`` of the tile, column ``i`` from 0 to 63 and row ``j``
from 0 to 31, has ``dx = dx0 + i`` and ``dy = dy0 + j``. With the origin in its
field's range, both fit 15-bit signed integers.

Range ``R`` and bearing ``T`` are unsigned with 6 fraction bits in 18 bits.
``R`` saturates at its largest value and ``T`` wraps modulo 4,096.

Exact point
~~~~~~~~~~~

``P(dx, dy)`` is computed by a vectoring CORDIC with 16 steps, all integer
operations exact and ``>>>`` an arithmetic shift right:

#. ``X = -dy * 64`` and ``Y = dx * 64``, 23-bit signed, and ``Z = 0``, 20-bit
   unsigned (bearing with 8 fraction bits).
#. If ``X < 0``: ``X = -X``, ``Y = -Y``, ``Z = 2^19``.
#. For ``i`` from 0 to 15: if ``Y >= 0``, then ``X' = X + (Y >>> i)``,
   ``Y' = Y - (X >>> i)``, ``Z' = Z + A[i]``; otherwise ``X' = X - (Y >>> i)``,
   ``Y' = Y + (X >>> i)``, ``Z' = Z - A[i]``. ``Z`` is taken modulo ``2^20``.
#. ``T = Z >> 2``.
#. ``D = (X * 39797) >> 16`` (distance in pixels with 6 fraction bits, the
   constant being the CORDIC gain's inverse with 16 fraction bits).
#. ``R = min((D * s) >> 12, 2^18 - 1)``.

``A[i] = round(atan(2^-i) * 2^20 / (2 pi))``: 131072, 77376, 40884, 20753,
10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5.

Seeds and steps
~~~~~~~~~~~~~~~

Each row has seeds at columns 0, 4, 8, and so on to 64, where column 64 is the
next tile's first column. Segment ``m`` covers columns ``4m`` to ``4m + 3``.
Pixel ``4m + k`` (``k`` from 0 to 3) of a normal segment takes

* ``R = Ra + ((k * (Rb - Ra)) >>> 2)``
* ``T = (Ta + ((k * d) >>> 2)) mod 2^18``, where ``d`` is ``Tb - Ta`` modulo
  ``2^18`` read as a signed 18-bit number,

with ``(Ra, Ta)`` and ``(Rb, Tb)`` the seeds at columns ``4m`` and ``4m + 4``.
A segment is exact when ``-8 <= dy <= 8`` and its span up to the next seed,
columns ``4m`` to ``4m + 4``, comes within 8 pixels of the origin's column,
that is ``-12 <= dx0 + 4m <= 8``. Each pixel of an
exact segment takes ``P(dx, dy)`` of its own. Within 8 pixels of the origin,
the straight line between two seeds can cross the origin, where bearing jumps
by half a turn, and would draw a wrong wedge.

The seed unit starts one point a cycle, so a row costs 17 points. Six
segments of a row can be exact, which adds 18 points, so a row that crosses
the exact region costs 35 at most. At two lanes a row lasts 32 cycles and at
three lanes 22, so the seed unit keeps up with the lanes outside the exact
region and costs a few cycles on the rows that pass within 8 pixels of the
origin.

Accuracy
~~~~~~~~

Against exact geometry (``s * sqrt(dx^2 + dy^2)`` and ``atan2(dx, -dy)``),
the position error of every pixel within range cell 511 is below 0.9 pixel,
for range scales of 0.05 cells a pixel (205 in the field) and above. The
exhaustive run of the reference model at that scale (``psc_model.py --scan
205``, every legal pixel offset and seed phase) found 0.880 pixel at most,
and its random test found 0.663 pixel over 3,000 tiles. Two effects set the
bounds. Below about 0.03 cells a pixel, one step of ``R`` (1/64 cell) is
already half a pixel. Near the range limit a pixel can be stepped towards a
saturated seed and come out short, which matters only beyond cell 511, where
no sample is taken.

The origin pixel itself has ``R = 0`` and ``T = 72731``, so it reads cell 0
of spokes 1136 and 1137, which hold the same main-bang echo as every other
spoke.

Samples and interpolation
-------------------------

The integer range cell is ``c = R[17:6]`` and the range fraction
``fr = R[5:2]``. The integer bearing is ``b = T[17:6]`` and the bearing fraction
``ft = T[5:2]``. A pixel gets a new sample only when ``c <= 510`` and it is
inside the spoke window; otherwise its new sample is 0.

The four samples are ``S00 = (b, c)``, ``S01 = (b, c + 1)``,
``S10 = (b + 1, c)`` and ``S11 = (b + 1, c + 1)``, with ``(z, q)`` range cell
``q`` of spoke ``z``.

* ``h0 = S00 * (16 - fr) + S01 * fr``
* ``h1 = S10 * (16 - fr) + S11 * fr``
* ``new = (h0 * (16 - ft) + h1 * ft + 128) >> 8``

Decay and merge
---------------

Each pixel is decayed once per sweep and merged with its new sample:
``out = max(old - decay, new)``, with the subtraction saturating at 0.

Walk, lanes and banks
---------------------

A slice walks its tile row by row, ``LANES`` adjacent pixels a cycle, in
groups that never cross a row. A row is ``ceil(64 / LANES)`` groups, and at
three lanes its last group holds one pixel. ``LANES`` is set in ``psc_pkg``
(2 in this design) and the RTL works at 2 and 3.

A lane needs spokes ``b`` and ``b + 1``, which lie in different banks
because they differ in ``azimuth[1:0]``, and range words ``c >> 3`` and
``(c + 1) >> 3``, which differ in ``word[0]`` when the lane straddles a word.
One lane never conflicts with itself. Two lanes that need one bank at
different addresses conflict, and the later lanes of the group issue one cycle
later. Requests to one bank and address are shared. A spoke write takes its
bank first: the slice announces the bank one cycle ahead, and no read issues
to it in that cycle. The pixels that a conflict or a write delays see the
window of the cycle in which their reads finally issue.

Tile buffer
-----------

A tile is 256 words of 64 bits, row-major, eight pixels a word, pixel
``8n + k`` of a row in bits ``8k + 7`` to ``8k`` of word ``8 * row + n``. The
tile buffer holds two tiles in two 256 x 64 banks. One side is merged while
the other sends the previous merged tile up (256 reads) and loads the next old
tile from the down link (256 writes), interleaved word by word.

The merge reads each tile word once, ahead of the walk, into a window of two
held words. Every lane group merges into the held word in the cycle that it
arrives, decay included, and the result is written back into the held word,
where the next group takes it. The merge therefore always uses the word being
written, never the stale read. A word is written back to the bank once, after
the last group that touches it has left the window.

Tile links
----------

The down link carries a header beat and 128 data beats (``dn_last`` on the
last), each data beat two tile words, word ``2n`` in bits 63:0 and word
``2n + 1`` in bits 127:64. A slice raises ``dn_ready`` for the header only
when it has a free tile-buffer side.

.. list-table:: Tile header beat
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - view
   * - 8:3
     - tile column ``tx``
   * - 15:9
     - tile row ``ty``
   * - 31:16
     - ``dx0``, signed
   * - 47:32
     - ``dy0``, signed
   * - 63:48
     - range scale
   * - 71:64
     - decay step
   * - 87:72
     - spoke expiry
   * - 127:88
     - zero

The up link carries 128 beats in the same format, ``up_last`` on the last.
A slice returns tiles in the order that it got them.

Tile manager
------------

Sweep
~~~~~

Every cycle in which ``frame_tick`` is high is one tick. On a tick the tile
manager copies the committed registers of all
views and the global settings to its working set and starts a sweep. The
sweep visits the tile positions row by row, ``ty`` from 0 to 67 and ``tx``
from 0 to 59, and at each position every enabled view in order 0 to 7, so the
views' traffic is interleaved from the first tiles on. A sweep with no view
enabled deals no tile and ends at once. A tick that arrives during a
sweep, while it is still dealing tiles, counts in ``status_overrun`` and is
deferred. The next sweep then starts once the current one has dealt its last
tile, so the working set never
changes under a sweep. Further ticks during the same sweep count but do not
queue.

Pace counts tile positions, not tiles, so that when a tile is dealt does not
depend on which views are enabled. The tiles of position ``p = 60 ty + tx``
are dealt no earlier than ``p * pace`` cycles after the sweep starts. A tile
that is dealt at or after the next position's slot, ``(p + 1) * pace`` cycles
after the start, counts in ``status_late``. The moment a tile is dealt is the
moment it is assigned to a slice. Its first read request follows within a few
cycles once a half of the slice's read region is free and no earlier read waits
for a write, which can be long after
the dealing while the slice's previous tile still holds both halves.

When pace is not 0, two sweeps start at ``t1`` and ``t2`` with the same pace,
and neither deals a tile late, every tile is revisited after between
``t2 - t1 - pace`` and ``t2 - t1 + pace`` cycles, whichever views are enabled.
A change of pace by ``d`` moves position ``p`` by ``p * d`` for one sweep, so
a change of more than 656 cycles between two sweeps can push the last tile row
past the 2.2 ms margin below. While pace is 0 no tile counts as late and no
revisit bound holds.

``status_busy`` is high from the start of a sweep until every tile that it
dealt has been written and answered on B, and stays high when the next sweep
starts before that. A sweep with no view enabled raises ``status_busy`` for
one cycle. A tick counts in ``status_overrun`` and is deferred only
while the sweep is still dealing tiles. A tick in the cycle in which a sweep
deals its last tile is either counted and deferred or starts the next sweep
at once.

A configuration packet applies from the first sweep that starts after it is
committed. The commit follows the packet's ``spoke_last`` by at most 8 cycles,
and a sweep starts at most 2 cycles after the tick that starts it, so a packet
whose ``spoke_last`` is transferred more than 16 cycles before a tick applies
from the sweep that the tick starts. A packet within those 16 cycles may
apply from that sweep or the next, and a packet transferred after a sweep has
started applies from a later one.

At the default pace of 3,840 cycles a position, a sweep takes 13.2 ms of the
16.7 ms frame whatever views are enabled, and with eight views it asks 1.07
pixels per cycle of each slice. A bearing stays in the 32-spoke window for
18.9 ms, so every spoke pair reaches every tile with 2.2 ms to spare.

Dealing
~~~~~~~

Each slice has a read staging region and a write staging region of 1 KB, each
two halves of 512 B. The manager deals the next tile to a slice whose read
region is free, the lowest-numbered one on a tie. A read region is free for
the next tile once the manager has taken the four read bursts of every tile
dealt to that slice. A taken burst waits for its AR while a write to its tile
is outstanding, and every later read waits behind it. It reads the tile's old
pixels with four 16-beat bursts, each into a half that is free, sends the
header beat and the data beats down the slice's link as they arrive, takes the
merged tile back into the write region, and writes it with four 16-beat
bursts. Each burst is issued only when its 16 beats are staged. A tile's
frame-memory address is ``base + 2048 * (60 ty + tx)``. Pixel ``(i, j)`` of
the tile is the byte at offset ``64 j + i``, little-endian within each 32-byte
beat, so a tile word is 8 consecutive bytes and a beat 32. The address travels with
the tile from read to write, as do its view's range scale, decay step and
origin. Addresses are taken modulo ``2^32``. A read of a tile whose write is
outstanding waits for the answer. A write is outstanding from the cycle after
the one in which its AW is first offered until its B is accepted. An AR offered
in the same cycle as that AW is not held. Views
must not share frame memory. If they do, their tiles are not ordered and the
later write wins.

Frame-memory port
~~~~~~~~~~~~~~~~~

Bursts are INCR, 32 bytes a beat (``axsize = 5``), 16 beats (``axlen = 15``),
with the slice number as ID. Write strobes are all ones. Read data of
different IDs may interleave. A response other than OKAY sets
``status_axi_error``, and the data is used as it came.

The manager counts the R beats of each ID, and the count frames the bursts:
beats 1 to 16 of an ID are its first burst, beats 17 to 32 its second, and so
on. On every R transfer ``m_axi_rlast`` must be high on the 16th beat of
that ID's burst and low on beats 1 to 15. A mismatch, an RLAST early or
missing, sets ``status_axi_error`` as a response other than OKAY does, and
the flag holds until reset. The beat is still written to its place, and the
count still frames the burst, so one misplaced RLAST never shifts later
bursts. A beat with both a misplaced RLAST and a response other than OKAY
sets the flag once, as either alone would. Release 1.0 of the tile manager
did not check ``m_axi_rlast``; release 1.1 does.

Each R or W beat takes two accesses of a 128-bit staging macro. After an R
transfer ``m_axi_rready`` is low in the next cycle, and R writes take
priority over down-link reads. After a W transfer ``m_axi_wvalid`` is low in
the next cycle, and W reads take priority over up-link writes. A half is requested
only when it is free, so an accepted R beat always has a place and ``rready``
never waits on a slice.

Sizes
-----

Interpolation lanes set the slice's size. ``psc_pkg::LANES`` is 2, because
two lanes already give 1.86 pixels per cycle in the workload against the
required 1.0, and the staging macros cap every slice at 2.0 anyway. Three
lanes add about 13% to the slice's cells (35,700 against 31,500 in a Yosys
mapping to the kit at SS) for conflict headroom alone. The RTL works at both
values.

The first synthesis of each level (ORFS at SS, commit ``a086e78`` for the
partitions and ``3cd1d2b`` for the top) counted more cells than planned
(39,631 in the slice, 24,133 in the tile manager and 10,508 in the top), and
the outlines were sized from that count rather than from the first
estimate. The function is unchanged. Most of the slice's excess is in the
seed unit (a 16-stage CORDIC and two multipliers, about a third of its logic)
and the fetch stage. The table gives the final runs. Synthesized cells are
the count of the sign-off run on each level's final synthesis, placed cells
those of the final database without taps, fill and partitions (as
``make slvt-share CHECK_STAGE=6_final`` counts them on the same databases),
and each outline is the final database's die.

.. list-table:: Cells and outlines
   :header-rows: 1

   * - level
     - first estimate
     - synthesized
     - placed, taps excluded
     - outline (um)
     - runs
   * - ``psc_slice``
     - 24,000
     - 39,071
     - 42,879
     - 152.064 x 152.55
     - slice-clean-11, psc_slice-clean-11
   * - ``psc_tile_mgr``
     - 19,000
     - 24,340
     - 30,933
     - 92.61 x 136.08
     - tm-clean-11, psc_tile_mgr-clean-11
   * - ``psc_top`` (own cells)
     - 10,000
     - 10,510
     - 15,770
     - 426.762 x 325.35
     - top-clean-11, psc_top-clean-11
   * - all levels
     - 125,000
     - 191,134
     - 218,219
     -
     -

Each partition's outline comes from 56% utilization of its core (cells, taps
and macros), computed from the synthesized cell area at every run. The slice
holds 7,022 um2 of macros, so its core is 149.904 x 150.39 um rather than the
first 152 x 136 (5,968 um2 of cells once routed, slice-route-4). The tile
manager's core is 90.45 x 133.92 um around 2,809 um2 of macros (4,931 um2 of
cells, tm-route-7). The top's die follows from the partitions' outlines, two
10 um channels and a 5 um margin. Placement, the clock tree and repair add
cells beyond synthesis (mostly buffers, hold buffers and tie cells), and the
placed utilization of the routed partitions is 58.1% in the slice and 62.3%
in the tile manager (psc_slice-clean-11, psc_tile_mgr-clean-11), against the
56% that set their outlines.

Floorplan
---------

In the slice, the line banks and the tile-buffer pair stand along the north
edge and the remaining line banks along the south edge, as facing pairs whose
pins (all on the macro's west edge in R0) face a shared 12 um channel. Logic
fills the east-west band between the rows, from the crossbar next to the
banks to the merge and the ports on the east edge. Every slice port is on the
east edge, grouped from north to south as link up, link down, broadcast and
common. Partitions route M1 to M5 and carry their supply pins on M5.

The tile manager's staging pair stands back to back at mid-height. The read
macro's pins face a 34 um column of rows on the west, which holds the link
logic, and the write macro's pins face a 22 um column on the east, which holds
the AXI logic. The rows above and below the pair join the two columns, and
each macro's write port is fed across them. The north slices' links use the
upper half of the west edge and the south slices' the lower half, the AXI4
write channels the upper half of the east edge and the read channels the
lower half, and configuration, frame tick and status the north edge. Two
earlier arrangements could not be routed. With the pair across the block's
whole width, every net between the logic above and below it had to cross in
the pair's pin channel or over the macros. With columns beside a facing
pair, the channel between the macros could be reached only around them, and
nets into it ran up to 80 um longer than placement assumed.

The top places ``u_slice0`` north-west, ``u_slice1`` south-west, ``u_slice2``
north-east and ``u_slice3`` south-east, all R0, and ``u_tile_mgr`` east of
them, on a die of 426.76 x 325.35 um. The tile manager is shorter than the
two slice rows, so it is centred on the slices' link pins, and the north and
south slices' links each reach its west edge about 50 um below or above
their own pins. The rows above and below it stay open. Channels between
partitions are 9.88 to 9.98 um wide. The top's own cells sit in the channels
beside the partition ports that they serve, and in the 5 um margin. The top
routes M1 to M7, and carries the links and the spoke broadcast over the east
slices on M6 and M7, where no repeater can stand. The channel between the
east slices therefore has no rows, because a repeater there would pull a
whole link or broadcast bus into 10 um. A net whose far loads lie more than
100 um from its source, in one group and within 230 um, is a hop across a
slice. It gets a BUFx12f driver beside its source and a BUFx4 receiver
beside its loads, both in channels, and placement-stage repair leaves the
wire between them alone. Once globally routed, a hop that crosses on M6 and
M7 needs nothing more, and one that the router sends round through the
channels gets repeaters in their rows.

.. list-table:: Top pins
   :header-rows: 1

   * - group
     - edge
     - place
   * - spoke stream
     - west
     - the channel between ``u_slice0`` and ``u_slice1``
   * - AXI4 write channels
     - east
     - level with the tile manager's own write pins
   * - AXI4 read channels
     - east
     - level with the tile manager's own read pins
   * - frame tick and status
     - north
     - above the tile manager
   * - ``clk``
     - south
     - below the middle of ``u_slice3``
   * - ``rst_n``
     - south
     - below the middle of the tile manager
   * - scan
     - south
     - the channel between the slice columns, and below the tile manager

Partition budgets
-----------------
Every port of a slice and of the tile manager meets a register of the top in
the 10 um channel beside it: a broadcast register, a link stage or a stage of
the configuration pipeline. The long hops across the die, such as the west
slices' links to the tile manager, are paths between two registers of the top
and never reach a partition port. So the four slices see the same outside
path at every port, and one constraint set serves all four placements. The
budget covers the farthest setup context (the top's register at the far end
of its stretch of channel, behind a buffer) and the nearest hold context (the
register right at the pin).

Port delays count from the mean clock arrival at the partition's registers.
The slice budgets were set once more after the first flat timing of the
routed top (top-route-1 with slice-route-3 and tm-route-6), from the outside
path of every port group in all four contexts. ``make flat-timing`` writes
the boundary paths of each func run, and ``make port-budget`` splits them
into the terms below (``scripts/port_budget.py``). For an input the outside
path is the top register's clock-to-output, the top's cells and the wire to
the slice pin. For an output it is the wire and cells from the slice pin to
the top register, plus its setup time at SS or less its hold time at FF. The
figures are taken late at SS and early at FF with the 5% derates, so the
on-chip variation is already in them.

Each budget is that outside path, worst over the four contexts, plus two
allowances:

- 30 ps for the clock offset between the top's port register and the
  slice's mean register arrival. The top's tree is rebuilt to hold every
  register that meets a partition port within 30 ps of that partition's
  mean, at SS and at FF, which is the same bound that sign-off places on a
  level's own port registers. The offset adds to the max budgets and is
  taken off the min budgets, in both directions.
- 20 ps for setup and 10 ps for hold. The rebuilt tree changes the clock
  slew at the top's port registers, and so their clock-to-output, and the
  top may resize or move a channel cell in the same pass. Both move the
  outside path by a few ps at each corner.

Max budgets are rounded up and min budgets down, to 5 ps. Today's offsets
are not part of any budget. They are given in the run record of the flat
timing, and they are what the rebuilt tree must remove.

.. list-table:: Slice port budgets, mode func
   :header-rows: 1

   * - ports
     - outside path, SS max / FF min (ps)
     - budget max / min (ps)
     - before the rebudget (ps)
   * - ``bc_*`` in
     - 202.8 / 34.5
     - 255 / -10
     - 150 / 0
   * - ``dn_valid``, ``dn_last``, ``dn_data`` in
     - 253.2 / 38.9
     - 305 / -5
     - 150 / 0
   * - ``dn_ready`` out
     - 241.5 / 17.9
     - 295 / -25
     - 150 / -40
   * - ``up_ready`` in
     - 133.7 / 34.8
     - 185 / -10
     - 150 / 0
   * - ``up_valid``, ``up_last``, ``up_data`` out
     - 193.8 / -3.5
     - 245 / -45
     - 150 / -40
   * - ``rst_n``, ``scan_en``, ``scan_mode`` in
     - 112.6 / 43.6
     - 165 / 0
     - 150 / 0
   * - ``scan_in``, ``scan_out``
     - no register of the top
     - 400 / 0, 400 / -40
     - the same

The link ports carry more than a register on the top's side. The link
stage drives ``dn_*`` through its output multiplexer (up to 178 ps
clock-to-output and 75 to 91 ps of cells at SS), and ``dn_ready`` and
``up_*`` reach its clock gate's enable, whose setup is about 70 ps at SS.
These paths set the larger budgets. The slice has room for them, because
each port is registered close to its pin. The scan ports are wired from the
top's south pins without a register, so the rebudget leaves them alone.

Hold at every slice port is repaired inside the slice, against the min
budgets, and never in the top. One repair in the slice holds in all four
placements, while the top would need one per instance in the 10 um channels,
where its own cells already stand. The top's hold buffers on these paths
today (up to 143 ps at SS on ``u_slice1``'s ``up_ready``, and more on its
broadcast) made up for the offset of its own tree, and they lengthen the
setup side. So they are left out of the measured terms, and the rebuilt top
must place no cell on a partition port path beyond the 20 ps setup margin.
The top repairs hold only on paths between its own registers, such as the
long hops across the east slices.

The tile manager's budgets were measured the same way and do not hold
either. Its configuration inputs arrive through 393 ps of the top's cells,
its up-link inputs through up to 328 ps, and its down-link and up-link
outputs need about 265 ps and 255 ps. Those paths ran through cells of the top
that did not stand beside the tile manager, against review DR-13, so the
fix belongs to the top. Its budgets stay as in the table below, and the
tile manager was built again on them (tm-route-7). In the flat timing after
the rebudget, on the rebuilt top with its hop drivers and receivers, every
link and configuration group of the tile manager meets setup and hold in
every context (runs/flat-timing.rst).

.. list-table:: Tile manager port budgets, mode func
   :header-rows: 1

   * - ports
     - input max / min (ps)
     - output max / min (ps)
   * - ``s0_*`` to ``s3_*``, ``cfg_*``
     - 150 / 0
     - 150 / -40
   * - ``m_axi_*``
     - 400 / 0
     - 400 / -40
   * - ``frame_tick``, ``status_*``
     - 440 / 0
     - 440 / -40
   * - ``rst_n``, ``scan_en``, ``scan_mode``
     - 150 / 0
     -
   * - ``scan_in``, ``scan_out``
     - 400 / 0
     - 400 / -40

A partition's ``rst_n`` is a synchronous input, registered at the pin. The
scan ports' 400 ps suits the shift clock of 5.0 ns with a wide
margin, and it is also met at 841.7 ps, so the flow's single mode times them
too. The flow's constraints leave ``scan_en`` and ``scan_mode`` free, so that
shift paths get hold repair, and the sign-off modes hold them by case
analysis.

The inputs are driven by a BUFx2 and the outputs load 4 fF. Timing views of
a partition are written with ``abstract_view`` set to 1, which leaves out the
driving cell, because the view generator would add its delay to every arc.

Reset
-----

``rst_n`` is asynchronous and active low. It is also the frame-memory port's
``ARESETn``. A synchronizer of two flip-flops asserts at once and releases on
the second rising edge after ``rst_n`` rises. The synchronous reset then
passes two more registers to every leaf: one in the top beside each partition
and one at the partition's pin, and two in the top for its own logic. All
five partitions and the top's own logic enter and leave reset on the same
edge, and clock gates are open from the low phase before it.

The two ports close differently. The frame memory is reset by the same
``rst_n``, so the synchronizer's output forces ``m_axi_awvalid``,
``m_axi_wvalid``, ``m_axi_arvalid``, ``m_axi_rready`` and ``m_axi_bready``
low at once, through one gate each. The spoke source is not reset and samples
``spoke_ready`` at its own clock edges, so ``spoke_ready`` comes from
registers alone and changes only at a rising edge of ``clk``. A change at the
moment ``rst_n`` falls could land inside the source's setup window. A copy of
the top's second reset stage closes the spoke port at the edge at which the
ingest's reset is asserted, so no spoke word is taken while the ingest is in
reset. The words taken at the first and second edges after the fall enter the
ingest and are lost with its reset.

In the table, edge F\ *n* is the *n*-th rising edge of ``clk`` after
``rst_n`` falls and edge R\ *n* the *n*-th after it rises.

.. list-table:: Reset sequence
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Effect
   * - ``rst_n`` falls
     - Synchronizer output low. The AXI valids and readies go low.
   * - F1
     - First reset stage of the top and the registers beside the partitions
       low.
   * - F2
     - Second stage of the top, the spoke port register and the partitions'
       pin registers low. The last spoke word is transferred at this edge,
       and ``spoke_ready`` is low after it.
   * - F3
     - Every flip-flop of the top and the partitions takes its reset.
   * - F4
     - ``status_*`` outputs are 0.
   * - R2
     - Synchronizer output high.
   * - R4
     - The last reset registers go high. A ``frame_tick`` is taken from this
       edge on.
   * - R5
     - The logic leaves reset. ``spoke_ready`` is high after this edge.
   * - R6
     - First spoke word transferred, if one is offered.

With ``rst_n`` low for *n* edges, every flip-flop takes its reset at F3 and
keeps it through R4, which is *n* + 2 edges, and each needs only one of them.
The minimum is set at 8 rising edges of ``clk``, which the testbench and the
four-state reset check apply. Shorter resets are not tested. The first
transfer after reset can come on the first rising edge at which
``spoke_ready`` (or the AXI handshake signal) is high. After reset the view
registers are zero (every view disabled), pace is 3,840, spoke expiry 343,
every tag incomplete, every status counter 0 and no sweep runs.

Test
----

Mode ``func`` runs ``clk`` at 841.7 ps with ``scan_mode`` and ``scan_en`` at 0.
Mode ``shift`` runs it at 5.0 ns with both at 1. Every flip-flop but the two
of the reset synchronizer is a scan flip-flop. Each slice and the tile manager
have four chains, and the top four of its own, so the top has
``scan_in[23:0]`` and ``scan_out[23:0]``. Clock gates are ``psc_clock_gate``
instances, open while their reset is asserted and forced open by ``scan_en``.

The tester changes ``scan_en`` and ``scan_mode`` only while ``clk`` runs at
the shift period, and holds both at 0 in functional operation. The sign-off
modes therefore set them by case analysis. The top's flow constraints leave
them free, so that shift paths get hold repair, and give paths from them five
functional periods (4.21 ns), because their fan-out spans the die. This
multicycle holds because a change of either enable is launched by the tester
on a shift-clock edge and first steers the flip-flops at the next shift-clock
edge, 5.0 ns later, which is longer than the 4.21 ns that the flow allows.
Hold stays at the launch edge, as for a single-cycle path.

Clocking
--------

``clk`` is the only clock. Each level builds its own tree. SRAM clock pins
are hung on the register tree rather than on a separate macro tree, so that
a macro's pins are clocked with the registers that drive them. Clock gates
(``psc_clock_gate``) sit on the lane pipeline, the tile walker, the bank
writer, the tag table, the view registers and the link stages. A partition's
insertion delay is stated in its Liberty view, and the top's tree balances
its channel registers against it.

The top's registers lie in narrow channels across the whole die. The tree
builder balances its branches on straight wires of a single layer, and it
drew branches of up to 239 um across the slices without a buffer, which
came out twice as wide once extracted as on the global route. The top is
therefore clocked from its own trunk. From a root above the ``clk`` pin,
below the middle of slice 3, one chain of buffers runs west along the south
margin and up the channel between the slice columns, with a branch west
along the lane between the slice rows, and a second runs east and up the
channel beside the tile manager. The chains have a buffer every 25 um, so
that each stage is mostly cell delay and the trunk scales from SS to FF as
padding buffers do. Every group of registers, and every group of clock
gates, gets a tap beside its nearest trunk buffer, and the tree builder
draws only the short trees below the taps.

Each partition's clock pin is then hung on the nearest tree net from which
it arrives, with the mean clock-tree path of its view, no later than the
latest register. The tree is padded after that. First each branch is
delayed, from the leaves up, by a chain of buffers at its input until it
meets the latest branch beside it, with a partition counted at its pin's
arrival plus its view's path. Then each tap's sinks are delayed as a group
to the latest group's mean, since early branches on several levels can add
up to more than a pad where no single level is a pad early. This runs on the
placement estimate and again on the global route.

Every top register that meets a partition port must be clocked within 30 ps
of that partition's mean register arrival, at SS and at FF, because the
partition budgets allow no more (see Partition budgets).

Power grid
----------

Partitions have M1 and M2 rails and M5 straps, with straps over each macro's
M4 supply pins, and their supply pins are the M5 straps. The top has M6 and
M7 straps over the whole die, joined to the partitions' M5 pins and to M5
straps in the channels. Its M6 straps of each net stand 8.64 um apart and its
M7 straps 20 um apart, and the block is fed on M7 at points 20 um apart,
which stand for the chip's M8 straps. The specification's limit of 2.5%
static drop per rail is shared as 1.0% inside a partition and 1.5% at the
top, because the two drops add. A partition's own analysis is fed at the
points where the top's M6 straps cross its M5 pins, so that its share
includes the drop along its M5 straps. A 256x64 macro draws 6 mW over
702 um2 (8.5 W/mm2) and a 256x128 macro 10 mW.

A partition's abstract gives each M5 supply pin in pieces about one M6 pitch
long (8.93 um), laid end to end over the same metal. The drop analysis ties
each pin shape of a partition to the shape's centre, so with whole straps a
slice's 160 mA entered the top's grid along a single row at the slice's
mid-height, and the top read 62 mV (8.9%) where the grid, fed at every M6
crossing, drops about 8 mV. In pieces, every crossing takes its share, as the metal
carries it.

RTL freeze
----------

The RTL is frozen at ``c42f21f``. From there on, a change to ``rtl/`` needs a
reason from a run report, a review finding or a failing test, and the commit
that makes it names that reason. Coverage from the benches runs in CI at every
level from the freeze on.
