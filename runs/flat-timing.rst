Flat timing before the rebudget
===============================

``make flat-timing FLAT_STAGE=before`` timed the routed top (top-route-1,
``4eb470d``) flat in ``sta``: the top's final netlist with the four slices'
(slice-route-3) and the tile manager's (tm-route-6) final netlists, each
partition's SPEF read into a stitched file for its instance, in both modes
at SS and FF, one session each (about 2.5 minutes a session). This is the
record from before the one rebudget of the slice ports, which has not been
made yet.

.. list-table:: Whole design
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func, SS
     - -80.4
     - -1,068.3
     - -25.4
     - -224.1
   * - func, FF
     - +82.0
     - 0
     - -48.7
     - -7,338.7
   * - shift, SS
     - +12.9
     - 0
     - -25.4
     - -224.1
   * - shift, FF
     - +120.5
     - 0
     - -48.7
     - -7,338.7

Every run printed FLAT FAIL, on setup or hold, and also because 3,554
drivers had no parasitics. Those are the clock tree's dummy loads
(``clkload*``, 671 in each slice and 579 in the tile manager), whose outputs
drive no net. The script counted them because it did not leave out drivers
without a load, so that part of the verdict was a fault of the script, not
of the parasitics.

The script now counts a driver only where its net has a load pin somewhere
in the hierarchy. The func SS session was run again on the same netlists and
SPEF files, and gave the same slack with this count::

  flat:  126 s  drivers without parasitics: 0 with a load (...), 3554 without one, partly without: 2
  FLAT FAIL: setup, hold

The two partly annotated drivers are the tile manager's tie cells on its
constant AXI outputs. Each of their nets reaches several ports, so the
stitcher leaves it unjoined. They are listed but not counted.
``make flat-selftest`` cuts the tile manager's SS SPEF down to its header
and runs the same session, which must fail on the missing parasitics. It
printed ``FLAT FAIL: setup, hold, parasitics of 32940 drivers``. The other
three sessions were not run again.

The worst port groups are the tile manager's AXI port (-80.4 ps setup at SS,
-48.7 ps hold at FF) and ``u_slice1``'s up link (-46.0 ps hold at FF). The
tile manager's late clock subtree (tm-route-6) and the top's own clock
spread (170 ps at SS) are behind both. The tables below give the
port-group slack (ps) of every context, as ``scripts/port_slack.py`` wrote
them.

Mode func, FF corner
--------------------

============ ============ ===== ======== ======== ======== ======== ============
Partition    Port group   Check u_slice0 u_slice1 u_slice2 u_slice3 tile manager
============ ============ ===== ======== ======== ======== ======== ============
slice        broadcast    setup 597.0    571.4    650.6    676.8
slice        broadcast    hold  17.5     44.0     20.5     1.1
slice        link down    setup 424.8    462.4    440.9    480.4
slice        link down    hold  86.6     56.7     54.2     36.7
slice        link up      setup 459.1    422.4    430.6    464.5
slice        link up      hold  17.6     -46.0    27.1     22.3
slice        reset scan   setup 269.5    358.3    300.3    412.2
slice        reset scan   hold  41.4     42.0     30.5     12.5
tile manager link down    setup 418.4    411.2    415.0    401.4
tile manager link down    hold  19.8     -7.6     -33.4    10.0
tile manager link up      setup 403.5    427.2    337.9    408.9
tile manager link up      hold  -9.7     10.0     -10.7    -12.7
tile manager config       setup                                     377.0
tile manager config       hold                                      -34.3
tile manager frame status setup                                     470.9
tile manager frame status hold                                      28.4
tile manager axi          setup                                     176.2
tile manager axi          hold                                      -48.7
tile manager reset scan   setup                                     236.9
tile manager reset scan   hold                                      9.3
============ ============ ===== ======== ======== ======== ======== ============

Mode func, SS corner
--------------------

============ ============ ===== ======== ======== ======== ======== ============
Partition    Port group   Check u_slice0 u_slice1 u_slice2 u_slice3 tile manager
============ ============ ===== ======== ======== ======== ======== ============
slice        broadcast    setup 441.8    292.6    485.6    505.0
slice        broadcast    hold  81.3     135.6    87.2     72.5
slice        link down    setup 39.4     119.1    86.7     135.4
slice        link down    hold  181.8    144.5    120.2    152.2
slice        link up      setup 130.1    18.5     77.4     107.5
slice        link up      hold  70.2     -17.4    60.1     79.3
slice        reset scan   setup 61.1     156.7    95.7     210.6
slice        reset scan   hold  120.5    120.5    123.1    103.0
tile manager link down    setup 125.9    115.6    112.3    81.7
tile manager link down    hold  177.9    125.3    14.0     75.7
tile manager link up      setup 124.6    14.6     26.6     111.4
tile manager link up      hold  77.9     105.2    103.2    62.6
tile manager config       setup                                     81.7
tile manager config       hold                                      41.6
tile manager frame status setup                                     228.1
tile manager frame status hold                                      181.0
tile manager axi          setup                                     -80.4
tile manager axi          hold                                      24.3
tile manager reset scan   setup                                     -23.8
tile manager reset scan   hold                                      77.4
============ ============ ===== ======== ======== ======== ======== ============

