=========================
Hoodoo-CORR specification
=========================

``hoodoo_corr`` is the range correlator of one receive channel of the
code-modulated MIMO radar chip. It correlates the receiver's complex samples
(8-bit I and Q) against the binary pseudorandom codes of all four transmitters
at every range lag, and adds the results over the code period and over up to
16 code repetitions. The chip carries four instances beside the stream switch,
which feeds each of them decimated samples and takes their range profiles to
the Doppler engine.

The block runs on a 137.5 MHz core clock (``clk_core``) and sustains one
sample every two cycles, which is the chip rate of 68.75 Msps. It is built on
IHP SG13G2 at automotive grade as one flat level with nine SRAM macros. The
ports, the registers and every rule that holds at the ports are given in the
interface specification. The chip-level assumptions are in the integration
notes.


Design
======

Data flow
---------

Samples arrive on the sample input as 64-bit beats of four samples. The input
unit counts them as they arrive, keeps them in a four-beat FIFO and issues at
most one sample every second cycle. The sequencer aligns the code phase to the
``period_start`` flag from the transmit sequencer. It reads the codes from the
code memory and sends one chip of each transmitter into lag 0 of the
correlator array together with every issued sample.

The array holds ``LAGS`` lags. Each lag multiplies the issued sample by its
own chip of each transmitter and keeps a running sum over a 64-chip segment.
When a lag's segment ends, its four complex sums, one per transmitter, are
dumped to four accumulator lanes. Each lane adds the segment sum into a pair
of two-port SRAM banks, one per rail, by read-modify-write. The banks add the
segments over the code period and its repetitions in one of four slots. Once
a slot is finished, the readout drains it to the result port in lag order,
four transmitters per lag.

The registers and both memory windows are in the core clock domain. The
register port runs on its own 25 MHz clock (``clk_reg``), and a bridge carries
each access across with a four-phase handshake.

Units
-----

============================  ==============================================  ===========================================================================
Unit                          Module (instance)                               Contents
============================  ==============================================  ===========================================================================
Input                         ``corr_input`` (``u_input``)                    Beat FIFO, unpacker, arrival sample counter, clamp, issue, sticky
                                                                              overflow flag
Sequencer                     ``corr_sequencer`` (``u_sequencer``)            Run control, alignment to ``period_start``, code prefetch, chips and
                                                                              markers into lag 0, segment, repetition and slot counters, dump
                                                                              schedule and tags, slot allocation
Code memory                   ``corr_code_mem`` (``u_code_mem``)              Wrapper of one RM_IHPSG13_1P_256x32_c2_bm_bist
Correlator array              ``corr_array``, ``corr_group``, ``corr_lag``    ``LAGS`` lags in groups of eight, a sample broadcast register and a dump
                              (``u_array``)                                   merge register per transmitter in each group
Accumulator lanes             ``corr_lane`` (``u_lane0`` to ``u_lane3``)      Read-modify-write of the segment sums, 24-bit saturating add, readout
                                                                              and window ports, one lane per transmitter
Lane adders                   ``corr_saturating_adder`` (``u_adder_i``,       24-bit saturating add of the base word and the operand
                              ``u_adder_q`` in each lane)
Banks                         ``corr_bank`` (``u_bank_i``, ``u_bank_q`` in    Wrapper of one RM_IHPSG13_2P_256x32_c2_bm_bist, port A reads and port B
                              each lane)                                      writes
Readout                       ``corr_readout`` (``u_readout``)                Drains finished slots through a credit-counted output FIFO
Registers                     ``corr_regs`` (``u_regs``),                     Register file and memory windows in the core domain, and the bridge that
                              ``corr_reg_bridge`` (``u_bridge``)              holds the ``clk_reg`` port
Primitives                    ``corr_sync``, ``corr_reset_sync``              Two-flop synchronizer, reset synchronizer with test bypass, clock gate on
                              (``u_core_reset``, ``u_reg_reset``),            sg13g2_slgcp_1
                              ``corr_clock_gate``
============================  ==============================================  ===========================================================================

The top module is ``hoodoo_corr`` with the parameter ``LAGS``. The code
memory is instantiated in the top. The macro inside each memory wrapper is
named ``macro``, so the nine macros are ``u_code_mem.macro``,
``u_laneN.u_bank_i.macro`` and ``u_laneN.u_bank_q.macro`` for N from 0 to 3.

Data formats
------------

The sample, result and code word formats are those of the ports and the code
memory window, given in the interface specification. A chip bit of 0 adds the
sample and 1 subtracts it. Inside the block the sums use these formats:

=================  ============================================================================
Item               Format
=================  ============================================================================
Lag sum            14-bit two's complement, one per transmitter and rail
Dump word          28 bits per transmitter, I sum in [13:0] and Q sum in [27:14]
Bank word          24-bit two's complement saturating sum in bits [23:0], at word
                   address slot * 64 + lag of the lane's bank for that rail
=================  ============================================================================

The code length is N = 64K chips, with K = CODE_LEN + 1 from 1 to 32. A block
accumulates R = REPEAT + 1 code periods, from 1 to 16.


Correlation
===========

Transposed array
----------------

The samples issued since chip 0 of the current alignment are numbered
n = 0, 1, 2 and so on. Lag l multiplies sample n by chip (n - l) mod N of
each transmitter.

The array uses the transposed form. Every issued sample is broadcast to every
lag through the group broadcast registers, and the chips shift from lag l to
lag l + 1 once per sample, so lag l meets sample n with chip n - l. Each lag
holds eight 14-bit running sums (four transmitters, I and Q) and adds the
sample or its negation in one cycle. The eight lags of a group share one
clock gate, enabled in the cycles of a sample add or a clear.

Three markers travel with the chips:

* The live marker shows that the chip belongs to the current alignment.
* The start marker is on the first chip of every segment. It makes the lag
  restart its sums without a dump.
* The end marker is on the last chip of every segment. It makes the lag dump.

A segment of lag l ends with sample n where (n - l) mod 64 = 63. It is dumped
only if its first chip, n - l - 63, is at least 0, so a segment that began
before chip 0 is never dumped. Chip 0 after any alignment carries a start
marker, so no partial sum from before an alignment can reach a bank.

Dump
----

The lag whose end marker is present keeps its final sums in its register
during the idle cycle after the add, and its dump gate places them on the
group's merge register in that cycle. The sums are therefore taken from a
register, and the accumulation loop is not touched. The start marker of the
next sample restarts the sums.

