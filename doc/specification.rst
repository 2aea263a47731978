Como-RBF specification
======================

Como-RBF is one 32-channel slice of a delta-sigma receive beamformer in IHP
SG13G2. It delays each channel's one-bit modulator stream in SRAM, moves the
focus along the line by holding or skipping single samples, weights every bit
by its channel's apodization, sums the 32 channels and decimates the sum by 8
to one 16-bit RF sample every 8 cycles of a 160 MHz clock (20 MS/s). Four
slices serve a 128-element probe, and the chip adds their RF streams on a
fixed count from line start.

This page describes release 2.0, the 160 MHz grade. It has the function of
release 1.2.1 cycle for cycle, the saturation flag included, and the outline,
macro places and pins of release 1.2. Releases 1.2 and 1.2.1 ran at 140 MHz.

The ports, packets, registers and their cycle timing are in
:doc:`interface`. This page gives the processing, the units and their
pipeline, the clocking, the test structures and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - module
     - count
     - function
   * - ``bitstream_input``
     - 1
     - pin register of ``bs_valid`` and ``bs_data``
   * - ``bank_input``
     - 8
     - line register of a bank's four bitstreams
   * - ``channel_packer``
     - 32
     - packs one channel's bits into 32-bit words, word boundary at its write
       slot
   * - ``bank_controller``
     - 8
     - slot schedule of one macro, memory-test access, SRAM input registers
       and read-data register at the macro pins
   * - ``delay_memory``
     - 8
     - wrapper of one ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   * - ``focus_recursion``
     - 32
     - delay register, rate and phase accumulator, hold and skip decision,
       range and skip checks
   * - ``channel_stage``
     - 32
     - three-word staging buffer, fetch pointer, read pointer, staging bit
   * - ``bank_sum``
     - 8
     - partial sum of a bank's four signed weights, formed from the staging
       bits
   * - ``apodization_sum``
     - 1
     - sum of each column's two banks, and the total of the four columns
   * - ``cic_decimator``
     - 1
     - third-order CIC, decimation by 4
   * - ``halfband_decimator``
     - 1
     - fixed 23-tap halfband, decimation by 2
   * - ``fir_filter``
     - 1
     - ``FIR_TAPS`` programmable taps, ``FIR_TAPS``/8 multipliers
   * - ``command_decoder``
     - 1
     - packet parser, channel tables, FIR coefficients
   * - ``line_control``
     - 1
     - line states, line count, clock-gate enables, error flag
   * - ``memory_test_port``
     - 1
     - memory-test input registers and read-data multiplexer
   * - ``reset_sync``
     - 1
     - reset synchronizer with test bypass
   * - ``clock_gate``
     - many
     - wrapper of ``sg13g2_slgcp_1``

A bank is one macro with its controller and four channels. Bank *b* (0 to 7)
serves channels 4 *b* + *k* for *k* = 0 to 3. The design has two
parameters, ``FIR_TAPS`` (32, 40, 48, 56 or 64) and ``DELAY_SAMPLES`` (2,048,
or 4,096 in the derivative), and no other value is supported. ``FIR_TAPS``
was chosen after the first synthesis, as the section *Size* explains.

Line count and notation
-----------------------

Within a line, *n* is the line count: input sample *x_c* [*n*] of channel *c*
arrives on ``bs_data[c]`` in cycle *t0* + *n*. A gap in ``bs_valid`` makes
*x_c* [*n*] equal to *x_c* [*n* - 1]. The line has *N* RF samples and 8 *N*
input samples. The tables of channel *c* are its start delay *D0*, start depth
*S*, weight *w*, rate *a* and rate step *b*, as written by ``CHANNEL``
packets, and its enable *m* from the line's ``channel_mask``.

Focus recursion
---------------

Each enabled channel has a delay *d* (*n*) in samples. Before its start depth
the delay is constant, and from there on a second-order recursion moves it by
single samples:

* for *n* up to and including *S*: *d* = *D0*, phase *φ* = 32768, rate
  *ρ* = *a*;
* in every count *n* from *S* on: *s* = *φ* + *ρ* with *φ* taken as an
  unsigned 16-bit number and *ρ* as a signed 16-bit number;
* the carry *κ* is +1 when *s* ≥ 65536, -1 when *s* < 0, and 0 otherwise;
* *d* (*n* + 1) = *d* (*n*) + *κ*, *φ* becomes *s* mod 65536, and *ρ*
  becomes *ρ* + *b*, saturated to -32768 and 32767.

A carry of +1 is a hold (the channel repeats a sample) and -1 a skip. Since
\|*ρ*\| is at most 32768, two carries of the same sign are never adjacent.
A skip and a hold can fall in adjacent counts only where the rate changes
sign between them (for example a rate of -30000 with a rate step of 20000),
and they then cancel. The rate saturates rather than wraps, so a long
line whose rate step drives the rate past its range keeps the largest rate.

The read position is *p* (*n*) = *n* - *d* (*n*). Its change from one count to
the next is 1 - *κ*, so 0, 1 or 2.

Delay range
-----------

The delay memory serves delays between 44 and 2047 samples, and skips only
within 24 samples of the delay's running maximum. For each enabled channel,
from *n* = 0 to 8 *N* - 1, the channel is faulted from the first count at
which one of these holds:

* *d* (*n*) < 44;
* *d* (*n*) > 2047;
* *e* (*n*) > 24, where *e* (*n*) = max(*d* (0) ... *d* (*n*)) - *d* (*n*).

A faulted channel adds nothing to the sum from that count to the end of the
line, and ``rf_error`` is set (see :doc:`interface`, section *Error flag*).
The bounds come from the memory's timing, derived under *Staging buffer*
below. The hardware tracks *e* with a 5-bit counter: a skip increments it, a
hold decrements it unless it is zero.

Channel term and sum
--------------------

The term of channel *c* at count *n* is

* +*w* if the channel is enabled, open, valid and not faulted, and
  *x_c* [*p* (*n*)] = 1;
* -*w* under the same conditions when *x_c* [*p* (*n*)] = 0;
* 0 otherwise,

where open means *n* ≥ *S* and valid means *p* (*n*) ≥ 0. A bit with
*p* < 0 was written before the line started, so rows of an earlier line, and
rows never written since power-up, never reach the sum. The sum
*y* [*n*] of the 32 terms lies within ±480.

Signal processing
-----------------

The decimation chain starts from zero state at every line start, with
*y* [*n*] = 0 for *n* < 0.

CIC
~~~

A third-order CIC decimates by 4 in 16-bit wrapping arithmetic:

* three integrators, each adding its input in every count;
* the third integrator is taken at *n* = 4 *m* + 3;
* three combs, each subtracting its previous input.

The output *C* [*m*] equals Σ *h* [*i*] *y* [4 *m* + 3 - *i*] with *h* the
coefficients of (1 + *z*\ :sup:`-1` + *z*\ :sup:`-2` + *z*\ :sup:`-3`)\ :sup:`3`,
reduced to 16 bits. The gain is 64, so \|*C*\| ≤ 30720 and the wrap never
changes the result of a valid line; the integrators' own values wrap.

Halfband
~~~~~~~~

The halfband filter *H* [*j*] = Σ *h_k* *C* [2 *j* + 1 - *k*], *k* = 0 to 22,
has 12-bit coefficients in units of 1/2048, symmetric about *k* = 11:

.. list-table::
   :header-rows: 1

   * - *k*
     - 0, 22
     - 2, 20
     - 4, 18
     - 6, 16
     - 8, 14
     - 10, 12
     - 11
     - odd *k* other than 11
   * - *h_k*
     - -1
     - 8
     - -27
     - 72
     - -177
     - 637
     - 1024
     - 0

They are a Kaiser-windowed (β = 6) halfband sinc rounded to 1/2048, with the
centre tap fixed at 1024 so that the DC gain is exactly 1. The passband up to
0.15 of the input rate (6 MHz) is flat within 0.01 dB, and the stopband
from 0.35 (14 MHz) is 60 dB down. The sum is rounded half up and saturated:
*H* = sat16(floor((Σ + 1024) / 2048)). Since Σ\|*h_k*\| = 2868, a full-scale
CIC output can saturate, and a saturated output sets ``rf_error``
(:doc:`interface`, section *Error flag*). The chain runs on through the drain
with *y* [*n*] = 0 for *n* ≥ 8 *N*, so the halfband also forms *H* [*N*].
No RF sample uses it, but its saturation is flagged all the same.

FIR
~~~

The FIR runs at the output rate with ``FIR_TAPS`` programmable coefficients
*g_i* in units of 1/2048:

*F* [*j*] = sat16(floor((Σ *g_i* *H* [*j* - *i*] + 1024) / 2048)), *i* = 0 to
``FIR_TAPS`` - 1.

RF sample *j* of the line is *F* [*j*], and a saturated *F* [*j*] sets
``rf_error`` with the sample. Every output is exact in integer arithmetic, so
the reference model reproduces it bit for bit. The FIR delay line is not
cleared at line start. A fill counter instead gives a zero coefficient to
every tap that still holds a sample of the previous line, which has the same
result at about 700 fewer cells. Since release 2.1 the delay line is a ring
and each pair of products is one Booth sum (section *Release 2.1 and D4K
1.1*).

Delay memory
------------

Each channel owns a ring of 64 words (2,048 samples) in rows 64 *k* to
64 *k* + 63 of its bank's macro. The frame slot counter *f* = *n* mod 32
restarts at every line start. A bank accesses its macro at most once in four
counts, in these slots:

.. list-table::
   :header-rows: 1

   * - *f*
     - 0
     - 4
     - 8
     - 12
     - 16
     - 20
     - 24
     - 28
   * - access
     - write *k* = 0
     - read *k* = 0
     - write *k* = 1
     - read *k* = 1
     - write *k* = 2
     - read *k* = 2
     - write *k* = 3
     - read *k* = 3

The packer of channel *k* takes one sample in every count. Each byte of its
word is a shift register of its own, clocked only in the eight counts that
fill it, so byte *g* shifts while bits [4:3] of the count equal
*k* + *g* modulo 4, and the other three bytes hold. In its write slot the
packer hands over the last 32 samples, so word *q* of the channel holds
*x* [32 *q* + 8 *k* + *i*] in bit *i*, and is written to row
64 *k* + (*q* mod 64) in frame *q* + 1. A request registered in the slot's
count reaches the macro's pins in the next count and is clocked by the macro
at the end of it. Read data is registered at the macro pins one count later
and loaded into the staging buffer in the count after that, so a word read in
slot count *n_r* is usable from count *n_r* + 4.

Staging buffer
~~~~~~~~~~~~~~

The stage holds three words and a fetch index *F*, the next word to read. At
line start *F* is 0 for *k* = 0 and -1 for the other channels, the first word
that holds a sample of the line. In each read slot of frame *j* the stage
reads word *F*, and increments *F*, when both hold:

* *F* ≤ *j* - 1, so the word is written;
* *F* ≤ *q* (*p*) + 2, with *q* (*p*) = floor((*p* - 8 *k*) / 32) the word
  that holds the current read position, so the buffer has room.

The stage then outputs *x* [*p* (*n*)] in every count.

*Shortest delay.* The first sample of word *q* is taken at count 32 *q* + 8 *k*,
the word is read in frame *q* + 1 at count 32 *q* + 8 *k* + 36 and usable at
32 *q* + 8 *k* + 40. A constant delay of 40 is therefore the least that
works at every phase; the bound of 44 leaves four counts.

