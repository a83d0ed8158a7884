Clock tree of revision A
========================

The netlist of commit 233926c (frequency-aided timing loop, split power cross product) went through synthesis,
floorplan and placement with the flow of commit 989504c, and then through the new tree stage (``make cts``). Global
routing was started on the tree database in the same session. All runs used 4 threads up to placement and 8 from
the tree on.

Placement
---------

Buffering the scan enable was the first finding. Both modes hold ``scan_en`` by case analysis, so ``repair_design``
saw a constant net and left it with 12,232 loads, which the global router of a trial run reported as its largest
net. The placement stage now frees ``scan_en`` and ``test_mode`` for the repair and holds them again afterwards.

The split cross product moved the worst path of the power unit from ``component_1 -> cross_2`` to
``square_3 -> power1_4`` (the 32-bit sum of two squares), which placement leaves 0.553 ns short. That is 0.12 ns
beyond the 0.43 ns allowed before the tree. The path is mostly wire and fanout buffers between the power unit's
two sides of column W.

Tree
----

The tree builder makes an H-tree for the registers with clusters of at most eight sinks, buffers every 200 um and
level balancing. Two of its options had to change from the first trial: dummy loads stop it with CTS-0118 (no
physical master for ``sg13g2_inv_4``), so they are off, and a buffer distance of 100 um gave 18 to 19 buffers in a
clock path.

The SRAM clock pins are taken off the tree first and hung afterwards, each through its own ``sg13g2_buf_8``, on the
tree net that gives the wanted lead over the wrapper's registers. A first version chose the tap from a guessed
delay of the hang and missed by up to 0.9 ns on the capture memories, whose only nets within 400 um were leaves.
The stage now measures each hang, chooses again for SRAMs outside 0.1 ns of the 0.7 ns lead, and keeps the best tap
found. In the run below it ended with leads of 0.42 to 0.90 ns, as the stage measured them with both corners
loaded.

Post-tree repair and result:

.. list-table::
   :header-rows: 1

   * - step
     - func setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
   * - placement, ideal clocks
     - -0.553
     - -0.787
     - -0.298
   * - after the tree, setup repair
     - -0.571
     - -13.5
     -
   * - after hold repair (1,797 buffers, +0.9% area) and legalisation
     - -1.128
     - -13.806
     - +0.017

Shift mode: setup +5.757 ns, hold +0.017 ns. Design area after the tree 51% of the core, against 49.1% for the
netlist.

The worst paths all run from ``u_host.u_core.cfg[37]`` (the timing loop's integral shift) into
``u_demod.u_gardner.integral``, through the configuration bit's fanout buffers, the variable shift and a chain of
``rebuffer`` cells that setup repair added and could not finish (excerpt ``excerpts/cts_a_func.txt``). The launch
register's clock arrives 0.83 ns after the capture register's, because the two sit on different branches of the
tree. Removing the 152 ``rebuffer`` cells and repairing again on a copy of the database reached -0.580 ns but left
hold at -0.181 ns, so it is not yet in the stage. The root of ``clk_core`` carries 18 delay buffers (2.7 ns) that
balance the ungated registers against the gated branches, and the insertion delay is 4.0 to 5.6 ns at the slow
corner. The designed trunk of the specification would remove most of that and the skew that comes with it.

Checks on the tree database
---------------------------

* Clock report (``scripts/clock_report.tcl``, one corner loaded): ``clk_core`` 12,064 registers, insertion 4.049 to
  5.618 ns at the slow corner (skew 1.568 ns), 2.128 to 3.050 ns at the fast corner. SRAM leads at the slow corner
  0.36 to 0.97 ns. Both FFT memories (0.36 and 0.47 ns) and capture memories 0 and 1 (0.97 and 0.96 ns) are outside
  the 0.5 to 0.9 ns window, so the report fails (``excerpts/clock_a_cts.txt``). Typical corner and shift mode were
  not run on this database.
* Scan flush (``tests/scan/flush.py`` on ``cts.v``): all eight chains shift with the lengths of the stitching
  (302, then 1,723 or 1,724), SCAN FLUSH PASS (``excerpts/scan_flush_a_cts.txt``).
* ``signoff`` crossings, through a scratch copy of the configuration that names ``cts.odb`` as the final database:
  10 of 10 items pass with the ``[[crossing]]`` entries of ``signoff/tpscan_a.toml``. Shift mode is not searched by
  the check.

Global routing
--------------

The global-route stage (``make grt``) on the tree database did not converge in the session. With layer adjustments
of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5, FastRoute kept overflow through 50 extra rip-up iterations, then
dropped the non-default rule of ``clk_core_regs`` and of the next clock net, and was still iterating after
45 minutes. Those adjustments leave a third of Metal2 and under half of Metal3:

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal2     Vertical      1443103        469872          67.44%
   Metal3     Horizontal    1693891        810234          52.17%
   Metal4     Vertical      1456991       1168248          19.82%
   Metal5     Horizontal    1682164       1379300          18.00%

A second run with 0.4, 0.3, 0.1 and 0.1 (41% and 34% reductions on Metal2 and Metal3) was also still in its rip-up
iterations when the session ended, so lower adjustments alone do not settle it.

A third run with the first adjustments, only 5 extra iterations and congestion allowed, finished in 4.5 minutes so
that the congestion report could be read:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          469872        209208           44.52%             1 /  5 / 623
   Metal3          810234        370996           45.79%             5 /  1 / 608
   Metal4         1168248        121441           10.40%             1 /  6 / 2425
   Metal5         1379300        139819           10.14%             4 /  1 / 266
   Total          3827654        841464           21.98%            11 / 13 / 3922

Average use is low, so the overflow is local. Of the 2,344 congested GCells in the report, most lie between
x = 0 and 2,000 um and y = 400 and 1,000 um, that is in the macro channels of columns W and M: around the band
memories, the two thin table memories and the lower FFT and capture memories, where the SRAM pins sit on the
bottom edges and the hold buffers of their inputs were placed. Several GCells there have a capacity of 0 and
still carry routes. Timing on that congested route was func setup -2.017 ns and hold -0.658 ns, which is not a
useful figure until the overflow is gone. The fix belongs in the floorplan (wider channels below the SRAM pin
edges, or soft blockages that keep logic and hold buffers out of them) and is the next run.

Not run: detailed routing, GDS and the full ``signoff`` run on this netlist. The picture ``cts_a.png`` shows the
tree database.
