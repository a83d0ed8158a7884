SRAM clock leads: sign-off ECO on both revisions
================================================

The clock report (``make clock-report``, specification section "Clocks and clock gates": every SRAM's clock between
0.5 and 0.9 ns ahead of its registers at the slow corner in the functional mode) failed on three memories of the two
signed-off databases: capture memories 2 and 3 of revision A (0.942 and 0.934 ns, run tpscan_a_r7's database) and
table memory 0 of revision B (1.339 ns, run tpscan_b_r4's). Scratch experiments had found an edit for each (record
"Revision B: sign-off ECO and whole sign-off run", section "SRAM clock leads: experiments for the next ECO"). This
record puts those edits into the flow, rebuilds both final databases, and gives the whole ``signoff`` run of each.
The databases are in ``build/`` (not committed).

Flow changes (commit 6e1b7a8)
-----------------------------

- The sign-off ECO stage is no longer revision B's alone. ``flow/eco_fix.tcl`` (revision B's finishing session,
  moved from ``flow/tpscan_b/`` with a new heading and no other change) closes the stage for any block that has
  ``flow/BLOCK/eco_fix_edits.tcl``; ``flow/flow.mk`` copies the block's last ECO database (``eco_setup`` for revision
  B, ``eco`` for revision A) into the stage's folder, applies the edits with ``flow/eco.tcl``, and finishes with
  ``flow/eco_fix.tcl``. The final stage takes ``eco_fix`` in both revisions.
