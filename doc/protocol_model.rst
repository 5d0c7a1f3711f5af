.. ============================================================================
.. protocol_model.rst : Murphi model of the MDU ordering and replay protocol
.. ============================================================================

==========================================
Norite-MDU protocol model
==========================================

1 Design
========

The ordering and replay rules of the MDU are checked with one Murphi model,
``model/mdu_pipeline.m``, run by the explicit-state checker Rumur. The model
holds the core and the MDU in one state and advances both one ``clk`` cycle per
step. The core side chooses, in each cycle, a commit and a squash at ``cmt_``,
the dispatch of one new operation, a store at ``st_`` and store data at
``sd_``, a load at ``ld0_`` and the level of ``drn_ready``. It keeps every core
rule of the interface specification (section on the core's obligations). The
MDU side holds every table and pipeline register of the block's ordering path:

* the store address buffer in program order, with age, mask, committed flag and
  data flag for each entry, and the store data beside it,
* the load queue, with age, mask and bypass flag for each entry,
* the load check registers after cycle 1 and cycle 2 (the cycle-2 register
  drives ``fwd0_``),
* the store check register after cycle 1 (match vector over the load queue) and
  the flush register (cycle 2, drives ``flush_``),
* the registered commit and squash, the ``st_ready`` register and the drain
  head.

Only the bypasses and stalls of the specification are modelled: the load check
sees the store at ``st_`` in the same cycle and store data at ``sd_`` up to its
cycle 1, the store check does not compare a load at ``ld*_`` in the same cycle,
a squash at ``cmt_`` in cycle 1 of a store check removes its loads from the
select, and a flush removes its range from the load queue, the load pipeline and
``ld*_``. The dependence predictor, training and the control port do not take
part in ordering and are left out.

Every rule depends on age differences only, so after each cycle the whole state
is turned until the oldest age still in the window is 0. This folds eight
copies of each state into one and leaves every age comparison unchanged.

2 Sizes
=======

The model runs at the smallest size at which requests collide. The scaling is
given below.

================================ ================ ==========================
Item                             Block            Model
================================ ================ ==========================
Store address buffer entries     32               2
Load queue entries               32               2
Age width, window                8 bits, 127      3 bits, 2
Operations in flight             128              3
Load ports                       2                1 (``ld0_``)
Doubleword addresses             2\ :sup:`40-3`   1
Byte lanes                       8                2 (``lanes`` run), 1 (``words`` run)
Store data                       64 bits          1 bit for one store in a run, 0 for the others
Squashes per run                 any              1 (``words`` run), 0 (``lanes`` run)
Main-queue loads                 yes              ``words`` run only
Commits per cycle                any age          the oldest operation
================================ ================ ==========================

One doubleword with two byte lanes gives every overlap case of the compare
(same bytes, other bytes, partial cover). Store data is 1 bit for one store of
the run, chosen at dispatch, and 0 elsewhere. Because the MDU never branches on
data, any load that takes the wrong source is caught in the run where the
correct store is the marked one.

The full model, two lanes with one squash, was stopped after more than
26 million states and over 8 minutes. It is therefore checked in two cut-down
runs, ``words`` and ``lanes``, which together cover it except for a squash
or a main-queue load meeting a partial byte cover. Liveness is checked in the ``words`` run only,
because Rumur proves it at about 3,000 states per second on the 7 million
states of the ``lanes`` run.

3 Properties
============

The model checks the properties below. A failure of any of them ends the run
with an error trace.

=========================== ==================================================
Property                    Check
=========================== ==================================================
Data                        When a load commits, each byte of its result equals
                            the byte that the youngest older store wrote, or
                            memory's byte when no older store wrote it. Memory
                            holds the drained stores only.
Flush order                 A flush that the core takes names the oldest load of
                            the bypass stream that was in the load queue before
                            the store's cycle 1, is younger than the store,
                            overlaps it and has not been removed since.
                            A store with such a load raises a flush.
Drain order                 Each drain carries the oldest committed store not
                            yet drained, with its mask and data.
Nothing lost or doubled     Each load issue gives one ``fwd0_`` result in its
                            cycle 3, or is removed by a flush that the core
                            takes, or belongs to a squashed path. No result
                            comes for a load that is not in flight.
Expected messages           Store data names the store that the MDU writes.
                            No store or load finds its buffer full.
Progress (liveness)         From every state the core can reach a state with
                            no operation in flight and the store address
                            buffer empty.
=========================== ==================================================

4 Results
=========

The runs below were made by ``make -C model`` (``make model``) with Rumur
2025.02.02 and 2 threads. Each passing run explored the whole state space. The
whole target, passing runs and failing runs, took 8 min 49 s.

================ ============ ============ ====== ==============================
Run              States       Rules        Time   Result
================ ============ ============ ====== ==============================
``words``        1,590,745    2,850,131    80 s   no error, liveness proved
``lanes``        7,233,050    12,092,484   124 s  no error, liveness not checked
================ ============ ============ ====== ==============================

Each check was seen to fail on a deliberately broken rule. The broken rules are
selected by the constant ``BROKEN_RULE`` and run in the ``words`` size.

============================== ============================================ ===========================================
Run                            Broken rule                                  Error reported
============================== ============================================ ===========================================
``mutant_same_cycle_load``     store check also compares the load at        flush does not name the oldest violating
                               ``ld0_`` in the same cycle                   load
``mutant_no_store_bypass``     load check ignores the store at ``st_``      load commits with stale data
``mutant_no_drop``             flush does not drop loads at ``ld0_`` in     result for a load not in flight
                               the flush cycle
``mutant_committed_by_age``    committed stores compared by age             load commits with stale data
============================== ============================================ ===========================================

The rules as first written were run in the same way. Each shows a counterexample
within seconds, except ``as_written_credits`` (125 s, found by the liveness
proof), given as a directed case in ``tests/cases/model_counterexamples.txt``.

============================== ============================================ ===========================================
Run                            Rule as first written                        Error reported
============================== ============================================ ===========================================
``as_written_new_path``        new-path operations from the squash cycle    store data written to another store,
                                                                            and load result lost (CE1, CE2)
``as_written_partial``         a partial load keeps its queue entry         flush does not name the oldest violating
                                                                            load (CE5)
``as_written_credits``         any load may take the last credit            liveness violated (CE4)
``as_written_entry_reuse``     cycle-2 select uses the valid bit alone      flush does not name the oldest violating
                                                                            load (CE3)
============================== ============================================ ===========================================

The second error of ``as_written_new_path`` (load result lost) was obtained
from a copy of that run in which store data is matched by age, with
``--max-errors``. It is not part of ``make model``.

5 Rules the specification must carry
====================================

5.1 New path after a squash
---------------------------

The specification lets operations of the new path reach the ports from the
squash cycle on, with reused ages. Two faults follow.

* A flush raised in cycle 2 or 3 of a store check while the squash is pending
  is ignored by the core, but the MDU still removes every bypass load of the
  flushed range, including new-path loads with reused ages (CE1). Their results
  never come.
* Store data for a new-path store goes to the oldest store without data, which
  may be an old-path store still waiting for removal (CE2).

The corrected rule is that after a squash at ``cmt_`` in cycle *c* the core
sends no operation at or younger than ``cmt_squash_age`` at ``ld*_``, ``st_`` or
``sd_`` in cycles *c* and *c* + 1. Operations of the new path start in cycle
*c* + 2, after the squash has taken effect. The ``words`` run passes with this
rule. Older operations of the surviving path may continue in cycles *c* and
*c* + 1. With this rule the exclusion of squashed store buffer entries from a
load's merge is never needed, because no load that can commit meets such an
entry.

5.2 Loads that return partial
-----------------------------

A load that returns ``partial`` is replayed by the core. If its queue entry
stays until commit, each replay holds one more entry, stale entries raise flushes
for loads that did not run ahead (CE5), and replays can take every credit. The
model uses this rule: a load whose result is ``partial`` leaves the load queue
at the end of its cycle 3, and the core gets its credit back for a load issued
in the next cycle.

5.3 Credits
-----------

Credits return as follows in the model:

* after a commit or squash at ``cmt_`` in cycle *c*, in cycle *c* + 2, one
  cycle later than the interface specification allows (section 6),
* after a flush in cycle *F*, in cycle *F* + 1, for every load of the range in
  the load queue, the load pipeline or at ``ld*_`` in cycle *F*,
* after a ``partial`` result in cycle *t*, in cycle *t* + 1.

The core gives the last free credit only to its oldest load without a result.
Without this, younger loads of the bypass stream can take every entry while the
oldest load waits, and nothing commits again (CE4).

5.4 Store check select
----------------------

The cycle-2 select must not take an entry that was written at the end of the
check's cycle 1, even though its match bit is set. A squash or flush can free an
entry at the end of cycle 1 and a new load can be written to it in the same
edge (CE3). The model keeps a per-entry mark for the cycle after the write.

5.5 Other clarifications
------------------------

The model rests on these readings, which the specification should state:

* The 127-age window counts every operation whose commit has not yet taken
  effect in the MDU, that is up to the end of cycle *c* + 1 for a commit at
  ``cmt_`` in cycle *c*. A committed flag is set only then, so an age compare
  in cycle *c* + 1 must still be valid.
* A store may commit in the cycle after its data was at ``sd_``. The model does
  not try commit in the same cycle as the data.
* The cache data of a load with neither flag includes every store drained
  before the load's cycle 1. The model takes memory's bytes in cycle 1.
* A forwarding result is matched to its load by the issue cycle, not only by
  age, because old-path and new-path loads can share an age.

6 Left out
==========

The model does not cover the items below.

* The second load port. Two loads in one cycle share the load queue write and
  are dropped by the same flush rule, but this was not run.
* More than one squash in a run, and a squash or a main-queue load together
  with partial byte cover.
* A commit of several operations in one cycle.
* Reuse of a credit returned by a commit or squash at ``cmt_`` in cycle *c*
  from cycle *c* + 1, which the interface specification allows and the block
  meets: the commit takes effect at the end of cycle *c* + 1, and a load issued
  in cycle *c* + 1 is written into the freed entry at the same edge.
* Age wrap is checked with 8 ages and a window of 2 only
  (``mutant_committed_by_age`` fails on it).
* Resets, the dependence predictor and ``pred_wait``, training, the clear sweep
  and the control port.
* Liveness for the ``lanes`` run (too slow in Rumur at that size).
* A separate model of the messages alone, with an abstract MDU, was planned
  and not written. The unexpected-message checks sit in this model instead
  (section 3).
