Slice through placement
=======================

Runs slice-place-1 to slice-place-3 took ``psc_slice`` from ORFS synthesis
at SS through the project's own stages to detailed placement (``make place
LEVEL=psc_slice``, 4 threads). Every run met the floorplan targets: 56%
starting utilization (55.7 to 55.9% measured), ten macros as facing pairs,
all ports on the east edge, four scan chains of 1,505 and 1,506 flip-flops
holding all 6,023, and SLVT between 9.6 and 10.4% of cells.

slice-place-1 reached -26.0 ps on the merge stage
(``merge_side`` to ``u_merge.write_data``). slice-place-2, whose slice RTL
differs only in the expiry comparison, came out at -102.5 ps on stage one of
the lane interpolation, so that stage sat close to the edge and moved with
small changes of the netlist::

  Startpoint: u_fetch.sample_range_fraction[4]$_DFF_P_
  Endpoint: g_lane[1].u_interp.near_spoke[11]$_DFF_P_
   24   28.2  175.6   93.3  253.3 ^ fanout6016/Y (BUFx2_ASAP7_75t_L)
                             -102.5   slack (VIOLATED)

The stage formed ``a (16 - f) + b f`` with two 8 x 5 products and a sum,
and the range fraction fanned out to 24 loads per lane. The fix rewrote
both interpolation steps as ``16 a + f (b - a)``, an identity with one
9 x 5 product, and the bench still matched the model on every pixel.
slice-place-3 then reached -16.6 ps, inside the 42 ps (5%) target. Its
worst path was then in the CORDIC seed unit, from the side flag
``u_row_seed.tail_side`` through the selection of that side's range scale
into the 22 x 4 nibble products ``u_row_seed.partial``, about 25 gate levels.
The scale is now selected a stage earlier into a register, and
slice-place-4 reached -9.9 ps, with its worst path in the fetch stage's
crossbar (``u_fetch.delay_word`` to ``u_fetch.sample_data``).

.. list-table::
   :header-rows: 1

   * - figure
     - slice-place-2
     - slice-place-3
     - slice-place-4
   * - WNS (ps)
     - -102.5
     - -16.6
     - -9.9
   * - TNS (ps)
     - -3,071.5
     - -171.4
     - -121.1
   * - cells, taps excluded
     - 38,898
     - 38,314
     - 38,538
   * - utilization
     - 55.8%
     - 55.9%
     - 55.8%
   * - SLVT
     - 9.6%
     - 10.4%
     - 10.6%

Not run: the clock tree, hold at FF, routing and IR drop. The picture of
slice-place-4 is ``psc_slice_place.png``: line-bank pairs and the
tile-buffer pair along the north edge, line-bank pairs along the south edge,
the pins in red on the east edge.
