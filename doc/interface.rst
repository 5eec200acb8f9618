Row-synchronization engine: interface
=====================================

The engine ``rse`` sits between the source decoder and one encoder core. The
decoder writes decoded luma and motion-vector records on the west edge in the
``dec_clk`` domain. Everything else runs on ``clk``: the frame store and the
sibling core on the north edge, the encoder core on the east edge. This page
gives every port, transfer, record and rule that the testbench checks. Sizes
that the RTL package sets are named in capitals (``LANES`` is 5, chosen from
the cell count at the first synthesis).

Conventions
-----------

Every channel is valid/ready. A transfer happens at a rising edge of the
channel's clock at which both ``valid`` and ``ready`` are 1. A sender holds its
payload and ``valid`` until the transfer, with the one exception given under
Frame store refill. The engine drives every payload output to 0 while its
``valid`` is 0. Pixels are 8-bit luma samples, and a
group of pixels is packed with the leftmost pixel in the lowest bits. Rows and
columns count from 0 at the top left of the picture. Picture numbers are 8 bits
and wrap; picture ``a`` comes after ``b`` when ``(a - b) mod 256`` lies in 1 to
127.

A picture is ``W`` pixels wide and ``H`` rows tall, with ``W`` a multiple of 32
from 64 to 3840 and ``H`` a multiple of 16 from 32 to 2160. A word column is 32
pixels wide (column ``c`` holds pixels ``32c`` to ``32c + 31``), so a picture
has ``Wc = W / 32`` word columns. A block row is 16 rows tall (block row ``b``
holds rows ``16b`` to ``16b + 15``). A block is 16 by 16 pixels (block ``j`` of
a block row starts at ``x = 16j``), and a block pair is the two blocks of one
word column.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.41 GHz; enters at the southwest corner. The two clocks
       may run at any ratio, each at or below its rated frequency.
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to both clocks
   * - ``dec_clk``
     - in
     - 1
     - decoder clock, 1.1 GHz, asynchronous to ``clk`` and at any ratio to
       it; must run after the last luma or record transfer until that
       port's ready has been 1 at a later edge
   * - ``dec_rst_n``
     - in
     - 1
     - decoder-side reset, active low, asynchronous to both clocks
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - scan chain ends; ``scan_out`` is 0 until scan is inserted, and then carries each chain's last register, which has no function outside shift
   * - ``luma_tvalid``, ``luma_tready``
     - in, out
     - 1
     - decoded luma handshake (``dec_clk``)
   * - ``luma_tdata``
     - in
     - 80
     - eight 10-bit samples, sample ``k`` in bits ``10k + 9`` to ``10k``
   * - ``luma_tlast``
     - in
     - 1
     - last beat of a row
   * - ``luma_tuser``
     - in
     - 9
     - bit 0: first beat of row 0 (start of picture); bits 8 to 1: the
       picture number, read on that beat only
   * - ``mv_valid``, ``mv_ready``
     - in, out
     - 1
     - record handshake (``dec_clk``)
   * - ``mv_data``
     - in
     - 128
     - a vector record (bit 127 = 0) or a configuration packet (bit 127 = 1)
   * - ``fs_req_valid``, ``fs_req_ready``
     - out, in
     - 1
     - refill request handshake
   * - ``fs_req_flush``
     - out
     - 1
     - the request is a flush; the fields below are 0
   * - ``fs_req_pic``
     - out
     - 8
     - reference picture to read
   * - ``fs_req_col``
     - out
     - 7
     - word column
   * - ``fs_req_row``
     - out
     - 12
     - first row
   * - ``fs_req_count``
     - out
     - 7
     - number of rows, 1 to 96
   * - ``fs_req_tag``
     - out
     - 4
     - tag returned with the data
   * - ``fs_tvalid``, ``fs_tready``
     - in, out
     - 1
     - refill data handshake
   * - ``fs_tdata``
     - in
     - 128
     - 16 pixels
   * - ``fs_tid``
     - in
     - 4
     - tag of the request that the beat answers
   * - ``fs_tlast``
     - in
     - 1
     - last beat of a response
   * - ``fs_tuser``
     - in
     - 1
     - the beat is the acknowledge of a flush
   * - ``sib_valid``, ``sib_ready``
     - in, out
     - 1
     - reconstructed-row token from the sibling core
   * - ``sib_pic``, ``sib_rows``
     - in
     - 8, 12
     - picture number and the number of its rows reconstructed (rows 0 to
       ``sib_rows - 1`` exist)
   * - ``enc_req_valid``, ``enc_req_ready``
     - in, out
     - 1
     - window request
   * - ``enc_req_x``, ``enc_req_y``
     - in
     - 12, 12
     - top-left pixel of a 32 by 32 window in the reference picture
   * - ``enc_win_valid``, ``enc_win_ready``
     - out, in
     - 1
     - window data
   * - ``enc_win_data``
     - out
     - LANES x 256
     - lane ``i`` in bits ``256i + 255`` to ``256i``: one row of 32 pixels
   * - ``enc_win_rows``
     - out
     - 3
     - rows carried by the beat, 1 to LANES; 0 on an error beat
   * - ``enc_win_last``
     - out
     - 1
     - last beat of the window
   * - ``enc_win_error``
     - out
     - 1
     - the request cannot be served; one beat, with ``last`` = 1 and data 0
   * - ``enc_done_valid``, ``enc_done_ready``
     - in, out
     - 1
     - the encoder has finished the current block pair
   * - ``enc_src_valid``, ``enc_src_ready``
     - out, in
     - 1
     - source block data
   * - ``enc_src_data``
     - out
     - 128
     - one row of 16 pixels of a block
   * - ``enc_src_last``
     - out
     - 1
     - 16th beat of a block
   * - ``enc_hint_valid``, ``enc_hint_ready``
     - out, in
     - 1
     - motion hint, one candidate a beat
   * - ``enc_hint_mvx``, ``enc_hint_mvy``
     - out
     - 8, 7
     - candidate vector in whole pixels, two's complement
   * - ``enc_hint_x``, ``enc_hint_y``
     - out
     - 12, 12
     - origin of the candidate's 32 by 32 window
   * - ``enc_hint_index``
     - out
     - 3
     - candidate number within the block, from 0 (0 to 5 in the base, 0 to
       7 in the final drop)
   * - ``enc_hint_range``
     - out
     - 6
     - vertical range R in force for the block
   * - ``enc_hint_last``
     - out
     - 1
     - last candidate of the block
   * - ``enc_rel_valid``, ``enc_rel_ready``
     - in, out
     - 1
     - released-row token from the encoder
   * - ``enc_rel_pic``, ``enc_rel_rows``
     - in
     - 8, 12
     - the encoder reads no more source rows below ``enc_rel_rows`` of
       picture ``enc_rel_pic``