Mode shift, FF corner
---------------------

============ ============ ===== ======== ======== ======== ======== ============
Partition    Port group   Check u_slice0 u_slice1 u_slice2 u_slice3 tile manager
============ ============ ===== ======== ======== ======== ======== ============
slice        broadcast    setup 4755.3   4729.7   4808.9   4835.1
slice        broadcast    hold  17.5     44.0     20.5     1.1
slice        link down    setup 4583.1   4620.7   4599.2   4638.7
slice        link down    hold  86.6     56.7     54.2     36.7
slice        link up      setup 4617.4   4580.7   4588.9   4622.8
slice        link up      hold  17.6     -46.0    27.1     22.3
slice        reset scan   setup 3388.2   3477.0   3419.0   3530.9
slice        reset scan   hold  41.4     42.0     30.5     12.5
tile manager link down    setup 4576.7   4569.5   4573.3   4559.7
tile manager link down    hold  19.8     -7.6     -33.4    10.0
tile manager link up      setup 4561.8   4585.5   4496.2   4567.2
tile manager link up      hold  -9.7     10.0     -10.7    -12.7
tile manager config       setup                                     4535.3
tile manager config       hold                                      -34.3
tile manager frame status setup                                     4629.2
tile manager frame status hold                                      28.4
tile manager axi          setup                                     4334.5
tile manager axi          hold                                      -48.7
tile manager reset scan   setup                                     3355.6
tile manager reset scan   hold                                      9.3
============ ============ ===== ======== ======== ======== ======== ============

Mode shift, SS corner
---------------------

============ ============ ===== ======== ======== ======== ======== ============
Partition    Port group   Check u_slice0 u_slice1 u_slice2 u_slice3 tile manager
============ ============ ===== ======== ======== ======== ======== ============
slice        broadcast    setup 4600.1   4450.9   4643.9   4663.3
slice        broadcast    hold  81.3     135.6    87.2     72.5
slice        link down    setup 4197.7   4277.4   4245.0   4293.7
slice        link down    hold  181.8    144.5    120.2    152.2
slice        link up      setup 4288.4   4176.8   4235.7   4265.8
slice        link up      hold  70.2     -17.4    60.1     79.3
slice        reset scan   setup 3179.8   3275.4   3214.4   3329.3
slice        reset scan   hold  120.5    120.5    123.1    103.0
tile manager link down    setup 4284.2   4273.9   4270.6   4240.0
tile manager link down    hold  177.9    125.3    14.0     75.7
tile manager link up      setup 4282.9   4172.9   4184.9   4269.7
tile manager link up      hold  77.9     105.2    103.2    62.6
tile manager config       setup                                     4240.0
tile manager config       hold                                      41.6
tile manager frame status setup                                     4386.4
tile manager frame status hold                                      181.0
tile manager axi          setup                                     4077.9
tile manager axi          hold                                      24.3
tile manager reset scan   setup                                     3095.0
tile manager reset scan   hold                                      77.4
============ ============ ===== ======== ======== ======== ======== ============

Rebudget of the slice ports
---------------------------

``scripts/port_budget.tcl``, sourced by ``scripts/flat_timing.tcl`` in the
func runs, wrote the boundary paths of every partition port at SS (setup)
and FF (hold) on the same netlists and SPEFs as above, and
``make port-budget FLAT_STAGE=budget`` split them into outside terms
(``boundary.tsv``). The sessions were run by hand with the script sourced,
in func mode only. The first try at SS searched each port group at once and
reached only 2 of the 131 link-down pins of ``u_slice0``, because
``dn_valid`` fans out to hundreds of registers, so the valid and ready pins
now get a search of their own. The summarizer stops on a missing
``means.tsv`` and on a partition without a boundary path, as on a run that
had stopped after ``u_slice1``::

   port_budget: /tmp/pb/part/ss/paths_max.json has no boundary path of u_slice2

Outside path (ps) of each slice port group, worst pin, late at SS and early
at FF, top hold buffers left out, with the offset of the top's port
registers from the slice's mean register arrival:

