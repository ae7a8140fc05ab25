Powassan-ESC interface
======================

Powassan-ESC scores documents against a model of 256 oblivious trees and
returns, for each query, its 32 best documents. This page gives what you
see at the ports of the top level (``powassan_esc``) and of the hardened
engine (``esc_engine``), the frames of the register ring, and the outcome
wherever two requests meet on one resource. Cycle numbers and the
pipeline behind the ports are in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz in functional mode, 100 MHz in scan shift.
   * - ``ring_clk``
     - in
     - Ring clock, 200 MHz, asynchronous to ``clk``. 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - Core reset, asynchronous, active low. Hold it low for at least
       100 ``clk`` cycles.
   * - ``ring_rst_n``
     - in
     - Ring reset, asynchronous, active low. Hold it low for at least
       4 ``ring_clk`` cycles.
   * - ``scan_en``
     - in
     - Scan shift enable. Hold it low in functional mode.
   * - ``scan_in[17:0]``
     - in
     - Scan chain inputs. Chain 2k is engine k's core chain and chain 2k+1
       its ring chain, with the engines numbered P0W, P0E, P1W, P1E, P2W,
       P2E, P3W, P3E (k = 0 to 7). Chain 16 is the spine's core chain and
       chain 17 its ring chain.
   * - ``scan_out[17:0]``
     - out
     - Scan chain outputs, in the same order. Low while ``scan_en`` is low.
       The scan flip-flops have only an inverted output, so a chain inverts
       when it passes an odd number of flip-flops and inverters. The
       specification's Scan section gives each chain's length and polarity.

Both resets are synchronized inside the block, so either edge may come at
any time. A reset of one domain alone leaves the other domain running, as
described under `Resets`_. When both are asserted together, as at power-up,
``ring_rst_n`` must fall no later than ``rst_n``, so that load enable is set
in the north node before the core copies it.

Documents (south edge)
----------------------

A document is four beats of 128 bits on a valid/ready handshake. A beat is
transferred in a cycle of ``clk`` in which ``south_valid`` and
``south_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``south_valid``
     - in
     - A beat is offered.
   * - ``south_ready``
     - out
     - The block takes the offered beat at the end of this cycle. It is a
       register output and does not depend on any input in the same cycle.
   * - ``south_first``
     - in
     - The beat is the first of a document (beat 0).
   * - ``south_data[127:0]``
     - in
     - Beat k holds features 16k to 16k+15. Feature f lies in bits
       8(f mod 16)+7 to 8(f mod 16) of beat f/16. Features are unsigned.
   * - ``south_id[15:0]``
     - in
     - Document ID, read with the first beat only.
   * - ``south_tag``
     - in
     - Query tag, read with the first beat only. Two queries, one for each
       tag value, can be open at once.
   * - ``south_last``
     - in
     - The document is the last of its query. Read with the first beat only.

The source must send the four beats of a document in order, the first with
``south_first`` high and the other three with it low, and must not start a
new document before the fourth beat. It may leave gaps between beats. The
block counts beats itself: a beat that arrives while the block expects a
first beat and has ``south_first`` low is taken and discarded. This
realigns the port after a core reset in the middle of a document. A beat
with ``south_first`` high in the middle of a document is taken as the next
beat of that document.

``south_ready`` is low while the block is in reset, for 16 cycles after the
core reset is released, and while the input stage is full. While load
enable is set (see `Register ring (south to north)`_) it is low only when the next beat would
be a first beat, so a document that has started is always taken whole.

A query is the run of documents with one tag up to and including the one
with ``south_last`` high. Once that document has been taken, the tag is busy
until the query's list has been streamed out on the north edge. A first beat
of a busy tag is taken into the input stage and waits there, with
``south_ready`` low, until the tag is free again. A waiting document also
holds back documents of the other tag behind it.

Results (north edge)
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``north_valid``
     - out
     - A result record is offered. Register output.
   * - ``north_ready``
     - in
     - The receiver takes the record at the end of this cycle.
   * - ``north_data[47:0]``
     - out
     - Result record, register output.

