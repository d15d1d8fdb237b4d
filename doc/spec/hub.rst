Readout hub
===========

The readout hub is the part of the top that turns the groups' hit streams
and the triggers into link words. It runs on ``clk_core`` and is reset by
the synchronized core reset. Link word formats and registers are given in
"Noatak-FEX interface". In this section a cycle is named by the value of
``now`` in it, so the sample on ``adc_data`` in cycle t has time t.

.. list-table:: Units
   :header-rows: 1

   * - module
     - function
     - storage
   * - ``timestamp``
     - ``now``, which is also every group's ``ts_time``
     - 16 flops
   * - ``hit_merge``
     - two-entry queue per group, round robin, channel number, age check,
       drop counting
     - 4 x 2 records
   * - ``hit_buffer``
     - 255 entries in arrival order, removal, read guard, look-ahead of
       tail times, loss mark
     - two ``sram_2p_256x32``, 8 times, 4 epochs
   * - ``trigger_matcher``
     - trigger FIFO, window search, frame items
     - 8 triggers and 1 held by the search, 16 snapshots, 4 items
   * - ``raw_collect``
     - raw requests to the groups, block assembly
     - 16 raw words, 2 block headers
   * - ``readout_framer``
     - link words, raw priority, skid buffer
     - 2 words

Time stamp
----------

``now`` counts ``clk_core`` cycles from 0 after reset and wraps at 2^16.
Every group's ``ts_time`` is ``now``, so it is the time of the sample that
the group receives on ``adc_data`` in the same cycle.

Hit merge
---------

The group streams arrive from the top's registers behind the clamps. A
record that stands there in cycle c is pushed into its group's queue at the
end of cycle c. Each cycle the merge pops one record, taking the next
non-empty queue after the group it served last, and forms the channel as
group x ``STRIPS`` + strip. The popped record's group, queue slot and
coarse time are registered, and its age, ``now`` less its coarse time
modulo 2^16, is checked in the next cycle, in which the record itself is
read from its slot. A freed slot is written again at the end of that cycle
at the earliest. A record with an age below ``HIT_LATENCY`` (128) is
announced to the hit buffer in the cycle after the check.

Every entry is therefore announced no more than 128 cycles after its coarse
time, and a record whose time lies in the future has a large age and is
dropped. A record waits at most 7 cycles in its queue, so the merge uses
at most 11 of the 40 cycles that the group leaves of ``HIT_LATENCY``
(section Channel group, Hit merge).

At the sustained rate of one record per three cycles the merge loses
nothing when the records arrive evenly. At random arrival times with that
mean a group's two-entry queue can fill, and about one record in 20,000 is
dropped, counted in ``LOST_HITS`` and flags its frame.

.. list-table:: Drops
   :header-rows: 1

   * - cause
     - counted in LOST_HITS
     - time given to the loss mark
   * - record with its group's queue full
     - yes
     - its coarse time
   * - record while its group's synchronized up flag is low
     - yes
     - the cycle of the drop
   * - ``hit_lost`` pulse
     - yes
     - the cycle of the pulse
   * - age of 128 or more at the check
     - yes
     - its coarse time
   * - CTRL.run low at the check
     - no
     - its coarse time

``lost_count`` gives the number of drops of a cycle, up to 9, and
``hit_written`` marks each write. The latest loss time of a cycle reaches
the hit buffer's loss mark 7 cycles after the drop.

Hit buffer
----------

Entries carry a 12-bit entry number that counts writes, and entry e is
held at address e mod 256 of both macros (record bits 31:0 in the first,
bits 59:32 in the second). The entries from the tail to the head, in
arrival order, are the contents. Entry numbers let the matcher tell a
current entry from one that has been overwritten.

An entry whose write is announced by the merge in cycle c gets the head
number in cycle c and is written into the macros at the end of cycle
c + 1. A read is granted in the cycle when it is requested and reaches the
macros with the next edge, so an entry can be read from cycle c + 1 on.
Read data reaches the matcher three cycles after the grant, straight from
the flops at the macro pins. The matcher compares it in that cycle and
registers the match and the record before they travel to the item FIFO at
the east end of the memories, so a matching record is pushed into the item
FIFO four cycles after the grant.