*Longest delay.* Word *q* is overwritten in frame *q* + 65, so it must be
read by frame *q* + 64. With the room rule the stage reads it when the read
position enters word *q* - 2, which for a constant delay *d* happens in time
when *d* ≤ 2116. The bound of 2047 keeps the delay register at 11 bits in
range and leaves 69 samples.

*Skips.* With room to spare the stage reads one word in each frame, as fast
as the channel consumes them, so a skip spends margin that only a later hold
returns. From a full buffer, the least margin, at the worst phase of the read
slot against the word boundary, is 29 samples. The bound of 24 on skips below
the running maximum of the delay keeps five samples in hand.

These figures were checked by simulating the fetch rule over every phase
(``model/stage_margin.py``), and the testbench runs the delay sweep, both
ends of the range and the skip bound (:doc:`design_review`).

Pipeline and latency
--------------------

The table counts cycles from *t0*, the cycle that carries *x* [0], for a
sample *x* [*n*] and for RF sample *j*.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - cycle
     - register loaded at the end of the cycle
   * - *n*
     - pin register of ``bs_data``
   * - *n* + 1
     - line register in ``bank_input``
   * - *n* + 2
     - packer shift; staging bit of count *n*; recursion state of count
       *n* + 1; channel fault flag
   * - *n* + 3
     - partial sum of a bank's four channels in ``bank_sum``
   * - *n* + 4
     - sum of a column's north and south bank in ``apodization_sum``
   * - *n* + 5
     - total of the four columns in ``apodization_sum``, *y* [*n*]
   * - *n* + 6 to *n* + 8
     - CIC integrators one, two and three
   * - 4 *m* + 12 to 4 *m* + 14
     - CIC combs one, two and three for *C* [*m*]
   * - 8 *j* + 19 to 8 *j* + 22
     - halfband pre-add, products, partial sums, final sum with rounding
       and saturation, giving *H* [*j*]
   * - 8 *j* + 23
     - *H* [*j*] enters the FIR delay line
   * - 8 *j* + 24 to 8 *j* + 34
     - FIR groups 0 to 7 over eight cycles, each with operand, pair-sum,
       product-sum and accumulate registers
   * - 8 *j* + 35
     - rounding and saturation into ``rf_data``

The staging register is four register stages ahead of the first integrator,
and the latency from the first sample of a line to ``rf_first`` is fixed at
36 cycles.

A bank forms its partial sum straight from the staging bits and their live
flags. A live bit adds plus or minus its channel's weight, and a bit that is
not live adds zero. Column *i* (0 to 3) adds bank 2 *i* of the north row and
bank 2 *i* + 1 of the south row, as the floorplan places them. The bank,
column and total registers are cleared at line start.

A channel fault found at count *n* is registered in cycle *n* + 2, ORed over
the bank in *n* + 3 and reaches ``rf_error`` in *n* + 4. A halfband or FIR
result out of the 16-bit range is found by the output register's load enable
and a range test on the value before saturation, and ``rf_error`` is loaded
at the same edge as the saturated value, which is the end of cycle
8 *j* + 22 for *H* [*j*] and of cycle 8 *j* + 35 for *F* [*j*]
(:doc:`interface`, section *Error flag*). The halfband output register also
loads in cycles 6 and 14, as for *j* = -2 and -1, from the chain cleared at
line start, so these loads are zero and never flagged.

Clocking
--------

There is one clock domain, ``clk``. Every register runs at 160 MHz in
``func`` and at 25 MHz in ``capture`` and ``shift``. Clock gating is the only
means of saving power, and every gate is an ``sg13g2_slgcp_1`` behind the
``clock_gate`` wrapper, with ``scan_en`` on its test input so that every
register shifts.

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - gate
     - count
     - enable
   * - bank
     - 8
     - an enabled channel in the bank from the line start to the end of the
       drain, memory test, or an SRAM access in flight
   * - bank line register (below the bank gate)
     - 8
     - line armed or running, and an enabled channel in the bank
   * - bank line count (below the bank gate)
     - 8
     - line start, running or draining
   * - bank sum (below the bank gate)
     - 8
     - line running or draining, and an enabled channel in the bank
   * - column sum
     - 4
     - line running or draining, and an enabled channel in either bank of
       the column
   * - SRAM input registers, read-data register
     - 16
     - a request in this cycle; a read two cycles earlier
   * - channel write side (packer bytes)
     - 128
     - line running, channel enabled, and the byte's quarter of the frame
   * - channel stage
     - 32
     - line running and channel enabled, or the cycle after the line
   * - staging words
     - 96
     - the stage's word load
   * - recursion update
     - 32
     - count 0, or channel open and not faulted; once after a faulted line
   * - recursion delay and excess
     - 32
     - the update enable, with line start, a hold or a skip
   * - bitstream pin register
     - 1
     - ``bs_valid``
   * - line counters
     - 1
     - line start, running or draining
   * - total and CIC integrators
     - 2
     - line running or draining
   * - CIC combs
     - 3
     - each in its own count of every fourth
   * - halfband stages
     - 5
     - each in its own count of every eighth
   * - FIR ring slots, datapath, output
     - 8 + 2
     - every eighth count, the slot under the next write pointer; line
       running or draining; an RF sample
   * - command word, parser
     - 2
     - ``cmd_ready``; a word to process outside a line
   * - staging, line fields, channel tables, coefficients (below the parser
       gate)
     - 2 + 1 + 32 + ``FIR_TAPS``
     - first and second payload word; the ``LINE``, ``CHANNEL`` or ``COEF``
       write that loads them
   * - memory-test requests and read selects
     - 1
     - ``memtest_enable``, its register, or a read in flight
   * - memory-test read data
     - 1
     - a performed read reaching the port

With ``FIR_TAPS`` at 32 the block has 465 gates (418 up to release 2.0.1). A register that is loaded on
every cycle of its gate's enable needs no hold multiplexer, which is why the
tables and coefficients have a gate each. A gate below another opens only
in cycles in which its parent is open, so the gates whose enables are rare
hang below one that is closed during a line. The tables and coefficients hang
below the parser gate, and a bank's line register and partial sum below its
bank gate, which is why the bank gate stays open from the line start edge to
the end of the drain.

The root enters at the centre of the pin window and a buffered trunk runs
north along the centre spine, with nodes at a quarter, half and three
quarters of the core's height. Each node has an east and a west branch, with
repeaters every 400 um, to the centre of each bank's registers, where the bank
gate sits, and to the centre of each shared unit's registers. Line control,
the pin register, the memory-test port, the reset synchronizer, the column
sums and the CIC share one tap at the centre of their registers, since the
tool pads each tap near the root to the banks' latency. Every level
drives 8 at most. The tool's tree builds and levels the leaves below the taps.
The SRAM clock ``A_CLK`` hangs on its bank gate through one buffer beside the
gate, so it arrives ahead of the bank's registers, which the read path and
the hold of the SRAM inputs both want. The tree's target is a lead of at
least 0.7 ns over the mean clock arrival of the bank's registers at the slow
corner, which the layout figures check (``scripts/layout_figures.py``,
``--sram-lead``) judges for every bank. Release 1.2.1 had a lead of 0.76 to
0.83 ns. Run 019 measures these leads:

.. list-table:: SRAM clock lead over the bank's registers in ns, run 019
   :header-rows: 1

   * - corner
     - bank 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - slow
     - 0.768
     - 0.738
     - 0.788
     - 0.755
     - 0.764
     - 0.772
     - 0.758
     - 0.742
   * - fast
     - 0.311
     - 0.300
     - 0.317
     - 0.304
     - 0.308
     - 0.311
     - 0.306
     - 0.301

With no line, only the trunk, the first-level gates and the command word,
line-control and memory-test enable registers are clocked, which sets the
idle power. With 8 of 32
channels open the ratio to full load is *S* + (1 - *S*) / 4, where *S* is the
share of the spine (sum, decimation chain and control) in full-load
standard-cell power. The target of 45% requires *S* < 26.7%, and the plan
keeps *S* at 25% or less. The quarter-aperture workload opens channels 12
to 19, which are banks 3 and 4.

Timing plan
-----------

