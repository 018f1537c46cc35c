Releases
========

A release is named by its commit, since a clone need not carry tags. The design commit is
the last one that changed a file the flow or the bench reads. The closing run is ``make
signoff`` from a clean clone of the design commit with an empty build folder, and the
release run is ``signoff run signoff/<level>.toml --release`` on that build, for each level.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Design commit
     - Closing run
     - Release run
     - Verdict
   * - 1.0
     - 9bc4692
     - ef91a3f
     - r9 (``runs/r9_closing_signoff.rst``)
     - r10 (``runs/r10_release.rst``)
     - ``SIGNOFF PASS``, 28 passed in r9 and 29 in r10, none open
   * - 1.1
     - the commit that adds this row
     - ec15030
     - r14 (``runs/r14_closing_signoff.rst``)
     - r15 (``runs/r15_release.rst``)
     - ``SIGNOFF PASS``, 28 passed in r14 and 29 in r15, none open
   * - 1.2
     - the commit that adds this row
     - f08087b
     - r19 (``runs/r19_closing_signoff.rst``), both levels
     - r20 (``runs/r20_release.rst``), both levels
     - ``SIGNOFF PASS`` for ``home_engine`` (release 1.1 rebuilt, the same final DEF) and
       ``home_engine_eco1`` (ECO 1), none open
   * - 1.3
     - the commit that adds this row
     - 2fab9b3
     - r24 (``runs/r24_closing_signoff.rst``), three levels
     - r25 (``runs/r25_release.rst``), three levels
     - ``SIGNOFF PASS`` for ``home_engine`` (1.1) and ``home_engine_eco1`` (1.2), both rebuilt
       with the same final DEFs, and ``home_engine_eco2`` (ECO 2), none open
   * - 2.0
     - the commit that adds this row
     - 5895e9a
     - r27 (``runs/r27_closing_signoff.rst``)
     - r28 (``runs/r28_release.rst``)
     - ``SIGNOFF PASS`` for ``home_engine_1g`` (the 1 GHz grade), 28 passed in r27 and
       29 in r28, none open; the released levels passed against the same lock in r26
   * - 2.1
     - the commit that adds this row
     - 57a90d9
     - r31 (``runs/r31_closing_signoff.rst``), repeated as r34 (``runs/r34_r35_repeat.rst``)
     - r32 (``runs/r32_release.rst``), repeated as r35
     - ``SIGNOFF PASS`` for ``home_engine_1g`` with the power goal (24.8 mW, at most 35),
       28 passed in r31 and r34, 29 in r32 and r35, none open; the released levels and 2.0
       passed against the same lock in r36

Release 1.1 carries the request turn, the spare cells and the findings of the review of
1.0. The commits between its design commit and its commit add run records, documents and the
hold-buffer count (``make hold-buffers``, a report on the final database); none of them
changes a step of the flow, the views or the bench. Its commit is the one that adds this
row (``git log --format=%h -S r15_release -- doc/releases.rst``), since a commit cannot
name itself.

Release 1.2 is release 1.1 with ECO 1 (doc/eco.rst), which adds ``STATUS.corrected`` from spare
cells on 1.1's routed database. Its design commit holds 1.1's RTL, flow and settings unchanged,
so that the level ``home_engine`` rebuilds 1.1, and the ECO as patches, a script and a sign-off
configuration of its own. The closing run r19 was made from a clean clone of cae7ba6, which
adds only the record of r18 to f08087b. The later commits add run records and documents.
Its commit is the one that adds its row (``git log --format=%h -S r20_release --
doc/releases.rst``).

Release 1.3 is release 1.2 with ECO 2 (doc/eco2.rst), which fixes the fault below from three
spare cells on 1.2's routed database. Its design commit holds 1.1's RTL, flow and settings and
ECO 1 unchanged, so that main rebuilds 1.1 and 1.2, and ECO 2 as patches, a script and a
sign-off configuration of its own. The closing run r24 was made from a clean clone of d8dad08,
which adds only documents to 2fab9b3; ECO 1's sign-off in it was stopped by the kernel for
want of memory and was run again alone in the same build. Every change of function since 1.3
also passes the seed regression (``make regress``) on the newest level. Its commit is the one
that adds its row (``git log --format=%h -S r25_release -- doc/releases.rst``).

