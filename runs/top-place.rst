Top through placement
=====================

Run top-place-1 placed the top's own cells (10,508 after synthesis, 12,833
after repair) around placement-stage abstracts of the partitions on a
380.16 x 326.97 um die. The channels are 9.84 to 9.98 um wide, and the top's
cells fill 35.6% of the channel between the slice columns, 44.1% of the one
beside the tile manager, and 6.4% of the one between the slice rows.

WNS at SS is -22.9 ps. The only failing paths run from ``rst_n`` through the
reset synchronizer's clear and one gate to the six handshake pins, which the
constraints bound to one period including each pin's outside budget. Moving
the reset synchronizer's group onto the channel between the slice columns,
level with the lowest handshake pins, took these paths from -86 to -22.9 ps.
Every other path meets, and the longest spoke hop (the parse register to the
broadcast registers of ``u_slice3``, 279 um) has 329.5 ps to spare.

Hold is +12.0 ps with ideal clocks. SLVT is 23.1% of the top's cells.

The figures rest on placement-stage abstracts, whose Liberty comes from
``write_timing_model`` before any clock tree, so they are estimates. Not run:
the clock tree, routing and IR drop.