Entries leave at the tail only:

* Overwrite. A write into a buffer that holds 255 entries removes the
  tail entry in the same cycle. The removed address is written again at
  the earliest with the next write, one cycle after its removal.
* Retirement. The tail entry is removed once its hit time is 2^14 cycles
  (``RETIRE_AGE``) old.
* Reset and BIST. While BIST runs the tail is set to the head, so the
  buffer is empty when BIST ends. Reset empties it as well.

A read is granted only for an entry between the tail and the head in the
cycle of the request. The address being written in that cycle belongs to
the head, so a read never meets the write of its own address. A request
for an entry below the tail returns a miss instead, and the matcher goes
on from the tail.

Port b of both macros serves the search alone. Port a writes, and in a
cycle without a write it reads ahead the hit times of the entries at the
tail. This look-ahead holds the times of up to 8 entries from the tail in
flops, entry e in slot e mod 8. A read is requested for the next entry in
every cycle in which no write is announced, while fewer than 8 entries from
the tail are held or being read. The time arrives three cycles after the
request, in the same way as a search read, and is dropped if its entry has
left the buffer meanwhile.

A removed entry's time is therefore known, unless the writes into a full
buffer have outnumbered the cycles without a write by more than 8 over some
stretch of cycles, for example in a run of 9 writes in consecutive cycles.
The merge writes at most one record a cycle, but it can do so for as long
as the groups deliver a record a cycle, which the eight strips at their
peak rate can sustain (section Strip, Records). Such a run cannot be
excluded, and the loss mark then takes a bound (section Incomplete flag).

Retirement takes the tail entry's time from the look-ahead. The age
compare is registered, so an entry is retired only after the tail has
stood still for two cycles, and at most one entry leaves by retirement
every three cycles. A tail entry's time is missing only while writes into
a full buffer outrun the look-ahead, and those writes remove entries
themselves, so no entry reaches an age at which its time stamp could
repeat.

Incomplete flag
---------------

The loss mark M is the latest hit time among the hits that the hub has
lost. Its sources are the drops of the merge (table Drops), every entry
removed from the buffer, and BIST, which sets M to the current cycle while
it runs. A removed entry gives M its own hit time from the look-ahead.
Only for an entry whose time the look-ahead did not hold does M take a
bound: the cycle before the first 256-cycle boundary at which the head had
passed the entry, which is at or after its hit time. The buffer keeps 4
such boundaries, which span 1,024 cycles. If the list is full, a boundary is skipped, and the bound
of the entries before it moves to the next boundary kept. While the list
still holds a boundary that the tail has passed, the current cycle stands
in for the bound.

Times are compared as ages, ``now`` less the time modulo 2^16. Losses
whose age is 2^15 - 256 or more are ignored, and M expires when it is
2^15 cycles old. After reset M is empty.

A frame is flagged incomplete when any of these holds:

* (now - T) mod 2^16 is 2^15 or more when the search starts, that is, T is
  far in the past or lies in the future;
* S is at or before M in the 8th cycle after the search starts;
* the search found an entry removed under it after its first read, and S
  is at or before M when the search ends.

Every loss that happens before the search starts reaches M within 7
cycles. The second rule therefore flags a frame exactly when a hit with a
time at or after S was lost before its search started. The third covers
entries overwritten while the search runs. A hit lost after the end of its
frame's search (a record dropped for its age after the search) is counted
in LOST_HITS and does not flag the frame. A frame without the flag holds
every hit of its window that the merge received within ``HIT_LATENCY``. A
flagged frame holds a subset of them.

A complete frame is flagged in two cases only. Because M holds the latest
loss, a hit lost after the window end and before the search flags the
frame, which happens only while the hub loses hits without a break (unit
bench case overflow). A removal that took a bound can flag a frame whose
window starts at or before the bound. The unit bench checks every frame
against the lost hits: a frame must be flagged when a hit with a time at or
after S was lost by the start of its search, and may be flagged only when
one was lost by the end of its search (case overwrite_exact overwrites
entries just older than a complete window, which the bound flagged).

Trigger matching
----------------

