PPI scan converter interface
============================

``psc_top`` takes the radar's spoke stream on its west edge, keeps up to eight
persistent views in frame memory through an AXI4 master on its east edge, and
takes the display engine's frame tick and drives its status on the north edge.
Inside are four identical slices (``psc_slice``) and one tile manager
(``psc_tile_mgr``), hardened on their own. Their ports are listed here as
well. Every port is synchronous to the rising edge of ``clk``, except
``rst_n``. A transfer on a valid/ready pair takes place at a rising edge at
which both are high.

This page gives what you can see at the ports and in the registers. The
packet formats, the tile header beat, the arithmetic and the sweep order are
given in the PPI scan converter specification, whose sections are named
where they apply.

Top-level ports
---------------

.. list-table:: Ports of psc_top
   :header-rows: 1
   :widths: 22 6 6 30 36

   * - Port
     - Direction
     - Width
     - Clock and reset
     - Meaning
   * - ``clk``
     - in
     - 1
     - 841.7 ps in mode ``func``, 5.0 ns in mode ``shift``
     - The only clock
   * - ``rst_n``
     - in
     - 1
     - Asynchronous, active low, at least 8 rising edges of ``clk``
     - Reset of the block, and ``ARESETn`` of the frame-memory port
   * - ``scan_en``
     - in
     - 1
     - 0 in mode ``func``, 1 in mode ``shift``
     - Selects the scan input of every scan flip-flop and holds every clock
       gate open
   * - ``scan_mode``
     - in
     - 1
     - 0 in mode ``func``, 1 in mode ``shift``
     - Bypasses the reset synchronizer. ``rst_n`` then resets the flip-flops
       directly during test
   * - ``scan_in``
     - in
     - 24
     - Sampled in mode ``shift``
     - Chain inputs. Bits ``4n + 3`` to ``4n`` feed slice ``n`` (0 to 3),
       bits 19:16 the tile manager and bits 23:20 the top's own chains.
   * - ``scan_out``
     - out
     - 24
     - Defined in mode ``shift``
     - Chain outputs, numbered as ``scan_in``
   * - ``spoke_valid``
     - in
     - 1
     - Ignored in reset
     - A packet word is offered
   * - ``spoke_ready``
     - out
     - 1
     - Low from the second rising edge after ``rst_n`` falls
     - High whenever the block is out of reset. Driven from registers, so it
       changes only at a rising edge of ``clk``
   * - ``spoke_last``
     - in
     - 1
     - Sampled with the word
     - Marks the last word of a packet
   * - ``spoke_data``
     - in
     - 64
     - Sampled with the word
     - Packet word (PPI scan converter specification, section Packets)
   * - ``frame_tick``
     - in
     - 1
     - Ignored in reset
     - Every cycle in which it is high is one tick, which starts a sweep
   * - ``status_busy``
     - out
     - 1
     - 0 in reset
     - See `Status outputs`_
   * - ``status_dropped``
     - out
     - 16
     - 0 in reset
     - See `Status outputs`_
   * - ``status_overrun``
     - out
     - 16
     - 0 in reset
     - See `Status outputs`_
   * - ``status_late``
     - out
     - 16
     - 0 in reset
     - See `Status outputs`_
   * - ``status_axi_error``
     - out
     - 1
     - 0 in reset
     - See `Status outputs`_
   * - ``m_axi_awvalid``
     - out
     - 1
     - Low from the moment ``rst_n`` falls
     - Write burst offered
   * - ``m_axi_awready``
     - in
     - 1
     - Ignored in reset
     - Write burst accepted
   * - ``m_axi_awid``
     - out
     - 4
     - With ``awvalid``
     - Number of the slice that merged the tile (0 to 3)
   * - ``m_axi_awaddr``
     - out
     - 32
     - With ``awvalid``
     - Tile address plus 512 times the burst number (0 to 3)
   * - ``m_axi_awlen``
     - out
     - 8
     - With ``awvalid``
     - Always 15 (16 beats)
   * - ``m_axi_awsize``
     - out
     - 3
     - With ``awvalid``
     - Always 5 (32 bytes a beat)
   * - ``m_axi_awburst``
     - out
     - 2
     - With ``awvalid``
     - Always 1 (INCR)
   * - ``m_axi_wvalid``
     - out
     - 1
     - Low from the moment ``rst_n`` falls
     - Write beat offered
   * - ``m_axi_wready``
     - in
     - 1
     - Ignored in reset
     - Write beat accepted
   * - ``m_axi_wdata``
     - out
     - 256
     - With ``wvalid``
     - Four tile words, the lowest-addressed in bits 63:0
   * - ``m_axi_wstrb``
     - out
     - 32
     - With ``wvalid``
     - Always all ones
   * - ``m_axi_wlast``
     - out
     - 1
     - With ``wvalid``
     - High on the 16th beat of each burst
   * - ``m_axi_bvalid``
     - in
     - 1
     - Must be low in reset
     - Write response offered
   * - ``m_axi_bready``
     - out
     - 1
     - Low from the moment ``rst_n`` falls
     - Write response accepted
   * - ``m_axi_bid``
     - in
     - 4
     - With ``bvalid``
     - ID of the answered burst
   * - ``m_axi_bresp``
     - in
     - 2
     - With ``bvalid``
     - Anything but OKAY sets ``status_axi_error``
   * - ``m_axi_arvalid``
     - out
     - 1
     - Low from the moment ``rst_n`` falls
     - Read burst offered
   * - ``m_axi_arready``
     - in
     - 1
     - Ignored in reset
     - Read burst accepted
   * - ``m_axi_arid``
     - out
     - 4
     - With ``arvalid``
     - Number of the slice that the tile is dealt to (0 to 3)
   * - ``m_axi_araddr``
     - out
     - 32
     - With ``arvalid``
     - Tile address plus 512 times the burst number (0 to 3)
   * - ``m_axi_arlen``
     - out
     - 8
     - With ``arvalid``
     - Always 15 (16 beats)
   * - ``m_axi_arsize``
     - out
     - 3
     - With ``arvalid``
     - Always 5 (32 bytes a beat)
   * - ``m_axi_arburst``
     - out
     - 2
     - With ``arvalid``
     - Always 1 (INCR)
   * - ``m_axi_rvalid``
     - in
     - 1
     - Must be low in reset
     - Read beat offered
   * - ``m_axi_rready``
     - out
     - 1
     - Low from the moment ``rst_n`` falls
     - Read beat accepted, never high in two cycles in a row
   * - ``m_axi_rid``
     - in
     - 4
     - With ``rvalid``
     - ID of the burst that the beat belongs to
   * - ``m_axi_rdata``
     - in
     - 256
     - With ``rvalid``
     - Four tile words, the lowest-addressed in bits 63:0
   * - ``m_axi_rresp``
     - in
     - 2
     - With ``rvalid``
     - Anything but OKAY sets ``status_axi_error``, and the data is used
       as it came
   * - ``m_axi_rlast``
     - in
     - 1
     - With ``rvalid``
     - Must be high on the 16th beat of the ID's burst and low on beats 1
       to 15; a mismatch sets ``status_axi_error``, and the beat is still
       written and counted