.. list-table::
   :header-rows: 1

   * - group
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - broadcast in, SS / FF
     - 166.2 / 38.5
     - 202.8 / 34.5
     - 116.8 / 37.7
     - 107.5 / 35.8
   * - link down in, SS / FF
     - 219.4 / 48.7
     - 141.8 / 40.5
     - 253.2 / 38.9
     - 145.4 / 39.7
   * - ``dn_ready`` out, SS / FF
     - 241.5 / 32.1
     - 179.9 / 20.7
     - 178.2 / 19.6
     - 168.6 / 17.9
   * - ``up_ready`` in, SS / FF
     - 105.1 / 48.6
     - 75.8 / 34.8
     - 128.4 / 59.4
     - 133.7 / 62.6
   * - link up out, SS / FF
     - 167.0 / -3.5
     - 193.8 / -3.4
     - 160.5 / -3.2
     - 177.6 / -3.3
   * - ``rst_n`` in, SS / FF
     - 101.3 / 43.6
     - 102.5 / 44.1
     - 109.5 / 47.2
     - 112.6 / 48.1
   * - top register offset at SS, least to most
     - -128.0 to 72.7
     - -61.9 to 124.9
     - -127.8 to 49.8
     - -153.7 to 26.5
   * - top register offset at FF, least to most
     - -71.0 to 38.4
     - -48.0 to 97.3
     - -50.7 to 48.1
     - -76.2 to -3.1
   * - slice mean register arrival, SS / FF
     - 450.8 / 287.6
     - 434.3 / 284.9
     - 436.3 / 289.9
     - 484.1 / 332.7

The top's own tree accounts for the misses of the first flat run. At
``u_slice1``'s up link the slice register is clocked at 262 ps and the top's
skid register at 380 ps at FF, 97 ps after the slice's mean, against the
30 ps that the new budgets allow. The top has also placed hold buffers on
partition port paths to make up for its offsets (143 ps at SS on
``u_slice1``'s ``up_ready``, 357 ps on the tile manager's ``s0_dn_ready``).

The new slice budgets are in the specification's Partition budgets. The
tile manager's outside paths need budgets of up to 550 ps (configuration
in), 490 ps (up link in), 265 ps (down link out) and 255 ps (up link out)
by the same rule, against its 150 ps today, so its budgets do not hold. They
were left unchanged because the tile manager is not being built again now.
The routed slice of slice-route-3, timed alone in ``sta`` at SS with the new
``constraints/psc_slice_func.sdc``, misses setup by 99.5 ps from
``dn_valid`` to ``u_tile_buffer.down_data[142]`` (the enable of the down-link
data registers). Every other port met (``up_ready`` 26.6 ps, ``dn_ready``
372.3 ps), so the slice's own build must close that path. The flat timing
after the rebudget has not been run. It waits for the
slices built to the new budgets and for the top's rebuilt tree.

Flat timing after the rebudget
------------------------------

``make flat-timing FLAT_STAGE=after`` timed the top of run top-route-2
(``ccc88d5``) flat in ``sta`` with the four slices of slice-route-4, built to
the rebudgeted ports, and the tile manager of tm-route-7, each partition's
SPEF stitched into its instance, one session a mode and corner. Every run
printed FLAT FAIL; no driver with a load lacked parasitics.

.. list-table:: Whole design, before and after the rebudget
   :header-rows: 1

   * - run
     - setup WNS before / after (ps)
     - hold WNS before / after (ps)
     - hold TNS after (ps)
   * - func, SS
     - -80.4 / -47.1
     - -25.4 / -4.6
     - -15.2
   * - func, FF
     - +82.0 / +153.7
     - -48.7 / -29.7
     - -3,303.5
   * - shift, SS
     - +12.9 / +114.2
     - -25.4 / -4.6
     - -15.2
   * - shift, FF
     - +120.5 / +220.4
     - -48.7 / -29.7
     - -3,303.5

Three places remain. Hold at FF is missed on the frame-memory read data,
from the top's ``m_axi_rdata`` pins straight into the tile manager's AXI
reader (-29.7 ps), because the top was routed on tm-route-7's first views,
whose AXI inputs asked for less hold than the views written after its
nets were renamed; the top's hold repair on those pins has not run since.
Setup at SS is missed from ``scan_in[19]`` into the tile manager in the
functional mode (-47.1 ps), where the scan ports have 210 ps of the period,
and on ``u_slice3``'s up link into its spare-data registers (-36.0 ps). The
slice's link-up outputs of ``u_slice0`` also miss hold at FF by 7.3 ps. All
other port groups meet in every context.

The tables below give each port group's slack before / after, as
``scripts/port_slack.py`` wrote them (``build/flat/port_slack.rst``).

Mode func, FF corner
~~~~~~~~~~~~~~~~~~~~

Each cell gives the slack in ps before / after.

