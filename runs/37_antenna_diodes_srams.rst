Antenna diodes at the SRAMs
===========================

This record covers the antenna diodes that the flow now puts at the SRAMs, the project's two checks of what
sign-off's antenna check does not see, their tests, and the layout runs of both revisions with the diodes as far as
they went. Run on this machine: the checks' tests, the flow of both revisions from synthesis to the routed stage,
``make antenna-route`` on the routed stages named below, and the probes named in the text. What was not run is
named at the end.

What sign-off's antenna check does not see
------------------------------------------

Sign-off's antenna check and OpenROAD's ``check_antennas`` judge the routed metal against the gate area of the
views. Neither sees the metal and gates inside an SRAM's layout, and the SRAM's own wiring takes up to 41% of the
kit's cumulative metal ratio (Ant.b, 200). The kit's KLayout deck (``antenna.drc``) counts a net as protected at
every metal level once any diffusion joins it at any level, so a driver or diode that only a higher metal joins
hides a long lower wire. Checked with a copy of that deck in which a diffusion protects a gate only from the metal
level that joins it, revision A's final GDS of the flow of commits c1d2ae7 to 8f19944 had three nets over the limit, all
at FFT memory 0's address pins on Metal4: ``A_ADDR[4]`` 254, ``B_ADDR[8]`` 251 and ``A_ADDR[5]`` 246. That layout
was not rebuilt here, so those figures are not reproduced in this record.

The flow's change
-----------------

``flow/macro_diodes.tcl`` puts an ``sg13g2_antennanp`` beside every SRAM input pin (just outside the macro's edge
nearest the pin) and beside every standard-cell input that an SRAM output drives, wherever the pin's net has no
diode within the reach. The global-route stage adds them after its repair on global routes, so that the loads of
the SRAM outputs are the ones the router joins, and legalises them with the repair's new cells in up to three
rounds; the stage stops if a pin is still without a diode within reach. Every later stage that can put a new cell
on an SRAM net adds the missing diodes again: revision B's chain session in the global-route stage, the routed
repair (``flow/repair.tcl``, also run by the ECO stages) and the ECO edits (``flow/eco.tcl``, also run by the setup
and sign-off ECO stages); in the routed stages a pin left out of reach is written to the stage's
``*_macro_diodes.txt`` and the stage goes on, and the final database's check fails on it.

The reach was 30 um in the first runs (commit de8f53a). On revision A's placed database a probe put all 4,084 pins
within 20.9 um of a diode in one round. On revision B's global-route stage three rounds left six pins at the east
end of table memory 1 31.9 to 33.1 um from a diode (``A_DIN[61]``, ``A_DIN[63]``, ``A_BM[63]`` and their BIST
twins), where the rows beside the pins are full, and the stage stopped as it must. The reach is now 40 um (commit
02e7330): 40 um of Metal2 at the minimum width is 8 um2, a fifth of the metal that a 0.2 um2 SRAM input gate allows.

The project's checks
--------------------

- ``scripts/check_macro_diodes.tcl`` (``make macro-diodes`` on the final database) lists every SRAM input and every
  input that an SRAM drives without a diode of its net within reach. On revision A's floorplan database, which has
  no diodes, it failed with 4,084 of 4,084 pins (3,508 SRAM inputs, 576 loads).
- ``scripts/antenna_gds.py`` (``make antenna-gds`` on the final GDS) makes the stricter copy of the kit's deck at run
  time from three edits of its text, each of which must apply exactly once, runs it with four threads on the
  streamed GDS with the SRAM layouts merged, and fails on any item, on a KLayout failure and on a report without the
  seven Ant.b categories. Each item is listed with its cumulative ratio and the instance whose outline holds it.
- ``make antenna-route`` writes the routed stage's database out as the final stage does, in a folder of its own
  (``build/BLOCK/route_final``), streams it and runs both checks on it, before the repair and ECO stages.

``tests/antenna/run.py`` (in CI) runs them on small inputs. A one-inverter layout with a 400 um Metal1 wire on its
input fails at every level with a ratio of 414.3; with a diode joined on Metal1 it passes; with the diode joined only
through Via1 and Metal2 it fails at Metal1 with 414.3, and the kit's own deck reports no item on that layout; a
missing GDS fails. ``tests/antenna/diodes.tcl`` builds a database with one SRAM and checks the diode procedures in
nine cases: six pins found, six misses without diodes, five diodes added (two pins of one net share one), none left
out, SRAM-input diodes outside the halo, none added on a second call, a diode moved 45 um counts as a miss and is put
back, and a diode of another net does not count.

Revision A, reach 30 um (commit de8f53a)
----------------------------------------

.. code-block:: text

   make BLOCK=tpscan_a cts, then final clock-report (eight cores)
   synth: done in 159 s
   floorplan: done in 37 s
   place: done in 2493 s        place func: setup +0.016, hold -0.290 ns
   cts: done in 1160 s          cts func: setup +0.064, hold +0.050 ns
   grt: done in 1242 s          grt func: setup -0.078 (TNS -0.338), hold -0.511 ns; no overflow, 8.99 m
                                macro diodes: 4,076 added in round 0, 3 in round 1; 4,084 pins, farthest 27.0 um
   route: done in 5208 s        0 violations, 6.88 m; 0 antenna nets at the end of the stage

The placed and tree stages equal the earlier layout's figures (record "Layout and sign-off of the frozen RTL of the
mends"): same inputs, same thread count. The machine ran about 1.9 times slower than for that record (placement
2,493 s against 1,288). The repair stage was stopped when the reach changed.

``make antenna-route`` on this routed stage:

.. code-block:: text

   macro diodes: PASS, 4084 pins with a diode within 40.0 um     (judged at the present reach; farthest 27.0 um,
                                                                 4,453 antenna cells in all)
   antenna gds: PASS, no item in 31 categories                   (stricter deck, four threads, 56 minutes, 5 GB)
   exit 0 after 3826 s

The GDS held the SRAM layouts: the deck read 8,160,881 poly and 11,130,455 active polygons.

The same routed database with its 4,079 SRAM diodes taken out (``tests/antenna/strip_macro_diodes.tcl``, every wire
kept, including the short ones that joined the diodes) was streamed and checked the same way:

.. code-block:: text

   strip: 4079 macro diodes taken out
   antenna gds: Ant.b_Metal3 38 items
   antenna gds: Ant.b_Metal4 62 items   (and 62 at Metal5, TopMetal1 and TopMetal2)
   antenna gds: FAIL, 286 items of 5 rules
   exit 1 after 3157 s

62 gates stand over the ratio of 200 at the cumulative top level, from 202.0 to 1,070.0 (479.3 at most on Metal3):
58 inside eight SRAMs (table memory 0, capture memory 2 and band memory 0 ten each, both FFT memories and capture
memory 1 six each, capture memories 0 and 3 four each) and 4 in the registers that table memories 0 and 1 load. So
on this layout the diodes are what keeps those nets within the rule, and the check finds such nets on a real layout.

Revision A and B, reach 40 um (commit 02e7330)
----------------------------------------------

Both revisions were started again from the global-route stage with the present reach; their placed and tree
stages were kept. Revision A (eight cores):

.. code-block:: text

   grt: done in 1258 s          grt func: setup -0.078 (TNS -0.358), hold -0.513 ns; no overflow, 8.99 m
                                macro diodes: 4,020 added in round 0, 3 in round 1; 4,084 pins, farthest 27.7 um
   route: done in 4617 s        0 violations, 6.87 m; 18 antenna nets (OpenROAD's check) mended in one round, then 0

``make antenna-route`` on this routed stage (picture ``runs/route_a_02e7330_diodes.png``: FFT memory 0's pin edge,
120 by 60 um, the SRAM diodes highlighted, drawn by ``scripts/image_macro_diodes.tcl``):

.. code-block:: text

   macro diodes: PASS, 4084 pins with a diode within 40.0 um     (farthest 27.7 um, 4,391 antenna cells in all)
   antenna gds: PASS, no item in 31 categories                   (stricter deck, four threads, 47 minutes)
   exit 0 after 3192 s

Revision B (seven cores): placed 2,762 s (+0.110 ns, -0.293 ns hold) and tree 1,042 s (+0.057 / +0.032 ns), both
equal to the earlier layout's figures.

.. code-block:: text

   grt: done in 2515 s          grt func: setup -0.918 (TNS -3.526), hold -1.015 ns; no overflow, 8.59 m
                                macro diodes: 4,016 added in round 0 (farthest 32.9 um); the chain session's repair
                                added 29 more in three rounds, farthest 38.3 um of the reach of 40

Revision B's global-route slack is 0.30 ns worse than the earlier layout's (-0.615 ns): its worst setup endpoint is
``u_power.cross_low_2[51]`` (-0.92 ns), then three read-data registers of FFT memory 1 (-0.34 to -0.22 ns), which
now carry diodes; its worst hold endpoints are FFT memory 1's address pins (-1.02 ns at the fast corner), which the
routed repair takes on. The cause of the loss was not traced.

.. code-block:: text

   route: done in 6009 s        0 violations, 6.48 m; 11 antenna nets (OpenROAD's check) mended in one round, then 0
   make antenna-route:
   macro diodes: PASS, 4084 pins with a diode within 40.0 um     (farthest 38.3 um, 4,478 antenna cells in all)
   antenna gds: Ant.b_Metal4 2 items   (and 2 at Metal5, TopMetal1 and TopMetal2)
   antenna gds: FAIL, 8 items of 4 rules
   exit 2 after 2922 s

One gate pair fails, at a ratio of 200.4 from Metal4 up, inside the scan register ``u_band_ram0.enable_pin$_DFF_PN0_``
(sg13g2_sdfrbp_1, at 515.5, 752.2 um), at its D or SCD input, whose pins lie within 0.2 um of the gate. Both nets
are standard-cell nets (D from ``place31107``, SCD from ``u_band_ram0.read_pin$_DFF_PN0_``), which OpenROAD's check
passed after the stage's antenna round; why the two counts differ on this net was not traced. It is a listed miss of this routed stage: the flow's antenna repair of standard-cell nets follows OpenROAD's counting
(``repair_antennas -ratio_margin 10``) and was not changed.

When this record was written, the routed repair stages had added their diodes: 64 on revision A (farthest pin
34.5 um) and 112 on revision B (38.3 um), none out of reach, for the hold buffers and other new cells that the repair
put on SRAM nets (``build/BLOCK/repair_macro_diodes.txt``). Those stages had not finished.

Not run
-------

- The routed repair, ECO, setup ECO (revision B), sign-off ECO and final stages with the diodes, so no final
  database or GDS of the present flow exists; both flows were still in their routed repair when this record was
  written, and those runs are not reported. The clock report, ``make views``, ``make compare-pins`` and every
  ``signoff`` run, timing-only or whole, on the new layouts.
- The sign-off ECO edits of both revisions (``flow/$BLOCK/eco_fix_edits.tcl``), written for the layouts without the
  diodes, on the new layouts.
- The stricter deck on any final GDS.
- Revision A's layout of the earlier flow was not rebuilt, so its three nets over the limit are not reproduced here.
- The timing cost of the diodes beyond the global-route stage; the cause of revision B's 0.30 ns loss there.
- CI as a whole on the present commit; its new step, ``tests/antenna/run.py``, passed alone on a clean clone with an
  empty environment.