``trig_valid`` and ``trig_time`` are registered on entry. A trigger is
accepted when CTRL.run is high and the trigger FIFO has room, and is
numbered by the count of accepted triggers modulo 256. Otherwise it is
dropped, counted in DROPPED_TRIGGERS and in the dropped field of the next
trailer sent on the link. The FIFO holds 8 triggers and is read by both the
search and raw collection. An entry is free once both have taken it. The
search takes the head trigger as soon as the previous search has ended and
holds it until it is due, so up to 9 accepted triggers wait for their
search: 8 in the FIFO and the one the search holds.

The window of trigger T is [T - pre, T + post) modulo 2^16, and a hit
matches when (t - (T - pre)) mod 2^16 < pre + post. With pre + post above
512 the hub uses post = 512 - pre.

Search start and range
~~~~~~~~~~~~~~~~~~~~~~

The search of a trigger starts when it is at the head of the FIFO, the
previous search has ended and, one cycle earlier, (now - T) mod 2^16 was
at least post + ``HIT_LATENCY``. A hit with t < T + post is written by cycle
T + post - 1 + 128, so every hit of the window is in the buffer by then,
and the search reads up to the head of its start cycle. A trigger whose
time lies in the future is searched at once and its frame is flagged.

Every 64 cycles the matcher stores the head number in a table of 16 slots,
which covers 1,024 cycles. The search uses three of them:

* start: the snapshot at the last boundary at or before S. Entries below
  it were written before that boundary, and since no entry is written
  before its hit time, each holds a time below S. Skipping them therefore
  never skips a matching entry.
* split: the snapshot at the first boundary at or after T + post. Entries
  from it on were written at or after the window end and match only when
  they are late hits.
* end: the snapshot at the first boundary at or after T + post + 128, or
  the head if that boundary has not passed. Entries from it on hold times
  at or after T + post and cannot match.

A slot is written at the end of its boundary cycle, and a snapshot is used
from the next cycle until its slot is written again. Without
the start snapshot the search starts at the tail, and without the split or
end snapshot the split and the end are the head.

The entries left in each part are counted in registers. A jump of a
search pointer (the search start, a miss and a rewind) costs one cycle
without a read, in which both counts are taken again.

The item FIFO holds 4 items. An entry below the split is read only while
the FIFO has room for it and for every read of this part still in flight
(four cycles from the grant to the push), because nearly all of these
entries match. The entries from the split up
to the end are read in the other cycles, so entries that do not match never
wait for the link. A late hit that finds the item FIFO full rewinds the
search to that entry and drops the reads still in flight. A hit may match two triggers and then appears in both frames. Records
appear in the frame in the order the search finds them.

Search performance
~~~~~~~~~~~~~~~~~~

The peak workload has a trigger every 256 cycles, pre = post = 128, one
record per three cycles on random groups with hit latencies of 4 to 60
cycles, and raw blocks of W = 4 from all four ring buffers, so about 85
records match each trigger and the link carries about 190 of every 256
words. The figures below are from ``make unit-hub`` with ``STRIPS`` = 2,
case peak, seeds 1 to 8 (40 triggers each). Reads count the reads repeated
after a rewind, of which this case has none.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - reads per trigger, mean over a run
     - 137.1 to 141.4
   * - search, longest from start to trailer
     - 237 to 250 cycles
   * - trailer on the link, latest after the earliest search start
     - 241 to 254 cycles
   * - flagged frames, cut raw blocks, lost hits
     - 0
   * - entries overwritten, of them with a bound for M
     - 26,742, 1 (seed 3)

The lag does not grow over a run.

Raw blocks
----------

For each accepted trigger with W > 0 (RAW_CONFIG, W above 16 is read as
16), raw collection sends one block for each ring buffer r set in the
mask, in the order r = 0 to 3. Ring buffer r is ring r mod ``RINGS`` of
group r / ``RINGS``, which with one ring buffer a group is group r. Mask bits
at and above the ring buffer count are not stored.
The block starts at S = T - raw_pre and holds W words.