Decoder streams
---------------

Luma
~~~~

A row of a picture is ``W / 8`` beats, left to right, and its last beat has
``luma_tlast`` = 1. Rows come in order from row 0, and the first beat of row 0
has ``luma_tuser[0]`` = 1 and the picture number in ``luma_tuser[8:1]``. Each
sample is rounded to 8 bits as ``min(255, (s + 2) >> 2)``. The engine keeps 19
rows in its source ring, and ``luma_tready`` is low while the ring holds 19
rows that the encoder has not released and the crossing FIFO is full.

Records
~~~~~~~

The record stream of a picture is its configuration packet followed by
``H / 8`` vector rows of ``W / 16`` records each, left to right and top to
bottom, so block row ``b`` is vector rows ``2b`` and ``2b + 1``. A record holds
two horizontally adjacent 8 by 8 blocks: block 0 (left) in bits 57 to 0 and
block 1 (right) in bits 115 to 58, with bits 127 to 116 at 0.

.. list-table:: An 8 by 8 block of a record (bits counted from its own bit 0)
   :header-rows: 1

   * - bits
     - field
   * - 0
     - ``l0_valid``: the block has a first-list vector
   * - 1
     - ``l1_valid``: the block has a second-list vector
   * - 15 to 2
     - ``l0_mvx``, quarter pixels, two's complement
   * - 29 to 16
     - ``l0_mvy``
   * - 43 to 30
     - ``l1_mvx``
   * - 57 to 44
     - ``l1_mvy``

