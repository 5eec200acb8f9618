Row-synchronization engine: specification
=========================================

The row-synchronization engine ``rse`` sits between the source decoder and one
encoder core of the transcoder. It keeps the decoded luma of the picture being
encoded in a source ring and the part of the previous picture that the encoder
searches in a reference window. From these it serves the encoder three things:
16 by 16 source blocks, motion hints for each block, and 32 by 32 reference
windows on request.

What may be served is decided by tokens. Decoded-row tokens tell the engine
which source rows exist. The sibling core builds the reference picture while
we encode, and its reconstructed-row tokens tell the engine which reference
rows exist. A window is served only when all its rows are present, and while
the reference lags, the vertical search range shrinks from 40 rows toward a
floor of 16, below which hints and windows wait.

The engine is one hardened level with the top module ``rse``, implemented
flat. Both revisions, the base and the final drop, are built from the same
scripts and judged against the same limits. Every port, record and rule seen
at the boundary is given in *Row-synchronization engine: interface*, which
this page refers to as the interface specification. This page describes how
the engine meets it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 14 42

   * - clock
     - port
     - frequency
     - period
     - domain
   * - core clock
     - ``clk``
     - 1.41 GHz
     - 709.2 ps
     - everything except the decoder intake
   * - decoder clock
     - ``dec_clk``
     - 1.1 GHz
     - 909.0 ps
     - luma and record intake, write side of the crossing FIFOs

The two clocks are asynchronous to each other. ``clk`` comes from the encoder
core's clock spine and enters at the southwest corner. Its insertion delay must
stay within 380 ps at SS so that it balances with that core, with at most
60 ps of skew. ``dec_clk`` enters on the west edge beside the decoder streams.

Resets
~~~~~~

The engine has two active-low reset inputs, ``rst_n`` for the core and
``dec_rst_n`` for the decoder side. Each input passes through a reset
synchronizer (``reset_sync``) in every domain that it reaches. The synchronizer
is two plain flops that sample the inverted input, so assertion and release
are both synchronized and no register sees a reset change inside its setup
window. ``rst_n`` reaches both domains, and ``dec_rst_n`` reaches only the
``dec_clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 58

   * - synchronized reset
     - input
     - domain
     - clears
   * - ``core_rst``
     - ``rst_n``
     - ``clk``
     - all core state, including the read side of both crossing FIFOs
   * - ``core_rst_dec``
     - ``rst_n``
     - ``dec_clk``
     - the decoder intake, its input registers and the write side of both
       crossing FIFOs
   * - ``dec_rst``
     - ``dec_rst_n``
     - ``dec_clk``
     - the intake's handshake state only, and holds ``luma_tready`` and
       ``mv_ready`` at 0

Every functional flop resets synchronously, because the kit has no scan flop
with an asynchronous reset and every functional flop is a scan flop. Pure data
registers, such as the output buffer and pipeline data, have no reset. A
synchronous reset acts only at the next edge, so every valid and ready output
is also forced to 0 combinationally by its domain's synchronized reset
(``luma_tready`` and ``mv_ready`` by ``dec_rst`` or ``core_rst_dec``), and
the clock gate of every register with a reset is enabled during reset, so
that the register sees the reset edge. The ports' valid, ready and payload
gating takes ``core_rst`` itself, so every port closes and opens on the same
edge as the logic behind it. Copies of the reset with synchronizers of their
own, placed beside the pins, could release an edge before ``core_rst`` and let
a port take a transfer that the logic behind it then dropped, and a copy's
second flop fed from ``core_rst``'s first flop would break the rule that a
synchronizer's first flop feeds only its second.
With ``test_mode`` at 1 the synchronizer output follows the
input directly, so that scan controls the reset. The synchronizer flops are the
only flops left out of the scan chains.

Because of the two synchronizer flops, a port can still transfer at the first
two edges of its clock after its reset input falls, or at the first three when
the input falls inside the setup window of an edge. It can transfer again from
the third edge after the input rises, or the fourth in the same case.

A lone decoder reset keeps every luma beat and record that was accepted. The
input registers and both crossing FIFOs are cleared only by ``core_rst_dec``,
so nothing that was handed over is lost. After the reset the intake writes one
abort entry into the luma FIFO before it accepts a new beat. When the source
ring reads it, the ring drops the words of the row in progress and keeps every
committed row. The decoder then resumes luma at the start of the first row
whose last beat it did not see accepted, and records at the first record that
was not accepted. Counts, the source ring and the vector store are untouched.

A lone core reset clears all core state, the crossing FIFOs and the decoder
intake, so the engine has lost its place in both decoder streams. It drops
luma up to the next start of picture and records up to the next configuration
packet. Both carry a picture number (``luma_tuser[8:1]`` on the start beat,
and ``pic`` in the packet). The stream that reaches its start first is held
there until the other has reached its own. When the two picture numbers
differ, the stream that is behind is dropped up to its next start, and this
repeats until they agree. This alignment state lives in the core domain, so a
lone decoder reset during it changes nothing. The sibling and the encoder
offer their latest tokens again, which carry absolute rows and a picture
number, so no count is lost. Before any refill the engine sends a flush
request to the frame store and drops every refill beat until the flush
acknowledge, as given under Frame store refill below.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset input must stay low for at least 16 cycles of the slower running
clock. In ``func`` that is 16 cycles of ``dec_clk``, 16 x 909 ps = 14.54 ns,
which the interface specification rounds up to 14.6 ns. In ``shift`` both
clocks run at 4.0 ns, so the length is 64 ns.

The length has to cover three things in each domain:

- the synchronizer, which asserts its output two edges after the input falls,
  or three when the input falls inside an edge's setup window;
- the synchronous clear of every flop, one edge later;
- the crossing FIFOs, whose pointer copies must settle while the other side is
  still in reset.

A Gray-coded pointer changes in several bits at once when it is cleared, so a
synchronizer can briefly see a false value. The write pointers are cleared only
by ``core_rst_dec`` and the read pointers by ``core_rst``. Both come from
``rst_n``, so each side is in reset from two or three of its edges after
``rst_n`` falls until two or three of its edges after it rises. Each side is
clear after at most four edges of its own clock, and its pointer copy on the
other side settles two edges of the other clock later. In the worst case that
is 4 x 909 ps + 2 x 709.2 ps = 5.1 ns, well inside 14.54 ns. The read side is
therefore still in reset while the write pointer moves, and the write side sees
a settled read pointer when it leaves reset. No pipeline in the engine needs
more than one edge to clear.

Modes
~~~~~

The constraints and sign-off use two modes. In ``func``, ``scan_en`` and
``test_mode`` are held at 0 by case analysis. In ``shift``, ``test_mode`` is
1, both clocks run at 250 MHz (4.0 ns), and ``scan_en`` is timed as an input
with a 1 ns budget, so its paths to every scan flop and clock-gate test enable
are checked. The scan ports have their own input
and output delays in ``shift`` only. In both modes the reset inputs are
asynchronous and bounded by a maximum delay to their synchronizers.

Data flow and units
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - unit
     - function
     - domain
   * - ``dec_ingress``
     - takes luma beats and records into input registers, rounds each sample
       to 8 bits as ``min(255, (s + 2) >> 2)``, writes 64-bit beats and
       128-bit records into the crossing FIFOs, writes the abort entry after a
       decoder reset
     - ``dec_clk``
   * - ``cdc_fifo``
     - asynchronous FIFO with Gray-coded pointers and two-flop synchronizers
       (``sync_cell``), one for luma and one for records
     - both
   * - ``src_ring``
     - aligns the luma stream with the configuration after a core reset,
       packs four beats into a 32-pixel word, writes the ring of 19 rows,
       counts committed rows, serves source blocks, frees rows on
       released-row tokens
     - ``clk``
   * - ``cfg_regs``
     - decodes configuration packets into a queue of two and offers each to
       the source ring, the hint unit and the window side
     - ``clk``
   * - ``mv_store``
     - writes vector records into the four vector SRAMs, two block rows deep
     - ``clk``
   * - ``hint_unit``
     - forms up to six candidates a block (eight in the final drop), scales
       and clamps them, removes duplicates and gives each a window origin
       that can be served
     - ``clk``
   * - ``token_throttle``
     - takes sibling tokens, gives the rows present and the vertical range R
       in force
     - ``clk``
   * - ``ref_fill``
     - sends flush and refill requests, writes returned words into the
       reference banks, keeps the slot table of loaded rows
     - ``clk``
   * - ``win_sched``
     - queues window requests, makes the readiness compare and lane grant,
       sequences a window's beats, arbitrates the banks between reads and
       refill writes, follows the encoder's block pair on done tokens
     - ``clk``
   * - ``win_lane`` (``LANES`` copies)
     - selects its row bank through the crossbar and aligns 32 pixels out of
       64
     - ``clk``
   * - ``win_out``
     - output buffer of window beats in flops, with credits to ``win_sched``
     - ``clk``

