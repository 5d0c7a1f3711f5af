.. ============================================================================
.. design_review.rst : faults found in the block specification and their fixes
.. ============================================================================

============================
Norite-MDU design review
============================

1 Review
========

The block specification was reviewed before any design work by reviewers who
had no part in it and were given only the requirements and the specification.
They worked concrete cases through it cycle by cycle, recomputed its budgets,
and reported only faults that they could show with a failing case. Thirteen
faults were shown, and the specification was fixed for each. Later work that
changes the architecture gets the same review, and its faults are added to
the table below with the next number.

The reviewers also worked through the following and found them sound: the
macro sizes, orientations and pin edges, the outline at about 45% utilization,
the estimate of about 46,000 placed cells, the pin counts per edge against the
pin layers and pitches, the logic depth of cycles 1 and 2 in LVT, the scan
flip-flops and test-enabled clock gates in both RVT and LVT, the four ports of
the store data buffer, and the reuse of a store buffer entry after its drain.

2 Faults
========

The faults, their fixes and the test or run that covers each are listed below.
The names of the directed cases follow the row numbers.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A committed store is held by ``drn_ready`` low while the core runs
       on, and its age leaves the 127-age window. A later load of the same
       bytes then sees it as younger and takes stale cache data, and a drain
       or squash by age loses or removes it.
     - high
     - Each store address buffer entry has a committed flag. A committed
       entry is older than every load, is never squashed and drains on the
       flag.
     - Case R1 of the testbench run ``forward``: commit a store,
       hold ``drn_ready`` low while 140 loads commit, then load the same
       bytes. Expect ``hit`` with the store's data and one drain of it.
   * - R2
     - A store at ``st_`` and a younger overlapping bypass load at ``ld0_``
       in the same cycle. The load check forwards the store correctly, but
       the store check also flushes the load, every time the pair meets.
     - high
     - The store check compares only loads already in the load queue.
     - Case R2 of the run ``forward``: the store, its data and an overlapping younger
       bypass load in one cycle. Expect ``fwd0_hit`` with the store's bytes
       and no flush.
   * - R3
     - Loads of the flushed range reach ``ld*_`` in cycles 2 and 3 of the
       store check, after the removal. They stay in the load queue after the
       core has returned their credits, so the queue overflows and the stale
       entries raise false flushes.
     - high
     - The MDU removes the flushed range from the load queue, its pipelines
       and ``ld*_`` up to the flush cycle. The core issues none of the range
       from cycle 4.
     - Case R3 of the run ``flush``: issue loads of the flushed range in cycles 2 and 3,
       then use every credit. An assertion compares the queue occupancy with
       the testbench's credit count.
   * - R4
     - A squash in cycle 3 of a store check cannot cancel a flush already on
       ``flush_``. The 625 ps ``cmt_`` budget and the 680 ps flush budget
       need 1,305 ps, more than the 1,210 ps that the period leaves after
       uncertainty.
     - high
     - ``cmt_`` is registered. A squash in cycle 1 cancels the flush, a later
       one does not, and the core ignores a flush at or younger than a squash
       that it sent in the same or the previous cycle.
     - Case R4 of the run ``flush``: a squash in each of cycles 1, 2 and 3 of a violating
       store check, with assertions on ``flush_valid``.
   * - R5
     - The core commits a store and a younger bypass load in cycle 2 of the
       store check, and the flush in cycle 3 then names a committed load.
     - medium
     - Interface rule: a store commits no earlier than the cycle after cycle
       3 of its store check.
     - The testbench's assertion on the rule in every run, and case
       R5 of the run ``forward`` at the earliest legal commit.
   * - R6
     - ``pred_wait`` names a store that a squash removed, whose age the new
       path then reuses, or a store that resolved during the lookup.
     - medium
     - Last-store entries are cleared on a squash, and also against the store
       at ``st_`` during the lookup. ``pred_wait`` may name a store that
       reached ``st_`` in the same or the previous cycle.
     - Case R6 of the run ``predict``: a dispatched store, a squash, then a load in the
       same set, and loads dispatched one and two cycles before their store
       resolves.
   * - R7
     - A reset of one domain alone leaves the AHB registers and the core's
       configuration apart, breaks the toggle pairing of the handshake, and
       can hang a counter read for the whole core reset.
     - medium
     - The ``hclk`` side sends every register again after either reset. A
       waiting transfer ends with ERROR when the core reset is seen, and no
       new request starts until the acknowledge reads idle.
     - Case R7 of the run ``control``: ``rst_n`` alone after one
       and after two writes, with a counter read one ``hclk`` cycle before
       the reset, then ``hresetn`` alone. Read back and compare with the
       predictor's behaviour.
   * - R8
     - Entries behind clock gates see no clock edge during reset, so their
       synchronous reset never loads, and valid bits and counters stay
       unknown.
     - medium
     - The clock-gate wrapper opens the gate while its domain's reset is
       asserted.
     - The four-state reset simulation (Icarus) with no traffic during
       reset, and case R8 of the run ``reset``: ``rst_n``
       alone with the buffers half full.
   * - R9
     - The cycle budgets were the period less the port delay, which
       overstated the logic time by 40 to 226 ps.
     - medium
     - The budgets now subtract uncertainty, port driver, flip-flop and SRAM
       figures with their derates (610, 560, 440 and 520 ps).
     - Timing at SS after placement, and setup at SS in sign-off, from
       ``ld*_addr``, ``st_addr`` and ``disp_pc*`` to the cycle-1 registers
       and SRAM pins, and from the result registers to ``fwd*_``, ``flush_``
       and ``pred_``.
   * - R10
     - Adding 2.5 mW and 3 mW on top of the macro Liberty's own 2.28 mW
       counts the macro power twice, 40 mW instead of 22 mW.
     - medium
     - The limits add only 0.22 mW and 0.72 mW, and the SRAM clocks run
       freely.
     - The first full power run in sign-off shows about 22 mW of macro
       power.
   * - R11
     - A loop-carried store-to-load dependence across a taken branch puts the
       store and the load in one bank. Slot 1 loses its lookup, and the load
       is flushed in every iteration.
     - low
     - A slot-1 load that loses its lookup waits for slot 0 when slot 0 is a
       store.
     - A loop in the run ``predict``, counting flushes per
       iteration after training.
   * - R12
     - The AHB prefix ``h`` also matches ``hclk`` and ``hresetn``.
     - low
     - The limits list the AHB-Lite ports by name.
     - The early sign-off check in CI lists no budget item for ``hclk``.
   * - R13
     - The floorplan sketch placed the load queue in the north-east and the
       text placed it at the south edge, which put the store check's long
       wire in different cycles.
     - low
     - The load queue sits at the south edge, and cycle 2 carries the select
       result to the flush register in the north.
     - The CI floorplan check holds the unit regions to the specification.
       In run 005 the load queue sits in the middle band, which stands open
       on the pending list.
   * - R14
     - The protocol model: a squash at ``cmt_`` and a new-path bypass load
       with the reused age in the same cycle. A store check already in its
       cycle 2 flushes that age, the core ignores the flush because of the
       squash, and the MDU removes the new load, whose result never comes.
       The same window lets new-path store data reach an old-path store.
     - high
     - The core sends nothing at or younger than the squash age at ``ld*_``,
       ``st_`` or ``sd_`` in the squash cycle and the next, so the new path
       starts after the squash has taken effect.
     - Protocol model case CE1 and CE2; the ignored-flush cases of the
       testbench's flush run, and the reference model's assertion of the
       rule.
   * - R15
     - The protocol model: a load returns ``partial`` and keeps its load
       queue entry while the core replays it. A later store matches the stale
       entry and flushes a load that did not run ahead, and replays use up
       credits.
     - medium
     - A load whose result is ``partial`` leaves the load queue at the end of
       its cycle 3, and its credit returns in the next cycle.
     - Protocol model case CE5; the credit cases after a partial result in
       the testbench's flush run, and case D2 of the run ``flush``: 40
       replays of a partial load behind a store held uncommitted for about
       380 cycles, with the load queue never above two loads.
   * - R16
     - The protocol model: younger bypass loads take every load queue credit
       while the oldest load waits for one, and nothing commits again.
     - medium
     - The core gives the last free credit only to its oldest load without a
       result.
     - Protocol model case CE4; the core model of the testbench keeps the
       rule.
   * - R17
     - The control port: a core answers a request just before the fabric
       side withdraws it after a core reset, and the late acknowledge
       completes the next request with stale data. A core reset too short for
       the fabric side to see leaves it waiting for an acknowledge.
     - medium
     - Each request carries a tag that toggles at each launch, and the core
       side re-arms after its reset and reports a lost configuration, which
       the fabric side answers by withdrawing and resending.
     - The R7 cases of the testbench's control run, with core and fabric
       resets in mid-transfer, and case D5 of the run ``control``: ``rst_n``
       low for three ``clk`` cycles between two ``hclk`` edges, after which
       the programmed enables and clear interval are in effect again. A
       counter read in flight at such a reset must end with ERROR when the
       reset comes before the request can pass its synchronizer, and with
       OKAY and the count from before the reset when the reset falls after
       the core has answered. The answer is bounded from an undisturbed read
       just before, three ``hclk`` cycles ahead of its end, since the
       acknowledge passes two synchronizer stages and the ``hreadyout``
       register. Any OKAY read must return the count from before the reset.

   * - R18
     - The layout: hold repair after the clock tree put buffers on the input
       trunk of ``st_age``, which every load queue entry compares, and setup
       at SS fell from -40.7 ps to -161.4 ps.
     - high
     - Nets with under 40 ps of setup slack are held out of hold repair, and
       setup is repaired again after it.
     - Runs 006 and 008.
   * - R19
     - The layout: a register that takes an input port with no gate between
       needs about 40 ps of hold delay at FF, because the port's minimum delay
       is zero against the mean clock arrival. Where the port also feeds a
       setup-critical compare, no net is left for hold repair, and hold
       missed by 53.7 ps.
     - high
     - Such registers are moved onto a branch buffer of their own before hold
       repair, so that one delay serves every entry.
     - Runs 008 and 009.

   * - R20
     - The plan compares 40-bit addresses. A byte load at 0x1003 with mask
       08 and an older 8-byte store at 0x1000 with mask FF share a byte, but
       their addresses differ in ``addr[2:0]``, so the load would take stale
       cache data and the store check would miss the violation.
     - high
     - Only ``addr[39:3]`` is compared, in both checks and against the store
       at ``st_``. The mask names bytes of the aligned doubleword, and the
       core splits an access that crosses one.
     - Case D1 of the run ``forward``: both orders of that pair, a pair that
       differs in ``addr[2:0]`` without overlap, and the drained addresses.
       The core model leaves the byte offset in ``addr[2:0]`` in every run.
   * - R21
     - The plan lets a store commit before its data is at ``sd_`` and drains
       a committed entry on its flag, so the L1D would receive the data of
       the entry's previous store.
     - high
     - A store commits only after its data was at ``sd_``, a rule the core
       keeps and the reference model asserts on every commit. Data may follow
       the address by any number of cycles.
     - Case D3 of the run ``forward``: data ten cycles after the address and
       a commit just after it, with stale data in every entry. The bad-input
       run D3 commits before the data, and the assertion fires
       (``make test-bench-rules``).
   * - R22
     - The squash cut-off covered ``ld*_``, ``st_`` and ``sd_`` but not
       ``disp_``. A wrong-path store dispatched in the squash cycle would
       leave a last-store entry naming a squashed age, which the new path
       reuses.
     - medium
     - The core sends nothing at or younger than the squash age at
       ``disp_`` either, in the squash cycle and the next. A store at
       ``st_`` needs a dispatch after the squash of its age.
     - Case D4 of the run ``flush``: the new path reuses the squashed ages
       from the second cycle after the squash, and only the new store
       drains. The bad-input runs D4_store, D4_dispatch, D4_old_dispatch,
       D4_resolved_dispatch and D4_stale_dispatch break the rule, and the
       reference model reports each. In D4_stale_dispatch the only dispatch
       of age 10 is one lap of 256 ages old, from a store that has committed.
       The reference model retires a dispatch record when its age commits or
       is squashed, so such a record no longer counts.
   * - R23
     - Sign-off's mutant run of run 013 leaves one survivor in the load
       queue: ``~first_free_onehot[i]`` stuck at 0 in the entry data select,
       so that ``take1[i]`` becomes ``last_free_onehot[i] & ld1_valid``.
     - none
     - None, and the RTL is unchanged. The mutant changes no block output,
       so no test can catch it. ``take1[i]`` drives only the port select of
       entry *i*'s address, mask, age, PC and bypass registers, whose clock
       gate opens on ``write[i]``, during a core reset and with ``scan_en``.
       The two forms differ only when entry *i* is the last free entry but
       not the first and ``ld1_valid`` is low, and ``write[i]`` is then low.
       In normal operation the entry is not clocked. During a core reset (or
       a scan shift, which sign-off holds off) it takes the ``ld0_`` fields
       instead of the ``ld1_`` fields, but it is invalid after that edge, and
       the next write loads all five fields from the port that took the
       entry, where both forms agree. The fields of an invalid entry reach no
       output. The store check's match needs ``entry_valid``, the oldest
       select and the cycle-3 PC read follow that match, and
       ``entry_remove``, which does differ for such an entry, is read by the
       load check only at the entry that its own load wrote in the cycle
       before.
     - Kept as a survivor. Sign-off's proof of this mutant ended undecided at
       its conflict limit.

A second review of the plan gave five cases. Two of them had been found
before, as R15 and R17, and their directed cases were added. Rows R20 to R22
hold the other three. None of the five needed an RTL change, because the
specification had already settled the address and the drain, and the RTL
was built from it.

Rows R14 to R17 were found by the project's own protocol model and unit
checks after the review, and each changed the specification. Rows R18 and R19
were found in the layout runs and changed the flow only. Later rows are
added only for faults that a run or a review shows, each with its failing
case.
