===================================
Hoodoo-CORR interface specification
===================================

``hoodoo_corr`` has three data interfaces on two clocks. The stream switch
feeds samples to the sample input and takes results from the result output,
both on ``clk_core``. The transmit sequencer marks the start of each code
period with ``period_start``. A host reads and writes the registers through
the register port on ``clk_reg``, which is asynchronous to ``clk_core``. This
document gives what you see at the ports and registers, and you can verify the
block from it. The design behind the ports is described in the specification.

``LAGS``, the number of lags per transmitter, is the only parameter. It is
read from the ID register.


Ports
=====

================  ===  =====  ===============  =====  ==============================================
Port              Dir  Width  Clock            Edge   Description
================  ===  =====  ===============  =====  ==============================================
``clk_core``      in   1                       north  Core clock, 137.5 MHz
``smp_valid``     in   1      ``clk_core``     north  A beat is on ``smp_data``
``smp_data``      in   64     ``clk_core``     north  Four samples
``res_ready``     in   1      ``clk_core``     north  The switch takes the result on offer
``res_valid``     out  1      ``clk_core``     north  A result is on offer
``res_data``      out  48     ``clk_core``     north  Complex result, I in [23:0], Q in [47:24]
``res_lag``       out  6      ``clk_core``     north  Lag of the result, 0 to ``LAGS`` - 1
``res_tx``        out  2      ``clk_core``     north  Transmitter of the result
``res_slot``      out  2      ``clk_core``     north  Slot of the result
``period_start``  in   1      ``clk_core``     west   One-cycle pulse at the start of a code period
``rst_core_n``    in   1      asynchronous     west   Core reset, active low
``clk_reg``       in   1                       west   Register clock, 25 MHz
``rst_reg_n``     in   1      asynchronous     west   Register port reset, active low
``reg_req``       in   1      ``clk_reg``      west   Request level
``reg_we``        in   1      ``clk_reg``      west   1 for a write, 0 for a read
``reg_addr``      in   8      ``clk_reg``      west   Word address
``reg_wdata``     in   32     ``clk_reg``      west   Write data
``reg_ack``       out  1      ``clk_reg``      west   Acknowledge level
``reg_rdata``     out  32     ``clk_reg``      west   Read data
``scan_en``       in   1      both (shift)     east   Scan shift enable, 0 in function mode
``test_mode``     in   1      both (shift)     east   Test mode, 0 in function mode
``scan_in``       in   8      both (shift)     east   Scan chain inputs
``scan_out``      out  8      both (shift)     east   Scan chain outputs
================  ===  =====  ===============  =====  ==============================================

Every port is sampled or launched on the rising edge of its clock. The
north pins are Metal4 and the west and east pins Metal3, and nothing is on
the south edge. The order, layer and position of every pin on its edge are
given in the integration notes (section Pins).


Sample input
============

Beats and samples
-----------------

A beat is taken in every ``clk_core`` cycle in which ``smp_valid`` is high.
There is no back-pressure. ``smp_data`` is ignored while ``smp_valid`` is low.

A beat carries four samples. Sample k (k = 0 is the oldest) is in
``smp_data[16k+15:16k]``, with I in its bits [7:0] and Q in [15:8], both two's
complement. The block replaces -128 by -127 on both rails before it uses a
sample.

Stream switch contract
----------------------

The switch must keep to these three rules:

1. Over every code period it delivers samples at exactly the chip rate, one
   sample every two cycles, that is one beat per 8 cycles on average.
   Rule 1 binds only while the block holds an alignment, from the flag that
   aligns it until ``RUN`` is cleared or the input overflows. At other times
   the switch may deliver fewer beats, or none.
2. In any t consecutive cycles it delivers at most 4 + floor(t/8) beats, so a
   burst of 4 beats can follow a gap.
3. In the 32 cycles either side of a ``period_start``, it forwards beats at
   its fixed latency, so that the flag and the sample count agree.

Beats within the contract are never dropped. A beat beyond it can find the
input FIFO full. It is then dropped, and ``STATUS.OVERFLOW`` is set. The
exact acceptance rule and the worst legal pattern are given in the
specification (section Input FIFO and issue). An overflow while ``RUN`` is set
ends the current alignment (see Alignment and Which blocks give results).

While ``RUN`` is clear, beats are accepted and discarded, and they never
overflow.


Alignment
=========