Registers
---------

The block has no register port. You set the registers with configuration
packets on the spoke stream, and you read the status outputs at the north
edge. The tile manager keeps two copies of the view registers and the global
settings. The committed copy is written when a packet's last configuration
write arrives, and the working copy is loaded from it when a sweep starts. A
sweep uses only the working copy. A packet therefore takes effect from the
first sweep that starts after its commit.

View registers
~~~~~~~~~~~~~~

Each of the eight views has the registers below. A view configuration packet
writes all of them at once. After reset every field is 0 and every
view is disabled.

.. list-table:: View registers (one set per view)
   :header-rows: 1
   :widths: 18 8 14 14 46

   * - Register
     - Width
     - Payload word, bits
     - ``cfg_field``, bits
     - Meaning
   * - origin x
     - 14
     - 1, 13:0
     - 0, 13:0
     - Radar origin column in pixels, signed (-8,192 to 8,191)
   * - origin y
     - 14
     - 1, 29:16
     - 0, 29:16
     - Radar origin row in pixels, signed (-8,192 to 8,191)
   * - range scale
     - 16
     - 1, 47:32
     - 1, 15:0
     - Range cells per pixel, unsigned with 12 fraction bits
   * - decay step
     - 8
     - 1, 55:48
     - 1, 23:16
     - Subtracted from every pixel once a sweep, saturating at 0
   * - enable
     - 1
     - 1, 56
     - 1, 24
     - The sweep visits the view when set
   * - frame base
     - 32
     - 2, 31:0
     - 2, 31:0
     - Byte address of tile (0, 0). Bits 10:0 are taken as zero.