.. list-table:: Result record
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 47:24
     - score
     - Final score, signed 24 bits: the sum of the document's 256 leaves.
   * - 23:8
     - id
     - Document ID.
   * - 7:3
     - rank
     - 0 for the best document of the query, then 1, 2 and so on.
   * - 2
     - tag
     - Query tag.
   * - 1
     - last
     - The record is the query's last.
   * - 0
     - spare
     - Always 0.

A query's list streams once every document of the query has either been
dropped or reached the list. It holds the query's best documents, at most
32, ordered by descending score and, for equal scores, by ascending ID. Two
documents with equal score and equal ID are indistinguishable in the record,
so their order is free. The list of one query is streamed whole before the
other tag's list starts. If both lists become ready in the same cycle, tag 0
streams first. A query's first record is offered on the north edge 4
cycles after its last document enters the list, when the other list is not
streaming. ``north_valid`` stays high and ``north_data`` stays unchanged
while ``north_ready`` is low.

Early exit never changes a list: a document is dropped only when its score
plus the largest remaining contribution is below the 32nd score already in
its query's list. The list therefore equals the top 32 of all the query's
documents, provided that BOUND holds true bounds (see below).

Register ring (south to north)
------------------------------

The ring carries 32-bit words on ``ring_clk``. It has no back-pressure: a
word with ``ring_in_valid`` high is taken in every cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_valid``
     - in
     - A ring word is present (south edge).
   * - ``ring_in_data[31:0]``
     - in
     - Ring word.
   * - ``ring_out_valid``
     - out
     - A ring word leaves (north edge). Register output.
   * - ``ring_out_data[31:0]``
     - out
     - Ring word, register output.

Each word passes ten ring nodes in order: the south node, the engines P0W,
P0E, P1W, P1E, P2W, P2E, P3W, P3E, and the north node. Each node holds it
for one ``ring_clk`` cycle, so a word leaves on ``ring_out`` exactly ten
cycles after it entered, and in the same order. Counting the rising
``ring_clk`` edges after ``ring_rst_n`` rises, a word sampled at the fourth
edge or later is taken. Words sampled at the first three edges can be lost
while the south node leaves reset. At power-up, ``ring_out_valid`` is
sampled low from the thirteenth ``ring_clk`` edge after ``ring_rst_n``
falls, when the ring reset has reached the north node. Nodes change only
the words named below. A frame is a header word followed by its data words in the next
cycles; invalid cycles may not fall inside a frame.

.. list-table:: Ring frames
   :header-rows: 1

   * - Opcode (bits 31:28)
     - Frame
     - Header fields
     - Data words
   * - 0x1
     - SET_LOAD
     - none
     - none
   * - 0x2
     - CLEAR_LOAD
     - none
     - none
   * - 0x3
     - STATUS
     - 27:0 sent as 0, filled in by the nodes
     - none
   * - 0x4
     - CLEAR_ERRORS
     - none
     - none
   * - 0x5
     - BOUND
     - 25:24 block b (0 to 2), 23:0 BOUND[b], signed
     - none
   * - 0x8
     - NODE
     - 27:24 hop, 23:22 memory (0 to 2), 21:16 row, 15 reject
     - one: 27:0 row data
   * - 0x9
     - LEAF
     - 27:24 hop, 23:22 memory (0 to 3), 21:16 row, 15 reject
     - eight: word j holds row bits 32j+31 to 32j

A word with another opcode is passed on unchanged, whatever its other bits
hold, and has no effect. Unused header bits must be sent as 0. Bits 31:28
of a NODE data word are ignored.

Memory writes
~~~~~~~~~~~~~

NODE and LEAF frames write one row of one SRAM in both engines of a pair.
The loader sets hop to twice the pair number. Each engine takes a frame
whose hop is 0 or 15 and passes the header on with hop decreased by one
(modulo 16), so that P(p)W and P(p)E take the frame with hop 2p. A frame
whose reject bit is set is passed on and written nowhere.

The row of a tree is its number within its block (0 to 63). The pair's block
is fixed: pair p holds trees 64p to 64p+63.