- Revision B's stages list revision A's block files as inputs. They were ``flow/tpscan_a/*.tcl``, which would have
  taken in revision A's new edits file and rebuilt revision B from its floorplan; they are now the five files that
  revision B sources, by name, in the same order, so the listings and keys are unchanged. ``make BLOCK=tpscan_b
  eco_setup`` and ``make eco`` were run after the change and kept every database ("inputs unchanged").
- ``flow/tpscan_a/eco_fix_edits.tcl``: a ``sg13g2_buf_1`` ahead of capture memories 2 and 3's hang buffers, on the
  tree nets that drive them (``clknet_3_7_0_clk_core_regs``, ``clknet_3_5_0_clk_core_regs``).
- ``flow/tpscan_b/eco_fix_edits.tcl`` adds a ``sg13g2_dlygate4sd3_1`` ahead of table memory 0's hang buffer on
  ``clknet_1_0_1_clk_core_regs`` to the edits of commit a3452d0.
- Both edit files number their new buffers past the highest ``eco_*_N`` already in the database, since
  ``flow/eco.tcl`` counts from 0 in each session and the earlier ECO stages used those names. The new cells are
  ``eco_unload_442`` and ``eco_unload_443`` (revision A) and ``eco_unload_542`` (the register clock tap of commit
  a3452d0) and ``eco_unload_543`` (revision B).

Stages
------

Both stages ran side by side, eight threads each, on separate cores:

.. code-block:: text

   make final                 eco_fix 1,891 s, final 299 s
     eco func:     setup slow WNS 0.275 TNS 0.000 ns, hold fast WNS 0.012 TNS 0.000 ns
     eco_fix func: setup slow WNS 0.275 TNS 0.000 ns, hold fast WNS 0.012 TNS 0.000 ns
     router 97, 91, 91 violations, then 0; 2 nets rerouted; detailed placement moved cells by at most 10.1 um
   make BLOCK=tpscan_b final  eco_fix 1,890 s, final 287 s
     eco_setup func: setup slow WNS 0.270 TNS 0.000 ns, hold fast WNS 0.044 TNS 0.000 ns
     eco_fix func:   setup slow WNS 0.263 TNS 0.000 ns, hold fast WNS 0.034 TNS 0.000 ns
     router 498, 82, 65, 10 violations, then 0; 30 nets rerouted; at most 23.0 um

No antenna net was found in either stage (``check_antennas``: 0 net and 0 pin violations). Revision B's flow hold
reads 0.034 ns where the same stage without the delay cell read 0.013 ns (record "Revision B: sign-off ECO and whole
sign-off run"); the flow's sessions read the SDC before the extracted parasitics, so their port paths are not
sign-off's (same record), and this difference was not traced.

Clock report and project checks on the final databases
------------------------------------------------------

``make clock-report`` and ``make BLOCK=tpscan_b clock-report`` (excerpts ``runs/excerpts/clock_a_eco_fix_final.txt``
and ``runs/excerpts/clock_b_eco_fix_final.txt``), slow corner, functional mode:

.. code-block:: text

   revision  memory              before (signed-off database)  after   all twelve memories after
   A         capture memory 2    0.942 ns                      0.792   0.601 to 0.898 ns, CLOCK REPORT PASS
   A         capture memory 3    0.934                         0.734
   B         table memory 0      1.339                         0.688   0.680 to 0.879 ns, CLOCK REPORT PASS

Revision A's table memory 0 stays at 0.898 ns, 2 ps inside the window, as before the edits (0.900 ns on the
signed-off database). A session on the final stage's own parasitics read 0.900 and 0.701 ns where the report, which
extracts again, reads 0.898 and 0.688; the two extractions were not compared.

- Scan flush: ``make scan-flush`` and ``make BLOCK=tpscan_b scan-flush``, SCAN FLUSH PASS on both.
- Pin comparison: ``make compare-pins``, PASS, 163 pins, 0 differences.
- Hand-off views of revision B: ``make BLOCK=tpscan_b views`` wrote 21 files in ``build/tpscan_b/views`` after its
  whole run had passed (one session for each corner and mode).

Whole sign-off runs
-------------------

Both runs were started on the tree of commit 6e1b7a8, which holds both pending rows ``sram_clock_lead_a`` and
``sram_clock_lead_b``.

- Revision B's fifth run, ``signoff run signoff/tpscan_b.toml --out build/signoff/tpscan_b_r5 -j 6 --record`` on six
  cores, ended **SIGNOFF PASS** after 9,768 s (excerpt ``runs/excerpts/signoff_b_r5.txt``): 30 checks passed, 4 not
  applicable (rebuilt, levels, faults, and record, whose figures it wrote into ``runs/signoff.csv``). Revision B is
  signed off on this database; its frozen check compared it with revision A's new final database (the run's
  ``report.json`` lists that database's hash among its inputs). From its ``report.json``:

  .. code-block:: text

     slack       setup +0.288 ns (slow), hold +0.212 / +0.108 / +0.044 ns (slow, typical, fast), both modes
     clocks      port skew 0.480 ns (at most 0.5, slow, func), worst u_fft.u_fft_ram0.rd_data[26] at 3.438 ns
                 against a mean of 2.957 ns; clock slew 138.1 ps (at most 150, typical) on u_capture_ram3.addr_pin[7]
     power, ir   69.18 mW with the bench's activity; static drop 1.435 mV (0.12%)
     drc         862 KLayout rules, 0 violations
     layout      utilisation 57.5%; 0 router violations

  Against the fourth run (record "Revision B: sign-off ECO and whole sign-off run"), setup moved by +0.001 ns, fast
  hold by -0.003 ns (0.047 to 0.044 ns) and port skew by +0.001 ns; the delay cell is in table memory 0's clock only.
- Revision A's eighth run, ``signoff run signoff/tpscan_a.toml --out build/signoff/tpscan_a_r8 -j 4 --record`` on
  six other cores with its OOM score raised, so that a shortage would end it and not revision B's run, was ended by
  the out-of-memory killer about an hour in (``Out of memory: Killed process ... (python3) ... anon-rss:8218660kB
  ... oom_score_adj:1000``), with 47 GB in use between the two runs' sign-off processes (11 and 8 GB) and their DRC
  decks. The checks that had ended had passed (lock, design, size, structure, placement, antenna, crossings, bench,
  coverage, grid, equiv, parasitics, electrical, slack, corners, constrained, exceptions, clocks, sdc, lvs, power); it gave no
  verdict, and its three orphaned DRC decks were ended. Its folder is kept as ``build/signoff/tpscan_a_r8_killed``.
  Two whole runs side by side again did not fit in 47 GB.

- Revision A's ninth run, ``signoff run signoff/tpscan_a.toml --out build/signoff/tpscan_a_r9 -j 4 --record``, was
  started on six cores once revision B's run had only its DRC decks left, with its OOM score raised again. It ended
  **SIGNOFF PASS** after 11,392 s (excerpt ``runs/excerpts/signoff_a_r9.txt``): 29 checks passed, 5 not applicable
  (frozen, rebuilt, levels, faults, and record, whose figures it wrote into ``runs/signoff.csv``). Revision A is
  signed off on the present flow's final database. From its ``report.json``:

  .. code-block:: text

     slack       setup +0.296 ns (slow), hold +0.029 / +0.061 / +0.023 ns (slow, typical, fast), both modes
     clocks      port skew 0.269 ns (at most 0.5, slow, func); clock slew 143.4 ps (at most 150, typical)
     power, ir   71.38 mW with the bench's activity; static drop 0.988 mV (0.08%)
     drc         862 KLayout rules, 0 violations (the longest deck 9,884 s)
     layout      utilisation 51.3%; 0 router violations

  Against the seventh run, fast-corner hold fell from +0.041 to +0.023 ns: the three worst hold paths are now
  capture memory 2's data registers into the memory (``u_capture_ram2.data_pin[37]``, ``[54]`` and ``[49]``,
  +0.023, +0.028 and +0.038 ns), whose clock the new buffer makes later; the seventh run's worst was
  ``u_power.square_3[81]`` into ``u_power.power1_4[14]`` (+0.041 ns). The flow's session had read +0.012 ns for the
  block. Setup and the other corners are unchanged to 1 ps.

After both runs the pending list is empty: ``signoff run ... --only lock,design`` passes on it for both levels. The
scan flush (``make scan-flush``) and the views (``make views``, 21 files in ``build/tpscan_a/views``, one session for
each corner and mode) of revision A were made from the same final database.

Open after this record
----------------------

- The flow's sessions read the SDC before the extracted parasitics (record "Revision B: sign-off ECO and whole
  sign-off run"); the order is shared by every stage from the repair on and by both revisions.
- Revision A's table memory 0 has 2 ps of the lead window left; the flow's ECO measurement keeps it where the ECO
  stage put it.
- Revision A's fast-corner hold margin into capture memory 2's data inputs is 23 ps, and revision B's port skew has
  20 ps to spare.
