tpscan interface
================

tpscan has two clock domains that meet only inside the block. The channelizer interface runs on ``clk_core``
(115 MHz) and the AHB-Lite slave and the interrupt run on ``clk_fab`` (50 MHz). The two clocks are asynchronous.
Registers, interrupt status and the busy bit live in the fabric domain. The band spectrum and the transponder table
are memories in the core domain, and software reaches them through the slave, which waits with ``ahb_hreadyout``
low while the core answers.

The number formats behind the tune words, band bins and table fields are given in the tpscan specification,
sections "Frequency plan" and "Number formats". The reset lengths are given in its section "Resets".

Ports
-----

Budgets are the external delays that the block allows at the pin, counted from the mean clock arrival at the
block's registers. The channelizer inputs go straight into registers, and the channelizer outputs come straight
from registers.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 22 26

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - 8.695 ns period
   * - ``clk_fab``
     - in
     - 1
     -
     - north
     - 20 ns period
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - north
     - released inside on ``clk_core``
   * - ``rst_fab_n``
     - in
     - 1
     - asynchronous
     - north
     - released inside on ``clk_fab``
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - test only
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - test only
   * - ``scan_in[7:0]``
     - in
     - 8
     - chain 0 ``clk_fab``, 1 to 7 ``clk_core``
     - north
     - test only
   * - ``scan_out[7:0]``
     - out
     - 8
     - as ``scan_in``
     - north
     - test only
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hready``, ``ahb_haddr[15:0]``,
       ``ahb_hwdata[31:0]``
     - in
     - 56
     - ``clk_fab``
     - south, west end
     - 10 ns
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - 34
     - ``clk_fab``
     - south, west end
     - 10 ns
   * - ``irq``
     - out
     - 1
     - ``clk_fab``
     - west
     - 9 ns
   * - ``smp_valid``, ``smp_i[11:0]``, ``smp_q[11:0]``
     - in
     - 25
     - ``clk_core``
     - south, east of AHB
     - 3.5 ns
   * - ``tune_strobe``, ``tune_word[23:0]``
     - out
     - 25
     - ``clk_core``
     - south, east of AHB
     - 3.5 ns

In functional use ``scan_en`` and ``test_mode`` are held low. The pin order along each edge is given in the
specification, section "Pins".

Channelizer interface
---------------------

Samples
~~~~~~~

``smp_i`` and ``smp_q`` are 12-bit two's complement values. A sample is taken in every ``clk_core`` cycle in which
``smp_valid`` is high, so the rate is at most one sample a cycle (the nominal sub-band rate of 100 Msps gives
``smp_valid`` in about 87% of cycles). There is no back-pressure. The block drops every sample that no command
needs, and it ignores ``smp_valid`` while the core is in reset.

Tuning
~~~~~~

``tune_strobe`` is high for exactly one ``clk_core`` cycle per retune, and ``tune_word`` carries the new value in
that cycle and holds it until the next strobe. The channelizer takes ``tune_word`` only with the strobe. After a
core reset ``tune_word`` may hold any value until the next strobe, and ``tune_strobe`` is low while the core is in
reset.

The block makes these strobes and no others:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - command
     - strobes, in order
     - tune word
   * - SCAN
     - one for each span ``k`` from SPAN_CFG first to last (first only when last is below first)
     - 4,044,800 + 307,200 k
   * - MEASURE
     - one for each measured entry, in the order of measurement
     - word0[23:0] of the entry

Samples that arrive within SETTLE ``clk_core`` cycles after the strobe cycle are never used. From SETTLE + 16
cycles after the strobe on, the block takes samples as soon as the command needs them. Between the two, samples may
or may not be used, so a testbench that compares band bins exactly holds ``smp_valid`` low from the strobe until at
least SETTLE + 16 cycles after it.

Frames of a span
~~~~~~~~~~~~~~~~

