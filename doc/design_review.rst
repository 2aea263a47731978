Design review
=============

The plan was reviewed against the requirements before design work, in three
passes (normal operation, limits with errors and mode changes, and the
budgets), and a second time later on the line-start, command and test
rules. The routed design, its power and area, the spare cells and the
metal-only change, releases 1.2 and 1.2.1, and the plan of the 160 MHz grade
were read later, each in a section of its own. Each row below is a fault
shown with a worked case. The specification carries every fix to the design.
The last column names the testbench run (``+test=``), check or flow run that
covers the row.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A two-word staging buffer with one read per frame and a read latency
       of about four counts runs dry at 2 to 3 of the 32 delay phases with a
       constant delay. Skips spend margin that one read per frame never
       returns.
     - high
     - Three-word buffer with a fetch index that reads ahead by room and by
       written words. Delay range 44 to 2047 and at most 24 skips below the
       running maximum of the delay; a channel beyond them is faulted, adds
       nothing and sets ``rf_error``. Margins derived in the specification,
       section *Staging buffer*, and simulated by ``model/stage_margin.py``.
     - ``delay_sweep`` (all 32 phases, both ends), ``skip_bound`` (24 and
       25 skips)
   * - R2
     - A channel opening before its stage holds this line's data adds stale
       words, and on the first line after reset adds rows never written (X),
       which the integrator keeps to the end of the line.
     - high
     - The read position is the line count minus the delay from line start.
       A term is zero unless the aperture is open and the read position is
       not negative, so only samples of this line reach the sum.
     - ``first_line`` (start depth 0, shortest and longest delay, four-state
       check of ``rf_data``), ``delay_sweep`` (delay of 43)
   * - R3
     - The memory-test port cannot work: with no line the bank clock is
       off; with a line running, BIST enable changes fall beside functional
       slots, and test accesses steal the line's writes.
     - high
     - Bank clock also enabled by ``memtest_enable`` and by an access in
       flight. Test accesses act only with the line idle, and arming is held
       off while ``memtest_enable`` is high. Since case S3 below, test
       accesses use the functional pins and the BIST inputs are tied off,
       so the BIST enable never changes.
     - ``memtest``
   * - R4
     - The quarter-load ratio cannot reach 45% while the whole spine runs
       every cycle during a line (about 49 to 53%).
     - high
     - Spine registers clocked only on their sample strobes, command decoder
       gated during a line, spine share budget 25% checked at the first
       synthesis before ``FIR_TAPS`` was fixed.
     - first-synthesis power estimate (runs record), power-ratio script on
       the routed netlist with ``idle``, ``quarter`` and ``workload``
   * - R5
     - With ``cmd_ready`` high during drain, the next line's coefficients
       land while the FIR still forms this line's last samples, and a header
       accepted in drain cuts the line short.
     - medium
     - ``cmd_ready`` low from line start until the drain ends.
     - ``commands`` (next line's packets sent as early as accepted)
   * - R6
     - A truncated packet shifts the parser into the next packet, and an
       armed line whose transmit is cancelled can only be left by reset.
     - medium
     - Header with a flag bit, a fixed marker and a length bounded by type;
       a bad header sets ``rf_error`` and words are discarded until a good
       header. ``DISARM`` and replacement ``LINE`` packets while armed.
     - ``commands``
   * - R7
     - The delay memory cannot serve delays below about 40 samples or above
       about 2,050, while the plan implied 0 to 2,047.
     - medium
     - Range 44 to 2047 stated and checked by the hardware.
     - ``delay_sweep``

Points settled in the specification
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - point
     - settled by
   * - ``bs_valid`` low inside a line
     - previous samples repeated, ``rf_error`` set; run ``bs_gaps``
   * - frame slot phases from line to line
     - frame slot counter restarts at line start
   * - rate register overflow in a long line
     - the rate saturates; run ``recursion``
   * - command faults hidden by a line start
     - ``rf_error`` sticky until reset or ``CLEAR``; run ``commands``
   * - SRAM hold and setup
     - hold on ``A_DIN`` binds at the slow corner, met in the layout
   * - clock root fanout
     - at most 8 at every level of the tree
   * - FIR operand select and multiply in one cycle (6.5 to 7.0 ns of
       6.94)
     - operands and products registered
   * - buffer trees push 48 taps near 39,000 cells
     - ``FIR_TAPS`` set from the first synthesis
   * - a command word in the first cycle of a line, a memory-test access
       after reset
     - outcomes in the interface document; runs ``commands`` and
       ``reset_midline``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A slice armed after ``bs_valid`` has risen (its header delayed, or
       arming held off by the memory test) starts at the next cycle with
       ``bs_valid`` high, several cycles after the other slices, with no
       error. The chip adds its RF samples on a fixed count, so the image is
       wrong unflagged.
     - high
     - A line starts only on a rising ``bs_valid`` while armed. Armed with
       ``bs_valid`` already high sets ``rf_error``, and the line waits for
       the next rising edge.
     - ``bs_gaps``
   * - S2
     - A replacement header or a ``DISARM`` meeting line start had no
       defined outcome: words accepted in the cycles before ``cmd_ready``
       falls could make the line run with either header or a mix.
     - medium
     - A packet affects the line only if its last word is accepted before
       the line's first cycle. ``cmd_ready`` falls in the cycle after the
       first ``bs_valid``, so at most one word is accepted in that cycle,
       and it is held with the parser state until the drain ends.
     - ``commands``
   * - S3
     - No production test reaches the SRAMs' functional input pins: the
       memory test used the BIST pins, and scan cannot observe macro
       inputs, so an open on one functional data pin ships.
     - high
     - Test accesses go through the bank controller's SRAM input registers
       onto the functional pins; every BIST input is tied off.
     - ``memtest``
   * - S4
     - After a bad header the parser hunts for the next header in payload
       words, and payload is free data that can match a ``CLEAR``, a table
       write or a line header.
     - medium
     - Bit 31 is 1 in every header and 0 in every payload word, and each
       16-bit increment has a word of its own.
     - ``commands`` (payload imitating headers after an overlong packet)

Closure review
--------------

The routed design of run 008 was read again against its sign-off. The rows
below changed the flow or the sign-off configuration; the layout's logic is
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The power ratios were measured at the typical corner only, while
       every target stands at the slow corner.
     - medium
     - The power check reports idle, quarter-aperture and full-load power at
       the slow corner with maximum RC, which it judges, and at typical,
       with the macros apart.
     - run 010
   * - C2
     - The flow's final extraction read 2.5% more wire capacitance than
       sign-off's and scaled no corner, sign-off read an older cell
       Liberty than synthesis, and the port budgets' reference register was
       chosen before the parasitics. The repairs carried a 0.15 ns setup
       margin for the gap.
     - medium
     - Extraction as sign-off's, scaled by corner; layer values fitted to
       it; the kit's Liberty in sign-off; constraints read after the
       parasitics; ``scan_en`` timed without its input budget in the flow.
       Setup margin 0.05 ns.
     - run 009 (flow within 12 ps of sign-off)
   * - C3
     - The worst path of runs 007 and 008 ran about 1 mm from the line
       counter on the spine to bank 0's request gate.
     - low
     - None. With the kit's Liberty and the correlated extraction the
       counter's paths to the request gates keep 0.99 to 1.38 ns, and the
       worst paths lie inside the channels.
     - run 009
   * - C5
     - The layout failed the kit's minimum-density rules on every metal, and
       the extra rules had run only on an older layout.
     - medium
     - Metal fill on Metal1 to TopMetal1 in the fill stage, with shapes
       0.45 um from wires. Every window rule passes; the global Metal2 and
       Activ rules (34.7% and 34.3% against 35%) and TopMetal2 are left to
       the chip's fill.
     - run 010 (extra and density rules on the final layout)

Power and area review
---------------------

Release 1.0 was read against a breakdown of its power and cells by class and
by unit (``make power-breakdown``, run 012). The rows below changed the RTL or
the flow after the freeze; each names the breakdown row behind it. The bench,
coverage, mutation and equivalence checks ran again on the changed RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The channel packers drew 13.9 mW of 56.9 mW at full load, because all
       1,024 word registers were clocked in every count for a word written
       once in 32 counts.
     - medium
     - Each byte of the packer word shifts behind its own gate, only in the
       eight counts that fill it.
     - every bench run (bit-exact words); run 012
   * - W2
     - A saving in the banks alone raises the quarter ratio: with the packer
       change only, the spine share rose to 31.2% and the quarter ratio to
       48.2%, over the 45% target.
     - high
     - Spine registers that ran during lines without need get gates: the
       table and coefficient gates hang below the parser gate, and the
       memory-test requests are clocked only around a test. The FIR sums its
       four products before the pipeline register (30 registers in place of
       112), with unchanged latency.
     - bench ``commands``, ``memtest``, ``workload``; run 012
   * - W3
     - The signed terms, bank partial sums and bitstream line register served
       one bank each but were spine registers, clocked in every cycle of a
       line in every bank whatever the aperture.
     - medium
     - ``bank_sum`` and ``bank_input`` in each bank, below the bank gate,
       which stays open from the line-start edge to the end of the drain for
       a bank with an enabled channel.
     - bench ``quarter``, ``masks_saturation``, ``first_line``; run 012
   * - W4
     - 880 of the 882 tie cells held one SRAM pin each, since the repair
       splits every tie net past the fanout limit into single loads.
     - low
     - Up to eight neighbouring pins share one tie cell, on a net the repair
       leaves whole.
     - run 012 (155 tie cells); sign-off ``lvs``
   * - W5
     - The clock tree's 0.1 ns skew bound padded short branches with delay
       buffers above their gates, which run in every cycle.
     - low
     - Skew bound 0.25 ns; the tree comes out at 0.16 ns and the hold repair
       at the fast corner closes the gated branches.
     - run 012 (2,320 tree buffers in place of 2,614); sign-off ``slack``

Spare cells and metal-only change review
----------------------------------------

Release 1.1 was read again for a late change on the metal masks, and
release 1.2.1's change was read against its sign-off. Rows E1 to E5 changed
the base layers, the flow or the function; V1 to V4 answer the review of
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Release 1.1 had no spare cells, so any change of function after the
       base masks needed new base masks.
     - high
     - 684 spare cells in 66 clusters (light ones on a grid over the banks,
       full ones on the spine and beside each bank controller), inputs tied,
       outputs open, dont_touch and fixed after placement (specification,
       section *Spare cells*).
     - ``make spare-report`` (farthest point 144.7 um from a cluster);
       run 015
   * - E2
     - A slice that clipped its RF output gave the top no sign of it.
     - high
     - A halfband or FIR result rounded outside 16 bits sets ``rf_error``
       in the cycle that loads it (interface, section *Error flag*), made as
       a metal-only change of release 1.2 (release 1.2.1).
     - bench ``masks_saturation`` chained with ``sat_halfband``,
       ``sat_fir``, ``sat_clear``, ``full_scale``; sign-off ``frozen``,
       ``equiv``; ``make mask-diff``; run 016
   * - E3
     - The change's first layout missed setup by 0.50 ns: mapped for area
       and placed on the nearest spares, the halfband's late saturation
       signal passed five weak spare gates over about 900 um of wire to
       ``u_line.rf_error``, 540 um south of the halfband.
     - high
     - The patch is mapped for the cut nets' arrival times on the base, its
       gates move to spares that shorten the late path's wires (weighted by
       their squared length), and spare ``sg13g2_buf_4`` cells drive the
       long nets from beside their drivers.
     - run 016 (setup +0.159 ns on the new path)
   * - E4
     - The next layouts broke the electrical limits: two cut nets already
       at the fanout limit of 8 got a ninth load, and a repeater 577 um from
       a weak driver of the base left a 1.9 ns slew on that net.
     - medium
     - Cut nets at the fanout limit are passed over for an equal net, and a
       net's first repeater stands within 150 um of its driver or is left
       out.
     - sign-off ``electrical``; run 016
   * - E5
     - In release 1.2.1's patch three nets (two of 205 and 391 um inside the
       patch, and one cut net of 253 um) wanted a repeater and got none: when
       the repeaters were chosen, no free ``sg13g2_buf_4`` stood within
       150 um of their drivers, and the gates moved once more afterwards.
       Each cluster holds one ``sg13g2_buf_4``.
     - low
     - Not changed in 1.2.1, which meets timing without them. The patch
       script could choose repeaters after the gates' last move, and a later
       base release could give the spine clusters a second strong buffer.
     - run 016 (patch report)
   * - V1
     - Setup slack at slow fell from +0.737 ns (1.0) to +0.332 ns (1.1).
     - medium
     - Release 1.2 keeps +0.293 ns (0.039 ns less than 1.1); the run
       records give the worst paths by unit (``flow/paths_by_unit.py`` on the
       final timing reports). Release 1.2.1's new path sets +0.159 ns.
     - runs 015 and 016
   * - V2
     - The planted-fault runs of the own checks and the view check were not
       run for release 1.1.
     - medium
     - ``make own-checks-faults`` and ``make views-fault`` run on each
       release's checkout.
     - runs 015 and 016
   * - V3
     - Two control mutants (a bank gate and a bank request enabled in every
       cycle) survive because they cost only power.
     - medium
     - The sign-off's bench may only use the ports and its mutation check
       drops assertions, so its score cannot move by them (85% control,
       unchanged). The project's gate-activity check asserts the gate
       conditions on the RTL in every case and fails on both faults planted.
     - ``make gate-activity``, ``make gate-activity-fault`` (in ``make
       test``)
   * - V4
     - Run 013's first LVS crashed with the home folder unset.
     - low
     - It repeats on the same GDS, and passes with an empty home folder;
       the tools notes give the log line, and every run sets ``HOME``.
     - run 015

