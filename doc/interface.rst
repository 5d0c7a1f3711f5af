.. ============================================================================
.. interface.rst : ports, registers and cycle behaviour of the MDU
.. ============================================================================

==========================================
Norite-MDU interface specification
==========================================

1 Design
========

The memory disambiguation unit (MDU) checks every load of the core against
older stores, forwards store data to the load byte by byte, detects a load of
the bypass stream that ran ahead of an older overlapping store and flushes the
bypass stream from that load, predicts such dependences at dispatch, and drains
committed stores to the L1D write buffer. One MDU serves one core. The block is
the top module ``mdu``.

The one design parameter is given below.

=========== ======= ======== ===================================================
Parameter   Default Range    Meaning
=========== ======= ======== ===================================================
``ENTRIES`` 30      24 to 40 entries of the store address buffer, the store data
                             buffer and the load queue
=========== ======= ======== ===================================================

2 Conventions
=============

2.1 Cycles
----------

Times are counted in ``clk`` cycles. The cycle in which a request is at its
input port is cycle 1 of that request. A result with a fixed latency of 3 is at
its output port in cycle 3. Every output of the block is driven from a register,
except that ``fwd0_valid`` and ``fwd1_valid`` also pass the flush suppression of
section 6.3, and ``flush_valid`` and ``flush_age`` pass the check of section 6.2
against the previous flush. Each of these is one age compare of registered
values.

2.2 Ages
--------

Every operation carries an 8-bit program-order age. Ages are compared modulo
256, and the core keeps all operations in flight within 127 ages of each other.
Age ``a`` is older than age ``b`` when ``(b - a) mod 256`` lies in 1 to 127.
Age ``x`` is at or younger than age ``y`` when ``(x - y) mod 256`` lies in 0 to
127.

2.3 Addresses and overlap
-------------------------

An address names an aligned 8-byte doubleword. The MDU reads only
``addr[39:3]``: in the load check, in the store check, in the load check's
compare with the store at ``st_`` in the same cycle, and in the store address
buffer. Bits ``addr[2:0]`` are ignored, so the core may leave the access's byte
offset in them, and ``drn_addr[2:0]`` is always zero. The byte mask gives the
bytes of the doubleword that the operation reads or writes, with bit *i* for
byte *i* of the aligned doubleword (data bits ``8i+7:8i``), whatever
``addr[2:0]`` holds. Two operations overlap when ``addr[39:3]`` are equal and
their masks share a byte. A mask of zero overlaps nothing. An access that
crosses a doubleword boundary is split by the core into two operations, each
with an age of its own and the mask of its own doubleword (section 11).

3 Ports
=======

All ports except the AHB-Lite ports belong to the ``clk`` domain. The port
delays below are the budgets that the outside logic uses, measured from the
clock at the block's registers.

3.1 Load ports
--------------

Each of the two load ports carries the signals below (``ld0_`` shown, ``ld1_``
alike). Loads are checked in every cycle in which ``valid`` is high. There is
no ready signal, because the core counts load queue credits itself.

=============== === ===== =============================================
Port            Dir Width Meaning
=============== === ===== =============================================
``ld0_valid``   in  1     a load is issued
``ld0_addr``    in  40    doubleword address
``ld0_mask``    in  8     bytes read
``ld0_age``     in  8     program-order age
``ld0_pc``      in  12    PC hash of the load
``ld0_bypass``  in  1     the load comes from the bypass queue
=============== === ===== =============================================

Input budget 500 ps. South edge.

3.2 Store ports
---------------

The store address port and the store data port carry the signals below.

=============== === ===== =============================================
Port            Dir Width Meaning
=============== === ===== =============================================
``st_valid``    in  1     a store address is resolved
``st_addr``     in  40    doubleword address
``st_mask``     in  8     bytes written
``st_age``      in  8     program-order age
``st_pc``       in  12    PC hash of the store
``st_ready``    out 1     a store may be offered in the next cycle
``sd_valid``    in  1     store data is delivered
``sd_age``      in  8     age of the store that the data belongs to
``sd_data``     in  64    store data, byte *i* in bits 8i+7:8i
=============== === ===== =============================================