The period is 6.25 ns, with 0.2 ns of setup and 0.05 ns of hold uncertainty
and 5% derates on cells and nets. Setup is judged at the slow corner and hold
at the slow and fast corners. Release 1.2.1 had 7.142 ns for the same
function, so every path lost 0.892 ns. The trial layouts of run 018 set the
budgets below. Its trial t0, release 1.2.1's RTL with the saturation flag
merged and placed and routed at 6.25 ns, gives the starting figures. Run 019
is release 2.0's sign-off of record, and its slacks are taken from the routed
layout by pairs of units, setup at the slow corner and hold at the fast
corner, from the flow's extraction, which is within a few ps of the
sign-off's. A class with no path within 1 ns of its limit is given as over
1 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - path
     - budget at 6.25 ns
     - what gains the time
     - run 019
   * - SRAM ``A_CLK`` to ``A_DOUT`` to read-data register
     - ``A_DOUT`` 5.4 to 5.6 ns derated after ``A_CLK``, which leads the
       bank's registers by 0.74 to 0.79 ns, so about 1.1 ns into the
       register
     - register at the macro pins with no logic in the path, and the clock
       tree's lead of at least 0.7 ns
     - over 1 ns
   * - bank controller to SRAM inputs
     - setup up to 0.84 ns, so about 4.4 ns from the controller's
       registers; hold on ``A_DIN`` binds at the slow corner (0.9 ns)
     - registered in the controller, delay cells for hold
     - setup over 1 ns, hold +0.073 ns at the fast corner
   * - recursion add, carry, hold or skip select, pointer update
     - one cycle, which the specification requires
     - carry chain of 17 bits and no other logic in the loop
     - over 1 ns
   * - staging bit to first integrator
     - exactly four register stages
     - one add in each stage: bank sum at *n* + 3, column sum at *n* + 4,
       total at *n* + 5
     - over 1 ns
   * - FIR multiply-accumulate
     - one cycle each for operand select, multiply, sum and accumulate
     - products added in pairs in the multiply cycle and registered as two
       30-bit pair sums
     - +0.344 ns, 29 paths, the block's worst
   * - line-start flag and count to the recursions, stages, bank
       controllers and FIR
     - one cycle from the registers in line control
     - buffer trees of the flow, no copies
     - +0.495 ns to the recursions (210 paths) and stages (46), +0.527 ns
       to the controllers, +0.585 ns to the FIR
   * - command decoder to the bank gates, mask taken in *t0* - 1
     - one cycle from the mask register to every bank gate's enable
     - one mask register, no copies
     - over 1 ns
   * - saturation flag into ``rf_error``
     - one cycle from the halfband's partial sums and the FIR's accumulator
     - none needed, the range test is the top two bits of the final sum
     - over 1 ns
   * - inputs to first register
     - ``bs_`` 2.5 ns, ``cmd_`` and ``memtest_`` 3.6 ns after the mean
       register clock arrival, so 3.55 and 2.45 ns inside the block
     - registered in the pin window
     - +0.474 ns (``memtest_enable`` into the test port's clock gate),
       the others over 1 ns
   * - last register to outputs
     - ``rf_`` and ``memtest_`` 3.2 ns, ``cmd_ready`` 3.9 ns before the
       mean register clock arrival, so 2.85 and 2.15 ns inside the block
     - driven straight from registers in the pin window
     - over 1 ns
   * - hold at the fast corner
     - 0.05 ns uncertainty, repaired by the flow with a margin of 0.1 ns
     - delay cells on the short paths between gated branches
     - +0.073 ns, the SRAM data inputs

The other pairs of units within 1 ns in run 019 are line control into
itself (+0.612 ns, the count into the ``cmd_ready`` register), line control
into the gates of the channel tables (+0.686 ns) and the halfband's products
into its partial sum (+0.686 ns). The sign-off gives +0.345 ns for the
worst setup path and +0.072 ns for the worst hold path, both in ``func``.

In trial t0 the FIR's operand registers into its four-product group sum had
-0.137 ns at placement and +0.037 ns routed, and the bank partial sums into
the total +0.211 ns at placement and +0.246 ns routed. Routed, the line-start
broadcast had +0.261 ns into the recursions (203 paths), +0.262 ns into the
stages and +0.222 ns into the bank controllers, and the recursion loop
+0.450 ns. The SRAM read path had +0.263 ns at placement with ideal clocks,
before the clock tree gives the macro its lead, and the saturation flag into
``rf_error`` +0.382 ns at placement and more than 1 ns routed.

Every output keeps release 1.2.1's cycle. Two parts of the pipeline moved
their registers to gain the time:

* The sum. Release 1.2.1 registered each channel's signed term at *n* + 3,
  added the four terms of a bank at *n* + 4 and the eight banks at *n* + 5.
  A term only selects plus or minus a weight that is static during a line,
  so the term register is gone. Each bank forms its four-channel sum at
  *n* + 3 straight from the staging bits and live flags, a column register
  adds the two banks of its column at *n* + 4, and the total of the four
  columns is *y* [*n*] at *n* + 5. The column registers sit in the spine
  behind a clock gate of their own, which opens while the chain runs and
  either bank of the column is enabled. The stage count is unchanged, so
  ``rf_first`` stays 36 cycles after the first sample. A channel fault does
  not pass the sum and still reaches ``rf_error`` at *n* + 4.
* The FIR. Release 1.2.1 added the four products of a group in the multiply
  cycle and delayed that group sum by a register ahead of the accumulator.
  The products are now added in pairs in the multiply cycle and the two
  30-bit pair sums registered, their sum is registered as the product sum,
  and the accumulator adds it as before. Each group still has four
  registers from operand to accumulator, so ``rf_data`` and its saturation
  flag load at the end of cycle 8 *j* + 35.

Run 018 also tried three changes that were not taken:

* Registered copies of the line-start flag, the run flag and the 16-bit
  count in every bank gained time at placement but cost 144 registers and
  8 clock gates. Run 019 routes these paths at +0.495 ns without them.
* Copies of the channel mask per column were not needed. The worst path from
  the mask register had +1.98 ns at placement and the bank gate enables
  +2.9 to +4.0 ns.
* The saturation flag's range test was left as it is. It is the top two
  bits of the final sum, so it ends on the sum's own carry chain. Its path
  had +0.38 ns at placement in trial t0 and more than 1 ns routed. The flag
  loads with the saturated value, so it cannot take a register of its own.

A ``LINE`` packet whose last word is accepted in cycle *t0* - 1 loads the
mask register at the end of *t0*, and a bank that the new mask enables must
have its gate open in *t0* + 1 for the edge that loads *x* [0] into its
line register. Every bank gate therefore reads the one mask register. A
copy loaded an edge later would keep the new bank's gate shut for that edge
and change ``rf_data``. The project case ``mask_replace`` covers this
(section *Verification*).

Port delays count from the mean clock arrival at the registers, which is
2.046 ns at the slow corner and 0.857 ns at the fast corner in run 019, so
the clock tree's insertion delay does not take from the budgets. They keep
their figures in ns from release 1.2.1, since the chip's other blocks and
wires do not get faster with the clock, and the part left inside the block
is what shrinks. The minimum input and output delays are 0. Ports are driven
by ``sg13g2_buf_4`` and outputs load 20 fF. In ``capture`` and ``shift`` the
period is 40 ns and every port has 10 ns.

Two inputs reach a register through logic in the pin window:
``bs_valid`` and ``memtest_enable`` also feed the ``cmd_ready`` register.
``bs_valid`` also enables the clock gate of the pin register, and
``memtest_enable`` that of the memory-test requests. No multicycle path is
used in release 2.0. The only exceptions in ``func``, besides the case
analysis of ``test_mode`` and ``scan_en``, are on ``rst_n``. Its path to the
synchronizer is bounded by a maximum delay, and its hold is not checked,
since the assertion is asynchronous. The synchronizer takes the release in
whichever cycle it lands, so the bound only keeps the pin's path to one
period. It counts from the ideal clock edge while the input delay of 3.6 ns
counts from the mean register clock arrival, so the bound is one period plus
that arrival, about 8.35 ns at the slow corner. Release 2.0 set two periods
after one period alone missed by 0.069 ns in trial t0, which the reason does
not support (design review, row H1). The derivative adds the multicycle path
of its two-cycle read (section *Derivative D4K*).

The SRAM's hold requirement on its inputs is largest at the slow corner,
where delay cells meet it. At the fast corner the same paths, from the
controller's input registers on their request gate to the macro on its bank
gate, keep the least hold slack of the block, +0.073 ns over 109 paths
within 0.2 ns in run 019. The paths into the channel tables follow from
+0.078 ns. The flow repairs hold to a margin of 0.1 ns, and routing takes a
little of it. Trial t0 had a worst hold slack of +0.078 ns.

Power
-----

The specification's ceiling on full-load power keeps the energy per RF sample
of release 1.2.1. Release 1.2.1 drew 42.35 mW in standard cells at full load
at 140 MHz, which is 48.4 mW at 160 MHz, and 5% is added for the registers and
drive that the grade adds, which gives 50.8 mW. The ratios keep their limits
of 15% for idle and 45% for 8 open channels, and the spine's share of full
load stays at most 25%. Release 2.1 and D4K 1.1 have tighter limits, given
in each level's settings (section *Release 2.1 and D4K 1.1*). The power
check (``scripts/power_ratio.py``) runs the testbench's ``idle``,
``quarter`` and ``workload`` activity at the functional period read from the
constraints, on the routed netlist with extracted parasitics. It judges the
level's ceiling at the slow corner, and both ratios and the spine share at
the slow and typical corners, and a miss at either corner fails it.

.. list-table:: Power of release 2.0 at 160 MHz, run 019
   :header-rows: 1

   * - figure
     - limit
     - slow corner, judged
     - typical corner
   * - full load, standard cells
     - 50.8 mW
     - 48.30 mW
     - 57.85 mW
   * - idle
     - 15%
     - 1.51 mW, 3.1%
     - 1.79 mW, 3.1%
   * - 8 channels open
     - 45%
     - 21.36 mW, 44.2%
     - 25.54 mW, 44.1%
   * - spine share of full load
     - 25%
     - 24.7%
     - 24.6%
   * - SRAM macros, full load
     - reported
     - 6.85 mW
     - 8.24 mW

``make power-breakdown`` parts the same figures by class and by unit.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - 6.25 ns
     - 0
     - 0
   * - ``capture``
     - 40 ns
     - 1
     - 0
   * - ``shift``
     - 40 ns
     - 1
     - 1

Every flip-flop is a mux-D scan flop (``sg13g2_sdfrbpq_1``) after the scan
swap. There are eight chains whose lengths differ by at most one, one for
each bank with a share of the spine's registers, stitched by placement from
``scan_in[i]`` to ``scan_out[i]``. ``test_mode`` bypasses the reset
synchronizer, and no chain ends on its first stage. The macros are tested
through the memory-test port, which uses their functional pins, so scan is
not needed for them. ``A_MEN`` is held low while ``test_mode`` is high, and
every ``A_BIST_*`` input is tied off with ``A_BIST_EN`` low. ``A_DLY`` is
tied high as the datasheet requires.

Reset
-----

``rst_n`` clears every register asynchronously; its release passes the
two-stage ``reset_sync``. The block has one reset, so a reset always acts on
the whole block. The cycles at which ports come out of reset, and what a
reset does to the SRAM contents and to a memory test access in flight, are
given in :doc:`interface`, section *Reset*.

Verification
------------

The testbench compares every functional output in every cycle with the
reference model, ``rf_data`` between samples included. It takes the design's
top module and delay depth as the defines ``COMO_RBF_TOP`` and
``COMO_RBF_DEPTH``, so one testbench serves both levels. Release 2.0's
twelve runs (``tb/runs.txt``) read their cases from ``tests/cases`` and the
derivative's twelve runs (``tb/runs_d4k.txt``) read theirs from
``tests/cases/d4k``, with expected outputs from the model at 4,096 samples.
``tests/cases/generate.py`` writes both folders, and its check (``--check``,
with ``--depth 4096`` for the derivative) fails unless every committed file
equals its output. Release 2.0's case files are unchanged since release 2.0.

The project adds cases of its own, each written by its own generator in
``tests/cases``, whose check (``--check``) fails unless the committed files
equal its output. In ``mask_replace``
(``tests/cases/generate_mask_replace.py``) a ``LINE`` packet whose
last word is accepted in cycle *t0* - 1 replaces the armed mask
``0x0000FFFF`` with ``0xFFFF0000``, and a second line does the reverse, so
that each half of the banks is newly enabled on the edge that takes *x* [0]
(section *Timing plan*). The derivative's copy equals release 2.0's.

``reset_tables_long`` (``tests/cases/generate_reset_tables_long.py``)
reaches changes that release 2.0's cases leave alone (section *Mutants*).
It has three parts, here with release 2.0's figures:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - part
     - what it covers
   * - holds past the longest delay
     - Every channel holds at the fastest rate from a start delay of 2016,
       1984, 1952 or 1920, whose lowest five to seven bits are clear, with
       its start depth beyond the start delay, so that it adds terms before
       the delay passes 2047. The channels fault at 32 distinct counts from
       2112 to 2404. A delay register that sets a wrong bit on a hold
       passes 2047 early and faults its channel early, which drops the
       channel's last terms and, for the first channel, moves ``rf_error``.
   * - a line past the position's range
     - A line of 533 samples with delays of 44 + *c*, so that every channel
       reads positions past 4096 + 8 *k*, from which only the line count
       tells their sign. The generator checks that the bits read there
       change ``rf_data``.
   * - tables and coefficients after a reset
     - Every channel's table in range and every coefficient at 900 or more
       in magnitude before a reset. After it, each channel alone, enabled
       without its ``CHANNEL`` packet, must fault at count 0, and a line of
       56 samples with no ``COEF`` packet must give zero in ``rf_data``. The
       generator checks that any one coefficient kept over the reset would
       change ``rf_data`` in that line.

The case has 9,433 cycles and runs in about 0.6 s. The derivative's copy
(``--depth 4096``) has the same parts at the derivative's bounds: holds past
4095 from start delays of 3968 to 4064, a line of 1,045 samples past count
8192, and start delays with bit 11 set before the reset, in 15,577 cycles.

The testbench runs both cases by name like any other case, in three places:

* the sign-off runs them as an extra bench beside the twelve runs at each
  level, so that coverage and the mutation check count them;
* ``make added-cases`` runs them on the RTL at the functional period and
  checks the case files against their generators;
* ``make added-cases-fault`` loads the bank gate's mask a cycle late in a
  copy of the RTL, which ``mask_replace`` must catch while the run that
  holds ``first_line`` passes. ``reset_tables_long`` must only pass on the
  unchanged RTL.

``delay_midrange`` (``tests/cases/generate_delay_midrange.py``) belongs to
the derivative alone, since it needs delays above 2047. Three lines of 16
samples enable every channel: constant start delays of 2048 to 2091, the
fastest holds from 2047 - *c* past 2048, and about twenty skips from
2048 + *c* / 2 to below 2048 within the skip bound. No line faults. The
generator checks that a delay register without bit 11 faults every channel
in each line, at count 1 or where its holds reach 2048. The case has 925
cycles, and the derivative's sign-off runs it in the same extra bench.

Both checks and the gate-activity check below take the defines and the case
folder of the level from its design description.

``fir_taps_40`` and ``fir_taps_56`` (``tests/cases/generate_fir_taps.py``,
in ``tests/cases/fir_taps``) hold the FIR lengths with an odd number of
multipliers to the model, each with the model at its length. The testbench
runs each on ``como_rbf_taps`` (``tests/fir/como_rbf_taps.sv``), a top that
builds ``como_rbf`` at 2,048 samples with the length of the define
``COMO_RBF_FIR_TAPS``. Each case has three lines of ``FIR_TAPS`` + 32
samples over all 32 channels:

* a step, each channel at weight 15 and delay 44 on all ones, with taps
  ``FIR_TAPS`` - 8 to ``FIR_TAPS`` - 1 at 256 and the others at zero, so
  that the RF samples are zero up to sample ``FIR_TAPS`` - 4, follow the
  step from the next and hold 30720 over the last 16;
* random tables, coefficients over the whole 12-bit range and random
  bitstreams;
* the step's tables with random coefficients and the last eight at 2047 and
  -2048, on all ones for half the line and random bits after, which takes
  35 and 57 RF samples to a bound.

The generator checks that the RF samples of each line equal the model's sum
and that the last eight taps change some of them (31 to 34 in each line).
``make fir-taps`` runs both cases on the RTL and checks their files against
the generator, and ``make fir-taps-fault`` runs them on a copy of the RTL
whose product sum leaves out the last pair sum, where each must fail on
``rf_data``. The cases are not among the sign-off's runs, which build the
design at 32 taps.

Runs of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The derivative's runs are release 2.0's twelve, with ``first_line_long``
run after ``first_line`` and ``skip_bound_long`` after ``skip_bound``.
Fourteen of its cases are release 2.0's cases, whose delays stay within 44
to 2047 and which use no memory-test traffic. The generator writes them
again at 4,096 samples and fails unless they equal release 2.0's files byte
for byte, which is row Q1 of the design review on these streams. Six cases
are the derivative's own:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - case
     - what it covers
   * - ``delay_sweep``
     - Constant delays of 44 to 75, so that every channel sees all 32
       phases at the short end with the later read. Delays of 4064 to 4095
       in one line, all 32 phases at the long end, each start delay with
       bit 11 set. A channel that holds from 4062 past 4095 after it has
       added terms, and in lines of their own a start delay of 43, a start
       delay of 0, a skip to 43 and a hold to 4096, each faulted and
       flagged in *t0* + *n* + 5.
   * - ``first_line_long``
     - The first line after reset with delays of 44, 4095, 45 + *c* and
       4048 + *c* across the channels *c*, a second line over the rows of
       the first, and the first line again after a second reset. A last
       line of 1,100 samples takes the read positions past 8,192, beyond
       which only the line count tells their sign (section *Staging
       margins*).
   * - ``skip_bound_long``
     - The skip bound at the longest delay. Channels skip at the fastest
       rate from a settled buffer to exactly 24 below a peak of up to 4095,
       at eight phases, or hold up to 4095 and then skip 24 at the end of
       the line. One skip more faults a channel in each of two lines. In a
       last line every channel skips once past the bound at a count of its
       own, so that a channel whose fault is missed keeps adding terms.
   * - ``recursion_bounds``
     - Release 2.0's recursion bounds with 4095 as the longest delay. Skips
       to 43, a return from 43 to 44 in the next count and holds past 4095
       from odd start delays fault the channels at 32 distinct counts. A
       line that ends 18 below its peak is followed by one that skips 12
       and then holds, so that the excess restarts from zero.
   * - ``reset_midline``
     - Release 2.0's resets in mid-line and drain and its test accesses from
       cycle *r* + *k*, with two test accesses to one macro two cycles
       apart.
       After a further reset, each channel in turn is enabled for a
       one-sample line without its ``CHANNEL`` packet and must fault at
       count 0, since reset leaves its start delay at zero (:doc:`interface`,
       section *Reset*). Before that reset every channel held a table in
       range with bit 11 of its start delay set, so a table register that
       kept its value leaves the channel unfaulted. A line with no ``COEF``
       packet after the reset must give zero in ``rf_data``.
   * - ``memtest``
     - All 512 rows of every macro, written and read back with the macro
       changing in every cycle, so that requests come back to back to
       different macros. Walking ones and zeros on the data and the nine
       address bits, a write and read of one row in one request, and a read
       two cycles behind a write with another macro between. A read and a
       write right behind an access to the same macro are ignored and set
       ``rf_error`` two cycles later, and so is every second one of reads
       to one macro in every cycle. Then release 2.0's exit,
       armed and line steps, with read data checked in *t* + 6. Test
       accesses from the line's first cycle to the drain's last but one
       are ignored, among them writes in every count from 32 on, which
       meet the line's read slots, and one in the drain's last cycle is
       performed.

Release 2.0's cases that stay in range are also run unchanged on the
derivative's RTL, each against release 2.0's own expected outputs
(``scripts/added_cases.py`` with release 2.0's case folder and the
derivative's design description). All fourteen and ``mask_replace`` pass,
which shows row Q1 on the RTL beside the generator's comparison on the
model.

Mutants
~~~~~~~

The mutation check draws 30 changes of the RTL over all modules and 20 in
the control logic, and the sign-off's bars are 26 and 14 caught. The table
gives the draws of releases 2.1 and D4K 1.1 (run 024, RTL of commit
``eb51d8b``) with each level's extra bench, and in parentheses with the
design's own bench alone, which a release is judged on:

.. list-table:: Mutants caught, releases 2.1 and D4K 1.1 (all of 30, control of 20)
   :header-rows: 1

   * - draw
     - ``como_rbf_160``
     - ``como_rbf_d4k``
   * - default (seed 0, the sign-off's)
     - 27 (27), 15 (15)
     - 29 (29), 18 (18)
   * - seed 1
     - 25 (24), 19 (19)
     - 29 (29), 19 (19)
   * - seed 2
     - 29 (29), 19 (18)
     - 27 (27), 20 (20)
   * - seed 3
     - 24 (23), 19 (19)
     - 27 (26), 20 (20)

Every draw of the derivative meets both bars. At ``como_rbf_160`` the draws
of seeds 1 and 3 fall below the bar over all modules, because each of their
remaining survivors is a change that no port can show (below). The sign-off
judges the default draw, which meets both bars at both levels. At
``como_rbf_160`` the extra bench adds one catch to each of seeds 1 to 3:
bit 4 of channel 27's delay stuck at 1 in the hold increment, and the
line-count term of the stage's valid test stuck at 0 in channels 8 and 13,
all three by ``reset_tables_long``. Release 2.0.1's draws (run 021) caught 26, 25, 29 and 24 of 30
at ``como_rbf_160`` and 29, 28, 26 and 26 at ``como_rbf_d4k``. A second run
of seed 1 at ``como_rbf_160`` on the same RTL caught 24 of 30: the
sign-off set the recursion's fault flag without its reset aside by its own
rule in one run and counted it a survivor in the other, so the figures of a
draw can differ by one between runs.

Four survivors of the same draws, taken before the cases below were added,
had a port that could show them, and the derivative's cases now catch them:

.. list-table:: Survivors answered with a case, derivative
   :header-rows: 1
   :widths: 50 50

   * - change
     - caught by
   * - channel 26's table register without its reset
     - ``reset_midline``, a channel enabled after reset without its
       ``CHANNEL`` packet
   * - bit 4 of channel 27's skip excess stuck at 0
     - ``skip_bound_long``, every channel one skip past the bound
   * - line control's idle state without its running term, so that test
       accesses are taken in a line
     - ``memtest``, test accesses in a line and its drain
   * - a bank's test request stuck at 1 in its SRAM write enable
     - ``memtest``, test writes in a line, which turn its slot reads into
       writes
   * - bit 11 of channel 23's delay register stuck at 0 (seed 3, release
       D4K 1.1)
     - ``delay_midrange``, start delays of 2048 to 2091, which a delay
       register without bit 11 faults at count 1, ``rf_error`` in cycle 181

Every other survivor is one of the changes below. No port can show them,
because the changed value is always replaced before it is used, reaches only
bits that :doc:`interface` leaves unspecified, or acts only in test mode, so
no testbench run can catch them:

* The packer word without its reset. The packer is not cleared between lines
  either, and its earlier content reaches only the bits that hold samples
  from before the line in the first word that a line writes for the channel.
  The stage never makes those bits live, since their read position is below
  zero, and the interface leaves them unspecified when they are read through
  the memory-test port.
* A staging word without its reset. The staging words keep the last line's
  data at line start as well. A bit is live only when its read position is
  at least zero and its word was loaded in this line, as the stage's
  assertion on landed words checks.
* The stage's fetch index without its reset. It is loaded at line start.
  Before that load it feeds only the fetch, whose read slot is never count 0,
  and the staging bit of count 0. That bit is never live, because a bit is
  valid at count 0 only for a start delay of 0, which faults the channel.
* The recursion's excess counter without its reset. Count 0 takes the
  excess as zero and loads the register, so an earlier value is never read.
  The counter of a disabled channel has no effect, because the channel's
  fetch, terms and fault are all masked.
* The halfband's even delay line without its reset. It is cleared at every
  line start, before the partial sum first reads it in count 3.
* The halfband's inner partial sum without its reset. It is loaded in every
  count 8 *i* + 3 of a line, and the output register reads it only in the
  count after each load.
* The halfband's partial-sum gate open in every count of a line (its phase
  term stuck at 1). The output register and the saturation flag read the
  partial sums only in the count after the intended load, which still
  loads them, and every other load is replaced before the next read.
* A column register of the bank sums clocked in a line although neither of
  its banks is enabled (the enable of one bank stuck at 1 in its gate). It
  then loads the sum of two bank sums that hold zero, as it does already.
* A packer's enable, its channel-mask term, or the enable of one of its
  byte gates, stuck at 1. The packer then also shifts while the bank clock
  runs outside the channel's own lines, and every write of the channel's
  line comes after its count 0, so the changed bits are again those of
  samples from before the line.
* The recursion's excess not lowered by a hold. Within a line the rate is a
  saturated linear ramp, so the carries change direction at most once, and no
  skip follows a hold that lowers the excess. The excess is only compared
  with 24 and only rises with skips, so keeping its peak (24 at most, since
  25 faults either way in the same count) changes no fault.
* The start depth left out of the recursion's update enable. At count *S*
  the aperture's own term enables the update unless the channel is already
  faulted, which before the aperture opens needs a start delay below 44. That
  channel stays faulted to the end of the line either way, and only its
  masked hold and skip differ.
* The FIR's product sum without its reset. It loads the sum of the pair
  sums, which keep their reset, at the first edge of a line's datapath
  clock, at the end of count 0. A stale value therefore enters the
  accumulator only in count 0 and is dropped when the accumulator restarts
  in count 1, while ``rf_data`` first loads from it in count 33.
* A slot of the FIR's delay line without its reset. The delay line keeps an
  earlier line's samples at line start as well. The fill counter is cleared
  by reset and at line start and counts the shifts since, and every tap that
  it has not reached gets a zero coefficient, whose Booth rows are zero
  whatever the sample. A stale sample moves one tap on with each shift, as
  the count does, so it never meets a coefficient other than zero.
* The stage's live flag without its reset. A stale 1 opens the stage gate by
  itself, so the flag falls at the first bank clock edge after reset, and the
  bank sum first reads it in count 1 of a line.
* The stage gate's line and channel terms stuck at 1. The stage registers
  then also load outside the channel's lines, but the live flag loads 0 there
  as it holds already, the fetch index changes only at line start or with a
  fetch, and the position is reloaded in count 0.
* A bank's SRAM read enable stuck at 1 at the macro. The controller's own
  read flag still decides when the read-data register loads. With ``A_MEN``
  low the macro does nothing, and a write also drives the written word on
  the macro's output (write-through), which changes the output only at the
  edge of a capture, which takes the old value, or while nothing reads it.
* A bank's SRAM input-register gate enabled in every cycle (the request stuck
  at 1). The input registers then load in every cycle of the bank clock, with
  neither a write nor a read outside the slots and test accesses, and the
  memory-enable register keeps ``A_MEN`` and the bank gate on. The macro's
  simulation model treats ``A_MEN`` high with ``A_WEN`` and ``A_REN`` low as
  no access, so the rows and the read data are unchanged. The bank clock then
  runs while the block is idle, which costs power but changes no port.