``period_start`` is a one-cycle pulse, synchronous to ``clk_core``, from the
transmit sequencer. The block counts samples as they arrive at the sample
input, never in cycles, so a legal burst cannot move the alignment.

The arrival count counts the samples that arrive while ``RUN`` is set, four
per beat and dropped beats included. It starts at 0 when ``RUN`` is set.

* The first ``period_start`` in a cycle after the one in which the core sees
  ``RUN`` become 1 aligns the block. If A samples arrived in the cycles before
  the flag's cycle, chip 0 is the sample with arrival index A + ALIGN. With
  ALIGN = 0 and a beat in the flag's own cycle, sample 0 of that beat is chip
  0. Samples with a smaller index are discarded. They are neither used nor
  counted in ``SAMPLE_COUNT``.
* Later flags are expected at the arrival counts A + N, A + 2N and so on. A
  flag at an expected count changes nothing, and a missing flag is not an
  error.
* A flag at any other count A'' sets ``STATUS.ALIGN_ERROR`` and realigns the
  block. Every sample not yet used whose arrival index is below A'' + ALIGN is
  discarded, and the sample with index A'' + ALIGN becomes chip 0. Later
  flags are then expected at A'' + N, A'' + 2N and so on.
* After an input overflow, the next flag aligns the block in the same way as
  the first flag after a start, without a check of its count.
* A sample issued at the capture edge of a flag, or of a beat that overflows,
  is used before the realignment or overflow.

N = 64 x (CODE_LEN + 1) is the code length in chips, and R = REPEAT + 1 is the
number of code periods in a block.


Results
=======

Definition
----------

The samples used since chip 0 of the current alignment are numbered
n = 0, 1, 2 and so on, with clamped rails xI[n] and xQ[n]. Sample n meets chip
(n - l) mod N at lag l. A block is R code periods. The j-th block of an
alignment covers the samples jNR + l to jNR + NR - 1 + l at lag l.

Blocks are numbered b = 0, 1, 2 from the core reset on, across every stop
and realignment, dropped and abandoned blocks included. Each start and each
realignment begins a new block with the next number. A start or realignment
whose chip 0 is never used takes no number. Block b uses slot b mod 4.

For block b, the j-th of its alignment, lag l and transmitter t, the result
is::

   I = sum over r = 0 .. R-1 and c = 0 .. N-1 of  s(t, c) * xI[jNR + rN + c + l]
   Q = sum over r = 0 .. R-1 and c = 0 .. N-1 of  s(t, c) * xQ[jNR + rN + c + l]

where s(t, c) is +1 when bit c of the code of transmitter t is 0, and -1 when
it is 1. I and Q are 24-bit two's complement. They can saturate only through
the bank test window, never from samples. The result carries ``res_lag`` = l,
``res_tx`` = t and ``res_slot`` = b mod 4.

Which blocks give results
-------------------------

A block gives its 4 x ``LAGS`` results once its final sample, jNR + NR +
``LAGS`` - 2, has been used. Its first result is on offer no later than 32
``clk_core`` cycles after its final sample is used or after the transfer of
the result before it, whichever is later. These blocks give no result:

* A block that begins while its slot is not free. The block is dropped,
  ``STATUS.OVERRUN`` is set and ``OVERRUN_COUNT`` is incremented. Its samples
  are still used, so the block before it completes.
* A block whose final sample has not been used when ``RUN`` is cleared, the
  block realigns, or the input overflows. The block is abandoned, and its slot
  is freed at once.

Note that such an event also abandons the block before the current one if the
upper lags were still closing it.

A slot is free when it has no block, or once all the results of its block
have been read from the banks, which can be before the last of them have left
on the result port. A slot that is not free shows as busy in
``STATUS``. Sustained operation without overrun needs N x R of at least
2 x ``LAGS`` chips with ``res_ready`` held high.

The readout holds at most 9 results that it has read but not transferred
(the result on offer and two lags of four), and it reads a lag as soon as
there is room for it. A slot is therefore never free while more than 9
results up to its last one remain to be transferred, counting the results of
any block output before it. Once ``res_ready`` has been low in each of the
last 16 ``clk_core`` cycles, the current one included, a slot is free exactly
when at most 9 such results remain.

Order
-----

Blocks are output in the order in which they complete. Within a block the
results go from lag 0 to ``LAGS`` - 1, and for each lag from transmitter 0 to
3. Blocks that completed before ``RUN`` was cleared are still output while it
is clear.