SRAMs, clock gates, synchronizers and reset synchronizers are used only
through the wrappers ``sram_256x256``, ``sram_64x256``, ``sram_256x128``,
``clock_gate``, ``sync_cell`` and ``reset_sync``. The package ``rse_pkg``
holds ``LANES`` (5 since the first synthesis, accepted 2 to 6) and the record
formats.

To follow one picture through the engine, take a 3840 by 2160 picture. Its
configuration packet arrives first on the record stream and enters the queue
in ``cfg_regs``. The decoder sends each row as 480 luma beats. The source ring
packs them into 120 words and commits the row at its last beat. Once the 16
rows of block row 0 are committed and the source ring has applied the
configuration, the ring serves the 240 blocks of that block row, 16 beats
each. The records of block row 0 fill one half of the vector store. As soon as
the whole half is stored and R is at least 16, the hint unit emits the
candidates of each block with their window origins. The encoder requests those
windows, and ``win_sched`` serves each in six beats from the reference banks,
which ``ref_fill`` loads from the frame store as the sibling reports rows. The
encoder releases source rows with ``enc_rel_`` tokens, which makes room for
further rows in the ring.

The decoder streams are independent, and records of a block row may arrive
before or after its luma. A configuration packet is applied by each consumer
when it reaches the picture's first block, not on arrival. The source ring
applies it when it serves the first source block, the hint unit when it starts
the first hint, and the window side when the encoder has finished the last
pair of the previous picture. Each consumer keeps its own applied copy, and a
queue entry is freed once all three have taken it. The window side passes its
copy on to ``ref_fill``, ``token_throttle`` and the lanes.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 28 8 46

   * - store
     - macro
     - count
     - use
   * - source ring
     - ``fakeram7_256x256``, 256 words of 256 bits
     - 9
     - 19 rows of luma, a word holds 32 pixels
   * - reference window
     - ``fakeram7_64x256``, 64 words of 256 bits
     - 12
     - 96 rows by 8 word columns, six row banks by two column banks
   * - vector store
     - ``fakeram_256x128``, 256 words of 128 bits
     - 4
     - two block rows of vector records

All three are single-port with one cycle of read latency. They write whole
words only, because the macros have no write mask.

Source ring
~~~~~~~~~~~

A row of up to 3840 pixels is 120 words, and the nine macros hold 2,304
words. Nineteen rows take 19 x 120 = 2,280 of them, which is 16 rows for the
block row being served and three that the decoder can write ahead. The last
24 words of the ninth macro are unused. A row goes to slot ``s = n mod 19``,
where ``n`` counts committed rows from the last core reset and carries on
across pictures. Word ``w`` of the row has the ring address
``a = 120 s + w``, which lies in macro ``a / 256`` at address ``a mod 256``.
The slot counts on across pictures because 2160 is not a multiple of 19
(2160 = 113 x 19 + 13). With ``row mod 19``, rows 0 to 2 of the next picture
would overwrite rows 2147 to 2149 while they are still being read. For
example, row 0 of the second 2160-row picture after a reset has ``n = 2160``
and ``s = 13``, so its word 5 has ``a = 1,565``, in macro 6 at address 29.

Decoder writes have priority over source-block reads, which take 16 words a
block. A new row starts only in a slot whose row has been released.

Vector store
~~~~~~~~~~~~

A block row of a 3840-pixel picture has two vector rows of 240 records, so 480
records, and two macros hold 512 words. The four macros form two halves, one
block row each. The upper vector row of a block row goes to the first macro of
its half and the lower one to the second, both at the record's index within
its row, so the hint unit reads the top and bottom halves of a block in one
cycle. The half being written toggles with every completed block row and not
with block-row parity, because a 2160-row picture has an odd number of block
rows (135). A half is freed when the hint unit has finished its block row.

Reference window
~~~~~~~~~~~~~~~~

The window holds 96 rows by 8 word columns, which is 768 words in 12 x 64
words. Word column ``c`` (pixels ``x = 32c`` to ``32c + 31``) lives in slot
``c mod 8``, and its pixel row ``y`` lies in

- row bank ``y mod 6``,
- column bank ``(x / 32) mod 2``,
- address ``((y mod 96) / 6) x 4 + (x / 64) mod 4`` inside the macro.

``(y mod 96) / 6`` runs from 0 to 15, so each macro holds 16 rows of four
slots. The band of a block row is 96 consecutive rows, so its rows have
different values of ``y mod 96``, and the eight columns ``p - 3`` to ``p + 4``
of one block row fall in eight different slots.

A column of the next block row is loaded ahead only into a slot that no column
of the current block row holds. When ``Wc`` is a multiple of 8, the first four
columns of the next block row find their slots free during the last four
pairs of the row. Otherwise some or all of them share a slot with a column
still in use, and they load at the row turn. At ``W = 1920`` (``Wc = 60``),
for instance, columns 0 to 3 share slots with columns 56 to 59, so no column
is loaded ahead and pair 0 of the next block row waits for its refill.

Six consecutive rows always lie in six different row banks, and the two
adjacent words that a window row spans lie in the two column banks, so one
beat of up to six rows never meets itself in a bank. Window reads have
priority over refill writes. A refill word that has waited 16 cycles takes the
next cycle of its bank, which delays the window stream by one cycle.

Each slot records its picture column, the block row whose band it holds and
the end of the rows loaded, so the readiness compare is a few 12-bit compares
and not a table search.

The window follows the encoder's current pair ``p`` in block row ``b``. It
holds word columns ``p - 3`` to ``p + 3`` and the column ahead, ``p + 4``, or,
once ``p + 4`` passes the row's end, column ``p + 4 - Wc`` of the next block
row. The seven columns from three left to three right let a candidate block
move 96 pixels either way. Because the column ahead wraps to the next block
row, the first columns of a block row can load during the last pairs of the
row before, so the row turn need not wait for a whole refill.
Vertically each column holds the band ``16b - 40`` to ``16b + 55``, cut to the
picture. A column is refilled top to bottom as the sibling reports rows, and
rows newly reported for the resident columns are refilled before the column
ahead.

Window path and pipeline
------------------------

A window request gives the top-left pixel (x, y) of a 32 by 32 window. Its
rows are read ``LANES`` at a time, so lane ``i`` of beat ``k`` reads row
``y + k x LANES + i``, and the window takes ``ceil(32 / LANES)`` beats, seven
at the design's five lanes.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - stage
     - edge
     - work
   * - Q
     - 0
     - request accepted into the request queue at the east edge
   * - G
     - 1
     - readiness compare against the slot table and this cycle's token counts,
       lane grant and bank arbitration, in one cycle as the requirements fix
   * - A
     - 2
     - addresses and enables from the grant register, sampled by the SRAMs
   * - X
     - 3
     - SRAM read data through the crossbar (6 to 1 on 512 bits a lane) into
       the lane register
   * - P
     - 4
     - pixel aligner (32 of 64 pixels at any offset from 0 to 31) into the
       lane register
   * - O
     - 5
     - output buffer head drives ``enc_win_data``

The latency counts from the edge that accepts the request to the edge after
which ``enc_win_valid`` carries the first row. The plan put it at edge 5,
against a limit of 7, with two stages in reserve for physical design. Both
reserve stages are now used, by a capture register at the ``enc_req`` pins and
by a register for each bank's address and enable beside the bank, so the
first row leaves after edge 7 and no reserve is left. A sibling token lands in
a capture register at the edge that accepts it, updates its counter one edge
later, and the G stage reads the counter in the cycle after that.

The X stage is the longest path of the window. The macro models give a read
delay of 218 ps at one typical corner only, so the X-stage budget of
709.2 - 21 - 218 = 470 ps, less the lane register's setup, is an estimate
until timing with SS views of the macros.

Output buffer depth
~~~~~~~~~~~~~~~~~~~

``win_out`` holds beats in flops, and a window is granted only when the buffer
has room for all its beats, counting those in flight, so the lanes never
stall. A slot is taken at the grant edge and given back when its beat has
left. For a window granted at edge ``g``, beat ``k`` (from 1) is written at
edge ``g + 3 + k`` and leaves at edge ``g + 4 + k`` at the earliest. Its
credit passes through one register, so the slot can be granted again at edge
``g + 6 + k``. With ``B = ceil(32 / LANES)`` beats a window, the next window
is granted at edge ``g + B``, when beats ``k > B - 6`` of the window before
are still held. Those are six beats for any ``B`` of 6 or more, which covers
every accepted lane count, so the depth is