* A bank gate enabled in every cycle (its enable, or a term of it such as
  the read-pending flag, stuck at 1), or outside lines whenever the armed
  mask has a channel in the bank (the bank's chain enable, or its
  line-start term, stuck at 1). Every gate below it keeps its own enable,
  so only the registers that sit on the bank clock itself are clocked more
  often: the bank's line-start and run flags, each recursion's line-start
  flag, the memory-enable, read-pending and data-ready registers (and in
  the derivative the register of the read's second cycle), which then
  reload the values they hold, and the SRAM clock, with ``A_MEN`` low. A
  stuck chain enable also opens the bank's count gate, so the bank's count
  copy loads line control's count plus one outside lines. There every
  reader of the copy is masked by the bank's run flag, which stays low,
  and the copy loads 0 on the line-start edge. It costs power but changes
  no port.
* The stage's written test stuck at 1 in a channel with *k* of 1 to 3
  (channel 31). Such a stage starts every line with its fetch index at word
  -1 and fetches at most one word a frame, so in the read slot of frame *f*
  the index is at most *f* - 1 and the test always holds. Only a stage with
  *k* = 0 starts at word 0, where the test holds back a fetch in frame 0.
* The stage's written test without the sign of the frame lead. A fetch needs
  room, which allows a word at most two past the word of the read position,
  and with a delay of at least 44 that word is never later than the current
  frame. The frame lead is therefore never negative, and only its test
  against zero takes effect.
* The recursion's update gate opened in a line while the channel is faulted,
  in place of once after the line (its line term inverted). The faulted
  channel's registers then change only while its fetch, terms and fault are
  masked. Its fault flag stays set after the line. Count 0 of the next line
  ignores it and loads the flag again at its end, before line control first
  reads the flags in count 1, or the channel is disabled and its flag is
  masked.
* A macro's ``A_MEN`` inverted at its pin. The macro then takes each access
  one edge late and repeats it at every later edge of the bank clock until
  the next request, with the same row, data and enables. In the derivative
  the read data is still there at the capture edge in a simulation without
  delays, so no port changes, but the read assertions of the gate-activity
  check fail (below).
* At 2,048 samples, a test request with neither a write nor a read taken as
  an access. The bank's input registers then load with both enables low,
  which the macro treats as no access, and no read data is due.
* The derivative's register of the read's second cycle without its reset. A
  stale 1 after reset opens the bank gate for one edge, at which the
  register loads 0, and the read-data register and a staging word load once.
  That staging word was not loaded in a line, so none of its bits is live,
  and the memory-test port shows read data only for its own reads.
* The reset synchronizer's bypass input (``rst_n``, which its output takes
  only while ``test_mode`` is high) inverted or stuck at 1. Every functional
  run holds ``test_mode`` low. The scan shift check drives that path on the
  netlist, and a bank whose reset stayed asserted while the chains shift
  would fail it.