============ ============ ===== ============= ============= ============= ============= =============
Partition    Port group   Check u_slice0      u_slice1      u_slice2      u_slice3      tile manager
============ ============ ===== ============= ============= ============= ============= =============
slice        broadcast    setup 597.0 / 605.1 571.4 / 602.0 650.6 / 598.7 676.8 / 603.5
slice        broadcast    hold  17.5 / 64.3   44.0 / 53.8   20.5 / 49.5   1.1 / 44.6
slice        link down    setup 424.8 / 482.5 462.4 / 487.7 440.9 / 494.3 480.4 / 488.2
slice        link down    hold  86.6 / 47.3   56.7 / 44.3   54.2 / 41.1   36.7 / 36.6
slice        link up      setup 459.1 / 434.7 422.4 / 432.8 430.6 / 422.4 464.5 / 380.5
slice        link up      hold  17.6 / -7.3   -46.0 / 31.5  27.1 / 41.6   22.3 / 36.8
slice        reset scan   setup 269.5 / 251.4 358.3 / 402.1 300.3 / 312.8 412.2 / 440.6
slice        reset scan   hold  41.4 / 62.7   42.0 / 27.1   30.5 / 69.2   12.5 / 10.1
tile manager link down    setup 418.4 / 449.4 411.2 / 477.1 415.0 / 480.2 401.4 / 444.6
tile manager link down    hold  19.8 / 41.2   -7.6 / 47.2   -33.4 / 44.5  10.0 / 58.9
tile manager link up      setup 403.5 / 465.5 427.2 / 414.9 337.9 / 478.9 408.9 / 403.1
tile manager link up      hold  -9.7 / 8.9    10.0 / 1.6    -10.7 / 32.0  -12.7 / 15.6
tile manager config       setup                                                         377.0 / 482.2
tile manager config       hold                                                          -34.3 / 50.4
tile manager frame status setup                                                         470.9 / 528.1
tile manager frame status hold                                                          28.4 / 56.8
tile manager axi          setup                                                         176.2 / 257.3
tile manager axi          hold                                                          -48.7 / -29.7
tile manager reset scan   setup                                                         236.9 / 203.4
tile manager reset scan   hold                                                          9.3 / 72.8
============ ============ ===== ============= ============= ============= ============= =============

Mode func, SS corner
~~~~~~~~~~~~~~~~~~~~

Each cell gives the slack in ps before / after.

============ ============ ===== ============= ============= ============= ============= =============
Partition    Port group   Check u_slice0      u_slice1      u_slice2      u_slice3      tile manager
============ ============ ===== ============= ============= ============= ============= =============
slice        broadcast    setup 441.8 / 387.2 292.6 / 397.5 485.6 / 368.3 505.0 / 370.5
slice        broadcast    hold  81.3 / 157.0  135.6 / 119.0 87.2 / 139.8  72.5 / 135.6
slice        link down    setup 39.4 / 181.1  119.1 / 214.9 86.7 / 196.4  135.4 / 181.5
slice        link down    hold  181.8 / 108.9 144.5 / 118.5 120.2 / 86.9  152.2 / 77.8
slice        link up      setup 130.1 / 87.8  18.5 / 100.2  77.4 / 50.6   107.5 / -36.0
slice        link up      hold  70.2 / 46.5   -17.4 / 85.9  60.1 / 79.8   79.3 / 70.7
slice        reset scan   setup 61.1 / 63.4   156.7 / 253.0 95.7 / 165.0  210.6 / 295.0
slice        reset scan   hold  120.5 / 153.3 120.5 / 50.7  123.1 / 111.6 103.0 / 47.1
tile manager link down    setup 125.9 / 119.1 115.6 / 173.8 112.3 / 192.9 81.7 / 131.9
tile manager link down    hold  177.9 / 83.4  125.3 / 93.0  14.0 / 88.4   75.7 / 101.0
tile manager link up      setup 124.6 / 168.8 14.6 / 49.4   26.6 / 186.5  111.4 / 49.0
tile manager link up      hold  77.9 / 67.1   105.2 / 64.5  103.2 / 113.5 62.6 / 92.0
tile manager config       setup                                                         81.7 / 257.4
tile manager config       hold                                                          41.6 / 133.4
tile manager frame status setup                                                         228.1 / 274.4
tile manager frame status hold                                                          181.0 / 132.0
tile manager axi          setup                                                         -80.4 / 65.4
tile manager axi          hold                                                          24.3 / -4.6
tile manager reset scan   setup                                                         -23.8 / -47.1
tile manager reset scan   hold                                                          77.4 / 149.5
============ ============ ===== ============= ============= ============= ============= =============

Mode shift, FF corner
~~~~~~~~~~~~~~~~~~~~~

Each cell gives the slack in ps before / after.