Tile ``(tx, ty)`` of a view lies at ``base + 2048 * (60 * ty + tx)``, taken
modulo 2^32. A frame spans 8,355,840 bytes. Give each enabled view a frame of
its own, because the order in which two views write one tile is free (see
`Where requests meet`_).

Global settings
~~~~~~~~~~~~~~~

A global settings packet writes both fields at once.

.. list-table:: Global settings
   :header-rows: 1
   :widths: 16 8 10 14 14 38

   * - Register
     - Width
     - Reset
     - Payload word, bits
     - ``cfg_field``, bits
     - Meaning
   * - pace
     - 16
     - 3,840
     - 1, 15:0
     - 3, 15:0
     - Cycles per tile position. The tiles of position ``p = 60 ty + tx``
       are dealt no earlier than ``p * pace`` cycles after the sweep starts,
       whichever views are enabled. 0 leaves the sweep unpaced.
   * - spoke expiry
     - 16
     - 343
     - 1, 31:16
     - 3, 31:16
     - Time without a spoke header after which a slice marks every slot
       incomplete, in units of 65,536 cycles

The slices take the spoke expiry from each tile header, and a new value
reaches a slice with the first tile of the next sweep. The reset value
(18.9 ms) is the smallest that covers the 31 spoke periods for which a
bearing stays in the spoke window at 24 rpm. A shorter expiry erases the
last echoes before a blanked sector before their tiles are revisited.

At the default pace a sweep takes 13.2 ms of the 16.7 ms frame whatever
views are enabled. With eight views each slice must merge two tiles every
3,840 cycles (1.07 pixels per cycle).
At a smaller pace, tiles that the slices cannot take in time count in
``status_late``, and the revisit bound (PPI scan converter specification,
section Sweep) does not hold for them.

Status outputs
~~~~~~~~~~~~~~

Every status output is a register on ``clk``. Each output shows its event
within 8 cycles of the transfer or tick that causes it. Each is 0 after reset
and is never cleared otherwise. The counters stop at 65,535.

.. list-table:: Status outputs
   :header-rows: 1
   :widths: 20 8 72

   * - Output
     - Width
     - Meaning
   * - ``status_busy``
     - 1
     - High from the start of a sweep until every tile that it dealt has
       been written and answered on B. It stays high when a deferred sweep
       follows. A sweep with no view enabled raises it for one cycle.
   * - ``status_dropped``
     - 16
     - Packets dropped by the ingest for an unknown type or a wrong length,
       one count a packet. Words discarded after reset or after a drop are
       not counted.
   * - ``status_overrun``
     - 16
     - Ticks deferred because a sweep was still dealing tiles, one count a
       tick
   * - ``status_late``
     - 16
     - Tiles dealt at or after the next position's slot, ``(p + 1) * pace``
       cycles after the sweep start. Nothing is counted while pace is 0.
   * - ``status_axi_error``
     - 1
     - Set by a B or R response other than OKAY, or by an R beat with
       ``m_axi_rlast`` high on beats 1 to 15 of its ID's burst or low on
       the 16th, and held until reset

Spoke stream
------------

``spoke_ready`` is high whenever the block is out of reset and does not
depend on ``spoke_valid``. You can therefore offer a word in any cycle, leave
gaps anywhere, including inside a packet, and send packets back to back. The
ingest frames packets by ``spoke_last`` and checks each packet's type (header
bits 63:60) against its length.

.. list-table:: Packet handling
   :header-rows: 1
   :widths: 40 60

   * - Packet
     - Outcome
   * - Spoke (type 1), 65 words, ``spoke_last`` on word 65
     - Broadcast to every slice as it arrives
   * - View configuration (type 2), 3 words
     - Committed at its ``spoke_last``, then written to the view's registers
   * - Global settings (type 3), 2 words
     - Committed at its ``spoke_last``, then written to the global settings
   * - Any other type
     - Dropped at its header and counted in ``status_dropped``
   * - ``spoke_last`` before the last word of the type
     - Dropped at that word and counted
   * - No ``spoke_last`` on the last word of the type
     - Dropped at that word and counted

