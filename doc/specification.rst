Como-RBF specification
======================

Como-RBF is one 32-channel slice of a delta-sigma receive beamformer in IHP
SG13G2. It delays each channel's one-bit modulator stream in SRAM, moves the
focus along the line by holding or skipping single samples, weights every bit
by its channel's apodization, sums the 32 channels and decimates the sum by 8
to one 16-bit RF sample every 8 cycles of a 140 MHz clock (17.5 MS/s). Four
slices serve a 128-element probe, and the chip adds their RF streams on a
fixed count from line start.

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
     - signed weight of a bank's four channels and their partial sum
   * - ``apodization_sum``
     - 1
     - total of the eight bank partial sums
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
serves channels 4 *b* + *k* for *k* = 0 to 3. ``FIR_TAPS`` is the only
parameter of the design (32, 40, 48, 56 or 64). It was chosen after the first
synthesis, as the section *Size* explains.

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
0.15 of the input rate (5.25 MHz) is flat within 0.01 dB, and the stopband
from 0.35 (12.25 MHz) is 60 dB down. The sum is rounded half up and saturated:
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
result at about 700 fewer cells.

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
     - signed term in ``bank_sum``
   * - *n* + 4
     - bank partial sum of four channels in ``bank_sum``
   * - *n* + 5
     - total of eight banks in ``apodization_sum``, *y* [*n*]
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
     - FIR groups 0 to 7 over eight cycles, each with operand, group-sum,
       product-sum and accumulate registers
   * - 8 *j* + 35
     - rounding and saturation into ``rf_data``

The staging register is four register stages ahead of the first integrator,
and the latency from the first sample of a line to ``rf_first`` is fixed at
36 cycles. A channel fault found at count *n* is registered in cycle *n* + 2,
ORed over the bank in *n* + 3 and reaches ``rf_error`` in *n* + 4. A halfband
or FIR result out of the 16-bit range is found by the output register's load
enable and a range test on the value before saturation, and ``rf_error`` is
loaded at the same edge as the saturated value, which is the end of cycle
8 *j* + 22 for *H* [*j*] and of cycle 8 *j* + 35 for *F* [*j*]
(:doc:`interface`, section *Error flag*). The halfband output register also
loads in cycles 6 and 14, as for *j* = -2 and -1, from the chain cleared at
line start, so these loads are zero and never flagged.

Clocking
--------

There is one clock domain, ``clk``. Every register runs at 140 MHz in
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
   * - bank sum (below the bank gate)
     - 8
     - line running or draining, and an enabled channel in the bank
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
   * - FIR delay line, datapath, output
     - 3
     - every eighth count; line running or draining; an RF sample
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

With ``FIR_TAPS`` at 32 the block has 414 gates. A register that is loaded on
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
gate sits, and to the centre of each shared unit's registers. Every level
drives 8 at most. The tool's tree builds and levels the leaves below the taps.
The SRAM clock ``A_CLK`` hangs on its bank gate through one buffer beside the
gate, so it arrives about 1.3 ns before the bank's registers at the slow
corner, which the read path and the hold of the SRAM inputs both want.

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

The period is 7.142 ns, with 0.2 ns of setup and 0.05 ns of hold uncertainty
and 5% derates on cells and nets.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - path
     - plan
   * - SRAM ``A_CLK`` to ``A_DOUT`` to read-data register
     - access 5.1 to 5.4 ns derated; register placed at the pins, macro
       clock early
   * - bank controller to SRAM inputs
     - registered in the controller; hold on ``A_DIN`` binds at the slow
       corner (0.9 ns), met with delay cells
   * - recursion add, carry, pointer select
     - one cycle, carry chain of 17 bits, no other logic in the loop
   * - staging bit to first integrator
     - exactly four register stages
   * - FIR
     - operand select registered; the four products summed in the cycle that
       multiplies them and registered as one 30-bit group sum, which a second
       register delays by a cycle ahead of the accumulator
   * - inputs to first register
     - ``bs_`` 2.5 ns, ``cmd_`` and ``memtest_`` 3.6 ns before the edge,
       registered in the pin window
   * - last register to outputs
     - ``rf_`` and ``memtest_`` 3.2 ns, ``cmd_ready`` 3.9 ns; outputs driven
       from registers in the pin window

Port delays count from the mean clock arrival at the registers; the minimum
input and output delays are 0. Ports are driven by ``sg13g2_buf_4`` and
outputs load 20 fF. In ``capture`` and ``shift`` the period is 40 ns and
every port has 10 ns.