============ ============ ===== =============== =============== =============== =============== ===============
Partition    Port group   Check u_slice0        u_slice1        u_slice2        u_slice3        tile manager
============ ============ ===== =============== =============== =============== =============== ===============
slice        broadcast    setup 4755.3 / 4763.4 4729.7 / 4760.3 4808.9 / 4757.0 4835.1 / 4761.8
slice        broadcast    hold  17.5 / 64.3     44.0 / 53.8     20.5 / 49.5     1.1 / 44.6
slice        link down    setup 4583.1 / 4640.8 4620.7 / 4646.0 4599.2 / 4652.6 4638.7 / 4646.5
slice        link down    hold  86.6 / 47.3     56.7 / 44.3     54.2 / 41.1     36.7 / 36.6
slice        link up      setup 4617.4 / 4593.0 4580.7 / 4591.1 4588.9 / 4580.7 4622.8 / 4538.8
slice        link up      hold  17.6 / -7.3     -46.0 / 31.5    27.1 / 41.6     22.3 / 36.8
slice        reset scan   setup 3388.2 / 3370.2 3477.0 / 3520.8 3419.0 / 3431.6 3530.9 / 3559.3
slice        reset scan   hold  41.4 / 62.7     42.0 / 27.1     30.5 / 69.2     12.5 / 10.1
tile manager link down    setup 4576.7 / 4607.7 4569.5 / 4635.4 4573.3 / 4638.5 4559.7 / 4602.9
tile manager link down    hold  19.8 / 41.2     -7.6 / 47.2     -33.4 / 44.5    10.0 / 58.9
tile manager link up      setup 4561.8 / 4623.8 4585.5 / 4573.2 4496.2 / 4637.2 4567.2 / 4561.4
tile manager link up      hold  -9.7 / 8.9      10.0 / 1.6      -10.7 / 32.0    -12.7 / 15.6
tile manager config       setup                                                                 4535.3 / 4640.5
tile manager config       hold                                                                  -34.3 / 50.4
tile manager frame status setup                                                                 4629.2 / 4686.4
tile manager frame status hold                                                                  28.4 / 56.8
tile manager axi          setup                                                                 4334.5 / 4415.6
tile manager axi          hold                                                                  -48.7 / -29.7
tile manager reset scan   setup                                                                 3355.6 / 3322.2
tile manager reset scan   hold                                                                  9.3 / 72.8
============ ============ ===== =============== =============== =============== =============== ===============

Mode shift, SS corner
~~~~~~~~~~~~~~~~~~~~~

Each cell gives the slack in ps before / after.

============ ============ ===== =============== =============== =============== =============== ===============
Partition    Port group   Check u_slice0        u_slice1        u_slice2        u_slice3        tile manager
============ ============ ===== =============== =============== =============== =============== ===============
slice        broadcast    setup 4600.1 / 4545.5 4450.9 / 4555.8 4643.9 / 4526.6 4663.3 / 4528.8
slice        broadcast    hold  81.3 / 157.0    135.6 / 119.0   87.2 / 139.8    72.5 / 135.6
slice        link down    setup 4197.7 / 4339.4 4277.4 / 4373.2 4245.0 / 4354.7 4293.7 / 4339.8
slice        link down    hold  181.8 / 108.9   144.5 / 118.5   120.2 / 86.9    152.2 / 77.8
slice        link up      setup 4288.4 / 4246.1 4176.8 / 4258.5 4235.7 / 4208.9 4265.8 / 4122.3
slice        link up      hold  70.2 / 46.5     -17.4 / 85.9    60.1 / 79.8     79.3 / 70.7
slice        reset scan   setup 3179.8 / 3182.1 3275.4 / 3371.7 3214.4 / 3283.7 3329.3 / 3413.7
slice        reset scan   hold  120.5 / 153.3   120.5 / 50.7    123.1 / 111.6   103.0 / 47.1
tile manager link down    setup 4284.2 / 4277.4 4273.9 / 4332.1 4270.6 / 4351.2 4240.0 / 4290.2
tile manager link down    hold  177.9 / 83.4    125.3 / 93.0    14.0 / 88.4     75.7 / 101.0
tile manager link up      setup 4282.9 / 4327.1 4172.9 / 4207.7 4184.9 / 4344.8 4269.7 / 4207.3
tile manager link up      hold  77.9 / 67.1     105.2 / 64.5    103.2 / 113.5   62.6 / 92.0
tile manager config       setup                                                                 4240.0 / 4415.7
tile manager config       hold                                                                  41.6 / 133.4
tile manager frame status setup                                                                 4386.4 / 4432.7
tile manager frame status hold                                                                  181.0 / 132.0
tile manager axi          setup                                                                 4077.9 / 4223.7
tile manager axi          hold                                                                  24.3 / -4.6
tile manager reset scan   setup                                                                 3095.0 / 3071.6
tile manager reset scan   hold                                                                  77.4 / 149.5
============ ============ ===== =============== =============== =============== =============== ===============

The worst path of every context at SS and FF in both modes, from these
runs, is in :doc:`flat-paths`, written by ``scripts/flat_excerpt.py``. The
budgets that the rebudget changed are in the specification's Partition
budgets, with the outside path that set each.


Flat timing on the signed-off layouts
-------------------------------------

``make flat-timing FLAT_STAGE=after`` ran again on the layouts that sign
off at each level: top-eco-1 with slice-route-4 and tm-eco-7.

.. list-table:: Whole design, after the rebudget, top-route-2 / top-eco-1
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS, top-eco-1 (ps)
   * - func, SS
     - -47.1 / -35.0
     - -4.6 / -2.4
     - -3.2
   * - func, FF
     - +153.7 / +176.4
     - -29.7 / +5.2
     - 0
   * - shift, SS
     - +114.2 / +194.0
     - -4.6 / -2.4
     - -3.2
   * - shift, FF
     - +220.4 / +294.3
     - -29.7 / +5.2
     - 0