A dropped packet is discarded up to and including the word that carries its
own ``spoke_last``, and the word after that is taken as a header. A
configuration or settings packet that is dropped changes no register.

Because a spoke packet is broadcast before its length is known, the slices see
the part of a bad spoke packet that came before the drop. They do not complete
its slot, because they accept a spoke only when exactly 64 payload words
follow the header and the 64th carries ``bc_last``. The header alone clears
the slot. The word that carries an early ``spoke_last`` is broadcast too, so a
spoke header with ``spoke_last`` clears its slot. A cut-short spoke therefore
removes the spoke that was there before it.

Committed configuration packets reach the tile manager in the order of
their ``spoke_last``, however closely they follow each other, and none is
lost.

A spoke word that is transferred at edge ``e`` is captured by the line banks
of all four slices at edge ``e + 5``. This is the specification's limit of
five cycles, met exactly.

Frame-memory port
-----------------

The tile manager uses a subset of AXI4. Every burst is INCR, 16 beats of 32
bytes (512 bytes), aligned to 512 bytes, with all write strobes set. A tile
is four bursts. The port has no AxLOCK, AxCACHE, AxPROT, AxQOS, AxREGION or
user signals. Tie them at the interconnect to values that suit the frame
memory. Beat ``n`` of a burst carries tile words ``4n`` to ``4n + 3`` of its
quarter of the tile.

The ID is the number of the slice that handles the tile. The four bursts of
a tile are issued in address order, on AR for the read of the old pixels and
on AW for the write of the merged ones. A read burst is issued only when a
half of that slice's read region is free (PPI scan converter specification,
section Dealing), so at most two read bursts of one ID are outstanding. A
write burst is issued only when its 16 beats are in the write staging macro.

Read data of different IDs may interleave. The tile manager keeps these
rules:

* ``m_axi_rready`` is never high in two cycles in a row. It does not wait
  for a slice, because an R beat is accepted only into a half that is
  already reserved for it.
* After a W transfer, ``m_axi_wvalid`` is low in the next cycle. W beats
  come burst by burst in AW order, but the W beats of a burst can come
  before, with or after its AW.
* An AR to a tile address is not issued while a write burst to the same tile
  address is outstanding. A write is outstanding from the cycle after the one
  in which its AW is first offered until its B is accepted. An AR offered in
  the same cycle as that AW is not held. While an AR waits for such a write,
  no other AR is issued.
* A response other than OKAY on B or R sets ``status_axi_error``. The tile
  is still processed with the data as it came, and nothing is retried.
* The R beats of each ID are counted, and every 16 beats make a burst. An
  R beat with ``m_axi_rlast`` high on beats 1 to 15 of its ID's burst, or
  low on the 16th, sets ``status_axi_error`` in the same way. The beat is
  still written to the place that its count gives, so the next burst of
  that ID starts at its own first beat whatever RLAST said. RLAST and a
  response other than OKAY on the same beat set the flag once; the flag
  holds until reset either way. Interleaved beats of another ID are counted
  and checked on their own.

Pixel ``(i, j)`` of a tile is the byte at its tile address plus
``64 j + i`` (row-major, one byte a pixel).

At 1.0 pixel per cycle, each slice needs a read beat and a write beat every
32 cycles. That rate holds at a read latency of 256 cycles from AR to the
first R beat.

Partition ports
---------------

Every partition port meets a register of the top in the channel beside the
partition, and every partition's ``rst_n`` is a synchronous input that
passes one register at the partition's pin (see `Reset`_).