.. list-table:: Configuration packet (``mv_data[127]`` = 1)
   :header-rows: 1

   * - bits
     - field
   * - 7 to 0
     - ``pic``: the picture that the packet configures
   * - 15 to 8
     - ``ref_pic``: its reference picture, which the sibling builds
   * - 16
     - ``has_ref``: 0 for a picture without reference
   * - 23 to 17
     - ``width_words``: ``W / 32``
   * - 31 to 24
     - ``height_brows``: ``H / 16``
   * - 43 to 32
     - ``scale_l0``: first-list scale factor, unsigned, 8 fraction bits
   * - 51 to 44
     - ``dist_l0``: first-list reference distance (recorded, not used)
   * - 63 to 52
     - ``scale_l1``: second-list scale factor, unsigned, 8 fraction bits
       (used by the final drop, ignored by the base)
   * - 71 to 64
     - ``dist_l1``: second-list reference distance, 0 for a picture without
       a second-list reference (used by the final drop, ignored by the base)
   * - 126 to 72
     - 0

The two streams are independent. The decoder must never make one stream wait
for the other, because the engine can hold either one while it works through
the other. Records of a block row may arrive before or after its luma.

A configuration packet is applied by each unit when that unit reaches the
picture's first block, not when it arrives: the source ring when it serves the
first source block, the hint unit when it starts the first hint, and the window
side when the encoder has finished the previous picture. After a reset the
window side applies the first configuration when it arrives.

Source blocks
-------------

Blocks are served in raster order, 16 beats a block. Beat ``k`` of block ``j``
in block row ``b`` carries pixels ``16j`` to ``16j + 15`` of row ``16b + k``,
and beat 15 has ``enc_src_last`` = 1. Block row ``b`` is served once all its 16
rows are in the ring and its picture's configuration is applied. The decoder's
writes into the ring have priority over these reads.

Released rows
-------------

A token (``enc_rel_pic``, ``enc_rel_rows``) says that the encoder will not read
rows below ``enc_rel_rows`` of that picture again; a token for a later picture
releases every row of the earlier ones. A token frees only rows that the ring
holds when it arrives. Tokens never move back. ``enc_rel_ready`` is 1 outside
reset.

Reference tokens
----------------

The sibling core offers a token (``sib_pic``, ``sib_rows``) whenever its count
changes. ``sib_ready`` is 1 outside reset. The token lands in a capture register at
the edge that accepts it and updates the count one edge later. For a picture with reference ``ref_pic``, the rows
present are:

- ``sib_rows`` (at most ``H``) when ``sib_pic`` = ``ref_pic``;
- all ``H`` rows when ``sib_pic`` comes after ``ref_pic``;
- none otherwise.

Rows below the picture count as present once all ``H`` rows are.

The vertical range of block row ``b`` is
``R = min(40, max(0, P - 16b - 16))``, where ``P`` is the rows present, and
``R = 40`` once ``P = H``. Hints and windows of a block row are served only
while ``R >= 16``, and wait otherwise.

Frame store refill
------------------

The engine reads the reference picture from the frame store one word column
at a time. A request (``fs_req_pic``, ``fs_req_col``, ``fs_req_row``,
``fs_req_count``, ``fs_req_tag``) asks for pixels ``32 x col`` to
``32 x col + 31`` of rows ``row`` to ``row + count - 1``. The engine asks only
for rows that the sibling has reported. The engine chooses a request once the
frame store has taken the request three before it, so while ``fs_req_ready``
is low a request can reach the port after the window has moved past its
column. The frame store answers requests in order, with two beats a row
(pixels 0 to 15 of the word, then 16 to 31), the request's tag on ``fs_tid``
and ``fs_tlast`` on the last beat. Beats whose tag
is not that of the oldest request awaiting data are dropped. Tags count up by
one for each request and wrap.

