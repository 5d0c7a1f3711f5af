.. ============================================================================
.. 016-hold-mend-eco-reroute.rst : hold mending and the ECO stage, trials
.. ============================================================================

==============================================================
Run 016: hold mending by path and a rerouting ECO stage (trials)
==============================================================

Four trials on run 014's databases, each in a scratch folder of its own
with a copy of the flow, decided the changes of commits 56ea2ff,
8639cc2 and 7f449a4. None of them was signed off; the release run (run
017) built 8639cc2 from an empty build folder.

1 Causes
========

- Hold at global route: in run 015's trial the ``st_addr[35]`` captures into
  the store address entries kept -14.8 ps at FF. The input buffer's net
  had negative setup slack, so the hold guard held it, and the port-capture
  split ran only in the clock tree stage, where the net still had slack.
- Hold at sign-off of run 014: the ``ld0_addr[10]`` capture into
  ``u_load_queue.entry_addr[118]`` kept -7.4 ps at FF. Its D pin had 33 ps
  of setup slack, under the guard of 40 ps, so the endpoint mend of the ECO
  stage left it, although the port side of its input mux had hundreds.
- The ECO stage's GDS failed DRC (13,989 V1.M2.EN.2 markers). The DEF of
  the routed database has 111,947 patch rectangles (``RECT``) in its nets,
  and the DEF of the ECO stage's database none. A probe of the streamed ECO
  GDS at the net ``_00001_`` found its vias and wires where the DEF puts
  them, with no M2 patch, which the router's own check did not flag. At
  that net the via stacks (``( x y ) VIA23 VIA12``) streamed as the DEF
  places them. The first guess was that the router drops the patches of
  the nets that it reads back from the database.
- The ECO stage's setup repair with buffering and cloning took run 014 from
  -15.3 to -42.2 ps after its route.

2 Changes
=========

- ``mend_hold_paths`` (flow/hold_guard.tcl) puts a hold buffer on the load
  pin of the failing path nearest its endpoint whose setup slack is at least
  the guard (40 ps), one pin a round, and lists the paths that have none.
  Global route runs it after the guarded hold repair, up to 8 ps of slack,
  and the ECO stage up to 5 ps.
- Global route splits the port captures before hold repair, as the clock
  tree stage does, and repairs slew again after hold repair.
- The ECO stage of commit 56ea2ff repairs setup by sizing and pin swaps
  only, at a margin of 10 ps, destroys the wires of every signal net and
  routes them again from their guides (against the first guess above), and
  then repairs setup by threshold-voltage swaps alone (flow/eco_vt_swap.tcl
  of that commit), which need no new route. The swap checks that no cell
  moved or changed its outline, that no net changed its pins, and that each
  new master is the same cell in the other threshold voltage.
- ``make finish``, ``make signoff`` and ``make views`` took the ECO stage's
  database again (``ECO=1``) in commit 56ea2ff, and the routed database
  (``ECO=0``) once more in commit 8639cc2, after the ECO trial below.

3 Trials
========

Global route on run 014's clock tree database, 8 threads:

=============================== ==================== ==================== ====================
Figure, global route            Run 014              Run 015 (trial)      Run 016 (trial)
=============================== ==================== ==================== ====================
setup WNS at SS                 -24.8 ps             -24.5 ps             -24.5 ps
setup TNS at SS                 -0.23 ns             -0.34 ns             -0.36 ns
hold WNS at FF                  -7.5 ps, 1 endpoint  -14.8 ps             +13.5 ps
hold WNS at SS                  +9.1 ps              -9.7 ps              +16.2 ps
port-capture branches           none at this stage   none at this stage   29, 244 registers
hold buffers inserted           2,105                2,093                2,094 + 2 mended
pins over 320 ps (estimate)     not reported         43                   72, all but one D pins
=============================== ==================== ==================== ====================

The mend put two buffers on ``_48068_/A``, the mux input in front of
``entry_addr[118]``, at 570 and 542 ps of setup slack. The 72 slew misses
came after setup and hold repair; the stage now repairs slew once more
after them, which this trial did not run.