.. list-table:: Ports of psc_slice (all on the east edge)
   :header-rows: 1
   :widths: 18 6 6 30 40

   * - Port
     - Direction
     - Width
     - Clock and reset
     - Meaning
   * - ``clk``
     - in
     - 1
     - As at the top
     - Clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous, active low
     - Partition reset from the top's reset pipeline
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - As at the top
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - Mode ``shift``
     - The slice's four chains
   * - ``bc_valid``
     - in
     - 1
     - Low in reset
     - A spoke word is on ``bc_data``. There is no ready.
   * - ``bc_first``
     - in
     - 1
     - With ``bc_valid``
     - The word is a spoke header (azimuth in bits 11:0)
   * - ``bc_last``
     - in
     - 1
     - With ``bc_valid``
     - The word carried ``spoke_last`` at the top
   * - ``bc_data``
     - in
     - 64
     - With ``bc_valid``
     - Spoke header or payload word
   * - ``dn_valid``
     - in
     - 1
     - Low in reset
     - A down-link beat is offered
   * - ``dn_last``
     - in
     - 1
     - With ``dn_valid``
     - Last data beat of the tile (beat 128)
   * - ``dn_data``
     - in
     - 128
     - With ``dn_valid``
     - Tile header beat, then data beats of two tile words each
   * - ``dn_ready``
     - out
     - 1
     - Low in reset
     - The beat is accepted
   * - ``up_valid``
     - out
     - 1
     - Low in reset
     - An up-link beat is offered
   * - ``up_last``
     - out
     - 1
     - With ``up_valid``
     - Last beat of the merged tile (beat 128)
   * - ``up_data``
     - out
     - 128
     - With ``up_valid``
     - Two words of the merged tile
   * - ``up_ready``
     - in
     - 1
     - Low in reset
     - The beat is accepted

.. list-table:: Ports of psc_tile_mgr
   :header-rows: 1
   :widths: 22 6 6 28 38

   * - Port
     - Direction
     - Width
     - Clock and reset
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``,
       ``scan_out``
     - as the slice
     - as the slice
     - As the slice
     - As the slice, with the tile manager's four chains
   * - ``cfg_valid``
     - in
     - 1
     - Low in reset
     - A configuration write is on ``cfg_*``. There is no ready.
   * - ``cfg_last``
     - in
     - 1
     - With ``cfg_valid``
     - Last write of a packet. The staged writes are applied.
   * - ``cfg_view``
     - in
     - 3
     - With ``cfg_valid``
     - View of fields 0 to 2, no meaning for field 3
   * - ``cfg_field``
     - in
     - 3
     - With ``cfg_valid``
     - 0 position, 1 rendering, 2 base, 3 global
   * - ``cfg_data``
     - in
     - 32
     - With ``cfg_valid``
     - Field value, bits as in the register tables
   * - ``frame_tick``
     - in
     - 1
     - Ignored in reset
     - Registered copy of the top's ``frame_tick``
   * - ``status_busy``, ``status_overrun``, ``status_late``,
       ``status_axi_error``
     - out
     - 1, 16, 16, 1
     - 0 in reset
     - Drive the top's outputs of the same names
   * - ``s0_dn_valid`` to ``s3_dn_valid``
     - out
     - 1
     - Low in reset
     - Down-link beat offered to slice 0 to 3
   * - ``s0_dn_last`` to ``s3_dn_last``
     - out
     - 1
     - With ``sN_dn_valid``
     - Last data beat of the tile
   * - ``s0_dn_data`` to ``s3_dn_data``
     - out
     - 128
     - With ``sN_dn_valid``
     - Header beat or data beat
   * - ``s0_dn_ready`` to ``s3_dn_ready``
     - in
     - 1
     - Low in reset
     - The slice accepts the beat
   * - ``s0_up_valid`` to ``s3_up_valid``
     - in
     - 1
     - Low in reset
     - Up-link beat offered by slice 0 to 3
   * - ``s0_up_last`` to ``s3_up_last``
     - in
     - 1
     - With ``sN_up_valid``
     - Last beat of the merged tile
   * - ``s0_up_data`` to ``s3_up_data``
     - in
     - 128
     - With ``sN_up_valid``
     - Two words of the merged tile
   * - ``s0_up_ready`` to ``s3_up_ready``
     - out
     - 1
     - Low in reset
     - The manager accepts the beat
   * - ``m_axi_*``
     - as the top
     - as the top
     - Valids and readies low in reset
     - Drive and take the top's ports of the same names

Broadcast
~~~~~~~~~

The top drives the same word on ``bc_*`` of all four slices in the same
cycle, one word a cycle with ``bc_valid`` high, and a slice takes every word
that is offered. A spoke header comes with ``bc_first``, and ``bc_last``
copies ``spoke_last``. Only spoke packets are broadcast. Words that the
ingest discards after reset or after a drop are not. A word that a slice
takes at edge ``f`` is written into its line banks at edge ``f + 2``.