Two inputs reach a register through logic in the pin window:
``bs_valid`` and ``memtest_enable`` also feed the ``cmd_ready`` register, and
``bs_valid`` enables the clock gate of the pin register. No multicycle or
false path is used inside ``func``.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - 7.142 ns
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
the whole block, and the SRAM contents survive it. The cycles at which ports
come out of reset are given in :doc:`interface`, section *Reset*.

Verification
------------

The testbench compares every functional output in every cycle with the
reference model, ``rf_data`` between samples included. The sign-off's
mutation check also draws changes of the RTL that no port can show, because
the changed value is always replaced before it is used or reaches only bits
that :doc:`interface` leaves unspecified. No testbench run can catch these:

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
* A packer's enable, or the enable of one of its byte gates, stuck at 1. The
  packer then also shifts while the bank clock runs outside the channel's own
  lines, and every write of the channel's line comes after its count 0, so
  the changed bits are again those of samples from before the line.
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
* The FIR's product sum without its reset. A stale value enters the
  accumulator in count 0 of the next line and is dropped when it restarts in
  count 1, while ``rf_data`` first loads from it in count 33.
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
* A bank gate enabled in every cycle (its enable stuck at 1). Every gate
  below it keeps its own enable, so only the registers that sit on the bank
  clock itself are clocked more often: the memory-enable, read-pending and
  data-ready registers, which then reload the values they hold, and the SRAM
  clock, with ``A_MEN`` low. It costs power but changes no port.

Scan can show the missing resets on the netlist. The scan shift simulation
applies a reset pattern for them. It shifts ones into all eight chains, holds
the clock low, pulses ``rst_n`` low for three cycles with ``test_mode`` high
and shifts the chains out. Every flip-flop must then read 0, and a flip-flop
whose reset pin is tied off fails the check.

The sign-off's testbench may only drive and observe the ports, and its
mutation check removes assertions, so neither can see the two stuck gate
enables. They are covered by the project's gate-activity check
(``make gate-activity``). It replays every case of the testbench on the RTL
in a testbench of its own, which reads each bank's gate enables inside the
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

Its fault run (``make gate-activity-fault``) plants faults in copies of the
RTL: the bank gate enable of bank 2 stuck at 1 and the request of bank 6
stuck at 1, which are the two gate enables that the mutation check draws, and
a bank gate that ignores the mask. Each of them must fail at least one run,
and both stuck enables fail every run. On the netlist the gate enables rest
on the equivalence check against the RTL, since no scan capture pattern is
applied for them.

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
smallest drive of their kind but the strong buffer.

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
     - 2 NAND2, 2 NOR2, 2 INV, AOI21, OAI21, XOR2, XNOR2, MUX2, BUF1, BUF4,
       DFFR (14)
   * - full
     - at the centre of each bank controller's cells after global placement
       (``bank<b>``)
     - 8
     - as above (14)

That is 684 spare cells, about 1.2% of the placed cells, and 224 tie cells.
The spine holds 252 of them (37%) on 32% of the standard-cell area, since most of
the block's control logic sits there. The grids are spread by rule, not by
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

The tree holds the frozen design, release 1.2: its RTL, model, testbench,
cases, constraints, flow and the sign-off configuration
``signoff/como_rbf.toml``. ``make final`` builds release 1.2's layout under
``build/flow``, and ``make`` leaves it as it is when a change is built. A
change of the function after the base layers are frozen stands in a folder of
``eco/`` of its own and is made on that routed database by scripted stages.
``make`` runs them from committed files alone, so no history of the
repository is needed. Release 1.2.1 is such a change, the saturation flag
(``eco/saturation_flag``).

.. list-table::
   :header-rows: 1

   * - level
     - configuration
     - release
     - runs in
     - layout
   * - ``como_rbf``
     - ``signoff/como_rbf.toml``
     - 1.2
     - the tree
     - ``build/flow``
   * - ``como_rbf_eco``
     - ``signoff/como_rbf_eco.toml``
     - 1.2.1
     - the change's copy, ``build/eco/saturation_flag``
     - ``build/eco/saturation_flag/build/flow``

A change's folder holds its patches for ``patch -p1`` against the tree (the
RTL, the model and its tests, the testbench with ``design.json`` and its list
of runs, and the case generator with the cases it writes) and its settings:
the base's flow folder as the copy sees it, the checksum of the base's GDS and
the spare kinds that the patch is mapped onto. ``make eco-final`` runs these
stages:

#. The tree is copied to ``build/eco/<change>`` without ``build/`` and the
   repository's own files, and the patches are applied to the copy without
   fuzz. The copy's limits file must equal the tree's.
#. ``base``: the tree's final layout must match the base's GDS checksum.
#. ``synth``: the copy's RTL is synthesized as for any release. This netlist
   is the one that the change's equivalence check compares with.
#. ``eco_patch`` (``flow/eco_patch.py``): both netlists are simulated from
   the same register and input values, with ``scan_en`` and ``test_mode``
   held at 0. The register inputs, gate enables, macro inputs and outputs
   whose values differ are the points to change. From each point the new
   netlist's cone is walked back until it meets a net of the base that
   carries the same function (same values and the same registers and inputs
   behind it, compared exhaustively up to 20 of them), at the kit's fanout
   limit of 8 at most. The gates in between form the patch. Its cut nets'
   arrival and the points' required times are read on the base at the slow
   corner (``flow/eco_timing.tcl``), and synthesis maps the patch onto the
   spare kinds for them, so that late inputs enter near the output. Each
   gate goes to the nearest free spare of its kind, and the choice is then
   improved by moves and swaps that shorten the wires, with the late path's
   wires weighted up and paid for by their squared length. Spare
   ``sg13g2_buf_4`` cells go in beside the driver of a long net (over 250 um,
   or 150 um on the late path). The script then applies the edits to the base
   netlist in memory and fails unless every point equals the new netlist.
#. ``eco`` (``flow/eco.tcl``): the edits on the routed database. A used
   spare's input pins leave their tie nets (the tie cells stay), the spares
   and the changed pins take the patch's nets, and only the nets whose pins
   changed lose their wires. Incremental global routing and detailed routing
   route them again, and the metal fill is laid again. The stage fails if
   any cell was added, removed, moved, resized or turned, fill cells
   included.

The final stage, extraction, timing and the picture then run in the copy as
for any layout, and the base's results stay as they are beside it.

The change's level includes release 1.2's configuration, and so the same
limits file, and runs in the copy, so that it reads the copy's
``design.json``, RTL and testbench. It adds a ``[frozen]`` table against the
base's final DEF: ports, base layers (every cell and its place, fill cells
too), pins, pin order and outline must be unchanged, and so must TopVia2 and
TopMetal2, since the check reads its ``layers`` as the layers that must not
change. Its goals allow no cell added, removed, resized or moved and at most
60 nets routed again: the patch's new nets, the cut nets that gain a load,
the register input that it moves and the tie nets that it frees (49 in all
in release 1.2.1). The copy holds no locked limits beside it, so this
level's lock check has nothing to compare; the copy's limits file is the
tree's, which the ``como_rbf`` level compares.

``make signoff`` signs off ``como_rbf`` on release 1.2's layout and then each
change's level on its layout, each with its own output folder, own checks and
views. For a change the own checks add ``make mask-diff``, which compares
the two GDS files layer by layer and fails if any layer but the metal and via
layers from Metal1 to TopMetal1 and their fill differs, and ``make
eco-cases``. That check holds the copy's cases to the tree's: every case of
the tree must keep its stimulus byte for byte, and its expectations may
differ only in ``rf_error``, only by setting it, and only in cycles in which
the copy's model has flagged a saturation and not yet cleared it. The copy's
expectations must also equal its model's ``rf_error`` in every cycle, and
each flagged saturation must show. Cases that only the copy has are listed.
``make eco-cases-fault`` plants a stimulus bit, an ``rf_data`` bit and an
``rf_error`` bit without a saturation in copies of the change's cases, and
each must fail the check.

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
about 656 um apart at the full-load standard-cell power of 56.9 mW, measured
at the slow corner on the routed layout (run 010). Release 1.1 draws
42.2 mW there (run 013), so the pitch keeps more margin than derived. The
derivation stands in the flow settings, and the static drop itself is
sign-off's figure.

Fill
~~~~

Every free site holds a fill cell without decoupling capacitors. Metal1 to
Metal5 and TopMetal1 get metal fill after routing, to the kit's density
rules, with shapes 0.45 um from wires and 0.5 um apart. TopMetal2, and the
Activ and GatPoly fill, belong to the chip's fill. The fill is floating and
is left out of the extraction, as sign-off leaves it out.
