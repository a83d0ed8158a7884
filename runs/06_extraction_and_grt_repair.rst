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

Placement stage's repair and legalisation
-----------------------------------------

The placement stage's setup repair had reported no violation where a new session on its database found them. The
logs of this session's placements show why: the repair runs on the global placement, and the detailed placement
after it moves cells by up to 250 um on revision A and 378 um on revision B (``max displacement`` in
``place.log``), which stretches the nets the repair has just judged. Revision B's repair read -2.242 ns before
and -0.613 ns after it, and its report after legalisation -5.189 ns, on FFT butterfly carries whose cells were moved
(``nand2_1`` and ``o21ai_1`` stages of about 1 ns each). The tree stage repairs these. A repair after the
legalisation, followed by another legalisation, is the fix for the next rebuild; this session's databases were
placed without it.

RTL match
---------

Sign-off's ``rtl`` check (final netlist against the RTL, pairing registers by name) failed on registers of the
resampler, the CORDIC and the window. Both readings of the RTL, synthesis's and the check's, give the same
description of every unit (same RTLIL, ``read_slang`` with either set of options). The difference is made by
synthesis's memory passes, which turn unpacked register arrays into memories and reshape them before
``memory_map`` turns them back into flops:

* constant bit lanes are dropped and the bits above move down (``c0`` and ``words1`` to ``words3`` in the resampler),
  so the netlist's ``c0[0][18]`` holds the RTL's ``c0[1][1]``;
* elements written together are joined into wider words (``y`` and ``z`` in the CORDIC, which keep more than one
  word, so names such as ``y[0][18]`` exist only in the netlist);
* the window's ``fold_1`` address register is moved to the data side of its quarter-cosine ROM (``half_cosine``).

Synthesis's log shows each step (``removing const-0 lane``, ``Widening base width of memory c0``, ``merged address FF
to cell``). A probe on ``c0`` agreed with the shifted pairing in all 2,970 cycles and with pairing by name in 344.
Simulation of the mapped resampler, CORDIC and window against their RTL with random inputs found no mismatch in
100,000 to 200,000 cycles, and the same benches caught an altered RTL in each unit. Running ``proc``,
``memory_collect`` and ``memory_map`` right after ``hierarchy`` keeps every flop under an RTL name; in a trial it gave
102,462 cells against 101,992 (0.17% more area, 336 more cells in the CORDIC). It changes the frozen netlist, so it
waits for the next rebuild from synthesis; sign-off was not run on that trial netlist. The finder's
``fd_wr_data[58]`` is always loaded with 1 and has no reset, so synthesis ties it off, and the check may still find
table memory 0's ``data_pin[58]`` unpaired after the fix.