Because the segments of lag l are offset by l samples, at most one lag ends a
segment per sample (exactly one when ``LAGS`` is 64). The dumping lag for
sample n is (n - 63) mod 64, if it is below ``LAGS``, so the lags dump in
rising order with 64 - ``LAGS`` idle samples between rounds. The group merge
registers are merged per transmitter at the two ends of the array, and every
dump reaches its lane after the same fixed latency.

Dump schedule and tags
----------------------

The dump schedule is known centrally. The sequencer computes the tag of each
dump from its own count and presents it with the issued sample that ends the
segment. The array delays the tag through its own pipeline so that it reaches
the lanes with the dump.

For the segment of lag l that ends with sample n, let j = floor((n - l) / NR)
be the block of the current alignment that it belongs to.

=========  ======  ==============================================================
Field      Bits    Value
=========  ======  ==============================================================
``lag``    6       l
``slot``   2       slot of block j (see Blocks and slots)
``last``   1       1 when (n - l) mod NR = NR - 1, the last segment of the block
``first``  1       1 when (n - l) mod NR = 63, the first segment of the block
``drop``   1       1 when block j was dropped by an overrun
=========  ======  ==============================================================

The tag word is ``{drop, first, last, slot[1:0], lag[5:0]}``, 11 bits.
Because each dump carries its own lag's slot, a dump is always written to the
slot that its lag was in, even while a block boundary travels through the
lags.

Accumulator lanes
-----------------

Each lane owns one transmitter and a pair of banks, ``u_bank_i`` and
``u_bank_q``. Port A of a bank reads and port B writes. A dump passes through
the lane in five steps:

=====  =================================================================
Edge   Lane step
=====  =================================================================
E0     Dump word and tag in the lane input register
E1     Port A reads word slot * 64 + lag, unless the tag is ``first``
E2     ``A_DOUT`` captured in flops at the macro pins
E3     Saturating 24-bit sum registered (the dump alone for ``first``)
E4     Port B writes the sum
=====  =================================================================

A dump tagged ``drop`` is discarded. The dumps to one lane are at least
two cycles apart, and one bank word returns only after 64 samples, so the
pipeline needs no bypass. The read-modify-write uses port A at most every
second cycle, and the readout takes the other cycles.

Port A and port B never address one word in the same cycle, because the
read-modify-write touches only unfinished slots and the readout reads only
finished ones. An assertion in the lane checks this. Port B is written only
by the read-modify-write and by the bank test window.


Blocks and slots
================

Blocks
------

A block is R code periods, that is NR samples at lag 0. Block b uses slot
b mod 4, where b is the block number defined in the interface specification
(section Results). The number counts dropped and abandoned blocks too, so the
slots are tried in the order 0, 1, 2, 3 and the sequencer moves to the next
slot at every block boundary.

The j-th block of an alignment covers the samples jNR + l to
jNR + NR - 1 + l at lag l. A block boundary therefore reaches the lags over
``LAGS`` - 1 samples, and during that time the lanes receive dumps of two
slots.

The result that each block gives for every lag and transmitter is defined in
the interface specification (section Results).

Slot states
-----------

Every slot is in one of five states. The status register shows a slot as busy
in every state except free.

=======================  ======================================================  ======================================================
State                    Entered                                                 Left
=======================  ======================================================  ======================================================
Free                     At core reset, when the readout has read the slot's     When a block that uses the slot begins at lag 0
                         last word, or when the slot is abandoned
Accumulating             When sample jNR of the alignment, the first of          When its final sample is issued, or when a stop,
                         block j, is issued                                      realignment or overflow abandons it
Final sample issued      When sample jNR + NR + ``LAGS`` - 2, the last of lag    When the lane writes the ``last`` dump of lag
                         ``LAGS`` - 1, is issued                                 ``LAGS`` - 1
Finished                 When the lane writes the ``last`` dump of lag           When the readout starts it
                         ``LAGS`` - 1
Draining                 When the readout starts it                              When the readout has read its last word
=======================  ======================================================  ======================================================

Readout
-------

The readout drains finished slots in the order in which they finished, lag
by lag. It reads one word address in all four lanes at once, in a cycle in
which port A is free, and passes the words through a credit-counted
output FIFO, so it reads only what the FIFO can take. It starts the next
finished slot in the cycle after it has issued the last read of the current
one, while that read's data is still on its way. The slot is freed when its
last word has been read, which can be before the last results have left the
output FIFO. While ``res_ready`` is held high, the readout delivers one
result per cycle, across a change of slot too.


Input and alignment
===================

Input FIFO and issue
--------------------

The FIFO follows these rules exactly:

* A beat is captured at the rising edge that ends a cycle with ``smp_valid``
  high (its capture edge).
* The FIFO holds at most 4 beats, counting the beat whose samples are being
  issued. A beat is released when its fourth sample is issued.
* A beat that arrives at edge e is accepted if fewer than 4 beats are held
  before e, or if a beat is released at edge e. Otherwise it is dropped and
  the sticky flag ``STATUS.OVERFLOW`` is set.
* A sample is issued at the earliest edge that is at least one edge after its
  beat's capture edge and at least two edges after the previous issue. This
  holds while ``RUN`` is set and the block is aligned. While it waits for
  chip 0, discarded samples leave the FIFO at the same rate.
* While ``RUN`` is clear, beats are accepted and discarded. They never
  overflow the FIFO and are not counted.

Input FIFO sizing
-----------------

The depth of 4 beats is derived from the stream switch contract in the
interface specification (section Sample input), which allows at most
4 + floor(t/8) beats in any t consecutive cycles.

While the FIFO holds a sample, it issues one every second edge and so
releases one beat every 8 edges. If it became non-empty at edge s, its k-th
beat is released at edge s + 7 + 8k. Before edge s + d it has received at most
4 + floor(d/8) beats and released floor(d/8), so it never holds more than 4.
A beat at edge s + d would make a fifth only if 5 + floor(d/8) beats fit into
d + 1 cycles, that is if d = 8m + 7, and a beat is released at exactly that
edge. The rule that accepts a beat at the edge of a release is therefore what
makes 4 beats enough.

The worst legal pattern is a burst of four beats followed by beats at the
chip rate, with beats at cycles 0, 1, 2, 3, 8, 16, 24 and so on:

=====  ============  ===================  ========  =======================
Beat   Capture edge  Issue edges          Released  Beats held after capture
=====  ============  ===================  ========  =======================
0      0             1, 3, 5, 7           7         1
1      1             9, 11, 13, 15        15        2
2      2             17, 19, 21, 23       23        3
3      3             25, 27, 29, 31       31        4
4      8             33, 35, 37, 39       39        4
5      16            41, 43, 45, 47       47        4
=====  ============  ===================  ========  =======================

Each later beat arrives one edge after a release, so the FIFO stays at 4
beats without overflow. The pattern 0, 1, 2, 3, 7, 15, 23 and so on is legal
as well, and there every later beat arrives at the very edge of a release.
One beat more breaks the contract and overflows exactly once. With beats at
0, 1, 2, 3, 4, the beat at edge 4 finds 4 beats held and no release (beat 0
is released at edge 7). With beats at 0, 1, 2, 3, 8, 9, the beat at edge 9
finds beats 1 to 4 held, and beat 1 is released only at edge 15.

Alignment
---------

Alignment is counted in samples at the FIFO input, never in cycles at issue.
A legal burst delays the issue of the samples behind it by several cycles, so
a count at issue would place a flag on the wrong sample.

The input unit's arrival counter counts every sample that arrives while
``RUN`` is set, dropped beats included. At each ``period_start`` the sequencer
takes the arrival count of the flag's cycle, marks the sample ALIGN samples
later as chip 0 and checks that later flags fall a whole number of code
periods after it. Samples ahead of chip 0 leave the FIFO at the issue rate
without reaching the array. The exact rules are given in the interface
specification (section Alignment).


Special cases
=============

Overrun
-------

When the sample that begins block b at lag 0 is issued and slot b mod 4 is
not free, the sequencer sets ``STATUS.OVERRUN``, increments
``OVERRUN_COUNT`` and drops the block. Its samples are still issued, so the
closing slot still completes, and its dumps carry the ``drop`` tag and are
discarded by the lanes. Block b + 1 uses slot (b + 1) mod 4 at the next
boundary.

Stop, realignment and overflow
------------------------------

Clearing ``RUN`` stops sample issue at once. A realignment after an alignment
error and an input overflow while ``RUN`` is set have the same effect on the
slots. At the event:

* Every slot whose final sample has not been issued is abandoned and freed at
  once, without readout. This includes a slot whose upper lags were still
  closing it. Abandoned data is never output.
* Slots whose final sample was issued complete and drain normally. Finished
  slots also drain while ``RUN`` is clear.
* The sequencer clears every live, start and end marker in the chip chain, so
  no sum of a segment that was still open at the event is ever dumped. A
  segment whose last sample was issued before the event is still dumped.

After a stop, the block waits for ``RUN`` to be set again. After an alignment
error, the flag that caused it gives the new chip 0. An overflow is a
realignment without a new flag, so the sequencer waits for the next
``period_start`` as after a start. The interface specification gives the
exact rules (section Alignment).

Dumps of an abandoned slot that are still in the array or lane pipeline at
the event may write its words after it was freed. A later block that uses the
slot writes its first segments without reading, so these words never reach a
result.


Sizes and margins
=================

=======================  ==================================================================
Item                     Derivation
=======================  ==================================================================
Lag sums, 14 bits        A segment adds 64 clamped rails of at most 127 (the input
                         replaces -128 by -127), so its sum stays within
                         64 x 127 = 8128, inside the 14-bit range of -8192 to 8191.
Bank sums, 24 bits       The largest sum is 127 x 2048 x 16 = 4,161,536, below
                         2^23 = 8,388,608, so saturation is reached only through the
                         bank test window.
Bank words, 256          4 slots x 64 lags, with word address slot * 64 + lag and
                         ``LAGS`` at most 64.
Code words, 256          256 words of 8 chips hold the longest code, 2048 chips (K = 32).
Code prefetch            One code word serves 8 samples, that is 16 cycles, so the path
                         from the code memory to lag 0 can be pipelined, and a register
                         access to the code memory finds a free cycle within 16 cycles.
Input FIFO, 4 beats      From the switch contract (see Input FIFO sizing).
Dump bus, 28 bits        Two 14-bit lag sums per transmitter, one bus per lane.
Sustained operation      A block lasts 2NR cycles at the chip rate, and draining a slot
                         takes 4 x ``LAGS`` cycles at one result per cycle. Sustained
                         operation with ``res_ready`` held high therefore needs
                         N x R >= 2 x ``LAGS`` chips. At ``LAGS`` = 40 a 64-chip code
                         needs at least 2 repetitions. Shorter blocks overrun sooner or
                         later.
Slot boundary            A block boundary takes ``LAGS`` - 1 samples to pass through the
                         lags, during which the lanes receive dumps of two slots.
=======================  ==================================================================

Size parameter
--------------

``LAGS`` is the number of lags per transmitter, which equals the number of
range bins. It may be 40 to 64 and is set to the value whose cell count
comes nearest to the planned 30,000 instances. Trial synthesis gave 50,999
cells at 48 and 44,592 at 40 (flip-flops included, buffers and ties left
out), so ``LAGS`` is 40, and the planned size is corrected to the measured
44,592 cells. The trial synthesis record in the run records (``runs/``)
gives the details.


Clocking, resets and test
=========================

Clocks and modes
----------------

==============  ==============================  ==============
Clock           Function mode (``func``)        Shift mode
==============  ==============================  ==============
``clk_core``    137.5 MHz, 7.2727 ns            25 MHz, 40 ns
``clk_reg``     25 MHz, 40 ns, asynchronous     25 MHz, 40 ns
==============  ==============================  ==============

In function mode ``scan_en`` and ``test_mode`` are 0, and in shift mode both
are 1 by case analysis.

The only crossings between the two clock domains are these:

* the bridge's request level, through a two-flop synchronizer, and its
  acknowledge level, through two of them,
* the address, write data, access number and read data, which each side
  holds stable while its level is high,
* the two reset synchronizers,
* a copy of the register reset in ``clk_core``, which clears the bridge's
  record of the last access performed and, with the core reset, its request
  synchronizer,
* a copy of the core reset in ``clk_reg``, which resets one acknowledge
  synchronizer and passes through a further two-flop synchronizer before any
  other decision reads it.

The bridge gives each access a one-bit number that alternates, and the core
keeps the number of the last access it performed. A core reset leaves that
record alone, so a request raised again after the reset with the same number
is acknowledged without being performed a second time. A register reset
clears the record and the request synchronizer together, so a request that
the host dropped at the register reset never meets an empty record. The
acknowledge
synchronizer that the core reset clears feeds only ``reg_ack``, and the
bridge's state follows ``reg_ack`` one edge later. A core reset at any edge
therefore either lets an acknowledge rise before it or holds it back until
the core has left reset, and it never splits a decision between flops.

