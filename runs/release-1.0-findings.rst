Findings on release 1.0
=======================

The layouts that ``main`` builds were rebuilt for release 1.1 as clean-13:
``make signoff`` (no record) in a fresh clone at ``2ec7901``, started at
14:55 on 2026-12-28, the base of the tile manager's ECO. The findings below
were read on clean-13's databases and on clean-12's record, as each says.

Router markers of the top's ECO
-------------------------------

In top-clean-12 both ECO route rounds ended with 48 markers in the router's
own report (``eco_drc_2.rpt``, 32 of them shorts, at the east-edge AXI
inputs), while the sign-off DRC and LVS of psc_top-clean-12 found none.
Clean-12's build is gone, so those markers could not be read again. The
rebuilt top, top-clean-13, does not show them. Its ECO route ran one round,
which stopped once on DRT-1231 and was routed again, and ended clean
(``reports/eco_route.rpt``)::

    Round 1: routing 704 nets, 288 of them with wires taken off
    Round 1: the router found pins without an access point on 1 kept nets (net7936); routing the round again with their wires taken off
    Round 1: routing 705 nets, 1 of them with wires taken off
    Round 1: 0 router violations on 0 nets
    router_violations 0
    rounds 1

With no marker, there is no short to look for in the DEF or GDS, and the
question of clean-12 stays open: whether its 48 markers were shorts that the
sign-off DRC passed, or markers on kept wires that only the router counts.
The ECO stage (``flow/scripts/eco.tcl``) writes its database even when
markers are left after its last round, so a rebuild can carry them to the
final layout with only the sign-off DRC to catch them. The functional ECO
stage of release 1.1 (``flow/scripts/eco_function.tcl``) stops instead.
``eco.tcl`` was left as it is, because it builds release 1.0.

The top's hold delay cells at the AXI inputs
--------------------------------------------

Clean-12's top had 988 hold delay cells among the AXI inputs' nets.
Top-clean-13 has 785 HB cells in all. The input paths of its 269 AXI input
ports were timed at FF in ``sta`` on its final netlist, SPEF and mode func
(a probe, not a project check): each port's worst hold path runs through
0 HB cells (61 ports), one (18), two (131) or three (59), 457 in all, and
every one ends over the flow's 30 ps input margin, at +40.4 to +58 ps, a
mean of +46.4 ps.

One path shows why::

    364.4   u_dn_mgr1/out_data[1]$_DFF_P_/CLK     the budgets' reference register
      0.0   input external delay (hold)
    375.4   input5153/Y (BUFx2)                   m_axi_rdata[100] after its port buffer
    394.1   hold_port9112/Y (HB3xp67)             from the global route's input-path step
    407.3   eco_hold_delay9826/Y (HB1xp67)        from the ECO stage
    222.4   u_tile_mgr/clk
    365.3   + 8.0 uncertainty + 134.9 the view's hold constraint
     42.0   slack

The input delays count from the reference register, the one nearest the
mean clock arrival over every level, at 364.4 ps. The tile manager's view
asks for the data 134.9 ps after its clock pin (222.4 ps), at 365.3 ps with
the uncertainty: its R capture registers sit on the beat clock's gated
branch, late in its tree. Without the two delay cells the path has +10.1
ps of hold, so no cell is needed to meet hold at 0 ps. Every cell is there
for the 30 ps margin, which stands for the inputs' flat window (flat timing
reads the inputs about 19 ps below the top's own figure). On this path the
margin needed about 20 ps and got 31.7 ps, because two stages add delay
one after the other in whole cells: the global route's input-path step
(``hold_port*``) and then the ECO (``eco_hold_delay*``), which puts an
HB1xp67 on an input that the first step left just under the margin on the
routed wires.

The fix at the cause is in the budgets' reference, which the tile
manager's R capture registers do not follow. Two changes would remove most
of the cells: budget the AXI inputs' hold from the clock arrival of the
registers that capture them (each partition's port registers, as the
partition's view gives them), which takes the flat window away; and let
the ECO stage count the global route's cells, delaying only to the margin
that the routed wires leave. Neither was applied: the released top is not
rebuilt for release 1.1. Release 1.1's top ECO delays ``m_axi_rlast`` to the
same margin, to match its neighbours.

Rebuild spread
--------------

See :doc:`rebuild-spread`: no input of the slice's global route stage
changed between ``c29c34c`` and ``cac5af1``, and the same database gives
230 or 231 buffers at four threads, and the same database twice at one.

Release identity
----------------

Release 1.0's views came from clean-11's layouts, built at ``c29c34c``.
``main`` builds other layouts from the same design: clean-12 and clean-13
differ from clean-11 in the slice (its global route is not repeatable, see
above) and, through the slice's views, in the top. The tile manager came out
with the same figures in clean-12 and clean-13 (+10.5 ps setup at SS,
+10.3 ps hold at FF, SIGNOFF PASS, 29 passed) and clean-12's final database
was byte-identical to clean-11's. Release 1.1's ECO starts from the tile
manager of clean-13, which is what ``main`` builds.