Within a span, sample index 0 is the first sample that arrives after the settling time. Every spectrum frame of the
span uses 1,024 consecutive samples and starts at an index that is a multiple of 512. A frame that the spectrum
engine is not yet ready to take waits for the next multiple, and the samples in between are dropped. A span uses 2^n
frames (n is SPAN_CFG avg_log2, limited to 4). A stream that repeats every 512 samples therefore gives the same
band bins whatever the engine's timing.

AHB-Lite slave
--------------

The slave decodes a 64 KB window (``ahb_haddr[15:0]``). It takes an address phase in a cycle with ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` high, treats NONSEQ and SEQ alike, and sees bursts as single transfers.

``ahb_hready`` must be the interconnect's HREADY, whose data-phase select resets to a default slave with HREADYOUT
high. ``ahb_hreadyout`` must not be looped straight back to ``ahb_hready``. The two flops that keep an address phase
across a fabric reset (section "AHB transfers in a fabric reset") have no reset and load only in cycles with
``ahb_hready`` high. With the loop they never load after power-up, and ``ahb_hreadyout`` stays unknown in a
four-state simulation. Only
32-bit word transfers at word addresses are served. Every ERROR response takes two cycles (``ahb_hresp`` high with
``ahb_hreadyout`` low, then ``ahb_hresp`` high with ``ahb_hreadyout`` high), and a transfer that ends with ERROR
has no effect, with the exceptions listed under "Resets".

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - transfer
     - response
   * - HTRANS IDLE or BUSY, any address
     - OKAY, no wait state
   * - ``ahb_hsize`` other than 3'b010, or ``ahb_haddr[1:0]`` not zero
     - ERROR
   * - address outside the register map (0x0014 to 0x001C, 0x003C, 0x0048 to 0x0FFF, 0x1400 to 0x7FFF, 0xA000 to
       0xFFFF)
     - ERROR
   * - write to ID, STATUS, STAT_FRAME, STAT_DEMOD or SPECTRUM, read of COMMAND
     - ERROR
   * - write to COMMAND with bits [1:0] = 3
     - ERROR
   * - write to COMMAND, a configuration register or TABLE while STATUS.busy is 1
     - ERROR
   * - access to COMMAND, TABLE or SPECTRUM while STATUS.core_ready is 0
     - ERROR, except in the last four ``clk_fab`` cycles before core_ready reads 1, where the access may instead
       wait until it reads 1 and then be served
   * - address phase taken while the slave is in reset
     - wait states until the reset ends, then ERROR
   * - any other transfer
     - OKAY

The configuration registers are SPAN_CFG, SETTLE, FINDER_CFG, REFINE_CFG, LOOP_CFG, MEASURE_CFG and CMA_RADIUS.
IRQ_STATUS and IRQ_ENABLE can be written at any time. Reads are never refused for being busy.

Wait states are not fixed, and a testbench must accept any number within these bounds:

* Fabric-domain registers, COMMAND writes while STATUS.core_ready reads 1, and ERROR responses decided from the
  address phase begin their response within one wait state.
* TABLE and SPECTRUM accesses that go to the core complete within 16 ``clk_fab`` cycles of data phase (15 wait
  states) when no client of higher priority holds the memory. The host waits for as long as the stitch or finder
  holds the band memory, or the sequencer or finder holds the table. TABLE reads served from the snapshot also go to
  the core but never wait for the table, and complete within 16 ``clk_fab`` cycles of data phase.
* An access to COMMAND, TABLE or SPECTRUM in the last four ``clk_fab`` cycles before STATUS.core_ready reads 1 may
  wait until it reads 1 (section "Resets").

Bits not listed below read as 0 and are ignored on writes. ``ahb_hrdata`` is not defined for writes and ERROR
responses.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 14 44

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x5450_5301
     - [31:0] identification
   * - 0x0004
     - COMMAND
     - WO
     -
     - [1:0] 1 SCAN, 2 MEASURE, 0 no effect, 3 ERROR. Bits [31:2] are ignored.
   * - 0x0008
     - STATUS
     - RO
     - 0, core_ready aside
     - [0] busy, [1] core_ready, [2] last command was MEASURE, [14:8] entry_count of the last SCAN
   * - 0x000C
     - IRQ_STATUS
     - RW1C
     - 0x0000_0000
     - [0] scan_done, [1] measure_done, [2] aborted
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - 0x0000_0000
     - [2:0] enables for the IRQ_STATUS bits
   * - 0x0020
     - SPAN_CFG
     - RW
     - 0x0000_04F0
     - [3:0] first span, [7:4] last span, [10:8] avg_log2
   * - 0x0024
     - SETTLE
     - RW
     - 0x0000_0400
     - [15:0] ``clk_core`` cycles after each strobe before samples are used
   * - 0x0028
     - FINDER_CFG
     - RW
     - 0x0003_0200
     - [15:0] threshold above the floor (Q8.8 log2), [23:16] min_width in band bins
   * - 0x002C
     - REFINE_CFG
     - RW
     - 0x0000_1F40
     - [15:0] refinement threshold in kBd. Values above 9,000 act as 9,000 for QPSK entries, and values above 8,000
       act as 8,000 for 8PSK entries.
   * - 0x0030
     - LOOP_CFG
     - RW
     - 0x0022_9393
     - [3:0] carrier kp shift, [7:4] carrier ki shift, [11:8] timing kp shift, [15:12] timing ki shift,
       [19:16] CMA step shift, [23:20] DD-LMS step shift
   * - 0x0034
     - MEASURE_CFG
     - RW
     - 0x0000_0000
     - [5:0] first entry, [14:8] count (0 and values above 64 mean 64)
   * - 0x0038
     - CMA_RADIUS
     - RW
     - 0x0000_0180
     - [15:0] reference amplitude of the equalizer output
   * - 0x0040
     - STAT_FRAME
     - RO
     - 0x0000_0000
     - [15:0] longest frame interval of the last SCAN, ``clk_core`` cycles
   * - 0x0044
     - STAT_DEMOD
     - RO
     - 0x0000_0000
     - [15:0] longest demodulation time of one entry in the last MEASURE, ``clk_core`` cycles
   * - 0x1000 to 0x13FF
     - TABLE
     - RW
     - not reset
     - 64 entries of four words, below
   * - 0x8000 to 0x9FFF
     - SPECTRUM
     - RO
     - not reset
     - 4,096 band bins, two a word, below

Every register is reset by ``rst_fab_n`` alone, so a core reset leaves the configuration as it was. STATUS.core_ready
follows the core, as described under "Resets". The reset values of LOOP_CFG and CMA_RADIUS are the demodulator's
working defaults. Each LOOP_CFG field is a right shift, so the gain or step is 2^-field. The demodulator works on the top 12 bits of
each stored sample, so a CMA_RADIUS above 2,047 acts as 2,047.

Notes on single registers:

* SPAN_CFG reads back as written. A last span below the first scans the first span only. avg_log2 values 5 to 7
  are used as 4.
* MEASURE_CFG selects entries (first + i) mod 64 for i = 0 to count - 1, so the range wraps past entry 63.
* The LOOP_CFG timing ki shift acts on acquire symbols 192 to 383. From symbol 384 on and in the whole measure
  pass the shift is timing ki plus 2, at most 15. Before symbol 192 only the demodulator's fixed rate detector moves
  the timing integral, which has no register field (the tpscan specification, section "Symbol-rate error").
* The LOOP_CFG carrier kp and ki shifts act on acquire symbols 0 to 449 and from measure symbol 320 to the end of
  the measure pass. From acquire symbol 450 to the end of the acquire pass and on measure symbols 0 to 319 the
  shifts are carrier kp less 1 and carrier ki less 2, each at least 0.
  In the acquire pass the carrier loop's fixed frequency aid also moves the integral, which has no register field
  (the tpscan specification, section "Carrier loop").
* SETTLE = 0 is legal, and samples may then be used from the cycle after the strobe.
* STAT_FRAME is the longest interval between the completions of two consecutive frames of the same span. It is
  updated when a SCAN completes, and reads 0 after a SCAN in which every span has a single frame. Intervals across a
  retune are not counted, because they include the settling time and the first frame's fill.
* STAT_DEMOD is the longest time from the start of an entry's acquire pass to the end of its measure pass. It is
  updated when a MEASURE completes. It reads 0 after a MEASURE that measured no entry.
* Both statistics saturate at 0xFFFF. entry_count is updated only when a SCAN completes.

Table entries
~~~~~~~~~~~~~

The table holds 64 entries of 128 bits (word0 is the lower 64 bits, word1 the upper).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - bits
     - field
     - written by
   * - word0[23:0]
     - centre tune word
     - finder, MEASURE when refined
   * - word0[39:24]
     - bw16, width in 1/16 band bin, saturated to 16 bits
     - finder
   * - word0[55:40]
     - symbol rate in kBd
     - finder, MEASURE when refined
   * - word0[57:56]
     - modulation: 0 QPSK, 1 8PSK, 2 and 3 skip
     - software (the finder writes 0)
   * - word0[58]
     - valid
     - finder sets, SCAN and a fabric reset clear
   * - word0[59]
     - measured
     - MEASURE
   * - word0[60]
     - refined (centre and rate corrected by the refinement transform)
     - MEASURE
   * - word0[61]
     - locked (phase error magnitudes of the summed symbols, 1,024 or fewer, adding up to less than 7/32 of a decision
       sector times 1,024)
     - MEASURE
   * - word0[63:62]
     - reserved (keep what software writes)
     - 0 in every write of the block
   * - word1[31:0]
     - error energy sum over 1,024 symbols, fewer for a carrier more than 4.2% slower than its entry's rate (the
       measure pass then ends its sums at the end of the buffer half), saturating at 2^32 - 1
     - MEASURE
   * - word1[63:32]
     - signal energy sum over the same symbols, same scale and saturation
     - MEASURE

MER in dB is 10 log10(signal / error). The content of an entry whose valid bit is 0 is not defined apart from that
bit, and the table is not defined at all after power-up. Software writes rates of 1,000 to 45,000 kBd. A MEASURE of
an entry with another rate completes, and its results are not defined.

Entry e is at 0x1000 + 16e: +0 word0[31:0], +4 word0[63:32], +8 word1[31:0], +C word1[63:32].

* A read of +0 takes a snapshot of the whole entry from both table memories in one read, and returns word0[31:0].
* A read of +4, +8 or +C of the entry that the snapshot holds returns the snapshot's word.
* A read of +4, +8 or +C of another entry reads the memory afresh and leaves the snapshot as it was.
* A write goes to the memory with the byte enables of the addressed word and does not change the snapshot. Software
  that reads back a word it has written reads +0 of the entry first.
* After a fabric reset no snapshot is held, so the first read of +4, +8 or +C goes to the memory.
* A core reset leaves the snapshot as it was, except that a +0 read ended by it with ERROR may leave none.

Software sets the modulation order by a read of +0 and +4 and a write of +4 with bits [25:24] changed.

Spectrum
~~~~~~~~

The word at 0x8000 + 4w (w = 0 to 2,047) holds band bin 2w in bits [15:0] and band bin 2w + 1 in bits [31:16]. Both
halves come from one read of the band memory. A SCAN writes the bins of its spans only, and the others keep their
content. The band memory is not defined after power-up and is not changed by either reset.

Commands
--------

A write of 1 (SCAN) or 2 (MEASURE) to COMMAND, while busy is 0 and core_ready is 1, is answered OKAY and sets busy
at the end of its data phase. STATUS[2] takes the kind of that command. The core reads the configuration registers
as they stand at that moment, and because configuration and TABLE writes are refused while busy, they cannot change
under a running command. The command starts as soon as the core is idle.

SCAN scans spans first to last, each with its strobe, settling time and 2^avg_log2 frames, and writes 256 band bins
for each. The carrier search then rewrites the table from the scanned range: every entry's valid bit is cleared,
and the carriers found are written as entries 0 to n - 1 in order of rising frequency, with valid = 1 and modulation,
measured, refined and locked = 0. n (0 to 64) becomes STATUS.entry_count.

MEASURE takes the selected entries that are valid and have modulation 0 or 1, in index order. For each it makes a
strobe with the entry's centre, waits the settling time, refines the centre and rate when the entry's rate is below
REFINE_CFG and below the refinement limit (9,000 kBd for QPSK, 8,000 kBd for 8PSK), fills a buffer half and
demodulates it. The entry's results are written in one write: word1, measured
= 1, locked and refined. A refined entry is written twice: word0 with the corrected centre and rate, refined = 1,
measured = 0 and locked = 0 when its refinement ends, then the results. bw16, modulation and valid are kept.
Entries that are not valid or are set to skip are not touched. The retune and fill for the next entry overlap the
demodulation of the current one.

Completion sets scan_done or measure_done in IRQ_STATUS, clears busy and updates the statistics in the same
``clk_fab`` cycle, so a STATUS read that shows busy = 0 also shows the new entry_count. A MEASURE with no entry to
measure completes within 250 ``clk_fab`` cycles of its COMMAND write.

Interrupt
---------

``irq`` is a ``clk_fab`` register that follows (IRQ_STATUS AND IRQ_ENABLE) not equal to zero one cycle later. It is a
level, cleared by writing 1 to the IRQ_STATUS bits that caused it. An event at the clock edge that ends the data
phase of a write clearing its bit leaves the bit set. aborted is set by a core reset, under "Resets".

Shared resources and ordering
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - stitch, finder and host on the band memory in one cycle
     - stitch first, then finder, then host. The host transfer waits and no request is lost.
   * - SPECTRUM read while SCAN writes the same bins
     - the word as it is when the host's read is granted, either wholly before or wholly after the write
   * - sequencer or finder and host on the table in one cycle
     - control first, then host
   * - TABLE read while busy
     - served. It sees the memory as it is when granted. A snapshot sees an entry before, between or after the
       writes of a MEASURE, never part of one write.
   * - TABLE read during the carrier search of a SCAN
     - may see the old entry, the entry with valid cleared, or the new entry
   * - COMMAND, configuration or TABLE write while busy
     - ERROR, no effect, the running command is unchanged
   * - write right behind a COMMAND write, back to back
     - busy is already set, so a configuration or TABLE write gets ERROR
   * - COMMAND or configuration write in the cycle in which a completion clears busy
     - a configuration write is judged by busy in the first cycle of its data phase, a COMMAND write by busy and
       core_ready in the second
   * - IRQ_STATUS event at the edge that ends the data phase of a write of 1 to the same bit
     - the bit stays set
   * - TABLE write, then read of +4 to +C of the same entry without a new +0 read
     - returns the snapshot, not the written data
   * - COMMAND after a fabric reset, while the core still clears the table or finishes a running job
     - OKAY, busy set, and the command starts when the clear and the running jobs have finished
   * - TABLE access after a fabric reset, while the core still clears the table
     - waits until the clear has finished. A read then shows valid = 0, and a write lands after the clear.

Resets
------

Each reset asserts asynchronously and is released inside the block through a two-stage synchroniser on its own
clock. The minimum lengths are given in the specification, section "Resets".

Core reset alone
~~~~~~~~~~~~~~~~

* From the fall of ``rst_core_n``, ``tune_strobe`` is low and samples are ignored. The running command stops at once.
* The fabric side sees the core reset within 3 ``clk_fab`` edges. From then on STATUS.core_ready reads 0, busy and any
  command not yet started are cleared, IRQ_STATUS.aborted is set (raising ``irq`` if enabled), and COMMAND, TABLE
  and SPECTRUM get ERROR.
* A core-backed transfer that is waiting for the core when the fabric sees the reset ends with ERROR, unless the
  core's answer had already crossed. A read then ends OKAY with the data read before the reset.
* A TABLE write in progress within that window may or may not be performed, whatever its response.
* Registers, the table and the band memory are not changed. A reset during the carrier search can leave a mix of old
  and new entries, and software repeats the SCAN.
* If a completion was crossing when the reset came, scan_done or measure_done may or may not be set. aborted is set
  in either case and busy is 0.
* STATUS.core_ready returns to 1 within 8 ``clk_fab`` edges after ``rst_core_n`` rises, and COMMAND, TABLE and
  SPECTRUM are served from the same cycle. While core_ready reads 0, COMMAND, TABLE and SPECTRUM get ERROR, except
  that an access in the last four ``clk_fab`` cycles before it reads 1 may instead wait until it reads 1 and then be
  served. A TABLE or SPECTRUM access whose address phase is on the first rising edge of ``clk_fab`` after
  ``rst_core_n`` rises gets ERROR, and a COMMAND write there gets ERROR or is served. Other addresses are served
  as usual.

aborted is set by a core reset that begins while the fabric side is out of reset, whether or not a command was
running. A core reset that begins while the fabric is in reset (both resets together, or at power-up) leaves it at 0.
When the two resets change within 3 ``clk_fab`` cycles of each other, either outcome is allowed.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

* Every register goes to its reset value, busy and IRQ_STATUS clear, and ``irq`` is low.
* The core sees the fabric reset within 3 ``clk_core`` edges and aborts the running command. No completion follows,
  so no done bit is set afterwards.
* The core then clears the valid bit of all 64 entries in 64 consecutive ``clk_core`` cycles. This clear also runs
  when no command was running, and it holds the table, so host accesses wait for it.
* A spectrum, capture or demodulator job that is running when the core sees the reset runs to its end, because
  these units have no abort. The core takes a new command only after the clear and these jobs have finished, which
  can take up to about 149,000 ``clk_core`` cycles (a buffer fill at 1 MBd). A span whose settling time had ended
  when the core saw the reset is still stitched, so its 256 band bins are written after the reset. No tune strobe
  and no completion follow.
* After the slave leaves reset, STATUS.core_ready reads 0 for up to 4 ``clk_fab`` cycles, counted from the first
  edge that serves a transfer, while the fabric side learns the core's state. COMMAND, TABLE and SPECTRUM accesses
  in these cycles follow the rule of section "Core reset alone": they get ERROR or wait until core_ready reads 1 and
  are then served.
* A TABLE write whose request had reached the core before the reset may or may not be performed.

AHB transfers in a fabric reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave is in reset from the fall of ``rst_fab_n`` until the second rising edge of ``clk_fab`` after its rise,
inclusive. A small register outside the slave's reset keeps each address phase that selects the slave, including one
whose data phase is in progress when the reset falls.

* While the slave is in reset, ``ahb_hresp`` is low and ``ahb_hreadyout`` is low if a transfer is kept, else high.
* In the first cycle after the slave leaves reset, a kept transfer begins its two-cycle ERROR response.
* An address phase on the first or second rising edge after ``rst_fab_n`` rises therefore gets ERROR. From the
  third edge on, transfers are served normally, with the core_ready rule above for COMMAND, TABLE and SPECTRUM. When
  ``rst_fab_n`` rises within 1 ns of a rising edge of ``clk_fab``, the third edge may also give ERROR.

Both resets
~~~~~~~~~~~

With both resets asserted, every output is at its reset level: ``tune_strobe``, ``irq`` and ``ahb_hresp`` low and
``ahb_hreadyout`` high unless a transfer is kept, and ``scan_out`` defined. After release, the table clear runs if
``rst_core_n`` rises at least one ``clk_fab`` cycle before ``rst_fab_n``, and not if it rises after the fabric has
left reset. In between either is allowed. The table is therefore not defined after power-up until a SCAN or a clear
has run, and software starts with a SCAN.
