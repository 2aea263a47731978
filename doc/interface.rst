Como-RBF interface
==================

This page gives everything that is seen at the ports of ``como_rbf``: the
pins, the command packets and the registers that they write, the cycle on
which every output changes, and the outcome wherever two requests can meet on
one address or resource. The arithmetic behind ``rf_data`` is in the
specification (:doc:`specification`, section *Signal processing*).

Conventions
-----------

Every port is synchronous to the rising edge of ``clk``. Cycle *t* is the
clock period that begins with rising edge *t*. An input "in cycle *t*" is the
value sampled at the edge that ends cycle *t*. An output "in cycle *t*" is the
value that a register drives after the edge that begins cycle *t*. Every
output is driven straight from a register.

Cycle numbers in this page are counted from one of three origins:

* *r*, the first cycle in which ``rst_n`` is sampled high after a reset;
* *c*, the cycle in which a command word is accepted
  (``cmd_valid`` and ``cmd_ready`` both high);
* *t0*, the first cycle of a line, in which ``bs_valid`` rises while a line is
  armed.

Ports
-----

All ports lie in one pin window at the centre of the south edge.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - 160 MHz functional clock, 25 MHz tester clock in test modes
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously
   * - ``bs_valid``
     - in
     - 1
     - a bitstream beat is present on ``bs_data``
   * - ``bs_data``
     - in
     - 32
     - one modulator bit per channel, bit *c* is element *c*
   * - ``cmd_valid``
     - in
     - 1
     - ``cmd_data`` holds a command word
   * - ``cmd_data``
     - in
     - 32
     - command word
   * - ``cmd_ready``
     - out
     - 1
     - a word is accepted in every cycle in which ``cmd_valid`` and
       ``cmd_ready`` are both high
   * - ``rf_valid``
     - out
     - 1
     - ``rf_data`` holds a new RF sample in this cycle
   * - ``rf_first``
     - out
     - 1
     - high with ``rf_valid`` on the first sample of a line
   * - ``rf_data``
     - out
     - 16
     - RF sample, two's complement
   * - ``rf_error``
     - out
     - 1
     - sticky fault flag
   * - ``memtest_enable``
     - in
     - 1
     - memory test mode
   * - ``memtest_select``
     - in
     - 3
     - macro number, 0 to 7
   * - ``memtest_address``
     - in
     - 8
     - row of the selected macro
   * - ``memtest_write_data``
     - in
     - 32
     - data of a test write
   * - ``memtest_write``
     - in
     - 1
     - test write request
   * - ``memtest_read``
     - in
     - 1
     - test read request
   * - ``memtest_read_data``
     - out
     - 32
     - data of the last test read
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - scan test mode, bypasses the reset synchronizer
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

In functional operation ``test_mode`` and ``scan_en`` are low. The scan ports
are described in the specification, section *Test*.

Reset
-----

``rst_n`` low clears every register of the block at once, whatever the clock
does. Its release passes a two-stage synchronizer, so the logic leaves reset
two edges after ``rst_n`` is first sampled high.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - cycle
     - state of the ports
   * - while ``rst_n`` is low, and cycles *r* and *r* + 1
     - every output is low, inputs are not sampled
   * - *r* + 2
     - first cycle whose inputs are sampled: a memory test access and
       ``bs_valid`` are taken from here on
   * - *r* + 3
     - ``cmd_ready`` is high for the first time

Reset clears the command parser, the line state (idle), ``rf_error``, all
tables and coefficients (to zero) and ``memtest_read_data``. It does not
change the contents of the SRAM macros, but it clears a memory test access
in flight, which is clocked into its macro at the end of cycle *t* + 2 for a
request in cycle *t*: a write is lost if ``rst_n`` falls in cycle *t* to
*t* + 2 and lands if it falls later, and a read whose data is due after
``rst_n`` falls never shows it, ``memtest_read_data`` staying 0 until a read
requested from *r* + 2 on returns. Since ``rst_n`` is asserted
asynchronously, an assertion at the edge that clocks a macro access, of a
line or of a test, falls inside the macro's setup and hold window and can
change any row of that macro; no line reads rows written before it starts,
so neither harms a line. A reset during a line ends the line at once with no
further RF samples.

