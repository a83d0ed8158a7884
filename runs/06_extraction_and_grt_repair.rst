Extraction and repair at global route
=====================================

The second sign-off run of revision A (record "Detailed routing and first sign-off run of revision A") failed
setup, recovery, electrical and clocks after the repair stage, although the tree stage had read -0.141 ns. This
record traces the gap to the flow's parasitics and states the changes that the next rebuild of revision A carries.
All figures below were read from the routed database of route 2 (``build/tpscan_a/route.odb``, the flow of commit
1de4781) or from its tree database, in scratch sessions.

Parasitics against sign-off
---------------------------

Sign-off's timing check extracts with OpenRCX and the kit's flow rules, and reads the result with the capacitance
unit scaled to the corner: ``*C_UNIT 1.12 PF`` in the slow file, ``1 PF`` typical, ``0.88 PF`` fast (its SPEF
headers; "Sign-off's timing check": slow with max RC, fast with min RC). Setup at the slow corner and hold at the fast
corner, functional mode, on the same routed database:

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - sign-off's SPEF (first sign-off run)
     - -1.448
     - -43.474
     - -0.343
   * - the flow's ``extract_parasitics``, not read back (as the repair stage's fallback and the clock report had it)
     - +0.913
     - 0
     - -0.459
   * - the flow's extraction written and read back, unscaled
     - -0.915
     - -11.795
     - -0.357
   * - the flow's extraction scaled per corner (``flow/parasitics.tcl``)
     - -1.448
     - -43.474
     - -0.343
   * - placement estimates (``estimate_parasitics -placement``)
     - -0.188
     - -0.313
     - -0.036

So ``extract_parasitics`` alone annotates nothing: the clock report timed routed clock nets without wires, which
is why it read insertion delays about 1 ns below sign-off's. Written, scaled and read back, the flow's extraction
gives sign-off's figures to the picosecond. ``flow/parasitics.tcl`` now does that for the repair stage (extracted by
``flow/extract.tcl`` in a session of its own, since extraction drops the router's patches from the database), the
clock report and the hand-off views, and gives global-route estimates the technology LEF's cut resistances (20 ohm
on Via1 to Via4 against the platform's 2 ohm) and the corner's capacitance scale.

Placement estimates against the routes
--------------------------------------

Placement estimates read 1.26 ns better than the routed layout. The worst routed path shows why: the power unit's
``cross_high_2[24]`` register stands at y = 869 um, 367 um below its driver (an ``xor2_1`` at y = 1,236 um) in
column M. Only Metal5 crosses a macro, so the route goes round the column: 228 fF on the ``xor2_1`` and 2.24 ns of
delay, where the estimate drew a straight line. The tree stage's repair had judged such nets short.

At global route (tree database of route 2, scratch run ``g1`` with the present ``flow/grt.tcl``) the estimates see
the detours: setup -2.154 ns (TNS -335 ns, 864 endpoints) and hold -0.717 ns before repair. The new repair at global
route (``repair_design``, then ``repair_timing -setup`` with the tree stage's 0.05 ns margin, legalisation and an
incremental global route) took the stage to -0.514 ns (TNS -21 ns) in 12 minutes at 8 threads, with 302 buffers
inserted and 375 cells upsized. Global-route estimates are pessimistic against the extracted layout: route 2 read
-1.448 ns extracted against -1.353 ns at its own global route, and the clock nets read much later (the reset
synchroniser's clock at 6.42 ns at global route, 5.00 ns extracted). Hold is therefore left to the repair stage on
the extracted layout.

Delay chains of the clock tree
------------------------------

The tree builder balanced clk_core's branches with placement estimates through three chains of delay buffers:
17 before the free registers' tree, 14 and 13 before two gated branches. Extracted, the branches behind the chains
arrive late. ``balance_delay_chains`` (``flow/lib/clock.tcl``) measures the mean arrival below each chain against
the registers below no chain and takes buffers off the end of each chain. On route 2, extracted:

.. code-block:: text

   clock: 2745 registers of clk_core below no delay chain, at 3.928 ns mean
   clock: chain delaybuf_27_clk_core to delaybuf_43_clk_core of 17 buffers (0.115 ns each) before 3352 registers at 4.773 ns mean: 7 taken off
   clock: chain delaybuf_13_clk_core to delaybuf_26_clk_core of 14 buffers (0.102 ns each) before 2470 registers at 4.165 ns mean: 2 taken off
   clock: chain delaybuf_0_clk_core to delaybuf_12_clk_core of 13 buffers (0.107 ns each) before 3569 registers at 4.215 ns mean: 2 taken off

With the shortened chains (changed nets without new wires in that scratch session) recovery from the reset
synchroniser went from -0.889 ns to +0.01 ns, setup TNS from -43.5 to -37.0 ns and hold TNS from -54.4 to -34.8 ns;
the worst setup path, in the FFT butterfly, stayed at -1.448 ns. The repair stage now shortens the chains first,
on the extracted layout, and reroutes the changed nets.

Macro spacing
-------------

The second sign-off run's DRC found 1,158 NW.b1 violations, all where macros stand back to back 1.44 um apart
(column W's averaging memory 1 over band memory 0, column E's capture memory 1 over capture memory 2). The
floorplan now keeps one row between macros back to back, and the floorplan check's new ``macro_gap`` item holds it.
On the old placed database it fails:

.. code-block:: text

   floorplan macro_gap    FAIL  least vertical gap 1.44 um, at least 3.78 um; u_capture_ram1.u_macro 1.44 um above u_capture_ram2.u_macro, u_fft.u_fft_ram1.u_macro 3.68 um above u_table_ram0.u_macro, u_power.u_avg_ram1.u_macro 1.44 um above u_band_ram0.u_macro