A group writes the sample of time t into its ring buffer at the end of
cycle t + 2 (section Channel group, Ring buffers). Raw collection decides
the first request when now - S reaches W. A window that starts after raw
collection takes the trigger is either waited for and whole, or requested
at once and cut; which one is free. The request is registered in the
hub and once more on its way to the group, so it stands on the group's
ports in cycle S + W + 2, the first cycle in which the whole window is in
the ring buffer. When the trigger arrives later, the request goes out in
cycle a + 5, where a is the cycle of ``trig_valid``. The hub sends one
request word to all groups with a valid for each. Each valid is registered
above its group, and a single stage for all groups loads the word with any
valid. A group reads the word only with its own valid.

Requests go out one at a time, and the next one follows W + 6 cycles after
the previous. The group returns word i in cycle q + 4 + i for a request in
cycle q, the top registers it above the group and again in the hub, and raw
collection takes it in cycle q + 6 + i. The next request is therefore
decided one cycle before the last word of the previous block is taken, and
it needs a free block header for both blocks. A block is closed with its
last word. A block of ring buffer r starts as soon as its group is ready
and the headers are free.

The word FIFO holds 16 words, one block of the largest W. A request does
not wait for room in it. A link that takes every word frees a word of the
previous block for each word that arrives, and at most W - 4 words are
held while the next block is collected.

Words are written into the word FIFO up to the first word whose
``raw_word_ok`` is low, or that finds the FIFO full. The block is then
marked cut, and the rest of its words are discarded. The FIFO fills only
while ``ro_ready`` holds the link. The header, with the cut flag, is sent ahead of the
words once the last word has arrived. A block whose group's up flag is low
when it would be requested, or falls while its words arrive, is closed at
once as a header alone, marked cut, and words already collected for it are
discarded.

The group reads word i in cycle q + 1 + i and takes it while it is at most
253 cycles older than the newest word written. A block is therefore whole
when its request stands on the ports by cycle S + 255.

