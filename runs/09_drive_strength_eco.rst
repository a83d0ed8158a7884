Drive-strength ECO on both revisions
====================================

Revision A's fourth sign-off run (record "Closure rebuild of both revisions", section "Sign-off runs") failed on
slew at SRAM inputs, capacitance at an SRAM output and the flop of a power-unit square, and on setup -0.185 ns
through ``buf_1`` and ``xnor2_1`` stages of about 1 ns each on 100 to 190 fF. This record covers the ECO change that
answers them (commits a648ffe and 93012bd), the ECO and final stages it ran on both revisions, and the sign-off runs
that followed. The databases are in ``build/`` (not committed); the stages up to the repair stage were kept from the
closure rebuild (flow of commit 1356a58), since none of their inputs changed.

Cause
-----

The repair stage's ``repair_design`` and ``repair_timing`` run on the routed database with the extracted parasitics
loaded. Every call logs ``EST-0027 no estimated parasitics. Using wire load models``: the nets they buffer or resize
are judged without wire parasitics, so a net whose routed wire detours round a macro looks light to them. Two signs
in the logs of revision A's repair stage (``build/tpscan_a/repair.log``): the second ``repair_design`` found 50 slew
and 119 capacitance violations and changed nothing ("final | +0.0% | 0 | 0 | 167"), and the ECO stage's
``repair_design`` split a fanout-9 net with a ``buf_1`` (``fanout54072``) that then drove 189 fF with 1.20 ns of
slew on the failing setup path.

Change
------

``flow/eco_measure.tcl`` now also judges every net of the repaired database on its extracted parasitics, at the three
corners, against targets below the limits: 0.45 ns at SRAM pins (limit 0.595 ns at the slow corner, 0.476 ns at the
typical one), 0.75 ns elsewhere (the failing stages had 0.83 to 1.44 ns), 51 fF at SRAM outputs and 240 fF elsewhere
(four fifths of the limits), and fanout 8. It reads the violators from ``report_check_types`` with those limits set
for the session, stopping on a line it cannot read, and writes one edit a net (``eco_edits.tcl``, figures in
``eco_edits.txt``):

- the driver one or more sizes larger in its family, enough for 1.25 times the ratio of the figure to its target;
- where the family has no such size (``xnor2_1``, ``a22oi_1``, ``o21ai_1``, registers, SRAM outputs), a ``buf_4``
  beside the driver that takes every load (``buf_8`` over twice the target);
- for fanout over 8, a ``buf_4`` at the centre of the farther half of the loads.

``flow/eco.tcl`` applies them (procedures ``drive`` and ``unload``) with the SRAM clock taps and clock-driver edits
that the stage already made. The repair that follows is unchanged.

Revision A: ECO stage
---------------------

A first ECO run was stopped after its measurement: the report prints bus registers' names without the database's
bracket escapes, and 1,457 report lines were taken for ports. The lookup now tries the escaped name and stops on a
name that is neither a pin nor a port. The second run (4,646 s, ``make BLOCK=tpscan_a eco``) wrote 1,382 edits:

.. code-block:: text

   retap 4 (the same four SRAM clock taps as in the closure rebuild), clock drivers resized 6
   drive strength: 929 drivers resized, 438 buffered at the driver, 4 nets split by fanout, 2 short at the largest size

The edit session rerouted 3,293 nets, with no router violation left after the fifth pass. The repair then read and
left (flow figures, three corners loaded):

.. code-block:: text

   eco_edit func: setup slow WNS 0.238 TNS 0.000 ns, hold fast WNS -0.177 TNS -13.030 ns
   eco func: setup slow WNS 0.275 TNS 0.000 ns, hold fast WNS 0.012 TNS 0.000 ns

Its ``repair_design`` found 11 slew and 9 capacitance violations (2 cells resized, 5 buffers), its hold repair 326
endpoints (278 hold buffers), and its setup repair none. It rerouted 268 nets; one round of antenna repair cleared
4 nets, with no router violation after it.