``B + 6 = ceil(32 / LANES) + 6``, 12 beats at six lanes,

or 12 x 6 x 256 = 18,432 flops. Each reserve stage that is used lengthens the
loop by one edge and adds one beat. With a 10-beat buffer the next window
would be granted two edges late, and a window would take 8 cycles instead
of 6.

``enc_win_ready`` advances the head register through clock gates, so it
reaches a few gate enables and not 1,536 multiplexer selects.

Token rules
-----------

The token rules are the engine's main job. The interface specification gives
them at the ports (sections Released rows, Reference tokens, Frame store
refill, Reference window, Window requests and Motion hints). Here we give what
each unit does with them.

Decoded rows
~~~~~~~~~~~~

The source ring commits a row when it writes the word holding the row's last
beat. A block row is served once all its 16 rows are committed and its
picture's configuration is applied. ``luma_tready`` falls when the ring holds
19 rows that the encoder has not released and the luma FIFO is full.

Released rows
~~~~~~~~~~~~~

A released-row token frees every ring slot whose row lies below
``enc_rel_rows`` of ``enc_rel_pic``, and every row of earlier pictures. Tokens
are absolute and never move back, so a token that is offered again after a
reset does no harm.

Reference rows and range
~~~~~~~~~~~~~~~~~~~~~~~~

``token_throttle`` keeps the latest sibling token (picture and rows) and a
flag that is 0 until the first token after reset. From it and the applied
configuration, each user computes the rows present ``P`` with
``rse_pkg::rows_present``. The refill unit takes ``P`` one cycle late from a
register, and as 0 in the cycle after the token or the configuration
changes, which only delays a refill request by a cycle. The vertical range of block row ``b`` is
``R = min(40, max(0, P - 16b - 16))``, and ``R = 40`` once ``P`` equals the
picture height, because rows below the picture count as present once every
row is. Without that rule the last block row of a 2160-row picture would have
R = 0 and never be served. Hints and windows of a block row are served only
while ``R`` is at least 16. A picture whose configuration has ``has_ref`` = 0
gets zero-vector hints with R = 0 and error beats for every window, without
waiting for any token.

Refill
~~~~~~

``ref_fill`` asks the frame store for one word column at a time, rows top to
bottom, and only for rows that the sibling has reported. Each request carries
the reference picture number from the applied configuration and a 4-bit tag
that counts up by one for each request. The frame store answers in request
order, two beats a row, and a beat is taken only when its tag is that of the
oldest request still awaiting data.

After every core reset the first request is a flush. ``ref_fill`` drops every
beat until the acknowledge (``fs_tuser`` = 1) and sends no other request until
it has arrived, so data still in flight from before the reset can never be
taken for a new request, even though the tags start again. A beat with
``fs_tuser`` = 1 is taken only while a flush is awaited and is never written
into the banks.

Window requests and done tokens
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window side moves to the next pair at each ``enc_done`` token, and from
the last pair of a block row to pair 0 of the next. ``enc_done_ready`` is 1
only while the request queue is empty and no window is being read, so every
window in the queue belongs to the current pair. The encoder therefore sends a
pair's done token after the last beat of its windows and requests no window of
the next pair until the token has been accepted. After the last pair of the
last block row the window side applies the next configuration.

Requests are answered in order and judged in the G stage in the order that the
interface specification gives (section Window requests). A request gets an
error beat when its picture has no reference, when it lies outside the
picture, outside the columns ``p - 3`` to ``p + 4`` or outside the band. It
waits only while ``R`` is below 16 or while one of its rows is not yet loaded
in its columns. Those rows arrive without any action of the encoder, so no
request in the queue can deadlock. A request for columns that would only load
after the encoder leaves the current pair gets an error beat instead of
waiting.

Motion hints
~~~~~~~~~~~~

The hint unit starts a block row once all its records are stored and its R is
at least 16. It uses only the vectors of the block's own block row, because
the decoder may send a block row's records after its luma, and a hint that
waited for the next block row could deadlock against a full source ring. Each
candidate is clamped to plus or minus 96 pixels and plus or minus R rows, and
its 32 by 32 window is placed around the candidate block and moved inward
until it lies inside the columns and rows that the window side holds for that
block and inside the picture. At R = 16, for instance, the window of a +16
candidate starts at row ``Y`` and ends at ``Y + 31``, the last row present.
Every hinted window can therefore be served.

Protocol models
---------------

The token rules are model-checked in Murphi before ``token_throttle``,
``ref_fill`` and ``win_sched`` are written. One model covers the messages
between the engine, the decoder, the sibling, the frame store and the
encoder, and one covers the G stage and the refill update cycle by cycle.
``make model`` runs both. What they check, what they leave out and the tests
made from their counterexamples are described below.

.. include:: protocol.rst

Ports and budgets
-----------------

The interface specification lists every port. Their placement and budgets
are:

.. list-table::
   :header-rows: 1
   :widths: 8 10 28 12 14

   * - edge
     - clock
     - prefixes
     - budget
     - left inside
   * - west
     - ``dec_clk``
     - ``luma_``, ``mv_``
     - 410 ps
     - 478.0 ps
   * - north
     - ``clk``
     - ``fs_``, ``sib_``
     - 390 ps
     - 298.2 ps
   * - east
     - ``clk``
     - ``enc_req_``, ``enc_win_``, ``enc_done_``, ``enc_src_``,
       ``enc_hint_``, ``enc_rel_``
     - 285 ps
     - 403.2 ps
   * - south
     - 
     - ``clk``, ``rst_n``, ``dec_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - scan ports in ``shift`` only
     - 

Budgets are input and output delays against the mean clock arrival at the
registers, in ``func``. What is left inside is the period less 21 ps of setup
uncertainty and the budget:

- encoder ports: 709.2 - 21 - 285 = 403.2 ps;
- frame store and sibling ports: 709.2 - 21 - 390 = 298.2 ps;
- decoder ports: 909.0 - 21 - 410 = 478.0 ps.

