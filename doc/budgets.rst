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
Each level holds its port registers within 30 ps of its own mean, and the top
aligns the two means, so 30 ps of skew is allowed on either side of a port.
The cell figures below are from the kit's LVT Liberty, at SS for setup and at
FF for hold, with a 4 fF load.

.. list-table:: Outside path of a partition port
   :header-rows: 1

   * - term
     - input max (ps)
     - output max (ps)
     - input min (ps)
     - output min (ps)
   * - top register, clock to Q (DFFHQNx2)
     - 56
     -
     - 29
     -
   * - one buffer in the channel (BUFx4)
     - 39
     - 39
     - 0
     -
   * - channel wire, up to 30 um on M4 and M5
     - 5
     - 5
     - 0
     -
   * - setup or hold of the top register (DFFHQNx1)
     -
     - 17
     -
     - 9
   * - skew between the two levels' registers
     - 30
     - 30
     - -30
     - 30
   * - sum
     - 130
     - 91
     - -1
     - 39
   * - budget
     - 150
     - 150
     - 0
     - -40

The output budget is raised to the input's 150 ps, so that the top may add a
second buffer or a longer channel run on either side with one number to keep.
The remaining 667 ps of the 841.7 ps period, less the 25 ps setup
uncertainty, is far more than a partition needs, because each port is
registered close to its pin.

Two groups of the tile manager do not meet a register of the top. The AXI4
port passes through the top's reset gating (one gate each) to the east pins,
and the frame tick and status go straight to the north pins. Their partition
budget is the top's pin budget plus 60 ps for that gate, a buffer and the
channel wire.

.. list-table:: Partition port budgets, mode func
   :header-rows: 1

   * - ports
     - input max / min (ps)
     - output max / min (ps)
   * - slice ``bc_*``, ``dn_*``, ``up_*``
     - 150 / 0
     - 150 / -40
   * - tile manager ``s0_*`` to ``s3_*``, ``cfg_*``
     - 150 / 0
     - 150 / -40
   * - tile manager ``m_axi_*``
     - 400 / 0
     - 400 / -40
   * - tile manager ``frame_tick``, ``status_*``
     - 440 / 0
     - 440 / -40
   * - ``rst_n``, ``scan_en``, ``scan_mode``
     - 150 / 0
     -
   * - ``scan_in``, ``scan_out``
     - 400 / 0
     - 400 / -40

A partition's ``rst_n`` is a synchronous input, registered at the pin, with
the ordinary budget. The scan ports are wired from the top's south pins
without a register. Their 400 ps suits the shift clock of 5.0 ns with a wide
margin, and it is also met at 841.7 ps, so the flow's single mode times them
too. The flow's constraints leave ``scan_en`` and ``scan_mode`` free, so that
shift paths get hold repair, and the sign-off modes hold them by case
analysis.

The inputs are driven by a BUFx2 and the outputs load 4 fF. Timing views of
a partition are written with ``abstract_view`` set to 1, which leaves out the
driving cell, because the view generator would add its delay to every arc.