Revision A: final stage and the fifth sign-off run
--------------------------------------------------

The final stage (213 s) wrote the database. Its fifth sign-off run (``build/signoff/tpscan_a_r5``, stopped after 13
minutes) could not read the final netlist: the ECO names each new buffer and its output net alike, which the
database allows and Verilog does not (Yosys: ``Cannot add cell `\eco_drive_0' because a signal with the same name
was already created``), so rtl, structure, crossings, equiv, power and ir ended in errors, and parasitics failed on
the 442 such nets. Items that had ended by then: electrical and slack reported nothing under their pending rows
(``nothing fails under the pending row tpscan_a:electrical: remove the row``, and the same for
``tpscan_a:slack``). The scan flush on that netlist stopped on the same names in Verilator.

The final stage now renames a net that shares an instance's name with the suffix ``_net`` (442 nets, 370 s), and the
sixth run took that database.

Revision B: ECO stage
---------------------

Revision B's setup file changed (a comment) after its closure rebuild, so ``make BLOCK=tpscan_b eco`` would rerun
every stage from the floorplan. The ECO stage's four commands were run by hand, as its make recipe writes them, on
revision B's repair database of the flow of commit 1356a58. The measurement wrote 2,899 edits:

.. code-block:: text

   retap 7 SRAM clock buffers (leads of 1.028 to 1.650 ns), clock drivers: 12 resized to buf_16, 6 capture-clock
   leaf buffers (buf_16, 0.146 to 1.154 ns at the typical corner) split with a copy
   drive strength: 1895 drivers resized, 958 buffered at the driver, 21 nets split by fanout, 201 short at the largest size

Legalisation moved 2,892 cells (up to 129 um), and the edit session took the wires of 6,720 nets out. Its incremental
global route ran on one thread, logged five ``GRT-0273 Disabled NDR (to reduce congestion)`` warnings on clock nets
and had not ended when it was stopped after 3 h 11 min (3 h 10 min of processor time); revision B's first global
route had needed 39 extra iterations to resolve its overflow (record "Closure rebuild of both revisions", section "Revision B: routing, repair and final").
Revision B therefore has no ECO database; an ECO of this size on its congested routes needs another way in, such as
judging drive strength on the global routes before detailed routing, so that the router routes the final cells once.

Revision A: SRAM clock leads after the ECO
------------------------------------------

``make clock-report`` on the final revision A (flow of commit 93012bd) reads, at the slow corner in the functional
mode, leads of 0.602 to 0.900 ns on ten SRAMs and 0.942 and 0.934 ns on capture memories 2 and 3 (the report fails).
The same report run on the repaired database (``build/tpscan_a/repair.odb`` with its extracted parasitics) reads the
figures that the ECO measurement read, capture memory 2 at 0.743 ns among them, so the two measurements agree and
the ECO's edits moved the lead. The tree above the hang buffers, read from both databases:

.. code-block:: text

   repair: u_capture_ram2 and u_capture_ram3 hang buffers <- clknet_3_7_0 (3 loads) <- clknet_2_3_1 (5 loads)
   final:  u_capture_ram2 hang buffer <- clknet_3_7_0 (2 loads) <- clknet_2_3_1 (3 loads)
           u_capture_ram3 hang buffer (buf_16) <- clknet_3_5_0 (2 loads) <- clknet_2_2_1 (2 loads)

The ECO moved capture memories 0, 1 and 3 off the nets they shared with capture memory 2. With fewer loads and
shorter wires those nets got faster: capture memory 2's clock pin arrives 0.276 ns earlier (2.557 against 2.833 ns)
and its registers 0.077 ns earlier, so its lead grew from 0.743 to 0.942 ns. The measurement chooses each tap as if
the other edits left the tree's delays alone; a second measurement after the taps move, or a choice that counts the
loads it takes off a shared net, would see it. Neither is written yet.

Revision B: second sign-off run and the frozen check
----------------------------------------------------

With its ECO unfinished, revision B's final database is still the one of the closure rebuild (repair stage of the
flow of commit 1356a58). Its first sign-off run had not ended when the session that started it ended, so the whole
run was made again on the same database (``build/signoff/tpscan_b_r2``, flow and configuration of commit a648ffe).
Slack, electrical and clocks read as in the first run: setup -1.126 ns on 86 endpoints, hold -0.264, -0.280 and
-0.252 ns at the slow, typical and fast corners, slew over on 156, 54 and 24 pins, capacitance over on 57, 21 and 11
pins, clock slew 1,385.7 ps at the typical corner on 13 pins, and port skew 1.042, 0.772 and 0.598 ns on
``clk_core``.

Its frozen check, which compares revision B with revision A's final layout, ended in an error, as in the first run:
read with the platform's technology LEF, revision A's DEF names a generated via rule (``viaTop1Array``) that only the
kit's technology LEF has, and the DEF reader stopped (``ODB-0421``). In the first run the reader had also refused
the channel blockages (``DEFPARS-6543``), which the final stage now writes with their density limit alone. Revision
B's configuration now names revision A's final database as the start (commit 93012bd), and the frozen check alone
(``signoff run signoff/tpscan_b.toml --only frozen``, ``build/signoff/tpscan_b_frozen``) then passed, 2 of 2 items
(logic and pins) in 316 s, against revision A's final database of the sixth run.

Revision B's second run was ended by the machine's out-of-memory killer after 3,062 s (``Out of memory: Killed
process 7660 (python3)``, 9.5 GB), while revision A's sixth run and its own DRC decks ran beside it; its DRC decks,
left without their parent, were then stopped by hand. Items that had ended: lock, design, size, structure,
placement, grid, bench, antenna, crossings, equiv, coverage, parasitics, corners, exceptions, constrained, sdc,
power and LVS (12 of 12) passed; frozen ended in the error above; slack, electrical and clocks were open as listed.
DRC, routing, macros, IR drop, gate-level simulation and mutants did not end, so revision B's DRC is still not
known. Two whole runs side by side need more than this machine's 47 GB.

Revision A: scan flush and views
--------------------------------

On the final revision A of the sixth run, ``make scan-flush`` passed (eight chains of 302 and 1,731 or 1,732
registers, 2,756 shift cycles; ``runs/excerpts/scan_flush_a_final.txt``), and ``make views`` wrote its 19 files,
one corner to a session. The scan flush on the final of the fifth run had stopped in Verilator on the shared names.

Revision A: sixth sign-off run
------------------------------

``signoff run signoff/tpscan_a.toml --record`` on the final revision A of commit 93012bd
(``build/signoff/tpscan_a_r6``, six cores) ended ``SIGNOFF FAIL tpscan_a (not signed off): 26 passed; failed: drc,
slack, electrical``. Its figures: setup +0.296 ns at the slow corner (+5.952 ns in shift), hold +0.029, +0.061 and
+0.041 ns at the slow, typical and fast corners, clock slew 143.4 ps at the typical corner, port skew 0.268 ns,
71.38 mW, IR drop 0.08% (0.99 mV), 51.3% of the core with 124,965 placed cells, 6.55 m of wire and no router
violation. LVS, the RTL match, equivalence, structure, crossings, routing, antenna, IR drop, gate-level simulation,
clocks, sdc, constrained, exceptions and mutants (86.7% and 90.0%) passed.

- slack and electrical failed only on their pending rows: ``nothing fails under the pending row tpscan_a:slack:
  remove the row``, and the same for ``tpscan_a:electrical``. Both rows are removed.
- drc: ``klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra0.log``;
  the other two of its three items passed. The same deck took 159 minutes on the fourth run's database. Revision B's
  second run shared the machine for the deck's first 40 minutes. The configuration now multiplies the time-outs by 5
  (``patience = 5``); DRC of this layout is not known.