So every port has a register within a few microns of its pin, whose clock
arrives within 30 ps of the mean (within 35.46 ps for the registers behind
the gated valid and ready outputs and the core reset's second flop), and the
sibling counters sit at the north edge. ``clk`` is placed within 10 um of the
southwest corner.

Floorplan
---------

The die is a rectangle 1.4 tall to 1 wide, sized at RTL freeze so that the
base netlist sits at 59% utilization.

::

    north:  sib_ pins    fs_ pins over the reference array
    +-------------------------------------------------------------+
    | source ring 3 x 3   |        | refill, tokens              |
    | flush west, pins    |        +------+-----------+------+    |
    | in two channels     |        | ref  | crossbar  | ref  | out|
    |                     |        | col  | channel   | col  | buf|
    +---------------------+        | bank | >= 60 um  | bank | and|
    | ingress, crossings, config,  | 0    | lanes X,P | 1    | east
    | hint unit      luma_ mv_ pins| pins E           |pins W| regs
    +--------------+               +------+-----------+------+ enc_
    | vector store |  scheduler, request queue, source out   | pins
    | 4, in pairs  |                                         |    |
    | clk *        |                                         |    |
    +-------------------------------------------------------------+
    south:  clk at the southwest corner, resets, scan ports

The reference array is placed east, because its read data is the widest flow
in the block and leaves on the east edge. Its two columns of six macros face a
crossbar channel of at least 60 um that holds the lanes' X and P stages.
Column bank 0 is placed in MY with its pins east, and column bank 1 in R0 with
its pins west. The aligned rows cross column bank 1 eastward on M6, the one
horizontal signal layer free above the SRAMs, to the output buffer and the
east registers in a strip of 30 um along the east edge. The refill logic
and the token counters sit above the array at the north edge, beside their
pins. The scheduler, which drives the addresses of all twelve macros, sits
below it.

The source ring is placed northwest, flush with the west edge, and the vector
store southwest, because both are written from the west and read at low
bandwidth. The decoder pins, the intake, the crossing FIFOs, the configuration
and the hint unit sit in the band between them. A few rows at the southwest
corner are kept free for the clock entry. SRAM pins all lie on one vertical
edge, so macros are placed in R0 or MY only, in back-to-back pairs, with
channels only at pin edges and rows of at least 14 um wherever cells need taps.
The scripts find macros by query and compute their places from the core size,
so the outline can change at RTL freeze without editing coordinates.

Crossbar channel
~~~~~~~~~~~~~~~~

Every one of the 3,072 read bits of the twelve macros reaches all six lanes,
and the lanes are spread along the channel, so every read bus runs the length
of the channel. Any horizontal cut of the channel is crossed by

- 3,072 read bits,
- 256 bits of refill write data from the north,
- about 100 address, enable and write wires from the scheduler below
  (twelve macros with six address bits, an enable and a write each),

about 3,400 wires in all. The vertical layers give, in 60 um at the kit's
pitches:

.. list-table::
   :header-rows: 1

   * - layer
     - pitch
     - tracks in 60 um
   * - M3
     - 36 nm
     - 1,666
   * - M5
     - 48 nm
     - 1,250
   * - M7
     - 64 nm
     - 937
   * - total
     - 
     - 3,853

That leaves about 430 tracks (11%) for the lanes' own wiring and the power
straps, so the crossbar may also spread over both bank columns on M5 and M7,
which the SRAMs leave free (they block M1 to M4). Over a 33.25 um macro column
that adds 692 + 519 = 1,211 tracks. The power straps over the reference array
are kept to the macro edges for this reason. The 1,536 aligned bits that cross
column bank 1 on M6 have 280.8 um / 64 nm = 4,387 horizontal tracks.

Size and utilization
~~~~~~~~~~~~~~~~~~~~

Utilization is counted on the netlist after synthesis and scan replacement,
before placement, as standard-cell area plus macro area over the core area.
The macro area is

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 9
     - 25,137.00
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 12
     - 18,673.20
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - 5,617.92
   * - total
     - 
     - 25
     - 49,428.12

With about 15,000 um2 of cells (the output buffer alone is 18,432 scan flops
of 0.3645 um2, about 6,700 um2), the core at 59% is
(15,000 + 49,428) / 0.59 = 109,200 um2. At 1.4 to 1 that is 279.3 um wide
and 391.0 um tall, about 280 by 392 um (109,760 um2), where the base reads
58.7%. These figures were the plan's estimate before the first synthesis.
The outline was fixed at RTL freeze from the synthesized cell area, with a
core of 286.308 by 402.3 um (115,182 um2), and the final drop's figures on
that core are in the section Size and utilization of the drop. Both
revisions also report the routed figure, which the clock tree, repair and
taps raise by a few points.

Across the block, where the source ring and the reference array lie side by
side, the ring (3 x 33.25 = 99.75 um), the array with its channel (2 x 33.25 +
60 = 126.5 um) and the east strip (40 um) take 266.25 um of the 280. That
leaves about 14 um for the source ring's pin channels and the gap to column
bank 0, which is the tightest dimension of the floorplan. In the fixed outline
(core 286.308 um wide) the east strip is 30 um, the ring's pin channel 10.03
um and the gap to column bank 0 19.94 um, wide enough for rows: the ring's
capture registers sit there, beside their macros. The pin channels of the
source ring and the vector store stay near 10 um, and the width left over goes
to that gap. With a 40 um strip and a 10 um gap the capture registers were
placed in the crossbar, and their read wires crossed column bank 0, which
overloaded the crossbar (see the run records of the first full pass). The
global route then had 18% of the die over capacity, against 8.8% with a 30 um
strip and a 20 um gap. The two overlap over at least 252 + 280.8 - 392 = 140.8
um of height, however they are placed. Vertically, the array (6 x 46.8 = 280.8
um) leaves 111 um for the refill logic above and the scheduler below, and on
the west the ring and the vector store (252 + 84 = 336 um) leave 56 um for the
band between them.

Power grid
----------

The grid uses M1 and M2 rails, M5 and M7 vertical straps and M6 and M8
horizontal straps, with the block's supply pins on M8. Each SRAM has M4
supply stripes across its whole width, which are reached from M5 straps at
the macro's edges. Signals are routed on M1 to M7 only.

Static drop is judged at SS and must stay within 3% of 0.63 V (19 mV) on each
rail. The macros are taken at 6 mW for each 256x256, 4 mW for each 256x128
and 3 mW for each 64x256, which is 9 x 6 + 4 x 4 + 12 x 3 = 106 mW for the
25 macros, and the cells at the power of the testbench's sustained workload.

As built, the core straps are M5 at 0.216 um every 5.4 um, M6 at 0.288 um
every 10.8 um, M7 at 0.544 um every 21.6 um and M8 at 1.6 um every 10.8 um.
Over the reference banks the M5 and M7 straps stay at the two macro edges
(0.312 um and 1.088 um wide), and the M7 edge straps have vias up to the M8
straps that cross the bank. Without those vias each bank drew its current
over the M6 straps from outside the array, and the drop at a bank was 48 mV
(run 024). The rail vias keep three cuts, because wider cut arrays took M3
tracks that the crossbar needs.

For grid work, ``make ir-estimate`` estimates the static drop of both rails at
SS on a layout, with the memory powers above and the supplies fed at the M8
straps. The drop is judged by sign-off's own analysis.

Clock tree
----------

The ``clk`` tree starts at the southwest pin with a buffered trunk on M6 and
M7 at double width and spacing, runs to a tap at or just southwest of the core
centre and is balanced from there as an H-tree over the register mass. The
trunk runs north on M7 and then east on M6, with a buffer at the pin and at
most 125 um between buffers, and the tree builder and the repairs leave it as
built. The longest path runs from the southwest pin through the centre (140,
196) to the northeast corner, 336 + 336 = 672 um in Manhattan distance and
about 700 um with the tree's detours. At about 0.5 ps per um with
BUFx12f-class buffers in LVT at SS, that is about 350 ps against the limit of
380 ps. A tap near the east edge would have sent the northwest source-ring
registers about 790 um of clock wire, 420 to 470 ps. The delay per micron is
an estimate until the first clock tree run.

As built, the trunk and the tree use SLVT buffers and the clock gates are
SLVT. A gate in front of a whole output buffer entry (1,536 registers) would
need five levels of tree behind it, and those would set the insertion delay. A
gate with more than 64 registers is therefore copied, one copy for each group
of up to 64 registers by place (halves along the longer side until a group
fits), so that the copies sit among their registers and each gated branch
needs one level of buffers behind its gate. The copies share the gate's clock,
enable and test enable. With RVT buffers and groups of 192 each copy needed
two levels behind it, the insertion delay was 502 to 542 ps (run 024), and the
gates were clocked about 190 ps ahead of their registers, which was too early
for the encoder's ready at the output head's gates. Under either distribution
below, a copy takes at most 16 registers within 20 um (half perimeter), which
an ICGx4 drives with no tree behind it. A copy with up to eight registers is
an LVT ICGx4 and one with more an SLVT ICGx4 (``CLOCK_GATE_CELL``,
``CLOCK_GATE_BUSY_CELL`` and ``CLOCK_GATE_BUSY_LOADS``). The LVT gate leaks
a sixth of the SLVT one and takes less internal power; the SLVT gate's delay
grows less with its load (30.5 against 37.0 ps into 11.5 fF at SS), which
keeps the latest registers under the insertion limit and each tap's spread
narrow. With every copy LVT the final revision's latest register reached
385.7 ps at SS (run 048).

Each SRAM's clock comes through a clock gate in its wrapper, enabled by the
macro's own chip enable, so that an idle macro sees no edge (see Power). The
flow keeps that gate whole, out of the gate swap and the gate copies, makes
it an ICGx8DC (SLVT, 29 to 40 ps into a macro's pin at SS, where an ICGx4
takes 20 to 28 ps more) and places it at the free point nearest the pin,
with nothing sized or buffered between gate and pin from the tree on
(``flow/cts_pre.tcl``). In release 1.2 and before, each of the 25 pins was
instead taken off ``clk`` and given a buffer of its own (``BUFx6f``, SLVT)
at that point, as the base still does for a macro without a gate.
The tree builder then sees these gates or buffers as 25 more sinks among the
registers and balances them with the registers. Where the free point lies in a channel
without rows, the legalizer moves the buffer to the nearest rows. We do it
this way because the builder would otherwise treat the memories apart from the
registers, and a pin joined to the tree only after it is built is not balanced
at all. Its arrival would then depend on whichever leaf it joined. Every
memory input needs 50 ps of hold after the memory's clock edge (in the
memories' views), so a memory clocked late against the registers that drive it
costs hold buffers.

The skew limit of 60 ps counts every sink of ``clk``: the 25 memory clock
pins as well as the registers. Each memory is therefore matched like a tap,
with whole stages below its tap's station (see Distribution by stations), so
that its pin lands near the registers' mean. The clock report
(``make clock-report CLOCK_STAGE=6_final``) gives the spread over all sinks,
and the registers' own spread beside it.

Registers joined to a port through buffers and inverters alone (the clock
report's port registers) must arrive within 30 ps of the mean; every register
on a port path, the core reset's second flop and the registers behind the
gated valid and ready outputs included, within 35.46 ps (5% of the period),
the bar of sign-off's clocks group at every corner. No more than 35%
of instances may be SLVT, clock buffers included.

The flow builds one of three structures, chosen by ``CLOCK_DISTRIBUTION``: 0
for the trunk and tree above, 1 for the distribution to eight taps and 2 (the
default) for the distribution by stations. Both distributions are built in
``flow/cts_pre.tcl`` once the gate copies and the memory buffers are in place,
and take the trunk's place.

Distribution by stations
~~~~~~~~~~~~~~~~~~~~~~~~

With ``CLOCK_DISTRIBUTION = 2`` the ``clk`` distribution is built by
``flow/clock_stations.tcl`` down to the registers, and the tree builder builds
only ``dec_clk``. It is built in five steps: taps, stations, price, matching
and the cells below each tap.

The taps are found by place. The sinks of ``clk`` are halved across the longer
side until a group's width and height add up to at most 140 um (a 70 um
square, or a strip between macros), the group holds at most 1,000 registers
and no macro lies between its sinks. A gate copy counts as many registers as
it drives. A group with too many registers is split at its weighted median,
and one that is too wide at the middle of its extent. A group of fewer than
500 registers then joins its nearest neighbour while the two together still
fit, smallest first, so that the narrow bands between the memories do not fill
the stations near the pin with small taps. A group of fewer than 50 registers
(a lone memory buffer, or a few registers in a corner) gets no tap, and its
sinks go to the nearest tap. Each tap (BUFx24) is placed at its group's
Manhattan centre, with the outer 1% of weight on each side left out.

Between the pin and the taps, buffers (BUFx16f) are placed only at stations on
the shortest paths from the pin, and branches part only at a station, which
drives at most three. A station is placed about 105 um (at least 15 um) beyond
its parent, inside the box between the parent and the corner (least x, least
y) of the taps below it, at the free point nearest the middle of that stretch.
No path turns back, so a tap's path is as long as its Manhattan distance from
the pin. A tap within 115 um of a station can hang from it directly. The taps
below a station are taken in order of their direction from it and cut into one
to three parts, and the cut with the least priced arrival at the latest tap
input below is chosen. Within 0.05 ps the one with fewer stations wins.

Before anything is built, the stage list of the worst path is printed, each
stage at its own span and branch count, by both delay models of the table
below. The price is the arrival at the latest register with run 039's measured
cells (the record of run 039, section Bound and budget), and a price over 360
ps stops the clock tree stage with nothing built. The choice of stations and
the matching by price use the stages that sign-off's extraction measured on
this structure (run 041, trials s3 and s4 on run 040's base placement). Both
are late delays at SS with the constraints' derates, and the wire delay grows
with the square of the span. The script takes the figures in parentheses.

.. list-table::
   :header-rows: 1

   * - stage
     - run 039's cells (price)
     - run 041's stages (stations, matching)
   * - cell driving one branch
     - 23 to 24 ps (23.5)
     - 26.0 ps
   * - cell driving two branches
     - 22 to 26 ps (26.0)
     - 26.5 ps
   * - cell driving three branches
     - 25 to 34 ps (30.0)
     - 27.0 ps
   * - wire of the longest branch
     - 8 to 9 ps at 95 um (8.5)
     - 14.5, 17.0 and 19.5 ps at 105 um for one, two and three branches
   * - tap input to the registers' mean
     - tap 25 to 34 ps, a level of buffers 23 to 38 ps, gate copy to 16
       registers 31 ps (91.0)
     - 94 ps
   * - latest register after the mean
     - 15 ps
     - 10 ps

Every tap but the latest then gets whole matching stages at its own place,
after its last station. A stage is a BUFx2 driving the next one at the same
place (17 to 18 ps at SS, run 048; a BUFx4f took 15 to 16 ps for about twice
the energy, runs 043, 044 and 047), and a lead under half a stage stays. A
memory's last stage of its own, which drives the wire to its gate, is a
BUFx4f. The counts
come from the price, or from the file named by ``CLOCK_STATION_MATCH``, which
holds one ``clk_tap_N count`` line for every tap of the placement and one
``memory NAME count`` line for every memory. A file with memory lines alone
leaves the taps to the price, for the first layout of a new placement. The
base and the final revision have files of their own, written by
``flow/clock_match.py`` from the clock and stage reports at SS and FF of a
layout built with the same placement, on the ECO stage's extraction (run
048). The script gives each tap the whole stages that bring its mean
nearest the latest tap's, and then moves a tap by one stage more or less
where that narrows the spread from the earliest to the latest register at
the wider corner, keeping every tap within one stage of its matched mean.
It gives each memory the stages below its tap's station that bring its pin
nearest the registers' mean at SS. Last, with the setup paths at SS of the
same layout (``flow/clock_paths.tcl``: every endpoint with less than 40 ps of
slack, with the taps of its capture and launch registers), it takes one stage
more on a missing path's capture tap or one less on its launch tap where that
raises the worst listed slack, or keeps it and lowers the summed miss, keeping
every tap within one stage of its matched count and the spread at each corner
within 55 ps. ``make clock-match`` runs the reports and the script on a built
layout. A change of RTL or placement moves the taps, and the files are then
written again the same way until the spread and the paths settle: seven
layouts of each revision in run 048, where the final revision's paths from the
scheduler's queue (``clk_tap_7``) to its sequencer (``clk_tap_24``) went from
-42.8 to -5.9 ps in OpenROAD's timer.

Skew is taken over every sink of ``clk``, registers and memory clock pins.
On sign-off's SPEF at SS, run 050's whole run reads 313.8 to 374.8 ps in the
base, 61.0 ps against the 60 ps limit, and 326.8 to 376.6 ps (49.8 ps) in the
final revision. The base's earliest sink is the core reset's second flop,
clocked a leaf buffer early (see Placement and routing); the next one is at
322.0 ps, 52.8 ps from the latest. On the ECO stage's extraction, by which
the matching stages were taken, the base read 56.5 ps. The base's miss is
open.

Below each tap, one level of mid buffers (BUFx12f, up to 16 loads within 50
um) drives the gate copies and the leaf buffers (BUFx6f, LVT, up to 16
registers within 20 um), so that every register is three cells below its
tap's input, gated or not (the core reset's second flop aside, see
Placement and routing). Up to 30 fF a BUFx12f is as fast as a BUFx16f for two thirds
of its internal power, and up to 14 fF a BUFx6f is faster than a BUFx8 for
60% of it (``flow/power_cell_price.tcl``, run 043). The cells are the flow
settings ``CLOCK_MATCH_CELL``, ``CLOCK_MID_CELL`` and ``CLOCK_LEAF_CELL``.
Each memory's gate drives the wire to the macro's pin. It hangs from its
tap's station through the number of stages that its memory line gives: it
branches off the tap's own matching stages as far as they go, and has at
least one stage of its own at the tap, which drives the wire to the gate. A
memory far from its tap can then leave the chain early, where hanging from
the tap would clock it up to 50 ps after the registers' mean.

