Protocol models
===============

The token rules are checked in two Murphi models in ``model/``, run by
``make -C model model`` with rumur (two threads, C compiled with
``-O2 -mcx16``). A run fails on a failed assertion, a state without progress,
a liveness property that cannot be reached again, or a run longer than five
minutes. The models were written from *Row-synchronization engine: interface* and the plan's
sections on the memories and the window path, before the RTL of
``token_throttle``, ``ref_fill`` and ``win_sched``.

Both models shrink the picture the same way. One model row stands for a
16-row block row, so a window is two rows tall and the band of block row
``b`` is rows ``b - 1`` to ``b + 1``. The range floor of 16 rows becomes one
row, so a block row is served once ``P >= b + 2`` or all rows are present.
Each column reach of three word columns becomes one, so the window holds
columns ``p - 1`` to ``p + 1`` and the column ahead ``p + 2``, in four slots
instead of eight. A picture is three rows tall.

Message model
-------------

``messages.m`` has one rule for each message or step, with the decoder, the
sibling core, the frame store and the encoder as free-running senders.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - size and behaviour in the model
   * - luma
     - two beats a row, a one-entry crossing FIFO, a source ring of two slots
       (3 mod 2 is not 0, so slots carry across pictures as in the ring of
       19), picture numbers modulo 6
   * - released rows
     - absolute (picture, rows) tokens, taken at once outside reset and
       offered again after a core reset
   * - sibling
     - absolute (picture, rows) tokens; the sibling works on odd pictures and
       keeps within one picture of the decoder
   * - refill
     - two requests outstanding, up to three rows each, one beat a row, tags
       modulo 2, in-order answers from a frame store holding up to three
       requests, the flush and its acknowledge after every core reset
   * - window side
     - two word columns, four slots (column, band, rows loaded, rows asked),
       the rules of 'Window requests' in their order, one request at a time,
       ``enc_done`` only with the queue empty
   * - resets
     - run 0 none; run 1 one lone core reset at any point, and a second one
       at any point before the engine takes its first refill beat after the
       first; run 2 one lone decoder reset

Data carry symbolic tags: a luma beat its picture, row and beat, a refill
beat its picture, column and row. The checks are:

- ownership: a ring slot is written only when free and freed only for rows
  that the encoder itself released; refill rows go only past the rows loaded;
- data: every beat written into the ring has the picture, row and beat that
  the packer expects, every refill word the picture and column of its slot,
  and every served window only loaded rows of the reference picture;
- order: refill beats answer the oldest request with its tag and length, rows
  load in order, tokens never move back, refills ask only for reported rows;
- progress: no state without progress, and from every state the request
  queue empties, the picture ends and the flush is acknowledged.

G-stage model
-------------

``gstage.m`` fires one rule per clock edge, with the inputs of that edge
(a request of one of four kinds or none, a sibling token for one more row, a
refill word, a done token) chosen freely. The readiness compare and grant read
the registers of the cycle: the sibling count taken at the previous edge and
the slot table. A grant may be made in the cycle of the previous window's last
beat. One lane reads a window in two beats, each beat reading the column banks
of ``c0`` and ``c1``. A refill word waits in a register while its bank is
read, and after ``WAITMAX`` (4) cycles takes its bank and holds the beat for
one cycle. Rows loaded count up at the edge that writes the word. The request
queue holds two requests, so a waiting request holds up the one behind it.
Words still due for a slot that the done token gives up are dropped. Three
word columns are used, so the model passes a block-row turn with the column
ahead taken from the next block row.

Results
-------

.. list-table:: ``make -C model model``, rumur 2025.02.02, two threads, 231 s in all
   :header-rows: 1

   * - run
     - result
     - states
     - time
   * - ``messages``, run 0 (no reset)
     - no error
     - 329,192
     - 6 s
   * - ``messages``, run 1 (core resets)
     - no error
     - 10,252,193
     - 192 s
   * - ``messages``, run 2 (decoder reset)
     - no error
     - 871,016
     - 16 s
   * - ``gstage``
     - no error
     - 66,906
     - 3 s

Most of the time of run 1 goes to the liveness pass after the search. The
message model first had three word columns and two requests in the queue; at
that size it passed 50 million states in five minutes without finishing, so
it was cut to two columns and one request, and the encoder was made to ask
at least one window for every pair.

What the models found
---------------------

Back-to-back core resets (interface, 'Frame store refill'). The engine ends
its flush at the first acknowledge, and its tags start at 0 after every reset,
so an acknowledge cannot tell which flush it answers. Trace of the message
model as written: the flush sent at start-up (tag 0) is still unanswered when
a core reset comes. The new flush (tag 0) is ended by the old acknowledge, a
refill request with tag 1 is sent, and a second core reset comes. Its flush
is ended by the acknowledge of the previous flush, and the stale answer to the
tag-1 request then arrives while the engine waits for data of its own tag-1
request, which it would take. The engine has no state that survives the reset,
so it cannot tell the two runs apart. The model takes the fix that the frame
store, when it takes a flush, drops everything it still holds for the engine,
earlier flushes included, and then offers nothing but that flush's acknowledge
(``FLUSH_DROPS``). A beat that it offers at the edge that takes the flush may
be withdrawn, and the engine drops it either way. A rule that no core reset
may start while a flush waits for its acknowledge would also do.

