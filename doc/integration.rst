tpscan integration notes
========================

tpscan is delivered as a hardened block in two revisions with the same netlist. Revision A uses the full outline
and goes into the A0 stepping. Revision B is the same block with its east edge moved west, for the B0 stepping, in
which the user-band stacking upconverter east of it has grown. Both share the west, north and south pin coordinates,
so the channelizer, the fabric and the clock and reset routing of the top see no difference between them.

Placement in the top
--------------------

* The south edge abuts the channelizer. Its pins follow the channelizer's port order from west to east, given in the
  tpscan specification, section "Pins", and that order is frozen at RTL freeze. The samples and tune word connect by
  abutment or a short straight channel, with no buffering in the top.
* The AHB-Lite pins sit at the west end of the south edge, where the fabric arrives. The interconnect decodes
  ``ahb_hsel`` for a 64 KB window, and HBURST, HPROT and HMASTLOCK are not ports. ``ahb_hready`` must be the
  interconnect's HREADY, whose data-phase select resets to a default slave with HREADYOUT high. Looping
  ``ahb_hreadyout`` straight back to ``ahb_hready`` leaves the slave's address-phase record unloaded after power-up
  (the tpscan interface description, section "AHB-Lite slave").
* ``irq`` is on the west edge near the south-west corner. It is a level, active high, from a ``clk_fab`` register.
* Clocks, resets, scan and test pins are on the north edge, in the two corridors between the macro columns.
* The east edge has no pins, and no north or south pin lies in the east tenth of either revision.
* The block uses Metal1 to Metal5 for signals and TopMetal1 for its supply stripes. The top may route over the block
  only on TopMetal2.

Port timing
-----------

The port budgets are those of the tpscan interface description, section "Ports". They count from the mean clock
arrival at the block's port registers, which the Liberty model gives as the clock latency of each arc. The block was
closed with these drivers and loads at its pins:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - driver
     - load
   * - ``smp_*``, ``tune_*``
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``ahb_*``, ``irq``
     - ``sg13g2_buf_4``
     - 20 fF
   * - clocks, resets, scan and test
     - ``sg13g2_buf_4``
     - 10 fF

The channelizer's output delay on the samples and its input delay on the tune word must fit the block's budgets with
the uncertainty of ``clk_core``. At the AHB pins the top must cover the route across the die within the 10 ns on each
side. A core-backed AHB access waits with ``ahb_hreadyout`` low while the core answers, and a SPECTRUM read during a
SCAN can wait for as long as the finder holds the band memory. Software that must not stall the fabric reads TABLE
and SPECTRUM while STATUS.busy is 0.

Clocks and resets
-----------------

* ``clk_core`` (115 MHz) and ``clk_fab`` (50 MHz) are asynchronous. Every path between them inside the block is
  bounded by one core period, and the top relates the two clocks in no other way.
* In scan shift both clocks run at 25 MHz, and ``scan_en`` opens the block's clock gates.
* ``rst_core_n`` and ``rst_fab_n`` are raw asynchronous resets, active low. The block synchronises each on its own
  clock, so the top needs no reset synchroniser for it. The minimum lengths are given in the specification, section
  "Resets". With ``test_mode`` high the synchronisers pass the reset pins straight through.
* Each domain can be reset alone. The behaviour at the ports is given in the tpscan interface description, section
  "Resets".

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds the ``clk_fab`` flops and chains 1 to 7 the
``clk_core`` flops. ``scan_en`` is the shift enable and ``test_mode`` is held high for the whole test. The chain order
and lengths are part of the pin list of each revision. Revision B keeps revision A's order and lengths.

Power
-----

The block's VDD and VSS pins are its TopMetal1 vertical stripes, which run over the whole block, SRAMs included. The
top feeds them from TopMetal2 straps that cross the stripes, with vias at each crossing and no other connection. The
strap pitch that the top must provide is to be fixed with the power grid.

The block holds its static IR drop within 3% of the supply on each rail, measured from its TopMetal1 pins. The top's
own drop from the bumps to those pins adds to it, so the chip's budget must leave the block its 3%.

Hand-off views
--------------

