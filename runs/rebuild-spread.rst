Rebuild spread of the slice
===========================

The slice's setup slack at SS moved between rebuilds of the same sources:
+10.1 ps in clean-11 (``c29c34c``), +4.9 ps in clean-12 (``cac5af1``), and
+11.2 ps in clean-13, the rebuild of ``2ec7901`` made for release 1.1
(sign-off run psc_slice_full of clean-13, SIGNOFF PASS, 29 passed, hold
+9.5 ps at FF). Clean-12 and clean-11 part at the global route stage's
``repair_timing -setup``, from identical clock-tree databases.

**No input of the stage changed.** Between ``c29c34c`` and ``cac5af1``
the only flow file that changed is ``flow/scripts/eco_swap.tcl``, which runs
after the global route (``git diff --stat c29c34c cac5af1 -- flow/
constraints/ Makefile mk/`` lists it, ``mk/checks.mk`` and
``mk/handoff.mk``). The stage reads ``cts.odb``, ``flow/scripts/global_route.tcl``,
``flow/scripts/common.tcl``, ``flow/psc_slice/settings.tcl``, the slice's
SDC and the kit, none of which changed.

**The same database gives different results at four threads.** Clean-13's
slice ``cts.odb`` was copied into four scratch folders and its global route
stage run in each, two at a time, with the flow's make target (probe runs,
not kept in the build):

.. list-table:: Global route of one ``cts.odb`` (clean-13's slice)
   :header-rows: 1

   * - run
     - threads
     - buffers inserted by ``repair_timing -setup``
     - SS TNS after repair (ps)
     - database
   * - a
     - 4
     - 230
     - -574.6
     - differs from b
   * - b
     - 4
     - 231
     - -576.4
     - differs from a
   * - clean-13's own
     - 4
     - 231
     - -576.4
     - differs from a and b
   * - c
     - 1
     - 230
     - -574.6
     - identical to d
   * - d
     - 1
     - 230
     - -574.6
     - identical to c

The repair's iteration table shows where a and b part::

    3000* |  14 | 603 | 230 | 8 | 228 | +0.2% | -29.162 | -589.2 | -663.7 | 1767 | u_merge.queue\[35\]$_DFF_P_/D   (a)
    3000* |  14 | 603 | 231 | 8 | 229 | +0.2% | -29.162 | -589.2 | -662.8 | 1767 | u_merge.queue\[35\]$_DFF_P_/D   (b)

At one thread the two runs wrote byte-identical databases (md5
``5ce7093e…`` for both) and took 23 minutes each, against 10.5 minutes at
four threads, with the machine loaded by clean-13 in both cases.

**Cause and planned fix.** The resizer's setup repair is not repeatable
at four threads, so a rebuild of the slice can end anywhere in the spread
seen so far (+4.9 to +11.2 ps at SS), and the slice's margin is about that
spread. The fix at the cause is to run the global route stage at one thread
(the stage's make rule with ``THREADS=1``), at about 13 minutes more per
slice build. It was not applied, because release 1.0's layouts are not
rebuilt for release 1.1 and the change would move them. Only the slice was
tried. The tile manager came out the same in clean-12 and clean-13 (+10.5
ps at SS, +10.3 ps at FF in both), so its runs at four threads have not
shown the spread.