Four more survivors of release 2.0's draws in run 021 lie outside the
reach of release 2.0's cases, which stay as released. ``reset_tables_long``
catches three of them at ``como_rbf_160``, and the fourth changes no port:

.. list-table:: Survivors of release 2.0's draws answered with a case
   :header-rows: 1
   :widths: 45 55

   * - change (draw)
     - outcome with ``reset_tables_long``
   * - bit 4 of channel 27's delay stuck at 1 in the hold increment
       (seed 1)
     - caught by the holds past the longest delay, ``rf_data`` in cycle
       2491
   * - coefficient 27 without its reset (seed 2)
     - caught by the line without a ``COEF`` packet after the reset,
       ``rf_data`` in cycle 9247
   * - the line-count term of the stage's valid test stuck at 0 (seeds 2
       and 3, channels 8 and 13)
     - caught by the line past the position's range, ``rf_data`` in cycle
       7050
   * - the stage's written test stuck at 1 in channel 31 (seed 3)
     - survives, since no port can show it (see the list above)

Scan can show the missing resets on the netlist. The scan shift simulation
applies a reset pattern for them. It shifts ones into all eight chains, holds
the clock low, pulses ``rst_n`` low for three cycles with ``test_mode`` high
and shifts the chains out. Every flip-flop must then read 0, and a flip-flop
whose reset pin is tied off fails the check.

The sign-off's testbench may only drive and observe the ports, and its
mutation check removes assertions, so neither can see the stuck gate
enables. They are covered by the project's gate-activity check
(``make gate-activity``). It replays every case of the level on the RTL in
a testbench of its own, which reads each bank's gate enables inside the
design and asserts in every cycle after reset:

* A bank gate is open only from a line start to three cycles after the end
  of its drain, or in the four cycles after a cycle with ``memtest_enable``
  high (the enable register and a test access in flight).
* During a line, a bank gate is open only if the line's channel enable mask
  has a channel in the bank, or in memory test as above.
* A bank's request gate is open only in a count of a line that is a multiple
  of four, with an enabled channel in the bank (section *Delay memory*), or
  in the cycle after a test access to that bank is requested at the port
  (:doc:`interface`, section *Memory-test port*).

In the derivative both windows of the bank gate are one cycle longer, for the
read's second cycle. The same testbench also checks the two-cycle read
(section *Two-cycle read*) in every cycle of every case. Each read-data
register must load exactly on the second edge after the edge that clocks a
read into its macro and on no other edge, and no access may reach that macro
at the edge between. In release 2.0 the register must load on the first
edge after the read.

Its fault run (``make gate-activity-fault``) plants faults in copies of the
RTL, each of which must fail at least one run:

.. list-table:: Gate-activity faults, derivative
   :header-rows: 1
   :widths: 40 60

   * - fault
     - runs failed
   * - bank gate enable of bank 2 stuck at 1
     - 21 of 21
   * - bank 0's gate open outside lines while the mask has a channel in it
       (the chain enable's line-start term stuck at 1)
     - 19 of 21
   * - request of bank 6 stuck at 1
     - 21 of 21
   * - bank gate that ignores the mask
     - 7 of 21
   * - ``A_MEN`` of bank 6's macro inverted
     - 19 of 21, by the read assertions alone
   * - read-data register that loads on the first edge after a read
     - 20 of 21, by the read assertions alone

The stuck enables and the inverted ``A_MEN`` are changes that the mutation
check draws. At ``como_rbf_160`` the same faults, the read fault aside,
each fail at least 6 of the 19 runs. The read fault is run alone
(``--read-fault``). In a simulation without delays the macro's
data is already on ``A_DOUT`` at the early edge, so every port keeps its
expected value and only the read assertions fail. On the netlist the gate
enables and the read-data registers rest on the equivalence check against
the RTL, since no scan capture pattern is applied for them.

Size
----

The first synthesis counted the cells and estimated the spine's share of
full-load power for each allowed ``FIR_TAPS``:

.. list-table::
   :header-rows: 1

   * - ``FIR_TAPS``
     - cells
     - without buffers and ties
     - flip-flops
     - spine share
   * - 32
     - 46,070
     - 41,761
     - 11,491
     - 20.0%
   * - 40
     - 47,404
     - 42,816
     - 11,772
     - 24.7%
   * - 48
     - 48,856
     - 44,153
     - 12,052
     - 20.9%
   * - 56
     - 50,290
     - 45,452
     - 12,332
     - 21.3%
   * - 64
     - 51,737
     - 46,782
     - 12,616
     - 26.0%

Every size lies well above the planned 32,000 placed cells. The plan had left
out the 2,016 flip-flops of the channel tables, and a channel maps to about
870 cells against the 750 planned. ``FIR_TAPS`` is therefore 32, the size
nearest the plan, which also keeps the spine share under its 25% budget, and
the planned size is corrected to what the layout places (about 55,000 cells
with buffers, ties and the clock tree) rather than cutting the function. The
spine shares are estimates with a fixed switching activity and carry about
1.5 mW of noise between netlists; the run record of the first synthesis in
``runs/`` gives the method.

Release 2.0 synthesizes to 46,974 cells with 11,399 registers and places
62,134 cells at 58.37% utilization, in the core of release 1.2, which
synthesized to 46,176 cells and placed 58,816. The placed cells include 710
spare cells and their 224 tie cells. The table gives the placed cells and
registers by unit as the power breakdown counts them, with registers, clock
gates and tie cells by their RTL path and every other cell in the unit that
most of its loads belong to. Release 1.2's figures are those of its layout
of record (run 015), and release 2.0's those of run 019.

.. list-table:: Placed cells and registers by unit
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - unit
     - cells, release 1.2
     - registers
     - cells, release 2.0
     - registers
   * - bitstream input
     - 94
     - 33
     - 91
     - 33
   * - channel packer
     - 2,126
     - 1,024
     - 2,117
     - 1,024
   * - focus recursion
     - 15,793
     - 1,600
     - 17,640
     - 1,600
   * - channel stage
     - 18,556
     - 3,872
     - 18,799
     - 3,872
   * - bank controller
     - 2,880
     - 616
     - 2,848
     - 616
   * - delay memory
     - 527
     - 0
     - 561
     - 0
   * - bank line register
     - 88
     - 32
     - 95
     - 32
   * - bank sum
     - 1,307
     - 120
     - 1,168
     - 56
   * - apodization sum
     - 338
     - 10
     - 367
     - 42
   * - CIC
     - 771
     - 144
     - 798
     - 144
   * - halfband
     - 3,018
     - 540
     - 3,142
     - 540
   * - FIR
     - 6,193
     - 739
     - 7,188
     - 769
   * - command decoder
     - 364
     - 139
     - 379
     - 139
   * - channel tables
     - 3,849
     - 2,016
     - 4,044
     - 2,016
   * - FIR coefficients
     - 862
     - 384
     - 878
     - 384
   * - line control
     - 347
     - 40
     - 329
     - 40
   * - memory test port
     - 578
     - 90
     - 555
     - 90
   * - reset
     - 15
     - 2
     - 9
     - 2
   * - top-level glue, spare and tie cells
     - 1,107
     - 0
     - 1,125
     - 0
   * - antenna cells
     - 3
     - 0
     - 1
     - 0
   * - placed cells
     - 58,816
     - 11,401
     - 62,134
     - 11,399

Most of the 3,318 added cells are in the recursions (+1,847) and the FIR
(+995), whose adders and multipliers are built faster and larger at the
shorter period. The bank sums lose their 64 term registers, the columns add
32 and the FIR's second pair sum 30, so release 2.0 has two registers fewer.

Floorplan
---------

The die is 2:1 with the long side south. The core is sized from the first
synthesis at 53% utilization (standard cells, counted as scan flip-flops, and
macros over the core area) and frozen with the RTL: the die is 2388.96 by
1194.48 um and the core 2365.92 by 1171.80 um.

The macros (416.64 by 118.78 um, pins on one long edge, Metal1 to Metal4
blocked) sit in two rows along the long edges with their pins facing the
central band. The north row lies at the north core edge in orientation N,
the south row at the south core edge in orientation FS. Each row has a west
and an east pair. Column *j* (0 to 3, west to east) holds bank 2 *j* in the
north row and bank 2 *j* + 1 in the south row, so the channels run west to
east in element order. The logic of each bank, with its four channels'
tables, is placed in front of its macro's pins, in the half of the central
band on its macro's side and as wide as the macro. The centre spine between
the pairs holds the port registers, the command decoder, line control, the
sum tree, the CIC, the halfband and the FIR. The pin window lies in the gap
between the south pairs. Global placement holds each unit to its region;
gates that synthesis leaves without a unit's name join the unit of most of
their neighbours, and the regions are lifted before the repairs.

No signal has to cross a macro, so Metal5 and TopMetal1 over the macros serve
the power grid. Signals route on Metal1 to Metal5 and TopMetal1; TopMetal2
belongs to the chip grid and is never used.

Spare cells
~~~~~~~~~~~

The base layers carry spare cells, so that a late change of a few tens of
gates can be made on the metal and via masks alone. The mix follows what such
a change is built of: two-input NAND and NOR gates and inverters for most
control terms, AOI21 and OAI21 for and-or terms in one stage, XOR2 and XNOR2
for compares, MUX2 for a select on a data bit, ``sg13g2_buf_1`` for hold
delay and local fanout, ``sg13g2_buf_4`` for a long wire or a wide fanout, and
a reset flip-flop (``sg13g2_dfrbp_1``) for a new state bit. All are the
smallest drive of their kind but the strong buffer. A full cluster holds two
strong buffers, so that one change can drive two long nets from it.

.. list-table::
   :header-rows: 1

   * - cluster
     - where
     - count
     - cells in each
   * - light
     - a grid of 4 columns by 5 rows over each pair of banks' half of the
       central band (``west_r<row>_c<col>``, ``east_r<row>_c<col>``)
     - 40
     - NAND2, NOR2, INV, AOI21, OAI21, XOR2, MUX2, BUF4 (8)
   * - full
     - a grid of 3 columns by 6 rows over the spine (``spine_r<row>_c<col>``),
       which holds the port registers, command decoder, line control, sum,
       CIC, halfband and FIR
     - 18
     - 2 NAND2, 2 NOR2, 2 INV, AOI21, OAI21, XOR2, XNOR2, MUX2, BUF1,
       2 BUF4, DFFR (15)
   * - full
     - at the centre of each bank controller's cells after global placement
       (``bank<b>``)
     - 8
     - as above (15)

That is 710 spare cells, about 1.1% of the placed cells, and 224 tie cells.
The spine holds 270 of them (38%) on 32% of the standard-cell area, since most
of the block's control logic sits there. Release 1.2 had one strong buffer in
each full cluster and 684 spare cells. The grids are spread by rule, not by
any known change: no point of a grid's cell is more than 144.5 um from its
cluster, and the project's spare check fails when any point of the
standard-cell area, outside the macros and their halos, lies more than 150 um
from the nearest placed cluster. An instance is named
``spare_<cluster>_<kind>_<n>``, such as ``spare_spine_r2_c1_nand2_0`` or
``spare_bank3_dfrbp_0``, and its tie cells ``spare_<cluster>_tie_<n>`` with
the nets ``spare_<cluster>_tie_<n>_net``.

The flow makes the spares right after global placement and lays each cluster
out as a block of rows about 24 um wide at its point. Every input goes to a
tie-low cell of its cluster, shared by up to 8 pins (the kit's fanout limit),
and every output stays open. The spares, their tie cells and the tie nets are
dont_touch, so that the repairs, the clock tree and the hold repair leave them
as they are; detailed placement legalizes them and then fixes them (FIXED in
the DEF) before the clock tree. A spare flip-flop has its clock, data and
reset pins tied low, so it holds 0 and draws no clock power. It is a plain
flip-flop, made after the scan swap, and the chains take only scan flip-flops,
so it stays out of them until a change uses it. A change that uses one joins
it to a chain in the same change and keeps the chains within one flip-flop of
each other.

The spares drive nothing, so the sign-off's equivalence check compares the
same registers and outputs as without them, and its structure check needs no
entry for them. The project's checks of the placed design leave out the
spare flip-flops by name and no others: the tool check's list of unclocked
register pins may hold their clock pins, and the floorplan check counts them
apart from the scan flip-flops and asks that each one's clock sits on a tie
cell. Their inputs never switch, so the power check counts only
their leakage, and the power breakdown reports them, with their tie cells, as
a class of their own. ``make spare-report`` counts the spares by kind and
cluster region and those in use (any output connected), checks that each
planned spare is in the layout, fixed and of its planned cell, gives the
farthest point of the standard-cell area from a cluster, and draws where they
sit.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change of the function after the base layers are frozen can be made on the
metal and via masks alone, from the spare cells, by scripted stages on the
routed database. Release 1.2.1 was such a change of release 1.2, the
saturation flag, signed off at a level of its own (``como_rbf_eco``).
Release 2.0 has the flag in its RTL and a layout of its own, so that level
was retired with the 140 MHz level. Releases 1.2 and 1.2.1 rebuild from
commit ``c0256e1``.

The scripts stay for the next change of release 2.0: ``flow/eco_patch.py``,
``flow/eco_timing.tcl``, ``flow/eco.tcl``, the Makefile's ``eco`` targets,
``scripts/eco_cases.py`` and ``scripts/gds_diff.py``. Such a change stands in
a folder ``eco/<change>`` with its patches for ``patch -p1`` against the tree
(RTL, model and its tests, testbench with ``design.json`` and its runs, and
the case generator with its cases) and its settings (the base's flow folder
as the copy sees it, the checksum of the base's GDS and the spare kinds that
the patch is mapped onto). It has its own sign-off level, configured in
``signoff/como_rbf_160_eco.toml``, which includes release 2.0's configuration
and so the same limits file. ``make`` runs the change from committed files
alone, so no history of the repository is needed. ``make eco-final`` runs
these stages:

#. The tree is copied to ``build/eco/<change>`` without ``build/`` and the
   repository's own files, and the patches are applied without fuzz. The
   copy's limits file must equal the tree's.
#. ``base``: the tree's final layout must match the base's GDS checksum.
#. ``synth``: the copy's RTL is synthesized, and the change's equivalence
   check compares with this netlist.
#. ``eco_patch``: both netlists are simulated from the same register and
   input values in functional mode, and the register inputs, gate enables,
   macro inputs and outputs that differ are the points to change. Each
   point's new cone is walked back to nets of the base that carry the same
   function, and the gates in between form the patch. Synthesis maps it onto
   the spare kinds with the arrival times of the base at the slow corner,
   each gate goes to a near free spare of its kind, and spare
   ``sg13g2_buf_4`` cells drive the long nets. The script fails unless every
   point of the edited base equals the new netlist.
#. ``eco``: the edits on the routed database. Used spares leave their tie
   nets, only the nets whose pins changed are routed again, and the metal
   fill is laid again. The stage fails if any cell was added, removed,
   moved, resized or turned.

The final stage, extraction, timing and the picture then run in the copy as
for any layout. The change's level adds a ``[frozen]`` table against the
base's final DEF (ports, base layers with every cell and its place, pins,
pin order, outline, TopVia2 and TopMetal2) and goals that allow no cell
added, removed, resized or moved and a bounded count of nets routed again.
Release 1.2.1 routed 49 nets again. ``make signoff`` then signs off the
change's level in its copy, with its own checks, ``make mask-diff`` (only
the metal and via layers from Metal1 to TopMetal1 and their fill may differ
from the base's GDS) and ``make eco-cases``, which holds the copy's cases to
the tree's. Every case of the tree must keep its stimulus byte for byte. The
rule for the expectations is still release 1.2.1's, under which they may
differ only in ``rf_error``, only by setting it, and only in cycles in which
the copy's model has flagged a saturation, so the next change must state its
own.
``make eco-cases-fault`` plants faults in copies of the cases that the check
must find.

Changes with registers
^^^^^^^^^^^^^^^^^^^^^^

The stages build combinational patches only: a change that needs a new
register stops in ``eco_patch``. Such a change would take the spare
``sg13g2_dfrbp_1`` of the nearest full cluster (26 in all, one in each spine
cluster and beside each bank controller), with these edits beyond those
above:

* Its clock pin leaves its tie net for the clock net of the registers that it
  joins: the output of their gate, or a leaf net of the tree below that
  gate. The tree's skew is then timed again at that leaf, and the flip-flop's
  hold is repaired with spare ``sg13g2_buf_1`` cells where needed. A register
  with an enable takes a spare MUX2 on its D input, since no spare clock
  gate exists.
* Its reset pin leaves its tie net for the synchronized reset net of the
  registers beside it, so that it clears with them, and its D pin takes the
  patch's output.
* It is a plain flip-flop, so scan needs a spare MUX2 in front of D with
  ``scan_en`` on its select and the chain's previous element on its other
  input. It joins one of the shortest chains at the link nearest to it, so
  that the eight chains stay within one flip-flop of each other, and the
  chain list that the scan shift simulation reads gains it.

None of this is scripted.

Power grid
~~~~~~~~~~

Metal1 rails feed the cells and join the TopMetal1 straps through via stacks,
and the straps are the block's supply pins for the chip's TopMetal2 grid.
Metal5 stripes over each macro join its Metal4 pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) and the straps above. Metal5 stripes across the
core would block the other net's rail vias, so the core has none. The strap
pitch of 205 um is set by the need for two straps of each net over every
macro. The drop limit of 3% of 1.08 V on each rail alone would allow straps
about 706 um apart at the specification's full-load ceiling of 50.8 mW in
standard cells at the slow corner. Release 2.0 draws 48.30 mW there
(run 019), so the pitch keeps more margin than derived. The derivation
stands in the flow settings, and the static drop itself is sign-off's
figure, 2.55 mV (0.21%) in run 019.

Fill
~~~~

Every free site holds a fill cell without decoupling capacitors. Metal1 to
Metal5 and TopMetal1 get metal fill after routing, to the kit's density
rules, with shapes of 1 to 5 um on a side in steps of 0.5 to 1 um, 0.45 um
from wires and 0.5 um apart. Release 2.0's layout left Metal2 at 34.63% of
the die with the earlier sides of 1, 2, 3.5 and 5 um, under the kit's global
minimum of 35%, and the finer steps fill the gaps between its wires (run
019). TopMetal2, and the Activ and GatPoly fill, belong to the chip's fill.
The fill is floating and is left out of the extraction, as sign-off leaves
it out.

Derivative D4K
--------------