After every core reset the first request is a flush (``fs_req_flush`` = 1,
other fields 0, its own tag). The frame store answers it with one beat that has
``fs_tuser`` = 1, ``fs_tlast`` = 1 and the flush request's tag on ``fs_tid``,
after all data of earlier requests. A beat with ``fs_tuser`` = 1 is never taken
as data. Tags start at 0 after reset, with the flush. When the frame store
takes a flush it drops every response that it still holds for the engine,
the acknowledges of earlier flushes included, so that after two core resets in
quick succession no acknowledge of the first flush can end the second. The
engine drops every beat until that acknowledge, so data in flight from before
the reset is never taken for a new request, and issues no other request until
it has arrived. When it takes a flush, the frame store may withdraw a beat that
it offers, which is the one exception to holding valid until the transfer. The
engine drops that beat either way.

Reference window
----------------

The window side follows the encoder's current block pair ``p`` in block row
``b``. It starts at pair 0 of block row 0 when the configuration of a picture
is applied, and moves to the next pair at each ``enc_done`` token, and from
the last pair of a block row to pair 0 of the next. After the last pair of the
last block row it applies the next configuration. The done token of a
picture's last pair is taken at once, and a request sent before the next
configuration is applied waits for it and is judged by it. ``enc_done_ready``
is 1 only while the request queue is empty and no window is being read, so
the encoder must send a pair's done token after the last beat of every window
that it requested for that pair, and send no request for the next pair until
the done token has been accepted.

The window holds, for the current pair, word columns ``p - 3`` to ``p + 3``
(those inside the picture) and the column ahead, ``p + 4``. Once ``p + 4``
passes the row's end, the window also takes columns 0 to ``p + 4 - Wc`` of the
next block row, each into its slot (column ``c`` in slot ``c mod 8``) as soon
as no column of the current block row holds that slot. Column ``p + 4`` is the
only one that a request may wait for; columns of the next block row serve only
to shorten the wait at the row turn, which is therefore shortest when ``Wc``
is a multiple of 8. The window's rows are
the band ``16b - 40`` to ``16b + 55``, cut to the picture. Each column is
refilled top to bottom as the sibling reports rows. A column that stays in the
window across a block-row turn keeps the rows of the new band that its slot
holds, and is refilled from where they end. Rows newly reported for the
resident columns are refilled before the column ahead and the next block
row's columns, also while a resident column's slot still receives an
earlier answer.

Window requests
---------------

A request (x, y) asks for rows ``y`` to ``y + 31`` and pixels ``x`` to
``x + 31``, which lie in word columns ``c0 = x / 32`` and
``c1 = (x + 31) / 32``. Requests are answered in order. With ``Y = 16b`` for
the window's block row, a request is judged in this order:

1. In a picture without reference, it gets an error beat.
2. If ``x > W - 32`` or ``y > H - 32``, it gets an error beat.
3. If ``c0 < p - 3`` or ``c1 > p + 4``, it gets an error beat.
4. If ``y < Y - 40`` or ``y + 31 > Y + 55``, it gets an error beat.
5. While ``R < 16`` it waits.
6. While any of its rows is not yet loaded in columns ``c0`` and ``c1``, it
   waits. Those rows arrive with no action of the encoder.
7. It is served.

A served window is ``ceil(32 / LANES)`` beats. Lane ``i`` of beat ``k``
carries row ``y + k x LANES + i`` when that row is part of the window, else 0,
and ``enc_win_rows`` gives the rows of the beat (2 on the last of seven beats at
five lanes). Without contention the first beat is valid on the port after the
seventh edge from the edge that accepted the request (the limit is 7), and windows
follow one another with no idle cycle. A refill word that has waited 16 cycles
for its bank takes the next cycle of that bank, which delays the window stream
by one cycle.

Motion hints
------------

For each block (in raster order, block ``j`` of block row ``b``, with
``X = 16j``, ``Y = 16b`` and pair ``q = j / 2``) the hint unit emits up to six
candidates in the base and up to eight in the final drop, one a beat, the
last with ``enc_hint_last`` = 1. Block row ``b`` starts once all its records
are stored and its ``R`` is at least 16.