.. list-table:: Node row (memory m holds levels 2m and 2m+1)
   :header-rows: 1

   * - Bits
     - Field
   * - 27:22
     - feature index of level 2m+1
   * - 21:14
     - threshold of level 2m+1
   * - 13:8
     - feature index of level 2m
   * - 7:0
     - threshold of level 2m

At level l a document goes right (bit 1) when its feature is greater than the
threshold, both unsigned, and left (bit 0) otherwise. The six bits form the
leaf index, level 0 in bit 5 and level 5 in bit 0. Leaf i of the tree is
bits 16i+15 to 16i of the 1,024-bit leaf row, a signed 16-bit value, held in
bits 16(i mod 16)+15 to 16(i mod 16) of leaf memory i/16.

BOUND
~~~~~

BOUND[b] (b = 0, 1, 2) is used by the exit test after block b. It must be at
least the largest sum of leaves that the trees of blocks b+1 to 3 can give a
document, and should be the sum of each such tree's largest leaf. With a
smaller value, documents that belong in a list can be dropped, and the lists
are then unspecified. BOUND is write-only. It is set to 0x7FFFFF by a core
reset, which is above any sum that 192 trees can give, so that no document
that could enter its list is dropped.

Load enable, drained and rejected writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Memories and BOUND may be written only while the block is drained. SET_LOAD
and CLEAR_LOAD set and clear load enable. It takes effect when the frame
reaches the north node, so that every earlier word has passed all eight
engines before documents are taken again. A ring reset sets it. While it is
set, no new document is taken at the south edge. The block is drained when
load enable has been set for at least 16 ``clk`` cycles in the core, the
input stage holds no document, every engine is idle and no document of either
tag is in flight.

The south node rejects a NODE, LEAF or BOUND frame, and sets its error bit,
unless it has seen SET_LOAD (or a ring reset) more recently than CLEAR_LOAD
and the drained status that it receives from the core is high. It marks a
rejected NODE or LEAF frame by setting the frame's reject bit. A rejected
BOUND frame is passed on unchanged and writes nothing. You must follow these rules as the
loader:

1. Send SET_LOAD, then send STATUS until it returns with drained set.
2. Write the memories and BOUND. Writes to different pairs may be
   interleaved freely.
3. Send CLEAR_LOAD after the last write.
4. After CLEAR_LOAD, wait at least 32 ring cycles before the next SET_LOAD.
   After a ring reset, wait for drained as in step 1.

A query can stay open over a load. Documents taken after CLEAR_LOAD are
scored with the new rows and tested with the new BOUND.

Two NODE or LEAF frames for one pair must be spaced so that the header of
the second arrives at least 6 ring cycles after the last word of the first.
Frames closer than this are dropped by both engines of the pair, which set
their error bits. For rows every frame counts, one that was dropped or
arrived rejected too. A BOUND frame that arrives less than 6 ring cycles
after the last BOUND frame that the south node took is dropped, and the
south node's error bit is set. At the minimum spacing every write lands.

STATUS
~~~~~~

A STATUS frame collects the status of every node as it passes, and returns
on ``ring_out``.

.. list-table:: STATUS word as it leaves the north node
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:28
     - opcode
     - 0x3
   * - 27:11
     - zero
     -
   * - 10
     - drained
     - Drained, as synchronized into the ring domain at the north node.
   * - 9
     - load
     - Load enable, as held in the north node.
   * - 8:1
     - engine errors
     - Bit 8 is P0W, bit 7 P0E, and so on down to bit 1 for P3E. Each engine
       shifts bits 7:1 up by one and puts its own error bit into bit 1.
   * - 0
     - south error
     - A write was rejected at the south node, or a BOUND frame came too
       early.

Error bits are sticky. CLEAR_ERRORS clears each node's error bit as the word
passes it, and a ring reset clears them all. A STATUS frame that follows a
frame in the ring sees the effect of that frame at every node, because the
nodes act on the words in order. STATUS and CLEAR_ERRORS can therefore
never meet on one bit in one cycle.

Resets
------