Each revision is delivered with the views below, which the repository's Makefile writes from the revision's final
database.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - view
     - contents
   * - GDS
     - the full layout with fill
   * - abstract LEF
     - outline, pins with their layers and coordinates, obstructions up to TopMetal1
   * - Liberty timing model
     - one file per corner (slow, typical and fast) and mode (functional and shift), each written in a session
       with only that corner loaded, from a constraint set without driving cells, so that the clock-to-output
       figures belong to their own corner; ``make views`` then holds every delay table to fall from the slow file
       to the typical and the fast one (``scripts/view_corners.py``)
   * - pin list
     - every pin with direction, use, edge, layer and coordinates in um (``scripts/pin_list.py``, from the final
       DEF), and the scan chain order as the stitching recorded it (chain, position, clock, flop)
   * - netlist
     - the final Verilog netlist
   * - SPEF
     - parasitics at the slow, typical and fast corners
   * - SDC
     - the functional and shift constraints as signed off, one file per corner and mode. Each port budget counts
       from the clock pin of the register whose arrival on the extracted wires lies nearest that corner's mean
       (``-reference_pin``), so the reference register can differ between corners
   * - power netlist
     - the final Verilog netlist with supply connections

The north, south and west pin coordinates of the two revisions compare identical (``make compare-pins``), and each
revision's final netlist is proved equivalent to the same synthesised netlist by sign-off's equivalence check (runs
tpscan_a_r9 and tpscan_b_r5). ``make views`` and ``make BLOCK=tpscan_b views`` write the 21 files of each revision
into ``build/<revision>/views``; no top level has read them yet.

Revision B
----------

* The east edge moves west until the frozen netlist sits at 55% utilization. The height is unchanged.
* The west, north and south pins keep their coordinates, and every macro keeps its place.
* RTL and logic are unchanged. Placement and routing are redone in the narrower east strip.
* Every other target is the same as for revision A.

Caveats
-------

* The outlines (revision A 4,458.7 x 1,640 um, revision B 3,975.8 x 1,640 um) and the size of about 108,000 cells
  are measured on the frozen netlist of commit 7e17d36, which neither revision has been laid out and signed off on
  yet. The specification, section "Outline", gives the
  planned values beside them.
* The block is implemented and signed off with the kit's own standard-cell Liberty (``libs.ref``, release 0.1.4).
  The flow platform's copy is an older release without min-max pin capacitances. Timed with that copy, the block
  reads up to 35 ps more hold slack at some SRAM data inputs, so a top should time it with the kit's release.
* The kit has no SRAM view at the standard cells' fast corner, so the fast-corner figures use the SRAM views at
  -55 C instead of -40 C. These are optimistic for hold into the macros and conservative for hold out of them.
* The capture has no channel filter, so the MER of a carrier with strong close neighbours is not specified.
* At a symbol-rate error of 1 to 4%, 69 of 1,920 model halves unlock or read more than 1.5 dB under the exact rate,
  37 of them at Es/N0 11 dB (QPSK) and 14 dB (8PSK) and 60 at a roll-off of 0.2 (specification, section
  "Symbol-rate error"). The bench's rate_err run passes at +4.2%, 0 and -3.8%.
* The carrier loop pulls in a centre error of 3% of the symbol rate, but 8PSK at a roll-off of 0.2 and Es/N0 14 dB
  still unlocks somewhat more often 1.7 to 2% off centre than at its centre (specification, section "Carrier
  loop").
* The finder meets its rate and centre limits for 537 of 549 model carriers of 8 to 45 MBd, and the refined centre
  of an 8PSK entry misses 10 of 300 model blocks at Es/N0 20 dB and 90 of 300 at 17 dB (specification, section
  "Estimate accuracy and pull-in").
* Refinement works only below 9,000 kBd for QPSK and below 8,000 kBd for 8PSK, whatever REFINE_CFG says. Above
  8,000 kBd an 8PSK entry relies on the finder's estimates.
* The MER reading of a clean carrier saturates at about 22.5 dB at a roll-off of 0.2 and about 25 dB at 0.35.
* After a fabric reset the block takes a new command only when its running spectrum, capture or demodulator job has
  ended, which can take up to about 149,000 ``clk_core`` cycles. The 64-cycle table clear is only the first part of
  that wait.