The candidate list is built from first-list vectors of the block's own block
row, in this order: the four co-located 8 by 8 blocks (top left, top right,
bottom left, bottom right), the left neighbour (the top-right 8 by 8 block of
block ``j - 1``) and the right neighbour (the top-left 8 by 8 block of block
``j + 1``). Each vector is scaled as ``(v x scale_l0 + 512) >>> 10`` (quarter
pixels to whole pixels, arithmetic shift), then ``mvx`` is clamped to -96 to
96 and ``mvy`` to ``-R`` to ``R``. A candidate is skipped when its block is
missing or has ``l0_valid`` = 0, or when its clamped vector equals one already
emitted for the block. The zero vector follows when it has not been emitted
and fewer than six candidates have. ``enc_hint_index`` counts the candidates
emitted. ``R`` is taken once for each block, when its first candidate is
formed, and holds for all its candidates.

Each candidate's window origin is its block moved by the vector and centred:

- ``wx = clamp(X + mvx - 8, max(0, 32(q - 3)), min(W, 32(q + 4)) - 32)``
- ``wy = clamp(Y + mvy - 8, max(0, Y - 40), min(H, Y + 16 + R) - 32)``

so every hinted window lies inside the rows and columns that the window side
holds for that block and can be served. In a picture without reference each
block gets one hint, the zero vector with ``R`` = 0 and origin
``(clamp(X - 8, 0, W - 32), clamp(Y - 8, 0, H - 32))``.

Second-list candidates (final drop)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final drop appends up to two second-list candidates to the list above, so
a block gets up to eight hints and ``enc_hint_index`` runs from 0 to 7. The
first part of the list, the first-list candidates and then the zero vector
when fewer than six have been emitted, is formed exactly as in the base. The
second-list candidates follow it. A picture whose configuration has
``has_ref`` = 0 or ``dist_l1`` = 0 gets no second-list candidates, and its
hints are the base's.

The sources are the second-list vectors of the four co-located 8 by 8 blocks,
in the order top left, top right, bottom left, bottom right. The neighbours'
second-list vectors are not used. A source is skipped when its block has
``l1_valid`` = 0, and its candidate is skipped when it equals one already
emitted for the block, the zero vector included. The first two candidates
that are not skipped are emitted and later sources are ignored, so a block
has at most 6 + 2 = 8 candidates.

Each component ``v`` of a second-list vector (14 bits, quarter pixels, two's
complement, -8192 to 8191) becomes a candidate component in four steps:

1. ``n = -v`` in 15 bits (-8191 to 8192), so -8192 becomes +8192;
2. ``p = n x scale_l1`` in 27 bits, signed;
3. ``m = (p + 512) >>> 10``, an arithmetic shift, so a half rounds toward
   plus infinity;
4. ``mvx = clamp(m, -96, 96)`` and ``mvy = clamp(m, -R, R)``.

Negation comes before the product and the rounding, so a second-list vector
``v`` gives the same candidate as a first-list vector ``-v`` at the same scale.
Its window origin follows the formulas above. At ``scale_l1`` = 256:

.. list-table::
   :header-rows: 1

   * - ``v``
     - ``n``
     - ``m``
     - note
   * - -8192
     - 8192
     - 2048
     - ``mvx`` = 96, and ``mvy`` = ``R``
   * - 8191
     - -8191
     - -2048
     - ``mvx`` = -96, and ``mvy`` = ``-R``
   * - 3
     - -3
     - -1
     - 
   * - 2
     - -2
     - 0
     - (-512 + 512) >>> 10; a zero candidate equals the zero vector if that
       was emitted, and is then skipped
   * - -2
     - 2
     - 1
     - 

The examples below are block ``j`` = 16 of block row ``b`` = 10 in a 3840 by
2160 picture (``X`` = 256, ``Y`` = 160, ``q`` = 8) with ``R`` = 40,
``scale_l0`` = 256, ``scale_l1`` = 512 and ``dist_l1`` = 1. Window origins
are then clamped to ``wx`` from 160 to 352 and ``wy`` from 120 to 184.
Vectors are given as (x, y) in quarter pixels, and every first-list source
has ``l0_valid`` = 1.