Result port
===========

A result is transferred in every ``clk_core`` cycle in which ``res_valid``
and ``res_ready`` are both high. Once ``res_valid`` is high, it stays high
with ``res_data``, ``res_lag``, ``res_tx`` and ``res_slot`` stable until the
transfer. A core reset is the only exception. The outputs are not defined
while ``res_valid`` is low.

You may hold ``res_ready`` low for as long as you like. The readout then
stalls, the correlation goes on and later blocks overrun. While ``res_ready``
is high, the block can deliver one result per cycle.


Register port
=============

Handshake
---------

The register port uses a four-phase request and acknowledge handshake on
``clk_reg``:

1. The host drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four stable until it sees ``reg_ack`` high.
2. The block performs the access in the core domain, exactly once, and raises
   ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
   For a write, ``reg_rdata`` is 0.
3. The host lowers ``reg_req`` after it has seen ``reg_ack`` high.
4. The block lowers ``reg_ack`` after it has seen ``reg_req`` low. The host
   raises the next request only after it has seen ``reg_ack`` low.

The time from request to acknowledge is not fixed. It covers both crossings
and, for an access to ``CODE_DATA`` while the correlation runs, a wait of up
to 16 ``clk_core`` cycles for a free cycle of the code memory. Outside a core
reset, ``reg_ack`` rises by the eighth rising ``clk_reg`` edge after
``reg_req`` rises, and by the tenth for ``CODE_DATA`` and the bank window. The first
acknowledge after a core reset has a minimum delay, given under Resets.
Because a request waits for the previous acknowledge to fall, the block
performs one access at a time, in the order of the requests.

Register map
------------

Addresses are word addresses. Every field resets to 0 at a core reset except
the constant fields of ``ID``. Bits that are not listed read 0 and ignore
writes, and so do the addresses that are not listed.

=======  =================  ========  ==================================================================
Address  Name               Access    Fields
=======  =================  ========  ==================================================================
0x00     ``ID``             RO        [31:16] 0x4843, [15:8] version 0x01, [7:0] ``LAGS``
0x01     ``CONTROL``        RW        [0] ``RUN``
0x02     ``CODE_LEN``       RW        [4:0] K - 1, code length N = 64K chips
0x03     ``REPEAT``         RW        [3:0] R - 1, code periods per block
0x04     ``ALIGN``          RW        [10:0] alignment offset in samples
0x05     ``STATUS``         RO, W1C   [0] ``OVERFLOW``, [1] ``ALIGN_ERROR``, [2] ``OVERRUN``,
                                      [3] ``CODE_DROP``, [4] ``WINDOW_DROP`` (sticky, write 1 to clear),
                                      [8] ``RUN``, [9] ``ALIGNED``, [19:16] slot busy (RO)
0x06     ``SAMPLE_COUNT``   RO        Samples used since ``RUN`` was last set
0x07     ``RESULT_COUNT``   RO        Results transferred since ``RUN`` was last set
0x08     ``OVERRUN_COUNT``  RO        Blocks dropped since ``RUN`` was last set
0x09     ``CODE_ADDR``      RW        [7:0] code word address
0x0A     ``CODE_DATA``      RW        [31:0] code word at ``CODE_ADDR``
0x0B     ``BANK_ADDR``      RW        [7:0] bank word (slot * 64 + lag), [9:8] lane (transmitter),
                                      [10] rail (0 for I, 1 for Q)
0x0C     ``BANK_DATA``      RW        Read: bank word [23:0] sign-extended to 32 bits.
                                      Write: stores ``reg_wdata[23:0]``
0x0D     ``BANK_ADD``       WO        Adds the signed ``reg_wdata[13:0]`` to the bank word, saturating
                                      at 24 bits. Reads return 0
=======  =================  ========  ==================================================================

The three counters are 32 bits wide and wrap.

Run control
-----------

Writing ``RUN`` = 1 while ``RUN`` is 0 starts the correlation. The block then
clears ``SAMPLE_COUNT``, ``RESULT_COUNT``, ``OVERRUN_COUNT`` and the arrival
count, takes K, R and ALIGN from ``CODE_LEN``, ``REPEAT`` and ``ALIGN``, and
waits for ``period_start``. Writing ``RUN`` = 1 while it is 1 has no effect.
A write to ``CODE_LEN``, ``REPEAT`` or ``ALIGN`` while ``RUN`` is set changes
the register, and the new value takes effect at the next start.

