Run 029: testbench gaps of the base
===================================

The design review left two cases of the protocol models without a directed
testbench run (M1 and M2), and run 010 left three coverage points unreached.
We added the runs, changed the testbench's frame store so that it drops what
it holds when it takes a flush, and judged the bench of commit ``aabe4f4``
on the frozen RTL (``1208f14``) with::

    tests/run_bench.sh
    signoff run signoff/rse.toml --only bench,coverage --out build/signoff_bench -j 2

One new run, ``flush_reset``, fails on the frozen RTL. It stays in the run
list, and the failure is described below so that the RTL change can be
decided on.

Run list
--------

Sign-off takes at most twelve runs, and the list already had twelve. The
``distance`` run became ``row_turn``, whose first four pictures keep its
alternating distances and scale factors, and the steps of ``reset_pending``
now run at the end of ``both_reset``. That left room for ``flush_reset``.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``test=row_turn,seed=6``
     - pictures 1920 and 1440 pixels wide (60 and 45 word columns) and 32
       rows tall, each with its own reference distance and scale factor, then
       a 224 by 128 picture whose reference trails the window side
   * - ``test=flush_reset,seed=10``
     - eight core resets in three close groups, with the frame store holding
       back its acknowledges and answers
   * - ``test=both_reset,seed=9,...``
     - the twelve steps of both resets, then the six steps of each reset with
       transfers pending

The frame store
---------------

The interface specification (Frame store refill) makes the frame store drop
every response it still holds when it takes a flush, earlier acknowledges
included. The bench's frame store now does so in every run. From the edge
that takes the flush it offers only that flush's acknowledge, so it
withdraws a beat that was on offer. Withdrawing it breaks the hold rule of
the interface's conventions, but it is the only reading of the two rules
under which nothing from before the flush can follow it. After a core reset the frame store takes the new flush
up to 24 cycles late (150 in ``core_reset``), so that older answers still
reach the engine and are dropped there. In ``tests/run_bench.sh``,
``core_reset`` now counts 114 such beats, against 842 when the frame store
answered everything in order. The
first request after a reset must also carry tag 0.

Back-to-back core resets (M1)
-----------------------------

``flush_reset`` first follows the directed case of the protocol models. A
core reset comes while the frame store holds a refill answer, the frame store
takes the flush and holds its acknowledge, a second reset comes while the
engine waits for it, and a third comes after the engine's first refill
request, whose answer is held. Each flush must find something to drop, and
every window served afterwards is checked against the reference model. This
part passes.

The run then holds the acknowledge of one more flush, resets the core again,
and keeps ``fs_req_ready`` low while the engine's new flush waits on the
request port. The frame store still holds the older acknowledge and, as the
interface allows, sends it before it takes the new flush. It then takes the
flush and holds that flush's own acknowledge until the engine has restarted
both decoder streams. The engine may take an acknowledge only after its own
flush has been sent, and may issue no other request until that acknowledge
has arrived (interface specification, Frame store refill, and the decisions
of the protocol models). The frozen RTL does neither::

    core reset, the earlier acknowledge sent before the new flush is taken at 6500.946 ns
    acknowledge of the earlier flush sent at cycle 9195, the new flush waiting on the request port
    ERROR 8999.628 ns: refill request (tag 1, column 0, rows 0 to 7) taken at cycle 12693,
      before the acknowledge of the flush taken at cycle 9217; 1 acknowledges of flushes
      from before the last core reset were sent since that reset

At about cycle 9195 the ports carried ``fs_tvalid`` 1, ``fs_tuser`` 1,
``fs_tlast`` 1 and ``fs_tid`` 0, while ``fs_req_valid`` and
``fs_req_flush`` were 1 with ``fs_req_tag`` 0 and ``fs_req_ready`` 0. The
flush was taken at cycle 9217, and from cycle 12693 the engine sent refill
requests with tags 1 to 8 while its own acknowledge was still held.

The last part does the same twice with the refill answers held as well.
After the second of these resets the frame store sends the earlier
acknowledge and then, from cycle 19165 and still before it takes the new
flush, the answers to the requests of the run before the reset. The engine
takes the tag-1 answer of the old run as the answer to its own tag-1 request
(column 0, rows 0 to 7) and writes it into the reference banks::

    ERROR 14144.841 ns: window (0, 0) at pair 0 block row 0 of picture 182 beat 0:
      error 0 rows 5 last 0 data differs, expected rows 5 last 0

So the fault corrupts window data, which is the M1 case of the protocol
models in the RTL's own timing. Reading ``ref_fill``, the wait for the
acknowledge starts when the flush enters the request output buffer at the
north pins, not when the frame store takes it, and any beat with
``fs_tuser`` 1 and tag 0 ends it. The message model sends a request in one
step, so it has no such window.

Row turns at 1920 and 1440 pixels (M2)
--------------------------------------