When a header reaches the slice's input register, its slot takes the new
azimuth and is marked incomplete, at least one cycle before the first
payload word is written. The slot completes after exactly 64 payload words,
the 64th with ``bc_last``. Words after that, and the rest of a spoke that is
cut short, are ignored up to the next header.

Tile links
~~~~~~~~~~

Both links follow the usual valid/ready rules. Once the sender raises
``valid``, it holds ``valid``, ``last`` and ``data`` unchanged until the beat
is accepted. The receiver may hold ``ready`` low in any cycle, and may raise
it before ``valid``.

The down link carries one tile at a time: a header beat (PPI scan converter
specification, section Tile links), then 128 data beats with ``dn_last`` on
the last. Data beat ``n`` carries tile word ``2n`` in bits 63:0 and word
``2n + 1`` in bits 127:64. The tile manager sends data beats as R data
arrives, and ``dn_valid`` can fall between them. A slice raises ``dn_ready``
for a header only when it has a free tile buffer side, and it can lower
``dn_ready`` during the data beats.

The up link carries each merged tile as 128 beats in the same format, with
``up_last`` on the last, and no header. A slice returns tiles in the order in
which it took their headers. The tile manager lowers ``up_ready`` when the
slice's write staging region has no free half, and for one cycle after each
beat that it takes.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

The top passes each committed packet to the tile manager as writes in
consecutive cycles with ``cfg_valid`` high, one field a cycle, and
``cfg_last`` on the last. A view packet gives fields 0, 1 and 2 in that order,
and a settings packet gives field 3 alone. Writes of two packets never
interleave. The tile manager takes a write in every cycle, stages it, and
applies all staged writes to the committed registers two edges after the
write with ``cfg_last`` reaches its pins. The top issues no other field
value.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says that the order is free, either order is correct, and
a testbench must accept both.

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Two lanes of a group need one line bank at different addresses
     - Conflict. The earlier lane issues, and the later lanes of the group
       issue one cycle later.
   * - Two lanes of a group need one line bank at the same address
     - One read, shared by both lanes, with no delay
   * - A spoke write and a lane read need one line bank in one cycle
     - The write wins. The slice announces the bank one cycle ahead, and no
       read issues to it in that cycle. The lane issues later, and its
       window test is made again with the tags of the cycle in which it
       issues.
   * - A spoke header arrives while lanes read its slot
     - The slot leaves the window when the header reaches the slice's input
       register, at least one cycle before the first write to it. A read
       that issues from then on finds the pixel outside the window. No read
       returns a newer spoke than the one tested.
   * - A lane group needs the tile word that is in the merge's write
       register
     - The merge uses the word in the write register, not the stale word
       read from the tile buffer. Every pixel is decayed exactly once a
       sweep.
   * - Up-link read and down-link write of one word of the free tile buffer
       side
     - The up-link read comes first, so the merged tile is never overwritten
       before it is sent
   * - R write and down-link read on the read staging macro in one cycle
     - The R write comes first, and the down-link read waits a cycle
   * - W read and up-link write on the write staging macro in one cycle
     - The order is free. It changes only the timing of ``sN_up_ready`` and
       ``m_axi_wvalid``, because a half is written only when it is free and
       read out only when its 16 beats are staged.
   * - A read of a tile whose write burst is outstanding, from the cycle
       after the one in which its AW is first offered until its B is accepted
     - The AR waits for the B, and no other AR is issued meanwhile. The read
       then returns the written pixels.
   * - A read of a tile whose write is not issued yet, or whose AR is offered
       in the same cycle as that write's first AW (views whose frames
       overlap)
     - Not ordered. The read can return the older pixels, and the later
       write wins.
   * - A configuration commit (``cfg_last``) and a sweep start in one cycle
     - The sweep copies the registers as they were before that cycle's
       commit, and the packet applies from the next sweep
   * - A sweep start between the writes of one packet
     - The sweep copies none of the packet, which applies from the next
       sweep
   * - A tick while a sweep is dealing tiles
     - Counted in ``status_overrun`` and deferred. The next sweep starts
       when the current one has dealt its last tile, and copies the
       registers as they are at that cycle, including packets committed
       after the tick.
   * - Further ticks while a tick is deferred
     - Each is counted, and none is queued. One sweep follows.
   * - A tick in the cycle in which a sweep deals its last tile
     - The order is free. The tick either starts the next sweep at once or
       is counted and deferred by one cycle.
   * - R beats of different IDs
     - May interleave in any order