Release 2.0 is the 1 GHz grade, level ``home_engine_1g``: release 1.3's function with both ECOs
folded into the RTL of record, built from synthesis to GDS at 1.000 ns in the same hub slot
(Timing plan). Its design commit holds that RTL, the locked bench of 1.3 and the grade's flow
and configuration; main no longer builds the 900 MHz levels itself, and ``make released``
rebuilds them from 2fab9b3. The closing run r27 was made from a clean clone of b836a89, which
adds only a document to 5895e9a. Its commit is the one that adds its row (``git log
--format=%h -S r28_release -- doc/releases.rst``).

Release 2.1 is the 1 GHz grade with its 34 SRAM clock pins gated, each on its port's enable
(Power plan of release 2.1): 24.8 mW at the sign-off's workload against 2.0's 104.1 mW, with
2.0's function, latencies, throughput, timing, outline, keep-out, pins and layers. Its RTL is
proved against 2.0's RTL of record (``make power-equivalence``). The RTL freeze of 2.1 is at
ad9929d, and its design commit 57a90d9 adds the flow. The closing run r31 was made from a clean
clone of ae3d73f, which adds only the design review to 57a90d9. Its commit is the one that adds
its row (``git log --format=%h -S r32_release -- doc/releases.rst``).

Fault in releases 1.1 and 1.2
-----------------------------

Releases 1.1 and 1.2 carry a fault that came with 1.1's request turn and that release 1.3
fixes (run r21, Design review M1 to M4). A multicast SEND with an empty mask, which a handler
issues for a GETX or upgrade from the only sharer of a line, is accepted at once and writes
its header into the request slot under the write pointer. While another handler's multicast
is under way, its remaining INVs then leave with the wrong line and context; with a full
request queue the head recall is lost. In silicon this hangs handlers with their lines
locked, can send an INV to a node in M, and can let a later handler grant M while a sharer
still holds S. The sign-off's bench missed it, since each of its runs uses one seed at one
clock phase; the seed regression (``make regress``) finds it on 1.2's RTL in 63 of 1,112
runs.

On silicon of 1.1 or 1.2, load the workaround image ``ucode/workaround.hex`` in place of the
shipped handlers (Integration notes, Workaround for releases 1.1 and 1.2): it never issues a
multicast with an empty mask. Release 1.0 does not carry the fault. Release 1.3 (ECO 2,
doc/eco2.rst) fixes it in hardware with three spare cells on 1.2's routed database: no
request slot is written while a multicast is under way or the request queue is full.

Building earlier releases
-------------------------

``make released`` rebuilds releases 1.1 (level ``home_engine``), 1.2 (``home_engine_eco1``)
and 1.3 (``home_engine_eco2``) from the design commit of 1.3, 2fab9b3, which holds 1.1's RTL,
flow and settings unchanged and both ECOs as patches and scripts. It writes that commit's files
to ``build/released/src`` and builds the three levels there with that commit's own make, then
checks each final DEF against closing run r24, signs each level off from the project's root so
that the sign-off compares the project's lock, and runs that level's own checks with the
released make. The sign-offs run one at a time, since two side by side ran out of memory on a
47 GB machine in r24 and r25. The bench of each level is derived from the locked bench of 1.3
by reversing the ECOs' test changes; it equals the bench of 2fab9b3 file by file. The target
needs the full history of the clone. Run r26 records its first run against today's lock.

The same target rebuilds release 2.0 (level ``home_engine_1g``) from its design commit, 5895e9a,
in ``build/released/src_2.0``, with the locked bench as it stands (2.0 took it unchanged; the
script checks that it equals 5895e9a's file by file). Its final DEF must equal r27's
(``d695d205``), and it is signed off under the name ``home_engine_1g-2.0``, since the level's
rows in ``runs/signoff.csv`` hold 2.1's figures and that name's rows hold 2.0's from r27. It is
checked with 5895e9a's own checks, the hub slot included. Run r36 records the four levels'
rebuild against today's lock; r29, the first attempt, was stopped (its record says why), and
r33 lost 2.0's sign-off when its machine was shut down.

Release 1.0 is built from its release commit: ``git checkout 9bc4692`` (tag ``v1.0``), then
``make signoff``. Release 2.1 is built by ``make signoff`` on main.