Release 1.2 and 1.2.1 review
----------------------------

Releases 1.2 and 1.2.1 were read again against the requirements' form for a
change made as an ECO, and the testbench against further draws of the
mutation check. Row M5 changed the repository's form; M1 to M4 answer the
review.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Three further draws of the mutation check (seeds 1 to 3) caught 22,
       28 and 23 of 30 over all modules, two of them below the bar of 26.
       Survivors in the focus recursion (the delay's bits, the fault's hold
       term, the excess decrement and its clear at line start) and in the
       bank enables were not caught, since only a few channels reached a
       range bound and no bank ran with one channel.
     - high
     - New cases ``recursion_bounds`` (every channel skips from an odd
       delay to 43, skips to 43 and holds back to 44, holds past 2047, and
       ends a line 18 below its peak before a line that skips first) and
       ``bank_masks`` (one channel per bank at each of its four places),
       chained into existing runs. Seeds 1 and 2 now pass both bars (26 and
       29 of 30). Seed 3 stays at 23 of 30: its seven survivors change no
       specified port value, for the reasons in the specification, section
       *Verification*.
     - mutation draws of seeds 0 to 3; run 017
   * - M2
     - The design review held a second copy of most of its rows inside the
       spare-cell table, and the rows that answered the review of release
       1.1 reused the plan review's ids R1 to R4.
     - low
     - The copy is removed, and those rows are V1 to V4.
     - this table
   * - M3
     - The integration notes named release 1.1's run for what the sign-off
       checked, and some figures named no run.
     - low
     - Every figure in the notes names its run and release, and the notes
       give release 1.2.1's figures with release 1.2's where they differ.
     - integration notes; runs 015, 016 and 017
   * - M4
     - The scripts build combinational patches only, and the specification
       did not say what a change with a register would take.
     - low
     - The specification, section *Changes with registers*, gives the spare
       flip-flop, its clock, reset and scan edits and the chain balance, and
       lists them as not scripted.
     - specification
   * - M5
     - Release 1.2.1's RTL and testbench replaced release 1.2's in the tree,
       and its base layout was rebuilt from an archive of an older commit,
       so a checkout without history (a shallow clone or a tarball) could
       build neither release.
     - high
     - The tree is release 1.2 again. The change stands in
       ``eco/saturation_flag`` as patches that ``make`` applies to a copy
       under ``build/eco``, where its stages run on the tree's routed
       database, and it has a sign-off level of its own
       (``signoff/como_rbf_eco.toml``) with ``[frozen]`` and goals on cells
       and rerouted nets. ``make eco-cases`` holds the change's cases to
       the tree's.
     - ``make signoff`` (both levels), ``make eco-cases-fault``; run 017
       from a shallow clone

