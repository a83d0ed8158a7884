Revision B: repair, ECO and setup ECO
=====================================

Revision B's rebuild with its chains placed (record "Revision B with its chains placed") was routed with -0.536 ns
setup and -0.468 ns hold on the extracted layout. This record gives its repair and ECO stages with the flow of
commit d84df22, a whole ``signoff`` run on the final database that the ECO stage gave (not the hand-off database),
and the setup ECO stage that commit e3ea999 adds to revision B's flow after the ECO stage. The databases are in
``build/`` (not committed). Revision A's flow and stage keys are unchanged through this record.

Repair stage
------------

``make BLOCK=tpscan_b repair`` (flow of d84df22, 8 threads, 3,693 s). The repair on the extracted routed layout
inserted 84 buffers for slew and capacitance, resized 40 cells, inserted 526 hold buffers and resized 2 cells for
setup, and then stopped with setup violations it could not repair (RSZ-0062). 633 nets were rerouted (0 router
violations after four iterations; 19 antenna nets mended in one round):

.. code-block:: text

   route func: setup slow WNS -0.536 TNS -1.007 ns, hold fast WNS -0.468 TNS -29.392 ns
   repair func: setup slow WNS -0.483 TNS -0.836 ns, hold fast WNS -0.091 TNS -0.191 ns

The two failing endpoints are the FFT's butterfly sums ``u_fft.sum_5[14]`` and ``[15]``, from
``u_fft.operand_b_4[3]``. The extracted path (``build/tpscan_b/repair_func_timing.txt``) shows two causes that
resizing data cells cannot reach:

- the launching register's clock arrives at 3.46 ns and the capturing register's at 2.70 ns: the FFT's gated tree
  passes through ``clkbuf_2_1_1_clk_fft`` (0.33 ns; a ``buf_8`` whose net joins seven pins spread over 925 by
  580 um) and ``clkbuf_3_3_0_clk_fft`` (0.34 ns) on the launching side only;
- ``wire50568``, a ``buf_8`` that the repair of an earlier stage put 340 um east of both its driver
  (``_160580_`` at 1,474.6/842.9 um) and its loads (1,470/672 um), so that its net runs there and back: 0.58 ns
  into it and 0.55 ns out of it. ``wire50576`` stands 312 um and ``wire50570`` 98 um outside the box of their pins.

A probe on the repair database (scratch script, not committed) made the two tree buffers ``buf_16``: setup went to
-0.277 ns with every hold figure unchanged. A resize changes no net, so the extracted parasitics stay valid for such
a trial.

ECO stage
---------

``make BLOCK=tpscan_b eco`` (flow of d84df22, 8,491 s). The measurement (``build/tpscan_b/eco_edits.txt``) moved ten
of twelve SRAM clock hangs, each judged alone as if the others stayed: all four capture memories onto
``clknet_2_3_1_clk_core_regs``, both table memories onto ``clknet_3_4_0_clk_core_regs``, and the two average and the
two band memories onto other nets; it upsized 888 drivers and added or split 543 drivers' loads. The edits rerouted
3,297 nets. Then:

.. code-block:: text

   eco_edit func: setup slow WNS 0.084 TNS 0.000 ns, hold fast WNS -0.581 TNS -181.815 ns
   eco func: setup slow WNS -0.317 TNS -0.549 ns, hold fast WNS -0.319 TNS -0.912 ns

The edits met setup and broke hold on 967 endpoints; the repair inserted 1,015 and then 17 hold buffers. After
routing:

- setup -0.317 ns (flow's report) on ``u_sequencer.u_divider.divisor[0]`` to ``partial[0]``: five hold delay cells
  (``dlygate4sd3_1``, 0.60 to 0.78 ns each) stand on the path, and the capturing register lies below
  ``clknet_2_3_1_clk_core_regs``, whose driver now takes 0.39 ns and the next stage 0.28 ns with the four capture
  memories' hangs on it;
- hold -0.319 ns at table memory 0's data inputs: its clock arrives later than its registers'.

Sign-off run on the ECO stage's final database (run tpscan_b_r3)
----------------------------------------------------------------

``make BLOCK=tpscan_b FINAL_FROM=eco final`` (209 s), then ``signoff run signoff/tpscan_b.toml --out
build/signoff/tpscan_b_r3 -j 6`` (not recorded in ``runs/signoff.csv``): the first whole run of revision B that its
folder holds to the end, on a database that is not the hand-off one, read beside the setup ECO stage below. Its
pending rows still described the database of commit 1356a58, so the failed items show as open. Per check
(``build/signoff/tpscan_b_r3.log``):

.. code-block:: text

   PASS lock, design, size, bench, structure, crossings, equiv, coverage, placement, grid, antenna, parasitics,
        corners, exceptions, constrained, sdc, frozen, macros, power, routing, ir, gatesim, lvs, mutants, rtl
   OPEN electrical  11 of 19: slew over on 6, 5 and 3 pins at the slow, typical and fast corners, worst
        u_table_ram0.u_macro/A_DIN[14] 1.31 ns (at most 0.595); capacitance hold51828/X 307.4 fF (at most 300)
   OPEN slack       29 of 36: setup -0.037 ns at the slow corner on one endpoint (divisor[0] to partial[0]);
        hold -0.120, -0.259 and -0.301 ns at the slow, typical and fast corners, all at table memory 0's data
        inputs (u_table_ram0.data_pin[61] to A_DIN[61]; 1, 4 and 5 endpoints)
   OPEN clocks      13 of 16: port skew 0.625 ns at the slow corner (at most 0.5; u_core_reset.stage1 at 3.604 ns
        against a mean of 2.98 ns, 10 of 64 port registers over); clock slew 226 ps at the typical corner on one
        pin (u_demod.u_gardner.rd_addr[4], at most 150)

The run's mutants and RTL match also passed. Its DRC was still running when this record was committed, so the
check's verdict on revision B's new layout is not known; at 12:10 eight of its nine KLayout decks had ended and
their report files (``build/signoff/tpscan_b_r3/drc/*.lyrdb``, read by ``grep -c '<item>'``) held no item, and the
deck ``extra0`` (243 minutes on revision A) was still running.

The flow's own report on the same database read setup -0.317 ns where sign-off read -0.037 ns: the flow's session
holds the three corners at once, sign-off one corner a session. The flow is the more pessimistic here, and the
difference was not traced. The slew misses at table memory 0's data inputs and the late port registers below
``clknet_2_3_1_clk_core_regs`` follow from the same shared hang nets.

The project's clock report on the same database (``make BLOCK=tpscan_b FINAL_FROM=eco clock-report``) reads eleven
SRAM leads between 0.673 and 0.895 ns at the slow corner in the functional mode, and table memory 0 at -0.002 ns
(expected 0.702 ns by the ECO's measurement): the two table memories' hangs share one net.

Setup ECO stage (commit e3ea999)
--------------------------------

``flow/tpscan_b/eco_setup.tcl`` measures the ECO stage's database on its extracted parasitics, at the three corners
in one session, and writes edits in ``flow/eco.tcl``'s commands:

1. tree buffers on the launching clock paths of the failing endpoints, traced up the tree from each start register's
   clock pin, one size up; each kept only if the slow corner's setup WNS does not drop, its TNS gains and no corner's
   hold WNS drops by more than 50 ps;
2. buffers on failing paths more than 50 um outside the box of their pins, moved into its centre;
3. each SRAM hang whose lead lies outside the window, retapped onto a tree net within reach that carries no other
   hang and whose routed arrival gives an expected lead inside the window, nearest 0.7 ns; with no such net the hang
   stays and is reported.

``flow/flow.mk`` runs it as the ``eco_setup`` stage, only for a block that has the file, in
``build/tpscan_b/eco_setup/`` (``flow/eco.tcl`` on a copy of the ECO database, extraction, ``flow/repair.tcl``), and
the final stage takes it. Revision A has no such file, so its stage keys stay.

On revision B's ECO database (``build/tpscan_b_setup/eco_setup/eco_setup_edits.txt``): two failing endpoints at the
slow corner; of eleven tree buffers on their launching paths, nine were kept, from ``clkbuf_1_1_2_clk_core_regs``
down to ``clkbuf_leaf_267_clk_core_regs`` (setup -0.317 to -0.149 ns, TNS -0.549 to -0.213 ns; hold -0.153/-0.281/
-0.319 ns to -0.123/-0.268/-0.315 ns at the slow, typical and fast corners); no buffer stood outside its box; table
memory 0's hang went from ``clknet_3_4_0_clk_core_regs`` (lead 0.007 ns) to ``clknet_1_0_1_clk_core_regs``
(expected 0.700 ns). The first version of the script read no tree buffer: a path's points begin at its start
register, so its clock path is now traced through the database.

``make BLOCK=tpscan_b final`` in a copy of revision B's build folder (``build/tpscan_b_setup``, every stage key kept
up to the ECO stage; the whole sign-off run above was still reading ``build/tpscan_b``), 5,490 s for the stage and
282 s for the final stage. The edits rerouted 12 nets; the repair then inserted 39 buffers in 42 nets for slew and
capacitance and 11 hold buffers, resized 2 cells for setup, rerouted 41 nets (0 router violations) and mended 8
antenna nets in one round:

.. code-block:: text

   eco_setup_before func: setup slow WNS -0.191 TNS -0.296 ns, hold fast WNS 0.033 TNS 0.000 ns
   eco_setup func: setup slow WNS 0.270 TNS 0.000 ns, hold fast WNS 0.044 TNS 0.000 ns

A timing-only sign-off run on this final database, ``signoff run --only slack,clocks,electrical -j 6`` with a
scratch copy of ``signoff/tpscan_b.toml`` whose ``[files]`` name ``build/tpscan_b_setup`` (not committed), output
``build/signoff/tpscan_b_setup_timing`` (excerpt ``runs/excerpts/signoff_b_setup_timing.txt``):

- slack: every setup, hold, recovery, removal and pulse-width item at every corner in both modes passes; setup
  +0.287 ns, hold +0.060 ns. The only failed item is the pending row ``tpscan_b:slack``, which that run found
  nothing under; the row is now removed.
- clocks: port skew 0.612 ns at the slow corner (at most 0.5; ``u_core_reset.stage1`` at 3.578 ns against a mean
  of 2.966 ns, 10 of 64 port registers over) and clock slew 226 ps at the typical corner on
  ``u_demod.u_gardner.rd_addr[4]`` (at most 150), as on the ECO stage's database.
- electrical: slew over on 5, 5 and 1 pins at the slow, typical and fast corners, all at table memory 0's data
  inputs (worst ``A_DIN[14]``, 1.183 ns against 0.595 ns), and capacitance over on ``fanout52680/X`` (318.8 fF) and
  ``fanout52683/X`` (305.8 fF). The setup ECO stage does not judge drive strength; the drivers were not read.

The scan flush on this final netlist passes (``make BLOCK=tpscan_b FLOW_BUILD=build/tpscan_b_setup scan-flush``,
SCAN FLUSH PASS, 2,756 shift cycles), and so does the pin comparison against revision A's final DEF
(``python3 scripts/compare_pins.py build/tpscan_a/final.def build/tpscan_b_setup/final.def``: 163 pins, 0
differences). Hand-off views were written from it (``make BLOCK=tpscan_b FLOW_BUILD=build/tpscan_b_setup views``,
19 files in ``build/tpscan_b_setup/views``, one corner and mode to a session); no top level has read them. The clock report on it (``make BLOCK=tpscan_b FLOW_BUILD=build/tpscan_b_setup
clock-report``) reads eleven SRAM leads between 0.669 and 0.891 ns at the slow corner in the functional mode and
table memory 0 at 1.367 ns, against the 0.700 ns expected: its clock came 0.48 ns earlier and its registers 0.19 ns
earlier than the measurement took. The measurement takes the hang's own delay as routed before the move (the new
tap is a level-1 net) and the registers' arrivals before the same stage's tree-buffer resizes, so a one-shot
choice misses; a second measurement after the edits, or a trial with the moved nets estimated, would see it.

Open after this record
----------------------

- Revision B is not signed off: no whole ``signoff`` run has read its final database of the setup ECO stage.
- Port skew (0.612 ns) and one clock pin's slew (226 ps) on that database, and slew at table memory 0's data
  inputs and capacitance on two buffers' outputs (pending rows ``tpscan_b:clocks`` and ``tpscan_b:electrical``).
  The late port registers point at the ECO stage's choice of SRAM hangs: four on one net. The fix that fits both
  revisions is in the ECO stage's measurement (one hang a net, moves judged together, no choice expected outside
  the window); it changes revision A's signed-off ECO stage, so both revisions would need new ECO stages and whole
  sign-off runs.
- Revision B's whole sign-off run on the setup ECO database; its build folder for that database is
  ``build/tpscan_b_setup`` until the whole run on ``build/tpscan_b`` has ended.
- The flow's report and sign-off differ on the ECO stage's database by 0.28 ns of setup (-0.317 against -0.037);
  the cause was not traced.