Raw collection takes a trigger 2 cycles after ``trig_valid``, but only once
the previous trigger has closed its last block. For n enabled ring buffers
and a link that takes every word, the requests of a trigger stand on the
ports in cycles f + k(W + 6) for k = 0 to n - 1, where

    f = max(a + 5, S + W + 2, f' + n(W + 6) + 3)

and f' is the first request of the previous trigger with raw blocks. The
last term is the cycle in which the previous trigger's last block closes,
f' + (n - 1)(W + 6) + W + 5, plus one cycle to take the trigger, one to
decide the request and two to reach the ports. Block k is whole when
f + k(W + 6) ≤ S + 255 and may be cut otherwise.

When every window is written by a + 5 (trigger latency λ = a - T with
λ + raw_pre ≥ W - 3), this reduces to two conditions on each trigger:

* λ + raw_pre + (n - 1)(W + 6) ≤ 250, and
* the trigger arrives at least n(W + 6) + 3 cycles after the previous one.

A trigger with a smaller λ + raw_pre starts its requests W - 3 - λ - raw_pre
cycles after a + 5, and the next trigger must arrive that much later. At
W = 16, raw_pre = 10 and four ring buffers, a trigger with λ = 174 comes
whole 91 cycles after a trigger of its own latency but needs 94 cycles
after a trigger of latency 0. With 93 cycles its last block is requested
in cycle S + 256 and is cut.

At W = 4 with all four ring buffers and λ + raw_pre ≥ 1, a trigger may
come up to 220 cycles after its time less raw_pre, and triggers may follow
each other every 43 cycles. The unit bench derives the envelope's edges
from the ring buffer count and runs them: at λ + raw_pre = 220 and 43
cycles apart no block is cut (case raw_envelope), one cycle later on both
cuts blocks (raw_late), and triggers 42 cycles apart cut blocks
(raw_close). Case raw_envelope_long runs the edge at W = 16
(λ + raw_pre = 184, triggers 91 cycles apart) without a cut.

Framing
-------

The framer sends one word a cycle on ``ro_data``, ``ro_valid`` and
``ro_last``, all from flops. A hit frame is a header, two words for each
matched record (high, then low) and a trailer, and frames follow in trigger
order. A raw block, once complete, takes the link at the next record
boundary, that is, between any two words of a frame except the two words of
one record, and is sent whole. Raw blocks therefore have priority over
records. ``ro_last`` marks the trailer of every frame and the last word of
every raw block (the header of an empty block).

The trailer carries the number of records of the frame, the incomplete
flag and the count of triggers dropped since the previous trailer was
sent, which stops at 255. The count is taken when the framer takes the
trailer from the item queue, and a later drop goes into the next trailer.
``ro_ready`` only enables the output and skid flops, because it arrives
with 3.4 ns of the cycle left. The framer takes a
new word only while the skid register is empty, so the link runs at one
word a cycle without a gap after ``ro_ready`` returns.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - record on a group's ports
     - entry readable by the search
     - 5, plus up to 7 in its queue
   * - ``trig_valid``
     - frame header on ``ro_data``, search already due
     - 6
   * - search due (T + post + 128)
     - frame header on ``ro_data``, idle hub
     - 3
   * - ``trig_valid``
     - first raw request on the group's ports, window already written
     - 5
   * - raw request
     - block header on ``ro_data``, idle link
     - W + 7
   * - drop or removal
     - loss mark
     - 7 (merge), 5 (buffer)

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - search read and write of one hit-buffer address
     - cannot happen: a read is granted only below the head, and an
       address is written again at the earliest one cycle after its entry
       left the tail
   * - search read of an entry removed in the same cycle
     - granted, the data is intact because its address is written at the
       earliest in the next cycle
   * - search read of an entry already removed
     - miss, the search goes on from the tail, and the frame is flagged by
       the third rule when S is at or before M
   * - one hit in two triggers' windows
     - the hit appears in both frames
   * - trigger with the FIFO full or CTRL.run low
     - dropped, counted in DROPPED_TRIGGERS and in the next trailer sent
   * - raw block and hit frame ready together
     - the raw block goes first at the next record boundary
   * - look-ahead read and write of one hit-buffer address
     - cannot happen: port a reads only in a cycle without a write
   * - look-ahead time of an entry removed while it is read
     - dropped, and the removal gave M the bound
   * - BIST during a search
     - reads miss, the buffer empties, and the frame is flagged through M
   * - group up flag falls during a raw block
     - the block closes as a cut header alone, words collected are dropped

Size
----

Trial synthesis of each module alone at the slow corner against a
6.25 ns clock (``make trial-hub``) gives the figures below. They are
estimates before layout.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - flops
   * - ``timestamp``
     - 111
     - 16
   * - ``hit_merge``
     - 3,148
     - 755
   * - ``hit_buffer``
     - 2,494
     - 643
   * - ``trigger_matcher``
     - 5,209
     - 955
   * - ``raw_collect``
     - 3,433
     - 720
   * - ``readout_framer``
     - 516
     - 108

The hub comes to about 14,900 cells against the 9,500 of the plan. Most of
its flops are storage: the raw word FIFO (480 flops), which must hold a
whole block before its header can be sent, the merge queues (464), the
item FIFO (248), the snapshot table (208), the look-ahead (136) and the
write-epoch list (80). Each module meets the period alone with 0.002 to
2.38 ns to spare, which says little, since the trial trades spare time for
area.

The top's scan chains set these sizes. Four ``clk_core`` chains of at most
1,300 flops leave no room for the 6,962 flops of the top's synthesis with
the earlier sizes (a raw FIFO of two blocks, an item FIFO of 8, snapshots
every 32 cycles and 16 epochs). With the sizes above the top's synthesis
held 5,542 flops, of which about 210 are on ``clk_hk``. The register
stages for the matcher's compare (75 flops), the hit-buffer BIST (17) and
the raw requests and words (46 net, since the hub now keeps one request
word for all groups) bring it to 5,680.

In that synthesis of the whole top against its constraints (``make synth``)
the hub's latest path is the macros' read data into the flops at their
pins, with 0.32 ns to spare. The select between the two ports' read data
for BIST follows those flops, because in front of them it left only
0.12 ns.

The four ``clk_core`` chains of that synthesis still held 1,419 to 1,421
flops each, so the stages at the group boundary were thinned. The template
fields and ``ts_time`` come straight from their sources, one stage carries
the BIST operation and the raw request word to all four groups, and the
configuration banks keep neither a relay of their read words nor a copy of
the write data. The top's synthesis then holds 5,109 flops, 4,982 of them
on ``clk_core``.