ECO stage on run 014's routed database, 7 threads, before the 10 ps margin
and the threshold-voltage swap were added:

- before repair, on its own extraction: setup -15.3 ps, hold -10.9 ps at FF;
- 17 scan-enable nets split onto 268 buffers, 25 slew misses repaired with
  37 buffers;
- setup by sizing alone: 19 cells resized (16 up, 3 to LVT) and 31 pin
  swaps took setup to -0.8 ps on the parasitics of before the route;
- hold mended with 91 buffers in three rounds, none left;
- 538 nets changed, and all 51,204 signal nets were routed again.

The route wrote every net again with no patch rectangle (the DEF that
the finish stage wrote from the stage's database, 4 threads, has none in
its nets), so the first guess was wrong. The cause is extraction: the stage
extracts parasitics after its route and writes its database after that.
Run 014's routed database, read and written to DEF in one OpenROAD process
with ``extract_parasitics`` between the two writes, had 111,192 patch
rectangles in its nets before extraction and none after, with 47,248 via
stacks in their place. The process apart that extracts the routed database
for the ECO stage (flow/eco_extract.tcl) already said as much. This GDS
was not run through DRC.

After the route, on its own extraction: setup -28.8 ps (TNS -0.15 ns),
hold +0.9 ps at FF and +1.9 ps at SS, no router violation. The worst path,
``u_load_check1.search_match[25]`` to ``fwd1_hit``, has the same cells as
at sign-off of run 014 and arrives 12.0 ps later (1,478.2 against
1,466.2 ps): the new route of its nets alone cost that. The -0.8 ps read
before the route was not real, since the nets that the stage had changed
had lost their extracted parasitics and were timed with no wire. The path
is 22 cells deep after its register, with a chain of six AND5x1 in the
load check's cycle-2 select as synthesis mapped it, all of them LVT, so
neither sizing nor a swap of threshold voltage shortens it much.

The threshold-voltage swap, run alone on run 014's routed database and its
extraction (3 threads), swapped 5 cells and left setup at -15.3 ps: the
cells of the worst paths are already LVT. Its check, given a database in
which one BUFx2 had been resized to BUFx4 after the swap, stopped with
"hold17252 moved or changed its outline in the swap".

The ECO stage of commit 7f449a4 (database written before extraction, only
changed and scan-enable nets routed again, no swap) ran on run 014's routed
database, 7 threads:

- sizing at the 10 ps margin resized 47 cells (41 up, 6 to LVT) with 68 pin
  swaps and read +9.2 ps before the route; hold was mended with 91 buffers;
- 687 nets changed, 291 changed nets and 121 scan-enable nets were routed
  again, in one round, with no router violation;
- after the route, on its own extraction: setup -24.0 ps (TNS -0.08 ns,
  from -0.09 ns), hold +2.0 ps at FF and +3.7 ps at SS;
- the finish stage's DEF of it has 111,639 patch rectangles in its nets,
  and ``signoff run --only drc,lvs`` on its GDS passed both (DRC on 46 of
  the die's 228 windows, as the command draws them).

So the stage's GDS is clean again, but its repairs still cost setup on the
worst path. Its AND5x1 in the chain became AND5x2, which loaded the stages
before it more, and the AOI22x1 near the end, at 9 loads and 202 ps of
slew, stayed as it was: the +9.2 ps before the route was read with the
changed nets' extracted parasitics gone.

4 Decision
==========

The trials were not signed off. Since the stage's full route cost more
slack than its repairs won, ``ECO=0`` is the default again (commit
8639cc2), and the release run runs the stage of that commit for its record
only. After the release commit the stage went back to routing only the
changed nets and the scan-enable nets, writes its database before it
extracts, and lost the threshold-voltage swap, which had swapped 5 cells
for no gain and would have needed its database written after extraction.
The last trial above shows the stage's GDS clean with that change. The
stage stays out of the default until its repairs are timed on parasitics
that cover the nets they change.