In the final revision two groups move within their taps (``flow/final.mk``).
The scheduler's queue head launches paths to its sequencer from the
earliest tap to the tap that holds the latest register, so no whole matching
stage can move them. The sequencer's registers in that tap take their clock
from BUFx2 (LVT) cells of their own, one for about seven registers, on their
leaf buffers' input nets (``CLOCK_LATE_FLOPS``), about 10 ps after the leaf.
The queue head's five gate copies hang from a BUFx12f of their own on their
tap's output (``CLOCK_EARLY_GATES``), about 10 ps ahead of the mid buffers.

The stations, matching stages and taps are held on M6 and M7 at the default
width, and every cell and net of the distribution is kept from the tree
builder and the repairs. With the trunk's double width and spacing the router
took detours of up to 34 um on single branches (trial s4 of run 041), and
sign-off extracts one width either way.

Two scripts read the structure on extracted wires. ``flow/clock_stages.tcl``
lists every station, matching stage and tap with its place, branches and cell
delay, and each branch's span (Manhattan, to the load's place) and wire delay,
as late arrivals with the constraints' derates at SS unless ``CORNER`` is
given. ``flow/clock_credit.tcl`` reads the common-path credit at SS of three
groups of paths (from the refill logic's slot registers to the scheduler, into
the refill logic and into the hint unit), with the worst setup path's slack,
its launch and capture clock arrivals and the clock reconvergence pessimism
removed from it.