At each of the last four pairs of a block row and the first four of the
next, ``row_turn`` asks for one window across each two adjacent columns held,
and one across the last column held and the column ahead (an error beat
where that column lies past the row's end). Every window is checked against
the reference model, which sees any column of the next block row written
into a slot still in use. The run requires such windows on both sides of the
turn of every picture. It passes, with 214 windows across a turn and 2,418
windows in all.

Coverage points
---------------

Run 010 left three points unreached, which ``coverage/uncovered.txt`` of run
028 lists at ``rtl/src_ring.sv`` lines 225 and 315 and ``rtl/ref_fill.sv``
line 721.

The refill's move of a resident column to the next block row with fewer rows
loaded than the top of its new band (``ref_fill.sv`` 721) needs the window
side a whole band ahead of the reference. Done tokens need no hints, so in
the last picture of ``row_turn`` the encoder passes the pairs of block rows 0
to 5 without hints or windows while the sibling stops at 40 rows. The window
side then enters block row 6, whose band starts at row 56. A coverage build
of the bench (commit ``0a831e5``) showed the point reached 5 times in
``row_turn``, and sign-off's coverage counts it covered.

The two source ring points are excluded in ``signoff/rse.toml``, because no
legal luma stream reaches them. A start of picture inside an open row
(``src_ring.sv`` 225) needs a picture to begin inside a row, but every row
ends with its ``luma_tlast`` beat, a lone decoder reset puts its abort entry
into the FIFO ahead of any new beat and that entry closes the row, and a core
reset clears the open row and drops luma up to a start of picture. A start
beat that is also the last beat of its row (``src_ring.sv`` 315) needs a row
of one beat, but a row is W / 8 beats with W at least 64.

Checks seen to fail
-------------------

Each new check was made to fail once on the bench of commit ``aabe4f4``,
either with a plusarg that breaks the stimulus or with a changed expectation
in a copy of the bench that was built apart and not committed.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - no refill request before the flush acknowledge, and windows right
       after back-to-back resets
     - the frozen RTL in ``flush_reset``
     - fails, as above
   * - each flush of the first part finds something to drop
     - ``+fs_keep_on_flush``, a frame store that answers in order as the
       interface first stood
     - fails three times, then on the watchdog
   * - the earlier acknowledge is sent before the new flush is taken
     - copy whose frame store ignores its request block
     - fails
   * - first request after a reset is a flush with tag 0
     - copy that expects tag 1
     - fails at every reset
   * - windows across two columns on both sides of every turn
     - ``+turn_pairs=0``
     - fails for each of the five pictures
   * - turn windows against the reference model
     - copy that expects each turn window one row lower
     - fails at the first, window (1706, 0) at pair 56 of picture 102
   * - the window side leads the reference by a whole band
     - ``+trail_rows=128``
     - fails twice

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (run 028, whole sign-off)
     - after
   * - bench runs passing
     - 12 of 12
     - 11 of 12, ``flush_reset`` fails
   * - simulation time of all runs, sign-off's build
     - 18.7 s
     - 26.2 s
   * - workload figures
     - first row 7 cycles, 7.000 cycles a window, 5 lanes
     - the same
   * - coverage, lines
     - 99.629% (1,343 of 1,348)
     - not judged, a run fails; 100% (1,346 of 1,346) without ``flush_reset``
   * - coverage, branches
     - 99.467% (560 of 563)
     - not judged, a run fails; 100% (560 of 560) without ``flush_reset``
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - not run

Sign-off's verdict on ``--only bench,coverage`` is SIGNOFF FAIL. Bench fails
on ``flush_reset`` (15 of 16 items pass), and coverage ends in error because
that run does not pass. The coverage figures beside it come from the same
command on a copy of the configuration whose run list leaves out
``flush_reset`` (``signoff run build/scratch/rse.toml --only bench,coverage
-j 2``, not committed), where bench and coverage pass and the three
exclusions match 1, 1 and 2 points.

Not run: the mutants, which need every run to pass and took 51 minutes at
``-j 8`` in run 028, and the gate-level runs. So whether the changed run list
still catches the mutants of run 028 is not known. The exclusions rest on
reasoning from the RTL and the interface specification, not on a proof.

Refill correction and the changed flush_reset
---------------------------------------------

The fault that ``flush_reset`` found lay in ``ref_fill``. The engine began
to wait for its flush's acknowledge as soon as the flush entered the request
output buffer, so an acknowledge held from before a core reset, sent while
the new flush still waited on the request port with ``fs_req_ready`` low,
ended the wait. The engine then asked for refills before its own
acknowledge and could write an answer from before the reset into the
reference window.

Commit ``92e9b71`` corrects the design at the cause. The wait now starts at
the edge where the frame store takes the flush, and every beat that crossed
the pins up to that edge, including those still in the engine's input
buffer, is dropped. This matches the interface specification (Frame store
refill), under which nothing that the frame store sent before taking the
flush can belong to it.

On the corrected RTL the last part of ``flush_reset`` ended on the watchdog
(no progress for 40,000 cycles after cycle 14222). That part held the new
flush's own acknowledge and then waited for refill requests, which only the
faulty engine sends before its acknowledge, so the stimulus had been written
around the fault. Its second early acknowledge also needed an acknowledge
from before the reset with refill answers behind it, which the frame store
can only hold when the engine has asked for refills before its own
acknowledge. Since the frame store drops all it holds
when it takes a flush, answers from before a reset can reach the engine
after it only while the new flush waits on the port. We rewrote that part
around this case, and left the first part and the first early acknowledge
as they were. The new part has three core resets:

.. list-table::
   :header-rows: 1

   * - reset
     - stimulus
     - checked
   * - 1
     - refill answers held during normal operation, the request port closed
       at the reset, all held answers sent while the flush waits
     - beats were sent and the flush was still waiting
   * - 2
     - the same, but the port opens after the first three beats, so the
       flush is taken while answers are being sent
     - the flush found answers left to drop
   * - 3
     - acknowledge of the flush before held, the port opened as it is
       offered, with the frame store's ready rate at 100%
     - the acknowledge crossed exactly one edge before the flush was taken

After each reset the new flush's own acknowledge is held until 300 cycles
after both decoder streams have restarted, so the check that no refill
request goes out before it has room to fire. Every window served is still
checked against the reference model. The third reset is the case for which
the engine counts the beats that crossed up to the take edge. Without that
count (a copy of the corrected RTL that ignores it), the run fails there::

    acknowledge of the earlier flush sent at cycle 28111, the new flush taken at cycle 28112
    ERROR 22650.714 ns: refill request (tag 1, column 0, rows 0 to 7) taken at cycle 31947,
      before the acknowledge of the flush taken at cycle 28112; 1 acknowledges of flushes
      from before the last core reset were sent since that reset

The run still catches the original fault. We built the bench of this
change on a copy of the tree whose ``rtl/ref_fill.sv`` was taken from the
parent of ``92e9b71`` (``git show 92e9b71^:rtl/ref_fill.sv``) and ran
``tests/run_bench.sh flush_reset`` there. It fails twice, at the first early
acknowledge as before (refill request at cycle 12693, flush taken at cycle
9217) and at the third reset of the new part (refill request at cycle
31898, flush taken at cycle 28077). The first two resets of the new part
pass on the frozen RTL too, because held data beats carry ``fs_tuser`` 0 and
never end the wait there.

The new checks were made to fail on copies of the bench of this change
(commits ``9bd38d4`` and ``6cd7c22``), each changed as below, built apart and
not committed.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - answers from before the reset are sent while the new flush waits
     - copy that releases the held answers only once the flush is taken
     - fails at both resets (10830.975 ns and 15326.035 ns)
   * - the new flush still waits once the held answers are sent
     - copy whose request port stays open at these resets
     - fails at 10846.573 ns, then on the watchdog
   * - the second flush is taken with answers left to drop
     - copy that sends every held answer at the second reset as well
     - fails at 15696.133 ns
   * - the earlier acknowledge crosses exactly one edge before the take
     - copy that opens the port one edge later
     - fails, acknowledge at cycle 28072 and flush taken at cycle 28074
   * - no refill request before the flush's own acknowledge, third reset
     - corrected RTL without the count of crossed beats
     - fails at cycle 31947, as above

The figures below come from ``tests/run_bench.sh`` and from
``signoff run signoff/rse.toml --only bench,coverage -j 2 --out
build/signoff_bench`` on this change (bench of commit ``6cd7c22``, RTL of
``92e9b71``). The before column is the bench of ``aabe4f4`` on the frozen RTL,
as in the results above, except for the first row, which is that bench on
the corrected RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``flush_reset``, corrected RTL
     - fails on the watchdog after cycle 14222
     - passes, 10 core resets, 1,435 windows served, 19 responses dropped
       by a flush, 476 beats from before a reset
   * - ``flush_reset``, frozen RTL
     - fails at cycle 12693, then with window data from before the reset
     - fails at cycles 12693 and 31898
   * - bench runs passing
     - 11 of 12
     - 12 of 12
   * - workload figures
     - first row 7 cycles, 7.000 cycles a window, 5 lanes
     - the same
   * - sign-off bench
     - FAIL, 15 of 16 items
     - PASS, 16 of 16 items
   * - coverage, lines
     - not judged
     - 100% (1,351 of 1,351)
   * - coverage, branches
     - not judged
     - 100% (563 of 563)

Sign-off's verdict on ``--only bench,coverage`` is SIGNOFF PARTIAL, which
names the checks not run. Both checks that ran pass, the three coverage
exclusions match 1, 2 and 1 points, and the runs simulated for 22.9 s. An
earlier attempt of the same command ended in error, because the bench's
C++ compile stopped with make's error 1 and no compiler message. The cause
was not found, and the same command passed when run again on the same
files.

Some weaknesses remain. The first two resets of the new part pass on the
frozen RTL as well, since the frozen engine also drops data beats while it
waits, and the window corruption that the old last part showed on the frozen
RTL is no longer produced. With an engine that asks for nothing before its
acknowledge, the frame store never holds an older acknowledge together with
older data. The third reset puts only the acknowledge in flight at the take
edge, never that acknowledge behind several data beats. Each case runs at
one seed. The mutants and the gate-level runs were not run.
