Tile manager through placement
==============================

Runs tm-place-1 to tm-place-3 took ``psc_tile_mgr`` through detailed
placement (``make place LEVEL=psc_tile_mgr``, 4 threads) on a 46.008 x
277.83 um outline, with the staging pair at its centre. The floorplan and
scan checks passed in each, with four chains of 1,636 and 1,637 flip-flops.

tm-place-2 missed the 42 ps target at -46.1 ps. Its worst paths all ran
from the write-staging arbiter's state into the macro's pin register::

  Startpoint: u_stage_buf.u_up_arbiter.above_q[3]$_SDFFE_PN0P_
  Endpoint: u_stage_buf.u_write_bank.wdata_q[79]$_DFFE_PP_
     6   15.0   96.9   62.5  217.8 ^ fanout5946/Y (BUFx2_ASAP7_75t_L)
    24   21.4   92.9   69.5  506.8 ^ fanout5936/Y (BUFx3_ASAP7_75t_L)
                             -46.1   slack (VIOLATED)

About 350 ps went into fanning the freshly decoded grant out over the
128-bit select, with the four slices' up-link data arriving from link units
spread over the block's height. The fix lets the arbiter pick a cycle ahead
from the requests that will be pending and register the pick, so the select
starts at a flip-flop. Grants and all port timing are unchanged, and the
bench's figures stayed the same. tm-place-3 reached -17.7 ps; its worst
paths are the same select, now from the registered index.

.. list-table::
   :header-rows: 1

   * - figure
     - tm-place-2
     - tm-place-3
   * - WNS (ps)
     - -46.1
     - -17.7
   * - TNS (ps)
     - -1,455.2
     - -238.6
   * - cells, taps excluded
     - 26,351
     - 26,352
   * - utilization
     - 58.2%
     - 58.3%

tm-place-3 ran on a copy of the working tree that was then committed
unchanged as ``441874f``. Not run: the clock tree, hold, routing and IR
drop.