Input budget 500 ps, ``st_ready`` output budget 560 ps. South edge.

3.3 Forwarding results
----------------------

Each of the two result ports carries the signals below (``fwd0_`` shown).
``fwd0_`` returns the results of ``ld0_`` and ``fwd1_`` those of ``ld1_``.

================ === ===== ================================================
Port             Dir Width Meaning
================ === ===== ================================================
``fwd0_valid``   out 1     a load result
``fwd0_age``     out 8     age of the load
``fwd0_data``    out 64    forwarded bytes in their lanes, other bytes zero
``fwd0_hit``     out 1     every byte of the load comes from older stores
``fwd0_partial`` out 1     older stores overlap the load, but no hit
================ === ===== ================================================

Output budget 560 ps. South edge.

3.4 Dispatch and prediction
---------------------------

A dispatch group of up to two operations is looked up in the dependence
predictor. Slot 0 is the older operation of the group. A group may hold slot 1
alone (``disp_valid`` 2'b10). The rules that name slot 0 and the bank conflict
then do not apply.

====================== === ===== ===========================================
Port                   Dir Width Meaning
====================== === ===== ===========================================
``disp_valid[1:0]``    in  2     slot *i* holds a memory operation
``disp_store[1:0]``    in  2     slot *i* is a store (else a load)
``disp_pc0``           in  12    PC hash of slot 0
``disp_pc1``           in  12    PC hash of slot 1
``disp_age0``          in  8     age of slot 0
``disp_age1``          in  8     age of slot 1
``pred_valid[1:0]``    out 2     prediction for slot *i*
``pred_wait[1:0]``     out 2     the load in slot *i* must wait for a store
``pred_store_age0``    out 8     age of the store that slot 0 waits for
``pred_store_age1``    out 8     age of the store that slot 1 waits for
====================== === ===== ===========================================

Input budget 560 ps, output budget 680 ps. North edge.

3.5 Flush, commit and drain
---------------------------

The remaining core ports are listed below.

=================== === ===== ================================================ =========== ======
Port                Dir Width Meaning                                          Budget      Edge
=================== === ===== ================================================ =========== ======
``flush_valid``     out 1     flush the bypass stream                           680 ps      north
``flush_age``       out 8     age of the oldest load to flush                   680 ps      north
``cmt_valid``       in  1     commit every operation at or older than cmt_age   625 ps      east
``cmt_age``         in  8     commit age                                        625 ps      east
``cmt_squash``      in  1     remove every operation at or younger than
                              cmt_squash_age                                    625 ps      east
``cmt_squash_age``  in  8     squash age                                        625 ps      east
``drn_valid``       out 1     a committed store is offered                      625 ps      east
``drn_addr``        out 40    doubleword address                                625 ps      east
``drn_mask``        out 8     bytes written                                     625 ps      east
``drn_data``        out 64    store data; bytes outside drn_mask are free       625 ps      east
``drn_ready``       in  1     the L1D write buffer takes the store              625 ps      east
=================== === ===== ================================================ =========== ======

3.6 Control port, clocks, resets and scan
-----------------------------------------

The AHB-Lite slave uses the standard signal names and the ``hclk`` clock. All
of its ports have 2.5 ns of budget against ``hclk``. West edge.

=============== === ===== ==========================================================
Port            Dir Width Meaning
=============== === ===== ==========================================================
``clk``         in  1     core clock, 800 MHz
``rst_n``       in  1     core reset, active low, synchronous to clk (625 ps)
``hclk``        in  1     fabric clock, 200 MHz, asynchronous to clk
``hresetn``     in  1     fabric reset, active low, synchronous to hclk
``hsel``        in  1     AHB-Lite slave select
``haddr``       in  12    byte address
``htrans``      in  2     transfer type
``hwrite``      in  1     write transfer
``hsize``       in  3     transfer size (only 3'b010, a word, is supported)
``hwdata``      in  32    write data
``hready``      in  1     the previous transfer on the bus has ended
``hrdata``      out 32    read data
``hreadyout``   out 1     this slave ends its transfer
``hresp``       out 1     ERROR response
``scan_en``     in  1     scan shift enable (0 in functional mode)
``scan_in``     in  8     scan chain inputs
``scan_out``    out 8     scan chain outputs
=============== === ===== ==========================================================

4 Load check
============

4.1 Normal operation
--------------------

A load at ``ld0_`` or ``ld1_`` in cycle 1 is compared with every entry of the
store address buffer and with the store at ``st_`` in the same cycle. Its
result is at ``fwd0_`` or ``fwd1_`` in cycle 3, with ``fwd*_age`` equal to the
load's age. Every load gives exactly one result unless a flush removes it
(section 6.3). Two loads and their results can pass in every cycle.

The result is defined per byte. For each byte of the load's mask, the youngest
store older than the load that writes that byte supplies it. A store whose
commit flag is set counts as older than every load, whatever its age. The flags
are then set as below.

============ ============ ====================================================
``hit``      ``partial``  Condition
============ ============ ====================================================
1            0            every byte of the mask is supplied, and every
                          supplying store had its data at ``sd_`` no later
                          than the load's cycle 1
0            1            at least one byte is supplied, and hit is not given
0            0            no older store overlaps the load
============ ============ ====================================================

A load with a mask of zero gets neither flag.

With ``hit`` the load takes ``fwd*_data``. With ``partial`` the core replays
the load. With neither flag the load takes the cache's data. ``fwd*_data``
holds each supplied byte whose store had its data in its lane, and zero in
every other lane.

``fwd*_age`` always shows the age that was at ``ld*_age`` two cycles earlier.
When no load was at the port, ``fwd*_valid``, ``fwd*_hit``, ``fwd*_partial``
and ``fwd*_data`` are zero. A load whose result a flush suppresses keeps its
hit, partial and data values with ``fwd*_valid`` low.

A load is written to the load queue at the end of its cycle 1, whether it comes
from the bypass queue or not. A load whose result is ``partial`` leaves the
load queue at the end of its cycle 3, because the core replays it as a new
issue. Its credit can be used again from the next cycle.

4.2 Stores the check sees
-------------------------

A load sees every store that reached ``st_`` before or in its cycle 1 and has
not yet left the store address buffer by the end of the load's cycle 1. A store
leaves the buffer at the end of the cycle in which its drain transfer takes
place, and the L1D write buffer must show the store to cache reads from the next
cycle. Because of the squash rule of section 11, a store that a squash removes is
never older than a load that reaches ``ld*_`` in the two cycles after the
squash, so it supplies no byte to such a load.

5 Store address and store data
==============================

A store at ``st_`` with ``st_valid`` high in cycle *t* is written to the store
address buffer at the end of cycle *t*. The buffer keeps stores in program
order and holds ``ENTRIES`` of them.

``st_ready`` is a register. A store may be offered in cycle *t* only when
``st_ready`` was high in cycle *t* - 1. ``st_ready`` is high in cycle *t* when
the buffer holds at most ``ENTRIES`` - 2 stores at the start of cycle *t*, so
that the stores of cycles *t* and *t* + 1 both find an entry. A store counts
until the end of its drain transfer, and an entry that a squash removed just
after a new store was written counts until the head passes it. Because
``rst_n`` is registered once, ``st_ready`` still follows the rule above in the
first cycle in which ``rst_n`` reads low and in the next cycle. From the cycle
after that it is low, and it first rises in the third cycle in which ``rst_n``
reads high.

Store data arrives at ``sd_`` in program order, never before the store's
address (the same cycle is allowed). It is written to the oldest store without
data at the end of the cycle. ``sd_age`` must equal that store's age. Data
written at the end of a cycle is visible to the byte merge of a load from the
next cycle, so a load in cycle 1 at the same time as the data sees it.

6 Store check and flush
=======================

6.1 Violation
-------------

A store at ``st_`` in cycle 1 is compared with every load already in the load
queue. A load at ``ld*_`` in the same cycle is not compared, because it saw the
store in its own load check and did not run ahead of it. A load violates when
it comes from the bypass queue, is younger than the store and overlaps it.

6.2 Flush
---------

In cycle 2 the oldest violating load still in the queue is selected. Loads that
a flush or squash has already removed by the end of cycle 2 are not candidates,
and neither are loads that a squash at ``cmt_`` in cycle 1 of the check removes.
``flush_valid`` is high in cycle 3 with ``flush_age`` equal to the selected
load's age. With no candidate, ``flush_valid`` and ``flush_age`` are zero.
A flush whose selected load lies in the range of the flush in the previous
cycle (section 6.3) is not sent, and it removes and drops nothing, because that
flush has already removed the load and every younger bypass load.

6.3 What a flush removes
------------------------

In the flush cycle *F* (cycle 3 of the store check), the MDU removes every load
from the bypass queue that is at or younger than ``flush_age``:

- loads in the load queue leave it at the end of cycle *F*;
- loads of that range at ``ld*_`` in cycle *F* are dropped, and are not written
  to the load queue;
- the results of loads of that range that were at ``ld*_`` in cycles *F* - 2,
  *F* - 1 and *F* are suppressed, so ``fwd*_valid`` is low for them.

Loads from the main queue are never flushed. Each flush also records the
violating load and store PCs for training (section 8.3).

7 Commit, squash and drain
==========================

7.1 Commit
----------

The ``cmt_`` inputs are registered. A commit at ``cmt_`` in cycle *c* takes
effect at the end of cycle *c* + 1. Every operation at or older than
``cmt_age`` is committed: its loads leave the load queue, and its stores get the
commit flag. A committed store is never squashed, counts as older than every
load, and drains in program order whatever its age, so its age may leave the
127-age window while the drain is held.

7.2 Squash
----------

A squash at ``cmt_`` in cycle *c* also takes effect at the end of cycle *c* + 1.
It removes every uncommitted operation at or younger than ``cmt_squash_age``
that reached the MDU before cycle *c*: loads in the load queue, stores in the
store address buffer with their data, and the last-store table entries of those
stores. Operations at the ports from cycle *c* on are never removed by that
squash. The core sends no operation at or younger than ``cmt_squash_age`` at
``ld*_``, ``st_``, ``sd_`` or ``disp_`` in cycles *c* and *c* + 1, so the new path, which
may reuse the squashed ages, starts in cycle *c* + 2 at the earliest, after the
squash has taken effect (section 11). Results of
squashed loads that are already in the load check pipeline are still delivered,
and the core discards them by age. A commit and a squash in the same cycle are
both applied, the commit first.

A squash at ``cmt_`` in cycle 1 of a store check cancels that check's flush when
it removes the selected load. A squash in cycle 2 or 3 cannot cancel it, so the
flush goes out, and the core ignores it (section 11).

7.3 Drain
---------

Committed stores leave the head of the store address buffer in program order
through the drain port. ``drn_valid`` rises with a store's address, mask and
data, and these hold until the cycle in which ``drn_ready`` is high, which is
the transfer. One store can transfer in every cycle. The store stays in the
buffer, and keeps forwarding, until the end of its transfer cycle.

A store's data may arrive at ``sd_`` any number of cycles after its address,
but a store commits only after its data was at ``sd_`` (section 11). The
drain head therefore takes the commit flag alone as the sign that a store's
data is in place, and the testbench's reference model asserts the rule on
every commit.

8 Dependence prediction
=======================

8.1 Tables
----------

The store-set table holds 4,096 entries of 8 bits (bit 7 valid, bits 4:0 the
set number, bits 6:5 zero) in four SRAM banks of 256 words of four entries. An
entry is found by its PC hash: bank ``pc[1:0]``, entry ``pc[3:2]`` within the
word, word ``pc[11:4]``. The last-store table holds, for each of the 32 sets, a
valid bit and the age of the last dispatched store of the set. The violation
table holds 512 words of 64 bits in four SRAM banks of 128 words, indexed by the
load's PC hash (bank ``pc[1:0]``, word ``pc[8:2]``).

8.2 Lookup
----------

A dispatch group in cycle 1 gives ``pred_valid[i]`` equal to ``disp_valid[i]``
in cycle 3, for every group, with ``pred_wait[i]`` low for stores. A load in
slot *i* gets ``pred_wait[i]`` with ``pred_store_age{i}`` when:

- its store-set entry is valid and the last-store table entry of its set is
  valid (the age is that entry's age), or
- it is in slot 1, slot 0 is a store, and slot 0's store-set entry is valid with
  the same set (the age is ``disp_age0``), or
- it is in slot 1 and lost its lookup, and slot 0 is a store (the age is
  ``disp_age0``).

When both slots need one bank at different words, slot 1 loses its lookup and
the event counter 6 counts it. A dispatched store with a valid store-set entry
writes ``{1, disp_age}`` to its set's last-store table entry at the end of its
cycle 2. An entry is cleared at the end of the cycle after its store reaches
``st_``, and when a squash removes its store. ``pred_wait`` may name a store that reached ``st_`` in cycle 2
or 3 of the lookup, so the core checks the named store's state by age.
``pred_store_age0`` and ``pred_store_age1`` are zero when the matching
``pred_wait`` bit is low.

A lookup is made only while ``PRED_EN`` is set and no sweep runs in its cycle 1.
Otherwise ``pred_wait`` is low, the slot-1 conflict is not counted, and a store
of the group writes no last-store table entry. Two loads of one set can both
wait for the same store. The last-store table keeps one store for each set, so a
load does not wait for an older store of its set once a younger one has been
dispatched.

8.3 Training
------------

Each flush trains the tables, following the store-wait and store-set scheme of
the Alpha 21264 memory system notes (section on store/load memory ordering).
The violation table word of the load's PC gets the load and store PCs with a
2-bit saturating confidence count, and the store-set entries of both PCs are
set. When neither has a valid entry, both get a new set from a rolling 5-bit
counter. When one has, the other joins its set. When both have, both take the
smaller set number, and both entries are written as valid. The set counter
clears on a core reset and advances once for each new set, so the first new
set after a core reset is set 0.

Training is a read-modify-write that uses bank cycles in which dispatch does not
use the bank. It takes at least six cycles for one violation, or four when both
PCs lie in one store-set word, and the store-set entries are written from four
cycles after the flush. The training queue holds four violations, the one being
trained among them, and one that finds the queue full is dropped and counted by event counter 7. While ``TRAIN_EN`` is
clear, new violations are ignored and not counted, and queued ones are still
trained. Note that dispatch that uses a bank in every cycle holds training off
for that bank, so the queue then fills and violations are dropped.

The violation table word has the layout below. Bits not listed are zero.

======= ============== ==================================================
Bits    Field          Meaning
======= ============== ==================================================
11:0    load PC        PC hash of the violating load
27:16   store PC       PC hash of the store it ran ahead of
29:28   confidence     2-bit saturating count
31      valid          the word holds a pair
======= ============== ==================================================

A violation of the pair already in the word raises its confidence, up to 3. A
different pair replaces the word when the word is invalid or its confidence is
zero, and then starts at confidence zero. Otherwise the confidence falls by one
and the old pair stays. The confidence does not gate predictions.

8.4 Clear sweep
---------------

A sweep starts after ``CLEAR_INTERVAL`` consecutive cycles with ``CLEAR_EN`` set
and no sweep, so sweeps repeat every interval plus 256 cycles. The count
restarts after each sweep and while ``CLEAR_EN`` is clear, and a smaller
interval written during a count takes effect at once. An interval of zero gives
sweeps back to back. A sweep writes zero to every word of the four store-set
banks in 256 cycles and clears the last-store table. During a sweep, lookups
give no prediction and training waits. A store-set update that a sweep
interrupts starts again after it. Periodic sweeps leave the violation table
alone.

After a core reset, a sweep clears both tables. It runs in the 256 cycles from
the second cycle in which ``rst_n`` reads high, so the first lookup is made in
the 258th, and clears the violation table in the first 128 of them. A sweep
clears every store-set and last-store table entry written up to the end of its
first cycle.

9 Control port
==============

9.1 Registers
-------------

The registers are listed below. Offsets are byte addresses on ``haddr``. Only
word transfers are supported. A transfer of another size ends with an ERROR
response at every address. Unmapped addresses read as zero and ignore writes, with an OKAY
response.

======= ================== ==== ============= ===================================================
Offset  Name               Type Reset         Contents
======= ================== ==== ============= ===================================================
0x000   ``CTRL``           RW   0x0000000F    bit 0 ``PRED_EN``, bit 1 ``TRAIN_EN``, bit 2
                                              ``CLEAR_EN``, bit 3 ``COUNT_EN``
0x004   ``CLEAR_INTERVAL`` RW   0x00100000    bits 23:0, interval between sweeps in core cycles
0x008   ``STATUS``         RO   --            bit 0 core in reset, bit 1 configuration resend in
                                              progress
0x00C   ``TABLE_INDEX``    RW   0x00000000    bits 8:0, violation table word (bits 1:0 bank)
0x010   ``TABLE_DATA_LO``  RO   --            bits 31:0 of the word at ``TABLE_INDEX`` as the
                                              transfers before the read left it, read from
                                              the core side; bits 63:32 are latched
0x014   ``TABLE_DATA_HI``  RO   0x00000000    bits 63:32 latched by the last ``TABLE_DATA_LO``
0x040   ``COUNT0``         RO   0x00000000    load results delivered with ``fwd*_valid`` high
0x044   ``COUNT1``         RO   0x00000000    of those, results with hit
0x048   ``COUNT2``         RO   0x00000000    of those, results with partial
0x04C   ``COUNT3``         RO   0x00000000    flushes
0x050   ``COUNT4``         RO   0x00000000    drains
0x054   ``COUNT5``         RO   0x00000000    ``pred_wait`` bits set
0x058   ``COUNT6``         RO   0x00000000    slot-1 lookups lost to a bank conflict, whatever
                                              slot 1 holds
0x05C   ``COUNT7``         RO   0x00000000    violations dropped by training
======= ================== ==== ============= ===================================================

The counters are 32 bits wide, count in the ``clk`` domain while ``COUNT_EN`` is
set, wrap at 2\ :sup:`32` and clear on a core reset. ``COUNT0``, ``COUNT1``,
``COUNT2`` and ``COUNT5`` can advance by two in one cycle. A read returns a
snapshot taken during the read.

9.2 Transfers
-------------

Transfers follow AHB-Lite with these limits: ``haddr[1:0]`` is ignored, a SEQ
transfer is taken as NONSEQ, IDLE and BUSY transfers are ignored, writes to
read-only registers are ignored with an OKAY response, and unused bits read as
zero. An ERROR response takes two cycles, the first with ``hreadyout`` low.

``STATUS``, ``TABLE_INDEX`` and ``TABLE_DATA_HI`` are read and written on the
``hclk`` side with no wait state. Every transfer that is not one of the
core-side transfers below, writes of read-only registers and transfers to
unmapped addresses included, ends with no wait state. Writes of ``CTRL`` and ``CLEAR_INTERVAL`` and
reads of ``TABLE_DATA_LO`` and the counters are core-side transfers. They hold
``hreadyout`` low until the core side has answered through a request and
acknowledge handshake with two-stage synchronizers. An isolated core-side
transfer takes about four wait states, and more after a reset, because the
configuration is sent again first. The number of wait states is not fixed, and
the bench must not depend on it. A core-side write ends when the new
configuration is in effect in the core, and it reaches the ``hclk``-side
register only then, so a write that ends with ERROR changes nothing. Every
request carries the whole configuration. Reads of ``CTRL`` and
``CLEAR_INTERVAL`` return the ``hclk``-side copy with no wait state.
``TABLE_DATA_HI`` changes only when a ``TABLE_DATA_LO`` read ends with OKAY.

An event is counted when ``COUNT_EN`` is set in the core cycle after the event.
The counters keep counting through a fabric reset. A counter read returns a
snapshot taken a few core cycles after the request reaches the core.

While the core domain is in reset, a core-side transfer ends with an ERROR
response. A core-side transfer that is waiting when the core reset is seen on
the ``hclk`` side also ends with ERROR, its request is withdrawn, and no new
request starts until the acknowledge reads low. A core reset shorter than the
``hclk`` side can see is still found, because the core side re-arms after its
reset and reports that it has lost its configuration, and the ``hclk`` side
then withdraws its request and resends. A transfer that the core side
answered before such a short reset ends with OKAY and that answer: a read
returns its snapshot from before the reset, and a write's configuration,
which the reset returned to its reset value, is sent again by the resend. ``STATUS`` bit 0 follows the core reset through the synchronizer,
and bit 1 is set from a reset until the resend has been acknowledged. At the
start of a reset bit 1 can rise one ``hclk`` cycle after bit 0.

10 Clocks, resets and modes
===========================

10.1 Clocks
-----------

``clk`` runs at 800 MHz and ``hclk`` at 200 MHz, and the two are asynchronous.
Every crossing between them passes a two-stage synchronizer or is data held
stable under a synchronized request.

10.2 Resets
-----------

Both resets are active low and synchronous to their own clock, and each is
registered once on entry. A port accepts transfers from the second cycle in
which its reset reads high, and the core and the fabric keep every valid input
low until then. A reset that is low for one cycle of its clock acts in full.
Because each reset is registered once, the outputs of its domain keep following
the state before the reset in the first cycle in which the reset reads low and
in the next cycle, so a drain transfer can still take place and ``hreadyout``
can still be low then. From the cycle after that they show their reset values,
with every valid output low, ``hreadyout`` high and ``hresp`` low. The reset of
one domain alone acts as below.

================= ===================================================================
Reset             Effect
================= ===================================================================
``rst_n`` alone   empties the store address buffer, store data buffer, load queue,
                  every pipeline and the last-store table; holds ``st_ready`` low (section 5);
                  clears the event counters; returns the core-side configuration to
                  its reset values; after the reset, a 256-cycle sweep clears both
                  SRAM tables, with no prediction until it ends. On the ``hclk``
                  side, core-side transfers get ERROR while the reset is seen, and
                  the ``hclk`` side then resends every configuration register, so
                  the configuration in effect equals what the registers read.
``hresetn`` alone returns the AHB registers to their reset values and ends any
                  transfer; the ``hclk`` side then resends every configuration
                  register to the core. The core keeps running.
================= ===================================================================

10.3 Modes
----------

In the functional mode ``scan_en`` is 0. In the scan shift mode both clocks run
at 100 MHz with ``scan_en`` at 1. Scan chains do not mix clock domains. The clock
gates take ``scan_en`` on their test enable.

11 Rules the core keeps
=======================

The MDU relies on the rules below. The testbench's core model keeps every rule,
and its reference model checks with an assertion each rule that can be seen at
the ports. The rule on loads of the flushed range is kept by construction only.

- Store addresses arrive at ``st_`` in program order, and store data at ``sd_``
  in program order and never before its address.
- A store is offered only when ``st_ready`` was high in the cycle before.
- The core counts load queue credits: a load takes one at issue and returns it
  at commit, squash, flush or a ``partial`` result, so a load is never issued
  into a full queue. A credit returned by a commit or squash at ``cmt_`` in
  cycle *c* can be used at ``ld*_`` from cycle *c* + 1, one returned by a flush
  in cycle *F* from cycle *F* + 1, and one returned by a ``partial`` result in
  cycle *t* from cycle *t* + 1.
- ``cmt_age`` never moves backwards, and a squash never removes a committed
  operation, including one that a commit in the same cycle commits.
- A store commits no earlier than the cycle after its store check's cycle 3,
  and only after its data was at ``sd_``.
- A load commits no earlier than the cycle after its result, and only with
  hit or with neither flag.
- A load from the main queue is issued no earlier than the cycle in which every
  older store is at ``st_``.
- A store reaches ``st_`` no earlier than the cycle after its prediction left
  ``pred_`` (cycle 4 of its dispatch lookup). For an age that a squash
  removed, that is the prediction of a dispatch after the squash.
- The core samples ``flush_`` at the end of cycle 3 of the store check, and
  issues no load of the flushed range from cycle 4 until it re-issues them.
- The core ignores a flush whose age is at or younger than a squash that it sent
  in the same or the previous cycle, and returns each load's credit once.
- After a squash at ``cmt_`` in cycle *c*, the core sends no operation at or
  younger than ``cmt_squash_age`` at ``ld*_``, ``st_``, ``sd_`` or ``disp_`` in
  cycles *c* and *c* + 1. Without this rule, a new-path load with a reused age
  could be removed by a flush that the core ignores, new-path store data could
  be written to an old-path store, a wrong-path store at ``st_`` would survive
  the squash and drain once ``cmt_age`` passes its age, and a wrong-path store
  at ``disp_`` would leave a last-store table entry naming a squashed age.
- Each operation lies within one aligned doubleword; the core splits an access
  that crosses a doubleword boundary into two operations (section 2.3).
- A load that gets ``partial`` returns its credit with that result, and its
  replay is a new issue that takes a credit again.
- The core gives the last free load queue credit only to its oldest load
  without a result, so that younger loads cannot take every credit while the
  oldest one waits.

12 Where requests meet
======================

The outcome where two requests meet on one address or resource is given below.

=========================================== =====================================================
Case                                        Outcome
=========================================== =====================================================
Load and overlapping older store at the     the load forwards from the store; the store check
same cycle                                  does not flush the load
Store data and a load merge in one cycle    the load sees the data (hit possible)
Store data one cycle after the load         the load gets partial
Two loads in one cycle, same address        both results are computed alike and independently
Flush and squash on the same load           a squash at ``cmt_`` in cycle 1 of the check cancels
                                            the flush; in cycles 2 and 3 the flush goes out
Two stores flushing in successive cycles    the second flush is sent only when its load is older
                                            than the first flush's age
Commit and squash in one cycle              commit first, then squash of the uncommitted rest
Commit and drain                            a store committed at the end of cycle *t* can be
                                            offered at ``drn_`` from cycle *t* + 1
Drain and load in the transfer cycle        the load still sees the store
Store at ``st_`` and a lookup naming it     ``pred_wait`` may still name it (section 8.2)
Dispatch slots in one bank, other words     slot 1 loses its lookup
Training and dispatch on one bank           dispatch first, training waits
AHB transfer and core reset                 ERROR response, unless the core side answered
                                            before a reset too short for the ``hclk`` side
                                            to see (section 9.2)
=========================================== =====================================================

13 Throughput
=============

With ``drn_ready`` high, the block takes two loads, one store address, one store
data and one dispatch group in every cycle, gives two load results and drains one
committed store in every cycle, with no bubbles. The testbench's sustained
workload measures ``load_results_per_cycle`` and ``drains_per_cycle``, which
must reach 2.0 and 1.0.