Every crossing path is bounded to 7.2 ns.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer in its own
domain. ``test_mode`` bypasses both synchronizers, so in test the reset is
taken straight from the pin. The behaviour of each reset at the ports and its
minimum length are given in the interface specification (section Resets).

Scan
----

The flow inserts full scan in 8 chains of mux-D flops. The clock gates are
sg13g2_slgcp_1 cells with ``scan_en`` on SCE. The ``clk_reg`` flops come
first in one chain, and a lockup latch follows them where the chain passes to
the ``clk_core`` flops. A chain never passes from ``clk_core`` to ``clk_reg``,
because func mode times that scan input as a path between the two clocks. In
the RTL, ``scan_in`` is unused and ``scan_out`` is tied low until the flow
connects the chains.

Clock distribution
------------------

``clk_core`` enters at the middle of the north edge. A root buffer under the
pin drives the trunk on Metal4 down to the core center, where the H-tree
starts. The H-tree has six levels, split alternately east-west and
north-south, so its 64 taps sit at the centers of an 8 by 8 grid of regions of
302 um by 189 um. Each register and SRAM clock pin is connected to the tap of
its region, and the tree builder adds a leaf tree below each tap (clusters of
8, a buffer at most every 100 um). Nodes and taps that have no sink below them
are left out. The three upper levels use sg13g2_buf_16 and the lower ones
sg13g2_buf_8. A node that falls inside a macro keep-out moves to the nearest
free edge of it. A tap in a keep-out stands instead on the register of its
region that lies nearest to the mean position of the region's registers
(spare flops and SRAM clock pins left out), because at the free edge it can
stand across a bank row from its sinks, and the clock pin slew at typical
must stay within 150 ps. The tree stage prints each such tap with its
farthest sink. Its detailed placement then takes the tap to the nearest free
sites, which lie across a bank where the strip of registers is full. In run
R50 eleven of twelve such taps stand within 80 um of their register, and
``clk_core_heseswn`` stands 193 um south of it, across lane 2's bank,
between lane 2's registers and two spare flops at the south edge that hang
on the same tap.

The lag registers of a group spread over its area, about 1 mm by 0.35 mm,
so the tree below the group's lag gate is deeper than a tap's. The group's
lag gate and dump gate are therefore moved to the middle of their registers
and fed from the first H-tree level through a line of sg13g2_buf_16
repeaters at most 400 um apart, which skips the five lower levels. The other
clock gates (readout, input, sequencer and bridge) hang on the H-tree node
above the tap of their region, in the place of a tap, since a line from the
first level would have to go round the bank columns. The tree builder then
adds a leaf tree below each gate.

A lane's registers stand in its channel between its two banks and beside
the banks, over about 880 um by 370 um, which covers six regions of the grid
and crosses the split of the second level. On the region taps, the lane's
own paths shared only the upper levels of the tree with their capture clock:
on the global route of run R40 the lane 0 Q add, from ``add_window`` to
``store_sum_q``, hung on two taps below the second level, with 0.29 ns
between launch and capture after the late derate, and ended 0.25 ns short at
slow. Each lane therefore has a tap of its own (``clk_core_lane0`` to
``clk_core_lane3``, sg13g2_buf_8) for its sinks in the band of its banks,
from the bottom of its lower bank to the top of its upper bank: its
registers there and the clock pins of its two banks. The tap stands at the
middle of those sinks, clear of the banks, and hangs on the H-tree node
above the tap of its region, like a unit clock gate, and the tree builder
adds one leaf tree below it. The lane's sinks in the band lie in its
channel and at the ends of its banks, so the tree reaches them along the
channel and round no bank column (the fault of review row PG-1). The code
memory also stands in lane 0's band, in the south-west corner, west of that
lane's sinks. For lanes 1 and 3 a tree buffer between clusters on both
sides of the upper bank could be legalized north of the bank block and its
wire would then go round the bank column (review row LT-2). The balance on
global-route parasitics and the skew at sign-off show whether it happened.
The lane's registers north of the band, in the center channel, stay on
their region taps. The balance treats each lane tap as a leaf root.

The leaf trees still end at different depths. After the tree is built, the
flow measures the latest register arrival of every leaf tree at slow on
placement parasitics, and puts delay cells (sg13g2_dlygate4sd3_1,
sg13g2_dlygate4sd1_1, sg13g2_buf_2) in front of each tap buffer or clock gate
that ends more than 0.10 ns early, in two passes. A clock buffer over the
fanout limit of 8 is split into two at the same place.

Placement parasitics miss the detours of the southern taps, whose wires go
round the bank macros. On the global route of run R13 the latest arrivals of
the leaf trees spread over 0.25 ns again, and the routed skew was 0.39 ns at
slow. The balance is therefore repeated on global routing parasitics, in
two passes with the same cells and the same 0.10 ns tolerance, before the
last repair of the global route (one pass left a 0.21 ns spread in run R24,
two passes 0.13 ns in run R26). Delay cells join no group or fence, so they are placed
at the nearest free sites beside their tap buffer or clock gate. The skew among the ``clk_core`` registers must
stay within 0.30 ns at slow on the routed block, as the clock report measures
it at every corner.

The gated tree of a lag group spans the group, so its registers spread by
up to 0.23 ns inside the one tree, which the balance of the trees' latest
arrivals leaves. In run R40 the registers spread over 0.342 ns on the global
route and 0.350 ns routed. After the tree passes, one leaf pass on global
routing parasitics therefore puts delay cells in front of every leaf buffer
whose latest register ends more than 0.15 ns before the latest one, aiming at
half the tolerance before it. Its chains stand beside the leaf buffer. The
SRAM clock pins are left out of it. The global route stage stops when the
registers spread over the 0.30 ns bar after the pass, since the routed
spread follows the global route's.