Slot address map (plan, 'Memories'). The address ``((y mod 96) / 6) x 4 +
(x / 64) mod 4`` with column bank ``(x / 32) mod 2`` puts word column ``c`` in
slot ``c mod 8``. The column ahead that wraps into the next block row (fix
R13) then falls on a slot still in use whenever ``Wc`` is not a multiple of 8.
At W = 1920 (``Wc`` = 60) and ``p`` = 56 the column ahead is column 0 of the
next block row, and its slot 0 holds column 56, the current pair, so refill
writes overwrite rows that windows read. The G-stage model with
``MAP_PLAN`` = true fails at the first wrap. The model counts word columns on
across block rows and pictures (``n = b x Wc + c``) and uses slot ``n mod 8``
and column bank ``n mod 2``, so the eight columns held fall in eight
different slots. The design keeps slot ``c mod 8`` and loads a column of the
next block row only into a slot that no column of the current block row holds
(interface, 'Reference window').

Columns taken ahead from the next block row (interface, 'Reference window').
The text names one column ahead, ``p + 4`` or ``p + 4 - Wc``. Read that way,
the next block row's columns taken at earlier pairs are given up again at the
next pair and refilled, so the row turn waits as in R13. The G-stage model
found a second effect: a slot given up and taken again for the same column
and band while a refill word is still due counts that old word as its first
row ("refill rows out of order"). The models hold columns 0 to ``p + 4 - Wc``
of the next block row (the design only those whose slots are free), and give
each outstanding refill request a bit that is cleared when its slot is given
up. The message model also showed that
matching old words by picture number fails once the number wraps while an
answer is held, which the same bit prevents.

Decisions
---------

- The decoder-side ingress marks the first beat accepted after a row's last
  beat or after a decoder reset. The packer starts a row again at such a beat,
  so a partial row kept in the crossing FIFO is dropped.
- The configuration of a picture is queued when its row 0 is committed, so a
  row 0 sent again after a decoder reset does not queue it twice.
- The engine takes an acknowledge only after its own flush has been sent.
  Before that every beat is dropped, acknowledges too.
- Slots are cleared when a configuration is applied, and an acknowledge that
  arrives with no flush waiting is dropped.
- Refills go to the lowest slot that needs rows, resident slots first.
- The encoder asks at least one window for every block pair. Without that,
  a refill answer could stay due over several pictures and the message model
  did not finish in five minutes.
- A flush whose frame store is full waits. With ``FLUSH_DROPS`` the flush
  is always taken, because it replaces what the frame store holds.

Left out
--------

The message model leaves out the record stream, configuration packets, hints
and the rule that, after a core reset, drops the stream that is behind. The
configuration rides on the luma start of picture instead. It leaves out
pictures without reference (rule 1), the second and third columns of
reach (so rule 3 never fires there), two requests in the queue at once, two
beats per refill row and tags wider than one bit. The G-stage model leaves
out the output buffer credits, more than one lane and the row banks, window
lengths other than two beats and the 16-cycle wait at full length, and
covers one picture, which starts again from reset. Its slot map, slot
``n mod 8``, is not the design's, and the message model gives a new column the
lowest free slot. Neither model has a reset during a reset or resets of both
domains together. The liveness properties hold only where no reset remains in
the run, because a reset empties every queue.

The ports give the encoder no picture number for source blocks, so after a
core reset it cannot tell which picture the engine starts again with. The
model lets the encoder learn it from the configuration that the window side
applies, which has no port behind it. In the design the system must tell the
encoder.

Seeded faults
-------------

Each fault was put into a scratch copy and the checker found it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - counterexample
   * - no ``FLUSH_DROPS`` (interface as written), message model run 1
     - flush ended by an older acknowledge after two core resets, as above
       ("refill beat with no request outstanding"), 3,220 states
   * - no flush after a core reset, message model run 1
     - a refill request, a core reset, and the old answer arrives with no
       request outstanding, 481 states
   * - slot from column alone (``MAP_PLAN``), G-stage model
     - first wrap of the column ahead takes the slot of column 0 ("slot taken
       while its column is still held"), 2 states
   * - grant without checking rows loaded, G-stage model
     - window read of a word never written, 542 states
   * - rows loaded counted when a word arrives, not when it is written
     - window granted while its last row waits for its bank behind the
       previous window, 34,661 states. At ``WAITMAX`` = 2 the forced write
       always came first and the fault was not seen, so the model uses 4.

Directed tests
--------------

Each counterexample becomes a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - test
     - description
   * - back-to-back core resets
     - the frame store holds the flush acknowledge and a refill answer; a core
       reset comes while the engine waits for the acknowledge, then another
       after its first refill request; every window served afterwards holds
       the right rows
   * - row turn at W = 1920
     - two pictures at ``Wc`` = 60, windows over two columns at the last four
       pairs of a block row and the first pairs of the next; also at
       W = 1440 (odd ``Wc``) and W = 224 (``Wc`` below 8)
   * - done with refill due
     - the frame store delays an answer until after the ``enc_done`` that
       gives up its column; no word of it may count for the new column
   * - refill behind windows
     - back-to-back windows on one column bank while the last row of the next
       window waits for that bank; the word is written after 16 cycles, one
       bubble, and the window carries the new row
   * - grant after write
     - a window whose last row is written in the cycle before the G stage
       judges it, and one in the same cycle (must wait one cycle)
   * - decoder reset mid-row
     - a lone decoder reset with the first beats of a row in the crossing
       FIFO, for row 0 and for a later row; the ring holds each row once
   * - core reset mid-refill
     - a core reset after half of a refill answer; the other half and older
       answers are dropped until the flush acknowledge
   * - sibling idle after reset
     - the sibling has finished the reference picture before a core reset;
       its token offered again lets the windows be served