Distribution to eight taps
~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``CLOCK_DISTRIBUTION = 1`` (run 039), ``flow/clock_distribution.tcl``
builds a trunk from the pin to one branch point and three levels of splits to
eight taps, and moves every ``clk`` sink to its nearest tap. The tree builder
then builds one local tree below each tap, and the gate copies drive their
registers directly. The groups come from three bisections at the weighted
median across the longer side, so that they hold equal numbers of registers.
The taps then move to their groups' centres and the sinks to their nearest
tap, four times over. The branch point and every split are placed at the
median of their parent and their two children, where the shortest paths part,
so no path from the pin to a tap turns back. Repeaters stand at most 125 um
apart, on whichever of the two L paths needs the least moving to free points.
For matching, a stage is taken as 22 ps in the cell and 0.14 ps for each um of
wire that it drives (the split stages of run 039's first trial). Every tap
gets its lead over the latest tap in whole stages of 24 ps, rounded, at the
tap, and no delay cells are used. The distribution's wires are held as the
trunk's.

Once the local trees are built, ``flow/clock_balance.tcl`` evens the taps out
on estimated parasitics. Each tap's arrival plus its registers' mean latency
below it is matched to the latest tap's, with one BUFx16f in front of a tap at
a time while its lead is over half a stage (12 ps), in up to six rounds.
``CLOCK_BALANCE = 0`` leaves the balance out, as in trial t3 of run 039.


Power
-----

Power is judged at SS on the workload run of the testbench
(``test=workload,seed=1``) over its whole length, with the routed
parasitics. The budget is 220 mW in all and 70 mW for the standard cells
(everything but the macros) in both revisions. Sign-off adds the limits'
106 mW of fixed macro power whatever the activity, and the fakeram views
charge 1.345 pJ on every clock edge with no condition on ``ce_in``, 3.79 mW a
macro at 1.41 GHz. Note that most of the saving of the macros' gates below is
on that idle clock energy, which a real macro with its own chip-enable gate
would not spend, and that the fixed 106 mW does not move.

Four measures bring release 1.2's 289.0 mW (base) and 292.9 mW (final
revision) down, in the order of their price (run 043):

- Each macro's clock passes a clock gate in its wrapper, enabled by the
  macro's own chip enable (``bank_enable`` and ``ram_ce``, registered the
  cycle before the access; the vector store's decoded enable). The source
  ring's macros are enabled in 2 to 6% of the workload's cycles, the vector
  store's in 3% and the reference banks in 41 to 43%, so the macros' clock
  energy falls by about 74 mW. The flow keeps the gate beside the pin (see
  Clock tree).
- Register groups of 16 or more enable flops on one enable, whose enable
  path had at least 60 ps of slack at SS, move to a clock gate of their own
  and lose their hold multiplexers: 5,265 flops behind 58 gates in the
  crossing FIFOs' storage, the source ring's queue, word and write data, the
  refill logic's word, queue and pending entries, the configuration
  registers, the vector store's write data and the scheduler's queue. A gate
  of a register with a reset is enabled during reset. Groups whose enable
  depends on a port input in the same cycle stay enable flops
  (``u_ref_fill.out_head`` on ``fs_req_ready``, the source ring's output
  registers on ``enc_src_ready``, the decoder ingress), as does the hint
  unit, which the final drop edits.
- The tree's matching stages are BUFx2 and its mid buffers BUFx12f, both
  SLVT; its leaf buffers are LVT BUFx6f, and gate copies of up to eight
  registers LVT ICGx4 (see Clock tree).
- In the ECO stage, SLVT data cells with more than twice
  ``ECO_RECOVER_MARGIN`` (15 ps) of setup slack at SS take their LVT twin,
  which keeps the footprint and the wires, while setup keeps the margin; a
  swap whose output slew passes 288 ps (the 320 ps limit less the repairs'
  10% margin) is undone. Without that bound an LVT buffer of the reference
  banks' write data reached 327.9 ps at sign-off (run 045).

The repairs up to global route aim 20 ps past setup (``SETUP_SLACK_MARGIN``),
because the ECO stage's hold cells and the detailed route took up to 19 ps
of the routed slack; that costs about 1.6 mW of standard-cell power (run 044).
Holding the macros' address and data pins still between accesses is left
out: they are worth about 6 mW, and their registers would add about 5,900
scan flops.

With all four, run 046 read 204.24 mW (base) and 204.44 mW (final revision)
at SS, of which 68.55 and 68.50 mW were the standard cells. On the present
RTL, with the LVT gate copies, BUFx2 matching stages and LVT leaves, run
050's whole run reads 202.02 mW and 204.26 mW, of which 66.43 and 68.46 mW
are the standard cells: clock 22.01 and 22.56 mW, sequential 23.29 and
24.25 mW, combinational 21.13 and 21.64 mW, and the macros 135.60 and 135.81
mW, leakage 4.87 and 5.20 mW of the whole.

Scan
----

Scan replaces every functional flop with a scan flop after the floorplan.
Chains are stitched by location after a first global placement, 32 chains,
each within one clock domain, about 950 flops long (30,500 / 32 = 953). Clock
gates are the kit's ICG (``ICGx1_ASAP7_75t_R``) behind ``clock_gate``, with
their test enable on ``scan_en``. The reset synchronizers' flops stay out of
the chains. Shift paths are timed and repaired in ``shift``. ``scan_out`` is
tied to 0 in the RTL until scan is inserted.

Placement and routing
---------------------

The core reset's synchronizer (``u_core_rst``) is held in a square of 12 um
at the point whose longest Manhattan distance to the north and east outputs
is least, or the nearest place clear of the memories
(``flow/reset_region.tcl``, after the memories are placed): its second flop
gates every output of both edges, and placement alone had put it 365 um from
the farthest in run 048's first final-revision layout (``fs_tready`` at -49.8
ps at SS in the router's timer, which reads output budgets about 41 ps
tighter than sign-off).
In the clock tree that flop takes its clock from its leaf buffer's input,
one level up, so that those paths start a leaf buffer's delay early; it
stays a sink of the skew window.

The thinned strips at the reference array's pin edges (10 um at 35% density)
only steer global placement. They are removed before the placed design is
repaired, so that legalizing may use those rows and their taps stand clear of
every blockage.

The global router keeps a quarter of the M2 and M3 tracks for pin access and
the cells' own wires, and 12% of the tracks on M4 to M7. Above M3 the only
cuts are the straps, which the router already counts.

The constraints are read again once the clock tree is built, because the port
delays count from the registers' mean clock arrival (section Ports and
budgets). The ECO stage reads them once more on the routed wires, in both
revisions, because the ones carried from the clock tree stage keep that
stage's reference register. On the final revision's layout of run 038 the
carried ones read the hold of ``fs_req_ready`` at FF 8.5 ps better than the
mode's constraints, and setup at SS 15.6 ps worse.

Nets that the detailed router leaves in violation lose their wires and are
routed once more from their guides, with every other wire in place. The first
route's report is kept beside the new one. A route that still leaves open nets
is saved all the same, so that the later stages and sign-off count its faults.
It gets no ECO, because the repair would only route the crowded places again.

The ECO stage repairs hold and slew on the extracted wires at each corner,
routes the changed nets again and leaves every other wire in place. A change
of threshold flavour keeps the footprint (the kit's masters differ only in
their suffix), so its wires stand. Registers and memories keep their masters,
because a resized register would take its clock leaf into the new route, and
the tree's balance with it. The first rounds repair hold alone: a setup
repair that resized and buffered on the extracted wires and routed once
afterwards took setup from -16.2 to -101.5 ps (run 024), because the router
then laid the new wires longer. The repair must run on the extracted
figures. Without the SPEF read, run 028 timed the layout with no wires at all,
and its hold repair ran on estimates and found nothing. Hold cells are weak
(one that drove 14.5 fF reached 335 ps of slew at SS in run 024), so slew is
repaired behind them. Hold is then repaired again, because the slew repair may
swap a cell to a faster flavour, which took a memory input 8.7 ps under hold
at FF in the final revision on the base netlist. While the new and resized
cells are legalized, the cells from before the repair are locked, so that no
clock buffer moves and no other wire is taken up. After that route, slew is
repaired once more on the extracted wires, and hold after it where that
changed anything. A slew buffer in front of a new hold cell gets its wire only
from the route, and in run 042's final revision one BUFx3 drove 172 um to its
hold cell, 407 ps of slew at SS. A layout with nothing to repair in this round
is left as it is. Setup and hold are then repaired in rounds that route and
extract again after each change and take back a round that loses
(``tools/routed_repair.tcl``, at most ``ECO_ROUTED_ROUNDS`` = 3 rounds,
aiming at ``ECO_SETUP_MARGIN`` = 5 ps of setup slack), with the registers
kept as they are; the leakage recovery comes last.