The tree builder also hangs single registers on buffers that also drive
tree buffers (13 nets with 16 registers in run R44's tree). Such a net lies
above the last buffer level before the leaves, so it is a trunk. Its
registers end about one buffer level early, and in run R44 the leaf pass
padded them one by one after the trunk rule had been assigned. A net that
lost its only register to a pad became a trunk net on Metal4 and Metal5,
and one of them, in lag group 1's tree, detoured from 590 to 1,966 um of
guides and set the routed skew at 0.332 ns (review rows LB-1 and LB-5).
The tree stage therefore moves each such register to the nearest leaf
buffer below its net that has fewer than 8 loads, through buffers only, so
that no register changes its clock edge or gate. Every clock net then
drives tree cells only or sinks only before the trunk rule is assigned, and
the stage stops if a register is left on a net of tree cells. The clock
split repeats until no clock net is over 8 loads. For a net whose loads are
not all register or SRAM clock pins (the tree builder's dummy loads, which
drive no net, aside) the leaf pass pads early registers one by one, unless
the net would keep no sink. In trial T47, from run R44's placement, the
registers spread over 0.194 ns after the leaf pass (2.661 to 2.855 ns),
which added 18 delay cells against 88 in R44 (review rows TR-1 to TR-8).
Routed, runs R47 and R48 read 0.209, 0.180 and 0.156 ns at slow, typical and
fast, against 0.332, 0.286 and 0.247 ns in R44.

A trunk net is any clock net that drives no register or macro clock pin. It
is routed on Metal4 and Metal5 only, with a rule of twice the technology
LEF's minimum width and spacing (0.40 um and 0.42 um). The rule and the layer
range are assigned before global routing, so that the guides and the track
use of the global route include them. The project's trunk check shows every
trunk net on those layers at that width. Only pin access is allowed below
Metal4: a trunk net meets its driver and load pins on Metal1, so the via
stack and short Metal2 and Metal3 pieces are accepted where they lie wholly
within 3 um of the outline of one of the net's own cells. 3 um is about one
cell height plus a track or two, which covers an access point beside the pin
and nothing that runs between cells.

The layer range binds the global route only. The detailed router takes one
layer range for every net, and where pins of a trunk net lie within a few
global routing cells (7.2 um) it joins them on Metal2 or Metal3 (run R27: 332
of 1,912 trunk nets, up to 36 um beyond a cell, among them abutting delay
cells joined on Metal3). The trunk nets are therefore detail-routed first and
alone, in an openroad session of their own on the global route database,
with the range set to Metal4 and Metal5, so that each Metal1 pin is reached
by a via stack inside its cell (``flow/trunk_route.tcl``). Their antenna
violations are repaired in the same route, with diodes beside the gates. The
diodes and trunk wires are then copied into the route stage's block, with
the wires FIXED, and the block is routed around them.

Two properties of the detailed router shape the rest of the route stage. A
second ``detailed_route`` in one session, with FIXED wires in the block, left
clock nets without wires (run R29), so each antenna round and each repair
pass after the block's route runs in a session of its own on the saved
database (``flow/route_round.tcl``). Each round stops the stage if it leaves
a net unrouted or changes a FIXED trunk path. Reading a saved wire, the
router also takes each segment at its layer's default width and ignores the
trunk rule on it, so every copied trunk segment carries a patch of exactly
its own shape, which the router reads at its full 0.40 um (run R31, where
the missing patches let 11 wires of other nets come 0.18 um from trunk
wires).

The router keeps the neighbours of a FIXED wire at the layer's spacing from
the LEF (0.21 um on Metal4 and Metal5), not at the trunk rule's 0.42 um. In
run R32, where nothing else held them off, 19 shapes of other nets came
between 0.216 and 0.418 um of a trunk wire or via. Before the block's route,
each trunk wire at the rule's width, each patch and each landing of a via
between Metal4 and Metal5 therefore gets an obstruction on its layer, 0.21 um
wider on every side, and a neighbour at the LEF's spacing from the obstruction is 0.42 um
from the trunk. The trunk's pin access (its via stacks down to Metal1) gets
none, so every pin stays reachable. The obstructions stay through the antenna
rounds and repair passes, and the last round of the stage removes them.
``make check-trunk-spacing`` measures the spacing on the finished block.

The route stage's last repair pass is routed without a later extraction, so
the routed block then passes an ECO stage (``flow/eco.tcl``, ``make eco``).
It works on a copy of the block, in sessions of their own, in up to three
passes: extraction, the route repair's sizing and hold buffers, a delay cell
at each reset pin whose removal holds by less than 0.05 ns, a route of the
changed nets beside the trunk's spacing obstructions (added for that route
and removed after it), and antenna rounds. The stage extracts once more
after its last pass. In shift the register reset reaches the bridge's
``clk_core`` record and request synchronizer straight from its pin, through
the test bypass of its ``clk_core`` copy, while both clocks run in step at
25 MHz. The flow's constraints keep the functional periods, so the stage
gives this path five core periods of recovery, as the core reset's test
paths have, and its removal can then be repaired.

``clk_reg`` has a small tree near the west edge, built by the tree builder
alone.

The SRAM clock arrival is a planned figure, because it trades the read path
against the hold requirement of the macro inputs (see Timing budgets). The
SRAM clock pins hang on the lane taps of their lanes, under the leaf trees
that the tree builder builds with the lane's registers. No delay cell is put
in front of an SRAM clock pin alone, but the delay cells in front of a lane
tap delay its banks with its registers. Moved two buffer levels up the stock tree (runs R05 to R08),
they were clocked 0.17 ns early after the tree but later than the registers
once routed, with clock transitions over the 0.4 ns limit, so the read path
takes the arrival of its tap and the macro inputs get delay cells for hold.


Floorplan
=========

The outline is about 1.6:1 with the long edge north. It is sized at 48%
utilization, counted with the scan flops in place and before the clock tree
and repair. The first estimate at ``LAGS`` = 48 is 0.79 mm2 of cells (8,000
scan flops at 63.5 um2 and 35,000 other cells at about 8 um2) and 0.82 mm2 of
macros, so about 2.32 mm by 1.45 mm of core. The outline is frozen with the
RTL at a core of 2419.20 um by 1512.00 um and a die of 2439.36 um by
1534.68 um (3,743,637 um2), sized from the netlist of run R10 (0.936 mm2 of
cells with scan flops and ties, 0.820 mm2 of macros). The flow sets this
outline and reports the starting utilization, which must stay within one
point of 48%.

=====================================  =====================  =====
Macro                                  Size (um)              Count
=====================================  =====================  =====
RM_IHPSG13_2P_256x32_c2_bm_bist        702.83 x 136.97        8
RM_IHPSG13_1P_256x32_c2_bm_bist        416.64 x 118.78        1
=====================================  =====================  =====