The derivative ``como_rbf_d4k`` holds 4,096 samples of delay per channel,
for probes steered to wide angles, and is release 2.0 in everything else:
the clock, the function, the command stream, the ports and the floorplan's
topology. It is built and signed off beside release 2.0 from the same RTL.
The delay depth is the parameter ``DELAY_SAMPLES`` of ``como_rbf`` and of
the units that depend on it (section *Units*). The top module
``como_rbf_d4k`` instantiates ``como_rbf`` with 4,096 as ``u_core`` and
names every hand-off view, so that its views never meet release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 2.0
     - derivative
   * - macros
     - eight ``RM_IHPSG13_1P_256x32_c2_bm_bist``, 118.78 um high
     - eight ``RM_IHPSG13_1P_512x32_c2_bm_bist``, 191.34 um high
   * - ring of a channel
     - 64 words, rows 64 *k* to 64 *k* + 63
     - 128 words, rows 128 *k* to 128 *k* + 127
   * - delay range, *D0* and *d*
     - 44 to 2047, 11 bits
     - 44 to 4095, 12 bits
   * - read data registered
     - at the end of *n_r* + 2
     - at the end of *n_r* + 3 (two-cycle read)
   * - word usable from
     - *n_r* + 4
     - *n_r* + 5
   * - ``memtest_address``
     - 8 bits
     - 9 bits
   * - test read data
     - cycle *t* + 5
     - cycle *t* + 6
   * - position, fetch index, row
     - 13, 8 and 6 bits
     - 14, 9 and 7 bits

Start delay
~~~~~~~~~~~

*D0* is 12 bits. Bits 10:0 stand in bits 26:16 of the ``CHANNEL`` packet's
first payload word as before, and bit 11 in bit 16 of its second word, a bit
that release 2.0 ignores (:doc:`interface`, section *Derivative D4K*). The
delay register of the recursion, the 5-bit excess counter aside, widens to
12 bits. A hold at 4095 wraps the register to 0, so the lower bound catches
the upper one as in release 2.0. The fault rules of *Delay range* apply with
4095 in place of 2047.

Two-cycle read
~~~~~~~~~~~~~~

The 512-row macro takes 6.38 to 6.55 ns from ``A_CLK`` to ``A_DOUT`` in its
slow Liberty, about 6.7 to 6.9 ns with the 5% derate, which is longer than
the 6.25 ns period. A clock lead of the macro over its bank's registers that
covered this would rest one cycle on 1.2 ns or more of skew in every corner
and take that time from the macro's inputs. The read-data register therefore
loads on the second edge after the edge that clocks the read, so that a word
read in slot count *n_r* is in the register from *n_r* + 4 and in the staging
buffer from *n_r* + 5. ``A_DOUT`` drives the register with no logic between,
and the macro holds ``A_DOUT`` until its next access, which the slot schedule
puts four counts later. The read-take logic names a channel by the slot of
the cycle after the register loads, so channel *k* takes its word in the slot
of channel *k* + 1 modulo 4.

The path from the macros' ``A_DOUT`` to the read-data registers carries a
multicycle constraint of two for setup and one for hold in ``func``, and no
other path does. A testbench assertion, run on every case of the derivative,
checks that each read-data register loads only on that second edge and that
no access reaches its macro in between. Its fault run, a register that
captures one edge early, fails it.

Staging margins
~~~~~~~~~~~~~~~

The fetch rule and the three-word buffer of *Staging buffer* are unchanged,
and the margins follow from the later landing and the longer ring:

* *Shortest delay.* Word *q* is read at count 32 *q* + 8 *k* + 36 and usable
  at 32 *q* + 8 *k* + 41, so a constant delay of 41 is the least that works
  at every phase. The bound of 44 leaves three counts.
* *Longest delay.* Word *q* is overwritten in frame *q* + 129, so a constant
  delay works up to 4164. The bound of 4095 keeps the delay register at
  12 bits and leaves 69 samples.
* *Skips.* The least margin from a full buffer at the worst phase falls from
  29 to 28 samples, and the bound of 24 keeps four in hand.

``model/stage_margin.py`` gives these figures for both depths from the same
simulation of the fetch rule. The position register widens to 14 bits, so
its sign is exact below count 8192, and the word index and fetch index to
9 bits, so that word differences stay inside the index range up to the
longest delay.

Memory test
~~~~~~~~~~~

With the two-cycle read, an access to a macro in the cycle after an access to
the same macro would change ``A_DOUT`` inside the read's two cycles, and the
port has no ready signal with which to hold the tester back. A request that
names the macro that took an access requested one cycle earlier is therefore
ignored and sets ``rf_error``. Requests to different macros may come in every
cycle, and a request two cycles after an access to the same macro is
performed. Test read data appears one cycle later than in release 2.0
(:doc:`interface`, section *Derivative D4K*).

Equal cycles
~~~~~~~~~~~~

Every register of the sum and decimation chain, the line control and the
command decoder loads in the same cycle as in release 2.0, and so does every
output (``rf_first`` 36 cycles after the first sample, staging register four
stages ahead of the first integrator, channel faults and saturation in
``rf_error`` at the same cycles). Only the read-data register, the stage's
word registers and the memory-test read path move by one cycle. For any
command stream whose unnamed payload bits are zero and whose enabled
channels' delays stay within 44 to 2047, the derivative's ports match release
2.0's in every cycle, memory-test traffic aside. A delay that release 2.0
faults above 2047 is in range in the derivative, and a stream with bit 16 of a
``CHANNEL`` packet's second word set differs too.

Size and floorplan
~~~~~~~~~~~~~~~~~~

The derivative adds 33 start-delay bits, one bit in each recursion, stage
position and fetch index, a register stage of read control in each bank and
the memory-test spacing check, 151 registers in all (11,550 flip-flops in
its synthesized netlist against release 2.0's 11,399). Its outline is derived
as release 2.0's, at 53% starting utilization from its own synthesized
netlist of 48,345 cells, and was frozen with its RTL at commit ``4e9bbb6``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0
     - derivative
   * - standard cells, counted as scan flip-flops
     - 1,072,368 um2
     - 1,097,159 um2
   * - macros
     - 395,908 um2
     - 637,759 um2
   * - core, 2:1, at 53%
     - 2365.92 by 1171.80 um, 310 rows
     - 2569.92 by 1273.86 um, 337 rows
   * - die
     - 2388.96 by 1194.48 um, 2.854 mm2
     - 2593.08 by 1296.54 um, 3.362 mm2

The macros, 191.34 um high, keep release 2.0's topology: a north row in
orientation N at the north core edge and a south row in orientation FS at
the south core edge, pins facing the central band, column *j* holding bank
2 *j* north and 2 *j* + 1 south, the bank logic in front of its macro, the
spine at the centre and the pin window between the south pairs. The pins
keep release 2.0's order, with ``memtest_address[8]`` beside the rest of its
bus. The grid keeps a strap pitch of 205.20 um, which two straps of each net
over every macro still set, with a rail drop of 2.65 mV at the full-load
ceiling. The spine is 843 um wide and 1274 um tall, so its spare clusters
stand on a grid of 4 by 7 in place of 3 by 6, which keeps every point within
139 um of a cluster.

The derivative's read side needs no lead of the SRAM clock, since the
two-cycle read leaves over 5 ns from ``A_DOUT`` to the read-data register.
The lead serves the macro's inputs instead. ``A_DIN`` needs 0.76 ns of hold
at the slow corner and 0.30 ns at the fast one at the layout's slews, which
the controller's registers meet without delay cells when the SRAM clock
leads the bank's registers by at least 0.6 ns at slow (about 0.24 ns at
fast). The setup of the inputs, up to 0.97 ns, keeps over 3.4 ns. Release
2.0's tap, one buffer beside the bank gate, gives 0.753 to 0.814 ns, so the
clock tree is unchanged and 0.6 ns is the derivative's target in the layout
figures.

Release 2.1 and D4K 1.1
-----------------------

Release 2.1 (level ``como_rbf_160``) and D4K 1.1 (level ``como_rbf_d4k``)
draw less at full load and keep more margin on their thinnest paths. Every
port gives release 2.0.1's and D4K 1.0's values in every cycle, and the model,
constraints, port budgets, outlines, macro places and pin order are
unchanged. The changes are in the RTL of the banks and the FIR and in the
clock tree's shared taps.

Targets
~~~~~~~

The targets below are each level's settings for the power check and the
layout figures (``POWER_*`` and ``LAYOUT_*`` in ``flow/settings.mk`` and
``flow/settings_d4k.mk``). Power is the standard cells' at full load, at the
slow corner and, for the ratios and the spine share, at the typical corner
too.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 2.1
     - D4K 1.1
     - release 2.0.1, D4K 1.0
   * - full load, slow
     - at most 46.5 mW
     - at most 47.6 mW
     - 48.47, 49.64 mW
   * - spine share of full load
     - at most 24.0%
     - at most 24.0%
     - 24.8%, 24.6%
   * - 8 channels open
     - at most 44.0%
     - at most 44.0%
     - 44.0%, 43.9%
   * - idle
     - at most 15%
     - at most 15%
     - 3.4%, 3.3%
   * - setup slack, every mode, slow, extracted
     - at least +0.20 ns
     - at least +0.20 ns
     - +0.063, +0.144 ns
   * - placed cells, spares included
     - at most 64,050
     - at most 64,670
     - 63,424, 64,032
   * - SRAM clock lead over its bank's registers, slow
     - at least 0.7 ns
     - at least 0.6 ns
     - 0.766, 0.753 ns

With the spine at 24% the quarter ratio is 24 + 76 / 4 = 43%, and the
layouts sit about 0.3 points above that formula.

Line state in the banks
~~~~~~~~~~~~~~~~~~~~~~~

Line control's line-start flag, run flag and 16-bit count reached every
recursion, stage and bank controller from one register each, at +0.218 to
+0.225 ns in release 2.0.1 and +0.143 ns in D4K 1.0. Each bank controller
now holds copies of them, loaded from line control's next values on the
edges that load line control's own registers:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - copy
     - clock
     - next value
   * - ``line_first``
     - bank clock
     - line start, and an enabled channel in the bank
   * - ``line_run``
     - bank clock
     - running in the next cycle, and an enabled channel in the bank
   * - ``line_count``
     - count gate below the bank clock, open with line start, running or
       draining
     - line control's next count

Each recursion also holds its own copy of the bank's line-start flag, loaded
from the same next value on the bank clock. The bank's units read only the
copies. The bank clock runs in every cycle from the line start edge to the
end of the drain for an enabled bank, so the flags equal line control's in
every cycle, masked by the bank's channels, and the count equals line
control's whenever the bank is enabled and the chain runs. A disabled bank's
clock can still run for a test access during a line, and its flags then stay
low; its units read the count only with the run flag high. The gate-activity
check asserts these equalities on every case at both depths (section
*Verification*). The copies are 18 registers and one gate in each bank and
one register in each recursion, 176 registers and 8 gates in all.

The recursion adds its rate step to the table's rate and to the running rate
side by side, and the line-start flag picks one of the two sums, where it
had picked the operand of one adder. The flag's path no longer runs through
the 16-bit carry chain. Synthesis spends about 1,600 cells on the second
adders, whose inputs are static during a line.

Power
~~~~~

Run 022 broke run 021's layouts down by class, unit and register. Registers
drew 27.3 mW of release 2.0.1's 48.47 mW and the clock tree 10.7 mW, almost
all of it below the clock gates, so the tree follows the registers clocked
in a cycle. The changes:

* The recursion's delay and excess change only at line start and with a
  hold or a skip, yet all 16 or 17 bits of every channel were clocked in
  every cycle of the aperture (2.43 mW in release 2.0.1). They now have a
  gate of their own on the bank clock, enabled by the update gate's enable
  with line start, hold or skip.
* The FIR's 512-bit delay line shifted every entry once in eight cycles.
  It is now a ring of eight slots in each group of eight taps, written in
  turn behind a gate each, so that a shift clocks 64 bits (section *FIR
  pair sums and ring*).
* The six small shared units (line control, pin register, memory-test port,
  reset, column sums and CIC) share one clock tap. With a tap each, the tree
  builder padded each of them near the root to the banks' latency.
* The recursion's delay gate sits beside its update gate, not below it. A
  third level of gating raised the tree's latency, to which every other
  branch was padded.

No register between arithmetic stages was removed (design review, row K2).
The copies cost about 0.5 mW in the banks. The figures of run 024 are in
the table of section *Release figures*.

FIR pair sums and ring
~~~~~~~~~~~~~~~~~~~~~~

Each pair of the FIR's multipliers forms its pair sum as one radix-4 Booth
sum. The 12-bit coefficient is recoded in the multiply cycle into six digits,
each of which selects once, twice or none of the 16-bit sample and negates
it. A row carries its sign bit inverted, and one constant per pair restores
the sign extension of all twelve rows. The twelve rows, the twelve negate
bits and the constant add into the 30-bit pair sum with one carry-propagate
adder. No coefficient bit drives more than two recoders, where the sign bit
of release 2.0.1's operand reached its multiplier's partial products
through nine fan-out buffers (1.6 ns). The registers, their widths and their
cycles are release 2.0.1's, so ``rf_data`` and the saturation flag still
load at the end of cycle 8 *j* + 35.

Tap 8 *k* + *g* of group *k* lies in slot (*w* - *g*) mod 8, where *w* is
the 3-bit write pointer. At each shift the pointer advances, slot *w* of
group 0 takes the halfband's output and slot *w* of group *k* + 1 takes slot
*w* of group *k*. Multiplier *k* reads slot (*w* - *g*) mod 8 of its group,
which is the entry that the shift register held in the same cycle.

The pairs are ``FIR_TAPS``/16, rounded up. With ``FIR_TAPS`` of 40 or 56
the multipliers are odd in number, and the last pair takes a zero product in
place of its second: six rows of zeros with their sign bits inverted and no
negate bits, which the pair's constant takes away, so that pair sum is the
last multiplier's product. At 32, 48 and 64 taps no such rows are built.
The FIR comparison runs at 32 and 64 taps, and the cases ``fir_taps_40`` and
``fir_taps_56`` hold the other two lengths to the model (section
*Verification*).

Release figures
~~~~~~~~~~~~~~~

Run 024 signs off both levels from commit ``088a8de``. Its figures, at the
slow corner unless named, against the targets and run 021:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - figure
     - 2.1 target
     - release 2.1
     - release 2.0.1
     - D4K 1.1 target
     - D4K 1.1
     - D4K 1.0
   * - full load, standard cells
     - 46.5 mW
     - 45.26 mW
     - 48.47 mW
     - 47.6 mW
     - 46.38 mW
     - 49.64 mW
   * - spine at full load
     - 11.16 mW (plan)
     - 10.82 mW
     - 12.02 mW
     - 11.42 mW (plan)
     - 11.11 mW
     - 12.22 mW
   * - spine share, slow and typical
     - 24.0%
     - 23.89%, 23.74%
     - 24.8%, 24.7%
     - 24.0%
     - 23.96%, 23.85%
     - 24.6%, 24.5%
   * - 8 channels open, slow and typical
     - 44.0%
     - 43.06%, 42.94%
     - 44.0%, 43.9%
     - 44.0%
     - 43.31%, 43.20%
     - 43.9%, 43.8%
   * - idle, slow and typical
     - 15%
     - 3.27%, 3.24%
     - 3.4%, 3.4%
     - 15%
     - 3.54%, 3.53%
     - 3.3%, 3.2%
   * - banks at full load
     -
     - 34.45 mW
     - 36.45 mW
     -
     - 35.27 mW
     - 37.42 mW
   * - setup slack, every mode
     - +0.20 ns
     - +0.357 ns
     - +0.063 ns
     - +0.20 ns
     - +0.615 ns
     - +0.144 ns
   * - hold slack, fast
     - 0
     - +0.070 ns
     - +0.075 ns
     - 0
     - +0.079 ns
     - +0.070 ns
   * - placed cells
     - 64,050
     - 60,258
     - 63,424
     - 64,670
     - 62,987
     - 64,032
   * - SRAM clock lead
     - 0.7 ns
     - 0.762 ns
     - 0.766 ns
     - 0.6 ns
     - 0.771 ns
     - 0.753 ns

The FIR's class is +0.356 ns at release 2.1 and +0.632 ns at D4K 1.1
(release 2.0.1: +0.063 ns, row L1), and line control's broadcasts are
+0.520 ns and over at both levels (D4K 1.0: +0.144 ns, row K1). The spine
share keeps 0.11 and 0.04 points at slow. The trials of run 023 moved the
spine by up to 0.35 mW with the placement alone, so the margin is thin and
is listed as open.

Verification of this release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench, its run lists and every case file are release 2.0.1's and
D4K 1.0's, and both levels' runs pass on the new RTL. Beside them:

* ``make fir-equivalence`` runs the FIR beside release 2.0.1's
  (``tests/fir/fir_filter_2_0_1.sv``, written from commit ``cd7f0b1`` by
  ``make fir-reference``) under one random stimulus with resets, line
  starts, gaps and extreme operands, and compares ``rf_data``, the
  saturation flag, every operand, pair sum, product sum and accumulator and
  every tap in its slot in every cycle: 2,000,000 cycles at 32 taps and
  500,000 at 64. ``make fir-equivalence-fault`` plants an inverted negate
  bit and slots clocked on the current pointer, and each must fail.
* The gate-activity check asserts the copies' equalities above, that a
  bank's count gate opens exactly with line control's, that the recursion's
  delay gate opens only and always with its update enable and a line start,
  hold or skip, and that exactly one FIR slot gate opens at each shift, in
  turn. Its fault run plants eight faults in these gates and copies, and
  each must fail. An unmasked run flag is not among them: no case of the
  derivative runs a disabled bank's clock during a line, so no run of the
  derivative could catch it, while release 2.0.1's ``memtest`` case does.
* ``make bench-list`` checks that the runs of each design description equal
  the level's run list, with each case's files present; its tests plant a
  dropped run, an added run, swapped runs and a missing file (design review,
  row L4).
* The power check judges the level's full-load ceiling, quarter ratio,
  spine share and idle ratio at slow, and both ratios and the spine share at
  typical, from the level's settings, and fails with a missing limit. Its
  fault run plants a miss of each limit alone (design review, row K4). The
  layout figures judge the placed-cell ceiling and the setup target in every
  mode.
* The floorplan check holds the starting utilization of a frozen outline
  between 52.5% and the settings' ceiling of 54%, where it had held it to
  53% +-0.5: the outlines stay as frozen with their RTL, and this release's
  netlists fill them at 53.70% (release 2.1) and 53.50% (D4K 1.1). Its
  fault run plants a ceiling under the measured figure, which must fail.

Reset in simulation
~~~~~~~~~~~~~~~~~~~

Every register clears while the synchronized reset ``reset_n`` is low, as
the kit's flip-flops do: ``sg13g2_sdfrbpq_1`` clears on the level of
``RESET_B``, whatever its clock does. The RTL writes each clear as a process
on the falling edge of ``reset_n`` and the rising edge of the register's
clock, and a simulator runs it only on one of those events. Until
``reset_n`` falls or a clock edge comes, every register therefore keeps its
start value, and a register behind a clock gate that is shut in reset keeps
it until that gate opens. Behind such gates lie ``rf_data`` (the FIR's
output gate), ``memtest_read_data`` (the memory-test port's output gate) and
control state that can set ``rf_error`` after the release without any
command: line control's bank fault flags behind its count gate, and the
parser's packet state behind the parser's clock gate, which can hold the
parser inside a packet so that the first good header reads as a truncation.

A four-state simulation starts the synchronizer unknown, and the first
assertion of ``rst_n`` takes ``reset_n`` from X to 0, which is a falling
edge. A two-state simulation that starts every variable at a random value
(Verilator with ``+verilator+rand+reset+2``) can start the synchronizer's
second stage at 0, and whether it then sees a falling edge depends on the
start value that it keeps for edge detection. ``reset_n`` is then low from
the start without falling, and the registers keep their random values as
above, so that any output, ``cmd_ready`` included, can read its start value
in reset. The testbench asserts ``rst_n`` once, before the first clock edge,
so such a start can fail from cycle 0. A first edge of ``rst_n`` from high
does not cure it, since the synchronizer may already hold 0 and then gives
``reset_n`` no falling edge, and neither does a clock running in reset,
which reaches no register behind a shut gate. What cures it is clock edges
with ``rst_n`` high before its first assertion, so that ``reset_n`` rises
and then falls (the second row of the table below). No chip can show this,
and the sign-off's runs do not, since they start the RTL at zero and the
netlists with cell models that clear on the level.
``tests/random_start/random_start.py`` builds the testbench with the
sign-off's options of the open simulator and runs it from random starts (on
release 2.0.1's tree, commit ``7a15a3b``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - seeds 1 to 12, runs ``workload`` and ``commands``
     - outcome
   * - testbench as it stands
     - seeds 2 and 4 fail in cycle 0 with ``rf_data`` at 0x9ede and 0x190a;
       over seeds 1 to 40, 8 seeds fail, and the derivative fails the same
       way
   * - ``rst_n`` asserted, released for two edges and asserted again
     - every run passes at both levels
   * - as above, seeds 1 to 40
     - seed 13 failed at the first edge on the staging assertion
       ``landed_word``, which judged the random state before reset; the
       assertion is now disabled in reset, and with it every seed passes

The testbench is locked for this release and keeps its single assertion of
``rst_n``, so a two-state run from a random start is not part of the
sign-off, and the cure in the testbench stays open.

The four-state check (``make xcheck``) replays ``first_line`` from an
unknown start on the synthesized and routed netlists with the kit's cell
models, and on the RTL, and judges the outputs in four phases:

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - phase
     - when
     - outputs that must be known
   * - reset, clock stopped
     - right after ``rst_n`` falls and one period later
     - every bit of ``cmd_ready``, ``rf_valid``, ``rf_first``,
       ``rf_error``, ``rf_data`` and ``memtest_read_data``
   * - reset, clock running
     - every cycle with ``rst_n`` low
     - every bit of all six
   * - release
     - cycles *r* to *r* + 2
     - every bit of all six
   * - after release
     - the rest of the run
     - the four control outputs, and ``rf_data`` while ``rf_valid`` is
       high

Cycle *r* is the first with ``rst_n`` high. The synchronizer's first stage
takes the release on the edge that starts *r* + 1 and its second stage raises
``reset_n`` on the edge that starts *r* + 2, so the registers hold their
reset values up to cycle *r* + 2. The check fails on any unknown output and
cannot pass if the stimulus gives no check in one of the three reset phases.
Its planted faults tie ``RESET_B`` high on one bit of ``rf_data`` and on one
bit of ``memtest_read_data`` in a copy of the synthesized netlist, and both
must fail.