The router's timer takes an output's budget from the reference register's
early clock arrival, where sign-off takes its late one, and so reads every
output about 41 ps tighter (run 048: ``fs_req_col[5]`` at -32.6 ps at SS in
the router's timer and +8.3 ps in OpenROAD's on the same layout and SPEF).
The routed repair is therefore told to close the other ends within reach
where outputs still miss in its own reading, and the flow's routed timing
(``make routed-timing``, which the routed slack gate reads) runs in
OpenROAD's timer on the stage's DEF, with the router's extraction
(``flow/extract.tcl``): on the final revision it read setup at SS at -6.0
ps, sign-off -8.2 ps, where OpenROAD's own extraction read +4.7 ps.

Size by unit
------------

The plan estimated the size of each unit before any RTL existed. The measured
columns count the RTL of commit 1208f14 (RTL freeze, ``LANES`` = 5) in a
synthesis run that keeps each unit as a module of its own
(``tools/synth_units.tcl``, whose notes in ``tools/README.rst`` give the
command). That run is made for these counts only. Apart from the kept module
borders it is the synthesis of the layout, with the same libraries,
constraints and register policy, and the delivered netlist stays flat. Flops
are the DFF and SDF cells. Cells include flops, clock gates and buffers and
leave out the 25 memories. The synthesis buffers and kept registers that the
plan counted apart are inside each unit's figures.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - unit
     - planned flops
     - planned cells
     - flops at 1208f14
     - cells at 1208f14
   * - window lanes, crossbar and aligners (6 lanes planned, 5 built)
     - 4,600
     - 22,000
     - 4,300
     - 24,623
   * - output buffer (12 beats of 1,536 bits planned, 13 of 1,285 built)
     - 18,400
     - 27,000
     - 18,603
     - 31,324
   * - reference refill, scheduler, tokens
     - 2,000
     - 6,000
     - 3,422
     - 13,131
   * - source ring and intake
     - 2,000
     - 6,000
     - 3,358
     - 9,712
   * - crossing FIFOs and synchronizers
     - 1,500
     - 3,000
     - 2,310
     - 8,250
   * - vector store, hint unit, configuration
     - 2,000
     - 9,000
     - 1,427
     - 6,772
   * - synthesis buffers and kept registers
     - 
     - 8,000
     - 
     - 
   * - total
     - 30,500
     - 81,000
     - 33,420
     - 93,812

By module the same run gives the following. The top level holds the seven
reset synchronizers and a few buffers.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - module
     - copies
     - cells
     - flops
     - clock gates
   * - ``win_lane``
     - 5
     - 24,623
     - 4,300
     - 10
   * - ``win_out``
     - 1
     - 31,324
     - 18,603
     - 14
   * - ``ref_fill``
     - 1
     - 9,484
     - 2,457
     - 0
   * - ``win_sched``
     - 1
     - 3,237
     - 871
     - 0
   * - ``token_throttle``
     - 1
     - 410
     - 94
     - 0
   * - ``src_ring``
     - 1
     - 8,899
     - 3,145
     - 9
   * - ``dec_ingress``
     - 1
     - 813
     - 213
     - 0
   * - ``cdc_fifo``
     - 2
     - 8,181
     - 2,296
     - 0
   * - ``rse`` (top level)
     - 1
     - 69
     - 14
     - 0
   * - ``mv_store``
     - 1
     - 1,316
     - 153
     - 0
   * - ``hint_unit``
     - 1
     - 4,300
     - 983
     - 0
   * - ``cfg_regs``
     - 1
     - 1,156
     - 291
     - 0

The flat synthesis of the same RTL, which run 028 laid out, has 91,650 cells
and 33,300 flops, so the kept borders cost 2.4% of cells. Counted by register
name in that flat netlist, every unit has the flops given above except
``cfg_regs`` (219 flat) and ``win_sched`` (823 flat).

At the first synthesis ``LANES`` was set within 2 to 6 to come nearest to the
planned 82,000 cells, and five lanes gave 81,464. The port and pipeline
registers that placement called for then brought the base to its present
size, about 12% over the plan. Nothing was padded or removed to approach the
estimate. The sign-off command fits about 110,000 synthesized cells in one
level on this machine, which leaves room for the final drop.

The final drop's logic goes into the hint unit and the configuration. Its
size is checked by the same run on the drop's RTL, against these rows. Note
that 8% of the base's 93,812 cells is about 7,500 cells, while the base hint
unit has 4,300 and the configuration 1,156, so the drop's count shows whether
the 8% of the requirements is met as a share of the block.

Final RTL drop
--------------

The final drop adds the second-list vector of bi-predicted and
backward-predicted blocks, negated and scaled by its reference distance, as
up to two more candidates a block, so the encoder gets up to eight hints a
block. They follow the base's list, which is the first-list candidates and
then the zero vector while fewer than six have been emitted, and take indices
up to 7. The interface specification gives the rule in full (Motion hints,
Second-list candidates): the sources and their order, the negation in 15
bits, the product with ``scale_l1`` and its rounding, the clamp, the
duplicate rule and examples of six, seven and eight hints. A picture whose
configuration has ``dist_l1`` = 0, or which has no reference, gets exactly
the base's hints.

The drop changes no port. The vector records already carry both lists, the
configuration packet already holds ``scale_l1`` and ``dist_l1``, and
``enc_hint_index`` already has 3 bits. Only ``hint_unit`` changes, and
``rse`` passes it the second-list fields of the applied configuration. The
RTL is a patch in ``eco/`` that make applies to a copy of the base RTL, so
the base still builds from its own sources.

Hint unit
~~~~~~~~~

The scan of a block now goes through eleven entries in place of seven: the
six first-list sources, the zero vector, and the second-list vectors of the
four co-located 8 by 8 blocks. A second-list entry is negated in the select
stage, into 15 bits so that -8192 becomes +8192, and then goes through the
same three registered product stages as the first list (four partial
products of three scale bits, two partial sums, the full product). The
largest product is 8192 x 4095 = 33,546,240, under 2^25, so the 27-bit sum
holds it with the rounding constant and nothing saturates before the clamp.

We negate before the product and the rounding. A second-list vector ``v``
then gives exactly the candidate of a first-list vector ``-v``, and halves
round toward plus infinity on both lists. For example, ``v`` = +2 quarter
pixels at ``scale_l1`` = 256 gives (-512 + 512) >>> 10 = 0, which equals
the zero vector when that was emitted and is skipped. Scaling first would
have given -1.

The candidate count is 4 bits with a cap of 8. With the base's 3-bit count
the eighth candidate would wrap it to 0, and the duplicate compare would then
see an empty list. A second count stops the second-list entries after two
candidates, and the zero vector is still taken only while fewer than six
candidates stand, as in the base. The index on the port stays 3 bits.

The eleven entries take four more cycles of scan a block, so a block takes at
most 6 + 16 + 8 + 1 = 31 cycles of the hint unit with the encoder ready,
against 25 in the base. The directed hint test measures 23 cycles plus one
for each hint, 31 for a block of eight.

Only the co-located blocks' second-list vectors are used. The neighbours'
second-list vectors would need two more entries in the scan and are left
out, as are the bottom-left and bottom-right second-list vectors once two
candidates stand. The product stages are those of the base, so the hint
unit's arithmetic stays behind registers. In the synthesis estimate of the
drop its worst path (``s0_x`` to the partial products) has 2.4 ps of slack,
where the base's worst hint path (the partial sums to the full product) had
1.4 ps, and neither is the worst path of its netlist.

Request rate
~~~~~~~~~~~~

With eight candidates the encoder can request up to eight windows a block in
place of six. Without contention windows follow one another with no idle
cycle, ``ceil(32 / LANES)`` = 7 cycles each at five lanes (``window_cycles``
7.000 in the workload run of run 028), so eight windows take 56 cycles of the
window path a block, against 42. Even if one core had to encode a whole 3840
by 2160 picture (32,400 blocks) in one period of 120 Hz, which is more than
its share of the four cores, it would have 8.33 ms, 11.75 million cycles at
1.41 GHz, or 362 cycles a block. Eight windows use 15% of that. The hint unit
(31 cycles a block) and the source blocks (16 beats a block) run beside the
windows on ports of their own. The window scheduler therefore keeps up with
more than six times to spare.