Bank block
   The eight banks form one block against the south edge, centered, in two
   columns of 703 um and four macro rows. Each lane's I bank (flipped, pins
   up) and Q bank (pins down) face each other across a channel of about 90 um
   that holds the lane. Lanes 0 and 2 share the lower channel row and lanes 1
   and 3 the upper one, with lanes 0 and 1 in the west column. The pairs stand
   back to back, and a 120 um channel runs north-south between the columns,
   so the block is about 1,526 um by 745 um. The lane channels open to the
   west and east, where the dump buses enter, and to the center channel, which
   carries the lower lanes' wires to the array. Without the center channel the
   first global route overflowed in about 20,000 places over the banks
   (run R04). At 80 um the channel was full at its head, where the global
   route cut across the inner corners of the top bank row (31 overflows,
   run R10). The macros keep their
   native orientation or its mirror, so their Metal4 supply pins stay
   vertical and the Metal5 stripes cross them.

Code memory
   The code memory sits at the bottom of the west strip against the south
   edge, pins up, below the entries of the lane channels. The strip above it
   is left to the vertical wires to lanes 0 and 1.

Array band
   The array fills the north band across the whole width, with its groups in
   chip-shift order from west to east. The input FIFO and the sequencer sit
   under the sample pins.

Readout
   The readout and the logic in front of its flops are fenced in a 320 um
   square at the head of the center channel, so its wires to every lane run
   along the lane channels and up the center channel, with no bank row
   between. The fence stands 30 um above the bank block (the 10 um macro
   halo and a 20 um corridor that takes no cells), so that the wires which
   turn east or west at the channel head pass below it. Left free, the
   placer spread it over the lane channels, and the global route overflowed
   over the bank rows (runs R05 and R06). A gate in front of the readout
   flops joins the fence only when all of its loads are
   in the fence, and the rule is applied again until no gate leaves. A lane's
   window enable also drives its read grant, which the readout takes, and
   when those gates were fenced they stood 540 um north of their lane, with
   nets across three bank rows (run R48). On R48's netlist the rule leaves 14
   such gates out of the fence, which keeps 2,576 cells.

SRAM capture flops
   The flop that each SRAM data output drives is placed just outside the
   macro halo, centered on its pin, after global placement and before
   repair. Left to the placer, these flops moved up to 330 um away, and six
   outputs drove more than 64 fF at slow (run R10).

Lane sides
   Lanes 0 and 1 stand in the west bank column and lanes 2 and 3 in the
   east one, and the H-tree's root splits east-west at the core center. A
   lane cell that the global placer puts across the center line is moved
   to just inside its lane's side at the same height, after global
   placement and before repair, and detailed placement legalizes it. In
   run R40 the placer drew 158 of lane 0's cells, its dump input registers
   among them, up to 210 um east of the center into lane 2's channel.
   Regions cannot hold the lanes, since the global placer counts a region's
   area as fixed for every cell outside it.

Dump buses
   The group dump registers are merged per transmitter at the west and east
   ends of the band. Only 2 x 28 dump wires descend each side strip to its two
   lanes, beside about 100 readout wires.

Pins
   The sample and result ports and ``clk_core`` are on the north edge on
   Metal4, in the order given in the integration notes. The register port,
   ``clk_reg``, ``period_start`` and both resets are on the west edge, and the
   test ports on the east edge.

Signals are routed on Metal1 to Metal5. Only Metal5 crosses the macros, so no
signal is planned over the bank block other than east-west on Metal5.
TopMetal2 belongs to the chip.

Spare cells
-----------

The block carries spare cells for a metal-only change after tape-out. They
stand in clusters of one fixed mix, so that a change can find every common
function within one cluster.

=========================  ====================  =====
Cell                       Kit cell              Count
=========================  ====================  =====
Scan flop with reset       sg13g2_sdfrbpq_1      2
NAND2                      sg13g2_nand2_1        1
NOR2                       sg13g2_nor2_1         1
Inverter                   sg13g2_inv_1          2
AND-OR-invert              sg13g2_a21oi_1        1
OR-AND-invert              sg13g2_o21ai_1        1
2-input multiplexer        sg13g2_mux2_1         1
XOR2                       sg13g2_xor2_1         1
Buffer, drive 4            sg13g2_buf_4          1
Total                                            11
=========================  ====================  =====

A later change most likely touches the control of a lane, the registers, the
bridge, the sequencer, the readout or the input FIFO. Each of these nine units
gets one cluster among its own cells. The others stand on a grid over the
core, so that every point of the standard-cell rows lies within 250 um of a
cluster's center. The grid has 8 columns and 5 lines (``SPARE_PITCH_UM`` of
310 um, rounded to whole steps of 302.4 um over the 2419.2 um by 1512 um
core), whose worst point lies 214 um from a grid point, against 225 um, which
leaves 10% of the reach to legalization. A grid point over a macro moves to
the nearest row with 40 um of room on each side, clear of placement
blockages and of the readout fence and 20 um around it. A grid point that
lands within 100 um of another cluster is dropped, and any sampled point of
the rows that stays beyond 225 um gets a cluster of its own. The block needs
at least 1% of its logic cells and at least 450 spare cells, which is 453
cells at the 45,265 logic cells of the placed block. In run R49 the script
builds 47 clusters, 517 spare cells with 94 flops, and 188 tie cells, and
every point of the rows lies within 224 um of a cluster.

The clusters are created after global placement (``flow/spare_cells.tcl``).
The script finds each unit's cells by name, takes the cell nearest to their
median point as the cluster's place, and places the cells there in one row.
Detailed placement then legalizes them with the rest. Every input is tied low
through a tie cell with at most eight loads, each flop's reset is tied high,
and every output is left open. The supply pins are connected first, because
``global_connect`` leaves ``dont_touch`` cells alone (run R49). The gates and
their tie cells and nets are then ``dont_touch``, so no repair or sizing
pass sizes or removes them, and a metal-only change first clears
``dont_touch`` on what it takes. The flops
stay free, since the tree builder stops on a ``dont_touch`` sink, so a repair
may size them.

Each spare flop takes the clock of the flop nearest to it, unbuffered and
ungated. At the tree stage a spare flop in a lane's channel joins that lane's
tap, and any other joins the tap of its H-tree region. A spare flop in a
region without other sinks joins the nearest region that has some, so that
the spares add no tap or branch to the H-tree. The first flop of a cluster is
spliced into its scan chain behind the nearest flop of the same clock that
can take it, never behind a synchronizer's first stage, and the second flop
behind the first, so the added scan wire on a working flop's output stays
short. A change that takes a spare flop therefore touches neither the tree
nor a chain, and its functional input replaces the tie. The chains stay even
in their working flops (1005 and 1006 flops), and in run R49 the spares
add 3 to 35 flops to a chain, which lengthens the longest chain by 4%. The
rule does not yet keep a spare from driving a long wire: in run R49 a spare
pair went behind a flop north of the bank block whose follower stands in
lane 1's channel, and the pair's scan wire across the bank missed the slew
limit (1.53 ns against 1 ns at slow).