160 MHz grade review
--------------------

Release 2.0 runs the slice at 160 MHz (6.25 ns) with release 1.2.1's
function cycle for cycle and release 1.2's outline and pins. Before design
work its plan was read against the budgets at 6.25 ns, and releases 1.2 and
1.2.1 were read again for what the new base layers and run records should
change. Rows G1 to G5 are the result of the second reading and rows P1 to
P5 that of the first. Run 018 is the set of trial layouts at 6.25 ns that set
the path budgets, and run 019 is release 2.0's sign-off of record.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Each spare cluster on the spine and at a bank controller held one
       ``sg13g2_buf_4``, so a change that needs two strong drivers on the
       spine, as release 1.2.1's did (row E5), had to reach a second
       cluster.
     - low
     - Release 2.0's base layers put two ``sg13g2_buf_4`` in each spine
       and controller cluster, 710 spare cells in 66 clusters
       (specification, section *Spare cells*).
     - ``make spare-report``, run 019
   * - G2
     - The README gave the global Metal2 density of one run as 35.01% in
       one place and 35.00% in another.
     - low
     - The README gives one figure for each release, from the run that
       made it: 35.00% for release 1.2.1 (run 016) and 35.68% for release
       2.0 (run 019), after a first layout of release 2.0 had 34.63% and
       the metal fill got finer steps of shape size.
     - README, section *Targets and results*; ``make decks``, run 019
   * - G3
     - Four draws of the mutation check on release 2.0's RTL, with
       ``mask_replace`` as an extra bench, caught 26, 26, 29 and 23 of 30
       over all modules and 17, 19, 18 and 20 of 20 in control (the
       sign-off's draw and seeds 1 to 3). Seed 3 stays below the bar of 26,
       as in run 017.
     - medium
     - None. Every survivor was read, and each is one that no port can
       show, for the reasons in the specification, section
       *Verification*. They are the packer word and enable, a staging word,
       the fetch index, the halfband's inner partial sum, the recursion's
       excess decrement, the start depth in the update enable, the FIR's
       product sum, the stage's live flag and gate, the SRAM read enable,
       and the request and bank gate enables stuck at 1, which ``make
       gate-activity`` catches.
     - mutation draws of seeds 0 to 3 on release 2.0, run 019
   * - G4
     - The run records gave the worst paths by unit at 140 MHz for release
       1.2 only, so the plan's list of paths to move was read from a layout
       without release 1.2.1's function (row P1).
     - low
     - Release 2.0's record gives the worst paths by unit at 6.25 ns, setup
       at the slow corner and hold at the fast one, before (run 018) and
       after (run 019), with a picture of the layout.
     - runs 018 and 019
   * - G5
     - The specification, section *Clocking*, said that ``A_CLK`` arrives
       about 1.3 ns before its bank's registers. Run 016 measured a lead of
       0.76 to 0.83 ns at the slow corner, and the read path's budget
       rested on the larger figure.
     - medium
     - The section gives the measured lead, 0.738 to 0.788 ns at the slow
       corner in run 019, and a lead of at least 0.7 ns is a target of the
       clock tree (row P4).
     - ``make layout-figures`` (lead of each SRAM clock), runs 016 and 019
   * - P1
     - The plan's list of paths to move came from release 1.2. Release
       1.2.1's worst path, the halfband's final sum into the saturation flag
       in ``rf_error``, had +0.159 ns at 140 MHz (run 016), which is
       -0.733 ns at 6.25 ns. The flag loads with its saturated value, so it
       cannot take a register.
     - high
     - The path joins the list. If it binds, the range test is formed
       beside the final adder and the flag's register sits by the halfband
       output. Path budgets come from trial layouts of the merged RTL at
       6.25 ns. The -0.733 ns rested on release 1.2.1's spare gates.
       Synthesized with the rest of the RTL, the path has +0.38 ns of slack
       at placement and more than 1 ns after the repairs (run 018, trial t0),
       so the flag's logic is unchanged.
     - timing by unit after placement and routing, runs 018 and 019, and
       the locked cases ``sat_halfband``, ``sat_fir``, ``sat_clear`` and
       ``full_scale``
   * - P2
     - A ``LINE`` command's last word may be taken in *t0* - 1, and its
       channel mask then opens a newly enabled bank's gate for the edge that
       takes *x* [0]. A copy of the mask loaded a cycle later leaves that
       gate shut, and ``rf_data`` changes. The locked cases at *t0* - 1
       enable no new bank, so they pass with that fault.
     - high
     - A copy of the mask or of a table loads on the same edge as the
       original. Release 2.0 needs no copy, since the paths from the mask
       keep 1.98 ns of slack at placement and those into the gate enables
       2.9 to 4.0 ns (run 018). The project's case ``mask_replace`` arms mask
       ``0x0000FFFF`` and replaces it with ``0xFFFF0000`` by a ``LINE``
       whose last word is taken in cycle 183 (*t0* - 1), then the reverse
       in cycle 420, bit-exact against the model.
     - ``make added-cases``, and ``make added-cases-fault``, in which the
       bank gate's mask loaded a cycle late fails the case at cycle 276
       while all twelve locked runs pass
   * - P3
     - A full-load ceiling of 55.3 mW, release 1.1's budget scaled to
       160 MHz, lets the energy per RF sample rise 14% over release 1.2.1's
       measured 42.35 mW, which is 48.4 mW at 160 MHz.
     - medium
     - Ceiling of 50.8 mW in standard cells at the slow corner, which is
       release 1.2.1's energy per sample with 5% for the registers and drive
       that the grade adds. The power check judges it with the spine budget
       of 25%.
     - power check at the slow and typical corners on the routed layout,
       run 019 (48.30 mW, spine 24.7%)
   * - P4
     - The plan took the SRAM clock's lead as 1.3 ns and the access as 5.1
       to 5.4 ns derated. Run 016 had ``A_CLK`` at 1.29 to 1.36 ns against a
       register mean of 2.13 ns at the slow corner, a lead of 0.76 to
       0.83 ns, and the access takes 5.4 to 5.6 ns derated. The read-data
       register then has about 1.1 ns at 6.25 ns, not 2 ns.
     - medium
     - Figures corrected (row G5). A lead of at least 0.7 ns at the slow
       corner is a target of the clock tree, and the path from ``A_DOUT`` to
       the read-data register holds no logic.
     - lead of each SRAM clock in the layout figures (0.738 to 0.788 ns),
       and setup of the read-data registers at the slow corner (over 1 ns),
       run 019
   * - P5
     - The bank partial sums into the total had +0.530 ns at 140 MHz, which
       is -0.36 ns at 6.25 ns, and were to gain by the adder's form and
       placement alone. Eight 7-bit values leave little to gain in the
       adder, and a column's two banks lie north and south of the central
       band, so meeting there shortens no route. A routed trial with the
       sums in place missed setup by 0.008 ns on this path (run 018).
     - medium
     - The path keeps four stages, but the signed term at *n* + 3 is only a
       local weight select. A bank forms its four-channel sum at *n* + 3
       straight from the staging bits, a column register adds a column's
       two banks at *n* + 4, and the total stays at *n* + 5, so every output
       keeps its cycle.
     - the locked bench (cycle of every output), timing by unit in runs 018
       (trial tB) and 019, where no path of the sum chain is within 1 ns of
       its required time

Derivative D4K review
---------------------

The derivative ``como_rbf_d4k`` holds 4,096 samples of delay with eight
512x32 macros and is otherwise release 2.0. Before design work its plan was
read against the requirements, release 2.0's specification, interface and
run 019, and the 512x32 macro's datasheet, Liberty and simulation model.
Rows Q1 to Q3 are the result. Release 2.0 was read again at the same time,
and rows H1 to H3 are that reading. Run 020 is the set of trial layouts of
the derivative, and run 021 is the sign-off of record of the derivative and
of release 2.0.1.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The plan said that the derivative's outputs equal release 2.0's for
       any stream that release 2.0 accepts. A ``CHANNEL`` with *D0* = 2047,
       *S* = 0, rate 32767 and rate step 0 holds at *n* = 1, so *d* = 2048.
       Release 2.0 faults the channel and sets ``rf_error``, while the
       derivative takes the delay as in range and adds the channel's term
       from count 2050. A stream with the new delay bit set differs too.
     - high
     - Equal outputs are required only for streams whose unnamed payload
       bits are zero and whose enabled delays stay within 44 to 2047
       (specification, section *Derivative D4K*). Release 2.0's runs stay
       with its level, and the derivative's expected outputs come from the
       model at 4,096 samples.
     - the derivative's twelve runs, with delays of 44 and 4095 at all 32
       phases and a delay that reaches 4096; release 2.0's cases whose
       delays stay in range, run unchanged on the derivative's RTL
   * - Q2
     - A memory-test march over one macro requests an access in every
       cycle, as release 2.0 allows. With a two-cycle read one macro can
       take an access in every second cycle only. The port has no ready
       signal, so a sweep of 512 rows would leave 256 requests waiting, and
       a queue would make the read-data cycle depend on the traffic.
     - medium
     - A request to the macro of an access requested one cycle earlier is
       ignored and sets ``rf_error`` (a new cause). Requests to different
       macros may come in every cycle, and read data appears in cycle
       *t* + 6 (interface, section *Derivative D4K*).
     - the derivative's memory-test run over all 512 rows of every macro,
       with back-to-back requests to one macro and to different macros
   * - Q3
     - The plan added registered copies of the line-control broadcasts for
       each bank column if placement left those paths under 0.3 ns of
       slack. Release 2.0 had +0.146 to +0.342 ns there at placement and
       +0.495 ns routed, so the rule always fires, and 72 line-clocked
       copies in the spine add about 0.25 mW and take the spine share from
       24.7% to about 25.1%.
     - medium
     - Copies are decided on a routed and extracted trial with the power
       check, and copies that are needed sit in the bank units behind each
       bank's gate.
     - timing by unit and the power check of the trials, run 020, and the
       power check of the release layout, run 021
   * - H1
     - The reset pin's maximum delay went from one period to two after a
       trial at 6.25 ns missed one period by 0.069 ns. The reason given in
       the constraint, that the bound counts from the ideal edge while the
       input delay counts from the mean register clock arrival, supports one
       period plus that arrival, about 8.3 ns, not 12.5 ns.
     - medium
     - The bound is one period plus the mean register clock arrival at both
       levels, the slow corner's where the layout flow loads both corners.
     - the reset pin's worst path against the bound at both levels,
       run 021
   * - H2
     - Release 2.0's extra and density rules ran on the working tree and not
       on the clean clone that rebuilt the release.
     - low
     - ``make decks`` runs from the clean clone for the derivative, and for
       release 2.0.1, whose layout changed.
     - ``make decks`` at both decks levels from the clone, run 021
   * - H3
     - Release 2.0's spine share (24.7% against 25%) and quarter ratio
       (44.2% against 45%) have little margin, and the derivative's wider
       die could move either past its limit.
     - medium
     - Both ratios are given with their margin at slow and typical for each
       level. A ratio past its limit is mended at the unit whose power grew,
       by the power breakdown before and after, never in the workload.
     - power check and power breakdown at both levels, runs 020 and 021

Release 2.1 and D4K 1.1 review
------------------------------

The plan for releases 2.1 and D4K 1.1 was read against the requirements,
the specification, runs 012, 020 and 021, the RTL and the power check's
script, and rows K1 to K5 are the result. Rows L1 to L5 come from a reading
of D4K 1.0 and release 2.0.1 as they landed, with a shallow clone of commit
``7a15a3b`` signed off again. Run 022 is the breakdown before any change,
run 023 the trials and run 024 the sign-off of record.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - Only the FIR was to be fixed, but release 2.0.1's broadcasts from
       line control reach the recursions at +0.218 ns and the stages at
       +0.225 ns, where release 2.0 had +0.495 ns, so a rebuild with new
       buffers on those nets will not hold a target of +0.20 ns.
     - high
     - Registered copies of the line-start flag, run flag and count in
       each bank controller behind the bank gate, loaded on the original's
       edges, and a copy of the flag in each recursion, in the shared RTL
       of both products.
     - routed timing by unit at both levels, runs 023 and 024; the locked
       testbench; the copies' assertions in the gate-activity check
   * - K2
     - The activity has no cell delays, so removing a register between
       arithmetic stages always lowers the measured power while glitching
       rises unseen.
     - medium
     - No register between arithmetic stages is removed. The FIR keeps every
       register, width and cycle, and its ring replaces a shift register
       that held the samples ahead of the operand select.
     - the FIR's comparison with release 2.0.1's in every cycle (``make
       fir-equivalence``); the breakdown by unit before and after, runs
       022 and 023
   * - K3
     - Copies behind every bank gate are 144 registers and 8 gates (about
       0.5 mW), and the cell limits were the counts of the time exactly.
     - medium
     - The banks' saving counts the copies, and the cell ceilings are 1%
       over release 2.0.1's and D4K 1.0's counts. The copies came to 176
       registers with the recursions' own flags.
     - placed cells and the power breakdown at both levels, runs 023 and
       024
   * - K4
     - The power check hard-coded 45% and defaulted to 50.8 mW and 25%, and
       reported typical as not judged, so a layout at 48 mW, 44.8% and
       24.9% printed POWER RATIO PASS.
     - medium
     - Each level's settings give its ceiling, quarter ratio, spine share
       and idle limit; the check judges them at slow and the ratios and
       spine share at typical, and fails with a missing limit.
     - ``make power-ratio`` at both levels, run 024; ``make
       own-checks-faults``, which plants a miss of each limit alone
   * - K5
     - Clock buffers taken out below the bank gates make the bank's
       registers clock earlier and shrink the SRAM clock lead.
     - medium
     - The lead targets stay at 0.7 and 0.6 ns. The tree's savings come
       from the shared taps of the spine and from one gate level less above
       the recursion's delay registers.
     - the layout figures' SRAM clock lead at both levels, runs 023 and 024
   * - L1
     - Release 2.0.1 met setup by 0.063 ns on the FIR's own paths, which had
       0.345 ns in release 2.0 with the same logic, because the netlist
       placed differently.
     - high
     - The FIR's pair sums are one Booth sum each, with no operand bit
       driving a whole row. A density sweep of the trial layouts found the
       recursion's rate path moving from -0.021 to +0.494 ns, and the
       line-start flag now picks between two sums after the adders.
     - routed timing of the trials at densities of 0.58 to 0.62, run 023;
       the layout figures' setup target in every mode, run 024
   * - L2
     - Row H3 asked for the thin spine and quarter margins to be fixed at
       cause, and run 021 answered that no ratio crossed its limit.
     - medium
     - This release's targets replace row H3: the spine falls with the
       FIR's ring and Booth sums and the shared clock tap, and the banks
       with the recursion's delay gate.
     - the power check and breakdown at both levels, runs 022 to 024
   * - L3
     - The testbench fails in cycle 0 from a fully random two-state start.
     - medium
     - Traced: until the synchronized reset falls or a clock edge comes,
       every register keeps its start value, and one behind a gate shut in
       reset keeps it until the gate opens (specification, section *Reset
       in simulation*). The cure, clock edges with ``rst_n`` high before its
       first assertion, is in the locked testbench and stays open, with a
       row in ``signoff/pending``. The four-state check now judges every
       output bit in and right after reset.
     - ``tests/random_start/random_start.py``; ``make xcheck`` and its
       planted reset faults (specification, section *Reset in simulation*)
   * - L4
     - Nothing tied the bench runs of the design descriptions to the run
       lists, so a run could drop out of the sign-off while the locked list
       still named it.
     - medium
     - ``make test`` checks that they are equal at both levels.
     - ``make bench-list`` and its tests with planted differences
   * - L5
     - Release 2.0.1's draws of seeds 1 and 3 caught 25 and 24 of 30
       mutants, below the bar of 26.
     - medium
     - Every survivor that a port can show gets a new case beside the
       locked ones, and the others keep their written reason.
     - the mutation check at seeds 0 to 3 at both levels, run 024
       (specification, section *Mutants*)