Writing ``RUN`` = 0 stops the correlation at once, with the outcome given
under Which blocks give results. The counters keep their values.

``STATUS.RUN`` shows ``CONTROL.RUN``. ``STATUS.ALIGNED`` is set when chip 0
of an alignment is used, and it is cleared when ``RUN`` is set or cleared
and at every realignment and overflow. Slot busy bit s is 1 while slot s is not free.

Code memory window
------------------

The code memory holds the four codes in words 0 to 8K - 1. Bit 4j + t of
word a is chip 8a + j of transmitter t. You load the codes while ``RUN`` is
clear by writing ``CODE_ADDR`` once and then ``CODE_DATA`` once per word.

Every accepted access to ``CODE_DATA`` increments ``CODE_ADDR`` by 1, modulo
256, after the access. Reads are accepted at any time. A write while ``RUN``
is set is dropped. It sets ``STATUS.CODE_DROP`` and leaves ``CODE_ADDR``
unchanged.

Bank test window
----------------

``BANK_ADDR`` selects a word of one bank. It does not increment. A read of
``BANK_DATA``, a write of ``BANK_DATA`` or a write of ``BANK_ADD`` is
performed only while ``RUN`` is clear and every slot is free. Otherwise it is
dropped, a read returns 0, and ``STATUS.WINDOW_DROP`` is set. A read of
``BANK_ADD`` returns 0 and is not a window access. Through ``BANK_ADD`` you
can drive a word into saturation at -2^23 or 2^23 - 1.


Collisions
==========

These are the outcomes wherever two requests can meet on one address or
resource.

==========================================  ================================================================
Requests that meet                          Outcome
==========================================  ================================================================
Bank port A, read-modify-write read and     The read-modify-write reads first. The readout uses the other
readout read                                cycles, at least every second one.
Bank ports A and B on one word in one       Never happens. The read-modify-write touches only unfinished
cycle                                       slots and the readout reads only finished ones. An assertion
                                            checks it.
Bank port B, read-modify-write write and    Never meet. The window is served only while ``RUN`` is clear and
window write                                every slot is free, and only after every dump that was on its
                                            way at the stop has been written.
Bank test window and readout                Never meet. A window access while a slot is busy is dropped.
Code memory, prefetch and register access   The prefetch goes first. The register access waits for a free
                                            cycle, which comes within 16 ``clk_core`` cycles.
Code memory, register write and running     The write is dropped and ``STATUS.CODE_DROP`` is set.
correlation
Sticky flag, write 1 to clear and a new     The flag stays set.
event in the same core cycle
Counter, read and increment in the same     The read returns the count before or after that increment. The
cycle                                       order is free.
Counters, ``RUN`` 0 to 1 and an increment   The counter is cleared and that increment is lost.
in the same cycle
``STATUS`` read and an event that changes   The read shows the state before or after the event.
it                                          ``ALIGN_ERROR`` is set one ``clk_core`` cycle after ``ALIGNED``
                                            and the slot busy bits show its realignment, so a read in that
                                            cycle can show the realignment, and the new chip 0, without
                                            ``ALIGN_ERROR``.
``CONTROL.RUN`` and the flag in the cycle   The flag is ignored.
in which the core sees ``RUN`` become 1
Two register accesses                       Never meet. The handshake allows one at a time.
==========================================  ================================================================


Resets
======

``rst_core_n`` and ``rst_reg_n`` are active low and asserted asynchronously.
Each is released through a two-flop synchronizer in its own domain. While
``test_mode`` is 1, both resets act straight from their pins.

Each reset must be held low for at least 200 ns (five ``clk_reg`` periods)
with both clocks running. This covers both synchronizers and the bridge
handshake. You may assert either reset alone or both together, at any time.

=====================  ===========================================================================
Reset                  Behaviour
=====================  ===========================================================================
``rst_core_n`` alone   Every core register returns to its reset value. ``RUN`` is 0, every slot
                       is free, the input FIFO is empty and every counter and flag is 0. The
                       contents of the code memory and the banks are kept. ``res_valid`` is held
                       low, and ``smp_valid`` and ``period_start`` are ignored. The core leaves
                       reset at the second rising ``clk_core`` edge after ``rst_core_n`` rises.