At about 12 uW per register on every clock edge, the spare flops add about
1.2 mW (an estimate). Run R49 reads 90.87 mW at typical against R48's
89.35 mW, with the placement changed by the fence rule as well.

The README and the run records give the logic cells without spares, the
spare cells and the placed cells apart. The floorplan check counts the
spares of every cluster and of each unit, checks their ties and clocks, and
measures their spread on the placed block. The equivalence, structure,
crossing and gate simulation checks of sign-off and the scan shift
simulation see the spares in the final netlist. The four-state check
simulates the RTL, which has no spares.

Power
=====

The grid has the Metal1 rails, horizontal Metal5 stripes and vertical
TopMetal1 stripes. The Metal5 stripes are needed over the macros to cross
their Metal4 supply pins. The block's supply pins (``VDD`` and ``VSS``) are
its TopMetal1 stripes, which the chip's TopMetal2 straps cross. The IR figure
is taken with feed points at those crossings, at the chip strap pitch given in
the integration notes. The block is one level, so its limit of 3% static drop
per rail at full load is its own drop from those pins. The grid must also meet
the PDK's DC electromigration limits. Fill uses plain fill cells and no
decoupling cells.

The power was estimated at about 100 mW before any run. Release 2.1 (run
R35) signs off at 118.6 mW at typical with the activity of the sustained
workload, and the clock network takes nearly half of it. The tables below
break that figure down (``make power-breakdown``, which splits the sign-off
power report by unit and by clock tree level). Registers count in their unit
by name, and every other cell in the unit of most of the registers that its
output reaches, so about 0.4 mW of tied cells is placed by name order.

=====================================  ==========
Unit, run R35                          Power
=====================================  ==========
Clock network                          56.1 mW
Array lags (five groups of eight)      33.1 mW
Array group and top level              6.5 mW
Lane datapaths (four)                  6.8 mW
Lane banks (eight SRAMs and their      6.5 mW
capture registers)
Readout                                3.1 mW
Input                                  2.2 mW
Sequencer                              1.8 mW
Registers and bridge                   2.0 mW
Code memory                            0.4 mW
Total                                  118.6 mW
=====================================  ==========

=======================================  ======  ==========  ==========
Clock level, run R35                     Nets    Power       Wire
=======================================  ======  ==========  ==========
Root, H-tree and taps                    121     2.2 mW      2.5 pF
Gate feeders and clock gates             51      0.7 mW      0.7 pF
Balancing delay cells                    482     1.9 mW      0.5 pF
Tap leaf trees, upper and leaf nets      850     24.2 mW     12.7 pF
Lag leaf trees, upper and leaf nets      2,312   26.7 mW     40.6 pF
Dummy loads, ``clk_reg`` tree            30      0.5 mW      0.6 pF
=======================================  ======  ==========  ==========

Of the ``clk_core`` register clock pins, 3,220 (17 of them SRAM clock pins)
see every edge and 4,755 are behind the 40 lag clock gates, which open in
41% of the cycles of the workload. The register cells themselves take
37.1 mW, most of it at their clock pins. The lag trees cost more per pin
than the tap trees although their gates are mostly closed, because the
eight lags of a group are placed interleaved over the whole group area and
each lag's gate had a tree of its own over that area (an average of 461 um
of wire from gate to register, six levels deep).

Power recovery
--------------

The changes were chosen from those tables, each with its estimate at about
12 uW per register at full rate (4.7 uW at the clock pin and 7.5 uW of tree):

* The eight lags of a group add and clear in the same cycles, so they share
  one clock gate. Five trees replace forty overlapping ones (estimate 10 to
  13 mW).
* Each group's dump registers (112) loaded the merged dumps in every cycle,
  although the merge changes only in a dump cycle and the one after it. They
  get a gate of their own, open in those cycles and during the core reset,
  so that they hold the same value in every cycle as before (about 6 mW).
* The readout lines (400 registers, loaded in 4% of the cycles), the input
  FIFO storage (256, 12.5%), the sequencer's next code word (32, 6%) and the
  bridge's read data (32, on register accesses only) get a gate each, with
  the bank's old load condition as the enable and no hold multiplexer (about
  8 mW).
* The lane register banks stay ungated. Their registers lie on both sides of
  a bank macro, so a gated tree has to go round the bank, and in trial R37
  such a tree ended 0.6 ns after the others on global-route parasitics.

The clock gates of the lag groups are fed from the first H-tree level, as
before. Each other gate hangs on the H-tree node above the tap of its region,
in the place of a tap. The clock tree of trial R37 was estimated at 88.5 mW
with the lane gates, against 118.3 mW for run R32's tree on the same
placement parasitics and workload activity; the estimates are marked as such
because the activity of the renamed combinational cells is propagated, not
simulated.

Run R40 built the gating in full and signs off at 90.45 mW at typical on
the sustained workload, 28.1 mW below run R35, of which 22.6 mW are in the
clock network (33.6 mW against 56.1 mW). 1,940 ``clk_core`` register clock
pins see every edge (17 of them SRAM clock pins) and 6,035 are behind a
clock gate. The tree has 1,082 trunk nets and 308 balancing delay cells,
against 1,912 and 482 in run R35. R40 is not closed: its lane 0 Q add
misses setup at slow, one SRAM capture flop misses the slew limit, and the
clock report's skew is over its bar (record of run R40). The
lane taps, the leaf pass of the balance and the buffering in the route
repair answer those misses. Run R44, with all three, gives SIGNOFF PASS at
89.53 mW (32.76 mW in the clock network), with setup at slow +0.030 ns, but
its clock report fails at slow with a skew of 0.332 ns (see Clock
distribution). Run R48 moves the registers off the nets of tree buffers at
the tree stage and closes, and the tables below give its sign-off power at
typical on the sustained workload (``make power-breakdown``). The reset
synchronizers and the scan lockup latch (0.02 mW) count with the registers
and bridge.