Command stream
--------------

Words arrive on ``cmd_data`` and are taken in order, one in each cycle in
which ``cmd_valid`` and ``cmd_ready`` are both high. ``cmd_valid`` may be held
high while ``cmd_ready`` is low, and ``cmd_data`` is only sampled when the word
is accepted.

``cmd_ready`` in cycle *t* + 1 is high exactly when all of the following hold:

* the block is out of reset (from cycle *r* + 3 on);
* the line state in cycle *t* + 1 is idle, or it is armed and ``bs_valid`` was
  low in cycle *t*;
* ``memtest_enable`` was low in cycle *t*.

So ``cmd_ready`` is low from the cycle after a line starts until its drain
ends, in the cycle after any cycle with ``memtest_enable`` high, and, while a
line is armed, in the cycle after any cycle with ``bs_valid`` high.

A word accepted in cycle *c* is processed in cycle *c* + 1 and its effect is
seen from cycle *c* + 2. The one exception is a word accepted in the first
cycle of a line (*c* = *t0*). That word is held unprocessed, together with the
state of a packet in progress, and is processed in the first cycle after the
line's drain ends.

Packets
~~~~~~~

A packet is a header word followed by *L* payload words. Bit 31 is 1 in every
header word and 0 in every payload word, so that no payload value can be taken
for a header.

.. list-table:: header word
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - value
   * - 31
     - header flag
     - 1
   * - 30:24
     - marker
     - ``7'h5A``
   * - 23:20
     - type
     - see the packet table
   * - 19:8
     - index
     - channel (``CHANNEL``) or first tap (``COEF``); ignored by the other
       types
   * - 7:0
     - length *L*
     - number of payload words

.. list-table:: packet types
   :header-rows: 1
   :widths: 10 12 18 60

   * - type
     - name
     - length *L*
     - effect
   * - 1
     - ``LINE``
     - exactly 3
     - arms a line, or replaces the armed one, when its last word is
       processed
   * - 2
     - ``DISARM``
     - exactly 0
     - an armed line returns to idle; no effect while idle
   * - 3
     - ``CLEAR``
     - exactly 0
     - clears ``rf_error``
   * - 4
     - ``CHANNEL``
     - exactly 3, index 0 to 31
     - writes the tables of channel *index* when its last word is processed
   * - 5
     - ``COEF``
     - 1 to ``FIR_TAPS``, with index + *L* at most ``FIR_TAPS``
     - writes coefficients *index* to *index* + *L* - 1, one for each payload
       word as it is processed

Every other type is unknown. Bits of a payload word that the tables below do
not name are ignored.

.. list-table:: ``LINE`` payload
   :header-rows: 1
   :widths: 12 15 20 53

   * - word
     - bits
     - field
     - meaning
   * - 0
     - 12:0
     - ``line_samples``
     - RF samples in the line, *N*, 1 to 8191
   * - 1
     - 15:0
     - ``channel_mask[15:0]``
     - enable of channels 0 to 15
   * - 2
     - 15:0
     - ``channel_mask[31:16]``
     - enable of channels 16 to 31

.. list-table:: ``CHANNEL`` payload, for channel *index*
   :header-rows: 1
   :widths: 12 15 20 53

   * - word
     - bits
     - field
     - meaning
   * - 0
     - 15:0
     - ``start_depth``
     - line count at which the channel's aperture opens, *S*
   * - 0
     - 26:16
     - ``start_delay``
     - delay in samples at line start, *D0*, 0 to 2047
   * - 0
     - 30:27
     - ``weight``
     - apodization weight *w*, 0 to 15
   * - 1
     - 15:0
     - ``rate``
     - first increment *a*, signed
   * - 2
     - 15:0
     - ``rate_step``
     - second increment *b*, signed

