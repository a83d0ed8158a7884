Revision A's twelfth run and the views' corner check
====================================================

What was run: revision A's twelfth whole ``signoff`` run on the final database of the flow of commit c3ce36e (the
database of the eleventh run, every input file's hash unchanged), the RTL match alone on it, the new view corner
check on both revisions' present views, and one scratch placement of revision A with another timing-driven setting.
Nothing of the flow's stages changed, so neither database was rebuilt.

Revision A, twelfth whole run
-----------------------------

``signoff run signoff/tpscan_a.toml --out build/signoff/tpscan_a_r12 -j 4 --record`` (excerpt
``runs/excerpts/signoff_a_r12.txt``) had no other job beside it until its RTL match had ended but the scratch placement below, on three
cores that the run did not use (the run on cores 0 to 11, the placement on 12 to 14, in a memory group of its own),
which overlapped the RTL match's last 36 minutes. The RTL match alone (below) ran beside the run's last DRC deck. It ended **SIGNOFF OPEN**: 28 checks passed, and the RTL match stood
open under the pending row ``tpscan_a:rtl``.

.. code-block:: text

   setup, slow corner        +0.269 ns  FFT memory 1 A_DOUT[13] to rd_data[13]
   hold, slow / typ / fast   +0.022 / +0.041 / +0.034 ns  FFT memory 1 B_DIN[11] (slow, typ), B_DIN[28] (fast)
   clock slew, typical       144.0 ps (limit 150)
   port skew, clk_core       0.269 ns (limit 0.5)
   power                     72.24 mW on the bench's workload
   IR drop                   0.075% VDD, 0.083% VSS
   utilization               51.28% (cells and macros over the core)
   DRC                       862 rules, 0 violations, check ended 12,933 s into the run

The RTL match failed in the same way as in the eleventh run: 1,364 registers' next states read as different, 328
registers of the RTL and 15 of the final netlist (``u_finder.state``, which synthesis recoded one-hot) left without
a partner, the same names both times, although the number of paired registers differed (12,317 in the eleventh run,
12,199 in the twelfth). The eleventh run had CI and probes beside it on shared cores; the twelfth had neither and failed with the
same unpaired registers, so load on its cores does not explain it. The same check alone on the same database and configuration (``signoff run
signoff/tpscan_a.toml --only rtl --out build/signoff/tpscan_a_rtl_r12 -j 4``) passed 7 of 7 items in 1,427 s, as it
did after the eleventh run (1,193 s), with 11,555 of 12,664 registers proved and the rest decided by 64 random runs
of 20,000 cycles. Revision B's whole run passes the check on its final netlist, which comes from the same synthesised netlist. The cause inside the
command was not looked for; ``signoff/pending`` keeps the row with a 'tool:' reason that now names both pairs of
runs, and revision A is not signed off.

The views' corner order
-----------------------

Sign-off guidance says a block's timing views must be written one corner to a session, since with several corners
loaded the fast view gets the slow corner's clock-to-output. ``make views`` already runs one openroad session for
each corner and mode (``flow/views.mk``). A check of its own now follows it: ``scripts/view_corners.py`` holds every
delay table of each mode's three Liberty views (clock to output, clock insertion) to fall strictly from the slow view
to the typical one and from the typical one to the fast one, entry by entry, and fails on a missing view, an arc in
one view only, a table of another size or an unparsed value. Setup and hold constraint tables are not compared.

On the present views (the final databases of commit c3ce36e for revision A and 6e1b7a8 for revision B, written at
commit 2fdf7bc):

.. code-block:: text

   revision A  func 144 delay tables, shift 144: VIEW CORNERS PASS
               clock to output, first entry: slow 1.922 to 5.652 ns, typ 1.202 to 3.366, fast 0.789 to 2.116
   revision B  func 144, shift 144: VIEW CORNERS PASS
               slow 1.761 to 5.036 ns, typ 1.122 to 3.126, fast 0.751 to 2.046

Its test, ``tests/views/run.py`` (in CI), writes a small set of views and passes the good set and fails each of four
bad ones: a fast view with the slow delays, a missing fast view, an arc in the fast view only, and an unparsed value.
The views were not written again for this record.

Placement with one timing-driven round
--------------------------------------

The placement stage's first timing-driven round takes most of CI's time (record "Hand-off views and the kit's
Liberty": 1,925 s of the stage's 3,044 s, most of it a buffering pass over 109,427 pins). A scratch copy of
``flow/place.tcl`` with ``-timing_driven_net_reweight_overflow {20}`` (one round, at overflow 0.2, in place of the two
at 0.63 and 0.19) ran on revision A's floorplan database with three threads on three free cores:

.. code-block:: text

                                  stock list (4 threads)     one round at 0.2 (3 threads)
   global placement               2,405 s                    2,005 s
   whole stage                    3,044 s (time-stamped)     2,528 s
   placed, setup slow WNS         +0.087 ns                  +0.005 ns
   placed, hold fast WNS          -0.296 ns                  -0.285 ns (before the tree)

The one round at 0.19 ran the same buffering pass over all 109,427 pins, so the pass comes with each round, not
with the high overflow of the first. Dropping the first round saved about 400 s of global placement and cost 82 ps
of placed setup slack. It was not adopted: the saving leaves CI far above 20 minutes, and the change rebuilds both
revisions from placement.