=====================================  ==========  ==========
Unit                                   Run R35     Run R48
=====================================  ==========  ==========
Clock network                          56.1 mW     32.6 mW
Array lags (five groups of eight)      33.1 mW     33.4 mW
Array group and top level              6.5 mW      3.8 mW
Lane datapaths (four)                  6.8 mW      6.7 mW
Lane banks (eight SRAMs and their      6.5 mW      6.4 mW
capture registers)
Readout                                3.1 mW      1.5 mW
Input                                  2.2 mW      1.2 mW
Sequencer                              1.8 mW      1.7 mW
Registers and bridge                   2.0 mW      1.8 mW
Code memory                            0.4 mW      0.4 mW
Total                                  118.6 mW    89.35 mW
=====================================  ==========  ==========

=======================================  ======  ==========  ==========
Clock level, run R48                     Nets    Power       Wire
=======================================  ======  ==========  ==========
Root, H-tree and taps                    89      1.7 mW      2.2 pF
Lane taps                                4       0.1 mW      0.1 pF
Gate feeders and clock gates             25      0.4 mW      0.5 pF
Balancing delay cells                    224     0.9 mW      0.2 pF
Tap leaf trees, upper and leaf nets      545     15.6 mW     8.8 pF
Gated leaf trees, upper and leaf nets    1,319   13.0 mW     25.7 pF
Dummy loads, ``clk_reg`` tree            30      0.9 mW      0.5 pF
=======================================  ======  ==========  ==========

In run R48, 1,940 ``clk_core`` register clock pins (17 of them SRAM clock
pins) see every edge and 6,035 are behind a clock gate. The tree has 977
trunk nets and 224 balancing delay cells, against 1,912 and 482 in run R35,
and 38.0 pF of clock wire against 57.6 pF. The gating saved 28.1 mW (run
R40 against R35), and the lane taps, the register move and the fewer delay
cells of R48 saved 1.1 mW more, 1.0 mW of it in the clock network (R48
against R40).

Grid sizing
-----------

======================================  ==============  ==============  ==============
Item                                    Plan            Run R32         Run R48
======================================  ==============  ==============  ==============
Power at typical                        about 100 mW    118.6 mW        89.35 mW
Supply current at 1.2 V                 83 mA           98.8 mA         74.5 mA
Static drop budget, 3% of 1.2 V         36 mV           36 mV           36 mV
Allowed grid resistance per rail        about 0.43 ohm  about 0.36 ohm  about 0.48 ohm
Worst static drop                                       5.40 mV         2.77 mV
======================================  ==============  ==============  ==============

At 98.8 mA the 36 mV budget allows an effective resistance of about
0.36 ohm per rail from the strap crossings to the cells. Each rail has 32
TopMetal1 stripes, 2.2 um wide and 75.6 um apart. A stripe is about 1,512 um
long, which is 14.4 ohm end to end at 0.021 ohm per square, and it carries
about 3.1 mA drawn along its length. Fed only at its two ends, it would drop
about 5.6 mV at its middle. Fed at the chip straps every 150 um, it drops
less than 0.2 mV, so the TopMetal1 stripes take little of the budget and the
drop lies in the Metal1 rails and the via stacks down to them.

The sign-off IR check of run R32 found a worst drop of 5.40 mV on ``VSS``
(0.45%) and 3.12 mV on ``VDD`` (0.26%), both at clock tree cells in the center
channel. That is an effective resistance of about 0.055 ohm, so the drop
takes less than a sixth of the budget. Run R48, with the clock gating and
74.5 mA, finds 2.77 mV on ``VSS`` (0.23%) and 2.35 mV on ``VDD`` (0.20%), both
at one clock tree buffer near the block's center, about 0.037 ohm and less
than a twelfth of the budget. The
integration notes give the strap arrangement, the electromigration figures
and what they leave to the chip.


Timing budgets
==============

Setup is checked at the slow corner (1.08 V, 125 C), and hold at the slow and
fast corners. The aging derate takes about a sixteenth of the period before
any wire delay.

=====================  ===========================================================================
Item                   Budget
=====================  ===========================================================================
Period                 7.2727 ns (137.5 MHz)
Uncertainty            0.22 ns setup, 0.05 ns hold
Derates                5% OCV, late 1.05 x 1.06 on cells (aging) and 1.05 on nets, early 0.95
Maximum transition     1.0 ns on data nets, 0.4 ns on clock nets
SRAM read              5.32 ns clock to output at slow, 5.92 ns derated, so about 1.0 ns remains
                       for wire, skew and setup at E2
SRAM inputs            0.85 to 1.4 ns of hold at slow, so expect delay cells on every timed
                       macro input
Accumulation loop      Clock to Q, XOR, 14-bit add and restart select, about 4.5 ns derated
Lane add (E2 to E3)    Clock to Q, base and operand select, 25-bit add and saturation. Synthesis
                       keeps the adder as a module of its own, mapped for its own depth:
                       4.37 ns at slow before wires, against 8.49 ns as a ripple chain in the
                       flat netlist
Sample broadcast       Issue register to group register across up to 1.2 mm, then two buffer
                       levels to 32 loads per bit
=====================  ===========================================================================

Each lag's accumulation loop closes in one cycle, and its sums are captured
in the cycle in which its segment ends, so neither can be pipelined. The
sample and the chips fan out across the whole array, and the four dump buses
converge on the eight banks. Expect these paths and the routing congestion
over the array to be the last to close. The run records give the slacks.

Clock skew
----------

The skew budget comes from the paths between different leaf trees. The SRAM
read at E2 leaves about 1.0 ns of the period for wire, skew and setup once
its derated cell delays are counted (see the table), and its wires, with the
capture flops at the SRAM pins, take about 0.5 ns. The lane add leaves about
1.8 ns. In run R14 its worst path spent 1.81 ns in repair buffers and
0.80 ns in one sg13g2_nand3_1 driving 65 fF, because the adder cells follow
their operand pins along 523 um of the bank edge.
The skew among the ``clk_core`` registers may therefore take 0.30 ns at slow,
which keeps about 0.2 ns for the difference between placement estimates and
extracted routing. The chip and marker shift between lags has no logic between
its flops, so any skew above the hold margin on it is closed with delay
cells, and a smaller skew is not worth a deeper tree. The SRAM clock pins
hang on their lane's tap, on a branch of its own that the tree builder keeps
apart from the registers, and that branch is shallower than the registers'.
After the tree of trial R42 they arrived 0.58 ns before the registers on
average (2.411 ns against 2.987 ns, estimate at slow on placement
parasitics), which the SRAM read gains and the SRAM input setup, with about
5 ns to spare, gives up. The hold of the macro inputs gains as much.