.. list-table:: ``COEF`` payload, word *i*
   :header-rows: 1
   :widths: 12 15 20 53

   * - word
     - bits
     - field
     - meaning
   * - *i*
     - 11:0
     - ``coefficient``
     - FIR coefficient *g* of tap *index* + *i*, signed, in units of
       1/2048

A ``LINE`` packet whose ``line_samples`` is 0 is abandoned at that word,
which is a parser fault. The specification gives the meaning of every field in
the processing.

Parser
~~~~~~

The parser expects a header. A header word is good when bit 31 is 1, the
marker matches, the type is known and the length and index are within the
bounds of the packet table. A good header of length 0 takes effect at once.
Otherwise the parser expects *L* payload words.

Faults, each of which sets ``rf_error`` from cycle *c* + 2:

* a word with bit 31 low where a header is expected;
* a header word with a wrong marker, an unknown type, or a length or index out
  of bounds;
* a word with bit 31 high where a payload word is expected (a truncated
  packet);
* a ``LINE`` payload word 0 with ``line_samples`` of 0;
* a packet other than ``LINE`` or ``DISARM`` whose header is processed while a
  line is armed.

After a fault the parser discards words up to the next good header. A
truncated packet is abandoned, and the header that cut it short is itself
checked and, if good, starts a new packet in the same cycle. An abandoned
``LINE`` or ``CHANNEL`` packet changes nothing. An abandoned ``COEF`` packet
keeps the coefficients that its processed words wrote. A packet refused while
armed is a fault like the others and sets ``rf_error`` once, so its payload
words are discarded up to the next good header, which starts a new packet and
is no truncation.

Line control
------------

A line passes through four states: idle, armed, active and drain. Only the
armed state and the line start are visible as such at the ports, through
``cmd_ready`` and the RF output.

Arming
~~~~~~

The last word of a ``LINE`` packet accepted in cycle *c* arms the line from
cycle *c* + 2, with its ``line_samples`` and ``channel_mask``. A further
``LINE`` packet replaces all of them. A ``DISARM`` accepted in cycle *c*
returns the block to idle from cycle *c* + 2.

Line start
~~~~~~~~~~

A line starts in cycle *t0* when ``bs_valid`` is low in cycle *t0* - 1, high
in cycle *t0*, and the line is armed in cycle *t0* + 1. So a packet affects a
line only if its last word is accepted in cycle *t0* - 1 or earlier. The
frame slot counter, the depth count, all recursions and all state of the
decimation chain restart at every line start.

When the block is armed in a cycle *t* with ``bs_valid`` high in both cycles
*t* - 1 and *t* - 2, the rising edge was missed. ``rf_error`` is then set
from cycle *t* + 1, and the line does not start until ``bs_valid`` has been
low and rises again.

Active and drain
~~~~~~~~~~~~~~~~

The line takes 8 *N* input samples, *x* [0] to *x* [8 *N* - 1], from
``bs_data`` in cycles *t0* to *t0* + 8 *N* - 1. ``bs_valid`` must stay high
in all of these cycles. In a cycle among them with ``bs_valid`` low, the
block repeats the previous sample of every channel and sets ``rf_error`` from
two cycles later. ``bs_valid`` and ``bs_data`` are ignored after the last
sample.

RF output
~~~~~~~~~

RF sample *j* (*j* = 0 to *N* - 1) is driven in cycle *t0* + 36 + 8 *j* with
``rf_valid`` high, which at 160 MHz is one sample every 50 ns (20 MS/s).
``rf_first`` is high in cycle *t0* + 36 only. ``rf_valid``
and ``rf_first`` are low in every other cycle. ``rf_data`` changes only in
cycles with ``rf_valid`` high and holds its value in between.

The drain ends with the last RF sample. The block is idle, and ``cmd_ready``
high, from cycle *t0* + 8 *N* + 29.

Error flag
----------