A core reset alone (``rst_n``) returns the core to its idle state: every
document in flight is lost without a record, both lists are emptied, both
tags become free, BOUND returns to 0x7FFFFF and the core's copy of load
enable is set until the ring's value has been synchronized again. The SRAM
contents are kept. A row that the ring domain hands to the core while the
core is in reset is written all the same, in both engines of the pair,
because the core's side of the hand-off follows the ring's request alone.
A BOUND write that a core reset meets leaves BOUND[b] at its new value or
at 0x7FFFFF. The ring domain keeps running, and its error bits and load
enable are kept. After the reset you must restart each query with new
documents, because a query that was open is forgotten.

A ring reset alone (``ring_rst_n``) empties every ring node, discards any
frame in progress, clears every error bit and sets load enable within 16
ring cycles of ``ring_rst_n`` falling. A row whose
hand-off to the core had begun is written whole or not at all. Documents
already taken continue and their lists stream as usual, but no new document
is taken until the loader clears load enable again. The SRAM contents and
BOUND are kept. A BOUND write that a ring reset meets leaves BOUND[b] at
its old or its new value.

When both resets are asserted together, each must still meet its own
minimum length.

At power-up the outputs are unknown until the resets reach them. Counting
the rising ``clk`` edges after ``rst_n`` falls, ``south_ready`` is sampled
low from the fourth and ``north_valid`` from the ninth, once the core
reset has passed two synchronizer stages, the south band's register, the
four stations and the north band's own output register. ``ring_out_valid`` is
sampled low from the thirteenth ``ring_clk`` edge after ``ring_rst_n``
falls. The scan outputs are low
whenever ``scan_en`` is low.

Engine ports (esc_engine)
-------------------------

The engine is hardened once and placed eight times. Every port is registered
inside the engine. All its signal pins lie on its spine edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``ring_clk``
     - in
     - Clocks.
   * - ``rst_n``
     - in
     - Core reset, synchronous, active low, from the pair's station.
   * - ``ring_in_rst_n``
     - in
     - Ring reset, synchronous to ``ring_clk``, from the previous ring node.
   * - ``ring_out_rst_n``
     - out
     - Ring reset passed to the next ring node, one ``ring_clk`` later.
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - Scan: chain 0 on ``clk``, chain 1 on ``ring_clk``.
   * - ``disp_valid``
     - in
     - A dispatch beat for this engine.
   * - ``disp_lane[2:0]``
     - in
     - Lane that takes the beat. It must be a lane that sent a credit.
   * - ``disp_beat[1:0]``
     - in
     - Beat number, 0 to 3.
   * - ``disp_data[127:0]``
     - in
     - Beat.
   * - ``disp_id[15:0]``, ``disp_tag``, ``disp_score[23:0]``
     - in
     - Document ID, tag and score so far. Read with beat 0 only.
   * - ``credit_valid``, ``credit_lane[2:0]``
     - out
     - The named lane takes its next document's beat 0 no earlier than
       7 cycles after this credit leaves the engine.
   * - ``exit_valid``, ``exit_buf``, ``exit_score[23:0]``, ``exit_id[15:0]``,
       ``exit_tag``
     - out
     - A document's score after this block, held in exit buffer
       ``exit_buf``.
   * - ``exit_result_valid``, ``exit_result_buf``, ``exit_result_keep``,
       ``exit_result_engine``, ``exit_result_lane[2:0]``
     - in
     - The exit test's result for exit buffer ``exit_result_buf``. Keep
       streams the document to lane ``exit_result_lane`` of the west (0) or
       east (1) engine of the next pair; otherwise the buffer is freed.
   * - ``hand_valid``, ``hand_engine``, ``hand_lane[2:0]``,
       ``hand_beat[1:0]``, ``hand_data[127:0]``, ``hand_id[15:0]``,
       ``hand_tag``, ``hand_score[23:0]``
     - out
     - A survivor's four beats, back to back, with the next pair's engine and
       lane, and its ID, tag and score.
   * - ``ring_in_valid``, ``ring_in_data[31:0]``
     - in
     - Ring words from the previous node.
   * - ``ring_out_valid``, ``ring_out_data[31:0]``
     - out
     - Ring words to the next node.
   * - ``idle``
     - out
     - No lane holds a document and every exit buffer is free.