What the window path guarantees for each request is unchanged: the first row
on the port within 7 cycles and no idle cycle between windows without
contention, and a wait only for rows that the sibling has yet to report and
for the column ahead. A second-list candidate's window is placed by the same
rule as any other, inside the rows and columns held for its block, so every
hinted window can still be served. The output buffer's depth comes from the
credit loop of one window and does not depend on the windows a block.

Size and utilization of the drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is counted as for the base, on the netlist after synthesis and
scan, over the core of the frozen outline. The layout check takes the core
area from the floorplan DEF, 286.308 by 402.3 um, which is 115,182 um2. The
base reads 59.14% there, so its cells after scan take about 18,690 um2. With
about 8% more cells the drop reads (20,190 + 49,428) / 115,182 = 60.4%, and
the limit of 64% allows 0.64 x 115,182 - 49,428 = 24,288 um2 of cells, 30%
more than the base. Any check on the drop takes its limit from this outline.
The figures in the planned core (109,760 um2), 59.8% and 20,818 um2, no
longer apply.

The drop turned out smaller than the 8% of the plan, and nothing was added
to approach it. Synthesis of the patched RTL gives the figures below, next
to those of the base netlist of run 028. The scan swap added 3,460 um2 to the
base (15,229 um2 of cells after synthesis, 18,689 um2 in the floorplan DEF by
the layout check), about 0.104 um2 a register. Scaled by the drop's
registers, the drop's cells after scan come to about 18,930 um2, 59.35% of
the frozen core. That figure is an estimate until the drop's floorplan is
built and checked.

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 028)
     - final drop
   * - cells after synthesis
     - 91,675
     - 93,325 (+1.8%)
   * - registers
     - 33,300
     - 33,575
   * - registers of the hint unit
     - 983
     - 1,218
   * - cell area after synthesis
     - 15,229 um2
     - 15,441 um2
   * - utilization after scan
     - 59.14% (layout check)
     - 59.35% (estimate)

Checks of the drop's RTL
~~~~~~~~~~~~~~~~~~~~~~~~

The make targets in ``eco/final.mk`` apply the patches in ``eco/`` to a copy
of the sources under the build folder and work on that copy. Synthesis and
equivalence are the base's own targets, run with the final revision's build
folder.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - what it does, and its result on the first patch
   * - ``final-hint-test``
     - runs the directed hint test: eight pictures, 2,392 blocks, each
       compared with a model of the interface specification, seven of them
       also with fixed vectors (the interface's three examples and the edge
       cases of D1 and D4). It passes.
   * - ``final-hint-mutants``
     - runs the same test on three mutants of the patched hint unit
       (negation in 14 bits, a 3-bit count, scaling before negation). Each
       fails it, as it must.
   * - ``synth``, with ``BUILD=build/final REVISION=final``
     - synthesizes the patched RTL with the base's synthesis script:
       93,325 cells, as in the table above.
   * - ``equiv``, with ``BUILD=build/final REVISION=final``
     - proves the drop's netlist equivalent to the patched RTL. It passes.
       Given the base netlist in place of the drop's, it fails with the
       first difference at ``enc_hint_last``.
   * - ``final-bench-base``
     - runs the base's testbench, with its twelve runs and seeds, on the
       patched RTL with every picture's ``dist_l1`` at 0. All twelve pass,
       with ``first_row_cycles`` 7 and ``window_cycles`` 7.000 in the
       workload run, so the drop keeps the base's behaviour when the second
       list is off. With ``dist_l1`` left as the testbench sets it, the
       workload run fails on the extra hints, as it must.

The drop's own testbench and reference model, which exercise the second
list at the top level, are not part of this patch. The make target runs the
directed hint test in the four-state simulator, and a build of it in
Verilator, made by hand, passes as well. Sign-off has not been run on the
drop, and its layout is not built.

Layout of the drop
~~~~~~~~~~~~~~~~~~

The drop's layout (``make final BUILD=build/final REVISION=final``) reads the
drop's own netlist. From the base's floorplan database it takes the die, rows,
tracks, pins, fixed macros, blockages and the grid's special nets, so outline,
pinout, macro places and power grid stay as frozen while the logic laid out is
the drop's. Every later stage runs as for the base. The supply nets and their
pins are made before the base's DEF is read, or its grid and supply pins would
be skipped as undefined. The grid step then only connects the cells, and with
no grid defined the grid generator leaves the supply wires as read. The
project's compare script holds the drop's pins, macros, straps and vias to the
base's. The drop is built on the base's clock tree scripts, with matching
stages set from its own extraction, and is judged by the same clock report.

Sign-off and own checks
-----------------------

The sign-off command judges both revisions, the base with
``signoff/rse.toml`` and the final drop with ``signoff/rse_final.toml``,
which adds a ``[frozen]`` table against the base layout. Both include the
specification's limits in ``signoff/rse.limits.toml``. The project's own
scripts cover only what the command does not measure:

- utilization on the synthesized and scanned netlist;
- the SLVT share;
- insertion delay and skew of ``clk``;
- the final revision's pins and macros against the base's;
- a scan shift simulation through every chain;
- a short four-state simulation in which no control output is unknown after
  reset;
- a CI check of the placed design against the floorplan and scan targets.

The testbench prints ``FIGURE first_row_cycles``, ``FIGURE window_cycles``
and ``FIGURE lanes`` from its sustained workload run. ``window_cycles`` is the
mean cycles per window over at least 64 back-to-back windows without
contention. The goals are a first row within 7 cycles and
``window_cycles x lanes`` of at most 36.

Status
------

RTL freeze is declared at the RTL of commit 1208f14. From here on an RTL
change needs a reason from a report, a review finding or a failing test, and
is recorded with it.

The outline is fixed from the netlist of that RTL after synthesis and scan:
the die is 290.412 um wide and 406.62 um tall (1.4 tall to 1 wide,
118,087 um2), and the core 286.308 by 402.3 um (115,182 um2), where cells and
macros fill 59% of the core on the plan's measure. The netlist has about
91,700 cells after synthesis (run 019), about 12% over the planned 82,000,
because of the capture and output registers at the ports and the pipeline
stages that placement called for; nothing was padded or removed for size.
Placed timing at SS with ideal clocks misses the clock by 66 ps on port
paths in the first floorplan (run 019), and meets it with 15.9 ps to spare
once the reference array moved 10 um east (run 024). Whole sign-off runs in
both modes have completed on routed layouts (runs 024, 027 and 028). Since
run 027, with the power grid, pin order and clock tree described above,
setup and hold are met at SS, TT and FF, and static drop is within 3%, and
run 028 signs off (SIGNOFF PASS).

One RTL change followed the freeze. The directed bench run for the protocol
models' case M1 found that the refill logic took a flush acknowledge held from
before a core reset, sent while its own flush still waited on the request
port, as its own. The wait for the acknowledge now starts when the frame
store takes the flush, and every beat that crossed the pins up to that edge
is dropped (commit 92e9b71). The corrected netlist has 92,649 cells. Built
from a fresh clone with ``make signoff`` (run 037), the base signs off again
(SIGNOFF PASS). The clock tree's insertion delay stays over its 380 ps limit
by the project's clock report (364.5 to 406.2 ps in run 037) after three
recorded attempts; the run records give the figures and paths. The final drop
is built and laid out in this outline and floorplan, and ``make signoff`` of
both revisions from a fresh clone (run 038) signs off both (SIGNOFF PASS);
the final revision's insertion delay misses the same limit (358.4 to 405.3
ps). A pre-built clock distribution to eight taps (run 039) did not beat the
tree in use, and run 040 signs off both revisions again for release 1.1. A
distribution by stations on shortest paths (run 041) meets the limit: run 042
reads 321.2 to 363.4 ps (base) and 310.1 to 354.1 ps (final revision), and
signs off both revisions with it. For release 1.3 the RTL changed again for power,
each change citing the price of run 043: a clock gate for each memory in its
wrapper, register groups behind 58 clock gates, and packed arrays for the
gated storage; ``make signoff`` of both revisions (run 046) signs them off
at 204.2 mW (base) and 204.4 mW (final revision) of workload power, with
68.6 and 68.5 mW of standard cells. Release 1.4 mends four faults of the
ports' reset gating, the refill order, the timing of ``scan_en`` and the
clock's skew over every sink; ``make signoff`` of both revisions (run 050)
signs off the final revision. The base is not signed off, because its clk
skew over all sinks is 61.0 ps against 60 ps (listed as open). Other
figures on this page are arithmetic on the planned sizes and the
kit's views, and those that rest on the typical-only SRAM models or on an
assumed wire delay are marked as estimates. Measured figures are in the run
records.