``rf_error`` is set by each of the causes below and stays high until reset or
until a ``CLEAR`` packet is processed. A ``CLEAR`` processed in cycle *c* + 1
makes ``rf_error`` low in cycle *c* + 2, unless a cause sets it in the same
cycle, which wins.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - cause
     - ``rf_error`` high from cycle
   * - parser fault on a word accepted in cycle *c*
     - *c* + 2
   * - armed in cycle *t* with ``bs_valid`` high in cycles *t* - 1 and
       *t* - 2
     - *t* + 1
   * - ``bs_valid`` low in cycle *t0* + *n*, for 0 < *n* < 8 *N*
     - *t0* + *n* + 2
   * - channel fault at line count *n* (specification, section *Delay
       range*)
     - *t0* + *n* + 5
   * - halfband output *H* [*j*], *j* = 0 to *N*, rounded to a value outside
       -32768 to 32767 and saturated (specification, section *Halfband*)
     - *t0* + 8 *j* + 23
   * - RF sample *j* rounded to a value outside -32768 to 32767 and saturated
       (specification, section *FIR*)
     - *t0* + 8 *j* + 36, with the sample

The last two causes form the saturation flag, which release 1.2 and the
earlier releases lack. *H* [*N*] is formed in the drain and no RF sample
uses it, but it sets ``rf_error`` like the others. The rule on a ``CLEAR``
holds for the saturation causes as well, although the two cannot meet in
one cycle, since a ``CLEAR`` is processed in cycle *t0* at the latest or
from cycle *t0* + 8 *N* + 29 on, and a saturation is flagged only between
these cycles.
A ``CLEAR`` accepted in *t0* is held until the drain ends, so it makes
``rf_error`` low from cycle *t0* + 8 *N* + 30 after a saturation in its line.

Memory-test port
----------------

The port reads and writes any row of any of the eight macros through the
macros' functional pins. A test access is performed only while no line is
armed, active or draining, so it never meets a functional access.

A test access requested in cycle *t* (``memtest_write`` or ``memtest_read``
high) is performed when ``memtest_enable`` is high in cycle *t* and the line
state is idle in cycle *t* + 1. Otherwise it is ignored and changes nothing.
No wait is needed after ``memtest_enable`` rises, and none after reset beyond
cycle *r* + 2.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - request in cycle *t*
     - result
   * - ``memtest_write``
     - ``memtest_write_data`` is written to row ``memtest_address`` of macro
       ``memtest_select``; all 32 bits are written
   * - ``memtest_read``
     - the row is read and ``memtest_read_data`` shows it in cycle *t* + 5
   * - both
     - the row is written and ``memtest_read_data`` shows the new data in
       cycle *t* + 5

``memtest_read_data`` changes only in the cycle *t* + 5 of a performed read
and holds its value in between. Requests may be given in every cycle, to any
macro, and a read in cycle *t* returns data that includes every write
requested in cycle *t* - 1 or earlier.

While ``memtest_enable`` is high, ``cmd_ready`` is low from the next cycle,
which holds off arming. A ``LINE`` packet whose last word was accepted before
then still arms the line, and test accesses are then ignored until the line
has ended.