FF meets in both modes. Setup at SS is missed on two paths from the top's
up-link stage into the tile manager: ``u_up_mgr1/out_valid`` to
``g_slice[1].u_link_up.up_ready`` (-35.0 ps) and to
``u_stage_buf.u_up_arbiter.grant_index[1]`` (-12.2 ps). (This record first
put the -12.2 ps path inside the slices; ``paths_setup.rpt`` of the run
lists the slices' worst path, ``u_fetch.delay_cell[22]``, at +4.6 ps.) Hold at SS is missed at two spoke inputs into
``u_ingest/word_data`` (-2.4 and -0.7 ps), which the top's sign-off meets
on the partitions' views. The port groups' tables of top-eco-1 gave way to those of top-eco-2 in the
next section.


Flat timing on derated partition views (top-eco-2)
--------------------------------------------------

**Cause.** Both setup misses on top-eco-1 ran from the top's
``u_up_mgr1/out_valid`` into the tile manager's ``s1_up_valid``, which the
top's sign-off passed at +18.9 ps. Timed alone (``sta`` on tm-eco-7's
netlist and SS SPEF, input delay 0 at the clock's source), the tile
manager's path from that pin needs 297.9 ps before the clock at its pin with
the constraints' derates and 258.2 ps without them. The view said 258.2 ps:
OpenSTA's ``write_timing_model`` leaves ``set_timing_derate`` out of the
input constraints, while the top derates only its own side of the path. The
rest of the flat miss (14 ps) is the input edge: the view's constraints are
taken at a transition of 0, and the top's ``INVx1`` drove the pin at 64 ps,
which took the tile manager's input buffer from 42.5 to 59.8 ps.

The hold misses at the spoke inputs come from the budgets' reference: the
top's SDC counts input budgets from the mean clock arrival at the
registers, which in the top's own runs covers its own registers (582.3 ps
at SS on ``spoke_data[28]``), and in flat timing every level's (571.7 ps).
The top's sign-off read +8.0 ps where flat timing read -2.4 ps.

**Fixes** (``bb6df70``, ``e605c44``):

- ``flow/scripts/abstract.tcl`` moves every input constraint of a
  partition's view by the pin's slack without the derates less its slack
  with them, after checking that each model value is the period less the
  uncertainty less the underated slack (to 0.5 ps; 816.70 ps for setup and
  -8.00 ps for hold at every pin of both partitions). The largest moves
  were 39.7 ps (tile manager, ``s1_up_valid``) and 34.6 ps (slice,
  ``up_ready``) at SS. ``make abstract-selftest`` sees the step refuse a
  model with one constraint moved by 1 ps. On the new views the top's
  sign-off timing of top-eco-1 failed as flat timing did, on that one path
  (-20.8 ps).
- The ECO stage delays the endpoints of the top's input paths to
  ``port_hold_margin`` (15 ps, at every corner) with an ``HB1xp67`` at the
  endpoint's pin, where setup keeps its margin. A trial that allowed
  ``HB4xp67`` put one behind the 19.6 fF ``spoke_data[31]`` hop: the ECO read
  +17.9 ps of setup there, since the driver's net loses its extracted wire
  when the cell goes in, and sign-off timing read -78.5 ps (flat -69.0 ps).

**Run.** The ECO stage ran again on top-route-7's routed database with the
derated views (top-eco-2). It sized the up-link path (1 buffer, 1 threshold
swap), delayed 54 input endpoints, routed 112 nets in one round to 0
violations, and swapped 12 cells; ``make flat-timing FLAT_STAGE=after`` then
ran on top-eco-2 with slice-route-4 and tm-eco-7, with the views of
``bb6df70``.

.. list-table:: Whole design, top-eco-1 / top-eco-2
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - hold WNS (ps)
     - verdict, top-eco-2
   * - func, SS
     - -35.0 / +4.6
     - -2.4 / +14.3
     - FLAT PASS
   * - func, FF
     - +176.4 / +166.9
     - +5.2 / +5.6
     - FLAT PASS
   * - shift, SS
     - +194.0 / +201.3
     - -2.4 / +14.3
     - FLAT PASS
   * - shift, FF
     - +294.3 / +296.1
     - +5.2 / +5.6
     - FLAT PASS