``rst_reg_n`` alone    ``reg_ack`` is held low. The register contents are kept, and the
                       correlation and the result port go on. The register side leaves reset at
                       the second rising ``clk_reg`` edge after ``rst_reg_n`` rises.
=====================  ===========================================================================

A register access in progress behaves as follows:

* Core reset. No acknowledge rises while the core is in reset, and the
  access is performed exactly once. An access that the core had performed
  when the reset asserted falls before the reset: it is not performed again,
  a register that it wrote is cleared by the reset, and it is acknowledged
  after the reset, a read with the value it read. Any other access is
  withdrawn and issued again, with the address and data on the pins, once
  the core has left reset, and it is then performed and acknowledged.
* Register reset. An access whose request the core had already captured
  completes in the core with its own address and data, and it is not
  acknowledged. After the reset, the bridge raises a new request only after
  it has seen the core's acknowledge low.

In function mode, ``reg_ack`` rises no earlier than the eighth rising
``clk_reg`` edge after ``rst_core_n`` rises. This holds for an access that
waited across the core reset and for one that you raise after it, so at least
seven ``clk_reg`` periods (280 ns) pass between the release and the first
acknowledge. Counted in rising ``clk_reg`` edges after the release, the
bridge takes these steps:

====  ========================================================================
Edge  Step
====  ========================================================================
2     The bridge's copy of the core reset is released
4     The copy has passed the bridge's synchronizer
5     The bridge raises its request to the core
6     The core's acknowledge enters the acknowledge synchronizer, if the core
      raised it within one ``clk_reg`` period of the request
8     ``reg_ack`` rises
====  ========================================================================

The request reaches the core more than 160 ns after the release, long after
the core has left reset. The core performs the access at the fourth rising
``clk_core`` edge after the request at the earliest. For a register outside
the two memory windows it raises its acknowledge one edge later, within one
``clk_reg`` period of the request, so an access to such a register that is
already waiting is acknowledged at exactly the eighth edge. So is an access
that the core performed before the reset, which it acknowledges at the third
edge without performing it again. A longer access
in the core moves the acknowledge to a later edge. While ``test_mode``
is 1, the bridge takes the core reset straight from its pin, every step comes
two edges sooner, and ``reg_ack`` rises at the sixth edge at the earliest
(200 ns).

A request that you raise in the first ``clk_reg`` cycle after ``rst_reg_n``
rises is performed once. Keep ``reg_req`` low while ``rst_reg_n`` is low,
because a request that is high when the register side leaves reset is taken
as a new request. After a core reset, a beat in the first cycle after the core
leaves reset is accepted and discarded, since ``RUN`` is 0.


Timing at the ports
===================

Input delays count from the rising edge of the port's clock as it arrives at
the block's registers, that is from their mean clock arrival, and output
delays are required before the next such edge. The integration notes give
that arrival at each corner. Every minimum is 0 ns.

===============  ===================================  ============  ======  ======  ===============
Group            Ports                                Clock         Input   Output  Driver or load
===============  ===================================  ============  ======  ======  ===============
Sample input     ``smp_valid``, ``smp_data``,         ``clk_core``  2.9 ns          sg13g2_buf_4
                 ``period_start``
Result ready     ``res_ready``                        ``clk_core``  2.9 ns          sg13g2_buf_4
Result output    ``res_valid``, ``res_data``,         ``clk_core``          3.3 ns  30 fF
                 ``res_lag``, ``res_tx``,
                 ``res_slot``
Register input   ``reg_req``, ``reg_we``,             ``clk_reg``   18 ns           sg13g2_buf_4
                 ``reg_addr``, ``reg_wdata``
Register output  ``reg_ack``, ``reg_rdata``           ``clk_reg``           18 ns   30 fF
Resets           ``rst_core_n``, ``rst_reg_n``        own clock     2.9 ns          sg13g2_buf_4
Clocks           ``clk_core``, ``clk_reg``                                          sg13g2_buf_8
Shift mode       every port                           both, 40 ns   18 ns   18 ns   sg13g2_buf_4,
                                                                                    30 fF
===============  ===================================  ============  ======  ======  ===============

The resets are asynchronous, and the path from each reset pin to its
synchronizer is bounded to 7.2 ns. In function mode ``scan_en`` and
``test_mode`` must be 0. In shift mode both are 1, both clocks run at 25 MHz
in step, and each scan port is timed against the clock of the flop at its
end of the chain.