The delay memories are not cleared by reset or by a line. Channel *k* (0 to
3) of bank *b* owns rows 64 *k* to 64 *k* + 63 of macro *b*. A line writes,
for each enabled channel, the word of every write slot at a count below
8 *N* (specification, section *Delay memory*), and no other row. Bits of a
word that hold samples from before the line are unspecified, and so are the
rows written within eight counts of a reset that cuts a line short.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - command word accepted in cycle *t0*, the first cycle of a line
     - held with the parser state, processed after the drain ends
   * - last word of a ``LINE`` packet accepted in cycle *t0* - 1
     - the new line fields apply to the line starting in *t0*. A bank that
       the new mask enables joins the line from *x* [0], and a bank that it
       disables adds nothing.
   * - ``DISARM`` accepted in cycle *t0* - 1
     - no line starts in *t0*
   * - ``DISARM`` accepted in cycle *t0*
     - the line runs; the ``DISARM`` is processed after the drain as a
       packet in the idle state
   * - command words during a line or drain
     - not accepted (``cmd_ready`` low)
   * - ``CHANNEL``, ``COEF`` or ``CLEAR`` while armed
     - discarded, ``rf_error`` set
   * - ``LINE`` while armed
     - replaces the armed line
   * - test access while armed, active or draining
     - ignored
   * - test access and a ``LINE`` packet completed in the same cycles
     - the line state decides, as stated above
   * - test write and test read to one row in one cycle
     - write, then the new data is read
   * - ``CLEAR`` and a new fault in the same cycle
     - ``rf_error`` stays high
   * - ``memtest_enable`` high with a line armed
     - the line keeps its arming and starts on ``bs_valid``
   * - access in cycle *r* or *r* + 1 after reset
     - ignored; from *r* + 2 it is taken

Derivative D4K
--------------

The derivative ``como_rbf_d4k`` has the ports, packets, registers and cycles
of ``como_rbf`` with the differences below. Everything else on this page holds
for both.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - ``como_rbf``
     - ``como_rbf_d4k``
   * - ``memtest_address``
     - 8 bits, rows 0 to 255
     - 9 bits, rows 0 to 511
   * - start delay *D0*
     - 0 to 2047, word 0 bits 26:16
     - 0 to 4095, word 0 bits 26:16 and word 1 bit 16 as bit 11
   * - delay range (specification, section *Delay range*)
     - 44 to 2047
     - 44 to 4095
   * - rows of channel *k* of bank *b*
     - 64 *k* to 64 *k* + 63 of macro *b*
     - 128 *k* to 128 *k* + 127 of macro *b*
   * - test read data
     - cycle *t* + 5
     - cycle *t* + 6
   * - test request to the macro of an access requested in *t* - 1
     - performed
     - ignored, ``rf_error`` high from *t* + 2

.. list-table:: ``CHANNEL`` payload word 1 in the derivative
   :header-rows: 1
   :widths: 12 15 20 53

   * - word
     - bits
     - field
     - meaning
   * - 1
     - 15:0
     - ``rate``
     - first increment *a*, signed
   * - 1
     - 16
     - ``start_delay[11]``
     - bit 11 of *D0*; ignored by ``como_rbf``

Memory test in the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request in cycle *t* that would be performed under the rule of
*Memory-test port* is ignored when the same macro took an access requested in
cycle *t* - 1. It then writes nothing, reads nothing and leaves
``memtest_read_data`` unchanged, and ``rf_error`` is high from cycle *t* + 2.
An ignored request counts as no access, so of three requests to one macro in
cycles *t* - 1, *t* and *t* + 1 the first and the third are performed.
Requests to different macros may come in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - request in cycle *t*
     - result in the derivative
   * - ``memtest_read``
     - the row is read and ``memtest_read_data`` shows it in cycle *t* + 6
   * - ``memtest_read`` or ``memtest_write`` to the macro of an access
       requested in cycle *t* - 1
     - ignored, ``rf_error`` high from cycle *t* + 2

A read in cycle *t* returns data that includes every performed write
requested in cycle *t* - 1 or earlier. The error flag's table of causes gains
the ignored request. Its cycle counts like a parser fault's, from the cycle
after the request is registered at the pins.

Cycles equal to ``como_rbf``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For any command stream whose payload bits that ``como_rbf`` names are the only
ones set and whose enabled channels' delays stay within 44 to 2047, every
output of ``como_rbf_d4k`` equals ``como_rbf``'s in every cycle, memory-test
traffic aside. A stream outside that set can differ. A channel whose delay
reaches 2048 is faulted by ``como_rbf`` and in range in ``como_rbf_d4k``, and
a set bit 16 in word 1 of a ``CHANNEL`` packet changes the derivative's
start delay only.