At the top's pins, the path from ``spoke_last`` to the commit in the tile
manager and the path from ``frame_tick`` to the sweep start have different
fixed latencies. A packet whose ``spoke_last`` is transferred within 16
cycles of a tick, before or after it, may apply from that tick's sweep or
from the next one. A deferred sweep starts in a cycle that you cannot see at
the ports. To check which sweep a packet reaches, commit it while
``status_busy`` is low and at least 16 cycles before the tick.

A pixel's new sample depends on the cycle in which its reads issue, which you
cannot see at the ports either. When a spoke arrives during a tile, each pixel
of that tile takes the sample for one of the window states that the tile saw
(before the header, while the spoke is incomplete, or after it completes). All
four samples of a pixel come from one read cycle and never mix two states.

Reset
-----

``rst_n`` is asynchronous and active low, and it must stay low for at least 8
rising edges of ``clk``. It is also ``ARESETn`` of the frame-memory port, so
the frame memory drops its outstanding bursts with it. Release it
synchronously to ``clk``, as AXI4 requires of ``ARESETn``.

The synchronizer asserts at once and releases at the second rising edge
after ``rst_n`` rises. Its output forces the AXI valids and readies low at
once, through one gate each, so the AXI port neither accepts nor offers a
transfer from the moment ``rst_n`` falls. ``spoke_ready`` comes from
registers and changes only at a rising edge of ``clk``, so a spoke source
that is not reset never sees it change inside its setup window. It is low
from the second rising edge after ``rst_n`` falls, the edge at which the
ingest's reset is asserted. Words transferred at the first two edges after
the fall are discarded. The reset then passes two more registers to every
flip-flop, and all five partitions and the top's own logic enter and leave
reset at the same edge. A link therefore never has one side in reset.

.. list-table:: Ports in reset and after release
   :header-rows: 1
   :widths: 30 34 36

   * - Ports
     - While ``rst_n`` is low
     - After release
   * - ``spoke_ready``
     - Low from the second rising edge after ``rst_n`` falls
     - High from the first edge at which the ingest is out of reset. The
       first word transferred after release is discarded, with every word
       up to and including the next ``spoke_last``.
   * - ``spoke_valid``, ``spoke_last``, ``spoke_data``
     - Ignored. The source need not be reset.
     - Sampled whenever ``spoke_ready`` is high
   * - ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``
     - Low from the moment ``rst_n`` falls
     - Stay low until a sweep deals a tile, which needs an enabled view and
       a tick
   * - ``m_axi_rready``, ``m_axi_bready``
     - Low from the moment ``rst_n`` falls
     - May be high or low, because no burst is outstanding
   * - ``m_axi_awready``, ``m_axi_wready``, ``m_axi_arready``
     - Ignored
     - The memory may raise them in the first cycle after release
   * - ``m_axi_bvalid``, ``m_axi_rvalid``
     - Must be low (the memory is in reset too)
     - Must stay low until a burst is issued
   * - ``frame_tick``
     - Ignored
     - Taken from the fourth rising edge after ``rst_n`` rises (R4). Every
       view is disabled after reset, and its sweep deals no tile.
   * - ``status_*``
     - 0 no later than the fourth rising edge after ``rst_n`` falls
     - 0 until the first count
   * - ``scan_*``
     - Not affected
     - Not affected

A source that restarts with the block therefore loses its first packet, and
a packet in flight when ``rst_n`` falls is discarded to its end. Counted from
the first rising edge after ``rst_n`` rises, ``frame_tick`` is taken from the
fourth edge on, and ``spoke_ready`` is high from the fifth, so the first
spoke word can transfer at the sixth. After
release the view registers are 0 (every view disabled), pace is 3,840, spoke
expiry is 343, every slot is incomplete, every status output is 0 and no
sweep runs.

In each partition, ``rst_n`` is taken by a register at the pin and acts on
the flip-flops at the next edge. Every partition output that offers or
accepts a transfer (``dn_ready``, ``up_valid``, ``sN_dn_valid``,
``sN_up_ready`` and the tile manager's AXI valids and readies) is low from
that edge until release, and the top's link stages are reset at the same
edge. A beat offered on any link in the first cycle after release is
transferred without loss.