.. list-table:: Records of the examples
   :header-rows: 1

   * - source
     - eight hints
     - seven hints
     - six hints
   * - top left
     - l0 (16, 8), l1 (-6, -4)
     - l0 (16, 8), l1 (-6, -4)
     - l0 (16, 8), l1 (1, 0)
   * - top right
     - l0 (20, 8), l1 (10, 0)
     - l0 (20, 8), ``l1_valid`` = 0
     - l0 (16, 8), l1 (-6, -4)
   * - bottom left
     - l0 (16, 12), ``l1_valid`` = 0
     - l0 (16, 12), ``l1_valid`` = 0
     - l0 (16, 8), l1 (10, 0)
   * - bottom right
     - l0 (-40, 0), ``l1_valid`` = 0
     - l0 (-40, 0), ``l1_valid`` = 0
     - ``l0_valid`` = 0, l1 (40, 40)
   * - left neighbour
     - l0 (100, -20)
     - l0 (100, -20)
     - l0 (100, -20)
   * - right neighbour
     - l0 (0, 0)
     - l0 (0, 0)
     - l0 (8, -8)

.. list-table:: Hint beats of the examples (``mvx``, ``mvy``, ``wx``, ``wy``)
   :header-rows: 1

   * - index
     - eight hints
     - seven hints
     - six hints
   * - 0
     - 4, 2, 252, 154
     - 4, 2, 252, 154
     - 4, 2, 252, 154
   * - 1
     - 5, 2, 253, 154
     - 5, 2, 253, 154
     - 25, -5, 273, 147
   * - 2
     - 4, 3, 252, 155
     - 4, 3, 252, 155
     - 2, -2, 250, 150
   * - 3
     - -10, 0, 238, 152
     - -10, 0, 238, 152
     - 0, 0, 248, 152 (zero vector)
   * - 4
     - 25, -5, 273, 147
     - 25, -5, 273, 147
     - 3, 2, 251, 154 (second list)
   * - 5
     - 0, 0, 248, 152
     - 0, 0, 248, 152
     - -5, 0, 243, 152 (second list, last)
   * - 6
     - 3, 2, 251, 154 (second list)
     - 3, 2, 251, 154 (second list, last)
     - 
   * - 7
     - -5, 0, 243, 152 (second list, last)
     - 
     - 

In the six-hint example the top-left second-list vector (1, 0) scales to
(0, 0), which equals the zero vector at index 3 and is skipped. The top-right
and bottom-left vectors give the two second-list candidates, so the
bottom-right one is ignored. Every beat of a block carries the same
``enc_hint_range``.

Resets
------

Both resets are synchronized, assertion and release, into every domain that
they reach, so that no register sees a reset change inside its setup window.
``rst_n`` reaches both domains; ``dec_rst_n`` reaches only the ``dec_clk``
domain. Each reset input must stay low for at least 16 cycles of the slower
running clock (16 cycles of ``dec_clk``, 14.6 ns). A port can still transfer
at the first two edges of its clock after its reset input falls, or at the
first three when the input falls inside the setup window of an edge. It can
transfer again from the third edge after the input rises, or the fourth in the
same case, and in between it neither accepts nor offers a transfer. Every
clock gate is enabled while its domain is in reset, so gated registers see the
reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - clears
     - keeps
   * - ``dec_rst_n`` alone
     - the decoder-side input logic; ``luma_tready`` and ``mv_ready`` are 0
     - every luma beat and record already accepted, the crossing FIFOs, the
       source ring, the vector store and all counts
   * - ``rst_n`` alone
     - all core state, the crossing FIFOs and the decoder-side logic
     - nothing
   * - both
     - everything
     - nothing

After a lone decoder reset the engine drops the partial row in progress, so the
decoder resumes luma at the start of the first row whose last beat was not
accepted (with ``luma_tuser`` if that row is row 0), and records at the first
record not accepted.

After a core reset the engine has lost its place in both streams. It drops
luma up to a start of picture and records up to a configuration packet. The stream that
reaches its start first is held there until the other's picture number is
known. Then, while the picture numbers of the two differ, it drops the stream
that is behind up to its next start of picture or configuration packet. The sibling and the
encoder offer their latest tokens again once the engine is out of reset, and
the engine sends its flush request before any refill. No port tells the
encoder which picture follows a core reset, so the system must tell it.