The worst setup path is now inside each slice, ``u_fetch.delay_cell[22]`` to
``u_fetch.sample_data[56]`` (+4.6 ps, the slice's own worst path), and the
worst hold path too, ``g_line[1].u_bank.addr_q[6]`` into its SRAM at FF
(+5.6 ps). The up-link path into ``s1_up_valid`` meets by +51.4 ps. The
tables below are the port groups' slack before the rebudget (top-route-1)
and on top-eco-2, as ``scripts/port_slack.py`` wrote them; the worst path
of each context is in :doc:`flat-paths`.

Mode func, FF corner
~~~~~~~~~~~~~~~~~~~~

Each cell gives the slack in ps before / after.

============ ============ ===== ============= ============= ============= ============= =============
Partition    Port group   Check u_slice0      u_slice1      u_slice2      u_slice3      tile manager
============ ============ ===== ============= ============= ============= ============= =============
slice        broadcast    setup 597.0 / 623.9 571.4 / 605.9 650.6 / 629.6 676.8 / 616.9
slice        broadcast    hold  17.5 / 51.5   44.0 / 53.9   20.5 / 57.1   1.1 / 48.2
slice        link down    setup 424.8 / 506.3 462.4 / 492.3 440.9 / 509.1 480.4 / 496.0
slice        link down    hold  86.6 / 60.9   56.7 / 52.7   54.2 / 58.2   36.7 / 51.7
slice        link up      setup 459.1 / 440.1 422.4 / 423.1 430.6 / 452.9 464.5 / 418.8
slice        link up      hold  17.6 / 40.7   -46.0 / 26.3  27.1 / 41.5   22.3 / 34.3
slice        reset scan   setup 269.5 / 318.0 358.3 / 387.8 300.3 / 331.8 412.2 / 419.8
slice        reset scan   hold  41.4 / 52.0   42.0 / 34.5   30.5 / 71.6   12.5 / 21.4
tile manager link down    setup 418.4 / 431.4 411.2 / 487.4 415.0 / 490.0 401.4 / 476.2
tile manager link down    hold  19.8 / 12.0   -7.6 / 10.2   -33.4 / 10.7  10.0 / 24.9
tile manager link up      setup 403.5 / 449.7 427.2 / 420.3 337.9 / 474.0 408.9 / 407.7
tile manager link up      hold  -9.7 / 30.3   10.0 / 26.8   -10.7 / 61.1  -12.7 / 23.3
tile manager config       setup                                                         377.0 / 481.5
tile manager config       hold                                                          -34.3 / 69.8
tile manager frame status setup                                                         470.9 / 542.3
tile manager frame status hold                                                          28.4 / 52.0
tile manager axi          setup                                                         176.2 / 227.2
tile manager axi          hold                                                          -48.7 / 11.7
tile manager reset scan   setup                                                         236.9 / 315.9
tile manager reset scan   hold                                                          9.3 / 52.3
============ ============ ===== ============= ============= ============= ============= =============

Mode func, SS corner
~~~~~~~~~~~~~~~~~~~~

Each cell gives the slack in ps before / after.

============ ============ ===== ============= ============= ============= ============= =============
Partition    Port group   Check u_slice0      u_slice1      u_slice2      u_slice3      tile manager
============ ============ ===== ============= ============= ============= ============= =============
slice        broadcast    setup 441.8 / 400.2 292.6 / 378.0 485.6 / 418.5 505.0 / 389.1
slice        broadcast    hold  81.3 / 148.1  135.6 / 139.0 87.2 / 159.7  72.5 / 143.7
slice        link down    setup 39.4 / 208.7  119.1 / 192.9 86.7 / 219.4  135.4 / 189.3
slice        link down    hold  181.8 / 116.2 144.5 / 110.2 120.2 / 124.1 152.2 / 99.4
slice        link up      setup 130.1 / 82.0  18.5 / 61.1   77.4 / 107.8  107.5 / 47.7
slice        link up      hold  70.2 / 72.1   -17.4 / 55.2  60.1 / 77.2   79.3 / 65.2
slice        reset scan   setup 61.1 / 132.4  156.7 / 250.1 95.7 / 134.9  210.6 / 262.9
slice        reset scan   hold  120.5 / 133.0 120.5 / 28.1  123.1 / 129.4 103.0 / 45.5
tile manager link down    setup 125.9 / 83.0  115.6 / 179.6 112.3 / 210.6 81.7 / 191.3
tile manager link down    hold  177.9 / 41.2  125.3 / 28.6  14.0 / 35.0   75.7 / 37.9
tile manager link up      setup 124.6 / 131.6 14.6 / 51.4   26.6 / 177.9  111.4 / 50.1
tile manager link up      hold  77.9 / 101.3  105.2 / 107.8 103.2 / 159.9 62.6 / 109.1
tile manager config       setup                                                         81.7 / 235.7
tile manager config       hold                                                          41.6 / 158.3
tile manager frame status setup                                                         228.1 / 289.8
tile manager frame status hold                                                          181.0 / 135.8
tile manager axi          setup                                                         -80.4 / 20.5
tile manager axi          hold                                                          24.3 / 69.5
tile manager reset scan   setup                                                         -23.8 / 123.0
tile manager reset scan   hold                                                          77.4 / 119.2
============ ============ ===== ============= ============= ============= ============= =============

Mode shift, FF corner
~~~~~~~~~~~~~~~~~~~~~

Each cell gives the slack in ps before / after.

============ ============ ===== =============== =============== =============== =============== ===============
Partition    Port group   Check u_slice0        u_slice1        u_slice2        u_slice3        tile manager
============ ============ ===== =============== =============== =============== =============== ===============
slice        broadcast    setup 4755.3 / 4782.2 4729.7 / 4764.2 4808.9 / 4787.9 4835.1 / 4775.2
slice        broadcast    hold  17.5 / 51.5     44.0 / 53.9     20.5 / 57.1     1.1 / 48.2
slice        link down    setup 4583.1 / 4664.6 4620.7 / 4650.6 4599.2 / 4667.4 4638.7 / 4654.3
slice        link down    hold  86.6 / 60.9     56.7 / 52.7     54.2 / 58.2     36.7 / 51.7
slice        link up      setup 4617.4 / 4598.4 4580.7 / 4581.4 4588.9 / 4611.2 4622.8 / 4577.1
slice        link up      hold  17.6 / 40.7     -46.0 / 26.3    27.1 / 41.5     22.3 / 34.3
slice        reset scan   setup 3388.2 / 3436.8 3477.0 / 3506.5 3419.0 / 3450.5 3530.9 / 3538.6
slice        reset scan   hold  41.4 / 52.0     42.0 / 34.5     30.5 / 71.6     12.5 / 21.4
tile manager link down    setup 4576.7 / 4589.7 4569.5 / 4645.7 4573.3 / 4648.3 4559.7 / 4634.5
tile manager link down    hold  19.8 / 12.0     -7.6 / 10.2     -33.4 / 10.7    10.0 / 24.9
tile manager link up      setup 4561.8 / 4608.0 4585.5 / 4578.6 4496.2 / 4632.3 4567.2 / 4566.0
tile manager link up      hold  -9.7 / 30.3     10.0 / 26.8     -10.7 / 61.1    -12.7 / 23.3
tile manager config       setup                                                                 4535.3 / 4639.8
tile manager config       hold                                                                  -34.3 / 69.8
tile manager frame status setup                                                                 4629.2 / 4700.6
tile manager frame status hold                                                                  28.4 / 52.0
tile manager axi          setup                                                                 4334.5 / 4385.5
tile manager axi          hold                                                                  -48.7 / 11.7
tile manager reset scan   setup                                                                 3355.6 / 3434.6
tile manager reset scan   hold                                                                  9.3 / 52.3
============ ============ ===== =============== =============== =============== =============== ===============

Mode shift, SS corner
~~~~~~~~~~~~~~~~~~~~~

Each cell gives the slack in ps before / after.

============ ============ ===== =============== =============== =============== =============== ===============
Partition    Port group   Check u_slice0        u_slice1        u_slice2        u_slice3        tile manager
============ ============ ===== =============== =============== =============== =============== ===============
slice        broadcast    setup 4600.1 / 4558.5 4450.9 / 4536.3 4643.9 / 4576.8 4663.3 / 4547.4
slice        broadcast    hold  81.3 / 148.1    135.6 / 139.0   87.2 / 159.7    72.5 / 143.7
slice        link down    setup 4197.7 / 4367.0 4277.4 / 4351.2 4245.0 / 4377.7 4293.7 / 4347.6
slice        link down    hold  181.8 / 116.2   144.5 / 110.2   120.2 / 124.1   152.2 / 99.4
slice        link up      setup 4288.4 / 4240.3 4176.8 / 4219.4 4235.7 / 4266.1 4265.8 / 4206.0
slice        link up      hold  70.2 / 72.1     -17.4 / 55.2    60.1 / 77.2     79.3 / 65.2
slice        reset scan   setup 3179.8 / 3251.1 3275.4 / 3368.8 3214.4 / 3253.7 3329.3 / 3381.7
slice        reset scan   hold  120.5 / 133.0   120.5 / 28.1    123.1 / 129.4   103.0 / 45.5
tile manager link down    setup 4284.2 / 4241.3 4273.9 / 4337.9 4270.6 / 4368.9 4240.0 / 4349.6
tile manager link down    hold  177.9 / 41.2    125.3 / 28.6    14.0 / 35.0     75.7 / 37.9
tile manager link up      setup 4282.9 / 4289.9 4172.9 / 4209.7 4184.9 / 4336.2 4269.7 / 4208.4
tile manager link up      hold  77.9 / 101.3    105.2 / 107.8   103.2 / 159.9   62.6 / 109.1
tile manager config       setup                                                                 4240.0 / 4394.0
tile manager config       hold                                                                  41.6 / 158.3
tile manager frame status setup                                                                 4386.4 / 4448.1
tile manager frame status hold                                                                  181.0 / 135.8
tile manager axi          setup                                                                 4077.9 / 4178.8
tile manager axi          hold                                                                  24.3 / 69.5
tile manager reset scan   setup                                                                 3095.0 / 3241.8
tile manager reset scan   hold                                                                  77.4 / 119.2
============ ============ ===== =============== =============== =============== =============== ===============
